# Top clock structure

set trunk_buffer BUFx16f_ASAP7_75t_L
set tile_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_R
set trim_buffers {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}

proc top_clock_buffer {master name input x y {output ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The net is named apart from its driver. In the third pass every net of
  # this procedure had its driver's name, and the timer read the SPEF's
  # internal nodes (NAME:INDEX) as pins of that instance: the sign-off's
  # timing logged "pin clk_top_port:20 not found" (STA-1652) and flat timing
  # found 66 trunk drivers without parasitics. The fix awaits the next top run.
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_net"]
  }
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc top_clock_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# Put one buffer between a driver's input and the net that feeds it
proc top_clock_pad {driver master name} {
  set input [[$driver findITerm A] getNet]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set buffer [top_clock_buffer $master $name $input $x [$box yMin]]
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect [top_clock_output $buffer]
  return $buffer
}

# Latest rise arrival of each pin at one corner, in ps
proc top_clock_arrivals {pins corner} {
  sta::worst_slack_cmd max
  set arrivals {}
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
      lappend arrivals $latest
    }
  }
  return $arrivals
}

proc top_clock_mean {values} {
  if {[llength $values] == 0} {
    error "clock_top: no clock arrival to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tile insertion delay at each corner, from its views
# The top meets the middle of the tile's earliest and latest register, which
# stands for their mean, since the tile's port budgets count from that mean.
# The latest register alone had put the tiles' registers about 80 ps ahead
# of the top's at SS (sixth pass).
set tile_insertion [dict create]
foreach corner {slow fast} variable {EXTRA_LIBS_SLOW EXTRA_LIBS_FAST} {
  set view [open [lindex $::env($variable) 0]]
  set text [read $view]
  close $view
  set bounds {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "clock_top: no ${kind}_clock_tree_path in [lindex $::env($variable) 0]"
    }
    lappend bounds $value
  }
  dict set tile_insertion $corner [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
  puts "clock_top: tile insertion delay [format %.1f [lindex $bounds 0]] to [format %.1f [lindex $bounds 1]] ps at $corner, middle [format %.1f [dict get $tile_insertion $corner]] ps"
}
unset text

# Find the tiles, the channels and the end regions
set clock_port_net [[$block findBTerm clk] getNet]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smx_tile"} {
    lappend tiles $inst
  }
}
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
if {[llength $tiles] != 4} {
  error "clock_top: [llength $tiles] tiles found, not four"
}
set channels {}
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set west_edge [[[lindex $tiles 0] getBBox] xMin]
set east_edge [[[lindex $tiles end] getBBox] xMax]
set east_fence [[$block getCoreArea] xMax]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] >= $east_edge} {
      set east_fence [expr {min($east_fence, [$box xMin])}]
    }
  }
}

# Space the stops by rows and buffer widths, so that they follow the outline
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set trunk_width [[[ord::get_db] findMaster $trunk_buffer] getWidth]
set west_x [expr {$west_edge - 2 * $trunk_width}]
set east_x [expr {($east_edge + $east_fence) / 2}]
set centre_x [lindex $channels 1]
set tile_pin_y [[[lindex $tiles 0] findITerm clk] getBBox]
set tile_pin_y [$tile_pin_y yMin]
set port_box [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [$port_box getBBox]
puts "clock_top: channels at [join [lmap x $channels {format %.1f [expr {$x / 1000.0}]}] {, }] um, end regions from [format %.1f [expr {$west_x / 1000.0}]] and [format %.1f [expr {$east_x / 1000.0}]] um"

# Park the tiles' clk pins and the east region's registers off the port net
set east_net [odb::dbNet_create $block clk_top_east_region]
$east_net setSigType CLOCK
set east_sinks 0
# The strip's sinks, the tile reset registers in the row north of the tiles,
# leave the west region's tree as well. On its net they stretched the tree
# builder's tree over the strip: its root stood in the first channel, 210 um
# east of the region, and the region's registers saw the clock 737 ps after
# the region's root at SS, so the tiles' branches took 127 delay buffers,
# whose delay falls from SS to FF more than the region's wires do (run
# smx_top-90bae6b7-e2f7).
set strip_sinks {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "smx_tile"} {
    $iterm disconnect
  } elseif {[[$inst getBBox] xMin] >= $east_edge} {
    $iterm disconnect
    $iterm connect $east_net
    incr east_sinks
  } elseif {[[$inst getBBox] xMin] >= $west_edge} {
    $iterm disconnect
    lappend strip_sinks $iterm
  }
}
puts "clock_top: [llength [$clock_port_net getITerms]] west, $east_sinks east and [llength $strip_sinks] strip clock sinks"

