# ==============================================================================
# check_cases.tcl
# Each own check fails on its bad input
# usage: tclsh scripts/check_cases.tcl
# ==============================================================================

set list_file [expr {$argc > 0 ? [lindex $argv 0] : "tests/cases/bad_inputs.txt"}]
set channel [open $list_file r]
set lines [split [read $channel] "\n"]
close $channel

set cases 0
set missed 0
set outputs [dict create]
foreach line $lines {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  lassign [lmap field [split $line |] {string trim $field}] check expected command
  incr cases

  # Commands that repeat are run once.
  if {![dict exists $outputs $command]} {
    set words [regexp -all -inline {\S+} $command]
    set settings {}
    while {[regexp {^[A-Z_]+=} [lindex $words 0]]} {
      set words [lassign $words setting]
      lappend settings $setting
    }
    set status 0
    if {[catch {exec env {*}$settings {*}$words 2>@1} output options]} {
      set code [lindex [dict get $options -errorcode] 0]
      set status [expr {$code eq "CHILDSTATUS" ? [lindex [dict get $options -errorcode] 2] : -1}]
    }
    dict set outputs $command [list $status $output]
  }
  lassign [dict get $outputs $command] status output

  if {$status == 0} {
    puts "MISS  $check passed on a bad input: $command"
    incr missed
  } elseif {[string first $expected $output] < 0} {
    puts "MISS  $check failed without printing '$expected'"
    incr missed
  } else {
    puts "OK    $check fails with '$expected'"
  }
}

if {$cases == 0} {
  puts "check_cases: FAIL, no cases in $list_file"
  exit 1
}
puts "check_cases: [expr {$missed ? "FAIL" : "PASS"}], $cases cases, $missed missed"
exit [expr {$missed ? 1 : 0}]
