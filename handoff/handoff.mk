# -----------------------------------------------------------------------------
# handoff.mk : hand-off views of all levels
# -----------------------------------------------------------------------------

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

REVISION        ?= base
HANDOFF_LEVELS  ?= pec_lane pec_history pec_top
HANDOFF_THREADS ?= 2

# The top's views read the partitions' views of the same revision
HANDOFF_BUILT = $(sort $(HANDOFF_LEVELS) \
	$(if $(filter pec_top,$(HANDOFF_LEVELS)),pec_lane pec_history))

HANDOFF_DIR  = $(HANDOFF_ROOT)/build/handoff/$(REVISION)
HANDOFF_WORK = $(HANDOFF_ROOT)/build/handoff/work/$(REVISION)

# =============================================================================
# Inputs
# =============================================================================

handoff_results = $(HANDOFF_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(REVISION)

# Sign-off's output folder of a level is its name and this suffix
HANDOFF_SIGNOFF_base ?=
HANDOFF_SIGNOFF_eco  ?= _eco
handoff_parasitics = $(HANDOFF_ROOT)/build/signoff/$(1)$(HANDOFF_SIGNOFF_$(REVISION))/parasitics

# The partitions' views keep the input slew limit that the top was built with
HANDOFF_MAX_TRANSITION ?= $(or $(TOP_VIEW_MAX_TRANSITION),50)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .lef .func.sdc .shift.sdc \
	_slow.lib _typical.lib _fast.lib _slow.spef _typical.spef _fast.spef)

handoff_copy = mkdir -p $(@D) && cp $< $@

# =============================================================================
# Files of each level
# =============================================================================

# The views' SDC drops set_driving_cell, because write_timing_model adds the
# driver's delay to every arc
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(call handoff_results,$(1))/6_final.gds
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).v: $(call handoff_results,$(1))/6_final.v
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_ROOT)/constraints/$(1).%.sdc
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef: $(call handoff_parasitics,$(1))/SS.spef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_typical.spef: $(call handoff_parasitics,$(1))/TT.spef
	$$(handoff_copy)

$(HANDOFF_DIR)/$(1)/$(1)_fast.spef: $(call handoff_parasitics,$(1))/FF.spef
	$$(handoff_copy)

$(HANDOFF_WORK)/$(1)_views.sdc: $(HANDOFF_ROOT)/constraints/$(1).func.sdc
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@
endef

$(foreach level,pec_lane pec_history pec_top,$(eval $(call handoff_level,$(level))))

# =============================================================================
# Partition views
# =============================================================================

# One OpenROAD session a corner, with the script that writes the top's own
# partition views. Its logs and scratch folders stay under the work folder.
handoff_abstract = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/$(1) \
	NUM_CORES=$(HANDOFF_THREADS) \
	ABSTRACT_ODB=$(call handoff_results,$(1))/6_final.odb \
	ABSTRACT_SDC=$(HANDOFF_WORK)/$(1)_views.sdc \
	ABSTRACT_DIR=$(HANDOFF_DIR)/$(1) \
	ABSTRACT_CORNER=$(2) \
	ABSTRACT_VIEW=$(3) \
	ABSTRACT_MAX_TRANSITION=$(HANDOFF_MAX_TRANSITION) \
	run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/scripts/top_abstract.tcl \
	RUN_LOG_NAME_STEM=$(1)_$(3)

handoff_view_inputs = $(call handoff_results,$(1))/6_final.odb \
	$(call handoff_results,$(1))/6_final.spef \
	$(HANDOFF_WORK)/$(1)_views.sdc \
	$(HANDOFF_ROOT)/flow/scripts/top_abstract.tcl

define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1).lef &: $(call handoff_view_inputs,$(1))
	$$(call handoff_abstract,$(1),WC,slow)

$(HANDOFF_DIR)/$(1)/$(1)_typical.lib: $(call handoff_view_inputs,$(1))
	$$(call handoff_abstract,$(1),TC,typical)

