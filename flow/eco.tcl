source [file join [file dirname [info script]] settings.tcl]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $flow_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
file mkdir $report_dir

# parasitics of the routed database
extract_parasitics -ext_model_file $rc_rules
foreach corner {SS FF} {
  write_spef $flow_dir/4_route_$corner.spef
  read_spef -corner $corner $flow_dir/4_route_$corner.spef
}

# Both modes hold scan_en and test_mode constant, so the timer checks no slew on their trees,
# but sign-off does. Counts and design rule repair lift that case analysis for a moment.
set test_ports [get_ports {scan_en test_mode}]
proc electrical_violations {} {
  global test_ports
  unset_case_analysis $test_ports
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  set_case_analysis 0 $test_ports
  return $count
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set electrical_before [electrical_violations]
puts "before: setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps, slew, load and fanout violations $electrical_before"
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $electrical_before == 0} {
  puts "no timing violation: nothing to change"
  write_db $flow_dir/4_eco.odb
  write_def $flow_dir/4_eco.def
  exit 0
}

# record cells and their nets before the edits
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# repair on the routed database
remove_fillers
global_route -start_incremental
# A hold buffer in front of the three macro pins of one net can break the slew limit, so
# slew and load are mended ahead of the timing repairs. The margin covers the gap between
# estimated and routed wire on the nets that the repair touches.
unset_case_analysis $test_ports
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 $test_ports
if {$setup_before < 0} { repair_timing -setup -skip_pin_swap }
repair_timing -hold -hold_margin $eco_hold_margin

# endpoints that repair leaves get a hold buffer each
set leftover 0
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200] {
  set pin [get_property $path endpoint]
  set buffer [insert_buffer -buffer_cell $hold_buffer -load_pins [list [get_full_name $pin]] \
    -buffer_name eco_hold -net_name eco_hold_net]
  incr leftover
}
puts "hold buffers inserted by hand: $leftover"
detailed_placement

# nets whose pins changed or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set now [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

set_thread_count $route_threads
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set_thread_count 4

filler_placement $filler_cells
global_connect
check_placement
write_db $flow_dir/4_eco.odb
write_def $flow_dir/4_eco.def

extract_parasitics -ext_model_file $rc_rules
foreach corner {SS FF} {
  write_spef $flow_dir/4_eco_$corner.spef
  read_spef -corner $corner $flow_dir/4_eco_$corner.spef
}
puts "after: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, slew, load and fanout violations [electrical_violations]"
report_tns
