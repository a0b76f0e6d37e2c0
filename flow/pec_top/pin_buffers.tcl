# -----------------------------------------------------------------------------
# pin_buffers.tcl : a buffer beside each far-driven partition input
# -----------------------------------------------------------------------------

# The partitions' views allow 50 ps at a data input. Nets to the history's
# south edge cross the channels between lanes, which hold no rows, and the
# repair's buffers there were legalized back into the south strip: after
# placement 103 pins were over their limit, the worst at 289 ps (runs/016).
# Each input whose driver or any other load lies more than
# TOP_PIN_BUFFER_REACH um away gets
# a buffer in the first row outside the partition's edge, below the pin on
# the south edge and above it on the north edge. Inputs on the east and
# west edges face the channels and keep their nets.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr { $::env(TOP_PIN_BUFFER_REACH) * $units }]
set offset [expr { $::env(TOP_PIN_BUFFER_OFFSET) * $units }]
set buffer_cell [lindex [get_lib_cells */$::env(TOP_PIN_BUFFER)] 0]

set count 0
set skipped 0
set buffers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || ![$iterm isInputSignal] } {
      continue
    }
    if { [$net getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "clk" } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver == "" } {
      continue
    }

    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    # The farthest other cell pin on the net counts, not only the driver:
    # in run 020 lane 1's scan enable was driven from beside its pin by a
    # buffer that also drove an ICG 45 um away, and the pin read 102.2 ps
    # at SS against the view's 50 ps
    set distance 0
    foreach other [$net getITerms] {
      if { $other == $iterm } {
        continue
      }
      set other_box [$other getBBox]
      set distance [expr { max($distance, abs(([$other_box xMin] + [$other_box xMax]) / 2 - $pin_x) \
        + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $pin_y)) }]
    }
    if { $distance <= $reach } {
      continue
    }

    if { $pin_y - [$outline yMin] < [$outline yMax] - $pin_y } {
      set edge_y [expr { [$outline yMin] - $offset }]
    } else {
      set edge_y [expr { [$outline yMax] + $offset }]
    }
    if { min($pin_x - [$outline xMin], [$outline xMax] - $pin_x) \
           < min($pin_y - [$outline yMin], [$outline yMax] - $pin_y) } {
      incr skipped
      continue
    }

    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    # insert_buffer appends a number to both names
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr { double($pin_x) / $units }] [expr { double($edge_y) / $units }]] \
      -buffer_name pin_buffer_ -net_name pin_buffer_net_]
    lappend buffers $buffer
    incr count
  }
}
utl::report "Partition inputs buffered at their pins: $count, on east or west edges: $skipped"

# Supply pins are joined before the buffers are held, because global_connect
# skips a cell marked dont_touch (ODB-0383): in run 016 the 73 buffers'
# 146 supply pins stayed on no net, and sign-off's grid check failed.
global_connect
foreach buffer $buffers {
  set_dont_touch $buffer
}

detailed_placement
