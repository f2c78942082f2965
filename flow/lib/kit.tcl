# ==============================================================================
# kit.tcl
# ASAP7 views by corner and threshold voltage
# ==============================================================================

set kit_dir  $::env(KIT_DIR)
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# Liberty dates differ between the cell groups of one kit release.
array set kit_lib_date {
  AO      211120
  INVBUF  220122
  OA      211120
  SIMPLE  211120
  SEQ     220123
}

array set kit_vt_tag {
  LVT   L
  RVT   R
  SLVT  SL
}

proc kit_cell_lefs {vts} {
  global kit_dir kit_vt_tag
  set lefs {}
  foreach vt $vts {
    lappend lefs $kit_dir/lef/asap7sc7p5t_28_$kit_vt_tag($vt)_1x_220121a.lef
  }
  return $lefs
}

proc kit_cell_libs {corner vts} {
  global kit_dir kit_lib_date
  set libs {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set name $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$kit_lib_date($group).lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend libs $name
    }
  }
  return $libs
}

proc kit_cell_gds {vts} {
  global kit_dir kit_vt_tag
  set gds {}
  foreach vt $vts {
    lappend gds $kit_dir/gds/asap7sc7p5t_28_$kit_vt_tag($vt)_220121a.gds
  }
  return $gds
}

# The memories have a typical view only, which is read at every corner.
proc kit_macro_lef {name} {
  return $::kit_dir/lef/$name.lef
}

proc kit_macro_lib {name} {
  return $::kit_dir/lib/NLDM/$name.lib
}

# OpenSTA keeps one library of a name, so each corner reads a renamed copy.
proc kit_macro_corner_lib {name corner} {
  set copy_dir $::env(BUILD_DIR)/libs
  file mkdir $copy_dir
  set copy $copy_dir/${name}_$corner.lib
  set channel [open [kit_macro_lib $name]]
  set text [read $channel]
  close $channel
  if {![regsub {library\s*\(\s*([A-Za-z0-9_]+)\s*\)} $text "library (\\1_$corner)" text]} {
    error "kit: no library name in [kit_macro_lib $name]"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}
