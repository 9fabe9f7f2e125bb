Specification
=============

Nouadhibou-ECD is the signal processor of a rotating-probe eddy-current instrument for bolt-hole and
tube-bore inspection. It drives the probe through a 14-bit excitation DAC, demodulates two coil channels
from an interleaved 14-bit ADC at every excitation tone, places the results on a 512-bin grid of spin
angle, removes the background that repeats from one revolution to the next, and streams the residuals out
on a 4-bit port. It is one chip in IHP SG13G2 with a pad ring, a seal ring and fill, and replaces an
earlier part whose 72-pin QFN pinout the board keeps.

The pins, registers, frames and the arithmetic of every stage are specified in the Interface document.
This document gives the structure, the clocking, the memories, the floorplan and the sizes and margins
that follow from them.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - core clock
     - 117.5 MHz, 8.5106 ns
     - requirement
   * - sample slot
     - 6 cycles, 51.064 ns, 19.583 MHz
     - one sample per coil per slot
   * - ADC word rate
     - 39.17 MHz
     - two words (coil 0, coil 1) per slot
   * - output clock
     - 4 cycles, 34.043 ns, 29.375 MHz
     - core / 4
   * - tones, ``NUM_TONES``
     - 4 (2 to 4 allowed)
     - chosen at the first synthesis, see the run records
   * - demodulated streams
     - 16
     - 4 per tone: I and Q of each coil
   * - CIC output rate
     - 305.99 kHz
     - slot rate / 64
   * - encoder counts per turn
     - 4,096
     - 1,024 lines, x4 decoding
   * - counts per bin
     - 8
     - 4,096 / 512
   * - bin period at 3,000 rpm
     - 39.06 us, 4,590 cycles
     - 60 / (3,000 x 512)
   * - CIC outputs per bin at 3,000 rpm
     - 12.8
     - 305.99 kHz x 39.06 us
   * - record time, four tones
     - 2.72 us
     - 80 nibbles x 34.043 ns, 7% of a bin period
   * - background memory
     - 8 x 512 x 64 bits
     - one per tone and coil, I and Q of 32 bits
   * - output grid memory
     - 4 x 512 x 64 bits
     - one per tone, four residuals of 16 bits

Structure
---------

The design has two levels. The top level ``chip`` (module ``ecd_chip``) holds the pads, the 12 SRAM macros
and every unit except the frontend. The frontend (module ``ecd_frontend``) is a hardened partition that
holds the excitation synthesizer and the demodulator and is placed once.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Level
     - Function
   * - clock and reset
     - ``ecd_clock_reset``
     - chip
     - slot counter, core/6 and core/4 dividers, test-mode clock muxes, reset synchronizers
   * - ADC capture
     - ``ecd_adc_capture``
     - chip
     - input registers on ``adc_clk``, pair assembly, 8-pair asynchronous FIFO, read at a fixed slot cycle
   * - excitation and demodulation
     - ``ecd_frontend``
     - frontend
     - NCOs, shared sine and cosine table, excitation sum, mixers, CIC filters, reference rotation
   * - DAC output
     - ``ecd_dac_output``
     - chip
     - excitation word registered on ``smp_div_clk``
   * - angle tracker
     - ``ecd_angle_tracker``
     - chip
     - synchronizers, x4 decoder, type-2 tracking loop, index, bin events
   * - resampler
     - ``ecd_resampler``
     - chip
     - linear interpolation of every stream at each bin event
   * - notch
     - ``ecd_notch``
     - chip
     - background read-modify-write, residuals, background clear
   * - framer
     - ``ecd_framer``
     - chip
     - record queue, output grid reads, nibble stream with CRC
   * - SPI slave and register file
     - ``ecd_spi_slave``, ``ecd_register_file``
     - chip
     - host access to the chip's and the frontend's registers

Memories, clock gates, clock muxes and synchronizers stand behind wrappers (``ecd_sram_512x64``,
``ecd_clock_gate``, ``ecd_clock_mux``, ``ecd_reset_bypass``, ``ecd_sync``, ``ecd_reset_sync``).

