# Agraffe-G2D build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LANES ?= 2
VARIANT ?= base

BUILD := build
FLOW_WORK := $(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/asap7/agraffe_g2d/$(VARIANT)
STAMPS := $(FLOW_WORK)/stamps/$(VARIANT)
CONFIG := signoff/agraffe_g2d.toml

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

# DFFHQx4 has no scan twin. The platform's config overwrites DONT_USE_CELLS,
# so our list goes on the command line of every stage.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# Wire model of the clock tree builder
# Left empty, the builder sizes the tree with the measured clock RC of
# flow/rc.tcl. A layer name (CLOCK_BUILDER_RC=M5) sizes it against that
# layer's RC, and the measured RC is set again before the tree is timed.
# The setting is part of the stage's hash, so every make of such a variant
# from cts on must be given it.
CLOCK_BUILDER_RC ?=
CLOCK_BUILDER_HOOKS := $(if $(CLOCK_BUILDER_RC),flow/hooks/clock_builder_before.tcl flow/hooks/clock_builder_after.tcl)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	LANES=$(LANES) \
	DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(CLOCK_BUILDER_RC),CLOCK_BUILDER_RC=$(CLOCK_BUILDER_RC) PRE_CTS_TCL=$(CURDIR)/flow/hooks/clock_builder_before.tcl \
		POST_CTS_TCL=$(CURDIR)/flow/hooks/clock_builder_after.tcl)

# Threads of each flow stage
# Placement, the resizer and the router give the same result again only at
# the same thread count, so each stage has its own, whatever NUM_CORES says
# (which serves the checks, the bench and sign-off). These are the counts of
# run closure.
THREADS_synth := 4
THREADS_floorplan := 4
THREADS_globalplace := 8
THREADS_place := 8
THREADS_cts := 8
THREADS_globalroute := 8
THREADS_route := 10
THREADS_finish := 12
THREADS_eco := 12

