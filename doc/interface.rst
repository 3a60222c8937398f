.. ===========================================================================
.. interface.rst
.. Ports, registers and ordering rules of zsc
.. ===========================================================================

==============================
ZSC interface and register map
==============================

1 Design
========

The zsc block takes corrected pixels from the correction block, eight signed
16-bit pixels per cycle of ``clk_pix``, keeps each pixel that has a hit in
its 3 x 3 neighborhood, and sends the kept pixels as records over four
16-bit lanes to the link block. A frame is 192 rows of 24 words. Each lane
opens a frame with a frame start record, and one lane closes it with a
trailer that indexes the frame's records by row. The threshold and the
column-region offsets are set through an AHB-Lite slave on ``clk_ahb``, and
the block reports its status through the same port once per frame. A 96-bit
trim bus passes through the block on ``clk_pix``.

Ports are sampled and driven at the rising edge of their clock. Values
given in this document are those seen at a rising edge. The first cycle
after a reset is the first rising edge of the domain's clock at which its
reset input is 1.

2 Ports
=======

The ports are listed in the table below. The reset value of an output is the
value that it holds while the reset of its clock is asserted.

.. table:: Ports

   ==================  =====  ===  =========  =====  ================================================
   Port                Width  Dir  Clock      Reset  Function
   ==================  =====  ===  =========  =====  ================================================
   ``clk_pix``         1      in                     Pixel clock, 120 MHz
   ``rst_pix_n``       1      in   clk_pix           Pixel-domain reset, active low
   ``clk_ahb``         1      in                     Fabric clock, 50 MHz, unrelated to ``clk_pix``
   ``rst_ahb_n``       1      in   clk_ahb           Fabric-domain reset, active low
   ``px_valid``        1      in   clk_pix           A pixel word is present
   ``px_sof``          1      in   clk_pix           Word 0 of row 0 of a frame
   ``px_sor``          1      in   clk_pix           Word 0 of a row, row 0 included
   ``px_pulse_id``     16     in   clk_pix           Pulse ID of the frame, read with ``px_sof``
   ``px_data``         128    in   clk_pix           Pixel k of the word in bits 16k+15 to 16k
   ``pt_valid``        1      in   clk_pix           Pulse announcement
   ``pt_pulse_id``     16     in   clk_pix           Announced pulse ID, read with ``pt_valid``
   ``ln_data``         64     out  clk_pix    0      Lane k in bits 16k+15 to 16k
   ``ln_valid``        4      out  clk_pix    0      Bit k offers a word on lane k
   ``ln_ready``        4      in   clk_pix           Bit k accepts the word offered on lane k
   ``trim_in``         96     in   clk_pix           Trim and test-pulse bus from the south
   ``trim_out``        96     out  clk_pix    0      ``trim_in`` two cycles later, to the north
   ``ahb_hsel``        1      in   clk_ahb           Slave select
   ``ahb_haddr``       12     in   clk_ahb           Byte address, bits 1:0 ignored
   ``ahb_htrans``      2      in   clk_ahb           Transfer type, bit 1 marks a transfer
   ``ahb_hwrite``      1      in   clk_ahb           1 for a write
   ``ahb_hsize``       3      in   clk_ahb           Transfer size, only 2 writes
   ``ahb_hburst``      3      in   clk_ahb           Not used
   ``ahb_hprot``       4      in   clk_ahb           Not used
   ``ahb_hmastlock``   1      in   clk_ahb           Not used
   ``ahb_hready``      1      in   clk_ahb           Previous transfer complete
   ``ahb_hwdata``      32     in   clk_ahb           Write data, in the data phase
   ``ahb_hrdata``      32     out  clk_ahb    0      Read data, in the data phase
   ``ahb_hreadyout``   1      out  clk_ahb    1      Always 1
   ``ahb_hresp``       1      out  clk_ahb    0      Always 0 (OKAY)
   ``scan_en``         1      in   shift             1 in ``shift``, 0 in ``func``
   ``scan_in``         8      in   shift             Input of scan chain k
   ``scan_out``        8      out  shift             Output of scan chain k
   ==================  =====  ===  =========  =====  ================================================

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are unrelated. Their periods in the two modes are given
below.

.. table:: Clock periods

   ===========  =============  ==============
   Clock        ``func``       ``shift``
   ===========  =============  ==============
   ``clk_pix``  8.33 ns        20 ns
   ``clk_ahb``  20 ns          20 ns
   ===========  =============  ==============

