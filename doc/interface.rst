Genipa-BSD interface
====================

This document gives what you see at the ports and registers of ``jxl_bsd``.
The block specification gives the rules that produce the data.

Ports
-----

All stream ports are AXI4-Stream, timed against ``clk``. The APB ports are
timed against ``pclk``.

==================  ====  =====  ============================================
port                dir   width  meaning
==================  ====  =====  ============================================
clk                 in    1      core clock, 1.0 GHz
rst_n               in    1      core reset, active low
coef_tvalid         in    1      coefficient beat valid
coef_tready         out   1      coefficient beat accepted
coef_tdata          in    48     ``LANES`` = 3 coefficients, lane ``j`` in
                                 bits ``16j+15 .. 16j``
coef_tuser          in    4      type code of the layer
coef_tlast          in    1      last beat of a layer
qf_tvalid           in    1      step valid
qf_tready           out   1      step accepted
qf_tdata            in    16     reciprocal step, unsigned Q4.12
qf_tlast            in    1      64th step of a tile
wc_tvalid           out   1      coefficient word valid
wc_tready           in    1      coefficient word accepted
wc_tdata            out   128    eight quantized coefficients
wc_tlast            out   1      last word of a tile
dec_tvalid          out   1      decision valid
dec_tready          in    1      decision accepted
dec_tdata           out   32     decision word
dec_tlast           out   1      last varblock of a tile
pclk                in    1      APB clock, 100 MHz, asynchronous to clk
presetn             in    1      APB reset, active low
psel                in    1      APB select
penable             in    1      APB enable
pwrite              in    1      APB write
paddr               in    12     byte address
pwdata              in    32     write data
pstrb               in    4      write byte strobes
prdata              out   32     read data
pready              out   1      transfer done
pslverr             out   1      transfer error
scan_en             in    1      scan shift enable
scan_in             in    9      scan chain inputs
scan_out            out   9      scan chain outputs
==================  ====  =====  ============================================

Every output is driven from a flop. A beat moves on a stream when valid and
ready are both 1 at a rising edge of ``clk``. The block never withdraws
``wc_tvalid`` or ``dec_tvalid``, and never changes their data, before the
beat has moved. A beat on ``wc_`` or ``dec_`` that moves while ``rst_n`` is
asserted is void, and the entropy coder must be reset with the block. From
the power-up state the valids can be high until the third clk edge after
``rst_n`` falls.

Coefficient stream
------------------

``coef_tready`` is a flop, so it rises and falls on clock edges only. It is
low:

* from the third clk edge after ``rst_n`` falls until the block is
  between tiles after the reset, because ``rst_n`` passes a two-flop
  synchronizer first. A beat that moves in the two cycles before is
  discarded by the reset,
* from the cycle after the last beat of a layer has moved until the layer
  gap ends,
* before the first beat of a tile, until the field bank for the tile is
  full,
* in the cycle after a beat moved whenever that beat could have been the
  last of its layer, because the block registers ``coef_tvalid`` before it
  counts the beat. The last beat of a layer therefore sees ``coef_tready``
  high in every other cycle at most.

Between the first and the last beat of a layer, ``coef_tready`` is low
only as the last item says. A table commit never holds ``coef_tready``
low. One that is pending before a tile's first beat is applied on that
beat's edge at the latest (specification, section "Tables and commit").

No beat of a layer is accepted before the previous layer's gap has ended.
``coef_tuser`` and ``coef_tlast`` are checked but never steer the data path.

Field stream
------------

``qf_tready`` follows the same reset rule, and is low while neither field
bank is free. The 64 steps of a tile fill one bank in position order. The
same rule as above applies to the 64th step: ``qf_tready`` is high in every
other cycle at most while it is due. Between the first and the 64th step
of a field, ``qf_tready`` is low only as this rule says.

Output streams
--------------

