# Hand-off views

source flow/open.tcl
set views $::env(VIEWS_DIR)
set step $::env(VIEW_STEP)
set checks $views/check
file mkdir $views $checks

proc give_up {detail} {
  puts "views: FAIL ($detail)"
  exit 1
}

# Arcs compared between the layout and its timing view
# Each input reaches its first registers and each output leaves a register.
set arc_inputs(urt_port) {rx_ctl {rx_data[0]} rb_req po_ready}
set arc_outputs(urt_port) {po_valid rb_ack}
set arc_inputs(urt_quad) {rx_ctl0 {rx_data0[0]} fs_ready s_axi_awvalid}
set arc_outputs(urt_quad) {fs_valid s_axi_rvalid}

# Measure the arcs of the loaded design in ps
# An input arc is the setup or hold time at the pin against the clock pin,
# taken as the worst over its capture registers. An output arc is the arrival
# at the pin after the launching clock edge.
proc measure_arcs {inputs outputs} {
  set arcs {}
  foreach port $inputs {
    foreach delay {max min} {
      foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 200 -endpoint_path_count 8] {
        set role [$path check_role]
        if {$role ni {setup hold}} {
          continue
        }
        set edge [$path target_clk_edge]
        set key [list $port [get_name [$edge clock]] [$edge transition] $role]
        set data [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]
        set latency [expr {[$path target_clk_arrival] - [$path target_clk_time]}]
        if {$role eq "setup"} {
          set arc [expr {$data + [$path margin] - $latency}]
        } else {
          set arc [expr {[$path margin] + $latency - $data}]
        }
        set arc [sta::time_sta_ui $arc]
        if {![dict exists $arcs $key] || $arc > [dict get $arcs $key]} {
          dict set arcs $key $arc
        }
      }
    }
  }
  foreach port $outputs {
    foreach delay {max min} {
      foreach path [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 200 -endpoint_path_count 8] {
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[lindex [$path points] 0] tag] -> clock mark]} {
          give_up "no launching clock in the path to $port"
        }
        set transition [expr {$mark eq "^" ? "rise" : "fall"}]
        set arc [sta::time_sta_ui [expr {[$path data_arrival_time] - [[sta::find_clock $clock] time $transition]}]]
        set key [list $port $clock $mark "clock-to-output $delay"]
        if {![dict exists $arcs $key] || ($delay eq "max" ? $arc > [dict get $arcs $key] : $arc < [dict get $arcs $key])} {
          dict set arcs $key $arc
        }
      }
    }
  }
  return $arcs
}

# Read the timing view's constraints
# The model's arcs must start at the pins, so the port drivers are dropped,
# also in the top's constraints, which set them in every case. scan_mode is
# left free as in the partition's view for the top, so that the scan outputs
# keep their arcs.
proc read_view_constraints {sdc} {
  set ::env(TIMING_VIEW) 1
  rename set_driving_cell set_driving_cell_dropped
  proc set_driving_cell {args} {
    incr ::drivers_dropped
  }
  set ::drivers_dropped 0
  read_sdc $sdc
  rename set_driving_cell {}
  rename set_driving_cell_dropped set_driving_cell
  unset_case_analysis [get_ports scan_mode]
  set_propagated_clock [all_clocks]
  puts "views: $sdc read with $::drivers_dropped port drivers dropped"
}

# Load the routed layout with its wires
proc load_layout {} {
  global build
  set ::clock_tree_built 1
  read_db $build/final.odb
  read_spef $build/final.spef
}

