source $env(PLAN)

# the notch is the SoC's below M8, so the obstructions of those layers are cut back from it; the
# supply grid crosses it on M8 and M9, which stay closed
set grid_layers {M8 V8 M9 Pad}

set channel [open $env(LEF)]
set text [read $channel]
close $channel

if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} { error "$env(LEF) gives no size" }
set notch_x [expr {$width - $notch_size}]
set notch_y [expr {$height - $notch_size}]

# a rectangle less the notch
proc clip {x1 y1 x2 y2} {
  global notch_x notch_y
  if {$x2 <= $notch_x || $y2 <= $notch_y} { return [list [list $x1 $y1 $x2 $y2]] }
  set pieces {}
  if {$y1 < $notch_y} { lappend pieces [list $x1 $y1 $x2 $notch_y] }
  if {$x1 < $notch_x} { lappend pieces [list $x1 [expr {max($y1, $notch_y)}] $notch_x $y2] }
  return $pieces
}

set lines {}
set in_obstructions 0
set layer ""
foreach line [split $text \n] {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend lines $line
    continue
  }
  if {$in_obstructions && $layer ni $grid_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    foreach piece [clip $x1 $y1 $x2 $y2] {
      lappend lines "${indent}RECT  [join [lmap value $piece { format %.3f $value }]] ;"
    }
    continue
  }
  lappend lines $line
}

set channel [open $env(OUT) w]
puts -nonewline $channel [join $lines \n]
close $channel
