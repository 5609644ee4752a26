Reassembly models
=================

The reassembly protocol of ``urt_port`` is checked in two Murphi models before
and alongside its RTL. The message model (``model/reassembly.m``) takes the
delineator's events, the age-outs and the page walk one message at a time and
checks the rules of the interface specification (Reassembly, Pages and the
output queue, Aging). The pipeline model (``model/context_pipeline.m``) runs
the context file cycle by cycle, with the word slot of three cycles, the
context table, the page pool, the discard map, the output queue and the page
walk, and checks the aging race at the level of single cycles, with the age
checks scheduled as ``rtl/context_file.sv`` schedules them. Both models are
checked with Rumur, a Murphi model checker that generates a C verifier.

Running the models
------------------

Run ``make model`` in the top directory. The target installs the Debian
package ``rumur`` if it is missing, generates each verifier with four threads,
compiles it with ``cc -O2 -mcx16`` and runs it. Each run is limited to five
minutes and logged to ``build/model/NAME.log``. The target prints the state
count and time of each model, and it fails on a failed invariant or assertion,
a violated liveness property, an unexpected message, a cover point that is
never reached, or a run past the limit. When a check fails, the log holds the
counterexample as a trace of rules with the state changes after each rule.
Run ``make model-cases`` to see the pipeline model refuse a pipeline without
the age check's cancel (see Checking that the models fail).

The models were last checked with ``make model`` at commit ``662cbe4``, with
Rumur 2025.02.02 on the 15-core development machine:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``reassembly``
     - 2,873,724
     - 8,987,527
     - 58 s (19 s to explore, the rest for liveness)
     - no error
   * - ``context_pipeline``
     - 2,863,564
     - 20,627,478
     - 169 s (47 s to explore, the rest for liveness)
     - no error

Before its age checks followed the RTL, the pipeline model had 500,336 states
and took 25 s. Most of the growth comes from the writes to ``AGE_LIMIT``,
which the model needs in order to reach the read-cycle position of the scan
(see The pipeline model). With those writes taken out, the model has 658,126
states.

Sizes
-----

Both models are cut to the smallest size at which every request can meet
another: three Port-IDs on two contexts, so that a header can find every
context open, and three pages with a cap of two, so that one page stays in
reserve and the cap, the pool and the frame limit can each refuse a page.
Every drop cause and every race of interest is a cover point, and each is
reached. A first version of the message model with four pages and a cap of
three had 17.4 million states, and its liveness pass did not end within five
minutes.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Message model
     - Pipeline model
   * - Port-IDs in traffic, each on its own GEM index
     - up to 256
     - 3
     - 3
   * - Contexts (``CONTEXTS``)
     - 56
     - 2
     - 2
   * - Pages (``PAGES``)
     - 256
     - 3
     - 3
   * - Open-frame cap (``OPEN_PAGE_CAP``)
     - 192
     - 2
     - 2
   * - Frames queued or holding pages (``OUT_QUEUE_DEPTH``)
     - 64
     - 2
     - 2
   * - Page size
     - 64 bytes (8 words)
     - 2 words
     - 1 word
   * - Data words in a fragment
     - 1 to 2,048
     - 1 or 2
     - 1 or 2

Data is abstracted. Each data word carries its Port-ID and its position in its
frame, counted from the first word after an LF=1 fragment ends. A truncated
LF=0 fragment marks the rest of its frame with a position that no delivered
frame can reach.

The message model
-----------------

The delineator sends headers (Port-ID, LF), data words and truncations into a
one-entry channel, and it may stop sending at any point after it has finished
the fragment in progress. An age-out of an expired context may enter the
channel whenever the channel is empty, so it can fall between any two
messages. The RTL checks a context in every word slot, as the pipeline model
shows cycle by cycle, and at the level of messages each of those checks lies
between two messages. The context file takes each message whole. The page walk takes a queued frame
and sends and releases one page per step, and it may pause at any step, which
stands for ``fs_ready`` low. A context may pass its age limit at any step.

