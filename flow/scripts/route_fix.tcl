# -----------------------------------------------------------------------------
# route_fix.tcl : slew and timing repair on the routed database
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set ::fix_scripts [file dirname [file normalize [info script]]]

# The routed database, and the parasitics that sign-off extracted from it,
# one file a corner. The result replaces the filled database, and the
# flow's final report then writes 6_final again.
#
# With FIX_PORT_REFERENCE, the constraints are the final SDC with the port
# budgets' reference registers chosen again on sign-off's parasitics
# (port_reference.tcl, in a session of its own), so that the repair times
# the ports from the mean clock arrival that sign-off times them from. The
# result keeps that SDC.
set sdc_name 6_final.sdc
if { [info exists ::env(FIX_PORT_REFERENCE)] && $::env(FIX_PORT_REFERENCE) } {
  set sdc_name fix_ports.sdc
  set ::env(FIX_PORT_SDC) $::env(RESULTS_DIR)/$sdc_name
  file delete -force $::env(FIX_PORT_SDC)
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/port_reference.log \
    [file join [file dirname [file normalize [info script]]] port_reference.tcl] >@ stdout 2>@ stderr
}
load_design 6_final.odb $sdc_name
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# =============================================================================
# Sign-off's parasitics
# =============================================================================

# At the top, names that the tools made at the top scope from hierarchical
# ones (clknet_0_u_stream_out/_10348_) are escaped first: read as they
# stand, at least a thousand of the top's nets stayed without parasitics
# (runs/014).
set modules {}
foreach module_instance [$block getModInsts] {
  if { [[$module_instance getParent] getName] == [[$block getTopModule] getName] } {
    lappend modules [$module_instance getName]
  }
}

set final_time [file mtime $::env(RESULTS_DIR)/6_final.odb]
foreach corner $::env(CORNERS) {
  set spef $::env(FIX_SPEF_DIR)/$::env(FIX_SPEF_$corner)
  if { ![file exists $spef] || [file mtime $spef] < $final_time } {
    error "no sign-off parasitics of the final database for corner $corner: $spef"
  }
  if { [info exists ::env(FIX_SPEF_NAMES)] && $::env(FIX_SPEF_NAMES) } {
    set named $::env(RESULTS_DIR)/fix_$corner.spef
    exec python3 [file join [file dirname [info script]] spef_names.py] \
      $spef $named {*}$modules >@ stdout
    set spef $named
  }
  read_spef -corner $corner $spef
}

# A routed net that the parasitics leave out is timed without its wire,
# and repair would miss its slew (a cloned clock gate of run 015, whose
# scan-enable pin read 59 ps here and 501 ps in sign-off). Every driver
# without parasitics must have no routed wire.
proc unannotated_routed_nets { } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set routed {}
  foreach line [split $report "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      lappend routed [$net getName]
    }
  }
  return [lsort -unique $routed]
}

set missing [unannotated_routed_nets]
if { [llength $missing] > 0 } {
  utl::warn FLW 1 "[llength $missing] routed nets without sign-off parasitics: [lrange $missing 0 9]"
}

# Flat names that hold the divider are renamed, so that the next
# extraction, the stage's own and sign-off's, names them as the database
# does. Parasitics already read stay with their nets.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string first / $name] >= 0 && [lsearch -exact $modules [lindex [split $name /] 0]] < 0 } {
    $inst rename [string map {\\/ _ / _} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [string first / $name] >= 0 && [lsearch -exact $modules [lindex [split $name /] 0]] < 0 } {
    $net rename [string map {\\/ _ / _} $name]
    incr renamed
  }
}
utl::report "Route fix: $renamed flat names with a divider renamed"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# =============================================================================
# Rounds of repair
# =============================================================================

# The HB delay cells serve hold repair only. Left free for the slew and
# setup repairs, repair_design took HB1xp67 as load buffers on the top's
# output slot select nets, and setup at SS fell from +9.7 to -91.3 ps
# (runs/014).
set delay_cells [get_lib_cells */HB*]
source $::env(FIX_ROUTE_LAYERS)
remove_fillers

