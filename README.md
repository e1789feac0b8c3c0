# Silene-GSR

Silene-GSR is the Gaussian-splatting training rasterizer of a headset 3D-capture
accelerator, built as an ASAP7 hard macro for 900 MHz. It renders one screen
tile of 16 rows by 8 pixels from a depth-sorted Gaussian stream in a forward
pass, and back-propagates the per-pixel loss gradient through the same tile in
a backward pass. Frozen Gaussian groups are cached in eight 256x128 SRAMs. The
top, `silene_gsr`, holds the four AXI4-Stream ports, the sequencer, the record
broadcast, the reduction tree, the group cache and the register port. Sixteen
copies of one hardened tile, `gsr_lane`, each own one pixel row.

![Routed top, silene_gsr](runs/silene_gsr.png)

Release 1.3 is commit `d72c0d4` and its closing run below. **Both levels
give SIGNOFF PASS under the sign-off command's release bars, with the lock
check passing, and `make handoff` writes and checks every view.** `make
signoff` from a clean clone of commit `1184a6b`, whose own checks add the
four-state simulation through reset, rebuilt the same layouts byte for
byte, gave SIGNOFF PASS at both levels and passed every own check
(`runs/signoff-four-state.rst`). Release 1.3 cuts the workload power of the
block from 356.8 to 249.5 mW (estimate) and of a tile from 18.9 to
12.2 mW. The previous release, 1.2, is commit `e3a7d7e`. Open: the top's
cell area, 9,143 um2 against the target of 9,101, and the Liberty views
check, outside `make signoff`, which fails at SS on 42 arcs of 2,870, all
on the pessimistic side for the neighbour (`signoff/pending`). The history of the closing runs is in `runs/`.

## Targets and results

The table compares the requirements with the measured figures. Every figure
comes from the closing run, `make release` from a clean clone of commit
`d72c0d4` beside the project's checkout: both levels' sign-off under the
release bars (excerpts `runs/gsr_lane-signoff.txt` and
`runs/silene_gsr-signoff.txt`), the own checks as named, and `make handoff`
(`runs/release-1.3.rst`), except the four-state row, which comes from
`make signoff` of `1184a6b`. That run rebuilt the same layouts and gave the
same figures, and later commits change no layout. The SRAM has a
typical view only, so every figure that includes its timing or power is an
estimate.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, tile | slack >= 0 at 1.111 ns; +25 ps since release 1.2 | +40.2 ps | tile sign-off |
| Core clock, setup at SS, top | slack >= 0 at 1.111 ns; +25 ps since release 1.2 | +47.7 ps | top sign-off |
| Hold at FF, tile and top | slack >= 0; +5 ps since release 1.2 | +10.2 ps, +13.2 ps | sign-off runs |
| Flat timing across both levels | met at SS and FF, both modes; +20 ps setup and +5 ps hold since release 1.2 | func: setup +22.3 ps (SS), hold +10.2 ps (FF); shift: +924.3 ps, +10.2 ps | `checks-flat` |
| Power at the workload, whole block | at most 333 mW (release 1.3) | 249.5 mW, estimate | top sign-off |
| Power at the workload, one tile | at most 17.3 mW (release 1.3) | 12.16 mW | tile sign-off |
| Lockup latches, one tile | at most 100 (release 1.3) | 55 | `checks-scan` |
| Cell area, one tile | under 8,201 um2 (release 1.3) | 8,139 um2 | tile sign-off |
| Cell area, top | at most 9,101 um2 (release 1.3) | 9,143 um2, **missed** | top sign-off |
| Hold repair cells | at most 600 a tile, 8,500 at the top | 557 a tile, 6,327 at the top | `checks-hold` |
| Throughput, cycles per item over pixels per lane | at most 1 | 8 / 8 = 1.0 | bench `workload` |
| PIXELS | 8 to 16, nearest 430,000 cells | 8 | `runs/sizing.rst` |
| Cells, 16 tiles and the top | about 430,000 planned; about 750,000 at `PIXELS` 8 as corrected at the first synthesis (`runs/sizing.rst`) | 749,284 synthesized; 16 x 49,009 + 55,429 placed | sign-off runs, `checks-vt` |
| Tile cells | ceiling 52,000 | 45,328 synthesized, 49,009 placed | tile sign-off |
| Cache read to lane input | at most 4 cycles | 3 | `checks-cache` |
| Tile utilization, placed scan netlist | 58% | 57.85% of the frozen core | `runs/power-recovery.rst` |
| Channels between tiles | at most 12 um | 12 um | `checks-floorplan` |
| Outline, about 3:2 | fixed at freeze | top 685.368 x 476.280 um, tile 147.312 x 99.360 um | sign-off goals |
| Vt mix after recovery, tile | SLVT <= 28%, RVT >= 35% | SLVT 8.3%, RVT 65.4% (before 18.8%, 52.1%) | `checks-vt` |
| Vt mix after recovery, top | SLVT <= 28%, RVT >= 35% | SLVT 0.4%, RVT 98.6% (before 3.2%, 86.8%) | `checks-vt` |
| TT leakage, tile and whole top | reported | 0.104 mW and 2.71 mW, estimate (before recovery 0.162 and 3.70 mW) | `checks-vt` |
| Static IR drop | 2% per rail, 0.5% tile and 1.5% top | 0.28% and 0.97% | sign-off runs |
| Clock slew, own check, every clock pin | at most 60 ps at SS, TT and FF | tile 47.5 ps; top 57.3 / 48.3 / 45.2 ps, 0 pins over | `checks-clock` |
| Clock skew and insertion at SS | reported | tile 32.4 / 201.4 ps, top 217.8 / 1174.3 ps, flat 217.8 / 1162.5 ps | `checks-clock` |
| Clock skew and insertion at FF | reported | tile 22.1 / 127.9 ps, top 129.2 / 698.4 ps, flat 130.1 / 686.3 ps | `checks-clock` |
| Control outputs after reset, four-state simulation of the RTL | no unknown `tvalid`, `tready`, `tlast` or `reg_ack` | none unknown (`xcheck`, `PIXELS` 8, 3,346 cycles) | `checks-four-state`, `make signoff` of `1184a6b` |
| Scan shift | every chain | 2 tile chains of 4,932 flops with 20 and 35 lockup latches, 9 top chains (8 of 21,215 and 21,216 cycles) with 489 | `checks-scan` |

