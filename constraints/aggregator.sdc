# ==========================================================================
# aggregator.sdc
# Top constraints in the func and shift modes
# ==========================================================================

set mode $::SIGNOFF_MODE
if {$mode ni {func shift}} {
    error "aggregator.sdc: unknown mode $mode"
}

# Clocks
set core_period [expr {$mode eq "func" ? 8.68 : 40.0}]
set ring_period [expr {$mode eq "func" ? 50.0 : 40.0}]
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Clock-path transition limit
# The sign-off holds every clock pin to 150 ps at the typical corner. Over
# the loads of the clock tree, the kit's clock buffers switch 1.54 times
# slower at the slow corner than at the typical one, so the limit at the slow
# corner is 0.23 ns (plan, section 7). It holds at every corner.
set_max_transition 0.23 -clock_path [all_clocks]

# Mode
# Scan enable and scan mode are low in func and high in shift, which selects
# either the functional or the shift paths of every scan flop and clock gate
# and, in shift, holds both reset synchronizers inactive.
set_case_analysis [expr {$mode eq "shift"}] [get_ports {scan_enable scan_mode}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the top's port registers.
# Scan ports take 40% of their clock's period outside.
source /opt/signoff/sdc.tcl
set scan_share 0.40

# Core clock interfaces
set core [at_mean_arrival clk]
set_input_delay  {*}$core -max 3.5 [get_ports in_*]
set_input_delay  {*}$core -min 0.0 [get_ports in_*]
set_output_delay {*}$core -max 4.3 [get_ports out_*]
set_output_delay {*}$core -min 0.0 [get_ports out_*]
set_input_delay  {*}$core -max [expr {$scan_share * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max [expr {$scan_share * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# Ring clock interfaces
set ring [at_mean_arrival ring_clk]
set_input_delay  {*}$ring -max 22.0 [get_ports ring_in_*]
set_input_delay  {*}$ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 22.0 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out_*]
set_input_delay  {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_in[3]}]
set_input_delay  {*}$ring -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max [expr {$scan_share * $ring_period}] [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]

# Asynchronous resets
# rst_n and ring_rst_n assert the reset synchronizers asynchronously and are
# released through them, so they are bounded to one core period with no
# hold check.
set reset_bound 8.68
set_max_delay $reset_bound -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock domain crossings
# Words cross between clk and ring_clk through held registers and two-flop
# synchronizers, so these paths are bounded to one core period for the skew
# between a held word and its request, and have no hold check.
set crossing_bound 8.68
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
