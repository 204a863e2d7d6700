# jxl_bsd build, flow and sign-off

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export TMPDIR ?= /tmp

CONFIG = signoff/jxl_bsd.toml
OUT = build/flow/jxl_bsd
ORFS_WORK = build/flow/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/jxl_bsd/base
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC = flow/constraints/jxl_bsd_func.sdc
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(OUT) FLOW_THREADS=$(THREADS)
OPENROAD = $(STAGE_ENV) openroad -no_init -no_splash -exit -threads $(THREADS)

# The kit's list, plus DFFHQx4, which has no scan twin. It must be given on
# the command line because the platform's config overwrites it.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: all synth floorplan pdn place scan cts groute route eco final gds handoff handoff-list check-handoff-sdc check-handoff-sdc-bad macro-paths macro-paths-bad check-lef-keepout check-lef-keepout-bad check-hold own-checks bypass-count bypass-count-bad \
  macro-access macro-access-bad port-trace port-trace-bad \
  check-final check-final-bad check-clocks check-clocks-bad check-scan check-floorplan check-floorplan-bad check-logs report-hold report-hold-bad \
  report-units report-power report-power-bad \
  prove-mutants prove-mutants-bad bench early signoff ci clean FORCE
all: place

# Each stage keeps a list of its inputs' checksums. The list is rewritten only
# when a checksum changes, so a stage reruns when the content of an input
# changes and not when a file is merely touched or rebuilt the same.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(OUT)/synth.v

$(OUT)/synth.inputs: design.json $(RTL_FILES) flow/config.mk flow/synth_keep.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(OUT)/synth.v: $(OUT)/synth.inputs
	@echo "synth: yosys through OpenROAD-flow-scripts"
	rm -rf $(ORFS_RESULTS) $(ORFS_WORK)/logs $(ORFS_WORK)/reports
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT=$(CURDIR) \
	  RTL_FILES="$(RTL_FILES)" WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(OUT)/logs $(OUT)/reports
	cp $(ORFS_WORK)/logs/asap7/jxl_bsd/base/1_2_yosys.log $(OUT)/logs/synth.log
	cp $(ORFS_WORK)/reports/asap7/jxl_bsd/base/synth_stat.txt $(OUT)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, power grid and placement
floorplan: $(OUT)/floorplan.odb
pdn: $(OUT)/pdn.odb
place: $(OUT)/placed.odb

$(OUT)/floorplan.inputs: $(OUT)/synth.v flow/stages/setup.tcl flow/stages/floorplan.tcl FORCE
	$(stamp)

$(OUT)/floorplan.odb: $(OUT)/floorplan.inputs
	$(OPENROAD) -log $(OUT)/logs/floorplan.log flow/stages/floorplan.tcl

$(OUT)/pdn.inputs: $(OUT)/floorplan.odb flow/stages/setup.tcl flow/stages/pdn.tcl FORCE
	$(stamp)

$(OUT)/pdn.odb: $(OUT)/pdn.inputs
	$(OPENROAD) -log $(OUT)/logs/pdn.log flow/stages/pdn.tcl

$(OUT)/placed.inputs: $(OUT)/pdn.odb flow/stages/setup.tcl flow/stages/place.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(OUT)/placed.odb: $(OUT)/placed.inputs
	$(OPENROAD) -log $(OUT)/logs/place.log flow/stages/place.tcl

# Scan chains, clock trees, routing, fill and GDS
scan: $(OUT)/scanned.odb
cts: $(OUT)/cts.odb
groute: $(OUT)/groute.odb
route: $(OUT)/routed.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds

$(OUT)/scanned.inputs: $(OUT)/placed.odb flow/stages/setup.tcl flow/stages/scan.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(OUT)/scanned.odb: $(OUT)/scanned.inputs
	$(OPENROAD) -log $(OUT)/logs/scan.log flow/stages/scan.tcl

$(OUT)/cts.inputs: $(OUT)/scanned.odb flow/stages/setup.tcl flow/stages/timing.tcl flow/stages/cts.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(OUT)/cts.odb: $(OUT)/cts.inputs
	$(OPENROAD) -log $(OUT)/logs/cts.log flow/stages/cts.tcl

