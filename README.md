# Nouadhibou-ECD

Nouadhibou-ECD is the signal processor of a rotating-probe eddy-current instrument for bolt-hole and
tube-bore inspection, as one chip in IHP SG13G2. It drives the probe through a 14-bit excitation DAC
with four tones, demodulates two coil channels from an interleaved 14-bit ADC at every tone, places
the 16 I/Q streams on a 512-bin grid of spin angle from a quadrature encoder, removes the background
that repeats from one revolution to the next, and streams the residuals out on a 4-bit port. The core
clock is 117.5 MHz. The chip has two levels, the top level `chip` and the hardened partition
`frontend` (excitation and demodulation), 12 SRAMs of 512 x 64 bits and 72 pads in the 18-a-side
order of the QFN it replaces. After sign-off, a late change (a residual threshold that keeps defects
out of the learned background) was built as an ECO on the signed-off chip.

<img src="doc/images/chip_layout.png" width="400" alt="routed layout of the chip">

The picture is the routed chip of the flow (`make flow`, `build/chip/final.png`).

**Release 1.0, signed off**, at commit `6395721` (tag `v1.0`). One `make signoff` with `--release` from
an empty build at that commit gave SIGNOFF PASS for the `frontend`, the `chip` and the late change's `eco`
configuration, every one of the project's own checks passed on the frozen chip and on the ECO's chip, and
`make handoff` wrote and checked the hand-off of both (run record 13). `signoff/pending` is empty.

## Targets and results

Every figure comes from the release run of run record 13, at commit `6395721`: `make signoff
SIGNOFF_OPTIONS=--release` in a fresh clone with an empty build, and `make handoff` after it.

| Target | Limit | Frozen design | ECO | Source |
|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS | frontend PASS (28 checks); chip PASS (31 checks) | eco PASS (32 checks) | `signoff --release` |
| Setup, slow corner, 5% OCV, 250 ps | slack >= 0 | frontend +0.735 ns; chip +0.234 ns | +0.127 ns | sign-off slack |
| Hold, every corner | slack >= 0 | frontend +0.038 ns; chip +0.115 ns | +0.117 ns | sign-off slack |
| Flat timing over both levels, both modes | slack >= 0 | setup +0.234 ns, hold +0.096 ns | setup +0.127 ns, hold +0.096 ns | `make check-flat-timing` |
| Clock insertion from the `clk` pad | <= 3.5 ns | 3.233 ns (slow), 1.433 ns (fast) | 3.239 ns (slow), 1.433 ns (fast) | `make check-clock-tree` |
| Clock skew over all `core_clk` sinks, flat | <= 0.6 ns | 0.300 ns (slow), 0.161 ns (fast) | 0.307 ns (slow), 0.159 ns (fast) | `make check-clock-tree` |
| Encoder edge to updated angle | <= 6 cycles (51.06 ns) | 4 cycles in RTL; 35.9 ns with the pad | 36.1 ns with the pad | tracker unit bench, `make check-encoder-latency` |
| Core cycles per ADC sample pair | <= 6 | 6 | 6 | chip bench, workload run |
| Spin rate tracked | >= 3,000 rpm | 3,100 rpm | 3,100 rpm | chip bench, workload run |
| Die | 3,027 um square | 9,162,729 um2 | 9,162,729 um2 | sign-off goal |
| Starting utilization | 53% | 53.1% (56.8% after the tree and repair) | unchanged outline | `make check-utilization` |
| Static IR drop | 2% chip, 1% frontend | chip 0.51%, frontend 0.45% | chip 0.51% | sign-off ir |
| DC electromigration | technology limits | worst 43.9% (chip), 52.7% (frontend) of the limit | worst 43.9% (chip) of the limit | `make check-em` |
| Standard cells (estimate 31,000) | 1.5 x limits | 33,677 at synthesis (18,357 frontend, 15,320 chip) | 15,564 chip (patched synthesis) | sign-off size |
| SRAMs | 12 | 12 | 12 | |
| DRC and LVS | clean, no waiver | frontend and chip clean | clean | sign-off drc, lvs |
| Scan | 2 chains, within 10% | 4,511 and 4,510 flip-flops, flush passes | 4,528 and 4,526, the 33 new flip-flops at the chains' ends; flush passes | `make check-scan-shift` |
| Outputs known after reset, four states | none unknown | 0 on RTL and netlists | 0 on the patched RTL and netlist | `make check-four-state` |
| Coverage | 90% lines and branches | chip 96.7% / 94.9%; frontend 99.2% / 99.5% | 96.8% / 95.0% (with the threshold run) | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | chip 27 / 18; frontend 27 / 20 | 27 / 18 | sign-off mutants |
| Power at the workload | | chip 64.9 mW, frontend 33.6 mW | 65.1 mW | sign-off power |
| ECO: cells added, removed, resized or moved | < 3% of 27,283 | | 452 added, 144 removed, 0 resized, 0 moved: 2.18% | sign-off frozen and goals |
| Hand-off SDC read alone, port slack against sign-off | within 10 ps, no message | no message; 0.44 ps worst (frontend), under 0.01 ps (chip) | no message; under 0.01 ps | `make handoff` |

