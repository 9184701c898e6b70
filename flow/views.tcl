set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set view $::env(VIEW)
set views $build/views
source $platform/liberty_suppressions.tcl
file mkdir $views

# a timing model sees one corner a session, so that the fast model never takes the slow corner's
# clock-to-output; the constraints are resolved with both corners, the layout views need none
set corners [dict get {layout {} sdc {ss ff} model {}} $view]
if {$view eq "model"} {
  set corners [list $::env(CORNER)]
}
if {[llength $corners]} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get {ss SS ff FF} $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $build/6_final.odb

if {$view eq "layout"} {
  # abstract with the whole outline blocked on M1 to M7. The bloated abstract blocks only the extent
  # of the block's own shapes, which leaves a strip open at the east edge, and it also lists the
  # threshold-voltage implants as obstructions.
  write_abstract_lef -bloat_occupied_layers $views/pfr_top.abstract.lef
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
  set obstructions "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n     RECT  $outline ;\n"
  }
  append obstructions "  END\n"
  set source [open $views/pfr_top.abstract.lef]
  set abstract [read $source]
  close $source
  if {[regsub {  OBS\n.*?\n  END\n} $abstract $obstructions abstract] != 1} {
    error "no obstruction section in the abstract"
  }
  set lef [open $views/pfr_top.lef w]
  puts -nonewline $lef $abstract
  close $lef
  file delete $views/pfr_top.abstract.lef

  write_verilog $views/pfr_top.v
  file copy -force $build/6_final.spef $views/pfr_top.spef

  # GDS without the soft placement blockages, which the stream writer puts on a layer number of its
  # own choosing (31/0) because the platform's layer map has none for them
  set filter {
import re, sys
import klayout.db as db
kept = {(int(layer), int(datatype)) for layer, datatype in re.findall(r"'[\w.]+ : (\d+)/(\d+)'", open(sys.argv[3]).read())}
if not kept:
    sys.exit(f"no layer map in {sys.argv[3]}")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in kept and not top.shapes(index).is_empty():
        print(f"views: {top.shapes(index).size()} shapes on {info} taken out of {top.name}")
        top.shapes(index).clear()
layout.write(sys.argv[2])
}
  exec $::env(PYTHON_EXE) - $build/6_final.gds $views/pfr_top.gds $platform/KLayout/asap7.lyt << $filter \
    >@ stdout 2>@ stderr
}

if {$view eq "sdc"} {
  # each mode's SDC as the top reads it: the register that the sign-off tool's sdc.tcl picks for
  # the port budgets is named outright and the clocks are propagated, as sdc.tcl did, so the file
  # needs neither that script nor the block's own timing to pick the register again, and the
  # reasons of the exceptions stay
  set ::clock_tree_built 1
  set mode $::env(MODE)
  read_sdc constraints/pfr_$mode.sdc
  set source [open constraints/pfr_$mode.sdc]
  set text [read $source]
  close $source
  set resolved {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {$line eq "source /opt/signoff/sdc.tcl"} {
      lappend resolved "# the clock tree is built" "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
      set chosen [array names ::clock_arrival::chosen $clock,*]
      if {[llength $chosen] != 1} {
        error "no single reference register for $clock: $chosen"
      }
      set pin [string map {[ \\[ ] \\]} [get_full_name $::clock_arrival::chosen([lindex $chosen 0])]]
      set line "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
      puts "views: $mode budgets on $clock count from $pin"
    }
    lappend resolved $line
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} [join $resolved "\n"]]} {
    error "the $mode SDC still needs the sign-off tool's sdc.tcl"
  }
  set sdc [open $views/pfr_top_$mode.sdc w]
  puts $sdc [join $resolved "\n"]
  close $sdc
}

