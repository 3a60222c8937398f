.. ===========================================================================
.. design_review.rst
.. Review findings on the zsc plan and their cover
.. ===========================================================================

=================
ZSC design review
=================

The plan was reviewed before any design work by reviewers who had no part
in it, and who worked concrete cases through it step by step to find faults
that they could show. A second set of cases came later from a reading of the
plan and the requirements, and nothing was run for it.

1 Findings
==========

The findings are listed below with its failing case, its severity, the fix
as the specification now has it, and the test or run that covers it.
Q1 to Q4 come from the change of release 3.1 and its review, and Q5 to Q8
from a reading of release 3.1 against the interface document and the
specification after its release, each shown by a failing testbench or
layout. T1 and T2 come from a reading of release 3.2 in the same way, and
T3 and T4 from the review of release 3.3's change.
Findings R1 to R12 come from the review of the plan and S1 to S4 from the
later reading. F1 to F5 come from a review of the floorplan change of run
006 (index tables under line buffer 1, the outline cut for 47% starting
utilization, the strip revision's outline), made with only the
requirements and the specification. SP1 to SP10 come from a review of the
spare field of release 1.1 (specification, sections 10.7 and 11.7) under
the same terms. V1 to V5 come from a review of release 1.1's RTL against
the interface document and the plan, made with only the requirements, the
plan, the interface document and the RTL. It worked resets in mid-traffic,
register accesses that meet, the threshold at its bounds, lane stalls
across trailers and frame boundaries, frames that end mid-row, pulse ID
wrap and the index table swap, and reported only faults that it showed by
a failing directed testbench. Each testbench is kept in
``tests/cases/review`` and fails on release 1.1's RTL (``make
review-cases-1.1``). W1 to W4 come from a review of the units that release
2.0 changed (occupancy loop, configuration crossing, threshold stage queue,
run builder frame start queue and omission count) against the interface
document, under the same terms. It worked each change with a frame before
and after it, aborts in rows 0, 1 and 191 among complete frames, loop
settings at the frame boundary, status reads across an exchange and each
reset alone in the middle of a burst. W1 to W3 were shown by failing
testbenches, kept as ``fault_6`` to ``fault_8``. W4 was an observation of
the same review.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 27 8 30 22 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``ln_ready`` registered before any logic and ``ln_data`` taken
       straight from a register, a word is sent twice when ready rises
       after a stall and lost when it falls. The same rule left no way to
       answer an AHB-Lite read with zero wait states.
     - High
     - ``ln_ready`` drives the load enable of its lane's output register in
       its cycle, and the AHB address phase is decoded from the ports
       into the registers that drive ``ahb_hrdata`` (section 2).
     - lanes_random, with each lane's ready randomized each cycle and each lane
       scored for loss and duplication. ahb, with back-to-back reads,
       writes and IDLE cycles at zero wait states.
     - closed (lanes_random, ahb)
   * - R2
     - With all lanes held not ready over a frame end the regions fill and
       the trailer is dropped. Its index table is then not released, and
       each second frame is lost until reset. The dealer's 6-bit length
       also wrapped on the 386-word trailer.
     - High
     - Each region keeps a reserve of 8 words for frame start records and
       trailer headers, and the dealer adds the full trailer length. A late
       trailer is abandoned from the first overwritten entry and keeps its
       length, and no frame is dropped for a busy table (sections 5.4,
       5.5).
     - stalls, with all lanes held over a frame end and one lane held for
       more than two frames. Murphi message model.
     - closed (stalls, Murphi message model)
   * - R3
     - Two records closing in one cycle overflowed a double buffer that the
       dealer empties at one record per cycle. Frames at half to full link
       budget lost 0.2 to 1.4% of their records, and more with closely
       spaced runs.
     - High
     - Records are staged in a word ring and a record queue, and a record
       without room is dropped whole and counted. The sizes and the
       envelope without loss come from a record-rate model
       (section 5.3).
     - budget, with clustered hits at the link budget and no drop. limit,
       with runs every four columns and fully kept rows, and their counted
       drops.
     - closed (budget, limit; section 9)
   * - R4
     - At a frame end a partial line is written under bit mask while its
       lane reader may read the same line in that cycle. The macros leave
       this undefined, and the kit's simulation model hides it.
     - Medium
     - Port B never reads the line that port A writes in that cycle, and
       each SRAM wrapper asserts that no address is read and written in
       one cycle (sections 5.5, 7).
     - Wrapper assertions in all runs. frame_end, with frames that end in
       three short runs on lanes 0 to 2 and the trailer on lane 3, each
       followed at once by the next frame, whose frame start records are
       written into the lines that the idle lanes read next. In the
       frame_end run a probe bound into the packer (``make sim-probe``)
       counted 22 read slots
       let pass for the line that port A wrote in that cycle, 4 of them on
       an idle lane whose partial line took a frame start record or a
       trailer header. No wrapper assertion fired, and every record and
       trailer matched the reference model.
     - closed (frame_end)
   * - R5
     - A split run counted as two runs, and one word offset per frame could
       not locate records spread over four lanes.
     - Low
     - The entry holds the row's offset among the delivered records in row
       and column order, the delivered record count, the count of first
       records (a split run counts once) and a drop flag (section 4.4).
     - All trailer entries compared with the reference model, in all runs.
     - closed (directed)
   * - R6
     - A pixel-domain reset after a record header leaves the link block
       waiting for the values of a record that does not end, and it misparses
       all later records.
     - Medium
     - The link block's lane receivers are reset by ``rst_pix_n``, and
       each lane starts again with a frame start record (section 3.2).
     - pixel_reset, with ``rst_pix_n`` alone in mid-record.
     - closed (pixel_reset)
   * - R7
     - A two-stage reset synchronizer held the AHB slave in reset while the
       master's first transfer completed OKAY and was lost. A ``px_sof`` in
       the same cycle was ignored.
     - Medium
     - Both resets are released in step with their clocks and used
       directly, and their release is timed as an input (section 3.2).
     - fabric_reset and pixel_reset, with an access in the first cycle after
       each reset.
     - closed (pixel_reset, fabric_reset)
   * - R8
     - The first frame after a reset ran on reset values, and a
       fabric-domain reset alone could toggle a snapshot that was not
       requested.
     - Medium
     - The pixel domain requests a snapshot when it leaves reset, and a
       reset of one side never makes the other side apply a snapshot that
       it did not request (sections 3.2, 5.8).
     - fabric_reset, with ``rst_ahb_n`` alone in mid-frame. pixel_reset, with
       the configuration written before ``rst_pix_n`` ends.
     - closed (fabric_reset, occupancy)
   * - R9
     - Line-buffer signals from channels between facing macro pairs had to
       run north to south past macros, where only the horizontal Metal5 is
       free. 592 signals met about 279 free vertical tracks.
     - High
     - Channels run east to west into macro-free bands, with a band of at
       least 150 um between the two line-buffer columns for the threshold
       stage. The outline grows to about 2,640 x 1,175 um.
     - First floorplan and global route record in runs/.
     - closed (run 002)
   * - R10
     - With whole-line fetches, a lane FIFO of depth 8 must empty before
       each read. This gives 0.8 words per cycle per lane, while the FIFO
       depth may not change the sustained throughput.
     - High
     - A reader fetches when at least four words of its FIFO are free,
       counting words in flight, and takes the words that fit
       (section 5.5).
     - Packer unit test at depths 8, 16 and 24.
     - closed (packer unit test)
   * - R11
     - Clocks that are not timed against each other leave the crossings
       without the bound that the constrained check needs. Outputs taken
       straight from registers fail the port buffer rule of the electrical
       check.
     - Medium
     - Each port has a buffer between it and its register, with two stated
       exceptions (section 2). Each crossing is a synchronized toggle or a
       held bank (section 3.1), bounded by a maximum delay of at most
       8.33 ns with its hold check removed and without clock groups.
     - Early sign-off check in CI, and the constrained and electrical checks
       of the first full sign-off run.
     - open: constrained passes; electrical has 2 slew misses (run 004)
   * - R12
     - Averaged over the whole workload, the 420-cycle drain of the last
       frame keeps the frame rate under 26.0 kHz unless the run has about
       46 frames.
     - Medium
     - The figure is the steady-state rate of frames completed between the
       end of the first and of the last trailer.
     - workload, with its frame rate figure against the locked goal.
     - closed (workload, 26.05 kHz)
   * - S1
     - A lane held not ready while frames go on at 26 kHz collects frame
       start records that may not be dropped. They fill even an empty
       region after 256 frames, the next one overwrites unread words, and
       the lane sends broken records. With all lanes stalled, each frame
       adds 386 words of trailer backlog until an 11-bit backlog wraps.
     - High
     - A frame start record or a trailer is admitted only if it fits its
       region and trailer queue, and is otherwise omitted and counted. A
       lane that lost its frame start record resynchronizes and gets no
       record until a later frame start record is accepted on it
       (section 5.5).
     - stalls, with one lane held past the point at which its region
       fills, and all lanes held over many frame ends. Murphi message
       model.
     - closed (stalls)
   * - S2
     - The index entry was written before the dealer decided whether the
       row's records were dropped. A trailer could then count dropped
       records, and all later offsets were too large.
     - Medium
     - Entries are written at the end-of-row mark from the dealer's accept
       and drop results, and count only accepted records (section 5.4).
     - limit, with its counted drops checked against the trailer entries.
       Murphi pipeline model.
     - closed (limit, stalls)
   * - S3
     - The pulse ID that comes with the pixels had no port. Taking the last
       pulse-timing ID before ``px_sof`` could label a frame with the next
       pulse's ID, or with the previous one when both arrive in one cycle.
     - Medium
     - ``px_pulse_id`` is on the pixel interface and is read with
       ``px_sof`` (sections 2, 4.3).
     - directed, with ``pt_valid`` before, with and after ``px_sof``.
     - closed (directed)
   * - S4
     - A frame cut short by an early start of frame had no defined end.
       Stale entries from two frames earlier looked valid, records went out
       without a trailer, and a flush of the cut row would collide with the
       new row 0 in the line buffers.
     - High
     - One abort rule holds for all units. The trailer is still sent, with
       the invalid code for each row not completed, a cut frame is not
       flushed, and surplus rows are ignored and counted as framing errors
       (sections 5.1, 5.2).
     - framing, with early ``px_sof`` and short, long and surplus rows.
     - closed (framing)
   * - F1
     - Under line buffer 1 the index tables lie at least 1,768 um from the
       packer band, whose dealer writes their entries and whose lanes read
       them, 953 um farther than under line buffer 2. The RTL is frozen, so
       no register can be added, and the plan gave no estimate for the
       read address, the read data into the lane FIFOs or the entry
       writes.
     - High
     - The three paths were timed on the routed layout at the slow corner
       (runs 006 and 007): read address +7.44 ns, entry writes +6.43 ns and
       captured entries to the lane FIFOs +6.50 ns in the flow's
       extraction, and the read data into its capture registers +0.52 ns
       at sign-off, the worst setup path of the base revision. The read data is buffered to its capture
       registers, which the clock check lists, against the plan's capture
       beside the macro (section 10.1 says so).
     - Run 006 and the sign-off run 007, timing at every corner.
     - closed (run 007)
   * - F2
     - Sections 11.1 and 11.6 counted the free area two ways: 11.1 with
       full halos (2.115 mm2, 47.0%), 11.6 with halos clipped to the core
       (2.136 mm2). Clipped, the base started at 46.5% and the strip at
       53.2%, not 53.8%.
     - Medium
     - One definition, halos clipped to the core, in the specification and
       the floorplan check. The base outline is cut by 33 more sites to
       2,963.52 x 1,350 um, 47.0%, and the strip is derived from that
       (sections 11.1, 11.6).
     - Floorplan check in CI and in ``make signoff``, both revisions.
     - closed (run 007)
   * - F3
     - The floorplan table's widths added to 2,939 um against a
       2,959.20 um core, and gave the 685.49 um run buffer macros a
       685 um column, so the packer band that the strip leaves was
       misstated.
     - Low
     - Widths taken from the floorplan stage's report (section 10.1), and
       the packer band after the strip restated (section 10.6).
     - Floorplan report of each run.
     - closed
   * - F4
     - The register map gives ``rst_ahb_n`` at least 642 reset bits, but
       section 10.4 said its tree drives 428.
     - Low
     - The tree's sinks are the pins on the reset net once its buffers are
       removed, registers and the cells in front of further registers, so
       the count of registers is stated apart (section 10.4).
     - Reset tree report of the placement stage.
     - closed
   * - F5
     - 17,700 decap cells of 3.84 x 3.78 um take 0.257 mm2, not 0.23 mm2.
     - Low
     - None. The kit's Liberty gives ``sg13g2_decap_8`` an area of
       12.70 um2 (seven sites), so the cells take 0.225 mm2.
     - Route stage report of decap cells.
     - rejected
   * - SP1
     - The 100 um reach rested on 2.2 ns/pF, a drive-2 NAND's rising edge at
       the fastest input slew, and on 40 ps of gate delay. The drive-1 AOI22,
       OAI21 and XOR fall at 9 to 11 ns/pF, and a spare 100 um away on a net
       driven by an AOI22 adds 0.36 to 0.62 ns, more than the worst path's
       0.52 ns of slack.
     - High
     - The added delay of each spare type at 100 um and 141 um (the routed
       length on a diagonal) is measured and tabulated, with the share of
       register endpoints that have that much slack. A fix on a path with
       less slack returns through ``buf4`` or takes a nearer spare
       (section 11.7).
     - Timer run of each spare type (section 11.7), endpoint slack of the
       final layout.
     - closed
   * - SP2
     - The field's area and share were given without their basis, and
       against the synthesized 0.994 mm2 the share is higher.
     - Medium
     - Area is counted from the cells' outlines in the layout, and the share
       is stated against the final layout's standard cells, fill and decap
       aside, and against the synthesized cells (section 11.7).
     - ``make check-spares`` report.
     - closed
   * - SP3
     - The strip revision's starting utilization of 53.7% leaves out the
       spares that it inherits.
     - Medium
     - Both figures are given, with and without the field (section 11.7).
     - Floorplan check.
     - closed
   * - SP4
     - A spare flip-flop wired to a neighbour's clock net can land behind a
       clock gate (64 of the 103 gates drive single FIFO entries), on a leaf
       with eight loads already, or on a constant reset.
     - High
     - A fix takes a leaf of its domain's tree with fewer than eight loads,
       on the same gate as the registers that it works with or on none, the
       reset tree or a tie-high cell, and a ``scan_en`` buffer with a free
       load (section 10.7).
     - Written rule of the metal-only stage; no fix has been made yet.
     - closed
   * - SP5
     - A spare flip-flop with its scan data on a neighbour's scan data net
       shifts the neighbour's bit and is observed by nothing.
     - Medium
     - A spare joins a chain by taking one hop of it, and the chain grows by
       one (section 10.7).
     - Written rule; the scan shift test reads the chains from the netlist.
     - closed
   * - SP6
     - If stitching runs after the spare stage it takes the spare flip-flops
       into the chains, with their scan pins on dont_touch tie nets.
     - Medium
     - Stitching leaves spare flip-flops out by name (sections 10.5, 10.7).
     - Scan shift simulation of the final netlist, floorplan check of the
       chains.
     - closed
   * - SP7
     - A spare flip-flop with a tied clock is an unclocked register to the
       timer (162 such clock pins).
     - Low
     - None in the design. The sign-off command's timing checks passed on
       the layout with the spares, so they take the tied clock pins as
       spares.
     - Sign-off timing checks of the layouts with spares.
     - closed
   * - SP8
     - The strip revision re-places the cells, and the base revision's
       clusters then no longer reach the moved registers.
     - Medium
     - The strip revision's placement sites the same clusters again by the
       same cover on its new places (section 10.7).
     - ``make check-spares`` on the strip revision.
     - closed
   * - SP9
     - Gate provision was no denser where fixes are most likely, since only
       the flip-flop reach was shorter there.
     - Medium
     - Dense clusters, sited for the shorter reach around the packer, run
       builder, register bank and crossing, add a second set of the four
       most used gates to their flip-flops (sections 10.7, 11.7).
     - ``make check-spares``, reach of the dense types.
     - closed
   * - SP10
     - A fix made on one revision alone breaks the proof that the two
       revisions are equal.
     - Low
     - A fix is a metal-only ECO on each revision, and both changed netlists
       are proved equal to the changed RTL and to each other (section 10.7).
     - Written rule; release 1.2's fix is made on both revisions and both
       are proved equal to the changed RTL and to each other (run 011).
     - closed
   * - V1
     - ``THR_MIN`` raised to 0x0300 during frame 0 with the loop on and
       every pixel 0: frame 1 takes 0x01F0, because the loop steps with the
       settings latched at frame 0's start, not those in force for frame 1
       (interface, section 6.5).
     - Medium
     - The step, compares and clamp are formed in the cycle of the new
       frame's start from the settings loaded for it, timed as one cycle
       (specification, sections 5.6 and 11.3). Release 2.0.
     - ``fault_1_loop_stale_limits``; the ``occupancy`` bench run.
     - closed (release 2.0)
   * - V2
     - ``THR_MIN`` 0x0300 above ``THR_MAX`` 0x0250, a frame below
       ``LOW_WATER``: the next threshold is 0x0300 where the interface
       (section 6.5) gives 0x0250.
     - Low
     - The candidate takes ``THR_MAX`` for a result below ``THR_MIN`` when
       the limits cross (specification, section 5.6). Made in metal on
       both revisions in release 1.2 (specification, section 10.8).
     - ``fault_2_clamp_crossed_limits``; the occupancy run's clamp phases,
       which fail on release 1.1's RTL with 51 errors.
     - closed (release 1.2)
   * - V3
     - An announcement with the next frame's ``px_sof`` is counted in the
       finished frame's status, and the first exchange after a frame shows
       the new counters with the old ``STAT_FRAMES``, because the bank is
       loaded at the input end and again at frame done.
     - Low
     - The framing count, announcement count and last ID are captured at
       the input end, and the bank is loaded once, after frame done, when
       no later frame's input has ended (specification, section 5.8),
       with 48 capture flip-flops and a count of frames in flight.
       Release 2.0.
     - ``fault_3_status_bank_timing``.
     - closed (release 2.0)
   * - V4
     - Two frames aborted in row 0 right after a complete frame fill the
       run builder's two-entry queue of frame start data, and the next
       complete frame is omitted on every lane, its run records uncounted.
     - High
     - The threshold stage holds three frames aborted in row 0 during a
       flush, and the frame start queue takes those three and the next
       frame, four entries (specification, section 9.1). Release 2.0.
     - ``fault_4_aborts_lose_next_frame``; ``fault_4_burst_of_three_aborts``
       at the bound.
     - closed (release 2.0)
   * - V5
     - A fifth frame aborted in row 0 within the 24 cycles of a flush pass
       finds the threshold stage's four-entry queue full and is lost,
       uncounted.
     - Low
     - A frame that finds the threshold stage's queue full is counted once
       in ``STAT_FRAMES`` and as five omitted records (interface, sections
       4.2 and 5.4). Release 2.0.
     - ``fault_5_abort_burst_frames_lost``.
     - closed (release 2.0)
   * - W1
     - ``rst_ahb_n`` while a status request at 0 waits: the reset clears the
       acknowledge to 0, which the pixel side takes as the answer. The next
       frame keeps the old ``THR_GLOBAL`` and ``STAT_FRAMES`` stays 0
       (interface, section 8.2).
     - Medium
     - The request is a 2-bit code stepping through 01, 11 and 10, copied
       back as the acknowledge, and 00 is never a request (specification,
       section 5.8).
     - ``fault_6_ahb_reset_pending_request``, the reset stepped over 24
       offsets.
     - closed (release 2.0)
   * - W2
     - A burst of 40 frames aborted in row 0, two ``px_sof`` words in every
       three cycles: the 3-bit count of frames in flight wraps, and the
       status is taken mid-burst, ``STAT_FRAMES`` 7 (section 6.4).
     - Low
     - The count has 6 bits, bounded below 25 by the pipeline
       (specification, section 5.8).
     - ``fault_7_burst_status_in_flight``.
     - closed (release 2.0)
   * - W3
     - Rows 188 to 191 fully hit: a record of row 191 is dropped after the
       status bank was taken, so ``STAT_DROPPED`` reads 3 of 4 and the drop
       is reported with the next frame, or never (section 6.4).
     - Low
     - A frame leaves the pipeline when its trailer is dealt or omitted, or
       when it is skipped or lost, and only then is its status taken
       (specification, section 5.8).
     - ``fault_8_late_drops_status``.
     - closed (release 2.0)
   * - W4
     - Rows 188 to 191 fully hit, so rows 187 to 191 are kept whole, six
       records of 32 values each: the frame drops 4 of its 30 records.
       The record-rate model gave no drop for its fully kept rows
       (specification, section 9).
     - Low
     - No RTL change; the model was wrong. Its rows were 11 isolated
       rows, 19 apart, where ``fault_8`` has five that follow each other.
       On the same rows the model drops 4 of 30 too, and 10 of 60 for ten
       rows in mid-frame. The frame end plays no part: fully kept rows
       need 30 copy cycles in a row of 24. A per-cycle trace of both sides
       showed that the model differed from the RTL anyway. Its dealer took
       a queue item in the cycle of its push, where the RTL's registered
       queue count allows it a cycle later, and it had no frame start or
       trailer items. The first differing cycle of the frame was row 0's
       second word, where only the RTL held a frame start item. In the kept
       rows it was row 187's first word: 1 queue item in the RTL, 0 in the
       model. Ring words then differed at row 187's eighth word (60 against
       52), and the first drop fell at row 188's word 20 in the RTL and at
       row 189's word 0 in the model. The
       model now follows the RTL's registers and matches the RTL probe in
       every cycle. Section 9 gives its new figures and the cause. The
       corrected model, and the RTL, drop one record in 3 of 20
       scattered-hit frames at the link budget, where the 8-item record
       queue takes only five run records. Section 9 restates the envelope
       and derives a queue of 16 items, which would move the outline, so
       the queue stays at 8 items and the envelope is narrowed.
     - ``fault_8_late_drops_status``, which counts the drops. The model's
       ``--trace`` option, compared line by line with a probe of the run
       builder on the fault_8 rows, rows 90 to 99, four scattered frames
       and a band of 160 columns.
     - closed, model corrected, envelope narrowed (section 9); the
       narrowed envelope is corrected by release 3.1 (Q1)
   * - Q1
     - Scattered hits at the link budget, seeds 0, 1 and 18: two records
       close in each of three cycles around a row's end with the
       end-of-row mark, the 8-item queue takes only five run records, and
       one record is dropped in each frame. A frame that the occupancy
       loop kept within the link budget loses a record.
     - Medium
     - Release 3.1: a record queue of 9 items whose pointers wrap at 9,
       with a count register that leaves out the head item. Release 3.2's
       queue of 20 items (Q5) also holds scattered seed 20.
     - ``make sim-record-loss`` on seeds 0, 1 and 18, which fails on
       release 3.0's RTL and is a fault of sign-off's configurations. The
       120 frames at the link budget (``make sim-record-envelope`` and
       ``sim-record-envelope-further``).
     - closed
   * - Q2
     - The change as first written chained two reductions modulo 9 for
       the end-of-row and trailer slots, and one for the next write
       pointer, behind the record count of the cycle, which is the last
       result of admission. In the layout change the path from
       ``rec_open`` to the queue's entries then ran over the period.
     - Medium
     - The slots at each offset from the write pointer are formed from the
       pointer alone, and the record count only selects among them
       (specification, section 5.3).
     - Timing of the release 3.1 layouts (run 014).
     - closed
   * - Q3
     - The specification said that an empty queue admits one record fewer
       than a queue of 9 items that counts its head. That needs six
       records, or a frame start and five records, closing in one cycle,
       and a judged word holds five segments of kept runs at least two
       pixels wide, so it cannot occur.
     - Low
     - Specification, section 9, says so.
     - None needed.
     - closed
   * - Q4
     - The count register and the head flag could disagree (items counted
       behind an empty head) with no check to show it.
     - Low
     - The run builder asserts that the count is zero while the head is
       empty.
     - Every testbench run on the patched RTL.
     - closed
   * - Q5
     - After a complete frame, three frames aborted in row 0 during its
       flush pass push a frame start item and a trailer each in one cycle,
       while the dealer takes one item a cycle and fewer once frame starts
       are dealt. The next frame's start then finds fewer than three free
       slots and the frame is omitted whole, or its row 0 loses a record
       that lies inside the envelope. After rows beyond the rate limits,
       the last row's end-of-row mark and the trailer take two of the three
       free slots, and a held or next frame is omitted.
     - High
     - Release 3.2: a record queue of 20 items. Run records and end-of-row
       marks are limited to 9 items, head included, by a count of their
       own, so that frame start items and trailers neither take their room
       nor lose theirs, and a frame start may find up to 17 items, which a
       frame's last word and a burst of three never pass (specification,
       sections 5.3, 9 and 9.1). A first form of 16 items omitted burst
       frames after runs of seven pixels in the last rows.
     - ``fault_9_*``: the next frame after a burst and late records, after
       a burst and one record a word, a record dropped after a burst with
       and without an idle cycle, held and next frames after runs every
       four columns, and a sweep of 640 cases (10 last-row patterns,
       bursts of 0 to 3, 8 gaps, 2 next-frame patterns). All fail on
       release 3.1's RTL (``make review-cases-3.1``).
     - closed
   * - Q6
     - A frame lost in a flush burst counts in ``STAT_FRAMES`` and
       ``STAT_OMITTED``, but ``STAT_PULSE[15:0]`` keeps the pulse ID of the
       last held frame, which is judged after the loss.
     - Low
     - Release 3.2: the threshold stage counts the frames still held or in
       judgment when a frame is lost, and their ends leave the lost frame's
       pulse ID in place (interface, section 6.4).
     - ``fault_10_lost_frame_pulse_id``, bursts of 4, 5 and 6.
     - closed
   * - Q7
     - A fabric reset while the pixel side waits on request 01 or 10 with
       the acknowledge at 11 clears both acknowledge bits in one step. If a
       pixel edge takes one bit cleared and the other not, the synchronized
       acknowledge equals the request for one cycle, and the holding bank
       that no serve copied is loaded.
     - Medium
     - Release 3.2: the pixel side completes only once the synchronized
       acknowledge has equalled the request at two successive edges
       (specification, section 5.8).
     - ``make sim-config-cdc``, the crossing alone with the two bits
       cleared on either side of a pixel edge in both waiting states,
       which fails on release 3.1's RTL (``make sim-config-cdc-3.1``).
     - closed
   * - Q8
     - The stitch stage looked for the synchronizer stages by a name
       pattern without the generate level of their present names, found
       none, and stitched each stage as an ordinary flop, so three of the
       four pairs were split and a first stage could end a chain.
     - Medium
     - The stitch stage and the release 3.2 change find the four
       synchronizers by their present names, fail unless exactly four
       pairs are found, and keep each pair together, first stage first and
       away from the chain ends (specification, section 10.5).
     - ``make check-sync-pairs`` on the stitched layout and on a planted
       copy that it must refuse, and on each revision's release 3.2
       layout.
     - closed
   * - T1
     - A complete frame with no hit, three frames aborted in row 0 during
       its flush, then the next frame with one record in each of words 0
       to 9 of rows 0 and 1. The copy engine spends 20 cycles on the
       burst's start records and trailers, the dealer waits behind them,
       and the ninth run record held refuses the record of row 0's word 9.
       Smaller bursts and denser rows drop likewise, and records that come
       two a cycle drop after a complete frame alone. All lie inside the
       envelope.
     - High
     - Release 3.3: a record queue of 32 items with a record room of 21
       (specification, sections 5.3, 9 and 9.1).
     - ``fault_11_held_frames_drop_records``, 546 cases (0 to 3 held
       frames, 0 to 2 idle cycles, three record patterns up to the first
       condition's bound), and ``fault_11_aborts_outside_flush``, 202
       cases. Both fail on release 3.2's RTL (``make review-cases-3.2``).
     - closed
   * - T2
     - ``px_sof`` in 8 consecutive cycles after reset, then a word with
       ``px_sor`` alone. Each frame aborted in row 0 stays in judgment for
       about ten cycles, so up to 10 are in judgment, the 3-bit count
       wraps, and the threshold stage's assertion stops the simulation.
     - Low
     - Release 3.3: the count has 4 bits, its assertions check 15 and 0,
       and a third checks that the count of older frames at a loss fits
       its 4 bits.
     - ``fault_12_one_word_frames``, 7 to 40 one-word frames, which fails
       on release 3.2's RTL.
     - closed
   * - T3
     - With the record room of 21 and a frame start queue of four entries,
       rows of runs every four columns fill the room, four frames aborted
       in row 0 then take the four entries, and the copy engine frees the
       first only in the cycle in which the next frame's start item
       arrives. That frame reaches row 1 and is omitted whole. The same
       follows a flush burst of three held frames and one later abort.
     - High
     - A frame start queue of five entries. A frame aborted in row 0 takes
       an entry only while two are free, which keeps release 3.2's four for
       such frames, and the run builder asserts that no other frame is
       omitted (specification, section 5.3).
     - ``fault_11_backlog_omits_next_frame`` (6 of 18 cases failed on the
       change as first written) and ``fault_11_flush_abort_omits_next_frame``
       (failed on it). Both pass on releases 3.2 and 3.3.
     - closed
   * - T4
     - The specification derived the record room as 9 plus three cycles
       for each of four frame start items. The frame start items and
       trailers that the dealer takes are not run records, so the second
       condition alone bounds the records held by 9 + 4S + T, 29 after a
       flush burst, not 21.
     - Low
     - The specification states that bound, and rests the room of 21 on
       the first condition and the frame-boundary cases, in which the
       record count peaks at 15 (section 9).
     - ``fault_11_held_frames_drop_records`` at record rooms of 9, 13, 17,
       19 and 21 (section 9.1).
     - closed

The change of release 3.1 was reviewed once, from the requirements, the
specification and the patch alone. The review worked, step by step and with
the queue's count, head flag and pointers, a burst of closing records at a
row's end with the dealer stalled, a frame start inside such a burst, row
191's last word with its records, end-of-row mark and trailer on a nearly
full queue, a burst of frames aborted in row 0 after a flush, and a pixel-
domain reset in mid-burst near the pointers' wrap. It found every case to
hold, and every slot index below 9. Q2 to Q4 are its notes. Q2 was also
seen in the first layout change.

The change of release 3.3 was reviewed once under the same terms, with the
two patches, the patched RTL and release 3.2's. The review worked the
widths of every count, slot and pointer at 32 items, the slots at a frame's
last word followed by three held frames and the next start, and the count
of frames in judgment under long runs of ``px_sof``, and found them to
hold. T3 and T4 are its findings, each shown by a testbench or by the
arithmetic above.

Of V1 to V5, only V2 fitted the spare field, and it was made in metal in
release 1.2. V1, V3, V4 and V5 needed tens to hundreds of flip-flops in one
unit and were corrected in the RTL of release 2.0, with a new synthesis and
layout. Each fault testbench passes on release 2.0's RTL and still fails on
the RTL of releases 1.1 and 1.2 (``make review-cases-1.1`` and ``make
review-cases-1.2``).

2 Mutants
=========

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. A mutant that a proof shows to change no
output is replaced as equivalent, which happened to mutants 10 and 31, and
one that only changes a RAM's idle pins, unused reads, word order or scan
mode is set aside and replaced, which happened to mutants 1 and 7. With the
frame_end run in the bench, the default draw catches 29 of 30 and 19 of
20. Mutants 12 and 106 remain survivors of the check, because its proof
does not decide them, and the reasons below show that no input tells them
apart in simulation. The mutants that the bench runs let through before
the frame_end run are listed below.

.. list-table:: Mutants left by the bench runs
   :header-rows: 1
   :widths: 5 8 27 60

   * - No.
     - Draw
     - Mutant
     - Answer
   * - 12
     - all
     - Port A clock of run buffer macro 0 (``u_packer.u_rb_0.u_mem``)
       inverted
     - No output changes. Every write into macro 0 then takes place
       at the falling edge, half a cycle before the rising edge that takes
       it. A read can only see this on that rising edge at the same
       address, which port B never reads (section 5.5). A reader also uses
       only words that were written in earlier cycles, and a later write
       of their line keeps them, so the lanes send the same words even
       then.
   * - 98
     - control
     - Partial-line turn of port A stuck at lane 0
     - Caught by frame_end. Lane 3 holds a trailer whose second header word
       waits as a partial line while lanes 0 to 2 take a record in every
       cycle. Without the turn, lanes 0 to 2 always write first, and lane 3
       idles 267 cycles inside its trailer. The testbench allows 32 cycles,
       and the design takes at most 15 in this run.
   * - 106
     - control
     - ``run_open`` of the run builder left out of the pixel-domain reset
     - No output changes. ``run_open`` is read only for a run that
       continues from the previous word, which needs a word index other
       than 0. After a pixel-domain reset the first item of the judged
       stream opens a new frame, alone or with word 0 of row 0, and every
       item writes ``run_open``. The value from before the reset is
       therefore overwritten before it is read.
