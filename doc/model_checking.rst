==============================
Egret-RMAP protocol models
==============================

1 Design
========

The ordering of invalidates, inserts, fences and flushes is checked in two
Murphi models before the RTL of the tracker, the owner lanes and the slice
pipeline is written. The message model holds the top, the slices and the
owners as queues of messages, and is run in two configurations: the base
configuration with core resets, and the error configuration, which adds
uncorrectable slice errors at a smaller size. The pipeline model holds one
slice cycle by cycle. ``make model`` runs all three with the Rumur model
checker (Debian package ``rumur``), compiled with
``cc -O2 -mcx16`` and run on 4 threads with a limit of 300 s each. The
error configuration is made from rmap_messages.m by changing four
constants (SLOTS 1, DEPQ_DEPTH 1, RECQ_DEPTH 1, SLICE_ERRORS 1).

Table 1 lists what each model contains.

.. list-table:: Table 1. Model contents
   :header-rows: 1

   * - Model
     - Contents
   * - rmap_messages.m, base
     - 2 owners, 2 pages, 2 slices (page p in slice p), 2 tracker slots with
       tag {round, slot}, splitter, own_ins checked in the cycle that
       accepts a command, per-owner counts of entered and taken FLUSHes
       (0 to 2), the core reset's ACK filter, an entry FIFO of one place
       whose room alone sets own_ins readiness, insert bus to every lane,
       slice command queues of one place as lane credit, dep\_ queues
       (depth 2), gather lanes that take each MARK and FLUSH on their own,
       owner record queues (depth 2), both fence rounds, and core resets
       followed by FLUSH. Owner 0 requests, caches and inserts
       translations and holds an outstanding translation request that a
       FENCE can mark for discard. Both owners take every record, FLUSH
       included, while their commands wait, and answer each FLUSH with its
       own FLUSH_ACK.
   * - rmap_messages.m, error
     - The base configuration with 1 tracker slot, dep\_ queues and owner
       record queues of one place, and uncorrectable slice errors. A
       failing slice stops taking commands, sends FLUSH behind the entries
       on its dep\_, loses its index, finishes the commands that it holds
       as misses (a MARK leaves behind the FLUSH), and takes commands
       again once its command queue and dep\_ are empty.
   * - rmap_pipeline.m
     - One slice: P0 command register, P1 to P5, index write forwarding for
       the three cycles after P4, the port rule, the hit buffer with its
       reservations, the hazard table, the walker at two cycles a record,
       the free list, and the commands LOOKUP, INSERT, INSERT_REJECT, MARK
       and global WALK. 2 sets in 2 macros, 1 way, 2 pages in set 0,
       3 records, 5 hit-buffer places, HAZARD_DEPTH 1, dep_ready free in
       every cycle.

2 Results
=========

Table 2 gives the figures of the last run of ``make model`` (4 threads
each), as printed by the target.

.. list-table:: Table 2. Last run
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - rmap_messages, base
     - 1,866,587
     - 10,065,000
     - 32 s
     - no error
   * - rmap_messages, error
     - 2,146,744
     - 10,495,587
     - 26 s
     - no error
   * - rmap_pipeline
     - 3,373,890
     - 17,764,072
     - 274 s
     - no error

The pipeline model spends most of its time in the liveness pass, and its
run ends 26 s inside the limit on this machine. The message model checks deadlock as an
invariant and has no liveness pass.

3 Properties
============

Table 3 lists the properties of the message model. Every message that
arrives in a state that does not expect it stops the run with an error.

.. list-table:: Table 3. Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - When the last second-round ACK arrives, no owner holds a translation
       of the range that existed when the request became active, and no
       such translation request is outstanding without its discard mark.
   * - Data
     - Every translation that an owner holds is in the index, or on its way
       there, or has a PATCH, POISON or FLUSH on its way back to the owner.
       An owner never receives a PATCH or POISON for a translation that it
       does not hold, other than one of an INSERT sent before the owner
       let that translation go, and a chain never holds two live records of
       one owner.
   * - Order
     - An owner receives a FENCE only for an active slot in the round that
       the tracker is in, and every ACK that passes the reset filter is for
       such a fence. A FLUSH is taken only after it has entered the lane.
   * - Deadlock
     - In every state with a request, an unanswered FLUSH, a recovering
       slice or a message pending, some step of the top, the slices or the
       owners can fire.

