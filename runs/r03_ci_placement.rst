R03: the CI path at commit 1fefacc
==================================

This is the sequence that CI runs (make ci-place, then the early sign-off check), on the RTL and flow
of commit 1fefacc: flat synthesis with Booth multipliers, the outline from the synthesized area,
the plan's first macro arrangement, the grid, global placement on wirelength, and detailed placement
with the supplies connected.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (6 threads)
     - Result
   * - Synthesis
     - 6 min 42 s
     - 303,204 cells, 2,111,031 um2 of standard cells
   * - Outline
     - under 1 min
     - die 3,028.64 by 2,165.12 um (1.399:1), 45.9% of the free core
   * - Floorplan, macros, taps, grid
     - 2 min 15 s
     - ten macros in place, 42 VDD and 44 VSS pins on the met5 strap ends
   * - Global placement (both passes)
     - 10 min 32 s
     - routability pass: top 0.5% of the grid at 2.01 times capacity, cells inflated by 41%
   * - Legal placement, check_place, check_floorplan
     - about 4 min
     - check_placement clean; check-place pass; check-floorplan pass (50.1% placed over the free core)
   * - signoff run --early on the legal placement
     - 4 min (-j 4)
     - SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc pass

.. image:: r03_density.png

With the source checks (lock, design, bench, coverage and mutants in 9 minutes at -j 6) CI takes about
40 minutes, over the 20 it aims at; placement of a design this size is most of it. make ci in a fresh
clone of commit a2b6ff1 with an empty HOME took 39 minutes at 4 cores and ended with status 0.

Not run
-------

Timing repair, clock tree and routing, for the reason given in R02.
