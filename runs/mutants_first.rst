Mutants and coverage, first runs
================================

The command was `signoff run signoff/LEVEL.toml --only mutants,coverage` (with bench at the partitions), at six cores for the top and four for each partition.

Top, first run
--------------

The first run at the top, on the bench as first written and with `H_TAPS` at 4, caught 25 of 30 mutants in the draw over all modules, one short of the 85% bar, and passed the control draw. Coverage passed.

::

    FAIL  mutants      1 of 2 items passed, 329 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  coverage     3 of 3 items passed, 39 s

The survivors were read one by one against the RTL and the specification. Two had a missing test: the map busy bits were never checked to return to idle with a map that no frame had used, and a ring reset in scan mode (where the reset pins bypass their synchronizers) was never run. The bench now checks both (`+test=workload`, `+test=reset_ring`), and it also sends lines outside a frame and judges the pixels of a frame that an early frame cuts (`+test=blanking`).

Three survivors change nothing at the ports under any input that the specification allows. Each was shown so by reading the RTL and by a probe run, not by a proof:

- `input_column` stuck at 1 in the slice's column counter only adds line starts where a legal line start follows anyway before the aligner can use them, unless `valid` drops inside a line, which the interface forbids.
- the vertical filter's start marker not cleared leaves the filter two to four cycles after a restart, while the new frame's row 0, which never produces output, is in the filter.
- the generator's phase register loaded in every cycle but the start differs only in the priming cycle after a start, in which no multiply uses the phase.

Top, second run
---------------

After `H_TAPS` was set to 6 and the bench checks above were added, the run caught 29 of 30 over all modules and 18 of 20 in control logic, and passed.

Partitions
----------

With the bench of the top running at each partition's instance, `pso_slice` and `pso_stress` each passed bench, mutants and coverage (PARTIAL verdicts, since only these checks ran). The first attempt failed to build the bench because each partition's configuration named only its own SRAM, while the bench simulates both kinds. Each partition configuration now names both SRAM models.

Survivors of run 6
------------------

The sign-off runs of run 6 passed the mutant check at every level but left 17 survivors (5 at the top, 5 in the slice, 7 in stress). Each was read against the RTL and the specification, and rebuilt by hand in a scratch copy of the RTL, which was run both on the bench's own start and on the sign-off runs' start with every unknown register bit at 1 (`+verilator+rand+reset+1`). Under the second start the bench as it stood passed the stress block-sum mutant (`pixel_valid` stuck at 0 as the condition of `sum_eol`), which the all-zero start already caught.

The bench now catches 8 of them:

=====================================================================  ============  ==================================================================
Mutant                                                                 Test          Check that fails
=====================================================================  ============  ==================================================================
``u_reset.core_pipe[2]`` stuck at 1 (top)                              reset_blank   a line whose sof falls inside the core reset pipeline is ignored
``pixel_valid`` stuck at 0 for ``sum_eol`` (top, stress)               blanking      wear of a frame cut in output row 7, by the specification's rule
``active_tag[2]`` stuck at 0 (stress)                                  orbit         ``STRESS_STATUS[15:8]`` holds the tag of the last merged frame
``active_after[3]`` stuck at 0 in the data bursts (stress)             merge         a 588-pixel frame whose map A crosses a 4 KB page
``segment_end[lane]`` stuck at 1 in the read bursts (stress)           merge         no read burst earlier than 17 edges after its blocks' last pixel
``lane[0]`` stuck at 1 in the response bursts (stress)                 errors        lane 0's write response in block row 1 alone is slowed
``lane[0]`` inverted in ``lane + step`` (stress)                       merge         the 588-pixel frame above
``push`` stuck at 0 for the AW queue's spare entry (stress)            errors        the AXI4 model holds each write request for 12 cycles
=====================================================================  ============  ==================================================================

The 17-edge bound is measured on this design (the shortest gap in every test on the real RTL), not taken from the specification, so it must change with the depth of the wear tap or stress pipelines.

