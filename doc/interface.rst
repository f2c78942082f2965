==========================================
Egret-RMAP interface specification
==========================================

1 Function
==========

Egret-RMAP is the reverse-lookup index of the SmartNIC's ATS translations. For
every IOVA page of which a structure owner holds a translation, the block keeps
a chain of dependent records, each naming an owner, a structure index and a
field offset. An ATS Invalidate Request from the PCIe transaction layer is
split into page lookups or index walks, every dependent in the invalidated
range is sent a PATCH or POISON record, and the Invalidate Completion is
returned only after every owner has acknowledged two fences. The block has one
top level (rmap_top) and four identical slices (rmap_slice, instances
u_slice0 to u_slice3). Pages are spread over the slices by a hash.

This document specifies what is seen at the ports and registers of both
levels. A testbench can be written from it alone.

1.1 Terms
---------

The following terms are used throughout.

=============== ==============================================================
Term            Meaning
=============== ==============================================================
page            IOVA bits 47 to 12 (36 bits)
PASID           20-bit process address space ID; a request without a PASID
                prefix, and an INSERT of an untagged translation, use PASID 0
entry           one way of one set of a slice's index: page tag, PASID, head
                pointer, valid
record          one dependent of an entry: kind, owner, structure, field,
                next pointer, last flag
chain           the records of one entry, newest first
range           an aligned power-of-two group of pages, given by a base page
                and log2 of its page count (0 to 36)
tag             4 bits {round, slot}: round 0 or 1, tracker slot 0 to 7
accepted        a valid/ready transfer: valid and ready high at a rising edge
cycle           one period of clk_core unless another clock is named
=============== ==============================================================

2 Clocks and resets
===================

The block has two clocks and two resets. Table 1 lists them.

Table 1. Clocks and resets.

=============== ========= ===================================================
Port            Kind      Description
=============== ========= ===================================================
clk_core        clock     900 MHz (1.111 ns) in function, 100 MHz in scan shift
clk_reg         clock     100 MHz, asynchronous to clk_core; register port only
rst_core_n      reset     active low, resets the clk_core domain
rst_reg_n       reset     active low, resets the clk_reg domain
=============== ========= ===================================================

Each reset is synchronized to its own clock by two flip-flops, for assertion
and for release, so that the logic behind it enters and leaves reset on a
clock edge. A reset is taken when it is low at two consecutive rising edges of
its clock. Every valid and ready output of a port is low from the first rising
edge at which its domain is in reset until the domain has finished the
initialisation of section 12. The minimum length of each reset is 30 ns
(three clk_reg periods). Such a reset is low at two clk_reg edges at least,
whatever its phase, so it holds the clk_reg side in reset for at least two
cycles. That is enough, since every register takes its reset value at the
first edge in reset. Outputs are undefined before the first reset.

In scan shift (test_mode high) the synchronized resets are held inactive.
test_mode and scan_en are low in function.

3 Top-level ports
=================

All data links are valid/ready. A sender holds valid and its data stable until
the transfer is accepted. The ports of rmap_top are listed in Table 2.

Table 2. Ports of rmap_top.

===================== ===== ====== ======== ==========================================
Port                  Dir   Width  Clock    Description
===================== ===== ====== ======== ==========================================
pcie_req_valid        in    1      clk_core Invalidate Request beat valid
pcie_req_ready        out   1      clk_core Request beat accepted
pcie_req_data         in    128    clk_core Request beat (section 4.1)
pcie_req_last         in    1      clk_core High on the second beat of a request
pcie_cpl_valid        out   1      clk_core Invalidate Completion valid
pcie_cpl_ready        in    1      clk_core Completion accepted
pcie_cpl_data         out   128    clk_core Completion (section 4.2)
own\ *k*\ _rec_valid  out   1      clk_core Record for owner *k* (k = 0, 1, 2)
own\ *k*\ _rec_ready  in    1      clk_core Owner *k* accepts the record
own\ *k*\ _rec_data   out   80     clk_core Owner record (section 5.1)
own_ins_valid         in    1      clk_core Owner command valid
own_ins_ready         out   1      clk_core Owner command accepted
own_ins_data          in    96     clk_core Owner command (section 5.2)
reg_req               in    1      clk_reg  Register request, four-phase
reg_we                in    1      clk_reg  Write when high
reg_addr              in    8      clk_reg  Register number
reg_wdata             in    32     clk_reg  Write data
reg_ack               out   1      clk_reg  Register acknowledge
reg_rdata             out   32     clk_reg  Read data, valid while reg_ack is high
reg_irq               out   1      clk_reg  Interrupt, active high level
scan_en               in    1      --       Scan shift enable
test_mode             in    1      --       Test mode
scan_in               in    9      --       Scan chain inputs
scan_out              out   9      --       Scan chain outputs
clk_core, clk_reg     in    1      --       Clocks (section 2)
rst_core_n, rst_reg_n in    1      --       Resets (section 2)
===================== ===== ====== ======== ==========================================

