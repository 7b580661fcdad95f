# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![routed base outline, release 1.1 (run 15)](runs/brownbul_pse_routed.png)

## Targets and results

The block is **not signed off** as a whole. In release 1.1 the narrowed outline is signed off (**SIGNOFF PASS** in full sign-off run 14 and under `signoff run --release`), and the base outline is open on deck rule M4.W.5 alone (SIGNOFF OPEN in full sign-off run 14, SIGNOFF FAIL under `--release`). Figures that depend on the SRAMs rest on the typical-only fakeram views and are estimates.

| target | specification | base outline | narrowed outline | run |
|---|---|---|---|---|
| throughput | at least 562 Mpps (`bench_mpps`) | 562.8 Mpps at 0.888 ns | same | full sign-off run 14 |
| latency, no contention | at most 13 cycles | 12 cycles | same | same run |
| setup, func, SS with 5% OCV | no negative slack | met, +10.4 ps | met, +3.6 ps at `u_parser/lk_key[22]` | same run |
| hold, func and shift, SS to FF | no negative slack | met, worst +3.7 ps at FF | met, worst +0.9 ps at FF | same run |
| hold buffers | small repair at the 2,864 macro inputs (plan) | 5,860 hold cells, 156 of them ending on an SRAM pin | 6,127, 5 on an SRAM pin | second ECO round of run 15 |
| state memory paths | no negative slack | write +10.4 / read +28.9 ps at SS, +6.9 / +175.0 ps hold at FF | +17.2 / +15.1 ps, +5.7 / +201.4 ps | full sign-off run 14, `make state-ram-paths` |
| slew, capacitance | Liberty's limits | met | met | same run |
| clock pin slew | 60 ps at TT | met, 51.6 ps | met, 50.4 ps | same run |
| port register skew | 5% of the period (44.4 ps) | met, 26.1 ps at SS, 24.1 ps TT, 25.7 ps FF | met, 39.3 ps at SS, 36.9 ps TT, 38.1 ps FF | same run |
| static IR drop | at most 3% per rail | VDD 0.91%, VSS 0.96% | VDD 1.18%, VSS 0.84% | same run; `runs/ir_drop.rst` |
| SRAM views | the kit's LEF | met: `macros` passes, the database holds the kit's `fakeram7_2048x39` | same | same run |
| state memory pins | every signal on the memory's own pin | 368 of 368 pins reached on the kit's squares, no M4 inside the memory beyond them | same | `make own-checks`, run 15 |
| DRC, LVS, grid | no class of error beyond a stock block's | `lvs`, `grid`, `placement` and `routing` pass; `drc` open on M4.W.5 (22 markers, 11 pin via bars, in the 240 of 1,200 windows drawn) | `lvs`, `grid`, `placement`, `routing` pass; `drc` drew 210 of 1,050 windows, none at a pin row, and found nothing (`--seed 2` on run 12's layout drew 210 others and found M4.W.5 at 21 bars) | full sign-off run 14; `--only drc --seed 2` in run 11 |
| SLVT share | at most 25% of cells | 11.45% of 61,644 cells | 11.78% of 62,558 cells | `make own-checks`, run 15 |
| scan chains | nine chains, full scan | nine chains of 3 to 1,424 flops (11,395 scan flops), each pattern back after its length, with the scan_en protocol asserted | same chains | `make own-checks`, run 15 |
| no unknown control output after reset | four-state simulation | none in 1,194 cycles of the final netlist | same | `make own-checks`, run 15 |
| utilization | 42% base, 48% narrowed | 42.02% | 48.03% | `make own-checks`, run 15 |
| die area | at most 113,000 um2 (base) | 112,936 um2 | 99,020 um2 | full sign-off run 14 |
| kept pins in the narrowed outline | west, east, south equal; north order and pitch | -- | 532 west, 130 east and 23 south pins equal, 259 north pins 18.630 um lower in order and pitch | `make compare-pins`, run 15 |
| power at TT | -- | 92.2 mW | 92.5 mW | full sign-off run 14 |
| size | about 47,000 cells | 48,605 synthesized, 61,644 after the ECO rounds | 62,558 | run 15 |
| mutants | 85% of 30, 70% of 20 control | pass | pass | full sign-off run 14 |
| coverage | 90% of lines and branches | pass (100% of lines, 98.3% of branches) | pass | full sign-off run 14 |

