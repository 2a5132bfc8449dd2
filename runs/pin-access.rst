Fourth ECO round: pin access, and a trunk corridor attempt
==========================================================

``make handoff`` on the release 1.0 database failed its LEF read-back on four pins::

    FAIL npu_in[477]: obstruction on M6 within 0.072 um along the edge
    FAIL npu_in[530]: obstruction on M4 within 0.072 um along the edge
    FAIL s_axis_tkeep[8]: obstruction on M5 within 0.072 um along the edge
    FAIL scan_out[13]: obstruction on M5 within 0.072 um along the edge

``flow/handoff.tcl`` keeps any metal of another net that lies in a pin's opening blocked
in the abstract, and it had kept wires of ``npu_in[493]``, ``npu_in[510]``,
``s_axis_tkeep[12]`` and ``s_axis_tdata[117]``, each on the track next to the pin and
starting within 0.15 um of the edge. A top wire that lands on such a pin has less than
the 72 nm wide-shape spacing beside it. The detailed router had put those wires there
because nothing kept it off the tracks beside a pin.

Fix
---

A fourth ECO round, ``flow/eco_pins.tcl`` (stage ``5_6_pins``), gives every signal pin an
access window (the pin's depth from the edge, and the layer's wide spacing on both sides,
as the abstract opens it) and finds every other net with metal in a window in the routed
database. Those nets are routed again with routing blockages over the window sides, and
the blockages are removed before the database is written. As in the second and third
rounds, every trunk net is routed again with them, since the router does not keep the
trunk rule's spacing to a trunk that it leaves in place. The round ends with an error if
any metal is left in a window. Its own report (``5_6_pins.rpt``)::

    signal pins checked: 1496, nets with metal beside another net's pin: 4
    routing blockages beside the pins: 2678
    fourth round reroutes 166 nets, 162 of them trunk nets
    nets with metal beside another net's pin after the round: 0
    after the fourth round: core_clk setup worst slack 38.3 ps
    after the fourth round: core_clk hold worst slack 7.0 ps

The detailed router went from 2,320 violations to 0 in five iterations (11 minutes at 8
threads). ``make handoff`` on the resulting database passed every read-back, the LEF
check included (1,496 pins, 0 failures, a top route to every pin with 0 violations).

Trunk corridor attempt
----------------------

The same round was extended to take on the clock-layer item of ``signoff/pending``. On the
release database the net from the east half's second core driver (``clock_clone_1_net``)
has 27.1 um of M4 in 131 um, and it feeds ``clock_core_tap_lane3/A``, the worst clock-net
pin (76.7 ps at SS). Its global route guides are all on M6 and M7 apart from the pin
cells, so the detailed router had left its guides. The idea was to clear the trunk guides
of other nets' M6 and M7 metal (849 nets) before routing the trunks. Three runs were made
on a copy of the release build folder:

.. list-table::
   :header-rows: 1

   * - Commit
     - Method
     - Result
   * - b2bcee6
     - other nets routed first with the trunk guides blocked and the trunks marked special,
       then the trunks
     - stopped in the first detailed route: ``DRT-0218 Guide is not connected to design``
       on the special trunk nets
   * - 8c15375
     - the same, with the trunks' guides kept aside during the first route
     - stopped in the third iteration of the first route: ``DRT-1231 Pin
       g_lane[0].u_lane.u_fifo.last_pointer[5]$_DFFE_PP_/SE does not have access point``
   * - 2efaa53
     - the other nets get new global routes with the trunk guides blocked, and one
       detailed route takes them with the trunks on their own guides
     - 0 violations, 0 metal beside the pins; clock check as below

.. list-table:: Clock check at SS (``scripts/clock_report.tcl``), and sign-off
   :header-rows: 1

   * - Database
     - Trunk nets with wire below M6
     - Worst below M6 (um)
     - Clock-net pins over 50 ps
     - Worst clock-net pin (ps)
     - Core insertion / skew (ps)
     - ``signoff run``
   * - release 1.0 (a5afd2e)
     - 41 of 164
     - 31.1
     - 7
     - 76.7
     - 348.0 / 70.5
     - PASS
   * - pin access alone (0019402, release 1.1)
     - 42 of 164
     - 31.1
     - 9
     - 76.7
     - 347.9 / 70.8
     - PASS
   * - corridors (2efaa53)
     - 41 of 164
     - 14.3
     - 6
     - 75.6
     - 349.4 / 73.2
     - FAIL: electrical, ``_47507_/A2`` 102.2 ps at SS

