Hand-off views
==============

The chip integration team takes the block from ``make handoff``, which writes
every view into ``build/views`` from the final database. The rules were
first run on a clean rebuild of commit da07878. The figures in this record are
those of the release database: the release run, ``make signoff RELEASE=1`` in
a clean clone of commit 3ebbf83 (release 1.0), built every stage and then the
views, since ``make check-cells`` takes the delivered netlist. The release
database is the same as the closure run's, figure for figure.

======================================= ==========================================
View                                    File in ``build/views``
======================================= ==========================================
Layout                                  ``mangabey_rop.gds``
Abstract                                ``mangabey_rop.lef``
Netlist                                 ``mangabey_rop.v``
Timing models at SS, TT and FF          ``mangabey_rop_SS.lib`` and so on
Parasitics at SS, TT and FF             ``mangabey_rop_SS.spef`` and so on
Constraints of the two modes            ``mangabey_rop_func.sdc``, ``mangabey_rop_shift.sdc``
Pins of the abstract by layer           ``mangabey_rop_pins.txt``
Sizes and SHA-256 of the files above    ``checksums.txt``
======================================= ==========================================

Logs, the raw SDC files and the SDC copy for the timing models are kept in
``build/flow/views``, out of the delivered folder.

Commands
--------

The figures below come from these commands, run in the release clone after
the release run::

  make handoff                  (run by make signoff, through make check-cells)
  make handoff-check            (about 45 s)
  make check-cells

``make check-cells-fault`` was run on the clean rebuild of da07878.

Each timing model is still written in a session with one corner. On the
clean rebuild of da07878 the SS Liberty view, the abstract and the netlist
were the same byte for byte as those written by the previous hand-off rule.

Constraints for each mode
-------------------------

Both committed SDC files set every port delay against the mean clock arrival
with ``at_mean_arrival``, a procedure that they source from the sign-off
command and that names a register near the mean as ``-reference_pin``. A
parent has neither the procedure nor that register.
``flow/view_sdc.tcl`` reads each committed SDC on the final database with the
SPEF of one corner, writes it out with ``write_sdc`` and replaces every
reference pin by the register's clock arrival. Input delays add the late
arrival to ``-max`` and the early arrival to ``-min``. Output delays subtract
the early arrival from ``-max`` and the late arrival from ``-min``, because
the reference register then stands for the capturing one. The ``-max``
delays are taken from the SS session and the ``-min`` delays from the FF
session, since setup binds at SS and hold at FF. In the functional mode, for
example, the 380 ps input budget of ``quad_valid`` becomes 669.860 ps
(``-max``) and 175.793 ps (``-min``), and the 380 ps output budget of
``quad_ready`` becomes 133.096 ps (``-max``).

``make handoff-check`` reads each written SDC alone (nothing sourced, and
``::clock_tree_built`` unset) in a fresh session of the flow's timer on the
final database, with the flow's SPEF of the corner. The committed SDC is read
in a session of its own, with ``::clock_tree_built`` set as in the flow. The rule fails if a gated figure
differs by more than 1 ps, if a file is missing or if the timer warns while
reading a written SDC. Slack is in ps.

====== ====================== ====== ========== ========= ========== =====
Mode   Figure                 Corner Committed  Hand-off  Difference Gated
====== ====================== ====== ========== ========= ========== =====
func   setup                  SS     +42.426    +42.426   0.000      yes
func   hold                   FF     +7.817     +7.817    0.000      yes
func   setup from inputs      SS     +136.072   +136.072  0.000      yes
func   hold from inputs       FF     +7.817     +7.817    0.000      yes
func   setup to outputs       SS     +132.400   +115.877  -16.523    no
func   hold to outputs        FF     +44.673    +33.449   -11.224    no
shift  setup                  SS     +5102.591  +5102.592 +0.001     yes
shift  hold                   FF     +7.817     +7.817    0.000      yes
shift  setup from inputs      SS     +5102.591  +5102.591 0.000      yes
shift  hold from inputs       FF     +7.817     +7.817    0.000      yes
shift  setup to outputs       SS     +5501.827  +5489.387 -12.440    no
shift  hold to outputs        FF     +44.673    +33.449   -11.224    no
====== ====================== ====== ========== ========= ========== =====

``make handoff-check`` ended ``compare_slack: PASS (tolerance 1 ps)``.

