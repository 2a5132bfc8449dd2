Sixth ECO round: clock trunks on M6 and M7
==========================================

On release 1.2 the own clock check failed on 40 of the 164 clock nets above the leaf
buffers, which had 3.1 to 31.0 um of wire below M6 beyond their pin stubs::

    [WARNING FLW-0080] Trunk net clknet_1_0_0_g_lane\[3\].u_lane.clk has 31.0 um of wire below M6.
    [WARNING FLW-0080] Trunk net clock_core_west_net has 30.1 um of wire below M6.

Diagnosis
---------

We listed every piece of wire below M6 on the 40 nets of the release 1.2 database
(``5_7_clock.odb``). Only a few are long. Most are M4 and M5 pieces of 0.3 to 2 um, where a
trunk changes its M6 track. Near a strap pair the trunk has to, because the rail stacks put
a 54 nm M6 pad at every rail, VDD and VSS 270 nm apart, and a 96 nm trunk must keep 72 nm
from each. No M6 track clears both the VDD and the VSS column of a pair, so a trunk crossing
a pair moves by two or more tracks between the columns. For example, on
``clock_core_tap_lane3_net`` at x = 135.6 um the trunk comes in on M6 at y = 75.728 um,
which passes the VDD pad at 75.843 um by only 67 nm, and it steps to y = 75.600 um by
going down to M5 and M4 for 0.45 um. A step on M7 would have done the same on the trunk
layers, but the router prices both alike and has no way to keep one net off some layers.

First form (commit d6f7c5c)
---------------------------

The new stage ``5_8_trunks`` (``flow/trunk_route.py``, ``flow/trunk_route.tcl``,
``flow/eco_trunks.tcl``) runs between the fifth round and the finish stage:

1. On a scratch copy of the routed database every other signal net becomes obstructions
   of its own shapes on M6, V6 and M7, and on the lower layers near a trunk pin. M2 to M5
   are blocked except for a window 0.2 um round each shape of a trunk pin (1,977 windows).
2. The 164 trunk nets are routed there alone on their global routes of the fifth round, so
   every track change has to use M7. The route stops after 15 iterations with 176 markers,
   where a trunk cannot keep clear of another net's wire.
3. The trunk wires are copied into the routed database. The 162 trunks with the trunk rule
   are held as special nets of fixed shapes, and the 160 nets closer to a trunk than the
   layer's spacing (72 nm on M6 and M7) are routed again around them. That repair ends with
   0 violations.
4. The trunks become ordinary nets again with the same wires, and the database is
   extracted and timed.

Two earlier forms of the stage failed on the way, on a copy of the release 1.2 build:

.. list-table::
   :header-rows: 1

   * - Form
     - Trunk nets over their stubs
     - Other results
   * - new global route on the scratch copy, windows over each pin's outline, and an
       ordinary detailed route of the merged database to repair
     - 12 (7 of them made by the repair)
     - trunks 20 to 25 um longer, core hold -9.7 ps and a clock pin at 60.7 ps in the flow's
       timing; sign-off's routing check found 8 opens, 44 spacing faults beside trunks and
       18 minimum-area faults, all on trunks that the repair had partly routed again
   * - as the final form, but with the held trunks' pins connected
     - not measured
     - the router crashed while it wrote the access points of the held nets' pins
       (``dbITerm::setAccessPoint``)

The global route on the scratch copy saw every other net's M6 wire as a blockage and sent
the trunks round it, so the final form keeps the fifth round's global routes. An ordinary
repair keeps only the LEF's narrow spacing to a wide wire that it leaves in place, and
rips up parts of it, so the final form holds the trunks as fixed shapes while the repair
runs. The held nets' pins are disconnected for that time.

The stage's report (``5_8_trunks.rpt``)::

    nets routed again around the trunks: 160
    trunk net port_clk: 2.3 um below M6 for 2 terminals
    trunk nets with more wire below M6 than their pin stubs: 1
    core_clk setup worst slack 39.8 ps
    core_clk hold worst slack 2.0 ps
    fabric_clk setup worst slack 420.9 ps
    fabric_clk hold worst slack 12.7 ps
      49.4 ps at clkbuf_2_2__f_g_lane\[0\].u_lane.clk/A
    trunk net pins over 45 ps: 1

