# Aomori-PSO

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. It moves every frame along a slow orbit by a fraction of a pixel, so that panel wear is spread, and it adds the wear of every subpixel into a map in DRAM. Four column stripes of 1,920 pixels enter in parallel, one pixel per cycle each, so the block carries four pixels per cycle, 4.25 Gpixel/s at 1.0625 GHz. It is built in ASAP7 as four resampler slices (`pso_slice`, six 256x128 SRAMs each), one stress partition (`pso_stress`, eight 256x64 SRAMs and a 128-bit AXI4 master) and a top (`pso_top`: orbit sequencer, coefficient generation, register ring node, crossings and the channel pipelines).

![pso_top routed, run 5](runs/pso_top_routed.png)

**Status: not signed off.** The first full pass is under way; the figures below come from run 5 (flow of commits 3bb2aa7 to 27189ee; runs/first_full_pass.rst names the commit of each stage). `pso_stress` is signed off (SIGNOFF PASS, run 5) and `pso_slice` is signed off too (SIGNOFF PASS, run 5). The top has been routed to GDS for the first time: `pso_top` routes with no overflow and no routing markers, and its sign-off run (both modes) fails slack (-163.7 ps of setup at SS from the top's own core reset copy into the register file's clock gate enables), electrical (19 pins on the held `scan_mode` net), ir (1.32% against the top's 1.0%), crossings (one entry of the signoff file, since mended; the crossings check alone then passes) and gatesim (one random-start seed) (DRC, LVS, routing, clocks, power, equivalence, coverage and mutants pass). The B0 ECO and the hand-off views are not built yet. Run records are in runs/first_full_pass.rst and sign-off figures in runs/signoff.csv.

RTL freeze is declared at commit a999144, and with it the partition outlines: cores of 155.628 x 155.520 um (`pso_slice`) and 154.548 x 151.200 um (`pso_stress`), which signoff holds as goals on the core area. From then on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage at every level.

## Targets and results

Figures marked (est.) rest on the SRAMs' typical-only timing views, which signoff derates by 10%. "Run 5" figures come from the flow of commits 3bb2aa7 to 27189ee (runs/first_full_pass.rst says which stage of which level ran on which commit).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, pso_slice | 941 ps | setup +46.3 ps (est.), hold +3.9 ps; SIGNOFF PASS | signoff, run 5 |
| Core clock at SS, pso_stress | 941 ps | setup +8.3 ps (est.), hold +5.1 ps; SIGNOFF PASS | signoff, run 5 |
| Core clock at SS, pso_top | 941 ps | setup -163.7 ps (198 endpoints, TNS -11.08 ns); flat hold across the hierarchy +0.2 ps at FF | signoff and own flat timing, run 5 |
| Throughput | 4 pixels per cycle, 4.25 Gpixel/s | 4.0000 pixels per cycle in the sustained workload, 4.25 Gpixel/s at 941 ps | bench `+test=workload` |
| Cells, pso_slice | about 22,000 | 22,636 after synthesis | signoff, run 5 |
| Cells, pso_stress | about 19,000 | 36,414 after synthesis, off the estimate | signoff, run 5 |
| Cells, pso_top own logic | about 10,000 | 17,690 placed with port buffers, repair and the five partition instances, off the estimate | placement, run 5 |
| Utilization | at most 53% slices, 52% stress | 51.66% and 50.00% routed | own check, run 5 |
| SLVT share | at most 28% of cells | 1.99% (slice), 3.39% (stress), 3.35% (top) | own check, run 5 |
| Clock slew at every tree pin | at most 80 ps | pso_slice 55.7 ps, pso_stress 53.9 ps; pso_top 97.9 ps on one pin (wire12930/A), over | own check, run 5 |
| Clock skew and insertion at SS | reported | pso_slice 92.3 ps over 193.4 to 285.7 ps; pso_stress 61.2 ps over 201.8 to 263.1 ps; pso_top 69.6 ps over 465.8 to 535.3 ps (3,952 registers), partitions within 47 ps of the top's mean except u_stress at +77.5 ps | own check, run 5 |
| IR drop inside a partition | 2.0% | 0.78% and 1.02% | signoff ir, run 5 |
| IR drop at the top | 1.0% | 1.21% VDD, 1.32% VSS, over | signoff ir, run 5 |
| IR sum, partition and top | 3% per rail | VDD 1.21% + 0.78% = 1.99%, VSS 1.32% + 1.02% = 2.33% (top and stress, the larger partition) | own check, run 5 |
| Power at the workload, TT | reported | 49.3 mW per slice, 56.8 mW stress (est.) | signoff power, run 5 |
| DRC, LVS, routing | clean | clean in both partitions; top: DRC, LVS and routing clean | signoff, run 5 |
| Mutants | 85% over all, 70% in control | 90% and 90% (slice), 86.7% and 80% (stress), top 29 of 30 and 17 of 20 | signoff |
| Coverage | 90% of lines and branches | 100% and 100% (slice), 99.7% and 98.5% (stress) | signoff |
| Channel widths at the top | at most 12 um | widest 11.970 um (south channel); partition gaps 2.124 um | own check, run 5 |
| Scan | every chain shifts; scan ports carry no functional path | 18 partition chains and 10 top chains shift on the final netlists; the scan port proof passes at all three levels | own checks, run 5 |
| Die outline | a strip of about 4.5:1 | 834.840 x 171.720 um, 4.86:1 (the west region is 40 um and stress 154.5 um wide) | floorplan, run 5 |
| B0 ECO (hold 10 ps, slew 110 ps) | see the specification | not started | |

## What is open

The open items stand in signoff/pending with their figures. In short:

- The top's setup: -163.7 ps at SS from `core_reset_copy`, the top's own copy of the last core reset stage, which the west region's name patterns miss, so it sits in the channel and drives the register file's clock gate enables through a long buffer tree; the gates' clock pins lie early in the west tree. In shift mode one hold miss of 39 ps remains at chain 8's first flop, because the ECO repairs hold in func mode only.
- The top's `scan_mode` net: 19 pins over the slew limit, because case analysis holds it and repair leaves constant nets alone (placement frees only `scan_en`).
- The top's IR drop (1.21% and 1.32% against 1.0%): the M7 straps, every 10.8 um and fed only from the die's edges, carry the partitions' current 85 um.
- The recorded top run failed `crossings`, because the signoff file's entry for the write FIFO named the configuration port's first stage by its old net names and left out the register file's request registers, which read the same entries under `pop_valid`. The entry now names both; a run of the crossings check alone on the same layout passes it.
- gatesim at the top fails from seed 3, at time 0: the stress model's queue assertion is not disabled while the stress reset, which comes from a register of the top, starts at 1.
- The top's clock: one pin at 97.9 ps (over 80 ps) on the tree builder's buffer chain to the west region, and u_stress clocked 77.5 ps from the top's mean (47 ps budget). The west tree's latency is mostly wire and the channel spine's mostly cells, so a balance at SS leaves FF apart (hold repair in the ECO mended that), and the ECO's re-balance of the partitions read the trunks without parasitics (a naming fault, mended at the finish stage after that run).
- The stress partition is 36,414 cells against its estimate of 19,000, and the top's own logic 17,690 placed against 10,000.
- The write FIFO's read side and the register file load the entry at the read pointer in every cycle, also while the ring side may be writing it, and discard it unless it is valid. signoff's crossings check accepts this as qualified, and the bench cannot show metastability, so it is listed as a weakness of the RTL.
- pso_stress's ECO database came from the ECO script's earlier single-session form; its run with the final form of the script has not been made. The top's stages up to the ECO ran against the slice's run-3 timing views (same LEF), and its sign-off read the slice's run-5 views.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make place LEVEL=pso_slice` | synthesis, scan swap, floorplan, power grid and placement of one level (`pso_slice`, `pso_stress`, `pso_top`) |
| `make gds LEVEL=pso_slice` | the same level on through clock tree, global and detailed routing, the ECO stage on the routed database (repair on extracted wires, then a full detailed route in sessions of its own), fill and GDS |
| `make signoff` | every level from its sources to GDS, the signoff command at each level (partitions first), then the project's own checks |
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
| runs/ | run records and the table of runs |