# Write the abstract and check it against the layout
# The partition's abstract for the top may cut its supply straps into pieces
# for the IR analysis, so the hand-off writes its own. The supply pins must be
# the layout's own pin shapes, and every routing obstruction of the layout
# (at the top, the notch on M1 to M9) must be covered on its layer.
if {$step eq "lef"} {
  load_layout
  set lef $views/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Read the pins and obstructions back
  set lef_file [open $lef]
  set section {}
  set layer {}
  set shapes {}
  while {[gets $lef_file line] >= 0} {
    set words [string trim [string map {; {}} $line]]
    switch -glob -- $words {
      "PIN *" { set section [lindex $words 1] }
      "OBS" { set section OBS }
      "END" { if {$section eq "OBS"} { set section {} } }
      "END *" { if {[lindex $words 1] eq $section} { set section {} } }
      "LAYER *" { set layer [lindex $words 1] }
      "RECT *" {
        if {$section ne ""} {
          dict lappend shapes $section $layer [lmap value [lrange $words 1 4] {expr {round($value * 1000)}}]
        }
      }
    }
  }
  close $lef_file

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $checks/$level.lef.txt w]
  set failures 0

  # Compare the supply pins with the layout's
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      give_up "no $net pin in the layout"
    }
    set drawn {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend drawn [list [[$box getTechLayer] getName] \
          [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * 1000 / $dbu}}]]
      }
    }
    set written {}
    if {[dict exists $shapes $net]} {
      foreach {shape_layer box} [dict get $shapes $net] {
        lappend written [list $shape_layer $box]
      }
    }
    set layers [lsort -unique [lmap shape $drawn {lindex $shape 0}]]
    set same [expr {[llength $drawn] && [lsort $drawn] eq [lsort $written]}]
    puts $report "supply $net: [llength $written] shapes in the LEF, [llength $drawn] drawn on $layers, [expr {$same ? "same" : "DIFFERENT"}]"
    incr failures [expr {!$same}]
  }

  # Cover each routing obstruction
  set covered_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set obstruction_layer [[$box getTechLayer] getName]
    set want [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * 1000 / $dbu}}]
    set covered 0
    if {[dict exists $shapes OBS]} {
      foreach {shape_layer rect} [dict get $shapes OBS] {
        lassign $rect x0 y0 x1 y1
        lassign $want w0 v0 w1 v1
        if {$shape_layer eq $obstruction_layer && $x0 <= $w0 && $y0 <= $v0 && $x1 >= $w1 && $y1 >= $v1} {
          set covered 1
          break
        }
      }
    }
    set microns [lmap value $want {format %.3f [expr {$value / 1000.0}]}]
    puts $report "obstruction $obstruction_layer ($microns): [expr {$covered ? "covered" : "MISSING"}]"
    dict lappend covered_layers $microns $obstruction_layer
    incr failures [expr {!$covered}]
  }
  dict for {box layers} $covered_layers {
    puts $report "obstructed area ($box) on [join [lsort -dictionary $layers] {, }]"
  }

  # List the signal pins by edge, in order along it
  # South and north run west to east, west and east run south to north.
  set width [expr {[[$block getDieArea] xMax] * 1000 / $dbu}]
  set height [expr {[[$block getDieArea] yMax] * 1000 / $dbu}]
  set edges {}
  dict for {name shape} $shapes {
    if {$name in {VDD VSS OBS}} {
      continue
    }
    lassign $shape pin_layer rect
    lassign $rect x0 y0 x1 y1
    if {$y0 <= 0} {
      set edge south
      set along $x0
    } elseif {$y1 >= $height} {
      set edge north
      set along $x0
    } elseif {$x0 <= 0} {
      set edge west
      set along $y0
    } elseif {$x1 >= $width} {
      set edge east
      set along $y0
    } else {
      give_up "pin $name is not on an edge of $lef"
    }
    dict lappend edges $edge [list $along $name $pin_layer [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]]
  }
  set listing [open $views/$level.pins.txt w]
  puts $listing "# Signal pins of $level by edge, written from $level.lef by flow/views.tcl"
  puts $listing [format "%-6s %5s %-24s %-5s %10s %10s" edge order pin layer x_um y_um]
  foreach edge {south west north east} {
    if {![dict exists $edges $edge]} {
      continue
    }
    set order 0
    foreach pin [lsort -real -index 0 [dict get $edges $edge]] {
      lassign $pin along name pin_layer x y
      puts $listing [format "%-6s %5d %-24s %-5s %10.3f %10.3f" $edge [incr order] $name $pin_layer $x $y]
    }
    puts $report "$edge edge: $order pins"
  }
  close $listing

  # Count the signal pins
  set signal_pins [llength [lsearch -all -inline -not -regexp [dict keys $shapes] {^(VDD|VSS|OBS)$}]]
  set ports [expr {[llength [$block getBTerms]] - 2}]
  puts $report "signal pins: $signal_pins in the LEF, $ports in the layout"
  incr failures [expr {$signal_pins != $ports}]
  close $report
  puts [exec cat $checks/$level.lef.txt]
  if {$failures} {
    give_up "$lef differs from the layout in $failures places"
  }
  puts "views: wrote $lef"
  exit 0
}

