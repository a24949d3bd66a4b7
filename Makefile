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
include scripts/antenna.mk
include tb/probes.mk
include eco/eco.mk
include flow/releases.mk
include flow/v1_2/flow.mk
include flow/v1_2/release.mk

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

# Release 1.2 is covered in full: its testbench with coverage and mutants,
# and its flow through placement with the flow's gates, the target check and
# sign-off's early run, the two long parts side by side. Releases 1.0 and 1.1
# are frozen, and their inputs are held to the digests of their release.
test: release-inputs release-inputs-fails model-test eco-model-test power-estimate-check tm2-spacing-fails \
      antenna-strict-fails reset-xcheck-1_2 power-patch-equiv
	status=0; \
	$(MAKE) ci-flow-1_2 > build/ci-flow-1_2.log 2>&1 & flow=$$!; \
	$(MAKE) ci-signoff-1_2 bench-probes-1_2 || status=1; \
	if wait $$flow; then tail -n 5 build/ci-flow-1_2.log; else status=1; cat build/ci-flow-1_2.log; fi; \
	exit $$status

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
# Inputs of releases 1.0 and 1.1
# ------------------------------------------------------------------------------

.PHONY: release-inputs release-inputs-fails release-inputs-manifest

release-inputs:
	python3 scripts/release_inputs.py --check

# A copy of the project with one RTL line added must fail, and so must one
# whose pin order swaps two rows. A copy with a sentence added to the
# interface definition outside its pin order must pass.
RELEASE_INPUTS_FAULT = build/release-inputs-fault

release-inputs-fails:
	rm -rf $(RELEASE_INPUTS_FAULT) && mkdir -p $(RELEASE_INPUTS_FAULT)/rtl_line $(RELEASE_INPUTS_FAULT)/pin_order \
	    $(RELEASE_INPUTS_FAULT)/prose
	for copy in rtl_line pin_order prose; do \
	    cp -r design.json rtl model tests tb constraints doc flow eco scripts signoff $(RELEASE_INPUTS_FAULT)/$$copy/; \
	done
	echo "// changed" >> $(RELEASE_INPUTS_FAULT)/rtl_line/rtl/apd_record.sv
	! python3 scripts/release_inputs.py --check --root $(RELEASE_INPUTS_FAULT)/rtl_line
	sed -i -e 's/^0      0      pix_valid       input      Pixels$$/0      0      pix_sof         input      Pixels/' \
	    -e 's/^1      1      pix_sof         input      Pixels$$/1      1      pix_valid       input      Pixels/' \
	    $(RELEASE_INPUTS_FAULT)/pin_order/doc/interface.rst
	! cmp -s doc/interface.rst $(RELEASE_INPUTS_FAULT)/pin_order/doc/interface.rst
	! python3 scripts/release_inputs.py --check --root $(RELEASE_INPUTS_FAULT)/pin_order \
	    > $(RELEASE_INPUTS_FAULT)/pin_order.log 2>&1
	grep "^changed  doc/interface.rst (section Pin order)$$" $(RELEASE_INPUTS_FAULT)/pin_order.log
	sed -i 's/^\(Every port is synchronous to ``clk`` except ``rst_n``.\)/\1 Added sentence./' \
	    $(RELEASE_INPUTS_FAULT)/prose/doc/interface.rst
	! cmp -s doc/interface.rst $(RELEASE_INPUTS_FAULT)/prose/doc/interface.rst
	python3 scripts/release_inputs.py --check --root $(RELEASE_INPUTS_FAULT)/prose

release-inputs-manifest:
	python3 scripts/release_inputs.py --write
