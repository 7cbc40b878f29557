source [file join [file dirname [info script]] settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $top}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$root/build/views"}]
set work_dir $flow_dir/views
file mkdir $view_dir $work_dir

foreach lib $libs($corner) { read_liberty $lib }
read_db $flow_dir/5_final.odb
set ::clock_tree_built 1
read_sdc $root/constraints/$mode.sdc
read_spef $flow_dir/5_final_$corner.spef
set clock_period [get_property [get_clocks clk] period]

# early and late arrival of a clock's rising edge at a register pin
proc clock_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  return [list $early $late]
}

# port delays as numbers
# The committed delays count from the clock arrival at a register near the mean, which a
# parent cannot see. Each becomes a delay against the ideal clock edge by adding the arrival
# that the timer pairs with it (late for input -max, early for input -min) or, at outputs,
# subtracting it (early for -max, late for -min).
set raw $work_dir/${name}_${mode}_${corner}_raw.sdc
write_sdc -digits 6 $raw
set source [open $raw]
set text [read $source]
close $source

set resolved {}
set count 0
foreach line [split $text \n] {
  if {![string match *-reference_pin* $line]} {
    lappend resolved $line
    continue
  }
  set pattern {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{(\w+)\}\] -(min|max) .*)-reference_pin \[get_pins \{([^\}]+)\}\] (\[(?:get_ports|list) .*)$}
  if {![regexp $pattern $line -> direction delay options clock side pin ports] || [string match *-clock_fall* $line]} {
    error "cannot resolve: $line"
  }
  lassign [clock_arrival $pin $clock] early late
  switch $direction,$side {
    input,max { set delay [expr {$delay + $late}] }
    input,min { set delay [expr {$delay + $early}] }
    output,max { set delay [expr {$delay - $early}] }
    output,min { set delay [expr {$delay - $late}] }
  }
  lappend resolved [format "set_%s_delay %.3f %s%s" $direction $delay $options $ports]
  incr count
}
set target [open $work_dir/${name}_${mode}_$corner.sdc w]
puts $target [join $resolved \n]
close $target
puts "port delays resolved at $corner: $count"

# hand-off view with -max delays from SS and -min delays from FF
# Setup is signed off at the slow corner and hold at the fast one, so each side of a port
# delay is taken from the corner where it binds.
if {$corner eq "SS"} {
  set fast_file $work_dir/${name}_${mode}_FF.sdc
  if {![file exists $fast_file]} { error "$fast_file not found: resolve FF first" }
  set source [open $fast_file]
  set fast {}
  foreach line [split [read $source] \n] {
    if {[regexp {^(set_(input|output)_delay) \S+ (.* -min .*)$} $line -> command direction rest]} {
      dict set fast "$command $rest" $line
    }
  }
  close $source

  set view [list [lindex $resolved 0] "# port delays against the ideal clock edge, -max resolved at SS and -min at FF"]
  set taken 0
  foreach line [lrange $resolved 1 end] {
    if {[regexp {^(set_(input|output)_delay) \S+ (.* -min .*)$} $line -> command direction rest]} {
      if {![dict exists $fast "$command $rest"]} { error "no FF delay for: $line" }
      set line [dict get $fast "$command $rest"]
      incr taken
    }
    lappend view $line
  }
  if {$taken != [dict size $fast]} { error "FF has [dict size $fast] -min delays, SS $taken" }
  set target [open $view_dir/${name}_$mode.sdc w]
  puts -nonewline $target [join $view \n]
  close $target
  puts "wrote $view_dir/${name}_$mode.sdc at clk period $clock_period: [expr {$count - $taken}] delays from SS, $taken from FF"
}
