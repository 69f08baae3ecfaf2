foreach lef $::env(LEF_FILES) { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def $::env(DEF)

# the detailed view keeps the cells that are smaller than a pixel
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {{Misc/Detailed view} true}
    {Misc/Instances/names false} {Misc/Instances/Pins false} {{Instances/Physical/Fill cell} false}} {
  lappend options -display_option $option
}

# wires of the given layers only
set layers M4
if {[info exists ::env(PICTURE_LAYERS)]} { set layers $::env(PICTURE_LAYERS) }
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] [expr {[$layer getName] in $layers}]]
  }
}

# drawn four times as wide and scaled down, so that the wires blend with the cells below them
set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
close [file tempfile full picture.png]
save_image -width [expr {4 * $width}] {*}$options $full
exec magick -limit thread 1 $full -filter Box -resize ${width}x -alpha off -dither None -colors 64 -strip $::env(PICTURE)
file delete $full
