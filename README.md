# Mesolite-SPR

Mesolite-SPR is the flow-affinity engine of a service-chaining gateway. It
keeps open flows on their service member while a service path is
rebalanced: each cycle it takes one lookup on a 128-bit credit link, hashes
the flow key, looks the flow up in an 8-bank affinity table of 16,384 flows
and two member tables, and returns the member nine cycles later. A migration
cursor pins the open flows of a rebalanced path in bank slots that lookups
leave free. It is one flat block on ASAP7 at 1.125 GHz (889 ps), with about
47,000 synthesized cells and 20 SRAM macros.

![Floorplan of the routed layout](doc/images/layout.png)

The picture is the placement of the routed layout of commit 894a591, made
by `make readme-picture`. The 20 macros (hatched) stand in two rows around
the spine and the rest of the core logic (blue). Each bank's logic lies in
the channel between its two macros (green), the member tables' logic in the
middle column (yellow) and the front end on the west strip (magenta).
Clock-tree buffers and gates are red.

## Status

The block is **not signed off**. The closing run of `make signoff` on a
clean clone of commit 894a591 (55 minutes on eight threads) gave SIGNOFF
FAIL with 26 checks passed. It missed setup in `func` at SS by 17.6 ps on 99
of 32,709 endpoints (spine-to-far-bank paths), and the record check failed
only on its own stale pending row, now removed. DRC, LVS, equivalence,
gate-level simulation, constraints, clocks, power and IR passed. Of the own
checks, the clock tree check misses its skew budget at SS and FF and its
insertion budget at FF; scan shift, four-state, floorplan, outline, SLVT
and the view check pass. `signoff/pending` lists every open item with its
figure, and `runs/closing_signoff.rst` gives the report lines.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | 889 ps at SS 0.63 V 100 C, OCV 5%, both modes | -17.6 ps func (99 endpoints), +7.50 ns shift | sign-off, layout of 894a591 |
| Hold | SS, TT and FF, both modes | +11.0 ps at FF | sign-off, layout of 894a591 |
| Clock-pin slew | 60 ps at TT | 37.6 ps | sign-off clocks, layout of 894a591 |
| Port register skew | 5% of the period | 42.4 ps | sign-off clocks, layout of 894a591 |
| Clock tree (specification's budgets) | span 50/30 ps, insertion 450/270 ps at SS/FF | span 72.2/43.1 ps, insertion max 443.2/282.0 ps | own check, layout of 894a591 |
| Latency | 9 cycles for every bank | 9 | bench workload, sign-off |
| Lookup rate | one a cycle on random keys | 100% | bench workload, sign-off |
| Cursor walk | 8,000 cycles at full rate | 3,374 (an eighth new, an eighth closes); 3,912 (half new, half closing) | bench workload and heavy_write, sign-off |
| Outline | at most 1.5:1, 53% starting utilization, die at most 64,100 um2 | 309.312 x 207.120 um, 64,064.7 um2, 1.49:1, 53.0% | sign-off goals and own check, layout of 894a591 |
| IR drop | 3% per rail | 0.83% VDD, 0.68% VSS at 125.1 mW, estimate | sign-off, layout of 894a591 |
| SLVT | at most 35% of cells | 27.6% | own check, layout of 894a591 |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass | sign-off, layout of 894a591 |
| Cells | about 48,000 | 47,099 synthesized (`PATHS` = 64), 77,804 placed and routed (taps and fill aside) | sign-off size, flow report |

The power and IR figures rest on the macros' typical-only Liberty and the
specification's macro powers, so they are estimates.

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`), two Murphi models (`make model`), the reference
model and the eleven-run bench with 100% line and branch coverage and the
mutant bars met (30 of 30 drawn mutants caught; four control survivors, each
listed with its reason in the specification), RTL freeze (commit 294aa6e),
the flow to GDS with a scripted two-round ECO on the routed database, the
clock structure of `runs/clock_structure.rst` (gate copies at their
registers, a balanced tree, scan chains stitched in tree order), the
hand-off views at SS, TT and FF with their own check (`make check-views`),
and the own scan-shift, four-state, SLVT, outline and floorplan checks.

Open: setup at SS in `func` (-17.6 ps), which the routed ECO does not close
on the balanced tree (`runs/eco.rst`); the clock tree's register span and
FF insertion against the specification's budgets, set by one late subtree
of the tree builder (`runs/clock_structure.rst`); global-route overflow of
95 edges before detailed routing, which three placement changes did not
clear without losing setup (`runs/global_route_overflow.rst`); and walks
under traffic that reads one bank or one member-table macro every cycle
with changing rows (design review, row S1).

Release 1.0 (`doc/release.rst`) was built from commit 894a591 by that run;
its notes give the views' checksums and what the chip top must still do.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement with its constraint, macro and
supply checks, the floorplan check, equivalence of the placed netlist with
the RTL, and the early sign-off on the placed DEF. Other targets: `make
place`, `make final`, `make handoff`, `make check-views`, `make model`
(outside CI), and `make signoff`, which rebuilds everything from synthesis,
runs the sign-off command with `--record` and then the own checks.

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
| `constraints/` | SDC for `func` and `shift`, and for the hand-off views |
| `flow/` | one layout script per stage, settings by stage |
| `scripts/` | own checks (floorplan, outline, SLVT share, clock tree, scan chains, hand-off views) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks, tool notes |
