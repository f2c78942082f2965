# ==============================================================================
# eco.tcl
# Routed timing repair of rmap_top
# ==============================================================================

# Threshold swaps alone cannot close the top after its tree (-270 ps, run T9),
# so the top repairs slew, setup and hold on its routed database in rounds.
# Each round is extracted again before the next one starts.
set eco_swaps            0
# Each round routes the whole top again from its guides (about 45 minutes at
# 12 threads). A second round (trial X42r, after trial X41's first) took hold
# at FF from -16.8 to +6.9 ps and the summed TNS from -234 to -34 ps. On
# release run T23's routed top, a third round (trial X55) took setup at SS
# from -19.4 to -6.9 ps and the setup TNS from -247.6 to -6.9 ps, and cleared
# the last data slew pin; the round rule still ends the repair early when a
# round gains too little.
set eco_rounds           3
set eco_setup_margin_ps  5
set eco_slew_margin_pct  10
set eco_slew_buffer      BUFx4_ASAP7_75t_R
# A round that lowers neither the summed setup and hold TNS by this much (ps)
# nor the count of data pins over their slew limit ends the repair, and so
# does one that raises the TNS, the count of data and clock pins over their
# limit together, or a corner's worst setup or hold slack by more than this.
# No round repairs a clock net, but routing the clock nets again moved their
# pins over the limit from 1 to 3 in trial X41's round and from 3 to 1 in
# trial X42r's, so clock pins count only in the sum.
set eco_min_gain_ps      20

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

# Extraction reorders every wire of the database that it measures and drops
# the router's patches, so it runs on the written round in a session of its
# own. Nets that a repair changes lose their extracted parasitics. With
# placement estimates loaded under the SPEF, the resizer estimates those nets
# again from their Steiner trees instead of timing them without wire.
proc eco_measure {database} {
  exec env EXTRACT_ODB=$database [info nameofexecutable] -exit -no_init \
    -threads $::env(NUM_THREADS) $::env(FLOW_DIR)/lib/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::build_dir/reports/eco.spef
  }
  return [eco_figures]
}

proc eco_figures {} {
  set figures [dict create]
  foreach corner $::corners {
    dict set figures setup_wns_$corner [worst_slack -corner $corner -max]
    dict set figures setup_tns_$corner [total_negative_slack -corner $corner -max]
    dict set figures hold_wns_$corner  [worst_slack -corner $corner -min]
    dict set figures hold_tns_$corner  [total_negative_slack -corner $corner -min]
  }
  dict set figures setup_endpoints [sta::endpoint_violation_count max]
  dict set figures hold_endpoints  [sta::endpoint_violation_count min]
  set misses [eco_slew_misses $::build_dir/reports/eco_slew.txt]
  dict set figures slew            [expr {[dict get $misses pins] - [dict get $misses clock_pins]}]
  dict set figures clock_slew      [dict get $misses clock_pins]
  dict set figures capacitance     [sta::max_capacitance_violation_count]

  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  dict set figures cells $cells
  dict set figures slvt_pct [expr {100.0 * $slvt / $cells}]
  return $figures
}

proc eco_report {label figures} {
  set line [format "eco: %-12s" $label]
  foreach corner $::corners {
    append line [format "  %s setup %7.1f %9.1f  hold %7.1f %9.1f" $corner \
      [dict get $figures setup_wns_$corner] [dict get $figures setup_tns_$corner] \
      [dict get $figures hold_wns_$corner] [dict get $figures hold_tns_$corner]]
  }
  append line [format "  endpoints %d/%d  slew %d+%d  cap %d  cells %d  slvt %.2f%%" \
    [dict get $figures setup_endpoints] [dict get $figures hold_endpoints] \
    [dict get $figures slew] [dict get $figures clock_slew] [dict get $figures capacitance] \
    [dict get $figures cells] [dict get $figures slvt_pct]]
  puts $line
}

# Worst slack lost against the best round, over both kinds and corners
proc eco_wns_loss {best figures} {
  set loss 0.0
  foreach corner $::corners {
    foreach kind {setup hold} {
      set before [expr {min(0.0, [dict get $best ${kind}_wns_$corner])}]
      set after [expr {min(0.0, [dict get $figures ${kind}_wns_$corner])}]
      set loss [expr {max($loss, $before - $after)}]
    }
  }
  return $loss
}

proc eco_tns {figures} {
  set total 0.0
  foreach corner $::corners {
    set total [expr {$total - [dict get $figures setup_tns_$corner] \
      - [dict get $figures hold_tns_$corner]}]
  }
  return $total
}

# ------------------------------------------------------------------------------
# One round
# ------------------------------------------------------------------------------