# Build the west region's tree as the tile's is built
# Each gate copy and each group of free registers has its leaf driver, each
# bank's clock pin a buffer of its own, and the tree builder reaches these
# drivers alone. Built by the tree builder with a tree below every gate, the
# region's registers saw the clock 1.47 ns after the port at SS (sixth pass).
set leaf_nets [clock_leaf_buffers $clock_port_net 10 20 BUFx8_ASAP7_75t_L $memory_pins]
detailed_placement
foreach net [concat $gated_nets $leaf_nets] {
  cts::set_skip_clock_nets $net
}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 20 \
  -no_insertion_delay \
  -repair_clock_nets

# Move the west tree onto a net of its own
set west_net [odb::dbNet_create $block clk_top_west_region]
$west_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
  $iterm connect $west_net
}

# Build the trunk from the port to the centre channel
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set trunk_port [top_clock_buffer $trunk_buffer clk_top_port $clock_port_net [expr {[[$block getCoreArea] xMin] + 2 * $trunk_width}] $port_y]
set trunk_west [top_clock_buffer $trunk_buffer clk_top_trunk_0 [top_clock_output $trunk_port] $west_x $tile_pin_y]
set trunk_channel [top_clock_buffer $trunk_buffer clk_top_trunk_1 [top_clock_output $trunk_west] [lindex $channels 0] $tile_pin_y]
set centre [top_clock_buffer $trunk_buffer clk_top_centre [top_clock_output $trunk_channel] $centre_x $tile_pin_y]

# Branch from the centre to the channels either side
set branch_west [top_clock_buffer $trunk_buffer clk_top_branch_west [top_clock_output $centre] [lindex $channels 0] [expr {$tile_pin_y - 2 * $row_height}]]
set branch_east [top_clock_buffer $trunk_buffer clk_top_branch_east [top_clock_output $centre] [lindex $channels 2] [expr {$tile_pin_y - 2 * $row_height}]]

# Drive each tile's clk pin from a buffer beside its west edge
set tile_drivers {}
foreach tile $tiles index {0 1 2 3} parent [list $branch_west $branch_west $branch_east $branch_east] x [list $west_x [lindex $channels 0] [lindex $channels 1] [lindex $channels 2]] {
  set driver [top_clock_buffer $tile_buffer clk_top_tile$index [top_clock_output $parent] $x [expr {$tile_pin_y + 2 * $row_height}]]
  [$tile findITerm clk] connect [top_clock_output $driver]
  lappend tile_drivers $driver
}

# Feed the end regions
# The east feed has a buffer of its own in the last channel, so that the
# east branch carries one long wire like the west branch.
set east_feed [top_clock_buffer $trunk_buffer clk_top_east_feed [top_clock_output $branch_east] [lindex $channels 2] [expr {$tile_pin_y - 4 * $row_height}]]
set west_root [top_clock_buffer $tile_buffer clk_top_west_root [top_clock_output $branch_west] $west_x [expr {$tile_pin_y - 4 * $row_height}] $west_net]
set east_root [top_clock_buffer $tile_buffer clk_top_east_root [top_clock_output $east_feed] $east_x $tile_pin_y $east_net]
puts "clock_top: trunk of 4 buffers to the centre channel, 3 branch buffers, 4 tile drivers and 2 region roots placed"

