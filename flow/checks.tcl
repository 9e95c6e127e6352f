# Placement checks

set stage_input $::env(OUT)/$::env(CHECK_STAGE).odb
source $::env(FLOW_DIR)/read_design.tcl
set failures {}

# Find constraints that match nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "constraint: $line"
  }
}

# Find unconstrained endpoints
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register|combinational loop)} $line]} {
    lappend failures "timing: $line"
  }
}

# Check each macro's place, grid and overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin reaches its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
set grid_options {}
if {$::env(CHECK_STAGE) eq "5_1_global_place"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failures "supply: $net grid fails: $message"
  }
}

# Report and stop on any failure
foreach failure [lrange $failures 0 49] {
  puts "check: $failure"
}
puts "check: [llength $failures] failures in $::env(CHECK_STAGE)"
if {[llength $failures] > 0} {
  exit 1
}