.PHONY: all synth floorplan globalplace place cts globalroute route finish gds eco eco-gds
all: finish

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
globalplace: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
globalroute: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stage inputs
# A stage runs again when the content of its inputs, of its settings or of
# the stage before it changes. File dates play no part. flow/config.mk holds
# the settings of every stage, so a change there restarts from synthesis.
# The hashes are taken under make -n too, so that it shows what would run.
INPUTS_synth := flow/config.mk $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard flow/sdc/*.sdc)) \
	$(sort $(wildcard flow/synth/*)) flow/scan/scan_swap.tcl flow/hooks/synth.tcl
INPUTS_floorplan := flow/floorplan/floorplan.tcl flow/floorplan/pdn.tcl
INPUTS_globalplace := flow/place/settings.mk flow/rc.tcl flow/floorplan/slice_place.tcl flow/hooks/io_placement.tcl \
	flow/hooks/global_place.tcl flow/place/spares.tcl flow/place/spare_group.tsv flow/scan/scan_stitch.tcl flow/scan/walk.tcl
INPUTS_place := flow/place/resize.mk
INPUTS_cts := $(sort $(wildcard flow/cts/*)) flow/scan/scan_reorder.tcl flow/scan/walk.tcl $(CLOCK_BUILDER_HOOKS)
INPUTS_route := $(sort $(wildcard flow/route/*))
INPUTS_finish := $(sort $(wildcard flow/finish/*))
INPUTS_eco := flow/eco/eco.tcl flow/eco/extract.tcl

SETTINGS_synth := LANES=$(LANES) DONT_USE=$(DONT_USE)
SETTINGS_cts := $(if $(CLOCK_BUILDER_RC),CLOCK_BUILDER_RC=$(CLOCK_BUILDER_RC))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/globalplace.hash: $(STAMPS)/floorplan.hash
$(STAMPS)/place.hash: $(STAMPS)/globalplace.hash
$(STAMPS)/cts.hash: $(STAMPS)/place.hash
$(STAMPS)/route.hash: $(STAMPS)/cts.hash
$(STAMPS)/finish.hash: $(STAMPS)/route.hash
$(STAMPS)/eco.hash: $(STAMPS)/finish.hash

$(STAMPS)/%.hash: FORCE
	+@mkdir -p $(@D)
	+@{ cat $(filter %.hash,$^) /dev/null; sha256sum $(INPUTS_$*) /dev/null; echo '$(SETTINGS_$*)'; } \
		| sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_synth) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_floorplan) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/globalplace.hash | $(RESULTS)/2_floorplan.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_globalplace) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/3_3_place_gp.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_place) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_cts) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.hash | $(RESULTS)/4_cts.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_globalroute) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(STAMPS)/finish.hash | $(RESULTS)/5_route.odb
	rm -f $@
	$(ORFS) NUM_CORES=$(THREADS_finish) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) NUM_CORES=$(THREADS_finish) do-gds

# Post-route ECO
# make eco always runs the stage, by default on the variant's 6_final.odb. It
# writes 6_1_fill.odb of a variant of its own, from which the stock final
# report and GDS steps make 6_final.* as they do for the main run. Sign-off,
# the checks and the views read that variant. A second round takes the first
# one's output as ECO_INPUT and another ECO_VARIANT.
ECO_VARIANT ?= $(VARIANT)_eco
ECO_INPUT ?= $(RESULTS)/6_final.odb
ECO_RESULTS := $(FLOW_WORK)/results/asap7/agraffe_g2d/$(ECO_VARIANT)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(THREADS_eco)

eco: $(STAMPS)/eco.hash $(ECO_INPUT)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_DB=$(abspath $(ECO_INPUT)) ECO_SLOTS=$(abspath $(RESULTS)/slice_slots.tsv)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco.hash $(ECO_INPUT)
	$(MAKE) --no-print-directory eco

eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds

# Scan shift through every chain of a stitched database, as it stands
SCAN_DATABASE ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: scan-sim
scan-sim:
	sh flow/scan/scan_shift.sh $(SCAN_DATABASE) $(RESULTS)/scan_chains.tsv $(BUILD)/scan/$(VARIANT)

# Buffer trees of the high-fanout nets and setup at SS, on a placed database
FANOUT_DATABASE ?= $(RESULTS)/3_place.odb
FANOUT_SDC ?= $(RESULTS)/3_place.sdc
FANOUT_LOG ?= fanout_$(basename $(notdir $(FANOUT_DATABASE)))

.PHONY: fanout-report
fanout-report:
	$(ORFS) WORK_HOME=$(CURDIR)/$(BUILD)/fanout run RUN_SCRIPT=$(CURDIR)/scripts/fanout_report.tcl RUN_LOG_NAME_STEM=$(FANOUT_LOG) \
		FANOUT_DB=$(abspath $(FANOUT_DATABASE)) FANOUT_SDC=$(abspath $(FANOUT_SDC))

# Layout checks that sign-off does not make, on a finished database: the
# floorplan targets and SLVT share, both clock trees at SS, TT and FF, the
# slice registers against their slots, the hold buffers by kind, the
# exceptions between the clocks (and a planted unsynchronized path that must
# fail), the scan shift, the four-state reset check and the spare report. The
# flow's make run gives them its settings and libraries, with a work folder of
# their own so that nothing is written to the flow's.
CHECK_DATABASE ?= $(ECO_RESULTS)/6_final.odb
CHECK_WORK ?= $(BUILD)/checks
CHECK_CHAINS ?= $(RESULTS)/scan_chains.tsv
CHECK_RTL ?= rtl
CHECKS := $(CHECK_WORK)/$(VARIANT)
CHECK_RUN = $(ORFS) WORK_HOME=$(CURDIR)/$(CHECK_WORK) run

# The floorplan check runs once more expecting a die one row taller than the
# frozen one, and that run must fail on the outline alone, and once with the
# west M7 strip moved by one track, which must fail against release 1.2's
# strips. These runs read the placed database, which takes seconds where the
# routed one takes a minute.
BAD_DIE := 168.480 202.500

.PHONY: checks
checks:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan FLOORPLAN_SCAN=1 \
		FLOORPLAN_DB=$(abspath $(CHECK_DATABASE)) FLOORPLAN_SYNTH_DB=$(CURDIR)/$(RESULTS)/1_synth.odb
	rm -f $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad.log
	! $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_bad FLOORPLAN_SCAN=1 \
		FLOORPLAN_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb FLOORPLAN_SYNTH_DB=$(CURDIR)/$(RESULTS)/1_synth.odb \
		FLOORPLAN_DIE='$(BAD_DIE)' > /dev/null
	grep -q '^FAIL outline: ' $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad.log
	grep -qx 'Floorplan check: FAIL (1)' $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad.log
	rm -f $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad_strip.log
	! $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_bad_strip FLOORPLAN_SCAN=1 \
		FLOORPLAN_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb FLOORPLAN_SYNTH_DB=$(CURDIR)/$(RESULTS)/1_synth.odb \
		FLOORPLAN_BAD_STRIP=1 > /dev/null
	grep -q '^FAIL reference strip A: ' $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad_strip.log
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_ss CLOCK_CORNER=SS \
		CLOCK_DB=$(abspath $(CHECK_DATABASE)) CLOCK_SPEF=$(wildcard $(abspath $(CHECK_DATABASE:.odb=.spef))) \
		CLOCK_REPORT=$(CURDIR)/$(CHECKS)/clock_ss.tsv
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_ff CLOCK_CORNER=FF \
		CLOCK_DB=$(abspath $(CHECK_DATABASE)) CLOCK_SPEF=$(wildcard $(abspath $(CHECK_DATABASE:.odb=.spef))) \
		CLOCK_REPORT=$(CURDIR)/$(CHECKS)/clock_ff.tsv
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_tt CLOCK_CORNER=TT \
		CLOCK_DB=$(abspath $(CHECK_DATABASE)) CLOCK_SPEF=$(wildcard $(abspath $(CHECK_DATABASE:.odb=.spef))) \
		CLOCK_REPORT=$(CURDIR)/$(CHECKS)/clock_tt.tsv
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/flow/floorplan/slice_report.tcl RUN_LOG_NAME_STEM=slices \
		SLICE_DB=$(abspath $(CHECK_DATABASE)) SLICE_SLOTS=$(CURDIR)/$(RESULTS)/slice_slots.tsv \
		SLICE_REPORT=$(CURDIR)/$(CHECKS)/slice_report.tsv
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers \
		HOLD_DB=$(abspath $(CHECK_DATABASE)) HOLD_REPORT=$(CURDIR)/$(CHECKS)/hold_buffers.tsv
	$(MAKE) --no-print-directory hold-pairs HOLD_PAIRS_DB=$(CHECK_DATABASE)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/crossing_check.tcl RUN_LOG_NAME_STEM=crossings_func NUM_CORES=1 \
		CROSSING_DB=$(abspath $(CHECK_DATABASE)) CROSSING_SDC=$(CURDIR)/flow/sdc/func.sdc CROSSING_LIST=$(CURDIR)/$(CHECKS)/crossings_func.tsv
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/crossing_check.tcl RUN_LOG_NAME_STEM=crossings_shift NUM_CORES=1 \
		CROSSING_DB=$(abspath $(CHECK_DATABASE)) CROSSING_SDC=$(CURDIR)/flow/sdc/shift.sdc CROSSING_LIST=$(CURDIR)/$(CHECKS)/crossings_shift.tsv
	! $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/crossing_check.tcl RUN_LOG_NAME_STEM=crossings_bad NUM_CORES=1 \
		CROSSING_DB=$(abspath $(CHECK_DATABASE)) CROSSING_SDC=$(CURDIR)/flow/sdc/func.sdc CROSSING_BAD=1 > /dev/null
	grep -q '^FAIL unsynchronized: 1 timed' $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/crossings_bad.log
	sh flow/scan/scan_shift.sh $(CHECK_DATABASE) $(CHECK_CHAINS) $(CHECKS)/scan
	sh scripts/xcheck.sh $(CHECKS)/xcheck $(CHECK_RTL)
	$(MAKE) --no-print-directory spares

# Hold buffers by the clock groups that they serve, at FF
# The SPEF is the one beside the database and the scan chains are those of
# the variant before the ECO, as the checks read them. A second run names a
# SPEF that does not exist and must fail on its inputs.
HOLD_PAIRS_DB ?= $(CHECK_DATABASE)
HOLD_PAIRS_CHAINS ?= $(wildcard $(patsubst %_eco/,%/,$(dir $(abspath $(HOLD_PAIRS_DB))))scan_chains.tsv)
HOLD_PAIRS_LOGS := $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)

.PHONY: hold-pairs
hold-pairs:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_pairs.tcl RUN_LOG_NAME_STEM=hold_pairs \
		HOLD_PAIRS_DB=$(abspath $(HOLD_PAIRS_DB)) HOLD_PAIRS_SPEF=$(wildcard $(abspath $(HOLD_PAIRS_DB:.odb=.spef))) \
		HOLD_PAIRS_CHAINS=$(HOLD_PAIRS_CHAINS) HOLD_PAIRS_REPORT=$(CURDIR)/$(CHECKS)/hold_pairs.tsv
	rm -f $(HOLD_PAIRS_LOGS)/hold_pairs_bad.log
	! $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_pairs.tcl RUN_LOG_NAME_STEM=hold_pairs_bad \
		HOLD_PAIRS_DB=$(abspath $(HOLD_PAIRS_DB)) HOLD_PAIRS_SPEF=$(CURDIR)/$(CHECKS)/missing.spef \
		HOLD_PAIRS_REPORT=$(CURDIR)/$(CHECKS)/hold_pairs_bad.tsv > /dev/null
	grep -q '^FAIL input: HOLD_PAIRS_SPEF .*/missing.spef is not readable' $(HOLD_PAIRS_LOGS)/hold_pairs_bad.log
	grep -qx 'Hold pairs: FAIL' $(HOLD_PAIRS_LOGS)/hold_pairs_bad.log

