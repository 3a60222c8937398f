.. ===========================================================================
.. 012_release_2_0.rst
.. Release 2.0: review faults corrected, both revisions laid out again
.. ===========================================================================

=============================================================
Run 012: release 2.0, review faults corrected in the RTL
=============================================================

Release 2.0 corrects in the RTL the four faults that release 1.2 listed
(design review V1, V3, V4 and V5) and the three that a review of the
changed units then showed (W1 to W3). Both revisions are synthesized and
laid out again from the new netlist, on release 1.0's floorplan and pins.

RTL changes
===========

Each fault was fixed in a commit of its own, whose message names the fault
and its failing testbench. The flip-flops of each change were counted
before it was written, and the cheapest change that closes the fault was
taken.

.. list-table:: RTL changes of release 2.0
   :header-rows: 1
   :widths: 8 10 52 30

   * - Fault
     - Commit
     - Change
     - Flip-flops
   * - V1
     - 7b8738f
     - Step, compares and clamp formed in the cycle of the new frame's start from its settings
     - -152 occupancy loop
   * - V5
     - 428a913
     - A frame that finds the threshold queue full is counted in STAT_FRAMES and as five omitted records
     - +1 threshold, +1 run builder
   * - V3
     - db7be57
     - Framing count, announcements and last ID captured at the input end, bank loaded once after the frame
     - +52 crossing
   * - V4
     - 5b40428
     - Threshold queue of 3 entries, frame start queue of 4, full flag registered
     - +68 run builder, -32 threshold
   * - W1
     - 4672214
     - Request as a 2-bit code, 00 never a request
     - +6 crossing
   * - W2
     - e017372
     - Count of frames in flight widened to 6 bits
     - +3 crossing
   * - W3
     - 8adb45d
     - A frame leaves the count when its trailer is dealt
     - +1 packer, +1 run builder
   * - Total
     -  
     -  
     - -51, 10,726 to 10,675

For V4 the sizes were found by simulating a complete frame, then 0 to 60
frames aborted in row 0 in its flush, then a complete frame, and checking
that the last frame is not omitted (specification, section 9.1). A
threshold queue of four needed a record queue of 16 items, about 24,000
um2 of cells, which would have moved the outline, so the threshold queue
holds three and a fourth frame aborted in one flush is counted as lost.

A synthesis of each candidate gave these areas, macros included, against
2,403,254 um2 for release 1.1's netlist: V1, V3 and V5 alone 2,400,470;
with a frame start queue of 5 and a record queue of 8, 2,416,732, and
2,408,203 once the full flag was a register; with a record queue of 16,
2,437,042; with the sizes taken, 2,405,683.

Second look
===========

The units that release 2.0 changed were reviewed against the interface
document by a reviewer who wrote none of them and had only the
requirements, the specification, the interface document and the RTL. It
worked each change with a frame before and after it, aborts in rows 0, 1
and 191 back to back and among complete frames, loop settings at the frame
boundary, status reads across an exchange, and each reset alone in the
middle of a burst. It showed three faults, all in the configuration
crossing, each with a failing testbench (W1 to W3 of the design review,
``fault_6`` to ``fault_8``), and named five gaps in the interface document
and one difference from the specification's record-rate figures (W4). The
three faults were fixed, the gaps closed in the document, and W4 is listed
with its reason. Seven further cases that it worked, from threshold steps
and limits to a pixel reset in a burst, were found correct.

Tests
=====

The fault testbenches of both reviews, nine in all, pass on the RTL of
release 2.0 and stay in ``tests/cases/review``, and the list of expected
misses is empty. On the RTL of release 1.2 (``make review-cases-1.2``) the
clamp testbench passes and the other eight fail, and on release 1.1's RTL
all nine fail. ``fault_4_burst_of_three_aborts`` was added for the V4
bound, and ``fault_6`` to ``fault_8`` come from the second review.

The twelve bench runs pass, and the workload gives ``FIGURE
frame_rate_khz`` 26.05. The sign-off command's coverage gave 99.7% of
lines and 98.5% of branches, and its mutants 29 of 30 and 19 of 20. The
survivors are mutants 12 and 106, as before, for which the design review
gives a written argument that neither changes an output.

Synthesis and outline
=====================

The new netlist has 45,386 cells and 10,675 registers, against the 44,878
cells and 10,726 registers of release 1.1's netlist, which release 1.2's
layouts carry. LANE_FIFO_DEPTH stays 8. The registers of each unit are
exact, from synthesis's register record. Cells by unit come from a
separate synthesis of each RTL with every unit kept as a module, because
the block's own synthesis flattens the units without macros. That
measurement moves unchanged units by up to 5%, so only the occupancy
loop's and the crossing's changes stand out from it. Its totals count the
14 macros, and the block's figures do not.

.. table:: Registers and cells by unit

   ==================  ==========  ==========  ===========  ===========
   Unit                Registers,  Registers,  Cells, 1.1   Cells, 2.0
                       1.1         2.0         RTL, kept    RTL, kept
   ==================  ==========  ==========  ===========  ===========
   Input stage         420         420         636          630
   Threshold           2,371       2,340       4,790        4,579
   Occupancy loop      170         18          652          446
   Run builder         2,902       2,972       20,326       20,281
   Index builder       209         209         916          875
   Packer              2,642       2,643       15,314       15,044
   Registers           687         687         1,624        1,553
   Crossing            1,133       1,194       1,180        1,296
   Trim pipeline       192         192         192          192
   Top, SRAM wrappers  0           0           548          553
   Total               10,726      10,675      46,178       45,449
   Block's synthesis                           44,878       45,386
   ==================  ==========  ==========  ===========  ===========

The 155 registers that synthesis removes as constant are not counted.
Placement starts with 995,995 um2 of cells, 47.1% of the 2,114,701 um2
that the macros and halos leave free (994,000 um2 and 47.0% in release
1.1). This rounds to 47%, so the floorplan, macro places, edges, pin order
and both outlines are kept, and no pin moves against release 1.0.

Layout
======

The base revision was laid out by the same flow as release 1.1. The
figures of its stages are listed below, from the flow's reports at the
slow corner with 5% derate.

.. table:: Stages of the base revision

   =================================  ============  ==========
   Stage                              Setup WNS     Hold WNS
   =================================  ============  ==========
   Placed, before stitching           -0.724 ns     none
   Global route, stitched             +0.567 ns     none
   Clock trees, after repair          +0.247 ns     +0.095 ns
   Detailed route                     +0.509 ns     -0.017 ns
   ECO round 1                        +0.515 ns     +0.100 ns
   ECO round 2, sign-off parasitics   +0.511 ns     +0.099 ns
   Sign-off                           +0.496 ns     +0.099 ns
   =================================  ============  ==========

The placed paths were read before routing. The worst, at -0.724 ns before
the chains are stitched, run from the run builder's admission to its word
ring, as in every earlier release (-0.417 ns in release 1.1). The new
paths of this release, from the volume and the loop settings to the
frame's threshold, had 1.01 ns of slack at global route, so no RTL change
followed. The one-cycle step of the occupancy loop is timed as a single
cycle with no exception.

Global route after the clock trees left 3 tracks of overflow on 3 gcell
edges at the east end of the run buffer channel above its first macro,
at (2477-2491, 403-410) and (2477-2484, 490-497) um, where releases 1.0
to 1.2 had none. No attempt to clear it was made, and detailed routing
left no violation. It is listed in ``signoff/pending``.

The strip revision is derived from the new base as before, with its own
configuration. Its spare stage stopped at first: the base sites 172
clusters, and the strip's cover on sites with room needed 179. The cover
now takes any site when the first one needs more clusters than exist,
which needs 170 there (commit 81b1f5e). Its incremental placement started at -0.761 ns and
ended placed at +0.451 ns, and global route after stitching read +0.599
ns. Global route after the tree leaves 1 track of overflow on 1 gcell
edge, now at (1015-1029, 605-612) um beside the south-west corner of line
buffer 2's first macro, where release 1.1 had it at the run buffer's
corner. It stays pending with the new figure, and detailed routing left no
violation. The ECO rounds took the strip to +0.558 ns and +0.088 ns at the
fast corner in the flow's own timing.

First clean build
=================

The first clean build, of commit 64425b6 (``make signoff
SIGNOFF_ARGS=--record``, 22:15 to 00:05), gave SIGNOFF PASS zsc-base with
28 checks passed, and SIGNOFF FAIL zsc_strip with the electrical check
failed at the slow corner in both modes:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 3 pins over; worst
   u_threshold/u_lb2_1/u_mem/A_DIN[17] 0.6526 ns (at most 0.5952),
   rebuffer28074/A 1.022 ns (at most 1)

Each of the three pins was driven by a hold buffer that the second ECO
round had added: ``hold44719`` (``sg13g2_buf_1``) at (1013, 860) um drove
line buffer 2's data pin at (1476, 827) um, and ``hold44710`` at (1881,
176) um an inverter at (1960, 1011) um. The second round repairs slew
before it adds hold buffers, and a buffer's new net has no parasitics in
that round, so the round could not see these wires. A third ECO round now
repairs slew and load alone on the sign-off command's extraction of the
second round's layout (commit d9f1a56). On the base revision it found no
miss and left the final DEF unchanged byte for byte. On the strip it found
the 3 misses and rerouted 352 nets, and a partial sign-off run of the
working checkout passed electrical, slack, antenna and clocks. Everything
else of the first build passed: the base's own checks, the strip's own
checks, the proof that the strip equals the base, both pin comparisons,
the metal-only stage's check and the fault testbenches.

Build and checks
================

Both revisions were built and signed off from a clean clone of commit
d9f1a56, with ``build/`` a new link to an empty folder, by ``make signoff
SIGNOFF_ARGS=--record`` (00:15:19 to 01:58:04, exit 0), which also wrote
``runs/signoff.csv`` and ``runs/pins_base_strip.txt``. The steps and their
results were:

* The sign-off command: SIGNOFF PASS zsc-base, 28 passed, and SIGNOFF PASS zsc_strip, 29 passed.
  Lock, frozen (base), rebuilt, levels and faults had nothing to judge, and
  record wrote the figures. The strip's ``[frozen]`` check held its logic,
  ports and pin order to the base's final layout. The gate-level check ran
  every bench run on the synthesized and final netlists.
* Own checks of each revision: scan shift through every chain and the
  broken chain, four-state reset on RTL and netlist and the lost reset,
  clocks, floorplan with its planted faults, spares with the planted hole,
  every bench run on the final netlist (``make sim-gates``, twelve BENCH
  PASS), every fault testbench on the final netlist (``make review-gates``,
  9 passed, 0 failed), and the packer at depths 8, 16 and 24: all passed on both revisions.
* Between the revisions: the strip revision EQUIVALENT to the base (``make
  equiv-revisions``, strict, register by register, macros at their pins),
  545 pins with 0 failures and every planted pin fault found (``make
  check-pins``, ``check-pins-faults``), and every pin of both revisions as
  in release 1.0 (``make check-pins-release``).
* The metal-only stage keeps the layout on an empty patch and refuses both
  bad patches. The two-driver patch still named the single request
  synchronizer of earlier releases, so it was refused for a missing
  instance. It was corrected after the build (commit 428d8f7), and in the
  working checkout the stage refuses it for the second driver
  (``u_config_cdc.acknowledge\[0\] has a driver already``).
* Fault testbenches: 9 passed on the RTL, 1 passed and 8 failed on release
  1.2's RTL, 9 failed on release 1.1's RTL, none unexpected.

In the first clean clone, ``make release-1.2`` rebuilt release 1.2's two
patched layouts from commit 6cc21e8's own files in 19 minutes, and both
DEFs matched run 011's sums (``build/zsc/base/metal/zsc.def: OK``,
``build/zsc/strip/metal/zsc.def: OK``). ``make check-release-1.1`` then
found release 1.1's netlist and both final layouts of that rebuild equal
to the sums of run 010. The base revision's final DEF and the netlist are
the same in both clean builds and the working checkout, byte for byte. The strip revision's final DEF of the clean build is the
same as that of the working checkout, byte for byte.

CI (``.ci/run`` on a clean clone of commit b8f5864 with an empty home
folder) gave 10 passed and 0 failed in 9 minutes 25 s.

The whole sign-off runs leave out the kit's extra DRC rules, as release
runs do. Partial runs (``signoff run --only drc`` with the extra rules) on
the working checkout's final layouts, whose DEFs are byte for byte the
clean build's, passed with no marker: base 4,988 s, strip 4,435 s.

Release runs
============

