# -----------------------------------------------------------------------------
# top_abstract.tcl : partition views for the top
# -----------------------------------------------------------------------------

set design $::env(DESIGN_NAME)
set corner $::env(ABSTRACT_CORNER)
set view   $::env(ABSTRACT_VIEW)
file mkdir $::env(ABSTRACT_DIR)

proc microns { value } {
  return [format %.3f [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]]
}

# =============================================================================
# Design and one corner
# =============================================================================

# Only this corner's Liberty is loaded. With several loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top.
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]

# A database from the clock tree on is timed with propagated clocks, so
# that the view's arcs and its clock tree path carry the partition's own
# insertion delay. A routed one is read with its extracted parasitics.
set stage [file rootname [file tail $::env(ABSTRACT_ODB)]]
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]

# The SDC has no set_driving_cell, because write_timing_model adds the
# driver's delay to every arc
set ::writing_views 1
read_sdc $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if { $stage == "6_final" } {
  set spef [file rootname $::env(ABSTRACT_ODB)].spef
  if { [file exists $spef] } {
    read_spef $spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
utl::report "$design $view: $stage, clock tree [expr { $::clock_tree_built ? "propagated" : "ideal" }]"

# =============================================================================
# Timing view
# =============================================================================

if { $view != "power" } {
  write_timing_model -library_name ${design}_$view -cell_name $design \
    $::env(ABSTRACT_DIR)/${design}_$view.lib
}

# =============================================================================
# Pin limits of the timing view
# =============================================================================

# The model carries no slew or load limit of its own, so the top's repair
# and its sign-off would judge no partition pin. Every data input gets the
# slew that the partition's setup and hold values hold for
# (ABSTRACT_MAX_TRANSITION, in ps, see doc/constraints.rst), and every
# output the capacitance that its driving cell inside the partition may
# still take: that cell's own Liberty limit less the load inside.

# Liberty limits of output pins, as cell/pin -> fF
proc liberty_output_limits { files } {
  set limits [dict create]
  foreach file $files {
    if { [file extension $file] == ".gz" } {
      set stream [open "|zcat $file" r]
    } else {
      set stream [open $file r]
    }
    set cell ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
        set cell $name
        set pin ""
      } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
        set pin $name
      } elseif { $pin != "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
        dict set limits $cell/$pin $value
      }
    }
    close $stream
  }
  return $limits
}

proc view_pin_limits { lib_file max_transition cap_limits clocks } {
  set stream [open $lib_file r]
  set lines [split [read $stream] "\n"]
  close $stream
  set out {}
  set pin ""
  set inputs 0
  set outputs 0
  foreach line $lines {
    lappend out $line
    # A bus group carries a direction of its own, which stays as it is
    if { [regexp {^\s*bus\s*\(} $line] } {
      set pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set pin $name
    } elseif { $pin == "" } {
      continue
    } elseif { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
      if { [lsearch -exact $clocks $pin] < 0 } {
        lappend out "${indent}max_transition : $max_transition;"
        incr inputs
      }
    } elseif { [regexp {^(\s*)direction\s*:\s*output\s*;} $line -> indent] } {
      if { ![dict exists $cap_limits $pin] } {
        error "no capacitance limit for output $pin"
      }
      lappend out "${indent}max_capacitance : [dict get $cap_limits $pin];"
      incr outputs
    }
  }
  set stream [open $lib_file w]
  puts -nonewline $stream [join $out "\n"]
  close $stream
  return [list $inputs $outputs]
}

if { $view != "power" } {
  set lib_limits [liberty_output_limits \
    [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]

  # Each output port's driver: its Liberty limit less the pins and wire
  # that it drives inside the partition, without the SDC's port load
  set_load 0 [all_outputs]
  set cap_limits [dict create]
  set tightest ""
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] != "OUTPUT" } {
      continue
    }
    set port [$bterm getName]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      error "$design: output $port has no driving cell"
    }
    set key [[[$driver getInst] getMaster] getName]/[[$driver getMTerm] getName]
    if { ![dict exists $lib_limits $key] } {
      error "$design: no Liberty capacitance limit for $key (output $port)"
    }
    sta::redirect_string_begin
    report_net -digits 4 [[$bterm getNet] getName]
    set report [sta::redirect_string_end]
    if { ![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $report -> inside] } {
      error "$design: no load read for output $port"
    }
    set limit [format %.2f [expr { [dict get $lib_limits $key] - $inside }]]
    if { $limit <= 0 } {
      error "$design: output $port is loaded over its driver's limit inside"
    }
    dict set cap_limits $port $limit
    if { $tightest == "" || $limit < [lindex $tightest 1] } {
      set tightest [list $port $limit $key]
    }
  }
  set counts [view_pin_limits $::env(ABSTRACT_DIR)/${design}_$view.lib \
    $::env(ABSTRACT_MAX_TRANSITION) $cap_limits clk]
  utl::report "$design $view: max_transition $::env(ABSTRACT_MAX_TRANSITION) ps on [lindex $counts 0] inputs,\
    max_capacitance on [lindex $counts 1] outputs, tightest [lindex $tightest 1] fF at\
    [lindex $tightest 0] ([lindex $tightest 2])"
}

