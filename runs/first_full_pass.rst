First full pass
===============

Each partition was taken from RTL through clock tree, global and detailed routing, fill and GDS (`make gds LEVEL=...`), and the signoff command ran on the result. The flow runs four threads in every OpenROAD session. Figures are at SS unless a corner is named. The pass needed three runs of the partitions, because the first routed sign-off run of `pso_slice` showed two flow faults that every level shares.

Run 1: first routed partitions
------------------------------

The partition outlines were widened before this run from the placed cell area plus 15% for the tree and hold buffers: `pso_slice` to a core of 155.628 x 155.520 um and `pso_stress` to 154.548 x 151.200 um (the floorplan description, Outline).

============  =================  ==============  ===============  ===============  =======================================
Level         Placed cells       Placed WNS      After the tree   Global route     Detailed route
============  =================  ==============  ===============  ===============  =======================================
pso_slice     23,055 + 3,201     +47.6 ps        +16.0 ps         +4.3 ps          clean after 4 iterations, 38 minutes
pso_stress    36,696 + 3,448     -7.4 ps         +0.3 ps          +0.1 ps          stopped in iteration 2 (1,120 markers)
============  =================  ==============  ===============  ===============  =======================================

Hold repair after the tree added 814 buffers in the slice and 1,798 in stress. Global routing had no overflow; the busiest layer was M2 at 22.7% in the slice. Stress's first detailed-routing iteration took 27 minutes and ended with 11,643 markers, most of them end-of-line keep-outs and rechecks on M2. The second iteration brought that down to 1,120. The run was stopped there, because the slice's sign-off run had already shown the faults below.

The signoff command on the routed slice passed 24 checks and failed three:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4468 pins over; worst u_flush.phase[1]$_DFF_P_/SE 147.7 ns (at most 0.16)
    FAIL  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.054122 ns (at most 0.04705), u_line_store.g_pair[2].g_bank[0].u_sram.we$_SDFF_PN0_/CLK at 0.2626, mean 0.2085
            fail slew/func/TT: 90.65 ps (at most 60), u_line_store.g_pair[2].g_bank[0].u_sram.we$_SDFF_PN0_/CLK; 24 of 4407 pins over
    FAIL  gatesim      0 of 22 items passed
            fail synth/test=workload: fails from seed1, ones: BENCH FAIL ring edge 1: unexpected flit

Setup slack was +37.6 ps and hold slack +0.5 ps, in both modes at every corner. DRC, LVS, IR drop (0.67%), power (49.2 mW), routing, equivalence, coverage and mutants passed.

The causes were these:

* The scan enable had no buffer tree. Functional constraints hold `scan_en` at 0 by case analysis, and both `buffer_ports` and `repair_design` leave a constant net alone, so one port drove 4,468 SE pins. The placement stage now frees the case analysis around port buffering and design repair.
* The SRAMs' clock pins, which are taken off the clock net while the tree is built, had been hung directly on the nearest leaf net. The SRAM's pin capacitance and 15 to 20 um of wire slowed that leaf's registers, which are port registers, by 54 ps. Each SRAM now gets a leaf buffer of its own, fed from the same net as the nearest leaf buffer.
* The bench judged `ring_out_valid` at the first ring edge. gatesim fills every register with random values at time zero, after the asynchronous reset's event, so the node's output register is only known from the first edge on. The bench now judges it from the edge after reset has acted. An RTL change that gated the output with the node reset was tried and reverted, because it did not remove the miss.

The project's clock slew check on the same layout found 38 pins over 80 ps at SS. The tree builder sized for Liberty's transition limit (320 ps), which `configure_cts_characterization -max_slew` did not change on this version. The worst pins were the SRAM leaf buffers' input net, a 75 um net from one BUFx24, and the clock pin's own wire to the root buffer in stress (94 ps at the pin, 110.7 ps at the root).

Run 2 and the tree fix
----------------------

Run 2 carried the first two fixes and was stopped in detailed routing once the clock slew check, run on its placed tree with estimated parasitics, still showed 13 pins over 80 ps (worst 92.7 ps). The tree stage then gained three steps, each judged on the slice's placed tree:

===========================================================  =======================  ====================
Step                                                         Worst clock pin at SS    Pins over 80 ps
===========================================================  =======================  ====================
tree as built                                                92.7 ps                  13
plus a BUFx12f at the clock pin, drivers upsized to 60 ps    84.9 ps                  4
plus clock wires split at 60 um (`repair_clock_nets`)        57.7 ps                  0
===========================================================  =======================  ====================

On stress's placed tree the same steps gave 58.9 ps at SS, with no pin over 80 ps.

Run 3
-----

