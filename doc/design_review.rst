=====================================
Egret-RMAP design review record
=====================================

1 Scope
=======

The architecture was reviewed before design work, by reviewers who had only
the requirements and the plan and who worked concrete cases through it. A
second set of cases was later raised against the plan, and the changes that
followed were reviewed again in the same way, by a reviewer who had only the
requirements and the change. This record keeps every finding with its
failing case, its severity, the fix or the reason for none, and the test,
model property or flow run that covers it.

Bench runs are named LEVEL:RUN (for example slice:same_set is the run
+test=same_set of the rmap_slice testbench). Model properties are named
after the Murphi model and the invariant, as listed in the Egret-RMAP model
checking record.

2 Review of the plan
====================

Table 1 lists the findings of the first review. All were worked into the
plan before the specification was written.

Table 1. Findings on the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A round-two MARK sent on each owner's first ACK put owner 1's
       in-flight poison behind owner 0's MARK, so owner 1 acknowledged a
       second fence ahead of its poison and the completion left while owner
       1 still used the page. Surplus fences were acknowledged after the slot
       was reused.
     - serious
     - Tag is {round, slot}. One MARK(round 1) after the last of the three
       round-0 ACKs, through every insert queue. Slot freed after the three
       round-1 ACKs.
     - top:race; messages model, check "completion leaves while an owner may use a translation of its range"
   * - R2
     - LOOKUP(X), MARK, LOOKUP(X) in one slice: the second LOOKUP read the
       set before the first cleared it, both hit, the chain was walked twice
       and a live record was freed.
     - serious
     - Index writes forwarded to younger commands of the same set at P4 for
       three cycles.
     - slice:same_set; pipeline model, check "two lookups of one page both hit"
   * - R3
     - With a wait on any pending write of a set, 16 INSERTs of one page took
       80 cycles; with a fixed bubble after each write, 512 INSERTs took about
       1,275 cycles against 1,024.
     - serious
     - Forwarding and a port rule under which P1 waits only for a macro that
       a write owns in that cycle.
     - slice:workload (insert_cycles); slice:same_set
   * - R4
     - Misses held hazard entries and a hit kept its entry for its whole
       walk, so at depth 4 four long chains stopped the pipeline and the rate
       depended on the depth.
     - serious
     - Misses never use the table. A fixed hit buffer decides admission.
     - slice:hazard; bench-depth at HAZARD_DEPTH 4, 8 and 16
   * - R5
     - An owner that stopped taking records until its ACK was accepted
       deadlocked the block: ACK behind an INSERT on own_ins, the INSERT
       behind a full slice, the slice behind the owner's full patch queue.
     - serious
     - Owner rule: records are taken while the owner waits on own_ins.
     - top:owners; messages model, invariant "no deadlock"
   * - R6
     - Moving a slice's dep\_ only when all three lane arbiters granted its
       MARK together could lock the round-robin pointers.
     - moderate
     - Each lane takes a MARK or FLUSH on its own.
     - top:workload; top:overlap; messages model (lanes take each MARK on their own)
   * - R7
     - lookup_cycles and insert_cycles asked for more distinct sets than a
       slice has, and walk_cycles measured through the skid buffer read 1.
     - serious
     - Figures redefined (interface specification, section 13).
     - slice:workload (all four figures)
   * - R8
     - The four slices are one hardened block and none knew its number, so
       a WALK recovered a wrong page[1:0].
     - serious
     - slice_id[1:0] input, tied at the top.
     - slice:walk; top:walk
   * - R9
     - An INSERT accepted in the cycle that a request became active was
       neither rejected nor waited for.
     - minor
     - The check includes a request that becomes active in that cycle.
     - top:race
   * - R10
     - An uncorrectable SEC-DED error had no safe outcome, correctable
       errors were never written back, a legal 512-record chain was flagged,
       and one-cycle pulses under-counted.
     - serious
     - FLUSH and FLUSH_ACK, reinitialisation, write-back, 512th-record rule,
       error counts.
     - slice:ecc; top:flush
   * - R11
     - A reset of clk_core alone emptied the index while owners kept their
       translations, and an old ACK counted for a new request in the same
       slot.
     - serious
     - FLUSH to each owner after rst_core_n, INSERTs dropped until
       FLUSH_ACK, pcie_req_ready low until all three.
     - top:flush; top:resets; messages model, checks "ACK for a free slot" and "FLUSH_ACK that the top does not expect"
   * - R12
     - rst_core_n falling while clk_reg captured read data gave a mix of
       bits; rst_reg_n falling after the request was synchronized made the
       core write cleared address and data; no reset length covered
       initialisation.
     - serious
     - Crossing data registers without reset, loaded on the handshake.
       Minimum reset 30 ns. Outcomes in the interface specification,
       section 12.
     - top:resets
   * - R13
     - ASAP7's only asynchronously reset flop has no scan twin, and
       shifting through reset synchronizers would fire the resets.
     - moderate
     - Synchronous reset on SDFH flops, test_mode holds the resets inactive.
     - flow synthesis (flop census); scan flush of the final netlists (make scan-flush)
   * - R14
     - With a backlog in its SRAM a patch queue drains at half a record a
       cycle while four walkers offer about 0.67 per owner.
     - moderate
     - 16-record flip-flop FIFO ahead of the SRAM. Half rate is the stated
       limit.
     - top:owners
   * - R15
     - With one source point per bump and ungated SRAM clocks, the top's IR
       share read 1.8 to 5%, and the slice's M6 drop was counted nowhere.
     - serious
     - SRAM clocks gated by their enables, bumps fed at every strap under
       the pad, M7 landings at 20 um or closer, 0.5% and 1.5% split.
     - slice sign-off IR, run S10; top IR at the bump sites in the top's sign-off run
   * - R16
     - West-to-east wires over a slice have only the M6 band, and completion
       fields and ranges crossing the die were not counted.
     - moderate
     - Completion fields stay west, only slot and done cross, spine counted
       against the band.
     - floorplan check on the final slice (band free of slice metal); top runs T7 and T9
   * - R17
     - Hold buffers at SRAM inputs (about five an input) were left out of the
       size plan.
     - moderate
     - A bank pair's address and data nets are driven once. HAZARD_DEPTH set
       from the placed count.
     - trial placement, runs S6 and S7 (cell census); routed slice, run S10
   * - R18
     - Owners cannot all acknowledge in the cycle after a fence, since the
       three ACKs share own_ins.
     - minor
     - Owners acknowledge in owner order.
     - top:workload (invalidate_cycles)

3 Second set of cases on the plan
=================================

Table 2 lists six cases that were later raised by reading the plan and the
requirements. Each held for the plan, and each was fixed in the
specification before the RTL was written.

Table 2. Second set of cases.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - FENCE named only its tag. An owner with a translation request
       outstanding for the invalidated page could not tell that the
       translation returning after the FENCE was stale, acknowledged both
       fences, and used it after the completion.
     - serious
     - FENCE carries base page, PASID, global bit and log2 page count
       (interface specification, section 5.1).
     - top:race
   * - S2
     - A correctable error was written back in the next free port cycle.
       INSERT X, accepted in between, wrote a new head, and the late scrub
       wrote the old head back, so the new record was lost.
     - serious
     - The command that read the word writes it back at its own P5, after
       forwarding (section 11.1).
     - slice:ecc
   * - S3
     - Poisons had no ordered storage and no admission check. With the
       walker busy, a second poison overwrote the first, or a MARK(round 1)
       left ahead of the poisons, and the completion left while an owner
       used a rejected translation.
     - serious
     - Poisons, MARKs and FLUSHes take places in the hit buffer and hazard
       table in command order, and every command reserves its place at P1
       (section 8.4).
     - slice:full
   * - S4
     - After an uncorrectable error the free list was cleared while the
       walker still had records of an earlier chain to read, so a record
       was reused under the walker and a later invalidation missed a
       dependent.
     - serious
     - The slice clears its index and free list only after the walker has
       sent everything ahead of the FLUSH (section 11.2).
     - slice:ecc
   * - S5
     - Asynchronous reset assertion dropped port valid and ready inside the
       neighbours' setup window, which could corrupt a neighbour that is not
       reset.
     - serious
     - Reset synchronizers assert and release on their clock (section 2).
     - top:resets; crossings check in sign-off of the routed slice (run
       S10) and of the top
   * - S6
     - A four-place hit buffer could not hold the hits of a WALK that finds
       both ways of every set matching. One place a set lost entries, two
       places a set halved the walk rate.
     - serious
     - Ten places, two for each stage from P1 to P5, with the admission
       count of section 8.4.
     - slice:walk

4 Review of the change
======================

The changes of section 3 were reviewed by a reviewer who had only the
requirements and the change. Table 3 lists the findings and what became of
each.