$(OUT)/groute.inputs: $(OUT)/cts.odb flow/stages/setup.tcl flow/stages/timing.tcl flow/stages/groute.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(OUT)/groute.odb: $(OUT)/groute.inputs
	$(OPENROAD) -log $(OUT)/logs/groute.log flow/stages/groute.tcl

$(OUT)/routed.inputs: $(OUT)/groute.odb flow/stages/setup.tcl flow/stages/timing.tcl flow/stages/route.tcl FORCE
	$(stamp)

$(OUT)/routed.odb: $(OUT)/routed.inputs
	$(OPENROAD) -log $(OUT)/logs/route.log flow/stages/route.tcl

$(OUT)/eco.inputs: $(OUT)/routed.odb flow/stages/setup.tcl flow/stages/timing.tcl flow/stages/eco.tcl flow/stages/route.tcl $(FUNC_SDC) FORCE
	$(stamp)

# Repair on extracted parasitics, then a full reroute in a session of its own
$(OUT)/eco.odb: $(OUT)/eco.inputs
	$(OPENROAD) -log $(OUT)/logs/eco.log flow/stages/eco.tcl
	ROUTE_SOURCE=eco_placed ROUTE_TARGET=eco $(OPENROAD) -log $(OUT)/logs/eco_route.log flow/stages/route.tcl

$(OUT)/final.inputs: $(OUT)/eco.odb flow/stages/setup.tcl flow/stages/final.tcl FORCE
	$(stamp)

$(OUT)/final.odb: $(OUT)/final.inputs
	$(OPENROAD) -log $(OUT)/logs/final.log flow/stages/final.tcl

# KLayout streams the GDS from the final DEF with the kit's cell layouts.
# The technology file is generated next to the DEF, because its LEF paths
# count from the DEF's folder. The macros have no layout in the kit and
# stay empty cells, as GDS_ALLOW_EMPTY allows.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/final.gds: $(OUT)/final.odb
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(OUT)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(OUT)/klayout_tech.lef $(CELL_LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=jxl_bsd -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 || (tail -20 $(OUT)/logs/gds.log; exit 1)
	@grep -q "ERROR\|Error" $(OUT)/logs/gds.log && (grep "ERROR\|Error" $(OUT)/logs/gds.log; rm -f $@; exit 1) || true

# Hand-off views for the encoder top: one timing view a corner, and the
# constraints written from the final database, one mode a session. The
# folder is emptied first, so that no view of an earlier run is left.
HANDOFF = build/handoff
HANDOFF_MODES = func shift
HANDOFF_VIEWS = jxl_bsd.gds jxl_bsd.lef jxl_bsd_SS.lib jxl_bsd_TT.lib jxl_bsd_FF.lib jxl_bsd.v jxl_bsd.spef \
  $(foreach mode,$(HANDOFF_MODES),jxl_bsd_$(mode).sdc) jxl_bsd_pins.csv jxl_bsd_straps.csv jxl_bsd_scan_chains.txt
handoff: $(OUT)/final.gds
	rm -rf $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) $(OPENROAD) -log $(OUT)/logs/handoff.log flow/stages/handoff.tcl
	for corner in SS TT FF; do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner $(OPENROAD) -log $(OUT)/logs/timing_model_$$corner.log \
	    flow/stages/timing_model.tcl || exit 1; \
	done
	rm -f $(HANDOFF)/timing_model_*.sdc
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode $(OPENROAD) -log $(OUT)/logs/handoff_sdc_$$mode.log \
	    flow/stages/handoff_sdc.tcl || exit 1; \
	done
	ls -l $(HANDOFF)

# List the views with their sizes, and fail on a missing or empty one
handoff-list:
	@status=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $(HANDOFF)/$$view ]; then ls -l $(HANDOFF)/$$view; \
	  else echo "handoff: $$view missing or empty"; status=1; fi; \
	done; exit $$status

# The hand-off constraints read with the final netlist, Liberty and SPEF in
# a fresh OpenSTA session, for each mode and corner. The -bad target renames
# one port in a copy of the func constraints and must fail.
CHECK_SDC = CHECK_VIEWS=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -exit -threads $(THREADS)
check-handoff-sdc:
	@status=0; for mode in $(HANDOFF_MODES); do for corner in SS TT FF; do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_SDC) scripts/check_handoff_sdc.tcl || status=1; \
	done; done; exit $$status

