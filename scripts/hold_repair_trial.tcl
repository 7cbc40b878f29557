# usage: TRIAL_DB LIB_DIR FUNC_SDC OUT in the environment, SPEF_SS and SPEF_FF for a routed
# database, run in the router's timer on a copy of the database
foreach name {TRIAL_DB LIB_DIR FUNC_SDC OUT} {
  if {![info exists ::env($name)]} { error "hold_repair_trial.tcl: $name is not set" }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "routed"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
set repair_margin [expr {[info exists ::env(REPAIR_MARGIN)] ? $::env(REPAIR_MARGIN) : $margin}]
set hold_uncertainty 10
set options [expr {[info exists ::env(REPAIR_OPTIONS)] ? $::env(REPAIR_OPTIONS) : ""}]
set reroute [expr {[info exists ::env(REROUTE)] ? $::env(REROUTE) : 0}]
set uncertainty_add [expr {[info exists ::env(HOLD_UNCERTAINTY_ADD)] ? $::env(HOLD_UNCERTAINTY_ADD) : 0}]
set out $::env(OUT)
set window 40
if {$stage ni {routed global placed}} { error "hold_repair_trial.tcl: STAGE is routed, global or placed, not $stage" }
if {$mode ni {func shift}} { error "hold_repair_trial.tcl: MODE is func or shift, not $mode" }
set inputs [list $::env(TRIAL_DB) $::env(FUNC_SDC)]
if {$stage eq "routed"} {
  foreach corner {SS FF} {
    if {![info exists ::env(SPEF_$corner)]} { error "hold_repair_trial.tcl: SPEF_$corner is not set" }
    lappend inputs $::env(SPEF_$corner)
  }
}
foreach path $inputs {
  if {![file readable $path]} { error "hold_repair_trial.tcl: cannot read $path" }
}

set ::env(FLOW_DIR) [file dirname $out]
source [file join [file dirname [info script]] .. flow settings.tcl]

# session as the layout stages set it up
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
if {$mode eq "shift"} {
  set_mode shift
  read_sdc $shift_sdc
}
proc load_parasitics {} {
  global stage
  switch $stage {
    routed {
      foreach corner {SS FF} { read_spef -corner $corner $::env(SPEF_$corner) }
    }
    global { estimate_parasitics -global_routing }
    placed { estimate_parasitics -placement }
  }
}
load_parasitics

# hold slack of every endpoint within the window, by corner
proc endpoint_slacks {limit} {
  set slacks {}
  foreach corner {SS FF} {
    foreach path [find_timing_paths -path_delay min -scenes [get_scenes $corner] -slack_max $limit \
      -group_path_count 10000000 -endpoint_path_count 1] {
      dict set slacks [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  return $slacks
}

proc count_under {slacks corner limit} {
  set count 0
  dict for {pin by_corner} $slacks {
    if {[dict exists $by_corner $corner] && [dict get $by_corner $corner] < $limit} { incr count }
  }
  return $count
}

proc summary {label slacks} {
  global margin out
  set line [format "%s: hold SS %.2f ps, hold FF %.2f ps, setup SS %.2f ps, under %s ps SS %d FF %d" $label \
    [sta::worst_slack -min -scene [get_scenes SS]] [sta::worst_slack -min -scene [get_scenes FF]] \
    [sta::worst_slack -max -scene [get_scenes SS]] $margin \
    [count_under $slacks SS $margin] [count_under $slacks FF $margin]]
  puts $line
  set handle [open $out.summary.txt a]
  puts $handle $line
  close $handle
}

file delete $out.summary.txt
set before [endpoint_slacks $window]
set handle [open $out.before.tsv w]
dict for {pin by_corner} $before {
  foreach corner {SS FF} {
    if {[dict exists $by_corner $corner]} {
      puts $handle [join [list $pin $corner [format %.3f [dict get $by_corner $corner]]] \t]
    }
  }
}
close $handle
summary before $before
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -scenes [get_scenes $corner] -slack_max $margin \
    -group_path_count 1000 -endpoint_path_count 1] {
    puts [format "under the margin at %s: %s %.2f ps" $corner [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}

# cells as they stand before the repair
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# the repair under trial
if {$stage eq "routed"} {
  remove_fillers
  global_route -start_incremental
}
# The margin can instead be carried by the hold uncertainty of both constraint files (10 ps),
# with the repair's own margin just under zero.
if {$uncertainty_add > 0} {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $uncertainty_add}] [all_clocks]
}
puts "repair_timing -hold -hold_margin $repair_margin $options, hold uncertainty +$uncertainty_add ps"
repair_timing -hold -hold_margin $repair_margin {*}$options
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# buffers added, each with the endpoints it feeds and their slack before the repair
set added {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set handle [open $out.buffers.tsv w]
puts $handle "# buffer\tmaster\tendpoint\tslack SS before\tslack FF before"
set bins {}
set padded_met 0
foreach inst $added {
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  set worst inf
  foreach pin [get_fanout -from $output -endpoints_only -flat] {
    set name [get_full_name $pin]
    set row [list [$inst getName] [[$inst getMaster] getName] $name]
    foreach corner {SS FF} {
      if {[dict exists $before $name $corner]} {
        set slack [dict get $before $name $corner]
        lappend row [format %.3f $slack]
        set worst [expr {min($worst, $slack)}]
      } else {
        lappend row ">$window"
      }
    }
    puts $handle [join $row \t]
  }
  if {$worst >= $margin} { incr padded_met }
  set bin [expr {$worst == inf ? "over $window" : int(floor($worst))}]
  dict incr bins $bin
}
close $handle
set line "added [llength $added] cells, resized $resized, [expr {[llength $added] - $padded_met}] of them feed an endpoint under $margin ps, $padded_met feed only endpoints at or over it"
puts $line
set handle [open $out.summary.txt a]
puts $handle $line
puts $handle "added cells by the worst slack before the repair among the endpoints each feeds (ps, bin start)"
foreach bin [lsort -dictionary [dict keys $bins]] { puts $handle "  $bin\t[dict get $bins $bin]" }
close $handle
summary "after repair, estimated" [endpoint_slacks $margin]

# routed again and extracted, as the layout stages would
if {$stage eq "routed" && $reroute} {
  detailed_placement
  global_route -end_incremental
  set_thread_count 4
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  filler_placement $filler_cells
  extract_parasitics -ext_model_file $rc_rules
  foreach corner {SS FF} {
    write_spef $out.$corner.spef
    read_spef -corner $corner $out.$corner.spef
  }
  summary "after routing and extraction" [endpoint_slacks $margin]
}
