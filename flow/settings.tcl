set top mangabey_rop

# paths
set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "$root/build/lib"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$root/build/synth/mangabey_rop.v"}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$root/build/flow"}]
set report_dir $flow_dir/reports
set picture_dir $flow_dir/pictures
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "$root/constraints/func.sdc"}]
set shift_sdc $root/constraints/shift.sdc
set rc_rules $platform_dir/rcx_patterns.rules
set layer_map $platform_dir/KLayout/asap7.lyt

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $lib_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram7_128x64.lef $platform_dir/lef/fakeram_32x46.lef]
set cell_gds {}
foreach flavour {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libs($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib]
    }
  }
  lappend libs($corner) $platform_dir/lib/NLDM/fakeram7_128x64.lib $platform_dir/lib/NLDM/fakeram_32x46.lib
}

# The reduced libraries hold only approved cells. DFFHQx4 and DFFLQx4 have no scan twin, so
# repair must never pick them. HB cells are delay cells and serve hold repair alone, so that
# port, design rule and setup repair never slow a path with one.
set hold_cells {HB*}
set dont_use [list DFFHQx4* DFFLQx4* {*}$hold_cells]

# layers
set signal_layers M2-M7
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_layer M7

# floorplan
# Core area is (cell area + macro area) / 0.53: 12,015 um2 of synthesized cells (ROWS = 2, six
# eviction queue entries) and 6,323 um2 of macros need 34,602 um2, 227.8 x 151.9 um at 3:2,
# snapped to 4,216 sites by 562 rows (227.664 x 151.74 um). The die adds 1.08 um at the sides
# and 0.81 um at top and bottom, 229.824 x 153.36 um.
set core_utilization 0.53
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_sites 4216
set core_rows 562
set core_x 1.08
set core_y 0.81
set die_width 229.824
set die_height 153.36

# The front end (input stage, replicator, address units, lane registers, register file, APB)
# holds 12 to 16% of the named register area, depending on how much of the crossbar sits at the
# lanes. With its share of the logic that is 1,300 to 1,700 um2, 17 to 22 um wide at 53% over the
# core height.
set front_end_width 20.0

# macros
# Halos keep rows off the macro edges. Five hold buffers (HB1xp67, 0.058 um2) on each of the
# 73 inputs of a line macro take 21 um2, and a 5.4 um band in front of its pins held at 30%
# keeps 82 um2 free for them. The gap between tag and line macros is a channel for the line
# pins that face the tag.
set macro_halo 1.08
set tag_gap 2.16
# A macro's M4 obstruction counts as wide metal, which needs 72 nm to the next macro's, so the
# two line macros of a pair stand that far apart.
set line_pair_gap 0.072
set pin_band_width 5.4
set pin_band_density 30

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# spare cells
# Every spare carries the prefix, which the scan stitch, the stage checks and the project's
# checks skip. An island holds the commonest type of each function in release 1.3's final
# netlist (AO22 and OA22 ties go to the lower leakage), two of its commonest scan flop, the
# RTL's clock gate in bank and register islands, and a low and a high tie cell.
set spare_prefix spare_
set spare_cells {
  INVxp67_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 NAND2xp5_ASAP7_75t_R 1 NOR2xp67_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1 OR2x2_ASAP7_75t_R 1 XOR2xp5_ASAP7_75t_R 1 XNOR2xp5_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_L 1 OA22x2_ASAP7_75t_R 1 AOI21xp5_ASAP7_75t_R 1 OAI21xp5_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 2
}
set spare_clock_gate ICGx2_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_rows 3
# Sites stand at five levels (13.2 and 46.2 um from the core's south and north edges and the
# middle channel) in two columns of each bank column, 13 and 39 um east of its west side, one
# in the slot under each tag macro, and in the middle of the front end strip. That lattice
# leaves no point of the free core more than 27 um from an island.
set spare_edge_level 13.2
set spare_inner_level 46.2
set spare_column_offsets {13 39}
set spare_slot {30 28.4}
set spare_revision_offset 3.0
set spare_revision_pitch 1.5

# power grid
set rail_width 0.018
set strap_m5 {0.12 2.16 1.0}
set strap_m6 {0.288 4.32 1.5}
# Straps on M7 to M9 every 5.4 and 10.8 um halved the estimated drop against 10.8 and 21.6 um.
set strap_m7 {0.544 5.4 2.7}
# M8 holds no signals. Its straps every 5.4 um, against 10.8, took a third off the drop at
# the tag macros of the south edge.
set strap_m8 {1.6 5.4 2.7}
set strap_m9 {1.6 10.8 5.4}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set macro_strap_m5 {0.12 2.16 0.5}

# scan
set scan_chains 32
set scan_pclk_chain 31
set scan_max_length 1000
# first-stage registers of rop_sync and rop_reset_sync
set sync_first_stages {meta stage1}

# placement
set place_density 0.62
# At 833 ps seeds 1 to 3 gave +46.5, +22.2 and +36.7 ps of routed setup at 515, 540 and 523 mm of
# wire. Seed 1 has the shortest wire and the best worst slack.
set place_seed 1

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_trunk_layers M6-M7
set clock_max_skew 50
# The macro clock pins lead the register mean by 35 ps at SS, within a 10 ps window. Without
# their hold buffers the macro data inputs need up to 33 ps more hold at FF, and release 1.2's
# database showed macro inputs with 158 ps of setup at SS and 833 ps and macro gate enables
# with 110 ps before their hold buffers' delay. The skew bar of 80 ps is the bound: a trial
# that aimed at 45 ps placed the macros from 3 ps behind to 61 ps ahead of the register mean at SS, and read 77.5 ps of skew there.
set clock_macro_offset 35
set clock_macro_window 10
set clock_macro_max_pads 8
set pclk_delay_buffer BUFx2_ASAP7_75t_L
set pclk_window 20
set pclk_max_delay_buffers 16

# hold repair
# Each margin is the +6.3 ps hold target at FF plus the largest amount by which sign-off read
# that class of endpoint tighter than this flow's timer, on release 1.2's database or on a
# release 1.3 trial, rounded up to 0.5 ps: scan inputs 5.0 ps, register data 3.5, macro inputs
# 4.1, clock gate enables 5.8 and output ports 6.5 (run records "Hold repair padding and the
# sign-off hold difference" and "Hold repair (release 1.3)"). The registers share the scan
# inputs' margin. The pclk to clk crossing in shift mode reads 4.7 to 9.5 ps
# tighter in sign-off, because sign-off's extraction makes the clk trunk slower and clocks the
# clk registers about 4 ps later at FF, while the pclk registers lie on no part of that trunk.
# It keeps 20 ps.
set hold_margin 11.5
set macro_hold_margin 10.5
set gate_hold_margin 12.5
set port_hold_margin 13
set crossing_hold_margin 20
set hold_setup_margin 20
# HB1xp67 adds about 45 ps at SS on one load.
set hold_buffer HB1xp67_ASAP7_75t_R
set hold_buffer_setup_delay 50

# routing
set layer_adjustment 0.25
set route_setup_floor -20
set route_threads 8

# eco
set eco_hand_hold_limit 100
# SLVT cells whose worst path keeps 60 ps at SS and 833 ps move to LVT, as long as the worst
# setup stays over 30 ps in this flow's timer.
set vt_recovery_slack 60
set vt_recovery_floor 30
set eco_hold_rounds 3
# The ECO repairs slew to 10% under the limit, because the nets that it buffers are judged on
# estimated wire and only routed afterwards.
set eco_slew_margin 10

# finishing
set corners {SS TT FF}
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
