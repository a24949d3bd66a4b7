# ==============================================================================
# Makefile
# Build, test and sign-off targets of nefyn_apd
# ==============================================================================

NUM_CORES ?= 8
SIGNOFF    = signoff run signoff/nefyn_apd.toml

include flow/flow.mk
include scripts/power.mk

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

.PHONY: bench mutants coverage

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff-coverage

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: test power-estimate-check

power-estimate-check:
	python3 scripts/power_estimate.py --check doc/specification.rst

test: model-test power-estimate-check reset-xcheck reset-xcheck-fails mutants ci-flow

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

.PHONY: signoff

signoff: finish
	$(SIGNOFF)

# ------------------------------------------------------------------------------
# Layout picture of a stage (STAGE = 3_place or 6_final)
# ------------------------------------------------------------------------------

STAGE ?= 3_place

.PHONY: layout-image

layout-image:
	LAYOUT_ODB=$(FLOW_RESULTS)/$(STAGE).odb LAYOUT_BOXES=$(FLOW_BUILD)/$(STAGE)_boxes.txt \
	    openroad -no_init -exit flow/layout_boxes.tcl
	$(PYTHON_EXE) flow/layout_image.py --boxes $(FLOW_BUILD)/$(STAGE)_boxes.txt --png runs/$(STAGE).png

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
