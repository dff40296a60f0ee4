Closure runs
============

Run 6 rebuilds every level on the outlines fixed at RTL freeze (the architecture, Outline at RTL freeze) with the
final form of every stage: pso_slice at 2,738 sites x 592 rows, pso_stress at 2,603 x 592, and the top at
789.750 x 176.040 um. The partitions started from commit 386f1b8. Trials of the top ran in a copy of the flow
against the partitions' run-6 placed abstracts and their run-5 timing views, and each finding went into the flow
before the top's own run.

Top trials
----------

Trial 1 placed the top with setup at -750.1 ps (SS, ideal clocks). The path ran from
``u_axi_valid_sync.stage2`` in the east strip through twelve buffers to the west region and back:

.. code-block:: text

   u_axi_valid_sync.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)   62.12    62.12
   place11155/Y (BUFx6f_ASAP7_75t_SL)                              111.31   442.72
   _12793_/Y (OA21x2_ASAP7_75t_SL)                                  48.92   606.74
   axi_arvalid (out)                                                        1163.08
   slack (VIOLATED)                                                         -750.08

The flag's synchronizer and the core reset synchronizer have the same inputs, so synthesis had merged them, and
the core reset (``axi_valid_enable`` fed ``u_reset.core_pipe[0]``) came from the east strip. Synthesis now keeps
every reset synchronizer (``keep_registers``). The placed setup then read +1.2 ps.

At the clock tree stage the configuration port's last stage, which the placer had left mid-channel, missed stress's
pins by 39.7 ps: stress spends 237 to 246 ps inside from its configuration pins. A region at those pins for the last
stage and the first stage of the read data brought the clock tree stage from -39.7 ps (TNS -148.5 ps) to -8.6 ps
(TNS -13.7 ps).

After global routing the AXI4 inputs missed stress's registers by 48.5 ps. On the global routes the west tree read
515 ps at SS and the channel's spine 457 to 483 ps, where the clock tree stage's estimates had the two within
2.6 ps: the west tree's latency is mostly wire, which the estimates read short. A new session before global routing
(route_balance.tcl) now delays the earlier tree by whole buffers on the global routes and then balances each block
against the registers' mean:

.. code-block:: text

   route_balance: register trees' mean latency 516.9 ps (west) and 477.5 ps (east), 2 delay buffers
   route_balance: register trees' mean latency 516.9 ps (west) and 524.3 ps (east)
   route_clock_delay: u_slice2 clock 474.1 ps against the registers' 519.4 ps, 2 delay buffers added

The global route then read -27.2 ps (TNS -243.4 ps), from stress's status outputs into the register file at the
west end and from ``core_reset_copy`` to the channel's configuration registers, against -48.5 ps before. The trial's
detailed route was stopped to free memory for the partitions and is not a result.

Partitions
----------

The first run of pso_stress's detailed route was ended by the kernel's out-of-memory killer
(``Killed process 17225 (openroad.bin) ... anon-rss:15437660kB``) while two B0 development routes ran beside it.
The stress partition was then rebuilt from synthesis, because the stress assertions' change (below) altered its
netlist. Its ECO route was killed the same way once more (``Killed process 5998 ... anon-rss:15698516kB``), with the
slice's ECO route and another B0 route beside it, and ran again alone from the ECO's placed database. No more than
two detailed routes of 12 to 16 GB should run side by side on this machine.

pso_slice's sign-off failed only ``clocks``:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.050887 ns (at most 0.04705), in_data[3]$_DFF_P_/CLK at 0.2669, mean 0.216; 10 of 381 port registers over

The narrower and taller slice puts its input registers at the north edge further from the clock pin at the south
edge. The ECO now moves every register on a port path that is clocked more than 38 ps after the mean from its leaf
buffer's output to that buffer's input. On the routed slice that took 18 registers from up to +66 ps to +28 ps
before the new routing.

Partition results
-----------------

Both partitions routed with no overflow and no routing markers. The table gives each stage's own figures (SS setup,
FF hold); ECO and sign-off figures are on extracted wires.

==================================  ================  ================
Stage                               pso_slice         pso_stress
==================================  ================  ================
placement                           +38.9 ps          -1.4 ps
clock tree                          +12.5 / +13.6 ps  -2.8 / +8.3 ps
global route                        +1.9 / +15.0 ps   -0.8 / +14.3 ps
ECO, before (func)                  +27.6 / +7.9 ps   +10.4 / +6.8 ps
ECO, after the full route           +29.1 / +3.2 ps   +3.8 / +11.8 ps
sign-off                            +29.1 / +3.2 ps   +8.7 / +10.6 ps
sign-off result                     27 of 28, clocks  SIGNOFF PASS
utilization (own check)             52.90%            52.04%
die area                            23,747 um2        22,578 um2
clock slew (own check, worst)       86.7 ps, over     66.9 ps
clock skew at SS (own check)        96.3 ps           59.2 ps
IR drop (sign-off, VDD / VSS)       0.64% / 0.49%     0.91% / 0.65%
power at the workload (TT)          49.3 mW           56.7 mW
==================================  ================  ================

The slice's second sign-off, after the ECO had pulled its late input registers up one level, still failed
``clocks``, now on SRAM write-enable registers that the ECO does not count as port registers:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.059931 ns (at most 0.04705), u_line_store.g_pair[0].g_bank[0].u_sram.we$_SDFF_PN0_/CLK at 0.2762, mean 0.2163; 3 of 381 port registers over

A trial that also counts the pins of macros as ports found 73 registers over 38 ps on the routed slice. Running it
would have meant routing both partitions' ECOs again and starting the top an hour later, so it was left for the
next run, and the slice stays in signoff/pending. The slice's own clock slew check also fails, on the eight inputs
that the BUFx24 root of the aligner's gated tree (``u_aligner.predict_clk``) drives: 84.4 ps at SS and 86.7 ps at
FF. The ECO's clock sizing stops at BUFx24, so that root has to be split in two.

