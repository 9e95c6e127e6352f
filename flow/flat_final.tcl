# Flat timing of the final levels

set out_dir $::env(FLAT_FINAL_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set corner_name $::env(FLAT_CORNER_NAME)
set session ${mode}_$corner_name
if {$corner eq "slow"} {
  set cell_libs $::env(FLAT_LIBS_SLOW)
  set delay max
  set check setup
} else {
  set cell_libs $::env(FLAT_LIBS_FAST)
  set delay min
  set check hold
}
puts "flat: $mode mode at $corner_name, $check checks"
suppress_msg 1212

# Stop on a missing input
proc require_file {path} {
  if {![file isfile $path]} {
    puts "flat: missing $path"
    exit 1
  }
}

set tile_netlist $::env(FLAT_TILE_NETLIST)
set top_netlist $::env(FLAT_TOP_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_spef $::env(FLAT_TOP_SPEF)
set budget_sdc $::env(FLAT_BUDGET_SDC)
set libraries [concat $cell_libs $::env(MACRO_LIBS)]
foreach file [concat $libraries [list $tile_netlist $top_netlist $tile_spef $top_spef $::env(SDC_FILE) $budget_sdc]] {
  require_file $file
}

# Read the cells and both netlists
foreach file $libraries {
  read_liberty $file
}
read_verilog $tile_netlist
read_verilog $top_netlist

# Link the top flat and stop on any cell, module or port left unresolved
sta::redirect_string_begin
set linked [catch {link_design smx_top} link_result]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$linked || !$link_result || [regexp -nocase {not found|black box|mismatch|unknown} $link_messages]} {
  puts "flat: link of smx_top failed"
  exit 1
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {$cell eq "" || [get_property $cell ref_name] ne "smx_tile" || [llength [get_cells -quiet $tile/*]] == 0} {
    puts "flat: $tile is not a linked copy of smx_tile"
    exit 1
  }
}
puts "flat: linked smx_top with [llength $tiles] tiles from $top_netlist and $tile_netlist"

# Read the top's parasitics before the tiles' because a top net replaces
# any network already on it, while a tile's port net joins the top net's.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}

# Check that the extraction covers the nets. A driver without a load,
# such as an unused input port, has no wire to annotate and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)$} $line match name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && $pin ne ""} {
    set wires 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr wires
      }
    }
    $edges finish
    if {$wires == 0} {
      incr unloaded
      continue
    }
  }
  lappend unannotated $name
}
set annotation_note "[llength $unannotated] loaded drivers not fully annotated (limit $::env(FLAT_MAX_UNANNOTATED)), $unloaded drivers without a load"
puts "flat: $annotation_note"
foreach name [lrange $unannotated 0 39] {
  puts "flat: no parasitics on $name"
}
if {[llength $unannotated] > $::env(FLAT_MAX_UNANNOTATED)} {
  puts "flat: too many drivers lack parasitics"
  exit 1
}

# Set up the analysis as the sign-off does, ahead of the constraints,
# which time the design while they are read. Remove the common clock
# path's pessimism only when asked to, because on the flat design with
# both trees the removal's search outgrew 12 GB in eight minutes.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set sta_crpr_enabled $::env(FLAT_CRPR)
set crpr_note [expr {$::env(FLAT_CRPR) ? "removed" : "kept"}]

# Read the mode's constraints; with a built tree the port budgets count
# from the mean clock arrival, as in the sign-off.
set ::env(SIGNOFF_MODE) $mode
set clock_model $::env(FLAT_CLOCKS)
if {$clock_model eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$clock_model eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "flat: $clock_model clocks, [llength [all_clocks]] clocks defined, clock reconvergence pessimism $crpr_note"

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
  lappend segments [list obus $tile -from $clock_pins($tile,all) -through [get_pins $tile/obus_e*]]
  lappend segments [list sbus $tile -through [get_pins $tile/sbus_w*]]
  lappend segments [list fbus $tile -through [get_pins $tile/fbus_w*]]
  lappend segments [list tile $tile -from $clock_pins($tile,all) -to $data_pins($tile,all)]
  lappend segments [list lanes $tile -from $clock_pins($tile,lanes) -to $data_pins($tile,lanes)]
  lappend segments [list store $tile -from $clock_pins($tile,store) -to $data_pins($tile,store)]
}
lappend segments [list top smx_top -from $clock_pins(top,all) -to $data_pins(top,all)]
lappend segments [list input smx_top -from [all_inputs -no_clocks]]
lappend segments [list output smx_top -to [all_outputs]]

# List the bus segments from one register stage to the next: west region
# to u_tile0, each tile to its neighbour, and the last tile to the end
# region. The fragment bus runs east to west. Ends that the top ties off
# or leaves open have no segment.
set hops {}
foreach bus {ibus obus sbus scan} {
  set west_pins [expr {$bus eq "scan" ? "scan_in*" : "${bus}_w*"}]
  set east_pins [expr {$bus eq "scan" ? "scan_out*" : "${bus}_e*"}]
  set source top
  foreach tile $tiles {
    lappend hops [list $bus $source $tile -from $clock_pins($source,all) -through [get_pins $tile/$west_pins] -to $data_pins($tile,all)]
    set source $tile
  }
  lappend hops [list $bus u_tile3 top -from $clock_pins(u_tile3,all) -through [get_pins u_tile3/$east_pins] -to $data_pins(top,all)]
}
foreach {source target} {u_tile3 u_tile2 u_tile2 u_tile1 u_tile1 u_tile0} {
  lappend hops [list fbus $source $target -from $clock_pins($source,all) -through [get_pins $target/fbus_e*] -to $data_pins($target,all)]
}
lappend hops [list fbus u_tile0 top -from $clock_pins(u_tile0,all) -through [get_pins u_tile0/fbus_w*] -to $data_pins(top,all)]
foreach tile $tiles {
  lappend hops [list rst top $tile -from $clock_pins(top,all) -through [get_pins $tile/rst] -to $data_pins($tile,all)]
}

# Time the whole design
set paths_file $out_dir/$session.paths
set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
if {$delay eq "max"} {
  set total [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set overall "WNS [format %.3f [expr {min(0.0, $worst)}]] ns, TNS [format %.3f $total] ns"
} else {
  set overall "worst hold slack [format %.3f $worst] ns"
}
puts "flat: $overall"
report_checks -path_delay $delay -group_path_count 5 -digits 3 > $paths_file

# Worst path of a set of paths: {slack start finish text} in ns, or an
# empty list. The clock groups each give a path, and the worst is kept.
proc worst_path {delay args} {
  foreach {option pins} $args {
    if {[llength $pins] == 0} {
      return {}
    }
  }
  sta::redirect_string_begin
  report_checks -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set found {}
  foreach chunk [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {^(\S+)} $chunk match path_start]
        || ![regexp {Endpoint: (\S+)} $chunk match path_finish]
        || ![regexp {(-?[0-9.]+)\s+slack} $chunk match path_slack]} {
      continue
    }
    set path_slack [expr {[sta::time_ui_sta $path_slack] * 1e9}]
    if {![llength $found] || $path_slack < [lindex $found 0]} {
      set found [list $path_slack $path_start $path_finish]
    }
  }
  if {![llength $found]} {
    return {}
  }
  return [concat $found [list $text]]
}

# Find the worst path of each segment
set details {}
foreach segment $segments {
  set args [lassign $segment kind where]
  set path [worst_path $delay {*}$args]
  if {![llength $path]} {
    set results($kind,$where) "no path"
    lappend details [format "%-6s %-8s %9s" $kind $where "no path"]
    puts "flat: $check $kind $where no path"
    continue
  }
  lassign $path slack start finish text
  set results($kind,$where) [format %.3f $slack]
  lappend details [format "%-6s %-8s %9.3f  %s -> %s" $kind $where $slack $start $finish]
  puts "flat: $check $kind $where slack [format %.3f $slack] ns"
  set paths [open $paths_file a]
  puts $paths "Segment $kind $where"
  puts $paths $text
  close $paths
}

# Find the worst path of each bus segment and write them as a table of
# their own, one segment a line, for the bus plan
set segment_file [open $out_dir/$session.segments w]
puts $segment_file "# bus from to $check slack (ns), startpoint, endpoint; mode $mode at $corner_name"
set segment_lines {}
foreach hop $hops {
  set args [lassign $hop bus source target]
  set path [worst_path $delay {*}$args]
  if {![llength $path]} {
    set line [format "%-5s %-8s %-8s %-5s %9s" $bus $source $target $check "no-path"]
  } else {
    lassign $path slack start finish text
    set line [format "%-5s %-8s %-8s %-5s %9.3f %s %s" $bus $source $target $check $slack $start $finish]
    set paths [open $paths_file a]
    puts $paths "Bus segment $bus $source $target"
    puts $paths $text
    close $paths
  }
  puts $segment_file $line
  lappend segment_lines $line
  puts "flat: segment $line"
}
close $segment_file

# Write the summary table
set report [open $out_dir/$session.rpt w]
puts $report "Flat timing, $mode mode, $check at $corner_name, $clock_model clocks, clock reconvergence pessimism $crpr_note"
puts $report ""
puts $report "Netlists     $top_netlist"
puts $report "             $tile_netlist"
puts $report "Parasitics   $top_spef"
puts $report "             $tile_spef"
puts $report "Constraints  $::env(SDC_FILE)"
puts $report "Annotation   $annotation_note"
puts $report "Whole design $overall"
puts $report ""
puts $report [format "%-28s %9s %9s %9s %9s" "Slack (ns)" {*}$tiles]
foreach {kind label} {
  ibus "input bus into the tile"
  obus "output chain from the tile"
  sbus "statistics bus into the tile"
  fbus "fragment bus out of the tile"
  tile "inside the tile"
  lanes "lanes"
  store "fragment store"
} {
  set row {}
  foreach tile $tiles {
    lappend row $results($kind,$tile)
  }
  puts $report [format "%-28s %9s %9s %9s %9s" $label {*}$row]
}
foreach {kind label} {top "top registers" input "top inputs" output "top outputs"} {
  puts $report [format "%-28s %9s" $label $results($kind,smx_top)]
}
puts $report ""
puts $report "Worst path of each segment"
puts $report [join $details "\n"]
puts $report ""
puts $report "Bus segments, from one register stage to the next ($out_dir/$session.segments)"
puts $report [join $segment_lines "\n"]
close $report
puts "flat: wrote $out_dir/$session.rpt, $out_dir/$session.segments and $paths_file"

# Read the tile's port budgets and clock uncertainty from its constraints,
# in an interpreter of their own, where the timing commands only record
proc read_budgets {file} {
  set reader [interp create]
  $reader eval {
    set budgets {}
    set uncertainty {}
    proc record {direction args} {
      set side {}
      set value {}
      set ports {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-max -min}} {
          set side [string range $word 1 end]
        } elseif {$word in {-clock -reference_pin}} {
          incr i
        } elseif {$value eq ""} {
          set value $word
        } else {
          set ports $word
        }
      }
      foreach port $ports {
        lappend ::budgets [list $direction $side $port $value]
      }
    }
    proc set_input_delay {args} {
      record input {*}$args
    }
    proc set_output_delay {args} {
      record output {*}$args
    }
    proc set_clock_uncertainty {side value args} {
      dict set ::uncertainty [string range $side 1 end] $value
    }
    proc get_ports {pattern} {
      return $pattern
    }
    proc at_mean_arrival {clock} {
      return {}
    }
    foreach name {source create_clock get_clocks set_case_analysis set_timing_derate get_lib_cells set_driving_cell set_load} {
      proc $name {args} {}
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  $reader eval $text
  set found [list [$reader eval {set budgets}] [$reader eval {set uncertainty}]]
  interp delete $reader
  return $found
}
lassign [read_budgets $budget_sdc] budget_list uncertainty

# The budget of a port group in seconds; the last matching delay wins, as in the SDC
proc budget_of {group direction side} {
  upvar budget_list budget_list budget_sdc budget_sdc
  set value ""
  foreach entry $budget_list {
    lassign $entry entry_direction entry_side pattern delay
    if {$entry_direction eq $direction && $entry_side eq $side && [string match $pattern $group]} {
      set value [sta::time_ui_sta $delay]
    }
  }
  if {$value eq ""} {
    puts "flat: $budget_sdc gives no -$side $direction delay for $group"
    exit 1
  }
  return $value
}

# Mean clock arrival at each tile's registers, midway between the early
# and late arrival of each register's clock edge, macros aside. Ideal
# clocks count from the edge, as the budgets do before the tree.
foreach tile $tiles {
  set latency_sum($tile) 0.0
  set latency_count($tile) 0
}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {![regexp {^(u_tile\d)/} [get_full_name $pin] match tile]} {
    continue
  }
  if {[string match fake* [[[$pin instance] cell] name]]} {
    continue
  }
  if {$clock_model ne "propagated"} {
    incr latency_count($tile)
    continue
  }
  set early [sta::time_ui_sta [get_property $pin arrival_min_rise]]
  set late [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  set latency_sum($tile) [expr {$latency_sum($tile) + ($early + $late) / 2}]
  incr latency_count($tile)
}
foreach tile $tiles {
  if {$latency_count($tile) == 0} {
    puts "flat: no register of $tile is clocked by clk"
    exit 1
  }
  set mean_arrival($tile) [expr {$latency_sum($tile) / $latency_count($tile)}]
  puts "flat: $tile mean clock arrival [format %.3f [expr {$mean_arrival($tile) * 1e9}]] ns over $latency_count($tile) registers"
}

# Paths of clk at one pin: {tag {arrival required slack}} in seconds
proc clock_paths {pin side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^(\d+) \S+ \S+ clk [v^] } [$path tag] match tag]} {
        dict set found $tag [list [$path arrival] [$path required] [$path slack]]
      }
    }
    $paths finish
  }
  return $found
}

# Leaf pins of the flat net through a tile pin, split into the drivers and
# loads inside and outside the tile
proc net_pins {tile hier_pin} {
  set found [dict create inside_drivers {} inside_loads {} outside_drivers {} outside_loads {}]
  set net [$hier_pin net]
  if {$net eq "NULL" || $net eq ""} {
    return $found
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_hierarchical]} {
      continue
    }
    set place [expr {[string match $tile/* [get_full_name $pin]] ? "inside" : "outside"}]
    if {[$pin is_driver]} {
      dict lappend found ${place}_drivers $pin
    } elseif {[$pin is_load]} {
      dict lappend found ${place}_loads $pin
    }
  }
  $pins finish
  return $found
}

# Measure a port group of one tile against the budget's own reference.
# The cut at the tile edge is taken on the safe side of the wire that
# crosses it: latest input arrival at the first cells inside, earliest at
# the driver outside, output required time at the driver inside through
# each outside load for setup and at the outside loads for hold.
proc measure {tile group direction side} {
  upvar mean_arrival mean_arrival period period uncertainty uncertainty
  set values {}
  foreach hier_pin [get_pins -quiet $tile/$group*] {
    set pins [net_pins $tile $hier_pin]
    if {$direction eq "input" && $side eq "max"} {
      foreach load [dict get $pins inside_loads] {
        dict for {tag times} [clock_paths $load max] {
          lappend values [expr {[lindex $times 0] - $mean_arrival($tile)}]
        }
      }
    } elseif {$direction eq "input"} {
      foreach driver [dict get $pins outside_drivers] {
        dict for {tag times} [clock_paths $driver min] {
          lappend values [expr {[lindex $times 0] - $mean_arrival($tile)}]
        }
      }
    } elseif {$side eq "max"} {
      foreach driver [dict get $pins inside_drivers] {
        set driver_paths [clock_paths $driver max]
        foreach load [dict get $pins outside_loads] {
          dict for {tag times} [clock_paths $load max] {
            lassign $times arrival required slack
            if {![dict exists $driver_paths $tag] || abs($required) > 1.0} {
              continue
            }
            set required [expr {[lindex [dict get $driver_paths $tag] 0] + $slack}]
            lappend values [expr {$period + $mean_arrival($tile) - [dict get $uncertainty setup] - $required}]
          }
        }
      }
    } else {
      foreach load [dict get $pins outside_loads] {
        dict for {tag times} [clock_paths $load min] {
          set required [lindex $times 1]
          if {abs($required) > 1.0} {
            continue
          }
          lappend values [expr {$mean_arrival($tile) + [dict get $uncertainty hold] - $required}]
        }
      }
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Check the tile's port budgets in all four places
sta::find_requireds
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
foreach side {setup hold} {
  dict set uncertainty $side [sta::time_ui_sta [dict get $uncertainty $side]]
}

# Ends that the top ties off or leaves open, and groups that the mode's
# case analysis holds off, have no path. Any other group without a path
# is counted as a miss, because its budget went unchecked.
proc open_reason {tile group mode} {
  switch -glob -- "$tile $group" {
    "u_tile0 obus_w" {
      return "tied to zero at the top"
    }
    "u_tile3 fbus_e" {
      return "tied to zero at the top"
    }
    "u_tile3 ibus_e" - "u_tile3 sbus_e" {
      return "left open at the top"
    }
  }
  if {$mode eq "shift" && ![string match scan_* $group]} {
    return "scan_en is high, so every flop takes its scan input"
  }
  if {$mode ne "shift" && [string match scan_* $group]} {
    return "scan_en is low, so no flop takes its scan input"
  }
  return ""
}

set groups {
  ibus_w input ibus_e output obus_w input obus_e output sbus_w input
  sbus_e output fbus_e input fbus_w output rst input scan_in input scan_out output
}
set table_lines {}
set miss_lines {}
set open_lines {}
foreach {group direction} $groups {
  set budget [budget_of $group $direction $delay]
  set row {}
  foreach tile $tiles {
    set measured [measure $tile $group $direction $delay]
    if {$measured eq ""} {
      set reason [open_reason $tile $group $mode]
      if {$reason eq ""} {
        lappend row "no path *"
        lappend miss_lines [format "%-8s %-8s %-6s %-3s %8.3f  no path where the port is connected" $tile $group $direction $delay [expr {$budget * 1e9}]]
      } else {
        lappend row "open"
        lappend open_lines [format "%-8s %-8s %s" $tile $group $reason]
      }
      continue
    }
    set met [expr {$delay eq "max" ? $measured <= $budget : $measured >= $budget}]
    set shown [format %.3f [expr {$measured * 1e9}]]
    if {$met} {
      lappend row $shown
    } else {
      lappend row "$shown *"
      lappend miss_lines [format "%-8s %-8s %-6s %-3s %8.3f %9s" $tile $group $direction $delay [expr {$budget * 1e9}] $shown]
    }
  }
  set line [format "%-8s %-6s %8.3f %11s %11s %11s %11s" $group $direction [expr {$budget * 1e9}] {*}$row]
  lappend table_lines $line
  puts "flat: budget $line"
}
foreach line $miss_lines {
  puts "flat: budget missed $line"
}

# Add the budgets to the summary
set report [open $out_dir/$session.rpt a]
puts $report ""
puts $report "Tile port budgets from $budget_sdc in $mode mode, -$delay delays, against the mean clock arrival at each tile's registers"
puts $report "An input's figure is its [expr {$delay eq "max" ? "latest" : "earliest"}] arrival after that mean. An output's figure is the"
puts $report "output delay that its required time leaves outside the tile, in the terms of set_output_delay -$delay."
puts $report "A figure marked * misses its budget."
puts $report ""
puts $report [format "%-8s %-6s %8s %11s %11s %11s %11s" group port budget {*}$tiles]
puts $report [join $table_lines "\n"]
puts $report ""
puts $report "Misses"
if {[llength $miss_lines]} {
  puts $report [join $miss_lines "\n"]
} else {
  puts $report "none"
}
puts $report ""
puts $report "Groups without a path"
puts $report [join $open_lines "\n"]
puts $report ""
foreach tile $tiles {
  puts $report [format "%s mean clock arrival %.3f ns over %d registers" $tile [expr {$mean_arrival($tile) * 1e9}] $latency_count($tile)]
}
close $report
if {[llength $miss_lines]} {
  puts "flat: [llength $miss_lines] tile port groups miss their budget"
  puts "flat: finished"
  exit 2
}
puts "flat: every tile port group meets its budget"
puts "flat: finished"
