.. ===========================================================================
.. protocol_check.rst
.. Model check of the lane packer protocol
.. ===========================================================================

====================================
Model check of the lane packer rules
====================================

1 Design
========

The dealing, frame order, trailer and index-table rules of the lane packer
(specification, sections 4, 5.4 and 5.5) are checked by two Murphi models in
``model/murphi``. Both are explicit-state models for Rumur, run on two lanes
at the smallest sizes at which records meet in one region, one trailer queue
and one index table. ``make model`` builds and runs both and prints one line
per model. It fails if Rumur is missing, a model finds an error, or a model
runs past 300 s.

The message model (``lane_messages.m``) treats run records, frame start
records and trailers as whole messages. The dealer, the regions with their
reserve, the trailer queues, resynchronization, both index tables and the
link receivers are modelled. Every step either deals one item or sends one
message on one lane, in any order, so every pattern of ready stalls is
covered. A receiver that gets a message its state does not expect fails the
run.

The pipeline model (``lane_pipeline.m``) steps the packer one clock cycle at
a time, with ``ln_ready`` of each lane and the next record-queue item chosen
freely in every cycle. It holds the dealer with its backlogs, the region
words and pointers, the write assemblers behind port A, the lane readers
behind port B with their round robin, the capture stage, the lane FIFOs with
their credits, the output registers, the trailer queues and the index tables
with their one-cycle write. Every word carries its position in its lane's
stream, so that order, loss and duplication are seen at the lane port.

2 Sizes
=======

The sizes of both models are listed below. Word counts in the pipeline model
are scaled down together, keeping the reserve larger than a start record
and a trailer header, and the fetch threshold at half a line.

.. table:: Model sizes

   ========================  ==============  ==============  =================
   Quantity                  Specification   Message model   Pipeline model
   ========================  ==============  ==============  =================
   Lanes                     4               2               2
   Rows per frame            192             2               2
   Frames per run            unbounded       5               2
   Run records per row       up to 96        0 or 1          0 or 1
   Region, words             1,024           16              6
   Reserve, words            8               8               2
   Line, words               8               not modelled    2
   Run record, words         3 to 34         4               2
   Start record, words       4               4               1
   Trailer header, words     2               2               1
   Index entry, words        2               2               1
   Trailer queue entries     2               2               2
   Lane FIFO, words          16              not modelled    2
   Fetch threshold, words    4               not modelled    1
   Index tables              2               2               2
   ========================  ==============  ==============  =================

3 Properties
============

Each property below is checked in every reachable state. A property marked
"both" is checked by both models.

.. table:: Checked properties

   ====================================================================  ========
   Property                                                              Model
   ====================================================================  ========
   Every accepted record reaches exactly one lane whole                  both
   Each lane sends its records in the order they were dealt              both
   Each lane starts a frame with a start record, or the start record     message
   was omitted on that lane
   No run record or trailer goes to a resynchronizing lane               message
   A trailer follows its frame's records and precedes the next frame's   message
   start record on its lane
   A trailer always has its full length, abandoned or not                both
   A valid index entry was written by the trailer's own frame            both
   No index entry is read before it is written                           both
   Backlog equals the words dealt and not yet sent                       both
   Region and trailer queue never overflow                               both
   No word is read from a region before port A wrote it                  pipeline
   No port A write lands on an unread word                               pipeline
   Port B never reads the line that port A writes in the same cycle      pipeline
   The lane FIFO never overflows, with words in flight counted           pipeline
   No index table is read and written at one address in one cycle        pipeline
   No state is stuck before every lane has drained                       message
   A lane with words due never stands still for 4 cycles                 pipeline
   ====================================================================  ========

Every step of the message model deals an item or sends a message, so its
state graph has no cycle apart from the idle drained state. Freedom from
stuck states therefore also shows that every state drains.

4 Results
=========

The runs below were made with Rumur 2025.02.02 on two threads.

.. table:: Run results

   ================  =========  ============  ============  ========
   Model             Result     States        Rules fired   Time
   ================  =========  ============  ============  ========
   Message model     no error   28,718,479    91,550,203    169 s
   Pipeline model    no error   2,656,164     12,142,864    74 s
   ================  =========  ============  ============  ========

5 Decisions
===========

The specification is silent on the points below, and the models were
written with the stated choice. Each choice must be added to the
specification, sections 5.4 and 5.5.

1. Start records are added to the backlog of every lane that accepts them,
   because the backlog counts every word dealt and not yet sent.
