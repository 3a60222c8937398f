# ============================================================================
# zsc_common.sdc
# Margins, port budgets and crossings of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Margins and design rules
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# Liberty's fanout limit of 8 binds the clock nets as well. Slew is held to
# 1 ns, well inside Liberty's 2.5 ns, to keep slow edges off the pixel paths.
set_max_fanout     8   [current_design]
set_max_transition 1.0 [current_design]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# A timing view for the chip leaves the drivers out, since they would be
# counted into every arc of the view.
if {![info exists timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_pix clk_ahb}]
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
}

set_load 0.010 [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# Pixel clock ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_pix]

# Scan chains 0 to 6 run on the pixel clock and chain 7 on the fabric clock.
# scan_en reaches flops of both clocks, so it is timed against each.
set pixel_in  [get_ports {rst_pix_n px_* pt_*}]
set lane_in   [get_ports ln_ready*]
set lane_out  [get_ports {ln_data* ln_valid*}]
set trim_in   [get_ports trim_in*]
set trim_out  [get_ports trim_out*]
set scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$outside -max 3.30 $pixel_in
set_input_delay  {*}$outside -min 0.00 $pixel_in
set_input_delay  {*}$outside -max 3.75 $lane_in
set_input_delay  {*}$outside -min 0.00 $lane_in
set_output_delay {*}$outside -max 3.75 $lane_out
set_output_delay {*}$outside -min 0.00 $lane_out
set_input_delay  {*}$outside -max 3.75 $trim_in
set_input_delay  {*}$outside -min 0.00 $trim_in
set_output_delay {*}$outside -max 3.75 $trim_out
set_output_delay {*}$outside -min 0.00 $trim_out
set_input_delay  {*}$outside -max 6.00 $scan_in
set_input_delay  {*}$outside -min 0.00 $scan_in
set_output_delay {*}$outside -max 6.00 $scan_out
set_output_delay {*}$outside -min 0.00 $scan_out
set_input_delay  {*}$outside -max 6.00 -add_delay [get_ports scan_en]
set_input_delay  {*}$outside -min 0.00 -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Fabric clock ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_ahb]

set ahb_in    [get_ports -filter "direction == input" {rst_ahb_n ahb_*}]
set ahb_out   [get_ports -filter "direction == output" ahb_*]
set scan_in   [get_ports {scan_in[7]}]
set scan_out  [get_ports {scan_out[7]}]

set_input_delay  {*}$outside -max 10.0 $ahb_in
set_input_delay  {*}$outside -min 0.00 $ahb_in
set_output_delay {*}$outside -max 10.0 $ahb_out
set_output_delay {*}$outside -min 0.00 $ahb_out
set_input_delay  {*}$outside -max 6.00 $scan_in
set_input_delay  {*}$outside -min 0.00 $scan_in
set_output_delay {*}$outside -max 6.00 $scan_out
set_output_delay {*}$outside -min 0.00 $scan_out
set_input_delay  {*}$outside -max 6.00 -add_delay [get_ports scan_en]
set_input_delay  {*}$outside -min 0.00 -add_delay [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Paths into the fabric clock carry request toggles and the status bank, which
# holds still while the fabric side samples it, so one pixel period of the
# grade bounds them.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_ahb]
# Paths into the pixel clock carry acknowledge toggles and the holding bank,
# bounded the same way.
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_pix]
# The clocks are unrelated, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_ahb]
# Likewise from the fabric clock to the pixel clock.
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_pix]
