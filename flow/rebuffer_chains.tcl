# Chains of repair buffers
# repair_timing can string dozens of rebuffer cells in series on a side
# path and then fail on it: tree trial 15b ended its tree stage at
# -1.03 ns behind 17 sg13g2_buf_1 cells named rebuffer* in one chain
# (u_col_fft/u_dft, 2.8 ns of delay). Every buffer named rebuffer* that
# drives or is driven by another such buffer, in a chain of at least
# REBUFFER_CHAIN_MIN, is removed, and the caller repairs again.

proc ::rebuffer_chains_strip {min_len} {
  set block [ord::get_db_block]
  # Next and previous links between rebuffer cells
  set next [dict create]
  set prev [dict create]
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {![string match "rebuffer*" [$inst getName]] && ![string match "*/rebuffer*" [$inst getName]]} continue
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} { set in [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
    }
    if {$in eq "" || $out eq "" || $in eq "NULL" || $out eq "NULL"} continue
    dict set cells [$inst getName] [list $in $out]
  }
  dict for {name nets} $cells {
    lassign $nets in out
    set loads {}
    foreach iterm [$out getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [dict exists $cells [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set prev [lindex $loads 0] $name
    }
  }
  set strip {}
  set chains 0
  dict for {name nets} $cells {
    if {[dict exists $prev $name] || ![dict exists $next $name]} continue
    set chain [list $name]
    set at $name
    while {[dict exists $next $at]} {
      set at [dict get $next $at]
      lappend chain $at
    }
    if {[llength $chain] >= $min_len} {
      lappend strip {*}$chain
      incr chains
    }
  }
  if {[llength $strip] == 0} {
    utl::info FLW 976 "rebuffer chains: none of $min_len or more cells"
    return 0
  }
  utl::info FLW 977 "rebuffer chains: $chains chains of $min_len or more cells, [llength $strip] cells removed"
  # remove_buffers with no names would strip every buffer, the tree too
  remove_buffers {*}[lsort -unique $strip]
  return [llength $strip]
}