The corridors shortened the detours but did not remove them. On the rerouted
``clock_clone_1_net`` the pieces below M6 are short M4 hops at x 139.4, 151.5, 163.8 and
199.1 um, one every 12.5 um, and each lies under an M9 strap column. There the grid's via
stacks put a 54 nm tall M6 pad at every rail of the strap's net, 0.54 um apart, so a
trunk that stays on one M6 track meets a pad at one crossing in a few. The router took
the trunk under the column on M4 rather than move it to a free M6 track between the pads,
and why it prefers that was not found. The other net read, ``clock_split_68_net27166``
(13.4 um below M6), runs north for 8 um on M5 and 3.7 um on M3 at x 12.3 to 12.6 um,
under the VSS strap at x 12.588 um, instead of on M7. No other trunk net was read. The slew at the lane 3 tap barely moved, because
the net is still about 130 um long from one BUFx24. Sign-off on the corridor database
failed its electrical check on one data pin (``_47507_/A2``, 102.2 ps at SS) of a
rerouted net, with setup +15.8 ps and hold +14.4 ps, and it took 1.5 ps more of the core
insertion budget, so the corridor version was not taken into the flow. ``flow/eco_pins.tcl``
went back to its first form (commit 3399c7e, the same content as 0019402). Two ways on
were not tried: strap columns that leave the trunk crossings free of stacks, planned with
the tree at the floorplan, and trunk tracks chosen between the pads.

Note that the pin-access round itself routes all trunk nets again, and that moved the
clock figures a little: two more clock-net pins over 50 ps at SS (nine, the worst still
76.7 ps), one more trunk net below M6 (42), and insertion 347.9 ps.

Release 1.1 run
---------------

The release 1.0 clean clone's build folder was copied, and a clone of commit 0019402 with
that build ran ``make eco-pins`` and ``make finish`` (only the new stage and the finish
stage ran, every earlier stage kept its content stamp), then ``make handoff``, and at
commit 3399c7e (the same flow files) ``make signoff``, which rebuilt nothing and ran
``signoff run`` and the own scripts. All at 8 threads::

    SIGNOFF PASS geometry_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    setup/func/SS  0.016003 ns  s_axis_tvalid to u_dispatcher.skid_data[98]$_DFFE_PP_/D
    hold/func/FF   0.011994 ns  g_lane[0].u_lane.u_decoder.probability[5]$_DFFE_PP_/QN
                                to g_lane[0].u_lane.u_decoder.times_three[7]$_DFFE_PP_/SI
    slew/func/SS   0 pins over; worst npu_out[221]$_DFF_P_/D 0.09383 ns (at most 0.1)
    drop/VDD       2.1019 % (at most 2.5), 13.2 mV at g_lane[0].u_lane.u_queue.u_sram.u_macro
    drop/VSS       2.1617 % (at most 2.5), 13.6 mV at g_lane[2].u_lane.u_queue.u_sram.u_macro
    routing        0 violations; drc: no judged class, 34,842 markers in stock classes

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (a5afd2e)
     - Release 1.1 (3399c7e)
   * - setup slack SS / TT / FF (ps)
     - +16.3 / +194.2 / +277.3
     - +16.0 / +194.0 / +276.9
   * - hold slack FF / SS / TT (ps)
     - +12.1 / +35.7 / +23.0
     - +12.0 / +36.2 / +22.9
   * - worst data slew SS / TT / FF (ps)
     - 93.8 / 83.0 / 78.3
     - 93.8 / 83.0 / 78.3
   * - IR drop VDD / VSS
     - 2.10% / 2.16%
     - 2.10% / 2.16%
   * - power at SS (mW)
     - 81.9
     - 81.9
   * - clock-net pins over 50 ps, SS / TT / FF
     - 7 / 3 / 3
     - 9 / 4 / 5
   * - trunk nets below M6
     - 41 of 164
     - 42 of 164
   * - LEF read-back of ``make handoff``
     - 4 pins fail
     - pass

``make own-checks``: floorplan, scan shift (16 chains, 2,556 shift cycles) and four-state
reset pass; the clock check fails at each corner as in the table. ``make handoff``: every
read-back passes.

The release commit (d2a6f71, documents and records only) was then built in the same clone.
Its ``make signoff`` rebuilt nothing, ended SIGNOFF PASS with every figure of
``runs/signoff.csv`` unchanged, and the own scripts gave the results above. After it,
``signoff run signoff/geometry_decoder.toml --release`` in the same clone ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS geometry_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The release bars do not judge the two rows of ``signoff/pending``, whose keys have no
colon, so they stay open.