The trunk wire grew from 6,419 to 6,723 um and from 5,220 to 5,650 vias. The stage took
about 35 minutes at 8 threads (scratch route 11, repair 12, the rest extraction and
timing), with a peak of 13 GB.

The one net left in the first form
----------------------------------

``port_clk`` runs from the port clock gate to ``clkbuf_0_port_clk``. At the buffer's input
its stub runs 1.6 um on M4 to x = 99.1 um before it rises. The windows of all trunk pins
are open to every trunk net, and the buffer's own output pin, on another trunk net, lies
beside its input, so the input net used the output pin's window. A route per net, with
only that net's windows open, would close it. It was not run.

Run of the first form
---------------------

At commit d6f7c5c, ``make THREADS=8 signoff`` in the build that held the release 1.2
database ran only the new stage, the finish stage, ``signoff run`` and the own scripts.
The own clock check passed every item but one: 1 of 164 nets over its stubs
(``port_clk``, 2.3 um), clock pins up to 49.4 / 47.4 / 47.9 ps at SS / TT / FF, insertion
298.9 ps and skew 53.7 ps at SS, clock wire M4 733 and M5 137 um (936 and 306 before).
Sign-off's setup slack was +32.8 ps and hold +6.1 ps. But ``signoff run`` ended
SIGNOFF FAIL on routing, DRC and LVS::

    FAIL  lvs          6 of 7 items passed, 252 s
            fail shorts: 2 shorts: VSS to clock_split_10_net27108 to clock_split_25_net27123, clknet_1_1__leaf_clock_fabric_tap_stage_one_net to clock_split_70_net27168
    FAIL  routing      4 of 13 items passed, 842 s
    FAIL  drc          3 of 9 items passed, 945 s

The shorts and the M6 spacing faults are scratch markers between a trunk and the supply or
another trunk. The repair could not clear them, since it moves neither the supply nor a
held trunk. The 26 corner-spacing faults on M2 to M5 lie where a trunk stub meets another
net's wire, which the scratch route saw only as an obstruction. Both are faults of the
method as it stands. The scratch route must end clean against the supply and between
trunks, and the obstructions must carry the corner rules, before the stage can go in.

The round was therefore taken out of the flow again, and the release stays on the
database of release 1.2. The scripts of the round are in commit d6f7c5c.

Not run: a route per net with only its own windows open, and the scratch route to its
full iteration count.

At commit 9415890, which takes the round out, ``make THREADS=8 signoff`` in the same build
ran the finish stage again from the fifth round's database and ended SIGNOFF PASS (29
passed) with ``runs/signoff.csv`` unchanged from release 1.2.

Second form (commit b0da886)
----------------------------

The round went back into the flow with three changes, each aimed at one fault of the first
form:

1. Other nets' wire on M6, V6 and M7 is left out of the scratch copy altogether. Only
   their shapes near a trunk pin stay, as obstructions on the pin layers (103,073
   obstructions, against 144,598). As obstructions on M6 they had held the trunks in
   markers that the route could not clear, some of them against the supply.
2. The scratch route runs to the router's own end, and the stage stops if a marker is left
   against the supply or between two trunks (``FLW-0166``). That test, run by hand on the first
   form's marker report, stops as it should::

       [ERROR FLW-0166] The trunk route left 7 markers against the supply or another trunk.

3. The nets to be routed again are those within 80 nm of a trunk on M6 and M7 and within
   60 nm on M2 to M5, which takes in the corner and end-of-line rules of the lower metals
   (40 to 48 nm). The first form used the layer's minimum spacing there.

