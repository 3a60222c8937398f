.. ===========================================================================
.. 001_trial_synthesis.rst
.. Trial synthesis and the lane FIFO depth
.. ===========================================================================

=====================================
Run 001: trial synthesis of the block
=====================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with the
flow's synthesis script, once for each of three lane FIFO depths, to set
``LANE_FIFO_DEPTH`` nearest the planned 31,000 cells. Every other setting
was equal between the three runs, and scan flip-flops were not yet swapped
in.

.. table:: Cells against lane FIFO depth (RTL of the commit that sets depth 8)

   =====  ======  =========  ==========================  ================
   Depth  Cells   Registers  Standard-cell area (um2)    Worst slack (ns)
   =====  ======  =========  ==========================  ================
   8      44,237  9,635      786,000                     -1.52
   16     45,629  10,155     820,000                     -1.83
   24     46,753  10,675     852,000                     -1.94
   =====  ======  =========  ==========================  ================

The area excludes the 14 macros (1.565 mm2). Slack is at ideal clocks and
wires by fanout alone, before any repair. Depth 8 comes nearest the planned
count, so it was set. Every depth from 8 to 24 sustains one word per cycle
on every lane in the packer unit test, so the choice costs no throughput.

The block is 43% over the planned count at depth 8. The largest units were
the lane packer (19,000 cells with the lane FIFOs and write assemblers) and
the run builder, whose word ring selected every word among many chunk
positions. The worst paths were the lane reader's fetch computation in the
packer (``trailer_head`` to ``read_ptr``, -1.52 ns) and the run builder's
record count (-1.45 ns). Both went to an RTL timing and area pass.
