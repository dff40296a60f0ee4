Aomori-PSO interface
====================

This page gives every port and register of the block, and the outcome wherever two requests can meet on one address or resource. The behaviour behind them is in the specification (doc/specification.rst). All widths are in bits and all cycles are `clk` cycles unless a table says otherwise.

Top-level ports (pso_top)
-------------------------

Pixel streams
~~~~~~~~~~~~~

Each of the four streams (n = 0 to 3) carries one pixel per cycle while `valid` is 1. There is no backpressure.

=====================  =====  =========  =====================================================
Port                   Width  Direction  Meaning
=====================  =====  =========  =====================================================
`pix_in<n>_valid`      1      in         a pixel is present
`pix_in<n>_data`       30     in         {R[29:20], G[19:10], B[9:0]}, 10 bits each
`pix_in<n>_sof`        1      in         first pixel of a frame (row 0, column 0)
`pix_in<n>_eol`        1      in         last pixel of an input line
`pix_out<n>_valid`     1      out        an output pixel is present
`pix_out<n>_data`      30     out        {R, G, B} as above
`pix_out<n>_sof`       1      out        first pixel of output row 0
`pix_out<n>_eol`       1      out        last pixel of an output row
=====================  =====  =========  =====================================================

An input line holds the active width W plus four guard columns on each side, W + 8 pixels on consecutive cycles. `valid` must stay 1 from the first pixel of a line to its `eol`. Lines may follow each other with no gap. `sof` and `eol` are read only while `valid` is 1. The four streams must be presented in lockstep, so `pix_in0_sof` marks the frame start for all of them. Pixels are ignored while the core is in reset, and so are lines outside a frame (before its `sof`, or after its row H - 1).

An output line holds W pixels on consecutive cycles. Output row 0 carries `sof` on its first pixel, and every output row carries `eol` on its last.

AXI4 master
~~~~~~~~~~~

The wear merge drives a 128-bit AXI4 master. Every transaction uses ID 0, bursts of type INCR, 16-byte beats (`axsize` = 4), `axcache` = 4'b0011, `axprot` = 0, `axlock` = 0 and `axqos` = 0.

==================  =====  =========  ==================================
Port                Width  Direction  Meaning
==================  =====  =========  ==================================
`axi_awid`          4      out        0
`axi_awaddr`        32     out        burst start address, 16-byte aligned
`axi_awlen`         8      out        beats minus 1 (0 to 15)
`axi_awsize`        3      out        4
`axi_awburst`       2      out        1 (INCR)
`axi_awlock`        1      out        0
`axi_awcache`       4      out        4'b0011
`axi_awprot`        3      out        0
`axi_awqos`         4      out        0
`axi_awvalid`       1      out
`axi_awready`       1      in
`axi_wdata`         128    out        two wear-map entries, lower address in [63:0]
`axi_wstrb`         16     out        per byte; 0 for every entry that is not written
`axi_wlast`         1      out
`axi_wvalid`        1      out
`axi_wready`        1      in
`axi_bid`           4      in         ignored
`axi_bresp`         2      in         0 (OKAY) or an error
`axi_bvalid`        1      in
`axi_bready`        1      out        always 1 out of reset
`axi_arid`          4      out        0
`axi_araddr`        32     out
`axi_arlen`         8      out
`axi_arsize`        3      out        4
`axi_arburst`       2      out        1
`axi_arlock`        1      out        0
`axi_arcache`       4      out        4'b0011
`axi_arprot`        3      out        0
`axi_arqos`         4      out        0
`axi_arvalid`       1      out
`axi_arready`       1      in
`axi_rid`           4      in         ignored
`axi_rdata`         128    in
`axi_rresp`         2      in
`axi_rlast`         1      in         ignored; the merge counts beats
`axi_rvalid`        1      in
`axi_rready`        1      out
==================  =====  =========  ==================================

