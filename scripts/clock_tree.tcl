# ---------------------------------------------------------------------------
# clock_tree.tcl : clock tree parts and insertion delay of the top
# ---------------------------------------------------------------------------

set out_dir $::env(CLOCK_TREE_DIR)
set ::env(FLAT_SDC_COPY) $out_dir/flat.sdc
set ::env(FLAT_CONSTRAINTS) [file normalize [file dirname [info script]]/../constraints]
source [file dirname [info script]]/flat_design.tcl

set rf_mux    $::env(CLOCK_RF_MUX)
set lc_mux    $::env(CLOCK_LC_MUX)
set adc_gate  $::env(CLOCK_ADC_GATE)
set lanes     {0 1 2 3}
set lane_gate [dict create]
foreach lane $lanes {
  dict set lane_gate [format $::env(CLOCK_LANE_GATE) $lane] u_lane$lane
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "clock_tree: $text"
}

# ===========================================================================
# Placements of the top's cells
# ===========================================================================
# Positions are the placement origins of the COMPONENTS section, in um.

set def_in [open $::env(CLOCK_TREE_DEF)]
set def_unit 0
set location [dict create]
set in_components 0
set statement ""
while {[gets $def_in line] >= 0} {
  if {!$in_components} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_unit
    if {[regexp {^\s*COMPONENTS\s} $line]} { set in_components 1 }
    continue
  }
  if {[regexp {^\s*END\s+COMPONENTS} $line]} break
  append statement " " $line
  if {![string match "*;" [string trim $line]]} continue
  if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> name x y]} {
    dict set location [string map {\\ {}} $name] [list $x $y]
  }
  set statement ""
}
close $def_in
if {$def_unit == 0 || [dict size $location] == 0} {
  fault "no placements read from $::env(CLOCK_TREE_DEF)"
}

proc position {name} {
  if {![dict exists $::location $name]} { return {- -} }
  lmap value [dict get $::location $name] {format %.1f [expr {double($value) / $::def_unit}]}
}

# ===========================================================================
# Tree tracing
# ===========================================================================
# A load belongs to the tree when a clock leaves its cell, and is a leaf
# otherwise. Inverters flip the active edge, so the arrival read at a pin is
# the rise or the fall that the registers' rising edge comes from.

proc edge_arrival {pin parity} {
  set value [get_property $pin [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    fault "no arrival at [get_full_name $pin]"
    return {}
  }
  return $value
}

proc clock_output {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} { return $pin }
  }
  return {}
}

# Nodes of one clock's tree, keyed by cell name, each with its parent. A
# lane's pin ends its branch and is stored with the cells that it drives
# inside the lane. Each leaf and lane pin is labelled with the part it
# clocks, which is the top until the branch passes a divider. Leaves are
# every clock pin that passes no clock on, the lockup latches included.
proc trace_tree {clock port lane_port} {
  global tree leaves
  dict set tree $clock [dict create]
  dict set leaves $clock [dict create]
  set stack [list [list [get_ports $port] {} 0 0 top]]
  while {[llength $stack] > 0} {
    set stack [lassign $stack item]
    lassign $item driver parent depth parity part
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
    set named {}
    foreach load $loads { lappend named [list [get_full_name $load] $load] }
    set children {}
    foreach entry [lsort -dictionary -index 0 $named] {
      lassign $entry name load
      if {[get_property $load is_hierarchical]} {
        if {[lindex [split $name /] end] ne $lane_port} continue
        set inner [get_pins -of_objects [[$load term] net] -filter "direction == input"]
        dict set tree $clock $name [dict create kind pin type "lane pin" parent $parent depth $depth \
          parity $parity part $part input $load inner $inner]
        continue
      }
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      set output [clock_output $cell]
      if {$output eq {}} {
        dict update leaves $clock clock_leaves { dict lappend clock_leaves $parent $part }
        continue
      }
      set next_part $part
      if {$cell_name eq $::adc_gate} { set next_part adc }
      if {[dict exists $::lane_gate $cell_name]} { set next_part [dict get $::lane_gate $cell_name] }
      set inverter [get_property $cell is_inverter]
      set next_parity [expr {$parity ^ $inverter}]
      dict set tree $clock $cell_name [dict create kind cell type [get_property $cell ref_name] \
        parent $parent depth [expr {$depth + 1}] parity $next_parity inverter $inverter part $next_part \
        input $load output $output]
      lappend children [list $output $cell_name [expr {$depth + 1}] $next_parity $next_part]
    }
    set stack [concat $children $stack]
  }
}