if {$view eq "model"} {
  read_spef $build/6_final.spef

  # the func mode's clocks, case analysis, derates and false paths. Its port budgets, uncertainty and
  # port driver belong to the top. Its bounds across the clock domains and from the resets ignore
  # the clock latency, which would time a port against an ideal clock, so the domains are kept
  # apart as asynchronous instead.
  set source [open constraints/pfr_func.sdc]
  set taken {}
  foreach line [split [read $source] "\n"] {
    if {[regexp {^(create_clock|set_case_analysis|set_timing_derate|set_false_path) } $line -> command]} {
      eval $line
      lappend taken $command
    }
  }
  close $source
  foreach command {create_clock set_case_analysis set_timing_derate set_false_path} {
    if {$command ni $taken} {
      error "model of $corner: no $command in the func constraints"
    }
  }
  set_clock_groups -asynchronous -group clk -group ring_clk
  set_propagated_clock [all_clocks]

  # every figure counts from an ideal edge at the block's own clock pin
  set ring_ports {^(ring_in_|ring_out_|ring_rst_n$|scan_in\[15\]$|scan_out\[15\]$)}
  set inputs {}
  set outputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set clock [expr {[regexp $ring_ports $name] ? "ring_clk" : "clk"}]
    set_input_delay 0 -clock $clock $port
    lappend inputs $port $name $clock
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set clock [expr {[regexp $ring_ports $name] ? "ring_clk" : "clk"}]
    set_output_delay 0 -clock $clock $port
    lappend outputs $port $name $clock
  }
  if {[llength [all_registers -fall_clock [all_clocks]]] || [llength [all_registers -level_sensitive]]} {
    error "model of $corner: a falling-edge register or a latch, which the model's rising-edge arcs do not cover"
  }

  # slews at the clock pins, slews at the other inputs and output loads at which the block is timed
  set clock_slews {5 10 20 40 80}
  set data_slews {5 10 20 40 80 160 320}
  set loads {0.72 1.44 2.88 5.76 11.52 23.04 46.08}
  set clock_ports [get_ports {clk ring_clk}]
  set data_ports [all_inputs -no_clocks]
  set_input_transition [lindex $clock_slews 0] $clock_ports
  set_input_transition [lindex $data_slews 0] $data_ports
  set_load [lindex $loads 0] [all_outputs]

  # Slacks read before a full slack report are not all settled (scan_en read 0 rather than INF), so
  # the worst slacks are reported first. Hold slack is negative here, since no input has a delay outside.
  report_worst_slack -max
  report_worst_slack -min
  set paths [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay min_max]
  if {[llength $paths]} {
    error "model of $corner: [llength $paths] paths from an input straight to an output, which the model does not carry"
  }

  # Only the first reads follow a full slack report. Once the timing has changed, the timer gives a
  # port without a path (scan_en under case analysis, an unused status bit) a slack of 0 rather than
  # INF, so a figure that a port lacks at the first read stays INF.
  proc read_figures {key ports properties} {
    foreach {port name clock} $ports {
      set pin [sta::get_port_pin $port]
      foreach property $properties {
        if {![dict exists $::untimed $name $property]} {
          set value [get_property $pin $property]
          dict set ::untimed $name $property [expr {[string toupper $value] in {INF -INF}}]
        } elseif {[dict get $::untimed $name $property]} {
          set value INF
        } else {
          set value [get_property $pin $property]
        }
        dict set ::figures $key $name $property $value
      }
    }
  }
  proc read_inputs {key} {
    read_figures $key $::inputs {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  }
  proc read_outputs {key} {
    read_figures $key $::outputs {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                                   slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
  }
  proc read_latency {key} {
    foreach clock {clk ring_clk} {
      set figures {arrival_min_rise {} arrival_min_fall {} arrival_max_rise {} arrival_max_fall {}}
      foreach pin [all_registers -clock $clock -clock_pins] {
        foreach property [dict keys $figures] {
          dict lappend figures $property [get_property $pin $property]
        }
      }
      set falling [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e12}]
      foreach {property pick edge} [list arrival_min_rise min 0 arrival_min_fall min $falling \
                                     arrival_max_rise max 0 arrival_max_fall max $falling] {
        set arrival [tcl::mathfunc::$pick {*}[dict get $figures $property]]
        dict set ::figures $key $clock $property [expr {$arrival - $edge}]
      }
    }
  }

  # The timer keeps each output net's reduced parasitics from the first load that it timed, and a
  # load set later reads up to 2.6 ps off a session that starts with it. The output nets' parasitics
  # are therefore read again after every change of load, from a file that holds only them. Each such
  # read costs a full timing update, so the loads are timed at the first clock slew alone.
  set output_parasitics $build/views_model_outputs_$corner.spef
  set block [ord::get_db_block]
  set wanted {}
  foreach {port name clock} $outputs {
    dict set wanted [[[$block findBTerm $name] getNet] getName] 1
  }
  set source [open $build/6_final.spef]
  set target [open $output_parasitics w]
  set keep 1
  set kept 0
  while {[gets $source line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set keep [dict exists $wanted [lindex $line 1]]
      incr kept $keep
    } elseif {$keep && [regexp {^(\*\d+) (\S+)$} $line -> index name] && [dict exists $wanted $name]} {
      dict set wanted $index 1
    }
    if {$keep} {
      puts $target $line
    }
  }
  close $source
  close $target
  if {$kept != [llength $outputs] / 3} {
    error "model of $corner: parasitics of $kept of [expr {[llength $outputs] / 3}] output nets"
  }
  proc set_output_load {load} {
    set_load $load [all_outputs]
    read_spef $::output_parasitics
  }

  set figures {}
  set untimed {}
  set first_slew [lindex $clock_slews 0]
  set first_load [lindex $loads 0]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_ports
      read_inputs [list $clock_slew $data_slew]
    }
    read_latency [list $clock_slew]
    read_outputs [list $clock_slew $first_load]
  }
  set_input_transition $first_slew $clock_ports
  foreach load [lrange $loads 1 end] {
    set_output_load $load
    read_outputs [list $first_slew $load]
  }

  # The clock slew moves the launching registers' clock and the load the last stage alone, so each
  # further clock-to-output adds the two changes, and the output slew follows the load alone.
  foreach clock_slew [lrange $clock_slews 1 end] {
    foreach load [lrange $loads 1 end] {
      foreach {port name clock} $outputs {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
          set by_slew [dict get $figures [list $clock_slew $first_load] $name $property]
          set by_load [dict get $figures [list $first_slew $load] $name $property]
          set base [dict get $figures [list $first_slew $first_load] $name $property]
          set value [expr {[regexp INF "$by_slew $by_load $base"] ? "INF" : $by_slew + $by_load - $base}]
          dict set figures [list $clock_slew $load] $name $property $value
        }
        foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
          dict set figures [list $clock_slew $load] $name $property \
            [dict get $figures [list $first_slew $load] $name $property]
        }
      }
    }
  }

  # The last grid point is timed as well and must agree with the sum within 0.1 ps, and the first
  # grid point, timed again, must repeat its figures.
  proc compare_figures {key tolerance} {
    dict for {name values} [dict get $::figures timed] {
      dict for {property timed} $values {
        set written [dict get $::figures $key $name $property]
        if {$timed ne $written && ([regexp INF "$timed $written"] || abs($timed - $written) > $tolerance)} {
          error "model of $::corner: $name $property $written in the model, $timed when timed at $key"
        }
      }
    }
    dict unset ::figures timed
  }
  set_input_transition [lindex $clock_slews end] $clock_ports
  set_output_load [lindex $loads end]
  read_outputs timed
  compare_figures [list [lindex $clock_slews end] [lindex $loads end]] 0.1
  set_input_transition $first_slew $clock_ports
  set_input_transition [lindex $data_slews 0] $data_ports
  set_output_load $first_load
  read_outputs timed
  compare_figures [list $first_slew $first_load] 0.01
  read_inputs timed
  compare_figures [list $first_slew [lindex $data_slews 0]] 0.01
  file delete $output_parasitics
  puts "views: model of $corner timed at [llength $clock_slews] clock slews, [llength $data_slews] input slews and [llength $loads] loads"

  # Liberty from the figures, a late and an early library that differ only in their clock-to-output
  # arcs. Checks are by clock slew and input slew, clock-to-output by clock slew and load, and the
  # clock tree paths by clock slew.
  set die [$block getDieArea]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set area [format "%.3f" [expr {[$die dx] * [$die dy] / $dbu / $dbu}]]
  set source [open $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib]
  set kit [read $source]
  close $source
  foreach item {nom_process nom_temperature nom_voltage} {
    if {![regexp "\n *$item *: *(\[-0-9.\]+) *;" $kit -> nominal($item)]} {
      error "model of $corner: no $item in the kit's library"
    }
  }

  proc quoted {values} {
    return "\"[join [lmap value $values {format %.2f $value}] {, }]\""
  }
  proc rows {lists} {
    return [join [lmap values $lists {quoted $values}] ", \\\n            "]
  }

  # a figure is present at every grid point or at none, and the timer gives INF for none
  proc grid {name property first second transform} {
    set lists {}
    set missing 0
    foreach one $first {
      set values {}
      foreach two $second {
        set value [dict get $::figures [list $one {*}$two] $name $property]
        if {[string toupper $value] in {INF -INF}} {
          incr missing
          continue
        }
        lappend values [expr $transform]
      }
      lappend lists $values
    }
    if {$missing == [llength $first] * max(1, [llength $second])} {
      return {}
    }
    if {$missing} {
      error "model: $name $property is missing at $missing grid points"
    }
    return $lists
  }

  set ports {}
  foreach {port name clock} [concat $inputs $outputs] {
    lappend ports $name $port $clock
  }
  foreach name {clk ring_clk} {
    lappend ports $name [get_ports $name] $name
  }
  set buses {}
  foreach {name port clock} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
    }
  }

  foreach kind {late early} {
    set side [dict get {late max early min} $kind]
    set lib [open $views/pfr_top_${corner}_$kind.lib w]
    puts $lib "library (pfr_top_${corner}_$kind) \{
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.0;
  nom_process : $nominal(nom_process);
  nom_temperature : $nominal(nom_temperature);
  nom_voltage : $nominal(nom_voltage);
  voltage_map (VDD, $nominal(nom_voltage));
  voltage_map (VSS, 0.0);

  lu_table_template (check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ([quoted $clock_slews]);
    index_2 ([quoted $data_slews]);
  }
  lu_table_template (output_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ([quoted $clock_slews]);
    index_2 ([quoted $loads]);
  }
  lu_table_template (latency_template) {
    variable_1 : input_net_transition;
    index_1 ([quoted $clock_slews]);
  }"
    dict for {base bits} $buses {
      set high [tcl::mathfunc::max {*}$bits]
      set low [tcl::mathfunc::min {*}$bits]
      puts $lib "  type ($base) {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$high - $low + 1}];
    bit_from : $high;
    bit_to : $low;
  }"
    }
    puts $lib "
  cell (pfr_top) \{
    area : $area;
    is_macro_cell : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }"
    set bus ""
    array unset opened
    foreach {name port clock} [lsort -stride 3 -dictionary $ports] {
      set base [expr {[regexp {^(\w+)\[\d+\]$} $name -> base] ? $base : ""}]
      if {$base ne $bus} {
        if {$bus ne ""} {
          puts $lib "    \}"
        }
        if {$base ne ""} {
          if {[info exists opened($base)]} {
            error "model of $corner: bus $base is split"
          }
          set opened($base) 1
          puts $lib "    bus ($base) \{\n      bus_type : $base;"
        }
        set bus $base
      }
      set indent [expr {$base eq "" ? "    " : "      "}]
      set text "pin (\"$name\") \{\n  related_power_pin : VDD;\n  related_ground_pin : VSS;\n"
      if {[get_property $port direction] eq "input"} {
        set net [get_nets -quiet [[[$block findBTerm $name] getNet] getName]]
        if {[llength $net] != 1} {
          error "model of $corner: no single net on input $name"
        }
        set capacitance [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
        append text "  direction : input;\n  capacitance : [format %.4f $capacitance];\n"
      } else {
        append text "  direction : output;\n  max_capacitance : [lindex $loads end];\n"
      }
      if {$name in {clk ring_clk}} {
        append text "  clock : true;\n  max_transition : [lindex $clock_slews end];\n"
        foreach extreme {min max} {
          append text "  timing () \{\n    timing_type : ${extreme}_clock_tree_path;\n    timing_sense : positive_unate;\n"
          foreach {group property} [list cell_rise arrival_${extreme}_rise cell_fall arrival_${extreme}_fall] {
            set values [join [grid $name $property $clock_slews {{}} {$value}]]
            append text "    $group (latency_template) {\n      values ([quoted $values]);\n    }\n"
          }
          append text "  \}\n"
        }
      } elseif {[get_property $port direction] eq "input"} {
        append text "  max_transition : [lindex $data_slews end];\n"
        set period [get_property [get_clocks $clock] period]
        foreach {check extreme offset} [list setup max $period hold min 0] {
          set tables {}
          foreach {group edge} {rise_constraint rise fall_constraint fall} {
            set lists [grid $name slack_${extreme}_$edge $clock_slews $data_slews "$offset - \$value"]
            if {[llength $lists]} {
              append tables "    $group (check_template) {\n      values ([rows $lists]);\n    }\n"
            }
          }
          if {$tables ne ""} {
            append text "  timing () {\n    related_pin : \"$clock\";\n    timing_type : ${check}_rising;\n$tables  }\n"
          }
        }
      } else {
        set tables {}
        foreach {group property} [list cell_rise arrival_${side}_rise rise_transition slew_${side}_rise \
                                       cell_fall arrival_${side}_fall fall_transition slew_${side}_fall] {
          set lists [grid $name $property $clock_slews $loads {$value}]
          if {[llength $lists]} {
            append tables "    $group (output_template) {\n      values ([rows $lists]);\n    }\n"
          }
        }
        if {$tables ne ""} {
          append text "  timing () {\n    related_pin : \"$clock\";\n    timing_type : rising_edge;\n$tables  }\n"
        }
      }
      append text "\}"
      puts $lib [join [lmap line [split $text "\n"] {string cat $indent $line}] "\n"]
    }
    if {$bus ne ""} {
      puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
  }
}
