.. ===========================================================================
.. plan.rst
.. Specification of the zsc block
.. ===========================================================================

===========================================
ZSC sparse event compressor and link packer
===========================================

1 Design
========

The zsc block sits behind the 192 x 192 pixel matrix of the imager readout
chip. It receives pedestal- and gain-corrected pixels from the correction
block, eight 16-bit pixels per cycle of the 120 MHz pixel clock, keeps every
pixel that has a hit in its 3 x 3 neighborhood, and sends the kept pixels as
coordinate-value records over four 16-bit lanes to the link block. Each frame
closes with a trailer that indexes the frame's records by row. A frame takes
4,608 cycles, so the block sustains 26.04 kHz with back-to-back frames.

The block is one flat level, ``zsc``, in IHP SG13G2. Its units are listed
below in data-flow order.

.. table:: Units of the block

   ===========================  =====================  ==========================================
   Unit                         Module                 Function
   ===========================  =====================  ==========================================
   Input stage                  ``zsc_input``          Port registers, framing check, frame events
   Threshold and neighborhood   ``zsc_threshold``      Line buffers, hit compare, 3 x 3 keep, volume
   Run builder                  ``zsc_run_builder``    Run records, word ring, record queue
   Index builder                ``zsc_index_builder``  Per-row index entries, two index tables
   Lane packer                  ``zsc_packer``         Dealer, run buffer, lane readers, lane ports
   Occupancy loop               ``zsc_occupancy``      Threshold of the next frame
   Registers                    ``zsc_regs``           AHB-Lite slave and register bank
   Configuration crossing       ``zsc_config_cdc``     Snapshot and status exchange between clocks
   Trim pipeline                ``zsc_trim_pipe``      Two register stages of the trim bus
   ===========================  =====================  ==========================================

The wrappers ``zsc_sram_2p_256x32``, ``zsc_sram_2p_512x32``,
``zsc_clock_gate`` and ``zsc_sync`` hold the SRAM macros, the clock gates and
the two-stage synchronizers.

2 Ports
=======

All ports are listed in the table below. Budgets are functional-mode input
and output delays, counted from the mean clock arrival at the registers.

.. table:: Ports

   ====================  =====  ===  =========  ========  ======================================
   Port                  Width  Dir  Clock      Edge      Budget and function
   ====================  =====  ===  =========  ========  ======================================
   ``clk_pix``           1      in   own        south     Pixel clock, 120 MHz
   ``rst_pix_n``         1      in   clk_pix    south     Pixel-domain reset, active low
   ``clk_ahb``           1      in   own        south     Fabric clock, 50 MHz
   ``rst_ahb_n``         1      in   clk_ahb    south     Fabric-domain reset, active low
   ``px_valid``          1      in   clk_pix    west      3.3 ns; qualifies a pixel word
   ``px_sof``            1      in   clk_pix    west      3.3 ns; first word of a frame
   ``px_sor``            1      in   clk_pix    west      3.3 ns; first word of a row
   ``px_pulse_id``       16     in   clk_pix    west      3.3 ns; pulse ID, read with ``px_sof``
   ``px_data``           128    in   clk_pix    west      3.3 ns; pixel k in bits 16k+15 to 16k
   ``pt_valid``          1      in   clk_pix    south     3.3 ns; pulse announcement
   ``pt_pulse_id``       16     in   clk_pix    south     3.3 ns; announced pulse ID
   ``ln_data``           64     out  clk_pix    east      3.75 ns; lane k in bits 16k+15 to 16k
   ``ln_valid``          4      out  clk_pix    east      3.75 ns; one per lane
   ``ln_ready``          4      in   clk_pix    east      3.75 ns; one per lane
   ``trim_in``           96     in   clk_pix    south     3.75 ns
   ``trim_out``          96     out  clk_pix    north     3.75 ns; ``trim_in`` two cycles later
   ``ahb_hsel``          1      in   clk_ahb    south     10 ns
   ``ahb_haddr``         12     in   clk_ahb    south     10 ns
   ``ahb_htrans``        2      in   clk_ahb    south     10 ns
   ``ahb_hwrite``        1      in   clk_ahb    south     10 ns
   ``ahb_hsize``         3      in   clk_ahb    south     10 ns
   ``ahb_hburst``        3      in   clk_ahb    south     10 ns; not used
   ``ahb_hprot``         4      in   clk_ahb    south     10 ns; not used
   ``ahb_hmastlock``     1      in   clk_ahb    south     10 ns; not used
   ``ahb_hready``        1      in   clk_ahb    south     10 ns
   ``ahb_hwdata``        32     in   clk_ahb    south     10 ns
   ``ahb_hrdata``        32     out  clk_ahb    south     10 ns
   ``ahb_hreadyout``     1      out  clk_ahb    south     10 ns; always 1
   ``ahb_hresp``         1      out  clk_ahb    south     10 ns; always 0 (OKAY)
   ``scan_en``           1      in   shift      south     6 ns in ``shift``; 0 in ``func``
   ``scan_in``           8      in   shift      south     6 ns in ``shift``
   ``scan_out``          8      out  shift      south     6 ns in ``shift``; 0 before stitching
   ====================  =====  ===  =========  ========  ======================================

Every input port reaches its first register through an input buffer and no
logic, and every output port is driven from a register through an output
buffer, with two exceptions. ``ln_ready`` drives the load enable of its
lane's output register in its own cycle, and the AHB address phase is
decoded from the ports into the registers that drive ``ahb_hrdata``.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are received and not
used, as AHB-Lite allows for a slave without protection or locking.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are unrelated. The clock periods are listed below.

.. table:: Clocks

   ========  ===========  ================  =============
   Clock     Port         ``func`` period   ``shift`` period
   ========  ===========  ================  =============
   Pixel     ``clk_pix``  8.33 ns           20 ns
   Fabric    ``clk_ahb``  20 ns             20 ns
   ========  ===========  ================  =============

Every crossing between the clocks is either a synchronized toggle or a bank
of registers that is held stable while the other clock samples it
(section 5.8).

3.2 Resets
----------

Each reset is asserted asynchronously and released in step with its own
clock by the chip's reset controller. The block uses both resets directly,
without a synchronizer, so a transfer in the first cycle after a reset ends
is accepted. Reset release is timed as an input of its own clock, with the
budget of that clock's data inputs: 3.3 ns for ``rst_pix_n`` and 10 ns for
``rst_ahb_n``.

A pixel-domain reset alone clears the input stage, the line-buffer pointers,
the run builder, the index builder's table state, the run-buffer pointers,
the lane FIFOs, the lane output registers, the trim registers, the frame
counter and the pixel-domain counters. The frame in progress is dropped
without a trailer. The fabric-domain registers keep their values. When the
pixel domain leaves reset it requests one configuration snapshot (section
5.8), and the first frame uses that snapshot if it completes before the
frame's row 0 is judged, which it does for a ``px_sof`` in the first cycle
after reset. The link block's lane receivers are reset by ``rst_pix_n``
too, because a record cut short by a reset cannot be resynchronized from the
lane data. After a pixel-domain reset every lane starts with a frame start
record.

A fabric-domain reset alone returns the registers to their reset values.
The holding bank has no reset and keeps its contents, so that a reset can
never change it while the pixel domain loads it. The pixel domain keeps the
configuration of its last snapshot until its next snapshot completes, which
then brings the register values as they stand after the reset.

No port accepts a transfer while the logic behind it is in reset.
``ln_valid`` is 0, pixel and pulse inputs are ignored, and
``ahb_hreadyout`` is 1 while no register is written. A handshake with a
domain in reset never stalls the other domain, and a reset of one side never
makes the other side apply a snapshot that it did not request.

3.3 Modes
---------

In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1, every clock
gate is open and both clocks run at 20 ns. All flip-flops are scan
flip-flops in eight chains, seven on ``clk_pix`` and one on ``clk_ahb``. The
macros are outside the chains, and their BIST inputs are tied off.

4 Record formats
================

4.1 Lane words
--------------

Each lane carries 16-bit words. A word is transferred in a cycle in which
``ln_valid`` and ``ln_ready`` of that lane are both 1 at the rising edge of
``clk_pix``. ``ln_valid`` does not depend on ``ln_ready`` in the same
cycle, and a word that is offered stays on ``ln_data`` until it is taken.
While ``ln_valid`` is 0, ``ln_data`` keeps the last word sent (0 after
reset).

A lane carries whole records. Every record starts with a header word whose
two top bits give its type, as listed below.

.. table:: Record types

   =========  ================  ==============================================
   Type bits  Record            Length in words
   =========  ================  ==============================================
   ``00``     Run record        2 + length, the first record of a run
   ``11``     Continuation      2 + length, a later record of a split run
   ``01``     Frame start       4
   ``10``     Trailer           2 + 384
   =========  ================  ==============================================

4.2 Run record
--------------

A run is a maximal sequence of kept pixels in one row. A run of more than 32
pixels is split into consecutive records of 32 pixels and a last record of
the rest. The record's 32-bit header H is sent as H[31:16] and then H[15:0],
followed by the pixel values in column order.

