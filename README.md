# Aomori-PSO

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. It moves every frame along a slow orbit by a fraction of a pixel, so that panel wear is spread, and it adds the wear of every subpixel into a map in DRAM. Four column stripes of 1,920 pixels enter in parallel, one pixel per cycle each, so the block carries four pixels per cycle, 4.25 Gpixel/s at 1.0625 GHz. It is built in ASAP7 as four resampler slices (`pso_slice`, six 256x128 SRAMs each), one stress partition (`pso_stress`, eight 256x64 SRAMs and a 128-bit AXI4 master) and a top (`pso_top`: orbit sequencer, coefficient generation, register ring node, crossings and the channel pipelines).

![pso_top routed, run 6](runs/pso_top_routed.png)

**Status: not signed off.** The closure pass (run 6, runs/closure.rst) rebuilt every level on the outlines fixed at RTL freeze. `pso_stress` is signed off (SIGNOFF PASS). `pso_slice` passes every sign-off check but `clocks` (three SRAM write-enable registers clocked 59.9 ps after the registers' mean, against 47.05 ps). `pso_top` is routed to GDS on its new outline, 789.750 x 176.040 um (4.486:1), and passes 23 sign-off checks (DRC, LVS, routing, IR, clocks, power, equivalence, coverage, mutants among them); slack (setup -6.6 ps on 4 endpoints, hold -14.9 ps on 5) and electrical (7 pins up to 168.8 ps) stay open, and crossings, which failed on two entries with old register names, passes since they were mended. B0 of `pso_slice` is built and passes sign-off but for the port skew that it keeps from A0; stress's B0 misses setup by 23.8 ps after its third, full route session, and the top's B0 was still routing when this was written, so release 1.0 is not made. Run records are in runs/closure.rst and runs/first_full_pass.rst, and sign-off figures in runs/signoff.csv.

RTL freeze is declared at commit a999144, and with it the outline: the locked limits hold die area goals of 23,750 um2 (`pso_slice`), 22,620 um2 (`pso_stress`) and 139,200 um2 (`pso_top`), and the top's ratio must lie within 4.45:1 to 4.55:1. After freeze the RTL changed twice, each with its reason: the AXI4 valids are gated during reset (design review F5), and the stress assertions wait for a reset to reach the partition (a random-start gate-level failure of run 5).

## Targets and results

Figures marked (est.) rest on the SRAMs' typical-only timing views, which signoff derates by 10%. Run 6 figures come from the flow of commit 386f1b8 for the partitions' stages up to routing, d52f1a7 for their ECO, and bb2cb5b for the top; run 5 figures from commits 3bb2aa7 to 27189ee.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, pso_slice | 941 ps | setup +29.1 ps (est.), hold +3.2 ps | signoff, run 6 |
| Core clock at SS, pso_stress | 941 ps | setup +8.7 ps (est.), hold +10.6 ps; SIGNOFF PASS | signoff, run 6 |
| Core clock at SS, pso_top | 941 ps | setup -6.6 ps on 4 endpoints (run 5: -163.7 ps on 198), hold -14.9 ps at FF on 5 endpoints, over | signoff, run 6 |
| Flat timing across the hierarchy | met at SS and FF in both modes | setup -38.9 ps at SS, hold -14.5 ps (func) and -11.8 ps (shift) at FF, over | own check, run 6 |
| Port registers within 5% of the mean (47.05 ps) | sign-off clocks | pso_slice +59.9 ps on 3 of 381 registers at SS, over; pso_stress and pso_top within | signoff, run 6 |
| Throughput | 4 pixels per cycle, 4.25 Gpixel/s | 4.0000 pixels per cycle in the sustained workload, 4.25 Gpixel/s at 941 ps | bench `+test=workload` |
| Die area | 23,750 / 22,620 / 139,200 um2 | 23,747, 22,578 and 139,028 um2 | signoff goals, run 6 |
| Utilization, A0 | 53% slices, 52% stress, within one point | 52.90% and 52.04% | own check, run 6 |
| Die ratio of the top | 4.45:1 to 4.55:1 | 4.486:1 (789.750 x 176.040 um) | own check, run 6 |
| Cells, pso_slice | about 22,000 | 22,636 after synthesis | signoff, run 6 |
| Cells, pso_stress | about 19,000 | 36,480 after synthesis, off the estimate | signoff, run 6 |
| Cells, pso_top own logic | about 10,000 | 13,540 after synthesis, 17,016 placed with port buffers and repair, off the estimate | signoff and placement, run 6 |
| SLVT share | at most 28% of cells | 1.97% (slice), 3.47% (stress), 1.91% (top) | own check, run 6 |
| Clock slew at every tree pin | at most 80 ps | pso_slice 84.4 ps (SS) to 86.7 ps (FF) on 4 to 5 pins, over; pso_stress 66.9 ps; pso_top 70.6 ps | own check, run 6 |
| Clock skew and insertion at SS | reported | pso_slice 96.3 ps over 197.4 to 293.7 ps; pso_stress 59.2 ps over 208.6 to 267.8 ps; every partition's registers within 40.8 ps of the top's mean at SS, TT and FF (47 ps budget) | own check, run 6 |
| IR drop inside a partition | 2.0% | slice 0.64% VDD, 0.49% VSS; stress 0.91%, 0.65% | signoff ir, run 6 |
| IR drop at the top | 1.0% | 0.71% VDD, 0.58% VSS (run 5: 1.21% and 1.32%) | signoff ir, run 6 |
| IR sum, partition and top | 3% per rail | VDD 0.71% + 0.91% = 1.62%, VSS 0.58% + 0.65% = 1.23% (top and stress, the larger partition) | signoff ir, run 6 |
| Power at the workload, TT | reported | 49.3 mW per slice, 56.7 mW stress (est.) | signoff power, run 6 |
| DRC, LVS, routing | clean | clean at every level | signoff, run 6 |
| Mutants | 85% over all, 70% in control | passing at every level | signoff, run 6 |
| Scan | every chain shifts; scan ports carry no functional path | every chain of every level shifts on the final netlists, and the scan port proof passes at every level | own checks, run 6 |
| Control outputs known after reset | four-state run | 6 of 6 pass | own check, run 6 |
| B0, pso_slice (hold 10 ps, slew 110 ps) | sign-off of the B0 configuration | 28 checks pass (frozen, equivalence with A0, slack, electrical among them); clocks fails on the A0 port skew that B0 keeps | signoff, run 6 |
| B0, pso_stress | sign-off of the B0 configuration | 27 checks pass; setup -23.8 ps at SS (41 endpoints), hold -1.0 ps at FF, one pin at 118.5 ps, over | signoff, run 6 |
| B0, pso_top | sign-off of the B0 configuration | not run: the ECO was still routing when this was written | |

## What is open

The open items stand in signoff/pending with their figures. In short:

- The top's setup (-6.6 ps on 4 endpoints) runs from the broadcast's last stage, one register that feeds all five partitions along the strip, into stress. Its hold (-14.9 ps at FF on 5 endpoints) runs from AXI4 inputs into stress, whose registers sit 34.2 ps after the top's mean at FF. The ECO's balance only delays blocks that read early, and on extracted wires every block read 32 to 55 ps late after the balance on global routes. Flat timing shows the same paths (setup -38.9 ps, hold -14.5 ps).
- The top's slew: 7 pins up to 168.8 ps, on `scan_en` at the register file's clock gates and one wear tap input, which the ECO repairs before its full route and which read slower after it.
- pso_slice: three SRAM write-enable registers at up to +59.9 ps from the registers' mean. The ECO pulls late registers on data-port paths up one level of the tree, which mended the ten input registers that the first run-6 sign-off found at +50.9 ps, but it does not count the SRAMs' pins as ports.
- pso_slice: four to five clock tree pins at 82.7 to 86.7 ps, at the inputs of the eight BUFx12f that the BUFx24 root of the aligner's gated tree drives. The ECO's clock sizing stops at BUFx24, so that root must be split.
- B0 of stress (setup -23.8 ps, hold -1.0 ps, one pin at 118.5 ps after the third route session, which routes every data net) and of the top (not routed), the B0 own checks at those levels, their hand-off views, and release 1.0.
- Mutants pass at the top, but its run left five survivors (in the slice's flush and vertical filter, the top's reset pipeline and coefficient generator, and stress's block sum), which need better tests.
- The stress partition is 36,480 cells against its estimate of 19,000, and the top's own logic 13,540 after synthesis against 10,000.
- The write FIFO's read side and the register file load the entry at the read pointer in every cycle, also while the ring side may be writing it, and discard it unless it is valid. signoff's crossings check accepts this as qualified, and the bench cannot show metastability, so it is listed as a weakness of the RTL.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command that CI runs) |
| `make place LEVEL=pso_slice` | synthesis, scan swap, floorplan, power grid and placement of one level (`pso_slice`, `pso_stress`, `pso_top`) |
| `make gds LEVEL=pso_slice` | the same level on through clock tree, global and detailed routing, the ECO stage on the routed database (repair on extracted wires, then a full detailed route in sessions of its own), fill and GDS |
| `make signoff` | every level from its sources to GDS, B0 by ECO on each routed A0 database, the signoff command at each level and revision (partitions first), then the project's own checks |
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
