Release 1.0
===========

Release 1.0 is commit 2be525f. Its RTL is that of commit f05089a, the
one-cycle merge unit, and its flow has the scan-chain reordering of run
record "Hold repair at the clock tree" and the placement fix of run record
"Timing seen by global placement". The RTL is frozen again at 2be525f.

Run clean-2
-----------

The repository was cloned into a folder beside the specification's locked
files, with an empty build folder linked under ``/var/cache``, and built
by::

  make signoff THREADS=14 SIGNOFF_FLAGS=--record

The first attempt (clean-2a, commit 850e21f) stopped after 14 minutes in
the clock-tree stage, on a scan link that the scan stage's repair had
buffered (run record "Hold repair at the clock tree"). Commit 2be525f
fixed the trace, and clean-2 started again from an empty build folder.

Clean-2 ran from 23:02 to 01:36 UTC on 24 and 25 December 2026, 2 h 33 min
40 s in all, with the largest process at 29.3 GB (``/usr/bin/time``,
maximum resident set). It exited with status 0. The command's summary::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 237 s
  PASS  faults       17 of 17 items passed, 158 s
  SIGNOFF PASS jxl_bsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks then passed in the same run: ``check_final.tcl``
(``all checks passed``), ``check_clocks.tcl`` at SS, TT and FF, the
scan-shift simulation (``9 of 9 chains pass``), the four-state check
(``14400 checks, 0 unknown``), the bypass count (``6 tiles, each with
exactly 42 bypassed merges``) and both mutant proofs (``PROVED``). The
hand-off views were built, ``check-handoff-sdc`` passed in both modes at
all three corners, and the views were listed.

=====================================  ==============================
figure                                 clean-2
=====================================  ==============================
setup slack, func, SS                  +15.6 ps (register-file clock-gate enable)
setup slack, func, TT and FF           +248.4 ps, +286.5 ps
hold slack, func and shift             +14.3 ps at FF, +24.3 ps at SS
setup slack, shift, SS                 +729.9 ps
merge loop at SS                       +235.1 ps
slew and capacitance                   0 pins over, worst slew 0.299 ns
clock-pin slew at TT                   44.5 ps
port registers from the mean arrival   5.6 ps at SS (own check), 17.0 ps spread (sign-off)
synthesized cells                      61,385
routed cells, without taps and fill    65,194
SLVT share                             7.4%
register-file region                   11.4% of the core
starting utilization                   51.0%, 177.12 um core, 181.44 um die
wire length                            430.9 mm
power at SS, workload                  48.6 mW, 35.1 mW of it in the macros (estimate)
static IR drop at SS                   1.21% VDD, 0.75% VSS (estimate)
routing, DRC, LVS                      0 violations, 0 shorts, 0 opens
scan chains                            9, of 1,080 to 1,082 flops and 68 on pclk
hold buffers at the clock tree         4,398 (7,118 in route-m1)
bench, coverage                        16 of 16, 99.1% lines, 99.2% branches
mutants                                28 of 30, 20 of 20 control
planted faults                         17 of 17
``bench_tile_cycles``                  14,223
=====================================  ==============================

Setup at SS is lower than the +48.7 ps of eco-3. The worst path is again
a register-file clock-gate enable, now from ``u_merge.read_address``. The
ECO buffered 20 input ports and changed 175 cells, and the reroute ended
clean after 8 iterations.

Run release-3
-------------

``signoff run signoff/jxl_bsd.toml --release -j 14`` then ran in the same
clone at the same commit on the same databases.

It took 15 min and gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 603 s
  PASS  faults       17 of 17 items passed, 195 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jxl_bsd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record compared the 16 figures that clean-2 had written to
``runs/signoff.csv``. The working tree of the clone differed from the
commit only in that file.

Not checked
-----------

The figures on paths into and out of the tile-buffer macros, the power and
the IR drop rest on the macro's typical Liberty and are estimates. The
hand-off LEF's keep-out opening was read back as text only. The run's GDS
was not compared with an earlier one, because the RTL changed.