The other nine change nothing at the ports under any input and configuration that the specification allows. Each was shown so by reading the RTL and by a probe run of the bench on the mutant, not by a proof: the three top survivors of the first run above (two of which were drawn again in the slice), the capture register of pair 0, bank 1 (always refilled by a read before use), the reset value of ``set_height`` (replaced in cycle 6 of the first frame, read only at row 0's end of line), the flush term ``!input_line`` (flush lines have row H - 1 >= 7 while the first output row is at most 3), the edge gate's enable stuck at 1 (``predicted`` samples the edge pixel only after a load), and the block-sum ``last_row`` update (a false finish needs one lane cut after 1 to 3 pixels of row 3 while the four lanes run in lockstep).

While writing the cut-frame wear reference, the RTL was read to drop a block row that is cut after only 1 to 3 pixels of its row 3, where the specification (Wear merge) merges it with the rows already added and drops only the group of fewer than four pixels. The bench's cut stayed clear of that case. The test ``cut_rows`` (below) later showed the drop, and the RTL was changed.

The 11 bench runs pass on the RTL, with 3% more simulated cycles than before (293,428 against 284,834).

Cut block rows
--------------

The test ``cut_rows`` runs a 32 x 8 frame whose last block row (output rows 4 to 7) is cut by an early frame at 11 chosen pixels: in rows 0 to 2, at the start of row 3, after 1, 2 and 3 pixels of row 3, and after one or more whole groups of row 3. For each cut it checks the DRAM wear map against the specification's rule, LOST_COUNT = 0, STRESS_STATUS, and whether the merge read the block row. On the RTL of commit 92190af three cuts failed, each as

.. code-block:: text

   BENCH FAIL cut_rows edge 17979: row 3 after 1 pixel: block row 1 of frame 9 dropped without a merge, expected a merge of rows 0 to 2
   3 of 11 cuts disagree with the specification

The block sum announced a block row to the merge only when the first whole group of row 3 of block 0 was issued, and declared a cut row finished only when a row-3 group had been issued, so a row cut inside its first row-3 group was never merged. Since commit f22cad5 the block sum notes a row 3 that has begun, the cut announces such a row and finishes it in the banks, and the cut row's map stays busy for four cycles until the merge holds the row. All 11 cuts pass, and the 12 bench runs pass.

The stress mutant run on that RTL (signoff command, bench, mutants and coverage only) passed, with two survivors in control logic:

- the reset of the block sum's ``handover`` shift register (rst_n stuck at 1 for it). While the core reset is low, ``start_pixel`` is held at 0, so the register shifts in zeros and is clear after four cycles, well inside the core reset's minimum of 10 ns (Reset lengths and first access, in the interface description).
- ``last_row`` updated on every cycle in lane 1. Only lane 0 announces block rows, and a lane's finish at a cut is the same whether ``last_row`` holds the last issued row or the last pixel's row, since a partial row-3 group now finishes the row too.

Both were judged by reading the RTL, not by a proof or a probe run.

Wear merge and ring node faults
-------------------------------

Commit ac7e335 mends four faults of the wear merge and one of the ring node, each with a bench run that fails on the
earlier RTL (``wear_bound``, ``split_response``, ``row_queue``, ``cut_idle``, ``reset_fall``). The design bench
keeps its limit of twelve runs, so the five runs form an extra bench in each sign-off configuration, which the
mutant and coverage checks run but a release does not count. The merge test now holds one write response for
700 cycles, so that 21 responses return on consecutive cycles. Without that, a mutant of the response sequence's
``fresh`` flag survived, since the new response queue absorbs a one-cycle gap.

The sign-off command's bench, mutant and coverage checks on commit 5284680:

=========  ================  =====================  ==========================================
Level      Mutants, all      Mutants, control       Survivors
=========  ================  =====================  ==========================================
pso_stress 30 of 30          18 of 20               the ``handover`` reset and lane 1's ``last_row`` above
pso_top    29 of 30          18 of 20               the three of the first run, in slice 1, slice 2 and the
                                                    coefficient generator
pso_slice  26 of 30          17 of 20               seven, two of them new (below)
=========  ================  =====================  ==========================================

At pso_stress and pso_top each survivor was drawn and judged before (above). The slice's RTL did not change, but
its draw did. Five of its survivors were judged before: the capture register of pair 0, bank 1, the reset value of
``set_height``, the flush term ``!input_line``, the vertical filter's marker and the edge gate's enable. The two new
ones are the frame set's ``triple_load`` stuck at 1 and its clock gate's enable held at 1 during reset. Either makes
the triple registers load in every cycle. They hold three times the kernel registers, which change only at a set
load, so a load in every other cycle writes the value that they already hold, and the reset branch sets the same
reset values as before. All were judged by reading the RTL only, with no probe run.

Map handover and idle probe
---------------------------

Commit d8b5414 starts the block sum's four-cycle ``handover`` at every block row push, not only at a push made by a
cut, and commit 64e889f adds the wear-map idle probe to the bench (a monitor bound into the testbench, which reads
``pso_stress``'s ports and fails a run when the merge issues a burst to a map after that map read idle, or when a cut
frame's map reads idle later than the specification's bound). The probe stands in the extra bench of the slice and
stress configurations. The top's configuration leaves it out, because the top's mutation runs flatten
``pso_stress`` and its ports with it.

The sign-off command's bench, mutant and coverage checks on commit 64e889f (stress) and on the same tree with the
top's configuration mended (top, slice):

=========  ================  =====================  ==========================================
Level      Mutants, all      Mutants, control       Survivors
=========  ================  =====================  ==========================================
pso_stress 29 of 30          17 of 20               four, three of them new (below)
pso_top    29 of 30          18 of 20               the three judged before
pso_slice  26 of 30          17 of 20               the seven judged before
=========  ================  =====================  ==========================================

The new stress survivors were judged by reading the RTL, with no probe run:

- the enable of ``handover_map`` with ``cut_push`` inverted (lane 0), which loads ``active_map`` in nearly every
  cycle. ``active_map`` changes only at a lane frame start, and the early frame's first pixel reaches the lanes many
  cycles after the four-cycle handover has ended, so the register holds the same map whenever ``handover`` is set.
- ``last_row`` updated in every cycle in lane 1 (drawn again), and lane 3's ``row3_begin`` stuck at 0. Only lane 0's
  ``row_push`` reaches the merge, and lane 0's handover covers the map for every lane, since the lanes run in
  lockstep; a lane's finish at a cut does not depend on either.
- the reset of ``handover`` (drawn again), cleared by the zeros that it shifts in during the core reset's minimum of
  10 ns, as above.
