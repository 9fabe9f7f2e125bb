Integration notes
=================

Nouadhibou-ECD is delivered as a complete die with its pad ring, seal ring and fill, for the 72-lead QFN of
the part it replaces. Three layouts exist: the frozen design, as signed off, the late change, built as an
ECO on the frozen chip, and the metal revision of the late change, which adds a threshold alarm in the
metal and via layers alone. All three have the same die, pads, pins and timing constraints, and at the pins
they differ only in the register fields described under Late change and Metal revision. Pins and registers
are specified in the Interface document, the structure and clocking in the Specification.

Pad list
--------

Every side holds 18 pads. Pads are listed in the order of the pad ring: the south and north sides from
west to east, the west and east sides from south to north. Core supplies are 1.2 V (``VDD``, ``VSS``)
and I/O supplies 3.3 V (``IOVDD``, ``IOVSS``).

.. list-table::
   :header-rows: 1

   * - Side
     - Pads in order
   * - south
     - ``clk``, ``VDD``, ``VSS``, ``rst_n``, ``enc_a``, ``enc_b``, ``enc_z``, ``IOVDD``, ``IOVSS``, ``test_mode``,
       ``scan_en``, ``scan_in[0]``, ``scan_in[1]``, ``VDD``, ``VSS``, ``scan_out[0]``, ``scan_out[1]``, ``IOVSS``
   * - west
     - ``adc_d[0]`` to ``adc_d[6]``, ``adc_dclk``, ``VDD``, ``VSS``, ``adc_frame``, ``adc_d[7]`` to ``adc_d[13]``
   * - north
     - ``dac_d[0]`` to ``dac_d[6]``, ``smp_clk``, ``VDD``, ``VSS``, ``IOVDD``, ``dac_d[7]`` to ``dac_d[13]``
   * - east
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``VDD``, ``VSS``, ``out_d[0]`` to ``out_d[3]``, ``out_clk``, ``IOVDD``, ``IOVSS``

Die pads are numbered counter-clockwise as seen from above, from 1 at the west end of the south side: south
1 to 18, east 19 to 36, north 37 to 54 (east to west) and west 55 to 72 (north to south). The bond pads are
70 um square at a pitch of 129 um, centred 105 um inside the die edge. The hand-off's pad list (Hand-off
files) gives each pad's number, side, name, direction, cell, supply domain and bond pad centre as found in
the layout, and ``make handoff`` fails if the layout's order or names differ from the table above.

The supply pad instances are named after their side (``u_pad_vdd_south0`` and so on), and the signal pads
after their port (``u_pad_clk``, ``gen_pad_adc_d[3].u_pad``). Inputs use ``sg13g2_IOPadIn``, CMOS inputs
without pull resistors, and outputs ``sg13g2_IOPadOut16mA``.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Pads
     - Cell
   * - ``VDD``
     - core, 1.2 V
     - 6
     - ``sg13g2_IOPadVdd``
   * - ``VSS``
     - core, ground
     - 6
     - ``sg13g2_IOPadVss``
   * - ``IOVDD``
     - I/O, 3.3 V
     - 4
     - ``sg13g2_IOPadIOVdd``
   * - ``IOVSS``
     - I/O, ground
     - 4
     - ``sg13g2_IOPadIOVss``

The core grid is a ring fed from the supply pads, and the pad ring carries both domains, so every supply
pad must be bonded. The ring's two 10 um lines stand 5 um apart on TopMetal2 (its south and north sides,
as the kit's recommended rule TM2.bR asks beside lines wider than 5 um) and 3 um apart on TopMetal1 (its
west and east sides). Signal pads switch at the I/O supply. The sign-off times three corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``VDD``
     - ``IOVDD``
     - Temperature
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 C
   * - typ
     - 1.20 V
     - 3.3 V
     - 25 C
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 C

Clocks
------

