set step 5.0
if {[info exists ::env(CUT_STEP)]} { set step $::env(CUT_STEP) }

if {[info exists ::env(DEF)]} {
  foreach lef $::env(LEF_FILES) { read_lef $lef }
  read_def $::env(DEF)
} else {
  read_db $::env(ODB)
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set low [expr {double([$core yMin]) / $unit}]
set high [expr {double([$core yMax]) / $unit}]

# vertical extent of every signal net, from its cell pins and ports
set spans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set ys {}
  foreach iterm [$net getITerms] {
    lappend ys [[[$iterm getInst] getBBox] yCenter]
  }
  foreach bterm [$net getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins]} { lappend ys [[[lindex $pins 0] getBBox] yCenter] }
  }
  if {[llength $ys] < 2} continue
  lappend spans [list [expr {double([tcl::mathfunc::min {*}$ys]) / $unit}] [expr {double([tcl::mathfunc::max {*}$ys]) / $unit}]]
}

# mean height of each pin group, cores and banks
set groups {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(core|bank)([0-3])_} [$bterm getName] -> kind index]} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} continue
  dict lappend groups $kind$index [expr {double([[[lindex $pins 0] getBBox] yCenter]) / $unit}]
}
set centre {}
dict for {group ys} $groups {
  dict set centre $group [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# least wires that a cut must carry, from the data flow between the groups on its two sides.
# Each bank's 264-bit queue head feeds the response multiplexer of every core, and each core's
# 29-bit request feeds the arbiter of every bank (32 bits towards the bank). A multiplexer can
# stand on either side, so a side sends the smaller of its inputs and the other side's outputs.
# Every core and bank pair adds its request, grant, queue request and queue grant.
proc bound {cut} {
  global centre
  foreach side {below above} { dict set cores $side 0; dict set banks $side 0 }
  dict for {group y} $centre {
    set side [expr {$y < $cut ? "below" : "above"}]
    if {[string match core* $group]} { dict incr cores $side } else { dict incr banks $side }
  }
  set wires 0
  foreach {near far} {below above above below} {
    set bank_count [dict get $banks $near]
    set core_count [dict get $cores $far]
    if {!$bank_count || !$core_count} continue
    incr wires [expr {264 * min($bank_count, $core_count) + min(29 * $core_count, 32 * $bank_count) + 4 * $bank_count * $core_count}]
  }
  return $wires
}

puts [format "nets crossing each horizontal cut, %s, core from %.2f to %.2f um" [$block getName] $low $high]
dict for {group y} $centre { puts [format "group %-6s at y %7.2f um" $group $y] }
puts [format "%9s %8s %12s" "cut um" nets "data flow"]
set worst 0
set worst_y 0.0
for {set cut [expr {$low + $step}]} {$cut < $high} {set cut [expr {$cut + $step}]} {
  set count 0
  foreach span $spans {
    if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} { incr count }
  }
  if {$count > $worst} { set worst $count; set worst_y $cut }
  puts [format "%9.2f %8d %12d" $cut $count [bound $cut]]
}
puts [format "most nets: %d at y %.2f um" $worst $worst_y]
