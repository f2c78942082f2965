=====================================
Egret-RMAP design plan
=====================================

1 Design
========

Egret-RMAP keeps, for every IOVA page that the SmartNIC has translated
through ATS, the list of cached structures that hold the translation: queue
contexts, buffer rings and cached descriptors. An Invalidate Request from
the PCIe transaction layer is turned into lookups or walks of that index,
each dependent found is sent a PATCH or POISON record, and the Invalidate
Completion is held until every owner has acknowledged two fences. What is
seen at the ports is the Egret-RMAP interface specification. This document
gives the structure, the floorplan, the clocking and the budgets that
implement it.

The block is one top level, rmap_top, and four copies of a hardened slice,
rmap_slice (u_slice0 to u_slice3). It is built on the ASAP7 kit with
clk_core at 900 MHz, signed off at SS (0.63 V, 100 C) and FF with 5% OCV.

1.1 Memories
------------

The kit setup script (flow/kit/setup_platform.sh) copies the platform at
build time and deletes the withdrawn 256x64 shape from the copy, so no level
can link it. Table 1 lists the 36 macros that remain.

Table 1. Macros.

============================ ====================== ===== ==========================================
Use                          Macro                  Count Organisation
============================ ====================== ===== ==========================================
Index, each slice            fakeram7_128x64        4     2 ways x 2 banks of 128 sets, bank = set[7]
Dependent table, each slice  fakeram7_128x64        4     4 banks of 128 records, bank = pointer[8:7]
Request buffer, top          fakeram7_64x256        1     64 requests, one word each
Patch queue, top             fakeram_256x128        3     one 256-record FIFO for each owner
============================ ====================== ===== ==========================================

Every macro is single-port with a registered read. Its clock passes through
its own clock gate, enabled only in a cycle with an access, which removes
about 2.5 mW a macro of clock power at 900 MHz. The address and write data
of a bank pair are driven by one net each, so one set of hold buffers serves
both banks.

2 Slice
=======

2.1 Pipeline
------------

Table 2 gives the lookup and insert pipeline. A command accepted at edge N
gives its result at edge N+5, which is a latency of 6 cycles against the
bound of 7. The seventh cycle is kept for closure, and no stage may be
added.

Table 2. Slice pipeline.

===== ============== ==================================================================
Stage Between edges  Work
===== ============== ==================================================================
P0    N              two-place skid buffer at the pins, cmd_ready from a register
P1    N to N+1       hash, bank decode, admission, index macro address
P2    N+1 to N+2     macro read and 2:1 bank select of each way, raw words registered
P3    N+2 to N+3     SEC-DED syndrome and correction of both ways
P4    N+3 to N+4     forwarding, tag and PASID compare, way select, record allocation
P5    N+4 to N+5     result register, index write for a hit, an insert or a scrub
===== ============== ==================================================================

Each index write is kept for the three cycles after P4 and is forwarded to a
younger command of the same set at its P4, so commands of one set never wait
for each other. A P5 write owns its macro in that cycle, and P1 waits only
when its read needs that macro. The two banks of a way share one address net
and one write-data net, so a write holds the address of both banks of its
way, and since every read needs both ways, every index write holds P1 for
one cycle. A miss therefore costs one cycle of the port, and a hit or an
INSERT two.

2.2 Rates
---------

A LOOKUP on an index without hits uses the port once, so the slice takes one
a cycle, and 1,024 LOOKUPs take exactly 1,024 cycles from the first
acceptance to the last.

An INSERT reads its set at P1 and writes it four cycles later at P5. When
INSERTs arrive back to back in one bank, four reads are followed by four
writes that block P1, so the port serves four INSERTs in eight cycles. 512
INSERTs then take 128 groups of eight cycles less the four write cycles of
the last group, 1,020 cycles against the bound of 1,024.

A WALK reads one set of both ways a cycle. With no match it takes 256
cycles, and each match adds one cycle of the port for the write that clears
it.

