.. ===========================================================================
.. integration.rst
.. Integration notes of zsc for the chip
.. ===========================================================================

=====================
ZSC integration notes
=====================

1 Design
========

``zsc`` is a flat hard block of the imager readout chip in IHP SG13G2. It
takes corrected pixels from the correction block on its west edge, keeps the
pixels around hits and sends them as records over four 16-bit lanes to the
link block on its east edge. Its registers are reached over AHB-Lite on the
south edge, and the 96-bit trim bus of the control block passes through it
from south to north. The base revision measures 2,963.52 x 1,350 um. A
second revision, the strip revision, has the same logic and pins in an
outline of 2,763.84 x 1,350 um (section 7). The behaviour at the ports is
given in the interface document, and the floorplan in the specification.

2 Ports
=======

Every input reaches its first register through an input buffer, and every
output leaves a register through an output buffer. The two exceptions are
``ln_ready``, which drives the load enable of its lane's output register in
its own cycle, and the AHB address phase, which is decoded into the
registers behind ``ahb_hrdata``.

The ports are listed below by edge and interface. A budget is the delay
outside the block, counted from the mean clock arrival at the block's
registers. For an input it is the latest arrival at the pin, and for an
output it is the time that the chip needs after the pin before the next
edge. The budgets hold in ``func``. In ``shift`` the scan ports have theirs
and every other port keeps its ``func`` budget.

.. table:: Ports by edge and interface

   =====  =================  ==============================================  =========  ==========
   Edge   Interface          Ports                                           Clock      Budget, ns
   =====  =================  ==============================================  =========  ==========
   West   Pixel stream       ``px_valid``, ``px_sof``, ``px_sor``,           clk_pix    3.3 in
                             ``px_pulse_id[15:0]``, ``px_data[127:0]``
   South  Pulse timing       ``pt_valid``, ``pt_pulse_id[15:0]``             clk_pix    3.3 in
   South  Clocks             ``clk_pix``, ``clk_ahb``
   South  Resets             ``rst_pix_n``                                   clk_pix    3.3 in
   South  Resets             ``rst_ahb_n``                                   clk_ahb    10 in
   South  Scan               ``scan_en``, ``scan_in[7:0]``,                  shift      6.0 in, out
                             ``scan_out[7:0]``
   South  AHB-Lite           ``ahb_*`` (12-bit address, 32-bit data)         clk_ahb    10 in, out
   South  Trim bus entry     ``trim_in[95:0]``                               clk_pix    3.75 in
   North  Trim bus exit      ``trim_out[95:0]``                              clk_pix    3.75 out
   East   Lanes              ``ln_data[63:0]``, ``ln_valid[3:0]``            clk_pix    3.75 out
   East   Lanes              ``ln_ready[3:0]``                               clk_pix    3.75 in
   =====  =================  ==============================================  =========  ==========

Inputs are assumed to be driven by an ``sg13g2_buf_2`` (an ``sg13g2_buf_8``
for the clocks), and outputs to see 10 fF. Pins lie on Metal2 to Metal5.
The lanes are placed along the east edge with lane 0 to the south. On the
south edge the pins run from west to east as pulse timing, clocks, resets
and scan, AHB-Lite and ``trim_in``. ``trim_out`` leaves the north edge at
the x of ``trim_in``. No north or south pin lies in the eastern 250 um of
the block. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are received
and not used.

The position, layer and edge of every pin are given for each revision by its
pin map (section 9.3).

The block's abstract obstructs Metal1 to Metal5 over the whole outline and
TopMetal1 everywhere but on the supply straps, which are its pins, so the
chip's wires may cross the block on TopMetal2 only. Below TopMetal2 the
chip connects to the block at its pins alone (section 9.4).

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are unrelated, and the chip needs no phase relation between
them. The block comes in two speed grades, which differ only in the pixel
clock's period, and one part serves both. Their periods are listed below.
The constraints take the pixel period from ``PIX_PERIOD`` (7.69 or 8.33),
which the chip sets before it reads them.

.. table:: Clock periods

   ===========  ==============  ==============  ===========  ===================================
   Clock        ``func``, 130   ``func``, 120   ``shift``    Clocks
   ===========  ==============  ==============  ===========  ===================================
   ``clk_pix``  7.69 ns         8.33 ns         20 ns        Every unit but the register bank
   ``clk_ahb``  20 ns           20 ns           20 ns        Register bank, fabric side of the
                                                             configuration crossing
   ===========  ==============  ==============  ===========  ===================================

The port budgets are counted from the mean insertion delay of each clock
inside the block. The chip's clock tree must therefore be balanced to that
delay, which ``scripts/check_clocks.tcl`` reports for the routed block
together with the skew. The figures of both revisions of release 3.0,
from the sign-off command's clock check at the slow corner, are listed
below. The layout is the same at both grades, and so are these figures.

.. table:: Clock arrival at the registers

   ===============================================  ==============  ==============
   Figure                                           Base, run 013   Strip, run 013
   ===============================================  ==============  ==============
   Insertion delay                                  2.11 ns         1.90 ns
   Skew                                             0.27 ns         0.27 ns
   Registers on port paths, from the mean arrival   0.14 ns         0.08 ns
   ===============================================  ==============  ==============

3.2 Resets
----------