``clk`` is the 117.5 MHz core clock (8.5106 ns). ``adc_dclk`` (39.17 MHz) and ``spi_sclk`` (up to 12.5 MHz)
are asynchronous to it and are used only for their own interfaces. The chip forwards two clocks derived
from ``clk``:

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Waveform
     - Use
   * - ``smp_clk``
     - ``clk`` / 6, 19.583 MHz
     - high in slot cycles 0 to 2, low in 3 to 5
     - conversion clock of the ADC and word clock of the DAC
   * - ``out_clk``
     - ``clk`` / 4, 29.375 MHz
     - high in output cycles 0 and 1, low in 2 and 3
     - clock of the output port

Both come from divider registers through a test-mode clock mux. They stop low in the chip reset and start with
a full high phase on the third rising edge of ``clk`` after ``rst_n`` rises: two edges for the reset
synchronizer and one to open slot cycle 0. Every other reset leaves them running. The ADC returns its words on
``adc_dclk`` at twice the ``smp_clk`` rate, coil 0 with ``adc_frame`` high and coil 1 with it low (Interface,
Datapath arithmetic).

Timing at the pins
------------------

All figures hold at the pins, with loads of 8 pF on every data output (``dac_d``, ``out_d``, ``spi_miso``,
``irq``, ``scan_out``) and 10 pF on ``smp_clk`` and ``out_clk``. These loads lie above the output pads'
Liberty limit of 2.1 pF but within their delay tables, which reach 15 pF. A larger board load is not
covered by the sign-off.

Inputs must change no earlier than the minimum and be settled by the maximum, both counted at the pin from
the edge of their clock on which the sender launches them:

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - Launch edge
     - Minimum
     - Maximum
   * - ``adc_d[13:0]``, ``adc_frame``
     - ``adc_dclk``
     - rising
     - 2.0 ns
     - 11.5 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk``
     - falling
     - 0 ns
     - 35.0 ns

The chip samples ``spi_mosi`` on the rising edge after the falling edge that launched it, so at 12.5 MHz a bit that
settles at the maximum gives the chip 5 ns to the edge that samples it.

Outputs change just after the rising edge of their clock and are sampled by the receiver on the next one.
The chip leaves the receiver at least the setup time below before that edge, and holds the output until it
(zero hold):

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - Setup left to the receiver
   * - ``dac_d[13:0]``
     - ``smp_clk``
     - 20.0 ns
   * - ``out_d[3:0]``
     - ``out_clk``
     - 15.0 ns
   * - ``spi_miso``
     - ``spi_sclk``
     - 35.0 ns

The remaining pins have no clock at the board:

* ``enc_a``, ``enc_b`` and ``enc_z`` each pass a two-flop synchronizer, and the path from each pad to its
  first stage is held within 2.5 ns. A change of ``enc_a`` and ``enc_b`` in the same core cycle counts as an
  encoder error, not a step (Interface, Datapath arithmetic, Angle tracker).
* ``rst_n`` is asserted asynchronously. Its release reaches the reset synchronizers and the SPI request
  toggles within 6.0 ns of the pad.
* ``irq`` is a level from a register, at the pin within 8.5 ns of the clock edge at that register.

Reset and bring-up
------------------

``rst_n`` clears every register at once. Each clock domain leaves the reset on the second edge of its own
clock after the release, so the ADC side leaves it only once ``adc_dclk`` runs. Hold ``rst_n`` low for at
least 12 cycles of ``clk`` with ``clk`` running, the shortest chip reset in the chip bench. The
register-controlled resets are described in the Interface document (Resets).

1. Release ``rst_n``. ``smp_clk`` and ``out_clk`` start, and the datapath runs with its registers at their
   reset values.
2. Read ``ID`` (0xECD0_0104 with four tones) to check the SPI link. A frame whose first rising
   ``spi_sclk`` edge comes before ``rst_n`` rises is ignored, and one whose first edge comes after the core
   reset is released (the second rising ``clk`` edge after ``rst_n`` rises) is served in full. No frame may
   begin from 10 ns before ``rst_n`` rises until that edge.
