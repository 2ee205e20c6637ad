# the platform gives M8 and M9 no resistance, which stops the drop analysis (PSM-0021); values from the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# insert_buffer names a new buffer and its output net from one stem and a shared counter, so a
# buffer and a net can end up with one name (scan_delay14145 in the clock tree stage), and a
# Verilog netlist with a cell and a wire of one name does not read back; such nets get a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::report "final: $renamed nets renamed apart from instances of the same name"
