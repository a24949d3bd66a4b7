# ==============================================================================
# tm2.mk
# TopMetal2 spacing check of the block layout
# ==============================================================================

TM2_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TM2_BUILD  ?= $(TM2_ROOT)/build/tm2
TM2_GDS    ?= $(TM2_ROOT)/build/flow/results/ihp-sg13g2/nefyn_apd/base/6_final.gds
TM2_TOP    ?= nefyn_apd
TM2_FAULTS  = $(TM2_BUILD)/faults
TM2_LAYOUT  = $(TM2_FAULTS)/tm2_test.gds
TM2_DECK    = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

TM2_CHECK = $(PYTHON_EXE) $(TM2_ROOT)/scripts/tm2_spacing.py

.PHONY: tm2-spacing tm2-spacing-fails tm2-kit-deck

# ------------------------------------------------------------------------------
# Check of the final layout
# ------------------------------------------------------------------------------

tm2-spacing:
	mkdir -p $(TM2_BUILD)
	$(TM2_CHECK) --top $(TM2_TOP) $(TM2_GDS) > $(TM2_BUILD)/tm2_spacing.log 2>&1; \
	    status=$$?; cat $(TM2_BUILD)/tm2_spacing.log; exit $$status

# ------------------------------------------------------------------------------
# Damaged inputs, each of which must fail the check
# ------------------------------------------------------------------------------

# The test layout holds three pairs of lines that break TM2.bR and three that
# just keep it, in the top nefyn_apd, and the legal pairs alone in
# nefyn_apd_legal.
define tm2_expect_fail
	$(TM2_CHECK) $(2) > $(TM2_FAULTS)/$(1).log 2>&1; \
	    status=$$?; cat $(TM2_FAULTS)/$(1).log; test $$status -ne 0
	grep -qF "$(3)" $(TM2_FAULTS)/$(1).log
endef

tm2-spacing-fails:
	rm -rf $(TM2_FAULTS)
	mkdir -p $(TM2_FAULTS)
	$(TM2_CHECK) --write-test-layout $(TM2_LAYOUT)
	head -c 1000 $(TM2_LAYOUT) > $(TM2_FAULTS)/truncated.gds
	sed 's|<name>TopMetal2.drawing</name>|<name>TopMetal2.unknown</name>|' \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp > $(TM2_FAULTS)/no_topmetal2.lyp

	$(call tm2_expect_fail,spacing,$(TM2_LAYOUT),TM2.bR FAIL: 3 places closer than 5 um)
	grep -qF "TM2.bR violation at (11.500, 50.000) um: spacing 3.000 um, parallel run 100.000 um" $(TM2_FAULTS)/spacing.log
	grep -qF "TM2.bR violation at (412.450, 50.000) um: spacing 4.900 um, parallel run 60.000 um" $(TM2_FAULTS)/spacing.log
	grep -qF "TM2.bR violation at (511.500, 72.500) um: spacing 3.000 um, parallel run 55.000 um" $(TM2_FAULTS)/spacing.log
	grep -qF "TM2 FAIL: TM2.bR spacing broken at 3 places; 12 TopMetal2 shapes in the block" $(TM2_FAULTS)/spacing.log

	$(call tm2_expect_fail,layer_use,--top nefyn_apd_legal $(TM2_LAYOUT),TM2 FAIL: 6 TopMetal2 shapes in the block)
	grep -qF "TM2.bR clean: no violation at 4 wide lines" $(TM2_FAULTS)/layer_use.log

	$(call tm2_expect_fail,no_file,$(TM2_FAULTS)/missing.gds,TM2 FAIL: no GDS file)
	$(call tm2_expect_fail,no_top,--top other $(TM2_LAYOUT),TM2 FAIL: $(TM2_LAYOUT) has no cell other)
	$(call tm2_expect_fail,no_layer,--layer-properties $(TM2_FAULTS)/no_topmetal2.lyp $(TM2_LAYOUT),defines no TopMetal2.drawing)
	$(call tm2_expect_fail,truncated,$(TM2_FAULTS)/truncated.gds,TM2 FAIL: RuntimeError: Unexpected end-of-file)
	@echo "tm2_spacing.py failed on every damaged input, as it must"

# ------------------------------------------------------------------------------
# Kit's deck on the test layout, for comparison
# ------------------------------------------------------------------------------

# Only the TopMetal2 table runs. TM2.bR is one of the kit's recommended rules,
# so the log must show that it was executed.
tm2-kit-deck:
	rm -rf $(TM2_BUILD)/kit_deck
	mkdir -p $(TM2_BUILD)/kit_deck
	$(TM2_CHECK) --write-test-layout $(TM2_BUILD)/kit_deck/tm2_test.gds
	klayout -b -r $(TM2_DECK) \
	    -rd input=$(TM2_BUILD)/kit_deck/tm2_test.gds -rd topcell=nefyn_apd \
	    -rd report=$(TM2_BUILD)/kit_deck/tm2_test.lyrdb -rd log=$(TM2_BUILD)/kit_deck/deck.log \
	    -rd tables=topmetal2 -rd no_feol=true -rd no_beol=true \
	    -rd run_mode=flat -rd threads=1 > $(TM2_BUILD)/kit_deck/deck.out 2>&1
	grep -q "Executing rule TM2.bR" $(TM2_BUILD)/kit_deck/deck.log
	awk "/<category>'TM2[.a-zA-Z]*'/ { rule = \$$0 } /edge-pair/ && rule { print rule, \$$0; rule = \"\" }" \
	    $(TM2_BUILD)/kit_deck/tm2_test.lyrdb | sed 's/<[^>]*>//g; s/  */ /g'
	-$(TM2_CHECK) $(TM2_BUILD)/kit_deck/tm2_test.gds | grep "TM2.bR"
