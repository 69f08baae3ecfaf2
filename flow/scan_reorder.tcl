# Chains are stitched by location before the tree exists, so neighbours in a chain often hang from
# different leaf buffers, and the skew below the point where their clock paths part costs hold
# buffers on the shift hop. Each chain keeps its flops, ports and length, and its order is taken
# again from the tree: leaves are visited depth first, so that a hop between leaves crosses as few
# tree levels as it can.
set block [ord::get_db_block]

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# tree buffers and gates from the root down to the leaf that drives a flop's clock
proc clock_ancestors {inst} {
  set path {}
  set driver [clock_driver [$inst findITerm CLK]]
  while {$driver ne ""} {
    set path [linsert $path 0 [$driver getName]]
    set next ""
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} { set next [$driver findITerm $pin]; break }
    }
    if {$next eq ""} break
    set driver [clock_driver $next]
  }
  return $path
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# depth-first walk of a subtree, giving the flops of each leaf as a group; the groups and subtrees
# below a node follow the stitched order on average, so that the chain still runs along its band
proc walk_subtree {node} {
  upvar 1 children children flops_at flops_at rank rank
  set parts {}
  if {[dict exists $flops_at $node]} {
    set flops [dict get $flops_at $node]
    lappend parts [list [mean_rank $rank $flops] [list $flops]]
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set groups [walk_subtree $child]
      lappend parts [list [mean_rank $rank [concat {*}$groups]] $groups]
    }
  }
  set groups {}
  foreach part [lsort -real -index 0 $parts] { lappend groups {*}[lindex $part 1] }
  return $groups
}

proc mean_rank {rank flops} {
  set total 0
  foreach inst $flops { incr total [dict get $rank $inst] }
  expr {double($total) / [llength $flops]}
}

# the flops of a group, each time the nearest to the last one taken
proc nearest_walk {flops position} {
  set pending {}
  foreach inst $flops { lappend pending [list $inst [inst_centre $inst]] }
  set order {}
  while {[llength $pending]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $pending {
      set d [distance $position [lindex $item 1]]
      if {$d < $best_distance} { set best $index; set best_distance $d }
      incr index
    }
    lassign [lindex $pending $best] inst position
    lappend order $inst
    set pending [lreplace $pending $best $best]
  }
  list $order $position
}

# hop length and hops that leave their leaf, for the report
proc chain_figures {order} {
  set length 0.0
  set leaving 0
  set previous ""
  foreach inst $order {
    if {$previous ne ""} {
      set length [expr {$length + [distance [inst_centre $previous] [inst_centre $inst]]}]
      if {[clock_driver [$previous findITerm CLK]] ne [clock_driver [$inst findITerm CLK]]} { incr leaving }
    }
    set previous $inst
  }
  list $length $leaving
}

# chains in the order that stitching wrote
set stitched {}
set channel [open $build/reports/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {[regexp {^  (\S+)$} $line -> name]} { dict lappend stitched $chain $name }
}
close $channel

set scan_report [open $build/reports/scan_order.txt w]
puts $scan_report [format "%-6s %6s %22s %22s" chain flops "hops off leaf, before" "after (wire um before/after)"]
foreach chain [lsort -integer [dict keys $stitched]] {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$bterm getNet]

  # the chain as stitched; repairs since then may have buffered its hops
  set order [lmap name [dict get $stitched $chain] { $block findInst $name }]
  set out_buffer ""
  foreach iterm [[$out_term getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set out_buffer [$iterm getInst] }
  }
  if {$out_buffer eq ""} { error "scan_out\[$chain\] has no driver" }
  lassign [chain_figures $order] length_before leaving_before

  # the clock tree over the chain's flops; the first and the last flop stay, since they sit at the
  # chain's pins and the last is no synchronizer's first stage
  set children {}
  set flops_at {}
  set rank {}
  set roots {}
  foreach inst [lrange $order 1 end-1] {
    dict set rank $inst [dict size $rank]
    set path [clock_ancestors $inst]
    if {![llength $path]} { error "[$inst getName] has no clock driver" }
    dict lappend flops_at [lindex $path end] $inst
    set parent ""
    foreach node $path {
      if {$parent eq ""} {
        if {$node ni $roots} { lappend roots $node }
      } elseif {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      set parent $node
    }
  }
  set new_order [list [lindex $order 0]]
  set position [inst_centre [lindex $order 0]]
  foreach root $roots {
    foreach group [walk_subtree $root] {
      lassign [nearest_walk $group $position] part position
      lappend new_order {*}$part
    }
  }
  lappend new_order [lindex $order end]
  if {[llength $new_order] != [llength $order]} { error "chain $chain lost flops in the new order" }

  # stitch again: scan_in to the first flop, each QN to the next SI, the last QN to the out buffer
  set previous $in_net
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$out_buffer findITerm A] connect $previous

  lassign [chain_figures $new_order] length_after leaving_after
  puts $scan_report [format "%-6s %6d %22d %22s" $chain [llength $new_order] $leaving_before \
    [format "%d (%.0f/%.0f)" $leaving_after $length_before $length_after]]
  puts [format "chain %s: %d flops, hops off their leaf %d before, %d after, wire %.0f um before, %.0f after" \
    $chain [llength $new_order] $leaving_before $leaving_after $length_before $length_after]
}
close $scan_report

# buffers that only carried the old hops drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
      odb::dbNet_destroy $input_net
    }
    incr removed
    set found 1
  }
}
puts "buffers left without loads and removed: $removed"