``wc_tready`` and ``dec_tready`` drive only the load enables of the output
and skid registers, so they may change in any cycle. Both output streams
are independent. ``wc_tvalid`` and ``dec_tvalid`` are low from the third
clk edge after ``rst_n`` falls until the first beat after the reset. After a clk reset the first output beat belongs to the first tile
started after the reset.

APB registers
-------------

Accesses are 32 bits wide. ``pstrb`` selects the bytes written. Reads
ignore ``pstrb``. Every register bit not listed reads 0 and ignores writes.
An access to an address not listed completes with ``PSLVERR`` and changes
nothing. An access to a clk-domain register while the clk domain is in
reset completes with ``PSLVERR`` and changes nothing. A write to ``ID`` or
``TILES`` completes without ``PSLVERR`` and changes nothing. ``PREADY`` is
low in at least the first three cycles of the access phase of every
clk-domain access, because of the handshake. ``ID`` is served in the pclk
domain in two cycles. A clk-domain write takes effect at the fourth or
fifth clk edge after the pclk edge that ends its setup phase, because the
request passes a two-flop synchronizer, and a ``CTRL.COMMIT`` request is
pending from that edge. This holds when the previous clk-domain access
completed at least two pclk edges before the setup phase ended. An access
that follows sooner raises its request one pclk edge later, once the
bridge has seen the previous acknowledge fall.

=======  ===========  ======  =====  ==========  ================================
offset   name         access  width  reset       meaning
=======  ===========  ======  =====  ==========  ================================
0x000    ID           RO      32     0x4A584244  block identifier, pclk domain
0x004    CTRL         RW      1      0           bit 0 COMMIT: write 1 to request
                                                 a commit, reads 1 until applied
0x008    STATUS       W1C     3      0           bit 0 TUSER_ERR, bit 1
                                                 TLAST_ERR, bit 2 QF_TLAST_ERR
0x00C    TILES        RO      32     0           tiles whose ``dec_tlast`` has
                                                 moved, wrapping
0x100    RATE[n]      RW      8      16n         rate of bit length ``n``, at
                                                 ``0x100 + 4n``, n = 0 .. 11
0x140    WEIGHT[t]    RW      8      16          distortion weight of type
                                                 ``t``, at ``0x140 + 4t``
0x180    BIAS[t]      RW      8      4t          bias of type ``t``, at
                                                 ``0x180 + 4t``
=======  ===========  ======  =====  ==========  ================================

A ``STATUS`` bit is set, and ``TILES`` counts, at the second clk edge after
the beat that causes it. PRDATA is 0 in every pclk cycle except the one in
which PREADY is 1 on a read that completes without PSLVERR. The table
registers read their shadow values. Writing 0 to ``CTRL.COMMIT`` has no
effect.

Outcomes where requests meet
----------------------------

========================================  =====================================
requests                                  outcome
========================================  =====================================
commit applied in the cycle a table       the copy takes the shadow value from
write reaches the clk domain              before the write, and the write
                                          lands in the shadow table
``CTRL.COMMIT`` written 1 in the cycle    the request stays pending, and a
the pending commit is applied             second copy follows in the next
                                          cycle if the tile's first beat has
                                          not moved, or else before the next
                                          tile's first beat
error bit set by the stream in the        the bit stays 1 (set wins)
cycle ``STATUS`` is written 1
``TILES`` incremented in the cycle it     the new count is returned
is read                                   or the old, the order is free
two sticky errors in one beat             both bits are set
``dec_tlast`` and ``wc_tlast`` of one     either may come first, the order is
tile                                      free
field for tile n+1 and decisions of       independent, except that a bank is
tile n-1                                  refilled only after its
                                          ``dec_tlast``
========================================  =====================================

Integration
-----------

The transform engine abuts the west edge and must restart its coefficient
and field streams at a tile start whenever ``rst_n`` is asserted. Send a
tile's field without waiting for its coefficients to be accepted, because
``coef_tready`` stays low until all 64 steps of the tile are in. Hold
``scan_en`` at 0 in functional mode.
