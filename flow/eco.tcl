# ECO on the routed database
#
# The stage extracts the routed parasitics and repairs on them. With
# ECO_REROUTE = 0 it swaps threshold voltage alone, which keeps every cell's
# layout and route. With ECO_REROUTE = 1 it also repairs slew and load,
# pads hold with delay cells, legalizes the new and resized cells, and routes
# again only the nets whose pins were added, moved or resized. The kit has no
# antenna rules, so no antenna repair runs here or after global routing.

set stage_input $::env(OUT)/7_2_route.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl
set block [ord::get_db_block]

# Route globally as the global route stage does
# Without a bound on its congestion iterations, the incremental global route
# of 3,770 unrouted and about 7,500 new nets had not ended after 13 minutes on
# the fourth pass's tile, which kept overflow from its global route.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.05
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Read the extraction back as SPEF, which the timer alone sees
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/7_3_eco_before.spef
read_spef $::env(OUT)/7_3_eco_before.spef
puts "eco: before, wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# Each instance's master and place, and each net's pins
proc snapshot {block} {
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

source $::env(FLOW_DIR)/hold.tcl
puts "eco: [sta::endpoint_violation_count min] endpoints miss hold"
lassign [snapshot $block] insts_before nets_before
# Open the global router, which follows every cell swap from here on
global_route -start_incremental -congestion_iterations 8 -allow_congestion
puts "eco: incremental global route opened at [clock format [clock seconds] -format %T]"

# Swap threshold voltage only, which keeps every route
# With ECO_REROUTE = 0 the stage changes no cell's layout and routes nothing,
# and eco_swap.py applies the swaps.
# The rerouting ECO below stopped in its detailed route on the sixth pass's
# tile: its first pass counted 1,964,337 violations at 30% and held 43 GB.
if {!$::env(ECO_REROUTE)} {
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 5 -skip_last_gasp -skip_gate_cloning \
    -skip_pin_swap -skip_buffering -skip_buffer_removal -skip_size_down
  # Undo the upsizes that repair_timing still makes
  # Its skip flags leave size-up on, and a larger cell would need routing.
  set swapped 0
  set undone 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name]} {
      error "eco: repair_timing added $name, which would need routing"
    }
    set before [dict get $insts_before $name]
    set master [[$inst getMaster] getName]
    if {[lrange $before 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "eco: repair_timing moved $name, which would need routing"
    }
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] "" before_footprint
    regsub {_ASAP7_75t_(R|L|SL)$} $master "" after_footprint
    if {$before_footprint ne $after_footprint} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $before 0]]
      incr undone
    } elseif {[lindex $before 0] ne $master} {
      incr swapped
    }
  }
  puts "eco: $undone size changes undone"
  puts "eco: after, $swapped threshold-voltage swaps, wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"

  # List the swaps for eco_swap.py
  # Swapped here, the cells lost their nets' routes (1,549 nets open in the
  # sixth pass's sign-off run), so the swaps go onto the routed database
  # again in a session of their own.
  set handle [open $::env(OUT)/7_3_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lindex [dict get $insts_before [$inst getName]] 0] ne $master} {
      puts $handle "[$inst getName] $master"
    }
  }
  close $handle
  exit
}

# Pad the inputs that miss hold with buffer chains
# Hold repair times the design again after each buffer, and on global-route
# parasitics had not ended after 15 minutes on the tile's 1,627 endpoints.

# Repair slew and capacitance on the routed parasitics first: after global
# routing the flow repairs on the guides' estimate, and the routed wires of
# the third pass's tile left 867 pins over the slew limit at sign-off. The
# nets that this changes lose their extracted parasitics (EST-0027) and are
# timed on their estimate until the new extraction below.
repair_design -slew_margin 10 -cap_margin 10
puts "eco: repair_design done, [sta::endpoint_violation_count min] endpoints miss hold"

# Repair setup on the routed parasitics
# The fourth pass's tile lost about 270 ps from placement to its routed
# extraction, largely at gates that drive routed wires longer than their
# estimate. Gate cloning is left out, as it stopped the top's repair once.
puts "eco: repair_timing at [clock format [clock seconds] -format %T]"
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_passes 5 -skip_last_gasp -skip_gate_cloning
puts "eco: setup repaired at [clock format [clock seconds] -format %T], wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"
set memory_inputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*"] -filter "direction == input"]
# A margin of 10 ps, since flat timing reads hold inside a block a few
# picoseconds worse than the block alone. The fourth pass's tile missed hold
# at 3,336 inputs by up to 168 ps; chains of BUFx2 (about 12 ps each at FF)
# took 16,893 cells, and 34 of them found no place in the block buffer. The
# delay cell HB4xp67 gives about 36 ps at FF and 75 ps at SS.
pad_hold [concat [get_pins -hierarchical */SI] [get_pins -hierarchical */D] $memory_inputs] 10 -1 eco_hold_pad \
  HB4xp67_ASAP7_75t_R 36.0 80.0

# Legalize only the new and resized cells
# Unchanged cells are locked around detailed placement and placed again
# after it. On the fourth pass's tile, legalizing 7,436 delay cells with every
# cell free moved 17,095 cells and left 15,825 nets to route again, and the
# incremental global route below had not ended after 24 minutes.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $insts_before $name]} {
    continue
  }
  if {[dict get $insts_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
set placed [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$placed} {
  error "eco: legalization of the new and resized cells failed: $message"
}
lassign [snapshot $block] insts_after nets_after

# Unroute each net that is new, lost or gained a pin, or meets a changed cell
# A threshold-voltage swap keeps the cell's layout, so its nets stay routed
set changed_insts {}
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name]} {
    dict set changed_insts $name 1
    continue
  }
  set before [dict get $insts_before $name]
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $before 0] "" before_footprint
  regsub {_ASAP7_75t_(R|L|SL)$} [lindex $state 0] "" after_footprint
  if {$before_footprint ne $after_footprint || [lrange $before 1 end] ne [lrange $state 1 end]} {
    dict set changed_insts $name 1
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: [dict size $changed_insts] cells added, moved or resized beyond a threshold swap; $unrouted nets unrouted"
puts "eco: incremental global route of the changed nets from [clock format [clock seconds] -format %T]"
global_route -end_incremental -congestion_iterations 8 -allow_congestion
puts "eco: incremental global route ended at [clock format [clock seconds] -format %T]"

# Route the changed nets, and every net again if that stops
# The router also works on the violations that the detailed route left, so
# its passes are bounded as there (ECO_ROUTE_PASSES, the last pass's number).
set_thread_count $::env(THREADS)
set passes $::env(ECO_ROUTE_PASSES)
if {[catch {detailed_route -output_drc $::env(OUT)/7_3_eco_drc.rpt -droute_end_iter $passes -verbose 1} message]} {
  puts "eco: detailed route stopped ($message); routing every net again on its guide"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(OUT)/7_3_eco_drc.rpt -droute_end_iter $passes -verbose 1
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/7_3_eco.spef
read_spef $::env(OUT)/7_3_eco.spef
puts "eco: after, wns [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
write_db $::env(OUT)/7_3_eco.odb
