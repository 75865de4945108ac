# Guadix-VENC engine

venc is one intra encoder engine of the Guadix-VENC H.264 High 4:2:2 Intra contribution encoder. It takes
4:2:2 10-bit macroblocks and in-band configuration packets on a 32-bit valid/ready source stream at 75 MHz,
chooses an intra mode for each macroblock (4x4, 8x8, 16x16, 4:2:2 chroma, or I_PCM), reconstructs it, codes
it with CAVLC and writes each picture as Annex B slice NAL units on a 32-bit bitstream port at 50 MHz. Five
engines at 8 sample lanes carry 1080i60 or 1080p30. The block is hardened as one level on sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![Placement of the venc level (run R27, f3): ten SRAMs in two rows with an opening in the middle of each, its deep half kept free, logic spread evenly over the band between them](doc/images/placement.png)

The design is described in doc/spec.rst (function, pipeline, budgets, floorplan), doc/interface.rst (ports,
formats and behaviour at the ports) and doc/design_review.rst (faults found in the plan and their tests).
Run records are in runs/.

**Status: not signed off; the datapath is being revised.** The first full pass (R19, R20) ran the
flow and the whole sign-off command to a verdict (SIGNOFF FAIL) on the RTL frozen at 4ba6e25, on a
25% outline that waived the floorplan target. That netlist does not route at the 46% outline the
target asks for (R21: 30,329 gcell-layers of overflow at 78% of the tracks, 46% of it over the SRAMs,
the predictor and enc_seq's block buses the largest users), so the waiver is withdrawn and the
datapath changes until it routes there.

The revision so far (runs R22 to R25, commits b17a7d2 onwards): one shared quantizer unit (quant,
16 quantizer and 16 scaling lanes) serves the 4x4 loop, the 8x8 path and the DC transforms; the 8x8
path runs two rows or columns a cycle through two eight-point units in each direction (24 cycles a
block); the DC transforms keep only their Hadamards; LANES is 8, since stage E then meets its budget
of 1,300 cycles (1,257 on the workload), so the chip carries a fifth engine. Every bench run still
matches the model word for word. The engine is 308,429 cells in hierarchical synthesis and 254,901
flat (1.9 times the corrected plan; size budget by unit in the specification).

R25 measured where the placed wire goes and changed the floorplan and the flow accordingly: the
SRAMs of each row stand 40 um apart with an opening of the rest of the width in the middle, the
channels carry wires only, the source buffers stand 30 um in from the core edge so that their port 1
nets have a way out, global placement is by wire length, and synthesis names the Kogge-Stone carry
map and gives ABC an 8 ns target. On the earlier floorplan the revised netlist (09820fe) left 56,079
gcell-layers of overflow at 79% of the tracks (R25, c1n; R23b: 75,349 at 85%), 61% of it over the
SRAMs from cells in the channels. With the opening and empty channels it left 1,640 at 65% of the tracks (R25, c1o), nearly all over
the source buffers, whose port 1 nets the 30 um strip is for.
Placed timing at ss reads -2.53 ns with the flow's previous synthesis and -1.85 ns with the ABC
target (bar -0.67 ns), with every datapath unit near the figure, so the worst path groups of recon8x8,
quant, dc_xform, the level staging, the predictor and mode decision were then reworked in the RTL
without changing any cycle count (d9dac75). R26 places that RTL with the revised flow on a 46%
outline at -0.635 ns (inside the 5% bar), and its global routing leaves 528 gcell-layers over at 69% of the tracks (R26).
R27 found that the placer's routability mode packed the source block register's region to 70% of
the rows, where the tree stage's buffers then overflowed global routing by about 100,000
gcell-layers, and that the clock split gave groups of one or two registers a clkbuf_8 each. Placement
now spreads the cells evenly, soft blockages keep the deep halves of the openings free, and the
split buffers are sized by load: the freeze outline places at -0.575 ns, the tree stage ends at
-0.396 ns, and global routing of the tree database leaves 208 gcell-layers over at 64% of the tracks,
about half of them over the level buffers' port 1 edge (R27, f3). The tree is not balanced yet
(4.8 to 7.5 ns at ss).

Three faults were then mended in the RTL (510583d), each with a bench run that fails on the RTL
before it: packets with out-of-range fields in words 1 and 2 are rejected, the source port keeps its
rate through a long transport reset, and a picture is cut into slices of slice_mbs macroblocks
(packet word 2), so that 1080 pictures can meet the slice-size limit of ITU-T H.264, clause A.3.3.
Shift mode now times scan_en, and the floorplan check holds the placed netlist to the 46% target.
R28 places that RTL on the freeze outline at -0.516 ns, the tree step ends at -0.567 ns, and global
routing leaves 701 gcell-layers over on the placement and 930 on the tree database, two thirds of
them where the openings' cells meet the band. A tree step that balanced the clock gates' branches doubled the hold buffers
and was dropped, and corridors beside the level buffers cleared the east edge but not the total
(R28). R29 found that the band's overflow clears when global routing holds back a quarter of met1
and a fifth of met2 instead of 0.40 and 0.30, and that what is then left lies at the level buffers'
east edge, where port 1's address pins face the die edge. With the level buffers 20 um in from that
edge, global routing of the tree database ends without overflow (R29, lsc20; 30 um gave the same).
The revised RTL is frozen at 510583d (see RTL freeze).

The figures of the first full pass below stay as the record of that layout (runs/r19_release_build.rst,
runs/r20_eco_trial.rst); the repair stage on the routed layout (`make eco`, flow/eco.tcl) was tried on
it and is not yet in the finish chain.

![R19 routed layout](runs/r19_layout.png)

## Targets and results

Each figure names the run that gave it (runs/ for the flow, the sign-off command's output folder for
checks) and the commit it was run on. Figures that rest on the typical-only SRAM view are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bitstream equal to the reference model | every bench run | 11 of 11 runs (17 parts) pass | `make ci` (`signoff run --only lock,design,bench,coverage,mutants`) on 75bafc6's sources |
| Decoder cross-check of the model | decoded pictures equal the model's reconstruction | 39 pictures and field pairs equal, every macroblock type and chroma mode used | `make model`, 76daec2 |
| Cycles a macroblock | at most 1,000 at 16 lanes, 1,300 at 8 | 1,257 at 8 lanes (`FIGURE mb_cycles`, workload); stage E unit bench worst 1,255 at 8 lanes and 816 at 16 (R22); 806 at 16 lanes on the frozen RTL | bench run workload and make eseq-units, b17a7d2 (R22); 4ba6e25 |
| Sample lanes | 8 to 16, nearest the planned size while stage E meets its budget | 8 (the chip carries a fifth engine) | R22, b17a7d2 |
| Row store fetch | at most 3 cycles | 3 | `make fetch-latency`, a2df48e |
| 4x4 loop | at most 13 cycles | 12 | `make loop-latency`, a2df48e |
| Coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | `make ci` (`signoff run --only ...,coverage`) on 75bafc6's sources |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%); of the six survivors (5, 13, 25, 28, 103, 105), five are killed by unit benches that pass on the RTL and fail on the same change made in a copy, and 28 is proven equivalent at stage C's ports by an unbounded proof (`make mutant-survivors`; rows in signoff/pending) | `make ci` (`signoff run --only ...,mutants`) on 75bafc6's sources; `make mutant-survivors`, d9dac75 |
| Four-state reset check | no unknown control output | pass | `make ci` (`make four-state`), 75bafc6 |
| Cells | at most 330,000 (twice the corrected plan of 165,000) | 263,853 synthesized flat on 510583d (R28); 263,700 synthesized flat (1.75 mm2), 269,887 placed (2.18 mm2) on d9dac75; 308,429 in hierarchical synthesis of 09820fe; frozen RTL: 337,711 synthesized, 385,825 placed | R28, 510583d; R26, d9dac75; R25; R19, R21 |
| Utilization | 46% of the free core at RTL freeze, no other value at any stage | frozen RTL (510583d) placed at 45.5% (2,156,192 um2 over 4,743,548 um2) with the level-buffer corridors, floorplan check pass (netlist cells with the placement-buffer allowance 45.4%); R28 (v2, 510583d) placed at 45.5%, and the floorplan check reads the netlist's cells with its placement-buffer allowance at 45.5%; R27 (f3) placed at 45.4% and f0 at 45.9% of the outline sized from R26's measured area; R26 placed at 45.6% of an outline sized from an estimate 0.9% above its measured area; the flow now sizes the outline from that measured area (mk/flow.mk, no waiver); the outline is not resized to the frozen area (see RTL freeze) | R29 (lsc20), 510583d; R28, 510583d; R27, d9dac75; R26, d9dac75 with 6e09e2a's flow |
| Outline | 1.4:1 rectangle, die at most 7,750,000 um2 | 3,062.68 x 2,189.60 um (1.399:1), 6,706,044 um2, from R26's placed area; R26 itself ran on 3,072.34 x 2,195.04 um; R19's layout used 4,202.10 x 3,002.88 um at 25% | R26, d9dac75; R13 |
| Macro arrangement, pins, grid layers, scan chains | the plan's first arrangement, met1 to met5, grid on met4 and met5, eight chains | pass | R07, check-floorplan and check-place, 4ba6e25 |
| Constraints | both modes constrained, every exception with a reason | early check pass | R03, `signoff run --early` |
| Scan chains shift | every chain, by the project's own simulation | 8 chains (4,407 or 4,408 flops each and 59) on the routed netlist, no mismatch | R19 (`make signoff`, scan-final), cf90bc7 at 959ecad; R17, c86aea2 |
| Gate-level bench | the bench on the synthesized and final netlists | synthesized netlist of 510583d's RTL: 11 of 11 runs pass from four seeds each; its final netlist not run yet (no final layout). First pass: 24 of 24 items | R29 (`signoff run --only gatesim`, d502f8c); R19, sign-off command, cf90bc7 at 959ecad; R17 |
| Final netlist equal to the synthesized one | proved | pass with scan_en and test_mode at 0 (scan outputs not compared): 30,911 of 30,911 registers' next states, 35 outputs and 570 macro inputs | R19, sign-off command, cf90bc7 at 959ecad; R17 |
| Final netlist equal to the RTL | proved, or random cycles where the proof is incomplete | pass on R19's final layout: 28,374 of 32,281 register next states proved, the other 3,907 of 96,890 compare points on 64 random runs of 20,000 cycles without a difference (not a full proof); R17's final layout had left 8,588 next states not shown equal | R19, sign-off command, cf90bc7 at 959ecad; R17 |
| Core clock | 75 MHz at ss 1.60 V 100 C, placed within 5% (-0.67 ns) | R29 (lsc20, frozen RTL 510583d): -0.493 ns placed and repaired, TNS -144.8 ns (lsc30: -0.837 ns); R28 (v2, 510583d): -0.516 ns placed and repaired on the freeze outline with the committed flow (TNS -140.9 ns); -0.575 ns placed and repaired on the freeze outline without the placer's routability mode and with the openings' deep halves blocked (R27, f3; TNS -155.5 ns; the committed flow before that change, f0: -0.662 ns); R26: -0.635 ns placed and repaired on its 46% outline (ideal clocks, TNS -363.8 ns; every datapath unit between -0.52 and -0.64 ns); -2.530 ns on 09820fe with the earlier synthesis (R25, c1o); R17 (first pass): -1.397 ns | R29, 510583d; R28, 510583d; R27, d9dac75; R26, d9dac75 with 6e09e2a's flow; R25; R17 |
| Core clock after the clock tree | 75 MHz | R29 tree stage on lsc20 (510583d, frozen RTL): -0.529 ns after the stage's repair at placement parasitics, TNS -90.3 ns; hold repair ended at -0.118 ns on one scan input (RSZ-0064). R28 tree stage on v2 (510583d): -0.567 ns after the stage's repair at placement parasitics, TNS -97.2 ns, hold repaired. R27 tree stage on f3 (d9dac75): -0.396 ns after the stage's repair at placement parasitics, TNS -68.3 ns, hold repaired. R26 trial tree: -0.752 ns after the tree stage's repair at placement parasitics, TNS -165.6 ns, hold repaired. First pass, R19 (cf90bc7): -3.929 ns worst setup at ss in func mode on the routed layout, 2,480 of 62,430 endpoints, by 2,111 ns in all, worst u_enc_seq.req_nxn_8x8 to u_enc_seq.u_pred.pred[136] (sign-off command); -3.918 ns at the flow's own extraction with the kit's max rules (run R20); -1.740 ns after the tree at placement parasitics, about 3,000 endpoints in every major unit between -1.3 and -1.76 ns; -4.316 ns at global routing before the repair there, -2.162 ns after it; recovery -0.462 ns at ss from core_rst_n to the first reset synchronizer stage (2 endpoints; the reset port's input delay counts from the mean clock arrival). SRAM paths are estimates. R17: -4.224 ns (sign-off command) | R29, 510583d; R28, 510583d; R27, d9dac75; R26; R19, cf90bc7 at 959ecad; R20; R17, c86aea2 |
| Transport clock | 50 MHz | +6.577 ns (placed, ideal clocks) | R07 |
| Hold | at ff with 50 ps | -0.0077 ns at ss on one endpoint in both modes, +0.0012 ns at tt, +0.0084 ns at ff (sign-off command on R19's layout); R17: -0.109, -0.041 and -0.004 ns | R19, cf90bc7 at 959ecad; R17, c86aea2 |
| Port budgets | 8.7 ns (source), 9 ns (bitstream) | constrained (sign-off command: constrained, exceptions and SDC pass); on R19's routed layout the source port registers are clocked 6.83 to 6.88 ns late at ss and the bitstream port registers 0.56 to 1.73 ns (`make clock-report`); the sign-off command finds 3 of 48 core_clk port registers more than 0.5 ns from the mean clock arrival at ss (0.824 ns), none at tt (0.464) and ff (0.311), and the transport_clk port registers within 0.141 ns | R19, cf90bc7 at 959ecad; R17 |
| Clock trees | SRAM clock pins balanced with the flops; clock-tree slew within the SDC's 1.5 ns; the specification's 150 ps at tt | R27 tree on f1 (placement parasitics, split buffers sized by load): core registers at 4.840 to 7.501 ns at ss and 1.933 to 2.985 ns at ff, source port registers 5.999 to 6.411 ns, worst tree slew 0.763 ns; not balanced yet, clock-pin slew at tt not measured. R26 trial tree: core registers at 4.909 to 7.849 ns at ss (the specification derives about 4.7 ns), source port registers 6.227 to 6.662 ns, worst tree slew 0.795 ns; not balanced yet. First pass, R19 (register split of review row R31): clock-pin slew at tt 79.9 ps at worst, 0 of 30,911 pins over (sign-off command); worst clock-tree slew 1.018 ns at ss against the SDC's 1.5 ns, none over; core_clk at the registers 5.94 to 9.38 ns at ss and 2.42 to 3.72 ns at ff (`make clock-report`); R17: 14,096 of 30,911 clock pins over 150 ps at tt | R27, d9dac75; R26; R19, cf90bc7 at 959ecad; R17, c86aea2 |
| Static IR drop | 3% a rail with 6 mW a macro | 1.04% on VDD (18.7 mV) and 1.02% on VSS (18.4 mV) at worst, beside u_nbr_store.u_rb3.u_ram, fed at the 60 pin shapes of each supply on met5; an estimate, since the SRAM power is only what its Liberty states (sign-off command, ir check pass) | R19, cf90bc7 at 959ecad; R17 |
| Global routing | no overflow before detailed routing | R29 (510583d, met1 and met2 at 0.25 and 0.20, level buffers 20 um in from the east edge, lsc20): none on the tree database at 55.60% of the tracks (19.26 m); 30 um (lsc30): none at 56.81%; the committed flow before R29 on the same tree database: 930, 178 at 0.35 and 0.25, 23 at 0.25 and 0.20 without the corridors. R28 (510583d, committed flow): 930 gcell-layers over on the tree database at 64.94% of the tracks (20.51 m), 701 on the placement, 370 on the tree database with met1 at 0.35. R27 (d9dac75, freeze outline, f3): 208 gcell-layers over on the tree database at 63.97% of the tracks (20.19 m), 398 on the placement at 64.02%, not yet none; the committed flow before R27 (f0): 704 on the placement and about 100,000 on its tree database, where the placer's routability mode had packed the source block register. R26 (46% outline): 528 gcell-layers over at 68.74% of the tracks, 21.39 m of wire; R25 on 09820fe: 56,079 at 79.31% on the earlier floorplan, 1,640 at 65.23% with the opening and empty channels. First pass: none on 30.58 m of wire in R19 (cf90bc7), 62 nets over an antenna rule after the repair there; none on 30.80 m of wire in R18 (3bf2c7e), 70 nets over an antenna rule after the repair there with a 30% margin; none on 30.68 m of wire in the sign-off build R17 (401bc02), 49 nets left with antenna violations after the repair there; none, 27.46 m of wire, on R13d's tree (chains by leaf clock net and distance) with the clock nets on met1 to met5 and all met3 tracks (R13h); 201 with the clock nets held to met3 to met5 (R13f); 1,162 on the tree-walk chain order (R13c); 47,414 at 66% on the 30% outline (R12); 152,761 (80%) on the 46% outline (R10, quick) | R29, 510583d at d502f8c; R28, 510583d; R27, d9dac75; R26; R25; R17; R13h (flow ae905d3 settings), R13f, R13c, R12, R10 |
| DRC, LVS, antennas | clean | R19 (cf90bc7): LVS clean (1,717,700 instances, 433,565 nets, SRAMs as the kit's black boxes); the kit's DRC deck: one m5.2 marker, a 1.39 um notch between two legs of net163961 on met5, which the command's routing check also finds (the router's last pass reported 0 violations; density not checked by the command); 1,167 nets with antenna violations (router's check and sign-off command alike); R17: LVS clean, 1,418 antenna nets; R16 found R14's GDS clean | R19, sign-off command, cf90bc7 at 959ecad; R17; R16 |

The measured size is about eight times the plan's. Most of R04's -14.5 ns came from the flow (buffer
ladders, enable flops, no timing repair, wirelength placement): on the same RTL the new flow reads
-1.7 ns placed (R06), and with the control selects registered a cycle ahead it reads -0.45 ns (R07).
R07's first tree took the figure back to -3.5 ns. The cause was the flow, not the logic: the clock
port's weak driver, a reset synchronizer far from its pin, and 5,610 hold buffers on scan links that
crossed the tree. With a buffer at the clock pin, the synchronizers at their pins and the chains in
tree order, the tree costs 0.03 ns (R08, R09). Global routing is what now stops the flow: on the 46%
outline the overflow covers the whole logic area (R10). A 30% outline still left 47,414 gcell-layers
over in the west third of the core (R12), and 25% left 6,319 in a quick measurement (R13). On the
larger die the tree step lost 2.1 ns to scan links that crossed the die after the chains were put in
tree order; buffering those links at their drivers brought it back to -0.72 ns (R13b). Lower layer
adjustments in the router took the overflow at 25% to 1,162 (R13c). Ordering the chains by leaf clock
net and distance halved the scan wire and left 242 (R13d), nearly all from the router's layer
assignment on met3 to met5, the only layers the platform left to the clock nets; with the clock nets
on every layer and all met3 tracks, nothing is over (R13h). runs/ gives the breakdown and the causes.

## RTL freeze

The RTL was first frozen at commit 4ba6e25, and its netlist (2,657,092 um2 of standard cells placed,
run R07) gave the largest outline allowed: a die of 3,292.68 x 2,352.80 um, 7.747 mm2, at 46% and
1.4:1. It changed since then for reasons from the reports: that netlist does not route at 46% (R10,
R21), its transform paths held 54 quantizer and scaling lanes that are each busy in fewer than one
cycle in twenty (R01, R19), and its 8x8 path needed 22 eight-point units (review row R32). The
changes are listed with their tests in runs/r22_shared_quantizer.rst, and three faults found later
(packet range checks, the source port during a transport reset, slices) were mended in 510583d.

The RTL is frozen again at commit 510583d (rtl/ is unchanged from there to the commit that declares
it), since its trial routes globally at the 46% outline without overflow (R29). Its placed standard
cells (scan flops in, taps, fill and decap out) are 2,156,192 um2 in R29's lsc20, 45.5% of the free
core of the outline in use: die 3,062.68 x 2,189.60 um (6,706,044 um2), core 3,052.56 x 2,178.72
um, sized from R26's placed area of 2,179,200 um2 (mk/flow.mk). From the frozen area itself, 46% and
1.4:1 give a die of 3,051.18 x 2,181.44 um (6,655,882 um2) and a core of 3,041.06 x 2,170.56 um
(flow/outline.tcl with CELL_AREA_UM2=2156192); the flow keeps the larger outline, 0.4% wider and
taller, on which the frozen netlist routes, and the floorplan check holds the placed cells to 46%
within one point.

## Tools

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog 13, Python 3 with NumPy, ffmpeg (Debian's package, used as the independent
decoder of the model's streams), and the sky130A PDK with its SRAM macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The CI test command: installs what it uses, then runs `make -j 3 ci` with the cores split between the source checks and the flow |
| `make ci` | Withdrawn-macro check, `signoff run --only lock,design,bench,mutants`, four-state reset check, flow through global placement, `signoff run --early` on the placed database, floorplan check |
| `make model` | Reference model streams decoded by ffmpeg and compared with the model's reconstruction |
| `make cases` | Regenerates the bench cases in tests/cases from the model |
| `make bench` | The top-level bench runs that design.json lists, on the RTL (Verilator) |
| `make units` | Unit benches, including the fetch latency (at most 3) and loop latency (at most 13) |
| `make place` | Synthesis, floorplan and placement by wire length with repair (ORFS); `make check-floorplan` checks the result |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The clock tree, global and detailed routing, the timing and antenna repair on the routed layout at extracted parasitics (flow/eco.tcl), fill and GDS |
| `make clock-report` | Clock insertion delay and skew at the port registers, and the slew at every clock-tree pin against the SDC's limit, a session for each corner and mode |
| `make final-timing` | Timing of the routed layout at the flow's extracted parasitics, both corners, with the worst paths and the slew and capacitance violators (own script) |
| `make handoff` | GDS, LEF, netlist, and a SPEF and a Liberty model for each of ss, tt and ff of the final layout, and a stand-alone SDC for each mode; `make handoff-check` reads them back as an integrator would |
| `make place-trial` | Buffers the widest nets, repairs the placement and reports placed timing |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make signoff` | The flow to GDS, then the full sign-off command (two checks at a time by default, SIGNOFF_RUN_CORES, since the command's own process needs 19 to 28 GB on this design) and, beside it, the hand-off views and the project's own checks on the final layout; the command's lines are kept in build/signoff-run.log and printed at its end |

The flow's stages run in a build folder that may outlive the checkout. Before any flow goal, make dates
each committed file by its last commit (scripts/restore_mtime.py), and each stage compares a digest of
its own hook scripts and settings with the one kept beside its results (scripts/stage_inputs.py), so a
stage is redone when the content of its inputs changed, and not because a checkout is newer. Routing
settings live in flow/route.mk, so that a change there redoes only the routing stages. A whole
`make signoff` from an empty folder takes longer than one working session at this size (R19: about
five and a half hours to the GDS at twelve to fifteen threads, then 3 h 23 min for the project's steps
and the sign-off command at four checks at a time); started again in the same folder, it goes on from
the last finished stage, which is how R19's ran to its verdict.