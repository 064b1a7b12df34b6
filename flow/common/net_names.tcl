# nets named like an instance
# Verilog keeps a module's instances and nets in one namespace, and the top's
# H-tree names some of its nets after the buffers that they feed, which the
# written netlist and the SPEF cannot tell apart. Such a net takes the suffix
# _net, before extraction and before the database is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_net] ne "NULL"} {
    error "hpxl: net $name shares its name with an instance, and ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "hpxl: $renamed nets renamed apart from instances"