# Write the constraints of one mode as the level is timed
if {$step eq "sdc"} {
  load_layout
  set mode $::env(MODE)
  read_sdc constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/$level.$mode.sdc
  puts "views: wrote $views/$level.$mode.sdc"
  exit 0
}

# Write the timing view of one corner and measure the layout's arcs
if {$step eq "liberty"} {
  load_layout
  read_view_constraints constraints/$level.func.sdc
  write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

  # Keep the constraints that the model was made with
  set written $checks/${level}_$corner.timing_view.sdc
  write_sdc $written
  if {![catch {exec grep -c set_driving_cell $written}]} {
    give_up "$written still sets port drivers"
  }

  set arcs [measure_arcs $arc_inputs($level) $arc_outputs($level)]
  set listing [open $checks/${level}_$corner.layout_arcs.txt w]
  dict for {key arc} $arcs {
    puts $listing [list $key $arc]
  }
  close $listing
  puts "views: wrote $views/${level}_$corner.lib with [dict size $arcs] arcs measured on the layout"
  exit 0
}

# Time the same arcs through the timing view
# A wrapper with the level's own ports holds one instance of the model, so
# that the level's constraints apply unchanged.
if {$step eq "model"} {
  set netlist [open $views/$level.v]
  set header {}
  while {[gets $netlist line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    if {[string match "*);*" $header] && [string trim $line] eq ""} {
      break
    }
    append header $line \n
  }
  close $netlist
  if {![regexp {^module\s+\S+\s*\(([^)]*)\);(.*)$} [string trim $header] -> port_list declarations]} {
    give_up "no module header in $views/$level.v"
  }
  set ports [lmap name [split $port_list ,] {string trim $name}]
  set wrapper $checks/${level}_model.v
  set output [open $wrapper w]
  puts $output "module ${level}_model ([join $ports {, }]);"
  puts $output [string trim $declarations]
  puts $output "$level u_model ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design ${level}_model
  read_view_constraints constraints/$level.func.sdc
  set arcs [measure_arcs $arc_inputs($level) $arc_outputs($level)]

  # Set the model's arcs beside the layout's
  set layout_file $checks/${level}_$corner.layout_arcs.txt
  if {![file readable $layout_file]} {
    give_up "no layout arcs in $layout_file"
  }
  set layout_arcs {}
  foreach line [split [string trim [exec cat $layout_file]] \n] {
    dict set layout_arcs {*}$line
  }
  set table [open $checks/${level}_$corner.arcs.txt w]
  puts $table [format "%-44s %10s %10s %10s" "arc at $corner" layout_ps model_ps model-layout]
  set compared 0
  foreach key [lsort -unique [concat [dict keys $layout_arcs] [dict keys $arcs]]] {
    set name [join $key " "]
    set layout [expr {[dict exists $layout_arcs $key] ? [dict get $layout_arcs $key] : ""}]
    set model [expr {[dict exists $arcs $key] ? [dict get $arcs $key] : ""}]
    if {$layout ne "" && $model ne ""} {
      puts $table [format "%-44s %10.1f %10.1f %10.1f" $name $layout $model [expr {$model - $layout}]]
      incr compared
    } else {
      puts $table [format "%-44s %10s %10s %10s" $name \
        [expr {$layout eq "" ? "none" : [format %.1f $layout]}] [expr {$model eq "" ? "none" : [format %.1f $model]}] -]
    }
  }
  close $table
  puts [exec cat $checks/${level}_$corner.arcs.txt]
  if {!$compared} {
    give_up "no arc of $level at $corner found in both the layout and the model"
  }
  exit 0
}

give_up "unknown step $step"
