source [file join [file dirname [info script]] settings.tcl]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
if {$step eq "global"} {
  read_db $flow_dir/3_cts.odb
} else {
  read_db $flow_dir/4_groute.odb
}
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
file mkdir $report_dir

if {$step eq "global"} {
  # global routing, stops on overflow
  set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/congestion.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  repair_timing -setup -skip_pin_swap
  # Design rule repair splits nets and speeds up the loads that it leaves on the driver, which
  # took hold on some hundred endpoints under the margin, so it comes ahead of hold repair.
  # A slew limit that hold buffers break is mended in the ECO.
  repair_design
  source [file join [file dirname [info script]] hold_repair.tcl]
  repair_hold_confined 0
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set setup_slack [sta::worst_slack -max]

  # shift mode hold
  # Only shift mode times the APB crossing and the reset pins against the other clock, so its
  # hold is repaired too. The switch drops the functional constraints, so it comes last.
  set_mode shift
  read_sdc $shift_sdc
  estimate_parasitics -global_routing
  report_worst_slack -min
  repair_hold_confined 1
  source [file join [file dirname [info script]] port_buffers.tcl]
  mend_port_buffers

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt

  # antennas
  set antenna_count [check_antennas -report_file $report_dir/antenna_global.rpt]
  if {$antenna_count > 0} {
    repair_antennas -ratio_margin 20
    check_placement
  }

  write_db $flow_dir/4_groute.odb
  write_def $flow_dir/4_groute.def
  if {[info exists ::env(ROUTE_SETUP_FLOOR)]} { set route_setup_floor $::env(ROUTE_SETUP_FLOOR) }
  if {$setup_slack < $route_setup_floor} {
    puts "setup slack $setup_slack ps after global routing is under $route_setup_floor ps: detailed routing not started"
    exit 1
  }
  exit 0
}

# detailed routing
set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set_thread_count 4
check_antennas -report_file $report_dir/antenna.rpt

write_db $flow_dir/4_route.odb
write_def $flow_dir/4_route.def

extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/4_route.spef
read_spef $flow_dir/4_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
