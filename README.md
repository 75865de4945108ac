# Guadix-VENC engine

venc is one intra encoder engine of the Guadix-VENC H.264 High 4:2:2 Intra contribution encoder. It takes
4:2:2 10-bit macroblocks and in-band configuration packets on a 32-bit valid/ready source stream at 75 MHz,
chooses an intra mode for each macroblock (4x4, 8x8, 16x16, 4:2:2 chroma, or I_PCM), reconstructs it, codes
it with CAVLC and writes one Annex B slice NAL unit per picture on a 32-bit bitstream port at 50 MHz. Four
engines carry 1080i60 or 1080p30. The block is hardened as one level on sky130hd with ten
sky130_sram_1kbyte_1rw1r_32x256_8 macros.

![Placement of the venc level: ten SRAMs in two rows and the band, logic between them](doc/images/placement.png)

The design is described in doc/spec.rst (function, pipeline, budgets, floorplan), doc/interface.rst (ports,
formats and behaviour at the ports) and doc/design_review.rst (faults found in the plan and their tests).
Run records are in runs/.

**Status: not signed off.** The RTL is functionally complete and matches the reference model word for word
on all twelve bench runs. The synthesized design is several times the planned size, and the layout
has been taken only to placement. Open items are listed in signoff/pending and below.

## Targets and results

Each figure names the run that gave it (runs/ for the flow, the sign-off command's output folder for
checks) and the commit it was run on. Figures that rest on the typical-only SRAM view are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Bitstream equal to the reference model | every bench run | 12 of 12 runs pass | `make ci-bench` (signoff --only lock,design,bench,coverage,mutants), 76daec2 |
| Decoder cross-check of the model | decoded pictures equal the model's reconstruction | 39 pictures and field pairs equal, every macroblock type and chroma mode used | `make model`, 76daec2 |
| Cycles a macroblock | at most 1,000 at 16 lanes | 806 (`FIGURE mb_cycles`, workload) | bench run workload, 76daec2 |
| Sample lanes | 8 to 16 | 16 | bench, 76daec2 |
| Row store fetch | at most 3 cycles | 3 | `make fetch-latency`, a2df48e |
| 4x4 loop | at most 13 cycles | 12 | `make loop-latency`, a2df48e |
| Coverage | 90% of lines and branches | pass | `make ci-bench`, 76daec2 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `make ci-bench`, 76daec2 |
| Four-state reset check | no unknown control output | pass | `make four-state`, a2df48e |
| Cells | about 38,000 (1.5 x 76,000 allowed in synthesis) | 303,204 (2.11 mm2 of cells) | R03, 1fefacc |
| Utilization | 46% of the free core at RTL freeze | 45.9% synthesized, 50.1% placed | R03, check-floorplan |
| Outline | 1.4:1 rectangle | 3,028.64 x 2,165.12 um (1.399:1) | R03 |
| Macro arrangement, pins, grid layers, scan chains | the plan's first arrangement, met1 to met5, grid on met4 and met5, eight chains | pass | R03, check-floorplan |
| Constraints | both modes constrained, every exception with a reason | early check pass | R03, `signoff run --early` |
| Scan chains shift | every chain, by the project's own simulation | 8 chains (4,317 to 4,318 and 59 flops), no mismatch | R05, `make scan-shift` |
| Core clock | 75 MHz at ss 1.60 V 100 C | -14.50 ns worst setup slack, 9,664 failing endpoints (placed, ideal clocks, before timing repair; SRAM paths are estimates) | R04, 1fefacc |
| Transport clock | 50 MHz | +5.75 ns (placed, ideal clocks) | R04, 1fefacc |
| Hold | at ff with 50 ps | +0.166 ns (placed, ideal clocks) | R04, 1fefacc |
| Port budgets | 8.7 ns (source), 9 ns (bitstream) | constrained (early check); not yet timed | R03 |
| Static IR drop | 3% a rail with 6 mW a macro | not run | |
| DRC, LVS, antennas | clean | not run | |

The measured size is about eight times the plan's. The placed design now repairs in a few minutes once
its widest nets are buffered first, and its core_clk paths arrive at about twice the period (R04).
The clock tree and routing have not been run. runs/ gives the breakdown and the causes.

## Tools

The project needs these tools on the machine: the `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in),
Verilator 5, Icarus Verilog 13, Python 3 with NumPy, ffmpeg (Debian's package, used as the independent
decoder of the model's streams), and the sky130A PDK with its SRAM macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `.ci/run` | The CI test command: installs what it uses, then runs `make ci` |
| `make ci` | Withdrawn-macro check, `signoff run --only lock,design,bench,mutants`, four-state reset check, flow through global placement, `signoff run --early` on the placed database, floorplan check |
| `make model` | Reference model streams decoded by ffmpeg and compared with the model's reconstruction |
| `make cases` | Regenerates the bench cases in tests/cases from the model |
| `make bench` | The twelve top-level bench runs on the RTL (Verilator) |
| `make units` | Unit benches, including the fetch latency (at most 3) and loop latency (at most 13) |
| `make place` | Synthesis, floorplan and placement (ORFS); `make check-floorplan` checks the result |
| `make place-trial` | Buffers the widest nets, repairs the placement and reports placed timing |
| `make scan-shift` | Shifts a pattern through every scan chain of the placed netlist |
| `make signoff` | The full sign-off command on the built layout |
