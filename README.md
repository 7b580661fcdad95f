# brownbul_pse

One slice of the PPPoE session termination engine of a BNG line card. It parses the first 64 bytes of each frame (Ethernet, up to two VLAN tags, PPPoE and PPP), looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices and counts the session and returns a 128-bit verdict; control frames, lookup misses and configuration responses go to the CPU on the punt path. It is built in ASAP7 at 1.125 GHz with 14 SRAM macros, in a base and a narrowed outline from one netlist.

![routed base outline, run 23](runs/brownbul_pse_routed.png)

## Targets and results

Run 23 (RTL of commit 908e92e, flow of commit 1280e88, full sign-off run 19) is the current layout of both outlines, with the INSERT rule fixed (below) and the port register taps completed after the leaf split. Full sign-off run 19 gives `SIGNOFF OPEN brownbul_pse` (27 passed; open: drc, on M4.W.5 alone) and `SIGNOFF FAIL brownbul_pse_narrow` (27 passed; failed: slack, a hold miss of 7.1 ps at FF at 10 punt endpoints; open: drc). Neither outline is signed off: both break deck rule M4.W.5 at the 24 nm M4 bars of the 368 state memory pin vias. The hold round that follows the second ECO round (commit 4552c86) was written for the narrowed miss and has not been run to its end. The base outline's views were made and its release run fails on the M4.W.5 item alone; no release is declared from run 23. Figures that rest on the SRAMs use the typical-only fakeram views.

| target | specification | base | narrowed |
|---|---|---|---|
| throughput; latency | 562 Mpps; at most 13 cycles | 562.8 Mpps; 12 cycles | same |
| setup / hold, func and shift, SS and FF, 5% OCV | no negative slack | +15.8 / +2.6 ps | +5.2 / **-7.1 ps, missed** (10 endpoints) |
| slew, capacitance; clock pin slew at TT | Liberty's; 60 ps | met; 52.9 ps | met; 50.5 ps |
| port register skew | 44.4 ps | 37.7 ps at SS | 34.5 ps at SS |
| static IR drop, VDD / VSS | 3% | 0.94% / 0.88% | 1.15% / 0.98% |
| DRC, LVS, grid, routing | no error class beyond a stock block's | M4.W.5 missed at the 368 pin via bars (12 markers drawn), the rest pass | M4.W.5 missed at the same 368 bars (4 markers drawn), the rest pass |
| state memory pins on the memory's own pins | 368 | 368 | 368 |
| SLVT share; utilization | 25%; 42% / 48% | 15.44%; 42.16% (listed miss) | 12.67%; 48.19% (listed miss) |
| scan chains; four-state simulation | nine, full scan; no unknown control output | pass; pass | pass; pass |
| die area; kept pins | 113,000 um2; west, east, south equal | 112,936 um2 | 99,020 um2; equal |
| mutants; coverage | 85% and 70%; 90% | 100% and 100%; 100% lines, 98.3% branches | same |
| power at TT; cell area | --; -- | 92.5 mW; 9,287.3 um2 | 92.6 mW; 9,226.6 um2 |

The DRC, grid, LVS and routing, state memory pin, SLVT, utilization, scan, four-state, area and mutant rows are run 22's (full sign-off run 18 and its own checks, `runs/insert_fix.rst`); sign-off run 19 passed the same sign-off items again except the narrowed hold, and the own checks, their negative runs and the pin comparison were not run on run 23's layouts. The record is `runs/port_skew_fix.rst`; release 1.1's figures are in `runs/history.rst`, Release 1.1 figures.

## Releases