# Clock nets whose register pins see more slew than FIX_CLOCK_SLEW (ps, at
# the worst corner loaded) are split: the half of the sinks farthest from
# the driver move to a new buffer of the driver's size at their centre.
# A net with fewer than four sinks gets the buffer beside all of them,
# unless they lie farther apart than from the driver. A farthest sink that
# is a buffer on its own takes the next sinks with it, up to the first
# register pin.
# Larger drivers did not cure such nets in run 015, whose slew the wire
# sets (140.2 ps behind a BUFx24).
proc split_slow_clock_nets { bound round } {
  set block [ord::get_db_block]
  set nets [dict create]
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] 1
    if { [get_property $pin slew_max] > $bound } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  set index 0
  dict for { name net } $nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if { $driver == "" } {
      utl::report "  $name: no driver, left as it is"
      continue
    }
    set origin [[$driver getInst] getLocation]
    set ranked {}
    foreach iterm $sinks {
      set location [[$iterm getInst] getLocation]
      set distance [expr { abs([lindex $location 0] - [lindex $origin 0]) \
        + abs([lindex $location 1] - [lindex $origin 1]) }]
      lappend ranked [list $distance $iterm $location]
    }
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    set far [lrange $ranked 0 [expr { max(1, [llength $ranked] / 2) - 1 }]]
    # A net of fewer than four sinks moves whole to a buffer at their
    # centre when its wire runs mostly from the driver to them. When the
    # sinks lie farther apart than the driver stands from their centre, a
    # buffer at the centre leaves the same wire to each of them, and the
    # farthest sink moves alone: run 022's top kept 67.4 ps at TT on
    # u_stream_in/lane_data[130], 80 um from its driver at the centre of
    # its leaf's three sinks, which spread 122 um.
    if { [llength $sinks] < 4 } {
      set x 0
      set y 0
      foreach entry $ranked {
        incr x [lindex [lindex $entry 2] 0]
        incr y [lindex [lindex $entry 2] 1]
      }
      set centre_x [expr { $x / [llength $ranked] }]
      set centre_y [expr { $y / [llength $ranked] }]
      set spread 0
      foreach entry $ranked {
        set location [lindex $entry 2]
        set spread [expr { max($spread, abs([lindex $location 0] - $centre_x) \
          + abs([lindex $location 1] - $centre_y)) }]
      }
      set reach [expr { abs($centre_x - [lindex $origin 0]) + abs($centre_y - [lindex $origin 1]) }]
      if { $spread <= $reach } {
        set far $ranked
      }
    }
    # One buffer on its own moved to a new buffer would stand beside it and
    # add only a stage in series, with the same wire to it. The sinks next
    # in distance join it, up to the first register pin, so that the wire
    # past that pin to the buffer leaves the driver's net: in run 028 a
    # leaf of three sinks kept 180.4 ps at TT on u_stream_in/lane_data[137],
    # 88 um from its driver on the way to a split buffer 163 um away, round
    # after round, because the buffer alone was the farthest sink.
    if { [llength $far] == 1 && ![dict exists $register_pins [lindex [lindex $far 0] 1]] } {
      set far {}
      set register 0
      foreach entry $ranked {
        lappend far $entry
        if { [dict exists $register_pins [lindex $entry 1]] } {
          set register 1
          break
        }
      }
      if { !$register || [llength $far] == [llength $ranked] } {
        utl::report "  $name: the farthest sink is a buffer with no register pin between, left as it is"
        continue
      }
    }
    # A buffer at the centre of every sink beside a driver that already
    # stands there adds only delay in series: run 022's top stacked four
    # on one leaf of three sinks over four rounds, and the capture of
    # u_stream_in/lane_data[130] came 35 ps later for it (hold -15.4 ps)
    set x 0
    set y 0
    foreach entry $far {
      incr x [lindex [lindex $entry 2] 0]
      incr y [lindex [lindex $entry 2] 1]
    }
    set centre_x [expr { $x / [llength $far] }]
    set centre_y [expr { $y / [llength $far] }]
    if { [llength $far] == [llength $sinks]
         && abs($centre_x - [lindex $origin 0]) + abs($centre_y - [lindex $origin 1])
            < 5 * [$block getDbUnitsPerMicron] } {
      utl::report "  $name: driver within 5 um of its sinks' centre, left as it is"
      continue
    }
    set x 0
    set y 0
    set pins {}
    foreach entry $far {
      set iterm [lindex $entry 1]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      incr x [lindex [lindex $entry 2] 0]
      incr y [lindex [lindex $entry 2] 1]
    }
    set units [$block getDbUnitsPerMicron]
    set location [list [expr { double($x) / [llength $far] / $units }] \
      [expr { double($y) / [llength $far] / $units }]]
    set master [[[$driver getInst] getMaster] getName]
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pins \
      -location $location -buffer_name clock_split_${round}_$index \
      -net_name clock_split_net_${round}_$index]
    # The new leaf is a clock net, whose wire a later round keeps
    foreach iterm [[sta::sta_to_db_inst $buffer] getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getNet] setSigType CLOCK
      }
    }
    utl::report "  $name: [llength $far] of [llength $sinks] sinks to clock_split_${round}_$index ($master)"
    incr index
  }
  return $index
}

