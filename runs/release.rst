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
2                  from 20:36                   top synthesis to detailed route at 21:34; pso_slice B0 to GDS
                                                at 21:26; sign-off of pso_slice (20:50) and pso_stress (21:08)
=================  ===========================  ==============================================================

Results
-------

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
(``u_regfile.shadow_hkernel[15]$_SDFF_PN0_/D``) after 40 minutes, and its second session was running when this
was written. Stress's B0 route stopped so twice, as in run 7, and its third session was running.

.. code-block:: text

   eco: after: setup worst slack -22.1 ps, tns -35.3 ps; hold worst slack 3.7 ps; 2 slew, 0 load violations
   eco_touch: func after repair, with the routed parasitics on unchanged nets: setup 4.1 ps, hold 3.7 ps
   eco_touch_route: attempt 1 stopped on 1 pins without an access point; 283 nets around them taken off

Not finished when this was written: the top's A0 and its sign-off, the B0 of stress and of the top, every B0
sign-off, and the project's own checks. A full `make signoff` takes longer than one working session on this
machine: the top starts only once both partitions are built, and each stop of the router on a pin without an access
point costs a route session of 40 to 47 minutes at the top.
