R17: make signoff from an empty build folder
=============================================

R17 is `make signoff FLOW_CORES=14` in a fresh clone whose build folder started empty: the machine
had been replaced, and none of R14's or R15's results were left. It started at commit e5e6694 and was
restarted five times, three of them after a commit that changed a stage's inputs; the content digests of
the stages (scripts/stage_inputs.py) kept every finished stage whose inputs had not changed:

1. e5e6694: stopped in global placement, to take the synthesis hook of f2400ee.
2. f2400ee: the hook stopped synthesis at once (Tcl took its first pass, proc, as its own keyword);
   9aa2e9c calls the passes through `yosys`.
3. 9aa2e9c: synthesis, floorplan and placement finished; the tree step put all twenty SRAM clock
   pins at the clock's root and was stopped in its timing repair (below).
4. 401bc02: the tree step again, with placement and everything before it kept; global routing, and
   detailed routing until the session ended in its second pass.
5. c86aea2 (a later session, same build folder): detailed routing again from the kept global
   routing, fill, the GDS, the project's steps and the sign-off command. Started first with the
   sign-off command's default of two checks at a time, it was stopped after four minutes in the
   router's pin access and started again with three (SIGNOFF_RUN_CORES=3), to fit the command into
   the session.

Synthesis
---------

Synthesis took 10 minutes: 337,711 cells (the ten SRAMs among them) and 4,050,430 um2 with the
SRAMs, 30,911 flops (synth_stat.txt). R07's netlist of the same RTL had 334,982 cells and 30,957
flops, so the hook changes the netlist little.

The hook (flow/synth_canonicalize.tcl) maps every register array one register a word before the
synthesis script's memory passes, which had widened an array whose words are all written in one
cycle into one register (review row R26). Before it, the 8x8 loop's coefficient array was
coef[0][0] to coef[0][1087] in the netlist; now it is coef[0][0] to coef[7][135], as the sign-off
command reads the RTL, and no flop of the netlist has a name of the form _NNN_.

The RTL proof on the synthesized netlist
----------------------------------------

To see what the hook does for the sign-off command's proof against the RTL without waiting for a
layout, the command's rtl check ran alone on the synthesized database, 1_synth.odb (a configuration
outside the repository that differs from signoff/venc.toml only in its odb and gds entries; one
core; no scan in that database)::

    probe 1 (hook, no retimed list), 1,714 s:
    FAIL  rtl          5 of 6 items passed
            fail registers: 270 of 32282 registers' next states differ from the RTL:
                 u_enc_seq.u_r8.g_lane[0].u_quant.part_1[0][10], ... and 265 more
            note: 96 registers of the RTL have no partner: u_enc_seq.u_r8.g_lane[14].u_quant.mf_1[13], ...
            note: every difference comes through those registers

    probe 2 (hook and the retimed list of commit 5b60f4c), 2,942 s:
    PASS  rtl          7 of 7 items passed
            note: compared only with scan_en = 0, test_mode = 0
            note: not a full proof: 3883 of 96893 compare points rest on 20000 random cycles

R16's run of the same check on R14's final layout, before the hook, paired 29,897 registers and left
2,502 of the RTL and 2,595 of the netlist without a partner. Of the 96 left without one in probe 1,
80 are bits of nbr_store's above_y that feed nothing, and 16 are factor-table bits of the 8x8 loop and
the lane registers that copy them: bit 7 of quantizer class 4, bit 13 of class 5 and bit 5 of scaling
class 2 are 1 for all six values of qp_mod6 (computed from the tables of quant_factor8 and
scale_factor8), so synthesis gave them no flop. signoff/venc.toml lists those 16 under [[retimed]],
and the registers that read them then rest on the command's random runs, as probe 2 shows. The
probes judge the synthesized netlist only; the check on the final layout is part of the whole
sign-off run.

Placement
---------

