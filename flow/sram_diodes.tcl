# Antenna diodes at the SRAM pins
# check_antennas judges a net into an SRAM by the macro's LEF and does not
# count the macro's own metal to the gate, which takes up to 41% of the
# technology LEF's ratio of 200; the kit's deck, run strict on the GDS
# (scripts/antenna_strict.sh), counts it. Every signal input of a hardened
# block (LEF class BLOCK) therefore gets an sg13g2_antennanp beside it, and
# so does every cell input that a block output drives, since a new route
# can move a fault to any of these nets. Inputs driven by a tie cell get
# none: tie_share puts each tie cell within 20 um of its pins along the
# SRAM's edge, and the tie's own diffusion joins the net from Metal1.
#
# A pin is served where a diode on its net from an earlier call lies within
# 80 um of it (diode centre to pin, along x and y), so the procedure can run
# again after edits and adds only what is missing. The halo keeps the
# diodes 20 um off an SRAM's edge: on run 31's tree-stage database the
# legaliser put them 23 um from their pins at the median and 71 um at most.
#
#   sram_diodes TAG   a diode for every pin without one, named
#                     sram_diode_TAG_N, placed at its pin and left PLACED
#                     for the caller to legalise; returns how many it made
#   sram_diodes_legalise   detailed placement of every cell and
#                     global_connect, for the flow before any wire is routed
#                     (the ECO legalises its own)

set ::sram_diode_master sg13g2_antennanp
if {![info exists ::sram_diode_near_um]} {
  set ::sram_diode_near_um 80.0
}

proc sram_diode_is_tie {master} {
  return [string match sg13g2_tie* [$master getName]]
}

# Pins that need a diode, as a list of iterms
proc sram_diode_targets {} {
  set block [ord::get_db_block]
  set targets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [sram_diode_is_tie [[$other getInst] getMaster]]} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend targets $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          set load [[$other getInst] getMaster]
          if {[$load getType] eq "BLOCK" || [$load getName] eq $::sram_diode_master} continue
          if {[$other isInputSignal]} {
            lappend targets $other
          }
        }
      }
    }
  }
  return $targets
}

proc sram_diode_pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sram_diodes {tag} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $::sram_diode_master]
  if {$master eq "NULL"} {
    utl::error FLW 970 "sram_diodes: no master $::sram_diode_master"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set near [expr {round($::sram_diode_near_um * $dbu)}]
  set made 0
  set ::sram_diode_new [dict create]
  set targets [sram_diode_targets]
  foreach iterm $targets {
    set net [$iterm getNet]
    lassign [sram_diode_pin_xy $iterm] x y
    set served 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] ne $::sram_diode_master} continue
      # A diode that this call made serves its own pin alone
      if {[dict exists $::sram_diode_new [[$other getInst] getName]]} continue
      set box [[$other getInst] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($dx - $x) + abs($dy - $y) <= $near} {
        set served 1
        break
      }
    }
    if {$served} continue
    set name "sram_diode_${tag}_$made"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set inst [odb::dbInst_create $block $master $name]
    # At the pin; the legaliser takes it to the nearest free site
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
      utl::error FLW 971 "sram_diodes: $::sram_diode_master has no pin A"
    }
    $pin connect $net
    dict set ::sram_diode_new [$inst getName] 1
    incr made
  }
  utl::info FLW 972 "sram_diodes $tag: [llength $targets] block pins and loads, $made diodes added"
  return $made
}

proc sram_diodes_legalise {} {
  detailed_placement
  global_connect
  check_placement -verbose
}
