# BRODNICA-ALC build: synthesis and placement of both levels on ORFS, checks, CI

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Thread count is pinned so that a run repeats exactly
NUM_CORES ?= 8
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

# The partition's views, read by the top from its floorplan on: early ones from the placed
# partition (PARTITION_STAGE = place), or final ones from the routed partition
PARTITION_STAGE ?= place
PARTITION_VIEWS := $(CURDIR)/$(BUILD)/alc_channel/views/$(PARTITION_STAGE)
PARTITION_GDS := $(CURDIR)/$(call results,alc_channel)/6_final.gds
export PARTITION_VIEWS PARTITION_GDS

.PHONY: all synth place ci ci-bench ci-coverage ci-model ci-partition ci-top early check-floorplan test-check-floorplan clean-flow detector-sweep pictures \
  picture-assembled
all: place

# Stamps: a stage reruns when the content of its inputs changes, never on dates alone
TOP_ONLY_RTL = $(addprefix rtl/,alc_adapt.sv alc_config.sv alc_deskew.sv alc_sram_1p256x64.sv brodnica_alc.sv)
level_rtl = $(if $(filter alc_channel,$(1)),$(filter-out $(TOP_ONLY_RTL),$(2)),$(2))
synth_inputs = $(call level_rtl,$(1),$(patsubst $(CURDIR)/%,%,$(RTL_FILES))) flow/common.mk flow/$(1)/config.mk
# Files read only after placement stay out of the placement stamp, so that a change to them
# restarts the flow from the stage that reads them
LATE_FLOW = flow/$(1)/clock.tcl flow/$(1)/test.sdc flow/$(1)/route.tcl $(wildcard flow/$(1)/margins.sdc) \
  $(wildcard flow/$(1)/spine.tcl) $(wildcard flow/$(1)/scan_clock.tcl) $(wildcard flow/late*)
PLACE_FLOW = $(addprefix flow/,checks.tcl grid_check.tcl pins.tcl scan.tcl tracks.tcl \
  detail_place.tcl rebuffer.tcl report_place.tcl)
