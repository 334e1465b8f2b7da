# ==============================================================================
# route_post.tcl
# Fill cells of the level's list after antenna repair
# ==============================================================================

# The antenna repair after detailed routing fills the gaps round its diodes
# with any spacer of the library, decap cells too, which break the kit's
# Metal1 spacing rule. Such cells are taken out and their gaps filled again
# from the level's list.
set block [ord::get_db_block]
set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] && [lsearch -exact $::env(LEVEL_FILL_CELLS) [$master getName]] < 0} {
    odb::dbInst_destroy $inst
    incr replaced
  }
}
if {$replaced > 0} {
  filler_placement -prefix FILLER_ROUTE_ $::env(LEVEL_FILL_CELLS)
  global_connect
  check_placement
}
utl::info FLW 947 "route fill: $replaced spacers outside the level's fill cells replaced"