Table 3. Findings on the change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - An INSERT accepted one cycle before a request of its page became
       active sat behind three other INSERTs of a busy slice. If the lane
       sent the request's LOOKUP first, the LOOKUP missed, the INSERT was
       stored afterwards, and the completion left with the entry live.
     - serious
     - Already handled. The commands of a request enter a slice only after
       every INSERT accepted before the request became active (section
       9.3).
     - top:race
   * - V2
     - If FLUSH_ACK and an INSERT of a translation fetched after the FLUSH
       could pass each other, the INSERT was dropped and the owner used a
       translation with no entry. With two FLUSHes and one FLUSH_ACK, every
       later INSERT was dropped.
     - serious
     - FLUSH_ACK travels on own_ins in the owner's order, one for each
       FLUSH, counted per owner. INSERTs during the wait return as POISON
       records and are never dropped silently (sections 5.2 and 10.7, owner
       rule 5).
     - top:flush
   * - V3
     - A MARK right behind a LOOKUP that met an uncorrectable error was
       finished as a miss, so its FENCE was never sent and the request never
       completed.
     - serious
     - MARKs in the pipeline keep their place after the FLUSH (section
       11.2).
     - slice:ecc
   * - V4
     - A scrub that wrote the word corrected at P3 could overwrite a newer
       entry that P4 had taken by forwarding.
     - moderate
     - The write-back carries the word after forwarding and is left out for
       a forwarded way (section 11.1).
     - slice:ecc
   * - V5
     - An injected word on the forwarding path was used without a SEC-DED
       check, so the outcome depended on command spacing.
     - moderate
     - Corruption is applied after the encoder on the macro's write data,
       and forwarding carries the clean word (section 11.3).
     - slice:ecc
   * - V6
     - Counted in the cycle before P1 over P1 to P5 plus its own, the
       admission rule needed twelve places for a WALK set, and an empty
       WALK took 307 cycles.
     - minor
     - The count covers the commands that will be in P2 to P5 in the next
       cycle (section 8.4).
     - slice:walk (walk_cycles)
   * - V7
     - A scrub costs one port cycle, so the rates fail under injection.
     - minor
     - The rates are stated for operation without SEC-DED events (section
       11.1). No test change.
     - none needed
   * - V8
     - A 30 ns reset can be sampled at only two clk_reg edges.
     - minor
     - Two cycles of reset are enough, since every register takes its reset
       value at the first edge (section 2).
     - top:resets
   * - V9
     - If ERR_INJECT were written in clk_reg and synchronized bit by bit,
       a slice could see a mode that was never written.
     - minor
     - No fault here. The register block is in clk_core, so ERR_INJECT
       changes on one clk_core edge.
     - none needed

5 Review of the implementation changes
======================================

The first full pass through the flow changed the request intake, the top's
clocking and scan order, and the slice grid (run log, sections 2.6 and 2.7).
These changes were reviewed by a reviewer who had only the requirements and
the change, and who ran short simulations of the intake. Table 4 lists the
findings and what became of each.

Table 4. Findings on the implementation changes.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - With 63 requests held and nothing offered, pcie_req_ready toggled
       every cycle, and in a back-to-back stream the low cycle fell one
       cycle later than the specification's sentence predicted.
     - moderate
     - The rule is stated at the ports (section 9.1) and matches the RTL.
     - top:workload; intake review simulations
   * - W2
     - A beat in flight was counted whenever ready was high, even with no
       header waiting, so the 64th request took three cycles.
     - minor
     - It is counted only while a header waits for its payload.
     - top:workload
   * - W3
     - buffer_empty was high for one cycle while a complete request sat in
       the pin register.
     - minor
     - buffer_empty is low in that cycle too.
     - intake review simulation; top:registers reads STATUS against the
       reference model but does not aim at that cycle
   * - W4
     - The slice branches are balanced at SS with delay buffers, which speed
       up more at FF than the tree's buffers and wire, about 6 to 8 ps per
       100 ps of delay.
     - moderate
     - Not changed. Flat timing across the hierarchy measures hold at FF.
     - flat timing, run T6
   * - W5
     - Every slice branch starts at the clock port, so top-to-slice paths
       share almost no clock path, and OCV costs about 0.1 times the trunk
       latency on each.
     - moderate
     - Not changed in this pass. Stated in the plan (section 4.1).
     - flat timing, run T6
   * - W6
     - Written in the order slice branches first, root delay second, the
       root delay would leave the slices early.
     - moderate
     - The script adds the root delay first. The plan now says so.
     - run T6 clock log
   * - W7
     - Balancing pin arrival plus max_clock_tree_path puts the slice's latest
       register, not its mean one, at the top's mean.
     - minor
     - Not changed. The difference is the slice tree's spread (about 57 ps
       between min and max clock tree path at SS).
     - flat timing, run T6
   * - W8
     - Matching means leaves the spread of the gated groups, and the stated
       reason for the scan order no longer held after the root delay.
     - minor
     - The plan's reason is reworded (section 4.3).
     - scan flush; sign-off hold in shift
   * - W9
     - The M5 strap share was the metal share (19%). With the wide-metal
       spacing each strap pair blocks 22 of 90 tracks.
     - minor
     - Corrected in the plan (section 7).
     - run S10 (global route usage)
   * - W10
     - The plan gave the old band drop and no new figure. Scaling the strap
       part gives about 2.3 mV against the 3.15 mV share at 0.63 V.
     - minor
     - The slice's sign-off IR figure is recorded in the run log.
     - slice sign-off, run S10

6 Review of the top floorplan change
====================================

The top's clock port moved to the middle of the south edge, and the channels
between the slices were opened to logic at a reduced placement density
(plan, sections 4.1 and 5.2). The change was reviewed as first built, at a
channel density of 30% (run T10), by a reviewer who had only the
requirements and the change. The reviewer measured on the database after
the clock tree with placement parasitics and had no routed database. The
density was then lowered to 10% (run T11) because of global routing, not
because of a finding. Table 5 lists the findings and what became of each.

