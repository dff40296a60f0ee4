H_TAPS trial synthesis
======================

The number of horizontal taps was chosen by synthesizing `pso_slice` with the project's flow (`make synth LEVEL=pso_slice`, the flow's settings as of this run) at three values, each in a copy of the checkout with only `H_TAPS` changed in `pso_pkg`. The count is the mapped cell count of the synthesized netlist before the scan swap (the `cells` line of build/pso_slice/reports/synth_stat.txt).

=======  ==============  ===================
H_TAPS   Cells           Off the 22,000 plan
=======  ==============  ===================
4        18,054          -3,946
5        20,132          -1,868
6        22,642          +642
=======  ==============  ===================

Six taps bring the slice nearest its estimate of 22,000 cells, so `H_TAPS` is 6. The model vectors were regenerated for six taps (`python3 model/make_cases.py`), the model's self-tests passed (16 passed, 0 failed), and all eleven bench runs passed at six taps (`tb/run_bench.sh`).

The other levels were off their estimates at the same synthesis, with `H_TAPS` set: `pso_stress` had 34,889 cells against 19,000, and `pso_top` 12,470 against 10,000. Neither count was padded or cut. Stress is larger because its merge holds three replayed burst sequences, the R, AW, W and AR queues and three block-row slots, and each of its 48 PWL entries has its own clock gate and a 16:1 selection in each of four lanes.
