Release run
===========

The release run is one `make signoff` from a clean clone with an empty build folder, four threads per flow, on the
15-core machine. Its first start, at commit 497b576, stopped in its first step: the two partitions' synthesis runs
wrote the kit's timed library copy under one name at once, and one renamed the other's file away.

.. code-block:: text

   ERROR: TCL interpreter returned an error: error renaming "build/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib.new" to "build/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib": no such file or directory

Each flow now writes the copy under a name of its own and renames it into place (commit a68a985), and the run was
started again from a new clone of a68a985 at 18:28. Three later commits were pulled into its checkout while it ran,
each before the first step that reads it. None of them changes a file that an A0 stage reads, so the A0 stages'
content hashes are those of a68a985.

=====  ========  ======================================================  ==================================
Time   Commit    Change                                                  Read first by
=====  ========  ======================================================  ==================================
19:19  8881033   B0 touch-up on the routed B0 database                   the partitions' B0, phase 2
19:54  ca587ce   pending rows and documents                              the B0 sign-off runs, phase 3
21:51  c73f377   B0 repair at the top upsizes drivers first              the top's B0, phase 3
=====  ========  ======================================================  ==================================

The run has four phases. Phase 1 builds both partitions to GDS side by side. Phase 2 builds the top, applies B0 to
both partitions and signs off both partitions' A0. Phase 3 builds the top's B0 and signs off the top's A0 and the
partitions' B0, then runs the project's own checks. Phase 4 signs off the top's B0 and runs the own B0 checks.

=================  ===========================  ==============================================================
Phase              Time                         Steps
=================  ===========================  ==============================================================
1                  18:28 to 20:35               pso_slice to GDS at 19:59, pso_stress to GDS at 20:35
2                  20:36 to 00:08               top to GDS at 23:46; pso_slice B0 to GDS at 21:26, pso_stress B0
                                                to GDS at 00:08; sign-off of pso_slice (20:50)
                                                and pso_stress (21:08)
3                  from 00:08                   top's B0 (stopped in its repair), sign-off of the top (00:37) and of
                                                pso_slice B0 (00:48) and pso_stress B0 (01:02), then the own
                                                checks
=================  ===========================  ==============================================================

Results
-------

The routed layout pictures in runs/ (pso_slice_routed.png, pso_stress_routed.png, pso_top_routed.png) are this run's.

Both partitions' A0 repeat run 7 within a few tenths of a picosecond, since the flow of these stages is unchanged
and runs at a fixed thread count:

==============================  ==================  ==================
Figure (sign-off)               pso_slice           pso_stress
==============================  ==================  ==================
verdict                         SIGNOFF PASS        SIGNOFF PASS
setup at SS                     +31.1 ps            +7.4 ps
hold, worst mode and corner     +3.0 ps             +11.7 ps
cell area                       3,986.1 um2         5,977.1 um2
wire length                     137,900 um          218,010 um
power at the workload, TT       49.3 mW             56.7 mW
==============================  ==================  ==================

The lock check reads N/A in this run, since the clone has no locked limits beside it to compare, as CI has none.

The top's ECO left setup at -22.1 ps after its full route, and its touch-up repaired it to +4.1 ps on the routed
extraction with 12 resized cells. The touch-up's route of 24 nets stopped on a pin without an access point
(``u_regfile.shadow_hkernel[15]$_SDFF_PN0_/D``) after 40 minutes and routed in its second session, and the top
reached GDS at 23:46. Stress's B0 route stopped so twice, as in run 7, and routed in its third session.

.. code-block:: text

   eco: after: setup worst slack -22.1 ps, tns -35.3 ps; hold worst slack 3.7 ps; 2 slew, 0 load violations
   eco_touch: func after repair, with the routed parasitics on unchanged nets: setup 4.1 ps, hold 3.7 ps
   eco_touch_route: attempt 1 stopped on 1 pins without an access point; 283 nets around them taken off
   eco_touch_route: attempt 2 routed

The top's sign-off was started on that layout as soon as it was written, into a folder of its own, while the run
went on. It passed 28 checks, DRC, LVS and IR among them, and failed slack, which one endpoint misses by 0.08 ps
(hold +7.1 ps, 260.5 mW at the workload):

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 282 s
           fail setup/func/SS: -7.8e-05 ns (at least 0), axi_awready to u_stress/axi_awready; 1 of 9635 endpoints miss, by 7.8e-05 ns in all

The path is the AXI4 window into stress that flat timing fails on. ``axi_awready`` arrives 500 ps after the top's
reference register (518.6 ps at SS), passes two hold buffers and the port buffer (69.5 ps), and meets stress's setup
arc of 100.6 ps at stress's clock pin (1,217.8 ps). The flow's own extraction after the touch-up reads +3.7 ps on
the top, so the touch-up had nothing to mend. A trial in a scratch copy ran the touch-up again with setup mended
under 6 ps to 8 ps: it resized two cells and left the flow's figure at +3.7 ps, so that change was not kept. The
top's A0 is not signed off in this run; the fix is the same as for flat timing (stress's AXI4 input budgets).

Two of the project's own checks were run on the release layouts outside make, into a folder of their own, while
phase 3 went on. The top's clock slew passes at every corner and mode (worst 68.2 ps at ``wire13187/A`` at SS,
where run 7 had 92.8 ps at one pin), since the ECO's clock sizing now ends after five rounds with no driver short.
Flat timing across the hierarchy fails setup and meets hold:

