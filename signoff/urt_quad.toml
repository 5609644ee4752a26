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
lib = { slow = "build/urt_port/urt_port_SS.lib", typical = "build/urt_port/urt_port_TT.lib", fast = "build/urt_port/urt_port_FF.lib" }
model = ["rtl/urt_port.sv"]

[files]
synth = "build/urt_quad/synth.v"
def = "build/urt_quad/4_place.def"