Table 4 lists the properties of the pipeline model.

.. list-table:: Table 4. Pipeline model properties
   :header-rows: 1

   * - Property
     - Check
   * - Walked once
     - A hit detaches only live records, and the walker reads and frees
       only detached records.
   * - No reuse
     - The free list hands out only free records, an insert links only to a
       live chain, and the free map equals the set of free records.
   * - One hit
     - A hit on a chain that is already detached stops the run ("two
       lookups of one page both hit").
   * - Order
     - Every dep\_ entry leaves after every MARK of an older command and
       before every MARK of a younger one.
   * - Resources
     - The hit buffer never overflows, and P1 never reads a macro that P5
       writes in the same cycle.
   * - At rest
     - With the pipeline, hit buffer, hazard table and walker empty, every
       record is free or on an indexed chain.
   * - Deadlock
     - From every state a state with all of the above empty can be reached.

4 Rules for the specification
=============================

The architecture leaves the following open. The models were run with these rules,
and the specification must state them.

Top and owners:

1. From a core reset until an owner's first answered FLUSH_ACK, the top
   drops every ACK of that owner. ACKs from before the reset otherwise
   reach free or reused tracker slots.
2. The top counts for each owner the FLUSHes that entered its lane and
   those that the owner took. A FLUSH_ACK accepted while the taken count is
   non-zero answers one FLUSH and lowers both counts. A FLUSH_ACK accepted
   at or before the take is dropped. INSERTs of an owner with an
   unanswered FLUSH go to their slice as INSERT_REJECT.
3. An owner takes every record, FLUSH included, while its commands wait
   for own_ins, and answers each FLUSH with its own FLUSH_ACK in order.
   At a core reset it drops its unsent FLUSH_ACKs, because a FLUSH_ACK
   from before the reset would answer the reset's FLUSH and let an older
   ACK through rule 1. Its unsent INSERTs and ACKs stay.
4. On FLUSH an owner drops its unsent INSERTs with its translations. A
   PATCH or POISON of a translation that it holds is applied even when it
   comes from an INSERT sent before a FLUSH, and the owner then drops that
   translation's unsent INSERT.
5. A FENCE carries the range of its request, and the owner marks every
   outstanding translation request of that range for discard.
6. The splitter takes one request at a time. At activation it notes how
   many entries of the entry FIFO each lane is still owed, and the
   request's commands enter that lane only after those entries.
7. The second-round MARK enters the entry FIFO and goes to every lane in
   one bus cycle, so it waits until every lane has credit.

Slice:

8. Forwarding takes the youngest of the three writes of the same set (the
   write in P5, then the writes of one and two cycles before).
9. A P5 record write owns the dependent table, and the walker's read waits
   one cycle for it.
10. The walker emits a MARK or a poison in one cycle and starts a chain in
    the cycle that it reads the head record.
11. A record freed by the walker may be allocated at P4 in the same cycle.
12. Admission to P1 counts the hit-buffer entries after this cycle's push
    and the reservations of the commands in P2 to P5 after the shift.
13. Each set read of a WALK is admitted to P1 on its own, and the WALK
    holds P0 until its last set has entered P1.
14. A slice that meets an uncorrectable error takes commands again only
    after every entry on its dep\_, a MARK behind the FLUSH included, has
    left.

5 Counterexamples
=================

Each counterexample below was printed by a run of the message model. The
step lists are shortened from the checker's traces.

Owner queue overflow (printed "queue overflow"):

1. Owner 0 obtains pages 0 and 1 and queues both INSERTs.
2. Core reset. Owner 0 takes FLUSH and drops both translations.
3. Owner 0 obtains both pages again, and its queue exceeds four entries.

Fixed by rule 4.

Old FLUSH_ACK opens the tracker early, base configuration with owners
that keep their unsent FLUSH_ACKs across a core reset (printed "ACK for a
free slot"):

1. Two core resets. Owner 0 takes both FLUSHes and sends one FLUSH_ACK,
   which answers the second reset's FLUSH. The other FLUSH_ACK stays
   queued.
2. A request becomes active in slot 0, and owner 0 takes its round-0
   FENCE and queues ACK behind the old FLUSH_ACK.
3. Core reset. Owner 0 takes the new FLUSH, then sends the old FLUSH_ACK,
   which answers it and ends the ACK filter.
4. Owner 0 sends the ACK, which reaches a free slot. With a new request in
   that slot, the ACK would count for it.

Fixed by rule 3.

Two FLUSHes in a lane with the entry FIFO full, error configuration with
an owner that takes a FLUSH only when no FLUSH_ACK of its own is unsent
(printed "invariant "no deadlock" failed"):

1. Slice 1 meets an uncorrectable error. Owner 0 takes its FLUSH and
   answers it, obtains page 0 and sends its INSERT, which waits in the
   entry FIFO for slice 0. A request becomes active.
2. Owner 1 takes slice 1's FLUSH and queues FLUSH_ACK. Slice 1 recovers
   and passes the request's commands.
3. Slice 0 meets an uncorrectable error and sends FLUSH to both lanes,
   followed by the request's MARK. Owner 0 takes its FLUSH and the FENCE.
4. No step can fire. The FIFO's INSERT waits for slice 0, so own_ins
   refuses owner 1's FLUSH_ACK. Owner 1 holds slice 0's FLUSH back because
   its FLUSH_ACK is unsent, so the MARK for owner 1 cannot leave slice 0's
   dep\_, and slice 0 cannot end its recovery.

Fixed by rule 3.

ACK across a core reset, with the plan's rule that only INSERTs are
discarded (printed "ACK for a free slot"):

1. A request for page 0 becomes active, and owner 0 takes its FENCE and
   queues ACK.
2. Core reset. The slot is freed.
3. Owner 0 sends the ACK, which reaches the free slot.

Fixed by rule 1.

The pipeline model printed one more error ("dep\_ order differs from
command order") that came from the model itself: the stage copies were
taken before a MARK left dep\_ and did not see its count drop. The model
was corrected, and no rule follows from it.

6 Seeded errors
===============

Each model was run with one rule broken, from a copy in the build folder,
and failed. Table 5 gives the break and what the checker printed. The
first, third and fourth runs used 2 threads and the second used 4, so the
state counts at the error vary with the thread count. The last
pipeline break was also run through ``make model`` with the model folder
pointed at the copy, and the target failed with ``model: seed_pipe2
FAILED``. The first two message model breaks were not repeated on the
present message model. The last two rows were run on 4 threads.

.. list-table:: Table 5. Seeded errors
   :header-rows: 1

   * - Model
     - Break
     - Checker output
   * - rmap_messages
     - Completion on the first-round ACKs, with no second round
     - ``completion leaves while an owner may use a translation of its
       range`` after 201,780 states. Owner 0's INSERT was accepted after
       the request became active and was still an INSERT_REJECT in the
       insert queue.
   * - rmap_messages
     - ACKs accepted during the flush wait (the plan's rule)
     - ``ACK for a free slot`` after 36,295 states
   * - rmap_pipeline
     - No forwarding
     - ``invariant "at rest every record is free or on an indexed chain"
       failed`` after 386,857 states. Two back-to-back INSERTs of page 0
       both started a chain, and the first record was lost.
   * - rmap_pipeline
     - No forwarding to LOOKUP and WALK reads
     - ``two lookups of one page both hit`` after 574,326 states. A WALK
       cleared page 1 and a LOOKUP of page 1 close behind it hit too.
   * - rmap_messages, error
     - An owner takes a FLUSH only when no FLUSH_ACK of its own is unsent
     - ``invariant "no deadlock" failed`` after 197,326 states (section 5)
   * - rmap_messages, base
     - Owners keep their unsent FLUSH_ACKs across a core reset (rule 3)
     - ``ACK for a free slot`` after 49,189 states (section 5)

7 Limits of the models
======================

The message model leaves out the range WALK (requests use lookups only),
the register port, the request buffer, completion data and the clk_reg
reset. Only owner 0 caches and inserts translations, of page 0 alone, so
a chain holds at most one record and owner 1 only takes records and
answers FENCEs and FLUSHes. Inserts into a full set or with no free record
are covered by the pipeline model only. own_ins is checked in the cycle
that accepts a command, with no pin register, and the lane credit is the
one place of the slice command queue, so an entry in a lane at a slice
error finishes as a miss instead of waiting for the recovery. The entry
FIFO has one place. Deadlock is checked, livelock is not. A core reset is
one step, so the model has no edges at which rst_core_n is low before the
block enters reset, when the block can still hand over records (interface
specification, section 2), and the part of owner rule 7 for a FLUSH taken
at those edges is outside it.

Three bounds hold the environment. A core reset comes only while no owner
holds more than one unsent FLUSH_ACK, a slice fails only while no slice
recovers and no owner has two unanswered FLUSHes, and a slice error is an
event of its own, not tied to the command that reads the bad entry. The
index is lost at the error rather than at the end of the recovery, which
is the same to the owners because every command after the error finishes
as a miss.

Slice errors are checked only in the error configuration, with one
tracker slot and queues of one place. Two owners caching translations,
and slice errors at the base configuration's size, each ran past the
limit at more than 13 million states.

The pipeline model leaves out SEC-DED, the scrub write, uncorrectable
errors and the chain error, the result port, the skid buffer (P0 is one
register), ranged WALKs and the page recovery. It has one way, so the hit
buffer is scaled to one place for each of P1 to P5 and a WALK reserves
one place a set. Each run offers at most six commands and holds at most
two MARKs in flight, because the unbounded version ran past the limit at
more than 24 million states.

8 Bench cases from the models
=============================

- Top: two one-page invalidates of page X back to back, so that one slice
  receives LOOKUP X, MARK, LOOKUP X, with X indexed. Exactly one PATCH of
  X leaves, and both completions wait for their second-round ACKs.
- Top: an owner sends INSERT of page X in the cycle that an invalidate of X
  becomes active and in each of the next three cycles. Each insert is
  either found by the lookup or leaves as a POISON before that owner's
  second-round FENCE.
- Top: owner 0 acknowledges the first-round FENCE at once while owner 1
  holds an INSERT of the range behind a stalled own_ins. The completion
  leaves only after owner 1's POISON and second-round ACK.
- Top: an owner's translation request is outstanding when the FENCE of its
  range arrives, and the translation returns after it. The owner discards
  it and sends no INSERT.
- Top: an owner stops sending on own_ins while its record queue fills,
  and keeps taking records. All requests complete once own_ins moves.
- Top: core reset while an owner has an ACK queued for an active request.
  The ACK is discarded, and a new request in the same slot completes only
  on its own ACKs.
- Top: two core resets while an owner holds a FLUSH_ACK for the first. The
  owner drops the old FLUSH_ACK at the second reset, pcie_req_ready stays
  low until the owner's FLUSH_ACK for the second FLUSH, and INSERTs sent
  before it return as POISON records and are counted.
- Top: after a core reset, an owner delays FLUSH_ACK by many cycles while
  another owner sends INSERTs. pcie_req_ready stays low until the last
  FLUSH_ACK.
- Top: slices a and b meet uncorrectable errors during a global WALK while
  owners keep the entry FIFO full of INSERTs, so that every owner lane
  holds two FLUSHes and own_ins_ready is low. Every owner takes both
  FLUSHes, both FLUSH_ACKs of each owner are accepted, and the request
  completes.
- Top: an owner holds an unsent FLUSH_ACK with an ACK behind it when a
  core reset comes. The owner drops the FLUSH_ACK at the reset and takes
  the reset's FLUSH, the top drops the ACK, and pcie_req_ready rises only
  after every owner has answered.
- Slice: two back-to-back INSERTs of one page, then a LOOKUP of that page.
  One hit, and dep\_ carries both records, each exactly once.
- Slice: INSERT of page X followed by LOOKUP of X in each of the next four
  cycles (one run per gap). The LOOKUP hits in every run.
- Slice: WALK followed at once by a LOOKUP of a page that the WALK clears.
  Only the WALK's record leaves on dep\_.
- Slice: INSERT of a second page into a full set, and INSERT with the free
  list empty. Each leaves one POISON in command order.
- Slice: dep_ready held low until the hazard table and hit buffer are
  full, with LOOKUPs, MARKs and INSERT_REJECTs offered in every cycle.
  cmd_ready falls, no entry is lost, and dep\_ keeps command order when
  dep_ready returns.
- Slice: a P5 index write in the same bank as a waiting P1 read, and one
  in the other bank. Only the same-bank read waits, for one cycle.
- Slice: the walker frees the last record in the cycle that an INSERT
  reaches P4. The INSERT takes that record, and the chain that it starts
  is walked once by a later LOOKUP.
