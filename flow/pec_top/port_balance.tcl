# -----------------------------------------------------------------------------
# port_balance.tcl : clock arrival of the port registers as one group
# -----------------------------------------------------------------------------

# Port registers of a clock port: the top's own registers that an input
# port reaches or that reach an output port, by the case analysis of the
# constraints loaded
proc port_registers { clock_port } {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk hclk} } {
      lappend inputs $port
    }
  }
  set registers [dict create]
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" } {
      continue
    }
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [clock_unit $inst] root unit
    if { $root == $clock_port } {
      dict set registers [$inst getName] [list $inst $unit]
    }
  }
  return [dict values $registers]
}

# The clock port that a register's clock pin hangs on, and the pin that
# sets its arrival: the clock gate's clock pin behind a gate, the
# register's own on the free-running tree. Buffers are passed through.
proc clock_unit { inst } {
  set unit [$inst findITerm CLK]
  set net [$unit getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $unit]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [string match ICG* [$master getName]] } {
      set unit [[$driver getInst] findITerm CLK]
    } elseif { ![string match BUF* [$master getName]] && ![string match HB* [$master getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm [expr { [string match ICG* [$master getName]] ? "CLK" : "A" }]] getNet]
  }
  return [list "" $unit]
}

# Sign-off holds the port registers within its tolerance of the mean clock
# arrival of all the clock's registers, not of the port registers alone,
# and takes each arrival midway between the early and the late one at each
# corner (the sign-off SDC library that the SDC sources, /opt/signoff/sdc.tcl). Run 021
# balanced the port registers around their own mean late arrival: they
# spread over 26 ps there, but sat 32 to 58 ps before the clock's mean
# (541.7 ps), and sign-off read 57.96 ps against 47.05 ps (runs/022).
# Arrivals here are therefore the library's, at the slow corner, in ps.
if { [info commands ::clock_arrival::at_vertex] == "" } {
  source /opt/signoff/sdc.tcl
}

proc balance_corner { times } {
  if { [dict size $times] == 1 } {
    return [lindex [dict keys $times] 0]
  }
  foreach corner [dict keys $times] {
    if { $corner in { WC slow SS } } {
      return $corner
    }
  }
  error "no slow corner among [dict keys $times]"
}

proc pin_arrival { iterm } {
  set pin [get_pins [sta_pin_name [$iterm getInst] [$iterm getMTerm]]]
  # The path iterator reads no arrival on a pin that an edit made since the
  # last timing update (a new delay stage), so timing is brought up to date
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found clk] } {
    error "no arrival of clk at [get_full_name $pin]"
  }
  set times [dict get $found clk]
  return [sta::time_sta_ui [dict get $times [balance_corner $times]]]
}

# The mean that sign-off holds the port registers to
proc clock_mean_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { [dict size $means] == 0 } {
    error "no propagated arrival of $clock"
  }
  return [sta::time_sta_ui [dict get $means [balance_corner $means]]]
}