3. Set ``CONTROL.DP_RESET`` and ``CONTROL.ADC_RESET``, then program the frontend's ``FTW``, ``AMPLITUDE`` and
   ``REFERENCE`` registers and the chip's ``TRACKER`` and ``NOTCH`` fields. The frontend's registers survive
   the datapath reset.
4. Clear ``CONTROL.ADC_RESET``, read ``ADC_TIMING.ARRIVAL_CYCLE`` and set ``READ_CYCLE`` at least two slot
   cycles after it, modulo 6.
5. Clear ``CONTROL.DP_RESET`` and set ``OUT_ENABLE`` and ``NOTCH_ENABLE``. The release starts a background
   clear (``STATUS.CLEAR_BUSY``), and the first qualified index aligns the angle reference
   (``STATUS.REF_VALID``) and starts another.
6. Only in the late change, set ``NOTCH.THRESHOLD`` once the background has settled (Late change).

Register access
---------------

The host is an SPI master in mode 0 at up to 12.5 MHz. A frame starts with ``spi_cs_n`` falling, carries
one register, most significant bit first, and ends with ``spi_cs_n`` high, which also clears the slave's bit
counter. A write frame has 40 bits: a 0, the 7-bit address and 32 bits of data, and takes effect only once
its last bit has been sampled. A read frame has 48 bits: a 1, the address, a turnaround byte and 32 bits
of data on ``spi_miso``, which is low outside the read data. Addresses 0x00 to 0x3F are the chip's
registers and 0x40 to 0x7F the frontend's. Frames, register map and conflicts are in the Interface document
(Register access by SPI, Chip registers, Frontend registers).

``irq`` is a registered level, high while any sticky event of ``STATUS`` is set with its bit in
``IRQ_ENABLE``. Writing 1 to the event's bit of ``STATUS`` clears it.

Test mode and scan
------------------

In functional use ``test_mode`` and ``scan_en`` must be tied low on the board and ``scan_in[1:0]`` tied
low, since the inputs have no pull resistors. ``scan_out[1:0]`` are then held low and may be left open.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - ``scan_en``
     - Mode
   * - 0
     - 0
     - functional use
   * - 1
     - 1
     - shift: every scan flip-flop takes its scan input and every clock gate is open
   * - 1
     - 0
     - capture: flip-flops take their functional inputs

While ``test_mode`` is high, every clock mux selects ``clk`` (so ``smp_clk`` and ``out_clk`` follow it),
every asynchronous reset follows the ``rst_n`` pad directly, the SRAMs are held idle and the scan outputs
are enabled. The constraints time two modes, func and shift. In shift, ``clk`` runs at up to 25 MHz (40 ns)
and ``rst_n`` is held high. ``scan_in``, ``adc_d``, ``adc_frame``, ``spi_mosi`` and ``spi_cs_n`` change 0 to
16 ns after the rising edge of ``clk``, and ``scan_out`` and ``spi_miso`` (against ``clk``), ``dac_d``
(against ``smp_clk``) and ``out_d`` (against ``out_clk``) leave the tester 16 ns of setup and zero hold.

Each chain runs from ``scan_in[i]`` through a segment of the frontend and then through the chip's own
flip-flops in placement order to ``scan_out[i]``. The chain lengths come from the layouts' scan reports:

.. list-table::
   :header-rows: 1

   * - Chain
     - Frontend
     - Chip, frozen
     - Chip, late change
     - Total, frozen
     - Total, late change
   * - 0
     - 2,700
     - 1,811
     - 1,828
     - 4,511
     - 4,528
   * - 1
     - 2,700
     - 1,810
     - 1,826
     - 4,510
     - 4,526

Late change
-----------

The late change gives ``NOTCH.THRESHOLD`` (bits 31:16) a meaning. It changes no pin, pad or timing
constraint, and with ``THRESHOLD`` at 0 the ECO behaves exactly as the frozen design at every pin. In the
frozen design the field reads 0 and ignores writes, so writing a nonzero value outside the datapath reset
and reading it back tells the two apart.

