Mangabey-ROP interface
======================

Mangabey-ROP (top level ``mangabey_rop``) accepts shaded 2x2 quads, writes each
quad into every layer named by its layer mask, and sends the written pixels to
its L2 slice as 256-bit beats with byte enables. This document gives everything
that can be seen at the ports and in the registers. It is the reference for the
testbench and its reference model.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise. Outputs
come straight from flops, apart from ``scan_out`` in shift mode.

================== ===== ======= ======================================================
Port               Dir   Width   Function
================== ===== ======= ======================================================
clk                in    1       core clock, 1.06 GHz (943 ps) or 1.2 GHz (833 ps) by grade
rst_n              in    1       core reset, active low, asynchronous at the pin
pclk               in    1       APB clock, 200 MHz, asynchronous to clk
presetn            in    1       APB reset, active low, asynchronous at the pin
quad_valid         in    1       a quad is offered
quad_ready         out   1       the block accepts the offered quad
quad_color         in    128     RGBA8 colour of the four pixels
quad_coverage      in    4       one bit a pixel
quad_x             in    12      quad column
quad_y             in    12      quad row
quad_layer_mask    in    8       one bit a layer
l2_valid           out   1       a beat is on the link
l2_addr            out   35      beat address, byte address bits 39 to 5
l2_data            out   256     beat data
l2_byte_en         out   32      one enable a byte of l2_data
l2_credit          in    1       returns one credit
flush_req          in    1       a rising edge starts a flush
flush_done         out   1       one-cycle pulse at the end of a flush
status_busy        out   1       the block holds data
apb_psel           in    1       APB3, on pclk
apb_penable        in    1       APB3, on pclk
apb_pwrite         in    1       APB3, on pclk
apb_paddr          in    12      APB3, on pclk, byte address
apb_pwdata         in    32      APB3, on pclk
apb_prdata         out   32      APB3, on pclk
apb_pready         out   1       APB3, on pclk
apb_pslverr        out   1       APB3, on pclk
scan_en            in    1       scan shift enable, opens every clock gate
test_mode          in    1       bypasses the reset synchronizers
scan_in            in    32      scan chain inputs
scan_out           out   32      scan chain outputs, low in functional mode
================== ===== ======= ======================================================

``scan_en`` and ``test_mode`` are held low in functional operation. Scan chains
0 to 30 hold the ``clk`` registers and chain 31 holds the ``pclk`` registers.

Quad input
----------

A quad is transferred on every rising edge of ``clk`` at which ``quad_valid``
and ``quad_ready`` are both high. ``quad_valid`` may rise at any time and must
then stay high, with the payload unchanged, until the transfer. ``quad_ready``
may rise and fall whether or not a quad is offered.

The four pixels of a quad are numbered in Z order:

===== ============================ ===================
Pixel Position (pixel x, pixel y)  Colour bits
===== ============================ ===================
0     (2 quad_x, 2 quad_y)         quad_color[31:0]
1     (2 quad_x + 1, 2 quad_y)     quad_color[63:32]
2     (2 quad_x, 2 quad_y + 1)     quad_color[95:64]
3     (2 quad_x + 1, 2 quad_y + 1) quad_color[127:96]
===== ============================ ===================

Within a pixel's 32 bits, byte b (bits 8b+7 to 8b) is stored at byte offset b
of the pixel. Pixel p is written only where ``quad_coverage[p]`` is high.

Every layer L whose bit ``quad_layer_mask[L]`` is high receives the quad. A
quad with an empty layer mask or with no coverage is accepted and has no
effect on memory.

Addressing
----------

Addresses are 40-bit byte addresses. A tile is 4x4 pixels, 64 bytes. For a
quad at (``quad_x``, ``quad_y``) written into layer L:

=============== ===========================================================
Quantity        Value
=============== ===========================================================
tile_x          quad_x[11:1] (11 bits)
tile_y          quad_y[11:1] (11 bits)
quad index q    {quad_y[0], quad_x[0]}, so 0 to 3 in Z order
linear index I  tile_y x pitch[L] + tile_x (24 bits, no overflow)
tile address T  (base[L] + swizzle(swz[L], I)) mod 2^34, in 64-byte units
line address    {T, q} (36 bits), in 16-byte units
byte address    {T, q, p[1:0], b[1:0]} for byte b of pixel p
=============== ===========================================================

The swizzle modes replace the low bits of the linear index by their
exclusive or with the next higher bits. The bits above the replaced ones are
unchanged, so each mode maps every aligned group of 8, 16 or 32 indices onto
itself, one to one, and the surface keeps its tiles' order between groups:

==== =======================================================
swz  swizzle(swz, I)
==== =======================================================
0    I
1    I with bits [2:0] replaced by I[2:0] xor I[5:3]
2    I with bits [3:0] replaced by I[3:0] xor I[7:4]
3    I with bits [4:0] replaced by I[4:0] xor I[9:5]
==== =======================================================

The mapping is part of the block's contract with every unit that reads its
surfaces, and those units use the same four modes bit for bit. A surface of
``pitch[L]`` by H tiles has linear indices 0 to N - 1, with N = pitch x H, and
its tiles lie at base + 0 to base + N' - 1, where N' is N rounded up to a
multiple of 8, 16 or 32 tiles in mode 1, 2 or 3 (N itself in mode 0). Base and
pitch need no alignment for the mapping to be one to one; the surfaces of the
layers must not overlap over N' tiles each. Worked addresses, for base 0x100
(tiles), pitch 64 and tile (9, 3), so I = 3 x 64 + 9 = 201 = 0b11001001, and
quad (19, 7), which is quad index 3 of that tile:

==== ============================================== ======= ==================================
swz  swizzle(swz, 201)                              T       Byte address of the quad's pixel 0
==== ============================================== ======= ==================================
0    201                                            0x1C9   0x7270
1    [2:0] = 001 xor [5:3] 001 = 000, so 200        0x1C8   0x7230
2    [3:0] = 1001 xor [7:4] 1100 = 0101, so 197     0x1C5   0x7170
3    [4:0] = 01001 xor [9:5] 00110 = 01111, so 207  0x1CF   0x73F0
==== ============================================== ======= ==================================

The quad is combined and stored in one of eight banks, chosen from the tile
position and the layer:

``bank = {tile_x[1], tile_x[0], tile_y[0]} xor tile_x[4:2] xor tile_y[3:1] xor L``

Within the bank the tile occupies slot ``T[4:0] xor T[9:5]``. The bank and
slot are not visible at the ports. They matter only for throughput, since
tiles that meet in one slot drain early. A quad must lie inside each surface
that it writes (tile_x below pitch[L]), so a tile address of one layer maps
to one bank and one slot. A quad beyond the pitch aliases a tile of a later
row, and the order between such writes is free.

Layer surfaces must not overlap in memory. Where they do, the order of the
overlapping writes is free, so either colour may remain.

L2 write link
-------------

The block sends a beat on every rising edge of ``clk`` at which ``l2_valid``
is high. There is no ready signal. Every beat consumes one credit, and the
block sends only while it holds a credit. The credit count is 16 after
``rst_n`` ends. Every rising edge at which ``l2_credit`` is high returns one
credit. The L2 slice must never hold more than 16 credits' worth of beats
unreturned, and must never return more credits than it has received beats.
While ``rst_n`` is low, ``l2_credit`` is ignored and ``l2_valid`` is low.

A beat carries half a tile, 32 bytes:

============== =============================================================
Field          Value
============== =============================================================
l2_addr        {T, h}, where h is 0 for quads 0 and 1 and 1 for quads 2 and 3
l2_data        quad 2h in bits [127:0], quad 2h + 1 in bits [255:128]
l2_byte_en     bit 16k + 4p + b enables byte b of pixel p of the beat's quad k
============== =============================================================

Byte enables are set only for pixels that some accepted quad covered at that
address since the data last left the block. Bytes whose enable is low carry
no meaning. A beat with no enabled byte is never sent.

The same tile may be sent more than once, with the same or other enables,
before a flush: a tile leaves the block as soon as all 16 of its pixels are
covered in the tile store (lines still in a combine row do not count), and
also when a later tile needs its slot or a flush drains it. The beats of one
tile need not be adjacent, and beats of different tiles and banks interleave
in any order. Beats to one address carry each byte in the order of
acceptance of the quads that covered it.

The memory image that the L2 slice builds by writing each beat's enabled
bytes is the block's result. After ``flush_done`` every byte of it holds the
colour of the last accepted quad that covered that byte's pixel, for every
quad accepted before ``flush_done``. Bytes that no quad covered are never
written.

Flush and status
----------------

A flush starts at the first rising edge of ``clk`` at which ``flush_req`` is
sampled high after having been sampled low, or at the first rising edge at
which it is sampled at all after ``rst_n`` (see Resets), if it is high then. ``quad_ready``
is low from the second rising edge after that at the latest, and stays low
until ``flush_done``. The block then writes every quad that it has accepted
into L2: every combine row is evicted, every tile slot drains, and every
beat is sent. ``flush_done`` then pulses high for exactly one cycle, one to
eight cycles after the last beat of the flush, or at most 16 cycles after the
flush started where there was nothing to send. No beat is sent
between the last beat of the flush and ``flush_done``. Credit starvation
delays ``flush_done`` for as long as it lasts, with no time-out.

``flush_req`` must fall before the next flush can start. A flush request
held high after ``flush_done`` starts nothing. A rise of ``flush_req`` during
a flush is merged into it; if ``flush_req`` is then still high in the cycle
before ``flush_done``, one more flush starts after it. Quads offered during a
flush wait; ``quad_ready`` may be high again from the cycle of
``flush_done`` on. A quad accepted in the same cycle as ``flush_done`` or
later belongs to the next flush.

``status_busy`` is high while the block holds any accepted quad, row, slot or
beat that has not been sent, and during a flush. It is low from the cycle
after ``flush_done`` until the next quad is accepted, and low out of reset.

Configuration registers
-----------------------

The registers are reached through an APB3 slave with 32-bit data and a 12-bit
byte address, clocked by ``pclk``. An access takes the usual setup and access
phases, and the access phase lasts until ``apb_pready`` is high. Every access
takes wait states while it crosses to the ``clk`` domain and back, typically
six to eight ``pclk`` cycles at the nominal clocks. ``apb_prdata`` and
``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high, and
``apb_prdata`` is zero otherwise.

=================== ========= ====== =========== =====================================================
Offset              Name      Access Reset       Fields
=================== ========= ====== =========== =====================================================
0x000               ID        RO     0x524F5001  [31:8] block identifier, [7:0] revision
0x004               STATUS    RO     0x00001000  [0] busy, [1] flush in progress, [12:8] credits held
0x008               QUADS     RO     0           quads accepted since rst_n ended, modulo 2^32
0x00C               BEATS     RO     0           beats sent since rst_n ended, modulo 2^32
0x100 + 0x10 L      BASE_LO   RW     0           [31:0] base[31:0] of layer L (written value is held)
0x104 + 0x10 L      BASE_HI   RW     0           [1:0] base[33:32] of layer L
0x108 + 0x10 L      PITCH     RW     0           [11:0] pitch of layer L in tiles
0x10C + 0x10 L      SWIZZLE   RW     0           [1:0] swizzle mode of layer L
=================== ========= ====== =========== =====================================================

L runs from 0 to 7. Bits outside the fields read as zero and ignore writes.
In STATUS[12:8], the credits held, a credit leaves the count one cycle
before its beat is sent and returns to it one cycle after ``l2_credit``.
A write to BASE_LO only loads a hold register of that layer. A write to
BASE_HI sets base[L] to {written bits [1:0], hold register} in one step, so a
quad never sees half of a new base. A read of BASE_LO returns the low word of
the base in use, not the hold register. The hold registers reset to zero.

The revision field of ID, bits [7:0] (0x01), is driven by one tie cell per
bit, so that a metal-only change can re-code it. The other 24 bits are
constant.

Every write takes effect at once, whatever the block is doing, and never
waits for idle. Software changes a layer's registers only after
``flush_done``, or after ``rst_n``, with no quad offered since. A quad that
is in flight during such a write uses either the old or the new value.

An access completes with ``apb_pslverr`` high and has no effect when:

- its address is not in the table, including offsets that are not a multiple
  of four;
- it writes a read-only register;
- the ``clk`` domain is in reset (see below).

A read that errors returns zero.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain and the
``clk``-side half of the APB crossing. Each is synchronized into its domain by
two flops, so it acts two to three cycles after it changes at the pin. Both
resets must be applied at power-up. Afterwards each reset may be applied
alone, at any time. ``rst_n`` must be low for at least two ``clk`` cycles,
and ``presetn`` for at least three ``pclk`` cycles, so that the ``pclk`` half
of the APB crossing has been reset before the ``clk`` half leaves reset and
listens to it.

From the fourth rising edge of ``clk`` after ``rst_n`` falls until three
``clk`` cycles after it rises:

- ``quad_ready``, ``l2_valid``, ``flush_done`` and ``status_busy`` are low,
  and ``l2_credit`` and ``flush_req`` are ignored;
- every quad, row, slot and beat held is lost, with nothing sent;
- the registers return to their reset values;
- APB accesses complete normally, with ``apb_pslverr`` high and no effect.

