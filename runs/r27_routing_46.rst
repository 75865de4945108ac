R27: global routing of the reworked RTL on the freeze outline
=============================================================

R27 places the reworked RTL (commit d9dac75, R26's synthesis reused) on the outline that mk/flow.mk
sizes from R26's placed area (die 3,062.68 x 2,189.60 um, 0.6% smaller than R26's), and looks for
the cause of the global-routing overflow that keeps the RTL from being frozen. Each variant changes
one thing against the committed flow of commit c966a17 (variant f0), is placed at six or seven
threads, and is then globally routed in a session of its own with the committed routing settings
(R13h's layer adjustments, clock nets on met1 to met5, 30 extra passes, congestion allowed). The
settings of a variant were given on the command line of its build. Slack figures rest on the SRAM's
typical-only view and are estimates.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Variant
     - Change against f0
     - Placed WNS (ns)
     - TNS (ns)
     - Wire at global placement (m)
     - Overflow after 5, 10, 20 and 30 passes
     - Usage, wire after 30 passes
   * - R26 (c7)
     - R26's 0.6% larger outline
     - -0.635
     - -363.8
     - 13.08
     - 2,984, 1,389, 1,244, 528
     - 68.74%, 21.39 m
   * - f0
     - none (the committed flow)
     - -0.662
     - -414.3
     - 13.06
     - 3,935, 1,724, 1,457, 704
     - 69.35%, 21.45 m
   * - f1
     - global placement without the routability mode
     - -0.586
     - -136.9
     - 12.17
     - 4,383, 2,325, 2,156, 1,610
     - 66.06%, 20.61 m
   * - f2
     - routability mode with its density held to 0.60
     - -0.743
     - -196.2
     - 12.57
     - 3,500, 1,746, 1,281, 508
     - 67.22%, 20.82 m
   * - g1
     - the opening after the source buffers' column
     - -0.965
     - -764.7
     - not read
     - 18,019 after 5, stopped
     - not reached
   * - g2
     - soft blockages over the deep halves of both openings
     - -0.725
     - -475.7
     - 12.93
     - 3,453, 1,536, 1,428, stopped after 25 (2,186)
     - not reached
   * - h1
     - the openings staggered (north after column 1, south after column 0)
     - -1.017
     - -745.3
     - 13.75
     - 18,321 after 5, stopped
     - not reached
   * - f3
     - f1 with soft blockages over the deep halves of both openings
     - -0.575
     - -155.5
     - 12.05
     - 2,487, 854, 738, 398
     - 64.02%, 19.93 m
   * - f4
     - f1 with soft blockages over the whole of both openings
     - -0.617
     - -109.3
     - not read
     - 7,885, 5,111, stopped
     - not reached
   * - f5
     - f3 with the level buffers 30 um in from the core edge, as the source buffers are
     - -0.637
     - -171.0
     - not read
     - 2,388, 1,074, 921, 496
     - 64.37%, not read

With the routability mode the placer inflates the cells of congested bins and, since the fillers
cannot make room for them, raises its own target density at each round (from 0.50 through 0.59, 0.64
and 0.69 to 0.89 in R26's log, which kept the round at 0.69 with the least congestion), so the
region of the source block register, west of the opening, ends at about 70% of the rows (f0) against
51% without the mode (f1). The overflow that is left in f0 and R26 lies in a strip of the band just
west of the opening's west wall (x 750 to 1,250 um) and over the north-east corner of RB4. Every
route between the band's west part and the rest crosses there at the band's height alone, and the
horizontal guides across x = 1,000 um are 4,727 on f0 against 6,576 at x = 1,100 um, where the
openings add their height (own count on the guides)::

    x (um)   met1   met3   met5   total
     900     2097   2064    173    4334
    1000     2375   2146    206    4727
    1100     3383   2978    215    6576

Without the mode (f1) the cells spread evenly, the wire is 7% shorter and the placed slack better,
but the openings fill up, and their nets to the band turn at the walls' corners, where the overflow
now sits (307 gcell-layers over RB4's corner, 278 in the band beside the west wall, 349 at the west
edge of the band above SB1). An opening beside the source buffers (g1, and the south half of h1)
gave eleven times the overflow of f0 after five passes, and cost 0.3 to 0.4 ns of slack.

.. image:: r27_f0_density.png
   :alt: f0 cell density after placement: the source block register's region west of the opening at about 70%

.. image:: r27_f1_density.png
   :alt: f1 cell density after placement without the routability mode: even at about 50%

.. image:: r27_f0_congestion.png
   :alt: f0 global-routing overflow after 30 passes: a strip beside the opening's west wall and the corner of RB4

A trial of the CUGR router (global_route -use_cugr) on R26's placement counted 417,836 units of
wire overflow by its own measure (167,163 nets), and a region adjustment of 0.30 on met1 over the
strip (set_global_routing_region_adjustment) took the overflow of R26's placement to 13,015 after 10
passes, since a region adjustment takes tracks away rather than giving them back. Neither was kept.

The tree and global routing
---------------------------

The flow's tree stage on f0 (24 minutes at six threads) ended at -0.621 ns (TNS -256.8) with 826
hold buffers. The flow's global-routing stage on that tree database, run with met1's adjustment at
0.35 in place of 0.40 to give the strip beside the wall one more track a gcell, was stopped after 15
passes with 95,882 to 102,767 gcell-layers over, almost all of it in the source block register's
region and over SB1 and RB4 (the adjustment was put back to 0.40, since this run could not judge it):

.. image:: r27_f0_tree_congestion.png
   :alt: f0 global-routing overflow on the tree database after 15 passes, concentrated in the south-west

In that region (x below 500 um, y 500 to 750 um) the tree stage took the cells from 70% to 95% of
the rows. It added 1,669 clkbuf_8 and 651 delay cells there (hold repair). The clock split gives every group of
registers on a clock-tree net its own buffer, and the source block register's gated groups are
spread, so two thirds of the 6,151 groups held one or two registers. The clock split now takes the
smallest buffer whose load limit covers the group (clkbuf_2 up to two registers, clkbuf_4 up to six,
clkbuf_8 up to twelve; flow/clock_split.tcl). A clkbuf_2 takes about a third of a clkbuf_8's area.
The clock-pin slew at tt of the trees built with it has not been measured.

With that change the tree stage was run again on f0, f1 and f3, and each tree database was globally
routed (trial session):

.. list-table::
   :header-rows: 1

   * - Tree on
     - Split buffers (clkbuf_2, _4, _8)
     - Setup after the tree (ns)
     - Hold buffers
     - Region of the source block register
     - Overflow after 5, 10 and 20 passes (and 30)
   * - f0
     - 3,999, 1,316, 836
     - -0.641 (TNS -119.6)
     - 1,202
     - 88 to 92%
     - 10,474 after 5, stopped
   * - f1
     - 4,422, 1,268, 609
     - -0.451 (TNS -77.3)
     - hold repair stopped at -0.392 ns on one scan input (RSZ-0064)
     - 66 to 69%
     - 5,063, 2,960, 2,708
   * - f3
     - 4,807, 1,548, 1,161
     - -0.396 (TNS -68.3)
     - 1,319, hold repaired to the flow's 80 ps
     - not measured
     - 2,425, 819, 698, and 208 after 30 passes (63.97% of the tracks, 20.19 m)

Without the routability mode the region of the source block register stays near half full, and the
tree stage's buffers fit there. The overflow that is left on f1 sits at the openings' corners, and
soft blockages over the half of each opening farthest from the band (f3) keep the cells nearer the
band, so that their nets no longer turn at the corners: f3 has the least wire and overflow of all
variants, both on the placement (398) and on its tree (208), and the best slack (-0.575 ns placed,
-0.396 ns after the tree). Blocking the whole of the openings (f4) packs the band instead and gives
more overflow. The floorplan and the flow now carry f3's settings.

.. image:: r27_f3_density.png
   :alt: f3 cell density after placement: even over the band, the deep halves of the openings free

.. image:: r27_f3_tree_congestion.png
   :alt: f3 global-routing overflow on the tree database after 30 passes: the opening's east wall and the level buffers at the east end

Of the 208 gcell-layers left on f3's tree, 97 lie over the level buffers LS0 and LS1 at the east end,
whose port 1 pins are on their outer long edge, flush with the core edge as the source buffers' were
before R26, and 71 lie in the band beside the opening's east wall. Moving the level buffers in from
the edge as the source buffers are (f5) did not lower the overflow of the placement (496 against
398), so it was not kept. With met1's adjustment at 0.35 in place of 0.40 the overflow of the
placement after 30 passes fell to 103 on f3 (62.11% of the tracks, 19.56 m) and 201 on f5, and that
of f5's tree database (191 hold buffers, -0.605 ns after the tree) to 138 at 62.77%, but not to none, and the detailed router then has one track a gcell less on met1 for its own use, so 0.40 stays
until a placement routes at it.

What is not done
----------------

Global routing is not yet free of overflow on any variant, so the RTL is not frozen and detailed
routing was not started. The tree's spread at ss (4.84 to 7.50 ns on f1's tree) is not balanced
yet. The clock-pin slew at tt of the trees with the sized split buffers and the placed timing of each
unit were not measured. The variants ran at six or seven threads side by side, so their run times are
not comparable.
