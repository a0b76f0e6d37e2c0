# -----------------------------------------------------------------------------
# eco2_top.tcl : saturation register of ECO 2 on the routed top
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_scripts [file dirname [file normalize [info script]]]
set ::flow_scripts [file normalize [file join $::eco_scripts .. .. flow scripts]]

# =============================================================================
# Base database with the ECO history
# =============================================================================

set ::env(ECO_SWAP_ODB) $::env(OBJECTS_DIR)/eco2_base.odb
exec openroad -no_init -no_splash -exit -threads 1 -log $::env(LOG_DIR)/6_eco2_top_history.log \
  [file join $::eco_scripts eco2_top_history.tcl] >@ stdout 2>@ stderr

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SWAP_ODB)
read_sdc $::env(ECO_BASE_SDC)
if { [file exists $::env(PLATFORM_DIR)/derate.tcl] } {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The base's own extraction, for the new nets' neighbours. New nets have
# no parasitics until the stage's extraction at the end.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(TOP_FLOW_DIR)/route_layers.tcl
remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

set ::added {}
set ::touched [dict create]
proc touch { net } {
  dict set ::touched [$net getName] $net
}

# =============================================================================
# Names and places
# =============================================================================

# Names of cells and nets in the database carry escaped brackets
# (ahb_rdata\[0\]), and those of ports do not
proc escaped { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# A register by its name without the mapper's suffix, in both netlists
proc register_key { name } {
  regsub {\$_.*$} [plain $name] {} key
  return $key
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

proc centre { points } {
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc is_register { master } {
  return [regexp {^(SDFH|DFFH)} $master]
}

proc is_clock_gate { master } {
  return [string match ICG* $master]
}

# =============================================================================
# Cell functions
# =============================================================================

# Every combinational output of the libraries becomes a procedure on
# bit-vectors: one bit a random pattern
set ::patterns 4096
set ::mask [expr { (1 << $::patterns) - 1 }]
namespace eval ::cell_function {}
set ::functions [dict create]

foreach file $::env(LIB_FILES) {
  if { [catch { exec zcat -f $file | grep -E {^\s*(cell|pin|function)\s*[(:]} } text] } {
    continue
  }
  set cell ""
  set pin ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    } elseif { $pin != "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function] } {
      if { [dict exists $::functions $cell/$pin] } {
        continue
      }
      if { $function == "1" } {
        set body -1
      } else {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$&} body
        set body [string map {! ~ * & + |} $body]
      }
      set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
      proc ::cell_function::$cell/$pin $inputs "expr { ($body) & \$::mask }"
      dict set ::functions $cell/$pin $inputs
    }
  }
}
utl::report "ECO 2: [dict size $::functions] cell outputs with a function"

# The same random pattern for the same source in both netlists: a port, a
# partition pin or a register's output. Scan is held off.
expr { srand(2) }
set ::sources [dict create scan_en 0 test_mode 0]

proc source_value { key } {
  if { ![dict exists $::sources $key] } {
    set value 0
    for { set bit 0 } { $bit < $::patterns } { incr bit 30 } {
      set value [expr { ($value << 30) | int(rand() * (1 << 30)) }]
    }
    dict set ::sources $key [expr { $value & $::mask }]
  }
  return [dict get $::sources $key]
}

proc evaluate { cell pin inputs } {
  set key $cell/$pin
  if { ![dict exists $::functions $key] } {
    error "no function for $key"
  }
  set values {}
  foreach input [dict get $::functions $key] {
    lappend values [dict get $inputs $input]
  }
  return [::cell_function::$key {*}$values]
}

# =============================================================================
# Synthesized ECO netlist
# =============================================================================

# Flattened by Yosys, with the cell names kept
set blif $::env(OBJECTS_DIR)/eco2_synth.blif
exec yosys -q -p "read_verilog $::env(ECO_SYNTH_NETLIST); hierarchy -top $::env(DESIGN_NAME);\
  setattr -mod -unset keep_hierarchy *; flatten -separator /; opt_clean;\
  write_blif -conn -impltf -cname $blif" >@ stdout 2>@ stderr

set stream [open $blif r]
set lines [split [read $stream] "\n"]
close $stream

# Joined nets take one name, a port's where there is one
set ::alias [dict create]
proc net_root { net } {
  while { [dict exists $::alias $net] } {
    set net [dict get $::alias $net]
  }
  return $net
}

set ports {}
set outputs {}
set cells {}
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    .inputs {
      lappend ports {*}[lrange $words 1 end]
    }
    .outputs {
      lappend ports {*}[lrange $words 1 end]
      lappend outputs {*}[lrange $words 1 end]
    }
    .subckt {
      set pins [dict create]
      foreach pair [lrange $words 2 end] {
        regexp {^(.*)=(.*)$} $pair -> pin net
        dict set pins $pin $net
      }
      lappend cells [list [lindex $words 1] "" $pins]
    }
    .cname {
      lset cells end 1 [lindex $words 1]
    }
    .conn {
      set from [net_root [lindex $words 1]]
      set to [net_root [lindex $words 2]]
      if { $from == $to } {
        continue
      }
      if { [lsearch -exact $ports $to] >= 0 } {
        dict set ::alias $from $to
      } else {
        dict set ::alias $to $from
      }
    }
  }
}

