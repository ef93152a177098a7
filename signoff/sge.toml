# -----------------------------------------------------------------------------
# sge.toml  Sign-off configuration of the sge block
# -----------------------------------------------------------------------------
include = ["signoff/sge.limits.toml", "signoff/power_sources.toml"]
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

# -----------------------------------------------------------------------------
# Netlist structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]",
          "desc_data[22]", "desc_data[23]", "desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]",
          "desc_data[28]", "desc_data[29]", "desc_data[30]", "desc_data[31]", "desc_data[48]", "desc_data[49]",
          "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]",
          "desc_data[58]", "desc_data[59]"]
reason = "descriptor bits that no field names are ignored (interface, section 3.1)"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.need_raised", "u_ring.config_ack", "u_ring.config_request", "u_ring.snap_ack", "u_ring.snap_request"]
reason = "four-phase handshake flops, each held until the other side's acknowledge returns through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.release_first", "u_core_reset.release_second"]
modes  = ["func"]
reason = "asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.release_first", "u_ring_reset.release_second"]
modes  = ["func"]
reason = "asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.config_hold"]
to     = ["u_ring.core_config"]
reason = "CONFIG copy held by the ring side while config_request is high; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snap_hold"]
to     = ["u_ring.snapshot"]
reason = "snapshot holding register loaded by the core before snap_ack rises; the ring loads it through its clock gate on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snap_clear"]
to     = ["u_ring.dropped", "u_ring.format_errors", "u_ring.products", "u_ring.status", "u_ring.tiles"]
reason = "clear flag held by the ring side while snap_request is high; the core reads it only in the cycle that takes the synchronized request"
