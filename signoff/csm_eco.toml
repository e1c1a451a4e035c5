# Sign-off configuration of the flat block csm, top-level revision: an ECO on
# the routed base, which signoff/csm.toml signs off
include = ["signoff/csm_eco.limits.toml", "signoff/csm.limits.toml"]
design = "design.json"
patience = 4

# make passes its own build folder as -D build=...
[vars]
build = "build"

[files]
synth = "$build/csm/synth.v"
odb = "$build/csm_eco/final.odb"
gds = "$build/csm_eco/final.gds"

# Logic power, the workload's power less the macros', 10% below release 1.1's
# 26.7 mW. A goal of the project's own, so it stays out of the limits.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 24.0

# Review finding R15: the grid gets more metal wherever the static drop of a
# rail passes 2.5%, under the specification's 3% limit. The project's own aim.
[[goal]]
figure = "ir_drop_pct"
max = 2.5

[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The revision starts from the routed base and keeps its logic, clock tree,
# outline and every pin but the pass-through exit's
[frozen]
start = "$build/csm/final.odb"
keep = ["logic", "clock_tree", "outline", "pins"]
except = ["pt_out_*"]
reason = "pt_out_data, pt_out_valid and pt_out_sof move from the east edge to the south edge under the exit stage, for the pass-through block's new site at the top"

# Static IR drop is fed from the chip's bump pads, 16 um squares on a 50 um
# pitch, VDD pads at (25 + 50i, 25 + 50j) um from the block's origin and VSS
# pads 25 um east of them, through the M9 straps under each pad.
[power]
mode = "func"
# Feed points printed by scripts/power_sources.tcl
sources.VDD = [
  ["M9", 21.020, 19.000],
  ["M9", 21.020, 25.000],
  ["M9", 21.020, 31.000],
  ["M9", 31.820, 19.000],
  ["M9", 31.820, 25.000],
  ["M9", 31.820, 31.000],
  ["M9", 21.020, 69.000],
  ["M9", 21.020, 75.000],
  ["M9", 21.020, 81.000],
  ["M9", 31.820, 69.000],
  ["M9", 31.820, 75.000],
  ["M9", 31.820, 81.000],
  ["M9", 21.020, 119.000],
  ["M9", 21.020, 125.000],
  ["M9", 21.020, 131.000],
  ["M9", 31.820, 119.000],
  ["M9", 31.820, 125.000],
  ["M9", 31.820, 131.000],
  ["M9", 75.020, 19.000],
  ["M9", 75.020, 25.000],
  ["M9", 75.020, 31.000],
  ["M9", 75.020, 69.000],
  ["M9", 75.020, 75.000],
  ["M9", 75.020, 81.000],
  ["M9", 75.020, 119.000],
  ["M9", 75.020, 125.000],
  ["M9", 75.020, 131.000],
  ["M9", 118.220, 19.000],
  ["M9", 118.220, 25.000],
  ["M9", 118.220, 31.000],
  ["M9", 129.020, 19.000],
  ["M9", 129.020, 25.000],
  ["M9", 129.020, 31.000],
  ["M9", 118.220, 69.000],
  ["M9", 118.220, 75.000],
  ["M9", 118.220, 81.000],
  ["M9", 129.020, 69.000],
  ["M9", 129.020, 75.000],
  ["M9", 129.020, 81.000],
  ["M9", 118.220, 119.000],
  ["M9", 118.220, 125.000],
  ["M9", 118.220, 131.000],
  ["M9", 129.020, 119.000],
  ["M9", 129.020, 125.000],
  ["M9", 129.020, 131.000],
  ["M9", 172.220, 19.000],
  ["M9", 172.220, 25.000],
  ["M9", 172.220, 31.000],
  ["M9", 172.220, 69.000],
  ["M9", 172.220, 75.000],
  ["M9", 172.220, 81.000],
  ["M9", 172.220, 119.000],
  ["M9", 172.220, 125.000],
  ["M9", 172.220, 131.000],
  ["M9", 226.220, 19.000],
  ["M9", 226.220, 25.000],
  ["M9", 226.220, 31.000],
  ["M9", 226.220, 69.000],
  ["M9", 226.220, 75.000],
  ["M9", 226.220, 81.000],
  ["M9", 226.220, 119.000],
  ["M9", 226.220, 125.000],
  ["M9", 226.220, 131.000],
  ["M9", 269.420, 19.000],
  ["M9", 269.420, 25.000],
  ["M9", 269.420, 31.000],
  ["M9", 280.220, 19.000],
  ["M9", 280.220, 25.000],
  ["M9", 280.220, 31.000],
  ["M9", 269.420, 69.000],
  ["M9", 269.420, 75.000],
  ["M9", 269.420, 81.000],
  ["M9", 280.220, 69.000],
  ["M9", 280.220, 75.000],
  ["M9", 280.220, 81.000],
  ["M9", 269.420, 119.000],
  ["M9", 269.420, 125.000],
  ["M9", 269.420, 131.000],
  ["M9", 280.220, 119.000],
  ["M9", 280.220, 125.000],
  ["M9", 280.220, 131.000]
]
sources.VSS = [
  ["M9", 50.220, 19.000],
  ["M9", 50.220, 25.000],
  ["M9", 50.220, 31.000],
  ["M9", 50.220, 69.000],
  ["M9", 50.220, 75.000],
  ["M9", 50.220, 81.000],
  ["M9", 50.220, 119.000],
  ["M9", 50.220, 125.000],
  ["M9", 50.220, 131.000],
  ["M9", 93.420, 19.000],
  ["M9", 93.420, 25.000],
  ["M9", 93.420, 31.000],
  ["M9", 104.220, 19.000],
  ["M9", 104.220, 25.000],
  ["M9", 104.220, 31.000],
  ["M9", 93.420, 69.000],
  ["M9", 93.420, 75.000],
  ["M9", 93.420, 81.000],
  ["M9", 104.220, 69.000],
  ["M9", 104.220, 75.000],
  ["M9", 104.220, 81.000],
  ["M9", 93.420, 119.000],
  ["M9", 93.420, 125.000],
  ["M9", 93.420, 131.000],
  ["M9", 104.220, 119.000],
  ["M9", 104.220, 125.000],
  ["M9", 104.220, 131.000],
  ["M9", 147.420, 19.000],
  ["M9", 147.420, 25.000],
  ["M9", 147.420, 31.000],
  ["M9", 147.420, 69.000],
  ["M9", 147.420, 75.000],
  ["M9", 147.420, 81.000],
  ["M9", 147.420, 119.000],
  ["M9", 147.420, 125.000],
  ["M9", 147.420, 131.000],
  ["M9", 201.420, 19.000],
  ["M9", 201.420, 25.000],
  ["M9", 201.420, 31.000],
  ["M9", 201.420, 69.000],
  ["M9", 201.420, 75.000],
  ["M9", 201.420, 81.000],
  ["M9", 201.420, 119.000],
  ["M9", 201.420, 125.000],
  ["M9", 201.420, 131.000],
  ["M9", 244.620, 19.000],
  ["M9", 244.620, 25.000],
  ["M9", 244.620, 31.000],
  ["M9", 255.420, 19.000],
  ["M9", 255.420, 25.000],
  ["M9", 255.420, 31.000],
  ["M9", 244.620, 69.000],
  ["M9", 244.620, 75.000],
  ["M9", 244.620, 81.000],
  ["M9", 255.420, 69.000],
  ["M9", 255.420, 75.000],
  ["M9", 255.420, 81.000],
  ["M9", 244.620, 119.000],
  ["M9", 244.620, 125.000],
  ["M9", 244.620, 131.000],
  ["M9", 255.420, 119.000],
  ["M9", 255.420, 125.000],
  ["M9", 255.420, 131.000]
]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bank.acknowledge_reg", "u_register_port.request_reg"]
reason = "the request and acknowledge levels of the register handshake, each through a two-flop csm_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.read_data[*]_reg"]
to = ["u_register_port.reg_rdata[*]_reg"]
reason = "read data is held while acknowledge is high and loaded into reg_rdata only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_data[*]_reg", "u_register_port.request_address[*]_reg", "u_register_port.request_write_reg"]
reason = "write, address and data are held from before the request rises until it falls, and the clk side uses them only after the synchronized request"

# Result record
[[allow]]
what = "constant_output"
names = ["result_data[15]"]
reason = "bit 15 of the record's flags is reserved and always 0, as the interface document's flags table gives it"
