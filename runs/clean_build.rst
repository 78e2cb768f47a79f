Build from a clean checkout
===========================

The signed-off database of release 1.0 was built by ``make`` in one build folder, stage by stage over several commits (the run records of final 4 to final 8). Each stage's stamp is a hash of its inputs' content, so a stage whose inputs match the commit is not rebuilt, but the stamps do not hold the thread count, and the stages were run at thread counts from 6 to 13 (below). This record is of a build from an empty build folder, to show how far a clean checkout gives the same database.

A clone of the repository at commit 815ea01 (the same flow, RTL and constraints as release 1.0; only documents differ) was made in a folder of its own with an empty build folder, and ``make place THREADS=8`` and then ``make signoff`` (the default of 8 threads) were started in it.

Stages compared
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time, clean build
     - Stamp
     - Result against the release build folder
   * - synthesis
     - 42 s
     - same hash
     - netlist byte for byte the same
   * - floorplan
     - 6 s
     - same hash
     -
   * - power grid
     - 58 s
     - same hash
     -
   * - placement
     - 909 s at 8 threads
     - same hash
     - database byte for byte the same (``place.odb``, same MD5), and so its DEF
   * - clock tree, 8 threads
     - 1,081 s
     - same hash
     - differs: the detailed placement after the tree mirrored 40,941 cells against 40,940, and the database differs
   * - global route, 8 threads, on that tree
     - 2,713 s
     - same hash
     - differs: setup -26.3 ps, TNS -1.41 ns, 199 failing endpoints at the end of the stage, against -24.8 ps, -1.03 ns and 158
   * - clock tree, 6 threads (pinned)
     - 1,080 s
     - same hash
     - differs: the same 40,940 cells mirrored, but wire length after detailed placement 937,081.1 um against 937,081.0 um, and the database differs

The clock tree tree-building step's own database (``cts_tree.odb``) is byte for byte the same in all three builds; the difference arises in the detailed placement that follows it.

What was found
--------------

The stages were built at different thread counts: floorplan, power grid and placement at 6 threads, the clock tree at 6, global route at 8, detailed route at 12, ECO round 1 at 8 and round 2, the swap stage and the final stage at 13 (the make logs of those builds). Placement gives the same database at 6 and 8 threads; the clock tree does not. Each backend stage's thread count is now pinned in ``flow/config.mk`` to the count used for the signed-off database, whatever ``THREADS`` says. A rebuild of the clock tree at its pinned 6 threads from the same placement still ended 0.1 um of wire length away from the signed-off tree, so the detailed placement in that stage is not exactly repeatable even at a fixed thread count, and a build from a clean checkout does not give the signed-off database.

Not run
-------

- The pinned global route was stopped after 16 minutes, since its input already differed. The detailed route, both ECO rounds, the swap and final stages and a sign-off of a database built from a clean checkout were not run; the whole chain takes about five to six hours (stage times of the run records).
- So release 1.0 stands on the database built in the build folder, which the release run signed off; whether a clean checkout also reaches SIGNOFF PASS is open. Its margins (setup 6.3 ps at SS, hold 4.8 ps at FF) are of the size of the differences above.
