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

![routed top, run B1: sixteen tiles in four columns, two spine bands with their routing, and the strip between the bands along the south edge](runs/top_routed_b1.png)

Both levels are signed off in run B1 (`runs/block-reset.rst`), a clean
`make signoff SIGNOFF_ARGS=--record` from an empty build folder on this
machine, 2 h 46 min from the first stage's start to the last one's end. Its flow stages were
built at ce8dec3 (tile) and 519a9f9 (top), and both sign-off runs at
2b93e1d, all with the same RTL and flow. The tile passes with 27 checks, the
top with 29 (setup +26.7 ps and hold +7.4 ps at SS, 0 slew pins, 0 router
markers, drc and lvs clean). B1 carries the block reset change of ead70d3,
under which the ring node accepts no word for itself while the register bank
is in reset and answers every read that it has accepted (the interface,
Block reset). The own checks and flat timing pass, with spine-to-tile hold
at 29.6 ps against the 25 ps margin at FF. One own target is missed: 18 of
the 923 port registers come more than 20 ps from the mean clock arrival at
FF (worst +21.5 ps), and the row stays in `signoff/pending`. The hand-off
check on B1's databases finds no optimistic error but six pessimistic ones
over its 10 ps allowance (Targets and results, hand-off).

C1, the clean run started in the session before, was lost with its build
folder when the machine was replaced, after its top's first ECO pass
(`runs/clean-run.rst`). T12 (ea869a1) and T13 (85d6e67), the closure
builds before it, are in `runs/top-closure-t12.rst` and
`runs/top-closure-t13.rst`.

Release 1.0 is commit d12d267, the commit that M3 built, with the top not
signed off. Its record is `runs/release-1.0.rst`. The tag `v1.0` was made
on a working machine only, and nothing depends on it. M2, the first clean
build of the two-band top, and the trials G12 to G18 that led to M3's clock
changes are in `runs/two-band-second-pass.rst`.

