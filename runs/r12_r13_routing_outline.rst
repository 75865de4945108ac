R12 and R13: outlines sized for routing, and the scan links after the tree
==========================================================================

R10 showed that the 46% outline does not route (152,761 gcell-layers of overflow at 80% of the tracks).
R12 and R13 size the outline for routing instead, from the frozen design's placed area (2,657,092
um2, RTL 4ba6e25) with the flow's placement density lowered so that the cells spread over the larger
core rather than staying packed at 0.60:

- R12: 30% of the free core, PLACE_DENSITY 0.40, die 3,894.82 x 2,782.56 um. This is the sign-off
  build (`make signoff FLOW_CORES=7` in a clean clone of commit 00d9f50), stopped by the flow at
  global routing.
- R13: 25% of the free core, PLACE_DENSITY 0.34, die 4,202.10 x 3,002.88 um, as a flow variant of the
  same commit with the outline and density given on make's command line. R13b takes R13's placement
  through the tree step again with the scan-link buffers of commit eecaa83.

Both runs used seven threads. Timing is at placement parasitics, ss 1.60 V 100 C for setup and ff
for hold; the tree figures come from build/flow/r08/r09_cts_timing.tcl pointed at each database, and
the clock figures of R13b from make clock-report on its tree database.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (46%, density 0.60)
     - R12 (30%, 0.40)
     - R13 (25%, 0.34)
   * - Cells placed (taps, fill excluded)
     - 
     - 403,266
     - 400,905
   * - Cell area (um2)
     - 
     - 2,895,962
     - 2,859,131
   * - core_clk WNS, ideal clocks (ns)
     - -1.077
     - -1.259
     - -0.588
   * - core_clk TNS (ns)
     - 
     - -683.1
     - -201.8
   * - Hold WNS at ff (ns)
     - 0.166
     - 0.166
     - 0.146
   * - Placement step (7 threads)
     - 
     - 
     - 68 minutes (3_1 to 3_5)

At 150 um squares the cells of R13 sit at densities of 0.20 to 0.39 over the whole free core,
channels between the SRAMs included (build/flow/s3/bins.tcl). Placed timing does not follow the
outline: R12 came out 0.67 ns worse than R13 (worst endpoint the predictor's output register, against
the level buffer's bit bound in R13), so the spread between placements is as large as the effect of
the outline.

The tree, and the scan links
----------------------------

R12's tree step repaired nothing: the timing repair after the tree spent 1,000 passes on one endpoint
of the predictor without gain and stopped (RSZ-0062), and R13's stopped the same way on the enable of
a source-record clock gate. The worst path of R12 after the tree::

    u_enc_seq.u_r8.scale_shift[0]$_DFFE_PP_/CLK     7.285 (clock arrival)
    u_enc_seq.u_r8.scale_shift[0]$_DFFE_PP_/Q       0.384 pF  slew 1.680  delay 1.990
    ...
    u_enc_seq.u_r8.g_inv_row[1].u_row.e_q[0][79]/D  arrival 21.660, required 19.547, slack -2.113

The 0.384 pF on that flop's output is its scan link. The chains are ordered along the clock tree
after it is built, and where the order steps from one branch to the next the link can cross the die:
602 of R12's 30,949 links were over 500 um and the longest 3.85 mm (build/flow/s3/scanlinks.tcl;
median 25 um, 90th percentile 155 um). Nothing repaired those nets, because the tree step ran only
repair_timing. Commit eecaa83 buffers each link over 150 um that shares its net with functional
loads at its driver (3,394 links in R13b), and runs repair_design before repair_timing (169 buffers,
133 cells resized).