# Cells, drivers and registers of the ECO netlist
set ::eco_cells [dict create]
set ::eco_driver [dict create]
set eco_registers [dict create]
foreach cell $cells {
  lassign $cell type name pins
  set master [$db findMaster $type]
  if { $master == "NULL" } {
    error "no master $type for $name"
  }
  set connected [dict create]
  dict for { pin net } $pins {
    set net [net_root $net]
    dict set connected $pin $net
    if { [[$master findMTerm $pin] getIoType] == "OUTPUT" } {
      dict set ::eco_driver $net [list $name $pin]
    }
  }
  dict set ::eco_cells $name [list $type $connected]
  if { [is_register $type] } {
    dict set eco_registers [register_key $name] $name
  }
}
utl::report "ECO 2: synthesized netlist with [dict size $::eco_cells] cells,\
  [dict size $eco_registers] registers"

# =============================================================================
# Values of both netlists
# =============================================================================

set ::eco_values [dict create]
proc eco_value { net } {
  if { [dict exists $::eco_values $net] } {
    return [dict get $::eco_values $net]
  }
  if { [dict exists $::sources $net] || ![dict exists $::eco_driver $net] } {
    set value [source_value $net]
  } else {
    lassign [dict get $::eco_driver $net] name pin
    lassign [dict get $::eco_cells $name] type pins
    if { [is_register $type] } {
      set value [source_value register:[register_key $name]]
    } elseif { [[[ord::get_db] findMaster $type] isBlock] } {
      set value [source_value pin:$name/$pin]
    } elseif { [is_clock_gate $type] } {
      set value [source_value clock:$name]
    } else {
      set inputs [dict create]
      dict for { input input_net } $pins {
        if { $input != $pin } {
          dict set inputs $input [eco_value $input_net]
        }
      }
      set value [evaluate $type $pin $inputs]
    }
  }
  dict set ::eco_values $net $value
  return $value
}

set ::db_values [dict create]
proc db_value { net } {
  if { [dict exists $::db_values $net] } {
    return [dict get $::db_values $net]
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set name [plain [$net getName]]
    foreach bterm [$net getBTerms] {
      set name [plain [$bterm getName]]
    }
    set value [source_value $name]
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set type [$master getName]
    set pin [[$driver getMTerm] getName]
    if { [is_register $type] } {
      set value [source_value register:[register_key [$inst getName]]]
    } elseif { [$master isBlock] } {
      set value [source_value pin:[plain [$inst getName]]/$pin]
    } elseif { [is_clock_gate $type] } {
      set value [source_value clock:[plain [$inst getName]]]
    } else {
      set inputs [dict create]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          dict set inputs [[$iterm getMTerm] getName] [db_value [$iterm getNet]]
        }
      }
      set value [evaluate $type $pin $inputs]
    }
  }
  dict set ::db_values $net $value
  return $value
}

# The enable of a register's clock: the clock gates between it and its port
proc eco_clock_enable { net } {
  set enable $::mask
  while { [dict exists $::eco_driver $net] } {
    lassign [dict get $::eco_driver $net] name pin
    lassign [dict get $::eco_cells $name] type pins
    if { [is_clock_gate $type] } {
      set gate [expr { [eco_value [dict get $pins ENA]] | [eco_value [dict get $pins SE]] }]
      set enable [expr { $enable & $gate }]
    } elseif { ![string match BUF* $type] } {
      break
    }
    set net [dict get $pins [expr { [is_clock_gate $type] ? "CLK" : "A" }]]
  }
  return $enable
}

