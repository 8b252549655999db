# ============================================================================
# place_global.tcl   Top timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage scan_swap

run_hook GLOBAL_PLACE_HOOK
global_placement -timing_driven -density $place_density
check_macros

report_stage place_global
save_stage place_global
