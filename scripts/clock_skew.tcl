source [file join [file dirname [info script]] clock_sinks.tcl]

set limit 80.0
set figures {}
foreach corner {ss ff} {
  set times [dict values [clock_arrivals $corner]]
  lappend figures $corner [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}
set skew [tcl::mathfunc::max {*}[dict values $figures]]
puts [format "clock_skew_ps %.1f (ss %.1f, ff %.1f, limit %.0f)" $skew [dict get $figures ss] [dict get $figures ff] $limit]
exit [expr {$skew > $limit}]
