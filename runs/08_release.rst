Run 08: make signoff from a clean checkout
==========================================

This run is the release run. ``make -j3 signoff SIGNOFF_ARGS=--record`` ran
once in a fresh clone of commit 8fb6e72, on a machine with an empty build
folder and no results of earlier runs. It rebuilt the frozen base from the
RTL of bd2ad24 to GDS, built the first ECO on the routed base and the second
on the routed first ECO, and signed off all three configurations with our own
scripts after each. Every figure below is from that run. Figures that touch
the macros rest on their typical-only views and are estimates.

The run started at 16:37 and ended at 21:29 (UTC). The base stages ran at 8
threads and the ECO stages at 7, as the Makefile pins them, and each
revision's sign-off ran at 8 threads beside the next ECO's build.

============================== ========= ======== =====================================
Step                           started   ended    result
============================== ========= ======== =====================================
Base, synthesis to GDS         16:37     19:05    setup +3.5 ps after the swaps
Base sign-off and own scripts  19:05     19:33    ``SIGNOFF PASS pfe: 28 passed``
First ECO                      19:05     20:03    111 cells changed, 54 moved
First ECO sign-off             20:03     20:28    ``SIGNOFF PASS pfe_eco1: 29 passed``
Second ECO                     20:03     20:59    277 cells changed, 5 moved
Second ECO sign-off            20:59     21:29    ``SIGNOFF PASS pfe_eco2: 29 passed``
============================== ========= ======== =====================================

Sign-off
--------

The three verdicts, as the run printed them::

   SIGNOFF PASS pfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pfe_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` passed on every configuration: the clone had the locked limits
beside it, so sign-off compared them with ``signoff/pfe.limits.toml``. Our
own scripts passed after each configuration (clock slew at every pin of the
tree at SS, TT and FF in both modes, the macro power behind the IR figure,
the floorplan and, for an ECO, the macros against the revision before, the
SLVT share, the scan shift through every chain, and the latency and
four-state runs).

Repeatability
-------------

The flow is repeatable at a fixed thread count. The global-route summary
(-8.7 ps in the functional mode, hold +12.1 ps at FF) and every sign-off
figure of the base equal run 06's, and the figures recorded for both ECO
revisions equal run 07's, so ``runs/signoff.csv`` did not change from this
run's ``--record``. The first ECO made the same edits as in run 07::

   Changes from build/pfe/6_final.odb: added 15 removed 11 resized 95 moved 54, of 65634 standard cells
   After the swaps: setup 5.5 ps in the functional mode, 1 cells swapped

and the second::

   Changes from build/eco1/6_final.odb: added 267 removed 0 resized 10 moved 5, of 65638 standard cells
   After the swaps: setup 7.1 ps in the functional mode, 0 cells swapped

============================== ============ ============ ============
Figure (sign-off)              Base         First ECO    Second ECO
============================== ============ ============ ============
Setup WNS at SS, functional    +3.5 ps      +5.5 ps      +7.1 ps
Hold WNS at FF                 +8.5 ps      +9.4 ps      +9.4 ps
Clock skew across clk_core, SS 46.1 ps      46.2 ps      45.5 ps
Clock slew at TT               38.4 ps      40.5 ps      38.6 ps
Worst slew at SS               319.8 ps     316.8 ps     319.7 ps
Static IR drop, VDD and VSS    0.88%, 1.15% 0.88%, 1.15% 0.88%, 1.15%
Cells changed, moved                        111, 54      277, 5
============================== ============ ============ ============

Also run
--------

``make views`` ran in the same clone on this run's databases, at 4 threads
beside the sign-off: once while the second ECO was routing, which wrote and
checked the views of the base and the first ECO (and said that the second
had no final database yet), and once more for the second ECO alone
(``VIEW_BUILDS=build/eco2``). Each revision's Liberty matched its own flat
timing at SS, TT and FF (``VIEWS CHECK PASS``), and the check failed, as it
must, on the model with one arc moved and on the abstract that blocks the
reserved M7 bands.

CI (``.ci/run`` with an empty home folder) ran in a second clone of 8fb6e72
beside the base build, at 4 threads and a lower priority, and passed in 18
minutes.

What was not run
----------------

- ``make views`` is not part of ``make signoff``.
- The macros have no layout in the platform, so DRC and LVS take them as
  their LEF pins, as sign-off notes.
