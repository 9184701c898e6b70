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
  # the model's SDC leaves out the port driver, which write_timing_model would count into every arc
  set ::clock_tree_built 1
  set source [open constraints/pfr_func.sdc]
  set model_sdc [open $views/pfr_top_model_$corner.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $model_sdc $line
    }
  }
  close $source
  close $model_sdc
  read_sdc $views/pfr_top_model_$corner.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/6_final.spef
  write_timing_model -library_name pfr_top_$corner $views/pfr_top.model.lib

  # write_timing_model gives the area of the cells alone, without its semicolon, and makes VDD and VSS
  # signal inputs. The model takes the die area and supply pins.
  set source [open $views/pfr_top.model.lib]
  set model [read $source]
  close $source
  set die [[ord::get_db_block] getDieArea]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set area [format "%.3f" [expr {[$die dx] * [$die dy] / $dbu / $dbu}]]
  set edits [list \
    {area : [0-9.]+ *\n} "area : $area ;\n" \
    {(nom_voltage +: ([0-9.]+);\n)} "\\1  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);\n" \
    {pin\("VDD"\) \{\n[^\}]*\}} "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
    {pin\("VSS"\) \{\n[^\}]*\}} "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }"]
  foreach {pattern replacement} $edits {
    if {[regsub $pattern $model $replacement model] != 1} {
      error "model of $corner: no single match of $pattern"
    }
  }
  set lib [open $views/pfr_top_$corner.lib w]
  puts -nonewline $lib $model
  close $lib
  file delete $views/pfr_top.model.lib
}
