Release 1.3 patch
=================

Release 1.3 resets the disable threshold T to 48 instead of 65535. That is three quarters of the default window of 64 samples, so the disable rule acts from reset and a filter that passes more than 48 of a window's samples is disabled at the window's due row, with no ``SET_THRESHOLD`` write.

The change was first made as these patches, applied to a copy of the sources and put on the routed top as a metal-only ECO (``flow/bfp_top/eco.mk``, ``mk/eco.mk``). Since commit 1aa1222 the patches are applied to the sources themselves and the layout is built with the change, together with the core reset's mend, so the patches no longer apply to the tree, the Makefile no longer includes the two ECO make files, and neither ``make signoff`` nor CI runs them. The patches, the ECO scripts and this file run at commit 854fb77, where the sources were still the base's.

Patches
-------

The patches are applied in the order of the table, with ``patch -p1`` and no fuzz.

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``threshold_rtl.patch``
     - ``rtl/bfp_pkg.sv``
     - ``THRESHOLD_DEFAULT`` from ``16'hffff`` to ``16'd48``, which ``bfp_top_config`` loads into T at a core reset
   * - ``threshold_model.patch``
     - ``model/bfp_model.py``, ``model/make_cases.py``, ``model/test_bfp_model.py``
     - the model's reset value of T, the new case ``threshold_reset``, and unit tests of the reset value against the package and of the disable rule without a threshold write
   * - ``threshold_bench.patch``
     - ``design.json``, ``tests/cases/README.rst``
     - the bench's ``cases`` run replays ``threshold_reset`` after ``edges`` and reads the cases from ``+case_dir``, and the case table gets its row
   * - ``threshold_cases.patch``
     - ``tests/cases/threshold_reset.in``, ``.out``, ``.stats``
     - generated case data

``threshold_cases.patch`` is generated. ``make eco-cases-patch`` applies the RTL and model patches to a scratch copy, runs that copy's ``model/make_cases.py`` and writes the difference to the committed cases as the patch. It must be made again after a change to the model patch, and ``make eco-model`` fails while it is out of date.

The testbench itself does not change. Its reference model reads T's reset value from ``bfp_pkg``, so it follows the patched package.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``eco-source``
     - copies ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``design.json`` and ``doc/interface.rst`` to ``build/eco/source``, applies every patch and points the copy's ``design.json`` at the copy (``eco/point_design.py``), and stops at a patch that does not apply
   * - ``eco-model``
     - the patched model's unit tests, and ``make_cases.py --check`` on the copy
   * - ``eco-bench``
     - ``signoff run signoff/bfp_top_eco.toml --only lock,design,bench`` on the copy
   * - ``eco-mutants``
     - the same configuration with ``--only coverage,mutants``
   * - ``eco-bench-on-base``
     - the model, bench and case patches without the RTL patch in ``build/eco/bench_base`` (``eco-bench-base``), run with ``--only lock,design,bench``, and passes only if the ``cases`` run alone fails, against the case file, in the case after ``edges``
   * - ``eco-cases-patch``
     - writes ``threshold_cases.patch`` again

The copy is made afresh by each target that needs it, in well under a second. ``signoff/bfp_top_eco.toml`` is the release's own sign-off configuration (name ``bfp_top-eco``, so that the lock takes ``signoff/bfp_top.limits.toml`` as its limits). It reads ``design.json`` from the copy named by its variable ``source``, and holds the frozen table and the goals of the layout change on the routed top of the base.

What moves
----------

At the ports, a pushed filter whose window count exceeds 48 is disabled from the window's due row on, also when T has never been written. A stream that writes T before its first window closes behaves as before.

The existing case files do not move. The patched ``make_cases.py`` writes the same 15 files, because ``basic`` and ``config_mid`` close no window at the default window length and the other cases write T before their first window closes.

The new case ``threshold_reset`` pushes four filters and writes neither W nor T. Window 0 ends at row 4032 and gives slots 0 to 3 counts of 49, 48, 64 and 20. Slots 0 and 2 are disabled from the due row (4544), while slot 1 at T and slot 3 below it stay enabled. The generator stops unless the windows and enable vectors are these, and unless at least 50 verdict beats differ from a replay of the stream with T reset to 65535 (137 of the 2,915 do). Because every case starts from a core reset and ``edges`` writes T = 3, the replay after ``edges`` also needs the reset to restore T.

We keep the case in the ``cases`` run rather than give it a run of its own, because the bench already has 12 runs, the most that sign-off accepts.

On the frozen RTL the ``cases`` run fails at the first row beat that holds a row kept only because slot 0 or 2 is disabled. That is verdict beat 2,703 of the case (rows 4545 and 4546). The bench's own model takes 65535 from the frozen package there and agrees with the RTL, so the case file, written by the Python model, is what tells the two releases apart.

Results
-------

The function checks on the copy, with ``-j 4``:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-model``
     - 27 unit tests pass, ``make_cases: 18 files checked, 0 problems``
   * - ``eco-bench``
     - lock, design and bench pass, 12 of 12 runs (``bench_rows_per_cycle`` 2.0)
   * - ``eco-mutants``
     - coverage 100% of lines (801) and branches (272), mutants 29 of 30 and 18 of 20, with the three survivors of the base listed in ``tb/README.rst``
   * - ``eco-bench-on-base``
     - lock and design pass, and the bench fails in the ``cases`` run alone (``verdict beat 8397 expected 11 by the case file, got 01``), which is beat 2,703 of ``threshold_reset``

No mutant was drawn on T or its reset. On copies of the patched RTL with T reset to 47 or to 49, the ``cases`` run failed against the case file in ``threshold_reset`` as well, so the case holds the value exactly. With the reset of T removed, ``workload`` and ``cases`` failed. Gate-level simulation, the logic, timing and layout checks and the frozen table were not run here, because they need the routed database of the change.
