Release 1.1 at the 1.2 GHz grade
================================

Release 1.1 (commit 5e48217) was closed at 943 ps. The 1.2 GHz grade runs the
same layout with clk at 833 ps, so its routed database (``5_final.odb``) was
timed at that period without any change. Each mode and corner was timed in a
session of its own by ``scripts/grade_timing.tcl``, which reads the corner's
approved Liberty, the database and the sign-off command's extracted SPEF of
that corner, then the mode's SDC with the clock tree marked as built, so the
clocks are propagated. The session times on-chip variation with recovery,
removal and clock gating checks, as sign-off does, and writes every endpoint
with negative slack (setup and hold) with its startpoint, clocks and slack.
``scripts/path_classes.py`` groups that list by instance names into path
classes. The runs were made with three layout threads::

  make grade-timing PNR_THREADS=3 GRADE_PERIOD_PS=833 GRADE_FLOW_DIR=<release 1.1>/build/flow \
    GRADE_LIB_DIR=<release 1.1>/build/lib GRADE_SPEF_DIR=<release 1.1>/build/signoff/mangabey_rop/parasitics

A session takes about 7 seconds. Only the functional SDC depends on the
period. The shift mode keeps both clocks at 10 ns, and no hold check depends
on the period, so the hold figures and both shift figures are those of
release 1.1.

Results
-------

========== ========= ============ ========== ============ ==========
Mode       Corner    Setup WNS    Setup TNS  Failing      Hold WNS
========== ========= ============ ========== ============ ==========
func       SS        -29.9 ps     -295.6 ps  26 (setup)   +21.8 ps
func       FF        +157.2 ps    0          0            +6.3 ps
shift      SS        +5,284.7 ps  0          0            +21.8 ps
shift      FF        +5,610.5 ps  0          0            +6.3 ps
========== ========= ============ ========== ============ ==========

Every failing endpoint is a setup endpoint at SS in the functional mode, and
hold holds at FF in both modes. The 26 endpoints fall into three classes, all
from clk to clk:

================= ======= =========== ========== ==================================================
Class             Failing Worst slack TNS        Typical start and end
================= ======= =========== ========== ==================================================
replicator_index  11      -29.9 ps    -143.0 ps  ``u_replicator.issue_layer`` to
                                                 ``g_lane[*].u_addr_unit.index``
combine_flags     8       -27.3 ps    -110.1 ps  ``g_bank[4].u_bank.u_combine.g_row[0].pixels[2]`` to
                                                 ``g_bank[4].u_bank.u_tile_store.slot_draining``
address_add       7       -14.2 ps    -42.6 ps   ``g_lane[*].u_addr_unit.index`` to
                                                 ``g_lane[*].u_addr_unit.out_line``
================= ======= =========== ========== ==================================================

No endpoint fails in the other classes that the grouping knows: input FIFO
into the combine decision, macro outputs and inputs, ports, scan, clock gate
enables, resets and crossings. The wire delay along the worst path of each
failing class is under 6 ps, so none of them is a wire problem.

Replicator into the address units
---------------------------------

==================================================== =================================== ========
Startpoint                                           Endpoint                            Slack
==================================================== =================================== ========
``u_replicator.issue_layer[1]``                      ``g_lane[0].u_addr_unit.index[10]`` -29.9 ps
``u_replicator.issue_layer[1]``                      ``g_lane[0].u_addr_unit.index[23]`` -27.9 ps
``u_replicator.issue_layer[1]``                      ``g_lane[0].u_addr_unit.index[9]``  -18.9 ps
``u_replicator.issue_layer[3]``                      ``g_lane[1].u_addr_unit.index[23]`` -15.4 ps
==================================================== =================================== ========

The issued layer selects the layer's pitch, and the pitch goes into
``tile_y * pitch + tile_x``. The worst path has 21 cells and 774.6 ps from the
launching clock pin to the D pin::

     30   19.9   35.8   33.2  313.5 ^ u_replicator.u_issue_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
      6    5.8   31.3   68.3  383.8 ^ u_replicator.issue_layer[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)
     10    6.5   38.1   35.2  419.2 ^ _068903_/Y (OR2x2_ASAP7_75t_SL)
     13    9.0   26.1   38.2  457.8 ^ _068926_/Y (OR2x6_ASAP7_75t_L)
      9    7.3   44.3   60.2  534.4 v _068931_/Y (OR4x2_ASAP7_75t_SL)
      9    5.7   34.1   25.2  560.7 ^ _068932_/Y (INVx3_ASAP7_75t_L)
      2    1.7   89.2   57.8  728.8 ^ _089138_/CON (FAx1_ASAP7_75t_R)
      3    2.9   95.4   61.1  975.3 ^ _089183_/Y (AOI21xp5_ASAP7_75t_R)
      1    0.5   36.1   16.8 1090.1 ^ _089223_/Y (OAI21xp5_ASAP7_75t_R)
                       26.2 1095.5   clock reconvergence pessimism
                      -35.3 1060.2   library setup time
                            -29.9   slack (VIOLATED)

