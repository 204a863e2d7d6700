Release 1.1: clock gates without trees, and the release run
===========================================================

This record follows "Release 1.1, first full run". Run clean-4 (``make
signoff THREADS=12`` in a clean clone of commit 8a2cd1c, started at 12:37)
reached global route in 17 minutes with e1's figures to the last digit:
47,696 cells, setup +22.0 ps at SS and hold +6.0 ps at FF. Run e3, started
beside it, changed the clock-tree stage so that each clock gate drives its
own flops. Clean-4 was stopped 7 minutes into detailed routing, and the
release run clean-5 started from the commit that took e3 in.

Run e3: the clock gates drive their flops
-----------------------------------------

Cause
~~~~~

The table of the record "Area and power recovery" gives 186.3 um2 and
4.04 mW to 918 clock-tree cells in release 1.0, and the first full run of
release 1.1 left 7,339 um2 of cells at global route against the goal of
6,900. Counted by master and instance name at global route in the database of
run clean-4, which repeated e1's figures to the last digit, the clock
tree
held 1,282 cells and 285.3 um2:

==============================================  =======  ========
clock cells in e1 at global route                cells       um2
==============================================  =======  ========
root buffer under each gate (BUFx12f)              224      58.8
two leaf buffers under each gate (BUFx12f)         448     117.6
register tree, macro branches, gate delay         495      88.8
dummy loads (``clkload``, BUFx8)                   115      20.1
total                                            1,282     285.3
==============================================  =======  ========

The tree builder took every clock net behind a gate as a net of its own
and gave it a root buffer and two leaf clusters, though each of the 128
field-buffer gates clocks 16 flops and each of the 96 register-file and
``wide_store`` gates 24, within about 40 um. Those 672 BUFx12f cells take
176.4 um2. Without them the gated flops came 20.3 ps earlier at FF and
33.8 ps earlier at SS on the tree as built (e1 and e3 below), and the
stage's balance makes that up with its delay buffer ahead of the gates.

Fix
~~~

``flow/stages/cts.tcl`` builds the tree on the two clock ports' nets
alone (``clock_tree_synthesis -clk_nets {clk pclk}``). The gates stay
sinks of the tree, and their output nets get no buffers. Before the tree
is built, each gate moves to the middle of its flops and takes the size
for its load: ICGx3 (0.292 um2) for 16 clock pins and ICGx4 (0.306 um2)
for 24, in place of ICGx1 (0.262 um2). The stage's balance of gated and
ungated flops and the macro branches are unchanged. Run e3 started from
e1's stitched database (``scanned.odb``) and ran the clock-tree and
global-route stages with 3 threads. The stage's own lines::

  cts: 224 clock gates sized and moved to the middle of their flops
  cts: tree built, mean clk arrival: ungated 308.8 ps at SS, 172.6 at FF; gated 282.7 ps at SS, 151.3 at FF
  cts: 1 delay buffers ahead of the clock gates, gated flops 8.5 ps before the ungated at FF
  cts: scan_en=0 slow setup 38.2 ps hold 7.9 ps
  groute: scan_en=0 slow setup 24.1 ps hold 9.4 ps
  scan_en=0 fast setup 278.4 ps hold 6.0 ps

A first version removed the buffers from the built tree with OpenDB
calls instead. OpenROAD then stopped with signal 11 in
``rsz::RepairDesign::repairDriver`` at the stage's first
``repair_design``, also with the register file's gates left out, so the
tree is now not built below the gates at all.

Before and after
~~~~~~~~~~~~~~~~

Both columns are from the same stitched database; figures at global
route unless named. Arrivals are from ``clock_arrival`` on global-route
parasitics, as in the first full run's record.

=====================================  ==============  ==============
figure                                 e1              e3
=====================================  ==============  ==============
clock-tree cells                       1,282           463
clock-tree cell area                   285.3 um2       85.8 um2
ungated flops, mean arrival at FF      197.4 ps        181.5 ps
gates, mean of their flops at FF       213.3 ps        182.9 ps
gates, earliest and latest at FF       180.9, 229.0    164.8, 202.8
hold buffers, clock tree               967             668
hold buffers, global route             147             88
hold buffers to global route           1,114           756
setup at SS, clock tree                \+30.5 ps       \+38.2 ps
setup at SS, global route              \+22.0 ps       \+24.1 ps
hold at FF, global route               \+6.0 ps        \+6.0 ps
global-route overflow                  0               0
global-route wire length               566.4 mm        539.5 mm
cells at global route, without taps    47,696          46,398
cell area at global route              7,339 um2       7,100 um2
=====================================  ==============  ==============

