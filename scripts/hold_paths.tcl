# usage: FLOW_DIR LIB_DIR DB SDC SPEF OUT [CORNER] [LINKS] [WINDOW] in the environment, run in the flow's timer
foreach name {FLOW_DIR LIB_DIR DB SDC SPEF OUT} {
  if {![info exists ::env($name)]} { error "hold_paths.tcl: $name is not set" }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "FF"}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set out $::env(OUT)
set window [expr {[info exists ::env(WINDOW)] ? $::env(WINDOW) : 40}]

# one corner per session
set libs [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {[llength $libs] == 0} { error "hold_paths.tcl: no $corner libraries in $::env(LIB_DIR)" }
foreach lib $libs { read_liberty $lib }
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_liberty $platform_dir/lib/NLDM/fakeram_32x46.lib
foreach file [list $::env(FLOW_DIR)/$::env(DB) $::env(SDC) $::env(SPEF)] {
  if {![file exists $file]} { error "hold_paths.tcl: $file not found" }
}
read_db $::env(FLOW_DIR)/$::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
puts "worst hold [format %.2f [sta::worst_slack -min]] ps"

# endpoints within the window
set handle [open $out.ends.tsv w]
foreach path [find_timing_paths -path_delay min -slack_max $window -group_path_count 1000000 -endpoint_path_count 1] {
  puts $handle [join [list [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]]] \t]
}
close $handle

# every pclk to clk endpoint
set handle [open $out.crossing.tsv w]
foreach path [find_timing_paths -path_delay min -from [get_clocks pclk] -to [get_clocks clk] -slack_max 1e6 \
  -group_path_count 1000000 -endpoint_path_count 1] {
  puts $handle [join [list [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]]] \t]
}
close $handle

# clock arrival at every register and macro
set handle [open $out.clocks.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  puts $handle [join [list [get_full_name $pin] [format %.3f [get_property $pin arrival_max_rise]] \
    [format %.3f [get_property $pin arrival_min_rise]]] \t]
}
close $handle

report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout input_pins} \
  -digits 2 > $out.worst.rpt
report_checks -path_delay min -from [get_clocks pclk] -to [get_clocks clk] -group_path_count 3 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 2 > $out.crossing.rpt

# scan links: the path into every SI pin and scan_out port, point by point
if {[info exists ::env(LINKS)] && $::env(LINKS)} {
  set scan_ends [get_ports scan_out*]
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} { lappend scan_ends $pin }
  }
  set handle [open $out.links.tsv w]
  set written 0
  foreach path [find_timing_paths -path_delay min -to $scan_ends -slack_max 1e6 -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set fields [list [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]]]
    foreach point [get_property $path points] {
      lappend fields [get_full_name [get_property $point pin]] [format %.3f [get_property $point arrival]]
    }
    puts $handle [join $fields \t]
    incr written
  }
  close $handle
  puts "scan link paths $written of [llength $scan_ends] endpoints"
}