proc db_clock_enable { net } {
  set enable $::mask
  while { [$net getFirstOutput] != "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    set type [[$inst getMaster] getName]
    if { [is_clock_gate $type] } {
      set gate [expr { [db_value [[$inst findITerm ENA] getNet]] | [db_value [[$inst findITerm SE] getNet]] }]
      set enable [expr { $enable & $gate }]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match BUF* $type] } {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $enable
}

# What a register holds after the next edge: D where its clock is enabled,
# and its own value where not. Every register here stores the inverse of
# its output QN. A scan flop takes D while scan_en is low.
proc next_state { data enable output } {
  return [expr { (($enable & $data) | (~$enable & ~$output)) & $::mask }]
}

proc eco_next_state { name } {
  lassign [dict get $::eco_cells $name] type pins
  return [next_state [eco_value [dict get $pins D]] [eco_clock_enable [dict get $pins CLK]] \
    [source_value register:[register_key $name]]]
}

proc db_next_state { inst } {
  set data [db_value [[$inst findITerm D] getNet]]
  set scan_pin [$inst findITerm SE]
  if { $scan_pin != "NULL" && [$scan_pin getNet] != "NULL" } {
    set scan [db_value [$scan_pin getNet]]
    set data [expr { (($scan & [db_value [[$inst findITerm SI] getNet]]) | (~$scan & $data)) & $::mask }]
  }
  return [next_state $data [db_clock_enable [[$inst findITerm CLK] getNet]] \
    [source_value register:[register_key [$inst getName]]]]
}

# =============================================================================
# Proofs
# =============================================================================

# Random patterns rarely reach a register read at one address, so every
# equality that the stage relies on is proved by Yosys on the two cones,
# cut at the sources of the simulation
proc eco_source_key { net } {
  if { [dict exists $::sources $net] && [lsearch -exact {scan_en test_mode} $net] >= 0 } {
    return $net
  }
  if { ![dict exists $::eco_driver $net] } {
    return $net
  }
  lassign [dict get $::eco_driver $net] name pin
  set type [lindex [dict get $::eco_cells $name] 0]
  if { [is_register $type] } {
    return register:[register_key $name]
  } elseif { [[[ord::get_db] findMaster $type] isBlock] } {
    return pin:$name/$pin
  } elseif { [is_clock_gate $type] } {
    return clock:$name
  }
  return ""
}

proc db_source_key { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    set name [plain [$net getName]]
    foreach bterm [$net getBTerms] {
      set name [plain [$bterm getName]]
    }
    return $name
  }
  set inst [$driver getInst]
  set type [[$inst getMaster] getName]
  if { [is_register $type] } {
    return register:[register_key [$inst getName]]
  } elseif { [[$inst getMaster] isBlock] } {
    return pin:[plain [$inst getName]]/[[$driver getMTerm] getName]
  } elseif { [is_clock_gate $type] } {
    return clock:[plain [$inst getName]]
  }
  return ""
}

# One module of Verilog for one cone: its cells, and the wire of its output
proc cone_verilog { side net wires_name cells_name inputs_name } {
  upvar $wires_name wires $cells_name cells $inputs_name inputs
  set stack [list $net]
  while { [llength $stack] > 0 } {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if { [dict exists $wires $side:$net] } {
      continue
    }
    set key [expr { $side == "e" ? [eco_source_key $net] : [db_source_key $net] }]
    if { $key != "" } {
      if { ![dict exists $inputs $key] } {
        dict set inputs $key s[dict size $inputs]
      }
      dict set wires $side:$net [dict get $inputs $key]
      continue
    }
    set wire $side[dict size $wires]
    dict set wires $side:$net $wire
    if { $side == "e" } {
      lassign [dict get $::eco_driver $net] name
      lassign [dict get $::eco_cells $name] type pins
    } else {
      set inst [[$net getFirstOutput] getInst]
      set type [[$inst getMaster] getName]
      set pins [dict create]
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
          dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
    }
    lappend cells [list $side $type $pins]
    dict for { pin pin_net } $pins {
      lappend stack $pin_net
    }
  }
}

# Proves each {eco_net db_net inverted} and returns 1 where they are equal
proc prove { checks } {
  set file $::env(OBJECTS_DIR)/eco2_proofs_[incr ::proof_round].v
  set stream [open $file w]
  set index 0
  foreach check $checks {
    lassign $check eco_net db_net inverted
    set wires [dict create]
    set cells {}
    set inputs [dict create]
    cone_verilog e $eco_net wires cells inputs
    cone_verilog d $db_net wires cells inputs
    set ports [list diff]
    set body {}
    dict for { key input } $inputs {
      if { [lsearch -exact {scan_en test_mode} $key] >= 0 } {
        lappend body "  wire $input = 1'b0;"
      } else {
        lappend ports $input
        lappend body "  input $input;"
      }
    }
    set written [dict create]
    foreach cell $cells {
      lassign $cell side type pins
      set connections {}
      dict for { pin net } $pins {
        set wire [dict get $wires $side:$net]
        if { ![string match s* $wire] && ![dict exists $written $wire] } {
          dict set written $wire 1
          lappend body "  wire $wire;"
        }
        lappend connections ".$pin\($wire\)"
      }
      lappend body "  $type c[llength $body] ([join $connections {, }]);"
    }
    set operator [expr { $inverted ? "^ ~" : "^" }]
    puts $stream "module check$index ([join $ports {, }]);\n  output diff;"
    puts $stream [join $body "\n"]
    puts $stream "  assign diff = [dict get $wires e:$eco_net] $operator[dict get $wires d:$db_net];\nendmodule"
    incr index
  }
  close $stream

  set script $::env(OBJECTS_DIR)/eco2_proofs_$::proof_round.ys
  set stream [open $script w]
  foreach lib $::env(LIB_FILES) {
    if { [string first $::env(PLATFORM_DIR) $lib] == 0 } {
      puts $stream "read_liberty -ignore_miss_func $lib"
    }
  }
  puts $stream "read_verilog $file\nflatten"
  for { set index 0 } { $index < [llength $checks] } { incr index } {
    puts $stream "sat -prove diff 0 check$index"
  }
  close $stream
  set log $::env(LOG_DIR)/6_eco2_top_proofs_$::proof_round.log
  exec yosys -q -l $log -s $script
  set stream [open $log r]
  set results [regexp -all -inline {SAT proof finished - (?:no model found: SUCCESS|model found: FAIL)} [read $stream]]
  close $stream
  if { [llength $results] != [llength $checks] } {
    error "Yosys answered [llength $results] of [llength $checks] proofs, see $log"
  }
  return [lmap result $results { string match *SUCCESS* $result }]
}
set ::proof_round 0