``THRESHOLD`` is unsigned, 16 bits, 0 at reset, and 0 disables it. A bin whose largest output residual
magnitude exceeds it keeps its background unchanged, while its residuals, record, timing and status are as
before. The field returns to 0 at the chip reset, in every cycle with ``CONTROL.DP_RESET`` set, and in the
cycle after every background clear request (a write of ``BG_CLEAR``, a datapath reset release or an index
realignment). The host must therefore write it after the background has settled following every clear,
and a write during the datapath reset is lost. The exact rule is specified in the Interface document (Late
change: residual threshold).

Metal revision
--------------

The metal revision is the late change's chip with ``STATUS[7]`` ``THRESHOLD_HIT`` and ``IRQ_ENABLE[7]``
added. Every cell, pad, fill cell and base layer is that of the late change's chip, and so are the
clock tree and every shape on Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The new logic is
made of 20 spare cells in five islands, rewired in Metal1 to Metal4 and Via1 to Via3: two spare flip-flops
hold the two bits, and gates of the register file's three islands form the clear, the enable load, the read
legs and the interrupt term, with a spare 4x buffer repeating the existing interrupt term to its new
gate. Two islands in the notch form the event from ``bin_done`` and ``exceeded`` and drive it to the
register file through their 4x buffers. On the chip of releases 1.4 and 1.5 the threshold compare's gate sits
beside ``exceeded``, so no buffer is added there, and the path holds +0.227 ns at the slow corner (run
records 21 and 23). The masks that differ from the late change's chip are listed in the hand-off's
``metal/chip/masks.csv``, found by comparing the two GDS files layer by layer.

Firmware tells the revision apart by writing ``IRQ_ENABLE`` with bit 7 set and reading it back: only the
revision returns the bit. With ``THRESHOLD`` at 0 and ``IRQ_ENABLE[7]`` at 0 it behaves exactly as the late
change's chip, so the same firmware runs on both. To use the alarm, the host sets ``THRESHOLD`` once the
background has settled, writes ``STATUS`` with bit 7 set to clear any old event, and sets
``IRQ_ENABLE[7]``. ``irq`` then rises after the first bin that exceeds the threshold, with ``NOTCH_ENABLE``
at 0 or 1. The host reads ``STATUS``, finds bit 7 set, finds the bins concerned in the records received
since its last clear, and clears the bit by writing 1 to it. Because ``THRESHOLD`` returns to 0 after every
background clear request, no alarm is raised after a clear until the host writes ``THRESHOLD`` again. The
exact rules are in the Interface document (Metal revision: threshold alarm).

Hand-off files
--------------

``make handoff`` writes the hand-off into ``build/handoff/`` after ``make signoff``. It takes the frozen
levels from the flow's results, the chip of the late change from the ECO's results and the metal revision
from its stage's results, as they stand: it never starts the flow, the ECO or the revision's stage, and
writes only the chips' LEF and Liberty views itself (for the metal revision, from an extraction of its final
database with the router's rules, since its stage writes no parasitics). It writes four folders:

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``frozen/frontend``
     - the hardened partition ``ecd_frontend``
   * - ``frozen/chip``
     - the chip ``ecd_chip`` with the partition as a macro
   * - ``eco/chip``
     - the chip after the late change
   * - ``metal/chip``
     - the metal revision of ``eco/chip``, built from its spare cells in Metal1 to Metal4 and Via1 to Via3

