# Nakara-WFU temporal-window fusion unit

The WFU decodes one stabilizer basis of eight distance-15 surface-code patches. Detection rounds
arrive on a valid/ready ingest port, are cut into overlapping source, sink and closing windows,
matched by four greedy match engines over 16 SRAM banks, and leave as correction records on a
valid/ready stream in commit order. Control and status sit on an AHB-Lite slave in the fabric
clock domain. The block is one flat level, `wfu`, in ASAP7, clocked at 1.111 ns (900 MHz) on
`core_clk` and 2.0 ns on `fab_clk`. It is delivered in two revisions, the base and an ECO
revision that moves the correction stream to the east half of the south edge at tighter port
budgets, in a 1 GHz speed grade, `wfu_1g`: the base re-closed at a 1.000 ns core clock from
the same RTL, outline, macros, grid and pin map, and in a compact derivative, `wfu_compact`: the
same RTL, constraints and targets in a die of 38,016 um² (82% of the base's) at 65% starting
utilization.

![ECO revision floorplan](doc/floorplan_eco.png)

The picture shows the ECO revision of run r34 (`make floorplan-picture` on its routed DEF): the
16 SRAM banks with their names, the placed logic cells without routing, the port groups on their
edges, and the correction pins below the ECO corridor on the south edge, where the base has them
on the east edge ([doc/floorplan.png](doc/floorplan.png)). The speed grade has the base's pins,
macros and grid ([doc/floorplan_1g.png](doc/floorplan_1g.png)). The compact derivative has its own
outline, macro places and pin map ([doc/floorplan_compact.png](doc/floorplan_compact.png)): the
bank row flush with the north edge, the boundary and matching banks on the south edge, and the
ingest and correction pins in bit order. The routed base is in [doc/layout.png](doc/layout.png).
All five pictures are of the layouts of run r34.

## Targets and results

The figures are those of run r34, `make signoff` from a clean checkout of commit 11efcc8 with an
empty build folder: the four builds, their views, the whole sign-off of the four levels with
`--record`, the project's checks (marked with their `make` target) and the release bars. All
sign-off figures are recorded in `runs/signoff.csv`; excerpts are in `runs/`.

| Target | Specification or plan | Base (`wfu`) | ECO (`wfu_eco`) | 1 GHz (`wfu_1g`) | Compact (`wfu_compact`) |
|---|---|---|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +90.2 ps | +23.3 ps | +60.0 ps at 1.000 ns | +31.3 ps |
| Hold slack, fast corner | ≥ 0 | +9.2 ps | +9.2 ps | +10.0 ps | +10.5 ps |
| Ingest input budget | 500 ps (45%) base, 610 ps (55%) ECO | 611 ps (55%) in the constraints | 611 ps (55%) | 550 ps (55%) in the constraints; specification 450 ps (45%) | 611 ps (55%) in the constraints |
| Correction output budget | 445 ps (40%) base, 555 ps (50%) ECO | 444 ps (40%) | 555 ps (50%) | 400 ps (40%) | 444 ps (40%) |
| `cor_ready` input budget | 500 ps (45%) | 500 ps | 500 ps | 450 ps (45%) | 500 ps |
| AHB-Lite, `irq` budgets | 1,000 ps (50% of 2.0 ns) | 1,000 ps | 1,000 ps | 1,000 ps | 1,000 ps |
| Worst output path at its budget | ≥ 0 | +164.5 ps (`cor_valid`) | +23.3 ps (`cor_valid`) | +141.5 ps (`ing_ready`) | +167.5 ps (`cor_valid`) |
| Core clock insertion, registers | ≤ 350 ps (plan 300) | 233 ps mean | 233 ps mean | 240 ps mean | 232 ps mean |
| Core clock skew, registers | ≤ 80 ps (plan 50) | 20.1 ps | 20.1 ps | 26.2 ps | 28.8 ps |
| Insertion and skew with SRAM clock pins, slow (`make clock-check`) | plan 300 ps, 50 ps | 259.0 ps latest, 23.2 ps | 259.0 ps latest, 23.2 ps | 265.6 ps latest, 26.7 ps | 262.2 ps latest, 28.4 ps |
| Port register skew, from the mean arrival | ≤ 55.6 ps (5% of the period) | 11.9 ps | 11.9 ps | 14.6 ps (limit 50 ps, 5% of 1.000 ns) | 19.3 ps |
| Clock slew, typical corner | ≤ 60 ps | 30.9 ps | 30.9 ps | 26.8 ps | 26.4 ps |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000, the limits' setting; ×1.5 allowed | 54,407 | 54,407 | 56,967 | 54,407 (the base's netlist) |
| Cells after routing (taps, decaps, fillers aside) | | 62,809 (9,220 um²) | 62,864 (9,226 um²) | 66,011 (9,552 um²) | 62,781 (9,246 um²) |
| Starting utilization, cells after the scan swap and macros over the core (`make floorplan-check`) | 53% | 54.0% | 54.0% | 54.5% | 66.0% (65% for the derivative) |
| Core aspect ratio | 1.6:1 | 266.70 x 166.70 um, 1.60:1 | unchanged | unchanged | 210.60 x 172.53 um, 1.22:1 (1.2 to 1.6:1 for the derivative) |
| Die area | ≤ 46,350 um² (frozen outline) | 46,350 um² | 46,350 um² | 46,350 um² | 38,016 um² (≤ 38,150 um² for the derivative) |
| Utilization, routed (`make utilization-check`) | ≤ 60% | 55.5% | 55.5% | 56.3% | 68.0% (≤ 72% for the derivative) |
| SLVT share (`make vt-check`) | ≤ 25% | 2.4% | 2.4% | 2.2% | 1.9% |
| Signal layers; power layers | M1 to M7; M8 and M9 power only | M2 to M7 routed (M1 in cells); M8, M9 grid only | same | same | same |
| ECO cells added plus resized | ≤ 2,000 | | 55 + 0 | |  |
| ECO cells moved | ≤ 1% of the placed cells (held to 600, 1% of run r06's 60,082; 1% of run r34's 62,809 is 628) | | 0 | |  |
| ECO clock tree (cells, places, sinks, wires) | untouched | | 0 changes | |  |
| ECO nets routed again | | | 121 | |  |
| Longest window over all twelve bench runs (`bench_max_cycles`) | ≤ 1,200 | 562 | 562 | 562 | 562 |
| Longest window of the workload, the rated load with stream turnovers (`bench_window_cycles`) | ≤ 1,200 | 562 | 562 | 562 | 562 |
| Core cycles with `ing_ready` low in the workload (`bench_stall_cycles`) | 0 | 0 | 0 | 0 | 0 |
| Power on the workload, typical corner | | 74.3 mW | 74.3 mW | 79.7 mW | 74.4 mW |
| IR drop, VDD and VSS | ≤ 3% | 1.02%, 0.92% | 1.02%, 0.92% | 1.10%, 0.99% | 0.83%, 0.81% |
| DRC, LVS, routing, grid, electrical | clean | pass | pass | pass | pass |
| Gate simulation, equivalence, RTL check, crossings | pass | pass | pass | pass | pass |
| Equivalence with the RTL (`make equivalence`, `make eco-equivalence`) | pass | pass (placed netlist) | pass (routed ECO netlist) | pass (routed netlist, `make wfu_1g-checks`) | pass (routed netlist, `make wfu_compact-checks`) |
| Coverage (lines, branches) | ≥ 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 100%, 90% | 100%, 90% | 100%, 90% | 100%, 90% |
| Assertions over every bench run (`make bench-assertions`, in CI) | pass | pass, 7 rules | same RTL | same RTL | same RTL |
| Matcher rule by k-induction (`make proof`, in CI) | proven | proven | same RTL | same RTL | same RTL |
| Timing views against the routed block, every port group and spliced check (`make views-correlation`, r34) | groups within 5 ps tighter, spliced checks within 19 ps tighter, any row within 0.3 ps looser | pass: groups 0.56 ps tighter to 0.13 ps looser, spliced 11.39 ps tighter | pass: 0.79 to 0.13, spliced 11.39 | pass: 0.56 to 0.17, spliced 14.32 | pass: 0.24 to 0.22, spliced 11.53 |
| Committed views rebuilt (`rebuilt`, r34) | equal | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| Clock inverters on data nets (`make clock-cells-check`) | none | 0 | 0 | 0 | 0 |
| Scan shift through all 17 chains, routed netlist | pass | pass | pass | pass | pass |