Scan chains 0 to 7 are clocked by clk_core and chain 8 by clk_reg. Chains
invert (SDFH flip-flops). In function scan_out is of no meaning.

4 PCIe formats
==============

4.1 Invalidate Request
----------------------

A request is exactly two beats: the header with pcie_req_last low, then the
payload with pcie_req_last high. Table 3 gives the fields that the block uses.
Other bits are ignored.

Table 3. Invalidate Request beats.

======= ========= ===================================================
Beat    Bits      Field
======= ========= ===================================================
header  15:0      requester ID
header  31:16     device ID
header  36:32     ITAG
header  83:64     PASID
header  84        PASID present
payload 63:12     untranslated address
payload 11        S (size) bit
payload 0         global invalidate
======= ========= ===================================================

A beat with pcie_req_last high that does not follow a header waiting for its
payload, and a header beat that follows such a header, are malformed. The
malformed beat is discarded, the waiting header too in the second case, and
IRQ_STATUS.MALFORMED is set. A header that follows a discarded header starts
a new request. So header, header, payload is discarded whole, and header,
header, header, payload gives one request from the third header. A discarded
request gets no completion.

The range of a request follows the PCIe rule for the S bit. With S low the
range is the single page at address bits 47 to 12. With S high, let n be the
number of consecutive ones in the address from bit 12 upwards. The range then
holds 2^(n+1) pages, with log2 page count n+1 (limited to 36, which covers
every page), and its base page is the address page with its low n+1 bits
cleared. Address bits 63 to 48 are ignored, since IOVAs are 48 bits wide. A
request without a PASID prefix is taken with PASID 0.

A request invalidates every entry whose page lies in the range and whose PASID
equals the request's, or every entry in the range whatever its PASID when the
global bit is set.

4.2 Invalidate Completion
-------------------------

One completion leaves for each request that was accepted whole, in one beat.
Table 4 gives its fields. All other bits are zero.

Table 4. Invalidate Completion.

========= ===================================================
Bits      Field
========= ===================================================
15:0      requester ID of the request
31:16     device ID of the request
34:32     completion count, always 1
95:64     ITAG vector, the bit of the request's ITAG set
========= ===================================================

Completions may leave in any order. A completion means that every owner has
applied every record of the request's range and will not use any
translation of the range obtained before the request was accepted.

5 Owner formats
===============

5.1 Owner records
-----------------

Each owner *k* receives records on its own link own\ *k*\ _rec. Table 5 gives
the four kinds. Bits not listed are zero.

Table 5. Owner record fields.

====== ========== =================================================================
Kind   Bits       Field
====== ========== =================================================================
all    1:0        kind: 0 PATCH, 1 POISON, 2 FENCE, 3 FLUSH
PATCH  5:2        tag of the request that found the record (round 0)
PATCH  21:6       structure index
PATCH  33:22      field offset
PATCH  69:34      page
POISON 5:2        tag of the request that found the record, or 0 for a rejected
                  insert
POISON 21:6       structure index
POISON 33:22      field offset
POISON 69:34      page
FENCE  5:2        tag {round, slot}
FENCE  41:6       base page of the range
FENCE  61:42      PASID of the request
FENCE  62         global bit of the request
FENCE  68:63      log2 of the range's page count (0 to 36)
FLUSH  --         no fields
====== ========== =================================================================

A PATCH or POISON record is the invalidation of one dependent, of the kind
that the owner chose when it inserted it. A POISON record also reports an
INSERT that the block did not keep (section 9.3). A FENCE marks the point at
which every record of its request ahead of it has been sent. A FLUSH tells the
owner to drop every translation that it holds.

5.2 Owner commands
------------------

The three owners share own_ins. Table 6 gives its commands. Bits not listed
are ignored.

Table 6. Owner command fields.

