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
and `abus_top`, the spine with the eight tile instances.

![routed top](doc/images/top_routed.png)

The routed top: eight tiles in two rows around the spine, the notches of the
tiles facing the die's edges. The routed tile is in `doc/images/tile_routed.png`.

## Sign-off

`make signoff` builds both levels from the sources to GDS, runs `signoff` at
each level, then the project's own checks, and writes
`build/signoff/summary.txt` (`runs/make-signoff.rst`). Figures are from its
second run on a clean clone (`make-signoff-2`); the tile, the top
and their sign-off reports are the same as those of the runs in
`runs/tile-signoff.rst` and `runs/signoff.csv`.

| | `abus_tile` | `abus_top` |
|---|---|---|
| verdict | SIGNOFF PASS (27 checks) | SIGNOFF OPEN (29 checks pass; `slack` open: one hold endpoint, pending) |
| WNS, TNS at SS, `func` | +10.9 ps, 0 | +95.2 ps, 0 |
| WNS at SS, `shift` (10 ns) | +7,735 ps | +512 ps |
| worst hold at FF, both modes | +0.165 ps | -0.261 ps, 1 of 5,797 endpoints |
| DRC violations (deck windows) | 0 (36 of 72) | 0 (140 of 700) |
| router violations | 0 | 0 |
| IR drop at 1x, VDD / VSS | 0.329% / 0.334% from the tile's pins (limit 0.8%) | 0.726% / 0.547% from the bumps (limit 1.6%) |
| IR drop at 1.25x, own check, worst instance | | VDD 1.13%, VSS 1.23% bump to tile cell (`u_tile4`, `u_tile6`; limit 3%) |
| power at SS, `test=workload` | 7.79 mW | 66.0 mW, of which 62.3 mW in the eight tiles |
| SLVT share of cells | 14.6% of 25,507 | 7.1% of 9,219 |
| run time | flow 121 min, 113 of it the route stage (`make-signoff-1`); sign-off 25 min | flow 35 min (`make-signoff-1`); sign-off 42 min |

The top's only miss is hold at FF on `u_spine.u_regs.ack_rdata[3]` to
`u_spine.u_axi_bridge.s_axi_rdata[3]`, from `core_clk` to `axi_clk`, by
0.26 ps; flat timing across both levels (`own-timing-flat`) finds the same
path, by 0.3 ps. It stands in `signoff/pending`. The worst setup and hold
paths of each level and mode are in `runs/paths/`, and the drop maps of each
rail at the workload's power in `doc/images/ir_tile_VDD.png`,
`ir_tile_VSS.png`, `ir_top_VDD.png` and `ir_top_VSS.png`.

![VDD drop at the top](doc/images/ir_top_VDD.png)

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| sign-off at both levels | SIGNOFF PASS | tile PASS; top OPEN on one hold endpoint (-0.26 ps) | `make-signoff-2` |
| throughput | at least 980 beats per 1,000 cycles | 990 | bench `test=workload`, `make-signoff-2` |
| uncontended grant | at most 5 cycles | 4 (own-tile write 9 cycles after the take) | bench `test=latency`, `ci-3095392` |
| tile crossing | exactly 1 cycle | 1, every captured beat | bench, all runs, `ci-3095392` |
| tile cells | 19,000 planned | 19,627 after synthesis (`GROUPS` = 96), 25,507 routed | `make-signoff-2` |
| top cells | 10,000 planned | 2,037 after synthesis, 9,219 routed (port, hold and clock buffers) | `make-signoff-2` |
| tile utilization | 52% | 51.6% over the L after placement, 61.3% routed | `make-signoff-2` (`own-floorplan-top`) |
| channels between tiles | at most 10 um | 3.984 um | `make-signoff-2` (`own-floorplan-top`) |
| setup at SS | WNS 0 | tile +10.9 ps, top +95.2 ps | `make-signoff-2` |
| hold at FF | 0 | tile +0.165 ps, top -0.261 ps | `make-signoff-2` |
| SLVT share | at most 32% of cells | tile 14.6%, top 7.1% | `make-signoff-2` |
| static IR drop, tile | 0.8% per rail at 1x | 0.33% | `make-signoff-2` |
| static IR drop, bumps to tile pins | 1.6% per rail at 1x | 0.73% VDD, 0.55% VSS | `make-signoff-2` |
| IR drop, bump to tile cell | 3% per rail at 1.25x | 1.13% VDD, 1.23% VSS | `make-signoff-2` (`own-ir`) |
| grid after routing | not thinned | every grid shape unchanged at both levels | `make-signoff-2` (`own-grid`) |
| clock at the port registers | | tile and spine registers within 35.6 ps of the mean at SS, 23.8 ps at FF | `make-signoff-2` (`own-clock`) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | signoff `mutants`, `make-signoff-2` |
| coverage | 90% of lines and branches | 100% of lines, 100% of branches | signoff `coverage`, `make-signoff-2` |
| CI time | about 20 minutes | 18 min 50 s at 8 threads, two lanes, beside a sign-off run | `ci-145f63c` |