# =============================================================================
# Physical view
# =============================================================================

# The bloated view blocks every routed layer over the whole outline, but
# the partition keeps its north and south M6 bands free for the top's
# buses, so its M6 obstruction is cut back to the middle between them.
if { $view == "slow" } {
  set lef_file $::env(ABSTRACT_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set die [$block getDieArea]
  set m6_bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M6" } {
      lappend m6_bands [list [$box yMin] [$box yMax]]
    }
  }
  if { [llength $m6_bands] != 2 } {
    error "$design: expected two M6 bands, found [llength $m6_bands]"
  }
  set m6_bands [lsort -integer -index 0 $m6_bands]
  set middle_bottom [lindex $m6_bands 0 1]
  set middle_top [lindex $m6_bands 1 0]

  set stream [open $lef_file r]
  set text [read $stream]
  close $stream

  set middle [format "LAYER M6 ;\n     RECT  0 %s %s %s ;" \
    [microns $middle_bottom] [microns [$die xMax]] [microns $middle_top]]
  set count [regsub {LAYER M6 ;\n +RECT +0 0 [0-9.]+ [0-9.]+ ;} $text $middle text]
  if { $count != 1 } {
    error "$design: M6 obstruction not found in $lef_file"
  }

  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream

  utl::report "$design: M6 blocked from [microns $middle_bottom] to [microns $middle_top] um"
}

# =============================================================================
# Power estimate
# =============================================================================

# Cells at this corner with default activities. The top's drop estimate
# adds the macros by the figures for analysis, so their count is kept
# beside the cells' power.
if { $view == "power" } {
  set power_json $::env(ABSTRACT_DIR)/${design}_power.json
  report_power -format json > $power_json
  package require json
  set stream [open $power_json r]
  set power [json::json2dict [read $stream]]
  close $stream
  set cells_mw [expr { 1000.0 * ([dict get $power Total total] - [dict get $power Macro total]) }]

  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      dict incr macros [$master getName]
    }
  }

  set stream [open $::env(ABSTRACT_DIR)/${design}_power.txt w]
  puts $stream [list cells_mw [format %.2f $cells_mw] macros $macros]
  close $stream
  utl::report [format "%s: cells %.2f mW, macros %s" $design $cells_mw $macros]
}

# =============================================================================
# Hold share that the timing view leaves out
# =============================================================================

# write_timing_model gives each arc its delay without the partition's
# on-chip-variation derates, so a view's hold check at a data input lacks
# the late derate of the partition's own clock path and the early derate of
# its data path. At the top this made the view read +7.3 ps of hold at a
# lane input where the flat netlist read -3.4 ps (run 024,
# u_lane0/pix_in_data[15]: a 72.9 ps hold arc against 83.8 ps with the
# derates). The share is the largest gain in any data input's hold slack
# when the derates are taken away, with every input launched at the clock
# edge so that the launch itself does not move. The top's repair adds it to
# the hold uncertainty at the partition's clock pin.
if { $view != "power" } {
  set data_inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if { ![sta::is_clock_src [sta::get_port_pin $port]] } {
      lappend data_inputs $port
    }
  }
  set_input_delay 0 -clock [get_clocks clk] $data_inputs
  set derated [dict create]
  foreach port $data_inputs {
    dict set derated [get_full_name $port] [get_property $port slack_min]
  }
  unset_timing_derate
  set share 0.0
  set share_port none
  set judged 0
  foreach port $data_inputs {
    set name [get_full_name $port]
    set nominal [get_property $port slack_min]
    set with [dict get $derated $name]
    if { $nominal == "INF" || $with == "INF" } {
      continue
    }
    incr judged
    if { $nominal - $with > $share } {
      set share [expr { $nominal - $with }]
      set share_port $name
    }
  }
  if { $judged == 0 } {
    error "$design $view: no data input with a hold check for the hold share"
  }
  set stream [open $::env(ABSTRACT_DIR)/${design}_${view}_hold_share.txt w]
  puts $stream [format "%.2f %s" $share $share_port]
  close $stream
  utl::report [format "%s %s: hold share left out of the view %.2f ps at %s over %d inputs" \
    $design $view $share $share_port $judged]
}
