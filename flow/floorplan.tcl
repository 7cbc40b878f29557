source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs(SS) {
  read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $func_sdc
set_dont_use $dont_use

# outline
set core_urx [expr {$core_x + $core_sites * $site_width}]
set core_ury [expr {$core_y + $core_rows * $row_height}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_urx $core_ury]

# tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# macros
# Banks 0-3 take the north row and 4-7 the south row, column = bank mod 4 from west to east.
# The line pair stands at the east side of its column with the tag macro west of it, all at the
# die edge, pins facing west into the bank's logic. Line macros are mirrored about the middle of
# the pair so that both sets of address, enable and clock pins meet there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_width [expr {($core_sites * $site_width - $front_end_width) / 4.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {g_bank\\?\[(\d)\\?\]\.u_bank\.u_tile_store\.(u_line_lo|u_line_hi|u_tag)\.} [$inst getName] -> bank role]} {
    error "macro [$inst getName] is not a bank's line or tag macro"
  }
  set macro($bank,$role) $inst
}

# The macro pins are 24 nm M4 stubs, so each origin is moved inwards by less than a track pitch
# until the stubs lie on M4 tracks and an M5 track crosses them. Positions are in database units.
proc pin_centre {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient eq "MX"} {
      set y [expr {[$master getHeight] - $y}]
    }
    return [list $x $y]
  }
}

proc onto_tracks {position pin offset pitch direction} {
  set steps [expr {($position + $pin - $offset) / double($pitch)}]
  set steps [expr {$direction < 0 ? floor($steps) : ceil($steps)}]
  return [expr {int($steps) * $pitch + $offset - $pin}]
}

set track_offset [expr {round(0.012 * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]
set macro_boxes {}
for {set bank 0} {$bank < 8} {incr bank} {
  set north [expr {$bank < 4}]
  set inward [expr {$north ? -1 : 1}]
  set column_east [expr {round(($core_x + $front_end_width + ($bank % 4 + 1) * $bank_width) * $dbu)}]
  set edge [expr {round(($north ? $core_ury : $core_y) * $dbu)}]
  foreach role {u_line_lo u_line_hi u_tag} {
    set inst $macro($bank,$role)
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [expr {($role eq "u_line_hi") == $north ? "R0" : "MX"}]
    switch $role {
      u_line_lo {
        set x [expr {$column_east - $width}]
        set y [expr {$north ? $edge - $height : $edge}]
      }
      u_line_hi {
        set x $line_x
        set pair_gap [expr {round($line_pair_gap * $dbu)}]
        set line_lo_height [[$macro($bank,u_line_lo) getMaster] getHeight]
        set y [expr {$north ? $line_y - $height - $pair_gap : $line_y + $line_lo_height + $pair_gap}]
      }
      u_tag {
        set x [expr {$line_x - round($tag_gap * $dbu) - $width}]
        set y [expr {$north ? $edge - $height : $edge}]
      }
    }
    lassign [pin_centre $master $orient] pin_x pin_y
    set x [onto_tracks $x $pin_x $track_offset $track_pitch -1]
    set y [onto_tracks $y $pin_y $track_offset $track_pitch $inward]
    if {$role eq "u_line_lo"} {
      set line_x $x
      set line_y $y
    }
    place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend macro_boxes [lmap value [list $x $y [expr {$x + $width}] [expr {$y + $height}]] {expr {$value / double($dbu)}}]
  }
}
puts "macros placed: [llength $macro_boxes]"

# macro keep-outs
foreach box $macro_boxes {
  lassign $box llx lly urx ury
  create_blockage -region [list [expr {max($llx - $macro_halo, $core_x)}] [expr {max($lly - $macro_halo, $core_y)}] \
    [expr {min($urx + $macro_halo, $core_urx)}] [expr {min($ury + $macro_halo, $core_ury)}]]
  create_blockage -region [list [expr {max($llx - $macro_halo - $pin_band_width, $core_x)}] $lly \
    [expr {$llx - $macro_halo}] $ury] -max_density $pin_band_density
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

file mkdir $flow_dir $report_dir

# pins
# Every signal pin stays where release 1.0 put it, as listed in the table written off that
# release's final database, so the block remains a drop-in for the parent's abstract.
set pin_table [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "$root/flow/pins_1_0.csv"}]
set source [open $pin_table]
set pin_rows [lrange [split [string trim [read $source]] \n] 2 end]
close $source

set misses {}
set listed {}
foreach row $pin_rows {
  set fields [split $row ,]
  set name [lindex $fields 0]
  if {[llength $fields] != 8} {
    lappend misses "row not understood: $row"
  } elseif {[$block findBTerm $name] eq "NULL"} {
    lappend misses "$name is in the pin table but is no port"
  } elseif {[[$block findBTerm $name] getIoType] ne [lindex $fields 1]} {
    lappend misses "port $name is [[$block findBTerm $name] getIoType], [lindex $fields 1] in the pin table"
  }
  dict set listed $name $fields
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend misses "port [$bterm getName] has no row in the pin table"
  }
}

# clk enters at the northeast corner on the clock pin layer, where the clock spine taps the slice
if {[dict exists $listed clk] && [lindex [dict get $listed clk] 2] ne $clock_pin_layer} {
  lappend misses "clk is on [lindex [dict get $listed clk] 2] in the pin table, not $clock_pin_layer"
}
if {[llength $misses]} {
  foreach miss $misses { puts "error: $miss" }
  puts "error: [llength $misses] misses against $pin_table"
  exit 1
}

# place_pin rounds a pin's length up to an even number of database units, but the table holds
# M6 and M7 pins of 69 units. Such a box is cut back to the table's rectangle, and any other
# difference stops the floorplan.
set tech [[ord::get_db] getTech]
set trimmed 0
dict for {name fields} $listed {
  lassign $fields name direction layer x_min y_min x_max y_max
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
    -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
  set wanted [lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu)}}]
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$placed eq $wanted} continue
  set overhang [lmap have $placed want $wanted sign {1 1 -1 -1} {expr {($want - $have) * $sign}}]
  if {[llength [$bpin getBoxes]] != 1 || [[$box getTechLayer] getName] ne $layer
      || [tcl::mathfunc::min {*}$overhang] < 0 || [tcl::mathfunc::max {*}$overhang] > 1} {
    puts "error: $name placed at $placed on [[$box getTechLayer] getName], table $wanted on $layer"
    exit 1
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin [$tech findLayer $layer] {*}$wanted
  incr trimmed
}
puts "pins placed: [dict size $listed] from [file tail $pin_table], $trimmed cut to an odd length"

source [file join [file dirname [info script]] spare_islands.tcl]
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