3.2 Resets
----------

Each reset is asserted asynchronously and released just after a rising edge
of its clock. The block uses the resets without a synchronizer, so a
transfer in the first cycle after a reset is taken. Either reset may be
asserted alone, at any time. The effect of each reset on the other domain is
listed below.

.. table:: Effect of one reset

   =================================  ===============================  ===============================
   Item                               ``rst_pix_n`` alone              ``rst_ahb_n`` alone
   =================================  ===============================  ===============================
   Pixel and pulse inputs             Ignored                          Taken as normal
   Records and trailers not yet sent  Lost                             Sent as normal
   ``ln_valid``, ``ln_data``          0                                As normal
   Frame number, status bank          Cleared                          Kept
   Configuration in use               Reset values until the first     Kept until the next snapshot
                                      snapshot completes               completes
   ``trim_out``                       0                                As normal
   AHB port                           As normal                        No register written
   Registers, holding bank            Kept                             Reset values
   Status registers                   Kept until the next exchange     0, then the last status from the
                                                                       exchange served after the reset
   =================================  ===============================  ===============================

The lane receivers of the link block are reset by ``rst_pix_n`` as well,
because a record cut by the reset cannot be resynchronized from the lane
data. After a pixel-domain reset the first record on each lane is a frame
start record. The outcome of a reset that meets a transfer is given in
section 8.6.

4 Pixel stream and pulse timing
===============================

4.1 Pixel words
---------------

A word is accepted at a rising edge with ``px_valid`` at 1. While
``px_valid`` is 0, ``px_sof``, ``px_sor``, ``px_pulse_id`` and ``px_data``
are ignored. The stream has no backpressure, and ``px_valid`` may be 0 in
any cycle, inside a row too, without effect on framing. Column region k is
word k of a row, which holds pixels 8k to 8k+7. A frame is in progress from
its ``px_sof`` word until it is complete or aborted, and it is complete when
word 23 of row 191 has been accepted. The ``px_sof`` of the next frame may
come in the next cycle.

The input stage places each accepted word by the rules in the table below,
taken from the top. A word counts at most one framing error.

.. table:: Framing of accepted words

   ======================  =============================  ===================================  ========
   Word                    Position                       Outcome                              Error
   ======================  =============================  ===================================  ========
   ``px_sof``              Frame in progress              Frame aborted, new frame starts      1
   ``px_sof``              No frame in progress           New frame starts                     0
   ``px_sor``              No frame in progress           Ignored                              1
   Neither                 No frame in progress           Ignored                              0
   ``px_sor``              After word 23, rows 0 to 190   Next row starts                      0
   ``px_sor``              Before word 24 of a row        Frame aborted (short row)            1
   Neither                 After word 23 of a row         Frame aborted (long row)             1
   Neither                 Words 1 to 23 of a row         Next word of the row                 0
   ======================  =============================  ===================================  ========

A new frame takes the ``px_sof`` word as word 0 of row 0 and the
``px_pulse_id`` of that cycle as its pulse ID. Its frame number is the count
of ``px_sof`` words accepted since the pixel-domain reset, starting at 0,
modulo 2^16. The word that aborts a frame by a short or long row is not
used further. A complete frame is never aborted by later words.

4.2 Aborted frames
------------------

Rows are judged one row late, so row r of a frame stands only if row r+1
was complete (all 24 words accepted) before the abort. If c rows of an
aborted frame are complete, rows 0 to c-2 keep their records and index
entries. Row c-1 was in judgment, and any of its records that had closed
may still be sent. These are a leading part, in column order, of the
records that the whole row would have given. A record of that row that
found no room before the abort counts in ``STAT_DROPPED``. One that had
room is discarded uncounted. Row c-1 and all later rows get the invalid
code in the trailer, so with c at 0 all entries are the invalid code. The
aborted frame keeps its frame number, its frame start records and its
trailer, and it ends with the aborting word. A frame cut by a pixel-domain
reset has no trailer.

A frame aborted in row 0 within the 24 cycles that follow a complete
frame's last word waits until that frame's row 191 has been judged. Three
such frames are held. A further one is lost: it gets no frame start
records and no trailer, and it counts one in ``STAT_FRAMES`` and five in
``STAT_OMITTED``.

4.3 Pulse timing
----------------

