# ------------------------------------------------------------------------------
# udc.toml : sign-off configuration of the converter block
# ------------------------------------------------------------------------------

include = "signoff/udc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/udc/1_synth.v"
odb   = "build/udc/6_final.odb"
gds   = "build/udc/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/udc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/udc_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["flow/constraints/udc_capture.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]
