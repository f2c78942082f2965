==============================
Egret-RMAP protocol models
==============================

1 Design
========

The ordering of invalidates, inserts, fences and flushes is checked in two
Murphi models before the RTL of the tracker, the owner lanes and the slice
pipeline is written. The message model holds the top, the slices and the
owners as queues of messages. The pipeline model holds one slice cycle by
cycle. Both are run by ``make model`` with the Rumur model checker (Debian
package ``rumur``), compiled with ``cc -O2 -mcx16`` and run on 4 threads
with a limit of 300 s each.

Table 1 lists what each model contains.

.. list-table:: Table 1. Model contents
   :header-rows: 1

   * - Model
     - Contents
   * - rmap_messages.m
     - 2 owners, 2 pages, 2 slices (page p in slice p), 2 tracker slots with
       tag {round, slot}, splitter, owner command intake with the insert
       check, insert bus, insert queues (depth 1), slice command queues
       (depth 1), dep\_ queues (depth 2), gather lanes that take each MARK
       on their own, owner record queues (depth 2), one shared own_ins
       register (depth 1), both fence rounds, and a core reset at any time
       followed by FLUSH and FLUSH_ACK. Each owner requests, caches and
       registers translations, holds an outstanding translation request
       that a FENCE can mark for discard, and keeps taking records while
       its own_ins messages wait.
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
   * - rmap_messages
     - 16,021,500
     - 92,854,063
     - 229 s
     - no error
   * - rmap_pipeline
     - 3,373,890
     - 17,764,072
     - 188 s
     - no error

The pipeline model spends most of its time in the liveness pass. The
message model checks deadlock as an invariant and has no liveness pass,
because that pass did not finish within the limit at 15.7 million states.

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
       does not hold, and a chain never holds two live records of one owner.
   * - Order
     - An owner receives a FENCE only for an active slot in the round that
       the tracker is in, and the tracker receives an ACK only for such a
       fence and a FLUSH_ACK only while it waits for one.
   * - Deadlock
     - In every state with a request, a FLUSH or a message pending, some
       step of the top, the slices or the owners can fire.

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

1. From a core reset until an owner's FLUSH_ACK, the top discards every
   INSERT and every ACK of that owner. ACKs from before the reset
   otherwise reach free or reused tracker slots.
2. A FLUSH_ACK ends the wait only when own_ins accepts it after the owner
   has taken the FLUSH record from its lane. A FLUSH_ACK accepted earlier
   answers an older FLUSH and is discarded.
3. An owner takes a FLUSH record only when no FLUSH_ACK of its own is
   waiting for own_ins. This is the only record that an owner may hold
   back for own_ins.
4. On FLUSH an owner drops its unsent INSERTs with its translations. Its
   unsent ACKs stay in order.
5. A FENCE carries the range of its request, and the owner marks every
   outstanding translation request of that range for discard.
6. The splitter takes one request at a time. At activation it notes how
   many entries each insert queue holds, and the request's commands enter
   that lane only after that many entries have left the queue.
7. The second-round MARK is placed in all insert queues in one bus cycle,
   so it waits until every insert queue has a free place.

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

5 Counterexamples
=================

Each counterexample below was printed by a run of the message model on
the way to the final version. The step lists are shortened from the
checker's traces.

Owner queue overflow (printed "queue overflow"):

1. Owner 0 obtains pages 0 and 1 and queues both INSERTs.
2. Core reset. Owner 0 takes FLUSH and drops both translations.
3. Owner 0 obtains both pages again, and its queue exceeds four entries.

Fixed by rule 4.

Old FLUSH_ACK after a second reset (printed "FLUSH_ACK that the top does
not expect"):

1. Core reset. Owner 1 takes FLUSH and queues FLUSH_ACK.
2. Core reset again. Owner 1 sends the first FLUSH_ACK, which ends the
   wait.
3. Owner 1 takes the second FLUSH and sends a second FLUSH_ACK, which the
   top does not expect.

Ignoring the second FLUSH_ACK was tried first and led to the next
counterexample.

Old FLUSH_ACK opens the tracker early (printed "ACK for a free slot"):

1. Two core resets leave an old FLUSH_ACK queued at owner 1, and both
   waits end.
2. A request for page 1 becomes active, and owner 1 takes its FENCE and
   queues ACK.
3. Core reset. Owner 1 sends the old FLUSH_ACK, which ends the new wait.
4. Owner 1 sends the ACK, which reaches a free slot. With a new request in
   that slot, the ACK would count for it.

Fixed by rules 2 and 3.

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
state counts at the error vary with the thread count. The last break was
also run through ``make model`` with the model folder pointed at the copy,
and the target failed with ``model: seed_pipe2 FAILED``.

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

7 Limits of the models
======================

The message model leaves out the range WALK (requests use lookups only),
the FLUSH that a slice sends after an uncorrectable error, the register
port, the request buffer, completion data and the clk_reg reset. Each
owner caches only its own page, so a chain holds at most one record, and
inserts into a full set or with no free record are covered by the
pipeline model only. Queues are one or two entries deep. Deadlock is
checked, livelock is not. These cuts were made because the first version
with four translations, two-entry queues and a liveness pass ran past the
limit at more than 32 million states.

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
  old FLUSH_ACK is discarded, pcie_req_ready stays low until the owner's
  FLUSH_ACK for the second FLUSH, and INSERTs sent before it are dropped
  and counted.
- Top: after a core reset, an owner delays FLUSH_ACK by many cycles while
  another owner sends INSERTs. pcie_req_ready stays low until the last
  FLUSH_ACK.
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
