Runs
====

Each row is one run of the flow that decided something. Slack is the worst
setup slack at slow_1p08V_125C with 5% OCV and 0.26 ns uncertainty, with
ideal clocks before the clock tree and propagated clocks after it. Hold is
the worst at fast_1p32V_m40C, so it says little before the clock tree. The
flow's rows use estimated wires up to global route and the kit's nominal
extraction after detailed route up to r05, and from r06 on both scaled to
each corner as sign-off scales its extraction. Rows marked sign-off are from
the whole sign-off run, with its own extraction at each corner. Area is the
cell area without fill. DRC is the router's marker count.

======  ===========  =========  ===============  ========  ==========  =========  ========  ===  ==============
Record  Level        Commit     Stage            WNS (ns)  TNS (ns)    Hold (ns)  Overflow  DRC  Area (um2)
======  ===========  =========  ===============  ========  ==========  =========  ========  ===  ==============
r01     both         56f4350    synthesis        --        --          --         --        --   --
r02     stap_tile    22bb86f    placement        +0.029    0           +0.063     --        --   313,109
r02     stap_tile    c43b9d5    placement        +0.433    0           +0.090     --        --   315,009
r02     stap_tile    c43b9d5    global route     -0.447    -10.08      +0.092     0         --   315,009
r03     stap         1c025d8    placement        -0.881    -10.65      --         --        --   870,371
r03     stap         1c025d8    global route     -2.079    -595        -0.22      0         --   870,371
r03     stap         6605e95    placement        -1.117    -5.35       -0.232     --        --   --
r03     stap         c43b9d5    placement        -0.087    -0.37       -0.233     --        --   876,450
r03     stap         c43b9d5    global route     -0.468    -26.38      -0.227     0         --   876,450
r04     stap_tile    24dc1bb    clock tree       +0.318    0           +0.071     --        --   331,569
r04     stap_tile    24dc1bb    global route     +0.035    0           +0.080     0         --   --
r04     stap_tile    bb5a76c    ECO, extracted   +0.158    0           +0.056     0         0    332,580
r04     stap_tile    bb5a76c    sign-off         -0.379    -2.53       +0.051     --        0    332,580
r05     stap         24dc1bb    clock tree       +0.054    0           +0.060     --        --   927,710
r05     stap         24dc1bb    global route     +0.007    0           +0.055     0         --   --
r05     stap         24dc1bb    route, RC        -0.358    -6.35       -0.314     0         0    --
r05     stap         bb5a76c    ECO, extracted   -0.077    -0.44       +0.008     0         0    --
r06     stap_tile    af3ece2    global route     +0.001    0           +0.085     0         --   333,830
r06     stap_tile    7cee240    ECO, extracted   +0.234    0           +0.069     0         0    --
r06     stap_tile    2efad2e    sign-off         +0.234    0           +0.069     --        0    333,830
r07     stap         b77bf36    global route     +0.017    0           +0.068     0         --   931,952
r07     stap         b77bf36    route, RC        -0.346    -0.90       -0.160     0         0    --
r07     stap         b77bf36    ECO, extracted   -0.483    -2.94       -0.002     0         0    --
r07     stap         7cee240    global route     +0.041    0           +0.032     0         --   930,824
r07     stap         7cee240    route, RC        -0.448    -0.45       -0.045     0         0    --
r07     stap         7cee240    ECO, extracted   -0.858    -2.42       +0.034     0         0    --
r07     stap         a036e37    second round     +0.149    0           +0.055     0         0    --
r07     stap         a036e37    sign-off         +0.149    0           +0.055     --        --   --
r08     stap         6a99571    second round     +0.165    0           +0.052     0         0    --
r08     stap         2d82068    sign-off         +0.165    0           +0.052     --        0    --
r09     stap_tile    14bdf4b    sign-off         +0.234    0           +0.069     --        0    333,830
r09     stap         14bdf4b    sign-off         +0.165    0           +0.052     --        0    936,348
r10     stap         068bd88    global route     -0.016    -0.016      +0.078     0         --   936,198
r10     stap         068bd88    ECO, extracted   +0.044    0           +0.045     0         0    --
r10     stap_tile    6b7920a    sign-off         +0.234    0           +0.069     --        0    333,830
r10     stap         6b7920a    sign-off         +0.044    0           +0.045     --        0    943,080
r12     stap         9e608b4    ECO, extracted   +0.072    0           +0.063     0         0    --
r12     stap_tile    9e608b4    sign-off         +0.234    0           +0.069     --        0    333,830
r12     stap         9e608b4    sign-off         +0.072    0           +0.063     --        0    943,659
r13     stap         8089548    ECO, extracted   +0.044    0           +0.064     0         0    --
r13     stap_tile    8089548    sign-off         +0.234    0           +0.069     --        0    333,830
r13     stap         8089548    sign-off         +0.071    0           +0.064     --        0    945,705
r15     stap         2e72b5b    global route     -0.001    -0.001      +0.082     0         --   942,249
r15     stap         2e72b5b    ECO, extracted   +0.055    0           +0.039     0         0    --
r15     stap_tile    2e72b5b    sign-off         +0.234    0           +0.069     --        0    333,830
r15     stap         2e72b5b    sign-off         +0.055    0           +0.039     --        0    948,340
r16     stap         922f6c2    ECO, extracted   +0.058    0           +0.041     0         0    --
r16     stap_tile    af50c0c    sign-off         +0.234    0           +0.069     --        0    333,830
r16     stap         922f6c2    sign-off         +0.058    0           +0.041     --        0    948,425
r17     stap_tile    9bbe2f0    sign-off         +0.234    0           +0.069     --        0    333,830
r17     stap         9bbe2f0    ECO, extracted   +0.058    0           +0.041     0         0    --
r17     stap         9bbe2f0    sign-off         +0.058    0           +0.041     --        0    948,425
======  ===========  =========  ===============  ========  ==========  =========  ========  ===  ==============

