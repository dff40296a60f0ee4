Aomori-PSO specification
========================

Aomori-PSO is the pixel-shift resampler and stress accumulator of an 8K OLED TV SoC. Every frame is moved along a slow orbit by a fraction of a pixel, so that panel wear is spread, and the wear that each subpixel receives is added into a map in DRAM. Four column stripes of 1,920 pixels each arrive in parallel, and the block closes at 1.0625 GHz (941 ps) at SS, 0.63 V, 100 C in ASAP7, so it carries four pixels per cycle, 4.25 Gpixel/s.

Ports and registers are listed in the interface description (doc/interface.rst). The floorplan and the clock plan are in doc/floorplan.rst. The numbers that verification needs are given here once.

Structure
---------

The block is built as two hardened partitions and a top.

===============  ====================  =======================================================================  ==================
Level            Instances             Units                                                                    Memories
===============  ====================  =======================================================================  ==================
`pso_slice`      `u_slice0` to 3       input registers, word assembly, line store, vertical filter, edge fill, aligner, horizontal filter, output registers   6 x `fakeram_256x128`
`pso_stress`     `u_stress`            lane inputs, wear map (PWL), block sums, wear banks, wear merge (AXI4 master), stress registers   8 x `fakeram_256x64`
`pso_top`        \-                    orbit sequencer, coefficient generator, ring node, write FIFO, register file, status mirror, reset synchronizers, parameter broadcast, wear tap pipelines, port buffers   none
===============  ====================  =======================================================================  ==================

The number of horizontal taps is `H_TAPS`, set in `pso_pkg` to 6 because six taps bring the slice nearest its planned 22,000 cells at trial synthesis. The RTL accepts 3 to 6.

Frame geometry
--------------

A frame has H rows of W active pixels per stripe (the GEOMETRY register, taken at each frame start). An input line is W + 8 pixels: four guard columns, W active columns and four guard columns. Input column i (0 to W + 7) is active column i - 4. Inside the strip the guard columns carry the neighbour stripe's real pixels. The left guard of slice 0 and the right guard of slice 3 lie outside the picture and are never used.

An output row is W pixels. The output frame has H rows.

The input line period is P cycles (W + 8 plus any horizontal blanking). Vertical blanking, from the `eol` of the last row of a frame to the next `sof`, must be at least V_min = max(4 (W + 8), 3 (W + 8) + 64) cycles. Only a `sof` that arrives before the flush has ended starts an early frame (see Flush). A later `sof`, even one before V_min, starts a normal frame.

Orbit
-----

The orbit position is x in sixteenths of a pixel (-32 to +32) and y in sixteenths of a row (-16 to +16). The sequencer clamps table values to these ranges. The integer offsets and phases are

- dx = floor(x / 16), fx = x - 16 dx, so dx is -2 to +2 and fx is 0 to 15,
- dy = floor(y / 16), fy = y - 16 dy, so dy is -1 to +1 and fy is 0 to 15.

Output pixel (row o, column c) is formed from the input rows o + dy - 1 + t (t = 0 to 3) and the active columns c + dx - L + t (t = 0 to H_TAPS - 1), where L = floor((H_TAPS - 1) / 2). Rows outside 0 to H - 1 and, in slice 0 and slice 3, columns outside the picture are replaced by edge fill.

Filter arithmetic
-----------------

Coefficients are 8-bit signed, with 64 for unity. Both filters compute, per colour,

    s = sum over t of coef[t] * p[t]

    out = clamp((s + 32) >> 6, 0, 1023)

where p[t] are 10-bit unsigned samples, >> is an arithmetic shift (floor), and clamp saturates. The vertical filter runs first on the four row taps of every column. Its 10-bit result is the sample of the horizontal filter. The vertical coefficient t applies to row o + dy - 1 + t, and the horizontal coefficient t to active column c + dx - L + t.

Edge fill
---------

A tap outside the picture is predicted by linear extrapolation from the two nearest real samples on that side:

    pred(k) = clamp(e0 + k (e0 - e1), 0, 1023)

where e0 is the edge sample, e1 the next one inward, and k >= 1 the distance of the tap beyond the edge. Each colour is predicted on its own.

