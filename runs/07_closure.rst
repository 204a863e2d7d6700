Timing closure and the register match
=====================================

Run route-3 left setup, hold, slew, clock-pin slew and the register match
to the RTL open. This pass found the cause of each, changed synthesis, the
clock tree, the repair steps and global routing, and made the ECO stage
route in a session of its own. Run route-4 is the flow of commit acf50c8
from synthesis through detailed routing. Its detailed routing had not
converged when this pass ended, so none of the changes below has been
judged by sign-off on a routed database yet, and route-3 stays the last
complete sign-off run.

Register match to the RTL
-------------------------

Sign-off's ``rtl`` check found 167 of 9,319 registers without a partner.
Synthesis had not renamed them. The front end makes a 16-word ROM of each
constant ``case`` function of a 4-bit type (``free_bits``,
``region_positions`` and ``layer_regions``), and ``memory_dff`` folded the
register that addresses each ROM into its read port::

  merged address FF to cell

``memory_map`` then built the port with flops on the ROM output, which
hold a lookup of the type's next value and match no RTL register. Those
flops are ``varblock_free`` in both walks and 19 unnamed ones; every
register that reads them (the walkers' ``covered`` masks, ``anchor``,
``region``, ``pointer_region``, ``step_address`` and others) was left
unmatched. The synthesis hook now maps these ROMs to logic before the
memory passes (commit 75ceed9). A trial synthesis with the hook, judged
by ``signoff run --only rtl`` on its unplaced netlist, matched every
register, with 32 fewer flops. Only the 128 unused words of the shadow
tables (words 10 to 15, or 12 to 15, which synthesis adds to reach 16)
stay undecided, and the random runs found no difference in them.

The same check on the global-route database of route-4 (the new synthesis
after scan, the clock tree and every repair up to global route) passes::

  PASS  rtl          7 of 7 items passed, 211 s
        note: not a full proof: 128 of 28570 compare points rest on 20000 random cycles (u_registers.shadow_bias[10][0], ...

No routed database of this synthesis has been judged in full yet.

Hold on the register file's scan inputs
---------------------------------------

The hold repair at global route stopped at -43.8 ps on
``entries[55].value[17]/SI`` and added buffers elsewhere for 500 rounds::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair delays no net whose driver is short of setup slack. Each
register-file flop's QN drives the read logic, which is setup-critical,
and the next flop's SI on the same net. The repair now gives every SI pin
that is still short of hold a buffer of its own and repairs again. On the
route-3 global-route database this isolated 19 pins, added 56 hold buffers
and took hold at FF from -43.8 to +15.0 ps.

Clock-pin slew
--------------

Each macro's clock pin is 25 fF. Hung on the leaf net of the nearest flop,
two macros (``u_ram_y_0`` and ``u_ram_y_1``) loaded one leaf, whose 12
flops then saw 86 ps of clock slew at TT. Each macro now gets a BUFx8 leaf
of its own, fed from the branch that feeds the nearest flop leaf.

Slew on the register-file outputs and congestion
------------------------------------------------

The 459 pins over 320 ps at SS are inputs of read logic driven by
register-file flops. The wire of such a net is 40 fF where its pins span
30 um, because global routing took it round the fence: the guides of
``u_merge.u_regfile/_00233_`` (driver at 104, 37 um) run west to x = 66 um
and south to y = 10 um before reaching loads at x = 120 to 132 um. A map of
guide usage showed a ring of tiles at or over M2 capacity round the fence.
The fenced flops stand at up to 95% local density in 5 um bins, and after
its timing-driven resizing global placement raised its own target
density from 0.60 to 0.82 (GPL-0110), so the logic round the fence packs
well above the density asked for. The
picture shows the mean usage of M2 to M5 in 5.7 um tiles for route-3, red
at 80% of the tracks (``scripts/guide_map.py`` on the route guides); the
fence is the pale square inside the red ring.

.. image:: images/guides_route3.png
   :width: 40%
 The same
ring made the first global route of the new netlist run 130 rounds of
overflow removal in 40 minutes without converging, and it detoured gated
clock nets as well (one leaf wire of 148 ps at FF in trial P1).

These trials were judged at global placement or global route:

====  ==================================================  ===========================================
run   change                                              result
====  ==================================================  ===========================================
P1    one site of padding on the register file's 15,721   placement unchanged (WNS 67.4 ps); global
      logic cells; new tree and repairs                   route 27 rounds, 21 min; hold -110.9 ps at FF
P3    fence at 40% density (4.7% of the core)             WNS at placement 48.3 against 67.4 ps;
                                                          wire length 615.6 against 588.7 mm
P4    routability-driven placement with the router's      GPL-0089, target not reached; overflowed
      track adjustments                                   tiles rose from 1,150 to 2,010
G1    20% of tracks kept free, 30% on M2 (was 25%, 40%)   18 rounds in 5 min; setup before repair
                                                          -34.7 against -116.1 ps (route-3)
====  ==================================================  ===========================================

G1 went into the flow (commit acf50c8). Global route then ended with::

  groute: scan_en=0 slow setup -34.3 ps hold 17.4 ps
  scan_en=0 fast setup 276.2 ps hold -12.1 ps

with 349 slew misses left on register-file outputs. The worst setup path
runs from ``u_merge.event_second`` through three hold buffers into a
register-file D pin. The repair on extracted parasitics in the ECO stage
is left to take up the rest.

ECO reroute
-----------

The eco-2 database carried no minimum-area patches: its DEF has no
``RECT`` patch, against 117,260 in the routed database. Sign-off's router
check rereads the wires from a DEF and found 10,000 Min Area and 1,782
Corner Spacing markers in one strip alone, so the missing patches account
for the eco-2 failure. The router had run in the same session as the
incremental global route. The ECO stage now writes ``eco_placed.odb`` with
every signal wire removed and every net guided, and ``route.tcl`` routes
it in a fresh session, as the route stage does.

The split stage ran its repair session on the route-3 database (308
cells changed, every net guided, 6 minutes). Its reroute has not run,
because detailed routing of route-4 held the memory it needs (about
28 GB).

Detailed routing of route-4
---------------------------

The global-route database is that of trial G1, which ran the same
commands on route-4's clock-tree database at 6 threads. Detailed routing
ran at 12 threads. The detailed
router converged far slower than in route-3, whose global route kept more
tracks free:

=========  ==========  ==========
iteration  route-3     route-4
=========  ==========  ==========
0          23,365      29,138
1          3,596       6,635
2          2,777       5,891
3          111         1,579
4          13          930
5          0           746
6                      554
7                      412
8                      385
9                      283
=========  ==========  ==========

The router was stopped after iteration 9, with 283 markers left, 2 hours
53 minutes into detailed routing, when this pass ended.

Relaxing the global router's track reserve moved the congestion round the
register-file fence from global to detailed routing rather than removing
it. The next step is to lower the demand there, for example by spreading
the fenced flops and the read logic over a wider ring, and to judge that
at global route with the route-3 reserve.