A message that the receiver's state does not expect stops the check: a data
word or truncation outside a fragment, a header inside one, a data word of
another Port-ID, a frame queued into a full output queue, an allocation of a
page that is not free, and a release of a page that is free.

The pipeline model
------------------

Each rule of the pipeline model is one core cycle. A word slot takes three
cycles: match, read and update. Events reach the context file only in the
match cycle of a slot, and a slot takes a header, a data word, a truncation,
or nothing. A header matches its Port-ID against every open entry. A header
that arrives inside a fragment ends that fragment in its own match cycle, so
the entry that it releases is out of the match. Data words and truncations use
the context in the fragment register, which the header's update wrote. The
read stage registers the entry, the limits and the discard bit, and the update
stage writes the entry back whole from that register. The page walk runs
beside the pipeline and releases one page per cycle after it has read the
page's link, and the pipeline sees a released page from the next cycle on. A
context may pass its age limit in any cycle, and ``AGE_LIMIT`` may be written
to 0 or back to a limit between any two cycles.

Age checks run beside the word slots. A check is issued in every cycle in
which aging is on, no event arrives and no header is read (``age_issue``),
and at the earliest three cycles after the last issue (``age_wait``). It takes the entry that the scan points at (``age_select``)
through a match, a read and an update cycle of its own, and the scan moves on
when the check commits. For a check issued in cycle *a*:

.. list-table::
   :header-rows: 1

   * - Cycle
     - RTL
     - Model
   * - *a*
     - The entry is put on the read port and its valid bit and first time
       are latched. ``age_touched`` starts with the writes to the entry in
       this cycle.
     - The check takes ``age_select`` and watches for writes to its entry.
   * - *a* + 1 (``read_age``)
     - The age is compared with the limit. The Port-ID, head and byte count
       are latched again, and the writes of this cycle are added to
       ``age_touched``.
     - The check registers whether the entry is open and expired, and its
       frame.
   * - *a* + 2 (``commit_age``)
     - A header that cuts a fragment in this cycle holds the check back, and
       the scan stays on the entry. Otherwise the check commits
       (``age_commit``), the scan moves on, and an expired entry is released
       unless ``age_cancel`` holds. The release frees the entry, marks the
       discard map, returns the open pages and sends a dropped descriptor.
     - The same, after the slot's own stage in that cycle.

A check is cancelled (``age_cancel``) when one of these holds in its commit
cycle:

* the entry was opened, released or written back in cycle *a* or *a* + 1
  (``age_touched``)
* a fragment is in progress and the fragment register selects the entry
  (``frame_active``, ``frame_entry``)
* a header that hit the entry is being read (``read_header``,
  ``hit_pending``)
* the entry is free.

The entry's progress fields are written only at the end of an LF=0 fragment,
so the words inside a fragment do not touch the entry. The fragment register
keeps the entry that it selected after a drop, until the fragment ends.

Where a check meets the word slots depends on the cycle of the slot in which
it is issued:

.. list-table::
   :header-rows: 1

   * - Issued in
     - Commits in
     - What the check meets there
   * - match cycle (a slot with no event)
     - update cycle of the same slot
     - no commit of an event, because the slot is empty
   * - read cycle (a slot with no header)
     - match cycle of the next slot
     - a header's match. A header that cuts a fragment holds the check back,
       and the check is issued again in the update cycle. Otherwise the
       check can release the entry that the header hits, and the discard bit
       that the release writes makes the header's read drop the fragment
       (``DROP_DISCARD``)
   * - update cycle
     - read cycle of the next slot
     - a header's read. A header that hit the entry cancels the check