- Rows: for a row tap r < 0, e0 is row 0, e1 row 1 and k = -r. For r > H - 1, e0 is row H - 1, e1 row H - 2 and k = r - H + 1. Row prediction acts on the samples of one column before the vertical filter.
- Columns: in slice 0, for an active column a < 0, e0 is the vertically filtered column 0, e1 column 1 and k = -a. In slice 3, for a > W - 1, e0 is column W - 1, e1 column W - 2 and k = a - W + 1. Column prediction acts on vertically filtered samples, before the horizontal filter.

With `H_TAPS` = 6, the window reaches input column W + 8 at dx = +2 (one past the right guard). In slice 0 to slice 2 the aligner repeats the last guard column there, and an interpolating kernel gives that tap weight 0 at that position. In slice 3 the column is predicted like every other column beyond the edge.

Slice pipeline
--------------

1. Input registers capture the stream at the north edge.
2. Word assembly packs input columns 4m to 4m + 3 of a line into a 120-bit word (pixel 4m + q in bits [30q + 29:30q]), one word every four cycles.
3. The line store keeps the last three input lines in three macro pairs, one pair per line. Word m of a line is at address m >> 1 of macro m & 1 of the pair. In each word slot the three stored words of column word m are read, and the new word is written over the oldest line. Bits 127:120 are written as 0.
4. Row taps are formed for every column from the three stored lines and the current one, and rows outside the picture are predicted (edge fill).
5. The vertical filter forms the 10-bit sample of each column.
6. The aligner keeps the last H_TAPS + 4 vertically filtered columns in a shift register and selects the window for dx. Columns outside the picture in slice 0 and slice 3 are predicted there (edge fill).
7. The horizontal filter forms the output pixel.
8. Output registers drive the stream at the south edge.

Output row o is formed while input row r = o + dy + 2 passes, so one to three lines after its source row o arrives. Output column c leaves once active column c + 2 + ceil((H_TAPS - 1) / 2) has been filtered vertically, so output rows are contiguous and their timing does not depend on dx. The latency from an input pixel to the output pixel that it completes is at most 48 cycles.

Flush
~~~~~

The last rows of a frame are formed from three flush lines (rows H, H + 1 and H + 2), which the slice runs on its own after the last input row. The first flush line starts 4 cycles after the last `eol`, and each takes W + 8 cycles with no gap. During the flush the line store keeps rows H - 1, H - 2 and H - 3 and is not written. Rows of a flush line that fall outside the picture are predicted as above. The flush ends when the last output pixel of the frame has left the output register, at most 3 (W + 8) + 56 cycles after the last `eol`.