# Threshold flavours share one layout, so a swap keeps every pin in place.
proc eco_footprint {inst} {
  regsub {_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  return $footprint
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient] [eco_footprint $inst]]
  }
  return [lsort $pins]
}

# Pins over their slew limit, and the data nets that hold them. Clock pins
# are counted apart, since the tree owns their nets.
proc eco_slew_misses {report} {
  report_check_types -max_slew -violators > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel

  set pins 0
  set clock_pins 0
  set nets [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports $name]
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      incr clock_pins
    } else {
      dict set nets [get_full_name $net] $net
    }
  }
  if {$pins != [sta::max_slew_violation_count]} {
    error "eco: $pins slew misses read from $report, [sta::max_slew_violation_count] counted"
  }
  return [dict create pins $pins clock_pins $clock_pins nets $nets]
}

# A net whose routed wire is longer than its Steiner tree keeps its slew miss
# through repair_design, which judges its repair on the tree. Each data net
# that still misses gets a buffer beside its driver.
proc eco_buffer_slew {round} {
  set misses [eco_slew_misses $::build_dir/reports/eco_slew_r$round.txt]
  dict for {name net} [dict get $misses nets] {
    insert_buffer -net $net -buffer_cell $::eco_slew_buffer -buffer_name eco_slew_buffer -net_name eco_slew_net
  }
  puts "eco: round $round buffered [dict size [dict get $misses nets]] nets with slew misses,\
    [dict get $misses clock_pins] clock pins left"
}

# On a block whose every net is routed, repair_timing takes its parasitics
# from global routes, opens the global router's incremental mode and builds
# buffer trees on the routes that it reads back from the detailed router's
# guides. One of those reached one pin of two and stopped round 4 of
# experiment H3 with RSZ-0074. The block is therefore shown to it as
# unrouted, so that the resizer keeps the placement estimates.
proc eco_repair_timing {args} {
  rename ::design_is_routed ::eco_design_is_routed
  proc ::design_is_routed {args} {
    return 0
  }
  set code [catch {repair_timing {*}$args} result options]
  rename ::design_is_routed {}
  rename ::eco_design_is_routed ::design_is_routed
  return -options $options $result
}

