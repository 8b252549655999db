# ============================================================================
# place_detail.tcl   Port partition repair and detailed placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage scan_stitch

global_placement -timing_driven -incremental -density $place_density

# Every input gets a buffer of its own, so that no port meets logic
# directly. Repair took one of them out again, so the wires from the ports
# to their buffers are kept.
buffer_ports -inputs
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]
estimate_parasitics -placement
repair_design

# Pin swaps and restructuring are left out, so that the netlist keeps the
# synthesized logic for the equivalence check.
repair_timing -setup -skip_pin_swap
global_connect
run_hook DETAIL_PLACE_HOOK
detailed_placement
check_placement -verbose
check_supplies on

report_stage place_detail
save_stage place_detail
