# ============================================================================
# scan_swap.tcl   Port partition flops swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
swap_scan_flops

run_hook SCAN_SWAP_HOOK
check_supplies
save_stage scan_swap
