# -----------------------------------------------------------------------------
# clock_branch.tcl : partition clock branches and their delay stages
# -----------------------------------------------------------------------------

# A branch leaves its tap through a buffer and reaches the pin through
# repeaters at most 100 um apart, the last beside the pin. At the slow
# corner each buffer takes about 40 ps and the wire 0.3 ps/um. A branch
# that comes out early is padded afterwards.
proc branch_segments { distance } {
  return [expr { max(1, int(ceil($distance / 100.0))) }]
}

proc branch_estimate { distance } {
  return [expr { 40.0 * ([branch_segments $distance] + 1) + 0.3 * $distance }]
}

# Places a clock buffer at x y, driven by a net, and returns its output net
proc add_clock_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# Name of an instance pin as the timer knows it
proc sta_pin_name { inst mterm } {
  return "[string map {[ \[ ] \]} [$inst getName]]/[$mterm getName]"
}

# Moves the given loads of a net behind a new buffer at x y
proc delay_loads { net loads master name x y } {
  foreach iterm $loads {
    $iterm disconnect
  }
  set delayed [add_clock_buffer $master $name $net $x $y]
  foreach iterm $loads {
    $iterm connect $delayed
  }
  return $delayed
}

# Adds delay stages before the buffer at each partition's clock pin, one at
# a time while a stage brings the partition closer to the top's mean
# register arrival. Returns the number of stages added.
proc pad_partition_branches { stage parasitics prefix } {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster $::env(TOP_BRANCH_DELAY_BUFFER)]
  set added 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set driver [$block findInst clkbuf_$name]
    if { $driver == "NULL" } {
      error "$name has no clock branch"
    }
    while { [top_latency] - [partition_latency $name clk] > $stage / 2 } {
      if { $added >= 60 } {
        error "partitions still early after $added delay stages"
      }
      set input [$driver findITerm A]
      lassign [$driver getLocation] x y
      delay_loads [$input getNet] [list $input] $delay_master ${prefix}_${name}_$added $x $y
      incr added
      estimate_parasitics $parasitics
    }
  }
  return $added
}
