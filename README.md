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

The picture is the placement of the routed layout of commit 7f141c4 (release
1.1), made by `make readme-picture`. The 20 macros (hatched) stand in two
rows around the spine and the rest of the core logic (blue). Each bank's
logic lies in the channel between its two macros (green), the member tables'
logic in the middle column (yellow) and the front end on the west strip
(magenta). Clock-tree buffers and gates are red.

## Status

The sign-off command gives **SIGNOFF PASS**. The run of `make signoff` on a
clean clone of commit 7f141c4 (80 minutes on eight threads) passed 28 checks,
with frozen, antenna, rebuilt, levels, faults and record not applicable.
Every own check passes except the clock tree check, which misses the
specification's span, insertion and macro-lead budgets, so the block is not
yet signed off in full. The floorplan check passed on that build after
commit e69ea7a, which changed only that check (`runs/release_signoff.rst`).
`signoff/pending` lists every open item with its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup | 889 ps at SS 0.63 V 100 C, OCV 5%, both modes | +2.2 ps func, +6.92 ns shift | sign-off, layout of 7f141c4 |
| Hold | SS, TT and FF, both modes | +11.4 ps at FF | sign-off, layout of 7f141c4 |
| Clock-pin slew | 60 ps at TT | 37.3 ps | sign-off clocks, layout of 7f141c4 |
| Port register skew | 5% of the period | 43.3 ps | sign-off clocks, layout of 7f141c4 |
| Clock tree (specification's budgets) | span 50/30 ps, insertion 450/270 ps, macro lead 40-60/24-36 ps at SS/FF | span 83.2/48.1 ps, insertion max 458.1/287.3 ps, lead 34.5/20.5 ps (not met) | own check, layout of 7f141c4 |
| Latency | 9 cycles for every bank | 9 | bench workload, sign-off |
| Lookup rate | one a cycle on random keys | 100% | bench workload, sign-off |
| Cursor walk | 8,000 cycles at full rate | 3,374 (an eighth new, an eighth closes); 3,912 (half new, half closing) | bench workload and heavy_write, sign-off |
| Outline | at most 1.5:1, 53% starting utilization, die at most 64,100 um2 | 309.312 x 207.120 um, 64,064.7 um2, 1.49:1, 53.0% | sign-off goals and own check, layout of 7f141c4 |
| IR drop | 3% per rail | 0.81% VDD, 0.90% VSS at 124.9 mW, estimate | sign-off, layout of 7f141c4 |
| SLVT | at most 35% of cells | 26.3% | own check, layout of 7f141c4 |
| Signal layers | M1 to M7 | M2 to M7 | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass | sign-off, layout of 7f141c4 |
| Cells | about 48,000 | 47,099 synthesized (`PATHS` = 64), 77,463 placed and routed (taps and fill aside) | sign-off size, flow report |

The power and IR figures rest on the macros' typical-only Liberty and the
specification's macro powers, so they are estimates.

Closed: the specification and interface (`doc/`), the review table
(`doc/design_review.rst`, with the closure rows F1 to F6), two Murphi models
(`make model`), the reference model and the eleven-run bench with 100% line
and branch coverage and the mutant bars met (30 of 30 drawn mutants caught;
four control survivors, each listed with its reason in the specification),
RTL freeze (commit 294aa6e), the flow to GDS with a scripted two-round ECO
on the routed database that extracts as sign-off does, setup and hold at
every corner in both modes, the hand-off views at SS, TT and FF with their
own check (`make check-views`), and the own scan-shift, four-state, SLVT,
outline and floorplan checks.

Open, each with its record:

- The clock tree misses the specification's register span, insertion and
  macro-lead budgets. Three tree changes did not move it more than the tree
  builder's result moves from one placement to the next
  (`runs/spine_placement.rst`, `runs/clock_structure.rst`).
- Global routing leaves 36 edges over the adjusted capacity before detailed
  routing, 26 of them at the member-table pocket walls. Detailed routing is
  clean (`runs/power_grid.rst`, `runs/global_route_overflow.rst`).
- The spine-centre logic has no placement region: a region for it needs 85
  to 98% of the spine, and each region tried lost far more setup than the
  spread costs (`runs/spine_placement.rst`).
- Equivalence is proved in functional mode only: sign-off's equiv and rtl
  checks and `make equiv` hold `scan_en` at 0, and the scan outputs are not
  compared. The RTL has no scan chains, so shift mode has no counterpart to
  prove against, and the chains are checked only by the scan shift
  simulation.
- In sign-off's rtl check, 27 of 46,557 compare points (the CRC bits of the
  hash register) rest on 20,000 random cycles, not on a proof. A provable
  form of the CRC was built, but its layout missed setup
  (`runs/equivalence.rst`).
- The scan enable reaches five flops through 33 repeaters that timing repair
  left.
- Walks under traffic that reads one bank or one member-table macro every
  cycle with changing rows can stall (design review, row S1).

Release 1.1 (`doc/release.rst`) was built from commit 7f141c4 by that run.
Its notes give the views' checksums, the changes since 1.0 and what the chip
top must still do.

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
OpenROAD extracts the routed parasitics, as sign-off does, and draws the
pictures, and KLayout merges the GDS.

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