The scratch route fell from 1,066 violations to 10 by the seventh iteration, and those 10
stayed to the end. All of them are on M4 at two trunk stubs against obstructions (the
neighbouring nets' shapes near a pin), none against the supply or another trunk. The merge
listed 2,265 nets to route again, and their route ended clean in four iterations::

    [INFO FLW-0161] nets routed again around the trunks: 2265
    [INFO FLW-0161] violations after the repair: 0
    [INFO FLW-0161] trunk nets with more wire below M6 than their pin stubs: 0
    [INFO FLW-0161] core_clk setup worst slack 39.2 ps
    [INFO FLW-0161] core_clk hold worst slack 7.4 ps

The stage gave the same figures on a copy (``build/scratch``) and in the flow. It took 37
minutes at 8 threads, 18 of them in the scratch route. Because no net was left below M6,
the route per net with only its own windows open, which the first form's ``port_clk``
seemed to need, was written for the copy and then left out: it had nothing to do.

``make THREADS=8 signoff`` at b0da886 rebuilt the stage, the finish stage, ran
``signoff run`` and the own scripts. Every own script passed, the clock check at SS, TT
and FF included. ``signoff run`` passed LVS and the other checks, with setup +33.4 ps and
hold +10.4 ps, but failed routing and DRC on seven corner-spacing faults at trunk stubs::

    FAIL  routing      5 of 7 items passed, 928 s
            fail rules/Corner_Spacing/M2: 3 in .../routing/violations.txt: _05023_ and clock_split_55_net27153 at 108.423 5.067 um, ...
            fail rules/Corner_Spacing/M3: 4 in .../routing/violations.txt: _02856_ and clock_split_30_net27128 at 86.139 56.721 um, ...
    FAIL  drc          3 of 5 items passed, 966 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (174.30, 137.33) in geometry_decoder; stock blocks have none

Each of the seven other nets had been routed again in the repair. While the trunks are held
as special shapes, the router does not apply the corner rule between them and a wire, so
these nets ended 10 to 20 nm from a stub's corner.

Seventh round: mending the markers at the trunks
------------------------------------------------

The stage ``5_9_mend`` (``flow/eco_mend.tcl``, in commits 7444fc8 to f513b3b) ran the
router's own check (``drt::check_drc``) on the whole trunk round's database, kept the
markers between a trunk net and another net, and routed those other nets again with the
trunks as ordinary wires. It then checked again, measured every trunk's wire below M6 and
extracted and timed the database.

On the trunk round's database the check found 223 markers, 7 of them between a trunk and
another net, the same seven that sign-off had reported. Of the others, 5 lie inside one
trunk, a minimum-width and rectangle fault on M6 of ``clknet_2_0_0_converter_clk`` at
x 111.1, y 118.3 um, which the trunk round left and which sign-off did not judge. The stage
(commits 7444fc8 and f513b3b) ran as follows::

    [INFO FLW-0171] markers in all: 223, between a trunk and another net: 7, nets to route again: 7
    [INFO FLW-0171] router violations after the route: 1
    [INFO FLW-0171] markers in all after the route: 217, between a trunk and another net: 0
    [INFO FLW-0171] trunk net clknet_2_0_0_converter_clk: 3.2 um below M6 for 3 terminals
    [INFO FLW-0171] trunk net clknet_3_2__leaf_converter_clk: 3.2 um below M6 for 3 terminals
    [INFO FLW-0171] core_clk hold worst slack 3.4 ps

The seven nets were routed clear of the stubs, but the router also worked on the older
markers inside the converter trunk, with the trunks now ordinary wires, and rerouted five
trunk nets of the converter there. At first it stopped on its own residual count (one M6
spacing fault inside ``clock_split_1_net27099``, on a copy), so f513b3b made the marker
checks decide instead. ``make THREADS=8 signoff`` at f513b3b then showed the damage:
the corner-spacing faults and the DRC items were gone, but four trunks were open::

    FAIL  routing      4 of 7 items passed, 894 s
            fail opens: 4 of 76322 signal nets open: clock_split_1_net27099 (clkbuf_2_0_0_converter_clk/A on M1 at 109.539 118.395 um does not reach clkbuf_2_1_0_converter_clk/A), ...
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: clock_split_1_net27099 at 110.604 118.288 um
            fail rules/Min_Area/M7: 7 in .../routing/violations.txt: clknet_2_1_0_converter_clk at 111.952 116.048 um, ...
    PASS  drc          3 of 3 items passed, 956 s

Sign-off's LVS and parasitics checks failed on the same four nets. The stage's own test of
the result (``design_is_routed``) had passed, so it misses an open that the router leaves
inside a net.

A second step was tried on a copy, with scripts that were not committed: the five changed
trunk wires were put back from the trunk round's database, and the marker check run again.
It found 17 markers between those trunks and other nets, which the mend's route had moved
into the space that the trunks had left, and 238 markers in all against 217::

    [ERROR FLW-0177] 17 markers between a trunk and another net after the trunk wires were put back.

The seventh round was therefore taken out of the flow again (74fbace), and the flow is that
of b0da886. The seven corner-spacing faults stand in ``signoff/pending`` in place of the
clock-layer row. A mend that can work needs the trunks held while the seven nets are routed,
with their lower-layer shapes widened by the corner spacing (20 nm on M2 and M3), since the
router does not apply the corner rule to held shapes. The M6 fault inside
``clknet_2_0_0_converter_clk`` should be cleared in the trunk round itself. Neither was run.

Result at 74fbace
-----------------

At commit 74fbace, with the seventh round taken out and the four corner-spacing rows in
``signoff/pending``, ``make THREADS=8 signoff`` in the same build rebuilt the finish stage
from the trunk round's database, ran ``signoff run`` and the own scripts, and exited 0::

    OPEN  routing      5 of 7 items passed, 827 s
    OPEN  drc          3 of 5 items passed, 1010 s
    SIGNOFF OPEN geometry_decoder (not signed off): 27 passed; open: routing, drc; not applicable: frozen, antenna, levels, faults, record

    [INFO FLW-0083] clock nets above the leaf buffers 164, routed 164
    [INFO FLW-0089] SS worst clock net pin slew 43.3 ps (clock_sram_8/A), 0 of 576 over 50 ps
    [INFO FLW-0086] Clock checks passed at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eb7e273)
     - Sixth round (74fbace)
   * - trunk nets with wire below M6 beyond their stubs
     - 40 of 164
     - 0 of 164
   * - clock wire on M4 / M5 / M6 / M7 (um)
     - 936 / 306 / 2,606 / 3,371
     - 803 / 136 / 2,884 / 3,643
   * - sign-off setup / hold (ps)
     - +33.1 / +7.3
     - +33.4 / +10.4
   * - buffer inputs above the leaves, worst at SS / TT / FF (ps)
     - 47.5 / 45.6 / 46.2
     - 43.3 / 41.2 / 41.6
   * - core insertion / skew at SS (ps)
     - 302.0 / 58.6
     - 293.9 / 52.4
   * - IR drop VDD / VSS
     - 2.11% / 2.16%
     - 2.11% / 2.16%
   * - sign-off routing and DRC
     - pass
     - open: 7 corner-spacing faults (M2.S.6 and M3.S.6 once each in the deck's windows)

The hand-off views were not built again on this database.

Mend inside the trunk round
---------------------------

The corner faults are now mended inside stage ``5_8_trunks`` itself (commit a214815), with
the trunks held throughout, so that the router can never touch a trunk. After the first
repair and release, the router's own check (``drt::check_drc``, step ``mark``) runs on the
released database. Step ``rehold`` of ``flow/trunk_route.py`` keeps the markers between a
trunk and another net, holds the trunks again, and widens each held shape on M2 to M5
within 0.1 um of such a marker by the layer's corner spacing (20 nm on M2 and M3, 40 nm on
M4 and M5). The widening stops at the layer's spacing from the supply and from other
trunks. The other nets are routed again around the held shapes and the trunks released
once more. The router's spacing to a widened shape then keeps every corner of the new wire
at least the corner spacing from the real stub. Two checks now end the stage: no marker
may be left between a trunk and another net (step ``markers``), and every signal net must
join all its pins in one piece of wire (step ``connect``), which ``design_is_routed`` did
not test.

