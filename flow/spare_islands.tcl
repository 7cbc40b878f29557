# spare cell islands and revision tie pairs
# Islands are fixed before global placement, so that every rebuild has them at the same sites
# and the placer works around them. A metal-only change can then use them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# free row space: row segments less the taps, end caps, macros and blockages placed so far
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach y [dict keys $row_segments] {
    if {$y + $row_step > [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {y x width} {
  global row_segments taken
  set inside 0
  foreach segment [dict get $row_segments $y] {
    lassign $segment low high
    if {$x >= $low && $x + $width <= $high} { set inside 1 }
  }
  if {!$inside} { return 0 }
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$x < $high && $x + $width > $low} { return 0 }
    }
  }
  return 1
}

proc row_orient {y x} {
  global row_segments
  foreach segment [dict get $row_segments $y] {
    lassign $segment low high orient
    if {$x >= $low && $x < $high} { return $orient }
  }
}

# The nearest free stretch of a row, searched outwards from the wanted start in site steps.
proc nearest_start {y x width} {
  global site_step core_x dbu
  set origin [expr {round($core_x * $dbu)}]
  set x [expr {$origin + round(($x - $origin) / double($site_step)) * $site_step}]
  for {set step 0} {$step < 600} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_step}] [expr {$x - $step * $site_step}]] {
      if {[span_free $y $candidate $width]} { return $candidate }
    }
  }
  return ""
}

proc nearest_row {y} {
  global row_segments row_step dbu
  set rows_y [lsort -integer [dict keys $row_segments]]
  set wanted [expr {round($y * $dbu)}]
  set best 0
  for {set index 0} {$index < [llength $rows_y]} {incr index} {
    if {abs([lindex $rows_y $index] + $row_step / 2 - $wanted) < abs([lindex $rows_y $best] + $row_step / 2 - $wanted)} {
      set best $index
    }
  }
  return $best
}

# Cells go into rows as one abutted run each, the rows' widths balanced, widest cells first.
proc place_group {prefix cells centre_x centre_y rows} {
  global block db dbu row_step taken row_segments
  set keyed {}
  foreach {name master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare cell $master_name is not in the libraries" }
    lappend keyed [list $name $master [$master getWidth]]
  }
  set loads [lrepeat $rows 0]
  set members [lrepeat $rows {}]
  foreach item [lsort -integer -decreasing -index 2 $keyed] {
    set lightest 0
    for {set r 1} {$r < $rows} {incr r} {
      if {[lindex $loads $r] < [lindex $loads $lightest]} { set lightest $r }
    }
    lset loads $lightest [expr {[lindex $loads $lightest] + [lindex $item 2]}]
    lset members $lightest [concat [lindex $members $lightest] [list $item]]
  }
  set rows_y [lsort -integer [dict keys $row_segments]]
  set first [expr {max(0, [nearest_row $centre_y] - $rows / 2)}]
  set placed {}
  for {set r 0} {$r < $rows} {incr r} {
    set y [lindex $rows_y [expr {$first + $r}]]
    set width [lindex $loads $r]
    set x [nearest_start $y [expr {round($centre_x * $dbu) - $width / 2}] $width]
    if {$x eq ""} { error "no free row space for $prefix near $centre_x $centre_y" }
    set orient [row_orient $y $x]
    foreach item [lindex $members $r] {
      lassign $item name master width
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend placed $inst
      incr x $width
    }
    dict lappend taken $y [list [expr {$x - [lindex $loads $r]}] $x]
  }
  return $placed
}

proc tie_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
  }
}

# island sites
# Each bank column has two columns of sites, at the level of the macro faces, in the middle
# channel and near the die edge beside the macros, and one in the slot below the tag macro.
# A site that falls on a macro or its halo is dropped. The front end has a column of its own.
set core_urx [expr {$core_x + $core_sites * $site_width}]
set core_ury [expr {$core_y + $core_rows * $row_height}]
set core_middle [expr {($core_y + $core_ury) / 2.0}]
set bank_width [expr {($core_sites * $site_width - $front_end_width) / 4.0}]
proc on_macro {x y} {
  global macro_boxes macro_halo
  foreach box $macro_boxes {
    lassign $box llx lly urx ury
    if {$x > $llx - $macro_halo && $x < $urx + $macro_halo && $y > $lly - $macro_halo && $y < $ury + $macro_halo} {
      return 1
    }
  }
  return 0
}
set levels [list [expr {$core_y + $spare_edge_level}] [expr {$core_y + $spare_inner_level}] $core_middle \
  [expr {$core_ury - $spare_inner_level}] [expr {$core_ury - $spare_edge_level}]]
set sites {}
foreach y $levels {
  lappend sites [list [expr {$core_x + $front_end_width / 2.0}] $y -1]
}
for {set column 0} {$column < 4} {incr column} {
  set west [expr {$core_x + $front_end_width + $column * $bank_width}]
  foreach offset $spare_column_offsets {
    foreach y $levels {
      lappend sites [list [expr {$west + $offset}] $y $column]
    }
  }
  lassign $spare_slot offset depth
  lappend sites [list [expr {$west + $offset}] [expr {$core_y + $depth}] $column]
  lappend sites [list [expr {$west + $offset}] [expr {$core_ury - $depth}] $column]
}