A header of a context that an age-out released in the cycle before its match,
or two cycles before, no longer finds the entry, and its read finds the
discard bit, so the fragment is dropped. A blocked issue moves to the next
cycle, and the issues after it keep that cycle of the slot. A header blocks
the match and read cycles, any other event blocks the match cycle, and
nothing blocks the update cycle. After a reset the first header therefore
puts the scan into the update cycle, where it stays until ``AGE_LIMIT`` is
next written to 0, and each check commits in the read cycle of the next
slot. The
read-cycle position, and with it the held-back check and the age-out of the
entry that a header hits in its match cycle, is reached only when
``AGE_LIMIT`` is written to 0 and back while words arrive. The model writes
``AGE_LIMIT`` in any cycle to reach it, and it reaches both cases.

The model has no bypass, because the plan states none for the context
pipeline. Every read sees the state at the end of the previous cycle. The
check shows that none is needed, because each slot's update is written before
the next slot's match, and an age check's commit never falls in the cycle of
an event's commit.

Properties
----------

Both models check these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - page is free or held by exactly one frame
     - every page is either in the pool and in no frame, or out of the pool
       and in exactly one chain (open frame, whole frame in progress, queued
       frame, dropped frame waiting for release, or the frame being walked)
   * - one context per Port-ID
     - two open contexts never hold the same Port-ID
   * - discarded Port-ID has no context
     - a GEM index marked in the discard map has no open context
   * - fragment in flight holds its context
     - while a fragment is appended, its context is open and holds its
       Port-ID
   * - open page count matches open frames
     - the count that the cap uses equals the pages of the open frames
   * - held frame count matches frames with pages
     - the count that the frame limit uses equals the frames that hold pages
   * - frame completes at its last fragment (assertion)
     - a frame is queued exactly when its LF=1 fragment ends
   * - word out of place, word of another Port-ID (assertions)
     - the page walk finds the frame's words at positions 0, 1, 2 and on, all
       of its Port-ID, so a delivered frame is exactly its fragments in order
   * - frame leaves ahead of an earlier frame (assertion)
     - frames leave in the order in which their last fragment ended
   * - drains to idle with every page free (liveness)
     - from every reachable state, the port can reach a state with no open
       context, an empty queue and every page free, with no new fragment

The message model also checks that an open frame's chain ends at its tail page
and that an open context holds a page between its fragments. The pipeline
model also checks that an age-out drops the frame that its check read
(assertion "aged entry changed after its read"), and that a context past the
limit sees a check commit within ``CONTEXTS`` + 2 slots (``AGE_BOUND``),
counted from the limit, from its last check, or from the write that turns
aging on. One of the two extra slots is lost when that write puts the first
check into a read cycle, and the other when a cutting header holds that check
back. With ``CONTEXTS`` + 1 the invariant fails after 291,860 states (one
thread, the model of ``662cbe4``). Without writes to ``AGE_LIMIT`` the scan
stays in the update cycle, and the bound of ``CONTEXTS`` slots holds (658,126
states).

Besides the drop causes, the pipeline model's cover points are an age check
issued in each of the three cycles of a slot, each of the first three cancel
conditions with an expired entry, a check held back by a cutting header, the
age-out of the entry that a header hits in the same cycle, and headers
dropped through the discard map one and two cycles after the age-out of
their context. Every one of them is reached.

What the models leave out
-------------------------

* Bytes. Pages hold two words (one in the pipeline model), and byte counts,
  write packing and the partly filled row are reduced to a word count.
* Unknown Port-IDs and writes to the GEM table. Every Port-ID in the models is
  known, and no two share a GEM index.
* Time. The age limit passes at a free step, not at a count of cycles, and
  ``AGE_LIMIT`` is only on or off.
* The fragment register's progress fields. The pipeline model reads and writes
  the entry at each data word, where the RTL keeps the frame in the fragment
  register and writes the entry back at the end of an LF=0 fragment. Only the
  writes that the RTL makes count against an age check.
* HEC, delineation and idle frames, which reach the context file only as
  headers, words and truncations. An rx reset is a truncation.
* Telemetry, the sketch record, T-CONT statistics and the other registers.
* The beats of a page. A page leaves in one step or cycle.

Decisions
---------

