Timing seen by global placement
===============================

Global placement runs in timing-driven mode. In eco-3 it reported a
worst slack of -4.5 ns at both of its timing-driven iterations, while the
repaired placement of the same run read +91.0 ps at SS, so the placer was
weighing its nets against a path that does not exist. This record finds
what it timed, and run place-9 removes the cause. Eco-3's placement
log::

  [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
  [INFO GPL-0101]    Iter: 293, overflow: 0.634, keep resizer changes at: 1, HPWL: 354243695
  [INFO GPL-0106] Timing-driven: worst slack -4.5e-09
  ...
  [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
  [INFO GPL-0101]    Iter: 405, overflow: 0.195, keep resizer changes at: 1, HPWL: 298997133
  [INFO GPL-0106] Timing-driven: worst slack -4.5e-09

Diagnosis
---------

The placement stage was repeated by hand on eco-3's power-grid database,
with the stage's own steps up to global placement at 4 threads: the
functional SDC, the slow corner alone, ideal clocks, ``scan_en`` held at 0
and the flow's fanout limit of 24. The placer's lines matched eco-3's
exactly, HPWL at iteration 293 and -4.5e-09 included. On the same
netlist, ``report_worst_slack`` with placement parasitics read +268.7 ps
after the initial placement and +93.9 ps after global placement, so no
path of the constraints comes near -4.5 ns. The scan enable is a constant
net while it is held, both clock crossings are bounded at 1 ns, and no
endpoint is left unbounded apart from the two reset synchronizer inputs.

The placer does not read the worst path. At each timing-driven iteration
the resizer repairs the netlist, then the placer takes the slack at the
driver pin of every net, and the lowest of them sets the bottom of the
ramp of net weights. Input ports count as drivers, clock nets do not.
Outside the clock network, 36 pins had a negative slack after global
placement, all of them input ports:

=========================  ==========  =================================
ports                      slack       input delay
=========================  ==========  =================================
``pwdata[31:8]``           -4,500 ps   4,500 ps on pclk
``pstrb[3:1]``             -4,500 ps   4,500 ps on pclk
``scan_in[0]`` to ``[8]``  -400 ps     400 ps on clk, chain 8 on pclk
=========================  ==========  =================================

None of these ports has a load. Every APB register is at most 8 bits
wide (interface specification, section "APB registers"), so synthesis
dropped the upper write-data bits and byte strobes, and the scan inputs
are connected only when the chains are stitched.
``report_checks -from [get_ports {pwdata[31]}] -unconstrained`` finds no
path. OpenSTA still gives such a port its input delay as arrival and,
with no load to take a required time from, reports a slack of minus that
delay. The net has a single pin, so the placer can move nothing on it,
but its slack sets the ramp for every other net.

With the placer's debug output on (``set_debug_level GPL timing 1``), the
first timing-driven iteration gave the worst real nets (+110.4 ps) a
weight of 1.08, where the ramp reaches 5. The 618 nets under +150 ps all
had weights between 1.05 and 1.08, so the placement was in effect not
timing-driven.

Fix
---

Before global placement, the stage now lists the input ports whose nets
have no load and sets a false path from them, and removes it again right
after global placement. Repair and the stage's reports therefore run on
the functional SDC as sign-off reads it, and later stages read the SDC
afresh, after scan stitching has connected ``scan_in``. Because the ports
carry no path, the exception changes no timed path. Removing their input
delays instead is not enough, because the port then takes the default
arrival of 0 and reads 0 ps, which is still below every real net.

Run place-9
-----------

Place-9 is ``make place THREADS=4`` at the fix, from eco-3's power-grid
database. The stage lists the ports it leaves out::

  [21:33:07] place: 36 input ports without loads left out of placement timing
  [INFO GPL-0106] Timing-driven: worst slack 1.10390364e-10
  [INFO GPL-0106] Timing-driven: worst slack 1.2224544e-10

Eco-3 ran at 8 threads. The repeat at 4 threads described above gave the
same placer lines as eco-3, so the thread count does not enter the
comparison. The weights come from the debug repeats of global placement,
before and after the fix. Slacks are at SS with ``scan_en`` held at 0.

==========================================  ==============  ==============
figure                                      eco-3           place-9
==========================================  ==============  ==============
placer worst slack, iteration 1             -4,500 ps       +110.4 ps
placer worst slack, iteration 2             -4,500 ps       +122.2 ps
weight of the worst nets, iteration 1       1.08            5
global placement HPWL                       293.5 mm        307.1 mm
routing overflow estimate (GPL-0041)        1.00, 42 tiles  2.16, 63 tiles
final weighted congestion (GPL-1005)        0.940           0.946
legalized HPWL                              318.7 mm        332.1 mm
repaired placed setup                       +91.0 ps        +96.3 ps
repaired placed TNS                         0               0
==========================================  ==============  ==============

The worst placed endpoint moved from ``u_registers.tiles[31]`` to
``u_tile_buffers.u_drain.u_walk.position[4]``, which was second in
eco-3 at +122.9 ps. The placer now draws the critical nets together
at the cost of 4.2% more wire and a higher, though still small,
overflow estimate.

Clock trees and global route
----------------------------

To see whether the gain lasts, place-9 was taken on through scan
stitching, clock trees and global route (``make groute THREADS=4``) with
the stages as they stand. Setup is at SS and hold at FF, both with
``scan_en`` held at 0, from the stages' own slack reports.

==========================================  ==============  ==============
figure                                      eco-3           place-9
==========================================  ==============  ==============
setup after clock-tree repair               +36.9 ps        +40.2 ps
hold after clock-tree repair                +14.3 ps        +14.8 ps
global route wire length                    534.8 mm        552.8 mm
global route overflow rounds                3               3
setup at global route, before repair        +12.9 ps        +10.5 ps
setup at global route                       +32.5 ps        +25.0 ps
hold at global route                        +15.0 ps        +15.1 ps
hold buffers at global route                119             123
==========================================  ==============  ==============

From the clock trees on, the worst setup path of both runs is a
register-file clock-gate enable from ``u_merge.event_anchor``::

  Startpoint: u_merge.event_anchor[1]$_DFFE_PP_
  Endpoint: u_merge.u_regfile/entries[38].u_clock_gate.u_icg
                                   24.99   slack (MET)

Its slack depends on when the gated clock reaches the gate, which the
placer does not see with ideal clocks. The placer's view of timing is
now right, but on this design its stronger weights bought 5.3 ps at
placement and lost 7.5 ps at global route, with 3.4% more wire.

Trial W2
--------

Trial W2 repeated place-9 with the weights capped at 2
(``-timing_driven_net_weight_max 2``) and took it to global route in the
same way. The cap was not committed.

==========================================  ==============  ==============
figure                                      place-9         W2
==========================================  ==============  ==============
placer worst slack, iteration 2             +122.2 ps       +107.4 ps
routing overflow estimate (GPL-0041)        2.16, 63 tiles  1.23, 40 tiles
legalized HPWL                              332.1 mm        319.9 mm
repaired placed setup                       +96.3 ps        +100.2 ps
setup after clock-tree repair               +40.2 ps        +33.3 ps
global route wire length                    552.8 mm        535.1 mm
setup at global route                       +25.0 ps        +29.8 ps
hold at global route                        +15.1 ps        +15.0 ps
==========================================  ==============  ==============

W2 keeps eco-3's wire length and placement overflow and places 9.2 ps
better than eco-3, but it too ends below eco-3's +32.5 ps at global
route. Differences of a few picoseconds after the clock trees are within
what one run tells, so neither setting is shown to help the routed
design.

Not checked
-----------

Detailed routing, the ECO, sign-off and the project's own checks were
not run on place-9, and neither was shift-mode timing during placement.
The scan enable still enters the placer's routability estimate as one
unbuffered net of 8,891 pins (GRT-0281), because it is buffered only
after global placement. That was not changed here.

On the one-cycle merge netlist
------------------------------

Run place-m1 placed the one-cycle merge netlist with the flow before
this fix, and the release run clean-2 with it::

  place-m1  [INFO GPL-0106] Timing-driven: worst slack -4.5e-09 (both iterations)
  clean-2   [INFO GPL-0106] Timing-driven: worst slack 5.911914e-11
  clean-2   [INFO GPL-0106] Timing-driven: worst slack 1.2766793e-10

===============================  ==========  ==========
figure                           place-m1    clean-2
===============================  ==========  ==========
placer worst slack               -4.5 ns     +59.1 ps, +127.7 ps
routing overflow (GPL-0041)      1.92        1.59
repaired placed setup at SS      +93.5 ps    +109.8 ps
===============================  ==========  ==========
