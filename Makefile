# Agraffe-G2D build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
LANES ?= 4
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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	LANES=$(LANES) \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan globalplace place cts route finish gds
all: finish

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
globalplace: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
finish: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Stage inputs
# A stage runs again when the content of its inputs, of its settings or of
# the stage before it changes. File dates play no part. flow/config.mk holds
# the settings of every stage, so a change there restarts from synthesis.
INPUTS_synth := flow/config.mk $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard flow/sdc/*.sdc)) \
	$(sort $(wildcard flow/synth/*)) flow/scan/scan_swap.tcl
INPUTS_floorplan := flow/floorplan/floorplan.tcl flow/floorplan/pdn.tcl
INPUTS_globalplace := flow/floorplan/slice_place.tcl flow/hooks/io_placement.tcl \
	flow/hooks/global_place.tcl flow/scan/scan_stitch.tcl
INPUTS_place :=
INPUTS_cts := flow/hooks/cts.tcl
INPUTS_route := $(sort $(wildcard flow/route/*))
INPUTS_finish := $(sort $(wildcard flow/finish/*))

SETTINGS_synth := LANES=$(LANES) DONT_USE=$(DONT_USE)

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/globalplace.hash: $(STAMPS)/floorplan.hash
$(STAMPS)/place.hash: $(STAMPS)/globalplace.hash
$(STAMPS)/cts.hash: $(STAMPS)/place.hash
$(STAMPS)/route.hash: $(STAMPS)/cts.hash
$(STAMPS)/finish.hash: $(STAMPS)/route.hash

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ cat $(filter %.hash,$^) /dev/null; sha256sum $(INPUTS_$*) /dev/null; echo '$(SETTINGS_$*)'; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash
	rm -f $@
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	rm -f $@
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/globalplace.hash | $(RESULTS)/2_floorplan.odb
	rm -f $@
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/3_3_place_gp.odb
	rm -f $@
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	rm -f $@
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(STAMPS)/route.hash | $(RESULTS)/4_cts.odb
	rm -f $@
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(STAMPS)/finish.hash | $(RESULTS)/5_route.odb
	rm -f $@
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Scan shift through every chain of a stitched database, as it stands
SCAN_DATABASE ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: scan-sim
scan-sim:
	sh flow/scan/scan_shift.sh $(SCAN_DATABASE) $(RESULTS)/scan_chains.tsv $(BUILD)/scan/$(VARIANT)

# Trial synthesis at both lane counts
.PHONY: trial
trial:
	$(MAKE) synth VARIANT=lanes4 LANES=4
	$(MAKE) synth VARIANT=lanes2 LANES=2
	@for lanes in 4 2; do \
		echo "LANES=$$lanes"; \
		grep -E 'Chip area|cells$$' $(FLOW_WORK)/reports/asap7/agraffe_g2d/lanes$$lanes/synth_stat.txt | tail -n 2; \
	done

# CI: the bench and its mutants, the four-state reset check, the flow through
# global placement, and the early sign-off
.PHONY: test
test:
	signoff run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants --out $(BUILD)/signoff/test_bench
	sh scripts/xcheck.sh $(BUILD)/xcheck
	$(MAKE) globalplace
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl FLOORPLAN_SCAN=1
	signoff run $(CONFIG) -j $(NUM_CORES) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/test_early

# Full sign-off from the routed design
.PHONY: signoff
signoff: gds
	$(MAKE) scan-sim SCAN_DATABASE=$(RESULTS)/6_final.odb
	signoff run $(CONFIG) -j $(NUM_CORES)

# Hand-off views
# These follow the routed block once its flow is complete: the GDS and the
# netlist from the final database, LEF and Liberty written one corner to a
# session, SPEF from sign-off's extraction and the functional SDC.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/agraffe_g2d, .gds .lef _ss.lib _ff.lib .v .spef .sdc)

.PHONY: views
views: $(VIEW_FILES)

$(VIEW_FILES):
	@echo "views: $@ is not built yet; the hand-off steps follow the routed block"
	@false

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK)/*/asap7/agraffe_g2d/$(VARIANT) $(STAMPS)
