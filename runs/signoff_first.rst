First whole sign-off run
========================

The whole sign-off command ran once on the third finished database (the one
with buffers behind the scan outputs, ``runs/final_first.rst``), with the
bench as it stood at the start of the run and four cores. It took 96
minutes. The verdict was SIGNOFF FAIL, with 24 checks passed and five
failed: gatesim, power, ir, electrical and record. The report's opening
lines are kept in ``runs/excerpts/signoff_first.txt``.

Results
-------

==================================== ========================== ============
Figure                               Value                      Limit
==================================== ========================== ============
Setup slack, func, SS                +56.9 ps                   >= 0
Setup slack, func, TT / FF           +222.1 / +273.2 ps         >= 0
Hold slack, func, SS / TT / FF       +16.5 / +10.3 / +6.9 ps    >= 0
Hold slack, shift, FF                +3.6 ps                    >= 0
Clock latency (mean arrival, SS)     259 ps                     350 ps
Clock skew                           26.7 ps                    80 ps
Port registers from the mean         13.4 ps                    30 ps
Clock slew at the registers, TT      35.5 ps                    60 ps
Synthesized cells                    72,359                     150,000
Placed cells (no fill or tap)        91,254
Utilization after routing            64.1%
Router and DRC markers               0 and 0
Lines and branches covered           100% and 100%
Mutants caught, all and control      29 of 30, 18 of 20         26, 14
Stereo workload                      915 quads per 1,000 cycles 900
==================================== ========================== ============

Failures and causes
-------------------

gatesim failed on the routed netlist in every run from every start, at the
start of a flush::

  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL
       cycle 3843 time 3623478: quad_ready high during a flush

The synthesized netlist passed all twelve runs. The bench changed its clk
inputs on the clock edge, and in zero-delay simulation of the routed netlist
those changes raced the clock tree. With the inputs changed 200 ps after the
edge, a later run of gatesim alone (``build/so_gates_power``) passed 24 of 24
on the same database. Power and IR drop failed only because the workload run
on the routed netlist failed the same way, and were run again with gatesim.

electrical failed on slew at SS, in both modes, on the scan enable tree::

  fail slew/func/SS: 31 pins over; worst
       g_bank[0].u_bank.u_tile_store.slot_draining[0]$_SDFF_PP0_/SE 0.3227 ns (at most 0.32)

The flow's timer held scan_en and test_mode constant by case analysis, so
its repair never saw their trees. The ECO stage now counts and repairs slew
with that case analysis lifted (``runs/eco_slew.rst``).

record failed because no ``runs/signoff.csv`` existed yet.

Notes
-----

- The equivalence check (equiv) proved the routed netlist against the
  synthesized one. The RTL check (rtl) proved all but 36 of 90,230 compare
  points, and those 36 (the address units' index registers, behind the
  multiplier) rest on 20,000 random cycles.
- DRC ran on 74 of the die's 368 windows, as the command does for a die of
  this size, and found nothing outside the 14 rules that stock blocks break
  (110,743 such markers, not judged).
- Paths that touch the SRAM macros rest on their typical-only views with a
  10% derate and are estimates.
- The surviving mutants are 2 and 91 in the combine rows' victim order and
  102 in the tile store's line read enable, which is believed to change no
  output.
- Crossings in shift mode were not searched by the command, and the test
  mode reset entry is taken on its reason.

Later runs on the rebuilt database
----------------------------------

After the scan enable fix (``runs/eco_slew.rst``) the flow was rebuilt from
the floorplan, and slack, electrical, routing and DRC were run alone on the
new database with ``--record``, which wrote ``runs/signoff.csv``. Slack passed
36 of 36 (setup +22.7 ps, hold +6.1 ps), routing 6 of 6 with no open or
short, and DRC 3 of 3 on 74 of 368 windows. Electrical showed only the two
pending slew rows, which nothing failed under any more and which were then
removed. Record failed because the file did not exist when the run started.
The lines are kept in ``runs/excerpts/signoff_rebuilt.txt``. Gatesim, power,
IR drop, LVS, clocks and the other checks have not been run on this
database.
