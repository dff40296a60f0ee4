# Aomori-PSO

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. It moves every frame along a slow orbit by a fraction of a pixel, so that panel wear is spread, and it adds the wear of every subpixel into a map in DRAM. Four column stripes of 1,920 pixels enter in parallel, one pixel per cycle each, so the block carries four pixels per cycle, 4.25 Gpixel/s at 1.0625 GHz. It is built in ASAP7 as four resampler slices (`pso_slice`, six 256x128 SRAMs each), one stress partition (`pso_stress`, eight 256x64 SRAMs and a 128-bit AXI4 master) and a top (`pso_top`: orbit sequencer, coefficient generation, register ring node, crossings and the channel pipelines).

![pso_top routed, eighth release run (RTL of d8b5414, after the clock-pin stage)](runs/pso_top_routed.png)

**Status: release 1.0 not made.** The RTL is that of commit d8b5414; later commits change the flow's ECO stages, tests and records only. `pso_slice` A0 and B0 and `pso_stress` A0 are signed off on it; `pso_stress` B0 and both revisions of `pso_top` are not. Figures are the signoff command's, from the run named in each row (runs/release.rst). In the tenth release run the top's A0 and the stress partition's B0 were still in their detailed routes when this was written, so neither has a finished layout on this RTL yet.

| Level, revision | Sign-off on the RTL of d8b5414 | Figures | Run | Last finished, signed-off layout |
|---|---|---|---|---|
| `pso_slice` A0 | SIGNOFF PASS | setup +31.1 ps at SS, hold +3.0 ps at FF | tenth release run (clone of commit d364379) | this one |
| `pso_slice` B0 | SIGNOFF PASS | setup +4.1 ps at SS, hold +7.1 ps at FF | tenth release run (clone of commit d364379) | this one |
| `pso_stress` A0 | SIGNOFF PASS | setup +11.7 ps at SS, hold +11.1 ps at FF | tenth release run (clone of commit d364379) | this one |
| `pso_stress` B0 | not signed off | the last finished layout on this RTL failed on slack alone: SIGNOFF FAIL, setup -3.4 ps at SS from `axi_wready` into `axi_wdata[91]` (2 endpoints), hold +7.3 ps at FF; the layouts of the eighth, ninth and tenth runs did not finish | seventh release run | fourth release run (flow of commit ba9c08e, RTL of commit f22cad5): setup +10.5 ps, hold +5.8 ps; it does not hold the mends of commits ac7e335 and d8b5414 |
| `pso_top` A0 | not signed off | the last full sign-off on this RTL failed on clocks alone: SIGNOFF FAIL, one clock pin at 68.3 ps against 60 ps at TT, setup +6.1 ps, hold +4.6 ps. The eighth run's layout, after the ECO's clock-pin stage, got a partial sign-off only (`--only clocks,slack,electrical`): clocks passed every clock pin and failed since its pending row no longer covered a failure, slack passed (setup +6.1 ps, hold +8.2 ps), and the electrical result was not recorded | seventh and eighth release runs | none on any RTL |
| `pso_top` B0 | not signed off | not run on this RTL; trials on earlier RTL missed setup at SS (-29.5 ps at best) and slew at 110 ps (signoff/pending) | trial 3 on the first release run's top A0 | none on any RTL |

The project's own checks of these layouts: flat timing across the hierarchy passed on the seventh run's top (func mode: setup +8.2 ps at SS, hold +3.0 ps at FF; shift mode: +49.6 ps and +3.0 ps); no own check has run on a later top. The other own checks name their runs under Targets. CI last passed on commit 02e52f7 (12 passed, 0 failed), which holds the latest change to the flow.

RTL freeze is declared at commit a999144, and with it the outline: the locked limits hold die area goals of 23,750 um2 (`pso_slice`), 22,620 um2 (`pso_stress`) and 139,200 um2 (`pso_top`), and the top's ratio must lie within 4.45:1 to 4.55:1. After freeze the RTL changed five times, each with its reason and the bench runs that fail on the RTL before it (the commit messages and runs/mutants_first.rst give the detail): the AXI4 valids are gated during reset (design review F5); the stress assertions wait for a reset to reach the partition; a stress block row cut by an early frame inside its first row-3 group is merged with its rows 0 to 2 (commit f22cad5, `cut_rows`); commit ac7e335 mends five faults of the wear merge and the ring node (`wear_bound`, `split_response`, `row_queue`, `cut_idle`, `reset_fall`); and commit d8b5414 keeps a cut frame's map busy until the merge holds its last row (`cut_depth`).

