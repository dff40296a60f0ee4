Aomori-PSO integration notes
============================

Aomori-PSO resamples the four column stripes of an 8K frame along the panel orbit and adds the wear of each subpixel into a map in DRAM. It is placed as a strip of 789.750 x 176.040 um (4.49:1, die origin at its south-west corner, orientation R0) between the picture-quality engine and the panel transmitter, with each stripe's input pins above its slice and its output pins below. It runs at 1.0625 GHz (941 ps) and carries four pixels per cycle. Ports and registers are defined in the interface description, and their behaviour in the specification.

Ports and budgets
-----------------

The timing of `pso_top` assumes the budgets below. Each input is taken as driven by `BUFx4_ASAP7_75t_R`, and each output as loaded with 5 fF.

=============  ============================  ==========================  ==========  ============================
Interface      Ports                         Edge                        Clock       Delay at the port
=============  ============================  ==========================  ==========  ============================
Pixels in      `pix_in0_*` to `pix_in3_*`    north, above each slice     `clk`       input 0 to 380 ps
Pixels out     `pix_out0_*` to `pix_out3_*`  south, below each slice     `clk`       output 0 to 380 ps
AXI4 master    `axi_*`                       east                        `clk`       input and output 0 to 500 ps
Register ring  `ring_in_*`, `ring_out_*`     west                        `ring_clk`  input and output 0 to 2.5 ns
Core clock     `clk`                         south, middle of the strip  \-          \-
Other ports    `ring_clk`, resets, `scan_*`  west                        both        0 to 40% of the period
=============  ============================  ==========================  ==========  ============================

Clocks
------

==========  ==========  ==========  ====================================
Clock       Functional  Scan shift  Domain
==========  ==========  ==========  ====================================
`clk`       941 ps      10 ns       pixel path, stress, AXI4, orbit
`ring_clk`  5 ns        10 ns       register ring, asynchronous to `clk`
==========  ==========  ==========  ====================================

Both clocks must run while either reset is asserted, because the minimum reset lengths count edges of both. The clock latency to the registers of each level is part of its Liberty model.

Resets
------

`rst_n` and `ring_rst_n` are active low and can be asserted asynchronously at any time and in either order. The block releases each through a synchronizer in its domain, and a link reset formed from both clears the crossings whenever either is asserted, so you need no sequence between them.

============  ============================  ======================================================================================================================================
Reset         Minimum low time              First access after the rising edge
============  ============================  ======================================================================================================================================
`rst_n`       10 ns (2 `ring_clk` periods)  a pixel or `sof` on the 8th `clk` edge, and ring requests to core-held registers from 3 `ring_clk` edges after the core has left reset
`ring_rst_n`  25 ns (5 `ring_clk` periods)  a flit on the 4th `ring_clk` edge
============  ============================  ======================================================================================================================================

While the core is in reset, input pixels are ignored, the AXI4 master holds its valid outputs at 0 (for the whole time that `rst_n` is low, and then until the core has left reset), and the ring node returns requests to core-held registers unchanged. The valids are gated at the ports by a flag that `rst_n` clears asynchronously, so they fall with `rst_n` itself and need no `clk` edge. In a gate-level simulation of your chip from random register values, the rule holds from the first `clk` edge, because the random values are deposited after the time-zero reset event. A core reset returns the core-held registers to their reset values, so you must program them again afterwards. While the ring is in reset, the node drops the flits that it holds and sends nothing. A ring reset also loses any write that the FIFO has accepted but not yet executed.

Connect `rst_n` also to the AXI4 reset of the NoC port that the master is attached to. AXI4 requires one reset for both ends of an interface, and a core reset must abandon the outstanding transactions on both sides at once. The merge starts clean at the next frame.

Pixel streams
-------------

The upstream engine must present the four streams in lockstep, so that the four `pix_in<n>_valid` are equal in each cycle and `pix_in0_sof` marks the frame start for all of them. There is no backpressure in either direction, and the panel transmitter must take each output pixel as it comes.