The sign-off command's release runs were made in the second clean clone on
that build's layouts, one at a time and each with its own ``--out``:
``signoff run signoff/zsc.toml --release`` gave SIGNOFF PASS zsc-base, 29
passed with record compared (01:51:21 to 02:22:04), and ``signoff run
signoff/zsc_strip.toml --release`` gave SIGNOFF PASS zsc_strip, 30 passed
with record compared (02:22:04 to 02:53:55). Each report marks the run as
a release with no check left out. DRC left out the kit's extra rules, as
the command does at a release of over 10,000 cells, and the partial runs
above passed them. A first release run of the base in the first clean
clone was stopped before its end, so that two whole runs did not overlap.

Hand-off views
==============

``make views VARIANT=base`` and ``make views VARIANT=strip`` wrote both
revisions' views in the second clean build, each timing model in a
session of its own corner: GDS, DEF, netlist, LEF abstract, Liberty and
SPEF at the slow, typical and fast corners, the SDC of each mode, the pin
map and the spare map (1 minute 51 s and 1 minute 24 s). Their sums are in
``runs/release_2.0/VIEWS.SHA256SUMS``, and those of the netlist and both
final DEFs in ``runs/release_2.0/SHA256SUMS``. The spare map of each
revision lists all 2,920 spares as free, and no register lies beyond the
reach of any type.

Before and after
================

The figures of release 2.0 against release 1.2 (run 011) are listed
below, from the sign-off command's report of each run and the project's
own reports.

.. table:: Release 2.0 against release 1.2

   ==============================  =============  =============  =============  =============
   Figure                          1.2 base       2.0 base       1.2 strip      2.0 strip
   ==============================  =============  =============  =============  =============
   Cells, synthesis                44,878         45,386         44,878         45,386
   Registers                       10,726         10,675         10,726         10,675
   Standard-cell area              1,245,355 um2  1,254,801 um2  1,250,432 um2  1,251,450 um2
   Utilization at start            47.0%          47.1%          53.7%          53.8%
   Setup, func, slow               +0.678 ns      +0.496 ns      +0.631 ns      +0.597 ns
   Setup, func, typical            +1.208 ns      +1.152 ns      +1.218 ns      +1.186 ns
   Setup, func, fast               +1.494 ns      +1.495 ns      +1.505 ns      +1.478 ns
   Hold, func, slow                +0.178 ns      +0.313 ns      +0.253 ns      +0.268 ns
   Hold, func, typical             +0.144 ns      +0.184 ns      +0.192 ns      +0.183 ns
   Hold, func, fast                +0.101 ns      +0.099 ns      +0.092 ns      +0.076 ns
   Setup, shift, slow              +5.564 ns      +5.316 ns      +5.712 ns      +5.499 ns
   Hold, shift, fast               +0.101 ns      +0.099 ns      +0.092 ns      +0.076 ns
   Power, workload                 107.77 mW      107.59 mW      107.94 mW      107.93 mW
   Static IR drop                  0.218%         0.215%         0.227%         0.195%
   Clock-pin slew, typical         63.8 ps        67.0 ps        62.6 ps        68.1 ps
   Clock skew, slow                0.26 ns        0.35 ns        0.30 ns        0.42 ns
   Insertion delay, clk_pix        2.28 ns        2.08 ns        2.16 ns        1.93 ns
   Overflow before detail route    0              3 tracks       1 track        1 track
   Router violations               0              0              0              0
   DRC markers                     0              0              0              0
   Wire length                     4,646,606 um   4,741,968 um   4,757,860 um   4,798,558 um
   Spare cells, clusters           3,004, 175     2,920, 172     3,004, 175     2,920, 172
   Spares used                     64             0              64             0
   ==============================  =============  =============  =============  =============

The pictures below show each revision's routed layout and its spare
cells, from the clean build.

.. image:: zsc_routed.png
   :width: 480
   :alt: Routed base revision of release 2.0

.. image:: zsc_strip_routed.png
   :width: 440
   :alt: Routed strip revision of release 2.0

.. image:: zsc_spares.png
   :width: 480
   :alt: Spare clusters of the base revision of release 2.0

.. image:: zsc_strip_spares.png
   :width: 440
   :alt: Spare clusters of the strip revision of release 2.0

What was not run
================

* No attempt was made to clear the base revision's 3 tracks of
  global-route overflow. Detailed routing left no violation.
* The cause of W4, the drops of fully kept rows at a frame's end that the
  record-rate model does not give, was not analysed.
* No spare flip-flop was wired, so the rules of the specification, section
  10.7, for its clock, reset and scan pins stay unexercised.
* Mutants 12 and 106 rest on a written argument, not a proof.
* The views were not loaded into a chip-level run.
