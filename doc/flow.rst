Implementation flow
===================

The suppressor is built as two hardened levels, the rotation tile
``stap_tile`` and the top ``stap``, which holds four copies of the tile. Each
level goes from its RTL through synthesis, scan, floorplan, power grid and
placement with Yosys and OpenROAD. The flow is a small Tcl library in
``flow/lib`` with a folder of settings and scripts for each level, and
``make`` runs it. The IHP SG13G2 kit is read at run time from
``$PDK_ROOT/ihp-sg13g2`` and ``$FLOW_HOME/platforms/ihp-sg13g2``, and every
output goes to ``build/``.

Running the flow
----------------

Run every target from the root of the checkout. ``B`` stands for ``stap_tile``
or ``stap``.

===============================  ======================================================
Target                           What it does
===============================  ======================================================
``B-synth``                      synthesis into ``build/B/1_synth.v``
``B-floorplan``                  outline, pins, macros, scan flip-flops,
                                 ``2_floorplan.odb``
``B-pdn``                        power grid, ``3_pdn.odb``
``B-global-place``               global placement and scan stitching, ``4_1_gpl.odb``
``B-place``                      port buffers, repair and detailed placement,
                                 ``4_place.odb``
``B-cts``                        clock tree, ``4_1_cts.odb``, then the early sinks,
                                 setup and hold repair, ``4_cts.odb``
``B-groute``                     antenna diodes at the tiles, global route, repair
                                 and antenna repair, ``5_1_grt.odb``
``B-route``                      filler cells, detailed route and antenna repair,
                                 ``5_route.odb``
``B-route-fix``                  reroute of the nets at the router's last markers,
                                 ``5_2_route.odb`` and its parasitics
``B-eco``                        timing repair on the routed database, reroute and
                                 antenna repair, ``5_3_eco.odb``, then a second
                                 repair by sizing on its extracted wires,
                                 ``5_4_eco.odb``
``B-final``                      metal fill, ``6_final.odb``, its DEF, netlist and
                                 extracted parasitics
``B-gds``                        ``6_final.gds``, merged by KLayout
``stap_tile-views``              abstract LEF and Liberty of the tile for the top,
                                 from its most advanced database
``check-floorplan-B``            floorplan and scan targets, on the placed database
``check-faults-B``               the stage checks on broken copies of a database
``check-floorplan-faults-stap``  the top's floorplan check on a flipped SRAM and a
                                 widened tile channel
``early-B``                      early sign-off on ``build/B/4_place.odb``
``early-synth-B``                early sign-off on ``build/B/1_synth.v``
``quick-B``                      sign-off checks ``lock``, ``design`` and ``bench``
``mutants-B``                    sign-off check ``mutants``
``signoff-lock``                 ``signoff lock``
``design-files``                 file lists of ``design.json`` and
                                 ``designs/stap_tile.json`` against the RTL
``model-tests``                  the reference model's tests
``loop-latency``                 the rotation test and the bench runs ``workload``
                                 and ``small_blocks`` with the loop monitors, for
                                 the integration guide
``loop-phases``                  ``workload`` and ``small_blocks`` once for each
                                 ``+last_delay`` of ``LOOP_DELAYS`` (0-17), with the
                                 line latency bounds over every start phase, and
                                 the line start rule in ``LOOP_START_TESTS``
``loop-timing``                  flat slack through each group of tile pins, for the
                                 integration guide
``loop-timing-views``            the same slack with the tile's views in place of
                                 its netlist, as the top's sign-off times it
``clock-insertion``              register clock arrivals of the final top at each
                                 corner, for the integration guide
``handoff``                      every view of the top for the chip, in
                                 ``build/handoff`` (below)
``handoff-check``                the integrator's timing of the views against
                                 sign-off's port slacks
``handoff-check-faults``         the integrator's check on broken views
``handoff-route-check``          routing trial of ``build/handoff/stap.lef`` in a
                                 wrapper die, in ``build/handoff_route``
                                 (integration guide, Chip-level routing trial)
``handoff-route-check-faults``   the routing trial on broken copies of the LEF
``drc-extra``                    sign-off's ``drc`` on the top with the kit's extra
                                 rules, in ``build/signoff/stap.extra``
``density-fill``                 a copy of the top's GDS filled by the kit's filler,
                                 ``build/density/stap_filled.gds``
``density``                      the kit's density rules through sign-off on the
                                 top's GDS and on the filled copy, and sign-off's
                                 LVS on the copy, in ``build/density``, for the
                                 integration guide
``density-faults``               the density checks on broken inputs
``antenna-strict``               the kit's antenna deck with diode credit only above
                                 the diode's own metal, on the top's GDS, in
                                 ``build/antenna_strict`` (integration guide, DRC
                                 decks)
``antenna-strict-faults``        the stricter deck and its report reader on six
                                 small cases
``fill-timing``                  both levels extracted with their metal fill as
                                 grounded metal and timed in both modes at slow
                                 and fast against sign-off's slack of every
                                 endpoint, and the flat design on those
                                 parasitics, in ``build/fill_timing``
``fill-timing-faults``           the fill timing check on four broken inputs
``ci``                           everything that CI runs, in the two lanes below
``clean-B``                      removes ``build/B``
===============================  ======================================================

The top's stages make the tile's views first. ``stap-gds`` makes the tile's
GDS before any of them, so that the views then come from the tile's final
database, and the top's GDS stage also depends on the tile's and the SRAMs'
GDS that it merges. Each sign-off target writes to a folder of its own under
``build/signoff`` (``B.early``, ``B.early_synth``, ``B.quick`` and
``B.mutants``).

Each target makes the stages before it. A stage runs again only when the hash
of its inputs changes: its scripts, the block's settings and every file they
name, the SDC, the database of the stage before, the kit files and the tool
versions. The hashes are kept in ``build/B/stamps``, so a fresh checkout, whose
files all carry the same date, rebuilds only what is missing. Every stage
saves its database and the next one starts from it. Every OpenROAD session
and every sign-off run takes ``THREADS`` threads (4 unless you set it on the
command line, for example ``make stap-place THREADS=2``), and Yosys and ABC
take one. ``THREADS_B`` sets the count of one level alone, for example
``make stap-groute THREADS_stap_tile=8 THREADS_stap=4``. The thread count is
part of each stage's command, because a stage repeats exactly only at a fixed
count, so a change reruns the stages. The recorded builds ran every OpenROAD
stage at 8 threads, so they are repeated by, for example::

    make signoff THREADS=12 THREADS_stap_tile=8 THREADS_stap=8 SIGNOFF_FLAGS=--record

where ``SIGNOFF_FLAGS=--record`` has the whole sign-off run of each level
renew its rows of ``runs/signoff.csv``.

To run the tile flow on other RTL, for example while a unit is being written,
name the files on the command line::

    make stap_tile-place RTL_stap_tile="rtl/stap_pkg.sv ... rtl/stap_tile.sv"

Outputs
-------

========================================  ======================================
Path under ``build/B``                    Contents
========================================  ======================================
``1_synth.v``                             netlist from Yosys
``2_floorplan.odb`` to ``6_final.odb``    database of each stage
``STAGE.spef``, ``STAGE.CORNER.spef``     extracted parasitics of a routed
                                          stage, nominal and at each corner
``B.lef``                                 abstract of a hardened block
``B_slow.lib``, ``B_typ.lib``,            its Liberty at ``slow_1p08V_125C``,
``B_fast.lib``                            ``typ_1p20V_25C`` and
                                          ``fast_1p32V_m40C``
``logs/STAGE.log``                        tool output of each stage
``reports/STAGE_summary.txt``             worst slack, cell counts, area and
                                          utilization
``reports/STAGE_timing.txt``              worst setup and hold paths
``reports/scan_chains.txt``               flip-flops of each chain in shift
                                          order
``reports/stage_times.txt``               run time of each stage in seconds
``faults/``                               logs of ``check-faults-B``
========================================  ======================================

The summaries give setup slack at ``slow_1p08V_125C`` and hold slack at every
corner that the flow loads, with the SDC's 5% derates and uncertainty, and
the cell counts with and without buffers.

Every stage times the slow corner with wire capacitance 1.12 times the kit's
nominal figure and the fast corner with 0.88 times it, as sign-off does with
its maximum and minimum RC. Estimated wires take the scaled layer and wire RC
of the platform, and each extraction writes the nominal SPEF and one copy a
corner whose ``C_UNIT`` is scaled, the form in which sign-off writes its own.
With nominal wires throughout, the tile's final stage read +0.158 ns of setup
where sign-off read -0.379 ns on the same layout (run r04). Read with the
scaled copies, the flow gives sign-off's figure exactly.

Stages
------

Synthesis reads the RTL files of the design description that
``signoff/B.toml`` names (``designs/stap_tile.json`` for the tile) with
``read_slang`` and maps them against the slow Liberty. ABC runs with the clock
period and the area script of the platform, which gives faster logic on this
kit than the speed script. Kit cells that the RTL instantiates (the clock gate
``sg13g2_slgcp_1``) are kept, and flip-flops are named after the nets they
drive. Register arrays are mapped to flip-flops before the generic passes,
whose memory steps otherwise join neighbouring elements into wider words and
name the flip-flops by word, which broke sign-off's register matching at the
top (1,048 registers, run r05). The clean-up after ABC keeps flip-flops that
ABC proves constant after their first load, such as ``recip_er[5]``, since
the RTL register holds that value only once it is loaded.

The floorplan stage removes the buffers that ABC left (about one for every
logic cell), swaps every flip-flop for its scan equivalent, makes the outline
the pins and the macros from the block's ``floorplan.tcl``, and makes routing
tracks at pitches of 0.48 um across and 0.42 um up on Metal1 to Metal5. It
fails when a macro is not fixed, lies outside the core, is off the row and
site grid or overlaps another macro, because ``check_placement`` judges only
the standard cells. The scan swap must come before the power grid, because
``scan_replace`` crashes on this kit once the grid exists.

The power grid stage connects the cell supplies, builds the block's grid from
its ``pdn.tcl`` and fails if any supply pin is left unconnected.

Global placement is timing driven, and it keeps the buffers that its repair
puts on long nets, port nets among them. The chains are then stitched by the
procedure that ``scan_stitch`` names (below), and the pins that the RTL ties high or low are shared out so that
each tie cell drives at most eight nearby pins. Every flop of this kit has a
reset pin, which is tied high where the RTL has no asynchronous reset, so a
tie cell for each pin would add a cell for every flop.

The placement stage buffers every port, repairs slew, capacitance and fanout,
and legalizes. It fails on an illegal cell or macro placement, an unconnected
supply pin, or any finding of ``check_setup`` (an unclocked register, an
unconstrained endpoint, a loop or a missing port delay). Every stage also
fails when the SDC raises a warning, because OpenSTA only warns about a name
that matches nothing.

