include = "signoff/urt_port.limits.toml"
design = "designs/urt_port.json"

[[mode]]
name = "func"
sdc = ["constraints/urt_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/urt_port.shift.sdc"]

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

[files]
synth = "build/urt_port/synth.v"
def = "build/urt_port/4_place.def"