The chain walker sends one record every two cycles (read, then correct, emit
and free). A patch queue with a backlog in its SRAM spends a write and a read
of its single port on every record, so it delivers half a record a cycle.
The 16-place flip-flop FIFO ahead of it takes short bursts without touching
the SRAM.

2.3 Hit buffer and hazard table
-------------------------------

A hit, a poison, a MARK and a FLUSH wait in order in a ten-place hit buffer
and then in the hazard table of HAZARD_DEPTH places until the walker has
sent them. Each command reserves at P1 the places that it may fill: one for
a LOOKUP, INSERT, INSERT_REJECT or MARK, two for each set of a WALK. With
five stages from P1 to P5 a WALK needs at most ten places in flight, so ten
places let it read one set a cycle at any depth. Misses never hold a place
in the table, so the rates of section 2.2 do not depend on HAZARD_DEPTH,
which is set within 4 to 16 from the placed cell count (section 6).

3 Top
=====

The request intake writes each two-beat request as one 256-bit word of the
request buffer. The splitter takes the oldest request when a tracker slot is
free and issues either page lookups, one aligned group of four pages a cycle
(one LOOKUP to each slice), or one WALK to every slice, then MARK(round 0) to
every slice. Each slice lane merges the splitter's commands with the slice's
insert queue, and passes every INSERT accepted before a request became
active ahead of that request's commands.

A 1,024-page request takes 256 cycles of lookups and one cycle of MARK. 16
back-to-back requests therefore take 16 x 257 = 4,112 cycles of the
splitter. The two beats of the first request, the request buffer access and
the two fence rounds of the last request add about 60 cycles, which gives
about 261 cycles a request against the bound of 272.

The gather is a 4-to-3 crossbar with a round-robin arbiter for each owner
lane that keeps each slice's order. An owner lane that has taken MARK(tag)
from all four slices sends FENCE(tag) with the request's range. The tracker,
in the east strip, holds each slot's range and fence state. The completion
fields stay in the west strip beside the completion output, and only the slot
number and a done strobe cross the die.

The register block is in clk_core. The clk_reg side captures address, write
data and write enable in registers without reset and passes a request level
to clk_core through a two-flop synchronizer. The acknowledge level returns
the same way, and read data is captured from a held clk_core register.

4 Clocks, resets and test
=========================

4.1 Clocks
----------

Table 3 lists the clocks.

Table 3. Clocks.

========= ========= ================ ====================================================
Clock     Function  Shift            Reach
========= ========= ================ ====================================================
clk_core  1.111 ns  10 ns            every slice and the top except the clk_reg side
clk_reg   10 ns     10 ns            register port capture, handshake and reg_irq
========= ========= ================ ====================================================

clk_core enters at the middle of the south edge, below the vertical channel,
so that the slice branches and the top's tree start in the middle of the
die. Each slice has its own tree, which its timing view publishes, and the
top's tree balances its own registers against the slices' internal
registers.

The top's registers lie in six regions outside the slices: the west, east,
south and north strips and the two channels. No leaf net may cross a slice,
whose M1 to M5 are closed to the top, so every clock gate is copied for each
region that holds its registers, and again for each group wider than 60 um.
A memory closes M1 to M4, so the west and east strips are also split at
each memory, and registers on the two sides of patch queue 2's memory get
different copies. The copies share the gate's clock, enable and test enable. The tree builder
then builds the top's tree with the slices off the clock, with the gates
clustered at most four to a 40 um group and the registers twenty to a 40 um
group. The builder's own clusters and nets ignore the slices and memories,
so once the tree is built every tree net with sinks on both sides of a
memory gets a copy of its driver for each side, and the sinks of a tree net
that lie more than 100 um from its driver are fed through a repeater at a
corner of their path that lies outside the slices and memories. The
builder's delay nets get the same repeaters but no copies. A buffer of the
tree whose path along the tree from the port is more than 300 um longer
than its distance from the port, such as a leaf beside the port on a net
that comes back from east of u_slice3, is taken off its tree net with the
buffers below it and hung on a branch from the port. Leaves ahead of gates
and leaves of registers get branches of their own, and leaves chained at
100 um share one. The branches run up the vertical channel from one head
buffer at the port and end at their leaves' mean height, and buffers left
with only the builder's dummy loads are removed. The clock wires are
estimated on M5, in the middle of the M4 to M7 that clock routing may use.