Cells and areas were counted by master and instance name in each
database. The gated flops now sit 1.4 ps after the ungated ones on
average at FF, and the spread of the gates narrowed from 48 to 38 ps.
Global routing left no overflow in M1 to M7, with 35.5% of M2 and 34.7%
of M3 in use (37.5% and 37.4% in e1).

The kit's gates of other sizes keep the cell's function, and
``signoff run --only equiv`` and ``--only structure`` on e3's
global-route database, given in place of a final one, both passed (6 of
6 and 7 of 7 items). Sign-off's clocks check (clock-pin slew at TT) needs
extracted parasitics and did not run on e3.

.. image:: images/e3_groute.png
   :width: 480

Commit 'Clock tree: the tree is built on the clock ports' nets alone'
takes e3 into the flow.

Run clean-5: the release candidate with e3, and the clock-pin slew
------------------------------------------------------------------

Clean-5 was ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in a
clean clone of commit 151c4f0 (e3 in the flow) beside the locked files,
with an empty build folder, started at 13:03. It repeated e3's figures
to global route and routed quickly: the first pass of detailed routing
took 6 min 11 s with 19,570 violations (25 min 5 s and 26,931 in
clean-3), the routing ended clean after 22 minutes, and the ECO's second
routing after 23. ``signoff run`` gave its verdict at 14:16, 73 minutes
after the start::

  FAIL  clocks       14 of 16 items passed, 253 s
          fail slew/func/TT: 166.82 ps (at most 60), u_merge.u_regfile/cost[233]$_SDFF_PN0_/CLK; 3585 of 8717 pins over
          fail slew/shift/TT: 166.82 ps (at most 60), u_merge.u_regfile/cost[233]$_SDFF_PN0_/CLK; 3585 of 8717 pins over
  FAIL  goals        4 of 6 items passed, 0 s
          fail pending/cell_power_mw: nothing fails under the pending row jxl_bsd:goals:cell_power_mw: remove the row
          fail cell_area_um2: 7107.3 (at most 6900)
  SIGNOFF FAIL jxl_bsd (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, record

Every other check passed, DRC, LVS, timing in both modes at SS, TT and
FF, IR drop, the bench on the netlists and the 17 planted faults
included. The make was stopped in the project's own checks after the
verdict.

Cause
~~~~~

Sign-off's TT timing table gives the clock-pin slew of every register.
All 2,048 field-buffer flops (16 behind an ICGx3, at most 118 ps, 100 ps
on average) and the 1,536 register-file flops (24 behind an ICGx4, at
most 167 ps) were over 60 ps. The 640 ``wide_store`` flops, 20 behind an
ICGx4 beside the merge unit's datapath, stayed under it. The gate's
output stage is weak: ICGx4's Liberty gives 55 ps of rising transition at
TT into 23 fF and 105 ps into 46 fF. An entry's 24 flops spread over the
register-file region, because the read trees place them by bit, so one
gate's net spans most of the region. The run was judged at global route
by its slack, hold and cell counts, and the clock-pin slew, which the
flow does not report, was first seen at sign-off.

Fix
~~~

Commit 'Clock tree: every clock net gets its tree again' gives the gated
nets their trees back, the flow of clean-4 with a comment on why. Run
clean-6 is the release run from it.

Figures of clean-5
~~~~~~~~~~~~~~~~~~

From the sign-off's ``report.json`` and, for the classes, from cell names
in ``final.odb``:

=====================================  ======================
figure                                 clean-5
=====================================  ======================
setup, func, SS / TT / FF              \+21.8 / +247.1 / +290.6 ps
hold, func and shift, FF / SS / TT     \+5.2 / +8.4 / +9.2 ps
placed cells without taps and fill     46,493
standard-cell area                     7,107.3 um2
of which clock tree                    463 cells, 85.8 um2
of which hold buffers                  831 cells, 60.6 um2
of which repair buffers                2,639 cells, 211.7 um2
power at SS on the workload            45.89 mW
of which macros (estimate)             35.00 mW
standard cells (``cell_power_mw``)     10.89 mW
of which clock tree                    3.40 mW
clock-pin slew at TT                   166.8 ps (at most 60)
IR drop at SS                          1.05%
utilization                            53.8%
=====================================  ======================

The power outside the macros met its goal of 11.5 mW here, with the
gates' buffers gone. Clean-6 puts them back, so its figure is the one
that counts for the release.

The worst functional setup path at SS in sign-off's report is a
register-file clock-gate enable from the merge unit's read address, the
same kind of path as release 1.0's worst (+15.6 ps in clean-2), now
+21.8 ps (excerpt, times in ns)::

  Startpoint: u_merge.read_address[4]$_DFFE_PP_
  Endpoint: u_merge.u_regfile/entries[0].u_clock_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
    16   10.7871    0.0254    0.0352    0.3000 ^ clkbuf_leaf_192_clk_regs/Y (BUFx8_ASAP7_75t_L)
    19   31.1142    0.1050    0.0508    0.4333 v place4633/Y (BUFx3_ASAP7_75t_L)
    21   39.6154    0.1696    0.0935    0.5267 v place4632/Y (BUFx2_ASAP7_75t_SL)
    14   17.8815    0.1227    0.0846    0.6858 ^ u_merge.u_regfile/_09480_/Y (AND3x2_ASAP7_75t_L)
    21   41.5660    0.1176    0.0638    0.9328 ^ u_merge.u_regfile/place2808/Y (BUFx5_ASAP7_75t_L)
                      0.1289    0.0040    1.0617 ^ u_merge.u_regfile/entries[0].u_clock_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
     4    5.8320    0.0180    0.0383    1.1998 ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)
                               -0.0868    1.0835   library setup time
                                          0.0218   slack (MET)