The late change and the metal revision leave the frontend untouched: their chips place the same partition
and read the views of ``frozen/frontend``, so there is no frontend folder for them. Each folder holds these files (``ecd_LEVEL``
is the design):

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ecd_LEVEL.gds``
     - final layout; the chip's holds the pad ring, SRAMs, partition, metal fill and seal ring
   * - ``ecd_LEVEL.lef``
     - abstract in which every layer that the block routes on is closed over it
   * - ``ecd_LEVEL_fast.lib``, ``_typ.lib``, ``_slow.lib``
     - timing model at each corner of Supplies, each written in a router session of its own from the flow's
       constraints without their driving cells and from the flow's extraction
   * - ``ecd_LEVEL.v``
     - final netlist; the chip's names ``ecd_frontend``, the SRAM macros and the pad cells as cells
   * - ``ecd_LEVEL_fast.spef``, ``_typ.spef``, ``_slow.spef``
     - parasitics of each corner
   * - ``sdc/ecd_LEVEL_func.sdc``, ``sdc/ecd_LEVEL_shift.sdc``
     - constraints of each mode, written out by a timing session with every budget as a number
   * - ``reports/signoff.txt``, ``reports/signoff.json``
     - the sign-off report of the run that read this layout, as the command printed and wrote it: verdict,
       every check with its items and figures
   * - ``reports/timing/MODE_setup_slow_1p08V_125C.rpt``, ``MODE_hold_slow_1p08V_125C.rpt``,
       ``MODE_hold_fast_1p32V_m40C.rpt``
     - the worst setup and hold paths of each mode at the corners that limit them, from the same run
   * - ``reports/own_checks/``
     - the project's own checks that read the same layout: ``summary.txt`` (each check's result and figures),
       flat timing, clock insertion and skew, utilization, scan flush, four-state run, encoder latency,
       electromigration and TopMetal2 spacing beside wide lines (the kit's recommended rule TM2.bR) logs
   * - ``reports/sdc_MODE_arrivals.txt``
     - the clock's mean arrival at the registers at each corner and the register that the port budgets
       count from (frontend), or a note that no budget counts from a register (chip)
   * - ``reports/eco_changes.rpt``, ``eco_nets.rpt``, ``eco_nets_summary.txt``, ``eco_ripped.rpt`` (ECO)
     - every cell that the ECO added or removed, with its master; every net whose wiring differs from
       ``frozen/chip``, by cause; the nets whose wires the ECO stage destroyed
   * - ``reports/metal_changes.rpt``, ``metal_compare.rpt``, ``mask_compare.txt`` (metal revision)
     - the spares taken, each with its new function and the nets of its pins, and every net whose pins
       changed; the stage's own comparison of every net with ``eco/chip``; the layer-by-layer comparison of
       the GDS with that of ``eco/chip``
   * - ``masks.csv`` (metal revision)
     - every layer and datatype of the two GDS files, with whether it differs; only Metal1 to Metal4 and Via1
       to Via3 may differ, and ``make handoff`` fails when another layer does
   * - ``pads.csv`` (chip folders)
     - pad list: number, side, order on the side, name, direction, cell, supply domain, instance and bond
       pad centre in um
   * - ``spares.csv``
     - spare cells (Spare cells): island, instance, cell, placement origin in um, orientation, role and state,
       which is ``free`` for every cell of the first three folders. The list of ``eco/chip`` equals that of
       ``frozen/chip``. In ``metal/chip`` each spare that the revision takes is ``used``, with its new
       function, every other one is still ``free``, and the list equals that of ``eco/chip`` but for the used
       cells
   * - ``README``, ``SHA256SUMS`` (top folder)
     - the folders, the sign-off run that gave each folder's parasitics and reports, the own checks' result,
       the SDC comparisons, the pad list comparisons, the spare list of each folder and the checksum of every
       file

The router's extraction rules for the kit hold one corner, so the parasitics come from the sign-off's run
of each level (frontend, chip, eco and metal). That run extracts the final layout once with the kit's rules and
writes each corner with the capacitance scaled (0.88 at fast, 1.12 at slow). ``make handoff`` takes them only
from a run that read the same DEF and passed its parasitics check, and records the run in the README.

The timing models leave out path exceptions that use ``-through`` or ``-to``, so they can be tighter than the
layout.

The hand-off SDC of each level and mode is written by ``scripts/handoff_sdc.tcl``. It reads the folder's
netlist, Liberty and parasitics at the three corners, sources the committed constraints and writes them out
again, so that every budget is a number and no file is sourced. The frontend's committed constraints set their
port budgets with the sign-off's SDC helper (``at_mean_arrival``): 40% of the period outside the partition,
counted from the clock's mean arrival at its registers. In the hand-off SDC each budget is a number with
``-reference_pin`` on the register clock pin whose arrival lies nearest that mean at all three corners. Read
against the partition's clock pin instead, each budget must be increased by the mean arrival of the
corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the partition's registers
     - Arrival at the reference pin
   * - fast (1.32 V, -40 C)
     - 0.610 ns
     - 0.610 ns
   * - typ (1.20 V, 25 C)
     - 0.891 ns
     - 0.890 ns
   * - slow (1.08 V, 125 C)
     - 1.391 ns
     - 1.391 ns

The figures are those of the frozen partition of release 1.1, measured by ``make handoff`` from the
sign-off run's parasitics (``reports/sdc_func_arrivals.txt``) in run record 14; release 1.0's partition
had 0.737, 1.076 and 1.690 ns (run record 13). ``make handoff`` reads every
SDC again in a fresh session for each corner with only the folder's netlist, Liberty and parasitics and the
kit's Liberty, and fails on any error or warning from the SDC, and on any port slack or port budget more than
10 ps from the sign-off run's.

The reports of a folder come only from the sign-off run that read its DEF, and its printed report must agree
with the run's verdict and figures. The own checks list the files that they read with their hashes, and
``make handoff`` takes their results only where the folder's DEF is among them, unchanged. The ECO's change
list is compared with the frozen and ECO DEFs, and every added, removed, resized or moved cell must appear
in both. ``make handoff`` stops at the first folder that it can't complete and names the cause: a missing
layout, GDS, view, report or sign-off run, a sign-off run or own checks of another layout, a sign-off run
whose parasitics check did not pass, an SDC that can't be read alone or gives other slack, a pad list
that differs from Pad list, a spare cell that is no longer free, or a spare list of the ECO's chip that
differs from the frozen chip's. The README and checksums are written only once every folder is complete.

Spare cells
~~~~~~~~~~~

Both levels hold islands of spare cells on a grid of about 250 um, for a later change that alters only the
metal and via layers. The spare cells are FIXED in the DEF, and their gates and tie cells carry the
database's dont-touch mark, which the DEF does not. An island ``spare_cC_rR`` is named after the column and
row of its tile, and its cells ``spare_cC_rR_ROLE``:

.. list-table::
   :header-rows: 1

   * - Roles
     - Cells
     - Connections as delivered
   * - ``dff_0``, ``dff_1``
     - ``sg13g2_sdfrbpq_1``
     - D on a tie net, clock, reset, scan enable and scan data as every other scan flip-flop
   * - ``mux2``, ``nand2``, ``nor2``, ``xor2``, ``a21oi``
     - ``sg13g2_mux2_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - every input on a tie net, output open
   * - ``inv_0``, ``inv_1``, ``buf_4``
     - ``sg13g2_inv_1``, ``sg13g2_inv_1``, ``sg13g2_buf_4``
     - every input on a tie net, output open
   * - ``tie_0`` to ``tie_2``
     - ``sg13g2_tielo``
     - each drives the tie net ``spare_cC_rR_tie_K_net`` of its island

A spare is taken from the island nearest to the logic that the change alters, found by its place in
``spares.csv``. The spare flip-flops are already clocked, reset and in the scan chains, so a change moves only
their D and Q wires: D is cut from the tie net and joined to the new logic, and Q is joined to its loads while
it keeps driving the next scan input. A spare gate is used by cutting its inputs from the tie net and joining
them to their drivers, and by joining its output to its loads. No cell is added, moved or removed, and only the
metal and via layers change. An input that the new function does not need stays on the tie net, and a pin
that must be held low may join it too, as long as every tie net keeps 8 loads or fewer. The changed layout
must then pass the whole sign-off again.