## RTL freeze

The RTL is frozen at commit `84fed92`, the last change to `rtl/`; the freeze
is declared with the sign-off runs above. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
first whole sign-off runs called for none: every RTL-level check (bench,
coverage, mutants, equivalence, gate-level simulation, structure with the
register map's `[[allow]]` entries) passes at both levels.

The frozen netlist gives the tile 19,627 cells after synthesis and 3,210 um2
of placed cells, which at 52% of the L gives the tile outline of
116.64 x 58.32 um with a 29.16 x 19.98 um notch (6,220 um2), and with
3.984 um channels a die of 498.58 x 134.73 um.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking testbench and its reference model; `model/protocol/` holds the Murphi models |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, by level |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review, power grid plan |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/`, `tests/cases/` | the project's own checks and their bad inputs |

## Tools

The project needs the tools of the `chip` machine image: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), the ASAP7 kit (`$PDK_ROOT`), Yosys with
`read_slang`, Verilator, Icarus Verilog, and the installed sign-off command
`signoff`, which judges every level. `make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: CI's checks on every landing (`make ci`) |
| `make signoff` | both levels to GDS, `signoff` at each level, the own checks, and `build/signoff/summary.txt` (about four hours at `THREADS=5`) |
| `make tile-place`, `make top-place` | a level through placement, each stage saving a database under `build/` |
| `make tile-cts tile-route tile-final`, `make top-cts top-route top-final` | the back end of each level, to GDS |
| `make own-scan own-xprop own-floorplan-top own-timing-flat own-ir own-grid own-clock` | the project's own checks of what `signoff` does not measure (`runs/own-checks.rst`) |
| `make images` | the layout pictures in `doc/images/` |
| `scripts/path_excerpts.sh` | the worst paths of each level and mode, from the sign-off reports, into `runs/paths/` |
| `make model` | the protocol models (outside CI, about 6 minutes) |

Each stage is redone when the content of its inputs changes, so a `build/`
folder kept from an earlier checkout is reused where it still fits.

## Open items

Nothing is signed off at the top yet. What is known to be open, with where it
was seen:

- Top hold at FF misses by 0.26 ps on one endpoint (`signoff/pending`). Hold
  repaired at global route with 20 ps of margin lost at least 20 ps to the extracted
  wires on that core-to-AXI path. A repair round on the routed database
  (extract, repair, route only what changed) diverged in the detailed router
  at both levels (133,084 and 275,761 markers in its first pass) and was
  dropped; why the router treats the kept wiring so is not known
  (`runs/top-first-signoff.rst`, `runs/tile-hold-eco.rst`).
- The tile's hold at FF has 0.165 ps to spare, on scan hops of the table
  registers; flat timing of the assembled bus found no worse path inside the
  tiles in this run, but there is no margin.
- `own-timing-flat` reports 2,790 drivers without parasitics in every
  session. Listed with `report_parasitic_annotation -report_unannotated`
  (func, SS), they are 2,767 dummy clock loads that the tree builder leaves
  with unconnected outputs (`clkload*`, 2,744 inside the tiles) and the 23
  unread AXI inputs; no driver of a loaded net is among them.
- `buffer_held_net` in `flow/common/scan.tcl` gives each `scan_en` buffer and
  the net it drives the same name, which Verilog does not allow. The final
  stage of each level renames those nets (`flow/common/names.tcl`); the scan
  stage itself is unchanged.
- The tile's detailed routing takes 96 minutes at 5 threads, most of it in
  the first three passes around the dense input edges, where 3,483 hold
  buffers sit (`runs/tile-route-m2.rst`).
- The GDS stream recipe is written twice, in `flow/tile.mk` and
  `flow/top.mk`; one make function could serve both.
- `scripts/check_floorplan.tcl` counts fill cells in the utilization, so it
  is run on the placed tile only.
- The first `make signoff` on a clean clone was brought up to later commits
  while it ran, which made its top run judge a tile GDS that the tile's run
  had not seen (`runs/make-signoff.rst`); the figures above are from the
  second run on that clone.
- With `test_mode` high, a write in flight across an AXI reset can be lost;
  the interface leaves that case undefined (`doc/interface.rst`, "Test mode").