The layer decode and pitch select take 177 ps (383.8 to 560.7 ps) through
gates with fanouts of 9 to 13. The multiply and add take the remaining
529 ps through 15 cells, seven of them full adder or majority cells, and in
lane 0 most are RVT (``FAx1_ASAP7_75t_R`` at 34 to 58 ps,
``AOI21xp5_ASAP7_75t_R`` at 61 ps with a 95 ps slew). The clocks cost
another 23 ps. ``issue_layer`` is clocked at 315.5 ps, behind a BUFx4 leaf
(``clkbuf_leaf_95``, 37.6 ps) and an issue gate that drives 30 registers
directly, while the index register is clocked at 266.3 ps early plus 26.2 ps
of reconvergence pessimism.

The fitting lever is a restructure. Base and swizzle mode are already
selected a stage early, and the pitch can be selected the same way, from the
layer that the replicator issues, into a pitch register beside
``issue_layer``. The inputs of ``issue_layer`` have +314.6 ps of setup slack,
so the 177 ps select fits there. A faster leaf for the issue gate, or
lane 0's adder cells in SLVT, would each recover part of the 30 ps, but
neither alone leaves margin, and 24 endpoints of the class lie under +30 ps.

Combine rows into the tile store flags
--------------------------------------

================================================= ===================================== ========
Startpoint                                        Endpoint                              Slack
================================================= ===================================== ========
``g_bank[4].u_bank.u_combine.g_row[0].pixels[2]`` ``...u_tile_store.slot_draining[23]`` -27.3 ps
``g_bank[4].u_bank.u_combine.g_row[0].pixels[2]`` ``...u_tile_store.slot_draining[7]``  -21.7 ps
``g_bank[4].u_bank.u_combine.g_row[0].pixels[2]`` ``...u_tile_store.slot_draining[5]``  -18.5 ps
================================================= ===================================== ========

A row's pixels decide whether the rows are empty, which enables the flush
drain (``drain_all``) for all 32 slots. The drain then picks the lowest
candidate slot and sets its draining flag. The worst path has 16 cells::

      7    4.1   54.4  107.5  417.9 ^ g_bank[4].u_bank.u_combine.g_row[0].pixels[2]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)
      5    4.1   38.1   55.1  472.9 ^ _069337_/Y (AND4x2_ASAP7_75t_L)
     32   18.3   86.1   80.6  570.8 v _069592_/Y (OR4x2_ASAP7_75t_SL)
      2    2.5   93.4   61.8  827.8 v _072909_/Y (AOI221xp5_ASAP7_75t_R)
      4    4.2  202.6  122.9  950.7 ^ _072911_/Y (OAI211xp5_ASAP7_75t_R)
      1    1.0   55.1   50.4 1001.0 v _079419_/Y (INVxp67_ASAP7_75t_R)
      4    2.7   17.4   47.5 1048.6 v _079420_/Y (AND2x4_ASAP7_75t_R)
      1    0.6   34.4   24.6 1097.2 v _079474_/Y (AOI221xp5_ASAP7_75t_L)
                            -27.3   slack (VIOLATED)

Only bank 4 fails. The same path in bank 1 meets at +4.2 ps and in bank 2 at
+24.8 ps, and within 30 ps of failing there are 19 to 23 endpoints of this
class in each of the three banks. In bank 1 the slot pick is built from
``OAI221xp5_ASAP7_75t_SL`` cells at 14 to 50 ps. In bank 4 an
``OAI211xp5_ASAP7_75t_R`` drives four loads with a 203 ps slew and takes
123 ps, and the RVT inverter behind it adds 50 ps. The launching register is
slow in every bank (107.5 ps clock to output on an RVT SDFHx2 with fanout 7,
128.6 ps in bank 1 on an SDFHx1), and the row-empty signal reaches the 32
slots through one OR4x2 with fanout 32 at 80.6 ps. The clocks cost 18.4 ps
(launch at 310.4 ps, capture at 265.6 ps early plus 26.4 ps of reconvergence
pessimism).

Sizing and Vt fit this class. Upsizing the OAI211 and moving the RVT cells of
bank 4's slot pick and the ``pixels`` registers to SLVT should recover well
over 30 ps, because bank 1 already shows the faster build of the same logic.
The class is marginal in three banks, so a restructure is the lasting fix.
A row-empty flag registered from the rows' next state, without a cycle of
latency, takes the slow ``pixels`` register and the row-empty decode (the
AND4 and its inverter, 72 ps) off the path.

Address unit add
----------------