The models had to settle these points, which the specification should state:

#. Word slots are aligned to a free-running count of three cycles, and a word
   that arrives during a slot waits for the next slot. An age check runs
   beside the slot's event, so a header, a data word or a truncation and one
   age check can be in the pipeline together. The check therefore needs the
   four cancel conditions given under The pipeline model, not only the
   fragment register. Because of the alignment, a check never commits in the
   cycle in which an event commits, so the release can share the discard
   index, the open-page count and the descriptor with the event's commit.
#. A truncation takes a word slot of its own (``EV_TRUNC``), ahead of the
   header that ended the fragment, so that the header's match sees the freed
   context and the discard bit. The RTL has since dropped that slot: with it,
   allocations of two words cut in a row arrive faster than the port drains
   them, and the lane FIFO overflowed. The header that cuts a fragment now ends
   it in its own match cycle, the released context is masked out of the match,
   and an age check that would commit in that cycle is held back and issued
   again. The pipeline model takes both the truncation in its own slot (an rx
   reset, or a start of allocation that sends no header) and the cutting
   header.
#. Only headers match Port-IDs. Data words and truncations address the context
   held in the fragment register from the header's update to the update of
   the fragment's last word or truncation.
#. The age scan checks one context per word slot in turn, open or free, in a
   cycle with no event and no header read, and moves on whether or not the
   check is cancelled. It does not move on from a check that a cutting header
   holds back. The limit is compared in the check's read cycle. An expired
   context that takes a continuation is not made younger, so after an LF=0
   continuation it is released at its next check. An age-out of the entry
   that a header hits in the header's match cycle wins, and the header is
   dropped through the discard map that the age-out marks.
#. A dropped frame that holds pages is queued as a dropped entry, and the page
   walk releases its pages in queue order without sending beats. It counts
   against the queue's limit of frames until its last page is released, and its
   pages appear in ``STATUS`` as free only then.
#. The frame count for ``DROP_QUEUE`` rises when a frame takes its first page
   and falls when the walk releases its last page. The page count for the cap
   rises with each page of an open frame and falls by the frame's pages when
   the frame completes or is dropped.
#. When more than one limit refuses a page, exactly one counter takes the drop,
   in the order ``DROP_QUEUE``, ``DROP_CAP``, ``DROP_PAGE``.
#. The discard bit is read before the context match, and the header of the
   next LF=1 fragment of that GEM index clears it. That fragment is dropped.
#. A truncated LF=1 fragment drops its frame and does not mark the discard
   map. A truncated LF=0 fragment marks it, even when it carried no data word.
#. A whole frame (LF=1 with no open context) is held in its own register,
   takes pages without the cap, and counts against the frame limit.

What the models found
---------------------

The models as committed find no error. The pipeline model on the RTL's age
schedule (commit ``662cbe4``) finds none either, and it reaches the race that
the schedule allows:

**Age-out in a header's match cycle.** A check issued in a read cycle commits
in the match cycle of the next slot, where it can release the entry that a
header hits. The header's read then finds the discard bit that the release
wrote, so the fragment is dropped, and no property fails. The model's
shortest path to the case, one slot to a line:

#. A header of Port-ID 1 (LF=0, one data word) opens context 0. ``AGE_LIMIT``
   is written to 0 in the slot.
#. The data word takes a page. Context 0 passes the limit.
#. The slot is empty. ``AGE_LIMIT`` is written back after its match cycle, so
   a check of context 0 is issued in the read cycle and reads it expired in
   the update cycle.
#. A header of Port-ID 1 arrives. In its match cycle the header hits
   context 0, and the check commits and releases context 0 (``DROP_AGED``)
   and marks the discard bit of Port-ID 1. The header's read takes the
   discard bit, and the fragment is dropped (``DROP_DISCARD``).

Three faults of the specification were found with changed copies of the
first pipeline model and of the message model (commit ``f7ddb13``), in which
age-outs ran in empty slots only:

**Aging bound.** The specification said that a context is released at the
latest 48 empty slots after it passes the limit. A check that a fragment in
flight cancels breaks this. In the pipeline model without the reset of the
count at a cancelled check, the invariant fails after 1,032 states. Context 0
opens on a header of Port-ID 1 (LF=0, one data word). Context 0 passes the
limit in the next slot, which is empty and checks context 1. The following
slot is also empty and checks context 0, but the data word has not arrived, so
the check is cancelled. Two empty slots have passed and context 0 is open, and
the scan next reaches it two empty slots later. At full size the release can
come 96 empty slots after the limit, and later still if the next check is
cancelled too. The specification should say that a context is released at the
first check after the limit at which no fragment of it is in progress, and
that each context is checked once in every 48 empty slots. ``doc/interface.rst``
now gives the first rule and a check in every slot, so that each of the 56
contexts is checked once in every 56 slots.

The model of ``662cbe4`` bounds the wait for a check at 56 slots only while the
scan stays in the update cycle, which it does from the first header after a
reset. After ``AGE_LIMIT`` is written to 0 and back, the wait counted from the
write can reach ``CONTEXTS`` + 2 slots (see Properties), and a header that
cuts a fragment can then hold a check back by one slot until the next header
moves the scan into the update cycle.

**Unknown Port-IDs.** A fragment dropped as ``UNKNOWN`` does not mark the
discard map. With GEM table writes added to the message model, the data check
fails after 4,265 states (with truncations left out to keep the trace
plain). The entry of Port-ID 1 is cleared, a fragment of
Port-ID 1 with LF=0 and two words arrives and is dropped as unknown, and the
entry is written back. The next fragment of Port-ID 1 has LF=1, finds no
context and leaves as a whole frame without the first two words. A write
between fragments of an open frame gives a frame with a gap in the same way,
and the open context stays open until it ages out. The specification should
either forbid a change to a valid entry while its Port-ID can carry traffic,
or make a GEM table write drop the open frame of the old Port-ID and mark its
GEM index.

**Aging off.** ``AGE_LIMIT`` resets to 0, which turns aging off. With aging
removed from the message model, the liveness property fails. A header of
Port-ID 1 with LF=0 opens context 0, its word takes a page, and traffic stops.
The context and its page are then held until a core reset, and a later frame
of the same Port-ID is appended to the stale one. The specification should
say so and require software to set ``AGE_LIMIT``, or give it a reset value
that is not 0.

Checking that the models fail
-----------------------------

Each model was changed once to show that it finds a fault. The changed copies
of the first five rows were made from the models of ``f7ddb13``, checked in
``build/model/`` and not kept. The last row is kept as
``tests/cases/model_no_age_cancel.sed``, and ``make model-cases`` applies it to
the pipeline model, runs the checker on one thread, and passes only when the
named property fails.

.. list-table::
   :header-rows: 1

   * - Model and change
     - Result
   * - message model, cancel removed from the age-out
     - "fragment in flight holds its context" fails after 68 states: a header
       of Port-ID 1 (LF=0) opens context 0, context 0 passes the limit, and
       the age-out in the empty slot before the data word frees it
   * - pipeline model, cancel removed from the age-out
     - "fragment in flight holds its context" fails after 186 states, in the
       same case cycle by cycle
   * - pipeline model, cancel removed, a freed entry keeping its old fields,
       and only the page property kept
     - "page is free or held by exactly one frame" fails after 7,171 states
       (the case below)
   * - message model, no discard mark on ``DROP_CONTEXT``
     - "word out of place" after 169,182 states: the LF=1 fragment of the
       refused frame is delivered as a frame of its own
   * - message model, no discard mark on a truncated LF=0 fragment
     - "word out of place" after 747 states: the LF=1 fragment after a
       truncated first fragment with no data word is delivered as a whole
       frame
   * - pipeline model of ``662cbe4``, the age check's release without
       ``age_cancel`` (``make model-cases``)
     - "fragment in flight holds its context" fails after 1,258 states: a
       header of Port-ID 1 (LF=0) opens context 0 while ``AGE_LIMIT`` is
       0, ``AGE_LIMIT`` is written back, and the next slot is empty. Context
       0 passes the limit in that slot's match cycle, and the check issued
       there frees context 0 in the update cycle, before the data word
       arrives

