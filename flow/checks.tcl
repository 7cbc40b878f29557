set stage_faults 0

proc stage_fault {text} {
  global stage_faults
  puts "FAIL $text"
  incr stage_faults
}

# Every warning while the constraints are read counts as a fault, so that a name that matches
# nothing cannot pass unnoticed.
proc read_checked_sdc {sdc} {
  global report_dir
  set log $report_dir/sdc_read.log
  log_begin $log
  read_sdc $sdc
  log_end
  set file [open $log]
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} [read $file]]
  close $file
  foreach warning $warnings {
    stage_fault "constraints: $warning"
  }
}

# An endpoint that check_setup calls unconstrained but that has a finite setup slack is bounded
# by a path delay alone. The asynchronous reset pins are constrained that way, with set_max_delay
# and no hold check, as the sign-off rules for asynchronous inputs allow.
#
# Spare flops and clock gates have their clock pins tied low, so the unclocked register pins
# may be spares alone, which are counted. Any other unclocked pin is a fault.
proc check_constraints {} {
  global report_dir spare_prefix
  set report $report_dir/check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set section ""
  set bounded 0
  set spare_pins 0
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> section]} {
      if {![string match *unconstrained* $section] && ![string match *unclocked* $section]} {
        stage_fault "check_setup: $section"
      }
      continue
    }
    set name [string trim $line]
    if {$name ne "" && [string match *unclocked* $section]} {
      if {[string match ${spare_prefix}* $name]} {
        incr spare_pins
      } else {
        stage_fault "unclocked register pin $name"
      }
      continue
    }
    if {$name eq "" || ![string match *unconstrained* $section]} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      stage_fault "unconstrained endpoint $name"
    } else {
      incr bounded
    }
  }
  puts "check_setup: [llength [lsearch -all -regexp $lines {^Warning}]] warnings, $bounded endpoints bounded by a path delay alone, $spare_pins unclocked spare pins"
}

# macros fixed, inside the core and on the manufacturing grid; overlaps are left to check_placement
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      stage_fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      stage_fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      stage_fault "macro $name is off the manufacturing grid"
    }
  }
  puts "macros checked: $count"
  if {[catch {check_placement -verbose} message]} {
    stage_fault "check_placement: $message"
  }
}

# every supply pin on a net of its kind, and each supply net one connected grid
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} { stage_fault "supply pin [$iterm getName /] is not on a $type net" }
        incr open
      }
    }
  }
  if {$open > 10} { stage_fault "[expr {$open - 10}] more supply pins are not on a net of their kind" }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      stage_fault "check_power_grid $net: $message"
    }
  }
}

proc stop_on_faults {stage} {
  global stage_faults
  if {$stage_faults > 0} {
    puts "$stage: $stage_faults faults, no database written"
    exit 1
  }
  puts "$stage: checks passed"
}