check-handoff-sdc-bad:
	CHECK_MODE=func CHECK_CORNER=TT CHECK_BAD=1 $(CHECK_SDC) scripts/check_handoff_sdc.tcl

# Worst setup slack at SS and hold slack at FF of the paths into and out of
# the tile-buffer macros, read from the hand-off views with the func
# constraints, one corner a session. The -bad twin takes the clock off its
# port in a copy of the constraints and must fail.
macro-paths:
	@status=0; for corner in SS FF; do \
	  CHECK_CORNER=$$corner $(CHECK_SDC) scripts/macro_paths.tcl || status=1; \
	done; exit $$status

macro-paths-bad:
	CHECK_CORNER=SS CHECK_BAD=1 $(CHECK_SDC) scripts/macro_paths.tcl

# The abstract read back by OpenROAD's LEF reader: M1 to M5 open over the
# north-east keep-out and obstructed elsewhere, M6 to M9 obstructed over it,
# and no pin there below M6. The -bad twin obstructs the keep-out on M3 in a
# copy and must fail.
CHECK_LEF = CHECK_VIEWS=$(HANDOFF) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit
check-lef-keepout:
	$(CHECK_LEF) scripts/check_lef_keepout.tcl

check-lef-keepout-bad:
	CHECK_BAD=1 $(CHECK_LEF) scripts/check_lef_keepout.tcl

# Own checks of the floorplan and of the flow's logs
check-floorplan: $(OUT)/placed.odb
	$(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad: $(OUT)/placed.odb
	CHECK_FLOORPLAN_BAD=1 $(OPENROAD) scripts/check_floorplan.tcl

check-logs: $(OUT)/placed.odb
	scripts/check_logs.sh $(OUT)

# Equivalence proofs of surviving mutants
prove-mutants:
	scripts/prove_mutants.sh

prove-mutants-bad:
	scripts/prove_mutants.sh --bad

# Sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

early: $(OUT)/placed.odb
	signoff run $(CONFIG) --early $(OUT)/placed.odb -j $(THREADS) --out build/signoff/early

# The whole sign-off: every stage to GDS, the command, the project's own
# checks of what the command does not measure, then the hand-off views and
# the check of their constraints. Each step runs even when an earlier one
# fails, the views are listed last, and the target fails if any step did.
# SIGNOFF_FLAGS=--record writes the run's figures to the run record
SIGNOFF_FLAGS ?=
signoff: $(OUT)/final.gds
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/jxl_bsd $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	$(MAKE) --no-print-directory check-lef-keepout || status=1; \
	$(MAKE) --no-print-directory handoff-list || status=1; \
	exit $$status

own-checks: $(OUT)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory check-final || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	scripts/scan_shift.sh || status=1; \
	scripts/fourstate.sh || status=1; \
	$(MAKE) --no-print-directory bypass-count || status=1; \
	$(MAKE) --no-print-directory prove-mutants || status=1; \
	$(MAKE) --no-print-directory check-hold || status=1; \
	$(MAKE) --no-print-directory macro-access || status=1; \
	exit $$status

# Bypassed merges in every workload tile, counted by a checker bound into the
# merge unit. The -bad twin counts with the bypass disabled and must fail.
bypass-count:
	THREADS=$(THREADS) scripts/bypass_count.sh

bypass-count-bad:
	THREADS=$(THREADS) scripts/bypass_count.sh --fault tests/faults/no_bypass.patch

# Tile-buffer macro accesses in every workload tile, counted by a checker
# bound into the tile buffers and judged against the fewest that the model's
# decisions need. The -bad twin keeps the X macros enabled in idle cycles and
# must fail.
macro-access:
	THREADS=$(THREADS) scripts/macro_access.sh

macro-access-bad:
	THREADS=$(THREADS) scripts/macro_access.sh --fault tests/macro/idle_enable.patch

# Every output port of every bench run, cycle by cycle, against the RTL of
# PORT_REFERENCE (release 1.0 by default). The -bad twin compares with the
# commit before the one-cycle merge loop, whose layer gaps differ, and must
# fail.
PORT_REFERENCE ?= 2be525f
port-trace:
	THREADS=$(THREADS) scripts/port_trace.sh $(PORT_REFERENCE)

port-trace-bad:
	THREADS=$(THREADS) scripts/port_trace.sh f05089a^

# Own checks of the final database: SLVT share, register-file region,
# utilization, outline, keep-out, scan chains, and the clock trees at each
# corner, one corner a session. The -bad targets damage the design in
# memory, so that each check is seen to fail.
check-final: $(OUT)/final.odb
	CHECK_DB=$(OUT)/final.odb $(OPENROAD) scripts/check_final.tcl

check-final-bad: $(OUT)/final.odb
	CHECK_DB=$(OUT)/final.odb CHECK_BAD=1 $(OPENROAD) scripts/check_final.tcl

check-clocks: $(OUT)/final.odb
	@status=0; for corner in SS TT FF; do \
	  CHECK_DB=$(OUT)/final.odb CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clocks.tcl || status=1; \
	done; exit $$status

check-clocks-bad: $(OUT)/final.odb
	CHECK_DB=$(OUT)/final.odb CHECK_CORNER=TT CHECK_BAD=1 $(OPENROAD) scripts/check_clocks.tcl

# The chain check of the stitched database, for CI
check-scan: $(OUT)/scanned.odb
	CHECK_DB=$(OUT)/scanned.odb $(OPENROAD) scripts/check_final.tcl

# Hold buffers by endpoint class, of the clock-tree stage or, with
# HOLD_DB=final, of every stage in the final database. HOLD_PATHS=N also
# reports the N worst hold paths of each class with the buffers taken out.
# CHECK_DB=file reads another build's database of that stage.
HOLD_PATHS ?= 0
HOLD_DB ?= cts
CHECK_DB ?= $(OUT)/$(HOLD_DB).odb
report-hold: $(CHECK_DB)
	@mkdir -p $(OUT)/logs
	CHECK_DB=$(CHECK_DB) HOLD_DB=$(HOLD_DB) HOLD_PATHS=$(HOLD_PATHS) HOLD_MAX=$(HOLD_MAX) $(OPENROAD) \
	  -log $(OUT)/logs/hold_buffers_$(HOLD_DB).log scripts/hold_buffers.tcl

# Hold buffers of every stage in the final database against the release
# target of 1,500. The input-port class counts too.
check-hold: $(OUT)/final.odb
	$(MAKE) --no-print-directory report-hold HOLD_DB=final CHECK_DB=$(OUT)/final.odb HOLD_MAX=1500

report-hold-bad: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) HOLD_DB=$(HOLD_DB) CHECK_BAD=1 $(OPENROAD) scripts/hold_buffers.tcl

