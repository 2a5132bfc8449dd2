Fifth ECO round: clock-net slew
===============================

On the release 1.1 database the own clock check failed the 50 ps clock-slew limit on nine
pins of the nets above the leaf buffers at SS (four at TT, five at FF)::

    [INFO FLW-0089] SS worst clock net pin slew 76.7 ps (clock_core_tap_lane3/A), 9 of 576 over 50 ps
    [INFO FLW-0081] SS core_clk insertion 347.9 ps (g_lane[3].u_lane.header_tag[11]$_DFFE_PP_/CLK), skew 70.8 ps

Diagnosis
---------

We read the slow pins on the routed and extracted database (build of commit 1c00ee4). Each
driver's own output edge was 17 to 22 ps, so the wire sets the slew. Making every buffer
above the leaves SLVT (156 cells) moved the worst pin only from 76.7 to 76.1 ps, while it
took the core insertion delay from 347.9 to 311.1 ps. The slow pins all sit 55 to 100 um
from their driver, for three reasons:

- The taps of lanes 0 and 3 stand beyond their lane's clock gate. ``clock_core_tap_lane3``
  at (207.6, 63.5) drives the lane 3 gate at (168.5, 76.4), so the arm from
  ``clock_clone_1`` at the centre runs 40 um past the gate and back. Its route also left
  M6 for 31 um of M4 and went round to y = 77 um: 2,672 ohm and 18.2 fF in the extraction.
- The tree builder puts its level-two buffers at the centre of their whole branch.
  ``clkbuf_2_2__f_port_clk`` at (110.6, 63.2) drives three buffers 75 to 86 um to the
  north, and ``clock_clone_4`` (the second driver of a lane 1 net) stands beside the first
  driver, 86 to 102 um from its loads.
- A net that has to pass an SRAM column goes round the column's end. On a trial, the lane 3
  branch net ran 106 um, down to y = 1.1 um and back up, for 50 um between its pins.

Trials and fix
--------------

Three versions of the round ran on a copy of the release 1.1 routed database
(``5_6_pins.odb``):

.. list-table::
   :header-rows: 1

   * - Version
     - Clock-net pins over 50 ps at SS
     - Core hold, flow extraction
   * - repeaters (BUFx24, SLVT) halfway along the two slow H-tree arms, other drivers moved
       by half-perimeter balance
     - 1 (51.0 ps at ``clkbuf_2_1__f_g_lane[3].u_lane.clk/A``, pushed east of the SRAM column)
     - -14.4 ps, 125 endpoints; lanes 0 and 3 clocked 13 to 18 ps later against the centre
   * - far taps moved toward the bar buffers instead of repeaters, half-perimeter balance
     - 1 (50.3 ps at ``clkbuf_2_1__f_g_lane[3].u_lane.clk/A``, the SRAM detour above)
     - +6.0 ps
   * - as above, each net measured to its farthest load with SRAM columns as detours, and
       only rows outside the edge fences as places
     - 0 (worst 47.5 ps)
     - +3.2 ps

The third version is ``flow/eco_clock.tcl``, stage ``5_7_clock`` between the pin-access
round and the finish stage. It makes every buffer above the leaves SLVT, then takes each
trunk net with a pin over 45 ps at SS and moves one cell: the far tap of an H-tree arm,
since the bar buffers stay together where the root net reaches them at equal delay, or
else the net's driver. The cell goes to the point that makes the longer of its two nets
shortest, and the round adds no stage. Every trunk net is routed again, as in the earlier
rounds. Its report (``5_7_clock.rpt``)::

    net clock_clone_1_net: 76.1 ps at clock_core_tap_lane3/A, clock_core_tap_lane3 moved from 207.6 63.5 to 134.2 75.6, longest reach 119.1 to 36.6 um
    net clknet_2_2__leaf_g_lane\[0\].u_lane.clk: 53.1 ps at clock_split_2427135/A, clkbuf_2_2__f_g_lane\[0\].u_lane.clk moved from 69.6 82.9 to 25.2 120.1, longest reach 63.5 to 56.7 um
    net clknet_2_1__leaf_g_lane\[3\].u_lane.clk: 52.5 ps at clock_sram_6/A, clkbuf_2_1__f_g_lane\[3\].u_lane.clk moved from 167.9 17.8 to 208.5 43.3, longest reach 80.3 to 42.4 um
    net clknet_2_2__leaf_port_clk: 50.4 ps at clock_split_6027171/A, clkbuf_2_2__f_port_clk moved from 110.6 63.2 to 111.6 95.3, longest reach 85.6 to 53.7 um
    net clock_core_west_net: 50.2 ps at clock_core_tap_lane0/A, clock_core_tap_lane0 moved from 30.6 63.7 to 83.1 58.9, longest reach 120.7 to 35.6 um
    net clock_clone_4_net: 47.1 ps at clock_sram_12/A, clock_clone_4 moved from 71.5 47.2 to 70.7 95.6, longest reach 101.6 to 52.8 um
    fifth round placed or moved 6 cells and reroutes 162 nets
    after the fifth round: core_clk hold worst slack 3.2 ps
    after the fifth round: 1 trunk net pins over 45.0 ps
      47.5 ps clkbuf_2_2__f_g_lane\[0\].u_lane.clk/A on clknet_1_1_0_g_lane\[0\].u_lane.clk

