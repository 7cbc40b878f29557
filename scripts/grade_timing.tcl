source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Each corner is timed in a session of its own, because with several corners loaded the fast
# views can take the slow delays.
set corner [env_or CORNER SS]
set mode [env_or MODE func]
set database [env_or DATABASE $flow_dir/5_final.odb]
set spef [env_or SPEF $flow_dir/5_final_$corner.spef]
set out_dir [env_or GRADE_DIR $flow_dir/grade]
set path_count [env_or PATH_COUNT 400]
set slack_limit [env_or LIST_SLACK_PS 0]
set label ${mode}_$corner

if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  puts "error: CORNER must be SS, TT or FF and MODE func or shift, not $corner and $mode"
  exit 1
}
set sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
foreach file [list $database $spef $sdc {*}$libs($corner)] {
  if {![file exists $file]} {
    puts "error: $file not found"
    exit 1
  }
}
file mkdir $out_dir

foreach lib $libs($corner) { read_liberty $lib }
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# Sign-off times on-chip variation with recovery, removal and clock gating checks, so this
# session does the same.
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

set period [format %.0f [expr {[[sta::find_clock clk] period] * 1e12}]]

proc ps {seconds} { format %.2f [expr {$seconds * 1e12}] }
proc name {object} { expr {$object in {NULL {}} ? "-" : [get_full_name $object]} }

# failing endpoints, or every endpoint under LIST_SLACK_PS
set list_file $out_dir/endpoints_$label.txt
set list [open $list_file w]
puts $list "# mode $mode corner $corner period $period slack_below $slack_limit database $database spef $spef"
puts $list "# side slack_ps endpoint startpoint launch capture role"
foreach {side check} {max setup min hold} {
  set worst($check) [ps [sta::worst_slack_cmd $side]]
  set count($check) 0
  set total($check) 0.0
  foreach path_end [find_timing_paths -path_delay $side -slack_max $slack_limit \
      -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$slack < 0} {
      incr count($check)
      set total($check) [expr {$total($check) + $slack}]
    }
    puts $list [join [list $check [format %.1f $slack] [name [$path_end pin]] [name [get_property $path_end startpoint]] \
      [name [get_property $path_end startpoint_clock]] [name [get_property $path_end endpoint_clock]] [$path_end check_role]] "\t"]
  }
}
close $list

# full reports of the worst paths
set full_file $out_dir/paths_$label.rpt
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max $slack_limit \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $full_file
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -slack_max $slack_limit \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $full_file

puts [format "%-9s %6s %9s %10s %8s %9s %10s %8s" label period setup_ps setup_tns failing hold_ps hold_tns failing]
puts [format "%-9s %6s %9s %10.1f %8d %9s %10.1f %8d" $label $period \
  $worst(setup) $total(setup) $count(setup) $worst(hold) $total(hold) $count(hold)]
puts "wrote $list_file"
puts "wrote $full_file"
