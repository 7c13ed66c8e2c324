# NETLIST NAMES
# The clock tree scripts name each buffer and the net it drives alike, and
# Yosys refuses a netlist in which a cell and a wire share a name. Such a
# net is renamed with the suffix _net before the final views are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    utl::error FLW 1148 "top final: port net $name has the name of a cell"
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 1149 "top final: ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
utl::info FLW 1147 "top final: $renamed nets renamed apart from the cell of the same name"