Global placement took 35 minutes at fourteen threads and the timing repair at placement 38 minutes
(3_5_place_dp.log)::

    repair_design: 951 slew and 404 capacitance violations; 877 cells resized, 1,814 buffers
    repair_timing: 2,237 endpoints failing at -4.494 ns; 20% of them repaired
    Design area 4365119 um^2 35% utilization.
    worst slack max -1.397    tns max -1028.806    worst slack min 0.166

The worst setup path ends in the predictor's output register (u_enc_seq.u_pred.pred[26] during the
repair). R13, on the same outline and an earlier flow, read -0.588 ns at this point, and R12 read
0.67 ns worse than R13 from the outline alone, so placements of this design spread by that much;
this placement misses the 5% bar of -0.67 ns by 0.73 ns.

The first clock tree
--------------------

The tree builder's clock-net repair put three buf_16 (wire164347 to wire164349) on core_clk's trunk
between the pin and the latency-balancing delay buffers. The tree step's walk from each leaf buffer
back to its clock stopped at any cell that was not a clkbuf or clkinv, so no leaf led back to
core_clk, and all twenty SRAM clock pins were joined at the root::

    [WARNING FLW-0956] u_level_buf.u_ls0.u_ram/clk0: no leaf buffer under core_clk, joined at the root
    ...
    [INFO FLW-0957] 0 SRAM clock pins joined to leaf buffers of the register tree

The SRAMs were then clocked about 6 ns before the flops, and the timing repair after the tree read
-6.946 ns (2,749 failing endpoints) after 980 passes; the run was stopped there. A session of its
own on 3_place.odb (the same tree, 81 s) showed the chain from a leaf to the pin::

    clkbuf_leaf_958_core_clk_regs, clkbuf_7_0_0_core_clk_regs, ... clkbuf_regs_0_core_clk,
    delaybuf_81_core_clk ... delaybuf_78_core_clk (clkbuf_16), wire164347 ... wire164349 (buf_16), core_clk

Commit 401bc02 lets the walk pass every buffer and inverter of the kit, and stops the step with an
error (FLW-0966) if any SRAM clock pin finds no leaf of its own clock, instead of joining it at the
root. In the same session, all twenty pins joined leaves; with one pin's clock name changed to one
that does not exist, the step stopped::

    [WARNING FLW-0956] u_level_buf.u_ls0.u_ram/clk0: no leaf buffer under no_such_clock
    [INFO FLW-0957] 19 SRAM clock pins joined to leaf buffers of the register tree
    [ERROR FLW-0966] 1 SRAM clock pins found no leaf buffer of their clock: u_level_buf.u_ls0.u_ram/clk0

The tree
--------

With 401bc02 all twenty SRAM clock pins joined register-tree leaves. The timing repair after the
tree started at -2.361 ns (2,488 failing endpoints, the worst on the enable of a reference-block
clock gate).
The tree step took 53 minutes (3,166 s, 4.7 GB), 50 of them in its timing repair::

    repair_design: 141 slew and 44 capacitance violations; 137 cells resized, 157 buffers
    repair_timing (setup, 20% of the failing endpoints):
         0 | -2.361 ns | StTNS -1202.0 | EnTNS -1893.7 | 2488 endpoints
     final | -1.705 ns | StTNS  -837.6 | EnTNS -1323.7 | 2127 endpoints
             (35 buffers removed, 322 inserted, 2,324 cells resized, 445 pin swaps, 4 clones)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    hold: 1,950 endpoints; 1,354 hold buffers, worst hold +0.081 ns

These are placement parasitics with the built tree (SRAM paths are estimates). R14's tree step had
ended at -0.650 ns on the placement of R13d.

What binds after the tree
-------------------------

