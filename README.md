# brownbul_pse

One slice of the PPPoE session termination engine of a BNG line card. It parses the first 64 bytes of each frame (Ethernet, up to two VLAN tags, PPPoE and PPP), looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices and counts the session and returns a 128-bit verdict; control frames, lookup misses and configuration responses go to the CPU on the punt path. It is built in ASAP7 at 1.125 GHz with 14 SRAM macros, in a base and a narrowed outline from one netlist.

![routed base outline, run 23](runs/brownbul_pse_routed.png)

## Targets and results

Release 1.2 is run 23: RTL of commit 908e92e (the INSERT rule fixed, below), flow of commit 4552c86 (port register taps completed after the leaf split, then a hold round on sign-off's extraction), both outlines from one netlist. Full sign-off runs 19 (base) and 20 (narrowed) give `SIGNOFF OPEN brownbul_pse` and `SIGNOFF OPEN brownbul_pse_narrow`, 28 checks passed in the narrowed run and 27 in the base run, with drc open in both on deck rule M4.W.5 alone, and the release runs on the views give SIGNOFF FAIL on that item alone. Neither outline is signed off or DRC-clean: both break M4.W.5 at the 24 nm M4 bars of the 368 state memory pin vias. Figures that rest on the SRAMs use the typical-only fakeram views.

| target | specification | base | narrowed |
|---|---|---|---|
| throughput; latency | 562 Mpps; at most 13 cycles | 562.8 Mpps; 12 cycles | same |
| setup / hold, func and shift, SS and FF, 5% OCV | no negative slack | +15.8 / +2.6 ps | +5.2 / +5.0 ps |
| slew, capacitance; clock pin slew at TT | Liberty's; 60 ps | met; 52.9 ps | met; 50.5 ps |
| port register skew | 44.4 ps | 37.7 ps at SS | 34.5 ps at SS |
| static IR drop, VDD / VSS | 3% | 0.94% / 0.88% | 1.15% / 0.98% |
| DRC, LVS, grid, routing | no error class beyond a stock block's | M4.W.5 missed at the 368 pin via bars (12 markers drawn), the rest pass | M4.W.5 missed at the same 368 bars (4 markers drawn), the rest pass |
| state memory pins on the memory's own pins | 368 | 368 | 368 |
| SLVT share; utilization | 25%; 42% / 48% | 15.40%; 42.16% (listed miss) | 12.65%; 48.19% (listed miss) |
| scan chains; four-state simulation | nine, full scan; no unknown control output | pass; pass | pass; pass |
| die area; kept pins | 113,000 um2; west, east, south equal | 112,936 um2 | 99,020 um2; equal |
| mutants; coverage | 85% and 70%; 90% | 100% and 100%; 100% lines, 98.3% branches | same |
| power at TT; cell area | --; -- | 92.5 mW; 9,287.3 um2 | 92.6 mW; 9,228.1 um2 |

The sign-off rows are full sign-off runs 19 and 20; the state memory pin, SLVT, utilization, scan and four-state rows are `make own-checks` on run 23's layouts, and the kept pins `make compare-pins` on them, each with its negative run. The record is `runs/port_skew_fix.rst`; release 1.1's figures are in `runs/history.rst`, Release 1.1 figures.

## Releases

- **1.2** (run 23, layouts and views built with commit 4552c86; RTL of commit 908e92e): both outlines SIGNOFF OPEN on the pending M4.W.5 item alone, and `signoff run --release` on each outline's views gives SIGNOFF FAIL on that item alone. Neither outline is DRC-clean: foundry DRC would stop the GDS at the 368 state memory pin via bars of each outline until the memory's supplier and the foundry accept or replace them (*brownbul_pse integration notes*, State memory pins). The flow's databases do not repeat to the bit (Open items), so a new build from an empty folder gives other layouts, which need their own sign-off.
- **1.1** (commit 815bcb2, run 15) **should not go into a chip**: its configuration unit refuses every INSERT once the four stash entries are in use, however empty the key's buckets, so under session churn the slice stops taking new sessions (fixed in commit 908e92e, in release 1.2). Neither of its outlines is DRC-clean or signed off, since both miss M4.W.5 at the 368 state memory pin via bars; `make signoff-release` gave SIGNOFF FAIL for the base outline on that item, and its SIGNOFF PASS for the narrowed outline came from a window sample without a pin row (`runs/state_pin_vias.rst`, Release 1.1).
- **1.0** (commit 370ae04) **must not be used**: every state memory signal pin is open (`runs/state_pin_vias.rst`, State before), and it has 1.1's INSERT defect.

## Open items

- Deck rule M4.W.5 at the 24 nm M4 bars of the 368 state memory pin vias of each outline (DR-25; pending rows of both levels; `runs/pin_access.rst`, three attempts; *brownbul_pse integration notes*, State memory pins).
- With the stash full, an INSERT whose two buckets are both full is refused, although an 8-move relocation would place it: in the model's churn test, 106 of 1,353 inserts made with a full stash, each placeable by moves. The stash empties only by DELETE of its own keys (`runs/insert_fix.rst`, What the rule still refuses).
- Utilization 42.16% / 48.19% against 42% / 48% after DR-28's 160 um2 on the frozen outline: rows `utilization_base` and `utilization_narrow` in `signoff/pending`.
- The second ECO round's extra hold uncertainty covers registers that capture below a changed clock net, not those launching from one; in run 23 the narrowed outline missed hold by 7.1 ps after that round (full sign-off run 19), and the hold round that follows it mended the miss on sign-off's extraction (`runs/port_skew_fix.rst`).
- Clock network and hold recovery against release 1.1 is not finished: the mean register arrival and power targets were missed in runs 19 to 21, the tree builder's balancing buffers remain, and the designed trunk and the scan chain order by leaf are not done (`runs/clock_recovery.rst`).
- The first ECO round routes every net again from its guides, which undid its own setup repair in run 21's narrowed outline; port register taps move leaves one at a time off a shared net; the tree stage can leave a clock buffer without loads (`runs/clock_recovery.rst`, Run 21).
- The flow's databases do not repeat to the bit at eight threads (`runs/history.rst`, Repeatability). OpenRCX writes the slashes of flat names as dividers, so the route and finish stages' reports miss hundreds of nets (run 22's narrowed finish report: 464 unannotated drivers, hold read -92.8 ps); the ECO rounds and sign-off work on sign-off's extraction (`runs/history.rst`, Net names at the finish stage).
- Both bucket hash polynomials (0x233, 0x3D9) are divisible by x+1, so the table works as two halves of equal parity: no capacity lost, less independent hashes.
- `make bench-wrap` (idle across a counter wrap, 85 s) is outside the sign-off run list's 40 s budget, and the sign-off list holds at most 12 runs, so `+test=stash_full` runs under `make test` alone; the mutants that only `bench-wrap` reaches are listed in *Testbench*, Mutants that the runs do not catch.
- DR-26's punt read side reads the macros up to twice as often as needed (low findings, `runs/history.rst`, Punt read side).

## Documents

`doc/interface.rst` (ports, formats, configuration, timing, resets), `doc/plan.rst` (pipeline, memories, clocks, floorplan, power grid, budgets, clock structure), `doc/design_review.rst`, `doc/integration.rst` (clocks, port budgets, scan, supplies, pins, views) and `doc/build.rst` (every command and own check). `runs/runs.rst` lists every run, with a record for each that decided something.

## Tools, build and test

The project needs this machine image's tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, SymbiYosys, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator, Icarus Verilog, KLayout, and Python 3 with pytest (`model/requirements.txt`). `make test` is the test command (model tests, every testbench run, the parser clock gate proof and its fault run); `make signoff` builds both outlines to GDS and runs sign-off, the own checks with their negative runs and the pin comparison. `bash .ci/run` on a clean clone of commit 3543648 with an empty HOME passed on this machine in 1,570 s; the later commits change documents only.