============ ========== ==========================================================
Command      Bits       Field
============ ========== ==========================================================
all          1:0        command: 0 INSERT, 1 ACK, 2 FLUSH_ACK, 3 reserved
all          3:2        owner 0, 1 or 2 (3 is invalid)
INSERT       4          record kind: 0 PATCH, 1 POISON
INSERT       20:5       structure index
INSERT       32:21      field offset
INSERT       52:33      PASID
INSERT       88:53      page
ACK          7:4        tag of the FENCE acknowledged
============ ========== ==========================================================

A command with owner 3 or command 3 is dropped and counted in DROPPED. An ACK
that no FENCE of that owner awaits, and a FLUSH_ACK that no FLUSH of that
owner awaits, are dropped, counted in DROPPED, and set
IRQ_STATUS.UNEXPECTED. An INSERT of an owner that has an unanswered FLUSH is
never stored. It is sent as INSERT_REJECT and returns as a POISON record
(section 9.3). The top counts the unanswered FLUSHes of each owner from the
cycle a FLUSH enters the owner's lane, and each FLUSH_ACK answers one of
them. An ACK is expected only for a FENCE, and a FLUSH_ACK only for a FLUSH,
that the owner took on own\ *k*\ _rec at an earlier edge. One accepted at the
edge of the take, or before it, is unexpected, and a FENCE whose ACK is
dropped still awaits one. From a core reset until
an owner's FLUSH_ACK, every ACK of that owner is dropped and counted in
DROPPED without setting IRQ_STATUS.UNEXPECTED, since it can only answer a
FENCE from before the reset.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase handshake in clk_reg. The requester drives
reg_we, reg_addr and reg_wdata and then raises reg_req, holding all four
until reg_ack is high. The block performs the access in clk_core and raises
reg_ack, with reg_rdata valid for a read. The requester then lowers reg_req,
and the block lowers reg_ack. A new request may start only after reg_ack is
low. An access takes about ten clk_reg cycles.

The address, write data and write enable are captured on the clk_reg side
when the request is taken. The clk_core side performs a write, or samples the
register for a read, exactly once per request.

6.2 Registers
-------------

Registers are 32 bits wide, one to each address. Table 7 lists them.
Unlisted addresses and unlisted bits read zero and ignore writes. A
register of access RO/WC is not changed by a read and is cleared by a write
of any value. The counters (every RO/WC register except ERR_LOG) saturate at
0xFFFFFFFF. Events reach the counters and ERR_LOG three cycles after they are
seen at the ports. An event that reaches a counter in the cycle of a clearing
write is not counted, and one that reaches ERR_LOG in that cycle is logged.

Table 7. Registers.

======= ============= ====== =========== ==================================================
Address Name          Access Reset       Description
======= ============= ====== =========== ==================================================
0x00    ID            RO     0x524D0100  block identifier
0x01    STATUS        RO     --          see Table 8
0x02    IRQ_STATUS    W1C    0           see Table 9; a write of one clears the bit
0x03    IRQ_MASK      RW     0           bit k enables IRQ_STATUS bit k onto reg_irq
0x04    CORRECTED     RO/WC  0           corrected SEC-DED events, all slices
0x05    UNCORRECTABLE RO/WC  0           uncorrectable SEC-DED events and chain errors
0x06    ERR_LOG       RO/WC  0           [1:0] slice of the last uncorrectable event,
                                         [31] an event was logged
0x07    COMPLETIONS   RO/WC  0           Invalidate Completions sent
0x08    REJECTS       RO/WC  0           INSERTs sent as INSERT_REJECT
0x09    DROPPED       RO/WC  0           owner commands dropped (section 5.2)
0x0A    ERR_INJECT    RW     0           [1:0] mode, [2] target, [7:4] slice mask
                                         (section 11.3)
======= ============= ====== =========== ==================================================

Table 8 gives the STATUS bits.

Table 8. STATUS.

======= ==================================================
Bits    Meaning
======= ==================================================
0       initialisation after a core reset has not finished (some slice
        has not yet raised cmd_ready)
1       an owner has an unanswered FLUSH, from the first cycle after a
        core reset on
2       the request buffer is empty
15:8    tracker slots in use, one bit a slot
18:16   owners with an unanswered FLUSH, one bit an owner
======= ==================================================

Table 9 gives the IRQ_STATUS bits. reg_irq is high while any bit of
IRQ_STATUS AND IRQ_MASK is set, after two clk_reg edges of synchronization.