Pipeline rules
--------------

A multiplier takes two pipeline stages, no adder is wider than 42 bits in one stage, and every SRAM read
word is registered at the macro with no logic between the ``A_DOUT`` pins and the register. The macro gives
its read data 6.4 to 6.6 ns after the clock at the slow corner, which leaves about 1.2 ns of the period for
the wire to the register, its setup, the uncertainty and the derate.

The tracking loop closes from phase error to angle in two cycles and is not pipelined further. An encoder
edge at the pad passes the pad (up to 1 ns at the slow corner), waits at most one cycle for the first
synchronizer stage, and then takes the second stage, the count and error register and the angle register:
at most four cycles, about 34 ns, against the 6 cycles (51.06 ns) allowed. No input stage stands ahead of
the synchronizer, and the encoder pad paths carry a tight maximum delay.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Period
   * - ``core_clk``
     - func
     - port ``clk``
     - 8.5106 ns
   * - ``adc_clk``
     - func
     - port ``adc_dclk``, asynchronous
     - 25.51 ns
   * - ``spi_clk``
     - func
     - port ``spi_sclk``, asynchronous
     - 80 ns
   * - ``smp_div_clk``
     - func
     - core / 6, on the clock mux after the divider register
     - 51.064 ns
   * - ``smp_clk``
     - func
     - ``smp_div_clk`` forwarded on port ``smp_clk``
     - 51.064 ns
   * - ``out_div_clk``
     - func
     - core / 4, on the clock mux after the divider register
     - 34.043 ns
   * - ``out_clk``
     - func
     - ``out_div_clk`` forwarded on port ``out_clk``
     - 34.043 ns
   * - ``scan_clk``
     - shift
     - port ``clk``, through every test-mode clock mux
     - 40 ns

