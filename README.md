# Geometry decoder

The geometry decoder takes lidar point-cloud slices, coded with a predictive tree and a binary
arithmetic code, on a 128-bit AXI4-Stream port and returns 32-bit Cartesian points on a
second one. Four decode lanes work on separate slices, and a shared converter turns their
spherical points into x, y and z. Tables and registers load over AHB-Lite on the fabric clock,
and the block carries two pipeline stages of the NPU's 544-bit fabric bus from west to east.
It is a flat ASAP7 block of about 50,000 cells and 19 SRAMs, for 900 MHz on `core_clk` and
600 MHz on `fabric_clk` at SS, 0.63 V, 100 C with end-of-life aging.

![Routed layout: placed cells in grey, SRAMs in blue, the clock trunks on M6 and M7 in red](runs/final_route.png)

The block is signed off as release 1.3 (tag `v1.3`): `make signoff` at c6c447d ended
SIGNOFF PASS, `signoff run --release` passes on the same database, and every one of the
project's own checks passes, the clock check with every clock net above the leaf buffers
on M6 and M7 included. `signoff/pending` is empty. The
clock trunks are routed alone on a scratch copy of the routed database in a sixth ECO
round, which then routes the nets that crowd them and mends any corner-spacing fault left
at a trunk's pin stub (`runs/trunk-layers-eco.rst`). `make handoff` on that database
wrote the views for the SoC and read each one back (`doc/integration.rst`).

## Targets and measured results

