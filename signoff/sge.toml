# -----------------------------------------------------------------------------
# sge.toml  Sign-off configuration of the sge block
# -----------------------------------------------------------------------------
include = "signoff/sge.limits.toml"
design  = "design.json"
patience = 4

# The layout stage can be named for a partial run on an earlier database:
# signoff run signoff/sge.toml --only crossings -D stage=4_cts
[vars]
results = "build/flow/results/asap7/sge/base"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# -----------------------------------------------------------------------------
# Scan, added in the layout
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