The two survivors of the mutant runs, the same on every level, are listed in the verification
document, section Mutants.

## What is closed and what is open

Release 1.6 is signed off on all four levels by run r34, `make signoff` from a clean checkout of
commit 11efcc8, which exited 0. It gave SIGNOFF PASS in the whole runs (`wfu` and `wfu_compact`
with 30 checks, `wfu_eco` and `wfu_1g` with 31) and under `--release` on all four, and every
project check passed. `signoff/pending` is empty. Antenna and levels do not apply on any level,
nor frozen on `wfu` and `wfu_compact`; `record` does not apply to the whole runs, which wrote the
figures, and passed against them in the release runs.

The release sizes the scheduler's stream queue to the five entries per patch that can be
written (commit 330abb3); the sixth, which no input reached, is gone with its 64 registers. The
ports behave as in release 1.5, and the bench's figures are unchanged. The four layouts were
built again in the run. The speed grade's crossbar band starts one bank further west, the compact
derivative's north pins keep their strap clearance at the pin's edge, and the routed-database
ECO stage keeps to the flow's don't-use list; run r33 records why.

No ECO script or patch was retired: the routed-database ECO stage (`flow/eco.tcl`) buffered
`ing_valid` in the compact derivative and kept the other layouts as they were, and the ECO
revision's script (`flow/eco_revision.tcl`) made the ECO revision again on the new base. The CI
command passed on a clean clone of commit 11efcc8 in 31 min 17 s, beside the sign-off run.

