# Aomori-PSO

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. It moves every frame along a slow orbit by a fraction of a pixel, so that panel wear is spread, and it adds the wear of every subpixel into a map in DRAM. Four column stripes of 1,920 pixels enter in parallel, one pixel per cycle each, so the block carries four pixels per cycle, 4.25 Gpixel/s at 1.0625 GHz. It is built in ASAP7 as four resampler slices (`pso_slice`, six 256x128 SRAMs each), one stress partition (`pso_stress`, eight 256x64 SRAMs and a 128-bit AXI4 master) and a top (`pso_top`: orbit sequencer, coefficient generation, register ring node, crossings and the channel pipelines).

![pso_top after placement](runs/pso_top_place.png)

**Status: not signed off.** The first full pass is under way. Both partitions have been routed to GDS at full size (`H_TAPS` = 6) and run through the whole signoff command. `pso_slice` passes 26 of 27 checks in run 4 (flow of commit 8fb635b) and misses `electrical` by two pins at 1.3 ps; `pso_stress` passes 25 of 27 in run 4 (the same flow) and misses `slack` by 6.1 ps of setup on one port path and `electrical` on 16 pins. The top has its clock tree on the run-3 partition views, and its global route had not converged when this pass ended; after the tree it misses setup by 75.6 ps and hold by 134.8 ps on estimated wires. The B0 ECO and the hand-off views are not built yet. Run records are in runs/first_full_pass.rst and sign-off figures in runs/signoff.csv.

RTL freeze is declared at commit a999144, and with it the partition outlines: cores of 155.628 x 155.520 um (`pso_slice`) and 154.548 x 151.200 um (`pso_stress`), which signoff holds as goals on the core area. From then on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage at every level.

## Targets and results

Figures marked (est.) rest on the SRAMs' typical-only timing views, which signoff derates by 10%.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, pso_slice | 941 ps | setup +47.8 ps (est.), hold +2.4 ps | signoff, run 4 |
| Core clock at SS, pso_stress | 941 ps | setup -6.1 ps (est.; the axi_wready input into the W data registers), hold +3.2 ps | signoff, run 4 |
| Core clock at SS, pso_top | 941 ps | placed WNS +4.5 ps (estimated wires, ideal clocks); after the tree -75.6 ps setup, -134.8 ps hold (attempt 4) | runs/first_full_pass.rst |
| Throughput | 4 pixels per cycle, 4.25 Gpixel/s | 4.0000 pixels per cycle in the sustained workload, 4.25 Gpixel/s at 941 ps | bench `+test=workload` |
| Cells, pso_slice | about 22,000 | 22,636 after synthesis, 25,057 routed (taps and fill aside) | signoff, run 4 |
| Cells, pso_stress | about 19,000 | 36,414 after synthesis, 39,970 routed, off the estimate | signoff, run 4 |
| Cells, pso_top own logic | about 10,000 | 19,250 placed with port buffers, repair and the partition instances | runs/first_full_pass.rst |
| Utilization | at most 53% slices, 52% stress | 51.66% and 50.00% routed | own check, run 4 |
| SLVT share | at most 28% of cells | 2.00% and 3.39% routed | own check, run 4 |
| Clock slew at every tree pin | at most 80 ps | pso_slice 55.5 ps, pso_stress 53.9 ps, worst over every corner and mode | own check, run 4 |
| Clock skew and insertion at SS | reported | pso_slice 92.1 ps over 193.4 to 285.5 ps (own check, run 4); pso_stress 51.1 ps at a mean of 226.9 ps (signoff, run 4) | run 4 |
| Port registers' clock spread | 5% of the period (47 ps) | pso_slice 39.7 ps, pso_stress 25.5 ps | signoff clocks, run 4 |
| IR drop inside a partition | 2.0% | 0.78% and 1.02% | signoff ir, run 4 |
| Power at the workload, TT | reported | 49.3 mW per slice, 56.8 mW stress | signoff power, run 4 |
| DRC, LVS, routing | clean | clean in both partitions | signoff, runs 3 and 4 |
| Mutants | 85% over all, 70% in control | 90% and 90% (slice), 86.7% and 80% (stress), top 29 of 30 and 17 of 20 | signoff |
| Coverage | 90% of lines and branches | 100% and 100% (slice), 99.7% and 98.5% (stress) | signoff |
| Channel widths at the top | at most 12 um | widest 11.970 um (south channel); partition gaps 2.124 um | own check on the placed top |
| Top IR drop and its sum with the partitions', flat timing, top clock balance | see the specification | not measured yet: the top is not routed | |
| B0 ECO (hold 10 ps, slew 110 ps) | see the specification | not started | |

## What is open

The open items stand in signoff/pending with their figures. In short:

- `pso_slice` run 4 fails `electrical` on two pins, 1.3 ps and 0.4 ps over the 160 ps slew limit at SS. No ECO stage on the routed database exists yet to mend such last misses.
- `pso_stress` run 4 misses setup by 6.1 ps at SS on the `axi_wready` input, which enables the 128 W data registers within its 540 ps budget, and fails `electrical` on 16 pins at up to 191 ps of slew.
- The top's clock tree: the tree builder alone spreads the top's registers over 183 ps (569 to 752 ps at SS), and driver sizing and legalization widen that to 268 ps. The partitions' trunks are delayed to the registers' mean latency within 5 ps. After the tree the top misses setup by 75.6 ps and hold by 134.8 ps, mostly on scan links between registers of distant subtrees. The top's global route had not converged when this pass ended (over 30 extra iterations against overflow, with congestion around the register file's gated clock roots in the west region), so the top has no GDS, no sign-off run, no flat timing across the hierarchy and no IR sum yet. A trial with a 40 um west region (not committed) placed at +14.8 ps and missed by only 51.0 ps after the tree, but its global route overflowed too.
- The top's functional constraints treat the scan ports as false paths, because the west-edge scan ports reach chains up to 700 um away. The reason is structural, and no proof or testbench assertion covers it yet.
- The stress partition is 36,414 cells against its estimate of 19,000. Its outline was widened to hold them at 52%.
- The write FIFO's read side and the register file load the entry at the read pointer in every cycle, also while the ring side may be writing it, and discard it unless it is valid. signoff's crossings check accepts this as qualified, and the bench cannot show metastability, so it is listed as a weakness of the RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make place LEVEL=pso_slice` | synthesis, scan swap, floorplan, power grid and placement of one level (`pso_slice`, `pso_stress`, `pso_top`) |
| `make gds LEVEL=pso_slice` | the same level on through clock tree, routing, fill and GDS |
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