Run 3 carries every fix above. Global routing of the slice then stopped with `GRT-0228` (edge usage 65533) inside the incremental route around the hold repair, on buffers that were not yet legalized. The stage now repairs, legalizes and routes again in full. Stress's run 3 had already passed that stage with the incremental route, and its later stages were not repeated, so its database comes from the earlier form of the global-route script.

Run 3 then signed off as follows:

============  ============  ===========  ===========  ==========================  =====================================
Level         Setup (SS)    Hold         Checks       Failed checks               Own checks
============  ============  ===========  ===========  ==========================  =====================================
pso_slice     +46.5 ps      -3.8 ps FF   24 of 27     slack, clocks, electrical   utilization 51.50%, SLVT 2.08%, clock slew 98.3 ps (6 pins over)
pso_stress    +8.9 ps       -1.7 ps FF   25 of 27     slack, electrical           utilization 49.80%, SLVT 3.38%, clock slew 56.9 ps
============  ============  ===========  ===========  ==========================  =====================================

Both `electrical` misses come from the netlist's single tie cell (`hilomap -singleton`): 48 SRAM write-data pins of the slice and 274 pins behind the constant AXI4 fields of stress saw up to 1.7 ns of slew, because repair leaves constant nets alone. The hold misses are a port path into the first scan flop (slice) and the chip enable of one wear bank (stress), a few picoseconds under a hold margin of 8 ps that the flow's estimate had met. The slice's `clocks` miss is 8 pixel input registers 49.0 ps from the mean arrival against 47.05 ps. Routed, the slice's aligner subtree reached 98.3 ps of clock slew at SS, where the placed estimate had read 57.7 ps.

Run 4
-----

Run 4 repairs tie fanout at placement (48 TIELO cells added in the slice), builds the tree to 45 ps with clock wires split at 45 um, and repairs hold with a margin of 15 ps (1,049 hold buffers after the tree and 235 after global routing in the slice). It ran in a separate work tree on the flow of commit 8fb635b, while the top was built on the run-3 partitions.

The slice signed off with 26 of 27 checks:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst current_pixel[9]$_DFF_P_/D 0.1613 ns (at most 0.16), _23383_/Y 0.1604 ns (at most 0.16)

=======================  ============  ============
pso_slice                Run 3         Run 4
=======================  ============  ============
Setup slack at SS        +46.5 ps      +47.8 ps
Hold slack               -3.8 ps       +2.4 ps
Port register spread     49.0 ps       39.7 ps
Clock skew (signoff)     88.2 ps       77.7 ps
Worst clock pin, SS      98.3 ps       55.5 ps
Slew misses              50 pins       2 pins, by 1.3 ps
Utilization              51.50%        51.66%
Power at TT              49.2 mW       49.3 mW
IR drop                  0.78%         0.78%
=======================  ============  ============

The two pins left over the slew limit miss by 1.3 ps and 0.4 ps at SS only. A repair margin on slew, or an ECO on the routed database, is the next step; neither has run.

Stress signed off with 25 of 27 checks in run 4:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst _56469_/A2 0.1911 ns (at most 0.16)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.006134 ns (at least 0), axi_wready to axi_wdata[11]$_SDFFE_PN0P_/D; 11 of 15346 endpoints miss

=======================  ============  ============
pso_stress               Run 3         Run 4
=======================  ============  ============
Setup slack at SS        +8.9 ps       -6.1 ps
Hold slack               -1.7 ps       +3.2 ps
Port register spread     40.9 ps       25.5 ps
Clock skew (signoff)     67.5 ps       51.1 ps
Worst clock pin, SS      56.9 ps       53.9 ps
Slew misses              274 pins      16 pins
Utilization              49.80%        50.00%
Power at TT              56.7 mW       56.8 mW
IR drop                  0.84%         1.02%
=======================  ============  ============

Tie fanout repair added 274 TIELO and 8 TIEHI cells, and hold repair 2,009 buffers after the tree and 60 after global routing. The setup miss is the AXI4 write-ready input, which enables the 128 W data registers within its 540 ps budget. Stress's routed database came from the flow of commit 8fb635b like the slice's.

The top
-------

The top was placed with the run-3 partition views at +4.5 ps (SS, estimated wires, ideal clocks), 19,250 cells and 3,603 taps, on a die of 822.852 x 171.720 um. Its clock tree took three attempts.

Attempt 1 let the tree builder balance to the partitions' timing views. It built a macro tree for the five partitions and the clock gates and a register tree behind it, and delayed the registers to the views' insertion delay. The registers came out 413 ps behind the partitions' pins instead of the partitions' own 213 to 228 ps, and the top's gated subtrees (the shadow copies behind one gate with 940 registers, the kernel terms and the table entries) spread them over 240 ps:

::

    cts: setup worst slack -975.5 ps, tns -79774.7 ps; hold worst slack -395.8 ps
    931.32 source latency orbit_width[4]$_SDFF_PN0_/CLK ^
   -518.41 target latency u_slice0/clk ^

