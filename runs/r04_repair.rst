R04: repair_design on the flat placement
========================================

This run takes the R03 netlist and placement (303,204 cells) through
repair_design and reads its first placed timing. Before it, repair_design had never finished on this
design, with or without the largest nets held aside.

Cause
-----

On the legal placement, with placement parasitics at both corners, the design breaks its limits
almost everywhere:

.. code-block:: text

   max slew          114,101 pins (30,477 of them scan-enable pins at 2,257 to 2,262 ns)
   max capacitance    10,083 drivers, the worst input157/X (scan_en) at 162.42 pF for 0.21 pF

Five nets have over 1,000 pins: scan_en (30,478), core_clk (20,731), core_rst_n_sync (2,535) and the
recon8x8 nets ``g_inv_column[0].u_column.enable`` (1,267) and ``phase[5]`` (1,083). A further 34 have
100 to 999, most of them select and setup enables in intra_pred and recon8x8, and gated clocks.

repair_design works from the deepest logic level back toward the registers. After each net it updates
the parasitics and delays of every net that touches a changed cell. Once it reaches the flop outputs,
every flop that it resizes brings scan_en and core_clk along, and each of those is a Steiner tree of
20,000 to 30,000 pins to build, reduce and time again. Stack samples (gdb and perf) of the stalled runs all sit
under ``RepairDesign::repairNet``, either in ``EstimateParasitics::updateParasitics`` (Steiner trees
and their reduction in ``ReduceToPi::reducePiDfs``) or in ``GraphDelayCalc::findDelays`` (the load delay
of every pin, ``DmpAlg::loadDelaySlew``). The trial script held the five widest nets aside with
set_dont_touch, which keeps them from being buffered but not from being estimated again, and that
version stalled from its first net. We did not find out why it stalls earlier than the run with nothing
held aside.

.. list-table:: repair_design on the same placement (304,252 nets to visit before any buffering)
   :header-rows: 1

   * - Setup
     - Outcome
   * - five widest nets held aside (trial script as it was), 4 threads and 1 thread
     - no row past 0 after 3 min 20 s in either run, stopped
   * - nothing held aside, 1 thread
     - 260,000 nets in about 3 min, then 5.5 min for the next 1,000, stopped
   * - data nets over 100 loads buffered first (31 nets, 3,070 buffers)
     - 285,000 nets in 3 min, then 6 min for the next 2,000, stopped
   * - data and clock nets over 100 loads buffered first (39 nets, 4,344 buffers)
     - finished in 2 min 34 s

Fix
---

flow/prebuffer.tcl puts a buffer tree on every net with more than 100 pins before repair_design. It
splits the loads in halves along the longer side until each group holds at most 24, and drives each
group with a buf_4 placed on the group member nearest its center, so that the buffer lands on a row and
never inside an SRAM. Groups of those buffers go under buf_8s, 12 at a time, up to the original driver.
scan_en gets 2,340 buffers in four levels, and core_rst_n_sync 146 in three.

Clock nets are left out unless ``::prebuffer_clocks`` is set. The trial script sets it, because its
timing uses ideal clocks and the clock buffers then change no slack. The flow itself must leave the
clock nets to the tree builder. The trial script now sources the prebuffer script in place of
set_dont_touch, and ``make place-trial`` ran in 3 min 11 s on 6 threads, reports included:

.. code-block:: text

   [INFO FLW-0952] 39 nets buffered with 4344 buffers
       final |     +4.7% |   10070 |    9154 |         10380 |         0
   [INFO RSZ-0034] Found 10133 slew violations.
   [INFO RSZ-0036] Found 1422 capacitance violations.

After repair and legalization, 80 slew and 6 capacitance violations remain. The worst slew is 0.57 ns
over its limit and the worst capacitance less than 0.01 pF over. The worst slews are the test_mode bypass muxes of the two reset synchronizers (select slew 2.07 ns) and the
test_mode port itself, which the resizer does not touch because test_mode is held by case analysis.

