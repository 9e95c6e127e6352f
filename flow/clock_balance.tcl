# Clock leaves and port-register balance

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

# Print the spread of the port registers' arrivals at each loaded corner, and
# return how many lie further than the limit from their mean
proc report_port_skew {stage pins corners limit} {
  set total 0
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
    incr total $over
  }
  return $total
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

# Leaf drivers
# Every register and memory clock pin is driven by one leaf driver: a copy of
# its clock gate, or a leaf buffer. The tree builder then reaches the leaf
# drivers alone, so every sink sees the clock after the same number of stages.
# Built by the tree builder with a tree below every gate, on a tree of gates of
# its own, the gated and free registers of the tile shared only the root: the
# 5% derates then took about 36 ps from the hold slack of every path between
# them, scan links among them, and the gates' trees spanned the tile and came
# out latest once routed (sixth pass).

proc clock_pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_group_center {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc clock_sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Halve a list of {iterm x y} along its longer side until each part holds at
# most size pins whose box has a half-perimeter of at most diameter (dbu)
proc clock_sink_groups {sinks size diameter} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $diameter} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [clock_sink_groups [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [clock_sink_groups [lrange $sorted $half end] $size $diameter]]
}

proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# Copy each clock gate for every group of its registers
# A copy takes the gate's clock, enable and test enable and stands at its
# group's centre; the gate keeps the group nearest to it. Returns the gated
# clock nets, which the tree builder must leave alone.
proc split_clock_gates {size diameter} {
  set block [ord::get_db_block]
  set limit [expr {int($diameter * [$block getDbUnitsPerMicron])}]
  set gated_nets {}
  set copies 0
  set gates [clock_gates]
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    lappend gated_nets $net
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [list $iterm {*}[clock_pin_center $iterm]]
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set groups [clock_sink_groups $sinks $size $limit]
    lassign [clock_pin_center [$gate findITerm CLK]] gate_x gate_y
    set nearest ""
    foreach group $groups index [lsearch -all $groups *] {
      lassign [clock_group_center $group] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $index $distance]
      }
    }
    set count 0
    foreach group $groups index [lsearch -all $groups *] {
      lassign [clock_group_center $group] x y
      if {$index == [lindex $nearest 0]} {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        continue
      }
      incr count
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$count"]
      set copy_net [odb::dbNet_create $block "[$net getName]_$count"]
      $copy_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend gated_nets $copy_net
      incr copies
    }
  }
  puts "clock_leaf: [llength $gates] clock gates, $copies copies, groups of at most $size registers within $diameter um"
  return $gated_nets
}

# Buffer the enables that the gate copies share
# The repair sees a net's wire only once the parasitics are estimated. Without
# them, an entry enable of the block buffer stayed on one INVx1 for 42 loads
# (874 ps of slew at SS).
proc buffer_clock_gate_enables {} {
  estimate_parasitics -placement
  set names [dict create]
  foreach gate [clock_gates] {
    set enable [[$gate findITerm ENA] getNet]
    if {$enable ne "NULL" && [llength [$enable getITerms]] > 2} {
      dict set names [$enable getName] 1
    }
  }
  foreach name [dict keys $names] {
    rsz::repair_net_cmd [sta::find_net $name] 0 10 10
  }
  puts "clock_leaf: [dict size $names] clock-gate enables buffered"
}

# Give the free registers of a net leaf buffers, and each memory pin its own
# Returns the leaf nets, which the tree builder must leave alone.
proc clock_leaf_buffers {root_net size diameter master memory_pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list $iterm {*}[clock_pin_center $iterm]]
    }
  }
  set groups {}
  if {[llength $sinks] > 0} {
    set groups [clock_sink_groups $sinks $size [expr {int($diameter * [$block getDbUnitsPerMicron])}]]
  }
  foreach pin $memory_pins {
    lappend groups [list [list $pin {*}[clock_pin_center $pin]]]
  }
  set leaf_nets {}
  foreach group $groups index [lsearch -all $groups *] {
    lassign [clock_group_center $group] x y
    set buffer [odb::dbInst_create $block $cell "clkleaf_$index"]
    set net [odb::dbNet_create $block "clkleaf_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$cell getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend leaf_nets $net
  }
  puts "clock_leaf: [llength $groups] leaf buffers, [llength $memory_pins] of them for memory clock pins"
  return $leaf_nets
}

# Leaf drivers as {instance output kind}
proc clock_leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend drivers [list $inst GCLK gate]
    } elseif {[string match clkleaf_* [$inst getName]]} {
      set kind registers
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
          set kind memory
        }
      }
      lappend drivers [list $inst Y $kind]
    }
  }
  return $drivers
}

# Size each leaf driver so that its loads meet one arrival at a corner
# Each kind of driver tries its sizes in turn, all drivers at once, and each
# then keeps the size whose mean load arrival lies nearest to the median of
# the middle sizes.
proc size_clock_leaves {sizes corner} {
  set drivers [clock_leaf_drivers]
  set loads {}
  foreach driver $drivers {
    lassign $driver inst output
    set pins {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [clock_sta_pin $iterm]
      }
    }
    lappend loads $pins
  }
  set trials [llength [dict get $sizes gate]]
  set means {}
  for {set trial 0} {$trial < $trials} {incr trial} {
    foreach driver $drivers {
      lassign $driver inst output kind
      $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $sizes $kind] $trial]]
    }
    estimate_parasitics -placement
    set row {}
    foreach pins $loads {
      set values [dict values [clock_pin_arrivals $pins $corner]]
      lappend row [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : ""}]
    }
    lappend means $row
  }
  set middle [expr {$trials / 2}]
  set target [clock_balance_percentile [lsearch -all -inline -not -exact [lindex $means $middle] ""] 0.5]
  set counts [dict create]
  set offsets {}
  foreach driver $drivers index [lsearch -all $drivers *] {
    lassign $driver inst output kind
    set best ""
    for {set trial 0} {$trial < $trials} {incr trial} {
      set mean [lindex $means $trial $index]
      if {$mean ne "" && ($best eq "" || abs($mean - $target) < abs([lindex $best 1] - $target))} {
        set best [list $trial $mean]
      }
    }
    if {$best eq ""} {
      set best [list $middle $target]
    }
    set master [lindex [dict get $sizes $kind] [lindex $best 0]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    dict incr counts $master
    lappend offsets [expr {[lindex $best 1] - $target}]
  }
  estimate_parasitics -placement
  puts "clock_leaf: sizes [join [lmap {master count} $counts {format "%s %d" $master $count}] {, }]"
  puts [format "clock_leaf: leaf groups %.1f to %.1f ps from the target of %.1f ps at %s" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $target $corner]
}