The gate's clock arrives at 200 ps, four buffers down the gates' tree
with the delay buffer ahead of it, and the launching flop at 300 ps,
seven down the register tree, so the enable decode keeps 100 ps less
than a cycle. The worst hold path at FF is a scan link between two
field-buffer words, +5.2 ps::

  Startpoint: u_field_buffer.banks[0].words[30].value[9]$_DFF_P_
  Endpoint: u_field_buffer.banks[0].words[53].value[9]$_DFF_P_
    16   31.9144    0.0720    0.0379    0.1485 ^ u_field_buffer.banks[0].words[30].u_clock_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)
                      0.0178    0.0002    0.1894 v u_field_buffer.banks[0].words[53].value[9]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    16   32.5351    0.0739    0.0421    0.1699 ^ u_field_buffer.banks[0].words[53].u_clock_gate.u_icg/GCLK (ICGx3_ASAP7_75t_R)
                                0.0106    0.1842   library hold time
                                          0.0052   slack (MET)

Run clean-6: the trees back, and the register file's clock slew
---------------------------------------------------------------

Clean-6 was ``make signoff THREADS=12`` in a clean clone of commit
3591d48 (the trees under the gates back), started at 14:13. It repeated
clean-4's figures to global route. Its first pass of detailed routing
took 23 min 11 s with 25,634 violations, against 6 min 11 s in clean-5.

The clock-pin slew that failed clean-5 was then estimated on each
database with global-route parasitics at the flow's corners
(``estimate_parasitics -global_routing``, worst of SS and FF, by a script
that is not part of the repository). On clean-2's global-route database
this estimate gave 48.7 ps in the register file, and sign-off gave 48.6 ps
at SS on the routed one, so the estimate reads sign-off's SS figure
closely. Sign-off's bound is 60 ps at TT, and on clean-5 TT read 0.71 of
SS in the register file.

==================  ============  ==============  ============  ==========
clock pins, worst   clean-2       clean-5 (e3)    clean-6       e3b
at global route
==================  ============  ==============  ============  ==========
field buffer        36.5 ps       176.8 ps        56.2 ps       78.7 ps
register file       48.7 ps       213.3 ps        173.5 ps      176.3 ps
``wide_store``      22.2 ps       79.8 ps         22.2 ps       35.4 ps
other flops         39.0 ps       66.5 ps         66.5 ps       66.5 ps
register-file pins  0             1,536           240           291
over 60 ps
==================  ============  ==============  ============  ==========

