# BRODNICA-ALC build: synthesis and placement of both levels on ORFS, checks, CI

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Thread count is pinned so that a run repeats exactly
NUM_CORES ?= 4
# yosys-abc hangs with a long TMPDIR
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

BUILD := build/flow
# Packages first
PACKAGES := $(sort $(shell grep -l '^package' rtl/*.sv))
RTL := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_FILES ?= $(abspath $(RTL))
export RTL_FILES

LEVELS := alc_channel brodnica_alc
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
# The ORFS steps named in one call must run in order, so that call gets -j1
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)

# The partition's early views, read by the top's floorplan
PARTITION_VIEWS ?= $(CURDIR)/$(call results,alc_channel)
export PARTITION_VIEWS

.PHONY: all synth place ci ci-bench ci-model ci-flow early check-floorplan test-check-floorplan clean-flow detector-sweep pictures
all: place

# Stamps: a stage reruns when the content of its inputs changes, never on dates alone
synth_inputs = $(patsubst $(CURDIR)/%,%,$(RTL_FILES)) flow/common.mk flow/$(1)/config.mk
place_inputs = $(wildcard flow/*.tcl flow/$(1)/*) $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl

$(BUILD)/%/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(call synth_inputs,$*)"; sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/place.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call place_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis: the netlist. Reading it into a database waits for the floorplan step, as the
# top's needs the partition's views.
$(BUILD)/%/synth.done: $(BUILD)/%/synth.sha
	$(call orfs,$*) do-yosys-canonicalize do-yosys
	touch $@

synth-%: $(BUILD)/%/synth.done
	@grep -A3 "Chip area" $(BUILD)/$*/reports/ihp-sg13g2/$*/base/synth_stat.txt | head -4

# Floorplan: macros, pins, scan flops, power grid
$(BUILD)/%/floorplan.done: $(BUILD)/%/synth.done $(BUILD)/%/place.sha
	$(call orfs,$*) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# Global placement, chains stitched, then the flow's own checks
$(BUILD)/%/global_place.done: $(BUILD)/%/floorplan.done
	$(call orfs,$*) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resizing and detailed placement, legality checks, then the placed timing report
$(BUILD)/%/place.done: $(BUILD)/%/global_place.done
	$(call orfs,$*) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report run \
	  > /dev/null
	touch $@

floorplan-%: $(BUILD)/%/floorplan.done ;
global-place-%: $(BUILD)/%/global_place.done ;
place-%: $(BUILD)/%/place.done ;

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Partition views for the top, from the placed partition with a trial clock tree. One
# session a corner, as several loaded at once give the fast view the slow clock-to-output.
$(BUILD)/alc_channel/abstract.done: $(BUILD)/alc_channel/place.done flow/abstract.tcl
	for corner in fast typ slow; do \
	  $(call orfs,alc_channel) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_$$corner run > /dev/null; \
	done
	touch $@

$(BUILD)/brodnica_alc/floorplan.done: $(BUILD)/alc_channel/abstract.done

# Early sign-off on both placed levels; TOP_EARLY may name the top's synthesized netlist
PARTITION_EARLY ?= $(call results,alc_channel)/3_place.odb
TOP_EARLY ?= $(call results,brodnica_alc)/3_place.odb
early:
	signoff run signoff/alc_channel.toml --early $(PARTITION_EARLY) --out $(BUILD)/signoff/alc_channel.early
	signoff run signoff/brodnica_alc.toml --early $(TOP_EARLY) --out $(BUILD)/signoff/brodnica_alc.early

# Floorplan and scan targets on both placed levels
PARTITION_CHECKED ?= $(call results,alc_channel)/3_place.odb
TOP_CHECKED ?= $(call results,brodnica_alc)/3_place.odb
check_floorplan = openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl
check-floorplan:
	CHECK_LEVEL=alc_channel CHECK_ODB=$(PARTITION_CHECKED) $(check_floorplan)
	CHECK_LEVEL=brodnica_alc CHECK_ODB=$(TOP_CHECKED) $(check_floorplan)

# The checker must fail on a floorplan that breaks its targets
test-check-floorplan: $(BUILD)/alc_channel/place.done
	BAD_INPUT=$(PARTITION_CHECKED) BAD_OUTPUT=$(BUILD)/bad_floorplan.odb \
	  openroad -no_splash -no_init -exit tests/cases/bad_floorplan.tcl > $(BUILD)/bad_floorplan.log 2>&1
	if CHECK_LEVEL=alc_channel CHECK_ODB=$(BUILD)/bad_floorplan.odb $(check_floorplan) \
	    > $(BUILD)/bad_floorplan_check.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	grep -c "^FAIL" $(BUILD)/bad_floorplan_check.log
	grep "^FAIL" $(BUILD)/bad_floorplan_check.log

# What CI runs: the bench and the model beside the flow, then the checks on its results
ci:
	$(MAKE) -j3 --output-sync=target ci-bench ci-model ci-flow
	$(MAKE) check-floorplan test-check-floorplan
	$(MAKE) early

# Mutants share the machine with the two placement runs: 6 + 2 x 4 threads
ci-bench:
	signoff run signoff/brodnica_alc.toml --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/brodnica_alc.ci

ci-model:
	python3 -m pytest -q model

ci-flow:
	$(MAKE) -j2 $(BUILD)/alc_channel/place.done $(BUILD)/brodnica_alc/synth.done
	$(MAKE) $(BUILD)/brodnica_alc/place.done

clean-flow:
	rm -rf $(BUILD)/alc_channel $(BUILD)/brodnica_alc $(BUILD)/signoff

# Partition size for each detector size, from scratch copies of alc_pkg
DETECTOR_SIZES := 4 8 16
detector-sweep: $(foreach n,$(DETECTOR_SIZES),$(BUILD)/bins/$(n)/synth.done)
	@for n in $(DETECTOR_SIZES); do \
	  echo "DETECTOR_BINS=$$n"; \
	  python3 scripts/count_cells.py $(BUILD)/bins/$$n/results/ihp-sg13g2/alc_channel/base/1_2_yosys.v; \
	done

$(BUILD)/bins/%/synth.done: $(RTL)
	mkdir -p $(@D)
	sed -E 's/(DETECTOR_BINS *= *)[0-9]+/\1$*/' rtl/alc_pkg.sv > $(@D)/alc_pkg.sv
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/alc_channel/config.mk \
	  WORK_HOME=$(CURDIR)/$(@D) NUM_CORES=$(NUM_CORES) -j1 \
	  RTL_FILES="$(CURDIR)/$(@D)/alc_pkg.sv $(abspath $(filter-out rtl/alc_pkg.sv,$(RTL)))" \
	  do-yosys-canonicalize do-yosys
	touch $@

# Layout pictures of the placed levels for the documents
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
picture_lefs = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef \
  $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PARTITION_VIEWS)/alc_channel.lef
pictures: $(BUILD)/alc_channel/place.done $(BUILD)/brodnica_alc/place.done
	mkdir -p doc/figures
	for level in $(LEVELS); do \
	  echo "read_db $(call results,$$level)/3_place.odb; write_def $(BUILD)/$$level/3_place.def" \
	    | openroad -no_splash -no_init -exit > /dev/null; \
	  klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/$$level/3_place.def \
	    -rd lef_files="$(picture_lefs)" -rd png_file=doc/figures/$$level-placed.png; \
	done
