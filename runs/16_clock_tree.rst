Clock tree, hold margins and macro clocks
=========================================

The clock-tree stage of release 1.0 (run clean-2) inserted 4,438 hold
buffers, of which 4,398 stayed. Run record "Hold repair at the clock tree"
left three causes standing: the clock gates sit on a tree of their own,
the repair keeps 15 ps of margin with no figure behind it, and each macro
is clocked after the registers that feed it. This pass removes the three
at their cause. Hold buffers at the clock tree fall to 522, and none is left
on a macro input.

Every run below starts from clean-2's ``scanned.odb`` and runs the stage
directly with ``openroad -threads 4``. Run cts-0, the flow of release 1.0
at four threads, wrote a clock-tree database byte for byte clean-2's, so
clean-2's figures stand for it. Run hold-2 is the flow of commit 5c4c5d4.
Hold buffers are counted by ``scripts/hold_buffers.tcl`` (``make
report-hold``), with ``CHECK_DB`` pointing at each run's ``cts.odb``.

Gated and ungated flops
-----------------------

The tree builder puts every sink that is not a register clock pin on its
macro tree, and with the macros taken off the net that tree holds only the
96 clock gates::

  [INFO CTS-0011]  Clock net "clk" for macros has 96 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 6472 sinks.
  [INFO CTS-0036]  inserted 1 delay buffers

A gated flop sits three tree buffers, the gate and two buffers of its own
below the clk pin, and an ungated one seven buffers below it, so the gated
flops were clocked 25.5 ps at SS and 21.4 ps at FF before the ungated ones
(mean arrivals midway between early and late). The tool's own latency
balancer inserted one delay buffer. ``-balance_levels`` is no longer
honoured by this OpenROAD::

  [WARNING CTS-0132] -balance_levels is obsolete.

The stage now finds the gates and the root of their tree by tracing the
clock pins (a gate is a clock cell that is neither buffer nor inverter),
measures the mean arrivals, and puts a BUFx4 ahead of the root of the
gates' tree. It adds buffers while the gap left at FF is more than half
of what the last one gained. One was enough::

  cts: 1 delay buffers ahead of the clock gates, gated flops 8.1 ps before the ungated at FF
  cts: gates balanced, mean clk arrival: ungated 308.7 ps at SS, 173.8 at FF; gated 309.6 ps at SS, 165.7 at FF; macro 211.5 ps at SS, 120.3 at FF

A second buffer would have put the gated flops about 8 ps late at FF and
about 30 ps late at SS. The gates' clock now arrives
33 ps later at SS, which the register-file clock-gate enables gain: setup
at SS before repair went from -23.8 to +0.5 ps.

Repair margin
-------------

``scripts/hold_margin.tcl`` times a stage's database as the stage does,
both corners in one session, and the final database with the sign-off's
SPEF, one corner a session. For each hold check in functional mode it
takes the stage's slack less the sign-off's. Endpoints behind a cell that
a later stage added or resized are counted apart, because their paths
changed. On release 1.0, for the endpoints under 50 ps at the stage, in
ps::

  stage estimate                     corner   count   median   p95   p99   worst
  clock tree, cts.odb                FF       14158   0.1      1.5   4.0   14.5
  clock tree, final.odb              FF       14725   0.2      1.6   4.5   14.5
  clock tree, cts.odb                SS        3055   0.2      1.3   2.4   18.8
  global route, groute.odb           FF       14203   1.0      2.9   5.2   16.0
  global route, groute.odb           SS        2636   1.5      3.0   4.0   20.4
  ECO extraction, routed.odb         FF       14311   0.0      0.6   1.4    5.4
  ECO extraction, routed.odb         SS        3116   0.0      0.7   1.3    2.6

The second row times the final netlist with placement estimates, so it
measures the estimate alone, and it agrees with the first. The margins
are the 99th percentile at FF for the clock tree (5 ps) and global route
(6 ps), since later repairs take the rest, and the worst for the ECO
(6 ps), since nothing repairs after it. They stand in
``flow/stages/timing.tcl``. The figure is made again by::

  HOLD_STAGE=cts HOLD_FINAL_DB=build/flow/jxl_bsd/final.odb \
    HOLD_SPEF_DIR=build/signoff/jxl_bsd/parasitics openroad -no_init -no_splash -exit -threads 4 scripts/hold_margin.tcl

Within one clock net every scan link had 10 to 15 ps before repair, so at
the old margin the 1,861 such links each took a buffer, and at 5 ps none
does.

Macro clocks
------------