place_inputs = $(PLACE_FLOW) $(filter-out $(LATE_FLOW),$(wildcard flow/$(1)/*)) \
  $(wildcard constraints/$(1).*.sdc) /opt/signoff/sdc.tcl $(if $(filter brodnica_alc,$(1)),$(VIEW_FILES))
cts_inputs = flow/$(1)/clock.tcl flow/$(1)/test.sdc $(wildcard flow/$(1)/margins.sdc) flow/test_hold.tcl \
  flow/clock_rc.tcl flow/clock_fanout.tcl flow/clock_leaves.tcl flow/clock_gates.tcl flow/late.mk $(wildcard flow/$(1)/spine.tcl) $(wildcard flow/$(1)/scan_clock.tcl) \
  $(if $(filter brodnica_alc,$(1)),$(VIEW_FILES))
route_inputs = flow/$(1)/route.tcl $(wildcard flow/late*)

$(BUILD)/%/synth.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(call synth_inputs,$*)"; sha256sum $(call synth_inputs,$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/place.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call place_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/cts.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call cts_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/route.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(call route_inputs,$*) > $@.new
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

# Clock tree, then setup and hold repair at both corners against the built tree
$(BUILD)/%/cts.done: $(BUILD)/%/place.done $(BUILD)/%/cts.sha
	$(call orfs,$*) do-4_1_cts do-4_cts
	cp flow/$*/test.sdc $(call results,$*)/4_test.sdc
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/test_hold.tcl RUN_LOG_NAME_STEM=4_2_test_hold run > /dev/null
	touch $@

# Global routing, judged before detailed routing starts
$(BUILD)/%/grt.done: $(BUILD)/%/cts.done $(BUILD)/%/route.sha
	$(call orfs,$*) do-5_1_grt
	touch $@

# Detailed routing and filler cells
$(BUILD)/%/route.done: $(BUILD)/%/grt.done
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Parasitics of a routed database at the three corners, as sign-off extracts them: the
# kit's rules and the tech LEF's via resistances, with the capacitance scaled for the slow
# and fast corners. Arguments: name, database, output folder, log.
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SLOW_CAP = 1.12
FAST_CAP = 0.88
extract_corners = EXTRACT_NAME=$(1) EXTRACT_DATABASE=$(2) EXTRACT_DIR=$(3) EXTRACT_RCX_RULES=$(RCX_RULES) \
  EXTRACT_TECH_LEF=$(TECH_LEF) EXTRACT_SLOW_CAP=$(SLOW_CAP) EXTRACT_FAST_CAP=$(FAST_CAP) \
  openroad -no_splash -no_init -threads $(NUM_CORES) -exit $(CURDIR)/flow/extract_corners.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }

# ECO on the routed database, one session a mode (flow/eco.tcl): the last misses of the
# sign-off constraints repaired on extracted parasitics, shift first and func last, so that
# the functional setup repair has the last word. Each session passes the database through
# unchanged when nothing misses its margins. A second func session judges the first one's
# new buffers on their own extracted wires: the session that adds a buffer sees its nets
# without wire, and a fanout buffer that read +0.024 ns there drove 177 fF at 1.1 ns of
# slew in sign-off, -0.24 ns of setup.
ECO_SETUP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.05
ECO_RCX_RULES = $(RCX_RULES)
# The top's setup repair only resizes cells: a pin swap there read 0.12 ns of gain on a net
# without parasitics, and sign-off then found the path 0.018 ns short (flow/eco.tcl)
ECO_SETUP_MOVES.brodnica_alc = -skip_pin_swap -skip_buffering -skip_gate_cloning
# In the partition, buffer removal crashed repair_timing (signal 11 in the resizer's
# stitchTrees) on the chain inputs' hold buffers
ECO_SETUP_MOVES.alc_channel = -skip_buffer_removal
eco_run = $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl ECO_INPUT=$(3) ECO_STEM=$(5) \
    ECO_RCX_RULES=$(ECO_RCX_RULES) RUN_LOG_NAME_STEM=$(5)_extract run > /dev/null; \
  $(call orfs,$(1)) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl ECO_MODE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
    ECO_STEM=$(5) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    ECO_SETUP_MOVES="$(if $(6),$(6),$(ECO_SETUP_MOVES.$(1)))" RUN_LOG_NAME_STEM=$(5) run > /dev/null
$(BUILD)/%/eco.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "sessions shift func func, margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)$(if $(ECO_SETUP_MOVES.$*), moves $(ECO_SETUP_MOVES.$*))"; \
	  sha256sum flow/eco.tcl flow/eco_extract.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/eco.done: $(BUILD)/%/route.done $(BUILD)/%/eco.sha
	$(call eco_run,$*,shift,5_3_fillcell.odb,5_4_eco_shift.odb,5_4_eco_shift)
	$(call eco_run,$*,func,5_4_eco_shift.odb,5_5_eco_func.odb,5_5_eco_func)
	$(call eco_run,$*,func,5_5_eco_func.odb,5_6_eco_func.odb,5_6_eco_func)
	touch $@

# The last stage buffers a long single-load wire with a slow transition on a path that still
# misses setup (flow/eco_last.tcl), and writes the database that the fill stage reads
ECO_LAST_SLEW = 0.5
$(BUILD)/%/eco_last.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "slew $(ECO_LAST_SLEW), margin $(ECO_SETUP_MARGIN)"; sha256sum flow/eco_last.tcl flow/eco_extract.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/eco_last.done: $(BUILD)/%/eco.done $(BUILD)/%/eco_last.sha
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl ECO_INPUT=5_6_eco_func.odb ECO_STEM=5_7_eco_last \
	  ECO_RCX_RULES=$(ECO_RCX_RULES) RUN_LOG_NAME_STEM=5_7_eco_last_extract run > /dev/null
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_last.tcl ECO_INPUT=5_6_eco_func.odb ECO_OUTPUT=5_7_eco_last.odb \
	  ECO_STEM=5_7_eco_last ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LAST_SLEW=$(ECO_LAST_SLEW) \
	  RUN_LOG_NAME_STEM=5_7_eco_last run > /dev/null
	touch $@

# In the partition, the lane clock mux's scan input is delayed until the registers on port
# paths meet their mean in shift mode (flow/eco_scan.tcl), and a shift session of the ECO then
# repairs hold. The top balances its scan clock at the clock tree stage (scan_clock.tcl);
# there, clock sinks whose slew on extracted parasitics passes ECO_CLOCK_SLEW at the slow
# corner get a buffer among them (flow/eco_clock.tcl). 0.19 ns at slow is 0.143 ns at the
# typical corner, where the specification's 150 ps applies, by the ratio of the two
# corners' slews (0.216 and 0.162 ns) at the sinks that first broke it.
ECO_SCAN_WINDOW = 0.9
ECO_CLOCK_SLEW = 0.19
$(BUILD)/%/eco_scan.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "window $(ECO_SCAN_WINDOW), margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)"; \
	  sha256sum flow/eco_scan.tcl flow/eco.tcl flow/eco_extract.tcl flow/clock_gates.tcl; \
	  $(if $(filter brodnica_alc,$*),echo "clock slew $(ECO_CLOCK_SLEW)"; sha256sum flow/eco_clock.tcl;) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/eco_scan.done: $(BUILD)/%/eco_last.done $(BUILD)/%/eco_scan.sha
	$(if $(filter alc_channel,$*),$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl \
	  ECO_INPUT=5_7_eco_last.odb ECO_STEM=5_8_eco_scan ECO_RCX_RULES=$(ECO_RCX_RULES) \
	  RUN_LOG_NAME_STEM=5_8_eco_scan_extract run > /dev/null && \
	  $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_scan.tcl ECO_INPUT=5_7_eco_last.odb \
	  ECO_OUTPUT=5_8_eco_scan.odb ECO_STEM=5_8_eco_scan ECO_SCAN_WINDOW=$(ECO_SCAN_WINDOW) \
	  RUN_LOG_NAME_STEM=5_8_eco_scan run > /dev/null && \
	  { $(call eco_run,$*,shift,5_8_eco_scan.odb,5_9_eco_shift.odb,5_9_eco_shift); },\
	  $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl ECO_INPUT=5_7_eco_last.odb \
	  ECO_STEM=5_8_eco_clock ECO_RCX_RULES=$(ECO_RCX_RULES) RUN_LOG_NAME_STEM=5_8_eco_clock_extract \
	  run > /dev/null && \
	  $(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/eco_clock.tcl ECO_INPUT=5_7_eco_last.odb \
	  ECO_OUTPUT=5_8_eco_clock.odb ECO_STEM=5_8_eco_clock ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
	  RUN_LOG_NAME_STEM=5_8_eco_clock run > /dev/null)
	touch $@

# Antenna diodes where a net crosses a macro's edge (flow/diodes.tcl), on the database of the
# last ECO, then a func ECO session on the diodes' own extraction, which writes the database
# that the fill stage reads. The diodes add load and new routes to input paths that the
# earlier sessions leave only just above their margins, so their timing is repaired on
# their own parasitics. That session's setup repair only resizes cells, so that no gate
# joins or leaves a net that the diodes protect; its design and hold repair may still add
# buffers, which check_antennas and the GDS check then judge.
diodes_input.alc_channel = 5_9_eco_shift.odb
diodes_input.brodnica_alc = 5_8_eco_clock.odb
DIODES_ECO_MOVES = -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
$(BUILD)/%/diodes.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "session func, margins $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN), moves $(DIODES_ECO_MOVES)"; \
	  sha256sum flow/diodes.tcl flow/eco.tcl flow/eco_extract.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/diodes.done: $(BUILD)/%/eco_scan.done $(BUILD)/%/diodes.sha
	$(call orfs,$*) RUN_SCRIPT=$(CURDIR)/flow/diodes.tcl ECO_INPUT=$(diodes_input.$*) ECO_OUTPUT=5_9_diodes.odb \
	  RUN_LOG_NAME_STEM=5_9_diodes run > /dev/null
	$(call eco_run,$*,func,5_9_diodes.odb,5_route.odb,5_10_eco_func,$(DIODES_ECO_MOVES))
	touch $@

# Metal fill, the final database and report, and the GDS
$(BUILD)/%/final.done: $(BUILD)/%/diodes.done
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

cts-%: $(BUILD)/%/cts.done ;
grt-%: $(BUILD)/%/grt.done ;
route-%: $(BUILD)/%/route.done ;
eco-%: $(BUILD)/%/eco.done ;
final-%: $(BUILD)/%/final.done ;

floorplan-%: $(BUILD)/%/floorplan.done ;
global-place-%: $(BUILD)/%/global_place.done ;
place-%: $(BUILD)/%/place.done ;

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

# Partition views for the top, from the placed partition with a trial clock tree, or from
# the routed one on its parasitics at each corner. One session a corner, as several loaded
# at once give the fast view the slow clock-to-output. The clock latency for the top's tree
# has sessions of its own, and the routed partition also gets views of the shift mode. The
# sessions of one kind run side by side, two threads each. The top reads one Liberty a
# corner, which carries the shift mode's arcs on scan_clk beside the functional ones.
abstract_stage.place = 3_place
abstract_stage.final = 6_final
abstract_modes.place = latency func
abstract_modes.final = latency func shift
abstract_inputs = flow/abstract.tcl flow/view_tables.py flow/merge_views.py flow/extract_corners.tcl \
  $(wildcard constraints/alc_channel.*.sdc)
$(BUILD)/alc_channel/views/%/abstract.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(abstract_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/alc_channel/views/%/abstract.done: $(BUILD)/alc_channel/%.done $(BUILD)/alc_channel/views/%/abstract.sha
	mkdir -p $(@D)
	$(if $(filter final,$*),$(call extract_corners,alc_channel,$(CURDIR)/$(call results,alc_channel)/6_final.odb,$(CURDIR)/$(@D),$(@D)/extract.log))
	for mode in $(abstract_modes.$*); do \
	  for corner in fast typ slow; do \
	    $(call orfs,alc_channel) NUM_CORES=2 CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
	      ABSTRACT_STAGE=$(abstract_stage.$*) ABSTRACT_MODE=$$mode VIEWS_DIR=$(CURDIR)/$(@D) \
	      RUN_LOG_NAME_STEM=abstract_$*_$${mode}_$$corner run > $(@D)/abstract_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  status=0; for job in 1 2 3; do wait -n || status=1; done; \
	  grep -h '^view_tables\|^views: .* latency' $(@D)/abstract_$${mode}_*.log || true; \
	  [ $$status -eq 0 ] || { tail -n 5 $(@D)/abstract_$${mode}_*.log; exit 1; }; \
	done
	for corner in fast typ slow; do \
	  python3 flow/merge_views.py --func $(@D)/alc_channel_func_$$corner.lib \
	    $(if $(filter shift,$(abstract_modes.$*)),--shift $(@D)/alc_channel_shift_$$corner.lib) \
	    --output $(@D)/alc_channel_$$corner.lib; \
	done
	touch $@

# The top restarts at its floorplan when the content of the views that its flow reads
# changes, and not when the views are only written again
VIEW_FILES = $(addprefix $(PARTITION_VIEWS)/alc_channel,.lef _slow.lib _fast.lib _typ.lib \
  _slow_latency.tcl _fast_latency.tcl _typ_latency.tcl) $(wildcard $(PARTITION_VIEWS)/alc_channel_shift_slow_insertion.tcl)
$(BUILD)/brodnica_alc/place.sha: | $(BUILD)/alc_channel/views/$(PARTITION_STAGE)/abstract.done
$(BUILD)/brodnica_alc/floorplan.done: | $(BUILD)/alc_channel/views/$(PARTITION_STAGE)/abstract.done

# Early sign-off on both placed levels; TOP_EARLY may name the top's synthesized netlist
PARTITION_EARLY ?= $(call results,alc_channel)/3_place.odb
TOP_EARLY ?= $(call results,brodnica_alc)/3_place.odb
EARLY_JOBS ?= 4
.PHONY: early-alc_channel early-brodnica_alc check-floorplan-alc_channel check-floorplan-brodnica_alc
early: early-alc_channel early-brodnica_alc
early-alc_channel:
	signoff run signoff/alc_channel.toml --early $(PARTITION_EARLY) -j $(EARLY_JOBS) \
	  --out $(BUILD)/signoff/alc_channel.early
early-brodnica_alc:
	signoff run signoff/brodnica_alc.toml --early $(TOP_EARLY) -D views=$(PARTITION_STAGE) -j $(EARLY_JOBS) \
	  --out $(BUILD)/signoff/brodnica_alc.early

# Floorplan and scan targets on both placed levels
PARTITION_CHECKED ?= $(call results,alc_channel)/3_place.odb
TOP_CHECKED ?= $(call results,brodnica_alc)/3_place.odb
check_floorplan = openroad -no_splash -no_init -threads $(NUM_CORES) -exit scripts/check_floorplan.tcl
check-floorplan: check-floorplan-alc_channel check-floorplan-brodnica_alc
check-floorplan-alc_channel:
	CHECK_LEVEL=alc_channel CHECK_ODB=$(PARTITION_CHECKED) $(check_floorplan)
check-floorplan-brodnica_alc:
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

# What CI runs: the bench and the model beside the flow, and the partition's checks beside
# the top's placement. The placements run at the layouts' thread count, so that CI checks the
# placement that a full build makes.
ci:
	$(MAKE) -k -j6 --output-sync=target ci-bench ci-coverage ci-model ci-partition ci-top

# The bench and its coverage build compile side by side; with the placements that makes
# 3 + 3 + 8 threads
ci-bench:
	signoff run signoff/brodnica_alc.toml --only lock,design,bench,mutants -j 3 --out $(BUILD)/signoff/brodnica_alc.ci

ci-coverage:
	signoff run signoff/brodnica_alc.toml --only coverage -j 3 --out $(BUILD)/signoff/brodnica_alc.coverage

ci-partition: $(BUILD)/alc_channel/place.done
	$(MAKE) --no-print-directory check-floorplan-alc_channel test-check-floorplan reset-xcheck scan-flush-alc_channel \
	  test-verif-scripts test-antenna-gds early-alc_channel PARTITION_SCAN=$(PARTITION_CHECKED)

ci-top: $(BUILD)/brodnica_alc/place.done
	$(MAKE) --no-print-directory check-floorplan-brodnica_alc early-brodnica_alc

ci-model:
	python3 -m pytest -q model

# Every level from the sources to GDS, the sign-off tool on the partition and the top, then
# the project's own checks and the hand-off views. The top is rebuilt on the routed
# partition's views, while the partition's sign-off runs beside it (8 + 6 threads); the top's
# sign-off, which wants the partition's report, runs beside the own checks. Every step runs
# even when one before it fails, and the target fails if any did. Each sign-off run writes
# its figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 6
SIGNOFF_RECORD ?= --record
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(1)
.PHONY: signoff own-checks signoff-alc_channel signoff-brodnica_alc
signoff:
	$(MAKE) PARTITION_STAGE=final final-alc_channel $(BUILD)/alc_channel/views/final/abstract.done
	status=0; \
	$(MAKE) -k -j2 PARTITION_STAGE=final signoff-alc_channel final-brodnica_alc || status=1; \
	$(MAKE) -k -j2 PARTITION_STAGE=final CHECK=1 signoff-brodnica_alc own-checks || status=1; \
	$(MAKE) PARTITION_STAGE=final handoff || status=1; \
	exit $$status

# One level's whole sign-off run on what is built; it starts no flow
signoff-alc_channel signoff-brodnica_alc: signoff-%:
	$(call signoff_run,$*)

own-checks: scan-flush-alc_channel scan-flush-brodnica_alc reset-xcheck flat-timing clock-insertion compare-views \
  gray-report check-outline test-bench-division antenna-gds test-antenna-gds

include scripts/verif.mk
include scripts/timing.mk
include scripts/handoff.mk
include scripts/antenna.mk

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
# PICTURE_STAGE = 3_place (placed) or 6_final (routed, with PARTITION_STAGE=final)
PICTURE_STAGE ?= 3_place
picture_name = $(if $(filter 6_final,$(PICTURE_STAGE)),routed,placed)
pictures:
	mkdir -p doc/figures
	for level in $(LEVELS); do \
	  echo "read_db $(call results,$$level)/$(PICTURE_STAGE).odb; write_def $(BUILD)/$$level/$(PICTURE_STAGE).def" \
	    | openroad -no_splash -no_init -exit > /dev/null; \
	  klayout -zz -r scripts/layout_picture.py -rd def_file=$(BUILD)/$$level/$(PICTURE_STAGE).def \
	    -rd lef_files="$(picture_lefs)" -rd png_file=doc/figures/$$level-$(picture_name).png; \
	done

# The assembled block from its final GDS, with the partitions' own layouts inside
picture-assembled:
	mkdir -p doc/figures
	klayout -zz -r scripts/layout_picture.py -rd gds_file=$(call results,brodnica_alc)/6_final.gds \
	  -rd png_file=doc/figures/brodnica_alc-assembled.png -rd png_width=700
