Routing joints: clock pin and line macro pairs
==============================================

This was the first run of the whole chain through make (``make synth``, then
``floorplan``, ``place``, ``cts`` and ``route``) on the netlist with four
eviction queue entries and the kit-cell reset bypass (64,858 cells, 26,711
registers). Each stage ran on the database of the one before. Placement,
clock tree and global routing passed, and detailed routing stopped twice at
the floorplan.

Clock pin off its track
-----------------------

Detailed routing stopped before its first pass::

  [ERROR DRT-0073] No access point for PIN/clk. 1 pins have none.
  1 ports lie on no track of their layer.

The floorplan put the clock pin 2 um from the northeast corner, at x =
220.318 um. The M7 tracks lie at 0.016 um plus multiples of 0.064 um, so the
pin stood 14 nm off a track, and its shape overhung the die edge by half its
length. The pin is now placed with ``-force_to_die_boundary``, which moves it
onto the nearest track and inside the edge (220.304 um).

Line macro pairs too close
--------------------------

With the pin on its track, detailed routing ended after eight rounds with
eight markers, one between the two line macros of every bank::

  violation type: Metal Spacing
    srcs: inst:g_bank\[4\].u_bank.u_tile_store.u_line_hi.u_macro
          inst:g_bank\[4\].u_bank.u_tile_store.u_line_lo.u_macro
    bbox = (54.3840, 22.4160) - (71.1040, 22.4400) on Layer M4

The snap onto the M4 tracks left the pair 24 nm apart. Each macro's M4
obstruction covers the whole macro, and the technology's spacing table asks
72 nm from metal wider than 25 nm. The line macros of a pair now stand
``line_pair_gap`` (72 nm) apart, which keeps their pins on the M4 tracks, and
the floorplan check holds the pair to that gap.

Figures
-------

Timing is at SS from the flow's own timer, with SS and FF loaded together in
the clock tree and routing stages.

================================== ============== ============== ==============
Figure                             First route    Pin on track   Both fixes
================================== ============== ============== ==============
Netlist (eviction queue entries)   4              4              6
Setup WNS at global route (ps)     +15.2          +42.3          +48.9
Hold WNS at global route (ps)      +5.6           +5.6           +5.9
Global route overflow              0              0              0
Detailed routing                   stopped        8 markers      0 markers
Setup WNS, extracted (ps)          not reached    +47.2          +52.3
Hold WNS, extracted (ps)           not reached    +4.7           +3.9
================================== ============== ============== ==============

Global routing reported some gcell edges over the adjusted capacity (48, 40
and 27) in each run, all with free tracks. The last column is the run on the
six-entry netlist, recorded in ``final_first.rst``.
