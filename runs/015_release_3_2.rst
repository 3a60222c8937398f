.. ===========================================================================
.. 015_release_3_2.rst
.. Release 3.2: four faults of release 3.1, new layouts
.. ===========================================================================

=================================================
Run 015: release 3.2, new layouts of patched RTL
=================================================

Release 3.2 corrects four faults of release 3.1: frames omitted and
records dropped at a flush burst or after dense rows, the pulse ID of a
lost frame, a fabric reset that could complete a waiting configuration
request, and scan stitching that did not pair the synchronizer stages.
The RTL changes are three patches in ``eco/`` on top of release 3.1's.
Both revisions are laid out again from the patched RTL's synthesis, and
each is signed off at both grades.

Function
========

The record queue grows from 9 to 20 items. Its level register counts the
larger of the run records beyond four and the items beyond twelve, and the
admission rules keep release 3.1's comparisons on that level
(specification, sections 5.3, 9 and 9.1). A first form with 16 items
cleared the three burst cases and still omitted burst frames after runs of
seven pixels in the last rows, which a sweep of 640 cases (10 last-row
patterns, bursts of 0 to 3, 8 gaps, 2 next-frame patterns) found. The lost
frame's pulse ID is now kept with the frame count, and the configuration
request completes only on an acknowledge that equals it on two successive
edges, one more ``clk_pix`` cycle than before.

.. table:: Tests of the faults

   ===================================  ======================  ======================
   Test                                 Release 3.1's RTL       Release 3.2's RTL
   ===================================  ======================  ======================
   ``fault_9_*`` (7 testbenches)        fail                    pass
   ``fault_10_lost_frame_pulse_id``     fail                    pass
   ``make sim-config-cdc``              fail                    pass
   ``make check-sync-pairs``            fails                   passes
   ===================================  ======================  ======================

On release 3.1's base layout the pair check fails with the line below,
and it also rejects a copy of each release 3.2 layout with one pair
broken (``tests/cases/sync_pair_fault.txt``).

.. code-block:: text

   FAIL scan chain 1 has u_index_builder/wr_data\[27\]$_DFF_P_ after
        u_config_cdc.g_acknowledge\[0\].u_sync_acknowledge.meta$_DFF_PN0_, not its second stage

The sign-off command's fault entries plant a patch that leaves each RTL
change out and see the matching test fail. The first run of this release
showed that two of them ran the review cases on the RTL copy left from the
clean build, so the planted patch never reached the test and the check
failed:

.. code-block:: text

   ERROR faults       2 of 4 items passed, 64 s
           error eco_admission_left_out: the command prints 'fault_9_burst_drops_record' without the fault too
           error eco_pulse_left_out: the command prints 'fault_10_lost_frame_pulse_id' without the fault too

Their command now rebuilds the copy first and names a line that only a
failure prints, and the check passed in every run below. The 120 frames at
the link budget (seeds 0 to 39 of each kind) deliver every record on the
patched RTL, which closes the earlier open item on scattered seed 20.

Synthesis of the patched RTL gives 48,694 cells and 2,447,554 um2 by its
own report, and 48,680 cells by sign-off's count, against 45,744 for
release 3.1.

Layout
======

The change was first made as an ECO of release 3.1's routed layouts, as
release 3.1's was. It did not close, and the scripts stay in the tree at
commit d72bee1:

.. table:: ECO of release 3.1's layouts, slow corner, 7.69 ns

   ==============================================  ==========  ==========
   Attempt                                         Base        Strip
   ==============================================  ==========  ==========
   16-item queue                                   -0.06 ns    -7.9 ns
   20-item queue                                   -2.6 ns     none
   20 items, no reuse of deeper released nets      -2.0 ns     none
   20 items, repair's area price at 100            -2.6 ns     none
   ==============================================  ==========  ==========

The misses lay on paths from the queue's level and write pointer, whose
new gates the routed repair left at their smallest sizes. Both revisions
were therefore laid out again by this tree's flow: the base from the
floorplan, and the strip by its stages from the base's final layout.

Base revision
-------------

The base reached setup +0.037 ns and hold +0.082 ns at 7.69 ns, and its
first whole sign-off run failed the clock check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 265 s
           fail slew/func/typ_1p20V_25C: 360.99 ps (at most 150), u_packer/feed_source[114]$_DFF_P_/CLK; 8 of 10931 pins over

The second ECO round's setup repair had moved registers
``feed_source[2]``, ``[114]`` and ``[121]`` 223 to 255 um south, towards
the run buffer, away from their clock leaf buffers (``sg13g2_buf_2``). The
last stage now sizes such a leaf buffer up until its registers see under
0.20 ns of slew at the slow corner (about 0.12 ns at the typical one), and
sizes the buffers on any path that misses setup, not only on port paths.
It sized 9 buffers and 2 leaf buffers. Setup went to +0.014 ns, and every
check passed.

A rebuild of the base from the scan stage with the committed scripts, in
a separate folder, gave the same final DEF and netlist, byte for byte.

Strip revision
--------------

The strip took three attempts.

.. table:: Strip revision, slow corner, 7.69 ns, sign-off's extraction

   ============================================  ==========  ===========
   Attempt                                       Setup       Endpoints
                                                             that miss
   ============================================  ==========  ===========
   1. Rounds as in the base                      -1.68 ns    48
   2. Rounds with the change's settings, last    -2.12 ns    1,401
      stage sizing every missing path
   3. Rounds without setup repair, unchanged     +0.134 ns   0
      cells locked
   ============================================  ==========  ===========

In the first two, the routed layout read about -0.04 ns in the flow's
extraction, but each round lost slack in sign-off's: the second attempt
went from -0.303 ns after its first round to -0.895 ns after its second.
The worst paths ran from line buffer 2's read data to ``s4_above`` through
strings of ``buf_1`` and ``buf_2`` that the third round's slew repair had
added. Each round's legalization shifted the neighbours of its new cells
and rerouted 2,100 to 10,200 nets, and the last stage's larger buffers
then moved cells further in the crowded strip:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.1189 ns (at least 0), u_run_builder.ring_read[3]$_DFF_PN0_/Q
        to u_packer/feed_source[102]$_DFF_P_/D; 1401 of 22811 endpoints miss, by 221.4 ns in all

Sign-off's extraction of the second attempt's routed layout, before any
round, gave setup +0.0006 ns, with 83 hold misses at the fast corner
(-0.136 ns, into line buffer 1's write data) and 14 slew misses. The
third attempt therefore repairs slew, load and hold alone in the rounds,
locks every cell that no repair changed during legalization, and leaves
setup to the last stage. Its rounds rerouted 41 nets in the third round
and 14 in the last stage, and sign-off read setup +0.018 ns before the
last stage, which then found no path to repair.

Results
=======

The sign-off runs below are those of the layouts described above. Each
configuration gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS zsc_eco_130-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS zsc_eco_130_strip: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS zsc_eco-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS zsc_eco_strip: 31 passed; not applicable: rebuilt, levels, record

.. table:: Release 3.2 against release 3.1

   ================================  ============  ============  ============  ============
   Figure                            Base 3.1      Base 3.2      Strip 3.1     Strip 3.2
   ================================  ============  ============  ============  ============
   Setup, 7.69 ns                    +0.007 ns     +0.014 ns     +0.030 ns     +0.134 ns
   Setup, 8.33 ns                    +0.647 ns     +0.654 ns     +0.670 ns     +0.774 ns
   Hold, fast corner                 +0.087 ns     +0.082 ns     +0.050 ns     +0.065 ns
   Clock-pin slew, typical           82.6 ps       135.4 ps      110.1 ps      64.9 ps
   Port register skew, slow          0.128 ns      0.207 ns      0.126 ns      0.168 ns
   Cell area                         1,268,697     1,297,416     1,291,044     1,297,231
   Power, 130 MHz                    117.9 mW      119.3 mW      119.0 mW      119.6 mW
   Static IR drop                    0.228%        0.223%        0.230%        0.222%
   Decoupling                        629.9 pF      630.0 pF      571.2 pF      630.0 pF
   ================================  ============  ============  ============  ============

The project's own checks of both final layouts passed (``make eco-own``,
``make check-views`` and ``make eco-checks``). The scan shift simulation
went through every chain of both revisions, and the pair check found each
synchronizer's first stage followed by its second and none at a chain
end. The testbench runs and the 17 review cases passed on both final
netlists, and the four-state check left no control output unknown.

.. table:: Scan chains of release 3.2, both revisions

   =====  ========  ======
   Chain  Clock     Length
   =====  ========  ======
   0      clk_pix   1,394
   1      clk_pix   1,394
   2      clk_pix   1,394
   3      clk_pix   1,393
   4      clk_pix   1,394
   5      clk_pix   1,394
   6      clk_pix   1,394
   7      clk_ahb   1,174
   =====  ========  ======

The views' timing models in a chip stand-in differ from the flat block by
at most 8.1 ps in the base (``ln_ready[3]``, typical corner) and 3.2 ps
in the strip (``scan_out[3]``, slow corner), against 15 ps, and both
abstracts passed. The strip's final netlist was proved equal to the
base's, its 545 pins compare with the base's with no failure, and every
pin of both revisions stands as in release 1.0. On the patched RTL, the
record-loss testbench and the 120 frames at the link budget dropped no
record, the crossing testbench passed (and failed on release 3.1's RTL
with 8 checks over 6 cases), and the review cases passed 17 of 17 (9
passed and the 8 of release 3.2 failed on release 3.1's RTL).

The first run of ``make eco-own`` on the strip failed the pair check:

.. code-block:: text

   FAIL scan chain 0 ends after u_input.port_pulse_id\[14\]$_DFF_P_

Hold repair had made ``scan_out[0]``'s port buffer a delay cell
(``sg13g2_dlygate4sd2_1``), which the chain walk did not take for a port
buffer. It does now, and the check passed on both revisions.

Release run from a clean clone
==============================

The release run was made on a newly installed machine, in a clone of
commit 39bea6b with an empty ``build/``. ``make release-3.1`` rebuilt
releases 3.0 and 3.1 from their commits (07:17 to 07:41), and their
netlists and final DEFs matched all six recorded sums. ``make
release-finish`` then laid out the base (07:28 to 07:41) and the strip
(07:41 to 07:58), and the patched RTL's netlist and both final DEFs
matched ``runs/release_3.2/SHA256SUMS`` byte for byte. ``make signoff
SIGNOFF_ARGS=--record`` (07:59 to 10:52) found those stages up to date:

.. code-block:: text

   SIGNOFF PASS zsc_eco_130-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS zsc_eco-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS zsc_eco_130_strip: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS zsc_eco_strip: 30 passed; not applicable: lock, rebuilt, levels, record

The clone holds no locked limits beside it, so the lock check had nothing
to compare there; it passed in the working checkout's runs above. Every
setup, hold, power, IR drop, skew, frame rate and mutant figure of the
four reports equals the one in the tables above. The scan chains, the
pair check, the views' timing (8.1 ps and 3.2 ps), the equivalence of the
two revisions, the pin comparisons and the release 3.1 runs of the
crossing testbench and the review cases gave the results above. Of the 40
view files in ``runs/release_3.2/VIEWS.SHA256SUMS``, 38 matched. The two
GDS files did not; each carries its write time in its library and cell
headers, and the old files were not at hand to compare without it.

The run ended with exit 2. On both revisions the gate-level review cases
passed 16 and timed out on ``fault_9_flush_burst_sweep`` at the 300 s
limit that they shared with the RTL runs:

.. code-block:: text

   fault_9_flush_burst_sweep            FAIL (exit 124)
   review cases on build/zsc/base/release_3.2/zsc.v: 16 passed, 1 failed

Its 640 cases took 623 s on the base's final netlist with a longer
limit, and passed. The gate-level runs now have a limit of 1800 s and
name a time-out as one (commit ab4e183). With a limit of 2 s, that run
failed 16 of its 17 cases as timed out. ``make eco-own`` at commit
ab4e183 then passed on both revisions, with 17 of 17 review cases on
each final netlist.

Not met or not run
==================

* Global routing leaves overflow on 102 gcell edges (118 tracks) in the
  base and 114 (163 tracks) in the strip after the clock tree. About half
  lie in the channel east of line buffer 2's first macros, and most others
  above the run builder. Detailed routing left no violation. No attempt
  was made on it in this release.
* Placement starts at 49.2% of the base's free area and 56.3% of the
  strip's, against 47% and about 54%, since the outline is held by the
  kept pins.
* The kit's extra DRC rules were not run on release 3.2's layouts.
