# brownbul_pse

One slice of the PPPoE session termination engine of a BNG line card. It parses the first 64 bytes of each frame (Ethernet, up to two VLAN tags, PPPoE and PPP), looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices and counts the session and returns a 128-bit verdict; control frames, lookup misses and configuration responses go to the CPU on the punt path. It is built in ASAP7 at 1.125 GHz with 14 SRAM macros, in a base and a narrowed outline from one netlist.

![routed base outline, release 1.1 (run 15)](runs/brownbul_pse_routed.png)

## Targets and results

Release 1.1 (commit 815bcb2, run 15, full sign-off run 14): **neither outline is signed off or DRC-clean**. Both break deck rule M4.W.5 at the same 24 nm M4 bars of the 368 state memory pin vias. The base outline is SIGNOFF OPEN on that rule alone; the narrowed outline's SIGNOFF PASS rests on a DRC window sample that drew no state memory pin row, and is not a sign-off. Figures that rest on the SRAMs use the typical-only fakeram views.

| target | specification | base | narrowed |
|---|---|---|---|
| throughput; latency | 562 Mpps; at most 13 cycles | 562.8 Mpps; 12 cycles | same |
| setup / hold, func and shift, SS and FF, 5% OCV | no negative slack | +10.4 / +3.7 ps | +3.6 / +0.9 ps |
| slew, capacitance; clock pin slew at TT | Liberty's; 60 ps | met; 51.6 ps | met; 50.4 ps |
| port register skew | 44.4 ps | 26.1 ps at SS | 39.3 ps at SS |
| static IR drop, VDD / VSS | 3% | 0.91% / 0.96% | 1.18% / 0.84% |
| DRC, LVS, grid, routing | no error class beyond a stock block's | M4.W.5 missed at the 368 pin via bars (`drc` open), the rest pass | M4.W.5 missed at the same 368 bars (not drawn by the sample), the rest pass |
| state memory pins on the memory's own pins | 368 | 368 | 368 |
| SLVT share; utilization | 25%; 42% / 48% | 11.45%; 42.02% | 11.78%; 48.03% |
| scan chains; four-state simulation | nine, full scan; no unknown control output | pass; pass | pass; pass |
| die area; kept pins | 113,000 um2; west, east, south equal | 112,936 um2 | 99,020 um2; equal |
| mutants; coverage | 85% and 70%; 90% | pass; 100% lines, 98.3% branches | same |
| power at TT; cells | --; about 47,000 | 92.2 mW; 61,644 | 92.5 mW; 62,558 |

The own checks (SLVT, utilization, scan, four-state simulation, state memory pins) and the pin comparison are those of run 15. The full table with the run of each figure is in `runs/history.rst`, Release 1.1 figures.

## Releases

- **1.1** (commit 815bcb2, run 15): both outlines on the kit's unchanged state memory abstract; neither is DRC-clean or signed off, since both miss M4.W.5 at the 368 state memory pin via bars. `make signoff-release` gives SIGNOFF FAIL for the base outline on that item; its SIGNOFF PASS for the narrowed outline comes from a window sample without a pin row (`runs/state_pin_vias.rst`, Release 1.1).
- **1.0** (commit 370ae04) **must not be used**: every state memory signal pin is open (`runs/state_pin_vias.rst`, State before).

## Open items

- Main is ahead of release 1.1 and not released: the parser gate's enable from a register (DR-27), the punt macros' write register stage (DR-28), and the clock network and hold recovery (no delay cells of release 1.1's kinds, macro and port offsets from taps of the tree). Its latest build, run 21 (commit 254cf10 with the second round of e6bbff2, full sign-off run 17), has the base outline SIGNOFF OPEN on M4.W.5 alone (+12.8 / +4.3 ps) and the narrowed one SIGNOFF FAIL on setup (-6.5 ps) and hold (-8.1 ps), with 2,306 and 2,569 hold cells (release 1.1: 5,893 and 6,696), a register spread at SS of 112.5 and 106.8 ps and 282.6 and 368.2 um2 less cell area (`runs/clock_recovery.rst`).
- Release 1.2's targets still missed: the mean register arrival at SS (469.9 / 505.0 ps against 466.8 / 491.4), power (92.28 / 92.56 mW against 92.19 / 92.53) and the narrowed outline's margins (`runs/clock_recovery.rst`, Run 21). The tree builder's 35 / 49 balancing buffers remain (two trials, same record, The tree builder's balancing buffers), and the designed trunk and the scan chain order by leaf are not done.
- Utilization 42.16% / 48.19% against 42% / 48% after DR-28's 160 um2 on the frozen outline: rows `utilization_base` and `utilization_narrow` in `signoff/pending`.
- Deck rule M4.W.5 at the 24 nm M4 bars of the 368 state memory pin vias of each outline (DR-25; pending rows of both levels; `runs/pin_access.rst`, three attempts; *brownbul_pse integration notes*, State memory pins).
- The narrowed outline's margins are small (`runs/history.rst`, Margins); the flow's databases do not repeat to the bit at eight threads, and runs 12 and 13 differed from the tree stage on, untraced (`runs/history.rst`, Repeatability).
- The route and finish stages' reports read hold at the header inputs about 40 ps low, since they read the SDC, which picks the port budgets' reference register, before extraction; from commit a5abdc5 they read it again after it, not yet in a build (`runs/clock_recovery.rst`, The flow's hold at the header inputs). The tree stage's port skew estimate reads up to 30 ps more than the SDC's measure (`runs/history.rst`, Port register skew).
- Weaknesses seen in run 21: the first ECO round's full route undoes its own setup repair (narrowed parser paths, -2.3 ps estimated, -92.0 ps routed); second-round taps onto trunk nets missed hold at a macro's inputs on the trunk's placement estimate (the extra hold uncertainty covers macro clock pins from commit 80a075c, not yet in a build); port register taps move leaves one at a time off a shared net, which makes the leaves left on it earlier; the tree stage can leave a clock buffer without loads (`runs/clock_recovery.rst`, Run 21).
- Both bucket hash polynomials (0x233, 0x3D9) are divisible by x+1, so the table works as two halves of equal parity: no capacity lost, less independent hashes.
- `make bench-wrap` (idle across a counter wrap, 85 s) is outside the sign-off run list's 40 s budget; the mutants that only it reaches are listed in *Testbench*, Mutants that the runs do not catch.
- OpenRCX writes the slashes of flat names as dividers, so the route and finish stages' reports miss about 1,000 nets; the ECO rounds work on sign-off's extraction (`runs/history.rst`, Net names at the finish stage).
- DR-26's punt read side reads the macros up to twice as often as needed (low findings, `runs/history.rst`, Punt read side).

## Documents

`doc/interface.rst` (ports, formats, configuration, timing, resets), `doc/plan.rst` (pipeline, memories, clocks, floorplan, power grid, budgets, clock structure), `doc/design_review.rst`, `doc/integration.rst` (clocks, port budgets, scan, supplies, pins, views) and `doc/build.rst` (every command and own check). `runs/runs.rst` lists every run, with a record for each that decided something.

## Tools, build and test

The project needs this machine image's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, SymbiYosys, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest (`model/requirements.txt`). `make test` is the test command (model tests, every testbench run, the parser clock gate proof and its fault run); `make signoff` builds both outlines to GDS and runs sign-off, the own checks with their negative runs and the pin comparison. `bash .ci/run` on a clean clone of commit 30d6c8f with an empty HOME passed on this machine in 866 s.
