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

![routed tile, run R1: flops red, with the slice registers in bit-order rows in the west half and the combine column beside them](runs/tile_routed.png)

The design is not signed off. Both levels are placed, and the tile is
routed with no router violations; neither level has been through a full
`signoff run` yet.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 889 ps at SS, hold at FF, 27/8 ps uncertainty | tile routed: -14.2 ps setup at SS on extracted parasitics, no hold violation (flow report, not sign-off); placed with slice placement -3.3 ps, after the tree +6.6 ps; top placed +2.0 ps setup at SS and +0.7 ps hold at FF | R1, P3 at d3f326e; T2 at 6c39bdd |
| throughput | 8 symbols per polarization per cycle | 8 | bench workload, 61c295b |
| latency | constant, at most 22 cycles | 18, constant | bench workload, 61c295b |
| modes | func and shift, full scan, clock gating | tile: 2,290 scan flops in two chains, 35 clock gates; top: 3,986 scan flops, 13 clock gates, 32 chains each through one tile chain | P2; T2 at 6c39bdd |
| triplets | 16 to 32, nearest 28,000 cells a tile | 16 (31,313 cells synthesized, 38,505 at 24) | S1, S2 at 45b2660 |
| cells | about 464,000 placed | 501,235 placed (16 x 30,186 + 18,259), 6% over | P2, T2 at 6c39bdd |
| tile outline | 2:1 at 58% starting utilization | 117.774 x 58.860 um core, 2.001:1, 56.9% | P2 |
| top outline | about 2.5:1, channels of 10 um at most | 672.4 x 278.6 um die, 2.41:1, channels 8.64 um | T1 |
| edges | buses and ring on the south edge, interleaved; tile pins facing the spine | 846 pins on the south edge inside the spine band; tiles R0 left, MY right | T1 |
| layers | tile to M6, top to M7, M8 and M9 grid only | flow settings and supply pins checked on the placed tile | P2 |
| Vt mix | SLVT at most 25% of cells at each level | tile 7.7%, top LVT only | P2, T1 |
| IR drop | 3% per rail (2% top, 1% tile) | tile: the flow's own estimate reads 2.37% (VDD) and 2.79% (VSS), over the 1% share; not measured by sign-off | R1 at d3f326e |
| slice placement | registers in bit order, within 2 um, on the routed tile | 34 of 34 groups in order and in place on the routed tile | R1 at d3f326e |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench, mutants (30 of 30, 20 of 20), coverage (100% lines and branches) pass; early runs in CI | V2 at 61c295b |

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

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
| `make handoff` | GDS, LEF, SS/TT/FF Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, ECO included, and runs `signoff run` on each, the own checks and flat timing (hours, outside CI) |
| `signoff run signoff/nlc_top.toml` | sign-off of the top; `signoff/nlc_tile.toml` for the tile |

`build/` holds every result and is not kept in the repository.

## Documents

- `doc/plan.rst`: the specification, with the function, pipeline, clocking,
  scan and floorplan.
- `doc/interface.rst`: ports, packets, registers, commit and reset behaviour.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
