R19: make signoff from an empty build folder, with the register split of the clock tree
=======================================================================================

The machine had been replaced again, and R18's build folder was gone. R19 is `make signoff
FLOW_CORES=12 SIGNOFF_RUN_CORES=4` in a fresh clone at commit cf90bc7, started at 10:23 with a 32 GB
swap file on the machine (outside the repository). Against R18 it has one change in the flow: the
register split of long clock-tree nets (flow/clock_split.tcl, review row R31) is back in the tree
step, and the tree-builder arguments (clusters of 20 registers within 50 um) now stand in
flow/config.mk instead of the tree step's hook, with the same values. Synthesis, floorplan and
placement therefore match R18's.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 7 minutes (337,711 cells, 30,918 flops and clock gates), floorplan and placement
70 minutes at twelve threads (the timing repair 21 of them). Placement is R17's and R18's to the
figure::

    worst slack max -1.397    tns max -1028.806    worst slack min 0.166

Most flops of the synthesized netlist sit in the 8x8 loop (7,542), the source block register
(5,312, the whole macroblock in flops), the 4x4 loop (3,727) and the predictor (2,618); the
combinational cells carry no unit name in the flat netlist and were not counted by unit.

The tree
--------

The tree stage took 73 minutes (4,244 s in its hook, 3,911 s of it in the timing repair)::

    [INFO FLW-0970] 1766 clock-tree nets: registers split into 6651 groups, a sky130_fd_sc_hd__clkbuf_8 each
    [INFO FLW-0963] 209 scan links over 150 um buffered at their driver
    repair_design: 138 slew and 42 capacitance violations; 135 cells resized, 151 buffers
    repair_timing (setup, 20% of the failing endpoints):
         0 | -2.108 ns | StTNS -1198.2 | EnTNS -1801.5 | 2298 endpoints
     final | -1.740 ns | StTNS  -744.2 | EnTNS -1123.8 | 1807 endpoints
    hold: 3,950 endpoints, worst -2.248 ns (scan inputs of u_refs); 3,942 hold buffers, worst hold +0.080 ns

On the tree database (4_cts.odb), at placement parasitics (own probe scripts, one core each)::

    tt: 4 of 30,931 register and SRAM clock pins over 150 ps, worst 0.194 ns (an SRAM clk1 pin)
    ss: core_clk reaches its 30,872 registers at 6.0 to 9.5 ns, 19,664 of them at 7.5 to 8.0 ns;
        the latest are in u_refs (6.27 to 9.52 ns) and the source block register (6.95 to 9.32 ns)

The split did in the flow what the trial on R18's tree showed: 4 clock pins over the typical-corner
limit, where R18's tree had 2,010. It cost hold buffers. R18's tree needed 1,665 for 2,207 hold
endpoints, R19's 3,942 for 3,950. The misses are on scan links. Of the 30,903 links on the tree
database, 20,121 join flops on one clock-tree net and 337 join two groups of one split net, all of
these within 0.3 ns of each other at ss; the other 10,445 join flops under different tree nets, and
1,943 of those are clocked more than 0.3 ns later at the capturing flop (1,548 more than 0.6 ns).
The chains visit the clock nets by distance only, and the split cut them into 6,651 groups of at
most 12, so a chain now changes net about every dozen flops and often lands on a branch that is
clocked later. A scan link has a short data path and setup to spare even where the capturing flop
is clocked earlier, so ordering the groups such that the clock arrival falls along the chain would
remove most of these misses; that is for the next tree.

The failing endpoints on the tree database are not one path. At ss with placement parasitics
(own probe, every register and SRAM input), 3,017 endpoints miss, and the worst of each unit lies
between -1.35 and -1.76 ns: the predictor's output register -1.757 ns (185 endpoints, 73 of them
beyond -1 ns), its chroma and 8x8 setup parts -1.63 and -1.51, enc_seq's own registers -1.757, the
reference edges -1.63, the level coder -1.57, the 8x8 loop -1.55 (923 endpoints, 205 beyond -1 ns),
the cost unit -1.50, the DC transform -1.51 and the 4x4 loop -1.48. The pipeline stage in the
predictor that R18's record named as the candidate fix would move the worst figure by about 0.13 ns
only, since the other units follow close behind.

Global routing
--------------

Global routing took 1 h 56 min at twelve threads (pin access 324 s, routing 595 s, the timing repair
4,915 s with hold)::

    met1 65.23%  met2 51.53%  met3 40.83%  met4 18.40%  met5 22.97%   overflow 0 on every layer
    [INFO GRT-0018] Total wirelength: 30581096 um
    repair_design: 456 slew and 94 capacitance violations; 406 cells resized, 294 buffers in 508 nets (667 s)
    repair_timing -setup_margin 0.05 -hold_margin 0.08 -repair_tns 20:
         0 | -4.316 ns | StTNS -3596.0 | EnTNS -4474.9 | 3925 endpoints
     final | -2.162 ns | StTNS -2605.9 | EnTNS -3140.6 | 3435 endpoints
             (34 buffers removed, 448 inserted, 3,745 cells resized, 620 pin swaps, 5 clones)
    hold: 90 endpoints; 91 hold buffers, worst hold +0.080 ns
    antenna repair with the 30% margin (278 s): 8,011 violations, then 3,186, 1,489, 797, 476, 357,
    216, 173, 126 and 117 in its rounds
    [INFO ANT-0002] Found 62 net violations.

The worst setup slack stayed at -2.176 ns from about the 3,000th of the repair's 5,000 iterations
on, while the total went on falling; R18's repair on its own tree ended at -2.286 ns.

At 14:39, as detailed routing began, the run was stopped and started again at the same commit with
fifteen threads, since the probes beside it had ended; every stage through global routing reported
"inputs unchanged". The first stop was sent to a process group that did not exist, so the first
run's detailed routing ran on beside the new one for about 80 s, until its own process group was
ended. Its exit renamed the stage's log, which was then put back under the name that the running
stage writes to. The routed database is the second run's alone.

Detailed routing
----------------

Detailed routing took 59 minutes at fifteen threads and ended without violations after nine
passes::

    [INFO DRT-0199]   Number of violations = 264669.   (pass 0)
    [INFO DRT-0199]   Number of violations = 144037.   (pass 1)
    [INFO DRT-0199]   Number of violations = 130761.   (pass 2)
    [INFO DRT-0199]   Number of violations = 13292.    (pass 3)
    [INFO DRT-0199]   Number of violations = 725, 48, 7, 7   (passes 4 to 7)
    [INFO DRT-0199]   Number of violations = 0.        (pass 8)
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 24457173 um.  Total number of vias = 2951455.
    met1 8.80 m, met2 7.60 m, met3 6.19 m, met4 1.57 m, met5 0.30 m
    [INFO ANT-0002] Found 1167 net violations.
    [INFO ANT-0001] Found 1578 pin violations.

The antenna nets after detailed routing are about as many as R18's (1,202) and R17's (1,418): the
repair at global routing leaves 62, and the detailed routes break the rule on the rest. The repair
after detailed routing stays off (route.mk, review row R30). Fill started at 15:39 and the final
report at 15:45.

The project's steps and the sign-off command
--------------------------------------------

Fill, extraction and the final report followed, and the GDS merge ended before 15:54. The final
report counts 30,911 flops, 257,454 other logic cells, 83,570 timing-repair buffers, 13,417 other
buffers, 6,961 clock buffers, 3,731 clock inverters, 202 clock gates, 28,698 antenna diodes,
141,150 well taps and 1,115,113 fill cells. `make signoff` then started the sign-off command
(`signoff run signoff/venc.toml -j 4`) with the project's steps beside it. By 16:02 the steps had
printed::

    == handoff          venc.gds, venc.lef, venc.v, venc.spef, venc_slow.lib and venc_fast.lib written
    == check-withdrawn  check-withdrawn: pass
    == four-state       FOUR-STATE PASS
    == fetch-latency    FIGURE fetch_latency 3, PASS nbr_store
    == loop-latency     FIGURE loop_latency 12, UNIT PASS loop_latency
    == final-checks     utilization: placed cells 3382245 um2 over a free core of 10635279 um2 = 31.8%
                        WAIVED utilization of the sizing cell area 25.0% is not 46%: ...
                        (running)

and the command::

    N/A   lock         (the clone sits outside the project's usual place: nothing to compare)
    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 61 s
            fail cells: 3.249e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
    PASS  bench        16 of 16 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  structure    6 of 6 items passed, 194 s

The working session ended there, and every run with it, so that part of R19 gave no verdict.

`make signoff` to its end
-------------------------

The build folder survived into the next working session. In it, `make signoff FLOW_CORES=14
SIGNOFF_RUN_CORES=4` at commit 959ecad, whose flow inputs equal cf90bc7's, started at 16:54 and
ended at 20:17 (3 h 23 min). Every stage printed "inputs unchanged"; the flow's date rules merged
the GDS again (the run-time platform copy was newer than it), 42 s. The sign-off command and the
project's steps then ran on the final layout of cf90bc7. This is the first `make signoff` of the
project that ran every step and the whole command to a verdict, in one build folder, over two
working sessions.

The project's steps all passed (the lines of the first part as above)::

    == handoff          venc.gds, venc.lef, venc.v, venc.spef, venc_slow.lib, venc_fast.lib,
                        venc_func.sdc, venc_shift.sdc
    == check-withdrawn  check-withdrawn: pass
    == four-state       FOUR-STATE PASS
    == fetch-latency    FIGURE fetch_latency 3, PASS nbr_store
    == loop-latency     FIGURE loop_latency 12, UNIT PASS loop_latency
    == final-checks     utilization: placed cells 3382245 um2 over a free core of 10635279 um2 = 31.8%
                        WAIVED utilization of the sizing cell area 25.0% is not 46%: the 46% outline
                        overflows global routing (run R10); the flow uses 25% (run R13) until the
                        datapath is smaller
                        routing: 428910 routed nets, wires checked against met1 to met5
                        supply: VDD has 60 pins on 60 strap ends (VSS the same)
                        scan: chains 0 to 6 have 4407 or 4408 flops on core_clk, chain 7 59 on transport_clk
                        check-floorplan: pass
    == scan-final       chains 0 to 6: 4407 or 4408 long, measured so, 200 or 201 bits checked, 0 mismatches
                        chain 7: length 59, measured 59, 4549 bits checked, 0 mismatches
                        SCAN PASS
    == clock-report     (func mode; shift gave the same lines)
        CLOCK corner slow mode func
        source_inputs    core_clk              33        6.833        6.883     0.050
        source_ready     core_clk               1        6.862        6.862     0.000
        bitstream_ready  transport_clk         44        0.556        1.733     1.177
        bitstream_out    transport_clk         34        1.474        1.733     0.259
        all_registers    core_clk           30872        5.938        9.375     3.437
        all_registers    transport_clk         59        1.474        1.733     0.259
        CLOCK slew: 13308 nets, 61912 pins, worst 1.018 ns against 1.500 ns, 0 over
        CLOCK corner fast mode func
        all_registers    core_clk           30872        2.422        3.716     1.293
        CLOCK slew: 13308 nets, 61912 pins, worst 0.714 ns against 1.500 ns, 0 over

The columns of the clock report are group, clock, registers, earliest and latest clock arrival (ns)
and their spread, at the flow's extraction (6_final.spef).

The sign-off command (`signoff run signoff/venc.toml -j 4`, signoff 1.6d) printed, in its order (the
reason of each open row left out, long item lists cut)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (the clone sits outside the project's usual place: nothing to compare)
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 68 s
            fail cells: 3.249e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  structure    6 of 6 items passed, 263 s
    PASS  crossings    7 of 7 items passed, 603 s
    PASS  equiv        6 of 6 items passed, 604 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  placement    4 of 4 items passed, 1427 s
    PASS  grid         7 of 7 items passed, 4253 s
    PASS  lvs          10 of 10 items passed, 4532 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
    OPEN  antenna      0 of 1 items passed, 5052 s
            fail nets: 1167 nets break an antenna rule: _000321_ on met3 at
                 u_cavlc.gather.g1_level[5]$_DFF_P_/D (ratio 1083.12, at most 400.00), ...
    PASS  macros       7 of 7 items passed, 5273 s
    PASS  gatesim      24 of 24 items passed, 6066 s
    PASS  power        4 of 4 items passed, 7416 s
            note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and
            power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  mutants      2 of 2 items passed, 7595 s
    FAIL  drc          3 of 4 items passed, 7971 s
            fail rule/m5.2: 1 of 'm5.2 : min. m5 spacing : 1.6um' at (812.70, 1123.58) in venc
            note: density was not checked
    PASS  ir           2 of 2 items passed, 9083 s
    FAIL  rtl          7 of 8 items passed, 9326 s
            fail pending/*: nothing fails under the pending row venc:rtl: remove the row
            note: not a full proof: 3907 of 96890 compare points rest on 20000 random cycles
    OPEN  electrical   6 of 19 items passed, 9502 s
            fail slew/func/ss_100C_1v60: 4370 pins over; worst _384417_/X 4.126 ns (at most 1.484)
            fail capacitance/func/ss_100C_1v60: 419 pins over; worst place151621/X 528.9 fF (at most 353.4)
            fail slew and capacitance at tt: 131 and 16 pins over; at ff: 3 and 4
                 (u_nbr_store.u_cs.u_ram/dout0[11] 30.82 fF, at most 27.56)
            fail port_buffers: 6 ports meet logic with no buffer or pad between: core_rst_n,
                 scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 1 more
            (shift mode the same)
    PASS  parasitics   3 of 3 items passed, 9517 s
    OPEN  slack        41 of 45 items passed, 9522 s
            fail recovery/func/ss_100C_1v60: -0.46184 ns, core_rst_n to
                 u_core_reset_sync.stage[0]$_DFF_PN0_/RESET_B; 2 of 2753 endpoints miss
            fail setup/func/ss_100C_1v60: -3.9286 ns, u_enc_seq.req_nxn_8x8$_DFFE_PP_/Q to
                 u_enc_seq.u_pred.pred[136]$_DFFE_PP_/D; 2480 of 62430 endpoints miss, by 2111 ns in all
            fail hold/func/ss_100C_1v60: -0.007689 ns, u_enc_seq.u_r4.recon[145] to
                 u_enc_seq.u_refs.chroma_bottom[25]; 1 of 62418 endpoints miss (shift mode the same)
            note: paths that touch sky130_sram_1kbyte_1rw1r_32x256_8 are estimates: the timing
            views are typical only
    PASS  corners      12 of 12 items passed, 9530 s
    PASS  exceptions   3 of 3 items passed, 10847 s
    OPEN  clocks       15 of 16 items passed, 10848 s
            fail port_skew/func/ss_100C_1v60/core_clk: 0.82427 ns (at most 0.5),
                 u_enc_seq.u_lvl.staged[196]$_DFF_P_/CLK at 6.265, mean 7.089; 3 of 48 port registers over
    PASS  constrained  19 of 19 items passed, 10848 s
    PASS  sdc          21 of 21 items passed, 10848 s
    FAIL  routing      5 of 6 items passed, 11783 s
            fail rules/Metal_Spacing/met5: 2 in routing/violations.txt: net163961 at 812.705 1123.700 um,
                 net163961 at 812.705 1124.380 um
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/*: nothing fails under the pending row venc:goals: remove the row
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for venc: run once with --record, and commit it
    figures: bench_mb_cycles=806 bench_lanes=16 synth_cells=3.377e+05 die_area_um2=1.2618e+07
             cell_area_um2=3.3822e+06 wire_length_um=2.4457e+07 power_mw=311.02 period_ns=13.333
             setup_slack_ns=-3.9286 hold_slack_ns=-0.007689 mb_cycle_budget=1406
    SIGNOFF FAIL venc (not signed off): 19 passed; failed: rtl, routing, drc, goals; open: size,
    antenna, slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

What the lines show:

- Four checks failed outside the pending list. Two of them, rtl and goals, fail only because their
  pending rows no longer cover a miss: the proof against the RTL now passes on the final netlist
  (3,907 of 96,890 compare points on random cycles; R17's layout left 8,588 register next states
  unshown) and the goals pass, so both rows are removed. The other two are one new miss: net163961
  steps up 1.36 um on met5 at x 811.21 um and back down at 814.20 um, and the two legs of that U
  stand 1.39 um apart inside the net, under the deck's 1.6 um met5 spacing (m5.2). The router ended
  its last pass without violations; the command's routing check and the kit's deck both find it.
  It gets the rows venc:drc and venc:routing. Everything else in the deck passed (density is not
  checked by the command).
- LVS, the drop, power, gate simulation, equivalence, mutants, crossings and placement pass on this
  layout.
- Clock-pin slew at tt passes, worst 79.9 ps (R17: 14,096 of 30,911 pins over), the gain of the
  register split (review row R31). The port registers of core_clk miss the 0.5 ns window at ss:
  3 of 48 are up to 0.824 ns early.
- Setup at ss is -3.929 ns on 2,480 endpoints (R17: -4.224 ns on 2,623), the worst path from
  req_nxn_8x8 into the predictor's output register as before. Hold misses on one endpoint at ss by
  7.7 ps and is met at tt and ff (R17: misses at all three corners).
- Recovery at ss misses by 0.462 ns from core_rst_n to the first synchronizer stage. The reset's
  input delay counts from the mean clock arrival at the registers (7.44 ns at ss) and the port's
  set_max_delay of one period from time zero, so the budget is spent before the pin; the port path
  to the bypass mux misses by 0.844 ns in the same way. Input delays on the reset ports without the
  reference pin would mend both. That change is not made here, since constraints/func.sdc is an
  input of every stage and a change to it rebuilds the whole layout.
- The electrical check lists 4,370 slew and 419 capacitance misses at ss on the routed wires, and
  six input ports that reach logic with no buffer.
- The command's antenna check lists the same 1,167 nets as the router's check after detailed routing.
- runs/signoff.csv is not written: the run had no --record, and the engineering-change stage (run
  R20) moves the figures, so the record waits for the first layout that has it.

What R19 leaves for the next layout: the scan chains ordered so that the clock arrival falls along
each chain (3,942 hold buffers on scan links after the split), the clock arrival spread of 6.0 to
9.5 ns at ss, the antenna nets made by the detailed routes, and a timing repair on the routed layout
at extracted parasitics, since no single unit holds the clock back.

The routed layout (runs/r19_layout.png, from 5_2_route.odb by `make pictures PICTURE_ROUTED=1`):

.. image:: r19_layout.png