Table 9. IRQ_STATUS.

==== ============= ==================================================
Bit  Name          Set by
==== ============= ==================================================
0    CORRECTED     a corrected SEC-DED event
1    UNCORRECTABLE an uncorrectable SEC-DED event or a chain error
2    MALFORMED     a malformed request beat (section 4.1)
3    UNEXPECTED    an unexpected ACK or FLUSH_ACK (section 5.2)
==== ============= ==================================================

7 Slice ports
=============

The slice has one in-order command port, so that the commands of one slice
never pass each other. Every output is driven from a register, and no path
runs from an input to an output without one. rst_core_n is the top's
synchronized reset and is used synchronously, so the slice's valid and ready
outputs are low from the first rising edge at which rst_core_n is sampled
low. The top gates its own side of every slice port with the same reset, so
no transfer takes place in the cycle before. Table 10 lists
the ports.

Table 10. Ports of rmap_slice.

================== ===== ====== ====================================================
Port               Dir   Width  Description
================== ===== ====== ====================================================
clk_core           in    1      clock
rst_core_n         in    1      synchronous reset, active low (the top's
                                synchronized reset)
slice_id           in    2      slice number, tied at the top
cmd_valid          in    1      command valid
cmd_ready          out   1      command accepted
cmd_op             in    3      0 LOOKUP, 1 INSERT, 2 INSERT_REJECT, 3 WALK,
                                4 MARK; 5 to 7 are not sent
cmd_tag            in    4      request tag (LOOKUP, WALK, MARK); 0 for inserts
cmd_page           in    36     page; base page for WALK
cmd_pasid          in    20     PASID
cmd_mask           in    36     WALK: page bits that are compared
cmd_global         in    1      WALK: any PASID matches
cmd_owner          in    2      INSERT, INSERT_REJECT: owner
cmd_kind           in    1      INSERT, INSERT_REJECT: 0 PATCH, 1 POISON
cmd_struct         in    16     INSERT, INSERT_REJECT: structure index
cmd_field          in    12     INSERT, INSERT_REJECT: field offset
res_valid          out   1      result valid, no backpressure
res_op             out   3      op of the command
res_tag            out   4      tag of the command
res_hit            out   1      see Table 12
res_status         out   2      see Table 12
dep_valid          out   1      dependent record valid
dep_ready          in    1      dependent record accepted
dep_data           out   72     dependent record (Table 11)
err_corrected      out   2      corrected SEC-DED events in this cycle (0 to 3)
err_uncorrectable  out   2      uncorrectable events and chain errors in this cycle
err_inject         in    3      error injection (section 11.3)
scan_en            in    1      scan shift enable
test_mode          in    1      test mode
scan_in            in    8      scan chain inputs
scan_out           out   8      scan chain outputs
================== ===== ====== ====================================================

Fields of cmd\_ not used by an op are ignored. Table 11 gives the format of
dep_data. Bits not listed are zero.

Table 11. Slice dependent record.

