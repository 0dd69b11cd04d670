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

The picture shows the ECO revision of run r30 (`make floorplan-picture` on its routed DEF): the
16 SRAM banks with their names, the placed logic cells without routing, the port groups on their
edges, and the correction pins below the ECO corridor on the south edge, where the base has them
on the east edge ([doc/floorplan.png](doc/floorplan.png)). The speed grade has the base's pins,
macros and grid ([doc/floorplan_1g.png](doc/floorplan_1g.png)). The compact derivative has its own
outline, macro places and pin map ([doc/floorplan_compact.png](doc/floorplan_compact.png)): the
bank row flush with the north edge, the boundary and matching banks on the south edge, and the
ingest and correction pins in bit order. The routed base is in [doc/layout.png](doc/layout.png).
All five pictures are of the layouts of run r30.

## Targets and results

The figures are those of run r31, the whole sign-off of the four levels with `--record` on
commit c3c5b73, and run r32, the project's checks (marked with their `make` target) and the
release bars of the four levels on the same layouts. The layouts are those of run r30, built in
the working folder from the committed files. All sign-off figures are recorded in
`runs/signoff.csv`; excerpts are in `runs/`.

| Target | Specification or plan | Base (`wfu`) | ECO (`wfu_eco`) | 1 GHz (`wfu_1g`) | Compact (`wfu_compact`) |
|---|---|---|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +49.6 ps | +49.6 ps | +39.6 ps at 1.000 ns | +86.5 ps |
| Hold slack, fast corner | ≥ 0 | +9.6 ps | +9.6 ps | +8.9 ps | +8.0 ps |
| Ingest input budget | 500 ps (45%) base, 610 ps (55%) ECO | 611 ps (55%) in the constraints | 611 ps (55%) | 550 ps (55%) in the constraints; specification 450 ps (45%) | 611 ps (55%) in the constraints |
| Correction output budget | 445 ps (40%) base, 555 ps (50%) ECO | 444 ps (40%) | 555 ps (50%) | 400 ps (40%) | 444 ps (40%) |
| `cor_ready` input budget | 500 ps (45%) | 500 ps | 500 ps | 450 ps (45%) | 500 ps |
| AHB-Lite, `irq` budgets | 1,000 ps (50% of 2.0 ns) | 1,000 ps | 1,000 ps | 1,000 ps | 1,000 ps |
| Worst output path at its budget | ≥ 0 | +229.8 ps (`ing_ready`) | +140.9 ps (`cor_valid`) | +205.0 ps (`scan_out[6]`) | +201.3 ps (`cor_valid`) |
| Core clock insertion, registers | ≤ 350 ps (plan 300) | 237 ps mean | 237 ps mean | 252 ps mean | 232 ps mean |
| Core clock skew, registers | ≤ 80 ps (plan 50) | 23.9 ps | 23.9 ps | 31.1 ps | 20.5 ps |
| Insertion and skew with SRAM clock pins, slow (`make clock-check`) | plan 300 ps, 50 ps | 267.5 ps latest, 26.6 ps | 267.5 ps latest, 26.6 ps | 282.9 ps latest, 30.7 ps | 252.8 ps latest, 17.5 ps |
| Port register skew, from the mean arrival | ≤ 55.6 ps (5% of the period) | 15.5 ps | 15.5 ps | 19.2 ps (limit 50 ps, 5% of 1.000 ns) | 11.6 ps |
| Clock slew, typical corner | ≤ 60 ps | 26.6 ps | 26.6 ps | 36.7 ps | 26.3 ps |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000, the limits' setting; ×1.5 allowed | 54,281 | 54,281 | 54,696 | 54,281 (the base's netlist) |
| Cells after routing (taps, decaps, fillers aside) | | 63,177 (9,297 um²) | 63,231 (9,303 um²) | 65,435 (9,455 um²) | 62,343 (9,262 um²) |
| Starting utilization, cells after the scan swap and macros over the core (`make floorplan-check`) | 53% | 54.0% | 54.0% | 54.2% | 66.1% (65% for the derivative) |
| Core aspect ratio | 1.6:1 | 266.70 x 166.70 um, 1.60:1 | unchanged | unchanged | 210.60 x 172.53 um, 1.22:1 (1.2 to 1.6:1 for the derivative) |
| Die area | ≤ 46,350 um² (frozen outline) | 46,350 um² | 46,350 um² | 46,350 um² | 38,016 um² (≤ 38,150 um² for the derivative) |
| Utilization, routed (`make utilization-check`) | ≤ 60% | 55.7% | 55.7% | 56.1% | 68.0% (≤ 72% for the derivative) |
| SLVT share (`make vt-check`) | ≤ 25% | 3.3% | 3.2% | 6.3% | 4.2% |
| Signal layers; power layers | M1 to M7; M8 and M9 power only | M2 to M7 routed (M1 in cells); M8, M9 grid only | same | same | same |
| ECO cells added plus resized | ≤ 2,000 | | 54 + 0 | |  |
| ECO cells moved | ≤ 1% of the placed cells (held to 600, 1% of run r06's 60,082; 1% of run r30's 63,177 is 631) | | 0 | |  |
| ECO clock tree (cells, places, sinks, wires) | untouched | | 0 changes | |  |
| ECO nets routed again | | | 120 | |  |
| Longest window over all twelve bench runs (`bench_max_cycles`) | ≤ 1,200 | 562 | 562 | 562 | 562 |
| Longest window of the workload, the rated load with stream turnovers (`bench_window_cycles`) | ≤ 1,200 | 562 | 562 | 562 | 562 |
| Core cycles with `ing_ready` low in the workload (`bench_stall_cycles`) | 0 | 0 | 0 | 0 | 0 |
| Power on the workload, typical corner | | 74.5 mW | 74.5 mW | 79.7 mW | 74.3 mW |
| IR drop, VDD and VSS | ≤ 3% | 1.02%, 0.92% | 1.02%, 0.92% | 1.10%, 0.99% | 0.83%, 0.82% |
| DRC, LVS, routing, grid, electrical | clean | pass | pass | pass | pass |
| Gate simulation, equivalence, RTL check, crossings | pass | pass | pass | pass | pass |
| Equivalence with the RTL (`make equivalence`, `make eco-equivalence`) | pass | pass (placed netlist) | pass (routed ECO netlist) | pass (routed netlist, `make wfu_1g-checks`) | pass (routed netlist, `make wfu_compact-checks`) |
| Coverage (lines, branches) | ≥ 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 100%, 80% | 100%, 85% | 100%, 85% | 100%, 85% |
| Assertions over every bench run (`make bench-assertions`, in CI) | pass | pass, 7 rules | same RTL | same RTL | same RTL |
| Matcher rule by k-induction (`make proof`, in CI) | proven | proven | same RTL | same RTL | same RTL |
| Timing views against the routed block, every port group and spliced check (`make views-correlation`, r32) | groups within 5 ps tighter, spliced checks within 19 ps tighter, any row within 0.3 ps looser | pass: groups 0.84 ps tighter to 0.16 ps looser, spliced 12.64 ps tighter | pass: 0.84 to 0.11, spliced 12.64 | pass: 0.46 to 0.28, spliced 11.76 | pass: 0.79 to 0.13, spliced 11.56 |
| Committed views rebuilt (`rebuilt`, r31) | equal | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| Clock inverters on data nets (`make clock-cells-check`) | none | 0 | 0 | 0 | 0 |
| Scan shift through all 17 chains, routed netlist | pass | pass | pass | pass | pass |

