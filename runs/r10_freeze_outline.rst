R10 and R11: larger outlines against the routing overflow
=========================================================

R09 showed that the design asks for 88% of the routing tracks on the R07 outline, sized from the
synthesized area. From the RTL freeze the floorplan targets ask for 46% of the free core by the placed
area, so R10 re-runs the same netlist (commit 4ba6e25, synthesis of R07) from the floorplan on that
outline: die 3,292.68 x 2,352.80 um against 3,043.82 x 2,176.00 um. R11 goes further, to 40% (die
3,472.54 x 2,480.64 um), only to measure the trend; it is off the floorplan target. Both use the tree
hooks of R09 and trees without non-default rules.

Placement and tree
------------------

Timing at placement parasitics, ss for setup, ff for hold. The placer's own routability estimate
(weighted congestion, 1.0 is full) is read from its log.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 / R09
     - R10 (46% of placed area)
     - R11 (40%)
   * - Free core (mm2)
     - 4.66
     - 5.78
     - 6.64
   * - Placer's final weighted congestion
     - 1.54
     - 1.48
     - 1.40
   * - core_clk WNS placed, ideal clocks (ns)
     - -0.454
     - -1.077
     - see below
   * - Hold WNS placed (ns)
     - 0.149
     - 0.166
     - see below
   * - core_clk WNS after the tree (ns)
     - -0.479
     - -1.059
     - see below
   * - Hold buffers
     - 475
     - 555
     - see below

The larger outline costs placed timing: wires grow, and the worst paths (mode_decide's coefficient
magnitudes, recon8x8 lanes) come out 0.6 ns worse, outside the 5% bar.

Global routing
--------------

Each database went through the same session as R09's measurement (build/flow/r08/grt_quick.tcl:
no non-default rules, no pin access, ten extra iterations, congestion allowed).

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
     - R11
   * - Track capacity after adjustments
     - 3,047,300
     - 3,799,333
     - see below
   * - Usage
     - 88.0%
     - 80.4%
     - see below
   * - met1 usage
     - 103.2%
     - 92.7%
     - see below
   * - Total overflow (gcell-layers)
     - 208,642
     - 152,761
     - see below
   * - Wirelength (m)
     - 25.5
     - 28.0
     - see below

With 25% more capacity the demand grew by 14%, so the overflow fell by only a quarter. The 46%
outline of the floorplan targets does not route either.
