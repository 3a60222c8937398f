.. ===========================================================================
.. 006_base_closure.rst
.. Closure of the base revision, one violation class at a time
.. ===========================================================================

==============================================
Run 006: closure of the base revision's misses
==============================================

Run 004 left the base revision with two failing sign-off classes (slew at
the slow corner, clock-pin slew at the typical corner), 163 tracks of
global-route overflow before detailed routing, 2.47 ns of negative slack
at placement and no decoupling. This run took each class to its cause. The
layouts were built by ``make finish`` from the synthesized netlist of the
frozen RTL (10475ce). The trials named below ran in scratch builds of the
commits from 18635c4 to a8dc3cd, and run 007 signs off the layout of
commit a8dc3cd. Figures marked "quick" come from ``signoff run --only
slack,electrical,clocks`` on the layout of commit f540ceb.

Placement
=========

The worst placed path of run 004's flow ran from the word ring's read
pointer through the 16 to 1 read window to the packer's feed register:

::

    Startpoint: u_run_builder.ring_read[1]$_DFF_PN0_
    Endpoint:   u_packer/feed_source[65]$_DFF_P_
                                    -2.472   slack (VIOLATED)

Its 20 nets had bounding boxes of 4,623 um in all, five of them over
360 um. The index tables formed a third pair under line buffer 2, so the
middle column reached down to 215 um above the core's south edge. The run
builder then had no room between the threshold band and the run buffer: 80%
of the 4,096 word ring registers lay between x = 1,026 and 2,364 um and
y = 34 and 782 um, along the corridor south of the middle column and up the
trim band, up to 2 mm from the dealer and the write assemblers.

The index tables now sit under line buffer 1. Line buffer 2 alone fills the
middle column down to 599 um, and the free area under it, 700 x 590 um, lies
between the threshold band and the south run buffer channel. The run
builder is placed there without any region or fence. The index tables'
paths to the packer band grew by about 950 um, and at the slow corner on
the routed layout the read address keeps +7.44 ns, the entry writes
+6.43 ns and the captured entries +6.50 ns to the lane FIFOs in the flow's
extraction. The read data passes a buffer before its capture registers,
against the specification's capture beside the macro, and at sign-off it
is the base revision's worst setup path, +0.52 ns (run 007).

.. table:: Placement at the slow corner, ideal clocks

   ===============================================  ============  ==========
   Figure                                           Run 004 flow  a8dc3cd
   ===============================================  ============  ==========
   Worst slack, placement stage                     -2.472 ns     -0.417 ns
   Worst slack, scan chains stitched                not measured  +0.486 ns
   Worst slack, global route                        not measured  +0.589 ns
   Ring read pointer to feed register, placement    -2.472 ns     +1.555 ns
   Same path, net bounding boxes                    4,623 um      2,750 um
   Ring registers, x (10% to 90%)                   1,026-2,364   1,404-2,280
   Ring registers, y (10% to 90%)                   34-782        38-559
   ===============================================  ============  ==========

The ring path figures after the change come from the layout of commit
18635c4, whose placement met by +0.792 ns, the same floorplan before the
outline was cut again (finding F2 of the review). At the placement stage of
commit a8dc3cd the worst path runs inside the threshold stage, from a
region limit register through a net of 839 um to the column compare, 0.417
ns short, 5.006% of the period. A setup margin of 0.1 ns in that stage's
repair left it 0.451 ns short and was taken out again. The scan stitching
stage repairs once more on the legal places with the chains connected, and
the placed layout then meets by +0.486 ns.

Reset distribution
==================

After the clock tree, recovery from ``rst_pix_n`` to the trim bus's south
stage was 1.11 ns short in the flow, and the second ECO round took it to
-1.42 ns:

::

    Startpoint: rst_pix_n (input port clocked by clk_pix)
    Endpoint:   u_trim_pipe.stage_south[72]$_DFF_PN0_
                (recovery check against rising-edge clock clk_pix)
    ... 37 buffers of fanout 1 or 2 (rebuffer*, load_slew*) ...
                                    -1.422   slack (VIOLATED)

Repair had built the reset distribution for slew and fanout, then delayed
its short branches for removal and split its long ones for recovery, until
single chains held 37 buffers. Each reset net below its input buffer is now
stripped of those buffers at placement and rebuilt as a balanced tree by the
clock tree builder, 437 buffers on six levels for the 2,807 pixel-domain
registers. After the clock tree, recovery then met by +0.27 ns and removal
by +0.18 ns.

Global-route overflow
=====================

With the index tables moved, global route after the clock tree still
overflowed by 12 tracks, every one on the gcell column at x = 2,477 to
2,484 um across the channel between run buffer macros 0 and 1, just west of
its thinned east end. The channel held 65 to 76% cells along its length and
none over its last 60 um, which the floorplan held at 30%, so the cells
crowded against that edge where every signal of the pair turns into the
packer band. The trials that followed are listed below.

.. table:: Trials on the run buffer channels (global route after the tree)

   ======================================================  ========
   Run buffer channels                                     Overflow
   ======================================================  ========
   110 um, east ends at 30% over 60 um                     12
   125 um, east ends at 30% over 60 um                     13
   125 um, length between the ends held to 55%             49
   125 um, east ends open                                  49
   125 um, east ends at 50% over 40 um                     0
   Every channel end at 50% over 40 um                     1
   ======================================================  ========

Holding the channel's length to 55% pushed the packer's cells out to the
north end of the trim band, where 25 gcells overflowed. With the east ends
open, the cells filled up to the macros' corners, where the channel's
signals turn north and south, and 14 gcells overflowed vertically there.
Ends thinned to half over 40 um leave room for the turn without a wall of
cells in front of it.

With the reset trees and the outline of finding F2, one track overflowed
again at run buffer macro 1's south-east corner (x = 2,549 to 2,556 um,
y = 526 to 533 um), vertically, with clock trunk nets of the upper levels
among its nets. Those carried the tree's non-default rule of double
spacing. A strip 10 um wide east of the run buffer column's halo, kept free
of cells, cleared it at the outline of commit 18635c4 but left the one track
at the final outline. With the rule on the root net only as well, and in a
trial with no rule at all, global route ended without overflow, so the
strip and the root-only rule are kept. Moving the run buffer column 3.36 um west, so that its east edge
met a gcell edge, moved the overflow back into the channel. The congestion
map of the global route stage is ``zsc_congestion.png``.

Electrical slew
===============

Run 004 failed two pins at the slow corner:

::

    FAIL  electrical  slew/func/slow_1p08V_125C: 2 pins over; worst
                      u_threshold/u_lb2_0/u_mem/A_DIN[13] 0.6603 ns (at most 0.5952),
                      u_run_builder.ring[20][12]$_DFFE_PP_/SCD 1.034 ns (at most 1)

The ECO round repaired slew on the flow's extraction, whose wires carry
about 12% less capacitance than sign-off's slow corner, and the SRAM input
was driven by a hold delay cell. The ECO now has a second round that reads
the sign-off command's own SPEF of the first round's layout, one file a
corner (``signoff run --only parasitics``, 3.5 minutes). On the layout of
commit a8dc3cd that round began at +0.360 ns of slow setup with two slew
misses in sign-off's parasitics, and ended at +0.470 ns and +0.092 ns of
fast hold in the flow's own. Every SRAM input behind a hold delay cell gets
a ``sg13g2_buf_2`` of its own once hold is repaired, 120 after the clock
tree. At the first round's margins, 0.05 ns of setup and 0.1 ns of hold,
the second round put 2,274 hold buffers on reset removal paths that sign-off
passed, and their delay broke recovery. On sign-off's own extraction it now
repairs to 0.02 ns and 0.03 ns, and it touched 2,119 nets.

Clock-pin slew
==============

Run 004 failed 22 clock pins at the typical corner, 199 ps against 150 ps.
Its tree bounded each leaf buffer to eight sinks but not in extent, so
leaves drove eight word ring registers up to 400 um apart. The tree now
bounds a leaf cluster to 60 um and aims at 0.2 ns of slew at the slow
corner. The project's clock check lists the five slowest leaves and the
widest one.

.. table:: Worst clock leaves, slow corner, flow extraction

   ===============================  =======  ======  ========
   Leaf net                         Fanout   Span    Slew
   ===============================  =======  ======  ========
   Run 004: clknet_leaf_267         7        378 um  0.287 ns
   f540ceb: clknet_leaf_5 (packer)  2        32 um   0.095 ns
   ===============================  =======  ======  ========

Quick sign-off read 61.7 ps of clock-pin slew, 0.28 ns of skew and 1.91 ns
of insertion delay, against 199 ps, 0.43 ns and 2.37 ns in run 004. The
tree has about 2,700 buffers on ``clk_pix`` with 7 to 12 levels.

Decoupling
==========

Decap cells are placed before detailed routing: the static drop of the
placed grid is computed, ``insert_decap`` places 630 pF (section 11.5 of
the specification) where it is highest, the supplies are connected again,
and the cells are fixed so that the ECO rounds leave them where the router
saw them. The base layout takes about 19,800 cells of 35.5 and 17.9 fF.
The router left no violation. DRC of the result is in run 007.

Before and after
================

.. table:: Base revision before and after

   ===================================  ==============  ==================
   Figure                               Run 004         a8dc3cd
   ===================================  ==============  ==================
   Die                                  3,000 x 1,350   2,963.52 x 1,350
   Utilization at start, halos clipped  46.0%           47.0%
   Placed slack, slow, chains stitched  not measured    +0.486 ns
   Overflow before detailed routing     163             0
   Slew misses at sign-off              2               0 (quick)
   Clock-pin slew at sign-off           199 ps          61.7 ps (quick)
   Decap                                none            630 pF
   ===================================  ==============  ==================

Run 007 gives the sign-off figures of record.
