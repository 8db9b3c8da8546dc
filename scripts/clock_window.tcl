# ---------------------------------------------------------------------------
# clock_window.tcl : scan_clk arrivals at each lane's clock pins
# ---------------------------------------------------------------------------
# One corner per run, shift mode, the top with its lanes read flat. For each
# lane and clock pin the early and late arrival at the first cell behind the
# pin goes to WINDOW_REPORT, with every cell from the scan_clk pin to it.

set report $::env(WINDOW_REPORT)
set ::env(FLAT_MODE) shift
set ::env(FLAT_SDC_COPY) [file rootname $report].sdc
set ::env(FLAT_CONSTRAINTS) [file normalize [file dirname [info script]]/../constraints]
source [file dirname [info script]]/flat_design.tcl

# ===========================================================================
# Arrivals
# ===========================================================================
# scan_clk's falling edge reaches every pin too, half a period later. The
# smaller of the rise and fall arrivals is the one from the rising edge.

proc edge_arrival {pin side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_${side}_$edge]
    if {[string is double -strict $value]} { lappend values $value }
  }
  if {$values eq {}} { return {} }
  return [tcl::mathfunc::min {*}$values]
}

proc driver_of {pin} {
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_hierarchical]} {
      return $other
    }
  }
  return {}
}

# Cells from the scan_clk pin to a pin, one clock input back at a time
proc clock_path {pin lane port} {
  set cells {}
  set driver [driver_of $pin]
  if {$driver eq {}} {
    set driver [driver_of [get_pins u_lane$lane/$port]]
  }
  while {$driver ne {}} {
    set cell [get_cells -of_objects $driver]
    set arrival [edge_arrival $driver max]
    if {$arrival eq {}} { return {} }
    set cells [linsert $cells 0 [list [get_full_name $cell] [get_property $cell ref_name] $arrival]]
    set next {}
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[lsearch -exact [lmap clock [get_property $input clocks] {get_name $clock}] scan_clk] >= 0} {
        set next $input
        break
      }
    }
    if {$next eq {}} { return {} }
    set driver [driver_of $next]
  }
  return $cells
}

# ===========================================================================
# Lane clock pins
# ===========================================================================

set out [open $report w]
set missing 0
foreach lane {0 1 2 3} {
  foreach port {clk_lane clk_lc} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet u_lane$lane/$port] -filter "direction==input"]
    set early {}
    set late {}
    foreach load $loads {
      set value [edge_arrival $load min]
      if {$value ne {}} { lappend early $value }
      set value [edge_arrival $load max]
      if {$value ne {}} { lappend late $value }
    }
    if {$loads eq {} || [llength $early] != [llength $loads] || [llength $late] != [llength $loads]} {
      puts $out "missing\tu_lane$lane\t$port"
      incr missing
      continue
    }
    puts $out [format "pin\tu_lane%d\t%s\tearly\t%.4f\tlate\t%.4f\tloads\t%d\tfirst\t%s" $lane $port \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [llength $loads] [get_full_name [lindex $loads 0]]]

    set path [clock_path [lindex $loads 0] $lane $port]
    if {$path eq {}} {
      puts $out "missing\tu_lane$lane\t$port\tpath"
      incr missing
      continue
    }
    foreach step $path {
      lassign $step name master arrival
      puts $out [format "path\tu_lane%d\t%s\t%s\t%s\t%.4f" $lane $port $name $master $arrival]
    }
  }
}
close $out
if {$missing > 0} {
  puts "clock_window: $missing pins or paths could not be read, see $report"
  exit 1
}
