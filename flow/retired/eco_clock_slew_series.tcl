# The ECO stage's clock-slew step as commit d24c3ce added it to flow/eco.tcl, where it ran in the
# rerun of the release 2.0 third pass's ECO stage (run record *Release 2.0 third pass*, section *ECO
# rerun with the clock slew step*). It puts a BUFx8 in series with a leaf, ahead of the clock pins
# over 60 ps at SS, which delays them by a stage: there it took four registers to 341.8 ps and the
# core clock skew to 88.8 ps at SS. The flow no longer uses it; flow/eco.tcl now hangs a buffer
# beside the leaf buffer (flow/clock_leaves.tcl), and the clock stage bounds each leaf. The step's
# code below is copied unchanged from flow/eco.tcl of commits d24c3ce to 62d0b4d, where it stood
# inline after `global_route -start_incremental`, with clock_slew_pins from flow/eco_timing.tcl and
# the stage's list of changes; it runs at those commits, by `make eco`. This file lies outside the
# build and CI, and nothing sources it.
# clock pins over the slew limit: a clock buffer at the centre of those loads, since the leaf wire
# that reaches them makes the slew. It comes first, so that the later steps time the new arrivals.
set clock_buffers 0
set clock_nets {}
foreach pin [clock_slew_pins] {
  dict lappend clock_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {name loads} $clock_nets {
  set x 0
  set y 0
  foreach pin $loads {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $loads])}]
    set y [expr {$y + $pin_y / double([llength $loads])}]
  }
  set x [ord::dbu_to_microns [expr {round($x)}]]
  set y [ord::dbu_to_microns [expr {round($y)}]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name eco_clock -net_name eco_clock_net
  set buffer [sta::sta_to_db_inst [[get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] \
    -filter "direction==output"] instance]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend changes [list buffer [$buffer getName] - [[$buffer getMaster] getName] [llength $loads]]
  puts "eco clock slew: $name, [$buffer getName] beside [llength $loads] loads"
  incr clock_buffers
}
puts "eco clock slew: $clock_buffers buffers, [llength [clock_slew_pins]] clock pins still over"
