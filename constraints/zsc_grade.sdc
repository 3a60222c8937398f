# ============================================================================
# zsc_grade.sdc
# Pixel clock period of the speed grade
# ============================================================================

# The grade is chosen by PIX_PERIOD in the environment, 8.33 ns for the
# 120 MHz grade and 7.69 ns for the 130 MHz grade. Every constraint that
# follows the pixel clock takes its period from here.
if {![info exists ::env(PIX_PERIOD)]} {
    error "PIX_PERIOD not set: 8.33 for the 120 MHz grade, 7.69 for the 130 MHz grade"
}
set pix_period $::env(PIX_PERIOD)
if {$pix_period ni {8.33 7.69}} {
    error "PIX_PERIOD $pix_period is neither grade's period"
}
