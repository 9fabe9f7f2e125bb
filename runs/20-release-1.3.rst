Release 1.3
===========

``make signoff SIGNOFF_OPTIONS=--release SIGNOFF_JOBS=12`` ran in a fresh clone with an empty build
folder at commit ``6d0ff92``, followed by ``make handoff`` on the same build. Both levels were built from
RTL to filled and sealed GDS, then the late change's ECO, then the metal revision of the late change's
chip from its spare cells, then the release sign-off of the ``frontend``, ``chip``, ``eco`` and ``metal``
configurations, the own checks of the frozen chip, of the late change's chip and of the revision's chip,
and the hand-off of all four folders. Nothing was taken from another build. Release 1.3 recovers power by
implementation alone (run records 18 and 19); the RTL, constraints, outline, pads, macro and pin places,
spare islands and the bench are those of release 1.2.

::

    SIGNOFF PASS frontend: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS metal: 33 passed; not applicable: rebuilt
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (late change's chip)
    0 of 7 own checks failed        (revision's chip)

Each run's lock check held the bench, the model, the design descriptions and the late change's and
the alarm's bench and model patches (``0 of 29 locked files are missing or changed``), and found no
pending row off the locked list. The record check compared every recorded figure with
``runs/signoff.csv`` as the closure runs of run record 19 wrote it (14 of 14 items for the
``frontend``, 17 of 17 for the ``chip``, 18 of 18 for ``eco`` and 17 of 17 for ``metal``) and
passed. The DEFs hash as those of the closure runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (start)
     - As in
   * - ``build/frontend/final/ecd_frontend.def``
     - ``9091ac7fe36b2cc2``
     - run record 19 (the frontend's closure)
   * - ``build/chip/final/ecd_chip.def``
     - ``868a408c2617c1be``
     - run record 19 (the chip's closure, K4)
   * - ``build/eco/chip/final/ecd_chip.def``
     - ``9524474ab15bd9cb``
     - run record 19 (the late change's closure), the revision's start hash
   * - ``build/metal/chip/final/ecd_chip.def``
     - ``42424996c48e4d63``
     - run record 19 (the revision's closure)

The revision's stage checked the late change's DEF against its start hash before it started
(``metal revision: the late change's DEF hashes as release 1.3's``). The layout picture of this build
(``build/metal/chip/final.png``) is byte for byte the one that the README shows. The power breakdown of
each configuration (``make power-breakdown`` on this build) equals that of the closure runs group by
group.

Time of each stage
------------------

Wall-clock seconds, from ``build/signoff/times.txt`` of the run and the time of ``make handoff``, on 15
cores with the flow at 4 threads and sign-off at 12 jobs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
   * - Flow: both levels to GDS, pictures and floorplan checks
     - 903
   * - ECO: patched synthesis, patch, layout, GDS
     - 681
   * - Metal revision: revised synthesis, plan, routing of the changed nets, fill, GDS, picture
     - 583
   * - Sign-off of the frontend, ``--release``
     - 445
   * - Sign-off of the chip, ``--release``
     - 2,273
   * - Sign-off of the late change, ``--release``
     - 2,352
   * - Sign-off of the metal revision, ``--release``
     - 2,366
   * - Own checks of the frozen chip
     - 284
   * - Own checks of the late change's chip
     - 281
   * - Own checks of the revision's chip
     - 278
   * - Hand-off
     - 463

Before and after
----------------

Each level against release 1.2's release run (run record 17), both from their release runs: sign-off
figures of ``build/signoff/NAME/report.json``, the own checks' ``FIGURE`` lines, the partition's
insertion from the flow's routed clock report, and the groups of ``make power-breakdown`` on each build
(release 1.2's split again by the same script from its release build). Power is in mW at the workload,
the typical corner; slacks in ns at the worst corner and mode.

The partition
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Power
     - 35.994
     - 27.674
   * - Clock tree, all bands (cells)
     - 10.604 (1,601)
     - 5.336 (1,304)
   * - Clock gates (cells)
     - 3.190 (826)
     - 0.211 (80)
   * - Registers (cells)
     - 17.271 (5,400)
     - 17.223 (5,400)
   * - Spare flip-flops and gates (cells)
     - 0.174 (32 and 176)
     - 0.174 (32 and 176)
   * - Repair buffers (cells)
     - 0.991 (3,974)
     - 0.976 (3,913)
   * - Logic (cells)
     - 3.764 (11,585)
     - 3.755 (11,580)
   * - Setup / hold
     - +0.522 / +0.106
     - +0.807 / +0.100
   * - Insertion from the clock port, slow (flow's routed report)
     - 1.315 to 1.482 ns
     - 1.556 to 1.787 ns
   * - Static IR drop, worst rail
     - 0.59%
     - 0.43%
   * - Electromigration, of the limit
     - 55.0%
     - 45.4%
   * - Cell area
     - 561,018 um2
     - 515,155 um2

The chips
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip 1.2
     - Chip 1.3
     - ECO 1.2
     - ECO 1.3
     - Metal 1.2
     - Metal 1.3
   * - Power, with the partition's own run
     - 69.085
     - 60.918
     - 69.339
     - 61.137
     - 69.341
     - 61.140
   * - Partition
     - 35.994
     - 27.674
     - 35.994
     - 27.674
     - 35.994
     - 27.674
   * - Top's clock tree, muxes included (cells)
     - 9.156 (1,268)
     - 9.275 (1,221)
     - 9.228 (1,268)
     - 9.329 (1,221)
     - 9.229 (1,268)
     - 9.332 (1,221)
   * - Top's clock gates (cells)
     - 0.229 (102)
     - 0.230 (102)
     - 0.229 (102)
     - 0.231 (102)
     - 0.229 (102)
     - 0.231 (102)
   * - Top's registers (cells)
     - 10.463 (3,621)
     - 10.453 (3,621)
     - 10.619 (3,654)
     - 10.616 (3,654)
     - 10.618 (3,654)
     - 10.616 (3,654)
   * - Spare flip-flops (cells); spare gates (cells)
     - 0.681 (134); 0.000 (737)
     - 0.681 (134); 0.000 (737)
     - 0.681 (134); 0.000 (737)
     - 0.681 (134); 0.000 (737)
     - 0.681 (134); 0.000 (737)
     - 0.681 (134); 0.000 (737)
   * - Repair buffers (cells)
     - 0.468 (7,556)
     - 0.530 (7,928)
     - 0.491 (7,790)
     - 0.532 (8,039)
     - 0.491 (7,790)
     - 0.532 (8,039)
   * - Logic, the late change's included (cells)
     - 0.265 (10,486)
     - 0.245 (10,389)
     - 0.269 (10,668)
     - 0.245 (10,573)
     - 0.269 (10,668)
     - 0.245 (10,573)
   * - Pads; SRAMs; datapath reset tree (cells)
     - 11.812; 0.016; 0.000 (854)
     - 11.813; 0.016; 0.000 (854)
     - 11.812; 0.016; 0.000 (854)
     - 11.813; 0.016; 0.000 (854)
     - 11.812; 0.016; 0.000 (854)
     - 11.813; 0.016; 0.000 (854)
   * - Setup, slow corner
     - +0.382
     - +0.778
     - +0.004
     - +0.514
     - +0.135
     - +0.500
   * - Hold, every corner and mode
     - +0.095
     - +0.083
     - +0.095
     - +0.083
     - +0.095
     - +0.083
   * - Insertion from the ``clk`` pad cell, slow / fast
     - 3.312 / 1.495
     - 3.219 / 1.448
     - 3.325 / 1.496
     - 3.220 / 1.448
     - 3.325 / 1.496
     - 3.220 / 1.448
   * - Flat skew, slow / fast
     - 0.323 / 0.202
     - 0.492 / 0.284
     - 0.335 / 0.203
     - 0.493 / 0.285
     - 0.335 / 0.203
     - 0.493 / 0.285
   * - Static IR drop, VDD
     - 0.53%
     - 0.54%
     - 0.53%
     - 0.54%
     - 0.53%
     - 0.54%
   * - Electromigration, chip, of the limit
     - 47.2%
     - 47.1%
     - 47.2%
     - 47.1%
     - 47.2%
     - 47.1%
   * - Cell area, um2
     - 480,215
     - 479,473
     - 487,910
     - 484,485
     - 487,910
     - 484,485
   * - Wire length, um
     - 2,596,213
     - 2,638,659
     - 2,696,759
     - 2,707,810
     - 2,701,789
     - 2,712,382

The whole gain, 8.2 mW on each chip, is the partition's: 2.98 mW from its clock gates, merged by enable
within each band (826 to 80), and 5.27 mW from its band trees, built from buffers of at most 8x with 4x
leaves. The top's tree draws 0.10 to 0.12 mW more than in release 1.2 with 47 fewer cells (3 of them
balancing delay cells), and the repair that holds 0.3 ns of setup in hand added 372 repair buffers to the
chip and 249 to the late change's (0.06 and 0.04 mW). Cells by kind count the instances of each group
of the breakdown; fill, decap, antenna and tie cells are left out.

Targets and floors
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target or floor
     - Frontend
     - Chip
     - ECO
     - Metal
   * - Power at the workload: at most 33.6 mW (frontend), 64.9 mW (chips); aim 62 mW (metal)
     - 27.67 mW, met
     - 60.92 mW, met
     - 61.14 mW, met
     - 61.14 mW, met, and the aim too
   * - Setup: at least +0.10 ns (frontend, chip); at least +0.004 ns, aim +0.05 ns (ECO); threshold
       compare at least +0.05 ns (metal)
     - +0.807 ns
     - +0.778 ns
     - +0.514 ns
     - +0.500 ns
   * - Hold at every corner and mode: at least +0.05 ns
     - +0.100 ns
     - +0.083 ns
     - +0.083 ns
     - +0.083 ns
   * - Insertion from the ``clk`` pad cell's pad pin: at most 3.40 ns
     -
     - 3.219 ns
     - 3.220 ns
     - 3.220 ns
   * - Flat skew: at most 0.50 ns
     -
     - 0.492 ns
     - 0.493 ns
     - 0.493 ns
   * - IR drop (1% frontend, 2% chips) and electromigration
     - 0.43%; 45.4%
     - 0.54%; 47.1%
     - 0.54%; 47.1%
     - 0.54%; 47.1%
   * - The late change: under 2.8% of instances, no start cell moved or resized
     -
     -
     - 2.09%, none
     -
   * - The alarm: no cell added, removed, resized or moved; the nets of its plan
     -
     -
     -
     - none; 46 of 46

Every other target of the requirements holds as in release 1.2: the bench's goals (6 core cycles per
sample pair, 3,100 rpm), the die, DRC and LVS, scan (chains of 4,594 and 4,593 flip-flops on the frozen
chip, 4,611 and 4,609 on the other two, flush passing), no unknown output after reset, and the encoder's
latency (36.0 to 36.2 ns with the pad, against 51.06 ns), from the sign-off runs and own checks above.

The late change and the alarm
-----------------------------

The late change's stage, with the fix of run record 19 (The late change's stage), changed 2.09% of
instances by sign-off's count (2.02% by the stage's: 449 added, 121 removed, none resized or moved),
against 2.61% in release 1.2. Its 33 new registers sit on leaves within 123 um, and sign-off's clock
slew is at most 67 ps. The revision's stage found its plan by query on the new late-change chip: 19
spares and 46 nets (17 new, 29 changed), with 43 nets routed and nothing on Via4 and above changed::

    metal plan: 54 pins, 19 spares in 5 islands, 3 cells in place, 14 nets of the layout joined
    metal plan: 21 cells, 46 nets, 0 failures
    metal revision: 43 nets to route (17 new), 2 pruned, 1 left without loads
    nets changed outside the change list: 0
    nets whose wiring on Via4,Metal5,TopVia1,TopMetal1,TopVia2,TopMetal2 changed: 0

The planted faults of reviews M1 and M2 each failed the bench in the revision's sign-off
(``metal_read_without_select``: 10 errors, a read of register 0x42 with both alarm bits set;
``metal_event_from_exceeded``: 1 error, ``irq`` did not fall after a clear of ``THRESHOLD_HIT``).

Masks and the hand-off
----------------------

``make handoff`` completed in 463 s and wrote the four folders. It compared the revision's GDS with the
late change's of this build, flattened, layer by layer (``metal/chip/reports/mask_compare.txt``)::

    masks that differ: Metal1 (8/0), Metal2 (10/0, 10/22), Via1 (19/0), Via2 (29/0), Metal3 (30/0, 30/22), Via3 (49/0), Metal4 (50/0, 50/22)
    57 layers, 47 equal, 10 differ, each within the allowed set
    differing outside the allowed set: none

Only Metal1 to Metal4 and Via1 to Via3 differ, as in release 1.2. Its other lines (shortened)::

    metal/chip: spare list build/metal/chip/final/ecd_chip.def: 67 islands of 13 cells ..., 871 cells,
      19 used as build/metal/chip/metal_change.csv gives, 852 free
    metal/chip: same as build/handoff/eco/chip/spares.csv: 871 spare cells compared, none differs but the
      19 used here, free there
    metal/chip: change list build/handoff/metal/chip/reports/metal_changes.rpt: 19 spares taken, 2 other
      cells with moved pins, 46 nets changed (17 new, 25 extended, 1 joined, 2 pruned, 1 unloaded)
    eco/chip: same as build/handoff/frozen/chip/spares.csv: 871 spare cells compared, none differs
    frozen/chip, eco/chip, metal/chip: pad list: 72 pads, every side as the document lists it

The late change's net comparison (``eco/chip/reports/eco_nets_summary.txt``) counts 449 cells added and
121 removed, none moved or resized, 833 nets rerouted for changed pins (263 nets in both layouts, 449
new, 121 removed) and 145 nets with unchanged pins whose wiring the router moved, each within 10 um of an
added cell (release 1.1's late change moved 174). Every hand-off SDC read alone in a fresh session per
corner gave no message and matched sign-off's port slacks within 10 ps (24 sessions).

Worst paths
-----------

The worst setup and hold path of each level, mode and corner of this run, written by
``scripts/worst_paths.py`` from the sign-off runs' reports (``build/signoff/NAME/timing/MODE/CORNER``);
release 1.2's are in run record 17. Slacks in ns, with the four decimals of the reports; the names are
instance names as sign-off prints them. The chip's worst setup path at the slow corner is the tracker's
loop, as in release 1.2, now at +0.778 ns (+0.382); on the late change's chip and the revision it is the
threshold compare into ``u_core.u_notch.exceeded``, now launched from ``output_shift_bin[0]`` (bit 3 in
release 1.2). The worst hold of the three chips is a write-data input of an output-grid SRAM at the fast
corner (+0.0828 ns), where release 1.2 had +0.0946 ns into a background SRAM.

========  ============  ======  ========  ==================================================  ==========================================================
Level     Mode, check   Corner  Slack     From                                                To
========  ============  ======  ========  ==================================================  ==========================================================
frontend  func, setup   slow    +0.8073   ``u_rotation.sum_step[4]$_DFF_PN0_``                ``u_rotation.sum[35]$_DFFE_PN0P_``
frontend  func, setup   typ     +2.3814   ``cfg_addr[4]``                                     ``u_registers.cfg_rdata[21]$_DFFE_PN0P_``
frontend  func, setup   fast    +3.2905   ``rst_n``                                           ``u_cic.integrator2[635]$_DFFE_PN0P_``
frontend  func, hold    slow    +0.3526   ``sample_coil1[6]``                                 ``u_mixer.sample[20]$_DFFE_PN0P_``
frontend  func, hold    typ     +0.2003   ``cfg_wdata[15]``                                   ``u_registers.amplitude[15]$_DFFE_PN0P_``
frontend  func, hold    fast    +0.1047   ``cfg_wdata[15]``                                   ``u_registers.amplitude[15]$_DFFE_PN0P_``
frontend  shift, setup  slow    +20.8599  ``cfg_addr[4]``                                     ``clockgate$_16``
frontend  shift, setup  typ     +21.9863  ``cfg_addr[4]``                                     ``clockgate$_16``
frontend  shift, setup  fast    +22.6318  ``cfg_addr[4]``                                     ``clockgate$_16``
frontend  shift, hold   slow    +0.3329   ``spare_c0_r4_dff_0``                               ``u_cic.integrator2[266]$_DFFE_PN0P_``
frontend  shift, hold   typ     +0.1848   ``spare_c0_r4_dff_0``                               ``u_cic.integrator2[266]$_DFFE_PN0P_``
frontend  shift, hold   fast    +0.0999   ``spare_c0_r4_dff_0``                               ``u_cic.integrator2[266]$_DFFE_PN0P_``
chip      func, setup   slow    +0.7777   ``u_core.u_registers.tracker[7]$_DFFE_PN1P_``       ``u_core.u_tracker.velocity[31]$_DFF_PN0_``
chip      func, setup   typ     +1.6753   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
chip      func, setup   fast    +1.9842   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
chip      func, hold    slow    +0.2911   ``u_core.u_notch.grid_word[84]$_DFFE_PN0P_``        ``u_core.gen_output[1].u_ram.u_macro``
chip      func, hold    typ     +0.1647   ``u_core.u_notch.grid_word[191]$_DFFE_PN0P_``       ``u_core.gen_output[2].u_ram.u_macro``
chip      func, hold    fast    +0.0828   ``u_core.u_notch.grid_word[191]$_DFFE_PN0P_``       ``u_core.gen_output[2].u_ram.u_macro``
chip      shift, setup  slow    +1.5748   ``enc_z``                                           ``ANTENNA_1/A``
chip      shift, setup  typ     +1.9088   ``enc_z``                                           ``ANTENNA_1/A``
chip      shift, setup  fast    +2.1255   ``enc_z``                                           ``ANTENNA_1/A``
chip      shift, hold   slow    +0.3460   ``spare_c5_r3_dff_0``                               ``u_core.gen_background[4].u_ram.read_data[62]$_DFF_PN0_``
chip      shift, hold   typ     +0.1932   ``spare_c5_r3_dff_0``                               ``u_core.gen_background[4].u_ram.read_data[62]$_DFF_PN0_``
chip      shift, hold   fast    +0.1113   ``u_core.u_framer.record_drop$_DFF_PN0_``           ``u_core.gen_output[2].u_ram.read_data[63]$_DFF_PN0_``
eco       func, setup   slow    +0.5139   ``u_core.u_notch.output_shift_bin[0]$_DFFE_PN0P_``  ``u_core.u_notch.exceeded$_DFFE_PN0P_``
eco       func, setup   typ     +1.6753   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
eco       func, setup   fast    +1.9842   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
eco       func, hold    slow    +0.2911   ``u_core.u_notch.grid_word[84]$_DFFE_PN0P_``        ``u_core.gen_output[1].u_ram.u_macro``
eco       func, hold    typ     +0.1647   ``u_core.u_notch.grid_word[191]$_DFFE_PN0P_``       ``u_core.gen_output[2].u_ram.u_macro``
eco       func, hold    fast    +0.0828   ``u_core.u_notch.grid_word[191]$_DFFE_PN0P_``       ``u_core.gen_output[2].u_ram.u_macro``
eco       shift, setup  slow    +1.5748   ``enc_z``                                           ``ANTENNA_1/A``
eco       shift, setup  typ     +1.9088   ``enc_z``                                           ``ANTENNA_1/A``
eco       shift, setup  fast    +2.1255   ``enc_z``                                           ``ANTENNA_1/A``
eco       shift, hold   slow    +0.3487   ``spare_c5_r3_dff_0``                               ``u_core.gen_background[4].u_ram.read_data[62]$_DFF_PN0_``
eco       shift, hold   typ     +0.1948   ``spare_c5_r3_dff_0``                               ``u_core.gen_background[4].u_ram.read_data[62]$_DFF_PN0_``
eco       shift, hold   fast    +0.1113   ``u_core.u_framer.record_drop$_DFF_PN0_``           ``u_core.gen_output[2].u_ram.read_data[63]$_DFF_PN0_``
metal     func, setup   slow    +0.4997   ``u_core.u_notch.output_shift_bin[0]$_DFFE_PN0P_``  ``u_core.u_notch.exceeded$_DFFE_PN0P_``
metal     func, setup   typ     +1.6753   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
metal     func, setup   fast    +1.9842   ``enc_z``                                           ``u_core.u_tracker.u_sync_z.stage1$_DFF_PN0_``
metal     func, hold    slow    +0.2911   ``u_core.u_notch.grid_word[84]$_DFFE_PN0P_``        ``u_core.gen_output[1].u_ram.u_macro``
metal     func, hold    typ     +0.1647   ``u_core.u_notch.grid_word[191]$_DFFE_PN0P_``       ``u_core.gen_output[2].u_ram.u_macro``
metal     func, hold    fast    +0.0828   ``u_core.u_notch.grid_word[191]$_DFFE_PN0P_``       ``u_core.gen_output[2].u_ram.u_macro``
metal     shift, setup  slow    +1.5748   ``enc_z``                                           ``ANTENNA_1/A``
metal     shift, setup  typ     +1.9088   ``enc_z``                                           ``ANTENNA_1/A``
metal     shift, setup  fast    +2.1255   ``enc_z``                                           ``ANTENNA_1/A``
metal     shift, hold   slow    +0.3487   ``spare_c5_r3_dff_0``                               ``u_core.gen_background[4].u_ram.read_data[62]$_DFF_PN0_``
metal     shift, hold   typ     +0.1948   ``spare_c5_r3_dff_0``                               ``u_core.gen_background[4].u_ram.read_data[62]$_DFF_PN0_``
metal     shift, hold   fast    +0.1113   ``u_core.u_framer.record_drop$_DFF_PN0_``           ``u_core.gen_output[2].u_ram.read_data[63]$_DFF_PN0_``
========  ============  ======  ========  ==================================================  ==========================================================

Not checked
-----------

- The base comparison against release 1.0 (``make base-compare``) was not run on this release; the
  floorplan, pads, macros, pins and spare islands come from the same committed files as in release 1.2,
  and sign-off's frozen check of the late change and of the revision held their outlines, ports and pins.
- The stricter antenna deck of run record 17 was not run on this release's GDS.
- The partition's band means were not read again in this run; run record 19 gives them 67 ps apart.
- Everything else listed under Not checked in run records 14, 15 and 17 stands.
