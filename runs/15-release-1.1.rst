Release 1.1
===========

``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=12`` ran in a fresh clone with an empty build
folder at commit ``136454c``, followed by ``make handoff`` on the same build. Both levels were built
from RTL to filled and sealed GDS, with the spare cells and the partition's clock tree of release 1.1,
then the ECO, then the release sign-off of the frontend, the chip and the ECO, the own checks of the
frozen chip and of the ECO's chip, and the hand-off. Nothing was taken from another build.

::

    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eco: 32 passed; not applicable: rebuilt, faults
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (ECO's chip)

The record check of each configuration compared every recorded figure with ``runs/signoff.csv`` as
run 14 wrote it, and passed. The layouts are those of run 14: the frontend's and the chip's DEFs have
the same SHA-256 (``a384c6210508d07a`` and ``afe8177c154fe958`` at the start), and the ECO's DEF too (``e48877502b99dd29``), so every
figure of run 14 holds for this release, and the README's table and run record 14 give them.

Time of each stage
------------------

Wall-clock seconds, from ``build/signoff/times.txt`` of the run, on 15 cores with the flow at 4
threads and sign-off at 12 jobs. The continuous-integration run of commit ``c1d3e9c`` (17 of 17 steps
passed) shared the machine during the chip's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Flow: both levels to GDS, pictures and floorplan checks
     - 1,091
   * - ECO: patched synthesis, patch, layout, GDS
     - 875
   * - Sign-off of the frontend, ``--release``
     - 485
   * - Sign-off of the chip, ``--release``
     - 2,484
   * - Sign-off of the ECO, ``--release``
     - 2,229
   * - Own checks of the frozen chip
     - 235
   * - Own checks of the ECO's chip
     - 253
   * - Hand-off
     - 198

Hand-off
--------

``make handoff`` completed. Its README records where each folder's parasitics and reports come from::

    frozen/frontend: reports from the sign-off release run in build/signoff/frontend, signoff 1.6d,
      SIGNOFF PASS frontend: 28 passed; ...; 6 path reports; own checks in build/checks: 0 of 7 own checks failed
    frozen/chip: reports from the sign-off release run in build/signoff/chip, signoff 1.6d,
      SIGNOFF PASS chip: 31 passed; ...; 6 path reports; own checks in build/checks: 0 of 7 own checks failed
    eco/chip: reports from the sign-off release run in build/signoff/eco, signoff 1.6d,
      SIGNOFF PASS eco: 32 passed; ...; 6 path reports; own checks in build/eco/checks: 0 of 7 own checks failed
    eco/chip: (a) pins added, removed or moved 1003
    eco/chip: (b) no pin change, ripped by the stage 0 (0 came back with the same wiring)
    eco/chip: (c) no pin change, not ripped, rerouted 174
    eco/chip: change list build/eco/chip/eco_changes.rpt: 714 cells, as the DEFs show
    frozen/chip: pad list: 72 pads, every side as the document lists it
    eco/chip: pad list: 72 pads, every side as the document lists it
    frozen/frontend: spare list ...: 16 islands of 13 cells ..., 208 cells, all free
    frozen/chip: spare list ...: 67 islands of 13 cells ..., 871 cells, all free
    eco/chip: spare list ...: 67 islands of 13 cells ..., 871 cells, all free
    eco/chip: same as frozen/chip/spares.csv: 871 spare cells compared, none differs

Every hand-off SDC read alone in a fresh session per corner gave no message and matched sign-off's port
slacks within 10 ps (18 sessions; at the slow corner 288 and 194 slacks of the frontend, 87 and 56 of
each chip). The frontend's tree arrives at 0.610, 0.891 and 1.391 ns on average at the fast, typ and
slow corners (5,432 register clock pins), and the reference pin ``u_cic.integrator1[266]$_DFFE_PN0P_/CLK``
lies within 0.5 ps of that at each. The ECO's rerouted nets add up to sign-off's 1,177.

Base against release 1.0
------------------------

``make base-compare BASE_BUILD=`` with release 1.0's release build (run 13) against this build:

::

    frontend: die area: 2 points compared, same
              spare cells: 208 fixed in the newer only, set apart for the spare list
              fixed components: none in either, as expected
              pins: 165 in the older, 165 in the newer, same
    chip:     die area: 2 points compared, same
              spare cells: 871 fixed in the newer only, set apart for the spare list
              fixed components: 562 in the older, 562 in the newer, same
              pins: 56 in the older, 56 in the newer, same
    eco/chip: the same as the chip
    base compare: same die area, fixed components and pins (each of the three)

Stricter antenna deck
---------------------

The kit's antenna deck, changed so that a diode protects a gate only at a layer where the net already
joins the two, was run once with KLayout on the chip's GDS of the development build,
whose DEF is the same as this run's (the partition's GDS merged in). It found no marker in any of its
rules. It was not shown failing on a bad input, so this result stands as a probe, not a check.

Not checked
-----------

- The stricter antenna deck ran on the frozen chip only, not on the ECO's chip.
- Everything listed under Not checked in run record 14 stands.
