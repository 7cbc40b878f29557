# The core clock period, in ps, that synthesis and layout implement. constraints/func.sdc
# reads it from the environment. The layout is closed at the 1.2 GHz grade's 833 ps and
# signed off at both grades; each sign-off configuration sets its own period in its
# functional mode.
export CORE_PERIOD_PS := 833
