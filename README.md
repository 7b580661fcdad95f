# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz, with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![routed base outline, release 1.1 (run 15)](runs/brownbul_pse_routed.png)

## Targets and results

The block is **not signed off** as a whole. Release 1.1 (commit 815bcb2, see Releases) delivers both outlines on the kit's unchanged state memory abstract, with every one of the 368 state memory signal pins of each outline reached on the kit's own pin square (`state_pin_contact`; release 1.0's layouts reached none of them). Its narrowed outline is signed off: **SIGNOFF PASS** in full sign-off run 14 and **SIGNOFF PASS** (30 passed) under `signoff run --release`. Its base outline has one open item, deck rule M4.W.5 at the 24 nm M4 bars of the state memory pin vias (DR-25, `signoff/pending`): SIGNOFF OPEN in full sign-off run 14 with that as its only open item, and SIGNOFF FAIL on `drc` alone (28 passed) under `--release`, where nothing may stay open. Each figure below names its run (records in `runs/`; this change and the release build in `runs/state_pin_vias.rst`). Figures that depend on the SRAMs rest on the typical-only fakeram views and are estimates.

Run 15 is release 1.1's build of commit 815bcb2 from an empty build folder, in a clone beside the specification's lock (`make -j2 signoff`, then `make views` and `make signoff-release`). Full sign-off run 14 ran on its layouts of both outlines (RTL of the DR-26 merge a705cc4, flow of commit 821ea4b), side by side with `--record` (`runs/signoff.csv`), and `lock` passed. Its layouts equal run 14's, and every figure equals full sign-off run 13's.

| target | specification | base outline | narrowed outline | run |
|---|---|---|---|---|
| throughput | at least 562 Mpps (`bench_mpps`) | 562.8 Mpps at 0.888 ns | same | full sign-off run 14 |
| latency, no contention | at most 13 cycles | 12 cycles | same | same run |
| setup, func, SS with 5% OCV | no negative slack | met, +10.4 ps | met, +3.6 ps at `u_parser/lk_key[22]` (+0.2 ps in full sign-off run 12, on run 13's layout; -12.5 ps in full sign-off run 11) | same run |
| hold, func and shift, SS to FF | no negative slack | met, worst +3.7 ps at FF | met, worst +0.9 ps at FF | same run |
| hold buffers | small repair at the 2,864 macro inputs (plan) | 5,860 hold cells, 156 of them ending on an SRAM pin | 6,127, 5 on an SRAM pin | second ECO round of run 15 |
| state memory paths | no negative slack | write +10.4 / read +28.9 ps at SS, +6.9 / +175.0 ps hold at FF | +17.2 / +15.1 ps, +5.7 / +201.4 ps | full sign-off run 14, `make state-ram-paths` |
| slew, capacitance | Liberty's limits | met (full sign-off run 12 missed at one pin of run 13's layout, 329.9 ps against 320 ps) | met | same run |
| clock pin slew | 60 ps at TT | met, 51.6 ps | met, 50.4 ps | same run |
| port register skew | 5% of the period (44.4 ps) | met, 26.1 ps at SS, 24.1 ps TT, 25.7 ps FF | met, 39.3 ps at SS, 36.9 ps TT, 38.1 ps FF | same run |
| static IR drop | at most 3% per rail | VDD 0.91%, VSS 0.96% | VDD 1.18%, VSS 0.84% | same run; `runs/ir_drop.rst` |
| SRAM views | the kit's LEF | met: `macros` passes, the database holds the kit's `fakeram7_2048x39` | same | same run |
| state memory pins | every signal on the memory's own pin | 368 of 368 pins reached on the kit's squares, no M4 inside the memory beyond them | same | `make own-checks`, run 15 |
| DRC, LVS, grid | no class of error beyond a stock block's | `lvs`, `grid`, `placement` and `routing` pass; `drc` open on M4.W.5 (22 markers, 11 pin via bars, in the 240 of 1,200 windows drawn) | `lvs`, `grid`, `placement`, `routing` pass; `drc` drew 210 of 1,050 windows, none at a pin row, and found nothing: no evidence that the bars are absent (`--seed 2` on run 12's layout drew 210 others and found M4.W.5 at 21 bars) | full sign-off run 14; `--only drc --seed 2` in run 11 |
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

