R24: where the placed slack goes, and the speed script
=======================================================

R23 and R23b left every datapath unit near the same worst slack after placement (-1.8 ns and
-3.3 ns at ss), so the question was whether the logic of a cycle is too deep or the wires between
the units cost the time. R24 times the synthesized netlists themselves, with no placement and no
wire, in a session of its own (ss Liberty, the synthesis's constraints, worst slack at the D pins
of each unit's registers), and synthesizes R22's RTL once more with the flow's ABC speed script in
place of its area script (build variant abcs, ABC_AREA=0, 12 minutes).

.. list-table:: Worst slack at ss by unit (ns)
   :header-rows: 1

   * - Unit
     - Synthesized, area script, no wires
     - Synthesized, speed script, no wires
     - R23 placed and repaired
     - R23b placed and repaired
   * - recon8x8
     - +1.554
     - -4.998
     - -1.853
     - -3.314
   * - intra_pred
     - +1.718
     - -4.367
     - -1.787
     - -3.248
   * - quant
     - +1.267
     - -4.385
     - -1.844
     - -3.256
   * - recon4x4
     - +1.432
     - -5.674
     - -1.762
     - -3.217
   * - dc_xform
     - +1.897
     - -4.598
     - -1.826
     - -3.220
   * - mode_decide
     - +1.307
     - -3.339
     - -1.817
     - -3.100
   * - enc_seq_lvl
     - +1.440
     - -2.771
     - -1.794
     - -3.243

The worst slack of the whole synthesized netlist (-122.67 ns) is on the unbuffered reset and scan
enable nets, which placement buffers, and is left out above.

With the area script every unit's logic meets the clock with 1.3 to 1.9 ns to spare before any
wire. Placement then takes 3.1 to 3.7 ns (R23) and 4.4 to 5.1 ns (R23b) from each of them, so the
placed misses come from the wires between and inside the units and from the repair's buffering, not
from logic that is too deep for a cycle. The larger outline of R23b, with its cells spread further
for routability, costs 1.5 ns more than R23.

The speed script gives 209,446 cells (248,774 with the area script) and 1,780,187 um2 of cells (6%
more), but every unit's logic misses by 2.8 to 5.7 ns without wires, so it is no way out. The flow
keeps the area script.

What follows: the units' buses are long on this die (quant's operand and result buses reach three
units, pred and blk_data three consumers each), so the trial after the RTL fixes of R23 looks at
the distances of the worst paths at placement, and at placing quant, recon4x4, recon8x8 and the
predictor close together, before any logic is split further.

Not run
-------

No placement of the speed script's netlist. The figures are OpenSTA's at the ss corner without
wire parasitics; the SRAM paths rest on the typical-only view and are estimates.
