# Nouadhibou-ECD

Nouadhibou-ECD is the signal processor of a rotating-probe eddy-current instrument for bolt-hole and
tube-bore inspection, as one chip in IHP SG13G2. It drives the probe through a 14-bit excitation DAC
with four tones, demodulates two coil channels from an interleaved 14-bit ADC at every tone, places
the 16 I/Q streams on a 512-bin grid of spin angle from a quadrature encoder, removes the background
that repeats from one revolution to the next, and streams the residuals out on a 4-bit port. The core
clock is 117.5 MHz. The chip has two levels, the top level `chip` and the hardened partition
`frontend` (excitation and demodulation), 12 SRAMs of 512 x 64 bits and 72 pads in the 18-a-side
order of the QFN it replaces. After sign-off, a late change (a residual threshold that keeps defects
out of the learned background) was built as an ECO on the signed-off chip. Release 1.1 is a base-layer
revision: both levels carry islands of spare cells for later fixes in metal alone, and the partition's
clock tree is built from the floorplan like the top's. Release 1.2 adds a threshold alarm (`STATUS[7]`
`THRESHOLD_HIT`, `IRQ_ENABLE[7]`) to the late change's chip as a metal-only revision, built from 20 of
those spare cells, with only Metal1 to Metal4 and Via1 to Via3 changed. Release 1.3 recovers the power that
release 1.1 added, by implementation alone: the partition's clock gates are merged by enable within each
band and its tree is built from smaller buffers, and the top balances its regions short of the latest.
Release 1.4 mends the ADC capture reset, which could clear a dropped pair's `FIFO_OVERFLOW` while it
crossed into the core, and times the SPI inputs from the falling edge of `spi_sclk`, on which a mode-0 host launches them.
The chip, the late change and the revision were laid out again for it. Release 1.5 sets the gap between
the supply ring's two TopMetal2 lines to the 5 um that the kit's recommended rule TM2.bR asks beside a
line wider than 5 um; its cells, clock tree and routes are those of release 1.4, and only TopMetal1,
TopVia2 and TopMetal2 differ.

<img src="doc/images/metal_layout.png" width="400" alt="routed layout of the metal revision of the chip">

The picture is the routed chip of the metal revision of release 1.5 (`make metal-picture`,
`build/metal/chip/final.png`), from the release run of run record 23 at commit `d7cfffb`. At this scale it
looks as the late change's chip does.

**Release 1.5, signed off**, at commit `d7cfffb`. One `make signoff` with `--release` from an empty
build in a fresh clone at that commit gave SIGNOFF PASS for the `frontend` (29 checks), the `chip` (31),
the late change's `eco` (32) and its metal revision `metal` (33), comparing the recorded figures with the
record of release 1.4's closure runs (run record 21), which they equal; every own check passed on the
three chips, the new check of TM2.bR among them, and `make handoff` wrote and checked all four folders,
the revision's mask comparison included (run record 23). The core ring's lines are 10 um wide; on
TopMetal2, its south and north sides, they stand 5 um apart, and on TopMetal1, its west and east sides,
3 um, since TopMetal1 has no such rule and a wider gap there would move the rails' via stacks under the
ring. Each chip's DEF equals release 1.4's outside its supply nets, and its GDS differs from release
1.4's in TopMetal1, TopVia2 and TopMetal2 alone. The partition's layout hashes as in release 1.3.

**Release 1.4**, signed off at commit `9745312`. One `make signoff` with `--release` in a fresh clone
at that commit gave SIGNOFF PASS for the `frontend` (29 checks), the `chip` (31), the late change's
`eco` (32) and its metal revision `metal` (33), comparing the recorded figures with the record of the
closure runs (run record 21) and holding the locked bench, model and design descriptions; every own
check passed on the three chips, and `make handoff` wrote and checked all four folders, the revision's
mask comparison included (run record 22). The clone's layouts were built from an empty build folder
at commit `0bd2746`, whose layout inputs are those of `9745312`. The RTL of the chip level changed
(`ecd_adc_capture`, `ecd_clock_reset`, `ecd_core`), so the chip was synthesized and laid out again, the
late change made again by its stage and the alarm again in metal alone, with the stages' fixes of run
record 21: the flow's SDC gives the encoder inputs sign-off's slew, the late change's first repair
leaves out of hold the ends that miss it on frozen paths alone, and the revision's plan places its
spares by search within reach. The partition's layout hashes as in release 1.3. The revision uses 20
spares and no new cell, and only Metal1 to Metal4 and Via1 to Via3 differ from the late change's chip.

