# ============================================================================
# port_group.shift.sdc   Scan-shift constraints of the port partition
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift holds scan_en high, which opens every clock gate through its
# test enable and selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] port_group.common.sdc]
