#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# ir_sum.tcl : static drop of each partition and the top, summed
# -----------------------------------------------------------------------------
#
# tclsh checks/ir_sum.tcl
# CHECK_SIGNOFF_DIR replaces build/signoff as the root of the reports.
# CHECK_PIN_DROPS replaces the drops.csv of ir_partition_pins.

package require json

set root [file dirname [file dirname [file normalize [info script]]]]
set signoff_dir $root/build/signoff
if { [info exists ::env(CHECK_SIGNOFF_DIR)] } {
  set signoff_dir $::env(CHECK_SIGNOFF_DIR)
}
set pin_drops $root/build/checks/ir_partition_pins/drops.csv
if { [info exists ::env(CHECK_PIN_DROPS)] } {
  set pin_drops $::env(CHECK_PIN_DROPS)
}

# The drop of the top's grid at a partition's supply pins and the
# partition's own drop add at its cells, so their sum is held to the
# specification's 3%.
set supply_v 0.7
set limit_pct 3.0
set limit_mv [expr { 10.0 * $limit_pct * $supply_v }]
set rails { VDD VSS }
set partitions { pec_lane pec_history }

proc fail { message } {
  error $message {} JUDGE
}

proc value_or { dictionary key default } {
  if { [dict exists $dictionary $key] } {
    return [dict get $dictionary $key]
  }
  return $default
}

# A figure of the report is a number, or a record that holds it as value
proc figure_value { figures key } {
  set figure [dict get $figures $key]
  if { [string is double -strict $figure] } {
    return $figure
  }
  if { [catch { dict get $figure value } value] || ![string is double -strict $value] } {
    fail "figure $key is neither a number nor a record with a value: $figure"
  }
  return $value
}

# Worst drop in mV of each rail, from the ir check of one level's report.
# A rail's figure comes from the check's figures if one names the rail,
# else from its item, whose text leads with the figure and its unit.
proc rail_drops { design } {
  global signoff_dir rails supply_v
  set path $signoff_dir/$design/report.json
  if { ![file exists $path] } {
    fail "$design no sign-off report, $path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if { [catch { json::json2dict $text } report] } {
    fail "$design $path is not JSON: $report"
  }
  if { ![dict exists $report checks ir] } {
    fail "$design the report has no ir check (verdict [value_or $report verdict none])"
  }
  set check [dict get $report checks ir]
  if { [value_or $check status none] ni { pass fail } } {
    fail "$design the ir check did not run to a figure (status [value_or $check status none])"
  }

  set drops {}
  set figures [value_or $check figures {}]
  foreach rail $rails {
    foreach key [dict keys $figures] {
      if { ![regexp -nocase "^ir_drop_(pct|mv)\[_/\]$rail\$|^${rail}\[_/\]ir_drop_(pct|mv)\$" $key -> unit1 unit2] } {
        continue
      }
      set value [figure_value $figures $key]
      if { [string tolower "$unit1$unit2"] == "pct" } {
        set value [expr { 10.0 * $value * $supply_v }]
      }
      dict set drops $rail $value
    }
  }

  foreach item [value_or $check items {}] {
    set name [dict get $item name]
    set item_text [dict get $item text]
    set rail ""
    foreach candidate $rails {
      if { [regexp "(^|\[^A-Za-z0-9\])${candidate}(\$|\[^A-Za-z0-9\])" $name] } {
        set rail $candidate
      }
    }
    if { $rail == "" } {
      fail "$design ir item '$name' names no rail of $rails: $item_text"
    }
    if { [dict exists $drops $rail] } {
      continue
    }
    if { [regexp {^\s*([0-9.]+)\s*mV} $item_text -> value] } {
      dict set drops $rail $value
    } elseif { [regexp {^\s*([0-9.]+)\s*%} $item_text -> value] } {
      dict set drops $rail [expr { 10.0 * $value * $supply_v }]
    } else {
      fail "$design ir item '$name' gives no figure in mV or %: $item_text"
    }
  }

  foreach rail $rails {
    if { ![dict exists $drops $rail] } {
      fail "$design the ir check gives no figure for $rail"
    }
  }

  # The worst rail must be the check's own worst figure, to show that the
  # figures read above are drops and not some other number
  set worst [tcl::mathfunc::max {*}[dict values $drops]]
  if { [dict exists $figures ir_drop_pct] } {
    set stated [expr { 10.0 * [figure_value $figures ir_drop_pct] * $supply_v }]
    if { abs($worst - $stated) > max(0.01 * $stated, 0.05) } {
      fail [format "%s worst rail %.2f mV disagrees with the check's ir_drop_pct of %.2f mV" $design $worst $stated]
    }
  }
  return $drops
}

