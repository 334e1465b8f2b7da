# ==============================================================================
# sram_clock.tcl
# SRAM clock pins one tree level nearer the root
# ==============================================================================

# An SRAM's read data takes most of the cycle to its registers, so a clock
# that reaches the SRAM after them costs its read paths the difference. The
# tree balances the SRAM pins with the registers, so each SRAM clock pin is
# moved from its leaf net to the net that drives the leaf buffer, and a leaf
# buffer left without loads is removed. The SRAM's own input paths have over
# a nanosecond of setup slack to give.
set block [ord::get_db_block]
set lifted 0
set removed 0

set srams [lmap inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set inst
}]

foreach inst $srams {
  foreach iterm [$inst getITerms] {
    if {![string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 994 "sram clock: [$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
    set driver [lindex [lmap term [$net getITerms] { if {[$term isOutputSignal]} { set term } else { continue } }] 0]
    if {$driver eq ""} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set parent [[$buffer findITerm A] getNet]
    if {$parent eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $parent
    incr lifted
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
utl::info FLW 995 "sram clock: $lifted SRAM clock pins lifted one level, $removed leaf buffers removed"