.. list-table::
   :header-rows: 1

   * - Figure
     - R12 tree
     - R13 tree
     - R13b tree (link buffers)
   * - core_clk WNS (ns)
     - -2.113
     - -2.671 (repair log)
     - -0.715
   * - core_clk TNS (ns)
     - -1,617.3
     - 
     - -154.7
   * - Failing endpoints
     - 2,169
     - 
     - 705
   * - Hold WNS at ff (ns)
     - +0.080
     - 
     - +0.080
   * - Hold buffers
     - 662
     - 603
     - 564
   * - transport_clk WNS (ns)
     - +3.700
     - 
     - +5.764
   * - core_clk insertion at ss / ff (ns)
     - 
     - 
     - 6.18 to 8.30 / 2.50 to 3.32
   * - Worst clock-pin slew at ss (ns)
     - 
     - 
     - 1.071 (SDC limit 1.5)

R13b's worst paths are recon8x8 row sums (-0.715 ns), the chroma predictor's sums from the
reference register (-0.653) and the inverse 8x8 columns (-0.622), with the registers clocked 6.4 to
7.3 ns after the clock pin. The flow's own repair reported the reset port path (core_rst_n to its
test bypass mux) as the worst endpoint at -0.742 ns; the report of the database in a fresh session,
with the SDC's derates, gives that path +0.186 ns.

Global routing
--------------

R12 went through the flow's global routing (pin access, 30 extra passes, then stopped with GRT-0116
after 74 minutes). R13 was measured with the quick session of R09 (no pin access, ten extra passes,
congestion allowed), which reads lower than the flow's router.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (46%, quick)
     - R12 (30%, flow)
     - R13 (25%, quick)
   * - Usage
     - 80.4%
     - 66.4%
     - 47.4%
   * - met1 / met2 / met3 usage
     - 92.7 / 83.2 / 83.6%
     - 79.3 / 73.8 / 66.1%
     - 61.5 / 54.7 / 44.9%
   * - Overflow (gcell-layers)
     - 152,761
     - 47,414
     - 6,319
   * - Wirelength (m)
     - 28.0
     - 35.0
     - 29.8

R12's router lines::

    met1            1367251       1084186           79.30%             8 /  1 / 12888
    met2            1577467       1163430           73.75%             2 /  9 / 13874
    met3            1623300       1072874           66.09%            11 /  1 / 13167
    met4            1105234        484661           43.85%             2 /  6 / 5832
    met5             190121         85222           44.83%             2 /  1 / 1653
    Total           5863373       3890373           66.35%            25 / 18 / 47414
    [ERROR GRT-0116] Global routing finished with congestion.

.. image:: r12_congestion.png
   :alt: R12 global-routing overflow: the west third of the core, over and between the SRAMs at the west edge

.. image:: r12_density.png
   :alt: R12 cell density after the tree

R12's overflow lies in the west third of the core (x 0 to 1,500 um, y 0 to 1,500 um), half of it
horizontal and half vertical, and reaches over the two SRAMs at the west edge (row bank 4 and source
buffer 0), where only met4 and met5 are free. The densest cells of the layout lie in the same place,
in a band below source buffer 0 (0.4 to 0.5 in 150 um squares, red in the density picture). R13's
overflow, in the quick measurement, lies around row bank 2 and above it (x 1,200 to 1,800 um, y 0
to 900 um), 88% of it horizontal.

.. image:: r13_congestion.png
   :alt: R13 quick global-routing overflow, around row bank 2 at the south edge

R13b through the flow's router
------------------------------

