# -----------------------------------------------------------------------------
# eco1_lane.tcl : rounding apply of ECO 1 on the routed lane
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The base variant's final database, beside this variant's results
load_design ../$::env(ECO_BASE_VARIANT)/6_final.odb ../$::env(ECO_BASE_VARIANT)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set ::added {}
set ::touched [dict create]

# =============================================================================
# Netlist edits
# =============================================================================

# Names in the database carry escaped brackets (table_word\[18\])
proc net_named { name } {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if { $net == "NULL" } {
    error "no net $name"
  }
  return $net
}

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst == "NULL" } {
    error "no instance $name"
  }
  return $inst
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
  touch $net
  return $net
}

# A new cell at a location in microns, which the legalisation refines
proc add_cell { master name pins x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $inst == "NULL" } {
    error "cannot create $name ($master)"
  }
  dict for { pin net } $pins {
    attach $inst $pin $net
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc distance { inst x y } {
  lassign [$inst getLocation] ix iy
  return [expr { abs($ix - [ord::microns_to_dbu $x]) + abs($iy - [ord::microns_to_dbu $y]) }]
}

# Every buffered or inverted copy of a net, as {net inverted driver}
proc copies { net } {
  set found [list [list $net 0 [[$net getFirstOutput] getInst]]]
  set index 0
  while { $index < [llength $found] } {
    lassign [lindex $found $index] current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind] } {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend found [list $output [expr { $kind == "INV" ? !$inverted : $inverted }] $inst]
    }
    incr index
  }
  return $found
}

# The copy of one polarity whose driver is nearest to a point
proc nearest_copy { copies inverted x y } {
  set best ""
  foreach copy $copies {
    lassign $copy net polarity driver
    if { $polarity != $inverted } {
      continue
    }
    set gap [distance $driver $x $y]
    if { $best == "" || $gap < $best } {
      set best $gap
      set chosen $net
    }
  }
  if { $best == "" } {
    error "no copy of [[lindex $copies 0 0] getName] with inverted = $inverted"
  }
  return $chosen
}

# A 4:1 of two AND-OR cells, on select bits high and low
proc four_to_one { prefix name high low inputs x y } {
  lassign $high high_true high_inverted
  lassign $low low_true low_inverted
  lassign $inputs in0 in1 in2 in3
  set partial [add_net ${prefix}_${name}_low]
  set output [add_net ${prefix}_$name]
  add_cell AO33x2_ASAP7_75t_L ${prefix}_${name}_low_gate [dict create \
    A1 $high_inverted A2 $low_inverted A3 $in0 \
    B1 $high_inverted B2 $low_true B3 $in1 Y $partial] $x $y
  add_cell AO331x1_ASAP7_75t_L ${prefix}_${name}_gate [dict create \
    A1 $high_true A2 $low_inverted A3 $in2 \
    B1 $high_true B2 $low_true B3 $in3 C $partial Y $output] [expr { $x + 0.54 }] $y
  return $output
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

# =============================================================================
# Start state
# =============================================================================

source $::env(PRE_GLOBAL_ROUTE_TCL)
remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}

# Leaves of the free clock, and the scan flops on each
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend leaf_sinks [[$inst findITerm CLK] getNet] $inst
  }
}
dict for { net sinks } $leaf_sinks {
  if { ![free_running $net] } {
    dict unset leaf_sinks $net
  }
}

# Stripes of the ECO room, west to east
set stripes {}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend stripes [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]
set used_stripes {}

global_route -start_incremental

# =============================================================================
# Table word and slots
# =============================================================================

set table ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_64x256" } {
    set table $inst
  }
}
if { $table == "" } {
  error "no dose table macro"
}

# Bit 2 of each of the 32 entries of the word
set round_bits {}
for { set entry 0 } { $entry < 32 } { incr entry } {
  lappend round_bits [[$table findITerm "rd_out\[[expr { 8 * $entry + 2 }]\]"] getNet]
}