# Check that every stop stands outside the tiles
foreach inst [$block getInsts] {
  if {![string match clk_top_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach tile $tiles {
    set tile_box [$tile getBBox]
    if {[$box xMax] > [$tile_box xMin] && [$box xMin] < [$tile_box xMax]} {
      error "clock_top: [$inst getName] stands over [$tile getName]"
    }
  }
}
set hops {}
foreach west [concat [list $west_x] [lrange $channels 0 end-1]] east $channels {
  lappend hops [format %.1f [expr {($east - $west) / double([$block getDbUnitsPerMicron])}]]
}
puts "clock_top: hops of $hops um between the stops"

# Hang the east region's registers on leaf buffers by height
# A second run of the tree builder in one session stopped on its delay tables
# (CTS-0065), so the east column, a single strip of registers, gets one level
# of leaves of 20 registers each, the builder's cluster size.
set east_sinks [lsort -command {apply {{a b} {expr {[[[$a getInst] getBBox] yMin] - [[[$b getInst] getBBox] yMin]}}}} [$east_net getITerms]]
set east_sinks [lsearch -all -inline -not -exact $east_sinks [$east_root findITerm Y]]
set leaf_count [expr {int(ceil([llength $east_sinks] / 20.0))}]
set per_leaf [expr {int(ceil([llength $east_sinks] / double($leaf_count)))}]
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
  set group [lrange $east_sinks [expr {$leaf * $per_leaf}] [expr {($leaf + 1) * $per_leaf - 1}]]
  set x_sum 0
  set y_sum 0
  foreach iterm $group {
    set box [[$iterm getInst] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [$box yMin]
  }
  set buffer [top_clock_buffer BUFx8_ASAP7_75t_L clk_top_east_leaf_$leaf $east_net \
    [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
  foreach iterm $group {
    $iterm disconnect
    $iterm connect [top_clock_output $buffer]
  }
}
puts "clock_top: [llength $east_sinks] east registers on $leaf_count leaf buffers"

# Size the west region's leaf drivers to one arrival
set_propagated_clock [all_clocks]
size_clock_leaves [dict create \
  gate {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} \
  registers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  memory {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}] slow

# Collect the measured pins of each branch
set region_pins [dict create west {} east {}]
set control_pins {}
if {[llength [get_clocks -quiet cfg_clk]] > 0} {
  set control_pins [lmap pin [all_registers -clock_pins -clock [get_clocks cfg_clk]] {get_full_name $pin}]
}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  if {[get_full_name $pin] in $control_pins} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getBBox] xMin] < $west_edge} {
    dict lappend region_pins west $pin
  } elseif {[[$inst getBBox] xMin] >= $east_edge} {
    dict lappend region_pins east $pin
  }
}
# Balance on every register of a region up to 500 and on a regular sample
# above that, which keeps each measurement of both corners short
proc top_clock_sample {pins} {
  set every [expr {max(1, int(ceil([llength $pins] / 500.0)))}]
  set sample {}
  for {set index 0} {$index < [llength $pins]} {incr index $every} {
    lappend sample [lindex $pins $index]
  }
  return $sample
}
set branches {}
foreach tile $tiles driver $tile_drivers {
  lappend branches [list [$tile getName] $driver [list [get_pins [$tile getName]/clk]] $tile_insertion]
}
lappend branches [list west $west_root [top_clock_sample [dict get $region_pins west]] {slow 0.0 fast 0.0}]
lappend branches [list east $east_root [top_clock_sample [dict get $region_pins east]] {slow 0.0 fast 0.0}]
puts "clock_top: [llength [dict get $region_pins west]] west and [llength [dict get $region_pins east]] east registers,\
  [llength [lindex $branches 4 2]] and [llength [lindex $branches 5 2]] of them measured"

# Mean arrival of each branch's registers at one corner
proc top_clock_branch_arrivals {branches {corner slow}} {
  estimate_parasitics -placement
  set arrivals {}
  foreach branch $branches {
    lassign $branch name driver pins offset
    lappend arrivals [expr {[top_clock_mean [top_clock_arrivals $pins $corner]] + [dict get $offset $corner]}]
  }
  return $arrivals
}

# Worst distance of each branch from the reference branch, over both corners
proc top_clock_branch_errors {branches reference} {
  set errors {}
  foreach corner {slow fast} {
    set arrivals [top_clock_branch_arrivals $branches $corner]
    set target [lindex $arrivals $reference]
    lappend errors [lmap arrival $arrivals {expr {abs($target - $arrival)}}]
  }
  return [lmap slow [lindex $errors 0] fast [lindex $errors 1] {expr {max($slow, $fast)}}]
}

