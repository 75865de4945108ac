# Guadix-VENC engine

venc is one intra encoder engine of the Guadix-VENC H.264 High 4:2:2 Intra contribution encoder. It takes
4:2:2 10-bit macroblocks and in-band configuration packets on a 32-bit valid/ready source stream at 75 MHz,
chooses an intra mode for each macroblock (4x4, 8x8, 16x16, 4:2:2 chroma, or I_PCM), reconstructs it, codes
it with CAVLC and writes each picture as Annex B slice NAL units on a 32-bit bitstream port at 50 MHz. Five
engines at 8 sample lanes carry 1080i60 or 1080p30. The block is hardened as one level on sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![Routed layout of the venc level (R31's layout after the finish stage, run R32): ten SRAMs in two columns of five along the short edges, the logic and its wires in the band between them](runs/r32_layout.png)

The design is described in doc/spec.rst (function, pipeline, budgets, floorplan), doc/interface.rst (ports,
formats and behaviour at the ports) and doc/design_review.rst (faults found in the plan and their tests).
Run records are in runs/.

**Status: not signed off; the revised RTL is frozen at 510583d and is being laid out.** The first
pass (R19, R20: SIGNOFF FAIL) was on the RTL frozen at 4ba6e25 and a 25% outline. That netlist did
not route at the 46% outline (R21), so the datapath was revised (one shared quantizer, a two-row 8x8
path, 8 sample lanes and a fifth engine on the chip; runs R22 to R26), and three faults were mended
with bench runs that fail before the mend (packet range checks, the source port through a
transport reset, slices of slice_mbs macroblocks). Every bench run matches the model word for word.

The revised RTL's first full layout (R31, column floorplan) was routed to 104 violations and taken
through the finish stage and `make signoff` (R32). The sign-off command was stopped by the kernel
for want of memory before its verdict; what it reported is a layout far from closure: setup
-6.403 ns and hold -4.026 ns at ss (-1.430 ns at ff), 7,365 pins over the slew limit, 647 antenna
nets, and two crossing faults. Both timing misses, and all 104 routing violations, come from nets
that global routing had detoured around an area of the band's north middle whose cells asked for
more wire than its tracks hold (review row R48). The crossing faults (a scan chain ending on a
synchronizer's first stage; the test-mode reset bypass unlisted) are mended in the flow and the
sign-off configuration. With one row in four of that area kept free through global placement, the
flow's global routing ends without overflow after 13 extra passes and without detours, and its
repair reaches -0.474 ns with hold met (R33, against -1.559 ns and a hold miss on R31's), and
detailed routing ends with no violations after 17 passes (514 antenna nets in the router's check).
R33's finish and sign-off are run R34.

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
| Utilization | 46% of the free core at RTL freeze, no other value at any stage | 45.3% placed (2,150,830 um2 over 4,743,548 um2), floorplan check pass (netlist cells with the placement-buffer allowance 45.3%). The same check on R31's final database fails: netlist cells with the allowance 47.7% (placed cells 51.7%), since the tree, the repairs and 15,726 antenna diodes outgrow the allowance (`make signoff`, final-checks) | R30 (c3), 510583d at cdb74ae; R32, a424811 |
| Outline | 1.4:1 rectangle, die at most 7,750,000 um2 | 3,062.68 x 2,189.60 um (1.399:1), 6,706,044 um2, sized from R26's placed area | R26, d9dac75; R30 |
| Macro arrangement, pins, grid layers, scan chains | macros facing the logic, pins by side, met1 to met5, grid on met4 and met5, eight chains | pass: two columns of five, port 0's address edges to the band, eight chains (4,267 or 4,268 flops and 59) | R30 (c3), `make check-floorplan`, cdb74ae |
| Constraints | both modes constrained, every exception with a reason | early check on the column floorplan's legalized global placement: placement, exceptions, constrained and sdc pass (lock not compared in that checkout) | `make ci-early` in a clone of 809750c, R30 |
| Clock-domain crossings | every crossing and asynchronous input listed with its scheme, and built that way | R31's layout: fail, 7 of 9 items: chain 7 ended on the first stage of the core reset's copy into the transport domain, which so also drove scan_out[7], and the test-mode reset bypass was unlisted in shift mode (2,802 crossings). Mended at 75fffab (chain ends, an entry for the bypass): `signoff run --only crossings` on the same layout with the entry passes 9 of 10, the chain end left; R33's chain 7 ends on u_bs_out.read_ptr[2] | R32, a424811 and 75fffab |
| Scan chains shift | every chain, by the project's own simulation | R31's final netlist: 8 chains (4,267 or 4,268 flops and 59), every chain shifts (`make signoff`, scan-final). First pass, R19: 8 chains, no mismatch | R32, a424811; R19, cf90bc7 at 959ecad |
| Hand-off views | GDS, LEF, netlist, SPEF, Liberty at each corner, SDC per mode, read back as an integrator would | R31's layout: built; layout against abstract, DEF and netlist pass; the Liberty models' port slacks at a small top differ from the block's own by more than 20 ps on 43 of 172 at ss (largest 0.2255 ns), 32 at tt and 19 at ff (`make signoff`, handoff-check fail; the cause is not read yet) | R32, a424811 |
| Gate-level bench | the bench on the synthesized and final netlists | R31's final netlist: 22 of 22 items pass (sign-off command, gatesim, in the run that was stopped before its verdict); synthesized netlist of 510583d: 11 of 11 runs from four seeds each | R32, a424811; R29 (`signoff run --only gatesim`, d502f8c) |
| Final netlist equal to the synthesized one | proved | R31's final netlist: equiv 6 of 6 items pass with scan_en and test_mode at 0 (scan outputs not compared; sign-off command, run stopped before its verdict). First pass, R19: pass | R32, a424811; R19, cf90bc7 at 959ecad |
| Final netlist equal to the RTL | proved, or random cycles where the proof is incomplete | first pass: pass on R19's final layout: 28,374 of 32,281 register next states proved, the other 3,907 of 96,890 compare points on 64 random runs of 20,000 cycles without a difference (not a full proof); R17's final layout had left 8,588 next states not shown equal | R19, sign-off command, cf90bc7 at 959ecad; R17 |
| Core clock | 75 MHz at ss 1.60 V 100 C, placed within 5% (-0.67 ns) | -0.603 ns placed and repaired with the band rows, TNS -140.6 ns (R33); -0.615 ns, TNS -167.4 ns without them (R30, c3); estimates: SRAM paths use the typical view. Routed: R31's layout -6.403 ns worst setup at ss in func mode, 2,249 of 60,487 endpoints, 1,589 ns in all (sign-off command, slack, run stopped before its verdict) | R33, 510583d at b73c45c; R30, cdb74ae; R32, a424811 |
| Core clock after the clock tree | 75 MHz | with the band rows: -0.526 ns after the tree (StTNS -71.0 ns), -2.324 ns at global-routing parasitics after the slew and capacitance repair, -0.474 ns after the timing repair, StTNS -374.4 ns, 1,651 endpoints (R33, estimates); without them -0.532, -3.946 and -1.559 ns (R30, R31); the routed layout of R31 timed by the sign-off command: -6.403 ns at ss | R33, b73c45c; R30, R31, fee7c02; R32, a424811 |
| Transport clock | 50 MHz | first RTL (4ba6e25): +6.577 ns placed, ideal clocks; revised RTL not reported apart from the core clock yet | R07 |
| Hold | at ff with 50 ps | with the band rows: met with the 80 ps margin after the tree and after the repair at global routing (943 and 141 hold buffers; estimates, R33). R31's routed layout: -1.430 ns at ff, -2.455 ns at tt, -4.026 ns at ss into u_enc_seq.u_refs.chroma_right[85], whose capture clock net carries 1.19 pF (sign-off command, 259 endpoints at ff) | R33, b73c45c; R32, a424811 |
| Port budgets | 8.7 ns (source), 9 ns (bitstream) | first pass, R19: constrained (sign-off command: constrained, exceptions and SDC pass); on R19's routed layout the source port registers are clocked 6.83 to 6.88 ns late at ss and the bitstream port registers 0.56 to 1.73 ns (`make clock-report`); the sign-off command finds 3 of 48 core_clk port registers more than 0.5 ns from the mean clock arrival at ss (0.824 ns), none at tt (0.464) and ff (0.311), and the transport_clk port registers within 0.141 ns | R19, cf90bc7 at 959ecad; R17 |
| Clock trees | SRAM clock pins balanced with the flops; clock-tree slew within the SDC's 1.5 ns; the specification's 150 ps at tt | revised RTL: not measured on its trees yet. First pass, R19: clock-pin slew at tt 79.9 ps at worst, none over 150 ps (sign-off command); worst clock-tree slew 1.018 ns at ss; core_clk at the registers 5.94 to 9.38 ns at ss (`make clock-report`) | R19, cf90bc7 at 959ecad |
| Static IR drop | 3% a rail with 6 mW a macro | revised RTL and grid (met4 straps 108.8 um apart): not measured yet. First pass, R19 (met4 straps 54.4 um apart): 1.04% on VDD (18.7 mV) and 1.02% on VSS (18.4 mV) at worst, beside u_nbr_store.u_rb3.u_ram, fed at the 60 pin shapes of each supply on met5; an estimate, since the SRAM power is only what its Liberty states (sign-off command, ir check pass) | R19, cf90bc7 at 959ecad; R17 |
| Global routing | no overflow before detailed routing | with the band rows (tree database, met1 and met2 at 0.40 and 0.30): none after 13 extra passes, 57.63% of the tracks, 18.55 m; 13 nets over twice their half-perimeter plus 200 um, none a clock net (R33). Without them: none after 44 extra passes, by detours on 237 nets (166 after the repairs, 11 clock nets; R31, review row R48). First pass, R19: none on 30.58 m | R33, b73c45c; R31, fee7c02; R19, cf90bc7 |
| DRC, LVS, antennas | clean | with the band rows: detailed routing ends with no violations after 17 passes, 514 antenna nets and 744 pins in the router's check (R33, b73c45c). Without them: detailed routing of the column floorplan ended after its 21 passes with 104 violations (97 on met1, 7 on met2) and 647 antenna nets in the router's check (R31); the antenna repair at global routing left 24 nets over the kit's ratios on the global routes (R31). R29's detailed routing on the rows was stopped in its fourth pass at 409,128, 338,814 and 320,376 violations after passes 0 to 2. First pass, R19 (cf90bc7): LVS clean; the kit's DRC deck one m5.2 marker (a 1.39 um notch on met5); 1,167 nets with antenna violations | R33, b73c45c; R31, 510583d at fee7c02; R29, 510583d; R19, sign-off command, cf90bc7 at 959ecad |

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