# Nakara-WFU temporal-window fusion unit

The WFU decodes one stabilizer basis of eight distance-15 surface-code patches. Detection rounds
arrive on a valid/ready ingest port, are cut into overlapping source, sink and closing windows,
matched by four greedy match engines over 16 SRAM banks, and leave as correction records on a
valid/ready stream in commit order. Control and status sit on an AHB-Lite slave in the fabric
clock domain. The block is one flat level, `wfu`, in ASAP7, clocked at 1.111 ns (900 MHz) on
`core_clk` and 2.0 ns on `fab_clk`. It is delivered in two revisions, the base and an ECO
revision that moves the correction stream to the east half of the south edge at tighter port
budgets, and in a 1 GHz speed grade, `wfu_1g`: the base re-closed at a 1.000 ns core clock from
the same RTL, outline, macros, grid and pin map.

![ECO revision floorplan](doc/floorplan_eco.png)

The picture shows the ECO revision of commit 4e1d23a (`make floorplan-picture`): the 16 SRAM
banks with their names, the placed logic cells without routing, the port groups on their edges,
and the correction pins below the ECO corridor on the south edge, where the base has them on the
east edge ([doc/floorplan.png](doc/floorplan.png)). The speed grade has the base's pins, macros and
grid ([doc/floorplan_1g.png](doc/floorplan_1g.png), run r13).

## Targets and results

The base and ECO figures are from release run r09: `make signoff` from a clean checkout of
commit 4e1d23a with an empty build folder, which rebuilt both revisions, ran the whole sign-off
and the release bars of `wfu` and `wfu_eco` and the project's checks (marked with their `make`
target); they equal runs r07 (base) and r08 (ECO). The speed grade's figures are from run r13,
its whole sign-off with `--record` on commit 28a5aa8, and its checks (`make wfu_1g-checks`,
`make wfu_1g-floorplan-check`). All are recorded in `runs/signoff.csv`; excerpts are in `runs/`.
Release run r16 (commit 7c08b23) rebuilt the same three layouts, file for file, and passed the
record check on each level, so these figures are release 1.2's as well; the rows on assertions,
the proof and the views name their own runs.

| Target | Specification or plan | Base (`wfu`) | ECO (`wfu_eco`) | 1 GHz (`wfu_1g`) |
|---|---|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +58.5 ps | +58.5 ps | +27.1 ps at 1.000 ns |
| Hold slack, fast corner | ≥ 0 | +7.6 ps | +7.6 ps | +9.2 ps |
| Ingest input budget | 500 ps (45%) base, 610 ps (55%) ECO | 611 ps (55%) in the constraints | 611 ps (55%) | 550 ps (55%) in the constraints; specification 450 ps (45%) |
| Correction output budget | 445 ps (40%) base, 555 ps (50%) ECO | 444 ps (40%) | 555 ps (50%) | 400 ps (40%) |
| `cor_ready` input budget | 500 ps (45%) | 500 ps | 500 ps | 450 ps (45%) |
| AHB-Lite, `irq` budgets | 1,000 ps (50% of 2.0 ns) | 1,000 ps | 1,000 ps | 1,000 ps |
| Worst output path at its budget | ≥ 0 | +223.9 ps (`ing_ready`) | +123.0 ps (`cor_valid`) | +191.5 ps (`scan_out[10]`) |
| Core clock insertion, registers | ≤ 350 ps (plan 300) | 228 ps mean | 228 ps mean | 239 ps mean |
| Core clock skew, registers | ≤ 80 ps (plan 50) | 30.7 ps | 30.7 ps | 34.4 ps |
| Insertion and skew with SRAM clock pins, slow (`make clock-check`) | plan 300 ps, 50 ps | 256.4 ps latest, 29.3 ps | 256.4 ps latest, 29.3 ps | 270.6 ps latest, 33.1 ps |
| Port register skew, from the mean arrival | ≤ 55.6 ps (5% of the period) | 18.9 ps | 18.9 ps | 19.9 ps (limit 50 ps, 5% of 1.000 ns) |
| Clock slew, typical corner | ≤ 60 ps | 26.4 ps | 26.4 ps | 32.9 ps |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000; the limit's setting 100,000 is read as the plan, ×1.5 allowed | 51,849 | 51,849 | 52,736 |
| Cells after routing (taps, decaps, fillers aside) | | 60,082 (8,855 um²) | 60,134 (8,862 um²) | 60,845 (8,933 um²) |
| Starting utilization, cells after the scan swap and macros over the core (`make floorplan-check`) | 53% | 53.2% | 53.2% | 53.4% |
| Core aspect ratio | 1.6:1 | 266.70 x 166.70 um, 1.60:1 | unchanged | unchanged |
| Die area | ≤ 46,350 um² (frozen outline) | 46,350 um² | 46,350 um² | 46,350 um² |
| Utilization, routed (`make utilization-check`) | ≤ 60% | 54.7% | 54.7% | 54.9% |
| SLVT share (`make vt-check`) | ≤ 25% | 2.5% | 2.5% | 3.8% |
| Signal layers; power layers | M1 to M7; M8 and M9 power only | M2 to M7 routed (M1 in cells); M8, M9 grid only | same | same |
| ECO cells added plus resized | ≤ 2,000 | | 52 + 0 | |
| ECO cells moved | ≤ 1% of 60,082 placed (600) | | 0 | |
| ECO clock tree (cells, places, sinks, wires) | untouched | | 0 changes | |
| ECO nets routed again | | | 118 | |
| Longest window (`bench_window_cycles`) | ≤ 1,200 | 285 | 285 | 285 |
| Ingest stall cycles | 0 | 0 | 0 | 0 |
| Power on the workload, typical corner | | 73.5 mW | 73.5 mW | 78.5 mW |
| IR drop, VDD and VSS | ≤ 3% | 1.02%, 0.92% | 1.02%, 0.92% | 1.10%, 0.99% |
| DRC, LVS, routing, grid, electrical | clean | pass | pass | pass |
| Gate simulation, equivalence, RTL check, crossings | pass | pass | pass | pass |
| Equivalence with the RTL (`make equivalence`, `make eco-equivalence`) | pass | pass (placed netlist) | pass (routed ECO netlist) | pass (routed netlist, `make wfu_1g-checks`) |
| Coverage (lines, branches) | ≥ 90% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% |
| Assertions over every bench run (`make bench-assertions`, in CI) | pass | pass, 7 rules (CI on commit e3a84ad) | same RTL | same RTL |
| Matcher rule by k-induction (`make proof`, in CI) | proven | proven (CI on commit e3a84ad) | same RTL | same RTL |
| Timing views against the routed block, every port group (`make views-correlation`, r17) | within 5 ps | at most 0.24 ps looser, 13.0 ps tighter | same | same |
| Committed views rebuilt (`rebuilt`, r16) | equal | 7 of 7 | 7 of 7 | 7 of 7 |
| Scan shift through all 17 chains, routed netlist | pass | pass | pass | pass |

