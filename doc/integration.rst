=====================================
Egret-RMAP integration notes
=====================================

1 Design
========

Egret-RMAP is delivered as one hard macro, rmap_top, built on the ASAP7 kit.
It holds four copies of the hardened slice rmap_slice (u_slice0 to u_slice3)
with eight fakeram7_128x64 memories each, and four memories of its own: the
fakeram7_64x256 request buffer and one fakeram_256x128 patch queue for each
owner. What the block does at its ports is the Egret-RMAP interface
specification. The figures below come from the final databases of release
run T19 (commit 7221dc2) unless another run is named. Release run T20
(commit d69d9e7) changed only the owner command intake, and its sign-off
figures are in the run log, section 2.19. The top is not signed off, and
section 10 lists what was open in T19.

Table 1 summarises the macro.

Table 1. rmap_top at a glance.

======================== =====================================================
Item                     Value
======================== =====================================================
Outline                  401.22 um by 200.61 um, a 2:1 rectangle
Signal pins              705, on the west, east and south edges, M4 and M5
Supply pins              VDD and VSS, vertical M9 straps over the whole height
Layers                   signals on M1 to M7, supply grid up to M9
Clocks                   clk_core 900 MHz, clk_reg 100 MHz, asynchronous
Corners                  SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
Standard cells           40,106 at the top and 23,864 in each slice
Power                    114.22 mW for the whole block (estimate, section 3.2)
======================== =====================================================

2 Placement
===========

2.1 Outline and layers
----------------------

The macro is placed with its bump sites as given in section 3.1, which are
stated for orientation R0. A mirrored placement mirrors them. The LEF
abstract obstructs M1 to M9 over the whole outline, so no chip wire may
cross the macro. The Pad layer above M9 is left free for the bumps. The
outline includes a margin of 1.08 um on every side that holds no cell of
the block. No halo around the outline has been checked against a chip's
layout.

2.2 Pins
--------

Every port is registered at its pin, except own_ins_valid and own_ins_data,
whose registers stand beside their readers up to 350 um west of the east
edge. Their input paths are the longest inside the top, but they stay
within the 0.63 ns that the plan leaves inside own_ins. The pins are
grouped by interface on three edges, as Table 2 shows. The north edge has
no pin.

Table 2. Pin edges of rmap_top.

====== ===================================================== ===== ===== =====================
Edge   Ports                                                 Pins  Layer Span (um)
====== ===================================================== ===== ===== =====================
west   pcie_req_valid, _ready, _data, _last, pcie_cpl_valid, 261   M4    y = 48.684 to 198.540
       _ready, _data
east   own0_rec\_\*, own1_rec\_\*, own2_rec\_\*, own_ins\_\* 344   M4    y = 2.028 to 156.108
south  reg\_\*, clk_reg, rst_reg_n, clk_core, rst_core_n,    100   M5    x = 2.028 to 272.652
       scan_in, scan_out, scan_en, test_mode
====== ===================================================== ===== ===== =====================

Each pin is a rectangle of 0.024 um along the edge by 0.084 um. clk_core
enters at x = 200.604 um, the middle of the south edge below the vertical
channel between the slices, with rst_core_n beside it. clk_reg stands at
x = 90.012 um and the register port's other pins follow it eastwards to
rst_reg_n at x = 163.932 um, 0.96 um apart, in the order of their names
with each bus in bit order (scan_en sits between reg_wdata[4] and
reg_wdata[5]). The pins of the PCIe
and owner links were placed by the pin placer, so the bits of a bus are not
in index order. The Egret-RMAP pin positions document gives, for both
levels and each edge, the span, pitch and order of every port and the
supply straps. It is generated from the final databases by
scripts/integration_tables.tcl, and the LEF abstract gives every shape.

3 Power
=======

3.1 Supply pins and bumps
-------------------------

VDD and VSS are the M9 straps of the block's grid, 2.0 um wide and 6.0 um
apart on each rail, running from y = 1.071 um to 199.539 um (66 for VDD
and 67 for VSS). Below them the grid is an M8 mesh of the same straps, M7
straps of 0.416 um every 5.4 um that land on the slices' M6 supply straps,
and the M1 and M2 rails.

The chip feeds the block from bumps in a staggered array, 50 um apart for
each rail, with 16 um pads. Each pad must connect to every M9 strap of its
rail beneath it, which is three straps. Table 3 gives the pad centres.

