R28: the revised RTL on the freeze outline, a balanced tree and level-buffer corridors
======================================================================================

R28 asks three things of the freeze outline (die 3,062.68 x 2,189.60 um) with R27's committed flow
(f3: placement by wire length at 0.50, the openings' deep halves blocked, split buffers sized by
load). Does a tree step that balances the clock gates' branches help the tree database? Does the
revised RTL (commit 510583d: slices, the packet range checks and the transport-reset fix) place and
route like d9dac75's? Do corridors beside the level buffers clear the overflow over their port 1
pins? Global routing ran on each database in a session of its own, with the committed layer
adjustments, the clock nets on met1 to met5, 30 extra passes and congestion allowed (the flow's own
stage stops on any overflow). Slack figures rest on the SRAM's typical-only view and are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - RTL
     - Change against the committed flow
     - WNS, TNS (ns)
     - Hold buffers
     - Overflow (gcell-layers), usage, wire
   * - base, placement
     - d9dac75
     - none (R27's f3 again)
     - -0.575, -155.5
     -
     - 398 in R27, not rerun
   * - base, tree (t1)
     - d9dac75
     - gate branches balanced in the tree step
     - -0.444, -82.6
     - 2,921
     - 246, 63.43%, 19.96 m
   * - base, tree (t2)
     - d9dac75
     - as t1, met1 adjustment 0.35 instead of 0.40
     - as t1
     - as t1
     - 192, 61.26%
   * - v2, placement
     - 510583d
     - none
     - -0.516, -140.9
     -
     - 701, 64.48%, 20.08 m
   * - v2, tree
     - 510583d
     - none
     - -0.567, -97.2
     - 234
     - 930, 64.94%, 20.51 m
   * - v2, tree
     - 510583d
     - met1 adjustment 0.35 instead of 0.40
     - as above
     - as above
     - 370, 62.93%, 20.15 m
   * - v2c, placement
     - 510583d
     - level buffers 30 um in from the long and the east core edge
     - -0.570, -248.8
     -
     - 2,352, 66.18%, 20.64 m
   * - v2c, tree
     - 510583d
     - as v2c placement
     - -0.655, -123.4
     - 684
     - 5,816, 66.56%, 21.11 m

R27's f3 tree database, for comparison: -0.396 ns (TNS -68.3) after the tree step, 1,319 hold
buffers, 208 gcell-layers over at 63.97%.

Balancing the gate branches
---------------------------

The balancing step (a script run in the tree step after the clock split) moves the clock pins of
late gate branches to earlier nets of the ungated tree and gives early branches chains of
clkdlybuf4s cells. On the base placement it did what it was meant to do::

    [INFO FLW-0984] core_clk: 199 gate branches with means 5.032 to 7.593 ns, registers at 6.072 ns on average
    [INFO FLW-0987] core_clk: 20 pins moved, 69 delay cells on 0 of them and 69 gates, gate branch means now 5.848 to 6.474 ns, registers at 6.081 ns on average

The tree step's repair then found 3,134 endpoints with hold violations, nearly all on scan inputs
of the source block register (worst u_enc_seq.u_src.block[2829]/SCD at -0.339 ns), and inserted
2,921 hold buffers, against 1,319 on f3's tree. A chain that delays an early branch delays the capture
clock of every scan link into that branch from a neighbouring one, so the balance moved the hold
repair from the branches to the links. Setup came out 0.05 ns worse than f3's tree and global
routing 38 gcell-layers worse. The step is not in the flow. The sign-off command's skew check concerns
the port registers alone, so a miss there can be mended at those registers.

Overflow on the tree database with balancing, by place: 101 over the level buffers' port 1 pins at
the east core edge, 93 in the band between the two openings, 41 at the west end, 11 elsewhere. With
met1 at 0.35 the total fell to 192, as it had halved f3's placement figure in R27, but did not clear.

.. image:: r28_balance_tree_congestion.png
   :width: 450

The revised RTL
---------------

The revised RTL synthesizes to 263,853 cells (d9dac75: 263,700) and places at -0.516 ns, 2,159,240
um2 of cells (45.5% of the free core; the floorplan check reads the netlist's cells with the 10.3%
placement-buffer allowance at 45.5%, pass). Global routing of the placement leaves 701 gcell-layers
over, against 398 for d9dac75 on the same flow: 450 in the band between the openings, where the
nets of the cells in the openings meet the band, 103 over the level buffers' port 1 pins, and 68
over the south row at the west end.

.. image:: r28_v2_congestion.png
   :width: 450

Level-buffer corridors
----------------------

Each level buffer has its port 1 read data and clock on the long edge that faces the core edge, and
the rest of its port 1 address on the short edge at the east core edge. Flush with both, these 42
nets can only cross the macro or run in the 5 um between core and die, which is where R27's and
this run's overflow at the east edge lies. Variant v2c moved each level buffer 30 um in from both
edges (the opening 30 um narrower) and kept the strips with soft blockages, as the source buffers'
corridors are kept. The east edge was then clear on the placement and on the tree. But global
placement put the source block register over the south-west corner, above the south source buffer,
and that region overflowed: 865 gcell-layers at the south-west end on the placement, and 2,631 on
the tree database with 1,117 more in the west band. Whether the corridors moved that register or
the placement merely came out differently is not known from one trial, so the change is not kept.

.. image:: r28_v2c_tree_congestion.png
   :width: 450

The revised RTL's tree
----------------------

On the committed flow the tree step takes the revised RTL from -0.516 ns to -0.567 ns (TNS -97.2
ns, worst u_enc_seq.u_r8.inverse_rows[7][118]) and repairs hold with 234 buffers. Global routing
of its tree database leaves 930 gcell-layers over: 628 in the band between the openings, 97 and 65
over the south row east and west of the south opening, and 100 over the level buffers' port 1
pins. With met1 at 0.35 it leaves 370, 192 of them in that band.

.. image:: r28_v2_tree_congestion.png
   :width: 450

More passes
-----------

On t1's tree database, a trial with 100 extra passes wrote the router's congestion report every ten
passes. Its totals (summed per gcell, so not the same count as the final report's 246 after 30)
went 849, 604, 307, 110 and 47 after 10 to 50 passes, then back up to 186 and 168 after 60 and 70,
where the trial was stopped. More passes alone do not settle it.

What is not done
----------------

No variant has reached zero overflow, so no detailed routing ran, the RTL is not frozen, and
signoff/pending's flow rows still describe R19's layout. The overflow at this outline follows the
placement closely: the same flow gave 398 on d9dac75's placement and 701 on 510583d's, and the
corridor change moved it to 2,352. It lies mostly where the openings' cells meet the band, over the
level buffers' port 1 pins, and wherever the source block register lands.