## What is closed and what is open

Release 1.2 is signed off. Release run r16, `make signoff` from a clean checkout of commit
7c08b23 with an empty build folder, rebuilt all three builds and their hand-off views, ran the
whole sign-off of each level, the project's checks and the release bars: `wfu` SIGNOFF PASS with
31 checks (frozen, antenna and levels do not apply), `wfu_eco` and `wfu_1g` with 32 (antenna and
levels do not apply), each also under `--release`. The `rebuilt` check now applies: it compares
the committed views in `views/` with those just built. The three layouts of run r16 are those of
release 1.1, file for file (DEF and netlists), so the figures above stand. `signoff/pending` is
empty.

Release 1.2 adds verification and hand-off, not layout: the boundary crossbar's arbitration is
stated and asserted with its wait bound, and contention cases reach it; the matcher's surviving
mutant is proven equivalent by k-induction (`make proof`, in CI); and timing views of both modes
at three corners are committed for each build and correlate with the routed block within 5 ps in
every port group (`make views-correlation`, run r17, in `make project-checks`). The CI command
passed on a clean clone of commit e3a84ad in 12 min 52 s.

The speed grade meets 1.000 ns at the slow corner with +27.1 ps and every other target of the
specification as it stands, from the frozen RTL, on the base's outline, macros, grid and pin
map. The ECO revision keeps the clock tree, the flops, the SRAMs and every other cell where they
were, adds 52 repeaters, and meets the ECO budgets. The project's own checks pass, and each was
seen to fail once on a bad input ([doc/checks.rst](doc/checks.rst)). Flat timing across a
hierarchy does not apply, because `wfu` is a single level.

RTL freeze stands: the RTL is as of commit 4380b7b, and the outline is fixed in
`flow/config.mk` as die (0, 0) to (271.02, 171.02) and core (2.16, 2.16) to (268.86, 168.86), in
um. Neither the ECO nor the speed grade changed the RTL; the speed grade has its own
constraints and settings (`constraints/wfu_1g_*.sdc`, `flow/wfu_1g.mk`).

Open: two mutants still count as survivors in the sign-off's mutant check (an idle boundary
SRAM's enable stuck at 1, a row crossbar order bit stuck at 0), because no port can show them;
assertions cover them for the bench's stimulus only. [doc/release.rst](doc/release.rst) lists
these and the other weaknesses of releases 1.2, 1.1 and 1.0.

## Use

The project needs the sign-off command `signoff`, OpenROAD with the stock flow in `$FLOW_HOME`,
Verilator and Python 3 with the klayout module, and the tools named in
[tools/README.rst](tools/README.rst), which says which tool runs each step.

    make ci              # the test command: function sign-off, layout through placement, checks,
                         # equivalence, early sign-off, scan shift, reset and assertion simulations,
                         # the matcher proof, and the speed grade's design, bench, early and
                         # floorplan checks
    make final           # base revision to GDS (build/wfu/final)
    make eco-revision    # ECO revision on the routed base (build/wfu_eco/final)
    make wfu_1g          # 1 GHz speed grade to GDS (build/wfu_1g/final); wfu_1g-TARGET makes
                         # any base target for the speed grade
    make views           # hand-off views of all three: GDS, LEF, netlist, SPEF, SDC by mode,
                         # Liberty of both modes at three corners, copied into views/
    make signoff         # all three builds, the whole sign-off of the three levels, the project's
                         # checks, then make release, the release bars of the three levels
    make project-checks  # routed checks and their self-tests, ECO pin and layer checks,
                         # equivalence, the speed grade's checks (make wfu_1g-checks), and the
                         # views' correlation with the routed blocks and its self-test
    make proof           # k-induction proof of the matcher's rules (in CI)

`.ci/run` installs what it needs and runs `make ci`.

## Documents

The plan (with the ECO revision and the speed grade), the interface specification, the engine and datapath
descriptions, the register map, integration notes, verification, the project's own checks, the
design review and the release notes are in `doc/`. Runs are recorded in `runs/`.
