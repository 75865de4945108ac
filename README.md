# Guadix-VENC engine

venc is one intra encoder engine of the Guadix-VENC H.264 High 4:2:2 Intra contribution encoder. It takes
4:2:2 10-bit macroblocks and in-band configuration packets on a 32-bit valid/ready source stream at 75 MHz,
chooses an intra mode for each macroblock (4x4, 8x8, 16x16, 4:2:2 chroma, or I_PCM), reconstructs it, codes
it with CAVLC and writes each picture as Annex B slice NAL units on a 32-bit bitstream port at 50 MHz. Five
engines at 8 sample lanes carry 1080i60 or 1080p30. The block is hardened as one level on sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![Routed layout of the venc level (R33's layout after the finish stage, run R34): ten SRAMs in two columns of five along the short edges, the logic and its wires in the band between them](runs/r34_layout.png)

The design is described in doc/spec.rst (function, pipeline, budgets, floorplan), doc/interface.rst (ports,
formats and behaviour at the ports) and doc/design_review.rst (faults found in the plan and their tests).
Run records are in runs/.

**Status: not signed off; the revised RTL is frozen at 510583d and is being laid out.** The first
pass (R19, R20: SIGNOFF FAIL) was on the RTL frozen at 4ba6e25 and a 25% outline. That netlist did
not route at the 46% outline (R21), so the datapath was revised (one shared quantizer, a two-row 8x8
path, 8 sample lanes and a fifth engine on the chip; runs R22 to R26), and three faults were mended
with bench runs that fail before the mend (packet range checks, the source port through a
transport reset, slices of slice_mbs macroblocks). Every bench run matches the model word for word.

The revised RTL's first full layout (R31, column floorplan) routed to 104 violations, and its
sign-off (R32) read setup -6.403 ns and hold -4.026 ns at ss, on nets that global routing had
detoured around an area of the band's north middle whose cells asked for more wire than its tracks
hold (review row R48). With one row in four of that area kept free through global placement, the
flow at b73c45c gives the last layout that went through the finish stage (R33): no overflow at global
routing, no violations after 17 passes of detailed routing. `make signoff` on it (R34) never reached
the sign-off command's verdict (the kernel stopped the command for want of memory at four checks at a
time; the Makefile's default is two). What the command reported on that layout, from that run and
from runs of its timing and layout checks alone: lock, design, size, bench, structure, coverage,
equivalence, placement, grid, gate-level bench, macros, crossings (10 of 10), power, parasitics,
corners, IR drop (0.89%), the kit's DRC deck (no marker) and LVS pass; open are setup -2.397 ns at ss
(1,740 endpoints), hold -0.203 ns at ss and -0.084 ns at ff, 5,929 pins over the slew limit and 934
over capacitance at ss, 10 unbuffered ports, core_clk port-register skew (0.926 ns at ss) and 514
antenna nets; routing, rtl, sdc, constrained and exceptions did not report. Of the project's own steps,
scan shift, the clock report, four-state, latencies and the withdrawn-macro check passed; the hand-off
models' read-back and the floorplan check on the final database failed.

The flow has since changed for those misses, and no layout of the changed flow has been through the
finish stage or sign-off yet (run R35): port buffers stand beside their pins and every switching port
has one (review row R49; on R35's placement the farthest buffer is 28.6 um from its pin, against up
to 1,797 um on R33's layout); a repair_design at global routing once the antenna diodes are
in was tried and stopped the stage twice (EST-0104), so it is off (review row R50); the repair stage on the routed layout (flow/eco.tcl) now mends hold, slew,
capacitance and antennas by edits in the database, since the resizer cannot work on a routed database
in this OpenROAD, and the finish stage reads its result; final-checks counts the utilization on the
placed database. The repair stage has been tried only on a small example block (R35).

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
| Cells | at most 330,000 (twice the corrected plan of 165,000) | 263,853 synthesized flat | R28, 510583d |
| Utilization | 46% of the free core at RTL freeze, no other value at any stage | 45.4% placed with the band rows (netlist cells with the placement-buffer allowance, floorplan check pass; R34 on R33's placement), 45.3% on R30's c3. R35's placement: 44.3% on CI's legalized global placement. The same check on R33's final database failed: 47.8% with the allowance (placed cells 51.6%), from global routing on, since the repairs' upsized cells, the tree's inverters and 16,252 antenna diodes outgrow an allowance sized on a placement (`make signoff`, final-checks; R32: 47.7%); final-checks now counts the utilization on the placed database of the layout it checks (377551c), not yet run on a final layout | R34, 36cdcb4; R30 (c3), 510583d at cdb74ae; R35, 3b68352 |
| Outline | 1.4:1 rectangle, die at most 7,750,000 um2 | 3,062.68 x 2,189.60 um (1.399:1), 6,706,044 um2, sized from R26's placed area | R26, d9dac75; R30 |
| Macro arrangement, pins, grid layers, scan chains | macros facing the logic, pins by side, met1 to met5, grid on met4 and met5, eight chains | pass: two columns of five, port 0's address edges to the band, eight chains (4,267 or 4,268 flops and 59) | R30 (c3), `make check-floorplan`, cdb74ae |
| Constraints | both modes constrained, every exception with a reason | early check on the column floorplan's legalized global placement: placement, exceptions, constrained and sdc pass (lock not compared in that checkout) | `make ci-early` in a clone of 809750c, R30 |
| Clock-domain crossings | every crossing and asynchronous input listed with its scheme, and built that way | R33's layout: pass, 10 of 10 items (reset bypass in shift mode listed with its reason; chain 7 ends on u_bs_out.read_ptr[2]). R31's layout had failed 7 of 9 (a chain ending on a synchronizer's first stage, the bypass unlisted), mended at 75fffab | R34 (`signoff run --only` of the timing checks), 36cdcb4; R32, a424811 |
| Scan chains shift | every chain, by the project's own simulation | R33's final netlist: 8 chains (4,267 or 4,268 flops and 59), every chain shifts, 0 mismatches (`make signoff`, scan-final). R31's: the same | R34, 36cdcb4; R32, a424811 |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty at each corner, SDC per mode, read back as an integrator would | R33's layout: built; layout against abstract, DEF and netlist pass; the Liberty models' port slacks at a small top differ from the block's own by more than 20 ps on 49 of 172 at ss (largest 0.1143 ns), 40 at tt and 24 at ff (`make signoff`, handoff-check fail). The ports that differ drive long nets from their pins: 62 of 80 port buffers stand over 500 um from their pins (up to 1,797 um), and scan_in[2] to [6] have no port buffer, with 1.1 to 1.8 mm nets and 30 to 55 antenna diodes each (review row R49). The flow now holds the buffers beside their pins (691a2f3): on R35's placement 88 ports with a buffer, the farthest 28.6 um from its pin; no hand-off views of such a layout yet | R34, 36cdcb4; R32, a424811; R35, 691a2f3 |
| Gate-level bench | the bench on the synthesized and final netlists | R33's final netlist: 22 of 22 items pass (sign-off command, gatesim, in the run that was stopped before its verdict); synthesized netlist of 510583d: 11 of 11 runs from four seeds each | R34, 36cdcb4; R29 (`signoff run --only gatesim`, d502f8c) |
| Final netlist equal to the synthesized one | proved | R33's final netlist: equiv 6 of 6 items pass with scan_en and test_mode at 0 (scan outputs not compared; sign-off command, run stopped before its verdict). R31's and R19's: pass | R34, 36cdcb4; R32, a424811; R19, cf90bc7 at 959ecad |
| Final netlist equal to the RTL | proved, or random cycles where the proof is incomplete | first pass: pass on R19's final layout: 28,374 of 32,281 register next states proved, the other 3,907 of 96,890 compare points on 64 random runs of 20,000 cycles without a difference (not a full proof); R17's final layout had left 8,588 next states not shown equal | R19, sign-off command, cf90bc7 at 959ecad; R17 |
| Core clock | 75 MHz at ss 1.60 V 100 C, placed within 5% (-0.67 ns) | Routed, with the band rows: -2.397 ns worst setup at ss in func mode, 1,740 of 60,487 endpoints, 751.1 ns in all (sign-off command, slack, in a run of the timing checks alone; R31's layout: -6.403 ns). Placed: -0.603 ns with the band rows, TNS -140.6 ns (R33); -0.615 ns without them (R30, c3). Estimates: SRAM paths use the typical view | R34, 36cdcb4; R33, b73c45c; R32, a424811; R30, cdb74ae |
| Core clock after the clock tree | 75 MHz | with the band rows: -0.526 ns after the tree (StTNS -71.0 ns), -2.324 ns at global-routing parasitics after the slew and capacitance repair, -0.474 ns after the timing repair, StTNS -374.4 ns, 1,651 endpoints (R33, estimates); on the routed wires -2.397 ns at ss (sign-off command, R34); without the band rows -0.532, -3.946 and -1.559 ns (R30, R31) and -6.403 ns routed (R32) | R34, 36cdcb4; R33, b73c45c; R30, R31, fee7c02; R32, a424811 |
| Transport clock | 50 MHz | first RTL (4ba6e25): +6.577 ns placed, ideal clocks; revised RTL not reported apart from the core clock yet | R07 |
| Hold | at ff with 50 ps | R33's routed layout: -0.084 ns at ff, -0.161 ns at tt, -0.203 ns at ss (14, 36 and 21 endpoints), worst u_enc_seq.u_r4.recon[77] to u_enc_seq.u_refs.chroma_right[137] (sign-off command, slack); met with the 80 ps margin at global routing on estimated wires (943 and 141 hold buffers; R33). R31's routed layout: -1.430 ns at ff | R34, 36cdcb4; R33, b73c45c; R32, a424811 |
| Port budgets | 8.7 ns (source), 9 ns (bitstream) | constrained (early check pass on the legalized placement, R30; on R33's routed layout the sign-off command's sdc, constrained and exceptions checks have not reported yet). R33's routed layout: the source input registers clocked 5.225 to 5.548 ns at ss, the bitstream output registers 2.270 to 2.636 ns and bitstream_ready's 1.425 to 2.716 ns (`make clock-report`); the sign-off command finds 3 of 48 core_clk port registers more than 0.5 ns from the mean arrival at ss (0.926 ns, u_enc_seq.u_src.block[3416]); 62 of 80 port buffers stand over 500 um from their pins | R34, 36cdcb4; R30, 809750c |
| Clock trees | SRAM clock pins balanced with the flops; clock-tree slew within the SDC's 1.5 ns; the specification's 150 ps at tt | R33's routed layout: worst clock-tree slew 0.931 ns at ss, none of 55,203 clock pins over 1.5 ns (R31's: 26 over, worst 4.387 ns); core_clk at its registers 4.069 to 7.028 ns at ss, 1.744 to 2.885 ns at ff (`make clock-report`); sign-off command clocks 14 of 16 items, clock-pin slew among those that pass (148.9 ps at worst, the command's figure), the two misses being the port-register skew at ss (0.926 ns in func mode, 1.401 ns in shift mode against 1.2; Port budgets row). First pass, R19: clock-pin slew at tt 79.9 ps at worst | R34, 36cdcb4; R32, a424811; R19, cf90bc7 at 959ecad |
| Static IR drop | 3% a rail with 6 mW a macro | R33's layout (met4 straps 108.8 um apart): 0.892% on VDD (16.1 mV, at clkbuf_split_5166) and 0.838% on VSS (15.1 mV) at worst, fed at the 44 pin shapes of each supply on met5, at 258.7 mW in all (88.9 mW in the SRAMs); an estimate, since the SRAM power is only what its Liberty and the 6 mW a macro state (sign-off command, ir and power pass, in a run of the timing checks alone). First pass, R19 (straps 54.4 um apart): 1.04% and 1.02% | R34, 36cdcb4; R19, cf90bc7 at 959ecad |
| Global routing | no overflow before detailed routing | with the band rows (tree database, met1 and met2 at 0.40 and 0.30): none after 13 extra passes, 57.63% of the tracks, 18.55 m; 13 nets over twice their half-perimeter plus 200 um, none a clock net (R33). Without them: none after 44 extra passes, by detours on 237 nets (166 after the repairs, 11 clock nets; R31, review row R48). First pass, R19: none on 30.58 m | R33, b73c45c; R31, fee7c02; R19, cf90bc7 |
| DRC, LVS, antennas | clean | with the band rows: detailed routing ends with no violations after 17 passes (R33, b73c45c); the sign-off command's antenna check finds 514 nets over the kit's ratios, worst _000180_ on met2, ratio 683.47 against 400 (R34, 36cdcb4); the kit's DRC deck on its GDS: no marker (density not checked by the command; SRAMs black boxes); LVS: pass, 10 of 10 items (SRAMs black boxes); the routing check did not report before the run was stopped (R34, `signoff run --only` of the layout checks). Without them: detailed routing of the column floorplan ended after its 21 passes with 104 violations (97 on met1, 7 on met2) and 647 antenna nets in the router's check (R31); the antenna repair at global routing left 24 nets over the kit's ratios on the global routes (R31). R29's detailed routing on the rows was stopped in its fourth pass at 409,128, 338,814 and 320,376 violations after passes 0 to 2. First pass, R19 (cf90bc7): LVS clean; the kit's DRC deck one m5.2 marker (a 1.39 um notch on met5); 1,167 nets with antenna violations | R33, b73c45c; R31, 510583d at fee7c02; R29, 510583d; R19, sign-off command, cf90bc7 at 959ecad |

## RTL freeze

The RTL was first frozen at commit 4ba6e25; its netlist did not route at 46% (R10, R21) and held
quantizer and transform lanes that were seldom busy, so the datapath was revised (runs R22 to R26;
changes and tests in runs/r22_shared_quantizer.rst). The RTL is frozen again at commit 510583d
(rtl/ is unchanged from there). Its placed standard cells (scan flops in, taps, fill and decap out)
are 2,150,830 um2 on the column floorplan (R30), 45.3% of the free core of the outline in use: die
3,062.68 x 2,189.60 um, core 3,052.56 x 2,178.72 um, sized from R26's placed area of 2,179,200 um2
(mk/flow.mk). The floorplan check holds the placed cells to 46% within one point.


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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The clock tree, global and detailed routing, the hold, slew, capacitance and antenna repair on the routed layout at extracted parasitics by database edits (flow/eco.tcl, whose result the finish stage reads), fill and GDS |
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