# Pad the early branches with delay buffers up to the latest one
# The branch latest at SS is the reference and takes no buffer. One buffer
# goes in front of each early branch first, to measure what a buffer adds
# there at each corner. Each later pass gives a branch the count that leaves
# it nearest to the reference at both corners: a tile fed through a long hop
# and one fed beside its branch buffer differ in wire, which slows down less
# from FF to SS than the delay buffers do. Measured against the latest branch
# of each pass instead, the counts chased each other up at both corners.
set pads [lrepeat [llength $branches] {}]
set steps [lrepeat [llength $branches] {slow 40.0 fast 25.0}]
set indices [lsearch -all $branches *]
set arrivals [dict create slow [top_clock_branch_arrivals $branches slow] fast [top_clock_branch_arrivals $branches fast]]
set reference [lsearch -exact [dict get $arrivals slow] [tcl::mathfunc::max {*}[dict get $arrivals slow]]]
puts "clock_top: [lindex $branches $reference 0] is the reference branch"
for {set pass 0} {$pass < 6} {incr pass} {
  set targets [dict map {corner values} $arrivals {lindex $values $reference}]
  foreach corner {slow fast} {
    puts "clock_top: pass $pass, branches at [join [lmap a [dict get $arrivals $corner] {format %.1f $a}] { }] ps against [format %.1f [dict get $targets $corner]] ps at $corner"
  }
  set added 0
  foreach branch $branches step $steps index $indices {
    if {$index == $reference} {
      continue
    }
    set count 0
    set best ""
    for {set trial 0} {$trial <= 8} {incr trial} {
      set error 0.0
      foreach corner {slow fast} {
        set arrival [expr {[lindex [dict get $arrivals $corner] $index] + $trial * [dict get $step $corner]}]
        set error [expr {max($error, abs([dict get $targets $corner] - $arrival))}]
      }
      if {$best eq "" || $error < $best} {
        set best $error
        set count $trial
      }
    }
    if {$pass == 0} {
      set count [expr {min($count, 1)}]
    }
    lassign $branch name driver
    for {set i 0} {$i < $count} {incr i} {
      set pad [top_clock_pad $driver $delay_buffer clk_top_pad_${name}_[llength [lindex $pads $index]]]
      lset pads $index [linsert [lindex $pads $index] 0 $pad]
      set driver $pad
      incr added
    }
    lset branches $index 1 $driver
  }
  if {$added == 0} {
    break
  }
  set before $arrivals
  set arrivals [dict create slow [top_clock_branch_arrivals $branches slow] fast [top_clock_branch_arrivals $branches fast]]
  if {$pass == 0} {
    foreach pad $pads index $indices {
      if {[llength $pad] > 0} {
        foreach corner {slow fast} {
          set added_delay [expr {[lindex [dict get $arrivals $corner] $index] - [lindex [dict get $before $corner] $index]}]
          lset steps $index [dict replace [lindex $steps $index] $corner [expr {max(5.0, $added_delay)}]]
        }
      }
    }
    puts "clock_top: one delay buffer adds [join [lmap step $steps {format %.1f/%.1f [dict get $step slow] [dict get $step fast]}] { }] ps at SS/FF"
  }
}