A `sof` that arrives before the flush has ended starts an early frame. The slice raises `frame_error` for one cycle, drops the rest of the flush (the old frame's output ends at an unspecified pixel, with no further `eol`), and starts the new frame. The top keeps a sticky flag per slice in STATUS.

Per-frame set and orbit switching
---------------------------------

The per-frame set holds everything that changes at a frame boundary. The phases fx and fy are used only by the coefficient generator, so the set carries the coefficients instead.

==============  =====  ===============================  ==========================
Field           Width  Meaning                          Used by
==============  =====  ===============================  ==========================
tag             8      frame number modulo 256          stress
dx              3      horizontal offset                slices
dy              2      vertical offset                  slices
hcoef           8 x H_TAPS  horizontal coefficients     slices
vcoef           8 x 4  vertical coefficients            slices
width, height   11, 13  GEOMETRY                        slices, stress
wear enable     1      CONTROL[0]                       stress
wear map        1      CONTROL[1]                       stress
==============  =====  ===============================  ==========================

Frame start is the cycle in which `pix_in0_sof` is accepted at the top's port (cycle 0). In that cycle the top launches the set that the coefficient generator has finished, with `orbit_load`, into a broadcast pipeline of equal depth to all four slices and to stress. Every partition captures it in cycle 6. A slice applies the set from the first output pixel of the frame (nothing of the previous frame is left in it by then, because the flush has ended). Stress keeps the set pending and applies it from the first pixel of the frame on each lane, marked by that lane's `sof`. The switch therefore falls on the same pixel everywhere.

The set launched at frame start takes CONTROL and GEOMETRY as they are at the start of that cycle. Its tag is the number of launched sets since reset, modulo 256, starting at 0.

The set's reset value is the one that the generator computes from the reset contents: tag 0, x = y = 0, the identity coefficients (64 on horizontal tap L and on vertical tap 1, 0 elsewhere), GEOMETRY's reset value and wear disabled. The first frame after reset therefore always has a complete set, even if its `sof` arrives in the first cycle after reset.

Orbit sequencer
~~~~~~~~~~~~~~~

The sequencer holds a position index `pos` and a frame count `step`. Working copies of ORBIT_CONFIG, ORBIT_TABLE and the kernels are written through the ring. The generator reads shadow copies, which take the working copies only at a commit.

At every frame start, after the launch:

1. If a commit is pending, the shadows take the working copies as they stand (including writes executed after the commit), the commit is cleared, and `pos` and `step` become 0.
2. Otherwise, if `step` equals frames per step minus 1, `step` becomes 0 and `pos` moves to the next entry (after the last entry, to 0). Otherwise `step` counts up.
3. The generator starts on the set of the next frame, from entry `pos` of the shadow table.

So, counted from a commit (or from reset), the k-th following frame uses entry floor(k / N) modulo (last index + 1), where N is the number of frames per step. A commit written before the first frame start after reset is applied at once (step 1 without a launch), and the generator restarts. A commit that executes in the same cycle as a frame start is taken at the next one.

Coefficient generation
~~~~~~~~~~~~~~~~~~~~~~

For each tap t of a kernel, with terms p0 to p3 (18-bit signed) and phase f (fx for horizontal taps, fy for vertical taps), the generator evaluates by Horner's rule in 32-bit two's complement arithmetic (wrapping on overflow):

    a = p3; a = a * f + p2; a = a * f + p1; a = a * f + p0

    coef[t] = clamp((a + 512) >> 10, -128, 127)

The generator starts at reset exit, at each frame start, and at a commit before the first frame. It finishes within 64 cycles of its start. A start while it is busy restarts it. If it has not finished at a frame start, the launch takes the last finished set again.

Stress
------

Wear map (PWL)
~~~~~~~~~~~~~~

Each lane maps every subpixel's 10-bit drive d to an 8-bit increment through the table of its colour. With s = d[9:6] and f = d[5:0], and the entry's base b and slope m,

    inc = min(255, b + ((m * f) >> 6))

The three tables are shared by the four lanes.

Block sums and wear banks
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane k takes slice k's output stream. Output column c and row o fall in block (c >> 2, o >> 2). A lane has W / 4 blocks per block row. For every four pixels of a block row (one row of a block), the lane adds the increments per colour (a 10-bit row sum) into the block's entry in a wear bank, in a read, update and write-back that takes at most four cycles. Row 0 of a block row writes the row sum over the entry, and rows 1 to 3 add to it. An entry holds three 12-bit sums, {B[35:24], G[23:12], R[11:0]}, in a 64-bit word whose other bits are 0.

Block b of lane k is in bank 2k + (b & 1) at address b >> 1. A block row is finished after its row 3. A lane does not update banks in a frame whose set has wear disabled, and the merge issues no transaction for it.

Wear-map layout
~~~~~~~~~~~~~~~

A wear-map entry is 64 bits per block: R in [20:0], G in [41:21], B in [62:42], and the saturation flag in [63]. Each counter saturates at 2^21 - 1. The flag is set when a merge clamps any counter of the entry (a sum above 2^21 - 1), and once set it stays set. A counter holds 513 frames at full-scale increments (16 x 255 per frame).

Per lane and block row, the entries are consecutive in a lane segment of S = 16 ceil(W / 8) bytes, and a block row holds the four lane segments in lane order. Block b of lane k in block row R of a frame is at

    base + R * 4 S + k * S + 8 b

where base is MAP_A_BASE or MAP_B_BASE, chosen by the set's wear map. One 16-byte beat carries blocks 2j and 2j + 1 of one lane. When W / 4 is odd, the last beat of each lane segment carries one block, and bytes [15:8] of that beat have write strobe 0.

Wear merge
~~~~~~~~~~

For each finished block row, the merge reads the wear map, adds the bank entries, and writes the result back.

- Bursts are at most 16 beats, never cross a 4 KB boundary, and each covers one lane segment's beats in order. A burst is issued once row 3 of every block that it covers has been written in the bank. Bursts of the four lanes are issued in strict round-robin order, lane 0 first, within a block row.
- When read data arrives, the merge reads the two bank entries of the beat, adds them to the counters, and sends the write beat. The write burst of the same address and length is issued with the first beat of its read data. At most 64 read bursts and 64 write bursts are outstanding. `axi_rready` is 0 while the merge cannot take a beat.
- No read burst of a block row is issued before every write response of the previous block row has returned.
- A block is lost if its bank entry cannot be read before the lane's first update of that block in the next block row has been issued (overrun). The check is made in the cycle in which the merge's bank read is granted, and the update counts as issued once the lane's row-0 write of that entry has been given the bank port. A block is also lost if its read beat came with a response other than OKAY (read error). The merge takes each block row when its row 3 begins, and holds the row that it merges and up to two waiting rows. A block row taken while two rows wait pushes out the older waiting row, which is dropped without bursts. Its blocks are lost, since the rows after it have overwritten its entries unless those rows are narrower. Any other lost block is written with strobes 0. A lost block is counted once in LOST_COUNT. A write response other than OKAY counts every block of its burst in LOST_COUNT and sets the write error flag, so a block can be counted twice. The pixel path never stalls.

- An early frame can leave the last block row of the old frame unfinished, and the merge never waits for its missing rows. A block row cut in its rows 0 to 2 is dropped without a merge and is not counted. A block row with no pixel of its row 3 counts as cut in rows 0 to 2. A block row cut in its row 3 is merged with the rows already added, and a group of fewer than four pixels is dropped. The busy time of the map ends with the last block row that was merged.

No block is lost when every read burst's data starts within 1,700 cycles of its AR handshake and arrives on consecutive cycles, every write response returns within 2,000 cycles of its burst's last write beat, and `axi_wready` and `axi_awready` are 1, at full width and with no horizontal blanking. The bound follows from the line period of 1,928 cycles, less the 124 cycles in which a burst's blocks are finished, less the merge's own pipeline. At a smaller width the line period is shorter, so the same bound holds only while the line period P (with horizontal blanking) exceeds the read latency by at least 228 cycles.

Map swap and idle status
~~~~~~~~~~~~~~~~~~~~~~~~

The host swaps the maps through CONTROL[1], which the set takes at the next frame start. A map is busy from the first lane pixel of a frame that uses it, with wear enabled, until the last write response of that frame's last block row has returned. If an early frame cuts the frame, the map is busy until the last write response of the last block row that is merged has returned, or until cycle 13 of the early frame if that is later. The merge of a frame's last block rows runs into the next frame, so the host must wait until the swapped-out map is idle before it folds and clears it. A map shows idle until the first lane pixel of a frame that uses it, so the host follows this order:

1. Write CONTROL[1] and wait for its ring response.
2. Read the tag of the last launched set (STATUS[23:16]) and wait until it changes. The last frame that uses the old map has then started on every lane.
3. Wait until STRESS_STATUS shows the old map idle.
4. Fold and clear the old map.

Use STATUS and STRESS_STATUS for steps 2 and 3, because their reads are fetched behind the CONTROL write. MIRROR can be 16 `ring_clk` cycles older than that write and still show the tag and the idle map from before a frame start that took the old map.

The host must do this at least every 512 frames.

Register ring
-------------

The node in the top handles each flit in two `ring_clk` cycles (interface, Ring request handling). Ring writes to core-held registers pass through a dual-clock write FIFO of four entries into the core-domain configuration port. Reads of core-held registers pass through the same FIFO as fetch requests, and their data returns over the core-to-ring handshake. A write to a core-held register that is accepted while a fetch is in flight spoils the fetch, and its value is dropped on arrival, so a sender always reads back its own write. The link reset abandons a fetch in flight and releases a held value, so a core reset never leaves the node waiting for a fetch that will not return.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing is in `pso_top`.

=========================  ===================  ===============================================================
Crossing                   Direction            Scheme
=========================  ===================  ===============================================================
write FIFO pointers        ring to core, back   Gray-coded 3-bit pointers through two-flop synchronizers
write FIFO entries         ring to core         held in ring-domain registers, read when the synchronized pointer says so
core-to-ring message       core to ring         a toggle request through a two-flop synchronizer, a toggle acknowledge back, 33 data bits held stable in between; carries either fetched read data or the status word for MIRROR
core active                core to ring         level through a two-flop synchronizer
resets                     both                 see Resets
=========================  ===================  ===============================================================

The core side sends the status word whenever no fetched value waits, so MIRROR is refreshed at least every 16 `ring_clk` cycles.

Resets
------

`rst_n` and `ring_rst_n` are asserted asynchronously and released through a two-flop reset synchronizer in their own domain. The core reset then passes through a registered pipeline of four stages to the top's logic and to every partition's `rst_n`, so all core logic leaves reset in the same cycle. Every flip-flop outside the synchronizers has a synchronous reset, and every clock gate is open while its domain is in reset.

The crossings get a third kind of reset. The raw resets are combined (`rst_n` and `ring_rst_n`) into a link reset, which has a synchronizer in each domain and clears both sides of every crossing: the FIFO pointers, the handshake toggles and the core-active flag. Either reset therefore clears both sides, and both sides enter reset at the same instant.

Reset of the core alone
~~~~~~~~~~~~~~~~~~~~~~~

The pixel path, stress and the top's core logic return to their reset state. Pixels are ignored until the core leaves reset. The AXI4 master drops its valid outputs and abandons every outstanding transaction, and the NoC port, which shares `rst_n`, does the same. The merge starts clean at the next frame. The ring node keeps forwarding flits. From the ring cycle in which `rst_n` falls until the core is active again, it refuses every request to a core-held register. Writes in the FIFO that were not yet executed are lost, although they were answered as executed, since the core registers that they target are reset too.

Reset of the ring alone
~~~~~~~~~~~~~~~~~~~~~~~

The ring node drops the flits it holds and sends nothing while in reset. The write FIFO and the core-to-ring handshake are cleared on both sides. A write accepted but not yet executed is lost, along with the sender that is reset with the ring. Video, stress and the core registers are not disturbed.

Minimum lengths
~~~~~~~~~~~~~~~

=============  ===============================================================================================  ==========
Reset          What it must clear                                                                               Minimum
=============  ===============================================================================================  ==========
`rst_n`        core: synchronizer (2) + reset pipeline (4) + one gated edge (1) = 7 `clk` cycles; ring side of the crossings: one `ring_clk` edge inside the pulse, and the core side must not leave reset before that edge, so 2 `ring_clk` periods   10 ns
`ring_rst_n`   ring: synchronizer (2) + node pipeline (2) + one edge (1) = 5 `ring_clk` cycles; core side of the crossings: 2 `clk` edges, well inside                                                                                         25 ns
=============  ===============================================================================================  ==========

After `rst_n` rises, the core logic leaves reset on the 7th `clk` edge at the latest (2 for the synchronizer, 4 for the pipeline, 1 for the asynchronous release), and a pixel on the 8th edge is accepted. In scan mode `scan_mode` bypasses the synchronizers.

Test
----

Scan is mux-D (`SDFHx1_ASAP7_75t_R`), swapped in after synthesis and stitched by placement. Each partition has four chains. At the top the slices' chain k (k = 0 to 3) run west to east through slice 0 to slice 3 into `scan_out[k]`, stress's chains are 4 to 7, chain 8 holds the top's `clk` registers and chain 9 its `ring_clk` registers. `scan_en` drives every clock gate's test enable. The synchronizers' first stages end no chain.

Throughput
----------

With lines back to back, each slice produces W output pixels for every W + 8 input pixels, and the four slices together four output pixels for every active input cycle of stream 0. At 941 ps that is 4.25 Gpixel/s.
