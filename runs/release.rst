Release run
===========

The release database was built in a clean clone of the repository with an empty build
folder, at 8 threads. ``make signoff`` ran at commit 21dced7 from synthesis to the end of
the sign-off run (synthesis to detailed route 41 minutes, the three ECO rounds 49 minutes
with the machine shared by a trial, finish and ``signoff run`` 18 minutes). Its sign-off run
ended SIGNOFF FAIL on routing alone, with the electrical row of ``signoff/pending`` now
unused (``slew-eco.rst``). Commit 7ceab25 changes the third ECO round and ``signoff/pending``
only, and ``make signoff`` in the same clone redid the third round, the finish stage, the
sign-off run and the own scripts; every stage before the third round kept its content
stamp. The release commit after it adds documents and records only, and its own
``make signoff`` in the same clone rebuilt nothing.

Two earlier builds of the same stages, at commit 3f473d6 (one from an empty build folder in
this session), gave the same figures to the last digit of ``runs/signoff.csv``, so the
stages repeat exactly at 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route
     - 0 overflow on every layer
   * - detailed route
     - 0 violations; setup +23.4 ps, hold -6.6 ps (core), on the extraction with via
       resistance
   * - first ECO
     - six clock nets between 45.8 and 63.4 ps at SS get a second driver; 860 cells changed;
       setup +22.6 ps, hold -23.3 ps after rerouting
   * - second ECO round
     - 2,930 cells changed, 162 trunk nets rerouted at 72 nm spacing; setup +37.5 ps, hold
       +7.2 ps (core) and +13.2 ps (fabric)
   * - third ECO round
     - 13 feed-through flop outputs buffered, 31 nets rerouted with the 5 trunk nets beside
       them; 0 data pins over 100 ps (worst 93.8 ps); setup +37.5 ps, hold +7.2 ps (core)
       and +12.6 ps (fabric)

Sign-off
--------

The sign-off run of commit a5afd2e ended::

    SIGNOFF PASS geometry_decoder: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Its worst paths, slew, IR and DRC::

    setup/func/SS  0.016273 ns  s_axis_tvalid to u_dispatcher.skid_data[98]$_DFFE_PP_/D
    hold/func/FF   0.012068 ns  g_lane[0].u_lane.u_decoder.probability[5]$_DFFE_PP_/QN
                                to g_lane[0].u_lane.u_decoder.times_three[7]$_DFFE_PP_/SI
    slew/func/SS   0 pins over; worst npu_out[221]$_DFF_P_/D 0.09383 ns (at most 0.1)
    drop/VDD       2.1019 % (at most 2.5), 13.2 mV at g_lane[0].u_lane.u_queue.u_sram.u_macro
    drop/VSS       2.1617 % (at most 2.5), 13.6 mV at g_lane[2].u_lane.u_queue.u_sram.u_macro
    routing        0 violations; drc: no judged class, 34,840 markers in stock classes

The lock check is not applicable in the clone. The release commit's own ``make signoff``
(9b43506, in the same clone) rebuilt nothing and ended SIGNOFF PASS with every figure of
``runs/signoff.csv`` unchanged.

``signoff run signoff/geometry_decoder.toml --release`` was run afterwards in the same
clone at the tagged commit (e8c42f7), on the same database. The release bars add the
record check, which compares each figure with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS geometry_decoder: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The rows of ``signoff/pending`` have keys without a colon (the project's own clock
check), so the release bars do not judge them, and they stay open.

Own scripts
-----------

``make own-checks``: floorplan, scan shift (16 chains, 2,556 shift cycles) and four-state
reset pass. The clock check fails at each corner: ``core_clk`` insertion and skew 348.0 and
70.5 ps at SS (267.5 / 62.1 at TT, 227.8 / 57.6 at FF), register and SRAM clock pins 44.1,
38.7 and 37.2 ps, 7 of 576 clock-net pins over 50 ps at SS (76.7 ps at
``clock_core_tap_lane3/A``; 3 at TT and FF), and 41 of 164 trunk nets with 3.0 to 31.1 um
below M6. SLVT 357 of 74,121 cells, hold buffers 8,816. ``make handoff`` on this database
wrote every view; 31 read-back reports pass and the LEF check fails on the same four pins
as before (``npu_in[477]``, ``npu_in[530]``, ``s_axis_tkeep[8]``, ``scan_out[13]``).
