# ==============================================================================
# release.mk
# Repair, checks, hand-off and sign-off of release 1.2
# ==============================================================================

SIGNOFF_1_2         = signoff run signoff/nefyn_apd_1_2.toml
V1_2_ECO_RESULTS    = $(FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/v1_2_eco
V1_2_LAYOUT         = $(V1_2_ECO_RESULTS)/6_final
V1_2_OWN_CHECKS     = final-scan-shift-1_2 reset-xcheck-1_2 final-power-1_2 final-tm2-spacing-1_2 final-antenna-1_2 \
                      final-targets-1_2 spare-cells-1_2 power-patch-equiv
V1_2_STATUS         = $(FLOW_ROOT)/build/own-checks-1_2.status
V1_2_FAULTS         = $(FLOW_BUILD)/faults-1_2
V1_2_CHECK_TARGETS  = openroad -python -no_splash -exit $(RELEASE_1_2_DIR)/check_targets.py \
                      --floorplan $(V1_2_RESULTS)/2_floorplan.odb \
                      --config $(RELEASE_1_2_DIR)/config.mk --pins $(FLOW_ROOT)/doc/interface.rst
HANDOFF_DIR_1_2    ?= $(FLOW_ROOT)/build/handoff-1_2

.PHONY: power-patch-equiv bench-probes-1_2 bench-probes-1_2-fails
.PHONY: v1_2-layout signoff signoff-run-1_2 own-checks-1_2 $(V1_2_OWN_CHECKS) handoff-1_2 \
        check-targets-1_2 check-targets-1_2-fails flow-gates-1_2-fail ci-flow-1_2 ci-signoff-1_2 abstract-pins-1_2 abstract-pins-1_2-fails

# ------------------------------------------------------------------------------
# Repair on the routed block
# ------------------------------------------------------------------------------

# The routed block is extracted at each corner, repaired as release 1.0's
# is, and sized down where setup has slack to spare, as a flow variant of its
# own.
$(V1_2_LAYOUT).gds: $(V1_2_RESULTS)/6_final.odb $(V1_2_RESULTS)/6_final.gds $(FLOW_MK_DIR)/eco_extract.tcl $(RELEASE_1_2_DIR)/eco.tcl
	rm -rf $(V1_2_ECO_RESULTS)
	mkdir -p $(V1_2_ECO_RESULTS)
	cp $(V1_2_RESULTS)/6_final.odb $(V1_2_ECO_RESULTS)/6_0_eco_input.odb
	cp $(V1_2_RESULTS)/6_final.sdc $(V1_2_ECO_RESULTS)/6_0_eco_input.sdc
	$(ORFS_1_2) FLOW_VARIANT=v1_2_eco ECO_SOURCE=$(V1_2_ECO_RESULTS)/6_0_eco_input.odb \
	    RUN_SCRIPT=$(FLOW_MK_DIR)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract run
	$(ORFS_1_2) FLOW_VARIANT=v1_2_eco RUN_SCRIPT=$(RELEASE_1_2_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(V1_2_ECO_RESULTS)/6_1_fill.odb
	cp $(V1_2_ECO_RESULTS)/6_0_eco_input.sdc $(V1_2_ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_1_2) FLOW_VARIANT=v1_2_eco do-6_report do-gds
	test -s $@

v1_2-layout: v1_2-finish
	$(MAKE) $(V1_2_LAYOUT).gds

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The sign-off command, the project's checks and the hand-off all run,
# whatever fails, and the target fails if any of them does.
signoff: v1_2-layout
	status=0; \
	$(MAKE) signoff-run-1_2 || status=1; \
	$(call own_checks_record,$(V1_2_OWN_CHECKS),$(V1_2_LAYOUT),$(V1_2_STATUS)); \
	$(MAKE) handoff-1_2 || status=1; \
	$(MAKE) bench-probes-1_2 bench-probes-1_2-fails || status=1; \
	exit $$status

signoff-run-1_2: release-source-1_2
	$(SIGNOFF_1_2) -j $(NUM_CORES)

own-checks-1_2: $(V1_2_OWN_CHECKS)

# The scan shift runs on the final netlist less its spare cells, which stand
# outside the chains. A copy in which a spare's tie reaches another cell must
# stop the stripping.
V1_2_SCAN_BUILD = $(FLOW_ROOT)/build/scan-1_2

final-scan-shift-1_2:
	mkdir -p $(V1_2_SCAN_BUILD)
	python3 $(RELEASE_1_2_DIR)/strip_spares.py --netlist $(V1_2_LAYOUT).v --out $(V1_2_SCAN_BUILD)/6_final.v
	sed 's/^endmodule/ sg13g2_buf_1 shared_tie_load (.A(spare_nand2_0_lo));\nendmodule/' $(V1_2_LAYOUT).v \
	    > $(V1_2_SCAN_BUILD)/shared_tie.v
	! cmp -s $(V1_2_LAYOUT).v $(V1_2_SCAN_BUILD)/shared_tie.v
	! python3 $(RELEASE_1_2_DIR)/strip_spares.py --netlist $(V1_2_SCAN_BUILD)/shared_tie.v \
	    --out $(V1_2_SCAN_BUILD)/shared_tie_stripped.v > $(V1_2_SCAN_BUILD)/shared_tie.log 2>&1
	grep "spare nets reach other cells" $(V1_2_SCAN_BUILD)/shared_tie.log
	$(MAKE) scan-shift scan-shift-fails SCAN_NETLIST=$(V1_2_SCAN_BUILD)/6_final.v \
	    SCAN_REPORT=$(V1_2_REPORTS)/scan_chains.rpt SCAN_BUILD=$(V1_2_SCAN_BUILD)

reset-xcheck-1_2: release-source-1_2
	bash scripts/reset_xcheck.sh build/xcheck-1_2 $(V1_2_SRC)/rtl

# The report of release 1.2 leaves the spare flip-flops out of the gated share,
# and judges standard-cell power at full load and at idle against the limits
# of the change plan's targets table (section 1), read from that table. A row
# that is missing, or there twice, gives no single number, and the report
# then stops.
V1_2_PLAN           = $(FLOW_ROOT)/doc/release_1_2.rst
v1_2_plan_limit     = $(shell sed -n 's/^Standard-cell power, $(1)  .*  at most \([0-9.]*\) mW *$$/\1/p' $(V1_2_PLAN))
V1_2_POWER_BUILD    = $(FLOW_ROOT)/build/power-1_2
V1_2_POWER_REPORT   = openroad -no_init -no_splash -threads 4 -exit $(RELEASE_1_2_DIR)/power_report.tcl
V1_2_POWER_FAULTS   = $(V1_2_POWER_BUILD)/faults-limits

.PHONY: final-power-1_2-fails

final-power-1_2:
	POWER_FULL_LIMIT_MW="$(call v1_2_plan_limit,full load)" POWER_IDLE_LIMIT_MW="$(call v1_2_plan_limit,idle)" \
	    $(MAKE) power-routed POWER_FINAL=$(V1_2_LAYOUT) POWER_BUILD=$(V1_2_POWER_BUILD) POWER_REPORT="$(V1_2_POWER_REPORT)"
	$(MAKE) final-power-1_2-fails

# With each limit set 0.01 mW below the figure that the report has just
# measured, both rows must be missed and the report must stop.
final-power-1_2-fails:
	rm -rf $(V1_2_POWER_FAULTS) && mkdir -p $(V1_2_POWER_FAULTS)
	for run in workload idle half_rate; do ln -s $(V1_2_POWER_BUILD)/gate/$$run.saif $(V1_2_POWER_FAULTS)/$$run.saif; done
	full=$$(awk '/^Standard-cell power, full load / { printf "%.3f", $$5 - 0.01 }' $(V1_2_POWER_BUILD)/routed/power_summary.txt); \
	idle=$$(awk '/^Standard-cell power, idle / { printf "%.3f", $$4 - 0.01 }' $(V1_2_POWER_BUILD)/routed/power_summary.txt); \
	echo "limits below the measured figures: full load $$full mW, idle $$idle mW"; \
	POWER_FULL_LIMIT_MW=$$full POWER_IDLE_LIMIT_MW=$$idle POWER_ACTIVITY=gate POWER_BUILD=$(V1_2_POWER_FAULTS) \
	    POWER_ODB=$(V1_2_LAYOUT).odb POWER_SPEF=$(V1_2_LAYOUT).spef \
	    $(V1_2_POWER_REPORT) > $(V1_2_POWER_FAULTS)/power_report.log 2>&1; test $$? -ne 0
	grep "^Standard-cell power, full load .* MISSED$$" $(V1_2_POWER_FAULTS)/power_report.log
	grep "^Standard-cell power, idle .* MISSED$$" $(V1_2_POWER_FAULTS)/power_report.log
	grep "^POWER FAIL: 2 power target(s) missed$$" $(V1_2_POWER_FAULTS)/power_report.log
	@echo "The release 1.2 power report stopped on both limits set below its figures, as it must"

final-tm2-spacing-1_2:
	$(MAKE) tm2-spacing TM2_GDS=$(V1_2_LAYOUT).gds TM2_BUILD=$(FLOW_ROOT)/build/tm2-1_2

# The strict antenna deck reads the metal and gates inside the SRAMs, which
# sign-off's antenna check does not see.
final-antenna-1_2:
	$(MAKE) antenna-strict antenna-strict-fails ANTENNA_GDS=$(V1_2_LAYOUT).gds \
	    ANTENNA_BUILD=$(FLOW_ROOT)/build/antenna-1_2 ANTENNA_THREADS=$(NUM_CORES)

final-targets-1_2:
	$(V1_2_CHECK_TARGETS) --placed $(V1_2_LAYOUT).odb

# A copy whose first spare NAND takes an input from a register must fail.
define spare_damage
read_db $(V1_2_LAYOUT).odb
set block [ord::get_db_block]
set spare [$$block findInst spare_nand2_0]
$$spare setDoNotTouch 0
set net [[[$$block findInst {u_front_end.pixel_valid$$_DFF_PN0_}] findITerm Q] getNet]
[$$spare findITerm A] disconnect
[$$spare findITerm A] connect $$net
write_db $(V1_2_FAULTS)/spare_damaged.odb
endef

spare-cells-1_2: | $(V1_2_FAULTS)
	SPARES_ODB=$(V1_2_LAYOUT).odb openroad -no_init -no_splash -exit $(RELEASE_1_2_DIR)/hooks/spare_cells_check.tcl
	$(file >$(V1_2_FAULTS)/spare_damage.tcl,$(spare_damage))
	openroad -no_init -no_splash -exit $(V1_2_FAULTS)/spare_damage.tcl > $(V1_2_FAULTS)/spare_damage.log 2>&1
	SPARES_ODB=$(V1_2_FAULTS)/spare_damaged.odb openroad -no_init -no_splash -exit \
	    $(RELEASE_1_2_DIR)/hooks/spare_cells_check.tcl > $(V1_2_FAULTS)/spare_damaged.log 2>&1; test $$? -ne 0
	grep "spare_nand2_0/A shares\|spare_nand2_0/A is on" $(V1_2_FAULTS)/spare_damaged.log
	@echo "The spare check failed on the damaged copy, as it must"

# ------------------------------------------------------------------------------
# Clock-gating patch against release 1.1
# ------------------------------------------------------------------------------

# Each module that the patch changes is proved equal to its release 1.1 form,
# register by register, with the clock gates taken as load enables. A copy
# whose event gate no longer follows its events must fail the proof.
V1_2_EQUIV = $(FLOW_ROOT)/build/equiv-1_2

power-patch-equiv: release-source-1_2
	PROVE_BASE=$(ECO_SRC) PROVE_SOURCE=$(V1_2_SRC) PROVE_WORK=$(V1_2_EQUIV)/proof \
	    bash $(RELEASE_1_2_DIR)/equiv/prove.sh
	rm -rf $(V1_2_EQUIV)/no_follow && mkdir -p $(V1_2_EQUIV)/no_follow
	cp -r $(V1_2_SRC)/rtl $(V1_2_EQUIV)/no_follow/rtl
	sed -i 's/^\(  *\)| event_follow;$$/\1| 1'"'"'b0;/' $(V1_2_EQUIV)/no_follow/rtl/apd_front_end.sv
	! cmp -s $(V1_2_SRC)/rtl/apd_front_end.sv $(V1_2_EQUIV)/no_follow/rtl/apd_front_end.sv
	! PROVE_BASE=$(ECO_SRC) PROVE_SOURCE=$(V1_2_EQUIV)/no_follow PROVE_WORK=$(V1_2_EQUIV)/no_follow/proof \
	    bash $(RELEASE_1_2_DIR)/equiv/prove.sh > $(V1_2_EQUIV)/no_follow.log 2>&1
	grep "prove: apd_front_end FAIL" $(V1_2_EQUIV)/no_follow.log
	@echo "The proof failed on the gate without its follow-up cycle, as it must"

# ------------------------------------------------------------------------------
# Probe bench on the release 1.2 sources
# ------------------------------------------------------------------------------

V1_2_PROBE_BUILD = $(FLOW_ROOT)/build/bench-probe-1_2

$(V1_2_SRC)/design.json: $(V1_2_SRC)/.patched $(RELEASE_1_2_DIR)/design.json
	sed -e 's# +cases=build/v1_2/src/tests/cases##' -e 's#build/v1_2/src/##g' $(RELEASE_1_2_DIR)/design.json > $@
	! grep -q -e 'build/' -e '+cases' $@

bench-probes-1_2: $(V1_2_SRC)/design.json
	$(MAKE) bench-probes PROBE_ROOT=$(V1_2_SRC) PROBE_BUILD=$(V1_2_PROBE_BUILD)

bench-probes-1_2-fails: $(V1_2_SRC)/design.json
	$(MAKE) bench-probes-fails PROBE_ROOT=$(V1_2_SRC) PROBE_BUILD=$(V1_2_PROBE_BUILD)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

handoff-1_2:
	status=0; \
	$(MAKE) handoff handoff-fails HANDOFF_VARIANT=v1_2_eco HANDOFF_DIR=$(HANDOFF_DIR_1_2) \
	    HANDOFF_SIGNOFF_REPORT=$(FLOW_ROOT)/build/signoff/nefyn_apd_1_2/report.json \
	    OWN_CHECKS_STATUS=$(V1_2_STATUS) || status=1; \
	$(MAKE) abstract-pins-1_2-fails || status=1; \
	exit $$status

# The abstract keeps the outline, pin shapes and pin order of release 1.1,
# listed in signoff/abstract_1_1.pins, so that the chip takes release 1.2 as
# a drop-in. Obstructions may differ.
ABSTRACT_LEF_1_2    = $(HANDOFF_DIR_1_2)/nefyn_apd.lef
ABSTRACT_ORDER_1_2  = $(HANDOFF_DIR_1_2)/nefyn_apd.pin_order
ABSTRACT_REFERENCE  = signoff/abstract_1_1.pins
ABSTRACT_FAULTS    ?= build/abstract-fault
ABSTRACT_PINS       = python3 scripts/abstract_pins.py

abstract-pins-1_2:
	$(ABSTRACT_PINS) --check $(ABSTRACT_LEF_1_2) --pin-order $(ABSTRACT_ORDER_1_2) --reference $(ABSTRACT_REFERENCE)

# $(1) abstract, $(2) pin order, $(3) case, $(4) exit status, $(5) line expected in the log
define abstract_pins_fault
	$(ABSTRACT_PINS) --check $(1) --pin-order $(2) --reference $(ABSTRACT_REFERENCE) > $(ABSTRACT_FAULTS)/$(3).log 2>&1; \
	    test $$? -eq $(4) || { cat $(ABSTRACT_FAULTS)/$(3).log >&2; echo "$(3): exit $(4) expected" >&2; exit 1; }
	grep -F "$(5)" $(ABSTRACT_FAULTS)/$(3).log
	grep "^FAIL: " $(ABSTRACT_FAULTS)/$(3).log
endef

# Each damaged copy must stop the check with exit 1 and name its fault, and an
# abstract that cannot be read or parsed must give exit 2. The cmp lines make
# sure that each edit took effect.
abstract-pins-1_2-fails: abstract-pins-1_2
	rm -rf $(ABSTRACT_FAULTS) && mkdir -p $(ABSTRACT_FAULTS)
	awk '/^  PIN pix_sof$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.48); \
	    $$4 = sprintf("%.3f", $$4 + 0.48); pin = 0 } { print }' $(ABSTRACT_LEF_1_2) > $(ABSTRACT_FAULTS)/moved_pin.lef
	! cmp -s $(ABSTRACT_LEF_1_2) $(ABSTRACT_FAULTS)/moved_pin.lef
	$(call abstract_pins_fault,$(ABSTRACT_FAULTS)/moved_pin.lef,$(ABSTRACT_ORDER_1_2),moved_pin,1,pin pix_sof shape moved: Metal4)
	sed '/^  PIN pix_valid$$/,/^  END pix_valid$$/d' $(ABSTRACT_LEF_1_2) > $(ABSTRACT_FAULTS)/no_pin.lef
	! cmp -s $(ABSTRACT_LEF_1_2) $(ABSTRACT_FAULTS)/no_pin.lef
	$(call abstract_pins_fault,$(ABSTRACT_FAULTS)/no_pin.lef,$(ABSTRACT_ORDER_1_2),no_pin,1,pin missing: pix_valid)
	awk '$$1 == "SIZE" { $$4 = sprintf("%.3f", $$4 + 3.78) } { print }' $(ABSTRACT_LEF_1_2) > $(ABSTRACT_FAULTS)/size.lef
	! cmp -s $(ABSTRACT_LEF_1_2) $(ABSTRACT_FAULTS)/size.lef
	$(call abstract_pins_fault,$(ABSTRACT_FAULTS)/size.lef,$(ABSTRACT_ORDER_1_2),size,1,size: )
	awk '!/^#/ && ++row == 1 { held = $$0; next } { print } row == 2 && held != "" { print held; held = "" }' \
	    $(ABSTRACT_ORDER_1_2) > $(ABSTRACT_FAULTS)/swapped.pin_order
	! cmp -s $(ABSTRACT_ORDER_1_2) $(ABSTRACT_FAULTS)/swapped.pin_order
	$(call abstract_pins_fault,$(ABSTRACT_LEF_1_2),$(ABSTRACT_FAULTS)/swapped.pin_order,swapped,1,order position 0: pix_valid)
	$(call abstract_pins_fault,$(ABSTRACT_FAULTS)/missing.lef,$(ABSTRACT_ORDER_1_2),missing,2,cannot read)
	sed '/^  PIN pix_sof$$/,/^  END pix_sof$$/ s/RECT /RECTANGLE /' $(ABSTRACT_LEF_1_2) > $(ABSTRACT_FAULTS)/garbled.lef
	! cmp -s $(ABSTRACT_LEF_1_2) $(ABSTRACT_FAULTS)/garbled.lef
	$(call abstract_pins_fault,$(ABSTRACT_FAULTS)/garbled.lef,$(ABSTRACT_ORDER_1_2),garbled,2,unexpected line in a PORT of pin pix_sof)
	@echo "The abstract pins check stopped on every damaged copy, as it must"

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-signoff-1_2: release-source-1_2
	$(SIGNOFF_1_2) --only lock,design,bench,coverage,mutants --out build/signoff-ci-1_2

check-targets-1_2:
	$(V1_2_CHECK_TARGETS) --placed $(V1_2_PLACED)

# Damaged copies of the placed release 1.2 design, each of which must fail the
# target check, and a netlist grown past the fill limit, which must stop the
# floorplan.
check-targets-1_2-fails:
	$(MAKE) check-targets-fails PLACED_ODB=$(V1_2_PLACED) FLOW_RESULTS=$(V1_2_RESULTS) FLOW_FAULTS=$(V1_2_FAULTS)/targets \
	    FLOW_CHECK_TARGETS="$(V1_2_CHECK_TARGETS)" FLOW_MK_DIR=$(RELEASE_1_2_DIR)

# Release 1.2's own constraint gate leaves out only the spare flip-flops, so
# an output without a delay must still stop it.
define unconstrained_gate_1_2
set ::env(REPORTS_DIR) $(V1_2_FAULTS)
read_db $(V1_2_PLACED)
foreach lib {$(FLOW_SLOW_LIBS)} { read_liberty $$lib }
read_sdc $(V1_2_FAULTS)/unconstrained.sdc
source $(RELEASE_1_2_DIR)/hooks/place_check.tcl
endef

$(V1_2_FAULTS):
	mkdir -p $@

flow-gates-1_2-fail: | $(V1_2_FAULTS)
	$(MAKE) flow-gates-fail PLACED_ODB=$(V1_2_PLACED) FLOW_RESULTS=$(V1_2_RESULTS) FLOW_OBJECTS=$(V1_2_OBJECTS) \
	    FLOW_FAULTS=$(V1_2_FAULTS)/gates
	$(file >$(V1_2_FAULTS)/unconstrained_gate_1_2.tcl,$(unconstrained_gate_1_2))
	grep -v 'scan_outputs$$' $(FLOW_MK_DIR)/nefyn_apd.sdc > $(V1_2_FAULTS)/unconstrained.sdc
	openroad -no_init -exit $(V1_2_FAULTS)/unconstrained_gate_1_2.tcl > $(V1_2_FAULTS)/unconstrained_gate_1_2.log 2>&1; test $$? -ne 0
	grep "FLW-0751" $(V1_2_FAULTS)/unconstrained_gate_1_2.log
	grep "scan_out" $(V1_2_FAULTS)/unconstrained_gate_1_2.log

ci-flow-1_2: v1_2-place
	$(MAKE) check-targets-1_2 check-targets-1_2-fails flow-gates-1_2-fail
	cd $(FLOW_ROOT) && signoff run signoff/nefyn_apd_1_2.toml --early $(V1_2_PLACED)

# ------------------------------------------------------------------------------
# Flow against sign-off
# ------------------------------------------------------------------------------

# Worst slack by path class of release 1.2's route before repair, from the
# flow's global-route estimate and from sign-off's timing of the routed layout.
CLASS_DIR_1_2     = $(FLOW_BUILD)/correlation-1_2
CLASS_SIGNOFF_1_2 = $(CLASS_DIR_1_2)/signoff

.PHONY: flow-correlation-1_2

flow-correlation-1_2:
	mkdir -p $(CLASS_DIR_1_2)
	cd $(FLOW_ROOT) && $(SIGNOFF_1_2) --only timing -D flow_build=$(FLOW_BUILD) -D variant=v1_2 \
	    --out $(CLASS_SIGNOFF_1_2) > $(CLASS_DIR_1_2)/signoff.log 2>&1 || true
	test -s $(CLASS_SIGNOFF_1_2)/parasitics/slow_1p08V_125C.spef
	CLASS_ODB=$(V1_2_RESULTS)/6_final.odb CLASS_SDC=$(V1_2_RESULTS)/6_final.sdc CLASS_PARASITICS=spef \
	    CLASS_SPEF_SLOW=$(CLASS_SIGNOFF_1_2)/parasitics/slow_1p08V_125C.spef \
	    CLASS_SPEF_FAST=$(CLASS_SIGNOFF_1_2)/parasitics/fast_1p32V_m40C.spef \
	    CLASS_TABLE=$(CLASS_DIR_1_2)/signoff.tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(CLASS_RUN) > $(CLASS_DIR_1_2)/signoff_classes.log 2>&1
	CLASS_ODB=$(V1_2_RESULTS)/5_1_grt.odb CLASS_SDC=$(V1_2_RESULTS)/5_1_grt.sdc CLASS_PARASITICS=global_routing \
	    CLASS_RC=$(FLOW_MK_DIR)/hooks/layer_rc.tcl CLASS_REFERENCE=$(CLASS_DIR_1_2)/signoff.tsv \
	    CLASS_TABLE=$(CLASS_DIR_1_2)/global_route.tsv PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	    $(CLASS_RUN) > $(CLASS_DIR_1_2)/global_route.log 2>&1
	sed -n '/^Worst slack by class/,$$p' $(CLASS_DIR_1_2)/global_route.log

# ------------------------------------------------------------------------------
# Repeatability
# ------------------------------------------------------------------------------

# Two builds of one commit at one thread count, on one machine, must give the
# same stage files. COMPARE_BUILD names the other build's flow folder.
COMPARE_BUILD ?=
COMPARE_FAULTS = $(FLOW_BUILD)/faults-compare

.PHONY: compare-builds-1_2 compare-builds-1_2-fails

compare-builds-1_2:
	test -n "$(COMPARE_BUILD)"
	python3 scripts/compare_builds.py $(V1_2_RESULTS) $(COMPARE_BUILD)/results/ihp-sg13g2/nefyn_apd/v1_2
	python3 scripts/compare_builds.py $(V1_2_ECO_RESULTS) $(COMPARE_BUILD)/results/ihp-sg13g2/nefyn_apd/v1_2_eco

# A copy of the placed database with one byte changed must be found, and so
# must a synthesized netlist with one cell's type changed, while a netlist
# whose source paths name another build folder must compare the same.
compare-builds-1_2-fails:
	rm -rf $(COMPARE_FAULTS) && mkdir -p $(COMPARE_FAULTS)/first $(COMPARE_FAULTS)/second
	cp $(V1_2_RESULTS)/3_place.odb $(V1_2_RESULTS)/3_place.sdc $(COMPARE_FAULTS)/first/
	cp $(V1_2_RESULTS)/3_place.odb $(V1_2_RESULTS)/3_place.sdc $(COMPARE_FAULTS)/second/
	printf 'x' | dd of=$(COMPARE_FAULTS)/second/3_place.odb bs=1 seek=1000 conv=notrunc status=none
	! python3 scripts/compare_builds.py $(COMPARE_FAULTS)/first $(COMPARE_FAULTS)/second > $(COMPARE_FAULTS)/compare.log
	grep "first 3_place.odb" $(COMPARE_FAULTS)/compare.log
	rm -rf $(COMPARE_FAULTS)/first/* $(COMPARE_FAULTS)/second/*
	cp $(V1_2_RESULTS)/1_2_yosys.v $(COMPARE_FAULTS)/first/
	sed 's|/v1_2/src/rtl/|/other-build/v1_2/src/rtl/|' $(V1_2_RESULTS)/1_2_yosys.v > $(COMPARE_FAULTS)/second/1_2_yosys.v
	! cmp -s $(COMPARE_FAULTS)/first/1_2_yosys.v $(COMPARE_FAULTS)/second/1_2_yosys.v
	python3 scripts/compare_builds.py $(COMPARE_FAULTS)/first $(COMPARE_FAULTS)/second > $(COMPARE_FAULTS)/compare.log
	sed -i '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(COMPARE_FAULTS)/second/1_2_yosys.v
	! python3 scripts/compare_builds.py $(COMPARE_FAULTS)/first $(COMPARE_FAULTS)/second > $(COMPARE_FAULTS)/compare.log
	grep "first 1_2_yosys.v" $(COMPARE_FAULTS)/compare.log

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# The release 1.2 layout, with its spare cells in orange
.PHONY: layout-image-1_2

layout-image-1_2:
	LAYOUT_ODB=$(V1_2_LAYOUT).odb LAYOUT_BOXES=$(FLOW_BUILD)/v1_2_6_final_boxes.txt LAYOUT_MARK='^spare_' \
	    openroad -no_init -exit flow/layout_boxes.tcl
	$(PYTHON_EXE) flow/layout_image.py --boxes $(FLOW_BUILD)/v1_2_6_final_boxes.txt --png runs/6_final_1_2.png
