# Clock tree and repair

set stage_input $::env(OUT)/5_2_place.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl
set block [ord::get_db_block]
set top_level [expr {$::env(DESIGN) eq "smx_top"}]

# Estimate clock wires on M3 in the tile and on M5 at the top
# The fourth pass's routed tile ran 82% of its leaf clock wire on M2 and M3,
# about twice M5's resistance, though its guides lay on M4 and M5.
if {$top_level} {
  set_wire_rc -clock -layer M5
} else {
  set_wire_rc -clock -layer M3
}

# Buffer the scan enable
# Repair skips scan_en, which is constant in func mode, and each flop that hold
# repair touches then makes the estimator rebuild the Steiner tree of all its
# pins (11,301 in the tile): hold repair made no progress in 25 minutes.
puts "cts: buffer scan_en"
rsz::repair_net_cmd [sta::find_net scan_en] 0 10 10
estimate_parasitics -placement

# Take the memories' clock pins off the tree
# The tree builder puts memories on a macro tree of their own that arrives well
# ahead of the flops, which costs hold buffers on every memory input. They are
# hung on the nearest leaf of the register tree after it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fake* $master]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[[$pin getMTerm] getName] in {clk rclk wclk} && $net ne "NULL"} {
      lappend memory_pins [list $pin $net]
      $pin disconnect
    }
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off the tree"

# Build the tree
# The top's trunk and balanced branches stand only in the channels and end
# regions (Specification, Clock structure).
if {$top_level} {
  source $::env(FLOW_DIR)/clock_top.tcl
} else {
  # Cluster leaves of 10 sinks within 20 um
  # Leaves of 20 within 40 um had spanned up to 107 um behind the block
  # buffer's clock gates, whose registers lie along the whole input bus.
  clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 10 \
    -sink_clustering_max_diameter 20 \
    -balance_levels \
    -repair_clock_nets
}

# Hang each memory on the nearest register leaf of its own clock
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match *DF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves [list $output $net]
  }
}
foreach entry $memory_pins {
  lassign $entry pin old_net
  lassign [pin_center $pin] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf output net
    if {[tree_root $net] ne $old_net} {
      continue
    }
    lassign [pin_center $output] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $pin connect $old_net
    puts "cts: [[$pin getInst] getName] kept on its own clock net"
  } else {
    $pin connect $best
    puts "cts: [[$pin getInst] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  }
}

# Legalize the tree buffers
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# Balance the tile's port registers within the specification's skew
# Their target is the 90th percentile of their arrivals at the slow corner,
# so that a few late gated branches do not pull every register after them.
if {!$top_level} {
  source $::env(FLOW_DIR)/clock_balance.tcl
  set port_clock_pins [port_register_clock_pins]
  report_port_skew cts $port_clock_pins {slow fast} 44.4
  set target [clock_balance_percentile [dict values [clock_pin_arrivals $port_clock_pins slow]] 0.9]
  set added [balance_port_registers clock_balance $port_clock_pins slow $target 20 3 {estimate_parasitics -placement}]
  puts "cts: $added buffers balance the port registers"
  report_port_skew cts $port_clock_pins {slow fast} 44.4
}

# Repair setup, then hold with a margin for routing
# Setup repair works on the worst paths alone, because the misses come from
# the RTL and a repair of every endpoint took over 20 minutes at placement.
puts "cts: repair_timing"
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 5 -skip_last_gasp

# Pad short paths in bulk before hold repair
source $::env(FLOW_DIR)/hold.tcl

# The top pads within a budget and runs no hold repair. Its tree had reached
# the flops after 1.28 ns, and with 5% derates on the branches 9,066 inputs
# fell short; the 37,142 pad buffers that they called for did not fit the west
# region (DPL-0036). The budget is half the free area of the region west of the
# first tile, in pad buffers, and at most a tenth of the top's cells.
if {!$top_level} {
  pad_hold [concat [get_pins -hierarchical */SI] [get_pins -hierarchical */D]] 10
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 10 -allow_setup_violations
} else {
  set west_edge {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smx_tile"} {
      lappend west_edge [[$inst getBBox] xMin]
    }
  }
  set west_edge [lindex [lsort -integer $west_edge] 0]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] <= $west_edge} {
      set used [expr {$used + double([$box getDX]) * [$box getDY]}]
    }
  }
  set region [expr {double($west_edge - [$core xMin]) * [$core dy]}]
  set pad [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getWidth]
  set pad_area [expr {double($pad) * [[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] getHeight]}]
  set budget [expr {min(int(0.5 * ($region - $used) / $pad_area), [llength [$block getInsts]] / 10)}]
  puts "cts: west region [format %.1f [expr {100.0 * $used / $region}]]% used, pad budget $budget buffers"
  pad_hold [concat [get_pins -hierarchical */SI] [get_pins -hierarchical */D]] 10 $budget
  detailed_placement
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

write_db $::env(OUT)/6_cts.odb
