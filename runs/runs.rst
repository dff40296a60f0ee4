Runs
====

One line for each run that decided something. Stage names are the flow's. WNS and hold come from the stage's own reports, and from signoff where the stage is sign-off. Area is standard-cell area with taps, macros left out.

===========================  ===========  ===========  =============  ==========  ==========  ========  ====  ==========  ==================================
Run                          Level        Stage        WNS at SS      TNS at SS   Hold (FF)   Overflow  DRC   Area (um2)  Record
===========================  ===========  ===========  =============  ==========  ==========  ========  ====  ==========  ==================================
H_TAPS trial at 4, 5, 6      pso_slice    synthesis    \-             \-          \-          \-        \-    \-          h_taps_trial.rst
Placement A                  pso_slice    placement    +46.5 ps       0           -1.0 ps     \-        \-    3,824       placement_first.rst
Placement A                  pso_stress   placement    -141.3 ps      -19.5 ns    -2.9 ps     \-        \-    5,677       placement_first.rst
Placement A                  pso_top      placement    -235.9 ps      -9.7 ns     +24.1 ps    \-        \-    3,010       placement_first.rst
Placement B                  pso_slice    placement    +46.5 ps       0           -1.0 ps     \-        \-    3,824       placement_first.rst
Placement B                  pso_stress   placement    -6.2 ps        -44.9 ps    -2.9 ps     \-        \-    5,679       placement_first.rst
Placement B                  pso_top      placement    -166.1 ps      -4.4 ns     +24.1 ps    \-        \-    3,012       placement_first.rst
Full pass, run 1             pso_slice    sign-off     +37.6 ps       0           +0.5 ps     0         0     3,896       first_full_pass.rst
Full pass, run 1             pso_stress   routing      +0.1 ps (GR)   0           +8.0 ps     0         1120  \-          first_full_pass.rst
Full pass, run 3             pso_slice    sign-off     +46.5 ps       0           -3.8 ps     0         0     4,037       first_full_pass.rst
Full pass, run 3             pso_stress   sign-off     +8.9 ps        0           -1.7 ps     0         0     6,019       first_full_pass.rst
Full pass, run 1             pso_top      placement    +4.5 ps        0           +21.6 ps    \-        \-    3,117       first_full_pass.rst
Full pass, run 4             pso_slice    sign-off     +47.8 ps       0           +2.4 ps     0         0     3,983       first_full_pass.rst
Full pass, run 4             pso_stress   sign-off     -6.1 ps        -36.9 ps    +3.2 ps     0         0     5,965       first_full_pass.rst
Top tree, attempt 1          pso_top      clock tree   -975.5 ps      -79.8 ns    -395.8 ps   \-        \-    \-          first_full_pass.rst
Top tree, attempt 3          pso_top      clock tree   -173.5 ps      -15.4 ns    -163.4 ps   \-        \-    \-          first_full_pass.rst
Top tree, attempt 4          pso_top      clock tree   -75.6 ps       -3.5 ns     -134.8 ps   \-        \-    \-          first_full_pass.rst
Top, west region 40 um       pso_top      clock tree   -51.0 ps       -325 ps     -54.8 ps    \-        \-    \-          first_full_pass.rst
Top, congestion map          pso_top      routing      \- (GR)        \-          \-          141,623   \-    \-          first_full_pass.rst
Top, 40 um, fenced outputs   pso_top      routing      -67.6 ps (GR)  -3.6 ns     +0.9 ps     0         \-    \-          first_full_pass.rst
Top, channel spine           pso_top      routing      -48.1 ps (GR)  -212 ps     +3.0 ps     0         \-    \-          first_full_pass.rst
Full pass, run 5             pso_stress   sign-off     +8.3 ps        0           +5.1 ps     0         0     5,967       first_full_pass.rst
Full pass, run 5             pso_top      routing      -10.4 ps (GR)  -25.1 ps    +4.9 ps     0         \-    \-          first_full_pass.rst
Full pass, run 5             pso_slice    sign-off     +46.3 ps       0           +3.9 ps     0         0     3,984       first_full_pass.rst
Full pass, run 5             pso_top      sign-off     -163.7 ps      -11.08 ns   -32.8 ps    0         0     3,189       first_full_pass.rst
Run 6, top trial 1           pso_top      placement    -750.1 ps      -2.24 ns    +15.3 ps    \-        \-    2,928       closure.rst
Run 6, top trial 2           pso_top      clock tree   -39.7 ps       -148.5 ps   -10.2 ps    \-        \-    \-          closure.rst
Run 6, top trial 3           pso_top      clock tree   -8.6 ps        -13.7 ps    -8.2 ps     \-        \-    \-          closure.rst
Run 6, top trial 3           pso_top      routing      -48.5 ps (GR)  -348.9 ps   +7.0 ps     0         \-    \-          closure.rst
Run 6, top trial 3, balance  pso_top      routing      -27.2 ps (GR)  -243.4 ps   +7.0 ps     0         \-    \-          closure.rst
Run 6, first sign-off        pso_slice    sign-off     +30.3 ps       0           +11.2 ps    0         0     3,982       closure.rst
Run 6                        pso_slice    sign-off     +29.1 ps       0           +3.2 ps     0         0     3,984       closure.rst
Run 6                        pso_stress   sign-off     +8.7 ps        0           +10.6 ps    0         0     5,977       closure.rst
Run 6                        pso_top      sign-off     -6.6 ps        -13.0 ps    -14.9 ps    0         0     3,045       closure.rst
Run 6, B0                    pso_slice    sign-off     +6.0 ps        0           +4.1 ps     0         0     4,021       closure.rst
Run 6, B0                    pso_stress   sign-off     -23.8 ps       -571.7 ps   -1.0 ps     0         0     6,015       closure.rst
Run 7, first slice ECO       pso_slice    ECO          +31.2 ps       0           -18.6 ps    0         \-    \-          closure.rst
Run 7, slice ECO             pso_slice    ECO          +29.6 ps       0           -0.1 ps     0         \-    \-          closure.rst
Run 7                        pso_slice    sign-off     +29.7 ps       0           +3.1 ps     0         0     3,986       closure.rst
Run 7                        pso_stress   sign-off     +7.4 ps        0           +11.7 ps    0         0     5,977       closure.rst
Run 7, top trial 1           pso_top      ECO          -1269.0 ps     -4.98 ns    +6.2 ps     0         \-    \-          closure.rst
Run 7, top trial 2           pso_top      ECO          +1.9 ps        0           +6.2 ps     0         \-    \-          closure.rst
Run 7, top ECO               pso_top      ECO          -13.7 ps       -25.2 ps    +7.8 ps     0         \-    \-          closure.rst
Run 7, B0                    pso_slice    sign-off     +2.7 ps        0           +8.1 ps     0         0     4,024       closure.rst
Run 7, first sign-off        pso_top      sign-off     +3.3 ps        0           -23.2 ps    0         0     3,066       closure.rst
Run 7                        pso_top      sign-off     +3.3 ps        0           +2.2 ps     0         0     3,066       closure.rst
Run 7, B0                    pso_stress   sign-off     -15.6 ps       -212.4 ps   -0.5 ps     0         0     6,018       closure.rst
Run 7, B0 touch-up           pso_stress   sign-off     +7.6 ps        0           +8.1 ps     0         0     6,019       closure.rst
Run 7, top B0 trial          pso_top      ECO          -821.9 ps      \-          +6.4 ps     0         \-    \-          closure.rst
Release run                  pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     3,986       release.rst
Release run                  pso_stress   sign-off     +7.4 ps        0           +11.7 ps    0         0     5,977       release.rst
Release run                  pso_top      ECO          -22.1 ps       -35.3 ps    +3.7 ps     0         \-    \-          release.rst
Release run                  pso_top      sign-off     -0.08 ps       -0.08 ps    +7.1 ps     0         0     3,074       release.rst
Release run, flat timing     pso_top      own check    -43.8 ps       -4.11 ns    +1.1 ps     \-        \-    \-          release.rst
Release run, B0              pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     4,024       release.rst
Release run, B0              pso_stress   sign-off     +7.6 ps        0           +8.1 ps     0         0     6,019       release.rst
Release run, B0 trial        pso_top      ECO          -17.6 ps       \-          -1.6 ps     \-        \-    \-          release.rst
Release run 2                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     \-          release.rst
Release run 2                pso_stress   sign-off     +13.9 ps       0           +10.2 ps    0         0     \-          release.rst
Release run 2                pso_top      ECO          -53.1 ps       -238.0 ps   -12.4 ps    0         \-    \-          release.rst
Release run 2, touch-up      pso_top      timing       -17.4 ps       -17.4 ps    +3.8 ps     0         \-    \-          release.rst
Release run 2, B0            pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     \-          release.rst
Release run 2, B0            pso_stress   sign-off     +4.6 ps        0           +7.6 ps     0         0     \-          release.rst
Broadcast spread, trial 1    pso_top      routing      -33.8 ps (GR)  -186 ps     \-          0         \-    \-          closure.rst
Broadcast spread, trial 2    pso_top      CTS          -208.6 ps      -8.89 ns    \-          \-        \-    \-          closure.rst
Broadcast regions, trial 1   pso_top      routing      -589 ps (GR)   -3.84 ns    +4.1 ps     0         \-    3,061       closure.rst
Broadcast regions, trial 2   pso_top      routing      +1.3 ps (GR)   0           +5.5 ps     0         \-    3,002       closure.rst
Release run 3                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     \-          release.rst
Release run 3                pso_stress   sign-off     +12.8 ps       0           +11.2 ps    0         0     \-          release.rst
Release run 3, side run      pso_top      sign-off     +4.3 ps        0           +7.5 ps     0         0     \-          release.rst
Release run 3, B0            pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     \-          release.rst
Release run 3, B0            pso_stress   sign-off     +5.8 ps        0           +8.0 ps     0         0     \-          release.rst
Release run 4                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     \-          release.rst
Release run 4                pso_stress   sign-off     +8.7 ps        0           +12.1 ps    0         0     \-          release.rst
Release run 4                pso_top      sign-off     +7.2 ps        0           +5.7 ps     0         0     \-          release.rst (2 slew pins over)
Release run 4                pso_top      flat timing  -14.8 ps       -24.6 ps    -0.2 ps     \-        \-    \-          release.rst
Release run 4, B0            pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     \-          release.rst
Release run 4, B0            pso_stress   sign-off     +10.5 ps       0           +5.8 ps     0         0     \-          release.rst
Second touch-up, trial       pso_top      sign-off     +7.2 ps        0           +5.7 ps     \-        \-    \-          release.rst (electrical, slack only)
Release run 5                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     \-          release.rst
Release run 5                pso_stress   sign-off     +8.7 ps        0           +12.1 ps    0         0     \-          release.rst
Release run 5, top trial     pso_top      routing      -17.9 ps (GR)  -417.1 ps   +4.7 ps     0         \-    \-          release.rst (new views)
Release run 5, top trial     pso_top      ECO          -761.8 ps      -941.0 ps   -12.6 ps    \-        \-    \-          release.rst (net round slice 0)
Release run 5                pso_top      ECO          -765.1 ps      -865.6 ps   -12.5 ps    \-        \-    \-          release.rst (commit ac45197)
Release run 5                pso_top      ECO          -865.8 ps      -1.59 ns    -8.9 ps     \-        \-    \-          release.rst (commit 353b163)
Release run 5, ECO trial     pso_top      ECO          -869.5 ps      -1.59 ns    -9.4 ps     \-        \-    \-          release.rst (no neighbouring nets)
Release run 5                pso_top      ECO          -46.1 ps       -46.1 ps    -15.8 ps    \-        \-    \-          release.rst (commit a37d845)
Release run 6                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     \-          release.rst
Release run 6                pso_stress   routing      -9.2 ps (GR)   -18.9 ps    +15.0 ps    0         \-    \-          release.rst (RTL of ac7e335)
Release run 6                pso_stress   ECO          -10.5 ps       -14.9 ps    +3.6 ps     \-        \-    \-          release.rst (before repair)
Release run 6                pso_stress   ECO          +9.5 ps        0           +11.4 ps    \-        \-    \-          release.rst (after route)
Release run 6, B0            pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     \-          release.rst
Release run 6                pso_stress   sign-off     +9.8 ps        0           +11.5 ps    0         0     \-          release.rst (RTL of ac7e335)
Release run 6                pso_top      routing      -19.5 ps (GR)  -289.7 ps   +7.6 ps     0         \-    \-          release.rst (RTL of ac7e335)
Release run 6                pso_top      ECO          -35.6 ps       -74.3 ps    -17.9 ps    0         \-    \-          release.rst (routed; ECO stopped)
Release run 7                pso_stress   ECO          +11.9 ps       0           +11.1 ps    \-        \-    \-          release.rst (RTL of d8b5414)
Release run 7                pso_stress   sign-off     +11.7 ps       0           +11.1 ps    0         0     \-          release.rst (RTL of d8b5414)
Release run 7                pso_top      routing      -58.2 ps (GR)  -145.1 ps   +4.2 ps     0         \-    \-          release.rst (RTL of d8b5414)
Release run 7                pso_top      ECO          -52.0 ps       -180.2 ps   +1.9 ps     \-        0     \-          release.rst (routed, before repair)
Release run 7                pso_top      ECO          -53.8 ps       -59.9 ps    +3.8 ps     \-        \-    \-          release.rst (after route)
Release run 7, B0            pso_stress   ECO          +7.8 ps        0           +7.4 ps     \-        \-    \-          release.rst (touch-up estimate)
Release run 7                pso_top      sign-off     +6.1 ps        0           +4.6 ps     0         0     \-          release.rst (fails clocks: 1 pin)
Release run 7, B0            pso_stress   sign-off     -3.4 ps        -6.1 ps     +7.3 ps     0         \-    \-          release.rst (slack fails)
Release run 8                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     3,986       release.rst
Release run 8, B0            pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     4,024       release.rst
Release run 8                pso_stress   sign-off     +11.7 ps       0           +11.1 ps    0         0     6,038       release.rst
Release run 8                pso_top      routing      -58.2 ps (GR)  -145.1 ps   +4.2 ps     0         \-    \-          release.rst
Release run 8                pso_top      ECO          -52.0 ps       -180.2 ps   +1.9 ps     0         \-    \-          release.rst (before)
Release run 8                pso_top      ECO          +6.1 ps        0           +8.2 ps     \-        \-    \-          release.rst (after clock stage)
Release run 8, B0            pso_stress   ECO          +0.2 ps        0           +7.5 ps     \-        \-    \-          release.rst (second round)
Release run 9                pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     3,986       release.rst
Release run 9, B0            pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     4,024       release.rst
Release run 9                pso_stress   sign-off     +11.7 ps       0           +11.1 ps    0         0     6,038       release.rst
Release run 10               pso_slice    sign-off     +31.1 ps       0           +3.0 ps     0         0     3,986       release.rst
Release run 10, B0           pso_slice    sign-off     +4.1 ps        0           +7.1 ps     0         0     4,024       release.rst
Release run 10               pso_stress   sign-off     +11.7 ps       0           +11.1 ps    0         0     6,038       release.rst
Release run 10               pso_top      routing      -58.2 ps (GR)  -145.1 ps   +4.2 ps     0         \-    \-          release.rst
===========================  ===========  ===========  =============  ==========  ==========  ========  ====  ==========  ==================================
