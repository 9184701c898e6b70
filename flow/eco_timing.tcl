# Timing of the ECO stage's sessions (flow/eco.tcl, flow/eco_route.tcl): the functional constraints
# with scan_en free, propagated clocks, and the parasitics of $eco_spef for both corners.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/pfr_func.sdc"}]
read_sdc $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {ss ff} {
  read_spef -corner $corner $eco_spef
}

# Every cell of the kit carries a max transition of 320 ps.
set slew_limit 320

# Slack is taken from the paths themselves. After replace_cell, worst_slack and
# total_negative_slack went on reporting -484 ps at ss where no path was worse than +1.9 ps.
proc wns {delay corner} {
  set worst [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
  expr {[$worst slack] * 1e12}
}
proc tns {delay corner} {
  set total 0
  foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$end slack] * 1e12}]
  }
  return $total
}
proc report_slack {stage} {
  foreach corner {ss ff} {
    puts [format "eco %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $stage $corner \
      [wns max $corner] [tns max $corner] [wns min $corner] [tns min $corner]]
  }
  set over [slew_pins 0]
  puts "eco $stage: [llength $over] pins over slew"
  if {$stage ne "before"} {
    foreach pin $over { puts "eco $stage: $pin over slew" }
  }
}

# pins over the slew limit less the margin
# clock pins over the clock slew limit, which binds at TT; read at SS, where slews are larger
set clock_slew_limit 60.0
proc clock_slew_pins {} {
  set pins {}
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::clock_slew_limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slew_pins {margin} {
  set_max_transition [expr {$::slew_limit - $margin}] [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_max_transition $::slew_limit [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

