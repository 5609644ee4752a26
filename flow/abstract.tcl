# Partition views for the top

source flow/open.tcl
set ::clock_tree_built 1
load_stage final

# Write the outline, pins and blockages
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# Draw each supply strap as one shape per mesh cell
# The partition's current rises to each M6 strap through the M5 straps of its
# own mesh, one every 5.4 um. Each M6 strap is therefore given as abutting
# segments, one around each M5 strap of its net, so that an analysis which
# feeds a block's current at its pin shapes feeds it where the mesh delivers
# it, not only at the middle of each strap. The metal is the same.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    set centers {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
          lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
    set mesh($net) [lsort -real -unique $centers]
    if {[llength $mesh($net)] < 2} {
      error "abstract: $net has [llength $mesh($net)] M5 straps"
    }
  }

  set file [open $build/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set out {}
  set pin ""
  set layer ""
  set split 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*LAYER (\S+)} $line -> name]} {
      set layer $name
    }
    if {$pin in {VDD VSS} && $layer eq "M6" &&
        [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set bounds [list $x1]
      set centers $mesh($pin)
      for {set index 1} {$index < [llength $centers]} {incr index} {
        set cut [expr {([lindex $centers $index-1] + [lindex $centers $index]) / 2.0}]
        if {$cut > $x1 && $cut < $x2} {
          lappend bounds [format %.3f $cut]
        }
      }
      lappend bounds $x2
      for {set index 1} {$index < [llength $bounds]} {incr index} {
        lappend out "${indent}RECT [lindex $bounds $index-1] $y1 [lindex $bounds $index] $y2 ;"
        incr split
      }
      continue
    }
    lappend out $line
  }
  set file [open $build/$level.lef w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "abstract: supply straps drawn as $split segments"
}

# Write the timing view of this corner
# The constraints are read again without port drivers, so the model's arcs
# start at the pins.
set ::env(TIMING_VIEW) 1
read_sdc $::env(SDC)

# Keep the scan outputs' arcs in the view
# scan_mode holds the gates in front of the scan outputs shut in functional
# mode. Left free here, the view keeps each chain's end, so that the top can
# time its scan outputs behind the partitions in both modes.
unset_case_analysis [get_ports scan_mode]
read_spef $build/final.spef
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
