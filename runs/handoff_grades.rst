Hand-off views of both speed grades
===================================

``make handoff`` now writes the constraints of both speed grades, 1.06 GHz
(``clk`` at 943 ps) and 1.2 GHz (833 ps), beside one set of timing models,
and ``make handoff-check`` compares every grade's SDC files with the
committed constraints at that grade's period. The rule before this change
gave its sessions no period of their own, so they would have taken the one
that the build exports, 833 ps, for files named as the 1.06 GHz grade's. That
rule was not run.

The runs below started from a copy of the libraries and flow folder of
release 1.1's release run (commit 5e48217). No stage of the flow was run:
make was given ``-o build/flow/5_final.odb``, with three layout threads::

  make -o build/flow/5_final.odb PNR_THREADS=3 handoff              (2 min 51 s)
  make -o build/flow/5_final.odb PNR_THREADS=3 handoff-check        (2 min 0 s)
  make -o build/flow/5_final.odb PNR_THREADS=3 handoff-check-fault  (16 s)

Timing models and the period
----------------------------

The SS model was written twice in sessions of its own, with
``CORE_PERIOD_PS`` at 943 and at 833. The two files differ in one figure
only, the minimum period of ``clk``:

=============================== ============ ============
Figure                          943 ps       833 ps
=============================== ============ ============
``clk`` minimum_period, rise    870.12024    870.12012
``clk`` minimum_period, fall    870.12024    870.12012
every other line                same         same
=============================== ============ ============

A difference of 0.12 fs matters to no parent, so one Liberty set is written,
at 943 ps. All three models are the same byte for byte as the release run's.
The TT and FF models were not written at 833 ps.

Note that the minimum period of ``clk`` in the SS model, 870.1 ps, lies above
the 1.2 GHz period. The release 1.1 database does not close at 833 ps, as
run record Release 1.1 at the 1.2 GHz grade found with sign-off's SPEF.

Constraints of each grade
-------------------------

The 1.06 GHz functional SDC differs from the release run's in 62 lines. The
``-max`` budgets of the 31 ``clk`` scan inputs and 31 ``clk`` scan outputs are
0.5 ps larger, because ``constraints/func.sdc`` now takes half of 943 ps as
471.5 ps where it gave 471 before. The 1.2 GHz functional SDC differs from the
1.06 GHz one in the ``clk`` period and in the same 62 budgets. The shift SDC
files of both grades are the same byte for byte as each other and as the
release run's.

``make handoff-check`` passed::

  grade              mode   figure        corner    committed       view  difference
  mangabey_rop       func   clk_period    SS          943.000    943.000      +0.000
  mangabey_rop       func   setup         SS           72.880     72.880      +0.000
  mangabey_rop       func   hold          FF            6.722      6.722      +0.000
  mangabey_rop       func   input_setup   SS          134.742    134.743      +0.001
  mangabey_rop       func   input_hold    FF            7.257      7.257      +0.000
  mangabey_rop       func   output_setup  SS          130.732    117.852     -12.880  (not gated)
  mangabey_rop       func   output_hold   FF           43.087     34.196      -8.891  (not gated)
  mangabey_rop       shift  clk_period    SS        10000.000  10000.000      +0.000
  mangabey_rop       shift  setup         SS         5275.281   5275.281      +0.000
  mangabey_rop       shift  hold          FF            6.722      6.722      +0.000
  mangabey_rop       shift  input_setup   SS         5275.281   5275.282      +0.001
  mangabey_rop       shift  input_hold    FF            7.257      7.257      +0.000
  mangabey_rop       shift  output_setup  SS         5499.889   5487.009     -12.880  (not gated)
  mangabey_rop       shift  output_hold   FF           43.087     34.196      -8.891  (not gated)
  mangabey_rop_1200  func   clk_period    SS          833.000    833.000      +0.000
  mangabey_rop_1200  func   setup         SS          -37.120    -37.120      +0.000
  mangabey_rop_1200  func   hold          FF            6.722      6.722      +0.000
  mangabey_rop_1200  func   input_setup   SS           24.742     24.743      +0.001
  mangabey_rop_1200  func   input_hold    FF            7.257      7.257      +0.000
  mangabey_rop_1200  func   output_setup  SS           20.732      7.852     -12.880  (not gated)
  mangabey_rop_1200  func   output_hold   FF           43.087     34.196      -8.891  (not gated)
  mangabey_rop_1200  shift  clk_period    SS        10000.000  10000.000      +0.000
  mangabey_rop_1200  shift  setup         SS         5275.281   5275.281      +0.000
  mangabey_rop_1200  shift  hold          FF            6.722      6.722      +0.000
  mangabey_rop_1200  shift  input_setup   SS         5275.281   5275.282      +0.001
  mangabey_rop_1200  shift  input_hold    FF            7.257      7.257      +0.000
  mangabey_rop_1200  shift  output_setup  SS         5499.889   5487.009     -12.880  (not gated)
  mangabey_rop_1200  shift  output_hold   FF           43.087     34.196      -8.891  (not gated)
  mangabey_rop (clk 943.000 ps): PASS
  mangabey_rop_1200 (clk 833.000 ps): PASS
  compare_slack: PASS (tolerance 1 ps)
  PASS pins: 645 signal pins in build/views/mangabey_rop_pins.txt, 645 in flow/pins_1_0.csv, 0 differ

The 1.06 GHz rows equal the release run's. The 1.2 GHz setup of -37.1 ps is
the flow's timer with the flow's SPEF, against -29.9 ps with sign-off's SPEF
in the earlier grade run. The check compares the views with the committed
constraints and does not ask for positive slack.

Fault runs
----------

``make handoff-check-fault`` edits the ``clk`` period of the 1.06 GHz
functional SDC to 833 ps and times it against the committed constraints at
943 ps, at SS only. The comparison failed as it must::

  error: mangabey_rop func clk_period at SS: differs by -110.000 ps
  error: mangabey_rop func setup at SS: differs by -110.000 ps
  error: mangabey_rop func input_setup at SS: differs by -109.999 ps
  mangabey_rop (clk 943.000 ps): FAIL
  compare_slack: FAIL (tolerance 1 ps)
  handoff-check-fault: PASS (a view at the wrong period found)

``make handoff-check`` was also run once with ``CHECK_VIEW_DIR`` on a copy of
the SDC files and pin list without ``mangabey_rop_1200_func.sdc``. The view
sessions stopped with ``error: build/missing_view/mangabey_rop_1200_func.sdc
not found``, every row of that grade and mode had no view figure, and the
rule ended ``mangabey_rop_1200 (clk 833.000 ps): FAIL`` and ``compare_slack:
FAIL``, with make's exit 2.

Not checked
-----------

- The TT and FF timing models were not compared between the two periods.
- The views were not read by a parent or by sign-off.
- ``make handoff`` was not run on a clean rebuild, only on the copied
  database, with make told not to remake the final stage.
