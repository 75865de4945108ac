R23: the revised netlist on a 46% outline, a first trial
========================================================

R22's netlist (RTL b17a7d2, flow d10e5c1, flat synthesis 248,774 cells and 1,680,454 um2 of standard
cells) was placed with the flow's place stage on an outline sized from an estimate of its placed area
(FROZEN_CELL_AREA 2,100,000 um2, 1.25 times the synthesized area, at 46% and 1.4:1), with a
placement density of 0.50 and four threads, and then globally routed with R13h's settings in a
session of its own (the script of R21 with this variant's database). No clock tree was built, so the
clocks run through the placement's location buffers, as in R21. Build variant base of the trial
build folder.

Placement
---------

::

    outline: die 3023.12 x 2159.68 um (1.400:1), core 3013.00 x 2148.80 um, free core 4567209 um2
    [INFO GPL-1005] Routability final weighted congestion: 1.5181
    repair_timing:  final | -1.780 ns | TNS -793.5 | 2423 endpoints left | u_enc_seq.u_r8.block8_coef[203]
    worst slack max -1.853    worst slack min 0.165    tns max -2527.351

Synthesis, floorplan and placement took 10, 1 and 36 minutes. The placed standard cells, taps left
out, measure 2,335,679 um2 (307,828 cells, 28,879 flops, all scan flops): 39% over the synthesized
area, as in R19, so the estimate was low and the placement stands at 51.1% of the free core, not
46%. That area gives the 46% outline used from now on (mk/flow.mk): die 3,139.96 x 2,244.00 um,
7.046 mm2, inside the limit of 7.75 mm2.

Placed timing at ss (placement parasitics, ideal clocks, estimates since the SRAMs have a typical
view only) misses the 5% bar of -0.67 ns by 1.2 ns, and the misses are not one path. The worst
endpoint of each unit after the repair (own probe on 3_place.odb, every register D pin of the unit):

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ns)
     - Path
   * - recon8x8
     - -1.853
     - inverse_rows to recon: inverse column pass, rounding, prediction add and clip in one cycle
       (about 80 cells, mostly ripple-carry nand2 chains)
   * - quant
     - -1.844
     - recon8x8's scaling read pointer through the level register's row-pair select and quant's
       operand select into the scaling multiplier
   * - dc_xform
     - -1.826
     - chroma_pairs through the Hadamard row select into the work array
   * - mode_decide
     - -1.817
     - the 8-lane half select (ready) into the column Hadamard
   * - enc_seq_lvl
     - -1.794
     - recon8x8's level read pointer through the level register's select into the 8x8 list counts
   * - intra_pred
     - -1.787
     - the block's top references into the prediction register (before the repair: the plane base
       select by the request's block index, -9.475 ns)
   * - recon4x4
     - -1.762
     - quant's scaled values into the 4x4 inverse rows
   * - enc_seq (request register)
     - -1.046
     - blk4 into req_pred_sel
   * - cavlc
     - -0.148
     -
   * - refs, source block register, row stores
     - +1.72 to +1.98
     -

The repair worked the worst 20% of the 3,231 failing endpoints and stopped at -1.780 ns on
recon8x8's column pass (RSZ-0062), so the even spread at about -1.8 ns shows where the repair ended,
not the depth of every group. The structural ones are recon8x8's column pass and level register
reads and the predictor's plane select, which no sizing can bring under a cycle. Their fixes are in
hand as RTL changes (a park register for the scaling operand and for the level groups, the
rounding and prediction folded into the last butterfly, the plane base registered with the request).

Global routing
--------------

