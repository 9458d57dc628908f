# Hand-off views of both levels for chip integration, included by the Makefile

HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF).work
HANDOFF_TESTS ?= $(HANDOFF).tests
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow typ fast

# Sources: the final databases, and the partition views that the top was built on
HANDOFF_PARTITION_RESULTS ?= $(call results,alc_channel)
HANDOFF_TOP_RESULTS ?= $(call results,brodnica_alc)
HANDOFF_PARTITION_VIEWS ?= $(BUILD)/alc_channel/views/final
handoff_results = $(if $(filter alc_channel,$(1)),$(HANDOFF_PARTITION_RESULTS),$(HANDOFF_TOP_RESULTS))
handoff_sources = $(foreach level,$(LEVELS),$(addprefix $(call handoff_results,$(level))/6_final.,odb gds spef sdc def)) \
  $(addprefix $(HANDOFF_PARTITION_VIEWS)/alc_channel,.lef $(addsuffix .lib,$(addprefix _,$(HANDOFF_CORNERS))))

.PHONY: handoff handoff-views handoff-check test-handoff test-handoff-gds test-handoff-abstract \
  test-handoff-spef test-handoff-sdc

# The top's final database must be the one built on the routed partition. Without
# PARTITION_STAGE=final its prerequisites would rebuild it on the placed partition's views.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(PARTITION_STAGE),final)
$(error make handoff needs PARTITION_STAGE=final)
endif
endif

handoff: $(BUILD)/brodnica_alc/final.done $(BUILD)/alc_channel/views/final/abstract.done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-views

# The views from existing databases; this target never starts the flow, so HANDOFF and the
# HANDOFF_*_RESULTS can point a trial elsewhere
handoff_missing = $(strip $(foreach file,$(handoff_sources),$(if $(wildcard $(file)),,$(file))))
handoff-views:
	$(if $(handoff_missing),$(error hand-off sources missing: $(handoff_missing)))
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF)/,$(LEVELS) checks) $(HANDOFF_WORK)
	cp $(HANDOFF_PARTITION_RESULTS)/6_final.gds $(HANDOFF)/alc_channel/alc_channel.gds
	cp $(HANDOFF_PARTITION_VIEWS)/alc_channel.lef $(HANDOFF)/alc_channel
	cp $(addprefix $(HANDOFF_PARTITION_VIEWS)/alc_channel_,$(addsuffix .lib,$(HANDOFF_CORNERS))) $(HANDOFF)/alc_channel
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/brodnica_alc/brodnica_alc.gds
	$(call handoff_extract,alc_channel)
	$(call handoff_extract,brodnica_alc)
	for corner in $(HANDOFF_CORNERS); do \
	  $(handoff_orfs) CORNERS=$$corner HANDOFF_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    RUN_LOG_NAME_STEM=views_$$corner run > /dev/null; \
	done
	$(call handoff_netlist,alc_channel)
	$(call handoff_netlist,brodnica_alc)
	for level in $(LEVELS); do \
	  for mode in func shift; do cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level; done; \
	done
	if [ -f doc/gray_buses.rst ]; then mkdir -p $(HANDOFF)/reports; cp doc/gray_buses.rst $(HANDOFF)/reports; fi
	status=0; $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check || status=1; \
	  $(handoff_manifest) || status=1; \
	  exit $$status

# The top's timing models and abstract, run through the flow for its settings and libraries.
# Every file of the session goes to HANDOFF_WORK, none to the flow's own folders.
handoff_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/brodnica_alc/config.mk WORK_HOME=$(abspath $(HANDOFF_WORK))/orfs \
  NUM_CORES=$(HANDOFF_THREADS) PARTITION_VIEWS=$(abspath $(HANDOFF_PARTITION_VIEWS)) \
  RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl HANDOFF_RESULTS=$(abspath $(HANDOFF_TOP_RESULTS)) \
  HANDOFF_LEVEL_DIR=$(abspath $(HANDOFF))/brodnica_alc HANDOFF_WORK=$(abspath $(HANDOFF_WORK))