Widening every held stub in the first repair was tried first, on a copy. That cost too
much room beside the stubs: the router's second pass ended at 941 violations against 257
without the widening (372 of them M4 spacing), and its third pass stopped on a pin with no
access point::

    [ERROR DRT-1231] Pin g_lane\[0\].u_lane.u_fifo.last_pointer\[5\]$_DFFE_PP_/SE does not have access point

So only the shapes next to a marker are widened. On the copy, and then in the flow, the
mend ran as follows (``build/flow/5_8_trunks.log`` of the run below)::

    markers between a trunk and another net: 7, held shapes widened: 25, nets to route again: 7
    [INFO FLW-0161] nets routed again around the trunks: 7
    [INFO FLW-0161] violations after the repair: 0
    markers between a trunk and another net: 0 ()
    nets with an open: 0
    [INFO FLW-0161] trunk nets with more wire below M6 than their pin stubs: 0
    [INFO FLW-0161] core_clk hold worst slack 7.4 ps

The router's check counts 216 markers in all after the mend, against 223 before. The five
inside ``clknet_2_0_0_converter_clk`` on M6 are still among them, since the held trunks are
not routed again, and sign-off does not judge them. The mend added about 12 minutes to the
stage, which took 48 minutes at 8 threads. Both new checks were seen to fail on a bad input. The
connectivity step found the four open converter trunks of the seventh round's database
(``open net clknet_2_1_0_converter_clk: 2 separate groups of wire and pins`` and three
more), and the marker step found the seven faults on the database before the mend.