# Every node gets the parts below it and its count of the top's leaves.
proc label_tree {clock} {
  global tree leaves
  set nodes [dict get $tree $clock]
  dict for {name node} $nodes {
    dict set nodes $name parts {}
    dict set nodes $name top_leaves 0
  }
  set marks {}
  dict for {name node} $nodes {
    if {[dict get $node kind] eq "pin"} { lappend marks [list $name [lindex [split $name /] 0] 0] }
    if {$name eq $::adc_gate} { lappend marks [list $name adc 0] }
  }
  dict for {parent parts} [dict get $leaves $clock] {
    foreach part $parts {
      if {$part eq "top"} { lappend marks [list $parent top 1] }
    }
  }
  foreach mark $marks {
    lassign $mark name part count
    while {$name ne {}} {
      if {$part ne "top" && $part ni [dict get $nodes $name parts]} {
        dict set nodes $name parts [concat [dict get $nodes $name parts] $part]
      }
      dict set nodes $name top_leaves [expr {[dict get $nodes $name top_leaves] + $count}]
      set name [dict get $nodes $name parent]
    }
  }
  dict set tree $clock $nodes
}

# The deepest node that still holds every one of the top's leaves is where
# the tree fans out into the top's leaf clusters.
proc top_fanout {clock total} {
  set nodes [dict get $::tree $clock]
  set found {}
  dict for {name node} $nodes {
    if {[dict get $node top_leaves] != $total} continue
    if {$found eq {} || [dict get $node depth] > [dict get $nodes $found depth]} { set found $name }
  }
  return $found
}

proc preorder {clock} {
  set children [dict create {} {}]
  dict for {name node} [dict get $::tree $clock] {
    dict lappend children [dict get $node parent] $name
  }
  set result {}
  set stack [dict get $children {}]
  while {[llength $stack] > 0} {
    set stack [lassign $stack name]
    lappend result $name
    if {[dict exists $children $name]} { set stack [concat [dict get $children $name] $stack] }
  }
  return $result
}

proc ancestors {clock name} {
  set result {}
  while {$name ne {}} {
    lappend result $name
    set name [dict get $::tree $clock $name parent]
  }
  return $result
}

# ===========================================================================
# Both trees
# ===========================================================================

trace_tree clk_rf clk_rf clk_lane
trace_tree clk_lc clk_lc clk_lc
label_tree clk_rf
label_tree clk_lc

# Parts that must lie on each tree
set required [list clk_rf $rf_mux clk_rf $adc_gate clk_lc $lc_mux]
foreach gate [dict keys $lane_gate] { lappend required clk_rf $gate }
foreach {clock cell} $required {
  if {![dict exists $tree $clock $cell]} {
    fault "$cell is not on the $clock tree"
  }
}

set lane_pins [dict create]
foreach {clock lane_port mux} [list clk_rf clk_lane $rf_mux clk_lc clk_lc $lc_mux] {
  foreach lane $lanes {
    set pin u_lane$lane/$lane_port
    if {![dict exists $tree $clock $pin]} {
      fault "$pin is not reached from the $clock pin"
      continue
    }
    if {$mux ni [ancestors $clock $pin]} {
      fault "$pin is not behind $mux"
    }
    if {$clock eq "clk_rf" && [dict get $tree $clock $pin part] ne "u_lane$lane"} {
      fault "$pin is not behind its lane gate"
    }
    if {[llength [dict get $tree $clock $pin inner]] == 0} {
      fault "$pin drives no cell inside the lane"
      continue
    }
    dict set lane_pins $clock u_lane$lane $pin
  }
}

# ===========================================================================
# Arrivals at the tree's cells
# ===========================================================================
# A lane pin's arrival is read at the earliest cell input that it drives
# inside the lane.

