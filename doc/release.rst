Livorno-CS release 1.0
======================

Release 1.0 is the NR network-listen cell searcher as one hard block, ``livorno_cs``, in IHP SG13G2 at 138.24 MHz.
It holds four copies of the hardened antenna partition ``cs_antenna`` and eleven 256x32 SRAMs, and both levels pass
the whole sign-off in the modes ``func``, ``shift`` and ``mbist``. The release commit is tagged ``v1.0``; the
README gives the commit of each figure and the run table in ``runs/`` the runs themselves.

Views
-----

``make handoff HANDOFF_RUN=NAME`` writes the views from the signed-off layouts to ``build/handoff`` and fails on
any view that differs from the one its sign-off checked. ``MANIFEST.txt`` names every file with its run, commit
and sha256.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``livorno_cs/``
     - GDS with the partitions and SRAMs merged in, LEF (2,458.56 x 3,322.62 um), Liberty at slow (1.08 V,
       125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C), routed netlist, SPEF and SDC
   * - ``cs_antenna/``
     - the partition's GDS, LEF (1,139.04 x 1,171.80 um), Liberty at the three corners, which are the views
       that the top's sign-off used, and its routed netlist, SPEF and SDC
   * - ``reports/``
     - the grid check's drop and current reports at 1.25 times the peak workload, and the logs of MBIST over all
       eleven SRAMs and of the TAP run on the routed netlists

Modes
-----

The constraints take the mode from ``SIGNOFF_MODE``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Use
     - Settings
   * - ``func``
     - normal operation
     - ``scan_en`` and ``test_mode`` low, the four clocks at their functional periods
   * - ``shift``
     - scan shift on the 32 chains
     - ``scan_en`` and ``test_mode`` high, every chain clock at 25 MHz, the functional resets held released
   * - ``mbist``
     - memory test over all eleven SRAMs, started from the TAP or from APB
     - as ``func``

For chip-level timing, read the netlists and SPEF of both levels flat (``read_spef -path`` for each of
``u_antenna0`` to ``u_antenna3``), or use the Liberty views with the notes below.

Known limitations
-----------------

* The Liberty views leave out the constraints' exceptions that name ``-through`` or ``-to`` points, and count the
  port budgets from the clock pin. The integration notes compare them with flat timing for every port group; the
  chip must count each budget from the clock at the block's registers.
* The top's own logic is 44,211 cells, three times the plan's estimate and 98% of the sign-off ceiling of 45,000.
  A slower, smaller secondary step is the largest area opportunity and is left for a later release.
* Mutants that no port shows survive at both levels, each with its reason in the test plan (``tb/README.rst``).
* The stricter antenna deck finds no gate at a ratio of 200 or more, but the worst gates sit just under it.
* The top's merged GDS carries the time stamp of the merge, so two builds of the same layout differ in its
  checksum; the partition's GDS has its stamp cleared by the flow.
