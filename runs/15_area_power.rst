Area and power recovery
=======================

The block picks the VarDCT block sizes of a JPEG XL encoder. It is one
flat ASAP7 block at 1.0 GHz with six ``fakeram_256x128`` tile-buffer
macros. Release 1.0 (commit 2be525f, run clean-2) signed off with 61,385
synthesized and 65,194 placed cells, 8,572 um2 of standard cells and
48.6 mW at SS on the workload. Part of that area and power does no work.
Most flops are clocked every cycle while they hold their value, each
macro's clock runs whether or not the macro is accessed, and one placed
cell in seven was added by the flow. The next release recovers
what it can, and this table of release 1.0 is what it is measured against.
The scripts that make the table make it again from the next release's run.

Release 1.0 by unit
-------------------

The synthesized columns come from run units-1, and every other figure
comes from clean-2's final database and sign-off run. Power is the
sign-off's own per-instance figure at SS on the workload, in the
sign-off's groups. Clock is the clock tree, which in a unit's row means
its clock gates, flops are the registers, logic is the combinational cells
and macros are the six tile-buffer macros. The hold classes are counted in
the final database, so they include the buffers of every stage.

=======================  ======  ========  =======  ========  =====  =====  =====  ======  ======
run                      units-1           clean-2            clean-2, mW at SS
-----------------------  ----------------  -----------------  -----------------------------------
unit                      cells       um2    cells       um2  clock  flops  logic  macros   total
=======================  ======  ========  =======  ========  =====  =====  =====  ======  ======
``u_merge.u_regfile``    16,774   1,865.1   14,212   1,766.8  0.018  0.039  0.218           0.275
``u_field_buffer``       14,382   1,771.7   13,612   1,852.1         2.147  0.021           2.168
``lanes[0:2]``            9,048   1,146.0    7,835   1,065.4         0.908  0.819           1.727
``u_tile_buffers``        9,623   1,209.5    8,245   1,129.4         1.570  0.264           1.833
tile-buffer packer        1,975     278.0    2,103     314.3         0.519  0.165           0.684
tile-buffer copy engine   2,176     255.7    2,363     306.5         0.368  0.068           0.436
tile-buffer drain         4,807     614.1    3,650     497.9         0.683  0.024           0.707
tile-buffer glue            665      61.6      129      10.7         0.000  0.006           0.006
``u_merge`` (rest)        4,100     569.9    3,486     595.6  0.009  0.340  0.014           0.363
``u_registers``           3,686     470.9    2,638     456.7         0.779  0.007           0.786
``u_accumulator``         2,230     307.8    2,062     325.0         0.451  0.183           0.634
``u_walker``              2,249     284.5    2,042     295.8         0.422  0.004           0.426
``u_coef_input``            857     126.8      677     136.4         0.426  0.027           0.452
``u_step_fetch``            472      56.1      309      44.4         0.055  0.001           0.056
other units                 846      94.8      457      66.3         0.037  0.003           0.040
tile-buffer macros            6   8,255.6        6   8,426.9                       35.056  35.056
clock buffers                                  918     186.3  4.043                         4.043
hold buffers                                 4,650     339.0                0.209           0.209
hold, scan inputs                            2,289     166.9
hold, input ports                              425      31.0
hold, functional data                          603      44.0
hold, macro inputs                             226      16.5
hold, mixed                                  1,107      80.7
repair buffers                               3,976     308.3                0.554           0.554
port and scan buffers                           38       2.8                0.003           0.003
tie cells                                       37       1.6                0.000           0.000
placed standard cells    64,267   7,903.1   65,194   8,572.0  4.070  7.174  2.327          13.570
taps                                         4,576     133.4
fill and decaps                            100,786  12,442.3
total                    64,273  16,158.8  170,562  29,574.6  4.070  7.174  2.327  35.056  48.626
=======================  ======  ========  =======  ========  =====  =====  =====  ======  ======

The three tile-buffer rows below ``u_tile_buffers`` and its glue (its own
logic) add up to its row. ``u_merge`` (rest) is the merge unit without its
register file, with the 32 clock gates of ``wide_store``, and the register
file's row holds its own 64 clock gates. Other units are ``u_apb_bridge``,
``u_tile_control``, the two reset synchronizers and the top level. Placed
standard cells are the sign-off's count, without taps, fill and macros.
Every hold buffer is a ``BUFx2_ASAP7_75t_R`` of 0.0729 um2, and their power
is not split by class.

