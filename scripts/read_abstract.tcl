source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set view_dir [env_or VIEW_DIR $root/build/views]
set abstract [env_or ABSTRACT_LEF $view_dir/$top.lef]
set view_netlist [env_or ABSTRACT_NETLIST $view_dir/$top.v]
set listing [env_or ABSTRACT_PINS $view_dir/${top}_pins.txt]
set supplies {VDD POWER VSS GROUND}
set errors {}

foreach file [list $abstract $view_netlist] {
  if {![file exists $file]} {
    puts "error: $file not found"
    puts "abstract: FAIL"
    exit 1
  }
}

read_lef $tech_lef
read_lef $abstract
set master NULL
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq "NULL"} {
  puts "error: $abstract holds no macro $top"
  puts "abstract: FAIL"
  exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

proc microns {values} {
  join [lmap value $values { format %.3f [expr {double($value) / $::dbu}] }] /
}

# direction, width, pitch and first position of straps
proc strap_pattern {boxes} {
  if {![llength $boxes]} { return {- - - -} }
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set across [expr {($x1 - $x0) < ($y1 - $y0) ? 0 : 1}]
  set widths [lsort -unique -integer [lmap box $boxes {
    expr {[lindex $box [expr {$across + 2}]] - [lindex $box $across]}
  }]]
  set starts [lsort -integer [lmap box $boxes { lindex $box $across }]]
  set pitches [lsort -unique -integer [lmap first [lrange $starts 0 end-1] next [lrange $starts 1 end] {
    expr {$next - $first}
  }]]
  return [list [expr {$across ? "horizontal" : "vertical"}] [microns $widths] [microns $pitches] \
    [microns [lindex $starts 0]]]
}

# pins by layer and edge
set signal_layers {}
set signal_pins {}
set signal_count {}
set supply_found {}
set pin_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use [$mterm getSigType]
  set layers {}
  set places {}
  set boxes {}
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr shapes
      if {[dict exists $supplies $name]} continue
      set edge inside
      if {[$box xMin] <= 0} {
        set edge west
      } elseif {[$box xMax] >= $width} {
        set edge east
      } elseif {[$box yMax] >= $height} {
        set edge north
      } elseif {[$box yMin] <= 0} {
        set edge south
      }
      if {$edge eq "inside"} { lappend errors "$name has a shape on $layer away from the boundary" }
      lappend places $layer,$edge
      lappend signal_layers $layer
      lappend pin_shapes [format "%-24s %-9s %-6s %9s %9s %9s %9s" $name [$mterm getIoType] $layer \
        {*}[lmap value [lindex $boxes end] { format %.3f [expr {double($value) / $dbu}] }]]
    }
  }
  foreach place [lsort -unique $places] { dict incr signal_count $place }
  if {[dict exists $supplies $name]} {
    dict set supply_found $name [list $use [lsort -unique $layers] $shapes [strap_pattern $boxes]]
  } else {
    lappend signal_pins $name
    if {$shapes == 0} { lappend errors "$name has no shape" }
  }
}

foreach {name use} $supplies {
  if {![dict exists $supply_found $name]} {
    lappend errors "no supply pin $name"
    continue
  }
  lassign [dict get $supply_found $name] found_use layers shapes
  if {$found_use ne $use} { lappend errors "$name is USE $found_use, not $use" }
  if {$shapes == 0} { lappend errors "$name has no shape" }
}

# signal pins against the ports of the delivered netlist
set source [open $view_netlist]
set text [read $source]
close $source
set ports {}
foreach {match direction range msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
  if {$range eq ""} {
    lappend ports $name
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend ports "$name\[$bit\]" }
  }
}
set missing {}
foreach port $ports { if {$port ni $signal_pins} { lappend missing $port } }
set extra {}
foreach pin $signal_pins { if {$pin ni $ports} { lappend extra $pin } }
if {[llength $missing]} { lappend errors "ports without a pin ([llength $missing]): [lrange $missing 0 4]" }
if {[llength $extra]} { lappend errors "pins that are not ports ([llength $extra]): [lrange $extra 0 4]" }

# obstructions
set obstruction_count {}
set obstruction_area {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstruction_count $layer
  set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  if {[dict exists $obstruction_area $layer]} { set area [expr {$area + [dict get $obstruction_area $layer]}] }
  dict set obstruction_area $layer $area
}

proc shown {path} {
  if {[string first $::root/ $path] == 0} { return [string range $path [string length $::root/] end] }
  return $path
}

set target [open $listing w]
puts $target "abstract [shown $abstract]"
puts $target [format "macro %s, %.3f x %.3f um, %d signal pins, %d ports in %s" $top \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $signal_pins] [llength $ports] [shown $view_netlist]]
puts $target ""
puts $target "signal pins by layer and edge"
puts $target [format "%-8s %6s %6s %6s %6s %6s" layer west east north south total]
set edges {west east north south}
foreach layer [lsort -unique $signal_layers] {
  set row [lmap edge $edges { expr {[dict exists $signal_count $layer,$edge] ? [dict get $signal_count $layer,$edge] : 0} }]
  puts $target [format "%-8s %6d %6d %6d %6d %6d" $layer {*}$row [tcl::mathop::+ {*}$row]]
}
puts $target ""
puts $target "supply pins"
puts $target [format "%-8s %-8s %-8s %6s  %-10s %8s %8s %8s" pin use layer shapes direction width pitch first]
dict for {name found} $supply_found {
  lassign $found use layers shapes pattern
  puts $target [format "%-8s %-8s %-8s %6d  %-10s %8s %8s %8s" $name $use [join $layers ,] $shapes {*}$pattern]
}
puts $target ""
puts $target "obstructions"
puts $target [format "%-8s %10s %10s" layer rectangles "die area"]
dict for {layer count} $obstruction_count {
  puts $target [format "%-8s %10d %9.1f%%" $layer $count [expr {100.0 * [dict get $obstruction_area $layer] / ($width * $height)}]]
}
puts $target ""
puts $target "signal pins by name"
puts $target [format "%-24s %-9s %-6s %9s %9s %9s %9s" pin direction layer x_min y_min x_max y_max]
foreach line $pin_shapes { puts $target $line }
close $target

set source [open $listing]
puts [read $source]
close $source
foreach error $errors { puts "error: $error" }
if {[llength $errors]} {
  puts "abstract: FAIL"
  exit 1
}
puts "abstract: PASS"
