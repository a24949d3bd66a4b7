# ==============================================================================
# handoff.mk
# Hand-off views of the routed block
# ==============================================================================

HANDOFF_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT   := $(abspath $(HANDOFF_MK_DIR)/..)

FLOW_HOME          ?= /opt/orfs/flow
PYTHON_EXE         ?= $(shell command -v python3)
HANDOFF_FLOW_BUILD ?= $(or $(FLOW_BUILD),$(HANDOFF_ROOT)/build/flow)
HANDOFF_DIR        ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS    ?= 2
HANDOFF_JOBS       ?= 2

# The sign-off run whose verdict the manifest carries. Its log is optional and
# gives the verdict line word for word.
HANDOFF_SIGNOFF_REPORT ?= $(HANDOFF_ROOT)/build/signoff/nefyn_apd/report.json
HANDOFF_SIGNOFF_LOG    ?=

# The project's own checks of the same database, one line each with pass or
# fail, written by make signoff after they have run. Without it the manifest
# says that the views are not signed off.
OWN_CHECKS_STATUS ?= $(HANDOFF_ROOT)/build/own-checks.status

# The flow variant whose final database is handed off: eco for release 1.0,
# v1_1 for release 1.1.
HANDOFF_VARIANT ?= eco
HANDOFF_SOURCE   = $(HANDOFF_FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/$(HANDOFF_VARIANT)
HANDOFF_ODB    = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_GDS    = $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_WORK   = $(HANDOFF_DIR)/work

HANDOFF_CORNERS = slow fast
HANDOFF_MODES   = func shift
HANDOFF_SDC_SOURCES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ROOT)/constraints/nefyn_apd.$(mode).sdc)
HANDOFF_TIMED = $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner).$(mode)))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,nefyn_apd.gds nefyn_apd.lef nefyn_apd.pin_order nefyn_apd.v nefyn_apd.pg.v \
                  $(foreach corner,$(HANDOFF_CORNERS),nefyn_apd_$(corner).spef) \
                  $(foreach timed,$(HANDOFF_TIMED),nefyn_apd_$(timed).sdc nefyn_apd_$(timed).lib))

HANDOFF_CHECKS = $(addprefix $(HANDOFF_WORK)/,lef_check.log pin_order_check.log sdc_check.log \
                   $(foreach timed,$(HANDOFF_TIMED),model_check_$(timed).log))

# Inputs of the checks, kept for the checks seen to fail
HANDOFF_KEPT = $(foreach timed,$(HANDOFF_TIMED),$(HANDOFF_WORK)/nefyn_apd_$(timed).model.sdc $(HANDOFF_WORK)/ports_block_$(timed).tsv)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS     = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
HANDOFF_RCX       = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# The kit characterizes its SRAMs at -55 C for the fast corner, where the
# standard cells are at -40 C.
HANDOFF_LIBS_slow = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
HANDOFF_LIBS_fast = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

# Corner and mode of a stem such as slow.func
handoff_corner = $(firstword $(subst ., ,$(1)))
handoff_mode   = $(lastword $(subst ., ,$(1)))

# ------------------------------------------------------------------------------
# Tool runs
# ------------------------------------------------------------------------------

HANDOFF_ENV = HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

# A failed run shows the end of its log and removes its outputs.
define handoff_openroad
	cd $(HANDOFF_ROOT) && $(HANDOFF_ENV) $(2) \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) \
	    > $(HANDOFF_WORK)/$(3).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$(3).log >&2; rm -f $(4); exit 1; }
endef

define handoff_written
	@for file in $(1); do \
	    test -s $$file || { echo "$$file was not written" >&2; exit 1; }; \
	done
endef

# A check writes its log beside the target and passes only with a PASS line.
define handoff_check
	cd $(HANDOFF_ROOT) && $(1) > $@.part 2>&1 \
	    || { tail -n 25 $@.part >&2; exit 1; }
	grep -q '^PASS: ' $@.part || { tail -n 25 $@.part >&2; echo "$@: no PASS line" >&2; exit 1; }
	grep '^PASS: ' $@.part
	mv $@.part $@
endef

$(HANDOFF_WORK):
	mkdir -p $@