**Release 1.1 (commit 815bcb2).** Both outlines on the kit's unchanged state memory abstract, built from an empty folder in one clone of that commit (run 15): `make -j2 signoff` ended with exit 0 after 3 h 17 min (GDS of both outlines after 2 h 00 min, full sign-off run 14, own checks, their negative runs, pin comparison), `make views` built every view of both outlines (exit 0, 11 min), and `make signoff-release` printed:

```
SIGNOFF FAIL brownbul_pse (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS brownbul_pse_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
```

The narrowed outline is signed off. The base outline is not: rule M4.W.5 at the state memory pin via bars is its only open item, and `--release` fails on it because nothing may stay open there. Every report of run 15's flow stages is the same file as run 13's (up to the first ECO round) and run 14's (from the second round on), and its final DEF and netlist equal run 14's in both outlines (`runs/state_pin_vias.rst`, Release 1.1). The layouts, views and figures of release 1.1 are those of run 15 alone.

**Release 1.0 (commit 370ae04) must not be used.** Its route stage lengthened each state memory pin by 96 nm in the database, and in both outlines the access vias of all 368 state memory signal pins lie 13 nm beside the kit's pin square, inside the memory's outline: with the memory's own layout every state memory signal would be open (`runs/state_pin_vias.rst`, State before). Sign-off's `lvs` passed on it because it takes a black box's pins as the database holds them, and `macros` failed on the 92 changed pins.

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
| `make signoff` | both outlines from synthesis to GDS, `signoff run --record` on each (side by side, logs in `build/signoff/full.log` and `narrow.log`), the own checks on both with their negative runs, and the pin comparison with its negative run |
| `make signoff-release` | `signoff run --release` on both outlines' current layouts, side by side, in `build/signoff/release_full` and `release_narrow` |
| `make state-ram-paths` | worst write and read slack of each state memory, setup at SS and hold at FF, from each outline's sign-off run (a report) |
| `make own-checks` | the own checks on the final results of both outlines: scan shift through every chain, four-state simulation, SLVT share, utilization, state memory pin contact |
| `make views` | hand-off views of both outlines in `build/views/` (GDS, abstract LEF, SS and FF timing models, netlist, SPEF, SDC by mode, pin table, the state memory pin via bars) |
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
| every state memory signal pin's net has M4 on the kit's own pin square, and no M4 inside the memory's outline beyond it (sign-off takes a black box's pins from the database) | `scripts/state_pin_contact.py` | a layout with one state memory net's wire destroyed; the kit's LEF with every pin moved 48 nm along its edge |
| pin placement of the narrowed outline against the base one | `scripts/compare_pins.py` | a pin table with one south pin moved by a track and two north pins swapped |

No constraint file sets a clock-path slew limit, so no own clock-slew check is needed. The sign-off command's `clocks` check holds clock pins to 60 ps at the typical corner. `tests/cases/pin_access/run.sh` is the small routed case of the state macro pin access (DR-25); it fails on every method tried, the pin vias included (on deck rule M4.W.5), and is not part of `make signoff`.

## Open items and known weaknesses

