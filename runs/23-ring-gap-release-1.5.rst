Release 1.5: the supply ring's TopMetal2 gap
============================================

Release 1.4's chip, late-change chip and revision broke the kit's recommended rule TM2.bR: a TopMetal2
line wider than 5 um needs 5 um beside it where another line runs along it for more than 50 um. The
core ring's two 10 um lines stood 3 um apart on both ring layers, and on TopMetal2, which carries the
ring's south and north sides, each side is one such run. Sign-off's deck does not judge the rule. Release
1.5 gives the ring 5 um on TopMetal2 and nothing else: its cells, tree and routes are those of release
1.4, and only TopMetal1, TopVia2 and TopMetal2 differ in its GDS.

The two markers on release 1.4
------------------------------

The chip was built from an empty folder at commit ``55d544c`` (``make flow``, ``make eco-layout eco-gds``,
``make metal-synth metal-layout metal-gds metal-picture``); the DEFs hashed as release 1.4's (frontend
``9091ac7f``, chip ``e4937829``, late change ``cba7e62c``, revision ``00f91a50``, run record 22). The
merged TopMetal2 drawing of the chip's GDS near the two places holds the ring's lines::

    south: (371.32, 371.68) to (2655.56, 381.68) and (384.32, 384.68) to (2642.56, 394.68)
    north: (384.32, 2629.32) to (2642.56, 2639.32) and (371.32, 2642.32) to (2655.56, 2652.32)

The kit's own deck, run by its ``run_drc.py`` on the chip's GDS with its recommended rules on and only its
``topmetal2`` table, executed TM2.bR and reported no marker, in deep mode (76 s) and in flat mode (506 s).
Its rule checks TopMetal2 against the wide part of TopMetal2 with KLayout's two-layer separation; on a
hand-drawn pair of 10 um lines 3 um apart over 1,000 um that formulation gave no marker, where a one-layer
space check with the same projection limit gave one. So the rule is measured by the project's own check,
``scripts/wide_metal_spacing.py`` (``make check-wide-metal-spacing``, one of the own checks of the three
chips): a wide line is one that survives a shrink by 2.5 um and the grow back, and a marker is a gap under
5 um between an edge of a wide line and a facing edge of the layer that project on each other over more
than 50 um. On release 1.4's chip GDS it failed::

    TM2.bR: build/chip/final/ecd_chip.gds cell ecd_chip layer 134/0: 387 polygons, 170 wider than 5.0 um
    FAIL TM2.bR: gap 3.00 um over 2266.24 um at (380.32, 381.68) to (2646.56, 384.68), centre (1513.44, 383.18)
    FAIL TM2.bR: gap 3.00 um over 2266.24 um at (380.32, 2639.32) to (2646.56, 2642.32), centre (1513.44, 2640.82)
    FIGURE tm2_br_markers 2

and gave the same two markers on the late change's and the revision's GDS of that build. On seven
hand-made layouts (``make test-wide-metal-spacing``, in CI) it finds one marker for two wide lines, for a
wide and a thin line and for a pair inside a sub-cell, none for lines 5 um apart, for two lines of exactly
5 um and for a 40 um run, and exits 2 on an empty layer.

The ring
--------

``add_pdn_ring`` in ``flow/chip/floorplan.tcl`` takes its gap per layer: 5 um on TopMetal2, 3 um on
TopMetal1 (the west and east sides), which has no such rule. The inner ring stays 6 um from the core; the
outer TopMetal2 line lies 2 um further out on the south and north sides, the TopMetal1 stripes and ring
sides reach down and up to it, and one west supply pad's 13.33 um TopMetal2 strap to the ring, beside the
south-west corner, lies 1.67 um further south.

A gap of 5 um on both layers was built first, in a build folder of its own. It moved the outer TopMetal1
lines as well, and with them the via stacks from the Metal1 rails to the ring and the rails' ends on
Metal1 to Metal5. The placer then gave another placement: 26,660 of the 28,458 component lines other than
filler of the chip's final DEF differed from release 1.4's, which would have needed the layout closed
again from placement. With the gap on TopMetal2 alone, the floorplan DEF differs from release 1.4's only
in 126 TopMetal1 and 3 TopMetal2 shapes of the supply nets, and the placed, clock-tree, routed and final
DEFs of the chip and the final DEFs of the late change and the revision equal release 1.4's outside their
SPECIALNETS sections. The late change's stage and the revision's stage ran unchanged; the revision's start
hash and its release name were renewed (release 1.5, ``577f7133``).

Compared with release 1.4's GDS by ``scripts/mask_compare.py``, flattened, layer by layer, each of the
three chips differs in the same four layers and no other::

    masks that differ: TopMetal1 (126/0), TopVia2 (133/0), TopMetal2 (134/0, 134/22)
    57 layers, 53 equal, 4 differ

On the new GDS of the chip the kit's deck reported no marker in its tables ``topvia1``, ``topmetal1``,
``topmetal1filler``, ``topvia2``, ``topmetal2`` and ``topmetal2filler`` (94 s), and its ``pad``, ``passiv``
and ``metalslits`` tables gave the same 898 Pad.fR markers as on release 1.4's GDS (508 on Metal2, 72 on
each of Metal3 to TopMetal1, 102 on TopMetal2), which are the kit's bond pad against its I/O cell, noted
and not counted by sign-off. These runs of the kit's deck were probes, not project checks.

