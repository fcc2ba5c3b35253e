# Mesolite-SPR

Mesolite-SPR is the flow-affinity engine of a service-chaining gateway. It
keeps open flows on their service member while a service path is
rebalanced: each cycle it takes one lookup on a 128-bit credit link, hashes
the flow key, looks the flow up in an 8-bank affinity table of 16,384 flows
and two member tables, and returns the member nine cycles later. A migration
cursor pins the open flows of a rebalanced path in bank slots that lookups
leave free. It is one flat block on ASAP7 at 1.125 GHz (889 ps), with about
47,000 synthesized cells and 20 SRAM macros.

![Placement of release 1.4, cells coloured by group](doc/images/layout_1_4.png)
![Release 1.4's clock tree over the floorplan, nets by level from the clk pin](doc/images/clock_1_4.png)

The first picture is the placement of release 1.4: the front-end strip, the
spine and the eight bank and two member-table channels between the 20
macros. The second is its clock tree over the floorplan: the upper tree nets
by their level from the `clk` pin at the bottom left, and the macro clock
buffers with their nets. Both were drawn by `make readme-picture` on the
build of commit 9494609, whose view checksums are the release build's.
Release 1.3's pictures are `doc/images/layout_1_3.png` and `clock_1_3.png`,
the drawn trunk's (trial 12) `doc/images/clock.png`, and release 1.2's
placement with the ECO's cells in red `doc/images/layout_1_2.png`.

## Status

**Release 1.4** (`doc/release.rst`) is release 1.3 with two mends at the
ports: STATE[11:0] clears at the accepted MIGRATE, and BUSY answers given
because a walk runs are ordered ahead of its WALK_DONE (commit ed8384d,
tests in `tests/walk_order`). Its layout is a new run from synthesis with
release 1.3's flow, a hold trim stage after the routed ECO and a 5 ps port
margin in the routed stages (`runs/release_1_4.rst`). No ECO script or
netlist patch was written for it. `make signoff THREADS=7 SIGNOFF_JOBS=8`
as one command on a clean clone of commit 9494609 (build/ an empty link
under `/var/cache`, the lock beside it) gave
**SIGNOFF PASS** with `--record`: 28 checks passed, both release goals
among them (setup +11.99 ps, power 122.24 mW), and the view check repeated
every published checksum. The own checks passed but for the clock tree
check (span, latest register and the SS macro lead, below) and `make
trunk-rule` (the builder's 180 rule nets, all TAPER), and every bad case
that had run failed as it must. The last own check, the chip-enable step
without its lemmas in `make mutant-proofs-bad`, was still running when
these records were written, so make's exit status is not recorded; the
release is not signed off in full for the two failing checks. `runs/signoff.csv` holds that run's
recorded figures for `mesolite_spr`. CI passed on a clean clone of commit
107a0a8 (19 min at 4 threads beside the release run, empty HOME); the
commits after it change only documents and recorded figures.

**Release 1.3**, third build, is built from commit 8e3a758. `make signoff
THREADS=7 SIGNOFF_JOBS=8` on a clean clone of commit 0b18edd (1 h 47 min)
gave **SIGNOFF PASS** with `--record` (setup +11.27 ps, 122.58 mW), and its
own checks passed but for the clock tree check and `make trunk-rule`.
Release 1.3's first and second builds (commits 3fc17e9 and 8f44ae7) are
superseded, and their checksums are kept in `runs/views_1_3_first.sha256`
and `runs/views_1_3_second.sha256`.

**The main line** chooses its clock distribution by one setting,
`clock_distribution` in `flow/settings.tcl`: `builder`, the default, is
the tree of releases 1.3 and 1.4, and `trunk` the drawn trunk.

**The drawn trunk** (`clock_distribution trunk`) is the clock distribution
of the specification's "Clock tree" section: `clk` on the south edge below
the south member table, a trunk of LVT lines to 18 taps with a legal wide
rule, one builder subtree per tap, a balance on the router's estimate and
again on the extraction in the ECO, a one-step skew on the bank channels'
write registers, and the macro pairs on their region's tap. Its best
routed trial (trial 12, which also sizes each clock gate by the slew at its
loads) has setup +2.6 ps and 126.04 mW at sign-off, a register span of 65.7
/ 41.7 ps, a latest arrival of 438.9 / 282.2 ps, a macro lead of 52.4 /
36.1 ps at SS / FF, 1,486 hold buffers, 11.9% SLVT and 30 overflow edges.
`make signoff THREADS=8 SIGNOFF_JOBS=8` on a clean clone of commit ae1c946,
when the main line built the trunk, gave SIGNOFF OPEN with `--record` on the
two release goals (27 checks passed), and the own checks passed but for the
clock tree check and `make trunk-rule`. It is not released
(`runs/clock_distribution.rst`). With the setting at `trunk`, `make
check-views THREADS=8` on a clone of commit 0aa32fd rebuilt it with every
view checksum of trial 12 (`runs/views_trunk.sha256`). Those checksums are
of release 1.3's RTL and flow, so the trunk's view check fails on the main
line until the trunk is built again.

The two mutant survivors of release 1.2 (`core.sram_op` valid stuck at 1 in
the newest-copy select, member-table 0's chip enable stuck at 1) change
`rsp_data` only while `rsp_valid` is low, which the interface leaves free,
so no test can catch them. `make mutant-proofs` proves both equal to the RTL
at the ports with `rsp_data` masked by `rsp_valid`, by induction with
lemmas. The chip-enable proof needs its induction step split into 130
checks, which took 983 s on 8 processes. `make mutant-proofs-bad` fails as
it must on a mutant that changes `rsp_valid` and on the chip-enable step
without its lemmas. Both targets ran in 30 min at 8 threads on a clean clone
of commit 8a5d97d (`runs/mutant_proofs.rst`), and `make mutant-proofs`
passed again on release 1.4's RTL (commit ed8384d).

Releases 1.1 and 1.2 are built from commit 971f8df, where `make signoff`
rebuilds both, release 1.2 as a functional ECO on release 1.1's routed
database. They were signed off with only the limits file locked, so
re-running their sign-off needs the lock of that day. `make signoff
THREADS=8 SIGNOFF_JOBS=8` on a clean clone of 971f8df (2 h 17 min) gave
SIGNOFF PASS for both, and the own clock tree check failed on both.

| Target | Specification | Release 1.2 (f550101) | Release 1.3, third (8e3a758) | Release 1.4 (9494609) | Drawn trunk, trial 12 (3cdd526) | Run |
|---|---|---|---|---|---|---|
| Setup, `func` at SS | 889 ps, OCV 5%; release goal +10 ps | +1.8 ps | +11.3 ps, shift +7.73 ns | +12.0 ps, shift +7.34 ns | +2.6 ps | sign-off |
| Hold | SS, TT and FF, both modes | +11.4 ps at FF | +10.0 ps at FF | +10.4 ps at FF | +10.8 ps at FF | sign-off |
| Power at the workload | release goal 123.5 mW | 125.0 mW | 122.6 mW | 122.2 mW | 126.0 mW | sign-off |
| Clock power | reported | 10.8 mW | 8.8 mW | 8.5 mW | 12.0 mW | sign-off |
| Clock-pin slew | 60 ps at TT | 47.1 ps | 39.6 ps | 39.5 ps | 44.9 ps | sign-off clocks |
| Register span SS / FF | 50 / 30 ps | 83.3 / 48.1 ps | 84.7 / 60.7 ps | 76.2 / 57.6 ps | 65.7 / 41.7 ps | own check |
| Latest register SS / FF | 450 / 270 ps | 458.9 / 287.8 ps | 496.2 / 318.3 ps | 477.8 / 310.3 ps | 438.9 / 282.2 ps | own check |
| Macro lead SS / FF | 48-60 / 28-36 ps | 34.9 / 20.7 ps | 52.0 / 36.9 ps | 47.7 / 35.6 ps | 52.4 / 36.1 ps | own check |
| Hold buffers | reported | 3,367 | 1,156 | 2,097 | 1,486 | flow report |
| SLVT | at most 35% of cells | 26.5% | 10.5% | 10.1% | 11.9% | own check |
| Global-route overflow | pending item | 36 edges | 41 edges | 69 edges | 30 edges | flow report |
| IR drop | 3% per rail | 0.90% VSS | 0.91% VSS | 0.92% | 1.29% VSS | sign-off |
| Outline | at most 1.5:1, die at most 64,100 um2 | 64,064.7 um2, 1.49:1 | 64,087.1 um2, 1.49:1 | 64,042.3 um2, 1.49:1 | 64,087.1 um2, 1.49:1 | sign-off goals, own check |
| Latency, lookup rate, walk | 9 cycles, one a cycle, 8,000 cycles | 9, 100%, 3,912 | 9, 100%, 3,912 | 9, 100%, 3,912 | release 1.3's RTL | bench, sign-off |
| Cells | about 48,000 | 47,345 synthesized, 77,757 placed | 47,345 synthesized, 75,033 placed | 46,905 synthesized, 75,001 placed | 47,345 synthesized, 76,084 placed (flow) | sign-off size, flow report |

The setup, hold, power and IR figures rest on the macros' typical-only
Liberty (every path into or out of a macro is timed on its one typical
view) and, for power and IR, on the specification's macro powers, so they
are estimates.

Open, each with its record:

- The clock budgets of the specification: no layout meets all of them.
  Release 1.4 has a span of 76.2 / 57.6 ps, a latest register of 477.8 /
  310.3 ps and a macro lead of 47.7 / 35.6 ps, 0.3 ps under the SS band
  (`signoff/pending`). The write-register skew, which brought setup over its goal,
  costs 21 ps of span. The drawn trunk met the insertion budgets on trial 6
  and the FF span on trial 8, but those trials missed setup. Release 1.3's
  third build isolates its macro taps from the tree nets by a small buffer
  (trial P7): the macro lead is 52.0 / 36.9 ps, 0.9 ps over the FF band,
  the span fell by 7 ps and the hold buffers from 3,140 to 1,156. On such
  a tap the FF lead follows the SS lead at about 0.71, so the bands overlap
  only between about 48 and 50.5 ps at SS; trials P6 and P8 landed at 47.1
  / 33.7 and 43.7 / 31.2 ps.
- The drawn trunk's goals: trial 12 has +2.6 ps and 126.04 mW at sign-off.
  Trials 13 to 20 added HB delay cells to its balance, fitted each delay
  cell to its branch by measuring again, and left the short trunk lines at
  default width. Trial 15 reached the best span (56.1 / 38.7 ps) and half
  the hold buffers but lost 20 ps of setup in the flow, and none was kept.
  Trials 21 and 23 sized the builder's buffers by the slew at their loads,
  in the tree stage and in the routed ECO. Each cut the tree's power by
  1.3 mW at SS (default activity) but ended at -39.8 and -16.8 ps in the
  flow, and even with that cut the trunk would end near 124.3 mW; trial
  22's wider spacing for long late nets changed no net. None was kept.
- `make trunk-rule` fails on releases 1.3 and 1.4 (on release 1.4, 180 rule
  nets and all 6,024 of their entries TAPER): on release 1.3 the builder's 268 upper tree nets
  carry a rule of twice each layer's width and spacing, which is not in the
  layers' width tables, so all 9,541 of their routed entries are TAPER and
  the tree is routed at default width (finding C1). It fails on the drawn
  trunk too: on trial 12, TAPER pieces of up to 3.3 um on 4 of 27 nets, and
  on trial 20, which left the short lines at default width, pieces of up to
  9.6 um at the centre lines' drivers.
- Global-route overflow (69 edges on release 1.4, 41 on release 1.3's
  third build, 30 on trial 12); detailed routing is clean.
- The flow reads the ports against a reference register that can arrive
  earlier than sign-off's (3.3 ps on release 1.4's first build), so the
  routed stages add a 5 ps port margin that the flow does not measure
  (`runs/release_1_4.rst`).
- The spine-centre logic has no placement region (`runs/spine_placement.rst`).
- Equivalence is proved in functional mode only, and in sign-off's rtl check
  27 of 46,599 compare points (the CRC bits of the hash register) rest on
  20,000 random cycles (`runs/equivalence.rst`).
- The flow's own equivalence job gives no answer on a netlist behind the
  clock tree, so `make equiv` proves the placed netlist before the tree
  (`runs/walk_stall_netlist_patch.rst`).
- The scan enable reaches five flops through 33 repeaters.
- Walks under traffic that reads one bank or one member-table macro every
  cycle with changing rows still stall; the block reports them.

The release notes give the views' checksums of each release and what
changed.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the walk order bench (`make walk-order`) and its failing case on
the RTL before its fix (`make walk-order-bad`), the flow through detailed
placement with its constraint, macro and
supply checks, the floorplan check, equivalence of the placed netlist with
the RTL, and the early sign-off on the placed DEF. Other targets: `make
place`, `make final`, `make handoff`, `make check-views`, `make walk-gap`,
`make clock-levels` (the tree by level at SS and FF), `make trunk-rule`,
`make clock-picture`, `make clock-check-route`, `make mutant-proofs` and
`make mutant-proofs-bad` (30 min at 8 threads, outside CI), `make model`
(outside CI), and `make signoff`, which rebuilds the design from synthesis,
runs the sign-off command with `--record` and then the own checks, the two
mutant proof targets among them. Release 1.4 is rebuilt with `make signoff
THREADS=7 SIGNOFF_JOBS=8` on a clean clone; its views repeat their checksums
only at that thread count. The drawn trunk is built with
`clock_distribution` set to `trunk` in `flow/settings.tcl`, at 8 threads.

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
| `tests/` | own test inputs (`cases/`), scan-shift, four-state, walk-gap and walk-order benches, bad inputs for the view check |
| `model/` | Murphi models |
| `constraints/` | SDC for `func` and `shift`, and for the hand-off views |
| `flow/` | one layout script per stage, settings by stage |
| `scripts/` | own checks (floorplan, outline, SLVT share, clock tree and its levels, trunk rule, scan chains, hand-off views) |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes, release notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | tool command lines, synthesis script, hooks, tool notes |
