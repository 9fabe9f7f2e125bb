Spare cells and the partition's clock tree
==========================================

Release 1.1 is a base-layer revision of release 1.0 with two changes: islands of spare cells in both
levels, and a partition clock tree built from the floorplan like the top's. The RTL, the constraints,
the locked limits, the outline, the pads, the macro places and the pin places are those of 1.0, and the
late change was made again by the same ECO stage on the new base.

Both levels were built from RTL to filled and sealed GDS with ``make flow``, the ECO with ``make
eco-layout eco-gds``, and then each configuration ran once with ``signoff run signoff/NAME.toml
--record`` (frontend at 8 jobs, chip and ECO at 12), followed by ``make own-checks`` and ``make
eco-own-checks``. The scripts are those of commit ``6d6ddd8``; the run wrote the record
(``runs/signoff.csv``), which the release run compares against.

::

    SIGNOFF PASS frontend: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
    SIGNOFF PASS chip: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS eco: 31 passed; not applicable: rebuilt, faults, record
    0 of 7 own checks failed        (frozen chip)
    0 of 7 own checks failed        (ECO's chip)

The record check is not applicable in a run that writes the record. The own checks first failed 3 of 7
on the frozen chip (flat timing, clock tree, encoder latency), each with ``FAIL parasitics: 537 top and
128 partition drivers unannotated (at most 51)``. The 664 drivers were the outputs of the spare gates,
which drive no net. The flat reading now counts such pins apart (commit ``1f7f705``), and it still fails
with 300 of the partition's nets taken out of its SPEF (77 top and 224 partition drivers). The own checks
of both chips were then run again and passed, on the same layouts and sign-off runs.

Spare cells
-----------

After global placement the place stage cuts each level's core into tiles of about 250 um and puts an
island into every tile that has room for one, at the free place nearest the tile's middle
(specification, Floorplan: Spare cells). An island is two scan flip-flops, a 2:1 mux, NAND2, NOR2,
XOR2, AOI21, two inverters, a 4x buffer and three tie-low cells for their 17 inputs. The gates' outputs
are open, and gates and ties are kept from repair. The flip-flops are sinks of the clock tree, the
datapath reset tree and the scan enable, and the chains take them in placement order.

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Cells
     - Area (um2)
     - Share of instances
     - Starting utilization without / with
     - Power at the workload
   * - frontend
     - 16 (2 x 8 tiles)
     - 208
     - 3,687
     - 0.88% of 23,596
     - 59.96% / 60.41%
     - 0.174 mW
   * - chip
     - 67 (of 9 x 9 tiles)
     - 871
     - 15,439
     - 3.12% of 27,961
     - 53.08% / 53.47%
     - 0.681 mW

The starting utilization counts as the floorplan does: the standard cells of both levels after the scan
swap, the SRAMs and, with them, the spares of both levels, over the chip's core (the frontend's over
its own core). The utilization check is unchanged and reads the final layout.

Two first placements failed the floorplan check, which recomputes the tiles from the DEF. With the
islands merely placed, legalization pushed six cells out of their tiles, up to 200 um for the islands
in the column channel, and setup repair gave five spare flip-flops 2x drive, which broke the mix. Fixed
in place, the islands in the three channels under partial placement blockages failed the placement
check (DPL-0033, 117 fixed cells under a blockage). Islands now avoid every placement blockage, and
the tiles over those channels take their islands in the bands. The west channel's rows (30 um) are narrower
than an island. The floorplan check holds all 83 islands and is seen failing on nine bad DEFs (``make
test-check-floorplan``).

The ECO's first run on the new base removed all 134 spare flip-flops of the chip: the netlist comparison
that makes the patch found them in the routed netlist and not in the patched synthesis, and took them
for removed registers (3.15% changed). The comparison now leaves out ``spare_c*`` as it leaves out the
scan outputs. The ECO stage, the RTL patches and the [frozen] table are unchanged.

Partition clock tree
--------------------

