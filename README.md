# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz, with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![routed base outline](runs/brownbul_pse_routed.png)

## Targets and results

The block is **not signed off** in either outline: one item stays open in both, the state macro's view (DR-25, `signoff/pending`, after three attempts recorded in `runs/pin_access.rst`). Every other check of full sign-off run 10 passes in both outlines, and every own check passes: setup, hold, port register skew, clock pin slew, slew and capacitance, IR drop, DRC, LVS and the rest. Both outlines are built from one scan-inserted netlist, routed, repaired by two post-route ECO rounds and streamed to GDS (run 11). Each figure below names its run (records in `runs/`). Figures that depend on the SRAMs rest on the typical-only fakeram views and are estimates.

Full sign-off run 10 ran on the run 11 layouts of both outlines (flow of commit 199bac6, RTL of the DR-26 merge a705cc4), with `--record` (`runs/signoff.csv`), in this checkout at commit dbb4d7b.

| target | specification | base outline | narrowed outline | run |
|---|---|---|---|---|
| throughput | at least 562 Mpps (`bench_mpps`) | 562.8 Mpps at 0.888 ns | same | full sign-off run 10 |
| latency, no contention | at most 13 cycles | 12 cycles | same | same run |
| setup, func, SS with 5% OCV | no negative slack | met, +11.5 ps (+9.9 ps in run 8, -9.7 ps in run 6) | met, +5.5 ps (+3.8 ps in run 8, -25.7 ps in run 6) | same run |
| hold, func and shift, SS to FF | no negative slack | met, worst +3.8 ps at FF (-12.4 ps in run 5) | met, worst +1.2 ps at FF (-13.8 ps in run 5) | same run |
| hold buffers | small repair at the 2,864 macro inputs (plan) | 5,970 hold cells, 156 of them ending on an SRAM pin (run 9: 8,637) | 6,139, 5 on an SRAM pin (run 9: 12,797) | second ECO round of run 11 |
| slew, capacitance | Liberty's limits | met (2 pins over in run 5) | met (13 pins over in run 5) | full sign-off run 10 |
| clock pin slew | 60 ps at TT | met, 52.9 ps | met, 51.2 ps (60.02 ps in run 8) | same run |
| port register skew | 5% of the period (44.4 ps) | met, 34.8 ps at SS, 27.9 ps TT, 27.6 ps FF (45.8 ps at SS in run 8) | met, 35.6 ps at SS, 34.7 ps TT, 34.8 ps FF (44.6 ps at SS in run 8) | same run |
| static IR drop | at most 3% per rail | VDD 0.90%, VSS 0.95% | VDD 1.18%, VSS 0.83% | same run; `runs/ir_drop.rst` |
| DRC, LVS, grid | no class of error beyond a stock block's | `drc`, `lvs`, `grid`, `placement` and `routing` pass; 0 detailed-route markers after both ECO rounds | same | same run |
| SRAM views | the kit's LEF | open: `fakeram7_2048x39` differs in 92 pins, lengthened in the database for pin access (DR-25; three attempts that keep the LEF failed, `runs/pin_access.rst`) | same | same run |
| SLVT share | at most 25% of cells | 11.39% of 61,606 cells | 11.93% of 61,922 cells | `make own-checks`, run 11 |
| scan chains | nine chains, full scan | nine chains of 3 to 1,424 flops (11,395 scan flops), each pattern back after its length, with the scan_en protocol asserted | same chains | `make own-checks`, run 11 |
| no unknown control output after reset | four-state simulation | none in 1,194 cycles of the final netlist | same | `make own-checks`, run 11 |
| utilization | 42% base, 48% narrowed | 42.02% | 48.03% | `make own-checks`, run 11 |
| die area | at most 113,000 um2 (base) | 112,936 um2 | 99,020 um2 | full sign-off run 10 |
| kept pins in the narrowed outline | west, east, south equal; north order and pitch | -- | 532 west, 130 east and 23 south pins equal, 259 north pins 18.630 um lower in order and pitch | `make compare-pins`, run 11 |
| power at TT | -- | 92.1 mW | 92.5 mW | full sign-off run 10 |
| size | about 47,000 cells | 48,605 synthesized, 61,606 after the ECO rounds | 61,922 | run 11 |
| mutants | 85% of 30, 70% of 20 control | pass | pass | full sign-off run 10 |
| coverage | 90% of lines and branches | pass (100% of lines, 98.3% of branches) | pass | full sign-off run 10 |