An announcement is a rising edge with ``pt_valid`` at 1, in any cycle. The
block keeps the ID of the most recent announcement and counts
announcements modulo 2^16. Both are reported through the status exchange
in ``STAT_PULSE`` and ``STAT_ANNOUNCED``, and neither labels a frame.

4.4 Kept pixels
---------------

A pixel is a hit when its value, taken as a signed 16-bit number, is
greater than the sum of the frame's threshold and the ``REGION_OFFSET`` of
its word. The sum and the compare are signed and wide enough that nothing
overflows. A pixel is kept when any pixel of its 3 x 3 neighborhood, itself
included, is a hit. Positions outside the frame count as no hit. The
threshold and offsets are those of the configuration in force for the frame
(section 6.4).

5 Lanes
=======

5.1 Handshake
-------------

Each lane has a valid and a ready and carries one 16-bit word per
transfer. The cases at a rising edge are listed below.

.. table:: Lane handshake at a rising edge

   ============  ============  ==================================================
   ``ln_valid``  ``ln_ready``  Outcome
   ============  ============  ==================================================
   0             any           No transfer, ``ln_data`` holds the last word sent
   1             0             No transfer, ``ln_valid`` and ``ln_data`` held
   1             1             Word transferred, the next word may follow at once
   ============  ============  ==================================================

``ln_valid`` does not depend on ``ln_ready`` in the same cycle. Once a word
is offered it stays on ``ln_data`` with ``ln_valid`` at 1 until it is
transferred, and ``ln_valid`` falls only after a transfer or in reset. A
lane can transfer a word in each cycle. A ready lane whose words are
waiting sends one in every cycle, except that it pauses for at most 5
cycles after a trailer's header and after its last entry (2 after the
header). ``ln_data`` is 0 after reset until the first word is offered. Lanes are independent, and a lane that stays not
ready holds up no other lane.

5.2 Record formats
------------------

A lane carries whole records, one after another. The two top bits of the
first word of a record give its type, as listed below.

.. table:: Record types

   =========  ============  =====================
   Type bits  Record        Words
   =========  ============  =====================
   ``00``     Run record    2 + length
   ``11``     Continuation  2 + length
   ``01``     Frame start   4
   ``10``     Trailer       386
   =========  ============  =====================

A run record has a 32-bit header H, sent as H[31:16] and then H[15:0],
followed by its pixel values in column order. The header fields are listed
below.

.. table:: Run record header

   =====  ======  ==========================================================
   Bits   Field   Value
   =====  ======  ==========================================================
   31:30  type    ``00`` first record of a run, ``11`` later record
   29:22  row     0 to 191
   21:14  column  First column of this record, 0 to 191
   13:8   length  Number of values, 1 to 32
   7:0    frame   Frame number, bits 7:0
   =====  ======  ==========================================================

A run is a maximal sequence of kept pixels in one row. A run of more than 32
pixels gives records of 32 values from its first column on and a last record
of the rest. The records after the first are continuations.

The frame start record has the four words below. Each lane gets one per
frame.

.. table:: Frame start record

   ====  ===========================================================
   Word  Value
   ====  ===========================================================
   0     ``{2'b01, 12'h000, lane[1:0]}``
   1     Pulse ID of the frame
   2     Threshold of the frame, signed
   3     Frame number, bits 15:0
   ====  ===========================================================

The trailer is word ``16'h8000``, the frame number (bits 15:0) and then 192
index entries E for rows 0 to 191, each sent as E[31:16] and then E[15:0].
The fields of an entry are listed below.

.. table:: Index entry

   =====  =======  ==============================================================
   Bits   Field    Value
   =====  =======  ==============================================================
   31:16  offset   Words of the delivered run records of rows 0 to r-1, modulo 2^16
   15     drop     1 if a record of row r was dropped
   14:8   records  Delivered records of row r
   7      zero     0
   6:0    runs     Delivered records of type ``00`` in row r
   =====  =======  ==============================================================

A delivered record is one that the dealer accepted for a lane, whichever
lane carries it. The offset counts headers and values, so it gives the
position of the row's first record when the frame's delivered records are
taken in row and column order. A continuation whose first record was dropped
counts in records and not in runs. An entry that cannot be given is the
invalid code ``0xFFFF_FFFF``, which no valid entry can equal.

5.3 Order and dealing
---------------------

The run records of a frame are produced in row and column order. The dealer
gives each run record and each trailer to one lane, the one with the
smallest backlog (words dealt to it and not yet sent), the lowest index on a
tie, among the lanes that are not resynchronizing. Which lane is chosen
depends on when words leave the lanes, so a testbench checks the order and
content rules below rather than the choice.

