.. ===========================================================================
.. 003_first_full_pass.rst
.. First pass to GDS and the first sign-off run
.. ===========================================================================

=================================================
Run 003: first pass to GDS and first sign-off run
=================================================

The base revision went through every stage for the first time: scan chains
stitched by location (seven of 1,365 flip-flops on ``clk_pix``, one of
1,171 on ``clk_ahb``), clock trees, repair at the slow and fast corners,
global and detailed routing, an ECO round and the GDS merge. The sign-off
command then ran on the whole configuration in both modes at the slow,
typical and fast corners.

Results
=======

The routed layout had no router violation and no antenna violation, and
met setup and hold at both corners in the flow's own extraction. The
sign-off run passed lock, design, size, bench, placement, grid, antenna,
coverage, macros, parasitics, corners, equiv, gatesim, mutants, exceptions,
constrained, clocks, power, sdc, ir, routing and lvs. The drop was 0.24% on
``VDD`` and 0.25% on ``VSS`` against the 3% limit. Five checks failed:

::

    FAIL  structure    unread_input: 27 unread inputs not listed, ahb_haddr[0],
                       ahb_haddr[1], ahb_hburst[0] ...
    FAIL  crossings    644 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/slow_1p08V_125C: 154 pins over; worst
                       u_packer/captured[4]$_DFF_P_/RESET_B 1.887 ns (at most 1)
    FAIL  slack        recovery/func/slow_1p08V_125C: -0.0194 ns, rst_pix_n to
                       u_trim_pipe.stage_south[83]/RESET_B
    FAIL  rtl          66 of 10714 registers' next states differ from the RTL:
                       u_index_builder.capture_pending[0] ...

The DRC deck was still running its extra rules after 45 minutes when the run
was stopped for the second pass, so DRC has no result from this run.

Causes and fixes
================

The unread inputs are the AHB-Lite signals that the specification ignores
(bursts, protection, locking, the byte offset, the SEQ bit and write data
above bit 15). They were listed in the configuration with that reason. The
crossings are the two toggles and the two held banks of the configuration
crossing, listed as synchronizers and qualified banks.

114 of the 154 slew misses were on ``RESET_B`` pins of registers without a
reset, which synthesis had tied high through buffers shared by eight pins.
Such nets span the block, and the flow's timer, which takes them as
constant, never repaired them. Synthesis now leaves the tied pins on plain
tie nets, and placement gives each pin a tie cell of its own. The other
misses were SRAM data and mask inputs behind hold buffers; the ECO round now
also repairs slew and capacitance.

A second sign-off run on that layout still found 165 slew misses, 117 of
them on ``RESET_B``: the repair inside timing-driven global placement had
buffered the few remaining tie nets into chains of up to nine inverters
before they were split. The split now runs before global placement, so each
tie cell is placed with its one load, and no constant net of the final
layout has more than one load or a buffer. That run was stopped before its
DRC step to sign off the corrected layout (run 004).

The recovery miss of 19 ps came from the sign-off extraction reading the
reset tree slightly slower than the flow's. The ECO round now keeps 0.05 ns
of setup margin. The register comparison of the RTL check paired the index
tables' capture registers apart, while the flow's equivalence proof of the
same netlist against the RTL ended equivalent, so those registers were
listed for comparison by simulation.

The clock tree stage stopped on the new placement because one line buffer 2
macro trailed its capture registers by 0.135 ns at the fast corner, where
the read path has several nanoseconds to spare. The rule now binds at the
slow corner, as the specification derives it, and the macro clock move runs
again after hold repair.

.. table:: Flow figures before and after the fixes (extracted by the flow)

   ===========================  ===============  ===============
   Figure                       First pass       Second pass
   ===========================  ===============  ===============
   Cells after synthesis        45,776           44,892
   Slow setup WNS after ECO     +0.067 ns        +0.549 ns
   Slow hold WNS after ECO      +0.238 ns        +0.156 ns
   Fast hold WNS after ECO      +0.101 ns        +0.091 ns
   Slew and load misses         4 (flow timer)   0 (flow timer)
   Router and antenna faults    0, 0             0, 0
   ===========================  ===============  ===============

The second column is the layout before the tie cells were split ahead of
placement. The final layout of run 004 reads +0.484 ns slow setup, +0.186 ns
slow hold and +0.098 ns fast hold in the flow after its ECO round.
