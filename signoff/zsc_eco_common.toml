# ============================================================================
# zsc_eco_common.toml
# Sign-off settings shared by the four release 3.1 runs
# ============================================================================

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Without the patch the copy of the RTL is release 3.0's, whose 8-item
# record queue drops a record in scattered-hit frames at the link budget.
[[fault]]
patch   = "tests/cases/eco_patch_left_out.patch"
command = "make sim-record-loss"
says    = "records dropped"