The clock tree stage runs in two OpenROAD sessions, because the tree builder
fails with CTS-0065 when it is called a second time in one session. The first
builds the tree of every clock with leaf clusters of at most eight sinks, since
the kit's fanout limit of 8 binds clock nets too, on 4x and 8x buffers under a
16x root. Given the whole buffer list, the builder took the 16x buffer for
nearly every branch of the tile. A block's ``clock.tcl`` can first take macro
clock pins off their clock (``set_aside_early_sinks``) and give them trees of
their own in the second session (``drive_early_sinks``). The second session
then reads the SDC again, so that the port budgets count from the tree's mean
arrival, repairs slew, setup (margin 0.05 ns) and hold (margin 0.08 ns) at
both corners, and legalizes. ``reports/cts_clock_arrivals.txt`` gives the
registers' arrivals at each corner and the arrival at every macro clock pin.

At the top the SRAMs and the tiles are the early sinks. Each group gets a 16x
root buffer on the ``clk`` port and a tree of its own. The SRAMs must arrive
0.70 ns before the top's registers (the review's R10), and each tile by its
own registers' mean latency, which its slow view gives in
``stap_tile_slow.latency``, so that the tile's registers see ``clk`` with the
top's. Where a group cannot be that early, the registers' tree is delayed
behind a root buffer and delay cells. The ``axi_clk`` tree is then delayed to
the mean arrival of ``clk``, and each group to its target, within 0.03 ns.
Each delay cell starts as ``dlygate4sd3`` and steps down to ``dlygate4sd2``,
``dlygate4sd1`` and ``buf_2`` while the arrival overshoots. The tree builder
ends the SRAM tree on leaves of five SRAMs each, so a ``buf_8`` beside every
SRAM clock pin drives it alone, to keep its slew under the SRAMs' limit of
0.60 ns.

Global routing first puts a diode beside each tile input and each top gate
that a tile output drives, because the tile's abstract carries no antenna
values, so the router cannot see the gates behind its pins. Metal2 gets 0.65
of its capacity removed, Metal3 0.5 (0.15 where Metal4 is the top layer) and
the layers above 0.15. After the route the stage repairs slew, setup and hold
with the routed estimate, reroutes incrementally and repairs antennas. Setup
repair can string rebuffer cells one after another on a net (17 on the
tile's worst path), so every rebuffer cell that drives only another one is
taken out, and a second setup repair sizes the paths again without new
buffers.

The route stage fills the rows with filler cells (no decap cells, which break
Metal1 rules beside some cells once routed), routes in detail and repairs
antennas in up to three rounds, each with the fillers taken out, new diodes
placed, the rows filled again and the design rerouted. The route-fix stage
destroys the wires of the nets named in the router's remaining markers and
routes them again, in up to three rounds, and extracts the parasitics. The
ECO stage reads them at each corner, repairs slew and capacitance, setup
(margin 0.02 ns) and hold (margin 0.05 ns), and legalizes the new and changed
cells with every other cell locked in place. It then frees the wires of every
net whose cells were added, moved, resized or rewired, routes them, and
repairs antennas in up to five rounds. The first round times its new buffers
on estimated wires, so a second session reads the extracted result at each
corner, typical included, and first mends the electrical misses that
sign-off would find (``flow/lib/electrical.tcl``): a tie cell whose loads
reach further than 500 um gets a tie of its own for each group of loads
within 100 um; a register clock pin over 130 ps of slew at typical (sign-off
allows 150 ps) gets a buffer of its own beside the register; a driver over
its slew or capacitance limit is sized up a step at a time, and a macro
output, or the strongest cell of its kind, gets a buffer beside it. SRAM
outputs are held to 57.6 fF, 90% of the 64 fF limit in their views. The
misses are read from the timer's report of the worst pins, because its
violator list and count compare each slack with zero at a tolerance of
1 fF and so drop a pin less than 1 fF over its capacitance limit. Such pins
passed the flow and failed sign-off twice, an SRAM output at 64.6 fF (run
r08) and an inverter at 300.6 fF (run r15). At the top every data input gets an ``sg13g2_buf_4`` of its own
at its pin, and every output a cell of its own there (a buffer, or for a
constant output a tie cell), unless its only cell already is one within
20 um of the pin; the tile keeps the older rule, a buffer only for an input
whose nearest load lies more than 100 um away. ``buffer_ports`` leaves out a
port whose loads are all buffers, and timing-driven global placement puts
long-wire buffers on some port nets, so on the release 1.1 top the first
cell of five data inputs and ``test_mode`` lay 237 to 1,236 um inside the
block, and their timing depended on the chip's driver. On the r12 top 50
data inputs and 32 outputs still had their first cell 6 to 62 um from the
pin, and two constant outputs shared one tie cell 3.3 mm away. The AXI4-Lite
pins stand over the eastern gap of the northern SRAM row, where the SRAMs'
halos leave 70 um of rows under 140 um of pins, so that the legalizer put
their new cells up to 92 um from the pins (run r13). The session therefore
first moves those 98 pins, in the same order and pitch, to the north edge
east of the last SRAM, where rows reach the edge, and every moved port
gets its cell there, which reroutes its net. The stage fails when a port is
left without its cell within 20 um after legalization. The session then resizes cells
on the failing paths without adding buffers, repairs hold, mends the misses
once more, legalizes the new and resized cells and reroutes the nets that
changed. Its antenna repair holds every metal to 180, 10% under the kit's
cumulative limit of 200. The kit's LEF gives the metals only cumulative
limits, which the ``-ratio_margin`` of ``repair_antennas`` does not narrow,
and OpenROAD leaves out the metal inside cells and macros, which the kit's
deck counts. Where the first round met timing, left no electrical miss and no
far input, the second passes its database and parasitics through unchanged,
byte for byte, so that the views of a met block do not change. On the
top's trial the first round ended at -0.483 ns and the second at -0.087 ns
(run r07); on the rebuilt top the second round also cleared every
electrical miss (run r08). The final stage adds metal
fill to the kit's density rules on the layers that the level owns (Metal1 to
TopMetal1 at the top, Metal1 to Metal5 in the tile). On Metal1 to Metal5 it
places shapes from 5 x 2 down to 1 x 1 um, 0.6 um apart and 0.42 um from
other metal on Metal2 and Metal3 and 1.2 and 1.0 um on the others, which
``scripts/fill_rules.py`` holds to the kit's fill rules (MnFil.a1, a2, b
and c), and TopMetal1 keeps the platform's rules (run r12). Neither the
flow's extraction nor sign-off's reads fill, so the stage then times the
block with a grounded copy of its fill (``flow/lib/fill_clearance.tcl``):
it writes the database out, and an OpenROAD session of its own
(``flow/lib/fill_extract.tcl``) copies the fill onto the ground net as
special wires, which the extraction reads, and extracts, since
``extract_parasitics`` drops the wires' patches from the database that it
reads. On the paths under 0.1 ns of setup slack there the stage removes the
fill within 1.5 um of each wire on the wire's own layer and within 0.5 um on
the routing layers above and below; a net still on such a path in the next
round gets 3.0 and 1.5 um, then 5.0 and 3.0 um. It clears for up to four
rounds and times once more (run r13). ``make fill-timing`` checks the
result against sign-off (integration guide, Fill and timing). Before the
fill, the stage gives each port's net the port's name
(``flow/lib/port_nets.tcl``), since the second ECO session leaves a moved
output's old net with it, which the Verilog writer would join to the port.
It writes ``6_final.odb``,
its DEF, a netlist without fill cells, and its parasitics at each corner.
TopMetal2 above the top belongs to the chip and TopMetal1 above a tile to the
top's straps. Until run r10 both levels filled every layer up to TopMetal2,
which left 4.21 mm2 of fill under the chip's TopMetal2 that the LEF did not
show. ``scripts/write_gds.sh`` merges the DEF with
the cells' GDS in KLayout, and fails on a missing view, an empty cell or a lost
via.

The views stage writes the abstract LEF and one Liberty view a corner from the
most advanced database of the tile (``6_final.odb``, ``5_route.odb``,
``4_cts.odb`` or ``4_place.odb``), the three corners side by side, each in an
OpenROAD session of its own, with the extracted parasitics of the view's
corner (``6_final.CORNER.spef``) once the tile is final, and fails on a
routed database without them. With several corners loaded, every view would
get the slow corner's clock-to-output and hide hold misses at the top. It
also writes the mean clock latency of the tile's registers at each corner.
Views made from ``4_place.odb`` have ideal clocks and estimated wires, so
timing at the top that rests on them is an estimate. The abstract obstructs
Metal1 to Metal5 over the whole tile, so the top routes no signal across a
tile.

``write_timing_model`` gives each check arc as one number and each
clock-to-output arc as a table over the load alone, both at the input slews
of the session, and it leaves every ``set_timing_derate`` out. The top drives
some tile inputs through long nets, with slews up to 2.0 ns at slow
(``bc_angle[0]``) against 0.17 ns at the tile's ``clk`` pin, so a view
written at an ideal edge read the tile's input setup up to 0.47 ns
optimistic. The session therefore writes a view at each pair of four clock
slews (0, 0.1, 0.2 and 0.4 ns) and five data slews (0, 0.3, 0.8, 1.6 and
2.4 ns), and ``scripts/view_liberty.py`` merges them into one view. Each check
arc becomes a table over the data pin's and the clock pin's slew, and each
clock-to-output arc a table over the clock's slew and the load. The mean
latency is measured after the views, because ``write_timing_model`` gave
clock-to-output arcs 90 ps too long at slow once the latencies had been read
in the same session.

The check arcs also carry the tile's own derates. For every input and edge,
at every pair of slews, ``flow/lib/view_derates.tcl`` times the worst setup
and hold slack from the pin with the 5% derates and without them, launched
from an ideal edge of its clock, and the merge adds the difference to the
arc. That difference is 5% of the data path and of the clock latency inside
the tile (up to 0.25 ns at slow, on ``scan_en``). The clock-to-output arcs
stay underated, because the top's own derates act on a macro's delay arcs as
on any cell's, while they leave its check arcs alone. The offsets are kept in
``stap_tile_ROLE.derates.tsv`` and the view at the ideal edge in
``stap_tile_ROLE.underated.lib``.

``make loop-timing-views`` times the tile pins as the top's sign-off does,
with the tile's views in place of its netlist, and ``make loop-timing``
times them flat. Run r10 compares the two.

Block settings
--------------

Each level has a folder ``flow/B`` with these files. ``setup.tcl`` must be
plain Tcl without tool commands, because make also reads it with ``tclsh`` to
find the files that it names.

