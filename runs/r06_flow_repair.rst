R06: the full placement step with timing repair, then the clock tree
=====================================================================

R04 read -14.5 ns on core_clk before any timing repair, with paths of 22 to 54 cells. This run
keeps the RTL of R03 and R04 and changes only the flow, to find out how much of that figure
belongs to synthesis and repair rather than to the RTL. It is the first run of the ORFS place step
to the end (3_4 resize with repair_design, 3_5 detailed placement with setup repair), and the first
clock tree.

Cause
-----

Three things in R04's worst paths came from the flow, not from the logic:

* ABC's ``buffer -c`` had left ladders of eight buf_2 to buf_6 cells in a row, each driving ten
  loads, on decoded selects (7.7 ns of the worst path). The resizer keeps such ladders.
* Every enable flop was an edfxtp, which the scan swap turns into sedfxtp: 1.32 ns from clock to
  output and 1.05 ns of setup at the slow corner, against 0.75 and 0.52 for sdfxtp.
* ABC left carry chains of maj3 cells on paths that it judged to have room (seven in a row, 6 ns,
  in the 8x8 reference filter).

A quick synthesis of each unit alone (Yosys with the flow's ABC script, OpenROAD's repair_design
and STA, no wires) also showed that the units themselves are near the period: intra_pred +2.6 ns,
recon4x4 +3.6, recon8x8 +1.0, dc_xform +1.9, cavlc +5.6, mode_decide +6.7 and enc_seq as a whole
+0.7. Those figures hold no wires, so they say how deep the logic is, not whether it meets timing
placed.

Fix
---

.. list-table::
   :header-rows: 1

   * - Setting (flow/config.mk)
     - Before
     - R06
   * - REMOVE_ABC_BUFFERS
     - 0 (floorplan repair_timing instead)
     - 1: ABC's buffers go, repair_design buffers from placement
   * - DONT_USE_CELLS
     - platform list
     - adds edfxtp_1 and edfxbp_1: an enable is a mux ahead of an sdfxtp
   * - ABC_CLOCK_PERIOD_IN_PS
     - 13333
     - 10000 (no effect, see below)
   * - PRE_RESIZE_TCL
     - none
     - flow/place_resize.tcl: buffer trees on every net over 100 pins, clocks included
   * - PRE_CTS_TCL
     - none
     - flow/pre_cts.tcl: the clock trees of place_resize come out again
   * - TNS_END_PERCENT
     - 100
     - 20

The clock nets get placement buffers too (R04 showed that repair_design stalls without them), and
the tree builder must never see those, so flow/pre_cts.tcl puts every clock sink back on its
original net before clock_tree_synthesis. It also takes the SRAM clock pins off their nets, and
flow/post_cts.tcl hangs each one on the nearest leaf buffer of the register tree, so that the
macros are clocked with the flops and not on an early tree of their own.

The lower ABC target did nothing. The flow's area script (ABC_AREA 1) has no ``{D}`` in it, so
Yosys passes the delay target to no ABC command; a quick synthesis of the whole engine gave the same
310,148 cells and the same slack at 7, 10 and 13.333 ns. The setting is back at the period.

Placed timing
-------------

Placement parasitics, ideal clocks, ss 1.60 V 100 C for setup and ff for hold. The synthesized
netlist has 331,343 cells, of which 12,351 are ABC buffers that the floorplan step removes.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04 (trial script)
     - R06 after repair_design
     - R06 after repair_timing
   * - Standard cells (no taps)
     - 316,916
     - 336,223
     - 337,000
   * - Standard-cell area (um2)
     - 2,539,994
     - 2,525,966
     - 2,548,583
   * - core_clk WNS (ns)
     - -14.496
     - -15.76
     - -3.672
   * - core_clk TNS (ns)
     - -31,609
     - -13,722
     - -5,400.9
   * - Failing endpoints
     - 9,664
     - 4,499
     - 3,557
   * - transport_clk WNS (ns)
     - 5.750
     - 6.348
     - 6.246
   * - Hold WNS at ff (ns)
     - 0.166
     - 0.152
     - 0.162