An input line is W + 8 contiguous pixels (four guard columns, W active columns and four guard columns), and `valid` must stay 1 from its first pixel to its `eol`. The guard columns must carry the neighbouring stripe's real pixels. The left guard of stream 0 and the right guard of stream 3 are not used. Lines may follow each other with no gap.

Vertical blanking, from the `eol` of the last row of a frame to the next `sof`, must be at least max(4 (W + 8), 3 (W + 8) + 64) cycles. At the full width of 1,920 that is 7,712 cycles, or four line periods. The block flushes the last output rows of the frame in that time. A frame that starts before the flush has ended cuts the output of the previous frame short and sets that slice's sticky frame error in STATUS.

Output lines are W contiguous pixels. An output row leaves one to three input lines after its source row, depending on the vertical orbit offset.

AXI4 master
-----------

The wear merge uses ID 0 and INCR bursts of at most 16 beats of 16 bytes, which never cross a 4 KB boundary. At full width a finished block row needs 960 read beats and 960 write beats within one line period, which is about half of each channel at peak and 12.5% on average.

No block is lost when the data of every read burst starts within 1,700 `clk` cycles of its AR handshake and arrives on consecutive cycles, every write response returns within 2,000 cycles of its burst's last write beat, and `axi_awready` and `axi_wready` stay 1, at full width with no horizontal blanking. At a smaller width the same bound holds only while the line period (with horizontal blanking) exceeds the read latency by at least 228 cycles. You must size the interconnect and the DRAM queues for that bound. A slower answer does not stall the pixel path. Its blocks are lost, counted in LOST_COUNT and flagged as overrun in STRESS_STATUS, and they are written with strobes 0 unless their block row is dropped (specification, Wear merge). A response other than OKAY loses its blocks in the same way.

Each wear map takes H x 16 ceil(W / 8) bytes (16,588,800 bytes at 1,920 x 4,320) from a 16-byte aligned base.

Register ring
-------------

The node answers the window 0x4000 to 0x4FFF on your 200 MHz register ring, and a flit leaves it two `ring_clk` cycles after it enters. A request that the node executes returns with response 1. A request that it cannot execute now returns unchanged with response 0, and the sender must retry it. That happens when the write FIFO is full, while the core is in reset, and on the first read of a core-held register.

Each sender must keep at most one outstanding request to the block and send the next one only after the previous one has returned with response 1. Otherwise a refused write can execute after a later one, and a commit can overtake the writes that it should follow.

A read of a core-held register takes two passes. The first starts a fetch and returns unchanged, and a retry after the fetch has arrived returns the value. The node releases a fetched value when it is read, when any write is accepted, or 256 `ring_clk` cycles after it arrived, and a later read then starts a new fetch.

================  =====================  ============================================================================================
Addresses         Held in                Registers
================  =====================  ============================================================================================
0x4000 to 0x40FF  `pso_top`, `clk`       CONTROL, COMMIT, ORBIT_CONFIG, GEOMETRY, STATUS, STATUS_CLEAR, ORBIT_TABLE, HKERNEL, VKERNEL
0x4100 to 0x41FF  `pso_stress`, `clk`    PWL, MAP_A_BASE, MAP_B_BASE, STRESS_STATUS, LOST_COUNT, STRESS_CLEAR
0x4F00 to 0x4F01  `pso_top`, `ring_clk`  RING_ID, MIRROR
================  =====================  ============================================================================================

Other addresses in the window read 0 and ignore writes. MIRROR copies the status bits into the ring domain, so you can poll it in one pass.

Host duties
-----------

After a core reset, bring the block up in this order:

1. Clear both wear maps in DRAM (fold them first if they hold wear), and write MAP_A_BASE and MAP_B_BASE.
2. Write GEOMETRY, the PWL tables, ORBIT_CONFIG, ORBIT_TABLE and the kernels.
3. Write COMMIT. Before the first frame after reset the commit is applied at once, and the generator finishes the new set within 64 `clk` cycles. A frame that starts earlier uses the identity set.
4. Set CONTROL[0] to enable wear, and start video.

