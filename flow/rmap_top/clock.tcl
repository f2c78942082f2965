# ==============================================================================
# clock.tcl
# Top clock trees from clk_core and clk_reg
# ==============================================================================

source $::env(FLOW_DIR)/lib/scan.tcl

# ------------------------------------------------------------------------------
# Clock gates by region
# ------------------------------------------------------------------------------

# The placer spreads a gate's registers towards their loads, so one gate of
# the owner command intake clocked registers from the west strip to the east
# strip, and its tree crossed the slices with clock slews up to 0.36 ns (run
# T14). Each gate is copied for every region and cluster of its registers,
# with the same clock, enable and test enable, so that every leaf net stays
# inside one strip or channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_span [expr {round($clock_gate_span * $dbu)}]

set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmap_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set array_left [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]
set array_right [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMax}]]
set array_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set array_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box yMax}]]
set channel_left [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMax}]]
set channel_right [tcl::mathfunc::max {*}[lmap box $slice_boxes {$box xMin}]]

set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rmap_slice"} {
    lappend memory_boxes [$inst getBBox]
  }
}

# Strip or channel of a point outside the slices
proc clock_region {x y} {
  if {$x < $::array_left} {
    return west
  }
  if {$x > $::array_right} {
    return east
  }
  if {$y < $::array_bottom} {
    return south
  }
  if {$y > $::array_top} {
    return north
  }
  if {$x > $::channel_left && $x < $::channel_right} {
    return vertical
  }
  return horizontal
}

# Halves along the longer side until each group spans at most gate_span
proc clock_clusters {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || max($width, $height) <= $::gate_span} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_clusters [lrange $sorted 0 [expr {$half - 1}]]] \
    [clock_clusters [lrange $sorted $half end]]]
}

# A memory closes M1 to M4, so a group with registers on both sides of one,
# at its height, is split at the memory's middle. Global routing took such
# leaves of patch queue 2's flop FIFO round its memory, up to 340 um for a
# 43 um net (run T16).
proc clock_memory_split {sinks} {
  foreach box $::memory_boxes {
    set west 0
    set east 0
    foreach sink $sinks {
      lassign $sink iterm x y
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {$x <= [$box xMin]} {
        incr west
      } elseif {$x >= [$box xMax]} {
        incr east
      }
    }
    if {$west == 0 || $east == 0} {
      continue
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set west_sinks {}
    set east_sinks {}
    foreach sink $sinks {
      if {[lindex $sink 1] < $middle} {
        lappend west_sinks $sink
      } else {
        lappend east_sinks $sink
      }
    }
    return [concat [clock_memory_split $west_sinks] [clock_memory_split $east_sinks]]
  }
  return [list $sinks]
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend gates $inst
  }
}
set gates [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set regions [dict create]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend regions [clock_region $x $y] [list $iterm $x $y]
  }
  set groups {}
  foreach region [lsort [dict keys $regions]] {
    foreach cluster [clock_clusters [dict get $regions $region]] {
      lappend groups {*}[clock_memory_split $cluster]
    }
  }
  if {[llength $groups] < 2} {
    continue
  }

  # The original keeps its largest group, and each other group gets a copy
  # at its centre.
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_region$index
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach sink $group {
      lassign $sink iterm sink_x sink_y
      $iterm disconnect
      $iterm connect $net
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr copies
  }

  # The original moves to the centre of the group that it keeps.
  set x 0
  set y 0
  foreach sink [lindex $groups 0] {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  $gate setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
}
detailed_placement
puts "clock: [llength $gates] clock gates, $copies copies by region"

# ------------------------------------------------------------------------------
# Constant nets
# ------------------------------------------------------------------------------

# The flow's constraints hold test_mode at 0, and the resizer leaves constant
# nets alone, so one inverter of test_mode drove ten loads across the die
# with 1.62 ns of slew at sign-off (run T14). Its nets are repaired here with
# the case lifted, once the clock gates have their copies.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Chain order by clock gate
# ------------------------------------------------------------------------------

# The builder puts each clock gate's registers up to 100 ps after the free
# registers (run T4), so chains stitched by location alone gave about 3,000
# scan-input hold misses. The clk_core segments are stitched again with each
# gate's registers kept together, which leaves a skew step only between groups.
set block [ord::get_db_block]
set core_chains {}
foreach chain $scan_chains {
  if {[lindex $chain 0] eq "clk_core"} {
    lappend core_chains $chain
  }
}

# Next scan input or chain exit from a net, through repair buffers
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDFH* $master]} {
      return [list flop $iterm]
    }
    if {[string match scan_in* $pin]} {
      return [list exit $iterm]
    }
    if {[string match BUF* $master]} {
      set found [chain_step [[$inst findITerm Y] getNet]]
      if {[lindex $found 0] ne "none"} {
        return $found
      }
    }
  }
  return {none {}}
}

set groups [dict create]
set flop_count 0
foreach chain $core_chains {
  lassign $chain clock scan_in scan_out
  set head [[$block findBTerm $scan_in] getNet]
  set net $head
  while {1} {
    lassign [chain_step $net] kind iterm
    if {$kind ne "flop"} {
      break
    }
    set flop [$iterm getInst]
    $iterm disconnect
    set gate [[$flop findITerm CLK] getNet]
    set box [$flop getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [$gate getName] [list $flop $x $y]
    incr flop_count
    set net [[$flop findITerm QN] getNet]
  }

  # The slices' chains return to the scan input, as before stitching.
  if {$kind ne "exit"} {
    error "clock: chain $scan_in does not reach a slice"
  }
  $iterm disconnect
  $iterm connect $head
}

# Buffers left without loads by the old chains are removed.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && [llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
}
puts "clock: $removed chain buffers removed"

# The free registers go one by one, each gate's registers as one unit.
set units {}
dict for {gate flops} $groups {
  if {[llength $flops] > 200} {
    foreach flop $flops {
      lappend units [list $flop [lindex $flop 1] [lindex $flop 2]]
    }
    continue
  }
  set x 0
  set y 0
  foreach flop $flops {
    set x [expr {$x + [lindex $flop 1]}]
    set y [expr {$y + [lindex $flop 2]}]
  }
  set group_size [llength $flops]
  set ordered [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  lappend units [list {*}$ordered [expr {$x / $group_size}] [expr {$y / $group_size}]]
}

# Units west to east into chains of about equal length, each chain walked up
# its west half and down its east half.
set units [lsort -integer -index end-1 $units]
set chain_count [llength $core_chains]
set target [expr {double($flop_count) / $chain_count}]
set index 0
set filled 0
set members [dict create]
foreach unit $units {
  set size [expr {[llength $unit] - 2}]
  if {$filled >= $target * ($index + 1) && $index < $chain_count - 1} {
    incr index
  }
  dict lappend members $index $unit
  incr filled $size
}

for {set index 0} {$index < $chain_count} {incr index} {
  lassign [lindex $core_chains $index] clock scan_in scan_out
  set strip [lsort -integer -index end-1 [dict get $members $index]]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -increasing -index end [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index end [lrange $strip $half end]]]
  set insts {}
  foreach unit $order {
    foreach flop [lrange $unit 0 end-2] {
      lappend insts [lindex $flop 0]
    }
  }

  # A chain must not end on the first stage of a synchronizer.
  set tail_name [[lindex $insts end] getName]
  foreach pattern $scan_sync_first {
    if {[string match $pattern $tail_name] && [llength $insts] > 1} {
      set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
      break
    }
  }

  scan_stitch_one $block $insts $scan_in $scan_out
  puts "clock: chain $scan_in to $scan_out restitched, [llength $insts] flops"
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# On the builder's macro tree the slices pulled the clock gates and memory
# gates of the top up to 270 ps early (run T4). The slices are therefore taken
# off the clock before the tree and hung on a branch of their own after it.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rmap_slice"} {
    set iterm [$inst findITerm clk_core]
    lappend slice_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size \
  -macro_clustering_max_diameter $clock_gate_cluster_diameter

set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Branches from the port
# ------------------------------------------------------------------------------

# A branch is a head buffer at the clock port and a chain of buffers up the
# vertical channel and, for a slice pin, along the strip or channel below the
# pin. It ends at the input pins of its loads, a slice pin's driver or the
# leaves of the builder's tree that it takes over.
set db [ord::get_db]
set root_net [[$block findBTerm clk_core] getNet]
set buffer_master [$db findMaster $clock_root_buffer]
set branch_master [$db findMaster [lindex $clock_buffers 1]]
set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + round(1.0 * $dbu)}]
set branch_delays [dict create]
set branch_nets [dict create]

# Point at a fraction of the way from the port up the vertical channel and
# along the strip or channel below the end
proc branch_point {route fraction} {
  lassign $route x0 y0 x1 y1 x2 y2
  set first [expr {abs($y1 - $y0)}]
  set length [expr {$first + abs($x2 - $x1)}]
  set distance [expr {$fraction * $length}]
  if {$distance <= $first} {
    return [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $distance)}]]
  }
  set distance [expr {$distance - $first}]
  return [list [expr {round($x1 + ($x2 > $x1 ? 1 : -1) * $distance)}] $y1]
}

# branch: name, input pins of the loads, head buffer, route
proc branch_build {branch count} {
  lassign $branch name loads head route
  set block [ord::get_db_block]
  set input [[$head findITerm Y] getNet]

  # Cells hung on the branch's end since it was built move with its loads.
  set old_nets [dict get $::branch_nets $name]
  if {[llength $old_nets] > 0} {
    set loads {}
    foreach iterm [[lindex $old_nets end] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  foreach old [dict get $::branch_delays $name] {
    odb::dbInst_destroy $old
  }
  foreach net [dict get $::branch_nets $name] {
    odb::dbNet_destroy $net
  }
  foreach load $loads {
    $load disconnect
  }
  set delays {}
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block $::branch_master ${name}_clock_delay$index]
    set next [odb::dbNet_create $block ${name}_clock_delay${index}_out]
    $next setSigType CLOCK
    [$delay findITerm A] connect $input
    [$delay findITerm Y] connect $next
    lassign [branch_point $route [expr {($index + 1.0) / ($count + 1.0)}]] x y
    if {[point_blocked $x $y]} {
      error "clock: buffer $index of branch $name would stand on a slice or memory at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]"
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend delays $delay
    lappend nets $next
    set input $next
  }
  foreach load $loads {
    $load connect $input
  }
  dict set ::branch_delays $name $delays
  dict set ::branch_nets $name $nets
}

proc branch_shortest {branch} {
  lassign [lindex $branch 3] x0 y0 x1 y1 x2 y2
  set length [expr {(abs($y1 - $y0) + abs($x2 - $x1)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [expr {max(0, int(ceil($length / $::clock_branch_span)) - 1)}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffer counts fitted so that each branch meets its target, in three passes
# from an assumed step and then from the step that each branch measured;
# measure returns the arrivals by branch name.
proc branch_fit {branches counts arrivals targets shortest measure} {
  set steps [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set last_counts $counts
    foreach branch $branches {
      set name [lindex $branch 0]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : $::clock_balance_step_ps}]
      set count [expr {max([$shortest $branch], [dict get $counts $name] \
        + int(floor(([dict get $targets $name] - [dict get $arrivals $name]) / $step + 0.5)))}]
      if {$count != [dict get $counts $name]} {
        dict set counts $name $count
        branch_build $branch $count
      }
    }
    estimate_parasitics -placement
    set measured [{*}$measure $branches]
    foreach branch $branches {
      set name [lindex $branch 0]
      set change [expr {[dict get $counts $name] - [dict get $last_counts $name]}]
      if {$change != 0} {
        set gain [expr {([dict get $measured $name] - [dict get $arrivals $name]) / $change}]
        if {$gain > 2.0} {
          dict set steps $name $gain
        }
      }
      dict set arrivals $name [dict get $measured $name]
    }
  }
  return [list $counts $arrivals $steps]
}

proc point_blocked {x y} {
  foreach box [concat $::slice_boxes $::memory_boxes] {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Leaves beside the port
# ------------------------------------------------------------------------------

# A leaf beside the port can hang on a tree net that comes back from far
# away (nine register leaves on clknet_4_8_0's leg through u_slice3 in run
# T21, up to 640 ps at SS). A buffer whose path along the tree is longer than
# its distance from the port by more than clock_detour moves, with the
# buffers below it, to a branch from the port that ends in the vertical
# channel. Leaves ahead of gates and leaves of registers get branches of
# their own, chained at clock_net_reach, behind one shared head, and each
# branch is fitted in the balance on the latest unit behind it.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Length of the tree path from the clock port to a buffer less the buffer's
# distance from the port, in um; -1 behind a clock gate or on another clock,
# -2 where the path cannot be traced
proc tree_detour {inst} {
  lassign [inst_centre $inst] x y
  set length 0
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$current findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return -2
    }
    set net [$input getNet]
    lassign [inst_centre $current] current_x current_y
    if {[llength [$net getBTerms]] > 0} {
      if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        return -1
      }
      incr length [expr {abs($current_x - $::port_x) + abs($current_y - $::port_y)}]
      set distance [expr {abs($x - $::port_x) + abs($y - $::port_y)}]
      return [expr {($length - $distance) / double($::dbu)}]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return -2
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return -1
    }
    lassign [inst_centre $driver] driver_x driver_y
    incr length [expr {abs($current_x - $driver_x) + abs($current_y - $driver_y)}]
    set current $driver
  }
  return -2
}

# Driver of a buffer's input net, NULL at the port
proc tree_parent {inst} {
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [net_driver $net]
}

# Clock gates and leaf nets below a buffer of the tree
proc tree_units {inst} {
  set gates {}
  set nets {}
  set queue [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 64 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match ICG* $master]} {
          lappend gates $load
        } elseif {[regexp {^(SDFH|fakeram)} $master]} {
          if {$net ni $nets} {
            lappend nets $net
          }
        } elseif {![string match clkload* [$load getName]] && [$load findITerm Y] ne "NULL" \
                  && [[$load findITerm Y] getNet] ne "NULL"} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set queue $next
  }
  return [list $gates $nets]
}

# Buffers left with no loads but the builder's dummy loads are removed with
# those loads, walking up from the nets that the moved leaves left.
proc tree_prune {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names] > 0} {
    set net [$block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver NULL
    set dummies {}
    set live 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      } else {
        set live 1
      }
    }
    if {$live || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    foreach dummy $dummies {
      odb::dbInst_destroy $dummy
      incr removed
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$upper ne "NULL"} {
      lappend names [$upper getName]
    }
  }
  return $removed
}

set candidates [dict create]
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" \
      || ![regexp {^(clknet|delaynet)_} [[$input getNet] getName]]} {
    continue
  }
  set detour [tree_detour $inst]
  if {$detour == -2} {
    puts "clock: [$inst getName] cannot be traced to the clock port"
  } elseif {$detour > $clock_detour} {
    dict set candidates $inst $detour
  }
}

# A candidate below another moves with it.
set centre_reach [expr {round($clock_net_reach * $dbu)}]
set centre_groups {}
foreach inst [dict keys $candidates] {
  set parent [tree_parent $inst]
  set nested 0
  while {$parent ne "NULL" && [$parent findITerm A] ne "NULL"} {
    if {[dict exists $candidates $parent]} {
      set nested 1
      break
    }
    set parent [tree_parent $parent]
  }
  if {$nested} {
    continue
  }
  puts [format "clock: %s is %.1f um round the tree" [$inst getName] [dict get $candidates $inst]]
  set kind [expr {[llength [lindex [tree_units $inst] 0]] > 0 ? "gate" : "register"}]
  lassign [inst_centre $inst] x y
  set joined [list $inst]
  set rest {}
  foreach group $centre_groups {
    lassign $group group_kind members
    set near 0
    if {$group_kind eq $kind} {
      foreach member $members {
        lassign [inst_centre $member] member_x member_y
        if {abs($member_x - $x) + abs($member_y - $y) <= $centre_reach} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      set joined [concat $members $joined]
    } else {
      lappend rest $group
    }
  }
  set centre_groups [concat $rest [list [list $kind $joined]]]
}

# A branch of leaves keeps one buffer at least, so that its end net is its own.
proc centre_shortest {branch} {
  return [expr {max(1, [branch_shortest $branch])}]
}

set centre_branches {}
if {[llength $centre_groups] == 0} {
  puts "clock: no leaf beside the port is more than $clock_detour um round the tree"
} else {
  set centre_in [odb::dbNet_create $block clock_centre_in]
  $centre_in setSigType CLOCK
  set centre_head [odb::dbInst_create $block $buffer_master clock_centre_head]
  [$centre_head findITerm Y] connect $centre_in
  [$centre_head findITerm A] connect $root_net
  $centre_head setLocation $port_x $port_y
  $centre_head setPlacementStatus PLACED
}
set centre_removed 0
foreach group $centre_groups {
  lassign $group kind members
  set name centre[llength $centre_branches]
  set old_nets [lsort -unique [lmap inst $members {[[$inst findITerm A] getNet] getName}]]
  set x 0
  set y 0
  foreach inst $members {
    lassign [inst_centre $inst] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]
  set branch [list $name [lmap inst $members {$inst findITerm A}] $centre_head \
    [list $port_x $port_y $port_x $y $port_x $y]]
  dict set branch_delays $name {}
  dict set branch_nets $name {}
  branch_build $branch [centre_shortest $branch]
  lappend centre_branches $branch
  incr centre_removed [tree_prune $old_nets]
  puts "clock: branch $name for [llength $members] $kind leaves: [lsort [lmap inst $members {$inst getName}]]"
}
puts "clock: [llength $centre_branches] branches for leaves beside the port, $centre_removed buffers and dummy loads removed"

# ------------------------------------------------------------------------------
# Leaves across memories and long tree nets
# ------------------------------------------------------------------------------

# The builder's clusters ignore the memories, and its nets reach as far as
# its tree asks. One leaf clocked registers on both sides of patch queue 2's
# memory (80.8 ps of clock slew at TT), and clknet_4_13_0 ran up to 170 um
# along the channels to leaf buffers beside u_slice2, which saw 0.38 ns of
# slew at SS (run T20). A leaf with sinks on both sides of a memory gets a
# copy of its buffer for each side, and the sinks of a tree net farther than
# clock_net_reach from its driver are fed through a repeater at the corner
# of their path that lies outside the slices and memories. The builder's
# delay nets get repeaters too, since delaynet_61 ran from the horizontal
# channel to a gate's delay buffer in the south strip with 0.365 ns of slew
# at SS (run T21), but no copies, which would lengthen the net above them.
proc tree_net_sinks {net} {
  set driver NULL
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $driver $sinks]
}

proc hang_group {net group master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set tree_nets {}
set delay_nets {}
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    lappend tree_nets $net
  } elseif {[string match delaynet_* [$net getName]]} {
    lappend delay_nets $net
  }
}
set copy_nets {}
foreach net $tree_nets {
  lassign [tree_net_sinks $net] driver sinks
  if {$driver eq "NULL" || [llength $sinks] < 2} {
    continue
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [clock_memory_split $sinks]]
  foreach group [lrange $groups 1 end] {
    lappend copy_nets [hang_group [[$driver findITerm A] getNet] $group [$driver getMaster] \
      clock_leaf_copy[llength $copy_nets] {*}[group_centre $group]]
  }
}

set reach [expr {round($clock_net_reach * $dbu)}]
set repeater_master [[ord::get_db] findMaster $clock_root_buffer]
set repeaters 0
foreach net [concat $tree_nets $delay_nets $copy_nets] {
  lassign [tree_net_sinks $net] driver sinks
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach sink $sinks {
    if {abs([lindex $sink 1] - $driver_x) + abs([lindex $sink 2] - $driver_y) > $reach} {
      lappend far $sink
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  foreach group [clock_clusters $far] {
    lassign [group_centre $group] x y
    if {![point_blocked $x $driver_y]} {
      set corner [list $x $driver_y]
    } elseif {![point_blocked $driver_x $y]} {
      set corner [list $driver_x $y]
    } else {
      set corner [list [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]
    }
    hang_group $net $group $repeater_master clock_repeater$repeaters {*}$corner
    incr repeaters
  }
}
detailed_placement
puts "clock: [llength $copy_nets] leaf copies at memories, $repeaters repeaters on tree nets"

# ------------------------------------------------------------------------------
# Free registers against gated ones
# ------------------------------------------------------------------------------

# Mean arrival at the slow corner of the top's clk_core registers, those
# behind a clock gate and those without
proc register_arrivals {} {
  set sums {gated 0.0 free 0.0}
  set counts {gated 0 free 0}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set clock [inst_clock_gate $inst]
    if {$clock eq ""} {
      continue
    }
    dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
    dict incr counts $clock
  }
  set result {}
  foreach kind {gated free} {
    lappend result [expr {[dict get $sums $kind] / max(1, [dict get $counts $kind])}]
  }
  return $result
}

# gated or free for a clk_core register, empty for clk_reg
proc inst_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        return ""
      }
      return free
    }
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[scan_clock_root [$driver findITerm CLK]] ne "clk_core"} {
        return ""
      }
      return gated
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The builder lets the free registers run about 45 ps ahead of the gated
# ones (run T4), so delay buffers go in ahead of the free registers' tree.
set db [ord::get_db]
set delay_master [$db findMaster [lindex $clock_buffers 0]]
set free_root [$block findInst clkbuf_regs_0_clk_core]
if {$free_root eq "NULL"} {
  error "clock: no root buffer of the free registers' tree"
}
estimate_parasitics -placement
lassign [register_arrivals] gated free
puts [format "clock: gated registers at %.1f ps, free ones at %.1f ps" $gated $free]
set added 0
set location [$free_root getLocation]
while {$free < $gated - 10.0 && $added < 20} {
  set input [[$free_root findITerm A] getNet]
  set delay [odb::dbInst_create $block $delay_master clock_free_delay$added]
  set next [odb::dbNet_create $block clock_free_delay${added}_out]
  $next setSigType CLOCK
  [$free_root findITerm A] disconnect
  [$free_root findITerm A] connect $next
  [$delay findITerm Y] connect $next
  [$delay findITerm A] connect $input
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  incr added
  estimate_parasitics -placement
  lassign [register_arrivals] gated free
}
puts [format "clock: free registers at %.1f ps after %d delay buffers" $free $added]

# ------------------------------------------------------------------------------
# Slice branch
# ------------------------------------------------------------------------------

# Each slice pin is driven from a branch of its own: a head buffer at the
# clock port, buffers spread along the strips and channels to the pin, and a
# driver just south of it. The slice's registers lie between
# min_clock_tree_path and max_clock_tree_path of its view after the pin, and
# the middle of that range is set on the mean arrival at the top's registers.
# The branches are built first with their fewest buffers, since the latest
# of them (u_slice1's, 216 um from the port) can set the top's target.
set channel [open $::env(ABSTRACT_DIR)/rmap_slice_SS.lib]
set view [read $channel]
close $channel
foreach bound {min max} {
  set pattern [format {pin\("clk_core"\).*?%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $bound]
  if {![regexp $pattern $view -> slice_$bound]} {
    error "clock: no ${bound}_clock_tree_path for clk_core in the slice view"
  }
}
set slice_latency [expr {($slice_min + $slice_max) / 2.0}]

# The branch buffers stand at most clock_branch_span apart, so that a long
# branch keeps the clock's edges sharp.
set branches {}
foreach iterm $slice_pins {
  set slice [$iterm getInst]
  set name [$slice getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$slice getBBox] yMin] - round(3.0 * $dbu)}]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $iterm connect $net
  set driver [odb::dbInst_create $block $buffer_master ${name}_clock_driver]
  [$driver findITerm Y] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${name}_clock_in]
  $input setSigType CLOCK
  set head [odb::dbInst_create $block $buffer_master ${name}_clock_head]
  [$head findITerm Y] connect $input
  [$head findITerm A] connect $root_net
  $head setLocation $port_x $port_y
  $head setPlacementStatus PLACED
  dict set branch_delays $name {}
  dict set branch_nets $name {}
  lappend branches [list $name [list [$driver findITerm A]] $head [list $port_x $port_y $port_x $y $x $y]]
}

set counts [dict create]
set arrivals [dict create]
foreach branch $branches {
  set name [lindex $branch 0]
  dict set counts $name [branch_shortest $branch]
  branch_build $branch [dict get $counts $name]
}
estimate_parasitics -placement
set slice_floor 0.0
foreach branch $branches {
  set name [lindex $branch 0]
  dict set arrivals $name [get_property [get_pins $name/clk_core] arrival_max_rise]
  set slice_floor [expr {max($slice_floor, [dict get $arrivals $name])}]
}
puts [format "clock: slice latency %.1f to %.1f ps, slice pins from %.1f ps at the earliest" \
  $slice_min $slice_max $slice_floor]

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# The builder balances each gate's tree on its own, so with the gates copied
# and clustered the top's registers still spread from 389 to 555 ps at the
# slow corner, and a memory's clock pin was up to 131 ps ahead of them
# (experiments X11 and X13). Each gate whose registers or memory arrive early
# gets delay buffers ahead of its clock pin, so that its enable keeps the
# time that its registers have. The leaves that remain early, most of them
# on the free registers' tree, then get their own. Both aim at the arrival
# that clock_balance_percentile of the registers reach at the slow corner,
# or later if the latest slice branch asks for it.
proc clock_sinks {} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach pin [get_pins -hierarchical */clk] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc sink_iterm {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

# Clock gate behind a clk_core sink, the port for a free one, empty off clk_core
proc sink_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      if {[[lindex [$net getBTerms] 0] getName] ne "clk_core"} {
        return ""
      }
      return port
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {[scan_clock_root [$driver findITerm CLK]] ne "clk_core"} {
        return ""
      }
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc clock_sink_master {master} {
  return [regexp {^(SDFH|fakeram)} [$master getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Arrivals by gate and by leaf net, and the balance target
proc sink_arrivals {} {
  set gates [dict create]
  set leaves [dict create]
  set registers {}
  foreach pin [clock_sinks] {
    set iterm [sink_iterm $pin]
    set gate [sink_gate $iterm]
    if {$gate eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$gate ne "port"} {
      dict lappend gates $gate $arrival
    }
    dict lappend leaves [$iterm getNet] $arrival
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend registers $arrival
    }
  }
  return [list $gates $leaves [lsort -real $registers]]
}

set balance_delays 0
proc delay_chain {input count master} {
  set block [ord::get_db_block]
  set buffers {}
  for {set index 0} {$index < $count} {incr index} {
    set name clock_balance_delay$::balance_delays
    incr ::balance_delays
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    lappend buffers $buffer
    set input $net
  }
  return [list $input $buffers]
}

proc place_beside {buffers inst} {
  lassign [$inst getLocation] x y
  foreach buffer $buffers {
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Delay ahead of a gate's clock pin; the gate stays the unit's key.
proc delay_gate {gate count} {
  set input [$gate findITerm CLK]
  lassign [delay_chain [$input getNet] $count $::delay_master] output buffers
  $input disconnect
  $input connect $output
  place_beside $buffers $gate
  return $gate
}

# Delay ahead of a leaf's driver when the leaf clocks sinks alone, else
# between the leaf and its sinks; the net that they hang on is the new key.
proc delay_leaf {net count} {
  set driver [net_driver $net]
  set alone 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![clock_sink_master [[$iterm getInst] getMaster]]} {
      set alone 0
    }
  }
  if {$alone && ![string match ICG* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    lassign [delay_chain [$input getNet] $count $::delay_master] output buffers
    $input disconnect
    $input connect $output
    place_beside $buffers $driver
    return $net
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [clock_sink_master [[$iterm getInst] getMaster]]} {
      lappend sinks $iterm
    }
  }
  lassign [delay_chain $net [expr {$count - 1}] $::delay_master] output buffers
  lassign [delay_chain $output 1 [[ord::get_db] findMaster [lindex $::clock_buffers 1]]] output last
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  place_beside [concat $buffers $last] $driver
  return $output
}

# One delay buffer on every early unit first, then as many more as the step
# that it measured on that unit asks for
proc balance {kind target} {
  set steps [dict create]
  set added_total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    lassign [sink_arrivals] gates leaves registers
    set units [expr {$kind eq "gate" ? $gates : $leaves}]
    set before [dict create]
    set added 0
    dict for {unit values} $units {
      set unit_mean [mean $values]
      set step [expr {[dict exists $steps $unit] ? [dict get $steps $unit] : $::clock_balance_step_ps}]
      if {$pass == 0} {
        set count [expr {$target - $unit_mean > $step / 2.0 ? 1 : 0}]
      } else {
        set count [expr {int(floor(($target - $unit_mean) / $step + 0.5))}]
      }
      if {$count <= 0} {
        continue
      }
      set key [delay_$kind $unit $count]
      if {[dict exists $steps $unit]} {
        dict set steps $key [dict get $steps $unit]
      }
      dict set before $key [list $unit_mean $count]
      incr added $count
    }
    estimate_parasitics -placement
    lassign [sink_arrivals] gates leaves registers
    set units [expr {$kind eq "gate" ? $gates : $leaves}]
    dict for {key entry} $before {
      lassign $entry unit_mean count
      set gain [expr {([mean [dict get $units $key]] - $unit_mean) / $count}]
      dict set steps $key [expr {max($::clock_balance_step_ps / 2.0, $gain)}]
    }
    incr added_total $added
    puts [format "clock: %s pass %d, %d delay buffers on %d units, registers from %.1f to %.1f ps" \
      $kind $pass $added [dict size $before] [lindex $registers 0] [lindex $registers end]]
  }
  return $added_total
}

estimate_parasitics -placement
lassign [sink_arrivals] gates leaves registers
set balance_target [lindex $registers [expr {int([llength $registers] * $clock_balance_percentile / 100.0)}]]
set balance_target [expr {max($balance_target, $slice_floor + $slice_latency)}]
puts [format "clock: %d gates, %d leaf nets, registers from %.1f to %.1f ps, target %.1f ps" \
  [dict size $gates] [dict size $leaves] [lindex $registers 0] [lindex $registers end] $balance_target]
# Each branch of the leaves beside the port is fitted on the latest gate or
# leaf net behind it, since the balance only adds delay.
proc centre_latest {branch gates leaves} {
  set latest 0.0
  foreach load [lindex $branch 1] {
    lassign [tree_units [$load getInst]] unit_gates unit_nets
    foreach gate $unit_gates {
      if {[dict exists $gates $gate]} {
        set latest [expr {max($latest, [mean [dict get $gates $gate]])}]
      }
    }
    foreach net $unit_nets {
      if {[dict exists $leaves $net]} {
        set latest [expr {max($latest, [mean [dict get $leaves $net]])}]
      }
    }
  }
  return $latest
}

proc centre_measure {branches} {
  lassign [sink_arrivals] gates leaves registers
  set result [dict create]
  foreach branch $branches {
    dict set result [lindex $branch 0] [centre_latest $branch $gates $leaves]
  }
  return $result
}

set centre_counts [dict create]
set centre_targets [dict create]
foreach branch $centre_branches {
  dict set centre_counts [lindex $branch 0] [centre_shortest $branch]
  dict set centre_targets [lindex $branch 0] $balance_target
}
set centre_arrivals [centre_measure $centre_branches]
set centre_steps [dict create]
if {[llength $centre_branches] > 0} {
  lassign [branch_fit $centre_branches $centre_counts $centre_arrivals $centre_targets \
    centre_shortest centre_measure] centre_counts centre_arrivals centre_steps
}
foreach branch $centre_branches {
  set name [lindex $branch 0]
  set latest [dict get $centre_arrivals $name]
  puts [format "clock: branch %s, latest unit at %.1f ps after %d buffers" \
    $name $latest [dict get $centre_counts $name]]
  set step [expr {[dict exists $centre_steps $name] ? [dict get $centre_steps $name] : $clock_balance_step_ps}]
  if {abs($latest - $balance_target) > ($step + $clock_balance_step_ps) / 2.0} {
    error "clock: branch $name's latest unit at $latest ps, target $balance_target ps"
  }
}

set gate_delays [balance gate $balance_target]
set leaf_delays [balance leaf $balance_target]
lassign [sink_arrivals] gates leaves registers
set register_mean [mean $registers]
puts [format "clock: %d delay buffers at gates and %d at leaves, registers from %.1f to %.1f ps, mean %.1f ps" \
  $gate_delays $leaf_delays [lindex $registers 0] [lindex $registers end] $register_mean]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off holds the clk_core registers on port paths within 5% of the period
# of their mean arrival. The owner command registers, which stand beside
# their readers, were 58.6 ps after that mean at SS in run T20, and 103 ps
# on its tree database's estimate. A port register later than
# clock_port_pull_ps after the mean is moved from its leaf to the net ahead
# of the leaf's buffer, which takes one buffer's delay off its arrival, at
# most three times. The walk below found 494 registers where sign-off
# counted 501 in T20, and the pull reads SS estimates only, so sign-off's
# window stays the judge.

# Clock pins of the clk_core registers on port paths: those that an input
# reaches, or that reach an output, through logic alone
proc port_register_pins {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach direction {INPUT OUTPUT} {
    set queue {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne $direction || [regexp {^(clk_|rst_|scan_|test_mode)} [$bterm getName]]} {
        continue
      }
      if {[$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet]
      }
    }
    while {[llength $queue] > 0} {
      set next {}
      foreach net $queue {
        if {[dict exists $seen $net]} {
          continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
          if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[string match SDFH* [$master getName]]} {
            if {$direction eq "OUTPUT" || [[$iterm getMTerm] getName] eq "D"} {
              dict set found [$inst getName] 1
            }
            continue
          }
          if {[$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          foreach other [$inst getITerms] {
            if {($direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set queue $next
    }
  }
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $found [$inst getName]] && [sink_gate [$inst findITerm CLK]] ne ""} {
      lappend pins $pin
    }
  }
  return $pins
}

set port_pins [port_register_pins]
set pulled 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set arrivals_now [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set port_mean [mean $arrivals_now]
  set moved {}
  set stuck 0
  set latest 0.0
  foreach pin $port_pins arrival $arrivals_now {
    set latest [expr {max($latest, $arrival - $port_mean)}]
    if {$arrival - $port_mean <= $clock_port_pull_ps} {
      continue
    }
    set iterm [sink_iterm $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock: port register [get_full_name $pin] at [format %.1f $arrival] ps hangs on no buffer"
      incr stuck
      continue
    }

    # Only onto a driver near the register, since a pull onto a repeater's
    # net 121 to 141 um away gave clock slews over 200 ps (experiment X34)
    set upper [net_driver [[$driver findITerm A] getNet]]
    lassign [[$iterm getInst] getLocation] x y
    set distance $reach
    if {$upper ne "NULL"} {
      lassign [$upper getLocation] upper_x upper_y
      set distance [expr {abs($upper_x - $x) + abs($upper_y - $y)}]
    }
    if {$distance > $reach / 2} {
      puts "clock: port register [get_full_name $pin] at [format %.1f $arrival] ps has no near driver"
      incr stuck
      continue
    }
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    lappend moved [list $pin $iterm $old_net $arrival]
  }

  # A pull that did not gain is taken back.
  estimate_parasitics -placement
  set kept 0
  foreach entry $moved {
    lassign $entry pin iterm old_net arrival
    if {[get_property $pin arrival_max_rise] > $arrival - 5.0} {
      $iterm disconnect
      $iterm connect $old_net
    } else {
      incr kept
    }
  }
  puts [format "clock: %d port registers, mean %.1f ps, latest %.1f ps after it, %d of %d moves kept, %d left" \
    [llength $port_pins] $port_mean $latest $kept [llength $moved] $stuck]
  incr pulled $kept
  if {$kept == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Slice pins
# ------------------------------------------------------------------------------

set slice_target [expr {$register_mean - $slice_latency}]
puts [format "clock: slice pins due at %.1f ps" $slice_target]

proc slice_measure {branches} {
  set result [dict create]
  foreach branch $branches {
    set name [lindex $branch 0]
    dict set result $name [get_property [get_pins $name/clk_core] arrival_max_rise]
  }
  return $result
}

set slice_targets [dict create]
foreach branch $branches {
  dict set slice_targets [lindex $branch 0] $slice_target
}
lassign [branch_fit $branches $counts $arrivals $slice_targets branch_shortest slice_measure] \
  counts arrivals
foreach branch $branches {
  set name [lindex $branch 0]
  set arrival [dict get $arrivals $name]
  puts [format "clock: %s pin at %.1f ps after %d buffers" $name $arrival [dict get $counts $name]]
  if {abs($arrival - $slice_target) > $clock_balance_step_ps} {
    error "clock: $name pin at $arrival ps, due at $slice_target ps"
  }
}
detailed_placement

# ------------------------------------------------------------------------------
# Non-default rules
# ------------------------------------------------------------------------------

# The builder gives the root net of every subtree double spacing (261 nets).
# Global routing could not clear the top's overflow, and after each 50 rounds
# of rip-up it took the rule off one of those nets and began again (run T11).
# The top's clock nets therefore route at the default width and spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
