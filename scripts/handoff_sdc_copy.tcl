# ---------------------------------------------------------------------------
# handoff_sdc_copy.tcl : a level's SDC as read in a flat session
# ---------------------------------------------------------------------------

# Returns the path of a copy of SDC that can be read with the hierarchy
# flat. The copy leaves out set_driving_cell, whose library cell is that of
# the slow corner, and the commands named in leave_out. At the top, the
# search for the dividers leaves out the lanes' own clock gates, as in the
# project's flat timing.
proc handoff_sdc_copy {sdc level copy {leave_out {}}} {
  set file_in [open $sdc]
  set lines {}
  foreach line [split [read $file_in] "\n"] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni [list set_driving_cell {*}$leave_out]} { lappend lines $line }
  }
  close $file_in
  set text [join $lines "\n"]

  if {$level eq "bbrx_top" && [string first "set divider_cells" $text] >= 0} {
    set anchor "set adc_gate_pins \{\}"
    if {[string first $anchor $text] < 0} {
      error "handoff_sdc_copy: $sdc has no '$anchor' after its divider search"
    }
    set filter {set divider_cells [lsearch -all -inline -not -regexp [lmap cell $divider_cells {get_full_name $cell}] {^u_lane[0-3]/}]}
    set text [string map [list $anchor "$filter\nset divider_cells \[get_cells \$divider_cells\]\n$anchor"] $text]
  }

  set file_out [open $copy w]
  puts $file_out $text
  close $file_out
  return $copy
}
