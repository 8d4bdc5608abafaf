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

![Top level GDS](runs/img/top_final.png)

The picture shows the top's GDS after routing, with the eight echo SRAMs in
two rows along the north edge, the two R banks east and the four tiles along
the south edge. The routed tile is in `runs/img/tile_final.png`.

## Status

Both levels are signed off. The tile's whole sign-off run is SIGNOFF PASS
with setup +0.234 ns and hold +0.069 ns (run r06, commit 2efad2e, repeated
with the same figures in r08). The top's whole sign-off run is SIGNOFF PASS,
30 checks, with setup +0.165 ns and hold +0.052 ns in both modes, DRC and LVS
clean and no electrical or clock-slew miss (run r08, `make signoff` in a
clean clone of commit 2d82068). The top's DRC runs the kit's main deck, as a
release of over 10,000 cells does; the extra decks are not part of it. The
RTL is frozen at commit 5201d18. Figures below are from the run records
under `runs/`, each naming its commits.

| Target | Value | Measured | Run |
|---|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV | 8.68 ns | tile +0.234 ns, top +0.165 ns at sign-off | r06, r08 |
| Hold at slow and fast | met | tile +0.069 ns, top +0.052 ns at sign-off, func and shift | r06, r08 |
| AXI4-Lite clock | 17.36 ns | balanced to `clk` at the tree within 0.03 ns; port registers' arrivals within 0.11 ns of their mean | r07, r08 |
| Clock slew at typical | at most 150 ps | top 124 ps at worst | r08 |
| Scan shift | 40 ns | all eleven chains flushed on the final netlists | r06, r08 |
| Snapshot interval | 18 cycles | 18.00 | bench `workload` |
| Line time, B = 64 and B = 32 | under 20,000 cycles | 12,183 and 17,058 | bench `workload`, `small_blocks` |
| R element loop | at most 18 cycles | 10 on every R write | `make loop-latency` |
| Row loop | at most 23 cycles | 23 on every return of x[i+1] | `make loop-latency` |
| Utilization at the floorplan | 62% tile, 56% top | 62.4%, 55.1% | r06, r07 |
| Channels between tiles | at most 20 um | 19.68 um | r03 |
| Size | 84,000 placed cells | 136,131 placed (miss, see r01) | r01 |
| Static IR drop | 3% over both levels | tile 0.09% at its TopMetal1 feed points; top 0.13% on VSS, fed over all its TopMetal1 pins | r06, r08 |
| Power at typical in the bench workload | | tile 27.3 mW; top 182.4 mW with its four tiles | r06, r08 |
| Paths across the tile boundary, flat | met | setup +2.788 ns, hold +0.112 ns; whole design +0.165 ns and +0.052 ns (`make flat-timing`) | r08 |
| Bit-exact outputs | against the model | every output of ten bench runs | bench |
| Global-route overflow at the SRAM gaps | none | 0 on every layer | r05, r07 |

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
top through placement for its early sign-off run. `make signoff` rebuilds every level to GDS, runs the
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
| `tb/README.rst` | bench runs |
| `runs/README.rst` | table of runs and their records |

## Open items

Open sign-off items stand in `signoff/pending` with their reasons: the size
against the planned 84,000 cells, and two model misses of the 18-bit
truncating CORDIC (strong-clutter suppression and the loading of silent
snapshots, listed in `tests/model/misses.txt`). Not run: the kit's extra DRC
decks on the final top (on the r05 GDS five of six found nothing and the
latch-up deck had not ended after five hours) and the density rules. A
stricter copy of the kit's antenna deck, run once by hand on the final top,
found no marker (r08). `make signoff` ran end to end with every stage up to
date in its clean clone; a run from an empty build has not been made.
