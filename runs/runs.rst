Runs
====

Each row is a run that decided something. Timing is setup at SS and hold at
FF, from the flow's own reports (placement parasitics, ideal clocks before the
tree, extracted parasitics after routing). Sign-off's own figures are in the
records named, and in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area um2
     - record
   * - S1
     - 45b2660
     - tile, 24 triplets
     - synthesis
     -
     -
     -
     -
     -
     - 4,845 (38,505 cells)
     - tile-first-synthesis
   * - S2
     - 45b2660
     - tile, 16 triplets
     - synthesis
     -
     -
     -
     -
     -
     - 3,947 (31,313 cells)
     - tile-first-synthesis
   * - P1
     - 45b2660
     - tile, 24 triplets
     - detailed placement
     - -47.2
     - -100.2
     - -1.9
     -
     -
     - 4,961 (37,230 cells)
     - tile-first-synthesis
   * - P2
     - 57ca04e
     - tile
     - detailed placement
     - +13.7
     - 0
     - -2.0
     -
     -
     - 4,045 (30,186 cells)
     - tile-placement
   * - C2
     - 57ca04e
     - tile
     - clock tree and repair
     - +2.2
     - 0
     - +9.4
     -
     -
     - 62.2% of the core
     - tile-placement
   * - P3
     - d3f326e
     - tile
     - clock tree and repair
     - -3.3 placed, +6.6 after the tree
     - -3.3 placed, 0 after the tree
     - +8.7
     -
     -
     -
     - tile-slice-placement
   * - R1
     - d3f326e
     - tile
     - final (GDS), extracted at SS
     - -14.2
     - -28.5
     - 0 violations
     - 0
     - 0 (router)
     - 63% of the core with filler
     - tile-routing
   * - T1
     - 51598a8
     - top
     - detailed placement
     - -143.1
     - -938.8
     - -4.2
     - 0 (global route estimate)
     -
     - 18,247 cells and 16 tiles
     - top-placement
   * - T2
     - 6c39bdd
     - top
     - detailed placement
     - +2.0
     - 0
     - +0.7
     -
     -
     - 18,259 cells and 16 tiles
     - top-placement
   * - V1
     - 992a507
     - both
     - mutants
     - 28 of 30 and 20 of 20 caught
     -
     -
     -
     -
     -
     - verification
   * - V2
     - 61c295b
     - both
     - mutants, coverage
     - 30 of 30 and 20 of 20 caught; 100% lines and branches
     -
     -
     -
     -
     -
     - verification
   * - E1
     - 7b4f4d3
     - tile
     - ECO on routed R1
     - +6.4
     - 0
     -
     -
     - 0
     - 37 hold buffers added
     - tile-eco
   * - E2
     - 7b4f4d3
     - tile
     - ECO, slice registers untouched
     - -5.1
     - -5.1
     -
     -
     - 0
     - 37 hold buffers added
     - tile-eco
   * - T3
     - 04ee9e8
     - top
     - clock tree, flow's own
     - -36.5
     -
     - -128.7
     -
     -
     - 4,798 hold buffers, stopped
     - top-clock-tree
   * - T6
     - 04ee9e8
     - top
     - clock tree, trunk feed
     - -28.0
     - -368.0
     - -75.6
     -
     -
     -
     - top-clock-tree
   * - T7
     - 7b4f4d3
     - top
     - clock tree, trunk feed and leaf pads
     - -20.6
     - -381.8
     - -62.3
     - 0 at global route
     -
     -
     - top-clock-tree
   * - E3
     - abb26ed
     - tile
     - ECO, slice registers sized in place
     - +0.5 (sign-off +4.1)
     - 0
     - +6.9 (sign-off)
     -
     - 0
     - 32,187 cells, 4,320.8 um2
     - tile-eco, signoff-first-pass
   * - T7R
     - 7b4f4d3
     - top
     - routed, GDS
     - -21.1 (ring ports)
     - -685.8
     - -65.4 (ring ports)
     - 0
     - 0
     - 28,436 cells and 16 tiles
     - top-routing, signoff-first-pass
   * - G1
     - c8e5003
     - top
     - global route, no repair after it (trial)
     - -50.3 (estimate)
     - -6,766.5
     - -69.4 (ring ports)
     - 0
     -
     - 16 slew misses
     - top-routing
   * - G3
     - c8e5003
     - top
     - global route, design repair with 30% slew margin (trial)
     - -50.8 (estimate)
     - -6,791.5
     - -69.4 (ring ports)
     - 0
     -
     - 0 slew misses, 316 buffers
     - top-routing
   * - M1
     - 5432bb3
     - tile
     - make signoff: routed, ECO, GDS, sign-off (rebuild of E3)
     - +4.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 32,187 cells, 4,320.8 um2
     - signoff-rebuild
   * - M1
     - 5432bb3
     - top
     - make signoff: routed, GDS, sign-off
     - -37.9 (sign-off, ring ports)
     - -3,757 (sign-off)
     - -66.6 (sign-off, ring ports)
     - 0
     - 0
     - 28,338 cells and 16 tiles
     - signoff-rebuild
   * - C1
     - 6e475e5
     - top
     - clock tree, SLVT netlist, leaf balancing of T7 (trial)
     - -63.4 (estimate)
     - -6,488.2
     - -38.6
     -
     -
     - 2,838 leaf pads, leaf means 520.2 to 631.3 ps
     - top-clock-tree
   * - C7
     - 7433702
     - top
     - clock tree, leaf balancing from below (trial)
     - -43.4 (estimate)
     - -2,906.8
     - -41.4
     -
     -
     - 599 leaf pads, leaf means 317.5 to 376.8 ps
     - top-clock-tree
   * - T8
     - 7433702
     - top
     - routed, GRT design repair, hold paths after the tree, GDS
     - -45.2 (extracted)
     - -3,341.6
     - -2.1 (2 endpoints)
     - 0
     - 0
     - 111 slew misses in the flow's report
     - top-second-pass
   * - ecotrial
     - 1e4de9d
     - top
     - ECO stage on T8's routed database (trial): balance, slew and hold repair; route stopped by memory
     - -61.7 (extracted, before reroute)
     -
     - 19.6
     -
     -
     - 714 cells added, 60 clock pads
     - closure-third-pass
   * - T9
     - 1e4de9d
     - top
     - global route; detailed route with the wide-wire rule stopped at 14 markers after 25 iterations
     - -15.7 (global route)
     - -471.8
     -
     - 0
     - 12 rect-only, 2 spacing
     - 25,720 cells
     - closure-third-pass
   * - R2
     - 5ddbec0
     - tile
     - routed, ECO (one pin without access routed again), views
     - +15.9 (extracted)
     - 0
     -
     - 0
     -
     -
     - closure-third-pass
   * - R3
     - 416655c
     - tile
     - routed, ECO (one pin without access routed again), views, sign-off (SIGNOFF PASS)
     - +15.9 (extracted)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - 7,056.1 die
     - closure-fourth-pass
   * - T10
     - 416655c
     - top
     - routed on the tile's clock tree views, one router marker; sign-off before the ECO stage
     - -23.97 (extracted); -29.4 (sign-off)
     - -104.2; -167 (sign-off)
     - -13.2 (sign-off, FF)
     - 0
     - 1 spacing
     - 182,025.6 die, 26,020 cells
     - closure-fourth-pass
   * - T10 ECO
     - 111f482
     - top
     - ECO stage: trim, balance, slew, setup and hold repair; detailed route stopped at 5,264 markers in the channels
     - +15.1 (before the route)
     -
     - -13.0 (before the route)
     -
     - 5,264
     - 1,115 cells added, 13 removed
     - closure-fourth-pass
   * - T10 ECO2
     - c8dc2c2
     - top
     - ECO stage again, every outer tile's net routed again; stopped after the first pass of its detailed route
     - +15.1 (before the route)
     -
     - -13.0 (before the route)
     -
     - 3,466
     - 1,115 cells added, 4,413 nets routed again
     - closure-fourth-pass
   * - T11 place
     - 4c0684f
     - top, two bands
     - detailed placement, trial global route
     - +92.6
     - 0
     - -19.7
     - 0
     -
     - 159,744.1 die
     - two-band-top
   * - T11 tree 1
     - 4c0684f
     - top, two bands
     - clock tree from the clock pin alone: strip registers 400 ps late, hold repair stopped (RSZ-0060), dropped
     -
     -
     -
     -
     -
     - 7,141 leaf pads
     - two-band-top
   * - T11 tree 2
     - df97616
     - top, two bands
     - clock tree from three register taps, tile trunk up each band
     - -34.2
     -
     - +9.2
     -
     -
     - 6,714 hold buffers
     - two-band-top
   * - T11 GRT
     - df97616
     - top, two bands
     - global route with hold repair after it
     - +0.5
     - 0
     - +9.9 (SS +11.9)
     - 0
     -
     - 502 hold buffers added
     - two-band-top
   * - T11
     - df97616
     - top, two bands
     - routed on the routed tile's views, no router marker; sign-off before the ECO stage
     - -13.6 (sign-off)
     - -13.6 (sign-off)
     - -21.5 (sign-off, FF)
     - 0
     - 0 (router); drc passed
     - 159,744.1 die, 29,266 cells
     - two-band-top
   * - R3 again
     - 7e7cc7d
     - tile
     - sign-off only, on the current files (the tile's bench reads the two-band top's RTL)
     - +15.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 7,056.1 die
     - two-band-top
   * - G12
     - 5509ae7
     - top, two bands, trial on 4 threads
     - global route
     - -43.5
     - -43.5
     - met (557 hold buffers)
     - 0
     -
     -
     - two-band-second-pass
   * - G13
     - 5509ae7 + setup repair after global route
     - top, trial
     - global route, stopped in hold repair
     - -43.5 (no move)
     -
     -
     - 0
     -
     - not kept
     - two-band-second-pass
   * - G14
     - f24c000 (pads ahead of every gate)
     - top, trial
     - global route
     - +3.6
     - 0
     - met (1,275 hold buffers)
     - 0
     -
     - not kept
     - two-band-second-pass
   * - G15
     - f24c000
     - top, trial
     - global route
     - +1.7
     - 0
     - +9.7 (572 hold buffers)
     - 0
     -
     - clock means +6.6 SS, +24.7 FF
     - two-band-second-pass
   * - G16
     - G15 + band taps on the trunk's feet
     - top, trial
     - global route
     - -11.9
     -
     - met (498 hold buffers)
     - 0
     -
     - clock means -29.6 SS, +2.3 FF
     - two-band-second-pass
   * - G17
     - G16 + tiles' mean latency in the tree step
     - top, trial
     - global route
     - -13.5
     -
     - met (467 hold buffers)
     - 0
     -
     - clock means -11.5 SS, +11.4 FF
     - two-band-second-pass
   * - G18
     - f6fa9b4
     - top, trial
     - global route
     - -29.0
     -
     - met (186 hold buffers)
     - 0
     -
     - clock means -7.7 SS, +13.5 FF
     - two-band-second-pass
   * - M2
     - 5509ae7
     - tile
     - make signoff from a clean checkout: rebuilt to R3's database, signed off
     - +15.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 7,056.1 die; SIGNOFF PASS, 26 passed
     - two-band-second-pass
   * - M2
     - 5509ae7
     - top, two bands
     - make signoff from a clean checkout: routed (4 router markers), ECO stage, signed off
     - -23.2 (sign-off)
     - -290.5 (sign-off)
     - +8.4 (sign-off, FF)
     - 0
     - 4 shorts (router)
     - 159,744.1 die, 28,604 cells
     - two-band-second-pass
   * - M3
     - d12d267
     - tile
     - make signoff from a clean checkout, the release run of 1.0: rebuilt to R3's database, signed off, and ``--release``
     - +15.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 0
     - 7,056.1 die; SIGNOFF PASS, 27 passed; 28 passed with ``--release``
     - release-1.0
   * - M3
     - d12d267
     - top, two bands
     - make signoff from a clean checkout, the release run of 1.0: routed (4 router markers), ECO stage, signed off
     - -22.0 (sign-off)
     - -25.9 (sign-off)
     - -7.6 (sign-off, SS); +2.7 (FF)
     - 0
     - 4 shorts (router)
     - 159,744.1 die, 27,856 cells
     - release-1.0
   * - G19
     - f43651c
     - top, closure fixes
     - global route
     - -8.25
     - -43.25
     - +9.87 (401 hold buffers)
     - 0
     -
     - 159,630.7 die; port registers -44.9 ps at FF
     - top-closure-t12
   * - G20
     - ea869a1
     - top, strip's tap on the trunk
     - global route
     - +3.39
     - 0
     - +10.00 (475 hold buffers)
     - 0
     -
     - 159,630.7 die; port registers -30.0 ps at FF
     - top-closure-t12
   * - T12
     - ea869a1
     - top, closure fixes
     - routed (1 router marker), ECO stage (first pass; the second pass's route failed), signed off
     - +17.6 (sign-off)
     - 0 (sign-off)
     - +1.0 (sign-off, SS); +6.2 (FF)
     - 0
     - 1 metal spacing (router)
     - 159,630.7 die, 27,899 cells
     - top-closure-t12
   * - E13
     - 9d97dbf + SPEF read
     - top, second ECO pass on T12's first pass
     - ECO route, stopped in its third iteration
     -
     -
     - +10.2 (pass's own, SS)
     -
     - 795, then 111 (router)
     - 165 nets rerouted
     - top-closure-t13
   * - T13
     - 85d6e67
     - top, two ECO passes on T12's route
     - ECO stage, signed off
     - +6.7 (sign-off)
     - 0 (sign-off)
     - +8.5 (sign-off, SS); +7.6 (FF)
     - 0
     - 0 (sign-off); 91 in the ECO's own report
     - 159,630.7 die, 27,940 cells
     - top-closure-t13
   * - T13 tile
     - 85d6e67
     - tile ECO with the dont-use list, on the tile rebuilt for T12
     - ECO stage (4 threads), signed off
     - +15.9 (sign-off)
     - 0
     - +8.1 (sign-off, FF)
     - 0
     - 201 in the ECO's own report, 0 of them a kit break
     - SIGNOFF PASS, 28 passed
     - tile-eco
   * - S1
     - fd22bf2
     - make signoff's stages
     - CI's stage test, then C1's resume (21 of 30 stages kept at 7b20335's dry run)
     -
     -
     -
     -
     -
     - 13 of 13 CI checks at 3415eed
     - clean-run
   * - F13
     - 7e16cd5
     - flat timing on T13's sign-off netlists
     - 6 cases, 62 passed, 0 failed
     - +6.7 (flat, SS)
     -
     - +8.5 (SS); spine-to-tile 25.0 (FF)
     -
     -
     -
     - clean-run
   * - V13
     - 60602a9
     - tile views with derated checks, on T13's tile and top
     - hold into the tiles at FF, sign-off's func constraints
     -
     -
     - 33.6 (old view), 23.1 (new), flat 25.0
     -
     -
     -
     - clean-run
   * - P13
     - 0eb2d18
     - cut routes on a pin before the ECO route
     - search on T13's top and tile databases
     -
     -
     -
     -
     - 1 net at the top, 4 on the tile
     -
     - clean-run
   * - W13
     - b99c2b1
     - port registers' window in the ECO, on T12's base
     - ECO clock balance, stopped before repair
     - +15.0 (flow, before repair)
     -
     -
     -
     -
     - port registers 29.0 to 18.8 ps SS, 16.1 to 17.0 ps FF
     - clean-run
   * - B1
     - ead70d3 (RTL), 519a9f9 (flow), 2b93e1d (sign-off)
     - tile and top, block reset change
     - clean make signoff from an empty build folder: GDS, ECO, sign-off, own checks, flat timing
     - +26.7 (sign-off, top SS); tile +15.9
     - 0
     - +7.4 (sign-off, top SS), +9.4 (FF); spine-to-tile 29.6 (flat, FF)
     - 0
     - 0 markers, drc clean
     - SIGNOFF PASS at both levels (27 and 29 passed); 27,982 cells and 16 tiles
     - block-reset
   * - B2
     - 690479f (tile flow), 8bf861b (top flow and sign-off)
     - tile and top, bench case register_fields
     - clean make signoff from an empty build folder: GDS, ECO, sign-off, own checks, flat timing
     - +26.7 (sign-off, top SS); tile +15.9
     - 0
     - +7.4 (sign-off, top SS), +9.4 (FF)
     - 0
     - 0 markers, drc clean
     - SIGNOFF PASS at both levels (27 and 29 passed); every figure as in B1
     - register-fields