Pin access took 9 min 16 s. After the first pass the router ran its extra passes against overflow,
and its two-dimensional congestion report held more than 20,000 gcells (the report's limit) with
33,110 gcells of overflow after 5 passes and 32,279 after 10. With no sign of convergence the session
was stopped in its eleventh pass, so no layer table or wirelength was reported. R21's frozen netlist
on its larger outline had 24,717 and 20,168 at the same points.

.. image:: r23_congestion.png
   :alt: R23 two-dimensional overflow after 10 passes: over the SRAMs of both rows and over the two source buffers in the band

.. image:: r23_density.png
   :alt: R23 cell density after placement: dense in the west third and around the source buffers

The overflow lies over the SRAMs (the report is cut at 10,000 gcells a direction, so the map is not
complete): over the source buffers in the band, and over the macros of both rows where the wires of
the channels and the band cross them. That repeats R21, where 46% of the overflow lay over the
SRAMs and source buffer 0 alone took a tenth. The revised netlist places 80% of R21's cells
(307,828 against 385,825) on 79% of its tracks (3.25 against 4.13 million after the layer
adjustments), at 51% rather than 46% of its free core, and routes worse.

Decision
--------

- The SRAMs go into two rows of five along the north and south core edges, with the source buffers
  at the west end and the level buffers at the east end, so that the band holds only logic
  (flow/floorplan.tcl, flow/io_placement.tcl); the outline follows the measured placed area at 46%.
  R23b below places and routes that floorplan.
- The timing fixes above go into the RTL before the next trial.

R23b: five SRAMs a row
----------------------

R23b places the same synthesized netlist (build variant f5, the synthesis of R23 copied in) on the
outline that R23's placed area gives at 46%, with the SRAMs in two rows of five (commit 7bb9757), ten
threads, and routes it globally as before::

    outline: die 3139.96 x 2244.00 um (1.399:1), core 3129.84 x 2233.12 um, free core 5082183 um2
    [INFO FLW-0904] SRAM rows placed: channels 182.62 um, band 402.94 to 1841.06 um
    [INFO GPL-1005] Routability final weighted congestion: 1.6694
    repair_timing:  final | -3.252 ns | TNS -3831.9 | 3637 endpoints left
    worst slack max -3.314    worst slack min 0.166    tns max -6299.510

The place stage took 49 minutes. It holds 2,397,597 um2 of cells (313,468 cells, taps aside), 47.2% of
the free core; the floorplan check passes at the 46% target without a waiver (the sizing area is
46.0%, orientations, halos, pins, supply pins and the eight chains as specified).

.. list-table::
   :header-rows: 1

   * - Figure
     - R21 (frozen netlist, 46%)
     - R23 (revised, 51%)
     - R23b (revised, 46%, five a row)
   * - Die (mm2)
     - 7.747
     - 6.529
     - 7.046
   * - Placer's final weighted congestion
     - 1.456
     - 1.518
     - 1.669
   * - Worst setup placed at ss (ns)
     - -0.518
     - -1.853
     - -3.314
   * - Two-dimensional overflow after 5 passes
     - 24,717
     - 33,110 (report cut at 20,000 gcells)
     - 30,800 (report cut at 20,000 gcells)
   * - Two-dimensional overflow after 10 passes
     - 20,168
     - 32,279 (cut)
     - 27,761 (19,640 gcells)

.. image:: r23b_congestion.png
   :alt: R23b two-dimensional overflow after 10 passes: over the band's logic in diagonal streaks and along the inner edges of both SRAM rows

.. image:: r23b_density.png
   :alt: R23b cell density after placement: cells spread over the band and the five-macro channels

The router ran its 30 extra passes (pin access 9 min, routing 80 min) and ended with congestion::

    met1            842811        754325           89.50%             7 /  2 / 29808
    met2            983693        900585           91.55%             2 /  9 / 20017
    met3           1048186        864072           82.43%             9 /  1 / 17487
    met4            632963        463043           73.15%             1 /  4 / 6447
    met5            108348         74239           68.52%             3 /  1 / 1590
    Total          3616001       3056264           84.52%            22 / 17 / 75349
    [INFO GRT-0018] Total wirelength: 28951192 um

Against R21 (30,329 gcell-layers at 78.07% of 4,131,707, 30.37 m) the revised netlist uses 95% of
the frozen one's wire on 88% of its tracks, so the demand per track rose.

With the SRAMs out of the band the overflow no longer sits over them. It lies over the logic in the
band and along the inner edges of both rows, where the nets of the macro pins meet the band's own
wires, and it is less than R23's but more than R21's. Placed timing is worse by 1.5 ns. The placer
spread the cells further for routability (its routability mode raised the target density to 1.05
before it went back to its least congested iteration), and every unit's worst path lies near -3.2 ns (own probe: recon8x8 -3.314, quant -3.256, intra_pred -3.248, enc_seq_lvl -3.243,
dc_xform -3.220, recon4x4 -3.217, mode_decide -3.100 ns). The revised netlist therefore does not
route at 46% with either floorplan, and its wire, not the SRAMs' place alone, is what has to come
down.

What next
---------

The wire has to fall where it is used now. R22 added wide buses between the users and the shared
quantizer (four operand buses of 272 to 320 bits into quant and 560 bits of results out to three
units), and the predictor, enc_seq's block buses (pred and blk_data to three consumers each) and the
source block register's selects were the largest users in R21. The next trial is judged the same
way, at the 46% outline and no other.

Not run
-------

No clock tree, no timing at global-routing parasitics, no antenna or detailed routing. The trial
tree's insertion delay and port-register spread that the floorplan targets ask for were not
measured. R23's routing session was stopped in its eleventh extra pass.
