R26: the reworked RTL at the 46% outline
========================================

R26 takes the RTL of commit d9dac75 (the path groups of every datapath unit reworked without a
cycle count changed) through synthesis, floorplan and placement with the flow of commit 6e09e2a
(Kogge-Stone carry map and ABC target, the floorplan with the opening, empty channels and the
source buffer corridors, placement by wire length), then global routing with R13h's settings and
the flow's tree stage, each in a session of its own. The flow's settings were given on the command
line of the trial build (variant c7) before they were committed, with the same values. Timing figures
rest on the SRAM's typical-only view and are estimates.

Outline
-------

The outline came from an estimate of this netlist's placed area: its synthesized area
(1,747,759 um2) times the ratio of placed to synthesized area of R25's c1o, placed the same way
(1.2565), 2,198,000 um2 at 46%: die 3,072.34 x 2,195.04 um, 6.744 mm2. The placement holds
2,179,200 um2 of cells (269,887 cells, taps aside), 45.6% of the free core, and the floorplan check
passes. 46% of the measured area gives a die of 3,062.68 x 2,189.60 um, 6.706 mm2, 0.6% smaller,
and mk/flow.mk now sizes the outline from that area.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R25, c1o (09820fe, the earlier synthesis)
     - R26 (d9dac75)
   * - Synthesized cells, flat
     - 254,901
     - 263,700
   * - Synthesized standard-cell area (um2)
     - 1,714,071
     - 1,747,759
   * - Placed cells, taps aside
     - 261,544
     - 269,887
   * - Placed area (um2), share of the free core
     - 2,153,615, 42.4% (larger outline)
     - 2,179,200, 45.6%
   * - Worst setup placed at ss (ns)
     - -2.530
     - -0.635
   * - TNS placed (ns)
     - -3,529.7
     - -363.8
   * - Worst hold at ff placed (ns)
     - +0.147
     - +0.166

The placed slack is within the 5% bar (-0.67 ns) for the first time on the revised netlist. Synthesis
took 7 minutes and the place stage 20 (global placement 6, repair after detailed placement 7) at
seven threads. The worst endpoint of each unit after the repair (own probe on 3_place.odb):

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ns)
     - Path
   * - recon8x8
     - -0.635
     - inverse_rows into the reconstruction register
   * - mode_decide
     - -0.619
     - the predictor's output register into the column Hadamard
   * - dc_xform
     - -0.602
     - dc_coef through the Hadamard back into dc_coef
   * - recon4x4
     - -0.586
     - quant's scaled values into the inverse column inputs
   * - intra_pred
     - -0.573
     - chroma diff_v into weight_v
   * - quant
     - -0.572
     - scale_factor into a scaling lane's product
   * - enc_seq_lvl
     - -0.539
     - the length bound's second stage
   * - cavlc
     - -0.525
     - the list buffer select into level_entry
   * - enc_seq (request register)
     - -0.362
     - bstate into req_q

.. image:: r26_density.png
   :alt: R26 cell density after placement: the channels empty, the openings in the middle of both rows and the strips beside the source buffers free

Global routing
--------------

The session of R25 (R13h's layer adjustments, clock nets on met1 to met5, 30 extra passes,
congestion allowed, no tree built) on 3_place.odb ended with::

    met1            788662        632379           80.18%             2 /  0 / 157
    met2            926448        676225           72.99%             1 /  1 / 98
    met3            988625        708659           71.68%             2 /  0 / 228
    met4            596303        270244           45.32%             1 /  1 / 20
    met5            102317         51129           49.97%             1 /  0 / 25
    Total          3402355       2338636           68.74%             7 /  2 / 528
    [INFO GRT-0018] Total wirelength: 21387764 um

528 gcell-layers are over at 68.74% of the tracks, against 1,640 at 65.23% in R25's c1o on a 6%
larger die. The overflow after 5, 10, 15 and 30 passes was 2,984, 1,389, 1,250 and 528. Of the last,
395 lie in the band, scattered over its west half and centre, 96 over RB4 and 24 over CS (the nets of
cells in the south opening to the band west of it, which the router laid across the corner of RB4),
11 in the channels and the openings, and 2 over SB1: the strips beside the source buffers took their
port 1 nets (R25's c1o: 1,541 over the two). Global routing is not yet free of overflow, which the
freeze asks for.

.. image:: r26_congestion.png
   :alt: R26 global-routing overflow after 30 passes: a few hundred scattered gcells in the band and over the corner of RB4

Trial tree
----------

The flow's tree stage on the placement (flow/pre_cts.tcl, the tree builder, flow/post_cts.tcl with
its clock split, scan order and timing repair) took 28 minutes at five threads and ends at -0.752 ns
(TNS -165.6 ns) at placement parasitics with hold repaired to the flow's 80 ps margin. make
clock-report on the tree database (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Registers
     - Clock
     - ss earliest to latest (ns)
     - ff earliest to latest (ns)
   * - all core registers (29,861)
     - core_clk
     - 4.909 to 7.849
     - 1.977 to 3.108
   * - source port inputs (33)
     - core_clk
     - 6.227 to 6.662
     - 2.512 to 2.684
   * - src_ready
     - core_clk
     - 6.488
     - 2.611
   * - bitstream port registers (78)
     - transport_clk
     - 0.841 to 2.196
     - 0.322 to 0.839

The worst clock-tree slew is 0.795 ns at ss against the SDC's 1.5 ns, none over. The specification
derives about 4.7 ns at ss to the farthest register; the tree reaches its earliest registers at
4.9 ns and its latest at 7.8 ns, so it spreads 2.9 ns and is not balanced. The port-register skew
against the mean arrival, which the sign-off command judges, was not computed here.


Open
----

- Global routing: 528 gcell-layers over. The band's share sits where the placement is densest (the
  west half, density picture above), and the rest on nets between the south opening and the band
  west of RB4. Neither has been tried yet.
- The outline of the freeze is 0.6% smaller than R26's (mk/flow.mk now sizes it from R26's measured
  area), so the next trial runs on that outline.
- The tree spreads 2.9 ns, and its port-register skew has not been judged.
