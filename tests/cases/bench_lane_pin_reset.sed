# Stop the lane FIFO's read half from the rx_clk domain's reset alone
s/assign rx_reset_core = rx_reset_synced || rx_pin_rst;/assign rx_reset_core = rx_reset_synced;/