The detailed router ended with 0 violations (12 minutes at 8 threads).

Run
---

At commit eb7e273, ``make signoff THREADS=8`` in the clone whose build held the release 1.1
database ran only the new stage, the finish stage, ``signoff run`` and the own scripts::

    SIGNOFF PASS geometry_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record
    setup/func/SS  0.033056 ns (at least 0), s_axis_tvalid to u_dispatcher.skid_data[98]$_DFFE_PP_/D
    hold/func/FF   0.007253 ns (at least 0), g_lane[0].u_lane.u_decoder.probability[5]$_DFFE_PP_/QN
                   to g_lane[0].u_lane.u_decoder.times_three[7]$_DFFE_PP_/SI
    slew/func/SS   0 pins over; worst _47465_/A2 0.09478 ns (at most 0.1)
    drop/VDD       2.1056 % (at most 2.5), 13.3 mV at g_lane[0].u_lane.u_queue.u_sram.u_macro
    drop/VSS       2.1635 % (at most 2.5), 13.6 mV at g_lane[2].u_lane.u_queue.u_sram.u_macro
    drc            34829 markers lie in 21 rules that stock blocks break too, and are not judged
    [INFO FLW-0089] SS worst clock net pin slew 47.5 ps (clkbuf_2_2__f_g_lane[0].u_lane.clk/A), 0 of 576 over 50 ps
    [INFO FLW-0081] SS core_clk insertion 302.0 ps (u_output_fifo.write_pointer[0]$_SDFF_PN0_/CLK), skew 58.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (3399c7e)
     - Fifth round (eb7e273)
   * - clock-net pins over 50 ps, SS / TT / FF
     - 9 / 4 / 5
     - 0 / 0 / 0
   * - worst clock-net pin, SS / TT / FF (ps)
     - 76.7 / 74.6 / 75.1
     - 47.5 / 45.6 / 46.2
   * - worst register or SRAM clock pin, SS (ps)
     - 44.1
     - 44.1
   * - core insertion / skew at SS (ps)
     - 347.9 / 70.8
     - 302.0 / 58.6
   * - port skew at SS, core / fabric (ps)
     - 28.7 / 24.0
     - 18.8 / 20.6
   * - trunk nets with wire below M6
     - 42 of 164
     - 40 of 164 (3.1 to 31.0 um)
   * - clock wire on M6 / M7 (um)
     - 2,780 / 3,423
     - 2,606 / 3,371
   * - SLVT cells
     - 357 (0.5%)
     - 513 (0.7%)
   * - setup slack SS / TT / FF (ps)
     - +16.0 / +194.0 / +276.9
     - +33.1 / +207.3 / +287.8
   * - hold slack FF / SS / TT (ps)
     - +12.0 / +36.2 / +22.9
     - +7.3 / +27.1 / +18.5
   * - worst data slew SS / TT / FF (ps)
     - 93.8 / 83.0 / 78.3
     - 94.8 / 83.0 / 78.3
   * - IR drop VDD / VSS
     - 2.10% / 2.16%
     - 2.11% / 2.16%
   * - power at SS (mW)
     - 81.9
     - 82.5

The clock-slew item of ``signoff/pending`` is closed. The own clock check still fails at
every corner, now on the 40 trunk nets with wire below M6 alone. The worst two are the lane 3
branch net that crosses the SRAM column (31.0 um) and the west arm (30.1 um). Floorplan,
scan shift (16 chains, 2,556 shift cycles) and four-state reset pass. Hold at FF lost 4.7
ps, on a scan path inside lane 0, whose level-two buffer moved 45 um.

``make handoff`` on this database wrote every view again and every read-back passed (LEF:
1,496 pins reached with 0 violations, no other net's shape kept in an opening; SDC port
slacks within 0.006 ps of sign-off). ``doc/integration.rst`` carries its figures.

Clock layers
------------

We also sorted the wire below M6 on the 40 failing trunk nets by where it lies, with a
script on this database that is not part of the flow: 131 um lies under an M9 strap column
(within 0.3 um), 41 um within 0.5 um of an SRAM, and 169 um elsewhere, pin stubs included.
One net read in full, lane 1's root net ``clknet_0_g_lane[1].u_lane.clk``, runs 15.8 um on
M4 in its strip at y = 47.7 um, away from any strap and any SRAM, and why the router left
M6 there was not found. Against the check's allowance of 1 um of stub a terminal, 18 of
the 40 nets would pass without their wire under the strap columns, and 22 without their
wire at the SRAMs as well. Clearing the supply stacks at the strap crossings alone would
therefore leave about half of the nets failing, and no sixth attempt was made.

Release 1.2
-----------

Commit 15b9b3f added the documents and records. Its ``make signoff`` in the same clone
rebuilt nothing, ended SIGNOFF PASS with every figure of ``runs/signoff.csv`` unchanged,
and the own scripts gave the results above. ``signoff run signoff/geometry_decoder.toml
--release`` on it then ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS geometry_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

The release bars do not judge the row of ``signoff/pending``, whose key has no colon, so
the clock-layer item stays open.
