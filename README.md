# Nakara-WFU temporal-window fusion unit

The WFU decodes one stabilizer basis of eight distance-15 surface-code patches. Detection rounds
arrive on a valid/ready ingest port, are cut into overlapping source, sink and closing windows,
matched by four greedy match engines over 16 SRAM banks, and leave as correction records on a
valid/ready stream in commit order. Control and status sit on an AHB-Lite slave in the fabric
clock domain. The block is one flat level, `wfu`, in ASAP7, clocked at 1.111 ns (900 MHz) on
`core_clk` and 2.0 ns on `fab_clk`.

![Routed layout](doc/layout.png)

The picture shows the routed block of run r06 (commit edb9c4f) without the M8 and M9 mesh.
The 16 SRAM banks stand in a row under the north edge (syndrome banks), in a mirrored stack to the
north-east (matching banks) and in two pairs on the south edge (boundary banks).

## Targets and results

Every figure is from the whole sign-off run r06 on the layout of commit edb9c4f, recorded in
`runs/signoff.csv` with an excerpt in `runs/r06_signoff.txt`, unless the row says otherwise.

| Target | Limit or goal | Measured |
|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +58.5 ps |
| Hold slack, fast corner | ≥ 0 | +7.6 ps |
| Core clock insertion, registers | ≤ 350 ps (plan 300) | 228 ps mean (slow corner) |
| Core clock insertion and skew, registers and SRAM clock pins (`make clock-check`, r06) | plan 300 ps, 50 ps | 256.4 ps latest, 29.3 ps (slow corner) |
| Core clock skew, registers | ≤ 80 ps (plan 50) | 30.7 ps |
| Clock slew, typical corner | ≤ 60 ps | 26.4 ps |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000 | 51,849 |
| Area after synthesis (cells and macros) | | 22,530 um² (7,395 um² of cells) |
| Cells after routing (taps, decaps and fillers aside) | | 60,082, 8,855 um² |
| Utilization of the core, routed (`make utilization-check`, r06) | ≤ 60% | 54.7% |
| SLVT share (`make vt-check`, r06) | ≤ 25% | 2.5% |
| Die (frozen outline) | | 271.02 x 171.02 um, 46,350 um² |
| Longest window (`bench_window_cycles`) | ≤ 1,200 | 285 |
| Ingest stall cycles | 0 | 0 |
| Power on the workload, typical corner | | 73.5 mW (64.8 mW in the SRAMs) |
| IR drop | ≤ 3% | 1.02% |
| DRC, LVS, routing layers, grid, electrical | clean | pass |
| Gate simulation, equivalence, RTL check, crossings | pass | pass |
| Equivalence of the placed netlist with the RTL (`make equivalence`, r06) | pass | pass |
| Coverage (lines, branches) | ≥ 90% | 100%, 100% |
| Mutants caught (all, control) | ≥ 85%, ≥ 70% | 96.7%, 90.0% |
| Scan shift through all 17 chains, routed netlist (r06) | pass | pass |

## What is closed and what is open

Run r06 passes the whole sign-off (SIGNOFF PASS, 28 checks; frozen, antenna, rebuilt, levels,
faults and record do not apply to this run). The project's own checks of the routed block
pass, and each was seen to fail once with its bound below the measured figure
([doc/checks.rst](doc/checks.rst)). Flat timing across a hierarchy does not apply, because `wfu`
is a single level.

RTL freeze is declared: the RTL stands as of commit 4380b7b, and the outline is fixed in
`flow/config.mk` as die (0, 0) to (271.02, 171.02) and core (2.16, 2.16) to (268.86, 168.86),
in um. After the freeze an RTL change needs a reason from a report, a review or a failing test.

The project's own equivalence proof of the placed netlist passes in CI. It treats an x in the
RTL as don't-care: the commit block reads two arrays at an index with 32 codes for 28 entries
(see [tools/README.rst](tools/README.rst)).

The one open item, a row in `signoff/pending`, is the specification's cell ceiling, which reads
100,000 where the plan has 50,000.

The ECO revision (correction stream on the south edge, tighter port budgets) is not started.

## Use

The project needs the sign-off command `signoff`, OpenROAD with the stock flow in `$FLOW_HOME`,
Verilator and Python 3, and the tools named in [tools/README.rst](tools/README.rst), which says
which tool runs each step.

    make ci          # the test command: function sign-off, layout through placement, checks,
                     # equivalence, early sign-off, scan shift and reset simulations
    make final       # layout to GDS (build/wfu/final)
    make views       # hand-off views: GDS, LEF, netlist, SPEF, SDC, Liberty at three corners
    make signoff     # layout to GDS, then the whole sign-off run
    make routed-checks            # clock tree, utilization, SLVT share, scan shift on the routed block
    make routed-checks-selftest   # each routed check must fail with its bound below the measured figure

`.ci/run` installs what it needs and runs `make ci`.

## Documents

The plan, the interface specification, the engine and datapath descriptions,
the register map, integration notes, verification, the project's own checks, and the design
review table are in `doc/`. Runs are recorded in `runs/`.