A timing session on the tree database (4_cts.odb, placement parasitics, propagated clocks, ss; one
session, four threads) counted 2,007 failing endpoints: 886 in the 8x8 loop (u_enc_seq.u_r8), 277 in
the 4x4 loop, 159 in the predictor, 136 in the DC transform, 132 in the cost unit and 131 in mb_ctrl.
The three worst paths are not data paths but recovery checks of the core reset, -1.268 ns into
u_mb_ctrl.c_rec[95]::

    u_core_reset_sync.stage[1] clocked at 7.502 ns (the register tree's leaf)
    stage[1]/Q 1.215 ns, three wire buffers (1.7 ns), place161909, wire164480, the test bypass mux
    _433602_ (12.984 ns), the nine relay buffers relay_core_rst_n_0 to _8 (3.3 ns), then the
    placement buffers of the reset tree to c_rec[95]/RESET_B at 20.518 ns
    c_rec[95] is clocked at 19.460 - 13.333 = 6.127 ns behind its group's clock gate

so the released reset takes five buffers and the test bypass mux (4.3 ns from Q), although the tree
step moves the synchronizer and its bypass next to the pin, and then runs down the relay chain that
the tree step built to the reset tree. The cells' places in 4_cts.odb show why: both synchronizer
flops (x = 12.42 um) and the bypass mux (x = 9.20 um) sit beside the reset pin (y = 1,328.9 um), but
the net from stage[1] to the mux still holds a placement buffer, place161909, at x = 3,922 um, which
the tree step left in place when it moved the synchronizer and the mux to the pin. The only loads of stage[1] are the
mux and the scan input of stage[0]; the path runs wire164499 (x = 609), wire164498 (1,706),
wire164497 (2,802), place161909 (3,922) and wire164480 (2,021) back to the mux, about 8 mm of wire
and buffers between two cells 3 um apart. The tree step takes the buffers between the reset pin and
the synchronizer out ("5 buffers removed"), not those between stage[1] and the bypass mux; taking
those out too is the fix that this points to; commit 69b86f4 makes it (review row R28), after this
tree, so it is not in R17's layout. R16's sign-off run saw only -0.059 ns of recovery on the reset input itself,
on R14's layout. The fourth path is the reset input into the bypass mux (_433602_/A1, the max_delay
of the reset inputs), -1.020 ns, where the input delay counts from the mean register clock arrival
(7.6 ns). The flow's repair logs name data endpoints
only; whether its repair_timing works on these two kinds of check was not looked at.

Global routing
--------------

Global routing (fourteen threads) took 7 minutes of pin access and 14 minutes of routing::

    met1 65.35%  met2 51.54%  met3 41.55%  met4 19.04%  met5 25.11%   overflow 0 on every layer
    [INFO GRT-0018] Total wirelength: 30684838 um
    [INFO GRT-0014] Routed nets: 415981

R14 and R15 had 27,458,936 um on R13d's tree. At the routes' parasitics, in the same session::

    repair_design: 450 slew and 102 capacitance violations; 397 cells resized, 300 buffers in
                   510 nets (630 s)
    repair_timing -setup_margin 0.05 -hold_margin 0.08 -repair_tns 20, 1,124 of 5,622 endpoints:
         0 | -4.230 ns | StTNS -3781.9 | EnTNS -5420.6 | 5622 endpoints
     final | -1.964 ns | StTNS -2782.6 | EnTNS -3962.6 | 5153 endpoints
             (20 buffers removed, 417 inserted, 3,156 cells resized, 604 pin swaps, 8 clones)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    hold: 40 endpoints; 35 hold buffers, worst hold +0.081 ns (4,111 s for setup and hold)
    antenna repair: 5,537 violations, then 2,420, 840, 465, 191, 142, 79, 72, 57 and 52 in its rounds
    [INFO ANT-0002] Found 49 net violations.

The stage took 1 h 49 min at fourteen threads (11.1 GB), 68 minutes of it in the setup and hold
repair; R15's repair at the same point on R14's tree took the figure from -3.230 to -1.178 ns. The
worst endpoint after the repair is the predictor's output register (u_enc_seq.u_pred.pred[116]).

Detailed routing
----------------