## Releases

**Release 1.1 (commit 815bcb2)** holds both outlines on the kit's unchanged state memory abstract, with all 368 state memory signal pins of each outline reached on the kit's own pin square (`state_pin_contact`). It is run 15, a build of that commit (RTL of the DR-26 merge a705cc4, flow of commit 821ea4b) from an empty build folder in a clone beside the specification's lock. There `make -j2 signoff` ran full sign-off run 14 on both outlines side by side with `--record` (`runs/signoff.csv`), and `lock` passed. Run 15's layouts equal run 14's and every figure equals full sign-off run 13's, but the layouts, views and figures of release 1.1 are those of run 15 alone. `make views` built every view of both outlines, and `make signoff-release` printed the lines below, where the base outline fails on its pending M4.W.5 item because nothing may stay open under `--release`. The build's times and reports are in `runs/state_pin_vias.rst` (Release 1.1).

```
SIGNOFF FAIL brownbul_pse (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS brownbul_pse_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

**Release 1.0 (commit 370ae04) must not be used.** Its route stage lengthened each state memory pin by 96 nm in the database, so the access vias of all 368 state memory signal pins of both outlines lie 13 nm beside the kit's pin square, and with the memory's own layout every state memory signal would be open (`runs/state_pin_vias.rst`, State before).

The RTL was frozen at commit 6579902 and has changed since for DR-26 (`punt_ready` steers flop inputs only, with its reason and review in *brownbul_pse design review*), for the enable of the parser's clock gate (DR-27) and for the register stage in front of the punt macros' write pins (DR-28). Every further change needs a reason from a report, a review or a failing test, written in its commit message.

## Open items

- The main branch is ahead of release 1.1 and its layouts are not released. The parser's clock gate takes its enable from a register (DR-27), the punt macros are written from a register stage (DR-28), the tree stage and the ECO rounds put no delay cells of release 1.1's kinds into the clock network, and the first ECO round takes out hold cells that sign-off's extraction shows are not needed. Run 20 (commit 76b14e6, full sign-off run 16) has 3,125 and 2,247 hold cells (release 1.1: 5,893 and 6,696), a register spread at SS of 108 and 103 ps, 197.5 and 394.3 um2 less cell area, and 92.22 and 92.47 mW (release 1.1: 92.19 and 92.53). Its base outline fails slew at one macro clock buffer input and keeps only +0.5 ps of hold, its narrowed outline misses setup by 10.5 ps and hold by 6.4 ps, and the mean register arrival is 8 to 10 ps above release 1.1's (`runs/clock_recovery.rst`, Run 20).
- Utilization of the scan-inserted netlist is 42.16% (base) and 48.19% (narrowed) against 42% and 48% with 0.1 points for the outline's rounding, since the register stage of DR-28 added 160 um2 after the outline was sized. The outline stays, and both rows stand in `signoff/pending` (`runs/clock_recovery.rst`, Changes for run 20).
- Deck rule M4.W.5 breaks at the 24 nm M4 bars of the state memory pin vias, at all 368 state memory signal pins of each outline (DR-25, `signoff/pending`). No access on the kit's abstract avoids them (`runs/pin_access.rst`), and *brownbul_pse integration notes*, section State memory pins, gives their places. The narrowed outline's `drc` sample held no pin row up to release 1.1 (`runs/history.rst`, State memory pin vias). Full sign-off run 16 drew four markers there on state macro 3's pin edge, and the narrowed level has its own pending row now.
- The narrowed outline's margins are small, +3.6 ps of setup and +0.9 ps of hold at FF in full sign-off run 14 (`runs/history.rst`, Margins). It carries the base outline's scan chains, which its placement spreads out, and needs more hold cells than the base outline (`runs/history.rst`, Hold cell counts).
- The flow's databases do not repeat to the bit at eight threads, and the cause of the different base figures of runs 12 and 13 from the clock tree stage on was not traced (`runs/history.rst`, Repeatability).
- The second ECO round's estimate and the routed result differ by a few ps, and the difference between the flow's hold of -3.0 ps and sign-off's +19.6 ps at the `u_ingress/in_data` inputs after run 11's base route was not traced (`runs/history.rst`, ECO rounds).
- The clock tree stage's estimate of port register skew read up to 30 ps more than the SDC's own measure, so the second ECO round takes the last step on sign-off's extraction (`runs/history.rst`, Port register skew). Release 1.1's clock network holds delay cells: HB4 cells in front of the cloned parser gate, BUFx2 pads in front of some macro clock buffers, one buffer in front of each macro that the second ECO round clocks later, and the port register buffers. The main branch's flow puts none of these in, but the tree builder's level balancing still inserts its own delay buffers (`delaybuf_*`, 35 and 50 in run 20), and the second round's tap trials reuse a trial's estimate of the nets that it touched (`runs/clock_recovery.rst`, Run 20).
- Both bucket hash polynomials (0x233 and 0x3D9) are divisible by x+1, so a key's two bucket numbers always have equal parity and the table works as two independent halves. Capacity is not lost, but the hashes are less independent than two unrelated polynomials would be.
- The idle-across-a-wrap run (`make bench-wrap`, 15 M cycles, 85 s) is outside the sign-off run list because of the 40 s budget. Mutants that only a wrap or a longer count reaches are listed in *Testbench*, section Mutants that the runs do not catch.
- The flow's own extraction (OpenRCX) writes the plain slashes of flat names as dividers, so the route and finish stages' reports miss nets (about 1,000 in the narrowed outline). The ECO rounds repair on sign-off's extraction and read their own with `|` as the divider, which has every net.
- The punt read side of DR-26 reads the punt macros up to twice as often as needed, and the read pointer's adder and compare still drive the macro pins (low findings of its review, `runs/history.rst`, Punt read side).
- `runs/history.rst` also keeps the figures of earlier runs and the notes on the ECO rounds' method, slew repair, leaf splits, the finish stage's net names, the `scan_en` constraints and earlier CI runs.

## Documents and layout

The interface (`doc/interface.rst`) gives the ports, formats, configuration, ordering, cycle timing and resets. The implementation plan (`doc/plan.rst`) holds the pipeline, memories, clocks, floorplan, power grid and budgets, and the design review (`doc/design_review.rst`) its review table. The integration notes (`doc/integration.rst`) cover clocks, port budgets, resets, scan protocol, supplies, the pin placement of both outlines and the hand-off views, and the build notes (`doc/build.rst`) every command and own check. `runs/` holds the run table (`runs/runs.rst`) and a record of each run that decided something.

`rtl/` holds the SystemVerilog RTL, one module per file with `rtl/pse_pkg.sv` first. `tb/` holds the testbench, its run list and the SRAM macro models (`tb/macros/`), `model/` the Python reference model and the case generator, and `tests/` the generated cases (`tests/cases/`), the model's unit tests, the formal proof (`tests/formal/`) and fault inputs. `constraints/` holds the SDC by mode (`func.sdc`, `shift.sdc`, and `flow.sdc` for the flow), `flow/` the ORFS synthesis settings and the Tcl stages from floorplan on, `scripts/` the stage runner, the floorplan and scan checker and the own sign-off scripts, and `signoff/` the sign-off configuration, the specification's locked limits and the open items.

## Tools

The project needs the tools of this machine image: the `signoff` command (the project's sign-off, in which only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, SymbiYosys, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python 3 with pytest runs the model's tests (`model/requirements.txt`). `bash .ci/run` on a clean clone of commit 8427764 with an empty HOME passed on this machine in 1,010 s.

## Build and test

`make test` is the test command: the model's unit tests, every testbench run on the RTL and the parser clock gate proof with its fault run. `make signoff` builds both outlines from synthesis to GDS and runs the sign-off command, the own checks with their negative runs and the pin comparison.