.. code-block:: text

   flat_timing: func SS setup: worst slack -43.8 ps, total negative slack -4108.3 ps
   flat_timing:      -43.8 ps  axi_awready -> u_stress/axi_awaddr[17]$_SDFFE_PN0P_/D
   flat_timing: func FF hold: worst slack 1.1 ps, total negative slack 0.0 ps
   flat_timing: shift SS setup: worst slack 15.4 ps, total negative slack 0.0 ps

Against run 7 (-32.0 ps and -4.3 ps), the top padded its AXI4 inputs more for hold, and setup into stress paid for
it, which is the window described in Closure runs (Flat timing and the partitions' views).

B0 of both partitions passed sign-off in phase 3 (SIGNOFF PASS, 28 checks each): the slice with setup +4.1 ps at SS
and hold +7.1 ps under the 10 ps uncertainty, stress with +7.6 ps and +8.1 ps after its touch-up, the same figures
as the touch-up's trial on run 7. runs/signoff.csv holds the figures that this run recorded.

The top's B0 stopped in its first repair session, in the driver upsizing that c73f377 put ahead of repair_design:

.. code-block:: text

   b0: func before: SS setup 1.4 ps, hold 29.1 ps; FF setup 177.2 ps, hold -2.4 ps; 2126 slew and 0 load violations
   Error: b0_repair.tcl, 62 invalid command name "NULL"

Run again in a scratch session with the error's trace kept, it stopped at ``$copy findITerm A`` in the split of a
driver at its largest size: dbInst_create returned NULL, because the A0 ECO had already split that driver and an
instance of that name existed. On run 7's top no such name had met. Each copy now gets a free name, and a
partition's output nets are left to repair_design, since the split took the last of a partition's many output
nets and placed its repeater from the partition's origin (commit cd6cab3). With that change the repair completes
on the release run's top, where phase 3 had stopped:

.. code-block:: text

   eco: slew round 1, drivers of 925 nets over 99 ps, 836 upsized, 88 split
   b0: func after repair, with A0 parasitics on unchanged nets: SS setup -17.6 ps, hold 29.2 ps; FF setup 177.2 ps, hold -1.6 ps; 11 slew and 0 load violations
   b0: func 574 cells added, 856 resized, 2552 nets to route again
   b0: func 6 changed nets with guides over 50 um beyond their pins {net9542 73} {net9546 69} {net9569 66} {net9573 66} {net10348 63}

The top's B0 was not routed in this session. Since the top's A0 ECO reads the driver upsizing script too, the next
`make` rebuilds the top's ECO stage.

Phase 3 then ran the project's own checks on the release layouts. Scan shift passed through all ten chains of the
top (chain lengths 4,404 to 371), the scan port proof and the four-state reset check (6 of 6) passed, and each of
them rejected its damaged inputs. Of the physical checks, utilization, ratio, SLVT, channels, clock slew, clock
tree balance (partitions within -5.3 to +35.8 ps of the top's mean, against 47 ps) and the IR sum (VDD 1.63%,
VSS 1.23%) passed at every level, and flat timing failed as above.

Not finished when this was written: the top's B0, and with it phase 4 (its sign-off and the own B0 checks). A
full `make signoff` takes longer than one working session on this machine: the top starts only once both
partitions are built, and each stop of the router on a pin without an access point costs a route session of 40 to
47 minutes at the top.

Second release run
==================

The second release run is again one `make signoff` from a clean clone with an empty build folder, four threads per
flow. It carries the fix for the AXI4 window (runs/closure.rst, AXI4 budgets and derated views): the partitions'
timing views carry the derates on their input arcs, and stress's AXI4 inputs have budgets that let stress pad
their short branches itself.

=====  ========  ===========================================================================================
Time   Commit    Event
=====  ========  ===========================================================================================
02:10  517b736   started from a new clone
02:12  9df92bf   started again from a new clone, for stress's late AXI4 budget of 560 ps (the first start was in
                 the slice's power grid)
03:05  ae4509d   stress's detailed route stopped: at -47 ps the hold repair had stopped at -6.4 ps on the ready
                 inputs (global routes), and the ready inputs now get -35 ps. The slice ran on to GDS
02:39  ae4509d   (content) stress built in a second clone of the same content, from synthesis to its views
04:59  ae4509d   that clone's stress build moved into the run's build folder, with its content-hash stamps, and
                 `make signoff` started again; the slice's views were written again (view derating of commit
                 4fee89b, the same arcs for a single clock), stress's stages matched their stamps
05:46  b8c8465   pulled while the slice's B0 routed: the top's B0 settings (SLVT, 40 ps setup margin, no
                 BUFx2 or BUFx3 in slew and setup repair), read first by the slice's B0 touch-up, which they
                 leave as it was, and by the top's B0; the open rows, which the top's sign-off reads
=====  ========  ===========================================================================================

The second clone started from a local commit whose files are those of ae4509d, and before the move every tracked
file of the two checkouts was compared: only doc/floorplan.rst differed, which no stage reads. Stress's detailed
route in that clone was held for eight minutes (02:57 to 03:05) while the machine was short of memory.

Partitions (A0):

=========================================  ====================  ====================
Figure                                     pso_slice             pso_stress
=========================================  ====================  ====================
global routes: setup, hold                 +1.9 ps, +15.0 ps     -18.3 ps, +13.9 ps
ECO, extracted before: setup, hold         +27.6 ps, +7.9 ps     +8.0 ps, +3.3 ps
after the ECO and touch-up: setup, hold    +30.9 ps, +3.1 ps     +14.2 ps, +10.2 ps
sign-off setup at SS, hold                 +31.1 ps, +3.0 ps     +13.9 ps, +10.2 ps
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
derated view arcs at SS (setup, hold)      +17.7 ps, +17.6 ps    +19.6 ps, +19.3 ps
=========================================  ====================  ====================