The top
-------

The top's run 6 started from commit bb2cb5b with both partitions' run-6 views. It placed with setup at 0.0 ps
(ideal clocks), and every register of the west region's seven units lay in ``top_logic`` (the floorplan check's new
item passed on the trial layout, 3,003 registers). The routing-stage balance added two delay buffers to the spine
and one or two to each trunk:

.. code-block:: text

   route_balance: register trees' mean latency 518.9 ps (west) and 475.5 ps (east), 2 delay buffers
   route_clock_delay: u_slice2 clock 474.2 ps against the registers' 520.1 ps, 2 delay buffers added

On extracted wires, though, the ECO read the top's registers at 479.5 ps and every block's registers 32 to 55 ps
later, which its balance cannot mend, since it only delays blocks that are early:

.. code-block:: text

   eco_clock_delay: u_slice0 clock 534.8 ps against the registers' 479.5 ps, 0 delay buffers added
   eco: after: setup worst slack -7.8 ps, tns -20.8 ps; hold worst slack 3.9 ps; 7 slew, 0 load violations

==============================  ===================  ===================
Figure                          run 5 (old outline)  run 6
==============================  ===================  ===================
die                             834.840 x 171.720    789.750 x 176.040
setup at SS (sign-off)          -163.7 ps            -6.6 ps, 4 endpoints
hold at FF (sign-off)           \-                   -14.9 ps, 5 endpoints
slew (sign-off electrical)      19 pins, 216.2 ps    7 pins, 168.8 ps
IR drop VDD / VSS               1.21% / 1.32%        0.71% / 0.58%
gate-level runs                 seed 3 fails         pass
clock slew (own, worst)         97.9 ps              70.6 ps
partitions from the top's mean  +77.5 ps             +40.8 ps
flat setup / hold               -163.7 / +0.2 ps     -38.9 / -14.5 ps
nets renamed at finish          211                  0
==============================  ===================  ===================

The remaining setup paths run from ``u_broadcast``'s last stage, one register that feeds all five partitions along
the strip, into stress's block-sum settings. The hold paths run from the AXI4 inputs (``axi_bvalid``,
``axi_rdata``, ``axi_wready``) into stress, whose registers sit 34.2 ps after the top's mean at FF. The slew pins are
the register file's clock gate test enables on ``scan_en`` (up to 168.8 ps) and one wear tap input (162.8 ps); the
ECO repairs them before its full route, and they read slower after it. The crossings check failed on two entries
that still named ``core_active`` and ``message_data`` after their nets. The netlist now names them
``u_reset.core_active`` and ``u_message.message_data``. With the entries mended, a run of crossings, gatesim and
ir alone on the same layout passes all three. The full run's ``gatesim`` and ``ir`` items had failed only because
signoff/pending still listed them, with nothing failing under the rows.

The project's own checks on the top: clock slew, clock balance, ratio (4.486:1), channels (widest 11.970 um),
SLVT (1.91%), the IR sum (VDD 1.62%, VSS 1.23%), scan shift through all ten chains, the scan port proof and the
four-state reset check pass; flat timing fails as the table shows.

Next for the top, each from a report line: give each partition a copy of the broadcast's last stage beside its pins,
as the reset already has; let the ECO's balance delay the top's own trees when the blocks read late; and move the
AXI4 inputs' hold into the partition's budget or repair it on the flat netlist. Flat hold inside stress reads 18 ps
worse than the top's ECO read it through stress's timing view.

B0
--

B0 raises hold uncertainty to 10 ps and cuts the data-net transition limit to 110 ps, by an ECO on each level's
routed A0 database (``eco/``). On run 6's slice it read, on our extraction before and after:

.. code-block:: text

   b0: func before: SS setup 29.1 ps, hold 19.9 ps; FF setup 187.0 ps, hold -1.8 ps; 370 slew and 0 load violations
   b0: func after ECO, extracted: SS setup 6.0 ps, hold 18.3 ps; FF setup 186.9 ps, hold 4.1 ps; 0 slew and 0 load violations

=====================================  ==================  ==================
Figure (pso_slice)                     A0 under B0 limits  B0
=====================================  ==================  ==================
hold at FF, func (10 ps uncertainty)   -1.8 ps             +4.1 ps (sign-off)
pins over 110 ps                       370                 0
setup at SS                            +29.1 ps            +6.0 ps (sign-off)
cells added / resized / moved          \-                  443 / 58 / 25 (0.09%)
hold-buffer area                       \-                  102.1 um2, 2.48%
SLVT share                             1.97%               1.92%
supply grid                            \-                  unchanged
=====================================  ==================  ==================

The first route session stopped on a pin without an access point (DRT-1231), and the second, with the nets around
it taken off, routed clean. The B0 slice's sign-off passed 28 checks, among them ``frozen`` (ports, logic, clock
tree, pins, pin order and outline unchanged from A0) and equivalence with the A0 netlist, and failed ``clocks`` on the
port skew that it keeps from A0. The own clock slew check fails on the same gated root as A0 (87.7 ps at SS).

Stress's B0 ECO stopped on DRT-1231 in its first two route sessions, and the third routed every data net again from
its guides. Repair had taken setup from -48.3 ps after the slew repair back to +9.8 ps on the A0 routes; the full
route lost it:

.. code-block:: text

   b0: func after slew repair: SS setup -34.8 ps, hold 28.1 ps; FF setup 159.4 ps, hold 6.8 ps; 2 slew and 0 load violations
   b0: func after ECO, extracted: SS setup -28.9 ps, hold 20.4 ps; FF setup 135.4 ps, hold 3.7 ps; 1 slew and 0 load violations

