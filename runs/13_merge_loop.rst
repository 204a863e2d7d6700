One-cycle merge loop
====================

Requirement 6 fixes the merge loop at one cycle. The merge unit of RTL
freeze 718e298 spread one square's decision over up to seven states and
relied on costs arriving at least ten cycles apart, which design review
row 7 had accepted. The RTL freeze was reopened for the merge unit alone,
with the merge unit review (design review, section "Merge unit review")
as its reason. No other RTL file changed.

Change
------

The specification's section "Merge unit" was written first and read by a
reviewer who had no part in it. Its four cases are rows M1 to M4, and row
7 is marked as superseded. Commit f05089a then rebuilt the merge unit. A
merge is ``S = sat(A + P)``, ``win = K < S``, ``R = win ? K : S``. A
square's rectangle decision runs as six merges in consecutive cycles, and
the two partition merges take their base from the merge register through
the bypass. The compare is formed from a carry-save row of ``A``, ``P`` and
``~K`` and a Kogge-Stone carry tree, beside the Kogge-Stone sum, so it does
not wait for the sum. One structure was built and judged at placement.
Its placed slack left no reason to try another.

==========================  ===============  ===============
figure                      freeze 718e298   commit f05089a
==========================  ===============  ===============
states of a rectangle       up to 7          6 merges in a row
decision
cost spacing required       10 cycles        none (busy flag
                            (assertion)      assertion only)
bypassed merges a tile      0                42
synthesized cells           63,428           61,391
``bench_tile_cycles``       14,211           14,223
``flat`` second tile        not measured     14,721 cycles
==========================  ===============  ===============

Tests
-----

* The case ``bypass`` (generated from the model, 9 tiles) runs after the
  case of ``fractions``. It holds partition ties, partition sums one below
  and one above, rectangles tying their parts, partition sums that carry
  out of bit 19 and both partitions overflowing to a tie.
* ``make bypass-count`` binds a counter into the merge unit, runs the
  workload and requires exactly 42 bypassed merges in every tile. It found
  42 in each of the 6 tiles, and ``make bypass-count-bad`` fails with the
  bypass disabled.
* The planted faults ``no_bypass``, ``saturated_candidate_wins`` (M1) and
  ``tree_carry_compare`` (M2) are each caught by ``fractions``. The
  ``faults`` check passed 17 of 17 rows before the case ``lane_end`` was
  added.
* The merge unit's earlier survivor (``anchor_type`` loaded in the idle
  state) went with the old sequencer. A new draw survivor in the
  accumulator is killed by the case ``lane_end`` (design review, section
  "Planted faults"). ``signoff run --only design,bench,coverage,mutants``
  then caught 28 of 30 and 20 of 20 mutants.

Loop timing
-----------

``scripts/merge_loop.tcl`` reports the path from the merge register back
to itself at SS. Run place-m1 is the new RTL through the flow of the
freeze, and route-m1 the same run to detailed routing.

===========================  ============  ==========  ============  ====
stage                        clock         loop slack  block slack   run
===========================  ============  ==========  ============  ====
placed                       ideal         +242.5 ps   +93.5 ps      place-m1
after clock-tree repair      propagated    +210.6 ps   +20.7 ps      route-m1
routed, own extraction       propagated    +308.5 ps   +174.4 ps     route-m1
routed, flow's SPEF          propagated    +237.8 ps   +22.4 ps      clean-2
final, hand-off SPEF         propagated    +235.1 ps   +15.6 ps      clean-2
===========================  ============  ==========  ============  ====

The route-m1 row comes from the script's own extraction with one corner
loaded, and its block slack is far above what the flow's extraction
gives, so that row is not used. The clean-2 row reads the SPEF that the
ECO stage extracts from the routed database of clean-2 (before its
repair), and its block slack is the ECO stage's own figure (+22.4 ps at
SS). There the loop runs from ``merge_result[7]`` to ``merge_result[13]``
in 708.7 ps from clock pin to D pin. On the final database, read with
the hand-off SPEF, the loop keeps +235.1 ps, and the block's worst path
(+15.6 ps, as sign-off reports it) is a register-file clock-gate enable
from ``u_merge.read_address``, not the loop.

After clock-tree synthesis the loop runs through twelve cells::

  u_merge.merge_result[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   104.1   450.1
  _60900_/Y (AO21x1_ASAP7_75t_R)                             87.2   537.3
  _60903_/Y (XOR2x2_ASAP7_75t_R)                             76.9   614.2
  _60904_/Y (XNOR2x2_ASAP7_75t_R)                            57.8   672.1
  _60907_/Y (AO222x2_ASAP7_75t_R)                            66.1   738.2
  _60908_/Y (AO221x1_ASAP7_75t_R)                            57.0   795.2
  _60917_/Y (AND2x2_ASAP7_75t_R)                             38.1   833.3
  _60959_/Y (AO211x2_ASAP7_75t_SL)                           22.7   856.0
  _61051_/Y (AO21x1_ASAP7_75t_SL)                            60.8   916.8
  place3497/Y (BUFx2_ASAP7_75t_L)                            60.3   977.1
  _80171_/Y (NAND2x1_ASAP7_75t_R)                            29.8  1006.9
  _80172_/Y (OR3x1_ASAP7_75t_SL)                             17.3  1024.1
  _80173_/Y (OA21x2_ASAP7_75t_R)                             32.4  1056.5
  u_merge.merge_result[19]$_DFF_P_/D                                1056.6
  slack (MET)                                                        210.6

The bypass select and the carry-save row are merged by synthesis into the
first three cells, the carry tree takes the next five, and the AO21 with
a fanout of 13 is the win term, buffered to the selects.
