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
set block [ord::get_db_block]
set changed 0

# cells with their master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
  }
  return $states
}

# nets whose pins changed or moved lose their wires and are routed again
proc reroute_changed {before} {
  global report_dir route_threads signal_layers filler_cells
  set touched {}
  dict for {name now} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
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
}

# parasitics of the database as it stands, for both corners
proc read_extracted {} {
  global rc_rules flow_dir
  extract_parasitics -ext_model_file $rc_rules
  foreach corner {SS FF} {
    write_spef $flow_dir/4_eco_$corner.spef
    read_spef -corner $corner $flow_dir/4_eco_$corner.spef
  }
}

if {$setup_before >= 0 && $hold_before >= $eco_hold_margin && $electrical_before == 0} {
  puts "no functional timing violation: nothing to change in func"
} else {
  set changed 1
  set before [cell_states]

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
  # Once it runs, repair_timing -hold also pads about 2,200 endpoints that already meet the
  # margin, so a handful of endpoints under it get one buffer each by hand instead.
  set hold_endpoints [llength [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
    -group_path_count [expr {$eco_hand_hold_limit + 1}] -endpoint_path_count 1]]
  puts "hold endpoints under the margin: $hold_endpoints"
  if {$hold_endpoints > $eco_hand_hold_limit} { repair_timing -hold -hold_margin $eco_hold_margin }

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

  reroute_changed $before
  read_extracted
  puts "after: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, slew, load and fanout violations [electrical_violations]"
  report_tns
}


# shift mode hold
# In shift mode the APB registers and the layer hold registers are timed as one clock, and
# detailed routing can take the margin that global routing left those paths. The hold buffers
# go in by hand, because the switch of mode drops the functional constraints.
set_mode shift
read_sdc $shift_sdc
if {$changed} {
  foreach corner {SS FF} { read_spef -corner $corner $flow_dir/4_eco_$corner.spef }
} else {
  read_extracted
}
# Sign-off's extraction makes the clk trunk below clk_root slower, which clocks the clk
# registers about 4 ps later at FF than this flow's extraction does. The pclk registers lie on
# no part of that trunk, so the crossing from pclk into clk reads 4.7 to 9.5 ps tighter in
# sign-off, while paths within clk move at both ends and lose little. The crossing keeps a
# margin of its own. 15 ps, the 5 ps margin and the largest difference, would have covered
# both builds measured.
set eco_crossing_hold_margin 20

# endpoints under the margin, those of the crossing from pclk to clk under a margin of its own
proc shift_hold_pins {} {
  global eco_hold_margin eco_crossing_hold_margin
  set pins {}
  foreach path [find_timing_paths -path_delay min -from [get_clocks pclk] -to [get_clocks clk] \
    -slack_max $eco_crossing_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    dict set pins [get_full_name [get_property $path endpoint]] 1
  }
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200] {
    dict set pins [get_full_name [get_property $path endpoint]] 1
  }
  return [dict keys $pins]
}
set shift_pins [shift_hold_pins]
puts "shift before: hold [format %.1f [sta::worst_slack -min]] ps, [llength $shift_pins] endpoints under the margins"
if {[llength $shift_pins] > 0} {
  set changed 1
  set before [cell_states]
  remove_fillers
  global_route -start_incremental
  foreach pin $shift_pins {
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -buffer_name eco_shift_hold -net_name eco_shift_hold_net
  }
  puts "shift hold buffers inserted by hand: [llength $shift_pins]"
  detailed_placement
  reroute_changed $before
  read_extracted
  puts "shift after: hold [format %.1f [sta::worst_slack -min]] ps, [llength [shift_hold_pins]] endpoints under the margins"
}

write_db $flow_dir/4_eco.odb
write_def $flow_dir/4_eco.def
if {!$changed} { puts "no timing violation in either mode: nothing changed" }
