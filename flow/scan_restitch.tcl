source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nearest clock gate above a clock net and the clock port at its root
proc clock_origin {net} {
  global clock_origin_of
  if {[info exists clock_origin_of($net)]} {
    return $clock_origin_of($net)
  }
  set origin [list "" ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set origin [list "" [$bterm getName]]
    }
  }
  set driver [$net getFirstOutput]
  if {[lindex $origin 1] eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input NULL
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set input [$inst findITerm A]
    }
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set origin [clock_origin [$input getNet]]
      if {[string match ICG* $master]} {
        lset origin 0 [$inst getName]
      }
    }
  }
  set clock_origin_of($net) $origin
  return $origin
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the net that feeds chain i's first SI, behind the port and its buffers
proc chain_head_net {index} {
  set net [port_net "scan_in\[$index\]"]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_repeater $inst]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  error "scan_in\[$index\] reaches no SI pin"
}

# flops by clock domain and leaf net
set leaf_flops(clk) {}
set leaf_flops(pclk) {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  lassign [clock_origin $leaf] gate port
  if {$port ni {clk pclk}} {
    error "flop [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend leaf_flops($port) $leaf $inst
}

proc centre {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# clock nets below a net in the tree's own order, children in serpentine order of place
proc tree_nets {net band_height} {
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      set output [$inst findITerm GCLK]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    if {[$output getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    lappend children [list $band [expr {$band % 2 ? -$x : $x}] [$output getNet]]
  }
  set nets [list $net]
  foreach child [lsort -integer -index 0 [lsort -real -index 1 $children]] {
    lappend nets {*}[tree_nets [lindex $child 2] $band_height]
  }
  return $nets
}

# the net at the input of a clock net's driver
proc parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return $net }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return $net
}

# a walk through the flops from the one nearest position, then shortened by reversing
# stretches of it while that saves wire
proc flop_walk {flops position} {
  set left $flops
  set walk {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach inst $left {
      set d [expr {$position eq "" ? 0 : [distance [centre $inst] $position]}]
      if {$d < $best_distance} { set best $index; set best_distance $d }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend walk $inst
    set position [centre $inst]
  }
  set points [lmap inst $walk {centre $inst}]
  set count [llength $walk]
  for {set pass 0} {$pass < 3} {incr pass} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $points $j]
        set before [distance $a $b]
        set after [distance $a $c]
        if {$j + 1 < $count} {
          set e [lindex $points [expr {$j + 1}]]
          set before [expr {$before + [distance $c $e]}]
          set after [expr {$after + [distance $b $e]}]
        }
        if {$after < $before} {
          set walk [concat [lrange $walk 0 $i] [lreverse [lrange $walk [expr {$i + 1}] $j]] [lrange $walk [expr {$j + 1}] end]]
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points [expr {$i + 1}] $j]] [lrange $points [expr {$j + 1}] end]]
          set b [lindex $points [expr {$i + 1}]]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return $walk
}

# Leaves in the order of a walk down the clock tree. The flops under one parent buffer form a
# group, walked as one, so that a link joins two flops of one leaf or of two sibling leaves and
# little unshared clock path, with its skew and derates, lies between them. Walking each leaf
# alone cost half as much scan wire again, since the placement knew nothing of the leaves.
proc leaf_order {leaves root band_height} {
  set groups {}
  set group {}
  set group_parent ""
  foreach net [tree_nets $root $band_height] {
    if {![dict exists $leaves $net]} continue
    set parent [parent_net $net]
    if {$parent ne $group_parent && [llength $group] > 0} {
      lappend groups $group
      set group {}
    }
    set group_parent $parent
    lappend group {*}[dict get $leaves $net]
    dict unset leaves $net
  }
  if {[llength $group] > 0} { lappend groups $group }
  if {[dict size $leaves] > 0} {
    error "[dict size $leaves] clock leaves lie off the tree below [$root getName]"
  }
  set ordered {}
  set position ""
  foreach group $groups {
    set walk [flop_walk $group $position]
    lappend ordered {*}$walk
    set position [centre [lindex $walk end]]
  }
  return $ordered
}

set leaf_band [expr {10.8 * $dbu}]
set chains [split_even [leaf_order $leaf_flops(clk) [port_net clk] $leaf_band] $scan_pclk_chain]
lappend chains [leaf_order $leaf_flops(pclk) [port_net pclk] $leaf_band]

# ends toward scan_out, and no chain ending on a synchronizer's first stage
set turned {}
set index 0
foreach chain $chains {
  set pin_xy [lrange [[$block findBTerm "scan_out\[$index\]"] getFirstPinLocation] 1 2]
  if {[distance_to [lindex $chain 0] $pin_xy] < [distance_to [lindex $chain end] $pin_xy]} {
    set chain [lreverse $chain]
  }
  if {[first_stage [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![first_stage [lindex $chain $k]]} break
    }
    if {$k < 0} { error "chain $index holds only synchronizer first stages" }
    set end [lindex $chain end]
    lset chain end [lindex $chain $k]
    lset chain $k $end
  }
  lappend turned $chain
  incr index
}
set chains $turned

# SI pins and the scan_out gates' data inputs move, nothing else
set head_nets {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  lappend head_nets [chain_head_net $index]
}
set old_nets {}
set index 0
set link_counts [dict create leaf 0 gate 0 other 0]
file mkdir $report_dir
set listing [open $report_dir/scan_chains.txt w]
puts $listing "# generated by flow/scan_restitch.tcl in the clock tree stage"
puts $listing "# every SDFH stage inverts: scan_out\[i\] shows scan_in\[i\] inverted once per flop"
foreach chain $chains {
  set clock [expr {$index == $scan_pclk_chain ? "pclk" : "clk"}]
  puts $listing "chain $index clock $clock length [llength $chain]"
  set previous [lindex $head_nets $index]
  set previous_leaf ""
  foreach inst $chain {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL" && $old ne $previous} {
      dict set old_nets [$old getName] $old
      $si disconnect
      $si connect $previous
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne ""} {
      if {$leaf eq $previous_leaf} {
        dict incr link_counts leaf
      } elseif {[lindex [clock_origin $leaf] 0] eq [lindex [clock_origin $previous_leaf] 0]} {
        dict incr link_counts gate
      } else {
        dict incr link_counts other
      }
    }
    set previous_leaf $leaf
    set previous [[$inst findITerm QN] getNet]
    puts $listing "  [string map {\\ {}} [$inst getName]]"
  }
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL"} { error "no scan_out_gate_$index" }
  set data [$gate findITerm A]
  set old [$data getNet]
  if {$old ne $previous} {
    dict set old_nets [$old getName] $old
    $data disconnect
    $data connect $previous
  }
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  incr index
}
close $listing

# buffers left driving nothing
set removed 0
set pending [dict values $old_nets]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} { lappend pending $input }
}

set longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
puts "scan chains restitched: $index, longest $longest, $spare_flops spare flops left off, links within a leaf [dict get $link_counts leaf], under one gate [dict get $link_counts gate], other [dict get $link_counts other], buffers removed $removed"
if {$longest > $scan_max_length} {
  error "the longest chain holds $longest flops, more than $scan_max_length"
}