With `-no_insertion_delay` the builder put the partitions into the same tree as the registers, balanced to their pins, which is the failing case of review finding R5. Attempt 2 therefore left the partitions' clock pins off the net, built the tree for the top's registers alone, and fed each partition from the clock pin's buffer through its own trunk. Delay buffers were then added to each trunk until the pin's arrival plus the partition's insertion delay met the registers' mean latency. The registers' mean latency at SS is 781.4 ps, and the trunks were brought to within 5 ps of it (u_slice0 792.5 ps, u_stress 786.9 ps). Hold repair then stopped at the 30% buffer limit (RSZ-0060) with 7,109 buffers: the top's scan links join registers of subtrees up to 280 ps apart. Attempt 3 raised the limit for the top to 45% and let repair buffers join the west region before legalization; without that, legalizing 7,385 hold buffers inside the region ran for over 30 minutes. After the tree:

::

    [INFO RSZ-0032] Inserted 7385 hold buffers.
    cts: setup worst slack -173.5 ps, tns -15377.0 ps; hold worst slack -163.4 ps
    -173.51 shadow_hkernel[346]$_SDFF_PN0_ -> u_coef_gen.hnext_p3[4]$_SDFFE_PN0P_

Repair had reached -66 ps before legalization, which moved the hold buffers. The worst paths run from the shadow copies, behind their 940-register gate, into the coefficient generator on the free tree. The top's tree is the main open item of the first pass: its latency (781 ps) and the spread between gated and free subtrees both come from the tree builder's coarse balancing of gated nets.

Where the top's clock spread comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree stage was run again with the latency of the top's registers reported after each step (mean register latency at SS over the 3,952 registers of both clocks' trees, on estimated wires):

===============================  ===================  ============  ===================
Step                             Attempt 3            Mean          Attempt 4
===============================  ===================  ============  ===================
after the tree builder           569.0 to 751.9 ps    637.8 ps      569.0 to 751.9 ps
after splitting long wires       644.3 to 946.1 ps    764.0 ps      left out
after the trunks                 661.7 to 963.5 ps    781.4 ps      596.5 to 779.4 ps
after driver sizing              663.3 to 965.1 ps    783.0 ps      546.4 to 796.4 ps
after repair and legalizing      689.5 to 973.4 ps    789.2 ps      504.4 to 772.6 ps
===============================  ===================  ============  ===================

The builder alone spreads the top's registers over 183 ps. Splitting the long wires of the top's tree at 45 um added buffers on some branches only and widened the spread to 302 ps, so attempt 4 leaves the top's wires as the builder made them (`cts_max_wire` 0 for the top). `-balance_levels` changed nothing. Driver sizing and legalization still widen the spread, and the builder's own 183 ps is left. After the tree, attempt 4 misses setup by 75.6 ps (TNS -3.5 ns, against -173.5 ps and -15.4 ns) and hold by 134.8 ps, mostly on scan links between registers of subtrees far apart; hold repair added 375 buffers and stopped there.

The top's global route did not converge in the time this pass had. Both attempt 3 and attempt 4 were still in the router's extra iterations to remove overflow after 20 and 30 of them, and the router dropped the double-spacing rule on the register file's gated clock roots to relieve congestion (GRT-0273 on `clknet_0_u_regfile.g_hkernel[8].term_clk` and others). Those roots lie in the west region, which holds 1,666 um2 of cells in its 28 um width, against 325 um2 or less in each 28 um of the strip east of it. The congestion map was not written, because the router had not ended, so the cause is not confirmed. Widening the west region, or letting the register file's read path out of the region, is the next thing to try, judged at global route.

Two experiments on the top were run in a separate work tree on the run-4 partition views and not committed, because neither routed:

=====================================  ==================  ==================  ===================
Top variant                            Placed WNS (SS)     Registers at SS     After the tree
=====================================  ==================  ==================  ===================
west region 28 um (attempt 4)          +4.5 ps             mean 665.3 ps       -75.6 ps, hold -134.8 ps
west region 40 um                      +14.8 ps            mean 611.3 ps       -51.0 ps (TNS -325 ps), hold -54.8 ps
west region 40 um, no clock NDR        +14.8 ps            mean 611.3 ps       -51.0 ps, hold -54.8 ps
=====================================  ==================  ==================  ===================

The wider region gives the top's logic room and shortens both its paths and its tree. The global route overflowed in all three. With the builder's double-spacing rule on the clock nets, the router relaxes that rule on one clock root at a time (GRT-0273) and starts its extra iterations again after each, which is why those runs never ended. Without the rule it still ran over 18 extra iterations against overflow. The congestion map, which the router writes only when it ends, is the first thing to get in the next pass, with a run that is allowed to end congested.
