Power breakdown of release 1.2
==============================

Release 1.3 recovers power by implementation alone, so the work starts from where release 1.2's power
goes. ``make power-breakdown BUILD_DIR=<release build> POWER_DIR=<folder>`` ran
``scripts/power_breakdown.py`` on the power check of each of the four sign-off runs of the release run
(run record 17, commit ``1ad75a9``): its per-instance table (``power/instances.tsv``), its clock and
register groups (``power/clocks.log``), the run's routed DEF for the tree's topology and its figures
(``report.json``). Every instance falls into exactly one group. A tree cell is given the region of the
tap or branch above it, and a cell under a clock gate counts as below the gates. At the chips the
partition is one row, the figure of the frontend's own run, as sign-off counts it. Each table sums to
sign-off's ``power_mw``.

Sign-off's own split
--------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure, mW
     - ``frontend``
     - ``chip``
     - ``eco``
     - ``metal``
   * - Power at the workload (``power_mw``)
     - 35.994
     - 69.085
     - 69.339
     - 69.341
   * - Clock
     - 13.794
     - 9.385
     - 9.457
     - 9.459
   * - Sequential
     - 17.446
     - 11.143
     - 11.299
     - 11.299
   * - Combinational
     - 4.754
     - 0.733
     - 0.760
     - 0.760
   * - Macro (at the chips, the partition's 35.994 and 0.016 of SRAMs)
     - 0
     - 36.010
     - 36.010
     - 36.010
   * - Pad
     - 0
     - 11.812
     - 11.812
     - 11.812
   * - Leakage (included above)
     - 0.008
     - 0.012
     - 0.012
     - 0.012

By group
--------

Cells and mW of each group; groups under 0.5 uW on every level (spare gates, tie cells, fill and
antenna cells, the reset tree, the late change's own gates and the idle gated trees of bands 2_b, 3_a
and 3_b) are left out of the table but counted in its totals.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group (cells / mW)
     - ``frontend``
     - ``chip``
     - ``eco``
     - ``metal``
   * - pads
     -
     - 520 / 11.812
     - 520 / 11.812
     - 520 / 11.812
   * - SRAMs
     -
     - 12 / 0.016
     - 12 / 0.016
     - 12 / 0.016
   * - partition (its own run)
     -
     - 1 / 35.994
     - 1 / 35.994
     - 1 / 35.994
   * - clock tree: roots and trunk
     - 4 / 0.118
     - 2 / 0.042
     - 2 / 0.042
     - 2 / 0.042
   * - clock tree: taps and branches
     - 5 / 0.239
     - 45 / 1.281
     - 45 / 1.286
     - 45 / 1.286
   * - clock tree: balancing delay
     - 8 / 0.063
     - 34 / 0.211
     - 34 / 0.211
     - 34 / 0.211
   * - clock tree below the taps, above the gates
     - 306 / 4.953
     - 642 / 7.092
     - 642 / 7.159
     - 642 / 7.161
   * - clock tree below the gates
     - 1,278 / 5.232
     - 428 / 0.096
     - 428 / 0.096
     - 428 / 0.096
   * - divided and interface clock trees, muxes
     -
     - 117 / 0.434
     - 117 / 0.434
     - 117 / 0.434
   * - clock gates
     - 826 / 3.190
     - 102 / 0.229
     - 102 / 0.229
     - 102 / 0.229
   * - registers
     - 5,400 / 17.271
     - 3,621 / 10.463
     - 3,654 / 10.619
     - 3,654 / 10.618
   * - spare flip-flops
     - 32 / 0.174
     - 134 / 0.681
     - 134 / 0.681
     - 134 / 0.681
   * - repair buffers
     - 3,974 / 0.991
     - 7,556 / 0.468
     - 7,790 / 0.491
     - 7,790 / 0.491
   * - logic
     - 11,585 / 3.764
     - 10,486 / 0.265
     - 10,416 / 0.268
     - 10,416 / 0.268
   * - total
     - 51,340 / 35.994
     - 120,418 / 69.085
     - 120,374 / 69.339
     - 120,374 / 69.341

The trees below the taps by region, mW above / below the gates:

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Cells
     - Above the gates
     - Below the gates
   * - ``frontend``
     - band_1 / band_2 / band_3 / band_4 / band_5
     - 360 / 275 / 380 / 174 / 395
     - 0.988 / 1.027 / 1.022 / 0.988 / 0.928
     - 2.360 / 0.459 / 0.957 / 0.459 / 0.997
   * - ``chip``
     - band_1 / band_2_a / band_2_b / band_3_a / band_3_b
     - 173 / 457 / 127 / 90 / 131
     - 0.970 / 2.262 / 0.988 / 0.656 / 1.069
     - 0.001 / 0.085 / 0 / 0 / 0
   * - ``chip``
     - south_west / west / test
     - 43 / 40 / 9
     - 0.590 / 0.464 / 0.093
     - 0 / 0.010 / 0

Where the power goes
--------------------

More than half of each chip is the partition (36.0 mW), and a sixth the pads (11.8 mW, nearly all of it
the 24 output pads at the board's loads), which this release cannot change. Of the rest, the registers
take 10.5 mW at the top and 17.3 mW in the partition, as the table gives a flip-flop's power whole, most
of it at its clock pin. The clock tree is the part that implementation sets: 10.6 mW in the partition
(4.95 mW above the gates, 5.23 mW below them, 0.42 mW in the trunk, taps and trims) and 9.2 mW at the
top (7.1 mW below the taps and above the gates, 1.5 mW in the roots, branches, taps and trims, 0.4 mW in
the divided and interface clocks). The gates themselves take 3.2 mW in the
partition, where synthesis gives 826 of them.

Run record 14 put the 4.2 mW that release 1.1 added on the partition's band trees (2.1 mW), the top's
tree (1.2 mW) and the spare cells (0.9 mW). The per-instance table shows why the band trees cost more:
the tree builder below each tap took its largest buffer wherever it could, 612 cells at 16x, and each
gated subtree starts with the 16x root buffer that the flow names, so the trees below the gates, which
toggle at each gate's enable rate, take 5.2 mW in the partition (2.4 mW in band 1). At the top nearly all gated registers are idle at the
workload (0.1 mW below the gates), and the tree above the gates and the branches carry the cost. The
spare flip-flops take 0.68 mW at the top and 0.17 mW in the partition, and stay on the clock (review
W4). The late change adds 0.25 mW and the revision 1.3 uW.

The levers that the breakdown can reach are therefore the partition's tree (10.6 mW, sized by the
builder's largest buffer), its gates (3.2 mW) and the top's tree below the taps (7.1 mW). Repair buffers
and logic together are 4.8 mW in the partition and 0.7 mW at the top, so datapath downsizing can reach
little.

Run-to-run difference
---------------------

The power check ran twice more on the same layouts (``signoff run signoff/NAME.toml --only power`` for
``frontend`` and ``chip``, on the release run's build). Every power figure of ``report.json`` came out
equal to the release run's, to the last digit (difference 0.0 mW in ``power_mw`` and in each group),
since the workload's simulation and the power analysis are deterministic. The check's noise is
therefore below its printed resolution, and no lever is dropped for being within it; a lever under
0.05 mW is not worth a base-layer change for its own sake.
