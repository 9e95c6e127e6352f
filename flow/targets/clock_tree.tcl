# Clock tree targets

set scope $::env(CLOCK_SCOPE)
set corner $::env(CLOCK_CORNER)
set targets_dir $::env(TARGETS_DIR)
set tile_cell smx_tile
set tile_clock_pin clk
set clock_name clk
puts "clock_tree: $scope at the $corner corner"

# Report a scope that cannot be measured
proc stop {reason} {
  global scope corner
  puts "clock_tree: $reason"
  set names [expr {$scope eq "tile" ? "clock_skew" : "clock_skew port_offset"}]
  foreach name $names {
    puts "target: ${scope}_${name}_${corner}_ns - - FAIL"
  }
  exit 1
}

# Stop on a missing input
proc require_file {path} {
  if {![file exists $path]} {
    stop "missing $path"
  }
}

# Read a list of Liberty files
proc read_libraries {files} {
  foreach file $files {
    require_file $file
    read_liberty $file
  }
}

# Read the libraries of the corner
if {$corner eq "slow"} {
  set cell_libs $::env(LIBS_SLOW)
  set tile_lib $::env(TILE_LIB_SLOW)
} else {
  set cell_libs $::env(LIBS_FAST)
  set tile_lib $::env(TILE_LIB_FAST)
}
suppress_msg 1212
read_libraries [concat $cell_libs $::env(MACRO_LIBS)]

# Read and link the netlists of the scope
# The top's parasitics come before the tiles' because a top net replaces
# any network already on it, while a tile's port net joins the top net's.
set tiles {}
if {$scope eq "tile"} {
  require_file $::env(TILE_NETLIST)
  require_file $::env(TILE_SPEF)
  read_verilog $::env(TILE_NETLIST)
  set design $tile_cell
} elseif {$scope eq "top"} {
  require_file $::env(TOP_NETLIST)
  require_file $::env(TOP_SPEF)
  read_libraries [list $tile_lib]
  read_verilog $::env(TOP_NETLIST)
  set design smx_top
} else {
  foreach file [list $::env(TILE_NETLIST) $::env(TOP_NETLIST) $::env(TILE_SPEF) $::env(TOP_SPEF)] {
    require_file $file
  }
  read_verilog $::env(TILE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  set design smx_top
}
sta::redirect_string_begin
set linked [catch {link_design $design} link_result]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {$linked || !$link_result || [regexp {not found|black box} $link_messages]} {
  stop "link of $design failed"
}
if {$scope eq "tile"} {
  read_spef $::env(TILE_SPEF)
} else {
  read_spef $::env(TOP_SPEF)
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile_cell"] {get_full_name $cell}]]
  if {[llength $tiles] == 0} {
    stop "$design holds no instance of $tile_cell"
  }
  if {$scope eq "flat"} {
    foreach tile $tiles {
      read_spef -path $tile $::env(TILE_SPEF)
    }
  }
}
puts "clock_tree: linked $design, [llength $tiles] tiles"

# Read the functional constraints and propagate the clocks
# The derates are removed, because the figures describe the tree itself.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
unset_timing_derate
set_propagated_clock [all_clocks]

# Turn off reconvergence pessimism removal
# It changes no clock arrival, and its tags held the flat design's timing
# for over ten minutes.
set sta_crpr_enabled 0

# Take the limits from the clock's period
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
  stop "the constraints define no clock $clock_name"
}
set period [expr {[$clock period] * 1e9}]
set skew_limit [expr {$::env(CLOCK_SKEW_SHARE) * $period}]
set offset_limit [expr {$::env(CLOCK_OFFSET_SHARE) * $period}]

# Sort the flops of the clock by level
# Memories have their own hold margins and the tiles are timed as cells at
# the top, so neither is a sink here.
set groups [dict create top {}]
foreach tile $tiles {
  dict set groups $tile {}
}
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock_name] {
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL" || [get_property $cell is_memory] || [$cell name] eq $tile_cell} {
    continue
  }
  set owner top
  if {[regexp {^(u_tile\d+)/} [get_full_name $pin] match tile] && [dict exists $groups $tile]} {
    set owner $tile
  }
  dict lappend groups $owner $pin
}
set tile_pins {}
if {$scope eq "top"} {
  foreach tile $tiles {
    set pin [get_pins -quiet $tile/$tile_clock_pin]
    if {$pin eq ""} {
      stop "$tile has no pin $tile_clock_pin"
    }
    lappend tile_pins $pin
  }
}

# Find the arrivals, without the required times
find_timing

# Measure the arrival of the port itself
set port_pin [sta::get_port_pin [get_ports $clock_name]]
set port_path [sta::vertex_worst_arrival_path_rf [lindex [$port_pin vertices] 0] rise max]
if {$port_path eq "NULL"} {
  stop "no clock arrives at the port $clock_name"
}
set port_arrival [expr {[$port_path arrival] * 1e9}]
puts "clock_tree: the clock reaches the port $clock_name at [format %.4f $port_arrival] ns"

