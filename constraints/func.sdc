# times in ps, capacitances in fF

# The core clock's period in ps comes from CORE_PERIOD_PS, which each grade's sign-off
# configuration sets in this mode (943 for 1.06 GHz, 833 for 1.2 GHz) and the build sets to
# the period it implements (constraints/implementation.mk). A session without it stops here.
if {[info exists ::CORE_PERIOD_PS]} {
  set core_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  error "func.sdc: CORE_PERIOD_PS is not set"
}
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "func.sdc: CORE_PERIOD_PS is not a period in ps: $core_period"
}
set core_half_period [expr {$core_period / 2.0}]

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set hold_uncertainty 10
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode: scan shift off, clock gates on their enables, reset synchronizers in use
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM views are typical only, so their own delays get a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_32x46}]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# quad input, west edge
set quad_inputs [get_ports {quad_valid quad_color[*] quad_coverage[*] quad_x[*] quad_y[*] quad_layer_mask[*]}]
set_input_delay {*}$core_arrival -max 380 $quad_inputs
set_input_delay {*}$core_arrival -min 0 $quad_inputs
set_output_delay {*}$core_arrival -max 380 [get_ports quad_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports quad_ready]

# L2 write link, south edge
set l2_outputs [get_ports {l2_valid l2_addr[*] l2_data[*] l2_byte_en[*]}]
set_output_delay {*}$core_arrival -max 340 $l2_outputs
set_output_delay {*}$core_arrival -min 0 $l2_outputs
set_input_delay {*}$core_arrival -max 400 [get_ports l2_credit]
set_input_delay {*}$core_arrival -min 0 [get_ports l2_credit]

# flush and status, north edge
set_input_delay {*}$core_arrival -max 515 [get_ports flush_req]
set_input_delay {*}$core_arrival -min 0 [get_ports flush_req]
set_output_delay {*}$core_arrival -max 515 [get_ports {flush_done status_busy}]
set_output_delay {*}$core_arrival -min 0 [get_ports {flush_done status_busy}]

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_arrival -max 2000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 2000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# scan ports
# Chains 0 to 30 hold clk registers and chain 31 the pclk registers. Nothing samples
# them in functional mode, so they get half a period of their chain's clock, which keeps
# them timed without binding.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_arrival -max $core_half_period $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_half_period $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$apb_arrival -max 2500 [get_ports {scan_in[31]}]
set_input_delay {*}$apb_arrival -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb_arrival -max 2500 [get_ports {scan_out[31]}]
set_output_delay {*}$apb_arrival -min 0 [get_ports {scan_out[31]}]

# clock domain crossings
# The APB request crosses into the core through a two-flop synchronizer, and address,
# direction and write data are held while it is up, so one core period bounds these paths.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check into an asynchronous capture
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge returns through a two-flop synchronizer, and read data and error are
# held until the request falls, so one core period bounds these paths.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold check into an asynchronous capture
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn are asynchronous at the pins and enter each domain through a
# two-flop reset synchronizer, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check from an asynchronous pin
set_false_path -hold -from [get_ports {rst_n presetn}]