# =============================================================================
# Status pins of the history
# =============================================================================

# The new pins take the names that the synthesized netlist gives their nets
set history ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "pec_history" } {
    set history $inst
  }
}
set history_name [plain [$history getName]]
lassign [dict get $::eco_cells $history_name] type history_pins
set status_nets {}
foreach iterm [$history getITerms] {
  if { [$iterm getNet] != "NULL" || [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
    continue
  }
  set pin [[$iterm getMTerm] getName]
  if { ![dict exists $history_pins $pin] } {
    error "pin $pin of $history_name is open in the synthesized netlist"
  }
  set net [odb::dbNet_create $block [escaped [dict get $history_pins $pin]]]
  $iterm connect $net
  touch $net
  lappend status_nets $net
}
utl::report "ECO 2: [llength $status_nets] new history pins joined\
  ([join [lmap net $status_nets { plain [$net getName] }] {, }])"

# =============================================================================
# Changed registers
# =============================================================================

# Registers by name, and their places by module and clock port
proc clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [plain [[lindex [$net getBTerms] 0] getName]]
}

set db_registers [dict create]
set register_points [dict create]
foreach inst [$block getInsts] {
  if { [is_register [[$inst getMaster] getName]] } {
    set key [register_key [$inst getName]]
    dict set db_registers $key $inst
    set port [clock_port [[$inst findITerm CLK] getNet]]
    for { set module [file dirname $key] } { $module != "." } { set module [file dirname $module] } {
      dict lappend register_points $module|$port [location $inst]
    }
  }
}

# Every signal net's value, so that any new net can take an equal one
set ::signatures [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getFirstOutput] == "NULL" && [llength [$net getBTerms]] == 0 } {
    continue
  }
  set clock 0
  foreach iterm [$net getITerms] {
    if { [lsearch -exact {CLK GCLK} [[$iterm getMTerm] getName]] >= 0 } {
      set clock 1
    }
  }
  set value [db_value $net]
  if { !$clock } {
    dict lappend ::signatures $value $net
  }
}

# A register differs where its next state does in the simulation, and a
# register of an instance that the RTL patch changes also where Yosys
# cannot prove its D input equal
set new_registers {}
set changed_registers {}
set unproved {}
dict for { key name } $eco_registers {
  if { ![dict exists $db_registers $key] } {
    lappend new_registers $name
    continue
  }
  set flop [dict get $db_registers $key]
  if { [eco_next_state $name] != [db_next_state $flop] } {
    lappend changed_registers $name
  } elseif { [lsearch -exact $::env(ECO_MODULES) [lindex [split $key /] 0]] >= 0 } {
    lassign [dict get $::eco_cells $name] type pins
    lappend unproved [list $name [list [dict get $pins D] [[$flop findITerm D] getNet] 0]]
  }
}
foreach entry $unproved equal [prove [lmap entry $unproved { lindex $entry 1 }]] {
  if { !$equal } {
    lappend changed_registers [lindex $entry 0]
  }
}
utl::report "ECO 2: [llength $unproved] registers of $::env(ECO_MODULES) proved or refuted"
dict for { key inst } $db_registers {
  if { ![dict exists $eco_registers $key] } {
    error "register [$inst getName] is not in the synthesized netlist"
  }
}
utl::report "ECO 2: [llength $new_registers] new registers ([join $new_registers {, }])"
utl::report "ECO 2: [llength $changed_registers] changed registers ([join $changed_registers {, }])"

# Ports and partition inputs must need no change. Scan ports are left
# out, because the chains exist only in the database.
set mismatched {}
foreach port $outputs {
  if { [string match scan_* $port] } {
    continue
  }
  set bterm [$block findBTerm $port]
  if { [eco_value $port] != [db_value [$bterm getNet]] } {
    lappend mismatched $port
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [dict get $::eco_cells [plain [$inst getName]]] type pins
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { [$iterm isInputSignal] && [dict exists $pins $pin] && [$iterm getNet] != "NULL"
         && ![string match scan_* $pin]
         && [eco_value [dict get $pins $pin]] != [db_value [$iterm getNet]] } {
      lappend mismatched [plain [$inst getName]]/$pin
    }
  }
}
if { [llength $mismatched] > 0 } {
  error "outputs that the stage does not change differ: [lrange $mismatched 0 19]"
}