Clean-6 would so have failed sign-off's clock check in the register
file as well, with the builder's trees under every gate, and it was
stopped at 15:27 in its second pass of detailed routing. The worst leaf
net, ``clknet_1_0__leaf_u_merge.u_regfile/entries[21].gated_clk``, drives
13 flops in a 25 x 41 um box from a BUFx12f with 29.3 fF of wire. Its
route guides run 36, 56, 35, 54, 36 and 34 um on M2 to M7, 251 um in all
with every layer change a via stack, where clean-2's same net had 95 um on
M1 to M4. The fence held 56.2% of its area in cells at global route (53.5%
in clean-2), and the rebuilt file's one-hot read trees carry each select
to 24 bits of a port, so its gcells are crowded and the global router
took the clock nets round them. Commit 'Floorplan: register-file fence at
45%' gives the fence 10.8% of the core in place of 8.9% (limit 12%).
Clean-7 is the release run from it.

Run e3b: one leaf buffer under each gate outside the register file
------------------------------------------------------------------

E3b started from e1's stitched database, beside clean-6, with 3 threads.
The 128 field-buffer gates and the 32 ``wide_store`` gates each got one
BUFx12f in the middle of their flops, placed by the stage before the tree
is built, and the tree was built on the clock ports' nets and the
register-file gates' nets only (``-clk_nets``). The register file's gates
kept the builder's trees.

======================================  ==============  ==============
figure at global route                  e1 (clean-6)    e3b
======================================  ==============  ==============
clock-tree cells                        1,282           852
hold buffers, clock tree                967             743
hold buffers, global route              147             387
setup at SS / hold at FF                \+22.0 / +6.0   \+29.0 / +5.9
cell area                               7,339 um2       7,241 um2
field-buffer clock pins, worst          56.2 ps         78.7 ps
======================================  ==============  ==============

E3b saved 97 um2 and no hold buffer, and its field-buffer leaf nets
estimated over 60 ps at SS at global route, so it was not taken into the
flow, and its stage code is not in the repository. It differed from e3's
block in ``flow/stages/cts.tcl`` (commit 151c4f0) by one
``dbInst_create`` of a BUFx12f for each gate in place of the resizing,
and by leaving the register file's gates to the tree builder.

Run clean-7: the fence at 45%
-----------------------------

Clean-7 was ``make signoff THREADS=14`` in a clean clone of commit
3b38496, started at 15:28. The floorplan stage gave the fence 10.8% of
the core::

  floorplan: register file, 9391 cells of 1421 um2, in a 56.2 um square (10.8% of the core) at (59.4, 16.3)

The clock-tree stage inserted 995 hold buffers and global routing 216
more, with setup +41.7 ps at SS and hold +6.0 ps at FF after the repair,
no overflow, 580.6 mm of wire and 38.7% of M2 and 39.0% of M3 in use. The
register file's worst clock pin came down from 173.5 to 75.5 ps in the
global-route estimate, with 30 pins still over 60 ps. Sign-off reads TT
at 0.92 of SS on clean-2's worst pin, whose slew is mostly the wire's, so
75.5 ps leaves no margin for 60 ps at TT. The worst leaf net,
``clknet_1_0__leaf_u_merge.u_regfile/entries[63].gated_clk``, drives 12
flops spread 49 by 24 um from a BUFx12f with 24.4 fF of wire, because the
read trees place an entry's flops by bit across the whole fence. The first
pass of detailed routing took 19 min 43 s with 22,766 violations, so
its routing and the ECO's second routing could not end in the working
session, and clean-7 was stopped in detailed routing.

Runs split-1 and split-2: gated leaf nets split in two
------------------------------------------------------

Both started from clean-7's stitched database and ran the clock-tree and
global-route stages with 3 threads. After the tree is built, the stage
now splits a leaf net whose flops spread over a half-perimeter above a
limit: the far half of the flops, along the longer side, goes to a new
buffer of the leaf buffer's size with ``insert_buffer -load_pins``, which
is placed in their middle and fed from the leaf buffer's input net, and
the leaf buffer moves to the middle of the near half. Split-1 split every
leaf net of flops over 40 um (154 nets). Split-2 split only leaf nets
behind a clock gate, over 25 um (254 nets), since ungated leaves switch
every cycle and their clock pins were under 60 ps.