The session that started the router ended in its second pass. The build folder survived, and
`make signoff FLOW_CORES=14 SIGNOFF_RUN_CORES=3` went on in it at commit c86aea2 (a fifth start,
three checks at a time for the sign-off command): every stage through global routing reported
"inputs unchanged" and was kept, and the router started again from 5_1_grt.odb. Its first pass gave
the same count as before, and it finished without violations in 1 h 14 min (14 threads, 17.6 GB)::

    [INFO DRT-0199]   Number of violations = 262228.   (pass 0)
    [INFO DRT-0199]   Number of violations = 140194.   (pass 1)
    [INFO DRT-0199]   Number of violations = 126509.   (pass 2)
    [INFO DRT-0199]   Number of violations = 13351.    (pass 3)
    [INFO DRT-0199]   Number of violations = 892.      (pass 4)
    [INFO DRT-0199]   Number of violations = 107.      (pass 5)
    [INFO DRT-0199]   Number of violations = 57.       (pass 6)
    [INFO DRT-0199]   Number of violations = 35.       (passes 7 and 8)
    [INFO DRT-0199]   Number of violations = 0.        (pass 9)
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 24694601 um.  Total number of vias = 2882712.
    [INFO ANT-0002] Found 1418 net violations.
    [INFO ANT-0001] Found 1905 pin violations.

The repair after detailed routing is off (SKIP_ANTENNA_REPAIR_POST_DRT, R14), so the 1,418 nets
with antenna violations stay in the layout; 49 were left after the repair at global routing, and the
detailed routes differ from the guides. The router's DRC report (5_route_drc.rpt) is empty. The
filler stage, fill, extraction and the final report took 16 minutes and the GDS merge 42 s. The final
report counts 1,712,054 instances: 30,911 flops, 257,454 other logic cells, 80,712 timing-repair
buffers, 3,145 clock buffers, 1,434 clock inverters, 202 clock gates, 16,317 antenna diodes, 141,150
well taps and 1,136,717 fill cells. The flow's vectorless supply analysis in that report gives a worst
drop of 0.239 V on VDD and 0.242 V on VSS at the slow corner; the sign-off command's drop check, with
the workload's activity and the supply pins at the strap ends, is the one that counts.

Timing of the routed layout
---------------------------

`make final-timing` (the flow's extraction, both corners, propagated clocks; SRAM paths are
estimates), run beside the project's steps::

    slow max core_clk: worst slack -3.569 ns, TNS -3620.1 ns, 4722 violating endpoints
    slow max transport_clk: worst slack -0.213 ns, TNS -0.2 ns, 1 violating endpoints
    fast min core_clk: worst slack -0.051 ns, TNS -0.3 ns, 17 violating endpoints
    fast min transport_clk: worst slack 0.079 ns, TNS 0.0 ns, 0 violating endpoints
    worst slack max -3.569
    worst slack min -0.085

R14's layout read -4.294 ns and 1,445 endpoints at the same script. The worst path is R16's again:
u_enc_seq.req_nxn_8x8 to the predictor's output register (pred[36]), 15.7 ns from the clock pin for
a 13.3 ns cycle, of which two nets driven by a21oi_4 cells carry 0.205 and 0.158 pF after routing
and take 1.71 and 1.44 ns (slews 2.18 and 1.69 ns, over the 1.5 ns limit). The repair at global
routing had those nets at the guides' parasitics; the detailed routes load them more. The second
path in the list is the recovery of the core reset's distribution, -2.655 ns from
u_core_reset_sync.stage[1] into u_mb_ctrl.c_rec[110], the path of the tree record above; the tree
step fix of commit 69b86f4 (review row R28) was made after this tree. The worst slew at ss is the
test_mode net, 5.78 ns at the two bypass mux selects, which the tree step moved to the reset pins,
far from the test_mode pin; test_mode is held constant in both modes, but its slew still counts.

What sizing on the routed layout could give
-------------------------------------------

