Runs
====

Each run that decided something has a record beside this file, named after
the run. Timing is at the slow corner in the functional mode with ideal
clocks, on global-route parasitics unless the stage reached says otherwise.
Overflow is the global router's total. Area is the placed standard-cell area
without macros and taps. DRC is the detailed router's own count.

========================== ===================================== ======== ======== ========= ======== ===== ==========
run                        stage reached                         WNS (ps) TNS (ps) hold (ps) overflow DRC   area (um2)
========================== ===================================== ======== ======== ========= ======== ===== ==========
engine-synth-vt            synthesis, SLVT 39.1%                 n/a      n/a      n/a       n/a      n/a   5,347
engine-synth-vt            synthesis, LVT and RVT only           n/a      n/a      n/a       n/a      n/a   5,337
engine-place-blockages     detailed placement failed (653 cells) n/a      n/a      n/a       n/a      n/a   n/a
engine-place-scan-enable   global route, flow constraints        -50.4    -12,829  9.9       0        n/a   5,780
engine-place-scan-enable   global route                          68.4     0        9.3       0        n/a   5,764
cluster-place-seeding      global placement diverged (3 runs)    n/a      n/a      n/a       n/a      n/a   n/a
engine-place               global route, clock pin at the corner 49.9     0        10.0      0        n/a   5,827
engine-place               global route, all sources read        113.8    0        9.3       0        n/a   5,826
engine-place               global route                          82.2     0        9.2       0        n/a   5,829
cluster-place              global route, earlier pin placement   -149.4   -588,845 -3.8      0        n/a   5,672
cluster-place              global route, all sources read        -58.5    -185,547 -0.5      0        n/a   5,670
cluster-place              global route                          2.0      0        -0.5      0        n/a   5,677
signoff-early              early sign-off on both placed levels  n/a      n/a      n/a       n/a      n/a   n/a
cluster-place              global route, FIFO reset staged       40.7     0        -3.5      0        n/a   5,665
engine-route               extracted, SS setup and FF hold       34.0     0        6.0       0        0     6,538
cluster-cts                clock tree, placement parasitics      -68.9    -78.9    2.7       0        n/a   n/a
cluster-cts                global route, spine in the margins    -482.2   -123,646 -410.0    0        n/a   n/a
cluster-cts                global route, margins blocked         -652.1   -4,234   -72.3     0        n/a   n/a
cluster-cts                clock tree, reset gate centred, wire  15.3     0        -28.1     0        n/a   n/a
engine-route               ECO stage, extracted, SS setup        34.0     0        6.0       0        0     6,538
cluster-cts                global route, M6 reserve 0.25         n/a      n/a      n/a       >0       n/a   n/a
cluster-cts                global route, fitted wire, M6 free    -99.0    -124.2   -130.3    0        n/a   n/a
cluster-cts                global route, M7 estimate, M6 free    21.7     0        23.9      0        n/a   n/a
placement-checks           checks on broken copies, 5 of 5       n/a      n/a      n/a       n/a      n/a   n/a
cluster-route              global route, a tie cell a load       13.5     0        20.8      0        n/a   5,678
cluster-route              detailed route, stopped in iter 18    n/a      n/a      n/a       0        261   n/a
engine-port-skew           global route, gate feeds off macros   19.7     0        14.5      0        n/a   n/a
cluster-route              engine global route, pins 4 apart     -71.5    -1,248   -73.8     0        n/a   n/a
full-pass                  engine global route, SPEF repair      5.8      0        10.2      0        n/a   n/a
full-pass                  cluster global route, early views     4.3      0        -1.3      0        n/a   n/a
full-pass                  cluster route, pin clearance cut      n/a      n/a      n/a       0        n/a   n/a
full-pass                  cluster detailed route, 3 iterations  n/a      n/a      n/a       0        6,994 n/a
full-pass                  cluster global route, ends spread     47.3     0        7.0       0        n/a   n/a
full-pass                  cluster detailed route, ends spread   n/a      n/a      n/a       0        1,510 n/a
full-pass                  engine detailed route, 13 iterations  n/a      n/a      n/a       0        3     n/a
full-pass                  engine ECO, extracted, SS and FF hold 17.5     0        7.3       0        3     6,503
full-pass                  engine whole sign-off, SIGNOFF OPEN   17.5     0        7.3       0        3     6,503
full-pass                  engine routing ECO, stopped in iter 2 n/a      n/a      n/a       0        539   n/a
full-pass                  cluster final, SS setup and FF hold   54.3     0        -2.6      0        1,365 n/a
full-pass                  cluster whole sign-off, SIGNOFF FAIL  54.3     0        -2.6      0        1,365 6,651
full-pass                  engine whole sign-off (sixth), OPEN   17.5     0        7.3       0        3     6,503
flat-timing-gates          flat timing, every clock gate open    53.5     0        2.0       n/a      n/a   n/a
ci-time                    CI in three lanes, all checks pass    n/a      n/a      n/a       n/a      n/a   n/a
cluster-grid               grid check, fixed-pitch straps        n/a      n/a      n/a       n/a      n/a   n/a
cluster-grid               global route, straps from engines     3.4      0        -67.7     0        n/a   n/a
cluster-grid               clock tree, two sites of padding      16.2     0        6.2       n/a      n/a   n/a
cluster-grid               global route, clock trees locked      8.5      0        7.8       0        n/a   n/a
cluster-grid               global route, two sites, locked       0.0      0        -9.1      0        n/a   n/a
cluster-timing             clock tree, west branch returned      -4.8     -4.8     -6.3      n/a      n/a   n/a
cluster-timing             global route, west branch returned    -51.7    -215.3   -40.9     0        n/a   n/a
cluster-timing             clock tree, folded spine              1.2      0        7.9       n/a      n/a   n/a
cluster-timing             global route, folded, crossing rule   -17.1    -259.6   -54.6     0        n/a   n/a
cluster-timing             global route, folded, no crossing     -45.2    -4,686.5 -3.3      0        n/a   n/a
cluster-timing             global route, spine held              -16.3    -223.4   -2.4      0        n/a   n/a
cluster-timing             global route, clock M6-M7, stopped    -43.5    -553.6   -19.6     0        n/a   n/a
cluster-timing             clock tree, return spine raised       -21.1    -84.9    6.8       n/a      n/a   n/a
cluster-timing             global route, return spine raised     -18.3    -510.0   1.0       0        n/a   n/a
cluster-timing             global route, grid and spine merged   4.9      0        -38.1     0        n/a   n/a
cluster-timing             global route, pins reconnected, stop  -130.5   -15,727  -22.9     0        n/a   n/a
cluster-timing             global route, spine rows routed again -20.0    -289.7   7.7       0        n/a   n/a
eco-revb                   engine ECO route, whole block         n/a      n/a      n/a       n/a      689   n/a
eco-revb                   engine ECO route, 16 nets, crashed    n/a      n/a      n/a       n/a      17    n/a
eco-revb                   engine ECO route, held wires lost     n/a      n/a      n/a       n/a      4     n/a
engine-closure             synthesis, 4 runs, one netlist        n/a      n/a      n/a       n/a      n/a   n/a
engine-closure             placement, bank write-pass registers  161.9    0        8.6       n/a      n/a   5,967
engine-closure             clock tree, SS setup and FF hold      45.0     0        7.4       n/a      n/a   n/a
engine-closure             global route, repaired                40.0     0        10.2      0        n/a   n/a
cluster-closure            global route, lock and folded spine   -4.1     -4.1     -34.1     0        n/a   n/a
cluster-closure            global route, spine held, return up   4.9      0        -38.1     0        n/a   n/a
engine-closure             detailed route, 6 keep-out markers    n/a      n/a      n/a       0        6     n/a
engine-closure             ECO, extracted, SS setup and FF hold  47.1     0        5.3       0        6     n/a
engine-closure             engine whole sign-off (seventh), FAIL 47.1     0        5.3       0        0     6,545
cluster-closure            global route, spine rows put back     -20.0    -289.7   7.7       0        n/a   n/a
handoff-views              views of engine A, cluster's first    n/a      n/a      n/a       n/a      n/a   n/a
engine-closure             slew ECO route, DRT-1231 in iter 2    n/a      n/a      n/a       n/a      484   n/a
eco-revb                   engine scratch route, SS and FF hold  22.1     0        7.3       n/a      0     6,504
eco-revb                   cluster scratch route, SS, FF hold    -2.8     -2.8     -2.6      n/a      0     6,654
eco-revb                   engine sign-off routing check, FAIL   n/a      n/a      n/a       n/a      17    n/a
cluster-timing             global route, two small hold cells    -1.2     -1.2     7.6       0        n/a   n/a
engine-closure             slew ECO, scratch route, sign-off 8th 49.7     0        5.4       0        0     6,548
engine-closure             same, checked rounds, sign-off 9th    49.5     0        5.4       0        0     6,548
cluster-closure            detailed route, iterations 0 to 2     n/a      n/a      n/a       n/a      1,297 n/a
eco-revb                   engine B on the final engine, timing  -63.3    -708.8   5.6       n/a      0     n/a
engine-closure             slew ECO, three checked route rounds  50.0     0        5.7       0        n/a   n/a
engine-closure             clean-up route, 6 macro-pin markers   50.4     0        5.2       0        6     6,548
engine-closure             engine whole sign-off (11th), PASS    50.4     0        5.2       0        6     6,548
cluster-closure            continued route, sweep for markers    n/a      n/a      n/a       n/a      1,225 n/a
eco-revb                   engine B, repeater edit, timing       11.8     0        5.1       n/a      n/a   n/a
eco-revb                   engine B whole sign-off (2nd), PASS   11.8     0        5.1       0        n/a   6,548
cluster-closure            route piece 2 (iterations 3 and 4)    n/a      n/a      n/a       n/a      52    n/a
cluster-closure            cluster whole sign-off (2nd), FAIL    8.9      0        5.0       n/a      298   6,637
eco-revb                   cluster B whole sign-off (1st), FAIL  8.5      0        5.0       n/a      n/a   6,640
cluster-closure            hold ECO routed alone, 3 rounds       8.6      0        4.9       n/a      0     n/a
cluster-closure            cluster whole sign-off (3rd), FAIL    8.6      0        4.9       n/a      10    6,637
eco-revb                   cluster B, repeaters, route 3 rounds  8.5      0        0.6       n/a      0     n/a
eco-revb                   cluster B sign-off checks, no DRC     8.5      0        0.6       n/a      13    n/a
cluster-closure            global route, channel grid, keep-out  0.9      0        9.4       0        n/a   n/a
cluster-closure            global route, crossing lanes          2.9      0        6.1       0        n/a   n/a
cluster-closure            detailed route piece 1, lanes         n/a      n/a      n/a       0        1,272 n/a
cluster-closure            route piece 2, sweep for markers      n/a      n/a      n/a       n/a      1,244 n/a
cluster-closure            route piece 2 (iterations 3 and 4)    n/a      n/a      n/a       n/a      8     n/a
cluster-closure            ECO stage, extracted, SS setup        5.1      0        n/a       n/a      8     n/a
cluster-closure            hold ECO, 1 cell, 13 nets routed      6.7      0        5.1       n/a      0     n/a
cluster-closure            clean-up route, sweep for markers     n/a      n/a      n/a       n/a      209   n/a
reset-domains              global route, pins on their own clock -7.3     -24.1    8.3       0        n/a   n/a
reset-domains              engine whole sign-off (12th), PASS    50.4     0        5.2       0        n/a   6,548
reset-domains              detailed route piece 1                n/a      n/a      n/a       n/a      1,136 n/a
reset-domains              route piece 2, DRT-1231 in iter 4     n/a      n/a      n/a       n/a      71    n/a
reset-domains              engine B whole sign-off (3rd), PASS   11.8     0        5.1       n/a      n/a   6,548
reset-domains              route piece 2, iteration 3 alone      n/a      n/a      n/a       n/a      71    n/a
reset-domains              ECO and hold ECO, extracted           4.7      0        4.9       n/a      n/a   n/a
reset-domains              cluster whole sign-off (4th), FAIL    4.7      0        4.9       n/a      7     6,627
reset-domains              flat timing, hold at FF               4.7      0        -9.8      n/a      n/a   n/a
reset-bypass               hold ECO and 5_mark, extracted        5.0      0        4.9       n/a      n/a   n/a
reset-bypass               cluster whole sign-off (5th), FAIL    5.0      0        4.9       n/a      1     6,628
reset-bypass               flat timing, both modes               5.0      0        4.1       n/a      n/a   n/a
reset-bypass               5_mark2, cluster whole (6th), PASS    5.0      0        4.9       n/a      0     6,628
reset-bypass               rev. B 7_route, whole (1st), FAIL     4.7      0        4.9       n/a      7     n/a
reset-bypass               rev. B 7_mark2, whole (2nd), PASS     4.7      0        4.9       n/a      0     6,635
========================== ===================================== ======== ======== ========= ======== ===== ==========