The page case of the pipeline model of ``f7ddb13``, one slot of three cycles
to a line:

#. A header of Port-ID 1 (LF=0, two data words) opens context 0.
#. The first data word takes page 0. Context 0 passes the limit in this slot.
#. The slot is empty. The age-out of context 0 reads it expired, frees it and
   queues page 0 for release.
#. The second data word arrives. The page walk releases page 0 in the read
   cycle, and the update writes the entry back open with pages 0 and 1. Page
   0 is now both free and linked.

Testbench cases
---------------

Each counterexample is a directed test. Times are in word slots. Unless the
table says otherwise, each test ends by checking ``STATUS`` for no open
context and 256 free pages once the port is idle.

.. list-table::
   :header-rows: 1

   * - Test
     - Sequence
     - Expected
   * - ``age_out_before_first_word``
     - A header of one Port-ID with LF=0, the age limit passing before its
       first data word, and a check of its context committing between the
       header and the word
     - The check is cancelled, the fragment is stored, and
       the frame is dropped at a later check (``DROP_AGED``) with its pages
       returned
   * - ``age_out_between_words``
     - A two-word continuation of an open context, the limit passing during
       the first word, and a check of the context committing between the two
       words
     - As above. No page is both free and in a frame
   * - ``age_limit_each_slot``
     - A continuation whose header arrives in each slot from three before to
       three after the limit, with empty slots between its words
     - The continuation is either appended or dropped through the discard
       map (``DROP_DISCARD``), never delivered with a gap
   * - ``continuation_after_age_out``
     - An age-out that releases a context in the slot just before that
       context's continuation, then an LF=1 fragment
     - Both fragments are dropped (``DROP_AGED`` once, ``DROP_DISCARD`` twice)
       and the next frame of the GEM index is delivered
   * - ``age_check_cancelled``
     - A context that passes the limit while a long fragment of it is in
       progress when the scan reaches it
     - The cancelled check is followed by one every 56 slots, and the
       context is released at the first of them after the fragment ends
   * - ``age_out_in_header_match``
     - ``AGE_LIMIT`` written to 0 and back after a data word, so that checks
       commit in match cycles, then the continuation of an expired context
       whose header's match cycle is the commit of that context's check
     - The context is released (``DROP_AGED``), the continuation is dropped
       through the discard map (``DROP_DISCARD``), and no page is lost
   * - ``age_check_held_by_cut``
     - ``AGE_LIMIT`` written as above, then a header that cuts a fragment in
       the commit cycle of a check of an expired context of another Port-ID
     - The check is issued again in the update cycle, and the context is
       released one slot later
   * - ``context_exhaustion_marks_discard``
     - Two open contexts, a third Port-ID with LF=0 then LF=1
     - The LF=0 fragment counts ``DROP_CONTEXT`` and the LF=1 fragment
       ``DROP_DISCARD``. Nothing of the third Port-ID's frame leaves
   * - ``truncated_empty_first_fragment``
     - A header with LF=0 directly followed by a start of allocation, then an
       LF=1 fragment of the same Port-ID
     - ``DROP_TRUNC``, then ``DROP_DISCARD``
   * - ``unknown_first_fragment``
     - The GEM entry cleared, an LF=0 fragment, the entry written back, an
       LF=1 fragment
     - As the specification decides (see Unknown Port-IDs)
   * - ``aging_off_silent_port_id``
     - ``AGE_LIMIT`` at 0, an LF=0 fragment, then no traffic on that Port-ID
     - The context and its pages stay held. With ``AGE_LIMIT`` set, they are
       released