====== ======== =========================================================
Bits   Kinds    Field
====== ======== =========================================================
1:0    all      kind: 0 PATCH, 1 POISON, 2 MARK, 3 FLUSH
3:2    records  owner
7:4    all      tag (MARK: the MARK's tag; FLUSH: 0)
23:8   records  structure index
35:24  records  field offset
71:36  records  page
====== ======== =========================================================

Table 12 gives the result of each command. INSERT_REJECT and MARK give no
result.

Table 12. Slice results.

============= =================================================== ==========================================
Op            res_hit                                             res_status
============= =================================================== ==========================================
LOOKUP        1 when an entry of the page and PASID was found     0 OK, 3 ERROR (finished as a miss,
              and cleared                                         section 11)
INSERT        1 when the page was present and the record joined   0 OK, 1 SET_FULL, 2 NO_RECORD, 3 ERROR
              its chain, 0 for a new entry or a refused insert
WALK          1 when at least one entry matched and was cleared   0 OK, 3 ERROR
============= =================================================== ==========================================

8 Slice behaviour
=================

8.1 Hash
--------

Each page and PASID belongs to one slice and one set. With t = page[35:10]
(the tag, 26 bits) and p = PASID:

- set = page[9:2] XOR t[7:0] XOR t[15:8] XOR t[23:16] XOR {6'b0, t[25:24]}
  XOR p[7:0] XOR p[15:8] XOR {4'b0, p[19:16]};
- slice = page[1:0] XOR the XOR of the thirteen bit pairs t[2i+1:2i] XOR the
  XOR of the ten bit pairs p[2i+1:2i].

The four pages of an aligned group of four differ only in page[1:0], so they
land in four different slices and in the same set. The top sends each
command of a page to its slice. A slice recovers the page of an entry from
its slice_id, the set, the tag and the PASID.

8.2 Commands
------------

Commands take effect exactly as if they were executed one at a time in the
order of acceptance. Results leave in that order, and dep\_ keeps that order.
Each slice has two ways of 256 sets and 512 records.

- LOOKUP finds the valid entry of its page and PASID in its set. On a hit the
  entry is cleared and its chain is sent on dep\_ as one record per dependent,
  newest first, each carrying the LOOKUP's tag and the entry's page, and the
  records are freed. Two LOOKUPs of one page can therefore never both hit.
- INSERT takes a free record. If the set holds a valid entry of the page and
  PASID, the record becomes the head of that entry's chain (res_hit 1).
  Otherwise the record starts a new entry in the lowest-numbered invalid way
  (res_hit 0). If a new entry is needed and the set has no invalid way
  (SET_FULL, which takes precedence), or no record is free (NO_RECORD),
  nothing is stored, the insert leaves on dep\_ as a POISON record with its owner,
  structure, field, page and tag 0, and res_status gives the reason.
  A slice holds at most 512 records, and an entry at most 512. A record of
  a cleared entry is free again in the cycle in which the walker reads it
  into the two-place output register of dep\_, up to two records before it
  is accepted on dep\_. An INSERT can meet NO_RECORD while records of
  earlier hits still wait for the walker.
- INSERT_REJECT stores nothing. It leaves on dep\_ as a POISON record, in
  command order. INSERT_REJECT and MARK do not read the index.
- WALK visits every set and clears every valid entry whose page equals
  cmd_page on the bits set in cmd_mask and whose PASID equals cmd_pasid, or
  any PASID when cmd_global is high. The chains of the cleared entries leave
  on dep\_ in set order (way 0 before way 1), each record with the WALK's tag.
  The result leaves when the walk ends.
- MARK leaves on dep\_ as MARK(tag) after every record of the commands ahead
  of it.

8.3 Timing
----------

A LOOKUP or INSERT accepted at a rising edge gives its result in the cycle
that starts five edges later, a latency of 6 cycles counted from the cycle of
acceptance to the cycle of res_valid, when no index write holds its read.
The bound, and the only figure that is required, is 7. The bound holds for
every uncontended LOOKUP: one accepted when none of the four commands accepted
before it was a hit, an INSERT, an INSERT_REJECT, a WALK or a command that
met a SEC-DED error, no WALK was in progress, and fewer than four hit
entries, poisons, MARKs and FLUSHes were waiting to leave on dep\_. Other commands can delay a LOOKUP by a few
cycles but never reorder it.

A slice accepts one LOOKUP per cycle on an index without hits, and one INSERT
every two cycles. A WALK with no matching entry takes exactly 256 cycles of
the pipeline, one for each set, with no cycle of its own at its start or
end, and each set with a match adds one. A LOOKUP accepted right after such a
WALK therefore gives its result 257 cycles after the LOOKUP accepted right
before it. The figures of section 13 hold these rates, and lookup_cycles and
walk_cycles have no margin.

cmd_ready is low for at least 128 and at most 132 cycles from the first
cycle with rst_core_n high, that cycle included, while the index is cleared.
It is also low during error recovery (section 11), and while a WALK is in
progress, from the cycle after it is accepted until its last set can enter
the pipeline. It can fall for a cycle or more when the pipeline waits for a
macro or for room in the hit buffer.

8.4 Dependent records
---------------------

A hit entry, a poison, a MARK and a FLUSH wait in order in a ten-place hit
buffer and a hazard table of HAZARD_DEPTH places (16 in the delivered slice,
4 to 16 allowed) until the chain walker has sent them. Each command reserves
places for what it may add: LOOKUP, INSERT, INSERT_REJECT and MARK one, each
set that a WALK reads two. A command enters P1 only while the free places of
the hit buffer cover its own reservation and those of the commands that will
be in P2 to P5 in the next cycle, so a WALK reads one set a cycle. The walker
sends one record every two cycles while dep_ready is high and no INSERT
writes a record. The record write of a stored INSERT at P5 holds the
walker's read for that cycle. A deeper table lets lookups run further ahead
of the walker. The rates of LOOKUP, INSERT and WALK do not depend on the
depth.

9 Top behaviour
===============

9.1 Requests
------------

Accepted requests wait in a 64-entry request buffer in arrival order.
pcie_req_ready is low while the buffer is full, during reset and
initialisation, and until every owner has answered the FLUSH that follows a
core reset. The intake counts a payload beat from the cycle after it is
accepted. So pcie_req_ready is high in cycle n+1 only if R + r < 64, where R
is the number of requests whose payload beat was accepted before cycle n and
that the splitter has not taken by the end of cycle n, and r is 1 if
pcie_req_ready was high in cycle n and the last beat accepted before cycle n
was a header that still waits for its payload. The splitter takes the oldest request when one of the eight
tracker slots is free, and the request is active from that cycle up to and
including the cycle in which its completion is accepted. The 64 places of
the buffer hold requests that the splitter has not yet taken, so with no
completion leaving, 72 requests are accepted before pcie_req_ready stays
low. A range of at most 1024 pages without the global bit
is sent as page LOOKUPs, one aligned group of four pages per cycle, one
LOOKUP to each slice that a page of the group belongs to. A larger range, or
any global request, is sent as one WALK to every slice with the range as base
page and mask. Then a MARK(round 0, slot) goes to every slice.

9.2 Records and fences
----------------------

Each owner lane takes PATCH and POISON records of its owner from the four
slices, keeping each slice's order. A MARK or FLUSH of a slice goes to all
three lanes. Once an owner lane has taken MARK(tag) from all four slices, it
sends FENCE(tag) to its owner, with the request's range. Records wait in a
patch queue of 16 flip-flop places and 256 SRAM places per owner. A queue
with a backlog in its SRAM delivers half a record a cycle.

When all three owners have acknowledged FENCE(round 0, slot), one
MARK(round 1, slot) goes to every slice behind every INSERT accepted before
it, and FENCE(round 1, slot) follows in each owner lane as in round 0. The
completion leaves after all three owners have acknowledged FENCE(round 1,
slot). The slot is then free.

9.3 Inserts
-----------

An INSERT is sent to the slice of its page. It is checked against every
active request in the cycle in which own_ins accepts it, including a request
that becomes active in that cycle. If its page lies in the range of one of
them, with its PASID equal to the request's or the request global, it is sent
as INSERT_REJECT and returns to the owner as a POISON record, counted in
REJECTS. An INSERT of an owner with an unanswered FLUSH is treated the same
way. Otherwise it is stored, or returns as a POISON record if the slice
has no room (section 8.2). The commands of a request enter a slice only after
every INSERT accepted before the request became active.

10 Conflicts and ordering
=========================

Where requests meet on one page or resource, the outcome is as follows.

10.1 An INSERT accepted before a request of its page becomes active is found
by that request and invalidated by a PATCH or POISON record ahead of
FENCE(round 0). Where its entry or chain meets an uncorrectable error, the
FLUSH of section 11.2 invalidates it instead, ahead of FENCE(round 1). An
INSERT accepted in the cycle the request becomes active, or later while the
request is active, returns as a POISON record ahead of FENCE(round 1) of
that request. In every case the completion leaves after the owner has
applied the record or the FLUSH.

10.2 Two active requests with overlapping ranges are independent. The first
to reach an entry clears it and sends its chain, the other finds it empty.
Each FENCE of the second follows the records of the first in every owner
lane, so either completion implies that the page is invalidated. Their
completions may leave in either order.

10.3 Commands of one set in one slice behave as if executed in order. A
LOOKUP right behind an INSERT of the same page finds the new record, and an
INSERT right behind a hitting LOOKUP of the same page starts a new entry.

10.4 Several INSERTs of one page and structure are all kept, each as its own
record, and all are sent when the page is invalidated.

10.5 Records of different slices may reach an owner in any interleaving. The
records of one slice keep their order, and a FENCE follows every record that
its MARKs followed.

10.6 ACKs of different owners, and of different tags, may arrive in any
order.

10.7 A FLUSH reaches every owner in its lane's order. From the entry of a
FLUSH into an owner lane until the FLUSH_ACK that answers it, INSERTs of that
owner return as POISON records. An owner that has seen several FLUSHes
answers each with its own FLUSH_ACK, and its INSERTs are stored again only
when every one is answered. A translation that the owner obtained after one
FLUSH but before a later one is therefore either poisoned or dropped by the
later FLUSH, so no completion can leave while it is in use without an
entry.

11 Errors
=========

11.1 Correctable errors
-----------------------

Index entries and records are protected by SEC-DED over their fields. A
single-bit error is corrected in flight and counted on err_corrected (once
for every erroneous word that a command or the walker decodes, even when
forwarding then replaces it), and the
corrected entry is written back at P5 by the command that read it. The
write-back carries the way's word after forwarding, and is left out for a way
whose word was replaced by a younger write in the forwarding window. Each
write-back takes one cycle of the macro's port, so the rates of section 8.3
hold only without SEC-DED events. A record is
corrected in flight and freed after it is sent, so it is not written back.

11.2 Uncorrectable errors
-------------------------

An uncorrectable index entry or record, and a chain whose 512th record is not
the last, are counted on err_uncorrectable. The slice then stops accepting
commands and places a FLUSH right after the hit entries, poisons and MARKs
of the commands ahead of the one that met the error. Every LOOKUP, INSERT,
INSERT_REJECT and WALK that has entered the pipeline from that one on
finishes as a miss with status ERROR (an INSERT stores nothing and an
INSERT_REJECT returns no POISON record, since the FLUSH covers both). A MARK
is kept and leaves after the FLUSH. The same holds for every command that
was accepted before cmd_ready fell and still waits in the input buffer, so
every command accepted after the failing one ends in one of these two ways. The slice
waits until every hit entry, poison, MARK and FLUSH ahead has left on dep\_,
and then clears its index and free list as after reset (128 cycles) before it
accepts commands again.

An uncorrectable index word that forwarding replaces is neither counted nor
recovered, since the command uses the younger word.

An uncorrectable record, or a chain error, is found by the walker. The walker
then sends nothing more of that chain, the FLUSH is placed after every entry
already in the hit buffer and the hazard table, and the commands in the
pipeline or the input buffer at that time finish as above. In both cases every MARK accepted
after the failing command, or after the walker met the error, leaves after
the FLUSH. A WALK that meets an uncorrectable entry gives res_hit 0 and
status ERROR, after the chains of the entries that it matched in earlier
sets. The chain that held a bad record is not followed further, and the
LOOKUP that found the chain has already given its result (res_hit 1, status
OK). A request in flight completes normally, since its FENCE(round 1)
follows the FLUSH in every owner lane. After an uncorrectable record or a
chain error its FENCE(round 0) may precede the FLUSH, without the records of
the cut chain.

11.3 Error injection
--------------------

ERR_INJECT drives err_inject of every slice whose bit is set in the slice
mask. Table 13 gives the modes. While a mode other than 0 is set, every
codeword that an INSERT writes for its own entry or record in the chosen
target is corrupted that way on its way into the macro, after the encoder. A
write-back of a corrected word is never corrupted. Forwarding carries the
clean word, so a command that enters the pipeline (P1) up to three cycles
after the INSERT entered it may see the intended word. The window is counted
from that entry, which an INSERT waiting in the input buffer delays, and not
from acceptance. Every command accepted after the INSERT's result has left
reads the corrupted word.

Table 13. Error injection modes.

====== ==================================================================
Value  Meaning
====== ==================================================================
[1:0]  0 none, 1 flip codeword bit 0, 2 flip codeword bits 0 and 1, 3 none
[2]    target: 0 index entry, 1 dependent record
====== ==================================================================

12 Resets
=========

12.1 rst_core_n
---------------

A reset of clk_core alone clears every request, slot, queue, record and
index entry, and all registers of Table 7. Requests in flight are lost and
get no completion. Records in the patch queues are lost. The register port's
clk_reg side is not reset. After release every slice clears its index (128
cycles) with cmd_ready low, the top sends FLUSH to each owner, and
pcie_req_ready stays low until all three owners have returned FLUSH_ACK.
INSERTs of each owner return as POISON records until its FLUSH_ACK.
own_ins_ready may be high during this time, so that FLUSH_ACK can arrive.
The owners drop their unsent FLUSH_ACKs when the reset is asserted, and
owe none for a FLUSH taken while it is low (section 14, rule 7).

A register access that is waiting for clk_core when rst_core_n is asserted is
performed after the reset ends, on the registers' reset values. An access
that clk_core has already performed is acknowledged normally.

12.2 rst_reg_n
--------------

A reset of clk_reg alone clears reg_ack and the handshake state on the
clk_reg side. It has no other effect. An access in flight when rst_reg_n is
asserted is performed once or not at all, with the address and data that were
captured for it. The clk_reg side enters reset at the second clk_reg edge at
which rst_reg_n is low. Until then reg_ack can still rise, once, for an
access that clk_core had already acknowledged; the requester, which is reset
by the same signal, must ignore reg_ack from the assertion of rst_reg_n until
reg_ack has been low for one edge after the release. After that, no access
from before the reset is acknowledged. reg_irq is low during the reset and
shows IRQ_STATUS AND IRQ_MASK again two clk_reg edges after the clk_reg side
leaves reset, which is the fourth clk_reg edge after rst_reg_n rises.

12.3 Both resets
----------------

Both resets together clear both sides. An access in flight is performed once
or not at all, on the registers' values before or after their reset. reg_ack
behaves as in section 12.2: it can rise once before the clk_reg side enters
reset, and the requester ignores it until it has been low for one edge after
the release.

13 Figures
==========

The testbench measures the figures of Table 14. Each is computed from the
ports alone.

Table 14. Testbench figures.

================== ======== ========================================================= =======
Figure             Level    Definition                                                Bound
================== ======== ========================================================= =======
lookup_latency     slice    largest latency (section 8.3) of an uncontended LOOKUP    <= 7
                            in the run, in cycles
lookup_cycles      slice    cycles from the first to the last acceptance, inclusive,   <= 1024
                            of 1024 back-to-back LOOKUPs of distinct pages sweeping
                            the 256 sets four times, on an empty index
insert_cycles      slice    the same for 512 back-to-back INSERTs of distinct pages    <= 1024
                            into an empty index, two to each set
walk_cycles        slice    cycles by which a WALK on an index with no matching entry <= 256
                            separates the results of the LOOKUPs accepted right
                            before and after it, less one
invalidate_cycles  top      16 back-to-back 1024-page requests on an empty index,     <= 272
                            owners acknowledging each fence in owner order in the
                            cycles after it, from the first beat accepted to the last
                            completion, divided by 16 and rounded up
================== ======== ========================================================= =======

14 Requirements on the owners
=============================

An owner must obey these rules, or the block can stop, or the completion can
leave while the owner still uses a translation of the range.

1. It applies records in the order in which they arrive.
2. It takes every record of every kind, FLUSH included, within a bounded
   time of its offer on own\ *k*\ _rec, whatever else it waits for, and also
   while its commands wait to be sent on own_ins. own_ins_ready can stay low
   while accepted INSERTs wait for a slice, and the slice can wait for an
   owner lane, so an owner that holds back any record can stop the block.
3. It sends ACK(tag) for a FENCE only at an edge after the one at which it
   took the FENCE, and only after it has applied every record ahead of the
   FENCE and sent every INSERT of a translation that it obtained before it
   saw the FENCE.
4. It never uses a translation that returns after a FENCE whose range covers
   it, and never inserts one.
5. It answers every FLUSH with one FLUSH_ACK on own_ins after it has dropped
   every translation that it holds and every INSERT that it has not yet sent,
   and before any INSERT of a translation that it obtains after the FLUSH.
   ACKs that it has not yet sent stay, in their order.
6. If it takes a FLUSH while FLUSH_ACKs of its own still wait to be sent, it
   owes one more. It sends one FLUSH_ACK for each FLUSH, each as rule 5
   requires. A FLUSH_ACK carries no fields, so an owner can hold the ones it
   owes as a count of at least 9 bits.
7. When rst_core_n is asserted, it drops every FLUSH_ACK that it has not
   yet sent, the one that waits on own_ins included. It owes no FLUSH_ACK
   for a FLUSH that it takes at an edge at which rst_core_n is low: the
   block can still hand over records at those edges until it enters reset
   (section 2), and such a FLUSH comes from before the reset. A FLUSH_ACK
   from before the reset would answer the FLUSH that follows it and end the
   dropping of older ACKs (section 5.2) too early, so that they could count
   for the requests after the reset.

The owners share own_ins through an arbiter that serves each owner with a
command waiting within a bounded time, for example in turn. A FLUSH_ACK
that is never served holds pcie_req_ready low after a core reset.

The top counts up to 511 unanswered FLUSHes of each owner.
