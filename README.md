# Nouadhibou-ECD

Nouadhibou-ECD is the signal processor of a rotating-probe eddy-current instrument for bolt-hole and
tube-bore inspection, as one chip in IHP SG13G2. It drives the probe through a 14-bit excitation DAC
with four tones, demodulates two coil channels from an interleaved 14-bit ADC at every tone, places
the 16 I/Q streams on a 512-bin grid of spin angle from a quadrature encoder, removes the background
that repeats from one revolution to the next, and streams the residuals out on a 4-bit port. The core
clock is 117.5 MHz. The chip has two levels, the top level `chip` and the hardened partition
`frontend` (excitation and demodulation), 12 SRAMs of 512 x 64 bits and 72 pads in the 18-a-side
order of the QFN it replaces.

<img src="doc/images/chip_layout.png" width="400" alt="routed layout of the chip">

**Not signed off.** The frontend passes the whole sign-off (SIGNOFF PASS). The chip does not yet:
its open items are in `signoff/pending` and below.

## Targets and results

Figures come from the layouts built at commit `da12db5` and the whole sign-off runs made on them (run
record 07); the chip's GDS was streamed again at `5314e98`. Cell counts are from run 01.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow corner with 5% OCV and 250 ps | slack >= 0 | frontend +0.735 ns; chip -0.529 ns (datapath reset into the partition) | sign-off slack |
| Hold, slow and fast corners | slack >= 0 | frontend +0.038 ns; chip +0.100 ns | sign-off slack |
| Flat timing over both levels, both modes | slack >= 0 | setup -0.517 ns (same path), hold +0.096 ns | `make check-flat-timing` |
| Clock insertion from the `clk` pad | <= 3.5 ns | 3.953 ns (slow), 1.641 ns (fast) | `make check-clock-tree` |
| Clock skew over all `core_clk` sinks, flat | <= 0.6 ns | 0.695 ns (slow), 0.282 ns (fast) | `make check-clock-tree` |
| Encoder edge to updated angle | <= 6 cycles (51.06 ns) | 4 cycles in RTL; 36.2 ns with the pad | tracker unit bench, `make check-encoder-latency` |
| Core cycles per ADC sample pair | <= 6 | 6 | chip bench, workload run |
| Spin rate tracked | >= 3,000 rpm | 3,100 rpm | chip bench, workload run |
| Starting utilization | 53% | 53.1% (core 2,226 um, die 3,027 um square) | `make check-utilization` |
| Static IR drop | 2% chip, 1% frontend | 0.66% chip, 0.44% frontend | sign-off ir |
| DC electromigration | technology limits | worst 38.9% (chip), 52.0% (frontend) of the limit | `make check-em` |
| Standard cells (estimate 31,000) | 1.5 x limits | 33,591 at synthesis (18,357 frontend, 15,234 chip) | run 01 |
| SRAMs | 12 | 12 | |
| Signal routing layers | Metal1 to Metal5 | Metal2 to Metal5 used, 0 router violations | sign-off routing |
| DRC and LVS | clean | frontend clean; chip open (see below) | sign-off drc, lvs |
| Scan | 2 chains, within 10% | 4,511 and 4,510 flip-flops, flush passes | `make check-scan-shift` |
| Outputs known after reset, four states | none unknown | 0 on RTL and netlists | `make check-four-state` |
| Coverage | 90% lines, branches | chip 96.7% / 94.9%; frontend 99.2% / 99.5% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | chip 27 / 18; frontend 27 / 20 | sign-off mutants |
| Power at the workload | | chip 62.4 mW, frontend 31.7 mW | sign-off power |

## Status

Closed: the specification and interface, the reference model, the RTL of every unit, the chip bench
(six runs, also from random and all-ones starts) with a frontend bench and four unit benches,
constraints by level and mode, the flow from RTL to routed, filled and sealed GDS for both levels,
the project's own checks, and CI. The RTL is frozen at commit `b68ffc8`. The outline follows from
53% starting utilization, derived in `doc/specification.rst` (Floorplan): core 2,226.24 x 2,222.64 um at
(400.32, 400.68), die 3,027 um square.

Open, with figures in `signoff/pending`:

- Setup and recovery on the datapath reset net, which the flow's repair built as a chain of buffers.
- Clock insertion (3.95 ns) and flat skew (0.70 ns) on the last layout; an earlier layout of the same
  flow gave 3.40 ns and 0.40 ns.
- The chip's DRC and LVS: the GDS of the whole run had lost its pad ring in the stream, and its metal
  fill then covered the pads' place. The stream is fixed; on the new GDS a decks-only run found 24 of 25
  LVS items equal (the last needs the partition's run in the same sequence), and its DRC is not known
  yet.
- The outline is derived from the cell area at every floorplan; it matches the frozen figures today but
  is not yet pinned as constants.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (through `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks of both levels, the unit benches in both simulators, synthesis, placement with the flow's own checks, equivalence of the netlists with the RTL, sign-off's early checks of both placed levels |
| `make flow` | both levels from RTL to GDS, with pictures and the floorplan checks |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off of the frontend and of the chip and the project's own checks |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF and SDC of the frozen levels and of the late change's chip, with the pad list checked against the integration notes, in `build/handoff/` |
| `make own-checks` | the project's own checks: flat timing, clock tree, utilization, scan flush, four-state run, encoder latency, electromigration |

The test command is `make ci`. `build/` may be a link to a cache folder; every result in it is rebuilt
from committed files.

## Tools

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), and the open
tools OpenROAD, OpenSTA, Verilator, KLayout and Yosys, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (pins, registers, record, arithmetic), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-true reference model |
| `tb/` | chip and frontend benches, unit benches in `tb/unit/`, scan and four-state benches |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and each level's setup, floorplan and clock files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the open list |
| `designs/` | sign-off's design descriptions |
| `runs/` | the run table and a record of each run that decided something |
