source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

foreach lib $libs(SS) {
  read_liberty $lib
}
read_db $flow_dir/1_floorplan.odb
file mkdir $report_dir
read_checked_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

source [file join [file dirname [info script]] scan_stitch.tcl]

# scan enable tree
# Left to repair, the scan_en loads became chains of buffers with each net loaded close to the
# slew limit, and after routing one of them was over it. A tree by location bounds every net at
# 32 loads on a leaf buffer and 16 on each buffer above it.
proc split_by_location {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# The first repair buffered the clock gates' scan_en pins. Those buffers and inverter pairs
# come out, so that every load joins the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
set cone [list [list $scan_enable 0]]
set scan_enable_loads {}
while {[llength $cone] > 0} {
  set cone [lassign $cone entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      if {$inverted} {
        error "[$inst getName] takes scan_en inverted"
      }
      lappend scan_enable_loads $iterm
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend cone [list [$output getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    }
    $iterm disconnect
    $output disconnect
    odb::dbInst_destroy $inst
  }
  if {$net ne $scan_enable} {
    odb::dbNet_destroy $net
  }
}
set loads {}
foreach iterm $scan_enable_loads {
  $iterm connect $scan_enable
  set box [[$iterm getInst] getBBox]
  lappend loads [list [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set scan_tree_cells {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set scan_tree_loads [llength $loads]
set scan_tree_buffers {}
while {[llength $loads] > 1} {
  set level [llength $scan_tree_buffers]
  set cell [lindex $scan_tree_cells [expr {min($level, 2)}]]
  set next {}
  foreach group [split_by_location $loads [expr {$level == 0 ? 32 : 16}]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    # the root stands at the pin, so that it drives the long wire to the die centre
    if {[llength $group] == [llength $loads]} {
      set core [$block getCoreArea]
      lassign [$scan_enable_port getFirstPinLocation] found pin_x pin_y
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax]) / double($dbu)}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax]) / double($dbu) - 2 * $row_height}]
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name scan_en_tree -net_name scan_en_tree]
    lappend next [list [get_pins "[get_full_name $buffer]/A"] $x $y]
  }
  lappend scan_tree_buffers [llength $next]
  set loads $next
}
puts "scan_en tree: $scan_tree_loads loads, buffers by level from the leaves [join $scan_tree_buffers {, }]"

# second repair buffers the new scan nets
estimate_parasitics -placement
repair_design
detailed_placement

# The pin bands come out once the cells are placed, because check_placement counts the taps and
# end caps under a partial blockage as faults. The room that they kept stays free for hold repair.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
check_macros

# placed timing by unit, the combine decision first
estimate_parasitics -placement
set units {
  combine {g_bank*.u_bank.u_combine.*}
  tile_store {g_bank*.u_bank.u_tile_store.*}
  bank_fifo {g_bank*.u_bank.u_fifo.*}
  evict_queue {g_bank*.u_bank.u_evict_queue.*}
  bank_other {g_bank*}
  quad_in {u_quad_in.*}
  replicator {u_replicator.*}
  addr_unit {g_lane*.u_addr_unit.*}
  xbar {u_xbar.*}
  link {u_link.*}
  flush_ctl {u_flush_ctl.*}
  regs {u_regs.*}
  apb {u_apb.*}
  top {*}
}

# endpoints of the unit that no earlier unit took: flop data, gate enables, macro inputs
proc unit_endpoints {pattern} {
  global endpoint_taken
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[info exists endpoint_taken($name)] || ![string match $pattern $name]} continue
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} {
      set inputs {D}
    } elseif {[string match ICG* $master_name]} {
      set inputs {ENA}
    } elseif {[$master isBlock]} {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
          lappend inputs [[$iterm getMTerm] getName]
        }
      }
    } else {
      continue
    }
    set endpoint_taken($name) 1
    foreach input $inputs {
      lappend pins [get_pins "[$inst getName]/$input"]
    }
  }
  return $pins
}

set report [open $report_dir/2_place_timing.rpt w]
puts $report "placed timing, SS corner, func mode, setup"
puts $report "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report ""
puts $report [format "%-12s %9s %10s %12s %8s" unit endpoints "WNS (ps)" "TNS (ps)" failing]
set unit_pins {}
foreach {unit pattern} $units {
  set pins [unit_endpoints $pattern]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set worst_text [expr {$worst > 1e29 ? "-" : [format %.1f $worst]}]
  puts $report [format "%-12s %9d %10s %12.1f %8d" $unit [llength $pins] $worst_text $total $failing]
  lappend unit_pins $unit $pins
}
close $report
foreach {unit pins} $unit_pins {
  if {[llength $pins] == 0} continue
  set group [expr {$unit eq "apb" ? "pclk" : "clk"}]
  set report [open $report_dir/2_place_timing.rpt a]
  puts $report "\nunit $unit, worst $group paths"
  close $report
  report_checks -path_delay max -to $pins -path_group $group -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -digits 1 >> $report_dir/2_place_timing.rpt
}
report_design_area

# the placed design must be fully constrained and supplied
check_constraints
check_supplies
stop_on_faults placement

write_db $flow_dir/2_place.odb
write_def $flow_dir/2_place.def
write_verilog $flow_dir/2_place.v
