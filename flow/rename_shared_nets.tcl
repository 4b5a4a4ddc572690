# Rename the nets that share a cell's name in a stage's database, in place
# insert_buffer with -buffer_name and -net_name of one prefix gives a new cell and its new net the
# same name, and sign-off's extraction then finds no parasitics on such nets (467 of them after
# the top's port hold delay cells of the route stage). The final stage renames them as well.
# Use: env STAGE_DB=<database> openroad flow/rename_shared_nets.tcl

set database $::env(STAGE_DB)
read_db $database
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared a cell's name in $database"
if {$renamed > 0} {
  write_db $database
}
