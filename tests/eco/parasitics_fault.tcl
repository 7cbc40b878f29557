# the ECO stage's parasitics on the routed database: files this session extracted must be read,
# and a file left by an earlier run, a missing file and a changed file must each stop the step
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow parasitics.tcl]
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}
read_db $flow_dir/4_route.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# fresh extraction
extract_parasitics -ext_model_file $rc_rules
write_parasitics $check_dir/route
read_parasitics $check_dir/route
puts "parasitics-fault: fresh files read, setup [format %.1f [sta::worst_slack -max]] ps"

set stopped 0
proc expect_stop {case stem pattern} {
  global stopped
  if {[catch {read_parasitics $stem} message]} {
    puts "parasitics-fault: $case stopped the step: $message"
    if {[string match $pattern $message]} { incr stopped }
  } else {
    puts "parasitics-fault: $case was read"
  }
}

# left by an earlier run
foreach corner {SS FF} {
  file copy -force $check_dir/route_$corner.spef $check_dir/earlier_$corner.spef
}
expect_stop "a file of an earlier run" $check_dir/earlier "*not extracted in this session"

# changed after extraction
set channel [open $check_dir/route_SS.spef a]
puts $channel "// appended"
close $channel
expect_stop "a changed file" $check_dir/route "*changed after this session extracted them"

# missing
file delete $check_dir/route_FF.spef
write_parasitics $check_dir/second
file delete $check_dir/second_FF.spef
expect_stop "a missing file" $check_dir/second "*are missing"

if {$stopped == 3} {
  puts "parasitics-fault: PASS"
} else {
  puts "parasitics-fault: FAIL, $stopped of 3 cases stopped the step"
  exit 1
}
