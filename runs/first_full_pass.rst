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

Run 5
-----

Run 5 is the first pass in one work tree on one flow: both partitions and the top from the flow of commit 3bb2aa7 and its successors (the table of runs names the commit of each figure), with the partitions' global route repairing slew and load at a margin of 10%, and a new ECO stage on the routed database.

The partitions
~~~~~~~~~~~~~~

Placement, tree and global route repeated run 4's figures to the picosecond (setup +11.4 ps and +0.4 ps after the tree, +9.4 ps and -20.0 ps after global routing), since the flow's only change there was the repair margin. The ECO stage (`extract.tcl`, `eco.tcl`, `eco_route.tcl`) then read the routed database with its extracted wires:

::

    pso_stress  eco: before: setup worst slack -5.9 ps, tns -40.8 ps; hold worst slack 3.2 ps; 16 slew, 0 load violations
                eco: 2 cells added, 2 resized, 7 nets touched, 5 wires taken off
                eco: after: setup worst slack 3.9 ps, tns 0.0 ps; hold worst slack 5.1 ps; 0 slew, 0 load violations
    pso_slice   eco: before: setup worst slack 42.4 ps, tns 0.0 ps; hold worst slack 5.2 ps; 2 slew, 0 load violations
                eco: 2 cells added, 0 resized, 3 nets changed, 203 neighbouring nets, all routed again

Two faults of the first ECO script showed on the way. Extraction in the ECO's own session left the router's patches out of the wires that it read, and the detailed router then stopped on broken nets (`checkConnectivity break`, a crash); extraction now runs in a session of its own. In the slice the router stopped on a scan enable pin far from both new buffers (`DRT-1231 Pin u_aligner.columns[253]$_DFF_P_/SE does not have access point`). Routing it again in the same session lost the supply shapes and left 165 markers (63 shorts, most of them clock wires against VDD and VSS), so the route now runs in sessions of its own, up to three, and the nets around such a pin lose their wires between them.

Stress's ECO database comes from the script's earlier, single-session form (no neighbouring nets routed again), which routed clean; it was not repeated with the final form. pso_stress run 5 signed off:

::

    SIGNOFF PASS pso_stress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.008253 hold_slack_ns=0.005096 ... power_mw=56.794

The top: the congestion map
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route of attempt 4's tree was run again with the clock rules taken off and allowed to end congested after 10 extra iterations:

::

    Total          2810424        935798           33.30%            39 / 26 / 141623

