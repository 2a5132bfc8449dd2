Integration notes
=================

The geometry decoder is a flat hardened block on ASAP7. It has one supply pair, VDD and
VSS on M9, two asynchronous clocks, ``core_clk`` (900 MHz) and ``fabric_clk`` (600 MHz),
and 1,496 signal pins on M4, M5 and M6 at its edges. Signals inside the block use M1 to
M7, M8 carries supply ties and M9 the supply straps. These notes give what the SoC top
needs to place, connect, clock, constrain and power it.

The views are those of release 1.3. Every figure below comes from the database of the run
of commit c6c447d (``runs/trunk-layers-eco.rst``), and the tables of model against flat
timing, the SDC example and the read-back counts from ``make handoff`` on it, run in the
same build with the flow files of that commit.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` (``HANDOFF_OUT``) and reads
each one back with a tool other than the one that wrote it. The make target fails unless
every read-back report in ``build/handoff/reports/`` ends in PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``geometry_decoder.gds``
     - layout with fill, the 19 SRAMs as empty cells
     - ``flow/finish.tcl`` (KLayout)
   * - ``geometry_decoder.v``
     - scan-inserted netlist, without taps, fill and decap
     - ``flow/finish.tcl``
   * - ``geometry_decoder_power.v``
     - the same netlist with VDD and VSS on every instance and as ports
     - ``flow/handoff.tcl``
   * - ``geometry_decoder.lef``
     - abstract: pins, supply straps, obstructions
     - ``flow/handoff.tcl``
   * - ``geometry_decoder_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one OpenROAD session a corner
     - ``flow/handoff.tcl``
   * - ``geometry_decoder_SS.spef``, ``_FF.spef``
     - extracted parasitics
     - ``flow/handoff.tcl``
   * - ``geometry_decoder_func_SS.sdc`` and the other five of func and shift at SS, TT, FF
     - stand-alone constraints with numbers in place of the sign-off procedures
     - ``flow/handoff_sdc.tcl``

To run it against a copy of the database, point ``FLOW_OUT`` at the copy and tell make
to take the database as it is, since otherwise the stage rules would rebuild the flow
there. The content stamps then go to a folder of their own, and the kit is taken as
built::

   make handoff FLOW_OUT=build/copy HANDOFF_OUT=build/copy/out HASH=build/copy/hash \
        -o build/copy/6_final.odb -o build/kit/manifest.sha256

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Size (um)
   * - Die (LEF ``SIZE``, GDS bounding box)
     - 0, 0
     - 237.06, 149.58
     - 237.06 x 149.58
   * - Core
     - 2.16, 2.16
     - 234.90, 147.42
     - 232.74 x 145.26

The origin of every view is the die's lower left corner.

The LEF blocks every layer from M1 to M9 over the whole outline, apart from an opening
at each pin. On M4, M5 and M6 the opening is as deep as the pin (0.2 um) and 0.072 um
wider on either side, which is the spacing of a minimum wire to a wide shape on those
layers. On M9 the obstruction leaves each supply
strap free with 1.0 um all round, the wide-metal spacing of M9. ``flow/handoff.tcl``
checks every wire, via and supply shape of the database against the openings, and keeps
any shape of another net blocked, so that an opening never hides block metal. The fourth
ECO round (``flow/eco_pins.tcl``) keeps other nets' wires out of these openings, and on
the database of c6c447d no shape had to be kept. M8 holds the block's supply ties (0.144 um in
every row middle, VDD and VSS in turn) and must not be used by the top over the block.
The top connects to the M9 straps from above, through V9.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Position along the edge (um)
   * - South
     - M5
     - ``scan_en``, ``scan_in[15:0]``
     - x 106.572 to 108.876
   * - South
     - M5
     - ``s_axis_tdata``, ``core_rst_n``, ``core_clk``, ``s_axis_tkeep``, ``tlast``, ``tvalid``, ``tready``
     - x 109.020 to 130.332 (``core_clk`` 118.380, ``core_rst_n`` 118.236)
   * - South
     - M5
     - ``scan_out[15:0]``
     - x 130.476 to 132.636
   * - North
     - M5
     - ``m_axis_tdata``, ``tid``, ``tlast``, ``tvalid``, ``tready``
     - x 110.028 to 129.180
   * - West
     - M4, M6
     - ``npu_in[271:0]``
     - y 3.180 to 64.272
   * - West
     - M4, M6
     - AHB (``ahb_*``), ``fabric_rst_n`` 77.148 (M4), ``fabric_clk`` 77.392 (M6)
     - y 64.524 to 85.072
   * - West
     - M4, M6
     - ``npu_in[543:272]``
     - y 85.260 to 146.448
   * - East
     - M4, M6
     - ``npu_out[543:0]``
     - the same heights and layers as ``npu_in``

The feed-through bits alternate between M4 (even bits) and M6 (odd bits), about 0.22 um
apart, so that ``npu_in[0]`` is on M4 at y 3.180 and ``npu_in[1]`` on M6 at y 3.408.
Each ``npu_out[n]`` is at the height and on the layer of ``npu_in[n]``, so two blocks
abutted east to west, or a bus routed straight across, need no crossing. The exact box of
every pin is in the LEF and in ``reports/block.txt``. Pins on M5 are at a 0.144 um pitch.

Port budgets
------------

The block was closed against the budgets below. Each is the share of the clock period
that the block left to the outside of a port. For an input, the top's launching register,
its logic and its wire must bring the data to the pin within the budget. For an output,
the wire and logic from the pin to the top's capturing register, with that register's
setup, must fit within the budget. Both count from the mean clock arrival at the block's
registers, so they hold as written when the top's registers on these paths are clocked at
that arrival (see `Clocks`_). The minimum input and output delays are 0 from the same
arrival, so the block meets hold for data that changes at its pins as early as the clock
edge at its registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Period (ns)
     - Input budget (ps)
     - Output budget (ps)
   * - ``s_axis_*``
     - ``core_clk``
     - 1.111
     - 500
     - 500 (``s_axis_tready``)
   * - ``m_axis_*``
     - ``core_clk``
     - 1.111
     - 445 (``m_axis_tready``)
     - 445
   * - ``ahb_*``
     - ``fabric_clk``
     - 1.666
     - 667
     - 667
   * - ``npu_in``, ``npu_out``
     - ``fabric_clk``
     - 1.666
     - 915
     - 835
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 1.111 (func), 10.0 (shift)
     - 30% of the period
     - 30% of the period
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``fabric_clk``
     - 1.666 (func), 10.0 (shift)
     - 30% of the period
     - 30% of the period

In shift mode the other ports keep their function-mode budgets. ``core_rst_n`` and
``fabric_rst_n`` are asynchronous and only bounded to one period of their clock.

The budgets carry the block's setup uncertainty (33 ps on ``core_clk``, 50 ps on
``fabric_clk``) inside the block, not outside. The top adds its own uncertainty to its
share.

Clocks
------

``core_clk`` enters on the south edge at x 118.380 (M5), next to ``s_axis``, and drives
a root buffer at the pin and an H-tree. Every clock net above the leaf buffers of both
clocks is routed on M6 and M7, apart from its pin stubs. ``fabric_clk`` enters on the west
edge at y 77.392 (M6) and drives a buffered trunk to the AHB slave and both feed-through
stages. The two clocks are asynchronous, and every crossing inside the block is
synchronized.

.. list-table:: Clock arrival at the block's registers after the edge at the clock pin (ps)
   :header-rows: 1

   * - Clock, corner
     - Mean over all registers
     - Mean over port registers
     - Reference register, early to late
     - Model, ``min_`` to ``max_clock_tree_path``
   * - ``core_clk``, SS
     - 248.8
     - 253.6
     - 225.9 to 271.6
     - 213.4 to 293.6
   * - ``core_clk``, TT
     - 193.9
     - 196.0
     - 179.4 to 208.4
     - 163.8 to 221.3
   * - ``core_clk``, FF
     - 167.8
     - 168.4
     - 155.8 to 179.9
     - 141.6 to 191.1
   * - ``fabric_clk``, SS
     - 236.1
     - 236.0
     - 215.3 to 256.8
     - 204.9 to 274.1
   * - ``fabric_clk``, TT
     - 184.3
     - 184.3
     - 171.3 to 197.3
     - 160.6 to 205.3
   * - ``fabric_clk``, FF
     - 159.7
     - 159.7
     - 147.7 to 169.6
     - 141.6 to 175.0

The mean over all registers is the reference of the budgets (sign-off's
``mean_clock_arrival``). The port registers are those on the worst path of each port, and
their mean is within 5 ps of it. The reference register is the one that the sign-off SDC
counts from, and its early and late arrival carry the 5% OCV derates. These figures
include the SDC's BUFx4 driving the clock pin. The timing models count from an ideal edge
at the pin instead, since the top times its own clock buffer up to the pin.

To balance the top, we suggest giving the block's clock pin an edge that leads the top's
registers that talk to the block by the mean arrival, 249 ps for ``core_clk`` and 236 ps
for ``fabric_clk`` at SS (194 and 184 at TT, 168 and 160 at FF). A top built by the same
tree builder as its own registers sees this through the timing models, which give the
latency as ``min_`` and ``max_clock_tree_path``. Inside the block, the registers on port
paths are within 55 ps (``core_clk``) and 83 ps (``fabric_clk``) of the mean by
construction, and ``make check-clock`` measured 18.0 and 20.4 ps at SS on the database of
the run of c6c447d.

Timing models
-------------

Each model comes from the function-mode SDC in a session of its own corner, with the
clock pins' driving cell taken off, so its arcs count from an ideal edge at the pin. The
models carry the 4% end-of-life aging inside the SS delays (the kit's SS copies carry it,
see `Kit tightening`_) but none of the SDC's derates (5% OCV each way, 10% on the
typical-only SRAMs) and no clock uncertainty. The top applies its own. ``scan_en`` is held
at 0 while the models are written, so they have no scan-shift arcs. Data inputs have
``setup_rising`` and ``hold_rising`` arcs, outputs ``rising_edge`` arcs, for 1,480 data
ports. ``ahb_htrans[0]`` is unread by design, and ``m_axis_tdata[127:116]`` are tied low.

``flow/handoff_compare.py`` sets each model against the flat block, that is the final
database with the SPEF of the same corner and the sign-off SDC, per port group. Setup and
hold are the worst constraint against the edge at the clock pin, and clock-to-output is
taken at the SDC's 4 fF load. The flat figures include the derates, the uncertainty and the
clock pin's driving cell, so setup, hold and late clock-to-output come out 20 to 80 ps
above the model's. All three corners are in ``reports/model_vs_flat.txt``.

.. list-table:: Models against the flat block at SS (ps)
   :header-rows: 1

   * - Group
     - Setup, model / flat
     - Hold, model / flat
     - Clock-to-output late, model / flat
     - Clock-to-output early, model / flat
   * - ``s_axis`` inputs (146)
     - 237.2 / 306.0
     - 131.3 / 172.0
     -
     -
   * - ``m_axis_tready``
     - 234.2 / 303.6
     - 93.5 / 138.8
     -
     -
   * - ``ahb`` inputs (56)
     - 122.4 / 198.9
     - 112.0 / 152.5
     -
     -
   * - ``npu_in`` (544)
     - 8.9 / 76.4
     - 106.6 / 146.3
     -
     -
   * - ``scan_in``, core / fabric
     - 20.2 / 77.5, -55.3 / 8.8
     - 105.4 / 149.1, 110.3 / 149.7
     -
     -
   * - ``s_axis_tready``
     -
     -
     - 694.4 / 740.1
     - 690.6 / 403.9
   * - ``m_axis`` outputs (121 driven)
     -
     -
     - 561.6 / 600.3
     - 384.3 / 343.0
   * - ``ahb`` outputs (34)
     -
     -
     - 445.8 / 484.4
     - 365.4 / 333.3
   * - ``npu_out`` (544)
     -
     -
     - 536.9 / 590.5
     - 365.1 / 334.2
   * - ``scan_out``, core / fabric
     -
     -
     - 775.7 / 825.3, 569.2 / 611.5
     - 381.6 / 342.3, 560.4 / 509.2

.. list-table:: Models against the flat block at FF (ps)
   :header-rows: 1

   * - Group
     - Hold, model / flat
     - Clock-to-output early, model / flat
   * - ``s_axis`` inputs
     - 103.4 / 127.3
     -
   * - ``m_axis_tready``
     - 90.1 / 115.5
     -
   * - ``ahb`` inputs
     - 97.6 / 121.8
     -
   * - ``npu_in``
     - 102.0 / 125.5
     -
   * - ``scan_in``, core / fabric
     - 98.1 / 122.0, 92.1 / 116.0
     -
   * - ``s_axis_tready``
     -
     - 392.3 / 244.8
   * - ``m_axis`` outputs
     -
     - 232.8 / 215.4
   * - ``ahb`` outputs
     -
     - 219.5 / 207.3
   * - ``npu_out``
     -
     - 221.9 / 210.3
   * - ``scan_out``, core / fabric
     -
     - 229.5 / 213.3, 328.9 / 309.8

Note that a model has one clock-to-output arc for each output, the longest path, and it
serves for hold as well. Where an output also has a much shorter path, the top's hold
check against the model is optimistic. ``s_axis_tready`` is the case here: its earliest
change comes 403.9 ps after the edge at SS in flat timing (244.8 at FF), but 690.6 ps
(392.3) in the model. For the other output groups the early figures differ by at most
51 ps at SS and 19 ps at FF. For hold at the top we recommend flat timing with
``geometry_decoder.v`` and the SPEF, or else those differences as hold margin against the
model (287 ps at SS and 148 ps at FF on ``s_axis_tready``).

None of the port paths starts or ends at an SRAM (the first and last sequential cells of
every port are flops), so these figures do not rest on the SRAM views. The block's
internal paths through SRAMs do, and so does its sign-off slack (see `What the views do
not model`_).

Parasitics
----------

``geometry_decoder_SS.spef`` and ``_FF.spef`` hold 76,157 nets each, every signal net
that joins two or more terminals, with the platform's via resistance. ASAP7 has one
extraction rule set, so the two files come from the same rules and differ only in the
session that wrote them. They are byte for byte the same apart from the date. A top that
times the block flat should read them with ``read_spef -path`` for its instance, one
session a corner, with the tightened kit (below) at SS.

OpenSTA reads either with the netlist and the kit's Liberty without a warning. It reports
165 drivers without parasitics, and none of them has a load: 148 unused read-data bits of
SRAMs, 16 unused tie-cell outputs and the unread input ``ahb_htrans[0]``.

Stand-alone SDC
---------------

The sign-off SDC (``constraints/*.sdc``) takes its port delays from the sign-off
installation (``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which counts each budget
from a register near the mean clock arrival. ``flow/handoff_sdc.tcl`` reads that SDC on the
final database with the corner's SPEF, finds the register and its early and late arrival,
and writes the same constraints with numbers, one file for each mode and corner. Its first
line says that it is generated and by which script. The exceptions keep their comments,
so each one carries its reason. For example, at SS the ``s_axis`` inputs read::

   set_input_delay -clock core_clk -max 771.63 [get_ports {s_axis_tdata[*] ...}]
   set_input_delay -clock core_clk -min 225.94 [get_ports {s_axis_tdata[*] ...}]

that is the 500 ps budget plus the reference register's late arrival (271.63 ps), and
0 plus its early arrival. Outputs subtract the arrival in the same way. With these
numbers OpenSTA, in a session that cannot reach ``/opt/signoff``, gives every port's worst
setup and hold slack within 0.005 ps of the sign-off SDC, at all three corners and in both
modes, and ``check_setup`` says nothing that it did not say with the sign-off SDC. In
function mode it lists only the reset pins, which have a maximum delay and no input
delay. In shift mode it also lists 10,151 unconstrained endpoints, the same with both
files: OpenSTA passes no clock through a clock gate whose test enable is held at 1, so
the registers behind the gates are untimed there, while sign-off times them. The numbers
belong to one database and must be written again whenever the clock tree changes.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Ports
   * - 0 to 13
     - ``core_clk``
     - 435 (chains 0, 4 and 9) or 436
     - ``scan_in[13:0]``, ``scan_out[13:0]``, south
   * - 14 and 15
     - ``fabric_clk``
     - 590 and 591
     - ``scan_in[15:14]``, ``scan_out[15:14]``, south

``scan_en`` (south, x 106.572) is 1 to shift and 0 for function and capture. It selects
the scan path in every flop, the test enable of every clock gate, and holds every SRAM's
chip enable low. Shift is timed at 100 MHz on both clocks. The flops are SDFHx1, which
has only an inverted output, so each chain inverts once per flop: a chain of 435 flops
returns its input inverted, one of 436 returns it as it was. ``scan_en`` is a static mode
pin for the tester, which moves it only between shift and capture, well away from any
clock edge. Its hold is not timed.

Resets
------

``core_rst_n`` (south) and ``fabric_rst_n`` (west) are active low and asynchronous at the
pin. Each feeds a three-flop synchronizer in its own domain that asserts at once and
releases on the third rising edge after the pin rises. The domain's internal reset asserts
on the second edge of its own clock after the pin falls and releases on the fifth edge
after it rises.

Each reset must stay low for at least two cycles of its own clock, 2.23 ns for
``core_rst_n`` and 3.34 ns for ``fabric_rst_n``. Longer resets behave the same. The two resets are independent. A core reset alone loses every slice in
the block, keeps the SRAM contents and leaves the feed-through running, and AHB accesses
end with ERROR until the core is ready again. An access whose address phase comes 32
``fabric_clk`` cycles after ``core_rst_n`` rises is always carried out. A fabric reset
alone clears the AHB side of the register bridge, and the core keeps decoding. The
feed-through flops have no reset. ``doc/interface.rst`` has the full rules.

Power
-----

VDD and VSS are pins on M9 only, 18 straps each, 1.6 um wide, in VDD and VSS pairs with
0.8 um between them and one pair every 12.54 um. VDD straps start at x 10.188 and VSS
straps at x 12.588, and all run from y 2.12 to 147.46. The straps feed every rail and every
SRAM supply stripe through via stacks and the M8 ties.

The block was analysed with the SoC's bumps landing on these straps: a 50 um grid for each
rail with VSS offset by (25, 25) um, and a 16 um pad over each bump whose centre lies over
the core. That gives 15 pads a rail, at the centres below (um, die coordinates), and 623
VDD and 445 VSS feed points where a pad's straps cross its M8 ties
(``signoff/geometry_decoder.power.toml``).

.. list-table::
   :header-rows: 1

   * - Rail
     - x
     - y
   * - VDD
     - 6.03, 56.03, 106.03, 156.03, 206.03
     - 12.29, 62.29, 112.29
   * - VSS
     - 31.03, 81.03, 131.03, 181.03, 231.03
     - 37.29, 87.29, 137.29

The block's limit is 2.5% static drop on each rail at SS (0.63 V, 82.5 mW), measured from
those pads. Sign-off read VDD 2.11% and VSS 2.16% on the database of c6c447d. The drop in the top's own grid
and bumps up to the pads comes on top of the block's. A top whose bumps do not land on
these points must feed the straps as densely, or the block's drop rises.

What the views do not model
---------------------------

* The SRAMs have typical views only. Sign-off derates them by 10% each way and 4% for
  aging, so every figure on a path through an SRAM, inside the block or in a top's flat
  timing, is an estimate. The port arcs of the models do not pass through an SRAM.
* The SRAMs have no layout in the platform, so the GDS holds them as empty cells. DRC and
  LVS of the top cover them only through their abstracts.
* The models carry no derates, no uncertainty and one clock-to-output arc for each output,
  so hold against them is optimistic where an output has a short path (see
  `Timing models`_). They model function mode only.
* The SPEF has one extraction corner. SS and FF differ only in the Liberty that reads it.
* The LEF has no antenna values on its pins, so the top's antenna repair does not see the
  gate area behind them.
* The block's sign-off run of c6c447d passes (SIGNOFF PASS). Its DRC ran the deck on 72
  of the die's 360 windows, as sign-off does by default, and the other windows were not
  checked.

Kit tightening
--------------

``kit/tighten_kit.py`` writes build-time copies of the kit's standard-cell Liberty into
``build/kit/``, 45 files (five families, LVT, RVT and SLVT, SS, TT and FF). It changes two
things and leaves every other line as the kit has it:

* At SS every ``cell_rise`` and ``cell_fall`` value is multiplied by 1.04, the end-of-life
  aging. Transition tables, constraints and the TT and FF files keep the kit's delays.
* Every ``max_transition`` and ``default_max_transition`` is capped at 100 ps at every
  corner, the block's slew limit.

``make kit`` runs it, and ``python3 kit/tighten_kit.py --out build/kit --check`` compares
each copy with the kit line by line. The flow, sign-off and the hand-off views all use
these copies, and a top that times the block flat must use them too, at SS at least, or
it loses the aging that the SS model carries. The SRAM views are not touched.

Read-back results
-----------------

These come from ``make handoff`` on the database of c6c447d, and every read-back passed.
On the release 1.0 database the LEF check had failed on four pins (``npu_in[477]``,
``npu_in[530]``, ``s_axis_tkeep[8]``, ``scan_out[13]``), beside each of which another
net's wire ran within 72 nm along the edge. The fourth ECO round moved those wires.

.. list-table::
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - GDS
     - KLayout
     - one top cell ``geometry_decoder``, bounding box equal to the die, 177,828 cell
       instances as in the database, the 19 SRAMs
   * - Netlist
     - Yosys
     - one module, 1,496 ports equal to the database's and to the LEF's signal pins, 74,293
       instances as in the database less taps, fill and decap
   * - Netlist with supply pins
     - Yosys
     - 1,498 ports with VDD and VSS, every instance on both
   * - LEF
     - OpenROAD, fresh session
     - every pin where the database has it, on its edge, free of obstruction with wide-metal
       spacing; M1 to M8 blocked apart from the pin openings; 1,496 nets routed from top
       ports to the pins with no violation
   * - SPEF, SS and FF
     - OpenSTA
     - no warning, 76,157 nets, no driver with a load left unannotated
   * - SDC, both modes, SS, TT, FF
     - OpenSTA without ``/opt/signoff``
     - reads without error, ``check_setup`` as with the sign-off SDC, port slacks within
       0.005 ps of sign-off
   * - Timing models
     - OpenROAD (``read_liberty`` after writing), ``flow/handoff_compare.py``
     - every port a pin, arcs on 1,480 data ports, compared above
