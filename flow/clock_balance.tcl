# Port-register clock arrivals of the tile, and their balance
#
# The specification holds the registers on the tile's port paths within 5% of
# the period (44.4 ps) of their mean clock arrival at every corner, so that one
# set of port budgets serves all four placements. On the routed tile of the
# third pass they spread from 0.40 to 0.61 ns at SS: the registers of the
# block buffer's entries sit behind clock gates whose trees span the tile, and
# reached their clock up to 130 ps after the free port registers.

# Clock pins of the registers that an input port reaches or that reach an
# output port, through logic, traced on the database. Clock, scan-enable,
# test-mode and reset inputs are left out: they are not data ports.
proc clock_balance_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match fake* $name] || [string match ICG* $name]} {
    return stop
  }
  if {[string match *DF* $name] || [string match DLL* $name] || [string match DHL* $name]} {
    return register
  }
  return logic
}

proc port_register_clock_pins {} {
  set block [ord::get_db_block]
  set registers [dict create]
  # Forward from the data inputs
  set queue {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(clk|scan_en|test_mode|rst_n|cfg_rst_n|rst)$} $name]} {
      continue
    }
    if {[$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [clock_balance_kind $inst] {
        register {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            dict set registers [$inst getName] 1
          }
        }
        logic {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
    }
  }
  # Backward from the outputs
  set queue {}
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [clock_balance_kind $inst] {
        register {
          dict set registers [$inst getName] 1
        }
        logic {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend queue [$input getNet]
            }
          }
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set pin [sta::find_pin "$name/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      error "clock_balance: no clock pin found for $name"
    }
    lappend pins $pin
  }
  return $pins
}

# Latest rise arrival of each pin at one corner, in ps, as a dict by pin name
proc clock_pin_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach pin $pins {
    set latest ""
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator rise max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [split [$path tag] " "] 1] ne $corner} {
          continue
        }
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} {
          set latest $time
        }
      }
      $paths finish
    }
    if {$latest ne ""} {
      dict set arrivals [get_full_name $pin] $latest
    }
  }
  return $arrivals
}

proc clock_balance_percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
  return [lindex $sorted $index]
}

# Print the spread of the port registers' arrivals at each loaded corner
proc report_port_skew {stage pins corners limit} {
  foreach corner $corners {
    set values [dict values [clock_pin_arrivals $pins $corner]]
    if {[llength $values] == 0} {
      error "clock_balance: no clock arrival at the port registers at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set over 0
    set worst 0.0
    foreach value $values {
      set distance [expr {abs($value - $mean)}]
      if {$distance > $limit} {
        incr over
      }
      set worst [expr {max($worst, $distance)}]
    }
    puts [format "%s: port registers at %s: %d, mean %.1f ps, %.1f to %.1f ps, worst %.1f ps from the mean, %d over %.1f ps" \
      $stage $corner [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $over $limit]
  }
}

# Delay the early port registers of each clock net behind a buffer chain
# The registers of one net that are early against the target move onto a new
# net behind a chain of buffers, placed at their centre; the net's other loads
# stay. A chain's first buffers are small delay stages and its last one drives
# the registers. Rounds measure again and lengthen the chains that are still
# early, so the estimate of a stage's delay only has to be an upper bound.
# The command 'update' brings the parasitics up to date before each round and
# at the end: an estimate after the tree, a new global route after routing;
# with 'current' set, the first round takes the parasitics as they are. The
# new buffers and nets are named after 'prefix', the round and a count.
proc balance_port_registers {prefix pins corner target step rounds update {current 0}} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set drive_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1 || !$current} {
      uplevel #0 $update
    }
    set arrivals [clock_pin_arrivals $pins $corner]
    # Group the early registers by the net that clocks them
    set groups [dict create]
    set clock_nets [dict create]
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $arrivals $name]} {
        error "clock_balance: no clock arrival at $name"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "clock_balance: warning: $name has no clock net and is left out"
        continue
      }
      dict lappend groups [$net getName] [list $iterm [dict get $arrivals $name]]
      dict set clock_nets [$net getName] $net
    }
    set moved 0
    set chains 0
    dict for {net_name members} $groups {
      set values [lmap member $members {lindex $member 1}]
      set median [clock_balance_percentile $values 0.5]
      set stages [expr {int(floor(($target - $median) / $step))}]
      if {$stages < 1} {
        continue
      }
      # Only the members that are early by a whole stage move
      set early {}
      foreach member $members {
        if {[lindex $member 1] <= $target - $step} {
          lappend early [lindex $member 0]
        }
      }
      if {[llength $early] == 0} {
        continue
      }
      set x 0
      set y 0
      foreach iterm $early {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      }
      set x [expr {$x / [llength $early]}]
      set y [expr {$y / [llength $early]}]
      set net [dict get $clock_nets $net_name]
      for {set index 0} {$index < $stages} {incr index} {
        set master [expr {$index == $stages - 1 ? $drive_master : $delay_master}]
        set name "${prefix}_${round}_$added"
        if {[$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL"} {
          error "clock_balance: $name is taken; give each balance its own prefix"
        }
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net $output
        incr added
      }
      foreach iterm $early {
        $iterm disconnect
        $iterm connect $net
        incr moved
      }
      incr chains
    }
    puts "clock_balance: round $round, target [format %.1f $target] ps at $corner, $moved registers moved behind $chains chains"
    if {$chains == 0} {
      break
    }
    detailed_placement
  }
  uplevel #0 $update
  return $added
}
