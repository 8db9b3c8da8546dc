# ---------------------------------------------------------------------------
# clock_gates.tcl : clock gates of one level, by bank
# ---------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set report   $::env(GATES_REPORT)

# ===========================================================================
# Libraries and design
# ===========================================================================

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}

read_db $::env(GATES_DB)
read_sdc $::env(GATES_SDC)
source $platform/setRC.tcl
read_spef $::env(GATES_SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDefUnits]

set faults 0
proc fault {text} {
  incr ::faults
  puts "clock_gates: $text"
}

# ===========================================================================
# Sinks behind each gate
# ===========================================================================
# A gate's bank is every register clock pin that its output reaches through
# buffers and inverters. A gate behind another gate is the other's sink, and
# has a bank of its own.

proc is_gate {inst} {
  string match sg13g2_slgcp_* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_clkbuf_* $master] || [string match sg13g2_clkinv_* $master]}
}

proc bank_of {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

proc arrival {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  get_property $pin arrival_max_rise
}

# ===========================================================================
# Report
# ===========================================================================

set out [open $report w]
puts $out [join {gate x_um y_um sinks bank_x_um bank_y_um offset_um reach_um clk_ns sink_min_ns sink_max_ns enable_slack_ns} \t]

set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort $gates]
if {[llength $gates] == 0} {
  fault "no clock gates in $::env(GATES_DB)"
}

foreach name $gates {
  set gate [$block findInst $name]
  lassign [centre $gate] gate_x gate_y
  set sinks [bank_of $gate]
  if {[llength $sinks] == 0} {
    fault "$name drives no register"
    continue
  }

  set sum_x 0.0
  set sum_y 0.0
  set reach 0.0
  set arrivals {}
  foreach sink $sinks {
    lassign [centre [$sink getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set reach [expr {max($reach, abs($x - $gate_x) + abs($y - $gate_y))}]
    set value [arrival $sink]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
      fault "no clock arrival at [[$sink getInst] getName]"
      continue
    }
    lappend arrivals $value
  }
  set count [llength $sinks]
  set bank_x [expr {$sum_x / $count}]
  set bank_y [expr {$sum_y / $count}]
  set offset [expr {abs($bank_x - $gate_x) + abs($bank_y - $gate_y)}]

  set clock_arrival [arrival [$gate findITerm CLK]]
  set enable_pin [sta::find_pin $name/GATE]
  set slack [get_property $enable_pin slack_max]
  if {$slack eq "" || $slack eq "INF" || [llength $arrivals] == 0} {
    fault "enable of $name is not timed"
    continue
  }

  puts $out [join [list $name [format %.1f $gate_x] [format %.1f $gate_y] $count \
    [format %.1f $bank_x] [format %.1f $bank_y] [format %.1f $offset] [format %.1f $reach] \
    [format %.3f $clock_arrival] [format %.3f [tcl::mathfunc::min {*}$arrivals]] \
    [format %.3f [tcl::mathfunc::max {*}$arrivals]] [format %.3f $slack]] \t]
}
close $out

puts "clock_gates: [llength $gates] gates, $faults faults"
if {$faults > 0} {
  exit 1
}