# Measure each clock pin from the clock port, in ns, by instance
# A pin that the port reaches through no buffer or inverter stands on an
# unbuilt tree, and a pin that no edge of the clock reaches, or only an ideal
# one, fails. A pin of another clock alone, such as behind a clock mux held by
# case analysis, is no sink of this tree.
proc arrivals {pins} {
  global clock clock_name port_arrival
  upvar unreached unreached untreed untreed
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    set latest ""
    set other 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp { (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] match clock_found edge model]} {
        continue
      }
      if {$clock_found ne $clock_name} {
        set other 1
        continue
      }
      if {$model eq "prop" && ($latest eq "" || [$path arrival] > [$latest arrival])} {
        set latest $path
        set latest_edge $edge
      }
    }
    $paths finish
    if {$latest eq ""} {
      if {!$other} {
        lappend unreached $name
      }
      continue
    }
    set buffered 0
    foreach step [$latest pins] {
      if {[$step is_top_level_port]} {
        continue
      }
      set cell [[$step instance] liberty_cell]
      if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set buffered 1
        break
      }
    }
    if {!$buffered} {
      lappend untreed $name
    }
    set edge_time [$clock time [expr {$latest_edge eq "^" ? "rise" : "fall"}]]
    dict set found $name [expr {([$latest arrival] - $edge_time) * 1e9 - $port_arrival}]
  }
  return $found
}

# Measure the flops and the tile clock pins
set unreached {}
set untreed {}
set sinks [dict create]
dict for {owner pins} $groups {
  if {[llength $pins]} {
    dict set sinks $owner [arrivals $pins]
  }
}
set tile_arrivals [arrivals $tile_pins]
if {[llength $unreached]} {
  stop "[llength $unreached] clock pins get no propagated $clock_name, [lindex $unreached 0] among them"
}
if {[llength $untreed]} {
  stop "[llength $untreed] clock pins are reached from the port through no buffer or inverter,\
    [lindex $untreed 0] among them"
}

# Give the mean, least and greatest of a list
proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [expr {$total / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# Print one figure or target line
proc figure {name value} {
  puts "figure: $name [format %.4f $value]"
}
proc target {name value limit} {
  upvar misses misses
  set status [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr misses
  }
  puts "target: $name [format %.4f $value] <=[format %.4f $limit] $status"
}
set misses 0

# Judge the tile's own tree and keep its insertion delay for the top
if {$scope eq "tile"} {
  if {![dict exists $sinks top]} {
    stop "no flop of $design is clocked by $clock_name"
  }
  lassign [spread [dict values [dict get $sinks top]]] mean least greatest
  puts "clock_tree: [dict size [dict get $sinks top]] flops from [format %.4f $least] to [format %.4f $greatest] ns"
  figure tile_clock_insertion_${corner}_ns $mean
  target tile_clock_skew_${corner}_ns [expr {$greatest - $least}] $skew_limit
  set file [open $targets_dir/clock_tile_$corner.txt w]
  puts $file $mean
  close $file
  exit [expr {$misses > 0}]
}

# Find the port registers at both ends of the strip
if {![dict exists $sinks top]} {
  stop "no flop of the top is clocked by $clock_name"
}
set top_arrivals [dict get $sinks top]
set west [get_fanout -from [get_ports -filter "direction == input" in_*] -endpoints_only -only_cells -flat]
set east [get_fanin -to [get_ports -filter "direction == output" out_*] -startpoints_only -only_cells -flat]
set ends [dict create]
foreach {end cells} [list west $west east $east] {
  set values {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $top_arrivals $name]} {
      lappend values [dict get $top_arrivals $name]
    }
  }
  if {![llength $values]} {
    stop "no top flop sits at the $end ports"
  }
  dict set ends $end [lindex [spread $values] 0]
  puts "clock_tree: [llength $values] port registers at the $end end"
  figure ${scope}_${end}_ports_${corner}_ns [dict get $ends $end]
}

# Place each tile's flops at the top by its clock pin and its own insertion delay
if {$scope eq "top"} {
  set file_name $targets_dir/clock_tile_$corner.txt
  require_file $file_name
  set file [open $file_name]
  set insertion [string trim [read $file]]
  close $file
  if {![string is double -strict $insertion]} {
    stop "$file_name holds no insertion delay"
  }
  puts "clock_tree: the tile's own insertion delay is [format %.4f $insertion] ns"
  dict for {tile arrival} $tile_arrivals {
    figure top_${tile}_clock_pin_${corner}_ns $arrival
  }
  set tile_means [dict map {tile arrival} $tile_arrivals {expr {$arrival + $insertion}}]
  set values [concat [dict values $top_arrivals] [dict values $tile_means]]
} else {
  set tile_means [dict create]
  set values [dict values $top_arrivals]
  foreach tile $tiles {
    if {![dict exists $sinks $tile]} {
      stop "no flop of $tile is clocked by $clock_name"
    }
    set tile_values [dict values [dict get $sinks $tile]]
    dict set tile_means $tile [lindex [spread $tile_values] 0]
    set values [concat $values $tile_values]
  }
}

# Judge the tree and the mean arrivals of the ports and the tiles
lassign [spread $values] mean least greatest
puts "clock_tree: [llength $values] sinks from [format %.4f $least] to [format %.4f $greatest] ns"
figure ${scope}_clock_insertion_${corner}_ns $mean
target ${scope}_clock_skew_${corner}_ns [expr {$greatest - $least}] $skew_limit
set offset 0.0
set worst ""
dict for {tile tile_mean} $tile_means {
  figure ${scope}_${tile}_mean_${corner}_ns $tile_mean
  dict for {end end_mean} $ends {
    if {abs($tile_mean - $end_mean) >= $offset} {
      set offset [expr {abs($tile_mean - $end_mean)}]
      set worst "$tile against the $end ports"
    }
  }
}
puts "clock_tree: worst mean offset $worst"
target ${scope}_port_offset_${corner}_ns $offset $offset_limit
exit [expr {$misses > 0}]
