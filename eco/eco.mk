# -----------------------------------------------------------------------------
# eco.mk : patched source copy of the ECO revision
# -----------------------------------------------------------------------------

ECO_SOURCES     := $(BUILD)/eco/src
ECO_RTL_PATCHES := $(sort $(wildcard eco/rtl/*.patch))
ECO_TB_PATCHES  := $(sort $(wildcard eco/tb/*.patch))

.PHONY: eco-sources

# The copy is made afresh every time, because a patch applied twice fails.
# It is made beside the folder and takes its place only where its content
# differs, under a lock, so that the ECO stages that make signoff runs side
# by side never read a folder that another one is removing. The design
# files in the copy name the copy's sources, so sign-off of the ECO
# revision reads them from the project's root.
eco-sources:
	set -e; new=$(ECO_SOURCES).new.$$$$; \
	rm -rf $$new; mkdir -p $$new; \
	cp -R rtl tb design.json designs $$new/; \
	for file in $(ECO_RTL_PATCHES) $(ECO_TB_PATCHES); do \
	  echo "patch $$file"; \
	  patch -d $$new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$file; \
	done; \
	flock $(ECO_SOURCES).lock sh -c \
	  'if diff -r "$$1" "$$2" > /dev/null 2>&1; then rm -rf "$$1"; else rm -rf "$$2"; mv "$$1" "$$2"; fi' \
	  sh $$new $(ECO_SOURCES)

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