The AXI4 interface shares `rst_n` with the NoC port. Every valid output of the master (`axi_awvalid`, `axi_wvalid` and `axi_arvalid`) is 0 for the whole time that `rst_n` is low, as AXI4 requires of a master, and stays 0 until the core leaves reset. The stress partition receives its reset through registers one or two `clk` edges after `rst_n` falls, so the top gates each valid beside its port with a flag. The flag comes from the reset synchronizer `u_axi_valid_sync`, which `rst_n` clears asynchronously and which releases it after two `clk` edges. Like the other reset synchronizers, it is bypassed while `scan_mode` is 1. A gate-level simulation that starts from random register values shows the rule only from the first `clk` edge, because the random values are deposited after the time-zero reset event.

Register ring
~~~~~~~~~~~~~

=================  =====  =========  ========================================
Port               Width  Direction  Meaning
=================  =====  =========  ========================================
`ring_in_valid`    1      in         a flit is present (ring_clk)
`ring_in_flit`     50     in         flit, format below
`ring_out_valid`   1      out        a flit is present (ring_clk)
`ring_out_flit`    50     out
=================  =====  =========  ========================================

A flit is {response[49], write[48], address[47:32], data[31:0]}. A request has response 0. The node's window is address 0x4000 to 0x4FFF. Every flit that enters is sent out exactly two `ring_clk` cycles later. A request in the window that the node executes leaves with response 1 (a read also carries the data). Every other flit, including a request that the node cannot execute now, leaves unchanged.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  =========  =========================================================
Port            Width  Direction  Meaning
==============  =====  =========  =========================================================
`clk`           1      in         core clock, 941 ps
`rst_n`         1      in         core reset, active low, asserted asynchronously
`ring_clk`      1      in         register ring clock, 5 ns, asynchronous to `clk`
`ring_rst_n`    1      in         ring reset, active low, asserted asynchronously
`scan_en`       1      in         scan shift enable
`scan_mode`     1      in         scan test mode: bypasses the reset synchronizers
`scan_in`       10     in         chains 0 to 3 through the slices, 4 to 7 through stress, 8 `clk`, 9 `ring_clk`
`scan_out`      10     out
==============  =====  =========  =========================================================

`scan_en` and `scan_mode` must be 0 in functional operation. With `scan_mode` at 1 the reset pins reach the logic without their synchronizers, as scan test needs.

Reset lengths and first access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =============================  ==================================================================
Reset             Minimum low time               First access after it rises
================  =============================  ==================================================================
`rst_n`           10 ns (2 `ring_clk` periods)   a pixel or `sof` on the 8th `clk` edge after the rising edge is accepted; ring requests to core-held registers are executed from 3 `ring_clk` edges after the core has left reset
`ring_rst_n`      25 ns (5 `ring_clk` periods)   a flit on the 4th `ring_clk` edge after the rising edge is handled
================  =============================  ==================================================================

The derivation of these lengths is in the specification (Resets).

Partition ports
---------------

pso_slice
~~~~~~~~~

==================  =========  =========  =====================================================
Port                Width      Direction  Meaning
==================  =========  =========  =====================================================
`clk`               1          in
`rst_n`             1          in         synchronous, active low, from the top's reset pipeline; pixels are ignored at every edge that samples `rst_n` at 0
`slice_index`       2          in         strap: 0 to 3, west to east
`pix_in_valid`      1          in         stream as at the top
`pix_in_data`       30         in
`pix_in_sof`        1          in
`pix_in_eol`        1          in
`pix_out_valid`     1          out
`pix_out_data`      30         out
`pix_out_sof`       1          out
`pix_out_eol`       1          out
`orbit_load`        1          in         the per-frame set below is valid
`orbit_dx`          3          in         signed, -2 to +2
`orbit_dy`          2          in         signed, -1 to +1
`orbit_hcoef`       8 H_TAPS   in         tap t in [8t+7:8t], signed
`orbit_vcoef`       32         in         tap t in [8t+7:8t], signed
`frame_width`       11         in         W
`frame_height`      13         in         H
`frame_error`       1          out        one-cycle pulse: a frame started before the flush ended
`scan_en`           1          in
`scan_in`           4          in
`scan_out`          4          out
==================  =========  =========  =====================================================