Each reset must be asserted asynchronously and released in step with its
own clock by the chip's reset controller. The block has no reset
synchronizer and uses both resets directly, so a transfer in the first
cycle after a release is taken. Release is timed as an input of its clock,
with the budgets below.

.. table:: Reset release

   ==============  =========  ==============  ======================================
   Reset           Clock      Release budget  Clears
   ==============  =========  ==============  ======================================
   ``rst_pix_n``   clk_pix    3.3 ns          Pixel path, lanes, trim bus, counters
   ``rst_ahb_n``   clk_ahb    10 ns           Register bank
   ==============  =========  ==============  ======================================

Either reset may be asserted alone at any time. A reset of one domain never
stalls the other. The link block's lane receivers must be reset by
``rst_pix_n`` as well, because a record cut short by the reset cannot be
resynchronized from the lane data. After a pixel-domain reset every lane
starts with a frame start record.

4 Lanes
=======

A word moves on a lane at a rising edge of ``clk_pix`` at which that lane's
``ln_valid`` and ``ln_ready`` are both 1. ``ln_valid`` does not depend on
``ln_ready`` in the same cycle, and a word that is offered stays on
``ln_data`` with ``ln_valid`` at 1 until it is taken. The lanes are
independent, and each can move one word per cycle.

``ln_ready`` must arrive at the pin within 3.75 ns of the clock edge. After
0.25 ns of uncertainty this leaves the block about 4.3 ns of the 8.33 ns
cycle to the load enable of the lane output register. The link block may
hold ``ln_ready`` at 0 for any time, and the block then holds the word
without loss. A long stall fills the lane's region of the run buffer, and
run records that find no room are then dropped whole and counted in
``STAT_DROPPED``. A lane never carries a partial record.

5 Trim bus
==========

``trim_out`` carries ``trim_in`` two cycles of ``clk_pix`` later. The bus
has no other function in the block. Its two register stages lie in the trim
band, a macro-free band 130 um wide between the middle and east macro
columns, with the first stage by the south pins and the second by the north
pins. The wire between the stages crosses the block height of about 1.3 mm
in one full cycle. Both stages are cleared by ``rst_pix_n``, so
``trim_out`` is 0 during that reset and in the first cycle after it, and
``trim_in`` is lost while it lasts. Both stages are in the scan chains.

6 Power grid
============

6.1 Block grid
--------------

The block's grid is listed below. The supply pins ``VDD`` and ``VSS`` are
the TopMetal1 straps.

.. table:: Block power grid

   ===========  ===========  ========  ==============  ================================
   Layer        Direction    Width     Pitch           Use
   ===========  ===========  ========  ==============  ================================
   Metal1       horizontal   0.44 um   cell rows       Followpins of the cells
   Metal5       horizontal   2.0 um    25.2 um         Over the macros only
   TopMetal1    vertical     2.2 um    60 um per net   ``VDD`` and ``VSS``, block pins
   ===========  ===========  ========  ==============  ================================

The ``VDD`` and ``VSS`` straps alternate 30 um apart and run the full height
of the block. TopMetal2 belongs to the chip, and the block uses no layer
above TopMetal1. Signals use Metal1 to Metal5.

6.2 Feed points for IR drop
---------------------------

The chip's TopMetal2 grid is assumed to have horizontal straps, one for
``VDD`` and one for ``VSS`` every 100 um, the two nets 50 um apart. The
chip must place a TopVia2 stack wherever one of its straps crosses a block
TopMetal1 strap of the same net. The block's static drop is judged with
feed points at exactly these crossings, and the limit is 3% of the supply
on each rail. The drop in the chip's grid up to the crossings adds to it
and belongs to the chip's own budget.

With the straps centred on the block height of 1,350 um, the crossings are
placed as listed below for the base revision.

.. table:: Feed points of the base revision

   =======  ====================  ===================  =================  ===========
   Net      TopMetal2 straps, y   TopMetal2 straps     TopMetal1 straps   Feed points
   =======  ====================  ===================  =================  ===========
   ``VDD``  25 + 100k um          14                   50                 694
   ``VSS``  75 + 100k um          13                   50                 650
   =======  ====================  ===================  =================  ===========

A current path in the block is thus at most 50 um along a strap and 30 um
across from a feed point. A strap that is interrupted gets feed points only
on its pieces. ``scripts/ir_sources.py`` reads these points from the
finished layout of each revision. If the chip's grid is coarser, the
block's drop must be judged again at the real crossings.

7 Strip revision
================

The strip revision gives up a full-height strip along the east edge for the
link block's spare-lane serializer. The strip takes one eighth of the free
area of the base revision's core, the core less the macros and their 10 um
halos, which is 0.264 mm2 of 2.115 mm2. Over the core height of 1,326.78 um
this is 199.68 um, rounded up to whole sites. The strip is taken from the
packer band, and no macro moves. The two outlines are listed below.

.. table:: Outlines of the two revisions

   ========  =====================  ==========  ========================
   Revision  Die                    Die area    Utilization at start
   ========  =====================  ==========  ========================
   Base      2,963.52 x 1,350 um    4.001 mm2   47.1%
   Strip     2,763.84 x 1,350 um    3.731 mm2   53.8%
   ========  =====================  ==========  ========================

Both cores start 10.08 um from the west edge and 11.34 um from the south
edge, and end 10.08 um and 11.88 um short of the east and north edges.

