# ==============================================================================
# check_withdrawn.tcl
# No withdrawn 256x64 SRAM anywhere in the build
# usage: [STAGE=final] openroad -exit -no_init -no_splash scripts/check_withdrawn.tcl
# ==============================================================================

set pattern {256x64(?![0-9])}
set levels  {rmap_slice rmap_top}
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "synth"}]
set failed  0

proc report {verdict item detail} {
  puts [format "%-5s %-44s %s" $verdict $item $detail]
  if {$verdict eq "FAIL"} {
    set ::failed 1
  }
}

# ------------------------------------------------------------------------------
# Searches
# ------------------------------------------------------------------------------

# Text or binary contents, gzip archives unpacked. Returns the first hit.
proc file_hit {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set data [read $channel]
  close $channel
  if {[regexp -nocase -indices -- $::pattern $data span]} {
    set start [expr {max(0, [lindex $span 0] - 40)}]
    set text [string range $data $start [expr {[lindex $span 1] + 20}]]
    return [string map {"\n" " " "\r" " "} [regsub -all {[^[:print:]\n]} $text .]]
  }
  return ""
}

# Masters and instances of a database, so every LEF that the flow read
# is covered too.
proc database_hits {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set hits {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp -nocase -- $::pattern [$master getName]]} {
        lappend hits "master [$master getName] in library [$lib getName]"
      }
    }
  }
  set block [[$db getChip] getBlock]
  foreach inst [$block getInsts] {
    if {[regexp -nocase -- $::pattern [[$inst getMaster] getName]]} {
      lappend hits "instance [$inst getName]"
    }
  }
  odb::dbDatabase_destroy $db
  return $hits
}

proc check_file {path} {
  if {![file exists $path]} {
    report FAIL $path "missing, so not checked"
    return
  }
  if {[string match *.odb $path]} {
    set hits [database_hits $path]
    if {[llength $hits] > 0} {
      report FAIL $path "[llength $hits] hits, first: [lindex $hits 0]"
    } else {
      report PASS $path "no withdrawn master or instance"
    }
    return
  }
  set hit [file_hit $path]
  if {$hit ne ""} {
    report FAIL $path "names the withdrawn shape: ...$hit..."
  } else {
    report PASS $path "no withdrawn shape"
  }
}

# The macro lists of a level's settings, read in an interpreter of their own.
proc check_settings {path} {
  if {![file exists $path]} {
    report FAIL $path "missing, so not checked"
    return
  }
  set reader [interp create]
  $reader eval [list set ::env(KIT_DIR) build/kit/asap7]
  $reader eval [list source flow/lib/kit.tcl]
  $reader eval [list source $path]
  set names {}
  foreach list {macros hard_blocks} {
    if {[$reader eval [list info exists $list]]} {
      lappend names {*}[$reader eval [list set $list]]
    }
  }
  interp delete $reader
  set withdrawn [lsearch -all -inline -regexp $names (?i)$::pattern]
  if {[llength $withdrawn] > 0} {
    report FAIL $path "macro list holds $withdrawn"
  } else {
    report PASS $path "macro list: [join $names {, }]"
  }
}

# ------------------------------------------------------------------------------
# Explicit files
# ------------------------------------------------------------------------------

if {[info exists ::env(FILES)]} {
  foreach path $::env(FILES) {
    check_file $path
  }
  puts "check_withdrawn: [expr {$failed ? "FAIL" : "PASS"}] (listed files only)"
  exit $failed
}

# ------------------------------------------------------------------------------
# Flow settings and netlists
# ------------------------------------------------------------------------------

set required {}
foreach level $levels {
  check_settings flow/$level/setup.tcl
  lappend required build/$level/synth.v
  if {$stage eq "final"} {
    lappend required build/$level/final.odb build/$level/final.gds
  }
}
foreach path $required {
  check_file $path
}

# Whatever else the flow and sign-off have written so far
set found [lsort -unique [concat \
  [glob -nocomplain build/rmap_*/*.v build/rmap_*/*.odb build/rmap_*/*.gds] \
  [glob -nocomplain build/rmap_*/*/*.lef build/rmap_*/*/*.lib build/rmap_*/*.lef] \
  [glob -nocomplain build/signoff/rmap_*/layout/*.v]]]
foreach path $found {
  if {$path ni $required} {
    check_file $path
  }
}

# ------------------------------------------------------------------------------
# Copied platform
# ------------------------------------------------------------------------------

set kit_files {}
set pending [glob -nocomplain -type d build/kit/*]
while {[llength $pending] > 0} {
  set pending [lassign $pending folder]
  lappend kit_files {*}[glob -nocomplain -type f -directory $folder *]
  lappend pending {*}[glob -nocomplain -type d -directory $folder *]
}

if {[llength $kit_files] == 0} {
  report FAIL build/kit "no copied platform, so not checked"
} else {
  set named [lsearch -all -inline -regexp [lmap path $kit_files {file tail $path}] (?i)$pattern]
  set holding {}
  foreach path $kit_files {
    if {[file_hit $path] ne ""} {
      lappend holding $path
    }
  }
  if {[llength $named] > 0 || [llength $holding] > 0} {
    report FAIL build/kit "files named [lrange $named 0 4], files holding the name [lrange $holding 0 4]"
  } else {
    report PASS build/kit "[llength $kit_files] files, none named or holding the withdrawn shape"
  }
}

puts "check_withdrawn: [expr {$failed ? "FAIL" : "PASS"}] (stage $stage)"
exit $failed
