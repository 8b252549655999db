# ============================================================================
# long_life.tcl   Long-life grade applied over the ASAP7 kit
# ============================================================================

# ----------------------------------------------------------------------------
# Corner role
# ----------------------------------------------------------------------------

# Sign-off names the role of each timing session. Synthesis and the flow set
# grade_role or GRADE_ROLE. OpenSTA has no derate per corner, so a session
# that holds several corners takes the slow factors, which is pessimistic at
# the fast corner.
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set grade_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::grade_role]} {
  set grade_role $::grade_role
} elseif {[info exists ::env(GRADE_ROLE)]} {
  set grade_role $::env(GRADE_ROLE)
} else {
  set grade_role slow
  puts "long_life: no corner role given, slow corner factors applied"
}
if {$grade_role ni {slow typical fast}} {
  error "long_life: unknown corner role '$grade_role'"
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set aging_late [expr {$grade_role eq "slow" ? 1.06 : 1.0}]
set ocv_late   1.05
set ocv_early  0.95
set sram_late  1.10
set sram_early 0.90

set_timing_derate -early $ocv_early                        -cell_delay
set_timing_derate -late  [expr {$ocv_late * $aging_late}]  -cell_delay
set_timing_derate -early $ocv_early                        -net_delay
set_timing_derate -late  $ocv_late                         -net_delay

# The SRAM macros have a typical view only, so they take 10% instead of 5%.
foreach sram {fakeram_256x64 fakeram_256x128} {
  set sram_cells [get_lib_cells -quiet */$sram]
  if {[llength $sram_cells] == 0} {
    continue
  }
  set_timing_derate -early $sram_early                       -cell_delay $sram_cells
  set_timing_derate -late  [expr {$sram_late * $aging_late}] -cell_delay $sram_cells
}

# ----------------------------------------------------------------------------
# Transition limits
# ----------------------------------------------------------------------------

if {[llength [all_clocks]] == 0} {
  error "long_life: no clock defined yet, source the grade after create_clock"
}
set_max_transition             120 [current_design]
set_max_transition -clock_path  60 [all_clocks]

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------

set ::clock_trunk_layers [dict create \
  port_group  {M5 M6} \
  switch_core {M6 M7}]