The builder balances the tree below each gate on its own, so the top
balances the whole in two steps at SS. Every gate whose registers or memory
arrive early gets delay buffers ahead of its clock pin, which keeps the time
of its enable path equal to that of its registers. Every leaf that is still
early then gets its own. Each branch of leaves is fitted first, so that
the latest gate or leaf net behind it meets the target. The steps aim at the
arrival that 90% of the top's registers reach, which is the insertion target of the top (about 485 ps at
SS, from a tree of about 430 to 460 ps before balancing). A slice's
registers lie between the min_clock_tree_path and the max_clock_tree_path of
its view after its pin (224 to 281 ps at SS), so each slice pin is due at
the mean arrival of the top's registers less the middle of that range,
about 240 ps. Each pin is driven from a branch of its own: a head buffer at
the port, delay buffers spread along the channel and strip that lead to the
pin, and a driver just south of it. The balance is made at SS only, and the
branches start at the clock port, so top-to-slice paths share little clock
path and lose its OCV. Flat timing across the hierarchy judges both.

Every path across a slice port runs from a register at the pins of one
level to a register at the pins of the other, and each level budgets its
ports from its own mean clock arrival. A skew between those two registers
moves the budget of the path by the same amount, so it is held to 5% of the
clk_core period (55.5 ps), the window in which sign-off holds a port register
around the mean arrival of its level. The limit applies in both modes, since
shift runs on the same tree. After the balance, a port register of the top
that arrives more than 30 ps after the mean of the top's port registers at
SS moves from its leaf to the net ahead of the leaf's buffer, if that net's
driver stands within 50 um of it, and moves back if that gains less than
5 ps. SRAM clock pins hang on the register tree of their level, behind their
gates, so that the macros are not clocked early on
a tree of their own. Crossings between the clocks and the raw resets are
bounded at 1.111 ns by set_max_delay with the clock latency ignored.

4.2 Resets
----------

Each raw reset enters a two-flop synchronizer on its own clock that asserts
and releases on the clock edge. The logic uses the synchronized reset
synchronously, so every flip-flop can be an SDFH scan flop. Valid and ready
outputs are gated by the synchronized reset and therefore change only on a
clock edge. The minimum reset length is 30 ns. Whatever its phase, such a
pulse is low at two clk_reg edges and at about 27 clk_core edges, which holds
the clk_reg side for at least two cycles and the clk_core side for at least
25. Every register takes its reset value at the first edge in reset, and the
index clear of 128 cycles runs after release with cmd_ready low.

4.3 Scan
--------

Full scan uses SDFH flip-flops, whose chains invert. Each slice has eight
chains on clk_core. Top chain k (0 to 7) runs through the top's own segment
k and then chain k of u_slice0 to u_slice3. Chain 8 holds the clk_reg flops.
Lockup latches stand only where a chain changes clock, and no chain ends on
a synchronizer's first stage. The slice's chains are stitched by location.
The top's segments are stitched again before its clock tree with the
registers of each clock gate kept together, because the tree builder spreads
the groups behind clock gates over about 100 ps. Clock gates are ICG
cells behind a wrapper, their test enable driven by scan_en. test_mode holds
the synchronized resets inactive in shift.

5 Floorplan
===========

5.1 Slice
---------

The slice outline is a 1.5:1 rectangle (width to height) sized at 54%
starting utilisation from the synthesised cell area plus the eight macros
(8 x 16.72 x 21.6 um = 2,889 um2). The index macros sit in the west half and
the dependent table in the east half, each way or bank pair along the north
or south edge. The two banks of a pair face each other (MY and R0, pins on
M4) across a channel that holds the pair's bank-select mux and hold buffers.
Commands enter on the west edge, and results, records and error counts leave
on the east edge. Clock, reset and scan are on the south edge.