The four survivors of the base's mutant run are listed in the verification document, section
Mutants. The ECO revision's and the speed grade's runs set one of them aside (the scheduler's
`newest_rounds_q` condition) and keep the other three, so their control figure reads 17 of 20.

## What is closed and what is open

Release 1.5 is signed off on all four levels. It repairs the ingest's flow control: a first beat
of a stream was held until its patch's previous stream had its closing window built, and under
the rated load, with all eight streams ending in one microsecond, `ing_ready` fell for up to
about 550 cycles at each turnover. The scheduler now queues up to six later streams per patch
(commit 7b27e25), and the bench's workload, the rated load with stream turnovers at both
spacings of the eight rounds, fails on the old RTL and passes with no cycle of `ing_ready` low.

The four layouts were built again from that RTL (run r30). Whole sign-off runs r31 with
`--record` on commit c3c5b73 gave SIGNOFF PASS on every level: `wfu` and `wfu_compact` with 30
checks, `wfu_eco` and `wfu_1g` with 31 (record, antenna and levels do not apply, nor frozen on
`wfu` and `wfu_compact`). Run r32 gave SIGNOFF PASS under `--release` on all four and ran the project's
checks: every one passed, the views' correlation after its spliced-check allowance followed the
bound that the new clock slews give (19 ps; groups within 0.84 ps tighter and 0.28 ps looser).
`record` passed against run r31 on every level, and `signoff/pending` is empty.

No ECO script or patch was retired: the routed-database ECO stage (`flow/eco.tcl`) and the ECO
revision's script (`flow/eco_revision.tcl`) ran again on the new layouts. The ECO stage now also
buffers a signal port that the repair left bare, which it did once, on `ing_valid` in the speed
grade. The CI command passed on a clean clone of commit c898a5a in 21 min 26 s (run r32).

Open:

- Four mutants survive on the base: two in the scheduler's stream queues, equivalent by argument
  and not proven, and two of earlier draws (an idle boundary SRAM's enable stuck at 1, a row
  crossbar order bit stuck at 0), covered by assertions only.
- Queue entry 5 of every patch is never written, so 64 registers are dead; they are kept.
- That no beat is held under the rated load for any stream lengths rests on the plan's
  derivation from the engine's bounds; the bench samples 90-round streams with runs of 1- to
  3-round streams behind them, on one seed. A held beat that is dropped because its patch is
  disabled while it waits has no bench case.
- The layouts and sign-off runs of this release were made in the working folder, not by a
  clean-checkout `make signoff`.
- Between the model's index points, at a 30 ps input transition, the views read up to 0.54 ps
  looser than the block (the ECO revision's correction outputs, typical corner, run r32); the
  correlation check runs at zero transition, where every row is within 0.3 ps.

[doc/release.rst](doc/release.rst) lists these and the other weaknesses of releases 1.5 to 1.0.

RTL freeze stands: the RTL is as of commit 7b27e25. The base's outline is fixed in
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
                         # checks, then make release, the release bars of the four levels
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
