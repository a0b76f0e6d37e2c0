# -----------------------------------------------------------------------------
# eco2_history.tcl : saturation record of ECO 2 on the routed history
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb ../$::env(ECO_BASE_VARIANT)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set ::added {}
set ::touched [dict create]

# =============================================================================
# Netlist edits
# =============================================================================

# Names in the database carry escaped brackets (last_word\[0\])
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_named { name } {
  set net [[ord::get_db_block] findNet [escaped $name]]
  if { $net == "NULL" } {
    error "no net $name"
  }
  return $net
}

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc output_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

proc touch { net } {
  dict set ::touched [$net getName] $net
}

proc attach { inst pin net } {
  [$inst findITerm $pin] connect $net
  touch $net
}

proc detach { iterm } {
  touch [$iterm getNet]
  $iterm disconnect
}

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net == "NULL" } {
    error "cannot create net $name"
  }
  touch $net
  return $net
}

# A new cell at a location in microns, which the legalisation refines
proc add_cell { master name pins location } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if { $inst == "NULL" } {
    error "cannot create $name ($master)"
  }
  dict for { pin net } $pins {
    attach $inst $pin $net
  }
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# A gate with its own output net, named after the gate
proc add_gate { master name pins location } {
  set output [add_net $name]
  add_cell $master ${name}_gate [dict merge $pins [dict create Y $output]] $location
  return $output
}

proc location { inst } {
  lassign [$inst getLocation] x y
  return [list [expr { double($x) / [ord::microns_to_dbu 1] }] [expr { double($y) / [ord::microns_to_dbu 1] }]]
}

proc centre { locations } {
  set x 0.0
  set y 0.0
  foreach point $locations {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $locations] }] [expr { $y / [llength $locations] }]]
}

proc distance { inst point } {
  lassign [location $inst] x y
  return [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
}

proc nearest { insts point } {
  set best ""
  foreach inst $insts {
    set gap [distance $inst $point]
    if { $best == "" || $gap < $best } {
      set best $gap
      set chosen $inst
    }
  }
  return $chosen
}

# Follows a clock net back through buffers. Returns 1 if it reaches the
# clock port without passing a clock gate.
proc free_running { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# The scan input that a net reaches, directly or through repair buffers
proc shift_load { net } {
  set nets [list $net]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [[lindex $nets $index] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] == "SI" } {
        return $iterm
      }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend nets [output_net $inst Y]
      }
    }
  }
  return ""
}

proc chain_flops { chain } {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [set iterm [shift_load $net]] != "" } {
    set flop [$iterm getInst]
    lappend flops $flop
    set net [output_net $flop QN]
  }
  return $flops
}

# The slice's saturating carry, as {true inverted}. Every bit of the
# slice's next result ORs in the carry, so the inverted copy is the net
# that feeds the most of their D drivers, and an inverter makes it from
# the true carry.
proc slice_carry { lane slice } {
  set counts [dict create]
  set drivers {}
  for { set bit [expr { 16 * $slice }] } { $bit < 16 * $slice + 16 } { incr bit } {
    set flop [inst_named "channel\[$lane\].u_channel/u_accumulate/last_result\[$bit\]\$_SDFFCE_PP1P_"]
    set driver [[[output_net $flop D] getFirstOutput] getInst]
    lappend drivers $driver
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        dict incr counts [[$iterm getNet] getName]
      }
    }
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set inverted [[ord::get_db_block] findNet [lindex $ranked 0]]
  set inverter [[$inverted getFirstOutput] getInst]
  if { ![string match INV* [[$inverter getMaster] getName]] } {
    error "lane $lane slice $slice: [$inverted getName] is not an inverter's output"
  }
  set true [output_net $inverter A]
  set feeds 0
  foreach driver $drivers {
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] == $true } {
        incr feeds
      }
    }
  }
  if { $feeds == 0 } {
    error "lane $lane slice $slice: [$true getName] feeds no bit of the result"
  }
  return [list $true $inverted]
}

# =============================================================================
# Start state
# =============================================================================

