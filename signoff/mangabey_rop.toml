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
# 50 um apart, alternating VDD and VSS every 21.6 um along a row, so each rail has a bump
# every 43.2 um. Each bump feeds its M9 strap at two points 12 um apart, under a 16 um pad.
# The points lie on the straps of the present floorplan and must move with it.
[power]
sources.VDD = [
  ["M9", 22.68, 11.0], ["M9", 22.68, 23.0], ["M9", 65.88, 11.0], ["M9", 65.88, 23.0],
  ["M9", 109.08, 11.0], ["M9", 109.08, 23.0], ["M9", 152.28, 11.0], ["M9", 152.28, 23.0],
  ["M9", 195.48, 11.0], ["M9", 195.48, 23.0], ["M9", 44.28, 61.0], ["M9", 44.28, 73.0],
  ["M9", 87.48, 61.0], ["M9", 87.48, 73.0], ["M9", 130.68, 61.0], ["M9", 130.68, 73.0],
  ["M9", 173.88, 61.0], ["M9", 173.88, 73.0], ["M9", 22.68, 111.0], ["M9", 22.68, 123.0],
  ["M9", 65.88, 111.0], ["M9", 65.88, 123.0], ["M9", 109.08, 111.0], ["M9", 109.08, 123.0],
  ["M9", 152.28, 111.0], ["M9", 152.28, 123.0], ["M9", 195.48, 111.0], ["M9", 195.48, 123.0],
]
sources.VSS = [
  ["M9", 33.48, 11.0], ["M9", 33.48, 23.0], ["M9", 76.68, 11.0], ["M9", 76.68, 23.0],
  ["M9", 119.88, 11.0], ["M9", 119.88, 23.0], ["M9", 163.08, 11.0], ["M9", 163.08, 23.0],
  ["M9", 11.88, 61.0], ["M9", 11.88, 73.0], ["M9", 55.08, 61.0], ["M9", 55.08, 73.0],
  ["M9", 98.28, 61.0], ["M9", 98.28, 73.0], ["M9", 141.48, 61.0], ["M9", 141.48, 73.0],
  ["M9", 184.68, 61.0], ["M9", 184.68, 73.0], ["M9", 33.48, 111.0], ["M9", 33.48, 123.0],
  ["M9", 76.68, 111.0], ["M9", 76.68, 123.0], ["M9", 119.88, 111.0], ["M9", 119.88, 123.0],
  ["M9", 163.08, 111.0], ["M9", 163.08, 123.0],
]
