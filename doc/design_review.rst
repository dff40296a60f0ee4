Aomori-PSO design review
========================

Each row is a case that failed on the plan as first written, with its severity, the fix now carried by the specification and the interface description (or the reason for none), and the testbench run or flow run that covers it. Rows S1 to S5 come from a second review of the plan, and runs marked not built yet come with the first full pass. Rows F1 to F5 come from the review of the outline at RTL freeze, which read the changed plan against the first full pass, and are covered by run 6.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The ring delivers writes back to back at 200 MHz and cannot stall, but a single-entry write channel to the core stays busy for about three `ring_clk` cycles while it crosses and is acknowledged. A back-to-back load of the 48 PWL entries loses about two writes in three, and each lost write is still answered as executed. Requests to core-held registers during a core reset are answered in the same way.
     - Ring writes and fetches reach the core through a dual-clock write FIFO of four entries. The node returns a request that it cannot execute now (FIFO full, or core not active) unchanged with response 0, and the sender retries it.
     - `+test=ring` (back-to-back PWL load with retries, read back, FIFO full). `+test=reset_core` (requests during a core reset refused and retried).
   * - R2
     - serious
     - With the PWL tables in `pso_top`, 612 to 960 table wires would reach stress through the 12 um south channel, which has 437 tracks on M4 and M6 and already carries about 190 nets.
     - The PWL tables, the map base addresses and the other stress registers are held in `pso_stress` and written through the core-domain configuration port (`cfg_*`, addresses 0x100 to 0x1FF). The floorplan description keeps a net count for each section of the channel.
     - pso_top global route with no overflow in the south channel (not built yet). `+test=ring` reads the PWL entries back through the configuration port.
   * - R3
     - serious
     - With 12-bit increments a 4x4 block adds up to 65,520 per colour in one frame, so a 21-bit wear-map counter saturates after 32 frames (0.27 s at 120 Hz), and nothing drained the map. Wider entries or double-buffered block rows do not fit the AXI4 bandwidth or the wear banks.
     - Increments are 8 bits and block sums 12 bits, so a counter holds 513 frames at full scale. The per-frame set selects one of two wear maps (A and B). The host swaps them and folds and clears the idle one at least every 512 frames.
     - `+test=errors` (counter saturation and its flag, map swap at a frame start). `+test=workload` (wear map against the reference).
   * - R4
     - serious
     - A face-to-face pair of `fakeram_256x64` with its 12 um pin channel is 45.4 um wide. Two pairs need 90.9 um, but they were planned in the west half (56 um) of the 112 um stress partition.
     - Two pairs stand side by side flush with the north edge and two flush with the south edge, across the west 91 um. The lanes and the merge are placed in the 68 um band between the macro rows, and the AXI4 registers in an east strip of about 20 um.
     - pso_stress placement with legal macros, and the floorplan check (macro orientation, keep-outs). Overflow is judged at pso_stress global route (not built yet).
   * - R5
     - serious
     - The clock trunk was balanced to the partitions' `clk` pins. A slice adds about 200 ps of insertion delay at SS, so the register of `pso_top` on `pix_in0_sof` is clocked about 200 ps before the input register of slice 0, against a port-register spread of 5% (47 ps). Every broadcast bit into a partition also needs 60 to 100 ps of hold repair at FF.
     - The clock tree of `pso_top` is balanced to the partitions' registers. The arrival at each `clk` pin plus that partition's insertion delay, taken from its routed timing model, equals the latency of the registers in `pso_top`.
     - flat timing at SS and FF, and the pso_top clock skew and insertion delay check (both not built yet).
   * - R6
     - serious
     - A core reset alone during a merge leaves the NoC port with about 100 read beats, pending write responses and half a write burst. After the reset the bursts are out of step, stale read data is added to the wrong blocks, and the read-after-write ordering either hangs or lets a read pass. A read answered with SLVERR was added and written back, which replaced the accumulated wear.
     - `rst_n` is the reset of the AXI4 interface and also resets the NoC port, so both sides abandon their outstanding transactions. The master's valid outputs are 0 for the whole time that `rst_n` is low (see F5). A response other than OKAY loses its blocks, which are written with strobes 0, counted in LOST_COUNT and flagged in STRESS_STATUS.
     - `+test=reset_core` (core reset during a merge with the AXI4 slave model reset too, then a clean frame). `+test=errors` (SLVERR on R and on B).
   * - R7
     - serious
     - A gated register with a synchronous reset is cleared only when its clock gate opens, which happened only for the enable or `scan_en`. A gated column counter held in reset during vertical blanking kept its power-up value (X in a four-state simulation, random at gate level), and the first line after reset was written at a wrong address.
     - Every clock gate is open while its domain is in reset, and each minimum reset length counts one gated edge.
     - `+test=reset_blank` (core reset at its minimum length during vertical blanking). Four-state Icarus simulation of pso_top with every clock gate closed during reset (not built yet).
   * - R8
     - minor
     - The generator computes the set of frame F + 1 during frame F, so the first frame after reset used the reset value of the set. Its zero coefficients gave a black frame, which stress counted. A kernel write during an evaluation mixed the taps of two kernels, and one frame flashed.
     - The generator also runs at reset exit, and the set resets to the identity set. The generator reads shadow copies of the orbit table and the kernels, which take the working copies only at a commit, at the next frame start.
     - `+test=orbit` (first frame after reset against the reference, kernel write during an evaluation).
   * - R9
     - minor
     - A finished bank entry must be read within one line period, so the merge depends on an AXI4 read latency below about 1.8 us at full width, which the plan did not state. Short test frames (width 16) either lose every block or never reach that latency.
     - The specification states the bound. No block is lost when the data of every read burst starts within 1,700 cycles of its AR handshake. Merge, stall and error tests run at full width with few rows.
     - `+test=merge` (latency just inside the bound with no loss, latency past it with the overrun flag and LOST_COUNT, ready stalls).
   * - R10
     - minor
     - Six horizontal taps were excluded, although the requirements accept 3 to 6. The sixth tap passes the right guard column only at dx = +2 and phase 0, where an interpolating kernel gives it weight 0.
     - The RTL accepts `H_TAPS` from 3 to 6. At 6 the aligner repeats the last guard column for that position, and slice 3 predicts it as edge fill.
     - `+test=orbit` (a frame at x = +32). It runs only with the `H_TAPS` value set in `pso_pkg`.
   * - R11
     - minor
     - The `cells` limit is twice each level's estimate, and sign-off accepts 1.5 times the limit, so a slice of 66,000 cells would pass the size check.
     - No change. The limit is a ceiling against synthesis settings, which alone move the count by half. The planned size is reached through `H_TAPS`, and the area is bound by the outline goal added at RTL freeze and by the utilization check.
     - pso_slice synthesis (cell count with the chosen `H_TAPS`), and the utilization check at placement of each partition.
   * - R12
     - minor
     - The widths did not add up (742 um of content in a 760 um die). The 20 um top region and an unused east strip counted as channels wider than the 12 um limit, and the AXI4 port buffers had no place.
     - The top region (about 28 um) is a placement region for the logic of `pso_top`, not a channel. An east strip of about 6 um holds the AXI4 port buffers.
     - pso_top floorplan, with the floorplan check of channel widths.
   * - S1
     - serious
     - The host could not tell when the swapped-out map was idle. The merge of a frame's last block rows runs past the next frame start, so the merge could read a counter, the host fold and clear it, and the merge then write back the old count plus the new sum. The next fold added the old count again, up to 512 frames of false wear with no flag set.
     - STRESS_STATUS[4:3] and MIRROR[9:8] show each map busy from the first lane pixel of a frame that uses it with wear enabled until the last write response of that frame. Because a map reads idle until its frame's first lane pixel, the host first waits for the tag of the next launched set and then for the swapped-out map to read idle, and only then folds and clears it. The protocol model of the merge found that order.
     - `+test=errors` (map swap, busy and idle status, fold after idle). `+test=workload` (an unused map never reads busy). `make model` (merge_axi without the swap cut).
   * - S2
     - serious
     - The static IR analysis of `pso_top` saw only the top cells. The partitions entered as abstracts with timing models, which carry no power, although the M7 grid feeds 88 mW of SRAM and about 107,000 partition cells. A thin grid would pass the 1.0% share of the top, and the sum of partition and top drops would stay low.
     - The analysis of `pso_top` takes each hardened partition's power from its own sign-off run and draws it at the partition's supply pins.
     - pso_top IR analysis, and the script that adds the partition and top drops (not built yet, both come with the first full pass).
   * - S3
     - serious
     - The minimum `rst_n` length counted only the core side of the crossings. A pulse of about 7.5 ns cleared the core's FIFO read pointer before the ring side had cleared the write pointer, so the core saw a stale write pointer and executed old FIFO entries as new writes.
     - A link reset formed from both raw resets clears both sides of every crossing at the same instant. The minimum `rst_n` length is two `ring_clk` periods (10 ns), so a `ring_clk` edge falls inside the pulse.
     - `+test=reset_both` (both resets at minimum length from a random state, swept across a FIFO transfer).
   * - S4
     - serious
     - A write refused by the node (core in reset, or FIFO full) returns to its sender a full ring trip later, while a write sent behind it can already execute. A table write and the commit after it could then execute in the wrong order, and two writes to one address could end with the older value, all answered as executed.
     - The interface allows each sender one outstanding request to the block. The next request is sent only after the previous one has returned with response 1.
     - `+test=ring` (a refused write followed by an accepted one).
   * - S5
     - minor
     - The first frame after reset could use a set computed from unprogrammed registers, because a commit before that frame waited for its start. A `sof` in the first cycles after reset could also meet a set that was still being computed.
     - The set resets to the identity set that the generator computes from the reset kernel. A commit before the first frame is applied at once and reruns the generator. A frame start while the generator is busy launches the last finished set.
     - `+test=orbit` (first frame after reset, commit before the first frame). `+test=reset_core` (a `sof` in the first cycle that accepts pixels).
   * - F1
     - serious
     - The first full pass gave a die of 834.8 x 171.7 um, a ratio of 4.86:1 where the specification asks for a 4.5:1 strip, and routed the partitions at 51.66% (slice) and 50.00% (stress) against targets of 53% and 52%. The die was about 3% larger than its cost allows.
     - The outlines are derived from the routed areas at the target utilization, with both partitions 159.84 um tall, and the locked limits carry them as die area goals: 23,750 um2 for `pso_slice`, 22,620 um2 for `pso_stress` and 139,200 um2 for `pso_top` (about 790 x 176 um, 4.5:1).
     - The sign-off `die_area_um2` goal at every level, run 6. The own utilization check (within one point of the target, `tests/cases/utilization_bad`) and ratio check (4.45:1 to 4.55:1 at the top, `tests/cases/ratio_bad`) on run 6's final layouts.
   * - F2
     - serious
     - The west region was filled from a list of name patterns. It missed the message data, the register file's shadow copies and later `core_reset_copy`, which was placed in the channel and gave -163.7 ps of setup into the clock gate enables of the register file.
     - Region members are chosen by the RTL unit that they belong to (`west_region_units`), with a short list of single registers beside them. The floorplan check holds every register of those units inside the region `top_logic`, and the AXI4 valid gate's registers in the east strip.
     - pso_top placement in run 6 and the floorplan check's `west region` and `east strip` items (`make check-floorplan LEVEL=pso_top`), which reject a damaged copy with one unit register moved into the channel. Sign-off slack at the top, run 6.
   * - F3
     - serious
     - The plan made the top's M7 straps its supply pins as a change, but they already were, and the first full pass still read 1.21% and 1.32% against the top's 1.0% share. The narrower partitions draw about 5% (slice) and 10% (stress) more current through each strap that crosses them, so the drop would grow to about 1.31% and 1.48%.
     - The drop map of the top locates the drop (M7 straps, M7 to M6 vias or the joins to the partitions' pins), and the grid is reinforced there, for example with M7 straps at half the pitch over the partitions. The top keeps its 1.0% share.
     - Sign-off `ir` at the top and the own IR sum of partition and top drops, run 6.
   * - F4
     - serious
     - With the die goal at 53% and a utilization check that failed above 53.0%, the slice had about 22 um2 of room and stress 17 um2, while runs on one outline moved by 38 to 47 um2. B0 adds hold buffers on the frozen floorplan and would fail at once.
     - The utilization check judges the routed A0 layout within one point of its target (52% to 54% in the slices, 51% to 53% in stress). B0's utilization is reported and not judged.
     - The own utilization check on run 6's A0 layouts, and with `REVISION=b0` on the B0 layouts. It fails on `tests/cases/utilization_bad`, one copy over the band and one under it.
   * - F5
     - minor
     - AXI4 requires a master's valid outputs to be low during reset, but the partitions see a registered reset one or two `clk` edges after `rst_n` falls, so `axi_awvalid`, `axi_wvalid` and `axi_arvalid` could be 1 for those edges, or from a random power-up state.
     - The top gates the three valids beside their port buffers with a flag that `rst_n` clears asynchronously and that is released through a synchronizer, both in the east strip. A gate-level run from a random start shows the rule only from the first `clk` edge, because the random values are deposited after the reset event at time zero.
     - The bench assertions `valid_low_in_reset_posedge` and `valid_low_in_reset_negedge`, which every test carries, and `tests/cases/axi_reset_bad`, whose ungated copy they reject. `+test=reset_core` (core reset in mid-traffic with a read request waiting), and sign-off's gate-level runs of the top from random start values, run 6.
