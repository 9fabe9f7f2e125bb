Whole sign-off after the fixes of run 06
========================================

The frontend was rebuilt with the scan stitching that removes the RTL's constant drivers, and the chip
with the scan outputs gated by ``test_mode`` and the flow constraints leaving ``test_mode`` untimed.
Both then went through the whole sign-off, with ``--record``, and the project's own checks ran on the
chip's extraction. Layouts of commit ``da12db5``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frontend
     - Chip
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF FAIL, 26 passed; drc, lvs, slack, exceptions failed
   * - Setup / hold (ns)
     - +0.735 / +0.038
     - -0.529 / +0.100
   * - Static drop
     - 0.44%
     - 0.66%
   * - Power
     - 31.7 mW
     - 62.4 mW
   * - DRC markers
     - 0
     - 21,836
   * - Run time, eight cores
     - 19 minutes
     - 47 minutes

The chip's failing lines::

    fail setup/func/slow_1p08V_125C: -0.528594 ns, u_core.u_clock_reset.datapath_active$_DFF_PN0_/Q
         to u_core.u_frontend/rst_n; 1 of 4710 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.055218 ns, to u_core.gen_background[2].u_ram.read_data[58]/RESET_B;
         6 of 3365 endpoints miss
    fail paths: set_false_path at constraints/chip_func.sdc:28 matches no path
    fail gds/cells: 460 cells differ between the GDS and the database: sg13g2_Corner has no layout in the GDS
    fail rule/M3Fil.c: 4241 markers, and the same rule on Metal2, Metal4, Metal5, TopMetal1 and TopMetal2

An earlier build of the same flow with ``scan_en`` untimed as well met setup at +0.428 ns; timing
``scan_en`` again, which the flow's own check needs on the scan-enable pins, gave a netlist whose
datapath reset net repair built as a chain of buffers into the partition's pin. The false path to
``scan_out`` lost its paths when the outputs were gated; it is removed, and the early run passes. The
stream had deleted the I/O library's top cell with all its subcells, so the pad ring and the partition
were missing from the GDS and the metal fill covered their place; the stream now prunes only unused
cells and names the partition's LEF by an absolute path. The new GDS has 114 masters against 102.

The project's own checks on the chip's extraction::

    FIGURE clock_insertion_ns 3.953        (limit 3.5, from the clk pad's pin)
    FIGURE clock_skew_ns 0.695             (limit 0.6)
    FIGURE flat_setup_slack_ns -0.517      (the datapath reset into the partition)
    FIGURE flat_hold_slack_ns 0.096
    FIGURE start_utilization_pct 53.1
    FIGURE scan_chain_lengths 4511,4510
    FIGURE encoder_latency_ns 36.176
    FIGURE em_current_density_chip_pct 38.9

The clock tree of this layout is later than that of run 05 (3.40 ns and 0.40 ns by the same script on
that layout): the top's registers are reached from 3.43 to 4.11 ns from the port, the partition's from
3.48 to 3.60 ns. The tree needs work of its own.

A decks-only run on the restored GDS followed. Its LVS found 24 of 25 items equal, pad ring included::

    ERROR lvs  24 of 25 items passed
          error inside/ecd_frontend: nothing shows that this macro is clean: give its SPICE as netlist,
          or give its gds and sign that off first

The partition's GDS file had been written again (same content) after its own passing run, so that run
no longer vouched for it; a whole run of the frontend and then the chip, as ``make signoff`` makes, is
needed. Its DRC had not finished when this record was written, so DRC of the restored GDS is not
known.