# =============================================================================
# Netlist edits
# =============================================================================

proc add_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] [escaped $name]]
  if { $net == "NULL" } {
    error "cannot create net $name"
  }
  touch $net
  return $net
}

proc add_cell { master name pins point } {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
  if { $inst == "NULL" } {
    error "cannot create $name ($master)"
  }
  dict for { pin net } $pins {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc driver_point { net default } {
  if { [string match new:* $net] } {
    return $default
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return $default
  }
  return [location [$driver getInst]]
}

# Base nets that carry a value or its inverse, nearest driver first
proc candidates { value point } {
  set found {}
  foreach inverted {0 1} {
    set key [expr { $inverted ? (~$value & $::mask) : $value }]
    if { ![dict exists $::signatures $key] } {
      continue
    }
    set ranked {}
    foreach net [dict get $::signatures $key] {
      lappend ranked [list [distance [driver_point $net $point] $point] $net $inverted]
    }
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 5] {
      lappend found [lrange $entry 1 2]
    }
  }
  return $found
}

# The database net for a net of the ECO netlist. A base net that is proved
# equal serves as it is, or through one inverter. Any other net is built
# from a copy of its driving cell, whose inputs are found the same way.
# The plan pass (::building 0) creates nothing and collects the equalities
# still to prove, and the build pass follows once all are settled.
proc realize { eco_net point } {
  if { [dict exists $::realized $eco_net] } {
    return [dict get $::realized $eco_net]
  }
  set choice ""
  set open {}
  foreach candidate [candidates [eco_value $eco_net] $point] {
    lassign $candidate net inverted
    set key [list $eco_net $net $inverted]
    if { ![dict exists $::proved $key] } {
      lappend open $key
    } elseif { [dict get $::proved $key] && $choice == "" } {
      set choice $candidate
    }
  }
  if { $choice == "" && [llength $open] > 0 } {
    foreach key $open {
      dict set ::pending $key 1
    }
    set choice [lrange [lindex $open 0] 1 2]
  }

  lassign [dict get $::eco_driver $eco_net] name pin
  lassign [dict get $::eco_cells $name] type pins
  set label eco2_[string map {/ _ [ _ ] _ $ _} [string trim $name _]]
  if { $choice != "" } {
    lassign $choice net inverted
    if { $inverted && $::building } {
      set source $net
      set net [add_net ${label}_${pin}_inverse]
      add_cell INVx1_ASAP7_75t_L ${label}_${pin}_inverter [dict create A $source Y $net] $point
    }
  } elseif { [string match BUF* $type] } {
    set net [realize [dict get $pins A] $point]
  } elseif { [is_register $type] || [is_clock_gate $type] || [[[ord::get_db] findMaster $type] isBlock] } {
    error "no base net equals $eco_net, driven by $name ($type)"
  } else {
    set connections [dict create]
    dict for { input input_net } $pins {
      if { $input == $pin } {
        continue
      }
      dict set connections $input [realize $input_net $point]
    }
    set net new:$eco_net
    if { $::building } {
      set net [add_net ${label}_$pin]
      set copy [[ord::get_db_block] findInst [escaped $label]]
      if { $copy != "NULL" } {
        [$copy findITerm $pin] connect $net
      } else {
        dict set connections $pin $net
        add_cell $type $label $connections $point
      }
    }
  }
  dict set ::realized $eco_net $net
  return $net
}

# -----------------------------------------------------------------------------
# New registers
# -----------------------------------------------------------------------------

# A new register whose D the output of another one drives, directly or
# through an inverter, follows it, so that each synchronizer stage later
# feeds only the next one in the scan chain as well
proc feeding_register { name } {
  set net [dict get [lindex [dict get $::eco_cells $name] 1] D]
  for { set step 0 } { $step < 2 && [dict exists $::eco_driver $net] } { incr step } {
    lassign [dict get $::eco_driver $net] driver
    lassign [dict get $::eco_cells $driver] type pins
    if { [is_register $type] } {
      return $driver
    }
    if { ![regexp {^(INV|BUF)} $type] } {
      break
    }
    set net [dict get $pins A]
  }
  return ""
}

set followers [dict create]
set heads {}
foreach name $new_registers {
  set feeder [feeding_register $name]
  if { [lsearch -exact $new_registers $feeder] >= 0 } {
    dict set followers $feeder $name
  } else {
    lappend heads $name
  }
}
set ordered {}
foreach name $heads {
  while { $name != "" } {
    lappend ordered $name
    set name [expr { [dict exists $followers $name] ? [dict get $followers $name] : "" }]
  }
}
set new_registers $ordered

# Each new register is placed among the registers of its own module on
# the same clock, and every new cell of its cone beside it
set targets {}
foreach name $new_registers {
  set module [file dirname [register_key $name]]
  set clock [dict get [lindex [dict get $::eco_cells $name] 1] CLK]
  while { ![dict exists $register_points $module|$clock] && $module != "." } {
    set module [file dirname $module]
  }
  lappend targets [list $name [centre [dict get $register_points $module|$clock]]]
}

# A changed register keeps its clock, and the ECO netlist must then clock
# it with the same enable. A new one must be on a free clock.
foreach name $changed_registers {
  lassign [dict get $::eco_cells $name] type pins
  set flop [dict get $db_registers [register_key $name]]
  if { [eco_clock_enable [dict get $pins CLK]] != [db_clock_enable [[$flop findITerm CLK] getNet]] } {
    error "$name: the ECO netlist gates its clock otherwise"
  }
  lappend targets [list $name [location $flop]]
}
foreach name $new_registers {
  lassign [dict get $::eco_cells $name] type pins
  if { [eco_clock_enable [dict get $pins CLK]] != $::mask } {
    error "$name: a new register on a gated clock"
  }
}

# -----------------------------------------------------------------------------
# Cones
# -----------------------------------------------------------------------------

proc start_pass { building new_registers } {
  set ::building $building
  set ::realized [dict create]
  set ::pending [dict create]
  foreach name $new_registers {
    set output [dict get [lindex [dict get $::eco_cells $name] 1] QN]
    dict set ::realized $output new:$output
  }
}

# Plan passes until every equality that the cones use is proved
set ::proved [dict create]
for { set round 1 } { 1 } { incr round } {
  start_pass 0 $new_registers
  foreach target $targets {
    lassign $target name point
    realize [dict get [lindex [dict get $::eco_cells $name] 1] D] $point
  }
  if { [dict size $::pending] == 0 } {
    break
  }
  if { $round == 8 } {
    error "equalities still open after $round rounds"
  }
  set keys [dict keys $::pending]
  set equal 0
  foreach key $keys result [prove $keys] {
    dict set ::proved $key $result
    incr equal $result
  }
  utl::report "ECO 2: plan round $round, $equal of [llength $keys] base nets proved equal"
}

# Build pass: the new flops, then the cones in the same order
start_pass 1 $new_registers
set new_flops {}
foreach target $targets {
  lassign $target name point
  if { [lsearch -exact $new_registers $name] < 0 } {
    continue
  }
  set output_net [dict get [lindex [dict get $::eco_cells $name] 1] QN]
  set output [add_net [register_key $name]_inverted]
  lappend new_flops [add_cell SDFHx1_ASAP7_75t_L $name [dict create QN $output] $point]
  dict set ::realized $output_net $output
}

set old_data {}
foreach target $targets {
  lassign $target name point
  set flop [$block findInst [escaped $name]]
  if { $flop == "NULL" } {
    set flop [dict get $db_registers [register_key $name]]
  }
  set data [realize [dict get [lindex [dict get $::eco_cells $name] 1] D] $point]
  set data_pin [$flop findITerm D]
  if { [$data_pin getNet] != "NULL" } {
    lappend old_data [$data_pin getNet]
    touch [$data_pin getNet]
    $data_pin disconnect
  }
  $data_pin connect $data
  touch $data
}

# -----------------------------------------------------------------------------
# Logic that no longer drives anything
# -----------------------------------------------------------------------------

set removed {}
set destroyed [dict create]
while { [llength $old_data] > 0 } {
  set net [lindex $old_data 0]
  set old_data [lrange $old_data 1 end]
  if { [dict exists $destroyed $net] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  if { $driver != "" } {
    set type [[$driver getMaster] getName]
    if { [is_register $type] || [is_clock_gate $type] || [[$driver getMaster] isBlock] } {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if { [$iterm isInputSignal] && $input != "NULL" && ![$input isSpecial] } {
        lappend old_data $input
        touch $input
      }
    }
    lappend removed [plain [$driver getName]]
    odb::dbInst_destroy $driver
  }
  dict unset ::touched [$net getName]
  dict set destroyed $net 1
  odb::dbNet_destroy $net
}
utl::report "ECO 2: [llength $::added] cells added, [llength $removed] removed\
  ([join $removed {, }])"

# global_connect skips cells marked dont_touch (ODB-0383), so they are
# released around it
proc connect_supplies { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}

# =============================================================================
# Clock and scan of the new flops
# =============================================================================

# Leaves of each clock that no gate drives, with the flops on them

set leaves [dict create]
set leaf_limit 0
foreach inst [$block getInsts] {
  if { ![is_register [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0 } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set sinks [expr { [llength [$net getITerms]] - 1 }]
  if { $sinks > $leaf_limit } {
    set leaf_limit $sinks
  }
  set port [clock_port $net]
  if { $port != "" } {
    dict set leaves $port $net 1
  }
}

# The chains by port, each a list of its flops from scan_in. A shift path
# may pass port buffers and hold delay cells.
proc next_shift_pin { net } {
  set nets [list $net]
  for { set depth 0 } { $depth < 4 && [llength $nets] > 0 } { incr depth } {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [[$iterm getMTerm] getName] == "SI" } {
          return $iterm
        }
        if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return ""
}

proc chain_flops { port } {
  set flops {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while { [set shift_pin [next_shift_pin $net]] != "" } {
    set flop [$shift_pin getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# New flops that cross clocks take the chains of their own clock, in the
# order of the synthesized netlist, so that each synchronizer stage feeds
# only the next one. A chain takes half of them, in front of its flop
# nearest to their centre.
set scan_chains $::env(ECO_SCAN_CHAINS)
set groups [dict create]
foreach flop $new_flops {
  lassign [dict get $::eco_cells [plain [$flop getName]]] type pins
  set eco_clock [dict get $pins CLK]
  dict lappend groups $eco_clock $flop
}
set chain_index 0
dict for { eco_clock flops } $groups {
  set port $eco_clock
  if { ![dict exists $leaves $port] } {
    error "no free leaf of $port for [llength $flops] new flops"
  }
  set share [expr { ([llength $flops] + [llength $scan_chains] - 1) / [llength $scan_chains] }]
  for { set first 0 } { $first < [llength $flops] } { incr first $share } {
    set part [lrange $flops $first [expr { $first + $share - 1 }]]
    set chain [lindex $scan_chains $chain_index]
    incr chain_index
    set point [centre [lmap flop $part { location $flop }]]
    set best ""
    foreach member [chain_flops scan_in\[$chain\]] {
      set gap [distance [location $member] $point]
      if { $best == "" || $gap < $best } {
        set best $gap
        set next_flop $member
      }
    }
    set shift_in [$next_flop findITerm SI]
    set scan_in [$shift_in getNet]
    set scan_enable [[$next_flop findITerm SE] getNet]
    touch $scan_in
    $shift_in disconnect
    foreach flop $part {
      set best ""
      dict for { leaf unused } [dict get $leaves $port] {
        if { [llength [$leaf getITerms]] - 1 >= $leaf_limit } {
          continue
        }
        set gap [distance [driver_point $leaf [location $flop]] [location $flop]]
        if { $best == "" || $gap < $best } {
          set best $gap
          set clock $leaf
        }
      }
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm SI] connect $scan_in
      touch $clock
      touch $scan_in
      set scan_in [[$flop findITerm QN] getNet]
      utl::report "ECO 2 [plain [$flop getName]]: clock [$clock getName], chain $chain"
    }
    $shift_in connect $scan_in
    utl::report "ECO 2: chain $chain takes [llength $part] flops in front of [plain [$next_flop getName]]"
  }
}

connect_supplies

# =============================================================================
# Legalisation
# =============================================================================

# Only the new cells may move. Every other instance is locked around the
# legalisation and given back its status afterwards. A new cell keeps one
# free site on each side, so that it does not abut a cell whose pins the
# router must still reach.
proc legalize_new_cells { before } {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $::added {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $::added {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus [lindex [dict get $before $name] 0]
    }
  }
}

legalize_new_cells $before

# =============================================================================
# Hold on the new paths
# =============================================================================

# The new flops share their leaf with flops whose outputs they may take
# directly (the synchronizer's two stages, and the chain flop before them).
# Every D or SI pin of a new flop, and the SI pin behind each, gets a delay
# cell where it reads under 10 ps of hold on the base's wires.
set delay_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set hold_pins {}
foreach flop $new_flops {
  lappend hold_pins [$flop findITerm D] [$flop findITerm SI]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend hold_pins $iterm
    }
  }
}
set delays 0
foreach iterm [lsort -unique $hold_pins] {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $pin_name]
  set slack [get_property $pin slack_min]
  if { $slack < 10.0 } {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list \
      [expr { double([lindex [location $inst] 0]) / $units }] \
      [expr { double([lindex [location $inst] 1]) / $units }]] \
      -buffer_name eco2_hold_delay${delays}_ -net_name eco2_hold_delay${delays}_
    utl::report "ECO 2: delay cell before $pin_name, hold [format %.1f $slack] ps"
    incr delays
  }
}

# =============================================================================
# Loads on base drivers
# =============================================================================

# New cells hang on base nets whose drivers keep their size, and they stand
# up to 50 um from those drivers. In run 021, five of them took
# u_ahb/_4309_/Y to 25.34 fF at FF against its 23.04 fF. Every base net that
# gained a new load is estimated from placement here. Where its load passes
# ECO_LOAD_SHARE of the driver's Liberty limit, the new loads get a buffer
# of their own at their centre, so that the base driver sees one input in
# their place. Nets driven by a partition are left to sign-off, since the
# partition's limits are in its view.
set cap_limits [dict create]
foreach file $::env(LIB_FILES) {
  if { [catch { exec zcat -f $file | grep -E {^\s*(cell|pin|max_capacitance)\s*[(:]} } text] } {
    continue
  }
  set cell ""
  set pin ""
  foreach line [split $text "\n"] {
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
    } elseif { $pin != "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit] } {
      dict set cap_limits $cell/$pin $limit
    }
  }
}
if { [dict size $cap_limits] == 0 } {
  error "ECO 2: no max_capacitance read from LIB_FILES"
}

estimate_parasitics -placement
set load_buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set load_buffers 0
foreach net [dict values $::touched] {
  if { [$net isSpecial] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![dict exists $before [[$driver getInst] getName]]
       || [[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set new_loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && ![dict exists $before [$inst getName]] } {
      lappend new_loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [location $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $new_loads] == 0 } {
    continue
  }
  set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
  if { ![dict exists $cap_limits $key] } {
    error "ECO 2: no Liberty capacitance limit for $key"
  }
  set limit [dict get $cap_limits $key]
  sta::redirect_string_begin
  report_net -digits 4 [get_full_name [get_nets -of_objects [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]]
  set report [sta::redirect_string_end]
  if { ![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $report -> load] } {
    error "ECO 2: no load read for [$net getName]"
  }
  if { $load <= $::env(ECO_LOAD_SHARE) * $limit } {
    continue
  }
  set count [llength $new_loads]
  insert_buffer -buffer_cell $load_buffer_cell -load_pins $new_loads -location [list \
    [expr { double($sum_x) / $count / $units }] [expr { double($sum_y) / $count / $units }]] \
    -buffer_name eco2_load_buffer${load_buffers}_ -net_name eco2_load_buffer${load_buffers}_
  utl::report [format "ECO 2: buffer for %d new loads of %s, %.2f fF against %.2f fF (%s)" \
    $count [$net getName] $load $limit $key]
  incr load_buffers
}
utl::report "ECO 2: $load_buffers load buffers"

# Cells made by the repair tools count as added, and their nets are routed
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
if { $delays + $load_buffers > 0 } {
  legalize_new_cells $before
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
utl::report "ECO 2: [llength $::added] cells added, [llength $removed] removed, $moved moved"

# =============================================================================
# Routing
# =============================================================================

# Wires of every net that gained or lost a pin are routed again. With
# ECO_ROUTE_ALL, every signal net is routed again on its global route, as
# in the top's repair stage.
# With ECO_KEEP_CLOCK_WIRES, clock nets that the change left as they were
# keep their wires, so that the base's clock arrivals and its hold stand:
# the top's repair stage lost up to 20 ps of hold when its clock nets were
# routed again too (runs/020).
if { $::env(ECO_ROUTE_ALL) } {
  set kept 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }
    if { [info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)
         && [$net getSigType] == "CLOCK" && ![dict exists $::touched [$net getName]] } {
      incr kept
      continue
    }
    touch $net
  }
  utl::report "ECO 2: $kept clock nets keep their wires"
}
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO 2: [dict size $::touched] nets routed again"
global_route -end_incremental

# The router can stop on a pin of an untouched cell beside a new one, for
# want of an access point (DRT-1231). The wires of every net on that cell
# and on the cells beside it are then removed, and it is run again. A
# second stop routes every signal net again.
proc nets_beside { inst } {
  set reach [ord::microns_to_dbu 1.0]
  set near [$inst getBBox]
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    set box [$other getBBox]
    if { [[$other getMaster] isBlock]
         || [$box xMax] < [$near xMin] - $reach || [$box xMin] > [$near xMax] + $reach
         || [$box yMax] < [$near yMin] - $reach || [$box yMin] > [$near yMax] + $reach } {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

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
  if { $attempt == 3 || ![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have} $route_log -> blocked] } {
    error $message
  }
  if { $attempt == 2 } {
    set nets {}
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        lappend nets $net
      }
    }
  } else {
    set nets [nets_beside [$block findInst $blocked]]
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "ECO 2: DRT-1231 at $blocked, [llength $nets] more nets routed again"
}
utl::report "ECO 2: detailed route took [expr { ([clock seconds] - $route_start) / 60 }] minutes"

# =============================================================================
# Fill and result
# =============================================================================

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

# The constraints are the base's
write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach name {6_1_fill 6_final} {
  file copy -force $::env(ECO_BASE_SDC) $::env(RESULTS_DIR)/$name.sdc
}

# =============================================================================
# Timing on the stage's own extraction
# =============================================================================

# Extracted in a session of its own from the saved database, because
# extract_parasitics drops the router's patch shapes from the database
# that it reads
set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/eco2_top.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  -log $::env(LOG_DIR)/6_eco2_top_extract.log \
  [file join $::flow_scripts extract_spef.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EXTRACT_SPEF)
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set eco_flops [concat $new_flops [lmap name $changed_registers { dict get $db_registers [register_key $name] }]]
set eco_pins {}
foreach flop $eco_flops {
  lappend eco_pins {*}[get_pins [$flop getName]/D]
}
report_checks -to $eco_pins -path_delay max -digits 1
report_checks -to $eco_pins -path_delay min -digits 1