Its sign-off passed 27 checks and failed slack (setup -23.8 ps at SS on 41 endpoints from ``rst_n`` into the wear
tables, hold -1.0 ps at FF on 3) and electrical (one pin at 118.5 ps). A second round of repair on the routed B0
database, which the script does not have, is the next step. The top's B0 ECO repaired func and shift (1,846 cells
added, 239 resized) and was still routing when this was written, so neither its sign-off, the B0 hand-off views of
the top, nor release 1.0 exist.

Gate-level run from a random start
----------------------------------

Run 5's top failed sign-off's gate-level check from seed 3, in every test, at the first ``clk`` edge:

.. code-block:: text

   final/test=workload: fails from seed3: %Error: pso_stress_queue.sv:104: Assertion failed in pso_tb.dut.u_u_stress.u_merge.u_w_queue

A probe bound into a copy of that run printed the partition's reset and the queue's state at each edge:

.. code-block:: text

   probe t=0.001 rst_n=0 clk=0 stress rst_n=1
   probe ...u_w_queue.u_probe edge 1 t=0.471 ns rst_n=1 push=1 to_spare=1 from_spare=0 spare_count=7 out_valid=1
   probe ...u_w_queue.u_probe edge 2 t=1.413 ns rst_n=0 push=1 to_spare=1 from_spare=0 spare_count=8 out_valid=1

Verilator prints the edge at 0.471 ns as time 0. Stress's ``rst_n`` comes from ``stress_reset_copy``, a plain
register of the top that seed 3 starts at 1, while the top's reset synchronizers are cleared by the time-zero reset
event. At the first edge the assertion's ``disable iff (!rst_n)`` therefore did not hold it off, and the queue's
random state (a push with seven of seven spare entries in use) fired it. The stress queue's assertion and the two
bank assertions now also wait until a reset has reached the partition (``reset_seen``), and every check of the
bench stays. A copy of the run-5 netlists with this change passed all 44 runs of the final netlist (11 tests from
seeds 1 to 3 and from all ones).

Run 7
=====

Run 7 takes each of run 6's open items at its cause, in the ECO on the routed database, and adds a touch-up after
the ECO's route. The partitions started again at the ECO stage from their run-6 routed databases, and the top from
synthesis on the partitions' new views. Trials of the top's ECO ran in a copy of the flow on run 6's routed top.

Partitions
----------

Sign-off chooses its port registers by timing paths: the capture registers of every path from an input that is no
clock source, the reset included, and the launch registers of every path to an output. The ECO's own search had
started only at the data ports and missed the SRAM write-enable registers, which ``rst_n`` reaches through their
synchronous reset. A first attempt counted the SRAMs' pins as ports instead; it found 1,078 registers and pulled 82
of them, among them the write-data registers, and the route left the SRAM inputs short of hold:

.. code-block:: text

   eco: registers' mean latency 216.1 ps at SS, 1078 port registers, 82 later than 38 ps after it, 82 pulled up one level
   eco: after: setup worst slack 31.2 ps, tns 0.0 ps; hold worst slack -18.6 ps; 0 slew, 0 load violations

The ECO now finds the port registers as sign-off does (391 in the slice, 21 of them pulled). It also splits a
clock buffer that sits at the top of its size ladder and still misses the slew target: the BUFx24 root of the
aligner's gated tree drove sixteen BUFx12f over 32 by 35 um, and now two copies drive eight each from the centre of
their loads, with the clock gate ahead of them one size up.

The ECO's route left one SRAM address pin at -0.14 ps of hold at FF (sign-off, ``--only slack,clocks,electrical``).
A touch-up stage (``flow/eco_touch.tcl``) now reads the routed ECO's own extraction, repairs slew, setup and hold
that the route left, with the clock nets held, and routes only the nets that it changed:

.. code-block:: text

   eco_touch: func before: setup 29.6 ps, hold -0.1 ps
   eco_touch: func 4 cells added, 0 resized, 8 nets to route again
   eco_touch_route: attempt 1 routed

On stress the touch-up found nothing to mend, and the database stayed as the ECO left it.

The ECO sessions now read the constraints after the wires, as sign-off does. Before, the port budgets counted from
the register nearest the mean clock arrival as the timer saw it without wires, which at the top's FF corner was
18.8 ps from the mean with wires (``g_wear_tap[3].u_wear_tap.lane_data[19]`` at 301.6 ps, where sign-off chose
``u_config.return_stage[57]`` at 282.7 ps). That is why the top's ECO read +3.9 ps of hold on ``axi_bvalid`` into
stress where sign-off read -14.9 ps.

The top
-------

Two trials ran the top's new ECO on run 6's routed top in a copy of the flow. The first repaired slew with a 15%
margin, and the route left setup at -1269.0 ps: repair had put buffers over the partitions, which legalization moved
into the channels, so that one net grew to 95 fF and 786 ps. The ECO now repairs slew with the usual 5% margin and
then upsizes the drivers of pins within 15% of the limit in place, and a driver at its largest size gets its net
split (a buffer) or a repeater (any other cell). The second trial ended at setup +1.9 ps and hold +6.2 ps, with 15
pins over 160 ps after the full route; its touch-up cleared 7 of them, and the rest sat behind a BUFx24 with 41 loads
and an AO21x2 with one load 55 um away, which led to the split.