The strip revision starts from the final netlist and layout of the base
revision. Cells may be resized, buffered or moved, and macros may move, but
the logic stays as signed off. The final netlists of the two revisions are
proved equivalent register by register, with the macros compared at their
pins. Both carry the same scan chains, so the scan ports are compared as
ordinary ports.

Every north, south and west pin keeps its coordinates, layer and shape. The
lane pins keep their order and their offsets along the new east edge,
counted from its south end, so that only their x changes. No north or south
pin lies in the eastern 250 um of either outline. The check of these rules
reads the two final layouts and writes ``runs/pins_base_strip.txt``, which
lists every pin of both revisions with its edge, position, offset and
difference. The chip can therefore take the west, south and north
connections of both revisions from one pin map.

The feed points of section 6.2 are taken again from the reduced layout,
which has fewer TopMetal1 straps.

8 Scan
======

All flip-flops, the trim stages included, are scan flip-flops in eight
chains. ``scan_en`` at 1 selects ``shift``, opens every clock gate and
shifts chain k from ``scan_in[k]`` to ``scan_out[k]``. The chains are
listed below.

.. table:: Scan chains

   ======  ===========  ====================================
   Chains  Clock        Contents
   ======  ===========  ====================================
   0 to 6  ``clk_pix``  Pixel path, packer, lanes, trim bus
   7       ``clk_ahb``  Register bank, fabric side
   ======  ===========  ====================================

Both clocks run at 20 ns in ``shift``. No chain crosses a clock, and no
chain ends on the first stage of a synchronizer. The macros are outside the
chains and their BIST inputs are tied off. In ``func`` the chip must hold
``scan_en`` at 0, and ``scan_out`` has no function.

9 Hand-off views
================

9.1 Files
---------

The views of each revision are written by ``make views`` with ``VARIANT``
set to ``base`` or ``strip``. They are taken from the finished layout in
``build/zsc/<variant>/final``, which ``make finish`` builds and the views
step only reads, and they are placed in ``build/zsc/<variant>/views``.
After a metal-only change the views are written from the changed layout
with ``LAYOUT_FINAL=build/zsc/<variant>/metal`` added. None of them is
committed. The files are listed below.

.. table:: Files written by make views

   =====================  ===============================================  ===============
   File                   Contents                                         Corner
   =====================  ===============================================  ===============
   ``zsc.gds``            Layout, copied from the finished revision
   ``zsc.def``            Layout database, copied from the finished
                          revision
   ``zsc.lef``            Abstract with every pin's shapes and the
                          obstructions of each layer
   ``zsc.v``              Gate-level netlist, scan chains stitched
   ``zsc_slow.lib``       Timing model                                     1.08 V, 125 C
   ``zsc_typ.lib``        Timing model                                     1.20 V, 25 C
   ``zsc_fast.lib``       Timing model                                     1.32 V, -40 C
   ``zsc_slow.spef``      Parasitics, nominal extraction with every        slow
                          capacitance times 1.12
   ``zsc_typ.spef``       Parasitics, nominal extraction                   typical
   ``zsc_fast.spef``      Parasitics, nominal extraction with every        fast
                          capacitance times 0.88
   ``zsc_func.sdc``       Functional mode constraints
   ``zsc_shift.sdc``      Scan shift mode constraints
   ``zsc_common.sdc``     Margins, port budgets and crossings, sourced by
                          both mode files
   ``zsc_grade.sdc``      Pixel period of the grade from ``PIX_PERIOD``,
                          sourced by both mode files
   ``zsc_func_130.sdc``   Functional mode at 130 MHz: sets the period
                          and reads ``zsc_func.sdc`` (also ``_120``)
   ``zsc_shift_130.sdc``  Shift mode with the 130 MHz grade's crossing
                          bound (also ``_120``)
   ``zsc_pins.csv``       Pin map (section 9.3)
   ``zsc_spares.csv``     Spare map (section 10)
   ``logs/``              Log of each corner's session
   =====================  ===============================================  ===============

The standard cells of a corner are the kit's ``sg13g2_stdcell`` library of
that corner. The SRAM macros take the kit's views of the same corner, except
that the kit characterizes the fast SRAM view at 1.32 V and -55 C.

9.2 Timing models and parasitics
--------------------------------

The kit and the flow platform provide one reference set of extraction rules
for the routed layout, and it describes nominal wires. The kit also holds
minimum, nominal and maximum rule sets derived from Magic, which its own
flow configuration leaves switched off and whose nominal set does not agree
with the reference set. Those sets are not used, so the views have only one
extraction corner.

Each SPEF file therefore holds the same nominal extraction of the final
layout. The slow and fast files state their capacitance unit as 1.12 pF and
0.88 pF, which scales every capacitance as the sign-off command's slow and
fast corners do, and the typical file states 1 pF. Resistance is nominal in
all three files, and coupling capacitance is written as capacitance to
ground. A reader that ignores the capacitance unit of the header takes the
nominal extraction from each file.

Each timing model is written in a session of its own, with only that
corner's libraries loaded, because with several corners loaded the fast
model takes the slow clock-to-output. The models are timed in ``func`` with
propagated clocks and the corner's SPEF, from constraints that leave out the
input drivers, since a driver would otherwise be counted into every arc. A
path exception that names its end is not carried into the models, so a port
path between the two clocks is timed there as an ordinary path, which is
tighter than the block's own constraints.

