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

The picture shows the ECO revision of commit 4e1d23a (`make floorplan-picture`): the 16 SRAM
banks with their names, the placed logic cells without routing, the port groups on their edges,
and the correction pins below the ECO corridor on the south edge, where the base has them on the
east edge ([doc/floorplan.png](doc/floorplan.png)). The speed grade has the base's pins, macros and
grid ([doc/floorplan_1g.png](doc/floorplan_1g.png), run r13). The compact derivative has its own
outline, macro places and pin map ([doc/floorplan_compact.png](doc/floorplan_compact.png), run
r24): the bank row flush with the north edge, the boundary and matching banks on the south edge,
and the ingest and correction pins in bit order.

## Targets and results

The base and ECO figures are from release run r09: `make signoff` from a clean checkout of
commit 4e1d23a with an empty build folder, which rebuilt both revisions, ran the whole sign-off
and the release bars of `wfu` and `wfu_eco` and the project's checks (marked with their `make`
target); they equal runs r07 (base) and r08 (ECO). The speed grade's figures are from run r13,
its whole sign-off with `--record` on commit 28a5aa8, and its checks (`make wfu_1g-checks`,
`make wfu_1g-floorplan-check`). The compact derivative's figures are from run r24, its whole
sign-off with `--record` on commit 96fa974, and run r25, its checks (`make wfu_compact-checks`)
and the views' correlation on commit 58caeea. All are recorded in `runs/signoff.csv`; excerpts are in `runs/`.
Release runs r16 (commit 7c08b23), r26 (commit 604ed63) and r29 (commit e1deafe) rebuilt the
same layouts, file for file, and passed the record check on each level, so these figures are
those of releases 1.2 to 1.4; the rows on assertions, the proof and the views name their own
runs.

| Target | Specification or plan | Base (`wfu`) | ECO (`wfu_eco`) | 1 GHz (`wfu_1g`) | Compact (`wfu_compact`) |
|---|---|---|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +58.5 ps | +58.5 ps | +27.1 ps at 1.000 ns | +83.8 ps |
| Hold slack, fast corner | ≥ 0 | +7.6 ps | +7.6 ps | +9.2 ps | +9.9 ps |
| Ingest input budget | 500 ps (45%) base, 610 ps (55%) ECO | 611 ps (55%) in the constraints | 611 ps (55%) | 550 ps (55%) in the constraints; specification 450 ps (45%) | 611 ps (55%) in the constraints |
| Correction output budget | 445 ps (40%) base, 555 ps (50%) ECO | 444 ps (40%) | 555 ps (50%) | 400 ps (40%) | 444 ps (40%) |
| `cor_ready` input budget | 500 ps (45%) | 500 ps | 500 ps | 450 ps (45%) | 500 ps |
| AHB-Lite, `irq` budgets | 1,000 ps (50% of 2.0 ns) | 1,000 ps | 1,000 ps | 1,000 ps | 1,000 ps |
| Worst output path at its budget | ≥ 0 | +223.9 ps (`ing_ready`) | +123.0 ps (`cor_valid`) | +191.5 ps (`scan_out[10]`) | +210.3 ps (`cor_valid`) |
| Core clock insertion, registers | ≤ 350 ps (plan 300) | 228 ps mean | 228 ps mean | 239 ps mean | 227 ps mean |
| Core clock skew, registers | ≤ 80 ps (plan 50) | 30.7 ps | 30.7 ps | 34.4 ps | 23.7 ps |
| Insertion and skew with SRAM clock pins, slow (`make clock-check`) | plan 300 ps, 50 ps | 256.4 ps latest, 29.3 ps | 256.4 ps latest, 29.3 ps | 270.6 ps latest, 33.1 ps | 250.4 ps latest, 24.1 ps |
| Port register skew, from the mean arrival | ≤ 55.6 ps (5% of the period) | 18.9 ps | 18.9 ps | 19.9 ps (limit 50 ps, 5% of 1.000 ns) | 12.3 ps |
| Clock slew, typical corner | ≤ 60 ps | 26.4 ps | 26.4 ps | 32.9 ps | 26.5 ps |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000; the limit's setting 100,000 is read as the plan, ×1.5 allowed | 51,849 | 51,849 | 52,736 | 51,849 (the base's netlist) |
| Cells after routing (taps, decaps, fillers aside) | | 60,082 (8,855 um²) | 60,134 (8,862 um²) | 60,845 (8,933 um²) | 59,385 (8,857 um²) |
| Starting utilization, cells after the scan swap and macros over the core (`make floorplan-check`) | 53% | 53.2% | 53.2% | 53.4% | 65.1% (65% for the derivative) |
| Core aspect ratio | 1.6:1 | 266.70 x 166.70 um, 1.60:1 | unchanged | unchanged | 210.60 x 172.53 um, 1.22:1 (1.2 to 1.6:1 for the derivative) |
| Die area | ≤ 46,350 um² (frozen outline) | 46,350 um² | 46,350 um² | 46,350 um² | 38,016 um² (≤ 38,150 um² for the derivative) |
| Utilization, routed (`make utilization-check`) | ≤ 60% | 54.7% | 54.7% | 54.9% | 66.9% (≤ 72% for the derivative) |
| SLVT share (`make vt-check`) | ≤ 25% | 2.5% | 2.5% | 3.8% | 5.2% |
| Signal layers; power layers | M1 to M7; M8 and M9 power only | M2 to M7 routed (M1 in cells); M8, M9 grid only | same | same | same |
| ECO cells added plus resized | ≤ 2,000 | | 52 + 0 | |  |
| ECO cells moved | ≤ 1% of 60,082 placed (600) | | 0 | |  |
| ECO clock tree (cells, places, sinks, wires) | untouched | | 0 changes | |  |
| ECO nets routed again | | | 118 | |  |
| Longest window (`bench_window_cycles`) | ≤ 1,200 | 285 | 285 | 285 | 285 |
| Ingest stall cycles | 0 | 0 | 0 | 0 | 0 |
| Power on the workload, typical corner | | 73.5 mW | 73.5 mW | 78.5 mW | 73.6 mW |
| IR drop, VDD and VSS | ≤ 3% | 1.02%, 0.92% | 1.02%, 0.92% | 1.10%, 0.99% | 0.83%, 0.81% |
| DRC, LVS, routing, grid, electrical | clean | pass | pass | pass | pass |
| Gate simulation, equivalence, RTL check, crossings | pass | pass | pass | pass | pass |
| Equivalence with the RTL (`make equivalence`, `make eco-equivalence`) | pass | pass (placed netlist) | pass (routed ECO netlist) | pass (routed netlist, `make wfu_1g-checks`) | pass (routed netlist, `make wfu_compact-checks`) |
| Coverage (lines, branches) | ≥ 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% |
| Assertions over every bench run (`make bench-assertions`, in CI) | pass | pass, 7 rules (CI on commit e3a84ad) | same RTL | same RTL | same RTL |
| Matcher rule by k-induction (`make proof`, in CI) | proven | proven (CI on commit e3a84ad) | same RTL | same RTL | same RTL |
| Timing views against the routed block, every port group and spliced check (`make views-correlation`, r27, equal in r29) | groups within 5 ps tighter, spliced checks within 18.5 ps tighter, any row within 0.3 ps looser | pass: groups 0.81 ps tighter to 0.24 ps looser, spliced 13.00 ps tighter | pass: 0.81 to 0.24, spliced 12.99 | pass: 0.57 to 0.12, spliced 16.27 | pass: 0.85 to 0.18, spliced 12.91 |
| Committed views rebuilt (`rebuilt`, r29) | equal | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| Scan shift through all 17 chains, routed netlist | pass | pass | pass | pass | pass |

