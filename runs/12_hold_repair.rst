Hold repair at the clock tree
=============================

The hold repair of the clock-tree stage (``repair_both``) added 6,474
buffers to eco-3, about one routed cell in ten. This pass counts them by
the pins they feed, finds the cause of each large class, and reorders the
scan chains at the clock-tree stage, which removes about 2,400 of them.

Every run below is ``make cts THREADS=4`` on a copy of eco-3's build
folder. Synthesis ran again because the bench list in ``design.json`` had
changed, and its netlist differs from eco-3's only in the source paths of
its attributes, so the floorplan came out identical and placement and the
stitched chains were reused. Rebuilt with the flow of commit 6caeefc, the
clock-tree database was byte for byte eco-3's, so that run stands for
eco-3 below. Hold buffers are counted by ``make report-hold``
(``scripts/hold_buffers.tcl``), which follows each buffer down to the pins
it feeds and classes them by pin and by the startpoint of the worst hold
path through them. A pin fed can be a timing check or the input of a gate
further up the path.

Counts in eco-3
---------------

::

  [INFO RSZ-0046] Found 5008 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6474 hold buffers.

  class             buffers       pins
  scan_input           4227       4202
  input_port            394         92
  functional_data       499        722
  macro_input           408        466
  output_port             0          0
  mixed                 937          0
  total                6465       5482
  mixed functional_data+scan_input: 834
  mixed functional_data+macro_input: 103
  scan links behind hold buffers: 1041 on one clock net, 3161 across two

The database holds 6,465 of the 6,474 buffers inserted. A mixed buffer
drives a net that feeds pins of two classes, in most cases a scan input
and a data pin on one flop's output net.

Scan inputs
-----------

The chains are stitched by location after placement, before any clock
tree exists. A query on eco-3's clock-tree database with the hold buffers
taken out found that 4,303 of the 8,785 flop-to-flop links joined flops on
two clock nets (two leaf buffers, or two clock gates, or a gate and a
leaf). Links within one clock net are short of hold only by the repair's
own margin, while links across two nets carry the skew between the nets:

============================  =======  =================  ===============
link                          links    under 15 ps        negative
============================  =======  =================  ===============
one clock net                 4,482    1,005              0
two nets, both gated          1,965    1,806              296
two nets, gated and ungated   112      103                59
two nets, both ungated        2,196    1,242              16
two nets on pclk              30       10                 0
============================  =======  =================  ===============

Slacks are the worse of FF and SS in functional mode. The 96 clock gates
of the register file and of ``wide_store`` hang on a tree of their own
with three buffer levels, while the ungated flops sit five or six levels
down the register tree. A gated flop's clock arrives earlier, and the
worst links of the class run from a gated flop to an ungated one
(the report with ``HOLD_PATHS=3`` on eco-3's database, which takes the
hold buffers out again)::

  Startpoint: u_merge.wide_store[7].value[14]$_DFF_P_
  Endpoint: u_merge.wide_cost[30]$_DFFE_PP_
  Corner: fast
                                -30.25   slack (VIOLATED)
  Startpoint: u_merge.u_regfile/entries[38].value[15]$_DFF_P_
  Endpoint: lanes[0].u_lane.stage3_level[10]$_DFF_P_
  Corner: slow
                                -28.57   slack (VIOLATED)

Two register-file entries share their clock path only down to the
branch of the gates' tree above their clock gates, so the derates act on
the gate and the buffers below it on each side. Stitched by location, a
chain passes from one entry to another at almost every flop, because the
entries' flops are interleaved in the fence.

