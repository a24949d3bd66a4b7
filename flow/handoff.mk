# ==============================================================================
# handoff.mk
# Hand-off views of the routed block
# ==============================================================================

HANDOFF_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT   := $(abspath $(HANDOFF_MK_DIR)/..)

FLOW_HOME          ?= /opt/orfs/flow
HANDOFF_FLOW_BUILD ?= $(or $(FLOW_BUILD),$(HANDOFF_ROOT)/build/flow)
HANDOFF_DIR        ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS    ?= 2

HANDOFF_SOURCE    = $(HANDOFF_FLOW_BUILD)/results/ihp-sg13g2/nefyn_apd/eco
HANDOFF_ODB       = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_GDS       = $(HANDOFF_SOURCE)/6_final.gds
HANDOFF_FUNC_SDC  = $(HANDOFF_ROOT)/constraints/nefyn_apd.func.sdc
HANDOFF_SHIFT_SDC = $(HANDOFF_ROOT)/constraints/nefyn_apd.shift.sdc
HANDOFF_WORK      = $(HANDOFF_DIR)/work

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,nefyn_apd.lef nefyn_apd.v nefyn_apd.pg.v \
                  nefyn_apd_slow.spef nefyn_apd_slow.lib nefyn_apd_fast.spef nefyn_apd_fast.lib \
                  nefyn_apd.gds nefyn_apd.func.sdc nefyn_apd.shift.sdc)

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_SRAM_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_SRAMS     = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
HANDOFF_RCX       = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# The kit characterizes its SRAMs at -55 C for the fast corner, where the
# standard cells are at -40 C.
HANDOFF_LIBS_slow = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
HANDOFF_LIBS_fast = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

HANDOFF_CAP_SCALE_slow = 1.12
HANDOFF_CAP_SCALE_fast = 0.88

# ------------------------------------------------------------------------------
# Tool runs
# ------------------------------------------------------------------------------

HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK)

# A failed run shows the end of its log and removes its outputs.
define handoff_openroad
	cd $(HANDOFF_ROOT) && $(HANDOFF_ENV) $(2) \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_MK_DIR)/$(1).tcl \
	    > $(HANDOFF_WORK)/$(3).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/$(3).log >&2; rm -f $(4); exit 1; }
endef

define handoff_written
	@for file in $(1); do \
	    test -s $$file || { echo "$$file was not written" >&2; exit 1; }; \
	done
endef

$(HANDOFF_WORK):
	mkdir -p $@

# A missing source stops the hand-off before any tool runs. The check is a
# target of its own, because the flow's rules make the same files.
handoff-sources:
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC); do \
	    test -s $$file || { echo "Hand-off source $$file is missing: route and repair the block first (make eco), or point HANDOFF_FLOW_BUILD at a flow build." >&2; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

.PHONY: handoff handoff-sources handoff-fails

handoff: handoff-sources
	$(MAKE) --no-print-directory -f $(HANDOFF_MK_DIR)/handoff.mk $(HANDOFF_DIR)/nefyn_apd.manifest

HANDOFF_OBS_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

$(HANDOFF_DIR)/nefyn_apd.lef: $(HANDOFF_ODB) $(HANDOFF_MK_DIR)/handoff_lef.tcl \
                              $(HANDOFF_MK_DIR)/handoff_lef_check.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,handoff_lef,HANDOFF_LEF=$@,lef,$@)
	$(call handoff_openroad,handoff_lef_check,HANDOFF_LEF_CHECKED=$@ HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)",lef_check,$@)
	$(call handoff_written,$@)

$(HANDOFF_DIR)/nefyn_apd.v $(HANDOFF_DIR)/nefyn_apd.pg.v &: $(HANDOFF_ODB) $(HANDOFF_MK_DIR)/handoff_netlist.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,handoff_netlist,,netlist,$(HANDOFF_DIR)/nefyn_apd.v $(HANDOFF_DIR)/nefyn_apd.pg.v)
	$(call handoff_written,$(HANDOFF_DIR)/nefyn_apd.v $(HANDOFF_DIR)/nefyn_apd.pg.v)

