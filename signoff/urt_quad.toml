include = "signoff/urt_quad.limits.toml"
design = "designs/urt_quad.json"

[[mode]]
name = "func"
sdc = ["constraints/urt_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urt_quad.shift.sdc"]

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

[files]
synth = "build/urt_quad/synth.v"
def = "build/urt_quad/final.def"
gds = "build/urt_quad/final.gds"