# A missing source stops the hand-off before any tool runs. The check is a
# target of its own, because the flow's rules make the same files.
handoff-sources:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_SDC_SOURCES); do \
	    test -s $$file || { echo "Hand-off source $$file is missing: route and repair the block first (make eco), or point HANDOFF_FLOW_BUILD at a flow build." >&2; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-sources handoff-fails

handoff: handoff-sources
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) -f $(HANDOFF_MK_DIR)/handoff.mk \
	    HANDOFF_FLOW_BUILD=$(HANDOFF_FLOW_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_DIR)/nefyn_apd.manifest

HANDOFF_OBS_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

# The abstract is removed when it fails its check.
$(HANDOFF_DIR)/nefyn_apd.lef $(HANDOFF_WORK)/lef_check.log &: $(HANDOFF_ODB) $(HANDOFF_MK_DIR)/handoff_lef.tcl \
                                                            $(HANDOFF_MK_DIR)/handoff_lef_check.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_lef.tcl,HANDOFF_LEF=$(HANDOFF_DIR)/nefyn_apd.lef,lef,$(HANDOFF_DIR)/nefyn_apd.lef)
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_lef_check.tcl,HANDOFF_LEF_CHECKED=$(HANDOFF_DIR)/nefyn_apd.lef \
	    HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)",lef_check,$(HANDOFF_DIR)/nefyn_apd.lef)
	grep '^PASS: ' $(HANDOFF_WORK)/lef_check.log
	$(call handoff_written,$(HANDOFF_DIR)/nefyn_apd.lef)

$(HANDOFF_DIR)/nefyn_apd.pin_order: $(HANDOFF_ODB) $(HANDOFF_MK_DIR)/handoff_pins.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_pins.tcl,HANDOFF_PINS=$@,pins,$@)
	$(call handoff_written,$@)

$(HANDOFF_DIR)/nefyn_apd.v $(HANDOFF_DIR)/nefyn_apd.pg.v &: $(HANDOFF_ODB) $(HANDOFF_MK_DIR)/handoff_netlist.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_netlist.tcl,,netlist,$(HANDOFF_DIR)/nefyn_apd.v $(HANDOFF_DIR)/nefyn_apd.pg.v)
	$(call handoff_written,$(HANDOFF_DIR)/nefyn_apd.v $(HANDOFF_DIR)/nefyn_apd.pg.v)

$(HANDOFF_DIR)/nefyn_apd.gds: $(HANDOFF_GDS) | $(HANDOFF_WORK)
	cp $< $@.part
	mv $@.part $@
	$(call handoff_written,$@)

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/nefyn_apd_$(corner).spef)

$(HANDOFF_SPEFS) &: $(HANDOFF_ODB) $(HANDOFF_MK_DIR)/handoff_spef.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_spef.tcl,HANDOFF_RCX=$(HANDOFF_RCX),spef,$(HANDOFF_SPEFS))
	$(call handoff_written,$(HANDOFF_SPEFS))

# Constraints and models, each corner and mode in a session of its own
$(HANDOFF_DIR)/nefyn_apd_%.sdc $(HANDOFF_WORK)/nefyn_apd_%.model.sdc: $(HANDOFF_SPEFS) $(HANDOFF_SDC_SOURCES) \
                                                                      $(HANDOFF_MK_DIR)/handoff_sdc.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_sdc.tcl,HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_LIBS="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/nefyn_apd_$(call handoff_corner,$*).spef \
	    HANDOFF_PROJECT_SDC=constraints/nefyn_apd.$(call handoff_mode,$*).sdc \
	    HANDOFF_SDC=$(HANDOFF_DIR)/nefyn_apd_$*.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/nefyn_apd_$*.model.sdc,sdc_$*, \
	    $(HANDOFF_DIR)/nefyn_apd_$*.sdc $(HANDOFF_WORK)/nefyn_apd_$*.model.sdc)
	$(call handoff_written,$(HANDOFF_DIR)/nefyn_apd_$*.sdc $(HANDOFF_WORK)/nefyn_apd_$*.model.sdc)

$(HANDOFF_DIR)/nefyn_apd_%.lib: $(HANDOFF_WORK)/nefyn_apd_%.model.sdc $(HANDOFF_MK_DIR)/handoff_model.tcl
	$(call handoff_openroad,$(HANDOFF_MK_DIR)/handoff_model.tcl,HANDOFF_CORNER=$(call handoff_corner,$*) \
	    HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_LIBS="$(HANDOFF_LIBS_$(call handoff_corner,$*))" \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/nefyn_apd_$(call handoff_corner,$*).spef \
	    HANDOFF_MODEL_SDC=$< HANDOFF_MODEL=$@,model_$*,$@)
	$(call handoff_written,$@)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/scripts

