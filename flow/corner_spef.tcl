# Corner parasitics

# Write a copy of a nominal SPEF for each corner, with its capacitance scaled through the unit
proc write_corner_spefs {nominal} {
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  foreach {corner scale} $::rc_corner_scale {
    set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    if {$scaled eq $text} {
      error "write_corner_spefs: no *C_UNIT 1 PF line in $nominal"
    }
    set handle [open [file rootname $nominal]_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}