==================================== ======================================== ========
Startpoint                           Endpoint                                 Slack
==================================== ======================================== ========
``g_lane[1].u_addr_unit.index[3]``   ``g_lane[1].u_addr_unit.out_line[28]``   -14.2 ps
``g_lane[1].u_addr_unit.index[3]``   ``g_lane[1].u_addr_unit.out_line[29]``   -11.4 ps
``g_lane[0].u_addr_unit.index[5]``   ``g_lane[0].u_addr_unit.out_line[34]``   -4.7 ps
==================================== ======================================== ========

The path is the swizzle and the 34-bit add of the layer base to the index.
It has 29 cells, almost all SLVT, and no cell after the register takes more
than 45.5 ps::

      3    2.4   40.6   74.4  382.4 v g_lane[1].u_addr_unit.index[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      2    1.9   26.1   45.7  428.1 v _088974_/Y (OR3x1_ASAP7_75t_L)
      2    1.0   56.9   24.4  685.9 ^ _089036_/CON (FAx1_ASAP7_75t_SL)
      1    0.7   40.7   24.2  739.3 ^ _089051_/Y (MAJIxp5_ASAP7_75t_SL)
      1    1.2   57.0   26.2  892.1 ^ _089065_/CON (FAx1_ASAP7_75t_SL)
      5    3.7   27.4   36.9 1004.0 ^ _089074_/Y (MAJx2_ASAP7_75t_SL)
      1    0.5   29.5   30.6 1074.0 ^ _089081_/Y (XOR2xp5_ASAP7_75t_L)
                            -14.2   slack (VIOLATED)

The time is in depth: a carry chain of about 20 stages (full adder,
majority and AOI or OAI cells) at 10 to 37 ps each. Vt has little left to
give, so the lever is a restructure, a faster adder for
``index_base + swizzled``. The upper ten bits of the base only take a carry,
which a carry select can precompute. The clocks cost 17.3 ps here
(``index`` at 308.0 ps, ``out_line`` at 264.5 ps early plus 26.2 ps of
reconvergence pessimism), and paths from ``out_line`` have +527.1 ps of
setup slack, so delaying the address gate's clock by about 20 ps would also
close the class. Any clock move must be checked for hold at FF first, where
the block has +6.3 ps.

Near misses
-----------

A second run at SS listed every endpoint under +30 ps (``GRADE_SLACK_PS=30``).
The failing classes grow to 24, 61 and 17 endpoints, and these classes
follow:

================= ====== =========== ===============================================================
Class             Listed Worst slack Typical start and end
================= ====== =========== ===============================================================
clock_gate        18     +8.2 ps     ``u_fifo.read_slot`` to the combine pixel gates' ``ENA``
fifo_combine      1      +11.3 ps    ``u_fifo.read_slot`` to ``u_combine...first_reg``
queue_flags       5      +19.4 ps    ``g_bank[4]...u_evict_queue.head_data[138]`` to ``slot_draining``
port              3      +22.7 ps    ``u_flush_ctl.status_busy`` to the port
register_pitch    1      +26.7 ps    ``u_regs.g_layer[*].pitch_q`` to ``u_addr_unit.index``
macro_in          2      +28.7 ps    ``u_tile_store.p4_valid`` to the line macros' ``addr_in``
================= ====== =========== ===============================================================

The worst clock gate path (evict queue head into a slot gate of bank 7)
carries two hold buffers (``BUFx2_ASAP7_75t_R`` at 31.8 ps and
``HB1xp67_ASAP7_75t_R`` at 41.7 ps) and a 68 ps ``NOR5xp2``, and it is the
only class with notable wire, 53.8 ps in all. The same run at FF listed
38,895 hold endpoints under +30 ps, and the grouping refused 7,283 of them
(chiefly combine colors into the eviction queue), as it must for endpoints
that no class takes. Hold near misses were not classified further.

Cross-check at 943 ps
---------------------

The same session at 943 ps (``GRADE_PERIOD_PS=943 GRADE_RUNS=func:SS``)
gives +80.08 ps of setup slack at SS, against sign-off's +80.07 ps for
release 1.1, a difference of +0.01 ps. Hold at SS is +21.81 ps against
+21.79 ps, and hold at FF is +6.32 ps in both. The shift mode's setup slack
at SS is +5,284.7 ps here against sign-off's +5,282.1 ps. That 2.6 ps gap on
a port path was not traced.

Checks
------

``make grade-classes-fault`` feeds the grouping a line cut short after the
endpoint, which ends it with exit 2 ("cannot parse"), and an endpoint from
``u_quad_in`` into ``u_apb``, which it lists in an ``unclassified`` row and
ends with exit 1. A missing SPEF, a mode other than func or shift, and a
session without ``CORE_PERIOD_PS`` each stop the timing session with exit 1.
The five worst paths of the two worst classes, trimmed to the data path
cells and the clock pins, are kept in
``runs/excerpts/speed_grade_start_paths.txt``.

Nothing here was changed in the layout, and no sign-off run was made. The
levers above are read from the reports and were not tried.
