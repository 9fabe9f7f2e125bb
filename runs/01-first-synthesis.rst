First synthesis and the number of tones
=======================================

Synthesis of both levels at the slow corner (1.08 V, 125 C) with the flow constraints, registers kept by
name and polarity, and test-enabled clock gates inferred on enable groups. The chip level reads the
frontend as a hardened block. Run at commit 3fb8672, with ``NUM_TONES`` = 4 from the package and with
copies of the RTL in which only the package's ``NUM_TONES`` was changed to 3 and 2.

.. list-table::
   :header-rows: 1

   * - ``NUM_TONES``
     - Frontend cells
     - Chip-level cells
     - Total cells
     - SRAMs
     - Cells against 31,000
     - SRAMs against 12
   * - 4
     - 18,357
     - 15,234
     - 33,591
     - 12
     - +8.4%
     - 0
   * - 3
     - 16,778
     - 15,017
     - 31,795
     - 9
     - +2.6%
     - -25%
   * - 2
     - 15,276
     - 13,252
     - 28,528
     - 6
     - -8.0%
     - -50%

``NUM_TONES`` stays at 4. It is the only value that gives the 12 memories of the plan, and its cell
count is 8.4% over the estimate, while three tones would lose a quarter of the memories for a 6%
closer cell count. Both levels stay within their limits (34,000 and 28,000 cells, with 1.5 times that
allowed at synthesis).

At four tones the frontend has 5,400 flip-flops and 826 clock gates (409,318 um2 of cells) and the chip
level 3,590 flip-flops and 102 clock gates (284,751 um2). Most of the frontend's flip-flops are the CIC
state that the arithmetic requires: 16 streams of three 42-bit integrators, two comb delays and a comb
input word. At the chip level 94 enable groups keep their multiplexer, because synthesis finds their
enables late or untimed (mostly in the resampler and the notch). The layout estimate of synthesis meets
8.51 ns with 0.09 ns (frontend) and 0.11 ns (chip) to spare, with the latest chip path inside the
resampler's interpolation multiplier.

Not checked by this run: timing after placement, which the placement runs give.