repair_timing (setup, worst 20% of endpoints) ran 910 s and ended on ``RSZ-0062 Unable to repair
all setup violations``. It brought 173 register-group pairs down to a wall between -3.2 and -3.7 ns
rather than fixing a few: the worst are the 4x4 request into the predictor (``req_q`` to ``pred``,
-3.67), recon8x8's operand select into the quantizer multiply (``phase`` to ``part_1``, -3.60),
mb_ctrl's record select into CAVLC (``c_ls_sel``, -3.56), the quantizer's shared ``div6`` register
into every lane (-3.55), dc_xform's ``step`` into its quantizer (-3.52), mode_decide's SATD sum
(-3.51) and the 8x8 reference setup (-3.51). The worst repaired path has 56 cells: about 40 levels of
logic, six wire buffers of 0.3 to 0.6 ns each on nets of 0.1 to 0.26 pF, and the placement trees.

Timing-driven placement (R06, variant td)
-----------------------------------------

The placer's timing-driven mode had been off because it stalled in its first repair pass at this
size. With the same buffer trees put on the widest nets before global placement (flow/place_gp.tcl,
the nets around them held from the placer's buffer removal and repair), it ran to the end, starting
from the same I/O placement. Its repair passes kept their buffers, so the placed design has 16% more
cells.

.. list-table::
   :header-rows: 1

   * - Figure (after repair_timing)
     - Wirelength placement
     - Timing-driven placement
   * - Standard cells (no taps)
     - 337,000
     - 390,904
   * - Standard-cell area (um2)
     - 2,548,583
     - 2,760,407
   * - core_clk WNS (ns)
     - -3.672
     - -1.707
   * - core_clk TNS (ns)
     - -5,400.9
     - -1,030.8
   * - Failing endpoints
     - 3,557
     - 1,372
   * - Hold WNS at ff (ns)
     - 0.162
     - 0.162

The worst groups timing-driven are the same families, now at -1.6 to -1.7 ns: the 4x4 request into
the predictor, recon8x8's quantizer operand select, the 8x8 reference DC sum, recon8x8's inverse
column and the quantizer's shared ``div6`` register into the inverse rows. Timing-driven placement is
the flow's setting from here on.

Clock tree
----------

Both placements went through clock_tree_synthesis and the post-tree repair of flow/post_cts.tcl
(the SDC read again with the tree built, setup and hold repair, worst 20% of endpoints). The first
tree (wirelength placement) used the stock arguments; the second (timing-driven placement) added
``-balance_levels``. The tree builder puts the 197 clock gates on a tree of their own (4 levels)
above the gated registers, and the 22,371 free registers on another (8 to 9 levels, about 2,100 leaf
buffers). Timing below is placement parasitics with propagated clocks; the clock figures come from
scripts/clock_report.tcl, the latest rising arrival at each register's clock pin, one corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Wirelength placement, stock tree
     - Timing-driven placement, levels balanced
   * - core_clk insertion delay at ss, all registers (ns)
     - 5.40 to 8.21
     - 5.79 to 7.72
   * - core_clk skew at ss, all registers (ns)
     - 2.81
     - 1.93
   * - core_clk insertion delay at ff (ns)
     - 2.09 to 3.21
     - 2.23 to 3.00
   * - Source port registers at ss (33 flops, ns)
     - 6.61 to 7.03
     - 6.31 to 6.43
   * - Bitstream port registers at ss (78 flops, ns)
     - 0.66 to 1.95
     - 0.69 to 1.69
   * - core_clk WNS after the tree (ns)
     - -8.588
     - -2.891
   * - core_clk TNS (ns)
     - -7,814.2
     - -1,347.2
   * - Hold buffers inserted
     - 3,398
     - 6,683
   * - Hold WNS at ff (ns)
     - 0.139
     - 0.125

The stock tree clocked the gated registers up to 2.8 ns apart from the free ones, and the worst
paths after it ran from late-clocked predictor registers into early-clocked recon4x4 inputs
(``u_pred.pred`` to ``u_r4.column_in``, launch clock at 7.0 ns). The second tree had half the spread
and the loss. Run R08 later found that this OpenROAD ignores ``-balance_levels`` (CTS-0132), so the
difference came from the two placements, not from the flag. The insertion delay of 6 to 8 ns at the slow corner is still large for a 75 MHz clock:
2,100 leaf buffers over a 3.0 by 2.2 mm die, 8 to 9 levels deep. The post-tree repair took 23 and 43
minutes.

Not run
-------

Global routing of the first (wirelength) placement was started to see its congestion. Pin access
took 17 minutes, and global_route was then still in its overflow iterations after 1 hour 40 minutes
(its first 30 and a second round), so it was stopped before it wrote a congestion report. Routing
was not tried on the timing-driven placement. No detailed routing,
GDS or sign-off run was made from this RTL. The tree was judged at placement parasitics only.