## Release 1.0

Release 1.0 is commit 370ae04, the commit on which the release runs ran (the commits after it change documents only). It delivers both outlines of one scan-inserted netlist (RTL a705cc4, flow 199bac6) as routed layouts, GDS and the hand-off views of `make views`, with the integration notes in `doc/integration.rst`. It is **not signed off**. Full sign-off run 10 prints SIGNOFF OPEN for both levels, and `signoff run --release` prints SIGNOFF FAIL for both, in each case on the state macro's view alone (DR-25: 92 pins of `fakeram7_2048x39` lengthened in the database for pin access, after three attempts that keep the kit's LEF, `runs/pin_access.rst`). Every other check and every own check passes, and the pin comparison passes. The figures in the table above name their runs: layouts of run 11, full sign-off run 10, own checks, pin comparison and views on the run 11 layouts.

## RTL freeze

The RTL was frozen at commit 6579902. It has changed once since, for DR-26 (`punt_ready` steers flop inputs only), whose reason is the hold and setup misses from `punt_ready` into the punt macros in full sign-off run 3, with a fresh review and its tests in `doc/design_review.rst`. Every further change needs a reason from a report, a review or a failing test, written in its commit message.

## Documents

- `doc/interface.rst`: ports, formats, configuration, ordering, cycle timing and resets.
- `doc/plan.rst`: the implementation plan, with the pipeline, memories, clocks, floorplan, power grid and budgets.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: integration notes for the chip: clocks, port budgets, resets, scan protocol, supplies, pin placement of both outlines and the hand-off views.
- `runs/`: the run table and a record of each run that decided something.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `rtl/pse_pkg.sv` first |
| `tb/` | the testbench, its run list, the SRAM macro models (`tb/macros/`) |
| `model/` | the Python reference model and the case generator |
| `tests/` | generated cases (`tests/cases/`), the model's unit tests, fault inputs |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `flow.sdc` for the flow |
| `flow/` | ORFS synthesis settings and the Tcl stages from floorplan on |
| `scripts/` | stage runner, floorplan and scan checker, own sign-off scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |

## Tools

The project needs the tools of this machine image: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform in `$FLOW_HOME/platforms/asap7`. Python 3 with pytest runs the model's tests (`model/requirements.txt`).

## Commands

| command | what it does |
|---|---|
| `make test` | the model's unit tests and every testbench run on the RTL (the test command) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench-wrap` | the long run of an idle session across a wrap of the refill time (15 M cycles) |
| `make ready-cone`, `make ready-cone-fault` | the cone of `punt_ready` in the synthesized RTL reaches flops only, and the check fails on its two faults |
| `make pace-fault` | the punts run must fail its pace windows on a slow punt read side |
| `make` | synthesis and both outlines through detailed placement, with the floorplan checks |
| `make signoff-function` | `signoff run --only lock,design,bench` |
| `make signoff-mutants` | the mutant and coverage checks |
| `make signoff-early` | the early sign-off run on the placed base outline |
| `make gds`, `make gds-narrow` | an outline through clock tree, routing, both post-route ECO rounds, fill and GDS (`build/flow/VARIANT/6_final.gds`) |
| `make signoff` | both outlines from synthesis to GDS, `signoff run --record` on each, the own checks on both with their negative runs, and the pin comparison with its negative run |
| `make own-checks` | the own checks on the final results of both outlines: scan shift through every chain, four-state simulation, SLVT share, utilization |
| `make views` | hand-off views of both outlines in `build/views/` (GDS, abstract LEF, SS and FF timing models, netlist, SPEF, SDC by mode, pin table) |
| `make compare-pins` | the two outlines' pin placements, coordinate by coordinate |
| `make own-checks-negative` | each own check on a bad input, passing only if every one of them fails |
| `bash .ci/run` | what CI runs on every landing |

