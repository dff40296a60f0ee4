Protocol models
===============

Three Murphi models check the rules by which the wear merge orders its DRAM accesses and shares the wear banks with the lanes, and the rules by which the ring node refuses and retries requests. Each model is cut to the smallest size at which two requests can meet, so that rumur can explore every reachable state. The models are in model/murphi.

=================  =====================================================================================
Model              Contents
=================  =====================================================================================
merge_axi.m        messages between one lane's bank entries, the merge, an AXI4 slave on one ID and the host
bank_pipeline.m    the lane's bank update and the merge's bank reads, cycle by cycle
ring_retry.m       two ring senders, the node, the write FIFO and the core side of the crossing
=================  =====================================================================================

Running the models
------------------

You run every model from the repository root with ``make model``. It needs rumur (Debian package ``rumur``) and a C compiler. Each run copies its model to build/model, sets the constants of its configuration, generates the verifier with ``rumur --deadlock-detection stuttering``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it. A run passes only when the verifier reports no error. A missing tool, an unknown constant, a crash or a run that takes longer than ``MODEL_TIMEOUT`` (300 s) fails.

``make model-findings`` turns off, one at a time, each rule that the models check and fails unless the model still finds the counterexample given below. The log of every run is in build/model, next to the generated model, and holds the full trace.

The verifier uses every hardware thread. The figures below were taken with the verifier limited to 4 threads (``make model RUMUR="rumur --threads 4"``).

===============================  =================================================  ===========  ====
Run                              Configuration                                      States       Time
===============================  =================================================  ===========  ====
merge_axi.no_split               every feature except bursts split at 4 KB          20,338,903   128 s
merge_axi.no_swap                every feature except the host's map swap and fold   5,770,245    39 s
merge_axi.no_write_errors        every feature except write responses with SLVERR   2,453,978    15 s
bank_pipeline.stage3             write-back 3 cycles after the read                 14,772       < 1 s
bank_pipeline.stage2             write-back 2 cycles after the read                 14,835       1 s
bank_pipeline.stage1             write-back 1 cycle after the read                  15,482       < 1 s
ring_retry.resets                one core reset and one ring reset                  7,896,856    60 s
===============================  =================================================  ===========  ====

merge_axi.m with every feature at once (``make model MODEL_RUNS=merge_axi.full``) has 173,432,861 states and took 1,088 s and 9.7 GB of memory with 4 threads, far past ``MODEL_TIMEOUT``, so ``make model`` runs it in the three configurations above. They check every pair of features together and leave out only the combination of split bursts, write errors and the host's map swap in one run.

Wear merge and AXI4
-------------------

The model holds one lane at W = 16 and H = 8, so a block row has four blocks in two beats, and a frame has two block rows. It runs two frames. The lane issues the first update (row 0) and the last update (row 3) of every block in pixel order and never waits for the merge. Each frame start takes the map from CONTROL and a free choice of wear enable. An early frame can cut the last block row of the previous frame at any update.

The cut is acted on once the early frame's set has passed the lane pipeline, which is before that frame's first lane pixel. A cut block row with a pixel of its row 3 is then finished with the rows added so far and merged, and any other cut row is dropped without a merge and is not counted. The lane's use of the old map ends there. The source can stop after the last frame's sof (``SOURCE_STOPS``), so that no pixel of that frame reaches the lane.

Every block row of every frame uses the same DRAM address for a given beat and map. In the real layout, block rows of one frame have their own addresses, so the model makes more requests meet than the design does.

The merge takes a block row when its row 3 begins and holds it until the row's last write response, with up to two rows waiting behind it. A row that comes while three rows are held pushes out the older waiting row, which is dropped without bursts and counted in LOST_COUNT. The merge issues the bursts of each block row in order once row 3 of their blocks has been written. It takes each read beat, reads the two bank entries, and sends the write beat with the sum or with strobe 0 for a lost block. The slave returns read data in order and samples DRAM when it sends the beat. It writes each beat into DRAM at any time before its burst's write response, and it answers bursts in order. Read responses and write responses can be SLVERR, and a burst answered with SLVERR may have written any of its beats.

STRESS_STATUS shows a map busy while the lane uses it and while the merge holds a block row of it. The lane uses a map from the first lane pixel of a frame until it ends that frame's last block row or acts on a cut. The host swaps the maps once, waits as its procedure requires, and then folds and clears the old map one beat at a time. A fold adds the DRAM value to the host's own total, and a clear writes 0.

The model checks these properties:

- At the end, every DRAM counter plus the host's folded total equals the number of entries merged into it with an OKAY response, unless a write error has made the counter unknown and set the flag.
- Every block whose row 0 was written is merged, counted in LOST_COUNT, or part of a cut block row that was dropped before its row 3.
- No read burst is issued while a burst of an earlier block row to the same address and map is open.
- The lane finishes only entries that it owns, and the merge reads only a finished entry of its own block row or detects that the lane has started the block in a later row.
- A full row queue pushes out only a row that has no burst yet and whose entries later rows have all overwritten.
- Once an early frame's set has passed the lane pipeline, the cut frame's map shows busy only while the merge holds one of its block rows.
- Every state can reach the end of the run, also when the source stops after the last frame's sof, so a cut frame's map goes idle and the host can fold it without a later lane pixel. Every rule except the final one moves the run forward, so the state graph has no other cycle, and the stuttering deadlock check covers this.

Wear bank pipeline
------------------

The model runs one lane at W = 16 with a line period of 24 cycles, which can be stretched by horizontal blanking. In each block row the lane updates block b in bank b & 1 at address b >> 1. The update reads the entry in the cycle after the block's fourth pixel and writes it back WRITE_STAGE cycles later. Row 0 writes without a read. The lane has the bank port whenever it needs it.

The merge waits for the cycle after row 3 of its burst's blocks has been written, then for a read beat at any later cycle. Each bank read of a beat is granted in the first cycle after the beat in which the lane leaves that bank free, and the next beat is taken only when both reads are done. A burst can cover both beats or one. The merge can fall up to two block rows behind the lane. Further behind, every block is lost as at two rows, so the last line of a block row is stretched until the merge catches up.

The model checks these properties:

- A block that the merge counts as merged is the finished entry of its own block row in the cycle of the read, so no read sees a partial sum.
- A block that the merge counts as lost is no longer readable, so no block is lost that could still be read.
- Each block of a beat is merged or lost, never both and never neither.
- A merge read waits at most two cycles for its bank, and the lane always reads its own partial sum.
- From every state the merge can finish a block row (liveness).

Ring node retry
---------------

The model has two senders that each issue four requests to one core-held register, each request a read or a write chosen freely. A sender keeps one request outstanding and sends a refused request again. Flits of the two senders reach the node in any order, and the flits of one sender in the order in which they were sent. The node accepts a write when the core is active and the four-entry write FIFO has room. A read that finds a held value takes it. Any other read is refused, and starts a fetch when no fetch is in flight or held and the FIFO has room. The core executes FIFO entries in order, and the fetched value returns over the handshake. A held value can time out at any time. The run contains one core reset alone and one ring reset, each at any point. A core reset clears the FIFO and the handshake and sets the register to its reset value. A ring reset also ends both senders.

The model checks these properties:

- Every write answered as executed is executed exactly once, unless a reset clears it from the FIFO.
- Writes execute in the order in which they were accepted, and the writes of one sender in the order in which it issued them.
- A read returns a value that contains every write accepted before the read was first sent, where a core reset counts as a write of the reset value.
- A core message arrives only while a fetch is in flight.
- From every state both senders can finish their requests (liveness).

Rules under check
-----------------

Each model has a switch for every rule that it depends on. ``make model-findings`` turns each switch off and expects the error in the last column.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Rule
     - Switch
     - Error without the rule
   * - Once the early frame's set has passed the lane pipeline, a cut block row with a pixel of its row 3 is finished with the rows added so far and taken by the merge, and any other cut row is dropped without a count.
     - merge_axi ``ABANDON_CUT_ROW``
     - deadlock
   * - After swapping the maps, the host waits until STATUS shows the tag of a later frame start, and only then waits for the old map to show idle.
     - merge_axi ``HOST_WAITS_FOR_LAUNCH``
     - map contents differ from the merged wear
   * - No read of a block row is issued before every write response of the previous block row has returned.
     - merge_axi ``ORDER_RULE``
     - a read overtakes a write to the same address
   * - The overrun check is made in the cycle in which the merge's bank read is granted. The first update counts as issued when row 0 is written to the bank.
     - bank_pipeline ``CHECK_AT_GRANT``
     - a merge read sees a partial sum
   * - A link reset also abandons the node's fetch and releases its held value.
     - ring_retry ``CLEAR_FETCH_ON_LINK_RESET``
     - a read returns a value older than an accepted write
   * - A write accepted while a fetch is in flight spoils the fetch. Its value is dropped when it arrives, and the next read starts a new fetch.
     - ring_retry ``DROP_STALE_FETCH``
     - a read returns a value older than an accepted write
   * - A sender has one request outstanding.
     - ring_retry ``MAX_OUTSTANDING``
     - the writes of one sender execute out of order

Counterexamples
---------------

Each trace below is the shortest that the verifier finds with the rule turned off.

Unfinished block row
~~~~~~~~~~~~~~~~~~~~

1. Frame 0 runs with wear enabled. The lane finishes block row 0.
2. Frame 1 starts early, with wear disabled, before the lane has written row 0 of block row 1, the last block row of frame 0. Its set passes the lane pipeline, and the source stops.
3. The merge reads, adds and writes block row 0 and gets its write responses.
4. Block row 1 is neither finished nor dropped, so its burst is never issued. The merge waits for it forever, and every later block row waits behind it.