Placed timing
-------------

The figures below use placement parasitics and ideal clocks, on 316,916 standard cells (2,539,994 um2
without taps). The SRAMs have a typical view only, so every path through one is an estimate.

.. list-table::
   :header-rows: 1

   * - Check
     - Clock
     - Worst slack (ns)
     - TNS (ns)
     - Failing endpoints
   * - setup, ss 1.60 V 100 C
     - core_clk
     - -14.496
     - -31,609.4
     - 9,664
   * - setup, ss 1.60 V 100 C
     - transport_clk
     - 5.750
     - 0
     - 0
   * - hold, ff 1.95 V -40 C
     - core_clk
     - 0.166
     - 0
     - 0
   * - hold, ff 1.95 V -40 C
     - transport_clk
     - 0.174
     - 0
     - 0

The failing endpoints fall into 196 pairs of start and end register groups. The ten worst, each with
its worst path:

.. list-table::
   :header-rows: 1

   * - Start group
     - End group
     - Endpoints
     - Slack (ns)
     - Cells
     - Largest cell delay (ns)
   * - u_enc_seq (``req_q[27]``)
     - u_pred (``pred[58]``)
     - 159
     - -14.496
     - 40
     - 1.535 (nor2_1)
   * - u_enc_seq (``blk8[0]``)
     - u_pred.u_setup_8x8
     - 492
     - -12.733
     - 28
     - 1.357 (buf_1)
   * - u_enc_seq (``req_q[27]``)
     - u_pred.u_chroma
     - 1,097
     - -11.602
     - 25
     - 1.429 (buf_1)
   * - u_r8 (``phase[12]``)
     - u_lvl.u_bits_bound
     - 170
     - -11.270
     - 33
     - 1.428 (clock to output)
   * - u_r8 (``phase[9]``)
     - u_r8 lane 2 quantizer
     - 37
     - -11.023
     - 47
     - 1.485 (xor2_1)
   * - u_r8 (``phase[12]``)
     - u_r8 (``product[0]``)
     - 935
     - -10.537
     - 36
     - 1.504 (clkbuf_1)
   * - u_enc_seq (``blk8[0]``)
     - u_pred.u_16x16
     - 824
     - -10.536
     - 22
     - 1.357 (buf_1)
   * - u_r8 (``phase[9]``)
     - u_r8 lane 13 quantizer
     - 35
     - -9.722
     - 54
     - 1.418 (buf_2)
   * - u_enc_seq (``blk8[1]``)
     - u_enc_seq (``pred_mode8[0]``)
     - 41
     - -9.562
     - 31
     - 1.462 (clkbuf_1)
   * - u_r8 lane 15 quantizer
     - u_r8.g_inv_row[1]
     - 88
     - -9.168
     - 26
     - 1.451 (buf_1)

No net on these paths takes more than 0.122 ns, so the wires are not what fails. The paths arrive at
21 to 26 ns against a 13.333 ns period, through 22 to 54 cells. The worst path from ``req_q[27]``
spends 7.7 ns in a synthesized ladder of eight buffers with ten loads each (``_266530_`` to
``_266592_``), which fans a signal decoded from ``req_q`` out to intra_pred. The largest cell delays,
1.3 to 1.5 ns, are single-drive cells (buf_1, clkbuf_1, nor2_1) that repair_timing would size up, but
sizing alone will not fit 40 cells into one cycle. The ten worst core_clk paths in full are in ``trial_worst_paths.txt`` beside the
database.

Not run
-------

repair_timing, the clock tree and routing were not run, so these slacks are before any timing repair.
The ORFS resize step (3_4) was not run again either. flow/prebuffer.tcl is not yet a flow hook, because
there it would have to buffer the clocks too and hand them back to the tree builder. The hold figures
come from ideal clocks and say nothing yet about skew.
