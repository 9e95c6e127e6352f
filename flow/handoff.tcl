# Hand-off views of one level

set level $::env(DESIGN)
set views $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(HANDOFF_ODB)
source $::env(SET_RC_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "handoff: $level, $step step, from $::env(HANDOFF_ODB)"

# Write one mode's constraints as the timer resolves them, drivers included
# The slow corner's parasitics place the mean clock arrival that the port
# budgets count from, so the reference pins match the timing views.
if {$step eq "sdc"} {
  set mode $::env(SIGNOFF_MODE)
  read_spef $views/spef/${level}_slow.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set sdc $views/sdc/${level}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc

  # State the units, which write_sdc leaves to the reader's libraries
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set stream [open $sdc w]
  puts $stream "set_units -time ps -capacitance fF"
  puts -nonewline $stream $text
  close $stream
  puts "handoff: wrote $sdc"
  exit
}

# Extract one corner and read it back, since the timer sees only SPEF
set corner $::env(HANDOFF_CORNER)
set spef $views/spef/${level}_$corner.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "handoff: wrote $spef"

# Drop the driving cells, which write_timing_model would count into every arc
set source [open $::env(SDC_FILE)]
set sdc_lines [split [read $source] "\n"]
close $source
set model_sdc $views/work/${level}_model.sdc
set target [open $model_sdc w]
foreach line $sdc_lines {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Write the corner's timing model
set liberty $views/liberty/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $liberty
puts "handoff: wrote $liberty"

# Write the abstract, the netlists and the layout once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lef/$level.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/verilog/$level.v
  write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $views/verilog/${level}_power.v
  write_def $views/work/$level.def
  puts "handoff: wrote $views/lef/$level.lef, $views/verilog/$level.v and ${level}_power.v"

  # Record each hard block as this level's database holds it, for the check
  # against the block's own abstract
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock] || [string match fake* [$master getName]]} {
        continue
      }
      set dump $views/work/${level}_[$master getName]_master.txt
      set stream [open $dump w]
      puts $stream "SIZE [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
              continue
            }
            set corners {}
            foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
              lappend corners [expr {$value / double($units)}]
            }
            puts $stream "PIN [$mterm getName] [$layer getName] $corners"
          }
        }
      }
      close $stream
      puts "handoff: wrote $dump"
    }
  }
}
