# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz, with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![routed base outline](runs/brownbul_pse_routed.png)

## Targets and results

The block is **not signed off**: full sign-off run 4 gives 23 passing checks. Setup, hold, clock slew and skew and the state macro's view stand open in `signoff/pending`, and the slew limit, met in run 3, is missed again (open as well). Both outlines are built from one scan-inserted netlist, routed, repaired by the post-route ECO stage and streamed to GDS (run 6). Each figure below names its run (records in `runs/`) and commit. Figures that depend on the SRAMs rest on the typical-only fakeram views and are estimates.

Full sign-off run 4 ran on the base outline's run 6 layout (flow of commit 58f56f7, RTL of 6579902). Throughput and latency gave the same figures as in runs 2 and 3, and mutants and coverage passed.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 562 Mpps (`bench_mpps`) | 562.8 Mpps at 0.888 ns | full sign-off run 4 |
| latency, no contention | at most 13 cycles | 12 cycles | same run |
| setup, func, SS with 5% OCV | no negative slack | -116.0 ps, 93 endpoints (lookup key compare into `u_lookup/lk_index`); -52.2 ps and 121 endpoints in run 3 | full sign-off run 4, run 6 layout |
| hold, func and shift, SS to FF | no negative slack | -29.3 ps at FF, 17 endpoints, and -5.6 ps at SS, all from `punt_ready` into the punt macros' address; -15.3 ps and 12 in run 3 | same run |
| hold buffers | none at macro inputs | 2,513 hold buffers, 0 at the 2,864 macro inputs | run 6 ECO stage |
| slew, capacitance | Liberty's limits | 85 pins over at SS, worst 459 ps (met in run 3); capacitance met | full sign-off run 4 |
| clock slew and port register skew | 60 ps at TT; 5% of the period | clock pins 64.5 ps at TT (20 of 11,394 over; 145.7 ps and 22 in run 3), port registers 127.4 ps from the mean at SS (95 of 946 over; 150 in run 3) | same run |
| static IR drop | at most 3% per rail | VDD 0.89%, VSS 0.86% (8.39% and 10.16% in run 3, before the grid change) | same run; `runs/ir_drop.rst` |
| DRC, LVS, grid | no class of error beyond a stock block's | `drc`, `lvs`, `grid`, `placement` and `routing` pass; 0 detailed-route markers after the ECO stage | same run |
| SRAM views | the kit's LEF | `fakeram7_2048x39` differs in 92 pins, lengthened in the database for pin access (DR-25; three attempts that keep the LEF failed, `runs/pin_access.rst`) | same run |
| SLVT share | at most 25% of cells | 12.12% of 67,436 cells | `make own-checks`, run 6 base |
| scan chains | nine chains, full scan | nine chains of 3 to 1,424 flops (11,394 scan flops), each pattern back after its length, with the scan_en protocol asserted, in both outlines | `make own-checks`, run 6 |
| no unknown control output after reset | four-state simulation | no unknown control output in 1,194 cycles of the final netlist | `make own-checks`, run 6 base |
| utilization | 42% base, 48% narrowed | 41.98% base, 47.97% narrowed | `make own-checks`, run 6 |
| die area | at most 113,000 um2 (base) | 112,936 um2 base, 99,020 um2 narrowed | full sign-off run 4 |
| kept pins in the narrowed outline | west, east, south equal; north order and pitch | 532 west, 130 east and 23 south pins equal, 259 north pins 18.630 um lower in order and pitch | `make compare-pins`, final databases of run 6 |
| size | about 47,000 cells | 48,011 synthesized, 67,436 after the ECO stage | run 6 |
| mutants | 85% of 30, 70% of 20 control | pass (100% and 100% in run 3) | full sign-off runs 4 and 3 |
| coverage | 90% of lines and branches | pass (100% lines, 98.3% branches in run 3) | full sign-off runs 4 and 3; CI repeats it |

The narrowed outline's sign-off run (`signoff run signoff/brownbul_pse_narrow.toml`, on its run 6 layout with the finish stage of commit 53f447d) passes 25 checks, among them function, logic, frozen netlist, DRC, LVS, grid, routing and IR (VDD 1.21%, VSS 0.93%) (run 4 narrowed; `runs/signoff.rst`). It misses setup by 101.9 ps (from `punt_ready` into the punt macro address), hold by 48.3 ps at FF (532 endpoints at the punt macros' write data), the slew limit on 95 pins, port skew (73.0 ps at SS, 265 of 946) and clock slew on one pin (89.5 ps at TT), carries the state macro's view like the base outline, and its `record` check has no row yet, since the run was made without `--record` (`make signoff` now passes it for both outlines).

