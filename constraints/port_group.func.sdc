# ============================================================================
# port_group.func.sdc   Functional-mode constraints of the port partition
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 970 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] port_group.common.sdc]