The mode constraints are copies of the block's own. ``zsc_common.sdc``
sources the sign-off command's SDC helper, which sets each port delay
against the mean clock arrival at the block's registers. The chip's timing
must provide the same reference, or replace those lines by delays taken
from the figures of section 3.1.

9.3 Pin map
-----------

The pin map is a CSV file with one row for each signal pin and one row for
each piece of a supply strap. Its columns are listed below.

.. table:: Columns of the pin map

   =============  ==========================================================
   Column         Contents
   =============  ==========================================================
   ``pin``        Port name, with its bit in brackets
   ``direction``  ``input``, ``output`` or ``inout``
   ``layer``      Metal layer of the pin shape
   ``edge``       ``west``, ``east``, ``south`` or ``north`` for a signal
                  pin, ``top`` for a supply strap
   ``x``, ``y``   Centre of the pin shape in um, from the lower left corner
                  of the die
   =============  ==========================================================

The supply pins ``VDD`` and ``VSS`` are reached from above, so every
TopMetal1 strap piece that carries them is listed with its centre. An
interrupted strap gives a row for each piece.

9.4 Abstract
------------

``zsc.lef`` describes the block as a macro of class ``BLOCK`` with the size
of its die and its origin at the lower left corner. The chip must use it as
follows.

* The block is placed as a hard macro in orientation N, so that every pin
  lies on the edge that section 2 gives and the TopMetal1 straps run
  across the chip's TopMetal2 straps.
* Metal1 to Metal5 are obstructed over the whole outline apart from the
  pins. The chip routes over the block on TopMetal2 alone and places no
  cell, wire, via or fill inside the outline on a lower layer.
* Every signal pin is a rectangle of 0.20 x 0.72 um on the south and north
  edges, or 0.72 x 0.20 um on the west and east edges, on the layer that
  the pin map gives. It reaches 0.72 um into the outline from its edge, and
  the chip connects to it from outside the outline on the same layer. The
  tracks in front of each pin must be kept free of the chip's blockages,
  fill and other wires.
* ``VDD`` and ``VSS`` are pins of use ``POWER`` and ``GROUND`` on the
  TopMetal1 straps. The chip connects them from its TopMetal2 straps with a
  TopVia2 at every crossing with a strap of the same net (section 6.2).
* TopMetal2 belongs to the chip. The abstract must hold no shape on it, and
  no obstruction on TopMetal1 may lie over a supply strap.

``make check-views`` holds each revision's abstract to these rules and to
its pin map. Every signal pin must have the direction, layer, edge and
centre of its row in the pin map, to within 1.5 nm, and the straps of
``VDD`` and ``VSS`` must be the map's ``top`` rows. The cover of Metal1 to
Metal5 is tested exactly. The outline of each layer is cut along every edge
of every obstruction and pin shape on it, and every cell of that grid must
lie inside one of them.

The abstracts of both revisions of release 2.0 fail the check. Their pins
and straps agree with the pin maps, and Metal1 to Metal5 are covered, but
each one's TopMetal1 obstruction spans the whole outline and so lies over
every ``VDD`` and ``VSS`` strap (the report lines follow). A router
that honours the obstruction can't place the chip's TopVia2 on the straps,
so these abstracts are not fit for the supply connection as they stand.

.. code-block:: text

   FAIL supply VDD: TopMetal1 obstruction over its TopMetal1 straps, which TopMetal2 can't reach
   FAIL supply VSS: TopMetal1 obstruction over its TopMetal1 straps, which TopMetal2 can't reach

From release 3.0 on, the views stage cuts the TopMetal1 obstruction down
to the columns between the straps and to the gaps of interrupted straps,
so that it leaves every strap free. The abstracts of both revisions of
release 3.0 pass the check (run 013).

The check was seen to fail on a copy of each abstract with the Metal3
obstruction removed and ``px_data[37]`` moved 3.78 um north
(``tests/cases/abstract_faults.txt``). It reported exactly these two faults
beyond those of the abstract itself, on the abstracts of both releases.

9.5 Timing models at chip level
-------------------------------

``make check-views`` times each model in a stand-in of the chip. The
stand-in is a top netlist with the block as one instance of its model and
every block port on a top port of the same name, read with the abstract.
The clocks are defined on their ports with the period of the grade and are
propagated, so that the clock edge reaches the model's clock pin without
delay. The port budgets of the grade's sign-off limits, and the reset
release budgets of section 3.2, are set against that edge. Outputs see
10 fF, ``scan_en`` is held at 0, and the clock uncertainty is that of the
limits. Each model is timed at the periods of both grades.

The chip must time the models with the block's derate of 5% on cell and
net delays. The models' clock-to-output arcs hold the block's delays
without the derate and their setup and hold arcs hold them with it. A
derate of cell delays leaves timing checks alone, so the chip's derate
brings both kinds of arc to the block's own figures. Without it, every
clock-to-output figure of release 2.0's base revision lies 34 ps to 161 ps
inside the window that the flat timing gives, which is optimistic for the
chip's setup and hold checks alike.

