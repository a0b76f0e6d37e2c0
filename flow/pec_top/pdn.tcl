# -----------------------------------------------------------------------------
# pdn.tcl : top power grid, M1 rails to the M9 mesh
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu   [expr { double([$block getDbUnitsPerMicron]) }]

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.480 -pitch 10.80 -offset 2.000
# Sign-off's ir check draws each partition's whole current (78 mA for a
# lane) at one node over the partition's middle. With M8 pairs every
# 10.8 um and M9 pairs every 21.6 um, that node read 3.22% (VSS) against
# 2%, and a map of the grid around it (scripts/ir_map.tcl) put 12 mV of
# the 20 mV on VDD in the M8 straps between it and the M9 straps, and
# 4 mV each in M7 and in the step from M7 to the node. The same map on
# M8 pairs every 5.4 um and M9 pairs every 10.8 um read 12.1 mV (1.73%)
# on VDD and 8.7 mV on VSS; M8 and M9 carry no signal here (runs/022).
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch 5.40  -offset 1.300
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 -offset 4.000

# Where the M9 pattern ends short enough of the core's east edge to leave
# room, one more pair stands 3.2 um inside that edge: its VDD strap starts
# 7.2 um inside the edge, and the pattern's last strap must end at least
# the pair's spacing (1.6 um) before that.
set core_width [expr { [[$block getCoreArea] dx] / $dbu }]
set m9_last_end [expr { 4.0 + 10.8 * floor(($core_width - 4.0 - 4.8) / 10.8) + 4.8 }]
if { $core_width - $m9_last_end >= 7.2 + 1.6 } {
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.80 \
    -offset [expr { $core_width - 7.200 }] -number_of_straps 1 -starts_with POWER
}
utl::report [format "M9 pattern ends %.2f um short of the core's east edge" [expr { $core_width - $m9_last_end }]]

# The default via arrays between M6 and M7 and between M8 and M9 break the
# kit's cut spacing, so those connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Partitions
# =============================================================================

# A lane draws about a third of its current within 10.8 um of each end of
# its M6 supply pins. Each partition therefore carries its own M7 straps:
# VDD and VSS pairs spread evenly from one end of the pins to the other,
# at the pitch nearest 5.4 um, and one more pair midway in each of the two
# outer steps at either end. The macro grid keeps the core's M7 straps off
# the partition, so every lane gets the same pattern.
#
# The outer straps stand 0.272 um inside the block's edges, over the pin
# ends, which stop 0.27 um short of them. The pitch is rounded down to the
# manufacturing grid, so that the last pair stays on the pins.
#
# The core's north edge lies 0.19 um above the history. The core's M7
# straps left in that sliver came out as stubs joined by a 50 nm M8 wire,
# so the history's grid takes a halo of one row on its north side.
set strap_width   0.544
set strap_spacing 0.480
set edge_inset    0.272

foreach {master halo} {
  pec_lane    {0}
  pec_history {0 0 0 0.27}
} {
  set width [expr { [[[ord::get_db] findMaster $master] getWidth] / $dbu }]
  set first [expr { $edge_inset + $strap_width / 2 }]
  set last  [expr { $width - $first - $strap_width - $strap_spacing }]
  set steps [expr { round(($last - $first) / 5.4) }]
  set pitch [expr { floor(1000 * ($last - $first) / $steps + 1e-6) / 1000 }]

  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo $halo

  add_pdn_stripe -grid $master -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $pitch -offset $first -starts_with POWER

  # Ends, pitch halved
  add_pdn_stripe -grid $master -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $pitch -offset [expr { $first + $pitch / 2 }] -number_of_straps 2 -starts_with POWER
  add_pdn_stripe -grid $master -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $pitch -offset [expr { $last - 1.5 * $pitch }] -number_of_straps 2 -starts_with POWER

  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $master -layers {M7 M8}
}
