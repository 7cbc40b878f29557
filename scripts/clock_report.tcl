source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [env_or CORNER SS]
set database [env_or DATABASE $flow_dir/5_final.odb]
set spef [env_or SPEF $flow_dir/5_final_$corner.spef]
set max_latency [env_or MAX_LATENCY 350]
set max_skew [env_or MAX_SKEW 80]
set max_port_offset [env_or MAX_PORT_OFFSET 30]

foreach lib $libs($corner) { read_liberty $lib }
read_db $database

# A clock gate held open by a constant enable passes no edge in the timer, so such enables
# are cut in this session, which writes nothing back. Spare gates have no clock to pass.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match ${spare_prefix}* [$inst getName]]} continue
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {($driver eq "NULL" && [llength [$net getBTerms]] == 0)
      || ($driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]])} {
    $enable disconnect
  }
}
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {$spef eq "none"} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# registers that ports reach through logic, traced in the netlist
proc register_cone {net direction} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets $next }
      }
    }
  }
  return [dict keys $found]
}

set skipped {clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set keep 1
  foreach pattern $skipped { if {[string match $pattern $name]} { set keep 0 } }
  if {!$keep || [$bterm getNet] eq "NULL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach cell [register_cone [$bterm getNet] $direction] { dict set port_cells [string map {\\ {}} $cell] 1 }
}

set failed 0
puts [format "%-6s %-5s %6s %8s %8s %8s %8s %8s" corner clock sinks min max mean skew port_max]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set arrivals {}
  set port_arrivals {}
  set macro_arrivals {}
  set flop_arrivals {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      puts "no clock arrival at [get_full_name $pin]"
      set failed 1
      continue
    }
    lappend arrivals $arrival
    if {[string match fakeram* $master]} { lappend macro_arrivals $arrival } else { lappend flop_arrivals $arrival }
    if {[dict exists $port_cells [string map {\\ {}} [get_full_name $cell]]]} { lappend port_arrivals [list [get_full_name $pin] $arrival] }
  }
  if {[llength $arrivals] == 0} {
    puts "clock $clock_name reaches no register"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set worst_offset 0.0
  set worst_pin -
  foreach item $port_arrivals {
    set offset [expr {abs([lindex $item 1] - $mean)}]
    if {$offset > $worst_offset} { set worst_offset $offset; set worst_pin [lindex $item 0] }
  }
  puts [format "%-6s %-5s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $clock_name [llength $arrivals] \
    $low $high $mean [expr {$high - $low}] $worst_offset]
  if {[llength $macro_arrivals] > 0} {
    set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set macro_mean [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]
    puts [format "%s macro clock pins: %d, mean %.1f ps, %.1f to %.1f, %.1f ps ahead of the register mean %.1f" $clock_name \
      [llength $macro_arrivals] $macro_mean [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals] \
      [expr {$flop_mean - $macro_mean}] $flop_mean]
  }
  if {$high > $max_latency} { puts "FAIL $clock_name insertion delay [format %.1f $high] ps over $max_latency ps"; set failed 1 }
  if {$high - $low > $max_skew} { puts "FAIL $clock_name skew [format %.1f [expr {$high - $low}]] ps over $max_skew ps"; set failed 1 }
  if {$worst_offset > $max_port_offset} {
    puts "FAIL $clock_name port register $worst_pin [format %.1f $worst_offset] ps from the mean, over $max_port_offset ps"
    set failed 1
  }
  puts "$clock_name port registers: [llength $port_arrivals]"
}
exit $failed
