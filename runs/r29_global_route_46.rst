R29: the revised RTL through global routing at the 46% outline
===============================================================

R29 takes the revised RTL (commit 510583d; no RTL or constraint change since, at d502f8c) on the
freeze outline (die 3,062.68 x 2,189.60 um) through the tree stage with the committed flow, finds
what leaves overflow in global routing of the tree database, and changes the flow and the floorplan
for it. Global-routing trials ran in sessions of their own with 30 extra passes and congestion
allowed, on two threads each; the flow's own global-routing stage stops on any overflow. Slack
figures rest on the SRAM's typical-only view and are estimates.

The committed flow once more
----------------------------

The build folder had kept R28's synthesis but not its placement, so `make cts FLOW_CORES=8` ran
again on d502f8c (synthesis 8 minutes, place stage 28, tree stage 21). Placement and tree came out
as R28's v2 to the figure: -0.516 ns (TNS -140.939) placed, -0.567 ns (TNS -97.2) after the tree
step, 234 hold buffers. The gate-level bench of the sign-off command (`signoff run --only gatesim`)
ran on this synthesized netlist: all eleven runs pass from each of the four seeds (seed1, seed2,
seed3, ones), 1,204 s; the final-netlist half could not run, since there is no final layout of this
RTL, and that item failed as it must.

Layer adjustments
-----------------

Global routing of that tree database with met1 and met2 adjusted by:

.. list-table::
   :header-rows: 1

   * - Trial
     - met1, met2
     - Overflow (gcell-layers)
     - Where
     - Usage, wire
     - Time
   * - g0
     - 0.40, 0.30 (committed)
     - 930
     - 628 in the band between the openings, 162 over the south row, 100 at the level buffers'
       east edge
     - 64.94%, 20.51 m
     - 2,844 s
   * - g2
     - 0.35, 0.25
     - 178
     - 60 in the band, 105 at the level buffers' east edge
     - 61.08%, 20.04 m
     - 1,718 s
   * - g3
     - 0.25, 0.20
     - 23
     - all 23 at the level buffers' east edge (x 3,029 to 3,050 um, over LS0's south end and LS1's
       north end)
     - 55.51%, 19.17 m
     - 938 s

g0 gives R28's figure again. At 0.25 and 0.20 the band is clear, and what is left lies over the two
level buffers, in gcells with no free track on any layer, where the nets of port 1's three east-edge
address pins and its chip select run. Those pins face the core's east edge, which the macros stand
flush with, and only 5 um lie between core and die there. The flow's global routing now holds back
a quarter of met1 and a fifth of met2 (flow/global_route.tcl); whether the detailed router can work
with that reserve is the test of these values, and is given below.

A stage of the flow with 0.30 and 0.25 was started on the same database, and stopped after 21
minutes, before its routing ended, once g3 had shown where the rest lay.

Level-buffer corridors
----------------------

R28's v2c had moved each level buffer 30 um in from both its core edges, and its placement then
overflowed elsewhere. Here only the east edge gets a corridor, since nothing was over at the long
edge in g3: the opening gives up the width, the columns east of it move west by it, and a soft
blockage keeps the strip free of cells. Two widths ran side by side through the flow's own stages
with the new adjustments, seven threads each:

.. list-table::
   :header-rows: 1

   * - Variant
     - Corridor
     - Placed WNS, TNS (ns)
     - After the tree step
     - Hold buffers
     - Global routing of the tree database
   * - lsc20
     - 20 um (opening 513.36 um)
     - -0.493, -144.8
     - -0.529, -90.3
     - hold repair ended at -0.118 ns on u_enc_seq.u_pred.u_chroma.left[0][102]/SCD (RSZ-0064)
     - no overflow after 18 extra passes, 55.60% of the tracks, 19.26 m
   * - lsc30
     - 30 um (opening 503.24 um)
     - -0.837, -335.3
     - -0.517, -104.6
     - 1,080, hold met with its 80 ps margin
     - no overflow after 18 extra passes, 56.81%, 19.63 m

Both widths route without overflow, so the result does not hang on one placement. The flow keeps
20 um (flow/floorplan.tcl), whose stages were ahead. lsc20 places 2,156,192 um2 of cells, 45.5% of
the free core of 4,743,548 um2, and the floorplan check passes on it (the netlist's cells with the
10.3% placement-buffer allowance: 45.4%).

The floorplan script's comment was written after lsc20 had run with a draft of it; the code is the
same, and the floorplan stage's digest was recorded again for the new text
(scripts/stage_inputs.py --record), so that the stage is not redone for a comment.

Global-routing stage
--------------------

lsc20's global-routing stage estimates -2.314 ns (TNS -1,995.7) at global-routing parasitics before
its repair, against -0.529 ns at placement parasitics after the tree, with 2,672 endpoints failing.
repair_design found 604 slew and 105 capacitance violations and inserted 191 buffers (344 s); its
incremental routing ended without overflow. The setup repair (20% of the failing endpoints) had
reached -0.871 ns after 5,200 iterations when this part of the record was written; the stage's end
is not in this record yet.