Worst paths of the two sign-off runs (func mode; timing reports of the signoff command):

=========  ======  ==================  ==========================================================================
Level      Corner  Check, slack        Path
=========  ======  ==================  ==========================================================================
pso_slice  SS      setup +31.1 ps      ``set_vtriple[3]`` to the vertical filter's colour 1 level 0 register
pso_slice  FF      hold +3.0 ps        line store pair 0 bank 0 write data register to the SRAM of pair 1 bank 0
pso_stress SS      setup +13.9 ps      ``axi_awready`` (560 ps) to ``axi_awaddr[9]``
pso_stress FF      hold +10.2 ps       ``axi_awready`` (-35 ps) to ``u_merge.u_aw_queue.taken``
pso_slice  FF      setup +186.4 ps     ``stored_word[601]`` to ``scan_out[3]``
pso_slice  SS      hold +24.6 ps       ``orbit_dy[1]`` to ``set_dy[1]``
pso_stress FF      setup +146.1 ps     ``axi_awready`` to ``axi_awaddr[15]``
pso_stress SS      hold +34.1 ps       ``scan_in[0]`` to ``g_lane[0].u_bank.stage_sum[48]``
=========  ======  ==================  ==========================================================================

Stress's worst setup and worst hold both lie on the ready input ``axi_awready``, at the two ends of its budget.

The slice's figures are those of the first release run, line for line, since nothing that its A0 stages read had
changed. Stress's sign-off of this table ran in the second clone (signoff run with its own output folder); the run's own
phase 2 signs stress off again from the moved build.

The top (A0) started at 04:59 on the partitions' derated views. Its global routes read setup -67.6 ps at SS (the
first release run: -67.9 ps), and its ECO on the extracted detailed route:

.. code-block:: text

   eco: func before: setup worst slack -70.4 ps, tns -508.4 ps; hold worst slack -22.6 ps; 24 slew, 0 load violations
   eco: func 358 cells added, 168 resized, 1002 nets changed, 11675 neighbouring nets, all routed again
   eco: after: setup worst slack -53.1 ps, tns -238.0 ps; hold worst slack -12.4 ps; 4 slew, 0 load violations

(first release run: -22.1 ps after the ECO). The worst paths after the ECO no longer start at the AXI4 inputs:
``u_broadcast``'s frame width and height registers in the west region into stress's set inputs (-53.1 ps and -51.8
ps on bit 4, -33.3 ps on bits 8 and 11), and ``u_slice3``'s status into the register file (-27.8 ps). These are the
paths that run 7's flat timing had failed on, which the top now sees since stress's views carry derated arcs. The
touch-up then stopped in its setup repair (07:04):

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_broadcast.orbit_width\[4\]$_SDFF_PN0_/QN' and net '_02128_' at grid (101175, 7695): found route to 1 pins, expected 2
   Error: eco_touch.tcl, 70 RSZ-0074

and with it the top's A0 build, so phase 2 ended with the partitions' B0 only. The setup repair on routed
databases now runs again without buffering where this happens (commit 6766ca1). Run again in a scratch clone on
this run's ECO database and input SPEF, the touch-up completed:

.. code-block:: text

   eco_touch: setup repair stopped on RSZ-0074 (RSZ-0074), again without buffering
   eco_touch: func after repair, with the routed parasitics on unchanged nets: setup 2.0 ps, hold 6.1 ps
   eco_touch: func 4 cells added, 28 resized, 61 nets to route again

Its route stopped once on a pin without an access point and was routed in a second session (61 and then 255
nets, done at 09:09). The signoff command's timing groups on the finished database (scratch clone, its own output
folder) read setup -17.4 ps at SS on one endpoint, ``u_broadcast.orbit_width[4]`` into stress's ``frame_width[4]``,
hold +3.8 ps at FF, and no pin over its slew limit; no AXI4 path is among the misses. The other sign-off checks did
not run on it. Since the fix changes a script of
the top's ECO stage, the next `make signoff` of this build folder rebuilds that stage, and through their dates the
partitions' B0 too.

Where the broadcast's registers lie in the top's ECO database: of ``u_broadcast``'s 357 set bits (the launch stage
and three stages of equal depth to every partition), 345 lie between x = 0 and 100 um and 12 more up to 150 um, and
the last stage (``orbit_width``, ``orbit_height`` and the rest of ``set[3]``) lies at x = 98 to 108 um. That stage
drives all five partitions, and stress's pins start at x = 642.8 um, so the last stage's wire to stress is about 540
um long, against stress's set budget of 300 ps, which counts on registers in the channel near it. The floorplan
page means the placer to spread the stages along the channel, and it did not: each stage sits beside the one
before it. Placing the last stage near the centre of its loads, and the stages before it on the way there, is the
next change at the top; it rebuilds the top from its placement.

The partitions' B0 of this run were signed off by hand, each with its own output folder, after the run had ended
with the top's A0 build (phase 3 would have run them):

=========================================  ====================  ====================
Figure (B0)                                pso_slice             pso_stress
=========================================  ====================  ====================
extracted after the ECO: setup, hold       +4.1 ps, +8.1 ps      +5.1 ps, +7.7 ps
sign-off setup at SS, hold                 +4.1 ps, +7.1 ps      +4.6 ps, +7.6 ps
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
=========================================  ====================  ====================


Third release run
-----------------

A clean ``make signoff`` from a new clone of commit 2e23555 (B0 stages stamped by content), started at 09:53 in a
build folder of its own. Later commits were pulled into its checkout while it ran, each before the stage that reads
it:

=====  ========  ===========================================================================================
Time   Commit    Event
=====  ========  ===========================================================================================
09:53  2e23555   started from a new clone
10:49  c44ed21   pulled during phase 1: the broadcast's placement regions, read first by the top
10:51  4df76bd   pulled during phase 1: the B0 touch-up mends slew in shift mode, the top with 10% margin
11:58            the top's folder seeded with the stages of the regions' trial (synthesis to detailed route,
                 on the second release run's partitions), to be kept where their content stamps matched
12:03            phase 2 started: the partitions' B0 and A0 sign-off, and the top's A0, whose stamps did not
                 match from its scan stage on, since stress's views differ from the second release run's
12:33            the top's A0 stopped by hand in its detailed route: its global routes had read -654.6 ps
                 (runs/closure.rst, The channel's mouth on the third release run's top); `make` then ended
                 phase 2 with the partitions' B0 and sign-off running on
12:45  72868ea   pulled: the top's global routes keep 10% of M4 and M6, and the top's A0 started again by
                 hand (`make -o blocks gds LEVEL=pso_top`, the command of phase 2)
=====  ========  ===========================================================================================

The slice's stages gave the second release run's databases byte for byte (synthesis to detailed route compared
by sha256). Stress's did not: its global placement matched, its legalized placement (``6_place.odb``) did not,
although every input of that stage matched (equal content stamps), so stress's routes, views and figures differ from the second run's.
The partitions' A0 sign-off (phase 2):

=========================================  ====================  ====================
Figure                                     pso_slice             pso_stress
=========================================  ====================  ====================
after the ECO and touch-up: setup, hold    +30.9 ps, +3.1 ps     +12.9 ps, +11.2 ps
sign-off setup at SS, hold                 +31.1 ps, +3.0 ps     +12.8 ps, +11.2 ps
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
=========================================  ====================  ====================

The top on these partitions, with the broadcast's regions and the routing adjustments of commit 72868ea: placement
-2.8 ps, clock tree -21.1 ps, global routes -46.1 ps (tns -2.34 ns, on ``core_reset_copy``'s synchronous reset
into the configuration port's registers beside stress), and the ECO's extraction of the detailed route -44.1 ps
(tns -58.7 ps), hold -14.5 ps and 97 slew violations before its repair.

The partitions' B0 of this run (phase 2), signed off in side runs of the signoff command with output folders of
their own once phase 2 had ended (phase 3 signs them off again):

=========================================  ====================  ====================
Figure (B0)                                pso_slice             pso_stress
=========================================  ====================  ====================
extracted after the ECO: setup, hold       +4.1 ps, +8.1 ps      +5.8 ps, +8.0 ps
sign-off setup at SS, hold                 +4.1 ps, +7.1 ps      +5.8 ps, +8.0 ps
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
=========================================  ====================  ====================

The slice's B0 is the second release run's, figure for figure. Stress's touch-up repaired slew in both modes
(commit 4df76bd): three pins over 110 ps before it, none after its route.

The top's A0 (started again at 12:45 with commit 72868ea): its ECO's extraction read -44.1 ps before its repair and
-7.8 ps after its route (tns -11.5 ps, hold -0.0 ps, 21 slew violations), against -53.1 ps in the second release
run. Its touch-up estimated setup +4.3 ps and hold +7.1 ps with 2 cells added and 16 resized, and its route stopped
once on a pin without an access point and was routed in a second session.

At 14:42 a command meant to stop the regions' trial in its scratch clone also stopped the `make` that ran this top,
during its ECO route; the router's own process ran on and ended normally at 14:43, and the rest of the recipe (the
touch-up, then `make -o blocks gds LEVEL=pso_top`) was run by hand in the same order.

The top's A0 was finished at 16:10 and signed off in a side run of the signoff command (its own output folder),
phase 3 being still ahead. Its slack check passed every corner and mode, and failed only on the open row
``pso_top:slack``, under which nothing failed any more (the row is removed in commit d10bcae); its record check
failed on runs/signoff.csv, which still held the first release run's top (cell area 3,074 um2 and 301.5 mm of wire,
against 3,157 um2 and 311.1 mm). Every other check passed, DRC (1,955 s) and LVS among them.

Worst paths of the top's side run (func mode; timing reports of the signoff command):

=======  ======  ==================  ==========================================================================
Level    Corner  Check, slack        Path
=======  ======  ==================  ==========================================================================
pso_top  SS      setup +4.3 ps       ``u_config.stress_stage[28]`` to ``u_config.stress_cfg_data[28]`` (the
                                     configuration port's stages along the channel to stress)
pso_top  FF      hold +7.5 ps        ``u_coef_gen.set_hcoef[30]`` to ``u_broadcast.set[62]``
pso_top  FF      setup +185.1 ps     ``axi_awready`` to ``u_stress/axi_awready``
pso_top  SS      hold +19.8 ps       ``u_coef_gen.set_hcoef[22]`` to ``u_broadcast.set[54]``
=======  ======  ==================  ==========================================================================

Shift mode: setup +57.9 ps at SS, hold +7.5 ps at FF. The top's B0 started on this database at 16:10; its repair
estimated setup +32.1 ps at SS with 21 pins over 110 ps left, and named 28 changed nets whose guides reach up to 290
um beyond their pins.

The machine that held the third run's build folder was replaced at about 16:55, while the top's B0 was in its
route, a second side sign-off of the top, and flat timing across the hierarchy were running. None of them has a
result, and the run's phases 3 and 4 never started.

Fourth release run
------------------

A clean ``make signoff`` from a new clone of commit 22d0bd7, in an empty build folder on a new machine, started at
16:59 on 2026-12-27. The top's synthesis, which reads no partition view, was started by hand at 17:00 beside
phase 1, with the command that phase 2 runs (`make synth LEVEL=pso_top`), so that phase 2 finds its stamp current.

=====  ========  ===========================================================================================
Time   Commit    Event
=====  ========  ===========================================================================================
16:59  22d0bd7   started from a new clone
17:00            the top's synthesis started beside phase 1
17:23  f22cad5   pulled: a stress block row cut inside its first row-3 group is merged (RTL change after
                 freeze, for the bench test ``cut_rows``). Stress's A0, then in its detailed route, was stopped
                 and started again by hand from synthesis (`make gds abstract LEVEL=pso_stress`, the command
                 of phase 1), and the top's synthesis, which reads stress's RTL, was run again. Phase 1 then
                 ends with an error once the slice is built, and `make signoff` is started again in the same
                 folder once stress is built, so that its stamps pass both partitions
17:53  ba9c08e   pulled: the partitions' B0 sign-off moves to phase 2, and the own checks run beside the
                 top's sign-off runs in phases 3 and 4
18:19            the slice's B0 started by hand (`make b0-views b0-gds LEVEL=pso_slice`, the command of phase
                 2), as the slice's A0 had ended and stress's was in its ECO
