# ==============================================================================
# handoff_ports.tcl
# Timing model against flat timing at chosen ports
# usage: LEVEL=rmap_top CORNER=SS [PORTS=port:clock,...] tclsh scripts/handoff_ports.tcl
# ==============================================================================

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Ports and their clocks. Every port is registered at its pin, so a few of
# each interface stand for the rest. The owner command input, whose
# registers stand beside their readers, has two.
set default_ports {
  rmap_top {
    pcie_req_valid:clk_core pcie_req_last:clk_core pcie_cpl_ready:clk_core
    own_ins_valid:clk_core own_ins_data[88]:clk_core own0_rec_ready:clk_core reg_req:clk_reg reg_wdata[0]:clk_reg
    pcie_req_ready:clk_core pcie_cpl_valid:clk_core own0_rec_valid:clk_core
    own_ins_ready:clk_core reg_ack:clk_reg reg_rdata[0]:clk_reg
  }
  rmap_slice {
    cmd_valid:clk_core cmd_page[3]:clk_core dep_ready:clk_core
    cmd_ready:clk_core res_valid:clk_core dep_valid:clk_core dep_data[5]:clk_core
  }
}

set level         [env_or LEVEL rmap_top]
set corner        [env_or CORNER SS]
set kit_dir       [env_or KIT_DIR build/kit/asap7]
set netlist       [env_or NETLIST build/handoff/$level/$level.v]
set spef          [env_or SPEF build/handoff/$level/${level}_$corner.spef]
set slice_netlist [env_or SLICE_NETLIST ""]
set slice_spef    [env_or SLICE_SPEF ""]
set model         [env_or MODEL build/handoff/$level/${level}_$corner.lib]
set work          [env_or WORK build/handoff/work/ports/${level}_$corner]
set out           [env_or OUT ""]
set sta           [env_or STA sta]
set ports         [env_or PORTS [expr {[dict exists $default_ports $level] ? [dict get $default_ports $level] : ""}]]
set ports         [regexp -all -inline {[^\s,]+} $ports]
set link          [env_or LINK ""]

# The model's input checks come from the same paths as flat timing, so they
# must agree closely, and its output arcs may not be later than flat timing
# by more than the same. The output arcs hold the latest clock-to-output
# only, which the model also takes for hold, so output hold is reported
# beside the earliest output change that flat timing finds, and not judged.
set tolerance_ps 5.0
set periods_ps {clk_core 1111 clk_reg 10000}

# ------------------------------------------------------------------------------
# One session: flat netlists or the model in a wrapper
# ------------------------------------------------------------------------------

if {$link ne ""} {
  suppress_msg 1212
  set ::env(KIT_DIR) $kit_dir
  source flow/lib/kit.tcl
  if {$link eq "flat"} {
    foreach library [kit_cell_libs $corner {LVT RVT SLVT}] {
      read_liberty $library
    }
    foreach macro {fakeram7_128x64 fakeram7_64x256 fakeram_256x128} {
      read_liberty [kit_macro_lib $macro]
    }
    if {$slice_netlist ne ""} {
      read_verilog $slice_netlist
    }
    read_verilog $netlist
    link_design $level
    read_spef $spef
    if {$slice_spef ne ""} {
      foreach copy [get_cells -quiet -filter "ref_name == rmap_slice" *] {
        read_spef -path [get_full_name $copy] $slice_spef
      }
    }
  } else {
    read_liberty $model
    read_verilog $work/wrapper.v
    link_design handoff_wrapper
  }

  # The model has the tree's insertion delay on its clock pins, which only
  # propagated clocks take up. No derate is applied on either side, since
  # write_timing_model leaves the SDC's derates out of the arcs.
  dict for {clock period} $periods_ps {
    if {[get_ports -quiet $clock] ne ""} {
      create_clock -name $clock -period $period [get_ports $clock]
    }
  }
  set_propagated_clock [all_clocks]
  if {[get_ports -quiet test_mode] ne ""} {
    set_case_analysis 0 [get_ports test_mode]
  }

  # Every delay is set before the first search, and the outputs are read
  # before the inputs, since a search from a port leaves filtered arrivals
  # that moved a later output's slack by 11 ps.
  set found [dict create]
  foreach entry $ports {
    lassign [split $entry :] name clock
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      continue
    }
    set direction [get_property $port direction]
    dict set found $name $direction
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
      set_load 4 $port
    }
  }

  set rows [dict create]
  foreach pass {output input} {
    dict for {name direction} $found {
      if {$direction ne $pass} {
        continue
      }
      set port [get_ports $name]
      set slacks {}
      foreach side {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        } else {
          set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
        }
        if {[llength $ends] == 0} {
          lappend slacks -
        } else {
          lappend slacks [format %.2f [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
      }
      dict set rows $name "$name $direction [join $slacks { }]"
    }
  }

  # Earliest change at any output after its own clock's edge at the pin
  foreach clock [dict keys $periods_ps] {
    if {[get_clocks -quiet $clock] ne ""} {
      set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
  }
  set earliest [dict create]
  foreach end [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 4] {
    set launch [get_property [get_property $end startpoint_clock] full_name]
    set capture [get_property [get_property $end endpoint_clock] full_name]
    if {$launch ne $capture} {
      continue
    }
    set arrival [sta::time_sta_ui [[$end path] arrival]]
    if {![dict exists $earliest $launch] || $arrival < [lindex [dict get $earliest $launch] 1]} {
      dict set earliest $launch [list [get_full_name [get_property $end endpoint]] $arrival]
    }
  }

  set channel [open $work/$link.txt w]
  dict for {clock found_output} $earliest {
    lassign $found_output name arrival
    puts $channel "earliest:$clock $name [format %.2f $arrival] -"
  }
  foreach entry $ports {
    set name [lindex [split $entry :] 0]
    if {[dict exists $rows $name]} {
      puts $channel [dict get $rows $name]
    } else {
      puts $channel "$name missing - -"
    }
  }
  close $channel
  exit 0
}

# ------------------------------------------------------------------------------
# Driver
# ------------------------------------------------------------------------------

set lines {}
set failures {}

proc report {verdict item detail} {
  set line [format "%-5s %-16s %s" $verdict $item $detail]
  puts $line
  lappend ::lines $line
  if {$verdict eq "FAIL"} {
    lappend ::failures $item
  }
}

proc finish {figures} {
  set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
  set line "handoff_ports $::level $::corner: $verdict"
  if {$figures ne ""} {
    append line ", $figures"
  }
  puts $line
  lappend ::lines $line
  if {$verdict eq "PASS" && $::out ne ""} {
    set channel [open $::out w]
    puts $channel [join $::lines "\n"]
    close $channel
  }
  exit [expr {$verdict ne "PASS"}]
}

set inputs [list $netlist $spef $model]
if {$slice_netlist ne ""} {
  lappend inputs $slice_netlist $slice_spef
}
set missing {}
foreach input $inputs {
  if {![file readable $input]} {
    lappend missing $input
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "[llength $missing] missing, first [lindex $missing 0]"
  finish ""
}
if {[llength $ports] == 0} {
  report FAIL inputs "no ports to compare for $level"
  finish ""
}
file mkdir $work

# Wrapper with the level's ports around one instance of the model
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp "module\\s+$level\\s*\\((\[^)\]*)\\)\\s*;" $text -> port_list]} {
  report FAIL inputs "no module $level in $netlist"
  finish ""
}
set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_$]*} $port_list]
set declarations {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;} $text] {
  if {$name in $names} {
    lappend declarations "  $direction $range $name;"
  }
}
if {[llength $declarations] != [llength $names]} {
  report FAIL inputs "[llength $declarations] of [llength $names] ports of $level declared in $netlist"
  finish ""
}
set channel [open $work/wrapper.v w]
puts $channel "module handoff_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $level u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel

foreach session {flat model} {
  file delete $work/$session.txt
  set log $work/$session.log
  if {[catch {exec env LINK=$session $sta -no_init -no_splash -exit [info script] >$log 2>@1} message]
      || ![file exists $work/$session.txt]} {
    report FAIL $session "session did not finish, see $log"
    finish ""
  }
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

proc table {path} {
  set rows [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line name direction setup hold
    dict set rows $name [list $direction $setup $hold]
  }
  close $channel
  return $rows
}
set flat [table $work/flat.txt]
set views [table $work/model.txt]

set header [format "%-16s %-6s %10s %10s %8s %10s %10s %8s" port dir "setup flat" "setup view" diff "hold flat" "hold view" diff]
puts $header
lappend lines $header
set compared 0
set setup_differences {}
set hold_optimism 0.0
set hold_port ""
foreach entry $ports {
  set name [lindex [split $entry :] 0]
  lassign [dict get $flat $name] direction flat_setup flat_hold
  lassign [dict get $views $name] model_direction model_setup model_hold
  if {$direction eq "missing" || $model_direction eq "missing"} {
    report FAIL $name "not a port of [expr {$direction eq "missing" ? "the netlist" : "the model"}]"
    continue
  }
  set differences {}
  foreach flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
    if {$flat_slack eq "-" && $model_slack eq "-"} {
      lappend differences -
    } elseif {$flat_slack eq "-" || $model_slack eq "-"} {
      lappend differences missing
    } else {
      lappend differences [format %+.1f [expr {$model_slack - $flat_slack}]]
    }
  }
  lassign $differences setup_difference hold_difference
  set row [format "%-16s %-6s %10s %10s %8s %10s %10s %8s" $name $direction \
    $flat_setup $model_setup $setup_difference $flat_hold $model_hold $hold_difference]
  puts $row
  lappend lines $row

  if {"missing" in $differences} {
    report FAIL $name "a path on one side only"
    continue
  }
  if {$setup_difference eq "-"} {
    report FAIL $name "no setup path on either side"
    continue
  }
  incr compared
  if {$direction eq "input"} {
    foreach check {setup hold} difference [list $setup_difference $hold_difference] {
      if {$difference ne "-" && abs($difference) > $tolerance_ps} {
        report FAIL $name "$check differs by $difference ps, more than $tolerance_ps"
      }
    }
  } else {
    if {$setup_difference > $tolerance_ps} {
      report FAIL $name "setup of the view is $setup_difference ps optimistic, more than $tolerance_ps"
    }
    lappend setup_differences $setup_difference
    if {$hold_difference ne "-" && $hold_difference > $hold_optimism} {
      set hold_optimism $hold_difference
      set hold_port $name
    }
  }
}

# Earliest output change after each clock, flat and in the view
foreach key [lsort [dict keys $flat earliest:*]] {
  set clock [lindex [split $key :] 1]
  lassign [dict get $flat $key] port arrival
  set line [format "%-5s %-16s %s" INFO earliest "$clock: $port at $arrival ps flat"]
  if {[dict exists $views $key]} {
    lassign [dict get $views $key] view_port view_arrival
    append line ", $view_port at $view_arrival ps in the view"
  }
  puts $line
  lappend lines $line
}

if {$compared == 0} {
  report FAIL ports "no port was compared"
}
set figures "$compared ports"
if {[llength $setup_differences] > 0} {
  append figures ", output setup of the view [tcl::mathfunc::min {*}$setup_differences] to [tcl::mathfunc::max {*}$setup_differences] ps from flat"
}
if {$hold_port ne ""} {
  append figures ", output hold up to [format %.1f $hold_optimism] ps optimistic at $hold_port"
}
finish $figures
