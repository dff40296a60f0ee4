Aomori-PSO floorplan and clock plan
===================================

Aomori-PSO is laid out as a strip of 789.750 x 176.040 um, a ratio of 4.486:1. The four slices and the stress partition are hardened blocks that stand side by side from west to east, in the order of the pixel stripes. The top's own logic sits in a region at the west end, beside the register ring ports, and every long east-west connection runs in one channel along the south edge. This page explains how the outline, the macros, the pins, the power grid and the clocks are derived, and how you build and check them.

Building the floorplan
----------------------

The flow is a set of OpenROAD and Yosys scripts in ``flow/``, one for each stage, driven by make. Each stage writes a checkpoint database into ``build/LEVEL/`` and reruns only when the content of one of its inputs has changed.

===========================================  ============================================================================
Command                                      Result
===========================================  ============================================================================
``make synth LEVEL=pso_slice``               netlist ``synth.v``, with flops on DFFHQNx1 and the register names kept
``make scan LEVEL=...``                      ``2_scan.odb``, every DFFHQNx1 replaced by SDFHx1_ASAP7_75t_R
``make floorplan LEVEL=...``                 ``3_floorplan.odb``: outline, macros, pins, regions, rows and taps
``make pdn LEVEL=...``                       ``4_pdn.odb``, with every supply pin checked against the grid
``make global_place LEVEL=...``              ``5_global_place.odb``, timing-driven placement and stitched scan chains
``make place LEVEL=...``                     ``6_place.odb``: port buffers, repair, legal placement, reports and a picture
``make abstract LEVEL=pso_slice``            ``views/``: the block's LEF abstract and one Liberty view per corner
``make check-floorplan LEVEL=...``           the floorplan and scan check of the placed database
``make check-floorplan-bad``                 shows that the check rejects the damaged floorplan of ``tests/cases/floorplan_bad``
``make own-utilization-LEVEL``               utilization of the final layout against its target (``REVISION=b0`` reads B0)
``make own-ratio-LEVEL``                     the die's width over its height, judged at the top
``make ci-flow``                             pso_slice through global placement, with the landing checks
``make early LEVEL=...``                     signoff's early checks on the placed database, or on the netlist
===========================================  ============================================================================

The settings of each level are in ``flow/LEVEL.cfg.tcl``, arranged by stage. The outline is given there once, as whole sites and rows, and every position in the floorplan scripts is derived from it and from the macro sizes that the LEF files give. The top reads the partitions' views, so ``make place LEVEL=pso_top`` first brings both partitions up to date.

The landing check fails when a constraint names an object that does not exist, when an endpoint is unconstrained, when a macro is not fixed, lies outside the core, leaves the manufacturing grid or overlaps another, when the legalized placement is not legal, or when a supply pin does not reach the grid. In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, which would leave the registers behind the gates untimed. The check therefore holds ``scan_en`` at 1 on the scan flops only and leaves the clock gates' test enables free, so that those registers are timed, as signoff times them.

Outline
-------

Every outline is a whole number of sites (0.054 um) and rows (0.27 um). The die adds one row at the bottom and at the top and two sites at each side, so that the outer rails and their vias stay inside the die and no rail touches the edge. The outlines were fixed at RTL freeze. The die area goals below and the top's ratio of 4.45:1 to 4.55:1 are the specification's (Aomori-PSO architecture, Outline at RTL freeze), and the locked limits carry the goals.

==============  ===============  ==================  ==================  ===========  ===========  ==================================  ==========
Level           Core (sites      Core (um)           Die (um)            Die (um2)    Goal (um2)   Macros                              Target
                x rows)
==============  ===============  ==================  ==================  ===========  ===========  ==================================  ==========
``pso_slice``   2,738 x 592      147.852 x 159.840   148.068 x 160.380   23,747       23,750       6 x ``fakeram_256x128``             53%
``pso_stress``  2,603 x 592      140.562 x 159.840   140.778 x 160.380   22,578       22,620       8 x ``fakeram_256x64``              52%
``pso_top``     14,621 x 650     789.534 x 175.500   789.750 x 176.040   139,028      139,200      4 x ``pso_slice``, ``pso_stress``   none
==============  ===============  ==================  ==================  ===========  ===========  ==================================  ==========

