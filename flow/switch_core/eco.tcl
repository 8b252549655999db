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
set slew_misses [llength [slew_violators]]
set clock_misses [clock_repairs_due $clock_slew_target $clock_slew_limit]
puts "eco: extracted setup slack $setup_slack ps, hold slack $hold_slack ps, $slew_misses slew misses,\
  $clock_misses clock nets to mend"

# Drivers are strengthened below a target under the limit, so that nets
# near it stay under once their neighbours are routed again. Each round's
# new routes can bring a few misses of their own, so slews get more rounds.
# Clock nets are mended ahead of the timing repair in the same round, so
# that hold and setup are repaired on the changed clock; a later round
# that still finds a clock net above its target is a timing round again.
if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0 || $clock_misses > 0} {
  set touched [eco_timing_round $eco_setup_margin $hold_margin [slew_violators $eco_slew_target] \
                 $clock_slew_target $clock_slew_limit]
  puts "eco: $touched nets routed again"
  finish_eco_route $report_dir
  for {set round 2} {$round <= $eco_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $rules
    set slew_misses [llength [slew_violators]]
    set clock_misses [clock_repairs_due $clock_slew_target $clock_slew_limit]
    puts "eco: round $round, $slew_misses slew misses, $clock_misses clock nets to mend"
    if {$slew_misses == 0 && $clock_misses == 0} {
      break
    }
    if {$clock_misses > 0} {
      set touched [eco_timing_round $eco_setup_margin $hold_margin [slew_violators $eco_slew_target] \
                     $clock_slew_target $clock_slew_limit]
    } else {
      set touched [eco_slew_round [slew_violators $eco_slew_target]]
    }
    puts "eco: $touched nets routed again"
    finish_eco_route $report_dir
  }
} else {
  puts "eco: nothing to repair"
}

# A clock trunk net that the rounds' routes took off the trunk layers is
# routed again, ahead of its neighbours, before the last checks.
run_hook TRUNK_REROUTE_HOOK required

# A slew miss that the rounds leave stops the stage, since the layout would
# fail sign-off's electrical check.
extract_parasitics -for_timing -ext_model_file $rules
set slew_left [slew_violators]
if {[llength $slew_left] > 0} {
  error "eco: [llength $slew_left] slew misses left after the ECO: [join [lrange $slew_left 0 9] {, }]"
}

# Clock nets still above the target are listed; the project's clock
# transition check on sign-off's extraction judges them against the limit.
set clock_left [clock_slew_misses $clock_slew_target]
set handle [open [file join $report_dir eco_clock_slew.txt] w]
puts $handle "clock nets above $clock_slew_target ps (estimate, slow corner): [llength $clock_left]"
foreach miss $clock_left {
  puts $handle [format "%.1f %s" {*}$miss]
}
close $handle
puts "eco: [llength $clock_left] clock nets above the clock target after the ECO"

save_stage eco
write_db  [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

extract_parasitics -for_timing -ext_model_file $rules
report_stage eco_extracted none
