# ============================================================================
# zsc_eco_common.toml
# Sign-off settings shared by the four release 3.2 runs
# ============================================================================

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Without the record queue patches the copy of the RTL has release 3.0's
# 8-item queue, which drops a record in scattered-hit frames at the link
# budget.
[[fault]]
patch   = "tests/cases/eco_patch_left_out.patch"
command = "make sim-record-loss"
says    = "records dropped"

# Without release 3.2's admission the run builder is release 3.1's, which
# drops the first record of a frame that follows a flush burst.
[[fault]]
patch   = "tests/cases/eco_admission_left_out.patch"
command = "make eco-rtl review-cases RTL_DIR=build/eco/rtl REVIEW_BUILD=build/sim_review_fault"
says    = "frame 4: expected 24 run records, observed 23"

# Without the pulse ID patch a lost frame reports the last held frame's
# pulse ID.
[[fault]]
patch   = "tests/cases/eco_pulse_left_out.patch"
command = "make eco-rtl review-cases RTL_DIR=build/eco/rtl REVIEW_BUILD=build/sim_review_fault"
says    = "STAT_PULSE[15:0] expected"

# Without the confirmed acknowledge a fabric reset's half-cleared code
# completes a waiting request.
[[fault]]
patch   = "tests/cases/eco_acknowledge_left_out.patch"
command = "make sim-config-cdc"
says    = "that no serve of it copied"