19:07            stress's A0 and the slice's B0 built; `make signoff` started again in the same folder, and
                 its phase 1 found both partitions current
=====  ========  ===========================================================================================

The slice's A0 gave the third run's figures to the picosecond, and its rows in runs/signoff.csv did not change.
Stress's A0, on the changed RTL, reached setup -5.4 ps at global routes, -7.3 ps before its ECO and +8.6 ps after
its touch-up (hold +12.1 ps). The partitions' A0 sign-off in phase 2 (signoff command, recorded):

=========================================  ====================  ====================
Figure                                     pso_slice             pso_stress
=========================================  ====================  ====================
setup at SS, hold at FF (func)             +31.1 ps, +3.0 ps     +8.7 ps, +12.1 ps
setup at SS, hold at FF (shift)            +5459.0 ps, +3.0 ps   +5403.8 ps, +12.1 ps
cell area, wire                            3,986 um2, 137.9 mm   6,042 um2, 224.3 mm
utilization, IR drop                       52.91%, 0.63%         52.33%, 1.16%
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
=========================================  ====================  ====================

Worst paths of the partitions' A0 sign-off (func mode; timing reports of the signoff command):

==========  ======  ==================  ======================================================================
Level       Corner  Check, slack        Path
==========  ======  ==================  ======================================================================
pso_slice   SS      setup +31.1 ps      ``set_vtriple[3]`` to the vertical filter's ``low[0][12]`` (colour 1)
pso_slice   FF      hold +3.0 ps        ``u_line_store`` pair 0 write data [117] to pair 1's macro pin
                                        ``wd_in[117]``
pso_slice   FF      setup +186.4 ps     ``stored_word[601]`` to ``scan_out[3]``
pso_slice   SS      hold +24.6 ps       ``orbit_dy[1]`` to ``set_dy[1]``
pso_stress  SS      setup +8.7 ps       ``axi_wready`` to ``axi_wdata[31]``
pso_stress  FF      hold +12.1 ps       ``u_merge.w_stage_data[226]`` to ``u_merge.head[100]`` (SI)
pso_stress  FF      setup +148.7 ps     ``axi_wready`` to ``axi_wdata[36]``
pso_stress  SS      hold +34.8 ps       ``lane0_data[8]`` to ``g_lane[0].pixel_data[8]``
==========  ======  ==================  ======================================================================

The top's A0 started at 19:07 and was detail-routed by 19:54: setup -12.5 ps at global routes (the third run:
-46.1 ps), and -45.5 ps before its ECO on the extracted route (the third run: -44.1 ps).

The partitions' B0 (phase 2). The slice's ECO gave the third run's figures. Stress's route stopped twice on a pin
without an access point and routed in its third session, at setup -3.6 ps at SS and hold -5.4 ps at FF, which its
touch-up mended (5 cells added, 21 resized, 56 nets routed again):

=========================================  ====================  ====================
Figure                                     pso_slice B0          pso_stress B0
=========================================  ====================  ====================
setup at SS, at FF (func)                  +4.1 ps, +186.0 ps    +10.5 ps, +142.3 ps
hold at FF, 10 ps uncertainty (func)       +7.1 ps               +5.8 ps
cell area, utilization                     4,024 um2, 53.07%     6,087 um2, 52.53%
sign-off verdict                           SIGNOFF PASS          SIGNOFF PASS
=========================================  ====================  ====================

The top's ECO route read setup +6.9 ps at SS and hold +6.0 ps at FF, with 8 slew violations (the third run: -7.8 ps),
and its touch-up estimated +7.5 ps with 2 cells added and 12 resized. The touch-up's route stopped on a pin without
an access point in its first two sessions, each on a register of ``u_regfile`` (``shadow_hkernel[243]`` at D,
then ``g_hkernel[20].term[7]`` at SI), after about 27 minutes each, and in its third on
``u_regfile.shadow_vkernel[130]`` at SE, each time in the router's second optimization iteration. Each retry took
the wires off the nets around the stopping pin (381 nets to route in the third session). The fourth and last
session passed its second iteration with 2 violations left and routed, and the top's A0 reached GDS at 22:47.