**Release 1.3**, signed off at commit `6d0ff92`. One `make signoff` with `--release` from an empty
build in a fresh clone at that commit gave SIGNOFF PASS for the `frontend` (29 checks), the `chip` (31),
the late change's `eco` (32) and its metal revision `metal` (33), comparing the recorded figures with the
record of the closure runs (run record 19) and holding the locked bench, model and design descriptions;
every own check passed on the three chips, and `make handoff` wrote and checked all four folders, the
revision's mask comparison included (run record 20). The workload power fell from 35.99 to 27.67 mW on
the partition and from 69.08, 69.34 and 69.34 mW to 60.92, 61.14 and 61.14 mW on the chip, the late
change's chip and the revision, against targets of 33.6 and 64.9 mW and an aim of 62 mW for the part that
ships. The RTL, constraints, outline, pads, macro and pin places, spare islands and the bench are as
released in 1.2. The late change was made again by its stage with one fix to its choice of clock leaves
(run record 19, The late change's stage), and the alarm again in metal alone from a net plan found by
query on the new late-change chip: 19 spares, 46 nets, only Metal1 to Metal4 and Via1 to Via3 changed.

**Release 1.2**, signed off at commit `1ad75a9`. One `make signoff` with `--release` from an empty
build in a fresh clone at that commit gave SIGNOFF PASS for the `frontend` (28 checks), the `chip` (31),
the late change's `eco` (32) and its metal revision `metal` (33), comparing the recorded figures with
the record of the closure runs (run records 14 and 16); every own check passed on the frozen chip, the
late change's chip and the revision's chip, and `make handoff` wrote and checked all four folders, the
revision's mask comparison included (run record 17). The frontend's, the chip's and the late change's
DEFs hash as in release 1.1. The revision uses 20 spare cells and no new cell, and only Metal1 to Metal4
and Via1 to Via3 differ from the late change's chip.

**Release 1.1**, signed off at commit `136454c`. One `make signoff` with `--release` from an empty
build at that commit gave SIGNOFF PASS for the `frontend`, the `chip` and the late change's `eco`
configuration, comparing every figure with the record that the closure run wrote (run record 14), every
own check passed on the frozen chip and on the ECO's chip, and `make handoff` wrote and checked the
hand-off of both (run record 15). Against release 1.0 the die, pads, macros, pins, RTL, constraints and
limits are unchanged.

**Release 1.0**, signed off at commit `6395721` in the same way, is run record 13; it had no spare cells
and one default clock tree in the partition.

`signoff/pending` is empty.

## Targets and results

Every figure comes from the release run of release 1.5 at commit `d7cfffb` (run record 23). Its
layouts' cells and routes are those of the closure runs of release 1.4 (run record 21), and every figure
equals release 1.4's (run record 22) but the TopMetal2 spacing; release 1.3's figure (run record 20)
follows in parentheses where it differs. The partition's insertion and band means come from the
flow's routed clock report (run records 17 and 19).

| Target | Limit | Frozen design | ECO | Metal revision | Source |
|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | frontend PASS (29 checks); chip PASS (31 checks) | eco PASS (32 checks) | metal PASS (33 checks) | `signoff --release` |
| Power at the workload | 33.6 mW frontend, 64.9 mW each chip; aim 62 mW on the revision | frontend 27.67 mW; chip 60.78 mW (60.92) | 61.02 mW (61.14) | 61.03 mW (61.14) | sign-off power |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0; +0.10 ns floor on the frozen design, +0.004 ns on the ECO, +0.05 ns on the revision's threshold compare | frontend +0.807 ns; chip +0.341 ns (+0.778) | +0.218 ns (+0.514) | +0.227 ns (+0.500) | sign-off slack |
| Hold, every corner | slack >= 0; +0.05 ns floor | frontend +0.100 ns; chip +0.102 ns (+0.083) | +0.103 ns (+0.083) | +0.103 ns (+0.083) | sign-off slack |
| SPI inputs from the falling edge of `spi_sclk` | 35 ns after the host's launch edge | worst +2.332 ns slow (`spi_cs_n` recovery); `spi_mosi` setup +3.984 ns | the same constraints, met | the same constraints, met | sign-off slack |
| Capture reset after a registered drop | `FIFO_OVERFLOW` kept | reset in each of the 3 clk cycles after the drop: one pulse each | the same RTL | the same RTL | ADC capture unit bench |
| Flat timing over both levels, both modes | slack >= 0 | setup +0.341 ns, hold +0.100 ns | setup +0.218 ns, hold +0.100 ns | setup +0.227 ns, hold +0.100 ns | `make check-flat-timing` |
| Clock insertion from the `clk` pad cell's pad pin | <= 3.5 ns; 3.40 ns floor | 3.110 ns slow (3.219), 1.418 ns fast (1.448) | 3.117 ns slow (3.220), 1.421 ns fast (1.448) | 3.117 ns slow (3.220), 1.421 ns fast (1.448) | `make check-clock-tree` |
| Clock insertion from the package pin `clk` | | 3.262 ns slow (3.371), 1.480 ns fast (1.510) | 3.269 ns slow (3.372), 1.484 ns fast (1.511) | 3.269 ns slow (3.372), 1.484 ns fast (1.511) | `make check-clock-tree` (`clock_insertion_from_port_ns`) |
| Clock skew over all `core_clk` sinks, flat | <= 0.6 ns; 0.50 ns floor | 0.452 ns slow (0.492), 0.286 ns fast (0.284) | 0.459 ns slow (0.493), 0.290 ns fast (0.285) | 0.459 ns slow (0.493), 0.290 ns fast (0.285) | `make check-clock-tree` |
| Partition's own insertion, slow corner | below 1.64 ns (aim of release 1.1) | 1.556 to 1.787 ns: missed | frontend unchanged | frontend unchanged | flow's routed clock report |
| Partition's band means | within 0.05 ns (aim of release 1.1) | 67 ps apart: missed | frontend unchanged | frontend unchanged | flow's routed clock report, run record 19 |
| Spare cells | about 250 um pitch, under 0.5% of the core | 83 islands, 1,079 cells, 0.39% of the chip's core, all free | the same 871 at the top, all free | 20 of the top's 871 used (19), the rest free | floorplan check, `spares.csv` |
| Encoder edge to angle | <= 6 cycles (51.06 ns) | 4 cycles in RTL; 36.0 ns with the pad | 36.0 ns with the pad (36.2) | 36.0 ns with the pad (36.2) | tracker unit bench, `make check-encoder-latency` |
| Core cycles per ADC sample pair | <= 6 | 6 | 6 | 6 | chip bench, workload run |
| Spin rate tracked | >= 3,000 rpm | 3,100 rpm | 3,100 rpm | 3,100 rpm | chip bench, workload run |
| Die | 3,027 um square | 9,162,729 um2 | 9,162,729 um2 | 9,162,729 um2 | sign-off goal |
| Starting utilization | 53% | 53.1%; 56.6% after the tree and repair (56.5%) | unchanged outline, 56.7% after the tree and repair (56.6%) | unchanged outline, 56.7% after the tree and repair (56.6%) | `make check-utilization` |
| Static IR drop | 2% chip, 1% frontend | chip 0.45% (0.54), frontend 0.43% | chip 0.45% (0.54) | chip 0.45% (0.54) | sign-off ir |
| DC electromigration | technology limits | worst 38.8% (47.1) of the limit on the chip, 45.4% on the frontend | worst 38.8% (47.1) on the chip | worst 38.8% (47.1) on the chip | `make check-em` |
| Standard cells (estimate 31,000) | 1.5 x limits | 33,650 at synthesis (18,357 frontend, 15,293 chip; 15,250) | 15,605 chip (patched synthesis; 15,598) | 15,541 chip (revised synthesis; 15,553); layout cells unchanged | sign-off size |
| SRAMs | 12 | 12 | 12 | 12 | |
| DRC and LVS | clean, no waiver | frontend and chip clean | clean | clean | sign-off drc, lvs |
| TopMetal2 beside a line wider than 5 um over more than 50 um (the kit's recommended TM2.bR) | 5 um | chip: 0 markers (release 1.4: 2) | 0 markers (release 1.4: 2) | 0 markers (release 1.4: 2) | `make check-wide-metal-spacing` |
| Scan | 2 chains, within 10% | 4,595 and 4,594 flip-flops (4,594 and 4,593), flush passes | 4,612 and 4,610 (4,611 and 4,609); flush passes | 4,612 and 4,610, with two spare flip-flops in use; flush passes | `make check-scan-shift` |
| Outputs known after reset, four states | none unknown | 0 on RTL and netlists | 0 on the patched RTL and netlist | 0 on the revised RTL and netlist | `make check-four-state` |
| Coverage | 90% lines and branches | chip 96.7% / 94.9%; frontend 99.2% / 99.5% | 96.8% / 95.0% (with the threshold run) | 96.8% / 95.0% (with the alarm run) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | chip 26 / 18 (27 / 18); frontend 27 / 20 | 26 / 18 (27 / 18) | 26 / 18 (27 / 18) | sign-off mutants |
| ECO: cells added, removed, resized or moved | < 3%; under 2.8% in release 1.3 | | 568 added, 142 removed, 0 resized, 0 moved: 2.60% by sign-off's count (2.09%) | 0, 0, 0, 0 against the ECO; 46 nets rerouted, all of them nets whose pins changed | sign-off frozen and goals; ECO stage count |
| Masks changed by the revision | Metal1 to Metal4, Via1 to Via3 | | | Metal1 to Metal4 and Via1 to Via3; 47 of 57 layers equal | hand-off mask comparison |
| Base against release 1.0 | unchanged | not run on releases 1.4 and 1.5; in release 1.2 die, 562 fixed components and all pins of both levels the same | the same | not run on the revision; sign-off's frozen check found its outline, cells, ports and pins those of the ECO's chip | `make base-compare` |

The 3.5 ns insertion limit of the requirements counts from the pad, so it is held to the figure from the
`clk` pad cell's pad pin, which includes the pad cell's own delay (0.16 ns at the slow corner). The figure
from the package pin adds the time that the board's driver, as the constraints give it, takes to charge
the pad (0.15 ns), which depends on the board and not on the chip. Both are within the limit.

## Status

Closed:

- The specification and interface, the reference model, the RTL of every unit (frozen at `b68ffc8`, the
  capture reset mended at `f1a139a`),
  the chip bench with a frontend bench and four unit benches, constraints by level and mode, and CI.
- The flow from RTL to routed, filled and sealed GDS for both levels, with the outline pinned to the
  frozen numbers (die 3,027 um square, core 2,226.24 x 2,222.64 um at (400.32, 400.68), partition
  415.68 x 2,018.52 um at (440.64, 532.98)), derived in the specification (Floorplan).
- The datapath reset as a buffer tree of its own, and the top's clock as branches by region from the
  clock pad, balanced on the extracted wires (run record 08).
- The chip's DRC and LVS on the GDS with its pad ring, after the fill was fixed (run record 09).
- The late change as patches in `eco/` and a scripted ECO stage on the routed chip (run record 11).
- The hand-off of both (`make handoff`, described in the integration notes): GDS, views, netlists,
  SPEF, the pad list, the spare list, each layout's sign-off report, worst paths and own checks, the
  ECO's change lists, and SDC that reads alone with every budget as a number.
- Release 1.0 (run record 13).
- Spare-cell islands in both levels, held by the floorplan check, and the partition's clock tree by
  design, with the late change made again on the new base (run record 14). Against release 1.0 the
  die, pads, macros, pins, RTL, constraints and limits are unchanged (`make base-compare`).
- Release 1.1 (run record 15).
- The metal revision (run record 16): the alarm specified in the interface, patches of RTL, model and
  bench in `metal/` applied to a copy of the late change's sources, a bench case for each rule of the
  alarm (review M1 to M5 in the design review), a scripted stage that plans the nets from the spare list,
  rewires 20 spares and routes only the 49 nets whose pins change on Metal1 to Metal4, fill redone on the
  changed layers, GDS and picture. Only Metal1 to Metal4 and Via1 to Via3 differ from the late change's
  chip, so no attempt needed Metal5. The threshold compare into `u_core.u_notch.exceeded` went from
  +0.004 to +0.135 ns through a spare 4x buffer. The routed netlist is proved equal to the revised RTL
  (`make metal-equiv`), and the workload gives the late change's output pins bit for bit
  (`make metal-workload-compare`).
- Release 1.2 (run record 17), with the worst setup and hold path of each level, mode and corner by
  name (`scripts/worst_paths.py`).
- The power breakdown by group from sign-off's per-instance table (`make power-breakdown`, run record
  18), and release 1.3's levers with their estimates, sign-off figures and costs, the dropped ones
  included (run record 19).
- Release 1.3 (run record 20): the partition's clock gates merged by enable within each band and its
  tree of 8x buffers with 4x leaves, the top balanced short of the latest, the late change made again
  with its choice of clock leaves fixed, the alarm made again from a net plan found by query, and every
  power target met on the partition and the three chips, with the worst paths and the before-and-after
  table against release 1.2.
- Release 1.4 (run records 21 and 22): the overflow toggle, its synchronizer and its edge detector on
  the chip reset alone, with a unit-bench test that fails on the old wiring; the SPI inputs timed from
  the falling edge of `spi_sclk`, in the constraints, the hand-off SDC and the integration notes; the
  chip laid out again with the encoder inputs at sign-off's slew in the flow, the late change made again
  with its first repair no longer undone by hold misses on frozen paths, and the alarm made again by a
  plan that searches its placement within reach.
- Release 1.5 (run record 23): the supply ring's TopMetal2 lines 5 um apart, so that TM2.bR holds on the
  chip, the late change's chip and the revision (two markers on each in release 1.4, known as
  `chip:drc:rule/TM2.bR` and `metal:drc:rule/TM2.bR`, at (1513.44, 383.18) and (1513.44, 2640.82)), and
  an own check of that rule on the GDS of the three chips, seen failing with those markers on release
  1.4's GDS and on hand-made layouts in CI. No rule reported against release 1.4 remains a known issue.

