# Boxes of a placed database for the layout picture, one per line:
# kind x0 y0 x1 y1 in um
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]
proc emit {out kind box} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
emit $out die [$block getDieArea]
emit $out core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  emit $out halo [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isFiller]} continue
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([string match *sdfrbpq* [[$inst getMaster] getName]] ? "flop" : "cell")}]
  emit $out $kind [$inst getBBox]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer in {TopMetal1 Metal5}} {
        emit $out $layer $wire
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit $out pin $box
    }
  }
}
close $out