Every figure below comes from the run of commit c6c447d (`runs/trunk-layers-eco.rst`). The
build folder held the database of commit 74fbace, and `make signoff` at 8 threads rebuilt
the sixth ECO round and the finish stage, every earlier stage keeping its content stamp,
then ran the whole `signoff run` (recorded in `runs/signoff.csv`) and the own scripts. The
figures of release 1.2 are in the README of tag `v1.2`. Figures on SRAM paths rest on the
typical-only SRAM views and are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock 900 MHz, fabric clock 600 MHz at SS, 0.63 V, 100 C, 5% OCV and 4% aging | setup slack at least 0, both modes | +33.4 ps (`s_axis_tvalid` into the dispatcher's skid register); TT +206.7, FF +287.9 ps | sign-off slack |
| Hold at SS, TT and FF | slack at least 0 | +10.4 ps at FF (a scan path from the output FIFO into an `m_axis_tdata` register); SS +27.5, TT +17.7 ps | sign-off slack |
| Scan shift at 100 MHz, full scan and clock gating | `shift` mode met; every chain flushes | setup +341.9 ps, hold +10.4 ps; 16 chains (14 x 435-436 on `core_clk`, 2 x 590-591 on `fabric_clk`) flushed in simulation | sign-off slack, `make scan-shift` |
| Uncertainty: setup 33 ps core, 50 ps fabric; hold 8 ps | in the SDC of both modes | applied | sign-off sdc |
| Port budgets: `s_axis` 500 ps, `m_axis` 445 ps, AHB 667 ps each way, `npu_in` 915 ps, `npu_out` 835 ps | met from the mean clock arrival | met; port-register skew 18.0 ps core (at most 55.6), 20.4 ps fabric (at most 83.3) at SS | sign-off slack, sdc, clocks |
| Transition, data nets, every corner | at most 100 ps | 97.9 ps at SS (`place21230/A`), 82.9 ps at TT, 78.3 ps at FF | sign-off electrical |
| Transition, clock nets, every corner | at most 50 ps | register and SRAM clock pins 44.1 / 38.7 / 37.2 ps at SS / TT / FF; buffer inputs on the nets above the leaves 43.3 / 41.2 / 41.6 ps; 0 pins over | sign-off clocks (TT, 38.66 ps), `make check-clock` |
| Core clock insertion delay and skew | at most 350 and 80 ps | 293.9 and 52.4 ps at SS | `make check-clock` |
| Every clock net above the leaf-driving buffers on M6 and M7 | every one | met: 164 of 164, none with wire below M6 beyond its pin stubs | `make check-clock` |
| Clock wire length by layer | reported | M2 4,283, M3 6,722, M4 803, M5 136, M6 2,884, M7 3,643 um (M2 to M5 on the leaf nets and the trunks' pin stubs) | `make check-clock` |
| SLVT share | at most 25% of instances | 0.7% (513 of 74,121 cells) | `make check-clock` |
| Outline: rectangle, 1.6:1, long side east-west, 52% starting utilization | as stated; die at most 35,460 um2 | core 232.74 x 145.26 um (1.602), die 237.06 x 149.58 um = 35,459 um2, 51.99% at the floorplan | sign-off goals, `make check-floorplan` |
| Layers: signals M1 to M7, power M8 and M9 | no signal above M7 | 0 nets above M7, supply on M8 and M9 only | sign-off routing |
| Static IR drop at SS, macros at their stated power | at most 2.5% a rail | VDD 2.11% (13.3 mV at the lane 0 point queue), VSS 2.16% (13.6 mV at the lane 2 point queue); 82.5 mW at SS | sign-off ir, power |
| DRC and LVS | no class beyond a stock block's; clean | no judged class in the deck's 72 windows (35,161 markers in stock classes); 0 faults in sign-off's routing check; LVS clean | sign-off drc, lvs, routing |
| Throughput of the sustained workload | at most 8 core cycles a point | 4.371 cycles a point (16.6 bins a point) | sign-off bench, goals |
| Size | about 50,000 cells (ceiling 100,000), 19 SRAMs | 53,641 cells synthesized (50,126 without buffers and ties), 74,274 placed, 19 SRAMs | sign-off size, placement |
| Function, equivalence, crossings, gate level | pass | bench 16 of 16, RTL comparison, equivalence, 2,425 crossings, gate-level bench from four starts: pass | sign-off |
| Coverage and mutants | pass | 100% of lines and branches; 27 of 30 and 19 of 20 mutants caught | sign-off coverage, mutants |
| Control outputs after reset | none unknown | none unknown in the four-state simulation | `make reset-four-state` |
| Hold buffers | room for 8,840 (five an SRAM input) | 8,816 | `make check-clock` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical implementation, integration notes for the SoC, verification, design review |
| `rtl/` | SystemVerilog, one module per file, top `geometry_decoder` |
| `sim/models/` | behavioural models of the SRAM macros with their pin names |
| `tb/` | the self-checking top-level testbench, unit benches in `tb/unit/`, scan and reset benches in `tb/scan/` |
| `formal/` | proofs that two surviving mutants change no output |
| `model/` | the reference encoder, decoder and scene, which generate `tests/cases/` |
| `kit/` | the script that tightens the kit's Liberty at build time |
| `constraints/` | sign-off SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing, the six ECO rounds, finish and hand-off, in Tcl, and the flow's own SDC |
| `scripts/` | the own checks: floorplan and scan, clock tree, scan-shift and four-state simulations |
| `signoff/` | sign-off configuration, the locked limits, the feed points and the open items |
| `runs/` | the runs table, run records and the sign-off figures |

## Building and testing

The required tools are the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog,
SymbiYosys, KLayout and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`. `build/` holds every result and is not committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: the model's check of the cases, sign-off's lock, design, bench, mutants and coverage, the flow through global placement with its fail-on checks, the floorplan check, `signoff run --early` on the placed database and the four-state reset simulation |
| `make signoff` | the flow from synthesis to GDS, the whole `signoff run` (recorded in `runs/signoff.csv`) and the own scripts (`make own-checks`) on the final database; about 140 min for the flow and 30 min for sign-off and the own scripts at 8 threads |
| `make handoff` | GDS, netlist (also with supply pins), LEF abstract, Liberty for SS, TT and FF, SPEF for SS and FF and a stand-alone SDC per mode and corner in `build/handoff/`, each read back by a second tool (`doc/integration.rst`) |
| `make mutant-proofs` | the proofs of `formal/` |
| `make place picture`, `make picture-final` | the flow through placement, and the pictures of the placed and the routed layout |
| `make bench`, `make mutants` | sign-off's bench or mutant checks alone |
| `make cases` | regenerate `tests/cases/` from the model |

`.ci/run` installs what is missing and runs `make ci`. Every stage is redone when the content
of its inputs changes. `THREADS` (default 8) fixes the thread count, so runs repeat exactly;
a stage run at another thread count is built again.

## Status

Release 1.3 (tag `v1.3`) is the current release. Its database, built by `make signoff`
at c6c447d, passes `signoff run` (SIGNOFF PASS, 29 checks) and `signoff run --release` at
6433bfd (30 checks, the record check comparing every figure with `runs/signoff.csv`),
and `make own-checks` passes. Release 1.2 (tag `v1.2`) had 40 of 164 trunk nets below
M6.

The flow of this commit adds the sixth ECO round (stage `5_8_trunks`) to release 1.2's,
with the mend of corner faults at the trunk stubs inside it. `make signoff` at c6c447d, in
the build that held the database of 74fbace, rebuilt that round and the finish stage, ran
`signoff run` and the own scripts, and exited 0: SIGNOFF PASS (29 checks pass), and the
clock, floorplan, scan-shift and four-state checks all pass. `make handoff` in the same
build then wrote the hand-off views from that database, and every read-back passed. A
rebuild of c6c447d in a clean clone with an empty build folder, also at 8 threads, ended
SIGNOFF PASS (28 checks, the lock check not applicable in a clone) with every own check
passing, after the release was tagged. It gave a `runs/signoff.csv` equal to the committed
one and a final DEF equal byte for byte (`runs/trunk-layers-eco.rst`).

Closed: the corner-spacing faults at the trunk stubs, the clock trunk layers (both in
`runs/trunk-layers-eco.rst`), the DRC faults at the SRAM supply stacks, the VSS drop at the
lane 1 FIFO SRAM (now 2.16%), the data slew at SS (a third ECO round buffers the 13 slow
feed-through flop outputs, `runs/slew-eco.rst`), the clock slew at SS, TT and FF on every
clock pin, the buffers' inputs above the leaves included (`runs/clock-slew-eco.rst`), the
hand-off views with a read-back of each, all passing (`doc/integration.rst`),
the reset tests that the requirements name and the proofs of two surviving mutants
(`doc/verification.rst`).

Nothing is open in `signoff/pending`.

RTL freeze: `rtl/` is frozen as of commit f5ce7bb. The one later change (commit 9e65de5)
makes the RTL assertions wait for the first reset in simulation, and leaves the synthesized
netlist byte for byte as it was.

Known weaknesses, listed rather than hidden: four mutants survive the bench. Two are proved
to change no output by `make mutant-proofs` (the bit aligner's short-header compare bit in
every state, one term of `lane_busy` in every state reachable with the real dispatcher and
clock gates). The other two rest on the interface rules alone, and no proof was run for them:
the AHB slave's request re-raise shows only if a master changes `ahb_hwdata` in a wait state,
which AHB-Lite forbids, and the converter's clock-gate enable shows only in `m_axis_tdata`
while `m_axis_tvalid` is low. The timing models hold one clock-to-output arc per output, so
hold at the SoC top against them is optimistic where an output also has a much shorter path
(`s_axis_tready`, see `doc/integration.rst`). Placement was not run at three lanes. The router's own check
(`drt::check_drc`) finds 216 markers on the sixth round's database that sign-off's routing
check does not report, 5 of them inside the converter trunk `clknet_2_0_0_converter_clk`
on M6. Sign-off's DRC runs the deck on 72 of the die's 360 windows, and the others were not
run.
