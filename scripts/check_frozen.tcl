# Macro placement and power grid of a revision against the frozen floorplan
#   FROZEN_BASE, FROZEN_REV  databases to compare
#   FROZEN_MOVE              write FROZEN_BASE to this path with one SRAM moved
#                            by one site, and compare nothing

set supplies {VDD VSS}
set difference_limit 10

proc finish {verdict} {
  puts "check_frozen: $verdict"
  exit [expr {$verdict eq "pass" ? 0 : 1}]
}

proc open_block {path} {
  if {![file readable $path]} {
    finish "FAIL cannot read $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    finish "FAIL cannot read $path ($message)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    finish "FAIL $path holds no block"
  }
  return [list $db [$chip getBlock]]
}

foreach name {FROZEN_BASE FROZEN_REV} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    if {$name eq "FROZEN_REV" && [info exists ::env(FROZEN_MOVE)]} continue
    finish "FAIL $name not set"
  }
}

# Bad copy for the self-test
# The first macro by name goes one site east. odb refuses to move a FIRM
# instance, so the status is lifted for the move and put back, and only the
# location differs. The macro's straps stay where they were.
if {[info exists ::env(FROZEN_MOVE)] && $::env(FROZEN_MOVE) ne ""} {
  lassign [open_block $::env(FROZEN_BASE)] db block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [$inst getName] $inst]
    }
  }
  if {[llength $macros] == 0} {
    finish "FAIL $::env(FROZEN_BASE) holds no macro to move"
  }
  set inst [lindex [lsort -index 0 $macros] 0 1]
  set site [[lindex [$block getRows] 0] getSite]
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  $inst setPlacementStatus $status
  odb::write_db $db $::env(FROZEN_MOVE)
  puts "check_frozen: moved [$inst getName] by one site ([$site getWidth] dbu) east, wrote $::env(FROZEN_MOVE)"
  exit 0
}

# One line a shape
# Coordinates are printed in um with as many decimals as the database unit
# needs, so that both databases give the same text for the same shape.
proc um {value} {
  global digits
  return [format "%.${digits}f" [expr {$value / double($::dbu)}]]
}

proc box_text {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc via_text {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  if {$via eq "NULL"} {
    return "via ?"
  }
  set layers {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  return "via [$via getName] [join [lsort $layers] +] cuts [llength [$via getBoxes]]"
}

# Classes of one database
# Every class is a sorted list of lines. Macros are kept by name as well,
# so that a moved macro is reported once, with both places.
proc collect {block} {
  global supplies
  set classes [dict create]
  set macros [dict create]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [$inst getLocation] x y
    set line "[$master getName] at [um $x] [um $y] [$inst getOrient] [$inst getPlacementStatus]"
    dict set macros [$inst getName] $line
    dict lappend classes macros "[$inst getName] $line"
  }

  # Special wiring of every net that has some
  set nets $supplies
  foreach net [$block getNets] {
    if {[llength [$net getSWires]] > 0 && [$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$name in $supplies && $net eq "NULL"} {
      return -code error "no net $name"
    }
    set lines {}
    foreach swire [$net getSWires] {
      set type [$swire getWireType]
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set shape [via_text $sbox]
        } else {
          set shape [[$sbox getTechLayer] getName]
        }
        lappend lines "$shape [box_text $sbox] $type [$sbox getWireShapeType]"
      }
    }
    dict set classes "$name grid" $lines

    set lines {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend lines "[$bterm getName] [[$box getTechLayer] getName] [box_text $box] [$bpin getPlacementStatus]"
        }
      }
    }
    if {$name in $supplies || [llength $lines] > 0} {
      dict set classes "$name pins" $lines
    }
  }

  dict for {name lines} $classes {
    dict set classes $name [lsort $lines]
  }
  return [list $classes $macros]
}

