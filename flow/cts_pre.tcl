# Before the tree: detach the SRAM clock pins, so that the tree builder
# builds the register tree alone. The SRAMs get their own branch after the
# tree (sram_clock.tcl), earlier than the registers by the offset that the
# constraints document derives ("SRAM clock branch").
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} {
    continue
  }
  foreach term {A_CLK B_CLK} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} {
      error "cts_pre: [$inst getName]/$term is not on net clk"
    }
    $iterm disconnect
    lappend ::sram_clock_pins [list [$inst getName] $term]
  }
}
if {[llength $::sram_clock_pins] != 20} {
  error "cts_pre: [llength $::sram_clock_pins] SRAM clock pins detached, 20 expected"
}
puts "cts_pre: detached [llength $::sram_clock_pins] SRAM clock pins from clk"

source [file join [file dirname [info script]] clock_gates.tcl]
if {[info exists ::env(CLOCK_REGION_SPAN_UM)] && $::env(CLOCK_REGION_SPAN_UM) ne ""} {
  source [file join [file dirname [info script]] clock_regions.tcl]
}
