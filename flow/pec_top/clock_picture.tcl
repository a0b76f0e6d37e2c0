# -----------------------------------------------------------------------------
# clock_picture.tcl : clock tree of the top by arrival
# -----------------------------------------------------------------------------

foreach lib $::env(WC_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PICTURE_ODB)
set ::clock_tree_built 1
read_sdc $::env(PICTURE_SDC)
set_propagated_clock [all_clocks]

# The final report's extraction where it exists, else placement parasitics
if { [info exists ::env(PICTURE_SPEF)] && [file exists $::env(PICTURE_SPEF)] } {
  read_spef $::env(PICTURE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

gui::show "save_clocktree_image -clock clk -width 2400 -height 1400 $::env(PICTURE_PNG)" false