Table 3. Bump pads over rmap_top, orientation R0.

==== ==== ============================= ======================= ==========
Rail Pads First centre from south-west  Columns x rows          Pitch (um)
==== ==== ============================= ======================= ==========
VDD  28   x = 50.61 um, y = 12.805 um   7 x 4, x to 350.61 um   50
VSS  32   x = 25.61 um, y = 37.805 um   8 x 4, x to 375.61 um   50
==== ==== ============================= ======================= ==========

Each VSS pad thus stands 25 um east and 25 um north of a VDD pad, and each
rail has four rows on the 200 um die. The drop figures of section 3.2 take
ideal supplies at these pads, so the bumps, the package and any chip grid
above M9 add to neither level's share.

3.2 IR drop and power
---------------------

The static drop limit of 2% a rail is shared between the levels, since
their drops add. Table 4 gives the shares and the drops found by sign-off.

Table 4. Static IR drop.

============== ===== ============== ============== ======
Level          Share VDD            VSS            Run
============== ===== ============== ============== ======
rmap_slice     0.5%  0.456%         0.385%         S10
rmap_top       1.5%  1.57%          under 1.5%     T19
Both           2%    2.03%          under 2%       T19
============== ===== ============== ============== ======

The top misses its share on VDD. Its worst drop (11.0 mV) lies at the middle
of u_slice3, where sign-off draws each slice's current at the middle of its
M6 supply pins, and the top's own cells drop at most 4.9 mV (0.70%).

The slice draws 22.67 mW at TT on the slice testbench's workload run (S10),
and the whole block 114.22 mW (T19). IR analysis adds 1.5 mW for each
fakeram7_128x64, 4 mW for the fakeram7_64x256 and 3 mW for each
fakeram_256x128 to the Liberty power. These memory figures are estimates and
the memories' views are typical only, so every drop and power figure in this
section is an estimate too.

4 Clocks
========

4.1 Clock pins and insertion delay
----------------------------------

The block has two asynchronous clocks. clk_core runs at 1.111 ns in function
and 10 ns in scan shift, and clk_reg at 10 ns in both. Each slice has its own
tree. The top's tree balances its own registers against the slices' internal
registers, with delay buffers at the root of the free registers' tree and on
each slice's branch.

The timing views publish each clock pin's insertion delay as
min_clock_tree_path and max_clock_tree_path, so that the chip's tree can
balance to it. Table 5 gives the rising-edge values of the hand-off views.

Table 5. Insertion delay published in the timing views of run T19, rising edge.

========== ======== ================= ================= =================
Level      Clock    SS (ps)           TT (ps)           FF (ps)
========== ======== ================= ================= =================
rmap_top   clk_core 418.2 to 548.8    315.8 to 424.1    257.3 to 351.6
rmap_top   clk_reg  81.0 to 90.7      62.3 to 70.6      51.6 to 59.2
rmap_slice clk_core 223.7 to 280.6    169.7 to 214.1    138.4 to 175.9
========== ======== ================= ================= =================

Flat timing of both netlists with every level's parasitics reads insertion
delays of 468.2 to 582.6 ps at SS at the registers of both levels (T19). The
arcs of the views are measured from the clock pin and include the tree, so a
chip register that talks to the block is balanced against the block's port
registers by the arcs themselves. The chip's tree delivers each clock to its
pin and can take max_clock_tree_path as the pin's insertion delay.

4.2 Port budgets
----------------

Each port is budgeted from the mean clock arrival at the block's registers,
and its minimum delay is 0 ps. The SDCs add 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV. Inputs are driven by a BUFx4_ASAP7_75t_R and outputs
see 4 fF. Table 6 gives the delay outside the block for each mode.

Table 6. Input and output delay outside rmap_top.

=============================================== ======== ================ ================
Ports                                           Clock    func (ps)        shift (ps)
=============================================== ======== ================ ================
pcie\_\*                                        clk_core 600 of 1,111     4,000 of 10,000
own\*                                           clk_core 450 of 1,111     4,000 of 10,000
scan_in[7:0], scan_out[7:0], scan_en, test_mode clk_core 444.4 of 1,111   4,000 of 10,000
reg\_\*                                         clk_reg  4,000 of 10,000  4,000 of 10,000
scan_in[8], scan_out[8]                         clk_reg  4,000 of 10,000  4,000 of 10,000
=============================================== ======== ================ ================