# Removes the port branches and delay stages that drive nothing
proc remove_unloaded_branch { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver == "NULL" || ![string match clkbuf_port* [$driver getName]] } {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# Balances the units of the port registers of clk around the mean arrival
# of all the registers of clk. A unit early by more than the tolerance gets delay
# buffers ahead of its pin (mode pad or rehang), and one that is late is
# hung, with the units of the same kind within 30 um, on the free-running
# tree where a branch of its own reaches the mean less half the tolerance
# (mode rehang). Mode report changes nothing. The first call's mean stays
# the target of later calls in the session, because every move shifts the
# mean. Returns the number of units changed.
proc balance_port_registers { tolerance stage prefix mode } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set branch_master [[ord::get_db] findMaster $::env(TOP_BRANCH_BUFFER)]
  set delay_master [[ord::get_db] findMaster $::env(TOP_BRANCH_DELAY_BUFFER)]

  # Units and the arrival of their port registers
  set sum 0.0
  set count 0
  set units [dict create]
  foreach entry [port_registers clk] {
    lassign $entry inst unit
    set arrival [pin_arrival [$inst findITerm CLK]]
    set sum [expr { $sum + $arrival }]
    incr count
    set key "[[$unit getInst] getName]/[[$unit getMTerm] getName]"
    dict lappend units $key [list $unit $arrival]
  }
  if { $count == 0 } {
    error "no port registers of clk found"
  }
  set mean [expr { $sum / $count }]
  if { ![info exists ::port_register_target] } {
    set ::port_register_target [clock_mean_arrival clk]
  }
  set target $::port_register_target
  set late {}
  set early {}
  set spread_min 1e9
  set spread_max -1e9
  dict for { key entries } $units {
    set offset 0.0
    foreach entry $entries {
      set offset [expr { $offset + [lindex $entry 1] - $target }]
      set spread_min [expr { min($spread_min, [lindex $entry 1]) }]
      set spread_max [expr { max($spread_max, [lindex $entry 1]) }]
    }
    set offset [expr { $offset / [llength $entries] }]
    set unit [lindex [lindex $entries 0] 0]
    if { $offset > $tolerance } {
      lappend late [list $unit $offset]
    } elseif { $offset < -$tolerance } {
      lappend early [list $unit $offset]
    }
  }
  utl::report [format "Port registers of clk: %d, mean %.1f ps (target %.1f ps), from %.1f to %.1f ps; %d units late, %d early by over %.1f ps" \
    $count $mean $target $spread_min $spread_max [llength $late] [llength $early] $tolerance]

  # Early units: delay stages ahead of the pin
  set moved 0
  if { $mode == "report" } {
    return 0
  }
  foreach entry $early {
    lassign $entry unit offset
    set stages [expr { int(round(-$offset / $stage)) }]
    lassign [[$unit getInst] getLocation] x y
    for { set index 0 } { $index < $stages } { incr index } {
      delay_loads [$unit getNet] [list $unit] $delay_master ${prefix}_delay_${moved}_$index $x $y
    }
    utl::report [format "  %s early by %.1f ps: %d delay stages" \
      [[$unit getInst] getName] [expr { -$offset }] $stages]
    incr moved
  }

  # Free-running nets of clk that a branch may leave, as in the partition
  # taps, but not the partitions' own branches
  set free_nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [string match clkbuf_u_* [$net getName]] } {
      continue
    }
    set arrival {}
    set points {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend points [$inst getLocation]
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load_arrival [pin_arrival $iterm]
      set arrival [expr { $arrival == {} ? $load_arrival : min($arrival, $load_arrival) }]
      if { [string match BUF* [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend queue $output
        }
      }
    }
    if { $arrival != {} } {
      lappend free_nets [list $net $arrival $points]
    }
  }

  # Late units, grouped with their neighbours of the same kind
  if { $mode != "rehang" } {
    foreach entry $late {
      utl::warn FLW 3 [format "%s late by %.1f ps, left as it is" \
        [[[lindex $entry 0] getInst] getName] [lindex $entry 1]]
    }
    return $moved
  }
  set groups {}
  foreach entry $late {
    lassign $entry unit offset
    lassign [[$unit getInst] getLocation] x y
    set placed 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [lindex $groups $index] members group_x group_y group_offset gated
      set is_gate [string match ICG* [[[$unit getInst] getMaster] getName]]
      if { $is_gate == $gated && !$gated
           && abs($x - $group_x) + abs($y - $group_y) < 30 * $dbu
           && abs($offset - $group_offset) < $tolerance } {
        lset groups $index 0 [concat $members [list $unit]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list [list $unit] $x $y $offset \
        [string match ICG* [[[$unit getInst] getMaster] getName]]]
    }
  }

  foreach group $groups {
    lassign $group members group_x group_y offset
    set desired [expr { [pin_arrival [lindex $members 0]] - $offset - $tolerance / 2.0 }]

    # The latest tap whose branch still reaches the pins in time
    set best {}
    foreach candidate $free_nets {
      lassign $candidate net arrival points
      if { [$net getName] == [[[lindex $members 0] getNet] getName] } {
        continue
      }
      foreach point $points {
        lassign $point x y
        set distance [expr { double(abs($x - $group_x) + abs($y - $group_y)) / $dbu }]
        set estimate [expr { $arrival + [branch_estimate $distance] }]
        if { $estimate <= $desired && ($best == {} || $estimate > [lindex $best 0]) } {
          set best [list $estimate $net $x $y $arrival]
        }
      }
    }
    if { $best == {} } {
      utl::warn FLW 2 "no tap reaches [[[lindex $members 0] getInst] getName] by [format %.1f $desired] ps"
      continue
    }
    lassign $best estimate tap tap_x tap_y arrival

    set distance [expr { double(abs($tap_x - $group_x) + abs($tap_y - $group_y)) / $dbu }]
    set segments [branch_segments $distance]
    set net $tap
    for { set index 0 } { $index <= $segments } { incr index } {
      set x [expr { $tap_x + ($group_x - $tap_x) * $index / $segments }]
      set y [expr { $tap_y + ($group_y - $tap_y) * $index / $segments }]
      set net [add_clock_buffer $branch_master ${prefix}_branch_${moved}_$index $net $x $y]
    }
    foreach unit $members {
      set old [$unit getNet]
      $unit disconnect
      $unit connect $net
      remove_unloaded_branch $old
    }
    set stages [expr { int(round(($desired - $estimate) / $stage)) }]
    set last [[$block findInst ${prefix}_branch_${moved}_$segments] findITerm A]
    for { set index 0 } { $index < $stages } { incr index } {
      delay_loads [$last getNet] [list $last] $delay_master ${prefix}_delay_${moved}_$index \
        $group_x $group_y
    }
    utl::report [format "  %s and %d more late by %.1f ps: tap %s at %.1f ps, %d buffers over %.0f um, %d delay stages" \
      [[[lindex $members 0] getInst] getName] [expr { [llength $members] - 1 }] $offset \
      [$tap getName] $arrival [expr { $segments + 1 }] $distance $stages]
    incr moved
  }
  return $moved
}