Phase 3 started at 22:47: the top's B0 ECO, the top's A0 sign-off and the own A0 checks side by side. The top's
A0 sign-off (signoff command, recorded) read setup +7.2 ps at SS and hold +5.7 ps at FF, and passed every check
(DRC, LVS, IR at 0.72%, crossings, gate simulation, mutants at 96.7% and 90.0%, clocks and the rest) except
electrical, so its verdict is SIGNOFF FAIL:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 63 s
           fail slew/func/SS: 2 pins over; worst place10405/A 0.1796 ns (at most 0.16), place10537/A 0.1727 ns (at most 0.16)
   SIGNOFF FAIL pso_top (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Each of the two pins is the input of a BUFx3 fed by a BUFx2 wire buffer (``wire15496``, ``wire15497``) over about
111 um of the south channel. The touch-up's estimate had left no slew violation, but its route took the wires off
580 nets before its fourth session routed, and those wires changed. No touch-up round follows the touch-up's own
route, so nothing saw them before sign-off.

Worst paths of the top's sign-off (func mode; timing reports of the signoff command):

=======  ======  ==================  ==========================================================================
Level    Corner  Check, slack        Path
=======  ======  ==================  ==========================================================================
pso_top  SS      setup +7.2 ps       ``u_broadcast.orbit_hcoef[25]`` to ``u_slice3/orbit_hcoef[25]``
pso_top  FF      hold +5.7 ps        ``u_regfile.shadow_table[81]`` to ``u_message.message_data[25]`` (SI)
pso_top  FF      setup +196.8 ps     ``axi_wready`` to ``u_stress/axi_wready``
pso_top  SS      hold +15.2 ps       ``u_coef_gen.set_hcoef[1]`` to ``u_broadcast.set[33]``
=======  ======  ==================  ==========================================================================

The own A0 checks passed (scan shift through every chain of every level, scan ports, the four-state reset check,
utilization, ratio, SLVT, channels, clock slew, clock balance, the IR sum, and every bad input rejected) except
flat timing across the hierarchy:

.. code-block:: text

   flat_timing: func SS setup: worst slack -14.8 ps, total negative slack -24.6 ps
   flat_timing:      -14.8 ps  u_broadcast.orbit_hcoef[25]$_SDFF_PN0_/QN -> u_slice3/set_hcoef[25]$_SDFF_PN0_/D
   flat_timing:       -9.8 ps  u_broadcast.orbit_hcoef[30]$_SDFF_PN0_/QN -> u_slice3/set_hcoef[30]$_SDFF_PN0_/D
   flat_timing: func FF hold: worst slack -0.2 ps, total negative slack -0.2 ps
   flat_timing:       -0.2 ps  u_slice3/pix_out_data[7]$_SDFFE_PN0P_/QN -> g_wear_tap[3].u_wear_tap.stream[9]$_DFF_P_/D
   flat_timing: shift FF hold: worst slack -0.2 ps, total negative slack -0.2 ps

The setup path is the top's worst in its own sign-off too, which reads it 22 ps better on the slice's view. Flat,
it runs through two BUFx2 wire buffers of the top's channel at 110 and 116 ps of slew, then five hold buffers and an
AND gate inside slice 3, and is captured behind the slice's set clock gate. The hold path is 5.9 ps worse flat than
on the view, as the 4 to 6 ps that the partitions leave for it predicted. Neither was mended in this run.

At 23:15 the top's B0 was in its first route session (2,727 nets, repair estimate +35.6 ps at SS and hold +8.0 ps
at FF with 22 pins over 110 ps left for its touch-up). Phase 4, the top's B0 sign-off and the own B0 checks, had not
started.

