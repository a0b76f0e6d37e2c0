# -----------------------------------------------------------------------------
# cts_setup.tcl : top clock wire model and partition clock pins
# -----------------------------------------------------------------------------

# The platform models every clock wire at 51 ohm/um. The tree is sized
# with M4's resistance and capacitance instead. The clock nets route on M5
# to M7, and with this model the top's registers read a mean arrival of
# 512.5 ps after the tree and 516.8 ps with the global routes of trial C
# (runs/014).
set_wire_rc -clock -layer M4

# =============================================================================
# Partition clock pins
# =============================================================================

# The tree builder would put the partitions on one tree with the clock
# gates and balance the top's flops to the partitions' insertion delay
# through the clock gates, which put the top's own flops up to 860 ps from
# the port and 290 ps from the partitions' registers. The partitions' pins
# leave the clock net here and get a branch of their own once the top's
# tree is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

if { [llength $::partition_clock_pins] != 5 } {
  error "expected five partition clock pins on clk, found [llength $::partition_clock_pins]"
}
utl::report "Partition clock pins held off the tree: [llength $::partition_clock_pins]"