Paths between clk_core and clk_reg, and from the raw resets, are bounded at
1.111 ns by set_max_delay with the clock latency ignored, and their hold is
not checked. The mode SDCs of the hand-off state all of this. They take the
mean arrival from the sign-off command's SDC helper (at_mean_arrival), so a
chip flow without that helper writes -clock with the clock alone in its
place, which counts each budget from the clock edge at the pin.

5 Resets
========

Both resets are active low and may be asserted at any time, alone or
together. Each is synchronized inside the block on its own clock by two
flip-flops, for assertion and for release, and is taken when it is low at
two consecutive rising edges of that clock. The chip needs no synchronizer
of its own. In scan shift (test_mode high) the synchronized
resets are held inactive. Table 7 gives what each reset needs and does.

Table 7. Resets.

=========== ======== =========== ===================================================
Reset       Clock    Min. length Effect and release
=========== ======== =========== ===================================================
rst_core_n  clk_core 30 ns       Clears every request, slot, queue, record, index
                                 entry and register of the clk_core domain. Requests
                                 in flight are lost. After release each slice clears
                                 its index for 128 cycles with cmd_ready low, the top
                                 sends FLUSH to each owner, and pcie_req_ready stays
                                 low until all three FLUSH_ACKs have arrived.
                                 INSERTs of each owner return as POISON records
                                 until its FLUSH_ACK. The clk_reg side is not reset.
rst_reg_n   clk_reg  30 ns       Clears reg_ack and the handshake state on the
                                 clk_reg side only. An access in flight is performed
                                 once or not at all. reg_irq is low during the reset
                                 and valid from the fourth clk_reg edge after
                                 rst_reg_n rises, two edges after the clk_reg side
                                 leaves reset.
=========== ======== =========== ===================================================

30 ns is three clk_reg periods, so a reset of that length is low at two
clk_reg edges at least, whatever its phase. The requester on the register
port must ignore reg_ack from the assertion of rst_reg_n until reg_ack has
been low for one edge after the release. The Egret-RMAP interface
specification, section 12, gives the full behaviour.

6 Owners and the PCIe controller
================================

The block keeps working only while its neighbours follow the rules of the
Egret-RMAP interface specification, section 14. Table 8 lists the rules that
keep it live.

Table 8. Rules that keep the block live.

========== ========================================= ===============================================
Neighbour  Rule                                      Reason
========== ========================================= ===============================================
owner      Take every record of every kind on        own_ins_ready can wait for the slices, and the
           own\ *k*\ _rec within a bounded time,     slices wait for the owners to take their
           FLUSH included, whatever else the owner   records, so an owner that holds back any
           waits for.                                record can deadlock the block.
owner      ACK each FENCE at an edge after taking    A completion leaves only after all three owners
           it, once the records ahead of it are      have acknowledged two fences. An ACK at the
           applied.                                  edge of the take is dropped.
owner      Answer each FLUSH with one FLUSH_ACK, in  pcie_req_ready stays low after a core reset
           order, also while earlier FLUSH_ACKs      until all three FLUSH_ACKs have arrived.
           wait to be sent.
owner      Drop every unsent FLUSH_ACK when          A FLUSH_ACK from before the reset would answer
           rst_core_n is asserted, the one waiting   the reset's FLUSH, and the older ACKs behind it
           on own_ins included, and owe none for a   would reach the requests after the reset. The
           FLUSH taken at an edge at which           block can hand over records at the edges at
           rst_core_n is low.                        which rst_core_n is low until it enters reset.
owners     Share own_ins through an arbiter that     A FLUSH_ACK that is never served holds
           serves every waiting owner within a       pcie_req_ready low after a core reset.
           bounded time (round robin).
PCIe       Keep running through a reset of           The owners answer the FLUSH that follows it.
           clk_core.
========== ========================================= ===============================================

The PCIe controller must also accept Invalidate Completions in any order.

7 Test
======

The block has full scan with SDFH flip-flops, whose chains invert. test_mode
and scan_en must both be high during shift and both low in function, and
both clocks shift at 100 MHz. Top chain k (0 to 7) runs through the top's
own segment k and then through chain k of u_slice0 to u_slice3, and chain 8
holds the clk_reg flip-flops. Lockup latches stand only where a chain
changes clock. Table 9 gives the chains of the final netlist as the scan
flush simulation traced them (T19).

