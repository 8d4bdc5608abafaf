# stap: space-time adaptive clutter suppressor

`stap` is the clutter suppressor of a four-channel SAR moving-target processor,
hardened in IHP SG13G2 at 115.2 MHz. It stores the last four pulses of
range-compressed echoes in eight 512x64 SRAMs, trains an adaptive filter for
every range block by a QR update of 12-element snapshots (four channels by
three pulses), solves for the weights against the programmed steering
vector, and filters every cell onto the detector stream. The QR rotations run
in four identical hardened tiles, `stap_tile`, beside the top's boundary unit,
and the R factors drain into two 256x48 SRAMs. AXI4-Lite at 57.6 MHz sets the
loading, the steering vector and the block and guard sizes.

<img src="runs/img/top_final.png" alt="Top level GDS" width="560">

The picture shows the top's GDS after routing, with the eight echo SRAMs in
two rows along the north edge, the two R banks east and the four tiles along
the south edge. The routed tile is in `runs/img/r09_tile_final.png`.

## Status

Release 1.0 (commit 8545d35). Both levels are signed off: the whole sign-off run
of each is SIGNOFF PASS, and so is `signoff run --release` at each level.
The figures come from run r09, a `make signoff` from an empty build folder
in a clean clone of commit 14bdf4b, which repeated the databases of runs r06
(tile) and r08 (top) byte for byte and their GDS shape for shape. The RTL is frozen at commit 5201d18.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV | 8.68 ns | tile +0.234 ns, top +0.165 ns | r09, 14bdf4b |
| Hold at slow and fast, func and shift | met | tile +0.069 ns, top +0.052 ns | r09, 14bdf4b |
| AXI4-Lite clock | 17.36 ns | port registers' arrivals within 0.11 ns of their mean | r09, 14bdf4b |
| Clock slew at typical | at most 150 ps | top 124 ps at worst | r09, 14bdf4b |
| Scan shift | 40 ns | all eleven chains flushed on the final netlists | r09, 14bdf4b |
| Snapshot interval | 18 cycles | 18.00 | r09 bench `workload`, 14bdf4b |
| Line time, B = 64 and B = 32 | under 20,000 cycles | 12,183 and 17,054 | r09 bench `workload`, `small_blocks`, 14bdf4b |
| R element loop | at most 18 cycles | 10 on every R write | `make loop-latency`, e5bcf9b |
| Row loop | at most 23 cycles | 23 on every return of x[i+1] | `make loop-latency`, e5bcf9b |
| Utilization at the floorplan | 62% tile, 56% top | 62.4%, 55.1% | r09, 14bdf4b |
| Outline | 705.6 um square tile, 4,058.88 x 1,852.20 um top | as planned | r09, 14bdf4b |
| Channels between tiles | at most 20 um | 19.68 um | r03, c43b9d5 |
| Size | 84,000 placed cells | 141,408 in the final layout (miss) | r09, 14bdf4b |
| Static IR drop | 3% a rail over both levels | tile 0.09%, top 0.13% | r09, 14bdf4b |
| Power at typical in the bench workload | | tile 27.3 mW; top 182.4 mW with its four tiles | r09, 14bdf4b |
| Paths across the tile boundary, flat | met | setup +2.788 ns, hold +0.112 ns | r09, 14bdf4b |
| DRC (kit's main deck) and LVS | clean | clean at both levels | r09, 14bdf4b |
| Bit-exact outputs | against the model | every output of ten bench runs | r09, 14bdf4b |
| Mutants caught | | 30 of 30, 16 of 20 in control logic (bench alone 96.7%) | `make mutants-stap`, 401695e |

## Hand-off views

`make handoff` builds the top to its GDS, or finds it up to date, and writes
the views for the chip into `build/handoff` with a manifest of sizes and
SHA-256 sums. `make handoff-check` then times one `stap` from the LEF and
Liberty alone against sign-off's port slacks. Nothing of either is
committed.

| View | Files |
|---|---|
| GDS, tiles and SRAMs merged | `stap.gds` |
| Abstract with antenna figures | `stap.lef` |
| Liberty, func and shift at slow, typical and fast | `stap_MODE_CORNER.lib` |
| Netlists for timing and for LVS, both levels | `stap.v`, `stap_lvs.v`, `stap_tile.v`, `stap_tile_lvs.v` |
| Parasitics, both levels, each corner | `stap.CORNER.spef`, `stap_tile.CORNER.spef` |
| Stand-alone constraints | `stap_MODE_CORNER.sdc` |

Use the recorded thread counts, so that no stage runs again:

    make handoff THREADS=4 THREADS_stap_tile=8 THREADS_stap=8 HANDOFF_RUN=r09

## Using it

You need the tools of this machine's EDA image: `signoff` (the project's
sign-off command), OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK under
`$PDK_ROOT`. OpenROAD-flow-scripts' platform files are read from
`$FLOW_HOME/platforms/ihp-sg13g2`.

The test command is

    make ci

which `.ci/run` calls. It checks the sign-off lock and the design files,
runs the model tests, the bench at both levels, the mutants, coverage, the
four-state simulation and the loop latency runs, takes the tile through
placement with an early sign-off run and the floorplan check, and takes the
top through placement for its early sign-off run. The mutants run in a lane
of their own beside the other steps, which share the threads with them.
`make signoff` rebuilds every level to GDS, runs the
whole sign-off on each and the project's own checks (scan shift, four-state
simulation and flat timing). It takes hours and runs outside CI.
`doc/flow.rst` lists every target, such as `make stap_tile-gds` and
`make stap-gds`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, number formats, schedule, clocks, units |
| `doc/interface.rst` | ports, registers and where requests meet |
| `doc/design_review.rst` | review findings with their tests and results |
| `doc/flow.rst` | flow, floorplans, constraints and CI |
| `doc/integration.rst` | clocks, resets, pins, budgets, latency and power for the chip |
| `doc/release_notes.rst` | release 1.0: runs, views and known limits |
| `tb/README.rst` | bench runs |
| `runs/README.rst` | table of runs and their records |

## Closed, open and not run

Closed: both levels signed off from an empty build (r09), the release runs
of both levels, the hand-off views and their integrator's check, the
integration guide and the corrected planned size.

Open items stand in `signoff/pending` with their reasons: the size against
the planned 84,000 cells (the specification, Planned size, gives the cause),
and two model misses of the 18-bit truncating CORDIC (strong-clutter
suppression and the loading of silent snapshots, listed in
`tests/model/misses.txt`). Four mutants of control logic survive, with the
argument for each in `tb/README.rst`.

Not run: the kit's extra DRC decks and the density rules on the final top.
On the r05 GDS all six extra decks ended with no marker, the latch-up rules
after 5.3 hours. A stricter copy of the kit's antenna deck, run once by hand
on the final top, found no marker (r08). The Liberty views leave out the 5%
on-chip variation, so they read up to 0.29 ns optimistic at the inputs at
slow; `doc/integration.rst` gives the margin to keep.