The slice routes M1 to M6. M6 runs east to west with a pitch of 64 nm, so an
86 um core holds 1,344 tracks. One band across the full width, a third of the
core height at mid height (448 tracks, 28.7 um), carries no slice wire or
strap on M6, and the slice's LEF has no M6 obstruction there. The band is
the top's west-to-east spine over the slice.

5.2 Top
-------

The top outline is a 2:1 rectangle. The four slices form a 2 x 2 array in
the middle with channels of at most 12 um. The west strip holds the request
intake, the request buffer, the splitter and the completion output. The east
strip holds the gather, the three patch queues, the owner interfaces, the
owner command intake and the tracker. The register port's pins stand on the
south edge under u_slice0, from x = 90 um at a pitch of 0.96 um, so that they
leave the vertical channel's foot to clk_core. Left to the pin
placer, they crowded that foot, where global routing overflowed (run log,
section 2.11). The register block's cells follow their paths. PCIe links are on
the west edge and owner links on the east edge.

West-to-east wires over a slice can use only the M6 band, since M7 runs
north to south and M8 carries power. Over each row the band carries one
command lane of the east slice (about 135 wires) and the records of the west
slice (about 75) west to east, and the insert bus (about 95) and the slot and
done strobes east to west, about 310 wires against 448 tracks. The central
channel carries the rest.

The channels are the only routes between the strips below M6, so the global
placer may fill at most 10% of their sites with logic, and the legaliser
sets repair and clock buffers there as needed. Closed to logic, they left
the owner command intake spread along the north and south gaps, 0.27 ns
short of the clock after placement. At 30% the logic in them took the
routing that the spine needs, and global routing overflowed 20 times more
than with closed channels (run log, section 2.11).

5.3 Sizes from the first synthesis
----------------------------------

Table 4 gives the outlines that follow from the first synthesis of the
complete RTL (runs S7 and T3 of the run log). The slice core is sized so that
cells, taps and macros fill 54% of it at the floorplan. The top's height is
the slice array plus a south strip of 8 um for the register block, and its
width is twice its height, which leaves strips of about 55 um on the west
and east for the intake and the owner logic.

Table 4. Outlines.

========== ============ ================== ================= ===============
Level      Synth cells  Cell area (um2)    Outline (um)      Check
========== ============ ================== ================= ===============
rmap_slice 18,883       3,089 placed       130.84 x 87.21    1.500:1, 54.6%
rmap_top   29,181       5,926 placed       401.22 x 200.61   2.000:1
========== ============ ================== ================= ===============

The channels between the slices are drawn at 11.85 um and come out at 11.81
um once the slices are snapped to the track grid. The M6 band of the slice
runs from 29.37 to 57.72 um, a third of the core height.

6 Size
======

The requirements estimate about 24,000 placed instances a slice and 16,000
for the top's own logic, counted as placed standard cells without fill, decap
and tap cells. The plan for the top is corrected to about 32,000 own
instances from its first synthesis, for the reason given below. The
specification's cells limits (48,000 and 32,000) are ceilings against gross
growth, twice each level's estimate because synthesis settings alone move the
count by half, and not the size requirement. About 1,500 of a slice's and 2,000 of the top's are hold buffers
at SRAM inputs. HAZARD_DEPTH is set within 4 to 16 to bring the placed slice
nearest 24,000. SLVT is at most 32% of the instances at each level.

The slice places at 17,681 cells with HAZARD_DEPTH 8 and 19,399 with 16, so
HAZARD_DEPTH is 16. The clock tree and hold buffers add about 3,400 more. The
top's own logic places at 30,909 cells, about twice the plan, because the
specification fixes most of its storage: three 16-record flip-flop FIFOs of
70 bits ahead of the patch queues, the lanes' command and insert queues, the
slot tables and the registered pins. No function was added or removed to
move either figure.