Open:

- Six chip mutants and two frontend mutants survive. Five of the chip's and both of the frontend's are
  argued in `tb/surviving_mutants.rst`, and the ECO's two in `tb/threshold_mutants.rst` (in
  `eco/tb.patch`). Chip mutant 16, `scan_en` stuck at 0 at its pad, is new in the draw of release 1.4,
  whose RTL changed, and survives in release 1.5. The chip bench holds `scan_en` low in every run, and no bench that sign-off runs
  asserts it, so no pin shows the mutant; it is not argued in the survivors' file, which is locked with
  the bench.
- The threshold compare into `u_core.u_notch.exceeded` holds +0.218 ns on the late change's chip of
  releases 1.4 and 1.5 and +0.227 ns on its revision (+0.514 and +0.500 ns in release 1.3), above the floors of
  +0.004 and +0.05 ns. The frozen chip's setup fell from +0.778 to +0.341 ns (floor +0.10 ns).
- The ECO is not metal-only: it adds and removes base cells, as in release 1.0, and the detailed router
  moves nets with unchanged pins near them (run record 11, Rerouted nets).
- The revision's stage has no rule that keeps its nets off a clock branch. On the release 1.3 base its
  net `metal_event` took 14 ps from the threshold compare by coupling onto `clock_branch_band_2_b_2_net`
  (run record 19); on the release 1.4 and 1.5 base the revision gives the compare 9 ps.
