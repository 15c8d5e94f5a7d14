# Sanity of the hand-off views in one folder against the final database

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "views_check: $message"
}

foreach name {VIEWS_ODB VIEWS_DIR VIEWS_PIN_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views_check: FAIL $name not set"
    exit 1
  }
}
set dir $::env(VIEWS_DIR)
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc text_of {file} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  return $text
}

# Every view present
set files {xeng.gds xeng.lef xeng.v xeng_pg.v views.txt}
foreach corner $corners {
  lappend files xeng_$corner.lib xeng_$corner.spef xeng_func_$corner.sdc xeng_shift_$corner.sdc
}
foreach file $files {
  set path [file join $dir $file]
  if {![file exists $path]} {
    fail "$file missing"
  } elseif {[file size $path] == 0} {
    fail "$file empty"
  }
}

# Ports and outline of the database
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
if {[llength $ports] != $::env(VIEWS_PIN_COUNT)} {
  fail "the database has [llength $ports] ports, $::env(VIEWS_PIN_COUNT) expected"
}

proc compare_ports {view found} {
  set found [lsort -unique $found]
  set missing {}
  foreach port $::ports {
    if {$port ni $found} { lappend missing $port }
  }
  set extra {}
  foreach name $found {
    if {$name ni $::ports} { lappend extra $name }
  }
  if {[llength $missing]} {
    fail "$view lacks [llength $missing] ports, first [lindex $missing 0]"
  }
  if {[llength $extra]} {
    fail "$view has [llength $extra] ports not in the database, first [lindex $extra 0]"
  }
  if {![llength $missing] && ![llength $extra]} {
    puts "views_check: $view has all [llength $found] ports"
  }
}

# Abstract
set lef [file join $dir xeng.lef]
if {[file size $lef] > 0} {
  set text [text_of $lef]
  if {![regexp {MACRO xeng\s.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> lef_width lef_height]} {
    fail "xeng.lef has no MACRO xeng with a SIZE"
  } elseif {abs($lef_width - $width) > 0.0005 || abs($lef_height - $height) > 0.0005} {
    fail "xeng.lef is $lef_width x $lef_height um, the block $width x $height um"
  } else {
    puts "views_check: xeng.lef is $lef_width x $lef_height um"
  }
  set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text]
  compare_ports xeng.lef [lmap {line name} $pins { set name }]
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![regexp "PIN $name\\s+DIRECTION \\S+ ;\\s+USE $use ;\\s+PORT\\s+LAYER TopMetal1 ;" $text]} {
      fail "xeng.lef: $name is not a $use pin on TopMetal1"
    }
  }
}

# Liberty at each corner
# The clock-to-output of m_axis_tdata[0] is taken from its rising-edge arc
# on clk, every entry of the rise and fall tables.
proc clock_to_output {text port} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} { return {} }
  set depth 0
  set end -1
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { set end $i; break } }
    }
  }
  if {$end < 0} { return {} }
  set group [string range $text $start $end]
  if {![regexp {related_pin\s*:\s*"clk"\s*;\s*timing_type\s*:\s*rising_edge\s*;} $group]} { return {} }
  set values {}
  foreach {match numbers} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{\s*index_1\([^)]*\);\s*values\("([^"]*)"\)} $group] {
    lappend values {*}[split $numbers ", "]
  }
  return [lsearch -all -inline -not -exact $values ""]
}

set delays {}
foreach corner $corners {
  set file xeng_$corner.lib
  set path [file join $dir $file]
  if {![file exists $path] || [file size $path] == 0} continue
  set text [text_of $path]
  if {![regexp {^\s*library\s*\(\s*(\S+?)\s*\)} $text -> library] || [string first $corner $library] < 0} {
    fail "$file: library name does not name $corner"
  }
  set pins [regexp -all -inline {pin\("([^"]+)"\)} $text]
  compare_ports $file [lmap {match name} $pins { set name }]
  set values [clock_to_output $text {m_axis_tdata[0]}]
  if {[llength $values] < 2 || [lsearch -not -regexp $values {^[0-9.]+$}] >= 0} {
    fail "$file: no clock-to-output table for m_axis_tdata\[0\]"
    continue
  }
  dict set delays $corner $values
  puts [format "views_check: %s clock-to-output m_axis_tdata\[0\] %.3f to %.3f ns" $corner \
          [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Corners in order
# A view written with another corner loaded takes the slow corner's
# clock-to-output, so fast must be below typical and typical below slow.
foreach {lower higher} {fast_1p32V_m40C typ_1p20V_25C typ_1p20V_25C slow_1p08V_125C} {
  if {![dict exists $delays $lower] || ![dict exists $delays $higher]} continue
  set low [dict get $delays $lower]
  set high [dict get $delays $higher]
  if {[llength $low] != [llength $high]} {
    fail "clock-to-output tables of $lower and $higher differ in size"
    continue
  }
  foreach a $low b $high {
    if {$a >= $b} {
      fail "clock-to-output of m_axis_tdata\[0\] at $lower ($a ns) is not below $higher ($b ns)"
      break
    }
  }
}

# Netlists, SPEF and SDC
foreach file {xeng.v xeng_pg.v} {
  set path [file join $dir $file]
  if {[file exists $path] && [file size $path] > 0 && ![regexp -line {^module xeng\s*\(} [text_of $path]]} {
    fail "$file has no module xeng"
  }
}
foreach corner $corners {
  set path [file join $dir xeng_$corner.spef]
  if {![file exists $path] || [file size $path] == 0} continue
  set channel [open $path r]
  set head [read $channel 4096]
  close $channel
  if {![regexp {\*DESIGN\s+"xeng"} $head]} {
    fail "xeng_$corner.spef is not a SPEF of xeng"
  }
}
foreach mode {func shift} {
  foreach corner $corners {
    set path [file join $dir xeng_${mode}_$corner.sdc]
    if {[file exists $path] && [file size $path] > 0 && ![regexp {create_clock -name clk } [text_of $path]]} {
      fail "xeng_${mode}_$corner.sdc creates no clk"
    }
  }
}

# Insertion of each clock at each corner
set path [file join $dir views.txt]
if {[file exists $path] && [file size $path] > 0} {
  set text [text_of $path]
  foreach clock {clk pclk} {
    if {![regexp -line "^$clock\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s*$" $text -> slow typ fast]} {
      fail "views.txt has no insertion of $clock at three corners"
    } elseif {!($fast < $typ && $typ < $slow)} {
      fail "views.txt: insertion of $clock is not fast < typ < slow"
    }
  }
}

if {[llength $failures]} {
  puts "views_check: FAIL [llength $failures] problems, first: [lindex $failures 0]"
  exit 1
}
puts "views_check: pass"