The same figures are taken from the flat block, which is the final netlist
read with the kit's Liberty of the corner, the view's SPEF of that corner
and ``zsc_view.sdc``, with propagated clocks. No clock tree is declared to the
sign-off command's helper there, so it sets each budget against the clock
edge at the block's clock pin, as in the stand-in. Flat timing must read
the netlist ``zsc.v`` with the SPEF. Read onto the layout from ``zsc.def``,
OpenROAD's SPEF reader does not find the instances and nets whose flat
names hold a ``/``, and it left 25,502 of the base revision's drivers
without parasitics. With the netlist only the 2,624 drivers without a load
go without them (spare cells and unused macro outputs), and the check fails
if a driver with a load does.

The figures compared for each port are listed below. Each is the worst of
the port's paths, rise and fall, and leaves out the clock uncertainty.
Recovery and removal of the resets count as setup and hold.

.. table:: Port figures of the view check

   ==========  ======  ===========================================================
   Figure      Port    Definition
   ==========  ======  ===========================================================
   Setup       Input   Time by which data must reach the pin before the clock
                       edge at the block's clock pin, which is the longest delay
                       from the pin to a register plus its setup time, less the
                       clock's delay to that register
   Hold        Input   Time for which data must stay at the pin after that edge,
                       which is the clock's delay to a register plus its hold
                       time, less the shortest delay from the pin
   Output max  Output  Latest arrival at the pin after the clock edge at the
                       block's clock pin
   Output min  Output  Earliest arrival at the pin after that edge
   ==========  ======  ===========================================================

A figure of the model may differ from the flat one by up to 15 ps. The model's
arcs were computed in the views' own session, whose delay calculation gives
the long input wires of the trim bus (up to 70 fF) a few ps more or less
than the flat timing does. The stand-in also reads each arc from the
model's tables at zero input slew and the 10 fF load, with the port wire
lumped into the pin's capacitance. The limit is twice the largest
difference on release 2.0's views, and it is below the 34 ps by which the
closest output figure misses when the derate is left out. The check fails
if a figure of any port lies outside the limit, if a port of the pin map is
missing from the model or the flat netlist, if a port is timed on one side
only or against another clock, or if a report can't be read to its end.

``make check-views VARIANT=base`` reads the views in ``build/zsc/base/views``
and the layout in ``build/zsc/base/final``, and ``CHECK_VIEWS_DIR`` and
``CHECK_VIEWS_FINAL`` name other folders. Its reports are written to
``build/views_check/<variant>``. On release 2.0's views it took 261 s for
the base revision and 267 s for the strip revision, with three timing
sessions of one thread each side by side.

The largest differences on the views of release 3.0's clean build (run 013)
are listed below, model less flat. The two grades give the same
differences, and no port lies outside the limit. On release 2.0's views
(run 012) the largest was 7.5 ps.

.. table:: Largest differences of the models from flat timing

   ========  =======  =========  ========  ==============  ==============  ================
   Revision  Corner   Setup, ps  Hold, ps  Output max, ps  Output min, ps  Largest at
   ========  =======  =========  ========  ==============  ==============  ================
   Base      slow     +4.1       +2.2      +3.2            -3.0            ``ahb_haddr[6]``
   Base      typical  +2.6       -0.5      +2.6            -1.4            ``ahb_haddr[6]``
   Base      fast     +2.1       +2.4      +1.5            -0.8            ``trim_in[59]``
   Strip     slow     +3.9       +0.9      +2.8            -1.9            ``ahb_haddr[7]``
   Strip     typical  +3.3       -0.6      +2.7            -1.5            ``ahb_haddr[7]``
   Strip     fast     +2.6       -0.6      +2.1            -1.1            ``ahb_haddr[6]``
   ========  =======  =========  ========  ==============  ==============  ================

The check was seen to fail on a copy of each revision's slow model whose
``ln_ready[2]`` setup arc was raised by 0.3 ns
(``tests/cases/view_arc_changed.txt``). On release 3.0's views it reported
a difference of +300.1 ps in the base revision and +300.4 ps in the strip
revision at that port's setup, at the slow corner of both grades, and
nothing else (run 013).

9.6 Port timing
---------------

The figures of this section come from ``make check-views`` on the views of
release 3.0's clean build (run 013), and ``make views-tables`` prints their
tables from its reports. Each port figure is the worst of the three
corners. A negative setup figure means that data may still change after the
clock edge at the block's clock pin, because the clock reaches the
registers later. A requirement does not depend on the period, so both
grades give the same port figures.

The insertion delay of a clock is given at each corner as the model's
shortest and longest path from the clock pin to a register. The minimum
period is the one that the slow model gives the clock pin, and the margin
is the period less that minimum.

The port timing at the 130 MHz grade is listed below by interface.

