# ==============================================================================
# Makefile
# Build, test and sign-off targets of nefyn_apd
# ==============================================================================

NUM_CORES ?= 8
SIGNOFF    = signoff run signoff/nefyn_apd.toml

include flow/flow.mk
include flow/handoff.mk
include scripts/power.mk
include scripts/scan.mk
include scripts/tm2.mk
include tb/probes.mk
include eco/eco.mk

.DEFAULT_GOAL := test

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------

.PHONY: cases model-test

cases:
	python3 model/gen_cases.py

model-test:
	python3 -m pytest -q model/test_model.py

# ------------------------------------------------------------------------------
# Testbench and mutants
# ------------------------------------------------------------------------------

.PHONY: bench mutants coverage ci-signoff

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

ci-signoff:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: test power-estimate-check

power-estimate-check:
	python3 scripts/power_estimate.py --check doc/specification.rst

test: model-test power-estimate-check reset-xcheck reset-xcheck-fails tm2-spacing-fails bench-probes bench-probes-fails \
      ci-signoff ci-flow power-estimate-fails eco-model-test eco-ci-signoff eco-bench-probes

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff signoff-run own-checks final-scan-shift final-power final-tm2-spacing final-targets

# Both releases are judged. The sign-off command runs on release 1.0 and on
# the release 1.1 ECO side by side, the project's own checks run on both
# layouts, and the hand-off views of each are built from its judged
# database. The commands and checks all run, whatever fails, and the target
# fails if any of them does.
SIGNOFF_LAYOUT = $(FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/eco/6_final

# Each project check's result is recorded beside the hash of the database
# that it judged, and the hand-off manifest reads that record.
OWN_CHECKS     = final-scan-shift reset-xcheck final-power final-tm2-spacing final-targets
OWN_CHECKS_1_1 = final-scan-shift-1_1 reset-xcheck-1_1 final-power-1_1 final-tm2-spacing-1_1 final-targets-1_1

# $(1) checks, $(2) judged layout, $(3) record
define own_checks_record
	echo "database $$(sha256sum $(2).odb | cut -d' ' -f1)" > $(3).part; \
	for check in $(1); do \
	    if $(MAKE) $$check; then result=pass; else result=fail; status=1; fi; \
	    echo "$$check $$result" >> $(3).part; \
	done; \
	mv $(3).part $(3)
endef

signoff: eco-layout
	status=0; \
	$(MAKE) signoff-run-1_1 > build/signoff-1_1.log 2>&1 & release_1_1=$$!; \
	$(MAKE) signoff-run || status=1; \
	wait $$release_1_1 || status=1; \
	echo "Release 1.1 sign-off:"; tail -n 3 build/signoff-1_1.log; \
	$(call own_checks_record,$(OWN_CHECKS),$(SIGNOFF_LAYOUT),$(OWN_CHECKS_STATUS)); \
	$(call own_checks_record,$(OWN_CHECKS_1_1),$(ECO_RESULTS)/6_final,$(ECO_OWN_CHECKS_STATUS)); \
	$(MAKE) handoff handoff-fails || status=1; \
	$(MAKE) handoff-1_1 || status=1; \
	$(MAKE) eco-bench-probes eco-bench-probes-fails || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) -j $(NUM_CORES)

signoff-run-1_1: eco-source
	$(ECO_SIGNOFF) -j $(NUM_CORES)

own-checks: $(OWN_CHECKS)

final-scan-shift:
	$(MAKE) scan-shift scan-shift-fails SCAN_NETLIST=$(SIGNOFF_LAYOUT).v \
	    SCAN_REPORT=$(FLOW_BUILD)/reports/ihp-sg13g2/nefyn_apd/base/scan_chains.rpt

final-power:
	$(MAKE) power-routed POWER_FINAL=$(SIGNOFF_LAYOUT)

final-tm2-spacing:
	$(MAKE) tm2-spacing TM2_GDS=$(SIGNOFF_LAYOUT).gds

final-targets:
	$(FLOW_CHECK_TARGETS) --placed $(SIGNOFF_LAYOUT).odb

# ------------------------------------------------------------------------------
# Layout picture of a stage (STAGE = 3_place or 6_final, VARIANT = base or eco)
# ------------------------------------------------------------------------------

STAGE   ?= 3_place
VARIANT ?= base

.PHONY: layout-image layout-image-1_1

layout-image:
	LAYOUT_ODB=$(FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/$(VARIANT)/$(STAGE).odb \
	    LAYOUT_BOXES=$(FLOW_BUILD)/$(VARIANT)_$(STAGE)_boxes.txt \
	    openroad -no_init -exit flow/layout_boxes.tcl
	$(PYTHON_EXE) flow/layout_image.py --boxes $(FLOW_BUILD)/$(VARIANT)_$(STAGE)_boxes.txt --png runs/$(STAGE).png

# The release 1.1 layout, with the cells that its ECO added in orange
ECO_CELLS = ^(eco_|u_config\.(threshold_y|target_threshold_y|u_threshold_y_gate)|u_front_end\.threshold_y_bank|u_decoder\.threshold_y)

layout-image-1_1:
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_BOXES=$(FLOW_BUILD)/v1_1_6_final_boxes.txt LAYOUT_MARK='$(ECO_CELLS)' \
	    openroad -no_init -exit flow/layout_boxes.tcl
	$(PYTHON_EXE) flow/layout_image.py --boxes $(FLOW_BUILD)/v1_1_6_final_boxes.txt --png runs/6_final_1_1.png

# ------------------------------------------------------------------------------
# Four-state reset simulation
# ------------------------------------------------------------------------------

.PHONY: reset-xcheck reset-xcheck-fails

reset-xcheck:
	bash scripts/reset_xcheck.sh build/xcheck

# A copy of the RTL whose record-valid flop loses its reset must fail.
reset-xcheck-fails:
	rm -rf build/xcheck-fault && mkdir -p build/xcheck-fault && cp -r rtl build/xcheck-fault/rtl
	sed -i '47s/res_valid <= 1.b0;/res_valid <= res_valid;/' build/xcheck-fault/rtl/apd_record.sv
	sed -n 47p build/xcheck-fault/rtl/apd_record.sv | grep -q "res_valid <= res_valid;"
	! bash scripts/reset_xcheck.sh build/xcheck-fault build/xcheck-fault/rtl
