R14: the sign-off build through global and detailed routing
===========================================================

R14 is `make signoff FLOW_CORES=14 SIGNOFF_CORES=14` in the sign-off build's clone at commit ae905d3.
Synthesis, floorplan and placement were kept from the clone's earlier run (stage digests unchanged
since commit 31cc898, with the clone's results of that placement); the tree step had been redone at
5ca851a, seven threads, with the same figures as R13d (1,027 unloaded buffers, 922 hold buffers).
Global routing and everything after it ran at ae905d3 with fourteen threads.

Tree step (commit 5ca851a)
--------------------------

Own script (build/flow/s3/rel5ca_cts_timing.tcl, the place_report.tcl of the flow at placement
parasitics on 4_cts.odb)::

    slow max core_clk: worst slack -0.650 ns, TNS -144.0 ns, 657 violating endpoints
    slow max transport_clk: worst slack 5.191 ns, TNS 0.0 ns, 0 violating endpoints
    fast min core_clk: worst slack 0.032 ns, TNS 0.0 ns, 0 violating endpoints
    fast min transport_clk: worst slack 0.100 ns, TNS 0.0 ns, 0 violating endpoints
    worst slack min -0.746

The last line is the worst hold slack over both corners: a hold path at ss misses by 0.746 ns. It is
the scan_in[3] port into the first flop of chain 3 (build/flow/s3/rel5ca_hold.tcl): the port's input
delay is referenced to a register clocked at 5.79 ns, while the chain's first flop, in a clock group
of the source block register, is clocked at 7.95 ns, and one hold buffer of 0.36 ns does not cover
the 2.2 ns between them. Hold repair ran at ff only, where this path passes.

Clock figures of the tree (`make clock-report FLOW_CORES=1 CLOCK_ODB=` the build's 4_cts.odb, placement
parasitics, func mode; shift mode gave the same lines)::

    CLOCK corner slow mode func
    source_inputs    core_clk              33        7.346        7.463     0.116
    bitstream_ready  transport_clk         44        0.714        1.720     1.006
    all_registers    core_clk           30918        6.180        8.301     2.121
    all_registers    transport_clk         59        1.543        1.720     0.177
    CLOCK slew: 3140 nets, 38800 pins, worst 1.071 ns against 1.500 ns, 0 over
    CLOCK corner fast mode func
    all_registers    core_clk           30918        2.497        3.323     0.826
    CLOCK slew: 3140 nets, 38800 pins, worst 0.757 ns against 1.500 ns, 0 over

These equal R13b's: the tree does not depend on the chain order.

Global routing
--------------

The flow's global routing repeated R13h to the last figure (0 overflow, 27,458,936 um, 15 minutes of
routing at fourteen threads) and then inserted 399 antenna diodes, leaving 36 nets with antenna
violations for the detailed router's repair.

Timing at global-routing parasitics (build/flow/s3/relgrt_timing.tcl: the same report on 5_1_grt.odb
with its guides read back and `estimate_parasitics -global_routing`)::

    slow max core_clk: worst slack -1.784 ns, TNS -615.1 ns, 1183 violating endpoints
    slow max transport_clk: worst slack 6.546 ns, TNS 0.0 ns, 0 violating endpoints
    fast min core_clk: worst slack -0.533 ns, TNS -78.0 ns, 923 violating endpoints
    fast min transport_clk: worst slack -0.021 ns, TNS -0.1 ns, 6 violating endpoints

Against the placement estimate the data paths are about as long (12.1 ns against 12.0 ns on the
worst ones) but the clock arrivals moved: the largest core_clk latency fell from 7.53 ns to 4.74 ns,
and the skew between registers grew, which costs 1.1 ns of setup and 0.57 ns of hold at ff. The tree
was balanced with the platform's single clock-wire estimate (met3 resistance and capacitance for
every clock wire), while the router put the trunks on met4 and met5 and, since R13h, may put leaf
wires on met1 and met2, whose resistance is 5.7 times met3's. The flow has no repair after the tree
(SKIP_INCREMENTAL_REPAIR, and none after detailed routing), so these misses go into the routed
layout unless an ECO stage repairs them there.

