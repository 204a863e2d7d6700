Genipa-BSD block specification
==============================

Genipa-BSD (level and top module ``jxl_bsd``) decides the VarDCT block
sizes of a JPEG XL encoder, one 64x64 tile at a time. The transform engine
on the west side sends every tile ten times, once for each transform type.
The block quantizes and prices every candidate varblock, keeps the best
tiling found so far, and sends the winning quantized coefficients and one
decision word per varblock east to the entropy coder. It is one flat ASAP7
block clocked at 1.0 GHz, with six ``fakeram_256x128`` macros and about
48,000 placed cells.

The reference model (``model/bsd_model.py``) implements every rule of this
document. Where this text and the model disagree, the disagreement is a bug
in one of them and must be resolved here first.

Tiles, positions and types
--------------------------

A tile holds 64 positions, one for each 8x8 block. Positions are numbered
in Z order: bit 0 of the position is bit 0 of x, bit 1 is bit 0 of y, bit 2
is bit 1 of x, and so on. Position 0 is the top-left block.

A varblock is an aligned rectangle of positions. Its anchor is its
top-left position, which is also its lowest position in Z order. Every
transform type has a code, a level and a shape. A type's name here gives
its width before its height in pixels. JPEG XL names its transforms height
by width, so the last column gives the JPEG XL transform that each code
stands for.

====  =======  =====  ======  ==============================  =========
code  type     level  shape   positions (anchor ``a``)        JPEG XL
====  =======  =====  ======  ==============================  =========
0     8x8      --     square  ``a``                           DCT
1     16x8     8      wide    ``a, a+1``                      DCT8X16
2     8x16     8      tall    ``a, a+2``                      DCT16X8
3     16x16    8      square  ``a .. a+3``                    DCT16X16
4     32x16    16     wide    ``a .. a+7``                    DCT16X32
5     16x32    16     tall    ``a .. a+3, a+8 .. a+11``       DCT32X16
6     32x32    16     square  ``a .. a+15``                   DCT32X32
7     64x32    32     wide    ``a .. a+31``                   DCT32X64
8     32x64    32     tall    ``a .. a+15, a+32 .. a+47``     DCT64X32
9     64x64    32     square  ``a .. a+63``                   DCT64X64
====  =======  =====  ======  ==============================  =========

For level ``N`` let ``s`` be the number of positions in an NxN square
(1, 4 and 16 for N = 8, 16 and 32). A square of size 2N at anchor ``a``
(``a`` a multiple of ``4s``) has four quadrants, each an NxN square,
with anchors ``a`` (Q0, top left), ``a+s`` (Q1, top right), ``a+2s``
(Q2, bottom left) and ``a+3s`` (Q3, bottom right). The wide rectangles of
the level cover Q0 with Q1 (anchor ``a``) and Q2 with Q3 (anchor ``a+2s``).
The tall rectangles cover Q0 with Q2 (anchor ``a``) and Q1 with Q3 (anchor
``a+s``).

Layers
------

A tile is sent as ten layers, in type order 0 to 9. Layer ``t`` covers the
tile with the regions of type ``t``, sent in increasing order of their
anchors. A region of ``k`` positions has ``64k`` coefficients. Coefficient
``i`` of a region belongs to the region's ``(i div 64)``-th position in Z
order, in slot ``(i mod 64) div 8`` and element ``i mod 8`` of that slot. A
layer therefore has exactly 4,096 coefficients.

The coefficient stream carries ``LANES`` coefficients a beat, coefficient
``j`` of the beat in lane ``j``. A layer takes ``ceil(4096 / LANES)``
beats. When ``LANES`` does not divide 4,096, the lanes of the last beat
beyond the layer's end are padding: their values are ignored and the next
layer starts in lane 0. Every beat of layer ``t`` carries ``tuser = t``, and
the last beat of each layer carries ``tlast = 1``. ``LANES`` is a parameter
of the RTL (3 to 6) and is 3 in this implementation. A layer then takes
1,366 beats, and its last beat carries one coefficient, in lane 0.

Every region is quantized with one reciprocal step, the step of its anchor
position, and the decision word of a winning varblock carries that same
step.

Quantization and cost
---------------------