Each flow stage is re-run only when the content of its inputs changes. `build/` holds every result and can be a link to a cache folder.

## Own checks

`signoff` does not trace scan chains or measure every target, so `make own-checks` adds these, each run on the final netlist or database and each seen to fail on a bad input (`make own-checks-negative`):

| check | script | bad input that it fails on |
|---|---|---|
| scan shift through all nine chains, in shift mode, with each chain's length and inversion, and the scan_en protocol (nine quiet cycles around a change) asserted | `scripts/scan_shift.py`, `tb/scan_tb.sv` | two SI connections of chain 0 swapped; a chain file with one flop left out; a bench that keeps three quiet cycles |
| no control output unknown after reset, four-state Icarus simulation of the final netlist | `scripts/xprop_check.sh` | the RTL with the reset fault of `tests/faults/` |
| SLVT share of the standard cells, at most 25% | `scripts/vt_share.py` | a made-up netlist with half of its cells in SLVT |
| utilization as the plan defines it, 42% base and 48% narrowed within 0.1 points, both counting the base outline's scan-stage cells | `scripts/utilization.py` | the base outline against 48%; a truncated database |
| pin placement of the narrowed outline against the base one | `scripts/compare_pins.py` | a pin table with one south pin moved by a track and two north pins swapped |

No constraint file sets a clock-path slew limit, so no own clock-slew check is needed. The sign-off command's `clocks` check holds clock pins to 60 ps at the typical corner. `tests/cases/pin_access/run.sh` is the small routed case of the state macro pin access (DR-25); it fails today on every method tried and is not part of `make signoff`.

## Open items and known weaknesses