# The stage's own extraction of its routed result, in a session of its own
# on the saved database, read for every corner as sign-off reads its one
# extraction
proc extract_stage { round } {
  set odb $::env(RESULTS_DIR)/fix_round_$round.odb
  set spef $::env(RESULTS_DIR)/fix_round_$round.spef
  write_db $odb
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $::env(LOG_DIR)/extract_round_$round.log \
    [file join $::fix_scripts extract_spef.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Cells within a micron of any given cell, in its own row or the rows
# above and below
proc neighbour_cells { cells } {
  set block [ord::get_db_block]
  set reach [expr { [$block getDbUnitsPerMicron] }]
  set bucket [expr { 4 * $reach }]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] } {
      continue
    }
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bucket }] } { $x <= [$box xMax] / $bucket } { incr x } {
      dict lappend grid $x,[expr { [$box yMin] / $bucket }] $inst
    }
  }
  set found [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x_min [expr { [$box xMin] - $reach }]
    set x_max [expr { [$box xMax] + $reach }]
    set y_min [expr { [$box yMin] - $reach }]
    set y_max [expr { [$box yMax] + $reach }]
    for { set x [expr { $x_min / $bucket }] } { $x <= $x_max / $bucket } { incr x } {
      for { set y [expr { $y_min / $bucket }] } { $y <= $y_max / $bucket } { incr y } {
        if { ![dict exists $grid $x,$y] } {
          continue
        }
        foreach other [dict get $grid $x,$y] {
          set other_box [$other getBBox]
          if { [$other_box xMax] >= $x_min && [$other_box xMin] <= $x_max
               && [$other_box yMax] >= $y_min && [$other_box yMin] <= $y_max } {
            dict set found [$other getName] $other
          }
        }
      }
    }
  }
  return [dict values $found]
}

# insert_buffer -location legalizes the new cell at once, and in a session
# whose detailed placer holds no grid yet it crashed (SIGSEGV in
# dpl::Opendp::pointOffMacro, SIGFPE without a location). A legalization
# with every placed cell locked builds that grid and moves nothing.
proc init_legalizer { } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Inputs of hardened blocks whose slew at the worst corner loaded is over
# FIX_PIN_SLEW ps get a buffer of FIX_PIN_SLEW_BUFFER beside the pin.
# repair_design judges a net by its driver's limit and left such pins over
# the views' 50 ps: in run 021 an INVx1 two microns from a lane's pin gave
# it 55.3 ps at SS through all three rounds.
proc mend_pin_slew { bound round } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */$::env(FIX_PIN_SLEW_BUFFER)] 0]
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || [$net getSigType] == "CLOCK" } {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if { [get_property $pin slew_max] > $bound } {
        lappend pins [list $pin $iterm]
      }
    }
  }
  set index 0
  foreach entry $pins {
    lassign $entry pin iterm
    set box [$iterm getBBox]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }] \
                       [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]]
    set failed [catch {
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name pin_slew_${round}_$index -net_name pin_slew_net_${round}_$index
    } message]
    if { $failed } {
      utl::report "  pin slew: [get_full_name $pin] left as it is: $message"
      continue
    }
    incr index
  }
  utl::report "Pin slew round $round: $index buffers at [llength $pins] block inputs over $bound ps"
  return $index
}

