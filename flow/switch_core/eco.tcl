# ============================================================================
# eco.tcl   Last timing repair on the routed layout
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage route_detail {slow typical fast}
set report_dir [file join $build_dir reports]
set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -for_timing -ext_model_file $rules

# ----------------------------------------------------------------------------
# Repair where the extracted layout misses
# ----------------------------------------------------------------------------

# The three corners share one session here, so the aging derate of the slow
# corner also reaches the others, which errs on the safe side for hold. The
# typical corner is among them because sign-off found hold misses there that
# the slow and fast corners did not show.
set setup_slack [worst_slack_of max]
set hold_slack  [worst_slack_of min]
set slew_pins   [slew_violators]
puts "eco: extracted setup slack $setup_slack ps, hold slack $hold_slack ps, [llength $slew_pins] slew misses"

if {$setup_slack < 0 || $hold_slack < 0 || [llength $slew_pins] > 0} {
  set touched [eco_timing_round $eco_setup_margin $hold_margin $slew_pins]
  puts "eco: $touched nets routed again"

  # A call that stops with violations left is continued from its wires
  set drc_report [file join $report_dir eco_drc.rpt]
  for {set pass 1} {$pass <= 4} {incr pass} {
    detailed_route -output_drc $drc_report -verbose 1
    if {[detailed_route_drc_count $drc_report] == 0} {
      break
    }
  }
  require_clean_route $drc_report
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  check_supplies on
  check_antennas
} else {
  puts "eco: nothing to repair"
}

save_stage eco
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_extracted none
