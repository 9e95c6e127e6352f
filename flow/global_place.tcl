# Global placement

set stage_input $::env(OUT)/4_pdn.odb
source $::env(FLOW_DIR)/read_design.tcl
source $::env(FLOW_DIR)/layers.tcl

# Place timing-driven at the slow corner
# The placer's repairs stay virtual and it reweights once, because kept repairs
# and two reweights took over half an hour on the tile. The place stage repairs.
# The top places by wire length alone, because its virtual repair ran for eleven
# minutes without finishing its first pass over the nets. Both levels place for
# routability. Without it the tile's block buffer, whose 2,048 entry flops and
# view selects stand in the north-west, overflowed its M2 and M4 tracks 5,588
# times on a global route of the placement, and with it 2,451 times, most of
# them at the cache macro's pins (revision-2 congestion record).
if {$::env(DESIGN) eq "smx_top"} {
  global_placement -routability_driven -density $placement_density -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 \
    -timing_driven_net_reweight_overflow {30} -density $placement_density -pad_left 1 -pad_right 1
}

# Fence the output stage into the east column
if {$::env(DESIGN) eq "smx_top"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set tile_boxes {}
  set last_tile NULL
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smx_tile"} {
      lappend tile_boxes [$inst getBBox]
      if {$last_tile eq "NULL" || [[$inst getBBox] xMin] > [[$last_tile getBBox] xMin]} {
        set last_tile $inst
      }
    }
  }
  set tile_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tile_boxes]
  set channel [expr {[[lindex $tile_boxes 1] xMin] - [[lindex $tile_boxes 0] xMax]}]
  set row_start [[lindex $tile_boxes 0] xMin]
  set east_x [expr {[[lindex $tile_boxes end] xMax] + $channel}]
  set region [odb::dbRegion_create $block east]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $east_x [$core yMin] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region east]

  # Pull each output stage cell and port driver straight into the column
  set east_cells {}
  foreach inst [$block getInsts] {
    if {[string match u_output_stage.* [$inst getName]]} {
      lappend east_cells $inst
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        lappend east_cells [$iterm getInst]
      }
    }
  }

  # Pull in the gates that the east tile's output chain drives
  # Synthesis names the reset gate of out_valid outside u_output_stage, so the
  # floorplan fenced it west, 1,190 um from both its driver and its load.
  foreach iterm [$last_tile getITerms] {
    if {![string match obus_e* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![[[$load getInst] getMaster] isBlock]} {
        lappend east_cells [$load getInst]
      }
    }
  }
  set moved 0
  foreach inst [lsort -unique $east_cells] {
    $group addInst $inst
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $east_x), [$core xMax] - [$box getDX])}]
    if {$x != [$box xMin]} {
      $inst setLocation $x [$box yMin]
      incr moved
    }
  }
  puts "global_place: [llength [$group getInsts]] output stage cells and port drivers fenced east of [expr {$east_x / 1000.0}] um, $moved pulled in"

  # Keep the tile row and its channels for clock and repeater cells
  # The blockage is soft, so that the legalizer still takes buffers there. It is
  # made only now, because the placer counts it against the west fence.
  set blockage [odb::dbBlockage_create $block $row_start [$core yMin] $east_x [$core yMax]]
  $blockage setSoft

  # Keep cells 0.54 um off each tile's edges
  foreach box $tile_boxes {
    odb::dbBlockage_create $block [expr {[$box xMin] - 540}] [expr {[$box yMin] - 540}] \
      [expr {[$box xMax] + 540}] [expr {[$box yMax] + 540}]
  }
}
global_connect

# Report the placed estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(OUT)/5_1_global_place.odb
