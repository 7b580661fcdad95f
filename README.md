# brownbul_pse

brownbul_pse is one slice of the PPPoE session termination engine of a BNG line card. It takes the first 64 bytes of each frame from the port parser, parses Ethernet, up to two VLAN tags and the PPPoE and PPP headers, looks the subscriber up among 2,048 sessions in a two-way cuckoo table with a stash, checks the MRU, polices the session with a token bucket, counts its packets and bytes, and returns a 128-bit verdict. Discovery, LCP echo and other control frames, lookup misses and the responses to in-band configuration frames go to the control CPU on the punt path. The block is built in ASAP7 at 1.125 GHz, with 14 SRAM macros, in a base outline and a narrowed one from one netlist.

![placed base outline](runs/placed_base.png)

## Targets and results

@@TARGETS@@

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
| `make signoff-mutants` | the mutant check |
| `make signoff-early` | the early sign-off run on the placed base outline |
| `bash .ci/run` | what CI runs on every landing |

Each flow stage is re-run only when the content of its inputs changes. `build/` holds every result and can be a link to a cache folder.