2. A region's room counts every word dealt to it and not yet fetched by its
   reader, including words still waiting for port A.
3. If every lane is resynchronizing, a run record is dropped and counted as
   dropped, and a trailer is omitted and counted as omitted.
4. A frame takes its table even when every start record was omitted, and
   also when the previous trailer of that table was omitted.
5. Each trailer queue entry holds the frame number, the number of entries
   its frame wrote (taken when the trailer is dealt), the next entry to read
   and an abandoned flag. Entries from that count on are sent as the invalid
   code without a read, because the table still holds an older frame's
   entries there.
6. The abandoned flag is set by the table write itself and stays set. A
   write of row r by any later frame of the same table abandons a queued
   trailer whose next entry is at or below r and whose frame wrote row r.
   A comparison of the table's present owner and fill at read time is not
   enough, because a third frame can take the table with fewer rows.
7. An entry that is abandoned in the cycle of its read is not read from the
   macro, so the index tables never see a read and a write of one address in
   one cycle.
8. A fetch stops after the last word of a trailer header. The reader then
   reads the trailer's entries and continues in the region afterwards, so
   that a following start record cannot overtake the entries.
9. The write assemblers take dealt words one cycle after dealing. Port A
   writes a full line first, and otherwise the lowest lane with new words.
   A reader whose line is being written by port A gives up its turn, and
   port B goes to the next reader in the round robin.
10. The dealer sees each lane's transfers one cycle late, as a registered
    drain.

6 Counterexamples
=================

Two faults were found in the rules as written. Each can be replayed by
setting the named constant in ``lane_messages.m`` to 1.

6.1 Trailer abandoned only for frame F+2
----------------------------------------

Section 5.4 abandons a trailer of frame F only for an entry written by frame
F+2. If F+2 writes nothing, a later frame of the same table overwrites the
entries unseen (constant ``LITERAL_ABANDON``, 22 steps):

1. Frame 0 completes row 0 and is aborted in row 1. Its trailer is dealt to
   lane 1 and waits behind a stalled port.
2. Frames 1, 2 and 3 are each aborted before their first row completes.
3. Frame 4 takes table 0 and writes row 0.
4. Lane 1 sends the trailer of frame 0, whose entry 0 is now frame 4's.

The rule must name any later frame of the same table. The testbench must
hold one lane not ready over a frame with one row, three frames aborted in
row 0, and a fourth frame that completes row 0, and then check that the
first trailer gives the invalid code from entry 0 on and is counted once.

6.2 Two trailers on one index table
-----------------------------------

Each index table has one read port, and the specification gives no rule
for two lanes that read one table together (constant ``SHARED_INDEX_PORT``,
21 steps):

1. Frame 0 completes both rows. Its trailer goes to lane 1, which sends the
   header and entry 0 and then stalls.
2. Frame 1 is aborted before its first row.
3. Frame 2 takes table 0, writes row 0 and is aborted in row 1. Row 0 lies
   below the next entry of frame 0's trailer, so that trailer is not
   abandoned.
4. Frame 2's trailer is dealt to lane 0, which reaches its entry 0 while
   lane 1 still has to read entry 1 of frame 0.

The specification must state that a table's read port serves one lane per
cycle and how the other lane waits (the model's choice is the lower lane
first), and that the waiting lane still counts the entry as unread for
abandonment. The testbench must repeat this case with both lanes ready, so
that both readers want the table in the same cycle.

7 Limits
========

The models leave out the items below, which the testbench must cover.

* Four lanes, whole frames of 192 rows, split runs, continuation records
  and record lengths above the sizes in section 2.
* The run builder, its word ring and record queue, and the rate at which
  they hand records to the dealer. Each record's words are assumed to be
  ready for port A when it is dealt.
* The pixel-domain reset, which returns every part of both models to the
  start state.
* Frame numbers wrapping at 2^16, and the contents of index entries other
  than the frame that wrote them.
* In the pipeline model, more than two frames. Abandonment and the shared
  index port are therefore checked in the message model only, and the
  pipeline model cannot reach two trailers on one table.
* The 7-cycle bound from a fetch to ``ln_data``. The pipeline model only
  bounds how long a lane with words due stands still.
* The read slots of the lane readers as built. The pipeline model follows
  the earlier rule of a round-robin grant among readers with four free
  words, and a fetch within one line. The design now gives port B to lane
  ``cycle mod 4`` and lets a fetch run into the next line (specification,
  section 5.5), so the model's arbitration is a different one, and the
  testbench's lane checks and the packer unit test stand for the built
  rule.
