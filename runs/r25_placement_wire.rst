R25: where the placed wire goes, and what the floorplan and the flow change for it
==================================================================================

R23b left the revised netlist at 84.5% of the tracks with 75,349 gcell-layers over, and 3.3 ns short
of the clock after placement. R25 measures where the placed wire lies, by unit and by source bus,
and tries what the measurement suggests: fences that hold each datapath unit together, a placement
driven by wire length alone, a synthesis that leaves the wires room in the cycle, and a floorplan that
keeps the datapath out of the channels between the SRAMs.

Every figure here is the half-perimeter of each net on a placed database (scripts/placement_wire.py,
units and source buses as in scripts/route_breakdown.py), unless it says global routing. The RTL is
09820fe's throughout, and the build variants are those of the trial build folder. Timing figures
rest on the SRAM's typical-only view and are estimates.

Where the placed wire lies
--------------------------

On R23b's placement (variant f5) the nets add up to 17.35 m, 12.21 m of it inside units and 4.60 m
between them. Nets of 200 um or more carry 56% of it. The units are stretched along the band: the
middle 80% of recon8x8's cells spans 2,505 um of its 3,130, and their mean distance to their centroid
is 1,255 um, where a square of the unit's area would give about 450 um.

.. list-table:: R23b, wire by unit (m)
   :header-rows: 1

   * - Unit
     - Inside the unit
     - Of it in nets of 200 um or more
     - Leaving the unit
     - Mean distance of its cells to their centroid (um)
   * - intra_pred
     - 2.895
     - 1.760
     - 0.519
     - 772
   * - quant
     - 2.096
     - 0.864
     - 0.544
     - 868
   * - recon8x8
     - 1.838
     - 0.723
     - 0.457
     - 1,255
   * - enc_seq (sequencer and its buses)
     - 0.979
     - 0.532
     - 1.248
     - 1,230
   * - nbr_store
     - 0.721
     - 0.552
     - 0.207
     - 646
   * - recon4x4
     - 0.515
     - 0.227
     - 0.222
     - 1,167

Across the sources of the wire (the nearest named register bus upstream of each net), on variant
c1n's global placement (below), the largest shares are quant's operand and result buses and the
predictor's reference line, and no one structure dominates: the forty largest sources carry about
9 of the 15.8 m.