# The link island is the bank site nearest the L2 pins, the register island the front end site
# nearest the APB pins.
proc pins_centre {pattern} {
  global block
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    lassign [$bterm getFirstPinLocation] found x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { error "no pins match $pattern" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / [$block getDbUnitsPerMicron]}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / [$block getDbUnitsPerMicron]}]]
}
proc nearest_site {sites centre bank} {
  lassign $centre px py
  set best ""
  foreach site $sites {
    lassign $site x y column
    if {($column < 0) == $bank || [on_macro $x $y]} continue
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $site
      set best_distance $distance
    }
  }
  return $best
}
set link_site [nearest_site $sites [pins_centre l2_*] 1]
set register_site [nearest_site $sites [pins_centre apb_*] 0]

set islands {}
set letters [dict create]
set count [dict create fe 0 xbar 0]
foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
  lassign $site x y column
  if {[on_macro $x $y]} continue
  if {$site eq $link_site} {
    set island link1
  } elseif {$site eq $register_site} {
    set island regs1
  } elseif {$column < 0} {
    dict incr count fe
    set island fe[dict get $count fe]
  } elseif {$y == $core_middle} {
    dict incr count xbar
    set island xbar[dict get $count xbar]
  } else {
    set bank [expr {$y > $core_middle ? $column : $column + 4}]
    dict incr letters $bank
    set island b$bank[string index abcdefgh [expr {[dict get $letters $bank] - 1}]]
  }
  lappend islands [list $island $x $y]
}

# island contents
set spare_count 0
set island_report [open $report_dir/spare_islands.txt w]
puts $island_report "# island  x (um)  y (um)  cells"
foreach item $islands {
  lassign $item island x y
  set cells {}
  set index 0
  foreach {master number} $spare_cells {
    for {set k 0} {$k < $number} {incr k} {
      lappend cells [format "%s%s_%02d" $spare_prefix $island $index] $master
      incr index
    }
  }
  if {[regexp {^(b\d|regs)} $island]} {
    lappend cells [format "%s%s_%02d" $spare_prefix $island $index] $spare_clock_gate
  }
  lappend cells ${spare_prefix}${island}_tielo $spare_tie_low ${spare_prefix}${island}_tiehi $spare_tie_high
  set placed [place_group $island $cells $x $y $spare_rows]
  set low [odb::dbNet_create $block ${spare_prefix}${island}_lo]
  [[$block findInst ${spare_prefix}${island}_tielo] findITerm L] connect $low
  foreach inst $placed {
    if {[string match TIE* [[$inst getMaster] getName]]} continue
    tie_inputs $inst $low
  }
  $low setDoNotTouch 1
  foreach inst $placed {
    $inst setDoNotTouch 1
  }
  incr spare_count [llength $placed]
  puts $island_report [format "%-8s %7.1f %7.1f  %d" $island $x $y [llength $placed]]
}

# revision tie pairs
# Each revision bit's tie cell is fixed beside a spare tie of the opposite value, so that a bit
# is recoded by moving its net from one output pin to the other.
set revision_ties {}
foreach inst [$block getInsts] {
  if {[string match *u_revision*u_tie* [$inst getName]]} {
    lappend revision_ties $inst
  }
}
if {[llength $revision_ties] != 8} {
  error "[llength $revision_ties] revision tie cells in the netlist, not 8"
}
lassign $register_site register_x register_y
set pair_y [expr {$register_y - $spare_revision_offset}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $revision_ties] {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
    error "no bit index in [$inst getName]"
  }
  set master [[$inst getMaster] getName]
  set opposite [expr {[string match TIEHI* $master] ? $spare_tie_low : $spare_tie_high}]
  set spare_name ${spare_prefix}rev$bit
  set x [expr {$register_x + ($bit % 4 - 1.5) * $spare_revision_pitch}]
  set y [expr {$pair_y - ($bit / 4) * 2 * $row_height}]
  set row_y [lindex [lsort -integer [dict keys $row_segments]] [nearest_row $y]]
  set width [expr {[[$inst getMaster] getWidth] + [[$db findMaster $opposite] getWidth]}]
  set start [nearest_start $row_y [expr {round($x * $dbu) - $width / 2}] $width]
  if {$start eq ""} { error "no free row space for revision bit $bit" }
  set orient [row_orient $row_y $start]
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
  set spare [odb::dbInst_create $block [$db findMaster $opposite] $spare_name]
  $spare setOrient $orient
  $spare setLocation [expr {$start + [[$inst getMaster] getWidth]}] $row_y
  $spare setPlacementStatus LOCKED
  $spare setDoNotTouch 1
  dict lappend taken $row_y [list $start [expr {$start + $width}]]
  incr spare_count
  puts $island_report [format "rev%-5s %7.3f %7.3f  %s beside %s" $bit [expr {$start / double($dbu)}] \
    [expr {$row_y / double($dbu)}] [$inst getName] $opposite]
}
close $island_report
puts "spare cells: $spare_count in [llength $islands] islands and 8 revision pairs"
