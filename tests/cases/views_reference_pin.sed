# Count both budgets of rb_req from a register clock pin inside the partition
/^set_input_delay .* \[get_ports {rb_req}\]$/s/ \[get_ports {rb_req}\]$/ -reference_pin [get_pins {u_context_file.g_entry[41].u_entry.row[92]$_DFF_P_\/CLK}] [get_ports {rb_req}]/