Table 9. Scan chains of rmap_top.

===== ======== ====== ======== ================ ==============
Chain Clock    Length Top part Slice parts      Polarity
===== ======== ====== ======== ================ ==============
0     clk_core 3,446  1,290    4 x 539          non-inverting
1     clk_core 3,478  1,318    4 x 540          non-inverting
2     clk_core 3,421  1,261    4 x 540          inverting
3     clk_core 3,449  1,289    4 x 540          inverting
4     clk_core 3,474  1,314    4 x 540          non-inverting
5     clk_core 3,425  1,265    4 x 540          inverting
6     clk_core 3,507  1,347    4 x 540          inverting
7     clk_core 3,392  1,232    4 x 540          non-inverting
8     clk_reg  61     61       --               inverting
===== ======== ====== ======== ================ ==============

In function scan_out carries no meaning. No ATPG patterns are delivered.

8 Hand-off views
================

8.1 Contents
------------

``make handoff`` writes the views of both levels under build/handoff/, one
folder a level. Table 10 lists the files of each level, named here for
rmap_top. None of them is kept in the repository, since all are rebuilt from
the RTL and the flow scripts.

Table 10. Hand-off files of one level.

========================== ===========================================================
File                       Content
========================== ===========================================================
rmap_top.gds               layout of the finish stage, the top's with the four slices
                           merged in
rmap_top.lef               abstract with every pin and the obstructions of section 2.1
                           (the slice's leaves its M6 band open for the top's spine)
rmap_top_SS.lib, _TT, _FF  timing model of one corner, each written in a session of
                           its own from the flow SDC without set_driving_cell, with
                           propagated clocks
rmap_top.v                 logical netlist without fill and tap cells
rmap_top.lvs.v             netlist with every instance and the VDD and VSS
                           connections, for LVS
rmap_top_SS.spef, _TT, _FF parasitics extracted from the final layout
rmap_top.func.sdc, .shift  constraints of the functional and scan shift modes, as
                           sign-off reads them
========================== ===========================================================

build/handoff/manifest.sha256 lists every file of both folders with its
SHA-256 sum, so that ``sha256sum -c manifest.sha256`` in that folder checks
a received copy. The kit has one set of extraction rules, so the three SPEF
files of a level are the same. LVS of the top takes the slice's LVS netlist
with it.

8.2 Building them
-----------------

``make handoff`` first brings the final stages of both levels up to date
(finish-rmap_slice and finish-rmap_top, with the slice's views taken from
its final stage), then makes the hand-off. ``make handoff-views`` makes the
hand-off from the final databases as they stand, without the flow.
HANDOFF_DIR moves the output folder. Each step is skipped while the content
of its inputs and its command are unchanged, as the flow's stages are, and
the thread count is left out of that comparison. The flow's own stages do
count it, so make handoff must be given the thread counts that built them
(make signoff builds the slice at 8 and the top at 12, the defaults), or
every stage is built again. Made from the final databases of run T19, the
hand-off took 9 minutes.

The target fails unless three checks pass:

* Each timing model must hold min_clock_tree_path and max_clock_tree_path on
  every clock pin (clk_core, and clk_reg at the top).
* A few ports of each interface are timed twice at each corner, flat from
  the hand-off netlists and parasitics and through the level's timing model,
  without derates and with propagated clocks. The input checks must agree
  within 5 ps, and no output may be more than 5 ps later in flat timing than
  in the view.
* check_withdrawn must find the withdrawn 256x64 shape in no hand-off file,
  and in none of the flow's settings, products and kit copy.

8.3 Using the timing views
--------------------------

The arcs of the views carry no OCV derate, so the chip applies its own.
Their input setup and hold checks agreed with flat timing within 0.1 ps at
every port and corner that was compared. Their clock-to-output arcs hold the
latest output change only, which the tool also takes for hold, so at the
outputs the views agree with flat timing for setup and overstate the hold
slack. Table 11 gives the difference of the views' slack from flat timing at
the compared outputs, where a positive figure is slack that the view shows
and flat timing does not. It also gives the earliest change of any output
after the clock edge at the pin that flat timing finds.

Table 11. Timing views against flat timing at the outputs (T19 databases).

