Run 22: power at three LLR beat rates
=====================================

The sign-off measures power on the locked workload only. For the integration notes, ``make power-beats
POWER_BEATS_REV=c1`` and ``POWER_BEATS_REV=d0`` estimated the power of C1's layout (run 18) and D0's (run 20) on
the same schedules at three beat rates, with four threads, one variant at a time (about 40 and 43 minutes).

The locked workload's records hold no beats: the bench's stream source queues a beat in every cycle once the
first symbol's marks are final, which gives 82.7% of the run's cycles. ``scripts/workload_beats.py`` writes for
each variant the locked case file (checked to hold the same schedules) and a copy of the bench with one edit in
the stream source: no beats at all, or beats from the start without the wait. The simulator runs
``+test=workload`` on the final netlist with the kit's cell models and the macro models of the revision's
sign-off configuration, and ``flow/power_beats.tcl`` reads the activity, the final SPEF and the functional
constraints at the typical corner and adds the stated macro powers (27.6 mW), as the sign-off does.

=========== ============ =============== =============== =============== ===============
Revision    Beats        Share of cycles Cells, Liberty  Total           Sign-off
=========== ============ =============== =============== =============== ===============
C1          none         0.0%            19.23 mW        46.83 mW
C1          locked       82.7%           34.23 mW        61.83 mW        61.59 mW
C1          every cycle  98.4%           36.27 mW        63.87 mW
D0          none         0.0%            19.68 mW        47.28 mW
D0          locked       82.7%           34.83 mW        62.43 mW        62.17 mW
D0          every cycle  98.4%           36.89 mW        64.49 mW
=========== ============ =============== =============== =============== ===============

The estimate reads the locked workload 0.40% (C1) and 0.42% (D0) above the sign-off's figure, inside the 2%
margin that the summary holds it to; the difference is almost all switching power (+0.34 mW), which was not
traced instance by instance. A second C1 run from an empty folder and a second D0 run gave the same figures. The
"every cycle" variant stops short of 100% because no beat is taken in reset and while the mask stores are
cleared, and the beats before the first symbol belong to no victim and read no SRAM, so it is a little below a
stream of real beats. ``make power-beats-bad`` refuses a missing activity file, a bench that the edit no longer
fits, a case file with one window moved, a locked run checked as either other variant and a sign-off figure 10%
away.
