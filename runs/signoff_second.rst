Second whole sign-off run
=========================

After the second design review (DR10 to DR14 in the design review), the
flush request's edge detector was changed to reset armed, so that a request
still high when the clk domain leaves reset starts an empty flush. The block
was rebuilt from synthesis to GDS with ``make``, with the scripts of
``runs/eco_slew.rst`` unchanged, and the whole sign-off command ran once on
that database with the bench that holds the review's cases and the victim
order case, on eight cores and with ``--record``. It took 56 minutes and
ended SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt,
levels, faults and record not applicable. The report is kept in
``runs/excerpts/signoff_second.txt`` and its figures in ``runs/signoff.csv``.

Results
-------

==================================== ============================= ============
Figure                               Value                         Limit
==================================== ============================= ============
Setup slack, func, SS / TT / FF      +91.3 / +227.7 / +264.2 ps    >= 0
Hold slack, func, SS / TT / FF       +23.4 / +13.1 / +6.8 ps       >= 0
Hold slack, shift, FF                +5.3 ps                       >= 0
Clock latency (mean arrival, SS)     280 ps clk, 288 ps pclk       350 ps
Clock skew                           39.2 ps                       80 ps
Port registers from the mean         10.8 ps (func, SS)            47 ps
Clock slew at the registers, TT      34.4 ps                       60 ps
Worst data slew, SS                  265.1 ps                      320 ps
Synthesized cells                    72,902 (29,415 registers)     150,000
Placed cells (no fill or tap)        93,679
Utilization after routing            64.5%
Router and DRC markers               0 and 0
Static IR drop, VDD / VSS            2.80% / 2.07%                 3%
Power, workload at TT                90.1 mW (70.4 mW macros)
Lines and branches covered           100% and 100%
Mutants caught, all and control      30 of 30, 19 of 20            85%, 70%
Stereo workload                      915 quads per 1,000 cycles    900
Merged evictions, one bank           504 per 1,000 cycles          450 (bench)
==================================== ============================= ============

The flow's own timer gave +86.7 ps of setup and +7.0 ps of hold after the
ECO. The project's clock report on the same database gave 324.6 ps of
largest insertion and 45.4 ps of skew at SS (279.2 to 324.6 ps) and 9.4 ps
from the mean at the port registers. The report's skew is the spread of
all register arrivals, which is not how sign-off measures it, and both stay
under 80 ps. The previous database had 286.5 ps and 25.9 ps by the same
report. The tree differs with the new synthesis netlist (72,902 cells
against 72,359) and stays inside 350 ps.

Mutants
-------

Mutants 2 and 91, which survived the first run, are now caught by the merge
run, whose victim case compares each bank's beats between flushes with a
model of the bank's rows and slots. Mutant 102 (the line read enable of one
tile store forced on for a full evicted line) survives. By reading the RTL
it changes no output: the extra read happens only for a full line, whose
merge takes no stored pixel, and the beat registers load the line data only
in the cycle after a drain read, which never shares a cycle with an eviction
read. This reasoning has not been proved by a tool. The command's own
equivalence proof for this mutant, and its search for reads that no output
uses, both stopped at their time limits with empty logs, so it stays a
survivor.

Bench changes seen failing
--------------------------

Each new case was run against a scratch copy of the RTL with one fault put
in, which was not committed:

======================================================= =================================================
Fault                                                   Caught by
======================================================= =================================================
Request edge detector of the first release (request     test=reset_core, held request through a reset
resets high, must be seen low)
Combine row gate without the reset in its enable        test=reset_core, reset of idle banks
Eviction issue while another is at t+2                  test=conflict, replay order (RTL assertions, and
                                                        the drained tile never left)
Lane register sends without the second bank's credit    test=starve, lanes that move together
Swizzle mode 2 taking the wrong index bits              test=layers, worked addresses
Victim order faults (26 kinds, in each of the 8 banks)  test=merge, victim case
======================================================= =================================================

A fault that only changes the request register's reset value is not caught,
and cannot be, because the first cycle after reset overwrites that register
in both versions.

Not checked
-----------

- Paths and power that touch the SRAM macros rest on their typical-only
  views and are estimates. The IR drop rests on an estimated bump map.
- The RTL check proves all but 36 of 90,230 compare points, which rest on
  20,000 random cycles.
- DRC ran on 74 of the die's 368 windows, as the command does for a die of
  this size, with 110,265 markers in the 14 rules that stock blocks break,
  which are not judged.
- Crossings in shift mode were not searched by the command, and the test
  mode reset entry is taken on its reason.