.. table:: Port timing at the 130 MHz grade

   ==================  =======  ========  =========  ========  ==============  ==============
   Interface           Clock    Revision  Setup, ns  Hold, ns  Output max, ns  Output min, ns
   ==================  =======  ========  =========  ========  ==============  ==============
   Pixel stream        clk_pix  Base      -0.141     1.522
                                Strip     0.033      1.336
   Pulse timing        clk_pix  Base      -0.269     1.242
                                Strip     -0.176     1.143
   Pixel reset         clk_pix  Base      1.810      1.307
                                Strip     2.091      1.239
   Fabric reset        clk_ahb  Base      1.844      0.599
                                Strip     1.954      0.431
   AHB-Lite            clk_ahb  Base      3.433      0.613     2.623           0.623
                                Strip     3.489      0.671     2.602           0.683
   Trim bus entry      clk_pix  Base      0.534      1.452
                                Strip     0.412      1.329
   Trim bus exit       clk_pix  Base                           3.038           0.961
                                Strip                          2.915           0.937
   Lanes, data         clk_pix  Base                           3.162           1.008
                                Strip                          2.890           0.934
   Lanes, ready        clk_pix  Base      1.046      1.194
                                Strip     1.200      0.988
   Scan chain 7        clk_ahb  Base      -0.139     0.554     2.103           0.736
                                Strip     -0.162     0.572     2.312           0.751
   Scan chains 0 to 6  clk_pix  Base      -0.303     1.466     3.270           1.017
                                Strip     -0.237     1.268     3.163           0.938
   ==================  =======  ========  =========  ========  ==============  ==============

The clocks at the 130 MHz grade are listed below, with the insertion delay
at each corner.

.. table:: Clocks at the 130 MHz grade

   ===========  ========  ==========  ============  ============  ============  ==================  ==========
   Clock        Revision  Period, ns  Slow, ns      Typical, ns   Fast, ns      Minimum period, ns  Margin, ns
   ===========  ========  ==========  ============  ============  ============  ==================  ==========
   ``clk_ahb``  Base      20.00       0.92 to 1.05  0.57 to 0.66  0.38 to 0.44  4.74                +15.26
   ``clk_pix``  Base      7.69        1.08 to 2.16  0.67 to 1.33  0.44 to 0.88  7.26                +0.43
   ``clk_ahb``  Strip     20.00       0.93 to 1.07  0.58 to 0.68  0.38 to 0.46  4.94                +15.06
   ``clk_pix``  Strip     7.69        1.03 to 1.93  0.64 to 1.19  0.42 to 0.79  7.56                +0.13
   ===========  ========  ==========  ============  ============  ============  ==================  ==========

The port timing at the 120 MHz grade is listed below by interface.

.. table:: Port timing at the 120 MHz grade

   ==================  =======  ========  =========  ========  ==============  ==============
   Interface           Clock    Revision  Setup, ns  Hold, ns  Output max, ns  Output min, ns
   ==================  =======  ========  =========  ========  ==============  ==============
   Pixel stream        clk_pix  Base      -0.141     1.522
                                Strip     0.033      1.336
   Pulse timing        clk_pix  Base      -0.269     1.242
                                Strip     -0.176     1.143
   Pixel reset         clk_pix  Base      1.810      1.307
                                Strip     2.091      1.239
   Fabric reset        clk_ahb  Base      1.844      0.599
                                Strip     1.954      0.431
   AHB-Lite            clk_ahb  Base      3.433      0.613     2.623           0.623
                                Strip     3.489      0.671     2.602           0.683
   Trim bus entry      clk_pix  Base      0.534      1.452
                                Strip     0.412      1.329
   Trim bus exit       clk_pix  Base                           3.038           0.961
                                Strip                          2.915           0.937
   Lanes, data         clk_pix  Base                           3.162           1.008
                                Strip                          2.890           0.934
   Lanes, ready        clk_pix  Base      1.046      1.194
                                Strip     1.200      0.988
   Scan chain 7        clk_ahb  Base      -0.139     0.554     2.103           0.736
                                Strip     -0.162     0.572     2.312           0.751
   Scan chains 0 to 6  clk_pix  Base      -0.303     1.466     3.270           1.017
                                Strip     -0.237     1.268     3.163           0.938
   ==================  =======  ========  =========  ========  ==============  ==============

The clocks at the 120 MHz grade are listed below, with the insertion delay
at each corner.

.. table:: Clocks at the 120 MHz grade

   ===========  ========  ==========  ============  ============  ============  ==================  ==========
   Clock        Revision  Period, ns  Slow, ns      Typical, ns   Fast, ns      Minimum period, ns  Margin, ns
   ===========  ========  ==========  ============  ============  ============  ==================  ==========
   ``clk_ahb``  Base      20.00       0.92 to 1.05  0.57 to 0.66  0.38 to 0.44  4.74                +15.26
   ``clk_pix``  Base      8.33        1.08 to 2.16  0.67 to 1.33  0.44 to 0.88  7.26                +1.07
   ``clk_ahb``  Strip     20.00       0.93 to 1.07  0.58 to 0.68  0.38 to 0.46  4.94                +15.06
   ``clk_pix``  Strip     8.33        1.03 to 1.93  0.64 to 1.19  0.42 to 0.79  7.56                +0.77
   ===========  ========  ==========  ============  ============  ============  ==================  ==========

At the slow corner the models ask for at least 7.26 ns (base) and 7.56 ns
(strip) at ``clk_pix``, which both grades meet. The models of release 2.0,
which was closed at 8.33 ns, asked for 8.05 ns and 7.90 ns and so did not
meet the 130 MHz grade.

10 Spare cells and metal-only fixes
===================================

10.1 Spare map
--------------

Both revisions carry 175 clusters of spare cells for a logic fix in the
metal and via layers alone. Every register has a spare of each of the ten
gate types of a cluster within 100 um. The 81 dense clusters add a second
AOI22, inverter, OAI21 and NAND and two scan flip-flops, and every register
has one of each within 150 um in the packer, run builder, register bank and
configuration crossing, or within 250 um elsewhere. The cell mix and the
reaches are derived in the specification, sections 10.7 and 11.7. The
spare map ``zsc_spares.csv`` lists every spare with the columns below, and
``make check-spares`` prints for each type the farthest register from its
nearest spare.

