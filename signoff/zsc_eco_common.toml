# ============================================================================
# zsc_eco_common.toml
# Sign-off settings shared by the four release 3.3 runs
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

# Without release 3.3's record room the record queue is release 3.2's,
# which drops records of the next frame's row 0 after held frames.
[[fault]]
patch   = "tests/cases/eco_room_left_out.patch"
command = "make eco-rtl review-cases RTL_DIR=build/eco/rtl REVIEW_BUILD=build/sim_review_fault REVIEW_TESTS=tests/cases/review/fault_11_held_frames_drop_records.sv"
says    = "cases lost records inside the envelope"

# Without release 3.3's count the frames in judgment wrap at eight, and the
# count's assertion fails on one-word frames back to back.
[[fault]]
patch   = "tests/cases/eco_judged_left_out.patch"
command = "make eco-rtl review-cases RTL_DIR=build/eco/rtl REVIEW_BUILD=build/sim_review_fault REVIEW_TESTS=tests/cases/review/fault_12_one_word_frames.sv"
says    = "frames in judgment overflow"
