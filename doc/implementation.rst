Physical implementation
=======================

The block is laid out flat on ASAP7 with our own Tcl flow (``flow/``), driven by the
``Makefile``. This document derives the floorplan, clocking, power grid and timing budgets,
and says which of them have been built so far. Figures name the run that gave them, and
``runs/`` keeps the records.

Size
----

The first full synthesis (``runs/trial-netlist.rst``) gave 66,895 cells at ``LANES`` = 4,
nearest of three, four and five lanes to the planned 50,000, so ``LANES`` stays at 4. Most of
its 14,507 buffers only joined kept wire names, and since synthesis drops the keep
attributes after ABC (``runs/first-full-pass.rst``) the netlist has 53,660 cells, of which
3,513 are buffers. After the scan swap the standard cells cover 6,924 um2. The 19 macros
cover 10,654 um2:

.. list-table::
   :header-rows: 1

   * - Use
     - Count
     - Macro
     - Size (um)
     - Area (um2)
   * - bitstream FIFO, node stack, sine table
     - 9
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 6,320
   * - context store
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 1,124
   * - point queue, laser table
     - 5
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 1,806
   * - output FIFO
     - 1
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1,404

Utilization counts standard cells and macros over the core, so 52% gives
(6,924 + 10,654) / 0.52 = 33,804 um2. At 1.6 to 1 that is a core of 232.74 um by 145.26 um
(538 rows of 0.27 um, 4,310 sites of 0.054 um), inside a die of 237.06 um by 149.58 um.

Floorplan
---------

The data flow runs from the south edge (``s_axis``) up through the lanes to the converter at
the north centre (``m_axis``), so the core is cut into vertical slots, west to east:

.. list-table::
   :header-rows: 1

   * - Slot
     - Width (um)
     - Contents
   * - west edge
     - 10.06
     - AHB slave, first feed-through stage, fabric reset (fenced)
   * - strip 0
     - 21.64
     - lane 0 logic, its point queue at the north edge
   * - columns 0 and 1
     - 2 x 16.72
     - bitstream FIFO, context store and node stack of lanes 0 and 1, back to back
   * - strip 1
     - 23.20
     - lane 1 logic and point queue
   * - centre
     - 58.24
     - dispatcher (south), converter, output FIFO, sine and laser tables (north), registers
   * - strip 2
     - 23.09
     - lane 2 logic and point queue
   * - columns 2 and 3
     - 2 x 16.72
     - lanes 2 and 3
   * - strip 3
     - 21.47
     - lane 3 logic and point queue
   * - east edge
     - 8.16
     - second feed-through stage (fenced)

Each lane column stands from the south edge: bitstream FIFO, context store, node stack,
118.56 um in all with 0.48 um between macros. Abutting macros left a pin at the corner of a
context store too close to the FIFO's obstruction on M4 (``runs/first-full-pass.rst``). A
fourth macro would make 140 um, which leaves no room for halos in 145.26 um, so each point
queue stands at the north edge of its own strip. All macro pins are on one edge, so lanes 0
and 2 use R0 (pins west) and lanes 1 and 3 use MY (pins east), and every column faces its own
lane's logic. The slots other than the columns are sized to one placement density (0.367).
The centre has a floor of about 57 um, set by two macro widths, the 134 ``m_axis`` pins at
0.144 um and halos.

Macros keep a halo of 2.16 um at the sides and 0.54 um above and below. In front of each pin
face a soft blockage keeps room for about five hold buffers a pin, sized as five BUFx2 per
input over the macro's height (0.70 um for ``fakeram_256x64``, 1.62 um for the context
store). The pocket between two context stores of a column pair is enclosed by macros, so its
rows are removed.

Pins follow the interfaces: ``s_axis``, ``scan_*``, ``core_clk`` and ``core_rst_n`` on the
south edge near the centre, ``m_axis`` on the north edge between the output FIFO and the
sine table, AHB, ``fabric_clk``, ``fabric_rst_n`` and ``npu_in`` on the west edge, and
``npu_out`` on the east edge at the same heights and layers as ``npu_in``. The 1,088
feed-through wires cross the column pairs on M6 and the strips on M4 and M6.

At ``LANES`` = 3 the core is 210.17 um by 131.49 um, and the 118.56 um columns still fit. The
floorplan and power grid stages pass there (commit 4af065b): lane 2's point queue stands
9.8 um from column 2's pin face, and both supply nets pass the connectivity check. Placement
was not run at three lanes.

Clocks
------