# Spare cells and revision bits
# scripts/spare_report.tcl writes the spare cells of a database, their pins,
# the rows and the standard-cell area into tables, and scripts/spare_report.py
# checks them against the placement step's group list and the scan chains and
# writes the report by kind and region. A second run disconnects one input of
# one spare gate and destroys every instance of one group in memory, and must
# fail on both. The revision check reads each revision bit from the tie cell
# that drives it and expects REVISION (0x03 for a metal-only trial); a second
# run destroys a cell of bit 0 in memory and must fail on that pair.
SPARES_DB ?= $(CHECK_DATABASE)
SPARES_CHAINS ?= $(CHECK_CHAINS)
SPARES_GROUPS := flow/place/spare_group.tsv
REVISION ?= 0x02
REVISION_DB ?= $(SPARES_DB)
SPARES_LOGS := $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)

.PHONY: spares spare-report revision-check
spares: spare-report revision-check

spare-report:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_tables \
		SPARES_DB=$(abspath $(SPARES_DB)) SPARES_TABLES=$(CURDIR)/$(CHECKS)/spare_tables
	python3 scripts/spare_report.py $(CHECKS)/spare_tables $(SPARES_GROUPS) $(SPARES_CHAINS) $(CHECKS)/spares.tsv \
		| tee $(SPARES_LOGS)/spares.log
	rm -f $(SPARES_LOGS)/spares_bad.log
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/spare_report.tcl RUN_LOG_NAME_STEM=spare_tables_bad SPARES_BAD=1 \
		SPARES_DB=$(abspath $(SPARES_DB)) SPARES_TABLES=$(CURDIR)/$(CHECKS)/spare_tables_bad > /dev/null
	! python3 scripts/spare_report.py $(CHECKS)/spare_tables_bad $(SPARES_GROUPS) $(SPARES_CHAINS) \
		$(CHECKS)/spares_bad.tsv > $(SPARES_LOGS)/spares_bad.log
	grep -q '^FAIL gate input: .* has no net$$' $(SPARES_LOGS)/spares_bad.log
	grep -q '^FAIL group list: .*: all [0-9]* cells missing' $(SPARES_LOGS)/spares_bad.log
	grep -q '^Spare report: FAIL ([0-9]*)$$' $(SPARES_LOGS)/spares_bad.log

revision-check:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/revision_check.tcl RUN_LOG_NAME_STEM=revision \
		REVISION_DB=$(abspath $(REVISION_DB)) REVISION_EXPECTED=$(REVISION) REVISION_REPORT=$(CURDIR)/$(CHECKS)/revision.tsv
	rm -f $(SPARES_LOGS)/revision_bad.log
	! $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/revision_check.tcl RUN_LOG_NAME_STEM=revision_bad REVISION_BAD=1 \
		REVISION_DB=$(abspath $(REVISION_DB)) REVISION_EXPECTED=$(REVISION) \
		REVISION_REPORT=$(CURDIR)/$(CHECKS)/revision_bad.tsv > /dev/null
	grep -q '^FAIL pair 0: u_\(high\|low\) is missing' $(SPARES_LOGS)/revision_bad.log
	grep -q '^Revision check: FAIL ([0-9]*)$$' $(SPARES_LOGS)/revision_bad.log

# Clock cells and their power at the workload
# Sign-off writes each instance's power at the workload, and the clock report
# sums it by kind of clock cell on sign-off's own SS parasitics, so it runs
# after make signoff. The picture shows the clock cells by latency. A second run is given the SPEF as its power table and
# must fail on the table's header.
SIGNOFF_OUT := $(BUILD)/signoff/agraffe_g2d
CLOCK_POWER_LOGS := $(CHECK_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)

