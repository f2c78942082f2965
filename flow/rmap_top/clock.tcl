# ==============================================================================
# clock.tcl
# Top clock trees from clk_core and clk_reg
# ==============================================================================

source $::env(FLOW_DIR)/lib/scan.tcl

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
  -sink_clustering_max_diameter $clock_cluster_diameter

set_propagated_clock [all_clocks]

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

# Each slice pin is driven so that its internal registers, which its timing
# view places max_clock_tree_path after the pin, meet the mean clock of the
# top's own registers at the slow corner.
set channel [open $::env(ABSTRACT_DIR)/rmap_slice_SS.lib]
set view [read $channel]
close $channel
if {![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $view -> slice_latency]} {
  error "clock: no max_clock_tree_path for clk_core in the slice view"
}
lassign [register_arrivals] gated free
set target [expr {($gated + $free) / 2.0 - $slice_latency}]
puts [format "clock: slice latency %.1f ps, slice pins due at %.1f ps" $slice_latency $target]

set root_net [[$block findBTerm clk_core] getNet]
set buffer_master [$db findMaster $clock_root_buffer]
set dbu [$block getDbUnitsPerMicron]
set port_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[[$block getCoreArea] yMin] + round(1.0 * $dbu)}]

foreach iterm $slice_pins {
  set slice [$iterm getInst]
  set name [$slice getName]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$slice getBBox] yMin] - round(3.0 * $dbu)}]

  # A head buffer at the clock port, the driver just south of the pin, and
  # delay buffers ahead of the driver
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  $iterm connect $net
  set driver [odb::dbInst_create $block $buffer_master ${name}_clock_driver]
  [$driver findITerm Y] connect $net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set input [odb::dbNet_create $block ${name}_clock_in]
  $input setSigType CLOCK
  [$driver findITerm A] connect $input
  set head [odb::dbInst_create $block $buffer_master ${name}_clock_head]
  [$head findITerm Y] connect $input
  [$head findITerm A] connect $root_net
  $head setLocation $port_x $port_y
  $head setPlacementStatus PLACED

  set added 0
  while {1} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins $name/clk_core] arrival_max_rise]
    if {$arrival >= $target - 10.0 || $added >= 40} {
      break
    }
    set delay [odb::dbInst_create $block $delay_master ${name}_clock_delay$added]
    set next [odb::dbNet_create $block ${name}_clock_delay${added}_out]
    $next setSigType CLOCK
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $next
    [$delay findITerm Y] connect $next
    [$delay findITerm A] connect $input
    $delay setLocation $x [expr {$y - round((2.0 + $added) * $dbu)}]
    $delay setPlacementStatus PLACED
    set input $next
    incr added
  }
  puts [format "clock: %s pin at %.1f ps after %d delay buffers" $name $arrival $added]
  if {$arrival < $target - 10.0} {
    error "clock: $name pin still early"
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