# =============================================================================
# Partitions
# =============================================================================

# A partition that cannot be read fails the check, after every one is tried
set own_drops {}
set unread 0
foreach design $partitions {
  if { [catch { rail_drops $design } drops options] } {
    if { [dict get $options -errorcode] != "JUDGE" } {
      set drops "$design $drops"
    }
    puts "FAIL $drops"
    incr unread
    continue
  }
  dict set own_drops $design $drops
  foreach rail $rails {
    set drop [dict get $drops $rail]
    puts [format "     %-12s %s  %6.2f mV (%.2f%% of %.1f V)" \
      $design $rail $drop [expr { $drop / $supply_v / 10.0 }] $supply_v]
  }
}

# =============================================================================
# Top grid at the partitions' pins
# =============================================================================

set top_drops {}
if { ![file exists $pin_drops] } {
  puts "FAIL pec_top no drop at the partitions' pins, $pin_drops is missing"
  incr unread
} else {
  set stream [open $pin_drops]
  set header [gets $stream]
  if { $header != "instance,design,rail,drop_mv,x,y" } {
    puts "FAIL pec_top unexpected header in $pin_drops: $header"
    incr unread
  }
  set number 1
  while { [gets $stream line] >= 0 } {
    incr number
    set fields [split $line ,]
    lassign $fields instance design rail drop
    if { [llength $fields] != 6 || $rail ni $rails || ![string is double -strict $drop] } {
      puts "FAIL pec_top $pin_drops line $number is not a drop: $line"
      incr unread
      continue
    }
    if { $design == "pec_top" } {
      continue
    }
    if { $design ni $partitions } {
      puts "FAIL pec_top $pin_drops line $number names an unknown partition: $line"
      incr unread
      continue
    }
    dict set top_drops $instance design $design
    dict set top_drops $instance $rail $drop
  }
  close $stream

  foreach design $partitions {
    set found 0
    dict for { instance values } $top_drops {
      if { [dict get $values design] == $design } {
        incr found
      }
    }
    if { $found == 0 } {
      puts "FAIL pec_top no instance of $design in $pin_drops"
      incr unread
    }
  }
  dict for { instance values } $top_drops {
    foreach rail $rails {
      if { ![dict exists $values $rail] } {
        puts "FAIL pec_top $instance has no $rail drop in $pin_drops"
        incr unread
      }
    }
  }
}

if { $unread > 0 } {
  puts "ir_sum: missing or unread inputs: $unread"
  exit 1
}

# =============================================================================
# Sums
# =============================================================================

set failures 0
foreach instance [lsort [dict keys $top_drops]] {
  set design [dict get $top_drops $instance design]
  foreach rail $rails {
    set top [dict get $top_drops $instance $rail]
    set own [dict get $own_drops $design $rail]
    set sum [expr { $top + $own }]
    set ok [expr { $sum <= $limit_mv }]
    if { !$ok } {
      incr failures
    }
    puts [format "%s %-12s %s  %6.2f mV, top at pins %.2f + %s %.2f (at most %.1f mV, %.0f%% of %.1f V)" \
      [expr { $ok ? "PASS" : "FAIL" }] $instance $rail $sum $top $design $own $limit_mv $limit_pct $supply_v]
  }
}

if { $failures > 0 } {
  puts "ir_sum: $failures failed"
  exit 1
}
puts "ir_sum: all passed"