# Trim each padded branch by the threshold voltage of its last delay buffer
# The choice minds both corners: a trunk padded and trimmed at SS alone left
# the tiles' clock pins 43 ps apart at FF (sixth pass).
set best {}
foreach error [top_clock_branch_errors $branches $reference] {
  lappend best [list $delay_buffer $error]
}
foreach master $trim_buffers {
  if {$master eq $delay_buffer} {
    continue
  }
  foreach pad $pads {
    if {[llength $pad] > 0} {
      [lindex $pad end] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  foreach error [top_clock_branch_errors $branches $reference] index $indices {
    if {$error < [lindex $best $index 1]} {
      lset best $index [list $master $error]
    }
  }
}
foreach pad $pads choice $best {
  if {[llength $pad] > 0} {
    [lindex $pad end] swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
  }
}
set pad_count [tcl::mathop::+ {*}[lmap pad $pads {llength $pad}]]
puts "clock_top: $pad_count delay buffers in the branches"

# Clock each strip sink from its tile's driver through delay buffers
# A tile reset register launches into its tile's rst pin and captures the
# west region's synchronized reset, so it is clocked with the tile's
# registers: a chain from the tile's clock driver as long as the tile's
# insertion delay at SS. One buffer, then a second, measure what a buffer
# adds there; the rest follow at that rate.
proc top_clock_strip_arrival {iterm corner} {
  estimate_parasitics -placement
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_top: no timing pin for [[$iterm getInst] getName]"
  }
  return [lindex [top_clock_arrivals [list $pin] $corner] 0]
}
set strip_chains {}
foreach iterm $strip_sinks {
  set x [[[$iterm getInst] getBBox] xMin]
  set owner ""
  foreach tile $tiles driver $tile_drivers {
    set box [$tile getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set owner [list $tile $driver]
    }
  }
  if {$owner eq ""} {
    error "clock_top: strip sink [[$iterm getInst] getName] stands over no tile"
  }
  lassign $owner tile driver
  set box [[$iterm getInst] getBBox]
  set buffer [top_clock_buffer $delay_buffer clk_top_strip_[llength $strip_chains]_0 [top_clock_output $driver] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
  $iterm connect [top_clock_output $buffer]
  lappend strip_chains [list $iterm $tile [list $buffer]]
}
if {[llength $strip_chains] > 0} {
  set first [lmap chain $strip_chains {top_clock_strip_arrival [lindex $chain 0] slow}]
  foreach chain $strip_chains index [lsearch -all $strip_chains *] {
    lassign $chain iterm tile buffers
    set inst [$iterm getInst]
    $iterm disconnect
    set box [$inst getBBox]
    set buffer [top_clock_buffer $delay_buffer clk_top_strip_${index}_1 [top_clock_output [lindex $buffers end]] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
    $iterm connect [top_clock_output $buffer]
    lset strip_chains $index 2 [concat $buffers [list $buffer]]
  }
  foreach chain $strip_chains index [lsearch -all $strip_chains *] {
    lassign $chain iterm tile buffers
    set second [top_clock_strip_arrival $iterm slow]
    set step [expr {max(5.0, $second - [lindex $first $index])}]
    set clock_pin [lindex [top_clock_arrivals [list [get_pins [$tile getName]/clk]] slow] 0]
    set target [expr {$clock_pin + [dict get $tile_insertion slow]}]
    set more [expr {max(0, int(round(($target - $second) / $step)))}]
    set inst [$iterm getInst]
    set box [$inst getBBox]
    for {set i 0} {$i < $more} {incr i} {
      $iterm disconnect
      set buffer [top_clock_buffer $delay_buffer clk_top_strip_${index}_[llength $buffers] [top_clock_output [lindex $buffers end]] [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
      $iterm connect [top_clock_output $buffer]
      lappend buffers $buffer
    }
    lset strip_chains $index 2 $buffers
  }
  foreach chain $strip_chains {
    lassign $chain iterm tile buffers
    foreach corner {slow fast} {
      set clock_pin [lindex [top_clock_arrivals [list [get_pins [$tile getName]/clk]] $corner] 0]
      set arrival [top_clock_strip_arrival $iterm $corner]
      puts "clock_top: $corner [[$iterm getInst] getName] at [format %.1f $arrival] ps on [llength $buffers] delay buffers, [$tile getName]'s registers at [format %.1f [expr {$clock_pin + [dict get $tile_insertion $corner]}]] ps"
    }
  }
}

# Report the arrivals at both corners and the worst clock slew
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach tile $tiles {
    set arrival [top_clock_arrivals [list [get_pins [$tile getName]/clk]] $corner]
    puts "clock_top: $corner [$tile getName]/clk at [format %.1f [lindex $arrival 0]] ps, its registers at [format %.1f [expr {[lindex $arrival 0] + [dict get $tile_insertion $corner]}]] ps"
  }
  foreach region {west east} {
    set arrivals [top_clock_arrivals [dict get $region_pins $region] $corner]
    puts "clock_top: $corner $region registers at mean [format %.1f [top_clock_mean $arrivals]], min [format %.1f [tcl::mathfunc::min {*}$arrivals]], max [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
  }
}
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts "clock_top: worst register clock slew [format %.1f $worst_slew] ps at $worst_pin"
