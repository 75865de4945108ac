R37: the changed flow again from an empty build folder
======================================================

The RTL frozen at 510583d, laid out from an empty build folder with the flow at 3600777, the same
flow as R36, whose build folder did not survive its session: `make finish FLOW_CORES=14`, which runs
synthesis, the floorplan, placement, the tree stage, global and detailed routing, the repair stage
on the routed layout (`make eco`) and the finish stage in turn, started at 06:38. Slack figures are
the flow's own, at placement or global-routing parasitics, and rest on the SRAM's typical-only view:
estimates.

Every stage that finished gave R36's figures again, on a machine that ran them more slowly (a
2.0 GHz processor, 15 threads): the steps that run on one thread took about 1.4 to 1.7 times R36's
time, and the router's pin access on fourteen threads 1.9 times.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - R37
     - time (R36)
   * - synthesis
     - 263,853 cells, 3,667,314 um2
     - 9 min 34 s (6 min 50 s)
   * - placement
     - -0.616 ns, TNS -182.8 ns after its repair
     - 23 min in all; the main global placement 243 s, the repair 357 s
   * - tree stage
     - -0.462 ns, StTNS -75.7 ns, 514 endpoints; 751 hold buffers, hold met with the 80 ps margin
     - 24 min 1 s (15 min 25 s); its repair 943 s
   * - global routing
     - no overflow after 12 extra passes, 18.55 m of wire; repair_design 569 resized and 261
       buffers on 733 nets; repair_timing -0.540 ns, 917 buffers, 74 hold buffers; the antenna
       repair 16,116 diodes in five rounds, 26 nets (27 pins) left over on the global routes
     - 1 h 38 min (1 h 3 min): pin access 736 s (378 s), global routing 458 s (324 s),
       repair_design 389 s (235 s), repair_timing with hold 3,581 s (2,444 s)
   * - detailed routing
     - stopped in pass 4; 38,256 violations after pass 3
     - from 09:16: pin access 14 min 14 s, passes 0 to 3 about 37 to 38 min each

Port buffers
------------

scripts/port_buffer_report.py on R37's tree database (4_cts.odb) and on its global-routing database
(5_1_grt.odb) gives the same on both: 90 ports with a buffer, none over 500 um from its pin, the
farthest 28.6 um; test_mode is listed as a port without one, with two cell pins (the heads of its
two relay chains, beside its pin, as on R36's tree database).

Detailed routing
----------------

`make route` (inside `make finish`) started detailed routing at 09:16, with the flow's 20 passes at
most. After its pin access (14 min 14 s) the passes left:

===========  ===========  ========================
Pass         R37          R33's layout (b73c45c)
===========  ===========  ========================
0            220,370      219,853
1            144,273      144,190
2            137,392      139,997
3            38,256       39,306
===========  ===========  ========================

Each pass took 37 to 38 minutes. R33's router needed 17 passes, whose later ones are smaller, and
was not yet near its end here. The run was stopped at 12:04, in pass 4, so that the session could
land within its time: the router keeps nothing of an unfinished run, and the stages after it (the
repair stage on the routed layout, the finish stage and the sign-off command) could not have
finished in the session either. No routed database was written.

Repair stage on the flow's small example block
----------------------------------------------

The repair stage's scripts, with the clock moves in them (411b7cd), had not run to their end on any
routed layout. They ran here on the flow's gcd example, routed in a scratch folder at one thread
with the venc flow's two corners, hold and setup margins, a 4 ns clock with 50 ps of hold
uncertainty, and two ports renamed so that the clock moves find their sets (the clock port to
core_clk, one input to src_valid): the two extractions, then flow/eco.tcl with the settings of
flow/eco.mk, in the order of the Makefile's eco rule. Both sessions ended normally and wrote
5_4_eco.odb. The clock moves formed one set (func_core_clk, 2 registers, limit 0.5 ns) and moved no
pin, also with the margin raised to 0.49 ns; there was no slew, capacitance, hold or antenna miss to
mend, and no net was routed again. This shows that the stage runs through on a routed database
with two extracted corners loaded; it does not exercise the moves, the repairs or the routing of
changed nets, which R35's trials on this example and R36's on the tree database covered in part.
