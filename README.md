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

**Status: not signed off.** The RTL is frozen at 510583d, and every bench run matches the model
word for word. The last layout that went through the finish stage is R33's (flow at b73c45c),
measured in R34, where the sign-off command did not reach its verdict (the kernel stopped it for want
of memory at four checks at a time; the Makefile's default is two). On that layout it reported lock,
design, size, bench, structure, coverage, equivalence, placement, grid, gate-level bench, macros,
crossings, power, parasitics, corners, IR drop, the kit's DRC deck and LVS as passing, and setup
(-2.397 ns at ss), hold (at ss, tt and ff), slew and capacitance, port buffers, port-register clock
skew and antennas as failing; its routing, rtl, sdc, constrained and exceptions checks did not
report. Of the project's own steps, the hand-off models' read-back and the floorplan check on the
final database failed, and scan shift, the clock report, four-state, the latencies and the
withdrawn-macro check passed. The figures are in the table below and in signoff/pending.

The flow has changed for those misses, and no layout of the changed flow has reached the finish
stage or the sign-off command yet. Port buffers stand beside their pins (review row R49). A repair
stage on the routed layout at extracted parasitics (flow/eco.tcl, `make eco`) moves port registers'
clock pins to tree nets nearer their mean arrival, puts delay cells ahead of hold misses, sizes up
the drivers of nets over slew or capacitance and adds antenna diodes, all by edits in the database,
and routes the changed nets again; the finish stage reads its result. final-checks counts the
utilization on the placed database. Run R36 took the changed flow from an empty build folder
through synthesis, placement, the tree stage and global routing (figures in the table below), and
ended in detailed routing when its session ended, with its build folder lost. Run R37 took the same
flow again from an empty build folder, gave the same figures through global routing, and was stopped
in detailed routing's pass 4 at 12:04, before its session's end. Neither run reached the repair stage on the
routed layout, so flow/eco.tcl and flow/clock_trim.tcl have not run on this design; both ran to their
end, with nothing to mend, on a small routed block of the flow's examples (R37).

Kept in the tree and out of the flow: the repair_design after the antenna diodes at global routing
(flow/post_global_route.tcl), which runs only with VENC_REPAIR_WITH_DIODES=1. It ran by default at
bc0f220 and stopped that stage with EST-0104 in both of its runs (R35, review row R50).

## Targets and results

Each figure names the run that gave it (runs/ for the flow, the sign-off command's output folder for
checks) and the commit it was run on. Figures that rest on the typical-only SRAM view are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bitstream equal to the reference model | every bench run | 11 of 11 runs (17 parts) pass | `make ci` (`signoff run --only lock,design,bench,coverage,mutants`) on 75bafc6's sources |
| Decoder cross-check of the model | decoded pictures equal the model's reconstruction | 39 pictures and field pairs equal, every macroblock type and chroma mode used | `make model`, 76daec2 |
| Cycles a macroblock | at most 1,000 at 16 lanes, 1,300 at 8 | 1,257 at 8 lanes (`FIGURE mb_cycles`, workload); stage E unit bench worst 1,255 at 8 lanes and 816 at 16 | bench run workload and make eseq-units, b17a7d2 (R22) |
| Sample lanes | 8 to 16, nearest the planned size while stage E meets its budget | 8 (the chip carries a fifth engine) | R22, b17a7d2 |
| Row store fetch | at most 3 cycles | 3 | `make fetch-latency`, a2df48e |
| 4x4 loop | at most 13 cycles | 12 | `make loop-latency`, a2df48e |
| Coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | `make ci` (`signoff run --only ...,coverage`) on 75bafc6's sources |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%); of the six survivors (5, 13, 25, 28, 103, 105), five are killed by unit benches that pass on the RTL and fail on the same change made in a copy, and 28 is proven equivalent at stage C's ports by an unbounded proof (`make mutant-survivors`; rows in signoff/pending) | `make ci` (`signoff run --only ...,mutants`) on 75bafc6's sources; `make mutant-survivors`, d9dac75 |
| Four-state reset check | no unknown control output | pass | `make ci` (`make four-state`), 75bafc6 |
| Cells | at most 330,000 (twice the corrected plan of 165,000) | 263,853 synthesized flat | R28, 510583d |
| Utilization | 46% of the free core at RTL freeze, no other value at any stage | 45.4% on R33's placement (netlist cells with the placement-buffer allowance; floorplan check pass); 44.3% on CI's legalized global placement of the current flow (R35). final-checks counts it on the placed database of the layout it checks (377551c); not yet run on a final layout of that flow | R34, 36cdcb4; R35, 3b68352 |
| Outline | 1.4:1 rectangle, die at most 7,750,000 um2 | 3,062.68 x 2,189.60 um (1.399:1), 6,706,044 um2, sized from R26's placed area | R26, d9dac75; R30 |
| Macro arrangement, pins, grid layers, scan chains | macros facing the logic, pins by side, met1 to met5, grid on met4 and met5, eight chains | pass: two columns of five, port 0's address edges to the band, eight chains (4,267 or 4,268 flops and 59) | R30 (c3), `make check-floorplan`, cdb74ae |
| Constraints | both modes constrained, every exception with a reason | early check on the legalized global placement: placement, sdc, constrained and exceptions pass; on a routed layout the sdc, constrained and exceptions checks have not reported yet | `make ci` in a clean clone (R35), 3b68352 |
| Clock-domain crossings | every crossing and asynchronous input listed with its scheme, and built that way | R33's layout: pass, 10 of 10 items | R34 (`signoff run --only` of the timing checks), 36cdcb4 |
| Scan chains shift | every chain, by the project's own simulation | R33's final netlist: 8 chains (4,267 or 4,268 flops and 59), every chain shifts, 0 mismatches | R34 (`make signoff`, scan-final), 36cdcb4 |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty at each corner, SDC per mode, read back as an integrator would | R33's layout: built; layout against abstract, DEF and netlist pass; the Liberty models' port slacks at a small top differ from the block's own by more than 20 ps on 49 of 172 ports at ss (largest 0.1143 ns), 40 at tt and 24 at ff (handoff-check fail), on ports whose buffers stood up to 1,797 um from their pins (review row R49). The flow now holds each port buffer beside its pin: on R36's tree database and on R37's tree and global-routing databases 90 ports meet one buffer, the farthest 28.6 um from its pin; test_mode meets the heads of its two relay chains beside its pin. No hand-off views of such a layout yet | R34, 36cdcb4; R36, 411b7cd; R37, 3600777 |
| Gate-level bench | the bench on the synthesized and final netlists | R33's final netlist: 22 of 22 items pass (sign-off command, gatesim); synthesized netlist of 510583d: 11 of 11 runs from four seeds each | R34, 36cdcb4; R29 (`signoff run --only gatesim`, d502f8c) |
| Final netlist equal to the synthesized one | proved | R33's final netlist: equiv 6 of 6 items pass with scan_en and test_mode at 0 (scan outputs not compared) | R34, 36cdcb4 |
| Final netlist equal to the RTL | proved, or random cycles where the proof is incomplete | not reported for the RTL frozen at 510583d: the sign-off command's rtl check did not report on R33's layout | R34, 36cdcb4 |
| Core clock | 75 MHz at ss 1.60 V 100 C, placed within 5% (-0.67 ns) | R33's routed layout: -2.397 ns worst setup at ss in func mode, 1,740 of 60,487 endpoints, 751.1 ns in all (sign-off command, slack). R36 placed: -0.616 ns, TNS -182.8 ns. Estimates: SRAM paths use the typical view | R34, 36cdcb4; R36, 411b7cd |
| Core clock after the clock tree | 75 MHz | R36: -0.462 ns after the tree (StTNS -75.7 ns), -0.540 ns at global routing after its repair (StTNS -400.3 ns, 1,743 endpoints) (estimates); R33's routed layout: -2.397 ns (previous row) | R36, 411b7cd |
| Transport clock | 50 MHz | not reported apart from the core clock for the RTL frozen at 510583d (the sign-off command's slack check gives the worst over both clocks) | R34 |
| Hold | at ff with 50 ps | R33's routed layout: -0.203 ns at ss, -0.161 ns at tt, -0.084 ns at ff (21, 36 and 14 endpoints), worst u_enc_seq.u_r4.recon[77] to u_enc_seq.u_refs.chroma_right[137] (sign-off command, slack). R36: met with the 80 ps margin on estimated wires after the tree and at global routing (751 and 74 hold buffers); not yet measured on routed wires | R34, 36cdcb4; R36, 411b7cd |
| Port budgets | 8.7 ns (source), 9 ns (bitstream) | constrained (early check, Constraints row). R33's routed layout: core_clk port registers up to 0.926 ns from their mean clock arrival at ss in func mode (3 of 48, worst u_enc_seq.u_src.block[3416]; limit 0.5 ns) and 1.401 ns in shift mode (138 of 29,875; limit 1.2 ns) (sign-off command, clocks). R36's tree database at placement estimates: 3 of 50 over 0.5 ns in func mode (worst 0.773 ns), none over 1.2 ns in shift mode (worst 1.048 ns); the repair stage moves such registers' clock pins (flow/clock_trim.tcl, 411b7cd), which took the func-mode worst to 0.318 ns in a trial session on that database; not yet run on routed wires | R34, 36cdcb4; R36, 411b7cd |
| Clock trees | SRAM clock pins balanced with the flops; clock-tree slew within the SDC's 1.5 ns; the specification's 150 ps at tt | R33's routed layout: clock-pin slew 148.9 ps at tt at worst (sign-off command, clocks, 14 of 16 items; the two misses are in the Port budgets row); worst clock-tree slew 0.931 ns at ss, none of 55,203 pins over 1.5 ns (`make clock-report`). R36's tree database: worst 0.715 ns at ss, placement estimates | R34, 36cdcb4; R36, 411b7cd |
| Static IR drop | 3% a rail with 6 mW a macro | R33's layout: 0.892% on VDD (16.1 mV) and 0.838% on VSS (15.1 mV) at worst, fed at the 44 pin shapes of each supply on met5, at 258.7 mW in all (88.9 mW in the SRAMs); an estimate, since the SRAM power is only what its Liberty and the 6 mW a macro state (sign-off command, ir and power pass) | R34, 36cdcb4 |
| Global routing | no overflow before detailed routing | R36 and R37: none after 12 extra passes on the tree database, 57.65% of the tracks, 18.55 m | R36, 411b7cd; R37, 3600777 |
| DRC, LVS, antennas | clean | R33's layout: detailed routing ended with no violations after 17 passes; the sign-off command's antenna check finds 514 nets over the kit's ratios (worst on met2, ratio 683.47 against 400); the kit's DRC deck on its GDS: no marker (SRAMs black boxes); LVS pass, 10 of 10 items; the routing check did not report. R36 and R37: detailed routing 220,370 and 144,273 violations after passes 0 and 1 (both runs), 137,392 and 38,256 after passes 2 and 3 (R37; R33's layout: 139,997 and 39,306), not finished | R33, b73c45c; R34, 36cdcb4; R36, 411b7cd; R37, 3600777 |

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The clock tree, global and detailed routing, the repair on the routed layout at extracted parasitics by database edits (port registers' clock pins, hold, slew, capacitance and antennas; flow/eco.tcl, whose result the finish stage reads), fill and GDS |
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
the last finished stage, which is how R19's ran to its verdict. On R37's machine the stages through
global routing took 2 h 38 min and each of the router's first passes about 38 minutes; a stage that
is stopped leaves nothing behind, so a session that cannot finish a stage gains nothing from it.