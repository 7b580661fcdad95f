Runs
====

One row per run that decided something. WNS and TNS are func at SS. Hold is
at SS with ideal clocks for the placement rows and at FF after the clock
tree. Area is the placed cell area that the stage report gives. Records: ``placement.rst``, ``clock_tree.rst``.

=========== ========= ======= ============== ========= ========= ========= ======== ===== ==========
run         commit    stash   stage reached  WNS (ps)  TNS (ps)  hold (ps) overflow DRC   area (um2)
=========== ========= ======= ============== ========= ========= ========= ======== ===== ==========
placement 1 c771dd7   8       detailed place +1.4      0         -9.6      not run  --    8,367
placement 2 a516347   4       detailed place -3.6      -3.6      -9.4      not run  --    8,204
cts 1       a516347   4       global route   -117.5    -27,522   -115.4    0        --    9,763
grt 2       a516347   4       global route   -53.0     -3,284    -11.9     0        --    9,822
=========== ========= ======= ============== ========= ========= ========= ======== ===== ==========
