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

<img src="runs/img/r16_top_final.png" alt="Top level GDS" width="560">

The picture shows the top's GDS of run r16, with the eight echo SRAMs in two
rows along the north edge, the two R banks east and the four tiles along the
south edge. The routed tile is in `runs/img/r10_tile_final.png`.

## Status

The latest layout is that of run r16. Its tile is the one built in run
r15 from an empty build folder at commit 2e72b5b with the flow of release
1.2. Its top is built from the RTL of commit 7488173, in which a commit that
waits when a line ends is copied before the next line starts, and its
second ECO round and final stage ran again at commit 922f6c2, whose
electrical repair also reads pins less than 1 fF over their capacitance
limit. Both levels are SIGNOFF PASS, and the scan flush, the four-state
simulation, flat timing, timing with the fill grounded and the floorplan
check pass on them. `make density` passes on its GDS, and `make
antenna-strict` marks one gate inside an echo SRAM, which `signoff/pending`
lists. No release has been made from run r16.

Run r17 built both levels again from an empty build folder at commit
9bbe2f0, whose `framing` bench run also sends lines back to back after a
framing error. Both levels are SIGNOFF PASS with the figures of run r16, and
the picture of the top's GDS is that of run r16. The project's own checks,
`make density` and `make antenna-strict` were not run on it.

Release 1.2 is the released hand-off: the layout of run r13 (flow of
commit 8089548) and the release commit bb9ca46, from a clean checkout of
which `make handoff` wrote the views (run r14). Both its levels are SIGNOFF
PASS, with every rule of the kit run on its GDS. Its RTL (commit 5201d18)
holds a commit back while lines run back to back, as its release notes
list. The kit's extra DRC rules and the hand-off checks have run on the
release 1.2 GDS and not on that of run r16. Rows of the
table that name run r13 or r14 are therefore of the release 1.2 layout.
The RTL is frozen at commit 7488173. Release 1.1 is the layout of commit
6b7920a, and release 1.0 is commit 8545d35.

