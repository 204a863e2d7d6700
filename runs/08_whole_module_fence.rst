Register-file fence round the whole module
==========================================

Runs route-3 and route-4 showed a ring of congestion round the
register-file fence, which then held only the 1,536 flops and 64 clock
gates in 3.1% of the core. Every register-file output feeds the four read
multiplexers, so some 6,000 read-logic inputs had to cross the fence edge,
and the 14,600 read and write cells packed round it. This pass moves the
whole module into the fence, finds why that failed before, and takes the
result through detailed routing.

Cause
-----

Run record "Register-file fence at LANES = 3" tried the whole module in a
fence of 10.6% and saw legalization add 49% to the wire length. Trial F1
repeated it at 11.6% and met the same figure in the clock-tree stage,
after hold repair had added 1,684 buffers inside the fence::

  1684 new cells inside the register-file fence joined it
  max displacement           25.0 u
  delta HPWL                   49 %

With the detailed placer's debug output on, the first fence member it
tried failed its site search::

  Diamond search hold13278 (1077, 210) bounds (1082-1576, 110-280)
  Diamond search hold13278 (58299, 56827) to (0, 0)

The buffer's centre lies inside the fence, so it had joined the group, but
its left edge lies outside. The search starts from the cell's own site
(x = 1077), which is outside the fence's bounds (from x = 1082), and never
enters the fence from there. The placer then gives up on the whole group
and places every member again from the fence's corners (its brick
placer), which caused the 49%. Four cells were in that position.

Global placement has a quirk of its own here. It counts the row gaps
under the keep-out (323 um2) as fixed cells inside the fence as well, and
so reports a fence fill of 71.6% where the real one is 55%::

  [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
  [INFO GPL-0110] Timing-driven: new target density: 0.7200001

The raised target spreads the register file evenly over the whole fence,
which is what is wanted, so it is left as it is. With the old flops-only
fence the same quirk had set the fence's target to 0.82 and packed the
flops into two thirds of it.

Fix
---

Commit e874a23 fences every cell under ``u_merge.u_regfile`` in a square
sized at 55% density, 60.3 um on a side and 11.6% of the core (the limit
is 12%). Before each legalization, fence members that cross the fence
edge are moved inside it. The clock-tree stage now joins its new buffers
to the group before its first legalization as well (a leaf buffer had
stopped it with DPL-0036). Because global routing now converges easily,
it keeps a quarter of the tracks free again, and 40% on M2, as in route-3.

Trials
------

Both trials ran the stages of commit 6803f41 with only the changes named.
Slacks are at SS with the scan enable held at 0.

=====  =============================  ===========  ============  ==============
run    fence                          legalized    WNS placed    global route
=====  =============================  ===========  ============  ==============
F1     whole module, square, 11.6%    +3%          +91.0 ps      3 rounds, 31 s
F2     whole module, 2:1, 11.6%       +53%         +16.9 ps      not run
=====  =============================  ===========  ============  ==============

For comparison, the flops-only fence placed the route-3 netlist at
+67.4 ps (trial P1 in run record "Timing closure and the register
match"). F2 was stopped after placement. F1 was taken through global route, with
the fence fix in place from the clock-tree stage on.

Run route-5
-----------

Route-5 is the flow of commit e874a23 run by ``make`` from the
floorplan, at 8 threads up to global route and 14 in detailed routing.
Placement and global route gave the same figures as trial F1.

===========================  ==============  ==============
global route                 route-4 (G1)    route-5
===========================  ==============  ==============
track reserve (M2)           20% (30%)       25% (40%)
overflow rounds              18              3
router time                  2 min 14 s      31 s
wire length                  602.1 mm        534.8 mm
setup at SS                  -34.3 ps        +32.5 ps
hold at FF                   -12.1 ps        +15.0 ps
slew and capacitance misses  349             0
===========================  ==============  ==============

The map of guide usage (``scripts/guide_map.py``, red at 80% of the
tracks) now shows the fence itself as the busiest area, at up to 89% on
M2, and no ring round it. In route-4 the worst tile stood at 113%.

.. image:: images/guides_route5.png
   :width: 40%

.. image:: images/placed_route5.png
   :width: 60%

Detailed routing markers after each iteration:

=========  ==========  ==========  ==========
iteration  route-3     route-4     route-5
=========  ==========  ==========  ==========
0          23,365      29,138      20,200
1          3,596       6,635       2,694
2          2,777       5,891       1,888
3          111         1,579       61
4          13          930         2
5          0           746         1
6                      554         1
7                      412         0
8                      385
9                      283
=========  ==========  ==========  ==========

Detailed routing of route-5 took 48 minutes at 14 threads, with a peak
of 29.2 GB, and left 415.1 mm of wire and no antenna violation.

Sign-off of route-5 and the ECO
-------------------------------

``make signoff`` on the routed database of route-5 (before any ECO) left
two items::

  fail slew/func/SS: 2 pins over; worst _56240_/B 0.3469 ns (at most 0.32)
  fail port_buffers: 23 ports meet logic with no buffer or pad between: paddr[0], ...

Setup was +48.6 ps at SS, on a register-file clock-gate enable from
``u_merge.event_anchor``, and hold +9.5 ps at FF, on a lane register into
a register-file scan input. The timing repairs keep a buffer behind an
input port only where hold needed one, so the APB, reset and
``wc_tready`` inputs had none. The ECO stage now buffers every input port
that meets logic directly (24 ports), then repairs slew and both modes on
the extracted parasitics (1 slew buffer, 155 hold buffers at a 15 ps
margin), and routes again in a session of its own. The reroute converged
in five iterations (20,535, 2,599, 1,773, 56, 0 markers). The final
database now reads the ECO database.

``signoff run signoff/jxl_bsd.toml --record`` on the ECO's GDS::

  PASS  electrical   13 of 13 items passed, 210 s
  PASS  slack        36 of 36 items passed, 216 s
  PASS  clocks       16 of 16 items passed, 536 s
  PASS  rtl          7 of 7 items passed, 591 s
  SIGNOFF PASS jxl_bsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==============  ==============  ==============
figure                 route-3         route-5         ECO of route-5
=====================  ==============  ==============  ==============
setup at SS            -27.3 ps        +48.6 ps        +48.7 ps
hold at FF             -31.4 ps        +9.5 ps         +14.3 ps
slew misses at SS      459             2               0
clock-pin slew at TT   86.0 ps         38.0 ps         pass
wire length            478.1 mm        415.1 mm        415.2 mm
=====================  ==============  ==============  ==============

In route-5 the merge unit's read path (``u_merge.read_address`` to
``u_merge.quadrant_cost``) had +67.4 ps at SS and its register-file write
enables +48.6 ps. The west third of the band below the macro row held
cells on 52.2% of its area (``check_final.tcl``). The project's own
checks passed on route-5's final database (SLVT 14.5%, register-file
region 11.6%, keep-out clean, nine chains flushed by the scan-shift
simulation, four-state check). ``make own-checks`` on the ECO's final
database passed as well (SLVT 14.4% of 69,109 cells, register-file
region 11.6%, keep-out clean, port registers within 6.1 ps of the mean
arrival at SS, nine of nine chains shift, no unknown control output after
reset).