Table 5. Findings on the top floorplan change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Three slice branches still run 116 to 155 um from the head buffer to
       their delay chains, now through channels that hold logic, and nothing
       balances them again after routing. Hold at the slice ports had 12 to
       20 ps of margin at FF, so a small detour fails it.
     - major
     - Not changed. The pin arrivals are read after global routing in every
       top run (run log, section 2.11), and hold repair at global routing
       covers the slice ports.
     - global-route clock report; sign-off hold
   * - R2
     - Registers on top ports lay outside the 55.5 ps window around the mean
       clock arrival (139 of 157 PCIe port registers at SS in run T10).
     - major
     - At 10% channel density none of the PCIe port registers and 8 of 338
       owner port registers lie outside it at SS, none at FF (run T11 after
       the tree). The clocks check of sign-off judges the final layout.
     - sign-off clocks check
   * - R3
     - The slice branches meet the top's mean with the slice's latest
       register, not its mean one (about 28 ps), and the delay buffers set a
       pin only in steps of 15 to 25 ps.
     - moderate
     - Not changed. This is W7 again. Flat timing measures the result.
     - flat timing
   * - R4
     - Top and slice registers share only the port net, so OCV costs about
       50 ps on every top-to-slice check.
     - moderate
     - Not changed. This is W5 again.
     - flat timing
   * - R5
     - clk_core sits between two register-port pins at the minimum pin
       pitch, and both switch on clk_reg. The flow has no crosstalk analysis.
     - moderate
     - Not changed and listed as a weakness. No crosstalk check is run.
     - none
   * - R6
     - The port sits at the foot of the vertical channel, where run T9's
       global routing overflowed.
     - moderate
     - The global routing congestion of run T11 is recorded in the run log.
     - global-route congestion report
   * - R7
     - The horizontal channel carries most east-west traffic and now also
       logic and the tree's root buffers.
     - moderate
     - The density was lowered to 10% after run T10 overflowed (36,107
       overflowed resources after three rip-up rounds, against 1,751 for run
       T9 and 2,696 for run T11's settings).
     - global-route congestion report
   * - R8
     - clk_reg enters 140 um from the register port logic.
     - moderate
     - Not changed. The clk_reg side has a 10 ns period and a 6 ns budget.
     - sign-off slack and hold on clk_reg
   * - R9
     - Delay buffers of the south slices are computed below the core edge
       and moved by the legaliser.
     - minor
     - Not changed. Their arrivals are read after legalisation.
     - clock log of each top run
   * - R10
     - The port net's driver sets the top's tree against the slice branches,
       since the heads sit at the near end of a 104 um net.
     - minor
     - Not changed. The SDC drives every input from a BUFx4, and a weaker
       driver outside the top is not analysed.
     - sign-off clocks and slack
   * - R11
     - The register block spreads from the south edge into the channels.
     - minor
     - Not changed. The plan text is corrected (section 5.2). The block's
       cells follow their paths, which sign-off slack judges.
     - sign-off slack

7 Review of the register port pin change
========================================

The register port's 78 pins moved from the foot of the vertical channel to
the south edge under u_slice0, from x = 90 um at a pitch of 0.96 um (plan,
section 5.2). A reviewer who had only the requirements, the specification
and a description of the change looked for failing cases. The reviewer ran
no tool, and the figures in the cases are the reviewer's estimates. Table 6
lists the findings and what became of each.

Table 6. Findings on the register port pin change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - Nothing holds the two stages of a synchronizer near each other, so
       the reg_req synchronizer could be split across 165 um and lose 0.15
       to 0.3 ns of its resolution time. The 41 captured bits have no skew
       bound against the request.
     - major
     - Not changed and listed as a weakness. The stages share clk_core and
       are timed as a normal path, and the crossing is bounded at 1.111 ns
       by set_max_delay (plan, section 4.1). The distance between the
       stages and the resolution time left are not measured.
     - sign-off crossings and slack (partly)
   * - P2
     - The overflow result rests on one placement. If the clk_core side of
       the port sits near the vertical channel, the 76 crossing nets climb
       the channel foot again.
     - moderate
     - Not changed. The flow's own run after the change is recorded with its
       overflow in the run log (run T13). No second placement was routed.
     - global-route congestion report of run T13
   * - P3
     - The pins may lie off the M5 tracks, and some may fall on M5 power
       straps.
     - moderate
     - The first part does not hold: the pin placer moves each pin onto the
       nearest M5 track (0.012 um east), read from the floorplan database of
       run T13. Overlap with straps is left to detailed routing and DRC.
     - detailed route and sign-off drc
   * - P4
     - The pins are ordered by a plain string sort, so bus bits are out of
       order (reg_rdata[1] stands between reg_rdata[19] and reg_rdata[20]).
       The chip's integrator must cross the buses.
     - moderate
     - Confirmed from the floorplan database of run T13. The pins are in
       dictionary order from run T14 on, so each bus runs in bit order.
     - floorplan database of run T14
   * - P5
     - If no via stack feeds the strip rows under u_slice0, the register
       logic there drops about 4.6 mV a rail (estimate).
     - moderate
     - Not changed. The static IR check with the bump feed points judges it.
     - sign-off ir
   * - P6
     - The integration notes give neither the pin positions nor their order.
     - minor
     - The pin span is added to the integration notes (section 3). The order
       is that of the abstract.
     - none
   * - P7
     - The start at x = 90 um is a fixed number, not taken from u_slice0's
       outline, so a larger slice would leave the pins outside its span.
     - minor
     - Not changed. No check ties the pin span to the slice outline.
     - none

8 Review of the patch queue arrangement
=======================================

One change moved two patch queues' memories into the inner column of the
east strip and the third to the east edge at mid height (experiment X9,
run log section 2.13). A reviewer who had only the requirements, the plan's
floorplan section, the floorplan script and a description of the change
looked for failing cases and ran no tool, so the figures in the cases are
the reviewer's estimates. The change was withdrawn before any routed run
used it, because X9's global route had not cleared its overflow after 36
extra rounds in 42 minutes (T13 cleared it in 23 rounds). Table 7 lists the
findings.

Table 7. Findings on the patch queue arrangement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - The two arrangements mirror each other. About 171 queue pins face
       another queue's back 10 um away in both, so the stated cause does
       not explain the 35 ps gain after placement, which may be placement
       variation.
     - major
     - Change withdrawn. X7 and X9 were one placement each, and the gain
       was not repeated.
     - X7 and X9 (one sample each)
   * - Q2
     - The inner column leaves only the 30 um opening between its two
       queues for cell-level routing across it, about 580 M4 tracks in
       place of about 2,330, while all 344 owner pins and the third queue's
       267 signal pins lie east of it.
     - major
     - Change withdrawn. X9's global route confirmed the congestion.
     - X9 global route
   * - Q3
     - The detour counts fell by 19%, not by half, the rule was stated two
       ways, and the total negative slack was 32% worse. No clock tree,
       hold check or detailed route was run.
     - moderate
     - Change withdrawn. The run log states the rule once.
     - none
   * - Q4
     - The third queue's address, enables and clock pins sit at y = 138 to
       144 um, behind the north inner queue, so its write controls and
       clock branch must pass the opening.
     - moderate
     - Change withdrawn.
     - none
   * - Q5
     - The third queue's flop FIFO (about 450 um2) does not fit in the
       10 um gap at the placement density, so it spills into the corner
       pockets or through the opening.
     - moderate
     - Change withdrawn.
     - none
   * - Q6
     - The owner pins may stand anywhere on the east edge, and the pin
       placer puts them behind the third queue. In X9, 306 of the 344
       owner pins stood between y = 80 and 120 um, behind it.
     - moderate
     - Change withdrawn. In the kept arrangement the same span faces the
       opening between the two outer queues.
     - X9 placement database
   * - Q7
     - Scan stitching sorts a strip by y alone, so a chain that spans the
       east strip hops across the inner column through the opening.
     - minor
     - Change withdrawn.
     - none
   * - Q8
     - The plan cited a run log section that did not exist yet, and X7 and
       X9 stood only in a commit message and a script comment.
     - moderate
     - The plan's sentence was withdrawn with the change, and the run log's
       section 2.13 records X7 and X9.
     - run log, section 2.13

9 Review of the top supply grid change
======================================

The top grid's M8 and M9 straps became 2.0 um wide every 6.0 um a rail,
its M7 straps 0.416 um every 5.4 um a rail, and both bump arrays were moved
so that each rail has four rows (plan, section 7). A reviewer who had only
the requirements, the plan's floorplan and power sections, the grid
settings and scripts, the limits, the kit's LEF and rule deck and a
description of the change looked for failing cases. The reviewer read the
kit files and T13's layout with small parsing scripts and ran no flow tool,
so the figures in the cases are the reviewer's estimates. Table 8 lists the
findings.

Table 8. Findings on the top supply grid change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - The new grid gives 1.57% on VDD against the top's 1.5%, and 2.03%
       with the slice's 0.456% against the required 2%. None of the grids
       tried reaches 1.5% on VDD.
     - major
     - The ir row stays open with the routed run's figure.
     - sign-off ir, run T14
   * - G2
     - About half of the worst drop is current running along one M6 pin
       of a slice to the point where sign-off draws the slice's current,
       and its size follows where the M7 pitch falls against that point.
       An M7 strap of each rail at each slice column's pin middle would
       bring VDD near 0.9%.
     - moderate
     - Not changed. The drop that such a strap removes comes from drawing
       each slice's current at one point. A strap placed there would lower
       the figure without lowering the drop where the slice's cells draw
       current, which the slice's own run covers. Listed as a weakness of
       the figure.
     - none
   * - G3
     - The 1.57% comes from a grid rebuilt on T13's routed database with
       only ir run. On that database 50 of the 319 M7 wires that cross
       y = 80 um in the east strip lie on or beside the new straps.
     - moderate
     - The top was routed again with the new grid (run T14), and its
       sign-off run judges ir, drc and routing.
     - run T14
   * - G4
     - Moving the bumps fixed the rows but not the columns: VDD has 7
       columns and VSS 8, and the west and east strips lie up to 50.6 um
       from a VDD column.
     - moderate
     - Tried and not changed. With both arrays moved 12.5 um west, each
       rail has 32 bumps, and rebuilt on T13's routed database the top
       dropped 1.54% on VDD (from 1.57%) and 1.54% on VSS (from under
       1.5%).
     - experiment IR
   * - G5
     - Free M7 tracks over a slice fall from about 1,775 to 1,600 of 2,044,
       and in each strip from about 847 to 760 of 980. T13 routed only
       three M7 segments over a slice.
     - minor
     - Not changed. The routed run judges it.
     - run T14
   * - G6
     - The widths and spacings pass the deck, and the 1.0 um spacing
       removes T13's 51 M8.S.8 and M9.S.8 markers. Same-rail M7 to M8
       crossings rise about 3.6 times, so the V7.M8.AUX.2 and V6.M7.AUX.2
       markers, which stock blocks also break, will grow.
     - minor
     - Not changed. Sign-off's drc counts those rules as stock markers.
     - sign-off drc, run T14

10 Findings from reading run T14
================================

The committed records, scripts and reports of run T14 were read for the
causes of the top's open items, without running a flow. Table 9 lists the
findings, each with the run or experiment that judges its fix. Runs T17
and T18 were judged by sign-off after one round of their routed repair
(run log, section 2.16), and release run T19 was built and judged from one
clean clone (run log, section 2.17).

Table 9. Findings from reading run T14.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - The top's clock distribution is not designed. Insertion runs from
       503 to 846 ps at SS, clock slew reaches 361.8 ps at TT (1,130 of
       10,377 clock pins over 60 ps), skew across the hierarchy is 133.1
       ps, and about 7,800 cells are added between placement and routing,
       4,533 of them hold buffers after the tree.
     - major
     - Clock gates copied by region and cluster so that no leaf net
       crosses a slice, the gate level clustered at most four to 40 um,
       delay ahead of early gates and then on early leaves up to the 90th
       percentile of the registers, and the slice pins set on the mean
       of the slice's published latency range (plan, section 4.1). The
       gates are also split at memories (B1). T18's sign-off finds clock
       slew up to 61.5 ps at 8 pins and every port register within its
       skew limit.
     - runs T16 to T19, sign-off clocks (T19)
   * - C2
     - Setup repair on routed parasitics stops the incremental router
       with GRT-0228, so the top's timing repair ends with the tree's.
     - major
     - Traced to the router: setup repair removes a buffer, merging the
       route of its output into its input net, undoes the move and
       removes it again, so that the merged route is ripped up twice and
       the 16-bit edge count falls below zero (run log, section 2.15).
       The top's setup repair keeps its buffers there
       (-skip_buffer_removal), and the top gets a repair stage on the
       detailed-routed database, which routes every round from kept
       guides (B5 to B7).
     - runs T16 to T18
   * - C3
     - The worst setup path runs from own_ins_valid into
       u_owncmd.pin_command[0], a port register that lay at x = 89 um,
       312 um from its pin on the east edge, because the placer draws a
       register towards the loads of its output in the four slices'
       lanes.
     - major
     - After global placement, each register that captures an input or
       drives an output through at most six gates and lies more than 50
       um from the nearest of its pins is moved beside that pin. The
       worst path still starts at own_ins_valid in T18 (-113.8 ps at
       sign-off after one routed round), into u_owncmd.ready_pin_reg,
       whose inputs also come from the owner command entries. X16 to X24
       did not help (run log, sections 2.16 and 2.17). The paths need a
       register stage between the pin register and its check, or the
       check beside the pins, which changes the plan. Commits c689f41 and
       d69d9e7 put the owner command's input registers beside their
       readers and compute ready from registers alone (findings D1 to
       D5). In T20 no owner command path misses setup, and the worst
       miss (-77.6 ps) runs from own1_rec_ready into patch queue 1's
       output register through hold buffers of the routed repair.
     - experiment X12, runs T16 to T19, experiments X20 to X31, run
       T20; the other port paths open
   * - C4
     - Net _15466_ runs unbuffered with 10 loads and slews to 1.62 ns.
       It is the inverted test_mode, which the flow's constraints hold at
       0, and the resizer leaves constant nets alone.
     - moderate
     - The tree stage repairs the design once with the case on test_mode
       lifted. T18's sign-off finds 12 slew misses at SS, the worst 0.37
       ns, and none on the test_mode net.
     - runs T18 and T19, sign-off electrical
   * - C5
     - The top drops 1.57% on VDD, worst at the middle of each slice's M6
       supply pins, where sign-off draws the slice's current.
     - major
     - Tried and not taken: M7 every 2.7 um over the slices gave 1.22% on
       VDD and 0.94% on VSS on T14's routed top (experiment X14), but
       almost all of its gain lies in the run along the M6 pin from the
       point where sign-off draws the current, so the drop where the
       slice's cells draw current falls by about 0.1 mV (finding G2). The
       ir row stays open.
     - experiment X14
   * - C6
     - scan_out[2] misses output hold by 5.2 ps at FF.
     - minor
     - The balanced tree and the routed repair stage's hold repair.
       Output hold passes in the sign-off of T17 and T18 (+46.6 ps at FF
       in T18).
     - runs T17 to T19, sign-off slack
   * - C7
     - The lock_cells row misreads the locked cells figure, which is a
       ceiling against gross growth and not the size requirement.
     - minor
     - Row removed. The plan's top size is about 32,000 own instances
       from the first synthesis (plan, section 6).
     - README size rows
   * - C8
     - Run T14 was not one clean build of one commit.
     - moderate
     - The closing run is one clean clone of one commit. Release run
       T19 built and judged both levels from one clone of commit 7221dc2
       and reproduced S10 and T18.
     - release run T19 (run log, section 2.17)
   * - C9
     - The slice passes with +2.4 ps setup and +4.2 ps hold alone, and
       hold inside a block reads a few ps worse in flat timing.
     - moderate
     - Read on T17's flat timing in func mode: the slices' internal
       paths (register to register inside one copy) read +4.5 ps setup
       at SS and +4.2 ps hold at FF, at a scan input of the hazard table,
       as in the slice's own sign-off, so the slice keeps its margins.
       u_slice1's ports read 6.5 ps worse in hold flat than on the views
       (-5.5 against +1.0 ps at FF), which the top's paths carry.
     - run T17 flat timing (run log, section 2.16)

11 Review of the clock distribution and port register change
=============================================================

The top's clock gates are copied by region and cluster, the leaves are
balanced, the slice pins get their own branches and the port registers are
moved beside their pins (plan, section 4.1; run log, section 2.15). A
reviewer who had only the requirements, a description of the change and its
scripts looked for failing cases, and measured them with read-only OpenROAD
queries on experiment X11's database, estimated from placement before the
tree stage's repairs. Table 10 lists the findings. Run T16 has reached
detailed routing without a sign-off run, so an entry that names a sign-off
check is not yet judged by it.

Table 10. Findings on the clock distribution and port register change.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Z1
     - Clock gate enables miss setup by up to 860 ps at SS (92 of 170
       gates), partly because the copies share the original's unbuffered
       enable net, the original moves to its kept group, and the leaf
       delay below the gates takes time from their enables.
     - major
     - Delay now goes ahead of each early gate's clock pin for all its
       registers and memory, and the leaves get only what is left. The
       tree stage's repair_design and setup repair then buffer the enable
       nets. The patch queue front gates' enable logic, about 1.14 ns
       deep, is not changed.
     - run T16, sign-off slack
   * - Z2
     - The copies' test enables hang on one scan_en net of 66 loads with
       slews near 960 ps at TT before repair.
     - moderate
     - The tree stage's repair_design repairs scan_en, which the flow's
       constraints leave free, and the test_mode repair runs after the
       copies are made.
     - run T16, sign-off electrical
   * - Z3
     - 62 clock pins are over 60 ps at TT (worst 350 ps), because the
       builder clustered the gates up to four to 262 um.
     - major
     - Gates clustered at most four to 40 um (experiment X13).
     - run T16, sign-off clocks
   * - Z4
     - Slice to top hold misses by 16.4 ps at FF through a leaf with 34.6
       ps of delay, the slice branches share no clock path with the top,
       and the pin target used the slice's latest register although its
       earliest is 57 ps sooner.
     - moderate
     - The pin target takes the middle of the slice's published latency
       range and the mean of all the top's registers. The branches still
       start at the port (weakness W5 stands).
     - run T16, flat timing
   * - Z5
     - The port register move pulled registers to control pins (ten
       owner command registers to own_ins_valid, 87 um from their data
       pins) and stretched the 89-bit owner command crossing.
     - moderate
     - A register within reach of any of its pins stays, and the others
       go to the nearest of their pins. No incremental global placement
       follows the move.
     - run T16
   * - Z6
     - Balance at SS does not hold at FF, where wire-heavy leaves scale
       differently (38.6 ps between two neighbours, -51.9 ps of hold on a
       scan path at FF).
     - moderate
     - Not changed. The routed repair stage repairs hold at FF, and the
       late tenth of the registers is not shortened.
     - run T16, sign-off slack
   * - Z7
     - The memories' clock pins arrive up to 131 ps ahead of the top's
       registers.
     - moderate
     - The memories' clock pins join the gate balance.
     - run T16
   * - Z8
     - The slice branches set delay buffers below the core's edge and in
       a slice halo, and one head buffer drove 215 um to u_slice1's pin
       with 191 ps of slew at TT.
     - major
     - The branch buffers stand evenly along the channel and strip to
       the pin, at most 45 um apart.
     - run T16, sign-off clocks
   * - Z9
     - The 2,059 leaf buffers of X11 draw 3.07 mW at TT, which the IR
       figure predates.
     - minor
     - X13 needs 566. The routed run's sign-off judges power and ir.
     - run T16
   * - Z10
     - The gate copies are cells that synthesis never had, which a
       name-matched equivalence check could reject.
     - moderate
     - Sign-off's equivalence check passed on X11's database with the
       copies.
     - experiment X11
   * - Z11
     - One copy was centred inside a macro (40 um legalisation move), the
       copies are found by one cell name, and some copies drive a single
       register.
     - minor
     - Not changed. Legalisation places the copies, and the four memory
       gates, the only other gate cell, are balanced as gates.
     - run T16

12 Review of the memory split and the routed repair's rerouting
===============================================================

Run T16's global route detoured the leaves of patch queue 2's flop FIFO
round its memory, so the clock gates were copied again for each strip
split at its memories (run T17), and the routed repair stage removed the
wires of every signal net beside a changed cell after DRT-1231 stopped its
first round (run log, section 2.16). A reviewer who had only the
requirements, a description of the two changes and their scripts read the
logs of T16 and T17 and looked for failing cases. No flow was run for the
review. Table 11 lists the findings.

Table 11. Findings on the memory split and the routed repair's rerouting.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The region label counted every memory on the die west of a point
       at its height, so the request buffer in the west strip added one
       to east strip points between y = 78.8 and 125.6 um. Registers west
       of patch queue 2's memory and registers in the gap east of it got
       the same label, and each g_entry[k].entry_clk kept 40 to 46 sinks
       on both sides of the memory in T17.
     - serious
     - The label is gone. A group is split at a memory's middle only when
       it holds registers on both sides of that memory within its height
       (clock_memory_split).
     - run T18
   * - B2
     - T17's tree missed setup by 93.7 ps with 15.9 ns in total on 422
       endpoints, against 78.8 ps and 0.29 ns in T16, with a deeper gate
       tree (255 gate sinks against 170) and registers 8.8 ps later on
       average.
     - serious
     - Follows from B1 and B3, judged again after their fix.
     - run T18
   * - B3
     - The memories' edges split groups that no memory separates, about 69
       of T17's 85 new copies: patch queue 0's FIFO entries at the north
       end of the gap, the tracker's slots, and in the west strip the
       prefetch, completion and lane command registers, where nothing lies
       west of the memory. 13 copies clock a single register.
     - major
     - Same fix as B1.
     - run T18
   * - B4
     - The copies in the 10 um gap take their enable, test enable and
       clock from the west, and a gate-level clock net may still cross the
       memory.
     - major
     - Not changed. The detour count of the global route judges it.
     - run T18
   * - B5
     - Removing the wires of every signal net beside a changed cell made
       28,809 nets to route in T16's first round, 19,286 of them
       neighbours. Global routing took 29 minutes, ran all 50 rounds and
       left 66 overflowed resources.
     - serious
     - Each round now routes the whole top again from a new global route,
       as the flow's routing stages do.
     - run T17's routed repair
   * - B6
     - The neighbour rule was not tied to the cause of DRT-1231. The same
       round stopped on it again in the detailed router's third pass, on
       g_slice[0].u_lane.u_commands.g_entry[1].word[64]_reg/SI in the west
       strip, far from the repairs.
     - major
     - The rule is removed (B5). The router's cause was not traced.
     - run T17's routed repair
   * - B7
     - Clock pins were left out of the neighbour rule, and a round could
       be kept that raised the count of clock pins over their slew limit.
     - major
     - Clock nets are routed again with every other net, and a round that
       raises the clock slew misses ends the repair.
     - run T17's routed repair
   * - B8
     - Threshold swaps counted as changed cells for the neighbour rule.
     - minor
     - Gone with the rule.
     - none needed
   * - B9
     - A round is kept on the summed TNS of both corners, so a setup gain
       can hide a new hold miss on nets that were routed again.
     - minor
     - Not changed. Every round is measured on its own extraction at SS
       and FF, and sign-off judges the kept round.
     - sign-off slack
   * - B10
     - The neighbour rule searched a list for each net, which is
       quadratic in the number of nets.
     - minor
     - Gone with the rule.
     - none needed
   * - B11
     - The chains are restitched by gate unit, so more copies make more
       segments and more skew steps along a chain.
     - minor
     - Not changed. T17's tree needed 2,477 hold buffers against T16's
       2,495.
     - run T18, sign-off slack in shift mode
   * - B12
     - Nothing checks that no leaf net has registers on both sides of a
       memory.
     - minor
     - Not added. The global route's clock detour count stands in.
     - weakness, run log section 2.16

13 Review of the re-placement behind the port registers
=======================================================

In run T18 the gates that feed u_owncmd.ready_pin_reg lay 340 um west of
the register, beside the owner command entries, so own_ins_valid crossed
the die twice. Experiment X22 (run log, section 2.17) changed the
placement step: the gate that alone drives a moved port register's D pin
was moved onto the register and held, every port register was held, and
the placer placed the rest again from where it stood. A reviewer who had
only the requirements, a description of the change and its diff looked for
failing cases with read-only queries on the placed databases of T16 and of
experiments X21 and X22. No flow was run for the review. Table 12 lists the
findings. The change was not taken, so no entry needs a fix in the flow.

Table 12. Findings on the re-placement behind the port registers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - K1
     - The double crossing stays. In X22 only the last gate (AND3 at
       x = 380.6 um) moved east. Its OR3 and AO22 inputs stayed at
       x = 63 to 64 um, tied to the entries' used registers, and the path
       still has 798 um of wire against 803 um in T16. Its slack at
       ready_pin_reg rose from -23.3 to -12.8 ps only because the D pin's
       edge fell from 315 to 14 ps.
     - serious
     - Change not taken. The ready logic must be made local to the pins
       in the RTL or in the floorplan (section 2.17).
     - run log, section 2.17
   * - K2
     - The gain lies within what legalisation alone moves. Setup repair
       reached +0.3 and +0.2 ps in X22's two placements, and legalisation
       then left -16.2 and -7.5 ps. The endpoints behind the total negative
       slack of T16 and X22 are unrelated.
     - serious
     - Change not taken. An idea is judged on more than one placement of
       the same netlist.
     - run log, section 2.17
   * - K3
     - The second placement makes other paths worse. pcie_req_ready went
       from +102.6 to -16.2 ps (its reset register moved 103 um west),
       g_slice[3].u_lane.out_struct[7]_reg from +53.5 to -9.6 ps, and a
       path through a held AOI21 into u_owncmd.bus_out_entry[7]_reg from
       +118.2 to +14.5 ps.
     - major
     - Change not taken. Only the moved registers' input cones would be
       left free in a second placement.
     - run log, section 2.17
   * - K4
     - u_owncmd.pin_valid_reg, which captures own_ins_valid, is not found
       as a port register. It lies five gates from the pin in the netlist
       but eight cells after the first placement's buffers, beyond
       place_port_depth of 6. It was 316 um from its pin in T16 and 406 um
       in X22.
     - major
     - Not changed. Its path met setup in T18. The search would skip
       buffers and inverters when it counts gates.
     - weakness
   * - K5
     - Every timing-driven placement pass reports a worst slack of about
       -4 ns (GPL-0106), so the net weights of paths near -0.1 ns stay
       close to their base. On the first placement, after repair_design,
       the worst paths are the outputs of port registers that the placer
       draws away from their pins (own1_rec_valid -1,065.6 ps,
       own_ins_ready -1,055.1 ps) before the step moves them.
     - major
     - Not changed. Holding scan_en at 0 during the placement (experiment
       X24) left the -4 ns and lost at placement.
     - run log, section 2.17
   * - K6
     - The opening between the two outer patch queue memories on the east
       edge went from 1,493 to 2,182 cells (34% to 49% of its area).
     - minor
     - Change not taken.
     - none needed
   * - K7
     - The tree's register arrivals spread to 676.2 ps against 577.9 ps
       in T16.
     - minor
     - Change not taken.
     - none needed
   * - K8
     - Ideal-clock hold at FF on owner inputs fell, for example
       own_ins_data[67] into pin_command[67] from 323.3 to 25.6 ps.
     - minor
     - Change not taken.
     - none needed
   * - K9
     - 39 of the 89 pin_command registers lie more than 50 um from their
       own data pin, because the step takes the nearest of all candidate
       pins and own_ins_valid, their enable, is one of them. This holds
       in T16 too.
     - minor
     - Not changed. The inputs' hold and setup met in T18.
     - weakness
   * - K10
     - The diff could move a gate with two outputs twice, set a FIXED gate
       back to PLACED, and hold a buffer that the placer's own buffering
       may remove.
     - minor
     - Change not taken.
     - none needed
   * - K11
     - The comment says the logic follows the registers, which X22 does
       not show.
     - minor
     - Change not taken.
     - none needed

14 Review of a proposed register stage on the owner command path
=================================================================

The owner command's pin register sits at the east pins and every reader of
it lies 250 to 350 um west (run log, section 2.17). A register stage was
proposed between the pin register and its readers: the check, the ACK
forward, the FLUSH accounting and the entry FIFO read the stage register,
so that a command is checked and pushed one cycle later. ready_pin is
computed from registers alone with the FIFO made six entries deep, the
tracker keeps a freed slot active one cycle longer, and the FLUSH take
count takes each take one cycle later. The change has not been made. A
reviewer who had only the requirements, the proposal and the RTL of
u_owncmd, the tracker and the FIFO worked cases through it by reading. No
simulation was run. The splitter, the completion unit, the lanes and the
gather were not read, so O1 and O7 rest on their connections only. Table 13
lists the findings.

Table 13. Findings on the proposed owner command stage.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - The splitter sees the free strobe too and can give slot 2 to a new
       request in the cycle it is freed. The delayed free and the new
       activation then meet at one edge, the clear wins in the tracker's
       active update, and the new request stays inactive for its whole
       life. An INSERT of its range is stored behind its barrier and the
       walk misses it, so a completion can leave while an owner holds the
       stale translation.
     - serious
     - If the change is made, the activation must win over the delayed
       free, and a testbench assertion must show that no activation
       meets a pending free.
     - proposal not made
   * - O2
     - A stray ACK accepted at the edge at which its owner takes the FENCE
       reaches the tracker one cycle later, after awaiting is set, and is
       taken as the answer. The round can then end before that owner has
       seen the FENCE.
     - major
     - Register sent_valid and sent_header once at the top and feed the
       copy to both the tracker and the FLUSH take count, which also
       covers the take count's delay.
     - proposal not made
   * - O3
     - The cycle boundaries of the insert check move: an INSERT accepted
       at the edge at which a request becomes active, or at which a
       FLUSH enters its owner's lane, is stored today and rejected after
       the change, and the event strobes and the completion come a cycle
       later. Every difference rejects more and stores less, but the
       specification, the reference model and the pipeline model state
       today's boundaries.
     - major
     - The specification, the reference model and the pipeline model
       change first, and the testbench follows.
     - proposal not made
   * - O4
     - The stage, delayed free and take registers have no reset. A take
       captured at the reset edge can count a stale FLUSH_ACK as the
       answer to the reset's FLUSH if the reset is one cycle long.
     - minor
     - Give each new register a synchronous reset.
     - proposal not made
   * - O5
     - ready_pin still reads count_next, whose pop term passes through
       the FIFO head and the lanes' credits in the west.
     - minor
     - Drop the pop term (fifo_count + fifo_push + pin_valid + 2 <= 6),
       which is still safe and keeps one command a cycle.
     - proposal not made
   * - O6
     - The FIFO's depth is set twice in u_owncmd, as FIFO_DEPTH and as the
       instance's DEPTH, and its full output is unconnected, so raising
       only one of them lets ready admit six entries into four. The
       barrier fit must keep reading the pin register. Five entries match
       today's headroom. The change adds about 315 flops, not 214.
     - minor
     - Tie the instance's depth to FIFO_DEPTH and add an assertion that
       nothing is pushed into a full FIFO without a pop.
     - proposal not made
   * - O7
     - Both fence rounds' ACKs pass the stage register, so
       invalidate_cycles moves from 266 to about 268 against 272.
     - minor
     - Measure it again on the bench.
     - proposal not made
   * - O8
     - ACKs wait behind INSERTs at own_ins_ready, today and after the
       change. The lanes' credits do not wait for an owner ACK in the
       code read, so no deadlock was found, but nothing checks it.
     - minor
     - Not changed.
     - weakness

The reviewer also found the ready path alone closed by a smaller change:
ready_pin from registers alone, init_done and count_next + 2 <= 4, with no
stage and the FIFO left at four entries. It keeps one command a cycle while
the bus drains, needs no change of the check's cycle, and is the change of
experiment X23 (run log, section 2.17). The check paths from the pin
register still need a register near the check, or the command's data
register placed beside the check and loaded every cycle, with pin_valid
and ready_pin at the pins. Neither has been made or measured.

15 Review of the owner command registers beside their readers
===============================================================

The change of commit c689f41 computes ready_pin from registers alone,
loads pin_command whenever own_ins_valid is high, and lets the placer put
the registers of own_ins_valid and own_ins_data beside their readers
(run log, section 2.18). A reviewer who had only the requirements, the
interface specification (sections 5.2, 9.3 and 10), plan section 8 and the
diff worked cases through it, and ran a simulation of u_owncmd with four
lanes, the FIFO, the credit counters and a model of the slice ports
(Icarus, about 40,000 cycles for each of four seeds, with core resets in
mid-traffic and unknown data on own_ins_data while valid is low). Each of
its checks (entry FIFO overflow, a per-slice scoreboard of inserts, unknown
control outputs after reset, and a cycle trace against the old version)
failed on a broken copy. Table 14 lists the findings. The top-level
testbench, the gather and the patch queues were not part of that
simulation, so D1's deadlock is argued, not simulated at the top.

Table 14. Findings on the owner command registers beside their readers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - With three entries waiting (lane 0's slice stalled, as in a WALK)
       and no command in the pin register, ready_pin stays low, where the
       old rule (count, accepted command and one more within four) let a
       FLUSH_ACK in. An owner that holds its FLUSH_ACK takes no second
       FLUSH, so a second FLUSH behind records that fill its patch queue
       can stop the slice's walk and the whole link for good. Simulated:
       the FLUSH_ACK was not accepted in 300 cycles.
     - major
     - The entry FIFO has five entries, and ready_pin is high when at
       most three are left after this cycle's push and pop. ready is then
       high wherever the old rule had it high. The reviewer's harness
       accepted the FLUSH_ACK at the first edge, and a copy with one entry
       of reserve less overflowed the FIFO.
     - review harness; top testbench (16 of 16 items)
   * - D2
     - The register-only rule with four entries took 1.4% longer on
       bursts of 8,000 inserts and 4.1 to 5.3% longer on 20,000 mixed
       commands with random lane stalls.
     - minor
     - Fixed with D1. With five entries, bursts took 0.8% fewer cycles
       than the old rule and the mixed commands 0.8 to 1.5% more, and
       one command a cycle is kept while the bus drains one entry a cycle
       (2,000 inserts in 2,030 cycles, as before).
     - review harness
   * - D3
     - Plan section 8 still opened with every port registered at its pin,
       and did not derive what is left of own_ins once the wire is inside.
     - minor
     - The section names the exception first and gives the inside of
       own_ins in a table (0.13 ns left for 350 um of wire at SS).
     - plan, section 8
   * - D4
     - The comment that pin_command is read only while pin_valid is high
       is wrong: a barrier or MARK entry copies it in any cycle, and with
       the new enable that can be a command offered but not yet accepted.
       The slices ignore those fields (interface, section 7), and the
       lane drops the slice field of control entries.
     - minor
     - Comment corrected. No change to the logic.
     - review harness (scoreboard)
   * - D5
     - A FLUSH_ACK still waits behind INSERTs once the FIFO is full, with
       or without this change, so the deadlock of D1 remains possible one
       entry later: a fifth INSERT taken before the FLUSH_ACK fills the
       FIFO and holds ready low while the lane stalls.
     - major
     - Fixed in the specification: owners take every record, FLUSH
       included, and answer each FLUSH with its own FLUSH_ACK (section
       22).
     - message model and top testbench (section 22)

The reviewer found part 1 (the enable) cycle-exact against the old
version in traces of ready, the ACK fields, the insert entries, the events
and the FLUSH status, found no unknown control output after reset, and
estimated 0.1 to 0.3 ns left on the moved input paths. Port-register skew,
repeater placement along the 300 um route, the scan chains after the move
and the netlist in four-state simulation were not checked by the reviewer.

16 Review of free-register taps, withdrawn
==========================================

A first answer to the tree nets of run T20 hung the free registers of
clk_core on taps of at most 32 or 64 registers, grouped like the gate
copies, and the taps of each region on a root buffer at the clock port
(experiments X32 to X33b, run log section 2.20). A reviewer who had only the
requirements, plan section 4.1, sign-off's timing help, the diff, the clock
scripts and the two trials' tree logs worked cases through it. It ran no
flow. Table 15 lists the findings. The change was withdrawn on J1 and on the
trials' own figures, so no fix below was made, and the findings that bear
on what replaced it (J5, J6) are carried into section 17.

Table 15. Findings on the free-register taps.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - J1
     - The six region roots stand at the port, so the builder's tree for
       clk_core reaches them from a root at the die's centre, and each
       root then drives one unbuffered wire of 124 to 353 um (average sink
       wire of the region nets) to the centre of its taps. Registers
       arrived from 636 to 923 ps before the balance, the target rose to
       800 to 812 ps, the slice pins were due at 572 to 595 ps on 16 to 20
       buffers, and the first setup estimate after the tree read -340 ps
       at the gates' enables.
     - major
     - Withdrawn. The tree kept the builder's register tree, with the
       changes of section 17.
     - trials X33 and X33b
   * - J2
     - The region pass moves a region's mean onto the target, so every tap
       above that mean ends later than the target, and the balance cannot
       take delay away.
     - minor
     - Withdrawn with J1.
     - none
   * - J3
     - The chains are stitched by gate group before the taps exist, so
       the free registers go into the chains one by one, and every hop
       between taps carries the balance's residual as shift hold.
     - minor
     - Withdrawn with J1.
     - none
   * - J4
     - With no register left on clk_core, the builder clustered the gates
       twenty to a group, not four.
     - minor
     - Withdrawn with J1.
     - none
   * - J5
     - The port-register walk finds 494 registers where sign-off counted
       501, judges SS estimates only and late registers only, and skips a
       register on no buffer without a message.
     - minor
     - Carried into the pull of section 17, which now logs every register
       on no buffer. The set and the corners are not changed, so
       sign-off's window stays the judge.
     - weakness
   * - J6
     - Holding a unit's count to its gap over the assumed 15 ps step
       overshoots whenever a buffer gives more than 15 ps.
     - weakness
     - The cap was dropped with the taps, and the balance is as before.
     - none
   * - J7
     - Halving by span left taps of one or two registers.
     - weakness
     - Withdrawn with J1.
     - none
   * - J8
     - The slice branches ended 7 to 12 ps from their due time, against
       the script's own limit of 15 ps.
     - weakness
     - Withdrawn with J1. The branches of T20 and X34 ended within 8 ps.
     - none
   * - J9
     - The plan's text described taps on the gates' tree, not region roots.
     - minor
     - Withdrawn with J1. Plan section 4.1 describes the tree that landed.
     - plan, section 4.1

17 Review of the leaf copies, repeaters and port register pull
==============================================================

The change that replaced the taps keeps the builder's register tree and
mends its nets after it is built: a tree net with sinks on both sides of a
memory gets a copy of its driver for each side, the sinks of a tree net
farther than 100 um from its driver are fed through repeaters, and a port
register later than 30 ps after the port registers' mean at SS moves up
one level of its tree (run log, section 2.20). A reviewer who had only the
requirements, plan section 4.1, sign-off's timing help, the diff, the clock
scripts and the tree and global route logs of trial X34 and of run T20
worked cases through it. It also timed the trial's tree and global route
databases read-only, with the kit's libraries and its own two clocks (no
SDC, derates or uncertainty), so its figures are estimates and not
sign-off's. Table 16 lists the findings. The fixes of L1, L3 and L5 were
tried together in trials X37 and X40 and not taken (run log, section
2.20), so only L2's landed.

Table 16. Findings on the leaf copies, repeaters and port register pull.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - One repeater at the corner of an L leaves the long leg unbuffered.
       clock_repeater5 at (64.0, 5.9) still drove 116 to 141 um to leaves
       124 to 126, whose input slew rose from 142 to 214 ps at SS, and ten
       scan inputs of u_owncmd.bus_out_entry failed hold at global route
       (worst -27.0 ps, estimated). T20's own clock repair had put BUFx24
       wire buffers on these nets, which the repeaters displaced.
     - major
     - Not fixed. Repeaters at most 80 um apart along a path through the
       strips and channels (trials X37 and X40) took hold at global route
       to -16.5 ps but setup to -76.8 ps, so they were not taken. Listed
       as a weakness.
     - weakness
   * - L2
     - The pull moved eight owner command registers onto clock_repeater5's
       net, 121 to 141 um from it, with clock slews of 206 to 215 ps at TT
       (limit 60), and gained about 21 ps at SS but 0.5 ps at FF, since the
       wire replaced the buffer's delay. Sign-off on X34's routed top
       later read 246.9 ps at ten such clock pins at TT.
     - major
     - A register moves only onto a driver within 50 um of it, and a move
       that gains less than 5 ps at SS is taken back.
     - trials X37 to X41
   * - L3
     - Only the corner point was tested against the slices, so the leg of
       clknet_4_8_0 along y = 52.1 um ran 131 um through u_slice3, its
       route guides grew from 128 to 257 um, and three registers failed
       hold at global route (worst -8.4 ps, estimated).
     - major
     - Not fixed. The path through the strips and channels came with
       L1's repeaters and was not taken with them. Listed as a weakness.
     - weakness
   * - L4
     - A copy can move the memory crossing up one level: clock_leaf_copy6
       hangs on clknet_3_7_0 from a driver west of patch queue 2's memory.
       The split counts sinks only, not the driver, and runs once.
     - minor
     - Not fixed. Listed as a weakness.
     - weakness
   * - L5
     - The net filter took clknet_* only and missed the builder's
       delaynet_* nets, two of which run about 170 um through u_slice3 and
       u_slice0 (as in T20), with 129 to 137 ps of slew at SS.
     - minor
     - Not fixed. Mending every clock net driven by a buffer came with
       L1's trial and was not taken with it. Listed as a weakness.
     - weakness
   * - L6
     - Some repeaters gain nothing (clock_repeater0 beside its only sink,
       115 um from the driver), and groups split by count stand 4 to 5 um
       apart.
     - minor
     - Not fixed. Listed as a weakness.
     - weakness
   * - L7
     - The pull has no hold or scan check and judges the late side at SS
       only. Scan successors of pulled registers kept positive hold at FF
       with less margin (worst from 39.7 to 27.7 ps, estimated).
     - weakness
     - Not fixed. Sign-off's port window and hold stay the judges.
     - weakness
   * - L8
     - The reach is measured from the driver's origin (about 1 um off),
       and the midpoint fallback was never tested against slices.
     - weakness
     - Not fixed. Listed as a weakness.
     - weakness

18 Review of the routed repair's round rule
===========================================

The routed repair keeps a round only if it gains on the summed TNS or on
the data slew misses, and until this change a round that raised the count
of clock pins over their slew limit ended the repair with the round before
it kept (finding B7). Trial X41's round then kept the unrepaired database,
although its round 1 took the summed TNS from -2,156 to -234 ps and the
data slew misses from 182 to 4, because its clock slew misses rose from 1
to 3 (run log, section 2.20). The change counts data and clock pins
together. A reviewer who had only the requirements, sign-off's timing and
closing help, the diff, the repair scripts, X41's repair log, rounds table
and slew reports, its sign-off excerpt and the log of trial X42r (one more
round from X41's round 1) worked cases through it. It loaded X41's routed
and round 1 databases read-only to compare their clock nets, and ran no
flow. Table 17 lists the findings.

Table 17. Findings on the routed repair's round rule.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - Neither rule sees sign-off's clock slew item (60 ps at TT). The
       repair counts pins over their Liberty limit (320 ps) at SS and FF
       only, so u_owncmd.pin_command[4]_reg/CLK at 68.9 ps at TT in X41's
       round 1 is in no figure, and 1,387 of 2,543 clock nets changed
       length in that round without a pin change.
     - major
     - Not fixed. The repair would need the TT corner loaded and a count
       of clock pins over 60 ps as a bound of its own. Listed as a
       weakness.
     - weakness
   * - M2
     - The sum trades data slew misses, which later rounds repair and
       which fail at SS only in X41, for clock slew misses, which no round
       repairs and which fail at SS, TT and FF (clock_balance_delay102/A
       at 365, 353 and 347 ps).
     - major
     - Not fixed. A bound by corner (no corner gains a miss that the
       best round lacked) would close it. Listed as a weakness.
     - weakness
   * - M3
     - One clock pin that routing moves could stand in for the 20 ps TNS
       gain, so a round gaining 10 ps of summed TNS with a worse hold at FF
       would be kept.
     - minor
     - Only the data slew misses count towards a gain. Clock pins count
       only in the sum that must not rise.
     - trial X42r's figures
   * - M4
     - Worst slack is judged by neither rule: X42r's round took setup at
       SS from -26.3 to -34.3 ps while cutting the summed TNS from 234 to
       34 ps, and a round at -80 ps on one endpoint would be kept alike.
     - minor
     - A round that loses more than 20 ps of worst setup or hold slack at
       SS or FF ends the repair.
     - trial X42r's figures
   * - M5
     - The log names the kept round only when the repair ends early.
     - weakness
     - The kept round is logged after the loop.
     - none needed
   * - M6
     - The slew report and the extraction describe the last measured
       round, not the kept one (X41: round 0 kept, round 1's seven pins
       in eco_slew.txt).
     - weakness
     - Each measured round keeps its slew report, and the kept round's is
       copied over eco_slew.txt. The extraction stays the last round's,
       which no later stage reads.
     - none needed
   * - M7
     - The comment said clock pins move either way on the evidence of X41
       alone, where they moved one way, and left out that no round repairs
       a clock net.
     - weakness
     - The comment gives both trials and that fact.
     - none needed

19 Review of the leaves beside the port
=======================================

In run T21 nine register leaves in the vertical channel and the south strip
hung on clknet_4_8_0, whose driver stands east of u_slice3 and whose leg back
to the port crosses the slice, and four leaves ahead of the owner command's
gates came round the tree the same way (run log, section 2.23). Trial X46
took every buffer of the tree whose path from the port is more than 300 um
longer than its distance from the port off its tree net and hung such
buffers on branches from the port. It split them into groups at their
median, gave each group a head buffer of its own, and fitted each branch on
the latest gated unit behind it. In its run all fifteen buffers formed one
group. It kept trial X44's repeaters and copies on the builder's delay
nets. A reviewer who had only the requirements, sign-off's timing and
closing help, the diff and X46's tree and global routing logs worked cases
through it, measured arrivals and slews on X46's tree database read-only at
SS, TT and FF, and ran no flow. Table 18 lists the findings. Trial X47 took
the fixes named below; it was lost with the machine before its results were
read, and trial X48 is the same change written again and run (run log,
section 2.23).

Table 18. Findings on the leaves beside the port.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1
     - The number of head buffers on the port net has no bound: the
       groups split at their median, so one more qualifying leaf gives
       three to five groups, and each head adds 2.6 to 2.9 ps to every
       path from the port (port slew 105.9 to 110.8 ps at SS, 67.9 to 71.4
       ps at TT).
     - major
     - All branches share one head buffer at the port.
     - trial X48's tree log
   * - F2
     - Gate leaves and register leaves on one branch are fitted on the
       latest gated unit, so the register leaves behind it were early and
       took three or four BUFx4 delay buffers each in the balance, and
       their registers spread from -19 to +6.5 ps about the target.
     - minor
     - Leaves ahead of gates and leaves of registers get branches of their
       own.
     - trial X48's tree log
   * - F3
     - The branch is almost all cell delay and is fitted at SS only; at FF
       its registers arrive 15.5 to 18.9 ps earlier against the rest of
       the tree, and the earliest registers at FF are now on the branch
       (-25.4 ps from the mean). No path fails on it in X46.
     - minor
     - Not fixed. A fit at FF as well as SS would close it. Listed as a
       weakness.
     - weakness
   * - F4
     - clkbuf_4_8_0 is left driving only the builder's dummy load
       clkload27 once its leaves have moved.
     - minor
     - Buffers left with only dummy loads are removed with those loads,
       walking up from the nets that the moved leaves left.
     - trial X48's tree log
   * - F5
     - The detour measure selects by nearness to the port rather than by
       lateness: leaves 67 and 68, 24 ps late and launching the worst gate
       enable path, are not taken, and the 300 um threshold lies in a gap
       of 52 um between the taken leaves and the next (270 um).
     - minor
     - Not fixed. Listed as a weakness.
     - weakness
   * - F6
     - The fit is not checked against its target, a branch buffer's point
       is not checked against the slices and memories, a leaf that cannot
       be traced is skipped without a line, and nothing is printed when no
       leaf qualifies.
     - minor
     - The flow stops when a branch's latest unit lies more than one
       balance step from the target or when a branch buffer would stand
       on a slice or memory, and prints a line for a leaf that cannot be
       traced and when no leaf qualifies.
     - trial X48's tree log
   * - F7
     - The balance target (90% of the registers) is taken while the
       branches are at their fewest buffers, so their registers count early.
     - weakness
     - Not fixed: in X46 the target is set by the latest slice branch, not
       by the percentile. Listed as a weakness.
     - weakness
   * - F8
     - A clause of X46 for leaves beside a memory never fired in its run,
       and a candidate below another candidate was moved on its own
       (delaybuf_50 apart from clkbuf_leaf_60).
     - weakness
     - X48 has no such clause, and a candidate below another moves with
       it.
     - trial X48's tree log
   * - F9
     - The grouping reuses clock_net_reach without saying so, and the
       comments were long and named cells of one run.
     - weakness
     - setup.tcl says that leaves within clock_net_reach of each other share
       a branch, and the comments were shortened.
     - none needed

20 Review of the leaves beside the port, second version
========================================================

Trial X48 is the change of section 19 with the fixes of F1, F2, F4, F6 and
F8, written again after X47 was lost (run log, section 2.23). A reviewer who
had only the requirements, sign-off's timing and closing help, the diff,
the proposed plan text and X48's tree and global routing logs worked cases
through it. It loaded the tree and global routing databases of X48 and of
release run T22, which started from the same placement, read-only at SS, TT
and FF, one corner to a session, and measured arrivals, slews, the port
window, the slice pins, the paths to and from the 335 moved registers and
the detour of every remaining leaf. It ran the change's own procedures on
X48's tree database in memory to reproduce H1 and H2, wrote nothing back,
and ran no flow stage, extraction or sign-off, so its figures are
estimates. H6 is reasoned from the code and the log. Table 19 lists the
findings. The change with the fixes of H1 to H3 and H9 ran as trial X52 and
is landed.

At global routing X48 held every port register in its window at every
corner (T22: four outside, the latest 85.2 ps after the mean at SS), cut the
worst clock slew at TT from 275.7 to 105.4 ps and the pins over 60 ps from
34 to 21, and met hold to -11.3 ps (T22 -47.8 ps). Its worst setup, -67.2 ps
against -33.4 ps, lies on patch queue gate enables whose clock paths agree
within 3 ps in both runs, so the loss is in the repaired data paths.

Table 19. Findings on the leaves beside the port, second version.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - H1
     - The branches are built before the leaf copies at memories, and the
       fit rebuilds each branch with only the leaves it moved. A copy hung
       on a branch's end in between is left without a clock when the end
       net is destroyed (reproduced in memory on centre1), or stays at the
       head 16 stages early when the branch has no buffer yet.
     - major
     - A rebuilt branch moves every load of its old end net, and a branch
       of leaves keeps one buffer at least, so that its end net is its
       own.
     - no case in X52, reasoned from the code
   * - H2
     - A branch ends at the mean position of its leaves, which can lie on
       a slice. centre1's end at (199.7, 15.8) um is 5 um inside the
       vertical channel, and a rebuild with its end at (190.7, 13.8) um
       stopped the tree stage on a buffer over u_slice0. With no buffer,
       nothing is checked.
     - major
     - Every branch of leaves runs up the vertical channel alone and ends
       there at the leaves' mean height.
     - trial X52's tree log
   * - H3
     - With the delay nets among the tree nets, delaynet_14 was split at
       patch queue 2's memory, and clock_leaf_copy8 east of the memory
       hung on clknet_3_6_0, which grew from 130.2 to 162.5 um. At TT the
       copy's input saw 84.7 ps, and clock_repeater0, clkbuf_leaf_37 and
       clkbuf_leaf_36 rose to 74.4, 70.8 and 65.7 ps (limit 60 ps).
     - major
     - Delay nets get repeaters but no copies at memories. The repeaters
       work (delaynet_61 and delaynet_19, 231.3 and 187.8 ps in T22, pass).
     - trial X52's tree log
   * - H4
     - A branch of buffers fitted at SS runs early at the other corners
       and after routing: the moved registers against the rest read -7.6,
       -15.7 and -21.1 ps at SS, TT and FF at global routing, and five FF
       hold paths from moved owner command registers into
       u_owncmd.u_entries.g_entry[3] miss, the worst by 8.8 ps (T22 +5.0
       ps). The port window holds.
     - minor
     - Not fixed. A fit at SS and FF or a shorter branch (H5) would close
       it. Listed as a weakness.
     - weakness
   * - H5
     - The branches share only the port with the rest of the tree, so
       paths between moved and other registers lose up to 52.7 ps of
       reconvergence credit on setup and 30.4 ps on hold. The worst setup
       into the moved registers at the tree stage fell from +28.9 to
       +0.09 ps.
     - minor
     - Not fixed. Tapping the branches from the roots of the register tree
       and of the gate tree at the top of the vertical channel would keep
       the credit. Listed as a weakness.
     - weakness
   * - H6
     - The free-against-gated step and the balance target run before the
       branches are fitted, so the 130 moved free registers count about
       150 ps early. The step passed with 4.4 ps to spare, and 30 more
       moved registers would delay the other 2,452 free ones by about 23
       ps.
     - minor
     - Not fixed. Listed as a weakness.
     - weakness
   * - H7
     - Selection by detour misses late leaves and takes early ones:
       clkbuf_leaf_67 and 68 of the register tree arrive 26 ps late with
       92 to 95 ps of TT slew and launch the worst setup path, but their
       detours are 237.5 and 263.5 um, while clkbuf_leaf_59 moved although
       7.7 ps early. The log called every candidate beside the port.
     - weakness
     - The log gives the detour alone. Selection by lateness is not
       made. Listed as a weakness with F5.
     - weakness
   * - H8
     - The shared head is the seventh load on the port net, and the slew
       at clkbuf_0_clk_core/A at TT rises from 90.8 to 93.4 ps.
     - weakness
     - Not fixed. Listed as a weakness.
     - weakness
   * - H9
     - The grouping is chained, not "within 100 um of each other"; the
       plan did not say that delay nets were also copied; the header of
       the branches did not fit a branch of leaves; one name was both a
       procedure and a dictionary; and the fit's 15 ps tolerance left 3
       ps over half of the 24.1 ps step, so a longer step would stop a
       clean build.
     - weakness
     - The texts say chained, the dictionary is renamed, and the
       tolerance is the mean of the measured step and the balance step.
     - none needed

21 Review of the gates driving their registers
===============================================

The builder grows a tree of two levels below every clock gate, so a gate's
clock pin runs a gate and two buffers ahead of its registers, and the
enables of the patch queues' front gates held the top's worst setup at
global routing (run log, section 2.23). Trial X49 let every clk_core gate
with at most 24 sinks drive them itself as an ICGx4_ASAP7_75t_R, removed
the builder's buffers and dummy loads below it, and left the balance to
delay the gate's clock pin. A reviewer who had only the requirements,
sign-off's timing and closing help, the diff, the proposed plan text, the
whole tree script and X49's tree and global routing logs and reports worked
cases through it. It loaded the tree and global routing databases of X49
and of release run T22, which started from the same placement, read-only at
SS, TT and FF, one corner to a session, and ran no flow stage, extraction or
sign-off, so its figures are estimates. U6 to U8 are reasoned from the code.
Table 20 lists the findings. The change is not landed (U1).

Table 20. Findings on the gates driving their registers.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - U1
     - A gate driving 18 to 22 registers itself gives them more than the
       60 ps clock slew that sign-off allows at TT. At global routing 97
       register clock pins were over 60 ps at TT (T22: 1), the worst
       u_patchq2.u_front.g_entry[4].word[55]_reg/CLK at 70.2 ps, and 772
       at SS (T22: 3), up to 100.8 ps.
     - major
     - Not fixed, and the change is not landed. One BUFx8 kept below
       every gate with more than about seven registers would hold the
       limit: where the leaf balance put one back (U4), 17 to 19 registers
       saw 30 ps at TT and arrived 68 ps after the gate's clock pin,
       against 96 ps for the same gates in T22.
     - not landed
   * - U2
     - The worst enables, those of patch queue 2's front gates with 32
       and 33 registers, do not qualify, so the worst enable still misses
       by 24.5 ps (T22 24.2 ps) and the worst setup is -35.5 ps (T22
       -33.4 ps). Only the enables' TNS (-324 against -857 ps) and their
       count (41 against 62) improve.
     - minor
     - Not fixed. Those gates need smaller copies or a different cure.
     - not landed
   * - U3
     - The comment and plan text put the gate 110 to 125 ps ahead of its
       registers. In T22 it is 80 to 117 ps (mean 88.5 ps), and after the
       change 47 ps, since an ICGx4 driving 13 to 22 registers takes 57
       to 68 ps itself, so the gain is 34 to 41 ps.
     - minor
     - The run log gives the measured figures.
     - not landed
   * - U4
     - The leaf balance put a BUFx8 back below four of the changed gates
       (u_patchq2.u_front.g_entry[10].u_gate.u_cell among them), so 103
       gates, not the logged 107, drive their registers at the end.
     - minor
     - Not fixed.
     - not landed
   * - U5
     - The worst enable hold at FF on a changed gate fell from 48.1 to 4.3
       ps, and two scan-input hold misses grew, the worst
       u_owncmd.u_entries.g_entry[1].word[89]_reg/SI from -3.2 to -14.6 ps.
     - minor
     - Not fixed.
     - not landed
   * - U6
     - The selection takes any gate on clk_core, so a memory gate (an
       ICGx4 of another threshold voltage) would be swapped if the
       builder put a buffer under it. None was in X49.
     - weakness
     - Not fixed.
     - not landed
   * - U7
     - The walk below a gate stops at 16 levels without a message.
     - weakness
     - Not fixed.
     - not landed
   * - U8
     - The port register pull cannot move a register that hangs straight
       on a gate. None of the 494 port registers did in X49.
     - weakness
     - Not fixed.
     - not landed
   * - U9
     - Most of X49's hold loss (-978 of -2,099 ps of hold TNS at FF) lies
       behind delaynet_61, 169 um long without a repeater, which the
       repeater step did not see because it took only the builder's
       clknet nets.
     - weakness
     - The builder's delay nets get repeaters (trials X51 and X52).
     - run log, section 2.23

22 Review of the owner rules for FLUSH
======================================

Two FLUSHes in an owner lane, with the entry FIFO of u_owncmd full of
INSERTs that wait for recovering or stalled slices, hung the block (finding
D5): own_ins_ready refused the owners' FLUSH_ACKs with the INSERTs, and the
owners, which took a FLUSH only while no FLUSH_ACK of their own waited,
refused the second FLUSH, so the owner lanes and the slices stopped. The
change withdraws that owner rule. An owner takes every record, FLUSH
included, and answers each FLUSH with its own FLUSH_ACK. The RTL does not
change, since the top already counts the FLUSHes that enter each lane and
those the owner takes. A reviewer who had only the requirements, a note of
the change, the failing sequence, u_owncmd with the modules it instantiates
and sections 5, 9 to 12 and 14 of the interface specification worked cases
through it, and ran u_owncmd alone under Icarus with driven owner takes,
FLUSH entries, barriers and MARKs, and lanes that empty one entry every two
cycles (seven cases). The top, the slices and the message model were not
part of that simulation. Table 21 lists the findings and what was done.

Table 21. Findings on the owner rules for FLUSH.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A core reset clears the top's FLUSH counts but not the owners. An
       owner that holds an unsent FLUSH_ACK and an ACK(round 0, slot 0)
       from before the reset takes the reset's FLUSH, and its old
       FLUSH_ACK then answers it. reset_wait clears early, the old ACK is
       forwarded and can count for a new request in slot 0, whose
       completion can then leave while the owner still uses a covered
       translation that waits behind its real FLUSH_ACK. The real
       FLUSH_ACK is dropped as unexpected. With the withdrawn rule the old
       FLUSH_ACK always arrived before the take.
     - major
     - Owners drop every unsent FLUSH_ACK when rst_core_n is asserted,
       and owe none for a FLUSH taken at an edge at which rst_core_n is
       low, before the block enters reset (interface specification,
       section 14, rule 7; integration notes, Table 8), so the first
       FLUSH_ACK after the reset answers its FLUSH
       and older ACKs ahead of it are still dropped. An RTL mend that keeps the count of taken and
       unanswered FLUSHes across a core reset would make the rule
       unnecessary, and is not made.
     - reviewer's harness (counts and forwarded ACK); the completion is
       reasoned
   * - E2
     - An owner that follows the rules raises UNEXPECTED after a core
       reset whenever an unsent FLUSH_ACK from before it is accepted.
     - minor
     - No such FLUSH_ACK exists under rule 7, including for a FLUSH
       taken at the edges at which rst_core_n is low.
     - reviewer's harness
   * - E3
     - The change sets no bound on the FLUSH_ACKs that an owner owes. Each
       lane can carry the reset's FLUSH and one from each slice while the
       FIFO is full, and a persistent fault gives a FLUSH for each
       recovery. The 9-bit counts wrap at 512, after which the owner's
       INSERTs are stored with FLUSHes unanswered.
     - major
     - A FLUSH_ACK carries no fields, so an owner holds the ones it owes
       as a count of at least 9 bits (rule 6), and the specification
       gives the top's limit of 511. No bound on the FLUSH rate under a
       persistent fault is derived and the counts have no overflow check,
       which stays a weakness.
     - weakness
   * - E4
     - The rule to keep taking records held only while the owner's
       commands wait. An owner that waits for a translation completion
       queued behind an Invalidate Request, itself held by pcie_req_ready
       after a core reset, may stop taking records and hold the reset's
       FLUSH.
     - minor
     - Rule 2 now asks for every record within a bounded time, whatever
       else the owner waits for.
     - specification
   * - E5
     - The liveness argument assumes that the owners share own_ins
       fairly. A fixed-priority arbiter that ranks one owner last can hold
       its FLUSH_ACK, and so pcie_req_ready, for as long as the others
       send INSERTs.
     - minor
     - The specification and Table 8 of the integration notes ask for an
       arbiter that serves every waiting owner within a bounded time.
     - specification
   * - E6
     - The change's note named no model case or test for a core reset
       with unsent owner commands, a bounded owner queue or the arbiter.
     - minor
     - The message model's error configuration has slice errors, an entry
       FIFO whose room alone sets own_ins readiness and counts of entered
       and taken FLUSHes. With the withdrawn rule it deadlocks, and with
       owners that keep their FLUSH_ACKs across a core reset it finds an
       ACK for a free slot (model record, sections 5 and 6). The top
       testbench's flush runs repeat the failing sequence four times, and
       its owners drop their unsent FLUSH_ACKs at a core reset. Neither
       has a fixed-priority arbiter or an owner with a bounded queue, and
       the testbench has no directed case of a core reset with an unsent
       FLUSH_ACK and an ACK behind it.
     - message model, top testbench (flush runs)
   * - E7
     - No fault found in the counts for a FLUSH_ACK accepted at the edge
       at which the next FLUSH is taken, one accepted at the edge of its
       own FLUSH's take (unexpected), the reset's FLUSH followed by a
       slice's before the first answer, two slice errors, ACKs dropped
       while reset_wait is set, and a translation obtained between two
       FLUSHes.
     - note
     - None.
     - reviewer's harness, and reasoning for the last two
   * - E8
     - Barriers and second-round MARKs ride on the next entry pushed, an
       INSERT included, so INSERT traffic does not starve them, and
       INSERT_REJECTs that wait for a recovering slice add no loop.
     - note
     - None.
     - reviewer's harness
