# ==============================================================================
# picture_boxes.tcl
# Instance and blockage boxes of a database, for the picture
# ==============================================================================
# usage: ODB=BLOCK.odb BOXES=BLOCK.boxes openroad -exit -no_init picture_boxes.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Die, then one line a box: kind and corners in database units
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [string match "*FILLER*" [$master getName]]} {
    set kind tap
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    set kind other
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