## Targets and results

Figures marked (est.) rest on the SRAMs' typical-only timing views, which signoff derates by 10%. Run 7 figures come from the partitions' run-6 routed databases (flow of commit 386f1b8) with the ECO and touch-up of commit c61dba1, and from the top's flow of commit 67ff84d, with its second touch-up at c82b7db. B0 figures come from the B0 scripts of commit c61dba1 on those databases.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, pso_slice | 941 ps | setup +31.1 ps (est.), hold +3.0 ps; SIGNOFF PASS | signoff, tenth release run |
| Core clock at SS, pso_stress | 941 ps | setup +11.7 ps (est.), hold +11.1 ps; SIGNOFF PASS | signoff, tenth release run |
| Core clock at SS, pso_top | 941 ps | not signed off; setup +6.1 ps (est.) at SS, hold +8.2 ps at FF in a partial sign-off (clocks, slack, electrical) | signoff, eighth release run |
| Data-net slew, A0 | at most 160 ps | every level passes | signoff electrical, seventh release run (top), sixth and seventh (partitions) |
| Flat timing across the hierarchy | met at SS and FF in both modes | PASS: setup +8.2 ps at SS and hold +3.0 ps at FF in func mode, +49.6 ps and +3.0 ps in shift mode | own check, seventh release run |
| Port registers within 5% of the mean (47.05 ps) | sign-off clocks | pso_slice 27.9 ps (381 registers), pso_stress 21.4 ps, pso_top within (sign-off clocks passes) | signoff, run 7 |
| Throughput | 4 pixels per cycle, 4.25 Gpixel/s | 4.0000 pixels per cycle in the sustained workload, 4.25 Gpixel/s at 941 ps | bench `+test=workload` |
| Die area | 23,750 / 22,620 / 139,200 um2 | 23,747, 22,578 and 139,028 um2 | signoff goals, fourth release run |
| Utilization, A0 | 53% slices, 52% stress, within one point | 52.91% and 52.31% | own check, tenth release run |
| Die ratio of the top | 4.45:1 to 4.55:1 | 4.486:1 (789.750 x 176.040 um) | own check, fourth release run |
| Cells, pso_slice | about 22,000 | 22,636 after synthesis | signoff, run 7 |
| Cells, pso_stress | about 19,000 | 36,547 after synthesis on the RTL of commit d8b5414, 37,586 placed, off the estimate | synthesis and placement, seventh release run |
| Cells, pso_top own logic | about 10,000 | 13,540 after synthesis, 17,001 placed with port buffers and repair, off the estimate | signoff and placement, run 7 |
| SLVT share | at most 28% of cells | 1.96% (slice), 3.67% (stress); 2.42% (top) | own check, tenth release run (partitions), run 7 (top) |
| Clock slew at every tree pin | at most 80 ps | pso_slice 65.6 ps, pso_stress 50.5 ps; pso_top 68.4 ps; every corner and mode | own check, tenth release run (partitions), fourth release run (top) |
| Clock-pin slew at TT (sign-off clocks) | at most 60 ps | partitions pass; pso_top passes in a partial sign-off after the ECO's clock-pin stage (own reading: worst of 4,386 sinks 32.5 ps) | signoff, eighth release run |
| Clock skew and insertion at SS | reported | pso_slice 99.7 ps over 197.4 to 297.1 ps; pso_stress 53.9 ps over 211.1 to 265.0 ps; the top's own registers 107.1 ps over 462.6 to 569.7 ps; every partition's registers within -16.8 to +28.8 ps of the top's mean at SS, TT and FF (47 ps budget) | own check, tenth release run (partitions), run 7 (top) |
| IR drop inside a partition | 2.0% | slice 0.63% VDD, 0.49% VSS; stress 0.91%, 0.65% | signoff ir, run 7 |
| IR drop at the top | 1.0% | 0.72% | signoff ir, fourth release run |
| IR sum, partition and top | 3% per rail | 1.63% VDD, 1.23% VSS; passed again in the fourth release run, whose record gives no figure | own check, first release run |
| Power at the workload, TT | reported | 49.3 mW per slice, 56.7 mW stress (est.) | signoff power, run 7 |
| DRC, LVS, routing | clean | clean at every level and revision that sign-off has run on (all but the top's B0) | signoff, fourth release run |
| Mutants | 85% over all, 70% in control | pso_slice 86.7% and 85%, pso_stress 96.7% and 85%, pso_top 96.7% and 90%, every survivor judged equivalent by reading the RTL (runs/mutants_first.rst) | signoff --only, commits 64e889f (stress) and 8cae8a8 (top, slice) |
| Scan | every chain shifts; scan ports carry no functional path | every chain of every level shifts on the fourth release run's netlists (the top's ten chains among them), and the scan port proof passes at every level | own checks, fourth release run |
| Control outputs known after reset | four-state run | 6 of 6 pass | own check, fourth release run |
| B0, pso_slice (hold 10 ps, slew 110 ps) | sign-off of the B0 configuration | SIGNOFF PASS, setup +4.1 ps, hold +7.1 ps; own B0 checks (run 7, earlier RTL): 447 cells added, 45 resized, 24 moved (0.08%), hold buffers 2.51% of cell area | signoff, tenth release run; own B0 checks, run 7 |
| B0, pso_stress | sign-off of the B0 configuration | not signed off: SIGNOFF FAIL on slack alone (setup -3.4 ps at SS, hold +7.3 ps) | signoff, seventh release run |
| B0, pso_top | sign-off of the B0 configuration | not signed off on any RTL; best trial (first release run's top A0): setup -29.5 ps at SS, hold +5.5 ps, 4 pins over 110 ps (up to 112.2 ps) | trial 3, B0 scripts of commit b8c8465 (runs/closure.rst) |

## What is open

The open items stand in signoff/pending with their figures. In short:

- The top's A0 is not signed off (table above). Its ECO ends with a clock-pin stage (flow/eco_clock.tcl, `make eco-clock`): it reads the routed database with its own extraction at TT, holds every clock sink to 57 ps (sign-off's 60 ps less 3 ps for the difference between extractions), moves a sink over it onto the nearest clock buffer that its net drives, routes the two clock nets again, runs a touch-up round on the new extraction and checks again; its damaged case is `make eco-clock-bad` (tests/cases/eco_clock_bad). Its weaknesses: it judges func mode only, a sink that no clock buffer on its net can take is reported and left, and the ECO's launch repair still moves registers without a look at the pin's slew, so a pin that it spoils costs a route of the two clock nets afterwards.
- The stress B0 is not signed off: its touch-up's first round routes the nets that it changed and the route costs setup (eighth run: +7.8 ps estimated, -3.1 ps read on the touched database's own extraction), and the second round's setup repair stopped on a broken global route (RSZ-0074) and went on by sizing alone, to +0.2 ps. Since commit a50082d the B0 touch-up holds the net that such a stop names and goes on buffering; in a trial on the slice's B0 with a 30 ps margin it ran past six such stops to its margin (runs/release.rst, Ninth release run), and it has not yet run on the stress B0. Its weakness: a held net is left unbuffered, and a routed database's stored global routes can be broken on many nets.
- The top's B0 has not run on the current RTL: it needs the stress B0's views and a routed top A0. Its earlier trials (signoff/pending) missed setup at SS on the channel wires from the west region, since each route read 6 to 12 ps worse than its repair estimated, and left pins over the B0 slew limit of 110 ps.
- The top's A0 margin on `u_broadcast`'s last stage comes from placement regions at the middle of its loads (commit c44ed21) and 10% in place of 20% of M4 and M6 kept back from the global router (commit 72868ea); spreading its stages along the channel after placement was tried and not adopted (runs/closure.rst).
- Release 1.0 is not made. A full `make signoff` can take longer than one working session, and a release run resumes from its build folder, whose stages are stamped by the content of their inputs, only on the machine that holds that folder.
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
