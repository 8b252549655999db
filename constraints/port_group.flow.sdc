# ============================================================================
# port_group.flow.sdc   Layout constraints of the port partition
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 970 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

source [file join [file dirname [file normalize [info script]]] port_group.common.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is left free, so that the shift paths through the scan inputs are
# timed at the functional period and get their hold repair in layout.
set_input_delay {*}$outside 0 [get_ports scan_en]

# scan_en changes only between shift and capture, at the 10 ns scan clock,
# and the functional mode holds it low. Its paths are bounded by one scan
# period less the top's 390 ps scan budget instead of a core period. Hold
# is still checked, so that its tree gets hold repair.
set_max_delay 9610 -from [get_ports scan_en]