# Netlists from the final databases without fill and decap cells. 6_final.v also leaves
# out the antenna diodes, which the SPEF still names, and a timer then drops the parasitics of
# every net that has one.
handoff_fill_cells := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
define handoff_netlist
	printf '%s\n' 'read_db $(call handoff_results,$(1))/6_final.odb' \
	  'write_verilog -remove_cells {$(handoff_fill_cells)} $(HANDOFF)/$(1)/$(1).v' \
	  | openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit /dev/stdin > $(HANDOFF_WORK)/$(1).netlist.log 2>&1
endef

# Parasitics at every corner, extracted from the final database as the partition's views are
handoff_extract = $(call extract_corners,$(1),$(abspath $(call handoff_results,$(1)))/6_final.odb,$(abspath $(HANDOFF))/$(1),$(HANDOFF_WORK)/$(1).extract.log)

handoff_manifest = $(HANDOFF_PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
  $(foreach level,$(LEVELS),--database $(level)=$(call handoff_results,$(level))) \
  --views $(HANDOFF_PARTITION_VIEWS) --rcx-rules $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
  --pdk-rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx \
  --handoff-rules $(RCX_RULES) --tech-lef $(TECH_LEF) \
  --capacitance slow=$(SLOW_CAP) --capacitance typ=1 --capacitance fast=$(FAST_CAP) \
  $(foreach level,$(LEVELS),--stamp $(level)=$(BUILD)/$(level)/place.sha)

# Checks on a written hand-off. Each log ends with the check's exit status, every check
# runs, and the target fails if any did.
handoff_kit_lib := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
handoff_sram_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
handoff_allow_empty := $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk)
handoff_slow_libs = $(handoff_kit_lib)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(handoff_sram_lib)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(if $(filter brodnica_alc,$(1)),$(handoff_sram_lib)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(HANDOFF)/alc_channel/alc_channel_slow.lib)
handoff_typ_libs = $(handoff_kit_lib)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(handoff_sram_lib)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(if $(filter brodnica_alc,$(1)),$(handoff_sram_lib)/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(HANDOFF)/alc_channel/alc_channel_typ.lib)
handoff_fast_libs = $(handoff_kit_lib)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(handoff_sram_lib)/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(if $(filter brodnica_alc,$(1)),$(handoff_sram_lib)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(HANDOFF)/alc_channel/alc_channel_fast.lib)

handoff_check = ( $(2) ) > $(HANDOFF)/checks/$(1).log 2>&1 \
  && echo "exit status 0" >> $(HANDOFF)/checks/$(1).log \
  || { echo "exit status $$?" >> $(HANDOFF)/checks/$(1).log; status=1; }; \
  grep -E '^(FAIL|PASS annotation|exit status|handoff_)' $(HANDOFF)/checks/$(1).log | sed 's/^/$(1): /' || true;

handoff_abstract_check = python3 scripts/handoff_abstract.py --level $(1) --lef $(2)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),--lib $(corner)=$(2)/$(1)_$(corner).lib) \
  --netlist $(HANDOFF)/$(1)/$(1).v --def $(call handoff_results,$(1))/6_final.def

handoff_spef_check = SPEF_LEVEL=$(1) SPEF_NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF_FILE=$(3) \
  SPEF_LIBERTY="$(call handoff_$(2)_libs,$(1))" sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_spef.tcl
handoff_spef_corner = $(call handoff_check,spef_$(1)_$(2),$(call handoff_spef_check,$(1),$(2),$(HANDOFF)/$(1)/$(1)_$(2).spef))

