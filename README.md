# Enns-NLC

Enns-NLC is a perturbation nonlinearity compensator for a 130-GBd
dual-polarization 16-QAM coherent receiver. Every clock it takes eight symbols
of each polarization from the MIMO equalizer, estimates each symbol's
nonlinear distortion from triplet products of its neighbours' tentative
decisions, removes it, applies a phase term and passes the symbols on to
carrier recovery. It is an ASAP7 hard macro at 1.125 GHz (889 ps): sixteen
copies of the hardened tile `nlc_tile`, one per lane and polarization, inside
the top `nlc_top` with the slicer, the spine, a control ring node and the
register bank.

![routed top, run T7: sixteen tiles in four rows beside the spine band, with the band's routing and the tiles' pin channels](runs/top_routed.png)

The design is not signed off. The tile passes sign-off (SIGNOFF PASS, run
`nlc_tile` on E3, built at abb26ed). The top (T7, built at 7b4f4d3) is routed
without router violations and through GDS, and sign-off fails it on slew,
timing at the ring ports and on `scan_out` in `func`, the comparison of the
rewired tile scan inputs, static IR drop and V6 spacing in its power grid's
via stacks. Each miss stands in
`signoff/pending` with its figure and cause, and `runs/signoff-first-pass.rst`
gives the reports. The RTL is frozen at 992a507.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 889 ps at SS, hold at SS and FF, both modes, 27/8 ps uncertainty, 5% OCV | tile: setup +4.1 ps, hold +6.9 ps (sign-off, all corners and modes); top: setup -27.2 ps at SS (ring ports, 123 endpoints), hold -73.7 ps at FF (ring ports, 31 endpoints), `scan_out` in func -329 ps | tile E3; top T7 (sign-off run nlc_top at 2fd8e33) |
| throughput | 8 symbols per polarization per cycle | 8 | sign-off bench, both levels |
| latency | constant, at most 22 cycles | 18, constant | sign-off bench, both levels |
| modes | func and shift, full scan, clock gating | tile: 2,290 scan flops in two chains, shift simulated through both; top: 3,986 scan flops in 32 chains, each through one tile chain | E3; T7 |
| triplets | 16 to 32, nearest 28,000 cells a tile | 16 (31,313 cells synthesized, 38,505 at 24) | S1, S2 at 45b2660 |
| cells | about 464,000 placed | 543,428 routed (16 x 32,187 + 28,436) | E3, T7 |
| tile outline | 2:1 at 58% starting utilization | die 119.934 x 61.020 um (7,318.4 um2), core 2.001:1 at 56.9% | P2 to E3 |
| top outline | about 2.5:1, channels of 10 um at most | die 672.408 x 278.640 um (187,359.8 um2), 2.41:1, channels 8.68 um | T1 to T7 |
| edges | buses and ring on the south edge, interleaved; tile pins facing the spine | 846 pins on the south edge inside the band; tiles R0 left, MY right | T7 |
| layers | tile to M6, top to M7, M8 and M9 grid only | tile routes M2 to M6, supply pins M6; top routes M2 to M7, supply pins M9 and, in this layout, M8 at the east and west edges (pending) | E3, T7 |
| Vt mix | SLVT at most 25% of cells at each level | tile 7.5%, top 0% | E3, T7 |
| IR drop | 3% per rail (2% top, 1% tile) | tile 0.94% (sign-off); top 6.05% VDD, 5.11% VSS at the tiles' pins, fed at M9 bumps 50 um apart per rail (sign-off) | E3; T7 |
| power | from the sustained workload | tile 22.36 mW at TT; top 391.9 mW with the sixteen tiles, 34.2 mW of it in the top's own cells (sign-off) | E3; T7 |
| slice placement | registers in bit order, within 2 um, on the routed tile | 34 of 34 groups in order and in place | E3 |
| clock trees | built from a plan, latency matched across the levels | tile: 218.5 to 254.9 ps at SS (skew 36.5 ps); top: balanced after the tree (tiles' flops 706 to 724 ps, registers 701 ps at SS), but routed the tiles' flops are 48 ps late on average at SS and 52 ps at FF (`make clock-report`) | E3; T7 |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top FAIL on slack, electrical, equiv, rtl, ir and drc (46,403 V6 spacing markers in the grid), 23 checks pass; mutants, coverage (100%), bench and gate-level bench pass at both | nlc_tile at 8dadad1, nlc_top at 2fd8e33 |
| flat timing | boundary hold 25 ps at SS and FF, both modes | not conclusive: the top's SPEF leaves 2,360 drivers unannotated; read as -103.1 ps (SS) and -132.9 ps (FF) spine-to-tile hold in func | T7 with E3 |

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

One pending item is a limit of `signoff` itself (rows starting with `tool:`):
the comparisons `equiv` and `rtl` count the inputs of a hardened block, and
every tile's `scan_in` is rewired by scan to the end of a top chain, while
`[[inserted]]` accepts only the top's own ports. The top's scan shift
simulation through all 32 chains and sign-off's gate-level bench on the final
netlist stand in for it.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. Only
`signoff`'s SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 18 minutes): model self-test, bench, mutants and coverage through `signoff`, the tile through global placement with the project's placement gate and floorplan check, the own scan shift, reset and Vt checks, and `signoff run --early` on both levels |
| `make flat-timing` | flat timing of the top with its sixteen tiles in func, shift and scan_free (scan_en free) at SS and FF, with the boundary hold margin |
| `make checks LEVEL=tile` (or `top`), `make check-slices` | the project's own checks of a level's database: scan shift through every chain, no control output unknown after reset, SLVT share, slice placement |
| `make tile-place`, `make tile-cts`, `make tile-route`, `make tile-final` | the tile through ORFS with the project's hooks |
| `make tile-eco` | timing repair on the routed tile (the `eco` variant), then its final report and GDS |
| `make tile-views` | the routed tile's LEF abstract and SS, TT and FF Liberty, each corner in a session of its own |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-route`, `make top-final` | the top, with the tile as a macro |
| `make top-power-sources` | writes sign-off's bump sources (`signoff/nlc_top_power.toml`) from the top's grid |
| `make clock-report LEVEL=tile` (or `top`) | clock insertion and skew by branch at SS and FF |
| `make check-floorplan LEVEL=tile` (or `top`), `make ir-split` | floorplan and scan targets of a level's database; the IR split between the levels from both sign-off reports |
| `make handoff` | GDS, LEF, SS/TT/FF Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, ECO included, and runs `signoff run` on each, the own checks and flat timing (hours, outside CI) |
| `signoff run signoff/nlc_top.toml` | sign-off of the top; `signoff/nlc_tile.toml` for the tile |

`build/` holds every result and is not kept in the repository.

## Documents

- `doc/plan.rst`: the specification, with the function, pipeline, clocking,
  scan and floorplan.
- `doc/interface.rst`: ports, packets, registers, commit and reset behaviour.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
