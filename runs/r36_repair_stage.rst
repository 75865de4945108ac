R36: the changed flow from an empty build folder, and the repair stage with the clock moves
===========================================================================================

The RTL frozen at 510583d, laid out again from an empty build folder (the build of R35 was not on
this machine). The flow is R35's (port buffers beside their pins, 691a2f3; the repair after the
antenna diodes at global routing off, 6084f4f), with these changes to the repair stage on the routed
layout (flow/eco.tcl), which only the stages from that one on read:

- slew and capacitance in up to three passes, each on the violators that the timer reports after the
  last, and detailed routing tried again when a pin loses its access point (DRT-1231) (f713cb4);
- port registers' clock pins moved to tree nets of their own clock domain nearer their mean clock
  arrival (flow/clock_trim.tcl, 411b7cd), for the clocks check's limits on registers of port paths.

`make cts FLOW_CORES=14`, then `make route FLOW_CORES=14`; the run ended in detailed routing. Slack figures are the flow's own, at
placement or global-routing parasitics, and rest on the SRAM's typical-only view: estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Figure
     - R36
   * - synthesis
     - 263,853 cells, 3,667,314 um2 (6 min 50 s)
   * - placed, repaired: WNS, TNS (ns)
     - -0.616, -182.8 (global placement 7 min 39 s)
   * - tree stage, after its repair: WNS, StTNS (ns), failing endpoints
     - -0.462, -75.7, 514; 751 hold buffers (15 min 25 s). Synthesis, placement and the tree stage
       gave R35's figures again.
   * - port buffers on the tree database (scripts/port_buffer_report.py)
     - 90 ports meet one buffer, the farthest 28.6 um from its pin; test_mode meets the heads of its
       two relay chains, both beside its pin (the report lists it as a port with two cell pins)
   * - clock arrivals at ss on the tree database, placement estimates (`scripts/clock_report.tcl`)
     - core_clk registers 3.933 to 6.570 ns (29,895), the source input registers 5.298 to 5.762 ns,
       transport_clk registers 2.216 to 2.649 ns; clock-pin slew at most 0.715 ns, none over 1.5

Clock arrivals of the port registers on the tree database
---------------------------------------------------------

The sign-off command's clocks check holds the registers of port paths within 3% of the period or
500 ps of their mean clock arrival, at every corner ('signoff help timing'). flow/clock_trim.tcl
forms the same sets: in func mode the registers that the ports reach through logic (50 of core_clk,
with the scan chains' first and last flops and the core reset synchronizer, 59 of transport_clk),
and in shift mode every scan flop of the clock (29,875 of core_clk, the command's count on R33's
layout; the 197 clock gates, whose test enables scan_en also drives, are not among them). A trial
session on the tree database (placement estimates, ss, one thread) read:

.. list-table::
   :header-rows: 1

   * - Set
     - registers
     - mean (ns)
     - spread (ns)
     - over the limit
   * - func, core_clk (limit 0.5 ns)
     - 50
     - 5.504
     - 5.126 to 6.277
     - 3: u_enc_seq.u_refs.g_edge8[0].bottom_part[16] 0.773 ns late, u_enc_seq.u_src.block[3416]
       0.657 ns, u_src_in.g_record[1].u_record.derived_q[30] 0.558 ns
   * - shift, core_clk (limit 1.2 ns)
     - 29,875
     - 5.589
     - 4.541 to 6.570
     - none (worst 1.048 ns)
   * - func and shift, transport_clk (0.6 and 1.2 ns)
     - 59
     - 2.449
     - 2.216 to 2.649
     - none

With a target of the limit less 0.15 ns, five pins moved: three registers' clock pins onto the root
net of their own clock gate's subtree, 40 to 69 um away; the clock input of the gate above
bottom_part[16] onto an earlier net of the core_clk tree, 19 um away; and the input of the split
buffer above the earliest register (u_enc_seq.u_refs.setup_left[2], 5.126 ns) onto a later net.
Afterwards the func-mode set spread from 5.298 to 5.787 ns around a mean of 5.470 ns, the worst
0.318 ns from it. The session did not write the database; the moves run in the repair stage on the
routed wires, whose arrivals differ (R33's routed layout read 0.926 ns and 1.401 ns, run R34).

Global routing
--------------

`make route FLOW_CORES=14` from the tree database, 21:00 to 22:04 (1 h 3 min): pin access 378 s,
global routing 324 s, no overflow left after 12 extra passes (57.65% of the tracks, 18.55 m of
wire); repair_design 569 resized and 261 buffers on 733 nets (235 s); repair_timing to -0.540 ns,
StTNS -400.3 ns, 1,743 endpoints (917 buffers), then hold: 74 hold buffers, met with the 80 ps margin
(2,444 s for both); the antenna repair's five rounds put in 10,310, 3,214, 1,388, 747 and 457 diodes
(16,116) and 3,720 jumpers, and left 26 nets (27 pins) over on the global routes. These are R35's
figures again; R35's third run of this stage had not reported before its session ended. The repair
after the diodes (VENC_REPAIR_WITH_DIODES) is off.

Detailed routing
----------------

`make route` went on into detailed routing at about 22:05: 220,370 violations after pass 0 and
144,273 after pass 1 (R33: 219,853 and 144,190). The session ended during pass 2, which ended the
run, and its build folder did not survive to the next session. Detailed routing, the repair stage on
the routed layout, the finish stage and the sign-off command did not run in R36; run R37 takes the
same flow again from an empty build folder.
