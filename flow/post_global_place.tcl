# ---------------------------------------------------------------------------
# post_global_place.tcl : after global placement, gates then scan chains
# ---------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/gate_placement.tcl
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