# Worst slacks of the project's SDC and of the hand-off's, each on the final
# database with this corner's parasitics alone
define handoff_slacks
	cd $(HANDOFF_ROOT) && SLACK_ROOT=$(HANDOFF_ROOT) SLACK_ODB=$(HANDOFF_ODB) \
	    SLACK_LIBS="$(HANDOFF_LIBS_$(call handoff_corner,$(1)))" \
	    SLACK_SPEF=$(HANDOFF_DIR)/nefyn_apd_$(call handoff_corner,$(1)).spef \
	    SLACK_KIND=$(2) SLACK_SDC=$(3) SLACK_TABLE=$(4) \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_slacks.tcl \
	    > $(4:.tsv=.log) 2>&1 || { tail -n 5 $(4:.tsv=.log) >&2; exit 1; }
endef

$(HANDOFF_WORK)/slacks_project_%.tsv: $(HANDOFF_SPEFS) $(HANDOFF_SDC_SOURCES) $(HANDOFF_SCRIPTS)/handoff_slacks.tcl
	$(call handoff_slacks,$*,project,constraints/nefyn_apd.$(call handoff_mode,$*).sdc,$@)

$(HANDOFF_WORK)/slacks_handoff_%.tsv: $(HANDOFF_DIR)/nefyn_apd_%.sdc $(HANDOFF_SCRIPTS)/handoff_slacks.tcl
	$(call handoff_slacks,$*,handoff,$<,$@)

HANDOFF_SDC_PAIRS = $(foreach timed,$(HANDOFF_TIMED),--pair "$(subst ., ,$(timed))" \
                      $(HANDOFF_WORK)/slacks_project_$(timed).tsv $(HANDOFF_WORK)/slacks_handoff_$(timed).tsv)

$(HANDOFF_WORK)/sdc_check.log: $(foreach timed,$(HANDOFF_TIMED),$(HANDOFF_WORK)/slacks_project_$(timed).tsv \
                                 $(HANDOFF_WORK)/slacks_handoff_$(timed).tsv) $(HANDOFF_SCRIPTS)/handoff_sdc_compare.py
	$(call handoff_check,$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_sdc_compare.py $(HANDOFF_SDC_PAIRS))

# Port timing of the block under each model's own constraints
$(HANDOFF_WORK)/ports_block_%.tsv: $(HANDOFF_WORK)/nefyn_apd_%.model.sdc $(HANDOFF_SCRIPTS)/handoff_port_timing.tcl
	cd $(HANDOFF_ROOT) && PORT_LIBS="$(HANDOFF_LIBS_$(call handoff_corner,$*))" PORT_ODB=$(HANDOFF_ODB) \
	    PORT_SPEF=$(HANDOFF_DIR)/nefyn_apd_$(call handoff_corner,$*).spef PORT_SDC=$< PORT_TABLE=$@ \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/handoff_port_timing.tcl \
	    > $(@:.tsv=.log) 2>&1 || { tail -n 5 $(@:.tsv=.log) >&2; exit 1; }

define handoff_model_check
	$(call handoff_check,CHECK_MODEL=$(1) CHECK_LEF=$(HANDOFF_DIR)/nefyn_apd.lef CHECK_SDC=$(2) CHECK_BLOCK_TABLE=$(3) \
	    CHECK_WORK=$(HANDOFF_WORK) sta -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/handoff_model_check.tcl)
endef

$(HANDOFF_WORK)/model_check_%.log: $(HANDOFF_DIR)/nefyn_apd_%.lib $(HANDOFF_DIR)/nefyn_apd.lef \
                                   $(HANDOFF_WORK)/ports_block_%.tsv $(HANDOFF_SCRIPTS)/handoff_model_check.tcl \
                                   $(HANDOFF_SCRIPTS)/handoff_port_timing.tcl
	$(call handoff_model_check,$<,$(HANDOFF_WORK)/nefyn_apd_$*.model.sdc,$(HANDOFF_WORK)/ports_block_$*.tsv)

$(HANDOFF_WORK)/pin_order_check.log: $(HANDOFF_DIR)/nefyn_apd.pin_order $(HANDOFF_ROOT)/doc/interface.rst \
                                     $(HANDOFF_SCRIPTS)/handoff_pin_order.py
	$(call handoff_check,$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_pin_order.py $< doc/interface.rst)

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

