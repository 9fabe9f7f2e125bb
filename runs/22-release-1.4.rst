Release 1.4
===========

``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=12`` ran in a fresh clone at commit ``9745312``,
followed by ``make handoff`` on the same build. The clone's build folder was filled from empty at commit
``0bd2746`` by ``make flow``, ``make eco-layout eco-gds`` and ``make metal-synth metal-layout metal-gds
metal-picture``; the two commits between change only the sign-off record and a planted fault's patch,
which no layout stage reads, so ``make signoff`` found every layout stage up to date and went on to the
sign-off of the ``frontend``, ``chip``, ``eco`` and ``metal`` configurations and the own checks of the
three chips. Nothing was taken from another build. Release 1.4 carries the capture-reset mend and the SPI
budget of run record 21.

::

    SIGNOFF PASS frontend: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS metal: 33 passed; not applicable: rebuilt
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (late change's chip)
    0 of 7 own checks failed        (revision's chip)

Each run's lock check held the bench, the model, the design descriptions and the late change's and the
alarm's bench and model patches (``0 of 25 locked files are missing or changed``), and found no pending
row off the locked list. The planted faults of reviews M1 and M2 each failed the bench in the revision's
run (``metal_read_without_select``: 10 errors; ``metal_event_from_exceeded``: 1 error). The record check
compared every recorded figure with ``runs/signoff.csv`` as the closure runs of run record 21 wrote it
(14 of 14 items for the ``frontend``, 17 of 17 for the ``chip``, 18 of 18 for ``eco`` and 17 of 17 for
``metal``) and passed. The DEFs hash as those of the closure build:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (start)
     - As in
   * - ``build/frontend/final/ecd_frontend.def``
     - ``9091ac7fe36b2cc2``
     - run records 19 to 21
   * - ``build/chip/final/ecd_chip.def``
     - ``e493782977888a62``
     - run record 21
   * - ``build/eco/chip/final/ecd_chip.def``
     - ``cba7e62cdfae6870``
     - run record 21, the revision's start hash
   * - ``build/metal/chip/final/ecd_chip.def``
     - ``00f91a50a0e1910d``
     - run record 21

The revision's stage checked the late change's DEF against its start hash before it started
(``metal revision: the late change's DEF hashes as release 1.4's``). The layout picture of this build
(``build/metal/chip/final.png``) is the one that the README shows, byte for byte the closure build's.

Time of each stage
------------------

Wall-clock seconds on 15 cores with the flow at 4 threads and sign-off at 12 jobs, from
``build/signoff/times.txt`` and the time of ``make handoff``. The layout stages were built before, so
the run's own flow, ECO and revision steps only found them up to date.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Flow, ECO and metal revision (built before, found up to date)
     - 0, 0, 1
   * - Sign-off of the frontend, ``--release``
     - 283
   * - Sign-off of the chip, ``--release``
     - 1,288
   * - Sign-off of the late change, ``--release``
     - 1,276
   * - Sign-off of the metal revision, ``--release``
     - 1,417
   * - Own checks of the frozen chip, the late change's chip and the revision's chip
     - 174, 179, 183
   * - Hand-off
     - 503

Building the layouts from the empty folder took about 18 minutes, beside the closure runs' sign-off.

Figures
-------

Every sign-off figure equals the closure runs' (run record 21), as the record check requires within 2%,
and the own checks give the same FIGURE lines: power 60.78, 61.02 and 61.03 mW on the three chips and
27.67 mW on the partition; setup +0.341, +0.218 and +0.227 ns and hold +0.102, +0.103 and +0.103 ns;
flat skew 0.452, 0.459 and 0.459 ns; insertion from the ``clk`` pad cell 3.110, 3.117 and 3.117 ns.
The worst paths are those of run record 21.

Masks and the hand-off
----------------------

``make handoff`` completed in 503 s and wrote the four folders. It compared the revision's GDS with the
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
nets with unchanged pins whose wiring the router moved (145 in release 1.3). Every hand-off SDC read
alone in a fresh session per corner gave no message and matched sign-off's port slacks within 10 ps (24
sessions). The functional SDC of each chip times ``spi_mosi`` and ``spi_cs_n`` with ``-clock_fall``::

    set_input_delay 35.00000 -clock [get_clocks {spi_clk}] -clock_fall -max -add_delay [get_ports {spi_mosi}]

Not checked
-----------

- ``make base-compare`` and the stricter antenna deck were not run on this release.
- The partition's band means were not read again; its layout is release 1.3's.
- Everything else listed under Not checked in run records 14, 15, 17, 20 and 21 stands.
