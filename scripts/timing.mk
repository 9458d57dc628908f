# Flat timing, clock trees, Gray buses and outline of both levels, included by the Makefile

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
TIMING_BUILD := build/timing
TIMING_THREADS ?= 4
sta_session = sta -no_splash -threads $(TIMING_THREADS) -exit
openroad_session = openroad -no_splash -no_init -threads $(TIMING_THREADS) -exit

# Databases: the final ones, or a stage of each level, for example
# TIMING_PARTITION_STAGE=4_cts TIMING_TOP_STAGE=3_place
TIMING_STAGE ?= 6_final
TIMING_PARTITION_STAGE ?= $(TIMING_STAGE)
TIMING_TOP_STAGE ?= $(TIMING_STAGE)
TIMING_PARTITION_RESULTS ?= build/flow/alc_channel/results/ihp-sg13g2/alc_channel/base
TIMING_TOP_RESULTS ?= $(call results,brodnica_alc)
TIMING_PARTITION_ODB ?= $(TIMING_PARTITION_RESULTS)/$(TIMING_PARTITION_STAGE).odb
TIMING_TOP_ODB ?= $(TIMING_TOP_RESULTS)/$(TIMING_TOP_STAGE).odb

# Netlists, written here from each database with every cell but the fill and decap cells.
# The final report's own netlist also leaves out the antenna diodes, which its SPEF still
# names, and the timer then drops the parasitics of every net that has one. From 6_final the
# parasitics are extracted here at each corner, as sign-off reads them. Before it they are
# estimated from placement, and one file serves both corners.
TIMING_PARTITION_NETLIST ?= $(TIMING_BUILD)/views/alc_channel.$(TIMING_PARTITION_STAGE).v
TIMING_TOP_NETLIST ?= $(TIMING_BUILD)/views/brodnica_alc.$(TIMING_TOP_STAGE).v
spef_of = $(if $(filter 6_final,$(2)),$(TIMING_BUILD)/views/extracted/$(1)/$(1)_$(3).spef,$(TIMING_BUILD)/views/$(1).$(2).spef)
# The partition's extracted file is read once for each copy, and on a net that crosses
# the partition's boundary the timer leaves out the part's coupling capacitance, which it
# grounds on every other net. The copies read a file with that capacitance grounded at
# its own net's node (scripts/spef_ground_coupling.py), which the timer reads alike.
partition_spef = $(if $(filter 6_final,$(TIMING_PARTITION_STAGE)),$(TIMING_BUILD)/views/extracted/alc_channel/alc_channel_$(1).grounded.spef,$(call spef_of,alc_channel,$(TIMING_PARTITION_STAGE),$(1)))
top_spef = $(call spef_of,brodnica_alc,$(TIMING_TOP_STAGE),$(1))
TIMING_SPEF_FILES = $(sort $(foreach corner,slow typ fast,$(call partition_spef,$(corner)) $(call top_spef,$(corner))))
parasitics_of = $(1) $(if $(filter 6_final,$(2)),extracted by OpenRCX at 6_final for the $(3) corner,estimated from placement at $(2))
timing_parasitics = $(call parasitics_of,alc_channel,$(TIMING_PARTITION_STAGE),$(1)),\
  $(call parasitics_of,brodnica_alc,$(TIMING_TOP_STAGE),$(1))

# Inputs of a session at one corner
view_inputs = FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  PARTITION_NETLIST=$(TIMING_PARTITION_NETLIST) PARTITION_SPEF=$(call partition_spef,$(1)) \
  TOP_NETLIST=$(TIMING_TOP_NETLIST) TOP_SPEF=$(call top_spef,$(1))
timing_inputs = $(call view_inputs,$(1)) PARASITICS="$(call timing_parasitics,$(1))" CHECK=$(CHECK)

# Netlist of a database, and its parasitics estimated from placement with the kit's layer
# RC, which serve both corners
kit_lib := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
sram_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
fill_cells := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8
define write_netlist
	@mkdir -p $(dir $(2))
	printf '%s\n' 'read_db $(1)' 'write_verilog -remove_cells {$(fill_cells)} $(2)' \
	  | $(openroad_session) /dev/stdin > $(2).log 2>&1
endef

define estimate_spef
	@mkdir -p $(dir $(2))
	printf '%s\n' \
	  'read_liberty $(kit_lib)/sg13g2_stdcell_slow_1p08V_125C.lib' \
	  'read_liberty $(sram_lib)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib' \
	  'read_liberty $(sram_lib)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib' \
	  'read_db $(1)' \
	  'source $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl' \
	  'estimate_parasitics -placement -spef_file $(2)' \
	  | $(openroad_session) /dev/stdin > $(2).log 2>&1
