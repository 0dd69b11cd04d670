# Nakara-WFU temporal-window fusion unit

The WFU decodes one stabilizer basis of eight distance-15 surface-code patches. Detection rounds
arrive on a valid/ready ingest port, are cut into overlapping source, sink and closing windows,
matched by four greedy match engines over 16 SRAM banks, and leave as correction records on a
valid/ready stream in commit order. Control and status sit on an AHB-Lite slave in the fabric
clock domain. The block is one flat level, `wfu`, in ASAP7, clocked at 1.111 ns (900 MHz) on
`core_clk` and 2.0 ns on `fab_clk`.

![Routed layout](doc/layout.png)

The picture shows the routed block of run r03 (commit 0d8756f) without the M8 and M9 mesh.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup slack, slow corner, `func` | ≥ 0 | +66 ps | r03 sign-off, 0d8756f |
| Hold slack, worst corner | ≥ 0 | +10 ps | r03 sign-off, 0d8756f |
| Cells after synthesis (`NUM_ENGINES` = 4) | planned 50,000 | 51,849 | r03 sign-off, 0d8756f |
| Die area | goal after freeze | 46,350 um² | r03 sign-off, 0d8756f |
| Longest window (`bench_window_cycles`) | ≤ 1,200 | 285 | r03 sign-off, 0d8756f |
| Ingest stall cycles | 0 | 0 | r03 sign-off, 0d8756f |
| Clock slew at the typical corner | ≤ 60 ps | 81 ps, 37 pins over | r03 sign-off, 0d8756f (open) |
| DRC, LVS, routing, grid, electrical | clean | pass | r03 sign-off, 0d8756f |
| Gate simulation of the routed netlist | pass | fails (SRAM clocks on gated leaves) | r03 sign-off, 0d8756f (open) |
| Power and IR drop | ≤ 3% | not measured (workload fails on the netlist) | r03 sign-off, 0d8756f (open) |

## What is closed and what is open

Closed: the specification, the reference model and the testbench (bench, coverage at 100% of
lines and branches, mutants), synthesis at full size, the floorplan and placement checks,
equivalence of the placed netlist with the RTL, the early sign-off of the placed block, and
routing to GDS with DRC and LVS clean and timing met at every corner.

Open, each listed in `signoff/pending`: the routed netlist fails gate simulation and the
equivalence of six SRAM clock pins, because the clock-tree step hung those pins on leaves behind
the engines' clock gates (fixed in the flow, not yet re-run to sign-off); clock slew at the typical
corner; the crossing check on the fabric reset (configuration and scan stitch fixed, not yet
re-run); unread AHB-Lite inputs (listed, not yet re-run); power and IR, which need the workload
to pass on the netlist. The block is not signed off. RTL freeze is not declared yet.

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

The plan (doc/plan.rst), the interface specification, the engine and datapath descriptions,
the register map, integration notes, verification, the project's own checks, and the design
review table are in `doc/`. Runs are recorded in `runs/`.
