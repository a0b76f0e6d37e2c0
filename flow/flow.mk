# -----------------------------------------------------------------------------
# flow.mk : partition flow targets on OpenROAD-flow-scripts
# -----------------------------------------------------------------------------

FLOW_CORES := 4
FLOW_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_GOAL  := $(.DEFAULT_GOAL)

# The platform assigns DONT_USE_CELLS itself, so the list goes on the
# command line. DFFHQx4 has no scan twin. ICG and SDFH cells stay usable
# because synthesis and the scan swap place them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*

orfs = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

# From the clock tree on, hold repair may use the HB delay cells, which the
# platform's *xp* pattern bars. One HB4xp67 then does the work of a chain of
# BUFx2 on a short scan path.
FLOW_DONT_USE_BACKEND = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* \
	*xp5_ASAP7* *xp75_ASAP7* AOI31xp67_* INVxp67_* NAND2xp67_* NOR2xp67_* \
	OAI31xp67_* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL*

# Detailed routing takes most of a partition's run, so it gets more threads
ROUTE_CORES ?= 8

# Hold read 7 ps worse after detailed routing than at global route, so the
# repair after the tree keeps 10 ps.

orfs_backend = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	NUM_CORES=$(if $(2),$(2),$(FLOW_CORES)) \
	SETUP_SLACK_MARGIN=10 \
	HOLD_SLACK_MARGIN=10 \
	DONT_USE_CELLS='$(FLOW_DONT_USE_BACKEND)'

place_report = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/place_report.tcl \
	RUN_LOG_NAME_STEM=place_report

check_floorplan = run RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	RUN_LOG_NAME_STEM=check_floorplan

route_report = run RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/route_report.tcl \
	RUN_LOG_NAME_STEM=route_report

# The repair script. OpenROAD reads a script as it runs it, so a copy
# (FIX_SCRIPT=...) keeps a long run apart from edits to the repository's.
FIX_SCRIPT ?= $(FLOW_ROOT)/flow/scripts/route_fix.tcl

# Repair on the routed database with sign-off's parasitics of it. The hold
# margin covers the 4 to 6 ps by which hold inside a block reads worse in
# flat timing than alone.
route_fix = run RUN_SCRIPT=$(FIX_SCRIPT) \
	RUN_LOG_NAME_STEM=route_fix \
	FIX_SPEF_DIR=$(FLOW_ROOT)/build/signoff/$(1)/parasitics \
	FIX_SPEF_WC=SS.spef \
	FIX_SPEF_BC=FF.spef \
	FIX_ROUTE_LAYERS=$(FLOW_ROOT)/flow/scripts/route_layers.tcl \
	FIX_HOLD_MARGIN=6 \
	FIX_SETUP_MARGIN=5

# =============================================================================
# Lane
# =============================================================================

.PHONY: lane-synth lane-floorplan lane-place lane-report lane-check lane-picture
.PHONY: lane-cts lane-grt lane-route lane-final lane-route-report lane-fix

lane-synth:
	$(call orfs,pec_lane) synth

lane-floorplan:
	$(call orfs,pec_lane) floorplan

lane-place:
	$(call orfs,pec_lane) place

# Each back-end stage starts from the saved database of the stage before
lane-cts:
	$(call orfs_backend,pec_lane) do-cts

lane-grt:
	$(call orfs_backend,pec_lane) do-5_1_grt

lane-route:
	$(call orfs_backend,pec_lane,$(ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-final:
	$(call orfs_backend,pec_lane) do-finish do-gds
	$(call orfs_backend,pec_lane) $(route_report)

lane-route-report:
	$(call orfs_backend,pec_lane) $(route_report)

lane-fix:
	$(call orfs_backend,pec_lane,$(ROUTE_CORES)) $(call route_fix,pec_lane)
	$(call orfs_backend,pec_lane) do-6_report do-gds
	$(call orfs_backend,pec_lane) $(route_report)

# Reruns one ORFS step from the database of the step before, for example
# make lane-step-3_3_place_gp
lane-step-%:
	$(call orfs,pec_lane) do-$*

# Removes a stage and all later ones, for example make lane-clean-place
lane-clean-%:
	$(call orfs,pec_lane) clean_$*

lane-report:
	$(call orfs,pec_lane) $(place_report)

lane-check:
	$(call orfs,pec_lane) $(check_floorplan)

lane-picture:
	FLOW_DESIGN=pec_lane $(FLOW_ROOT)/scripts/layout_picture.sh

# =============================================================================
# History
# =============================================================================

.PHONY: history-synth history-floorplan history-place history-report history-check history-picture
.PHONY: history-cts history-grt history-route history-final history-route-report history-fix

history-synth:
	$(call orfs,pec_history) synth

history-floorplan:
	$(call orfs,pec_history) floorplan

history-place:
	$(call orfs,pec_history) place

history-cts:
	$(call orfs_backend,pec_history) do-cts

history-grt:
	$(call orfs_backend,pec_history) do-5_1_grt

history-route:
	$(call orfs_backend,pec_history,$(ROUTE_CORES)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

history-final:
	$(call orfs_backend,pec_history) do-finish do-gds
	$(call orfs_backend,pec_history) $(route_report)

history-route-report:
	$(call orfs_backend,pec_history) $(route_report)

history-fix:
	$(call orfs_backend,pec_history,$(ROUTE_CORES)) $(call route_fix,pec_history)
	$(call orfs_backend,pec_history) do-6_report do-gds
	$(call orfs_backend,pec_history) $(route_report)

history-step-%:
	$(call orfs,pec_history) do-$*

history-clean-%:
	$(call orfs,pec_history) clean_$*

history-report:
	$(call orfs,pec_history) $(place_report)

history-check:
	$(call orfs,pec_history) $(check_floorplan)

history-picture:
	FLOW_DESIGN=pec_history $(FLOW_ROOT)/scripts/layout_picture.sh

# =============================================================================
# Both partitions
# =============================================================================

.PHONY: partitions-place partitions-check lane-gds history-gds

# Every stage from the placement on, in order, each from the saved database
# of the one before
lane-gds: lane-place
	$(MAKE) lane-cts
	$(MAKE) lane-grt
	$(MAKE) lane-route
	$(MAKE) lane-final

history-gds: history-place
	$(MAKE) history-cts
	$(MAKE) history-grt
	$(MAKE) history-route
	$(MAKE) history-final

partitions-place: lane-place history-place

partitions-check: lane-check history-check

# The including Makefile keeps its own default goal
.DEFAULT_GOAL := $(FLOW_GOAL)
