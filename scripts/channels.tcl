set limit 12.0

foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set faults {}
puts "channels between partitions in $::env(DEF)"

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(PARTITIONS)} { lappend partitions $inst }
}
if {[llength $partitions] < 2} { error "[llength $partitions] partitions placed, so no channel can be measured" }

# a channel lies between two partitions that face each other with no third one between them
proc between {low high axis} {
  foreach inst $::partitions {
    set box [$inst getBBox]
    if {$axis eq "x" && [$box xMin] >= $low && [$box xMax] <= $high} { return 1 }
    if {$axis eq "y" && [$box yMin] >= $low && [$box yMax] <= $high} { return 1 }
  }
  return 0
}
puts [format "%-14s %-14s %-11s %9s %9s" from to direction "width um" "facing um"]
set widest 0.0
set count 0
foreach a $partitions {
  foreach b $partitions {
    if {$a eq $b} continue
    set first [$a getBBox]
    set second [$b getBBox]
    set facing_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    set facing_x [expr {min([$first xMax], [$second xMax]) - max([$first xMin], [$second xMin])}]
    if {$facing_y > 0 && [$second xMin] >= [$first xMax] && ![between [$first xMax] [$second xMin] x]} {
      set width [expr {double([$second xMin] - [$first xMax]) / $unit}]
      set direction "east-west"
      set facing [expr {double($facing_y) / $unit}]
    } elseif {$facing_x > 0 && [$second yMin] >= [$first yMax] && ![between [$first yMax] [$second yMin] y]} {
      set width [expr {double([$second yMin] - [$first yMax]) / $unit}]
      set direction "north-south"
      set facing [expr {double($facing_x) / $unit}]
    } else {
      continue
    }
    incr count
    set widest [expr {max($widest, $width)}]
    puts [format "%-14s %-14s %-11s %9.3f %9.2f" [$a getName] [$b getName] $direction $width $facing]
    if {$width > $limit} { lappend faults [format "channel of %.3f um between %s and %s" $width [$a getName] [$b getName]] }
  }
}

# a partition with no other west of it over its height faces the die's west edge across a channel
set die [$block getDieArea]
foreach a $partitions {
  set first [$a getBBox]
  set hidden 0
  foreach b $partitions {
    set second [$b getBBox]
    set facing_y [expr {min([$first yMax], [$second yMax]) - max([$first yMin], [$second yMin])}]
    if {$a ne $b && $facing_y > 0 && [$second xMax] <= [$first xMin]} { set hidden 1 }
  }
  if {$hidden} continue
  set width [expr {double([$first xMin] - [$die xMin]) / $unit}]
  incr count
  set widest [expr {max($widest, $width)}]
  puts [format "%-14s %-14s %-11s %9.3f %9.2f" "west edge" [$a getName] "east-west" $width [expr {double([$first dy]) / $unit}]]
  if {$width > $limit} { lappend faults [format "channel of %.3f um between the west edge and %s" $width [$a getName]] }
}
if {$count == 0} { lappend faults "no two partitions face each other" }
puts [format "widest channel %.3f um of %d (at most %.0f um)" $widest $count $limit]

foreach fault $faults { puts "FAULT $fault" }
if {[llength $faults]} { error "[llength $faults] faults in the channels between partitions" }
puts "every channel between partitions within $limit um"