CONTROL and GEOMETRY are taken at each frame start. ORBIT_CONFIG, the orbit table and the kernels take effect only through a commit, at the first frame start after it, and the orbit then restarts at entry 0. COMMIT[0] reads 1 until the commit has been taken.

A wear-map counter holds 513 frames at full-scale drive, so you must swap the maps at least once in 512 frames:

1. Write CONTROL[1] to select the other map, and wait for its ring response. The set takes it at the next frame start.
2. Read STATUS[23:16], the tag of the last launched set, until it changes. A frame that started before your write executed still uses the old map, and the map reads idle until that frame's first pixel reaches stress.
3. Poll STRESS_STATUS[3] (map A) or STRESS_STATUS[4] (map B) until the swapped-out map reads idle. The merge of the last block rows of a frame runs into the next frame, so the map stays busy for a while after the frame start.
4. Read the map and fold it into your long-term wear record, then clear it to 0. An entry with bit 63 set has saturated and gives a lower bound only. The map must be folded and cleared before you select it again.

Read STATUS and STRESS_STATUS in steps 2 and 3, not MIRROR. Their reads are fetched behind your CONTROL write, while MIRROR can be 16 `ring_clk` cycles older than that write.

After each fold, read STATUS[3:0], STRESS_STATUS[2:0] and LOST_COUNT, and clear them through STATUS_CLEAR and STRESS_CLEAR.

Scan
----

Scan is mux-D (`SDFHx1_ASAP7_75t_R`) with ten chains at the top, and it shifts at 10 ns on both clocks.

======  ==================================================
Chain   Registers
======  ==================================================
0 to 3  chain k of slice 0 to slice 3, joined west to east
4 to 7  chains 0 to 3 of `pso_stress`
8       `pso_top` registers on `clk`
9       `pso_top` registers on `ring_clk`
======  ==================================================

`scan_en` is the shift enable and also drives the test enable of each clock gate. `scan_mode` bypasses the reset synchronizers, so that the tester controls the resets. Hold `scan_mode` at 1 for the whole test and `scan_en` at 1 while shifting, and tie both to 0 in functional operation. The scan ports are on the west edge. The chain lengths are known once the chains are stitched in the first full pass.

Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. `pso_top` adds M7 straps over the whole die and joins the partitions' M6 pins, and its supply pins are on M7. The static IR limit is 3% per rail, divided into 2.0% inside each partition and 1.0% in `pso_top`.

The supply pins of `pso_top` are its M7 straps over their whole length. They run north to south across the die, 0.544 um wide, with each VDD strap 1.088 um (centre to centre) from its VSS strap and each net on a 5.4 um pitch. The chip's grid must feed every strap along its whole length from M8, because the sign-off analysis applies the source over every strap and the top's 1.0% share rests on that feed. Each partition's current enters through the joins of these straps to its M6 pins. The first full pass, with straps on a 10.8 um pitch, read 1.21% and 1.32% at those joins, so the pitch was halved. The analysis of `pso_top` draws each partition's power, taken from the partition's sign-off run, at its supply pins. The SRAM powers below are assumed, so an IR figure that rests on them is an estimate.

=================  =====  =====  =====
Macro              Power  Count  Total
=================  =====  =====  =====
`fakeram_256x128`  3 mW   24     72 mW
`fakeram_256x64`   2 mW   8      16 mW
=================  =====  =====  =====

The logic power comes from the activity of the sustained workload and has not been measured yet.

Hand-off views
--------------

You receive each level (`pso_slice`, `pso_stress` and `pso_top`) in two revisions. A0 is the routed design at the base limits. B0 is an ECO on the routed A0 database of each level, with the hold uncertainty raised to 10 ps and the data-net transition cut to 110 ps, and it keeps the function, clock tree, macros, pins, grid and floorplan of A0. No view is committed to the repository. `make handoff` builds them for every level from a clean checkout into build/<level>/handoff/a0/ and build/<level>/handoff/b0/.

