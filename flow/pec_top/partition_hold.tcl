# -----------------------------------------------------------------------------
# partition_hold.tcl : hold uncertainty at the partitions' clock pins in the
#                      top's repair on the routed database
# -----------------------------------------------------------------------------
#
# A partition's fast view times its hold checks without the partition's
# on-chip-variation derates (flow/scripts/top_abstract.tcl measures the
# share that it leaves out, up to 11.3 ps at a lane input in run 024). The
# repair therefore judges hold at each partition's inputs with the SDC's
# hold uncertainty plus that share, set at the partition's clock pin, so
# that its margin holds in the flat netlist as well. Sign-off and the SDC
# stay as they are.

proc partition_hold_uncertainty { } {
  # The SDC's hold uncertainty of clk, as the stage's SDC states it
  set sdc_file $::env(RESULTS_DIR)/6_final.sdc
  set stream [open $sdc_file r]
  set text [read $stream]
  close $stream
  if { ![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+(?:\[get_clocks\s+\{?)?clk\M} \
          $text -> sdc_hold] } {
    error "partition_hold: no hold uncertainty of clk in $sdc_file"
  }

  # Each partition's share, beside its fast view
  set shares [dict create]
  foreach lib $::env(BC_LIB_FILES) {
    if { ![regexp {^(.*)/(pec_[a-z]+)_fast\.lib$} $lib -> folder level] } {
      continue
    }
    set share_file $folder/${level}_fast_hold_share.txt
    if { ![file exists $share_file] } {
      error "partition_hold: $level has no hold share ($share_file)"
    }
    set stream [open $share_file r]
    set share [lindex [read $stream] 0]
    close $stream
    if { ![string is double -strict $share] || $share < 0 } {
      error "partition_hold: unparsed hold share '$share' in $share_file"
    }
    dict set shares $level $share
  }

  if { [dict size $shares] == 0 } {
    error "partition_hold: no fast partition view among BC_LIB_FILES"
  }

  set block [ord::get_db_block]
  set levels_set {}
  foreach inst [$block getInsts] {
    set level [[$inst getMaster] getName]
    if { ![dict exists $shares $level] } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/clk]
    if { $pin == "" } {
      error "partition_hold: [$inst getName] ($level) has no clk pin"
    }
    set hold [expr { $sdc_hold + [dict get $shares $level] }]
    set_clock_uncertainty -hold $hold $pin
    utl::report [format "Partition hold: %s/clk %.2f ps (SDC %.2f + view share %.2f)" \
      [$inst getName] $hold $sdc_hold [dict get $shares $level]]
    lappend levels_set $level
  }
  foreach level [dict keys $shares] {
    if { [lsearch -exact $levels_set $level] < 0 } {
      error "partition_hold: no instance of $level"
    }
  }
}

partition_hold_uncertainty