pso_stress
~~~~~~~~~~

====================  =====  =========  =======================================================
Port                  Width  Direction  Meaning
====================  =====  =========  =======================================================
`clk`, `rst_n`        1      in         as for the slice
`lane<k>_valid`       1      in         k = 0 to 3: slice k's output stream from its tap pipeline
`lane<k>_data`        30     in
`lane<k>_sof`         1      in
`lane<k>_eol`         1      in
`orbit_load`          1      in         the set below is valid
`frame_tag`           8      in
`wear_enable`         1      in
`wear_map`            1      in         0 selects map A, 1 map B
`frame_width`         11     in
`frame_height`        13     in
`cfg_valid`           1      in         configuration port, see below
`cfg_write`           1      in
`cfg_addr`            12     in
`cfg_data`            32     in
`cfg_rdata`           32     out        read data, 2 cycles after a read request, else 0
`status_overrun`      1      out        sticky flags, as in STRESS_STATUS
`status_read_error`   1      out
`status_write_error`  1      out
`status_map_busy`     2      out
`axi_*`                      both       as at the top
`scan_en`             1      in
`scan_in`             4      in
`scan_out`            4      out
====================  =====  =========  =======================================================

Configuration port
~~~~~~~~~~~~~~~~~~

The core-domain configuration port carries one request per cycle from the ring's write FIFO: `cfg_valid`, `cfg_write`, `cfg_addr` (the address within the window, 12 bits) and `cfg_data`. The top executes addresses 0x000 to 0x0FF itself, and `pso_stress` executes 0x100 to 0x1FF. A read's data is taken from `cfg_rdata` exactly 2 cycles after the request. A write takes effect in the cycle after the request.

Registers
---------

Addresses are ring addresses. Registers are 32 bits wide, and bits that a table does not name read 0 and ignore writes. RW registers read back what was written. A write to a read-only register is executed and has no effect. Reset values are given in hexadecimal.

Core-held registers of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===========  ======  ==========  ===============================================================
Name               Address      Access  Reset       Fields
=================  ===========  ======  ==========  ===============================================================
CONTROL            0x4000       RW      0           [0] wear enable, [1] wear map (0 = A, 1 = B)
COMMIT             0x4001       W, R    0           a write of any value requests a commit; read [0]: commit pending
ORBIT_CONFIG       0x4002       RW      0           [3:0] index of the last table entry, [15:8] frames per step minus 1
GEOMETRY           0x4003       RW      10E00780    [10:0] width W, [28:16] height H
STATUS             0x4004       R       0           [3:0] frame error of slice 0 to 3 (sticky), [8] commit pending, [23:16] tag of the last launched set
STATUS_CLEAR       0x4005       W       \-          a 1 in [3:0] clears that slice's frame error
ORBIT_TABLE[i]     0x4010 + i   RW      0           i = 0 to 15: [6:0] x in sixteenths of a pixel, signed; [13:8] y in sixteenths of a row, signed
HKERNEL[4t + j]    0x4020 + 4t + j  RW  see below   term j (0 to 3) of horizontal tap t (0 to H_TAPS - 1): [17:0], signed
VKERNEL[4t + j]    0x4040 + 4t + j  RW  see below   term j of vertical tap t (0 to 3): [17:0], signed
=================  ===========  ======  ==========  ===============================================================

The kernel registers reset to linear interpolation. For the horizontal kernel, tap c = floor((H_TAPS - 1) / 2) resets to terms (65536, -4096, 0, 0) and tap c + 1 to (0, 4096, 0, 0), and the other taps to 0. The vertical kernel does the same with c = 1. At phase 0 this kernel gives the identity filter.

Width must be a multiple of 4 from 16 to 1,920, and height a multiple of 4 from 8 to 4,320. Other values give unspecified output and wear.

Stress registers
~~~~~~~~~~~~~~~~

