brownbul_pse build and checks
=============================

Every result is built by ``make`` from the committed files. The test command is ``make test``. The machine image provides the tools, the ``signoff`` command among them, whose SIGNOFF PASS is the only sign-off.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - what it does
   * - ``make test``
     - the model's unit tests, every testbench run on the RTL and the clock gate proof with its fault run (the test command)
   * - ``make cases``
     - regenerates ``tests/cases/`` from the model
   * - ``make bench-wrap``
     - the long run of an idle session across a wrap of the refill time (15 M cycles)
   * - ``make ready-cone``, ``make ready-cone-fault``
     - the cone of ``punt_ready`` in the synthesized RTL reaches flops only, and the check fails on its two faults
   * - ``make issue-open-proof``, ``make issue-open-proof-fault``
     - a formal proof (sby, abc pdr engine) that the parser's clock gate window register equals its equation in every cycle, is open in every issue cycle and is shut in the cycle after an issue and through a configuration operation, and the same proof, which must fail, on the RTL with ``tests/faults/issue_open_after_issue.patch`` (both part of ``make test``)
   * - ``make pace-fault``
     - the punts run must fail its pace windows on a slow punt read side
   * - ``make``
     - synthesis and both outlines through detailed placement, with the floorplan checks
   * - ``make signoff-function``
     - ``signoff run --only lock,design,bench``
   * - ``make signoff-mutants``
     - the mutant and coverage checks
   * - ``make signoff-early``
     - the early sign-off run on the placed base outline
   * - ``make gds``, ``make gds-narrow``
     - an outline through clock tree, routing, both post-route ECO rounds, fill and GDS (``build/flow/VARIANT/6_final.gds``)
   * - ``make signoff``
     - both outlines from synthesis to GDS, ``signoff run --record`` on each (side by side, logs in ``build/signoff/full.log`` and ``narrow.log``), the own checks on both with their negative runs, and the pin comparison with its negative run
   * - ``make signoff-release``
     - ``signoff run --release`` on both outlines' current layouts, side by side, in ``build/signoff/release_full`` and ``release_narrow``
   * - ``make state-ram-paths``
     - worst write and read slack of each state memory, setup at SS and hold at FF, from each outline's sign-off run (a report)
   * - ``make clock-census``
     - hold cells by class, clock network cells by kind, register and macro clock arrivals per clock gate subtree, and power by group at TT, from each outline's final layout and its sign-off run, in ``build/census/`` (a report)
   * - ``scripts/hold_cell_ends.tcl``
     - a census class's hold cells counted by the input ports behind them and the endpoints or macro masters ahead of them (``DB``, ``CELLS``, ``KIND``; a report)
   * - ``scripts/hold_estimate.tcl``
     - the hold slack at FF at every hold cell's output, on a stage's own estimate (``PARA=grt``) or on sign-off's extraction (``PARA=spef``), to compare a stage with sign-off (a report)
   * - ``scripts/input_hold.tcl``
     - each header input register's hold slack at FF on sign-off's extraction and the delay of the hold cells on its worst hold path (a report)
   * - ``make clock-tree-picture``
     - the routed base outline's clock tree, each clock net drawn from its driver to its sinks and coloured by its depth from the pin (``build/flow/base/clock_tree.png``)
   * - ``make own-checks``
     - the own checks on the final results of both outlines: scan shift through every chain, four-state simulation, SLVT share, utilization, state memory pin contact
   * - ``make views``
     - hand-off views of both outlines in ``build/views/`` (GDS, abstract LEF, SS and FF timing models, netlist, SPEF, SDC by mode, pin table, the state memory pin via bars)
   * - ``make compare-pins``
     - the two outlines' pin placements, coordinate by coordinate
   * - ``make own-checks-negative``
     - each own check on a bad input, passing only if every one of them fails
   * - ``bash .ci/run``
     - what CI runs on every landing

Each flow stage is re-run only when the content of its inputs changes. ``build/`` holds every result and can be a link to a cache folder.

Own checks
----------

``signoff`` does not trace scan chains or measure every target, so ``make own-checks`` adds these, each run on the final netlist or database and each seen to fail on a bad input (``make own-checks-negative``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - check
     - script
     - bad input that it fails on
   * - scan shift through all nine chains, in shift mode, with each chain's length and inversion, and the scan_en protocol (nine quiet cycles around a change) asserted
     - ``scripts/scan_shift.py``, ``tb/scan_tb.sv``
     - two SI connections of chain 0 swapped; a chain file with one flop left out; a bench that keeps three quiet cycles
   * - no control output unknown after reset, four-state Icarus simulation of the final netlist
     - ``scripts/xprop_check.sh``
     - the RTL with the reset fault of ``tests/faults/``
   * - SLVT share of the standard cells, at most 25%
     - ``scripts/vt_share.py``
     - a made-up netlist with half of its cells in SLVT
   * - utilization as the plan defines it, 42% base and 48% narrowed within 0.1 points, both counting the base outline's scan-stage cells; a miss that ``signoff/pending`` lists with its exact figure and target is reported as a listed miss
     - ``scripts/utilization.py``
     - the base outline against 48%, also with the base outline's listed row; a truncated database
   * - every state memory signal pin's net has M4 on the kit's own pin square, and no M4 inside the memory's outline beyond it (sign-off takes a black box's pins from the database)
     - ``scripts/state_pin_contact.py``
     - a layout with one state memory net's wire destroyed; the kit's LEF with every pin moved 48 nm along its edge
   * - pin placement of the narrowed outline against the base one
     - ``scripts/compare_pins.py``
     - a pin table with one south pin moved by a track and two north pins swapped

No constraint file sets a clock-path slew limit, so no own clock-slew check is needed. The sign-off command's ``clocks`` check holds clock pins to 60 ps at the typical corner. ``tests/cases/pin_access/run.sh`` is the small routed case of the state macro pin access (DR-25). It fails on every method tried, the pin vias included (on deck rule M4.W.5), and is not part of ``make signoff``.
