.. ===========================================================================
.. 008_strip_signoff.rst
.. The strip revision from the base revision's final layout
.. ===========================================================================

============================================
Run 008: the strip revision and its sign-off
============================================

The strip revision was built by ``make finish VARIANT=strip`` from the base
revision's final layout of run 007, at commit 3ba3f8a, and signed off
by ``signoff run signoff/zsc_strip.toml --record``. Its configuration shares
the modes, port budgets, crossings and exceptions of the base revision
through ``signoff/zsc_common.toml``, includes the same locked limits, and
holds a ``[frozen]`` table that starts from the base revision's final DEF
and keeps the logic, the ports and the pin order.

Outline and floorplan
=====================

The strip stage measured 2.115 mm2 of free area in the base revision's
final layout and took one eighth of it off the east edge:

::

    base die                   2963.52 x  1350.00 um
    base free area                2114701 um2
    strip width                 199.68 um
    die                        2763.84 x  1350.00 um
    core                       2743.68 x  1326.78 um at (10.08, 11.34)
    lane pins moved                 72

No macro moved. The packer band keeps 202 um of its 402 um, and the packer's
cells spread into the east ends of the run buffer channels and the free
area under the run buffer column. The wires, grid, fill and decap of the
base layout were removed, the grid was built again, and placement went on
from the base revision's places (incremental, ideal clocks). The reset
trees and the clock trees were built again, and repair may size and buffer
but neither rebuild logic nor swap pins, nor take a port's buffer away.

.. table:: Strip revision through the flow

   ===================================  ==================
   Figure                               Value
   ===================================  ==================
   Utilization at start (base cells)    53.7%
   Placed slack, slow, incremental      -1.717 ns
   Placed slack, slow, after repair     +0.309 ns
   Overflow before detailed routing     1 track (see below)
   Router violations                    0
   Slack after the second ECO round     +0.631 ns, hold +0.089 ns
   ===================================  ==================

Global-route overflow
=====================

The base revision's floorplan ends global route without overflow, but in
the narrower packer band one track remained at a corner of the run buffer
column, where the channels' signals and the clock trunks turn north and
south. Three attempts were made, each through the whole flow:

.. table:: Attempts on the strip revision's overflow (global route after the tree)

   ==========================================================  ======================
   Attempt                                                     Overflow
   ==========================================================  ======================
   Base floorplan and settings (keep-out strip, root rule)     1 track, macro 2 corner
   Keep-out strip widened to 20 um                             4 tracks, channels
   No non-default rule on the clock tree                       1 track, macro 1 corner
   ==========================================================  ======================

The widened strip pushed the packer's cells into the run buffer channels,
whose east ends then overflowed horizontally. Without the clock rule the
remaining edge was one of capacity 2, at x = 2,556 to 2,563 um beside
macro 1's south-east corner. The layout of record keeps the base revision's
settings and starts detailed routing with one track of overflow on one
gcell edge, which the router resolved with no violation. The item stands in
``signoff/pending`` as a project row.

Pins and equivalence
====================

``make check-pins`` compared the pins of both final layouts and wrote
``pins_base_strip.txt``: 545 pins, every north, south and west pin the same
in coordinates, layer and shape, and the 72 lane pins moved by -199.68 um in
x with their order and y kept. ``make equiv-revisions`` proved the strip
revision's final netlist equal to the base revision's, register by register
with the 14 macros compared at their pins:

::

    Verdict: EQUIVALENT (exit 0)

Sign-off
========

The run passed all 30 checks that apply, the ``[frozen]`` check (logic,
ports, pin order) and the die-area goals among them, and ended with
``SIGNOFF PASS zsc_strip``:

::

    PASS  frozen       3 of 3 items passed, 664 s
    PASS  drc          3 of 3 items passed, 3864 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS zsc_strip: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Worst slack by mode and corner (ns)

   ======  ==================  ======  ======
   Mode    Corner              Setup   Hold
   ======  ==================  ======  ======
   func    slow 1.08 V 125 C   +0.622  +0.306
   func    typ 1.20 V 25 C     +1.173  +0.175
   func    fast 1.32 V -40 C   +1.472  +0.092
   shift   slow 1.08 V 125 C   +5.058  +0.306
   shift   fast 1.32 V -40 C   +7.919  +0.092
   ======  ==================  ======  ======

The five worst paths of each kind in functional mode, from the sign-off
command's own reports, are listed below.

.. table:: Worst paths, functional mode

   =====  ======  ==============================  ================================================  =====================================
   Check  Slack   Start                           End                                               Stage crossed
   =====  ======  ==============================  ================================================  =====================================
   setup  +0.622  ``scan_in[0]``                  ``u_config_cdc.pix_region_offset[341]``           scan input port in functional mode
   setup  +0.635  ``scan_in[4]``                  ``u_run_builder.ring[11][13]``                    scan input port in functional mode
   setup  +0.637  ``scan_in[3]``                  ``u_run_builder.a_chunk[1][11]``                  scan input port in functional mode
   setup  +0.680  ``scan_in[6]``                  ``u_packer/g_lane[3].u_fifo.g_entry[0].word[6]``  scan input port in functional mode
   setup  +0.725  ``scan_in[2]``                  ``u_threshold/jd_data[75]``                       scan input port in functional mode
   hold   +0.092  ``u_packer/wa_data[99]``        ``u_packer/u_rb_3/u_mem``                         write assembler to run buffer macro 3
   hold   +0.094  ``u_threshold/lb1_rd_addr[4]``  ``u_threshold/u_lb1_1/u_mem``                     line buffer 1 read address
   hold   +0.095  ``u_threshold/lb1_rd_addr[4]``  ``u_threshold/u_lb1_0/u_mem``                     line buffer 1 read address
   hold   +0.101  ``u_threshold/lb_wr_data[61]``  ``u_threshold/u_lb1_1/u_mem``                     line buffer 1 write data
   hold   +0.103  ``u_packer/wa_data[96]``        ``u_packer/u_rb_3/u_mem``                         write assembler to run buffer macro 3
   =====  ======  ==============================  ================================================  =====================================

Clock-pin slew was 68.4 ps, skew 0.54 ns and insertion delay 2.13 ns, with
the registers on port paths within 0.15 ns of their mean arrival. The
workload drew 107.4 mW, and the static drop, fed at the 641 ``VDD`` and 598
``VSS`` crossings of ``power_sources_strip.toml``, was 0.22%. DRC found
nothing in 64 minutes and LVS passed. The project's own checks of the
finished layout passed: scan shift through every chain (and the rejection
of a planted broken chain), the four-state reset check, the clock check,
the floorplan check (53.7%) and the packer unit test.

.. table:: Base and strip revisions at sign-off

   =========================  ==============  ==============
   Figure                     Base, run 007   Strip, run 008
   =========================  ==============  ==============
   Die area                   4.001 mm2       3.731 mm2
   Setup, slow                +0.519 ns       +0.622 ns
   Hold, fast                 +0.091 ns       +0.092 ns
   Clock-pin slew             62.8 ps         68.4 ps
   Static drop                0.27%           0.22%
   Power                      108.0 mW        107.4 mW
   Cells placed               70,684          70,941
   =========================  ==============  ==============
