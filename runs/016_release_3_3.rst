.. ===========================================================================
.. 016_release_3_3.rst
.. Release 3.3: two faults of release 3.2, new layouts
.. ===========================================================================

=================================================
Run 016: release 3.3, new layouts of patched RTL
=================================================

Release 3.3 corrects two faults of release 3.2. Records of the frame after
one to three frames aborted in row 0 during a flush were dropped inside
the traffic envelope, and the count of frames in judgment wrapped on
one-word frames back to back. The RTL changes are two more patches in
``eco/`` on top of release 3.2's: ``record_room.patch`` and
``judged_frames.patch``. Both revisions are laid out again from the
patched RTL's synthesis, and each is signed off at both grades.

Function
========

The record queue grows from 20 to 32 items, so that the record room
behind the frame start items grows from 9 to 21, and the frame start
queue from four entries to five; a frame aborted in row 0 takes an entry
only while two are free (specification, sections 5.3, 9 and 9.1). The
count of frames in judgment in the threshold unit grows from three bits to
four, with assertions on its bounds.

.. table:: Tests of the faults

   ==========================================  ======================  ======================
   Test                                        Release 3.2's RTL       Release 3.3's RTL
   ==========================================  ======================  ======================
   ``fault_11_held_frames_drop_records``       fail                    pass
   ``fault_11_aborts_outside_flush``           fail                    pass
   ``fault_12_one_word_frames``                fail                    pass
   ==========================================  ======================  ======================

``make review-cases-3.2`` gave these lines on release 3.2's RTL:

.. code-block:: text

   fault_11_aborts_outside_flush        FAIL   fixed in 3.3  FAIL: 10 of 202 cases lost records or frames
   fault_11_held_frames_drop_records    FAIL   fixed in 3.3  FAIL: 139 of 546 cases lost records inside the envelope
   fault_12_one_word_frames             FAIL   fixed in 3.3  ERROR: build/eco32/rtl/zsc_threshold.sv:1163: zsc_threshold: frames in judgment overflow
   review cases on release 3.2: 19 passed, 3 failed, 0 unexpected

On release 3.3's RTL the review cases passed 22 of 22, and on release
3.1's RTL 9 passed and the 10 of release 3.2's list failed, with release
3.3's three left out. Two testbenches written for the change,
``fault_11_backlog_omits_next_frame`` and
``fault_11_flush_abort_omits_next_frame``, cover frames omitted after a
backlog and after a flush abort; they fail on release 3.1's RTL and pass
on release 3.2's, so they join release 3.2's list. The record-loss
testbench, the 120 frames at the link budget, the configuration crossing
testbench and the record queue's trace against the record-rate model
(8 of 8 traces equal) passed on the patched RTL.

Synthesis of the patched RTL gives 50,969 cells and 2,478,169 um2 by its
own report, and 50,955 cells by sign-off's count, against 48,680 for
release 3.2.

Layout
======

The change was first made as an ECO of release 3.2's base layout, with
the ECO stage of ``tools/eco.mk`` (which runs at commit d72bee1 on release
3.1's layouts) started from that layout. Its logic patch held 13,469 new
gates and 253 registers, since the queue's slots, pointers and level
change throughout, and the changed layout missed setup by 4.686 ns at the
slow corner before any repair round. The attempt was stopped there, and
both revisions were laid out again by this tree's flow: the base from the
floorplan, and the strip by its stages from the base's final layout.

Base revision
-------------

The base starts placement at 50.9% of its free area (1,075,598 of
2,114,701 um2). Global routing left no overflow after placement and 8
tracks after the clock tree, against 118 in release 3.2. The first whole
sign-off run of the routed layout (commit 63fc33a) failed two checks:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.014335 ns (at least 0), u_threshold/s4_above[58]$_DFF_P_/Q to u_threshold/s4_above[27]$_DFF_P_/SCD; 1 of 22671 endpoints miss
   fail slew/func/typ_1p20V_25C: 215.11 ps (at most 150), u_run_builder.ring[56][13]$_DFFE_PP_/CLK; 12 of 11184 pins over

Setup repair in the rounds had carried three registers 210 to 520 um from
their clock leaves, whose pins then saw 160 to 187 ps at the typical
corner. The last stage sized the three leaves up, and legalization, with
the rows around them full (99.6% within 30 um), carried each sized leaf
216 to 300 um to the nearest gap. The last stage now moves such a
register to another leaf of the same clock within 100 um of it
(``ring[56][13]`` went to a leaf 37 um away), or to a new leaf beside it
(the two ``s4_above`` registers share one), and sizes a cell only as far
as the free sites beside it allow. Legalization then moved no cell more
than 6.7 um, and every check passed (commit 0ddaa85).

Rebuilds of the base at commits 2126b6b and 434d759, whose last stage
also mends reset pins, gave the same final DEF and netlist, byte for byte;
that stage found no reset pin to move in the base.

Strip revision
--------------

.. table:: Strip revision, last stage, slow corner, 7.69 ns

   ==========================================  =============  ===============
   Attempt                                     Flow's figure  Sign-off's
   ==========================================  =============  ===============
   Before the last stage                       -0.131 ns      -0.195 ns
   1. 28 buffers sized to ``buf_8``            -1.840 ns      not run
   2. Buffers sized only within free sites     -0.053 ns      not run
   3. As 2, with reset pins moved              +0.041 ns      +0.089 ns
   4. As 3, onto a ``buf_8`` or larger         +0.029 ns      +0.083 ns
   ==========================================  =============  ===============

The flow's figures are its own extraction after the stage; sign-off's are
its slack check. Before the last stage, sign-off's extraction of the strip
missed recovery at three trim registers (``u_trim_pipe.stage_south[55]``,
``[60]`` and ``[87]``), whose reset came through 16 buffers that the
rounds' slew and load repair had strung and legalization had scattered
between (1528, 1134) and (1944, 1315) um, 500 um from the registers. In
the first attempt legalization carried a sized buffer 1,104.7 um. In the
second, 26 of the 28 buffers had no room beside them. The third moved each
reset pin that misses recovery to the net of the same reset tree that
reaches it earliest by estimate (about 7.9 ns against 9.6 ns), and removed
the 11 buffers left without a load; its whole sign-off run failed the
electrical check, since two of the chosen nets had ``buf_1`` and ``buf_2``
drivers:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_trim_pipe.stage_south[60]$_DFF_PN0_/RESET_B 1.295 ns (at most 1), rebuffer44620/A 1.276 ns (at most 1)

The fourth takes only a net whose driver is a ``buf_8`` or larger or can
be sized to one in place (estimates of 8.2 to 9.0 ns against 9.6 ns), and
a partial run of the slack, electrical and clock checks passed (commit
434d759).

Results
=======

The sign-off runs below are those of the layouts described above, at
commit 434d759. Each configuration gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS zsc_eco_130-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS zsc_eco-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS zsc_eco_130_strip: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS zsc_eco_strip: 31 passed; not applicable: rebuilt, levels, record

.. table:: Release 3.3 against release 3.2

   ================================  ============  ============  ============  ============
   Figure                            Base 3.2      Base 3.3      Strip 3.2     Strip 3.3
   ================================  ============  ============  ============  ============
   Setup, 7.69 ns                    +0.014 ns     +0.118 ns     +0.134 ns     +0.083 ns
   Setup, 8.33 ns                    +0.654 ns     +0.758 ns     +0.774 ns     +0.723 ns
   Hold, fast corner                 +0.082 ns     +0.070 ns     +0.065 ns     +0.078 ns
   Clock-pin slew, typical           135.4 ps      70.0 ps       64.9 ps       70.8 ps
   Port register skew, slow          0.207 ns      0.198 ns      0.168 ns      0.143 ns
   Cell area                         1,297,416     1,343,037     1,297,231     1,330,592
   Power, 130 MHz                    119.3 mW      121.9 mW      119.6 mW      121.3 mW
   Static IR drop                    0.223%        0.255%        0.222%        0.224%
   Decoupling                        630.0 pF      630.0 pF      630.0 pF      630.0 pF
   ================================  ============  ============  ============  ============

The project's own checks of both final layouts passed (``make eco-own``,
``make check-views`` and ``make eco-checks``). The scan shift simulation
went through every chain of both revisions, and the pair check found each
synchronizer's first stage followed by its second and none at a chain
end. The testbench runs and the 22 review cases passed on both final
netlists, and the four-state check left no control output unknown.

.. table:: Scan chains of release 3.3, both revisions

   =====  ========  ======
   Chain  Clock     Length
   =====  ========  ======
   0      clk_pix   1,430
   1      clk_pix   1,430
   2      clk_pix   1,430
   3      clk_pix   1,430
   4      clk_pix   1,430
   5      clk_pix   1,430
   6      clk_pix   1,430
   7      clk_ahb   1,174
   =====  ========  ======

The views' timing models in a chip stand-in differ from the flat block by
at most 3.3 ps in the base (``trim_out[14]``, slow corner) and 3.0 ps in
the strip (``ahb_haddr[8]``, slow corner), against 15 ps, and both
abstracts passed. The strip's final netlist was proved equal to the
base's, its 545 pins compare with the base's with no failure, and every
pin of both revisions stands as in release 1.0. On the patched RTL, the
record-loss testbench and the 120 frames at the link budget dropped no
record, and the crossing testbench passed.

``runs/release_3.3/SHA256SUMS`` holds the sums of the patched RTL's
netlist and both final DEFs, and ``VIEWS.SHA256SUMS`` those of the 40 view
files of both revisions, both written by ``sha256sum`` from the build of
this run. Decoupling is the decap cells' capacitance in each final DEF
(20,402 cells in the base and 21,353 in the strip, 630.0 pF each).

Not met or not run
==================

* Global routing leaves overflow after the clock tree: 8 tracks in the
  base and 112 in the strip (62 after placement), in the router's final
  congestion report. The strip's tightest area lies at (1080, 792) um,
  above the run builder. Detailed routing left no violation in either
  revision. No layout attempt was made on it in this release.
* Placement starts at 50.9% of the base's free area and would start at
  58.1% of the strip's (1,075,598 of 1,849,769 um2), against 47% and
  about 54%, since the outline is held by the kept pins.
* The kit's extra DRC rules were not run on release 3.3's layouts.
