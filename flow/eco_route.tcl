# The ECO stage's routing session, started by flow/eco.tcl on the edited database
# (5_3_eco_edited.odb): detailed routing where ECO_DETAILED_ROUTE is 1, then antennas, fill, the
# supplies, the database and its DEF, extraction and the slack of the result. It fails (exit 1) on
# any error and on any violation that detailed routing leaves.
source flow/common.tcl

proc violations {report} {
  if {![file exists $report]} {
    error "$report was not written"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

if {[catch {
  read_db $build/5_3_eco_edited.odb
  set drc $build/5_3_eco_drc.rpt
  file delete -force $drc
  if {$::env(ECO_DETAILED_ROUTE)} {
    detailed_route -droute_end_iter 64 -output_drc $drc -verbose 1
    set count [violations $drc]
    if {$count} {
      error "detailed routing left $count violations, listed in $drc"
    }
    puts "eco route: detailed routing left no violation"
  }
  check_antennas
  filler_placement {DECAP* FILLER*}
  global_connect
  write_db $build/5_3_eco.odb
  write_def $build/5_3_eco.def

  # slack on the routed result, extracted once the database is written
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/5_3_eco.spef
  set eco_spef $build/5_3_eco.spef
  source flow/eco_timing.tcl
  report_slack after
} message]} {
  puts stderr "eco route: $message"
  exit 1
}
