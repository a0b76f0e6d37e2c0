# -----------------------------------------------------------------------------
# top_views.tcl : Liberty and LEF of the routed top
# -----------------------------------------------------------------------------

set design $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
set view   $::env(HANDOFF_VIEW)
set folder $::env(HANDOFF_FOLDER)
file mkdir $folder

# =============================================================================
# Design and one corner
# =============================================================================

# The cells and the partitions' views of this corner only, as for the
# partitions' own views
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(HANDOFF_PARTITION_LIBS)] {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The routed top is timed with its clock tree. The SDC has no
# set_driving_cell, because write_timing_model adds the driver's delay to
# every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
utl::report "$design $view: [file tail $::env(HANDOFF_ODB)], partitions from $::env(HANDOFF_PARTITION_LIBS)"

# =============================================================================
# Timing view
# =============================================================================

write_timing_model -library_name ${design}_$view -cell_name $design \
  $folder/${design}_$view.lib

# =============================================================================
# Physical view
# =============================================================================

# The top routes on M1 to M7 and carries its supply mesh on M8 and M9, so
# every occupied layer is blocked over the whole outline
if { $view == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
