# ============================================================================
# switch_core.common.sdc   Port budgets and limits of the switching core
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. grade long_life.tcl]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load  5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" s_axil_*]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axil_outside [at_mean_arrival axil_clk]

# MAC interfaces
set mac_inputs  [get_ports -filter "direction == input"  mac_*]
set mac_outputs [get_ports -filter "direction == output" mac_*]

set_input_delay  {*}$core_outside -max 390 $mac_inputs
set_input_delay  {*}$core_outside -min   0 $mac_inputs
set_output_delay {*}$core_outside -max 390 $mac_outputs
set_output_delay {*}$core_outside -min   0 $mac_outputs

# AXI4-Lite interface
set axil_inputs  [get_ports -filter "direction == input"  s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]

set_input_delay  {*}$axil_outside -max 1050 $axil_inputs
set_input_delay  {*}$axil_outside -min    0 $axil_inputs
set_output_delay {*}$axil_outside -max 1050 $axil_outputs
set_output_delay {*}$axil_outside -min    0 $axil_outputs

# Scan interface
# Chains 0 to 9 run on core_clk and chain 10 on axil_clk. The scan pins sit
# with the other die pins and take the MAC budget.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                              scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]

set_input_delay  {*}$core_outside -max 390 $core_scan_in
set_input_delay  {*}$core_outside -min   0 $core_scan_in
set_output_delay {*}$core_outside -max 390 $core_scan_out
set_output_delay {*}$core_outside -min   0 $core_scan_out
set_input_delay  {*}$axil_outside -max 390 [get_ports {scan_in[10]}]
set_input_delay  {*}$axil_outside -min   0 [get_ports {scan_in[10]}]
set_output_delay {*}$axil_outside -max 390 [get_ports {scan_out[10]}]
set_output_delay {*}$axil_outside -min   0 [get_ports {scan_out[10]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset enters the D pin of a synchronizer's first stage. The input
# delay gives the timer a launch on the synchronizer's clock, so that the
# first stage is a timed endpoint, and the bound below takes its place.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$axil_outside 0 [get_ports axil_rst_n]

# rst_n is asserted asynchronously into a two-stage synchronizer on
# core_clk, so its path to the first stage is bounded by one core period.
set_max_delay -ignore_clock_latency 970 -from [get_ports rst_n]
# Being asynchronous, rst_n has no hold relation to core_clk.
set_false_path -hold -from [get_ports rst_n]

# axil_rst_n enters a two-stage synchronizer on axil_clk in the same way. It
# is bounded by one core period too, half of its own clock's.
set_max_delay -ignore_clock_latency 970 -from [get_ports axil_rst_n]
# Being asynchronous, axil_rst_n has no hold relation to axil_clk.
set_false_path -hold -from [get_ports axil_rst_n]