endef

$(TIMING_BUILD)/views/alc_channel.%.v: $(TIMING_PARTITION_RESULTS)/%.odb
	$(call write_netlist,$<,$@)

$(TIMING_BUILD)/views/alc_channel.%.spef: $(TIMING_PARTITION_RESULTS)/%.odb
	$(call estimate_spef,$<,$@)

$(TIMING_BUILD)/views/brodnica_alc.%.v: $(TIMING_TOP_RESULTS)/%.odb
	$(call write_netlist,$<,$@)

$(TIMING_BUILD)/views/brodnica_alc.%.spef: $(TIMING_TOP_RESULTS)/%.odb
	$(call estimate_spef,$<,$@)

# Parasitics at every corner, by the extraction that the partition's views and the hand-off use
$(TIMING_BUILD)/views/extracted/alc_channel/extract.done: $(TIMING_PARTITION_RESULTS)/6_final.odb flow/extract_corners.tcl
	@mkdir -p $(@D)
	$(call extract_corners,alc_channel,$(abspath $<),$(abspath $(@D)),$(@D)/extract.log)
	touch $@
	touch -r $@ $(partition_extracted)

$(TIMING_BUILD)/views/extracted/brodnica_alc/extract.done: $(TIMING_TOP_RESULTS)/6_final.odb flow/extract_corners.tcl
	@mkdir -p $(@D)
	$(call extract_corners,brodnica_alc,$(abspath $<),$(abspath $(@D)),$(@D)/extract.log)
	touch $@

# Explicit targets, not patterns: with the extraction not yet run, make 4.4 would take the
# grounded file for an extraction output and never run the grounding.
partition_extracted := $(foreach corner,slow typ fast,$(TIMING_BUILD)/views/extracted/alc_channel/alc_channel_$(corner).spef)
$(partition_extracted): $(TIMING_BUILD)/views/extracted/alc_channel/extract.done ;
$(partition_extracted:.spef=.grounded.spef): %.grounded.spef: %.spef scripts/spef_ground_coupling.py
	python3 scripts/spef_ground_coupling.py $< $@
$(TIMING_BUILD)/views/extracted/brodnica_alc/%.spef: $(TIMING_BUILD)/views/extracted/brodnica_alc/extract.done ;

$(TIMING_BUILD)/tests/%.v: $(TIMING_BUILD)/tests/%.odb
	$(call write_netlist,$<,$@)

$(TIMING_BUILD)/tests/%.spef: $(TIMING_BUILD)/tests/%.odb
	$(call estimate_spef,$<,$@)

.PHONY: flat-timing clock-insertion gray-bus check-outline test-timing-scripts \
  test-flat-timing test-clock-insertion test-gray-bus test-gray-bus-early test-check-outline test-spef-ground-coupling

# Reference registers of the top's port budgets for the views comparison
# The budgets count from the mean clock arrival at the level's registers. Sign-off times the
# top with each partition copy as a macro, which it leaves out of that mean, while in flat
# timing the partitions' registers are visible and the mean moves to another register. The
# views comparison would then measure that move and not the views. This session times the
# top alone on the partition's views at one corner, as sign-off does, and writes the
# constraints of one mode with each budget's reference register named
# (scripts/handoff_write_sdc.tcl); both sides of the comparison read that file. Flat timing
# itself keeps the project's constraints and their mean over every register.
# Parasitics at each corner exist for the final databases only; at an earlier stage both
# sides read the project's constraints.
REFERENCE_BUILD := $(TIMING_BUILD)/reference
# The views follow the partition stage: the final ones for 6_final, else the placed ones.
COMPARE_VIEWS ?= build/flow/alc_channel/views/$(if $(filter 6_final,$(TIMING_PARTITION_STAGE)),final,place)
REFERENCE_VIEWS = $(COMPARE_VIEWS)
stdcell_corner_of = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C))
sram_corner_of = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m55C))
reference_libs = $(kit_lib)/sg13g2_stdcell_$(call stdcell_corner_of,$(1)).lib \
  $(sram_lib)/RM_IHPSG13_2P_256x32_c2_bm_bist_$(call sram_corner_of,$(1)).lib \
  $(sram_lib)/RM_IHPSG13_1P_256x64_c2_bm_bist_$(call sram_corner_of,$(1)).lib $(REFERENCE_VIEWS)/alc_channel_$(1).lib
