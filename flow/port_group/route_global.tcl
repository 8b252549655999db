# ============================================================================
# route_global.tcl   Port partition global route and repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage cts {slow fast}

# The clock trunk nets keep to the trunk layers, vias and pin access aside.
# Without it a trial layout joined the clock pin to the tree's root buffer
# 2 um below it by 1.9 um of M3.
run_hook TRUNK_ROUTING_HOOK required

set report_dir [file join $build_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

global_route -allow_congestion
refresh_constraints global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
set_dont_use $hold_cells

# Hold buffers on long nets can push a slew over the limit again
repair_design -slew_margin $slew_margin
global_connect

# Only the nets that legalization moves are routed again.
global_route -start_incremental
detailed_placement
tee -file [file join $report_dir route_global.log] \
  [list global_route -end_incremental -verbose -allow_congestion \
     -congestion_report_file [file join $report_dir congestion.rpt]]
check_placement -verbose
check_supplies on

set overflow [route_overflow [file join $report_dir route_global.log]]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  error "global route overflows by $overflow, see [file join $report_dir congestion.rpt]"
}

report_stage route_global global_routing
report_checks -path_delay min -group_path_count 10 -digits 1 \
  > [file join $report_dir route_global_hold.rpt]
save_stage route_global
