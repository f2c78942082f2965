# ==============================================================================
# report_place.tcl
# Placed utilisation, cell counts and SLVT share
# ==============================================================================

# Sourced at the end of placement, or run alone on a database (make report-LEVEL):
#   env FLOW_DIR=flow LEVEL=rmap_slice ODB=build/rmap_slice/place.odb openroad -exit -no_init flow/lib/report_place.tcl
# SLVT_LIMIT overrides the limit from the level's setup.

if {[ord::get_db_block] eq "NULL"} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
  read_db $::env(ODB)
}
if {[info exists ::env(SLVT_LIMIT)]} {
  set limit $::env(SLVT_LIMIT)
} else {
  set limit $::slvt_limit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

foreach group {cells taps fill macros slvt} {
  set count($group) 0
  set area($group) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set group macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set group taps
  } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
    set group fill
  } else {
    set group cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr count(slvt)
      set area(slvt) [expr {$area(slvt) + $cell_area}]
    }
  }
  incr count($group)
  set area($group) [expr {$area($group) + $cell_area}]
}

set utilisation [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]
set free_area [expr {$core_area - $area(macros)}]
set cell_utilisation [expr {($area(cells) + $area(taps)) / $free_area}]
set slvt_share [expr {$count(cells) > 0 ? double($count(slvt)) / $count(cells) : 0.0}]

set lines {}
lappend lines [format "%-28s %10s %12s" item count area_um2]
lappend lines [format "%-28s %10d %12.1f" "standard cells" $count(cells) $area(cells)]
lappend lines [format "%-28s %10d %12.1f" "of which SLVT" $count(slvt) $area(slvt)]
lappend lines [format "%-28s %10d %12.1f" "tap cells" $count(taps) $area(taps)]
lappend lines [format "%-28s %10d %12.1f" "fill and decap" $count(fill) $area(fill)]
lappend lines [format "%-28s %10d %12.1f" "macros" $count(macros) $area(macros)]
lappend lines [format "%-28s %10s %12.1f" "core" "" $core_area]
lappend lines [format "%-28s %10s %11.1f%%" "utilisation (core)" "" [expr {100.0 * $utilisation}]]
lappend lines [format "%-28s %10s %11.1f%%" "cell utilisation (free)" "" [expr {100.0 * $cell_utilisation}]]
lappend lines [format "%-28s %10s %11.1f%%" "SLVT share of cells" "" [expr {100.0 * $slvt_share}]]

set report [join $lines "\n"]
puts $report
if {[info exists ::summary_stage]} {
  set channel [open $::build_dir/reports/${::summary_stage}_summary.txt w]
  puts $channel $report
  close $channel
}

if {$slvt_share > $limit} {
  error [format "SLVT share %.1f%% is over the limit of %.1f%%" [expr {100.0 * $slvt_share}] [expr {100.0 * $limit}]]
}
