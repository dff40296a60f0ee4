# Aomori-PSO

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. It moves every frame along a slow orbit by a fraction of a pixel, so that panel wear is spread, and it adds the wear of every subpixel into a map in DRAM. Four column stripes of 1,920 pixels enter in parallel, one pixel per cycle each, so the block carries four pixels per cycle, 4.25 Gpixel/s at 1.0625 GHz. It is built in ASAP7 as four resampler slices (`pso_slice`, six 256x128 SRAMs each), one stress partition (`pso_stress`, eight 256x64 SRAMs and a 128-bit AXI4 master) and a top (`pso_top`: orbit sequencer, coefficient generation, register ring node, crossings and the channel pipelines).

![pso_top routed, eighth release run (RTL of d8b5414, after the clock-pin stage)](runs/pso_top_routed.png)

**Status: release 1.0 not made; on the current RTL (commit d8b5414; later commits change the flow's ECO stages, tests and records only) `pso_slice` is signed off in A0 and B0 and `pso_stress` in A0, in the seventh release run and again in the eighth. The top's A0 failed sign-off in the seventh run on one clock pin only; the ECO now ends with a clock-pin stage at TT, which in the eighth run found that pin at 68.3 ps, moved it back onto its leaf buffer and read the worst of 4,386 sinks at 32.5 ps once routed (setup +6.1 ps, hold +8.2 ps on its own extraction); the eighth run's top reached GDS, and its sign-off had not ended when this was written. The stress B0 missed setup by 3.4 ps in the seventh run; the B0 touch-up now has a second round on its own extraction, which in the eighth run found -3.1 ps there and left +0.2 ps; that stress B0's sign-off had not ended when this was written. The top's B0 has not run.** The machine that held the seventh run's build folders was replaced, so the eighth release run (runs/release.rst, Eighth release run) rebuilds every level from committed files, at commits 1637c9d to 60ac4fb. On this machine the partitions' A0 stages repeated the seventh run to the tenth of a picosecond: `pso_slice` A0 SIGNOFF PASS (setup +31.1 ps, hold +3.0 ps), `pso_slice` B0 SIGNOFF PASS (+4.1 ps, +7.1 ps; its second touch-up round found nothing to mend) and `pso_stress` A0 SIGNOFF PASS (+11.7 ps, +11.1 ps). The top repeated the seventh run through its global route (setup -58.2 ps, hold +4.2 ps), routed in 44 minutes and read -52.0 ps before its ECO, as before; its ECO and touch-up repeated the seventh run, and its clock-pin stage mended the seventh run's failing pin.

The top's last sign-off is the seventh release run's (runs/release.rst, Seventh release run; RTL of d8b5414, top flow of commit ee452d6): its touch-up routed every data net again and read setup +6.1 ps and hold +4.6 ps, and sign-off (SIGNOFF FAIL) passed slack, electrical, DRC, LVS, IR and every other check of the layout except clocks, where `u_broadcast.orbit_hcoef[37]`'s CLK read 68.3 ps against 60 ps at TT: the ECO's launch repair had moved that register from its leaf buffer onto the net that drives 23 leaf buffers. Levels failed too, because the partitions' sign-offs ran in another clone. Flat timing across the hierarchy on that top passed in both modes (own check: setup +8.2 ps at SS, hold +3.0 ps at FF). That run's stress B0 routed in its third attempt after two stops on pins without an access point, and its sign-off read setup -3.4 ps at SS on `axi_wready` into the write data register (2 endpoints), where its touch-up had estimated +7.8 ps.

The top's previous sign-off, the fourth release run's on earlier RTL and earlier partition views, had met timing in the signoff command (+7.2 ps, +5.7 ps) and failed electrical on 2 pins; flat timing then failed (-14.8 ps, -0.2 ps), which the partitions' views of commit e550114 mended. CI last passed on commit 60ac4fb (12 passed, 0 failed), on this machine; later commits change records and this file.

RTL freeze is declared at commit a999144, and with it the outline: the locked limits hold die area goals of 23,750 um2 (`pso_slice`), 22,620 um2 (`pso_stress`) and 139,200 um2 (`pso_top`), and the top's ratio must lie within 4.45:1 to 4.55:1. After freeze the RTL changed five times, each with its reason: the AXI4 valids are gated during reset (design review F5), the stress assertions wait for a reset to reach the partition (a random-start gate-level failure of run 5), a stress block row cut by an early frame inside its first row-3 group is merged with its rows 0 to 2, as the specification (Wear merge) states, where the RTL had dropped it (commit f22cad5, found by the bench test `cut_rows`, runs/mutants_first.rst), and commit ac7e335 mends five faults: the merge's limit of 32 outstanding write bursts lost wear inside the specification's no-loss bound (now 64, one block row's bursts), a write response in the response sequence's idle cycle after a 4 KB split was lost and stopped the merge for good (responses now wait in a two-entry queue), a full row queue dropped the arriving live row (the older waiting row is now dropped), a cut frame's map stayed busy until a later frame reached the lanes (the cut is now acted on six cycles after the next frame's set reaches stress), and the ring node answered core-held requests in the ring cycle in which `rst_n` fell (its answers are now qualified by the link reset). Each has a bench run that fails on the earlier RTL: `wear_bound`, `split_response`, `row_queue`, `cut_idle` and `reset_fall`. Commit d8b5414 starts the block sum's four-cycle handover at every block row push, so that a map reads busy until the merge holds a row that a cut followed within four cycles; the bench's idle probe fails `cut_depth` on the earlier RTL.

## Targets and results

Figures marked (est.) rest on the SRAMs' typical-only timing views, which signoff derates by 10%. Run 7 figures come from the partitions' run-6 routed databases (flow of commit 386f1b8) with the ECO and touch-up of commit c61dba1, and from the top's flow of commit 67ff84d, with its second touch-up at c82b7db. B0 figures come from the B0 scripts of commit c61dba1 on those databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, pso_slice | 941 ps | setup +31.1 ps (est.), hold +3.0 ps; SIGNOFF PASS in the fourth to eighth release runs (run 7: +29.7 ps, +3.1 ps) | signoff, eighth release run |
| Core clock at SS, pso_stress | 941 ps | setup +11.7 ps (est.), hold +11.1 ps; SIGNOFF PASS on the RTL of commit d8b5414 in the seventh and eighth release runs. Sixth release run, RTL of ac7e335: +9.8 ps, +11.5 ps. Fourth release run, RTL of commit f22cad5: +8.7 ps, +12.1 ps, with the AXI4 budgets of 560 ps late and -47 ps early (-35 ps on the ready inputs) | signoff, eighth release run (runs/signoff.csv) |
| Core clock at SS, pso_top | 941 ps | setup +6.1 ps (est.) at SS, hold +4.6 ps at FF; slack passes in sign-off, which fails on one clock pin (row below) | signoff, seventh release run (RTL of d8b5414) |
| Data-net slew, A0 | at most 160 ps | every level passes | signoff electrical, seventh release run (top), sixth and seventh (partitions) |
| Flat timing across the hierarchy | met at SS and FF in both modes | PASS: setup +8.2 ps at SS and hold +3.0 ps at FF in func mode, +49.6 ps and +3.0 ps in shift mode | own check, seventh release run |
| Port registers within 5% of the mean (47.05 ps) | sign-off clocks | pso_slice 27.9 ps (381 registers), pso_stress 21.4 ps, pso_top within (sign-off clocks passes) | signoff, run 7 |
| Throughput | 4 pixels per cycle, 4.25 Gpixel/s | 4.0000 pixels per cycle in the sustained workload, 4.25 Gpixel/s at 941 ps | bench `+test=workload` |
| Die area | 23,750 / 22,620 / 139,200 um2 | 23,747, 22,578 and 139,028 um2 | signoff goals, fourth release run |
| Utilization, A0 | 53% slices, 52% stress, within one point | 52.91% and 52.33% | own check, fourth release run |
| Die ratio of the top | 4.45:1 to 4.55:1 | 4.486:1 (789.750 x 176.040 um) | own check, fourth release run |
| Cells, pso_slice | about 22,000 | 22,636 after synthesis | signoff, run 7 |
| Cells, pso_stress | about 19,000 | 36,547 after synthesis on the RTL of commit d8b5414, 37,586 placed, off the estimate | synthesis and placement, seventh release run |
| Cells, pso_top own logic | about 10,000 | 13,540 after synthesis, 17,001 placed with port buffers and repair, off the estimate | signoff and placement, run 7 |
| SLVT share | at most 28% of cells | 1.96% (slice), 3.47% (stress), 2.42% (top) | own check, run 7 |
| Clock slew at every tree pin | at most 80 ps | pso_slice 65.6 ps, pso_stress 51.5 ps, pso_top 68.4 ps, every corner and mode | own check, fourth release run |
| Clock-pin slew at TT (sign-off clocks) | at most 60 ps | pso_top: 68.3 ps on `u_broadcast.orbit_hcoef[37]` (1 of 4,329 pins), SIGNOFF FAIL on clocks in the seventh run; partitions pass. The ECO's clock-pin stage (commit 05e99b3 on) holds every sink to 57 ps at TT; on a damaged slice database it found 101.5 ps and read 48.0 ps once the pin was moved back and routed; at the eighth run's top it found the same pin at 68.3 ps and read 32.5 ps at the worst sink afterwards (own extraction); sign-off of that top had not ended when this was written | signoff, seventh release run; own stage, eighth release run |
| Clock skew and insertion at SS | reported | pso_slice 99.7 ps over 196.9 to 296.6 ps; pso_stress 58.7 ps over 209.0 to 267.7 ps; the top's own registers 107.1 ps over 462.6 to 569.7 ps; every partition's registers within -16.8 to +28.8 ps of the top's mean at SS, TT and FF (47 ps budget) | own check, run 7 |
| IR drop inside a partition | 2.0% | slice 0.63% VDD, 0.49% VSS; stress 0.91%, 0.65% | signoff ir, run 7 |
| IR drop at the top | 1.0% | 0.72% | signoff ir, fourth release run |
| IR sum, partition and top | 3% per rail | 1.63% VDD, 1.23% VSS; passed again in the fourth release run, whose record gives no figure | own check, first release run |
| Power at the workload, TT | reported | 49.3 mW per slice, 56.7 mW stress (est.) | signoff power, run 7 |
| DRC, LVS, routing | clean | clean at every level and revision that sign-off has run on (all but the top's B0) | signoff, fourth release run |
| Mutants | 85% over all, 70% in control | pso_slice 86.7% and 85%, pso_stress 96.7% and 85%, pso_top 96.7% and 90%, every survivor judged equivalent by reading the RTL (runs/mutants_first.rst) | signoff --only, commits 64e889f (stress) and 8cae8a8 (top, slice) |
| Scan | every chain shifts; scan ports carry no functional path | every chain of every level shifts on the fourth release run's netlists (the top's ten chains among them), and the scan port proof passes at every level | own checks, fourth release run |
| Control outputs known after reset | four-state run | 6 of 6 pass | own check, fourth release run |
| B0, pso_slice (hold 10 ps, slew 110 ps) | sign-off of the B0 configuration | SIGNOFF PASS, setup +4.1 ps, hold +7.1 ps, in the second to sixth and the eighth release runs (eighth: the touch-up's second round found nothing to mend). Run 7 trial: setup +2.7 ps, hold +8.1 ps, 0 pins over 110 ps; 447 cells added, 45 resized, 24 moved (0.08%), hold buffers 2.51% of cell area | signoff, eighth release run; own B0 checks, run 7 |
| B0, pso_stress | sign-off of the B0 configuration | seventh release run (RTL of d8b5414): SIGNOFF FAIL on slack alone, setup -3.4 ps at SS on `axi_wready` into `axi_wdata[91]` (2 endpoints), hold +7.3 ps, touch-up estimate +7.8 ps. Eighth run, with the touch-up's second round: the first round repeated the seventh run's, the second read -3.1 ps on its own extraction and left +0.2 ps at SS (hold +7.5 ps at FF), so the margin against sign-off's extraction is none; its sign-off had not ended when this was written. Earlier RTL: SIGNOFF PASS, setup +10.5 ps, hold +5.8 ps (fourth release run) | signoff, seventh release run |
| B0, pso_top | sign-off of the B0 configuration | not signed off; in the fourth release run its repair estimated +35.6 ps at SS and +8.0 ps hold at FF, and its route had not ended when this was written. On the first release run's top A0, with SLVT allowed, 40 ps of setup margin and no BUFx2 or BUFx3 in slew and setup repair: setup -29.5 ps at SS (5 endpoints, `u_broadcast`'s frame height into stress), hold +5.5 ps, 4 pins over 110 ps (up to 112.2 ps), SIGNOFF FAIL on slack and electrical; before these settings -78.1 ps and 17 pins | trial 3 on the first release run's top A0, B0 scripts of commit b8c8465 (runs/closure.rst) |

## What is open

The open items stand in signoff/pending with their figures. In short:

- The top's A0 is not signed off. In the seventh release run it failed sign-off on one clock pin only: `u_broadcast.orbit_hcoef[37]`'s CLK read 68.3 ps at TT against 60 ps, because the ECO's launch repair moved that register (a launch path 5.2 ps short) from its leaf buffer `clock_split_leaf_44` onto `clock_split_delay_0_1`, a BUFx10 that drives 23 BUFx8 leaf buffers over 46 um; the slew there is the wire's, which no driver size reaches. Its slack (+6.1 ps, +4.6 ps), electrical, DRC and LVS passed. Since commit 05e99b3 the top's ECO ends with a clock-pin stage (flow/eco_clock.tcl, `make eco-clock`): it reads the routed database with its own extraction at TT, holds every clock sink to 57 ps (sign-off's 60 ps less 3 ps for the difference between extractions), moves a sink over it onto the nearest clock buffer that its net drives, routes the two clock nets again, runs a touch-up round on the new extraction and checks again. The damaged case (`make eco-clock-bad`, tests/cases/eco_clock_bad) passed on the slice; at the eighth run's top it found `u_broadcast.orbit_hcoef[37]` at 68.3 ps (sign-off's seventh-run figure), moved it back onto `clock_split_leaf_44`, routed the two clock nets in one attempt (33 minutes), and then read 0 of 4,386 sinks over 57 ps (worst 32.5 ps) with setup +6.1 ps and hold +8.2 ps; that top's sign-off had not ended when this was written. Its weaknesses: it judges func mode only (the seventh run's pin read the same in both modes), a sink that no clock buffer on its net can take is reported and left, and the launch repair itself still moves registers without a look at the pin's slew, so a pin that it spoils costs a route of the two clock nets afterwards. The earlier runs' top misses (fifth run: a net that the ECO's incremental global route sent round slice 0; fourth run: 2 pins over 160 ps) did not recur. The router's stops on pins without an access point cost 70 to 76 minutes each on the last machine, at the top and in the stress B0.
- The B0 of the top has not run on the current RTL: it needs the stress B0's views, and the stress B0 failed sign-off in the seventh run by 3.4 ps of setup at SS on `axi_wready` into the write data register (2 endpoints), which its touch-up had estimated at +7.8 ps with 43 nets still to route. Since commit 05e99b3 the B0 touch-up runs a second round on the touched database's own extraction wherever its first round routed changed nets, as the A0 touch-up does; on the slice it found nothing to mend; on the stress B0 of the eighth run it read -3.1 ps (the first round's route had cost that) and its setup repair stopped on RSZ-0074 at +0.2 ps, short of its 5 ps margin, so that B0 may still miss at sign-off, whose run had not ended when this was written. Earlier trials of the top's B0 (first release run's top: -29.5 ps after three attempts; fourth run's repair estimate +35.6 ps) are in signoff/pending.
- The top's A0 margin came from three attempts on `u_broadcast`'s last stage (second release run: -17.4 ps): spreading its stages along the channel after placement (not adopted: -33.8 ps and -208.6 ps), placement regions at the middle of its loads (commit c44ed21), and 10% in place of 20% of M4 and M6 kept back from the global router (commit 72868ea). On the second release run's partitions the same settings left an ECO whose incremental global routing had not ended after 25 minutes, so it was stopped (runs/closure.rst).
- Release 1.0 is not made. A full `make signoff` took longer than one working session on the last machine (about nine hours); on this one the partitions reached their views in 1 h 37 min (slice) and 3 h 15 min (stress, including a restart of its ECO after the kernel ended its route for want of memory while three other routes and a sign-off ran beside it), and the top routed in 44 minutes. A release run resumes from its build folder, whose stages are stamped by the content of their inputs, but only on the machine that holds that folder: the seventh run's folder was lost with its machine.
- The stage stamps hash each stage's scripts but not the Makefile's recipes. A change to a shared flow file after a release run has stamped the partitions' stages makes that run's later make calls (through the blocks step) rebuild the partitions, which limits the fixes that can enter a running release run.
- The top's power figure at sign-off fell from 260.7 mW (fourth release run) to 6.6 mW (seventh run), while the partitions' figures stayed at about 49 and 57 mW; its cause has not been looked into, so the top's power figure is not to be relied on.
- The stress partition is 36,320 cells against its estimate of 19,000, and the top's own logic 13,540 after synthesis against 10,000.
- Weaknesses of the mends of commits ac7e335 and d8b5414, found by reasoning and by probe runs: a block row pushed out of a full row queue is dropped without bursts, which loses only overwritten entries when the later rows are at least as wide, but also live entries where a later frame is narrower (the specification, Wear merge, says so); the ring node's answers now follow the link reset's asynchronous fall, which leaves a window of one clear-to-Q and a few gates before a `ring_clk` edge in which the response register and the write FIFO's push can resolve differently, and the clear-to-Q arc is not timed by sign-off; when three write responses arrive on consecutive cycles and the last two belong to one lane (possible only with a 4 KB split), the response sequence, which cannot load a lane in the cycle after loading it, takes the last one a cycle late, so that a cut frame's map reads idle seven cycles after its last write response instead of six. The bench run `split_idle` drives that case and fails on the current RTL (the idle probe reads idle in cycle 94 of the early frame, against 93). The specification (Map swap and idle status) gives no latency from the last write response to idle, while the probe checks the RTL's usual six cycles exactly, so the run is a listed miss that is not in the sign-off configurations, and the RTL is not mended.
- The six bench runs added after the design bench reached twelve (`wear_bound`, `split_response`, `row_queue`, `cut_idle`, `reset_fall`, `cut_depth`) stand in an extra bench of each sign-off configuration: mutants and coverage run them, gate-level simulation does not, and a release counts the design bench alone. `tb/run_bench.sh` runs all eighteen and `split_idle`, which fails (above). The wear-map idle probe, a monitor bound into the testbench that reads `pso_stress`'s ports at every clock edge, runs in the bench script and in the slice and stress configurations, but not in the top's, whose mutation runs flatten `pso_stress`; it is an RTL check only. `cut_depth` and the probe check the six-cycle depth of the cut delay from both sides (five cycles fail the merge tag, seven the idle bound).
- The write FIFO's read side and the register file load the entry at the read pointer in every cycle, also while the ring side may be writing it, and discard it unless it is valid. signoff's crossings check accepts this as qualified, and the bench cannot show metastability, so it is listed as a weakness of the RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make place LEVEL=pso_slice` | synthesis, scan swap, floorplan, power grid and placement of one level (`pso_slice`, `pso_stress`, `pso_top`) |
| `make gds LEVEL=pso_slice` | the same level on through clock tree, global and detailed routing, the ECO stage on the routed database (repair on extracted wires, then a full detailed route in sessions of its own, then a touch-up that repairs what that route left and routes only the changed nets), fill and GDS |
| `make signoff` | every level from its sources to GDS, B0 by ECO on each routed A0 database, the signoff command at each level and revision, then the project's own checks, in four phases whose steps run side by side (partitions first; build/signoff_status lists each check's result) |
| `make b0-eco b0-gds LEVEL=pso_slice` | the B0 ECO of one level on its routed A0 database, into build/pso_slice_b0 (`make b0` does every level) |
| `make handoff` | the hand-off views of every level in A0 and B0, into build/LEVEL/handoff |
| `tb/run_bench.sh` | the top-level testbench with Verilator, every run |
| `python3 model/test_model.py` | the reference model's self-tests |
| `python3 model/make_cases.py` | regenerates the model vectors in tests/cases/model |
| `make model` | the rumur models of the wear merge and the ring (needs Debian's `rumur`) |
| `signoff run signoff/pso_top.toml` | the sign-off command at one level |

`make ci` runs: the model's self-tests; `signoff run --only lock,design,bench,mutants,coverage` at every level; the flow of `pso_slice` through global placement with its landing checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies); the floorplan check and its rejection of a damaged floorplan; and `signoff run --early` at every level. Build results go to `build/`, which you may point at a cache folder.

The project needs these installed tools: the `signoff` command (the project's sign-off, which nothing in the repository wraps or replaces), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make signoff` takes several hours and runs outside CI.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the specification: behaviour, arithmetic, resets, crossings |
| doc/interface.rst | ports, registers, and what happens where requests meet |
| doc/floorplan.rst | floorplan, channels, power grid, clocks and partition budgets |
| doc/design_review.rst | review findings with their fixes and covering tests |
| doc/protocol_models.rst | the rumur models and what they found |
| doc/integration.rst | notes for chip integration |
| doc/exceptions.rst | the top's timing exceptions and the endpoints that each covers |
| runs/ | run records and the table of runs |