handoff-check:
	mkdir -p $(HANDOFF)/checks
	status=0; \
	$(call handoff_check,gds,$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF)/brodnica_alc/brodnica_alc.gds \
	  --partition-gds $(HANDOFF)/alc_channel/alc_channel.gds --allow-empty '$(handoff_allow_empty)') \
	$(foreach level,$(LEVELS),$(call handoff_check,abstract_$(level),$(call handoff_abstract_check,$(level),$(HANDOFF)/$(level)))) \
	$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef_corner,$(level),$(corner)))) \
	$(call handoff_check,sdc,python3 scripts/handoff_sdc.py $(wildcard $(HANDOFF)/*/*.sdc)) \
	exit $$status

# Every check must fail on its bad case, and for the expected reason
test-handoff: test-handoff-gds test-handoff-abstract test-handoff-spef test-handoff-sdc

test-handoff-gds:
	mkdir -p $(HANDOFF_TESTS)
	BAD_INPUT=$(HANDOFF)/brodnica_alc/brodnica_alc.gds BAD_OUTPUT=$(HANDOFF_TESTS)/gds_abstract_partition.gds \
	  $(HANDOFF_PYTHON) tests/cases/gds_abstract_partition.py
	if $(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_TESTS)/gds_abstract_partition.gds \
	    --partition-gds $(HANDOFF)/alc_channel/alc_channel.gds --allow-empty '$(handoff_allow_empty)' \
	    > $(HANDOFF_TESTS)/gds.log 2>&1; then \
	  echo "handoff_gds passed a block whose partition is an abstract"; exit 1; \
	fi
	grep '^FAIL partition_content' $(HANDOFF_TESTS)/gds.log
	grep '^FAIL signoff_block_gds' $(HANDOFF_TESTS)/gds.log

test-handoff-abstract:
	mkdir -p $(HANDOFF_TESTS)
	BAD_INPUT=$(HANDOFF)/alc_channel BAD_OUTPUT=$(HANDOFF_TESTS)/views_off_plan python3 tests/cases/views_off_plan.py
	if $(call handoff_abstract_check,alc_channel,$(HANDOFF_TESTS)/views_off_plan) \
	    > $(HANDOFF_TESTS)/abstract.log 2>&1; then \
	  echo "handoff_abstract passed views off the plan"; exit 1; \
	fi
	grep '^FAIL lef_pin_edges: .*fwd_mark on east' $(HANDOFF_TESTS)/abstract.log
	grep '^FAIL lef_pin_edges: .*core_clk on [a-z]* in Metal4' $(HANDOFF_TESTS)/abstract.log
	grep '^FAIL lef_blockages: .*not covered: Metal5' $(HANDOFF_TESTS)/abstract.log
	grep '^FAIL lib_corner_order' $(HANDOFF_TESTS)/abstract.log

test-handoff-spef:
	mkdir -p $(HANDOFF_TESTS)
	BAD_INPUT=$(HANDOFF)/alc_channel/alc_channel_slow.spef BAD_OUTPUT=$(HANDOFF_TESTS)/spef_without_lane_rx.spef \
	  tclsh tests/cases/spef_without_lane_rx.tcl
	if $(call handoff_spef_check,alc_channel,slow,$(HANDOFF_TESTS)/spef_without_lane_rx.spef) \
	    > $(HANDOFF_TESTS)/spef.log 2>&1; then \
	  echo "handoff_spef passed a SPEF without the lane receiver's nets"; exit 1; \
	fi
	grep '^FAIL annotation alc_channel' $(HANDOFF_TESTS)/spef.log

test-handoff-sdc:
	mkdir -p $(HANDOFF_TESTS)
	if python3 scripts/handoff_sdc.py tests/cases/exception_without_reason.sdc > $(HANDOFF_TESTS)/sdc.log 2>&1; then \
	  echo "handoff_sdc passed exceptions without reasons"; exit 1; \
	fi
	grep -c '^FAIL tests/cases/exception_without_reason.sdc:[0-9]' $(HANDOFF_TESTS)/sdc.log | grep -qx 3
	grep '^FAIL tests/cases/exception_without_reason.sdc:14: .*a label' $(HANDOFF_TESTS)/sdc.log
	grep '^FAIL tests/cases/exception_without_reason.sdc:18: .*stands between' $(HANDOFF_TESTS)/sdc.log
	grep '^FAIL tests/cases/exception_without_reason.sdc:20: .*no comment' $(HANDOFF_TESTS)/sdc.log
	if grep -q ':11: ' $(HANDOFF_TESTS)/sdc.log; then echo "handoff_sdc failed a reasoned exception"; exit 1; fi