# The base's own extraction times the hold repair of the new paths.
# extract_parasitics must not run before the routing, because it drops the
# router's patch shapes from the database in the session, and the router
# then finds hundreds of thousands of faults to repair.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)/6_final.spef
}

source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

# Leaves of the free clock that drive flops, and the most sinks that any
# of them drives
set free_leaves {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set net [output_net $inst CLK]
    if { [lsearch -exact $free_leaves $net] < 0 && [free_running $net] } {
      lappend free_leaves $net
    }
  }
}
set leaf_limit 0
foreach leaf $free_leaves {
  set leaf_limit [expr { max($leaf_limit, [llength [$leaf getITerms]] - 1) }]
}

set middle_chains [concat [chain_flops 3] [chain_flops 4]]
utl::report "ECO 2: [llength $free_leaves] free clock leaves, [llength $middle_chains] flops in chains 3 and 4"

global_route -start_incremental

# =============================================================================
# Status ports
# =============================================================================

# The twelve reserved slots lie evenly between cfg_data[15] and rst_n
proc pin_x { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 / [ord::microns_to_dbu 1] }]
}

set west [pin_x "cfg_data\[15\]"]
set step [expr { ([pin_x rst_n] - $west) / 13.0 }]
set core_bottom [expr { double([[$block getCoreArea] yMin]) / $units }]

set status_ports [list status_saturated]
for { set bit 0 } { $bit < 11 } { incr bit } {
  lappend status_ports "status_tile\[$bit\]"
}

# Each pin is drawn as the others are, 24 nm wide and 240 nm long on the
# nearest M5 track. The timer of this session cannot find a new bus bit
# by name, so place_pin cannot be used.
set m5 [[ord::get_db_tech] findLayer M5]
set tracks [[$block findTrackGrid $m5] getGridX]

