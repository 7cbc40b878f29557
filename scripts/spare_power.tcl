# leakage and area of the spare cells at TT, the sign-off power corner, by master
source [file join [file dirname [info script]] .. flow settings.tcl]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$flow_dir/5_final.odb"}]
set out [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$report_dir/spare_power.txt"}]
foreach lib $libs(TT) { read_liberty $lib }
read_db $database
read_sdc $func_sdc

set spares [get_cells ${spare_prefix}*]
if {[llength $spares] == 0} {
  puts "spare-power: no cell named ${spare_prefix}*"
  exit 1
}
set listing [file rootname $out].raw
report_power -instances $spares > $listing
set source [open $listing]
set rows 0
set count [dict create]
set leakage [dict create]
foreach line [split [read $source] \n] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} continue
  set master [get_property [get_lib_cells -of_objects [get_cells [lindex $line 4]]] name]
  dict incr count $master
  if {![dict exists $leakage $master]} { dict set leakage $master 0.0 }
  dict set leakage $master [expr {[dict get $leakage $master] + [lindex $line 2]}]
  incr rows
}
close $source
if {$rows != [llength $spares]} {
  puts "spare-power: $rows rows read for [llength $spares] spare cells"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $out w]
puts $report [format "%-24s %6s %12s %12s" master cells "leakage nW" "area um2"]
set total_leakage 0.0
set total_area 0.0
foreach master [lsort [dict keys $count]] {
  set lib_master [[ord::get_db] findMaster $master]
  set area [expr {[dict get $count $master] * [$lib_master getWidth] * [$lib_master getHeight] / double($dbu) / $dbu}]
  set nanowatts [expr {[dict get $leakage $master] * 1e9}]
  puts $report [format "%-24s %6d %12.2f %12.3f" $master [dict get $count $master] $nanowatts $area]
  set total_leakage [expr {$total_leakage + $nanowatts}]
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-24s %6d %12.2f %12.3f" total $rows $total_leakage $total_area]
close $report
puts "spare-power: $rows spare cells, leakage [format %.2f $total_leakage] nW at TT, area [format %.3f $total_area] um2"
