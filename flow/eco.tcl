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
source [file join [file dirname [info script]] parasitics.tcl]
extract_parasitics -ext_model_file $rc_rules
write_parasitics $flow_dir/4_route
read_parasitics $flow_dir/4_route
set parasitics $flow_dir/4_route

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
source [file join [file dirname [info script]] hold_repair.tcl]
set setup_before [sta::worst_slack -max]
set hold_before [hold_endpoints_under 0]
set electrical_before [electrical_violations]
puts "before: setup [format %.1f $setup_before] ps, hold [format %.1f [sta::worst_slack -min]] ps, [llength $hold_before] endpoints under the margins, slew, load and fanout violations $electrical_before"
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
  global rc_rules flow_dir parasitics
  extract_parasitics -ext_model_file $rc_rules
  write_parasitics $flow_dir/4_eco
  read_parasitics $flow_dir/4_eco
  set parasitics $flow_dir/4_eco
}

# Up to eco_hand_hold_limit endpoints under their margins get a buffer each by hand, and more
# go to the confined repair.
proc mend_hold {endpoints name crossing {setup_of ""}} {
  global eco_hand_hold_limit
  if {[llength $endpoints] > $eco_hand_hold_limit} {
    repair_hold_confined $crossing
    return
  }
  set left [hand_hold_buffers $endpoints $name ${name}_net $setup_of]
  if {[llength $left] > 0} { repair_hold_confined $crossing }
}

# Rounds of hand buffers, each routed and extracted, until no endpoint is left under its
# margin, because one buffer may not cover an endpoint's deficit and rerouting can take a
# little from the endpoints around it.
proc hold_rounds {name crossing setup_of} {
  global eco_hold_rounds
  for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
    set endpoints [hold_endpoints_under $crossing]
    if {[llength $endpoints] == 0} break
    set before [cell_states]
    remove_fillers
    global_route -start_incremental
    mend_hold $endpoints $name $crossing $setup_of
    detailed_placement
    reroute_changed $before
    read_extracted
    puts "$name round $round: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, [llength [hold_endpoints_under $crossing]] endpoints under the margins"
  }
  set left [llength [hold_endpoints_under $crossing]]
  if {$left > 0} { puts "$name: $left endpoints left under the margins after $eco_hold_rounds rounds" }
}

if {$setup_before >= 0 && [llength $hold_before] == 0 && $electrical_before == 0} {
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
  mend_hold [hold_endpoints_under 0] eco_hold 0
  puts "functional hold step: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
  detailed_placement

  reroute_changed $before
  read_extracted
  puts "after: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps, [llength [hold_endpoints_under 0]] endpoints under the margins, slew, load and fanout violations [electrical_violations]"
  hold_rounds eco_hold 0 ""
  report_tns
}

# leakage recovery
# SLVT logic cells with ample setup slack at SS and 833 ps take the LVT cell of the same
# footprint, which leaks far less and needs no new routing. Clock cells stay. Where a path
# then falls under the floor, its swapped cells go back.
set db [ord::get_db]
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm pclk] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $clock_cells [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    dict set clock_cells [$inst getName] 1
    if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
  }
}
set swapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [dict exists $clock_cells [$inst getName]]} continue
  set lvt [$db findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
  if {$lvt eq "NULL"} continue
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$iterm getName /]] slack_max]
    if {$slack ne "INF" && $slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  if {$worst eq "" || $worst < $vt_recovery_slack} continue
  lappend swapped [list $inst $master]
  $inst swapMaster $lvt
}
set reverted 0
for {set pass 0} {$pass < 5 && [sta::worst_slack -max] < $vt_recovery_floor} {incr pass} {
  set failing {}
  foreach path [find_timing_paths -path_delay max -slack_max $vt_recovery_floor -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      dict set failing [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
    }
  }
  set kept {}
  foreach item $swapped {
    lassign $item inst master
    if {[dict exists $failing [$inst getName]]} {
      $inst swapMaster [$db findMaster $master]
      incr reverted
    } else {
      lappend kept $item
    }
  }
  set swapped $kept
}
if {[llength $swapped] > 0} { set changed 1 }
puts "leakage recovery: [llength $swapped] SLVT cells on LVT, $reverted taken back, [dict size $clock_cells] clock cells kept, setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# shift mode hold
# In shift mode the APB registers and the layer hold registers are timed as one clock, and
# detailed routing can take the margin that global routing left those paths. The switch of
# mode drops the functional constraints, so the functional setup at the endpoints that its
# buffers may take is read before it. The last extraction still holds, because the leakage
# recovery swaps cells of the same footprint and moves no wire.
set setup_of [functional_setup]
set_mode shift
read_sdc $shift_sdc
read_parasitics $parasitics
set shift_endpoints [hold_endpoints_under 1]
puts "shift before: hold [format %.1f [sta::worst_slack -min]] ps, [llength $shift_endpoints] endpoints under the margins"
if {[llength $shift_endpoints] > 0} {
  set changed 1
  hold_rounds eco_shift_hold 1 $setup_of
}

write_db $flow_dir/4_eco.odb
write_def $flow_dir/4_eco.def
if {!$changed} { puts "no timing violation in either mode: nothing changed" }
