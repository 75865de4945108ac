Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
They worked cases through it by hand and reported only faults they could show. A second reading
of the plan later added the cases R13 to R18. The table keeps each failing case, its severity,
what was done about it, and the test or run that covers it. The status of each test is in the
README's results table and in signoff/pending.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - One configuration record served stages L, E and C. At a picture boundary (1080i field,
       macroblocks 4,078 and 4,079) the next packet rewrote it while E and C still worked on the
       old picture, giving a wrong QP, the wrong scan and bs_last on the wrong word.
     - serious
     - Two-entry picture record file in src_in. Each source buffer and level buffer record
       carries its picture's index. A third packet waits with src_ready low.
     - Bench run structure, part back_to_back (pictures that change QP, parity and size while the
       previous one is in E and C), compared word for word with the model.
   * - R2
     - The slice header needs SPS and PPS fields that the engine never received
       (frame_mbs_only_flag, the lengths of frame_num and pic_order_cnt_lsb, pic_init_qp,
       chroma_qp_index_offset), so 1080p and 1080i streams could not both be right.
     - serious
     - The configuration packet carries them. transform_8x8_mode_flag is 1 and the scaling lists
       are flat. The host's SPS and PPS must match (see the interface).
     - make model: model streams decoded by ffmpeg, frame-only and field sequences; bench run
       structure (parts field and back_to_back).
   * - R3
     - No I_PCM. At QP -12 on a noisy residual a macroblock needs about 6,000 bits against the
       5,248-bit limit, and stage C cannot change the type after E has written the neighbors.
     - serious
     - Stage E bounds the coded length while quantizing and codes I_PCM above 5,248 bits, with
       the source as the reconstruction and the samples in the level buffer.
     - Bench run qp, part qp_low; make model checks the actual length of every macroblock against the
       bound and the limit, and decodes I_PCM macroblocks.
   * - R4
     - A reset of one domain alone broke the bitstream: an asynchronous reset copy cleared a FIFO
       pointer under C's handshake, C resumed mid-slice after a transport reset, a core reset
       could withdraw a presented word or leave a picture without bs_last, and src_in had no
       configuration for the rest of a cut picture.
     - serious
     - Reset copies asserted and released synchronously in the other domain; C restarts at a
       slice; presented words are never withdrawn; an open picture is closed by an all-zero word
       with bs_last; src_in discards until a packet; minimum reset lengths in the specification.
     - Bench runs reset_core, reset_transport and reset_both at the minimum length, with a
       transfer in the first cycle after each release; bench run reset_long, whose four parts hold a
       transport reset of several hundred microseconds that starts mid-picture, idle or with the
       FIFO full, or holds a core reset; bs_out unit bench.
   * - R5
     - The stage rule of 12.6 ns and ten logic levels left out clock-to-Q, setup and the 5%
       derate, so ten levels needed 14.2 ns. At 8 lanes an 8-sample predictor took two cycles
       and left the 13-cycle loop no spare.
     - serious
     - Nine levels (11.2 ns of logic) a stage. The loop is 16 samples wide at every LANES, and
       LANES sets only the width of the decision.
     - Placed timing at ss with scan flops, clock gates, OCV and uncertainty (runs/); the loop
       latency unit bench.
   * - R6
     - The final pass was budgeted 120 cycles, but the level buffer takes one word a cycle, so
       256 words when I_16x16 wins, about 270 cycles.
     - serious
     - Chroma levels and the 4x4 candidate's luma levels are written during the decision, so the
       final pass writes at most 128 words.
     - FIGURE mb_cycles of the workload run, whose content makes I_16x16 win often.
   * - R7
     - With both band macros 150 um in from the edges the datapath sat at 67% density (82% with
       its neighbors) in 825 by 650 um.
     - serious
     - Band macros 25 um from the edges, so the middle of the band is about 1,015 by 650 um.
     - Congestion map and placement density at the first global placement (runs/).
   * - R8
     - The source buffers read through both ports, but in the rows port 1's read data faced the
       22 um strip at the die edge.
     - serious
     - The source buffers take the band places, where both long edges face logic; the
       port-0-only macros move into the rows.
     - Floorplan check of orientations; routed source read paths in the first full pass.
   * - R9
     - At widths of 1 or 2 macroblocks a fetch read a column whose write-back was still queued;
       from 128 the 8-bit row address wraps.
     - minor
     - Widths of 3 to 120 macroblocks; other packets are rejected.
     - Bench run packets, part width (widths 2 and 121 rejected, width 3 coded); nbr_store assertion that no
       write-back targets the column being fetched.
   * - R10
     - A saturated level needs a 36-bit codeword, more than a 32-bit packer cycle.
     - minor
     - The packer takes up to 48 bits a cycle.
     - Bench run qp, part qp_low (largest levels).
   * - R11
     - Sign-off's utilisation_pct counts the macros and reads about 79% for 46% of standard cells
       over the free area.
     - minor
     - The project's floorplan check measures standard-cell utilization over the free core; the
       outline is locked as a die area at RTL freeze.
     - Floorplan check in CI.
   * - R12
     - The half-cycle SRAM read leaves 5.3 ns, not 6.
     - minor
     - Figure corrected; the capture register sits in the SRAM wrapper beside each macro.
     - Placed timing of the SRAM read paths (an estimate, typical-only SRAM view).
   * - R13
     - A core reset alone can send a stale FIFO word. With the FIFO empty at pointer 5, the
       cleared write pointer can reach the read side one transport edge before the reset copy
       does, so the read side sees a non-empty FIFO and presents old entry 5, which is then never
       withdrawn. Zero-delay simulation catches both on one edge and passes.
     - serious
     - The write pointer's synchronizer into the transport domain has three flops and the reset
       copy two, and FIFO reads are blocked while the copy is asserted. The copy is then always
       seen no later than the cleared pointer.
     - bs_out unit bench (300 rounds of each reset at random phases; a copy without the read block
       fails it) and bench run reset_core. Zero-delay simulation cannot show the one-edge skew
       between the two synchronizers, so the fix rests on the flop counts, which no test measures.
   * - R14
     - The packet had no second_chroma_qp_index_offset, which a PPS with transform_8x8_mode_flag
       carries, so Cr could be quantized with another QP than the decoder uses.
     - serious
     - The packet and the picture record carry it, and Cr uses it in the quantizer, the
       dequantizer and the model.
     - make model decodes a stream with unequal offsets; bench run structure, part back_to_back.
   * - R15
     - The I_PCM test summed only the levels' lengths. A noisy macroblock with 5,200 bits of
       levels also needs a coeff_token a block, so an illegal macroblock could be sent.
     - serious
     - The bound adds coeff_token, total_zeros, run_before and a 128-bit header allowance before
       the comparison.
     - make model checks every macroblock's actual length against the bound; bench run qp, part qp_low.
   * - R16
     - I_PCM after the final pass wrote 256 more words through the level buffer port, 1,082
       cycles at 16 lanes against 1,000.
     - serious
     - The 171 packed source words are copied instead. Stage E forms the bound of every candidate
       before the luma type is chosen, so an I_PCM macroblock runs no final pass at all.
     - FIGURE mb_cycles of the workload run, which contains I_PCM macroblocks.
   * - R17
     - After a core reset inside a configuration packet, its remaining words were parsed as a new
       packet with every field shifted.
     - serious
     - The fourth tag value marks the first word of a packet, and parsing starts only there.
     - Bench run config_reset (a reset after each word of a packet); src_in unit bench.
   * - R18
     - A picture that ends early (end of picture before width times height macroblocks) left
       stage C waiting for the last macroblock, so the record was never freed and the source
       port hung.
     - serious
     - The configured count governs. A short picture is padded with samples of 512, and excess
       samples are discarded.
     - Bench run packets, part framing (early end and excess samples).
   * - R19
     - The stage budget (nine adder or mux4 levels in 11.2 ns) leaves out wires and clock skew.
       At the measured size (about 300,000 cells on a 3.0 by 2.2 mm die) a placed and repaired
       path cost about 1.25 times its figure without wires, and the first clock tree clocked the
       gated registers up to 2.8 ns apart from the rest. Paths that met the budget on paper
       missed the period by 1.7 ns placed and 2.9 ns after the tree.
     - serious
     - Control selects are decoded into registers a cycle ahead, records and references are
       registered before wide decodes, and placement is timing-driven. Stages still over the
       period are listed in signoff/pending with their figures.
     - Runs R06 and R07: placed timing after repair, and after the clock tree.
   * - R20
     - Port budgets count from the mean clock arrival at the registers, and the reset's bound
       ignores latency, so the tree's insertion delay comes straight off the reset's path from
       its pin. With 7 ns of insertion at ss and the synchronizer placed among its loads, the
       reset port missed by 2.3 ns. The clock ports, driven by a buf_4, lost 2.2 ns on the
       wire to the tree's root.
     - serious
     - Each reset synchronizer and its test bypass sit next to the reset pin, a clkbuf_16 at
       each clock pin drives the wire to the tree, and the scan chains follow the tree so that
       hold repair leaves the placement alone.
     - Run R08: trial trees and the flow run, reset path and clock arrivals at ss.
   * - R21
     - The floorplan's 46% utilization was set for about 38,000 cells. At the measured 375,000 the
       wiring outgrows met1 to met5: global routing uses 88% of the tracks on the synthesized-area
       outline and 80% on the 46% outline of the placed area, with 208,642 and 152,761 gcell-layers
       of overflow. A larger die costs placed timing (-1.08 ns at 46% against -0.45 ns).
     - critical
     - Partial. The outline is sized at 25% of the free core with a placement density of 0.34,
       and the floorplan check prints the miss of the 46% target as waived with that reason. At
       30% the flow's router still left 47,414 gcell-layers over, in the west third of the core
       and over the SRAMs at the west edge; 25% left 5,375 (R13b), in the west half, where the
       long scan links were the most frequent nets, and 1,162 with the router's layer
       adjustments lowered to 0.40, 0.30 and 0.05 (R13c). The chain order by distance took it to
       242 (R13d), nearly all from the layer assignment on met3 to met5, the only layers open to
       the clock nets; with the clock nets on met1 to met5 and all met3 tracks, global routing
       ends without overflow (R13h). The 46% outline remained out of reach on that RTL. The
       revised datapath and floorplan that followed are covered by rows R37 and R43.
     - Runs R09, R10 and R11 (quick global routing); R12, R13b and R13c (the flow's global
       routing at 30% and 25%); R13d to R13h (chain order, clock-net layers, met3).
   * - R22
     - The scan chains are reordered along the clock tree after it is built. Where the order steps
       from one branch to the next, a link can cross the die (602 links over 500 um, the longest
       3.85 mm), and the link loads the flop's functional output: 0.38 pF and 2 ns from clock to
       Q on the worst path. The tree step ran no repair_design, so nothing buffered those nets,
       and its timing repair stopped on paths that resizing could not mend (-2.1 ns).
     - serious
     - Each link over 150 um that shares its net with functional loads gets a buffer beside its
       driver, and repair_design runs before the timing repair after the tree. The chains follow
       the leaf clock nets in order of distance (commit 5ca851a), which halves the scan wire (1.09 m
       against 2.16 m, 49 links over 500 um against 608). The buffers left without loads on the
       old links are removed at the start of global routing: removed in the tree step, they
       stopped its repair_design (R13d) or the resizer refused (R13e).
     - Runs R12 (found), R13b (after the tree: -0.715 ns against -2.671 ns on the same
       placement), R13d (the distance order: 922 hold buffers against 564, TNS -97.9 ns against
       -115.4 ns) and R13e to R13f (the removal of the unloaded buffers).
   * - R23
     - The clock tree is balanced with one estimate for every clock wire (met3's resistance and
       capacitance), but the router puts the trunks on met4 and met5 and, to clear its layer
       overflow, may put leaf wires on met1 and met2. At global-routing parasitics the largest
       core_clk latency falls from 7.53 ns to 4.74 ns and the skew between register groups grows:
       setup goes from -0.650 ns to -1.784 ns and hold at ff from +0.032 ns to -0.533 ns on 923
       endpoints, the worst a scan link into a clock-gated group of the source block register.
       On the routed layout at its extracted parasitics setup misses by 4.294 ns and hold at ff by
       0.163 ns. Correction (R15): the global-routing figures of this row came from a new session
       that read the written guides back, and that estimate leaves some nets without wire; on the
       extracted layout the core_clk arrivals at the registers are 5.97 to 8.18 ns at ss, close to
       the tree's 6.18 to 8.30 ns, so the clock arrivals did not move as stated. The setup miss on
       the routed layout comes from data nets, as row R25 gives.
     - serious
     - None yet. The flow repairs nothing after the tree (global-routing repair is skipped for its
       run time, and a trial of it from the written guides stopped with RSZ-0074), so the misses
       go into the routed layout; a repair stage on the routed database is open under
       venc:slack.
     - Run R14 (tree, global routing, extracted layout; own timing scripts at each).
   * - R24
     - The antenna repair after detailed routing found 1,180 violations and inserted 1,588 diodes,
       11 of which detailed placement could not place, which stopped the stage before it wrote the
       routed database.
     - serious
     - Partial. The repair after detailed routing is off (commit 9abc523), so the routing stage
       completes and the violations are reported by the router's antenna check and sign-off's;
       where and why the 11 diodes found no room is not known, and the violations are open under
       venc:antenna.
     - Run R14 (the stopped stage, then the stage with the repair off).
   * - R25
     - Global routing clears its overflow by detours: the worst path of the routed layout has a
       nand2_1 driving one load 325 um away over 1.7 mm of wire (0.32 pF extracted, a 5.3 ns slew
       and 4.0 ns of delay), and three more small drivers on long nets add 4 ns to the same path,
       so setup misses by 4.294 ns where the tree step estimated 0.650 ns. The timing script that
       read the written guides back in a new session gave that net no wire at all, so it showed
       -1.784 ns; in the routing session itself the same routes estimate -3.230 ns, with 390 slew
       and 129 capacitance violations.
     - serious
     - Partial. The repair at global-routing parasitics runs in the routing session
       (SKIP_INCREMENTAL_REPAIR off in flow/route.mk, from R15): repair_design fixes the slew and
       capacitance of the detoured nets, then repair_timing the setup of 20% of the failing
       endpoints and the hold, before the antenna repair. In R15 that left -1.178 ns at those
       parasitics; the detours themselves stay. Global-routing timing is no longer measured from
       the written guides.
     - Runs R14 (extracted layout, path and guide of the net), R15 (repair in the routing session).
   * - R26
     - The sign-off command's proof of the final netlist against the RTL pairs registers by name, and
       the flow's synthesis names some arrays differently from the command's own reading of the
       RTL: the 8x8 loop's coefficient array (eight entries of 8 x 17 bits) is one 1,088-bit
       register coef[0][0] to coef[0][1087] in the synthesized netlist, and coef[0][...] to
       coef[7][135] in the command's reading (952 bits unpaired on each side, and the 136 named
       coef[0][0] to coef[0][135] on both sides paired by name, whether or not they are the same
       bits). 2,502 RTL and 2,595 netlist registers find no partner,
       and the 2,972 next states that read them are not shown equal (1,142 differ, 2,017 undecided),
       although the gate-level bench passes on the same netlist.
     - moderate
     - The slang front end makes each unpacked array a memory, and the synthesis script's memory
       passes widen one whose words are all written in one cycle into a single word. A synthesis
       hook (flow/synth_canonicalize.tcl, commit f2400ee) maps every such array one register a word
       before those passes; on the 8x8 loop alone the registers then read coef[0][0] to coef[7][135].
       The RTL is not changed. In the synthesized netlist of R17 no flop has a name of the form
       _NNN_. Sixteen factor-table bits that were 1 for every QP had no flop after synthesis and were
       listed under [[retimed]] (commit 5b60f4c). With both, the command's rtl check passed on the
       synthesized netlist. The shared quantizer removed those registers, and the list with them. Open under venc:rtl until a sign-off run on a final layout built with
       the hook.
     - Run R16 (sign-off command, rtl check on R14's layout); run R17 (the same check on the
       synthesized netlist, without and with the retimed list).
   * - R27
     - The tree step hangs the SRAM clock pins on the nearest register-tree leaf whose chain of
       buffers leads back to the pin's own clock. The walk up that chain stopped at any cell that
       was not a clkbuf or clkinv, and the tree builder's clock-net repair had put three buf_16 on
       core_clk's trunk, so no leaf led back to core_clk: all twenty SRAM clock pins were joined at
       the root, clocked about 6 ns before the flops, and the timing after the tree read -6.9 ns.
       The step only warned.
     - high
     - The walk passes every buffer, delay buffer and inverter of the kit, and the step stops with
       an error (FLW-0966) when a pin finds no leaf of its own clock (commit 401bc02). Seen to stop
       with one pin given a clock name that does not exist.
     - Run R17 (first tree, stopped; the tree step again with the fix: twenty pins joined).
   * - R28
     - The tree step moves each reset synchronizer and its test bypass next to the reset pin and
       takes out the buffers between the pin and them, but left the placement buffers on the nets
       between the moved cells where placement had put them. In R17 the net from the core reset's
       second stage to its bypass ran through a placement buffer 3.9 mm east and the wire buffers
       that the tree builder's repair then added, about 8 mm of wire between two cells 3 um apart,
       and the released reset missed recovery by 1.268 ns after the tree.
     - moderate
     - The step puts every input pin of a moved cell that a buffer chain from another moved cell
       reaches on the driver's own net, and removes the buffers left without loads (commit
       69b86f4). On R17's placement, in a session of its own: the second stage drives the bypass
       directly, one buffer removed ("3 pins of moved cells put on their drivers' nets").
     - Run R17 (recovery path after the tree, cell places). No tree has been built with the fix yet.
   * - R29
     - test_mode is held constant in both modes, so no repair of the flow looks at its net. Once the
       tree step has moved the two reset bypass muxes to the reset pins on the west and east edges,
       the net runs from its pin on the south edge to both, driven by the port alone: 5.78 ns of
       slew at the mux selects on R17's routed layout, against the 1.5 ns limit.
     - low
     - The tree step gives each load of test_mode a buffer beside the pin and a buffer chain of its
       own (commit c21920d; on R17's placement two chains of ten buffers).
     - Run R17 (the flow's extraction, make final-timing). No tree has been built with the fix yet.
   * - R30
     - The flow repairs antennas at global routing to the rules' bare ratios, and the detailed routes
       then differ from the guides: R17's repair left 49 nets over, and the router's check after
       detailed routing found 1,418 (the repair after detailed routing is off, since in R14 it
       stopped the stage on 11 diodes that it could not place). The sign-off command's antenna
       check fails on all of them.
     - moderate
     - The repair at global routing runs in a hook of its own with a 30% ratio margin, in place of
       the flow's (commit 265f536), so that a detailed route longer on a layer than its guide still
       passes.
     - Run R18: 70 nets over after the repair at global routing, and 1,202 after detailed routing
       (R17: 1,418), so the margin does not reach the cause; the detailed routes differ from the
       guides more than 30% on those nets. R19: 62 and 1,167, and the sign-off command's antenna
       check lists the same 1,167 nets as the router's. The repair stage on the routed layout
       (flow/eco.tcl) puts a diode beside each gate pin that the router's check lists, places it with
       the other changed cells and routes its net again: in its trial on R19's layout (run R20) 547
       nets were left, so one round is not enough; the finish stage does not read that stage yet.
       Open under venc:antenna.
   * - R31
     - The sign-off limit on clock-pin slew is 150 ps at the typical corner. With leaf clusters of
       80 registers within 150 um, 14,096 of 30,911 register clock pins were over it on R17's routed
       layout. Clusters of 20 within 50 um (commit 3bf2c7e) left 2,010 over on R18's tree at
       placement parasitics: the last level of each gated clock's tree is a plain H-tree level whose
       buffers sit at branch points and drive up to 16 registers over long wires (0.49 ns at tt on
       mb_ctrl's record registers, driven from 1 mm away), and registers that share a net with
       other tree buffers see that net's slew.
     - moderate
     - After the tree, the registers of every clock-tree net are split into groups of at most 12
       within 80 um, each with a clkbuf_8 at its centre (flow/clock_split.tcl). On R18's tree
       database, at placement parasitics, 4 clock pins stay over 150 ps at tt (SRAM clock pins on
       register-tree leaves), for 6,651 buffers; the latest register clock arrival at ss moves from
       9.11 to 9.52 ns. R18's layout was built without it; R19 is the first build with it.
     - Trial on R18's tree database (placement parasitics, outside the flow). R19's tree: 4 of
       30,931 clock pins over 150 ps at tt at placement parasitics, worst 0.194 ns. The chains
       still visit the clock nets by distance, and with groups of 12 they change net about every
       dozen flops, so the tree stage needed 3,942 hold buffers on scan links where R18's needed
       1,665 (open: chains ordered so that the clock arrival falls along them). On R19's routed
       layout the sign-off command's clock-pin slew check passes: worst 79.9 ps at tt, 0 of 30,911
       pins over (R17: 14,096).
   * - R32
     - At 8 lanes the 8x8 pass cannot hide in the 4x4 pass (288 idle predictor cycles, 256 of them
       taken by Intra_16x16 and chroma), so each added cycle of an 8x8 block counts four times in the
       candidate chain and again in the rerun. With one row a cycle a block takes 34 to 40 cycles
       and a macroblock 1,443 to 1,515 cycles against 1,300.
     - serious
     - recon8x8 runs two rows or columns a cycle through two eight-point units in each direction,
       24 cycles a block with the quantizer free, and the rerun runs each block once. LANES is 8
       only because stage E then meets 1,300.
     - Run R22: recon8x8 unit bench (FIGURE recon8x8_block_cycles 24); stage E unit bench at both
       lane counts, worst 1,255 at 8 lanes and 816 at 16; top-level bench run workload, mb_cycles
       1,257 at 8 lanes.
   * - R33
     - Arbitration at the quantizer's issue cycle alone breaks the 4x4 loop: a chroma DC block
       issued in a free cycle reaches the dequantizer in the cycle of a 4x4 block issued a cycle
       later, and the loop stretches past 13 cycles. Blocks of different QP are in flight together.
     - serious
     - The loop announces each issue a cycle ahead and owns both the quantizer slot and the scaling
       slot three cycles later. The 8x8 path and the DC transforms take the free slots of each,
       parking their operands outside the loop, and every issue carries its own QP and kind.
     - Assertions loop_issue and loop_scale in quant; quant unit bench with the directed case of
       every user requesting in one cycle and a check that each loop issue returns exactly three and
       five cycles later (run R22); loop-latency bench (12 cycles); bench run structure, whose
       back_to_back pictures use unequal chroma offsets.
   * - R34
     - If the Intra_16x16 candidate's levels first appeared in the final pass, the I_PCM bound would
       pass 5,248 after up to 128 words and the 512 samples would follow, about 396 cycles more.
     - serious (held in the design)
     - The Intra_16x16 bound is taken during the decision in free quantizer slots (17 issues), so the
       I_PCM choice precedes the final pass, which copies 171 packed words.
     - Bench runs qp (part qp_low, I_PCM and Intra_16x16 winners) and workload (mb_cycles with I_PCM
       macroblocks, 1,257 at 8 lanes); stage E unit bench, I_PCM winner 1,255 (run R22).
   * - R35
     - Halving the cells at the 46% outline does not lower the track demand, because the free core
       shrinks with them. For the revised netlist to route at about 50% of the tracks, its wire must
       fall to roughly 35 to 43% of the first pass's.
     - serious
     - The revision is judged by global-route usage and overflow of a trial placement at the 46%
       outline, from a breakdown of the tracks by unit and net class, and not by the cell count.
     - Run R21 (breakdown of the frozen netlist at 46%); run R23 (trial of the revised netlist at
       46%).
   * - R36
     - LANES 8 saves about 3.5% of the block but adds a fifth engine to the chip, and leaves 61
       cycles of margin against 194 at 16 lanes. The cell ceiling of twice the estimate admits
       nearly all of the first pass's netlist.
     - minor
     - The size rule stands, with the cycle budget as its condition. Routing at 46% decides, not the
       ceiling.
     - Run R22: cells by unit and mb_cycles at both lane counts (45 cycles of margin at 8 lanes, 184
       at 16).
   * - R37
     - An insertion delay of about 3.5 ns at ss is not supported by the first pass: scaling its
       tree by the die span gives 3.6 to 5.8 ns.
     - minor
     - The specification derives the tree's insertion delay from the die span and the buffer
       delays (about 4.7 ns at ss to the farthest register), and the tree is balanced so that each
       port's registers meet the skew bar.
     - Open. Trial tree of run R26 (the flow's tree stage on the reworked RTL's placement,
       placement parasitics, make clock-report): core registers at 4.909 to 7.849 ns at ss and 1.977
       to 3.108 ns at ff, source port registers at 6.227 to 6.662 ns at ss, worst clock-tree slew
       0.795 ns against 1.5. The tree is later than the derivation by up to 3.1 ns and spreads 2.9 ns,
       so it is not balanced yet (R25's trial on c2f: 4.905 to 7.319 ns). Run R27, tree on f1 with
       the split buffers sized by load: 4.840 to 7.501 ns at ss; the registers behind the clock
       gates make the spread (the ungated ones arrive within 6.03 to 6.74 ns on R26's tree). Run
       R28: a tree step that moved late gate branches to earlier taps and gave early ones delay
       chains brought the branch means from 5.03 to 7.59 ns to 5.85 to 6.47 ns at ss, but more than
       doubled the hold buffers on scan links between branches (2,921 against 1,319), so it is not
       in the flow.
   * - R38
     - The reset ports' input delays counted from the mean clock arrival at the registers, so the
       one-period bound on the assertion was spent before the pin: R19 missed recovery by 0.462 ns
       at ss from core_rst_n to the first reset synchronizer stage.
     - moderate
     - The reset ports are asynchronous inputs, and their delays now count from the clock edge
       itself (commit f92ff51). The bound of one period and the false hold path stay.
     - R19's routed layout timed again with the revised constraints (own session, ss, R19's
       extracted parasitics): +6.98 ns on core_rst_n to u_core_reset_sync.stage[0], +7.01 ns to
       stage[1]. No layout has been built with them yet.
   * - R39
     - The two set_max_delay lines between core_clk and transport_clk covered every path between
       the clocks, so a new crossing would have been bounded by one period and hidden.
     - moderate
     - At sign-off the bounds start only at the FIFO's pointer, word and reset-copy registers (the
       binary pointers too, since synthesis merges their top bits with the Gray ones); any other path
       between the clocks is timed as synchronous. The flow keeps clock-wide bounds, because its
       scan swap after the constraints are read would empty the register lists (commit d10e5c1).
     - R19's routed layout timed with the revised constraints: every core_clk to transport_clk
       and transport_clk to core_clk path ends in the bounded group (the read pointer's top bit
       fell outside it until the binary pointers were named). Sign-off's crossings check on a
       revised layout is not run yet.
   * - R40
     - With five macros a row spread over the core width, the placer filled the four 183 um channels
       of each row with datapath cells, and their nets to the next channel crossed the macros, where
       met1 to met4 are blocked: 61% of the global-routing overflow of the revised netlist lay over
       the SRAMs (run R25, variant c1n, 56,079 gcell-layers over at 79% of the tracks).
     - serious
     - Soft placement blockages keep global placement out of the channels between the macros, which
       now stand in columns along the short edges (row R47, flow/floorplan.tcl).
     - Run R25: with the opening and open channels (c2f) the band was clear and 94% of 27,109
       gcell-layers over lay over the macros, fanned out from the channels; with the channels blocked
       as well (c1o) 1,640 were left at 65% of the tracks (against 56,079 at 79% in c1n), 94% of
       them over the source buffers from their port 1 nets, for which the source buffers now stand
       30 um in from the core edge (run R26).
   * - R41
     - Timing-driven global placement kept the buffers of its timing passes and weighted nets, and
       on the revised netlist gave 13% more wire than placement by wire length (16.29 against
       14.11 m at global placement).
     - moderate
     - Global placement by wire length (GPL_TIMING_DRIVEN = 0); the repair after placement and the
       netlist's own slack carry the timing.
     - Run R25 (c1n against c1w at global placement; placed slack -2.530 ns by wire length on the
       floorplan with the opening, -3.047 ns timing-driven on the earlier one).
   * - R42
     - The flow's synthesis settings left every sum with ripple carries: the Kogge-Stone carry map
       comes only with the default operation arguments, which -booth replaced, and the ABC area
       script has no delay target, so ABC recovered area on each path up to the longest it saw
       (65.9 ns in recon8x8 alone, a register enable with about a thousand loads).
     - moderate
     - The carry map is named beside -booth, and flow/synth.tcl gives ABC's map step an 8 ns target
       (flow/abc.script).
     - Run R25: before any wire the datapath units gain 0.3 to 0.7 ns (c1 against c5), for 4.5% more
       cells; placed on the floorplan with the opening, c2's netlist (ABC target only) repaired to
       -1.852 ns with the channels open and the flow's to -2.530 ns with them blocked.
   * - R43
     - The placer's routability mode packs congested regions instead of spreading them: it inflates
       the cells there and raises its target density each round to make room (0.50 to 0.69 in the
       round it kept), so
       the source block register's region ended at 70% of the rows. The tree stage then added its
       clock and hold buffers there, and global routing of the tree database overflowed by about
       100,000 gcell-layers, while the same placement without a tree had 704.
     - serious
     - Global placement without the routability mode (GPL_ROUTABILITY_DRIVEN = 0), with the density
       target of 0.50 over the whole free core.
     - Run R27: f0 against f1 at placement (704 against 1,610 over after 30 passes, the latter at
       the openings' corners) and after the tree (10,474 against 5,063 after five passes; -0.641
       against -0.451 ns); f3 with the blockages: 398 on the placement and 208 on the tree database,
       -0.396 ns after the tree. Run R30: on the column floorplan the cells lie at 37 to 63% in the
       band's inner 100 um bins, and the tree stage's hold repair met its margin.
   * - R44
     - The clock split gave every group of registers on a clock-tree net a clkbuf_8. The source
       block register's gated groups are spread, so two thirds of the 6,151 groups held one or two
       registers, and 1,669 clkbuf_8 stood among that register's flops.
     - moderate
     - Each group gets the smallest of clkbuf_2, clkbuf_4 and clkbuf_8 whose load limit (two, six,
       twelve registers) covers it (flow/clock_split.tcl).
     - Run R27: on f0's placement the tree database had 101,766 gcell-layers over after five passes
       with one clkbuf_8 a group (met1 at 0.35) and 10,474 with the sized buffers (met1 at 0.40). The
       clock-pin slew at tt of the new trees is not measured yet.
   * - R45
     - A 1080i field (120 by 34 macroblocks) went out as one slice of 4,080 macroblocks. ITU-T
       H.264, clause A.3.3 item k) allows at most MaxFS / 4 macroblocks in a slice of a picture of
       more than 1,620 below level 6, and field pictures exist only up to level 4.1 (MaxFS 8,192),
       so no level allowed the stream. A 1080p30 frame in one slice conforms only from level 5.1.
     - serious
     - The packet's slice_mbs cuts a picture into slices of that many macroblocks, each its own NAL
       unit with its first_mb_in_slice, and a neighbor in an earlier slice is not available to the
       prediction, the predicted modes or nC. The host declares level 4.1 and sets slice_mbs
       between 24 and 2,048 for pictures of more than 1,620 macroblocks, since clause A.3.3 also
       limits a picture to MaxMBPS x (tr(n) - tr(n - 1)) / SliceRate slices (see the interface).
     - Bench run slices (slices of 1 to 7 macroblocks at widths 3 and 5, and a field) and
       reset_transport (slices of 3), compared word for word with the model; make model decodes
       them and a 120 by 14 frame in slices of 1,000.
   * - R46
     - The level buffers stood flush with the core's east edge, where port 1's three east-edge
       address pins and its chip select face the die edge with 5 um between core and die. Once the
       band was clear, all of the last 23 gcell-layers over in global routing of the tree database
       lay over those two macros, in gcells with no free track (run R29, trial g3).
     - moderate
     - Every macro faces port 1's east-edge pins to the die edge, so each column stands 20 um in
       from its core edge, and a soft blockage keeps the strip free of cells (flow/floorplan.tcl).
     - Run R29: with 20 um (lsc20) and 30 um (lsc30) beside the level buffers, nothing was left over
       there. Run R30: on the columns, 3 (c2) and 4 (c3) of the gcell-layers over lay over the columns
       and their corridors, after ten extra passes.
   * - R47
     - With a row of macros along each long edge, the band between the rows was 3,052 by 1,383 um,
       and global routing asked for 1.56 times as much wire east to west as north to south. met3
       and met5 hold less than met2 and met4, so met1 took the rest, about 52% of its tracks
       against 39% on R19's routed layout, and detailed routing did not converge: 409,128, 338,814
       and 320,376 violations after its first three passes, met1 shorts 222,644 to 216,112 (run
       R29). The met4 straps' via stacks block a met2 and a met3 track in every row they cross, and
       the gcell columns with a strap held 54% of the horizontal overflow (run R30).
     - serious
     - The macros stand in a column of five along each short edge, with a band about as tall as it
       is wide, each column's bottom macro flipped so that port 0's data faces a channel, and the
       met4 straps of each supply 108.8 um apart. Global routing holds back 0.40 of met1 and 0.30 of
       met2, R19's values, with 50 extra passes (flow/floorplan.tcl, flow/pdn.tcl,
       flow/global_route.tcl, flow/route.mk).
     - Run R30: at 0.50 and 0.35 on the placement, 8,391 gcell-layers over with the rows after ten
       extra passes, 1,199 with the columns (631 after 30, met1 on 38% of its tracks); the flow's
       stage at 0.40 and 0.30 on the tree database ends without overflow after 44 extra passes.
       Detailed routing of the column floorplan is not run yet.
   * - R48
     - On the column floorplan, global routing removes the last overflow of the band's north middle
       (x 1,000 to 1,750 um, y 1,500 um to the top, among the predictor's, the reference edges' and
       the source block register's cells) by taking a few hundred nets out of that area and back,
       several millimetres each. Those nets carry the worst setup paths (-14.962 ns before any
       repair, one o211ai_2 driving 0.884 pF into a load 253 um away) and, on clock nets, the worst
       hold miss. The repair after global routing buffers the detours and stalls at -1.56 ns.
     - serious
     - Mended in the flow, not yet signed off. The cause is the area's demand against its tracks (its
       cells cover 53% of it against 47% in the rest of the band); the router's
       -critical_nets_percentage option changed no route. A hard placement blockage on one row in
       four over x 1,000 to 1,750 um, y 1,500 um up, holds the area's cells to the other rows
       through the main global placement and is taken out before detailed placement
       (flow/band_rows.tcl).
     - Run R31: scripts/route_detours.py on the global routes of the tree database, 237 nets over
       twice their half-perimeter plus 200 um, 218 of them with their pins in that area, 11 clock
       nets; 166 after the repairs. Run R32: on R31's routed layout all 104 routing violations lie
       in x 976 to 1,551 um, y 1,503 to 2,002 um, and the sign-off command's worst setup path
       (-6.403 ns, one o211ai_4 driving 628.6 fF) and hold path (-1.430 ns at ff, a capture clock
       net of 1.19 pF) run on detoured nets; trial hot1 left 6 gcell-layers over after 20 extra
       passes on the placement against 805. Run R33 (the flow with the band rows): no overflow
       after 13 extra passes on the tree database, 13 detoured nets and none a clock net, repair
       at global routing to -0.474 ns with hold met; detailed routing with no violations after 17
       passes. Run R34 (its finish and sign-off; the command stopped before its verdict): worst
       setup -2.397 ns and hold -0.203 ns at ss, -0.084 ns at ff (sign-off command, timing checks
       run alone); the setup path runs about 2 mm from the cost unit at (663, 770) um to the
       predictor at (1,618, 1,871) um, and both hold paths end in that area; no clock-tree pin
       over 1.5 ns (`make clock-report`).
   * - R49
     - The hand-off models' port slacks differ from the block's own by more than the read-back's
       20 ps at 24 to 49 of 172 ports (up to 0.114 ns at ss), and ten ports meet logic with no
       buffer. On the final database 62 of the 80 port buffers stand more than 500 um from their
       pins (up to 1,797 um; src_ready's output buffer 1,764 um, the bitstream outputs' 1,400 to
       1,640 um), and scan_in[2] to scan_in[6] drive a scan flop's SCD with no port buffer over
       1.1 to 1.8 mm of wire that the antenna repair gave 30 to 55 diodes each. A port that drives
       a long net from its pin is what a Liberty model with one lumped load cannot stand for.
     - moderate
     - Mended in the flow (691a2f3), not yet signed off: the 88 port buffers stand fixed on the
       row next to their pins through the main global placement and are legalized with the other
       cells (flow/port_buffers.tcl); scan_en gets its buffer there too, the resets keep one beside
       the pin ahead of their synchronizers, and each scan chain starts behind its scan_in buffer.
       The read-back's tolerance stays.
     - Run R34: `make signoff` (handoff-check fail at all three corners; the sign-off command's
       electrical check, port_buffers: 10 ports), and an odb script of the session on the final
       database for the buffer distances. Run R35 (scripts/port_buffer_report.py): on the placed
       database 88 ports with a buffer, the farthest 28.6 um from its pin, and the two clocks and
       test_mode without one (clock buffers and test_mode's buffers go in at the tree stage). The
       read-back and the electrical check have not run on a layout with the mend.
   * - R50
     - The repairs at global routing run before the antenna repair of the same stage, whose diodes
       load the nets that they protect (16,252 on R33's layout, 30 to 55 on some nets), so slew
       and capacitance are never repaired with the diodes in. No stage after global routing
       repairs them.
     - serious
     - Open. A repair_design once more after the diodes, on the global routes, with 20% margins on
       slew and capacitance (15bdca7), stopped the stage with EST-0104 in both of its runs, and is
       off (flow/post_global_route.tcl, VENC_REPAIR_WITH_DIODES). The repair on the routed layout
       (flow/eco.tcl, 3b68352) sizes up the drivers of the nets over slew or capacitance at the
       extracted wires instead; it has not run on this design.
     - Run R34: 5,929 pins over the slew limit at ss on R33's routed layout (the worst, 3.689 ns
       against 1.5, at _264974_/A and the diode pin ANTENNA_4372/DIODE of the same net) and 934
       over their capacitance limits (sign-off command, timing checks run alone). Run R35: the
       repair after the diodes stopped with EST-0104 (inconsistent parasitics state), first in
       estimate_parasitics -global_routing, then, with that estimate made, in the repair after it.
   * - R51
     - Registers on port paths are clocked too far from their mean clock arrival for the sign-off
       command's clocks check (3% of the period or 500 ps): on R33's routed layout 3 of 48 core_clk
       port registers were up to 0.926 ns from the mean at ss in func mode (limit 0.5 ns, worst
       u_enc_seq.u_src.block[3416]), and 138 of the 29,875 scan flops, which scan_en reaches in
       shift mode, up to 1.401 ns (limit 1.2 ns). The core_clk tree's insertion delay spreads over
       about 2.6 ns at ss, and the func-mode set holds the scan chains' first and last flops,
       which sit wherever the chain order puts them. On R36's tree database the three late
       registers hang on nets of the split buffers that flow/clock_split.tcl adds after the tree.
     - moderate
     - Mended in the flow, not yet measured on a routed layout: the repair stage on the routed
       layout moves each register outside its limit less 0.15 ns, by its own clock pin or by the
       pin of a tree cell above it, onto a tree net of the same clock domain (the same clock gate
       above it and the same number of inverters) nearer the mean (flow/clock_trim.tcl, 411b7cd).
     - Run R34 (sign-off command, clocks, on R33's layout). Run R36: on the tree database at
       placement estimates, 3 of 50 func-mode core_clk port registers over 0.5 ns (worst
       0.773 ns) and none of 29,875 over 1.2 ns in shift mode; a trial session of the moves on
       that database brought the func-mode worst to 0.318 ns.