Release 1.0's partition had one tree-builder call from the clock pin at the strip's south end, 1.640 to
1.781 ns at the slow corner. Release 1.1 puts a root buffer at the pin, a trunk of 16x buffers every
500 um along the middle of the strip, a tap at the middle of each of five bands' loads on the trunk net
nearest below it, and the tree builder under the taps; delay goes in front of the early taps until the
band means agree (specification, Clocks). The first builds showed three faults, each found in the logs
and fixed before the next:

- The tree builder put a root buffer of its own behind each tap, a 16x buffer driving one 16x buffer.
  With the tap taking over its loads, band 5 came 0.11 ns earlier (1.716 to 1.587 ns, estimated).
- A cell in front of one tap takes load off the shared trunk net, so the far bands grew earlier by about
  10 ps a cell, and the bands chased each other up by a trim cell's delay (0.10 ns, twice the
  tolerance) until 60 cells had gone in at 2.6 ns. The balancing now aims at the band latest at the
  start, measures after every cell and tries 2x, 4x and 8x trims, keeping the one that lands nearest.
- The placement estimate put band 5 0.2 ns later than the extracted wires did, so the early bands were
  padded to a target that routing removed, and the routed insertion rose to 1.656 ns with 75 ps between
  the band means. The tree stage now balances to 0.2 ns short of the latest band, and the routed stage
  adds the rest on extracted wires.

A tighter skew bound for the tree builder (0.08 ns instead of 0.15 ns) cut the spread inside the bands
by 28 ps, but the builder then sized 862 of its buffers at 16x against 612 and the partition's clock
took 17.4 mW against 15.7 mW (flow estimate at the slow corner), so the bound stayed at 0.15 ns.

.. list-table::
   :header-rows: 1

   * - Figure, frontend, slow corner unless named
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
     - Target
   * - Insertion from the clock pin, earliest to latest register
     - 1.640 to 1.781 ns
     - 1.315 to 1.482 ns
     - below 1.64 ns
   * - Band means (routed)
     - one tree, no bands
     - 1.390 to 1.426 ns (36 ps)
     - within 50 ps
   * - Skew inside the partition, slow / fast
     - 0.141 / 0.049 ns
     - 0.167 / 0.074 ns
     -
   * - Sign-off hold, worst of both modes and all corners
     - +0.038 ns
     - +0.106 ns
     - not below +0.038 ns
   * - Sign-off setup
     - +0.735 ns
     - +0.522 ns
     - >= 0
   * - Clock cells (tree builder's, trunk, taps, balancing)
     - 1,644
     - 1,601 (17 of them trunk, taps and balancing)
     -
   * - Clock buffer power at the workload
     - 8.48 mW
     - 10.60 mW
     -
   * - Power at the workload, whole partition
     - 33.6 mW
     - 36.0 mW
     -

The insertion and band figures are the flow's routed clock report (``build/frontend/final.clock.rpt``
and ``final.log``); the power is sign-off's per-instance table at the workload. The tree costs 2.1 mW:
the trunk and taps hold few cells, but the trees below the five taps use more 16x buffers than the one
tree of release 1.0 did. The partition's timing views carry the new arrivals to the top (1.315 to 1.482
ns slow, 0.523 to 0.597 ns fast).

Worst hold paths of the frontend
--------------------------------

In release 1.0 the worst hold path was ``cfg_wdata[16]`` into ``u_registers.frequency_word[16]`` at the
fast corner, +0.038 ns. The input budget counts from the reference pin at the mean arrival
(``u_excitation.u_multiplier.low_product[9]``, 0.700 ns early), with 0 ns of minimum delay outside.
The capturing register sits behind ``clockgate$_63`` at the end of a long branch of the single tree and
was clocked at 0.786 ns late, 86 ps after the reference, while the data took 72 ps through the port
buffer. The budget is the same for every port register, so the tree set the margin. Read in the same
way on the new layout (OpenROAD with sign-off's netlist, parasitics and SDC at the fast corner), that
path has +0.157 ns, and the worst port path is ``cfg_wdata[10]`` into ``u_registers.reference[42]``
at +0.114 ns: its register is clocked 66 ps after the reference, and its data takes 120 ps. The worst
hold paths of release 1.1 are no longer port paths but register to register inside the CIC, for example
``u_cic.comb1_delay[497]`` to ``u_cic.comb1_delay[455]`` at +0.109 ns (func) and a scan shift path at
+0.106 ns (shift), both at the fast corner. No constraint was changed.

The chip
--------

The top's balancing read the partition's new arrivals from its timing views. Its tree stage aims at the
region latest at the start on estimated wires (band 3 over column B), and on the extracted wires the
partition's branch came out latest (4.124 ns from the port in the flow's report), so the routed stage
padded the other regions to it, as in release 1.0. The top's regions end 4.111 to 4.164 ns from the
port, 0.07 ns later than in release 1.0, and the partition's faster tree gave no gain at the top because
the partition's branch is padded at the top to the other regions' arrival. The same gap between
estimate and extraction that the partition's tree now allows for (0.2 ns) is left as it is at the top.

