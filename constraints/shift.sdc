# times in ps, capacitances in fF

# clocks
# Both clocks come from the tester at 100 MHz and in phase, so they are timed together here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set hold_uncertainty 10
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: scan enable on, clock gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports {scan_en test_mode}]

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

# ports of the core domain
# The resets are tester inputs here, because test_mode takes them past the synchronizers.
set core_inputs [get_ports {rst_n quad_valid quad_color[*] quad_coverage[*] quad_x[*] quad_y[*] quad_layer_mask[*] l2_credit flush_req}]
set core_outputs [get_ports {quad_ready l2_valid l2_addr[*] l2_data[*] l2_byte_en[*] flush_done status_busy}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [concat $core_inputs [get_ports $core_scan_in]]
set core_outputs [concat $core_outputs [get_ports $core_scan_out]]
set_input_delay {*}$core_arrival -max 4000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# ports of the APB domain and its chain
set apb_inputs [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[31]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[31]}]
set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs
set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs
