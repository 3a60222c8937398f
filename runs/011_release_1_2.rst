.. ===========================================================================
.. 011_release_1_2.rst
.. Release 1.2: clamp fix in metal only on both revisions
.. ===========================================================================

=========================================================
Run 011: release 1.2, clamp fix in metal only on spares
=========================================================

Release 1.2 makes one late logic fix in the metal and via layers alone, on
the spare cells of both revisions of release 1.1. Every cell of release
1.1 keeps its master and place.

Reason
======

The RTL of release 1.1 was reviewed against the interface document and the
plan, with only the requirements, the plan, the interface document and the
RTL to hand, by working concrete cases cycle by cycle. The review reported
five faults, each shown by a directed testbench that fails on release
1.1's RTL; they are findings V1 to V5 of the design review, and the
testbenches are kept in ``tests/cases/review``. ``make review-cases-1.1``
gave ``review cases on release 1.1: 5 failed, 0 unexpected``.

The fix of each fault was counted against the spare clusters beside the
cells that it touches. V1 (the loop steps with the previous frame's
settings) needs the loop's pipeline rebuilt as one cycle, about 150
flip-flops fewer, V3 (status bank timing) 96 flip-flops, V4 (a frame lost after two aborts)
34 to about 270 flip-flops, and V5 (a fifth abort lost) about 640
flip-flops or a limit in the interface. Each dense cluster holds two spare
flip-flops, so these are left for a respin and listed as known faults in
the interface document (section 9.2). V2, the clamp with ``THR_MIN`` above
``THR_MAX``, needs a compare of the two limits and a new select, gates
only, and is the fix of this release. The RTL change is commit b92edcc,
and the bench's occupancy run gained clamp phases that fail on release
1.1's RTL with 51 errors (``threshold 0300, expected 0250``).

Release 1.1 stays buildable
===========================

The layouts of release 1.2 start from release 1.1's netlist, not from the
changed RTL. ``make release-netlist`` synthesizes it again from the
sources, script and constraints of commit bab8335, taken from the
repository's history, and holds it to the sum recorded in
``runs/release_1.1/SHA256SUMS``, which also holds the sums of both final
DEFs of run 010. In the clean build of this run the netlist and both
final DEFs matched those sums byte for byte (``make check-release-1.1``).

Patch
=====

An equivalence check of release 1.1's netlist against the changed RTL's
synthesized netlist, run in the working checkout as ``make equiv-revisions
EQ_REV_GOLDEN=build/zsc/release_1.1/zsc.v EQ_REV_NETLIST=build/zsc/synth/zsc.v``,
gave NOT-EQUIVALENT with 16 differences, the next state of the 16
candidate registers of the occupancy loop, and no other. The change is
therefore the select of those registers alone: the candidate takes
``THR_MAX`` when ``above_max`` is set, or when ``below_min`` is set and
``THR_MIN`` is above ``THR_MAX``. It is written once as spare gates in
``flow/metal_clamp.eco`` (specification, section 10.8), and
``scripts/metal_patch.py`` maps each gate onto the free spare of its type
nearest the cells that it connects, in each revision's release 1.1 layout.
The two patches are committed as ``flow/metal_clamp_base.patch`` and
``flow/metal_clamp_strip.patch``, and ``make check-metal-patch`` found both
as committed in the clean build. A few lines of the base patch read:

.. code-block:: text

   # take_n: spare_c049_aoi21 sg13g2_a21oi_2 at (844.3, 514.1) um
   disconnect spare_c049_aoi21 A1
   connect    spare_c049_aoi21 A1 u_occupancy.below_min
   ...
   # loads of u_occupancy.above_max onto eco_take_max
   disconnect _22421_ B
   connect    _22421_ B eco_take_max

The patch of each revision takes 64 spares in 11 clusters and no spare
flip-flop (integration notes, section 10.3, list them by type). It creates
64 nets, moves the three functional loads of ``above_max`` onto the new
select and leaves ``above_max``'s scan output on its chain. Tie cells left
without a load were taken off their nets, 2 in the base and 3 in the
strip.

The first mapping rippled the compare over all 16 bits in 51 spares. It
met setup at the slow corner in the base revision by +0.229 ns, the
block's worst path, but missed it in the strip revision by -0.544 ns at 11
endpoints, from ``thr_min[0]`` to ``candidate[4]`` through 16 stages, whose
spares lie farther apart there (5.7 ns from the limit register's output
to the end of the compare against 5.2 ns in the base). The limits change
only at a frame start, but the path is timed as a single cycle without
exception. The upper byte is now rippled twice in parallel, for a lower
byte at or below ``THR_MAX``'s and for one above it, and the lower byte
picks between them, which takes eight stages out of the path for 13 more
spares.

The picture below shows the base revision's changed nets around the
occupancy loop: used spares dark red, free spares pink, the three rewired
gates blue, and the wires of every changed net coloured by layer (Metal2
green, Metal3 orange, Metal4 purple, Metal5 cyan). The strip revision's is
``zsc_strip_metal.png``. Both were written by ``make metal-picture``.

.. image:: zsc_metal.png
   :width: 480
   :alt: Changed nets of the base revision around the occupancy loop

Build and checks
================

Both revisions were built, patched and signed off from a clean clone of
commit 6cc21e8, with ``build/`` a new link to an empty folder, by ``make
signoff SIGNOFF_ARGS=--record`` (18:36:30 to 20:02:05, exit 0), which also
wrote ``runs/signoff.csv`` and ``runs/pins_base_strip.txt``. The steps and
their results were:

* Release 1.1's netlist synthesized again from commit bab8335, and both
  revisions' release 1.1 layouts built from it: all three matched the
  sums of ``runs/release_1.1/SHA256SUMS``.
* Both patches found as committed, and applied by the metal-only stage:
  130 nets changed, 0 router violations and 0 antenna violations in each
  revision.
* The sign-off command: SIGNOFF PASS zsc-base-metal and SIGNOFF PASS
  zsc_strip-metal, 29 checks passed each. Lock, rebuilt, levels and faults
  had nothing to judge, and record wrote the figures. The ``[frozen]``
  check held both layouts to their release 1.1 start with base layers,
  ports, pins, pin order and outline kept. The sign-off equivalence and
  RTL checks compared each final netlist with the changed RTL's netlist
  and with the changed RTL. The gate-level check ran every bench run on the
  synthesized and final netlists.
* Equivalence (``make equiv-metal``): each patched netlist EQUIVALENT to
  the changed RTL's synthesized netlist, with ``scan_en`` held at 0. The
  patched strip revision EQUIVALENT to the patched base revision
  (``make equiv-revisions``, strict, chains compared as ports).
* Gate-level simulation of each patched final netlist, with the kit's cell
  and SRAM models and no timing: the twelve bench runs (``make sim-gates``:
  directed, framing, lanes_random, ahb, stalls, budget, limit, pixel_reset,
  fabric_reset, occupancy with its clamp phases, workload and frame_end),
  all BENCH PASS in 83 s (base) and 77 s (strip), and the review's clamp
  testbench (``make review-gates``), PASS on both. On release 1.1's
  unpatched base netlist the same occupancy run fails with 51 errors and
  the clamp testbench with ``expected 0x0250, observed 0x0300``.
* Own checks of each revision: scan shift through every chain and the
  broken chain, four-state reset on RTL and netlist and the lost reset,
  clocks, floorplan with its planted faults, spares on the release 1.1
  layout with its planted hole, and the packer at depths 8, 16 and 24, all
  passed.
* Between the revisions: 545 pins with 0 failures and every planted pin
  fault found, and every pin of both revisions as in release 1.0.
* The metal-only stage still keeps the layout on an empty patch and
  refuses both bad patches (``no instance spare_c000_nand9``,
  ``u_config_cdc.acknowledge has a driver already``).
* Review cases on the RTL: 1 passed, 4 listed misses, 0 unexpected; on
  release 1.1's RTL, 5 failed.

The whole sign-off runs leave out the kit's extra DRC rules, as release
runs do. Partial runs (``signoff run --only drc`` with the extra rules) on
the working checkout's patched layouts, whose DEFs are byte for byte the
clean build's, passed with no marker: base 4,143 s, strip 4,100 s.

Before and after
================

The figures of release 1.2 against release 1.1 (run 010) are listed
below, from the sign-off command's report of each run. Cells, area and
placement are release 1.1's. The netlist counts 2 and 3 cells fewer
(``cells_removed``), the tie cells taken off their nets, which stay in the
layout as ``base_layers`` requires. The changed paths are those that end
at the candidate registers, from the sign-off command's timing of every
endpoint.

.. table:: Release 1.2 against release 1.1

   ===========================  =============  =============  =============  =============
   Figure                       1.1 base       1.2 base       1.1 strip      1.2 strip
   ===========================  =============  =============  =============  =============
   Setup, slow                  +0.678 ns      +0.678 ns      +0.683 ns      +0.631 ns
   Setup, typical               +1.208 ns      +1.208 ns      +1.218 ns      +1.218 ns
   Setup, fast                  +1.494 ns      +1.494 ns      +1.505 ns      +1.505 ns
   Hold, slow                   +0.178 ns      +0.178 ns      +0.253 ns      +0.253 ns
   Hold, fast                   +0.101 ns      +0.101 ns      +0.092 ns      +0.092 ns
   Changed paths, setup slow    none           +0.959 ns      none           +0.631 ns
   Changed paths, hold fast     none           +0.204 ns      none           +0.179 ns
   Shift setup, slow            +5.56 ns       +5.56 ns       +5.71 ns       +5.71 ns
   Clock-pin slew, typical      63.8 ps        63.8 ps        62.6 ps        62.6 ps
   Clock skew                   0.26 ns        0.26 ns        0.30 ns        0.30 ns
   Power                        107.77 mW      107.77 mW      107.94 mW      107.94 mW
   Static IR drop               0.22%          0.22%          0.23%          0.23%
   Wire length, um              4,638,464      4,646,606      4,750,522      4,757,860
   Nets rerouted                none           145            none           142
   Router violations            0              0              0              0
   DRC markers                  0              0              0              0
   Spares used                  0              64             0              64
   ===========================  =============  =============  =============  =============

The strip revision's worst setup path is now the changed path, from
``thr_max[9]`` to ``candidate[4]``. The first mapping's figures, with a
single ripple, were +0.229 ns (base) and -0.544 ns (strip) setup on the
changed paths, from partial runs of the sign-off command on the patched
layouts of the working checkout.

Spares left
===========

The spares left free in each revision are listed below by type, with the
farthest register from the nearest free one against its reach, from
``make spares-left``. Before the fix every register had each type within
its reach.

.. table:: Free spares and their reach after release 1.2

   ======  ==========  =================  ==========  =================
   Type    Base, free  Base, farthest     Strip,      Strip, farthest
                                          free
   ======  ==========  =================  ==========  =================
   aoi22   168         169.7 / 100 um     170         146.9 / 100 um
   inv4    172         114.5 / 100 um     172         144.4 / 100 um
   inv2    170         152.2 / 100 um     170         176.1 / 100 um
   oai21   167         192.3 / 100 um     166         213.9 / 100 um
   nand2   170         151.7 / 100 um     169         192.0 / 100 um
   nor2    174         92.8 / 100 um      174         97.2 / 100 um
   aoi21   171         155.2 / 100 um     170         136.7 / 100 um
   xor2    168         156.8 / 100 um     168         196.8 / 100 um
   mux2    164         227.5 / 100 um     164         242.3 / 100 um
   buf4    175         90.3 / 100 um      175         87.0 / 100 um
   aoi22x  79          204.4 / 150 um     78          209.8 / 150 um
   inv4x   78          204.8 / 150 um     78          210.5 / 150 um
   oai21x  77          222.6 / 150 um     78          209.7 / 150 um
   nand2x  77          224.9 / 150 um     78          208.9 / 150 um
   flop1   81          138.8 / 150 um     81          140.7 / 150 um
   flop2   81          142.2 / 150 um     81          143.9 / 150 um
   ======  ==========  =================  ==========  =================

The farthest figure is the worse of the units where fixes are most likely
and the rest, against the reach of its group. In the base revision 720 of
the 10,726 registers have some type beyond its reach (threshold stage 187,
configuration crossing 174, occupancy loop 151, register bank 91, index
builder 49, run builder 29, input 26, packer 13), and 683 in the strip. A
second fix near the occupancy loop would take spares from farther clusters
or return through a buffer.

Release runs
============

The sign-off command's release runs were made in the clean checkout on
that build's layouts, one at a time and each with its own ``--out``:
``signoff run signoff/zsc_metal.toml --release`` gave SIGNOFF PASS
zsc-base-metal, 30 passed with record compared (20:04:12 to 20:31:11),
and ``signoff run signoff/zsc_strip_metal.toml --release`` gave SIGNOFF PASS
zsc_strip-metal, 30 passed with record compared (20:31:11 to 21:02:43).
Each report marks the run as a release with no check left out. DRC left
out the kit's extra rules, as the command does at a release of over 10,000
cells; the partial runs above passed them.

What was not run
================

* No spare flip-flop was wired, so the rules of the specification, section
  10.7, for its clock, reset and scan pins stay unexercised.
* Faults V1, V3, V4 and V5 were not fixed, and their testbenches fail as
  listed misses.
* The views of ``make views`` were written for the patched base revision
  in the working checkout, not in the clean build, and were not loaded into
  a chip-level run.
