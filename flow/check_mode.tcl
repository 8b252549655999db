# ============================================================================
# check_mode.tcl   One mode's constraints and slack on a layout stage
# ============================================================================

source [file join [file dirname [info script]] $::env(LEVEL) setup.tcl]

set stage [setting CHECK_STAGE scan_stitch]
load_stage $stage

# Guides are not kept in the database, so a routed stage is routed again
# for its parasitics.
set parasitics placement
if {$stage eq "route_global"} {
  global_route -allow_congestion
  set parasitics global_routing
}

report_stage mode_${stage}_[file rootname [file tail $sdc_file]] $parasitics
