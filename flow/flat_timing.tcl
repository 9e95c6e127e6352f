# Flat timing of the placed levels

set flat_dir $::env(FLAT_DIR)
set step $::env(FLAT_STEP)

# Stop on a missing input
proc require_file {path} {
  if {![file exists $path]} {
    puts "flat: missing $path"
    exit 1
  }
}

# Read a list of Liberty files
proc read_libraries {files} {
  foreach file $files {
    require_file $file
    read_liberty $file
  }
}

if {$step eq "export"} {
  set level $::env(FLAT_LEVEL)
  set odb $::env(FLAT_ODB)
  puts "flat: exporting $level from $odb"

  # Read the placed level
  require_file $odb
  read_libraries [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS) $::env(FLAT_VIEW_LIBS)]
  read_db $odb
  source $::env(SET_RC_FILE)
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(SDC_FILE)
  set block [ord::get_db_block]

  # Refuse a level whose cells are not all placed
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced > 0} {
    puts "flat: $unplaced instances of $level are not placed"
    exit 1
  }

  # Estimate clock nets too once a tree is built, because the estimate
  # leaves out nets of ideal clocks.
  if {[llength [get_cells -quiet clkbuf_*]] > 0} {
    set_propagated_clock [all_clocks]
  }

  # Estimate the wires from the placed pins
  estimate_parasitics -placement -spef_file $flat_dir/$level.spef

  # Write the netlist without physical-only cells
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $flat_dir/$level.v

  # Record the net count for the annotation check
  set count [open $flat_dir/$level.nets w]
  puts $count [llength [$block getNets]]
  close $count
  puts "flat: wrote $flat_dir/$level.v and $flat_dir/$level.spef ([llength [$block getNets]] nets, [llength [$block getInsts]] instances)"
  exit 0
}

# Timing session at one corner
set corner $::env(FLAT_CORNER)
if {$corner eq "slow"} {
  set cell_libs $::env(LIBS_SLOW)
  set delay max
} else {
  set cell_libs $::env(LIBS_FAST)
  set delay min
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
puts "flat: $corner corner, [expr {$delay eq "max" ? "setup" : "hold"}] checks"
suppress_msg 1212

# Read both netlists and link the top flat
foreach file [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_SPEF) $::env(FLAT_TOP_SPEF)] {
  require_file $file
}
read_libraries [concat $cell_libs $::env(MACRO_LIBS)]
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
sta::redirect_string_begin
set linked [catch {link_design smx_top} link_result]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$linked || !$link_result || [regexp {not found|black box} $link_messages]} {
  puts "flat: link of smx_top failed"
  exit 1
}
puts "flat: linked smx_top with [llength $tiles] tiles"

# Read the top's parasitics before the tiles' because a top net replaces
# any network already on it, while a tile's port net joins the top net's.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# Check that the estimate covers the nets
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set unannotated 0
foreach {match count} [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation] {
  incr unannotated $count
}
set net_count 0
foreach level {smx_top smx_tile smx_tile smx_tile smx_tile} {
  set count_file $flat_dir/$level.nets
  require_file $count_file
  set file [open $count_file]
  incr net_count [string trim [read $file]]
  close $file
}
set unannotated_pct [expr {100.0 * $unannotated / max(1, $net_count)}]
set annotation_note "$unannotated of $net_count drivers not fully annotated ([format %.2f $unannotated_pct]%)"
puts "flat: $annotation_note"
if {$unannotated_pct > $::env(FLAT_MAX_UNANNOTATED_PCT)} {
  puts "flat: more than $::env(FLAT_MAX_UNANNOTATED_PCT)% of the drivers lack parasitics"
  puts -nonewline $annotation
  exit 1
}

# Read the functional constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Propagate the clocks only once a tree is built, because before the tree
# the ideal clocks are the right model.
if {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
  set clock_model propagated
} else {
  set clock_model ideal
}
puts "flat: $clock_model clocks"

