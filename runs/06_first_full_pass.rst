Scan chains, clock trees and routing
====================================

The flow of commit 13b3ef3 took the block from synthesis to a routed,
filled GDS for the first time, and ``signoff run signoff/jxl_bsd.toml``
judged it in full, in ``func`` and ``shift`` at SS, TT and FF (run route-2
below). DRC, LVS, routing, antennas, the grid, IR drop, power, placement,
macros and equivalence pass. Timing, electrical limits, clock slew, one
crossing, gate-level simulation and the register match to the RTL stay
open, each in ``signoff/pending``.

.. image:: images/routed.png
   :width: 50%

Scan chains
-----------

The scan stage counted 8,758 clk flops and 68 pclk flops::

  [20:49:49] scan: 8758 clk flops, 68 pclk flops
  Error: scan.tcl, 54 scan: 8758 clk flops do not fit 7 chains of 1200

Seven chains of 1,200 cannot hold the clk flops once one of the plan's
eight chains is kept for pclk. The ports widened to nine chains (design
review row I1), chains 0 to 7 in stripes of equal count from west to east
and chain 8 on pclk::

  scan: 9 chains of 1094, 1095, 1095, 1095, 1094, 1095, 1095, 1095, 68 flops; 651 tie cells removed

``scripts/scan_shift.sh`` flushed all nine chains of the final netlist
(9 of 9 pass, 138 s in Icarus). With ``--inject`` one flop of chain 3 is
skipped and the check fails (8 of 9 pass, length 1094 found against 1095
listed).

Clock pin
---------

The clk pin was placed with its centre on the die edge, so half of it lay
outside the die, and detailed routing stopped::

  [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 87780 0 ) ( 91770 3990 ).

``place_pin -force_to_die_boundary`` puts it at (90.73, 0.04) um, the
centre of the south edge.

Hold on the register file's scan inputs
---------------------------------------

After global routing the functional mode still missed hold by 43.8 ps at
FF on scan-in pins of the register file. The capture clock reached
``entries[55]`` 88 ps after the launch clock of ``entries[49]``, most of
it one long wire to a leaf buffer of the clock-gate tree::

  90.26  200.26 ^ clkbuf_leaf_10_clk/Y (BUFx8_ASAP7_75t_L)

The flow had repaired hold with ``scan_en`` free. OpenSTA passes no edge
through a clock gate whose test enable is 1, and with the enable free the
repair left these paths. The repair now runs with ``scan_en`` held at 0,
then at 1, as sign-off holds it. The first stage run still ended with
RSZ-0064 (unable to repair within margin); a second repair in a session
of its own cleared the same database with 73 buffers.

ECO
---

The routed database misses setup by 27.3 ps and hold by 31.4 ps. The
first ECO stage repaired 228 cells and rerouted the touched nets after an
incremental global route. In a new session that route guides every net
afresh, the old wires then leave their guides, and the router crashed::

  Error: checkConnectivity break, net wc_tdata[106]
  Segmentation fault

The ECO now removes every signal wire and routes the block again on the
new guides, after ``repair_design`` for the slew misses below.

Sign-off of the routed database
-------------------------------

======================================  ==============  ===============
figure                                  limit           route-2
======================================  ==============  ===============
setup, func, SS                         0               -27.3 ps
hold, func and shift, FF                0               -31.4 ps
setup, shift, SS                        0               +776.8 ps
max slew at SS                          320 ps          787 ps, 459 pins
clock-pin slew at TT                    60 ps           86.0 ps, 12 pins
port registers from the mean arrival    30 ps           19.0 ps
clock arrival, clk, SS (mean)                           305 ps
clock skew                                              83.8 ps
IR drop at SS, 3 mW a macro             2%              1.16% (7.3 mV)
power (workload activity)                               49.0 mW
DRC markers beyond the stock block's    0               0
LVS, equivalence, antennas              pass            pass
cells (with taps, without fill)                         69,206
wire length                                             478,057 um
======================================  ==============  ===============