.PHONY: clock-power
clock-power:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_power CLOCK_CORNER=SS \
		CLOCK_DB=$(abspath $(CHECK_DATABASE)) CLOCK_SPEF=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef \
		CLOCK_POWER=$(abspath $(SIGNOFF_OUT))/power/instances.tsv CLOCK_REPORT=$(CURDIR)/$(CHECKS)/clock_power.tsv
	python3 scripts/clock_picture.py $(CHECKS)/clock_power_map.tsv $(CHECKS)/clock_tree.png
	rm -f $(CLOCK_POWER_LOGS)/clock_power_bad.log
	! $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_power_bad CLOCK_CORNER=SS \
		CLOCK_DB=$(abspath $(CHECK_DATABASE)) CLOCK_POWER=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef \
		CLOCK_REPORT=$(CURDIR)/$(CHECKS)/clock_power_bad.tsv > /dev/null
	grep -q "^FAIL setup: CLOCK_POWER .* not sign-off's power table" $(CLOCK_POWER_LOGS)/clock_power_bad.log

# Routability estimate of global placement by floorplan region
# The estimate comes from OpenROAD's heat map, which is only filled under the
# GUI, so OpenROAD runs it offscreen. RUDY_DROP may name strips, adjustment
# and nets, which are then left out of the estimate.
RUDY_DATABASE ?= $(RESULTS)/3_3_place_gp.odb
RUDY_WORK ?= $(BUILD)/rudy/$(VARIANT)

.PHONY: rudy-map
rudy-map:
	@mkdir -p $(RUDY_WORK)
	RUDY_DB=$(abspath $(RUDY_DATABASE)) RUDY_OUT=$(abspath $(RUDY_WORK)) RUDY_DROP='$(RUDY_DROP)' QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit -threads $(NUM_CORES) scripts/rudy_map.tcl | tee $(RUDY_WORK)/rudy_map.log
	python3 scripts/rudy_map.py $(RUDY_WORK) $(RUDY_WORK)/rudy_map.png | tee $(RUDY_WORK)/rudy_map.txt

# Global-route estimate against extraction
# The SPEF of the views serves the global-route database, whose signal nets
# are the same as long as the ECO only swaps cells. The flow's own
# 6_final.spef does not, since the final report extracts with the scaled cut
# resistances of flow/rc.tcl. The RC file is the flow's unless CORRELATION_RC
# names another.
CORRELATION_DB ?= $(RESULTS)/5_1_grt.odb
CORRELATION_SPEF ?= $(VIEWS)/agraffe_g2d_ss.spef

.PHONY: correlation
correlation:
	$(ORFS) WORK_HOME=$(CURDIR)/$(BUILD)/correlation run RUN_SCRIPT=$(CURDIR)/scripts/correlation.tcl \
		RUN_LOG_NAME_STEM=correlation CORRELATION_DB=$(abspath $(CORRELATION_DB)) \
		CORRELATION_SPEF=$(abspath $(CORRELATION_SPEF)) $(if $(CORRELATION_RC),CORRELATION_RC=$(abspath $(CORRELATION_RC)))

# Trial synthesis at both lane counts
.PHONY: trial
trial:
	$(MAKE) synth VARIANT=lanes4 LANES=4
	$(MAKE) synth VARIANT=lanes2 LANES=2
	@for lanes in 4 2; do \
		echo "LANES=$$lanes"; \
		grep -E 'Chip area|cells$$' $(FLOW_WORK)/reports/asap7/agraffe_g2d/lanes$$lanes/synth_stat.txt | tail -n 2; \
	done

# CI: the bench with its coverage and mutants, the four-state reset check, the
# flow through global placement, and the early sign-off
# Synthesis and the floorplan keep one core busy, so the bench runs beside
# them on the others. The placed database then gets its floorplan check and
# the early sign-off side by side.
TEST_JOBS := $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - 1 : 1 )))

.PHONY: test test-bench test-xcheck test-flow test-floorplan test-early
test:
	$(MAKE) --no-print-directory -j 3 test-bench test-xcheck test-flow
	$(MAKE) --no-print-directory -j 2 test-floorplan test-early

test-bench:
	signoff run $(CONFIG) -j $(TEST_JOBS) --only lock,design,bench,mutants,coverage,faults --out $(BUILD)/signoff/test_bench

# The extra bench on its own, as the faults check runs it
.PHONY: test-extra
test-extra:
	sh scripts/extra_bench.sh $(BUILD)/extra_bench far

test-xcheck:
	sh scripts/xcheck.sh $(BUILD)/xcheck

# The flow makes get -j 1 because the stock Makefile would otherwise take
# the goals of one stage (do-yosys-canonicalize do-yosys ...) in parallel.
test-flow:
	$(MAKE) --no-print-directory -j 1 globalplace

