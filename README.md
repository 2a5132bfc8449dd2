# Geometry decoder

The geometry decoder takes lidar point-cloud slices, coded with a predictive tree and a binary
arithmetic code, on a 128-bit AXI4-Stream port and returns 32-bit Cartesian points on a
second one. Four decode lanes work on separate slices, and a shared converter turns their
spherical points into x, y and z. Tables and registers load over AHB-Lite on the fabric clock,
and the block carries two pipeline stages of the NPU's 544-bit fabric bus from west to east.
It is a flat ASAP7 block of about 50,000 cells and 19 SRAMs, for 900 MHz on `core_clk` and
600 MHz on `fabric_clk` at SS, 0.63 V, 100 C with end-of-life aging.

![Routed layout: placed cells in grey, SRAMs in blue, the clock trunks on M6 and M7 in red](runs/final_route.png)

Release 1.1 is **not signed off**. `signoff run` on its database ends SIGNOFF PASS (28
checks pass; lock, frozen, antenna, levels, faults and record not applicable), but the
project's own clock check fails: nine clock-net pins above the leaves exceed 50 ps at SS
(worst 76.7 ps on the H-tree's east half) and 42 trunk nets have wire below M6. The design
counts as signed off only when both pass. `signoff/pending` lists the two items with their
attempts (four on the clock slew, five on the trunk layers), best figures and causes. The
fifth, a supply grid with bands free of M6 pads for the trunks to cross the strap columns,
took the count at detailed route from 27 to 23 trunk nets but did not get through the ECO
rounds, and it was not taken into the flow (`runs/trunk-bands.rst`).

## Targets and measured results

Every figure below comes from the release 1.1 run (`runs/pin-access.rst`). The release 1.0
build (`runs/release.rst`: a clean clone with an empty build folder, built at 8 threads by
`make signoff` at 21dced7 and brought to a5afd2e) was copied, and a clone at commit 0019402
ran the new fourth ECO round and the finish stage on it, every earlier stage keeping its
content stamp. At commit 3399c7e, which has the same flow files, `make signoff` rebuilt
nothing and ran the whole `signoff run` (recorded in `runs/signoff.csv`) and the own
scripts. Figures on SRAM paths rest on the typical-only SRAM views and are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock 900 MHz, fabric clock 600 MHz at SS, 0.63 V, 100 C, 5% OCV and 4% aging | setup slack at least 0, both modes | +16.0 ps (`s_axis_tvalid` into the dispatcher's skid register); TT +194.0, FF +276.9 ps | sign-off slack |
| Hold at SS, TT and FF | slack at least 0 | +12.0 ps at FF (a scan path in lane 0's decoder); SS +36.2, TT +22.9 ps | sign-off slack |
| Scan shift at 100 MHz, full scan and clock gating | `shift` mode met; every chain flushes | setup +341.5 ps, hold +12.0 ps; 16 chains (14 x 435-436 on `core_clk`, 2 x 590-591 on `fabric_clk`) flushed in simulation | sign-off slack, `make scan-shift` |
| Uncertainty: setup 33 ps core, 50 ps fabric; hold 8 ps | in the SDC of both modes | applied | sign-off sdc |
| Port budgets: `s_axis` 500 ps, `m_axis` 445 ps, AHB 667 ps each way, `npu_in` 915 ps, `npu_out` 835 ps | met from the mean clock arrival | met; port-register skew 28.7 ps core (at most 55.6), 24.0 ps fabric (at most 83.3) at SS | sign-off slack, sdc, clocks |
| Transition, data nets, every corner | at most 100 ps | 93.8 ps at SS (`npu_out[221]` register input), 83.0 ps at TT, 78.3 ps at FF | sign-off electrical |
| Transition, clock nets, every corner | at most 50 ps | register and SRAM clock pins 44.1 / 38.7 / 37.2 ps at SS / TT / FF; **open**: 9 buffer inputs on the nets above the leaves at SS up to 76.7 ps (4 at TT up to 74.6, 5 at FF up to 75.1) | sign-off clocks (TT, 38.66 ps), `make check-clock` |
| Core clock insertion delay and skew | at most 350 and 80 ps | 347.9 and 70.8 ps at SS | `make check-clock` |
| Every clock net above the leaf-driving buffers on M6 and M7 | every one | **open**: 122 of 164; 42 have 3.0 to 31.1 um below M6 beyond their pin stubs | `make check-clock` |
| Clock wire length by layer | reported | M2 4,400, M3 6,765, M4 900, M5 302, M6 2,780, M7 3,423 um | `make check-clock` |
| SLVT share | at most 25% of instances | 0.5% (357 of 74,121 cells) | `make check-clock` |
| Outline: rectangle, 1.6:1, long side east-west, 52% starting utilization | as stated; die at most 35,460 um2 | core 232.74 x 145.26 um (1.602), die 237.06 x 149.58 um = 35,459 um2, 51.99% at the floorplan | sign-off goals, `make check-floorplan` |
| Layers: signals M1 to M7, power M8 and M9 | no signal above M7 | 0 nets above M7, supply on M8 and M9 only | sign-off routing |
| Static IR drop at SS, macros at their stated power | at most 2.5% a rail | VDD 2.10% (13.2 mV at the lane 0 point queue), VSS 2.16% (13.6 mV at the lane 2 point queue); 81.9 mW at SS | sign-off ir, power |
| DRC and LVS | no class beyond a stock block's; clean | no judged DRC class (34,842 markers in stock classes); LVS clean; 0 router violations, 0 routing faults in sign-off | sign-off drc, lvs, routing |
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
| `flow/` | synthesis, scan, floorplan, pins, power grid, placement, clock tree, routing, the four ECO rounds, finish and hand-off, in Tcl, and the flow's own SDC |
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
| `make signoff` | the flow from synthesis to GDS, the whole `signoff run` (recorded in `runs/signoff.csv`) and the own scripts (`make own-checks`) on the final database; about 105 min for the flow and 25 min for sign-off and the own scripts at 8 threads |
| `make handoff` | GDS, netlist (also with supply pins), LEF abstract, Liberty for SS, TT and FF, SPEF for SS and FF and a stand-alone SDC per mode and corner in `build/handoff/`, each read back by a second tool (`doc/integration.rst`) |
| `make mutant-proofs` | the proofs of `formal/` |
| `make place picture`, `make picture-final` | the flow through placement, and the pictures of the placed and the routed layout |
| `make bench`, `make mutants` | sign-off's bench or mutant checks alone |
| `make cases` | regenerate `tests/cases/` from the model |

`.ci/run` installs what is missing and runs `make ci`. Every stage is redone when the content
of its inputs changes. `THREADS` (default 8) fixes the thread count, so runs repeat exactly;
a stage run at another thread count is built again.

## Status

Release 1.1 is declared on this commit (git tag `v1.1`), from the routed database that
`runs/pin-access.rst` describes. It differs from release 1.0 (tag `v1.0`) by a fourth ECO
round that keeps other nets' wires off the tracks beside every edge pin, so that the LEF
check of `make handoff` now passes, and by the documents and records. `signoff run` ends
SIGNOFF PASS on it, and `make own-checks` fails on the clock check alone (floorplan, scan
shift and four-state reset pass), so `make signoff` exits non-zero and the block is not
signed off. The figures above come from the run of 3399c7e. Commit d2a6f71 added the documents
and records, and its own `make signoff` in the same clone rebuilt nothing and ended
SIGNOFF PASS with `runs/signoff.csv` unchanged; `signoff run --release` on it also ended
SIGNOFF PASS (29 checks, the record check included). The commit after it, which records
this, carries the tag.

Closed: the DRC faults at the SRAM supply stacks, the VSS drop at the lane 1 FIFO SRAM (now
2.16%), the data slew at SS (a third ECO round buffers the 13 slow feed-through flop
outputs, `runs/slew-eco.rst`), every register and SRAM clock pin within 50 ps at SS, TT and
FF, the hand-off views with a read-back of each, all passing (`doc/integration.rst`), the
reset tests that the requirements name and the proofs of two surviving mutants
(`doc/verification.rst`).

Open, each in `signoff/pending` with its figure and cause, after four attempts each:

- Clock-net slew: nine buffer inputs above the leaves up to 76.7 ps at SS (four at TT and
  five at FF), the worst at the lane 3 tap of the H-tree, whose net spans about 130 um from
  one BUFx24 while the core insertion delay is 347.9 of 350 ps.
- Clock layers: 42 of 164 nets above the leaf buffers have 3.0 to 31.1 um below M6. On the two
  nets examined the wire below M6 lies under M9 strap columns, where the supply via stacks
  have M6 and M7 pads.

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
(`s_axis_tready`, see `doc/integration.rst`). Placement was not run at three lanes.
