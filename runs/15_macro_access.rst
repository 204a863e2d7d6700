Tile-buffer macro accesses
--------------------------

The six ``fakeram_256x128`` macros take 35.1 of the block's 48.6 mW at SS
in release 1.0. Their accesses in each tile of the workload run were
counted and compared with the fewest that the data flow needs.

``make macro-access`` binds a counter into ``jxl_bsd_tile_buffers``. It
counts each macro's cycles with ``ce_in`` asserted, split into writes, copy
reads, drain reads and reads that serve neither, and it books the drain's
reads to the tile that they send. The script then runs the reference model
on the case's files, takes the winning regions of each tile from it and
judges each macro against the minimum of its role in that tile. ``make
macro-access-bad`` holds the chip enable of both X macros asserted and must
fail. It does, with up to 20,951 idle reads a tile on each X macro, while
the bench itself still passes.

The minimum follows from the data flow. A layer of 4,096 coefficients is
256 pairs of words, and a pair is written to both macros of a buffer in
one cycle, so each macro of the buffer that takes a layer sees 256 writes.
The padded last beat of a layer completes its last pair and adds no write.
The 8x8 layer and each winning region are copied into the best-so-far
buffer at four cycles a position, each cycle a read on both source macros
and a write on both target macros. The drain reads the 512 words of a tile
one a cycle, 256 from each macro. With ``P`` winning positions in a tile,
counted at each decision and including those that a later square replaces,
the six macros need ``2 x 2,560 + 4 x (256 + 4P) + 512 = 6,656 + 16P``
accesses a tile. The minimum places the writes of the wide layers in the
draining buffer, which holds them for the rectangle decision.

Cause and fix
~~~~~~~~~~~~~

Release 1.0 was 3,072 accesses over the minimum in each tile, all of them
on the I macros. The packer wrote the three wide layers into I (768 writes
on each I macro), and a copy job then read each wide region back (768 reads
on each) to write it into the draining buffer. Nothing else was over. No
macro was enabled in an idle cycle, each read was taken by a copy or by the
drain, and each drained word was read once, also in the ``backpressure``
run with its 4,000-cycle stall on ``wc_``.

Commit 0047928 writes the wide layers straight into the draining buffer.
The packer marks the pairs of a wide layer, and X and Y share one write
port between those pairs and the copies into the best-so-far buffer, which
never run at the same time. The wide copy jobs still run in the copy engine
with their reads and writes dropped, because the layer gap after a wide
layer waits for them and the ports must keep their timing. An assertion
checks that a wide write never meets a drain read, a copy into the
best-so-far buffer or a copy read of the draining buffer.

====  ==================  ===========  ============  =======
tile  winning positions   release 1.0  commit        minimum
      (of them wide)                   0047928
====  ==================  ===========  ============  =======
0     60 (20)             10,688       7,616         7,616
1     64 (0)              10,752       7,680         7,680
2     54 (36)             10,592       7,520         7,520
3     64 (0)              10,752       7,680         7,680
4     48 (14)             10,496       7,424         7,424
5     64 (64)             10,752       7,680         7,680
all                       64,032       45,600        45,600
====  ==================  ===========  ============  =======

Each macro of a buffer sees the same count. In tile 0, for example:

==========  ========  ===============  ===============
macros      role      release 1.0      commit 0047928
                      writes, reads    writes, reads
==========  ========  ===============  ===============
i_0, i_1    incoming  2,560, 1,184     1,792, 416
x_0, x_1    best      496, 256         496, 256
y_0, y_1    draining  768, 80          768, 80
==========  ========  ===============  ===============

At commit 0047928 the script ends with::

  macro_access:   i_0 incoming writes 1792 of 1792, reads  416 of  416 (copy 416, drain 0, idle 0) ok
  macro_access: 45600 accesses in 6 tiles, minimum 45600
  macro_access: every macro of every tile at the minimum

Checks
~~~~~~

The sign-off's lock, design and bench checks pass, with
``bench_tile_cycles`` at 14,223 as in release 1.0. With coverage, mutants
and faults added, lines and branches reach 99.1% and 99.2%, 28 of 30 and
20 of 20 mutants are caught (the two survivors are those of release 1.0),
and 17 of 17 faults fail their runs. ``make port-trace`` hashes the output
ports in each clk and pclk cycle of all twelve bench runs and finds them
the same as in release 1.0. ``make port-trace-bad`` compares with the
commit before the one-cycle merge loop and differs in all twelve runs.

Synthesis gives 61,930 cells and 15,875 um2 against 61,391 cells and
15,828 um2 for release 1.0. The difference is the 256-bit write select of
X and Y and its fanout. The flow was run to placement only. The placed
worst slack at SS is +90.3 ps against +109.8 ps for release 1.0. Both
worst paths run from a ``u_walk.position`` register (of the walker now, of
the drain's walk in release 1.0), which the change does not touch. The
write select costs slack at the data pins of X and Y, because one flop
(``u_packer.write_wide``) drives all 256 selects through five levels of
placement buffers::

  u_tile_buffers.u_packer.write_wide$_SDFF_PN0_/QN   109.4   109.4
  place6276/Y (BUFx3_ASAP7_75t_L)                     73.6   183.0
  ...
  _54173_/Y (AOI21x1_ASAP7_75t_R)                    133.3   667.9
  u_tile_buffers.u_ram_y_1.u_macro/wd_in[14]          13.6   782.2
  slack (MET)                                                137.8

==========  =====================  =====================
macro       ``wd_in`` slack,       ``wd_in`` slack,
            release 1.0            commit 0047928
==========  =====================  =====================
x_0, x_1    +709.7, +709.3 ps      +193.5, +167.6 ps
y_0, y_1    +719.3, +708.6 ps      +182.5, +137.8 ps
==========  =====================  =====================

These figures are from the placed databases with ideal clocks, read with
the placement stage's libraries, constraints and wire estimates.

Power
~~~~~

The sign-off's power will not show the saving. The macro's Liberty charges
its clock pin 1.345 pJ on each edge whatever ``ce_in`` does, and
``power.macro_mw`` adds a flat 3.0 mW a macro. Of the 35.06 mW for the
macros in release 1.0, 18.0 mW are the flat figure, 16.14 mW the clock
pins and 0.77 mW leakage. Only about 0.14 mW of pin activity follows the
accesses. The 29% fewer accesses therefore save power only in a memory
whose energy follows its accesses.

Open
~~~~

The clock trees, routing, the sign-off's timing and its power were not
run on the change. If the data pins of X and Y come close at SS after the
clock trees, the select can be taken from copies of ``write_wide`` kept
apart in synthesis. The specification's section "Tile buffers" and the
model still describe wide layers written into I and copied into the
draining buffer.

Two further savings were left alone. Dropping the wide copy jobs in the
merge unit shortens the gaps after the wide layers. In a scratch copy this
brought the workload to 14,052 cycles a tile and the second tile of
``flat`` to 14,550 cycles, but it changes the timing of ``coef_tready``.
The packer could also write layer 0 straight into the best-so-far buffer,
which would save another 1,024 accesses a tile that the minimum above
still counts.
