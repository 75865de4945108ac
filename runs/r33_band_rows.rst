R33: the flow with band rows, placement through global routing
================================================================

The flow at commit b73c45c (RTL frozen at 510583d): the column floorplan of R30, scan chains that
end on no synchronizer stage (75fffab), and one row in four of the band's north middle (x 1,000 to
1,750 um, y 1,500 um up) kept free of cells through the main global placement (flow/band_rows.tcl,
review row R48). Synthesis and floorplan are R30's (their inputs are unchanged; the results were
copied into a variant folder of the build, v33, and the stages found nothing to do). `make grt
FLOW_VARIANT=v33 FLOW_CORES=8`. Slack figures rest on the SRAM's typical-only view and are
estimates; they are the flow's own, at placement or global-routing parasitics.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R33
     - R30 and R31 (c3, no band rows)
   * - placed, repaired: WNS, TNS (ns)
     - -0.603, -140.6
     - -0.615, -167.4
   * - tree stage, after its repair: WNS, StTNS (ns), failing endpoints
     - -0.526, -71.0, 589; 943 hold buffers
     - -0.532, -92.9, 594; 502 hold buffers
   * - global routing of the tree database
     - no overflow after 13 extra passes; 57.63% of the tracks, 18.55 m; 5 min 4 s
     - no overflow after 44 extra passes; 59.76%, 19.22 m; 23 min 38 s
   * - repair_design at global routing
     - 656 slew and 156 capacitance violations, 235 buffers
     - 801 and 242, 512 buffers
   * - after it: WNS, StTNS (ns), failing endpoints
     - -2.324, -2,150.0, 2,813
     - -3.946, -2,914.2, 2,808
   * - after repair_timing: WNS, StTNS (ns), failing endpoints
     - -0.474, -374.4, 1,651
     - -1.559, -1,174.9, 1,906
   * - hold after the stage
     - met with the 80 ps margin (141 hold buffers; -0.104 ns before)
     - -0.540 ns left on one scan input (6 buffers)
   * - antenna repair, five rounds (30% ratio margin)
     - 10,383, 3,084, 1,430, 797 and 558 diodes (16,252); 19 nets, 23 pins over the kit's ratios
     - 15,726 diodes; 24 nets, 25 pins over
   * - nets routed over twice their half-perimeter plus 200 um (scripts/route_detours.py, after the repairs)
     - 13, 0.010 m over, no clock net; longest _050526_, 1.8 mm for 720 um
     - 166, 0.259 m over, 11 clock nets
   * - global-routing stage
     - 1 h 04 min
     - 2 h 24 min

With the band rows, the global router no longer clears overflow by detours: the detour list is down
to 13 nets, none of them a clock net and three of them in the band's north middle (bins of 250 um
at y 1,500 um; R31: 218 of 237 there before the repairs), and the repair at global routing ends at -0.474 ns instead of -1.559 ns. The worst endpoint after
the repair is in the shared quantizer (u_enc_seq.u_quant.g_quant[12].u_lane.part_1[0][21]), no
longer in the band's north middle. Timing is still not met at global routing (1,651 endpoints).

Chain 7 ends on u_bs_out.read_ptr[2] (FLW-0943 in the skip-io placement's log). flow/band_rows.tcl
prints its two lines under the message number FLW-0951 and FLW-0952, which flow/prebuffer.tcl also
uses; the log lines are told apart by their text.

Detailed routing
----------------

`make route FLOW_VARIANT=v33 FLOW_CORES=10` started at 07:44 on R33's 5_1_grt.odb (sha1 starting
3c24b0df) and ended after 2 h 17 min (8,238 s, peak 15.7 GB): no violations after the
router's 17 passes (0 to 16), against 104 left after R31's 21 passes. Violations after each pass, from
the stage log:

.. list-table::
   :header-rows: 1

   * - passes
     - R33 (band rows)
     - R31
   * - 0 to 3
     - 219,853; 144,190; 139,997; 39,306
     - 245,666; 163,713; 153,723; 50,839
   * - 4 to 11
     - 11,018; 4,206; 2,196; 1,385; 823; 575; 248; 91
     - not copied here (R31's record)
   * - 12 to 16
     - 9; 1; 1; 1; 0
     - 273 after pass 12, 104 after pass 20

Wire length 14.27 m (met1 4.24 m, met2 4.34 m, met3 3.84 m, met4 1.65 m, met5 0.21 m) and 2,231,408
vias. The router's antenna check after the last pass lists 514 nets and 744 pins over the kit's
ratios (R31: 647 nets); the repair after detailed routing is off in the flow. The routed database
5_2_route.odb has sha1 starting 5392d60d. The finish stage and `make signoff` on this layout make run
R34.