# Pins over their slew limit that repair_design leaves, because it judges
# a net at its driver and not at the far end of its wire, get a stronger
# driver: a buffer or inverter two sizes up. In run 021 a BUFx2 that
# drives 35 scan-enable pins over 57 um left the farthest at 321.2 ps
# against 320 ps through five rounds.
proc mend_load_slew { round } {
  set larger [dict create \
    BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx10 \
    BUFx8 BUFx12f BUFx10 BUFx12f BUFx12 BUFx16f \
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8 INVx6 INVx8 INVx8 INVx11]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set done {}
  set count 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      utl::report "  load slew: $name not found, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] == "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [lsearch -exact $done [$inst getName]] >= 0 || [$inst isDoNotTouch] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^((BUF|INV)x[0-9]+f?)_ASAP7_75t_(\S+)$} $master -> size kind vt] || ![dict exists $larger $size] } {
      utl::report "  load slew: $name driven by $master, left as it is"
      continue
    }
    set cell [get_lib_cells -quiet */[dict get $larger $size]_ASAP7_75t_$vt]
    if { $cell == "" } {
      continue
    }
    replace_cell [get_cells [$inst getName]] [lindex $cell 0]
    lappend done [$inst getName]
    incr count
    utl::report "  load slew: $name, [$inst getName] $master to [dict get $larger $size]_ASAP7_75t_$vt"
  }
  utl::report "Load slew round $round: $count drivers made stronger"
  return $count
}

# Hold endpoints that repair_timing leaves under the margin (RSZ-0064, or
# paths that it judged by the wrong wires) get a delay cell in front of
# the register's data pin, where the pin's setup slack at every corner
# keeps FIX_HOLD_MEND_SETUP ps (the slow corner's delay of the cell
# included). The cells are placed beside the register and legalized with
# the round's other new cells. Up to four passes, one cell per endpoint
# and pass, each pass timed again. In run 020 the top's last round left
# 37 endpoints of the output FIFO 13.0 ps short.
proc mend_hold { margin setup_keep round } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
  set total 0
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    # The paths' endpoints and slacks are read first, because a setup
    # query starts a new search, which frees the paths found (a crash in
    # sta::Properties::getProperty on the next one)
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 2000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack]]
    }
    set candidates {}
    foreach end $ends {
      lassign $end pin hold
      if { [get_property $pin is_port] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup == "INF" || $setup < $setup_keep } {
        continue
      }
      lappend candidates [list $pin $inst $hold $setup]
    }
    if { [llength $candidates] == 0 } {
      break
    }
    set index 0
    foreach candidate $candidates {
      lassign $candidate pin inst hold setup
      set location [$inst getLocation]
      set failed [catch {
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [expr { double([lindex $location 0]) / $units }] \
                          [expr { double([lindex $location 1]) / $units }]] \
          -buffer_name hold_mend_${round}_${pass}_$index \
          -net_name hold_mend_net_${round}_${pass}_$index
      } message]
      if { $failed } {
        utl::report "  hold mend: [get_full_name $pin] left as it is: $message"
        continue
      }
      incr index
    }
    incr total $index
    utl::report "Hold mend round $round pass $pass: $index delay cells on [llength $candidates] endpoints under $margin ps"
    if { $index == 0 } {
      break
    }
  }
  report_worst_slack -min -digits 1
  return $total
}

# Removes the wires of every signal net on a cell, once each, and with
# keep_clock set, of every one but its clock nets
proc destroy_wires { inst touched_name { keep_clock 0 } } {
  upvar $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]] } {
      continue
    }
    if { $keep_clock && [$net getSigType] == "CLOCK" } {
      continue
    }
    dict set touched [$net getName] 1
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# The count of new or resized cells over all rounds is written beside the
# result at the end, where make signoff reads whether another pass would
# change anything; a stage that stops leaves no count
set changed_file $::env(RESULTS_DIR)/route_fix_changed.txt
file delete -force $changed_file
set changed_total 0