A probe of an engineering change on the routed database (a session of its own on 5_2_route.odb,
before the filler cells; its own extraction with the platform's rules; four threads; outside the
flow, the database not written back): repair_design and then repair_timing limited to sizing up and
pin swaps, with neither legalization nor rerouting afterwards, so the figures are what the sizes
would give on unchanged wires::

    before:                 setup -3.569 ns, TNS -3620.8 ns; hold -0.085 ns
    repair_design (87 s):   457 slew and 125 capacitance violations; 362 resized, 100 buffers in
                            531 nets; setup -3.674 ns, hold -0.237 ns
    sizing (349 s):         2,746 cells sized up, 828 pin swaps, design area +0.2%;
                            setup -2.942 ns, TNS -1568.1 ns, 3,193 endpoints; hold -0.237 ns

Sizing on the routed wires takes about 0.6 ns off the worst path and more than half of the total;
it does not close the core clock, whose worst path (req_nxn_8x8 to pred[36], 38 cells) stays. The
buffers that repair_design adds put new nets without routes into the estimate, which is why setup and
hold both read worse after it. No flow stage does this yet.

The project's steps
-------------------

Every step before the sign-off command passed (c86aea2)::

    == handoff          venc.gds, venc.lef, venc.v, venc.spef, venc_slow.lib, venc_fast.lib,
                        venc_func.sdc, venc_shift.sdc
    == check-withdrawn  check-withdrawn: pass
    == four-state       FOUR-STATE PASS
    == fetch-latency    FIGURE fetch_latency 3, PASS nbr_store
    == loop-latency     FIGURE loop_latency 12, UNIT PASS loop_latency
    == final-checks     utilization: placed cells 3122301 um2 over a free core of 10635279 um2 = 29.4%
                        WAIVED utilization of the sizing cell area 25.0% is not 46%: ...
                        routing: 416721 routed nets, wires checked against met1 to met5
                        supply: VDD has 60 pins on 60 strap ends (VSS the same)
                        scan: chains 0 to 6 have 4407 or 4408 flops on core_clk, chain 7 59 on transport_clk
                        check-floorplan: pass
    == scan-final       chains 0 to 6: 4407 or 4408 long, measured so, 200 or 201 bits checked, 0 mismatches
                        chain 7: length 59, measured 59, 4549 bits checked, 0 mismatches
                        SCAN PASS

Clock figures of the routed layout at its extracted parasitics (`make clock-report`, func mode; the
shift mode gave the same slew lines)::

    CLOCK corner slow mode func
    source_inputs    core_clk              33        6.948        7.027     0.079
    source_ready     core_clk               1        7.026        7.026     0.000
    bitstream_ready  transport_clk         44        0.558        1.484     0.926
    bitstream_out    transport_clk         34        1.307        1.484     0.177
    all_registers    core_clk           30872        5.523        8.983     3.460
    all_registers    transport_clk         59        1.302        1.484     0.182
    CLOCK slew: 3224 nets, 39315 pins, worst 1.010 ns against 1.500 ns, 0 over
    CLOCK corner fast mode func
    all_registers    core_clk           30872        2.287        3.596     1.309
    CLOCK slew: 3224 nets, 39315 pins, worst 0.698 ns against 1.500 ns, 0 over