The worst setup and hold slack of both modes agree, and so do the paths from
inputs, which the timer gives no reconvergence credit against the reference
register. The worst setup in shift mode is such a path, from ``rst_n``. The
difference of 0.001 ps comes from writing the delays to 1 fs.

Paths to outputs do not agree, and no plain SDC can make them. Against a
reference pin the timer credits the clock path that the launching register
shares with the reference register, and a delay against the ideal clock
edge carries no such credit. On the clean rebuild of da07878 the worst
output path at SS in the functional mode (``u_flush_ctl.status_busy`` to
``status_busy``) showed the whole difference as that credit::

  committed    23.645 1194.904   clock reconvergence pessimism
                      139.966   slack (MET)
  hand-off      0.000  913.000   clock reconvergence pessimism
                      116.321   slack (MET)

The hand-off SDC is therefore tighter than the committed constraints on
output paths. On the release database the worst output slack is 16.5 ps
lower for setup at SS and 11.2 ps lower for hold at FF in the functional
mode.

Abstract
--------

The grid (``flow/pdn.tcl``) has rails on M1 and M2 and straps on M5 to M9,
and is defined with its pins on M9, so the grid generator makes the VDD and
VSS block pins from the M9 straps. These straps are the ones a parent
connects to. ``write_abstract_lef`` already writes them as ``PIN VDD`` with
``USE POWER`` and ``PIN VSS`` with ``USE GROUND``, one port shape for each
strap, so no pin had to be added in the view step. The SS view session counts
them against the database::

  supply VDD POWER M9: 21 pin shapes, 21 straps
  supply VSS GROUND M9: 21 pin shapes, 21 straps

``scripts/read_abstract.tcl`` reads the technology LEF and the abstract alone
and writes ``mangabey_rop_pins.txt``. It fails if a supply pin is missing,
has the wrong use or has no shape, if a signal pin has no shape or lies away
from the boundary, or if the signal pins and the ports of the delivered
netlist differ. All 645 ports have a pin.

======= ====== ====== ====== ======= =======
Layer   West   East   North  South   Total
======= ====== ====== ====== ======= =======
M4      93     0      0      0       93
M5      0      0      88     189     277
M6      73     0      0      0       73
M7      0      0      66     136     202
======= ====== ====== ====== ======= =======

===== ====== ===== ====== ======== ======== =============== =========
Pin   Use    Layer Shapes Width    Pitch    First strap (x) Direction
===== ====== ===== ====== ======== ======== =============== =========
VDD   POWER  M9    21     1.600 um 10.8 um  11.080 um       vertical
VSS   GROUND M9    21     1.600 um 10.8 um  5.680 um        vertical
===== ====== ===== ====== ======== ======== =============== =========

The obstructions are one rectangle over the whole die on each of M1 to M9
and on the six threshold-voltage implant layers, so every pin lies inside
the obstruction of its own layer.

Checksums
---------

``checksums.txt`` lists the 12 files above with their sizes and SHA-256. It
is written last, so a folder without it is incomplete. The three SPEF files
have the same checksum, because a single set of extraction rules serves every
ASAP7 corner.

Approved cells
--------------

``make check-cells`` now checks the delivered netlist by default, which it
brings up to date first, and ``CELLS_NETLIST`` points it at any other copy.
The delivered netlist is the same byte for byte as ``build/flow/5_final.v``::

  netlist build/views/mangabey_rop.v, top mangabey_rop
  flavour    instances
  R              85511
  L               3393
  SL              3786
  macro             24
  physical        4804
  other              0
  off list           0
  SLVT share 4.08% of 92690 standard cells (limit 35%)
  check_cells: PASS

``make check-cells-fault`` still passes on the two committed bad netlists.

Bad inputs
----------

Each check was run once on a bad input in a scratch folder, which was then
removed.

