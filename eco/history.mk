# -----------------------------------------------------------------------------
# history.mk : saturation record of ECO 2 on the routed history
# -----------------------------------------------------------------------------

ECO_HISTORY_BASE := $(BUILD)/flow/pec_history/results/asap7/pec_history/base
ECO_HISTORY_WORK := $(BUILD)/eco/pec_history
ECO_HISTORY_RTL   = $(abspath $(sort $(wildcard $(ECO_SOURCES)/rtl/pec_history*.sv)) \
                      $(ECO_SOURCES)/rtl/pec_heat_ram.sv)

# The variant's results sit beside the base's, where sign-off and the
# hand-off look for them. Logs, reports and objects stay in the ECO's own
# folder, so that no run of the base flow shares one.
ECO_HISTORY_VARIANT = FLOW_VARIANT=eco \
	RESULTS_DIR=$(abspath $(BUILD))/flow/pec_history/results/asap7/pec_history/eco \
	LOG_DIR=$(abspath $(ECO_HISTORY_WORK))/logs \
	REPORTS_DIR=$(abspath $(ECO_HISTORY_WORK))/reports \
	OBJECTS_DIR=$(abspath $(ECO_HISTORY_WORK))/objects

.PHONY: eco-history eco-history-synth

# The patched RTL is synthesised as the base was. Its netlist is the
# reference of the equivalence proof.
eco-history-synth: eco-sources
	$(call orfs,pec_history) $(ECO_HISTORY_VARIANT) VERILOG_FILES='$(ECO_HISTORY_RTL)' \
	  do-yosys-canonicalize do-yosys

# The stage's routing may take every signal net again, so it runs on
# ROUTE_CORES threads
eco-history: eco-history-synth $(ECO_HISTORY_BASE)/6_final.odb
	$(call orfs_backend,pec_history,$(ROUTE_CORES)) $(ECO_HISTORY_VARIANT) ECO_BASE_VARIANT=base \
	  run RUN_SCRIPT=$(abspath eco/scripts/eco2_history.tcl) RUN_LOG_NAME_STEM=6_eco2_history
	$(call orfs_backend,pec_history) $(ECO_HISTORY_VARIANT) do-6_report do-gds
