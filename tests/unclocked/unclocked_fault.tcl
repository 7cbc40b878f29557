# the placement stage's constraint check on the placed database, then with one design flop's
# clock pin moved onto a spare tie net: the first must pass, the second must fail on that pin
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. flow checks.tcl]
set report_dir $::env(CHECK_DIR)
file mkdir $report_dir

foreach lib $libs(SS) {
  read_liberty $lib
}
read_db $flow_dir/2_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

check_constraints
if {$stage_faults > 0} {
  puts "unclocked-fault: the placed database itself fails the check"
  exit 1
}

set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}* [$inst getName]]} {
    set victim $inst
    break
  }
}
set tie_net [$block findNet ${spare_prefix}b0a_lo]
if {$victim eq "" || $tie_net eq "NULL"} {
  puts "unclocked-fault: no design flop or no spare tie net to break"
  exit 1
}
$tie_net setDoNotTouch 0
[$victim findITerm CLK] disconnect
[$victim findITerm CLK] connect $tie_net
set victim_pin "[string map {\\ {}} [$victim getName]]/CLK"
puts "unclocked-fault: [$victim getName] clocked from ${spare_prefix}b0a_lo"

set stage_faults 0
check_constraints
if {$stage_faults == 0} {
  puts "unclocked-fault: the check passed an unclocked design flop"
  exit 1
}
puts "unclocked-fault: PASS ($stage_faults faults)"