flat_sdc = $(if $(filter 6_final,$(TIMING_TOP_STAGE)),$(REFERENCE_BUILD)/brodnica_alc.$(1).sdc)

$(REFERENCE_BUILD)/brodnica_alc.%.sdc: $(TIMING_TOP_ODB) $(TIMING_SPEF_FILES) $(wildcard constraints/brodnica_alc.*.sdc) \
    scripts/handoff_write_sdc.tcl scripts/handoff_sdc_derates.tcl $(wildcard $(REFERENCE_VIEWS)/alc_channel_*.lib)
	@mkdir -p $(@D)
	rm -f $@
	SDC_LEVEL=brodnica_alc SDC_MODE=$(basename $*) SDC_CORNERS=$(subst .,,$(suffix $*)) SDC_DATABASE=$(TIMING_TOP_ODB) \
	  SDC_LIBERTY_$(shell echo $(subst .,,$(suffix $*)) | tr a-z A-Z)="$(call reference_libs,$(subst .,,$(suffix $*)))" \
	  SDC_PARASITICS=$(TIMING_BUILD)/views/extracted/brodnica_alc SDC_WORK=$(REFERENCE_BUILD)/$*.work SDC_OUTPUT=$@ \
	  $(openroad_session) scripts/handoff_write_sdc.tcl > $(REFERENCE_BUILD)/$*.log 2>&1 \
	  || { grep FAIL $(REFERENCE_BUILD)/$*.log; exit 1; }
	grep '^reference' $(REFERENCE_BUILD)/$*.log

# Flat timing: both modes at both corners, one session each
FLAT_SESSIONS := func.slow func.fast shift.slow shift.fast
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))
	@grep -h -E '^(FLAT|BOUNDARY|TAP) ' $(addprefix $(TIMING_BUILD)/flat/,$(addsuffix .log,$(FLAT_SESSIONS)))

flat-timing-%: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEF_FILES)
	@mkdir -p $(TIMING_BUILD)/flat
	status=0; env $(call timing_inputs,$(subst .,,$(suffix $*))) TIMING_MODE=$(basename $*) TIMING_CORNER=$(subst .,,$(suffix $*)) \
	  $(sta_session) scripts/flat_timing.tcl > $(TIMING_BUILD)/flat/$*.log 2>&1 || status=$$?; \
	  sed -n '/^check  group/,$$p' $(TIMING_BUILD)/flat/$*.log; \
	  grep -E '^(FAIL (input|link|annotation)|Error)' $(TIMING_BUILD)/flat/$*.log || true; exit $$status

# Insertion delay and skew of every clock, failing on a miss only with CHECK=1. scan_clk runs
# in shift mode only, and the specification gives it no limit.
clock-insertion: $(foreach corner,slow typ fast,clock-insertion-$(corner) clock-insertion-shift.$(corner))

clock-insertion-%: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEF_FILES)
	@mkdir -p $(TIMING_BUILD)/clock
	status=0; env $(call timing_inputs,$*) CLOCK_MODE=func TIMING_CORNER=$* $(sta_session) scripts/clock_insertion.tcl \
	  > $(TIMING_BUILD)/clock/$*.log 2>&1 || status=$$?; \
	  sed -n '/^Limits/,$$p' $(TIMING_BUILD)/clock/$*.log; \
	  grep -E '^(FAIL (input|link|annotation)|Error)' $(TIMING_BUILD)/clock/$*.log || true; exit $$status

clock-insertion-shift.%: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEF_FILES)
	@mkdir -p $(TIMING_BUILD)/clock
	status=0; env $(call timing_inputs,$*) CLOCK_MODE=shift TIMING_CORNER=$* $(sta_session) scripts/clock_insertion.tcl \
	  > $(TIMING_BUILD)/clock/shift.$*.log 2>&1 || status=$$?; \
	  sed -n '/^Limits/,$$p' $(TIMING_BUILD)/clock/shift.$*.log; \
	  grep -E '^(FAIL (input|link|annotation)|Error)' $(TIMING_BUILD)/clock/shift.$*.log || true; exit $$status

# Gray pointer buses: the partition alone, then all four copies in the flat top
GRAY_SESSIONS := alc_channel.slow alc_channel.fast brodnica_alc.slow brodnica_alc.fast
gray-bus: $(addprefix gray-bus-,$(GRAY_SESSIONS))