set rounds [expr { [info exists ::env(FIX_ROUNDS)] ? $::env(FIX_ROUNDS) : 1 }]
for { set round 1 } { $round <= $rounds } { incr round } {
  utl::report "Route fix round $round"

  # Only new and resized cells may move: every other instance is locked
  # around the legalization and given back its status afterwards
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
  }
  global_route -start_incremental

  if { [info exists ::env(FIX_CLOCK_SLEW)] || [info exists ::env(FIX_HOLD_MEND)] || [info exists ::env(FIX_PIN_SLEW)] } {
    init_legalizer
  }
  if { [info exists ::env(FIX_CLOCK_SLEW)] } {
    set split [split_slow_clock_nets $::env(FIX_CLOCK_SLEW) $round]
    utl::report "Clock nets split: $split"
  }

  # Level's own clock edits of the round
  if { [info exists ::env(FIX_ROUND_TCL)] } {
    set ::fix_round $round
    source $::env(FIX_ROUND_TCL)
    # The level's clock edits make new leaf nets, which are judged too: in
    # run 020 six register pins of the top read 244 ps at TT after the
    # port-register balance of the last round had moved them
    if { [info exists ::env(FIX_CLOCK_SLEW)] } {
      set split [split_slow_clock_nets $::env(FIX_CLOCK_SLEW) ${round}b]
      utl::report "Clock nets split after the level's clock edits: $split"
    }
  }

  # A later round whose repair cannot build its nets' trees from the
  # global routes ends the repair, and the routing of the round before
  # stands: in run 021 the second round of the final stage stopped with
  # RSZ-0074 on a net that the first round had routed again
  #
  # With FIX_HOLD_ONLY, the round only adds hold cells: no slew or setup
  # repair, which would resize or move cells of an ECO's base revision
  set hold_only [expr { [info exists ::env(FIX_HOLD_ONLY)] && $::env(FIX_HOLD_ONLY) }]
  set repair_failed [catch {
    set_dont_use $delay_cells
    if { !$hold_only } {
      if { [info exists ::env(FIX_SLEW_MARGIN)] } {
        repair_design -verbose -slew_margin $::env(FIX_SLEW_MARGIN)
      } else {
        repair_design -verbose
      }
    }
    if { !$hold_only && [info exists ::env(FIX_PIN_SLEW)] } {
      mend_pin_slew $::env(FIX_PIN_SLEW) $round
    }
    if { !$hold_only && [info exists ::env(FIX_LOAD_SLEW)] && $::env(FIX_LOAD_SLEW) } {
      mend_load_slew $round
    }
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN) -setup_margin 0 -verbose
    if { [info exists ::env(FIX_HOLD_MEND)] && $::env(FIX_HOLD_MEND) } {
      mend_hold $::env(FIX_HOLD_MARGIN) $::env(FIX_HOLD_MEND_SETUP) $round
    }
    set_dont_use $delay_cells
    if { !$hold_only } {
      repair_timing -setup -setup_margin $::env(FIX_SETUP_MARGIN) -verbose
    }
  } message]
  if { $repair_failed } {
    if { $round == 1 } {
      error $message
    }
    utl::warn FLW 5 "Route fix round $round: repair stopped ($message), the routing of round [expr { $round - 1 }] stands"
    global_route -end_incremental
    break
  }

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [$inst getMaster] } {
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  utl::report "Route fix round $round: [llength $changed] new or resized cells"
  incr changed_total [llength $changed]

  # Wires of every net on a new or resized cell are routed again, and so
  # are those of the cells beside them, whose pins the new cells can cut
  # off. Where the router still finds a pin without an access point
  # (DRT-1231, which it raises about 14 minutes in at the top), every
  # signal wire is removed and the whole block is routed again on the
  # global routes. FIX_ROUTE_ALL starts there: at the top, DRT-1231 stopped
  # the router on the scan-enable pin of an untouched flop both in the
  # trial on run 015's database and in run 016.
  #
  # With FIX_KEEP_CLOCK_WIRES, the clock nets that the round left as they
  # were keep their wires when every other signal net is routed again. In
  # run 020 the whole top was routed again in each round, its clock nets
  # too, and the last round's hold repair to +6 ps ended at -13.0 ps on its
  # own extraction. Should the router stop on DRT-1231 all the same, the
  # clock nets are routed again as well.
  #
  # With FIX_ROUTE_ALL_ROUNDS, the rounds after that many route only the
  # nets that they changed and their neighbours' nets: in run 021 each
  # round that routed every signal net again ended 9 to 18 ps of hold below
  # its repair (+6.1 ps repaired, -12.3 ps on its own extraction), while
  # the later rounds changed only 4 to 6 cells.
  set touched {}
  set route_all_rounds [expr { [info exists ::env(FIX_ROUTE_ALL_ROUNDS)] ? $::env(FIX_ROUTE_ALL_ROUNDS) : $rounds }]
  if { [info exists ::env(FIX_ROUTE_ALL)] && $::env(FIX_ROUTE_ALL) && $round <= $route_all_rounds } {
    set route_all 1
    if { [info exists ::env(FIX_KEEP_CLOCK_WIRES)] && $::env(FIX_KEEP_CLOCK_WIRES) } {
      set route_all 2
      foreach inst $changed {
        destroy_wires $inst touched
      }
    }
  } else {
    # The cells beside the changed ones keep the wires of their clock
    # nets with FIX_KEEP_CLOCK_WIRES: a leaf net routed again moves the
    # arrival at every register on it
    set route_all 0
    set keep_clock [expr { [info exists ::env(FIX_KEEP_CLOCK_WIRES)] && $::env(FIX_KEEP_CLOCK_WIRES) }]
    foreach inst $changed {
      destroy_wires $inst touched
    }
    foreach inst [neighbour_cells $changed] {
      destroy_wires $inst touched $keep_clock
    }
    utl::report "Route fix round $round: [dict size $touched] nets routed again"
  }
  global_route -end_incremental

  if { [llength $changed] == 0 } {
    utl::report "Route fix round $round: nothing changed, the routing stands"
    break
  }

  for { set attempt 1 } { 1 } { incr attempt } {
    if { $route_all == 1 } {
      foreach net [$block getNets] {
        if { ![$net isSpecial] && [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::report "Route fix round $round: every signal net routed again"
    } elseif { $route_all == 2 } {
      set kept 0
      foreach net [$block getNets] {
        if { [$net isSpecial] || [$net getWire] == "NULL" } {
          continue
        }
        if { [$net getSigType] == "CLOCK" } {
          incr kept
          continue
        }
        odb::dbWire_destroy [$net getWire]
      }
      utl::report "Route fix round $round: every signal net routed again but $kept clock nets that the round left as they were"
    }
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/5_route_fix_drc_$round.rpt -verbose 0
    } message]
    if { !$failed } {
      break
    }
    if { $route_all == 1 || ![string match *DRT-1231* $message] } {
      error $message
    }
    # Changed nets alone, then every net but the untouched clock nets,
    # then every net
    if { $route_all == 0 && [info exists ::env(FIX_KEEP_CLOCK_WIRES)] && $::env(FIX_KEEP_CLOCK_WIRES) } {
      set route_all 2
    } else {
      set route_all 1
    }
    utl::report "Route fix round $round: DRT-1231, routed again with route_all $route_all"
  }

  # What the round built is timed on its own wires before the next round
  # or the end. The repairs time the nets that they create without wires
  # (EST-0027), and in run 015 this stage read +6.0 ps of hold where
  # sign-off then read -16.0 ps.
  extract_stage $round
  set slew_misses [sta::max_slew_violation_count]
  utl::report "Route fix round $round, own extraction: $slew_misses slew misses"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# =============================================================================
# Fill and result
# =============================================================================

filler_placement $::env(FILL_CELLS)

# global_connect skips cells marked dont_touch (ODB-0383), so they are
# released around it
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$sdc_name $::env(RESULTS_DIR)/6_1_fill.sdc
set stream [open $changed_file w]
puts $stream $changed_total
close $stream
utl::report "Route fix: $changed_total new or resized cells in all rounds"
