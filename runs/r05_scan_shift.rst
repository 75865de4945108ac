R05: scan shift through every chain
===================================

We simulated scan shift through all eight chains of the legal placement of R03 (303,204 cells) with
make scan-shift. OpenROAD writes the netlist (taps left out) and traces each chain's length in the
database (scripts/scan_netlist.tcl). The cells are modelled from their Liberty functions, with the
clock gate written by hand and the SRAMs stubbed (tb/scan/scan_cells.v). The testbench holds
test_mode and scan_en at 1, runs both clocks at 40 ns, and shifts a walking one and then a
pseudo-random stream into each chain for its length plus 200 cycles; every bit after the chain's
length must match. The Verilator build took 489 s on 3 threads, and the 4,518 shift cycles 0.1 s.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (database and simulation)
     - Bits checked
     - Mismatches
   * - 0 to 5
     - core_clk
     - 4,317
     - 201 each
     - 0
   * - 6
     - core_clk
     - 4,318
     - 200
     - 0
   * - 7
     - transport_clk
     - 59
     - 4,459
     - 0

Result: SCAN PASS, also with seeds 2 and 3. A scratch netlist with two SCD pins swapped on chain 3
gave "chain 3: length 4317, measured 4316, 201 bits checked, 103 mismatches" and SCAN FAIL; a wrong
expected length fails the same way.

Not run
-------

Verilator has no unknown value, so the flops start from random values instead; a four-state run in
Icarus was started and stopped unfinished after 5.5 CPU minutes. The chains were traced only on the
legal placement, before repair and the clock tree.
