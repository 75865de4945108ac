Runs
====

One row a run that decided something; each run's record carries its number in its title. Slack in ns at ss 1.60 V 100 C (setup) and ff (hold); areas are
standard cells only.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Cells
     - Area (um2)
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
   * - R01
     - synthesis (-noabc); global placement stopped
     - 540,950
     - 3,116,347
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R02
     - global placement (flat synthesis); repair stopped
     - 308,052
     - 2,123,044
     - not measured
     - not measured
     - not measured
     - RUDY top 0.5% at 2.03
     - not run
   * - R03
     - legal global placement (CI path)
     - 303,204
     - 2,111,031
     - not measured
     - not measured
     - not measured
     - RUDY top 0.5% at 2.01
     - not run
   * - R04
     - repaired placement (trial, ideal clocks, no timing repair)
     - 316,916
     - 2,539,994
     - -14.496
     - -31,609.4
     - 0.166
     - not run
     - not run
   * - R05
     - scan shift simulation of the R03 placement
     - 303,204
     - 2,111,031
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - R06
     - repaired placement, wirelength-driven (R03 RTL, ideal clocks)
     - 337,000
     - 2,548,583
     - -3.672
     - -5,400.9
     - 0.162
     - not run
     - not run
   * - R06 td
     - repaired placement, timing-driven (R03 RTL, ideal clocks)
     - 390,904
     - 2,760,407
     - -1.707
     - -1,030.8
     - 0.162
     - not run
     - not run
   * - R07
     - repaired placement, pipelined RTL, timing-driven (ideal clocks)
     - 373,077
     - 2,657,092
     - -0.454
     - -34.1
     - 0.149
     - not run
     - not run
   * - R07 tree
     - clock tree and post-tree repair of R07
     - not counted
     - not counted
     - -3.540
     - -105.1
     - -0.005
     - not run
     - not run
   * - R08
     - clock tree and post-tree repair of R07, reworked tree hooks (stock clusters, relay every 400 um)
     - 379,483
     - 2,796,284
     - -0.527
     - -58.4
     - -0.025
     - not run
     - not run
   * - R09
     - clock tree and post-tree repair of R07, committed tree hooks (80-register clusters, pin buffer)
     - 375,314
     - 2,727,154
     - -0.479
     - -24.0
     - 0.080
     - 208,642 (ten iterations, rules off)
     - not run
   * - R10
     - repaired placement and tree on the 46% freeze outline; global routing with congestion allowed
     - not counted
     - 2,752,963 placed
     - -1.059
     - not read
     - 0.080
     - 152,761 (ten iterations)
     - not run
   * - R11
     - repaired placement on a 40% outline (trend only); tree step stopped
     - not counted
     - not counted
     - -1.544 placed
     - not read
     - 0.166 placed
     - 171,382 (before legalization)
     - not run
   * - R12
     - sign-off build on a 30% outline: tree, then the flow's global routing stopped (GRT-0116)
     - 403,266 placed
     - 2,895,962 placed
     - -1.259 placed; -2.113 after the tree
     - -683.1 placed; -1,617.3 after the tree
     - 0.080 after the tree
     - 47,414 (flow router, 30 passes)
     - not run
   * - R13
     - repaired placement on a 25% outline; tree (R13b, scan-link buffers); global routing stopped (GRT-0116)
     - 400,905 placed
     - 2,859,131 placed
     - -0.588 placed; -0.715 after the tree (R13b)
     - -201.8 placed; -154.7 after the tree (R13b)
     - 0.080 after the tree (R13b)
     - 5,375 (flow router on the R13b tree); 6,319 quick on R13's first tree
     - not run
   * - R13c
     - R13b's tree database, global routing with layer adjustments 0.40, 0.30, 0.05; stopped (GRT-0116)
     - as R13b
     - as R13b
     - as R13b
     - as R13b
     - as R13b
     - 1,162 (flow router)
     - not run
   * - R13d
     - R13's placement, tree step with the chain order by leaf net and distance: stopped in repair_design (crash); with the unloaded scan buffers kept, tree done
     - not counted
     - not counted
     - -0.742 (flow's session, reset port path)
     - -97.9
     - 0.080, 922 hold buffers
     - not run
     - not run
   * - R13d (route)
     - R13d's tree, the flow's global routing with the committed adjustments; stopped (GRT-0116)
     - as R13d
     - as R13d
     - as R13d
     - as R13d
     - as R13d
     - 242 (4 in the two-dimensional pass)
     - not run
   * - R13e
     - R13's placement, tree step removing the unloaded scan buffers through remove_buffers; stopped (EST-0104)
     - not counted
     - not counted
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R13f
     - R13d's tree, unloaded buffers removed at global routing (1,027), global routing in its own session
     - as R13d less 1,027 buffers
     - not counted
     - as R13d
     - as R13d
     - as R13d
     - 201 (2 in the two-dimensional pass)
     - not run
   * - R13g
     - as R13f, clock nets on met1 to met5
     - as R13f
     - not counted
     - as R13d
     - as R13d
     - as R13d
     - 3 (met2, at one SRAM edge)
     - not run
   * - R13h
     - as R13g, met3 adjustment 0
     - as R13f
     - not counted
     - as R13d
     - as R13d
     - as R13d
     - 0
     - not run
   * - R14
     - sign-off build at 9abc523 (tree at 5ca851a): global and detailed routing, fill; GDS and extraction at 906dada; sign-off steps in R16
     - as R13d less 1,027 buffers, plus 399 diodes
     - 5,097,436 um2 design area with fill and diodes (41%)
     - -0.650 after the tree (placement parasitics); -1.784 at global routing; -4.294 extracted
     - -144.0; -615.1 at global routing; -1435.7 extracted
     - 0.032 at ff after the tree; -0.533 at ff at global routing; -0.163 at ff extracted; -0.908 at ss extracted
     - 0
     - 0 (router); 1,180 nets with antenna violations
   * - R15
     - trial: global routing of R14's tree database with repair in the routing session (commit 3e64b33 makes it the flow's); detailed routing stopped twice by the out-of-memory killer beside R16, so not routed
     - R14's tree database plus 297 + 181 buffers, 112 hold buffers, 1,662 resized
     - +0.2% in the setup repair
     - -3.230 at global routing before repair, -1.178 after
     - -2,506.7 before, -1,766.0 after (endpoint TNS)
     - -0.099 before, +0.080 after (repair's own figure)
     - 0
     - 40 nets with antenna violations after global routing
   * - R16
     - make signoff on R14's layout (a86df80; remaining checks at d5cfcc4 with --only)
     - 3.2235e+05 counted by the sign-off command, buffers and ties aside
     - as R14
     - -5.274 at ss in func mode (sign-off command's extraction); -4.294 at the flow's extraction
     - 1,980 of 62,520 endpoints miss, by 2,062 ns in all (sign-off command); -1,435.7 at the flow's extraction
     - -0.100 at ff, -0.205 at tt, -0.369 at ss (sign-off command)
     - 0
     - DRC and LVS clean (sign-off command, SRAMs as the kit's black boxes); 1,180 nets with antenna violations
   * - R17
     - make signoff from an empty build folder (tree at 401bc02, synthesis at 9aa2e9c), routed, fill and GDS; every project step passed; sign-off command through LVS, the drop and the routing checks (29 lines) when recorded; DRC deck unfinished
     - 337,711 synthesized (30,911 flops); 418,363 placed after the tree
     - 4,365,119 um2 design area with the SRAMs at placement (35%)
     - -1.397 placed; -1.705 after the tree (placement parasitics); -4.230 at global routing before repair, -1.964 after it; -3.569 at the flow's extraction; -4.224 at ss (sign-off command)
     - -1,028.8 placed; -837.6 after the tree; -3,781.9 at global routing before repair, -2,782.6 after it; -3,620.1 extracted (4,722 endpoints); 2,623 of 62,430 endpoints miss by 2,278 ns in all (sign-off command)
     - +0.166 at ff placed; +0.081 after the tree with 1,354 hold buffers; 40 hold misses at global routing repaired with 35 buffers; -0.051 at ff extracted (17 endpoints); -0.109 at ss, -0.041 at tt, -0.004 at ff (sign-off command; 3, 6 and 1 endpoints)
     - 0 (30,684,838 um)
     - 0 (router, ten passes, 24.69 m); LVS clean (sign-off command); DRC deck running when recorded; 1,418 nets with antenna violations
   * - R18
     - make signoff from an empty build folder on a replaced machine (stages through global routing at 3bf2c7e, detailed routing on at 72a6db6, same flow inputs); routed without violations, fill and GDS; sign-off command started, stopped with the session after four lines
     - 337,711 synthesized (30,911 flops); final: 257,454 logic cells, 80,896 repair buffers, 6,961 clock buffers, 3,731 clock inverters, 32,235 diodes
     - 4,365,119 um2 design area with the SRAMs at placement (35%), as R17
     - -1.397 placed; -1.732 after the tree (placement parasitics; reset recovery met by 3.24); -4.345 at global routing before repair, -2.286 after it; not measured on the routed layout
     - -1,028.8 placed; -858.9 after the tree; -3,831.5 at global routing before repair, -3,097.9 after it
     - +0.166 at ff placed; +0.080 after the tree with 1,665 hold buffers; 48 hold misses at global routing repaired with 46 buffers
     - 0 (30,800,516 um)
     - 0 (router, twelve passes, 24.82 m, 2,942,216 vias); 1,202 nets with antenna violations (router's check)
   * - R19
     - make signoff from an empty build folder at cf90bc7 (register split of the clock tree in the flow); routed without violations, fill and GDS; in the kept build folder the next session ran every project step and the whole sign-off command to its verdict: SIGNOFF FAIL (19 passed; rtl and goals fail only on pending rows that cover no miss any more; drc and routing on one met5 notch; open: size, antenna, slack, clocks, electrical, record)
     - 337,711 synthesized (30,918 flops and clock gates), as R18; 3.249e+05 counted by the sign-off command
     - 4,365,119 um2 design area with the SRAMs at placement (35%), as R18; 3,382,245 um2 of cells placed on the final layout (31.8%)
     - -1.397 placed; -1.740 after the tree (placement parasitics); -4.316 at global routing before repair, -2.162 after it; -3.929 on the routed layout (sign-off command, 2,480 endpoints); -3.918 at the flow's own extraction with the kit's max rules (run R20)
     - -1,028.8 placed; -744.2 after the tree; -3,596.0 at global routing before repair, -2,605.9 after it; -2,111 on the routed layout (sign-off command)
     - +0.166 at ff placed; +0.080 after the tree with 3,942 hold buffers (3,950 endpoints, worst -2.248 on scan links); 90 hold misses at global routing repaired with 91 buffers; on the routed layout +0.0084 at ff and -0.0077 at ss on one endpoint (sign-off command)
     - 0 (30,581,096 um)
     - 0 (router, nine passes, 24.46 m, 2,951,455 vias); the kit's deck: one m5.2 marker (a met5 notch inside net163961); LVS clean; 1,167 nets with antenna violations (router's check and sign-off command)
   * - R20
     - trial of the timing and antenna repair on R19's routed database (flow/eco.tcl, a build variant of its own): extraction with the kit's max and min rules, repair, a diode at each of 1,578 gate pins over an antenna ratio, legalization of the changed cells, routing of 11,549 nets again; not read by the finish stage
     - R19's and 1,924 new cells, 3,466 resized
     - as R19, +0.4% in the repair
     - -3.918 before (own extraction, max rules); -2.718 at the repair's own estimates; -9.425 after routing, at a new extraction: a clone 940 um from its driver
     - -2,104.9 before; -1,981.5 after
     - -0.135 before; -0.026 after, 136 hold buffers
     - 0 (the stage's global route of the 11,549 nets)
     - 0 (router, eight passes, 24.77 m, 2,975,264 vias); 547 nets with antenna violations (router's check; 1,167 before)
   * - R21
     - breakdown of the frozen netlist (4ba6e25) at the 46% outline: place stage at density 0.50, global routing with R13h's settings and congestion allowed, no tree; wire and overflow by unit and net class (scripts/route_breakdown.py)
     - 337,711 synthesized; 385,825 placed (taps aside)
     - 2,746,879 um2 of cells placed (47.5% of the free core)
     - -0.518 placed (estimate)
     - -79.25 placed (estimate)
     - +0.166 at ff placed
     - 30,329 gcell-layers at 78.07% of the tracks, 46% of it over the SRAMs (30,368,100 um)
     - not run
   * - R22
     - shared quantizer, two-row 8x8 path, LANES 8 (b17a7d2): unit benches, stage E at both lane counts, top-level bench, sign-off command on the sources; hierarchical synthesis by unit before and after
     - 248,774 synthesized (flat, 28,879 flops); 301,386 hierarchical (381,013 before)
     - 1,680,454 um2 of cells synthesized (flat)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
   * - R23
     - first trial of R22's netlist on a 46% outline from an estimated placed area: place stage at density 0.50, global routing with R13h's settings stopped in its eleventh extra pass (not converging)
     - 307,828 placed (taps aside)
     - 2,335,679 um2 of cells placed (51.1% of the free core)
     - -1.853 placed (estimate)
     - -2,527.4 placed (estimate)
     - +0.165 at ff placed
     - more than 20,000 gcells (the report's limit), 32,279 gcells of two-dimensional overflow after 10 passes, mostly over the SRAMs
     - not run
   * - R23b
     - R22's netlist on the 46% outline from R23's placed area, SRAMs in two rows of five: place stage at density 0.50, global routing with R13h's settings (congestion allowed)
     - 313,468 placed (taps aside)
     - 2,397,597 um2 of cells placed (47.2% of the free core)
     - -3.314 placed (estimate)
     - -6,299.5 placed (estimate)
     - +0.166 at ff placed
     - 75,349 gcell-layers at 84.52% of the tracks after 30 passes (28,951,192 um); 27,761 gcells of two-dimensional overflow after 10 passes, over the band's logic and the rows' inner edges
     - not run
   * - R24
     - timing of the synthesized netlists without wires, by unit, with the flow's ABC area script and with its speed script (build variant abcs, R22's RTL)
     - 248,774 (area script); 209,446 (speed script)
     - 1,680,454 and 1,780,187 um2 of cells synthesized
     - every unit +1.27 to +1.90 with the area script, -2.77 to -5.67 with the speed script (no wires; reset and scan enable nets unbuffered)
     - not measured
     - not measured
     - not run
     - not run
   * - R25 (c1n)
     - 09820fe's netlist on R23b's floorplan (south row moved 4.96 um), timing-driven place stage, global routing with R13h's settings
     - 312,870 placed (taps aside)
     - 2,377,466 um2 of cells placed (46.8% of the free core)
     - -3.047 placed (estimate)
     - -3,428.4 placed (estimate)
     - +0.166 at ff placed
     - 56,079 gcell-layers at 79.31% of the tracks after 30 passes (26,820,803 um); 61% of the overflow over the SRAMs, from cells in the channels
     - not run
   * - R25 (c2f)
     - c2's netlist (ABC target 8 ns) on the floorplan with 40 um channels and the opening, placed by wire length, global routing as c1n
     - 270,668 placed (taps aside)
     - 2,206,934 um2 of cells placed (43.4% of the free core)
     - -1.852 placed (estimate); -1.655 after the trial tree
     - -2,691.7 placed (estimate)
     - +0.166 at ff placed
     - 27,109 gcell-layers at 67.55% of the tracks after 30 passes (22,188,226 um); 94% of it over the SRAMs, none in the band
     - not run
   * - R25 (c1o)
     - the flow's netlist of 09820fe on the floorplan with the opening and soft blockages over the channels, placed by wire length, global routing as c1n
     - 261,544 placed (taps aside)
     - 2,153,615 um2 of cells placed (42.4% of the free core)
     - -2.530 placed (estimate)
     - -3,529.7 placed (estimate)
     - +0.147 at ff placed
     - 1,640 gcell-layers at 65.23% of the tracks after 30 passes (21,210,641 um), most of it over the source buffers (their port 1 nets)
     - not run
   * - R26
     - d9dac75's RTL with 6e09e2a's flow (carry map and ABC target, opening, empty channels, source buffer strips, placement by wire length) on a 46% outline from an estimated placed area: place stage, global routing with R13h's settings, trial tree
     - 263,700 synthesized (flat); 269,887 placed (taps aside)
     - 1,747,759 synthesized; 2,179,200 placed (45.6% of the free core)
     - -0.635 placed; -0.752 after the trial tree (placement parasitics, estimates)
     - -363.8 placed; -165.6 after the tree
     - +0.166 at ff placed
     - 528 gcell-layers at 68.74% of the tracks after 30 passes (21,387,764 um), 395 of them in the band
     - not run
   * - R27
     - d9dac75's RTL (R26's synthesis) on the freeze outline: the committed flow (f0) against placement without the routability mode (f1), its density held (f2), other openings (g1, h1), blockages over the openings (g2, f3, f4); the tree stage and global routing of the tree database on f0, f1 and f3
     - 263,700 synthesized (R26's synthesis); placed cells not counted
     - f3: 2,155,156 placed (45.4%); f0: 2,176,743 placed (45.9%)
     - f3: -0.575 placed, -0.396 after the tree (placement parasitics, estimates); f0: -0.662, -0.641
     - f3: -155.5 placed, -68.3 after the tree
     - f3: hold repaired to 80 ps after the tree
     - f3: 398 after 30 passes on the placement (64.02%), 208 on the tree database (63.97%, 20.19 m); f0: 704 on the placement, about 100,000 on its first tree
     - not run
   * - R28
     - 510583d's RTL on the freeze outline with the committed flow (v2) and with level-buffer corridors (v2c); d9dac75's f3 placement with a tree step that balanced the gate branches (t1, t2); placement, the tree stage and global routing of each
     - 263,853 synthesized (510583d)
     - v2: 2,159,240 placed (45.5%)
     - v2: -0.516 placed, -0.567 after the tree; v2c: -0.570 placed, -0.655 after the tree; t1: -0.444 after the tree (placement parasitics, estimates)
     - v2: -140.9 placed, -97.2 after the tree; v2c: -248.8, -123.4; t1: -82.6
     - hold repaired after each tree (v2: 234 hold buffers, t1: 2,921, v2c: 684)
     - v2: 701 on the placement (64.48%), 930 on the tree database (64.94%), 370 with met1 at 0.35; v2c: 2,352 on the placement, 5,816 on the tree database; t1: 246 on the tree database (63.43%), 192 with met1 at 0.35
     - not run
   * - R29
     - 510583d's RTL (frozen) at d502f8c: the committed flow through the tree again, global-routing trials of layer adjustments on its tree database (g0, g2, g3), then met1 and met2 at 0.25 and 0.20 with level-buffer corridors of 20 um (lsc20, kept) and 30 um (lsc30) through the flow's global-routing stage, and lsc20 into detailed routing
     - 263,853 synthesized (510583d)
     - lsc20: 2,156,192 placed (45.5%)
     - lsc20: -0.493 placed, -0.529 after the tree (placement parasitics), -0.871 after the repair at global routing; lsc30: -0.837, -0.517, -0.864 (estimates)
     - lsc20: -144.8 placed, -90.3 after the tree, -822.2 after global routing; lsc30: -789.2
     - lsc20: hold repair after the tree ended at -0.118 (one scan input); lsc30: met with the 80 ps margin
     - none on the tree databases of lsc20 (55.60% of the tracks, 19.26 m) and lsc30 (56.81%); g0 (committed adjustments) 930, g2 178, g3 23
     - lsc20's detailed routing did not converge: 409,128, 338,814 and 320,376 violations after passes 0 to 2 (216,112 met1 shorts after pass 2), stopped in pass 3
   * - R30
     - 510583d's RTL at cdb74ae: global-routing trials of layer adjustments and met4 strap pitch on R29's tree database (h1 to h3, p1, p2); the SRAMs in columns along the short edges (c0, c2, c3) through placement and global-routing trials; c3 through the flow's tree stage as the flow's floorplan
     - 263,853 synthesized (510583d)
     - c3: 2,150,830 placed (45.3%)
     - c3: -0.615 placed, -0.532 after the tree (placement parasitics), -3.946 at global routing before its repair, -1.559 after it (estimates)
     - c3: -167.4 placed, -92.9 after the tree, -1,174.9 after the repair at global routing
     - c3: 502 hold buffers after the tree, hold met with the 80 ps margin; after the repair at global routing -0.540 on one scan input (RSZ-0064)
     - at met1 and met2 0.50 and 0.35, after 10 extra passes: rows 8,391 (placement), c0 3,911, c2 2,079, c3 1,199 (631 after 30 passes); h1 11,355 and p1 7,273 after 30 passes on R29's tree database; the flow's stage on c3's tree database stopped on GRT-0116 with 172 left at 0.45 and 0.30 and 22 at 0.40 and 0.30 after 30 passes; with 50, none after 44 (59.76%, 19.22 m); that stage was stopped in its antenna repair
     - not run
   * - R31
     - 510583d's RTL at fee7c02: the flow's global-routing stage on R30's c3 tree database to its end (5_1_grt.odb), a timing session of the same global routes with no repair, detour counts by scripts/route_detours.py, and detailed routing
     - 263,853 synthesized (510583d)
     - c3: 2,150,830 placed (45.3%)
     - -14.962 at global routing with no repair, -1.559 after the stage's repairs (estimates)
     - -3,541.5 with no repair, -1,174.9 after the repairs
     - -2.38 with no repair; -0.540 after the repairs on one scan input (RSZ-0064)
     - none after 44 extra passes (59.76%, 19.22 m); 237 nets routed over twice their half-perimeter plus 200 um, 166 after the repairs
     - detailed routing: 245,666, 163,713, 153,723 and 50,839 violations after passes 0 to 3, 104 after the last (pass 20: 97 on met1, 7 on met2); 647 antenna nets
   * - R32
     - 510583d's RTL at a424811: finish and `make signoff` on R31's routed layout (the sign-off command stopped by the kernel for want of memory before its verdict); crossing faults mended for the next layout; trial hot1 (band rows) on R31's placement
     - 263,853 synthesized (510583d)
     - c3: 2,150,830 placed (45.3%); final database 51.7% of the free core with the tree, repair and antenna cells
     - sign-off command -6.403 at ss (2,249 of 60,487 endpoints); hot1 placed -0.583 (estimates)
     - -1,589 (sign-off command); hot1 placed -161.9
     - sign-off command -4.026 at ss, -1.430 at ff
     - hot1: 6 after 20 extra passes on the placement (c3: 805)
     - 104 routing violations (R31), 647 antenna nets; DRC deck (separate `signoff run --only`, stopped at the session's end): 39 m1.2 and 1 m2.2 spacing markers in the band's north middle, SRAMs as black boxes; LVS not reported
   * - R33
     - 510583d's RTL at b73c45c (band rows, scan chains off synchronizer stages): placement, tree, global-routing stage and detailed routing
     - 263,853 synthesized (510583d)
     - not measured on this placement
     - -0.603 placed, -0.526 after the tree, -2.324 at global routing after repair_design, -0.474 after repair_timing (estimates)
     - -140.6 placed, -71.0 after the tree, -374.4 after the repair at global routing
     - tree and global routing: met with the 80 ps margin (943 and 141 hold buffers)
     - none after 13 extra passes (57.63%, 18.55 m); 13 detoured nets
     - detailed routing: no violations after 17 passes (219,853, 144,190, 139,997 and 39,306 after passes 0 to 3), 2 h 17 min; 514 antenna nets
   * - R34
     - 510583d's RTL at 36cdcb4: finish and `make signoff` on R33's routed layout (the sign-off command stopped by the kernel for want of memory before its verdict); the timing checks, then the layout checks, run alone with `signoff run --only`
     - 263,853 synthesized (510583d)
     - 45.4% placed with the allowance (pass); final database 47.8% with the allowance, 51.6% placed cells (fail)
     - sign-off command -2.397 at ss in func mode (1,740 of 60,487 endpoints); +2.158 at tt, +2.944 at ff
     - -751.1 (sign-off command)
     - sign-off command -0.203 at ss, -0.161 at tt, -0.084 at ff
     - as R33
     - 514 antenna nets (sign-off command); DRC deck no marker, LVS pass (SRAMs black boxes); routing check not reported
   * - R35
     - 510583d's RTL, flow at 691a2f3 to bc0f220 (port buffers beside their pins, repair with the diodes at global routing), from an empty build folder: placement, tree, global routing (two runs stopped by EST-0104 in the repair after the antenna diodes, a third without it)
     - 263,853 synthesized (510583d)
     - 44.3% with the allowance on CI's legalized global placement (pass)
     - -0.616 placed, -0.462 after the tree, -0.540 after the repair at global routing (estimates)
     - -182.8 placed, -75.7 after the tree, -400.3 after the repair at global routing
     - tree and global routing: met with the 80 ps margin (751 and 74 hold buffers)
     - none (18.55 m)
     - not routed in detail in this record
   * - R36
     - 510583d's RTL, flow at 411b7cd (repair stage in passes, clock moves at the port registers), from an empty build folder: placement, tree, global routing, detailed routing to its pass 1 (the session ended, the build folder was lost)
     - 263,853 synthesized (510583d)
     - not measured on this placement
     - -0.616 placed, -0.462 after the tree, -0.540 after the repair at global routing (estimates)
     - -182.8 placed, -75.7 after the tree, -400.3 after the repair at global routing
     - tree and global routing: met with the 80 ps margin (751 and 74 hold buffers)
     - none after 12 extra passes (57.65%, 18.55 m)
     - detailed routing: 220,370 and 144,273 violations after passes 0 and 1; not finished
   * - R37
     - 510583d's RTL, flow at 3600777 (R36's), from an empty build folder: placement, tree, global routing, detailed routing stopped in its pass 4 before the session's end
     - 263,853 synthesized (510583d)
     - not measured on this placement
     - -0.616 placed, -0.462 after the tree, -0.540 after the repair at global routing (estimates)
     - -182.8 placed, -75.7 after the tree, -400.3 after the repair at global routing
     - tree and global routing: met with the 80 ps margin (751 and 74 hold buffers)
     - none after 12 extra passes (57.65%, 18.55 m)
     - detailed routing: 220,370, 144,273, 137,392 and 38,256 violations after passes 0 to 3; not finished