set port_nets [dict create]
set slot 1
foreach port $status_ports {
  set net [add_net $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set x [ord::microns_to_dbu [expr { $west + $slot * $step }]]
  set track [lindex $tracks 0]
  foreach candidate $tracks {
    if { abs($candidate - $x) < abs($track - $x) } {
      set track $candidate
    }
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $m5 [expr { $track - 12 }] 0 [expr { $track + 12 }] 240
  $pin setPlacementStatus FIRM
  dict set port_nets $port [list $net [expr { double($track) / $units }]]
  incr slot
}

set record_point [list [expr { $west + 6.5 * $step }] [expr { $core_bottom + 2.0 }]]

# =============================================================================
# Carry stage
# =============================================================================

# The registered seq_clear and reset are taken from their flops' QN,
# which stand at the record. The true clear is made far up the partition.
set reset [net_named reset]
set reset_inverted [output_net [inst_named "reset\$_DFF_P_"] QN]
set clear_inverted [output_net [inst_named "clear\$_SDFF_PP0_"] QN]

# The carry flops and the record are cleared by the registered seq_clear
# and by the history's reset alike
set clear_or_reset [add_gate NAND2x2_ASAP7_75t_L eco2_clear_or_reset \
  [dict create A $reset_inverted B $clear_inverted] $record_point]

# A carry flop stands beside its adder, so that the tap adds one gate
# input to the accumulate's loop. Each lane reduces its four carries
# locally and sends only whether one is set and which slice it is.
set carry_flops {}
set lane_idle {}
set lane_inputs {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set accumulate "channel\[$lane\].u_channel/u_accumulate"
  set valid_inverted [output_net [inst_named "$accumulate/add_valid\$_SDFF_PP0_"] QN]

  set slice_carries {}
  set slice_points {}
  foreach slice {0 1 2 3} {
    set carry_inverted [lindex [slice_carry $lane $slice] 1]
    lappend slice_carries $carry_inverted
    lappend slice_points [location [[$carry_inverted getFirstOutput] getInst]]
  }
  set lane_point [centre $slice_points]

  set lane_clear [add_net eco2_lane${lane}_clear]
  add_cell BUFx2_ASAP7_75t_L eco2_lane${lane}_clear_buffer \
    [dict create A $clear_or_reset Y $lane_clear] $lane_point

  set carries_inverted {}
  foreach slice {0 1 2 3} {
    set index [expr { 4 * $lane + $slice }]
    set point [lindex $slice_points $slice]
    set next [add_gate NOR3x1_ASAP7_75t_L eco2_carry${index}_next \
      [dict create A [lindex $slice_carries $slice] B $valid_inverted C $lane_clear] $point]
    set flop [add_cell SDFHx1_ASAP7_75t_L "carry\\\[$index\\\]\$_SDFF_PP0_" \
      [dict create D $next] $point]
    lappend carry_flops $flop
    set inverted [add_net eco2_carry${index}_inverted]
    attach $flop QN $inverted
    lappend carries_inverted $inverted
  }

  # Slice of the carry: {c3 | c2, c3 | c1}
  lassign $carries_inverted none0 none1 none2 none3
  lappend lane_idle [add_gate AND4x2_ASAP7_75t_L eco2_lane${lane}_idle \
    [dict create A $none0 B $none1 C $none2 D $none3] $lane_point]
  set slice0 [add_gate NAND2x2_ASAP7_75t_L eco2_lane${lane}_slice0 \
    [dict create A $none3 B $none1] $lane_point]
  set slice1 [add_gate NAND2x2_ASAP7_75t_L eco2_lane${lane}_slice1 \
    [dict create A $none3 B $none2] $lane_point]

  # last_word still holds the word of the add that carried. A buffer at
  # each word flop keeps the long wire to the record off the bypass
  # compare that the word also feeds.
  set inputs [list $slice0 $slice1]
  for { set bit 0 } { $bit < 7 } { incr bit } {
    set word_flop [inst_named "$accumulate/last_word\[$bit\]\$_DFFE_PP_"]
    set word [add_net eco2_lane${lane}_word$bit]
    add_cell BUFx2_ASAP7_75t_L eco2_lane${lane}_word${bit}_buffer \
      [dict create A [net_named "channel\[$lane\].u_channel/last_word\[$bit\]"] Y $word] \
      [location $word_flop]
    lappend inputs $word
  }
  lappend lane_inputs $inputs
}

# =============================================================================
# Record
# =============================================================================

# Lowest lane first: lane 0 if it carried, else lane 1, and so on
lassign $lane_idle idle0 idle1 idle2 idle3
set hit0 [add_gate INVx2_ASAP7_75t_L eco2_hit0 [dict create A $idle0] $record_point]
set hit1 [add_gate INVx1_ASAP7_75t_L eco2_hit1 [dict create A $idle1] $record_point]
set select1 [add_gate NOR2x2_ASAP7_75t_L eco2_select1 [dict create A $hit0 B $idle1] $record_point]
set select2 [add_gate NOR3x2_ASAP7_75t_L eco2_select2 \
  [dict create A $hit0 B $hit1 C $idle2] $record_point]
set select3 [add_gate AND3x2_ASAP7_75t_L eco2_select3 \
  [dict create A $idle0 B $idle1 C $idle2] $record_point]
set lane_high [add_gate AND2x2_ASAP7_75t_L eco2_lane_high [dict create A $idle0 B $idle1] $record_point]
set lane_low [add_gate OR2x2_ASAP7_75t_L eco2_lane_low [dict create A $select1 B $select3] $record_point]

set first {}
for { set bit 0 } { $bit < 9 } { incr bit } {
  set lanes {}
  foreach inputs $lane_inputs {
    lappend lanes [lindex $inputs $bit]
  }
  lassign $lanes from0 from1 from2 from3
  set partial [add_gate AO222x2_ASAP7_75t_L eco2_first${bit}_low \
    [dict create A1 $hit0 A2 $from0 B1 $select1 B2 $from1 C1 $select2 C2 $from2] $record_point]
  lappend first [add_gate AO21x1_ASAP7_75t_L eco2_first$bit \
    [dict create A1 $select3 A2 $from3 B $partial] $record_point]
}
lappend first $lane_low $lane_high

# The record loads while armed, clear of a clear or reset, not yet
# saturated and with a carry in some lane. Otherwise it keeps its value,
# or is cleared.
set idle [add_gate AND4x1_ASAP7_75t_L eco2_idle \
  [dict create A $idle0 B $idle1 C $idle2 D $idle3] $record_point]
set open [add_gate NOR2x1_ASAP7_75t_L eco2_open [dict create A $idle B $clear_or_reset] $record_point]

set armed_inverted [add_net eco2_armed_inverted]
set armed [add_gate INVx1_ASAP7_75t_L eco2_armed [dict create A $armed_inverted] $record_point]
set saturated_inverted [add_net eco2_saturated_inverted]
set load [add_gate AND3x2_ASAP7_75t_L eco2_load \
  [dict create A $armed B $saturated_inverted C $open] $record_point]
set keep [add_gate NOR2x2_ASAP7_75t_L eco2_keep [dict create A $clear_or_reset B $load] $record_point]

set armed_next [add_gate AOI21x1_ASAP7_75t_L eco2_armed_next \
  [dict create A1 $clear_inverted A2 $armed_inverted B $reset] $record_point]
set armed_flop [add_cell SDFHx1_ASAP7_75t_L "armed\$_SDFFE_PP0P_" \
  [dict create D $armed_next QN $armed_inverted] $record_point]

# Each status flop drives its port through an inverter and the port
# buffer, as every output of the partition has a buffer at its pin
set record_flops [list $armed_flop]
set index 0
foreach port $status_ports {
  lassign [dict get $port_nets $port] port_net x
  if { $port == "status_saturated" } {
    set name "status_saturated\$_SDFFE_PP0P_"
    set state_inverted $saturated_inverted
    set label saturated
  } else {
    set name "status_tile\\\[$index\\\]\$_SDFFE_PP0P_"
    set state_inverted [add_net eco2_tile${index}_inverted]
    set label tile$index
  }
  set state [add_gate INVx2_ASAP7_75t_L eco2_$label [dict create A $state_inverted] $record_point]
  if { $port == "status_saturated" } {
    set next [add_gate AO21x1_ASAP7_75t_L eco2_${label}_next \
      [dict create A1 $keep A2 $state B $load] $record_point]
  } else {
    set next [add_gate AO22x1_ASAP7_75t_L eco2_${label}_next \
      [dict create A1 $load A2 [lindex $first $index] B1 $keep B2 $state] $record_point]
    incr index
  }
  lappend record_flops [add_cell SDFHx1_ASAP7_75t_L $name \
    [dict create D $next QN $state_inverted] $record_point]
  add_cell BUFx2_ASAP7_75t_L eco2_${label}_port_buffer \
    [dict create A $state Y $port_net] [list $x $core_bottom]
}

# =============================================================================
# Clock and scan
# =============================================================================

# Each new flop takes the nearest leaf of the free clock that has room,
# so that no leaf drives more sinks than the fullest leaf of the base
# tree, and the chain place in front of the nearest flop of chains 3 and 4
foreach flop [concat $carry_flops $record_flops] {
  set point [location $flop]
  set best ""
  foreach leaf $free_leaves {
    if { [llength [$leaf getITerms]] - 1 >= $leaf_limit } {
      continue
    }
    set gap [distance [[$leaf getFirstOutput] getInst] $point]
    if { $best == "" || $gap < $best } {
      set best $gap
      set clock $leaf
    }
  }
  set next_flop [nearest $middle_chains $point]
  set shift_in [$next_flop findITerm SI]
  set scan_in [$shift_in getNet]
  attach $flop CLK $clock
  attach $flop SE [output_net $next_flop SE]
  attach $flop SI $scan_in
  detach $shift_in
  attach $next_flop SI [output_net $flop QN]
  lappend middle_chains $flop
  utl::report "ECO 2 [$flop getName]: clock [$clock getName], chain before [$next_flop getName]"
}

global_connect

# =============================================================================
# Hold on the new shift paths
# =============================================================================

# A new flop on a free leaf can clock later than the chain flop before it
# on a gated leaf. A trial of this stage read +1.7 ps of hold on one such
# shift path, where sign-off read -1.9 ps at FF. Every SI
# pin that a new flop has or drives therefore gets a delay cell where it
# reads under 10 ps of hold on the base's wires. New nets have no wire yet,
# which makes their hold look worse here, not better.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set shift_pins {}
foreach flop [concat $carry_flops $record_flops] {
  lappend shift_pins [$flop findITerm SI] [shift_load [output_net $flop QN]]
}
set delays 0
foreach iterm [lsort -unique $shift_pins] {
  set inst [$iterm getInst]
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/SI"]
  set slack [get_property $pin slack_min]
  if { $slack < 10.0 } {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [location $inst] \
      -buffer_name eco2_shift_delay${delays}_ -net_name eco2_shift_delay${delays}_
    utl::report "ECO 2: delay cell before [$inst getName]/SI, hold [format %.1f $slack] ps"
    incr delays
  }
}

foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] && [lsearch -exact $::added $inst] < 0 } {
    lappend ::added $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
        touch [$iterm getNet]
      }
    }
  }
}

