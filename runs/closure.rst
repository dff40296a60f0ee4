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
netlist.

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
