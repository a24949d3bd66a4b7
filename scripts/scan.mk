# ==============================================================================
# scan.mk
# Scan shift simulation of the final netlist
# ==============================================================================

SCAN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_NETLIST ?= $(SCAN_ROOT)/build/flow/results/ihp-sg13g2/nefyn_apd/base/6_final.v
SCAN_REPORT  ?= $(SCAN_ROOT)/build/flow/reports/ihp-sg13g2/nefyn_apd/base/scan_chains.rpt
SCAN_BUILD   ?= $(SCAN_ROOT)/build/scan
SCAN_FAULTS   = $(SCAN_BUILD)/faults
SCAN_SHIFT    = bash $(SCAN_ROOT)/scripts/scan_shift.sh

.PHONY: scan-shift scan-shift-fails

scan-shift:
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_REPORT=$(SCAN_REPORT) SCAN_BUILD=$(SCAN_BUILD)/shift $(SCAN_SHIFT)

# ------------------------------------------------------------------------------
# Damaged copies, each of which must fail
# ------------------------------------------------------------------------------

# Connect pin SCAN_PIN of the one statement that contains SCAN_SELECT to net
# SCAN_NET. The names go through the environment because awk -v would read
# the backslash of an escaped identifier as an escape.
SCAN_REWIRE = awk 'BEGIN { RS = ";" } \
    index($$0, ENVIRON["SCAN_SELECT"]) { edits += sub("[.]" ENVIRON["SCAN_PIN"] "[(][^)]*[)]", "." ENVIRON["SCAN_PIN"] "(" ENVIRON["SCAN_NET"] ")") } \
    { printf "%s%s", $$0, ($$0 ~ /endmodule/ ? "" : ";") } \
    END { if (edits != 1) { print "rewired " edits + 0 " statements, not one" > "/dev/stderr"; exit 1 } }'

# $(1) fault, $(2) netlist, $(3) chain report, $(4) start of the expected
# reason, $(5) settings for the run
define scan_expect_fail
	$(5) SCAN_NETLIST=$(2) SCAN_REPORT=$(3) SCAN_BUILD=$(SCAN_FAULTS)/$(1)/shift $(SCAN_SHIFT) > $(SCAN_FAULTS)/$(1).log 2>&1; test $$? -ne 0
	tail -n 1 $(SCAN_FAULTS)/$(1).log | grep "^SCAN FAIL: $(4)"
endef

scan-shift-fails:
	rm -rf $(SCAN_FAULTS)
	mkdir -p $(SCAN_FAULTS)/scan_input_moved $(SCAN_FAULTS)/report_short $(SCAN_FAULTS)/report_extra \
	    $(SCAN_FAULTS)/gate_closed $(SCAN_FAULTS)/bypass_off $(SCAN_FAULTS)/memory_enabled

	# Inputs and tools missing, and a run cut short
	$(call scan_expect_fail,no_netlist,$(SCAN_FAULTS)/no_netlist/6_final.v,$(SCAN_REPORT),missing file .*no_netlist/6_final.v)
	$(call scan_expect_fail,no_simulator,$(SCAN_NETLIST),$(SCAN_REPORT),.*no_simulator/iverilog is not installed,IVERILOG=$(SCAN_FAULTS)/no_simulator/iverilog)
	$(call scan_expect_fail,time_out,$(SCAN_NETLIST),$(SCAN_REPORT),chain trace timed out after 1 s,SCAN_TIME_LIMIT=1)

	# The report carries a line of no known form
	cp $(SCAN_REPORT) $(SCAN_FAULTS)/report_extra/scan_chains.rpt
	echo "total: 2833 flip-flops" >> $(SCAN_FAULTS)/report_extra/scan_chains.rpt
	$(call scan_expect_fail,report_extra,$(SCAN_NETLIST),$(SCAN_FAULTS)/report_extra/scan_chains.rpt,.*scan_chains.rpt: unparsed line [0-9]*: 'total)

	# The middle flip-flop of chain 3 takes the scan input of chain 5
	middle=$$(awk '/^chain 3:/ { start = NR } start && NR == start + 177 { print; exit }' $(SCAN_REPORT) | tr -d ' \\'); \
	    test -n "$$middle" && \
	    SCAN_SELECT="\\$$middle " SCAN_PIN=SCD SCAN_NET=scan_in_buffered_5 $(SCAN_REWIRE) \
	    $(SCAN_NETLIST) > $(SCAN_FAULTS)/scan_input_moved/6_final.v
	$(call scan_expect_fail,scan_input_moved,$(SCAN_FAULTS)/scan_input_moved/6_final.v,$(SCAN_REPORT),chain 3 after 176 flip-flops breaks)

	# The report leaves out one flip-flop of chain 2
	awk '/^chain 2:/ { print "chain 2: " $$3 - 1 " flip-flops"; start = NR; next } \
	    !(start && NR == start + 100) { print }' $(SCAN_REPORT) > $(SCAN_FAULTS)/report_short/scan_chains.rpt
	$(call scan_expect_fail,report_short,$(SCAN_NETLIST),$(SCAN_FAULTS)/report_short/scan_chains.rpt,chain 2: traced $$(awk '/^chain 2:/ { print $$3 }' $(SCAN_REPORT)) flip-flops)

	# The row-sum gate loses its test enable
	SCAN_SELECT='\u_front_end.u_row_gate.u_cell ' SCAN_PIN=SCE SCAN_NET="1'b0" $(SCAN_REWIRE) \
	    $(SCAN_NETLIST) > $(SCAN_FAULTS)/gate_closed/6_final.v
	$(call scan_expect_fail,gate_closed,$(SCAN_FAULTS)/gate_closed/6_final.v,$(SCAN_REPORT),[0-9] of 8 chains shifted wrongly)

	# The reset always comes through the synchronizer
	SCAN_SELECT='.A0(\u_reset_sync.stage_second )' SCAN_PIN=S SCAN_NET="1'b0" $(SCAN_REWIRE) \
	    $(SCAN_NETLIST) > $(SCAN_FAULTS)/bypass_off/6_final.v
	$(call scan_expect_fail,bypass_off,$(SCAN_FAULTS)/bypass_off/6_final.v,$(SCAN_REPORT),8 of 8 chains shifted wrongly)

	# The inverse table is enabled by scan_en
	SCAN_SELECT='\u_table.u_macro ' SCAN_PIN=A_MEN SCAN_NET=scan_en $(SCAN_REWIRE) \
	    $(SCAN_NETLIST) > $(SCAN_FAULTS)/memory_enabled/6_final.v
	$(call scan_expect_fail,memory_enabled,$(SCAN_FAULTS)/memory_enabled/6_final.v,$(SCAN_REPORT),a memory enable was high in shift)

	@echo "scan_shift.sh failed on every damaged copy, as it must"