A directed test for ``+test=errors`` runs a frame with wear enabled, starts the next frame during the flush, and runs one more frame. It expects frame_error, the lost-block count of the reference model for the pixels that left the slices, both maps idle at the end, and the merge of the last frame equal to the reference. The bench run ``cut_idle`` cuts a frame after a block row and another in row 3, each by an early frame of one row that gives no output, and expects map A to show idle soon after the later of the last write response and the early frame's sof.

Map swap after a frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Frame 0 runs with wear disabled. Frame 1 starts and takes map A from CONTROL.
2. The host writes CONTROL[1] = 1 and reads STRESS_STATUS. Map A shows idle, because frame 1 has no lane pixel yet.
3. Frame 1's lane runs block row 2, and the merge writes the sum of block 3 into map A. The other blocks of that row are lost to overruns in this trace.
4. The host folds and clears beat 0, and then folds beat 1, which holds 1 in block 3.
5. The merge of block row 3 reads beat 1 and writes 1 into block 2 and 2 into block 3. The host then clears beat 1, so the wear of block row 3 in blocks 2 and 3 is lost.

A directed test for ``+test=merge`` writes CONTROL[1] in the first input line after a frame start, follows the host procedure, and checks that the testbench's AXI4 slave receives no write to the old map after the procedure finds it idle.

Overrun decided at the read beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. The merge issues the burst of block row 0 late, while the lane runs row 0 of block row 1.
2. The read beat of blocks 0 and 1 arrives in cycle 7 of that line, the cycle in which the lane writes the first update of block 0. The check finds no overrun yet.
3. In cycle 8 bank 0 is free, and the merge reads block 0. It holds the first row of block row 1, which is added to the map as if it were block row 0, and the finished sum of block row 0 is neither merged nor counted.

A directed test for ``+test=merge`` sweeps the read latency in steps of one cycle across the range in which the first block of a burst changes from merged to lost. At every step it checks LOST_COUNT and the map against the reference model.

Fetch across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

1. Sender 1 reads the register. The node starts a fetch, the core executes it, and the value returns and is held.
2. rst_n is asserted and released. The register returns to its reset value, but the held value stays in the node.
3. Sender 0 reads the register after the reset and gets the value from before the reset.

If the reset comes while the fetch is still in the FIFO, the fetch never returns, and every later read of a core-held register is refused for good. A directed test for ``+test=reset_core`` starts a read of GEOMETRY, asserts rst_n while the fetch is in flight, and in a second case after its value is held. Once the core is active, a read of GEOMETRY must be executed and return 10E00780.

Write during a fetch
~~~~~~~~~~~~~~~~~~~~

1. Sender 0 reads the register. The node starts a fetch, and the core executes it with value 0.
2. While the value crosses back, sender 1 writes the register. The write is accepted and answered as executed.
3. Sender 1 reads the register. The value of the fetch has arrived and is held, so the read is executed with 0, and sender 1 does not see its own write.

A directed test for ``+test=ring`` has sender A read GEOMETRY and sender B, in the flits right after it, write GEOMETRY and read it back. B must read its own value.

Two outstanding writes
~~~~~~~~~~~~~~~~~~~~~~

With two requests outstanding, a sender's write is refused because the FIFO is full. The core then executes an entry, the sender's next write finds room and is accepted, and it executes before the refused one. The interface states this hazard, and the model confirms that one outstanding request removes it.

Modelling choices
-----------------

Where the specification leaves a detail open, the models make these choices:

- The merge compares whole block-row numbers to detect an overrun, because it can fall more than one block row behind when read data is slow.
- A read beat with SLVERR frees its bank entries without reading them.
- A burst can be split into bursts of one beat, as at a 4 KB boundary.
- The two bank reads of a beat are granted independently, each on its bank's first free cycle, from the cycle after the read beat. The write beat follows once both are done.
- A burst is eligible from the cycle after row 3 of its last block is written.
- A first read attempt starts no fetch when the write FIFO is full.
- A held value can time out at any time, which covers every ring latency.
- Frame starts before the end of the flush cut only the last block row of the old frame.

Left out
--------

The models leave out the other three lanes and the merge's round robin among them, the limits of 64 read and 64 write bursts outstanding, the status words that share the core-to-ring handshake, reads and writes of ring-domain registers, and a core reset during a merge. merge_axi.m assumes that the delay after which the cut is acted on covers every pixel of the old frame in the lane pipeline, and it does not model the delay itself. It also leaves out the tag of the last frame whose merge completed (STRESS_STATUS[15:8]) and block rows of different widths, so a row pushed out of a full queue never holds a live entry in the model. The no-loss latency bound of the specification, section Wear merge, is not checked, because it needs the full line period.