============  =======================================================  =========================================================
View          Files                                                    Contents
============  =======================================================  =========================================================
Layout        `<level>.gds`                                            the routed layout with fill
Abstract      `<level>.lef`                                            outline, pins and obstructions
Timing model  `<level>_SS.lib`, `<level>_TT.lib`, `<level>_FF.lib`     one corner per file, each written by a separate tool run
Netlist       `<level>.v`                                              the routed netlist with scan
Parasitics    `<level>_SS.spef`, `<level>_TT.spef`, `<level>_FF.spef`  extracted from the routed layout, one corner per file
Constraints   `<level>.func.sdc`, `<level>.shift.sdc`                  the constraints of each mode, with the B0 limits in b0/
ECO script    the ECO script and its patches                           b0/ only, as applied to the A0 database
============  =======================================================  =========================================================

`make handoff` builds each level to GDS, writes its abstract and one timing view per corner in a tool run of its own, applies the B0 ECO, and then copies both revisions' views with the names above. The kit has one set of extraction rules for every corner, so the three SPEF files of a revision hold the same extraction. Each constraint file sources the signoff command's own SDC procedures (`at_mean_arrival`, which sets a port budget against the mean latency of the registers) from the installation of that command, so you need it installed to read the constraints as they stand. Read the parasitics before the constraints: the port budgets count from the register nearest the mean clock arrival at the moment the constraints are read, and without wires that register was 18.8 ps from the mean at FF at the top in run 6, which hid a hold miss of 14.9 ps on the AXI4 inputs. Read the kit's sequential libraries without the clock gates' arc condition `(ENA) + (!ENA * SE)` (`flow/kit.tcl` writes such a copy): with it, OpenSTA passes no clock edge through a gate whose SE is held at 1, so in shift mode every register behind a clock gate goes untimed and the reference register moves. A B0 constraint file carries its A0 file's contents followed by the B0 changes (hold uncertainty 10 ps, data transition 110 ps, clock transition 80 ps).

B0 keeps A0's function, clock tree, macros, pins, power grid and floorplan. It adds and resizes cells only, so the two revisions' abstracts have the same outline, pins and obstructions, and a chip database can take B0's views in place of A0's without any change of placement or routing outside the block. The timing views differ by the added hold buffers and slew repair.

The timing models carry the partitions' on-chip variation on their inputs. OpenSTA's model writer leaves out the 5% early and late derates of the constraints, so the flow recomputes each input's setup and hold arc from the derated paths of the view's own session (data path from the pin, less the capture clock's latency, plus the register's own check) and writes it into the view (flow/view_derate.tcl, for A0 and B0). With the derates set to 1.0 the recomputation gives the model writer's own arcs (pso_slice's release-run layout at SS: 604 arcs, none more than 0.001 ps apart). On the release run's layouts the derated arcs were longer than the model writer's by 17.7 ps (setup) and 17.6 ps (hold) on average at SS in `pso_slice` and by 17.6 ps and 17.3 ps in `pso_stress`, and by about 10 ps at FF. Each setup and hold arc is a table over the input's transition (5 to 160 ps), since the arc at an ideal edge read `pso_slice`'s `orbit_hcoef[25]` setup 25 ps better at SS than the 75 ps edge that the top gives it (fourth release run; from commit e550114 on).

The clock-to-output arcs are the model writer's, at the nominal delay of the block's latest clock and output path; its earliest path is about 5% shorter. Derate them by 0.87 early and 1.07 late, as the top's constraints do for the partitions' views (`set_timing_derate -cell_delay` on the views' cells), in place of the 0.95 and 1.05 of the standard cells: the view step checks at every corner that these cover the derated paths of each partition and fails where they do not (on the fourth release run's partitions they needed 0.885 early and 1.050 late at worst). For `pso_top`'s own view the step reports the derates that its paths need, in its log, and does not judge them.

The timing views of both partitions, and the figures that rest on them at the top, use the SRAMs' typical-only Liberty views, which sign-off derates by 10%, so they are estimates.
