Trunk crossing bands in the supply grid
=======================================

The clock-layer item of ``signoff/pending`` had one cause left untried: the M6 pads of the
rail via stacks under the M9 strap columns. This record covers the grid that leaves bands
free of them, tried on copies and then in a whole run of the flow on this machine, at 8
threads, from a build folder whose synthesis, kit and floorplan stages were copied from a
fresh build of commit b25a064 (the same content stamps).

Cause
-----

Each rail stack has an M6 patch 168 x 54 nm (``pdngen``'s DRCFILL shape over its via pads)
at the rail's height, under the strap of its own net. Read from the DEF of the routed database::

    NEW M6 54 + SHAPE DRCFILL ( 23444 76950 ) ( 23612 76950 )     VDD rail at y 76.950
    NEW M6 54 + SHAPE DRCFILL ( 25844 76680 ) ( 26012 76680 )     VSS rail at y 76.680

The technology LEF's spacing table asks 72 nm beside any M6 shape wider than 33 nm. A
trunk of 96 nm must then keep its centre 27 + 72 + 48 = 147 nm from each patch centre.
VDD patches repeat every 540 nm in the VDD column and VSS patches every 540 nm in the VSS
column, 270 nm out of step, so the free heights in the two columns do not overlap at all,
and no straight M6 trunk can cross a strap pair. The detailed router went under the
columns on M4 instead.

Change tried
------------

``flow/power_grid.tcl`` of commit 48d473c thins every other VDD rail stack. At each strap, the stack of
a VDD rail at an odd index keeps only its M2-to-M3 via, and a 90 nm M3 bar joins it to the
full stack of the VDD rail 540 nm below. This leaves a band of 246 nm around each thinned
rail, 1.08 um apart, with no M6 patch in any strap column. VSS stacks are unchanged. The
stage reports::

    [INFO FLW-0033] VDD rail stacks thinned for trunk crossings: 1414, kept whole at the edges: 0.

Trials
------

The grid was built on the floorplan, streamed and put through sign-off's ``drc`` on three
draws of 72 windows (seeds 0, 11 and 12): no judged rule fired (``deck`` passed, 0
``drc_violations``; 17,483, 14,998 and 14,235 markers in the stock classes). The
``gds/cells`` item failed, as expected on a floorplan whose cells are not yet placed. The
IR check needs routed nets (on the placed database it stopped with "extraction found no
routed net"), so it was run on the detailed-route database of the new grid::

    drop/VDD pass 2.1059 % (at most 2.5), 13.3 mV at g_lane[0].u_lane.u_queue.u_sram.u_macro
    drop/VSS pass 2.1616 % (at most 2.5), 13.6 mV at g_lane[2].u_lane.u_queue.u_sram.u_macro

against 2.1019% and 2.1617% for release 1.1. The worst spots stay at the point-queue SRAMs,
whose stacks are not touched.

The same flow with the old grid (commit b25a064) was run to detailed route beside it, and
``scripts/clock_report.tcl`` read both routed databases at SS:

.. list-table::
   :header-rows: 1

   * - Detailed route, SS
     - Old grid (b25a064)
     - Thinned VDD stacks
   * - setup / hold, core (flow extraction)
     - +23.4 / +18.2 ps
     - +47.9 / +13.2 ps
   * - trunk nets with wire below M6
     - 27 of 160, 3.1 to 14.6 um
     - 23 of 160, 3.0 to 34.1 um
   * - that wire under strap columns / elsewhere
     - 110.1 / 64.2 um
     - 66.9 / 97.7 um
   * - clock-net pins over 50 ps, worst
     - 10 of 570, 63.4 ps
     - 7 of 570, 71.7 ps
   * - core insertion / skew
     - 339.8 / 62.9 ps
     - 329.8 / 59.3 ps

The bands took 39% of the wire under the strap columns back up to M6, but not all of it.
On ``clock_fabric_west_net`` the router still ran M4 across three columns at y 77.0 to
77.15 um, the height of the buffers that it joins, 0.35 um from the nearest band
(77.37 to 77.61 um): the router keeps a trunk on the track that it was given and goes
under a column rather than step to a band. The longest piece left is a vertical one:
lane 1's leaf net ``clknet_2_2__leaf_g_lane[1].u_lane.clk`` runs north on M5 and M3 at
x 70.0 um, from y 83 to 129 um in the lane 1 strip, clear of any strap, where M7 was not taken for a reason
that was not found.

Second ECO round
----------------

The second ECO round (``flow/eco_hold.tcl``) stopped ten minutes into its detailed route::

    [ERROR DRT-1231] Pin u_converter.g_product\[0\].u_low.b\[11\]$_DFF_P_/SI does not have access point

The flop stands at x 116.3 um, between strap columns, so the grid is not the cause. This
is a known fault of the router on a routed database. The round now reads the pin from its
log, takes up the wires of every net on that cell and on the cells within 1 um, and routes
again, up to three times::

    [WARNING FLW-0116] No access point at u_converter.g_product\[0\].u_low.b\[11\]$_DFF_P_/SI. Attempt 1 takes up 54 more wires.

The second attempt routed without a further access fault, but its violations stopped at
374 from the third iteration to the sixty-fourth, 146 of them M2 shorts between new hold
buffers' nets and their neighbours, most in the west edge fence near x 16 um::

    violation type: Short
        srcs: net:net17495 net:net36992
        bbox = (16.1950, 9.9360) - (16.2320, 9.9540) on Layer M2

The stage then stopped on its placement check, which found a repair buffer of the round
on a tap cell::

    wire34105 (BUFx3_ASAP7_75t_R) overlaps PHY_EDGE_ROW_205_1_Right_1767 (TAPCELL_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The thinned grid also moved placement a little (global routing counts the grid's shapes as
obstructions, and the placer reads its congestion), so the tree and the repairs differ
from the old grid's from clock tree synthesis on (56 and 54 upper clock nets, 4,871 and
4,793 hold buffers). The ECO rounds were written and tuned on the old grid's placement, and
on this one the second round failed three ways. They were not adapted to it, so no
sign-off run was made on the new grid.

Result
------

This is the fifth attempt at the clock-layer item, and it missed it: at detailed route 23
trunk nets still had wire below M6, against 27 with the old grid on the same machine, and
the run did not reach a routed database through the ECO rounds. The grid change and the
retry in the second round are kept on commit 48d473c and were not taken into the flow,
which stays as in release 1.1. The causes left are the router's preference for a straight
track under a column over a step into a band, and vertical pieces on M5 away from any strap.
Not tried: guides that put each trunk's M6 run inside a band, and buffers of the H-tree and
fabric trunk placed at a band's height.

Rebuild of release 1.1 on this machine
--------------------------------------

The build folder of the earlier machine was gone, so the old-grid build above was taken on
through the four ECO rounds, the finish stage and ``make signoff`` at commit 9f256a2, whose
flow files are those of b25a064. Every stage from synthesis on ran from an empty build
folder at 8 threads. The rounds repeated the release records line for line (six clock nets
given a second driver and 860 cells changed in the first round, 2,930 cells in the second,
the same four nets beside another net's pin in the fourth), and the sign-off run ended::

    SIGNOFF PASS geometry_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` rewrote ``runs/signoff.csv`` with no change, so every recorded figure
(setup, hold, IR 2.1617%, power 81.9 mW, cell area 8,925 um2, 34,842 stock DRC markers)
equals the release 1.1 run's. The lock check passed here, where the release clone had it
not applicable.

The own clock check on the rebuilt database gave release 1.1's figures at every corner
(core insertion 347.9 ps and skew 70.8 ps at SS, 9, 4 and 5 clock-net pins over 50 ps at SS,
TT and FF with 76.7 ps at ``clock_core_tap_lane3/A`` the worst, and 42 of 164 trunk nets
below M6), so it fails as before. The floorplan check, the scan-shift simulation (16 chains, 2,556
shift cycles) and the four-state reset simulation passed, and ``make signoff`` ended with
an error on the clock check alone.