- The state memory pin vias' 24 nm M4 bars break deck rule M4.W.5 at all 368 state memory signal pins of each outline (DR-25): S0 and S2 (R270, north edge) with bars at y 21.408 to 21.528 and 84.048 to 84.168 um, x 563.148 to 727.788 um; S1 and S3 (R90, south edge) at y 41.328 to 41.448 and 104.016 to 104.136 um, x 564.972 to 729.612 um; the same in both outlines (`doc/integration.rst`, State memory pins; every bar in `brownbul_pse_state_pin_bars.csv` of `make views`). No access on the kit's abstract avoids them (`runs/pin_access.rst`, three attempts). Sign-off's deck runs on a sample of windows: in full sign-off run 11 the base outline's drew 11 of the bars (22 markers), and the narrowed outline's drew none, so its passing `drc` is no evidence that the bars are absent there; with `--seed 2` it drew 21 of them (42 markers on S1's and S3's pin rows).
- The narrowed outline's setup and hold margins are small: +3.6 ps of setup at `u_parser/lk_key[22]` and +0.9 ps of hold at FF in full sign-off run 14 (+0.2 ps of setup in full sign-off run 12, -12.5 ps in full sign-off run 11). The second ECO round reached them by up to three late clock buffers in series at the punt macros (513 more hold cells on side branches, 31 um2), side-branch hold cells measured at SS and taken out where they leave less than 10 ps of setup, and Vt swaps of the capturing register; repeaters at slow far loads were tried and are not in the flow (`runs/state_pin_vias.rst`, The second round changed).
- Both ECO routes of run 12 put an address net's via inside the end-of-line keepout of a pin via bar's corner at S2 and kept that marker through 64 passes, however many nets around it were cleared. The second round now blocks V3 and V4 at every bar end's corners while its route runs; the first round's route has no such blockage, and its marker's nets and their neighbours are cleared and routed again by the second round (`runs/state_pin_vias.rst`).
- Full sign-off runs 12 to 14 ran in clones beside the specification's lock, where `lock` passed. The flow's databases do not repeat to the bit at eight threads: in run 15 against run 13, the narrowed outline's detailed placement mirrored two of its 20,861 mirrored cells the other way at the end of the clock tree stage (the same again after global route), and the base outline's databases differ in bytes from global route on with every instance's place and every net's pins the same; every stage report and the final layouts were the same. Runs 12 and 13, which read the same files, gave different base figures from the clock tree stage on (global route TNS -1,399.6 against -1,425.3 ps); that cause was not traced, and run 12's databases were not kept.
- Setup and hold are met in both outlines in full sign-off run 14 (release 1.1's layouts; run 13 on the same layouts, and run 10 on release 1.0's). The second ECO round clocks a macro later where its write side misses (up to three buffers between the macro's own clock buffer and its pin, `runs/eco.rst`, Runs 9 and 10, and `runs/state_pin_vias.rst`), swaps Vt on paths within 15 ps, and repairs hold on side branches. Until run 10 its hold and Vt steps gave their margins to `find_timing_paths` in seconds instead of ps, so they saw only negative slack. Moving a launching flop's clock pin on the routed database lost setup in two trials (`runs/eco.rst`, Run 8).
- The ECO stage runs in two rounds (`runs/eco.rst`). The first routes every net again from its guides, since incremental routes stopped on DRT-1231 in run 6. The second works on sign-off's extraction of that wiring and routes only what it changed, clearing a net and starting again when the router stops on DRT-1231 (no stop in runs 7 to 11). It repairs setup by Vt swaps only, since repair_timing -setup there judged resized cells on estimated wires and lost setup in trials. Its estimate and the routed result differ by a few ps (run 11: +12.7 and +2.2 ps estimated, +11.5 and +5.5 ps routed; run 8's narrowed outline: -10.3 and -25.7 ps on one path). After run 11's base route the flow's own report read hold -3.0 ps at FF on seven `u_ingress/in_data` inputs where sign-off read +19.6 ps on the worst of them; the flow's report reads both corners in one session and sign-off one corner a session, and that difference was not traced further (`runs/eco.rst`, Run 11). The first round and the route stages' own reports still read the SDC before the extraction, so their port budgets use a mean clock arrival measured without wires.
- Slew: the second round's `repair_design` keeps a fifth of the limit in hand (a tenth until commit 821ea4b: run 13's base outline then missed at `place11875/A`, 329.9 ps against 320 ps, on a net that the round left alone but whose capacitance rose from 20.8 to 24.5 fF from the round's new wires beside it), resizes the drivers of far loads over 300 ps and puts a repeater halfway to the far loads where that is not enough; both outlines meet the slew limit in full sign-off run 14.
- The ECO rounds' leaf split groups a slow leaf's sinks by place (at most six within 40 um); in run 8 it split 2 leaves in the base outline and 8 in the narrowed one, widest group 6.9 um. The second round splits leaves above 56 ps at SS since run 11 (65 ps before: the wire sets most of a long leaf's slew, so TT reads little below SS, and run 10's narrowed outline missed the 60 ps limit at TT on one pin with nothing split); run 11 split 1 and 2.
- Port register skew is met in both outlines (full sign-off run 14: 26.1 and 39.3 ps at SS against 44.4 ps; run 11: 29.9 and 36.2 ps; run 10: 34.8 and 35.6 ps; run 8: 45.8 and 44.6 ps). The clock tree stage splits the register tree's long trunk nets and joins late repeater branches one level up (`runs/clock_tree_closure.rst`, Run 10), but its estimate used a pin arrival property that read up to 30 ps more than the SDC's own measure. The last step is taken in the second ECO round with the SDC's measure on sign-off's extraction: early leaves or subtrees get a buffer at their driver, and a late register moves to a nearby leaf (`runs/eco.rst`, Run 11). In the narrowed outline `u_core_reset_sync/meta` stays the latest port register (+38.8 ps at the round's estimate), with no leaf near enough the mean within 30 um. The clock network still holds delay cells: HB4 cells in front of the cloned parser gate, BUFx2 pads in front of some macro clock buffers, one buffer in front of each macro that the second ECO round clocks later, and the port register buffers (seven in the base outline, four in the narrowed one).
- The stage reports counted hold buffers by top-level name only until commit 5fc9b86, and every earlier hold buffer figure in `runs/` is such a count (run 6's final base layout held 12,820 hold cells, not 2,513). The stage report now counts at every level; run 7's counts come from its finish stage, which counted the same way. The layouts do not depend on the count.
- The punt read side of DR-26 reads the punt macros up to twice as often as needed (every cycle of a stall), and the read pointer's adder and compare still drive the macro pins (low findings of its review). Setup from `punt_ready` into `read_ptr[7]` is met in full sign-off run 6 (+38.3 ps; -10.9 ps in run 5), after the Vt swaps of the second ECO round.
- The narrowed outline carries the base outline's chains, which its placement spreads out; with the balanced register tree it needs 6,139 hold cells against 5,970 in the base outline (runs 10 and 11; 12,797 and 8,637 in run 9). Its hold from the `scan_in` ports, which missed in run 5, is met since the second ECO round reads the SDC after the extraction.
- The finish stage renames a net that carries a port's name without being the port's net (the narrowed outline's flop behind `scan_out[0]` once shorted its output buffer in the netlist).
- `constraints/flow.sdc` gives `scan_en` a nine-cycle setup multicycle to `core_clk` and a false path to the three `tref_clk` flops. The scan shift testbench asserts the protocol that the multicycle relies on; the false path to `tref_clk` rests on its written reason (no common period, timed in shift mode).
- Both bucket hash polynomials (0x233 and 0x3D9) are divisible by x+1, so a key's two bucket numbers always have equal parity and the table works as two independent halves. Capacity is not lost, but the hashes are less independent than two unrelated polynomials would be.
- The idle-across-a-wrap run (`make bench-wrap`, 15 M cycles, 85 s) is outside the sign-off run list because of the 40 s budget. Mutants that only a wrap or a longer count reaches are listed in `tb/README.rst`.
- CI passed on a clean clone with an empty HOME at commit 1a7bd87 in 15.9 minutes (951 s) and at 921ce1a (874 s), beside other runs on the machine. The later commits change the second ECO round, which CI does not run, the pending list, records and documents; `.ci/run` on a clean clone of commit f58f0a8 (release 1.1's records) with an empty HOME passed on this machine in 865 s.
- The flow's own extraction (OpenRCX) writes the plain slashes of flat names as dividers, so the route and finish stages' reports miss nets (about 1,000 in the narrowed outline). The ECO rounds repair on sign-off's extraction and read their own with `|` as the divider, which has every net.
