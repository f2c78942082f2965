# Egret-RMAP

Egret-RMAP is the SmartNIC's ATS reverse-lookup index. For every IOVA page that the NIC has translated through ATS it records which cached structures (queue contexts, buffer rings, cached descriptors) hold the translation, turns each ATS Invalidate Request into PATCH and POISON records for those structures, and returns the Invalidate Completion only after every owner has acknowledged two fences. It is built on the ASAP7 kit at 900 MHz as one top level, `rmap_top`, and four copies of a hardened slice, `rmap_slice`, with 36 SRAM macros. The withdrawn 256x64 SRAM shape is removed from the kit at build time by `flow/kit/setup_platform.sh`.

![Routed slice: eight 128x64 index and dependent-table macros in facing pairs, logic in the middle, the M6 band hatched](runs/rmap_slice_final.png)

The design is **not signed off**. The latest clean build is release run T23 of commit `64514c1` (28 December 2026, 09:35 to 13:52, 4 hours 16 minutes): `make signoff` in a clean clone of that commit, with no other commit in between, built both levels to GDS, with the locked limits beside the clone. The slice's recorded run gives **SIGNOFF PASS** (28 checks passed, lock compared). The top's recorded run gives **SIGNOFF FAIL** with 24 checks passed: clocks now passes every item (clock slew and the port-register window are met at every corner), and the check fails only because its pending row, which this commit removes, has nothing left to cover; slack, electrical, ir and drc are open on their pending rows. Setup misses by 19.4 ps at SS (32 endpoints, 0.25 ns in all, the worst from u_gather's record FIFO of slice 1 into patch queue 1's front FIFO), and passes at TT and FF. Hold passes at every corner (+3.5 ps). One pin misses the data slew limit at SS. The static drop at the bump sites is 1.57% on VDD against the top's 1.5%. The deck finds 554 markers of one M4 rule, all on the memories inside the slices, whose pins the top's drc does not draw. LVS, equivalence with the RTL and the other checks pass. Of the own checks, flat timing fails at SS alone (skew across the hierarchy 57.2 ps in func and 58.6 ps in shift against 55.5 ps, T22 113.2 ps; setup -31.3 ps in func; TT, FF and hold pass), and the others pass. Every miss is listed with its figure in `signoff/pending`. T23 is the first release run of the clock change of commit `c420a46` (leaves that came back to the port from far away moved onto branches from the port, repeaters on the builder's delay nets). Release 1.0 (commit `7221dc2`, release run T19) is described below.

The RTL is frozen at commit `4ab44d5` (section 3 of `runs/README.rst`); later RTL changes need a reason from a report, a review or a failing test. The one made since is the owner command intake of commits `c689f41` and `d69d9e7`: its input registers stand beside their readers, ready comes from registers alone, and its entry FIFO has five entries (run log, sections 2.18 and 2.19). The owner rules for FLUSH changed after T23 without an RTL change (run log, section 2.26): owners take every record, FLUSH included, and answer each FLUSH with its own FLUSH_ACK, since two FLUSHes in an owner lane with the owner command FIFO full hung the block when owners held a FLUSH back, and they drop their unsent FLUSH_ACKs when rst_core_n is asserted and owe none for a FLUSH taken while it is low (run log, section 2.27). Commits after `64514c1` change documents, the message model, the top testbench and records only, so T23's layout and sign-off figures stand for them, except the top's bench, coverage and mutant checks, which read the testbench and were run again on it with `signoff run --only` and pass. Every implementation and sign-off figure below comes from release run T21 (commit `f254dec`, run log section 2.22) unless another run is named, and the bench figures from the RTL of commit `d69d9e7`. T21 reproduced the slice of runs S10, T19 and T20 to the last digit, and the top of trial X41 (run log, section 2.20) through its repair round. Against T20, its top carries the tree net repair of commit `c256d6b` (leaf copies at memories, repeaters on far tree sinks, late port registers moved up their tree) and the round rule of `f254dec`, which weighs data and clock slew misses together. Commits after `f254dec` change records and documents, except commit `61ae993`, which makes the routed repair run two rounds and tightens its round rule after review M (review record, section 18). On trial X42r, a second round from the same database as T21's met hold at FF (+6.9 ps) and left one setup endpoint at -34.3 ps (run log, section 2.21). That change has not been through a release run.

The routed repair at the top now runs three rounds (`flow/rmap_top/eco.tcl`, run log section 2.28). Trial X55 took T23's routed top through them on this machine: its first two rounds repeated T23's to the digit, and the third took setup at SS from -19.4 ps at 32 endpoints to -6.9 ps at 3 (TNS -0.25 to -0.012 ns), cleared the last data slew pin and kept hold met (+2.3 ps at FF). The top's `signoff run` on X55 read the same setup figure and passed electrical, clocks, lvs and equivalence; its static drop is not comparable, because no slice sign-off had run in that clone and the slices drew no power. This change has not been through a release run, which takes about four and a half hours with the slice built; the figures above and below stay those of T23.

![Routed top of release run T23: the four slices in a 2 x 2 array, the request buffer on the west edge, the three patch queues in the east strip, and the top's logic in the strips and channels](runs/rmap_top_final.png)

## Targets and results

| Target | Requirement | Measured | Where |
|---|---|---|---|
| clk_core, slice | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C, both modes, SS and FF | setup +2.4 ps, hold +4.2 ps (sign-off, extracted, 5% OCV) | slice sign-off, runs S10 and T19 |
| clk_core, top | as above | setup -19.4 ps at SS, met at TT and FF; hold met at every corner, +3.5 ps (sign-off, extracted); flat across the hierarchy setup -31.3 ps at SS and met at TT and FF, hold +1.8 ps at FF, clock skew up to 58.6 ps at SS | top sign-off and flat timing, run T23 |
| Lookup latency | at most 7 cycles | 7 | slice bench, all runs |
| lookup_cycles | at most 1024 | 1024 | slice bench, workload |
| insert_cycles | at most 1024 | 1020 | slice bench, workload |
| walk_cycles | at most 256 | 256 | slice bench, workload |
| invalidate_cycles | at most 272 | 266 | top bench, workload |
| SLVT share | at most 32% at each level | slice 3.74% of 23,864 cells; top 2.41% of 39,264 cells; whole block 3.35% | make levels, run T23 |
| Slice outline | 1.5:1 at 54% starting utilisation | 130.84 x 87.21 um, 1.500:1, 54.6% | check_floorplan on the final slice |
| Top outline | 2:1, channels at most 12 um | 401.22 x 200.61 um, 2.000:1, channels 11.81 um | check_floorplan |
| Routing layers | slice M1 to M6 with a third of M6 free, top to M7 | slice routed on M1 to M6 with 0 router violations and the band free; top routed to M7 with 0 router violations, and the deck finds 554 markers of M4.W.3 on the slices' memories | check_floorplan and sign-off, run T23 |
| Slice size | about 24,000 placed instances | 19,405 after placement, 23,864 with the clock tree and hold buffers | run S10 |
| Top size | about 16,000 own instances estimated, about 32,000 planned from the first synthesis | 32,599 after placement, 39,264 routed and repaired | runs T20 and T23 |
| Static IR drop | at most 2% a rail (0.5% slice, 1.5% top) | slice 0.456% on VDD, 0.385% on VSS; top fed at its bump sites 1.57% on VDD, VSS under 1.5%; 2.03% on VDD together | sign-off, run T23 |
| Withdrawn shape | no 256x64 anywhere | none in any netlist, database, GDS or view of either level, or in the kit copy | check_withdrawn, run T23, and make handoff, run T20 |
| Scan | every chain shifts | slice: 8 chains of 539 and 540 flops; top: 9 chains, 8 of them through the four slices, all flushed on the final netlists | make scan-flush, run T23 |
| Control outputs after reset | never unknown | none unknown on RTL and final netlists of both levels | make xcheck, run T23 |

The memories' power figures are estimates, 1.5 mW for each fakeram7_128x64, 4 mW for the fakeram7_64x256 and 3 mW for each fakeram_256x128, and their timing views are typical only. The static drop, the power (113.92 mW for the whole block in T21 to T23) and the timing of the paths into and out of the memories rest on them, so those figures are estimates too.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its derivations (`doc/plan.rst`), the review record (`doc/design_review.rst`, with the reviews of the implementation changes as W1 to W10, of the top floorplan change as R1 to R11, of the register port's pin change as P1 to P7, of a patch queue arrangement that was withdrawn as Q1 to Q8, of the top supply grid as G1 to G6, the findings from reading run T14 as C1 to C9, the review of the clock distribution change as Z1 to Z11, of the memory split and routed repair as B1 to B12, of a placement change that was not taken as K1 to K11, of a proposed owner command stage as O1 to O8, of the owner command registers beside their readers as D1 to D5, of the withdrawn free-register taps as J1 to J9, of the tree net repair as L1 to L8, of the routed repair's round rule as M1 to M7, of the leaves beside the port as F1 to F9 and, in its second version, H1 to H9, and of a gate change that was not landed as U1 to U9, and of the owner rules for FLUSH as E1 to E8), the two Murphi models (the message model in a base and a slice error configuration), the full RTL of both levels (frozen), the self-checking testbenches and reference models of both levels with their throughput figures, coverage and mutation records, constraints for the functional and scan shift modes, the floorplans of both levels, and the slice: routed to GDS with its views for the top, signed off with the command in its recorded and its release run, and passing the own checks that judge a single level. `make signoff` ran in a clean clone of one commit five times (T19 for release 1.0, finding C8, T20, T21, T22 and T23) and reached a verdict at both levels. On T23's final top the scan flush through all nine chains, the four-state runs, the level figures, the floorplan check, the bump feed points, the withdrawn-shape check and the nested-memory DRC check pass. `make handoff` built the hand-off views of both levels from T20's final databases with their manifest, and its latency, port and withdrawn-shape checks pass. The integration notes (`doc/integration.rst`) cover placement, pins, power, clocks, resets, owners, test, the views and every open row; their figures are T19's except where T20 is named.

Open, each listed with its reason and figure in `signoff/pending` (figures of T23 unless trial X55 is named): the top's setup at SS (-19.4 ps, 32 endpoints, 0.25 ns in all in T23, and -6.9 ps at 3 endpoints, 0.012 ns in all, in trial X55 with the third repair round, run log section 2.28; at global routing on T22's placement every failing path started at one or two gather record registers of slice 1 and ran about 900 ps of logic into the patch queues' front FIFOs and gate enables, trial X52); data slew at one pin at SS in T23, met at every corner in trial X55, so its pending row is removed; the top's static drop at the bump sites (1.57% on VDD against 1.5%, 2.03% with the slice's), whose worst point lies where sign-off draws each slice's current at the middle of its M6 supply pins, after three attempts; and flat timing across the hierarchy at SS (skew 57.2 and 58.6 ps against 55.5 ps, worst g_slice[2].u_lane.out_valid_reg into u_slice2's skid register; setup -31.3 ps in func at 233 endpoints), while TT, FF and hold pass. Against T22, the change of `c420a46` took the clock slew pin, the two port registers outside their window and the late top registers away (the top's insertion at SS now 489.9 to 553.3 ps, T22 481.2 to 631.5 ps), and setup moved from -34.1 ps at 4 endpoints to -19.4 ps at 32, hold from +8.7 to +3.5 ps. The clocks pending row is removed, since sign-off found nothing left under it. Trial X54, run on T22's placement during T23 (the free registers' tree hung on the gated tree's root buffer to share its clock path, and balance delay buffers given back to registers that launch failing paths), read -29.5 ps of setup and -16.4 ps of hold at global routing against X52's -26.8 and -12.0 ps; it is not landed. Trial X49 let small clock gates drive their registers themselves, but it broke the clock slew limit at TT at 97 pins (review finding U1), and it is not landed. The slices' internal paths read in flat timing as in the slice's own sign-off (+4.5 ps setup, +4.2 ps hold in run T17), so the slice keeps its margins (finding C9). The top's drc row is a tool item: its 554 M4.W.3 markers all lie on the slices' memories, whose LEF pins the top's drc does not draw inside the slice's GDS, while the slice's own run on the same GDS passes; `scripts/check_nested_drc.py` stands in and passes on T23's GDS.

The worst setup paths of T19 ran from the owner command pins on the east edge into logic 250 to 350 um west of them, and nine placements (X16 to X24) did not remove them. Commits `c689f41` and `d69d9e7` removed them without changing any cycle of the insert check: the owner command's input registers stand beside their readers and the input budget carries the wire, ready is computed from registers alone, and the entry FIFO has a fifth entry so that ready is high wherever it was before (review findings D1 to D5). Setup after global routing went from -204.4 to -40.4 ps, hold passes at sign-off, and the owner command paths are gone from the misses (run log, sections 2.18 and 2.19). Three further placements (X28 to X30) showed figures moving by up to 280 ps between netlists and placements that differ little. The routed repair of T20 and T21 ran one round, because each round routes the whole top again (44 and 46 minutes), and from commit `61ae993` it runs two. A last repair that kept the other wires stopped in detailed routing on pins that it had not touched (experiment F1). A grid with M7 every 2.7 um over the slices reached 1.22% on VDD on T14's routed top but was not taken, because almost all of its gain lies in the way sign-off draws each slice's current at one point (finding G2). The weaknesses found by the reviews (W4, W5, W7, R1 to R11, P1, P2, P5 to P7, G2, G4 to G6, Z6, B4, B9, B11, B12, K4, K9, O8, E3, J5, L1, L3 to L8, M1, M2, F3, F5, F7 and H4 to H8 in `doc/design_review.rst`) stand where they are marked as not changed.

## Release 1.0

Release 1.0 is commit `7221dc2`. It is **not signed off**: in its release run T19 the top missed setup (-113.8 ps at SS), hold (-2.9 ps at FF), clock slew (61.5 ps at 8 pins), data slew (12 pins) and static drop (1.57%), flat timing failed, and the top's drc row is a tool row. T20, of commit `d69d9e7`, and T21, of commit `f254dec`, supersede these figures (see the tables at the end of this section). Setup and the static drop have each been missed by three or more different attempts (run log, sections 2.13 to 2.17). Hold, clock slew and data slew came down from T14's -121.7 ps, 361.8 ps and 1.62 ns to the figures above over runs T16 to T18, and were not attempted again after T18's repair round. The release went on from the best routed databases, those of run T19.

| Step in the clean clone of `7221dc2` | Verdict |
|---|---|
| `make signoff`, slice: `signoff run signoff/rmap_slice.toml --record` | SIGNOFF PASS, 27 checks passed |
| `make signoff`, top: `signoff run signoff/rmap_top.toml --record` | SIGNOFF OPEN, 24 checks passed, 5 open |
| `make signoff`, own checks | flat timing fails; withdrawn shape, floorplans, bump feed points, nested-memory DRC, scan flush, four-state runs and level figures pass |
| `signoff run signoff/rmap_slice.toml --release` | SIGNOFF PASS, 29 checks passed |
| `signoff run signoff/rmap_top.toml --release` | SIGNOFF FAIL, 25 checks passed, slack, clocks, electrical, ir and drc failed |
| `make handoff` | passes; GDS, LEF, netlists, Liberty and SPEF a corner and SDC a mode for both levels, with their manifest |

The verdict lines are in `runs/rmap_top_t19_signoff.txt`.

Release run T20 is `make signoff` in a clean clone of `d69d9e7`, after the owner command change. No `--release` run was made for it.

| Step in the clean clone of `d69d9e7` | Verdict |
|---|---|
| `make signoff`, slice: `signoff run signoff/rmap_slice.toml --record` | SIGNOFF PASS, 28 checks passed |
| `make signoff`, top: `signoff run signoff/rmap_top.toml --record` | SIGNOFF OPEN, 24 checks passed, 5 open (slack, clocks, electrical, ir, drc) |
| `make signoff`, own checks | flat timing fails; withdrawn shape, floorplans, bump feed points, nested-memory DRC, scan flush, four-state runs and level figures pass |
| `make handoff` | passes, in 513 s |

Its verdict lines are in `runs/rmap_top_t20_signoff.txt`.

Release run T21 is `make signoff` in a clean clone of `f254dec`, after the tree net repair and the first round rule change. No `--release` run and no `make handoff` were made for it.

| Step in the clean clone of `f254dec` | Verdict |
|---|---|
| `make signoff`, slice: `signoff run signoff/rmap_slice.toml --record` | SIGNOFF PASS, 28 checks passed |
| `make signoff`, top: `signoff run signoff/rmap_top.toml --record` | SIGNOFF OPEN, 24 checks passed, 5 open (slack, clocks, electrical, ir, drc) |
| `make signoff`, own checks | flat timing fails; withdrawn shape, floorplans, bump feed points, nested-memory DRC, scan flush, four-state runs and level figures pass |

Its verdict lines are in `runs/rmap_top_t21_signoff.txt`.

Release run T23 is `make signoff` in a clean clone of `64514c1`, with the locked limits beside it. No `--release` run and no `make handoff` were made for it.

| Step in the clean clone of `64514c1` | Verdict |
|---|---|
| `make signoff`, slice: `signoff run signoff/rmap_slice.toml --record` | SIGNOFF PASS, 28 checks passed, lock compared |
| `make signoff`, top: `signoff run signoff/rmap_top.toml --record` | SIGNOFF FAIL, 24 checks passed, clocks failed only on its pending row having nothing to cover, 4 open (slack, electrical, ir, drc) |
| `make signoff`, own checks | flat timing fails at SS (skew, and setup in func); withdrawn shape, floorplans, bump feed points, nested-memory DRC, scan flush, four-state runs and level figures pass |

Its verdict lines are in `runs/rmap_top_t23_signoff.txt`, and the recorded figures of T23 in `runs/signoff.csv`.

Release run T22 is `make signoff` in a clean clone of `e58069a`, whose routed repair runs two rounds, on a new machine. No `--release` run and no `make handoff` were made for it. The locked limits were not beside the clone, so the recorded runs compared no lock, and `signoff run --only lock` in the same clone afterwards passed at both levels.

| Step in the clean clone of `e58069a` | Verdict |
|---|---|
| `make signoff`, slice: `signoff run signoff/rmap_slice.toml --record` | SIGNOFF PASS, 27 checks passed, lock not compared |
| `make signoff`, top: `signoff run signoff/rmap_top.toml --record` | SIGNOFF OPEN, 23 checks passed, 5 open (slack, clocks, electrical, ir, drc), lock not compared |
| `signoff run --only lock`, both levels, afterwards | PASS |
| `make signoff`, own checks | flat timing fails (skew, and setup at SS); withdrawn shape, floorplans, bump feed points, nested-memory DRC, scan flush, four-state runs and level figures pass |

Its verdict lines are in `runs/rmap_top_t22_signoff.txt`; `runs/signoff.csv` now holds T23's recorded figures.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; configurations in `signoff/`), OpenROAD with its `sta`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design files, testbenches, mutants and coverage of both levels, the four-state run on RTL, the slice through placement, early constraint checks of both levels, and the floorplan, withdrawn-shape and bad-input checks (also run by `.ci/run`) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` of each level with `--record` (the slice's beside the top's build), then the own checks below; about five hours with the top's two repair rounds (T22, on a loaded machine; T21 took 3 hours 58 minutes with one), the slice at 8 threads and the top at 12 (`TOP_THREADS`) |
| `make place-rmap_slice`, `make place-rmap_top` | the flow through placement; other stages are `synth`, `floorplan`, `cts`, `grt`, `drt`, `eco` and `finish` |
| `make views-rmap_slice SLICE_VIEW_STAGE=final` | the routed slice's LEF abstract and one Liberty view a corner for the top |
| `make handoff` | the hand-off views of both levels under `build/handoff` (GDS, LEF, netlists, SPEF and Liberty a corner, SDC a mode) with a checksum manifest, each file checked for the withdrawn shape; see section 8 of the integration notes |
| `make scan-flush`, `make xcheck` | scan shift simulation through every chain of the final netlists, four-state Icarus runs of both levels |
| `make flat-timing`, `make levels` | flat timing of both netlists with every level's parasitics in each mode and corner, and the SLVT share and utilisation of each level |
| `make picture-rmap_slice` | a picture of a stage (`PICTURE_STAGE`, default `place`) |
| `make model` | the two Murphi models, outside CI |
| `make bench-depth` | the slice's hit-heavy run at HAZARD_DEPTH 4, 8 and 16 |

`build/` holds every build product and is not tracked. Every stage is redone only when the content of its inputs or its command line changes, so a stage built with another thread count is built again. The slice is built at `NUM_THREADS` (default 8) and the top at `THREADS_rmap_top` (default 12), the counts of T19 to T22, and `make handoff` with the defaults finds `make signoff`'s products current.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL of the slice, the top, the wrappers for SRAMs, clock gates and synchronizers, and behavioural models of the three macros |
| `tb/` | testbenches and reference models of both levels, and the four-state benches |
| `model/` | the Murphi models of the messages and the slice pipeline |
| `constraints/` | SDC by level and mode, and the flow's SDC |
| `flow/` | the kit setup script and the Tcl flow, one folder a level |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `scripts/` | CI, `make signoff`, and the own checks: floorplan, withdrawn shape, bump feed points, nested-memory DRC markers, scan flush, four-state runs, flat timing, level figures |
| `doc/` | specification, plan, integration notes, review and model records |
| `runs/` | the run table, run records, recorded sign-off figures and layout pictures |
| `tests/cases/` | bad inputs that each own check is seen to fail on |
