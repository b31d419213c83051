Tozeur-FDC interface
====================

This document says what is seen at the ports of ``fdc`` and in its
configuration registers, cycle by cycle where it matters. The testbench and the
reference model are written from it. It is written for ``LANES`` = 4, the
value that is built.

It describes releases 1.1 to 1.5. Release 1.1 adds the output ceiling and
its CEILING packet to release 1.0. In release 1.0 the packet type 0x06 is an
unknown type, every output pixel is clamped to 255, and the ceiling registers
do not exist. Release 1.2 is the 160 MHz grade of release 1.1 and behaves as
release 1.1 does. Release 1.3 (the 160 MHz grade) and release 1.4 (revisions
A and B at 140 MHz) blank the output after a metrology reset until a complete
stripe set becomes active (see Output ceiling and Resets), and behave alike.
Releases 1.0, 1.1 and 1.2 do not blank: after a metrology reset they go on
with the reset set. Release 1.5 is release 1.4 with its pixel scan chains
re-stitched: its ports and its function are release 1.4's, and wherever the
text names release 1.4 it holds for release 1.5 too. Where the releases differ, the text names them, and
everything else is the same in all of them.

Ports
-----

======================  =====  ==============  ==========  ===================================================
Port                    Dir    Width           Clock       Meaning
======================  =====  ==============  ==========  ===================================================
``pix_clk``             in     1                           pixel clock, 140 MHz, 160 MHz in the grade
``pix_rst_n``           in     1               async       pixel reset, active low
``met_clk``             in     1                           metrology clock, 62.5 MHz, asynchronous to pix_clk
``met_rst_n``           in     1               async       metrology reset, active low
``pix_in_valid``        in     1               pix_clk     input beat present
``pix_in_sos``          in     1               pix_clk     first beat of a stripe
``pix_in_eos``          in     1               pix_clk     last beat of a stripe
``pix_in_data``         in     8*LANES         pix_clk     LANES pixels, lane k in bits 8k+7:8k
``pix_out_valid``       out    1               pix_clk     output beat present
``pix_out_sos``         out    1               pix_clk     first output beat of a stripe
``pix_out_eos``         out    1               pix_clk     last output beat of a stripe
``pix_out_data``        out    8*LANES         pix_clk     LANES pixels, lane k in bits 8k+7:8k
``met_tvalid``          in     1               met_clk     AXI4-Stream valid
``met_tready``          out    1               met_clk     AXI4-Stream ready
``met_tdata``           in     32              met_clk     AXI4-Stream data
``met_tlast``           in     1               met_clk     last word of a packet
``scan_en``             in     1               either      scan shift enable, 0 in functional mode
``scan_mode``           in     1               static      test mode, 0 in functional mode
``scan_in``             in     8               either      scan chain inputs, chain 7 on met_clk
``scan_out``            out    8               either      scan chain outputs
======================  =====  ==============  ==========  ===================================================

Every output is driven from a register or from a register through a few
gates, never from an input.

Pixel streams
-------------

A beat is a ``pix_clk`` cycle with ``pix_in_valid`` high. Beat ``c`` of a row
(0 to 255) carries pixels ``x = 4c + k`` for lanes ``k`` = 0 to 3, so a row is
1,024 pixels wide and pixel 0 is at the west end. A stripe is ``R`` whole rows,
``R`` of 1 or more, sent row after row. Its first beat carries ``pix_in_sos``
and its last beat, column 255 of row ``R - 1``, carries ``pix_in_eos``. Idle
cycles (``pix_in_valid`` low) may fall anywhere, inside rows or between them.
There is no back-pressure.

The output stream has the same format. Each stripe gives exactly ``R x 256``
output beats, row after row, with ``pix_out_sos`` on beat (0, 0) and
``pix_out_eos`` on beat (R-1, 255). The markers are low on every other beat
and whenever ``pix_out_valid`` is low. ``pix_out_data`` is not specified while
``pix_out_valid`` is low.

Stripe states
~~~~~~~~~~~~~

The pixel side is in one of three states.

=========  ===================================================================  ===================================
State      Beats                                                                Leaves
=========  ===================================================================  ===================================
idle       ignored unless ``pix_in_sos`` is high; such a beat is beat (0, 0)    to stripe, on a beat with sos
stripe     counted as the next beat; ``pix_in_sos`` is ignored                  to flush, on eos at column 255
flush      ignored, ``pix_in_sos`` included                                     to idle after 513 cycles
=========  ===================================================================  ===================================

``pix_in_eos`` counts only on column 255. On any other column it is ignored and
the stripe goes on. After reset the pixel side is idle.

The flush stands in for the two rows below the stripe. If the eos beat is in
cycle ``t``, the flush occupies cycles ``t+1`` to ``t+513``. A beat with
``pix_in_sos`` in cycle ``t+513`` or later starts the next stripe. Beats in
cycles ``t+1`` to ``t+512`` are lost, and a stripe whose sos beat is lost is
not started: its later beats are ignored until the next beat with sos.

Output pixel value
~~~~~~~~~~~~~~~~~~

Let ``p(y, x)`` be the input pixel of the stripe at row ``y`` and column
``x``, with both coordinates clamped into the stripe (``y`` to 0..R-1, ``x`` to
0..1023), which replicates the edge pixels. Output pixel (r, x) is made from
six sums of the 5x5 neighbourhood, one for each distance class of a radially
symmetric kernel:

=====  ========================  ======  ==============================================================
Sum    Offsets (dy, dx)          Terms   Coefficient
=====  ========================  ======  ==============================================================
S0     (0, 0)                    1       k0, kernel word bits 9:0
S1     (0, ±1), (±1, 0)          4       k1, bits 19:10
S2     (±1, ±1)                  4       k2, bits 29:20
S3     (0, ±2), (±2, 0)          4       k3, bits 39:30
S4     (±1, ±2), (±2, ±1)        8       k4, bits 49:40
S5     (±2, ±2)                  4       k5, bits 59:50
=====  ========================  ======  ==============================================================

The coefficients are signed 10-bit numbers in units of 1/256, so a kernel with
``k0 = 256`` and the rest 0 passes the image unchanged. With
``acc = S0*k0 + S1*k1 + ... + S5*k5``, the output pixel is

``out = clamp((acc + 128) >>> 8, 0, ceiling)``

where ``>>>`` is an arithmetic shift (rounding half up) and ``ceiling`` is
the output ceiling of the stripe (see Output ceiling). With a ceiling of 255
this is release 1.0's output, bit for bit.

The kernel word is read from address ``{bank, class mod 64}`` of the kernel
store, where ``bank`` is the active kernel bank and ``class`` is the focus
class of pixel (r, x).

Focus class
~~~~~~~~~~~

The active height tile holds two grid rows, upper ``U[0..255]`` and lower
``L[0..255]``, of signed 16-bit heights. Grid point ``c`` lies at pixel
``x = 4c``, and point 256 is taken equal to point 255. For pixel
``x = 4c + k``, in output row ``r``:

==========================================================  ======================================
Step                                                        Range
==========================================================  ======================================
``U1 = U[min(c+1, 255)]``, ``L1 = L[min(c+1, 255)]``        signed 16 bits
``hu = 4*U[c] + k*(U1 - U[c])``                             signed, scale 4
``hl = 4*L[c] + k*(L1 - L[c])``                             signed, scale 4
``a(0) = 0``, ``a(r+1) = min(a(r) + row_step, 65536)``      0 to 65,536
``wy = a(r) >>> 8``                                         0 to 256
``hv = 256*hu + wy*(hl - hu)``                              signed, scale 1,024
``h = (hv + 512) >>> 10``                                   signed, height units
``d = h - focal``                                           signed
``q = (d*scale + 2048) >>> 12``                             signed
``class = clamp(q, -32, 31)``                               -32 to 31
==========================================================  ======================================

``focal`` (signed 16 bits), ``scale`` (unsigned 16 bits, in 1/4096 class per
height unit) and ``row_step`` (unsigned 16 bits, in 1/65536 of the grid
interval per row) come from the active stripe set. The kernel index is the
class in 6-bit two's complement.

Output ceiling
~~~~~~~~~~~~~~

Every output beat of a stripe is clamped to the ceiling of the set that was
active when the stripe started. This holds for every row, the flush rows
included, and also for the last beats of a stripe that leave the block after
the next stripe has started and its set has become active. The ceiling is 8
bits wide, so a ceiling of 0 makes every pixel of the stripe 0, and 255 leaves
the pixels as they are. A stripe that starts with no complete pending set
keeps the active ceiling, like the rest of the set.

Inside the block each output beat takes the active ceiling in its completion
cycle ``E``, the cycle in which it also takes its kernel word, and the ceiling
is applied in the output register, as the beat goes to the pins in cycle
``E + 9``. The first output beat of a stripe is completed at least 513 cycles
after the stripe starts (rows 0 and 1 give no output), and the last beat of
the stripe before it is completed no later than that start. So every beat
between its completion and the output register is of one stripe, and the
ceiling register holds that stripe's ceiling.

In releases 1.3 and 1.4 a metrology reset sets the active ceiling to 0, and the
pending ceiling to 255 as before. From the reset until a complete stripe set
becomes active at a stripe start, every output pixel is 0. The first complete
set lifts the blank with its own ceiling, which is 255 where no CEILING packet
was sent after the reset. The lift follows the rule above: the last beats of
the blanked stripe leave as 0 after the set has swapped in, and every beat of
the new stripe takes the new ceiling. Beats completed near the reset itself
are covered in Resets. In releases 1.1 and 1.2 the active ceiling is 255
after a metrology reset, and the output goes on unclamped with the reset set,
as it does in release 1.0, which has no ceiling.

Output timing and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Output beat (r, c) is complete when the block has the input beat to its east
and two rows down. We call the cycle in which that happens its completion
cycle ``E``:

* for ``c < 255``, the cycle in which beat (r+2, c+1) is on the input pins;
* for ``c = 255``, the cycle after the one in which beat (r+2, 255) is on the
  input pins. The east edge is replicated, so the column does not wait for the
  next row.

For rows ``r+2 >= R`` the flush supplies the beats: beat (R, j) stands in
cycle ``t+1+j`` and beat (R+1, j) in cycle ``t+257+j``, with ``t`` the cycle of
the eos beat, so the last completion cycle is ``t+513``.

Output beat (r, c) is on the output pins in cycle ``E + 9``, always. With a
continuous input stream this is 522 cycles after input beat (r, c). Where every
row takes ``T`` cycles (256 beats and ``T - 256`` idle cycles at the end of
the row), it is ``2T + 10`` cycles for every row but the last two, which the
flush completes sooner, within the formatter's limit of two rows plus 12
cycles. Idle cycles inside a row move the completion of the beats behind them
and add to their latency in the same way, so a run of more than 2 idle cycles
between beats c and c + 1 of a row takes beat c of the row two above past the
formatter's limit.

Output beats leave at most one per cycle and in order. The stated throughput,
4 pixels per cycle or 560 Mpixel/s at 140 MHz, is reached with a continuous
input stream. The 160 MHz grade behaves the same cycle for cycle at every
port, and gives 640 Mpixel/s.

Metrology stream
----------------

The metrology stream is an AXI4-Stream slave on ``met_clk``. A word is
transferred in a cycle with ``met_tvalid`` and ``met_tready`` high. Words form
packets that end with ``met_tlast``. The first word of a packet is its header:

============  ==============================================================
Header bits   Field
============  ==============================================================
31:24         type
23:16         address (kernel packets only)
15:0          length, the number of payload words that follow
============  ==============================================================

=========  ========  ==========  ===================================================================
Type       Code      Capacity    Payload word i
=========  ========  ==========  ===================================================================
FOCAL      0x01      1           bits 15:0, signed focal-plane offset of the pending set
SCALE      0x02      1           bits 15:0 class scale, bits 31:16 row step, of the pending set
BANK       0x03      1           bits 1:0, kernel bank of the pending set
KERNEL     0x04      512         pairs: word 2j has kernel bits 31:0, word 2j+1 bits 59:32 in 27:0
TILE       0x05      256         bits 15:0 upper grid point i, bits 31:16 lower grid point i
CEILING    0x06      1           bits 7:0, output ceiling of the pending set
=========  ========  ==========  ===================================================================

Pair ``j`` of a kernel packet writes kernel address ``(address + j) mod 256``,
that is bank ``address[7:6]``, index ``address[5:0]`` and on. Bits 31:28 of the
second word are ignored and bits 63:60 of a stored kernel word are 0.

A payload word is used only if its index is below both the header's length and
the type's capacity. ``met_tlast`` ends the packet on any word, the header
included, and the next word is a header. So a packet shorter than its header
says ends at its ``met_tlast`` with the words before it used, and the words of
a longer one beyond the length are discarded. A kernel pair cut short by
``met_tlast`` or by the length is dropped. A packet of unknown type is
discarded up to its ``met_tlast``. Unused header and payload bits are ignored.

``met_tready`` is low while the metrology side is in reset and while the
command FIFO is full. The FIFO holds 8 commands. Each used payload word of a
FOCAL, SCALE, BANK, CEILING or TILE packet is one command, and each kernel pair
is one.
Headers and discarded words take no FIFO entry and are accepted at the stream
rate.

Stripe sets
-----------

The heights and configuration of one stripe form a stripe set. The pending
set is assembled from FOCAL, SCALE, BANK and CEILING packets and a TILE
packet. The
tile is written into the inactive height bank. The set becomes complete when
word 255 of a tile is written, and only then.

In the cycle in which a beat with ``pix_in_sos`` starts a stripe, a complete
pending set becomes active: the height banks swap, the focal offset, class
scale, row step, kernel bank and ceiling are copied to the active set, and the
pending
set is no longer complete. The pending registers keep their values, so a later
set only needs the packets whose values change, and its tile. A stripe that
starts with no complete pending set uses the active set unchanged. Every pixel
of a stripe uses the set that was active at its start.