gray-bus-alc_channel.%: $(TIMING_PARTITION_NETLIST) $(TIMING_SPEF_FILES)
	@mkdir -p $(TIMING_BUILD)/gray
	status=0; env $(call timing_inputs,$*) GRAY_LEVEL=alc_channel TIMING_CORNER=$* $(sta_session) scripts/gray_bus.tcl \
	  > $(TIMING_BUILD)/gray/alc_channel.$*.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|Error|gray_bus)' $(TIMING_BUILD)/gray/alc_channel.$*.log || true; exit $$status

gray-bus-brodnica_alc.%: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEF_FILES)
	@mkdir -p $(TIMING_BUILD)/gray
	status=0; env $(call timing_inputs,$*) GRAY_LEVEL=brodnica_alc TIMING_CORNER=$* $(sta_session) scripts/gray_bus.tcl \
	  > $(TIMING_BUILD)/gray/brodnica_alc.$*.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|Error|gray_bus)' $(TIMING_BUILD)/gray/brodnica_alc.$*.log || true; exit $$status

# Gray-bus report: the same sessions, each also writing its table. A session that finds a
# pointer over a limit still keeps its table, so that the report can mark the pointer in the
# document before it fails.
.PHONY: gray-report test-gray-report
GRAY_RUN := $(TIMING_BUILD)/gray/$(TIMING_PARTITION_STAGE).$(TIMING_TOP_STAGE)
GRAY_TABLES := $(addprefix $(GRAY_RUN)/,$(addsuffix .tsv,$(GRAY_SESSIONS)))
gray_report = python3 scripts/gray_report.py \
  --database alc_channel=$(TIMING_PARTITION_ODB) --database brodnica_alc=$(TIMING_TOP_ODB)

