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

The tile is signed off: its whole sign-off run is SIGNOFF PASS with setup
+0.234 ns and hold +0.069 ns (run r06, commit 2efad2e). The top is not
signed off yet. Rebuilt in a clean clone (run r07, commit a036e37), its
sign-off run meets setup (+0.149 ns) and hold (+0.055 ns) in both modes and
passes the bench, gate simulation, equivalence, RTL comparison, antennas,
LVS, power, IR drop and routing. Slew and capacitance at a few pins and the
clock slew at two registers stay open, and its DRC had not finished at the
time of writing. The RTL is frozen at commit 5201d18. Figures below are from
the run records under `runs/`, each naming its commits.

| Target | Value | Measured | Run |
|---|---|---|---|
| Main clock, setup at slow 1.08 V 125 C with 5% OCV | 8.68 ns | tile +0.234 ns at sign-off; top +0.149 ns at sign-off (r07) | r06, r07 |
| Hold at slow and fast | met | tile +0.069 ns at sign-off; top +0.055 ns at sign-off in func and shift (r07) | r06, r07 |
| AXI4-Lite clock | 17.36 ns | balanced to `clk` at the tree within 0.03 ns | r07 |
| Scan shift | 40 ns | all eleven chains flushed on the final netlists | r06, r07 |
| Snapshot interval | 18 cycles | 18.00 | bench `workload` |
| Line time, B = 64 and B = 32 | under 20,000 cycles | 12,183 and 17,058 | bench `workload`, `small_blocks` |
| R element loop | at most 18 cycles | 10 (generator), held by an assertion | schedule test |
| Utilization at the floorplan | 62% tile, 56% top | 62.4%, 55.1% | r06, r07 |
| Channels between tiles | at most 20 um | 19.68 um | r03 |
| Size | 84,000 placed cells | 136,131 placed (miss, see r01) | r01 |
| Static IR drop | 3% over both levels | tile 0.09% at its TopMetal1 feed points; top 0.10% on VDD, fed over all its TopMetal1 pins | r06, r05 |
| Power at typical in the bench workload | | tile 27.3 mW; top 175 mW with its four tiles | r06, r05 |
| Paths across the tile boundary, flat | met | setup +1.872 ns, hold +0.103 ns (`make flat-timing`) | r05 |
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
runs the model tests, the bench at both levels, the mutants, coverage and the
four-state simulation, takes the tile through placement with an early
sign-off run and the floorplan check, and takes the top through placement for
its early sign-off run. `make signoff` rebuilds every level to GDS, runs the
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
| `tb/README.rst` | bench runs |
| `runs/README.rst` | table of runs and their records |

## Open items

Open sign-off items stand in `signoff/pending` with their reasons. The main
ones are the top's sign-off on the rebuilt layout (setup on the solver's
broadcast nets, slew at the SRAM pins, the RTL comparison, antennas and
clock slew, each fixed in the flow but not yet confirmed there), the top's
DRC, whose maximal and latch-up rule sets had not finished after four hours
on the r05 GDS, a `make signoff` run end to end, the size against the
planned 84,000 cells, and the strong-clutter suppression of the 18-bit
truncating CORDIC (listed in `tests/model/misses.txt`).