Commands leave the FIFO in order, at most one per ``pix_clk`` cycle. A
command can leave from the third ``pix_clk`` edge after the ``met_clk`` edge
that accepts its last word (the fourth where that edge falls inside the
synchronizer's setup window), and one edge after the command ahead of it. A
set command takes effect as it leaves, so a stripe whose sos beat is sampled
at that edge or later takes the set that the command completes, and one
sampled earlier does not. A set command held at the head leaves at the second
edge after the one that samples the sos beat. ``met_tready`` is high again
from the second ``met_clk`` edge after a command leaves a full FIFO (the third
where that edge falls inside the synchronizer's setup window). A FOCAL,
SCALE, BANK, CEILING or TILE command waits at the head of the FIFO while the pending
set is complete, until the next stripe start. A kernel command waits at the
head until a cycle in which no lane reads the kernel store, and then writes
all LANES copies in the same cycle. The lanes read the kernel store for each
output beat, so during a continuous stripe the reads leave no free cycle
between the first output beat and the last. Free cycles are the first 513
completion cycles of every stripe (rows 0 and 1 give no output), every idle
input cycle, and all the time between stripes.

Order of the packets
~~~~~~~~~~~~~~~~~~~~

For stripe ``N + 1`` the metrology unit sends, after stripe ``N`` has started:
the kernel packets for a bank that is neither active nor pending, then the
FOCAL, SCALE, BANK and CEILING packets that change, then the tile. A reload of 64
kernels is 129 words, 2.06 us at the metrology rate or, at 140 MHz, 289
pixel cycles, and fits in the first 513 cycles of stripe ``N``. The tile is
257 words, 4.11 us or 576 pixel cycles at 140 MHz. The set is then complete
about 870 pixel cycles at 140 MHz after stripe ``N`` starts, which is within
the stripe and its flush for every stripe of two rows or more (at least 1,025
cycles). On the 160 MHz grade the same words take 330, 658 and about 990
pixel cycles, which leaves a two-row stripe about 34 cycles to spare, less
about 5 for each FOCAL, SCALE, BANK or CEILING packet. Shorter stripes repeat
the active set.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================================  ==========================================================================
Case                                                           Outcome
=============================================================  ==========================================================================
kernel write and kernel read on one SRAM in one cycle          never happens: the write waits for a cycle without a read
kernel write to the active bank                                written in a free cycle; each output pixel uses either the whole old or
                                                               the whole new kernel word, and which one is free
kernel write to the pending bank                               written in a free cycle; if that is before the set's stripe starts, every
                                                               pixel of the stripe uses the new word
height write to a bank whose tile waits for its swap           cannot happen: tile commands wait while the pending set is complete, and
                                                               after the swap they go to the other bank
stripe set sent while the previous one waits                   waits in the FIFO, then behind it in the stream with ``met_tready`` low
bank select before its reload has retired                      cannot happen: commands are in order and a kernel write retires before
                                                               the next command leaves the FIFO
stripe starting during the 513-cycle flush                     its sos beat is lost and the stripe is not started (see Stripe states)
``pix_in_eos`` in mid-row                                      ignored, the stripe goes on
``pix_in_sos`` in mid-stripe                                   ignored, the beat is an ordinary beat of the stripe
stripe start with no complete stripe set                       the stripe uses the active set unchanged
unknown packet type                                            discarded up to ``met_tlast``
packet shorter or longer than its header says                  shorter: ends at ``met_tlast``; longer: the extra words are discarded
tile cut short                                                 written as far as it went; the set is not complete
last beats of a stripe after the next set has become active    clamped to the ceiling of their own stripe's set
CEILING packet of length 0, or ended by ``met_tlast`` on its   no command; the pending ceiling keeps its value
header
CEILING packet longer than its header or than one word         word 0 is used, the rest are discarded
CEILING while the pending set is complete                      waits at the head of the FIFO until the next stripe start, like FOCAL
stripe start after a metrology reset, with no complete set     releases 1.3 and 1.4: every pixel of the stripe is 0. Releases 1.1, 1.2: the
since the reset                                                stripe uses the reset set (class 0, kernel address 0, ceiling 255), as in
                                                               release 1.0
metrology reset in mid-stripe                                  releases 1.3 and 1.4: every beat completed at or after the edge at which the reset
                                                               reaches the pixel side is 0, and the six beats before it leave with their
                                                               own set or as 0 (see Resets)
metrology reset in the cycle of a stripe start                 releases 1.3 and 1.4: every pixel of the new stripe is 0, whether its set swapped
                                                               in before the reset acted or not
first stripe start with a complete set after a metrology       releases 1.3 and 1.4: the blank lifts with the set's ceiling, 255 where no CEILING
reset                                                          was sent; the blanked stripe's last beats still leave as 0
pixel reset while the output is blank                          the blank stays, and a complete pending set still waits for the next
                                                               stripe start
=============================================================  ==========================================================================

Configuration registers
-----------------------

The block has no register interface. Its configuration is written only by
packets.

=======================  ======  =========================================  ===========================================================
Register                 Bits    Reset                                      Written by
=======================  ======  =========================================  ===========================================================
pending focal            16      0                                          FOCAL
pending scale            16      0                                          SCALE
pending row step         16      0                                          SCALE
pending kernel bank      2       0                                          BANK
pending ceiling          8       255                                        CEILING
pending complete         1       0                                          word 255 of TILE; cleared at the swap
active focal             16      0                                          swap
active scale             16      0                                          swap
active row step          16      0                                          swap
active kernel bank       2       0                                          swap
active ceiling           8       255 (releases 1.1, 1.2), 0 (1.3, 1.4)      swap
active height bank       1       0                                          swap (toggles); tiles go to the other bank
=======================  ======  =========================================  ===========================================================

The SRAM contents are not reset.

Resets
------

Each reset is asynchronous at its pin and acts synchronously inside, after two
flip-flops of its own clock, so that no register and no SRAM enable changes
between clock edges.

``pix_rst_n`` resets the pixel datapath alone: the stripe state (to idle), the
line buffers' pointers, the window, the classifier and the lanes. Counting
``pix_clk`` edges from the fall of the pin, the beat sampled at the second
edge is the last one that can be taken in, and it is lost with the rest. A
stripe start sampled at the first edge still swaps in a complete pending set,
and one sampled at the second edge does not. From
the third edge on, ``pix_out_valid`` is low and no beat is accepted, until
the pin rises. Where the fall lands inside the synchronizer's setup window,
each of these happens one edge later. Output beats in flight are lost. The
command path runs on: no metrology command is lost, tiles and configuration
are written, and kernel writes find free cycles. After the pin rises, the
beat on the pins at the third ``pix_clk`` edge is the first that is accepted
(the fourth where the rise falls inside the synchronizer's setup window), and
it must carry ``pix_in_sos`` to start a stripe.

``met_rst_n`` resets the command path: the packet decoder, both sides of the
FIFO, the pending and active sets and the write scheduler. The pixel-clock
part takes the reset through a synchronizer in ``pix_clk``. ``met_tready`` is
low from the second ``met_clk`` edge after the pin falls (the third where the
fall lands inside the synchronizer's setup window) until the second edge after
it rises, and a word accepted before it falls is lost with the rest. The first
word is accepted at the third edge after the rise. Commands not yet written are lost, and the active
set takes its reset values at once. The pixel stream is not interrupted.
Counting ``pix_clk`` edges from the fall of the pin, the reset reaches the
pixel side at the third edge, or at the fourth where the fall lands inside the
synchronizer's setup window. We say that a beat is completed at an edge when
its completion cycle ends at that edge.

In releases 1.1 and 1.2 a stripe in progress goes on with class 0, kernel
address 0 and ceiling 255 for every output beat whose completion cycle comes
both 16 completion cycles and 32 ``pix_clk`` cycles or more after the reset
reaches the pixel side. Beats completed earlier may use either set, and their
class and their ceiling are chosen separately: a beat completed in the 9
cycles before the reset reaches the pixel side can leave with its old set's
kernel word and a ceiling of 255.

In releases 1.3 and 1.4 every output beat completed at the edge at which the reset
reaches the pixel side, or later, leaves with every pixel 0, until a complete
set becomes active at a stripe start. A beat completed at one of the six edges
before it leaves either with its own set, that is its own kernel word, class
and ceiling together, or with every pixel 0. Beats completed earlier leave
with their own set. So no beat pairs a kernel word or class of the reset set
with the ceiling of the old set. For example, with the pin falling between
edges 0 and 1, the reset reaches the pixel side at edge 3, the beats completed
at edges 3 and later are 0, and those completed at edges -3 to 2 may be 0.

A reset must be held low for at least 8 cycles of its own clock, with both
clocks running: 57 ns for ``pix_rst_n`` and 128 ns for ``met_rst_n``. That
covers the synchronizer in each clock, which takes 3 cycles, and the deepest
pipeline to clear, which needs one edge once the reset acts. At power-up both
resets are held together, so in releases 1.3 and 1.4 the output is blank from power-up
until the first complete set becomes active. A pixel reset alone neither
blanks the output nor lifts the blank.

Test mode
---------

With ``scan_mode`` high every reset synchronizer, the pixel-clock copy of the
metrology reset included, is bypassed, so the reset pins act directly, at the
next edge of each clock that they reset, and the tester holds them high while
it shifts. ``scan_en`` high shifts the chains:
``scan_in[i]`` feeds chain ``i`` and chain ``i`` ends at ``scan_out[i]``.
Chains 0 to 6 are clocked by ``pix_clk`` and chain 7 by ``met_clk``. In
functional mode both inputs are 0 and ``scan_out`` is not specified. The
order and length of each chain are a layout's, not the interface's: each
hand-off of release 1.5 gives them in its chain file, and chain 7 (649
flops) sets the shift depth in every release.