test-floorplan:
	$(ORFS) -j 1 run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl FLOORPLAN_SCAN=1
	rm -f $(FLOW_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad.log
	! $(ORFS) -j 1 run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_bad FLOORPLAN_SCAN=1 \
		FLOORPLAN_DIE='$(BAD_DIE)' > /dev/null
	grep -q '^FAIL outline: ' $(FLOW_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad.log
	grep -qx 'Floorplan check: FAIL (1)' $(FLOW_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad.log
	rm -f $(FLOW_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad_strip.log
	! $(ORFS) -j 1 run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_bad_strip FLOORPLAN_SCAN=1 \
		FLOORPLAN_BAD_STRIP=1 > /dev/null
	grep -q '^FAIL reference strip A: ' $(FLOW_WORK)/logs/asap7/agraffe_g2d/$(VARIANT)/floorplan_bad_strip.log

test-early:
	signoff run $(CONFIG) -j $(TEST_JOBS) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/test_early

# Full sign-off of the final database after its timing ECO
.PHONY: signoff
signoff: eco
	$(MAKE) eco-gds
	$(MAKE) checks
	signoff run $(CONFIG) -j $(NUM_CORES)

# Hand-off views
# Each view is written from the final database in an OpenROAD session of its
# own, by the scripts in flow/views, and kept only when it passes its check.
# The kit's extraction rules have a single model, so the SS and FF SPEF are
# the same extraction. Once all views are written, the abstract is checked
# against the GDS and the netlist, and every check runs once more on a bad
# input that must fail: an abstract one row taller (BAD_DIE), the source
# constraints, which read a file of the sign-off tool, and the SS timing
# model checked at FF.
VIEWS ?= $(BUILD)/views
VIEW_DATABASE ?= $(ECO_RESULTS)/6_final.odb
VIEW_GDS ?= $(ECO_RESULTS)/6_final.gds
VIEW_FILES := $(addprefix $(VIEWS)/agraffe_g2d, .gds .lef _ss.lib _ff.lib .v _ss.spef _ff.spef _func.sdc _shift.sdc)
VIEW_REPORTS := $(VIEWS)/port_timing_ss.tsv $(VIEWS)/port_timing_ff.tsv
VIEW_LOGS := $(VIEWS)/logs
VIEW_CHECK = $(ORFS) run LOG_DIR=$(abspath $(VIEW_LOGS)) VIEW_DB=$(abspath $(VIEW_DATABASE))
VIEW_RUN = $(VIEW_CHECK) VIEW_FILE=$(abspath $@)
VIEW_PINS = klayout -zz -r flow/views/check_pins.py -rd gds=$(VIEWS)/agraffe_g2d.gds -rd netlist=$(VIEWS)/agraffe_g2d.v \
	-rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
VIEW_BAD := $(VIEWS)/bad

.PHONY: views
views: $(VIEW_FILES) $(VIEW_REPORTS)
	$(VIEW_PINS) -rd lef=$(VIEWS)/agraffe_g2d.lef | tee $(VIEW_LOGS)/check_pins.log
	@mkdir -p $(VIEW_BAD)
	rm -f $(VIEW_LOGS)/*_bad.log
	sed 's/^  SIZE .*/  SIZE $(word 1,$(BAD_DIE)) BY $(word 2,$(BAD_DIE)) ;/' $(VIEWS)/agraffe_g2d.lef > $(VIEW_BAD)/agraffe_g2d.lef
	! $(VIEW_PINS) -rd lef=$(VIEW_BAD)/agraffe_g2d.lef > $(VIEW_LOGS)/check_pins_bad.log
	grep -q '^FAIL size: SIZE $(word 1,$(BAD_DIE)) BY $(word 2,$(BAD_DIE)),' $(VIEW_LOGS)/check_pins_bad.log
	! $(VIEW_CHECK) RUN_SCRIPT=$(CURDIR)/flow/views/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract_bad \
		VIEW_FILE=$(abspath $(VIEW_BAD))/agraffe_g2d.lef > /dev/null
	grep -q '^FAIL macro: ' $(VIEW_LOGS)/check_abstract_bad.log
	! tclsh flow/views/check_constraints.tcl flow/sdc/func.sdc > $(VIEW_LOGS)/check_constraints_bad.log
	grep -q '^FAIL func.sdc: a file read on 1 line' $(VIEW_LOGS)/check_constraints_bad.log
	! $(VIEW_CHECK) RUN_SCRIPT=$(CURDIR)/flow/views/check_timing_model.tcl RUN_LOG_NAME_STEM=check_timing_model_bad \
		VIEW_CORNER=fast VIEW_FILE=$(abspath $(VIEWS))/agraffe_g2d_ss.lib VIEW_SPEF=$(abspath $(VIEWS))/agraffe_g2d_ff.spef \
		VIEW_SDC=$(CURDIR)/flow/sdc/func.sdc > /dev/null
	grep -q '^FAIL setup: ' $(VIEW_LOGS)/check_timing_model_bad.log
	grep -q '^Timing model check: FAIL' $(VIEW_LOGS)/check_timing_model_bad.log
	$(MAKE) --no-print-directory views-change

# What the top level sees change from release 1.2
# The top level places the block by its pins and routes its display bus over
# the M7 strips, so the abstract must keep release 1.2's size, pins and
# strips. A clean build no longer makes release 1.2's database, so the views
# are compared with the reference tables in VIEWS_REFERENCE, which
# scripts/abstract_reference.py wrote from release 1.2's views. A copy of the
# abstract with one pin moved and one with strip A moved east by one M7 pitch
# of the technology LEF must fail the comparison. The port reports are set
# side by side with the reference's.
VIEWS_REFERENCE ?= runs/reference
VIEWS_REFERENCE_RELEASE := 1.2
VIEWS_REFERENCE_ABSTRACT = $(VIEWS_REFERENCE)/release_$(VIEWS_REFERENCE_RELEASE)_abstract.tsv
VIEW_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: views-change
views-change: $(VIEWS)/agraffe_g2d.lef $(VIEW_REPORTS)
	@mkdir -p $(VIEW_BAD) $(VIEW_LOGS)
	python3 scripts/compare_abstract.py $(VIEWS_REFERENCE_ABSTRACT) $(VIEWS)/agraffe_g2d.lef | tee $(VIEW_LOGS)/compare_abstract.log
	sed '/PIN reg_addr\[2\]$$/,/END reg_addr\[2\]/ s/RECT  [0-9.]*/RECT  9.999/' $(VIEWS)/agraffe_g2d.lef \
		> $(VIEW_BAD)/agraffe_g2d_moved_pin.lef
	! python3 scripts/compare_abstract.py $(VIEWS_REFERENCE_ABSTRACT) $(VIEW_BAD)/agraffe_g2d_moved_pin.lef \
		> $(VIEW_LOGS)/compare_abstract_moved_pin.log
	grep -q '^FAIL pin reg_addr\[2\]: shapes ' $(VIEW_LOGS)/compare_abstract_moved_pin.log
	python3 scripts/compare_abstract.py --move-strip A $(VIEW_TECH_LEF) $(VIEWS)/agraffe_g2d.lef \
		$(VIEW_BAD)/agraffe_g2d_moved_strip.lef
	! python3 scripts/compare_abstract.py $(VIEWS_REFERENCE_ABSTRACT) $(VIEW_BAD)/agraffe_g2d_moved_strip.lef \
		> $(VIEW_LOGS)/compare_abstract_moved_strip.log
	grep -q '^FAIL M7 strip A: ' $(VIEW_LOGS)/compare_abstract_moved_strip.log
	for corner in ss ff; do \
		grep -v '^#' $(VIEWS_REFERENCE)/release_$(VIEWS_REFERENCE_RELEASE)_port_timing_$$corner.tsv \
		| paste - $(VIEWS)/port_timing_$$corner.tsv | awk -F '\t' -v OFS='\t' -v release=$(VIEWS_REFERENCE_RELEASE) ' \
			NR == 1 && ($$1 != "group" || $$6 != "group") { print "not two port reports: " $$0 > "/dev/stderr"; exit 1 } \
			NR == 1 { print "group", "direction", "ports", "setup_" release "_ps", "hold_" release "_ps", "setup_ps", "hold_ps"; next } \
			$$1 != $$6 || $$2 != $$7 || $$3 != $$8 { print "port groups differ: " $$0 > "/dev/stderr"; exit 1 } \
			{ print $$1, $$2, $$3, $$4, $$5, $$9, $$10 } \
			END { if (NR < 2) { print "no port groups" > "/dev/stderr"; exit 1 } }' > $(VIEWS)/port_timing_change_$$corner.tsv; \
	done

$(VIEWS)/agraffe_g2d.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/agraffe_g2d.lef: $(VIEW_DATABASE) flow/views/abstract.tcl flow/views/check_abstract.tcl scripts/check_setup.tcl \
		flow/views/load.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/check_abstract.tcl RUN_LOG_NAME_STEM=check_abstract \
		|| { rm -f $@; false; }

$(VIEWS)/agraffe_g2d_ss.spef: $(VIEW_DATABASE) flow/views/parasitics.tcl flow/views/load.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/parasitics.tcl RUN_LOG_NAME_STEM=parasitics

# parasitics.tcl stops when the rules hold more than one model.
$(VIEWS)/agraffe_g2d_ff.spef: $(VIEWS)/agraffe_g2d_ss.spef
	cp $< $@

$(VIEWS)/agraffe_g2d_ss.lib: VIEW_CORNER := slow
$(VIEWS)/agraffe_g2d_ff.lib: VIEW_CORNER := fast
$(VIEWS)/agraffe_g2d_%.lib: $(VIEW_DATABASE) $(VIEWS)/agraffe_g2d_%.spef flow/sdc/func.sdc \
		flow/views/timing_model.tcl flow/views/check_timing_model.tcl flow/views/load.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$* \
		VIEW_CORNER=$(VIEW_CORNER) VIEW_SPEF=$(abspath $(VIEWS))/agraffe_g2d_$*.spef VIEW_SDC=$(CURDIR)/flow/sdc/func.sdc
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/check_timing_model.tcl RUN_LOG_NAME_STEM=check_timing_model_$* \
		VIEW_CORNER=$(VIEW_CORNER) VIEW_SPEF=$(abspath $(VIEWS))/agraffe_g2d_$*.spef VIEW_SDC=$(CURDIR)/flow/sdc/func.sdc \
		|| { rm -f $@; false; }

# Worst setup and hold slack of each port group, timed as sign-off times it
$(VIEWS)/port_timing_ss.tsv: VIEW_CORNER := slow
$(VIEWS)/port_timing_ff.tsv: VIEW_CORNER := fast
$(VIEWS)/port_timing_%.tsv: $(VIEW_DATABASE) $(VIEWS)/agraffe_g2d_%.spef flow/sdc/func.sdc flow/views/port_report.tcl \
		flow/views/load.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/port_report.tcl RUN_LOG_NAME_STEM=port_report_$* \
		VIEW_CORNER=$(VIEW_CORNER) VIEW_SPEF=$(abspath $(VIEWS))/agraffe_g2d_$*.spef VIEW_SDC=$(CURDIR)/flow/sdc/func.sdc

$(VIEWS)/agraffe_g2d.v: $(VIEW_DATABASE) flow/views/netlist.tcl flow/views/load.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/netlist.tcl RUN_LOG_NAME_STEM=netlist

$(VIEWS)/agraffe_g2d_func.sdc: flow/sdc/func.sdc
$(VIEWS)/agraffe_g2d_shift.sdc: flow/sdc/shift.sdc
$(VIEWS)/agraffe_g2d_func.sdc $(VIEWS)/agraffe_g2d_shift.sdc: $(VIEW_DATABASE) $(VIEWS)/agraffe_g2d_ss.spef \
		flow/views/constraints.tcl flow/views/check_constraints.tcl flow/views/load.tcl
	$(VIEW_RUN) RUN_SCRIPT=$(CURDIR)/flow/views/constraints.tcl RUN_LOG_NAME_STEM=constraints_$(basename $(notdir $(filter flow/sdc/%,$^))) \
		VIEW_SDC=$(CURDIR)/$(filter flow/sdc/%,$^) VIEW_SPEF=$(abspath $(VIEWS))/agraffe_g2d_ss.spef
	tclsh flow/views/check_constraints.tcl $@ | tee $(VIEW_LOGS)/check_constraints_$(basename $(notdir $(filter flow/sdc/%,$^))).log \
		|| { rm -f $@; false; }

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK)/*/asap7/agraffe_g2d/$(VARIANT) $(FLOW_WORK)/*/asap7/agraffe_g2d/$(ECO_VARIANT) $(STAMPS)

# ECOs on the final database
# An ECO has a name, PATCH_NAME, and its files in eco/$(PATCH_NAME): patches
# for copies of rtl/ and tb/, its design.json and, for a metal-only change, a
# written edit table (patch.tsv). A functional change gets its table from the
# cone copy instead. The table is applied to PATCH_START, and the result is
# variant PATCH_VARIANT, from whose 6_1_fill.odb the stock final report and
# GDS steps make 6_final.*, as for the timing ECO. eco/README.rst describes
# the steps.
ifneq ($(filter patch-%,$(MAKECMDGOALS)),)
ifeq ($(PATCH_NAME),)
$(error PATCH_NAME names the ECO, as in make patch-layout PATCH_NAME=rev03)
endif
ifneq ($(filter $(VARIANT) $(ECO_VARIANT),$(PATCH_VARIANT)),)
$(error PATCH_VARIANT $(PATCH_VARIANT) is the release's own)
endif
endif

PATCH_START ?= $(ECO_RESULTS)/6_final.odb
PATCH_VARIANT ?= $(PATCH_NAME)
PATCH_DIR := eco/$(PATCH_NAME)
PATCH_SOURCES := $(BUILD)/eco/$(PATCH_NAME)
PATCH_WORK := $(PATCH_SOURCES)/work
PATCH_TABLE ?= $(firstword $(wildcard $(PATCH_DIR)/patch.tsv) $(PATCH_WORK)/patch.tsv)
PATCH_CHAINS ?= $(firstword $(wildcard $(dir $(PATCH_START))scan_chains.tsv) $(RESULTS)/scan_chains.tsv)
PATCH_RESULTS := $(FLOW_WORK)/results/asap7/agraffe_g2d/$(PATCH_VARIANT)
PATCH_SYNTH := $(FLOW_WORK)/results/asap7/agraffe_g2d/$(PATCH_VARIANT)_synth
PATCH_STAMPS := $(FLOW_WORK)/stamps/$(PATCH_VARIANT)
PATCH_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*
PATCH_SPARES := spare_*
PATCH_DUMP := openroad -no_init -no_splash -exit eco/dump_netlist.tcl
THREADS_patch := 8
PATCH_ORFS = $(ORFS) FLOW_VARIANT=$(PATCH_VARIANT) NUM_CORES=$(THREADS_patch)

# The start is never made from here: it is the release's, and may be
# rebuilding.
PATCH_HAS_START = test -f $(PATCH_START) || { echo "make: no start database $(PATCH_START)" >&2; false; }

.PHONY: patch-sources patch-synth patch-check patch-cones patch-layout patch-gds patch-picture patch-checks patch-signoff

patch-sources:
	rm -rf $(PATCH_SOURCES)/rtl $(PATCH_SOURCES)/tb
	mkdir -p $(PATCH_SOURCES)
	cp -r rtl tb $(PATCH_SOURCES)/
	for patch in $(sort $(wildcard $(PATCH_DIR)/*.patch)); do \
		patch -d $(PATCH_SOURCES) -p1 --quiet --no-backup-if-mismatch < $$patch; done

# The patched RTL is synthesized with the release's settings, scan swap
# included, as variant $(PATCH_VARIANT)_synth. Its stamp follows the
# release's synthesis inputs, the patches and the ECO's design.json.
PATCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PATCH_DIR)/design.json'))['files']))")
INPUTS_patch_synth = $(INPUTS_synth) $(sort $(wildcard $(PATCH_DIR)/*.patch)) $(PATCH_DIR)/design.json

patch-synth: $(PATCH_SYNTH)/1_synth.odb

$(PATCH_STAMPS)/synth.hash: FORCE
	+@mkdir -p $(@D)
	+@{ sha256sum $(INPUTS_patch_synth) /dev/null; echo '$(SETTINGS_synth)'; } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PATCH_SYNTH)/1_synth.odb: $(PATCH_STAMPS)/synth.hash
	rm -f $@
	$(MAKE) --no-print-directory patch-sources
	$(ORFS) FLOW_VARIANT=$(PATCH_VARIANT)_synth NUM_CORES=$(THREADS_synth) VERILOG_FILES='$(addprefix $(CURDIR)/,$(PATCH_FILES))' \
		do-yosys-canonicalize do-yosys do-1_synth

# Edit table
# patch-cones makes a functional ECO's table by the cone copy, with new
# registers on chain PATCH_CHAIN and the clock PATCH_CLOCK. patch-check
# simulates a written table on the start against the new netlist. The spare
# cells, which synthesis never has, are left out of both.
PATCH_CHAIN ?= 7
PATCH_CLOCK ?= cfg_clk

patch-cones: $(PATCH_SYNTH)/1_synth.odb
	@$(PATCH_HAS_START)
	@mkdir -p $(PATCH_WORK)
	DUMP_DB=$(PATCH_START) DUMP_TABLE=$(PATCH_WORK)/start.tsv $(PATCH_DUMP) > $(PATCH_WORK)/dump_start.log
	DUMP_DB=$(PATCH_SYNTH)/1_synth.odb DUMP_TABLE=$(PATCH_WORK)/new.tsv $(PATCH_DUMP) > $(PATCH_WORK)/dump_new.log
	python3 eco/cone_patch.py --start $(PATCH_WORK)/start.tsv --new $(PATCH_WORK)/new.tsv --liberty '$(PATCH_LIBERTY)' \
		--chains $(PATCH_CHAINS) --chain $(PATCH_CHAIN) --clock $(PATCH_CLOCK) --scan-enable scan_en --inserted 'scan_out*' \
		--spares '$(PATCH_SPARES)' --prefix $(PATCH_NAME) --patch $(PATCH_WORK)/patch.tsv \
		--chains-out $(PATCH_WORK)/scan_chains.tsv --report $(PATCH_WORK)/cone_patch.rpt

$(PATCH_WORK)/patch.tsv:
	$(MAKE) --no-print-directory patch-cones

patch-check: $(PATCH_SYNTH)/1_synth.odb $(PATCH_TABLE)
	@$(PATCH_HAS_START)
	@mkdir -p $(PATCH_WORK)
	DUMP_DB=$(PATCH_START) DUMP_TABLE=$(PATCH_WORK)/start.tsv $(PATCH_DUMP) > $(PATCH_WORK)/dump_start.log
	DUMP_DB=$(PATCH_SYNTH)/1_synth.odb DUMP_TABLE=$(PATCH_WORK)/new.tsv $(PATCH_DUMP) > $(PATCH_WORK)/dump_new.log
	python3 eco/cone_patch.py --start $(PATCH_WORK)/start.tsv --new $(PATCH_WORK)/new.tsv --liberty '$(PATCH_LIBERTY)' \
		--inserted 'scan_out*' --spares '$(PATCH_SPARES)' --table $(PATCH_TABLE) --report $(PATCH_WORK)/check.rpt

# Layout
# The chain table of the result is the one that the cone copy wrote beside
# its edit table, or else the start's.
PATCH_HOLD_MARGIN := 10
# A violation against a fixed wire outlasts any number of router
# iterations, so a round stops early and the next frees the nets beside it.
PATCH_ROUTE_ITERATIONS := 16
PATCH_ROUTE_MARGIN := 0
# With a keep-out margin above 0, a checker finding against a held net
# routes only the ECO's own net again, around an obstruction over the
# finding grown by this much (um), and the held net stays as it is.
PATCH_ROUTE_KEEPOUT := 0.03

patch-layout: $(PATCH_TABLE)
	@$(PATCH_HAS_START)
	rm -f $(PATCH_RESULTS)/6_1_fill.odb $(PATCH_RESULTS)/6_final.odb
	@mkdir -p $(PATCH_RESULTS)
	cp $(firstword $(wildcard $(dir $(PATCH_TABLE))scan_chains.tsv) $(PATCH_CHAINS)) $(PATCH_RESULTS)/scan_chains.tsv
	$(PATCH_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/apply_patch.tcl RUN_LOG_NAME_STEM=6_$(PATCH_NAME) PATCH_NAME=$(PATCH_NAME) \
		PATCH_DB=$(abspath $(PATCH_START)) PATCH_TABLE=$(abspath $(PATCH_TABLE)) PATCH_EXTRACT=$(CURDIR)/flow/eco/extract.tcl \
		PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) PATCH_ROUTE_ITERATIONS=$(PATCH_ROUTE_ITERATIONS) \
		PATCH_ROUTE_MARGIN=$(PATCH_ROUTE_MARGIN) PATCH_ROUTE_KEEPOUT=$(PATCH_ROUTE_KEEPOUT)
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	$(PATCH_ORFS) do-6_report

$(PATCH_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory patch-layout

patch-gds: $(PATCH_RESULTS)/6_final.gds
$(PATCH_RESULTS)/6_final.gds: $(PATCH_RESULTS)/6_final.odb
	$(PATCH_ORFS) do-gds

# The ECO's region: new cells, the sites of removed ones, the cells whose
# pins changed and the wires of every net whose routing differs from the
# start's, by layer ($(PATCH_WORK)/$(PATCH_NAME)_region.png)
patch-picture: $(PATCH_RESULTS)/6_final.odb
	@$(PATCH_HAS_START)
	@mkdir -p $(PATCH_WORK)
	DUMP_DB=$(PATCH_START) DUMP_TABLE=$(PATCH_WORK)/start.tsv $(PATCH_DUMP) > $(PATCH_WORK)/dump_start.log
	DEF_DB=$(PATCH_START) DEF_FILE=$(PATCH_WORK)/start.def openroad -no_init -no_splash -exit eco/write_def.tcl \
		> $(PATCH_WORK)/start_def.log
	DEF_DB=$(PATCH_RESULTS)/6_final.odb DEF_FILE=$(PATCH_WORK)/final.def openroad -no_init -no_splash -exit eco/write_def.tcl \
		> $(PATCH_WORK)/final_def.log
	python3 eco/rerouted_nets.py $(PATCH_WORK)/start.def $(PATCH_WORK)/final.def $(PATCH_WORK)/rerouted_nets.txt
	PICTURE_DB=$(PATCH_RESULTS)/6_final.odb PICTURE_TABLE=$(PATCH_WORK)/picture.tsv PICTURE_NETS=$(PATCH_WORK)/rerouted_nets.txt \
		openroad -no_init -no_splash -exit eco/picture_shapes.tcl > $(PATCH_WORK)/picture.log
	python3 eco/region_picture.py $(PATCH_WORK)/picture.tsv $(PATCH_TABLE) $(PATCH_WORK)/start.tsv \
		$(PATCH_WORK)/$(PATCH_NAME)_region.png 700

# make checks on the ECO's database, with its chain table and patched RTL,
# and the ECO's sign-off, whose configuration is signoff/agraffe_g2d_$(PATCH_NAME).toml
patch-checks:
	$(MAKE) --no-print-directory patch-sources
	$(MAKE) --no-print-directory checks CHECK_DATABASE=$(PATCH_RESULTS)/6_final.odb CHECK_WORK=$(BUILD)/checks_$(PATCH_NAME) \
		CHECK_CHAINS=$(PATCH_RESULTS)/scan_chains.tsv CHECK_RTL=$(PATCH_SOURCES)/rtl

patch-signoff:
	$(MAKE) --no-print-directory patch-gds
	$(MAKE) --no-print-directory patch-synth
	$(MAKE) --no-print-directory patch-checks
	signoff run signoff/agraffe_g2d_$(PATCH_NAME).toml -j $(NUM_CORES) --out $(BUILD)/signoff/$(PATCH_NAME)