# =============================================================================
# Legalisation
# =============================================================================

# Only the new cells may move. Every other instance is locked around the
# legalisation and given back its status afterwards. A new cell keeps one
# free site on each side, so that it does not abut a cell whose pins the
# router must still reach.
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $::added {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $::added {
  dpl::set_padding_inst $inst 0 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  lassign [dict get $before $name] status origin orient
  if { [$inst getLocation] != $origin || [$inst getOrient] != $orient } {
    incr moved
  }
}
utl::report "ECO 2: [llength $::added] cells added, $moved moved"

# =============================================================================
# Routing
# =============================================================================

# Wires of every net that gained or lost a pin are routed again
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO 2: [dict size $::touched] nets routed again"

global_route -end_incremental

# The router can stop on a pin of an untouched cell beside a new one, for
# want of an access point (DRT-1231). The wires of every signal net but the
# clock tree's are then removed, keeping the global route's guides, and it
# is run once more; a second stop ends the stage. Freeing only the nets on
# and beside the cells that it names moved the stop from pin to pin on run
# 026's history, while the whole reroute passed pin access.
set route_start [clock seconds]
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco2_drc.rpt -verbose 1
  } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  set blocked {}
  foreach {all name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have} $route_log] {
    lappend blocked [string map {\\ {}} $name]
  }
  set blocked [lsort -unique $blocked]
  if { $attempt == 2 || [llength $blocked] == 0 } {
    error $message
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getSigType] != "CLOCK" && [$net getWire] != "NULL" } {
      lappend nets $net
    }
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "ECO 2: DRT-1231 at [join $blocked {, }], [llength $nets] more nets routed again"
}
utl::report "ECO 2: detailed route took [expr { ([clock seconds] - $route_start) / 60 }] minutes"

# =============================================================================
# Fill and result
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing on the stage's own extraction, read for every corner as sign-off
# reads its one extraction. The database is written first, because the
# extraction drops the router's patch shapes. Via resistance comes from the
# platform's RC settings (kilohms), which the technology LEF lacks.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $stream] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { 1000.0 * $kilohms }]
  }
}
close $stream
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco2_history.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco2_history.spef
}

# The flow's constraints are read again with the status ports in place,
# and the variant's SDC is written from them
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
source [file join [file dirname [info script]] .. constraints pec_history_status.sdc]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set new_flops [get_cells -quiet {carry* armed* status_*}]
report_checks -to [get_pins -of_objects $new_flops -filter "lib_pin_name == D"] \
  -path_delay max -group_path_count 3 -digits 1
report_checks -to [get_pins -of_objects $new_flops -filter "lib_pin_name == D"] \
  -path_delay min -group_path_count 3 -digits 1
report_checks -to [get_ports status_*] -path_delay min_max -digits 1
