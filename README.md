# Egret-RMAP

Egret-RMAP is the SmartNIC's ATS reverse-lookup index. For every IOVA page that the NIC has translated through ATS it records which cached structures (queue contexts, buffer rings, cached descriptors) hold the translation, turns each ATS Invalidate Request into PATCH and POISON records for those structures, and returns the Invalidate Completion only after every owner has acknowledged two fences. It is built on the ASAP7 kit at 900 MHz as one top level, `rmap_top`, and four copies of a hardened slice, `rmap_slice`, with 36 SRAM macros. The withdrawn 256x64 SRAM shape is removed from the kit at build time by `flow/kit/setup_platform.sh`.

![Placed slice: eight 128x64 index and dependent-table macros in facing pairs, logic in the middle, the M6 band hatched](runs/rmap_slice_place.png)

The design is **not signed off**. Both levels are placed on their floorplans. The slice is routed to GDS, and its first whole sign-off run gives SIGNOFF OPEN: 25 checks pass, and setup slack, IR drop and gate-level simulation are open. The top has not been routed. The layout figures below come from the RTL, constraints and flow of commit `bde6a4a`, the testbench figures from commit `0fc4ac0`, and the runs named in `runs/README.rst`.

## Targets and results

| Target | Requirement | Measured | Where |
|---|---|---|---|
| clk_core | 900 MHz (1.111 ns) at SS, 0.63 V, 100 C | placed WNS -6.6 ps (slice), -39.4 ps (top), ideal clocks, 5% OCV, 30 ps uncertainty; slice after clock tree and global route -22.0 ps, hold +10.0 ps at FF (flow's estimate, not sign-off) | runs S7, T3, S8 |
| Lookup latency | at most 7 cycles | 7 | slice bench, all runs |
| lookup_cycles | at most 1024 | 1024 | slice bench, workload |
| insert_cycles | at most 1024 | 1020 | slice bench, workload |
| walk_cycles | at most 256 | 256 | slice bench, workload |
| invalidate_cycles | at most 272 | 266 | top bench, workload |
| SLVT share | at most 32% at each level | 2.0% (slice), 0.7% (top), after placement | runs S7, T3 |
| Slice outline | 1.5:1 at 54% starting utilisation | 130.84 x 87.21 um, 1.500:1, 54.6% | check_floorplan |
| Top outline | 2:1, channels at most 12 um | 401.22 x 200.61 um, 2.000:1, channels 11.81 um | check_floorplan |
| Routing layers | slice M1 to M6 with the M6 band free, top to M7 | slice routed on M1 to M6 with 0 router violations; top not routed | check_floorplan, run S8 |
| Slice size | about 24,000 placed instances | 19,399 at HAZARD_DEPTH 16 after placement, 23,813 with the clock tree and hold buffers | runs S7, S8 |
| Top size | about 16,000 own instances | 30,909 | run T3 |
| Static IR drop | at most 2% a rail (0.5% slice, 1.5% top) | slice 1.39% on VDD, 1.12% on VSS (open); top not run | slice sign-off, run S8 |
| Withdrawn shape | no 256x64 anywhere | none in netlists, LEF lists or the kit copy | check_withdrawn |
| Setup and hold at SS and FF, both modes | no negative slack | slice setup -8.0 ps (16 endpoints, open), hold +4.1 ps; top not routed | slice sign-off, run S8 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its derivations (`doc/plan.rst`), the review record (`doc/design_review.rst`), the two Murphi models (`make model`, `doc/model_checking.rst`), the full RTL of both levels, the self-checking testbenches and reference models of both levels with their throughput figures, constraints for the functional and scan shift modes, the floorplans of both levels, placement of both levels within 5% of the period, and a first route of the slice to GDS.

Open, each listed with its reason in `signoff/pending`: the top's clock tree, routing and GDS, and every sign-off check after placement at both levels; static IR; the scan shift simulation, the four-state simulation and flat timing across the hierarchy; the top's size, which is about twice the plan; and the survivors of the mutation checks, which pass at both levels (`runs/mutants.rst`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off; configurations in `signoff/`), OpenROAD, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design files, testbenches and mutants of both levels, the slice through placement, early constraint checks of both levels, and the floorplan and withdrawn-shape checks (also run by `.ci/run`) |
| `make place-rmap_slice`, `make place-rmap_top` | the flow through placement; other stages are `synth`, `floorplan`, `cts`, `grt`, `drt`, `eco` and `finish` |
| `make views-rmap_slice` | the slice's LEF and Liberty for the top |
| `make picture-rmap_slice` | a picture of a stage (`PICTURE_STAGE`, default `place`) |
| `make model` | the two Murphi models, outside CI |
| `make bench-depth` | the slice's hit-heavy run at HAZARD_DEPTH 4, 8 and 16 |

`build/` holds every build product and is not tracked. Every stage is redone only when the content of its inputs changes.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL of the slice, the top, the wrappers for SRAMs, clock gates and synchronizers, and behavioural models of the three macros |
| `tb/` | testbenches and reference models of both levels |
| `model/` | the Murphi models of the messages and the slice pipeline |
| `constraints/` | SDC by level and mode, and the flow's SDC |
| `flow/` | the kit setup script and the Tcl flow, one folder a level |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `scripts/` | CI, the floorplan and withdrawn-shape checks, the bump generator |
| `doc/` | specification, plan, integration notes, review and model records |
| `runs/` | the run table, run records and layout pictures |
| `tests/cases/` | bad inputs that each own check is seen to fail on |
