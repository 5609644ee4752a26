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

# Read a whole file
proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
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

# Read the early and late insertion of a clock edge at a register clock pin
# The insertion counts from the edge at the clock pin, in ps.
proc edge_arrival {name clock mark corner} {
  set clock_object [get_clocks $clock]
  set edge_time [sta::time_sta_ui [lindex [$clock_object waveform] [expr {$mark eq "^" ? 0 : 1}]]]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> line_clock edge rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$line_clock ne $clock || $edge ne $mark} {
      continue
    }
    foreach early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
      if {$early ne "---" && $late ne "---"} {
        return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
      }
    }
  }
  give_up "no arrival of $clock $mark at $name at $corner"
}

# Link a wrapper that holds the level's timing view as one cell
# The wrapper takes the ports of the routed netlist under their own names.
proc link_wrapper {module instance} {
  global views checks level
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
  set wrapper $checks/$module.v
  set output [open $wrapper w]
  puts $output "module $module ([join $ports {, }]);"
  puts $output [string trim $declarations]
  puts $output "$level $instance ([join [lmap name $ports {format ".%s(%s)" $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design $module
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

# Write the hand-off constraints of one mode
# A chip that reads the level as a cell sees no register inside it, so the
# budgets are read before the clocks are propagated, which makes them count
# from the clock pins. They are read again as the sign-off reads them, against
# a register at the mean clock arrival, and the two files may differ in the
# reference pins alone.
if {$step eq "sdc"} {
  set mode $::env(MODE)
  set sdc constraints/$level.$mode.sdc
  read_db $build/final.odb
  read_spef $build/final.spef

  # Read the budgets against the clock pins
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set at_pins $checks/$level.$mode.at_pins.sdc
  write_sdc $at_pins

  # Read them again as the sign-off reads them
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set at_registers $checks/$level.$mode.signoff.sdc
  write_sdc $at_registers

  # Compare the two and collect the ports that counted from a register
  set pin_lines [split [read_file $at_pins] \n]
  set register_lines [split [read_file $at_registers] \n]
  if {[llength $pin_lines] != [llength $register_lines]} {
    give_up "$at_pins has [llength $pin_lines] lines and $at_registers [llength $register_lines]"
  }
  set reference_pins {}
  set reference {-reference_pin \[get_pins \{[^\}]*\}\] }
  set referenced {}
  set differences 0
  foreach pin_line $pin_lines register_line $register_lines {
    if {![regsub -- $reference $register_line {} stripped]} {
      incr differences [expr {$pin_line ne $register_line}]
      continue
    }
    if {$stripped ne $pin_line} {
      incr differences
      continue
    }
    if {![regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $stripped -> direction clock names]
        || ![regexp {\[get_pins \{([^\}]+)\}\]} $register_line -> reference_pin]} {
      give_up "unparsed budget in $at_registers: $register_line"
    }
    dict set reference_pins $clock $reference_pin
    foreach name $names {
      dict set referenced $clock $direction $name 1
    }
  }
  if {$differences} {
    give_up "$at_pins and $at_registers differ in $differences lines besides the reference pins"
  }

  # Measure the insertion to the port registers
  # A register's insertion is the arrival of its active clock edge, midway
  # between early and late, less the time of that edge. SRAMs and partitions
  # are no sinks of the tree, so they are counted apart.
  set insertion {}
  set report [open $checks/$level.$mode.insertion.txt w]
  puts $report [format "%-9s %6s %9s %6s %6s %s" clock ports registers macros corner "mean, min, max ps; sign-off reference early, late ps"]
  dict for {clock directions} $referenced {
    set clock_object [get_clocks $clock]
    set active {}
    foreach mark {^ v} option {-rise_clock -fall_clock} {
      foreach pin [all_registers $option $clock_object -edge_triggered -clock_pins] {
        dict set active [get_full_name $pin] $mark
      }
    }

    # Find the registers behind the ports
    set registers {}
    set macros {}
    set ports {}
    if {[dict exists $directions input]} {
      set ports [dict keys [dict get $directions input]]
      foreach data [get_fanout -flat -from [get_ports $ports] -endpoints_only] {
        if {[string match "*_p_Port" $data]} {
          continue
        }
        set cell [get_property $data instance]
        if {[get_property $cell is_macro]} {
          dict set macros [get_full_name $cell] 1
          continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
          dict set registers [get_full_name $pin] 1
        }
      }
    }
    if {[dict exists $directions output]} {
      set outputs [dict keys [dict get $directions output]]
      lappend ports {*}$outputs
      foreach start [get_fanin -flat -to [get_ports $outputs] -startpoints_only] {
        if {[string match "*_p_Port" $start]} {
          continue
        }
        set cell [get_property $start instance]
        if {[get_property $cell is_macro]} {
          dict set macros [get_full_name $cell] 1
          continue
        }
        dict set registers [get_full_name $start] 1
      }
    }

    # Read each register's arrival at every corner
    set times {}
    foreach name [dict keys $registers] {
      if {![dict exists $active $name]} {
        continue
      }
      foreach each $corners {
        lassign [edge_arrival $name $clock [dict get $active $name] $each] early late
        dict lappend times $each [expr {($early + $late) / 2}]
      }
    }
    set counted [expr {[dict size $times] ? [llength [dict get $times [lindex $corners 0]]] : 0}]
    foreach each $corners {
      if {$counted} {
        set values [dict get $times $each]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set insertion $clock $each $mean
        set detail [format "%.1f, %.1f, %.1f" $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      } else {
        set detail "no register at this level"
      }
      lassign [edge_arrival [dict get $reference_pins $clock] $clock ^ $each] early late
      append detail [format "; sign-off reference %.1f, %.1f" $early $late]
      puts $report [format "%-9s %6d %9d %6d %6s %s" $clock [llength $ports] $counted [dict size $macros] $each $detail]
    }
    dict set port_names $clock [lsort -dictionary -unique [lmap name $ports {regsub -all {\[[0-9]+\]} $name {[*]}}]]
  }
  close $report
  puts [read_file $checks/$level.$mode.insertion.txt]

  # Write the file with the insertion above the constraints
  # The current design, the derates of library cells inside the level and the
  # library of each corner's port driver would name nothing where the level is
  # one cell at one corner. The inner cells' derates are in the timing view's
  # checks already.
  set handoff $views/$level.$mode.sdc
  set output [open $handoff.new w]
  set commit [expr {[info exists ::env(LAYOUT_COMMIT)] ? $::env(LAYOUT_COMMIT) : "unknown"}]
  puts $output "# $level, $mode mode, for the level read as a cell"
  puts $output "# Written by flow/views.tcl from the routed layout of $commit."
  puts $output "#"
  puts $output "# Every budget counts from the clock pin that its -clock names. The"
  puts $output "# sign-off timed the level with the budgets of the ports below counted from"
  puts $output "# the mean clock arrival at their registers, which is the edge at the pin"
  puts $output "# plus the insertion. To place a budget as the sign-off timed it, add the"
  puts $output "# insertion to an input delay and subtract it from an output delay. Every"
  puts $output "# other budget, the lane windows among them, was timed against the pin."
  puts $output "#"
  puts $output [format "# %-9s[string repeat { %9s} [llength $corners]]" clock {*}[lmap each $corners {format %s_ps $each}]]
  dict for {clock names} $port_names {
    set row [format "# %-9s" $clock]
    foreach each $corners {
      if {[dict exists $insertion $clock $each]} {
        append row [format " %9.1f" [dict get $insertion $clock $each]]
      } else {
        append row [format " %9s" -]
      }
    }
    puts $output $row
  }
  dict for {clock names} $port_names {
    puts $output "#"
    set line "# $clock:"
    foreach name $names {
      if {[string length "$line $name"] > 78} {
        puts $output $line
        set line "#  "
      }
      append line " " $name
    }
    puts $output $line
  }
  puts $output "#"
  set dropped 0
  foreach line $pin_lines {
    if {[regexp {^current_design } $line] || [regexp {^set_timing_derate .*get_lib_cells} $line]} {
      incr dropped
      continue
    }
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $output $line
  }
  close $output
  file rename -force $handoff.new $handoff
  puts "views: wrote $handoff, $dropped lines left out"
  exit 0
}

