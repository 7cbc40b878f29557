source [file join [file dirname [info script]] settings.tcl]

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $flow_dir/2_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use

set block [ord::get_db_block]
set core [$block getCoreArea]

# macro clock pins off the tree
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend macro_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# root buffer at the clock pin
set clock_port [$block findBTerm clk]
set pin_xy [$clock_port getFirstPinLocation]
set dbu [$block getDbUnitsPerMicron]
set root_x [expr {min([lindex $pin_xy 1], [$core xMax] - 4 * $dbu) / double($dbu)}]
set root_y [expr {min([lindex $pin_xy 2], [$core yMax] - 2 * $dbu) / double($dbu)}]
set root [insert_buffer -net clk -buffer_cell $clock_root_buffer -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk]

# trunk to the core centre
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set centre [insert_buffer -net [[[$root findITerm Y] getNet] getName] -buffer_cell $clock_root_buffer \
  -location [list $centre_x $centre_y] -buffer_name clk_centre -net_name clk_trunk]
set trunk_net [[$root findITerm Y] getNet]
set_dont_touch [list [$root getName] [$centre getName] clk [$trunk_net getName]]

# trunk non-default rule, double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net [$trunk_net getName]

# balanced tree below the centre
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# macro clock pins back on their own gated clock, at the nearest leaf where it has one
proc clock_leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] eq "BLOCK"} {
      set drives_register 1
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend leaves {*}[clock_leaf_nets [$output getNet]]
    }
  }
  if {$drives_register} { lappend leaves $net }
  return $leaves
}

set macro_nets {}
foreach item $macro_clocks {
  lassign $item inst net_name
  set iterm [$inst findITerm clk]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best [$block findNet $net_name]
  set best_distance inf
  foreach leaf [clock_leaf_nets $best] {
    if {[$leaf getFirstOutput] eq "NULL"} continue
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
  }
  $iterm connect $best
  dict set macro_nets [$best getName] 1
  puts "[$inst getName] clk on [$best getName]"
}

set macro_gates {}

# A gate that clocks macros alone has no register leaf and is too weak for their pins, so a
# clock buffer at the macros' centre drives them, padded later to the mean register arrival.
foreach net_name [dict keys $macro_nets] {
  set driver [[$block findNet $net_name] getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  dict set macro_gates [$driver getInst] $net_name
  set net [$block findNet $net_name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} continue
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  insert_buffer -net $net_name -buffer_cell [lindex $clock_buffers end] \
    -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
    -buffer_name clk_macro_drive -net_name clk_macro_drive
}

# The tree balances such a gate as if it were a register, so its clock input moves up the
# tree by the delay of the gate and its buffer, and further by the macro offset, to the first
# tap at or ahead of that target. The pads below then bring each macro net back within the
# window, so the macros spread over the window and not over a step of the tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set arrival [get_property $pin arrival_max_rise]
  if {![string match ICG* $master] && ![string match fakeram* $master] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
dict for {gate net_name} $macro_gates {
  set clock_pin [$gate findITerm CLK]
  set gate_in [get_property [get_pins [$clock_pin getName /]] arrival_max_rise]
  set macro_late 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set macro_late [expr {max($macro_late, [get_property [get_pins [$iterm getName /]] arrival_max_rise])}]
    }
  }
  set target [expr {$gate_in - ($macro_late - ($register_mean - $clock_macro_offset))}]
  set net [$clock_pin getNet]
  set arrival $gate_in
  while {$arrival > $target && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [$driver isDoNotTouch]} break
    set net [$input getNet]
    set arrival [get_property [get_pins [$input getName /]] arrival_max_rise]
  }
  $clock_pin disconnect
  $clock_pin connect $net
}
estimate_parasitics -placement
puts "mean register clock arrival [format %.1f $register_mean] ps"
for {set pass 0} {$pass < $clock_macro_max_pads} {incr pass} {
  set padded 0
  foreach net_name [dict keys $macro_nets] {
    set net [$block findNet $net_name]
    set latest 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set latest [expr {max($latest, [get_property [get_pins [$iterm getName /]] arrival_max_rise])}]
      }
    }
    # A pad goes ahead of the macros' drive buffer, where it drives one pin and adds a small
    # step. Behind it, driving the macro pins, one BUFx4 added about 45 ps at SS.
    if {$latest > 0 && $register_mean - $clock_macro_offset - $latest > $clock_macro_window} {
      set drive [[$net getFirstOutput] getInst]
      set pad_net $net
      if {[string match BUF* [[$drive getMaster] getName]]} { set pad_net [[$drive findITerm A] getNet] }
      lassign [$drive getLocation] x y
      insert_buffer -net [$pad_net getName] -buffer_cell [lindex $clock_buffers 0] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clk_macro_pad -net_name clk_macro_pad
      incr padded
    }
  }
  if {$padded == 0} break
  estimate_parasitics -placement
}
set macro_arrivals {}
foreach net_name [dict keys $macro_nets] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
      lappend macro_arrivals $arrival
      puts "[$iterm getName /] [format %.1f $arrival] ps"
    }
  }
}
set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
puts "macro clock offset [format %.1f [expr {$register_mean - $macro_mean}]] ps ahead of the register mean, designed $clock_macro_offset ps"

# pclk tree delayed to the clk registers
# In shift mode both clocks come from the tester in phase and the APB crossing is timed as one
# domain, so buffers at the pclk pin bring its registers to the mean clk arrival.
set pclk_xy [[$block findBTerm pclk] getFirstPinLocation]
set pclk_x [expr {max([lindex $pclk_xy 1], [$core xMin] + 2 * $dbu) / double($dbu)}]
set pclk_y [expr {min([lindex $pclk_xy 2], [$core yMax] - 2 * $dbu) / double($dbu)}]
for {set pass 0} {$pass <= $pclk_max_delay_buffers} {incr pass} {
  set arrivals {}
  foreach pin [all_registers -clock pclk -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set pclk_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$register_mean - $pclk_mean <= $pclk_window || $pass == $pclk_max_delay_buffers} break
  insert_buffer -net pclk -buffer_cell $pclk_delay_buffer -location [list $pclk_x $pclk_y] \
    -buffer_name pclk_delay -net_name pclk_delay
  estimate_parasitics -placement
}
puts "mean pclk register clock arrival [format %.1f $pclk_mean] ps after $pass delay buffers"

# scan chains again along the leaves of the tree, before any hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# timing with the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -skip_pin_swap
source [file join [file dirname [info script]] hold_repair.tcl]
repair_hold_confined 0
source [file join [file dirname [info script]] port_buffers.tcl]
mend_port_buffers
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
file mkdir $report_dir
report_cts -out_file $report_dir/cts.rpt

write_db $flow_dir/3_cts.odb
write_def $flow_dir/3_cts.def
write_verilog $flow_dir/3_cts.v
