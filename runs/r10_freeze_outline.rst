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
     - -1.544
   * - Hold WNS placed (ns)
     - 0.149
     - 0.166
     - 0.166
   * - core_clk WNS after the tree (ns)
     - -0.479
     - -1.059
     - not finished
   * - Hold buffers
     - 475
     - 555
     - not finished

The larger outline costs placed timing: wires grow, and the worst paths (mode_decide's coefficient
magnitudes, recon8x8 lanes, the level buffer's bit bound) come out 0.6 and 1.1 ns worse, outside the
5% bar. R11's tree step was stopped in its setup repair (1,631 endpoints at -1.07 ns) to leave time for
these records.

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
     - 3,939,082
   * - Usage
     - 88.0%
     - 80.4%
     - 84.3%
   * - met1 usage
     - 103.2%
     - 92.7%
     - 104.5%
   * - Total overflow (gcell-layers)
     - 208,642
     - 152,761
     - 171,382
   * - Wirelength (m)
     - 25.5
     - 28.0
     - 31.1

With 25% more capacity the demand grew by 14%, so the overflow fell by only a quarter. The 46%
outline of the floorplan targets does not route either.

R11's figures are not comparable with the others: with its tree step stopped, the router ran on the
resized placement before legalization (3_4_place_resized.odb), where overlapping cells block met1
(566,215 tracks against 865,678 on R10) and the unrepaired wires are longer. They show no sign that
40% routes, and nothing more is read into them.

Not run
-------

No detailed routing, GDS or sign-off run was started: none of the three placements reached global
routing without overflow. The causes are the design's size (375,000 cells against a planned 38,000)
and a wire demand spread over the whole logic area; the densest spot, the source block register of
enc_seq, was not spread by padding or a blockage in these runs.