proc eco_round {round} {
  set block [ord::get_db_block]
  set start [clock seconds]

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [eco_footprint $inst] [[$inst getMaster] getName]]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [eco_net_pins $net]
    }
  }

  # The global router's incremental mode stays closed during repair. Its
  # callbacks stopped the top's setup repair on the first move, with GRT-0703
  # on the routes read back from this database and with GRT-0228 in the grt
  # stage.
  #
  # The resizer leaves the nets that case analysis holds constant alone, but
  # sign-off checks their slew in every mode, so test_mode is released for
  # repair_design and held at 0 again after it, as in the flow's SDC.
  restrict_cells 0
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::eco_slew_margin_pct
  set_case_analysis 0 [get_ports test_mode]
  eco_buffer_slew $round
  eco_report "r$round design" [eco_figures]

  restrict_cells 1
  eco_repair_timing -setup -setup_margin $::eco_setup_margin_ps
  eco_report "r$round setup" [eco_figures]

  restrict_cells 0
  eco_repair_timing -hold -hold_margin $::hold_margin_ps
  eco_report "r$round hold" [eco_figures]
  set repair_end [clock seconds]

  # Legalise new and resized cells
  set locked {}
  set added 0
  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    lassign [dict get $cells_before $name] footprint master
    if {$footprint ne [eco_footprint $inst]} {
      incr resized
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route again
  #
  # The changed nets lose their wires and get guides from a global route
  # that counts every other wire as used. With those wires kept, the
  # detailed router stopped on DRT-1231 (a pin without access point) on
  # registers that no repair had touched (T16, round 1), and a new global
  # route of the whole top moved every route, so that round 1 of T17 lost
  # 76 ps on paths that it had not repaired. Every wire is therefore removed
  # before detailed routing, and each net keeps its guides, as when the
  # whole top is routed in detail from its global route.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [eco_net_pins $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend unrouted $net
  }
  puts "eco: round $round added $added cells, resized $resized, swapped $swapped,\
    changed [llength $unrouted] nets"

  set_routing_layers -signal $::route_bottom-$::route_top -clock $::clock_bottom-$::route_top
  set_global_routing_layer_adjustment $::route_bottom-$::route_top $::route_adjustment
  global_route -allow_congestion -verbose \
    -congestion_report_file $::build_dir/reports/eco_congestion_r$round.rpt

  set unguided 0
  foreach net $unrouted {
    if {[$net getTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: round $round left $unguided nets without a route guide"
  }

  # The global route keeps the guides of nets that have wires.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $::build_dir/reports/eco_violations_r$round.rpt
  detailed_route -output_drc $report -save_guide_updates -verbose 1
  global_connect
  check_antennas

  set violations [eco_violation_count $report]
  if {$violations > 0} {
    error "eco: round $round left $violations routing violations ($report)"
  }
  write_db $::build_dir/eco_r$round.odb
  return [list $added $resized $swapped [llength $unrouted] \
    [expr {$repair_end - $start}] [expr {[clock seconds] - $repair_end}]]
}

# The router writes no report when it is stopped, so a missing one fails.
proc eco_violation_count {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

proc eco_routed_repair {} {
  set database $::build_dir/route.odb
  set start [clock seconds]
  set figures [eco_measure $database]
  file copy -force $::build_dir/reports/eco_slew.txt $::build_dir/reports/eco_slew_m0.txt
  eco_report "r0 measured" $figures
  set rows [list [list 0 $figures {- - - -} - - [expr {[clock seconds] - $start}] -]]
  set best 0
  set best_database $database
  set best_figures $figures

  for {set round 1} {$round <= $::eco_rounds} {incr round} {
    if {[eco_tns $best_figures] == 0.0 && [dict get $best_figures slew] == 0} {
      puts "eco: setup, hold and data slew met, no round $round"
      break
    }
    lassign [eco_round $round] added resized swapped unrouted repair_time route_time
    set start [clock seconds]
    set database $::build_dir/eco_r$round.odb
    set figures [eco_measure $database]
    file copy -force $::build_dir/reports/eco_slew.txt $::build_dir/reports/eco_slew_m$round.txt
    eco_report "r$round measured" $figures
    lappend rows [list $round $figures [list $added $resized $swapped $unrouted] \
      $repair_time $route_time [expr {[clock seconds] - $start}] \
      [eco_violation_count $::build_dir/reports/eco_violations_r$round.rpt]]

    set tns_gain [expr {[eco_tns $best_figures] - [eco_tns $figures]}]
    set data_gain [expr {[dict get $best_figures slew] - [dict get $figures slew]}]
    set clock_gain [expr {[dict get $best_figures clock_slew] - [dict get $figures clock_slew]}]
    set slew_gain [expr {$data_gain + $clock_gain}]
    set wns_loss [eco_wns_loss $best_figures $figures]
    puts [format "eco: round %d gained %.1f ps of TNS, %d data and %d clock slew misses, lost %.1f ps of worst slack" \
      $round $tns_gain $data_gain $clock_gain $wns_loss]
    if {$tns_gain < 0 || $slew_gain < 0 || $wns_loss > $::eco_min_gain_ps ||
        ($tns_gain < $::eco_min_gain_ps && $data_gain <= 0)} {
      break
    }
    set best $round
    set best_database $database
    set best_figures $figures
  }

  puts "eco: round $best is kept"
  eco_table $rows $best $::build_dir/reports/eco_rounds.txt
  file copy -force $::build_dir/reports/eco_slew_m$best.txt $::build_dir/reports/eco_slew.txt
  if {$best > 0} {
    file copy -force $::build_dir/reports/eco_violations_r$best.rpt \
      $::build_dir/reports/eco_violations.rpt
  }
  file copy -force $best_database $::build_dir/eco.odb
}

proc eco_table {rows best path} {
  set channel [open $path w]
  puts $channel "Rounds of routed repair, measured on each round's extraction (ps). Round $best is kept."
  puts $channel ""
  puts $channel [format "%-5s %8s %10s %8s %10s %8s %10s %8s %10s %5s %5s %6s %5s %6s %6s %5s %5s %8s %8s %7s %4s" \
    round SS_wns SS_tns FF_wns FF_tns SS_hwns SS_htns FF_hwns FF_htns \
    slew clk cells slvt% added resize swap nets \
    repair_s route_s meas_s drc]
  foreach row $rows {
    lassign $row round figures counts repair_time route_time measure_time violations
    puts $channel [format "%-5s %8.1f %10.1f %8.1f %10.1f %8.1f %10.1f %8.1f %10.1f %5d %5d %6d %5.2f %6s %6s %5s %5s %8s %8s %7s %4s" \
      $round \
      [dict get $figures setup_wns_SS] [dict get $figures setup_tns_SS] \
      [dict get $figures setup_wns_FF] [dict get $figures setup_tns_FF] \
      [dict get $figures hold_wns_SS] [dict get $figures hold_tns_SS] \
      [dict get $figures hold_wns_FF] [dict get $figures hold_tns_FF] \
      [dict get $figures slew] [dict get $figures clock_slew] [dict get $figures cells] \
      [dict get $figures slvt_pct] \
      {*}$counts $repair_time $route_time $measure_time $violations]
  }
  close $channel
}
