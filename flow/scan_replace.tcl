source [file join [file dirname [info script]] common.tcl]
load_stage floorplan

# every plain flop becomes its scan twin, shift enable on scan_en; the scan inputs
# are joined when the chains are stitched after the first placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set plain {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[scan_twin $name] ne ""} {
    lappend plain $inst
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential]} {
    lappend kept "[$inst getName] ($name)"
  }
}

# the twin has two more pins, so the flop is made anew under its own name
foreach inst $plain {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
}
set swapped [llength $plain]
puts "swapped $swapped flops to their scan twins"
foreach flop $kept { puts "not on a chain: $flop" }
save_stage scan
