include = ["signoff/urt_quad.limits.toml", "signoff/urt_quad.bumps.toml"]
design = "designs/urt_quad.json"

# Clocks of one source
# axi_clk is core_clk divided by two with edges aligned, so their 2:1 paths are
# timed as synchronous.
related_clocks = [["axi_clk", "core_clk"]]

[[mode]]
name = "func"
sdc = ["constraints/urt_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urt_quad.shift.sdc"]

# Transition limit of every mode's constraints, from the plan (release 1.1
# set none, and its nets reached 304 ps at the partitions' register read data)
[timing]
max_slew_ns = 0.150

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "urt_port"
lef = "build/urt_port/urt_port.lef"
gds = "build/urt_port/final.gds"
lib = { slow = "build/urt_port/urt_port_SS.lib", typical = "build/urt_port/urt_port_TT.lib", fast = "build/urt_port/urt_port_FF.lib" }
model = ["rtl/urt_port.sv"]

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement, and the scan outputs are tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
reason = "asynchronous reset pin, released through the top's own synchronizer"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.held", "u_axi_reset.meta"]
reason = "asynchronous reset pin, released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_port*.rx_rst_n"]
reason = "each port's lane reset goes straight to its partition, which releases it through its own synchronizer (its crossings pass in the partition's run)"

[[crossing]]
scheme = "other"
from = ["scan_in_rx", "scan_in_core"]
to = ["u_port*.scan_in_rx", "u_port*.scan_in_core"]
modes = ["func"]
reason = "scan inputs pass straight to the partitions' chains; they shift only in the shift mode and are idle in functional operation"

# AXI addresses are word aligned
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so the two low address bits are not decoded"

[files]
synth = "build/urt_quad/synth.v"
def = "build/urt_quad/final.def"
gds = "build/urt_quad/final.gds"

# SRAM power for the IR drop
# The memories' views give typical power only. Each instance is counted with
# the specification's estimate for its size on top of that. The top holds
# only 256x128 SRAMs; the partitions' own count with their runs' power.
[power]
macro_mw.fakeram_256x128 = 1.8

# Release 1.1 at the top: cell area 10% under release 1.0's 8,279.06 um2,
# and the workload's power no higher than release 1.0's 193.5 mW (release 1.1
# reached 6,833.25 um2 and 192.78 mW), held in release 1.2
[[goal]]
figure = "cell_area_um2"
max = 7450

[[goal]]
figure = "power_mw"
max = 193.5