.. table:: Columns of the spare map

   ===========  ================================================================
   Column       Contents
   ===========  ================================================================
   ``cluster``  Cluster name, ``cNNN``
   ``cell``     Instance name, ``spare_cNNN_NAME`` (``spare_cNNN_tieK`` for a tie cell)
   ``type``     Library cell
   ``x_um``     Centre of the cell in um, from the lower left corner of the die
   ``y_um``     Centre of the cell in um
   ``state``    ``used`` for a spare with a pin on a net of the design, else ``free``
   ===========  ================================================================

Every spare input is tied low by a tie cell of its cluster, and every output
is open. Spare flip-flops have clock, reset, data and scan pins tied low, so
they sit in reset. A fix that uses one connects its clock to a leaf of its
domain's clock tree with fewer than eight loads, behind the same clock gate
as the registers that it works with or behind none, and its reset to a leaf
of the domain's reset tree, or to a tie-high cell where its neighbours have
no reset. It joins a scan chain by taking one hop of it, so that chain
grows by one flip-flop and the scan test patterns must follow the changed
chain.

10.2 Patch and stage
--------------------

A fix is written as a patch of the commands below, one a line, with ``#``
starting a comment. Spares near the logic to be changed are chosen from the
spare map.

.. table:: Patch commands

   ============================  ==========================================
   Command                       Action
   ============================  ==========================================
   ``net NAME``                  Creates a net
   ``disconnect INSTANCE PIN``   Takes the pin off its net
   ``connect INSTANCE PIN NET``  Puts an unconnected pin on the net
   ============================  ==========================================

``make metal-eco VARIANT=base PATCH=FILE`` applies the patch to the finished
layout in ``build/zsc/base/final``, reroutes only the nets that it touches,
and writes the changed layout and its GDS to ``build/zsc/base/metal``. The
stage refuses a patch that names a missing cell or pin, gives a net two
drivers or none, leaves an input open, or changes a cell that is no spare
on a net that no spare joins. It also writes nothing if an antenna
violation remains, since a diode would be a new cell, or if any cell's
master, place or orientation differs from the start. The changed layout is
signed off with ``signoff/zsc_metal.toml`` or ``signoff/zsc_strip_metal.toml``,
which hold the base layers, ports, pins, pin order and outline to the start.
``make check-metal-eco`` runs the stage with an empty patch, which must
leave the layout unchanged, and with the two patches in ``tests/cases`` that
it must refuse.

A change is written once as spare gates in a change file.
``make metal-patch CHANGE=FILE PATCH=FILE`` maps each gate onto the free
spare of its type nearest the cells that it connects, in the revision's
finished layout, and writes that revision's patch, which is committed with
the change. It also takes every used spare's inputs off their tie cells,
and takes a tie cell that then drives nothing off its net, so that it is
free for a later change. ``make metal-picture PATCH=FILE`` draws the nets
that a patch changed.

10.3 Change of release 1.2
--------------------------

Release 2.0 carries this change in its RTL, and its spare field is laid
out again with every spare free. The change of release 1.2 is kept in
``flow/metal_clamp.eco`` and its patches in ``flow/metal_clamp_base.patch``
and ``flow/metal_clamp_strip.patch``, and ``make release-1.2`` rebuilds
both patched layouts from the release commit.

Release 1.2 corrected the clamp of the occupancy loop: with ``THR_MIN``
above ``THR_MAX``, a stepped threshold below ``THR_MIN`` now takes
``THR_MAX``, as the interface document states (section 6.5). Release 1.1
took ``THR_MIN``. Every cell of release 1.1 keeps its master and place in
both revisions, and only the metal and via layers differ. The change adds a
compare of ``THR_MIN`` above ``THR_MAX`` from spare gates beside the
occupancy loop's registers, and moves the functional loads of the
``above_max`` register onto a new select (specification, section 10.8).
The spares used in each revision are listed below.

.. table:: Spares used by release 1.2

   ========  ====  =====  ==============================================
   Type      Base  Strip  Use
   ========  ====  =====  ==============================================
   xor2      7     7      Difference of the even bits
   mux2      11    11     Compare of the even bits, choice of the upper
                          byte's result
   nor2      1     1      Bit 8 for a lower byte not above
   inv2      5     5      Inverted operand bits and the select
   inv4      3     3      Inverted operand bits and the select
   inv4x     3     3      Inverted operand bits
   nand2     5     6      Odd bits, bit 8 for a lower byte above
   nand2x    4     3      Odd bits, bit 8 for a lower byte above
   oai21     8     9      Odd bits
   oai21x    4     3      Odd bits
   aoi21     4     5      Odd bits, the select
   aoi22     7     5      Odd bits
   aoi22x    2     3      Odd bits
   Total     64    64
   ========  ====  =====  ==============================================

The spares lie in 11 clusters of each revision (c045 to c049, c056 to c059,
c066 and c067 in the base, c042, c043, c054, c055, c057, c059, c060, c064,
c067, c068 and c083 in the strip). Tie cells left without a load were
taken off their nets, 2 in the base and 3 in the strip. No spare flip-flop
is used. Around the occupancy loop, the register bank and the
configuration crossing, the nearest free spare of some types now lies
beyond the reach of the field as placed (``make spares-left``, whose
figures run 011 gives), and every other part of the block keeps the reach.

10.4 Change of release 3.1
--------------------------

Release 3.1 enlarges the run builder's record queue from 8 to 9 items
(specification, sections 5.3 and 9), so that no clustered, scattered or
blob frame at the link budget loses a record. Its RTL is a patch in
``eco/`` on release 3.0's frozen RTL, and the layout change is made on each
revision's release 3.0 layout by ``make eco-finish``. No port, pin, clock
or reset changes, and the block's timing views are written again from the
changed layouts.

The change needs 21 flip-flops and some 700 gates beside the queue, where
the spare clusters within reach hold a few tens of gates and no more than
a few flip-flops, so it is an all-layer change and not a metal-only one.
Its logic is found by comparing release 3.0's synthesis with the patched
RTL's (``scripts/eco_logic.py``): gates of the new netlist whose function
the released layout already computes are taken from the layout, and the
rest are added. The new gates are placed by the placer with every released
cell held in place, and legalized into free sites beside the queue. The 21
flip-flops are scan flip-flops, clocked from three new leaf buffers on the
pixel clock's tree and reset as their neighbors are, and each joins the
scan chain right after a neighbor. Released gates that the change leaves
unread are removed.

The queue's entries take their clock behind a chain of delay cells on each
of their leaf nets (two in the base and three in the strip, about 1.1 and
1.7 ns), since their inputs come from the end of the run builder's
admission logic while their outputs have about 4 ns to spare. The entries
have no reset, so they are not port registers, whose clock skew is
bounded. The later entries move the register nearest the mean clock
arrival, from which the port budgets count, by about 30 ps, and the stage
reads its constraints again on each extraction so that it times the ports
as sign-off does.

After the stage's own repair rounds, a repair of the routed layout routes,
extracts and times each of its rounds, and takes back a round that loses
slack. In the strip revision it added about 2,300 buffers (1.7% of the
standard-cell area) in and around the run builder, on paths through its
admission logic, and took out decap cells where their rows had no room. Every other released cell keeps its place, except
cells that legalization moved beside new and resized cells. Sign-off's
placement check lists the removed and moved cells by name
(``signoff/eco_except_base.toml`` and ``signoff/eco_except_strip.toml``),
and run 014 gives their counts.

10.5 Release 3.2
----------------

Release 3.2 corrects three faults of release 3.1's RTL (the record queue
at frame boundaries, the pulse ID of a lost frame and the configuration
acknowledge at a fabric reset; specification, sections 5.3, 5.8, 9 and
9.1) and pairs each synchronizer's stages in the scan chains (section 8).
Its RTL is release 3.1's with three more patches in ``eco/``. No port, pin,
clock or reset changes, and every pin stands where release 1.0 put it.

The record queue grows from 9 to 20 items, which needs 235 flip-flops and
some 3,500 gates in the run builder. That change does not fit an ECO of
release 3.1's routed layouts, so both revisions are laid out again from
the patched RTL's synthesis by the flow of this tree (``make
release-finish``): the base revision by every stage from the floorplan,
and the strip revision by the strip stages from the base revision's
release 3.2 layout. The scripts of the ECO of release 3.1's layouts stay
in the tree and run at commit d72bee1. They are no part of the build or of
CI.

After the three ECO rounds, a last stage (``flow/eco_ports.tcl``) works on
sign-off's extraction of the third round. It sizes up the buffers on each
path that misses setup at the slow corner, each only as far as the free
sites beside it in its row allow, so that legalization moves no sized
cell. A reset pin that misses recovery moves to the net of its reset tree
that reaches it earliest by estimate, among nets driven by a ``buf_8`` or
larger, and buffers left without a load are removed. Where the registers
of a clock leaf see more than 0.20 ns of clock slew there, because setup
repair moved one of them away from its leaf, a register more than 100 um
from its leaf moves to the nearest leaf of the same clock within 100 um of
it, or to a new leaf placed beside it, and a leaf without such registers
is sized up within the free sites beside it. It then repairs hold again.
Cells that its hold repair moves go back to their places, and every cell
that stood before the stage is locked during legalization, so that only
new cells move. The strip revision's rounds repair slew, load and hold
alone, with every cell that no repair changed locked in place during
legalization (``tools/eco_settings.tcl``), because its routed layout
already meets setup on sign-off's extraction. The strip stages also remove
hold delay cells from a reset tree before they build it again.

10.6 Release 3.3
----------------

Release 3.3 corrects two faults of release 3.2's RTL (records of the frame
after frames aborted in row 0, and the count of frames in judgment;
specification, sections 5.3, 9 and 9.1). Its RTL is release 3.2's with two
more patches in ``eco/``. No port, pin, clock or reset changes, and every
pin stands where release 1.0 put it.

The record queue grows from 20 to 32 items and the frame start queue from
four entries to five, which adds about 2,300 cells to the synthesis and
changes the queue's slots, pointers and level throughout. That change does
not fit an ECO of release 3.2's routed layouts (run 016), so both
revisions are laid out again from the patched RTL's synthesis by the flow
of this tree (``make release-finish``), as release 3.2's were.