=============================================  =========  =========  =========
figure at global route                         clean-7    split-1    split-2
=============================================  =========  =========  =========
register file, worst clock pin (SS estimate)   75.5 ps    67.9 ps    57.4 ps
register-file pins over 60 ps                  30         13         0
field buffer, worst clock pin                  51.9 ps    42.1 ps    42.1 ps
other flops, worst clock pin                   39.5 ps    39.4 ps    39.6 ps
clock-tree cells                               1,301      1,455      1,555
hold buffers, clock tree                       995        1,070      1,173
hold buffers, global route                     216        227        243
setup at SS                                    \+41.7 ps  \+32.8 ps  \+37.9 ps
hold at FF                                     \+6.0 ps   \+5.8 ps   \+6.0 ps
cell area                                      7,356 um2  7,397 um2  7,428 um2
cells without taps                             47,890     48,089     48,294
=============================================  =========  =========  =========

The layout at global route of run clean-8, which repeated split-2's
figures from a clean clone, shows the larger register-file fence in the
centre of the band below the macros:

.. image:: images/split2_groute.png
   :width: 480

Commit 'Clock tree: split each gated leaf net wider than 25 um' takes
split-2 into the flow. It is judged at global route only: no run has
routed it or signed it off, and its 1,416 hold buffers to global route
leave about 80 for the ECO under the goal of 1,500 (75 in clean-5).

Each stage's report (``report_stage`` in ``flow/stages/timing.tcl``)
now gives the worst clock-pin slew over both corners and the pins over
60 ps beside the slacks. On clean-7's global-route database it reads
``clock-pin slew 75.5 ps at u_merge.u_regfile/cost[1268]$_SDFF_PN0_/CLK,
30 pins over 60 ps``, the figures of the separate estimate above.

Where release 1.1 stands
------------------------

No run of this session signed off release 1.1. Clean-5 came nearest:
every check but the clock-pin slew behind the gates and the area goal
passed, but its clock gates drove their flops without buffers, which the
kit's clock gate cannot do within 60 ps. The flow now gives the gates
their trees back, the register file a larger fence, and splits the wide
gated leaf nets, which estimates every clock pin under 60 ps at SS at
global route. What it still needs, in order:

* a whole-flow run to the sign-off. Detailed routing of the flows with
  the builder's trees under the register file's gates took 20 to 23
  minutes for its first pass (6 minutes in clean-5, whose register file
  had no clock buffers), so the routing and the ECO's second routing each
  take well over an hour; an incremental ECO routing would save one of
  them;
* the clock-pin slew at TT from sign-off;
* the hold buffers of the final database against 1,500;
* the power outside the macros with the trees back (10.89 mW in clean-5
  without them, against 11.5).

The area goal is not met by any run: 7,107 um2 in clean-5 and 7,356 to
7,428 um2 at global route with the trees, against 6,900.

Run eco-inc-1: an ECO that keeps the untouched wires
----------------------------------------------------

The ECO stage removes every signal wire and routes the whole block
again, which doubles the detailed routing of a whole run. Eco-inc-1 tried
a stage that removes only the wires of the nets whose pins changed or
that join a new, resized or moved cell, on clean-5's routed database with
4 threads. The repair changed 98 cells and the stage removed the wires of
200 nets. The detailed routing in a fresh session then read the kept
wires with the rest, and its first pass stood at 911,074 violations when
30% done, after 3 min 37 s::

  Completing 30% with 911074 violations.
      elapsed time = 00:03:37, memory = 22575.67 (MB).

It was stopped there. The cause was not found: the kept wires may lack
the minimum-area patches that the router adds at its end, or may be read
as another net's shapes. The stage code is not in the repository, and
the ECO still routes the whole block again.

Run clean-8: the current flow from a clean clone
------------------------------------------------

Clean-8 was ``make signoff THREADS=12`` in a clean clone of commit
15e563c (split leaf nets in the flow), started at 16:34 beside a CI dry
run. It repeated split-2's figures to global route (1,173 and 243 hold
buffers, setup +37.9 ps at SS, hold +6.0 ps at FF) by 16:50. The first
pass of detailed routing took 23 min 1 s with 26,101 violations::

  [INFO DRT-0199]   Number of violations = 26101.

It was stopped in the second pass at the end of the working session, so
the current flow has no routed database and no sign-off run yet.