R13b's tree database then went through the flow's global routing (59 minutes at seven threads, with
the sign-off build's placement running beside it). It stopped with GRT-0116::

    met1           1660177       1057771           63.71%             2 /  1 / 1401
    met2           1895186       1111741           58.66%             1 /  2 / 1161
    met3           1950231        924068           47.38%             4 /  1 / 1569
    met4           1327932        404147           30.43%             2 /  3 / 996
    met5            228795         60980           26.65%             2 /  1 / 248
    Total          7062321       3558707           50.39%            11 /  8 / 5375
    [INFO GRT-0018] Total wirelength: 31916619 um

The overflow fell from 13,616 after five extra passes to 5,226 after fifteen, and stayed near 5,000
to the thirtieth, so more passes would not clear it. It lies in the west half of the core, no more
than 11 over in any gcell. Counting the nets that the report names in its overflowing gcells, the
scan-link nets of the tree step come first (7,552 mentions), then the placement buffers' nets
(4,951), the source block register of enc_seq (2,753) and its gated clock nets (about 6,000 over
three levels).

.. image:: r13b_congestion.png
   :alt: R13b global-routing overflow, spread over the west half of the core

The scan links were the one cause that the flow itself made. Ordering each chain by leaf clock net
and distance (commit 4dbd181) measured on R13b's tree database: 49 links over 500 um against 608,
a 99th percentile of 226 um against 716 um, and 1.09 m of scan wire against 2.16 m
(build/flow/s3/scan_order_try.tcl).

R13d: that order in the tree step
---------------------------------

With the distance order, the tree step stopped in its repair_design, in the sign-off build and
again in R13d on R13's placement, each time after the chains and the link buffers were done::

    [INFO FLW-0961] 29475 scan links moved, 1025 scan buffers removed
    [INFO FLW-0963] 859 scan links over 150 um buffered at their driver
    ...
    Signal 11 received
     4# rsz::RepairDesign::repairDriver(...)

The same database, written just before repair_design and read into a fresh session, repaired
without fault (125 slew and 46 load violations, 143 buffers), and the database check found every
port on a net and no net with two drivers or loads without a driver. With sta::network_changed
before the SDC the step stopped instead with ORD-2018 (a pin that is neither an instance pin nor a
port); deleting the unloaded scan buffers through the timer's delete_instance and delete_net
crashed as before. With the distance order and the unloaded scan buffers left in place (a trial
copy of the script), R13d went through the whole tree step: repair_design added 139 buffers, and the
timing repair ended at the same worst endpoint as R13b's (the reset port path, -0.742 ns in the
flow's session), with a TNS of -97.9 ns on 754 endpoints against -115.4 ns on 797, but 922 hold
buffers against 564. The removal of the unloaded buffers is therefore what stops the step. The
tree-walk order came back in commit 99da94d, and the distance order is open.

The sign-off build's tree step at 99da94d repeated R13b's figures to the last digit (-115.4 ns TNS,
797 endpoints, 564 hold buffers), as runs at a fixed thread count do.

R13c: the router's layer adjustments
------------------------------------

R13c routes R13b's tree database again with the layer adjustments lowered from 0.45, 0.35 and 0.1 to
0.40, 0.30 and 0.05 (met1, met2, met3 to met5), a trial copy of flow/global_route.tcl given on make's
command line::

    met1           1861949       1124117           60.37%             2 /  1 / 108
    met2           2063840       1117666           54.15%             1 /  1 / 136
    met3           1975011        834051           42.23%             4 /  1 / 616
    met4           1327932        341390           25.71%             1 /  2 / 237
    met5            228795         54793           23.95%             1 /  0 / 65
    Total          7457527       3472017           46.56%             9 /  5 / 1162
    [INFO GRT-0018] Total wirelength: 30963667 um

The overflow after 5, 10, 15, 20, 25 and 30 extra passes was 6,657, 3,300, 2,307, 1,291, 2,607 and
870 in the reports (1,162 in the final count). flow/global_route.tcl now uses these adjustments.

.. image:: r13c_congestion.png
   :alt: R13c global-routing overflow, a few scattered gcells in the west half

Decision
--------

The flow moves to the 25% outline (commit 31cc898), with the floorplan check printing the miss of
the 46% target as waived with its reason, to the tree step of eecaa83, and to the layer adjustments
of R13c (commit 99da94d). The sign-off build was restarted at 31cc898 and, after its placement, went
on from the tree step at 4dbd181 (stopped as above) and then at 99da94d; the stage digests of
synthesis, floorplan and placement were unchanged each time. Detailed routing starts only once global
routing leaves no overflow.

Not run
-------

No detailed routing: neither outline has reached global routing without overflow. No congestion fix
beyond the chain order (soft blockages over the channels, padding in the source block register) has
been tried.
