# Lane with one open supply pin

read_db $::env(DB_FILE)
set block [ord::get_db_block]

# Disconnect the ground pin of the first flop
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  [$inst findITerm VSS] disconnect
  puts "case: [$inst getName]/VSS disconnected"
  break
}

write_db $::env(CASE_DB)
