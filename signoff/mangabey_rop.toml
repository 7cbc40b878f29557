# Sign-off at the specification's 1.06 GHz grade (943 ps core clock)
include = ["signoff/mangabey_rop.limits.toml", "signoff/mangabey_rop.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "943" }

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
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

# Release 1.1: the queues' storage written in place. Cells at least 15% under release
# 1.0's 72,989, and power on the stereo workload at TT at most 84.5 mW, derived from a 10%
# cut of 1.0's 19.0 mW of logic power beside its 67.4 mW of macro power.
[[goal]]
figure = "synth_cells"
max = 62000

[[goal]]
figure = "power_mw"
max = 84.5

# Release 1.3: hold repair at its causes. Hold at FF in both modes at least release 1.1's
# +6.3 ps, to which the parent balanced, and power no higher than release 1.2's 78.1 mW.
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0063

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.0063

[[goal]]
figure = "power_mw"
max = 78.1
