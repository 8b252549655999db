# ============================================================================
# switch_core.func.sdc   Functional-mode constraints of the switching core
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk and axil_clk
# ----------------------------------------------------------------------------
# Both clocks are timed as synchronous, with aligned rising edges.
create_clock -name core_clk -period  970 [get_ports clk]
create_clock -name axil_clk -period 1940 [get_ports axil_clk]

# axil_clk is clk divided by two outside the core and arrives 30 to 120 ps
# after clk at the ports, so the offset is its source latency.
set_clock_latency -source -early  30 [get_clocks axil_clk]
set_clock_latency -source -late  120 [get_clocks axil_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] switch_core.common.sdc]