$(HANDOFF_DIR)/$(1)/$(1)_fast.lib: $(call handoff_view_inputs,$(1))
	$$(call handoff_abstract,$(1),BC,fast)
endef

$(foreach partition,pec_lane pec_history,$(eval $(call handoff_partition,$(partition))))

# =============================================================================
# Top views
# =============================================================================

handoff_top = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(HANDOFF_ROOT)/flow/pec_top/config.mk \
	WORK_HOME=$(HANDOFF_WORK)/pec_top \
	NUM_CORES=$(HANDOFF_THREADS) \
	HANDOFF_ODB=$(call handoff_results,pec_top)/6_final.odb \
	HANDOFF_SPEF=$(call handoff_results,pec_top)/6_final.spef \
	HANDOFF_SDC=$(HANDOFF_WORK)/pec_top_views.sdc \
	HANDOFF_FOLDER=$(HANDOFF_DIR)/pec_top \
	HANDOFF_CORNER=$(1) \
	HANDOFF_VIEW=$(2) \
	HANDOFF_PARTITION_LIBS='$(HANDOFF_DIR)/pec_lane/pec_lane_$(2).lib $(HANDOFF_DIR)/pec_history/pec_history_$(2).lib' \
	run RUN_SCRIPT=$(HANDOFF_ROOT)/handoff/top_views.tcl \
	RUN_LOG_NAME_STEM=pec_top_$(2)

handoff_top_inputs = $(call handoff_results,pec_top)/6_final.odb \
	$(call handoff_results,pec_top)/6_final.spef \
	$(HANDOFF_WORK)/pec_top_views.sdc \
	$(HANDOFF_ROOT)/handoff/top_views.tcl \
	$(HANDOFF_DIR)/pec_lane/pec_lane_$(1).lib \
	$(HANDOFF_DIR)/pec_history/pec_history_$(1).lib

$(HANDOFF_DIR)/pec_top/pec_top_slow.lib $(HANDOFF_DIR)/pec_top/pec_top.lef &: $(call handoff_top_inputs,slow)
	$(call handoff_top,WC,slow)

$(HANDOFF_DIR)/pec_top/pec_top_typical.lib: $(call handoff_top_inputs,typical)
	$(call handoff_top,TC,typical)

$(HANDOFF_DIR)/pec_top/pec_top_fast.lib: $(call handoff_top_inputs,fast)
	$(call handoff_top,BC,fast)

# =============================================================================
# Hand-off folder
# =============================================================================

.PHONY: handoff handoff-inputs handoff-files

# Every input is checked before anything is written, so that a missing
# database stops the run with its name rather than with a make rule
handoff-inputs:
	@case "$(REVISION)" in base|eco) ;; \
	  *) echo "handoff: REVISION must be base or eco, not $(REVISION)"; exit 1 ;; esac
	@status=0; \
	$(foreach level,$(HANDOFF_BUILT),sh $(HANDOFF_ROOT)/handoff/inputs.sh $(level) $(REVISION) \
	  $(call handoff_results,$(level)) $(call handoff_parasitics,$(level)) || status=1;) \
	exit $$status

handoff-files: $(foreach level,$(HANDOFF_BUILT),$(call handoff_files,$(level)))

# Levels left out of this run are removed, so that the manifest covers
# every file in the folder
handoff: handoff-inputs
	$(MAKE) --no-print-directory handoff-files
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(filter-out $(HANDOFF_BUILT),pec_lane pec_history pec_top))
	cd $(HANDOFF_DIR) && find $(HANDOFF_BUILT) -type f | LC_ALL=C sort | xargs sha256sum > manifest.sha256
	@echo "handoff: $(REVISION) of $(HANDOFF_BUILT) in $(HANDOFF_DIR), $$(wc -l < $(HANDOFF_DIR)/manifest.sha256) files"
