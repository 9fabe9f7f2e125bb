Release 1.0
===========

``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=12`` ran in a fresh clone with an empty build
folder at commit ``6395721``, followed by ``make handoff`` on the same build. Both levels were built
from RTL to filled and sealed GDS, then the ECO, then the release sign-off of the frontend, the chip
and the ECO, the own checks of the frozen chip and of the ECO's chip, and the hand-off. Nothing was
taken from another build. Every configuration gave SIGNOFF PASS, every own check passed on both chips,
and ``make handoff`` completed.

::

    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eco: 32 passed; not applicable: rebuilt, faults
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (ECO's chip)

A first attempt at the same commit passed ``--release --record`` together, and the sign-off command
refused each configuration before any check ran::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That build was discarded, and the run was started again from an empty build with ``--release``
alone. The release's record check compared every recorded figure with ``runs/signoff.csv`` as
written by run 12, and passed (14, 17 and 18 items). The record was not written again, since the
figures are those of run 12 to the last digit printed.

What changed since run 12
-------------------------

- The ECO stage destroys the wires only of nets whose pins changed, and lists them (run record 11,
  Rerouted nets). Its DEF is the same as before, byte for byte.
- ``make signoff`` keeps the printed report of each configuration, times its stages and runs the
  ECO's own checks too. The own checks list the files that they read, with hashes.
- The hand-off holds each layout's sign-off report, worst paths, own checks and, for the ECO, its
  change lists, and its SDC is written by a timing session and read back alone.

Every layout came out as in run 12: the DEFs of the frontend, the chip and the ECO have the same
SHA-256 (``015625a4eb57c954``, ``3bd715351b1c1477`` and ``8aa61dbc41586495`` at the start). The GDS files
differ only in their time stamps.

Figures against run 12
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - Frontend setup / hold (ns)
     - +0.735 / +0.038
     - +0.735 / +0.038
   * - Chip setup / hold (ns)
     - +0.234 / +0.115
     - +0.234 / +0.115
   * - ECO setup / hold (ns)
     - +0.127 / +0.117
     - +0.127 / +0.117
   * - Static drop, frontend / chip / ECO
     - 0.45% / 0.51% / 0.51%
     - 0.45% / 0.51% / 0.51%
   * - Power at the workload, frontend / chip / ECO (mW)
     - 33.6 / 64.9 / 65.1
     - 33.6 / 64.9 / 65.1
   * - DRC markers, LVS
     - 0, equal at every level
     - 0, equal at every level
   * - Mutants, all / control: frontend, chip, ECO
     - 27/20, 27/18, 27/18
     - 27/20, 27/18, 27/18
   * - ECO: added, removed, resized, moved; share
     - 452, 144, 0, 0; 2.18%
     - 452, 144, 0, 0; 2.18%
   * - ECO: nets rerouted, as sign-off counts them
     - 1,059
     - 1,059
   * - Flat setup / hold, frozen (ns)
     - +0.234 / +0.096
     - +0.234 / +0.096
   * - Flat setup / hold, ECO (ns)
     - +0.127 / +0.096
     - +0.127 / +0.096
   * - Clock insertion / skew at the slow corner, frozen (ns)
     - 3.233 / 0.300
     - 3.233 / 0.300
   * - Clock insertion / skew at the slow corner, ECO (ns)
     - 3.239 / 0.307
     - 3.239 / 0.307
   * - Utilization at the start / final, frozen
     - 53.1% / 56.8%
     - 53.1% / 56.8%
   * - Scan chains, frozen / ECO
     - 4,511 and 4,510 / 4,528 and 4,526
     - 4,511 and 4,510 / 4,528 and 4,526, flush passes on both
   * - Encoder edge to angle, frozen / ECO (ns)
     - 35.9 / 36.1
     - 35.9 / 36.1
   * - Electromigration, chip / frontend, of the limit
     - 43.9% / 52.7%
     - 43.9% / 52.7%
   * - Unknown outputs after reset, RTL / netlist
     - 0 / 0
     - 0 / 0

Time of each stage
------------------

Wall-clock seconds, from ``build/signoff/times.txt`` of the run, on 15 cores with the flow at 4
threads and sign-off at 12 jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Flow: both levels to GDS, pictures and floorplan checks
     - 921
   * - ECO: patched synthesis, patch, layout, GDS
     - 638
   * - Sign-off of the frontend, ``--release``
     - 412
   * - Sign-off of the chip, ``--release`` (DRC 2,108 s of it)
     - 2,112
   * - Sign-off of the ECO, ``--release`` (DRC 2,278 s of it)
     - 2,287
   * - Own checks of the frozen chip
     - 267
   * - Own checks of the ECO's chip
     - 272
   * - Hand-off
     - 223

``make signoff`` took 6,909 s in all, and the hand-off 223 s more.

Hand-off
--------

The hand-off README of the run records where each folder's parasitics and reports come from::

    frozen/frontend: reports from the sign-off release run in build/signoff/frontend, signoff 1.6d,
      SIGNOFF PASS frontend: 28 passed; ...; 6 path reports; own checks in build/checks: 0 of 7 own checks failed
    frozen/chip: reports from the sign-off release run in build/signoff/chip, signoff 1.6d,
      SIGNOFF PASS chip: 31 passed; ...; 6 path reports; own checks in build/checks: 0 of 7 own checks failed
    eco/chip: reports from the sign-off release run in build/signoff/eco, signoff 1.6d,
      SIGNOFF PASS eco: 32 passed; ...; 6 path reports; own checks in build/eco/checks: 0 of 7 own checks failed
    eco/chip: (a) pins added, removed or moved 853
    eco/chip: (b) no pin change, ripped by the stage 0 (0 came back with the same wiring)
    eco/chip: (c) no pin change, not ripped, rerouted 206
    eco/chip: change list build/eco/chip/eco_changes.rpt: 596 cells, as the DEFs show
    frozen/chip: pad list: 72 pads, every side as the document lists it
    eco/chip: pad list: 72 pads, every side as the document lists it

Each hand-off SDC was read in a fresh timing session for each corner, with only the folder's
netlist, Liberty and SPEF and the kit's Liberty. No session printed an error or a warning while
reading the SDC, every port budget equalled the one that sign-off held, and every port slack was
within 10 ps of the sign-off run's::

    pass frozen/frontend func slow: 285 slacks within 0.010 ns of sign-off, 320 port budgets as it held them, no message from the SDC
    pass frozen/frontend shift slow: 190 slacks within 0.010 ns of sign-off, 320 port budgets as it held them, no message from the SDC
    pass frozen/chip func slow: 87 slacks within 0.010 ns of sign-off, 80 port budgets as it held them, no message from the SDC
    pass frozen/chip shift slow: 56 slacks within 0.010 ns of sign-off, 80 port budgets as it held them, no message from the SDC
    pass eco/chip func slow: 87 slacks within 0.010 ns of sign-off, 80 port budgets as it held them, no message from the SDC
    pass eco/chip shift slow: 56 slacks within 0.010 ns of sign-off, 80 port budgets as it held them, no message from the SDC

The fast and typ sessions of each folder and mode passed in the same way (18 sessions in all). The
largest difference was 0.44 ps, in the frontend at the slow corner, where the hand-off's reference
register lies 0.39 ps from the mean arrival and sign-off's own reference 0.03 ps. The sign-off
command writes no slack per port. The comparison therefore takes the worst path of every endpoint
from the run's endpoint table, grouped by the port that starts or ends it, so an input that starts
no endpoint's worst path is compared only by its budget. The frontend's tree arrives at 0.737,
1.076 and 1.690 ns on average at the fast, typ and slow corners (5,400 register clock pins), and the
reference pin ``u_cic.integrator2[256]$_DFFE_PN0P_/CLK`` within 0.4 ps of that at each.

``make test-handoff-sdc`` and ``make test-handoff-reports`` were run on the working build with the
scripts of this commit. The first showed the check failing on a budget moved by 50 ps, a ``source``
line, an unknown command and a port that the netlist lacks. A draft of it also read the SDC that the
hand-off used to write, with the sign-off helper sourced. That SDC failed on the ``source`` line,
and read without the helper its budgets count from the ideal clock edge and missed sign-off's port
slack by up to 0.47 ns. The second showed the reports failing against another level's DEF, another
run's printed report, and own checks that had not read the layout.

Not checked
-----------

- The hand-off SDC of the frontend names a register clock pin inside the partition, so it serves
  the partition's own netlist. Timed against ``ecd_frontend_*.lib`` as a macro, the budgets need the
  clock pin instead, with the mean arrivals above added.
- The record was compared, not rewritten, as explained above.
