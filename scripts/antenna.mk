# Antenna ratios in each level's GDS, with the metal and gates inside its macros, included by
# the Makefile
#
# check_antennas sees a macro only through its LEF, and the kit's antenna deck counts a
# driver or diode on a gate's net from the first layer on, although only the metal that
# joins it protects the gate while a layer is etched. This copy of the kit's deck, written
# here at run time, counts a diffusion of over 0.16 um2 only at the layers that join it to
# the gate: a layer's area adds to the gate's cumulative ratio unless such a diffusion is on
# the gate's net as formed up to that layer, and every ratio is held to the limit without a
# diode (the technology LEF's cumulative ratio of 200). scripts/antenna_report.py lists each
# flagged gate once, with the first layer at which it breaks the limit; the check passes
# only on a report without items. The top's GDS takes about half an hour.

ANTENNA_BUILD := $(CURDIR)/build/antenna
ANTENNA_THREADS ?= 4
KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_BUILD)/strict_antenna.drc
ANTENNA_GDS.alc_channel = $(call results,alc_channel)/6_final.gds
ANTENNA_GDS.brodnica_alc = $(call results,brodnica_alc)/6_final.gds
antenna_deck = klayout -b -r $(ANTENNA_DECK) -rd input=$(1) -rd topcell=$(2) -rd report=$(3).lyrdb \
  -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 || { tail -5 $(3).log; exit 1; }

.PHONY: antenna-gds antenna-gds-alc_channel antenna-gds-brodnica_alc test-antenna-gds
antenna-gds: antenna-gds-alc_channel antenna-gds-brodnica_alc

# The three edits must each take, or the copy would be the kit's deck
$(ANTENNA_DECK): scripts/antenna.mk $(KIT_DRC_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" $(KIT_DRC_DECKS)/antenna.drc > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '{ "d" => diode, var => eval' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(KIT_DRC_DECKS)'" $@.new
	mv $@.new $@

# Instance outlines name the cell or partition of each flagged gate
antenna-gds-alc_channel antenna-gds-brodnica_alc: antenna-gds-%: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_BUILD)
	echo 'read_db $(call results,$*)/6_final.odb; set m [[ord::get_db_block] getDbUnitsPerMicron]; \
	  foreach i [[ord::get_db_block] getInsts] { set b [$$i getBBox]; \
	  puts "[expr {[$$b xMin]/double($$m)}] [expr {[$$b yMin]/double($$m)}] [expr {[$$b xMax]/double($$m)}] [expr {[$$b yMax]/double($$m)}] [$$i getName]" }' \
	  | openroad -no_splash -no_init -exit 2>&1 | grep -E '^[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+ [^ ]+$$' > $(ANTENNA_BUILD)/$*.instances
	test -s $(ANTENNA_BUILD)/$*.instances
	$(call antenna_deck,$(ANTENNA_GDS.$*),$*,$(ANTENNA_BUILD)/$*)
	python3 scripts/antenna_report.py $(ANTENNA_BUILD)/$*.lyrdb --instances $(ANTENNA_BUILD)/$*.instances --name $* \
	  > $(ANTENNA_BUILD)/$*.txt || { tail -40 $(ANTENNA_BUILD)/$*.txt; exit 1; }
	tail -1 $(ANTENNA_BUILD)/$*.txt

# The check must fail on a layout with two gates on 400 um of Metal1 each, one alone and one
# with a diode that only Metal2 joins, which the kit's deck passes; a few seconds
test-antenna-gds: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_BUILD)/cases
	python3 tests/cases/antenna_bad.py $(ANTENNA_BUILD)/cases/antenna_bad.gds
	$(call antenna_deck,$(ANTENNA_BUILD)/cases/antenna_bad.gds,antenna_bad,$(ANTENNA_BUILD)/cases/antenna_bad)
	if python3 scripts/antenna_report.py $(ANTENNA_BUILD)/cases/antenna_bad.lyrdb --name antenna_bad \
	    > $(ANTENNA_BUILD)/cases/antenna_bad.txt; then \
	  echo "the antenna check passed a bad layout"; exit 1; \
	fi
	cat $(ANTENNA_BUILD)/cases/antenna_bad.txt
	grep -q "gate at (0.000, 0.500): ratio 615.6 from Metal1" $(ANTENNA_BUILD)/cases/antenna_bad.txt
	grep -q "gate at (20.000, 0.500): ratio 615.6 from Metal1" $(ANTENNA_BUILD)/cases/antenna_bad.txt