The macros' Liberty view holds 50 ps on every input. Hung at flop depth on
a leaf of its own, each macro was clocked about 30 ps after the packer and
copy-engine registers that feed it, and 730 macro inputs were short of
15 ps before repair, 524 of them negative. The macros lie along the north
edge, 100 to 160 um from the tree's upper buffers, and a long wire ending
in a 25 fF pin cost up to 79 ps at FF. Trials, with the tree built and no
repair (macro inputs short of 5 ps and of 0 ps at FF, worst of both
modes):

================================================================  ========  ========
macro clock                                                       under 5   under 0
================================================================  ========  ========
flop depth, leaf buffer beside the pin (cts-0)                    672       524
one level up, BUFx8 beside the pin (tree-l1)                      387       304
two levels up, BUFx8 beside the pin (tree-l2)                     441       370
three levels up, BUFx12f at the tap, BUFx8 at the pin (tree-r3)   158       88
four levels up, BUFx12f at the tap and at the pin (tree-r4)       43        3
the same, a BUFx12f every 50 um (tree-c4)                         131       90
register tree's root, BUFx12f at both ends (hold-2)               0         0
================================================================  ========  ========

Two levels up, the macro wires loaded two quadrant nets and delayed the
ungated flops by 9 ps at FF on average. Left on the net (tree-m1), the
macros went on the gates' tree, and the latency balancer added five delay
buffers and clocked them with the flops (190 ps against 186 at FF).
``-delay_buffer_derate`` 0 and 0.01 changed nothing. The stage now gives
each macro a branch of its own from ``clk_regs``, the root net of the
register tree: a BUFx12f beside the root buffer, one beside the pin, and
one between them where the branch is longer than 120 um. A longer branch
wire went over the 151 um that ``repair_design`` allows, and the stage
stopped in it with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or
modITerm``. The stage reports the lead::

  cts: u_tile_buffers.u_ram_i_0.u_macro clocked 38.9 ps at FF ahead of the mean of the 115 registers that feed it (31.2 ps of the earliest)
  cts: u_tile_buffers.u_ram_y_0.u_macro clocked 61.4 ps at FF ahead of the mean of the 164 registers that feed it (49.6 ps of the earliest)

The paths into the macros lose that lead in setup and the read paths gain
it. At SS, on the macro's typical view with its derates of 0.90 and 1.10,
so as estimates:

==================================  ============  ============  ============  ============
worst path                          cts-0 tree    hold-2 tree   clean-2 GRT   hold-2 GRT
==================================  ============  ============  ============  ============
into a macro, setup at SS           +244.6 ps     +129.5 ps     +178.9 ps     +82.6 ps
out of a macro, setup at SS         +329.4 ps     +446.5 ps     +230.8 ps     +398.5 ps
into a macro, hold at FF            +14.8 ps      +16.7 ps      +15.1 ps      +24.3 ps
out of a macro, hold at FF          +224.5 ps     +157.8 ps     +213.3 ps     +154.8 ps
==================================  ============  ============  ============  ============

The worst path into a macro is ``u_drain.u_stream_out.in_ready`` to the
chip enable of ``u_ram_x_0``. In cts-0 and clean-2 the worst macro input
had hold buffers, in hold-2 none.

Result
------

=========================================  ===============  ===============
clock-tree stage                           cts-0 (clean-2)  hold-2
=========================================  ===============  ===============
hold-violating endpoints (RSZ-0046)        3,397            279
hold buffers inserted (RSZ-0032)           4,438            522
on scan inputs                             2,127            197
on input ports                             420              316
on functional data                         535              7
on macro inputs                            226              0
mixed                                      1,090            2
total                                      4,398            522
scan links behind a buffer, one net / two  1,897 / 586      0 / 186
setup at SS before repair                  -23.8 ps         +0.5 ps
setup at SS                                +24.0 ps         +21.6 ps
hold at FF, func and shift                 +14.8, +14.8     +5.0, +5.0
hold at SS, func and shift                 +26.2, +39.9     +8.2, +24.4
placed wire length                         355.6 mm         353.5 mm
=========================================  ===============  ===============

Clock arrivals at the clock-tree stage, late at SS and early at FF, in
ps, with the spread from the earliest to the latest pin:

=====================================  =====================  =====================
clk sinks                              cts-0                  hold-2
=====================================  =====================  =====================
ungated flops (6,472), SS              332.4, spread 36.7     338.1, spread 36.7
gated flops (2,176), SS                307.2, spread 26.1     340.3, spread 26.1
clock gates (96), SS                   214.1, spread 21.8     247.3, spread 21.8
macros (6), SS                         352.0, spread 7.7      235.6, spread 30.7
ungated flops, FF                      163.0, spread 20.6     165.8, spread 20.6
gated flops, FF                        140.9, spread 13.9     156.8, spread 13.9
clock gates, FF                        98.3, spread 10.8      114.3, spread 10.8
macros, FF                             175.7, spread 6.4      117.7, spread 17.4
setup skew of clk (report_clock_skew)  185.6                  161.3
=====================================  =====================  =====================

Global route (``flow/stages/groute.tcl``) on hold-2's clock-tree database
routed without overflow::

  Total          3736936        737682           19.74%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 543159 um
  [INFO RSZ-0046] Found 50 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 50 hold buffers.

=====================================  ===============  ===============
global-route stage                     clean-2          hold-2
=====================================  ===============  ===============
overflow                               0                0
wire length                            547.5 mm         543.2 mm
usage of M2 to M7                      19.82%           19.74%
hold buffers inserted                  57               50
setup at SS before repair              -8.5 ps          -12.8 ps
setup at SS                            +23.4 ps         +30.1 ps
hold at FF, func and shift             +15.0, +15.0     +6.0, +6.0
hold at SS, func and shift             +26.0, +41.3     +11.4, +26.3
=====================================  ===============  ===============

Counted by ``scripts/hold_buffers.tcl`` on hold-2's global-route
database, the 572 hold buffers are 238 on scan inputs (all on links across
two clock nets), 324 on input ports, 8 on functional data, none on macro
inputs and 2 mixed.

Global route at four threads on cts-0's database routed to clean-2's
wire length (547,481 um). With the new margin of 6 ps it found no hold
violation, where clean-2 had added 57 buffers at 15 ps.

The worst setup path at SS is still a register-file clock-gate enable from
``u_merge.read_address``, at the clock tree::

  Startpoint: u_merge.read_address[1]$_DFFE_PP_
  Endpoint: u_merge.u_regfile/entries[61].u_clock_gate.u_icg
                        326.20  326.20   clock network delay (propagated)
                        211.11 1211.11   clock network delay (propagated)
                                 21.60   slack (MET)

At global route it is ``u_drain.u_walk.position[1]`` to
``current_type[2]`` at +30.1 ps, the next a gate enable from
``read_address[3]`` at +32.2 ps. The worst hold paths sit at the margin,
at the clock tree a pclk input (``pwdata[4]``, +5.0 ps at FF) and a
register-file scan link, at global route the scan link
``entries[21].value[8]`` to ``entries[20].value[8]`` (+6.0 ps at FF).

What is left
------------

The 316 buffers on input ports stay, since the specification's minimum
input delay of 0 causes them. The 197 on scan inputs are all on links
across two clock nets (186 pins). Before repair, 129 links between two
gated nets were short of 5 ps, because their clock paths share only the
gates' tree above the gates. Before repair, 19 links from a ``wide_store`` flop to an
ungated flop are still negative at FF (-19.8 ps at worst, -33.0 ps at SS
before), because a gated and an ungated path share only the clk pin and
carry the derates on eight stages each. Ordering each chain's clock nets
by arrival would take most of the cross-net buffers and was not tried.

What was checked and what was not
---------------------------------

``scripts/check_clocks.tcl`` passed on hold-2's clock-tree database at
TT, SS and FF, on placement estimates. The port registers lie within 18.6,
23.9 and 15.7 ps of the mean arrival (limit 30). Measured in a separate
session at TT, the worst clock-pin slew is 37.7 ps on a flop and 20.0 ps
on a macro (26.5 ps in cts-0).
``scripts/check_final.tcl`` passed on it, with the register-file fence
(11.4% of the core, no member outside) and the nine chains. The chain list
written by the stage is the same as cts-0's. The measuring script
failed, as it must, on a copy of the SS SPEF without one leaf net::

  Error: hold_margin.tcl, 202 hold_margin: 1 drivers ahead of a timing check have no parasitics, for example clkbuf_leaf_245_clk_regs/Y

Detailed routing, the ECO stage, extraction and ``signoff run`` were not
run, so the hold buffers in the final database and the sign-off's hold
slack are not known. They number 572 up to global route. The margins
rest on one release, and the degradation at the macro inputs, whose
parasitics changed most, should be measured again on the next routed
run. The macro paths rest on its typical Liberty view. The scan-shift
simulation was not run, since the chains are unchanged.
