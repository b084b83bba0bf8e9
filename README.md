# Jasperware-ABUS

Jasperware-ABUS is the activation broadcast bus of an eight-core camera NPU,
implemented in ASAP7 at 1.0 GHz. Each core hands its output-channel slice to
its own tile as 256-bit beats of 32 INT8 channels. Once the spine's arbiter
grants the bus, the tile injects the slice onto a 256-bit ring through all
eight tiles. Every tile captures the beats whose channel group its core
subscribes to, rotates their 32-bit lanes by the row address and writes them to
the core's four 64-bit banks. The spine releases the producer when every tile
has committed the slice, and swaps the double-buffered tables, loaded over
AXI4-Lite, at each layer end.

The design has two levels: `abus_tile`, hardened once and placed eight times,
and `abus_top`, the spine with the eight tile instances, its own power grid
up to M9 and a bump array on a 40 um pitch.

![routed top](doc/images/top_routed.png)

The routed top of `release-1.0`: eight tiles in two rows around the spine,
with the notches, kept clear for the cores' banks, at the die's edges.

## Release 1.0.1

Release 1.0.1 is commit `b8e13b1` (tag `v1.0.1`). Both levels are signed off
with the release bars, `SIGNOFF PASS` at `abus_tile` (28 checks) and
`abus_top` (30 checks), with power, and the IR drop at that power, counted
over the workload's full-rate window; the project's eight own checks pass,
and `signoff/pending` is empty. The layout is release 1.0's: the routed DEFs
and netlists of both levels are byte for byte the same.

The release run, `release-1.0.1` (`runs/release-1.0.1.rst`), is
`make release` with no variable set (so at the default `THREADS=5`) on a
clean clone of `b8e13b1` with an empty `build/` folder: `make signoff` with
the release bars at both levels and the own checks (2 h 21 min), then
`make handoff` (21 views written and read back; 4 min); 2 h 25 min in all,
from 22:06 to 00:32 UTC. Every figure below is from `release-1.0.1` unless
its row names another run.

Release 1.0's power and IR figures were averages over the whole workload run
(27.2 us), less than half of which is the full-rate broadcast that the
requirements call the peak workload: 7.53 mW a tile and 63.8 mW for the bus,
with drops of 0.345% / 0.357% in the tile and 0.675% / 0.599% from the
bumps. `window-1.0` (`runs/window-1.0.rst`) measured them again over the
window from `workload_start_ns` to `workload_end_ns` (6,205 to 18,609 ns) on
release 1.0's layout, and `release-1.0.1` reproduced its figures; they
replace release 1.0's. Release 1.0's bump-to-cell figures and drop maps were
at `own-ir`'s own toggle-rate estimate of the power; they are now at
sign-off's instance powers over the window.

## Release 1.0

Release 1.0 was commit `a5d02eb` (tag `v1.0`), run as `release-1.0`
(`runs/release-1.0.rst`): `THREADS=5 make release` on a clean clone, 4 h 38
min. Its layout and timing figures stand; its power and IR figures are
replaced as above.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off, both levels | SIGNOFF PASS with the release bars | tile PASS (28 checks), top PASS (30 checks), power over the full-rate window | `release-1.0.1` |
| own checks | all pass | 8 of 8 | `release-1.0.1` |
| setup at SS, `func` (1.0 ns) | WNS 0 | tile +11.2 ps, top +104.3 ps; TNS 0 | `release-1.0.1` |
| setup at SS, `shift` (10 ns) | WNS 0 | tile +7,660 ps, top +505 ps | `release-1.0.1` |
| hold at FF, both modes | 0 | tile +11.6 ps, top +11.1 ps | `release-1.0.1` |
| hold at FF, flat timing of the whole bus | 0 | +4.6 ps (`func`), +12.8 ps (`shift`) | `release-1.0.1` (`own-timing-flat`) |
| `axi_clk` registers against their `core_clk` partners | levelled | -4.0 ps at SS, -4.5 ps at FF | `release-1.0.1`, top's final stage |
| throughput | at least 980 beats per 1,000 cycles | 990 | bench `test=workload`, `release-1.0.1` |
| uncontended grant | at most 5 cycles | 4 (own-tile write 9 cycles after the take) | bench `test=latency`, in `release-1.0.1`'s sign-off runs |
| tile crossing | exactly 1 cycle | 1, every captured beat | bench, in `release-1.0.1`'s sign-off runs |
| DRC violations | 0 | tile 0 (36 of 72 windows), top 0 (140 of 700) | `release-1.0.1` |
| router violations | 0 | tile 0, top 0 | `release-1.0.1` |
| die area | tile at most 6,803 um2, top at most 67,200 um2 | 6,802.4 um2, 67,174 um2 | signoff `goals`, `release-1.0.1` |
| tile cells | 19,000 planned | 19,627 after synthesis, 23,032 routed | `release-1.0.1` |
| top cells | 10,000 planned | 2,037 after synthesis, 8,554 routed (port, hold and clock buffers); see `doc/specification.rst` | `release-1.0.1` |
| tile utilization | 52% | 51.2% of the L after placement (taps aside) | `release-1.0.1` (`own-floorplan-top`) |
| channels between tiles | at most 10 um | 3.984 um | `release-1.0.1` (`own-floorplan-top`) |
| SLVT share | at most 32% of cells | tile 16.2% of 23,032, top 7.7% of 8,554 | `release-1.0.1` |
| power at SS, `test=workload`, full-rate window | | tile 10.44 mW; top 87.6 mW, 83.5 mW of it in the tiles | `release-1.0.1` |
| static IR drop in the tile, 1x | 0.8% per rail | VDD 0.410%, VSS 0.370% | `release-1.0.1` |
| static IR drop, bumps to tile pins, 1x | 1.6% per rail | VDD 0.731%, VSS 0.660% | `release-1.0.1` |
| IR drop, bump to tile cell, 1.25x | 3% per rail | VDD 1.05%, VSS 1.04% (worst instance), at 1.25 times the windowed power | `release-1.0.1` (`own-ir`) |
| grid after routing | not thinned | every grid shape unchanged at both levels | `release-1.0.1` (`own-grid`) |
| hand-off views | built and read back | 21 views, both levels | `release-1.0.1` (`make handoff`) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff `mutants`, `release-1.0.1` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | signoff `coverage`, `release-1.0.1` |
| CI time | about 20 minutes | 12 min 4 s at `b8e13b1`, beside the release run | `release-1.0.1` |

