# DOGWOOD-BFD

DOGWOOD-BFD is the hard-decision LDPC decoder cluster of a Gen5 SSD
controller. Eight identical engines each decode a 20,480-bit quasi-cyclic
codeword (rate 7/8, 64-bit circulants, column weight four) by probabilistic
bit flipping, one block column per cycle at 1.0 GHz. The cluster takes
codewords and configuration on a 256-bit stream, returns the whole corrected
codeword on a 256-bit stream on the 800 MHz buffer-fabric clock, and sends a
status word per codeword. The target is ASAP7.

![routed engine](doc/images/bfd_engine_route.png)

![routed cluster](doc/images/bfd_cluster_route.png)

The engine's picture is of its signed-off layout (eleventh whole run); the
cluster's is of its signed-off revision A layout (sixth whole run).

The engine is **signed off** in both revisions (SIGNOFF PASS: revision A in
its eleventh whole run and again in its twelfth, built from an empty folder
on a new machine with the same figures, revision B in its second and again in its third, on
that build). The cluster is **signed off** in both revisions (SIGNOFF PASS: revision A,
29 checks pass, in its sixth whole run; revision B, 30 checks pass, in its
second whole run on revision A's sixth-run layout). `signoff/pending` is
empty: no sign-off check is open.

* Engine, revision A: a write-pass register in each syndrome bank,
  synthesis that repeats, a wire keep-out along the macros' edges, long
  channel nets split in repair, abstracts blocked over the whole outline,
  and a slew ECO after routing that moves one channel register to its clock
  leaf and buffers 25 long channel wires. The changed nets are routed alone
  in a scratch session with every other net held, and spliced back; a
  clean-up route then continues the router's repair on the spliced layout,
  which clears the corner-spacing markers that the scratch router cannot
  see against held wires. Its eleventh whole run is SIGNOFF PASS: setup
  +50.4 ps at SS, hold +5.2 ps at FF, extracted, 54.43 mW (estimate:
  typical-only SRAM views) (`runs/engine-closure.rst`).
* Cluster, revision A: a grid with two strap pairs in each channel, kept
  clear of the engines' pin edges; a 6 um strip clear of cells in front of
  each engine's pin edge; a lane of its own for each chain of crossing
  repeaters over the engines (`flow/crossing_lanes.tcl`); padding in the
  collector's span; gated scan outputs with port buffers; a hold ECO that
  handles output ports; a folded clock spine held through the repairs;
  abstracts blocked over the whole outline; and reset synchronizers that
  take each domain's pin into the other domain on that domain's clock. Its
  detailed route runs in two pieces that each write their database:
  iterations 0 to 2 (1,136 router markers), then iteration 3 (71). The
  router stopped with DRT-1231 a minute into iteration 4, so the route ends
  at iteration 3 and keeps its markers. The ECO stage makes 1,233 cells one
  flavour faster (setup +5.0 ps at SS, extracted). The hold ECO gives 269
  cells a slower flavour and adds 142 hold cells, with 20 ps more margin on
  paths out of the engines, where flat timing read hold 15.3 ps worse than
  the engines' views. It also applies the test-mode reset change as a pin
  move, and routes its nets, the nets of the route's markers and their clock
  leaf nets alone in a scratch session with every other net held (four
  rounds, 383 nets). Two last stages route the nets of the markers that
  the previous route's check still finds again together, clock leaf nets
  included: `5_mark` on the hold ECO's check (four rounds, 29 nets) and
  `5_mark2` on `5_mark`'s (one round, 2 nets), since a route releases only
  held signal nets to its later rounds. The final layout is made from
  `5_mark2`; the clean-up route (`make cluster-clean`) is left out by
  default, as `flow/backend.mk` explains. Its sixth whole sign-off run is
  SIGNOFF PASS (29 checks pass): setup +5.0 ps at SS, hold +4.9 ps at FF,
  slew, routing, LVS, DRC on the windows drawn, IR drop (1.29% on VDD),
  crossings, equivalence with the synthesis of `rtl/` as it stands, and the
  bench, coverage and mutants (`runs/reset-bypass.rst`). On that layout flat
  timing with the engines (`scripts/flat_timing.py`) passes in both modes
  at both corners (hold +4.1 ps at FF, +8.6 ps on paths out of the
  engines), and the scan shift (9 chains) and the target checks pass.
* Revision B (early stop in every engine, read-refresh status bit at the top)
  is specified, modelled and patched (`eco/`), and its benches pass on both
  levels. Its ECO stages edit and place the routed revision-A databases
  within 0.1% of their cells and route the touched nets alone. On the
  signed-off engine, revision B meets timing when extracted (setup +11.8 ps
  at SS, hold +5.1 ps at FF), with a repeater of the old buffer's size for
  the loads that the edit gives a spare AO22 (-63.3 ps without it, on the
  ninth run's engine). On an earlier cluster layout it
  missed by 2.8 ps on a long reset wire, which the edit now buffers; there
  the touched-net route also left three nets open at engine 7's pins, where
  one new gate stood, so the edit now keeps new cells inside the floorplan's
  fences. The engine's revision B is signed off (SIGNOFF PASS, 29 checks,
  0.0044% of its cells changed); its first run had failed only the three
  checks that read revision B's synthesis netlist, which the flow had not
  built (`runs/eco-revb.rst`); its third run, on the rebuilt engine, passes too
  (30 checks). The cluster's revision B is built on revision A's
  signed-off sixth-run layout: 33 cells added (18 of them repeaters), 15
  spares used, 73 nets touched, routed in three rounds (89 nets, 9,075 s on
  five threads), then two passes over the nets of the route's last markers
  (`7_mark`, which also routes a held clock leaf wire off a new flip-flop,
  and `7_mark2`), after which the route's own checks find no marker. Its
  second whole sign-off run on that layout is SIGNOFF PASS (30 checks
  pass): setup +4.7 ps at SS, hold +4.9 ps at FF, slew, routing, LVS, DRC
  on the windows drawn, IR drop (1.28% on VDD), equivalence, crossings, the
  frozen pins and outline, and the bench (16 of 16), coverage, gate
  simulation and mutants; 0.098% of its cells changed
  (`runs/reset-bypass.rst`). On that layout its own checks (grid, clock
  tree, new flip-flops' leaves and chains), the scan shift (9 chains), the
  four-state simulation at both levels, and flat timing with revision B's
  engines in both modes at both corners (hold +4.1 ps at FF) pass.

The cluster's last whole run of revision A is its sixth (SIGNOFF PASS, 29
checks pass, `runs/reset-bypass.rst`), and of revision B its second on that
layout (SIGNOFF PASS, 30 checks pass, `runs/reset-bypass.rst`), as is
revision A's fifth (SIGNOFF FAIL, 26 checks pass); its fourth is in `runs/reset-domains.rst`; its third is in `runs/cluster-closure.rst`; its first is in `runs/full-pass.rst`.

The RTL is frozen at commit 4d0e08a ("Reset the FIFOs' write sides from the
collector's staged reset"). Since then three changes have gone in, each with
its reason: the write-pass register in each bank (from the path report);
reset synchronizers that take each domain's pin into the other domain on
that domain's clock (a pin of one domain changed the other domain's
handshake outputs between that domain's clock edges); and a test-mode bypass
that takes both pins (in test mode a pin alone reset only its own domain,
and a FIFO's read side then gave out words from before the reset again).

The cluster's layout is placed and routed from the RTL before the last of
these, rebuilt from `rtl/` with `eco/cluster_layout_base.patch` reversed
(`build/bfd_cluster/1_synth.v`); the hold ECO applies the change as a pin
move in each synchronizer (`flow/eco_reset_bypass.tcl`), and sign-off holds
the layout to `build/bfd_cluster/1_synth_rtl.v`, the synthesis of `rtl/` as
it stands (`runs/reset-bypass.rst`). Once the cluster is laid out again from
synthesis, the patch comes out of `CLUSTER_BASE_PATCHES` in the Makefile and
the ECO's change list in `flow/settings/bfd_cluster/eco.tcl` is emptied.

## Targets and results

Unless a row names a later run, the figures come from the last whole runs.

| target | specification | measured | run |
|---|---|---|---|
| engine clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.0 ns | setup +50.4 ps at SS, hold +5.2 ps at FF, extracted | eleventh whole `signoff run`, `runs/engine-closure.rst` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 not applicable; twelfth run from an empty build: SIGNOFF PASS, 29 pass, 5 not applicable, same figures | eleventh and twelfth whole `signoff run`, `runs/engine-closure.rst`, `runs/reset-domains.rst` |
| engine revision B sign-off | SIGNOFF PASS, ECO within 1% of cells | SIGNOFF PASS, 29 checks pass; third run, on the twelfth run's engine: SIGNOFF PASS, 30 pass, same figures; setup +11.8 ps at SS, hold +5.1 ps at FF; 0.0044% of cells changed | second and third `signoff run signoff/bfd_engine_eco.toml`, `runs/eco-revb.rst`, `runs/reset-domains.rst` |
| cluster revision B sign-off | SIGNOFF PASS, ECO within 1% of cells | SIGNOFF PASS, 30 checks pass, 4 not applicable, on revision A's sixth-run layout: setup +4.7 ps at SS, hold +4.9 ps at FF, IR 1.28%; 0.098% of cells changed | second whole `signoff run signoff/bfd_cluster_eco.toml` on that layout, `runs/reset-bypass.rst` |
| engine DRC, LVS, IR drop | clean, 1.5% | DRC, LVS and IR pass; 54.43 mW (estimate: typical-only SRAM views) | eleventh whole `signoff run` |
| cluster clocks | 1.0 ns core, 1.25 ns fabric | extracted final layout: setup +5.0 ps at SS, hold +4.9 ps at FF; flat with the engines, every register clocked: setup +5.0 ps at SS, hold +4.1 ps at FF in both modes (+8.6 ps on paths out of the engines) | sixth whole `signoff run`, `scripts/flat_timing.py`, `runs/reset-bypass.rst` |
| cluster sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, 5 not applicable | sixth whole `signoff run`, `runs/reset-bypass.rst` |
| cluster DRC, LVS, IR drop | clean, 1.5% | DRC pass on the 487 of 2,431 windows drawn; LVS pass; IR 1.29% on VDD with each engine at its own run's 54.43 mW (estimate: typical-only SRAM views) | sixth whole `signoff run`, `runs/reset-bypass.rst` |
| throughput, 64 lanes | 13,000 MB/s at a mean of four iterations | 13,288 MB/s at 4.16 iterations | cluster bench `test=workload` |
| throughput, revision B | (early stop) | 14,610 MB/s at 4.16 iterations | revision B's cluster bench `test=workload` |
| engine size | 52,000 cells at most (twice the plan) | 41,207 synthesized (40,703 in the last whole run) | `runs/engine-closure.rst` |
| cluster size | 22,000 cells of its own (sign-off allows 1.5 times in synthesis) | 23,441 synthesized | cluster placement, `runs/cluster-place.rst` |
| engine utilization | 46% | 46.3% at the floorplan, 48.4% on the final layout (die 159.84 um square) | engine floorplan, `flow/check_targets.tcl` |
| outline at 46% engine utilization | joins the limits at RTL freeze | engine 159.84 x 159.84 um; cluster 1,427.00 x 164.16 um (core 1,422.68 x 159.84 um) | floorplans |
| channels between engines | 12 um at most | 11.99 um | cluster floorplan, `flow/check_targets.tcl` |
| SLVT share | 25% of cells at most | 1.4% engine, 3.7% cluster (final layouts) | `flow/check_targets.tcl` |
| routing layers | engine M1-M5, top to M7 | engine routed on M2-M5, cluster on M2-M7 | `flow/check_targets.tcl`, whole `signoff run` |
| scan | full scan, 8 chains an engine, 9 at the top | 8 chains of 764 or 765 flops an engine (6,114); 9 chains at the top (7,053 to 7,070 flops through the engines, and 332 on the fabric clock), each shifted on the final netlists | `flow/check_targets.tcl`, `scripts/scan_shift.py` |

Figures from the engine's SRAMs rest on typical-only Liberty views and are
estimates.

## Running

The checks that run on every landing are

    make check

which runs the model's self-test, the sign-off command's function checks
(design, bench, coverage and mutants) at both levels, the four-state Icarus
simulation of both levels in both revisions, the engine's flow through
global placement with its floorplan and scan targets, the test that sees
each placement check fail on a broken copy, and the early constraint checks
at both levels. They run in three lanes side by side, which
share `CHECK_THREADS` threads (8 unless you set it): the cluster's function
checks in the first, the engine's function checks and the short checks in the
second, and the engine's flow with its targets, early checks and the
placement checks' test in the third.

    make signoff

builds both levels from a clean checkout to their final layouts and views,
runs `signoff run` on the engine and then on the cluster, each into its own
folder under `build/signoff/`, and then the project's own checks. With
`make -j 2 signoff` the cluster's stages up to its detailed route run beside
the engine's, since they stand on the engine's early views. Revision B's
RTL and benches are made by `make revb` (patches in `eco/` applied to copies
under `build/revb/`), and its layouts by `make eco-revb`, which runs the ECO
stages on each level's routed revision-A database; `make eco-checks` runs
their own checks, and `signoff/bfd_engine_eco.toml` and
`signoff/bfd_cluster_eco.toml` sign them off. After revision A, `make
signoff` runs the revision B stages on the final revision-A layouts, their
sign-off runs into `build/signoff/bfd_engine_eco/` and
`build/signoff/bfd_cluster_eco/`, their own checks and flat timing. That
sequence has not been run from an empty folder, and its time is not known:
the cluster's detailed route alone took 14,021 s for its first three
iterations on a shared machine, so the six hours that a `make signoff` from
an empty folder should take are not met.

    make handoff

collects the hand-off views of both levels and both revisions (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode) into
`build/handoff/LEVEL/A/` and `build/handoff/LEVEL/B/`, each with a
`MANIFEST`. It reads the final layouts as files and stops, naming the target
that builds them, where one is missing; `doc/integration.rst` describes the
views. They were last collected from the layouts described above, 9 files
for each level and revision.

The project's own checks:

| script | checks |
|---|---|
| `scripts/four_state.py` | a four-state Icarus simulation of each level's RTL in each revision (`--revision B` reads revision B's patched copy), in which no control output may be unknown after reset; both levels pass in both revisions |
| `scripts/scan_shift.py` | shifts a pattern through every scan chain of each level's final netlist |
| `scripts/flat_timing.py` | times the cluster flat with its eight engines, each netlist with its own parasitics and every clock gate passing the clock, in each mode at each corner, and fails on negative slack or on a register clock pin without a clock |
| `flow/check_targets.tcl` | utilization, channel widths, pin edges, macro orientation, SLVT share, routing layers and scan chains on each final database |
| `scripts/handoff.py` | checks each hand-off view before it is collected (GDS header and top cell, LEF macro, Liberty library and corner, netlist module, SPEF design, SDC budgets from a register's clock pin and without calls to the sign-off command's SDC procedures) and writes the manifest |

The SDC does not limit the slew on clock paths, so no clock-slew script is
part of it; the sign-off command's own clock-slew check applies.

The project needs these tools on the path: `signoff` (the sign-off command,
version 1.6), `yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`
and `python3` with NumPy, and the ASAP7 platform in `$FLOW_HOME`.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, test plan |
| `rtl/` | the RTL, one module per file, and behavioural models of the three SRAM macros |
| `model/` | the reference model, code construction, encoder and vector generator |
| `tests/cases/` | generated test vectors |
| `tb/` | the engine and cluster testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | the Yosys and OpenROAD scripts, by stage, and their settings |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | the table of runs and a record of each run that decided something |
