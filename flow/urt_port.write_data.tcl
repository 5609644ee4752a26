# Fragment buffer write data

# Drive each row of banks from its own buffer
# Every bit of the write data reaches the same pin of all four banks, whose
# two rows stand 85 um apart. One buffer for each row, beside the pins of its
# inner bank, keeps each net to one row and its two pins, so the transition
# limit holds there without a chain of repair buffers.
set block [ord::get_db_block]
set row_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set row_banks {{0 2} {1 3}}
set bank_names {}
foreach index {0 1 2 3} {
  set bank [$block findInst "u_frag_buffer.g_bank\\\[$index\\\].u_sram.u_macro"]
  if {$bank eq "NULL"} {
    error "write data: no fragment buffer bank $index"
  }
  lappend bank_names [$bank getName]
}
set buffers 0
for {set bit 0} {$bit < 128} {incr bit} {
  foreach row $row_banks {
    set loads {}
    foreach index $row {
      lappend loads [get_pins "[lindex $bank_names $index]/wd_in\[$bit\]"]
    }
    insert_buffer -buffer_cell [$row_master getName] -load_pins $loads \
      -buffer_name frag_write_data -net_name frag_write_data
    set inner [$block findITerm "[lindex $bank_names [lindex $row 1]]/wd_in\[$bit\]"]
    set driver ""
    foreach term [[$inner getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set pin [$inner getBBox]
    $driver setLocation [expr {[$pin xMax] + 1000}] [$pin yMin]
    $driver setPlacementStatus PLACED
    incr buffers
  }
}
puts "write data: $buffers row buffers placed beside the fragment buffer's inner banks"
