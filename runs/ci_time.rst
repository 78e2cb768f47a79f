CI time
=======

CI runs ``make ci`` on every landing, and the last landing took 2,979 s against an aim of 20 minutes. The target ran its parts one after another: the flow through placement at 8 threads, the floorplan check and its failing-input check, ``signoff run --early`` on the placed database, and the sign-off checks that read only the RTL (lock, design, bench, coverage and mutants), also at 8 threads.

Where the time goes
-------------------

We timed each part at flow commit 9bc817e on the 15-core build machine, which was busy with other work throughout (a clock tree build at 8 threads, hand-off views at 2 and a second mutant run at 3). The flow stages come from ``runtimes.txt`` of a full build from synthesis, and the average core use of placement from its CPU time, sampled every 20 s.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Wall time
     - Cores used on average
   * - ``apt-get update`` and install
     - 1
     - 4 s
     - 1
   * - Synthesis
     - 1
     - 56 s
     - 1
   * - Floorplan
     - 8
     - 10 s
     - about 1
   * - Power grid
     - 8
     - 80 s
     - about 1
   * - Placement
     - 8
     - 1,334 s
     - 1.7
   * - Floorplan check
     - 1
     - 15 s
     - 1.0
   * - Floorplan check on the bad settings file
     - 1
     - 15 s
     - 1.0
   * - ``signoff run --early`` on a copy of the placement
     - 2
     - 391 s
     - 1.3
   * - The same at one thread
     - 1
     - 512 s
     - 1.0
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - 3
     - 649 s
     - 2.65

Placement is most of it. For its first 15 minutes it ran on about one core (1.0 to 1.3), and only its last 7 minutes used 2 to 4 of the 8 threads. The early run starts six timing runs (two modes, three corners) of about 40 s each, then the two constraint audits of the slow corner (``func`` and ``shift``), 118 to 134 s each, one after the other on one core each::

   PASS  exceptions   3 of 3 items passed, 386 s
   PASS  constrained  19 of 19 items passed, 388 s
   PASS  sdc          21 of 21 items passed, 390 s

In the RTL checks, bench (96 s) and coverage (98 s) run beside the model build of the mutants, and the mutant runs and proofs kept all three threads busy from about 120 s to 600 s. The run used 1,725 s of CPU::

   PASS  bench        15 of 15 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 647 s

Change
------

The RTL checks need no flow output, so they now run beside the flow, and the flow is the longer side by far. The flow keeps its 8 threads, because placement is on the critical path, and the RTL checks take the other 7 (``CI_RTL_THREADS``). The two floorplan checks run beside the early run once the placement is written, since each takes one core for 15 s. Each side writes its own log (``build/signoff/ci_flow.log`` and ``ci_rtl.log``), ``make ci`` fails when either side fails, and both logs are then printed in full.

We scaled the parts that were not run at their CI thread count:

- RTL checks at 7 threads: about 120 s of model build and bench compile, which do not scale, then about 1,400 s of CPU in mutant runs and proofs over 7 cores, and the last mutant, about 350 s in all.
- Early run at 8 threads: all six timing runs at once, then the two audits in sequence, about 310 s. More threads do not shorten the audits.

.. list-table::
   :header-rows: 1

   * - Structure
     - Estimate from the parts above
   * - Before, every part in sequence at 8 threads
     - 4 + 1,480 (flow) + 30 (checks) + 310 (early) + 330 (RTL) = about 2,150 s
   * - After, RTL checks beside the flow
     - 4 + 1,480 (flow) + 310 (early, checks beside it) = about 1,790 s

The change takes about 360 s off the same parts and drops no check. The RTL side, at about 350 s, ends long before the placement. What is left is the flow side, and placement alone runs past 20 minutes here, mostly on one core, so the aim cannot be reached by scheduling. It needs a shorter placement stage in the flow.

Not measured
------------

- The new ``make ci`` was not run from an empty build folder, because that would have been a second placement at 8 threads on the busy machine. It was run through ``.ci/run`` with an empty ``HOME`` on a copy of the placement above, at one thread for the flow side and with the lock check alone on the RTL side (status 0, 513 s, nearly all of it the early run). It was also made to fail on each side alone (a missing RTL file for the flow, an unknown check for the RTL side) and on both at once, and each time ``make ci`` failed and printed both logs in full.
- The RTL checks at 7 threads and the early run at 8 threads are scaled from the runs at 3 and 2 threads, not measured.
- Only the total of the last landing is known, not its parts, so the gap between its 2,979 s and the 2,150 s estimated here is not explained.
- The RTL checks were timed with the eleven bench runs of that commit. A twelfth run (``test=parked_errors``) landed afterwards and fails on the frozen RTL as a listed miss, with coverage and mutants listed as not judged while it fails. The RTL side was not timed in that state, but it has about 20 minutes of placement to hide behind.
- The testbench was being edited in the working tree during the RTL run. The bench and the mutant model were compiled before those edits, so the run used the committed testbench.

Measured on a landing
---------------------

The first landing with the RTL checks beside the flow (commit df80955) passed CI in 1,666 s, against the estimate of about 1,790 s and the 2,979 s of the landing before the change. Its parts were not reported, so the split between placement and the early run is not known. The aim of 20 minutes (1,200 s) is still missed by about 470 s, which is about the length of the placement stage's first, single-core phase.

The landing of commit 1f461e2, with the same CI target, passed in 1,155 s, under the aim of 1,200 s. Nothing in the CI target changed between the two landings, so the 511 s between them is the spread of the CI machine's load, not a gain of ours; neither landing reported its parts.

The landing of commit 2a91fc5, with the same CI target, passed in 1,071 s. Its parts were not reported either. The landing of commit 812bd01, with the same CI target, passed in 1,260 s, 60 s over the aim; its parts were not reported.