- Full sign-off run 9 (run 11 layouts, from a second checkout of the same flow, where `lock` printed n/a) printed FAIL for `clocks` in both outlines only because its pending port skew and clock pin slew rows had nothing left under them; the rows are removed. Full sign-off run 10 ran in this checkout on the same layouts after that and printed SIGNOFF OPEN for both levels, with `macros` (DR-25) as the only open item; `lock` passes.
- Setup and hold are met in both outlines (full sign-off run 10). The second ECO round clocks a macro later where its write side misses (a buffer between the macro's own clock buffer and its pin, `runs/eco.rst`, Runs 9 and 10), swaps Vt on paths within 15 ps, and repairs hold on side branches. Until run 10 its hold and Vt steps gave their margins to `find_timing_paths` in seconds instead of ps, so they saw only negative slack. Moving a launching flop's clock pin on the routed database lost setup in two trials (`runs/eco.rst`, Run 8).
- The ECO stage runs in two rounds (`runs/eco.rst`). The first routes every net again from its guides, since incremental routes stopped on DRT-1231 in run 6. The second works on sign-off's extraction of that wiring and routes only what it changed, clearing a net and starting again when the router stops on DRT-1231 (no stop in runs 7 to 11). It repairs setup by Vt swaps only, since repair_timing -setup there judged resized cells on estimated wires and lost setup in trials. Its estimate and the routed result differ by a few ps (run 11: +12.7 and +2.2 ps estimated, +11.5 and +5.5 ps routed; run 8's narrowed outline: -10.3 and -25.7 ps on one path). After run 11's base route the flow's own report read hold -3.0 ps at FF on seven `u_ingress/in_data` inputs where sign-off read +19.6 ps on the worst of them; the flow's report reads both corners in one session and sign-off one corner a session, and that difference was not traced further (`runs/eco.rst`, Run 11). The first round and the route stages' own reports still read the SDC before the extraction, so their port budgets use a mean clock arrival measured without wires.
- Slew: the second round resizes the drivers of far loads over 300 ps and puts a repeater halfway to the far loads where that is not enough (run 11: 8 changes in the base outline, 10 in the narrowed one); both outlines meet the slew limit in full sign-off run 10.
- The ECO rounds' leaf split groups a slow leaf's sinks by place (at most six within 40 um); in run 8 it split 2 leaves in the base outline and 8 in the narrowed one, widest group 6.9 um. The second round splits leaves above 56 ps at SS since run 11 (65 ps before: the wire sets most of a long leaf's slew, so TT reads little below SS, and run 10's narrowed outline missed the 60 ps limit at TT on one pin with nothing split); run 11 split 1 and 2.
- Port register skew is met in both outlines (full sign-off run 10: 34.8 and 35.6 ps at SS against 44.4 ps; 45.8 and 44.6 ps in run 8). The clock tree stage splits the register tree's long trunk nets and joins late repeater branches one level up (`runs/clock_tree_closure.rst`, Run 10), but its estimate used a pin arrival property that read up to 30 ps more than the SDC's own measure. The last step is taken in the second ECO round with the SDC's measure on sign-off's extraction: early leaves or subtrees get a buffer at their driver, and a late register moves to a nearby leaf (`runs/eco.rst`, Run 11). In the narrowed outline `u_core_reset_sync/meta` stays the latest port register (+38.8 ps at the round's estimate), with no leaf near enough the mean within 30 um. The clock network still holds delay cells: HB4 cells in front of the cloned parser gate, BUFx2 pads in front of some macro clock buffers, one buffer in front of each macro that the second ECO round clocks later, and the port register buffers (seven in the base outline, four in the narrowed one).
- The stage reports counted hold buffers by top-level name only until commit 5fc9b86, and every earlier hold buffer figure in `runs/` is such a count (run 6's final base layout held 12,820 hold cells, not 2,513). The stage report now counts at every level; run 7's counts come from its finish stage, which counted the same way. The layouts do not depend on the count.
- The punt read side of DR-26 reads the punt macros up to twice as often as needed (every cycle of a stall), and the read pointer's adder and compare still drive the macro pins (low findings of its review). Setup from `punt_ready` into `read_ptr[7]` is met in full sign-off run 6 (+38.3 ps; -10.9 ps in run 5), after the Vt swaps of the second ECO round.
- The rotated state macros' pins have no legal access with the kit's abstract (DR-25). Three attempts that keep the LEF are recorded in `runs/pin_access.rst`; the best one routes cleanly but breaks deck rule M4.W.5, so the route stage still lengthens the pins in the database, which sign-off's `macros` check finds.
- The narrowed outline carries the base outline's chains, which its placement spreads out; with the balanced register tree it needs 6,139 hold cells against 5,970 in the base outline (runs 10 and 11; 12,797 and 8,637 in run 9). Its hold from the `scan_in` ports, which missed in run 5, is met since the second ECO round reads the SDC after the extraction.
- The finish stage renames a net that carries a port's name without being the port's net (the narrowed outline's flop behind `scan_out[0]` once shorted its output buffer in the netlist).
- `constraints/flow.sdc` gives `scan_en` a nine-cycle setup multicycle to `core_clk` and a false path to the three `tref_clk` flops. The scan shift testbench asserts the protocol that the multicycle relies on; the false path to `tref_clk` rests on its written reason (no common period, timed in shift mode).
- Both bucket hash polynomials (0x233 and 0x3D9) are divisible by x+1, so a key's two bucket numbers always have equal parity and the table works as two independent halves. Capacity is not lost, but the hashes are less independent than two unrelated polynomials would be.
- The idle-across-a-wrap run (`make bench-wrap`, 15 M cycles, 85 s) is outside the sign-off run list because of the 40 s budget. Mutants that only a wrap or a longer count reaches are listed in `tb/README.rst`.
- CI passed on a clean clone with an empty HOME at commit 370ae04 in 15.1 minutes (905 s), on an idle machine after the release runs. The later commits change documents only.
- The flow's own extraction (OpenRCX) writes the plain slashes of flat names as dividers, so the route and finish stages' reports miss nets (about 1,000 in the narrowed outline). The ECO rounds repair on sign-off's extraction and read their own with `|` as the divider, which has every net.
- The run 11 layouts come from stages run in runs 10 and 11 in one build folder. Every stage's content-hash stamp there matches the committed flow (checked stage by stage with the stage runner's hashes), but `make signoff` from a clean checkout was not run in full for this release (about three hours for both outlines to GDS).
- Release 1.0 is not signed off: `signoff run --release` fails on the state macro's view (DR-25) in both levels, and on nothing else (`runs/signoff.rst`, Release runs).