set removed {}
for { set slot 0 } { $slot < 8 } { incr slot } {
  set prefix eco1_slot$slot

  # Bit 0 of the adder: the carry (AND2 of s3 and p0) and its partner NOR2
  set shift3 [net_named "table_shift\[[expr { 8 * $slot + 3 }]\]"]
  set pixel0 [net_named "stage_pixel\[[expr { 120 + 5 * $slot }]\]"]
  set carry_gate ""
  set nor_gate ""
  foreach iterm [$shift3 getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(AND2|NOR2)x} [[$inst getMaster] getName] -> function] } {
      continue
    }
    set inputs [lsort [list [[$inst findITerm A] getNet] [[$inst findITerm B] getNet]]]
    if { $inputs != [lsort [list $shift3 $pixel0]] } {
      continue
    }
    if { $function == "AND2" } {
      set carry_gate $inst
    } else {
      set nor_gate $inst
    }
  }
  if { $carry_gate == "" || $nor_gate == "" } {
    error "slot $slot: no bit-0 carry and NOR of [$shift3 getName] and [$pixel0 getName]"
  }
  set carry_net [[$carry_gate findITerm Y] getNet]
  set nor_net [[$nor_gate findITerm Y] getNet]
  set nor_loads [$nor_net getITerms]
  if { [llength $nor_loads] != 2 } {
    error "slot $slot: [$nor_net getName] should drive one OAI21"
  }
  foreach iterm $nor_loads {
    if { [$iterm isInputSignal] } {
      set sum_gate [$iterm getInst]
    }
  }

  # Inverted s3 and p0: the shift flop's QN, and the input of p0's inverter
  set shift3_flop [inst_named "u_select/shift\[[expr { 8 * $slot + 3 }]\]\$_DFF_P_"]
  set shift3_inverted [[$shift3_flop findITerm QN] getNet]
  set pixel0_driver [[$pixel0 getFirstOutput] getInst]
  if { ![string match INV* [[$pixel0_driver getMaster] getName]] } {
    error "slot $slot: [$pixel0 getName] is not driven by an inverter"
  }
  set pixel0_inverted [input_net $pixel0_driver]

  # ---------------------------------------------------------------------------
  # Bit-2 select
  # ---------------------------------------------------------------------------

  # An entry is {bin, direction}, so the two direction bits select within
  # each group of four entries and the bin bits select the group.
  set entry_roots [list \
    "kernel_direction\[[expr { 2 * $slot }]\]" \
    "kernel_direction\[[expr { 2 * $slot + 1 }]\]" \
    "kernel_bin\[[expr { 3 * $slot }]\]" \
    "kernel_bin\[[expr { 3 * $slot + 1 }]\]" \
    "kernel_bin\[[expr { 3 * $slot + 2 }]\]"]
  set select {}
  set select_x 0
  set drivers 0
  foreach root $entry_roots {
    set found [copies [net_named $root]]
    lappend select $found
    foreach copy [lrange $found 1 end] {
      incr select_x [lindex [[lindex $copy 2] getLocation] 0]
      incr drivers
    }
  }

  # The free stripe below the slot's select trees, so that the entry nets
  # run straight down to it, and only the new register's output crosses to
  # the apply cells
  set select_x [expr { double($select_x) / $drivers }]
  set best ""
  foreach stripe $stripes {
    lassign $stripe left right stripe_top
    if { [lsearch -exact $used_stripes $left] >= 0 } {
      continue
    }
    set gap [expr { abs(($left + $right) / 2.0 - $select_x) }]
    if { $best == "" || $gap < $best } {
      set best $gap
      set chosen $stripe
    }
  }
  lassign $chosen left right stripe_top
  lappend used_stripes $left
  set x0 [expr { double($left) / $units }]
  set step [expr { double($row_height) / $units }]

  # The bin selects take the top rows, nearest the select trees, because
  # the existing bin copies are the weakest drivers. The direction drivers,
  # the groups and the register follow below.
  set top [expr { double($stripe_top - 2 * $row_height) / $units }]
  set bin_y $top
  set direction_y [expr { $top - 3 * $step }]
  set group_y [expr { $top - 5 * $step }]
  set flop_y [expr { $top - 13 * $step }]

  # The direction bits take 16 loads a polarity, so the slot drives them
  # from cells of its own and leaves the existing trees one load each.
  set select_true {}
  set select_inverted {}
  foreach bit {0 1} {
    set source [nearest_copy [lindex $select $bit] 0 $x0 $top]
    set true [add_net ${prefix}_direction$bit]
    set inverted [add_net ${prefix}_direction${bit}_inverted]
    set y [expr { $direction_y - $step * $bit }]
    add_cell BUFx2_ASAP7_75t_L ${prefix}_direction${bit}_buffer [dict create A $source Y $true] $x0 $y
    add_cell INVx2_ASAP7_75t_L ${prefix}_direction${bit}_inverter [dict create A $source Y $inverted] \
      [expr { $x0 + 0.54 }] $y
    lappend select_true $true
    lappend select_inverted $inverted
  }
  foreach bit {2 3 4} {
    lappend select_true [nearest_copy [lindex $select $bit] 0 $x0 $top]
    lappend select_inverted [nearest_copy [lindex $select $bit] 1 $x0 $top]
  }

  set direction1 [list [lindex $select_true 1] [lindex $select_inverted 1]]
  set direction0 [list [lindex $select_true 0] [lindex $select_inverted 0]]
  set groups {}
  for { set group 0 } { $group < 8 } { incr group } {
    lappend groups [four_to_one $prefix round_group$group $direction1 $direction0 \
      [lrange $round_bits [expr { 4 * $group }] [expr { 4 * $group + 3 }]] \
      $x0 [expr { $group_y - $step * $group }]]
  }

  set bin1 [list [lindex $select_true 3] [lindex $select_inverted 3]]
  set bin0 [list [lindex $select_true 2] [lindex $select_inverted 2]]
  set halves {}
  for { set half 0 } { $half < 2 } { incr half } {
    lappend halves [four_to_one $prefix round_half$half $bin1 $bin0 \
      [lrange $groups [expr { 4 * $half }] [expr { 4 * $half + 3 }]] \
      $x0 [expr { $bin_y - $step * $half }]]
  }

  set round_next [add_net ${prefix}_round_next]
  add_cell AO22x1_ASAP7_75t_L ${prefix}_round_gate [dict create \
    A1 [lindex $select_inverted 4] A2 [lindex $halves 0] \
    B1 [lindex $select_true 4] B2 [lindex $halves 1] Y $round_next] \
    $x0 [expr { $bin_y - 2 * $step }]

  # ---------------------------------------------------------------------------
  # Register
  # ---------------------------------------------------------------------------

  set flop_x $x0

  # Clock from the nearest leaf of the free clock, and the chain place in
  # front of the nearest flop on that leaf
  set best ""
  dict for { net sinks } $leaf_sinks {
    set gap [distance [[$net getFirstOutput] getInst] $flop_x $flop_y]
    if { $best == "" || $gap < $best } {
      set best $gap
      set clock $net
    }
  }
  set best ""
  foreach sink [dict get $leaf_sinks $clock] {
    set gap [distance $sink $flop_x $flop_y]
    if { $best == "" || $gap < $best } {
      set best $gap
      set next_flop $sink
    }
  }
  set scan_in [[$next_flop findITerm SI] getNet]
  set scan_enable [[$next_flop findITerm SE] getNet]

  set round_inverted [add_net ${prefix}_round_inverted]
  set flop [add_cell SDFHx1_ASAP7_75t_L "u_select/shift\\\[[expr { 8 * $slot + 2 }]\\\]\$_DFF_P_" \
    [dict create CLK $clock D $round_next SE $scan_enable SI $scan_in QN $round_inverted] \
    $flop_x $flop_y]
  detach [$next_flop findITerm SI]
  attach $next_flop SI $round_inverted

  # ---------------------------------------------------------------------------
  # Carry into bit 0
  # ---------------------------------------------------------------------------

  # With every input inverted, the full adder's inverting outputs give the
  # true carry and sum of s3 + p0 + s2.
  lassign [$carry_gate getLocation] apply_x apply_y
  set apply_x [expr { double($apply_x) / $units }]
  set apply_y [expr { double($apply_y) / $units }]

  set sum [add_net ${prefix}_sum]
  set carry [add_net ${prefix}_carry]
  set sum_inverted [add_net ${prefix}_sum_inverted]
  add_cell FAx1_ASAP7_75t_L ${prefix}_adder [dict create \
    A $shift3_inverted B $pixel0_inverted CI $round_inverted SN $sum CON $carry] \
    $apply_x $apply_y
  add_cell INVx1_ASAP7_75t_L ${prefix}_sum_inverter [dict create A $sum Y $sum_inverted] \
    [expr { $apply_x + 0.756 }] $apply_y

  foreach iterm [$carry_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    detach $iterm
    if { $inst == $sum_gate } {
      attach $inst $pin $sum_inverted
    } else {
      attach $inst $pin $carry
    }
  }
  foreach iterm [$nor_net getITerms] {
    if { [$iterm isInputSignal] } {
      set pin [[$iterm getMTerm] getName]
      detach $iterm
      attach $sum_gate $pin $sum_inverted
    }
  }

  # The old carry and NOR now drive nothing
  foreach gate [list $carry_gate $nor_gate] {
    set output [[$gate findITerm Y] getNet]
    touch $shift3
    touch $pixel0
    lappend removed [$gate getName]
    odb::dbInst_destroy $gate
    dict unset ::touched [$output getName]
    odb::dbNet_destroy $output
  }

  utl::report "ECO 1 slot $slot: stripe at [format %.3f $x0] um, clock [$clock getName],\
    chain before [$next_flop getName], select copies\
    [join [lmap net [concat $select_true $select_inverted] { $net getName }] ", "]"
}

global_connect

# =============================================================================
# Legalisation
# =============================================================================

# Only the new cells may move. Every other instance is locked around the
# legalisation and given back its status afterwards.
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $before $name] 0]
  }
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getLocation] != [lindex [dict get $before $name] 1] } {
    incr moved
  }
}
utl::report "ECO 1: [llength $::added] cells added, [llength $removed] removed, $moved moved"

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
utl::report "ECO 1: [dict size $::touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco1_drc.rpt -verbose 0

# =============================================================================
# Fill and result
# =============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The constraints are the base's
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
  file copy -force $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)/6_final.sdc $::env(RESULTS_DIR)/$name.sdc
}

# Timing on the stage's own extraction, read for every corner
set stream [open $::env(PLATFORM_DIR)/setRC.tcl r]
foreach line [split [read $stream] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { 1000.0 * $kilohms }]
  }
}
close $stream
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco1_lane.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco1_lane.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -through [get_pins -of_objects [get_cells u_select/shift*] -filter "lib_pin_name == D"] \
  -path_delay max -digits 1
report_checks -through [get_pins -of_objects [get_cells eco1_*_adder] -filter "direction == output"] \
  -path_delay min_max -digits 1
