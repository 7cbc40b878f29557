include = "signoff/mangabey_rop.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mangabey_rop.v"
def = "build/flow/5_final.def"
gds = "build/flow/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.sv"]

# Scan ports carry no traffic in functional mode, where scan_en is held low. The
# specification budgets them for shift only, so functional mode times them at half the
# period of their chain's clock to keep every path constrained.
[[timing.port]]
name = ["scan_in[31]", "scan_out[31]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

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
# 50 um apart, VDD and VSS alternating about 21.6 um apart along a row, so each rail has a
# bump every 43.2 um. Each bump feeds its M9 strap at two points 12 um apart, under a 16 um
# pad. The points lie on the M9 straps (10.8 um pitch) of the 222.3 x 148.2 um floorplan
# and must move with them.
[power]
sources.VDD = [
  ["M9", 22.68, 18.0], ["M9", 22.68, 30.0], ["M9", 65.88, 18.0], ["M9", 65.88, 30.0],
  ["M9", 109.08, 18.0], ["M9", 109.08, 30.0], ["M9", 152.28, 18.0], ["M9", 152.28, 30.0],
  ["M9", 195.48, 18.0], ["M9", 195.48, 30.0], ["M9", 44.28, 68.0], ["M9", 44.28, 80.0],
  ["M9", 87.48, 68.0], ["M9", 87.48, 80.0], ["M9", 130.68, 68.0], ["M9", 130.68, 80.0],
  ["M9", 173.88, 68.0], ["M9", 173.88, 80.0], ["M9", 217.08, 68.0], ["M9", 217.08, 80.0],
  ["M9", 22.68, 118.0], ["M9", 22.68, 130.0], ["M9", 65.88, 118.0], ["M9", 65.88, 130.0],
  ["M9", 109.08, 118.0], ["M9", 109.08, 130.0], ["M9", 152.28, 118.0], ["M9", 152.28, 130.0],
  ["M9", 195.48, 118.0], ["M9", 195.48, 130.0],
]
sources.VSS = [
  ["M9", 38.88, 18.0], ["M9", 38.88, 30.0], ["M9", 82.08, 18.0], ["M9", 82.08, 30.0],
  ["M9", 125.28, 18.0], ["M9", 125.28, 30.0], ["M9", 168.48, 18.0], ["M9", 168.48, 30.0],
  ["M9", 211.68, 18.0], ["M9", 211.68, 30.0], ["M9", 17.28, 68.0], ["M9", 17.28, 80.0],
  ["M9", 60.48, 68.0], ["M9", 60.48, 80.0], ["M9", 103.68, 68.0], ["M9", 103.68, 80.0],
  ["M9", 146.88, 68.0], ["M9", 146.88, 80.0], ["M9", 190.08, 68.0], ["M9", 190.08, 80.0],
  ["M9", 38.88, 118.0], ["M9", 38.88, 130.0], ["M9", 82.08, 118.0], ["M9", 82.08, 130.0],
  ["M9", 125.28, 118.0], ["M9", 125.28, 130.0], ["M9", 168.48, 118.0], ["M9", 168.48, 130.0],
  ["M9", 211.68, 118.0], ["M9", 211.68, 130.0],
]