=================  ===========  ======  ======  ==================================================================
Name               Address      Access  Reset   Fields
=================  ===========  ======  ======  ==================================================================
PWL[16c + s]       0x4100 + 16c + s  RW  0      colour c (0 = R, 1 = G, 2 = B), segment s: [7:0] base, [15:8] slope
MAP_A_BASE         0x4130       RW      0       [31:4] base address of wear map A; [3:0] read 0
MAP_B_BASE         0x4131       RW      0       wear map B
STRESS_STATUS      0x4132       R       0       [0] overrun, [1] read error, [2] write error (sticky); [3] map A busy, [4] map B busy; [15:8] tag of the last frame whose merge completed, which a frame cut before the first four pixels of row 3 of its last block row does not update
LOST_COUNT         0x4133       R       0       blocks lost, saturating at 0xFFFFFFFF
STRESS_CLEAR       0x4134       W       \-      [0] clears overrun, [1] read error, [2] write error, [3] LOST_COUNT
=================  ===========  ======  ======  ==================================================================

Ring-domain registers
~~~~~~~~~~~~~~~~~~~~~

========  =======  ======  ==========  ==============================================================================
Name      Address  Access  Reset       Fields
========  =======  ======  ==========  ==============================================================================
RING_ID   0x4F00   R       50534F01    block identifier and version
MIRROR    0x4F01   R       0           [0] core active; [4:1] slice frame errors; [5] overrun, [6] read error, [7] write error; [8] map A busy, [9] map B busy; [10] commit pending; [23:16] tag of the last launched set
========  =======  ======  ==========  ==============================================================================

MIRROR is refreshed from the core domain at least every 16 `ring_clk` cycles while the core is active. While the core is in reset it reads 0. Every other address in the window that no table names reads 0 and ignores writes, and addresses 0x4200 to 0x4FFF are ring-domain addresses, whose reads are executed at once.

Ring request handling
---------------------

================================================  ================================================================================
Request                                           Outcome
================================================  ================================================================================
read of RING_ID or MIRROR                         executed at once
write to a ring-domain address                    executed, no effect
write to a core-held address                      executed if the core is active and the write FIFO has room; else returned unchanged
read of a core-held address, first attempt        returned unchanged; the node starts a fetch of that address if none is in flight or held
read of a core-held address whose fetch is held   executed with the fetched value, and the held value is released
================================================  ================================================================================

A fetch passes through the write FIFO behind every write accepted before it, so the value that it returns includes them. A held value is released when it is read, when a write to a core-held register is accepted, when the core is reset, or 256 `ring_clk` cycles after it arrived. A fetch in flight when such a write is accepted is dropped on arrival. The node fetches one address at a time.

A sender must issue its next request to this block only after the previous one has returned with response 1. Two outstanding writes from one sender can otherwise execute out of order after a refusal, and a commit can overtake the writes that it should follow.

Where requests meet
-------------------

===========================================================  ======================================================================================================
Meeting                                                      Outcome
===========================================================  ======================================================================================================
lane bank update against a merge read of the same bank       the lane is served first; the merge read waits for a free cycle of that bank
merge read of a finished entry against the next block row    if the lane's first update of that block in the next block row has been issued, the entry is lost and counted, and its write strobes are 0
AXI4 read against an earlier write to the same address       no read of a block row is issued before every write response of the previous block row has returned, so the read sees the write
ring write against a commit                                  the shadows take the working copies as they stand at the frame start that takes the commit, so every write executed before that cycle is part of it
configuration write during a frame                           top registers are sampled at frame start (CONTROL, GEOMETRY) or at commit (table, kernels); stress registers act from the next cycle, except MAP_A_BASE and MAP_B_BASE, which each frame takes with its first pixel on lane 0
commit and frame start in one cycle                          the commit is taken at the next frame start
`orbit_load` against frame start                             the set launched at a frame start is the one finished before it; a set still being computed goes to the next frame
write FIFO full                                              the request is returned unchanged and retried by its sender
two senders reading core-held registers                      order is free: one read is fetched at a time, the other is returned until the node is free
===========================================================  ======================================================================================================