=================  ============================================================
File               Contents
=================  ============================================================
``setup.tcl``      settings by stage, in the table below
``floorplan.tcl``  ``initialize_floorplan``, ``make_routing_tracks``, pins and
                   macros
``pdn.tcl``        voltage domain, grid and ``pdngen``
``scan.tcl``       optional, defines the procedure that ``scan_stitch`` names,
                   where a block's chains need more than a split by
                   location
=================  ============================================================

The top also has ``clock.tcl`` (its early sinks) and ``antenna.tcl`` (the
diodes at the tiles).

==========================  ===================================================
Setting                     Meaning
==========================  ===================================================
``top``                     top module
``sdc_files``               constraints that the flow reads
``flow_corners``            corners loaded in each stage, slow first
``report_corner``           corner of the setup reports
``synth_clock_ps``          ABC's delay target
``synth_blackboxes``        modules read as black boxes (a hardened block)
``extra_lefs``              LEF of macros and hardened blocks
``extra_libs(CORNER)``      their Liberty at each corner
``target_utilization``      cell and macro area over core area at the
                            floorplan
``utilization_tolerance``   allowed distance from it, as a fraction
``die_aspect``              die width over height
``min_routing_layer``,      signal routing layers
``max_routing_layer``
``pin_edges``               edge and name pattern pairs, first match wins
``supply_pin_layer``        layer of the block's supply pins
``macro_orientation``       master pattern and orientation pairs, first match
                            wins (optional, but once it is set every macro
                            must match a pattern)
``macro_halo``              halo in um that every macro must have (optional)
``tile_master``,            master of the hardened tiles and the widest channel
``max_tile_channel``        in um between neighbouring tiles (optional, both or
                            neither)
``scan_chains``             number of chains
``scan_stitch``             procedure that stitches the chains after global
                            placement (default ``stitch_scan_chains``)
``scan_chain_clocks``       chain and clock pairs of the top's own chains
``scan_enable``,            scan enable port, and the bus names of the chain
``scan_in_port``,           inputs and outputs
``scan_out_port``
``scan_first_stages``       instance patterns that no chain may end on (a
                            synchronizer's first stage)
``place_density``           target density of global placement
``cts_args``                options of the tree builder
``setup_margin``,           slack that timing repair aims for after the tree
``hold_margin``             and at global route, in ns
``tile_latency_file``       the tile's mean clock latency at the slow corner
                            (top only)
==========================  ===================================================

Constraints
-----------

Each level has one SDC for each mode, arranged by clock and interface.

=========  =================  ===========================================
Mode       Clock              Case analysis
=========  =================  ===========================================
``func``   ``clk`` 8.68 ns    ``scan_en`` = 0, ``test_mode`` = 0
``shift``  ``clk`` 40 ns      ``scan_en`` = 1, ``test_mode`` = 1
=========  =================  ===========================================

Both modes have a setup uncertainty of 0.26 ns and a hold uncertainty of
0.05 ns, derates of 0.95 early and 1.05 late on cells and nets, a fanout limit
of 8, inputs driven by ``sg13g2_buf_2`` and outputs loaded with 20 fF. Port
delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so that they stay right once the clock tree is built.

The flow reads the functional SDC with ``::flow_context`` set. The test pins
are then left free, so that placement and repair also see the shift paths,
and their paths get four cycles of the main clock, because they change only
between shift and capture at the 40 ns shift clock. The views are written
with ``::flow_context`` set to ``timing_model``, which also leaves out the
port drivers, because ``write_timing_model`` would count a driver into every
arc of the view.

Tile port budgets
~~~~~~~~~~~~~~~~~

Every path between the top and a tile runs in one cycle from a flip-flop on
one side to a flip-flop on the other, and the tile's ports land in or leave
port registers. Of the 8.68 ns cycle, 0.26 ns is uncertainty. The tile keeps
2.42 ns for its side of each port (input buffer, wire and setup of the port
register, or clock-to-output of the port register, wire and output buffer),
and its SDC sets 6.0 ns of input and output delay for the top's side. The top
holds its side of every tile port to 5.6 ns: the launching or capturing
flip-flop, the repeated route of up to about 1.5 mm between the boundary unit
and the farthest tile pin, and the fanout of the broadcast to four tiles.
The two sides then add to 8.02 ns, which leaves 0.4 ns of margin below the
cycle less its uncertainty. At placement the tile's worst input uses 1.15 ns
of its 2.42 ns, and its worst data output 0.79 ns.

In shift the tester and the top's wiring get half of the 40 ns cycle, so the
tile's shift SDC sets 20 ns of input and output delay.

Tile floorplan
--------------

The tile is square, with every port on the north edge, signal routing on
Metal2 to Metal4 and its grid on Metal4 and Metal5.

The side follows from the synthesized area at 62% utilization:

==============================================  ==============
Item                                            Area (um2)
==============================================  ==============
synthesized cells                               279,875
buffers left by ABC (1,095), removed            -10,125
scan swap, 2,186 flip-flops at +14.51 each      +31,718
cells at the floorplan                          301,468
core at 62%                                     486,239
==============================================  ==============

A square core of that area is 697.3 um wide. The core is made of 184 rows of
3.78 um and 1,456 sites of 0.48 um, which is 698.88 um by 695.52 um, or
486,085 um2 and 62.0%. The die is 705.6 um square, a multiple of both track
pitches, with margins of 3.36 um east and west, 3.78 um south and 6.30 um
north. Placement repair and the shared tie cells add about two points, so the
placed tile stands at about 64%.

The 167 signal pins lie on Metal2 along the north edge at a pitch of 2.88 um,
with 8.64 um between interfaces. ``clk`` is at the centre. The inputs from
the scheduler and the boundary unit lie west of it, in this order from the
west: ``sn_``, ``bc_quad``, ``bc_phase``, ``bc_angle``, ``ctl_``, and then
``tile_id``, ``rst_n``, ``scan_en``, ``test_mode`` and ``scan_in`` next to the
clock. The outputs lie east of it: ``scan_out``, ``sd_`` to the boundary unit
and ``dr_`` to the R banks. Each bus is in bit order from west to east.

The grid has Metal1 rails under the rows, Metal4 straps 2.0 um wide at a pitch
of 60.48 um, and Metal5 straps 2.0 um wide at a pitch of 30.24 um. The Metal5
straps run to the die edge and are the tile's supply pins. The top's TopMetal1
straps cross them and join them through TopVia1.

Scan
----

The RTL declares the scan ports and ties ``scan_out`` low. The flow swaps
every flip-flop for a scan flip-flop at the floorplan and stitches the chains
after global placement. The scan flip-flops are split at the median x into
one chain a half, and each half is run through in bands of four rows from the
north edge, away from the centre line and back, so that each chain starts
near its ``scan_in`` pin. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``,
every ``SCE`` is driven from ``scan_en``, and no chain ends on an instance
that matches ``scan_first_stages``. The clock gates take ``test_mode`` on
their test enable in the RTL. ``reports/scan_chains.txt`` lists each chain in
shift order. At the top, the floorplan check passes a chain through a tile
from its ``scan_in[j]`` pin to its ``scan_out[j]`` pin, since the tile's own
check traces the chain inside.

Floorplan check
---------------

``make check-floorplan-B`` runs ``scripts/check_floorplan.tcl``, which holds
the placed database and the floorplan database to the block's settings. It
prints one line for each check and ends with ``N passed, N failed``, and its
exit status is not zero when a check fails or a database is missing.

==================  ===========================================================
Check               Holds when
==================  ===========================================================
``utilization``     cell and macro area over core area at the floorplan is
                    within the tolerance of the target (tile 62%, top 56%,
                    2 points)
``outline``         the die's aspect is within 1% of the setting
``pin_edges``       every signal pin is on the edge that ``pin_edges`` gives
``pin_layers``      no signal pin is above ``max_routing_layer``
``supply_pins``     every supply pin shape is on ``supply_pin_layer``
``routing_layers``  the database's top routing layer is ``max_routing_layer``
``macros``          every macro is fixed, has its halo and has the
                    orientation that ``macro_orientation`` gives its master,
                    and no macro's master is missing from that list
``keep_outs``       no cell lies inside a macro's halo
``tile_channels``   the instances of ``tile_master`` stand in one row at the
                    same y, and no channel between neighbours is wider than
                    ``max_tile_channel``
``chain_count``     the number of ``scan_in`` bits is ``scan_chains``
``chain_ends``      each chain runs from ``scan_in[k]`` to ``scan_out[k]`` and
                    does not end on a synchronizer's first stage
``chain_cover``     every scan flip-flop is on a chain
==================  ===========================================================

To see a check fail, move one tile pin to the south edge in a copy of the
placed database and check the copy::

    openroad -exit <<'EOF'
    read_db build/stap_tile/4_place.odb
    place_pin -pin_name dr_valid -layer Metal2 -location {352.32 0} -pin_size {0.32 0.96} -force_to_die_boundary
    write_db build/stap_tile/bad_south_pin.odb
    EOF
    make check-floorplan-stap_tile PLACE_DB=build/stap_tile/bad_south_pin.odb

It prints ``FAIL pin_edges: 166 of 167 signal pins on their edges {dr_valid on
south, not north}``, ends with ``9 passed, 1 failed`` and exits with status 2
from make. ``FLOORPLAN_DB`` points the utilization check at another floorplan
in the same way.

At the top, the SRAMs and the tiles must be in R0. The SRAMs then have their
pins on their south edges, facing the tiles, and the tiles have theirs on
their north edges, facing the SRAMs. A macro whose master matches no pattern
fails the check, so a new macro cannot pass unchecked. The tiles must stand in
one row, and no channel between two tiles may be wider than the 20 um that
the floorplan targets allow. The check prints each channel's width before
its verdict::

          channel g_tile\[0\].u_tile to g_tile\[1\].u_tile: 19.68 um
          channel g_tile\[1\].u_tile to g_tile\[2\].u_tile: 19.68 um
          channel g_tile\[2\].u_tile to g_tile\[3\].u_tile: 19.68 um
    PASS  tile_channels: 4 tiles, channels 19.68 to 19.68 um, limit 20.00 um

``tile_channels`` fails when fewer than two tiles are found or when only one of
``tile_master`` and ``max_tile_channel`` is set. The tile sets neither, so its
check has no ``tile_channels`` line.

``make check-floorplan-faults-stap`` shows both checks at work on the top. It
checks ``build/stap/4_place.odb`` as built, where every check must pass, and
then writes two broken copies to ``build/stap/floorplan_faults`` and checks
each through ``PLACE_DB``:

=====================  ==============================================  =================
Fault                  Change                                          Check that fails
=====================  ==============================================  =================
``flipped_sram``       the first SRAM by name (``g_bank[0]``) turned   ``macros``
                       to MX in place, which turns its pins north
``wide_tile_channel``  the second tile from the west moved 4.8 um      ``tile_channels``
                       east, which widens its western channel to
                       24.48 um
=====================  ==============================================  =================

A fault passes only when the check exits with an error and the intended check
is the only one that fails. The target fails when the database is missing,
when a copy cannot be written or when the check stops without its last line.
Logs are kept beside the copies. The verdict lines of a run are::

    PASS  clean: 12 passed, 0 failed on build/stap/4_place.odb (3 s)
    PASS  flipped_sram: FAIL  macros: 14 macros, 1 wrong {g_bank\[0\].u_sram.u_macro is MX, not R0} (4 s)
    PASS  wide_tile_channel: FAIL  tile_channels: 4 tiles, channels 14.88 to 24.48 um, limit 20.00 um {g_tile\[0\].u_tile to g_tile\[1\].u_tile is 24.48 um} (5 s)
    floorplan_faults stap: 3 passed, 0 failed

Stage checks
------------

The stages stop on the faults below. ``make check-faults-B`` shows each of
them at work: it plants every fault in a database of the block, in an
OpenROAD session of its own, and expects the stage checks to stop with the
check's own message. A first session on the database as built must pass
every check, so a check that always fails is caught too.

====================  ==================  ===================================  ========================
Check                 Stages              Stops on                             Fault
====================  ==================  ===================================  ========================
SDC warnings          every stage that    any warning while the SDC is read,   ``unmatched_name``
                      reads the SDC       such as a name that matches nothing
``check_setup``       place               an unconstrained endpoint, an        ``unconstrained_output``
                                          unclocked register, a loop or a
                                          missing port delay
``check_supplies``    pdn, place          a supply pin on no net               ``unconnected_supply``
``check_placement``   place               overlapping or misaligned cells      ``overlapping_cells``
``check_macros``      floorplan, place    a macro that is not fixed, lies      ``overlapping_macros``
                                          outside the core, is off the row
                                          and site grid or overlaps another
====================  ==================  ===================================  ========================

The tile takes the first four faults on ``4_place.odb``. The top takes the
SDC, supply and macro faults on ``3_pdn.odb``, where ``check_setup`` is left
out because the chains are not yet stitched. The SDC fault adds a file with
``set_input_delay 1.0 -clock clk [get_ports no_such_port]``, and the timing
fault reads a copy of the SDC without its ``set_output_delay`` lines. Note
that ``unset_output_delay`` would not serve, because ``check_setup`` stays
clean after it. The other faults disconnect the ``VDD`` pin of one cell,
move one cell onto another, and move the second macro onto the first. A run
on the tile prints::

    PASS  clean: setup supplies placement macros pass on build/stap_tile/4_place.odb (3 s)
    PASS  unmatched_name: the checks stop with 'Error: flow_faults.tcl, 97 1 warnings while reading ...'
    PASS  unconstrained_output: the checks stop with 'Error: flow_faults.tcl, 106 check_setup found problems, ...'
    PASS  unconnected_supply: the checks stop with 'Error: flow_faults.tcl, 106 1 supply pins are unconnected'
    PASS  overlapping_cells: the checks stop with 'Error: flow_faults.tcl, 106 DPL-0033'
    check_faults stap_tile: 5 passed, 0 failed

and the top ends with ``1 illegal macro placements`` for the macro fault and
``check_faults stap: 4 passed, 0 failed``. Logs and scratch SDC files are in
``build/B/faults``.

Top level
---------

The top ``stap`` holds four tiles, eight echo SRAMs
(``RM_IHPSG13_1P_512x64_c2_bm_bist``, 784.48 um by 191.34 um) and two R banks
(``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 um by 118.78 um). Its settings
are in ``flow/stap``. Signal routing uses Metal2 to Metal5 (Metal1 only for
pin access), and the grid Metal5 and TopMetal1, with the supply pins on
TopMetal1. TopMetal2 is left to the chip.

The tile's views are read from ``build/stap_tile`` (``stap_tile.lef`` and
``stap_tile_slow.lib``, ``_typ.lib`` and ``_fast.lib``). Set ``TILE_VIEWS``
to another folder with the same file names to run the top on other views.
The SRAMs' fast Liberty is at -55 C and stands in the -40 C corner.