foreach clock {clk_rf clk_lc} {
  dict for {name node} [dict get $tree $clock] {
    set parity [dict get $node parity]
    if {[dict get $node kind] eq "pin"} {
      set arrival {}
      set first {}
      foreach inner [dict get $node inner] {
        set value [edge_arrival $inner $parity]
        if {$value eq {}} continue
        if {$arrival eq {} || $value < $arrival} {
          set arrival $value
          set first [get_full_name $inner]
        }
      }
      dict set tree $clock $name arrival $arrival
      dict set tree $clock $name first $first
      dict set tree $clock $name input_arrival [edge_arrival [dict get $node input] $parity]
      continue
    }
    set input_parity [expr {$parity ^ [dict get $node inverter]}]
    dict set tree $clock $name input_arrival [edge_arrival [dict get $node input] $input_parity]
    dict set tree $clock $name arrival [edge_arrival [dict get $node output] $parity]
  }
}

# ===========================================================================
# Tree tables
# ===========================================================================
# Only the upper paths are listed: the cells from the port to every lane
# pin, to the clk_adc gate and to the fan-out into the top's leaves.

proc feeds {node} {
  set parts [dict get $node parts]
  set text [lsort -dictionary [lsearch -all -inline -glob $parts u_lane*]]
  if {"adc" in $parts} { lappend text adc }
  if {[dict get $node top_leaves] > 0} { lappend text top }
  if {$text eq {}} { return - }
  join $text " "
}

foreach clock {clk_rf clk_lc} {
  set nodes [dict get $tree $clock]
  set total 0
  dict for {parent parts} [dict get $leaves $clock] {
    incr total [llength [lsearch -all -exact $parts top]]
  }
  set targets [dict values [dict get $lane_pins $clock]]
  if {$clock eq "clk_rf" && [dict exists $nodes $adc_gate]} { lappend targets $adc_gate }
  set fanout [top_fanout $clock $total]
  if {$total == 0 || $fanout eq {}} {
    fault "$clock reaches none of the top's registers"
  } else {
    lappend targets $fanout
  }
  set upper {}
  foreach target $targets { lappend upper {*}[ancestors $clock $target] }

  set tree_out [open $out_dir/tree_$clock.tsv w]
  puts $tree_out [join {level cell type x_um y_um arrival_ns feeds top_leaves note} \t]
  foreach name [preorder $clock] {
    if {$name ni $upper} continue
    set node [dict get $nodes $name]
    set note -
    if {$name eq $fanout} { set note "fan-out to the top's leaves" }
    if {[dict get $node kind] eq "pin"} { set note "read at [dict get $node first]" }
    lassign [position $name] x y
    if {[dict get $node kind] eq "cell" && $x eq "-"} { fault "$name has no placement in the DEF" }
    set arrival [dict get $node arrival]
    if {$arrival ne {}} { set arrival [format %.3f $arrival] }
    puts $tree_out [join [list [dict get $node depth] $name [dict get $node type] $x $y \
      $arrival [feeds $node] [dict get $node top_leaves] $note] \t]
  }
  close $tree_out
  puts "clock_tree: $clock tree has [dict size $nodes] cells and pins, [llength [lsort -unique $upper]] on the upper paths, $total top leaves"
}

# ===========================================================================
# Taps
# ===========================================================================
# A lane's tap is the last cell on its path from the port that also feeds
# another lane, the clk_adc gate or the top's leaves.

set taps_out [open $out_dir/taps.tsv w]
puts $taps_out [join {clock tap type x_um y_um arrival_ns lanes also_feeds} \t]
foreach clock {clk_rf clk_lc} {
  set tap_lanes [dict create]
  dict for {lane pin} [dict get $lane_pins $clock] {
    set tap {}
    foreach name [lrange [ancestors $clock $pin] 1 end] {
      set node [dict get $tree $clock $name]
      if {[dict get $node top_leaves] > 0 || [llength [dict get $node parts]] > 1} {
        set tap $name
        break
      }
    }
    if {$tap eq {}} {
      fault "$clock: no shared cell above $pin"
      continue
    }
    dict lappend tap_lanes $tap $lane
  }
  dict for {tap tap_lane_list} $tap_lanes {
    set node [dict get $tree $clock $tap]
    set others {}
    foreach part [dict get $node parts] {
      if {$part ni $tap_lane_list} { lappend others $part }
    }
    if {[dict get $node top_leaves] > 0} { lappend others "top ([dict get $node top_leaves] leaves)" }
    if {$others eq {}} { set others - }
    lassign [position $tap] x y
    puts $taps_out [join [list $clock $tap [dict get $node type] $x $y [format %.3f [dict get $node arrival]] \
      [join $tap_lane_list " "] [join $others ", "]] \t]
  }
  puts "clock_tree: $clock feeds [dict size [dict get $lane_pins $clock]] lanes from [dict size $tap_lanes] taps"
}
close $taps_out

