# Mesolite-SPR

Mesolite-SPR is the flow-affinity engine of a service-chaining gateway. It
keeps open flows on their service member while a service path is
rebalanced: each cycle it takes one lookup on a 128-bit credit link, hashes
the flow key, looks the flow up in an 8-bank affinity table of 16,384 flows
and two member tables, and returns the member nine cycles later. A migration
cursor pins the open flows of a rebalanced path in bank slots that lookups
leave free. It is one flat block on ASAP7 at 1.125 GHz (889 ps), with about
47,000 cells and 20 SRAM macros.

![Floorplan of the routed layout](doc/images/layout.png)

The picture is the placement of the routed layout of commit 09e6fcf, made
by `make readme-picture`. The 20 macros (hatched) stand in two rows around
the spine and the rest of the core logic (blue). Each bank's logic lies in
the channel between its two macros (green), the member tables' logic in the
middle column (yellow) and the front end on the west strip (magenta).
Clock-tree buffers and gates are red.

## Status

The block is **not signed off**. The last whole run of the sign-off command
(layout of commit 44e9fde) gave SIGNOFF FAIL with 26 checks passed, DRC and
LVS clean, and missed on setup by 3.2 ps at one input port, on clock-pin
slew at the typical corner and on its run record. The flow then fixed both
misses, and a partial run on the final layout of commit 09e6fcf passed
slack, clocks, electrical, routing, DRC and LVS in both modes at SS, TT and
FF. The other checks (function, logic, power, IR, constraints) last passed
on the layout of 44e9fde and have not been run on the final one.
`signoff/pending` lists every open item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | 889 ps at SS 0.63 V 100 C, OCV 5%, both modes | +5.6 ps func, +7.42 ns shift | sign-off, layout of 09e6fcf |
| Hold | SS, TT and FF, both modes | +5.8 ps at FF | sign-off, layout of 09e6fcf |
| Clock-pin slew | 60 ps at TT | met (flow: worst 43.7 ps, 0 of 14,670 pins over) | sign-off clocks, layout of 09e6fcf |
| Latency | 9 cycles for every bank | 9 | bench workload, sign-off |
| Lookup rate | one a cycle on random keys | 100% | bench workload, sign-off |
| Cursor walk | 8,000 cycles at full rate | 3,374 (an eighth new, an eighth closes); 3,912 (half new, half closing) | bench workload and heavy_write |
| Outline | at most 1.5:1, 53% starting utilization | core 307.2 x 204.9 um, 1.49:1, 53.0% | own script, layout of 09e6fcf |
| IR drop | 3% per rail | 0.61% (4.3 mV) at 117.8 mW, estimate | sign-off, layout of 44e9fde |
| SLVT | at most 35% of cells | 28.1% | own script, layout of 09e6fcf |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass | sign-off, layout of 09e6fcf |
| Cells | about 48,000 | 47,119 synthesized (`PATHS` = 64), 84,447 routed | `runs/descriptor_count.rst`, own script |

The power and IR figures rest on the macros' typical-only Liberty and the
specification's macro powers, so they are estimates.

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), two Murphi models (`make model`), the reference
model and the ten-run bench with 100% line and branch coverage and the
mutant bars met (five survivors, each listed with its reason in the
specification), RTL freeze (commit 294aa6e), the flow to GDS and hand-off
views with a scripted ECO stage, and the own scan-shift, four-state, SLVT
and outline checks.

Open: a whole sign-off run on the final layout, which also renews
`runs/signoff.csv` (it holds only the four figures of the partial run); the own clock-tree check (register clock arrivals span
188 ps against its 50 ps); global-route overflow before detailed routing;
and walks under traffic that reads one bank or one member-table macro every
cycle with changing rows (design review, row S1).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through detailed placement with its constraint, macro and supply
checks, the floorplan check, equivalence of the placed netlist with the RTL,
and the early sign-off on the placed DEF. Other targets: `make place`,
`make model` (outside CI), `make signoff`.

`build/` is where everything is built; make it a link to a scratch folder
before the first run. The flow reads the ASAP7 platform from the installed
flow scripts (`$FLOW_HOME/platforms/asap7`) at run time.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts as signed off. Synthesis, placement and
routing, simulation and equivalence are run by the installed tools listed in
`tools/README.rst`, which also holds every command line that names them.
OpenROAD draws the pictures and KLayout merges the GDS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, testbench and the macro and clock-gate models |
| `tests/` | own test inputs (`cases/`), scan-shift and four-state benches, bad inputs for the view check |
| `model/` | Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | one layout script per stage, settings by stage |
| `scripts/` | own checks (floorplan, outline, SLVT share, clock tree, scan chains, hand-off views) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks, tool notes |