## Status

Closed:

- The specification and interface, the reference model, the RTL of every unit (frozen at `b68ffc8`),
  the chip bench with a frontend bench and four unit benches, constraints by level and mode, and CI.
- The flow from RTL to routed, filled and sealed GDS for both levels, with the outline pinned to the
  frozen numbers (die 3,027 um square, core 2,226.24 x 2,222.64 um at (400.32, 400.68), partition
  415.68 x 2,018.52 um at (440.64, 532.98)), derived in the specification (Floorplan).
- The datapath reset as a buffer tree of its own, and the top's clock as branches by region from the
  clock pad, balanced on the extracted wires (run record 08).
- The chip's DRC and LVS on the GDS with its pad ring, after the fill was fixed (run record 09).
- The frontend's bench arrangement at a release (run record 10).
- The late change as patches in `eco/` and a scripted ECO stage on the routed chip (run record 11).
- The hand-off of both (`make handoff`, described in the integration notes): GDS, views, netlists,
  SPEF, the pad list, each layout's sign-off report, worst paths and own checks, the ECO's change lists,
  and SDC that reads alone with every budget as a number (run record 13).
- Release 1.0 (run record 13).

Open:

- Five chip mutants and two frontend mutants survive. Each is argued in `tb/surviving_mutants.rst`, and the
  ECO's two in `tb/threshold_mutants.rst` (in `eco/tb.patch`).
- The ECO is not metal-only. Of the 1,059 nets whose wiring differs from the frozen chip, 853 gained, lost
  or moved a pin, and 206 with unchanged pins were moved by the detailed router around the new cells and
  wires. The stage itself destroys the wires only of nets whose pins changed (run record 11, Rerouted nets).
- The partition's own clock tree (1.64 to 1.78 ns) was left as built. The flat figures meet their limits
  with 0.27 ns and 0.30 ns in hand.
- The sign-off command refuses `--release` and `--record` in one run, so the release run compared its
  figures with the record of run 12 (within 2%, every item) and did not write the record again.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (through `.ci/run`): sign-off's lock, design, bench, coverage and mutant checks of both levels, the unit benches in both simulators, synthesis, placement with the flow's own checks, equivalence of the netlists with the RTL, sign-off's early checks of both placed levels, and the ECO's net comparison on its test case |
| `make flow` | both levels from RTL to GDS, with pictures and the floorplan checks |
| `make signoff` | everything from a clean checkout to GDS, the late change's ECO included, then the whole sign-off of the frontend, the chip and the ECO, and the project's own checks on both chips; `SIGNOFF_OPTIONS=--release` applies the release bars |
| `make eco-own-checks` | the project's own checks on the ECO's layout |
| `make handoff` | after `make signoff`: GDS, LEF, Liberty, netlist, SPEF, SDC, reports and pad list of the frozen levels and of the late change's chip in `build/handoff/`, with each SDC read alone and compared with sign-off, and the pad list with the integration notes |
| `make test-handoff-reports`, `test-handoff-sdc`, `test-pad-list`, `test-eco-nets` | the hand-off's and the ECO's own checks on bad inputs, each of which must fail |
| `make own-checks` | the project's own checks: flat timing, clock tree, utilization, scan flush, four-state run, encoder latency, electromigration |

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
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and each level's setup, floorplan, clock and ECO files |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks, the ECO's patch and net comparison, and the hand-off scripts |
| `signoff/` | sign-off configurations of the frontend, the chip and the ECO, locked limits and the open list |
| `designs/` | sign-off's design descriptions |
| `runs/` | the run table and a record of each run that decided something |