# Written after every view and check, whatever the sign-off verdict. It says
# plainly whether the views are signed off.
HANDOFF_MODELS = Timing models: Liberty of both modes, func and shift, at the slow and fast corners, without on-chip variation.

define handoff_view
--view "$(1)" $(HANDOFF_DIR)/$(2) "$(3)" "$(4)" "$(5)"
endef

HANDOFF_SOURCE_NAME = $(patsubst $(HANDOFF_ROOT)/%,%,$(HANDOFF_SOURCE))
HANDOFF_VIEW_ARGS = \
    $(call handoff_view,GDS,nefyn_apd.gds,all,all,$(HANDOFF_SOURCE_NAME)/6_final.gds with the SRAM layouts) \
    $(call handoff_view,LEF abstract,nefyn_apd.lef,all,all,6_final.odb) \
    $(call handoff_view,pin order,nefyn_apd.pin_order,all,all,6_final.odb) \
    $(call handoff_view,netlist,nefyn_apd.v,all,all,6_final.odb without filler) \
    $(call handoff_view,netlist,nefyn_apd.pg.v,all,all,6_final.odb without filler with supply pins) \
    $(call handoff_view,SPEF,nefyn_apd_slow.spef,slow,all,6_final.odb with the kit rules and capacitance x 1.12) \
    $(call handoff_view,SPEF,nefyn_apd_fast.spef,fast,all,6_final.odb with the kit rules and capacitance x 0.88) \
    $(foreach timed,$(HANDOFF_TIMED), \
        $(call handoff_view,SDC,nefyn_apd_$(timed).sdc,$(call handoff_corner,$(timed)),$(call handoff_mode,$(timed)),constraints/nefyn_apd.$(call handoff_mode,$(timed)).sdc on 6_final.odb and nefyn_apd_$(call handoff_corner,$(timed)).spef) \
        $(call handoff_view,Liberty,nefyn_apd_$(timed).lib,$(call handoff_corner,$(timed)),$(call handoff_mode,$(timed)),nefyn_apd_$(timed).sdc without drivers and loads on 6_final.odb and nefyn_apd_$(call handoff_corner,$(timed)).spef))

# The manifest of the views, with the record of the project's checks given
# as $(1) and written to $(2).
define handoff_manifest
	cd $(HANDOFF_ROOT) && $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_manifest.py --root $(HANDOFF_ROOT) \
	    --report $(HANDOFF_SIGNOFF_REPORT) $(if $(HANDOFF_SIGNOFF_LOG),--log $(HANDOFF_SIGNOFF_LOG)) \
	    --own-checks $(1) --odb $(HANDOFF_ODB) $(foreach sdc,$(HANDOFF_SDC_SOURCES),--sdc $(sdc)) \
	    --models "$(HANDOFF_MODELS)" $(HANDOFF_VIEW_ARGS) $(foreach check,$(HANDOFF_CHECKS),--check $(check)) \
	    --out $(2)
endef

$(HANDOFF_DIR)/nefyn_apd.manifest: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_KEPT) $(HANDOFF_SCRIPTS)/handoff_manifest.py \
                                   $(wildcard $(HANDOFF_SIGNOFF_REPORT)) $(wildcard $(OWN_CHECKS_STATUS))
	$(call handoff_manifest,$(OWN_CHECKS_STATUS),$@.part)
	mv $@.part $@

# ------------------------------------------------------------------------------
# Checks seen to fail
# ------------------------------------------------------------------------------

# Each check must stop on a copy of its view with one known fault, and say why.
# The two first cases stop the hand-off itself: a flow build without a routed
# block, and the tool's own abstract, whose obstructions cover the pins.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
HANDOFF_DAMAGE = $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_damage.py

