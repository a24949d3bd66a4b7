# ==============================================================================
# power.mk
# Power of the layout from testbench activity
# ==============================================================================

POWER_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
POWER_BUILD   ?= $(POWER_ROOT)/build/power
POWER_ODB     ?= $(POWER_ROOT)/build/flow/results/ihp-sg13g2/nefyn_apd/base/3_place.odb
POWER_THREADS  = 4
POWER_FAULTS   = $(POWER_BUILD)/faults
POWER_FINAL    = $(POWER_ROOT)/build/flow/results/ihp-sg13g2/nefyn_apd/base/6_final

POWER_REPORT = openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(POWER_ROOT)/scripts/power_report.tcl

.PHONY: power-activity power-estimate power-routed power-estimate-fails

# ------------------------------------------------------------------------------
# Activity and estimate
# ------------------------------------------------------------------------------

power-activity:
	POWER_BUILD=$(POWER_BUILD) POWER_THREADS=$(POWER_THREADS) $(POWER_ROOT)/scripts/power_activity.sh

power-estimate: power-activity
	POWER_BUILD=$(POWER_BUILD) POWER_ODB=$(POWER_ODB) $(POWER_REPORT) > $(POWER_BUILD)/power_report.log 2>&1 || \
	    { grep "^POWER" $(POWER_BUILD)/power_report.log; tail -n 5 $(POWER_BUILD)/power_report.log; exit 1; }
	cat $(POWER_BUILD)/power_summary.txt

# The routed design with the flow's extracted parasitics, judged against the
# three power targets.
power-routed: power-activity
	rm -rf $(POWER_BUILD)/routed
	mkdir -p $(POWER_BUILD)/routed
	for run in workload idle half_rate; do ln -s $(POWER_BUILD)/$$run.vcd $(POWER_BUILD)/routed/$$run.vcd; done
	POWER_BUILD=$(POWER_BUILD)/routed POWER_ODB=$(POWER_FINAL).odb POWER_SPEF=$(POWER_FINAL).spef \
	    $(POWER_REPORT) > $(POWER_BUILD)/routed/power_report.log 2>&1 || \
	    { grep "^POWER" $(POWER_BUILD)/routed/power_report.log; tail -n 5 $(POWER_BUILD)/routed/power_report.log; exit 1; }
	cat $(POWER_BUILD)/routed/power_summary.txt

# ------------------------------------------------------------------------------
# Damaged inputs, each of which must stop the estimate
# ------------------------------------------------------------------------------

# The idle dump stands for the damaged ones: with its block scope renamed it
# names nothing in the placed design, and with the unit scopes renamed it
# names the ports and few flip-flops.
define power_expect_stop
	POWER_BUILD=$(POWER_FAULTS)/$(1) POWER_ODB=$(or $(2),$(POWER_ODB)) $(POWER_REPORT) > $(POWER_FAULTS)/$(1).log 2>&1; test $$? -ne 0
	grep "$(3)" $(POWER_FAULTS)/$(1).log
endef

power-estimate-fails: power-activity
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)/no_dump $(POWER_FAULTS)/no_database $(POWER_FAULTS)/no_match $(POWER_FAULTS)/ports_only
	cp $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/half_rate.vcd $(POWER_FAULTS)/no_dump/
	for run in workload idle half_rate; do \
	    ln -s $(POWER_BUILD)/$$run.vcd $(POWER_FAULTS)/no_database/$$run.vcd; \
	    sed '1,/enddefinitions/ s/\$$scope module dut \$$end/$$scope module other $$end/' \
	        $(POWER_BUILD)/idle.vcd > $(POWER_FAULTS)/no_match/$$run.vcd; \
	    sed '1,/enddefinitions/ s/\$$scope module u_/$$scope module other_/' \
	        $(POWER_BUILD)/idle.vcd > $(POWER_FAULTS)/ports_only/$$run.vcd; \
	done
	$(call power_expect_stop,no_dump,,POWER FAIL: no activity dump .*workload.vcd)
	$(call power_expect_stop,no_database,$(POWER_FAULTS)/missing.odb,POWER FAIL: cannot read .*missing.odb)
	$(call power_expect_stop,no_match,,POWER FAIL: .*workload.vcd: no dumped bit names)
	$(call power_expect_stop,ports_only,,POWER FAIL: workload: only [0-9]* of [0-9]* flip-flops)
	POWER_SPEF=$(POWER_FAULTS)/missing.spef $(call power_expect_stop,no_parasitics,,POWER FAIL: cannot read .*missing.spef)
	@echo "power_report.tcl stopped on every damaged input, as it must"