# Synthesis with every module kept, for the cells and area of each unit
UNITS_WORK = build/flow/units
UNITS_STAT = $(UNITS_WORK)/reports/asap7/jxl_bsd/units/synth_stat.txt
report-units: $(UNITS_STAT)

$(UNITS_STAT): design.json $(RTL_FILES) flow/config.mk flow/synth_keep.tcl $(FUNC_SDC)
	@echo "report-units: yosys through OpenROAD-flow-scripts, every module kept"
	rm -rf $(UNITS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT=$(CURDIR) \
	  RTL_FILES="$(RTL_FILES)" WORK_HOME=$(CURDIR)/$(UNITS_WORK) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(DONT_USE)" FLOW_VARIANT=units SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(CURDIR)/$(UNITS_WORK)/results/asap7/jxl_bsd/units/1_2_yosys.v

# Cells, area and power of a sign-off run by unit, with the unit synthesis
# beside them, checked against the run's own figures. POWER_RUN=folder
# reads another build's run. The -bad target cuts the last field off one
# line of a copy of the power table, and must fail.
POWER_RUN ?= build/signoff/jxl_bsd
report-power: $(UNITS_STAT)
	@mkdir -p $(OUT)/reports
	scripts/power_by_unit.py $(POWER_RUN) --units $(UNITS_STAT) > $(OUT)/reports/power_by_unit.txt; \
	status=$$?; cat $(OUT)/reports/power_by_unit.txt; exit $$status

report-power-bad:
	@mkdir -p $(OUT)/reports
	sed '1000s/\t[^\t]*$$//' $(POWER_RUN)/power/instances.tsv > $(OUT)/reports/instances_cut.tsv
	scripts/power_by_unit.py $(POWER_RUN) --instances $(OUT)/reports/instances_cut.tsv

ci: check-floorplan check-scan check-logs early bench

clean:
	rm -rf build/flow