- The flat skew of the release 1.4 and 1.5 chip keeps 48 ps of its 0.50 ns floor (the late change's chip and the
  revision 41 ps). The partition's insertion of 1.556 to 1.787 ns and its band means 67 ps apart remain
  past release 1.1's aims of 1.64 ns and 50 ps (run record 19); the chip's floors hold.
- The flow's extraction puts each bond pad's metal on its port net as about 1.6 pF of wire (sign-off
  reads 0.23 pF in all), so the flow's own reports read every pad input slow. Only the encoder inputs,
  whose false miss stopped timing repair, take sign-off's slew in the flow (run record 21).
- Datapath downsizing, a lever of release 1.3's plan, was not tried: the tree levers met every power
  target (run record 19, Levers not taken).
- The chip's antenna pin diode is named in the chip's setup for one SRAM address input, found by
  sign-off's antenna check, which reads that net above the limit where the router's own check does not.
- The metal plan's rules for bin_done's copy, for flip-flops under held via stacks and for the compare's
  repeater are each seen on one chip; the hand-made test covers their stops and the repeater's choice, not
  the taking of a buffered copy. Its placement search and its step for far nets (a stronger copy or a
  spare 4x buffer) are seen only on the release 1.4 and 1.5 base, with no hand-made case.
- The ADC capture unit bench finds the edge of a drop from the design's `full` and `pair_ready`, and tests
  one ADC phase; the clock and reset unit bench declares `adc_chip_rst_n` but does not check that the
  capture reset leaves it alone.
