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
from south to north. The base revision measures 3,000 x 1,350 um. The
behaviour at the ports is given in the interface document, and the
floorplan in the specification.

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

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are unrelated, and the chip needs no phase relation between
them. Their periods are listed below.

.. table:: Clock periods

   ===========  ===========  ===========  ===================================
   Clock        ``func``     ``shift``    Clocks
   ===========  ===========  ===========  ===================================
   ``clk_pix``  8.33 ns      20 ns        Every unit but the register bank
   ``clk_ahb``  20 ns        20 ns        Register bank, fabric side of the
                                          configuration crossing
   ===========  ===========  ===========  ===================================

The port budgets are counted from the mean insertion delay of each clock
inside the block. The chip's clock tree must therefore be balanced to that
delay, which ``scripts/check_clocks.tcl`` reports for the routed block
together with the skew.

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
on its pieces. ``scripts/ir_sources.py`` reads these points from the finished layout. If
the chip's grid is coarser, the block's drop must be judged again at the
real crossings.

7 Reduced-outline revision
==========================

The second revision gives up a strip along the east edge for the link
block's spare-lane serializer. The strip is one eighth of the core area
that macros and their halos leave free, which is 0.268 mm2 of 2.14 mm2.
Over the core height of 1,327 um this is 202 um, so the reduced block
measures about 2,798 x 1,350 um, with a starting utilization of about 53%.
The strip is taken from the packer band.

Every north, south and west pin keeps its coordinates. The lane pins keep
their order and their y offsets on the new east edge. The netlist logic is
the same in both revisions and is proved equivalent between them. The feed
points of section 6.2 are taken again from the reduced layout, which has
fewer TopMetal1 straps.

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
