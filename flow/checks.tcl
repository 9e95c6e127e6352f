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

# Find unconstrained endpoints, clocks and loops
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_report
set section {}
set endpoints {}
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are) (\d+) (unconstrained endpoints?|unclocked register|combinational loop)} $line \
         -> verb count section]} {
    if {![string match unconstrained* $section]} {
      lappend failures "timing: $line"
    }
  } elseif {[string match unconstrained* $section] && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend endpoints $endpoint
  } else {
    set section {}
  }
}

# Pass a macro input that a constant drives
# A tie cell, or a block's output that the block drives with a constant, has no
# timing arc into its pin, so the macro input behind it has no arrival to time.
# Every other unconstrained endpoint fails.
set constant_inputs 0
set unconstrained 0
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  set constant 0
  if {[llength $pin] == 1 && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    if {[llength $drivers] == 1 && [llength $ports] == 0 && [llength [get_timing_edges -to $drivers]] == 0} {
      set constant 1
      puts "check: note: $endpoint is driven by [get_full_name $drivers], which has no timing arc"
    }
  }
  if {$constant} {
    incr constant_inputs
  } else {
    incr unconstrained
    lappend failures "timing: unconstrained endpoint $endpoint"
  }
}
puts "check: $constant_inputs macro inputs on constants, $unconstrained other unconstrained endpoints"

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
