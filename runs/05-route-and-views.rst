Detailed routing, partition views and GDS
=========================================

Both levels now run to a final stage: fill cells, detailed routing on Metal2 to Metal5, antenna
repair, extraction, timing repair where the extracted wires miss, and the final DEF, netlist, SDC and
SPEF under ``build/LEVEL/final/``. The partition's views are written from its routed database, LEF
once and Liberty at the slow, typical and fast corners in a session each, from an SDC without the
driving cells. The chip reads them, puts an ``sg13g2_antennanp`` beside each of the partition's input
pins and each gate that the partition drives (186 diodes), and streams its GDS with the partition's,
the SRAMs', the pads' and the cells' drawn views. Metal fill and the kit's seal ring follow.

Cause and fix
-------------

The first run through sign-off's layout checks failed the chip twice. ``check_placement`` found 16
cells outside their regions: the unit group of band 3 overlapped the register strips at the pins of
the output-grid SRAMs, so cells of one strip lay in two regions. The strips are now made first and the
band groups take what lies between them; ``check_floorplan.tcl`` checks for overlapping regions and
for grouped cells outside their region. ``routing`` found the 52 signal ports on the bond pads'
TopMetal2, above the Metal5 limit: they are now 10 um squares on the bond pads' Metal5 (supplies keep
TopMetal2). The partition failed ``electrical`` on its 104 unbuffered ports, which now get a buffer
each at placement.

Fill uses plain fill cells, never decaps. The metal fill is the flow's own (``flow/lib/fill.py``):
squares of 4, 1.6 and 1 um on Metal1 to Metal5, the large ones first and the small ones in the gaps
they leave, kept 0.42 um from drawn metal, and 6 um squares on the top metals kept 3 um away. Metal5
and the top metals are filled over the SRAMs too, whose LEF leaves them open. Outside every cell
outline grown by 1.1 um, each tile holds an Activ square of 3.4 um under a GatPoly plate that
overhangs it by 0.18 um at two ends. Pads and bond pads get no fill. It takes about 6 minutes.

The kit's density deck on the first fill (single 3 um squares kept 1 um away, no fill over the
SRAMs, Activ only) failed its global minima: Activ 33.9%, GatPoly 11.4%, Metal1 to Metal5 27.3 to
31.2% against 35% and 15%, and 800 um windows of Metal2 to Metal5 down to 16% in the west, over the
partition and the SRAMs of column A. On the present fill the flow's own estimate (merged drawn and
fill shapes over the die, 800 um windows in steps of 400 um) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Global (min 35%, GatPoly 15%, top metals 25%)
     - Lowest window (min 25%)
   * - Activ
     - 36.6%
     - 34.2%
   * - GatPoly
     - 31.3%
     - 23.8%
   * - Metal1 / 2 / 3 / 4 / 5
     - 36.0 / 41.5 / 42.4 / 43.3 / 45.2%
     - 29.4 / 25.1 / 28.0 / 31.3 / 38.3%
   * - TopMetal1 / 2
     - 35.4 / 34.9%
     - 30.8 / 31.1%

Results
-------

Two builds: the first from the RTL at the start of this work, the second after the RTL changed at
the end of it (the clock and reset unit and a new scan gate), which rebuilt both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip, first build
     - Chip, second build
   * - Detailed-route violations
     - 0
     - 0
     - 0
   * - Antenna violations after repair
     - 0
     - 0
     - 0
   * - Setup / hold, flow (ns)
     - +0.751 / +0.048
     - -0.298 / +0.128
     - -0.299 / +0.108
   * - Setup / hold, sign-off (ns)
     - +0.735 / +0.038
     - +0.349 / +0.113
     - -0.197 / +0.096
   * - Sign-off layout checks
     - 4 passed, macros not applicable
     - 5 passed
     - 5 passed
   * - Sign-off timing checks
     - slack, electrical, clocks passed
     - slack, electrical, clocks passed
     - electrical, clocks passed; slack failed
   * - Cell area, sign-off (um2)
     - 548,230
     - 458,800
     - 455,790

Sign-off's lines on the second build::

    frontend  PASS placement 3/3, antenna 1/1, grid 7/7, routing 6/6
    frontend  PASS electrical 19/19, slack 36/36, clocks 10/10; setup 0.735 ns, hold 0.038 ns
    chip      PASS placement 3/3, grid 11/11, antenna 1/1, routing 6/6, macros 11/11
    chip      PASS electrical 19/19, clocks 19/19; clock_skew_ns 0.300, port_skew_ns 0.097
    chip      FAIL slack: recovery/func/slow -0.197 ns, datapath_active to u_framer.queue[115]/RESET_B,
              13 of 3365 endpoints; setup/func/slow -0.197 ns, datapath_active to u_frontend/rst_n

The second build's misses lie on the datapath reset, which the new RTL takes from one register in
the south-west block to the framer in the north-east and to the partition's ``rst_n`` pin. Repair
strung it as a chain of about 35 buffers of fanout one, two of them hold buffers that the flow's
constraints ask for because ``test_mode`` there is a free input at 0 ns that reaches every reset
through the bypass multiplexers. A buffer tree on that net, or a hold budget for ``test_mode`` that
follows the clock (as sign-off's port helper gives), would remove both; neither was done.

The chip's negative setup in the flow comes from paths that sign-off does not time that way:
``test_mode`` and ``scan_en`` run as free one-cycle inputs in the flow's constraints, and the encoder's
2.5 ns bound from the port includes 1.5 ns of pad and 0.9 ns of the board's driving cell charging the
pad metal that the flow's extraction counts. Sign-off's extraction leaves the pad nets out, and on
the first build its slack check passed.

Not checked
-----------

DRC, LVS, IR drop and power were not run (they belong to the whole sign-off run). The kit's density
deck was not run again on the present fill, whose Metal1 global density (36.0%) and Metal2 window
(25.1%) stand close to their limits by the flow's own estimate. The kit's stricter antenna deck for
diodes at a partition's edge was not run on the chip's GDS.