# Read the hand-off constraints with the level as one cell
# The session holds the standard cells, the level's LEF and timing view and a
# wrapper, as a chip would, so a name inside the level matches nothing. Every
# warning of the reading fails, and so does every gap that check_setup finds.
if {$step eq "cell"} {
  set mode $::env(MODE)
  set sdc [expr {[info exists ::env(CELL_SDC)] ? $::env(CELL_SDC) : "$views/$level.$mode.sdc"}]
  set report_name $checks/[file rootname [file tail $sdc]].cell.txt
  file delete $report_name
  if {![file readable $sdc]} {
    give_up "no file $sdc"
  }
  link_wrapper ${level}_cell u_$level
  set report [open $report_name.new w]
  puts $report "$sdc read with $level as one cell at $corner"
  set failures 0

  # Look for objects inside the level
  set inner 0
  foreach line [split [read_file $sdc] \n] {
    if {![string match "#*" $line] && [regexp {get_pins|get_cells|get_nets|get_lib_cells|-reference_pin} $line]} {
      incr inner
    }
  }
  puts $report "lines naming an object inside the level: $inner"
  incr failures [expr {$inner > 0}]

  # Read the file and keep its messages
  set sdc_log ""
  set read_failed [catch {with_output_to_variable sdc_log {read_sdc $sdc}} message]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR).*$} $sdc_log]
  if {$read_failed} {
    lappend warnings $message
  }
  puts $report "warnings while reading: [llength $warnings]"
  foreach warning $warnings {
    puts $report "  $warning"
  }
  incr failures [expr {[llength $warnings] > 0}]

  # Time once before the check
  # The first timing notes the case values on pins that the view leaves free
  # (scan_mode, and the lanes in shift). That is known of the view, so these
  # messages are listed apart.
  set gaps ""
  if {!$read_failed} {
    with_output_to_variable first_timing {report_wns}
    foreach line [regexp -all -inline -line {^\[WARNING.*$} $first_timing] {
      puts $report "note of the first timing: $line"
    }

    # Check the constraints for gaps
    with_output_to_variable gaps {check_setup -verbose}
  }
  set gap_lines [lsearch -all -inline -not [split [string trim $gaps] \n] {}]
  if {$read_failed} {
    puts $report "check_setup: not run"
  } else {
    puts $report "check_setup: [expr {[llength $gap_lines] ? "[llength $gap_lines] lines" : "clean"}]"
  }
  foreach line $gap_lines {
    puts $report "  $line"
  }
  incr failures [expr {$read_failed || [llength $gap_lines] > 0}]

  # Count what the constraints time through the cell
  if {!$read_failed} {
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    puts $report "clocks: [join $clocks {, }]"
    foreach direction {input output} {
      set ports [get_ports -filter "direction == $direction"]
      puts $report "${direction}s: [llength $ports]"
    }
  }
  close $report
  puts [read_file $report_name.new]
  if {$failures} {
    file rename -force $report_name.new $report_name.failed
    give_up "$sdc does not read cleanly with $level as a cell"
  }
  file rename -force $report_name.new $report_name
  puts "views: $sdc reads cleanly with $level as a cell"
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
  link_wrapper ${level}_model u_model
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
