# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz, with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![routed base outline](runs/brownbul_pse_routed.png)

## Targets and results

The block is **not signed off**: the full `signoff run` gives SIGNOFF FAIL, and every check that fails is listed in `signoff/pending` with its figure and cause. The base outline is routed to GDS, and the narrowed outline is placed. Each figure below names its run (records in `runs/`) and commit. Figures that depend on the SRAMs rest on the typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 562 Mpps (`bench_mpps`) | 562.8 Mpps at 0.888 ns | full sign-off run 2, commit 6579902 |
| latency, no contention | at most 13 cycles | 12 cycles | same run |
| setup, func, SS with 5% OCV | no negative slack | -94.4 ps, 411 endpoints, worst into the state macro S0 from the session update | same run |
| setup, shift (10 ns) | no negative slack | met | same run |
| hold, func and shift, SS to FF | no negative slack | -34.2 ps at FF, 67 endpoints, scan hops and punt macro inputs | same run |
| hold buffers | none at macro inputs | 8,645 hold buffers, 0 at the 2,864 macro inputs | route 3, commit 6579902 |
| slew, capacitance | Liberty's limits | 140 pins over the 320 ps slew limit at SS, worst 432 ps | full sign-off run 2 |
| clock slew and port register skew | 60 ps at TT; 5% of the period | clock pins 195 ps at TT (148 of 11,394 over); port registers 103 ps from the mean at SS (17 of 946) | same run |
| static IR drop | at most 3% per rail | VDD 4.15%, VSS 7.28% | same run |
| time-reference crossing | synchronized only | `crossings` passes in both modes | same run |
| equivalence, RTL to final netlist | every register and output | `equiv` and `rtl` pass (with `scan_en` at 0) | same run |
| DRC, LVS | no class of error beyond a stock block's | `drc` and `lvs` pass (fakeram macros as their LEF pins) | same run |
| SRAM views | the kit's LEF | `fakeram7_2048x39` differs in 92 pins, lengthened in the database for pin access (DR-25) | same run |
| SLVT share | at most 25% of cells | 10.53% of 63,684 cells | `make own-checks`, same layout |
| scan chains | nine chains, full scan | nine chains of 3 to 1,424 flops (11,394 scan flops), each pattern back after its length in a shift simulation of the final netlist | `make own-checks`, same layout |
| no unknown control output after reset | four-state simulation | no unknown control output in 1,194 cycles of the final netlist | `make own-checks`, same layout |
| utilization | 42% base, 48% narrowed | 41.98% base, 47.97% narrowed | `make own-checks`, scan stage of commit 6579902 |
| kept pins in the narrowed outline | west, east, south equal | equal (floorplan checker) | CI, commit 6579902 |
| signal layers | M1 to M7, M8 and M9 power | `routing` passes; signals on M2 to M7, 0 detailed-route markers | full sign-off run 2 |
| size | about 47,000 cells | 48,011 synthesized, 63,684 after routing with 8,645 hold buffers | route 3 |
| mutants | 85% of 30, 70% of 20 control | 100%, 100% | full sign-off run 2 |
| coverage | 90% of lines and branches | 100% lines, 98.3% branches | same run; CI repeats it |

## RTL freeze

The RTL is frozen at commit 6579902. From then on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Documents

- `doc/interface.rst`: ports, formats, configuration, ordering, cycle timing and resets.
- `doc/plan.rst`: the implementation plan, with the pipeline, memories, clocks, floorplan, power grid and budgets.
- `doc/design_review.rst`: the review table, DR-1 to DR-23.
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
| `make gds` | the base outline through clock tree, routing, fill and GDS (`build/flow/base/6_final.gds`) |
| `make signoff` | the base outline from synthesis to GDS, `signoff run --record`, and the own checks with their negative runs |
| `make own-checks` | the own checks on the final results: scan shift through every chain, four-state simulation, SLVT share, utilization |
| `make own-checks-negative` | each own check on a bad input, passing only if every one of them fails |
| `bash .ci/run` | what CI runs on every landing |

Each flow stage is re-run only when the content of its inputs changes. `build/` holds every result and can be a link to a cache folder.

## Own checks

`signoff` does not trace scan chains or measure every target, so `make own-checks` adds these, each run on the final netlist or database and each seen to fail on a bad input (`make own-checks-negative`):

| check | script | bad input that it fails on |
|---|---|---|
| scan shift through all nine chains, in shift mode, with each chain's length and inversion | `scripts/scan_shift.py`, `tb/scan_tb.sv` | two SI connections of chain 0 swapped; a chain file with one flop left out |
| no control output unknown after reset, four-state Icarus simulation of the final netlist | `scripts/xprop_check.sh` | the RTL with the reset fault of `tests/faults/` |
| SLVT share of the standard cells, at most 25% | `scripts/vt_share.py` | a made-up netlist with half of its cells in SLVT |
| utilization as the plan defines it, 42% base and 48% narrowed within 0.1 points | `scripts/utilization.py` | the base outline against 48%; a truncated database |

No constraint file sets a clock-path slew limit, so no own clock-slew check is needed. The sign-off command's `clocks` check holds clock pins to 60 ps at the typical corner.

## Open items and known weaknesses

- Full sign-off run 2 (`runs/signoff.rst`) fails five checks, each a row of `signoff/pending`: setup at SS (-94.4 ps, the session update loop into state macro S0), hold (-34.2 ps at FF on scan hops and punt macro inputs), slew on high-fanout nets (432 ps against 320), clock pin slew and port register skew, static IR drop in the rows between the state macros, and the state macro's view (DR-25). No repair runs on the routed parasitics yet.
- The rotated state macros' pins have no legal access point with the kit's abstract (DR-25). The route stage lengthens the pins in the database, which sign-off's `macros` check finds.
- The narrowed outline is placed but not routed.
- `constraints/flow.sdc` gives `scan_en` a nine-cycle setup multicycle to `core_clk` and a false path to the three `tref_clk` flops, so that the free enable does not size its tree for the functional clock. These two exceptions are in the flow constraints only. The sign-off modes do not carry them: `func` holds `scan_en` at 0 and `shift` times it at 10 ns. No proof or testbench assertion backs them beyond that.
- Both bucket hash polynomials (0x233 and 0x3D9) are divisible by x+1, so a key's two bucket numbers always have equal parity and the table works as two independent halves. Capacity is not lost, but the hashes are less independent than two unrelated polynomials would be.
- The idle-across-a-wrap run (`make bench-wrap`, 15 M cycles, 85 s) is outside the sign-off run list because of the 40 s budget. Mutants that only a wrap or a longer count reaches are listed in `tb/README.rst`.
- `make ci-flow` takes about 30 minutes for both outlines, above the 20 minutes aimed at for CI.
- Placed cell count is 51,394 at the smallest accepted stash, above the planned 47,000. The plan's size section records the correction.