## RTL freeze

The RTL is frozen at commit 6579902. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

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
| `make` | synthesis and both outlines through detailed placement, with the floorplan checks |
| `make signoff-function` | `signoff run --only lock,design,bench` |
| `make signoff-mutants` | the mutant and coverage checks |
| `make signoff-early` | the early sign-off run on the placed base outline |
| `make gds`, `make gds-narrow` | an outline through clock tree, routing, the post-route ECO stage, fill and GDS (`build/flow/VARIANT/6_final.gds`) |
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

- Full sign-off run 4 printed FAIL for `ir` only because its pending row had nothing left under it; that row is removed. `electrical` fails on slew (85 pins), which run 3 met, and stands in `signoff/pending` with its cause.
- The ECO stage routes every net again from its guides after its repairs, in a session of its own (`flow/eco_route.tcl`), because incremental routes of the changed nets stopped on DRT-1231 in every base ECO run and a full reroute in the same session did not settle (`runs/eco.rst`). The new wiring is not repaired again, which cost the slew limit and about 60 ps of setup against run 3. A second ECO round on sign-off's extraction of the final wiring is the next step; it was not run.
- Setup at SS: the lookup key compare into `u_lookup/lk_index` and `lk_hit` carries hold cells that the route stage's hold repair put in (an HB4 of 241 ps at the estimate on one path). The ECO stage takes out the ones that routed hold slack allows (66 in run 6). The parser gate enable and the session update loop into the state macros' write pins follow. The state macro read class of run 3 is gone since the tree stage clocks state macro 3 earlier (`runs/clock_tree_closure.rst`).
- Hold: `punt_ready` reaches the punt macros' address and the output gate's enable through logic, and the path cannot be padded for hold without breaking setup. The fix at the cause (DR-26: `punt_ready` steers flops only) is on branch `rtl-punt-ready` with its testbench runs, a structural check with its negative runs, and its review findings. It is not laid out and not on `main`.
- The clock network still holds delay cells: five HB4 cells in front of the cloned parser gate and BUFx2 pads in front of some macro clock buffers, four of them in front of state macro 3 after the balance. Port registers behind clock gates (`u_config/table_address`) are clocked about 125 ps after the mean.
- The rotated state macros' pins have no legal access with the kit's abstract (DR-25). Three attempts that keep the LEF are recorded in `runs/pin_access.rst`; the best one routes cleanly but breaks deck rule M4.W.5, so the route stage still lengthens the pins in the database, which sign-off's `macros` check finds.
- The narrowed outline carries the base outline's chains, which its placement spreads out, so it needs about 9,800 hold buffers against 2,500 in the base outline, and 532 hold misses at FF remain at the punt macros' write data, whose setup leaves no room for padding.
- Its first final netlist named the net of the flop behind `scan_out[0]` like the port, which shorted the output buffer in the netlist (sign-off's structure, equivalence and gate simulation failed). The finish stage now renames such nets; the base outline has none, so its run 6 database came from the finish stage before that change and is unchanged by it.
- `constraints/flow.sdc` gives `scan_en` a nine-cycle setup multicycle to `core_clk` and a false path to the three `tref_clk` flops. The scan shift testbench asserts the protocol that the multicycle relies on; the false path to `tref_clk` rests on its written reason (no common period, timed in shift mode).
- Both bucket hash polynomials (0x233 and 0x3D9) are divisible by x+1, so a key's two bucket numbers always have equal parity and the table works as two independent halves. Capacity is not lost, but the hashes are less independent than two unrelated polynomials would be.
- The idle-across-a-wrap run (`make bench-wrap`, 15 M cycles, 85 s) is outside the sign-off run list because of the 40 s budget. Mutants that only a wrap or a longer count reaches are listed in `tb/README.rst`.
- CI passed on a clean clone with an empty HOME in 18.2 minutes at commit 7c5a5fa (19.8 minutes at 58f56f7, at the lowest priority beside two ECO routes); the later commits change records only.
- The flow's own extraction (OpenRCX) writes the plain slashes of flat names as dividers, so the route stage's report misses about 1,200 nets. The ECO stage repairs on sign-off's extraction and reads its own with `|` as the divider, which has every net.
- Release 1.0 is not declared, since neither outline is signed off.
