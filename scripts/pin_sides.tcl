set level $::env(LEVEL)

# groups of ports by edge, and groups that must run north to south in order
set targets {
  rfc_top {
    west {core0 core0_* core1 core1_* core2 core2_* core3 core3_*}
    east {axi axi_* ahb ahb_*}
    order {core0 core1 core2 core3}
  }
  rfc_xbar {
    west {core0 core0_* core1 core1_* core2 core2_* core3 core3_*}
    east {bank1 bank1_* bank2 bank2_*}
    north {bank0 bank0_*}
    south {bank3 bank3_*}
    order {core0 core1 core2 core3}
  }
  rfc_bank {
    west {lookup lookup_* response rsp_*}
    east {miss miss_* fill fill_* flush flush_* quota quota* occupancy occupancy*}
    order {}
  }
}
set target [dict get $targets $level]

# groups on the north and south edges reach the banks west of the column through the channel at
# the die's west edge, so they keep within a channel's width of the west end
set end_window 12.0

foreach lef $::env(LEF_FILES) { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set faults {}
puts "pins of $level in $::env(DEF)"

# edge of every port
set groups {}
foreach side {west east north south} {
  if {![dict exists $target $side]} continue
  foreach {group pattern} [dict get $target $side] { dict set groups $group [dict create side $side pattern $pattern] }
}
set found {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set group ""
  dict for {candidate fields} $groups {
    if {$group eq "" && [string match [dict get $fields pattern] $name]} { set group $candidate }
  }
  if {$group eq ""} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend faults "port $name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  dict lappend found $group [list $name $edge [expr {double([$box yMin] + [$box yMax]) / 2 / $unit}]]
  if {$edge in {north south} && [dict get $groups $group side] eq $edge} {
    set reach [expr {double([$box xMax] - [$die xMin]) / $unit}]
    if {$reach > $end_window} { lappend faults [format "port %s lies %.2f um from the west end of the %s edge" $name $reach $edge] }
  }
}

puts [format "%-10s %-5s %5s %5s %5s %6s %6s %6s %9s %9s" group side pins west east north south inside "low um" "high um"]
set spans {}
dict for {group fields} $groups {
  if {![dict exists $found $group]} {
    lappend faults "no port of group $group"
    continue
  }
  set counts [dict create west 0 east 0 north 0 south 0 inside 0]
  set heights {}
  foreach item [dict get $found $group] {
    lassign $item name edge height
    dict incr counts $edge
    lappend heights $height
    if {$edge ne [dict get $fields side]} { lappend faults "port $name is on the $edge edge, not the [dict get $fields side]" }
  }
  set low [tcl::mathfunc::min {*}$heights]
  set high [tcl::mathfunc::max {*}$heights]
  dict set spans $group [list $low $high]
  puts [format "%-10s %-5s %5d %5d %5d %6d %6d %6d %9.2f %9.2f" $group [dict get $fields side] [llength $heights] \
    [dict get $counts west] [dict get $counts east] [dict get $counts north] [dict get $counts south] [dict get $counts inside] $low $high]
}

# order north to south: every pin of a group lies south of every pin of the group before
set order [dict get $target order]
for {set index 1} {$index < [llength $order]} {incr index} {
  set north [lindex $order [expr {$index - 1}]]
  set south [lindex $order $index]
  if {![dict exists $spans $north] || ![dict exists $spans $south]} continue
  set gap [expr {[lindex [dict get $spans $north] 0] - [lindex [dict get $spans $south] 1]}]
  puts [format "%s above %s by %.2f um" $north $south $gap]
  if {$gap <= 0} { lappend faults [format "%s reaches %.2f um above the lowest pin of %s" $south [expr {-$gap}] $north] }
}

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "$level: [llength $faults] faults in pin sides and order" }
puts "$level: pin sides and order as specified"
