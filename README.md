# Mesolite-SPR

Mesolite-SPR is the flow-affinity engine of a service-chaining gateway. It
keeps open flows on their service member while a service path is
rebalanced: each cycle it takes one lookup on a 128-bit credit link, hashes
the flow key, looks the flow up in an 8-bank affinity table of 16,384 flows
and two member tables, and returns the member nine cycles later. A migration
cursor pins the open flows of a rebalanced path in bank slots that lookups
leave free. It is one flat block on ASAP7 at 1.125 GHz (889 ps), with about
47,000 synthesized cells and 20 SRAM macros.

![Placement of the release 1.2 layout, ECO cells in red](doc/images/layout_1_2.png)

The picture is the placement of the release 1.2 layout, built from commit
f550101 by `make eco` and drawn by `make eco-picture` at commit 971f8df: the 364 cells of the
walk-stall ECO in red, at the west end of the spine and in the front-end
strip, and release 1.1's cells in grey. The 20 macros stand in two rows
around the spine. The release 1.1 picture with the cells coloured by group
is `doc/images/layout.png` (`make readme-picture`, commit 7f141c4).

## Status

The main line builds one design: release 1.2's function (the walk-stall
report) from synthesis, since the walk-stall patch is folded into `rtl/`,
`tb/`, `design.json` and `tests/walk_gap/`. The testbench is locked at that
bench. Release 1.3, which keeps this function and replaces the clock tree
with a trunk drawn from the floorplan, is in progress and **not signed
off**: the flow builds the drawn trunk (clock pin below the south member
table, 18 taps, a legal trunk rule, one subtree per tap), and its best trial
(trial 5, commit 985b5ee's scripts, flow extraction, no sign-off run) gives
a register span of 58.1 / 47.3 ps, a latest arrival of 395.1 / 266.6 ps and
a macro lead of 52.8 / 37.4 ps at SS / FF with 1,881 hold buffers, but setup
at SS is -62.1 ps in the flow (`runs/clock_distribution.rst`). Until release
1.3 publishes its view checksums, `make check-views` fails on the main line.
CI passed on commit 974094b (8 minutes at 4 threads, clean clone, empty
HOME).

Releases 1.1 and 1.2 (`doc/release.rst`) are built from commit 971f8df,
where `make signoff` rebuilds both, release 1.2 as a functional ECO on
release 1.1's routed database. They were signed off with only the limits
file locked, so re-running their sign-off needs the lock of that day (the
limits file alone, without the bench lock of the main line). `make signoff
THREADS=8 SIGNOFF_JOBS=8` as one command on a clean clone of 971f8df
(build/ an empty link, that day's lock beside it, 2 h 17 min) gave **SIGNOFF
PASS** for both configurations: release 1.1 with 28 checks passed and the
walk-stall ECO with 29. Its view check passed on both layouts, so every
published checksum repeats. The own scan-shift, four-state, SLVT, outline,
floorplan and walk-gap checks passed, and the clock tree check failed on both
with the figures below, so make exited non-zero for that reason alone and
neither release is signed off in full. `signoff/pending` lists every open
item with its figure.

| Target | Specification | Release 1.1 (7f141c4) | Release 1.2 (f550101) | Run |
|---|---|---|---|---|
| Setup | 889 ps at SS 0.63 V 100 C, OCV 5%, both modes | +2.2 ps func, +6.92 ns shift | +1.8 ps func, +6.92 ns shift | sign-off |
| Hold | SS, TT and FF, both modes | +11.4 ps at FF | +11.4 ps at FF | sign-off |
| Clock-pin slew | 60 ps at TT | 37.3 ps | 47.1 ps | sign-off clocks |
| Port register skew | 5% of the period | 43.3 ps | 43.0 ps | sign-off clocks |
| Clock tree (specification's budgets) | span 50/30 ps, insertion 450/270 ps, macro lead 40-60/24-36 ps at SS/FF | span 83.2/48.1 ps, insertion max 458.1/287.3 ps, lead 34.5/20.5 ps (not met) | span 83.3/48.1 ps, insertion max 458.9/287.8 ps, lead 34.9/20.7 ps (not met) | own check |
| Latency | 9 cycles for every bank | 9 | 9 | bench workload, sign-off |
| Lookup rate | one a cycle on random keys | 100% | 100% | bench workload, sign-off |
| Cursor walk | 8,000 cycles at full rate | 3,374 (an eighth new, an eighth closes); 3,912 (half new, half closing) | the same | bench workload and heavy_write, sign-off |
| Walk stall | reported after 4,096 cycles without progress | not reported | 4,090 cycles after the MIGRATE answer in `hot_bank`; longest healthy gap 12 and 13 cycles | bench, own walk-gap check (RTL) |
| ECO size | at most 775 cells added, no start cell moved | n/a | 364 added, 149 removed, 0 resized, 0 moved | sign-off frozen and goals |
| Outline | at most 1.5:1, 53% starting utilization, die at most 64,100 um2 | 309.312 x 207.120 um, 64,064.7 um2, 1.49:1, 53.0% | the same | sign-off goals and own check |
| IR drop | 3% per rail | 0.81% VDD, 0.90% VSS at 124.9 mW, estimate | 0.815% VDD, 0.90% VSS at 125.0 mW, estimate | sign-off |
| SLVT | at most 35% of cells | 26.3% | 26.5% | own check |
| Signal layers | M1 to M7 | M2 to M7 | M2 to M7 | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off |
| Cells | about 48,000 | 47,099 synthesized (`PATHS` = 64), 77,463 placed and routed | 47,345 synthesized, 77,757 placed and routed | sign-off size, flow report |

The power and IR figures rest on the macros' typical-only Liberty and the
specification's macro powers, so they are estimates.

Closed for releases 1.1 and 1.2: the specification and interface
(`doc/`), the review table (`doc/design_review.rst`, with the closure rows
F1 to F6 and the ECO's rows E1 to E8), two Murphi models (`make model`), the
reference model and the bench (eleven runs for release 1.1, twelve with
`hot_bank` for release 1.2) with 100% line and branch coverage and the
mutant bars met, RTL freeze (commit 294aa6e), the flow to GDS with a
scripted two-round ECO that extracts as sign-off does, the walk-stall ECO on
the routed database with its netlist patch, equivalence before placement,
frozen check and cell goal, setup and hold at every corner in both modes,
the hand-off views at SS, TT and FF held to their published checksums, and
the own scan-shift, four-state, SLVT, outline, floorplan and walk-gap
checks.

Open, each with its record:

- Release 1.3: setup at SS is -62.1 ps in the flow on the drawn trunk's
  best trial, its FF span (47.3 ps) and FF macro lead (37.4 ps) miss the
  specification's 30 and 28 to 36 ps, and `make trunk-rule` finds short
  TAPER pieces on 10 of 27 trunk nets (`runs/clock_distribution.rst`). The
  Vt recovery stage (`flow/6_1_vt_recovery.tcl`) was run by hand on the
  routed release 1.2 database only, not through make
  (`runs/vt_recovery.rst`). No sign-off, hand-off views or power figure
  exist for release 1.3.
- The two mutant survivors of release 1.2 (`core.sram_op` valid stuck at 1
  in the newest-copy select, member-table 0's chip enable stuck at 1) change
  `rsp_data` only while `rsp_valid` is low, which the interface leaves free,
  so no test can catch them. `make mutant-digests` shows every result,
  credit and event equal on `bubbles` and `mixed`; `make mutant-proofs`
  ended undecided on both (exit 2), so the claim rests on the reasoning in
  the specification. The digest check has not yet been seen to fail on a
  mutant that changes a result.

- The clock tree misses the specification's register span, insertion and
  macro-lead budgets. Three tree changes did not move it more than the tree
  builder's result moves from one placement to the next
  (`runs/spine_placement.rst`, `runs/clock_structure.rst`).
- Global routing of release 1.1 leaves 36 edges over the adjusted capacity
  before detailed routing, 26 of them at the member-table pocket walls.
  Detailed routing is clean (`runs/power_grid.rst`,
  `runs/global_route_overflow.rst`).
- The spine-centre logic has no placement region: a region for it needs 85
  to 98% of the spine, and each region tried lost far more setup than the
  spread costs (`runs/spine_placement.rst`).
- Equivalence is proved in functional mode only: sign-off's equiv and rtl
  checks and `make equiv` hold `scan_en` at 0, and the scan outputs are not
  compared. The RTL has no scan chains, so shift mode has no counterpart to
  prove against, and the chains are checked only by the scan shift
  simulation.
- The flow's own equivalence job gives no answer on a netlist behind the
  clock tree (release 1.1's routed netlist too), so the ECO's patch was
  checked before placement by the sign-off command's equivalence check
  (`runs/walk_stall_netlist_patch.rst`).
- In sign-off's rtl check, 27 of 46,557 compare points (the CRC bits of the
  hash register) rest on 20,000 random cycles, not on a proof. A provable
  form of the CRC was built, but its layout missed setup
  (`runs/equivalence.rst`).
- The scan enable reaches five flops through 33 repeaters that timing repair
  left.
- Walks under traffic that reads one bank or one member-table macro every
  cycle with changing rows still stall. Release 1.2 reports them.
- The ECO cost release 1.1's worst endpoints up to 5.4 ps in the flow's
  view (sign-off setup +2.2 to +1.8 ps) through wires laid beside upper
  clock nets, and its mutant draw left two survivors in release 1.1 logic
  without a new test (`runs/walk_stall_eco.rst`).

The release notes give the views' checksums of releases 1.1 and 1.2, the
changes and what the chip top must still do. Their figures come from
commits 7f141c4 (release 1.1) and f550101 (release 1.2, ECO files), both
rebuilt by commit 971f8df.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the flow through detailed placement with its constraint, macro and
supply checks, the floorplan check, equivalence of the placed netlist with
the RTL, and the early sign-off on the placed DEF. Other targets: `make
place`, `make final`, `make handoff`, `make check-views`, `make walk-gap`,
`make clock-levels` (the tree by level at SS and FF), `make trunk-rule`,
`make clock-check-route`, `make model` (outside CI), and `make signoff`, which rebuilds the design
from synthesis, runs the sign-off command with `--record` and then the own
checks.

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
| `tb/` | reference model, testbench and the macro and clock-gate models (locked) |
| `tests/` | own test inputs (`cases/`), scan-shift, four-state and walk-gap benches, bad inputs for the view check |
| `model/` | Murphi models |
| `constraints/` | SDC for `func` and `shift`, and for the hand-off views |
| `flow/` | one layout script per stage, settings by stage |
| `scripts/` | own checks (floorplan, outline, SLVT share, clock tree and its levels, trunk rule, scan chains, hand-off views) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks, tool notes |
