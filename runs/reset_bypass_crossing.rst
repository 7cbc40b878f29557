Reset crossing through the test-mode bypass
===========================================

The crossings check was run on the first stitched placement
(``build/flow/2_place.def``), with the functional and shift constraints as
committed and the crossing list of the sign-off configuration. The APB
handshake passed: 2 synchronized crossings for the request and the
acknowledge, and 2,212 qualified ones for the held address, direction, write
data, read data and error. The reset entry failed::

  FAIL  crossings    5 of 6 items passed, 158 s
        fail reset/rst_n: rst_n reaches g_bank[0].u_bank.u_combine.g_row[0].u_gate_row.u_icg.ENA,
        which is no flip-flop ... and 1582 more

Cause
-----

Each reset synchronizer ends in a bypass, ``rst_out_n = test_mode ? rst_in_n
: stage2``. Synthesis built the mux of ``u_core_reset_sync`` as one OA222 that
also holds the consensus term ``(rst_in_n | stage2)``::

  OA222x2 (.A1(!test_mode), .A2(rst_n), .B1(test_mode), .B2(!stage2_qn),
           .C1(rst_n), .C2(!stage2_qn))

With ``test_mode`` held at 0 the first term is constant, but the third still
passes the raw ``rst_n`` to the synchronized reset, and so to every clock
gate enable and register that it clears. The logic is correct, since the
consensus term never changes the output, but the structure is a
combinational path from an asynchronous pin around the synchronizer.

Barring OA222 in synthesis only moved the same form into an AO222, and
writing the mux as AND and OR gates in the RTL gave the OA222 again, so the
mapping cannot be trusted to keep a plain mux here.

Fix
---

The bypass is to be instantiated as kit cells inside ``rop_reset_sync``, as
the clock gate is in ``rop_clock_gate``: an INVx1 for ``!test_mode`` and an
AO22x1 with ``test_mode`` and ``rst_in_n`` on one term and ``!test_mode`` and
``stage2`` on the other. A scratch synthesis with that change kept both cells
in all three synchronizers, and ``rst_n`` then reached only ``stage1`` and the
AO22 term that ``test_mode`` switches off.

=============================== ================= =======================
Figure                          Bypass as RTL mux Bypass as kit cells
=============================== ================= =======================
Cells                           64,531            64,858
Raw rst_n loads                 stage1, OA222     stage1, AO22 (A2)
Reset crossing check            fails (1,585)     not yet run
=============================== ================= =======================

The RTL change and the cell models that the testbench needs for the two
cells are not made yet, so the reset entry stays open. The shift mode was
not searched, because the check takes it to shift scan chains only.
