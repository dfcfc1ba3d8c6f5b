Build time
==========

Release 1.0's design, built by ``make signoff`` from a clean checkout with an empty build folder
on an idle 15-core machine, took 6 h 18 min. Its longest steps were the lane's detailed route,
the top's detailed route, the top's wire ECO, whose detailed route covers the whole die, and the
top's sign-off run, whose ``drc`` group alone took 4,032 s at ``-j 8``. Every one of them sits on
the build's critical path: the top's clock tree waits for the routed lane's views, and the top's
sign-off waits for the top's GDS.

Changes
-------

* Detailed routing runs at 14 threads (``ROUTE_CORES`` in ``flow/common/orfs.mk``) at both
  levels, the wire ECO with it. When the lane routes, the top's synthesis and placement are the
  only other jobs of ``make signoff``, and they end within its first quarter hour.
* The top's sign-off runs at ``-j 12`` (``SIGNOFF_TOP_JOBS``), beside the own checks that read
  only the layouts.
* Every flow stage that runs, both sign-off runs and the three phases of ``make signoff`` add a
  line to ``build/build_times.tsv``, and ``make signoff`` ends with the table that
  ``scripts/build_times.py`` makes of it. The script fails on an unparsed line, which was tried
  on a line with two fields.

Readings so far
---------------

These come from the candidate builds, made with other runs on the machine, so they show the order
of the steps, not their idle times.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Minutes
     - Other load
   * - lane detailed route, release 1.0's lane
     - 8
     - 49.2
     - a second lane build and top experiments
   * - lane detailed route, H3 lane
     - 14
     - 30.9
     - a lane build at 8 threads, top experiments
   * - lane detailed route, H3 lane with the port-register fix
     - 14, at lower priority
     - 50.3
     - the top's detailed route at 14 threads and a lane build
   * - top placement
     - 8
     - 14.0
     - lane detailed route
   * - top clock tree, with the trunk and the scan hold repair
     - 8
     - 6.5 and 8.4
     - lane builds
   * - top global route
     - 8
     - 13.3 and 18.1
     - lane builds
   * - top detailed route
     - 14
     - 40.5
     - lane detailed route at lower priority
   * - top wire ECO (52 pins over 280 ps, 44 cells, detailed route of the whole die)
     - 14
     - 49.9
     - lane build

The top's wire ECO is now the longest flow step. Its detailed route runs over the whole die for a
few dozen new cells, and a pass without a pin over the limit would still route every scan
enable net again. Skipping that route when nothing changed, or repairing slew on the global
route's parasitics with enough margin that the ECO finds nothing, is the next change to try.

Not run
-------

No clean-checkout ``make signoff`` had run with these changes when this record was written. The
first one (``runs/release_1_1_build_1.rst``, 66d4bc3) took 2 h 39 min from its first stage to its
last, against release 1.0's 6 h 18 min; its stage times are in that record.

Release 1.1
-----------

The release build (``runs/release_1_1.rst``, 8049e98, one pass from a clean checkout on the idle
machine) took 3 h 11 min. The wire ECO in three rounds was its longest step (63.8 min: 42.7, 18.7
and about 2 min), then the top's sign-off (25.4 min, ``drc`` 1,515 s), the top's detailed route
(25.2 min) and the lane's (22.8 min). Against the first release 1.1 build (2 h 39 min) the extra
time is the wire ECO's second and third rounds (about 21 min), which repaired the slew pin that the
first round's own routing had made, and a top sign-off 6 min longer.