Both partitions are 592 rows (159.84 um) tall. The height is a multiple of 2.16 um, the common multiple of the row height and the M4 track pitch (0.048 um), so a macro that is flush with the north or the south core edge lands on the M4 track grid after a shift of at most one track, and its M4 pins stay on track.

The widths come from the first full pass (run 5), which routed the slice with 12,503 um2 of cells, taps and macros and stress with 11,684 um2, at 51.66% and 50.00% of the larger cores of that run. The slice is the widest core whose die stays within its goal. Its 2,738 sites hold 12,503 um2 at 52.9%, which leaves room for the few tens of um2 by which runs on one outline differ. The width holds three macro pairs of 45.44 um (two macros of 16.72 um and a 12 um pin channel) and two gaps of 5.766 um. Stress has 2,603 sites, where 11,684 um2 is 52.0%. It holds two pairs across the west 90.88 um and an east strip of 49.68 um. The top's outline follows from the partitions' dies and the strips around them (see Top below).

Utilization is the area of the standard cells, taps included and fill left out, plus the macro area, over the core area. ``make own-utilization-LEVEL`` judges the final A0 layout within one point of the target in ``flow/LEVEL.cfg.tcl`` (52% to 54% in the slices, 51% to 53% in stress) and fails under or over that band. B0 adds hold buffers on the frozen floorplan, so its layout (``REVISION=b0``, read from ``build/LEVEL_b0``) is reported and not judged. The top has no target and is reported only. ``make own-ratio-LEVEL`` reports each die's width over its height and fails at the top outside 4.45:1 to 4.55:1. Both checks fail on the damaged copies of ``tests/cases/utilization_bad`` (one over the band, one under it) and ``tests/cases/ratio_bad``. The floorplan check of the placed database holds the placed utilization under the target only, because the clock tree, hold buffers and repair still add cells after placement.

Slice
-----

The six line store macros stand flush with the north core edge in three face-to-face pairs, one pair for each stored line. In each pair the left macro (even words) is mirrored (MY) and the right macro (odd words) is not (R0), so that both pin edges face a 12 um pin channel between them. The channels hold the SRAM address and data registers and the hold buffers that the SRAM pins need. The macros of one pair are found by name in the order of ``u_line_store.g_pair[P].g_bank[B]``.

The two gaps between the pairs (5.766 um) face only the back edges of the macros, which have no pins. They are covered by hard placement blockages, and their rows are removed. Rows are cut 1 um away from every macro edge, and every row segment, the pin channels included, has a tap at each end.

The filters, the aligner and the output registers fill the logic band of about 75.8 um below the macros.

=============================================================================  ======  =============================================
Pins                                                                           Edge    Place
=============================================================================  ======  =============================================
``pix_in_*``                                                                   north   over the three pin channels, 11 in each
``scan_en``, ``scan_in``                                                       south   west end
``rst_n``, ``slice_index``, ``orbit_*``, ``frame_width``, ``frame_height``     south   west half
``clk``                                                                        south   middle of the edge
``pix_out_*``, ``frame_error``                                                 south   east half
``scan_out``                                                                   south   east end
=============================================================================  ======  =============================================

North and south pins are on M3, and east and west pins on M4. The power grid uses neither layer, so no pin can touch a strap.

Stress
------

The eight wear banks form four face-to-face pairs, one pair for each lane, across the west 90.88 um. Lanes 0 and 1 are flush with the south core edge and lanes 2 and 3 with the north core edge, lane 0 and lane 2 to the west. Lane k owns banks 2k (left, MY) and 2k + 1 (right, R0), found by name in the order of ``g_lane[K].u_bank.g_bank[B]``. The lanes, the block sums, the merge engine and the AXI4 registers are left to the timing-driven placer, in the band of about 75.8 um between the macro rows and in the east strip of 49.68 um.

==============================================================================  ======  ==================================================
Pins                                                                            Edge    Place
==============================================================================  ======  ==================================================
``lane0_*``, ``lane2_*``                                                        south   mouth of the west pin channel, below their banks
``lane1_*``, ``clk``, ``lane3_*``                                               south   mouth of the east pin channel, clock in its middle
set, configuration port, status, ``rst_n``, scan                                south   below the AXI4 strip
``axi_*``                                                                       east    AW, W, B, AR and R channels from the south
==============================================================================  ======  ==================================================