# Both databases
lassign [open_block $::env(FROZEN_BASE)] base_db base_block
lassign [open_block $::env(FROZEN_REV)] rev_db rev_block
set dbu [$base_block getDbUnitsPerMicron]
if {[$rev_block getDbUnitsPerMicron] != $dbu} {
  finish "FAIL database units differ ($dbu and [$rev_block getDbUnitsPerMicron] a micron)"
}
set digits [expr {max(0, int(ceil(log10($dbu))))}]
puts "check_frozen: base $::env(FROZEN_BASE)"
puts "check_frozen: revision $::env(FROZEN_REV)"

foreach side {base rev} label {base revision} {
  if {[catch {collect [set ${side}_block]} result]} {
    finish "FAIL $label: $result"
  }
  lassign $result classes($side) macros($side)
}

# Lines that only one side has
# A line that occurs twice on one side and once on the other is a
# difference too, as two identical straps are not one.
proc only_in {first second} {
  set count [dict create]
  foreach line $second {
    dict incr count $line
  }
  set lines {}
  foreach line $first {
    if {[dict exists $count $line] && [dict get $count $line] > 0} {
      dict incr count $line -1
    } else {
      lappend lines $line
    }
  }
  return $lines
}

set names [lsort -unique [concat [dict keys $classes(base)] [dict keys $classes(rev)]]]
set differences {}
set failed_classes {}
set empty_classes {}
puts [format "%-14s %8s %8s %8s %8s" class base revision removed added]
foreach name $names {
  set base_lines [expr {[dict exists $classes(base) $name] ? [dict get $classes(base) $name] : {}}]
  set rev_lines [expr {[dict exists $classes(rev) $name] ? [dict get $classes(rev) $name] : {}}]
  set required [expr {$name eq "macros" || [lindex $name 0] in $supplies}]
  if {$required && ([llength $base_lines] == 0 || [llength $rev_lines] == 0)} {
    lappend empty_classes $name
  }

  if {$name eq "macros"} {
    set removed 0
    set added 0
    foreach inst [lsort [dict keys $macros(base)]] {
      if {![dict exists $macros(rev) $inst]} {
        incr removed
        lappend differences "macro $inst: only in base ([dict get $macros(base) $inst])"
      } elseif {[dict get $macros(base) $inst] ne [dict get $macros(rev) $inst]} {
        incr removed
        incr added
        lappend differences "macro $inst: base [dict get $macros(base) $inst], revision [dict get $macros(rev) $inst]"
      }
    }
    foreach inst [lsort [dict keys $macros(rev)]] {
      if {![dict exists $macros(base) $inst]} {
        incr added
        lappend differences "macro $inst: only in revision ([dict get $macros(rev) $inst])"
      }
    }
  } else {
    set removed_lines [only_in $base_lines $rev_lines]
    set added_lines [only_in $rev_lines $base_lines]
    set removed [llength $removed_lines]
    set added [llength $added_lines]
    foreach line $removed_lines {
      lappend differences "$name: only in base: $line"
    }
    foreach line $added_lines {
      lappend differences "$name: only in revision: $line"
    }
  }

  puts [format "%-14s %8d %8d %8d %8d" $name [llength $base_lines] [llength $rev_lines] $removed $added]
  if {$removed > 0 || $added > 0} {
    lappend failed_classes $name
  }
}

foreach line [lrange $differences 0 [expr {$difference_limit - 1}]] {
  puts "  $line"
}
if {[llength $differences] > $difference_limit} {
  puts "  ... [expr {[llength $differences] - $difference_limit}] more"
}

# Verdict
if {[llength $empty_classes] > 0} {
  finish "FAIL empty on one side: [join $empty_classes {, }]"
}
if {[llength $failed_classes] > 0} {
  set count [llength $differences]
  set noun [expr {$count == 1 ? "difference" : "differences"}]
  finish "FAIL $count $noun in [join $failed_classes {, }], first: [lindex $differences 0]"
}
finish "pass"