.. list-table::
   :header-rows: 1

   * - Figure, chip, slow corner
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
     - Limit
   * - Clock insertion from the ``clk`` pad cell's pad pin (own check)
     - 3.233 ns
     - 3.312 ns
     - 3.5 ns
   * - Clock insertion from the package pin (``clock_insertion_from_port_ns``)
     - 3.385 ns
     - 3.464 ns
     -
   * - Flat skew over all ``core_clk`` sinks, slow / fast
     - 0.300 / 0.161 ns
     - 0.323 / 0.202 ns
     - 0.6 ns
   * - Sign-off setup / hold
     - +0.234 / +0.115 ns
     - +0.382 / +0.095 ns
     - >= 0
   * - Flat setup / hold over both levels, both modes
     - +0.234 / +0.096 ns
     - +0.382 / +0.095 ns
     - >= 0
   * - Clock cells of the top
     - 1,095
     - 1,264
     -
   * - Power at the workload, chip (frontend)
     - 64.9 (33.6) mW
     - 69.1 (36.0) mW
     -
   * - Scan chains
     - 4,511 and 4,510
     - 4,594 and 4,593, flush passes
     - within 10%
   * - Utilization at the start / final
     - 53.1% / 56.8%
     - 53.1% / 57.4% (53.47% at the start with the spares)
     -
   * - Static drop, chip / frontend
     - 0.51% / 0.45%
     - 0.53% / 0.59%
     - 2% / 1%
   * - Electromigration, chip / frontend, of the limit
     - 43.9% / 52.7%
     - 47.2% / 55.0%
     - 100%
   * - Encoder edge to angle
     - 35.9 ns
     - 36.0 ns
     - 51.06 ns

The pad pin is reached 0.152 ns after the package pin: the board's driver, as the constraints give it,
charging the pad. The pad cell itself takes 0.16 ns more to its core-side output. Of the 4.2 mW that the
chip's power rose, the partition's clock buffers take 2.1 mW, the top's 1.2 mW and the spare cells 0.9 mW
(0.17 mW in the partition, 0.68 mW at the top), nearly all of it the spare flip-flops' clock pins.

The late change on the new base
-------------------------------

The ECO stage, its patches and its [frozen] table are those of release 1.0. Its patch removes no
register and takes no spare: the spare list of the ECO's chip equals the frozen chip's, 871 cells
compared, none differs, and every spare is free (``scripts/spare_list.py --same-as``; ``make handoff``
makes the same comparison).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
     - Limit
   * - Cells added / removed / resized / moved (sign-off's count)
     - 452 / 144 / 0 / 0
     - 581 / 132 / 0 / 0
     - 0 resized, 0 moved
   * - Share of release 1.0's 27,283 instances (sign-off goal)
     - 2.18%
     - 2.61%
     - 3%
   * - Share of the new base's 27,961 instances (ECO stage's count)
     -
     - 2.55% (581 added, 133 removed)
     - 3%
   * - Sign-off setup / hold
     - +0.127 / +0.117 ns
     - +0.004 / +0.095 ns
     - >= 0
   * - Flat setup / hold
     - +0.127 / +0.096 ns
     - +0.004 / +0.095 ns
     - >= 0
   * - Clock insertion from the pad pin / package pin, skew
     - 3.239 / 3.391, 0.307 ns
     - 3.325 / 3.477, 0.335 ns
     - 3.5, 0.6 ns
   * - Nets rerouted, as sign-off counts them
     - 1,059
     - 1,177
     -
   * - Scan chains
     - 4,528 and 4,526
     - 4,611 and 4,609, flush passes
     -

