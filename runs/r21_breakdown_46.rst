R21: where the tracks go at the 46% outline
===========================================

R10 showed that the frozen netlist does not route on the 46% outline, and the flow moved to 25%
(R13). Before the RTL is revised we want to know which units and which kinds of nets take the tracks
there. R21 places the frozen netlist (RTL 4ba6e25, the release build's synthesis, 337,711 cells) on
the 46% outline with the current placement flow, routes it globally with R13h's settings and lets
the router finish with its congestion, so that its usage and overflow can be broken down by unit and
by net class. The RTL has changed since (R22), so these figures describe the first pass's netlist.
Everything ran in build variant b46 at eight threads, the breakdown and the pictures at one.

Placement
---------

The release build's synthesis results and their stage digest were copied into the variant, and the
digest matched the current synthesis inputs, so the flow did not synthesize again. The whole place
stage then ran, with timing-driven global placement, resizing, detailed placement and repair::

    make place FLOW_VARIANT=b46 FLOW_UTILIZATION=0.46 PLACE_DENSITY=0.50 FLOW_CORES=8

We used a placement density of 0.50 because the placer counts 47.7% of the free core as cells when
it starts, so 0.50 is the lowest round target above that. It leaves the placer no spare area to pack
the cells into, and the density picture shows them spread over the whole free core, channels
included. flow/config.mk has since taken the same value as its default (d10e5c1). The placer raised
the target itself on its way: to 0.555 after its first timing-driven repair and up to 0.92 through
routability inflation, until it gave up and went back to its least congested iteration::

    outline: die 3292.68 x 2352.80 um (1.399:1), core 3282.56 x 2341.92 um, cells 2657092 um2, free core 5780367 um2, utilization 46.0%
    [INFO GPL-0019] Utilization:                    47.724 %
    [INFO GPL-0023] Placement target density:       0.5000
    [INFO GPL-0047] Routability iteration weighted routing congestion: 1.4557
    [INFO GPL-0053] Target density 1.0408 exceeds the maximum allowed 0.9900.
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

The outline is R10's. The floorplan check passes at the 46% target without the waiver that the 25%
flow prints.

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
   * - Die / core (um)
     - 3,292.68 x 2,352.80 / 3,282.56 x 2,341.92
   * - Cells placed (taps aside)
     - 385,825
   * - Cell area placed (um2)
     - 2,746,879 (47.5% of the free core)
   * - Placement density given / placer's final target
     - 0.50 / 0.895
   * - Placer's final weighted congestion
     - 1.456 (R10: 1.48)
   * - core_clk WNS placed, ideal clocks (ns, estimate)
     - -0.518
   * - TNS placed (ns, estimate)
     - -79.25
   * - Hold WNS at ff placed (ns)
     - +0.166
   * - Place stage (8 threads)
     - 3,029 s: 3_1 136, 3_2 4, 3_3 1,007, 3_4 132, 3_5 1,750

The timing figures rest on the SRAM's typical-only view and are estimates.

.. image:: r21_density.png
   :alt: R21 cell density after placement: cells over the whole free core, densest in a band west of the centre and in the north-east

Global routing
--------------

The routing session (build/b46/global_route_b46.tcl, through the flow's run target) reads the placed
database and its SDC, sources the platform's router set-up and then the committed
flow/global_route.tcl, which removes buffers without loads (none here) and sets R13h's layer
adjustments (met1 0.40, met2 0.30, met3 0, met4 and met5 0.05) and clock nets on met1 to met5. It
then runs pin access and the flow's router arguments with congestion allowed::

    global_route -congestion_report_file congestion_b46.rpt -congestion_iterations 30 \
        -congestion_report_iter_step 5 -verbose -allow_congestion

No clock tree was built. The clocks reach their registers through the placement's location buffers
(flow/prebuffer.tcl, a clkbuf_4 for up to 24 loads and clkbuf_8 above), and the router took those
1,502 nets as clock nets (GRT-0019). With clock nets on met1 to met5 they are routed like any signal
net. We kept them in, so that the demand covers every net, but a built tree has far more buffers and
wire (R18: 6,961 clock buffers and 3,731 inverters), so the clock class here is a lower bound. Pin
access took 11 minutes and the router 65, 77 minutes for the session::

    met1            970939        833850           85.88%             4 /  1 / 8985
    met2           1118832        961339           85.92%             1 /  6 / 8962
    met3           1197619        924403           77.19%             5 /  1 / 7907
    met4            720084        434454           60.33%             1 /  4 / 2965
    met5            124233         71523           57.57%             2 /  1 / 1510
    Total          4131707       3225569           78.07%            13 / 13 / 30329
    [INFO GRT-0018] Total wirelength: 30368100 um
    [INFO GRT-0014] Routed nets: 386247
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The intermediate reports after every five extra passes list 24,717, 20,168, 20,041, 19,480, 24,179
and 23,214 of overflow. They are cut off at 10,000 gcells a direction, but they show no steady fall,
so more passes would not clear it.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (46%, quick session of R09)
     - R19 (25%, flow, after the tree)
     - R21 (46%, R13h settings, no tree)
   * - Track capacity after adjustments
     - 3,799,333
     - 7,682,672
     - 4,131,707
   * - Demand
     - not recorded
     - 3,473,625
     - 3,225,569
   * - Usage
     - 80.4%
     - 45.21%
     - 78.07%
   * - met1 / met2 / met3 usage
     - 92.7 / 83.2 / 83.6%
     - 65.2 / 51.5 / 40.8%
     - 85.9 / 85.9 / 77.2%
   * - Overflow (gcell-layers)
     - 152,761
     - 0
     - 30,329
   * - Wirelength (m)
     - 28.0
     - 30.58
     - 30.37

R10's quick session had other adjustments and no pin access, so only its trend compares. With R13h's
settings the overflow at 46% is a fifth of R10's, but the demand is still 78% of the tracks.

How the breakdown counts
------------------------

scripts/route_breakdown.py reads the routed database, the guides that the session wrote and the
congestion report, and writes the tables below, one row a net and the overflow of each gcell-layer::

    openroad -python -no_init -threads 1 scripts/route_breakdown.py \
        build/flow/results/sky130hd/venc/b46/5_1_grt_b46.odb build/b46/route_b46.guide \
        build/b46/congestion_b46.rpt build/b46/breakdown

Wire is counted from the guides in gcell steps of 6.9 um. Per layer it matches the router's demand
column to 0.02% (met1 5.753 m, that is 833,771 steps, against 833,850), so the shares below are
shares of the router's usage. The guides hold 22.25 m in all. GRT-0018's 30.37 m counts in some
other way, which we did not chase. The router's congestion report is two-dimensional and stops at
10,000 gcells in each direction (20,000 entries with 22,933 of overflow), so the overflow comes from
the database's gcell grid instead, which holds usage and capacity for each gcell and layer: 27,816
gcell-layers over, with 30,285 of overflow against the router's 30,329. Each gcell-layer's overflow
is shared out over the nets that have wire in it, by their steps there.

Each net belongs to a unit. A net with a hierarchical name takes its unit from that name, and any
other net takes the unit of the nearest named register, SRAM or net, breadth-first through the cells
in both directions, a named driver before the loads. A buffer tree counts as one logical net with
the unit and class of its root. The classes are taken in this order: clock (from the clock ports
through buffers, inverters and clock gates), SRAM pins, scan links and scan enable (90% of the leaf
loads on SCD or SCE pins), datapath (the nearest named source in the fan-in is a bus of 8 bits or
more), high-fanout controls (over 32 leaf loads), selects (a mux select or clock-gate enable among
the loads, or 8 to 32 loads) and other.

Where the overflow lies
-----------------------

.. image:: r21_congestion.png
   :alt: R21 global-routing overflow from the gcell grid: over the source buffers and the row banks 0 to 4, and in the band west of the centre

The map is scripts/congestion_map.py on the breakdown's gcell_overflow.rpt (the gcell grid in the
report's form), since the router's own report is cut off. Nearly half of the overflow (46%) lies
over the SRAMs, mostly on met1 and met2, where the macro's obstructions (met1 to met4) leave no
track at all. These are routes between cells on either side of a macro, which the two-dimensional
router laid across it and the layer assignment could only put on blocked layers. Over the cells,
met3 carries the most.


By unit
-------

"Of it over SRAMs" is the part of each share that lies over a macro. Wire and shares are the guide
wire of R21.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logical nets
     - Wire (m)
     - Share of wire
     - Wire in overflowing gcells (m)
     - Share of overflow
     - Of it over SRAMs
   * - u_enc_seq.u_pred
     - 29,742
     - 3.08
     - 13.9%
     - 0.185
     - 25.3%
     - 15.0%
   * - u_enc_seq
     - 24,978
     - 4.09
     - 18.4%
     - 0.256
     - 21.3%
     - 5.8%
   * - u_enc_seq.u_r8
     - 134,506
     - 5.94
     - 26.7%
     - 0.104
     - 11.2%
     - 5.6%
   * - u_enc_seq.u_src
     - 12,110
     - 0.90
     - 4.1%
     - 0.095
     - 7.7%
     - 2.1%
   * - u_nbr_store
     - 7,535
     - 0.99
     - 4.4%
     - 0.061
     - 6.7%
     - 3.2%
   * - u_enc_seq.u_refs
     - 8,749
     - 0.69
     - 3.1%
     - 0.063
     - 4.5%
     - 0.8%
   * - u_enc_seq.u_r4
     - 46,230
     - 1.99
     - 8.9%
     - 0.048
     - 4.5%
     - 1.9%
   * - u_mb_ctrl
     - 1,298
     - 0.25
     - 1.1%
     - 0.011
     - 3.2%
     - 2.9%
   * - u_enc_seq.u_dcx
     - 24,092
     - 1.50
     - 6.7%
     - 0.034
     - 3.0%
     - 1.2%
   * - u_src_in
     - 2,185
     - 0.48
     - 2.2%
     - 0.017
     - 3.0%
     - 2.1%
   * - u_cavlc
     - 11,928
     - 0.62
     - 2.8%
     - 0.011
     - 2.2%
     - 1.7%
   * - u_enc_seq.u_lvl
     - 10,597
     - 0.62
     - 2.8%
     - 0.022
     - 1.9%
     - 0.7%
   * - u_level_buf
     - 452
     - 0.12
     - 0.5%
     - 0.005
     - 1.9%
     - 1.7%
   * - u_src_buf
     - 740
     - 0.39
     - 1.8%
     - 0.023
     - 1.8%
     - 0.3%
   * - u_enc_seq.u_md
     - 6,259
     - 0.28
     - 1.3%
     - 0.013
     - 1.7%
     - 1.1%
   * - u_core_reset_sync
     - 6
     - 0.10
     - 0.5%
     - 0.002
     - 0.1%
     - 0.0%
   * - u_enc_seq.u_cost
     - 3,392
     - 0.13
     - 0.6%
     - 0.000
     - 0.0%
     - 0.0%
   * - u_bs_out
     - 950
     - 0.05
     - 0.2%
     - 0.000
     - 0.0%
     - 0.0%
   * - u_transport_reset_sync
     - 4
     - 0.00
     - 0.0%
     - 0.000
     - 0.0%
     - 0.0%

The predictor carries a quarter of the overflow on a seventh of the wire, and most of that over the
SRAMs. Its registers lie mostly in the south channels (y 44 to 590 um for 80% of them), and the nets
of its 8x8 reference line (line8) and its 16x16 left column cross row banks 2 and 4 and source
buffer 0. enc_seq's own registers come second. These are the buses that carry a block of samples
between the units: the request register req_q, the prediction register pred, blk_data, setup_top and
setup_left, block_top and block_left and the level staging r8_levels. recon8x8 carries the most
wire, but its wire is local, and its share of the overflow is less than half its share of the wire.
The source block register (u_src) overflows at twice its share of the wire.

By class
--------

.. list-table::
   :header-rows: 1

   * - Class
     - Logical nets
     - Wire (m)
     - Share of wire
     - Wire in overflowing gcells (m)
     - Share of overflow
     - Of it over SRAMs
   * - datapath
     - 298,540
     - 16.12
     - 72.4%
     - 0.674
     - 71.7%
     - 33.5%
   * - SRAM pins
     - 1,081
     - 0.97
     - 4.4%
     - 0.046
     - 8.6%
     - 6.1%
   * - high fanout
     - 342
     - 1.61
     - 7.2%
     - 0.082
     - 6.1%
     - 1.4%
   * - other
     - 24,709
     - 1.35
     - 6.1%
     - 0.055
     - 6.0%
     - 2.9%
   * - clock
     - 202
     - 0.99
     - 4.5%
     - 0.056
     - 4.7%
     - 1.5%
   * - select
     - 870
     - 0.49
     - 2.2%
     - 0.016
     - 1.4%
     - 0.5%
   * - scan enable
     - 1
     - 0.69
     - 3.1%
     - 0.019
     - 1.3%
     - 0.2%
   * - scan link
     - 8
     - 0.02
     - 0.1%
     - 0.001
     - 0.1%
     - 0.0%

Datapath nets take the overflow in proportion to their wire. SRAM pin nets take twice their share
(8.6% on 4.4% of the wire), at the macro edges. The high-fanout controls are led by the source-block
select (blk_sel, the five bits of req_q.src_sel): the bits themselves have 5,003 loads, and the 216
logical nets decoded from them 10,057, in enc_seq and u_src. Next come the column store's write data
into u_refs and the row banks' read and queue controls. Only 8 scan links have a net of their own.
Of the 30,911 links, 30,368 share the flop's output net with functional loads and count in that
net's class. Their driver-to-pin distance is 2.45 m in all, median 34.5 um and at most 1,346 um,
since the chains are stitched by placement at this stage. The clock class has no tree yet.

The largest combinations of unit and class:

.. list-table::
   :header-rows: 1

   * - Unit, class
     - Wire (m)
     - Share of wire
     - Share of overflow
     - Of it over SRAMs
   * - u_enc_seq.u_pred, datapath
     - 2.25
     - 10.1%
     - 20.6%
     - 12.2%
   * - u_enc_seq, datapath
     - 3.08
     - 13.8%
     - 16.9%
     - 5.3%
   * - u_enc_seq.u_r8, datapath
     - 4.72
     - 21.2%
     - 9.2%
     - 5.1%
   * - u_enc_seq.u_src, datapath
     - 0.52
     - 2.3%
     - 4.1%
     - 1.2%
   * - u_nbr_store, SRAM pins
     - 0.41
     - 1.8%
     - 3.2%
     - 1.7%
   * - u_enc_seq.u_r4, datapath
     - 1.56
     - 7.0%
     - 3.0%
     - 0.6%
   * - u_enc_seq.u_refs, datapath
     - 0.45
     - 2.0%
     - 2.9%
     - 0.5%
   * - u_enc_seq.u_dcx, datapath
     - 1.30
     - 5.8%
     - 2.8%
     - 1.2%
   * - u_mb_ctrl, datapath
     - 0.16
     - 0.7%
     - 2.7%
     - 2.4%
   * - u_nbr_store, datapath
     - 0.39
     - 1.8%
     - 2.6%
     - 1.2%
   * - u_enc_seq, high fanout
     - 0.51
     - 2.3%
     - 2.2%
     - 0.0%
   * - u_enc_seq.u_pred, other
     - 0.16
     - 0.7%
     - 2.1%
     - 1.3%

Overflow by place
-----------------

The overflow of each gcell-layer counted where it lies, with the three units that take most of it
there:

.. list-table::
   :header-rows: 1

   * - Place
     - met1
     - met2
     - met3
     - met4
     - met5
     - Total
     - Largest units there
   * - standard cells
     - 3,026
     - 3,379
     - 6,611
     - 2,534
     - 749
     - 16,299
     - u_enc_seq 28.7%, u_enc_seq.u_pred 19.1%, u_enc_seq.u_r8 10.5%
   * - u_src_buf.u_sb0.u_ram
     - 944
     - 1,752
     - 167
     - 129
     - 130
     - 3,122
     - u_enc_seq.u_pred 23.9%, u_nbr_store 20.3%, u_enc_seq.u_src 18.1%
   * - u_nbr_store.u_rb2.u_ram
     - 1,104
     - 653
     - 275
     - 34
     - 231
     - 2,297
     - u_enc_seq.u_pred 82.1%, u_enc_seq 13.0%, u_enc_seq.u_r4 3.6%
   * - u_src_buf.u_sb1.u_ram
     - 442
     - 1,157
     - 139
     - 151
     - 30
     - 1,919
     - u_enc_seq.u_r8 34.2%, u_level_buf 24.2%, u_enc_seq.u_r4 15.7%
   * - u_nbr_store.u_rb3.u_ram
     - 1,279
     - 410
     - 39
     - 3
     - 0
     - 1,731
     - u_enc_seq.u_r8 54.7%, u_enc_seq.u_pred 41.7%, u_enc_seq 3.6%
   * - u_nbr_store.u_rb0.u_ram
     - 689
     - 220
     - 399
     - 47
     - 369
     - 1,724
     - u_mb_ctrl 39.8%, u_enc_seq 25.2%, u_cavlc 13.0%
   * - u_nbr_store.u_rb4.u_ram
     - 436
     - 1,027
     - 20
     - 31
     - 0
     - 1,514
     - u_enc_seq.u_pred 59.5%, u_enc_seq.u_refs 15.8%, u_enc_seq 13.2%
   * - u_nbr_store.u_rb1.u_ram
     - 817
     - 218
     - 250
     - 10
     - 0
     - 1,295
     - u_enc_seq.u_dcx 28.8%, u_enc_seq 27.7%, u_mb_ctrl 14.5%
   * - u_level_buf.u_ls0.u_ram
     - 173
     - 96
     - 0
     - 0
     - 0
     - 269
     - u_cavlc 76.6%, u_level_buf 21.6%, u_enc_seq.u_pred 1.9%
   * - u_nbr_store.u_cs.u_ram
     - 70
     - 40
     - 3
     - 2
     - 0
     - 115
     - u_nbr_store 75.7%, u_enc_seq.u_pred 24.3%

Row bank 2 is almost all the predictor's, and row bank 3 the predictor's and recon8x8's. Row banks 0
and 1 in the north row carry enc_seq's own buses, mb_ctrl, cavlc and the DC transform. Source buffer
0 at the west edge carries the predictor, the neighbor store and the source block, and source buffer
1 at the east edge recon8x8, the level buffer and recon4x4.

Top nets and buses
------------------

The logical nets with the most wire in overflowing gcells, first 12:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Unit
     - Class
     - Nearest named source
     - Leaf loads
     - Wire (um)
     - In overflowing gcells (um)
   * - scan_en
     - u_enc_seq.u_r8
     - scan enable
     - scan_en
     - 31,111
     - 687,626
     - 19,196
   * - core_clk
     - u_enc_seq.u_pred
     - clock
     - core_clk
     - 20,943
     - 541,057
     - 13,955
   * - u_enc_seq.blk_sel[2]
     - u_enc_seq
     - high fanout
     - u_enc_seq.blk_sel
     - 2,353
     - 32,858
     - 3,005
   * - _096312_ (_435144_/Y)
     - u_enc_seq.u_src
     - high fanout
     - u_enc_seq.blk_sel
     - 2,417
     - 33,782
     - 2,988
   * - _267095_ (_313362_/Y)
     - u_enc_seq
     - datapath
     - u_enc_seq.req_q
     - 555
     - 34,038
     - 2,829
   * - _096423_ (_435255_/Y)
     - u_enc_seq.u_src
     - high fanout
     - u_enc_seq.blk_sel
     - 807
     - 20,741
     - 2,418
   * - _096322_ (_435154_/Y)
     - u_enc_seq.u_src
     - high fanout
     - u_enc_seq.blk_sel
     - 1,075
     - 23,225
     - 2,215
   * - u_enc_seq.blk_sel[0]
     - u_enc_seq
     - high fanout
     - u_enc_seq.blk_sel
     - 1,270
     - 23,301
     - 2,156
   * - u_enc_seq.blk_sel[1]
     - u_enc_seq
     - high fanout
     - u_enc_seq.blk_sel
     - 816
     - 20,755
     - 1,984
   * - _071279_ (_406553_/Y)
     - u_enc_seq.u_refs
     - high fanout
     - cs_wr_data
     - 743
     - 20,320
     - 1,963
   * - _071272_ (_406546_/Y)
     - u_enc_seq
     - high fanout
     - cs_wr_data
     - 328
     - 24,757
     - 1,739
   * - u_nbr_store.u_rb0.p0_read_pending
     - u_nbr_store
     - high fanout
     - u_nbr_store.u_rb0.p0_read_pending
     - 321
     - 24,833
     - 1,494

The logical nets grouped by the nearest named source in their fan-in, first 12:

.. list-table::
   :header-rows: 1

   * - Source (bus)
     - Logical nets
     - Main class
     - Wire (m)
     - In overflowing gcells (m)
     - Share of overflow
   * - u_enc_seq.u_pred.line8
     - 5,555
     - datapath
     - 0.482
     - 0.047
     - 3.3%
   * - u_enc_seq.req_q
     - 2,312
     - datapath
     - 0.628
     - 0.045
     - 4.9%
   * - u_enc_seq.pred
     - 900
     - datapath
     - 0.435
     - 0.039
     - 2.6%
   * - u_enc_seq.blk_data
     - 3,366
     - datapath
     - 0.331
     - 0.026
     - 1.7%
   * - u_enc_seq.u_src.block
     - 10,695
     - datapath
     - 0.229
     - 0.023
     - 1.4%
   * - u_enc_seq.setup_top
     - 2,974
     - datapath
     - 0.297
     - 0.022
     - 1.8%
   * - u_enc_seq.blk_sel
     - 216
     - high fanout
     - 0.219
     - 0.022
     - 1.3%
   * - u_enc_seq.block_top
     - 1,395
     - datapath
     - 0.191
     - 0.021
     - 1.5%
   * - u_enc_seq.setup_left
     - 2,224
     - datapath
     - 0.299
     - 0.020
     - 3.0%
   * - u_enc_seq.r8_levels
     - 8,780
     - datapath
     - 0.668
     - 0.019
     - 2.3%
   * - scan_en
     - 1
     - scan enable
     - 0.688
     - 0.019
     - 1.3%
   * - u_enc_seq.best4_mode
     - 886
     - high fanout
     - 0.208
     - 0.018
     - 1.1%

What the RTL would need to change
---------------------------------

The overflow does not come from one bad net. It follows the datapath wire of two places: the
predictor (25.3% of the overflow) and the block buses that enc_seq passes between its units (21.3%),
with the source block (7.7%) and the neighbor store (6.7%) next. recon8x8 is the largest unit by
wire (26.7%) but carries only 11.2% of the overflow, so R22's smaller recon8x8 should shorten the
wire more than it relieves the overflow. An RTL change pays most where it narrows what crosses
between units each cycle: the predictor's reference line, enc_seq's prediction register pred, req_q
and the setup and block edge registers that fan out to the lanes, and the source block read, whose
five select bits and their decodes reach 10,057 loads. Nearly half of the overflow lies over the
macros, so where the predictor and enc_seq's buses sit relative to the row banks matters as much as
their width. That part is for the floorplan (which channel each unit uses) as much as for the RTL.

At 78.1% of the tracks, the demand must fall to about 64% of this netlist's (2.07 million of 3.23
million gcell steps) for the same outline to route at half of its tracks. The revised netlist is to
be judged by the same trial at this outline (review row R35).

Not run
-------

No clock tree, no timing at global-routing parasitics, no repair in the routing session, no antenna
check and no detailed routing. The figures of the clock class rest on the placement's location
buffers. The class rules take a bus's width from the named bits left in the flat netlist, so a bus of
which synthesis kept few names (cs_wr_data keeps two) counts as a control. 107 of the overflow lies
in gcell-layers that no guide crosses and is not shared out. The register spread by unit was read
from the placed database in a session of our own, not by the committed script. How GRT-0018 arrives
at 30.37 m was not checked.
