Outline at the starting utilization
===================================

The starting utilization is the standard-cell area of both levels after the scan swap, plus the 12
SRAMs, over the chip's core area, all at the floorplan. The requirement asks for 53%. The first
floorplan reached 49.2%, because the core was widened until the partition, four channels and the two
SRAM columns fit side by side. Width is what binds: the partition runs the height of the west strip,
and every micron of its width or of a channel adds to the core's side.

Cause and fix
-------------

The first outline kept a partition of 504 um at 57% beside channels of 60, 40, 100 and 40 um, which
summed to a core of 2,313 um against the 2,226 um that 53% allows. The second attempt makes the
partition taller (2,020 um, with a south-west block of 136 um and a north channel of 70 um instead of
150) and starts it at 60%, which leaves it 416 um wide. Its own global route stayed clean at 60%, and
it ends at 67% after routing.

The first try of the new outline overflowed for real (15 to 48 gcell edges with more wires than
tracks) at the partition's south-east corner. Its east pins were spread over 520 um, most of them
facing SRAM rows, and its sample words entered at the bottom edge from the ADC FIFO, which the placer
keeps in the west channel. The east pins now face band 2 (y 830 to 1,120 um of the partition) and the
sample words enter on the west side, which took the real overflow to zero.

About 410 nets cross the row of SRAMs between bands 1 and 2: the read words of the band-1 background
SRAMs after their first multiplexer stage, and the write words and addresses towards them. They can
only cross in the channels, so the channels were sized to that traffic within the same total width
(west 40, partition 70, columns 100, east 30 um). The core grid joined the Metal1 rails to the
TopMetal1 straps with full via stacks, which closed Metal2 to Metal4 over each strap's width in every
row; those stacks now have two via columns. Metal2 keeps 55% in reserve for global routing at the
chip, not 65%: detailed routing closed the first outline with zero violations in 35 s while 1,855
edges stood over the adjusted capacity, so that reserve was larger than the router needs.

Results
-------

Global route after the repair of the route stage, slow corner, estimated parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline
     - Second outline
   * - Partition die
     - 504.00 x 1,746.36 um at 57%
     - 415.68 x 2,018.52 um at 60%
   * - Chip core
     - 2,312.16 x 2,309.58 um
     - 2,226.24 x 2,222.64 um at (400.32, 400.68)
   * - Chip die
     - 3,113 um square
     - 3,027 um square
   * - Starting utilization
     - 49.2%
     - 53.1%
   * - Edges over adjusted capacity
     - 2,062 (by 4,545 tracks)
     - 15 (by 16 tracks)
   * - Edges over free tracks
     - 0
     - 0
   * - Detailed-route violations
     - 0 (trial)
     - 0

Areas at the floorplan: top-level cells 337,540 um2, partition cells 487,760 um2, SRAMs
1,801,229 um2. The die adds 400 um on each side of the core: seal ring 70, bond pad 70, pad 180, and
80 for the core ring and the pad wires. The top-level cell area follows the RTL, so the derived die
moved between 3,026 and 3,027 um while the RTL changed during this work.

The steps between the two, each judged at global route (edges over adjusted capacity / over free
tracks): channels 60, 40, 100, 40 with the north channel at 70, 1,865 / 15; east pins facing band 2,
1,879 / 48; sample words on the west side, 1,185 / 0; west 40 and partition channel 60, 1,225 / 0;
two via columns under the straps, 642 / 0; columns 100 and east 30, 549 / 0; Metal2 reserve 55%,
19 / 0.

The second outline is kept: it meets the starting utilization, the channels follow the measured
traffic, and the global route has no real overflow.

Not checked
-----------

The remaining edges over the adjusted capacity, one track each, lie at the pins of the band-2 SRAM
in column B, where routes from the column channel spread into the band; their count moves between
11 and 800 with the clock tree's buffers from run to run, always with free tracks, and the detailed
route has been clean every time. The outline was judged with the flow's constraints, not sign-off's.
