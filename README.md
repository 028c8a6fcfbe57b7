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

![routed top, run M1: sixteen tiles in four rows beside the spine band, with the band's routing and the tiles' pin channels](runs/top_routed.png)

The design is not signed off. `make signoff` has rebuilt both levels from a
clean checkout of 5432bb3 (run M1, `runs/signoff-rebuild.rst`). The tile
passes sign-off there (SIGNOFF PASS, run `nlc_tile`; the rebuild repeats
E3's database exactly). The top is routed without router violations and
through GDS, and sign-off fails it on slew, timing at the ring ports and
static IR drop; its layout deck finds no judged marker (the first pass's 46,403 V6 spacing markers are gone). Each miss stands in `signoff/pending` with
its figure and cause. The RTL is frozen at 992a507.

Since M1, the top flow also repairs slew after global routing (42854fc,
trials G1 to G3 in `runs/top-routing.rst`); that change has not been through
detailed routing or sign-off.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 889 ps at SS, hold at SS and FF, both modes, 27/8 ps uncertainty, 5% OCV | tile: setup +4.1 ps (TNS 0), hold +6.9 ps (sign-off, all corners and modes); top: setup -37.9 ps at SS (ring ports, 211 endpoints, TNS -3,757 ps), hold -59.1 ps SS and -66.6 ps FF (ring ports, 10 and 32 endpoints), `scan_out` met in func | M1 at 5432bb3 (sign-off runs nlc_tile and nlc_top) |
| throughput | 8 symbols per polarization per cycle | 8 | sign-off bench, both levels, M1 |
| latency | constant, at most 22 cycles | 18, constant | sign-off bench, both levels, M1 |
| modes | func and shift, full scan, clock gating | tile: 2,290 scan flops in two chains, shift simulated through both; top: 3,986 scan flops in 32 chains, each through one tile chain and a gate with `scan_en` onto its port, shift simulated through all 32 | M1 |
| triplets | 16 to 32, nearest 28,000 cells a tile | 16 (31,313 cells synthesized, 38,505 at 24) | S1, S2 at 45b2660 |
| cells | about 464,000 placed | 543,330 routed (16 x 32,187 + 28,338, taps and fill aside) | M1 |
| tile outline | 2:1 at 58% starting utilization | die 119.934 x 61.020 um (7,318.4 um2), core 2.001:1 at 56.9% | P2 to M1 |
| top outline | about 2.5:1, channels of 10 um at most | die 672.408 x 278.640 um (187,359.8 um2), 2.41:1, channels 8.68 um | T1 to M1 |
| edges | buses and ring on the south edge, interleaved; tile pins facing the spine | 846 pins on the south edge inside the band; tiles R0 left, MY right | M1 |
| layers | tile to M6, top to M7, M8 and M9 grid only | tile routes M2 to M6, supply pins M6; top routes M2 to M7, supply pins M9 only | M1 |
| Vt mix | SLVT at most 25% of cells at each level | tile 7.5%, top 0% | M1 |
| IR drop | 3% per rail (2% top, 1% tile) | tile 0.94% (sign-off); top 3.16% VDD, 2.51% VSS (sign-off), worst in the spine band; the tiles' pins 2.31% and 2.16%; fed at M9 bumps 50 um apart per rail; split 0.94% tile, 3.16% top, 4.10% in all against 3% (`make ir-split`, fails) | M1 |
| power | from the sustained workload | tile 22.36 mW at TT; top 392.0 mW with the sixteen tiles, 34.2 mW of it in the top's own cells (sign-off) | M1 |
| slice placement | registers in bit order, within 2 um, on the routed tile | 34 of 34 groups in order and in place | M1 |
| clock trees | built from a plan, latency matched across the levels | tile: 218.5 to 254.9 ps at SS (skew 36.5 ps), 138.3 to 162.4 ps at FF; top: registers 635.0 to 677.3 ps at SS (mean 651.1), tiles' flops 668.1 to 783.7 ps (mean 701.6, 51 ps later); at FF registers 392.1 to 430.5 ps (mean 408.6), tiles' flops 419.6 to 537.1 ps (mean 459.7, 51 ps later) (`make clock-report`) | M1 |
| sign-off | SIGNOFF PASS at both levels | tile PASS; top FAIL: slack (ring ports), electrical (slew) and ir; its drc and record items failed only on a pending row that no marker falls under any more and on the first pass's recorded setup figure, both renewed since; 24 checks pass, equiv and rtl among them; mutants, coverage (100%), bench and gate-level bench pass at both | M1 at 5432bb3 |
| flat timing | boundary hold margin 25 ps at FF, both modes | fails, now with every driver annotated: spine-to-tile hold at FF -49.8 ps in func (473 endpoints under 25 ps) and -35.5 ps in shift; +8.0 ps at SS; scan hold at the tiles' SI pins -28.2 ps at FF with scan_en free; the func item for `scan_out` fails as 'no timed path', since the gate now blocks that path (a fault of the script, listed) | M1 |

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
| `make check-floorplan LEVEL=tile` (or `top`), `make ir-split` | floorplan and scan targets of a level's database; the IR split between the levels from both sign-off reports |
| `make handoff` | GDS, LEF, SS/TT/FF Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make signoff` | rebuilds both levels from a clean checkout to GDS, ECO included, and runs `signoff run` on each, the own checks and flat timing, four steps at a time (about 5 h 30 min on 15 cores, outside CI) |
| `signoff run signoff/nlc_top.toml` | sign-off of the top; `signoff/nlc_tile.toml` for the tile |

`build/` holds every result and is not kept in the repository.

## Documents

- `doc/plan.rst`: the specification, with the function, pipeline, clocking,
  scan and floorplan.
- `doc/interface.rst`: ports, packets, registers, commit and reset behaviour.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
