set corner $::env(CORNER)
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
source [file join [file dirname [info script]] one_corner.tcl]
sta::worst_slack_cmd max

set table [open $::env(TABLE) w]
puts $table "macro\tmaster\tclock_arrival_ps\tinput_hold_slack_ps\toutput_hold_slack_ps"
set worst 1e9
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pin [get_pins $name/clk]
  set arrival ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\d+ $corner \\^max clk \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "no propagated clk arrival at $name/clk"
  }
  set input_slack INF
  foreach pin [get_pins -quiet "$name/addr_in* $name/wd_in* $name/we_in $name/ce_in"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($input_slack eq "INF" || $slack < $input_slack)} { set input_slack $slack }
  }
  set output_slack INF
  foreach pin [get_pins -quiet $name/rd_out*] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($output_slack eq "INF" || $slack < $output_slack)} { set output_slack $slack }
  }
  if {$input_slack eq "INF" || $output_slack eq "INF"} {
    error "no hold path into or out of $name"
  }
  set worst [expr {min($worst, $input_slack, $output_slack)}]
  puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f" $name [[$inst getMaster] getName] $arrival $input_slack $output_slack]
  incr count
}
close $table
if {$count != 20} {
  error "found $count macros, expected 20"
}
puts [format "macro_worst_hold_ps %.1f (%s, %d macros, table %s)" $worst $corner $count $::env(TABLE)]
exit [expr {$worst < 0}]