A second touch-up round (commit 696277f) was tried on a copy of this top A0 in a scratch folder, beside the run. Its
extraction read setup +7.2 ps and hold +5.7 ps, as sign-off had, and found the same 2 slew pins. It resized their
2 drivers and routed 4 nets in one session (about 20 minutes), and the signoff command's electrical and slack
checks on the result (`--only electrical,slack`, its own output folder) then read:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 85 s
           fail pending/*: nothing fails under the pending row pso_top:electrical: remove the row
   PASS  slack        36 of 36 items passed, 85 s
   figures: period_ns=0.941 setup_slack_ns=0.007233 hold_slack_ns=0.005675

So nothing over the slew limit was left. The other checks did not run on that database, and the run's own top was
not changed. The scratch folder reached the partitions through links to the run's folders, and its `make -o
blocks gds LEVEL=pso_top` still ran the blocks' step, whose GDS stamp hashes absolute paths, so it wrote the
partitions' A0 GDS of the run's folder again at 23:49 from the same inputs. The partitions' sign-off had already
run on the earlier files, and the top's A0 GDS had been written at 22:47.

The whole signoff command then ran on that database in the scratch clone, with the row pso_top:electrical taken
out of its own copy of the open rows: 27 checks passed (electrical, slack, DRC in 2,015 s, LVS, IR, crossings,
gate simulation, mutants and the rest), and the verdict was SIGNOFF FAIL on levels alone:

.. code-block:: text

   FAIL  levels       0 of 2 items passed, 0 s
           fail pso_slice: no run of its own has judged this GDS; see 'signoff help levels'
           fail pso_stress: no run of its own has judged this GDS; see 'signoff help levels'

That failure is the rewrite of the partitions' GDS at 23:49 described above, after their own sign-off. This is a
trial on a copy, not a release result.

Partition views against flat timing
------------------------------------

Both flat-timing misses of the fourth release run came from the partitions' timing views, not from the top's
wires. Read on slice 3 of that run in sessions of their own (OpenROAD, the view's session of `flow/abstract.tcl`):

- The input arcs were scalars taken with an ideal edge at the pin. ``orbit_hcoef[25]``'s setup arc reads -24.4 ps
  at SS with that edge, -9.3 ps at 40 ps, +2.1 ps at 80 ps and +18.1 ps at 160 ps; the top's channel buffer gives
  it a 75 ps edge, so the top's sign-off read the path 22 ps better than flat timing (+7.2 against -14.8 ps).
- The clock-to-output arcs are the model writer's nominal delay of the latest path (``pix_out_data[7]`` at FF:
  207.9 ps at 1.44 fF), while the derated earliest path takes 191.0 ps. The top's 5% early derate made 199 ps of
  it, and hid 9.4 ps of hold (+9.2 ps on the view against -0.2 ps flat).

Since commit e550114 each input's setup and hold arc is a table over the input's transition (5, 30, 60, 100 and
160 ps), and the top's constraints derate the views' delay arcs by 0.87 early and 1.07 late. The view step reads
those two factors from the top's constraints and fails where they do not cover a partition's derated clock-to-output
paths at its port load. Its first run on the fourth run's partitions, against 0.90 and 1.10, failed so:

.. code-block:: text

   view_derate: pso_slice_SS.lib: 76 clock-to-output values; derated paths need an early derate of 0.885
     (pix_out_data[4] rise) and a late one of 1.050 (pix_out_data[23] fall) on the view, the top gives 0.90 and 1.10
   Error: abstract.tcl, 20 view_derate: build/pso_slice/views/pso_slice_SS.lib: the top's derates of the
     partitions' arcs do not cover the derated clock-to-output paths

Over both partitions at SS, TT and FF the paths needed 0.885 to 0.896 early and 1.050 late at worst (medians 0.892
to 0.908 and 1.050). With the views so rewritten and the top's constraints so derated, the fourth run's routed top
(sign-off parasitics, OpenROAD) read:

==========================================================  =============  =============  =============
Path                                                        old views      flat timing    new views
==========================================================  =============  =============  =============
``u_broadcast.orbit_hcoef[25]`` into slice 3, setup at SS   +7.2 ps        -14.8 ps       -17.4 ps
slice 3 ``pix_out_data[7]`` into the wear tap, hold at FF   +9.2 ps        -0.2 ps        -7.5 ps
==========================================================  =============  =============  =============

so the top now sees both misses, a few picoseconds on the safe side, and its own repair can mend them. Stress's
status outputs into the register file read about 8 ps worse with the late derate of 1.07.

Fifth release run
-----------------

A clean ``make signoff`` from a new clone of commit f9d003d, in an empty build folder, started at 00:50 on
2026-12-28 on the machine of the fourth run. The top's synthesis was started by hand beside phase 1, with the
command that phase 2 runs. Commits were pulled into its checkout while it ran, each before the first stage that
hashes the files that it changes:

=====  ========  ===========================================================================================
Time   Commit    Event
=====  ========  ===========================================================================================
00:50  f9d003d   started from a new clone; the top's synthesis started beside phase 1
01:11  e550114   pulled during both partitions' detailed routes: partition views with input tables, the top's
                 derates of the views' clock-to-output arcs, and the touch-up and B0 routes at the top in full
                 from their second attempt (read first by the partitions' ECO stages)
01:12  e84f43f   pulled: the view step judges the clock-to-output derates at the partitions only
02:25            both partitions' A0 built; their views needed early derates of 0.885 to 0.895 and late ones of
                 1.050 (the slice's at SS, TT and FF gave the fourth run's figures)
02:45            phase 2: the top's A0 from synthesis, the partitions' B0 and A0 sign-off
02:56  abd0c60   pulled before the top's ECO (see below)
03:22            the top's ECO stopped by hand two minutes in, with the top's make, since the trial's run of the
                 same stage had not ended its incremental global route after 26 minutes; phase 2 then ends with
                 an error once its other steps end
03:26  ac45197   pulled; the top's A0 started again by hand from its ECO (`make -o blocks gds LEVEL=pso_top`,
                 the command of phase 2)
=====  ========  ===========================================================================================

Both partitions' A0 repeated the fourth run's sign-off figures to the picosecond (SIGNOFF PASS; pso_slice setup
+31.1 ps, hold +3.0 ps; pso_stress +8.7 ps, +12.1 ps), since their stages before the views are those of the fourth
run and run at a fixed thread count.

A top trial ran beside phase 1 in a scratch clone on the fourth run's partitions, whose figures phase 1 repeated,
with the new views (so the trial was this run's top, stage for stage, about 75 minutes ahead). It read setup -17.9 ps
at global routes (the fourth run: -12.5 ps), worst on stress's AXI4 ready inputs, where the new tables add about 3 ps
to the setup arc at the input buffer's edge. Its ECO then read:

.. code-block:: text

   eco: func before: setup worst slack -70.9 ps, tns -93.9 ps; hold worst slack -20.5 ps; 101 slew, 0 load violations
   eco: func 468 cells added, 161 resized, 1218 nets changed, 13492 neighbouring nets, all routed again
   eco: after: setup worst slack -761.8 ps, tns -941.0 ps; hold worst slack -12.6 ps; 54 slew, 0 load violations

The -761.8 ps path is ``u_config.return_stage[49]`` (a channel pipeline register at x = 307 um) into
``u_message.fetch_data[17]`` in the west region. Its chain of BUFx2 along the south channel had routed in the main
route; the ECO's slew repair put one more BUFx2 (``wire15311``) on it, which the legalizer left in the channel at
x = 71.7 um, and the ECO's route took that buffer's 60 um net north round slice 0 (its wire spans x = 37 to 190 um
and y = 11 to 173 um, 78.5 fF), so the BUFx2 gave 402 ps of slew and the OA222 behind it 1,081 ps. Stress's
``status_overrun`` into the register file (-60.2 ps) and ``u_broadcast`` into slice 3 (-39.8 ps) ran through BUFx2
wire buffers too. The touch-up left -296.3 ps. This is the B0 scripts' finding at the top (BUFx2 repeaters moved into
the channel and routed round a partition) met in A0.

Since commit abd0c60 the top's ECO upsizes such buffers to BUFx6f and bars BUFx2 and BUFx3 from slew and setup
repair until hold repair. Upsizing every BUFx2 and BUFx3 over 50 ps of output slew (1,947 of 5,090) moved cells up
to 81.6 um in legalization, and the ECO's incremental global route had not ended after 26 minutes in the trial, so
that trial and the run's ECO of the same commit were stopped. Since commit ac45197 only the weak buffers that the ECO's own repair has just
inserted and that read over 50 ps are upsized, with the same bar: 33 of them, and the ECO added 468 cells and resized
187 (2 registers' launch paths short of the margin, both pulled up one level). Its route read:

.. code-block:: text

   eco: after: setup worst slack -765.1 ps, tns -865.6 ps; hold worst slack -12.5 ps; 53 slew, 0 load violations

on the same path, with ``wire15311`` still a BUFx2: its new net had no wire yet, so the ECO read its edge from the
pins alone. The touch-up estimated -297.5 ps, and its route was stopped. Since commit 353b163 every weak buffer that
the ECO's repair inserts becomes a BUFx6f (159), and on routed wires (touch-up, B0) every one over 150 ps. The ECO
then added 468 cells and resized 217, and its route read:

.. code-block:: text

   eco: after: setup worst slack -865.8 ps, tns -1586.1 ps; hold worst slack -8.9 ps; 26 slew, 0 load violations

   1211.94 2187.17 ^ _17007_/Y (OA222x2_ASAP7_75t_R)      behind  39.67 ^ wire15311/Y (BUFx6f_ASAP7_75t_L)

so the net again ran round slice 0, and with a strong driver the wire's own resistance held the edge at the OA222:
the three ECOs changed the repeater, not its route. The touch-up estimated -576.0 ps, and the top was stopped there
at about 05:05, before its touch-up's route, since that estimate left the path at -576.0 ps and the touch-up's repair moves no route.

The cause is the south channel's mouth at the west region. Every east-west wire of the top runs in the 12 um channel
or the 3 um north strip, an earlier run found 185 of about 204 M4 tracks in use at the mouth (flow/pso_top.cfg.tcl,
routing), and the ECO takes the wires off every net of the cells in the 2 um bins around a new or resized cell (about 13,600
neighbouring nets here, against DRT-1231 stops) and routes them all again through the incremental global router. The
global router reported no overflow, so it found room for this 60 um net only round slice 0. The fourth run's ECO,
on the old views, had routed its changes without such a net (+6.9 ps after its route). A trial in the scratch clone then ran
the ECO of commit 353b163 with no neighbouring net taken off (1,270 changed nets only); the ECO's route takes every
signal wire off and routes from the guides in any case (19,234 wires), so only the global routes of the neighbours
stayed. It read -869.5 ps (hold -9.4 ps, 31 slew violations), the same miss, so the neighbours' global routes are not
the cause: the ECO's own new net from the channel into the west region finds no room at the mouth. The next attempt
has to keep such a net from being made (the B0 scripts upsize drivers before slew repair, for this reason) or give
it room at the mouth; the repeater's drive does not matter. The
top's A0 of this run did not reach sign-off, and its B0, sign-off, flat timing and phases 3 and 4 did not run.

Since commit a37d845 the top's ECO upsizes drivers before its slew repair as well as after it, as the B0 scripts
do. The top's A0 was started again by hand from its ECO at 06:18 (`make -o blocks gds LEVEL=pso_top`). The path's
last BUFx2 driver (``place11972``) became a BUFx3 and slew repair put no repeater on its net; the ECO added 392
cells and resized 243, and its route read:

.. code-block:: text

   eco: after: setup worst slack -46.1 ps, tns -46.1 ps; hold worst slack -15.8 ps; 7 slew, 0 load violations

with no net round a partition: the worst path is now stress's ``status_overrun`` into
``u_regfile.status_word[5]`` (one endpoint), along the south channel. The touch-up estimated setup +6.0 ps and hold
+3.0 ps with 1 slew violation left, added 46 cells, resized 12 and routed 116 nets again, in one session of about
35 minutes (no stop on a pin without an access point). The second touch-up round's extraction then read:

.. code-block:: text

   eco_touch: func before: setup 7.7 ps, hold 2.4 ps
   eco_touch: func 0 slew violations
   eco_touch: func after repair, with the routed parasitics on unchanged nets: setup 7.7 ps, hold 3.6 ps
   eco_touch: func 1 cells added, 0 resized, 2 nets to route again
   eco_touch: shift 0 slew violations

Its route of those 2 nets started at 07:39 and routed in one session; at 08:32 the top's GDS was being written.
The top's A0 of this run has no sign-off, flat timing or B0 yet; these figures are the flow's own extraction, not
sign-off's.

Phase 2 built both partitions' B0 (stress's route stopped twice on a pin without an access point and routed in its
third session, as in the fourth run) and then ended with the top's error before its B0 sign-off step. That step's
two commands (`signoff run signoff/pso_slice_b0.toml -j 4` and the same for stress) were run by hand at 05:59, side
by side:

.. code-block:: text

   SIGNOFF PASS pso_slice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS pso_stress_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

with the fourth run's figures (slice B0 setup +4.1 ps, hold +7.1 ps; stress B0 +10.5 ps, +5.8 ps). They ran
without the step's ``--record``, which writes runs/signoff.csv; their figures equal its rows, which stay. The partitions' B0 views, written with the new tables, needed early
derates of 0.885 to 0.896 and late ones of 1.050 at SS, TT and FF. CI passed on commit 7094732 (12 passed, 0 failed).
