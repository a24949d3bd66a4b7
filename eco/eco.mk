# ==============================================================================
# eco.mk
# Release 1.1 engineering change on the release 1.0 block
# ==============================================================================

ECO_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_ROOT    := $(abspath $(ECO_DIR)/..)
ECO_SRC     ?= $(ECO_ROOT)/build/v1_1/src
ECO_PATCH    = $(ECO_DIR)/axis_threshold.patch
ECO_RESULTS  = $(FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/v1_1
ECO_OBJECTS  = $(FLOW_BUILD)/objects/ihp-sg13g2/nefyn_apd/v1_1
ECO_REPORTS  = $(FLOW_BUILD)/reports/ihp-sg13g2/nefyn_apd/v1_1
ECO_START    = $(FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/eco/6_final
ECO_CHAINS   = $(FLOW_BUILD)/reports/ihp-sg13g2/nefyn_apd/base/scan_chains.rpt
ECO_SCRIPTS  = $(ECO_DIR)/axis_threshold.tcl $(ECO_DIR)/axis_repair.tcl $(ECO_DIR)/cone_patch.py \
               $(FLOW_MK_DIR)/eco_extract.tcl

.PHONY: eco-source eco-synth eco-layout

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The release 1.0 sources are copied and patched, and the test cases are
# written again by the patched generator.
$(ECO_SRC)/.patched: $(ECO_PATCH) $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/model/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(ECO_ROOT)/model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SRC) && python3 model/gen_cases.py --output tests/cases
	touch $@

eco-source: $(ECO_SRC)/.patched

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference for equivalence
# ------------------------------------------------------------------------------

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/.patched $(FLOW_SYNTH_SCRIPTS)
	rm -f $(ECO_RESULTS)/1_*
	$(ORFS) FLOW_VARIANT=v1_1 VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" synth
	test -s $@

eco-synth: $(ECO_RESULTS)/1_2_yosys.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The patch is placed and routed on the judged release 1.0 database, which
# is then extracted and repaired once more, as the release 1.0 ECO is.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/1_2_yosys.v $(ECO_START).gds $(ECO_START).odb $(ECO_SCRIPTS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_OBJECTS)/cone.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_OBJECTS) $(ECO_REPORTS)
	$(PYTHON_EXE) $(ECO_DIR)/cone_patch.py --netlist $(ECO_RESULTS)/1_2_yosys.v \
	    --base $(FLOW_RESULTS)/1_2_yosys.v --prefix eco_gate_ --out $(ECO_OBJECTS)/cone.tcl
	cp $(ECO_START).odb $(ECO_RESULTS)/6_0_eco_input.odb
	cp $(dir $(ECO_START))6_1_fill.sdc $(ECO_RESULTS)/6_0_eco_input.sdc
	$(ORFS) FLOW_VARIANT=v1_1 ECO_CONE=$(ECO_OBJECTS)/cone.tcl ECO_CHAINS_IN=$(ECO_CHAINS) \
	    ECO_CHAINS_OUT=$(ECO_REPORTS)/scan_chains.rpt \
	    RUN_SCRIPT=$(ECO_DIR)/axis_threshold.tcl RUN_LOG_NAME_STEM=6_0_axis run
	test -s $(ECO_RESULTS)/6_0_axis_patch.odb
	$(ORFS) FLOW_VARIANT=v1_1 ECO_SOURCE=$(ECO_RESULTS)/6_0_axis_patch.odb \
	    RUN_SCRIPT=$(FLOW_MK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_axis_extract run
	$(ORFS) FLOW_VARIANT=v1_1 ECO_RELEASED=$(ECO_RESULTS)/6_0_eco_input.odb \
	    RUN_SCRIPT=$(ECO_DIR)/axis_repair.tcl RUN_LOG_NAME_STEM=6_0_axis_repair run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_0_eco_input.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=v1_1 do-6_report do-gds
	test -s $@

eco-layout: eco
	$(MAKE) -f $(FLOW_MK_DIR)/flow.mk -f $(ECO_DIR)/eco.mk $(ECO_RESULTS)/6_final.gds

# ------------------------------------------------------------------------------
# Model, testbench and sign-off of release 1.1
# ------------------------------------------------------------------------------

ECO_SIGNOFF           = signoff run signoff/nefyn_apd_1_1.toml
ECO_OWN_CHECKS_STATUS = $(ECO_ROOT)/build/own-checks-1_1.status

.PHONY: eco-model-test eco-bench eco-ci-signoff eco-mutants eco-bench-probes eco-bench-probes-fails final-scan-shift-1_1 reset-xcheck-1_1 \
        final-power-1_1 final-tm2-spacing-1_1 final-targets-1_1 handoff-1_1

eco-model-test: eco-source
	cd $(ECO_SRC) && python3 -m pytest -q model/test_model.py

eco-bench: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff-bench-1_1

eco-ci-signoff: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff-ci-1_1

eco-mutants: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,mutants --out build/signoff-mutants-1_1

# The probe bench runs from the patched copy, which gets a design file whose
# paths count from that copy. The runs there read the copy's cases, the
# bench's default folder, so the case folder is dropped from their arguments.
# The two damaged copies of the probe bench are made from the patched RTL.
ECO_PROBE_BUILD = $(ECO_ROOT)/build/bench-probe-1_1

$(ECO_SRC)/design.json: $(ECO_SRC)/.patched $(ECO_DIR)/design.json $(ECO_DIR)/eco.mk
	sed -e 's# +cases=build/v1_1/src/tests/cases##' -e 's#build/v1_1/src/##g' $(ECO_DIR)/design.json > $@
	! grep -q -e 'build/' -e '+cases' $@

eco-bench-probes: $(ECO_SRC)/design.json
	$(MAKE) bench-probes PROBE_ROOT=$(ECO_SRC) PROBE_BUILD=$(ECO_PROBE_BUILD)

eco-bench-probes-fails: $(ECO_SRC)/design.json
	$(MAKE) bench-probes-fails PROBE_ROOT=$(ECO_SRC) PROBE_BUILD=$(ECO_PROBE_BUILD)

# ------------------------------------------------------------------------------
# Project checks of the release 1.1 layout
# ------------------------------------------------------------------------------

final-scan-shift-1_1:
	$(MAKE) scan-shift scan-shift-fails SCAN_NETLIST=$(ECO_RESULTS)/6_final.v \
	    SCAN_REPORT=$(ECO_REPORTS)/scan_chains.rpt SCAN_BUILD=$(ECO_ROOT)/build/scan-1_1

reset-xcheck-1_1: eco-source
	bash scripts/reset_xcheck.sh build/xcheck-1_1 $(ECO_SRC)/rtl

final-power-1_1:
	$(MAKE) power-routed POWER_FINAL=$(ECO_RESULTS)/6_final POWER_BUILD=$(ECO_ROOT)/build/power-1_1

final-tm2-spacing-1_1:
	$(MAKE) tm2-spacing TM2_GDS=$(ECO_RESULTS)/6_final.gds TM2_BUILD=$(ECO_ROOT)/build/tm2-1_1

final-targets-1_1:
	$(FLOW_CHECK_TARGETS) --placed $(ECO_RESULTS)/6_final.odb

# The hand-off views of release 1.1 come from its judged database, with the
# verdict of its own sign-off run and the record of its project checks. The
# variant is passed rather than the source folder, so that the damaged copy
# with no flow build still loses its source.
handoff-1_1:
	$(MAKE) handoff handoff-fails HANDOFF_VARIANT=v1_1 HANDOFF_DIR=$(ECO_ROOT)/build/handoff-1_1 \
	    HANDOFF_SIGNOFF_REPORT=$(ECO_ROOT)/build/signoff/nefyn_apd_1_1/report.json \
	    OWN_CHECKS_STATUS=$(ECO_OWN_CHECKS_STATUS)
