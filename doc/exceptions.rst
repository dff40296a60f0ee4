Aomori-PSO timing exceptions
============================

Aomori-PSO has two unrelated clocks (``clk`` and ``ring_clk``), two resets that are asserted asynchronously, and scan ports at the west end of the strip. These are the only places where the constraints set a timing exception. Every exception is in the constraints of ``pso_top``. The partitions have one clock each and receive a registered synchronous reset, so their constraints set no exception in either mode (run 5, read with the script below). Case analysis (``scan_en``, ``scan_mode`` and the fixed AXI4 fields) is not an exception and is not listed here.

Listing the exceptions
----------------------

``scripts/exceptions.tcl`` reads a level's final database and the constraints of each mode, and lists every ``set_false_path``, ``set_max_delay``, ``set_min_delay`` and ``set_multicycle_path`` with its line, its reason and the endpoints that it covers. The endpoints of an exception are those of the paths that its ``-from``, ``-through`` and ``-to`` lists select, searched with the exception left out, on the setup side, the hold side or both as the exception applies. Paths that start at a port without an input delay are included, because a reset port has none. You run it from the repository root:

.. code-block:: sh

   LEVEL=pso_top openroad -threads 4 -no_init -exit scripts/exceptions.tcl

``BUILD_DIR`` names the folder that holds ``LEVEL/final.odb`` and the partitions' ``views/`` (``build`` by default), ``MODES`` the modes (``func shift``), and ``FIGURE_DIR`` the folder of the report ``LEVEL_exceptions.rpt``, which lists every endpoint. The script fails when a file is missing or when the constraints give a warning.

Exceptions at the top
---------------------

The figures below come from run 5's final databases and today's constraints. The script prints, for example::

   exceptions: func line 101, set_max_delay max, 11 endpoints, for example _13655_/B
   exceptions: shift line 73, set_max_delay max, 469 endpoints, for example core_active$_SDFF_PN0_/D
   exceptions: pso_top, 14 exceptions covering 1641 endpoints over every mode

.. list-table::
   :header-rows: 1
   :widths: 6 26 10 28 30

   * - Mode
     - Exception
     - Endpoints
     - Covered endpoints
     - Reason
   * - func
     - ``set_false_path -from scan_in[*]``
     - 10
     - The eight partition scan inputs (``u_slice0/scan_in[0]`` to ``[3]``, ``u_stress/scan_in[0]`` to ``[3]``) and the ``SI`` pins of the first flops of the top's chains 8 and 9 (``ring_out_flit[44]``, ``shadow_table[136]``).
     - Scan data moves only while shifting, and the shift mode times these paths at 10 ns. The chains end up to 700 um from the west ports.
   * - func
     - ``set_false_path -to scan_out[*]``
     - 10
     - The ten ports ``scan_out[0]`` to ``scan_out[9]``.
     - As above, for the chain outputs.
   * - func
     - ``set_max_delay 941 -ignore_clock_latency -from {rst_n ring_rst_n}``
     - 11
     - The reset pins of the eight flops of the four reset synchronizers (``u_reset.u_core_reset_sync.stage1``, ``RESETN`` pin), and three gate inputs of the ``scan_mode`` bypass (``_13655_/B``), where case analysis ends the path.
     - The resets are asserted asynchronously and released through synchronizers, so the assertion is bounded to one core period to reach every synchronizer.
   * - func
     - ``set_false_path -hold -from {rst_n ring_rst_n}``
     - 11
     - The same eleven pins.
     - An asynchronous assertion has no hold relation.
   * - func
     - ``set_max_delay 941 -ignore_clock_latency -from clk -to ring_clk``
     - 80
     - Ring-side registers of the ring node that take core data under a handshake (``u_ring_node.mirror``, ``held_data``, ``hold_count``, ``fetch_state``), and the first stages of the read pointer, request and core active synchronizers (``u_message.u_request_sync.stage1``).
     - The clocks are unrelated. The skew of each crossing is bounded to one core period.
   * - func
     - ``set_max_delay 941 -ignore_clock_latency -from ring_clk -to clk``
     - 85
     - Core-side registers that read the write FIFO entries (``u_config.cfg_addr[0]``, ``cfg_data``, ``u_regfile.request_data``), and the first stages of the write pointer and acknowledge synchronizers.
     - As above.
   * - func
     - ``set_false_path -hold -from clk -to ring_clk``, and the reverse
     - 80 and 85
     - The endpoints of the two bounds above.
     - A crossing between unrelated clocks has no hold relation.
   * - shift
     - ``set_max_delay 941 -ignore_clock_latency -from {rst_n ring_rst_n} -to [all_registers]``
     - 469
     - In shift mode ``scan_mode`` bypasses the synchronizers, so the raw resets reach the eight synchronizer flops and 461 registers with a synchronous reset (``core_active``, ``u_write_fifo.entries``, ``ring_out_flit``).
     - The assertion keeps its functional bound. The bound is limited to registers, since a port budget on the core clock had carried the crossings' bound into the ring clock's registers (run 5: -4.15 ns at SS).
   * - shift
     - ``set_false_path -hold -from {rst_n ring_rst_n}``
     - 470
     - The same 469 register pins and the port ``ring_out_valid``.
     - An asynchronous assertion has no hold relation.
   * - shift
     - The four crossing exceptions of the functional mode
     - 80, 85, 80, 85
     - The same endpoints as in the functional mode.
     - The clocks stay unrelated in shift mode.

In run 5 the 14 exceptions (8 in func, 6 in shift) cover 1,641 endpoints, 372 in func and 1,269 in shift. Counted once in each mode, 196 endpoints in func and 551 in shift are excepted, while the top has 4,327 registers.

None of them is wider than its reason. The scan exceptions name single ports and cover only the first element of each chain or the output port. The reset bounds start at the two reset ports, so they cover nothing but the synchronizers in func mode and the registers behind the bypass in shift mode. The crossing exceptions name both clocks, so they leave every path within one clock timed, and their 165 endpoints are synchronizer first stages or registers that read data held steady by the FIFO or the message handshake. Every bound is one core period (941 ps).

When a run changes the netlist, rerun the script on its final databases and update the counts here with the run's name.
