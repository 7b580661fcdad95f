# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz, with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![placed base outline](runs/placement_base.png)

## Targets and results

The block is **not signed off**, because no `signoff run` has given SIGNOFF PASS yet. Both outlines are placed, and the clock tree, routing and the full sign-off run come next. Each figure below names its run (records in `runs/`) and commit. Timing figures from placement use ideal clocks and are not sign-off figures. Figures that depend on the SRAMs rest on the typical-only fakeram views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 562 Mpps (`bench_mpps`) | 562.8 Mpps at 0.888 ns | `signoff --only bench`, commit 1b67253 |
| latency, no contention | at most 13 cycles | 12 cycles | same run |
| setup, func, SS with 5% OCV and 27 ps | no negative slack | placed -3.6 ps base, +0.7 ps narrowed (ideal clocks); -53.0 ps at global route (base) | placement 2 and grt 2, commit a516347 |
| setup, shift (10 ns) | no negative slack | placed +774 ps | placement 2 |
| hold at FF, 8 ps | no negative slack | -11.9 ps at global route (base), not a sign-off figure | grt 2, commit a516347 |
| port budgets, drivers, loads | as locked | `sdc`, `constrained`, `exceptions` pass in `signoff --early` | early run on placement 1, commit dbe6693; CI repeats it |
| time-reference crossing | synchronized only | one toggle bit through a two-flop synchronizer; `crossings` not yet run | -- |
| SLVT share | at most 25% of cells | 11.6% (placed, base) | placement 2 |
| utilization | 42% base, 48% narrowed | 42.00%, 47.99% | placement 2 |
| kept pins in the narrowed outline | west, east, south equal | equal (floorplan checker) | placement 2 |
| signal layers | M1 to M7, M8 and M9 power | flow settings and grid pass the checker; routing not yet run | placement 2 |
| static IR drop | at most 3% per rail | not yet run | -- |
| size | about 47,000 cells | 48,313 synthesized, 51,394 placed at `STASH_DEPTH` 4 (53,527 at 8) | placement 1 and 2 |
| mutants | 85% of 30, 70% of 20 control | 100%, 100% | `signoff --only mutants,coverage`, commit a516347 |
| coverage | 90% of lines and branches | 100% lines, 98.3% branches | same run |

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
| `bash .ci/run` | what CI runs on every landing |

Each flow stage is re-run only when the content of its inputs changes. `build/` holds every result and can be a link to a cache folder.

## Open items and known weaknesses

- Clock tree, routing, fill, GDS and the full `signoff run` are not finished. The clock tree stage on placement 2 gave -9.6 ps of setup at SS and -113 ps of hold at FF with 8,996 hold buffers, and a second global route reached no overflow with -53.0 ps of setup at SS and -11.9 ps of hold at FF (`runs/clock_tree.rst`). The rotated state macros' pins have no legal access point (DRT-0073) without a database change to their pins that sign-off will not accept, which is open.
- `constraints/flow.sdc` gives `scan_en` a nine-cycle setup multicycle to `core_clk` and a false path to the three `tref_clk` flops, so that the free enable does not size its tree for the functional clock. These two exceptions are in the flow constraints only. The sign-off modes do not carry them: `func` holds `scan_en` at 0 and `shift` times it at 10 ns. No proof or testbench assertion backs them beyond that.
- Both bucket hash polynomials (0x233 and 0x3D9) are divisible by x+1, so a key's two bucket numbers always have equal parity and the table works as two independent halves. Capacity is not lost, but the hashes are less independent than two unrelated polynomials would be.
- The idle-across-a-wrap run (`make bench-wrap`, 15 M cycles, 85 s) is outside the sign-off run list because of the 40 s budget. Mutants that only a wrap or a longer count reaches are listed in `tb/README.rst`.
- `make ci-flow` takes about 30 minutes for both outlines, above the 20 minutes aimed at for CI.
- Placed cell count is 51,394 at the smallest accepted stash, above the planned 47,000. The plan's size section records the correction.
