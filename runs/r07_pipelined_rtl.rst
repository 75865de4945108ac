R07: the pipelined RTL through the new flow
===========================================

R06 showed that the flow had cost more than 10 ns of R04's figure, and that the remaining misses
sat in a broad wall of register groups at -1.6 to -1.7 ns once placement was timing-driven. This run
takes the RTL at commit 4ba6e25 through the flow of commit d7dca4f (timing-driven placement with the
widest nets buffered first, repair at placement, and the tree arguments of R06, whose
``-balance_levels`` this OpenROAD ignores).

RTL changes
-----------

Two sets of changes went in ahead of this run, each chosen from R06's worst groups and judged with a
quick synthesis of the unit (Yosys with the flow's ABC script, repair_design and STA without wires).
Neither adds a cycle: mb_cycles stays 806, the 4x4 loop 12 and the fetch 3, and all twelve bench runs
and the unit benches pass.

.. list-table::
   :header-rows: 1

   * - Group (R06 placed, after repair)
     - Change
     - Quick timing before and after (ns)
   * - mb_ctrl record select into CAVLC (-3.56)
     - record copied into a gated register in the cycle before c_start
     - +4.18 to +6.29
   * - CAVLC block and header decode (-3.29)
     - next list descriptor and header items registered a cycle ahead
     - +3.93 to +5.73 (worst of stage C)
   * - FIFO full flag into CAVLC (-3.0, R04)
     - full flag registered
     - +4.46 to +7.49
   * - 4x4 request into the predictor (-3.67)
     - output select decoded into the request register; 4x4 refs on their own port
     - +1.13 to +2.90
   * - 8x8 reference setup (-3.51)
     - setup references loaded a cycle ahead from state registers; one-hot blk8 select
     - +0.68 to no path from blk8
   * - recon8x8 and dc_xform quantizer operand select (-3.60, -3.52)
     - coefficient rows shift so that each lane reads a fixed row
     - +1.04 and +1.26 to no path from phase and step
   * - bound select into bits_bound (-3.37)
     - group select registered from a look-ahead of recon8x8
     - +3.01 to +4.62

enc_seq as a whole went from +0.68 to +2.25 ns in the quick timing. Yosys merges equal registers
(keep attributes do not stop it), so every fanout fix uses registers that are decoded or loaded under
their own enable, never plain copies.

Results
-------

The synthesized netlist has 334,982 cells (10 of them SRAMs, 12,617 ABC buffers that the floorplan
removes), 2,141,169 um2 of standard cells and 30,957 flops; the outline grows to 3,043.82 by 2,176.00
um at 45.9%. Timing is at placement parasitics with ideal clocks; paths through the SRAMs rest on
their typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 timing-driven (R03 RTL)
     - R07
   * - Standard cells (no taps)
     - 390,904
     - 373,077
   * - Standard-cell area (um2)
     - 2,760,407
     - 2,657,092
   * - core_clk WNS (ns)
     - -1.707
     - -0.454
   * - core_clk TNS (ns)
     - -1,030.8
     - -34.1
   * - Failing endpoints
     - 1,372
     - 225
   * - Register-group pairs failing
     - 121
     - 36
   * - transport_clk WNS (ns)
     - 6.661
     - 6.577
   * - Hold WNS at ff (ns)
     - 0.162
     - 0.149

Placed, the design is within the 0.67 ns (5%) bar. The worst groups left are pure datapath, each
-0.38 to -0.45 ns: the prediction into recon4x4's first stage (``u_pred.pred`` to
``u_r4.column_in``, 32 cells), recon8x8's forward row sum, the quantizer's level into the 8x8 level
count, dc_xform's column pass, the 16x16 top sum, recon8x8's inverse row, and the quantizer's shared
``div6`` register across the lanes. repair_timing at placement took 287 s.

Clock tree
----------

The first try of the tree step stopped in the post-tree legalization (``DPL-0036 Detailed placement
failed``): hold repair at a 0.15 ns margin had put 7,545 buffers in, many among the 5,400 flops of the
source block register, and the stock window of 500 sites by 100 rows found no room for them. With the
hold margin at 0.08 ns (the SDC's own hold uncertainty is 0.05 ns) and a window of 2,000 sites by 300
rows the step finished in 10 minutes with 5,610 hold buffers. Timing is at placement parasitics with
propagated clocks, ss for setup and ff for hold; clock figures come from make clock-report.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 placed (ideal clocks)
     - R07 after the tree
   * - core_clk WNS (ns)
     - -0.454
     - -3.540
   * - core_clk TNS (ns)
     - -34.1
     - -105.1
   * - Failing endpoints
     - 225
     - 282
   * - Hold WNS at ff (ns)
     - 0.149
     - -0.005 (one endpoint)
   * - core_clk insertion at ss, all registers (ns)
     - 
     - 5.67 to 8.17 (2.50 of skew)
   * - core_clk insertion at ff (ns)
     - 
     - 2.20 to 3.18
   * - Source port registers at ss (ns)
     - 
     - 7.07 to 7.25
   * - Bitstream port registers at ss (ns)
     - 
     - 0.62 to 1.65

The tree, not the logic, now sets the figure. The worst paths start at registers clocked 7.8 to 8.6 ns
late and end at registers clocked up to 2.5 ns earlier: the 16x16 left sum (-3.54), enc_seq's block
select into the source block register (-3.13) and the source block into recon4x4 (-1.07). The reset
port (core_rst_n into its synchronizer, -2.31) misses because its input delay is counted from the ideal
clock edge while the synchronizer's clock arrives 7 ns late at ss. The next steps are a shallower tree
(its 8 to 9 levels and 2,100 leaf buffers give 6 to 8 ns of insertion at ss), useful skew on the few
late-launching groups, and a reset budget that follows the tree.

Not run
-------

Global and detailed routing, GDS and the sign-off run were not started on this database: timing after
the tree is 3.5 ns from the period, and routing the R06 placement did not converge in the time tried.
