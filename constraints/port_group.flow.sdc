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
# timed at the functional period and get their hold repair in layout. It
# changes only between shift and capture, so it is given the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
