# Verilog keeps instances and nets in one namespace, so an instance that bears a net's name
# is renamed before the final database and netlists are written. The clock-tree step names its
# buffers' nets apart from the buffers, so this guards only against names that the tools give.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename "${name}_cell"
    incr renamed
  }
}
puts "finish: $renamed instances renamed apart from nets of the same name"