.. table:: Run record header

   ========  ============  ==================================================
   Bits      Field         Value
   ========  ============  ==================================================
   31:30     type          ``00`` first record of a run, ``11`` continuation
   29:22     row           0 to 191
   21:14     column        start column of this record, 0 to 191
   13:8      length        number of values, 1 to 32
   7:0       frame         frame number, bits 7:0
   ========  ============  ==================================================

4.3 Frame start record
----------------------

Each frame begins with a frame start record on every lane, four words in the
order below.

.. table:: Frame start record

   =====  ======================================================================
   Word   Value
   =====  ======================================================================
   0      ``{2'b01, 12'h000, lane[1:0]}``
   1      pulse ID of the frame, the ``px_pulse_id`` read with ``px_sof``
   2      threshold of the frame, signed
   3      frame number, bits 15:0
   =====  ======================================================================

4.4 Trailer
-----------

The trailer closes a frame on one lane. It holds a two-word header,
``{2'b10, 14'h0000}`` and the frame number, then 192 index entries of two
words each, entry E for row 0 to row 191, sent as E[31:16] and then E[15:0].

.. table:: Index entry

   ========  =============  ===============================================
   Bits      Field          Value
   ========  =============  ===============================================
   31:16     offset         words of delivered records of earlier rows
   15        drop           1 if any record of the row was dropped
   14:8      records        delivered records of the row
   7         zero           0
   6:0       runs           delivered records of type ``00`` in the row
   ========  =============  ===============================================

The offset is the number of words of all delivered run records of rows 0 to
r-1 of the frame (headers and values), modulo 2^16. This is the word
position of the row's first delivered record if the frame's delivered
records are taken in row and column order, whichever lanes carried them.
An entry that cannot be given is sent as the invalid code ``0xFFFF_FFFF``,
which no valid entry can equal because a row holds at most 96 records. The
invalid code stands for every row that the frame did not complete (section
5.1) and for every entry of an abandoned trailer (section 5.4).

4.5 Frame number
----------------

The frame number counts accepted ``px_sof`` words since the pixel-domain
reset, starting at 0, modulo 2^16. An aborted frame has a number too.

5 Function
==========

5.1 Input stage and framing
---------------------------

A row is 24 words of eight pixels, and a frame is 192 rows. A word is
accepted when ``px_valid`` is 1. ``px_sof`` marks word 0 of row 0 and
``px_sor`` marks word 0 of every row, including row 0. The input stage
follows the position of each word and applies these rules:

1. A word with ``px_sof`` starts a new frame, whatever the state. Its pulse
   ID is taken from ``px_pulse_id`` in the same cycle.
2. A word with ``px_sor`` and without ``px_sof``, after all 24 words of the
   row before it, starts the next row.
3. A word in any other position breaks the frame: ``px_sor`` before word 24
   of a row (short row), a word without ``px_sor`` after word 23 (long row),
   or ``px_sor`` after row 191 is complete. The frame in progress is then
   aborted and the framing error counter counts one.
4. A ``px_sof`` before row 191 of the frame in progress is complete also
   aborts that frame, counts one framing error, and starts the new frame.
5. Words that arrive while no frame is in progress (after an abort, after
   row 191 is complete, or after reset) are ignored until the next
   ``px_sof``. Each ignored word that carries ``px_sor`` counts one framing
   error.

A frame is complete once word 23 of row 191 has been accepted. An aborted
frame keeps its rows that were complete and judged (section 5.2), and its
trailer gives the invalid code for every other row.

The pulse timing interface records the most recent ``pt_pulse_id`` seen
with ``pt_valid`` and counts announcements. Both are reported in the status
registers. The frame's own pulse ID is the one that arrives with its
pixels.

5.2 Threshold and neighborhood
------------------------------

Column region k (0 to 23) is input word k of a row. A pixel is a hit when
its value, taken as a signed 16-bit number, is greater than the frame's
threshold plus the region offset of its word, both signed 16-bit numbers,
compared in 18 bits so that nothing overflows. A pixel is kept when any
pixel of its 3 x 3 neighborhood, itself included, is a hit. Pixels outside
the frame, beyond the first and last column or row, count as no hit.

Row r is judged while row r+1 arrives, using rows r-1, r and r+1 at the
same column word plus one word of lookahead for the right neighbor. Row 191
is judged by a flush pass after the frame's last word. Line buffer 1 holds
row r and line buffer 2 holds row r-1. Every row is written into both line
buffers at row slot ``row mod 8`` while the slots of older rows are read, so
that no macro reads and writes one address in one cycle. The flush reads
only the slots of rows 190 and 191, and the next frame's row 0 needs only a
write, so a new frame may start in the cycle after the last word of the
previous one.

If a frame is aborted while its row k arrives, judging stops once the words
already in the pipeline have been judged. Rows 0 to k-2 stand. Row k-1 ends
its judgment at the abort without an index entry, so it may have delivered a
leading part of its records in column order, and a record of it that had not
closed is discarded. Rows k-1 to 191 get the invalid code in the trailer.

A frame aborted in row 0 has nothing to judge, but it still passes the judge
slot once, to carry its frame start and its end to the run builder. During a
flush pass the slot is taken, so such frames wait in a queue of three
entries (frame number and pulse ID) and leave it one per cycle once the
flush ends. Each px_sof can abort one frame, so up to 24 of them can fall
into a flush. A frame that finds the queue full is lost. It is counted once
in the frame count and as five omitted records, the four frame start records
and the trailer that it would have had. The depth is set by section 9.1.

The stage counts the frame's volume V, the words of all run records that its
keep masks produce (2 words of header and the values, with runs split at 32)
plus 386 for the trailer. V is final in time for the occupancy loop to set
the next frame's threshold before that frame's row 0 is judged.

5.3 Run builder
---------------

The run builder turns each judged row into run records in column order and
passes them to the lane packer in row and column order. It writes the
record's words into a word ring, reserving the header slot when a record
opens and filling it when the record closes, and hands closed records to the
dealer through a record queue. A record closes at the end of its run, after
its 32nd value, or at the row's end. After the row's last record it passes
an end-of-row mark through the queue.

A record that finds no room in the word ring or the record queue is dropped
whole, counted in the dropped-record counter, and marked in its row's index
entry. The ring and queue sizes and the envelope in which no record is
dropped are derived in section 9.

