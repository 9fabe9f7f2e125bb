Release 1.2
===========

``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=12`` ran in a fresh clone with an empty build
folder at commit ``1ad75a9``, followed by ``make handoff`` on the same build. Both levels were built from
RTL to filled and sealed GDS, then the late change's ECO, then the metal revision of the late change's
chip from its spare cells, then the release sign-off of the ``frontend``, ``chip``, ``eco`` and ``metal``
configurations, the own checks of the frozen chip, of the late change's chip and of the revision's chip,
and the hand-off of all four folders. Nothing was taken from another build.

::

    SIGNOFF PASS frontend: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS metal: 33 passed; not applicable: rebuilt
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (late change's chip)
    0 of 7 own checks failed        (revision's chip)

The record check of the ``chip``, ``eco`` and ``metal`` configurations compared every recorded figure
with ``runs/signoff.csv`` (18 of 18 items for ``eco``, 17 of 17 for ``metal``, the latter as run record
16 wrote it) and passed. The DEFs have the SHA-256 of run records 15 and 16 at the start:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (start)
     - As in
   * - ``build/frontend/final/ecd_frontend.def``
     - ``a384c6210508d07a``
     - run record 15 (release 1.1)
   * - ``build/chip/final/ecd_chip.def``
     - ``afe8177c154fe958``
     - run record 15 (release 1.1)
   * - ``build/eco/chip/final/ecd_chip.def``
     - ``e48877502b99dd29``
     - run record 15 (release 1.1)
   * - ``build/metal/chip/final/ecd_chip.def``
     - ``a81b2943f9f1e80f``
     - run record 16 (the revision's closure run)

The revision's stage checked the late change's DEF against release 1.1's hash before it started
(``metal revision: the late change's DEF hashes as release 1.1's``). Its GDS hashes differently from run
record 16's, since the GDS writer stamps the date; the mask comparison below reads its layers. The
layout picture of this build (``build/metal/chip/final.png``) is byte for byte the one that the README
shows.

The revision's checks, as the release run printed them (its report is ``build/signoff/metal/report.json``)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  crossings    12 of 12 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  placement    3 of 3 items passed, 161 s
    PASS  grid         11 of 11 items passed, 166 s
    PASS  bench        13 of 13 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 216 s
    PASS  slack        42 of 42 items passed, 220 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  frozen       12 of 12 items passed, 249 s
    PASS  constrained  19 of 19 items passed, 364 s
    PASS  clocks       19 of 19 items passed, 365 s
    PASS  exceptions   3 of 3 items passed, 375 s
    PASS  sdc          24 of 24 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  macros       11 of 11 items passed, 388 s
    PASS  gatesim      16 of 16 items passed, 591 s
    PASS  routing      6 of 6 items passed, 709 s
    PASS  power        5 of 5 items passed, 790 s
    PASS  rtl          6 of 6 items passed, 820 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  ir           2 of 2 items passed, 907 s
    PASS  lvs          24 of 24 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 2441 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 157 s
    PASS  record       17 of 17 items passed, 0 s

In the first run of the revision (run record 16) ``lvs`` and ``levels`` failed because the frontend's own
run was missing from that build; here ``make signoff`` ran the frontend first and both passed in the one
run, and the power of the revision counts the partition with its own run's 35.99 mW.

Time of each stage
------------------

Wall-clock seconds, from ``build/signoff/times.txt`` of the run and the time of ``make handoff``, on 15
cores with the flow at 4 threads and sign-off at 12 jobs. Two KLayout runs of the stricter antenna deck
(below) shared the machine from the start of the chip's sign-off to the middle of the late change's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Flow: both levels to GDS, pictures and floorplan checks
     - 1,076
   * - ECO: patched synthesis, patch, layout, GDS
     - 711
   * - Metal revision: revised synthesis, plan, routing of the changed nets, fill, GDS, picture
     - 478
   * - Sign-off of the frontend, ``--release``
     - 399
   * - Sign-off of the chip, ``--release``
     - 2,521
   * - Sign-off of the late change, ``--release``
     - 2,647
   * - Sign-off of the metal revision, ``--release``
     - 2,605
   * - Own checks of the frozen chip
     - 301
   * - Own checks of the late change's chip
     - 314
   * - Own checks of the revision's chip
     - 263
   * - Hand-off
     - 513

Before and after
----------------

The revision against the late change's chip of release 1.1, both from this run (sign-off figures of
``build/signoff/eco`` and ``build/signoff/metal``, own checks of ``build/eco/checks`` and
``build/metal/checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Late change, release 1.1
     - Metal revision, release 1.2
   * - Cells added, removed, resized, moved (sign-off goals)
     - 581, 132, 0, 0 against the frozen chip
     - 0, 0, 0, 0 against the late change
   * - Nets rerouted (sign-off goals)
     - 1,177 against the frozen chip
     - 49, at most 49 (the stage's list of nets whose pins change)
   * - Setup slack, slow corner, func
     - +0.004 ns
     - +0.135 ns
   * - Hold slack, every corner and mode
     - +0.095 ns (fast, func)
     - +0.095 ns (fast, func)
   * - Flat timing over both levels
     - setup +0.004 ns, hold +0.095 ns
     - setup +0.135 ns, hold +0.095 ns
   * - Clock insertion from the ``clk`` pad, slow and fast; skew, slow
     - 3.325 ns, 1.496 ns; 0.335 ns
     - 3.325 ns, 1.496 ns; 0.335 ns
   * - Scan chains; flush
     - 4,611 and 4,609; passes
     - 4,611 and 4,609, the two spare flip-flops now in use in their places; passes
   * - Encoder edge to angle, with the pad
     - 36.02 ns
     - 36.02 ns
   * - DC electromigration, worst of the limit
     - 47.2% chip, 55.0% frontend
     - 47.2% chip, 55.0% frontend
   * - Outputs unknown after reset, four states
     - 0 on RTL and netlist
     - 0 on RTL and netlist
   * - Wire length, all layers; of it on Metal5
     - 2,696,759 um; 748,503 um
     - 2,701,789 um; 748,503 um
   * - Power at the workload
     - 69.34 mW
     - 69.34 mW
   * - Static IR drop
     - 0.535%
     - 0.535%
   * - Standard cells at synthesis (chip level)
     - 15,569
     - 15,533 (revised RTL; the layout's cells are the late change's)
   * - Faults of review M1 and M2
     - 
     - 2 of 2 fail the bench (sign-off faults)
   * - DRC, LVS, antenna
     - clean
     - clean

Run record 16 gave the revision's IR drop as 0.46%: that run's ir check read the chip without the
partition's own run. 0.535% is the figure with the partition counted.

Net plan, spares and nets
-------------------------

The revision's DEF is byte for byte the one of run record 16, so its net plan (cells with their new
functions, nets with loads and wire before and after) and its routed lengths are those that run record 16
tables. The stage of this run printed::

    metal plan: 23 cells, 49 nets, 0 failures
    metal revision: 46 nets to route (18 new), 2 pruned, 1 left without loads
    nets changed outside the change list: 0
    nets whose wiring on Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2 changed: 0

The spares taken (20, from islands ``spare_c2_r0``, ``spare_c2_r1``, ``spare_c2_r2``, ``spare_c4_r4``,
``spare_c5_r3`` and ``spare_c6_r5``), with their new functions:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_c2_r1_dff_0``, ``spare_c2_r1_dff_1``
     - ``STATUS[7]`` ``THRESHOLD_HIT`` and ``IRQ_ENABLE[7]`` registers
   * - ``spare_c2_r1_buf_4``, ``spare_c2_r1_xor2``
     - repeaters of the two registers' outputs
   * - ``spare_c2_r1_mux2``
     - ``IRQ_ENABLE[7]`` load, by the register file's write strobe of ``IRQ_ENABLE``
   * - ``spare_c2_r1_nand2``
     - ``STATUS[7]`` write-1-to-clear, by the write strobe of ``STATUS``
   * - ``spare_c2_r2_a21oi``, ``spare_c2_r2_inv_0``
     - ``STATUS[7]`` next state (set by the event, held until cleared)
   * - ``spare_c2_r0_nand2``, ``spare_c2_r1_nor2``
     - read select: the decode of addresses 0x02 and 0x03 gated by the chip-read select (review M1)
   * - ``spare_c2_r2_mux2``, ``spare_c2_r1_a21oi``, ``spare_c2_r1_inv_0``
     - read data bit 7
   * - ``spare_c2_r0_a21oi``, ``spare_c2_r0_inv_0``
     - interrupt: bit 7 joins the registered OR into ``irq``
   * - ``spare_c6_r5_buf_4``
     - repeater of ``u_core.u_notch.bin_done``
   * - ``spare_c4_r4_nand2``, ``spare_c4_r4_inv_0``, ``spare_c4_r4_buf_4``
     - event: ``bin_done`` and ``exceeded`` of the same bin (review M2), and its repeater
   * - ``spare_c5_r3_buf_4``
     - repeater on the threshold compare into ``u_core.u_notch.exceeded``

The hand-off's change list (``metal/chip/reports/metal_changes.rpt``) counts the same: 20 spares taken,
3 other cells with moved pins (the read data register, the interrupt register and the threshold compare's
gate), 49 nets changed (18 new, 27 extended, 1 joined, 2 pruned, 1 left without loads). Sign-off's goals
count 49 nets rerouted, at most 49.

Masks
-----

The hand-off compared the revision's GDS with the late change's of this build, flattened, layer by layer
(``metal/chip/reports/mask_compare.txt``)::

    masks that differ: Metal1 (8/0), Metal2 (10/0, 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0, 30/22), Via3 (49/0), Metal4 (50/0, 50/22)
    57 layers, 47 equal, 10 differ, each within the allowed set
    differing outside the allowed set: none

Only Metal1 to Metal4 and Via1 to Via3 differ, as planned. Via4, Metal5 and every layer above are
unchanged, and the sign-off frozen check found no change in the base layers.

Hand-off
--------

``make handoff`` completed in 513 s. Its README records where each folder's parasitics and reports come
from (lines shortened)::

    frozen/frontend: reports from the sign-off release run in build/signoff/frontend, signoff 1.6d,
      SIGNOFF PASS frontend: 28 passed; ...; 6 path reports; own checks in build/checks: 0 of 7 own checks failed
    frozen/chip: ... SIGNOFF PASS chip: 31 passed; ...; own checks in build/checks: 0 of 7 own checks failed
    eco/chip: ... SIGNOFF PASS eco: 32 passed; ...; own checks in build/eco/checks: 0 of 7 own checks failed
    metal/chip: ... SIGNOFF PASS metal: 33 passed; ...; own checks in build/metal/checks: 0 of 7 own checks failed
    metal/chip: change list metal/chip/reports/metal_changes.rpt: 20 spares taken, 3 other cells with moved
      pins, 49 nets changed (18 new, 27 extended, 1 joined, 2 pruned, 1 unloaded)
    frozen/chip, eco/chip, metal/chip: pad list: 72 pads, every side as the document lists it
    metal/chip: spare list build/metal/chip/final/ecd_chip.def: 67 islands of 13 cells ..., 871 cells,
      20 used as flow/chip/metal_change.csv gives, 851 free
    metal/chip: same as eco/chip/spares.csv: 871 spare cells compared, none differs but the 20 used here, free there
    metal/chip: mask comparison build/metal/chip/final/ecd_chip.gds against build/eco/chip/final/ecd_chip.gds:
      57 layers, 47 equal, 10 differ, each within the allowed set

The ECO's lines are those of run record 15 (1,003 nets with pins changed, 174 rerouted without, 714 cells
in the change list). Every hand-off SDC read alone in a fresh session per corner gave no message and
matched sign-off's port slacks within 10 ps (24 sessions: 287 or 288 and 193 or 194 slacks of the
frontend, 87 and 56 of each of the three chips). The revision's views read an extraction of its final
database made by the router's rules, as the hand-off's README says; the other three folders take their
SPEF from the sign-off runs.

Worst paths
-----------

The worst setup and hold path of each level, mode and corner of this run, written by
``scripts/worst_paths.py`` from the sign-off runs' reports (``build/signoff/NAME/timing/MODE/CORNER``).
A report lists paths by group, not by slack, so the script reads every path's slack and keeps the
smallest; it stops on a report without a path or on a path without its slack line (seen on an emptied
and on a cut report). Slacks in ns, with the four decimals of the reports; the names are instance names as sign-off prints them.

========  ============  ======  ========  ==================================================  ===============================================================
Level     Mode, check   Corner  Slack     From                                                To
========  ============  ======  ========  ==================================================  ===============================================================
frontend  func, setup   slow    +0.5216   ``u_mixer.sample[22]$_DFFE_PN0P_``                  ``u_mixer.gen_coil[1].u_quadrature.high_product[21]$_DFF_PN0_``
frontend  func, setup   typ     +2.2641   ``cfg_addr[4]``                                     ``u_registers.cfg_rdata[23]$_DFFE_PN0P_``
frontend  func, setup   fast    +3.2240   ``cfg_addr[4]``                                     ``u_registers.cfg_rdata[23]$_DFFE_PN0P_``
frontend  func, hold    slow    +0.3593   ``u_cic.comb1_delay[497]$_DFFE_PN0P_``              ``u_cic.comb1_delay[455]$_DFFE_PN0P_``
frontend  func, hold    typ     +0.1945   ``u_cic.comb1_delay[497]$_DFFE_PN0P_``              ``u_cic.comb1_delay[455]$_DFFE_PN0P_``
frontend  func, hold    fast    +0.1085   ``u_cic.comb1_delay[497]$_DFFE_PN0P_``              ``u_cic.comb1_delay[455]$_DFFE_PN0P_``
frontend  shift, setup  slow    +20.9747  ``cfg_addr[4]``                                     ``clockgate$_20``
frontend  shift, setup  typ     +22.0510  ``cfg_addr[4]``                                     ``clockgate$_20``
frontend  shift, setup  fast    +22.6755  ``cfg_addr[4]``                                     ``clockgate$_20``
frontend  shift, hold   slow    +0.3416   ``spare_c0_r7_dff_1``                               ``u_cic.integrator2[462]$_DFFE_PN0P_``
frontend  shift, hold   typ     +0.1837   ``spare_c0_r7_dff_1``                               ``u_cic.integrator2[462]$_DFFE_PN0P_``
frontend  shift, hold   fast    +0.1055   ``spare_c0_r1_dff_1``                               ``u_cic.integrator3[279]$_DFFE_PN0P_``
chip      func, setup   slow    +0.3818   ``u_core.u_registers.tracker[7]$_DFFE_PN1P_``       ``u_core.u_tracker.velocity[31]$_DFF_PN0_``
chip      func, setup   typ     +1.6630   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
chip      func, setup   fast    +1.9762   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
chip      func, hold    slow    +0.2565   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
chip      func, hold    typ     +0.1527   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
chip      func, hold    fast    +0.0946   ``u_core.u_notch.bg_write[0]$_DFF_PN0_``            ``u_core.gen_background[0].u_ram.u_macro``
chip      shift, setup  slow    +1.5602   ``enc_z``                                           ``ANTENNA_1/A``
chip      shift, setup  typ     +1.8984   ``enc_z``                                           ``ANTENNA_1/A``
chip      shift, setup  fast    +2.1187   ``enc_z``                                           ``ANTENNA_1/A``
chip      shift, hold   slow    +0.3508   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
chip      shift, hold   typ     +0.1856   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
chip      shift, hold   fast    +0.1019   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
eco       func, setup   slow    +0.0043   ``u_core.u_notch.output_shift_bin[3]$_DFFE_PN0P_``  ``u_core.u_notch.exceeded$_DFFE_PN0P_``
eco       func, setup   typ     +1.6631   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
eco       func, setup   fast    +1.9763   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
eco       func, hold    slow    +0.2565   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
eco       func, hold    typ     +0.1527   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
eco       func, hold    fast    +0.0947   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
eco       shift, setup  slow    +1.5602   ``enc_z``                                           ``ANTENNA_1/A``
eco       shift, setup  typ     +1.8984   ``enc_z``                                           ``ANTENNA_1/A``
eco       shift, setup  fast    +2.1187   ``enc_z``                                           ``ANTENNA_1/A``
eco       shift, hold   slow    +0.3507   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
eco       shift, hold   typ     +0.1855   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
eco       shift, hold   fast    +0.0955   ``u_core.u_notch.update_shift_bin[0]$_DFFE_PN0P_``  ``u_core.u_notch.valid_b$_DFF_PN0_``
metal     func, setup   slow    +0.1348   ``u_core.u_notch.output_shift_bin[3]$_DFFE_PN0P_``  ``u_core.u_notch.exceeded$_DFFE_PN0P_``
metal     func, setup   typ     +1.6631   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
metal     func, setup   fast    +1.9763   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
metal     func, hold    slow    +0.2565   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
metal     func, hold    typ     +0.1527   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
metal     func, hold    fast    +0.0947   ``u_core.u_notch.grid_word[199]$_DFFE_PN0P_``       ``u_core.gen_output[3].u_ram.u_macro``
metal     shift, setup  slow    +1.5602   ``enc_z``                                           ``ANTENNA_1/A``
metal     shift, setup  typ     +1.8984   ``enc_z``                                           ``ANTENNA_1/A``
metal     shift, setup  fast    +2.1187   ``enc_z``                                           ``ANTENNA_1/A``
metal     shift, hold   slow    +0.3507   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
metal     shift, hold   typ     +0.1855   ``spare_c8_r6_dff_1``                               ``u_core.gen_output[2].u_ram.read_data[57]$_DFF_PN0_``
metal     shift, hold   fast    +0.0955   ``u_core.u_notch.update_shift_bin[0]$_DFFE_PN0P_``  ``u_core.u_notch.valid_b$_DFF_PN0_``
========  ============  ======  ========  ==================================================  ===============================================================

Notes on the table:

- The frozen chip's worst setup path, which run record 14 did not name, is
  ``u_core.u_registers.tracker[7]`` to ``u_core.u_tracker.velocity[31]`` at +0.382 ns.
- In shift mode the worst setup of the three chips ends at ``ANTENNA_1/A``. That is the input of the
  antenna diode that the flow puts beside the gate loaded by the ``enc_z`` pad cell. The chip's
  asynchronous constraints give the encoder inputs ``set_max_delay 2.5`` from the ports with no end point,
  so every load of the pad's output net is an end point of that limit, the diode's pin among them, with
  the same arrival as the synchroniser's D pin (0.94 ns at the slow corner, against 2.5 ns).
- The late change's setup path into ``u_core.u_notch.exceeded`` (+0.004 ns) is the one that the revision
  moves to +0.135 ns through the spare ``spare_c5_r3_buf_4`` (run record 16, The threshold compare).

Stricter antenna deck
---------------------

The kit's antenna deck, changed so that a diode protects a gate only at a layer where the net already
joins the two, ran with KLayout on the GDS of the late change's chip and of the revision from this build,
at the same time as the sign-off of the chip (about an hour each, one core each). Neither report holds
a marker, in any rule. The deck was not shown failing on a bad input, so this stands as a probe, not as a
check.

Not checked
-----------

- The base comparison (``make base-compare``) was not run on this release; sign-off's frozen check of the
  revision held its outline, cells, ports, pins and every layer from Via4 up to those of the late change.
- Everything listed under Not checked in run records 14 and 15 stands, but for the stricter antenna deck,
  which now ran on the late change's chip and on the revision as a probe.
