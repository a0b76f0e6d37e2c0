# -----------------------------------------------------------------------------
# eco.mk : patched source copy of the ECO revision
# -----------------------------------------------------------------------------

ECO_SOURCES     := $(BUILD)/eco/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-sources

# The copy is made afresh every time, because a patch applied twice fails.
# The design files in the copy name the copy's sources, so sign-off of the
# ECO revision reads them from the project's root.
eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -R rtl tb design.json designs $(ECO_SOURCES)/
	set -e; for file in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  echo "patch $$file"; \
	  patch -d $(ECO_SOURCES) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$file; \
	done

# =============================================================================
# Lane, ECO 1
# =============================================================================

ECO_LANE_BASE := $(BUILD)/flow/pec_lane/results/asap7/pec_lane/base
ECO_LANE_RTL   = $(abspath $(sort $(wildcard $(ECO_SOURCES)/rtl/pec_lane*.sv)) \
                   $(ECO_SOURCES)/rtl/pec_linebuf_ram.sv \
                   $(ECO_SOURCES)/rtl/pec_table_ram.sv \
                   $(ECO_SOURCES)/rtl/pec_clock_gate.sv)

.PHONY: eco-lane eco-lane-synth

# The patched RTL is synthesised as the base was, for the equivalence proof
eco-lane-synth: eco-sources
	$(call orfs,pec_lane) FLOW_VARIANT=eco VERILOG_FILES='$(ECO_LANE_RTL)' \
	  do-yosys-canonicalize do-yosys

# The ECO stage reads the base variant's final database and writes the
# filled database of its own variant, which the final report and the GDS
# steps then take as they would the flow's.
eco-lane: eco-lane-synth $(ECO_LANE_BASE)/6_final.odb
	$(call orfs_backend,pec_lane) FLOW_VARIANT=eco ECO_BASE_VARIANT=base \
	  run RUN_SCRIPT=$(abspath eco/scripts/eco1_lane.tcl) RUN_LOG_NAME_STEM=6_eco1_lane
	$(call orfs_backend,pec_lane) FLOW_VARIANT=eco do-6_report do-gds

include eco/top.mk

# =============================================================================
# History, ECO 2
# =============================================================================

include eco/history.mk
