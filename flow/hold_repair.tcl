# Each endpoint class's margin rides on the hold uncertainty: the registers' at hold_margin,
# the macros' at their clock pins, and the pclk to clk crossing's, which shift mode times. A
# clock gate's clock pin passes its uncertainty on to every register behind the gate, so the
# larger margins of the gate enables and the output ports are held by the endpoint list alone.
proc raise_hold_margins {crossing} {
  global hold_margin macro_hold_margin crossing_hold_margin
  set base $::hold_uncertainty
  set_clock_uncertainty -hold [expr {$base + $hold_margin}] [all_clocks]
  set_clock_uncertainty -hold [expr {$base + $macro_hold_margin}] [macro_clock_pins]
  if {$crossing} {
    set_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold [expr {$base + $crossing_hold_margin}]
  }
}

proc lower_hold_margins {crossing} {
  set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  unset_clock_uncertainty -hold [macro_clock_pins]
  if {$crossing} {
    unset_clock_uncertainty -from [get_clocks pclk] -to [get_clocks clk] -hold
  }
}

proc macro_clock_pins {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]
  if {[llength $pins] == 0} { error "no macro clock pins" }
  return $pins
}

# hold repair confined to the endpoints under their margins
# At a margin of 0 or more the router's hold repair also pads endpoints that meet hold
# narrowly, for up to 0.6% of the area a call, and it keeps adding slack in hand after the
# margin is met unless HOLD_REPAIR_OPTIONS (tools/tools.mk) says otherwise. It therefore runs
# just under 0, with the margins raised and with those options. Every hold buffer also keeps
# hold_setup_margin of setup.
proc repair_hold_confined {crossing} {
  global hold_setup_margin
  set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  raise_hold_margins $crossing
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin -0.01 -setup_margin $hold_setup_margin {*}$options
  set_dont_use $::hold_cells
  lower_hold_margins $crossing
  puts "hold repair to the margins: setup [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# endpoints under their margins, each with its hold slack against the margin
proc hold_endpoints_under {crossing} {
  global gate_hold_margin port_hold_margin
  raise_hold_margins $crossing
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  lower_hold_margins $crossing
  set listed [list $gate_hold_margin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"] \
    $port_hold_margin [all_outputs]]
  foreach {margin pins} $listed {
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "INF" && $slack ne "" && $slack < $margin && ![dict exists $endpoints [get_full_name $pin]]} {
        dict set endpoints [get_full_name $pin] [expr {$slack - $margin}]
      }
    }
  }
  set list {}
  dict for {name slack} $endpoints { lappend list [list $name $slack] }
  return $list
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
    if {[llength [get_pins -quiet $name]] == 0} {
      lappend left $name
      continue
    }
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