## What is closed and what is open

Release 1.4 is signed off on all four levels. Release run r29, `make signoff` from a clean
checkout of commit e1deafe with an empty build folder, rebuilt the four builds and their views,
ran the whole sign-off of each level, the project's checks and the release bars: `wfu` SIGNOFF
PASS with 31 checks, `wfu_eco` and `wfu_1g` with 32, and `wfu_compact` with 31 (frozen, antenna
and levels do not apply), each also under `--release`. Every project check passed, the views'
correlation on all four builds included, and the command exited 0 after 3 h 21 min with a
peak of 11.2 GB. The four layouts are release 1.3's, file for file (DEF and netlists, the hashes
of run r26), the committed views equal those rebuilt (`rebuilt` 7 of 7 on each level), and
`record` passed against runs r07, r08, r13 and r24. `signoff/pending` is empty.

Release 1.4 changed no layout. The views are written as the sign-off's timer times gates whose
inputs share one net, and their correlation, with a bound for each mechanism, passes on all four
builds (runs r27 and r29, [doc/integration.rst](doc/integration.rst), section Correlation of the
views). The bench draws the same stimulus in both simulators in all twelve runs, checked in CI
by `make bench-compare`, and its contention cases cross the boundary on both sides. No bench
figure moved, and coverage and mutants are as before (runs r27 and r28). `make
clock-cells-check` counts the clock inverters on data nets (0, 0, 1 and 37 in the four layouts)
and holds a later layout to none. The CI command passed on a clean clone of commit 182c66e with
an empty HOME in 15 min 17 s (run r28).

The compact derivative meets every target of the specification in a die of 38,016 um², under
the goal of 38,150 um², with +83.8 ps of setup at 1.111 ns, from the frozen RTL and the base's
netlist and constraints. It took two floorplan attempts: with the base's 8 um strip above the
bank row, the engines spilled over the row and global routing kept one overflowing edge in
three runs; with the row flush north and the boundary banks flush west it closed
([runs/r21.rst](runs/r21.rst)). Its review led to a grid centred on its core, north pins kept
off the M5 straps and a whole pin sequence held by the floorplan check
([doc/design_review.rst](doc/design_review.rst)). The project's checks of every level now take
their outline, ratio, insets, corridor, pin rules and routed limit from the level's own settings,
and their logs on the three released layouts are unchanged. Each project check was seen to fail
once on a bad input ([doc/checks.rst](doc/checks.rst)). Flat timing across a hierarchy does not
apply, because every level is a single flat block.

Open:

- Two mutants still count as survivors (an idle boundary SRAM's enable stuck at 1, a row
  crossbar order bit stuck at 0), covered by assertions only.
- The compact derivative carries 37 clock inverters on data nets, and the speed grade one. The
  released layouts are not rebuilt for it.
- Between the model's index points the timing views read up to 0.34 ps looser than the block
  at a 30 ps input transition (run r27); the correlation check, at zero transition, holds every
  row to 0.3 ps looser.

[doc/release.rst](doc/release.rst) lists these and the other weaknesses of releases 1.4 to 1.0.

RTL freeze stands: the RTL is as of commit 4380b7b. The base's outline is fixed in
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
