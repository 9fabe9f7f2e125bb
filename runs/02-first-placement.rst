First placement of both levels
==============================

Both levels were taken from the first synthesized netlists through floorplan, scan swap, placement with
scan stitching, clock tree and global route, with the flow constraints (test controls free) and four
threads. The chip placed the frontend's abstract, written from its clock-tree database.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - frontend
     - place
     - +0.73
     - 0
     - +0.009
   * - frontend
     - cts
     - +0.56
     - 0
     - +0.051
   * - frontend
     - global route
     - +0.75
     - 0
     - +0.063
   * - chip
     - place
     - +0.68
     - 0
     - -0.62 (ideal clocks, before repair)
   * - chip
     - cts
     - +0.04
     - 0
     - +0.100
   * - chip
     - global route
     - +0.27
     - 0
     - -0.155

Placed timing meets the aim of a WNS no worse than -0.43 ns at both levels with room. The worst placed
paths were ``slot_stage[3]`` to ``u_nco_bank.phase[127]`` in the frontend (+0.73 ns) and ``test_mode`` to a
frontend pin at the chip (+0.68 ns, a flow-mode path that sign-off's case analysis removes).

The scan swap added about 19% of cell area, so the floorplan counts utilization after it. With the
plan's 53% the chip core would be 2,225.9 um wide, but the row across the core (west channel 60 um,
frontend 504 um, channel 40 um, two SRAM columns of 784.48 um with 100 um between them, east strip
40 um) needs 2,313 um, so the core was set at 2,312.16 x 2,309.58 um and the start utilization fell to
49.2%. The die is 3,113 um square: 70 um seal ring, 70 um bond pad, 180 um pad and 80 um for the core
ring on each side. The channel between the SRAM columns was widened to 100 um after a first run with a
narrow one left 7,167 gcell edges over the adjusted capacity; about 420 nets cross the lower SRAM row.

The chip's clock tree reaches its registers 3.25 ns after the pad, under the 3.5 ns cap, but the
top-level registers spread over 0.68 ns against 0.6 ns, and flat skew over both levels was not measured.
Two chains of 4,495 flip-flops each were stitched, each through one frontend segment of 2,700.

Open after this run: the 53% start utilization, clock skew, global-route overflow in the vertical
channels, detailed routing, and the notch, which the placer put in band 2 because holding it in band 1
missed setup by 1.6 ns on its writes to the output grid.
