# Sign-off at the 1.2 GHz speed grade (833 ps core clock), on the same database as the
# 1.06 GHz grade of signoff/mangabey_rop.toml
include = ["signoff/mangabey_rop_1200.limits.toml", "signoff/mangabey_rop.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

# The stereo workload with the core clock at this grade's period
[power]
workload = "test=workload +period_ns=0.833"

# The block's static drop at this grade stays within release 1.0's figures, which fixed
# the parent's share in the integration notes: 2.67% on VDD (the worst rail, bound here)
# and 1.99% on VSS (bound by the project's check 'make ir-share').
[[goal]]
figure = "ir_drop_pct"
max = 2.67

# Release 1.3: hold at FF in both modes at least release 1.1's +6.3 ps, and setup at SS at
# least +20 ps, the low end of release 1.2's trial placements.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0063

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0063

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020