Outline
~~~~~~~

The core is a 2.2:1 rectangle sized for 56% utilization, where the
utilization counts the cells, the SRAMs and the tiles over the core area.
The cell area is that of the first synthesis of the top at the floorplan,
after the ABC buffers are removed and the flip-flops are swapped for scan
flip-flops:

===============================================  ==============
Item                                             Area (um2)
===============================================  ==============
four tiles, 705.6 um square                      1,991,485
eight echo SRAMs                                 1,200,819
two R banks                                      141,701
top cells before the scan swap                   693,492
scan swap, 6,482 flip-flops at +14.51 each       +94,054
total at the floorplan                           4,121,551
core at 56%                                      7,359,912
===============================================  ==============

A 2.2:1 core of that area is 4,023.9 um by 1,829.0 um. Both sides are
rounded up to multiples of 30.24 um, which meet the row height and the site
width: 134 x 30.24 = 4,052.16 um and 61 x 30.24 = 1,844.64 um. The margins
are 3.36 um east and west and 3.78 um north and south, so the die is
4,058.88 um by 1,852.20 um (aspect 2.191), a multiple of both track pitches.
The north and south margins must be a whole row, because
``initialize_floorplan`` starts the rows on a multiple of the row height: with
3.36 um the core moved up by 0.42 um, the tiles hung below it and the
northern SRAMs 1.92 um above it, and every macro lay off the row grid. The
floorplan stage measures 55.3% utilization. The core is also wide enough for
the SRAM rows, which need 3,588.16 um.

Macros
~~~~~~

Macros are found by their masters and ordered by instance name. Every macro
is fixed, carries a halo of 40 um and has the rows within its halo cut, so no
cell lies within 40 um of a macro. This is the spacing at which ten SRAMs
routed on this kit. All positions below are in core coordinates.

=========================  ==========================================================
Macros                     Placement
=========================  ==========================================================
tiles 0 to 3               one row on the south edge (y = 0), west to east, 19.68 um
                           channels, the 2,881.44 um row centred (x = 585.12)
echo SRAMs 0 to 3          northern row, R0, y = 1,651.86, flush with the north edge
echo SRAMs 4 to 7          southern row, R0, y = 1,357.02
both SRAM rows             x = 232.32 + 934.56 k, so three gaps of 150.08 um
R banks 0 and 1            R0, y = 1,035.72, x = 2,759.04 and 3,455.52 (flush east)
=========================  ==========================================================

The two SRAM rows share one pitch, so the gaps of the southern row lie under
the joints of the northern row and every gap runs straight from the north
edge to the middle of the die. The channel between the rows is 103.5 um. The
SRAM pins are on their south edges: the northern row's read registers sit in
the channel and its nets leave through the gaps, and the southern row faces
the middle band of 651.4 um between it and the tiles. The tile channels are
narrower than two halos, so they hold no cells.

The R banks stand east in the middle band, 100 um apart, over tile 3 and the
region east of the tile row. Their pins face south, towards the tiles' drain
ports and the solver and filter logic beside the detector pins. Above them
202.5 um are left for the southern row's eastern SRAMs.

Soft blockages cover the three gaps of each SRAM row and the gap between the
banks, so global placement puts no logic there and repair can still place
buffers.

Pins
~~~~

Every port is found by its name and placed in bit order, on Metal3 on the
west and east edges at a pitch of 2.52 um, and on Metal2 on the north edge.

==================================================  =======  =================================
Ports                                               Edge     Centre
==================================================  =======  =================================
``s_echo_*``                                        west     middle band, y = 1,031.31
``m_det_*``                                         east     beside tile 3, y = 352.8
``scan_in``, ``scan_en``, ``test_mode``,            north    western SRAM gap, pitch 2.88 um
``scan_out``
``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``      north    centre SRAM gap, pitch 5.76 um
``s_axi_*``                                         north    eastern SRAM gap, pitch 1.44 um;
                                                             moved east of the last SRAM in the
                                                             second ECO session
==================================================  =======  =================================

The floorplan stage still places the AXI4-Lite pins over the eastern gap.
The top's second ECO session moves them to the north edge east of the last
echo SRAM and its halo, centred there, in the same order and at the same
pitch, so that each can have its own cell within 20 um (run r13). Moving
them in the floorplan would have rebuilt the whole top.

Power grid
~~~~~~~~~~

Metal1 rails under the rows climb to TopMetal1 straps 3.0 um wide, with VDD
and VSS alternating every 30.24 um (a pitch of 60.48 um for each net). The
straps run to the die edge over the SRAMs and the tiles and are the top's
supply pins. Over each SRAM a macro grid of Metal5 straps 2.0 um wide, every
10 um, crosses the SRAM's Metal4 supply pins and joins the TopMetal1 straps.
The 10 um spacing puts straps of each net over the short periphery pins
(``VDD!``, below 38.8 um) as well as over ``VDDARRAY!`` and ``VSS!``. Over each
tile, the TopMetal1 straps join the tile's Metal5 supply pins through TopVia1.
``VDD!`` and ``VDDARRAY!`` both connect to ``VDD``.

Scan
~~~~

Chains 0 to 7 run through the tiles and are wired to the top's ports in the
RTL. The top's own flip-flops form chains 8 and 9 on ``clk`` and chain 10 on
``axi_clk``, so no chain mixes the two domains. ``stitch_top_chains`` in
``flow/stap/scan.tcl`` (the ``scan_stitch`` of ``flow/stap/setup.tcl``)
stitches them after global placement, the flip-flops of each clock split by
x and ordered in bands as in the tile. No chain ends on the first stage of a
reset synchronizer.

Before it stitches, the procedure checks that each of chains 0 to 7 enters a
tile at ``scan_in[j]`` and leaves the same tile at ``scan_out[j]``, following
the buffers that global placement puts on the port nets, and it fails
otherwise. The stock ``stitch_scan_chains`` fails on any chain whose port
reaches a hardened block, so that it can never join a tile's chain to the
top's flip-flops. ``reports/scan_chains.txt`` names the tile of each chain
through a tile.

To see the floorplan check fail on a chain through a tile, move ``scan_out[2]``
onto the net of ``scan_out[3]`` in a copy of the placed database::

    openroad -exit <<'EOF'
    read_db build/stap/4_place.odb
    set block [ord::get_db_block]
    set port [$block findBTerm {scan_out[2]}]
    $port disconnect
    $port connect [[$block findBTerm {scan_out[3]}] getNet]
    write_db build/stap/bad_tile_chain.odb
    EOF
    make check-floorplan-stap PLACE_DB=build/stap/bad_tile_chain.odb