The worst setup paths end on the register file's clock-gate enables
(``u_merge.event_second`` to ``entries[39].u_clock_gate``). The worst slew
is on register-file outputs that reach read logic outside the fence,
30 um away through an SDFHx1. The 12 slow clock pins are copy-engine
flops on one leaf.

Review rows
-----------

* Row 7: the merge read path (read address through a register-file read
  port to ``quadrant_cost``) has +57.2 ps at SS on the routed design, and
  the register-file write enables -27.3 ps.
* Row 8: the west third of the band below the macro row holds cells on
  45.8% of its 5,484 um2 (``check_final.tcl``, taps and fill left out).
* Row 9: sign-off's static IR drop at SS with 3 mW a macro is 1.16%.

Own checks
----------

``check_final.tcl`` passes on the final database: SLVT 14.1% of cells,
register-file region 3.1% of the core, 55.4% utilization, square outline,
keep-out without cells, wires, vias or pins below M6, and nine chains. With
``CHECK_BAD=1`` every check fails. ``check_clocks.tcl`` passes at SS, TT
and FF, with port registers within 5.8 ps of their mean at SS. Its own
extraction gives a clk insertion delay of 158 ps at SS against sign-off's
305 ps, so its figures are low, and sign-off's port skew (19.0 ps) is the
one to quote.

RTL freeze
----------

The RTL is frozen at commit 718e298. These runs called for one RTL
change, the nine scan ports, and none since. The bench reaches 99.1% of
lines and 99.2% of branches, and coverage runs in CI. After the freeze an
RTL change needs a reason from a report, a review row or a failing test.
The bench changed once after the freeze (commit 713f430): gate-level runs
from a random power-up state showed that it took output beats that moved
during reset.

Second ECO
----------

The second ECO stage (commit 0a15f24, with ``repair_design`` added)
repaired 290 cells on the extracted parasitics, removed every signal wire
and routed again, 23,525 router markers down to 0 in about an hour. Its
database met setup and narrowed hold and slew (run eco-2, sign-off with
the SDC of commit 70ec25b)::

  setup_slack_ns=0.010267 hold_slack_ns=-0.010218

============================  ================  ================
figure                        route-2           eco-2
============================  ================  ================
setup, func, SS               -27.3 ps          +10.3 ps
hold, FF                      -31.4 ps          -10.2 ps
pins over 320 ps slew, SS     459               78 (worst 451 ps)
router check markers          0                 21,115 Min_Area on M2 and more
KLayout DRC beyond stock      0                 287 M2.S.6, 1,679 M3.S.6 and more
GDS shapes missing (LVS)      0                 12 on M2
============================  ================  ================

The router reported no violation at its end, yet sign-off's checker found
thousands of minimum-area and corner-spacing markers and twelve M2 shapes
that the GDS lacks. The cause is not found. Because a layout that fails
DRC is worse for the chip than 31 ps of hold, the final stage reads the
routed database again, and the ECO stays a stage of its own until its
reroute is clean.

Gate-level simulation
---------------------

In route-2 every gate-level run failed at 1.5 ns, from random and all-ones
power-up states alike::

  BENCH FAIL [workload] 1.500 ns: wc word 0 (tile 0 word 0): expected data
  0000000000000000000dffecffb5ffc4 last 0, got data ffffffffffffffffffffffffffffffff last 1

The valids start high and the bench took a beat that moved during reset as
word 0. With the bench of commit 713f430, which voids such beats as the
interface now states, ``signoff run --only gatesim`` passed all 22 runs on
the synthesized and the route-2 netlists.

Last run
--------

Run route-3 judged the route-2 database again with the SDC of commit
70ec25b (chain 8's ports on pclk), the allowed reserved bits and the
corrected bench, and wrote ``runs/signoff.csv`` with ``--record``.
