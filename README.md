# Aomori-PSO

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. It moves every frame along a slow orbit by a fraction of a pixel, so that panel wear is spread, and it adds the wear of every subpixel into a map in DRAM. Four column stripes of 1,920 pixels enter in parallel, one pixel per cycle each, so the block carries four pixels per cycle, 4.25 Gpixel/s at 1.0625 GHz. It is built in ASAP7 as four resampler slices (`pso_slice`, six 256x128 SRAMs each), one stress partition (`pso_stress`, eight 256x64 SRAMs and a 128-bit AXI4 master) and a top (`pso_top`: orbit sequencer, coefficient generation, register ring node, crossings and the channel pipelines).

![pso_top after placement](runs/pso_top_place.png)

**Status: not signed off.** Every level is synthesized and placed at full size (`H_TAPS` = 6). Clock trees, routing, GDS, the whole sign-off command, the B0 ECO and the hand-off views are not built yet. The figures below come from the runs named in the table, on commit bb189a3.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS | 941 ps | placed WNS: pso_slice +46.5 ps, pso_stress -6.2 ps, pso_top -166.1 ps (estimated wires, ideal clocks; a placed design may miss by 5% of the period, 47 ps, before the clock tree) | runs/placement_first.rst, run B |
| Throughput | 4 pixels per cycle, 4.25 Gpixel/s | 4.0000 pixels per cycle in the sustained workload, 4.25 Gpixel/s at 941 ps | bench `+test=workload` |
| Cells, pso_slice | about 22,000 | 22,642 after synthesis, 23,062 placed | runs/h_taps_trial.rst |
| Cells, pso_stress | about 19,000 | 36,422 after synthesis, off the estimate | runs/placement_first.rst |
| Cells, pso_top own logic | about 10,000 | 13,467 after synthesis with the five partition instances, 18,757 placed with port buffers and repair | runs/placement_first.rst |
| Utilization | 53% slices, 52% stress | 52.6% and 66.8% placed, before the clock tree | runs/placement_first.rst, run B |
| SLVT share | at most 28% of cells | 2.0%, 3.0% and 1.5% of cells placed | runs/placement_first.rst, run B |
| Mutants | 85% over all, 70% in control | top 29 of 30 and 18 of 20; both partitions pass | runs/mutants_first.rst |
| Coverage | 90% of lines and branches | passes at every level | runs/mutants_first.rst |
| Hold uncertainty, slew, I/O budgets, IR drop, channels, clock slew | see the specification | not measured yet: they need the clock tree and routing | |
| B0 ECO (hold 10 ps, slew 110 ps) | see the specification | not started | |

## What is open

The open items stand in signoff/pending with their figures. In short:

- Placed setup timing at pso_top misses the 5% margin (47 ps) by 119 ps: the core reset net runs from the west region into stress, and the read of the top's registers into the core-to-ring message is one stage short. runs/placement_first.rst gives the paths.
- The top's functional constraints treat the scan ports as false paths, because the west-edge scan ports reach chains up to 700 um away. The reason is structural, and no proof or testbench assertion covers it yet.
- No level has a clock tree, routing or GDS, so the sign-off command has only run its function, lock, design and early checks.
- The stress partition is 36,422 cells against its estimate of 19,000, and its placed utilization (66.8%) is above its 52% target in the first outline, which is fixed at RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make place LEVEL=pso_slice` | synthesis, scan swap, floorplan, power grid and placement of one level (`pso_slice`, `pso_stress`, `pso_top`) |
| `tb/run_bench.sh` | the top-level testbench with Verilator, every run |
| `python3 model/test_model.py` | the reference model's self-tests |
| `python3 model/make_cases.py` | regenerates the model vectors in tests/cases/model |
| `make model` | the rumur models of the wear merge and the ring (needs Debian's `rumur`) |
| `signoff run signoff/pso_top.toml` | the sign-off command at one level |

`make ci` runs: the model's self-tests; `signoff run --only lock,design,bench,mutants` at every level; the flow of `pso_slice` through global placement with its landing checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies); the floorplan check and its rejection of a damaged floorplan; and `signoff run --early` at every level. Build results go to `build/`, which you may point at a cache folder.

The project needs these installed tools: the `signoff` command (the project's sign-off, which nothing in the repository wraps or replaces), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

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