.. list-table:: Variant c1n at global placement, wire by source bus
   :header-rows: 1

   * - Source bus
     - Nets
     - Wire (m)
   * - u_enc_seq.q_dc_coef (quant's DC operands and the lanes behind them)
     - 14,034
     - 0.760
   * - u_enc_seq.q_levels (quant's levels to four users)
     - 7,443
     - 0.564
   * - u_enc_seq.q_scaled (quant's scaled values)
     - 16,438
     - 0.475
   * - scan_en
     - 2,341
     - 0.429
   * - u_enc_seq.u_pred.line8 and three_tap8, two_tap8 (Intra_8x8 references)
     - 13,783
     - 0.979
   * - u_enc_seq.blk_data and pred (block and prediction buses of the sequencer)
     - 7,783
     - 0.563
   * - u_enc_seq.req_q, setup_top, setup_left, block_top (requests and neighbor setup)
     - 11,113
     - 0.889
   * - u_enc_seq.u_src.block (source block register)
     - 10,876
     - 0.223

Fences
------

In variants c1f and c1g each of six units (the source block register, intra_pred, recon4x4,
recon8x8, quant, dc_xform) was held in an exclusive region for global placement, in a layout along the
data flow: the source block register at the west end, the predictor, recon4x4 and recon8x8 in the
south half of the band, quant over them with dc_xform beside it, and a 60 um corridor along the band's
middle. Cells were given to units by scripts/route_breakdown.py's labels, and the regions were taken
off again before repair and legalization. The fence script was a trial and is not part of the flow.

.. list-table:: Global placement of 09820fe's netlist (flat synthesis, 254,901 cells)
   :header-rows: 1

   * - Variant
     - Placement
     - Wire (m)
     - Inside units (m)
     - Between units (m)
     - Placer's final weighted congestion
   * - c1n
     - timing-driven, no fences
     - 16.290
     - 11.111
     - 4.655
     - 1.421
   * - c1f
     - fences, the placer's timing buffers kept
     - 22.658
     - 15.783
     - 6.330
     - 3.051
   * - c1g
     - smaller fences, no timing buffers kept
     - 21.591
     - 10.651
     - 10.346
     - 2.136
   * - c1w
     - by wire length only, no fences
     - 14.106
     - 8.537
     - 5.080
     - 1.324

The fences made the units compact (recon8x8's mean distance fell from 1,471 to 459 um) but the wire
grew by a third. In c1f the placer's two timing-driven passes kept their repair buffers (46,025 in
the second), which belong to no fence and were pushed out of the units they serve; the placer's wire
doubled at that pass. Without them (c1g) the wire inside the units fell, but the cells that talk to
several units, 47,393 of them labeled as the sequencer's, had only the corridor, the band's ends and
the channels, and spread over the whole band (mean distance 1,207 um); mode decision was pushed into
the south channels. Per cell, the wire inside quant and recon8x8 did not fall with compaction (28
and 29 um for quant, 31 um for recon8x8, in c1n and c1g), so their wire is their structure's: the 16
lanes share their tables, shifts and operand buses. We dropped the fences.

Placement by wire length
------------------------

The flow's global placement is timing-driven: it weights the nets of failing paths and keeps the
repair buffers of its timing passes. On the same floorplan and netlist, placement by wire length
alone (GPL_TIMING_DRIVEN = 0, variant c1w) gives 14.11 m at global placement against c1n's 16.29 m,
13% less, with a final weighted congestion of 1.32 against 1.42. c1w was stopped after global
placement to free its cores for the next trial, so its placed timing was not measured. The unit
spread hardly changes (recon8x8's mean distance 1,478 um against 1,471): the timing-driven passes
add wire through their buffers and weights, not by pulling units apart.

Synthesis against a delay target
--------------------------------

Variant c1n's placement missed the clock by 3.047 ns after the place stage's repair (TNS -3,428 ns),
with every datapath unit between -2.7 and -3.0 ns. Its worst path, recon8x8's inverse rows into the
reconstruction register, has 55 cells, and from 10.4 to 12.7 ns it is a chain of nand2 cells one
carry after another. Two settings of the flow's synthesis lead there:

- The flow's Kogge-Stone carry map is added only when SYNTH_OPERATIONS_ARGS is left at its default,
  and config.mk sets it to -booth, so every sum kept Yosys's plain carry logic for ABC to map.
- The flow's ABC area script gives its map step no delay target (the -D that ORFS passes reaches no
  command of that script). ABC then takes the longest path it sees as the target and recovers area
  on every other path up to it. In a synthesis of recon8x8 alone with the flow's script, ABC's own
  timing report gives 65.9 ns as that delay (a register enable with about a thousand loads), so
  area recovery turned even a single 20-bit subtraction into a 9.2 ns chain.

We tried both: the carry map named again beside -booth, and our own synthesis script around the
flow's (flow/synth.tcl), which gives ABC the same area script with the target handed to its map step
(flow/abc.script) and an 8 ns target. A 6 ns target gave the same netlist as 8 ns (variants c2 and
c3), so ABC reaches neither and maps for the least delay it finds on each path, recovering area only
up to the target.

.. list-table:: Synthesis of 09820fe (flat), worst slack by unit before any wire (ns)
   :header-rows: 1

   * - Variant
     - Carry map, ABC target
     - Cells
     - Area (um2)
     - recon8x8
     - intra_pred
     - quant
     - recon4x4
     - dc_xform
     - mode_decide
     - enc_seq_lvl
   * - c1 (the flow until now)
     - none, none
     - 254,891
     - 1,728,210
     - +2.180
     - +2.532
     - +1.728
     - +2.331
     - +2.607
     - +2.244
     - +2.474
   * - c2
     - none, 8 ns
     - 263,085
     - 1,761,290
     - +2.309
     - +2.332
     - +1.964
     - +2.897
     - +2.604
     - +2.471
     - +2.417
   * - c4
     - Kogge-Stone, none
     - 264,281
     - 1,738,602
     - +2.172
     - +2.731
     - +1.988
     - +2.280
     - +2.675
     - +2.298
     - +2.534
   * - c5
     - Kogge-Stone, 8 ns
     - 266,360
     - 1,773,279
     - +2.641
     - +2.815
     - +2.026
     - +2.986
     - +2.957
     - +2.834
     - +2.943

(cells and area without taps and SRAMs, as the probe counts them; the worst register-to-register
path ending in each unit, OpenSTA at ss without parasitics.)

Together the two settings gain 0.3 to 0.7 ns in every datapath unit before wires, for 4.5% more
cells and 2.6% more area. Placed, c2's netlist repaired to -1.852 ns where the flow's reached
-2.530 ns on the floorplan with the opening (variants c2f and c1o below; c2f's channels were still
open, so the two differ in more than the netlist). The flow now uses both settings. Before any wire
the netlist still meets the clock by only 2 to 3 ns, and placement costs about 4 ns on the long
paths (the path above takes at most 10.3 ns without wires and 15.3 ns placed), so the remaining miss
is for the RTL: the worst path groups of every unit were worked in the RTL after this run (commit d9dac75),
and run R26 places the result.

Macro rows with an opening
--------------------------

Global routing of c1n (R23b's floorplan with the south row's north edge moved 0.8 um into a gcell,
its netlist and a timing-driven placement) reported 30,279 gcell-layers of overflow after five extra
passes, in a report that was complete this time (19,340 gcells): 61% of it over the SRAMs, 18% in
the channels, 17% in the band and 4% within 20 um of the rows' inner edges. The edge line of R23b's
south row did not go away with the gcell alignment, so that change was dropped. The nets behind the
overflow over the macros had cells deep in the channels: datapath cells that the placer put there,
and their nets to the next channel run across a macro, where only met5 is open and nothing runs
north to south.

In variant c2f the macros of each row stand 40 um apart, and the rest of the core width, 610.9 um,
opens the middle of both rows to the band (flow/floorplan.tcl; scan controls and chains 4 to 6 leave
through the opening). Placed by wire length alone, with c2's netlist:

.. list-table:: Global routing with R13h's settings, 30 extra passes
   :header-rows: 1

   * - Figure
     - R23b (f5)
     - c1n
     - c2f
   * - Floorplan
     - macros spread over the row
     - the same, south row moved 4.96 um
     - 40 um channels and the opening
   * - Placement
     - timing-driven
     - timing-driven
     - by wire length
   * - Placed worst setup at ss (ns), TNS (ns)
     - -3.314, -6,300
     - -3.047, -3,428
     - -1.852, -2,692
   * - Tracks used
     - 84.52%
     - 79.31%
     - 67.55%
   * - Wire (m)
     - 28.95
     - 26.82
     - 22.19
   * - Overflow (gcell-layers)
     - 75,349
     - 56,079
     - 27,109
   * - Of the reported overflow: over the SRAMs, channels, band, rows' inner edges
     - report cut at 20,000 gcells
     - 61%, 18%, 17%, 4% (after 5 passes)
     - 94%, 4%, 0.2%, 2%

c2f's netlist is c2's (the ABC target), 3% larger than the flow's, so its figures favour the flow's
netlist a little. In c2f the band is clear of overflow and the rest lies over the macros, fanned out
from the channels: 71% of it on nets with a cell in a channel (own count over the nets of the
report, which also lists 22% on nets whose escaped names we did not match).

.. image:: r25_c2f_congestion.png
   :alt: c2f global-routing overflow: none in the band, over the SRAM rows around the narrow channels

.. image:: r25_c1n_congestion.png
   :alt: c1n global-routing overflow: over the south row's macros, along both rows' inner edges and across the band

.. image:: r25_c2f_density.png
   :alt: c2f cell density after placement, with the openings in the middle of both rows

In variant c1o (the flow's netlist, placed by wire length) soft blockages cover the channels as
well, so that global placement keeps out of them; a hard blockage, tried first, left 33 repair
buffers and port buffers with no legal site within the legalizer's reach. Global routing then ends
with 1,640 gcell-layers over at 65.23% of the tracks and 21.21 m of wire (met1 458, met2 1,126, met3
26, met4 30, met5 0), against 56,079 on the earlier floorplan. 94% of what is left lies over the two
source buffers: 848 over SB0 and 693 over SB1, on the nets of their port 1, whose read data, clock
and part of the address sit on the macro's outer long edge. Flush with the core edge, those nets can
only cross the macro. The flow now stands each source buffer 30 um in from the core edge, with a soft
blockage over the strip, so that the strip carries those nets to the channel beside it; run R26
places and routes that floorplan.

.. image:: r25_c1o_congestion.png
   :alt: c1o global-routing overflow: almost all over the two source buffers at the west end

The placed timing of c1o is -2.530 ns (TNS -3,529.7 ns), every datapath unit between -2.1 and
-2.5 ns, against c2f's -1.852 ns with c2's netlist. The placed area of c1o's netlist is 2,153,615
um2, 42.4% of the free core, so the outline, sized from R23's timing-driven placement, is 8% larger
than 46% of this placement asks for. R26 sizes its outline from an estimate of its own placed area.