7 Power
=======

The slice grid is M1 and M2 rails with M5 and M6 straps, the M6 straps
outside the band, and its power pins are those straps. Only the M5 straps
carry the supply across the 28.7 um band, so they are 0.408 um wide every
4.32 um, which blocks 22 of every 90 M5 tracks with the wide-metal spacing.
Each rail joins a strap through a two-cut via stack. At 0.12 um every 5.4 um
the middle of the band dropped 9.7 mV (run S8). With the wide straps the
slice drops 0.456% on VDD and 0.385% on VSS (run S10). The top grid is an
M8 and M9 mesh of 2.0 um straps, the widest the rules allow, every 6.0 um
for each rail with the 1.0 um wide-metal spacing, and M7 straps of 0.416 um
every 5.4 um for each rail, which land on the slices' M6 straps. With half
as many M7 straps and 1.6 um M8 and M9 straps every 10.8 um, the top dropped
4.22% (run log, section 2.13), and with this grid 1.57% on VDD (run T14). IR analysis adds 1.5 mW for each fakeram7_128x64,
4 mW for the fakeram7_64x256 and 3 mW for each fakeram_256x128 to the
Liberty power. These figures are estimates. The 2% static drop a rail is
shared as 0.5% in the slice and 1.5% at the top, since the drops add. The top
is fed from bumps in a staggered array, 50 um apart for each rail, each fed
at every M9 strap under its 16 um pad. The array is set so that each rail
has four rows of bumps on the 200 um die.

8 Timing budgets
================

Ports are budgeted from the mean clock arrival at their registers. Table 5
gives the budgets in function. In shift every port has 40% of its clock.

Table 5. Port budgets in function.

=============== ========================= ============================================
Ports           Outside                   Left inside, with 30 ps uncertainty
=============== ========================= ============================================
pcie\_\*        0.60 ns of 1.111 ns       0.48 ns
own\*           0.45 ns of 1.111 ns       0.63 ns
reg\_\*         4.0 ns of 10 ns           5.97 ns
slice ports     0.55 ns of 1.111 ns       0.53 ns
=============== ========================= ============================================

Every port of both levels except own_ins_valid and own_ins_data is
registered at its pin, so the inside of each budget is a clock-to-output or
a setup and a short wire. The placer draws a port register towards the
loads of its output, so at the top a register that lies more than 50 um
from the nearest of its pins after global placement is moved beside that
pin. A slice-to-slice hop over the M6 band is about 100 ps, well inside the
0.55 ns that the partition gives the top.

The owner command input is the exception. The insert check, the FLUSH
accounting, the entry FIFO and its credits read the command register in the
cycle after acceptance, and they lie 250 to 350 um west of the east pins,
beside the lanes that the insert bus feeds. With the register at the pins,
that cycle carried both the wire and the check, and the ready register's
next value crossed the die twice, from own_ins_valid to the count and back
(113.8 ps short at SS in run T19). The registers of own_ins_valid and
own_ins_data (pin_valid and pin_command) therefore stand where the placer
puts them, beside their readers, and the inside of own_ins carries the
wire. Table 6 gives that path at SS for 350 um of wire, at about 0.1 ns per
100 um once repeated.

Table 6. Inside of own_ins at SS.

=================================== ===========
Item                                Time (ns)
=================================== ===========
Period less outside and uncertainty 0.631
Wire from the pins                  0.35
Enable tree of pin_command (89)    0.10
Setup of the register               0.05
Left                                0.13
=================================== ===========

pin_command loads whenever own_ins_valid is high, so that its enable comes
from the pin alone. own_ins_ready stays registered at its pin and reads
registers alone: it is high in the next cycle when the entry FIFO, after
this cycle's push and pop, holds at most three entries. The FIFO has five
entries, one more than when ready also read own_ins_valid, so that a command
accepted in the same cycle still fits and ready is never low where the
four-entry FIFO would have taken the command.