It prints ``FAIL chain_ends: 9 of 11 chains run from scan_in[k] to
scan_out[k] {chain 2 ends at nothing after 0 flops} {chain 3 ends at nothing
after 0 flops}`` and ends with ``11 passed, 1 failed``.

Constraints
~~~~~~~~~~~

``constraints/stap_func.sdc`` and ``constraints/stap_shift.sdc`` create
``clk`` and ``axi_clk`` on their ports with aligned rising edges, at 8.68 ns
and 17.36 ns in ``func`` and both at 40 ns in ``shift``. Every path between
the two clocks is timed. The chip keeps their pins within 0.15 ns of each
other, and that skew is added to the setup and hold uncertainty of the paths
between them (0.41 ns and 0.20 ns).

===================  ============  ==================  =================
Ports                Clock         func budget (ns)    shift budget (ns)
===================  ============  ==================  =================
``s_echo_*``         ``clk``       3.9                 10.0
``m_det_*``          ``clk``       3.5                 10.0
``s_axi_*``          ``axi_clk``   8.7                 10.0
``scan_in[9:0]``,    ``clk``       2.17                10.0
``scan_out[9:0]``
``scan_in[10]``,     ``axi_clk``   4.34                10.0
``scan_out[10]``
``rst_n``            ``clk``       bound of 8.68       10.0
``axi_rst_n``        ``axi_clk``   bound of 8.68       10.0
===================  ============  ==================  =================

Every budget counts from the mean clock arrival at the registers. The scan
ports are also timed in ``func``, where a scan output is a functional
register's output, at a quarter of their clock's period as in ``shift``.
In ``func`` the resets are asynchronous and reach only the first stage of
their synchronizers, so each has ``set_max_delay 8.68 -ignore_clock_latency``
and no hold check. In ``shift`` the synchronizers pass the pins through and
the tester drives them in step with the shift clock, so they take the shift
budget. In the flow the test pins are free and get 2.17 ns with four cycles,
as in the tile, and the resets keep their hold check with a zero input delay,
so that the flow repairs the hold that ``shift`` checks (0.060 ns short at
``axi_rst_n`` in run r05, where the flow had no hold check on them).

Placement
~~~~~~~~~

The top runs through the shared targets (``make stap-place``) with the
tile's views from its placed database, timed at ``slow_1p08V_125C`` with the
SDC's derates and uncertainty. The first run, made with scripts of its own
before the top joined the shared flow, is kept for comparison. Its global
route used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4
and Metal5. The shared flow has no global route stage yet.

=====================================  ================  ================  ================
Figure                                 First run,        First run,        Shared flow,
                                       placement         global route      placement
=====================================  ================  ================  ================
die                                    4,058.88 x                          4,058.88 x
                                       1,851.36 um                         1,852.20 um
cells (without buffers)                57,546 (48,347)                     56,632 (48,127)
scan flip-flops                        6,482                               6,649
cell area                              870,371 um2                         877,340 um2
utilization, with macros               56.4%                               56.3%
worst setup slack                      -0.881 ns         -2.079 ns         -1.112 ns
total negative setup slack             -10.65 ns         -595.0 ns         -9.57 ns
worst hold slack, slow and fast        -24.2, -25.3 ns                     -0.557, -0.231 ns
routing overflow, every layer          ..                0                 not run
=====================================  ================  ================  ================

The shared flow's figures are those of a clean checkout, with the RTL and
SDC as committed. In the first run the worst path lay inside ``u_boundary``
(``a_q[17]`` to ``a_q[71]``), a chain of about 60 gates of chained carries
within one cycle, and the next in ``u_cmac`` (-0.47 ns). In the shared
flow's run the worst paths run from ``line_active`` into the 32-bit counter
``u_perf.line_count`` (-1.112 ns at bit 31, -0.688 ns at bit 28). Both are
matters for the RTL rather than the floorplan. The first run's hold misses of
24 ns came from the multicycle paths of the test pins into ``axi_clk``
registers, and went once the SDC counted them in each capture clock's own
periods. The first run's global route had no overflow, so the SRAM gaps and
the channel between the rows route. Layer usage was 29% on Metal2, 37% on
Metal3, 8% on Metal4 and 18% on Metal5.

At the slow corner the echo SRAMs ask for about 0.85 to 1.0 ns of hold on
``A_DIN`` and ``A_BM`` at the slews seen here, and the registers beside them
miss it by up to 0.56 ns. The clock tree is meant to clock the SRAM pins
about 0.7 ns early, with delay cells for the rest, so hold at the macros is
left to that stage.

Continuous integration
----------------------

``.ci/run`` installs what is missing (make, tcl, git and numpy), checks that
the machine's own tools are on ``PATH``, makes the build folder (or the
folder that its link names) and runs ``make ci`` with ``THREADS=15`` unless
you set ``THREADS``. ``make ci`` runs the steps below in two lanes side by
side. The mutants lane holds step 6 alone, and the other lane runs every
other step in order. Each step runs even when an earlier one has failed.
``make ci`` prints ``ci: [N/20] STEP, THREADS=T, log build/ci/STEP.log``
before each step and ``ci: [N/20] STEP passed in S s`` after it, and ends
with a line such as ``ci: 20 of 20 steps passed, T s``. Each line of a step's
output is printed as it comes, with the step's name in front
(``stap-place| ...``), and ``build/ci/STEP.log`` keeps the lines without it.
``make ci`` exits with status 2 when a step fails, and ``.ci/run`` then
prints ``ci: FAILED``. ``make ci CI_PLACE_TOP=0`` leaves out the last four
steps.

====  ===============================  ==============================================  =======  ==========
Step  Target                           What it checks                                  Lane     Time (s)
====  ===============================  ==============================================  =======  ==========
1     ``signoff-lock``                 the locked files                                other    1
2     ``design-files``                 file lists of both design descriptions          other    1
3     ``model-tests``                  ``tests/model/run_all.py`` and                  other    4
                                       ``tests/model/test_schedule.py``
4     ``quick-stap_tile``              lock, design and bench of the tile              other    41
5     ``quick-stap``                   lock, design and bench of the top               other    33
6     ``mutants-stap``                 the top's mutants                               mutants  1,575
7     ``coverage-stap``                line and branch coverage of the bench           other    297
8     ``xprop``                        the four-state simulation                       other    5
9     ``loop-latency``                 the R element and row loops and the line        other    56
                                       latencies in simulation
10    ``stap_tile-place``              the tile's flow through placement               other    58
11    ``check-floorplan-stap_tile``    the tile's floorplan and scan targets           other    2
12    ``early-stap_tile``              early sign-off on the tile's ``4_place.odb``    other    11
13    ``check-faults-stap_tile``       the stage checks on broken tile databases       other    8
14    ``stap-synth``                   the tile's views and the top's synthesis        other    83
15    ``early-synth-stap``             early sign-off on the top's ``1_synth.v``       other    46
16    ``check-faults-stap``            the top's floorplan and power grid, and the     other    26
                                       stage checks on broken copies
17    ``stap-place``                   the top's flow through placement                other    326
18    ``check-floorplan-stap``         the top's floorplan and scan targets            other    6
19    ``check-floorplan-faults-stap``  the top's floorplan check on a flipped SRAM     other    16
                                       and a widened tile channel
20    ``early-stap``                   early sign-off on the top's ``4_place.odb``     other    40
====  ===============================  ==============================================  =======  ==========

The times come from ``env -i PATH=$PATH HOME= bash .ci/run``, at its
default of ``THREADS=15``, in a fresh clone of commit d6c8339 with an empty
build folder (run r10). The machine was not quiet: the top's release
sign-off (``-j 6``) and two density runs (``-j 3``) ran beside it, and CI ran
at a lower priority. The mutants lane ran at 9 threads and the other lane at
6. The run took 1,575 s, the time of the mutants lane, and the other lane's
steps added up to 1,044 s. Step 19 came later and took 16 s on its own
(``make check-floorplan-faults-stap THREADS=3``, beside another build). An
earlier run of the lanes at ``THREADS=4``, at commit 12c0296 on a machine
kept at a load of about 13, took 2,401 s. Before the lanes, at commit
8545d35, ``.ci/run`` took 2,966 s at ``THREADS=6``, ``make mutants-stap
THREADS=4`` alone 2,507 s and ``make coverage-stap THREADS=4`` 368 s, and
every step waited for the one before. CI stays over the specification's
aim of 20 minutes, because the mutants check runs ``long_line`` three times
one after another (twice before any mutant and once for the mutants that the
listed runs do not catch). Step 9 builds with Verilator on two threads
whatever ``THREADS`` is. A stage that is up to date is not run again, so a
second run takes little more than the sign-off steps.

Lanes and threads
~~~~~~~~~~~~~~~~~

The other lane takes two fifths of ``THREADS``, rounded down, and the
mutants lane the rest, with at least one thread each. You can set
``CI_MUTANT_THREADS`` and ``CI_OTHER_THREADS`` on the command line instead.

=========  ============  ==========
THREADS    Mutants lane  Other lane
=========  ============  ==========
4          3             1
8          5             3
15         9             6
=========  ============  ==========

The OpenROAD stages of CI run at the other lane's count. Because the thread
count is part of each stage's command, ``make ci`` in a build folder that was
made at another count runs those stages again.

The split follows from how the mutants check spends its time. It first runs
every bench run twice with no mutant on, the second time from a start of all
ones, and each ``long_line`` run takes about 300 s on one thread while the
other threads wait. In the run above this took from 52 s to 682 s. Each
mutant is then run against the eleven listed runs, shortest first, and only a
mutant that none of them catches goes on to ``long_line``. Nine mutants do
so: 4, which it catches, 7, which is set aside, 8, 28 and 101, which are
proved equivalent afterwards, and the four survivors of the bench guide. Each
holds a thread for 400 to 460 s at this load, so 3 threads take three rounds
of them, and so do 4. With 9 threads they can all run at once, and the
mutants lane should then end at about three ``long_line`` runs plus the
draw, near 1,300 s on a quiet machine. With other runs beside it, the lane
took 1,575 s at 9 threads (run r10). The
other lane needs about 1,300 s on one thread, over half of it coverage's own
``long_line`` run and the top's placement, so two fifths of the threads
leave it well ahead of the mutants.

Four-state simulation
---------------------

The four-state simulation runs the whole top in Icarus Verilog with every
register, SRAM word and latch starting at X, and checks that no control
output of ``stap`` is ever unknown (X or Z) once its reset has been released.
Registers in the data path may lack a reset, and the SRAM contents start
unknown, so the run shows that neither reaches a control output. The checked
outputs are the control outputs of the interface document (Top ports):

=================================================================  ===========
Output                                                             Clock
=================================================================  ===========
``s_echo_ready``, ``m_det_valid``, ``m_det_last``                  ``clk``
``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,             ``axi_clk``
``s_axi_bresp``, ``s_axi_arready``, ``s_axi_rvalid``,
``s_axi_rresp``
=================================================================  ===========

