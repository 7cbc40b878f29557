# hold repair confined to the endpoints under their margins
# At a margin of 0 or more the router's hold repair also pads endpoints that meet hold
# narrowly, for up to 0.6% of the area a call, and it keeps adding slack in hand after the
# margin is met unless HOLD_REPAIR_OPTIONS (tools/tools.mk) says otherwise. It therefore runs
# just under 0, on clocks whose hold uncertainty is raised by each endpoint class's margin,
# with those options. Every hold buffer also keeps hold_setup_margin of setup.
proc repair_hold_confined {margin {macro_margin ""} {crossing_margin ""}} {
  global hold_setup_margin
  set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  set base $::hold_uncertainty
  set_clock_uncertainty -hold [expr {$base + $margin}] [all_clocks]
  set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  if {$macro_margin ne "" && [llength $macro_pins] > 0} {
    set_clock_uncertainty -hold [expr {$base + $macro_margin}] $macro_pins
  }
  if {$crossing_margin ne ""} {
    set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold [expr {$base + $crossing_margin}]
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin -0.01 -setup_margin $hold_setup_margin {*}$options
  set_dont_use $::hold_cells

  set_clock_uncertainty -hold $base [all_clocks]
  if {$macro_margin ne "" && [llength $macro_pins] > 0} {
    unset_clock_uncertainty -hold $macro_pins
  }
  if {$crossing_margin ne ""} {
    unset_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold
  }
  puts "hold repair to [join [list $margin $macro_margin $crossing_margin] /] ps: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# endpoints under their margins, each with its hold slack against the margin
proc hold_endpoints_under {margin {macro_margin ""} {crossing_margin ""}} {
  set base $::hold_uncertainty
  set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  set_clock_uncertainty -hold [expr {$base + $margin}] [all_clocks]
  if {$macro_margin ne "" && [llength $macro_pins] > 0} {
    set_clock_uncertainty -hold [expr {$base + $macro_margin}] $macro_pins
  }
  if {$crossing_margin ne ""} {
    set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold [expr {$base + $crossing_margin}]
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set_clock_uncertainty -hold $base [all_clocks]
  if {$macro_margin ne "" && [llength $macro_pins] > 0} {
    unset_clock_uncertainty -hold $macro_pins
  }
  if {$crossing_margin ne ""} {
    unset_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold
  }
  return $endpoints
}

# A hold buffer put in by hand also delays the longest path through its pin, by up to
# hold_buffer_setup_delay at SS. It goes on the pin of the short path nearest the endpoint that
# keeps hold_setup_margin of functional setup after that delay. In shift mode the functional
# setup comes from the table that functional_setup wrote, for the endpoint alone. An endpoint
# without such a pin is returned.
proc hand_hold_buffers {endpoints buffer_name net_name {setup_of ""}} {
  global hold_buffer hold_setup_margin hold_buffer_setup_delay
  set left {}
  set placed 0
  set moved 0
  set floor [expr {$hold_setup_margin + $hold_buffer_setup_delay}]
  foreach item $endpoints {
    set name [lindex $item 0]
    set target ""
    if {$setup_of ne ""} {
      if {[dict exists $setup_of $name] && [dict get $setup_of $name] >= $floor} {
        set target [get_pins $name]
      }
    } else {
      set path [lindex [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1 -endpoint_path_count 1] 0]
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} break
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup >= $floor} {
          set target $pin
          break
        }
      }
    }
    if {$target eq ""} {
      lappend left $name
      continue
    }
    insert_buffer -buffer_cell $hold_buffer -load_pins [list [get_full_name $target]] \
      -buffer_name $buffer_name -net_name $net_name
    incr placed
    if {[get_full_name $target] ne $name} { incr moved }
  }
  puts "hold buffers by hand: $placed, $moved of them on a short branch, [llength $left] endpoints left to the repair"
  return $left
}

# functional setup at every register's data and scan inputs, INF where none is timed
proc functional_setup {} {
  set table [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {D SI}} continue
    set slack [get_property $pin slack_max]
    dict set table [get_full_name $pin] [expr {$slack eq "INF" || $slack eq "" ? 1e30 : $slack}]
  }
  return $table
}