The release run
---------------

``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=12`` ran in a fresh clone at commit ``d7cfffb``
with an empty build folder, followed by ``make handoff`` on the same build. Nothing was taken from another
build. The figures of the layout did not move, so the record of the closure runs of run record 21 stands.

::

    SIGNOFF PASS frontend: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS metal: 33 passed; not applicable: rebuilt
    0 of 8 own checks failed        (frozen chip)
    0 of 8 own checks failed        (late change's chip)
    0 of 8 own checks failed        (revision's chip)

Each run's lock check held the bench, the model, the design descriptions and the late change's and the
alarm's bench and model patches (``0 of 29 locked files are missing or changed``), and found no pending
row off the locked list. The planted faults of reviews M1 and M2 each failed the bench in the revision's
run (``metal_read_without_select``: 10 errors; ``metal_event_from_exceeded``: 1 error). The record check compared every recorded figure
with ``runs/signoff.csv`` (14 of 14 items for the ``frontend``, 17 of 17 for the ``chip``, 18 of 18 for ``eco`` and 17 of 17 for
``metal``) and passed. The DEFs of the release build:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (start)
     - As in
   * - ``build/frontend/final/ecd_frontend.def``
     - ``9091ac7fe36b2cc2``
     - run records 19 to 22
   * - ``build/chip/final/ecd_chip.def``
     - ``7ad6d17ec7e9f0bf``
     - new; release 1.4's outside SPECIALNETS
   * - ``build/eco/chip/final/ecd_chip.def``
     - ``577f71335b4b9b63``
     - new; release 1.4's outside SPECIALNETS; the revision's start hash
   * - ``build/metal/chip/final/ecd_chip.def``
     - ``400f108772f639c3``
     - new; release 1.4's outside SPECIALNETS

The revision's stage checked the late change's DEF against its start hash before it started
(``metal revision: the late change's DEF hashes as release 1.5's``).

Time of each stage
------------------

Wall-clock seconds on 15 cores with the flow at 4 threads and sign-off at 12 jobs, from
``build/signoff/times.txt`` and the time of ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Flow, from the empty folder
     - 516
   * - Late change's stage and GDS
     - 307
   * - Metal revision's synthesis, stage, GDS and picture
     - 263
   * - Sign-off of the frontend, ``--release``
     - 269
   * - Sign-off of the chip, ``--release``
     - 1,330
   * - Sign-off of the late change, ``--release``
     - 1,441
   * - Sign-off of the metal revision, ``--release``
     - 1,523
   * - Own checks of the frozen chip, the late change's chip and the revision's chip
     - 186, 180, 196
   * - Hand-off
     - 547

Figures
-------

Every sign-off figure equals release 1.4's (run record 22): power 60.78, 61.02 and 61.03 mW on the three
chips and 27.67 mW on the partition; setup +0.341, +0.218 and +0.227 ns and hold +0.102, +0.103 and
+0.103 ns (frontend +0.807 and +0.100 ns); static IR drop 0.45% on each chip and 0.43% on the partition.
The own checks give the same FIGURE lines as in release 1.4: flat setup +0.341, +0.218 and +0.227 ns,
flat hold +0.100 ns; flat skew 0.452, 0.459 and 0.459 ns; insertion from the ``clk`` pad cell 3.110,
3.117 and 3.117 ns; electromigration 38.8% of the limit on each chip and 45.4% on the partition; and the
new line ``FIGURE tm2_br_markers 0`` on each chip. The layout picture of the revision
(``build/metal/chip/final.png``) is byte for byte the one of release 1.4 that the README shows.

Masks and the hand-off
----------------------

``make handoff`` completed in 547 s and wrote the four folders. It compared the revision's GDS with the
late change's of this build, flattened, layer by layer::

    masks that differ: Metal1 (8/0), Metal2 (10/0, 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0, 30/22), Via3 (49/0), Metal4 (50/0, 50/22)
    57 layers, 47 equal, 10 differ, each within the allowed set
    differing outside the allowed set: none

Its other lines (shortened)::

    metal/chip: same as build/handoff/eco/chip/spares.csv: 871 spare cells compared, none differs but the
      20 used here, free there
    metal/chip: change list build/handoff/metal/chip/reports/metal_changes.rpt: 20 spares taken, 2 other
      cells with moved pins, 46 nets changed (18 new, 26 extended, 2 joined)
    eco/chip: same as build/handoff/frozen/chip/spares.csv: 871 spare cells compared, none differs
    frozen/chip, eco/chip, metal/chip: pad list: 72 pads, every side as the document lists it

The late change's net comparison counts 568 cells added and 142 removed, none moved or resized, and 225
nets with unchanged pins whose wiring the router moved, as in release 1.4. Every hand-off SDC read alone
in a fresh session per corner gave no message and matched sign-off's port slacks within 10 ps (24
sessions).

Not checked
-----------

- The kit's recommended rules were run only as the tables named above, on the chip's GDS; its full deck
  with recommended rules was not run on any of the three chips.
- ``make base-compare`` and the stricter antenna deck were not run on this release.
- The worst paths were not listed again; the layouts' cells and routes are release 1.4's (run record 21).
- Everything else listed under Not checked in run records 14, 15, 17, 20, 21 and 22 stands.