========== ====== =============== =============== ==========================
Level      Corner Output setup    Output hold     Earliest output change in
                  (ps)            (ps)            flat timing (ps)
========== ====== =============== =============== ==========================
rmap_top   SS     -14.3 to -8.7   up to +208.8    574.7 (clk_core),
                                                  185.5 (clk_reg)
rmap_top   TT     -8.8 to -5.2    up to +171.8    428.3, 134.0
rmap_top   FF     -6.1 to -4.0    up to +152.4    343.4, 104.2
rmap_slice SS     +0.2 to +1.1    up to +19.9     340.8
rmap_slice TT     +0.2 to +0.9    up to +13.8     250.9
rmap_slice FF     +0.2 to +1.0    up to +9.8      198.2
========== ====== =============== =============== ==========================

The chip must therefore not take hold at the block's outputs from the
views. It can check that hold against the earliest change of Table 11, or
time those paths flat with the hand-off netlists and parasitics. The
earliest changes are without derates. The memories have a typical view
only, which the flow reads at every corner. The SDCs give the memories'
arcs a 10% derate, which the views leave out with the others, so every
figure that rests on a memory's timing is an estimate.

8.4 Kit setup script
--------------------

flow/kit/setup_platform.sh is delivered with the views. It takes the ASAP7
platform of OpenROAD-flow-scripts under $FLOW_HOME/platforms/asap7 and a
target folder (build/kit/asap7 by default), copies the platform there,
deletes every file of the withdrawn fakeram_256x64 and every line that names
it, and fails if the name is still found in any file, compressed Liberty
included. On success it writes a stamp beside the copy with the source, the
removed shape and one SHA-256 sum over the copy's contents. A chip flow runs
it once and points its platform folder at the copy, so that no level can
link the withdrawn shape, and can compare the stamp's sum to see that the
copy is unchanged. The project keeps a platform that still names the shape
in a compressed Liberty list among its bad inputs, and the script fails on
it.

9 Slice views
=============

The slice's own views are in build/handoff/rmap_slice/ for a chip that
places slices directly. They are the views that the top was built and
signed off on. Its outline is 130.842 um by 87.210 um, with the
commands on the west edge, results, records and error counts on the east
edge, and clock, reset and scan on the south edge, all on M4 and M5. Its
supply pins are M6 straps outside the M6 band from y = 29.37 um to
57.72 um, which its abstract leaves open. Its port budget is 0.55 ns
outside the slice on each port.

10 Open items
=============

The top is not signed off. Table 12 gives every open row of the sign-off
pending list with its figure and run. The row marked tool is a fault of the
sign-off command, for which the project's own check stands in.

Table 12. Open items.

=================== ==== ===========================================================
Pending row         Kind Figure
=================== ==== ===========================================================
rmap_top:slack      open Setup -113.8 ps at SS (86 of 21,868 endpoints) and -7.8 ps
                         at TT (one endpoint), worst from own_ins_valid into
                         u_owncmd.ready_pin_reg, and hold -2.9 ps at FF (5
                         endpoints). Hold at SS and TT and output timing pass (T19).
rmap_top:clocks     open Clock slew up to 61.5 ps at TT at 8 of 10,377 clock pins
                         against 60 ps. Every port register lies within its skew
                         limit (T19).
rmap_top:electrical open 12 pins over the 320 ps data slew limit at SS, the worst
                         0.37 ns, and one at TT (T19).
rmap_top:ir         open 1.57% on VDD against the top's 1.5%, and 2.03% with the
                         slice's 0.456%. VSS passes (T19). An estimate, section 3.2.
rmap_top:drc        tool 526 M4.W.3 markers, each on a memory inside a slice, whose
                         LEF pins the top's deck does not draw. The slice's own run
                         passes drc on the same GDS, and check_nested_drc stands in
                         and passes (T19).
flat_timing         open Setup -125.9 ps at SS in func, hold -2.9 ps at FF, and
                         skew across the hierarchy up to 56.0 ps against 55.5 ps at
                         SS, with insertion delays of 468.2 to 582.6 ps (T19).
lock_cells          open The locked cell counts (48,000 a slice, 32,000 for the top)
                         are twice the planned 24,000 and 16,000, so the size check
                         admits up to three times the plan. The placed counts are
                         held to the plan in the run log.
=================== ==== ===========================================================