On the copy, ``signoff run --only routing,drc,lvs`` passed LVS and reported nothing under
the four corner-spacing rows, so ``signoff/pending`` was emptied (c6c447d).

Result at c6c447d
-----------------

``make THREADS=8 signoff`` at c6c447d, in the build that held the database of 74fbace,
rebuilt the trunk round and the finish stage (every earlier stage kept its content stamp),
ran ``signoff run`` and the own scripts, and exited 0::

    PASS  routing      6 of 6 items passed, 770 s
    PASS  drc          3 of 3 items passed, 1011 s
    PASS  lvs          7 of 7 items passed, 251 s
    SIGNOFF PASS geometry_decoder: 29 passed; not applicable: frozen, antenna, levels, faults, record

    [INFO FLW-0083] clock nets above the leaf buffers 164, routed 164
    [INFO FLW-0086] Clock checks passed at SS.
    SCAN SHIFT PASS (16 chains, 2556 shift cycles)
    RESET FOUR-STATE PASS

Its worst paths and its IR, routing and DRC items (``report.json`` of the run)::

    setup/func/SS    0.033367 ns, s_axis_tvalid to u_dispatcher.skid_data[98]$_DFFE_PP_/D
    hold/func/FF     0.010415 ns, u_output_fifo.spare_word[49]$_DFFE_PP_/QN to m_axis_tdata[41]$_DFFE_PP_/SI
    setup/shift/SS   0.3419 ns, access_address[11]$_DFFE_PP_/QN to context_write_data[34]$_DFFE_PP_/D
    drop/VDD         2.1056 % (at most 2.5), 13.3 mV at g_lane[0].u_lane.u_queue.u_sram.u_macro (20.579, 136.608)
    drop/VSS         2.1635 % (at most 2.5), 13.6 mV at g_lane[2].u_lane.u_queue.u_sram.u_macro (157.1, 136.224)
    routing opens    0 of 76322 signal nets open
    routing rules    0 violations
    drc deck         ran 258 rules; 35,161 markers in 21 stock classes, none judged, on 72 of 360 windows

Every figure of ``runs/signoff.csv`` is that of 74fbace apart from the wire length (540,294
um against 540,293). Slack, slew, clock and IR figures are the same to the last digit
reported, and the routed layout picture is the same file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eb7e273)
     - Sixth round (74fbace)
     - With the mend (c6c447d)
   * - trunk nets with wire below M6 beyond their stubs
     - 40 of 164
     - 0 of 164
     - 0 of 164
   * - sign-off setup / hold (ps)
     - +33.1 / +7.3
     - +33.4 / +10.4
     - +33.4 / +10.4
   * - sign-off routing and DRC
     - pass
     - open: 7 corner-spacing faults
     - pass
   * - router's own check, markers in all
     - not run
     - 223
     - 216

Release 1.3
-----------

The commits after c6c447d change records and documents only. ``make handoff`` in the same
build wrote the hand-off views from the database of c6c447d, and every read-back passed
(``doc/integration.rst``). ``signoff run signoff/geometry_decoder.toml --release`` at
6433bfd, on the same database, then ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS geometry_decoder: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff/pending`` is empty, so the release bars had no open item to refuse. The next
commit adds these records and is tagged ``v1.3``.

Rebuild from an empty build folder
----------------------------------

``make THREADS=8 signoff`` at c6c447d in a clean clone with an empty build folder ran
from 22:02 to 01:55, the machine shared with the runs above (synthesis to the clock tree 15
minutes, global and detailed route 46, the first five ECO rounds 97, the trunk round 48,
finish 3, ``signoff run`` and the own scripts about 25). It ended::

    SIGNOFF PASS geometry_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    [INFO FLW-0086] Clock checks passed at SS.
    SCAN SHIFT PASS (16 chains, 2556 shift cycles)
    RESET FOUR-STATE PASS

The lock check is not applicable in a clone. Its ``runs/signoff.csv`` equals the committed
one, and its ``5_7_clock.odb``, ``5_8_trunks.odb`` and ``6_final.def`` equal those of the
kept build byte for byte, so the release database is rebuilt exactly from the committed
files. This run ended after the tag ``v1.3``.

