# ----------------------------------------------------------------------------
# zsc_130.limits.toml
# Sign-off limits of the zsc block's 130 MHz speed grade: the pixel clock at
# 7.69 ns; every other clock, port budget, layer and limit as in the 120 MHz
# grade. Port budgets keep their absolute external delays.
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.69

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 7.69
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "clk_ahb"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "px_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "pt_*"
modes     = ["func"]
input_ns  = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ln_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "trim_*"
modes     = ["func"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "clk_*"
driver    = "sg13g2_buf_8"

[[timing.port]]
name      = "rst_*"
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_rate_khz"
min    = 28.2

# Outline of the base revision at 47% utilization at the start of placement,
# the same as the 120 MHz grade's
[[goal]]
figure = "die_area_um2"
max    = 4025000