=================================================================== ====================================================================
Input                                                               Result
=================================================================== ====================================================================
Shift SDC with the ``rst_n`` input ``-max`` delay raised by 5 ps    ``handoff-check`` failed, shift setup and setup from inputs -5.000 ps
Shift SDC with the same delay rounded up by 0.051 ps                ``handoff-check`` passed, -0.050 ps
Functional SDC removed                                              ``handoff-check`` failed, file not found and six figures missing
Functional SDC with a ``set_load`` on a port that does not exist    ``handoff-check`` failed, timer warning STA-0366 at SS and FF
Abstract without ``PIN VSS``                                        read-back failed, no supply pin VSS
Abstract with ``USE SIGNAL`` on VDD                                 read-back failed, VDD is USE SIGNAL, not POWER
Abstract without the ``quad_valid`` pin                             read-back failed, port without a pin (quad_valid)
View netlist with one ``INVx1`` changed to ``INVxp33``              ``check-cells`` failed, INVxp33_ASAP7_75t_R off the approved list
``tests/cases/cells_banned.v``, ``tests/cases/cells_slvt.v``        ``check-cells`` failed on the banned cells and on the SLVT share
Missing netlist                                                     ``check-cells`` failed, file not found
=================================================================== ====================================================================

The abstract read-back was run directly on the bad LEF files with
``ABSTRACT_LEF``, not through ``make handoff``.

Not checked
-----------

No parent has read these views. Whether a parent's router accepts pins that
lie inside the whole-die obstructions, and reaches the M9 supply straps
through V9 from above, has not been tried.

The hand-off SDC was compared only for setup at SS and hold at FF. A hold run
at SS or TT with it uses the FF arrivals, and a setup run at TT or FF the SS
arrivals. The written SDC carries none of the committed comments, so the
reasons for the case analysis, the derates and the exceptions stand only in
the committed constraints.

All figures here come from the flow's timer and extraction, not from the
sign-off command. The timing models are made from the functional constraints
alone, and were not compared with flat timing. The GDS was copied from the
final stage and not checked again.

Release 1.1 views
-----------------

``make handoff`` and ``make handoff-check`` ran on release 1.1's final
database, which the second 1.1 closure run (commit ce72819) rebuilt byte for
byte (``5_final.def`` of both has the same MD5 sum). The pin list now has a
section with every signal pin, read back from the abstract, and
``handoff-check`` compares it with the table of release 1.0's final database
(``flow/pins_1_0.csv``)::

  PASS pins: 645 signal pins in build/views/mangabey_rop_pins.txt, 645 in flow/pins_1_0.csv, 0 differ

The counts by layer and edge (M4 west 93; M5 north 88, south 189; M6 west
73; M7 north 66, south 136) and the supply pins (21 M9 straps each for VDD
and VSS, 1.6 um wide at a 10.8 um pitch from x = 11.08 and 5.68 um) equal
release 1.0's. The same comparison on release 1.0's own abstract passes, and
on a copy with ``apb_paddr[0]`` moved one M5 track it fails on that pin
alone.

=============== ====== ============ ============ ============
Mode, figure    Corner Committed    View SDC     Difference
=============== ====== ============ ============ ============
func setup      SS     +25.032      +25.032      0
func hold       FF     +5.743       +5.743       0
shift setup     SS     +5,038.636   +5,038.637   +0.001
shift hold      FF     +5.743       +5.743       0
func outputs    SS     +121.225     +108.117     -13.108
=============== ====== ============ ============ ============

These are the flow's timer in ps. Output paths are again tighter with the
hand-off SDC, for the reason given above, and are not gated.

Release 1.1 views, macro clock gates
------------------------------------

After the macros were put on gates of their own, ``make handoff`` and
``make handoff-check`` ran on the database of the third 1.1 closure run
(commit 42e254e), which the release run (commit 5e48217) rebuilt byte for
byte (``5_final.def`` of both has the MD5 sum d21c70d8...). The pin list
again equals release 1.0's::

  PASS pins: 645 signal pins in build/views/mangabey_rop_pins.txt, 645 in flow/pins_1_0.csv, 0 differ

The supply pins are unchanged (21 M9 straps each for VDD and VSS, 1.6 um
wide at a 10.8 um pitch from x = 11.08 and 5.68 um).

=============== ====== ============ ============ ============
Mode, figure    Corner Committed    View SDC     Difference
=============== ====== ============ ============ ============
func setup      SS     +72.880      +72.880      0
func hold       FF     +6.722       +6.722       0
shift setup     SS     +5,275.281   +5,275.281   0
shift hold      FF     +6.722       +6.722       0
func outputs    SS     +130.732     +117.852     -12.880
=============== ====== ============ ============ ============

These are the flow's timer in ps, and ``compare_slack`` passed with a
tolerance of 1 ps on the gated figures. Output paths are tighter with the
hand-off SDC, as before, and are not gated.
