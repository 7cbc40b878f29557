Port trace against release 1.1
==============================

The port trace runs every bench run of ``design.json`` on two builds and
compares each value change at the block's ports, cycle by cycle. The
reference was the current RTL with the queue swapped for release 1.0's, so a
change outside the queue that moved a port by a cycle was in both traces and
passed. The reference is now every file of ``rtl/`` at commit 5e48217
(release 1.1), read with ``git archive`` into the build folder and compiled
in the order of that commit's ``design.json``, with the current testbench,
cell and macro models and trace module. The current RTL is the same as
release 1.1's file for file, so the comparison is expected to pass until the
RTL changes.

Runs
----

All runs were made from an empty ``build/ports`` with one thread a build::

   make -j 2 PORTS_THREADS=1 port-trace
   make -j 2 --output-sync=target PORTS_THREADS=1 port-trace-fault port-trace-flush-fault

The fault copies are the current RTL with one file patched in the build
folder. ``port-trace-fault`` delays the queue's full flag by a cycle, and
``port-trace-flush-fault`` adds one register stage on ``flush_done`` in the
flush control, outside the queues. A fault target passes only when the
comparison fails with a difference, and for the flush fault only when the
first difference is on ``flush_done``.

=========================== ============ ========= ========================== ===========================================
Target                      Clk cycles   Changes   Differences                First difference
=========================== ============ ========= ========================== ===========================================
``port-trace``              103,976      757,329   0 in 12 runs               none
``port-trace-fault``        103,976      757,329   359,512 in 11 of 12 runs   test=workload, 577,588 ps, ``l2_addr``
``port-trace-flush-fault``  103,976      757,329   364,746 in 12 of 12 runs   test=workload, 3,638,566 ps, ``flush_done``
=========================== ============ ========= ========================== ===========================================

Of the port value changes, 510,161 are on ports other than ``clk`` and
``pclk``. The last lines were::

   port trace: PASS (current equals release 1.1 at every port)
   port-trace: PASS (comparison 11 s)

   port trace: FAIL (359512 differences, first in test=workload at 577588 ps on l2_addr)
   port-trace-fault: PASS (late full seen at the ports)

   port trace: FAIL (364746 differences, first in test=workload at 3638566 ps on flush_done)
   port-trace-flush-fault: PASS (late flush_done seen at the ports)

In every run of the flush fault the first difference is ``flush_done``,
high in release 1.1 and still low in the fault copy, which raises it a cycle
later. Every bench run of that copy still ended in BENCH PASS, so the bench's
own checks do not catch a one-cycle delay of ``flush_done``, and the port
trace does. With the late full flag, 10 of the 12 bench runs failed, and
test=overdraw gave equal traces.

The fault target was also seen to fail on bad inputs, with the trial traces
replaced by hand. With the current RTL's traces the comparison passed (exit
0) and the target failed. With one trace removed the comparison could not
run (exit 2) and the target failed. With the late full
flag's traces the comparison failed first on ``l2_addr`` and the target
failed, since the difference was not on ``flush_done``.

A clone of depth 1 stops at the extraction with::

   port trace: commit 5e48217f5ad80f4f3057449fe9dee0945d42dd39 (release 1.1) is not in this repository
   port trace: the clone is shallow; fetch the commit or the full history (git fetch --unshallow)

After the fetch that ``.ci/run`` now makes in a shallow checkout, the same
clone extracted all 20 files.

Build time
----------

Most of each build's compile time lies in one function, the bench's
main initial block, which becomes a coroutine of about 64,000 lines of C++.
That file alone took 307 s at -Os and 28 s at -O0, so the trace builds are
now compiled at -O0. The runs take longer, and the traces and difference
counts are the same as at -Os.

======================================== =============== =============== ===============
Step (make -j 2, one thread a build)     Release 1.0     Release 1.1,    Release 1.1,
                                         queue, -Os      -Os             -O0
======================================== =============== =============== ===============
``port-trace``, two builds               not run         429 s           124 s
Fault step                               359 s           420 s           116 s
Build, one                               328 s           389 to 409 s    75 to 83 s
Twelve runs, one build                   not timed       7 to 9 s        19 to 29 s
======================================== =============== =============== ===============

The 1.0 fault step ran only the late full flag, with the reference build
already made, beside the 1.1 fault step at -Os. Its ``port-trace`` was timed
only with ``make -j 1 PORTS_THREADS=3``, at 654 s. The 1.1 fault step now
builds two copies side by side and reuses the release traces of
``port-trace``.

Not covered
-----------

CI's own settings (``make -j 2`` with two threads a build) and ``make ci``
as a whole were not run, and the shallow-checkout fetch was run alone, not
through ``.ci/run``. The trace covers only the twelve bench runs of
``design.json`` at the bench period. While the current RTL equals release
1.1's, the pass shows the build and comparison working, not that a change
keeps the ports.
