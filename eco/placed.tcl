# ECO layout as a placed database, without fill and signal wires, for the
# checks that the 1.0 flow runs on its placed database
read_db $::env(ECO_FINAL)
remove_fillers
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_db $::env(ECO_PLACED)