Icarus cannot read the RTL as written, because it does not support the
unpacked array parameters of ``stap_sched_pkg``. The RTL files of
``design.json`` are therefore turned into one plain Verilog module by
``tests/xprop/convert.tcl``, which runs ``read_slang``, ``proc`` and
``write_verilog`` in Yosys with no optimization. The module keeps every
register without an initial value. The flops behind the RTL assertions are
the only ones with an initial value, and the script removes it. Case
statements are turned into trees of ``?:`` by ``pmuxtree``, because
``write_verilog`` would otherwise print them as ``casez`` functions that take
the default branch on an unknown select. The testbench
``tests/xprop/xprop_tb.sv`` runs the module with the kit's functional models
of both SRAMs and its model of the clock gate ``sg13g2_slgcp_1``. The
synthesized netlist was not used instead, because the top's netlist holds the
tiles as black boxes, and a gate-level run would need both levels' netlists
joined and the kit's cell models, whose timing checks Icarus only partly
reads.

Running the simulation
~~~~~~~~~~~~~~~~~~~~~~

===================  =================================================  ========
Target               What it runs                                       Time (s)
===================  =================================================  ========
``xprop``            reset, idle inputs and a burst of traffic          5
``xprop-line``       the same, then three pulses and a whole line       120
``xprop-fault``      the short run on two modules with a reset removed  8
===================  =================================================  ========

Each target writes to a folder of its own under ``build/xprop``
(``short``, ``line``, ``m_det_last`` and ``s_axi_bresp``), which you can move
with ``XPROP_BUILD``. The folder holds the converted module ``stap.v``, the
logs of Yosys and Icarus, and the simulation log ``xprop.log``. To run the
simulation on other RTL files, name them in ``XPROP_RTL``. A missing tool,
kit model or RTL file, an initial value in the converted module, a compile
error and a run of more than 120 s (900 s for ``xprop-line``) all fail the
target.

Both resets are asserted at 0 ns and each is released after four rising edges
of its own clock, ``rst_n`` at 30.38 ns and ``axi_rst_n`` at 56.42 ns. Every
control output is sampled on each falling edge of ``clk`` from the edge after
its reset is released. The inputs are held idle for the first 200 cycles,
with every valid low and every ready high. A burst of traffic follows, in which
ten AXI4-Lite reads and writes (among them an SLVERR write, an unmapped read
and a commit with enable set) run alongside 24 echo samples while
``m_det_ready`` toggles every cycle, and the run ends with 100 idle cycles.
Data, address, strobe and last inputs are X whenever their valid is low, so a
control that takes them unqualified turns unknown as well. ``xprop-line``
then completes the pulse, sends two more and waits for the 512 outputs of
the line, with ``m_det_ready`` low one cycle in three.

Every control output must also be unknown before the first clock edge. A
control that is known there has an initial value, or the run is not
four-state, and the run then fails as well. The reads of ``ID``, ``LOADING``
and an unmapped address and every write response are compared with the
interface document, and every handshake must complete within a set number of
cycles, so a run whose traffic stalls cannot pass.

The run prints each control output when it first turns unknown and ends with
one line::

    xprop: PASS, 12 control bits known in all 461 cycles after reset

or, for example, ``xprop: FAIL, m_det_last unknown at cycle 0, 0 traffic
errors, 0 control bits known at the start``, where cycles count ``clk`` edges
from the release of ``rst_n``.

Faults
~~~~~~

``make xprop-fault`` copies one module into the build folder, removes the
reset branch of one control flop from the copy, and runs the short
simulation with the copy in place of the module. It passes only when the run
fails and names that output.

==================  =================  =================================================
Module              Flop               Result
==================  =================  =================================================
``det_out``         ``m_det_last``     unknown from cycle 0 to the end of the run
``axi_regs``        ``s_axi_bresp``    unknown from cycle 3 until the first write
==================  =================  =================================================

Limits
~~~~~~

The converted module is more pessimistic than an RTL simulator, since an
unknown select of an ``if`` or ``case`` gives X rather than the ``else`` or
default branch, as gates would. It is not the netlist that the flow builds,
in which synthesis has set undefined values to zero, swapped the flip-flops
for scan flip-flops and tied their reset pins. The kit's SRAM models treat an
unknown ``A_MEN``, ``A_WEN`` or ``A_REN`` as idle, so an unknown enable
leaves the memory and its output unchanged rather than unknown. The run is
zero-delay and holds one reset of both domains together. A reset of one
domain alone, metastability in the synchronizers and the shift mode are not
covered. The short run starts no line, so the echo SRAMs and the R banks are
read only in ``xprop-line``.

Flat timing
-----------

Sign-off times the top with the tile's Liberty view, so it leaves out the
paths inside the tiles and takes the view's arcs at the tile's pins. The flat
timing check times the top with its four tiles as netlists, from the final
netlist and extracted parasitics of both levels, in OpenSTA. A path that
crosses a tile's pins is then timed through the tile's own cells, wires and
clock tree.

Running the check
~~~~~~~~~~~~~~~~~

Run a whole sign-off of the tile and of the top first, with ``--out``
naming the folders below. Each folder must hold ``layout/final.v`` and
``parasitics/CORNER.spef`` for both corners. Then run::

    make flat-timing

which times both modes (``func`` and ``shift``) at ``slow_1p08V_125C`` and
``fast_1p32V_m40C`` with ``scripts/flat_timing.sh``, one OpenSTA session for
each pair, and prints one verdict line for each pair at the end.

==================  ===================================  ==========================================
Variable            Default                              Meaning
==================  ===================================  ==========================================
``FLAT_TOP``        ``build/signoff/stap``               the top's sign-off folder
``FLAT_TILE``       ``build/signoff/stap_tile``          the tile's sign-off folder
``FLAT_MODES``      ``func shift``                       modes, each read from ``constraints/stap_MODE.sdc``
``FLAT_CORNERS``    ``slow_1p08V_125C fast_1p32V_m40C``  corners
``FLAT_WORK``       ``build/flat_timing``                output folder
==================  ===================================  ==========================================

Each session reads one corner, because with several corners loaded the
generated clocks and views mix their latencies. It reads the standard cell
Liberty and both SRAMs' Liberty at that corner (the SRAMs' ``fast_1p32V_m55C``
view stands in for -40 C), the tile's netlist and then the top's, and links
``stap``. It then reads the top's SPEF, and the tile's SPEF once for each of
``g_tile[0].u_tile`` to ``g_tile[3].u_tile`` with ``read_spef -path``. The
top's SDC is read last, with ``::clock_tree_built`` set to 1 and
``::flow_context`` unset, as sign-off reads it, and every clock is
propagated. The tile's SDC is not read, since the tile's ports are internal
pins of the flat netlist.

A run takes about a minute and writes ``build/flat_timing/MODE/CORNER/``:

=====================  ===============================================================
File                   Contents
=====================  ===============================================================
``report.txt``         inputs, annotation counts, mean clock arrivals, worst slacks,
                       violating endpoints, and the worst setup and hold paths across
                       the boundary and overall, with clock paths expanded
``unannotated.txt``    OpenSTA's list of drivers without parasitics
``sta.log``            the whole session
``verdict.txt``        the verdict line
=====================  ===============================================================

A path crosses the tile boundary when it passes through a pin of a tile
instance. The report gives the worst slack of these rows:

=======================  ===================================================
Row                      Paths
=======================  ===================================================
overall                  every timed path
across the boundary      through any pin of a tile
into a tile              through an input pin of a tile, from the top or
                         from another tile
out of a tile            through an output pin of a tile
tile to tile             out of one tile and into a tile through the top's
                         logic (``no path`` when there is none)
=======================  ===================================================

Each section of worst paths holds the worst path of every path group, worst
first. Setup includes recovery, and hold includes removal.

Verdicts
~~~~~~~~

Each pair ends with a line in this form, slacks in ns::

    flat_timing MODE CORNER: VERDICT setup S hold S, boundary setup S hold S, violating endpoints setup N hold N

=========  ===========  ========================================================
Verdict    Exit status  When
=========  ===========  ========================================================
``PASS``   0            every slack is met
``FAIL``   1            a slack is negative, which is a timing result
``ERROR``  2            the run is broken: a missing or empty file, a tile
                        instance that is not found or not linked, a loaded
                        driver without parasitics or a partly annotated one, a
                        warning while the SDC is read, an empty report
                        section, an unparsed line, a crash, or more than
                        1800 s
=========  ===========  ========================================================

``make flat-timing`` runs all four pairs even after a failure and exits with
the highest status, so make reports ``Error 1`` for a timing miss and
``Error 2`` for a broken run. Note that sta also exits with 1 on a Tcl error,
so the driver takes a status only together with the verdict line that
matches it.

A driver whose net has no load, such as a dummy clock load of the tree, is
counted in the report but needs no parasitics. Warnings while the SPEF files
are read are counted and listed in the report without failing the run. Note
that the netlist must hold every cell that its SPEF names. The extraction
keeps the antenna diodes as nodes of each net, so a netlist written without
them, such as the flow's ``6_final.v``, splits those nets' RC networks, and
the run stops on the partly annotated drivers.

The SDC counts the port budgets from the mean clock arrival of every
register. In the flat run that mean takes in the tiles' flip-flops and the
SRAMs, which the top's sign-off leaves out as macros, so the budgets of the
top's ports move by the difference. The report gives both means for each
clock and the difference between them.

Faults
~~~~~~

``make flat-timing-faults`` runs the check on broken inputs at
``FLAT_FAULT_MODE`` and ``FLAT_FAULT_CORNER`` (``func`` and
``slow_1p08V_125C``), in ``build/flat_timing/faults``. It passes only when
every run ends with the verdict below, and with exit status 2 for an
``ERROR``.

==================  ====================================  ==============================================
Fault               Input                                 Verdict
==================  ====================================  ==============================================
``missing_spef``    the tile's folder without parasitics  ``ERROR missing or empty file ...``
``removed_net``     the tile's SPEF without its first     ``ERROR 4 loaded drivers without parasitics``
                    loaded net
``wrong_instance``  ``g_tile[4].u_tile`` in place of      ``ERROR tile instance g_tile[4].u_tile not found``
                    ``g_tile[3].u_tile``
``unmatched_name``  the SDC with a delay on a port that   ``ERROR 1 warnings while reading ...``
                    does not exist
``cut_boundary``    the SDC with a false path through     ``ERROR no constrained path across the boundary``
                    every tile pin
``timing_miss``     the SDC with 50 ns of setup           ``FAIL setup -50...``, exit status 1
                    uncertainty
==================  ====================================  ==============================================