``core_clk`` enters at the south centre. A root buffer at its pin drives an H-tree of our own
on M6 and M7 to six taps: one in each lane strip at the mean position of the lane's
registers, one for the converter and one for the port gate and the ungated registers. Every
clock net above the leaf buffers has a rule of triple width (96 nm) and double spacing on M6
and M7, and global routing keeps those nets to the two layers. Triple width cuts the
trunks' resistance to a third; double width is not allowed, because the deck forbids M6
and M7 wires whose width is an even multiple of the minimum. Left to itself, the detailed
router took 40 of the 164 trunk nets below M6 for a few microns (run of eb7e273). Much of
that wire lay under M9 strap columns, where the supply via stacks put an M6 and M7 pad at
every rail (``runs/pin-access.rst``). Those pads are 54 nm tall and a trunk must keep 72 nm
from them, so with VDD and VSS pads 270 nm apart no straight M6 trunk can cross a strap
pair, and the router stepped under the columns on M4 or M5 rather than on M7. A grid with
bands free of pads did not cure it (``runs/trunk-bands.rst``). The sixth ECO round
therefore routes the trunks alone, with M2 to M5 blocked outside small windows over their
pins, so that every step has to be made on M7 (see `Routing and ECO rounds`_), and no trunk
net now has wire below M6 beyond its pin stubs. Each lane and the
converter have their own clock gate, moved to its tap, and the dispatcher's and output
FIFO's port registers sit behind a gate of their own at the same depth, so that port
registers stay within 55 ps of the mean arrival. Below the taps the tree builder makes the
leaves, in clusters of at most 20 sinks within 30 um. Clock nets must keep their slew at
50 ps at every corner, and SS, where wires and vias count most, is the one that binds. The
tree builder joins the leaf buffers of a quadrant by a single net of up to 150 um, which
reached 122 ps at SS once extracted, so each such net is halved, with a buffer at the
centre of each half, until no net between clock buffers spans more than 40 um (half
perimeter of its loads). That still left nine pins above the leaves over 50 ps at SS
once routed, up to 76.7 ps, because the outer lanes' taps stood beyond their lane's clock
gate and some of the tree builder's buffers stood 40 to 100 um from all their loads. The
fifth ECO round moves one cell of each such net to balance the nets on its two sides, and
makes every buffer above the leaves SLVT, which takes about 45 ps off the insertion delay
(``runs/clock-slew-eco.rst``). The SRAM clock pins are taken off during clock tree
synthesis and then get a buffer each, about 20 ps ahead of their registers, which saves hold
buffers on their inputs. Delay buffers then balance the branches, and any register or SRAM
more than 70 ps ahead of the latest core sink gets one on its own clock net.
``fabric_clk`` enters on the west edge and reaches both feed-through stages and the AHB
slave through a buffered trunk on M6 and M7, with a repeater halfway along each arm.
Insertion delay must stay at or below 350 ps and skew at or below 80 ps. ``make
check-clock`` reports both at SS, TT and FF, with port skew, the worst clock slew against
50 ps, SLVT share, hold buffers and clock wire by layer, on any database from the tree on.
Sign-off's electrical check holds clock pins to the 100 ps data limit at SS and FF (its
report lists ``clkbuf_leaf_12_g_lane[2].u_lane.clk/A`` with a limit of 0.100 ns), and its
clocks check judges 50 ps at TT only, so the 50 ps at SS and FF rests on the own check.

Power grid
----------

Cells use the M1 and M2 rails. Straps are on M8 and M9 only, because signals use M1 to M7.
The rails are fed from M9: strap pairs of VDD and VSS, 1.6 um wide with 0.8 um between them,
one pair every 12.54 um, with via stacks down to every rail and every SRAM M4 stripe of their
net. The strap phase puts a pair over the middle of every context store, so every macro
column has a strap of each rail. A rail stack has two cuts a layer, so its M3 and M7 pads
block only a few tracks. Stacks as wide as the strap put a 1.5 um M3 bar across the vertical
tracks at every rail, and the router could not clear them (``runs/routing-trial.rst``). An
SRAM stack has four cuts a layer, the most whose M5 and M7 pads stay inside the deck's width
rules (480 and 640 nm, and never an even multiple of the minimum width). Where a strap
overhangs an SRAM's edge, or the boundary between two abutting SRAMs, pdngen builds no stack,
so the flow adds one there with as many cuts as the overlap holds (607 such crossings), and
draws one rectangle on each layer between M4 and M9 over both via pads of that layer, as
pdngen does for its own stacks.

M8 runs along the rails and is thin (0.4 ohm a square at sign-off), so it carries ties of
0.144 um in every row middle, VDD and VSS in turn, across the whole core. There a tie clears
the rail stacks of both nets by 43 nm. A tie takes a row of cuts to every M9 strap of its own
net that it crosses, and it is broken only where an SRAM stack of either net lands on M8.
The ties let a strap that lies under no landing pad draw from its neighbours. Through the
rails alone such straps dropped over 100% at sign-off (``runs/first-full-pass.rst``), and
while every tie was also broken at every strap of the other net (a via's whole box was taken
for its M8 pad), the lane 1 FIFO SRAM dropped 3.67% on VSS (``runs/closure.rst``).

