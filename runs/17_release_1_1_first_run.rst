Release 1.1, first full run
===========================

Run clean-3 is the first whole-flow run of the recovered design: the
rebuilt register file and field buffer, the wide layers written straight
into the draining buffer, and the clock-tree stage of run record "Clock
tree, hold margins and macro clocks". It is ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` in a clean clone of commit 9989b69 beside the
specification's locked files, from an empty build folder. It reached
detailed routing and was stopped there, so there is no routed, extracted
or signed-off figure of release 1.1 yet. Release 1.0
stays the signed-off release.

.. image:: images/clean3_groute.png
   :width: 480

The picture is the global-route database. The macro row, the keep-out and
the pins were placed again on the smaller outline by the floorplan script,
and the register file's fence is the square in the centre of the band.

Figures to global route
-----------------------

=====================================  ==============  ==============
figure                                 clean-2         clean-3
=====================================  ==============  ==============
synthesized cells (without macros)     61,385          45,663
synthesized cell area                  7,572 um2       6,343 um2
core, die                              177.12, 181.44  170.64, 174.96
starting utilization                   51.0%           50.7%
register-file fence, share of core     11.4%           8.9%
placed setup at SS                     \+109.8 ps       \+136.0 ps
hold buffers, clock tree               4,438           837
hold buffers, global route             57              794
setup at SS, global route              \+23.4 ps       \+42.0 ps
hold at FF, global route               \+15.0 ps       -3.9 ps
global-route wire length               547.5 mm        566.9 mm
cells at global route, without taps    (65,194 final)  48,155
cell area at global route              (8,572 final)   7,378 um2
=====================================  ==============  ==============

Clean-2's figures come from its own logs and reports in the build folder of
that run. The clean-3 cell counts and areas at global route come from a
query of ``groute.odb`` that leaves out taps and fill, as the sign-off's
``placed_cells`` does. The hold buffers at the clock tree are those of
``scripts/hold_buffers.tcl`` on clean-3's ``cts.odb``::

  class             buffers       pins
  scan_input            535        444
  input_port            300        104
  functional_data         2          2
  macro_input             0          0
  mixed                   0          0
  total                 837        550

Hold at global route
--------------------

The clock-tree stage timed the design with placement parasitics and found
the gated and ungated flops balanced on average (``gated 169.7 ps at FF,
ungated 167.5``). With global-route parasitics the hold repair found 583
endpoints short and inserted 794 buffers, almost all on the step words of
the field buffer, and one path was still short after the repair::

  Startpoint: u_field_buffer.input_data[11]$_DFF_P_
  Endpoint: u_field_buffer.banks[1].words[55].value[11]$_DFF_P_
                          177.93  177.93   clock network delay (propagated)
     12   55.12   12.22   17.33  119.54 ^ delaybuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
      4   10.71   20.39  124.34  243.88 ^ clkbuf_leaf_22_clk/Y (BUFx8_ASAP7_75t_L)
      1    3.30   23.05   21.78  265.66 ^ u_field_buffer.banks[1].words[55].u_clock_gate.u_icg/GCLK
                                 300.32 ^ u_field_buffer.banks[1].words[55].value[11]$_DFF_P_/CLK
                                  -3.91   slack (VIOLATED)

The step word's clock arrives 122 ps after that of the input register at
FF. Most of it lies in one net of the gates' tree: ``delaybuf_0_clk``, a
delay buffer of the tree builder's balancing at (140.1, 56.4) um, drives
twelve leaf buffers of the field buffer's gates around (150, 87) um and one
more at (131.8, 8.4) um, 55 fF in all. With the routed wire the stage from
it to ``clkbuf_leaf_22_clk`` takes 124 ps, where the placement estimate of
the clock-tree stage had far less. The balance of the clock-tree stage is
a balance of means on placement parasitics, so it does not see one branch
of the gates' tree that the routed wire makes slow.

The next attempt must judge the gates' tree on global-route parasitics and
balance each gate's branch, not the mean: for example by splitting the
delay buffer's far load off and clustering the gates of one word group
under one leaf, or by rebalancing the gated branches at global route ahead
of the hold repair. The field buffer's input register drives 128 words,
so every picosecond of skew there costs buffers on 16 nets of 128 loads.

Detailed routing
----------------

