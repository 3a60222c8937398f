.. ===========================================================================
.. 014_release_3_1.rst
.. Release 3.1: record queue of 9 items by ECO
.. ===========================================================================

============================================
Run 014: release 3.1, a record queue by ECO
============================================

Release 3.1 enlarges the run builder's record queue from 8 to 9 items, so
that no clustered, scattered or blob frame at the link budget loses a
record (design review W4). Release 3.0's RTL and layouts stay frozen. The
RTL change is a patch in ``eco/``, and the layout change is an all-layer
ECO made by a scripted stage on each revision's release 3.0 final layout.
Each revision is signed off at both grades by a configuration of its own.

The change
==========

The candidates were synthesized from the patched RTL with release 3.0's
script (specification, section 9). The chosen queue counts the items
behind its head, so that admission stays the same function of the same
register bits as in release 3.0, and only the queue's own logic changes.

.. table:: Cost of the chosen change

   ============================================  ==========  ============
   Netlist                                       Cells       Area (um2)
   ============================================  ==========  ============
   Release 3.0, synthesis report                 45,398      2,406,742
   Patched RTL, release 3.0's script             45,651      2,412,888
   Patched RTL, with release 3.0's choices       45,758      2,410,516
   ============================================  ==========  ============

The ECO takes the third netlist, in which synthesis builds every unchanged
operator as release 3.0's run did. The 16-item queue of run 013 costs 1,472
cells by the synthesis report's count on both sides. Run 013's 1,486 set
the report's 46,870 against sign-off's count of 45,384, which counts
otherwise.

The sign-off command's groups on the patched RTL passed in the 130 MHz run
below: the locked bench at 7.69 ns with 28.22 kHz, line and branch
coverage of 99.7% and 98.5%, and mutants 29 of 30 and 19 of 20, with
survivors 12 and 106 as in release 3.0. The record-loss testbench
(``make sim-record-loss``) passed on the patched RTL at 7.69 ns, with 2,600,
2,634 and 2,621 records of scattered seeds 0, 1 and 18 and none dropped,
and failed on release 3.0's RTL, which drops rows 21, 67 and 186
(``STAT_DROPPED`` 3). Sign-off's fault entry applies a patch that leaves
the change out, and the run below saw that testbench fail on it. The nine
fault testbenches of the review passed on the patched RTL, and so did the
four-state reset check.

The same testbench ran the 60 frames at the link budget on the patched RTL
(``make sim-record-envelope``), with every record delivered: 25,891
clustered, 52,682 scattered and 14,783 blob records, none dropped. On the
20 further seeds of each kind (``make sim-record-envelope-further``) it
delivered every clustered and blob record (25,801 and 14,938), and
scattered seed 20 dropped 2 of its records at row 48 (columns 59 and 63),
as the record-rate model does. That run fails and stays listed in
``tb/pending``. The model's highest queue occupancy is 4, 5 and 3 of 9
items for the clustered, scattered and blob seeds 0 to 19, and 4, 5 and 4
of 9 for seeds 20 to 39 (specification, section 9). The locked bench also
ran at 8.33 ns in the 120 MHz runs, with 26.05 kHz.

ECO stage
=========

``scripts/eco_logic.py`` compares release 3.0's synthesis with the patched
one and writes a logic patch for each revision: 173 changed targets, 322
mended gates, 1,326 new gates in the base and 1,331 in the strip, and 21
new registers, with 720 released pins rewired. ``flow/eco_logic.tcl``
applies it to the revision's release 3.0 database, places and routes the
new cells, repairs, and writes ``build/zsc/<variant>/release_3.1``. Four attempts were made on the timing
of the change, and the fourth is kept.

.. table:: Attempts at the ECO's timing, slow corner, 7.69 ns

   ==========================================  ===========  ===========  ===========  ===========
   Attempt                                     Base, flow   Base, s/o    Strip, flow  Strip, s/o
   ==========================================  ===========  ===========  ===========  ===========
   1. Pairing by name and driver               -5.6 ns      none         none         none
   2. Pairing by value, placer-held new cells  -0.31 ns     none         -1.15 ns     none
   3. Self-checked pairing, later clock on     -0.253 ns    -0.324 ns    -0.951 ns    none
      entries, write pointer and head flag
   4. Entries alone, constraints read again,   +0.032 ns    +0.007 ns    +0.061 ns    +0.030 ns
      routed repair, 0.15 ns margin
   ==========================================  ===========  ===========  ===========  ===========

The first two attempts built wrong logic, and equivalence failed: the first
on 177 registers, the second on pairings of rare events that the value
samples had not told apart. The third proved equivalent, but its new gates
stayed near their smallest sizes, where the stage's repair stopped
because further sizing no longer paid for its area. Its sign-off run also
failed the clock check, since the write pointer and head flag are reset
from ``rst_pix_n`` and so are port registers, whose skew is bounded:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.3236 ns (at least 0), u_run_builder.queue_count[3]$_DFF_PN0_/Q
        to u_run_builder.queue[8][6]$_DFFE_PP_/D; 74 of 22341 endpoints miss, by 8.016 ns in all
   fail port_skew/func/slow_1p08V_125C/clk_pix: 0.84959 ns (at most 0.5),
        u_run_builder.queue_filled$_DFF_PN0_/CLK at 2.978, mean 2.128; 5 of 2893 port registers over

The fourth attempt took three findings into one run:

* The entries' outputs had 4.43 ns to spare and their inputs were 0.25 ns
  short, so the entries alone take the later clock, behind two delay
  cells in the base and three in the strip. The write pointer and head
  flag stay on the tree.
* The later entries move the register nearest the mean clock arrival, from
  which the port budgets count, by 34 ps (``u_packer/captured[126]`` at
  2.213 ns became ``u_run_builder.ring[83][6]`` at 2.247 ns). The stage had
  read its constraints before the change, so it timed the scan inputs 34 ps
  better than sign-off, and a trial layout failed on ``scan_in[6]`` by
  1 ps. The stage now reads its constraints again on each extraction.
* After the stage's rounds, the router's repair of routed timing routes,
  extracts and times each of its rounds and takes back a round that loses
  slack. On an unfilled layout its first round stopped on a gap that it
  could not fill, so fill is laid before it. Sign-off read the
  new paths about 0.08 ns slower than the stage, since it takes 1.12 times
  the extracted capacitance at the slow corner, so the setup margin is
  0.15 ns. With 0.05 ns the base reached -0.038 ns, and with 0.12 ns the
  strip -0.003 ns, in sign-off's timing.

Frozen figures
==============

The stage's report and sign-off's frozen check give the figures below.
Removed cells are the released gates that the change leaves unread, and
decap cells that the routed repair took out. Moved cells are
released cells that legalization moved beside new and resized cells. Each
is listed by name under ``except`` in ``signoff/eco_except_base.toml`` and
``signoff/eco_except_strip.toml``, and every other released cell is held
in place by sign-off's placement check.

.. table:: Cells and nets changed by the ECO

   =================================  ==========  ==========
   Figure                             Base        Strip
   =================================  ==========  ==========
   Cells added                        2,030       4,681
   New gates and ties                 1,452       1,503
   New flip-flops                     21          21
   Entry clock delay cells            126         172
   New clock leaf buffers             3           3
   Repair buffers and hold cells      428         2,982
   Cells removed                      921         3,153
   Released gates left unread         908         921
   Decap cells taken out              13          2,232
   Released cells resized             65          1,152
   Released cells moved               178         9,591
   Nets rerouted (wires destroyed)    1,704       3,120
   Router violations, antennas        0, 0        0, 0
   =================================  ==========  ==========

In the strip the routed repair added 2,278 buffers, 22,000 um2 or 1.7%
of the standard-cell area, in and around the run builder on paths through
its admission logic (``a_seg_end``, ``queue_count``, ``queue_write`` and
``ring_free`` are the registers that they reach most often). Where rows
had no room it took out decap cells, so the strip keeps 571.2 pF of the
630 pF of section 11.5 of the specification, and the base 629.9 pF.

Sign-off's frozen check, which leaves out fill, decap and tap cells,
counts 2,020 cells added, 908 removed, 64 resized and 178 moved in the
base, and 4,355 added, 921 removed, 1,128 resized and 9,591 moved in the
strip, with the lines below for the base at 130 MHz. Its nets rerouted count every net whose wires differ from release
3.0's (5,490 in the base and 21,643 in the strip), where the stage's
count above is of the nets whose wires it destroyed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1018 s
           note: placement: frozen.except allows 1086 changes
   ports        pass  0 changes
   pins         pass  0 changes
   pin_order    pass  0 changes
   outline      pass  0 changes
   placement    pass  0 changes
   listed       pass  0 frozen.except names that match no change

The 21 new flip-flops are scan flip-flops, each linked into its chain
after a neighbor. The scan shift simulation passed through every chain of
both revisions:

.. table:: Scan chains of release 3.1

   =====  ========  ======  =====================
   Chain  Clock     Length  Change from 3.0
   =====  ========  ======  =====================
   0      clk_pix   1,357   none
   1      clk_pix   1,358   none
   2      clk_pix   1,360   +3
   3      clk_pix   1,375   +18
   4      clk_pix   1,357   none
   5      clk_pix   1,358   none
   6      clk_pix   1,357   none
   7      clk_ahb   1,174   none
   =====  ========  ======  =====================

The incremental global route of the change left an overflow of 6 tracks
in the base and 86 in the strip, and its rerouting passes brought that
down to 1 track on 1 gcell edge in the base, at (2,556, 526) um by the
run buffer column's east end, and 12
tracks on 12 gcell edges in the strip, all within the run builder's area
at x 972 to 1,217 um and y 504 to 634 um. The routed repair's own global
routes read the released wires as gcell load and reported 101 (base) and
247 (strip) gcell edges with more wires than free tracks. Detailed routing
routed both with no violation. The change therefore started detailed
routing with overflow, against the project's rule for a full layout, since
an ECO routes incrementally around release 3.0's wires and cannot move
them (``tb/pending``, ``eco_overflow``).

Build and checks
================

Both revisions were built, changed and signed off from a clean clone of
commit e643c37, with ``build/`` a new link to an empty folder, by ``make
signoff SIGNOFF_ARGS=--record`` (13:52 to 17:59), which also wrote
``runs/signoff.csv``. Every step passed but the run of the further seeds,
which fails as ``tb/pending`` lists it. The steps and their results were:

* Release 3.0 rebuilt from the current checkout: ``build/zsc/synth/zsc.v:
  OK``, ``build/zsc/base/final/zsc.def: OK`` and
  ``build/zsc/strip/final/zsc.def: OK`` against
  ``runs/release_3.0/SHA256SUMS``.
* The change on each revision, with the stage's figures above, and its
  removed and moved cells equal to the committed frozen tables (``make
  check-eco-except``).
* The sign-off command, four whole runs one after the other: SIGNOFF PASS
  zsc_eco_130-base and SIGNOFF PASS zsc_eco-base, 30 checks passed each,
  and SIGNOFF PASS zsc_eco_130_strip and SIGNOFF PASS zsc_eco_strip, 30
  checks passed each. Lock had nothing to compare in the clone, rebuilt
  and levels had nothing to judge, and record wrote the figures. The
  locked bench ran at 7.69 ns in the 130 MHz runs (28.22 kHz) and at
  8.33 ns in the 120 MHz runs (26.05 kHz). Coverage was 99.7% of lines
  and 98.5% of branches, and mutants 29 of 30 and 19 of 20, with survivors
  12 and 106 as in release 3.0. The fault entry ``eco_patch_left_out``
  saw the record-loss testbench exit with 2 and print ``records dropped``
  on the RTL without the change.
* Own checks of each changed layout: the scan shift simulation through
  every chain (lengths above), the four-state reset check on the netlist
  (800 pixel cycles, 331 fabric cycles, 2,496 lane words, 0 unknown
  values), the clock check, the 12 bench runs (BENCH PASS each) and the 9
  fault testbenches (9 passed) on each final netlist. All passed on both
  revisions.
* Views: ``make views`` and ``make check-views`` for each revision. The
  abstract passed and the planted faults were found. Every port of the
  models lay within 4.1 ps (base) and 4.0 ps (strip) of flat timing at
  every corner and both grades, and the planted arc was found alone.
* Checks of the patched RTL and between the revisions (``make
  eco-checks``): the record-loss testbench passed on the patched RTL and
  failed on release 3.0's, the 60 frames at the link budget passed and the
  further seeds failed as listed, the 9 fault testbenches passed on the
  patched RTL with no listed miss, and the four-state reset check passed on
  it (0 unknown values) and failed as required on its planted lost reset.
  The strip's changed netlist was EQUIVALENT to the base's (``make
  equiv-revisions``, strict, register by register), the pin comparison of
  the changed revisions gave 545 pins with 0 failures
  (``runs/pins_base_strip.txt``), and every pin of both was as in release
  1.0.

In the same clone, ``make release-2.0`` rebuilt release 2.0 from commit
d9f1a56's own files in 26 minutes, beside the change, and its netlist and
both final DEFs matched run 012's sums.

CI (``.ci/run`` on a clean clone of commit e643c37 with an empty home
folder) gave 13 passed and 0 failed in 14 minutes.

The whole sign-off runs leave out the kit's extra DRC rules, as release
runs do. Partial runs with the extra rules (``signoff run --only drc`` on a
copy of each 130 MHz configuration with ``extra_rules`` on, 862 rules
against the 590 of the whole runs) on the clean build's changed layouts
passed with no marker: base in 5,660 s, strip in 4,872 s.

Release runs and views
======================

The sign-off command's release runs were made in the clean clone on that
build's layouts at the 130 MHz grade, one at a time, each with its own
``--out``. ``signoff run signoff/zsc_eco_130.toml --release`` gave
SIGNOFF PASS zsc_eco_130-base, 31 passed with record compared (15:47 to
16:25), and ``signoff run signoff/zsc_eco_130_strip.toml --release`` gave
SIGNOFF PASS zsc_eco_130_strip, 31 passed with record compared (17:46 to
18:21). Each report marks the run as a release with no check left out.
DRC left out the kit's extra rules, as the command does at a release of
over 10,000 cells, and the partial runs above passed them.

``make signoff`` wrote both revisions' views from the changed layouts into
``build/zsc/<variant>/views_3.1`` and checked them. Their sums are in
``runs/release_3.1/VIEWS.SHA256SUMS``, and those of the patched RTL's
netlist and both changed DEFs in ``runs/release_3.1/SHA256SUMS``.

Release 3.0 against release 3.1
===============================

The figures of release 3.1 against release 3.0 (run 013) are listed
below, from the sign-off command's report of each run. Hold and shift do
not depend on the grade, and the 120 MHz runs gave the same figures as the
130 MHz runs. Run 013 gave no port register skew, which reads "none".

.. table:: Release 3.1 against release 3.0

   ==============================  =============  =============  =============  =============
   Figure                          3.0 base       3.1 base       3.0 strip      3.1 strip
   ==============================  =============  =============  =============  =============
   Cells, synthesis                45,384         45,744         45,384         45,744
   Standard-cell area              1,254,150 um2  1,268,697 um2  1,249,675 um2  1,291,044 um2
   Setup, func, slow, 130 MHz      +0.012 ns      +0.007 ns      +0.057 ns      +0.030 ns
   Setup, func, typical, 130 MHz   +0.553 ns      +0.487 ns      +0.586 ns      +0.511 ns
   Setup, func, fast, 130 MHz      +0.843 ns      +0.758 ns      +0.854 ns      +0.786 ns
   Setup, func, slow, 120 MHz      +0.652 ns      +0.647 ns      +0.697 ns      +0.670 ns
   Setup, func, typical, 120 MHz   +1.193 ns      +1.127 ns      +1.226 ns      +1.151 ns
   Setup, func, fast, 120 MHz      +1.483 ns      +1.398 ns      +1.494 ns      +1.426 ns
   Hold, func, slow                +0.286 ns      +0.286 ns      +0.234 ns      +0.234 ns
   Hold, func, typical             +0.178 ns      +0.178 ns      +0.183 ns      +0.156 ns
   Hold, func, fast                +0.104 ns      +0.087 ns      +0.054 ns      +0.050 ns
   Setup, shift, slow              +5.284 ns      +5.284 ns      +5.184 ns      +5.178 ns
   Hold, shift, fast               +0.104 ns      +0.087 ns      +0.054 ns      +0.050 ns
   Power, workload, 130 MHz        116.85 mW      117.91 mW      117.23 mW      118.99 mW
   Power, workload, 120 MHz        107.91 mW      108.89 mW      108.26 mW      109.89 mW
   Static IR drop, 130 MHz         0.230%         0.228%         0.234%         0.230%
   Static IR drop, 120 MHz         0.212%         0.211%         0.216%         0.213%
   Clock-pin slew, typical         62.4 ps        82.6 ps        68.0 ps        110.1 ps
   Clock skew, slow                0.27 ns        1.57 ns        0.27 ns        2.39 ns
   Port register skew, slow        none           0.128 ns       none           0.126 ns
   Insertion delay, clk_pix        2.11 ns        2.14 ns        1.90 ns        1.96 ns
   Router violations               0              0              0              0
   DRC markers                     0              0              0              0
   Wire length                     4,715,072 um   4,820,780 um   4,787,975 um   5,061,187 um
   ==============================  =============  =============  =============  =============

The clock skew of release 3.1 is that of the record queue's entries,
whose clock is taken later on purpose. The port registers, whose skew the
specification bounds at 0.5 ns in functional mode, spread by 0.128 ns in the
base and 0.126 ns in the strip.

.. table:: Standard-cell area and utilization after routing

   ==================================  ==============  ==============  ==============  ==============
   Figure                              3.0 base        3.1 base        3.0 strip       3.1 strip
   ==================================  ==============  ==============  ==============  ==============
   Standard-cell area                  1,254,150 um2   1,268,697 um2   1,249,675 um2   1,291,044 um2
   Utilization of the free area        59.3%           60.0%           67.6%           69.8%
   ==================================  ==============  ==============  ==============  ==============

Utilization counts standard cells without fill, decap and tap cells over
the area that macros and their halos leave free (2,114,701 um2 in the
base, 1,849,770 um2 in the strip), by ``scripts/check_floorplan.py`` on
each final DEF. The change costs the base 14,547 um2 and 0.7 points, and
the strip 41,369 um2 and 2.2 points.

Worst paths
===========

The five worst setup paths of each revision in functional mode at the
slow corner at 130 MHz, and the five worst hold paths at the fast corner,
from sign-off's reports of the 130 MHz runs, are listed below. The base
keeps its worst path, the scan input into a lane FIFO entry, 5 ps worse
than in release 3.0, since the later entries moved the mean clock arrival
from which its input delay counts (integration notes, section 10.4).
The queue's new logic gives the second path, and its later entries the
worst hold path.

.. table:: Worst setup paths, base, 130 MHz, slow corner

   ========  ==========================================  ==================================================
   Slack     Startpoint                                  Endpoint
   ========  ==========================================  ==================================================
   +0.007    ``scan_in[6]``                              ``u_packer/g_lane[3].u_fifo.g_entry[4].word[15]``
   +0.075    ``u_run_builder.queue_write[0]``            ``u_run_builder.queue[5][1]``
   +0.090    ``rst_pix_n``                               ``u_trim_pipe.stage_south[84]`` (recovery)
   +0.090    ``rst_pix_n``                               ``u_trim_pipe.stage_south[89]`` (recovery)
   +0.092    ``u_run_builder.frame_skip``                ``u_run_builder.queue[8][6]``
   ========  ==========================================  ==================================================

.. table:: Worst hold paths, base, fast corner

   ========  ==========================================  ==================================================
   Slack     Startpoint                                  Endpoint
   ========  ==========================================  ==================================================
   +0.087    ``u_run_builder.a_seg_header[0][0]``        ``u_run_builder.queue[6][0]``
   +0.104    ``u_input.port_data[13]``                   ``u_input.word_data[13]``
   +0.104    ``u_threshold/lb_wr_data[26]``              ``u_threshold/u_lb1_0/u_mem``
   +0.109    ``u_run_builder.a_seg_header[0][0]``        ``u_run_builder.queue[0][0]``
   +0.110    ``u_input.port_data[7]``                    ``u_input.word_data[20]``
   ========  ==========================================  ==================================================

The worst path of each class at 130 MHz, from ``scripts/path_classes.tcl``
on sign-off's extraction of each 130 MHz run with sign-off's cell Liberty,
is listed below in ns against run 013's. The 3.1 runs list endpoints
within 1.0 ns of their limit, so a class beyond that reads "over 1.0". At
120 MHz every class has 0.64 ns more.

.. table:: Worst setup slack of each class at the slow corner, 130 MHz (ns)

   ======================================  ==========  ==========  ==========  ==========
   Class                                   3.0 base    3.1 base    3.0 strip   3.1 strip
   ======================================  ==========  ==========  ==========  ==========
   Scan ports in functional mode           +0.012      +0.007      +0.057      +0.029
   Reset recovery                          +0.120      +0.090      +0.094      +0.117
   Run builder admission to the word ring  +0.746      +0.101      +0.410      +0.160
   Run builder, other                      +0.841      +0.075      +0.626      +0.220
   Packer, other                           +0.921      +0.918      +0.693      +0.197
   Run buffer reads                        +0.897      +0.896      +0.208      +0.215
   Index table reads                       +0.908      +0.892      +0.783      +0.676
   Threshold stage                         +0.848      +0.846      +0.586      +0.531
   Occupancy loop                          +0.949      +0.958      +0.530      +0.563
   Other ports                             +0.627      +0.594      +0.713      +0.663
   Packer lane choice                      +1.329      over 1.0    +0.924      +0.926
   Line buffer reads                       +1.426      over 1.0    +1.140      over 1.0
   ======================================  ==========  ==========  ==========  ==========

The change costs the classes that it touches. The run builder's
admission to the word ring and its other logic, which now hold the queue's
new logic and its later entries, fall to +0.101 and +0.075 ns in the base
and +0.160 and +0.220 ns in the strip. In the strip, the routed repair's
buffers and the cells that legalization moved beside them cost the path
from the word ring's read pointer to the packer's feed (``ring_read`` to
``feed_source``) 0.50 ns, to +0.197 ns. The scan input in functional mode,
the tightest class of release 3.0, loses 5 ps in the base and 28 ps in the
strip, and reset recovery loses 30 ps in the base. No class goes below
zero, and every other class that both runs list moves by 0.11 ns or
less.

The same for the strip revision. Its worst hold path is release 3.0's,
4 ps tighter, and the queue's later entries give the next one.

.. table:: Worst setup paths, strip, 130 MHz, slow corner

   ========  ==========================================  ==================================================
   Slack     Startpoint                                  Endpoint
   ========  ==========================================  ==================================================
   +0.030    ``scan_in[6]``                              ``u_packer/g_lane[3].u_fifo.g_entry[4].word[15]``
   +0.098    ``scan_in[2]``                              ``u_threshold/jd_word[3]``
   +0.117    ``rst_pix_n``                               ``u_run_builder.info_write[1]`` (recovery)
   +0.120    ``rst_pix_n``                               ``u_run_builder.info_read[1]`` (recovery)
   +0.126    ``rst_pix_n``                               ``u_packer/backlog[0][3]`` (recovery)
   ========  ==========================================  ==================================================

.. table:: Worst hold paths, strip, fast corner

   ========  ==========================================  ==================================================
   Slack     Startpoint                                  Endpoint
   ========  ==========================================  ==================================================
   +0.050    ``u_threshold/lb_wr_data[44]``              ``u_threshold/u_lb2_1/u_mem``
   +0.051    ``u_run_builder.a_seg_header[4][4]``        ``u_run_builder.queue[3][4]``
   +0.068    ``u_run_builder.queue[4][4]``               ``u_run_builder.queue[0][2]``
   +0.072    ``u_threshold/lb_wr_data[43]``              ``u_threshold/u_lb2_1/u_mem``
   +0.075    ``u_run_builder.a_seg_header[4][4]``        ``u_run_builder.queue[8][5]``
   ========  ==========================================  ==================================================

Pictures
========

``runs/zsc_eco.png`` and ``runs/zsc_strip_eco.png`` show the routed
release 3.1 layouts of the base and the strip, with every cell that the
release 3.0 layout does not hold marked red, fill and decap cells aside
(2,020 in the base and 4,355 in the strip, ``make eco-picture``). In the
base the change's cells lie in the run builder's area under line buffer
2's column. In the strip the repair's buffers spread further, over the
run builder's area and south of line buffer 2's column as far east as the
trim band.

Not run
=======

Release 3.0's sign-off runs and the project's own checks of its layouts
were not run again. ``make signoff`` rebuilt its netlist and final DEFs
and held them to the sums of run 013, whose layouts were signed off there.
``make release-1.2``, the fault testbenches on the RTL of releases 1.1 and
1.2, and the metal-only stage's own check were not run in this build,
since release 3.1 does not touch them. The kit's extra DRC rules ran only
in the partial runs above. The path classes were taken at 130 MHz only,
and the 120 MHz figures follow from the period. The protocol models
(``make model``) were not run again, as the change leaves the dealing,
ordering and table reuse rules as they were. No placement or congestion
picture of the change was made, and no spare cell was used. A first start
of the strip's release run came while the 120 MHz run was still going, so
it was stopped after a minute and started again once that run had ended.
