.. ===========================================================================
.. 002_first_placement.rst
.. First floorplan, placement and global route
.. ===========================================================================

======================================================
Run 002: first floorplan, placement and global route
======================================================

The netlist of the RTL that closes the first review cases (45,776 cells,
10,726 registers, lane FIFO depth 8) went through the floorplan, the scan
flip-flop swap, pins, power grid, placement with repair at the slow corner
(1.08 V, 125 C, 5% derate, 0.25 ns uncertainty, ideal clocks) and global
route. Every flip-flop is a scan flip-flop; the chains are not yet
stitched.

Outline
=======

At the planned outline of 2,640 x 1,175 um the cells filled 83% of the free
area, because the block is 48% over its planned cell count. The first
attempts at 2,900 x 1,300 um started placement at 53.9% and global route
overflowed by 83 to 270 tracks. The outline was then set from the measured
cell area: 1,000,379 um2 of cells at 47% needs 2.13 mm2 of free core, which
gives 3,000 x 1,350 um with the macro columns unchanged. The extra width went
to the trim band (130 um) and the packer band (438 um).

Congestion
==========

With the new outline, global route left 83 tracks of overflow, all in two
places that the congestion map shows in red: the channel between the run
buffer macros ``u_rb_0`` and ``u_rb_1`` (write data, bit masks and capture
registers of two macros) and the east end of the index table channel, where
the run builder's word ring had spilled in. The run buffer channels were
widened from 90 to 110 um and the index table channel from 80 to 100 um,
which the column heights allow.

.. table:: Global route before and after the channel change

   ====================  =============  ==========  =========  =========
   Channels (rb, idx)    Overflow       Placed WNS  Route WNS  Route TNS
   ====================  =============  ==========  =========  =========
   90, 80 um             83 tracks      +0.388 ns   +0.383 ns  0.000 ns
   110, 100 um           8 tracks       -0.332 ns   +0.484 ns  0.000 ns
   ====================  =============  ==========  =========  =========

The line buffer channels of both pairs carry no overflow, so the line buffer
traffic reaches the threshold band as the floorplan intends. The eight
remaining overflowed edges lie at the east end of the index channel and in
the east half of the lower run buffer channel.

Timing
======

The worst placed path is the hit compare of the threshold stage, from the
frame's limit register (threshold plus region offset) to a column hit
register, at -0.332 ns, within the 0.42 ns (5% of the period) that this
stage allows. The limit register drives all 24 comparators of the cycle, and
2.5 ns of the path are its buffer tree:

::

    u_threshold/s4_limit[6]/Q       0.324   fanout 2
    rebuffer5228 ... rebuffer20851  3.138   nine buffers and inverters
    u_threshold/_03151_ ... _03237_ 8.077   18-bit compare and column OR
    slack (VIOLATED)               -0.332

The fix is a copy of the limit register for each row of the compare, which
is left to the timing closure of the routed design. Hold, clock trees and
detailed routing were not run.

Checks
======

The floorplan check passed at 46.7% utilization (its own measure), the
placement check found no unmatched constraint, unconstrained endpoint,
illegal macro or open supply pin, the placed netlist was proved equal to the
RTL, and the sign-off command's early run passed its sdc, constrained and
exceptions checks on the placed layout. The layout picture is
``zsc_placed.png`` and the congestion map ``zsc_congestion.png``; the map is
drawn from a shortened global route and shows somewhat more crowding than
the figures above.
