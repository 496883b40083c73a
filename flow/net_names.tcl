# NET NAMES
# Verilog keeps cells and signals in one name space, so a net named like an instance stops the
# netlist's readers (Verilator, Yosys). Such a net takes a _net suffix. Route-2's tree named each
# stem net like its stem buffer; flow/clock_tree.tcl has named them apart since.
set names_block [ord::get_db_block]
set names_renamed 0
foreach names_net [$names_block getNets] {
  set names_name [$names_net getName]
  if {[$names_block findInst $names_name] eq "NULL"} continue
  set names_new ${names_name}_net
  while {[$names_block findNet $names_new] ne "NULL"} { append names_new _x }
  $names_net rename $names_new
  incr names_renamed
}
utl::info FLW 963 "Net names: $names_renamed nets renamed apart from instances."