# Sort the registers and macros by level and unit
foreach owner [concat top $tiles] {
  foreach group {all lanes store} {
    set clock_pins($owner,$group) {}
    set data_pins($owner,$group) {}
  }
}
proc add_pin {kind pin} {
  upvar clock_pins clock_pins data_pins data_pins
  set name [get_full_name $pin]
  set owner top
  if {[regexp {^(u_tile\d)/(.*)$} $name match tile local]} {
    set owner $tile
    if {[string match g_lane* $local]} {
      lappend ${kind}_pins($owner,lanes) $pin
    } elseif {[string match u_fragment_store.* $local]} {
      lappend ${kind}_pins($owner,store) $pin
    }
  }
  lappend ${kind}_pins($owner,all) $pin
}
foreach pin [all_registers -clock_pins] {
  add_pin clock $pin
}
foreach pin [all_registers -data_pins] {
  add_pin data $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]]} {
      add_pin clock $pin
    } else {
      add_pin data $pin
    }
  }
}

# List the segments
set segments {}
foreach tile $tiles {
  lappend segments [list ibus $tile -through [get_pins $tile/ibus_w*] -to $data_pins($tile,all)]
}
foreach tile $tiles {
  lappend segments [list obus $tile -from $clock_pins($tile,all) -through [get_pins $tile/obus_e*]]
}
foreach tile $tiles {
  lappend segments [list sbus $tile -through [get_pins $tile/sbus_w*]]
}
foreach tile $tiles {
  lappend segments [list fbus $tile -through [get_pins $tile/fbus_w*]]
}
foreach tile $tiles {
  lappend segments [list tile $tile -from $clock_pins($tile,all) -to $data_pins($tile,all)]
  lappend segments [list lanes $tile -from $clock_pins($tile,lanes) -to $data_pins($tile,lanes)]
  lappend segments [list store $tile -from $clock_pins($tile,store) -to $data_pins($tile,store)]
}
lappend segments [list top smx_top -from $clock_pins(top,all) -to $data_pins(top,all)]
lappend segments [list input smx_top -from [all_inputs -no_clocks]]
lappend segments [list output smx_top -to [all_outputs]]

# Report the whole design
set report_file $flat_dir/$corner.rpt
set paths_file $flat_dir/paths_$corner.rpt
set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
set report [open $report_file w]
if {$delay eq "max"} {
  set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  puts $report "Setup at the slow corner, $clock_model clocks"
  puts $report ""
  puts $report "WNS [format %.3f [expr {min(0.0, $worst)}]] ns, TNS [format %.3f $total] ns"
  puts "flat: wns [format %.3f [expr {min(0.0, $worst)}]] ns tns [format %.3f $total] ns"
} else {
  puts $report "Hold at the fast corner, $clock_model clocks"
  puts $report ""
  puts $report "Worst hold slack [format %.3f $worst] ns"
  puts "flat: hold worst slack [format %.3f $worst] ns"
}
puts $report "Netlists $::env(FLAT_TOP_NETLIST) and $::env(FLAT_TILE_NETLIST)"
puts $report "Parasitics $::env(FLAT_TOP_SPEF) and $::env(FLAT_TILE_SPEF)"
puts $report "Annotation $annotation_note"
puts $report ""
puts $report [format "%-6s %-8s %9s  %s" segment where "slack ns" "worst path"]
report_checks -path_delay $delay -group_path_count 5 -digits 3 > $paths_file

# Report the worst path of each segment
foreach segment $segments {
  set args [lassign $segment kind where]
  set empty 0
  foreach {option pins} $args {
    if {[llength $pins] == 0} {
      set empty 1
    }
  }
  set label [expr {$delay eq "max" ? "$kind $where" : "hold $kind $where"}]
  set text "No paths found."
  if {!$empty} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$args
    set text [sta::redirect_string_end]
  }

  # Keep the worst of the paths that the clock groups give
  set found 0
  foreach chunk [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {^(\S+)} $chunk match path_start]
        || ![regexp {Endpoint: (\S+)} $chunk match path_finish]
        || ![regexp {(-?[0-9.]+)\s+slack} $chunk match path_slack]} {
      continue
    }
    set path_slack [expr {[sta::time_ui_sta $path_slack] * 1e9}]
    if {!$found || $path_slack < $slack} {
      set start $path_start
      set finish $path_finish
      set slack $path_slack
      set found 1
    }
  }
  if {!$found} {
    puts $report [format "%-6s %-8s %9s" $kind $where "no path"]
    puts "flat: $label no path"
    continue
  }
  puts $report [format "%-6s %-8s %9.3f  %s -> %s" $kind $where $slack $start $finish]
  puts "flat: $label slack [format %.3f $slack] ns"
  set paths [open $paths_file a]
  puts $paths "Segment $kind $where"
  puts $paths $text
  close $paths
}
close $report
puts "flat: wrote $report_file and $paths_file"
exit 0
