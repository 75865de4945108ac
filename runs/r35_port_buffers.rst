R35: port buffers beside their pins, the repair with the diodes, and the repair stage by database edits
=======================================================================================================

The RTL frozen at 510583d, laid out again from an empty build folder (the build of R33 and R34 was not
on this machine). The flow's changes against R33's (b73c45c):

- port buffers fixed beside their pins through the main global placement, scan_en buffered too, a
  buffer beside the pin for both resets and each scan input after their cells move (691a2f3, review
  row R49);
- at global routing, repair_design once more after the antenna diodes, with 20% margins on slew and
  capacitance, then one more antenna round (15bdca7, bc0f220, review row R50), which stopped the
  stage twice and is now off;
- the repair stage on the routed layout (flow/eco.tcl) works by database edits, and the finish stage
  reads its result (3b68352); not run on this design in R35;
- final-checks counts the utilization on the placed database (377551c).

`make grt FLOW_CORES=8`, then `make route FLOW_CORES=14`. Slack figures are the flow's own, at
placement or global-routing parasitics, and rest on the SRAM's typical-only view: estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R35
     - R33
   * - synthesis
     - 263,853 cells, 3,667,314 um2 (7 min 10 s)
     - 263,853 cells (R30's synthesis)
   * - placed, repaired: WNS, TNS (ns)
     - -0.616, -182.8 (place stage about 14 minutes)
     - -0.603, -140.6
   * - port buffers on the placed database (scripts/port_buffer_report.py)
     - 88 ports with a buffer, the farthest 28.6 um from its pin; core_clk, transport_clk and
       test_mode without one (their buffers go in at the tree stage)
     - on R33's final database: 62 of 80 over 500 um, up to 1,797 um; ten ports without one
   * - tree stage, after its repair: WNS, StTNS (ns), failing endpoints
     - -0.462, -75.7, 514; 751 hold buffers (14 min 12 s)
     - -0.526, -71.0, 589; 943 hold buffers
   * - tree stage: buffers for the resets and scan inputs
     - port_core_rst_n_buffer and port_transport_rst_n_buffer beside the pins (FLW-0984); the
       scan_in buffers from placement kept, no new one needed
     - none
   * - clock arrivals at ss on the tree database, placement estimates (`scripts/clock_report.tcl`)
     - core_clk registers 3.933 to 6.570 ns, the source input registers 5.298 to 5.762 ns; clock-pin
       slew at most 0.715 ns
     - not measured on the tree database

Global routing, first and second runs (15bdca7, bc0f220)
--------------------------------------------------------

Pin access 496 s, global routing 300 s (18.55 m of wire, no overflow left), repair_design 615 slew
and 171 capacitance violations (569 resized, 261 buffers), repair_timing to -0.540 ns (StTNS -400.3,
1,743 endpoints; 917 buffers; 42 minutes), hold: 79 endpoints, 74 hold buffers, met with the 80 ps
margin. The antenna repair's five rounds put in 10,310, 3,214, 1,388, 747 and 457 diodes (16,116) and
3,720 jumpers, and left 26 nets (27 pins) over. The new repair with the diodes then stopped the stage
at its first command, estimate_parasitics -global_routing, with EST-0104 (inconsistent parasitics
state), and no database was written. bc0f220 tries the estimate from placement next, and leaves the
repair out with a warning if neither works. The stage ran again from the tree database with the same
figures up to the antenna repair; the estimate from the global routes was then made (FLW-0989), and
the stage stopped again with EST-0104 in the repair that followed, after 60 minutes. The repair after
the diodes is now off (VENC_REPAIR_WITH_DIODES, flow/post_global_route.tcl), and the stage ran a
third time as R33's did.

The repair stage on a small routed block
----------------------------------------

flow/eco.tcl was tried on the flow's small sky130hd example block, routed on this machine with its
own settings and both corners given. The resizer stopped every session from the routed database at
its first resize: a crash in the global router's database callback without an incremental global
route, RSZ-0074 inside one (with placement or detailed routing as the parasitics source too). Edits
through the database itself, inside an incremental global route, routed cleanly: with the block's
clock slowed to 8 ns, the 12 endpoints under a 0.45 ns hold margin each got a delay cell, the worst
hold slack went from 0.369 to 0.462 ns, and the changed nets routed again with no violation left.
Under a slew limit of 0.25 ns, 90 of 104 drivers went one size up. Legalization failed once 12 or
more cells were added, on a block at 94% of its rows; the engine's layout is at about 52%.

CI
--

`make ci SIGNOFF_CORES=4 FLOW_CORES=4` in a clean clone of 3b68352 with an empty build folder passes:
design, bench (15 of 15), coverage, mutants; check-place and check-floorplan on the legalized global
placement; placement, sdc, constrained and exceptions in the early check.
