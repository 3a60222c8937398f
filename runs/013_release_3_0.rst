.. ===========================================================================
.. 013_release_3_0.rst
.. Release 3.0: the 130 MHz grade of both revisions
.. ===========================================================================

==================================================
Run 013: release 3.0, a 130 MHz grade on one part
==================================================

Release 3.0 closes both revisions at a 7.69 ns pixel clock on release 1.0's
outline, pins and floorplan, and signs the same final layouts off at 8.33
ns as well. The RTL is release 2.0's. The run also traced design review W4
to its cause, proved the hand-off views at chip level, and attempted the
global-route overflow of both revisions again.

Release 2.0 at 7.69 ns
======================

Release 2.0's final base layout was timed against a 7.69 ns clock on
sign-off's extraction, with no new layout (``scripts/path_classes.tcl``).
Sign-off's own timing run of the same layout at the 130 MHz limits gave
-0.144 ns, with 6 of 22,299 endpoints short by 0.334 ns in all:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14396 ns (at least 0), scan_in[3] to
   u_run_builder.a_chunk[1][6]$_DFF_P_/SCD; 6 of 22299 endpoints miss, by 0.334 ns in all

The classes, their worst slack and the fix named for each are in section
11.8 of the specification. Only the scan inputs in functional mode
(-0.144 ns) and the word ring's admission (-0.090 ns) missed, the run
buffer reads had +0.644 ns with a macro clock lead of 0.83 ns, and no class
needed an RTL change. The flow reads a later release of the kit's cell
Liberty than sign-off does, which puts the word ring at -0.331 ns in the
flow's own timing.

Synthesis
=========

The RTL is release 2.0's. Synthesized at 7.69 ns it gives 45,384 cells
and the 14 macros (45,386 in release 2.0), and 10,675 registers as
before. The units that synthesis keeps as modules are listed below, from
the synthesis report of each release, and the input stage, run builder,
occupancy loop, register bank, crossing and trim pipeline are flattened
into the top. A synthesis with a 16-item record queue, for W4, gave 46,870
cells and 19,184 um2 more area, about 48% at the start of placement. By the
synthesis report's own count on both sides (45,398 cells for this RTL)
that is 1,472 cells more. The figure of 1,486 set it against sign-off's
count of 45,384, which counts otherwise, and was corrected in release 3.1
(run 014).

.. table:: Cells by module of the block's synthesis

   ===========================================  ==========  ==========
   Module                                       2.0, 8.33   3.0, 7.69
   ===========================================  ==========  ==========
   Threshold stage                              4,604       4,576
   Lane packer                                  14,929      14,937
   Index builder                                896         895
   Top, the other six units flattened           24,455      24,474
   SRAM wrappers, 14, with their macros         516         516
   Total with the 14 macros                     45,400      45,398
   ===========================================  ==========  ==========

Placement starts with 996,732 um2 of cells, 47.1% of the 2,114,701 um2
that the macros and halos leave free, which rounds to 47%. The outline,
floorplan, macro places and pins of both revisions are kept.

Base revision
=============

The base revision was laid out by the flow of release 2.0 with the flow's
constraints at 7.69 ns. The figures of its stages are listed below, from
the flow's reports at the slow corner with 5% derate and the kit's cell
Liberty, and from sign-off at the end.

.. table:: Stages of the base revision at 7.69 ns

   =================================  ============  ==========  ==========
   Stage                              Setup WNS     Hold WNS    Overflow
   =================================  ============  ==========  ==========
   Placed, before stitching           +0.085 ns     none        none
   Stitched, scan and gates in        -0.131 ns     none        none
   Global route, stitched             +0.179 ns     none        0
   Clock trees, after repair          -0.271 ns     +0.095 ns   none
   Global route after the trees       -0.049 ns     +0.015 ns   0
   Detailed route                     +0.050 ns     -0.020 ns   none
   ECO rounds 1 to 3                  +0.051 ns     +0.093 ns   none
   Sign-off, 130 MHz                  +0.012 ns     +0.104 ns   none
   =================================  ============  ==========  ==========

Placed timing with the scan flip-flops and clock gates in is 1.7% of the
period short, within the 5% allowed before routing, and global route
leaves no overflow. The 3 tracks of release 2.0 at the east end of the
run buffer channel above its first macro do not appear. No fix was aimed
at them: the netlist synthesized and repaired at 7.69 ns placed that
corner differently, so the cause of release 2.0's tracks was not found.
The worst sign-off path at 130 MHz runs from ``scan_in[6]`` to the scan
input of a lane FIFO flip-flop, with the 6 ns shift budget applied in
functional mode.

Strip revision
==============

The strip revision starts from the new base's final layout, as before.
Its first layout at 7.69 ns placed at -1.571 ns and left 17 congestion
markers after stitching and 12 gcell edges of overflow after the tree. The
worst placed path ended at ``u_packer/rb_addr[0][0]``, whose driver, an
``sg13g2_o21ai_1``, had been left driving 0.183 pF of wire with a 2.74 ns
edge:

.. code-block:: text

     1    0.183    2.736    2.088    8.034 ^ u_packer/_24065_/Y (sg13g2_o21ai_1)
                   2.758    0.208    8.243 ^ u_packer/rb_addr[0][0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                    -1.571   slack (VIOLATED)

The strip's placement repairs the incremental placement, then sites the
spare clusters again and legalizes the design around them, which moved
cells after their repair. It now repairs again on the legal places
(commit 3e0ed45). The attempts on the strip's overflow are listed below,
judged at global route after stitching and after the tree.

.. table:: Attempts on the strip revision's overflow

   ===================================  ==========  ================  ==============
   Attempt                              Placed WNS  After stitching   After the tree
   ===================================  ==========  ================  ==============
   First layout at 7.69 ns              -1.571 ns   17 markers        12 edges
   Repair after the clusters are sited  -0.232 ns   7 markers         3 edges
   Soft blockage, channel's east end    none        stopped           stopped
   ===================================  ==========  ================  ==============

The second attempt is kept. Its three edges lie at (1634-1649, 770-785)
um, in the channel between line buffer 2's first two macros, 90 um short
of the channel's east end. The nets through them were read from the routed
DEF: 36 of the 78 span more than 100 um north to south, from south of the
first macro (y of 540 to 590 um) to the channel (770 to 810 um), and they
leave around the first macro's east end. Most belong to run builder
flip-flops of the word ring that placement put in the channel, about 30
of them, as it does in the base. The third attempt kept the channel's
east 200 um free of cells at global placement, so that those cells would
settle south of the column. Placement then started at -3.036 ns with
-250.8 ns of TNS, against -3.134 ns and -158.9 ns, and the spare cover
found 16 registers with no cluster site in reach, so the stage stopped. The
overflow stays listed in ``tb/pending`` with these figures, and detailed
routing leaves no violation.

The strip's clock skew, 0.42 ns in release 2.0, is 0.27 ns, with the
insertion delay at 1.90 ns. The tree was built again on the new placement
by the same stage, and no change was made to the tree builder's settings,
so the lower skew follows from the new placement alone.

Views at chip level
===================

``make check-views`` was first run on release 2.0's views. Every port of
both revisions' models lay within 7.5 ps of the flat timing at every
corner and both grades, and the planted arc was caught alone. The
abstracts failed: each obstructed TopMetal1 over the whole outline, so the
chip's TopVia2 could not reach the supply straps.

.. code-block:: text

   FAIL supply VDD: TopMetal1 obstruction over its TopMetal1 straps, which TopMetal2 can't reach
   FAIL supply VSS: TopMetal1 obstruction over its TopMetal1 straps, which TopMetal2 can't reach

The views stage now cuts the TopMetal1 obstruction down to the columns
between the straps and the gaps of interrupted straps (commit 0345e12).
Two more findings went into the integration notes (sections 9.4 and 9.5).
The models' clock-to-output arcs carry no derate while their setup and
hold arcs do, so the chip must time them with the block's 5%. Without it
the outputs are 34 to 161 ps optimistic. The views' SPEF must be read with
the netlist, because read onto the DEF it leaves 25,502 drivers without
parasitics. On release 3.0's views both abstracts pass, every port of the models lies within 4.1 ps (base) and 3.9 ps (strip) of flat timing, and the planted arc is caught alone.

W4
==

The record-rate model was run beside a probe of the run builder on the
same rows: ten fully kept rows in mid-frame and the five at the frame's
end of ``fault_8``. Given the same input, the model dropped what the RTL
dropped, 4 of 30 and 10 of 60. The table's rows had stood 19 rows apart,
while fault_8's follow each other, which needs 30 copy cycles in a row of
24. The model still differed cycle by cycle, first at row 0's second word,
where the RTL holds a frame start item that the model did not have, and in
the kept rows at row 187's first word (1 queue item against 0), because its
dealer took an item in the cycle of its push. Corrected (commit 4568051),
it matches the probe in every cycle on seven frames. It then showed one
dropped record in 3 of 20 scattered-hit frames at the link budget, which
the RTL drops in the same cycle. A 16-item record queue clears them but
moves the outline, so the specification states the narrower envelope
(section 9) and the RTL is unchanged.

Build and checks
================

Both revisions were built and signed off from a clean clone of commit
fff9aa0, with ``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_ARGS=--record`` (04:32:45 to 07:34:40, exit 0), which also wrote
``runs/signoff.csv`` and ``runs/pins_base_strip.txt``. The netlist and
both final DEFs are byte for byte those of the working checkout. The steps
and their results were:

* The sign-off command, four whole runs one after the other: SIGNOFF PASS
  zsc_130-base and SIGNOFF PASS zsc-base, 28 checks passed each, and
  SIGNOFF PASS zsc_130_strip and SIGNOFF PASS zsc_strip, 29 checks passed
  each. Lock had nothing to compare in the clone, frozen (base), rebuilt,
  levels and faults had nothing to judge, and record wrote the figures.
  The bench ran at 7.69 ns in the 130 MHz runs (28.22 kHz) and at 8.33 ns
  in the 120 MHz runs (26.05 kHz).
* Own checks of each revision: scan shift through every chain and the
  broken chain, four-state reset on RTL and netlist and the lost reset,
  clocks, floorplan with its planted faults, spares with the planted hole,
  every bench run and every fault testbench on the final netlist, and the
  packer at depths 8, 16 and 24. All passed on both revisions: 12 bench
  runs BENCH PASS and 9 of 9 fault testbenches on each final netlist.
* Views: ``make views`` and ``make check-views`` for each revision. The
  abstract passed and the planted faults were found. Every port of the
  models lay within 4.1 ps (base) and 3.9 ps (strip) of flat timing at
  every corner and both grades, and the planted arc was found alone.
* Between the revisions: the strip revision EQUIVALENT to the base (``make
  equiv-revisions``, strict, register by register), 545 pins with 0
  failures and every planted pin fault found, and every pin of both
  revisions as in release 1.0.
* The metal-only stage kept the layout on an empty patch and refused both
  bad patches, each for its own fault (``no instance spare_c000_nand9``,
  ``u_config_cdc.acknowledge\[0\] has a driver already``).
* Fault testbenches: 9 passed on the RTL with no listed miss, 1 passed and
  8 failed on release 1.2's RTL, 9 failed on release 1.1's RTL, none
  unexpected.

In the same clone, ``make release-2.0`` rebuilt release 2.0 from commit
d9f1a56's own files in 61 minutes, beside the sign-off runs, and its
netlist and both final DEFs matched run 012's sums
(``build/zsc/synth/zsc.v: OK``, ``build/zsc/base/final/zsc.def: OK``,
``build/zsc/strip/final/zsc.def: OK``).

CI (``.ci/run`` on a clean clone of commit fff9aa0 with an empty home
folder) gave 10 passed and 0 failed in 7 minutes 57 s, with the function
check at the 130 MHz grade.

The whole sign-off runs leave out the kit's extra DRC rules, as release
runs do. Partial runs with the extra rules (``signoff run --only drc`` on a
copy of the 130 MHz configurations with ``extra_rules`` on) on the working
checkout's final layouts, whose DEFs are byte for byte the clean build's,
passed with no marker: base 4,923 s, strip 4,955 s.

Release runs and views
======================

The sign-off command's release runs were made in the clean clone on that
build's layouts at the 130 MHz grade, one at a time and each with its own
``--out``: ``signoff run signoff/zsc_130.toml --release`` gave SIGNOFF
PASS zsc_130-base, 29 passed with record compared (07:34:40 to 08:06:40).
``signoff run signoff/zsc_130_strip.toml --release`` gave SIGNOFF PASS
zsc_130_strip, 30 passed with record compared (08:06:40 to 08:40:57). Each
report marks the run as a release with no check left out. DRC left out the
kit's extra rules, as the command does at a release of over 10,000 cells,
and the partial runs above passed them.

``make signoff`` wrote both revisions' views and checked them. Their mode
SDCs source ``zsc_grade.sdc``, which that views step did not copy, so
``make views`` of commit c005615 wrote both revisions' views again into
the clean build, with ``zsc_grade.sdc`` and a wrapper for each mode and
grade (``zsc_func_130.sdc`` and the others). The base revision's abstract,
models and parasitics so written equal, byte for byte, those that the
views step wrote in the working checkout from the same final layout. The
sums of the views are in ``runs/release_3.0/VIEWS.SHA256SUMS``, and those
of the netlist and both final DEFs in ``runs/release_3.0/SHA256SUMS``.

Worst paths at 130 MHz
======================

The five worst setup paths of the base revision in functional mode at the
slow corner, and the five worst hold paths at the fast corner, from
sign-off's reports of the 130 MHz run, are listed below. Shift mode's
worst hold paths are the same five.

.. table:: Worst setup paths, base, 130 MHz, slow corner

   ========  ===============  ===================================================
   Slack     Startpoint       Endpoint
   ========  ===============  ===================================================
   +0.012    ``scan_in[6]``   ``u_packer/g_lane[3].u_fifo.g_entry[4].word[15]``
   +0.061    ``scan_in[3]``   ``u_run_builder.a_chunk[2][4]``
   +0.120    ``rst_pix_n``    ``u_trim_pipe.stage_south[84]`` (recovery)
   +0.120    ``rst_pix_n``    ``u_trim_pipe.stage_south[89]`` (recovery)
   +0.121    ``rst_pix_n``    ``u_trim_pipe.stage_south[88]`` (recovery)
   ========  ===============  ===================================================

.. table:: Worst hold paths, base, fast corner

   ========  ====================================  ===============================
   Slack     Startpoint                            Endpoint
   ========  ====================================  ===============================
   +0.104    ``u_threshold/lb_wr_data[26]``        ``u_threshold/u_lb1_0/u_mem``
   +0.105    ``u_input.port_data[13]``             ``u_input.word_data[13]``
   +0.110    ``u_input.port_data[7]``              ``u_input.word_data[20]``
   +0.111    ``u_packer/wa_mask[37]``              ``u_packer/u_rb_1/u_mem``
   +0.112    ``u_threshold/lb_wr_data[25]``        ``u_threshold/u_lb1_0/u_mem``
   ========  ====================================  ===============================

The same for the strip revision:

.. table:: Worst setup paths, strip, 130 MHz, slow corner

   ========  ===============  ===================================================
   Slack     Startpoint       Endpoint
   ========  ===============  ===================================================
   +0.057    ``scan_in[6]``   ``u_packer/g_lane[3].u_fifo.g_entry[4].word[15]``
   +0.094    ``rst_pix_n``    ``u_packer/assemble_ptr[3][2]`` (recovery)
   +0.094    ``rst_pix_n``    ``u_packer/assemble_ptr[3][1]`` (recovery)
   +0.096    ``rst_pix_n``    ``u_packer/assemble_ptr[3][10]`` (recovery)
   +0.097    ``rst_pix_n``    ``u_packer/feed_spill_mask[0]`` (recovery)
   ========  ===============  ===================================================

.. table:: Worst hold paths, strip, fast corner

   ========  ====================================  ===============================
   Slack     Startpoint                            Endpoint
   ========  ====================================  ===============================
   +0.054    ``u_threshold/lb_wr_data[44]``        ``u_threshold/u_lb2_1/u_mem``
   +0.077    ``u_threshold/lb_wr_data[43]``        ``u_threshold/u_lb2_1/u_mem``
   +0.082    ``u_threshold/lb_wr_data[20]``        ``u_threshold/u_lb1_0/u_mem``
   +0.086    ``u_threshold/lb_wr_data[55]``        ``u_threshold/u_lb1_1/u_mem``
   +0.089    ``u_threshold/lb_wr_data[7]``         ``u_threshold/u_lb2_0/u_mem``
   ========  ====================================  ===============================

The worst path of each class at both grades, from ``scripts/path_classes.tcl``
on sign-off's extraction of the 130 MHz run with sign-off's cell Liberty,
is listed below in ns. The port budgets keep their absolute delays, so the
period moves every class by the same 0.64 ns.

.. table:: Worst setup slack of each class at the slow corner (ns)

   ======================================  ==========  ==========  ==========  ==========
   Class                                   Base, 130   Base, 120   Strip, 130  Strip, 120
   ======================================  ==========  ==========  ==========  ==========
   Run buffer reads                        +0.897      +1.537      +0.208      +0.849
   Index table reads                       +0.908      +1.548      +0.783      +1.423
   Line buffer reads                       +1.426      over 1.7    +1.140      over 1.7
   Paths into the macros                   over 1.7    over 1.7    over 1.7    over 1.7
   Run builder admission to the word ring  +0.746      +1.386      +0.410      +1.050
   Packer lane choice                      +1.329      over 1.7    +0.924      +1.564
   Reset recovery                          +0.120      +0.760      +0.094      +0.734
   Scan ports in functional mode           +0.012      +0.652      +0.057      +0.697
   Other ports                             +0.627      +1.267      +0.713      +1.353
   Clock crossings                         over 1.7    over 1.7    over 1.7    over 1.7
   Occupancy loop                          +0.949      +1.589      +0.530      +1.170
   Packer, other                           +0.921      +1.561      +0.693      +1.333
   Run builder, other                      +0.841      +1.481      +0.626      +1.266
   Threshold stage                         +0.848      +1.488      +0.586      +1.226
   ======================================  ==========  ==========  ==========  ==========

The strip's run buffer reads are the tightest macro class, +0.208 ns at
130 MHz. Its run buffer clocks lead their capture registers by 0.69 to
0.77 ns, against 0.76 to 0.91 ns in the base.

Before and after
================

The figures of release 3.0 against release 2.0 (run 012) are listed
below, from the sign-off command's report of each run and the project's
own reports. Release 2.0 was signed off at 120 MHz only. Hold and shift
do not depend on the grade, and the 120 MHz runs of release 3.0 gave the
same figures as its 130 MHz runs.

.. table:: Release 3.0 against release 2.0

   ==============================  =============  =============  =============  =============
   Figure                          2.0 base       3.0 base       2.0 strip      3.0 strip
   ==============================  =============  =============  =============  =============
   Cells, synthesis                45,386         45,384         45,386         45,384
   Standard-cell area              1,254,801 um2  1,254,150 um2  1,251,450 um2  1,249,675 um2
   Setup, func, slow, 130 MHz      none           +0.012 ns      none           +0.057 ns
   Setup, func, typical, 130 MHz   none           +0.553 ns      none           +0.586 ns
   Setup, func, fast, 130 MHz      none           +0.843 ns      none           +0.854 ns
   Setup, func, slow, 120 MHz      +0.496 ns      +0.652 ns      +0.597 ns      +0.697 ns
   Setup, func, typical, 120 MHz   +1.152 ns      +1.193 ns      +1.186 ns      +1.226 ns
   Setup, func, fast, 120 MHz      +1.495 ns      +1.483 ns      +1.478 ns      +1.494 ns
   Hold, func, slow                +0.313 ns      +0.286 ns      +0.268 ns      +0.234 ns
   Hold, func, typical             +0.184 ns      +0.178 ns      +0.183 ns      +0.183 ns
   Hold, func, fast                +0.099 ns      +0.104 ns      +0.076 ns      +0.054 ns
   Setup, shift, slow              +5.316 ns      +5.284 ns      +5.499 ns      +5.184 ns
   Hold, shift, fast               +0.099 ns      +0.104 ns      +0.076 ns      +0.054 ns
   Power, workload, 130 MHz        none           116.85 mW      none           117.23 mW
   Power, workload, 120 MHz        107.59 mW      107.91 mW      107.93 mW      108.26 mW
   Static IR drop, 130 MHz         none           0.230%         none           0.234%
   Static IR drop, 120 MHz         0.215%         0.212%         0.195%         0.216%
   Clock-pin slew, typical         67.0 ps        62.4 ps        68.1 ps        68.0 ps
   Clock skew, slow                0.35 ns        0.27 ns        0.42 ns        0.27 ns
   Insertion delay, clk_pix        2.08 ns        2.11 ns        1.93 ns        1.90 ns
   Router violations               0              0              0              0
   DRC markers                     0              0              0              0
   Wire length                     4,741,968 um   4,715,072 um   4,798,558 um   4,787,975 um
   Utilization at start            47.1%          47.1%          53.8%          53.9%
   Overflow before detail route    3 tracks       0              1 track        3 edges
   Spare cells, clusters           2,920, 172     2,986, 175     2,920, 172     2,986, 175
   ==============================  =============  =============  =============  =============

Pictures
========

``runs/zsc_routed.png`` and ``runs/zsc_strip_routed.png`` show the routed
revisions, ``runs/zsc_spares.png`` and ``runs/zsc_strip_spares.png`` their
spare cells, ``runs/zsc_placed.png`` the placed base, and
``runs/zsc_congestion.png`` and ``runs/zsc_strip_congestion.png`` global
route after stitching, all of this run.

Not run
=======

The extra-rules DRC ran on the working checkout's layouts, which are byte
for byte the clean build's, and the pictures of placement and global route
come from the working checkout's stages of the same layouts. No metal-only
patch of release 3.0 was made or timed, and no spare was used. The crossing
reasons in ``signoff/zsc_common.toml`` still call the request and the
acknowledge toggles, where since release 2.0 each is a 2-bit code that
changes one bit at a time. The check passes, and the wording was left as
signed off.