Units-1 maps each module alone with every module kept, so its cells add
up to 64,273 where clean-2's flat netlist has 61,385. The flat synthesis
optimizes across module boundaries, and placement then adds the flow's
buffers, which are counted in rows of their own here.

Where the power goes
--------------------

The macros take 35.1 mW of the 48.6 mW. Each macro counts 2.84 mW from
its Liberty view and 3.0 mW more from the limits (``power.macro_mw``),
which is a fixed allowance for the IR-drop check that no change to the
design reduces. Of the 2.84 mW, 2.69 mW is the energy of the clock pin
(1.345 pJ an edge in the Liberty view at 1 GHz). Each macro's clock comes
from its own leaf buffer on the free-running tree, so that energy is spent
in every cycle whether or not the macro is enabled. Up to 16.1 mW of the
macro power therefore depends on when the macro clocks run.

The standard cells take 13.6 mW, and 11.2 mW of that is the clock tree and
the flops. The sign-off counts the switching of each clock pin's
capacitance in the tree cell that drives it, and a flop's own internal
clock energy in the flop, so the clock pins have no figure of their own.
The tree's power can still be shared out among the units by the clock pins
below each tree cell. That share is an allocation, and the sign-off gives
no such figure:

=====================  =======  ============  =====  =====  ==========  ==========
unit                   flops    with enable,  gated  pclk   tree share  flops
                       on clk   ungated                     mW          mW
=====================  =======  ============  =====  =====  ==========  ==========
``u_merge.u_regfile``  0        0             1,536  0      0.165       0.039
``u_field_buffer``     2,129    2,056         0      0      1.166       2.147
``lanes[0:2]``         648      0             0      0      0.360       0.908
``u_tile_buffers``     1,464    1,385         0      0      0.876       1.570
``u_merge`` (rest)     323      296           640    0      0.266       0.340
``u_registers``        742      729           0      0      0.404       0.779
``u_accumulator``      370      54            0      0      0.198       0.451
``u_walker``           411      410           0      0      0.251       0.422
``u_coef_input``       302      25            0      0      0.169       0.426
``u_step_fetch``       55       49            0      0      0.029       0.055
other units            28       70            0      68     0.024       0.037
macro clock pins                                            0.080
dummy loads                                                 0.055
total                  6,472    5,074         2,176  68     4.043       7.174
=====================  =======  ============  =====  =====  ==========  ==========

A flop counts as one with an enable when synthesis mapped it from a
``$_DFFE_`` cell or one of its kin (``$_SDFFE_``, ``$_SDFFCE_``), and the
column counts those on clk or pclk without a clock gate. The dummy loads
are the tree builder's ``clkload`` inverters, which drive no clock pin.

Behind its 64 clock gates, a register-file flop costs 0.13 uW with its
share of the tree. An ungated flop of the field buffer costs 1.56 uW. The
field buffer, the tile buffers, the register block, the walker and the
merge unit hold 4,876 ungated flops with an enable between them, and those
five units take 5.26 mW of flops and 2.96 mW of tree share. The
combinational logic takes only 2.3 mW, mostly in the lanes, the repair
buffers and the register file. The activity comes from a simulation
without cell delays, so glitch power is left out of every figure.

Area that the flow adds
-----------------------

Of the 65,194 placed standard cells, 9,619 (838.0 um2, 9.8% of the
standard-cell area) were added by the flow: 4,650 hold buffers, 3,976
repair buffers, 918 clock-tree cells, 38 port and scan buffers and 37 tie
cells. 450 of the repair buffers carry the scan enable alone (34.4 um2),
and the other 3,526 sit on data nets.

Hold buffers by class, counted by ``make report-hold`` on clean-2's
clock-tree and final databases:

=====================================  ==============  ==============
hold buffers                           clock tree      final
=====================================  ==============  ==============
on scan inputs                         2,127           2,289
on input ports                         420             425
on functional data                     575             603
on macro inputs                        226             226
mixed                                  1,090           1,107
total                                  4,438           4,650
scan links behind hold buffers,        1,897 / 586     2,009 / 620
one clock net / two
=====================================  ==============  ==============

The report counted 4,398 at the clock tree before commit 1a6f1dc, which is
the figure in run records "Hold repair at the clock tree" and "Release
1.0". It missed the 40 buffers that the resizer places inside the kept
register file and names ``u_merge.u_regfile/holdN``, each on functional
data with one pin. With them the count equals the 4,438 that the stage log
reports as inserted, so the gap to the stage log in the hold repair record
lies in these names and no hold buffer is removed after the repair.
Route-m1 was not counted again. The final database adds the 57 hold
buffers of global routing and the 155 of the ECO, all of them still
present, and the scan-input class grows by 162 of the 212.