The middle of the stress partition's south edge lies under a bank, so the clock pin is placed at the middle of the east pin channel's mouth, about 2.1 um west of the middle.

Top
---

The partitions are placed from west to east with x on multiples of 0.144 um and y on multiples of 0.048 um, so that their M3, M4 and M5 pins lie on the top's tracks. ``flow/floorplan_pso_top.tcl`` derives the outline from the settings and the partitions' dies. The first slice stands at x = 42.048 um, the west region's 40 um plus the 2 um gap rounded up to the grid, and each next partition one die and 2 um further east, rounded up again (192.240, 342.432, 492.624 and 642.816 um for stress). Stress ends at 783.594 um. The 6 um east strip is rounded up to whole sites, which gives 14,621 core sites and a die 789.750 um wide. The partitions stand at y = 12.240 um, the 12 um channel above the margin row rounded down to the grid. Their 160.380 um and the 3 um north strip above them are rounded up to whole rows, which gives 650 rows and a die 176.040 um tall. The die is 139,028 um2, a ratio of 4.486:1.

=====================  ===========  ================================================================================
Area                   Width (um)   Contents
=====================  ===========  ================================================================================
west region            40.0         the top's own logic: reset, ring node, write FIFO, message, register file, sequencer, coefficient generator, the configuration port's first stage
partition gaps         2.124        routing only, no rows
south channel          11.97        broadcast set, configuration port, wear tap pipelines, scan, the clock trunks and spine, the output port buffers
north strip            3.15         input port buffers
east strip             6.048        AXI4 port buffers, the flag that holds the AXI4 valids low in reset and its synchronizer
=====================  ===========  ================================================================================