# ===========================================================================
# Register arrivals
# ===========================================================================
# Counted as the flat timing counts them: edge-triggered register clock
# pins that the clock reaches, with clk_rf pins behind a divider left out.

set register_pins [dict create]
foreach clock {clk_rf clk_lane clk_adc} {
  dict set register_pins $clock {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
    dict lappend register_pins $clock $pin
  }
}
set generated [lsort -unique [lmap pin [concat [dict get $register_pins clk_lane] [dict get $register_pins clk_adc]] {get_full_name $pin}]]

set part_arrivals [dict create]
foreach clock {clk_rf clk_lane clk_adc} {
  foreach pin [dict get $register_pins $clock] {
    set name [get_full_name $pin]
    if {$clock eq "clk_rf" && [lsearch -sorted $generated $name] >= 0} continue
    set part [lindex [split $name /] 0]
    if {![string match u_lane? $part]} { set part top }
    set value [edge_arrival $pin 0]
    if {$value eq {}} continue
    dict lappend part_arrivals "$clock $part" $value
  }
}

set registers_out [open $out_dir/registers.tsv w]
puts $registers_out [join {clock part pins min_ns max_ns} \t]
set family {}
foreach key [lsort [dict keys $part_arrivals]] {
  set values [dict get $part_arrivals $key]
  lappend family {*}$values
  puts $registers_out [join [list {*}$key [llength $values] [format %.3f [tcl::mathfunc::min {*}$values]] \
    [format %.3f [tcl::mathfunc::max {*}$values]]] \t]
}
if {$family ne {}} {
  puts $registers_out [join [list family all [llength $family] [format %.3f [tcl::mathfunc::min {*}$family]] \
    [format %.3f [tcl::mathfunc::max {*}$family]]] \t]
}
close $registers_out
if {![dict exists $part_arrivals "clk_rf top"]} { fault "no clk_rf registers in the top" }

# ===========================================================================
# Division of the insertion delay
# ===========================================================================

set division_out [open $out_dir/division.tsv w]
puts $division_out [join {lane pin_to_gate_ns mux_ns gate_to_lane_pin_ns lane_pin_ns inside_min_ns inside_max_ns lane_registers largest_ns} \t]
set mux_delay {}
if {[dict exists $tree clk_rf $rf_mux]} {
  set mux_node [dict get $tree clk_rf $rf_mux]
  if {[dict get $mux_node arrival] ne {} && [dict get $mux_node input_arrival] ne {}} {
    set mux_delay [expr {[dict get $mux_node arrival] - [dict get $mux_node input_arrival]}]
  }
}
dict for {gate lane} $lane_gate {
  if {![dict exists $tree clk_rf $gate] || ![dict exists $lane_pins clk_rf $lane] || $mux_delay eq {}} continue
  if {![dict exists $part_arrivals "clk_lane $lane"]} {
    fault "no clk_lane registers in $lane"
    continue
  }
  set gate_input [dict get $tree clk_rf $gate input_arrival]
  set lane_pin [dict get $tree clk_rf [dict get $lane_pins clk_rf $lane] arrival]
  if {$gate_input eq {} || $lane_pin eq {}} continue
  set values [dict get $part_arrivals "clk_lane $lane"]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $division_out [join [list $lane [format %.3f $gate_input] [format %.3f $mux_delay] \
    [format %.3f [expr {$lane_pin - $gate_input}]] [format %.3f $lane_pin] \
    [format %.3f [expr {$low - $lane_pin}]] [format %.3f [expr {$high - $lane_pin}]] \
    [llength $values] [format %.3f $high]] \t]
}
close $division_out

if {[llength $faults] > 0} {
  puts "clock_tree: [llength $faults] parts or arrivals missing"
  exit 1
}