Units of the routed cells
-------------------------

The flat netlist keeps a path in the names of its flops, its clock gates
and the cells of the kept register file (``u_field_buffer.*``,
``u_merge.u_regfile/*``). 34,286 other synthesized cells carry a number
alone (``_43292_``). ``scripts/power_by_unit.py`` puts such a cell in the
unit that most of its loads are in, looking through the flow's buffers,
and a cell that drives only ports or the clock tree in the unit that most
of its drivers are in (209 cells). The 15 buffers between tie cells and
the constant output ports count in the top level. The rule decides the
units' cells, area and logic power, and the unit of 9 flops without a
name, and it changes no total.

The rule was checked once on a unit-synthesis netlist flattened by yosys,
in which every cell's unit is known, with the names stripped as in
clean-2. That netlist came from a run of the same settings just before
units-1, with the same statistics.
It put 97.1% of 39,920 unnamed cells (98.0% of their area) in their own
unit. The large units came within 6% of their true cell count. Small units
whose outputs feed another unit without a register lose cells to it
(``u_coef_input`` -13%, ``u_step_fetch`` -23%, other units -34%), and
``u_accumulator`` gains 12%. That check is not part of the scripts.

Release 1.1 by unit (run clean-5)
---------------------------------

Release 1.1 is not signed off. The only sign-off run of its RTL that
reached the power check is clean-5 (commit 151c4f0, run record "Release
1.1: clock gates without trees, and the release run"), whose clock gates
drove their flops without tree buffers. It failed sign-off on the
clock-pin slew behind the gates, and that clock tree was taken back, so
its clock rows are lower than the current flow's will be. The table below
is ``make report-power POWER_RUN=`` on clean-5's sign-off folder, with
the unit synthesis of the release 1.1 RTL (the same settings as units-1)
and every sum checked against the run's ``report.json``::

  line                                 synth       um2  routed       um2    clock     regs     comb    macro       mW
  u_merge.u_regfile                     9968   1341.42    8347   1338.49    0.019    0.040    0.191    0.000    0.250
  u_field_buffer                        6260   1129.44    5435   1218.54    0.036    0.334    0.073    0.000    0.444
  lanes                                 9030   1141.45    7760   1056.44    0.000    0.893    0.773    0.000    1.666
  u_tile_buffers                       10487   1273.58    8820   1179.61    0.000    1.584    0.323    0.000    1.907
  u_merge                               4155    572.35    3533    599.72    0.009    0.340    0.014    0.000    0.363
  u_registers                           3699    474.91    2657    457.51    0.000    0.779    0.006    0.000    0.785
  u_accumulator                         2230    307.78    2012    320.61    0.000    0.451    0.178    0.000    0.630
  u_walker                              2249    284.47    2037    293.34    0.000    0.423    0.004    0.000    0.426
  u_coef_input                           857    126.83     681    136.56    0.000    0.422    0.027    0.000    0.449
  u_step_fetch                           472     56.07     310     44.34    0.000    0.055    0.002    0.000    0.057
  other                                  846     94.78     462     66.95    0.000    0.037    0.003    0.000    0.040
  macros                                   6   8255.65       6   8426.88    0.000    0.000    0.000   35.001   35.001
  clock buffers                                            463     85.79    3.340    0.000    0.000    0.000    3.340
  hold buffers                                             831     60.58    0.000    0.000    0.073    0.000    0.073
  repair buffers                                          3090    245.34    0.000    0.000    0.458    0.000    0.458
  port and scan buffers                                     38      2.77    0.000    0.000    0.000    0.000    0.000
  tie cells                                                 17      0.74    0.000    0.000    0.000    0.000    0.000
  total                                50259  15058.75  134729  27321.15    3.404    5.358    2.124   35.001   45.887

The lines that the changes of release 1.1 name, against release 1.0:

=============================  ==================  ==================
line                           release 1.0         release 1.1
                               (units-1, clean-2)  (clean-5)
=============================  ==================  ==================
register file, synthesized     16,774 cells        9,968 cells
register file, routed          1,766.8 um2         1,338.5 um2
field buffer, synthesized      14,382 cells        6,260 cells
field buffer, routed           1,852.1 um2         1,218.5 um2
field buffer, register power   2.147 mW            0.334 mW
field buffer, tree share       1.166 mW            0.325 mW
clock-tree power               4.043 mW            3.340 mW
hold buffers, final            4,650               831
placed standard cells          65,194              46,493
standard-cell area             8,572.0 um2         7,107.3 um2
power outside the macros       13.57 mW            10.89 mW
macro power (estimate)         35.06 mW            35.00 mW
=============================  ==================  ==================

Hold buffers by class, counted by ``scripts/hold_buffers.tcl`` (the
script of ``make report-hold``) on clean-5's databases:

=====================================  ==============  ==============
hold buffers                           clock tree      final
=====================================  ==============  ==============
on scan inputs                         318             452
on input ports                         346             373
on functional data                     2               2
on macro inputs                        0               0
mixed                                  2               4
total                                  668             831
scan links behind hold buffers,        0 / 285         0 / 394
one clock net / two
=====================================  ==============  ==============

The input-port class stays, because the specification gives every input
a minimum delay of 0; it holds 373 buffers on 113 pins here. The macro
power does not move, because the macro's Liberty charges its clock pin
on every edge whatever the accesses. With the gates' tree buffers back,
as the current flow has them, run clean-7 had 1,301 clock-tree cells and
1,211 hold buffers at global route, against 463 and 756 in clean-5's
flow, so its clock power and hold count will be higher than this table's.

Making the table
----------------

To make the table for a new run, you synthesize with every module kept,
then sum the sign-off run's power table and count the hold buffers of its
build::

  make report-units THREADS=4
  make report-power POWER_RUN=build/signoff/jxl_bsd
  make report-hold THREADS=4
  make report-hold HOLD_DB=final THREADS=4

``CHECK_DB`` names the database of another build and ``POWER_RUN`` its
sign-off run folder. ``make report-power`` writes
``build/flow/jxl_bsd/reports/power_by_unit.txt`` and fails when any of its
sums differs from the run's ``report.json`` by more than one part in 10^9.
For clean-2, the clock, flop, logic, macro and total power, the placed
cells and the standard-cell and macro areas all matched. The largest
difference was 7e-15 mW on the total power::

  power_mw                      48.626243 sign-off      48.626243 difference -7.11e-15 ok
  placed_cells               65194.000000 sign-off   65194.000000 difference +0.00e+00 ok
  cell_area_um2               8571.990240 sign-off    8571.990240 difference -1.38e-10 ok
  power_by_unit: every sum equals the sign-off's figure

For this record, ``make report-units`` ran at commit ca955ea (run units-1,
1 min 45 s), ``make report-power`` at commit 2aac924 on clean-2's sign-off
run, and ``make report-hold`` at commit ca955ea on clean-2's ``cts.odb``
(1 min 33 s) and ``final.odb`` (2 min 0 s), all with 4 threads.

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

What was checked and what was not
---------------------------------

``make report-power-bad`` cut the last field off line 1,000 of a copy of
the power table and failed, as it must::

  power_by_unit: FAIL build/flow/jxl_bsd/reports/instances_cut.tsv: unparsed line 1000: '_44290_\tOA21x2_ASAP7_75t_R\t0.0\t0.0\t2.7819218040292526e-9'

The script also failed on a missing run folder, on a power value that is
not a number, on a power table without one instance, on a copy whose netlist
and power table rename one flop under an unknown path (``no unit covers the
instance u_spare.current_step[0]$_DFFE_PP_``) and on a copy with one
instance's power doubled (``2 sums differ``, 1.96e-6 mW on the logic and
the total).

``make report-hold-bad`` failed on both databases
(``hold7979 reaches no endpoint``). ``make report-hold`` failed on
``HOLD_DB=final`` with the clock-tree database, on the clock-tree stage
with the final database and with ``placed.odb``, and on ``HOLD_DB=eco``::

  Error: hold_buffers.tcl, 36 hold_buffers: .../cts.odb is not a final database (798 clock buffers, 0 fill cells, 0 routed nets)

No power analysis, flow stage or sign-off was run, and no synthesis other
than units-1. The macro power is an estimate, since the macro has only a
typical Liberty view and the allowance is fixed. The tree share is an
allocation, and the hold buffers' power is not split by class. A hold
buffer that feeds a repair buffer still counts by the repair buffer's
input, as in the hold repair record. The figures of 4,398 in the earlier
records were left as they are.
