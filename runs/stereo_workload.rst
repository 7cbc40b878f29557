Stereo workload off the tile grid
=================================

The bench's workload run now draws a mesh of triangles whose inner vertices
are moved off the tile grid (Mangabey-ROP interface, section Throughput).
Until release 1.4 it drew two triangles in each 64 x 48-pixel rectangle of a
128 x 96-pixel eye buffer, so every edge but the diagonal lay on the tile
grid, and the block gave 934 quads per 1,000 cycles. On the mesh it gives
826, under the target of 900. This record gives the runs that found the
cause and why the target is left open.

Runs
----

All runs are ``make bench`` or ``make workload-stalls`` on release 1.5's RTL
(commit 16db4f1 and later), with the plusargs of the workload run changed
where the table says. Cycles are counted from the first acceptance to the
last.

==================================== ====== ======== ====== ===============
Workload                             Quads  Cycles   Beats  Quads per 1,000
==================================== ====== ======== ====== ===============
Mesh, vertices moved up to 12 pixels 26,054 31,516   26,895 826
Mesh, vertices moved up to 3 pixels  25,968 30,702   26,661 845
Mesh, vertices on the tile grid      25,344 27,139   25,500 933
==================================== ====== ======== ====== ===============

The link carries 1.03 beats a quad on the moved mesh and is busy on 85% of
the cycles, so it is not the limit. ``quad_ready`` is low with a quad
offered on 5,462 cycles.

Cause
-----

``make workload-stalls`` binds counters into the eight tile stores and sums
the cycles in which the head of an eviction queue waits, by cause:

.. code-block:: text

   evictions 52028, tiles completed 10667, slot conflicts 3352
   eviction queue head held, cycles summed over the banks:
     pipeline: 63553
     port: 8540
     draining: 47521
     start: 5093
     other_drain: 11712
     beat: 15360
     own_drain: 15356
   held on a draining slot per conflict: 14.2 cycles (start 1.5, other drain 3.5,
   own beat on the link 4.6, own reads 4.6)

A tile that two triangles share is left half covered in its slot by the
first triangle. Along the diagonal of a cell the second triangle reaches it
after about 128 other tiles of each layer, and along the cell edges after
several hundred, while a bank holds 32 slots for both layers. A later tile
of the same slot therefore often arrives first. Its line finds the slot held
(a conflict), the old tile drains, and the line waits at the head of the
eviction queue until the drain has read all four lines. The drain reads the
second pair of lines only after the first beat has left on the link, so the
queue is held for 14.2 cycles a conflict. The pipeline waits (one eviction
every two cycles) are the planned rate and cost no throughput on their own.
With the bank's input FIFO and eviction queue full behind a held head, the
crossbar's credit for that bank runs out and both copies of the following
quads wait.

Where every vertex lies on the tile grid the same mesh gives 933, as the
plan's derivation expects, because whole tiles complete at once and no slot
is held half covered.

Outcome
-------

The target of 900 stays and is listed as open in ``signoff/pending``, in
the README's table of targets and in the plan. Shortening the hold per
conflict needs either a second beat register per bank, so that a drain can
read all four lines without waiting for the link, or a replay that starts
before the drain has finished. The first would add about 300 registers a
bank (256 data bits, the address and the enables), while sign-off's
synthesized count of 61,715 is 285 under the cell goal of 62,000. The
second changes the tile store's pipeline, its bypasses and its Murphi
model. Neither was tried, so the figure each would give is not known.
