Bench weaknesses and surviving mutants
======================================

The planted faults of release-2 left two weaknesses of the bench open, and
its ``mutants`` check left three survivors. This record covers the two
weaknesses and two of the survivors. The third survivor, in the merge unit,
is not taken up here because that unit is being rebuilt. The RTL is
unchanged (frozen at 718e298), and every run below used 4 threads or
fewer.

Register start state
--------------------

The fault of design review row 4 leaves ``layer_type`` in the tile control
without reset. Verilator starts every variable at zero, which is the reset
value, so only ``reset_clk``, which resets the core in mid-layer, failed.
The sign-off builds the bench with ``--x-initial unique`` and runs it with
``+verilator+seed+1``, so the start state can be randomized at run time.
The three reset runs now pass ``+verilator+rand+reset+2`` and the bench
prints the start state at time zero::

  register start state: random, seed 1

With the patch applied in a scratch copy, all three reset runs fail::

  fail run/test=reset_clk,verilator+rand+reset+2: BENCH FAIL [reset_clk] 8742.782 ns:
    read of STATUS after the core reset (008): expected 00000000, got 00000001
  fail run/test=reset_apb,verilator+rand+reset+2: BENCH FAIL [reset_apb] 23047.500 ns:
    tile 1: layer 1 started while 512 words of tile 0 had not moved on wc
  fail run/test=reset_min,verilator+rand+reset+2: BENCH FAIL [reset_min] 25762.500 ns:
    tile 1: layer 1 started while 512 words of tile 0 had not moved on wc

The fault now has a ``[[fault]]`` row for each of the three runs.

Field order after an assertion
------------------------------

The fault of review row R2 starts a tile before its field bank is full. The
field buffer's assertion on the bank state fired first and ended the run,
so the bench's check that a tile starts only after its 64 steps had moved
was never reached. The run ``backpressure`` now passes
``+verilator+error+limit+100``, so it goes on after an assertion and still
fails on it. A new bench check compares the step of every decision word
with the step that the field source sent for its tile at the anchor, apart
from the expected decisions. With the patch, the backpressure run shows::

  [57738000] %Error: jxl_bsd_field_buffer.sv:171: Assertion failed in jxl_bsd_tb.dut.u_field_buffer
  BENCH FAIL [backpressure] 57746.500 ns: tile 3 started after only 0 of its 64 steps had moved
  BENCH FAIL [backpressure] 73561.500 ns: field order: tile 3 varblock 0 carries step 0d3a
    at anchor 0, the step of tile 1, before its own step moved on qf (192 steps moved)

The assertion fires first and the bench's own check 8.5 ns later.
Note that ``tables`` and ``reset_apb`` fail on the same patch with a ``wc_``
word mismatch and no assertion, and the other nine runs still end at the
assertion.

Surviving mutants
-----------------

``scripts/prove_mutants.sh`` proves the two survivors against the unmutated
modules. Run prove-r1 printed::

  prove_mutants: field_buffer_use_bank: PROVED (Property proved.  Time =    74.85 sec)
  prove_mutants: cost_regfile_gate_clock: PROVED (Property proved.  Time =    34.85 sec)
  prove_mutants: PASS

With ``--bad`` both proofs fail, at frames 68 and 5, and with
``PROVE_SECONDS=1`` both end undecided and the script fails. PDR's time
varies from run to run. An earlier run of the same proofs took 83 s and
52 s, and SymbiYosys's plain PDR, without signal correspondence, took
17 min for survivor 10. The conditions under
which each proof holds are listed in the design review, section "Surviving
mutants". The sign-off still counts both as survivors.

Results
-------

=============================================  =====================  =====================
figure                                         before                 after
=============================================  =====================  =====================
bench runs passing                             12 of 12 (release-2)   12 of 12 (bench-r1)
runs failing with row 4's fault                1                      3 (faults-r1)
R2's fault seen by a bench check               no                     yes (scratch run)
fault rows caught                              12 of 12 (release-2)   14 of 14 (faults-r1)
mutants caught                                 27 of 30 (release-2)   27 of 30 (mutants-r1)
survivors proved equivalent                    0                      2 (prove-r1)
line and branch coverage                       99.1%, 99.2%           99.1%, 99.2%
                                               (release-2)            (coverage-r1)
=============================================  =====================  =====================

Runs bench-r1, faults-r1, mutants-r1 and coverage-r1 are ``signoff run
--only`` with ``lock,design,bench``, ``faults``, ``design,bench,mutants``
(at 3 threads, beside a proof) and ``design,bench,coverage``. The lock
read N/A, because the clone had no locked files beside it. The release
bars and ``gatesim`` were not run. ``gatesim`` needs the
synthesized and final netlists, which this work did not rebuild, so the
random start of the reset runs has not been seen on gates. The proof of
survivor 18 assumes that no register-file write falls in the cycle of
``rotate``, which was argued and not proved.