Release 1.3 is compared with releases 1.1 and 1.2 below, each from its
closing run. Hold cells are counted by `scripts/hold_cells.py`
(`checks-hold`), power is sign-off's at the workload (with the SRAM's
typical-only model, an estimate), and area is sign-off's cell area. Power by
unit and cell class is in `runs/power-recovery.rst`.

| Figure | Release 1.1 (`a706e63`) | Release 1.2 (`e3a7d7e`) | Release 1.3 (`d72c0d4`) |
|---|---|---|---|
| Power at the workload, whole block | 351.2 mW | 356.8 mW | 249.5 mW |
| one tile | 18.5 mW | 18.87 mW | 12.16 mW |
| of it clock, sequential, combinational | -- | 4.27, 9.27, 5.33 mW | 2.94, 5.54, 3.68 mW |
| the top's own cells | -- | 10.6 mW | 10.5 mW |
| Lockup latches, top and one tile | 0, 0 | 1,326, 802 | 489, 55 |
| Hold cells, top | 21,334 | 4,744 | 6,327 |
| on register data pins alone | 10,084 | 4,222 | 5,664 |
| on scan inputs, SRAM inputs, tile inputs, output ports | 9,235, 1,008, 468, 539 | 6, 366, 92, 58 | 10, 364, 172, 117 |
| Hold cells, one tile | 1,838 | 453 | 557 |
| Placed cells, top and one tile | 70,474, 49,846 | 53,898, 49,655 | 55,429, 49,009 |
| Cell area, top and one tile | 10,107, 8,201 um2 | 9,101, 8,306 um2 | 9,143, 8,139 um2 |
| Setup at SS, top and tile sign-off | +34.9, +30.0 ps | +53.8, +41.6 ps | +47.7, +40.2 ps |
| Hold at FF, top and tile sign-off | +11.9, +2.7 ps | +9.2, +8.8 ps | +13.2, +10.2 ps |
| Flat setup at SS, flat hold at FF | +25.5, +10.6 ps | +39.2, +8.7 ps | +22.3, +10.2 ps |
| Top skew and insertion, SS | 132.1, 1,083.9 ps | 142.4, 1,052.4 ps | 217.8, 1,174.3 ps |
| Top skew and insertion, FF | 92.3, 646.1 ps | 106.2, 627.2 ps | 129.2, 698.4 ps |

## Status

Closed:
- Specification (`doc/specification.rst`) with the RTL freeze and its two
  later changes, interface, integration notes and the design review table.
- Bit-exact reference model, with a floating-point comparison of its accuracy.
- RTL of both levels. The testbench passes every run against the model at 8
  and 16 pixels, coverage and mutant bars are met (29 of 30 and 18 of 20
  caught at the top, 29 of 30 and 19 of 20 at the lane), and the stream
  slice changed after freeze is proved equal at its ports to the frozen one
  (`make formal-skid`).
- Both levels routed to GDS with SIGNOFF PASS in both modes at SS, TT and FF,
  under the release bars and with the lock check, from one clean clone
  (`make release`).
