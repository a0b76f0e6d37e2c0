# -----------------------------------------------------------------------------
# extract_spef.tcl : OpenRCX extraction of a saved database
# -----------------------------------------------------------------------------

# Run in a session of its own: extract_parasitics drops the router's patch
# shapes from the database that it reads, and run 016's repair stage wrote
# its result after an extraction in the same session, which left 17,207
# minimum-area and 1,893 corner-spacing faults in the routing.
read_db $::env(EXTRACT_ODB)

# Via resistance from the platform's RC settings (kilohms), which the
# technology LEF lacks
set stream [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $stream] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { 1000.0 * $kilohms }]
  }
}
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
