.. ===========================================================================
.. 005_retimed_capture.rst
.. Register comparison of the index table capture registers
.. ===========================================================================

=================================================================
Run 005: register comparison of the index table capture registers
=================================================================

The final layout of run 004 and its synthesized netlist were compared again
with the RTL by the sign-off command's ``rtl`` check, to find why its
register comparison pairs the index tables' capture registers apart. Each
run used a copy of the sign-off configuration whose ``[files]`` point at
copies of run 004's outputs. The copy ``without.toml`` has no
``[[retimed]]`` entry, ``pending_only.toml`` lists
``u_index_builder.capture_pending*`` alone and ``with.toml`` keeps the
committed entry, which also lists ``u_index_builder.g_capture*``. The
commands were the following.

::

    signoff run without.toml --only rtl --out rtl_without
    signoff run without.toml --only equiv --out equiv_without
    signoff run pending_only.toml --only rtl --out rtl_pending_only
    signoff run with.toml --only rtl --out rtl_with

Results
=======

Without the entry the comparison failed on exactly the 66 registers that
the entry names:

::

    FAIL  rtl          5 of 6 items passed, 622 s
            fail registers: 66 of 10714 registers' next states differ from the
            RTL: u_index_builder.capture_pending[0],
            u_index_builder.capture_pending[1],
            u_index_builder.g_capture[0].value[0],
            u_index_builder.g_capture[0].value[10],
            u_index_builder.g_capture[0].value[11] and 61 more

The check's ``points.txt`` marks them ``differs``: both ``capture_pending``
registers and the 32 ``value`` bits behind each table's clock gate. It marks
four more registers undecided (``u_run_builder.ring_free[4]``,
``u_run_builder.ring_free[6]``, ``u_threshold.v1_count_last[1]`` and
``u_threshold.v1_count_main[1]``), which rested on the check's random runs
and passed there. The ports matched, and the 198 outputs, the clocks, edges
and resets of all 10,714 registers and the 4,328 macro inputs were proved,
the read enables of both index tables among them. The ``equiv`` check of the
final netlist against the synthesized one passed all six items in 57 s
without the entry.

The results of the three configurations are listed below.

.. table:: Register comparison of the run 004 layout

   =====================================  =============================  =====
   Registers under ``[[retimed]]``        ``rtl``                        Time
   =====================================  =============================  =====
   none                                   fail, 66 registers differ      622 s
   ``capture_pending*``                   pass, 10,714 registers proved  384 s
   ``capture_pending*``, ``g_capture*``   pass, 10,714 registers proved  383 s
   =====================================  =============================  =====

Cause
=====

The two designs number the entries of a two-entry unpacked array from
opposite ends. The SystemVerilog reader of the comparison packs ``logic
capture_pending [2]`` into a two-bit vector with element 0, the left bound,
in bit 1. The index builder was read again with the same reader and
options as the check's own read script in its folder, and there table 0's
register is ``capture_pending[1]``:

::

    assign \u_idx_0.rd_en  = rd_en[1];
    sg13g2_slgcp_1 \g_capture[0].u_capture_gate.u_cell  (
      .GATE(capture_pending[1]),

Synthesis names each element by its index, so in the netlist table 0's
register is ``capture_pending[0]``:

::

    sg13g2_dfrbpq_1 \capture_pending[0]$_DFF_PN0_  (
      .Q(\capture_pending[0] ),
      .D(\rd_en[0] ),
    sg13g2_slgcp_1 \g_capture[0].u_capture_gate.u_cell  (
      .GATE(\capture_pending[0] ),

Paired by name, each table's ``capture_pending`` register meets the other
table's, whose next state is the other table's read enable. The ``value``
registers are named through the generate block and a packed word, which
both designs number alike, but their enable is the crossed register, so
their next states differ too. With only ``capture_pending`` listed, the
comparison no longer pairs those two by name and proves every register, the
64 ``value`` bits included. The committed entry gave the same result, with no
register left undecided in either run.

The registers of the other two-entry arrays of the index builder (``rd_en``,
``wr_en``, ``written`` and ``rd_addr``) carry the same crossed names and were
proved without an entry. Why the comparison re-pairs those and not
``capture_pending``, whose only loads are the two gate enables, was not
examined. The other clock gates of the block take a scalar, a packed bit or
the middle entry of the packer's three-entry ``tag_valid``, which keeps its
index in either order, and their registers were proved.

Next steps
==========

The entry stays, because the comparison fails without it. It can be
narrowed to ``u_index_builder.capture_pending*``, the two registers whose
names cross, with a reason that names the crossed numbering. The ``value``
registers need no entry. Nothing under either entry was left to the random
runs, unlike what the comment above the entry says. The flow's equivalence
proof against the RTL was not run again here.
