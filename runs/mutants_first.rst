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