The top's run 7 started from synthesis on the partitions' run-7 views. The ECO pulled 16 of ``u_broadcast``'s
last-stage registers up one level of their tree, since their paths into the partitions were short of the 40 ps
that the ECO now keeps on paths into a block (flat timing had read them 32 ps worse than stress's timing view):

.. code-block:: text

   eco: launch register u_broadcast.orbit_height[2]$_SDFF_PN0_ short by 19.9 ps pulled up from clock_split_leaf_23, its inputs have 510.1 ps
   eco: 19 registers launch paths short of 20 ps (40 ps into blocks), 16 pulled up one level
   eco: after: setup worst slack -13.7 ps, tns -25.2 ps; hold worst slack 7.8 ps; 0 slew, 0 load violations
   eco_touch: func before: setup -13.7 ps, hold 7.8 ps
   eco_touch: func 0 cells added, 3 resized, 6 nets to route again

Sign-off of that layout passed 28 checks (electrical, clocks, IR, crossings, gate-level runs and DRC among them) and
failed slack on one path in shift mode:

.. code-block:: text

   fail hold/shift/FF: -0.023199 ns (at least 0), scan_in[8] to u_regfile.shadow_hkernel[115]$_SDFF_PN0_/SI; 1 of 9631 endpoints miss, by 0.0232 ns in all

The flow's timer found no path there at all. The kit's clock gates carry the arc condition ``(ENA) + (!ENA * SE)``,
under which OpenSTA passes no clock edge where case analysis holds SE at 1, so in shift mode every register behind a
clock gate went untimed in the flow, and the mean clock arrival, with it the port budgets' reference register,
moved too. Sign-off reads the library without that condition. The flow now reads a copy without it (``build/kit``,
written by ``flow/kit.tcl``), and the same path then read -23.2 ps against sign-off's own reference register. A
second touch-up mended it:

.. code-block:: text

   eco_touch: shift before: setup 91.4 ps, hold -24.4 ps
   eco_touch: shift 2 cells added, 0 resized, 4 nets to route again

The partitions' run-7 layouts were built before this change, with their shift-mode hold read without the gated
registers, and both pass sign-off's shift mode as they stand.

Sign-off of the second touch-up's layout passed all 29 checks at the top (SIGNOFF PASS):

.. code-block:: text

   SIGNOFF PASS pso_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.003286 hold_slack_ns=0.002227 timed_endpoints=20100 exceptions=30 excepted_endpoints=1650

Results
-------

========================================  ==================  ==================  ==================
Figure (sign-off unless marked)           pso_slice           pso_stress          pso_top
========================================  ==================  ==================  ==================
verdict                                   SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
setup at SS                               +29.7 ps            +7.4 ps             +3.3 ps
hold, worst mode and corner               +3.1 ps             +11.7 ps            +2.2 ps
port skew at SS (47.05 ps)                27.9 ps             21.4 ps             within
clock slew (own, worst pin)               65.4 ps             66.9 ps             92.8 ps, over
IR drop VDD / VSS                         0.63% / 0.49%       0.91% / 0.65%       0.71% / 0.58%
flat setup / hold (own)                   \-                  \-                  -32.0 / -4.3 ps
========================================  ==================  ==================  ==================

B0 of the slice, on run 7's A0 slice, passed sign-off (29 checks), with setup +2.7 ps at SS, hold +8.1 ps at FF
under the 10 ps uncertainty and no data pin over 110 ps. It added 447 cells and resized 45, moved 24 placed cells
(0.08%), and its hold buffers hold 2.51% of the cell area; the own B0 checks (moved cells, hold buffers, SLVT,
supply grid, clock slew at 65.4 ps) pass.

Stress's B0 ECO repaired setup to +12.1 ps on A0's wires against its new 40 ps margin, and lost it in routing. The
first route was stopped by the machine's memory limit (15.8 GB, with three other routes running); run again, it
stopped twice on pins without an access point (DRT-1231) and routed in its third session, with only the nets around
the stopping pins taken off each time:

.. code-block:: text

   b0: func after repair, with A0 parasitics on unchanged nets: SS setup 12.1 ps, hold 33.9 ps; FF setup 173.5 ps, hold 8.1 ps; 2 slew and 0 load violations
   b0: func after ECO, extracted: SS setup -15.5 ps, hold 18.4 ps; FF setup 147.2 ps, hold -0.5 ps; 0 slew and 0 load violations

Its sign-off passed 28 checks and left slack open (SIGNOFF OPEN): setup -15.6 ps at SS on 20 endpoints, from
``rst_n`` into the wear tables (``u_pwl.table_entries``) as in run 6, and hold -0.5 ps at FF on two. Electrical now
passes (run 6: one pin at 118.5 ps). It added 469 cells, resized 117 and moved 13 (0.03%), with hold buffers at
2.42% of the cell area; its own B0 checks for moved cells, hold buffers, SLVT and the supply grid pass. The reset's
buffer tree into the tables is rebuilt by every slew repair and read slower once routed, so a touch-up on the routed
B0 database, as A0 has, is the next step.

The top's B0 ECO started on run 7's top with both partitions' B0 views. Repair left setup at -7.5 ps at SS and 29
pins over 110 ps on A0's wires (1,659 cells added, 166 resized); its first route session stopped on a pin without
an access point after 45 minutes, and the second was running when this was written:

.. code-block:: text

   b0: func after repair, with A0 parasitics on unchanged nets: SS setup -7.5 ps, hold 30.7 ps; FF setup 165.6 ps, hold 4.5 ps; 29 slew and 0 load violations
   b0_route: attempt 1 stopped on 1 pins without an access point; 92 nets around them taken off for the next attempt

Not run on these layouts: the B0 sign-off of the top, its own B0 checks and flat B0 timing, and the hand-off views. The partitions' layouts predate the library copy without the clock gates' condition, and none of
the three has the ECO's eight clock sizing rounds.

B0 touch-up
-----------

Stress's B0 lost setup and hold in routing because repair saw its new nets on estimated wires only. A touch-up now
follows the B0 route, as it follows A0's: it extracts the routed B0 database, repairs in func and then in shift on
those wires with the clock nets held (setup margin 5 ps, hold margin 5 ps), legalizes only the new and resized cells
and routes only the changed nets (eco/b0_touch.tcl, eco/b0_touch_route.tcl). It was run on run 7's routed B0 of
stress (commit 8881033):

.. code-block:: text

   b0_touch: func before: SS setup -15.5 ps, hold 18.4 ps; FF setup 147.2 ps, hold -0.5 ps; 0 slew and 0 load violations
   b0_touch: func after repair, with the routed parasitics on unchanged nets: SS setup 9.0 ps, hold 32.7 ps; FF setup 150.8 ps, hold 7.7 ps; 0 slew and 0 load violations
   b0_touch: func 3 cells added, 5 resized, 19 nets to route again
   b0_touch: shift nothing to mend
   b0_touch_route: attempt 1 routed
   b0: func after ECO, extracted: SS setup 7.4 ps, hold 32.9 ps; FF setup 149.5 ps, hold 7.7 ps; 0 slew and 0 load violations

The route of 19 nets took 30 minutes and 15.9 GB, since the router prepares pin access for the whole block. Sign-off
of the result passed (SIGNOFF PASS, 29 checks), with setup +7.6 ps at SS and hold +8.1 ps, and so did the own B0
checks:

=====================================  ==================  ==================
Figure (pso_stress B0)                 before the touch-up after the touch-up
=====================================  ==================  ==================
sign-off verdict                       SIGNOFF OPEN        SIGNOFF PASS
setup at SS                            -15.6 ps            +7.6 ps
hold, worst mode and corner            -0.5 ps             +8.1 ps
cells added / resized                  469 / 117           472 / 118
cells moved (3% allowed)               13 (0.03%)          13 (0.03%)
hold buffers (10% allowed)             2.42%               2.42%
SLVT share                             3.47%               3.45%
clock slew, worst pin                  not run             66.9 ps
=====================================  ==================  ==================

The top's B0 ECO was started again on run 7's top with these views. Its repair matched run 7's (setup -7.4 ps and
29 pins over 110 ps on A0's wires, 1,659 cells added, 165 resized). Its first route was ended by the kernel's
out-of-memory killer beside the release run's two partition routes, and run again it stopped once on a pin without
an access point (``u_broadcast.set[257]$_SDFF_PN0_/D``, as in run 7) and routed in its second session. The
touch-up's extraction then read setup at -821.9 ps at SS:

.. code-block:: text

   b0_touch: func before: SS setup -821.9 ps, hold 24.8 ps; FF setup -225.6 ps, hold 6.4 ps; 111 slew and 2 load violations
   847.72 1703.34 v _17046_/Y (NOR2x2_ASAP7_75t_L)

Seven nets that repair_design had made carried 70.9 to 106.9 fF, against 27.5 fF for the largest net of A0. Each
ran from a repeater in the south channel to a load in the west region. Their global-route guides spanned
x 37.6 to 190.4 um and y 4.6 to 173.3 um, so the router had taken them east to the channel beside the first
slice, north round it and back west, for pins 28 um apart in each direction. repair_design places its repeaters
on the nets' Steiner trees, over the partitions, and the legalizer moves them into the nearest rows. The A0 ECO met
the same effect in a run-6 trial and upsizes drivers first for that reason (flow/eco_slew.tcl). The touch-up
repaired the result with 141 added and 784 resized cells, and that trial was ended.

The top's B0 repair now upsizes each driver over 99 ps one step in its own family and Vt, up to three rounds, before
repair_design (commit c73f377), and reports every changed net whose guides reach more than 50 um beyond its pins.
On run 7's top, at global route:

=====================================  ==================  ==================
Figure (pso_top B0 repair, func)       repeaters first     drivers first
=====================================  ==================  ==================
cells added                            1,659               539
cells resized                          165                 861
placed cells moved (3% allowed)        29 (0.13%)          231 (1.02%)
nets routed again                      3,117               2,507
pins over 110 ps on A0's wires         29                  10
setup at SS on A0's wires              -7.4 ps             -7.4 ps
hold at FF on A0's wires               +6.1 ps             +6.1 ps
changed nets, guides > 50 um beyond    not measured        11 (largest 68 um)
=====================================  ==================  ==================

Its route stopped on the same pin in its first session after 47 minutes and routed in its second. On the routed
extraction the detours were gone, and setup and slew were still open:

.. code-block:: text

   b0_touch: func before: SS setup -56.7 ps, hold 23.2 ps; FF setup 157.4 ps, hold 4.7 ps; 94 slew and 0 load violations
   b0_touch: func after repair, with the routed parasitics on unchanged nets: SS setup -45.8 ps, hold 23.2 ps; FF setup 163.3 ps, hold 5.2 ps; 4 slew and 0 load violations
   b0_touch: func 107 cells added, 42 resized, 253 nets to route again

The worst path runs from stress's ``status_write_error`` output across the die to the register file's
``status_word[7]``, 1,087 ps from stress's clock pin, through the A0 placement buffers and four buffers that B0 put
at the head of the net (85.6 ps together): three repeaters of repair_design and ``u_stress_repeater``. The driver
is the partition's pin, which cannot be upsized, so the driver upsizing split the net instead, and its split places
the repeater halfway between the driving instance's origin and the loads, which for a partition is its lower-left
corner and not its pin. The next step is to place such a repeater at the driving pin and to size the head of a
partition's output net as one buffer. The touch-up's route stopped on a pin without an access point in its first
session and was running again when this was written.

Flat timing and the partitions' views
-------------------------------------

Flat timing of run 7 reads setup -32.0 ps at SS from ``axi_wready`` into stress's write data, where the top's
sign-off, on the partitions' timing views, passes. The flat path's parts were compared with the view's arcs. A
session on stress's routed layout wrote its SS view twice, with the constraints' 5% derates and with them set to
1.0, and the two files were the same byte for byte, so OpenSTA's model writer leaves the derates out. The same
session timed ``axi_wready`` into ``axi_wdata[89]`` with stress's own budget at +17.0 ps derated and +52.4 ps plain.

Each input's setup and hold arc was then recomputed from the derated paths of that session (the data path from the
pin, less the capture clock's latency, plus the register's check) by runs/trials/view_derate.tcl, which took 89 s:

=====================================  ==========  ==========
Arcs of stress's SS view               setup       hold
=====================================  ==========  ==========
arcs recomputed                        708         708
mean increase over the written view    17.6 ps     17.3 ps
``axi_wready`` (fall), written view    94.5 ps     128.8 ps
``axi_wready`` (fall), derated         118.6 ps    144.6 ps
=====================================  ==========  ==========

The largest increases are 82.2 ps on ``scan_en``'s shift-path arcs and 32.8 ps on ``cfg_addr``. Against the flat
path, the derated arc for ``axi_wready`` (118.6 ps) agrees with the flat figure of 116.8 ps, within the input slew
that the view leaves out. The register's clock in flat timing arrives at 504.0 ps at SS and the flat reference at
505.5 ps (the mean of all 29,079 registers, the top's own 3,954 at 496.1 ps), so the reference accounts for little.

The AXI4 inputs into stress leave no window at the top's budget of 0 to 500 ps. Stress's registers arrive 14.1 ps
after the flat mean at SS (519.6 against 505.5 ps) and 19.0 ps after it at FF (337.9 against 318.9 ps), while
stress's own constraints count its input budgets from its own mean, so at FF every AXI4 input reaches stress up to
19 ps earlier than stress's hold analysis allowed for, and the top pads it. ``axi_wready`` runs 66 ps at the top,
47 ps of it in two hold buffers, and 293 ps inside stress. Flat hold at FF still fails by -4.3 ps on
``axi_awready`` and by up to -2.2 ps on ``axi_rdata`` into the read capture registers, since the top padded them
against hold arcs without derates. Views with derated arcs would move this miss from flat timing into the top's sign-off,
and the top cannot mend it alone. Stress's AXI4 input budgets (its SDC gives 540 ps late and 0 ps early) must be
set from flat timing, with the early budget below zero by stress's offset at FF, so that stress pads its own short
paths from these pins and the top needs no hold buffers on them, and the views must carry derated arcs. Both need a rebuild of stress and of the top, which the release run of this session
had already started without, so flat timing stays open in it.

AXI4 budgets and derated views
------------------------------

The release run's flat setup miss (-43.8 ps at SS, ``axi_awready`` into ``u_stress/axi_awaddr[17]``) was read
apart from the flat report of the project's own check. At the top the path ran through two hold buffers
(``hold14681`` and ``hold14267``, 45.9 ps) and the port buffer (23.1 ps) before stress's pin; inside stress it was
the same path that stress's own sign-off timed at +3.2 ps with its 540 ps budget. Without the two hold buffers the
flat path would have kept about +2 ps. The top had put them there because stress's hold analysis counted AXI4
inputs from 0 ps after its own mean clock, while the top runs stress's clock after its own mean (release run: +29.6
ps at FF, +35.8 ps at SS, own clock tree check), and a hold buffer at the top delays the whole input net, long
branches and all.

