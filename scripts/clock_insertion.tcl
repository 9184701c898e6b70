source [file join [file dirname [info script]] clock_sinks.tcl]

set limit 350.0
set insertion 0.0
foreach corner {ss ff} {
  dict for {pin time} [clock_arrivals $corner] {
    if {$time > $insertion} {
      set insertion $time
      set latest "$pin at $corner"
    }
  }
}
puts [format "clock_insertion_ps %.1f (%s, limit %.0f)" $insertion $latest $limit]
exit [expr {$insertion > $limit}]