The overflow lay at x = 25 to 100 um, where the west region meets `u_slice0`, most of it on cells that have no horizontal capacity over the partition. Counting the nets whose pins lie on both sides of a vertical line gave 2,395 at x = 28 um (the region's edge), 2,194 at 32 um and 1,575 at 50 um, against about 500 horizontal tracks in the 12 um channel. East of the region stood 2,368 scan flops, among them the register file's 928 shadow copies (`shadow_table`, `shadow_hkernel`, `shadow_vkernel`), the coefficient generator's outputs (`set_hcoef`, `set_vcoef`) and the write FIFO's entries (`fifo_entry`): synthesis names those registers after the module's output nets, so the fence's patterns (`u_regfile.*` and the like) missed them, and each of them drew a net from the region and one back.

The floorplan now fences those names too, and the west region is 40 um wide (die 834.840 x 171.720 um). The top then routed globally with no overflow, at 17.4% of the layers' resources.

The top: scan links and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the registers fenced, the worst placed path was a scan link in func mode (-299.7 ps, `u_config.return_stage[20]` at stress to `u_write_fifo.u_write_pointer_sync.stage1[0]/SI` in the west region): the top's chains had been split into a lower and an upper half by height, and the lower half ended in the channel's far east. The top's chains now turn within their far column (`scan_split_columns`).

After the tree, paths inside the coefficient generator missed by 103.0 ps: its registers sat at 455 to 668 ps on branches of one tree, because over the whole strip the builder joined some of the west region's clusters to taps far east by long wires. The registers east of the west region (1,368 of them, in the channel) now get a tree of their own. The builder's own tree for them, built in a second session, had leaf nets 180 to 200 um wide with any cluster size or diameter tried (10 and 20 um, 20 and 40 um), and 56 drivers stayed over 45 ps; a second build in one session stops with CTS-0065. So `cts_split.tcl` builds a spine of BUFx12f every 60 um from the clock pin each way along the channel, with clusters of at most 16 registers within 30 um on BUFx8 leaves, and the tree stage delays each segment's leaves to the latest segment and then the spine's root to the west region's mean. On the trial below that left the channel's segments within 30 ps of each other (336.9 to 366.6 ps before the root delay).

Trials on the way, each on a placed top of the run-5 flow, judged after the tree and after global routing (setup at SS and hold at FF on estimated wires):

=================================================  ===========  ======================  ======================  ========
Top variant                                        Placed WNS   After the tree          After global route      Overflow
=================================================  ===========  ======================  ======================  ========
west 28 um, fence by unit name (attempt 4)         +4.5 ps      -75.6 ps / -134.8 ps    did not end             141,623
west 36 um, output-named registers fenced          -63.4 ps     -101.7 ps / -84.0 ps    stopped                 \-
west 40 um, output-named registers fenced          -0.1 ps      -103.0 ps / -70.3 ps    -67.6 ps / +0.9 ps      0
 + channel on the builder's tree of its own        \-           -36.5 ps / -10.2 ps     not run                 \-
 + channel on the spine                            \-           -51.6 ps / -10.0 ps     -36.6 ps / +7.6 ps      0
 + broadcast's last stage fenced mid-strip         -2.8 ps      -32.0 ps / -12.0 ps     overflowed, reverted    882
 + spine segments balanced, no buffer removal      -0.1 ps      -31.9 ps / -14.9 ps     -48.1 ps / +3.0 ps      0
 + registers' trunk in place of builder's wire     -0.1 ps      -47.4 ps / +4.9 ps      -48.1 ps / -17.9 ps     0
same flow from synthesis in the main build         -49.3 ps     -34.1 ps / -10.6 ps     -84.9 ps / +3.5 ps      0
 + configuration port's first stage fenced         +1.6 ps      -30.7 ps / -24.4 ps     -10.4 ps / +4.9 ps      0
=================================================  ===========  ======================  ======================  ========

Moving the broadcast's last stage to the middle of the strip doubled the broadcast's nets in the channel's west half (the stage's inputs from the west and its outputs to `u_slice0` and `u_slice1`), and the channel overflowed there; it was reverted. Global routing's setup repair had removed buffers from a 500 um channel net (1,492 ps of slew at `u_stress/frame_width[3]`); at the top it now keeps them and repairs slew once more after the hold buffers. A trunk of BUFx12f in place of the builder's chain of small buffers to the west region gained nothing after global routing and is left off (`cts_register_trunk` 0). The placed top in the main build read 49 ps worse than the same flow's trial, on paths from the write FIFO to the configuration port's first stage, which was free to leave the region; fencing it gave -10.4 ps after global routing.

The top: routing, ECO and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The main build then ran the committed flow from synthesis (commit ec96c42 for the stages to the ECO; the finish stage of commit 27189ee). It reproduced the last trial to the picosecond: placed +1.6 ps, -30.7 ps and -24.4 ps after the tree, -10.4 ps and +4.9 ps after global routing, with no overflow. Detailed routing ended with no markers. On the extracted wires the ECO stage found what global routing had not shown:

::

    eco: before: setup worst slack -18.9 ps, tns -18.9 ps; hold worst slack -73.3 ps; 97 slew, 0 load violations
    eco: u_slice0 clock 423.7 ps against the registers' 459.1 ps, 1 delay buffers added
    eco: u_stress clock 418.7 ps against the registers' 459.1 ps, 2 delay buffers added
    eco: 1162 cells added, 6 resized, 1840 nets changed, 6638 neighbouring nets, all routed again
    eco_route: 12708 signal wires taken off, the block is routed in full
    eco: after: setup worst slack -16.1 ps, tns -38.2 ps; hold worst slack 4.4 ps; 19 slew, 0 load violations

The hold misses were at FF, between the west region's tree and the channel's spine, which the tree stage had balanced at SS only. The west tree's latency is mostly wire (the builder's chain of BUFx6f to the region and its own delay buffers), which changes little between corners, while the spine's is mostly cells: at FF a pixel input register in the west region was clocked at 366.6 ps and the spine's reference register at 192.5 ps. Hold repair in the ECO took the worst hold from -73.3 ps to +4.4 ps with 759 buffers. A trial with a trunk of BUFx12f to the west tree in place of the builder's chain (`cts_register_trunk`) read worse on extracted wires (-76.6 ps setup, -96.2 ps hold before its ECO), so it is left off.

The first sign-off run of the routed top found no parasitics on 211 clock nets: the clock tree and ECO stages name a buffer and its net alike, and SPEF then reads the net's nodes as the instance's pins (the same names also made the final netlist invalid Verilog for the scan shift simulation). The finish stage now renames such nets (214), which changes no wire, and the top's finish and GDS were rerun with it. The sign-off run on that layout:

::

    FAIL  electrical   7 of 13 items passed, 92 s
            fail slew/func/SS: 19 pins over; worst _17038_/A2 0.2162 ns (at most 0.16), _17035_/A2 0.2161 ns (at most 0.16)
            fail slew/func/TT: 8 pins over; worst _17038_/A2 0.1962 ns (at most 0.16), _17035_/A2 0.1962 ns (at most 0.16)
    FAIL  slack        29 of 36 items passed, 92 s
            fail setup/func/SS: -0.16374 ns (at least 0), core_reset_copy$_DFF_P_/QN to u_regfile.g_hkernel[8].u_gate.u_icg/ENA; 198 of 9633 endpoints miss, by 11.08 ns in all
            fail output_setup/shift/SS: -3.2463 ns (at least 0), ring_rst_n to ring_out_valid; 1 of 407 endpoints miss, by 3.246 ns in all
    FAIL  crossings    8 of 10 items passed, 94 s
            fail unlisted/func: 476 crossings with no [[crossing]] entry: u_write_fifo.entries[83] (ring_clk) to u_regfile.request_write (clk). Mend the design, or list them (drafts in build/signoff/pso_top/crossings/unlisted.toml)
                scheme = "?"; from = ["u_write_fifo.entries"]
    FAIL  gatesim      11 of 22 items passed, 300 s
            fail final/test=workload: fails from seed3: %Error: pso_stress_queue.sv:104: Assertion failed in pso_tb.dut.u_u_stress.u_merge.u_w_queue: 'assert' failed.
            fail final/test=orbit: fails from seed3: %Error: pso_stress_queue.sv:104: Assertion failed in pso_tb.dut.u_u_stress.u_merge.u_w_queue: 'assert' failed.
    FAIL  ir           0 of 2 items passed, 515 s
            fail drop/VDD: 1.2111 % (at most 1), 8.48 mV at u_slice1 (277.938, 89.844)
            fail drop/VSS: 1.3189 % (at most 1), 9.23 mV at u_stress (751.302, 86.76)
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF FAIL pso_top (not signed off): 24 passed; failed: gatesim, crossings, ir, slack, electrical


The misses and their causes:

* `slack`, func: -163.7 ps at SS, 198 endpoints, TNS -11.08 ns. The worst paths run from `core_reset_copy`, the top's own copy of the last core reset stage, to the enables of the register file's clock gates. That register is not in the west region's patterns and was placed in the channel, so its reset fans out over a buffer tree from there, and the gates' clock pins lie early in the west tree (388 ps against the registers' 459 ps). Fencing it into the west region is the next step; it needs a run from the floorplan.
* `slack`, shift: -3.25 ns from `ring_rst_n` to `ring_out_valid`, and -39.0 ps of hold from `scan_in[8]` to the first flop of chain 8. The first comes from this run's own change to the shift constraints, which bounded the resets to one core period to every endpoint, outputs included; the bound now names the registers only, and a run of the timing check alone on the same layout follows below. The ECO repairs hold in func mode only, so the scan input's hold in shift stayed open.
* `electrical`: 19 pins at up to 216.2 ps of slew at SS, all on the net from `scan_mode`. Case analysis holds `scan_mode` in both modes, and repair leaves a constant net alone; placement frees the case analysis only on `scan_en`.
* `ir`: 1.21% on VDD and 1.32% on VSS against the top's 1.0%, over the partitions at mid-height, 85 um from the M7 pins at the die's edges, with M7 straps every 10.8 um.
* `crossings`: 476 crossings from the write FIFO's entries had no entry. The signoff file's entry for the FIFO named the configuration port's first stage by the net names of an earlier netlist (`cfg_data`, now `u_config.cfg_data`), and left out the register file's request registers, which load the same entries only while `pop_valid` is set (`pso_top_regfile.sv`, the request registers' process). The entry now names both, and a run of the crossings check alone on the same layout passed all its items.
* `gatesim`: the final netlist fails every test from seed 3 with the assertion at `pso_stress_queue.sv:104` in the stress model inside the top's bench; seeds 1 and 2 pass. Not diagnosed yet.

After the shift constraints' reset bound was limited to the registers, the timing check alone (`signoff run --only slack`) on the same layout passed 32 of 36 items: the func setup miss and the shift hold miss at `scan_in[8]` remain, and the reset path to `ring_out_valid` is gone.

The project's own checks on the run-5 layouts (all run by hand in the order that `make signoff` runs them, the scan shift on the final netlists):

==========================  =====================================================================  ======
Check                       Figure                                                                 Result
==========================  =====================================================================  ======
scan shift                  18 partition chains and the top's 10 chains (4,404 to 371 flops)       PASS
scan port proof             every scan enable from scan_en, scan_in only into SI, at three levels  PASS
four-state reset (R7)       the top and its five partitions, control outputs known after reset     PASS
utilization                 51.66% (slice), 50.00% (stress), 86.84% at the top (reported only)     PASS
SLVT share                  1.99%, 3.39%, 3.35%                                                    PASS
channels                    widest 11.970 um                                                       PASS
clock slew                  55.7 ps, 53.9 ps; top 97.9 ps at wire12930/A                           FAIL
clock tree                  top: u_stress +77.5 ps from the top's mean at SS (47 ps budget)        FAIL
flat timing                 setup -163.7 ps at SS (func), hold +0.2 ps at FF                       FAIL
IR sum                      VDD 1.99%, VSS 2.33% (against 3%)                                      PASS
==========================  =====================================================================  ======

Each check's bad input was run again on the run-5 layouts and rejected, except the clock slew check's: its case loaded the first register's clock net with 200 fF, which the routed slice's extracted parasitics override, so the check passed it (`own-checks-bad: clock_slew_bad passed its bad input`). The case now loads the clock port itself, and the check rejects it (`pins over 80 ps in func mode at SS`).

What comes next for the top, each with the report line that calls for it: fence `core_reset_copy` into the west region (the slack and flat-timing misses); free `scan_mode`'s case analysis around design repair as for `scan_en` (the electrical miss); name the clock tree's and ECO's nets apart from their buffers at the source, so that the ECO's re-balance reads real trunk delays (the clock tree miss); denser or wider M7 straps over the partitions (the ir miss); a look at the stress queue assertion under a register-driven reset (gatesim); and hold repair in shift mode in the ECO.
