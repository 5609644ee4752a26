include = "signoff/urt_port.limits.toml"
design = "designs/urt_port.json"

[[mode]]
name = "func"
sdc = ["constraints/urt_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urt_port.shift.sdc"]

# Transition limit of every mode's constraints, from the plan (release 1.1
# set none, and its nets reached 447 ps at the fragment buffer's write data)
[timing]
max_slew_ns = 0.150

[[timing.port]]
name = ["rx_data*", "rx_ctl"]
modes = ["func"]
input_ns = [0.380, 0.906]
both_edges = true
against = "pin"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["po_*", "sk_*", "rb_*", "scan_in_core*", "scan_out_core*"]
modes = ["func"]
input_ns = [0.0, 0.3545]
output_ns = [0.0, 0.3545]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in_rx", "scan_out_rx"]
modes = ["func"]
input_ns = [0.0, 1.286]
output_ns = [0.0, 1.286]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement, and the scan outputs are tied low in the RTL"

# Clock crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "asynchronous reset pin, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.held", "u_rx_reset.meta", "u_rx_pin_reset.held", "u_rx_pin_reset.meta"]
reason = "asynchronous reset pin, released through its own synchronizer in each of rx_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["u_rx_reset.retime2"]
reason = "the lane reset, synchronized again into core_clk for the FIFO's read half"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_ready", "u_rx_fifo.write_idle"]
reason = "reset handshake between the FIFO halves, one bit each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray"]
to = ["u_rx_fifo.u_sync_read_gray.stage1"]
gated_by = ["u_rx_fifo.u_sync_read_ready.stage2"]
reason = "Gray-coded read pointer; the synchronizer clears while the read half is not ready"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray"]
to = ["u_rx_fifo.u_sync_write_gray.stage1"]
gated_by = ["u_rx_fifo.read_ready", "u_rx_fifo.u_sync_rx_reset.stage2", "u_rx_pin_reset.retime2", "u_core_reset.retime2"]
reason = "Gray-coded write pointer; the synchronizer clears while either half is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry[*].stored"]
to = ["u_rx_fifo.rd_data", "u_rx_fifo.rd_soa"]
reason = "FIFO words, read only behind the synchronized write pointer"

# Register addresses are word aligned
[[allow]]
what = "unread_input"
names = ["rb_addr[0]", "rb_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded"

[files]
synth = "build/urt_port/synth.v"
def = "build/urt_port/final.def"
gds = "build/urt_port/final.gds"

# SRAM power for the IR drop
# The memories' views give typical power only. Each instance is counted with
# the specification's estimate for its size on top of that.
[power]
macro_mw.fakeram_256x128 = 1.8
macro_mw.fakeram_256x64 = 1.1
macro_mw.fakeregfile_64x64 = 0.7