The credit count is 16 again when the reset ends, so the L2 slice must reset
its side of the link with the block. ``flush_req`` is first sampled at the
fourth to fifth rising edge of ``clk`` after ``rst_n`` rises. A flush request
that is still high then starts a new flush. It has nothing to send, since the
reset discarded everything held, and it ends with ``flush_done`` like any
other, so a command front end that raised ``flush_req`` before the reset and
holds it until ``flush_done`` is answered and never left waiting. ``flush_req``
must then fall before the next flush, as always.

While ``presetn`` is low, and for three ``pclk`` cycles after it rises,
``apb_pready`` and ``apb_pslverr`` are low and the APB slave ignores its
inputs. An access in progress when ``presetn`` falls is abandoned: a write
in it may or may not take effect. The ``clk`` domain keeps working and keeps
its registers. An access may start at any ``pclk`` edge after ``presetn``
rises; one that starts within those three cycles completes normally after
them.

Test mode
---------

With ``test_mode`` high the reset synchronizers are bypassed, so ``rst_n``
and ``presetn`` act directly. With ``scan_en`` high every clock gate is open,
and ``scan_in[i]`` shifts through chain i to ``scan_out[i]`` on the rising
edge of the chain's clock. Shift is specified with both inputs high. Capture
(``test_mode`` high and ``scan_en`` low) is not a specified mode: the clock
gates then follow their functional enables. Chain lengths are given in the
integration notes.

Shift leaves every register with the value shifted into it, and functional
state is not recovered from that by itself: the crossbar and link credits, the
slot flags and the queue pointers keep what was shifted in. ``rst_n`` and
``presetn`` must therefore be applied after shift and before functional
operation.

Where requests meet
-------------------

====================================================== =========================================================================
Case                                                   Outcome
====================================================== =========================================================================
Two quads on one pixel of one layer, any spacing       The later accepted quad's colour is the one in memory after the flush
One quad on one pixel of two layers                    Two addresses, both written
Two quads on one pixel of two different layers         Two addresses, both written; the order between the layers is free
Overlapping layer surfaces                             Order free between the overlapping writes
A quad hits a line that is being evicted               The quad starts a new row; its pixels overwrite the evicted ones in the tile
A line evicted into a tile that is draining            The line waits until the drain has read the tile, and starts a new tile
A line evicted into a slot held by another tile        The other tile is sent first
Beats of two banks                                     Order free between banks; one beat a cycle at most
Beats of one address                                   Each byte in the order of acceptance of the quads that covered it
Flush against quads offered                            Offered quads wait until flush_done
Flush against credit starvation                        The flush waits for credits with no time-out
APB write against traffic                              Takes effect at once; a quad in flight sees the old or the new value
APB write of BASE_LO, quads, then BASE_HI              Quads between the two writes use the old base in full
APB access while rst_n is low                          Completes with apb_pslverr and no effect
rst_n alone in mid-traffic                             All held data lost; APB keeps working; credits restart at 16
rst_n alone while banks hold data and are idle         All held data lost all the same; the next flush sends nothing from before it
rst_n alone during a flush, flush_req held high        The reset ends the flush unsent; the held request starts a new, empty flush
Copies of one quad while a target bank has no credit   Both copies wait and leave together; later quads stay behind them
presetn alone in mid-access                            That access is abandoned; the clk domain and its registers are unaffected
====================================================== =========================================================================

Throughput
----------

The block accepts one quad a cycle with one or two layers, and one quad every
ceil(k/2) cycles with k layers. The L2 link carries one beat a cycle, which
is one full quad written into two layers, so the link bounds the sustained
rate.

The stereo workload of the testbench's run is two eye buffers of 384 x 256
pixels covered by a mesh of 64-pixel cells whose inner vertices are moved off
the tile grid by up to 12 pixels, two triangles a cell, each rasterized tile
by tile with the quads of a tile in Z order, every quad into layers 0 and 1
and offered every cycle, each credit returned 8 cycles after its beat; the
figure is the quads accepted over the cycles from the first acceptance to the
last. The block sustains 0.826 quads a cycle on it, under the 0.9 that the
requirements ask. A tile that two triangles share waits half covered in its
slot, and when a later tile needs that slot the line that found it waits at
the head of its bank's eviction queue until the old tile has drained. The
crossbar then stalls the quads behind it. The link is not the limit there,
since it carries 1.03 beats a quad. With the vertices left on the tile grid
(plusarg ``shift=0``) the figure is 0.933.