Two changes follow, both of which rebuild stress and the top:

- The partitions' timing views carry the derates on their input arcs (flow/view_derate.tcl, A0 and B0 views). The
  model writer leaves them out, so each setup and hold arc is recomputed from the derated paths of the view's own
  session. On the release run's layouts at SS the arcs grew by 17.7 ps (setup) and 17.6 ps (hold) on average in
  the slice (302 each) and by 17.6 ps and 17.3 ps in stress (708 each), and by about 10 ps at FF. With the derates
  set to 1.0 the recomputation gives the model writer's values (slice at SS: 604 values; the top's own view at
  SS: 1,292 values, which include its reset inputs' set_max_delay paths; none more than 0.001 ps apart).
- Stress's AXI4 inputs are held for arrival up to 47 ps before its mean (the clock balance budget), so that its own
  hold repair pads their short branches, and their late budget rises from 540 to 560 ps, since stress's own timing
  does not see the on-chip variation of the top's clock path to it (the 2 ps left above).

At -47 ps the hold repair did not close on the ready inputs. On stress's global routes of the second release run
it stopped at -6.4 ps on ``u_merge.u_w_queue.write_pointer[0]`` (a trial session, repair_timing -hold with 15 ps
margin, 140 passes):

.. code-block:: text

   min, FF:  axi_wready (-47.0) > input6593 BUFx4f 10.9 > _49043_ OR2x2 16.3 > _49058_ AO21x1 22.8 > _49065_ AOI21x1 9.8 > hold7894 12.2 > D     slack -6.3 ps
   max, SS:  axi_wready (560.0) > input6593 23.6 > _49043_ 32.2 > _49056_ NAND2x1 16.2 > hold8061 32.8 > hold7889 33.4 > _49057_ AOI21x1 34.2
             > _49064_ OAI21x1 29.8 > _49065_ AOI21x1 24.6 > hold7894 34.4 > D                                                             slack +15.7 ps

The short and the long path from ``axi_wready`` share the gates next to the register, and the long one already
carries 66 ps of hold buffers that other endpoints needed, so a further buffer at the register costs the setup
that is left. The three ready inputs now get -35 ps, the other AXI4 inputs keep -47 ps (commit ae4509d): run 7's
flat timing put stress's registers 19.0 ps after the flat mean at FF, which leaves 16 ps for the port buffer's
spread and the clock's variation. The second release run was stopped in stress's detailed route and stress was
built again with these budgets; its figures are in runs/release.rst.

The top's B0 on the first release run's A0
------------------------------------------

