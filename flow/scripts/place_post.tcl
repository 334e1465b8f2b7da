# ==============================================================================
# place_post.tcl
# Scan chains, then spare cells, after global placement
# ==============================================================================

# The spares come after the stitch, so that no spare flop joins a chain
set post_place_dir [file dirname [info script]]
source [file join $post_place_dir scan_stitch.tcl]
source [file join $post_place_dir spares.tcl]
