# Sign-off configuration of the flat block csm (base revision)
include = "signoff/csm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/csm/synth.v"
odb = "build/csm/final.odb"
gds = "build/csm/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches 16 chains after synthesis; the RTL carries the scan ports only"

# Register port crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized in its own domain and, for the handshake flops, in the other one"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers, so the pins drive the resets directly"
