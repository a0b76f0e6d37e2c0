# -----------------------------------------------------------------------------
# port_reference.tcl : the port budgets' reference pins chosen again on
#                      sign-off's parasitics of the routed database
# -----------------------------------------------------------------------------
#
# The mode's SDC times each port against the register whose clock arrives
# nearest the mean arrival of its clock (at_mean_arrival of the sign-off
# command's sdc.tcl). The flow chooses that register once, after the clock
# tree, and its written SDC names it from then on; sign-off chooses it on
# the routed layout's own parasitics. The repair on the routed database
# therefore reads the ports against a register whose arrival may lie tens
# of picoseconds off the mean that sign-off times them from.
#
# This session reads the final database with the parasitics that the repair
# reads, chooses each clock's register nearest the mean at every corner
# loaded, and writes the final SDC with those registers as reference pins
# to FIX_PORT_SDC. It runs in a session of its own, because OpenSTA cannot
# replace an input delay with a reference pin. It writes each choice and
# the mean arrival to the log.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The parasitics as route_fix.tcl reads them
set modules {}
foreach module_instance [$block getModInsts] {
  if { [[$module_instance getParent] getName] == [[$block getTopModule] getName] } {
    lappend modules [$module_instance getName]
  }
}
foreach corner $::env(CORNERS) {
  set spef $::env(FIX_SPEF_DIR)/$::env(FIX_SPEF_$corner)
  if { ![file exists $spef] } {
    error "port reference: no sign-off parasitics for corner $corner: $spef"
  }
  if { [info exists ::env(FIX_SPEF_NAMES)] && $::env(FIX_SPEF_NAMES) } {
    set named $::env(RESULTS_DIR)/port_reference_$corner.spef
    exec python3 [file join [file dirname [info script]] spef_names.py] \
      $spef $named {*}$modules >@ stdout
    set spef $named
  }
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# The reference pin of each clock in the written SDC
set stream [open $::env(RESULTS_DIR)/6_final.sdc r]
set lines [split [read $stream] "\n"]
close $stream
set pattern {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
set old [dict create]
foreach line $lines {
  if { [regexp -- $pattern $line -> clock pin] } {
    dict lappend old $clock $pin
  }
}
if { [dict size $old] == 0 } {
  error "port reference: no reference pin in $::env(RESULTS_DIR)/6_final.sdc"
}

set new [dict create]
dict for { clock pins } $old {
  set pins [lsort -unique $pins]
  set words [at_mean_arrival $clock]
  if { [lsearch -exact $words -reference_pin] < 0 } {
    error "port reference: no register arrival for clock $clock"
  }
  set chosen [get_full_name [lindex $words [expr { [lsearch -exact $words -reference_pin] + 1 }]]]
  dict set new $clock $chosen
  foreach corner $::env(CORNERS) {
    set mean [mean_clock_arrival $clock $corner]
    set report "port reference: $clock at $corner, mean arrival [format %.1f $mean] ps"
    foreach pin [concat $pins [list $chosen]] {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
      set arrival [sta::time_sta_ui [dict get $times $clock $corner]]
      append report ", $pin [format %.1f $arrival]"
    }
    utl::report $report
  }
  utl::report "port reference: $clock from [join $pins {, }] to $chosen"
}

set out {}
foreach line $lines {
  if { [regexp -- $pattern $line -> clock pin] } {
    set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" \
      "-reference_pin \[get_pins \{[dict get $new $clock]\}\]"] $line]
  }
  lappend out $line
}
set stream [open $::env(FIX_PORT_SDC) w]
puts -nonewline $stream [join $out "\n"]
close $stream
utl::report "port reference: $::env(FIX_PORT_SDC) written"