handoff-fails: $(HANDOFF_DIR)/nefyn_apd.manifest
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK_DIR)/handoff.mk handoff \
	    HANDOFF_FLOW_BUILD=$(HANDOFF_FAULTS)/no_flow HANDOFF_DIR=$(HANDOFF_FAULTS)/no_views \
	    > $(HANDOFF_FAULTS)/no_flow.log 2>&1
	grep "Hand-off source $(HANDOFF_FAULTS)/no_flow/.* is missing" $(HANDOFF_FAULTS)/no_flow.log
	cd $(HANDOFF_ROOT) && ! $(HANDOFF_ENV) HANDOFF_LEF_CHECKED=$(HANDOFF_WORK)/nefyn_apd.raw.lef \
	    HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_MK_DIR)/handoff_lef_check.tcl \
	    > $(HANDOFF_FAULTS)/raw_lef_check.log 2>&1
	grep -m1 "an obstruction on .* covers pin" $(HANDOFF_FAULTS)/raw_lef_check.log
	grep "^FAIL: " $(HANDOFF_FAULTS)/raw_lef_check.log
	@echo "--- LEF with one pin moved"
	$(HANDOFF_DAMAGE) pin $(HANDOFF_DIR)/nefyn_apd.lef $(HANDOFF_FAULTS)/moved_pin.lef
	cd $(HANDOFF_ROOT) && ! $(HANDOFF_ENV) HANDOFF_LEF_CHECKED=$(HANDOFF_FAULTS)/moved_pin.lef \
	    HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_MK_DIR)/handoff_lef_check.tcl \
	    > $(HANDOFF_FAULTS)/moved_pin.log 2>&1
	grep "pin pix_sof has 1 shapes in the abstract" $(HANDOFF_FAULTS)/moved_pin.log
	grep "^FAIL: " $(HANDOFF_FAULTS)/moved_pin.log
	@echo "--- pin order with two pins swapped"
	$(HANDOFF_DAMAGE) order $(HANDOFF_DIR)/nefyn_apd.pin_order $(HANDOFF_FAULTS)/swapped.pin_order
	! $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_pin_order.py $(HANDOFF_FAULTS)/swapped.pin_order \
	    $(HANDOFF_ROOT)/doc/interface.rst > $(HANDOFF_FAULTS)/swapped.log 2>&1
	grep "position 0: pix_valid input expected, pix_sof input found" $(HANDOFF_FAULTS)/swapped.log
	grep "^FAIL: " $(HANDOFF_FAULTS)/swapped.log
	@echo "--- timing model with one arc removed"
	$(HANDOFF_DAMAGE) arc $(HANDOFF_DIR)/nefyn_apd_slow.func.lib $(HANDOFF_FAULTS)/no_arc.lib
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK_DIR)/handoff.mk $(HANDOFF_FAULTS)/no_arc_check.log \
	    HANDOFF_FLOW_BUILD=$(HANDOFF_FLOW_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) > $(HANDOFF_FAULTS)/no_arc.log 2>&1
	grep "input pix_valid has no setup arc from clk" $(HANDOFF_FAULTS)/no_arc.log
	grep "^FAIL: " $(HANDOFF_FAULTS)/no_arc.log
	@echo "--- SDC with one budget changed"
	$(HANDOFF_DAMAGE) budget $(HANDOFF_DIR)/nefyn_apd_slow.func.sdc $(HANDOFF_FAULTS)/budget.sdc
	$(call handoff_slacks,slow.func,handoff,$(HANDOFF_FAULTS)/budget.sdc,$(HANDOFF_FAULTS)/slacks_budget.tsv)
	! $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/handoff_sdc_compare.py --pair "slow func" \
	    $(HANDOFF_WORK)/slacks_project_slow.func.tsv $(HANDOFF_FAULTS)/slacks_budget.tsv > $(HANDOFF_FAULTS)/budget.log 2>&1
	grep "differs: slow func pixel inputs setup" $(HANDOFF_FAULTS)/budget.log
	grep "^FAIL: " $(HANDOFF_FAULTS)/budget.log
	@echo "--- manifest of a database on which one project check failed"
	printf 'database %s\nfinal-scan-shift pass\nfinal-power fail\n' "$$(sha256sum $(HANDOFF_ODB) | cut -d' ' -f1)" \
	    > $(HANDOFF_FAULTS)/own-checks.status
	$(call handoff_manifest,$(HANDOFF_FAULTS)/own-checks.status,$(HANDOFF_FAULTS)/check_failed.manifest) \
	    > $(HANDOFF_FAULTS)/check_failed.log 2>&1
	grep "^NOT SIGNED OFF" $(HANDOFF_FAULTS)/check_failed.manifest
	grep "the project's check final-power failed" $(HANDOFF_FAULTS)/check_failed.manifest
	@echo "Every hand-off check stopped on its damaged copy, as it must"

# The damaged model is checked by the rule that checks the real ones.
$(HANDOFF_FAULTS)/no_arc_check.log: $(HANDOFF_FAULTS)/no_arc.lib $(HANDOFF_WORK)/nefyn_apd_slow.func.model.sdc \
                                    $(HANDOFF_WORK)/ports_block_slow.func.tsv
	$(call handoff_model_check,$<,$(word 2,$^),$(word 3,$^))
