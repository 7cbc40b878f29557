source [file join [file dirname [info script]] settings.tcl]

define_corners {*}$corners
foreach corner $corners {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $flow_dir/4_eco.odb
set ::clock_tree_built 1
read_sdc $func_sdc

# filler and supplies
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# database and netlist ahead of extraction
write_db $flow_dir/5_final.odb
write_def $flow_dir/5_final.def
write_verilog -remove_cells $filler_cells $flow_dir/5_final.v
write_sdc $flow_dir/5_final.sdc

# layout merged with the cells' own; the kit ships no layout of its SRAMs
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gds_args [list --def $flow_dir/5_final.def --lyt $layer_map --out $flow_dir/5_final.gds --allow-empty fakeram*]
foreach lef [list $tech_lef {*}$cell_lefs {*}$macro_lefs] { lappend gds_args --lef $lef }
foreach gds $cell_gds { lappend gds_args --gds $gds }
puts [exec $python [file join [file dirname [info script]] gds.py] {*}$gds_args]

# one rule set serves every corner
extract_parasitics -ext_model_file $rc_rules
foreach corner $corners {
  write_spef $flow_dir/5_final_$corner.spef
  read_spef -corner $corner $flow_dir/5_final_$corner.spef
}

file mkdir $report_dir
foreach corner $corners {
  report_checks -corner $corner -path_delay max -format end -group_path_count 1
  report_checks -corner $corner -path_delay min -format end -group_path_count 1
  report_checks -corner $corner -path_delay max -group_path_count 5 > $report_dir/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 > $report_dir/final_hold_$corner.rpt
}
report_tns
report_clock_latency