To try the check on one level alone, give ``none`` for the tile's folder and
name the design, for example
``scripts/flat_timing.sh --design stap_tile build/signoff/stap_tile none func
slow_1p08V_125C``. The level is then timed with its own SDC, and its ports
take the place of the tile pins in the rows above.

Hand-off
--------

The hand-off holds every view of the top that the chip needs: the layout, the
abstract, the timing views, the netlists of both levels, their parasitics and
the constraints. It is made from the final databases of a finished build and
leaves them as they are. Run it once the top's GDS is built, with the thread
counts of the recorded build, so that no stage runs again::

    make handoff THREADS=4 THREADS_stap_tile=8 THREADS_stap=8 HANDOFF_RUN=r09

``THREADS`` sets the threads of each session of the hand-off itself, and
``HANDOFF_RUN`` names the run in the manifest (``unnamed`` if you leave it
out). The target empties ``build/handoff`` and ``build/handoff_logs``, prints
the progress of each of its seven steps and takes about nine minutes (554 s
for run r08 at commit 1e9b8d4, 480 s for run r09 at commit 5c51ee1).
Nothing in either folder is committed.

==========================================  ==========================================================
File in ``build/handoff``                   Contents
==========================================  ==========================================================
``stap.gds``                                the top's final GDS with the tiles and SRAMs merged, the
                                            file that sign-off reads
``stap.lef``                                abstract: size, pins with their layers, obstructions on
                                            Metal1 to TopMetal1 and antenna figures
``stap_MODE_ROLE.lib``                      Liberty view of mode ``func`` or ``shift`` at the slow,
                                            typical or fast corner
``stap.v``, ``stap_tile.v``                 netlists for timing, without fill, decap and tap cells
``stap_lvs.v``, ``stap_tile_lvs.v``         netlists for LVS, with every cell and the supply pins
``stap.CORNER.spef``,                       extracted parasitics of each level at each corner
``stap_tile.CORNER.spef``
``stap_MODE_ROLE.sdc``                      constraints of mode ``func`` or ``shift`` at the slow,
                                            typical or fast corner, standing alone
``manifest.tsv``                            run name, commit, and size and SHA-256 of every file
==========================================  ==========================================================

The target stops when an input is missing or empty, when a session ends with
an error or prints a warning, when the GDS lacks a macro that the DEF places,
and when a view is missing, empty or not in the list above.

Antenna figures
~~~~~~~~~~~~~~~

OpenROAD's abstract has no antenna figures, so ``scripts/handoff_lef.tcl``
adds them from the layout. Each input gets the gate area that its net reaches
inside the block (``ANTENNAGATEAREA``), and each output the diffusion area of
its driver (``ANTENNADIFFAREA``), summed over the connected instance pins from
the figures of the kit's cell LEF and the SRAMs' LEFs. A diode on an input's
net adds its diffusion area to that pin. A net that enters a tile, whose
abstract has no figures, is followed inside the tile's final database. The
four unread address bits (``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``)
have nothing on their nets and get no figure. Note that the top buffers every
port, so in run r08 no port net reaches a tile or an SRAM directly.

Netlists
~~~~~~~~

The timing netlist keeps the antenna diodes, because the extracted SPEF holds
each diode's pin as a node of its net. Without the diodes, sta warned 4,096
times on the top's SPEF and left 120 drivers partly annotated.

Constraints
~~~~~~~~~~~

The project's SDC counts each port budget from the clock's arrival at the
register nearest the mean (``at_mean_arrival``), which only a session with the
layout can find. ``scripts/handoff_sdc.tcl`` generates the stand-alone files.
It reads the layout and its SPEF at one corner, sources the project's SDC as
sign-off does and records every SDC command as it runs. It then writes each
command again with its objects as names. An input delay gets the reference
register's clock arrival added and an output delay gets it taken off, the
late arrival for ``-max`` and the early one for ``-min``, as OpenSTA times a
reference pin. The arrival depends on the corner (for ``clk``, 2.40 ns late at
slow and 1.01 ns at fast in run r08), so each mode gets one file for each
corner, with the arrivals stated in its head. The comments of each paragraph
of the project's file come along, less those on the flow's own reading of it.

Each file is then read in sta with the hand-off's timing netlist and SPEF. It
must load without a warning and give the worst setup and hold slack, overall,
from the inputs and to the outputs, of the project's SDC on the layout within
0.5 ps.

Liberty views
~~~~~~~~~~~~~

Each mode has its own view at each corner, written by ``write_timing_model``
in a session with that corner alone. ``scripts/handoff_liberty.tcl`` reads
the mode's SDC as sign-off reads it, without the flow's context, so
``stap_func_ROLE.lib`` is written with ``scan_en`` and ``test_mode`` held at
0 and ``stap_shift_ROLE.lib`` with both held at 1. The session stops unless
both pins carry the mode's value. Neither view has an arc on the two test
pins, and each view holds only its own mode's arcs:

==============  =================================================  ================================================
Reset           ``func`` view                                      ``shift`` view
==============  =================================================  ================================================
``rst_n``       setup to ``clk`` at the first synchronizer stage,  setup and hold to ``clk`` through the
                no hold arc                                        synchronizer to the reset logic of 498 registers
``axi_rst_n``   setup to ``axi_clk`` at the first synchronizer     setup and hold to ``axi_clk`` through the
                stage, no hold arc                                 synchronizer to the reset logic of 462 registers
==============  =================================================  ================================================

The earlier single view of run r08 was written with both test pins free, so
its reset arcs took the test-mode paths in both modes. In ``func`` that made
``rst_n`` 3.0 ns and ``axi_rst_n`` 2.0 ns pessimistic at slow.

The top's SDC sets ``sg13g2_buf_2`` on every input, and
``write_timing_model`` would count that driver into every arc, so the session
holds ``set_driving_cell`` back while the SDC is read. A change to the SDC
itself would rerun every stage of the top. Each input gets the slew of that
driver instead, as the SDC step measured it in the same mode. With an ideal
edge at ``clk``, the clock tree's root buffers ran 0.2 ns faster than behind
the 0.66 ns slew of ``sg13g2_buf_2`` at slow, and every clock-to-output arc
came out that much short.

``write_timing_model`` moves every ``set_timing_derate`` aside while it
writes and has no option to keep them. An ``ocv_derate`` group in the view
was read by OpenSTA and not applied, and a factor on the check arcs cannot
stand in, because the missing margin is 5% of the data delay and of the clock
latency inside the block, while the arc is their difference. Each view is
therefore written underated in the Liberty session and finished by
``scripts/view_liberty.py`` in two steps.

The first step adds the block's own derates to the check arcs, as for the
tile (Stages, views). In the same session, ``flow/lib/view_derates.tcl``
times the worst setup and hold slack from every input with the 5% derates and
without them, each input launched from an ideal edge of its clock, and the
difference goes onto the input's setup or hold arc. A reset in ``func``,
which the SDC bounds by ``set_max_delay`` alone, is timed from the clock of
its first synchronizer stage for this. The clock-to-output arcs stay
underated, since the chip's derates act on them as on any cell's.

The second step corrects each pin for the way the chip sees it. A Liberty pin
is a capacitance alone, so the chip's driver sees the whole net at once,
while inside the block the wire's resistance shields part of it and its slew
reaches the first cell sooner. Behind ``sg13g2_buf_2`` at slow, ``clk``
therefore arrived up to 45 ps later behind its first buffers in the chip's
timing than in sign-off's, ``axi_clk`` up to 38 ps and ``scan_in[2]`` up to
42 ps (run r10).
The Liberty session records the arrival behind every input's first buffer or
inverter, or at its first other load, once from the ideal edge that the view
is written with and once behind the specification's driver.
``scripts/handoff_pin_delays.py`` links the underated view in a wrapper with
the same driver on every input and records the arrival at each pin. The
difference, taken over the pin's loads on the side that keeps the view from
being optimistic, moves the arcs:

================================  =============================================
Arc                               Change
================================  =============================================
setup at a data pin               plus the clock's delay error, less the data
                                  pin's
hold at a data pin                plus the data pin's delay error, less the
                                  clock's
clock to output                   less the clock's delay error
================================  =============================================

The correction holds for the specification's driver, which is also what every
port budget assumes. A stronger driver in the chip shields less, so the views
then read the inputs' setup slightly pessimistic and their hold slightly
optimistic.

Time the views with the 5% derates on cells and nets in your own SDC, as
sign-off does. They act on the clock-to-output arcs as they should. Do not add
``set_timing_derate -cell_check``, because the check arcs already carry the
block's derates, and a check derate would count them twice.

Manifest
~~~~~~~~

``manifest.tsv`` starts with two comment lines, the run name and the commit of
the checkout (with ``-modified`` added when the checkout has changes of its
own), followed by one row for each file with its name, size in bytes and
SHA-256.

Integrator's check
~~~~~~~~~~~~~~~~~~

The check times the top as the chip will, from the hand-off's LEF and Liberty
alone, and compares the slack at every port with sign-off's. Run it after the
hand-off::

    make handoff-check THREADS=3

``scripts/handoff_check.py`` writes a wrapper netlist with one ``stap``
instance and a port for each signal pin of the LEF, links it in OpenROAD with
the kit's LEFs and the hand-off LEF and the Liberty view of the mode, and
times it at slow, typical and fast, in both modes, with constraints written from the
specification's limits in ``signoff/stap.toml``:

==================  =======================================================================
Constraint          Source
==================  =======================================================================
clocks              ``[[timing.clock]]``: period and uncertainty of each clock of the view
port delays         ``[[timing.port]]``: the first entry that matches the port and mode, plus
                    the clock arrival that the hand-off SDC states (taken off for an output)
port clock          the related pin of the port's arcs in the Liberty view
drivers and loads   ``sg13g2_buf_2`` on every input, clocks included, and 20 fF on every output
test pins           ``[[inserted]]`` hold values in ``func``, the other value in ``shift``
resets              ``[[crossing]]`` resets in ``func``: ``max_delay_ns`` less the clock's late
                    arrival that the hand-off SDC states, from the pin, and no hold check
derates             0.95 early and 1.05 late on cells and nets, as sign-off requires
==================  =======================================================================

Sign-off's logs hold the slack at every output port but not at every input,
because it keeps only the worst path of each endpoint. The reference is
therefore a run of its own, ``scripts/handoff_reference.tcl``: the final
database with the tile's Liberty view, the final SPEF and the project's SDC,
read as sign-off reads them. It must give sign-off's slack at every output
check in ``timing/MODE/CORNER/sta.tsv`` within 0.5 ps, or the check stops.