# Each corner in a session of its own
$(HANDOFF_DIR)/nefyn_apd_%.spef $(HANDOFF_DIR)/nefyn_apd_%.lib: $(HANDOFF_ODB) $(HANDOFF_FUNC_SDC) \
                                                               $(HANDOFF_MK_DIR)/handoff_timing.tcl | $(HANDOFF_WORK)
	$(call handoff_openroad,handoff_timing,HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
	    HANDOFF_CAP_SCALE=$(HANDOFF_CAP_SCALE_$*) HANDOFF_RCX=$(HANDOFF_RCX) HANDOFF_SDC=$(HANDOFF_FUNC_SDC),timing_$*, \
	    $(HANDOFF_DIR)/nefyn_apd_$*.spef $(HANDOFF_DIR)/nefyn_apd_$*.lib)
	$(call handoff_written,$(HANDOFF_DIR)/nefyn_apd_$*.spef $(HANDOFF_DIR)/nefyn_apd_$*.lib)

$(HANDOFF_DIR)/nefyn_apd.gds: $(HANDOFF_GDS) | $(HANDOFF_WORK)
	cp $< $@.part
	mv $@.part $@
	$(call handoff_written,$@)

$(HANDOFF_DIR)/nefyn_apd.func.sdc: $(HANDOFF_FUNC_SDC) | $(HANDOFF_WORK)
	cp $< $@

$(HANDOFF_DIR)/nefyn_apd.shift.sdc: $(HANDOFF_SHIFT_SDC) | $(HANDOFF_WORK)
	cp $< $@

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------

HANDOFF_ROW = printf '%-14s %-21s %-6s %s\n'

$(HANDOFF_DIR)/nefyn_apd.manifest: $(HANDOFF_VIEWS)
	{ \
	echo "# Generated by flow/handoff.mk from $(HANDOFF_SOURCE)"; \
	echo "# Commit $$(git -C $(HANDOFF_ROOT) rev-parse --short HEAD)$$(git -C $(HANDOFF_ROOT) diff --quiet HEAD -- || echo ' with local changes')"; \
	echo; \
	$(HANDOFF_ROW) View File Corner Source; \
	$(HANDOFF_ROW) GDS nefyn_apd.gds all "6_final.gds, with the SRAM layouts"; \
	$(HANDOFF_ROW) "LEF abstract" nefyn_apd.lef all "6_final.odb"; \
	$(HANDOFF_ROW) netlist nefyn_apd.v all "6_final.odb, without filler"; \
	$(HANDOFF_ROW) netlist nefyn_apd.pg.v all "6_final.odb, without filler, with supply pins"; \
	$(HANDOFF_ROW) SPEF nefyn_apd_slow.spef slow "6_final.odb, kit rules, capacitance x $(HANDOFF_CAP_SCALE_slow)"; \
	$(HANDOFF_ROW) SPEF nefyn_apd_fast.spef fast "6_final.odb, kit rules, capacitance x $(HANDOFF_CAP_SCALE_fast)"; \
	$(HANDOFF_ROW) Liberty nefyn_apd_slow.lib slow "6_final.odb, nefyn_apd_slow.spef, func mode, 1.08 V 125 C"; \
	$(HANDOFF_ROW) Liberty nefyn_apd_fast.lib fast "6_final.odb, nefyn_apd_fast.spef, func mode, 1.32 V -40 C (SRAMs -55 C)"; \
	$(HANDOFF_ROW) SDC nefyn_apd.func.sdc all "constraints/nefyn_apd.func.sdc"; \
	$(HANDOFF_ROW) SDC nefyn_apd.shift.sdc all "constraints/nefyn_apd.shift.sdc"; \
	echo; \
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); \
	} > $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Two bad inputs, each of which must stop the hand-off with its own message: a
# flow build without a routed block, and the tool's own abstract, whose
# obstructions cover the pins.
handoff-fails: $(HANDOFF_DIR)/nefyn_apd.lef
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK_DIR)/handoff.mk handoff \
	    HANDOFF_FLOW_BUILD=$(HANDOFF_WORK)/no_flow HANDOFF_DIR=$(HANDOFF_WORK)/no_views \
	    > $(HANDOFF_WORK)/no_flow.log 2>&1
	grep "Hand-off source $(HANDOFF_WORK)/no_flow/.* is missing" $(HANDOFF_WORK)/no_flow.log
	cd $(HANDOFF_ROOT) && ! $(HANDOFF_ENV) HANDOFF_LEF_CHECKED=$(HANDOFF_WORK)/nefyn_apd.raw.lef \
	    HANDOFF_OBS_LAYERS="$(HANDOFF_OBS_LAYERS)" \
	    openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_MK_DIR)/handoff_lef_check.tcl \
	    > $(HANDOFF_WORK)/raw_lef_check.log 2>&1
	grep "FLW-0877" $(HANDOFF_WORK)/raw_lef_check.log
	@echo "The hand-off stopped on both bad inputs, as it must"
