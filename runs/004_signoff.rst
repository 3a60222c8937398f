.. ===========================================================================
.. 004_signoff.rst
.. Sign-off run of the base revision
.. ===========================================================================

==========================================
Run 004: sign-off run of the base revision
==========================================

The layout of the commit that repairs slew to a margin in the ECO round
(tie cells split before placement, 44,892 cells after synthesis) went
through the whole flow and the sign-off command, in both modes at the slow,
typical and fast corners, with its figures recorded in ``signoff.csv``.

Results
=======

The timing checks read the routed and extracted layout with propagated
clocks. Their worst figures are listed below.

.. table:: Worst slack by mode and corner (ns)

   ======  ==================  ======  ======
   Mode    Corner              Setup   Hold
   ======  ==================  ======  ======
   func    slow 1.08 V 125 C   +0.384  +0.241
   func    typ 1.20 V 25 C     +1.197  +0.161
   func    fast 1.32 V -40 C   +1.492  +0.089
   shift   slow 1.08 V 125 C   +6.402  +0.241
   shift   fast 1.32 V -40 C   +7.972  +0.089
   ======  ==================  ======  ======

Clock skew was 0.43 ns and insertion delay 2.37 ns, and the registers on
port paths lay within 0.13 ns of their mean arrival. The workload drew
108.5 mW (50.8 mW in the macros, 16.2 mW in the clock network).

The static drop at the workload's power, fed where the chip's TopMetal2
straps would cross the block's TopMetal1 straps, was 0.21% on ``VDD`` and
0.20% on ``VSS``. DRC (with the macros as the kit's black boxes, density not
checked) found nothing in 70 minutes. Routing, antennas, LVS, the grid,
crossings, equivalence with the synthesized netlist and with the RTL,
gate-level simulation of every bench run, coverage and mutants passed, 27
checks in all, and the run's figures went into ``signoff.csv``. Two checks
failed:

::

    FAIL  electrical  slew/func/slow_1p08V_125C: 2 pins over; worst
                      u_threshold/u_lb2_0/u_mem/A_DIN[13] 0.6603 ns (at most 0.5952),
                      u_run_builder.ring[20][12]$_DFFE_PP_/SCD 1.034 ns (at most 1)
    FAIL  clocks      slew/func/typ_1p20V_25C: 199.04 ps (at most 150),
                      u_run_builder.ring[70][2]$_DFFE_PP_/CLK; 22 of 10726 pins over

Causes
======

The two slew misses remain after the ECO round's repair to a 15% margin in
the flow's own extraction, which reads the nominal wire capacitance while
sign-off's slow corner takes 12% more. The SRAM input is driven through a
hold delay cell. The clock-pin slew comes from leaf buffers of the pixel
clock tree whose eight loads, word ring registers of the run builder, lie
far apart: the tree builder bounds a leaf's fanout but not its extent. Both
are listed in ``signoff/pending``; the next steps are a bound on the leaf
cluster's diameter and a stronger driver in front of the SRAM pins.

The project's own checks of the finished layout passed: the scan shift
through every chain on the final netlist, the four-state reset check on RTL
and netlist, the clock skew and macro clock check, the floorplan check and
the packer unit test at lane FIFO depths 8, 16 and 24.