T11, the two-band top's first build, is in `runs/two-band-top.rst`; the
one-band top's passes are in `runs/closure-fourth-pass.rst` (T10),
`runs/closure-third-pass.rst`, `runs/top-second-pass.rst` (T8) and
`runs/signoff-rebuild.rst` (M1). Each open item stands in `signoff/pending`
with its figure and cause. The bench case `register_fields` came after
B1. It writes every unused bit of the configuration registers and reads it
back as zero. B2, a clean `make signoff SIGNOFF_ARGS=--record` at 8bf861b
on the next replacement machine, ran both levels' sign-off with the case
and repeated every figure of B1. So the table's B1 figures stand for B2 too.
Both are in `runs/register-fields.rst`, with the case's failure on a
slicer level one bit wider. The RTL changes since the freeze are listed, with
their reasons, in the plan (RTL freeze).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 889 ps at SS, hold at SS and FF, both modes, 27/8 ps uncertainty, 5% OCV | tile: setup +15.9 ps SS (TNS 0), +240.6 ps TT, +280.4 ps FF; hold +26.9 ps SS (+20.3 ps in shift), +16.0 ps TT, +8.1 ps FF (func and shift). Top: setup +26.7 ps SS (`ring_req_out_ready` into the request output buffer), +117.6 ps TT, +167.9 ps FF, shift +6.87 ns at SS; hold +7.4 ps SS (a `ring_ret_in_data` input), +7.5 ps TT, +9.4 ps FF in func, +9.3 ps FF in shift (T13: setup +6.7 ps, hold +8.5 ps at SS; M3: setup -22.0 ps and hold -7.6 ps at SS). Worst paths in `runs/b1_worst_paths.txt` | tile R3 at 416655c, again in M2, M3, T13 and B1; top B1 (2b93e1d, sign-off) |
| throughput | 8 symbols per polarization per cycle | 8 | sign-off bench, both levels, R3 and T11 |
| latency | constant, at most 22 cycles | 18, constant | sign-off bench, both levels, R3 and T11 |
| modes | func and shift, full scan, clock gating | tile: 2,218 scan flops in two chains of 1,109, shift simulated through both (R3, M3, B1); top: 4,995 scan flops of its own and 40,483 in all on 32 chains of 1,262 to 1,269, each entered through a gate with `scan_en` beside its `scan_in` pin, through one tile chain and a gate with `scan_en` onto its port, shift simulated through all 32 (B1); no control output unknown after reset at either level (0 of 15,949 samples at the top, B1) | R3, B1 |
| triplets | 16 to 32, nearest 28,000 cells a tile | 16 (31,313 cells synthesized, 38,505 at 24) | S1, S2 at 45b2660 |
| cells | about 464,000 placed (plan corrected to 493,420 synthesized, R3 and T10) | 521,310 routed (16 x 30,833 + 27,982, taps and fill aside, as flat timing links them); the top's 27,982 are 11,435 logic, 5,021 flops and clock gates, 1,797 clock buffers (911 of them leaf pads), 6,674 hold buffers, 2,146 repeaters, 813 port buffers, 96 scan cells (T12: 27,899; M3: 27,856) (`scripts/cell_kinds.tcl`); the two-band top synthesizes to 16,459 cells (T10: 13,772) | R3, B1 |
| tile outline | 2:1 at 58% starting utilization | die 117.720 x 59.940 um (7,056.1 um2), core 2.000:1 at 57.3%; M1 had 119.934 x 61.020 um before the triplet change | R3 |
| top outline | about 2.5:1, channels of 10 um at most | die 608.3 x 261.9 um (159,302 um2), 2.32:1, two bands of 65.99 um, gaps of 1.07 to 1.12 um between tiles carrying no cell; the ratio is under 2.5:1 because the bands are as wide as their pins need; no clock net has wire in a gap between tiles (`make check-floorplan LEVEL=top`, B1; M3 had 4 shorts of one there) | B1 |
| edges | buses and ring on the south edge, interleaved; tile pins facing the spine | 846 pins on the south edge: 321 below band 0, 320 below band 1, 205 between them with `clk` at the middle and `rx_valid` beside it (moved from band 0's west end in T12); every tile's pin edge on its band (`make check-floorplan LEVEL=top`, 20 of 20) | T12, B1 |
| layers | tile to M6, top to M7, M8 and M9 grid only | tile routes M2 to M6, supply pins M6; top routes M2 to M7, supply pins M9 only | M1, T11 |
| Vt mix | SLVT at most 25% of cells at each level | tile 4.8% (R3, M3, B1); top 8.7% of the standard cells (B1; T12 and M3 9.0%) | R3, B1 |
| IR drop | 3% per rail (2% top, 1% tile) | tile 0.46% VDD, 0.48% VSS (sign-off, R3, M3 and B1); top 1.60% VDD, 1.34% VSS (sign-off, B1; T12 1.59% and 1.29%); split 0.480% tile + 1.602% top = 2.082% (`make ir-split`, B1); fed at M9 bumps 50 um apart per rail | R3, B1 |
| power | from the sustained workload | tile 22.03 mW at TT (R3, M3, B1); top 387.3 mW with the sixteen tiles (sign-off, B1; T12 387.3 mW) | R3, B1 |
| slice placement | registers in bit order, within 2 um, on the routed tile | 34 of 34 groups in order and in place | R3 |
| clock trees | built from a plan, latency matched across the levels | tile: 218.9 to 272.6 ps at SS (mean 238.6, skew 53.7 ps), 137.9 to 172.2 ps at FF (mean 152.5). Top on sign-off's parasitics (`make clock-report LEVEL=top`, B1): tiles' flops 4.0 ps before the top's registers at SS and 9.4 ps after at FF (target 10 ps, met); spread between tiles 17.8 and 18.9 ps (target 20 ps, met); port registers within 20 ps of the mean at SS (worst +17.9 ps) and 18 of 923 over at FF (worst +21.5 ps at `u_band_0/tx_fields[74]`, missed; T13 287 over at SS, worst +29.0 ps); sign-off's clock group passes | R3, B1 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (R3; again in M3, T13 and B1, 27 passed with `--record`, 28 with `--release` in M3). Top SIGNOFF PASS in B1 with `--record`: 29 passed (not applicable: frozen, antenna, rebuilt, faults, record); 0 slew pins, 0 router markers, drc, lvs, slack, clocks, ir, power, equiv, bench, gatesim, mutants and coverage pass. No `--release` run at the top. B2 repeats B1 with the bench case `register_fields` (bench 15 of 15, gate-level bench 24 of 24) | R3, B1 (2b93e1d), B2 (8bf861b) |
| flat timing | boundary hold margin 25 ps at FF, both modes | met in every case (func, shift, scan_free at SS and FF, 62 checks): spine-to-tile hold at FF 29.6 ps (T13 25.0 ps), tile-to-spine 28.0 ps, scan into the tiles 31.6 ps, 0 endpoints under 25 ps; flat setup at SS +15.9 ps, flat hold +7.4 ps at SS and +9.0 ps at FF, with the port budgets counted from the top's reference register as sign-off counts them | B1's sign-off netlists and parasitics (2b93e1d, `make flat-timing`) |
| hand-off | views of both levels, handoff-check at 0 failed or each failure listed | `make handoff-check` on T12's databases: 288 passed, 0 failed at both levels, no optimistic error; listed pessimistic: `scan_en` setup in shift 13.6 ps (SS) and 12.7 ps (FF), and the top's func `scan_in` checks, which the views carry and sign-off does not time (doc/integration.rst, Hand-off views); M3's views had 12 failed . On B1's databases (`make handoff handoff-check` at 2b93e1d): 282 passed, 6 failed, none optimistic; the six are pessimistic beyond the 10 ps allowed and not listed: func setup at `scan_in` at SS (view 12.7 ps short of sign-off) and setup at `ring_ret_in_data` (56.2 ps short at SS, 27.6 ps at FF, in func and in shift), a miss whose cause has not been looked into; `make handoff-check-bad` was not run on them | T12's databases at 38ff5b8; B1 (2b93e1d) |

Run records are in `runs/`, with the table of runs in `runs/runs.rst`.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off), OpenROAD
and OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make. Only
`signoff`'s SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (about 20 minutes on two threads): model self-test, bench, mutants and coverage through `signoff`, the tile through global placement with the project's placement gate and floorplan check, the own scan shift, reset and Vt checks, `signoff run --early` on both levels, and the test of `make signoff`'s stage keeping |
| `make flat-timing` | flat timing of the top with its sixteen tiles in func, shift and scan_free (scan_en free) at SS and FF, with the boundary hold margin |
| `make checks LEVEL=tile` (or `top`), `make check-slices` | the project's own checks of a level's database: scan shift through every chain, no control output unknown after reset, SLVT share, slice placement |
| `make tile-place`, `make tile-cts`, `make tile-route`, `make tile-final` | the tile through ORFS with the project's hooks |
| `make tile-eco` | timing repair on the routed tile (the `eco` variant), then its final report and GDS |
| `make tile-views` | the routed tile's LEF abstract and SS, TT and FF Liberty, each corner in a session of its own, and the tile's clock report at SS and FF, whose mean latency the top's tree, ECO stage and clock report add to each tile's clock pin |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-grt`, `make top-route`, `make top-final` | the top, with the tile as a macro |
| `make top-eco` | two ECO passes on the routed top. The first (variant `eco_first`) balances the clock of the tiles and the register tree (whole pads, then each pad's threshold flavour as the fine step), moves a cell clear of a supply via where the route left a marker, and repairs slew, capacitance, setup (threshold swap and sizing) and hold; the second (`eco`) repairs slew and hold again on the first pass's extracted route. Each routes only its changes; the final report and GDS follow |
| `make top-power-sources` | writes sign-off's bump sources (`signoff/nlc_top_power.toml`) from the top's grid |
| `make clock-report LEVEL=tile` (or `top`), `make clock-report-bad` | clock insertion and skew by branch at SS and FF; at the top it also judges the tiles' flops against the registers (10 ps), the spread between tiles (20 ps) and every port register against the mean arrival (20 ps); the bad target shows each judgement failing at 0.1 ps |
| `make check-floorplan LEVEL=tile` (or `top`), `make check-clock-gaps-bad`, `make ir-split` | floorplan and scan targets of a level's database, at the top also that no clock net has wire in a gap between tiles (the bad target adds such a wire and must fail); the IR split between the levels from both sign-off reports |
| `make handoff` | GDS, LEF, SS/TT/FF Liberty (a late and an early view per corner), netlist, SPEF of each corner and SDC of each mode of both levels in `build/handoff` |
| `make handoff-check`, `make handoff-check-bad` | each view as chip integration reads it (LEF pins against the netlist, Liberty with the netlist, the top's port timing in a wrapper against sign-off's, by port and group, with no optimistic error allowed); the checks must fail on broken views |
| `make signoff` | rebuilds both levels to GDS, ECO included, and runs `signoff run` on each, the own checks and flat timing, four rows of stages at a time (2 h 46 min on 15 cores in B1, 4 h 45 min in B2 on a slower machine of the same kind, outside CI). Each stage (synthesis, floorplan, placement, clock tree, global route, detailed route and final report at each level, each top ECO pass and its report, the views, each sign-off run and own check) is kept when its inputs' content, thread count, tool versions and the stages before it are unchanged (`scripts/stage.py`, stamps in `build/stages`), so a stopped run resumes in a fresh clone with the build folder back; the summary gives each stage's wall time and whether it was built or kept. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` from that run |
| `make signoff-dry` | names each stage of `make signoff` KEEP or STALE, and why, without running any |
| `signoff run signoff/nlc_top.toml` | sign-off of the top; `signoff/nlc_tile.toml` for the tile |

`build/` holds every result and is not kept in the repository.

## Documents

- `doc/plan.rst`: the specification, with the function, pipeline, clocking,
  scan and floorplan.
- `doc/interface.rst`: ports, packets, registers, commit and reset behaviour.
- `doc/design_review.rst`: faults found in the plan and how each is covered.
- `doc/integration.rst`: placing the macro in the chip: outline, pins,
  supplies, clock insertion, budgets, resets, scan and the hand-off views.