| Target | Value | Measured | Run, commit |
|---|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV | 8.68 ns | tile +0.234 ns, top +0.058 ns | r16, tile af50c0c, top 922f6c2 |
| Hold at slow and fast, func and shift | met | tile +0.069 ns, top +0.041 ns | r16, tile af50c0c, top 922f6c2 |
| Setup and hold with the metal fill grounded, every endpoint | met | tile +0.192 and +0.070 ns, top +0.068 and +0.056 ns, flat +0.068 and +0.056 ns | r16 `make fill-timing`, 922f6c2 |
| AXI4-Lite clock | 17.36 ns | port register clock arrivals within 0.08 ns of their mean at slow | r13, 8089548 |
| Clock slew at typical | at most 150 ps | top 85 ps at worst | r16, 922f6c2 |
| Scan shift | 40 ns | all eleven chains flushed on the final netlists | r16, 922f6c2 |
| Snapshot interval | 18 cycles | 18.00 | r16 bench `workload`, 922f6c2 |
| Line time, B = 64 and B = 32 | under 20,000 cycles | 12,183 and 17,054; at most 12,194 and 17,058 over the 18 phases of the snapshot period | r16 bench `workload`, `small_blocks`, 922f6c2; `make loop-phases`, ba8a59d |
| R element loop | at most 18 cycles | 10 on every R write | `make loop-latency`, e5bcf9b |
| Row loop | at most 23 cycles | 23 on every return of x[i+1] | `make loop-latency`, e5bcf9b |
| Utilization at the floorplan | 62% tile, 56% top | 62.4%, 55.1% | r09, 14bdf4b; top r16, 922f6c2 |
| Outline | 705.6 um square tile, 4,058.88 x 1,852.20 um top | as planned | r16, 922f6c2 |
| Channels between tiles | at most 20 um | 19.68 um, held by the floorplan check | r16, 922f6c2 |
| Size | 84,000 placed cells | 142,160 in the final layout (miss) | r16, 922f6c2 |
| Static IR drop | 3% a rail over both levels | tile 0.09%, top 0.16% | r16, 922f6c2 |
| Power at typical in the bench workload | | tile 27.3 mW; top 183.1 mW with its four tiles | r16, 922f6c2 |
| Paths across the tile boundary, flat | met | setup +1.998 ns, hold +0.159 ns | r16, 922f6c2 |
| Tile pins, top's timing with the tile's views against flat | | within 15 ps, against up to 468 ps optimistic with the views of 1.0 | r14 `make loop-timing-views` on the r13 build, b400459 |
| Hand-off views against sign-off | at most 20 ps optimistic | no input optimistic, outputs at most 6 ps; behind `sg13g2_buf_1` to `buf_16` at most 13 ps (r12: 20.3 ps) | r14 `make handoff-check` on the hand-off of release commit bb9ca46 |
| Every port with a cell of its own at its pin | | all 190 ports with loads, within 15.5 um; within 20 um as the flow checks in r16 | r13, 8089548; r16, 922f6c2 |
| DRC (kit's main deck) and LVS | clean | clean at both levels | r16, 922f6c2 |
| Density, Metal1 to Metal5 (kit's rules) | 35% global, 25% a window | global 36.4 to 41.0%, windows 26.7 to 56.6%, no marker, and none on the kit-filled copy, whose LVS passes (Activ and TopMetal2 are the chip's) | r16 `make density`, 7741332 |
| Kit's extra DRC rules | no marker | drc PASS, all 862 rules, the tiles by their own sign-off | r14 `make drc-extra` on the r13 GDS, b400459 |
| Bit-exact outputs | against the model | every output of eleven bench runs | r17, 9bbe2f0 |
| Mutants caught | | 30 of 30, 16 of 20 in control logic | r17, 9bbe2f0 |
| Slew, capacitance and fanout | within Liberty's limits | met at both levels; sign-off's worst capacitance at the top is an SRAM output, 57.4 fF against 64 fF | r16, 922f6c2 |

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

Each Liberty view carries the block's own derates on its check arcs and is
corrected for the lumped pin that the chip's driver sees. `make handoff-check`
fails where a view is more than 20 ps optimistic at any port
(`HANDOFF_DRIVER=CELL` drives the inputs from another cell). `make
handoff-route-check` routes the LEF in a wrapper die. `make density` runs
the kit's density rules on the GDS and on a copy filled by the kit's filler,
and `make density-windows` gives every 800 um window. `make antenna-strict`
runs a stricter copy of the kit's antenna deck. `make drc-extra` runs the
kit's extra DRC rules through sign-off, in more than four hours. `make
fill-timing` times both levels and the flat design with the metal fill
grounded in their parasitics, since sign-off's extraction reads no fill.

Use the recorded thread counts, so that no stage runs again:

    make handoff THREADS=2 THREADS_stap_tile=8 THREADS_stap=8 HANDOFF_RUN=r14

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
top through placement for its floorplan check, the same check on a copy
with one SRAM flipped and one with a wide tile channel, and its early
sign-off run. The mutants run in a lane
of their own beside the other steps, which share the threads with them.
`make signoff` rebuilds every level to GDS, runs the
whole sign-off on each and the project's own checks (scan shift, four-state
simulation, flat timing and timing with the fill). It takes hours and runs
outside CI.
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
| `doc/release_notes.rst` | releases 1.0 to 1.2: runs, views and known limits |
| `tb/README.rst` | bench runs |
| `runs/README.rst` | table of runs and their records |

## Closed, open and not run

Closed: both levels signed off from an empty build (r09, release 1.0). In
release 1.1 (r10) the derated and slew-tabled views of both levels, the top
rebuilt on the tile's new views and signed off again, the fill taken off
TopMetal2, the tightened integrator's check, the chip-level routing trial of
the LEF and the density runs. On the release 1.1 GDS (r11) the kit's extra
DRC rules, all 862 rules with the main deck, with no marker. In run r12 the
six inputs without a cell near their pin, the three gates over a stricter
reading of the antenna rules and the metal density windows inside the block,
each found in r11, with both levels signed off again. In run r13 the metal
fill in the timing (`make fill-timing`, with the fill cleared beside the
paths that it slowed most) and a cell of its own at every port of the top,
with both levels signed off again. In run r14, on the r13 GDS, `make
density` whole with the kit-filled copy's LVS, the kit's extra DRC rules
(drc PASS, all 862 rules), and the hand-off of release 1.2 from a clean
checkout of its release commit. In run r15, both levels rebuilt from an
empty build folder with the commit copied before the next line starts,
bench run `commit_backlog` (which fails on the RTL of releases 1.0 to 1.2),
the reset sweeps of the `resets` run across both clock crossings, the line
start and latency over every phase of the snapshot period (`make
loop-phases`), and the floorplan check's hold on macro orientation and tile
channels with `make check-floorplan-faults-stap` in CI. The tile is signed
off again with the same figures. In run r16 the flow's electrical repair
reads pins less than 1 fF over their capacitance limit, which the timer's
violator list leaves out, and the top, built again from its second ECO
round, is signed off. In run r17 the `framing` run holds off a pulse until
the line that reads its slot has ended, with lines back to back after a
framing error, and both levels are built from an empty build folder and
signed off with it.

Open items stand in `signoff/pending` with their reasons: the size against
the planned 84,000 cells (the specification, Planned size, gives the cause),
two model misses of the 18-bit truncating CORDIC (strong-clutter
suppression and the loading of silent snapshots, listed in
`tests/model/misses.txt`), sign-off's extraction, which reads no metal
fill, so that `make fill-timing` stands in for it (a `tool:` row), and one
gate inside an echo SRAM at a ratio of 202.6 against 200 in `make
antenna-strict` on the r16 GDS, which sign-off's antenna check passes. Four
mutants of control logic survive, with the argument for each in
`tb/README.rst`. Activ stays under its density minimum and TopMetal2 is
empty, both for the chip's fill
(`doc/integration.rst`, Fill and density). CI takes longer than the
specification's aim of 20 minutes (`doc/flow.rst`, CI).

Not run: timing with the fill left floating, as it is in the chip; grounded
fill (`make fill-timing`) and no fill (sign-off) are its two bounds. On the
GDS of run r16, the kit's extra DRC rules, the hand-off and its checks,
and `signoff run --release` have not been run.