The ECO stage counts one removed cell more than sign-off does. The ECO's setup margin is 4 ps, on the
late change's own logic: ``u_core.u_notch.output_shift_bin[3]`` through the threshold compare (cells
``eco_24428`` to ``eco_24503``) into ``u_core.u_notch.exceeded``, which arrives at 10.831 ns against a
required 10.835 ns. The last cell, an ``sg13g2_o21ai_1`` driving 36 fF, gives a 0.57 ns transition.
In release 1.0 the same logic had 0.127 ns in hand. The stage's repair, which sees this path with the
placement estimate, left it as it stands.

Base unchanged
--------------

``make base-compare BASE_BUILD=...`` compared the final DEFs of run 13's build with this build's.
Every fixed component (562 at the chip: pads, I/O fillers, corner and bond pads, the SRAMs, the
partition and the 29 fixed pad registers) has the same master, place and orientation, every pin of both
levels is the same, and so is the die. The spare cells, fixed in 1.1, are set apart and checked by the
spare list::

    frontend: die area: 2 points compared, same
              spare cells: 208 fixed in the newer only, set apart for the spare list
              fixed components: none in either, as expected
              pins: 165 in the older, 165 in the newer, same
    chip:     die area: 2 points compared, same
              spare cells: 871 fixed in the newer only, set apart for the spare list
              fixed components: 562 in the older, 562 in the newer, same
              pins: 56 in the older, 56 in the newer, same
    eco/chip: the same as the chip

``git diff --stat 6395721`` lists no change under ``rtl/``, ``constraints/``, ``signoff/*.limits.toml``,
``eco/``, ``model/``, ``tb/`` and ``designs/``. In ``signoff/`` only the comment of the ECO's share goal in
``eco.toml`` changed, which now names release 1.0's count as the base.

Review findings
---------------

The release 1.1 findings of the design review (P1 to P3 high, P4 medium) were checked on this run:

- P1, tie fanout: every tie net of both levels holds at most 8 loads (floorplan check, most 6 on a spare
  tie net), and sign-off's electrical check found 0 pins over the fanout limit in both modes at all three
  corners, at both levels.
- P2, spare flip-flops clocked: sign-off's constraint check reports ``0 register clock pins have no
  clock`` in func and in shift at both levels, with all 166 spare flip-flops in place.
- P3, tree built with the spares in place: both trees were built by the flow with the spare flip-flops
  among the sinks. The partition's clock reaches 5,432 registers (5,400 and its 32 spares) and the own
  clock check counts 3,409 top sinks (3,275 and 134 spares).
- P4, the ECO takes no spare: the ECO chip's spare list equals the frozen chip's, 871 cells.

Hand-off
--------

``make handoff`` on the same build completed in 276 s. Each folder has its ``spares.csv`` (208, 871 and
871 cells, all free), and the ECO's list equals the frozen chip's: ``eco/chip: same as
build/handoff/frozen/chip/spares.csv: 871 spare cells compared, none differs``. Every hand-off SDC read
alone matched sign-off's port slacks within 0.5 ps. The partition's mean clock arrival is now 0.610,
0.891 and 1.391 ns at the fast, typ and slow corners (release 1.0: 0.737, 1.076 and 1.690 ns), and the
integration notes give these figures.

Not checked
-----------

- The hold paths were read at the fast corner only; the slow corner's worst is +0.342 ns.
- The partition's figures for insertion and band means come from the flow's routed clock report, not
  from sign-off. The own clock check measures the partition's registers flat, in the chip: 3.142 to 3.322
  ns from the package pin at the slow corner.
- The kit's stricter antenna deck was not run on the new GDS.
- Nine mutants survive, as in release 1.0 (five on the chip, two on the frontend, two in the ECO).
