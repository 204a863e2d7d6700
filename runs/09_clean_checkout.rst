Clean-checkout build and sign-off
=================================

Run clean-1 is ``make signoff`` on a fresh clone of commit 067cd2c, with an
empty build folder and ``THREADS=14``, followed by ``make handoff``. It is
the first run that takes every stage from the RTL to the GDS in one go.
Route-5 had reused an earlier synthesis, and eco-3 was made from route-5's
database.

The command was::

  make signoff THREADS=14 SIGNOFF_FLAGS=--record
  make handoff THREADS=14

Result
------

``make signoff`` ended with exit status 0 after 2 h 32 min, and its peak
memory was 29.8 GB in detailed routing. ``make handoff`` then took 2 min 38 s.
The run repeated eco-3 exactly. The synthesized netlist differs from
route-5's only in the source paths of its attributes. The routed, ECO and
final databases and the final DEF have the same checksums as eco-3's. The
two GDS files have the same size, and the 1,026 bytes that differ all lie
in the date fields of the library and structure headers (171 records). The sign-off figures written to
the run table equal eco-3's::

  figures: bench_tile_cycles=14211 synth_cells=63428 die_area_um2=32920 core_area_um2=31371
    cell_area_um2=8894.5 wire_length_um=4.1517e+05 power_mw=49.063 period_ns=1
    setup_slack_ns=0.048715 hold_slack_ns=0.014312 timed_endpoints=37426 exceptions=14
    excepted_endpoints=252 max_delays_ns=1
  SIGNOFF PASS jxl_bsd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same make run::

  check_final: all checks passed
  check_clocks: all checks passed at SS
  check_clocks: all checks passed at TT
  check_clocks: all checks passed at FF
  scan_shift: 9 of 9 chains pass
  FOURSTATE PASS

The layout is therefore eco-3's, shown in the picture below.

.. image:: images/routed.png

Stage times
-----------

=================================  ==========
stage                              wall time
=================================  ==========
synthesis                          2 min
floorplan and power grid           under 1 min
placement and scan stitching       12 min
clock trees                        5 min
global route                       7 min
detailed route                     55 min
ECO repair                         3 min
ECO detailed route                 50 min
fill, final database and GDS       1 min
``signoff run``                    10 min
own checks                         5 min
=================================  ==========

What was not checked here
-------------------------

The clone did not sit beside the specification's locked files, so the
``lock`` check had nothing to compare and reported N/A. The ``record``
check was N/A because this run wrote the run table. The planted faults
were added after commit 067cd2c and were therefore not part of this run.
Both were then run in release-1: ``signoff run --release -j 14`` at
commit d7a50c6 from the project's own folder, on eco-3's database, which
has the same checksum as clean-1's. It took 12 min::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       11 of 11 items passed, 96 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jxl_bsd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four N/A checks have nothing to judge in this block. It has no frozen
ECO configuration, no antenna rules in the kit, no committed view to
rebuild and no hardened sub-block.

Release-2 after the fractions run
---------------------------------

The planted faults showed that truncating each distortion term before the
region sum (design review row R4) passed ``saturation`` and ``workload``
and failed only ``partition``. The bench run ``fractions`` was added for it
at commit 9d35c50. It prices three tiles whose distortion terms are mostly
below one unit and whose tilings differ by one unit, so that the fault
changes 44 of the case's 63 square decisions in the model. The RTL did not
change, and neither did the layout.

Release-2 is ``signoff run --release -j 14`` at commit f573b2a on the same
database. It took 13 min::

  PASS  bench        16 of 16 items passed, 67 s
  PASS  gatesim      24 of 24 items passed, 413 s
  PASS  mutants      2 of 2 items passed, 548 s
  PASS  faults       12 of 12 items passed, 117 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS jxl_bsd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

==========================  ==============  ==============
figure                      release-1       release-2
==========================  ==============  ==============
bench runs                  11 of 11        12 of 12
line coverage               99.1%           99.1%
branch coverage             99.2%           99.2%
mutants caught, all         27 of 30        27 of 30
mutants caught, control     20 of 20        20 of 20
planted faults caught       11 of 11        12 of 12
setup and hold slack        +48.7, +14.3    +48.7, +14.3
==========================  ==============  ==============

The three surviving mutants are the same as before (field-buffer bank
select, a clock-gate inversion and a merge state bit). The new run did
not catch any of them.
