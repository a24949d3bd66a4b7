# ==============================================================================
# antenna.mk
# Strict antenna check of the block layout
# ==============================================================================

ANTENNA_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ANTENNA_BUILD   ?= $(ANTENNA_ROOT)/build/antenna
ANTENNA_GDS     ?= $(ANTENNA_ROOT)/build/flow/results/ihp-sg13g2/nefyn_apd/v1_2_eco/6_final.gds
ANTENNA_ODB     ?= $(basename $(ANTENNA_GDS)).odb
ANTENNA_TOP     ?= nefyn_apd
ANTENNA_THREADS ?= 4
ANTENNA_FAULTS   = $(ANTENNA_BUILD)/faults
ANTENNA_LAYOUT   = $(ANTENNA_FAULTS)/antenna_test.gds

ANTENNA_CHECK = $(PYTHON_EXE) $(ANTENNA_ROOT)/scripts/antenna_strict.py --threads $(ANTENNA_THREADS)

.PHONY: antenna-strict antenna-strict-fails

# ------------------------------------------------------------------------------
# Check of the final layout
# ------------------------------------------------------------------------------

# The database beside the layout, where there is one, names the instance that
# holds each violation.
antenna-strict:
	mkdir -p $(ANTENNA_BUILD)
	$(ANTENNA_CHECK) --top $(ANTENNA_TOP) --build $(ANTENNA_BUILD) \
	    $(if $(wildcard $(ANTENNA_ODB)),--odb $(ANTENNA_ODB)) $(ANTENNA_GDS) \
	    > $(ANTENNA_BUILD)/antenna_strict.log 2>&1; \
	    status=$$?; cat $(ANTENNA_BUILD)/antenna_strict.log; exit $$status

# ------------------------------------------------------------------------------
# Test layout and damaged inputs
# ------------------------------------------------------------------------------

# Each top of the test layout holds a 1 um2 gate under a Metal3 plate of
# ratio 400.5. antenna_diode_metal1 joins an n+ diffusion to it at Metal1 and
# antenna_diode_metal4 only through Metal4, which the kit's deck accepts.
define antenna_run
	$(ANTENNA_CHECK) --build $(ANTENNA_FAULTS)/$(1) $(2) > $(ANTENNA_FAULTS)/$(1).log 2>&1; \
	    status=$$?; cat $(ANTENNA_FAULTS)/$(1).log; test $$status -$(3) 0
	grep -qF "$(4)" $(ANTENNA_FAULTS)/$(1).log
endef

antenna-strict-fails:
	rm -rf $(ANTENNA_FAULTS)
	mkdir -p $(ANTENNA_FAULTS)
	$(ANTENNA_CHECK) --write-test-layout $(ANTENNA_LAYOUT)
	head -c 400 $(ANTENNA_LAYOUT) > $(ANTENNA_FAULTS)/truncated.gds

	$(call antenna_run,gate,--top antenna_gate $(ANTENNA_LAYOUT),ne,ANTENNA FAIL: 5 violation(s) in antenna_gate)
	grep -qF "Ant.b_Metal3 at (0.650, 1.000) um: ratio 400.5 (limit 200, Metal3 alone 400.0)" $(ANTENNA_FAULTS)/gate.log

	$(call antenna_run,diode_metal1,--top antenna_diode_metal1 $(ANTENNA_LAYOUT),eq,ANTENNA PASS: no violation in antenna_diode_metal1)

	$(call antenna_run,diode_metal4,--top antenna_diode_metal4 $(ANTENNA_LAYOUT),ne,ANTENNA FAIL: 5 violation(s) in antenna_diode_metal4)
	grep -qF "Ant.b_Metal3 at (0.650, 1.000) um: ratio 400.5 (limit 200, Metal3 alone 400.0)" $(ANTENNA_FAULTS)/diode_metal4.log

	$(call antenna_run,no_file,$(ANTENNA_FAULTS)/missing.gds,ne,ANTENNA FAIL: no GDS file)
	$(call antenna_run,truncated,--top antenna_gate $(ANTENNA_FAULTS)/truncated.gds,ne,Unexpected end-of-file)
	$(call antenna_run,no_top,--top other $(ANTENNA_LAYOUT),ne,Cell name other not found)
	@echo "antenna_strict.py failed on every damaged input, as it must"
