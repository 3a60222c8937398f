# ============================================================================
# zsc_common.toml
# Sign-off settings shared by both revisions of zsc
# ============================================================================

patience = 3

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Reset release is timed as an input of its own clock, with the budget of
# that clock's data inputs.
[[timing.port]]
name     = "rst_pix_n"
input_ns = [0.0, 3.3]

[[timing.port]]
name     = "rst_ahb_n"
input_ns = [0.0, 10.0]

# In shift mode every functional port keeps its functional budget, so that
# no path goes unconstrained while the chains shift.
[[timing.port]]
name      = "px_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "pt_*"
modes     = ["shift"]
input_ns  = [0.0, 3.3]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ln_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "trim_*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# In func mode the scan ports keep their shift budget.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
          "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite signals that a slave without bursts, protection or locking ignores, the byte offset of word transfers, the bit that tells SEQ from NONSEQ, and write data above bit 15, which no register holds"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.request"]
reason = "snapshot request into the fabric clock, a 2-bit code that changes one bit at a time, each bit through two flip-flops"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.acknowledge"]
reason = "snapshot acknowledge into the pixel clock, a 2-bit code that copies the request and so changes one bit at a time, each bit through two flip-flops, except at a fabric reset, which clears it in one step (specification, section 5.8)"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.hold_*"]
reason = "holding bank, changed only when the fabric side serves a request and loaded by the pixel side only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.bank_*"]
reason = "status bank, changed only with a request and sampled by the fabric side only after the synchronized request"

# ----------------------------------------------------------------------------
# Registers compared by simulation
# ----------------------------------------------------------------------------

# The comparison's RTL reader packs the two-entry array capture_pending
# with element 0 in bit 1, while synthesis names each element by its index,
# so by name each table's capture-pending register meets the other table's
# (run 005). The capture registers behind each table's clock gate then
# differ too. The flow's equivalence proof pairs them by function and ends
# equivalent.
[[retimed]]
registers = ["u_index_builder.capture_pending*"]
reason    = "the comparison reads element 0 of the two-entry array capture_pending as bit 1 while synthesis names it by its index, so by name each table's register pairs with the other table's (run 005)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules (latch-up, wide metal, fill) are left out, as a
# release run of a block over 10,000 cells leaves them out. They run on one
# core a deck and took 65 minutes of each whole run on this outline. Both
# revisions of release 1.0 passed them (runs 007, 008 and 009).
[decks]
extra_rules = false
