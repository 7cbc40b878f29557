# gatesyn tools/synth.tcl OUT_DIR [ROWS] [units]
lassign $argv out_dir rows units
set lib_dir build/lib
set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# libraries at the slow corner, LVT first for its units, fakeram last
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
read_liberty $kit_lib/fakeram7_128x64.lib
read_liberty $kit_lib/fakeram_32x46.lib

# DFFHQx4 and the falling-edge flops have no scan twin, and scan cells are placed later by the swap.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQNx*_* DFFASRHQNx1_* SDF* DHLx* DLLx*}

# sources
set files [list rtl/rop_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni $files} { lappend files $file }
}
if {$rows ne ""} {
  read_rtl -top mangabey_rop -parameter ROWS=$rows {*}$files
} else {
  read_rtl -top mangabey_rop {*}$files
}

# The count run keeps every module while mapping, with logic optimized across the
# borders, so that each cell carries the path of its unit. The flow takes the flat run,
# which is about 5% smaller.
if {$units eq "units"} {
  set_keep_hierarchy -all -across
}

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# constraints
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Always-enabled clock gates would be swept as constant, so every gate is held.
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset synchronizers' test bypass is built from kit cells, because a mapped mux took the raw
# reset around the synchronizer. Those cells must stay as written.
set_dont_touch [get_cells -hierarchical {*u_test_inverter *u_test_bypass}]

# The ID revision tie cells stay as written, each driving its bit into the read multiplexer, so that a
# metal change can re-code the field. A run that rebuilds the source's cells would fold them otherwise.
set_dont_touch [get_cells -hierarchical *u_revision.*u_tie]

if {$units eq "units"} {
  synthesize -effort high -goal area
  report_results
  set netlist_file $out_dir/units.v
  write_netlist -flat -paths $netlist_file
} else {
  synthesize -effort high -goal area -stages $out_dir/stages
  report_results
  report_estimate -path_count 4 > $out_dir/estimate.txt
  report_checks -path_count 5 > $out_dir/paths.txt
  report_cell_usage > $out_dir/cell_usage.txt
  set netlist_file $out_dir/mangabey_rop.v
  write_netlist $netlist_file
}

# cells per unit and SLVT share
set unit_cells [dict create]
set cells 0
set slvt 0
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
  if {![regexp {^  ([A-Za-z]\S*) \\?(\S+)\s+\($} $line -> master name]} continue
  if {[string match fakeram* $master]} continue
  incr cells
  if {[string match *_SL $master]} { incr slvt }
  set path [split [regsub -all {\[\d+\]} $name {}] .]
  if {[lindex $path 0] eq "g_bank"} {
    set inner [lindex $path 2]
    set unit [expr {[llength $path] > 3 && [string match u_* $inner] ? "bank $inner" : "bank other"}]
  } elseif {[llength $path] > 1} {
    set unit [lindex $path 0]
  } else {
    set unit top
  }
  dict incr unit_cells $unit
}
close $netlist

set report [open $out_dir/[expr {$units eq "units" ? "unit_counts.txt" : "cell_counts.txt"}] w]
if {$units eq "units"} {
  dict for {unit count} [lsort -stride 2 -index 0 $unit_cells] {
    puts $report [format "%-24s %8d" $unit $count]
  }
}
puts $report [format "%-24s %8d" cells $cells]
puts $report [format "%-24s %8.1f%%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
close $report