- **1.1** (commit 815bcb2, run 15) **should not go into a chip**: its configuration unit refuses every INSERT once the four stash entries are in use, however empty the key's buckets, so under session churn the slice stops taking new sessions (fixed in commit 908e92e, in run 22's layouts). Neither of its outlines is DRC-clean or signed off, since both miss M4.W.5 at the 368 state memory pin via bars; `make signoff-release` gave SIGNOFF FAIL for the base outline on that item, and its SIGNOFF PASS for the narrowed outline came from a window sample without a pin row (`runs/state_pin_vias.rst`, Release 1.1).
- **1.0** (commit 370ae04) **must not be used**: every state memory signal pin is open (`runs/state_pin_vias.rst`, State before), and it has 1.1's INSERT defect.

## Open items

- The narrowed outline misses hold by 7.1 ps at FF (10 endpoints into `u_punt/answer_punt_drops`) after the second round moved the `punt_drops` leaf one stage up; the hold round of commit 4552c86 is in the flow but has not been run on it, and the narrowed outline's views, release run and own checks on run 23 are not made (`runs/port_skew_fix.rst`).
- With the stash full, an INSERT whose two buckets are both full is refused, although an 8-move relocation would place it: in the model's churn test, 106 of 1,353 inserts made with a full stash, each placeable by moves. The stash empties only by DELETE of its own keys (`runs/insert_fix.rst`, What the rule still refuses).
- Deck rule M4.W.5 at the 24 nm M4 bars of the 368 state memory pin vias of each outline (DR-25; pending rows of both levels; `runs/pin_access.rst`, three attempts; *brownbul_pse integration notes*, State memory pins).
- Utilization 42.16% / 48.19% against 42% / 48% after DR-28's 160 um2 on the frozen outline: rows `utilization_base` and `utilization_narrow` in `signoff/pending`.
- Clock network and hold recovery against release 1.1 is not finished: the mean register arrival and power targets were missed in runs 19 to 21, the tree builder's balancing buffers remain, and the designed trunk and the scan chain order by leaf are not done (`runs/clock_recovery.rst`).
- The first ECO round routes every net again from its guides, which undid its own setup repair in run 21's narrowed outline; port register taps move leaves one at a time off a shared net; the tree stage can leave a clock buffer without loads (`runs/clock_recovery.rst`, Run 21).
- The flow's databases do not repeat to the bit at eight threads (`runs/history.rst`, Repeatability). OpenRCX writes the slashes of flat names as dividers, so the route and finish stages' reports miss hundreds of nets (run 22's narrowed finish report: 464 unannotated drivers, hold read -92.8 ps); the ECO rounds and sign-off work on sign-off's extraction (`runs/history.rst`, Net names at the finish stage).
- Both bucket hash polynomials (0x233, 0x3D9) are divisible by x+1, so the table works as two halves of equal parity: no capacity lost, less independent hashes.
- `make bench-wrap` (idle across a counter wrap, 85 s) is outside the sign-off run list's 40 s budget, and the sign-off list holds at most 12 runs, so `+test=stash_full` runs under `make test` alone; the mutants that only `bench-wrap` reaches are listed in *Testbench*, Mutants that the runs do not catch.
- DR-26's punt read side reads the macros up to twice as often as needed (low findings, `runs/history.rst`, Punt read side).

## Documents

`doc/interface.rst` (ports, formats, configuration, timing, resets), `doc/plan.rst` (pipeline, memories, clocks, floorplan, power grid, budgets, clock structure), `doc/design_review.rst`, `doc/integration.rst` (clocks, port budgets, scan, supplies, pins, views) and `doc/build.rst` (every command and own check). `runs/runs.rst` lists every run, with a record for each that decided something.

## Tools, build and test

The project needs this machine image's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, SymbiYosys, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest (`model/requirements.txt`). `make test` is the test command (model tests, every testbench run, the parser clock gate proof and its fault run); `make signoff` builds both outlines to GDS and runs sign-off, the own checks with their negative runs and the pin comparison. `bash .ci/run` on a clean clone of commit 3f9e4a8 with an empty HOME passed on this machine in 1,477 s; the later commits change the flow's ECO rounds and the documents, which the test command does not read.