The supply enters at the SoC's bump landing points on M9, a 50 um grid for each rail with VSS
offset by (25, 25) um. A 16 um pad is used where its centre lies over the core, 15 for each
net, and at the edges only the straps under its inner half are fed. The feed points are the
crossings of a pad's straps with the M8 ties of its net under the pad (623 for VDD, 445 for
VSS), written by ``flow/power_grid.tcl`` to ``signoff/geometry_decoder.power.toml`` for
sign-off's IR check. The 2.5% limit is split as 1.0% in the M9 straps, M8 ties and feed
points, 1.0% in the via stacks and rails and 0.5% in the SRAM stripes and macro pins.

Timing budgets
--------------

At SS every late cell delay carries 1.04 (aging, in the tightened Liberty) times 1.05 (OCV),
and the early cell derate is 0.95 / 1.04, so that an early delay is 5% below the unaged one.
A flop-to-flop core path has 1,111 - 33 (uncertainty) - about 30 (setup) - about 85
(clock-to-output) = 963 ps, or about 880 ps of unaged logic and wire. A path out of an SRAM
loses the macro's 218 ps x 1.10 x 1.04 = 249 ps clock-to-output and has about 700 ps left.
The port budgets count from the mean clock arrival at the registers: an ``s_axis`` input
leaves 1,111 - 500 - 33 = 578 ps for the wire to the first register, and ``m_axis``
1,111 - 445 - 33 = 633 ps from the last register.

On the database of the run of c6c447d (``runs/trunk-layers-eco.rst``), with extracted
parasitics, sign-off's worst setup slack is +33.4 ps (``s_axis_tvalid`` into the dispatcher
at SS) and its worst hold slack +10.4 ps (a scan path at FF), over both modes and all three
corners.

Routing and ECO rounds
----------------------

Global and detailed routing (``flow/global_route.tcl``, ``flow/detail_route.tcl``) are
followed by six ECO rounds on the routed and extracted database, each a script and a
stage of its own. The first (``flow/eco.tcl``) gives a second driver to clock nets over
45 ps at SS and repairs slew, setup and hold. The second (``flow/eco_hold.tcl``) repairs
hold on the first round's extraction and routes every trunk net again at the 72 nm
wide-wire spacing. The third (``flow/eco_slew.tcl``) puts a buffer beside each
feed-through flop whose output net is over 90 ps (``runs/slew-eco.rst``). The fourth
(``flow/eco_pins.tcl``) keeps other nets' wires off the tracks beside every edge pin, so
that the LEF abstract can leave each pin open by the wide-shape spacing. The fifth
(``flow/eco_clock.tcl``) makes every buffer above the leaves SLVT and moves one cell of
each clock net that is over 45 ps at SS, so that the nets on its two sides are balanced
(``runs/clock-slew-eco.rst``). The second to fifth rounds route all trunk nets again with
the nets that they change, because the detailed router does not keep a trunk's spacing
rule towards a trunk that it leaves in place. New and moved cells are legalized with every
other cell locked.

The sixth round (``flow/trunk_route.py``, ``flow/trunk_route.tcl``, ``flow/eco_trunks.tcl``)
puts every trunk on M6 and M7. On a scratch copy of the routed database all other nets are
taken out, apart from their shapes near a trunk pin, and M2 to M5 are blocked except for a
window of 0.2 um round each trunk pin shape. The trunks are routed there on their global
routes and must end with no marker against the supply or another trunk. Their wires are
copied back, held as fixed shapes while the 2,265 nets within reach of them are routed
again, and then released (``runs/trunk-layers-eco.rst``). While the trunks are held, the
router does not apply the corner rule between them and a wire, so seven of those nets
ended 10 to 20 nm from a stub's corner. The round therefore runs the router's own check on
the released database, holds the trunks again with each shape next to such a marker
widened by the layer's corner spacing, and routes those nets once more. It ends only when
no marker is left between a trunk and another net and every signal net joins all its pins
in one piece.

Hand-off
--------

``make handoff`` writes the views for the SoC into ``build/handoff/`` from the final
database and reads each one back with a second tool. The timing models and parasitics come
from one OpenROAD session a corner (``flow/handoff.tcl``), because with several corners
loaded the fast model takes the slow clock-to-output and hides hold misses at the top. What
the views contain, how they were checked and what the integrator must add is in
``doc/integration.rst``.