With free instance names (commit cd6cab3) the top's B0 ran through on the first release run's top A0, in a
scratch clone, with the partitions' B0 views of that run. Three trials, each on the same A0 database; the third
also banned weak buffers from slew and setup repair:

==========================================  ===================  ===================  ===================
Figure (SS setup unless named)              trial 1              trial 2              trial 3
==========================================  ===================  ===================  ===================
B0 settings at the top                      LVT and RVT only,    SLVT allowed,        as trial 2, no BUFx2
                                            setup margin 5 ps    setup margin 40 ps   or BUFx3 in slew and
                                                                                      setup repair
after repair, on A0's wires                 -17.6 ps             -2.4 ps              +3.0 ps
cells added, resized                        574, 856             574, 922             576, 940
after the route: setup, pins over 110 ps    -48.4 ps, 107        -35.1 ps, 75         -23.4 ps, 28
touch-up's repair (estimate)                -30.1 ps             -16.1 ps             -17.8 ps
after the touch-up's route, extracted       -78.1 ps, 17 pins    stopped (memory)     -29.5 ps, 4 pins
==========================================  ===================  ===================  ===================

Trial 1's sign-off (timing groups only) failed slack and electrical: setup -78.1 ps on ``u_broadcast``'s frame
width into stress, whose channel wire had three BUFx2 repeaters from the touch-up's slew repair (up to 58 ps on
16.7 fF; the SPEF of the touch-up's input had no such cells), and 17 pins over 110 ps up to 141.4 ps. Trial 2's
touch-up route was ended by the machine's out-of-memory killer while four other flows ran. The B0 repair at the
top took its new buffers from LVT because B0 kept SLVT out at every level; the top's A0 uses 2.42% SLVT against the
28% cap, so the top's B0 may now take SLVT. The worst path of trial 3's touch-up runs from ``u_stress``'s
``status_write_error`` through three head buffers (75 ps) to ``u_stress_repeater``, a repeater that the A0 ECO of
that top had placed at stress's origin rather than at its pin; the A0 ECO no longer splits a partition's nets
(commit cd6cab3), so a top built now has no such repeater. Trial 3's sign-off (timing groups only, SIGNOFF FAIL)
read setup -29.5 ps at SS on ``u_broadcast.orbit_height[8]`` into stress's ``frame_height[8]`` (5 endpoints, 68.9 ps
in all), -4.9 ps in shift mode on ``rst_n`` into ``stress_reset_copy``, hold +5.5 ps, and 4 pins over 110 ps, the
worst 112.2 ps on the scan enables of two of the register file's clock gates:

.. code-block:: text

   b0: func after repair, with A0 parasitics on unchanged nets: SS setup 3.0 ps, hold 23.2 ps; FF setup 183.3 ps, hold -7.9 ps; 11 slew and 0 load violations
   b0_touch: func before: SS setup -23.4 ps, hold 29.5 ps; FF setup 154.6 ps, hold 7.3 ps; 28 slew and 0 load violations
   b0_touch: func after repair, with the routed parasitics on unchanged nets: SS setup -17.8 ps, hold 29.5 ps; FF setup 163.9 ps, hold 7.3 ps; 0 slew and 0 load violations
   b0: func after ECO, extracted: SS setup -29.5 ps, hold 29.5 ps; FF setup 162.2 ps, hold 5.5 ps; 4 slew and 0 load violations

Each step closes part of the gap, and each route still takes 6 to 12 ps more than its repair estimated, on the
channel wires between the west region and the partitions. These trials ran on a top that the second release run
replaces, whose views carry derated arcs; the B0 of that top is the next figure.

Spreading the broadcast's stages (trial, not adopted)
-----------------------------------------------------

The second release run's top read its worst setup after the ECO on ``u_broadcast``'s last stage into stress's set
inputs, and all four broadcast stages lay at the west end of the channel (runs/release.rst, Second release run). A
trial script (runs/trials/place_stages.tcl) moved each last-stage register after global placement to the mean x
of the partition pins that it drives, and the stages before it to even steps back to the first register of its
chain. Two trials ran from the second release run's power grid database in a scratch clone, judged at placement,
clock tree and global routes against that run's own stages:

=====================================  ==================  ==================  ==================
Stage, setup at SS (tns)               second release run  trial 1             trial 2
=====================================  ==================  ==================  ==================
placement                              +0.4 ps             +0.5 ps             -155.4 ps (-3.18 ns)
clock tree                             -9.6 ps (-80.6 ps)  -15.4 ps (-93.0 ps) -208.6 ps (-8.89 ns)
global routes                          -67.6 ps (-311 ps)  -33.8 ps (-186 ps)  stopped
=====================================  ==================  ==================  ==================

In trial 1 the last stage did not move: the timing-driven placement had buffered its nets, so within three levels
of gates each last-stage register reached only slice 0's pin, and its mean stayed there (``orbit_width[7]`` at x =
103.3 um before and after); only the stages before it moved, by about 11 um each. Its better global-route figure
(-33.8 ps, still on ``u_broadcast`` into stress) therefore comes from a different placement of the same registers,
which puts the spread between two placements of this top at about 30 ps at global routes. Trial 2 traced through
buffers and inverters, moved the last stages (110 chains of up to 5 registers) and took the placement's 735 buffers
off their nets so that repair would buffer them from the new places; repair then built trees with unbuffered
spans (210.6 ps on one inverter of ``orbit_load``, 139.8 ps on one buffer) and used SLVT for 12.4% of the cells,
so it was stopped after the clock tree. The script stays a trial. The next attempt should keep the placement's
own buffering: lock the moved stages and let an incremental timing-driven placement buffer around them, or give
the last stage a placement region at the centre of its loads as the configuration port's stages have at stress.

The broadcast's last stage at the middle of its loads
-----------------------------------------------------

