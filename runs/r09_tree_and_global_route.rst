R09: the committed tree hooks, then global routing
==================================================

This run takes R07's placement (RTL 4ba6e25) through the tree step as committed after R08: leaf
clusters of up to 80 registers within 150 um, one clkbuf_16 at each clock pin, the reset synchronizers
at their pins and the scan chains in tree order. Global routing then uses the new layer adjustments
(met1 0.45, met2 0.35, the rest 0.1).

Clock tree
----------

Timing is at placement parasitics with propagated clocks, ss for setup and ff for hold (build/flow/r08/
r09_cts_timing.tcl); the clock figures come from make clock-report.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 placed (ideal clocks)
     - R08 after the tree
     - R09 after the tree
   * - core_clk WNS (ns)
     - -0.454
     - -0.527
     - -0.479
   * - core_clk TNS (ns)
     - -34.1
     - -58.4
     - -24.0
   * - Failing endpoints
     - 225
     - 311
     - 185
   * - Hold WNS at ff (ns)
     - 0.149
     - -0.025
     - +0.080
   * - Hold buffers
     - 
     - 858
     - 475
   * - Largest legalization move; wirelength
     - 
     - 81.6 um; +1%
     - 40.8 um; +0%
   * - Reset port path (ns)
     - 
     - -0.258
     - +1.454
   * - core_clk insertion at ss (ns)
     - 
     - 5.21 to 7.71
     - 4.41 to 6.93
   * - core_clk insertion at ff (ns)
     - 
     - 2.10 to 3.08
     - 1.79 to 2.78
   * - Source port registers at ss (ns)
     - 
     - 6.63 to 6.81
     - 5.61 to 5.79
   * - transport_clk WNS (ns)
     - 6.577
     - 5.870
     - 5.805

The tree now costs 0.025 ns of the placed figure. The worst stages are dc_xform's quantizer and column
pass (-0.46 to -0.48 ns), the 16x16 sums (-0.45) and recon8x8 (-0.39), all datapath. The skew at ss
is still 2.5 ns between the earliest and the latest register; the clock gates' enables, clocked about
3.2 ns before their launching registers, are the first endpoints that repair works on (-4.35 ns before
repair) and end within the figure above.

The scan shift simulation of this database (make scan-shift with SCAN_ODB at its 4_cts.odb) shifts 200
bits through each core chain of 4,414 flops and 4,555 through the transport chain of 59, with no
mismatch. It needed two fixes first: its chain walk now passes the delay cells that hold repair puts on
scan links, and the cell list reaches Yosys on one line. The relay nets had also taken their buffers'
names, which Verilator refuses; flow/relay.tcl names them apart, and this database's eight were renamed
before routing (build/flow/r08/rename_relay.tcl).

Clock slew check
----------------

make clock-report now also reads the slew at every pin of the clock trees (a walk from the clock
ports through buffers, inverters and clock gates), for each corner and each mode, and fails where
one is over the SDC's 1.5 ns or over CLOCK_SLEW_LIMIT. On this database at ss in shift mode it read
2,421 nets and 37,046 pins, the worst 0.720 ns at the input of the first macro-tree buffer, none
over. With CLOCK_SLEW_LIMIT=0.3 the same session listed 18,208 pin edges over and exited with 1
(build/flow/clocktest/).

Global routing
--------------

The flow's global routing of this database (make's step 5_1 with the new adjustments, ten threads)
finished pin access in about 15 minutes and then, like the R08 probe, went round after round of 30
extra iterations, each round taking non-default rules off clock nets in congested places. It was
stopped in its fourth round after 90 minutes. To see the overflow itself, a session of its own took
the rules off every net and ran the router with ten extra iterations and congestion allowed
(build/flow/r08/grt_quick.tcl, no pin access, 12 minutes):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            681474        703213          103.19%            15 /  3 / 94252
    met2            829540        747958           90.17%             2 / 14 / 37734
    met3            855411        763411           89.24%            12 /  2 / 50781
    met4            580772        389557           67.08%             2 /  7 / 17214
    met5            100103         78090           78.01%             4 /  1 / 8661
    Total          3047300       2682229           88.02%            35 / 27 / 208642
    Total wirelength: 25468452 um

.. figure:: r09_congestion.png

   Overflow from the router's report (scripts/congestion_map.py), die 3,043.82 x 2,176.00 um. Black
   is no overflow; the brightest spot is the source block register of enc_seq, west of the middle.

The design asks for 88% of every routing track that the adjustments leave, and more than all of met1.
That is no local hot spot that a blockage or a padding could clear: the overflow covers the logic
area, densest in the 5,400 flops of the source block register, which placement packed to 100%. At
this size (375,000 cells on 4.66 mm2 of free core) the design does not route on met1 to met5. Runs
R10 and R11 place the same netlist on the freeze outline (46% of the placed area) and on a 40%
outline to measure how far the area must grow.