Sign-off bounds each reset in ``func`` by ``set_max_delay 8.68
-ignore_clock_latency``. The view cannot be timed that way, because its reset
arc is the setup to the clock pin and already has the clock's latency inside
the block taken off. With the latency ignored, the resets read 1.8 ns
(``rst_n``) and 2.0 ns (``axi_rst_n``) optimistic at slow. The check
therefore counts the bound from the clock's late arrival, as it counts every
port budget, and keeps the clock latency. This costs the setup uncertainty of
0.26 ns, which sign-off's bound leaves out, so both resets come out
pessimistic, by up to 0.55 ns at slow. The remainder comes from the derates,
which the reset arcs now carry for the clock latency inside the block while
sign-off's bound ignores it, and from the synchronizers' clock, which arrives
a little off the mean register's.

``build/handoff_check/report.txt`` gives, for each port group and side, the
largest difference (wrapper slack less sign-off slack, positive where the
views are optimistic) with the port, mode and corner where it lies, and marks
every difference over 20 ps. A second table gives the range of differences
for each mode, corner, direction and side, and a third the largest optimism at
the inputs of each corner, which the check also prints as it ends.

=========  ===========  ===============================================================
Verdict    Exit status  When
=========  ===========  ===============================================================
``PASS``   0            no port is timed on one side only, and no port is optimistic
                        by more than 20 ps at any corner in either mode
``FAIL``   1            otherwise
``ERROR``  2            a missing or empty file, a session with an error or a warning,
                        a reference that differs from sign-off, or an unread arrival
=========  ===========  ===============================================================

The views of release 1.0, which lacked both corrections (Liberty views,
above), fail the check on the layout of that release: 1,611 checks are
optimistic by more than 20 ps, up to 400 ps at setup and 170 ps at hold at
slow (``rst_n`` in ``shift`` and ``scan_in[6]`` in ``func``). The views of
run r10 pass on the layout of that run, with these differences in ps
(``make handoff-check`` at commit 02ee523):

==============================  ===============  ===============  ===============
Ports, side                     Slow             Typical          Fast
==============================  ===============  ===============  ===============
inputs, setup (resets aside)    -9.7 to -1.3     -8.5 to -1.2     -8.4 to -0.9
inputs, hold                    -10.4 to -1.4    -9.7 to -1.2     -8.8 to -0.8
outputs, setup                  -0.5 to +5.8     -0.4 to +5.2     -0.1 to +5.5
outputs, hold                   -5.2 to +0.5     -4.7 to +0.4     -5.0 to +0.1
resets in ``func``, setup       -534 to -383     -433 to -332     -375 to -305
==============================  ===============  ===============  ===============

The views of run r12 pass on that run's layout (commit 9e608b4) with the
inputs -9.6 to -0.8 ps, the outputs -5.2 to +5.7 ps and the resets in
``func`` -532 to -374 ps.

``HANDOFF_DRIVER=CELL`` drives every data input from that cell in the
wrapper and in the reference, in place of the specification's
``sg13g2_buf_2``. The clock pins keep ``sg13g2_buf_2``, because their driver
moves every clock arrival of the reference away from sign-off's. With
``sg13g2_buf_2`` named so, the views of runs r10 and r12 pass as above, and
the integration guide (Views) gives the figures for the other buffers.

``make handoff-check-faults`` runs the check on two broken copies of the
Liberty views and takes the reference slacks of the last ``handoff-check``.
Each fault must end with exit status 1 and name its port in the verdict:

================  ===============================================  ================================
Fault             Views                                            Verdict
================  ===============================================  ================================
``broken_arc``    ``s_echo_data[0]`` with 0.5 ns less setup         ``FAIL``, optimistic at
                  margin                                            ``s_echo_data[0]`` (498 to 499
                                                                    ps at each corner, run r10)
``missing_arc``   ``m_det_data[0]`` without its clock-to-output     ``FAIL``, timed on one side
                  arc                                               only at ``m_det_data[0]``
================  ===============================================  ================================

Scan shift simulation
---------------------

The scan shift simulation checks that every chain of a final netlist shifts.
``make scan-flush-stap_tile`` runs ``scripts/scan_flush.py`` on
``build/stap_tile/6_final.v``, and ``make scan-flush-stap`` runs it on
``build/stap/6_final.v`` together with the tile's netlist, because the top's
netlist holds the four tiles as modules. The script first traces the chains
in the netlist and then shifts a pattern through all of them at once in
Icarus Verilog, in four states, with the kit's cell models and the functional
models of the SRAMs.

Chain trace
~~~~~~~~~~~

Each chain is followed from ``scan_in[k]`` through the scan flip-flops, from
``Q`` to the next ``SCD``, until it reaches a ``scan_out`` bit. Buffers, delay
cells, inverters and latches on the way are passed, and the inverters are
counted. The clock pin of every flip-flop is followed back through buffers,
inverters and clock gates to a port, and its ``SCE`` pin to ``scan_en``. The
check fails on any of these findings before it simulates:

==============  ===============================================================
Finding         Fails when
==============  ===============================================================
broken          the output of a flip-flop reaches no scan input and no
                ``scan_out`` bit
fork            it reaches more than one
wrong end       chain k ends at a ``scan_out`` bit other than k
two chains      a flip-flop is reached a second time
drivers         a net on a chain has more than one driver
clocks          a chain holds flip-flops of more than one clock port or clock
                polarity, or a clock comes from a cell or from a port that the
                shift SDC does not clock
enable          an ``SCE`` pin is not driven from ``scan_en`` through buffers
cover           a scan flip-flop is on no chain
==============  ===============================================================

The shift order of each chain is written to ``chains.txt`` in the work folder,
in the form of ``reports/scan_chains.txt`` of the flow, with the tile
instance in front of the tile's flip-flops at the top.

Flush
~~~~~

The testbench holds the pins that the shift SDC sets by case analysis
(``scan_en`` and ``test_mode`` at 1) and both resets inactive, ties the other
inputs low, and runs every clock of the shift SDC from one source at its
period of 40 ns, so ``clk`` and ``axi_clk`` have aligned edges. Each chain
gets a pattern of 0011 repeated past the longest chain, 64 random bits of its
own and the marker 11101101. A bit is driven on ``scan_in[k]`` at a falling
clock edge, and ``scan_out[k]`` must show it at the falling edge exactly L
cycles later, where L is the traced length of chain k, inverted if the chain
has an odd number of inverters. Every bit must match, and none may be X or Z.

Icarus evaluates the kit's zero-delay flip-flops in an order in which a
flip-flop's output can change before the same clock edge has reached a
flip-flop behind more clock buffers. That flip-flop then takes the new bit,
and the chain loses one. The script therefore writes a copy of the kit's cell
models into its work folder, in which every flip-flop and data latch has a
clock-to-output delay of ``SCAN_FLUSH_Q_DELAY``, 0.1 ns unless you give
``--q-delay``. The clock gates keep zero delay.

Running the check
~~~~~~~~~~~~~~~~~

=====================  ==============================  ===========================
Variable               Default                         Meaning
=====================  ==============================  ===========================
``SCAN_TILE_NETLIST``  ``build/stap_tile/6_final.v``   tile netlist, both targets
``SCAN_TOP_NETLIST``   ``build/stap/6_final.v``        top netlist
``SCAN_DIR``           ``build/scan``                  work folder, one
                                                       subfolder a level
=====================  ==============================  ===========================

For example, to check a netlist of the placed tile, write it from the database
with ``write_verilog`` in OpenROAD and run::

    make scan-flush-stap_tile SCAN_TILE_NETLIST=/tmp/stap_tile_place.v SCAN_DIR=/tmp/scan

The work folder holds the bench ``scan_flush_bench.v``, the patterns
``patterns.mem``, the copied cell models, ``chains.txt``, ``compile.log`` and
``simulate.log``. The script prints the chains as it traces them and the
bench's progress, and ends with one line::

    scan_flush stap_tile: PASS, 2 chains of lengths 1100 1101, 1176 bits each, 2279 cycles, simulated in 21 s (23 s)

A missing netlist, SDC or tool, a line that cannot be parsed, a cell without a
model, a compile error and a simulation that does not finish within four
hours all fail the target. The check needs Icarus Verilog 13. Version 12
leaves the delayed clock and data signals of the models' timing checks
undriven, so every flip-flop stays unknown, and the script stops on its
compile warning.

The netlists written from the placed and clock tree databases gave these
results, the top with the net fault below repaired in a copy. The top's
run is 136,051 cells for 6,215 cycles.

=========  ===================================================  ==========
Level      Chain lengths                                        Time (s)
=========  ===================================================  ==========
tile       1,100 and 1,101                                      23 to 30
top        1,100 and 1,101 in each tile, 3,069, 3,069 and 511   826 to 917
=========  ===================================================  ==========

Faults
~~~~~~

Each fault below was made in a copy of a netlist written from the placed
database, and each made the check fail.

===============================  ======================================================
Fault                            Result
===============================  ======================================================
``SCD`` on an undriven net       ``chain 0: broken after u_rot.a_q[593]$_DFF_P_``, and
                                 601 scan flip-flops on no chain
``SCD`` of neighbours swapped    one flip-flop on no chain, and chain 1 of 1,100
``SCE`` tied low                 ``scan enable of u_rot.p_q[255]$_DFF_P_ comes from
                                 scan_fault_tie (sg13g2_tielo), not scan_en``
``RESET_B`` tied low             592 of 1,176 bits of chain 0 wrong
clock behind four buffers        586 of 1,176 bits of chain 1 wrong at
                                 ``--q-delay 0``, and a pass at 0.1 ns
tile 0's ``scan_out`` crossed    ``chain 0: ends at scan_out[1], not at scan_out[0]``
one chain 8 flop on ``axi_clk``  ``chain 8: mixes clocks, 3068 on clk (...), 1 on
                                 axi_clk (...)``
===============================  ======================================================

The first five faults are in the tile and the last two at the top.

Netlists of the top written from the current databases fail on chain 8.
Scan stitching disconnects ``scan_out[8]`` from its net and connects the port
to the chain, but the old net keeps the name ``scan_out[8]``. That net is the
tie-low of the RTL's constant outputs and holds tile 0's ``tile_id``, the
SRAMs' BIST pins, ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``. The two nets are
separate in the database, but ``write_verilog`` writes the old net under the
port's name, so the netlist shorts the tie cell to the chain's output buffer.
The trace stops on ``net s_axi_bresp[0] = s_axi_rresp[0] = scan_out[8] ...
has 2 drivers``, and the flush alone gives X on 1,577 of 3,144 bits of chain
8, once for every 1 that the chain shifts out against the tie.

Limits
~~~~~~

The simulation has zero delay apart from the clock-to-output delay, so it
shows the chains' connections and not their timing, which the shift SDC
covers. The clock trees of the runs above are those of the clock tree
databases, not of the routed design. Capture, the functional path through
``D``, is not simulated. Four clock buffers in front of one flip-flop lost
bits at zero delay, but the clock tree netlists above passed at zero delay as
well.
