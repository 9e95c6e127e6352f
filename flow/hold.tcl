# Hold padding by buffer chains, for the clock-tree and ECO stages

# Hold repair times the design again after each buffer, and made no progress
# in 35 minutes on 5,902 endpoints, nearly all of them scan links from one
# flop to the next. Each input that misses hold by a margin gets a chain of
# buffers of about 12 ps each at FF, where its setup slack leaves room.
# The cell, its delay at FF and what it costs setup at SS are arguments: the
# routed ECO pads with delay cells, which give three times a buffer's delay
# for 1.4 times its area.
proc pad_hold {pins margin {max_buffers -1} {prefix hold_pad} {cell BUFx2_ASAP7_75t_R} {step 12.0} {setup_cost 30.0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]

  # Read every slack before the first edit, which would time the design again
  set short {}
  foreach pin $pins {
    set hold [get_property $pin slack_min]
    if {$hold >= $margin} {
      continue
    }
    set count [expr {int(ceil(($margin - $hold) / $step))}]
    if {[get_property $pin slack_max] >= $setup_cost * $count} {
      lappend short [list [sta::sta_to_db_pin $pin] $count]
    }
  }

  # Within a budget of buffers, pad the inputs that need the fewest first
  if {$max_buffers >= 0} {
    set kept {}
    set total 0
    set left 0
    foreach entry [lsort -integer -index 1 $short] {
      if {$total + [lindex $entry 1] > $max_buffers} {
        incr left
        continue
      }
      incr total [lindex $entry 1]
      lappend kept $entry
    }
    set short $kept
    puts "cts: $left inputs left short of hold beyond the budget of $max_buffers buffers"
  }

  # Put a chain of buffers in front of each input
  set buffers 0
  foreach entry $short {
    lassign $entry iterm count
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block $master "${prefix}_$buffers"]
      set output [odb::dbNet_create $block "${prefix}_net_$buffers"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set net $output
      incr buffers
    }
    $iterm disconnect
    $iterm connect $net
  }
  puts "cts: padded [llength $short] inputs with $buffers buffers"
}
