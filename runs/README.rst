Runs
====

One row per run of the flow that decided something. Slack is setup at SS with the aging and
OCV derates, in ps, with ideal clocks and placement parasitics until a clock tree exists.
Figures on SRAM paths rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / fabric
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - rebuild of c6c447d from an empty build folder in a clean clone, sign-off and own scripts
     - c6c447d
     - GDS, sign-off run: SIGNOFF PASS (28 passed, lock not applicable in a clone); every own script passes
     - every figure of ``runs/signoff.csv`` as in the row below; final DEF identical
     - 0
     - as in the row below
     - 0
     - as in the row below
     - 8,925 (sign-off figure)
     - ``trunk-layers-eco.rst``
   * - release 1.3: ``signoff run --release`` on the database of c6c447d
     - 6433bfd
     - sign-off run with the release bars: SIGNOFF PASS (30 passed, record 19 of 19)
     - as in the row below
     - 0
     - as in the row below
     - 0
     - as in the row below
     - 8,925 (sign-off figure)
     - ``trunk-layers-eco.rst``
   * - sixth ECO round with its corner-fault mend, on the 74fbace build, sign-off and own scripts
     - c6c447d
     - GDS, sign-off run: SIGNOFF PASS (29 passed); every own script passes, 0 of 164 trunk nets below M6
     - +33.4 setup (sign-off, both modes, all corners) / met
     - 0
     - +10.4 (sign-off, all corners)
     - 0
     - 0 router violations; 0 routing faults; no judged DRC class; LVS clean; 216 markers in the router's own check (223 before the mend)
     - 8,925 (sign-off figure)
     - ``trunk-layers-eco.rst``
   * - sixth ECO round with every held stub widened by the corner spacing, on a copy of the b0da886 build
     - f8496ce (a trial copy of ``flow/trunk_route.py``, not committed)
     - first repair stopped in the router's third pass on a pin with no access point (DRT-1231)
     -
     -
     -
     - 0
     - 941 router violations after the second pass (257 without the widening)
     -
     - ``trunk-layers-eco.rst``
   * - sixth ECO round (second form) without the seventh, on the release 1.2 build, sign-off and own scripts
     - 74fbace
     - GDS, sign-off run: SIGNOFF OPEN (27 passed; routing and DRC open on the 7 corner-spacing rows of pending); every own script passes
     - +33.4 setup (sign-off, both modes, all corners) / met
     - 0
     - +10.4 (sign-off, all corners)
     - 0
     - 3 M2 and 4 M3 corner-spacing faults in sign-off's routing check, M2.S.6 and M3.S.6 once each in its DRC; LVS clean
     - 8,925 (sign-off figure)
     - ``trunk-layers-eco.rst``
   * - seventh ECO round (the other nets at the trunk stubs routed again) on the b0da886 build, sign-off
     - f513b3b (taken out again)
     - GDS, sign-off run stopped after routing and DRC: routing, LVS and parasitics fail on 4 converter trunks left open; routing's corner-spacing items and DRC pass
     - +39.2 (flow extraction) / +419.4
     - 0
     - +3.4 core (flow extraction)
     - 0
     - 1 router violation (inside a trunk); 4 opens, 1 M6 spacing and 7 M7 minimum-area faults in sign-off's routing check
     -
     - ``trunk-layers-eco.rst``
   * - sixth ECO round, second form (other nets' M6 and M7 wire left out of the scratch copy), on the release 1.2 build, sign-off and own scripts
     - b0da886
     - GDS, sign-off run: SIGNOFF FAIL on routing and DRC (7 corner-spacing faults at trunk stubs); every own script passes, 0 of 164 trunk nets below M6
     - +33.4 setup (sign-off) / met
     - 0
     - +10.4 (sign-off)
     - 0
     - 0 router violations; 3 M2 and 4 M3 corner-spacing faults in sign-off's routing check, M2.S.6 and M3.S.6 once each in its DRC
     - 
     - ``trunk-layers-eco.rst``
   * - sixth ECO round (clock trunks routed alone on a scratch copy) on the release 1.2 build, sign-off and own scripts
     - d6f7c5c (taken out again)
     - GDS, sign-off run: SIGNOFF FAIL on routing, DRC and LVS (3 shorts at scratch markers); own clock check fails on 1 of 164 trunk nets
     - +32.8 setup (sign-off) / met
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 router violations; 26 corner-spacing and 6 spacing faults, 3 shorts in sign-off's routing check
     - 
     - ``trunk-layers-eco.rst``
   * - release 1.2: ``make signoff`` of the records commit (rebuilt nothing) and ``signoff run --release``
     - 15b9b3f
     - sign-off run: SIGNOFF PASS (29 passed), with ``--release`` 30 passed; own clock check fails on trunk layers only
     - as in the row below
     - 0
     - as in the row below
     - 0
     - as in the row below
     - 8,925 (sign-off figure)
     - ``clock-slew-eco.rst``
   * - fifth ECO round (clock-net slew) on the release 1.1 build, sign-off and own scripts
     - eb7e273
     - GDS, sign-off run: SIGNOFF PASS (29 passed); own clock check fails on trunk layers only
     - +33.1 setup (sign-off, both modes, all corners) / met
     - 0
     - +7.3 (sign-off, all corners)
     - 0
     - 0 router violations; 0 routing faults; no judged DRC class
     - 8,925 (sign-off figure)
     - ``clock-slew-eco.rst``
   * - fifth ECO round trials on a copy of the release 1.1 routed database (repeaters; half-perimeter moves)
     - eb7e273 (earlier forms of ``flow/eco_clock.tcl``)
     - the round's own route (0 violations)
     - +48.6 and +48.7 setup (flow extraction) / met
     - 0
     - -14.4 and +6.0 (core, flow extraction)
     - 0
     - 0 router violations
     -
     - ``clock-slew-eco.rst``
   * - rebuild of release 1.1 from an empty build folder on a new machine
     - 9f256a2 (flow files of b25a064)
     - GDS, sign-off run: SIGNOFF PASS (29 passed)
     - every figure of ``runs/signoff.csv`` as in release 1.1
     - 0
     - as in release 1.1
     - 0
     - 0 router violations; no judged DRC class
     - 8,925 (sign-off figure)
     - ``trunk-bands.rst``
   * - trunk crossing bands: thinned VDD rail stacks, whole flow on a fresh build of this machine
     - 48d473c
     - detailed route (0 violations); the second ECO round stopped (DRT-1231, then 374 violations and a placement overlap)
     - +47.9 setup (flow extraction) / met
     - 0
     - +13.2 (core, flow extraction at SS)
     - 0
     - floorplan grid: none judged (three window draws); IR VDD 2.11%, VSS 2.16%
     -
     - ``trunk-bands.rst``
   * - old grid to detailed route on the same machine, for comparison
     - b25a064
     - detailed route (0 violations)
     - +23.4 setup (flow extraction) / met
     - 0
     - +18.2 (core, flow extraction at SS)
     - 0
     - 0 router violations
     -
     - ``trunk-bands.rst``
   * - release 1.1: fourth ECO round (pin access) on the release 1.0 build, sign-off, own scripts and hand-off
     - 0019402 for the fourth round, finish and hand-off; 3399c7e (same flow files) for sign-off
     - GDS, sign-off run: SIGNOFF PASS; own clock check open; every hand-off read-back passes
     - +16.0 setup (sign-off, both modes, all corners) / met
     - 0
     - +12.0 (sign-off, all corners)
     - 0
     - 0 router violations; 0 routing faults; no judged DRC class
     - 8,925 (sign-off figure)
     - ``pin-access.rst``
   * - trunk corridors in the fourth round (three runs on a copy of the release 1.0 build)
     - b2bcee6, 8c15375, 2efaa53
     - two runs stopped in the detailed router (DRT-0218, DRT-1231); the third routed, sign-off run SIGNOFF FAIL (electrical)
     - +15.8 setup (sign-off) / met
     - 0
     - +14.4 (sign-off)
     - 0
     - 0 router violations; one data pin at 102.2 ps at SS
     -
     - ``pin-access.rst``
   * - release: clean clone, whole flow with the three ECO rounds, sign-off and own scripts
     - 21dced7 from an empty build folder; a5afd2e for the third ECO round, finish and sign-off
     - GDS, sign-off run: SIGNOFF PASS; own clock check open
     - +16.3 setup (sign-off, both modes, all corners) / met
     - 0
     - +12.1 (sign-off, all corners)
     - 0
     - 0 router violations; 0 routing faults; no judged DRC class
     - 8,925 (sign-off figure)
     - ``release.rst``
   * - third ECO round: buffers at the slow feed-through flops (trial, then three full runs)
     - 21dced7, 7ceab25, a5afd2e on the 3f473d6 database's second round
     - routed database and sign-off run
     - +15.4 setup (sign-off) / met
     - 0
     - +12.3 (sign-off, all corners) on 7ceab25
     - 0
     - electrical closed on all three; routing 8, then 1, then 0
     - 8,925 (sign-off figure, 7ceab25)
     - ``slew-eco.rst``
   * - rebuild of the 3f473d6 release from an empty build folder
     - 3f473d6
     - GDS, sign-off run: SIGNOFF OPEN (electrical), own clock check open
     - +15.3 setup (sign-off) / met
     - 0
     - +12.3 (sign-off, all corners)
     - 0
     - 0 router markers; no judged DRC class
     - 8,924 (sign-off figure); every figure of ``runs/signoff.csv`` as in the first build
     - ``release.rst``, ``slew-eco.rst``
   * - closure pass 1: new grid and clock tree, whole flow and a sign-off run
     - a9213a3, with an uncommitted first ECO that put each second clock driver at the far half's centre (the script was edited during the run and stopped at its last line; finish run by hand)
     - GDS, sign-off run: SIGNOFF FAIL (slack, routing; stale pending rows in drc, ir, clocks)
     - +5.8 setup (sign-off) / met
     - 0
     - -10.9 FF (49 endpoints)
     - 0
     - 11 M6 spacing faults beside trunks in sign-off's routing check; DRC none judged
     - 8,721 (sign-off figure)
     - ``closure.rst``
   * - grid trials on copies: DRC on the floorplan grid, IR on the regridded 4af065b database
     - 4a5ef23
     - sign-off drc and ir only
     -
     -
     -
     -
     - none judged (three window draws)
     -
     - ``closure.rst``
   * - final pass: whole flow, sign-off run and own scripts
     - 4af065b
     - GDS, sign-off run: SIGNOFF OPEN (ir, drc, clocks, electrical)
     - +14.3 setup (sign-off, both modes, all corners) / met
     - 0
     - +11.3 (sign-off, all corners)
     - 0
     - 0 router markers; DRC 6 classes at the SRAM stacks
     - 8,629 (sign-off figure)
     - ``first-full-pass.rst``
   * - trial 1: clean-grid route, ECO, fill and a whole sign-off run
     - 247ac0f (clock tree of fe97f41)
     - GDS, sign-off run (SIGNOFF FAIL)
     - +49.6 setup (sign-off, all corners) / met
     - 0
     - -6.7 SS, -17.9 FF (97 endpoints)
     - 0
     - 5 after route, 8 after the ECO
     - 8,293 (sign-off figure)
     - ``first-full-pass.rst``
   * - trial 2: route with the macro gap and the clock-tree fix
     - 6bab0c3
     - detailed route
     - not timed from SPEF
     -
     -
     - 0
     - 3 (rectangles-only at the ``fabric_clk`` pin)
     -
     - ``first-full-pass.rst``
   * - routing trial, global route on the clock tree
     - f19e339 (routing scripts of the next commit)
     - global route
     - -239.8 / +226.2
     - not recorded
     - -282.9 core, -191.1 fabric
     - 0 on every layer
     - not routed in detail
     - as the clock tree
     - ``routing-trial.rst``
   * - routing trial, detailed route of the placed copy
     - f5ce7bb placement
     - detailed route, iteration 6 of a run still going
     - not timed
     - 
     - 
     - 0
     - 2,014 (mostly M3 shorts to the grid's via stacks)
     - 
     - ``routing-trial.rst``
   * - clock tree
     - f19e339
     - clock tree, timing repaired at SS and FF
     - 0 (+4.4 worst) / 0 (+419.6)
     - 0
     - +14.7 SS, +9.8 FF (core)
     - not routed
     - not run
     - 79,213 cells, 5,518 hold buffers
     - ``clock-tree.rst``
   * - scan-stitched placement
     - f5ce7bb
     - detailed placement, 16 chains stitched
     - 0 (+24.1 worst) / 0 (+577.5)
     - 0
     - not analysed
     - not routed
     - not run
     - placed cells and macros as below, plus the stitch buffers
     - ``trial-netlist.rst``
   * - trial-netlist, first full placement
     - a055367
     - detailed placement
     - 0 (+59.9 worst) / 0 (+586.0)
     - 0
     - not analysed
     - not routed
     - not run
     - 8,680 placed, 10,654 macros
     - ``trial-netlist.rst``
   * - trial-netlist, strap phase before the fix
     - before a055367
     - detailed placement
     - -215 / met
     - 44 endpoints failing, all in lane 0
     - not analysed
     - not routed
     - not run
     - about 8,700
     - ``trial-netlist.rst``
   * - floorplan at ``LANES`` = 3
     - a055367
     - power grid
     - not timed
     -
     -
     -
     -
     - 210.71 x 131.76 um core
     - ``trial-netlist.rst``