The record queue holds 32 items. A held count gives the items behind the
queue's head, a flag tells whether the head holds an item, and a record
count gives the run records and end-of-row marks in the queue, head
included. Admission reads a fourth register, the level: the record count
less 16, capped at 5, or the items less 24, whichever is higher, and 0 when
both are lower. A run record is admitted while the level, the frame start
item of the same cycle, the records admitted before it in that cycle and
itself stay within 5, and a frame start item while the level is at most 5.
Once a cycle's records are in, the queue therefore holds at most 21 run
records and end-of-row marks (20 in a cycle with a frame start item) and at
most 29 items, so that the cycle's end-of-row mark and trailer always find
a slot. A frame start item needs at most 29 items held, which leaves slots
for it, a trailer and an end-of-row mark. The record count's cap keeps run
records from ever refusing a frame start item, and frame start items and
trailers do not count against the run records' room. A frame's last word
therefore leaves at most 23 items (21 run records and end-of-row marks, row
191's mark and the trailer), and three frames aborted in row 0 and the next
frame's start find their slots after it even if the dealer takes nothing
meanwhile.

The record room of 21 takes the records that close while the dealer works
through the frame start records and trailers of a flush burst (sections 9
and 9.1). The level is formed ahead of time for
each number of records pushed in the cycle and each kind of pop (none, a
frame start item or trailer, a run record or end-of-row mark), and the
record count of the cycle, the dealer's pop and the kind of the head item
only select among these, because they come last. The slots of the
end-of-row mark and the trailer, and the next write pointer, are likewise
selected among the slots at each offset from the write pointer, which are
formed from the pointer alone ahead of admission.

A frame's pulse ID and threshold wait in a frame start queue of five entries
until the copy engine writes its frame start records. A frame aborted in
row 0 pushes its start item together with its trailer, and takes an entry
only while two are free, so that the last entry always remains for a frame
that reaches row 1, however many records wait ahead of the aborted frames'
start items. A frame whose start finds no entry that it may take, or more
than 29 items in the record queue, is omitted whole, counted as five
omitted records, and its run records are skipped uncounted. Section 9.1 shows that this does not happen after any
rows of the frame before, with or without a burst of frames aborted in
row 0.

5.4 Index builder and index tables
----------------------------------

The index builder writes one entry per row into the frame's index table when
the dealer has decided every record of the row, taken from the end-of-row
mark. The entry counts only the records that the dealer accepted, so it
describes what the lanes carry. Frames alternate between index table 0 (even
frame numbers) and index table 1 (odd). A frame takes ownership of its table
when its frame start records are dealt.

The trailer of frame F is dealt after its last row's entry. When its lane
reaches it, the lane reads the 192 entries from table ``F mod 2``. Entries
of rows that frame F did not complete are sent as the invalid code without a
read. If a later frame of the same table (F+2, or any frame after it when
the frames between were aborted) has written an entry into the table that
the trailer has not yet read, the trailer is abandoned from that entry on.
That entry and every later one is sent as the invalid code, so the trailer
keeps its length. Only such a write abandons a trailer: a later frame that
takes the table and is aborted before its first row leaves it intact. An
entry that a later frame writes in the same cycle as
the trailer would read it counts as written first, and is not read from the
macro. Each abandoned trailer counts once in the abandoned-trailer counter.
No frame is ever dropped for a busy table.

Two trailers can wait on one table at once, when the frame between them was
aborted. Each table serves one entry read per cycle, and the lower lane is
served first. A lane fetch from the run buffer stops after the last word of
a trailer header, so that no later record overtakes the trailer's entries.

5.5 Lane packer
---------------

The dealer takes one item per cycle from the record queue: a run record, an
end-of-row mark, a trailer or a frame's start records. For a run record or
a trailer it picks the lane with the smallest backlog, lowest index on a tie,
among the lanes that are not resynchronizing, and adds the record's full
length (up to 386 words for a trailer) to that backlog in the same cycle. The
backlog of a lane counts the words dealt to it and not yet sent on its port.

The run buffer holds four regions of 128 lines of 128 bits (1,024 words),
one per lane. Each region is a circular buffer with word pointers. A run
record is accepted only if the chosen region has room for it and for a
reserve of 8 words, and is otherwise dropped whole and counted. Frame start
records and trailers use the reserve. A trailer occupies two words of the
region (its header) and a place in its lane's trailer queue of two entries,
and its entries are read from the index table when the lane reaches it. A
frame start record or a trailer that does not fit its region or queue is
omitted whole and counted in the omitted-record counter. A lane whose frame
start record was omitted is resynchronizing: no run record or trailer is
dealt to it until a later frame start record is accepted on it.

Four write assemblers pack each lane's words into 128-bit lines. Port A of
the run buffer writes one line per cycle, a full line first, otherwise a
partial line under the bit mask of its new words, the lanes taking turns,
so that a record's words reach the readers without waiting for the line to
fill. Four lane readers
read their regions in order through port B. Port B belongs to lane
``cycle mod 4`` in each cycle, so every lane has one read slot in four cycles
whatever the others do. Each macro takes its own read address, so a fetch
takes up to eight consecutive words of the region (seven from an odd word
offset) and may run from one line into the next. In its slot a reader
fetches whenever at least one word of its lane FIFO is free, counting words
in flight, and takes the words that fit. Port B never reads a line that port A
writes in the same cycle: a reader lets its slot pass when port A writes the
line in which its fetch starts or the next line. The read line is captured beside
the macros, rotated by the alignment crossbar to the lane FIFO's write
position and written into the lane FIFO, which holds ``LANE_FIFO_DEPTH``
words (8). From a reader's fetch to the first fetched word on ``ln_data``
takes at most 7 cycles when the lane is ready and its FIFO is empty. A lane
that is ready and has words waiting in its region sends one word in every
cycle, whatever the other lanes do, except that it pauses for at most 5
cycles after a trailer's header and after its last entry (2 after the
header), while the lane's first entry is read from the index table and
while the reader returns to the region. A stalled lane therefore blocks no
other lane.

Each lane sends its records in the order in which they were dealt to it.
Frame F's trailer is dealt after its last run record and before frame F+1's
start records.

5.6 Occupancy loop
------------------

In the cycle in which a frame's row 0 starts to be judged, the loop compares
the previous frame's volume V with ``LINK_BUDGET`` and ``LOW_WATER``, both
taken from the configuration in force for the new frame. If V is greater than ``LINK_BUDGET`` the
threshold rises by ``THR_STEP``, if V is less than ``LOW_WATER`` it falls by
``THR_STEP``, and the result is clamped to ``THR_MIN`` and ``THR_MAX``. The
clamp raises a result below ``THR_MIN`` to ``THR_MIN`` and then lowers a
result above ``THR_MAX`` to ``THR_MAX``, so ``THR_MAX`` is taken whenever the
two limits cross. ``THR_STEP``, ``THR_MIN`` and ``THR_MAX`` are those of
the new frame too. The result is the new frame's threshold, formed in that
one cycle from registers, without a multicycle path (section 11.3). After
an aborted frame the threshold is kept. With the loop disabled, every frame's threshold is ``THR_GLOBAL``.
The first frame after a pixel-domain reset, and the first frame after the
loop is enabled, start from ``THR_GLOBAL``.

5.7 Registers
-------------

