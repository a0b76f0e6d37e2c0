# -----------------------------------------------------------------------------
# scan_reorder.tcl : top chains reordered by clock leaf
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# A chain stitched by location steps between leaves of the tree at almost
# every flop, and each such step is a hold path across two branches that
# share little of the tree. Once the tree exists, each chain keeps its own
# flops but visits them leaf by leaf, nearest leaf next.

# The own flop whose SI a net reaches, directly or through the buffers
# that repair put on the scan path, with those buffers. Returns an empty
# flop at the chain's end.
proc next_flop { net } {
  set queue [list $net]
  set buffers {}
  set found {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "SI" && [string match SDFH* $master] } {
        lappend found $inst
      } elseif { [string match BUF* $master] && [[$inst findITerm Y] getNet] != "NULL" } {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  if { [llength $found] > 1 } {
    error "[[lindex $found 0] getName] and others share one scan input"
  }
  return [list [lindex $found 0] $buffers]
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Nearest-neighbour order of flops from a point
proc nearest_order { flops x y } {
  set order {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance {}
    set index 0
    foreach flop $flops {
      lassign [center $flop] fx fy
      set distance [expr { abs($fx - $x) + abs($fy - $y) }]
      if { $best_distance == {} || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set flops [lreplace $flops $best $best]
    lassign [center $flop] x y
  }
  return $order
}

proc leaf_steps { flops } {
  set steps 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if { [[$previous findITerm CLK] getNet] != [[$flop findITerm CLK] getNet] } {
      incr steps
    }
  }
  return $steps
}

# =============================================================================
# Chains
# =============================================================================

set partitions [list u_lane0 u_lane1 u_lane2 u_lane3 u_history]
for { set chain 0 } { $chain < 10 } { incr chain } {

  # Own flops of the chain, from the history's scan output for the core
  # chains and from scan_in's buffer for the fabric chains
  if { $chain < 8 } {
    set start [[[$block findInst u_history] findITerm "scan_out\[$chain\]"] getNet]
  } else {
    set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [[lindex [$start getITerms] 0] getInst]
    set start [[$buffer findITerm Y] getNet]
  }
  set flops {}
  set scan_buffers {}
  set net $start
  while { 1 } {
    lassign [next_flop $net] flop buffers
    if { $flop == {} } {
      break
    }
    lappend flops $flop
    set scan_buffers [concat $scan_buffers $buffers]
    set net [[$flop findITerm QN] getNet]
  }
  if { [llength $flops] == 0 } {
    error "scan chain $chain: no own flops found"
  }

  # The chain ends at the first buffer before scan_out, or at the port
  # The pin that the new last flop is to drive: the input of the buffer
  # nearest the last flop on the way to scan_out, but only through nets
  # that feed nothing else. A buffer whose output also feeds functional
  # logic stays on the old flop: in run 021 the long-wire buffer that fed
  # both the core reset synchronizer's inverter and scan_out was hung on
  # another flop, and sign-off's rtl check found the reset's next states
  # changed (runs/021).
  set port [$block findBTerm "scan_out\[$chain\]"]
  set end_pin $port
  set end_net [$port getNet]
  while { [set driver [$end_net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    set sinks [expr { [llength [$end_net getITerms]] - 1 + [llength [$end_net getBTerms]] }]
    if { $sinks > 1 } {
      break
    }
    set end_pin [$inst findITerm A]
    set end_net [$end_pin getNet]
  }
  # That net must lie on the last flop's output, through buffers
  set net $end_net
  while { $net != [[[lindex $flops end] findITerm QN] getNet] } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      error "scan chain $chain: scan_out is not reached from its last flop"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }

  # Leaves in nearest order from the chain's start, flops in nearest order
  # within each leaf
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] $flop
  }
  set driver [$start getFirstOutput]
  lassign [center [$driver getInst]] x y
  set order {}
  while { [dict size $leaves] > 0 } {
    set best {}
    set best_distance {}
    dict for { leaf members } $leaves {
      foreach flop $members {
        lassign [center $flop] fx fy
        set distance [expr { abs($fx - $x) + abs($fy - $y) }]
        if { $best_distance == {} || $distance < $best_distance } {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    set visited [nearest_order [dict get $leaves $best] $x $y]
    set order [concat $order $visited]
    dict unset leaves $best
    lassign [center [lindex $visited end]] x y
  }

  # A chain must not end on a synchronizer's first stage, whose input is
  # asynchronous
  set last [expr { [llength $order] - 1 }]
  set index $last
  while { $index >= 0 && [string match *stage1* [[lindex $order $index] getName]] } {
    incr index -1
  }
  if { $index < 0 } {
    error "scan chain $chain holds only synchronizer stages"
  }
  if { $index != $last } {
    set swap [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last $swap
  }

  # Stitching in the new order
  set before [leaf_steps $flops]
  set previous $start
  foreach flop $order {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $end_pin disconnect
  $end_pin connect $previous

  # Buffers of the old scan steps that now drive nothing
  set names [lsort -unique [lmap buffer $scan_buffers { $buffer getName }]]
  set removed 1
  while { $removed } {
    set removed 0
    foreach name $names {
      set buffer [$block findInst $name]
      if { $buffer == "NULL" } {
        continue
      }
      set output [[$buffer findITerm Y] getNet]
      if { $output == "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0) } {
        odb::dbInst_destroy $buffer
        if { $output != "NULL" } {
          odb::dbNet_destroy $output
        }
        set removed 1
      }
    }
  }

  utl::report [format "Scan chain %d: %d own flops, %d leaf steps before, %d after" \
    $chain [llength $order] $before [leaf_steps $order]]
}