The west region (``top_logic``) is an inclusive placement region. Its members are the registers of the top's own units, chosen by RTL instance (``west_region_units``: ``u_reset``, ``u_ring_node``, ``u_write_fifo``, ``u_message``, ``u_regfile``, ``u_sequencer`` and ``u_coef_gen``), the single registers in ``west_region_registers`` (``core_reset_copy`` and the configuration port's first stage ``u_config.cfg_*``), and the logic that feeds them, traced back to the next register, clock gate or partition. In the first full pass (run 5) the region was filled from name patterns, which missed the registers that synthesis names after a unit's output nets and then ``core_reset_copy``, placed in the channel with -163.7 ps of setup into the register file's clock gate enables. The configuration port's last stage and the first stage of its read data stand in a region of the channel below stress's configuration pins (``stress_port``), since stress spends over 230 ps inside from those pins. The broadcast's last stage for stress's set inputs stands in regions at the middle of the partition pins that its registers drive (``centre_region_registers``): ``flow/floorplan_pso_top.tcl`` traces each register through buffers and inverters to the pins that it reaches, and registers that reach the same partitions share a 40 um region at the mean of their pins' middles, x = 404 to 444 um for the frame width, height and load, which reach all five partitions, and x = 705 to 745 um for the tag and wear flags, which reach stress only. Left to the placer with the stages before it at the west end of the channel, that stage was about 640 um from stress's pins (runs/closure.rst, The broadcast's last stage at the middle of its loads). The rest of the broadcast pipeline, the configuration port's other stages and the wear tap pipelines are left free, so that the placer spreads their stages along the channel. A further region (``axi_valid``) east of stress holds the registers of ``east_strip_registers`` (``u_axi_valid_sync.*``). Cells that port buffering or repair puts inside a region join it before legalization.

The floorplan check holds both regions to the settings. Its ``west region`` item fails when a register of a listed unit or pattern lies outside ``top_logic``, or when a unit or pattern names no register, and its ``east strip`` item fails when a listed register lies west of the east edge of stress. Both items fail, naming the missing settings, where ``flow/pso_top.cfg.tcl`` lacks them, and both are skipped at the partitions.

The pixel ports stand straight above and below the slice pins that they feed, the AXI4 ports level with the stress pins across the east strip, and ``clk`` at the middle of the south edge. The ring ports, the resets and the scan ports are on the west edge.

Channel load
~~~~~~~~~~~~

The south channel carries every long east-west net, because M7 is vertical and the partitions use M1 to M6 underneath it. The table counts the nets that cross the channel at the east end of each section. The broadcast set is one bus of 104 nets (``orbit_load`` and 103 set bits). East of slice 3 only the 35 nets that stress reads remain.

======================  =====  ====  ======  ========  ======  =====  ====  =====  =====
Cut                     Set    cfg   Status  Wear tap  Errors  Reset  Scan  Clock  Total
======================  =====  ====  ======  ========  ======  =====  ====  =====  =====
west region to slice 0  104    46    37      0         4       1      18    1      211
slice 0 to slice 1      104    46    37      33        3       1      18    1      243
slice 1 to slice 2      104    46    37      66        2       1      18    1      275
slice 2 to slice 3      104    46    37      99        1       1      18    1      307
slice 3 to stress       35     46    37      132       0       1      10    1      262
======================  =====  ====  ======  ========  ======  =====  ====  =====  =====

The scan column counts ``scan_en``, the four slice chains, the four slice chain outputs returning to the west ports, the four inputs and four outputs of the stress chains, and chain 8. The pixel outputs cross the channel north to south, 33 nets below each slice.

The channel has 437 tracks on M4 and M6 (250 and 187), less about 26 M6 tracks under the channel's supply straps. The busiest cut, between slice 2 and slice 3, uses about 75% of them. The top's global route must show that this fits.

Power grid
----------

====================================  ===========  ==========  ==========  ===================================
Layer                                 Width (um)   Pitch (um)  Direction   Use
====================================  ===========  ==========  ==========  ===================================
M1, M2                                0.018        0.54        horizontal  rails along the rows
M5                                    0.12         5.4         vertical    straps, run on over the macros
M6                                    0.288        5.4         horizontal  straps, the partitions' supply pins
M7 (top only)                         0.544        10.8        vertical    straps over the whole die, the top's supply pins
====================================  ===========  ==========  ==========  ===================================

In a partition the M5 straps cross the macros and drop onto their M4 supply rails through a macro grid. The M6 straps are the partition's supply pins. At the top, the same rails and M5 and M6 straps serve the west region, the channels and the strips, and the M7 straps join each partition's M6 pins through a macro grid. Every connection between M6 and M7 uses a cut pitch of 0.078 um, because the default via arrays stand closer than the V6 spacing rule allows. Routing stops at M6 in the partitions and at M7 at the top, as the specification's limits require.

Clocks
------

============  ===============================  ======================  ==================================================================
Clock         Port                             Period                  Domain
============  ===============================  ======================  ==================================================================
``clk``       middle of the top's south edge   941 ps, 10 ns in shift  pixel path, stress, AXI4, sequencer, coefficient generator
``ring_clk``  west edge                        5 ns, 10 ns in shift    ring node and the ring side of the crossings, in the west region
============  ===============================  ======================  ==================================================================

The clock tree stage (``flow/cts.tcl``) builds each level's tree with low-Vt buffers from a BUFx12f placed at the clock pin, so that the pin drives only a short wire. The SRAMs' clock pins are left off the net while the tree is built and then get a leaf buffer each, fed from the same net as the nearest leaf buffer of the registers. In the partitions clock wires over 45 um are split (the top keeps the builder's wires, since splitting them widened its latency spread from 183 to 302 ps), and drivers of clock nets over 45 ps at SS on estimated wires are upsized, because routed clock nets read up to 1.7 times their placed estimate against the 80 ps limit.

At the top the registers in the channel, east of a line 1 um east of the west region, get a tree of their own before the main tree is built (``flow/cts_split.tcl``): a spine of BUFx12f every 60 um from the clock pin each way along the channel, and clusters of at most 16 registers within 30 um on BUFx8 leaves. The tree builder's own tree for them had leaf nets up to 200 um long, and over the whole strip it spread the west region's registers over 213 ps. The tree stage delays each spine segment's leaves to the latest segment, then the spine's root until its registers' mean latency meets the west region's. The partitions' clock pins are also left off the net. The main tree is built for the west region's registers, and each partition is fed from the clock pin's buffer through a trunk of BUFx12f, one every 60 um on the line to its pin in the south channel. Delay buffers are then added to the registers' tree or to a trunk until each pin's arrival plus that partition's own insertion delay equals the mean latency of the top's registers at SS, so that the tree is balanced to the partitions' registers rather than to their pins. The insertion delays are the mean register latencies that the partitions' own sign-off runs report (``block_insertion_ps`` in ``flow/pso_top.cfg.tcl``). Before the tree every stage times with ideal clocks, and clock wires are estimated on M5.

Those estimates read the west region's tree short, because its latency is mostly wire, while the spine's and the trunks' is mostly cells. On the global routes of run 6's trial the west tree read 515 ps at SS and the spine 457 to 483 ps, where the clock tree stage had them within 2.6 ps. A session before the global routing stage (``flow/route_balance.tcl``) therefore routes once, delays the earlier of the two register trees by whole delay buffers until their means meet, and then adds delay buffers on each partition's trunk until its registers meet the top's mean again. The ECO repeats the partitions' step on extracted wires. Clock nets get names of their own where they are made (``<buffer>_net``), since a net named like an instance reads as that instance's pin in SPEF and loses its parasitics.

The two clocks are unrelated. Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core period, with no hold check, as the timing exceptions page lists. The synchronizers lie in the top's west region with the units that they belong to.

Each partition has four scan chains and the top two of its own, chain 8 on ``clk`` and chain 9 on ``ring_clk``. The chains are stitched after global placement. Each clock's scan flops are split by height into bands of equal count, one chain for each band, and ordered in a serpentine within it. At the top, whose chains run along the whole strip and back to the west edge, each chain takes the lower half of every column out and the upper half back (``scan_split_columns``), so that its turn lies within the far column. A synchronizer's first stage never ends a chain.

Partition port budgets
----------------------

The partitions' budgets follow from the top's structure. Pixels reach a slice from the top's ports through buffers only, so the slice gets the port budget of 380 ps plus about 70 ps for the buffers. The set, the configuration port and the lanes come from registers in the top's channel, which need about 300 ps for their clock-to-output time and the wire. Outputs that go to the west region may use 600 ps of the next cycle, because their wire is up to 600 um long. The AXI4 port of stress goes straight to the top's east ports, so its outputs get the top's 500 ps plus 40 ps for the port buffers. Its inputs get 560 ps: the 40 ps of the port buffers, and 20 ps for the on-chip variation of the top's clock path to stress, which stress's own timing does not see (the release run's flat timing left 2 ps on `axi_awready` where stress had 3.2 ps at 540 ps, once the top's hold buffers were taken off).

=================================================================================  ==========  =========
Ports (functional mode)                                                            Input (ps)  Output (ps)
=================================================================================  ==========  =========
slice ``pix_in_*``, ``pix_out_*``                                                  450         450
slice set, ``rst_n``, ``slice_index``, scan inputs                                 300
slice ``frame_error``, ``scan_out``                                                            600
stress lanes, set, configuration port, ``rst_n``, scan inputs                      300
stress ``cfg_rdata``, ``status_*``, ``scan_out``                                               600
stress ``axi_*``                                                                   560         540
=================================================================================  ==========  =========

Every minimum delay is 0, except on stress's AXI4 inputs: -47 ps, the clock balance budget, since the top may run stress's clock up to 47 ps behind its own mean. Stress then pads the short branches of these inputs itself, and the top need not delay a whole AXI4 input net, whose long branches (from the ready inputs) have no time to spare. The three ready inputs get -35 ps: they reach the AXI4 queues' pointers both through a few gates and through their long paths, which share the gates next to the registers, and at -47 ps stress's hold repair stopped at -6.4 ps on the write queue's pointer with 15.7 ps of setup left on it (global routes of the second release run). Flat timing of run 7 put stress's registers 19.0 ps after the flat mean at FF, so -35 ps leaves 16 ps for the port buffer's spread and the clock's variation. In shift mode every port has 40% of the 10 ns period. A partition's timing views are written from its functional constraints without the port drivers and without the case analysis on ``scan_en``, so that they keep the scan arcs that the top's shift mode times. Each input's setup and hold arcs are tables over the input's transition, recomputed from the derated paths of the view's own session, and the top derates the views' clock-to-output arcs by 0.87 early and 1.07 late, which the view step checks against the partition's derated paths at every corner (integration notes, Hand-off views).
