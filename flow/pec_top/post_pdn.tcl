# -----------------------------------------------------------------------------
# post_pdn.tcl : supply check after the grid
# -----------------------------------------------------------------------------

# Unplaced cells are left out here, and the placed design is checked again
# by the report
foreach net { VDD VSS } {
  check_power_grid -net $net -floorplanning
}

# M8 and M9 get their resistance here as well as before the final report,
# so that a placed top can take a drop analysis. Without it psm stops on
# the placed database with PSM-0021.
source [file join [file dirname [info script]] layer_rc.tcl]
