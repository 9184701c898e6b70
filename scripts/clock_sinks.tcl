source flow/common.tcl
read_db $::env(CHECK_DB)
source flow/names.tcl
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(SPEF_SS)]} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# latest rising arrival of clk, in ps, at every register and macro clock pin that it reaches, for one corner
proc clock_arrivals {corner} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set late ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\d+ \S+ \^max unclocked } [$path tag]]} continue
      if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock (\S+)\)} [$path tag] -> path_corner clock kind]} {
        error "unread path tag at [get_full_name $pin]: [$path tag]"
      }
      if {$clock ne "clk" || $path_corner ne $corner} continue
      if {$kind ne "prop"} {
        error "clk is ideal at [get_full_name $pin]"
      }
      set late [expr {[$path arrival] * 1e12}]
    }
    $paths finish
    if {$late ne ""} {
      lappend found [get_full_name $pin] $late
    } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      error "clk does not reach the macro pin [get_full_name $pin] at $corner"
    }
  }
  if {[llength $found] == 0} {
    error "clk reaches no register at $corner"
  }
  return $found
}