The worst setup and hold paths of each level and mode are in `runs/paths/`.
The drop maps of each rail, at the windowed workload power, are in
`doc/images/` (`ir_top_VDD.png` and the others), and the bump map, strap
stack, drop budget and bump-to-cell drop of every tile instance in
`doc/power_grid.rst`. `runs/signoff.csv` holds the figures that
`make-signoff-3` recorded, with `power_mw` as `window-1.0` recorded it; the
release runs of `release-1.0.1` compared theirs with it and found them
within every bar.

## Closed and open

Closed: every check of `signoff` at both levels, with the release bars, and
every own check. The first whole runs missed hold between the top's clock
domains, which the levelled `axi_clk` tree mended
(`runs/top-axi-balance.rst`); the tile's hold buffers fell from 3,630 to
1,151 once the scan chains followed the clock tree
(`runs/tile-hold-restitch.rst`); and an ECO stage repairs the routed
databases (`runs/top-eco.rst`).

Open, none of them a sign-off miss:

- The tile's route stage takes 73 to 123 minutes at 5 threads for the same
  result: 73 in `release-1.0.1`, 123 in `release-1.0`, with the router's CPU
  time in the same ratio, so the machine's speed sets much of it
  (`runs/release-1.0.1.rst`). Router passes 0 to 3 take most of it, spread
  evenly over the die; the restitched chains added 13 minutes
  (`runs/tile-route-time.rst`).
- An ECO that reroutes any net costs nearly a full route (95 minutes for 187
  hold buffers in the tile). The router's checker reads 320 (tile) and 68
  (top) markers in each stored routed database, most of them on one net's own
  shapes, which the route stage ended without; fill is not the cause, and
  what is has not been found (`runs/tile-route-time.rst`). Vt swaps, which
  touch no wire, avoid the router.
- The `axi_clk` chain is sized on the clock stage's wire estimates (M7); the
  route stage does not level the two domains again.
- Flat timing of the whole bus keeps 4.6 ps of hold at FF against 11.6 ps in
  the tile alone, on a producer input of `u_tile2`.
- `own-timing-flat` reports 2,797 drivers without parasitics: 2,766 dummy
  clock loads (`clkload*`), 23 unread AXI inputs, and in each tile one
  repeater (`wire3275`) that drives a net with no load (`RSZ-0104`).
- In the top's GDS, 132 cells carry their shapes twice, once from the kit's
  GDS and once from the tile's; the shapes coincide and DRC and LVS pass.
- The comment in `flow/top/pdn.tcl` on where the M9 groups sit is 0.8 um off
  the drawn straps; `doc/power_grid.rst` gives the drawn positions.
- `scripts/release.sh` and `scripts/signoff_all.sh` each define the same
  small step-timing function.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is not in the power or drop figures.
- `own-ir` counts the layout's cells that sign-off's power table leaves out
  (none in `release-1.0.1`) but does not fail on them; they would draw
  nothing (`runs/own-checks.rst`).

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: CI's checks on every landing (`make ci`), about 20 minutes |
| `make release` | the release run of a clean checkout: `make signoff` with `signoff`'s release bars at both levels (`SIGNOFF_RELEASE=1`), then `make handoff`; steps and times in `build/release/` |
| `make signoff` | both levels to GDS, `signoff` at each level, the own checks, and `build/signoff/summary.txt`; with `SIGNOFF_RECORD=1` the runs also write `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, the bump map), each read back once, with `MANIFEST.tsv` (`doc/handoff.rst`) |
| `make tile-place`, `make top-place` | a level through placement, each stage saving a database under `build/` |
| `make tile-cts tile-route tile-eco tile-final`, `make top-cts top-route top-eco top-final` | the back end of each level, to GDS |
| `make own-checks` | the project's own checks of what `signoff` does not measure (`runs/own-checks.rst`) |
| `make images` | the layout pictures in `doc/images/` |
| `scripts/path_excerpts.sh` | the worst paths of each level and mode, from the sign-off reports, into `runs/paths/` |
| `make model` | the protocol models (outside CI, about 6 minutes) |

The flows repeat exactly only at a fixed thread count. `THREADS` defaults to
5, the count at which the released layout was made, and every figure above
is at 5. A run at another count makes another layout, which is not the
released one and is not signed off by these figures. Each stage is redone when the content of
its inputs changes, so a `build/` folder kept from an earlier checkout is
reused where it still fits.

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit (`$PDK_ROOT`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), and the installed sign-off command `signoff`, which judges
every level. `make model` also needs Debian's `rumur`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; frozen at `84fed92` |
| `tb/`, `model/` | the self-checking testbench and its reference model; `model/protocol/` holds the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, by level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, bump-to-grid plan, integration notes, hand-off views |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |
