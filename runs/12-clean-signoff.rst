Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_JOBS=12`` ran in a fresh clone with an empty build
folder at commit ``28196c7``: both levels from RTL to filled and sealed GDS, the ECO, then the whole
sign-off of the frontend, the chip and the ECO, and the project's own checks. The ECO stage had two
faults found while the chip's run went on (run record 11: new flip-flops on far tree leaves, and names
with bare brackets that sign-off's parasitics check could not match). The clone was brought to commit
``8177acd``, whose frozen flow is the same, and the ECO's layout and GDS were made again in the same
build before its sign-off started. The frozen levels' layouts came out identical to those of the
working build (same slack, clock and reset figures in the flow's reports).

Frozen design
-------------

::

    SIGNOFF PASS frontend: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frontend
     - Chip
   * - Setup / hold (ns)
     - +0.735 / +0.038
     - +0.234 / +0.115
   * - Worst path at the slow corner
     - ``u_rotation.sum_step`` into ``u_rotation.sum``
     - recovery of the ADC capture reset into ``u_adc_capture.sample_coil0``
   * - Datapath reset, worst removal at the slow corner (ns)
     - n/a
     - +2.138
   * - Static drop
     - 0.45%
     - 0.51%
   * - Power at the workload
     - 33.6 mW
     - 64.9 mW
   * - DRC (KLayout rules, density included) / LVS
     - 0 markers / equal
     - 0 markers / equal (24 items, the partition and SRAMs at their edges included)
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 27 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 99.2% / 99.5%
     - 96.7% / 94.9%
   * - Longest check
     - not recorded
     - DRC, 34 minutes

ECO
---

::

    SIGNOFF PASS eco: 31 passed; not applicable: rebuilt, faults, record

Setup +0.127 ns and hold +0.117 ns, drop 0.51%, 65.1 mW, DRC and LVS clean. The final netlist is proved
equal to the patched synthesis and to the patched RTL (3,654 registers, 22 outputs, 3,485 SRAM inputs).
The frozen check keeps ports, pin shapes, pin order and outline (0 changes each), and counts 452 cells
added, 144 removed, none resized or moved, with 1,059 nets routed again. The goals hold: the change is
2.18% of the frozen chip's 27,283 instances (at most 3%), no cell moved or was resized, and the outline
and the bench figures are those of the chip. Mutants 27 of 30 and 18 of 20, coverage 96.8% of lines and
95.0% of branches.

Project's own checks
--------------------

On the frozen chip (``make own-checks``, within ``make signoff``) and on the ECO's layout
(``make eco-own-checks``, afterwards on the same build), both on sign-off's extraction; 7 of 7 passed each
time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Frozen
     - ECO
   * - Flat setup / hold, both modes and corners (ns)
     - >= 0
     - +0.234 / +0.096
     - +0.127 / +0.096
   * - Clock insertion from the pad, slow / fast (ns)
     - 3.5
     - 3.233 / 1.433
     - 3.239 / 1.433
   * - Flat skew, slow / fast (ns)
     - 0.6
     - 0.300 / 0.161
     - 0.307 / 0.159
   * - Utilization at the start / final
     - 53%
     - 53.1% / 56.8%
     - 53.1% / 56.9%
   * - Scan chains, flush
     - within 10%
     - 4,511 and 4,510, passes
     - 4,528 and 4,526, passes
   * - Encoder edge to angle, with the pad (ns)
     - 51.06
     - 35.9
     - 36.1
   * - Electromigration, worst of the limit
     - 100%
     - chip 43.9%, frontend 52.7%
     - chip 43.9%
   * - Unknown outputs after reset, RTL / netlist
     - 0
     - 0 / 0
     - 0 / 0

The clock branches kept at least 0.15 ns of insertion and 0.1 ns of skew in hand on each layout they have
had: ``e2b14c6`` (3.035 ns and 0.463 ns in the flow's extraction), ``e8e86e0`` (the same layout as this
run's frozen chip), and the ECO's.

Hand-off
--------

``make handoff`` on the same build wrote the views of the frozen frontend and chip and of the ECO's chip,
and compared each chip's pad list, written from its layout, with the integration notes' table (72 pads,
every side as listed, for both). Sizes in bytes::

            2173  ./README
            3373  ./SHA256SUMS
       120670142  ./eco/chip/ecd_chip.gds
           27952  ./eco/chip/ecd_chip.lef
         6882839  ./eco/chip/ecd_chip.v
          165122  ./eco/chip/ecd_chip_fast.lib
        30815472  ./eco/chip/ecd_chip_fast.spef
          172790  ./eco/chip/ecd_chip_slow.lib
        30815472  ./eco/chip/ecd_chip_slow.spef
          165842  ./eco/chip/ecd_chip_typ.lib
        30815469  ./eco/chip/ecd_chip_typ.spef
            6577  ./eco/chip/pads.csv
            6175  ./eco/chip/sdc/ecd_chip_func.sdc
            3686  ./eco/chip/sdc/ecd_chip_shift.sdc
       120088380  ./frozen/chip/ecd_chip.gds
           27952  ./frozen/chip/ecd_chip.lef
         6850004  ./frozen/chip/ecd_chip.v
          165374  ./frozen/chip/ecd_chip_fast.lib
        30116966  ./frozen/chip/ecd_chip_fast.spef
          172726  ./frozen/chip/ecd_chip_slow.lib
        30116966  ./frozen/chip/ecd_chip_slow.spef
          165974  ./frozen/chip/ecd_chip_typ.lib
        30116963  ./frozen/chip/ecd_chip_typ.spef
            6577  ./frozen/chip/pads.csv
            6175  ./frozen/chip/sdc/ecd_chip_func.sdc
            3686  ./frozen/chip/sdc/ecd_chip_shift.sdc
        27437678  ./frozen/frontend/ecd_frontend.gds
           66029  ./frozen/frontend/ecd_frontend.lef
         4181151  ./frozen/frontend/ecd_frontend.v
          451007  ./frozen/frontend/ecd_frontend_fast.lib
        24214575  ./frozen/frontend/ecd_frontend_fast.spef
          459820  ./frozen/frontend/ecd_frontend_slow.lib
        24214575  ./frozen/frontend/ecd_frontend_slow.spef
          453413  ./frozen/frontend/ecd_frontend_typ.lib
        24214572  ./frozen/frontend/ecd_frontend_typ.spef
            1859  ./frozen/frontend/sdc/ecd_frontend_func.sdc
            1995  ./frozen/frontend/sdc/ecd_frontend_shift.sdc

Release runs
------------

``signoff run signoff/frontend.toml --release`` on the same build, after the whole runs::

    PASS  mutants      2 of 2 items passed
    PASS  record       14 of 14 items passed
    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``signoff run signoff/chip.toml --release`` followed on the same build::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults

The ECO's release run was not made: the session's time ran out before it could finish.
