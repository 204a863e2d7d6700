Design review
=============

The plan was read in three independent reviews before design work, each
given only the requirements and the plan. A second reading of the plan and
the requirements added six cases later (rows R1 to R6). Each row gives
the failing case, its severity, the fix in the specification and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Flat tiles back to back with 64x64 winning. Beats of the next tile
       overwrite word {0,0} of the incoming buffer before it is copied, so
       the drained tile carries the next tile's data. The 8x8 layer, which
       is copied whole, has the same race.
     - serious
     - ``coef_tready`` stays low after the last beat of every layer until
       its last merge and every copy are done. Copies start only after the
       region's last word is written.
     - ``flat`` (two flat tiles, then two tiles where every 8x8 stays),
       checked word for word.
   * - 2
     - The field runs a tile ahead. The bank of tile n is refilled with
       tile n+2 while the walker still sends tile n, so with ``dec_tready``
       low the decision words carry the wrong steps.
     - serious
     - A bank takes a new field only after the walker has sent
       ``dec_tlast`` of the tile that used it. The tile gap waits for the
       walker.
     - ``backpressure`` (``dec_tready`` low for at least 100 cycles at each
       tile start, field source a tile ahead).
   * - 3
     - Software rewrites the rate table while tiles flow, and one tile is
       priced with a mix of old and new entries.
     - serious
     - Writes fill shadow tables. A commit copies them all into the active
       tables between tiles, and ``CTRL.COMMIT`` reads 1 until then.
     - ``tables`` (set 1 written and committed during tile 1, tiles 2 and 3
       priced with it).
   * - 4
     - ``rst_n`` alone in mid-layer. The block restarts at layer 0 while the
       transform engine continues, so later tiles pair the wrong layers.
     - serious
     - After ``rst_n`` the block expects a tile start on both streams, and
       the integration notes require the engine to restart them.
     - ``reset_clk`` (reset at beat 500 of layer 3, streams restarted,
       full case checked, no transfer during reset).
   * - 5
     - ``wc_tready`` registered before use sends every beat twice.
     - moderate
     - ``wc_tready`` and ``dec_tready`` drive only the load enables of the
       output and skid registers.
     - ``backpressure`` (random ``tready`` on both outputs, the scoreboard
       fails on a lost or repeated beat).
   * - 6
     - ``rst_n`` during an APB read clears the held read data and the
       acknowledge, and the read completes OKAY with a reset value.
     - moderate
     - The held address, data and read-data registers are not reset, each
       reset lasts at least four pclk periods, and the clk side serves a
       request only after seeing it low since its reset.
     - ``reset_min`` (``rst_n`` asserted in each pclk cycle of an APB read
       and a write).
   * - 7
     - Register-file read, four-operand sum, compare, select and write in
       one cycle take about 1,045 ps at SS against 895 ps available.
     - serious
     - Superseded by the merge unit review below. This fix spread one
       square's decision over up to seven states and let merges be at least
       ten cycles apart, which eased requirement 6. The reworked merge unit
       keeps the read and the write out of the loop but closes the bypass,
       add, compare and select in one cycle. Until then, reads and sums
       went in the cycle before the compare, the write followed it, and an
       assertion checked the spacing.
     - Placed timing at SS with the merge paths at non-negative slack
       (recorded in ``runs/``). The assertion is active in every bench run.
       Routed (route-5): the read path has +67.4 ps at SS and the
       register-file write enables +48.6 ps, and the ECO of route-5 passes
       sign-off with +48.7 ps (run record "Register-file fence round the
       whole module").
   * - 8
     - The west third of the band below the macros held the lanes, tables
       and field buffer, 55 to 67% local density against a 33% average.
     - serious
     - The field buffer sits in the east third beside the walker, and the
       lanes fetch each region's step ahead over a registered path.
     - Local density of the west third from the first placed run, recorded
       in ``runs/``. Routed: 52.2% in route-5 (run record "Register-file
       fence round the whole module").
   * - 9
     - IR drop judged at the typical corner passes a macro drop that fails
       at 0.63 V.
     - moderate
     - IR drop is judged at the slow corner with 3 mW for each macro.
     - Sign-off IR drop at SS on the routed design: 1.20% on VDD in the
       ECO of route-5 (run record "Register-file fence round the whole
       module").
   * - 10
     - At six lanes a layer ends in lane 3 of its last beat, so one beat
       carries two layers under one ``tuser`` and ``tlast``.
     - moderate
     - The last beat of each layer is padded, so every layer starts in
       lane 0.
     - The model's self-checks run at 3, 4, 5 and 6 lanes with equal
       decisions. The bench runs at the chosen ``LANES``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 16x8 candidate over positions with different steps is quantized
       with two steps, but the decision word carries one, so the decoder
       rebuilds half the varblock at the wrong scale.
     - serious
     - Every coefficient of a region is quantized with its anchor's step,
       and the decision word carries that step.
     - Every bench case has different steps at the positions of each
       region, so a wrong step changes the output words.
   * - R2
     - Both tile-gap conditions hold, the banks swap and the tile starts
       before the source has sent its field, so early positions use the
       previous tile's steps. The first tile after reset has the same hole.
     - serious
     - ``coef_tready`` rises for a tile only when its field bank holds all
       64 steps, after reset too.
     - ``backpressure`` (first step of a tile delayed by at least 100
       cycles), ``reset_clk``.
   * - R3
     - The greedy rule lets a 16x16 at 95 beat a tiling of its parts that
       costs 60, because both 8x16 candidates were skipped after a 16x8
       won. Requirement 1 forbids that merge.
     - serious
     - Both rectangle layers of a level are priced before any is taken.
       Wide regions are held in the drained buffer, and each square takes
       the cheaper partition. Up to 768 copy cycles a tile are added.
     - ``partition``, and the model's self-check of the worked example.
   * - R4
     - Distortion had no scale, so a textured 16x16 region with weight 1
       saturated both costs and larger transforms could never win.
     - serious
     - The term is ``d * d * weight`` in units of 1/65,536 of an eighth of
       a bit, summed exactly over the region and truncated once.
     - ``saturation``, ``workload``, ``fractions``, and the model's
       self-checks.
   * - R5
     - Tall varblocks are not contiguous in buffer order, so the order of
       their words on ``wc_`` was undefined.
     - serious
     - ``wc_`` sends varblocks in decision order, each with its positions
       in Z order. The drain walks the same type map as the walker.
     - ``partition`` (tall winners at several levels).
   * - R6
     - Tables committed while the block is idle between frames missed the
       next tile, and the first tile after reset had no defined tables.
     - moderate
     - A pending commit is applied whenever the block is between tiles,
       after reset too, and ``CTRL.COMMIT`` reads 1 until it is done.
       Reset restores default tables.
     - ``idle_commit``, ``reset_clk`` (priced with the default tables).

Implementation
--------------

These cases came up while the block was taken to layout. Each changes the
plan, and each was worked through against the requirements in the same way
as the rows above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The block has 8,826 flops, 8,758 of them on clk. With one of the
       plan's eight chains kept for pclk, seven chains would hold 1,251
       flops each, over the limit of 1,200.
     - serious
     - Nine chains. Chains 0 to 7 take the clk flops in eight stripes of
       about 1,095, chain 8 the 68 pclk flops. ``scan_in`` and
       ``scan_out`` widen to nine bits.
     - The scan stage's own count, which stops the flow over 1,200, the
       chain check of the final database and the scan-shift simulation
       (run record "Scan chains, clock trees and routing").

Merge unit review
-----------------

The merge unit was reworked so that its loop closes in one cycle, as
requirement 6 fixes it (specification, section "Merge unit"). Before the
RTL changed, the new section was read by a reviewer who had no part in
the design and was given only the requirements and the specification's
sections "Tiles, positions and types", "Decision rule" and "Merge unit".
The draft then took the compare from the prefix tree's carry alone and
named no storage for the values that later merges use. The fixes are in
the section as it stands.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``c0 .. c3`` = 600,000 and every rectangle cost 1,048,575. Every
       sum overflows, the carry compare lets each rectangle win against
       ``S`` = 1,048,575, and the tall partition is taken. The rule lets
       nothing win, and the tie takes the wide partition.
     - serious
     - ``win`` is the compare ANDed with ``K`` below the maximum, decoded
       from the candidate register outside the loop.
     - ``bypass`` (64x64 squares whose partitions both overflow and tie at
       the maximum). No rectangle can cost 1,048,575, because a 64x32
       prices at most 653,055.
   * - M2
     - ``A`` = 524,288, ``P`` = 1, ``K`` = 0. The carry-save row's top
       column carries into 2^20, which a 20-bit tree over the two vectors
       does not see, so the candidate loses.
     - moderate
     - The compare is the top column's carry ORed with the tree's carry
       out.
     - ``bypass`` (partition sums that carry out of bit 19).
   * - M3
     - ``g0``, ``PT``, ``h0``, ``T1`` and the five win flags are needed
       after the merge register has been overwritten, and the draft kept
       none of them.
     - moderate
     - The partner operand loads ``g0`` and ``h0`` from the merge
       register, a partition register keeps ``PT``, ``T1`` stays in the
       captured cost, and each win has its own flag.
     - Every bench run that decides rectangles.
   * - M4
     - The wide layer is copied into the draining buffer while the
       previous tile may still be draining, with no path that holds off
       costs.
     - none
     - No change. The gap after layer 0 holds ``coef_tready`` low until
       the drain has read the previous tile's last word (specification,
       section "Layer and tile gaps"), so no wide copy meets an undrained
       word. The reviewer was not given that section.
     - ``backpressure`` (random ``wc_tready``, ``dec_tready`` low at
       every tile start).

The reviewer also recomputed the 42 bypassed merges a tile, the cost
spacing and the loop's delay at SS (about 420 ps) and found no fault in
them, nor in ties between the partitions or between a square and its
best tiling. The built loop is slower than that estimate, 711 ps from
clock pin to D pin after clock-tree synthesis (run cts-m1), and still
closes with 211 ps to spare.

Planted faults
--------------

Each fix above that the bench covers is also undone on purpose, one at a
time, by a patch in ``tests/faults/``. The ``faults`` check of ``signoff``
plants each patch in a copy of the project and requires the named bench run
to fail with it while it passes on the clean RTL. Every patch of rows 1 to
6 and R2 to R6 was caught by ``signoff run --only faults``, and R4's patch
by two runs (see the run record "Clean-checkout build and sign-off", run
release-2). Since the reset runs start from random register values, row
4's patch is planted once for each reset run, and all 14 rows of rows 1 to
6 and R2 to R6 were caught in run faults-r1 (run record "Bench weaknesses
and surviving mutants").

The case ``bypass`` runs in ``fractions`` after that run's own case,
because the bench already has the twelve runs that sign-off allows. The
last three patches came after release-2. Those of rows M1 and M2 fail in
that case, and M1's also fails ``saturation``. The patch ``no_bypass``
undoes no review fix. It never sets the bypass select, so the partition
merges take their base from the operand register, and every run but
``idle_commit`` fails with it. ``make bypass-count-bad`` counts the
bypassed merges with it applied and must fail.

The sign-off names a run after all of its plusargs, so the reset runs are
named ``test=reset_clk,verilator+rand+reset+2`` and so on, and the
backpressure run ``test=backpressure,verilator+error+limit+100``. The
table below gives the ``+test`` argument alone.

====  ============================  =====================  ===========================================
row   patch                         run that fails         first failure
====  ============================  =====================  ===========================================
1     ``early_coef_ready``          ``flat``               ``wc_`` word mismatch
2     ``early_field_refill``        ``backpressure``       step of tile 2 accepted before tile 0's
                                                           ``dec_tlast``
3     ``mid_tile_commit``           ``tables``             ``CTRL.COMMIT`` read 0 in mid-tile
4     ``layer_survives_reset``      ``reset_clk``,         ``reset_clk``: ``STATUS`` read 1 after the
                                    ``reset_apb`` and      core reset. The others: layer 1 of tile 1
                                    ``reset_min``          started before tile 0 had left on ``wc_``
5     ``registered_wc_ready``       ``backpressure``       ``wc_`` word changed before it moved
6     ``reset_read_data``           ``reset_min``          read during reset returned zero
R2    ``tile_before_field``         ``backpressure``       field-bank assertion in the RTL, then the
                                                           bench's check that tile 3 started after 0
                                                           of its 64 steps
R3    ``greedy_partition``          ``partition``          ``wc_`` and decision mismatches
R4    ``truncated_distortion``      ``partition`` and      ``wc_`` and decision mismatches
                                    ``fractions``
R5    ``buffer_order_drain``        ``partition``          ``wc_`` word mismatch
R6    ``idle_commit_missed``        ``idle_commit``        ``CTRL.COMMIT`` still 1 after 1,000 polls
M1    ``saturated_candidate_wins``  ``fractions``          ``wc_`` word mismatch in tile 5 of ``bypass``
M2    ``tree_carry_compare``        ``fractions``          ``wc_`` word mismatch in tile 3 of ``bypass``
none  ``no_bypass``                 ``fractions``          decision mismatch in the ``fractions`` case
C1    ``commit_start_late``         ``idle_commit``        tile priced with the old tables after a
                                                           commit request pending 14 edges before the
                                                           first beat, and ``coef_tready`` low in
                                                           layer 0
====  ============================  =====================  ===========================================

The patch of row C1 restores the tile sequencer of release 1.0, which
passed over a table commit that became pending while a tile was being
opened. The commit sweep that catches it runs in ``idle_commit`` after
that run's own case and a core reset (run record "Commit at a tile start,
and release 1.1").

These runs showed three weaknesses of the bench, and each has been answered.

* ``saturation`` and ``workload`` pass with R4's fault, because their
  distortions are too large for the lost fractions to change a decision,
  and the run ``fractions`` was added to catch it.
* R2 was caught only by the field buffer's own assertion, which stopped the
  run before the bench's check of the field order was reached. The run
  ``backpressure`` now passes ``+verilator+error+limit+100``, so it goes on
  after an assertion and still fails on it. With R2's patch the assertion
  fires at 57,738 ns and the bench reports "tile 3 started after only 0 of
  its 64 steps had moved" at 57,746.5 ns. A second bench check compares the
  step of every decision word with the step that the field source sent for
  that tile at the anchor. It reports at 73,561.5 ns that the first
  decision of tile 3 carries the step of tile 1.
* Row 4's fault leaves a register without reset, and Verilator started every
  register at zero, so only ``reset_clk`` failed. The three reset runs now
  pass ``+verilator+rand+reset+2``, which starts every register and memory of
  the model from a random value. The seed is the one on the sign-off's
  command line (``+verilator+seed+1``), and the bench prints it at time zero
  ("register start state: random, seed 1"). All three reset runs fail with
  the patch, and all 12 runs pass without it.

These weaknesses remain.

* The other nine runs still start from zero in ``bench``. Every run could
  take the random start, but a plusarg given in ``design.json`` comes after
  the sign-off's own, so it would also replace the all-ones start of
  ``gatesim`` and ``mutants`` in every run. It does so now in the three
  reset runs, which start from random values in those checks too.
* Each reset run sees one random start, from seed 1. The bench reads the
  first ``+verilator+seed`` on the command line, which is the one Verilator
  uses only as long as no plusargs entry adds a second one.
* The RTL assertions still end every run but ``backpressure`` at their
  first failure, so in those runs the bench's own checks are not reached
  after one. ``tables`` and ``reset_apb`` fail on R2's patch by a ``wc_``
  word mismatch before any assertion fires.

The mutant check found one more weakness after the merge unit was rebuilt.
Mutant 30 of the draw ties bit 1 of ``in_end_lane`` low in the
accumulator's compare for lane 2, so the last coefficient of every region
that ends in lane 2 is added to the next region. It survived every run. In
``partition``, ``fractions`` and ``bypass``, whose squares have margins of
one, that coefficient is always zero. The other cases move terms of up to
317 units, but their costs are too far apart, and the model gives the same
tiling with the coefficients moved in every tile of the ten earlier cases.
The case ``lane_end`` ends each such region of layers 0 to 6 with a
coefficient of 11 bits and a residual of one half, on squares with margins
of one, and runs in ``saturation`` after that run's own case. Its
generator fails unless moving these coefficients changes the tiling in the
model. With the case in place,
``signoff run --only design,bench,coverage,mutants`` at commit a6e1e83
caught the mutant in ``saturation`` (first decision of the ``lane_end``
case), and 28 of 30 mutants of the full draw and 20 of 20 of the control
draw were caught.

Rows 7 to 10 and R1 are covered by layout runs or by the model, and have
no planted fault. Undoing R1 would need a step fetch for each position,
which is a redesign rather than a patch.

Surviving mutants
-----------------

The ``mutants`` check of release-2 caught 27 of 30 mutants. No bench run
can tell two of the three survivors apart from the design, so each is shown
equivalent at the ports of its own module by ``scripts/prove_mutants.sh``
(``make prove-mutants``). The script builds the unmutated and the mutated
module side by side, starts every register at zero as the sign-off's own
proofs do, and proves with signal correspondence and PDR in ABC that no
compared output differs. It fails when a proof finds a difference, or ends
without a verdict. ``make prove-mutants-bad`` swaps in a nearby mutant that
does change an output, and both proofs then fail. The figures come from
run prove-r1 in the run record "Bench weaknesses and surviving mutants".

======  ===============================  ======================================  ==========================
mutant  change                           why no run sees it                      proof (run prove-r1)
======  ===============================  ======================================  ==========================
10      ``jxl_bsd_field_buffer.sv:103``  Bank 0 stays ``FULL`` instead of        equivalent, 75 s
        ``use_bank`` stuck at 1 in the   ``LANES`` from tile begin to rotate.
        bank 0 copy of                   ``next_bank_full`` looks at the other
        ``use_bank == 1'(bank)``         bank until then, and ``qf_tready``
                                         only asks whether a bank is ``FREE``.
18      ``jxl_bsd_clock_gate.sv:9``      Entry 59 takes a write at the falling   equal except in the low
        clock inverted at the gate of    edge instead of the next rising one.    half of a cycle that
        register-file entry 59           No unit samples it in that cycle.       writes entry 59, 35 s
28      ``jxl_bsd_merge.sv:183``         not taken up here, because the merge    none
        ``state == READ`` bit stuck      unit is being rebuilt
======  ===============================  ======================================  ==========================

Each proof holds under stated conditions, which you must keep in mind.

* Mutant 10 is proved against free inputs that follow the hand-over order
  of the tile control and the walker. A tile begins only on a full bank and
  while no tile is in the lanes, a rotate follows each tile begin while the
  walker is idle, and the walker signals done exactly once for each rotate,
  never in its cycle. This order was taken from reading those two modules
  and is not proved for the whole design. The unmutated module's four
  hand-over assertions are part of the proof and hold under it.
* Mutant 18 is proved with both clock edges and the clock-gate latch
  modelled, every input driven from a flop on the rising edge and
  ``scan_en`` at 0. It shows that the outputs of the two register files
  differ only in the low half of a cycle that writes or resets entry 59.
  That no unit samples them then rests on two facts. The merge unit samples
  ``read_data`` only in its read state, and its assertion that no write is
  pending there is checked in every bench run of the RTL. The two walks
  sample ``type_map`` only on ``rotate``, which follows the last merge of
  the tile, and this was argued from the tile control rather than proved.
  With the comparison made in every instant, the same proof fails at its
  second step, so the inverted clock is seen by the model.
* The sign-off still counts both as survivors, so its figure stays at 27
  of 30.

After the register file and the field buffer were rebuilt for area, the
sign-off's draw on the new RTL caught 30 of 30 mutants and 20 of 20 of the
control draw, with no survivor. The proof of mutant 10 was dropped from
``scripts/prove_mutants.sh``: with the step words behind clock gates it
must model both clock edges, and it then took 417 to 1,079 s against the
script's limit of 1,800 s, for a mutant that the sign-off no longer draws.
The proof of mutant 18 takes about 25 s and stays.

The register file's ports were then cut to what the merge unit reads and
writes. On that RTL (commit 9989b69) the draw caught 29 of 30 and 20 of
20. Survivor 5 holds the select of entry 22 on read port 1 at 0. Port 1
does address entry 22: ``level_span`` gives 16 for type 0, so every base
event of layer 0 loads port 1's address with ``anchor | 16``, which is 22
for anchors 6 and 22. The merge unit takes port 1's data only in state
``READ``, and a base event goes from ``IDLE`` straight to ``WRITE``. The
events that pass through ``READ``, squares and second tall halves, never
address entry 22 on port 1 with an aligned anchor. No bench run can
therefore kill the mutant, however its stimulus is changed. It is not
proved equivalent yet: a proof must rest on the base events skipping
``READ``, with the anchors' alignment for the other events, and the
merge-level proof of ``scripts/prove_mutants.sh`` runs with free inputs,
on which the mutant does differ. It stands in ``signoff/pending``. The script now also
proves each rebuilt module equal to its release 1.0 form at every output
and instant from reset (sections "Rebuilt field buffer against release
1.0" and "Rebuilt register file against release 1.0"), and its ``--bad``
run changes one line of each rebuilt module, which each proof must find.

Tile-buffer write review
------------------------

The wide layers are written by the packer straight into the draining
buffer in place of being written into ``I`` and copied (specification,
section "Tile buffers"). The changed sections "Tile buffers" and "Layer and
tile gaps" were read by one fresh reviewer given only the requirements and
those two sections. The reviewer worked nine cases with no fault found,
among them a drain still running when layer 1 is due, tiles back to back,
thousands of cycles of back-pressure on ``wc_``, a wide region winning
while the tall layer arrives, the 64x32 layer through the tile gap and
rotation, and three lanes with padded last beats. Two faults and one
missing statement were reported.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A layer's last region is always copied in its gap, and the wide
       layers keep their copy jobs without data, so the gaps after layers
       1, 4 and 7 always hold 8, 32 and 128 copy cycles. The section said
       a gap lasts about ten cycles.
     - moderate
     - The gap text gives the copy cycles of each layer. The idle copy
       jobs stay, so that every port keeps its release 1.0 timing cycle
       for cycle. Dropping them would save about 170 cycles a tile
       (14,052 in place of 14,223 on the workload, measured in a scratch
       copy) and is left for a later change, because it moves
       ``coef_tready``.
     - goal ``bench_tile_cycles`` (at most 16,339), ``flat`` (worst tile),
       ``make port-trace`` (every output port of the twelve bench runs
       equal to release 1.0 in every cycle)
   * - T2
     - After a clk reset the two sections did not say whether the drain
       and the walker count as finished. Read as not finished, the gap
       after layer 0 of the first tile would wait for ever.
     - moderate
     - Section "Clocks and resets" states that a clk reset leaves the
       drain and the walker idle and finished, and that nothing is sent on
       ``wc_`` or ``dec_`` before the first tile gap.
     - ``reset_clk``, ``reset_min`` and ``reset_apb``, which check every
       output against the model from the first tile after reset
   * - T3
     - The wide writes and the copies out of the draining buffer share one
       write port. They never meet only because each level sends its wide
       layer before its tall layer, which the sections did not say.
     - minor
     - Section "Layer and tile gaps" states the order and why it keeps the
       port free.
     - the assertion on the shared port in every bench run of the RTL,
       and ``make macro-access``
