proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc split_even {items count} {
  set pieces {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# Each chain ends at whichever of its two ends lies nearer its scan_out pin, because scan_out
# carries a port budget in the functional mode too.
proc distance_to {inst xy} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
}

# No chain may end on a synchronizer's first stage, because the crossing check treats the
# scan output as a second reader of a metastable node.
proc first_stage {inst} {
  global sync_first_stages
  set name [string map {\\ {}} [$inst getName]]
  foreach register $sync_first_stages {
    if {[regexp "(^|\\.)${register}(\\\[|\\\$|$)" $name]} {
      return 1
    }
  }
  return 0
}