The columns are group, clock, registers, earliest and latest clock arrival (ns) and their spread.
The core clock reaches its registers over 3.46 ns at ss (R16 on R14's tree: 2.21 ns).

The sign-off command
--------------------

`signoff run signoff/venc.toml -j 3` (signoff 1.6d, commit c86aea2 in the clone) started at 23:06.
Its lines, in the order printed (the reason of each open row left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (the clone sits outside the project's usual place: nothing to compare)
    PASS  design       14 of 14 items passed, 4 s
    OPEN  size         1 of 2 items passed, 71 s
            fail cells: 3.249e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
    PASS  structure    6 of 6 items passed, 208 s
    PASS  bench        16 of 16 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 500 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  coverage     3 of 3 items passed, 662 s
    PASS  crossings    7 of 7 items passed, 1990 s
    OPEN  antenna      0 of 1 items passed, 3221 s
            fail nets: 1418 nets break an antenna rule: _000096_ on met3 at place124447/A (ratio
            916.68, at most 400.00), _000321_ on met3 at u_cavlc.gather.g1_level[5]/D (ratio 1108.78),
            ... and 1415 more
    PASS  gatesim      24 of 24 items passed, 4861 s
    PASS  parasitics   3 of 3 items passed, 5485 s
    OPEN  electrical   6 of 19 items passed, 5485 s
            fail slew/func/ss_100C_1v60: 3478 pins over; worst _433602_/S 6.418 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 461 pins over; worst place136518/X 471.5 fF (at most 198.7)
            fail slew/func/tt_025C_1v80: 47 pins over; fail capacitance/func/tt_025C_1v80: 18 pins over
            fail slew/func/ff_n40C_1v95: 17 pins over; fail capacitance/func/ff_n40C_1v95: 3 pins over,
                 worst u_src_buf.u_sb0.u_ram/dout0[16] 29.55 fF (at most 27.56)
            (shift mode the same)
    OPEN  slack        37 of 45 items passed, 5493 s
            fail recovery/func/ss_100C_1v60: -3.1 ns, u_core_reset_sync.stage[1]/Q to
                 u_mb_ctrl.c_rec[110]/RESET_B; 2694 of 2753 endpoints miss, by 2906 ns in all
            fail setup/func/ss_100C_1v60: -4.224 ns, u_enc_seq.req_nxn_8x8/Q to
                 u_enc_seq.u_pred.pred[36]/D; 2623 of 62430 endpoints miss, by 2278 ns in all
            fail hold/func/ss_100C_1v60: -0.10862 ns; 3 of 62418 endpoints miss
            fail hold/func/tt_025C_1v80: -0.04065 ns; 6 of 62418 endpoints miss
            fail hold/func/ff_n40C_1v95: -0.004129 ns; 1 of 62418 endpoints miss
            (hold the same in shift mode)
            note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing views are typical only
    PASS  corners      12 of 12 items passed, 5503 s
    PASS  grid         7 of 7 items passed, 5558 s
    OPEN  rtl          5 of 6 items passed, 5639 s
            fail registers: 8588 of 31753 registers' next states differ from the RTL:
                 u_enc_seq.u_md.satd[0], ... and 8583 more
            note: no register of [[retimed]] reaches these, so they must be proved: u_bs_out.bs_data[0], ...
            note: 1326 registers of the RTL have no partner: u_enc_seq.u_pred.u_16x16.block_base[2], ...
            note: 58 registers of the final netlist have no partner: u_enc_seq.astate[0], ...
    PASS  mutants      2 of 2 items passed, 5684 s
    PASS  placement    4 of 4 items passed, 6244 s
    PASS  macros       7 of 7 items passed, 6367 s
    PASS  exceptions   3 of 3 items passed, 6958 s
    PASS  constrained  19 of 19 items passed, 6962 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, transport_rst_n
    OPEN  clocks       12 of 16 items passed, 6964 s
            fail port_skew/func/ss_100C_1v60/core_clk: 1.0474 ns (at most 0.5),
                 u_enc_seq.u_lvl.staged[196]/CLK at 6.05, mean 7.097; 2 of 48 port registers over
            fail slew/func/tt_025C_1v80: 754.3 ps (at most 150), u_mb_ctrl.g_buffer[1].rec[92]/CLK;
                 14096 of 30911 pins over
            fail port_skew/func/tt_025C_1v80/core_clk: 0.57554 ns (at most 0.5); 1 of 48 over
            (slew the same in shift mode)
    PASS  sdc          21 of 21 items passed, 6972 s
    PASS  power        4 of 4 items passed, 7401 s
            note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and
            power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  lvs          10 of 10 items passed, 10986 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
    FAIL  ir           2 of 3 items passed, 11629 s
            fail pending/*: nothing fails under the pending row venc:ir: remove the row
            note: static, with ideal supplies: VSS over its 60 pin shapes on met5; VDD over its 60 pin shapes on met5

The drop check passes on R17's layout: 0.83% on VDD (14.9 mV at worst, 8.5 mV on average) and
0.82% on VSS (ir/VDD.log and VSS.log; an estimate, as the power note says); its only failing item
is the pending row, which is removed.

The routing check passed as well (its only failing item the pending row, removed)::

    FAIL  routing      6 of 7 items passed, 12858 s
            fail pending/*: nothing fails under the pending row venc:routing: remove the row
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

At 02:46, 3 h 40 min after the command started, the kit's KLayout DRC deck was at line 605 of 912,
and the goal, level, fault and record checks had not printed; this record was made then, and the run
ended with the working session, without a verdict and without runs/signoff.csv. The DRC result of
R17's GDS is therefore not known; R16's run of the same deck found R14's GDS clean.

The lock check is N/A in the clone, which sits outside the project's usual place; the locked limits
in signoff/venc.limits.toml are the ones the run applied.

Memory: at 01:50 the command's own process held 27.4 GB, Magic (the LVS extraction) 11.8 GB and
KLayout (the DRC deck) 9.9 GB on this 47 GB machine, which has no swap; free memory fell to 0.26
GB and the kernel spent its time reclaiming pages (kswapd at 100%, user time 0.1%) without stopping
any process. A 24 GB swap file was added to the machine at 02:00 (outside the repository); the
tools ran on at full speed, with 14.7 GB of the command's idle pages in swap at 02:17, and LVS
passed. With three checks at a time the whole sign-off run needed more memory than this machine
has (about 49 GB in those three processes).

What the lines show, against R16 on R14's layout:

- Setup at ss is -4.224 ns (R16: -5.274 ns), 2,623 endpoints; the worst path is the same.
- Recovery of the core reset's distribution is -3.1 ns on 2,694 of 2,753 endpoints: the placement
  buffer between the synchronizer and its bypass that the tree record above describes, fixed in the
  tree step since (commit 69b86f4, not in this layout).
- Hold is nearly met: 3, 6 and 1 endpoints at ss, tt and ff, worst -0.109 ns (R16: 56, 91, 61).
- The electrical check's worst slew is the test_mode net (commit c21920d, not in this layout);
  3,478 pins over at ss against R16's 4,964.
- The clock check holds the clock pins' slew at tt to 150 ps, which 14,096 of 30,911 register clock
  pins miss (754 ps at worst), and the port registers' clock arrival to within 0.5 ns of the mean (two
  miss at ss). The project's own clock report holds the SDC's 1.5 ns only; the tree step's slew
  target is the flow's default.
- The proof against the RTL, which passed on the synthesized netlist in the probe above, leaves 8,588
  of 31,753 next states not shown equal on the final netlist: 17 differ (u_enc_seq.u_md.satd[0] to
  [16] and u_nbr_store.cs_read_pipe), 1,762 are undecided, and 8,571 are read from registers without
  a partner. Of the 1,326 RTL registers without one, the largest groups are quantizer factor and
  div6 registers of the loops (mf_1, div6_1, div6_2; 171 + 154 + 60 + 64 + 60 + 60 bits), above_y
  (80) and the predictors' block_base (44 and 42); on the netlist side the 58 are the state registers
  of enc_seq's sequencers (astate, bstate, lstate). The same flops carry the same names in the
  synthesized and the final netlist (u_enc_seq.u_md.g_full.col_half has the same 184 flops in both),
  so the pairing differs for a reason that this record does not find. The final netlist is proved
  equal to the synthesized one in the same run (equiv, with scan_en and test_mode at 0), and the
  gate-level bench passes on it; that is no proof against the RTL, and venc:rtl stays open.

.. image:: r17_layout.png
   :alt: R17 routed layout: ten SRAMs in the two rows and the band, signal wires over the logic area

The routed picture is `make pictures PICTURE_ROUTED=1` on 6_final.odb, scaled down to 900 pixels.

.. image:: r17_density.png
   :alt: R17 after the tree: placement density over the 25% outline, SRAMs in the two rows and the band

The picture is the placement density of the tree database (flow/picture.tcl on 4_cts.odb, scaled
down to 900 pixels).
