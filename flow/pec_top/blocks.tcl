# -----------------------------------------------------------------------------
# blocks.tcl : lane and history placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts macro_util.tcl]
source [file join [file dirname [info script]] .. scripts top_geometry.tcl]

set geometry [top_geometry]

set lanes [find_macros_by pec_lane {u_lane0 u_lane1 u_lane2 u_lane3}]
set history [find_macros_by pec_history u_history]
if { [llength $lanes] != 4 || [llength $history] != 1 } {
  error "expected four lanes and one history, found [llength $lanes] and [llength $history]"
}

# =============================================================================
# Lanes
# =============================================================================

# West to east in lane order, pins as drawn: streams south, history port
# north, halos facing each other across the channels
foreach lane $lanes origin [dict get $geometry lanes] {
  lassign $origin x y
  place_fixed $lane [microns_to_dbu $x] [microns_to_dbu $y] R0 0
}

# =============================================================================
# History
# =============================================================================

lassign [dict get $geometry history] x y
place_fixed [lindex $history 0] [microns_to_dbu $x] [microns_to_dbu $y] R0 0

# The channel between the lane row and the history keeps its rows below
# the history. Cut there in runs 013 to 015, the rows left no place near
# the history's south-edge pins, and nets to them crossed up to 95 um
# without a buffer (runs/016).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_box [[lindex $lanes 0] getBBox]

# =============================================================================
# North row
# =============================================================================

# Rows above the lanes are kept only in a band two channels high along
# the lanes' north edges, where the history-bus registers sit. The global
# placer starts every cell at the core's centre, which lies inside the
# history, and cells that left it northward stayed in the empty north row,
# far from their loads.
set band_top [expr { [$lane_box yMax] + 2 * round($::env(TOP_CHANNEL) * $dbu) }]
set removed 0
foreach row [$block getRows] {
  if { [[$row getBBox] yMin] >= $band_top } {
    odb::dbRow_destroy $row
    incr removed
  }
}
utl::report [format "Rows above %.3f um removed: %d" [expr { double($band_top) / $dbu }] $removed]
