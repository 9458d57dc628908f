# Functional ECO of the top: the gain estimate rounded to nearest
#
# The released sources stay as they are. The patches below are applied to a copy of rtl/ and
# tb/ in the build folder, the copy is synthesized as a flow variant of its own, and the
# changed registers' cones go into the release's routed top database.

ECO := build/eco
ECO_TREE := $(ECO)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_VARIANT := eco
eco_results := $(BUILD)/brodnica_alc/results/ihp-sg13g2/brodnica_alc/$(ECO_VARIANT)
ECO_RTL_FILES = $(addprefix $(CURDIR)/$(ECO_TREE)/,$(RTL))

.PHONY: patched-tree patched-synth patched-cones patched-route patched-final functional-eco patched-picture \
  test-patched-bench

# Patched copy
$(ECO)/tree.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(RTL) $(sort $(wildcard tb/*.sv tb/*/*)) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/tree.done: $(ECO)/tree.sha
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch; done
	touch $@

patched-tree: $(ECO)/tree.done

# Patched netlist, synthesized as the release's top with the same script and settings
$(ECO)/synth.sha: $(ECO)/tree.done FORCE
	@{ echo "$(ECO_RTL_FILES)"; sha256sum $(ECO_TREE)/rtl/*.sv flow/common.mk flow/brodnica_alc/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth.done: $(ECO)/synth.sha
	$(call orfs,brodnica_alc) FLOW_VARIANT=$(ECO_VARIANT) RTL_FILES="$(ECO_RTL_FILES)" \
	  do-yosys-canonicalize do-yosys
	touch $@

patched-synth: $(ECO)/synth.done

# Cones of the changed registers, from the two RTL versions and the patched netlist
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MODULE_RTL = alc_clock_gate.sv alc_sram_1p256x64.sv alc_adapt.sv
$(ECO)/cone.sha: $(ECO)/synth.done FORCE
	@sha256sum $(addprefix rtl/,$(ECO_MODULE_RTL)) $(addprefix $(ECO_TREE)/rtl/,$(ECO_MODULE_RTL)) \
	  $(eco_results)/1_2_yosys.v eco/cone.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/cone.done: $(ECO)/cone.sha
	python3 eco/cone.py --base-rtl $(addprefix rtl/,$(ECO_MODULE_RTL)) \
	  --patched-rtl $(addprefix $(ECO_TREE)/rtl/,$(ECO_MODULE_RTL)) --rtl-module alc_adapt \
	  --netlist $(eco_results)/1_2_yosys.v --liberty $(ECO_LIBERTY) --top brodnica_alc --instance u_adapt \
	  --output $(ECO)/cone.tcl --work $(ECO)/cone
	touch $@

patched-cones: $(ECO)/cone.done

# The cones in the release's routed top, routed, with antennas repaired and fillers placed
orfs_eco = $(call orfs,brodnica_alc) FLOW_VARIANT=$(ECO_VARIANT)
$(ECO)/route.sha: $(ECO)/cone.done $(BUILD)/brodnica_alc/final.done FORCE
	@sha256sum $(ECO)/cone.tcl eco/function.tcl $(call results,brodnica_alc)/6_final.odb \
	  $(call results,brodnica_alc)/6_final.sdc flow/brodnica_alc/route.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/route.done: $(ECO)/route.sha
	cp $(call results,brodnica_alc)/6_final.odb $(eco_results)/5_0_release.odb
	cp $(call results,brodnica_alc)/6_final.sdc $(eco_results)/5_0_release.sdc
	cp $(call results,brodnica_alc)/6_final.sdc $(eco_results)/5_route.sdc
	$(orfs_eco) RUN_SCRIPT=$(CURDIR)/eco/function.tcl ECO_CONE=$(CURDIR)/$(ECO)/cone.tcl \
	  RUN_LOG_NAME_STEM=5_eco_function run > /dev/null
	grep -h '^cells_\|^nets_' $(BUILD)/brodnica_alc/reports/ihp-sg13g2/brodnica_alc/$(ECO_VARIANT)/5_eco_function.txt
	touch $@

patched-route: $(ECO)/route.done

# Timing of the patched layout on parasitics extracted from it, both modes at the slow and
# fast corners (eco/repair.tcl), with up to two rounds of resizing for func setup; then fill,
# the final report and GDS
ECO_REPAIR_MARGIN = 0.1
eco_timing = $(orfs_eco) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl ECO_INPUT=$(2) ECO_STEM=$(3) \
    ECO_RCX_RULES=$(ECO_RCX_RULES) RUN_LOG_NAME_STEM=$(3)_extract run > /dev/null; \
  $(orfs_eco) RUN_SCRIPT=$(CURDIR)/eco/repair.tcl ECO_MODE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(4) ECO_STEM=$(3) \
    ECO_SETUP_MARGIN=$(ECO_REPAIR_MARGIN) RUN_LOG_NAME_STEM=$(3) run > /dev/null
eco_logs := $(BUILD)/brodnica_alc/logs/ihp-sg13g2/brodnica_alc/$(ECO_VARIANT)
$(ECO)/repair.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "margin $(ECO_REPAIR_MARGIN)"; sha256sum eco/repair.tcl flow/eco_extract.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/repair.done: $(ECO)/route.done $(ECO)/repair.sha
	$(call eco_timing,shift,5_3_fillcell.odb,5_4_eco_shift,5_4_eco_shift.odb)
	$(call eco_timing,func,5_4_eco_shift.odb,5_5_eco_func,5_5_eco_func.odb)
	$(call eco_timing,func,5_5_eco_func.odb,5_6_eco_func,5_route.odb)
	grep -h 'FLW-093' $(addprefix $(eco_logs)/,5_4_eco_shift.log 5_5_eco_func.log 5_6_eco_func.log)
	touch $@

$(ECO)/final.done: $(ECO)/repair.done $(ECO)/frozen.done
	$(orfs_eco) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	touch $@

# The [frozen] table of the ECO's sign-off configuration is committed; it must list the
# cells that this ECO removed
ECO_FROZEN := signoff/brodnica_alc_eco.frozen.toml
$(ECO)/frozen.done: $(ECO)/route.done eco/frozen.py $(ECO_FROZEN)
	python3 eco/frozen.py --report $(BUILD)/brodnica_alc/reports/ihp-sg13g2/brodnica_alc/$(ECO_VARIANT)/5_eco_function.txt \
	  --output $(ECO)/frozen.toml
	cmp -s $(ECO)/frozen.toml $(ECO_FROZEN) || { diff $(ECO)/frozen.toml $(ECO_FROZEN) | head; \
	  echo "$(ECO_FROZEN) does not list what this ECO removed: copy $(ECO)/frozen.toml"; exit 1; }
	touch $@

patched-final: $(ECO)/final.done
functional-eco: patched-final

# The ECO's region in the release's routed top and in the patched one, its cells marked. It
# reads the two DEFs and the report as they stand and starts no flow stage.
eco_report = $(BUILD)/brodnica_alc/reports/ihp-sg13g2/brodnica_alc/$(ECO_VARIANT)/5_eco_function.txt
patched-picture: PARTITION_VIEWS = $(CURDIR)/$(BUILD)/alc_channel/views/final
patched-picture: $(call results,brodnica_alc)/6_final.def $(eco_results)/6_final.def $(eco_report)
	mkdir -p doc/figures
	for side in before after; do \
	  klayout -zz -r eco/picture.py -rd side=$$side -rd before_def=$(word 1,$^) -rd after_def=$(word 2,$^) \
	    -rd report=$(word 3,$^) -rd lef_files="$(picture_lefs)" -rd png_file=doc/figures/brodnica_alc-eco-$$side.png; \
	done

# The patched bench must fail on the released RTL: the bench patch alone, without the RTL
# and its bench model, is applied to a second copy and the adaptation run must miss the
# low-level bound
ECO_BASE_TREE := $(ECO)/base_tree
test-patched-bench: $(ECO)/tree.done
	rm -rf $(ECO_BASE_TREE) $(ECO)/base_bench
	mkdir -p $(ECO_BASE_TREE)
	cp -r rtl tb $(ECO_BASE_TREE)/
	patch -d $(ECO_BASE_TREE) -p1 --no-backup-if-mismatch -s < eco/low_level_bench.patch
	sed 's|$(ECO_TREE)/|$(ECO_BASE_TREE)/|' designs/brodnica_alc_eco.json > $(ECO)/base_bench.json
	sed 's|designs/brodnica_alc_eco.json|$(ECO)/base_bench.json|' signoff/brodnica_alc_eco.toml > $(ECO)/base_bench.toml
	if signoff run $(ECO)/base_bench.toml --only design,bench -j 3 --out $(ECO)/base_bench > $(ECO)/base_bench.log 2>&1; then \
	  echo "the patched bench passed on the released RTL"; exit 1; \
	fi
	grep -h "FIGURE low_level_coefficient\|behind a linear amplifier" "$(ECO)/base_bench/bench/run.test=adaptation.log"
	test "$$(grep -l ERROR $(ECO)/base_bench/bench/run.test=*.log)" = "$(ECO)/base_bench/bench/run.test=adaptation.log"
