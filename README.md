# Nakara-WFU temporal-window fusion unit

The WFU decodes one stabilizer basis of eight distance-15 surface-code patches. Detection rounds
arrive on a valid/ready ingest port, are cut into overlapping source, sink and closing windows,
matched by four greedy match engines over 16 SRAM banks, and leave as correction records on a
valid/ready stream in commit order. Control and status sit on an AHB-Lite slave in the fabric
clock domain. The block is one flat level, `wfu`, in ASAP7, clocked at 1.111 ns (900 MHz) on
`core_clk` and 2.0 ns on `fab_clk`.

![Routed layout](doc/layout.png)

The picture shows the routed block of run r05 (commit 52f6c65) without the M8 and M9 mesh.
The 16 SRAM banks stand in a row under the north edge (syndrome banks), in a mirrored stack to the
north-east (matching banks) and in two pairs on the south edge (boundary banks).

## Targets and results

Every figure is from the whole sign-off run r05 on the layout of commit 52f6c65, recorded in
`runs/signoff.csv`, unless the row says otherwise.

| Target | Limit or goal | Measured |
|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +104.9 ps |
| Hold slack, fast corner | ≥ 0 | +7.4 ps |
| Core clock insertion | ≤ 350 ps (plan 300) | 226 ps (slow corner) |
| Core clock skew | ≤ 80 ps (plan 50) | 44 ps |
| Clock slew, typical corner | ≤ 60 ps | 79.9 ps, 113 of 10,651 pins over (open) |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000 | 51,849 |
| Area after synthesis (cells and macros) | | 22,530 um² (7,395 um² of cells) |
| Utilization of the core, routed | | 55.3% |
| Die | | 271.02 x 171.02 um, 46,350 um² |
| Longest window (`bench_window_cycles`) | ≤ 1,200 | 285 |
| Ingest stall cycles | 0 | 0 |
| Power on the workload, typical corner | | 73.4 mW (64.8 mW in the SRAMs) |
| IR drop | ≤ 3% | 1.02% |
| DRC, LVS, routing layers, grid, electrical | clean | pass |
| Gate simulation, equivalence, RTL check, crossings | pass | pass |
| Coverage (lines, branches) | ≥ 90% | 100%, 100% |
| Mutants caught (all, control) | | 86.7%, 80.0% |

## What is closed and what is open

Run r05 passes every sign-off check except clock slew at the typical corner, so the block is
not signed off. Open items, each a row in `signoff/pending`:

- clock slew at the typical corner, 79.9 ps against 60 on leaves near the syndrome banks that
  carry an SRAM clock pin;
- the project's own equivalence proof of the placed netlist, which stays undecided on the current
  netlist; CI runs it and reports the miss, and the sign-off rtl and equiv checks prove the routed
  netlist;
- the specification's cell ceiling, which reads 100,000 where the plan has 50,000.

RTL freeze is not declared yet, and the outline is still sized by `CORE_WIDTH` and `CORE_HEIGHT`
in the flow settings.

## Use

The project needs the sign-off command `signoff`, OpenROAD with the stock flow in `$FLOW_HOME`,
Verilator and Python 3, and the tools named in [tools/README.rst](tools/README.rst), which says
which tool runs each step.

    make ci          # the test command: function sign-off, layout through placement, checks,
                     # equivalence, early sign-off, scan shift and reset simulations
    make final       # layout to GDS (build/wfu/final)
    make signoff     # layout to GDS, then the whole sign-off run
    make routed-checks

`.ci/run` installs what it needs and runs `make ci`.

## Documents

The plan, the interface specification, the engine and datapath descriptions,
the register map, integration notes, verification, the project's own checks, and the design
review table are in `doc/`. Runs are recorded in `runs/`.