- The power job of release 1.3 (`runs/power-recovery.rst`): a clock gate over
  the lane's backward-only stages, scan chains stitched in the order of the
  clock tree with lockup latches only where skew needs them, and the top's
  clock tree settled for the new tile (the stream counter on the slices'
  branch, late clock gates taken one stage earlier, routed clock slew
  buffers). The block's power, the tile's power, latches and area, the hold
  cell limits and the slack targets are met.
- The clock networks of both levels meet the 60 ps slew limit at every
  corner and mode.
- Every own check of `make signoff` passes in its run on commit `1184a6b`
  (`runs/signoff-four-state.rst`): scan shift through every chain and its
  lockup latches, Vt mix and leakage, cache latency, clock networks with
  skew and insertion delay, the routed floorplans and chains of both
  levels, flat timing across both levels in both modes, the hold cell
  counts, and the four-state simulation of the RTL through reset, in which
  no control output is unknown.
- Hand-off views (`make handoff`): GDS of the top with the tiles, LEF, SS, TT
  and FF Liberty of both levels, netlists, SPEF of both levels at each
  corner, one standalone SDC per level, mode and corner, the pin-order file,
  the Vt and leakage reports and the checksums. Each SDC, read in a fresh
  timing session, times its level as its source does within the check's
  0.5 ps bound.

Open:
- The top's cell area, 9,143 um2 against release 1.3's target of 9,101 um2
  (`signoff/pending`): the tile's deeper tree left gated branches of the
  top late against the tiles' outputs, which took more hold cells, and the
  repair before the tree rebuffers the tiles' paths. Four attempts are
  recorded in `runs/power-recovery.rst`; the best, kept, gives 9,143.
- The top's register skew at SS is 217.8 ps on sign-off's extraction
  against 142.4 ps in release 1.2; the latest registers sit behind the
  routed clock slew buffers and the late gated branches. No limit binds
  it, and flat timing passes, but it was not brought back.
- The Liberty views check (`make views-compare`, run by hand after the
  hand-off) fails at SS on release 1.3, on 42 arcs of 2,870 (three on
  release 1.2): the views give the earliest change of 41 stream output bits
  up to 13.33 ps earlier than the routed top and ask 5.45 ps more setup of
  `s_dloss_tvalid`, all on the pessimistic side for the neighbour; FF
  passes. The output arcs' cause is the layout tool's reading of the stream
  slices' read multiplexer, as on releases 1.1 and 1.2; why release 1.3 has
  more was not traced (`signoff/pending`, `runs/silene_gsr-views.rst`).
- Flat setup at SS is +22.3 ps, 2.3 ps over its target, on the half-cycle
  hop from lockup latch `scan_lockup_224` to the scan input of
  `u_reduce.g_sum[3].word_q[22]`, as the flat check times it in functional
  mode; its cause was not traced.
- The top's routed hold repair stands in for the gap between the flow's
  extraction and sign-off's with a late clock derate of 1.075 and a 12 ps
  margin; the extractions themselves still differ, and a correction of the
  flow's extraction was not built.
- Sign-off's port budget helper counts lockup latches among the registers
  and may take one as the reference of a port budget. The hand-off SDCs
  keep the pin that sign-off takes at each corner.
- Three mutants survive at the top on the changed RTL: a constant bit of the
  stored loss word, `valid_pipe[9]` stuck at 1 in the gradient stage's pixel
  sweep, and a lane's `group_held` loading when no command arrives. The
  testbench is locked for the power job, so no test was added
  (`runs/power-recovery.rst`).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model checks and the lane test, the sign-off command's function
checks (lock, design, bench and coverage at both levels, mutants at the top),
the four-state simulation through reset, the tile's flow through placement with its floorplan, constraint, supply and
equivalence checks, and the early sign-off checks of both levels. It takes about 20
minutes.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on the tile and then on the top, and runs the project's own
checks (scan shift, Vt mix and leakage before and after recovery, clock
network slew, skew and insertion delay, cache latency, flat timing, the
routed floorplans, the hold repair cells and the four-state simulation of
the RTL through reset). `make checks-test` feeds the own checks bad inputs
and expects each to fail. `make handoff` gathers the views for chip integration,
and `make release` runs both under the sign-off command's release bars.
Other targets are listed at the head of the `Makefile`.

## Tools

The project needs the installed sign-off command `signoff`; only its verdict
SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and
equivalence tools, their versions and the step that each runs are listed in
`tools/README.rst`. Verilator, OpenROAD, KLayout and Python 3 are also used.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `model/` | reference model, accuracy check, table and case generators |
| `rtl/` | RTL of both levels and the wrappers |
| `tb/` | top-level testbench and simulation models of kit cells |
| `tests/` | generated cases, lane test, model comparison |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout scripts by stage, pin-order file |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and pending list |
| `runs/` | run table, run records and report excerpts |
| `tools/` | tool command lines, synthesis script, hooks and versions |
