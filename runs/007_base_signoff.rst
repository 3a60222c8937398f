.. ===========================================================================
.. 007_base_signoff.rst
.. Sign-off run of the closed base revision
.. ===========================================================================

=============================================
Run 007: sign-off of the closed base revision
=============================================

The layout of commit 19fbb38 (flow of run 006, feed points of the final
outline) went through the sign-off command in both modes at the slow,
typical and fast corners, with ``signoff run signoff/zsc.toml --record``.
Its figures went into ``signoff.csv``. The run passed all 29 checks that
apply, DRC and LVS among them, and ended with ``SIGNOFF PASS zsc-base``.

A first run of the same layout had been stopped after its static drop
check reported a feed point off the die: ``power_sources.toml`` still held
the outline of commit 18635c4. The file was written again from the final
layout, and this run started over.

Results
=======

The timing checks read the routed and extracted layout with propagated
clocks. Their worst figures are listed below.

.. table:: Worst slack by mode and corner (ns)

   ======  ==================  ======  ======
   Mode    Corner              Setup   Hold
   ======  ==================  ======  ======
   func    slow 1.08 V 125 C   +0.519  +0.268
   func    typ 1.20 V 25 C     +1.164  +0.171
   func    fast 1.32 V -40 C   +1.502  +0.091
   shift   slow 1.08 V 125 C   +5.179  +0.268
   shift   fast 1.32 V -40 C   +7.911  +0.091
   ======  ==================  ======  ======

The five worst setup paths at the slow corner and the five worst hold paths
at the fast corner in functional mode, from the sign-off command's own
reports, are listed below.

.. table:: Worst paths, functional mode

   =====  ======  =============================================  =============================================  ==========================================
   Check  Slack   Start                                          End                                            Stage crossed
   =====  ======  =============================================  =============================================  ==========================================
   setup  +0.519  ``u_index_builder/u_idx_1/u_mem``              ``u_index_builder/g_capture[1].value[17]``     index table read to its capture register
   setup  +0.526  ``scan_in[2]``                                 ``u_threshold/jd_data[75]``                    scan input port in functional mode
   setup  +0.532  ``u_index_builder/u_idx_0/u_mem``              ``u_index_builder/g_capture[0].value[3]``      index table read to its capture register
   setup  +0.589  ``rst_pix_n``                                  ``u_packer/g_lane[0].u_fifo.write_ptr[1]``     pixel reset recovery at a lane FIFO
   setup  +0.589  ``rst_pix_n``                                  ``u_packer/entry_tag_valid[1][3]``             pixel reset recovery at the lane readers
   hold   +0.091  ``u_packer/wa_data[64]``                       ``u_packer/u_rb_2/u_mem``                      write assembler to run buffer macro 2
   hold   +0.092  ``u_packer/wa_mask[65]``                       ``u_packer/u_rb_2/u_mem``                      write mask to run buffer macro 2
   hold   +0.093  ``u_threshold/lb_wr_data[65]``                 ``u_threshold/u_lb2_2/u_mem``                  line buffer 2 write data
   hold   +0.099  ``u_packer/wa_data[70]``                       ``u_packer/u_rb_2/u_mem``                      write assembler to run buffer macro 2
   hold   +0.101  ``u_threshold/s4_above[56]``                   ``u_run_builder.ring[63][8]``                  scan path, threshold stage to word ring
   =====  ======  =============================================  =============================================  ==========================================

The worst setup paths are the index tables' reads, whose data now crosses
from the west column to capture registers that the placer drew toward the
packer (run 006), then the scan input in functional mode and reset
recovery. None of them is limited by skew between its two registers.

Clock tree
==========

The sign-off command read 62.8 ps of clock-pin slew at the typical corner,
0.23 ns of skew and 2.16 ns of insertion delay, with the registers on port
paths within 0.11 ns of their mean arrival. Of the latency of a late register
of the packer (2.33 ns at the slow corner on sign-off's parasitics), the
port and root buffer take 0.34 ns, the six levels down to the leaf 1.13 ns,
the clock gate in front of the packer's feed registers 0.17 ns and the gated
subtree's three levels 0.68 ns. The macros' clock pins arrive 0.1 to 0.9 ns
before their read capture registers (``make check-clocks``), as the read
path needs. Since no worst path is limited by skew, no planned trunk from
the clock pin was tried. The insertion delay and the port registers' arrival
are given in the integration notes.

Other checks
============

The static drop at the workload's power of 108.0 mW (50.8 mW in the macros,
15.9 mW in the clock network) was 0.27% of the supply, fed at the 697
``VDD`` and 637 ``VSS`` crossings of ``power_sources.toml``. DRC found
nothing in 70 minutes, with the decap cells in the rows, the macros as the
kit's black boxes and density not checked. LVS, routing (no router
violation), antennas, the grid, crossings, equivalence with the
synthesized netlist and with the RTL (with the ``[[retimed]]`` entry of
run 005), gate-level simulation of every bench run, the bench (26.05 kHz
sustained), coverage (99.7% of lines, 98.3% of branches), mutants (29 of 30
and 19 of 20 caught) and the goals (a die of 4.001 mm2 against the locked
4.025 mm2) passed.

::

    PASS  drc          3 of 3 items passed, 4216 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS zsc-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks of the finished layout passed: the scan shift
through every chain on the final netlist (and its rejection of a planted
broken chain), the four-state reset check on RTL and netlist (and its
failure on a planted fault), the clock check, the floorplan check (47.0%)
and the packer unit test at lane FIFO depths 8, 16 and 24.
