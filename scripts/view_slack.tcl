source [file join [file dirname [info script]] .. flow settings.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set sdc $::env(SLACK_SDC)
set label $::env(SLACK_LABEL)
set results $::env(SLACK_RESULTS)
set corner [env_or SLACK_CORNER SS]
set database [env_or DATABASE $flow_dir/5_final.odb]
set spef [env_or SPEF $flow_dir/5_final_$corner.spef]

foreach file [list $sdc $database $spef] {
  if {![file exists $file]} {
    puts "error: $file not found"
    exit 1
  }
}

foreach lib $libs($corner) { read_liberty $lib }
read_db $database
# Only the committed constraints look at this variable. A view SDC must stand alone.
if {[env_or CLOCK_TREE_BUILT 0]} { set ::clock_tree_built 1 }
read_sdc $sdc
read_spef $spef

# worst slack over all paths, and over the paths from inputs and to outputs
proc worst {side args} {
  set slack ""
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set value [sta::time_sta_ui [$path_end slack]]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} { return none }
  return [format %.3f $slack]
}

set figures [list \
  clk_period [format %.3f [get_property [get_clocks clk] period]] \
  setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  input_setup [worst max -from [all_inputs -no_clocks]] \
  input_hold [worst min -from [all_inputs -no_clocks]] \
  output_setup [worst max -to [all_outputs]] \
  output_hold [worst min -to [all_outputs]]]
puts "$label $corner: $figures"

set target [open $results a]
puts $target "$label $corner $figures"
close $target