A lane sends its records in the order in which they were dealt to it.
For frame F this gives, on each lane that is not resynchronizing, the frame
start record of F, then the run records of F dealt to that lane in row and
column order, then the trailer of F if that lane carries it, and only then
the frame start record of F+1. The order of records on different lanes is
free.

5.4 Drops, omissions and abandoned trailers
-------------------------------------------

A run record is dropped whole when the run builder has no room for it, when
the region of its chosen lane has no room for it and a reserve of 8 words,
or when all lanes are resynchronizing. No second lane is tried. A dropped
record counts one in ``STAT_DROPPED`` and sets the drop bit of its row's
entry. No record is dropped inside the traffic envelope that the
specification states.

A frame start record or a trailer uses the reserve, and it is omitted whole
when its region lacks room (4 words for a frame start record, 2 for a
trailer). A trailer is also omitted when its lane already holds two
trailers not yet sent, or when all lanes are resynchronizing. Each omitted
record counts one in ``STAT_OMITTED``. A lane whose frame start record or
trailer was omitted is resynchronizing. Its records dealt earlier are still
sent, and it then gets no run record or trailer until a later frame start
record is accepted on it. After an omitted trailer this is not seen at the
ports, because the lane's next record is a frame start record.

A frame is omitted whole when the run builder has no room for its start.
Its four frame start records and its trailer count five in
``STAT_OMITTED``, and its run records are neither sent nor counted. No
frame that reaches row 1 is omitted in this way, whatever the rows of the
frame before and with or without a burst of frames aborted in row 0, and
no frame held during a flush pass (section 4.2) is either.

A lane reads the trailer's entries from the frame's index table when it
reaches the trailer. Frames use the two tables alternately, so frame F+2
writes into the table of frame F. If frame F+2 has written an entry that the
trailer of F has not yet read, that entry and all later ones are sent as
the invalid code, and ``STAT_ABANDONED`` counts one. An entry sent as the
invalid code without a read never abandons the trailer. The trailer keeps
its length. No frame is dropped because a table is busy.

6 Register port
===============

6.1 Transfers
-------------

