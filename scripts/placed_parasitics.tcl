foreach lib $::env(LIB_SLOW) { read_liberty $lib }
if {[info exists ::env(BLOCK_LIBS)]} {
  foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}
read_db $::env(DATABASE)
source $::env(RC_FILE)

# wires estimated from the placement stand in for extraction until the level is routed
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimated parasitics of [[ord::get_db_block] getName]: $::env(SPEF)"