After the spreading trial, the second attempt at ``u_broadcast``'s paths into stress gives its last stage placement
regions in the channel at floorplan time, so that the timing-driven placement and its own buffering work from the
start around registers that already stand where their loads are. flow/floorplan_pso_top.tcl traces each register
that matches ``centre_region_registers`` (flow/pso_top.cfg.tcl) through buffers and inverters to the partition pins
that it drives, takes the middle of the lowest and highest pin x, and puts registers that drive the same partitions
into one region, 40 um wide and the channel's height, at the mean of their middles; a region that would overlap the
configuration port's region beside stress moves west of it. The pins lie far apart: the frame width, height and
load go to pins between x = 54 um (slice 0) and 750 um (stress), the coefficients and shifts to pins between 54 and
510 um (the slices), the tag and wear flags to stress's pins at 737 to 741 um. The second release run's placer had
put all of the last stage at x = 98 to 108 um, so that the wires to stress's set pins were about 640 um long: 513 ps
at SS in the touch-up's sign-off path, against stress's 300 ps set budget.

Both trials ran in a scratch clone on the second release run's partitions, from synthesis to global routes, judged
against that run's own stages:

=====================================  ==================  ==================  ==================
Stage, setup at SS (tns)               second release run  trial 1             trial 2
=====================================  ==================  ==================  ==================
registers in regions                   none                120 in 3 regions    35 in 2 regions
placement                              +0.4 ps             -0.7 ps (-2.7 ps)   +3.4 ps
clock tree                             -9.6 ps (-80.6 ps)  -21.4 ps (-880 ps)  -20.1 ps (-369 ps)
global routes                          -67.6 ps (-311 ps)  -589.4 ps (-3.84 ns) +1.3 ps (0)
hold at global routes (FF)             +5.5 ps             +4.1 ps             +5.5 ps
global router's extra iterations       3                   55                  4
=====================================  ==================  ==================  ==================

Trial 1 gave regions to all 120 registers of the last stage, so the 85 that drive only the slices stood at x = 282
to 322 um. Their chains from the west region and their nets back to slices 0 and 1 doubled the wires across the
channel's west half; the global router needed 55 extra iterations to clear its overflow, and sent stress's status
nets to the register file up the 2 um gaps between the slices and along the north strip (``status_write_error``
into ``u_regfile.status_word[7]``: -589.4 ps, with single wire segments of 120 to 149 ps). Trial 2 keeps regions
for the 35 registers that reach stress only: x = 404 to 444 um for the frame size and load, 705 to 745 um for the tag
and wear flags. Its global routes read +1.3 ps with no failing endpoint; the worst paths lie inside the
coefficient generator in the west region, and none of the broadcast's paths is among them. Its clock tree stage
reads -20.1 ps on ``core_reset_copy`` into the configuration port's registers beside stress (a synchronous reset
across the whole channel), which the global-route repair met. Trial 2 is adopted (commit c44ed21); the trial's
placement used 3,002 um2 of cells and taps against the run's 2,929 um2, and 350.5 mm of global wire against 339.4 mm.

The channel's mouth on the third release run's top
--------------------------------------------------

The third release run (a clean ``make signoff`` of commit 2e23555, with the broadcast's regions of commit c44ed21
pulled in before its top started) built stress with a placement that differs from the second release run's: the
same global placement, a different legalized placement (``6_place.odb``), so that stress's views and with them the
top's timing-driven placement differ. That top's global routes read -654.6 ps at SS (tns -7.71 ns) with 47 extra
iterations of the router, on ``u_config.return_stage`` into ``u_message.fetch_data``. Counting, for each net, the
guides that cross a vertical line in the south channel (each 20 um along the die) shows where the wires went:

=============================  ========  ==============  =========  ================
Nets crossing x = 40 um        run 2     regions, run 2  run 3      run 3, M4/M6 0.1
=============================  ========  ==============  =========  ================
M2                             85        79              75         74
M4                             172       185             186        203
M6                             98        120             125        133
north strip, x = 40 to 180 um  0 to 3    0 to 3          26 to 29   0 to 3
extra iterations               3         4               47         4
setup at global routes         -67.6 ps  +1.3 ps         -654.6 ps  -46.1 ps
=============================  ========  ==============  =========  ================

(counted by runs/trials/channel_crossings.tcl; run 2: the second release run's top; regions, run 2: the broadcast's regions on run 2's partitions; run 3: the
third release run's top; the last column routes run 3's clock tree database again with 0.1 in place of 0.2 on M4
and M6.) Every east-west wire of the top runs in the 12 um channel or the 3 um north strip, since the partitions
take M2 to M6 and M7 runs north-south. At the channel's mouth beside the west region M4 carried 185 of about 204
tracks; in run 3 the router moved 27 nets out of it, from the west region along the north strip and down the 2 um
gaps between the slices, and those nets lost up to 650 ps. The channel's cells fill at most 30% of its area, so
its horizontal layers carry long wires rather than pin access: the top now keeps 10% of M4 and M6 (commit 72868ea),
and with that the same database routed with 4 extra iterations and no net in the north strip. The remaining -46.1
ps lies on ``core_reset_copy``'s synchronous reset into the configuration port's registers beside stress, about
720 um across the channel, and on paths inside the coefficient generator, with 278 endpoints before the global
route's repair. A region adjustment for the channel alone (``set_global_routing_region_adjustment``) was tried
first: the router reported capacities below zero on M4 and M6 (a reduction of -11,023%), so it was not used.

On the second release run's partitions, the ECO of the regions' trial (before: setup -19.4 ps, tns -23.6 ps, where
run 2 had -70.4 ps and -508.4 ps) inserted 462 hold buffers, and its incremental global routing had written
nothing for 25 minutes when it was stopped.
