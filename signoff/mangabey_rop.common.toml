# What the sign-off configurations of both speed grades share: the implementation's files,
# macros, crossings, inserted scan ports and bump map. signoff/mangabey_rop.toml (1.06 GHz)
# and signoff/mangabey_rop_1200.toml (1.2 GHz) each include it beside their grade's limits,
# and hold only what differs: the core period in functional mode, the scan ports' functional
# budgets, the power workload's clock and the goals.
design = "design.json"
# the timing audits of this size run past the default time-outs
patience = 3

[files]
synth = "build/synth/mangabey_rop.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.apb_ack"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr", "u_apb.write", "u_apb.wdata", "u_regs.apb_rdata", "u_regs.apb_error"]
reason = "address, direction and write data are held while the request is up, and read data and error while the acknowledge is up"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous at the pins, each entering its domains through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the resets past their synchronizers, and the tester drives them in step with the shift clocks"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# First estimate of the bump map, to be replaced by the package's. Bumps stand in rows
# 50 um apart; along a row a VDD bump every 43.2 um with a VSS bump 16.2 um east of it,
# and the rows staggered by 21.6 um. Each bump feeds its M9 strap at two points 12 um
# apart, under a 16 um pad. The points lie on the M9 straps of the 229.824 x 153.36 um
# outline (VDD from x = 11.88, VSS from x = 6.48, both at a 10.8 um pitch).
[power]
sources.VDD = [
  ["M9", 11.88, 14.0], ["M9", 55.08, 14.0], ["M9", 98.28, 14.0], ["M9", 141.48, 14.0],
  ["M9", 184.68, 14.0], ["M9", 227.88, 14.0], ["M9", 11.88, 26.0], ["M9", 55.08, 26.0],
  ["M9", 98.28, 26.0], ["M9", 141.48, 26.0], ["M9", 184.68, 26.0], ["M9", 227.88, 26.0],
  ["M9", 33.48, 64.0], ["M9", 76.68, 64.0], ["M9", 119.88, 64.0], ["M9", 163.08, 64.0],
  ["M9", 206.28, 64.0], ["M9", 33.48, 76.0], ["M9", 76.68, 76.0], ["M9", 119.88, 76.0],
  ["M9", 163.08, 76.0], ["M9", 206.28, 76.0], ["M9", 11.88, 114.0], ["M9", 55.08, 114.0],
  ["M9", 98.28, 114.0], ["M9", 141.48, 114.0], ["M9", 184.68, 114.0], ["M9", 227.88, 114.0],
  ["M9", 11.88, 126.0], ["M9", 55.08, 126.0], ["M9", 98.28, 126.0], ["M9", 141.48, 126.0],
  ["M9", 184.68, 126.0], ["M9", 227.88, 126.0],
]
sources.VSS = [
  ["M9", 28.08, 14.0], ["M9", 71.28, 14.0], ["M9", 114.48, 14.0], ["M9", 157.68, 14.0],
  ["M9", 200.88, 14.0], ["M9", 28.08, 26.0], ["M9", 71.28, 26.0], ["M9", 114.48, 26.0],
  ["M9", 157.68, 26.0], ["M9", 200.88, 26.0], ["M9", 49.68, 64.0], ["M9", 92.88, 64.0],
  ["M9", 136.08, 64.0], ["M9", 179.28, 64.0], ["M9", 222.48, 64.0], ["M9", 49.68, 76.0],
  ["M9", 92.88, 76.0], ["M9", 136.08, 76.0], ["M9", 179.28, 76.0], ["M9", 222.48, 76.0],
  ["M9", 28.08, 114.0], ["M9", 71.28, 114.0], ["M9", 114.48, 114.0], ["M9", 157.68, 114.0],
  ["M9", 200.88, 114.0], ["M9", 28.08, 126.0], ["M9", 71.28, 126.0], ["M9", 114.48, 126.0],
  ["M9", 157.68, 126.0], ["M9", 200.88, 126.0],
]

# Release 1.1: the queues' storage written in place. Cells at least 15% under release
# 1.0's 72,989, and logic power on the stereo workload at TT 10% under 1.0's 19.0 mW,