Within one clock net the slack before repair is at least +12.2 ps at FF
(median +18.1 ps). The repair keeps 15 ps above the constraints' 10 ps
of hold uncertainty, so about one such link in five got a buffer. The
worst of them, at FF::

  16   14.25   16.29   25.42  169.57 ^ clkbuf_leaf_380_clk_regs/Y (BUFx8_ASAP7_75t_L)
   2    1.45   15.06   30.36  200.55 v lanes[0].u_lane.stage2_residual[7]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
               15.06    0.08  200.63 v lanes[0].u_lane.stage3_square[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
  16   15.86   17.72   29.57  194.95 ^ clkbuf_leaf_380_clk_regs/Y (BUFx8_ASAP7_75t_L)
               18.71    2.33  197.28 ^ lanes[0].u_lane.stage3_square[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -25.38  181.90   clock reconvergence pessimism
                        6.49  188.39   library hold time
                               12.25   slack (MET)

Input ports
-----------

The 92 pins of this class take 4.3 buffers each, and the worst port,
``coef_tuser[0]``, has -57.2 ps at SS before repair. The stream inputs have a
minimum input delay of 0 from the clock arrival at the reference register that
``at_mean_arrival`` chooses. In the hold check the port launches at that
register's early arrival and the port register captures at its own late
arrival, with no reconvergence credit for the clock path they share, from
the clk port through the root buffers, for example::

  Startpoint: coef_tlast (input port clocked by clk)
  Endpoint: u_coef_input.input_last$_DFF_P_
  Corner: slow
       2   23.01  187.02   83.68   83.68 ^ clk (in)
                   22.47    0.34  294.88 ^ u_coef_input.beat_coef[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            0.00  294.88 v input external delay
       2   24.08  195.87   96.70   96.70 ^ clk (in)
                   24.39    0.26  333.48 ^ u_coef_input.input_last$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                            0.00  343.48   clock reconvergence pessimism
                                  -51.00   slack (VIOLATED)

The first two clock lines are the launch side (the reference register)
and the last two the capture side. The two arrivals lie 38.6 ps apart,
and 13 ps of that lies in the clk port itself, whose BUFx2 driving cell
gives the root a slew of 187 ps at SS. Sign-off makes the same check, so
the class is left as it is. Changing the hold reference of the ports is
a change to the constraints and needs its own review against the
specification's port budgets.

Macro inputs and functional data
--------------------------------

The tile-buffer macros' Liberty view has a hold time of 50 ps on every
input, and each macro's clock pin, on a leaf buffer of its own that
drives its 25 fF, is clocked about 30 ps after the copy-engine register
that feeds it. At FF::

                 11.93    0.19  163.08 ^ u_tile_buffers.u_copy_engine.write_data[24]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     1   25.46   26.06   51.43  210.01 ^ clkbuf_macro_2_clk/Y (BUFx8_ASAP7_75t_L)
                 20.30    2.89  212.91 ^ u_tile_buffers.u_ram_x_0.u_macro/clk (fakeram_256x128)
                        -18.11  204.80   clock reconvergence pessimism
                         50.00  254.80   library hold time
                                -35.92   slack (VIOLATED)

Of the 722 pins of the functional-data class (499 buffers), all but one
are gate inputs. The one timing check among them,
``u_accumulator.sum_bias[6]``, has +5.7 ps at FF without the buffers, so
it was short only of the repair's margin. The paths through the gate
inputs were not traced. Neither class was changed here.

Fix
---

Commit 150df87 reorders each chain at the clock-tree stage, after the
tree and the macro leaf buffers are built and before the repair. Each
chain is traced from its ``scan_in`` buffer and relinked so that the flops
of one clock net follow one another, nearest first, and each net is
followed by the net with the nearest flop. Each chain keeps its flops,
its first and last flop (and so its pins), and its synchronizer pairs, so
the rules of the specification on chain length, clocks and synchronizers
hold as before. The stage writes the chain list for the scan-shift
simulation again. Two orders were tried first:

========  ============================================  ============  ========  ===========
run       order                                         links across  buffers   wire length
========  ============================================  ============  ========  ===========
eco-3     by location (scan stage)                      4,303         6,474     340.2 mm
H1        nets and flops in stitched order              870           3,821     354.2 mm
H2        flops nearest first, nets in stitched order   870           4,065     348.6 mm
hold-1    flops nearest first, nearest net next         870           4,077     347.7 mm
========  ============================================  ============  ========  ===========

Wire length is the placed half-perimeter length after the stage's last
legalization. Hold-1 is the flow of commit 150df87. H1 needed the fewest
buffers but added the most wire, so the nearest-first order was kept.

Result
------

=====================================  ==============  ==============
clock-tree stage                       eco-3           hold-1
=====================================  ==============  ==============
links across two clock nets            4,303           870
hold-violating endpoints (RSZ-0046)    5,008           3,015
hold buffers inserted (RSZ-0032)       6,474           4,077
on scan inputs                         4,227           1,871
on input ports                         394             394
on functional data                     499             504
on macro inputs                        408             416
mixed                                  937             872
scan links behind a buffer, one net    1,041           1,601
scan links behind a buffer, two nets   3,161           618
setup at SS                            +36.9 ps        +41.3 ps
hold at FF, func and shift             +14.3, +15.0    +13.0, +13.0
hold at SS, func and shift             +28.2, +37.5    +31.2, +38.2
placed wire length                     340.2 mm        347.7 mm
flop-to-flop scan links, sum           15.3 mm         24.1 mm
=====================================  ==============  ==============

Slacks are those of ``reports/cts_slack.rpt``, after the stage's repair.
The worst hold path at FF ends on a macro data pin in both runs. Before
the repair, setup at SS read -40.2 ps where eco-3 read +37.0 ps, and
``repair_design`` found three nets over the slew limit (none in eco-3)
and fixed them with six buffers, after which the setup repair found no
violation.

The links are longer because a chain now visits each clock net's flops
in turn, instead of sweeping the stripe in bins of eight rows. 92 links
are longer than 20 um (11 before).

Global route
------------

``make groute THREADS=4`` on hold-1's clock-tree database routed without
overflow::

  Total          3736546        723723           19.37%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 538152 um
  [INFO RSZ-0046] Found 75 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 72 hold buffers.

=====================================  ==============  ==============
global-route stage                     eco-3           hold-1
=====================================  ==============  ==============
overflow                               0               0
wire length                            534.8 mm        538.2 mm
usage of M2 to M7                      19.14%          19.37%
hold buffers inserted                  119             72
setup at SS before repair              +12.9 ps        +11.7 ps
setup at SS                            +32.5 ps        +20.5 ps
hold at FF, func and shift             +15.0, +15.0    +15.0, +15.0
hold at SS, func and shift             +31.3, +39.0    +33.4, +38.9
=====================================  ==============  ==============

The worst setup path is in both runs a register-file clock-gate enable
from ``u_merge.event_anchor[1]``. The difference lies in one buffer on
it, which eco-3's repair had swapped to SLVT::

  eco-3   19   26.69  153.30   76.54  969.91 ^ u_merge.u_regfile/place4083/Y (BUFx2_ASAP7_75t_SL)
  hold-1  19   26.48  176.00   96.03  986.98 ^ u_merge.u_regfile/place4083/Y (BUFx2_ASAP7_75t_L)

In hold-1 the path already met the repair's 20 ps setup margin, so the
repair left it alone. Run route-3 lost 18 ps on these enables between
global route and sign-off, so this path needs watching in the next
routed run.

What was checked and what was not
---------------------------------

``make report-hold-bad`` cut one hold buffer from its loads in memory and
failed, as it must::

  Error: hold_buffers.tcl, 150 hold_buffers: hold8731 reaches no endpoint
  make: *** [Makefile:212: report-hold-bad] Error 1

``scripts/check_final.tcl`` passed on hold-1's clock-tree database,
including the chain check (9 chains of at most 1,091 flops, chains 0 to
7 on clk and 8 on pclk, none ending on a synchronizer's first stage).
``scripts/scan_shift.sh`` passed 9 of 9 chains on a netlist written from
that database with the chain list written by the stage. The stitched
database of the scan stage is unchanged, so the CI's chain check still
reads the location order.

Detailed routing, the ECO stage, extraction and ``signoff run`` were not
run on the new chains, and the scan-shift simulation was not run on a
final netlist. The input-port, macro and functional classes and the
mixed buffers were not changed.

On the one-cycle merge netlist
------------------------------

The first run of the one-cycle merge unit (route-m1) still used the
location order. The release run clean-2 uses the reordering, and its
first attempt stopped in the clock-tree stage::

  Error: cts.tcl, 246 cts: scan chain 0 forks or breaks after 540 flops on _05124_

The scan stage's ``repair_design`` had put a buffer (``wire7534``) on a
long link, so the QN net of ``u_field_buffer.input_data[9]`` reached the
next scan input only through it. Commit 2be525f traces each link through
buffers and removes a buffer that drives nothing after the relink (one on
this netlist). Counted by ``make report-hold`` on each clock-tree
database:

=====================================  ==============  ==============
hold buffers at the clock-tree stage   route-m1        clean-2
=====================================  ==============  ==============
on scan inputs                         4,442           2,127
on input ports                         371             420
on functional data                     548             535
on macro inputs                        398             226
mixed                                  1,359           1,090
total                                  7,118           4,398
scan links behind hold buffers,        1,038 / 3,238   1,897 / 586
one clock net / two
setup at SS after repair               +20.7 ps        +24.0 ps
hold at FF                             +14.5 ps        +14.8 ps
=====================================  ==============  ==============

The two runs also differ in placement (clean-2 has the placement fix of
run record "Timing seen by global placement"), so the drop is not due to
the reordering alone. The inserted count in the stage log is 7,125 and
4,438. The report counts the buffers still present when the stage ends.