``clk`` enters at the south pad next to the south-west corner, while most sinks lie in the bands between
the SRAM rows, up to 3 mm away. The top of the tree is therefore built from the floorplan. Two root buffers
beside the pad drive one branch per region: the south-west block, the west channel, the partition's clock
pin (on the partition's south edge, facing the pad), band 1, and the halves of bands 2 and 3 over each SRAM
column. Each branch is a chain of large buffers every 500 um along the channels (east along the core's
south edge, north in the channel between the partition and the first SRAM column, then east into its band)
to a tap at the middle of its region's sinks, and an ordinary clock tree is built below each tap. Delay at
the start of the early branches brings every region's mean arrival to the latest one, first on estimated
wires and again on the extracted ones. On estimated wires the near regions read 0.8 to 0.9 ns earlier than
once routed and the far ones only 0.5 to 0.66 ns, so the tree stage balances to 0.35 ns short of the
latest region and the routed stage brings the regions together. The partition's registers count with the arrival at its pin plus
their own tree, which its timing views give. The test inputs of the clock muxes have a branch of their
own. Insertion from the pad stays within 3.5 ns and the skew within 0.6 ns over all ``core_clk`` sinks of
both levels, measured flat.

The partition's tree is built the same way. Its clock pin is on the south edge of a strip 2,018.52 um
long, and its 5,432 registers sit behind 1,368 loads of the pin net (registers and clock gates). A root
buffer at the pin drives a trunk of 16x buffers north along the middle of the strip, one every 500 um as
at the top. The strip is cut into five bands of 400.7 um, each fed from a tap at the middle of its loads,
which hangs on the trunk net nearest below it. Five bands keep each tap's tree to about 275 loads within
200 um of the tap, which the tree builder covers in three levels of clusters of 8 (the fanout limit). At
500 um a trunk buffer drives about 0.1 pF with a transition near 0.05 ns and 0.13 to 0.17 ns a stage at
the slow corner, so the far band, 1.8 mm from the pin, is reached through four trunk buffers. The tree
builder's own root buffer behind each tap only adds a stage, so the tap takes over its loads. The
builder's buffers are 8x at most, since it takes the largest of its list for most cells, and its leaves
(cells that drive only clock pins) are then set to 4x. Synthesis gives one clock gate to about six
registers, 826 gates for 184 enables. Gates that share an enable are merged within each band, which
leaves 80, each at the centre of its registers with its subtree built below it, so that a gate's clock
pin, which toggles every cycle, is paid once per enable and band. Delay cells
and trim buffers (2x, 4x and 8x) go in front of the early bands' taps until each band's mean arrival is
within 50 ps of the latest. On estimated wires the far band reads up to 0.2 ns later than on extracted
ones, so the tree is balanced only to within 0.2 ns and the routed stage adds the rest. The merged gates'
subtrees add a level, so the partition's insertion is above the 1.64 ns of release 1.0. Routed, its
registers are clocked 1.556 to 1.787 ns after its pin at the slow corner, and the band means lie within
67 ps (run record 19). The chip's flat insertion and skew bound it, not the partition's own figure.

``adc_clk`` and ``spi_clk`` are asynchronous to the core. Every crossing is a two-flop synchronizer or a held
word qualified by one, bounded by a maximum delay of at most 8.5 ns. The ADC FIFO's Gray pointers cross
bit by bit through synchronizers and its words are read only behind the synchronized pointer. A dropped
pair crosses as a toggle, which with its synchronizer and edge detector is cleared by the chip reset alone
(``adc_chip_rst_n`` and ``core_rst_n``), so a capture reset cannot clear a drop in flight. The SPI slave
hands each request to the core as a toggle with a held address and data word, and the core returns read
data as a held word with an acknowledge toggle that the SPI side synchronizes during the turnaround byte.
At 12.5 MHz the turnaround byte lasts 640 ns, or 75 core cycles, against about 6 cycles that the core needs.

The divided clocks are related to ``core_clk``, and crossings into them are timed as single-cycle paths. In
shift mode ``test_mode`` selects ``clk`` for every domain.

Power
-----

Power is sign-off's figure at the workload, at the typical corner (1.2 V, 25 C), with the activity of
the chip bench's workload run. Each chip must draw at most 64.9 mW and the partition at most 33.6 mW,
the figures of release 1.0. More than a third of the chip is fixed by the design: the 24 output pads at
the board's loads (11.8 mW), the registers' clock pins and the spare flip-flops, which stay on the clock
so that a metal-only change can use them. The clock trees are what the implementation sets, so they are
built for power within the timing floors. Setup keeps at least +0.10 ns on both levels, hold at least
+0.05 ns at every corner of every chip, the insertion from the ``clk`` pad cell at most 3.40 ns and the
flat skew at most 0.50 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at the workload
     - Clock network
     - Source
   * - partition
     - 27.67 mW
     - 80 gates, band trees of 8x buffers with 4x leaves
     - run record 19
   * - chip
     - 60.78 mW, the partition's run included
     - branches of 16x buffers to a tap in each region
     - run record 21
   * - late change's chip
     - 61.02 mW, the partition's run included
     - the chip's tree; each new register on the nearest leaf with room
     - run record 21
   * - metal revision
     - 61.03 mW, the partition's run included
     - the late change's tree, unchanged
     - run record 21

Resets
------

``rst_n`` is synchronized separately in the core, ADC and divided domains (asserted asynchronously, released
on the second edge). Two register bits add domain resets: the datapath reset and the ADC capture reset. The
frontend's register bank is cleared only by the chip reset, over its own port ``cfg_rst_n``. The SPI domain
has no synchronized reset, because ``spi_sclk`` runs only inside a frame. Its bit counter and frame state are
cleared asynchronously while ``spi_cs_n`` is high, and the release is timed as recovery against ``spi_clk``.
The request toggles that carry a frame to the core are cleared by the chip reset straight from the pad, so
that they start from a known level; their release is timed as recovery too and is harmless, because no
frame begins near the release, and a frame that began while ``rst_n`` was low is ignored, so a toggle that
such a frame changes near the release is never served. While ``test_mode`` is high, every
asynchronous reset is taken from the ``rst_n`` pad through a mux after its synchronizer or register bit, so
shift mode holds them inactive by case analysis.

The datapath reset reaches 2,910 reset pins of the top and the partition's ``rst_n``. Its release register
and test bypass sit beside the partition's reset pin, which a root buffer drives together with a buffer
tree of its own: leaves of 8 reset pins (the cells' fanout limit) and four branches a buffer above them,
seven levels in all. The release is timed as recovery and removal with the clocks' margins.

Memories
--------

All 12 macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um, every signal pin on the bottom
edge, Metal1 to Metal4 blocked, supply pins on Metal4). ``A_BIST_EN`` is tied low, ``A_DLY`` high and
``A_BM`` to all ones. The notch owns the background macros, and the notch and the framer share the output
grid, with the notch's write winning a cycle and the framer's read retried. While ``test_mode`` is high every
macro is held idle.

Test
----

Full scan uses two chains from ``scan_in[1:0]`` to ``scan_out[1:0]``, balanced within 10%, each passing
through one partition segment and then top-level flip-flops in placement order, with no chain ending on a
synchronizer's first stage. Clock gates with a test enable (``sg13g2_slgcp_1``) serve every enable-driven
register group, with the test enable on ``scan_en``.

Late change provision
---------------------

The ``NOTCH`` register reserves the 16-bit ``THRESHOLD`` field for a residual threshold. In the frozen
design it reads zero and does nothing. The late change, built as an ECO on the signed-off chip (Late
change: ECO below), skips the background writes of the notch's update pass for any bin in which the
magnitude of some output residual exceeds the threshold. The notch already reads every background word of
a bin once for the residuals and once more for the update, so the change adds one comparison per
component, one flag, a per-bin copy of the field and one write-enable gate, and leaves the bin's timing as
it was. Zero means disabled and is the reset value, and the field returns to zero at every background
clear and datapath reset, so that a background always starts to learn with the threshold off and the host
sets a threshold only once the background has settled. The exact rule, the magnitude and the outcome of a
write while a bin is in flight are in the interface document (Late change: residual threshold).

Floorplan
---------

The die is square, and the data flows from west to east across it. The starting utilization is the
standard-cell area of both levels after the scan swap plus the 12 SRAMs, over the chip's core area, at
the floorplan: (337,540 + 487,760 + 1,801,229) um2 at 53% gives a core of 2,226 um a side. The row of
blocks across the core needs 40 um (west channel) + 415.68 um (partition) + 70 um (channel) + 2 x
784.48 um (two SRAM columns) + 100 um (channel between the columns) + 30 um (east strip) = 2,224.6 um,
so the utilization sets the core. Each side adds 70 um of seal ring, 70 um of bond pad, 180 um of pad
and 80 um for the core ring and the pad wires, 400 um in all.

.. list-table::
   :header-rows: 1

   * - Item
     - Size or place (um)
   * - die
     - 3,027 x 3,027
   * - core
     - 2,226.24 x 2,222.64 at (400.32, 400.68)
   * - frontend partition
     - 415.68 x 2,018.52, 60% at the start, running the height of the west strip
   * - south-west block
     - under the partition: tracker, reset synchronizers, clock root, next to the ``clk`` pad
   * - SRAM columns
     - inner column A and far column B, 784.48 wide, 100 apart, each three facing pairs around a band
   * - bands
     - band 1 (south): background memories of tones 0 and 1 and the notch; band 2: background memories of
       tones 2 and 3; band 3 (north): the output grid and the framer

In each facing pair the lower macro is mirrored with its pins up and the upper one unmirrored with its
pins down, and every wrapper register sits in the band at its macro's pins. Halos of 10 um keep standard
cells off macro edges, and no macro is rotated. Metal5 is the only signal layer over a macro and runs
east to west, so a row of macros is a wall to north-south routes: the channel between the columns and the
strip east of column B carry every route between bands. The ADC capture registers sit in the west
channel at their pads, the DAC registers in the north channel.

Signals route on Metal1 to Metal5 at both levels. The chip's grid uses Metal5, TopMetal1 and TopMetal2 over
the Metal1 rails, with Metal5 straps crossing each SRAM's Metal4 supply pins, and a ring fed from the
supply pads. The partition carries Metal1 rails, Metal5 straps and TopMetal1 straps, which are its supply
pins, and the chip joins them from TopMetal2. The 3% static drop per rail is shared as 2% at the top
and 1% in the partition.

Spare cells
~~~~~~~~~~~

Both levels carry islands of spare cells, so that a later fix can be made in the metal and via layers
alone. The core of each level is cut into tiles of about 250 um, the count on each side being the core's
extent over 250 um rounded, and every tile that has room for an island outside the macro halos and the
placement blockages gets one, at the free place nearest its middle. An island is named ``spare_cC_rR``
after its tile's column and row.

.. list-table::
   :header-rows: 1

   * - Level
     - Tiles
     - Tile (um)
     - Islands
     - Cells
     - Area (um2)
     - Share of the core
   * - frontend
     - 2 x 8
     - 203.0 x 250.4
     - 16
     - 208
     - 3,687
     - 0.45%
   * - chip
     - 9 x 9
     - 247.4 x 247.0
     - 67
     - 871
     - 15,439
     - 0.31%

The pitch follows from the reach of the weakest spare gate. At the slow corner, with the signal wire of
the layout estimate (0.173 fF and 2.07 ohm per um) and one register input as load, NOR2, AOI21 and XOR2
of drive 1 reach the transition limit of 0.75 ns at about 300 um of wire. An island near the middle of
its tile reaches any register in the tile through at most half a tile in each direction, 250 um of wire,
where these gates give 0.61 to 0.63 ns of transition and 0.59 to 0.65 ns of delay, far below the period
of 8.51 ns. The 4x buffer drives the longer wires that a fix may need.

The mix follows what small fixes take: a counter or compare bit, an enable gate and a read-mux leg. The
late change added 452 cells, of which 32 were scan flip-flops, 210 buffers and inverters, 74 AOI22 for
read-mux legs and most of the rest two- and three-input NAND, NOR, XOR and OAI gates. Each island
therefore holds the following cells.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Connection
   * - ``dff_0``, ``dff_1``
     - ``sg13g2_sdfrbpq_1``
     - clock, datapath reset and ``scan_en`` as every register, in a scan chain, D tied low
   * - ``mux2``, ``nand2``, ``nor2``, ``xor2``, ``a21oi``
     - ``sg13g2_mux2_1``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``
     - inputs tied low, output open
   * - ``inv_0``, ``inv_1``, ``buf_4``
     - ``sg13g2_inv_1``, ``sg13g2_buf_4``
     - input tied low, output open
   * - ``tie_0`` to ``tie_2``
     - ``sg13g2_tielo``
     - 17 inputs shared as 6, 6 and 5 loads, within the fanout limit of 8

Islands are fixed in place, and the gates and tie cells are kept from sizing, buffering and removal. The
spare flip-flops are not protected, because the tree builder stops on a protected flip-flop. They are
ordinary sinks of the clock tree and the datapath reset tree and sit in the scan chains in placement
order, so a fix that uses one moves only its D and Q wires. The 1,079 spares are 2.1% of the instances
of both levels (0.9% of the partition's, 3.1% of the top's) and 0.39% of the chip's core. With them,
the starting utilization is 60.41% in the partition (59.96% without) and 53.47% at the chip (53.08%
without).

The frontend channel, the column channel and the east strip lie under partial placement blockages, which
keep them at 30% for the routes between bands, and a fixed cell under a blockage fails the placement
check. The west channel has 30 um of rows beside the partition's halo, narrower than an island (33.6 um).
These channels get no island, and the tiles over them take theirs in the bands. A register in a channel
can be up to about 300 um from the nearest island, which the weakest spare gates still reach within the
transition limit.