For a coefficient ``c`` (16-bit two's complement) of a region whose anchor
step is ``r`` (unsigned Q4.12, so the value is ``r / 4096``):

1. ``x = c * r``, a signed product with 12 fraction bits.
2. ``m = |x|``. The integer part is ``m div 4096`` and the fraction
   ``f = m mod 4096``.
3. Rounding is half away from zero: ``u = m div 4096 + (1 if f >= 2048
   else 0)``.
4. ``q = sign(x) * min(u, 2047)``. This is the quantized coefficient,
   stored and sent as 16-bit two's complement.
5. The residual magnitude in units of 1/4096 is ``e = f`` when ``f < 2048``
   and ``e = 4096 - f`` otherwise. The residual is taken before
   saturation, so it never exceeds one half.
6. ``d = e div 16`` is the residual's top eight fraction bits (0 to 128).
7. The rate is ``rate[n]`` with ``n`` the bit length of ``min(u, 2047)``
   (0 for zero, 11 at most).
8. The distortion term is ``p = d * d * weight[t]``, in units of 1/65,536 of
   an eighth of a bit.

The cost of a region of type ``t`` is::

    cost = min(1048575, bias[t] + sum(rate) + floor(sum(p) / 65536))

The sums run over all the region's coefficients. No term is rounded or
saturated before the block's sum is complete, so the result does not depend
on ``LANES``. Costs are unsigned 20-bit numbers in eighths of a bit.

The tables are ``rate[0..11]``, ``weight[0..9]`` and ``bias[0..9]``, each
entry 8 bits unsigned. They are programmed over APB (see the interface
specification). ``sat(x)`` below means ``min(x, 1048575)``.

Decision rule
-------------

The block keeps one tiling of the tile and the cost ``C(Q)`` of the current
tiling inside every aligned square ``Q``. The layers are merged as they
arrive.

* Layer 0 forms the starting tiling: every position is an 8x8 varblock, and
  ``C`` of each position is its 8x8 cost.
* The two rectangle layers of level N are decided together, square by
  square, once both have been priced. For a square of size 2N with
  quadrant costs ``c0 .. c3``, wide costs ``W0, W1`` and tall costs
  ``T0, T1``:

  - ``h0 = W0`` if ``W0 < sat(c0+c1)``, else ``sat(c0+c1)``, and the top
    wide rectangle wins exactly in the first case. ``h1`` follows from
    ``W1`` and ``sat(c2+c3)`` alike.
  - ``g0 = T0`` if ``T0 < sat(c0+c2)``, else ``sat(c0+c2)``, and the left
    tall rectangle wins exactly in the first case. ``g1`` follows from
    ``T1`` and ``sat(c1+c3)`` alike.
  - The wide partition costs ``PW = sat(h0+h1)`` and the tall partition
    ``PT = sat(g0+g1)``. The tall partition is taken when ``PT < PW``,
    otherwise the wide partition. Within the partition taken, exactly the
    rectangles that won replace the tiling of their quadrants. The square's
    cost becomes ``B = min(PW, PT)``.
* The square layer of size 2N follows. A square ``S`` replaces the tiling
  inside its region when ``S < B``, and its cost becomes ``min(S, B)``.

Every replacement therefore happens only when the larger transform costs
strictly less than the best tiling of its parts that the block has priced.
A wide and a tall rectangle never both win in one square.

Merge unit
----------

The merge unit applies the decision rule as the block costs arrive from
the accumulators, one cost at a time and in layer order. Every decision
is a merge, one operation of the form::

    S = sat(A + P)
    win = K < S
    R = K if win, else S

``A`` is the base, ``P`` the presummed cost of the base's partners and
``K`` the candidate. ``R`` and ``win`` are registered at the end of the
cycle in the merge register. ``A`` is either an operand held in a register
or ``R`` of the previous merge, taken through the bypass. The path from the
merge register through the bypass select, the saturating add, the compare
and the select back to the merge register is the merge loop, and it closes
in one clk cycle. A merge issues in every cycle that has one.

The sum and the compare run side by side, so the compare never waits for
the sum. ``K < A + P`` holds exactly when ``A + P + ~K`` reaches 2^20. One
carry-save row reduces the three operands to a sum vector and a carry
vector, and the compare is the carry of the row's top column ORed with the
carry out of a parallel-prefix tree over the two vectors. A second
parallel-prefix tree forms ``A + P`` and its carry out, which selects
1,048,575 for ``S`` on overflow. An overflowed sum is larger than every
candidate, but the rule lets no candidate win against ``S`` = 1,048,575
when the candidate is 1,048,575 itself, so ``win`` is the compare ANDed
with ``K`` below the maximum. That term is decoded from the candidate
register, outside the loop. Both trees are Kogge-Stone networks over 20
bits (Lindkvist and Andersson, "Techniques for Fast CMOS-based Conditional
Sum Adders", sections 4 and 6, on prefix structures for carries and
conditional sums).

At SS the loop has 945 ps for clock to output and logic, after the 30 ps
setup uncertainty and about 25 ps of setup time. Its path is the merge
register, the bypass select, the carry-save row, the carry tree, the win
term and its fanout to the 20 selects, and the select, about a dozen cells
of 20 to 100 ps each at SS. After the clock trees were built in the first
run of this merge unit (run cts-m1), the path took 711 ps from clock pin
to D pin and had 211 ps of slack. The routed figures are in the run record
"One-cycle merge loop".

All lanes feed one block at a time, so the costs of a layer arrive at least
``floor(64 / LANES)`` cycles apart (21 at ``LANES`` = 3, and 10 at
``LANES`` = 6 against the nine cycles of a rectangle decision). Each cost is handled as follows.

==============================  ===============================================
cost                            action
==============================  ===============================================
8x8                             written with type 0 at its position, and a
                                copy job for the position
wide rectangle                  held in the wide store (two per square), and a
                                copy job from ``I`` to the draining buffer
first tall rectangle of its     held in the tall register
square
second tall rectangle           the square's rectangle decision, below
square                          one merge: ``A`` is ``B`` read at its anchor,
                                ``P`` is 0, ``K`` is the square's cost. The
                                square is written and copied when it wins.
==============================  ===============================================

The rectangle decision of a square of size 2N issues six merges in
consecutive cycles. Cycle 0 is the cycle in which the second tall cost
``T1`` arrives and is captured. Its quadrant costs ``c0 .. c3`` are read
from the register file on four ports in cycle 1, together with the type at
``a`` and the two wide costs ``W0`` and ``W1`` from the wide store. The
operands of each merge are loaded at the end of the cycle before it. The
first tall cost ``T0`` comes from the tall register.

=====  ===========  ================  ==========  ==========  ===========
cycle  result       ``A``             ``P``       ``K``       ``win``
=====  ===========  ================  ==========  ==========  ===========
2      ``g0``       ``c0``            ``c2``      ``T0``      left tall
3      ``g1``       ``c1``            ``c3``      ``T1``      right tall
4      ``PT``       bypass ``g1``     ``g0``      1,048,575   never
5      ``h0``       ``c0``            ``c1``      ``W0``      top wide
6      ``h1``       ``c2``            ``c3``      ``W1``      bottom wide
7      ``B``        bypass ``h1``     ``h0``      ``PT``      tall taken
=====  ===========  ================  ==========  ==========  ===========

The partner operand of cycle 4 is loaded from the merge register at the
end of cycle 3 (``g0``), and that of cycle 7 at the end of cycle 6
(``h0``). ``PT`` is copied from the merge register into the partition
register at the end of cycle 5, and from there into the candidate operand
at the end of cycle 6. Each ``win`` is kept in a flag of its own.

Each partition sum depends on the merge of the cycle before, so it takes
its base through the bypass. Every square of every level uses the bypass
twice, which gives 42 bypassed merges in every tile (16 squares at level
8, four at level 16 and one at level 32). In the last merge ``win`` is
``PT < PW``, so a tie takes the wide partition as the rule requires. The
register file is written in cycle 8. ``B`` and the decided type go to
``a``, and a zero cost with the rectangle's type goes to the second anchor
when the second rectangle of the partition taken wins. The copy jobs are
loaded in cycle 8 and offered from cycle 9, with the sources given in the
table of copies below. A square merge reads in cycle 1, merges in cycle 2
and writes in cycle 3.

The register file is read only in cycle 1 of a cost and written only in
the last cycle of its decision. A cost arrives only when the previous one
has written and its copy jobs have been accepted, so a read never meets a
pending write. The merge unit asserts both.

The register file is 64 entries of 24 bits in flops, one clock gate to an
entry, kept as its own module so that the floorplan can fence it. A write
opens the gate of its entry, and a clk reset opens every gate so that the
type fields clear. Each read port decodes its address into 64 one-hot
selects, shared by its 24 bits, and forms each bit as an AND-OR over the
entries. ASAP7 has no multiplexer cell, and the binary multiplexer trees
that synthesis built from an indexed read took twice the cells (run record
"Area and power recovery").

Tile buffers
------------

The block has three tile buffers of 4,096 coefficients. Each buffer is two
``fakeram_256x128`` macros. A buffer word holds eight coefficients, element
``e`` in bits ``16e+15 .. 16e``. The word address is ``{position, slot}``
(nine bits). Its bit 0 selects the macro, and bits 8 to 1 are the macro
address, so a buffer can move two words a cycle.

The incoming buffer ``I`` takes the quantized coefficients of the 8x8
layer, the tall layers and the squares. The other two buffers take turns as
the best-so-far buffer, which holds the current tiling's coefficients, and
the draining buffer, whose finished tile is sent out on ``wc_``. While the
draining buffer is empty before the end of a tile, it holds the wide layer
of the current level, which the packer writes there directly. The two
buffers share one write port for these writes and for the copies into the
best-so-far buffer. The two never meet, because a wide layer's beats end
before its rectangle decision starts a copy, and the copies of the
previous level have finished in its layer gap. An assertion checks that a
wide write never meets a drain read, a copy into the best-so-far buffer or
a copy read of the draining buffer.

Copies move two words a cycle and start only after the region's last word
has been written. They are:

========================  ========================  =====================
when                      what                      from, to
========================  ========================  =====================
every region of layer 0   the region                I to best
rectangle decision, tall  each winning tall region  I to best
rectangle decision, wide  each winning wide region  draining to best
square ``S < B``          the square                I to best
========================  ========================  =====================

Each wide region still takes its copy job in the copy engine, with no
read and no write, so the layer gap after a wide layer keeps the length
that it had when the region was copied from ``I``. At most
256 + 3 x 768 = 2,560 copy cycles fall in one tile, and no macro is enabled
in a cycle without a write, a copy read or a drain read. Copies share the
macros of ``I`` with incoming writes, which take precedence.

The ``fakeram_256x128`` macro has one typical Liberty view, which the flow
and sign-off use at SS and FF as well. To cover the missing corners the
macros carry a cell-delay derate of 0.90 early and 1.10 late, twice the 5%
that the cells carry on top of their own slow and fast views. The 10% is
the sign-off rule for instances that have only a typical view and is not a
characterized spread. It scales the macros' delays, while their setup and
hold times stay typical at every corner. Every figure that rests on the
macro's view is therefore an estimate: the setup and hold slack of paths
into and out of the macros at each corner, the macros' share of the power,
and the IR drop, which also assumes 3 mW a macro.

Layer and tile gaps
-------------------

``coef_tready`` is low from the beat after the last beat of a layer until
that layer's last merge is done and every copy it started has finished.
The copy of a layer's last region always falls in its gap, so a gap also
holds up to that region's copy cycles: 4 after layer 0, 8, 16 and 16 at
level 8, 32, 64 and 64 at level 16, and 128, 256 and 256 at level 32. With
both input streams and both outputs ready, and apart from the waits for
the drain and the walker named below, the next layer's first beat moves
after the last beat of a layer by those copy cycles plus 19 cycles after
layers 0, 1, 4 and 7, 21 after layers 3 and 6, 26 after layers 2, 5 and 8,
and 31 after layer 9. A tall or square layer whose last region takes no
copy ends its gap one cycle earlier. The wide layers
(1, 4 and 7) always take their copy job, with or without data, so their
gaps always hold 8, 32 and 128 copy cycles. Section "Throughput" bounds
the tile. Each level sends its wide layer before its tall layer, so the
wide writes into the draining buffer end before any rectangle decision
of the level copies out of it. Two gaps wait for more:

* After layer 0 the gap also waits until the drain has read the previous
  tile's last word from the draining buffer, because layer 1 needs it. Only
  the few words held in the output stage can then still wait on ``wc_``.
* After layer 9 comes the tile gap. It also waits until the decision walker
  has sent the previous tile's last decision. Then the best-so-far buffer
  becomes the draining buffer, the drained buffer becomes the next
  best-so-far buffer, the type map is copied for the walker, and the field
  bank of the finished tile passes to the walker.

The block is then between tiles. It raises ``coef_tready`` only when the
field bank for the next tile holds all 64 steps. A pending table commit
is applied before the tile's first beat, without a cycle of its own and
without holding ``coef_tready`` low (section "Tables and commit"). The block is
also between tiles after reset.

Quantization field
------------------

The field stream sends 64 steps a tile, in position order, with ``tlast``
on the 64th. The block has two banks of 64 steps, used by alternate tiles.
A bank takes the field of a new tile only when it is free: before its first
use after reset, or once the walker has sent ``dec_tlast`` for the tile that
used it. ``qf_tready`` is low while no bank is free. A field can therefore
arrive up to one tile ahead of its coefficients.

Each of the 128 step words has a clock gate of its own, which opens only in
the cycle that writes the word, so the 2,048 step flops are not clocked
while they hold. The lane port and the walker port each register their bank
and address, decode the address into 64 one-hot selects shared by both
banks and all 16 bits, and read in the next cycle through an AND-OR over
the words.

Decisions and winning coefficients
----------------------------------

After the tile gap the decision walker visits positions 0 to 63 of the
finished tile's type map in order, skipping positions covered by an earlier
varblock. Each position it stops at is the anchor of a varblock, and it
sends one decision word:

=======  =================================
bits     field
=======  =================================
3:0      type code
9:4      anchor position
15:10    zero
31:16    step of the anchor position
=======  =================================

``dec_tlast`` marks the tile's last varblock.

The drain sends the finished tile on ``wc_``, one 128-bit word a beat, in
the walker's varblock order. Within a varblock its positions go in Z order,
each with slots 0 to 7. A tile is 512 words, and ``wc_tlast`` marks the
last. Element ``e`` of a word is bits ``16e+15 .. 16e``.

Tables and commit
-----------------

APB writes fill shadow tables. Writing 1 to ``CTRL.COMMIT`` requests a
commit, which copies every shadow entry into the active tables. The copy
takes effect at the end of the first clk cycle in which the request is
pending and the next tile's first beat has not yet moved: while the block
is between tiles, while it opens the tile, and in layer 0 up to the edge
on which the first beat moves, which is then priced with the new tables.
A request that becomes pending after that edge waits for the next tile.
``CTRL.COMMIT`` reads 1 from the request until the copy is done. A tile is priced entirely with
the tables that were active when its first beat was accepted.

Errors
------

Internal counters define layers and tiles. A beat whose ``coef_tuser``
differs from the expected layer sets ``STATUS.TUSER_ERR``. A beat whose
``coef_tlast`` differs from the expected end of layer sets
``STATUS.TLAST_ERR``. A step whose ``qf_tlast`` differs from the 64th step
sets ``STATUS.QF_TLAST_ERR``. The bits are sticky, and the data path goes
on as the counters say.

Clocks and resets
-----------------

======  ======  ===================  ================================
clock   port    period               reset
======  ======  ===================  ================================
clk     clk     1.0 ns               ``rst_n``, active low
pclk    pclk    10 ns, asynchronous  ``presetn``, active low
======  ======  ===================  ================================

Each reset is synchronized in its own domain and is synchronous at every
flop, because no ASAP7 scan flop has an asynchronous reset. Each reset
must stay asserted for at least four pclk periods (40 ns). That length lets
the pclk side see a clk reset through its two-flop synchronizer.

A clk reset alone empties the pipeline, the buffers and the field banks,
restores the default tables (shadow and active), clears ``STATUS`` and
``TILES``, and leaves the block between tiles, expecting a tile start on
both input streams. The drain and the decision walker are then idle and
count as finished, so the first gap after layer 0 does not wait for them,
and nothing is sent on ``wc_`` or ``dec_`` before the first tile gap. While it lasts, every stream is not ready or not valid,
and APB accesses to clk-domain registers complete with ``PSLVERR``. An
access that was in flight when it began completes either with the data it
read or with ``PSLVERR``. The APB bridge sees the clk reset state up to
three pclk cycles late, so an access that it takes in the first three pclk
cycles after ``rst_n`` rises can still complete with ``PSLVERR``. The transform engine must restart both of its
streams with ``rst_n``.

A pclk reset alone returns the APB bridge to idle and holds ``PREADY`` low
from the third pclk edge after ``presetn`` falls to the third edge after it
rises, so an access in flight can still complete at the first two edges
after the fall. The clk domain is not reset. A write that was in flight
may or may not take effect. The bridge takes an access set up in the first
two pclk cycles after ``presetn`` rises at the third edge, decides it on
the clk reset state as it then sees it, and completes it with up to four
extra wait states.

Resets of both domains together act as each alone.

Crossings
---------

The APB bridge in the pclk domain and the registers in the clk domain
exchange held data by a four-phase request and acknowledge handshake. Each
side samples the other's flag through a two-flop synchronizer. The held
address, write data and read data registers are not reset, so a read that
completes after a clk reset began returns the value it read. The clk side
serves a request only after it has seen the request flag low since its own
reset ended, so a request raised before a clk reset is never served twice.
The pclk side raises a new request only when it sees the acknowledge low,
and its acknowledge synchronizer resets to 1, so after a pclk reset it
waits for the clk side to finish. The clk domain's reset state reaches the
pclk side through a two-flop synchronizer.

Every crossing is constrained by ``set_max_delay 1.0`` with
``-ignore_clock_latency`` and its hold check cut.

Scan
----

In ``shift`` mode ``scan_en`` is 1 and clk and pclk both run at 10 ns.
Nine chains (``scan_in[8:0]`` to ``scan_out[8:0]``) are stitched by
location after placement, and the clock-tree stage reorders each chain so
that the flops of one clock net follow one another (run record "Hold
repair at the clock tree"). Chains 0 to 7 split the clk flops into eight
stripes of equal count from west to east, and chain 8 holds the pclk
domain. No chain mixes clocks or holds more than 1,200 flops. The block
has 8,826 flops, 8,758 of them on clk (run record "Scan chains"), which
seven chains of 1,200 cannot hold, so the plan's eight chains became nine.
Each chain starts and ends at the south edge. A synchronizer's first stage
always stands right before its second stage in its chain. ASAP7's scan
flop has only an inverted output, so each link of a chain inverts. Clock gates are ICG cells whose test
enable is ``scan_en``. The RTL declares the scan ports and ties
``scan_out`` low until the chains are stitched.

Floorplan
---------

The block is a square. Its core is sized for 52% starting utilization with
the macros counted, from the cell area of the synthesized netlist. The
synthesis of release 1.1 at ``LANES`` = 3 gives 6,343 um2 of cells and the
macros 8,427 um2 (six outlines of 16.72 x 84 um), so the core needs
``sqrt(14,770 / 0.52)`` = 168.5 um. The flow rounds this up to a whole
number of 2.16 um steps above the macro row, which gives a core of
170.64 um inside a 174.96 um die and 50.7% starting utilization (run
clean-3). Release 1.0 had 7,748 um2 of cells and a 181.44 um die. The flow
recomputes the side from every synthesis, and the macro row, keep-out,
fence and pins are placed again from it by query.

The six macros stand in one row along the north edge of the core, 84 um
tall, in three facing pairs: I at the west end, then X, then Y. In each
pair the west macro is mirrored so that both pin edges face a 10 um
channel, which holds that pair's SRAM wrappers and data registers. The row
spans 130.6 um and ends 42.2 um from the east edge, which leaves room for
the 20 x 20 um keep-out at the north-east die corner. The keep-out has a
hard placement blockage, routing blockages on M1 to M5 and no power grid
below M6. Rows are cut 2 um around every macro.

Below the macro row the data flows from west to east. The input registers,
step fetch and lanes sit in the west third next to the input pins, with I
above them. The accumulator, merge unit and cost register file take the
centre. The whole cost register file (its flops, clock gates and read and
write logic) stays inside one fenced square in the centre of the band below
the macro row, away from the macro buses at the channel mouths. The fence
is sized for those cells at 45% density, 10.8% of the core against a limit
of 12% in release 1.1 (11.6% in release 1.0, run record "Register-file
fence round the whole module"). At 55% (8.9% of the core) the rebuilt
file's clock leaf nets were routed round its crowded gcells, and their
clock pins estimated 173 ps at SS on the global route (run record "Release
1.1: clock gates without trees, and the release run"). With
only the flops fenced, every read-multiplexer input crossed the fence edge
and the logic round it congested the routing. The drain, walker,
field buffer and output stages sit in the east third below the keep-out.
The APB bridge and the reset synchronizers sit at the south edge next to
their pins.

==============================  =====  =====================================
pins                            edge   layer
==============================  =====  =====================================
``coef_*``, ``qf_*``            west   M4, below the macro row
``wc_*``, ``dec_*``             east   M4, below the keep-out
``p*``, clk, rst_n, ``scan_*``  south  M5
==============================  =====  =====================================

Signals route on M2 to M7, and clocks on M4 to M7.

Power grid
----------

The grid has M1 and M2 rails at the 0.54 um row pitch, M5 and M6 straps at
5.4 um, M7 straps at 10.8 um, and M8 and M9 straps at 21.6 um, which are
the block's supply pins and land on the chip's M8 and M9 straps. The
macros' M4 rails are strapped from M5 at a 5 um pitch. The V6 and V8 cut
arrays use spread cut pitches (0.078 and 0.114 um) to keep the cut spacing
rules. IR drop is judged at the slow corner (0.63 V, so 12.6 mV per rail)
from the M9 pins, with 3 mW for each macro. That macro power is assumed,
not taken from a characterized view, so every IR drop figure of the block
is an estimate.

Clocks
------

The clk tree is built from the clk pin at the centre of the south edge.
The tree builder puts the clock gates on a tree of their own above the
register tree, so a gated flop sits fewer buffers down than an ungated
one. A delay buffer ahead of the gates' tree brings the mean arrival of
the gated flops to that of the ungated flops at FF, because every scan
link and data path between the two kinds otherwise carries the
difference (run record "Clock tree, hold margins and macro clocks").
Below each clock gate the flops of a leaf net are kept within 25 um of
half-perimeter: a wider net's flops are halved along the longer side until
every group spans at most 25 um or holds fewer than four flops, and each
group but the first gets a buffer of the leaf buffer's size in its middle,
fed from the leaf buffer's input. The register file's read trees spread
an entry's 24 flops across the fence, and its wider leaf nets were routed
round crowded gcells, so that their clock pins exceeded the 60 ps that
sign-off allows at TT (run records "Release 1.1: clock gates without
trees, and the release run" and "Commit at a tile start, and release
1.1").

The macros' clock pins are taken off the net before the tree is built.
Each macro then gets a branch of its own from the root net of the register
tree, with a buffer beside the root, one beside the macro's clock pin and
one between them on a long branch. The macro is so clocked 40 to 60 ps at
FF ahead of the registers that feed it, which its 50 ps hold time on
every input needs, and the write paths into it keep most of a cycle. Its
clock pin (25 fF) loads no flop leaf, because on a flop leaf it slows the
clock edge at that leaf's flops. The pclk tree stays local to the APB
bridge. Port registers must arrive within 30 ps of the mean arrival, and
the project's own script measures skew and insertion delay after the tree
is built.

The timing repairs keep a hold margin above the 10 ps hold uncertainty
that covers the measured loss of hold slack from each stage's own estimate
to the sign-off's extraction at FF: 5 ps at the clock tree, 6 ps at global
route and at the ECO (``scripts/hold_margin.tcl`` on release 1.0).

Each stream input has 400 ps outside the block and each stream output
550 ps, counted from the mean clock arrival at the registers. An input
therefore reaches its first flop within about 520 ps after the mean
arrival (1,000 ps less 400 ps, the 30 ps setup uncertainty and the flop's
setup time), and every output leaves a flop beside its edge. The APB ports
have 4.5 ns each way in a 10 ns period.

Throughput
----------

4K at 30 frames/s is 60 x 34 = 2,040 tiles a frame, so a tile may take at
most 16,339 cycles. A tile takes ``10 * ceil(4096 / LANES)`` beats and ten
layer gaps. Copies run beside the stream, except the copies of each
layer's last region, which fall in its gap. At ``LANES`` = 3 a tile takes
10 x 1,366 = 13,660 beats. The worst case has every larger transform
winning, and its gaps then hold 844 copy cycles: at level 32 the second
wide region (128), both rectangles of the partition taken (256) and the
64x64 square (256), at level 16 32, 64 and 64, at level 8 8, 16 and 16,
and 4 for the last 8x8 position. Each gap also holds the lane and
accumulator latency and the last decision (nine cycles for a rectangle
decision), 19 to 31 cycles (section "Layer and tile gaps"), 227 in all,
which gives 13,660 + 844 + 227, about 14,730 cycles. Incoming
writes take precedence over copies, so a copy inside the stream can spill
into a gap. The bench's ``flat`` run, in which every larger transform wins,
measures 14,721 cycles for its second tile, the worst tile at ``LANES`` = 3
that the bench has seen and 1,618 cycles inside the limit, and the sustained workload measures
14,223 cycles a tile on average (bench at the commit that added the
one-cycle merge loop).
