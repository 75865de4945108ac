R08: the clock tree step reworked
================================

R07's tree took the placed figure from -0.45 to -3.54 ns. Reading the paths showed three causes, none
of them in the logic:

- The core_clk port, driven by the SDC's buf_4, met the tree's root 1.5 mm away. That wire took
  1.49 ns with a 1.97 ns edge, and the first delay buffer then took 1.02 ns instead of about 0.33.
  Every register paid the 2.2 ns, and the reset port paid it twice over: its input delay counts from
  the mean clock arrival, its bound ignores latency, and the synchronizer sat 1.7 ns of buffered wire
  from its pin (-2.34 ns).
- Hold repair put in 5,610 buffers, nearly all on SCD pins. The chains, stitched by placement before
  the tree, crossed from one leaf buffer to another at almost every link, and the two ends of a link
  could be clocked up to a nanosecond apart at ff.
- Legalizing those buffers moved cells by up to 420.9 um and grew the wirelength by 7%. The worst
  path of R07 (the 16x16 left sum, -3.54 ns) was a 15 ns chain of NAND gates that had been 12.7 ns
  long at placement.

Changes
-------

All three are in the flow's tree hooks; the RTL is the same as R07's (commit 4ba6e25).

- flow/pre_cts.tcl moves each reset synchronizer and its test bypass next to the reset pin, drops
  the buffers in between, and gives the bypass output a chain of buf_8 cells to the reset tree.
- flow/post_cts.tcl puts a clkbuf_16 at each clock pin (flow/relay.tcl) and then reorders every scan
  chain along a walk down the clock tree (flow/scan_order.tcl), before the SDC is read again and
  timing is repaired. Each chain keeps its flops, its input and its last flop.
- CTS_ARGS loses ``-balance_levels``, which this OpenROAD ignores (``CTS-0132 -balance_levels is
  obsolete``). R06's comparison of a stock and a level-balanced tree therefore measured the two
  placements, not the flag.

Trial trees
-----------

The tree builder itself takes under a minute, so the relay and the leaf clusters were judged on the
R07 placement without repair (build/flow/r08/cts_try.tcl): the tree, the relay, the SDC read again, and
the clock arrival at the 30,898 core_clk registers at ss. The mean is what the port budgets count from;
the reset path's slack is its bound less that mean, the 6.667 ns input delay and its wire.

.. list-table::
   :header-rows: 1

   * - Tree
     - Relay buffers
     - Mean arrival ss (ns)
     - Earliest to latest (ns)
     - Leaf slew (ns)
     - Reset path slack (ns)
   * - stock clusters (20 within 50 um)
     - 5 (every 250 um)
     - 6.68
     - 5.70 to 8.15
     - not read
     - not read
   * - 40 within 100 um
     - 3 (400 um)
     - 6.13
     - 4.75 to 7.69
     - not read
     - not read
   * - 80 within 150 um
     - 6 (250 um)
     - 6.60
     - 5.63 to 8.10
     - 0.66
     - -0.318
   * - 80 within 150 um
     - 3 (400 um)
     - 5.95
     - 4.95 to 7.42
     - not read
     - +0.369
   * - 80 within 150 um
     - 2 (600 um)
     - 5.64
     - 4.63 to 7.11
     - 0.66
     - +0.693
   * - 80 within 150 um
     - 1 (at the pin)
     - 5.41
     - 4.40 to 6.87
     - 0.66
     - +0.932
   * - 120 within 200 um
     - 5 (250 um)
     - 6.62
     - 5.44 to 7.78
     - 0.73
     - -0.338

Each relay buffer past the first cost about 0.27 ns more than the wire it shortened, so the flow now
puts one clkbuf_16 at the pin and another only every 1,000 um. Leaf clusters of 80 halve the tree's
clock buffers (4,808 against 2,309 clkbuf cells in the design) for the same mean arrival.

Flow run
--------

The first flow run of these hooks (variant r08) used the stock clusters and a relay every 400 um.
Timing is at placement parasitics with propagated clocks, ss for setup and ff for hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07 after the tree
     - R08
   * - Hold endpoints before repair
     - 6,088
     - 1,389
   * - Hold buffers
     - 5,610
     - 858
   * - Largest legalization move; wirelength
     - 420.9 um; +7%
     - 81.6 um; +1%
   * - core_clk WNS (ns)
     - -3.540
     - -0.527
   * - core_clk TNS (ns)
     - -105.1
     - -58.4
   * - Failing endpoints
     - 282
     - 311
   * - Reset port path (ns)
     - -2.338
     - -0.258
   * - Hold WNS at ff (ns)
     - -0.005
     - -0.025 (one endpoint)
   * - core_clk insertion at ss (ns)
     - 5.67 to 8.17
     - 5.21 to 7.71
   * - core_clk insertion at ff (ns)
     - 2.20 to 3.18
     - 2.10 to 3.08
   * - Source port registers at ss (ns)
     - 7.07 to 7.25
     - 6.63 to 6.81

The scan reorder moved 29,790 links and removed 427 placement buffers that had served the old ones.
The worst paths are now the placed design's own (-0.49 to -0.53 ns in recon8x8, dc_xform, the 8x8
reference setup and enc_seq's predictor select), each launched by a register clocked 7.5 to 8.0 ns late
at ss. The clock gates' enables still open the repair at -4.38 ns, because a gate is clocked about 4 ns
before the registers that drive its enable; repair brought them within the figure above.

Global routing probe
--------------------

To learn whether this placement can be routed at all, global routing ran on R07's tree database in a
session of its own (build/flow/r08/grt_probe.tcl, four threads, met1 to met5, the layer adjustments of
flow/global_route.tcl at the time: 0.6, 0.45, 0.2, 0.15 and 0.15). Pin access took 27 minutes. The
router then went through three rounds of 30 extra iterations and most of a fourth in 62 minutes without
removing the overflow, and was stopped; the router writes its congestion report only at the end, so there is no map
of where the overflow sat. The derated capacity it started from:

::

    Layer     Direction    Resources     Derated      Reduction (%)
    met1       Horizontal    1331268        468709          64.79%
    met2       Vertical      1366137        728674          46.66%
    met3       Horizontal     964769        756972          21.54%
    met4       Vertical       677768        510772          24.64%
    met5       Horizontal     178324        100103          43.86%

The adjustments now leave met1 0.45, met2 0.35 and the upper layers 0.1, as a flat block with six
SRAMs on this kit was seen to need. The next run judges that.