The register bank is an AHB-Lite slave with zero wait states on
``clk_ahb``. A transfer is taken in an address phase with ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` all 1. Only 32-bit transfers
(``ahb_hsize`` = 2) write a register; a smaller write is ignored, and a read
of any size returns the whole word. ``ahb_haddr[1:0]`` are ignored. An
unmapped address reads 0 and ignores writes. ``ahb_hresp`` is always OKAY.
The register map is in section 6.

5.8 Configuration and status crossing
-------------------------------------

The pixel domain requests an exchange at the end of each frame's input, for
the next frame's configuration, once more when the frame has left the
pipeline (its trailer dealt or omitted, or the frame skipped or lost), for
the frame's status, and once when it leaves reset. The request at reset
exit is made three cycles after the reset ends, once the acknowledge
synchronizer holds the real acknowledge, so that a short pixel reset can
never look like an exchange already served. A request that falls due while
the pixel domain is waiting is merged into one request made once the
exchange in progress has completed.

The request is a 2-bit code that steps one bit at a time through 01, 11 and
10 and never equals the synchronized acknowledge. The fabric domain serves
a request whenever the synchronized code is not 00 and differs from its
acknowledge: it copies the configuration registers into the holding bank,
copies the pixel domain's status bank into the status registers, and takes
the code as its acknowledge. Both codes reset to 00, which is never a
request. Each bit crosses through a two-flop synchronizer, and the
single-bit step keeps each crossing a toggle. The pixel domain loads the
holding bank once the synchronized acknowledge has equalled its request at
two successive edges, and only while it is waiting for its own request. A
fabric reset clears an acknowledge of 11 in one step, and because the two
bits may be cleared on either side of a pixel edge, the synchronized code
can read 01 or 10 for one cycle on its way to 00. The second edge keeps
that value from answering a waiting request, so a fabric reset cannot
answer one. It applies the new configuration from the next frame
boundary on, so a frame never mixes two configurations. A snapshot that has
not completed when the next frame's row 0 starts to be judged leaves the
previous configuration in force for that frame.

The status bank is loaded once for each frame, together with the first
request after the frame has left the pipeline, and only while no frame
whose input has ended is still in it. It takes the frame count, volume,
threshold and pulse ID of that frame, the framing count, announcement count
and last announced ID captured at its input end, and the packer's counters
as they stand, which by then include the frame's dropped and omitted
records. It is cleared by the pixel-domain reset. A 6-bit count of frames
in the pipeline decides when the bank is loaded, so that a burst of aborted
frames is reported once, after its last frame. A frame is held by at most
the threshold stage's queue (3 frames), the judging and volume stages (one
frame a cycle over about 12 stages) and the record and dealt queues (about
6 frames), so the count stays below 25. The testbenches' bursts of up to 40
aborted frames kept at most 10 in the pipeline.

After a fabric reset the fabric side serves the last request once more,
and a pixel reset can make it serve one exchange that was not requested.
Such an exchange only reloads the holding bank and the status registers,
and the pixel side ignores an acknowledge that it did not wait for. It can
sample the status bank while a pixel reset clears it, so the status
registers are settled only once the exchange requested at reset exit has
completed, within 20 fabric cycles of the end of the pixel reset.

5.9 Trim bus
------------

``trim_in`` is registered near the south edge and again near the north edge,
and drives ``trim_out`` two cycles later. Both stages are reset to 0 by
``rst_pix_n`` and join the scan chains. The bus has no other function in the
block.

6 Register map
==============

The registers are listed below. Addresses are byte addresses on
``ahb_haddr``. Configuration registers are read and write, status registers
read only.

.. table:: Register map

   =======  ==================  ====  ========  ==================================================
   Address  Name                Bits  Reset     Function
   =======  ==================  ====  ========  ==================================================
   0x000    ``ID``              31:0  5A5C0001  Block identifier
   0x004    ``CTRL``            0     0         ``LOOP_EN``, occupancy loop enable
   0x008    ``THR_GLOBAL``      15:0  0x0200    Threshold with the loop disabled, signed
   0x00C    ``THR_STEP``        15:0  0x0010    Loop step, unsigned
   0x010    ``THR_MIN``         15:0  0x0040    Lower clamp, signed
   0x014    ``THR_MAX``         15:0  0x4000    Upper clamp, signed
   0x018    ``LINK_BUDGET``     15:0  0x3E80    Volume above which the threshold rises
   0x01C    ``LOW_WATER``       15:0  0x1F40    Volume below which the threshold falls
   0x040    ``REGION_OFFSET``   15:0  0         24 registers at 0x040 + 4k, signed
   0x100    ``STAT_FRAMES``     15:0  0         Frames completed or aborted
   0x104    ``STAT_VOLUME``     16:0  0         Volume V of the last frame
   0x108    ``STAT_THRESHOLD``  15:0  0         Threshold of the last frame
   0x10C    ``STAT_DROPPED``    15:0  0         Dropped run records, saturating
   0x110    ``STAT_ABANDONED``  15:0  0         Abandoned trailers, saturating
   0x114    ``STAT_FRAMING``    15:0  0         Framing errors, saturating
   0x118    ``STAT_OMITTED``    15:0  0         Omitted start records and trailers, saturating
   0x11C    ``STAT_PULSE``      31:0  0         31:16 last ``pt_pulse_id``, 15:0 pulse ID of the last frame
   0x120    ``STAT_ANNOUNCED``  15:0  0         ``pt_valid`` announcements, wrapping
   =======  ==================  ====  ========  ==================================================

Unused bits read 0. Status registers show the status bank of the most recent
exchange, which describes the last frame that ended before that exchange's
request. A pixel-domain reset clears the status bank, so the status
registers read 0 after the next exchange.

7 Memories
==========

Every macro is a two-port IHP macro with port A for writes and port B for
reads, both on ``clk_pix``. ``A_DLY`` and ``B_DLY`` are tied to 1 and the
BIST inputs to 0. Read data appears after the clock edge that takes the read
and is captured at the next edge.

.. table:: Macros

   ==============  ===================================  =====  ==============================
   Group           Macro                                Count  Organization
   ==============  ===================================  =====  ==============================
   Line buffer 1   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4      128 bits, 8 row slots of 32 words
   Line buffer 2   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  4      128 bits, 8 row slots of 32 words
   Run buffer      ``RM_IHPSG13_2P_512x32_c2_bm_bist``  4      512 lines of 128 bits, 4 regions
   Index tables    ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      one 192-entry table per frame
   ==============  ===================================  =====  ==============================

The kit's simulation model hides a read and a write of one address in one
cycle, so each wrapper asserts that this never happens.

The macro instances are named as below, so that the floorplan finds them by
name.

.. table:: Macro instances

   ====================================================  ==============
   Instance                                              Group
   ====================================================  ==============
   ``u_threshold/u_lb1_0/u_mem`` to ``u_lb1_3/u_mem``    Line buffer 1
   ``u_threshold/u_lb2_0/u_mem`` to ``u_lb2_3/u_mem``    Line buffer 2
   ``u_packer/u_rb_0/u_mem`` to ``u_rb_3/u_mem``         Run buffer
   ``u_index_builder/u_idx_0/u_mem``, ``u_idx_1/u_mem``  Index tables
   ====================================================  ==============

Macro k of a 128-bit group holds bits 32k+31 to 32k, that is pixels or words
2k and 2k+1.

8 Unit interfaces
=================

8.1 Judged stream
-----------------

The threshold stage passes judged rows to the run builder as a stream of
items, at most one per cycle, with no backpressure. The signals are listed
below.

.. table:: Judged stream

   =================  =====  =============================================================
   Signal             Width  Meaning
   =================  =====  =============================================================
   ``jd_valid``       1      an item in this cycle
   ``jd_sof``         1      the item opens frame ``jd_frame``
   ``jd_frame``       16     frame number, with ``jd_sof``
   ``jd_pulse_id``    16     pulse ID of the frame, with ``jd_sof``
   ``jd_threshold``   16     threshold of the frame, with ``jd_sof``
   ``jd_word_valid``  1      the item carries a judged word
   ``jd_row``         8      row of the word
   ``jd_word``        5      word index in the row, 0 to 23
   ``jd_keep``        8      keep mask, bit k for pixel k of the word
   ``jd_data``        128    pixel values of the word
   ``jd_eof``         1      the item closes the frame
   ``jd_abort``       1      with ``jd_eof``, the frame was aborted
   =================  =====  =============================================================

Within a frame the items come in this order: one item with ``jd_sof``,
judged words in row and column order, and one item with ``jd_eof``. An item
may combine ``jd_sof`` or ``jd_eof`` with a word. ``jd_sof`` of the next
frame never comes before ``jd_eof`` of the previous one. Word 23 of a row
ends the row. With ``jd_abort`` the row in progress, if any, has ended
early and gets no index entry.

8.2 Counters to the status bank
-------------------------------

The run builder, index builder and packer report their events to the status
bank as 16-bit saturating counts, cleared by the pixel-domain reset:
``cnt_dropped`` (records dropped by the run builder or the dealer),
``cnt_omitted`` (frame start records and trailers omitted) and
``cnt_abandoned`` (abandoned trailers).

8.3 Wrappers
------------

The SRAM wrappers have one write port and one read port on one clock:
``clk``, ``wr_en``, ``wr_addr``, ``wr_data``, ``wr_mask`` (bit mask, 1
writes the bit), ``rd_en``, ``rd_addr`` and ``rd_data``. ``rd_data`` holds
the data of the last read. The clock gate wrapper has ``clk``, ``enable``,
``test_enable`` and ``gclk``, and holds one ``sg13g2_slgcp_1``. The
synchronizer wrapper has ``clk``, ``rst_n``, ``d`` and ``q``, two flip-flops
reset to 0.

9 Sizes of the run builder
==========================

The word ring holds 128 words, the record queue holds 32 items and the
frame start queue holds 5 entries. The ring and the queue are set by the
record-rate model (``model/record_rate.py``), which follows the run builder
and the dealer at their built rates and registers, and by the frame-boundary
cases of section 9.1. A judged word enters every cycle, and a record takes
two header words and its values in the ring. The header is written when the
record closes, so the ring must hold the whole open record (up to 34 words)
while the closed records before it wait for the copy engine. The dealer
takes one queue item per cycle. An item pushed in one cycle reaches the
dealer in the next cycle at the earliest and counts against the queue until
then, and a record's first words leave the ring four cycles after it
closes. The dealer holds a run record, a frame start or a trailer while
three dealt items wait. The copy engine moves at most eight words of one
record per cycle, so a record of n words leaves the ring after ceil(n / 8)
cycles, five for a record of 32 values, and it spends four cycles on a
frame's start records and one on a trailer header. Within one judged word,
records are admitted in column order, and the first record that finds no
room is dropped together with every later record of that word.

Items reach the queue at fixed distances from the port words that complete
them, as listed below. A record closes when the judged word and its
lookahead word show the run's end, so a run that ends on a word's last
pixel closes with the next word. Edges are counted from the edge that
accepts the completing word at the ports, with words back to back.

.. table:: Queue push of each item

   ====================================  ======================================  =====
   Item                                  Completing port word                    Edge
   ====================================  ======================================  =====
   Record closing in word i < 23, row r  Word i + 1 of row r + 1                 9
   Record closing in word 23, row r      Word 23 of row r + 1                    10
   End-of-row mark of row r < 191        Word 23 of row r + 1                    10
   Record of row 191 closing in word i   The frame's last word                   11 + i
   End-of-row mark of row 191, trailer   The frame's last word                   34
   Frame start item                      Word 1 of row 1 (34 after ``px_sof``)   9
   ====================================  ======================================  =====

With ``--trace`` the model prints for one frame, cycle by cycle, the ring
words and queue items, the run records and end-of-row marks held, the
records admitted, queued and dropped and the words copied. The frame has
hits in a range of rows or from a hit map. The format is that of a probe of
the RTL (``tb/zsc_trace_tb.sv``) that prints the same from the run builder
and the dealer, and ``make model-trace`` compares the two. They agree in
every cycle on rows 91 to 98 and 188 to 191 fully kept, on the
scattered-hit frames of seeds 0, 1, 2, 18 and 20 and on the band of 160
columns.

The model gives the records dropped in one frame for the chosen sizes and
their neighbors, as listed below. It assumes that the lanes keep up, so
that the dealer accepts every record. The sizes are ring words and queue
items, 128/9 with the count of release 3.1, and 128/20 and 128/32 with the
level of section 5.3, whose record rooms are 9 and 21.

.. table:: Dropped records per frame against ring words and queue items

   ========================================  ======  =====  =====  =====  =====  =====  ======  ======
   Pattern                                   Volume  64/8   128/4  128/8  256/8  128/9  128/20  128/32
   ========================================  ======  =====  =====  =====  =====  =====  ======  ======
   Clusters at the link budget (3 seeds)     15,917  0      258    0      0      0      0       0
   Scattered hits at the link budget         15,412  1      1,151  1      1      0      0       0
   Solid blobs under the link budget         15,345  25     83     0      0      0      0       0
   Long runs of 96 pixels                    1,055   9      9      0      0      0      0       0
   Runs every four columns, 11 rows          3,026   234    397    234    234    223    190     58
   Runs every four columns, all rows         46,466  4,799  7,008  4,799  4,799  4,798  4,795   4,783
   Fully kept rows, 11 rows                  2,630   33     0      0      0      0      0       0
   Band of 160 kept columns, rows 90 to 99   2,086   20     1      1      0      1      1       1
   Fully kept rows 90 to 99                  2,426   30     10     10     6      10     10      10
   Fully kept rows 187 to 191                1,406   15     4      4      0      4      4       4
   Fully kept rows, all rows                 39,554  576    229    229    225    229    229     229
   ========================================  ======  =====  =====  =====  =====  =====  ======  ======

Volume is in words, trailer included. A row with several seeds gives the
largest figure of its three seeds in each column and the volume of its
largest frame. The rows named "11 rows" are rows 0 to 190 in steps of 19,
each with empty rows around it. Those named by their rows are kept from
hits in all but their first and last row, as a testbench makes them, the
band from hits in columns 1 to 158.

No record is dropped while two conditions hold, each item counted in the
cycle in which the table above pushes it. First, over every window of 48
cycles (two rows), the stream needs at most 48 queue items and at most 48
copy-engine cycles. A run record of n words counts one item and
ceil(n / 8) copy cycles, an end-of-row mark one item, a frame start item
one item and four copy cycles, and a trailer one item and one copy cycle,
so each frame of a flush burst counts two items and five copy cycles.
Second, in any k >= 2 consecutive cycles, the run records and end-of-row
marks pushed in the first k - 1 cycles, with the run records that close in
the last, number at most k + 7 (k + 6 when the last cycle pushes a frame
start item), and the items of every kind pushed in the first k - 1 cycles,
with those records, number at most k + 15. A dealer that takes an item in
every cycle takes k - 2 of the items pushed in the first k - 1 cycles
before the last cycle starts, which leaves at most 9 run records and
end-of-row marks and 17 items held. The dealer is slower while the copy
engine writes a frame's start records (four cycles for one item) or a run
record of more than eight words, and each frame start item or trailer that
it takes ahead of the records is a cycle not spent on them. From the second
condition alone, the records held therefore reach 9 + 4S + T, with S frame
start items and T trailers ahead of them, 29 after a flush burst with three
held frames, and the items 17 + 3S, also 29. The level of section 5.3
keeps 29 items, which this bound meets, and 21 run records and end-of-row
marks, which rests on the first condition as well: the burst's 20 copy
cycles leave 28 of the window for records, and the next frame's records
reach the queue only with its row 1. In the frame-boundary cases of
section 9.1, which bring records as fast as the second condition allows,
the record count reached at most 15 inside the envelope.

Every clustered, scattered and blob frame at the link budget of seeds 0 to
39 meets both conditions, and the model and the RTL (``make
sim-record-envelope`` and ``sim-record-envelope-further``) drop no record
of them, as listed below. Occupancy counts the queue's items at the start
of a cycle, and the last column the run records and end-of-row marks.

.. table:: Record queue on frames at the link budget

   ===================  ==========  =======  ==================  ==================
   Frames               Records     Dropped  Highest occupancy   Highest records
   ===================  ==========  =======  ==================  ==================
   Clustered, 0 to 19   25,891      0        4 of 32             4 of 21
   Scattered, 0 to 19   52,682      0        5 of 32             5 of 21
   Blob, 0 to 19        14,783      0        3 of 32             3 of 21
   Clustered, 20 to 39  25,801      0        4 of 32             4 of 21
   Scattered, 20 to 39  52,902      0        6 of 32             6 of 21
   Blob, 20 to 39       14,938      0        4 of 32             3 of 21
   ===================  ==========  =======  ==================  ==================

Other patterns break the first condition and drop records with any ring and
queue size. They are the rate limits of the design:

- Runs every four columns (three kept pixels and one gap) give two records
  per judged word, against one item per cycle at the dealer. About half of
  the records of each such row are dropped.
- Fully kept rows give six records of 34 words, 30 copy cycles in a row of
  24 cycles (8.5 ring words per cycle against 6.8 that the copy engine
  moves), so that records are dropped while such rows follow each other:
  the first in the second such row, and then about one a row. Five such
  rows at a frame's end drop 4 of their 30 records
  (``fault_8_late_drops_status``), the same as in mid-frame.
- A band of 160 kept columns gives five records of 34 words, 25 copy cycles
  a row, at 7.1 ring words per cycle. A ring of 128 words takes that for
  seven rows, and the band of ten rows drops one record in its eighth. A
  larger ring only delays the drops.

Every dropped record is counted in ``STAT_DROPPED`` and marked by the drop
bit of its row's index entry.

9.1 Frame boundaries
--------------------

A frame aborted in row 0 costs the judge slot one cycle, but the copy engine
four cycles for its frame start records and one for its trailer, and two
record queue items, which it pushes in one cycle. Outside a flush pass such
frames reach the run builder one per cycle at most, and the next frame that
reaches row 1 follows the last of them by at least 24 cycles, the length of
its own row 0.

The largest burst comes from a flush pass. Frames aborted in row 0 in the
24 cycles after a complete frame's last word wait in the threshold stage's
queue, which holds three, and are released back to back when the flush
ends, in the cycles just before the next frame's start, while the copy
engine may still be sending the complete frame's last records and trailer.
The next frame's row 0 records then queue behind up to 20 copy cycles of
frame start records and trailers: the complete frame's trailer, three held
frames' start records and trailers, and the next frame's start records. A
fourth frame aborted in one flush is counted as lost.

The queue's sizes come from this case. Run records and end-of-row marks
are limited by their own count, so the burst's items never take their
room, and frame start items need only free slots, which the cap of the
record count keeps them from being refused for. With 21 run records and
end-of-row marks at most, a frame's last word leaves at most 23 items. The
three frames of a burst (two items each) bring them to 29, which the next
frame's start may still find, and that start to 30 of the 32 slots, with
no item taken by the dealer meanwhile. While the copy engine writes the
burst's start records and trailers, up to 20 cycles, the dealer takes none
of the next frame's records, which close meanwhile as its row 1 arrives,
and the record room of 21 holds them.

Two testbenches run the frame boundaries. ``fault_9_flush_burst_sweep``
runs 640 cases: a complete frame whose last rows hold no hit, four
records, one record every two words, one record a word, runs every four
columns, fully kept rows, or runs of seven pixels with one-pixel gaps (at
two column offsets, in two or five rows), then a burst of 0 to 3 frames
aborted in row 0, 0 to 20 idle cycles and a next frame with one hit or
with one record every two words in rows 0 and 1. No frame is omitted, and
no record is dropped unless the last rows lie beyond the rate limits,
where the next frame's row 0 shares their window.
``fault_11_held_frames_drop_records`` runs 546 cases: a complete frame
with no hit, 0 to 3 held frames, 0 to 2 idle cycles and a next frame with
n records in each of rows 0 and 1, for every n that the first condition
allows (2n at most 43 less 5 for each held frame). The records hold three
or six values, one a word, or three values two a word in the first seven
words and one a word after them, which brings them to the queue as fast as
the second condition allows. No record is dropped. The sizes below were
compared on the same cases, with the level's two bases moved accordingly.

.. table:: Record queue sizes on the frame-boundary cases

   ============  =====  ==============================  ===================================
   Record room   Items  ``fault_9_flush_burst_sweep``   ``fault_11_held_frames_drop_records``
   ============  =====  ==============================  ===================================
   9             20     passes                          139 of 546 cases drop records
   13            24     passes                          18 of 546 cases drop records
   17            28     passes                          passes
   19            30     passes                          passes
   21 (chosen)   32     passes                          passes
   ============  =====  ==============================  ===================================

A record room of 17 passes these cases, in which the record count reached
at most 15. The chosen room of 21 leaves a margin over them, and the
items' bases keep the next frame's start slot for any rows of the frame
before.

Frames aborted in row 0 outside a flush pass push their items while no
record of the next frame is pushed, since its first records come with its
row 1. ``fault_11_aborts_outside_flush`` runs bursts of 1 to 8 such frames,
one a cycle, before a next frame of the same three patterns, in 202 cases,
and no record is dropped. A burst of five or more takes the four entries of
the frame start queue that aborted frames may use, so its fifth frame and
those after it are omitted whole unless the copy engine has freed an entry,
as section 5.3 states. Behind rows beyond the rate limits, whose records
fill the record room ahead of the aborted frames' start items, the next
frame still finds the last entry
(``fault_11_backlog_omits_next_frame`` and
``fault_11_flush_abort_omits_next_frame``).

The synthesis of the patched RTL at 7.69 ns has 50,969 cells and 2,478,169
um2, macros included.

10 Floorplan and clocking
=========================

10.1 Outline and macro columns
------------------------------

The block follows its data flow from west to east in three macro columns,
as listed below. Every macro has its pins on one long edge, so macros are
placed R0 or MX in facing pairs that share a logic channel, and every
channel opens end-on into a macro-free vertical band. Over a macro only
Metal5 is free, so no signal crosses a macro from north to south, and the
bands carry all north to south traffic.

.. table:: Floorplan of the base revision (die 2,963.52 x 1,350 um)

   ===================  ==========================================  ==========
   Region               Contents                                    Width (um)
   ===================  ==========================================  ==========
   West strip           pixel pin escape                            49.92
   West column          line buffer 1 and index tables, 3 pairs     702.83
   Threshold band       threshold stage                             270.13
   Middle column        line buffer 2, two pairs                    702.83
   Trim band            trim bus, both register stages              130.45
   East column          run buffer, two facing pairs                685.49
   Packer band          dealer, lane readers, lane FIFOs, ports     401.71
   ===================  ==========================================  ==========

Channels between facing pins are 80 um for the line buffers, 100 um for the
index tables and 125 um for the run buffer, and back-to-back macros keep
20 um (their two halos). Each column is stacked from the north edge of the
core. Line buffer 2 alone fills the middle column to about half the core's
height, so the free area under it, about 700 x 590 um, lies between the
threshold band and the run buffer's south channel and holds the run
builder, with the register bank at its south edge beside the AHB pins. The
index tables sit under line buffer 1, where their entries arrive at the row
rate and the trailer reads them at one entry per cycle. The trim band is
kept at 20% cell density except for 150 um at each end, where the two trim
register stages sit by the south and north pins, and the ends of every
channel are kept at 30% over 60 um, where the channel's signals turn. The
east ends of the run buffer channels, which open into the packer band, are
kept at 50% over 40 um, and a strip 10 um wide beyond the run buffer
column's east halo is kept free of cells, because the channels' signals and
the clock trunks turn there (run 006).

The index tables first formed a third pair in the middle column, under line
buffer 2. The run builder then had no room between the threshold band and
the run buffer, and its word ring was spread over 1.7 by 1.2 mm south and
east of the middle column. The ring's 16 to 1 read window then crossed up to
2 mm to the packer, 2.47 ns over the period at placement (run 005).

10.2 Pins
---------

The pixel stream is spread along the west edge and the lanes along the east
edge, lane 0 to the south. On the south edge lie, from west to east, the
pulse timing, clocks, resets and scan, the AHB-Lite port under the register
bank, and ``trim_in`` in the trim band; ``trim_out`` leaves the north edge
at the same x. No north or south pin lies in the eastern 250 um of those
edges. Pins use Metal2 to Metal5.

10.3 Power grid
---------------

The grid uses Metal1 followpins and vertical TopMetal1 straps 2.2 um wide at
a 60 um pitch, which carry the block's supply pins (``VDD``, ``VSS``).
Horizontal Metal5 straps 2.0 um wide at a 25.2 um pitch lie over each macro,
cross its vertical Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
join the TopMetal1 straps. Metal5 carries no strap over the cells, because
Metal5 and the Metal1 rails both run east to west, and it stays free for
signals there. TopMetal2 belongs to the chip. Signals use Metal1 to Metal5.

10.4 Clocking
-------------

``clk_pix`` clocks every unit but the register bank and the fabric side of
the configuration crossing, which ``clk_ahb`` clocks. 103 clock gates
(``sg13g2_slgcp_1`` behind ``zsc_clock_gate``) gate the register bank by
write enable, each lane FIFO entry by its write enable and the wide
pipeline stages by their valid, all with their test enable on ``scan_en``.
At the slow corner the macros' clock pins must not receive the clock later
than the capture registers of their read data, because the read path leaves
no room for skew there (section 11). At the fast corner the read path has
several nanoseconds to spare, and a late macro clock only eases hold at the
capture registers. The clock tree stage moves a late macro's clock pins up
its branch and fails if one still trails its capture registers.

Leaf clusters of the trees hold at most eight sinks within 60 um, and the
tree aims at 0.2 ns of slew at the register clock pins at the slow corner,
which keeps the typical corner's clock-pin slew well under its 150 ps.

Each reset reaches its registers from the port's input buffer through a
balanced buffer tree, built at placement by the clock tree builder on the
reset net, so that recovery at the slow corner and removal at the fast
corner see arrivals about as even as the clock's. ``rst_pix_n`` resets
2,807 registers and ``rst_ahb_n`` 690. Each tree is built on the net below
the port's input buffer once its repair buffers are removed, so it drives
the registers on that net and the inverters in front of the rest.

10.5 Scan chains
----------------

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq``), with its test
enable on ``scan_en``. After placement the flip-flops of the design, the
spare flip-flops of section 10.7 aside, are stitched into eight chains by
location, in vertical stripes 40 um wide walked north and south in
turn from west to east, and each clock's stripes are cut into chains of equal
length, as listed below (chain 3 holds one flip-flop fewer). Both stages of
a synchronizer lie next to each other in a chain, first stage first, and
never at a chain end. The stitch stage finds the four synchronizers by
their names, fails unless it finds exactly four pairs, and checks the
chains again after repair. ``scan_en`` reaches
the flip-flops through a buffer tree of fanout 8 at most.

.. table:: Scan chains

   ======  =========  ======  ===================
   Chains  Clock      Length  Ports
   ======  =========  ======  ===================
   0 to 6  clk_pix    1,394   ``scan_in[k]``, ``scan_out[k]``
   7       clk_ahb    1,174   ``scan_in[7]``, ``scan_out[7]``
   ======  =========  ======  ===================

10.6 Strip revision
-------------------

The strip revision gives the link block a full-height strip along the east
edge and keeps the base revision's netlist, scan chains and pins. It starts
from the base revision's final layout. Wires, grid, fill and decap are
removed, the outline is cut back by the strip, and the lane pins move onto
the new east edge at their old heights. Every north, south and west pin
stays where it is, and no north or south pin lies in the eastern 250 um of
either outline.

No macro column moves. The trim pins fix the trim band, and the run buffer
column stands against it with its pin channels open east, so the strip is
taken from the packer band alone, which keeps 202 um of its 402 um. The
packer's cells then fill the packer band, the east ends of the run buffer
channels and the free area under the run buffer column, which the base
revision leaves thinly used. The lane output registers stay in the packer
band by the lane pins. Placement starts from the base revision's places,
but it spreads the cells again over the smaller outline, so most registers
move far from their base places, and the clock trees are built again for
the new places. Cells may be resized or buffered, and the logic
stays as signed off.

10.7 Spare cells
----------------

Both revisions carry a field of spare cells, so that a logic fix found
after the base layers are fixed can be made in the metal and via layers
alone. The cells stand in 175 clusters over the standard-cell rows. Every
cluster holds the ten gates listed below. The 81 dense clusters, sited
where late fixes are most likely, also hold a second set of the four most
used gates and two scan flip-flops. The mix is taken from the gates that
feed the packer's, run builder's and register bank's registers
(section 11.7).

.. table:: Cells of a spare cluster

   ======  ====================  ========  ===============================================
   Name    Cell                  Clusters  Use
   ======  ====================  ========  ===============================================
   aoi22   ``sg13g2_a22oi_1``    every     2:1 select with an inverter, the most used gate
   inv4    ``sg13g2_inv_4``      every     inversion, driving a long wire
   inv2    ``sg13g2_inv_2``      every     inversion
   oai21   ``sg13g2_o21ai_1``    every     OR-AND-invert
   nand2   ``sg13g2_nand2_2``    every     two-input NAND
   nor2    ``sg13g2_nor2_2``     every     two-input NOR
   aoi21   ``sg13g2_a21oi_2``    every     AND-OR-invert
   xor2    ``sg13g2_xor2_1``     every     compare and parity bits
   mux2    ``sg13g2_mux2_2``     every     2:1 multiplexer
   buf4    ``sg13g2_buf_4``      every     a buffer for a long or loaded net
   aoi22x  ``sg13g2_a22oi_1``    dense     second AOI22
   inv4x   ``sg13g2_inv_4``      dense     second inverter
   oai21x  ``sg13g2_o21ai_1``    dense     second OAI21
   nand2x  ``sg13g2_nand2_2``    dense     second NAND
   flop1   ``sg13g2_sdfrbpq_1``  dense     an added register, as the design's own
   flop2   ``sg13g2_sdfrbpq_2``  dense     an added register with a larger load
   ======  ====================  ========  ===============================================

Every input of a spare cell is tied low by a tie cell of its own cluster,
each tie cell driving at most eight pins, and every output is left open. A
spare flip-flop has its clock, reset, data, scan data and scan enable tied
low, so it sits in reset, no clock tree reaches it and it is in no scan
chain. Spare gates, tie cells and tie nets carry dont_touch, so that repair
neither removes nor sizes them. Spare flip-flops carry none, because the
clock tree builder stops at a flip-flop that does. A spare is named
``spare_cNNN_NAME`` after its cluster and the names above, and its tie
cells ``spare_cNNN_tieK``.

A fix that adds a register connects the spare flip-flop's clock to a leaf
net of its domain's clock tree with fewer than eight loads, on the same
clock gate as the registers that it works with, or on none. Its reset pin
goes to a leaf of the domain's reset tree with fewer than eight loads, or
to a tie-high cell where the registers beside it have no reset. It joins a
scan chain by taking one hop of the chain: the previous flip-flop's output
drives its scan data, and its output drives the next flip-flop's scan
data, so that chain grows by one. Its scan enable goes to a ``scan_en``
buffer with fewer than eight loads. The chain table of section 10.5 and the
scan shift test then follow the changed netlist.

The spare stage runs after global placement. It picks the cluster sites
from the registers' places, as section 11.7 describes, on the rows outside
macro halos and outside every placement blockage (the channel ends, the
cell-free strip beside the run buffer column and the thinned trim band).
A cluster's cells are laid out in rows about 20 um long around its site and
held there, and the design's own cells are legalized around them. Spare
flip-flops are left out of scan stitching by name. The strip revision
re-places the base revision's cells in its smaller outline, and its
registers move far, so its placement stage sites the same 175 clusters
again by the same cover on the new places, each cluster whole with its
cells and names. Each revision's final layout is held to the reaches of
section 11.7 by ``make check-spares``, which also writes the spare map
(cluster, cell, type and place of every spare), a view of ``make views``.

A fix is made on each revision's final layout, with each revision's own
spares, as a metal-only ECO stage (``make metal-eco``) under a sign-off
configuration of its own with a ``[frozen]`` table that keeps the base
layers. Both revisions' changed netlists are proved equal to the changed
RTL and to each other, as the two revisions are now.

10.8 Metal-only change of release 1.2
-------------------------------------

Release 1.2 corrects the clamp with crossed limits (section 5.6) on the
layouts of release 1.1. In the RTL the candidate takes ``THR_MAX`` when the
stepped result lies above ``THR_MAX``, or below ``THR_MIN`` while
``THR_MIN`` is above ``THR_MAX``. The equivalence check of release 1.1's
netlist against the changed RTL's netlist differs at the next state of the
16 candidate registers and nowhere else, so the fix is that select alone.

In spare gates, the compare of the two limits ripples from bit 0. An even
bit takes an XOR of the two bits and a multiplexer that passes ``THR_MIN``'s
bit where they differ and the lower bits' result where they agree. An odd
bit takes the majority of ``THR_MIN``'s bit, the inverted ``THR_MAX`` bit
and the lower bits' result, as a NAND, an OAI21 and an AOI21 or AOI22 used
as a NAND, with an inverter, so that a cluster holds two bits and a dense
cluster three. The sign bit takes the majority the other way round. Bits 6
of ``THR_MIN`` and 14 of ``THR_MAX`` reset to 1, and their registers hold
them inverted, so bit 6 takes one more inverter and bit 14 an XOR with the
inverted bit and swapped multiplexer inputs.

The upper byte is rippled twice in parallel, once as if the lower byte of
``THR_MIN`` were at or below that of ``THR_MAX`` and once as if it were
above, and the lower byte's result picks one of the two with a
multiplexer. Each bit's difference, inverter and first NAND serve both
ripples, and bit 8 starts them with a NOR and a NAND. An AOI21 and an
inverter form the new select from ``below_min``, the compare and
``above_max``, and take the functional loads of ``above_max``. Its scan
output stays on its chain. The fix takes 64 gates and no flip-flop.

A single ripple over all 16 bits took 51 gates and was tried first. Its
path from the limit registers to the candidate registers took about 7.5 ns
at the slow corner in the base revision and missed setup by 0.54 ns in the
strip revision, whose spares lie farther from the loop (run 011). The
limits change only at a frame start, many cycles before the loop steps,
but the path is timed as a single cycle with no exception, so the upper
byte's two ripples shorten it by eight stages for 13 more gates.

11 Sizes and margins
====================

11.1 Outline and utilization
----------------------------

Utilization is standard-cell area over the core area that macros and their
10 um halos leave free, at the start of placement, as the floorplan check
measures it. The macros cover 1.565 mm2 (ten of 702.83 x 136.97 um, four of
685.49 x 219.77 um). The synthesized block with scan flip-flops has
0.994 mm2 of cells, against about 0.60 mm2 planned, so the outline follows
the measured area rather than the planned 2,640 x 1,175 um. In cells, the
netlist of release 3.0 has 45,384 against the planned 31,000, 46% over
(sign-off's count, run 013).

Halos are clipped to the core, since a halo outside it blocks nothing. A
die of 3,000 x 1,350 um left 2.163 mm2 free, 46.0% utilization. At 47% the
cells need 2.115 mm2, so the free area shrinks by 0.048 mm2. The macro
columns, channels and bands stay as they are, so the width comes off the
packer band, 36.48 um over the core's 1,326.78 um height, rounded to whole
sites. The base revision's outline is listed below.

Release 2.0's netlist starts placement with 0.996 mm2 of cells, 47.1% of
the same free area (run 012), and release 3.0's, synthesized at 7.69 ns,
with 0.997 mm2, also 47.1% (run 013). Both still round to 47%, so the
outline, floorplan, macro places and pins of both revisions are kept.

.. table:: Outline of the base revision

   ======================  ==================
   Figure                  Value
   ======================  ==================
   Die                     2,963.52 x 1,350 um
   Die area                4.001 mm2
   Core                    2,943.36 x 1,326.78 um
   Free area               2.115 mm2
   Utilization at start    47.0%
   Aspect ratio            2.2 to 1
   ======================  ==================

11.2 SRAM read capture
----------------------

The kit's slow-corner Liberty gives a read access of 6.56 to 6.86 ns for the
512 x 32 macros and 5.25 to 5.57 ns for the 256 x 32 macros, over their load
range. With 5% derate this is about 7.2 and 5.8 ns. Of the 8.33 ns period,
0.25 ns of uncertainty and about 0.3 ns of setup leave 7.78 ns, so the run
buffer's read data has about 0.6 ns for the wire and the skew between the
macro clock and the capture clock, and the line buffers about 2.0 ns. Every
read bit is therefore captured in a register with no logic in front,
placed in the macro's channel, and the capture clock must not lead the
macro clock.

11.3 Dealer loop
----------------

The dealer's loop holds the argmin of four 11-bit backlogs, the add of a
9-bit length and the subtract of the registered drains in one cycle,
because the next record's choice depends on the result. After 0.25 ns of
uncertainty and 5% derate the loop has about 7.6 ns. The argmin is one-hot
from the six pairwise compares, and both backlog sums are formed in
parallel, so the loop holds no other logic.

The occupancy loop's step (section 5.6) is the other path that a rule
keeps in one cycle. From the registered volume and configuration it takes
a 17-bit compare, an 18-bit add or subtract, two 18-bit compares and a
select into the threshold register. It is timed as a single cycle, with no
exception.

11.4 Lane path
--------------

From a lane reader's read slot to the first fetched word on ``ln_data`` the
path takes 5 cycles: the read address is registered in the slot's cycle,
the macro reads at the next edge, the data is captured at the edge after,
the alignment crossbar writes the lane FIFO in the following cycle, and the
lane output register takes the word one cycle later. The limit is 7 cycles,
checked by an assertion in the packer. Every lane has one read slot in four
cycles and a fetch takes up to eight words, so every lane FIFO depth from 8
to 24 carries one word per cycle per lane; the packer unit test measures
this at depths 8, 16 and 24.

11.5 Decoupling
---------------

At the workload's 108.5 mW (run 004) and 1.2 V the block switches about
630 pF in each 8.33 ns cycle (P / V\ :sup:`2` / f). Decap cells of that total
capacitance are placed before detailed routing, first where the placed
grid's static drop is highest, and the rest of the free row space gets fill.
The kit's ``sg13g2_decap_8`` and ``sg13g2_decap_4`` give 35.5 fF and
17.9 fF at 1.2 V and 25 C, from a small-signal simulation of their
transistor netlists with the kit's typical models (``scripts/decap_cap.sp``),
so 630 pF takes about 17,700 of the larger cell, 0.23 mm2 or about a quarter
of the free row space after placement. In release 3.1's strip revision the
repair of the routed change took out decap cells where their rows had no
room for its buffers, which leaves 571.2 pF (run 014), and the base keeps
629.9 pF.

11.6 Strip outline
------------------

The strip takes one eighth of the base revision's free area, the core less
the macros and their 10 um halos clipped to the core, measured on the base
revision's final layout by the strip stage. That area is 2.115 mm2, so the
strip takes 0.264 mm2 of it, which over the core's 1,326.78 um height is
199.68 um once rounded up to whole sites. The strip revision's outline is
listed below, with the utilization that the floorplan check measures for
the cells of the base revision's start of placement.

.. table:: Outline of the strip revision

   ======================  ==================
   Figure                  Value
   ======================  ==================
   Strip                   199.68 x 1,350 um
   Die                     2,763.84 x 1,350 um
   Die area                3.731 mm2
   Core                    2,743.68 x 1,326.78 um
   Free area               1.850 mm2
   Utilization at start    53.7%
   Aspect ratio            2.0 to 1
   ======================  ==================

11.7 Spare field
----------------

The gates that feed the registers of the packer, the run builder and the
register bank, counted by function in the flattened netlist before
placement (``make spare-mix``), are listed below. Every cluster takes the
five most used functions, and adds the functions that a fix most often
needs besides: an AND-OR-invert of drive 2, a 2:1 multiplexer, an XOR and a
buffer. A dense cluster adds a second AOI22, inverter, OAI21 and NAND, which
together make up 71% of these gates. The gates are of drive 2 or 4 where
the kit offers it, so that they drive a few hundred micrometres of wire.
The AOI22, the OAI21 and the XOR exist only at drive 1.

.. table:: Gates feeding the three units' registers

   ========  =====  =====  =========  ===========  ==========
   Function  Gates  Share  Packer     Run builder  Registers
   ========  =====  =====  =========  ===========  ==========
   a22oi     7,517  26.9%  3,929      3,328        260
   inv       4,496  16.1%  2,509      1,860        127
   o21ai     4,164  14.9%  1,175      2,968        21
   nand2     3,729  13.4%  997        2,684        48
   nor2      1,746  6.3%   1,101      584          61
   a221oi    1,101  3.9%   794        271          36
   or2       718    2.6%   426        275          17
   a21oi     701    2.5%   403        273          25
   xnor2     440    1.6%   315        115          10
   xor2      326    1.2%   234        91           1
   ========  =====  =====  =========  ===========  ==========

A fix puts a spare gate into a path between registers, so the net that
fed the path now also runs to the spare, and the spare's output runs back.
The delay that this adds was timed at the slow corner for each spare type,
with the spare fed by an AOI22 (the design's most used gate, and a weak
driver), loaded by another, and with 17.3 fF of wire (100 um at
0.173 fF/um) on each of the two nets, or 24.4 fF for the 141 um that a
route takes to a spare 100 um away on a diagonal. The added delays are
listed below, the worse of the two edges, against the same path without
the spare.

.. table:: Delay added by a spare at the slow corner

   ==========  ========  ========
   Spare       100 um    141 um
   ==========  ========  ========
   inv2        0.356 ns  0.472 ns
   inv4        0.372 ns  0.468 ns
   nand2       0.409 ns  0.537 ns
   nor2        0.415 ns  0.524 ns
   aoi21       0.435 ns  0.561 ns
   buf4        0.445 ns  0.547 ns
   mux2        0.477 ns  0.589 ns
   aoi22       0.514 ns  0.674 ns
   oai21       0.550 ns  0.706 ns
   xor2        0.616 ns  0.768 ns
   ==========  ========  ========

In the base revision's final layout of release 1.1 (run 010), with the
sign-off command's extraction and 5% derate at the slow corner, 1 of the
21,434 data and scan inputs of the registers has less than 0.8 ns of setup
slack and 6 have less than 1.0 ns.
A spare within 100 um therefore fits into every path but a handful, and a
fix on one of those takes a nearer spare or returns through ``buf4``.
Every register has a spare of each gate type within 100 um. A spare
flip-flop starts and ends paths of its own with a whole cycle, so the
dense cells may lie farther: within 150 um of every register of the
packer, the run builder, the register bank and the configuration crossing,
where fixes are most likely, and within 250 um of every other register.
Distances are straight lines between cell centres.

The clusters are sited by a greedy cover of the registers' places after
global placement: each cluster goes to the candidate site that reaches the
most registers not yet reached, for reaches 15 um shorter than those
above, which is as far as a cluster's cells lie from its site. Sites where
the rows are over 75% full within 20 um are taken only for registers that
no other site reaches, and no two clusters overlap. A second cover picks
the dense clusters among them. Release 3.0's base revision needs 175
clusters, 79 of them dense (172 and 76 in release 2.0). The strip revision
sites the same clusters again on its own placement. Where sites with room
would need more clusters than the base has, the strip's cover takes any
site. Both fields of release 3.0 are listed below, with areas from the
cells' outlines and shares of the final layout's standard cells, fill and
decap aside (run 013).

.. table:: Spare field

   ===============================  ================  ================
   Figure                           Base              Strip
   ===============================  ================  ================
   Clusters, of them dense          175, 79           175, 79
   Spare gates                      2,066             2,066
   Spare flip-flops                 158               158
   Tie cells                        762               762
   Area                             40,595 um2        40,595 um2
   Share of standard cells          3.24%             3.25%
   Share of synthesized cells       4.1%              4.1%
   Utilization at start, no spares  47.1%             53.9%
   Utilization at start, spares     49.1%             56.1%
   ===============================  ================  ================

The field is larger than the 1 to 2% of standard-cell area first
estimated. The ten gates of every cluster, at a 100 um reach, take 1.7%,
or 2.0% with their tie cells, and the dense cells add the rest. A field within 2% would need a longer
reach for the gates or fewer dense clusters, and the reach above is what
keeps a fix's added delay within the slack. Global route of both
revisions with the field is reported in run 010.

11.8 Budget of the 130 MHz grade
--------------------------------

The 130 MHz grade runs the pixel clock at 7.69 ns with the 120 MHz grade's
uncertainty, derates and absolute port delays. A frame of 4,608 cycles
then takes 35.4 us, so the block sustains 28.2 kHz. The SRAM reads bound
the grade. The budget of each macro type's read path at the slow corner is
given below. Clock to output is the kit's Liberty range over clock slew and
output load, with the 5% late derate that sign-off applies to a macro's
arcs. Setup is that of the capture flip-flop (``sg13g2_sdfrbpq``) at the
slews of these paths.

.. table:: Read paths at 7.69 ns, slow corner

   ==========================  ================  ==============
   Figure                      512 x 32          256 x 32
   ==========================  ================  ==============
   Clock to output, Liberty    6.45 to 6.86 ns   5.15 to 5.57 ns
   With 5% derate              6.77 to 7.20 ns   5.41 to 5.85 ns
   Uncertainty                 0.25 ns           0.25 ns
   Capture setup               0.40 to 0.44 ns   0.40 to 0.44 ns
   Room at equal clocks        -0.20 to 0.27 ns  1.15 to 1.63 ns
   Macro clock lead needed     at least 0.5 ns   none
   ==========================  ================  ==============

The run buffer's read data therefore cannot be captured at 7.69 ns unless
the macro's clock leads the capture register's. The clock tree stage keeps
every macro clock ahead of its capture registers (section 10.4), and at the
130 MHz grade the run buffer's lead must be at least 0.5 ns at the slow
corner, which leaves about 0.3 ns for the wire into the capture register.
Every capture register sits in its macro's channel within 50 um of the
read data pin, with no logic and at most one buffer in front of it. The
line buffers and index tables keep more than a nanosecond at equal clocks,
but their capture registers are held to the same placement, because a
capture register placed away from its macro spends that margin on wire.

The tree of release 3.0 gives the leads listed below, from the clock tree
stage's report: the macro clock pin's arrival against the mean arrival at
the registers that capture its read data, at the slow corner (late) and at
the fast corner (early).

.. table:: Macro clock lead over the capture registers (run 013)

   ===================  ==============  ==============  ==============  ==============
   Macros               Base, slow      Base, fast      Strip, slow     Strip, fast
   ===================  ==============  ==============  ==============  ==============
   Run buffer           0.76-0.91 ns    0.27-0.31 ns    0.69-0.77 ns    0.26-0.32 ns
   Index tables         0.61-0.66 ns    0.22-0.23 ns    0.31-0.38 ns    0.13 ns
   Line buffer 1        0.64-0.83 ns    0.20-0.29 ns    0.34-0.65 ns    0.08-0.24 ns
   Line buffer 2        0.24-0.61 ns    0.07-0.24 ns    0.10-0.14 ns    0.02-0.04 ns
   ===================  ==============  ==============  ==============  ==============

The paths into the macros (address, write data, bit mask and enables) are
launched by registers in the channel and captured by the macro's early
clock, so they give up the lead. The pins' setup ranges from -0.74 ns
(address, sharp edges) to 0.85 ns (write enable, slow edges), and these
paths have 3.3 to 4.2 ns of slack at 7.69 ns, so a lead of up to 1 ns
costs them nothing that matters. Hold into the macros gains the lead at
the slow corner. At the fast corner, where the lead is about 0.2 ns, hold
is repaired to the 0.1 ns margin of section 10.4 as at 120 MHz.

Release 2.0's final base layout was timed against a 7.69 ns clock on
sign-off's extraction, with no new layout, and every endpoint within 1 ns
of its limit was sorted into the classes of the table below (``make
path-classes``, run 013). The worst slack is given with the Liberty that
sign-off reads and, in parentheses, with the kit's later release that the
flow reads, which is up to 0.24 ns more pessimistic on these paths.

.. table:: Release 2.0's base at 7.69 ns, setup at the slow corner

   ======================================  =========  ================  ==========================
   Class                                   Below 0    Worst slack       Fix
   ======================================  =========  ================  ==========================
   Scan ports in functional mode           2          -0.144 (-0.199)   placement and sizing
   Run builder admission to the word ring  4          -0.090 (-0.331)   sizing
   Index table reads                       0          +0.241 (+0.205)   placement
   Reset recovery                          0          +0.375 (+0.313)   none
   Run builder, other                      0          +0.387 (+0.135)   none
   Run buffer reads                        0          +0.644 (+0.613)   clock arrival (0.83 ns)
   Ports                                   0          +0.700 (+0.530)   none
   Packer lane choice                      0          over 1 ns         none
   Line buffer reads                       0          +1.452            none
   Paths into the macros                   0          +3.830            none
   ======================================  =========  ================  ==========================

Two classes miss. The scan inputs are timed in functional mode with their
6 ns shift budget, so the wire from ``scan_in`` to the chain's first
flip-flop has 1.44 ns at 7.69 ns, which a repair at the grade's period
buffers. The word ring's write enables fan out from the stage-A registers
to 2,048 flip-flops, and the flow's repair at 7.69 ns sizes that tree. The
index table reads were short because a capture register was placed 1.9 ns
of buffered wire from its macro. No class needs an RTL change, so the RTL
of release 2.0 stands for the 130 MHz grade. Laid out at 7.69 ns, the base
revision places at +0.085 ns before the scan chains are stitched and
-0.131 ns after, within 5% of the period, and its final layout gives the
index table reads +0.908 ns, the run buffer reads +0.897 ns and the word
ring +0.746 ns (run 013).