The register bank is an AHB-Lite slave with zero wait states. A transfer is
taken in an address phase with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` at 1 (NONSEQ or SEQ). IDLE and BUSY are not transfers.
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored, so a burst
is a sequence of single transfers. The rules for reads and writes are listed
below.

.. table:: Transfer rules

   ========================================  ==========================================================
   Transfer                                  Outcome
   ========================================  ==========================================================
   Write with ``ahb_hsize`` 2                Register takes ``ahb_hwdata`` at the end of the data phase
   Write of any other size                   Ignored
   Read of any size                          Whole 32-bit word of the register
   Write to ``ID`` or a status register      Ignored
   Unmapped address                          Reads 0, write ignored
   ========================================  ==========================================================

``ahb_hrdata`` is driven from a register that is loaded at the end of the
address phase of a read and is valid for the whole data phase. Outside the
data phase of a read its value is not checked. ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0 at all times, reset included.

6.2 Transfer timing
-------------------

The table below shows a write to address A followed at once by a read of A,
a read of B and an idle cycle.

.. table:: Back-to-back transfers

   =====  ==============  ==============  ===============  ==================
   Cycle  Address phase   ``ahb_hwdata``  ``ahb_hrdata``   Register A at end
   =====  ==============  ==============  ===============  ==================
   1      Write A                                          old value
   2      Read A          new value                        new value
   3      Read B                          new value of A   new value
   4      IDLE                            value of B       new value
   =====  ==============  ==============  ===============  ==================

6.3 Register map
----------------

The registers are listed below. Addresses are byte addresses. Unused bits
read 0, and signed fields are not sign-extended into them.

.. table:: Register map

   =======  ==================  ======  ====  ==========  ===================================================
   Address  Name                Access  Bits  Reset       Function
   =======  ==================  ======  ====  ==========  ===================================================
   0x000    ``ID``              RO      31:0  0x5A5C0001  Block identifier
   0x004    ``CTRL``            RW      0     0           ``LOOP_EN``, occupancy loop enable
   0x008    ``THR_GLOBAL``      RW      15:0  0x0200      Threshold with the loop disabled, signed
   0x00C    ``THR_STEP``        RW      15:0  0x0010      Loop step, unsigned
   0x010    ``THR_MIN``         RW      15:0  0x0040      Lower clamp, signed
   0x014    ``THR_MAX``         RW      15:0  0x4000      Upper clamp, signed
   0x018    ``LINK_BUDGET``     RW      15:0  0x3E80      Volume above which the threshold rises, unsigned
   0x01C    ``LOW_WATER``       RW      15:0  0x1F40      Volume below which the threshold falls, unsigned
   0x040    ``REGION_OFFSET``   RW      15:0  0           Offset of region k at 0x040 + 4k (k = 0 to 23), signed
   0x100    ``STAT_FRAMES``     RO      15:0  0           Frames completed, aborted or lost, wrapping
   0x104    ``STAT_VOLUME``     RO      16:0  0           Volume V of the last frame
   0x108    ``STAT_THRESHOLD``  RO      15:0  0           Threshold of the last frame, signed
   0x10C    ``STAT_DROPPED``    RO      15:0  0           Dropped run records, saturating
   0x110    ``STAT_ABANDONED``  RO      15:0  0           Abandoned trailers, saturating
   0x114    ``STAT_FRAMING``    RO      15:0  0           Framing errors, saturating
   0x118    ``STAT_OMITTED``    RO      15:0  0           Omitted frame start records and trailers, saturating
   0x11C    ``STAT_PULSE``      RO      31:0  0           Last ``pt_pulse_id`` in 31:16, pulse ID of the last frame in 15:0
   0x120    ``STAT_ANNOUNCED``  RO      15:0  0           Announcements, wrapping
   =======  ==================  ======  ====  ==========  ===================================================

The unmapped addresses are 0x020 to 0x03C, 0x0A0 to 0x0FC and 0x124 to
0xFFF. The configuration registers are 0x004 to 0x01C and the 24
``REGION_OFFSET`` registers.

6.4 Configuration snapshot and status exchange
----------------------------------------------

The pixel domain works from a snapshot of the configuration registers, which is exchanged with the status in the steps
below.

.. table:: Exchange steps

   ====  =========  ====================================================================
   Step  Domain     Action
   ====  =========  ====================================================================
   1     clk_pix    At the end of a frame's input, when a frame is done and on leaving
                    reset, the request toggles. At a request that follows frame done,
                    the status bank is loaded first (see below).
   2     clk_ahb    The configuration registers are copied into the holding bank, the
                    status bank into the status registers, and the acknowledge toggles.
   3     clk_pix    Once the synchronized acknowledge has equalled the request at two
                    successive edges, the holding bank is loaded, and the snapshot is
                    complete.
   4     clk_pix    The snapshot is in force from the next frame whose row 0 has not yet
                    started to be judged (see below).
   ====  =========  ====================================================================

The copy in step 2 takes the register values from before its clock
edge. A frame uses one configuration throughout. Its row 0 starts to be
judged two ``clk_pix`` edges after the edge that accepts word 0 of its row
1, so a snapshot that completes at the first of those two edges or earlier
is in force for the frame, and a later one is not. A frame aborted in row 0
takes the snapshot in force when it leaves the threshold stage's queue.

The status bank is loaded once for each frame, at the first request after
the frame is done, and only when no later frame's input has ended by then.
It describes that frame: its frame count, volume, threshold and pulse ID.
A lost frame reports the volume and threshold of the last judged frame.
The pulse ID is that of the highest-numbered frame that ``STAT_FRAMES``
counts, so after a burst in which frames are lost it is the last lost
frame's, although the held frames before it are judged later.
``STAT_FRAMING``, ``STAT_ANNOUNCED`` and the last announced ID in
``STAT_PULSE`` are the values captured in the cycle of the frame's last or
aborting word, so events of the next frame's first cycles, such as an
announcement with its ``px_sof``, are reported with the next frame.
``STAT_DROPPED``, ``STAT_OMITTED`` and ``STAT_ABANDONED`` are taken when
the bank is loaded, once the frame's trailer has been dealt or omitted, so
they include every record of the frame that was dropped or omitted.
Abandoned trailers are counted later, when the lane reads them. When a later frame's input ends before a frame is done, as in a
burst of aborted frames, the earlier frame gets no bank of its own, and
the later frame's bank reports both. A pixel-domain reset clears the status
bank, so the exchange at reset exit sets all status registers to 0. Status
registers change only when the bank has been loaded and an exchange is
served, so with no frames they do not change. Unless a later frame's input
has ended, a frame's status is in the status registers at most 73
``clk_pix`` cycles and 6 ``clk_ahb`` cycles after its last or aborting
word. A fabric-domain reset sets them to 0, and the exchange that the
fabric side serves within 4 ``clk_ahb`` cycles after the reset ends
reloads the last status, once the pixel domain has made an exchange since
its own reset.

All status registers change together, at the edge of the status copy.
Software that reads several of them reads ``STAT_FRAMES`` first and last,
and reads the set again if the two values differ. A set read across a
reset of either domain may mix values from before and after it.

6.5 Threshold of a frame
------------------------

The volume V of a frame is the number of words of all run records that its
keep masks give, dropped records included, each with 2 header words, plus
386 for the trailer. For an aborted frame, V is the count at the abort and
is not checked. The threshold of frame F is set from the configuration in
force for F by the rules below, taken from the top.

.. table:: Threshold of frame F

   ======================================================  ===============================================
   Condition                                               Threshold
   ======================================================  ===============================================
   ``LOOP_EN`` is 0                                        ``THR_GLOBAL``
   F is the first frame after a pixel-domain reset         ``THR_GLOBAL``
   ``LOOP_EN`` was 0 for the frame before F                ``THR_GLOBAL``
   Frame F-1 was aborted                                   Threshold of F-1
   V of F-1 greater than ``LINK_BUDGET``                   Threshold of F-1 plus ``THR_STEP``, clamped
   V of F-1 less than ``LOW_WATER``                        Threshold of F-1 minus ``THR_STEP``, clamped
   Otherwise                                               Threshold of F-1, clamped
   ======================================================  ===============================================

A frame lost before judging (section 4.2) counts as aborted, so the frame
after it keeps the threshold of the last frame that was judged, and the
``LOOP_EN`` row reads that frame's ``LOOP_EN``. The step is
computed without overflow. The clamp raises a result below
``THR_MIN`` to ``THR_MIN`` and then lowers a result above ``THR_MAX`` to
``THR_MAX``, so ``THR_MAX`` wins if the two limits cross. ``THR_GLOBAL`` and
a threshold kept after an abort are not clamped.

7 Trim bus and scan
===================

``trim_out`` carries ``trim_in`` two cycles later. Both register stages are
0 in reset, so ``trim_out`` is 0 during ``rst_pix_n`` and in the first cycle
after it, and the value on ``trim_in`` during reset is lost. The bus has no
other function in the block and does not depend on ``rst_ahb_n``.

In ``shift`` all flip-flops are in eight scan chains and all clock gates
are open. Chains 0 to 6 are on ``clk_pix`` and chain 7 is on
``clk_ahb``. The two stages of each synchronizer lie next to each other in
their chain, first stage first, and never at a chain end. The macros are
outside the chains. In ``func``, ``scan_in`` is
ignored and ``scan_out`` is not checked.

8 Requests that meet
====================

8.1 Register port
-----------------

The cases below cover AHB transfers that meet on one register. Sub-word and
unmapped transfers follow the rules of section 6.1 in any order.

.. list-table:: Register port cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read of A in the data phase of a write to A
     - Returns the new value of A as stored, with unused bits at 0. If the
       write is ignored, the read returns the old value.
   * - Write to A in the data phase of a read of A
     - The read returns the old value.
   * - Two writes to A back to back
     - Both take effect in order, and the second value remains.
   * - Write that completes at the edge of the snapshot copy
     - The holding bank takes the value from before the write. The write
       goes into the next snapshot.
   * - Read of a status register whose address phase ends at the edge of
       the status copy
     - Returns the value from before the copy.

8.2 Configuration crossing
--------------------------

The cases below cover the exchange when it meets a frame end, a register
write or a reset of either side.

.. list-table:: Exchange cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A frame ends while a request is still pending
     - The new request is merged with any other that falls due, and is
       made once the pending exchange has completed. The pending exchange
       carries the status bank as it stands at its copy.
   * - ``rst_ahb_n`` while a request is pending
     - The request completes after the reset ends. Its snapshot holds the
       reset values, unless registers are written after the reset and
       before a copy, in which case it may hold the written values. Frames
       before it completes keep the configuration in use.
   * - ``rst_ahb_n`` with no request pending
     - Once the pixel domain has made an exchange since its reset, the
       fabric side serves the last request once more after the reset ends.
       This only reloads the holding bank and the status registers, and
       the pixel side ignores the acknowledge.
   * - ``rst_pix_n`` while a request is pending
     - The pending request lapses. The fabric side may still serve it,
       which only reloads the holding bank and the status registers.
   * - ``rst_pix_n`` with no request pending
     - The fabric side may serve one unrequested exchange as above.
   * - Request made at the exit of ``rst_pix_n``
     - Served by a copy made after the reset ends, so a register write that
       completes before the reset ends is in the first frame's
       configuration.

8.3 Pixel stream and pulse timing
---------------------------------

The cases below cover control bits that meet in one word or one cycle.

.. list-table:: Pixel stream cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``px_sof`` while a frame is in progress
     - One framing error. The frame is aborted as in section 4.2 and its
       trailer is sent. The word starts the next frame, whose number is one
       higher.
   * - ``px_sof`` with ``px_sor`` at 0
     - Taken as word 0 of row 0, with no framing error.
   * - ``px_sof`` in the cycle after the last word of a complete frame
     - Accepted with no error. The flush of the previous frame and row 0 of
       the new one do not share a line-buffer address.
   * - ``pt_valid`` in the cycle of ``px_sof``
     - The frame's pulse ID is ``px_pulse_id``. The announcement is counted
       and its ID becomes the last announced ID. If the ``px_sof`` aborts a
       frame, the announcement is in the status of the aborted frame,
       otherwise in the status of the new one.

8.4 Lanes
---------

The cases below cover a lane's handshake and two records that compete for
a lane's room.

.. list-table:: Lane cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ln_ready`` falls while ``ln_valid`` is 1
     - The word stays on ``ln_data`` with ``ln_valid`` at 1 and is sent
       once, at the first edge at which ``ln_ready`` is 1.
   * - Frame start record and trailer competing for a lane's reserve
     - The trailer of frame F is dealt first and takes its room. The frame
       start record of F+1 is omitted if it no longer fits, and the lane
       resynchronizes.

8.5 Internal resources
----------------------

The cases below meet inside the block and are seen at the ports only
through the records and the counters.

.. list-table:: Internal resource cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two records close in one cycle
     - Both are queued in column order and dealt in consecutive cycles. If
       room runs out, the record of higher column is dropped first.
   * - Run buffer line read and written in one cycle
     - Port B does not read the line that port A writes in that cycle. The
       lane reader waits one cycle, and the records are unchanged.
   * - Trailer of frame F reads an index entry in the cycle in which frame
       F+2 writes it
     - The write counts first. The trailer is abandoned from that entry on,
       and ``STAT_ABANDONED`` counts one.

8.6 Resets
----------

The cases below cover a reset that meets a transfer on each interface. A
reset never stalls the other domain.

.. list-table:: Reset cases
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``rst_pix_n`` during a frame
     - Words during the reset are ignored, and the frame in progress gets
       no trailer. Its remaining rows are ignored, with one framing error
       for each ``px_sor`` word, until the next ``px_sof``.
   * - ``px_sof`` in the first cycle after ``rst_pix_n``
     - Accepted as frame 0, which uses the snapshot requested at reset exit.
   * - ``rst_pix_n`` while a lane offers a word
     - ``ln_valid`` and ``ln_data`` go to 0 at once, and the word is not
       transferred. The link block's receivers are reset too, and the first
       record on each lane after the reset is a frame start record.
   * - ``rst_pix_n`` with ``pt_valid``
     - The announcement is ignored. The count and the last ID are cleared,
       and an announcement in the first cycle after the reset is counted.
   * - ``rst_pix_n`` on the trim bus
     - ``trim_out`` is 0 during the reset and in the first cycle after it.
       Values on ``trim_in`` during the reset are lost.
   * - ``rst_pix_n`` during AHB traffic
     - No effect on the AHB port. The status registers keep their values
       until the next exchange.
   * - ``rst_ahb_n`` in an address phase
     - The transfer is not taken.
   * - ``rst_ahb_n`` in the data phase of a write
     - The write is lost, and the register holds its reset value.
   * - ``rst_ahb_n`` in the data phase of a read
     - ``ahb_hrdata`` is 0.
   * - Transfer in the first cycle after ``rst_ahb_n``
     - Taken, with zero wait states.
   * - ``rst_ahb_n`` during pixel traffic
     - Frames and lanes go on with the configuration in use. The exchange
       of a frame that ends during the reset is served after it.

9 Release notes
===============

9.1 Changes
-----------

Release 3.3 corrects the two faults of release 3.2 listed below. Its RTL is
release 3.2's with two patches, both revisions are laid out again from it,
and its pins are those of release 1.0. Every latency in cycles stays as in
release 3.2.

.. list-table:: Changes in release 3.3
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Release 3.3
   * - Record dropped after frames aborted in row 0 or held during a flush
       pass (sections 4.2 and 5.4)
     - None inside the traffic envelope. Release 3.2 could drop records of
       the next frame's row 0 while the frame start records of those frames
       and of the next frame were being written, after one to three held
       frames, after aborts outside a flush, and, for records that reach
       the queue two a cycle, after a complete frame alone.
   * - One-word frames back to back (sections 4.1 and 4.2)
     - Accepted in any number. Release 3.2 failed an assertion of its
       threshold stage in simulation after eight of them, though its ports
       behaved as specified.

Release 3.2 corrected the faults of release 3.1 listed below. Its RTL was
release 3.1's with three patches, and both revisions were laid out again
from it. Every latency in cycles stayed as in release 3.1, but for the one
more ``clk_pix`` cycle that an exchange takes to complete (section 6.4,
step 3).

.. list-table:: Changes in release 3.2
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Release 3.2
   * - Frame omitted after a burst of frames aborted in row 0, or after
       rows beyond the rate limits (sections 4.2 and 5.4)
     - Never omitted. Release 3.1 could omit the next frame, or a held
       one, when the record queue still held the frame before's last
       items.
   * - Record dropped after a burst of frames aborted in row 0 (section
       5.4)
     - None inside the traffic envelope. Release 3.1 could drop a record
       of the next frame's row 0.
   * - ``STAT_PULSE[15:0]`` after a lost frame (section 6.4)
     - The lost frame's pulse ID. Release 3.1 gave that of the last held
       frame.
   * - ``rst_ahb_n`` while an exchange waits (section 8.2)
     - Never completes the exchange. In release 3.1 a reset that cleared
       the two acknowledge bits on either side of a pixel edge could
       complete it with a holding bank that no serve had copied.

The scan chains of release 3.2 keep both stages of each synchronizer
together, first stage first and away from the chain ends (section 7).

Release 3.1 enlarged the record queue, so that no clustered, scattered or
blob frame at the link budget loses a record. Release 3.0 added the 130 MHz
speed grade. At 7.69 ns a frame of 4,608 cycles takes 35.4 us, and
back-to-back frames run at 28.2 kHz. The same part also serves the 120 MHz
grade.

Release 2.0 corrected the four faults that release 1.2 listed, with a new
synthesis and layout of both revisions. The changes are listed below.

.. list-table:: Changes in release 2.0
   :header-rows: 1
   :widths: 30 70

   * - Behaviour
     - Release 2.0
   * - Threshold of a frame (section 6.5)
     - Stepped and clamped with the settings in force for the frame. A
       write takes effect on the next frame whose row 0 is judged after the
       snapshot completes, as for every other setting. Releases 1.2 and
       earlier used the settings of the frame before.
   * - Status bank (section 6.4)
     - Loaded once for each frame, after its trailer has been dealt, with
       the event counters of its last or aborting word and every drop and
       omission of the frame. Releases 1.2 and earlier also loaded it at the
       input end, counted events of the next frame's first cycles with the
       finished frame, and could report a drop of its last rows with the
       next frame.
   * - ``rst_ahb_n`` while an exchange waits (section 8.2)
     - The exchange is served after the reset, and one already served is
       served once more. Releases 1.2 and earlier could complete an
       exchange that was never served, so that the next frame kept the old
       configuration and the status was lost.
   * - Frames aborted in row 0 after a complete frame (sections 4.2 and
       5.4)
     - Three are held and sent, and a further one is counted as lost. The
       next frame is never omitted for them. Releases 1.2 and earlier held
       four, lost a fifth uncounted, and could omit the next complete frame
       after two.

Release 1.2 corrected the clamp of section 6.5 when ``THR_MIN`` is above
``THR_MAX``, so that a stepped threshold below ``THR_MIN`` takes
``THR_MAX``.

9.2 Known faults
----------------

Release 3.3 has no known fault. The testbenches of the faults that
releases 1.2, 3.1 and 3.2 listed are kept in ``tests/cases/review`` and
pass, and ``tb/zsc_config_cdc_tb.sv`` covers the exchange at a fabric
reset.
