# ==============================================================================
# scan.tcl
# Scan flop swap and chain stitching in the database
# ==============================================================================

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same threshold voltage, keeping its name,
# with SE on scan_en and SI left open until the chains are stitched.
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0

  foreach inst [$block getInsts] {
    set old_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $old_name -> drive suffix]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_$suffix]
    if {$master eq "NULL"} {
      error "scan: no SDFHx${drive}_$suffix for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  set left {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend left "[$inst getName] ($master_name)"
    }
  }
  if {[llength $left] > 0} {
    error "scan: registers without a scan twin: [lrange $left 0 9]"
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

# The clock port that drives a sink, traced back through buffers, inverters
# and clock gates.
proc scan_clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# chains: {clock_port scan_in_port scan_out_port} for each chain, in order.
# The flops of one clock are split into equal vertical strips, west to east,
# and each strip is walked up its west half and down its east half.
proc scan_stitch_chains {chains sync_first_patterns} {
  set block [ord::get_db_block]

  set flops_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops_of $root [list $inst $x $y]
  }

  set chains_of [dict create]
  foreach chain $chains {
    dict lappend chains_of [lindex $chain 0] $chain
  }
  foreach root [dict keys $flops_of] {
    if {![dict exists $chains_of $root]} {
      error "scan: flops on $root but no chain for that clock"
    }
  }

  dict for {root clock_chains} $chains_of {
    if {![dict exists $flops_of $root]} {
      error "scan: no flops on $root"
    }
    set flops [lsort -integer -index 1 [dict get $flops_of $root]]
    set count [llength $flops]
    set chain_count [llength $clock_chains]

    for {set index 0} {$index < $chain_count} {incr index} {
      lassign [lindex $clock_chains $index] clock scan_in scan_out
      set first [expr {$index * $count / $chain_count}]
      set last [expr {($index + 1) * $count / $chain_count - 1}]
      set strip [lrange $flops $first $last]
      set half [expr {[llength $strip] / 2}]
      set order [concat \
        [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
      set insts {}
      foreach flop $order {
        lappend insts [lindex $flop 0]
      }

      # A chain must not end on the first stage of a synchronizer.
      set tail_name [[lindex $insts end] getName]
      foreach pattern $sync_first_patterns {
        if {[string match $pattern $tail_name] && [llength $insts] > 1} {
          set insts [linsert [lrange $insts 0 end-1] end-1 [lindex $insts end]]
          break
        }
      }

      scan_stitch_one $block $insts $scan_in $scan_out
      puts "scan: chain $scan_in to $scan_out on $clock, [llength $insts] flops"
    }
  }
}

proc scan_stitch_one {block insts scan_in scan_out} {
  set head [scan_port_net $block $scan_in]

  # Loads already on the scan input (a hardened block's chain) follow the flops.
  set onward {}
  foreach iterm [$head getITerms] {
    lappend onward $iterm
  }
  foreach iterm $onward {
    $iterm disconnect
  }

  set net $head
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $output connect $net
    }
  }
  set tail $net

  if {[llength $onward] > 0} {
    foreach iterm $onward {
      $iterm connect $tail
    }
    return
  }

  # Otherwise the scan output port is taken off its tie cell.
  set bterm [$block findBTerm $scan_out]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $tail
}
