First placement of every level
==============================

Each level was taken through synthesis, scan swap, floorplan, power grid, global placement, port buffering, design repair and detailed placement (`make place LEVEL=...`) at full size with `H_TAPS` at 6. Timing is at SS with 5% derates, 28 ps setup uncertainty, ideal clocks and wires estimated from placement (`set_wire_rc`, clock wires on M5). No level has a clock tree or a global route yet, so there is no overflow or DRC figure.

Run A: repair of slew and load only
-----------------------------------

The placement stage ran `repair_design` but no timing repair.

=============  ===============  ==================  ============  ============  ==========  ===========  =====
Level          Synthesis cells  Placed cells, taps  Utilization   WNS at SS     TNS at SS   Hold at FF   SLVT
=============  ===============  ==================  ============  ============  ==========  ===========  =====
pso_slice      22,642           23,062 + 3,201      52.6% (53%)   +46.5 ps      0           -1.0 ps      2.0%
pso_stress     36,422           36,747 + 2,884      66.8% (52%)   -141.3 ps     -19.5 ns    -2.9 ps      2.9%
pso_top        13,467           18,744 + 3,535      87.8%         -235.9 ps     -9.7 ns     +24.1 ps     1.3%
=============  ===============  ==================  ============  ============  ==========  ===========  =====

The top's utilization counts the five partitions as macros. The top's synthesis count includes the five partition instances.

The slice met timing. Its first outline of 560 rows placed at 54.1%, over its 53% target, once `H_TAPS` was 6, so it was made 576 rows tall (the floorplan description, Outline).

Stress missed by 141 ps. Two earlier paths were fixed in the RTL on the way: the write beat's 21-bit add and saturation feeding the W queue (-87 ps, split into two stages) and the saturating 32-bit add of LOST_COUNT (-98 ps, counted in two halves). The worst path now runs from the merge's beat index through the overrun compare and the beat control into the outstanding-burst counters and the AW queue:

::

    -141.27 bank_address[1]$_SDFFE_PN0P_ -> u_merge.write_outstanding[4]$_SDFF_PN0_
    -118.54 bank_address[1]$_SDFFE_PN0P_ -> u_merge.read_outstanding[5]$_SDFF_PN0_
    -115.81 bank_address[1]$_SDFFE_PN0P_ -> axi_awaddr[8]$_SDFFE_PN0P_

Stress is also far over its utilization target, because its first outline was sized for the 19,000-cell estimate and it synthesizes to 36,422 cells.

The top missed by 236 ps. The core reset leaves the west region from one register and reaches every partition, and the coefficient generator's multiply-add is too long for one cycle:

::

    -235.93 core_rst_n$_SDFF_PN0_ -> u_stress
    -203.36 u_coef_gen.vsum[4]$_SDFFE_PN0P_ -> u_coef_gen.hfinal[29]$_SDFFE_PN0P_

An earlier top run missed by 259 ps on the same reset net into the wear tap registers of lane 3. Each wear tap now takes the reset through a register of its own, and its data registers have no reset, which removed those paths. Yosys merges equal registers, so the partition resets cannot simply be replicated in the RTL; that needs a register that synthesis keeps apart, or timing repair of the net.

Run B: setup repair at placement
--------------------------------

The placement stage then got `repair_timing -setup` after `repair_design`, on the same estimated wires. The RTL was unchanged.

=============  ==================  ============  ============  ==========  ===========  =====
Level          Placed cells, taps  Utilization   WNS at SS     TNS at SS   Hold at FF   SLVT
=============  ==================  ============  ============  ==========  ===========  =====
pso_slice      23,062 + 3,201      52.6% (53%)   +46.5 ps      0           -1.0 ps      2.0%
pso_stress     36,765 + 2,884      66.8% (52%)   -6.2 ps       -44.9 ps    -2.9 ps      3.0%
pso_top        18,757 + 3,535      87.8%         -166.1 ps     -4.4 ns     +24.1 ps     1.5%
=============  ==================  ============  ============  ==========  ===========  =====

Stress is now inside the 47 ps margin (5% of the period). The top still misses it. Repair shortened the coefficient generator's path, and the worst paths left are the core reset from the west region into stress and the read of the top's registers into the core-to-ring message:

::

    -166.11 core_rst_n$_SDFF_PN0_ -> u_stress
    -120.81 cfg_addr[0]$_SDFF_PN0_ -> u_message.fetch_data[4]$_SDFFE_PN0P_

The reset needs a register near stress that synthesis keeps apart from the others, and the register read needs a pipeline stage. Both are RTL changes for the next pass.

What was not run: global routing, the clock trees, hold repair, and any sign-off timing.