Open:

- Two mutants survive, of earlier draws (an idle boundary SRAM's enable stuck at 1, a row
  crossbar order bit stuck at 0), covered by assertions only. The sign-off sets aside a scheduler
  mutant in the logic of `newest_rounds_q`, which is equivalent by argument and not proven.
- The ECO revision's worst path, from the core reset synchronizer to `cor_valid`, has +23.3 ps at
  the sign-off; the ECO script's own report, with both corners in one session, reads it 4.6 ps
  short.
- That no beat is held under the rated load for any stream lengths rests on the plan's
  derivation from the engine's bounds; the bench samples 90-round streams with runs of 1- to
  3-round streams behind them, on one seed. A held beat that is dropped because its patch is
  disabled while it waits has no bench case.
- Between the model's index points, at a 30 ps input transition, the views read up to 0.35 ps
  looser than the block (the scan ports, six rows over 0.3 ps; a probe on the layouts of run
  r34, in the working folder); the correlation check runs at zero transition, where every row
  is within 0.3 ps.

[doc/release.rst](doc/release.rst) lists these and the other weaknesses of releases 1.6 to 1.0.

RTL freeze stands: the RTL is as of commit 330abb3. The base's outline is fixed in
`flow/config.mk` as die (0, 0) to (271.02, 171.02) and core (2.16, 2.16) to (268.86, 168.86), in
um; the derivative's in `flow/wfu_compact.mk` as die (0, 0) to (214.94, 176.87) and core
(2.16, 2.16) to (212.78, 174.71). Neither the ECO, the speed grade nor the derivative changed
the RTL.

## Use

The project needs the sign-off command `signoff`, OpenROAD with the stock flow in `$FLOW_HOME`,
Verilator and Python 3 with the klayout module, and the tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

    make ci              # the test command: function sign-off, layout through placement, checks,
                         # equivalence, early sign-off, scan shift, reset and assertion simulations,
                         # the matcher proof, the speed grade's design, bench, early and
                         # floorplan checks, and the derivative's lock, early and floorplan
                         # checks with the self-test of its floorplan rules
    make final           # base revision to GDS (build/wfu/final)
    make eco-revision    # ECO revision on the routed base (build/wfu_eco/final)
    make wfu_1g          # 1 GHz speed grade to GDS (build/wfu_1g/final); wfu_1g-TARGET makes
                         # any base target for the speed grade
    make wfu_compact     # compact derivative to GDS (build/wfu_compact/final); wfu_compact-TARGET
                         # makes any base target for the derivative
    make views           # hand-off views of all four: GDS, LEF, netlist, SPEF, SDC by mode,
                         # Liberty of both modes at three corners, copied into views/
    make signoff         # all four builds, the whole sign-off of the four levels, the project's
                         # checks, then make release, the release bars of the four levels;
                         # SIGNOFF_RECORD=--record lets the whole runs write runs/signoff.csv
    make project-checks  # routed checks and their self-tests, ECO pin and layer checks,
                         # equivalence, the speed grade's and the derivative's checks
                         # (make wfu_1g-checks, make wfu_compact-checks), and the views'
                         # correlation with the routed blocks and its self-test
    make proof           # k-induction proof of the matcher's rules (in CI)

`.ci/run` installs what it needs and runs `make ci`.

## Documents

The plan (with the ECO revision, the speed grade and the compact derivative), the interface specification, the engine and datapath
descriptions, the register map, integration notes, verification, the project's own checks, the
design review and the release notes are in `doc/`. Runs are recorded in `runs/`.