A trial of the repair at these parasitics (build/flow/s3/relgrt_repair.tcl: repair_timing for setup
and hold with the flow's margins, on the database with its guides read back, one thread) stopped at
its first move::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place85714/X' and net
    'net85705' at grid (948750, 790050): found route to 1 pins, expected 4

so the guides written by global routing are not enough for the resizer's incremental routing, and a
repair at these parasitics has to run in the global-routing session itself.

The worst hold path at ff at these parasitics (build/flow/s3/relgrt_hold.tcl) is a scan link from
u_enc_seq.u_pred.setup_done, on the register tree's leaf at 1.31 ns, to a flop of the source block
register, behind its group's clock gate at 2.13 ns, with no buffer between: at placement parasitics
the two arrivals were close enough that the link needed none.

Detailed routing
----------------

The router (fourteen threads, at most 20 passes) finished without violations after eight passes, in
an hour::

    [INFO DRT-0199]   Number of violations = 235457.     (pass 0, 14.6 minutes)
    [INFO DRT-0199]   Number of violations = 130337.     (pass 1)
    [INFO DRT-0199]   Number of violations = 116100.     (pass 2)
    [INFO DRT-0199]   Number of violations = 14623.      (pass 3)
    [INFO DRT-0199]   Number of violations = 943.        (pass 4)
    [INFO DRT-0199]   Number of violations = 58.         (pass 5)
    [INFO DRT-0199]   Number of violations = 10.         (passes 6 and 7)
    [INFO DRT-0199]   Number of violations = 0.          (pass 8)
    [INFO DRT-0198] Complete detail routing.

Pass 0 left mostly met1 shorts (112,161) and met1 spacing (33,860) on 21.58 m of wire, 7.76 m of it
on met1. The antenna repair that the stage runs next then stopped it::

    [INFO GRT-0012] Found 1180 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO DPL-0034] Detailed placement failed on the following 11 instances:
    [INFO DPL-0035]  ANTENNA_16521
    ...
    [ERROR DPL-0036] Detailed placement failed.

1,577 of the 1,588 new diodes were placed; the stage writes its database only at its end, so the
routed layout was lost. The net or place of the 11 is not known: no database holds them. Commit
9abc523 turns the repair after detailed routing off, so that the antenna violations stay in the
routed layout and in the checks, and the build went on from there. Since flow/route.mk is an input of
global routing as well as of routing, the change also repeated global routing.

With the repair off (commit 9abc523, global routing repeated to the last figure), the routing stage
finished in 59 minutes, again without violations after eight passes::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 21513910 um.
    Total wire length on LAYER met1 = 7679597 um.
    Total wire length on LAYER met2 = 6904968 um.
    Total wire length on LAYER met3 = 5097830 um.
    Total wire length on LAYER met4 = 1601356 um.
    Total wire length on LAYER met5 = 230157 um.
    Total number of vias = 2800727.
    [INFO ANT-0002] Found 1180 net violations.
    [INFO ANT-0001] Found 1496 pin violations.

The router's DRC report (5_route_drc.rpt) is empty. Of the 1,180 nets with antenna violations, some
end on SRAM inputs, whose gate area the platform copy adds to the kit's abstract. Fill cells went in
and the final stage wrote 6_final.odb, then stopped in its extraction::

    [ERROR RCX-0468] Can't open extraction model file .../build/platform/sky130hd/rcx_patterns.rules
    Signal 11 received

The stock platform's extraction rules are a link to its sibling sky130hs, which the platform copy
kept as a dangling link. Commit 906dada copies the link's target instead.

`make finish` at 906dada then regenerated the platform copy, whose rewritten SRAM views and
config.mk were newer than the synthesis results, and the flow began synthesis again; it was stopped
within a minute, after only its canonicalization step had rewritten its output. The three rewritten
files were byte for byte the same as before, so their dates and that of the canonicalization output
were set back by hand (the build folder is a cache; no result was taken from elsewhere), and the
stage digests found every stage's inputs unchanged. A changed platform script therefore costs a
whole rebuild through the flow's own date checks, which is open.

The second `make finish` wrote the GDS (6_final.gds, 492 MB, KLayout merge in 38 seconds) but
counted the final report as done, since the stopped report had left its log; the report stage was
run again directly (`do-6_report`).

.. image:: r14_layout.png
   :alt: R14 routed layout (6_final.odb before extraction), signal wires shown

The report stage then extracted the layout (OpenRCX, the platform's rules, one extraction corner:
405,069 nets, 6_final.spef of 482 MB) and wrote the final database. This is where R14 ends: the
hand-off views, the project's checks on the final layout (scan shift, clock report, floorplan check)
and `signoff run` were not run in this session.

Timing of the routed layout at its extracted parasitics (build/flow/s3/relfinal_timing.tcl: the same
report on 6_final.odb with 6_final.spef read for both corners, propagated clocks; one extraction
corner, so the ss and ff figures differ in cell delays only; SRAM paths are estimates)::

    slow max core_clk: worst slack -4.294 ns, TNS -1435.7 ns, 1445 violating endpoints
    slow max transport_clk: worst slack 5.969 ns, TNS 0.0 ns, 0 violating endpoints
    fast min core_clk: worst slack -0.163 ns, TNS -7.7 ns, 166 violating endpoints
    fast min transport_clk: worst slack 0.100 ns, TNS 0.0 ns, 0 violating endpoints
    worst slack min -0.908

The worst setup path runs from the control register u_enc_seq.req_nxn_8x8 into the predictor's
output register (27 cells, arrival 23.24 ns). The routed layout misses the 75 MHz period by 4.3 ns:
the flow repairs nothing after the tree, and its global-routing figure had already shown 1.8 ns of
the miss. A repair stage on the routed layout (resizing and buffering at extracted parasitics, then
incremental routing) is the next step and does not exist yet.