- The three channels under partial placement blockages and the west channel hold no spare island; a
  register there can be up to about 300 um from one.
- Of the kit's recommended rules, the project judges TM2.bR alone, by its own check. Sign-off's deck does
  not judge TM2.bR and notes, without counting, the Pad.fR markers of the kit's bond pads; the kit's own
  deck, run with its recommended rules, reports no TM2.bR marker between two wide lines. The kit's full deck with its recommended rules
  was not run on release 1.5; its TopMetal and pad tables were, as probes (run record 23).
- The kit's antenna deck, made stricter for diodes at the partition's edge, found no marker on the frozen
  chip's GDS (run record 15) nor on the late change's and the revision's (run record 17), but it ran as a
  probe, not as a check shown failing on a bad input.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (through `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks of both levels and its lock, design, bench and coverage checks of the late change and of the metal revision, the unit benches in both simulators, synthesis, placement with the flow's own checks, equivalence of the netlists with the RTL, sign-off's early checks of both placed levels, the revision's workload comparison, and the failing-case tests of the floorplan check, the ECO's net comparison, the revision's stage, change list, mask comparison and workload comparison, the spare list, the base comparison, the power breakdown and the TopMetal2 spacing check |
| `make flow` | both levels from RTL to GDS, with pictures and the floorplan checks (spare cells included) |
| `make signoff` | everything from a clean checkout to GDS, the late change's ECO and the metal revision included, then the whole sign-off of the frontend, the chip, the ECO and the revision, and the project's own checks on the three chips; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make eco-own-checks` | the project's own checks on the ECO's layout |
| `make metal-layout metal-gds metal-picture` | the metal revision on the late change's routed layout, once the late change's DEF hashes as the base's (release 1.5): net plan found by query, rewired spares, the changed nets routed on Metal1 to Metal4, fill on those layers, GDS and picture |
| `make metal-function`, `metal-equiv`, `metal-own-checks`, `metal-workload-compare` | the revision's sign-off function checks, the proof of its routed netlist against the revised RTL, the own checks on its layout, and its workload against the late change's RTL by the digest of the output pins |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC, reports and pad list of the frozen levels, of the late change's chip and of its metal revision in `build/handoff/`, with each SDC read alone and compared with sign-off, the pad list with the integration notes, the spare lists, the revision's change list, and its masks compared with the late change's GDS |
| `make test-handoff-reports`, `test-handoff-sdc`, `test-pad-list`, `test-eco-nets`, `test-check-floorplan`, `test-spare-list`, `test-base-compare`, `test-metal-route`, `test-metal-plan`, `test-power-breakdown`, `test-metal-changes`, `test-mask-compare`, `test-metal-workload-compare`, `test-wide-metal-spacing` | the hand-off's, the ECO's, the floorplan check's, the base comparison's, the metal revision's and the TopMetal2 spacing check's own checks on bad inputs, each of which must fail |
| `make power-breakdown` | sign-off's workload power of each configuration split by group (clock tree by region above and below the gates, gates, registers, spares, repair buffers, logic, pads, the partition) into `build/power/` |
| `make power-estimate POWER_LEVEL=L POWER_STAGE=S` | the flow's power estimate of a stage's database with a sign-off run's workload activity |
| `make base-compare BASE_BUILD=DIR` | die, fixed components and pins of each final layout against those of an older release's build in DIR |
| `make own-checks` | the project's own checks: flat timing, clock tree, utilization, scan flush, four-state run, encoder latency, electromigration, and TopMetal2 spacing beside wide lines (the kit's recommended TM2.bR, which sign-off's deck does not judge) on the chip's GDS |

The test command is `make ci`. `build/` may be a link to a cache folder; every result in it is rebuilt
from committed files.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), and the open
tools OpenROAD, OpenSTA, Verilator, KLayout, Yosys and z3, with the IHP SG13G2 kit in `$PDK_ROOT` and
the OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (pins, registers, record, arithmetic, the late change), integration notes, design review |
| `rtl/` | SystemVerilog of the frozen design, one module per file |
| `model/` | bit-true reference model |
| `tb/` | chip and frontend benches, unit benches in `tb/unit/`, scan and four-state benches |
| `eco/` | the late change: patches to the RTL, model and benches, applied to a copy in the build folder |
| `metal/` | the metal revision: patches to the RTL, model and benches, applied to a copy of the late change's patched sources, and the workload comparison |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the ECO's patch and net comparison, the hand-off scripts, and the worst-path table of the run records |
| `signoff/` | sign-off configurations of the frontend, the chip and the ECO, locked limits and the open list |
| `designs/` | sign-off's design descriptions |
| `runs/` | the run table and a record of each run that decided something |
