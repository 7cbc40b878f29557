Release 1.4 trials
==================

The spare islands were judged on two placements before closing, and the
same runs settled whether the placement stage may use HB cells as port and
design rule buffers. Each trial is a clone of the flow with the spare
islands and the revision wrapper, built from synthesis to the final
database. The synthesized netlist was the same in all four (MD5
981af23a...) and has 61,703 cells, 134 fewer than release 1.3's, because
the eight held tie cells change the mapping across the block.

Power is sign-off's ``power_mw`` on the workload at TT (``--only power``
under the 1.06 GHz configuration). Setup and hold are sign-off's at 833 ps
(``--only slack`` under the 1.2 GHz configuration), hold being the worst
over both modes and corners. Hold buffers are ``make hold-buffers``, the
clock figures ``make clock-report``, both on each final database.

======= ==== =========== ========= ========= ======== ============ ========== =========
Trial   Seed HB cells at Power     Setup, SS Hold     Hold buffers Skew at SS Macros
             placement   (mW)      (ps)      (ps)     (placement)  (ps)       ahead, SS
======= ==== =========== ========= ========= ======== ============ ========== =========
A       1    allowed     77.888    +32.9     +9.2     2,673 (382)  75.7       41.9 ps
B       1    barred      77.790    +40.3     +10.7    2,762 (0)    76.3       39.3 ps
C       2    allowed     78.155    +41.1     +9.6     1,944 (400)  78.2       36.5 ps
D       2    barred      78.115    +35.5     +9.3     1,230 (0)    64.8       38.5 ps
======= ==== =========== ========= ========= ======== ============ ========== =========

Release 1.3 read 77.894 mW, +47.4 ps, +10.8 ps, 1,577 hold buffers, 67.5
ps of skew and 43.6 ps at SS on its final database.

Islands
-------

Every trial passed ``make check-spares``: no spare moved, resized or
connected, the revision pairs 0.162 um apart, and the largest distance from
a design cell to an island 25.87 to 25.97 um. The worst placed setup at
833 ps was -3.4 to -40.7 ps (release 1.3: -9.6 ps), closed in every trial
by the clock tree stage's repair. Trial A's -40.7 ps lay on the APB
crossing into the ID read data, through the read multiplexer that now takes
the revision nets; the other trials read +84 to +119 ps there.

On the same seed, the islands and the new netlist cost no power against
release 1.3 (77.79 against 77.89 mW at seed 1) and 7 ps of setup at 833 ps.
Seed 2 reads 0.3 mW more than seed 1 in both placement settings, which is
the spread that release 1.3's placement changes showed, and is over the
78.1 mW goal by 0.015 mW. Seed 1 stays the release's seed.

Hold buffers and skew moved with the placement more than with the islands:
seed 2 took 1,230 hold buffers and 64.8 ps of skew, seed 1 2,762 and 76.3
ps. On seed 1, the tree stage's hold repair added 2,152 buffers, against
832 in release 1.3, most of them on tile store and skid buffer registers and
on the line macros' write data (449 macro buffers, against 44). Its macro
gates reached only 23.9 ps ahead of the register mean in the stage's own
estimate, against 35 ps designed: the walk up the tree takes the first tap
ahead of its target, and the wire from that tap to the gate then makes the
macros later than the tap's arrival suggests. The final clock report reads
39.3 ps at SS, inside the window.

A change that raised such a gate one more tap while its macros were late
was tried on trial B's placement, in the clock tree stage alone. It brought
the macros to 35.0 ps ahead, but the 16 gates hung on the trunk's second
level raised the tree's skew from 172/183 to 200/217 ps (the stage's
report), and the stage's hold repair put in 4,373 buffers instead of 2,110.
It was dropped.

HB cells at placement
---------------------

Release 1.3 let the placement stage use HB cells as port and design rule
buffers, because on one placement the placement without them drew 0.16 mW
more clock power. With the islands, both seeds read less power with HB
cells barred (0.098 mW less at seed 1, 0.040 mW at seed 2), and seed 1 kept
7.4 ps more setup at 833 ps. The reason held on neither placement, so HB
cells are barred again at placement and serve hold repair alone. The hold
buffer count reports placement's HB buffers as a class of their own, which
is now empty.

Trial B's flow is the release flow (commit c035ce2 and later), with place
seed 1 and HB cells barred.