$(GRAY_RUN)/%.tsv: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEF_FILES) \
    scripts/gray_bus.tcl scripts/flat_timing.tcl $(wildcard constraints/*.func.sdc)
	@mkdir -p $(@D)
	rm -f $@.new
	status=0; env $(call timing_inputs,$(subst .,,$(suffix $*))) GRAY_LEVEL=$(basename $*) GRAY_TABLE=$@.new TIMING_CORNER=$(subst .,,$(suffix $*)) \
	  $(sta_session) scripts/gray_bus.tcl > $(@:.tsv=.log) 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|Error|gray_bus)' $(@:.tsv=.log) || true; \
	  [ $$status -le 1 ] && mv $@.new $@

gray-report: $(GRAY_TABLES)
	$(gray_report) --output doc/gray_buses.rst $^

# The report must mark a late bit and an early bit as failures, and refuse a table with a
# bit missing
GRAY_CASES = $(TIMING_TESTS)/gray_report
test-gray-report: $(GRAY_TABLES) tests/cases/gray_late_bit.tcl tests/cases/gray_early_bit.tcl \
    tests/cases/gray_missing_bit.sed
	rm -rf $(GRAY_CASES)
	mkdir -p $(GRAY_CASES)/late_bit $(GRAY_CASES)/early_bit $(GRAY_CASES)/missing_bit
	cp $(GRAY_TABLES) $(GRAY_CASES)/late_bit
	cp $(GRAY_TABLES) $(GRAY_CASES)/early_bit
	cp $(GRAY_TABLES) $(GRAY_CASES)/missing_bit
	BAD_INPUT=$(GRAY_RUN)/brodnica_alc.fast.tsv BAD_OUTPUT=$(GRAY_CASES)/late_bit/brodnica_alc.fast.tsv \
	  tclsh tests/cases/gray_late_bit.tcl
	sed -f tests/cases/gray_missing_bit.sed $(GRAY_RUN)/brodnica_alc.slow.tsv \
	  > $(GRAY_CASES)/missing_bit/brodnica_alc.slow.tsv
	status=0; $(gray_report) --output $(GRAY_CASES)/late_bit.rst $(GRAY_CASES)/late_bit/*.tsv \
	  > $(GRAY_CASES)/late_bit.log 2>&1 || status=$$?; \
	  cat $(GRAY_CASES)/late_bit.log; \
	  if [ $$status -ne 1 ]; then echo "gray_report gave $$status on a bit 1.2 ns late, not 1"; exit 1; fi
	grep '^gray_report: FAIL u_ch2 write fast' $(GRAY_CASES)/late_bit.log
	grep -A6 -F -e '- ``u_ch2``' $(GRAY_CASES)/late_bit.rst | grep -F '**FAIL**'
	BAD_INPUT=$(GRAY_RUN)/alc_channel.slow.tsv BAD_OUTPUT=$(GRAY_CASES)/early_bit/alc_channel.slow.tsv \
	  tclsh tests/cases/gray_early_bit.tcl
	status=0; $(gray_report) --output $(GRAY_CASES)/early_bit.rst $(GRAY_CASES)/early_bit/*.tsv \
	  > $(GRAY_CASES)/early_bit.log 2>&1 || status=$$?; \
	  cat $(GRAY_CASES)/early_bit.log; \
	  if [ $$status -ne 1 ]; then echo "gray_report gave $$status on an early arrival 1.2 ns before the latest, not 1"; exit 1; fi
	grep '^gray_report: FAIL alone write slow: worst bit [0-5]\.[0-9]* ns, spread 1\.200 ns$$' $(GRAY_CASES)/early_bit.log
	grep -A6 -F -e '- ``alone``' $(GRAY_CASES)/early_bit.rst | grep -F '**FAIL**'
	status=0; $(gray_report) --output $(GRAY_CASES)/missing_bit.rst $(GRAY_CASES)/missing_bit/*.tsv \
	  > $(GRAY_CASES)/missing_bit.log 2>&1 || status=$$?; \
	  cat $(GRAY_CASES)/missing_bit.log; \
	  if [ $$status -ne 2 ]; then echo "gray_report gave $$status on a table without a bit, not 2"; exit 1; fi
	grep 'FAIL input: .*missing u_ch1 read bit 2$$' $(GRAY_CASES)/missing_bit.log
	test ! -e $(GRAY_CASES)/missing_bit.rst

# The top on the partition's Liberty views against flat timing, at the partition's ports, in
# both modes at every corner. One Liberty a corner carries the functional and the shift arcs.
# Before 6_final the placed partition's views serve, whose trial clock tree the placed
# partition netlist does not have. Both sides count the port budgets from the reference
# registers above.
.PHONY: compare-views test-compare-views
COMPARE_BUILD := $(TIMING_BUILD)/compare
COMPARE_SESSIONS := $(foreach mode,func shift,$(addprefix $(mode).,slow typ fast))

compare-views: $(addprefix compare-views-,$(COMPARE_SESSIONS))
	COMPARE_STEP=table COMPARE_DIR=$(COMPARE_BUILD) COMPARE_RST=$(COMPARE_BUILD)/compare_views.rst \
	  PARTITION_ODB=$(TIMING_PARTITION_ODB) TOP_ODB=$(TIMING_TOP_ODB) tclsh scripts/compare_views.tcl

$(addprefix compare-views-,$(COMPARE_SESSIONS)): compare-views-%: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) \
    $(TIMING_SPEF_FILES) $(call flat_sdc,%)
	@mkdir -p $(COMPARE_BUILD)
	rm -f $(COMPARE_BUILD)/views.$*.tsv $(COMPARE_BUILD)/flat.$*.tsv
	status=0; env $(call timing_inputs,$(subst .,,$(suffix $*))) COMPARE_STEP=views COMPARE_VIEWS=$(COMPARE_VIEWS) \
	  TIMING_MODE=$(basename $*) TIMING_CORNER=$(subst .,,$(suffix $*)) FLAT_SDC=$(call flat_sdc,$*) \
	  COMPARE_TABLE=$(COMPARE_BUILD)/views.$*.tsv $(sta_session) scripts/compare_views.tcl \
	  > $(COMPARE_BUILD)/views.$*.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|Error|compare_views|TAP)' $(COMPARE_BUILD)/views.$*.log || true; exit $$status
	status=0; env $(call timing_inputs,$(subst .,,$(suffix $*))) COMPARE_STEP=flat COMPARE_VIEWS_TABLE=$(COMPARE_BUILD)/views.$*.tsv \
	  TIMING_MODE=$(basename $*) TIMING_CORNER=$(subst .,,$(suffix $*)) FLAT_SDC=$(call flat_sdc,$*) \
	  COMPARE_TABLE=$(COMPARE_BUILD)/flat.$*.tsv $(sta_session) scripts/compare_views.tcl \
	  > $(COMPARE_BUILD)/flat.$*.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|Error|compare_views)' $(COMPARE_BUILD)/flat.$*.log || true; exit $$status

# The table must reject views that are optimistic at one group in either mode, a group that
# one side does not time, and a session whose constraints cannot be read
COMPARE_CASES = $(TIMING_TESTS)/compare_views
compare_tables = $(foreach session,$(COMPARE_SESSIONS),$(COMPARE_BUILD)/views.$(session).tsv $(COMPARE_BUILD)/flat.$(session).tsv)
compare_table_case = status=0; COMPARE_STEP=table COMPARE_DIR=$(COMPARE_CASES)/$(1) COMPARE_RST=$(COMPARE_CASES)/$(1).rst \
  tclsh scripts/compare_views.tcl > $(COMPARE_CASES)/$(1).log 2>&1 || status=$$?; \
  if [ $$status -ne 1 ]; then echo "compare_views gave $$status on the case $(1), not 1"; exit 1; fi

test-compare-views: tests/cases/views_optimistic.tcl tests/cases/flat_scan_out_untimed.sed $(TIMING_TOP_NETLIST) \
    $(call top_spef,slow)
	rm -rf $(COMPARE_CASES)
	mkdir -p $(COMPARE_CASES)/func_optimistic $(COMPARE_CASES)/shift_optimistic $(COMPARE_CASES)/shift_untimed
	for case in func_optimistic shift_optimistic shift_untimed; do cp $(compare_tables) $(COMPARE_CASES)/$$case || exit 1; done
	BAD_INPUT=$(COMPARE_BUILD)/views.func.slow.tsv BAD_OUTPUT=$(COMPARE_CASES)/func_optimistic/views.func.slow.tsv \
	  BAD_PORTS='resp_*' BAD_CHECK=setup tclsh tests/cases/views_optimistic.tcl
	$(call compare_table_case,func_optimistic)
	grep '^FAIL tolerance func slow resp_\* in u_ch0/resp_[^ ]* setup: views optimistic' $(COMPARE_CASES)/func_optimistic.log
	BAD_INPUT=$(COMPARE_BUILD)/views.shift.fast.tsv BAD_OUTPUT=$(COMPARE_CASES)/shift_optimistic/views.shift.fast.tsv \
	  BAD_PORTS='scan_in*' BAD_CHECK=hold tclsh tests/cases/views_optimistic.tcl
	$(call compare_table_case,shift_optimistic)
	grep '^FAIL tolerance shift fast scan_in\* in u_ch[0-3]/scan_in\[[0-9]*\] hold: views optimistic' \
	  $(COMPARE_CASES)/shift_optimistic.log
	sed -f tests/cases/flat_scan_out_untimed.sed $(COMPARE_BUILD)/flat.shift.typ.tsv \
	  > $(COMPARE_CASES)/shift_untimed/flat.shift.typ.tsv
	$(call compare_table_case,shift_untimed)
	grep '^FAIL coverage shift typ scan_out\* out hold: no timed path in flat timing' $(COMPARE_CASES)/shift_untimed.log
	status=0; env $(test_inputs) COMPARE_STEP=views COMPARE_VIEWS=$(COMPARE_VIEWS) TIMING_MODE=func TIMING_CORNER=slow \
	  FLAT_SDC=$(COMPARE_CASES)/no_such_file.sdc COMPARE_TABLE=$(COMPARE_CASES)/views_without_sdc.tsv \
	  $(sta_session) scripts/compare_views.tcl > $(COMPARE_CASES)/views_without_sdc.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "compare_views gave $$status on constraints that cannot be read, not 2"; exit 1; fi
	grep '^FAIL input: constraints .*no_such_file.sdc cannot be read' $(COMPARE_CASES)/views_without_sdc.log

# Partition utilization and the top's channels
check-outline: $(TIMING_PARTITION_ODB) $(TIMING_TOP_ODB)
	status=0; \
	OUTLINE_LEVEL=alc_channel OUTLINE_ODB=$(TIMING_PARTITION_ODB) \
	  $(openroad_session) scripts/check_outline.tcl || status=1; \
	OUTLINE_LEVEL=brodnica_alc OUTLINE_ODB=$(TIMING_TOP_ODB) \
	  $(openroad_session) scripts/check_outline.tcl || status=1; \
	exit $$status

# Every script must fail on its bad case, and for the expected reason
TIMING_TESTS := $(TIMING_BUILD)/tests
test_inputs = $(call view_inputs,slow) PARASITICS="estimated from placement where the bad case changed a database"
test-timing-scripts: test-flat-timing test-clock-insertion test-gray-bus test-gray-bus-early test-check-outline \
  test-compare-views test-spef-ground-coupling

test-flat-timing: $(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST) $(TIMING_SPEF_FILES) \
    $(TIMING_TESTS)/shared_clock_tap.v $(TIMING_TESTS)/shared_clock_tap.spef
	@mkdir -p $(TIMING_TESTS)
	BAD_INPUT=$(call partition_spef,slow) BAD_OUTPUT=$(TIMING_TESTS)/spef_without_lane_rx.spef \
	  tclsh tests/cases/spef_without_lane_rx.tcl
	if env $(test_inputs) PARTITION_SPEF=$(TIMING_TESTS)/spef_without_lane_rx.spef \
	    TIMING_MODE=func TIMING_CORNER=slow \
	    $(sta_session) scripts/flat_timing.tcl > $(TIMING_TESTS)/flat_timing.log 2>&1; then \
	  echo "flat_timing passed a SPEF without the lane receiver's nets"; exit 1; \
	fi
	grep '^FAIL annotation' $(TIMING_TESTS)/flat_timing.log
	status=0; env $(test_inputs) FLAT_SDC=$(TIMING_TESTS)/no_such_file.sdc TIMING_MODE=func TIMING_CORNER=slow \
	  $(sta_session) scripts/flat_timing.tcl > $(TIMING_TESTS)/flat_timing_sdc.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "flat_timing gave $$status on constraints that cannot be read, not 2"; exit 1; fi
	grep '^FAIL input: constraints .*no_such_file.sdc cannot be read' $(TIMING_TESTS)/flat_timing_sdc.log
	status=0; env $(test_inputs) CHECK=1 TOP_NETLIST=$(TIMING_TESTS)/shared_clock_tap.v \
	  TOP_SPEF=$(TIMING_TESTS)/shared_clock_tap.spef TIMING_MODE=func TIMING_CORNER=slow \
	  $(sta_session) scripts/flat_timing.tcl > $(TIMING_TESTS)/flat_timing_boundary.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "flat_timing gave $$status on one sg13g2_buf_1 tap for two partitions, not 1"; exit 1; fi
	grep '^VIOLATED capacitance spine_tap_u_ch0_[0-9]*/X ' $(TIMING_TESTS)/flat_timing_boundary.log
	grep '^BOUNDARY func slow .* FAIL$$' $(TIMING_TESTS)/flat_timing_boundary.log

# A coupling entry whose nodes both lie outside its net cannot be grounded
test-spef-ground-coupling: tests/cases/spef_coupling_outside.spef
	@mkdir -p $(TIMING_TESTS)
	status=0; python3 scripts/spef_ground_coupling.py $< $(TIMING_TESTS)/spef_coupling_outside.spef \
	  > $(TIMING_TESTS)/spef_ground_coupling.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "spef_ground_coupling gave $$status on a coupling outside its net, not 2"; exit 1; fi
	grep 'FAIL .*:19: coupling \*2:2 to \*10:X lies outside net \*1' $(TIMING_TESTS)/spef_ground_coupling.log

test-clock-insertion: $(TIMING_PARTITION_NETLIST) $(call partition_spef,slow) \
    $(TIMING_TESTS)/slow_lane_clock.v $(TIMING_TESTS)/slow_lane_clock.spef \
    $(TIMING_TESTS)/scan_clock_open.v $(TIMING_TESTS)/scan_clock_open.spef
	if env $(test_inputs) CHECK=1 TOP_NETLIST=$(TIMING_TESTS)/slow_lane_clock.v \
	    TOP_SPEF=$(TIMING_TESTS)/slow_lane_clock.spef TIMING_CORNER=slow \
	    $(sta_session) scripts/clock_insertion.tcl > $(TIMING_TESTS)/clock_insertion.log 2>&1; then \
	  echo "clock_insertion passed four delay cells on lane_clk2"; exit 1; \
	fi
	grep '^FAIL lane_clk2' $(TIMING_TESTS)/clock_insertion.log
	status=0; env $(test_inputs) CLOCK_MODE=shift TOP_NETLIST=$(TIMING_TESTS)/scan_clock_open.v \
	  TOP_SPEF=$(TIMING_TESTS)/scan_clock_open.spef TIMING_CORNER=slow \
	  $(sta_session) scripts/clock_insertion.tcl > $(TIMING_TESTS)/clock_insertion_shift.log 2>&1 || status=$$?; \
	  if [ $$status -ne 2 ]; then echo "clock_insertion gave $$status with scan_clk driving nothing, not 2"; exit 1; fi
	grep '^FAIL scan_clk slow: no sinks found' $(TIMING_TESTS)/clock_insertion_shift.log

test-gray-bus: $(TIMING_TESTS)/gray_delay_cell.v $(TIMING_TESTS)/gray_delay_cell.spef
	if env $(test_inputs) GRAY_LEVEL=alc_channel PARTITION_NETLIST=$(TIMING_TESTS)/gray_delay_cell.v \
	    PARTITION_SPEF=$(TIMING_TESTS)/gray_delay_cell.spef TIMING_CORNER=slow \
	    $(sta_session) scripts/gray_bus.tcl > $(TIMING_TESTS)/gray_bus.log 2>&1; then \
	  echo "gray_bus passed three delay cells on one write pointer bit"; exit 1; \
	fi
	grep '^FAIL alone write' $(TIMING_TESTS)/gray_bus.log

# The late arrivals of the bad case must stay within the spread limit, so that the failure
# comes from the early side alone
test-gray-bus-early: $(TIMING_TESTS)/gray_fast_min_path.v $(TIMING_TESTS)/gray_fast_min_path.spef
	status=0; env $(test_inputs) GRAY_LEVEL=alc_channel PARTITION_NETLIST=$(TIMING_TESTS)/gray_fast_min_path.v \
	  PARTITION_SPEF=$(TIMING_TESTS)/gray_fast_min_path.spef TIMING_CORNER=slow \
	  $(sta_session) scripts/gray_bus.tcl > $(TIMING_TESTS)/gray_bus_early.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "gray_bus gave $$status on a write pointer bit with a direct min path, not 1"; exit 1; fi
	grep '^FAIL alone write slow: worst bit [0-5]\.[0-9]* ns (limit 6.0), spread ' $(TIMING_TESTS)/gray_bus_early.log
	awk '$$1 == "alone" && $$2 == "write" && $$3 ~ /^[0-4]$$/ { \
	    if (!n || $$5 > latest) latest = $$5; if (!n || $$5 < earliest) earliest = $$5; n++ } \
	  END { printf "late arrivals of the write pointer within %.3f ns\n", latest - earliest; exit !(n == 5 && latest - earliest <= 1.0) }' \
	  $(TIMING_TESTS)/gray_bus_early.log

test-check-outline: $(TIMING_TESTS)/narrow_channel.odb
	if OUTLINE_LEVEL=brodnica_alc OUTLINE_ODB=$< $(openroad_session) scripts/check_outline.tcl \
	    > $(TIMING_TESTS)/check_outline.log 2>&1; then \
	  echo "check_outline passed a partition moved 12 um south"; exit 1; \
	fi
	grep '^FAIL channel u_ch0 to u_ch1' $(TIMING_TESTS)/check_outline.log

# Bad databases
$(TIMING_TESTS)/slow_lane_clock.odb: $(TIMING_TOP_ODB) tests/cases/slow_lane_clock.tcl
	@mkdir -p $(@D)
	BAD_INPUT=$< BAD_OUTPUT=$@ $(openroad_session) tests/cases/slow_lane_clock.tcl > $@.log 2>&1

$(TIMING_TESTS)/shared_clock_tap.odb: $(TIMING_TOP_ODB) tests/cases/shared_clock_tap.tcl
	@mkdir -p $(@D)
	BAD_INPUT=$< BAD_OUTPUT=$@ $(openroad_session) tests/cases/shared_clock_tap.tcl > $@.log 2>&1

$(TIMING_TESTS)/scan_clock_open.odb: $(TIMING_TOP_ODB) tests/cases/scan_clock_open.tcl
	@mkdir -p $(@D)
	BAD_INPUT=$< BAD_OUTPUT=$@ $(openroad_session) tests/cases/scan_clock_open.tcl > $@.log 2>&1

$(TIMING_TESTS)/gray_delay_cell.odb: $(TIMING_PARTITION_ODB) tests/cases/gray_delay_cell.tcl
	@mkdir -p $(@D)
	BAD_INPUT=$< BAD_OUTPUT=$@ $(openroad_session) tests/cases/gray_delay_cell.tcl > $@.log 2>&1

$(TIMING_TESTS)/gray_fast_min_path.odb: $(TIMING_PARTITION_ODB) tests/cases/gray_fast_min_path.tcl
	@mkdir -p $(@D)
	BAD_INPUT=$< BAD_OUTPUT=$@ $(openroad_session) tests/cases/gray_fast_min_path.tcl > $@.log 2>&1

$(TIMING_TESTS)/narrow_channel.odb: $(TIMING_TOP_ODB) tests/cases/narrow_channel.tcl
	@mkdir -p $(@D)
	BAD_INPUT=$< BAD_OUTPUT=$@ $(openroad_session) tests/cases/narrow_channel.tcl > $@.log 2>&1
