# -----------------------------------------------------------------------------
# timing.mk : flat timing and partition port skew checks
# -----------------------------------------------------------------------------

TIMING_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(TIMING_ROOT)/checks/revision.mk

TIMING_THREADS  ?= 4
TIMING_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TIMING_TIMEOUT  ?= 3600
FLAT_ESTIMATE   ?= 0

FLAT_OUT = $(CHECK_HOME)/build/checks/flat_timing
SKEW_OUT = $(CHECK_HOME)/build/checks/port_skew

timing_sta = PLATFORM_DIR=$(TIMING_PLATFORM) FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	timeout $(TIMING_TIMEOUT) sta -no_init -no_splash -threads $(TIMING_THREADS) -exit

.PHONY: check-timing check-flat-timing check-port-skew check-timing-estimates

# Both checks run, and the target fails if either did
check-timing:
	$(MAKE) -k -f $(TIMING_ROOT)/checks/timing.mk check-flat-timing check-port-skew

# =============================================================================
# Estimates
# =============================================================================

# With FLAT_ESTIMATE=1 a level without a final database is timed from the
# netlist and placement parasitics of its newest database
flat_results = $(TIMING_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(REVISION)
flat_newest_db = $(firstword $(wildcard $(addprefix $(call flat_results,$(1))/,5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))

define flat_estimate_rule
$(FLAT_OUT)/estimate/$(1).v: $(call flat_newest_db,$(1))
	@test -n "$$<" || { echo "flat_timing: $(1) has no database to estimate from"; exit 1; }
	mkdir -p $$(@D)
	PLATFORM_DIR=$(TIMING_PLATFORM) ESTIMATE_DB=$$< ESTIMATE_OUT=$$(@D)/$(1) \
	  openroad -no_init -no_splash -threads 1 -exit $(CHECK_HOME)/checks/flat_timing.estimate.tcl \
	  > $$(@D)/$(1).log 2>&1 || { tail -5 $$(@D)/$(1).log; exit 1; }
endef

$(foreach level,pec_top pec_lane pec_history,$(eval $(call flat_estimate_rule,$(level))))

FLAT_ESTIMATES = $(if $(filter 1,$(FLAT_ESTIMATE)), \
	$(foreach level,pec_top pec_lane pec_history, \
	  $(if $(wildcard $(call flat_results,$(level))/6_final.odb),,$(FLAT_OUT)/estimate/$(level).v)))

check-timing-estimates: $(FLAT_ESTIMATES)

# =============================================================================
# Flat timing
# =============================================================================

# One session for each corner and mode. Every session runs, and the target
# fails if any of them missed or could not judge.
check-flat-timing: $(CHECK_TREE_STEP) $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  for mode in func shift; do \
	    rm -f $(FLAT_OUT)/$${corner}_$${mode}/verdict.txt; \
	    FLAT_OUT=$(FLAT_OUT) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      $(timing_sta) $(CHECK_HOME)/checks/flat_timing.tcl \
	      > $(FLAT_OUT)/$${corner}_$${mode}.log 2>&1 || failed=1; \
	    cat $(FLAT_OUT)/$${corner}_$${mode}/verdict.txt 2>/dev/null || \
	      { echo "flat_timing $$corner $$mode: ERROR no verdict ($(FLAT_OUT)/$${corner}_$${mode}.log)"; failed=1; }; \
	  done; \
	done; \
	echo "reports in $(FLAT_OUT)/CORNER_MODE/summary.txt"; \
	exit $$failed

# =============================================================================
# Port skew
# =============================================================================

check-port-skew: $(CHECK_TREE_STEP) $(FLAT_ESTIMATES)
	@mkdir -p $(SKEW_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  rm -f $(SKEW_OUT)/$$corner/verdict.txt; \
	  FLAT_OUT=$(SKEW_OUT) FLAT_CORNER=$$corner FLAT_MODE=func \
	    $(timing_sta) $(CHECK_HOME)/checks/port_skew.tcl \
	    > $(SKEW_OUT)/$$corner.log 2>&1 || failed=1; \
	  cat $(SKEW_OUT)/$$corner/verdict.txt 2>/dev/null || \
	    { echo "port_skew $$corner: ERROR no verdict ($(SKEW_OUT)/$$corner.log)"; failed=1; }; \
	done; \
	echo "reports in $(SKEW_OUT)/CORNER/summary.txt"; \
	exit $$failed
