source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$root/build/views"}]
set work_dir $flow_dir/views
file mkdir $view_dir $work_dir

# The timing model would count the ports' driving cells into every arc, so the views are
# timed from a copy of the SDC without them.
set view_sdc $work_dir/timing_model.sdc
set source [open $func_sdc]
set target [open $view_sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target

foreach lib $libs($corner) { read_liberty $lib }
read_db $flow_dir/5_final.odb
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $flow_dir/5_final_$corner.spef
puts "timing model at clk period [get_property [get_clocks clk] period]"

write_timing_model -library_name mangabey_rop_$corner $view_dir/mangabey_rop_$corner.lib
report_clock_latency

if {$corner eq "SS"} {
  # supply straps on the pin layer, against the block pins that the abstract takes
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no block pin $name" }
    set pin_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend pin_shapes [[$box getTechLayer] getName] }
    }
    foreach layer [lsort -unique $pin_shapes] {
      set straps 0
      foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer} { incr straps }
        }
      }
      puts "supply $name [$bterm getSigType] $layer: [llength [lsearch -all $pin_shapes $layer]] pin shapes, $straps straps"
    }
  }

  write_abstract_lef -bloat_occupied_layers $view_dir/mangabey_rop.lef
  write_verilog -remove_cells $filler_cells $view_dir/mangabey_rop.v
  foreach spef_corner $corners {
    file copy -force $flow_dir/5_final_$spef_corner.spef $view_dir/mangabey_rop_$spef_corner.spef
  }
  file copy -force $flow_dir/5_final.gds $view_dir/mangabey_rop.gds
}