The first pass of detailed routing took 25 min 8 s (4 h 3 min of CPU at 12
threads) and left 26,931 violations, against 9 min 25 s and 20,401 in
clean-2 at 14 threads. Other jobs shared the machine for part of that
time, so the times compare only roughly. The picture shows the field
buffer's step flops and read trees packed into two dense discs in the east
third, which the router reaches through few tracks. The next attempt
should spread them (a density padding or a fence for the field buffer) and
judge the result at global route by its congestion map before detailed
routing.

Placement density, judged at global route
-----------------------------------------

Global placement ran at a target density of 0.60 with the cells and macros
at 52.8% of the core, so the placer packed the field buffer up to the
target and left a third of the band below the macros nearly empty. Run e1
lowers the target to 0.55 and reruns placement, scan stitching, the clock
tree and global route from clean-3's power-grid database, with the flow of
clean-3 otherwise and 4 threads. The arrivals of the gated flops at FF are
those of a query of each global-route database with global-route
parasitics, the mean of each clock gate's flops:

=====================================  ==============  ==============
figure                                 clean-3         e1
=====================================  ==============  ==============
placement target density               0.60            0.55
placed setup at SS                     \+136.0 ps      \+121.2 ps
ungated flops, mean arrival at FF      191.1 ps        197.4 ps
field-buffer gates, latest at FF       282.5 ps        229.0 ps
register-file gates, latest at FF      218.2 ps        222.3 ps
hold buffers, clock tree               837             967
hold buffers, global route             794             147
hold buffers to global route           1,631           1,114
setup at SS, global route              \+42.0 ps       \+22.0 ps
hold at FF, global route               -3.9 ps         \+6.0 ps
global-route wire length               566.9 mm        566.4 mm
cells at global route, without taps    48,155          47,696
cell area at global route              7,378 um2       7,339 um2
=====================================  ==============  ==============

The latest field-buffer gate now lies 32 ps after the mean of the ungated
flops at FF, against 91 ps, and the hold repair at global route needs 147
buffers in place of 794. Global route still needed eleven extra rounds to
remove its overflow in both runs. The worst setup path at global route is
a register-file clock-gate enable from ``u_merge.read_address[4]`` in e1,
at +22.0 ps. ``scripts/check_floorplan.tcl`` passed on e1's placed
database. Commit 'Placement: target density near the utilization' takes
the density of e1 into the flow.

.. image:: images/e1_groute.png
   :width: 480

In e1 the clock-tree stage found the gated flops 0.8 ps early on the tree
as built, and its balance still added one delay buffer, which left them
12.2 ps late at FF::

  cts: tree built, mean clk arrival: ungated 308.4 ps at SS, 172.4 at FF; gated 316.5 ps at SS, 171.6 at FF
  cts: 1 delay buffers ahead of the clock gates, gated flops -12.2 ps before the ungated at FF

Run e2 tried a floor of 10 ps on that balance from e1's stitched
database. It added no delay buffer and left the gated flops 7.5 ps early
at FF. Setup at global route rose from +22.0 to +27.2 ps, but the hold
buffers went from 967 to 953 at the clock tree and from 147 to 318 at
global route, 1,271 in all against 1,114, so the floor was taken back and
the flow keeps e1's balance.

What was not run
----------------

Clean-3 was stopped at 11:54, 91 minutes into detailed routing, in the
first optimization pass (40% done with 22,141 violations), because it
could not finish in the working session and the placement that it routed
had been replaced by that of run e1.
The ECO, the final database, the GDS, ``signoff run``, the project's own
checks of the final database, the hand-off views and ``signoff run
--release`` did not run on release 1.1. The power of release 1.1 and the
table of the run record "Area and power recovery" for release 1.1 need the
sign-off run and are not given. On the same RTL, run bench-2 (``signoff
run --only lock,design,bench,coverage,mutants``) passed with 12 of 12 bench
runs, ``bench_tile_cycles`` 14,223, 99.1% of lines and 99.2% of branches,
and 29 of 30 and 20 of 20 mutants (survivor 5 is described in the design
review, section "Surviving mutants"). Run faults-1 (``--only
lock,design,bench,faults``) caught 17 of 17 planted faults in 577 s.
``scripts/prove_mutants.sh`` gave
PROVED for the three proofs and ``--bad`` gave DIFFERS for each, and a CI
dry run of ``.ci/run`` with an empty HOME passed in 638 s.