Records:

- ``r01_trial_synthesis.rst``: cell counts of the first synthesis and the
  choice of TAPS
- ``r02_tile_placement.rst``: the tile's floorplan, placement and its worst
  path
- ``r03_top_placement.rst``: the top's floorplan, placement, global route and
  the three RTL fixes they called for
- ``r04_tile_route.rst``: the tile's clock tree, route, ECO, GDS and whole
  sign-off run
- ``r05_top_route.rst``: the top's clock tree with its early SRAM and tile
  trees, route and timing ECO
- ``r06_tile_corner_rc.rst``: the tile rebuilt with the parasitics scaled to
  each corner, chained rebuffer cells removed, and its sign-off
- ``r07_top_rebuild.rst``: the top's shallower clock tree, the early roots
  kept on the port, a trial route and ECO, and the clean rebuild
- ``r08_top_electrical.rst``: electrical repair in the second ECO round
  (far ties, register clock pins, SRAM outputs), the top's sign-off and
  ``make signoff``
- ``r09_empty_build.rst``: both levels rebuilt from an empty build by
  ``make signoff``, their sign-off and release runs, for release 1.0
- ``r10_views_release.rst``: derated and slew-tabled views of both levels,
  the top rebuilt on the tile's new views, the fill taken off TopMetal2,
  density, the routing trial and release 1.1
- ``r11_release_gds_checks.rst``: the kit's extra DRC decks on the release
  1.1 GDS, a stricter antenna deck, the views behind other drivers, the
  density windows and a trial of denser fill
- ``r12_ports_antennas_fill.rst``: inputs buffered at their pins, antenna
  repair with margin and the denser fill, with both levels signed off again
- ``r13_fill_timing_port_cells.rst``: the metal fill in the timing and kept
  away from the paths that it slows most, a cell at every port of the top
  with the AXI4-Lite pins moved, and both levels signed off again
- ``r14_release_1_2.rst``: the kit's extra DRC decks and ``make density``
  whole on the r13 GDS, the minimum-area markers at the tiles' edges judged
  on the delivered GDS, and the hand-off of release 1.2
- ``r15_commit_backlog.rst``: the commit copied before the next line starts,
  both levels rebuilt from an empty build folder, and the top's one pin over
  its capacitance limit
- ``r16_capacitance_tolerance.rst``: the timer's violator list drops pins
  less than 1 fF over their capacitance limit, the flow's repair reads the
  full report instead, and the top is built again from its second ECO round
  and signed off
- ``r17_framing_rebuild.rst``: the ``framing`` run with lines back to back
  after a framing error, and both levels rebuilt from an empty build folder
  and signed off with it
