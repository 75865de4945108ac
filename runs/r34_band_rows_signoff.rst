R34: finish and sign-off of R33's layout (band rows)
=====================================================

R33's routed layout (RTL frozen at 510583d, flow at b73c45c, detailed routing with no violations)
is taken through the finish stage and `make signoff` (commit 36cdcb4,
`make signoff FLOW_CORES=8 SIGNOFF_RUN_CORES=4 SIGNOFF_RECORD=1`; R33's results copied into the
flow's base variant, whose stage-input digests matched the committed scripts, so that only the
finish stage ran). Figures of paths that touch the SRAMs rest on the SRAM's typical-only view and
are estimates.

The sign-off command again did not reach a verdict: the kernel stopped its process for want of
memory after about two hours (14:40 to 16:41; its process held 23.4 GB, with four checks and their
tools beside it and nothing else of size running). The Makefile's default of two parallel checks
(SIGNOFF_RUN_CORES) was set for this reason in R16 and should not have been raised. What it printed
is below; a second run of the timing checks alone at two parallel checks follows.

Finish stage
------------

`make finish FLOW_CORES=8`, 14:22 to 14:39: fill, the flow's final report (504 s) and the GDS. The
final database holds 775,429 instances: 410,369 fill cells, 61,826 taps, 16,252 antenna diodes,
13,555 timing-repair buffers, 5,053 clock buffers, 3,147 clock inverters, 200 clock gates and
29,934 flip-flops. The flow's own IR report at its default switching activity (1.81 W in all) gives
0.180 V (10.0%) worst drop on VDD and 0.174 V on VSS; that is not the sign-off command's figure.

Sign-off command, four checks at a time (stopped)
-------------------------------------------------

::

    N/A   rebuilt, frozen
    PASS  lock, design (14 of 14), size, bench (15 of 15), structure, coverage, equiv (6 of 6, with
          scan_en and test_mode at 0; scan outputs not compared), placement (4 of 4), grid (7 of 7),
          gatesim (22 of 22), macros (7 of 7)
    OPEN  antenna      514 nets break an antenna rule; worst listed _000180_ on met2 at
                       u_enc_seq.u_quant.issue_mf[9] (ratio 683.47 against 400)
    not reported: crossings, power, parasitics, corners, slack, electrical, clocks, ir, drc, lvs,
                  routing, rtl, sdc, constrained, exceptions, mutants, levels, goals, faults, record

The 514 antenna nets are spread over the units (no unit holds more than 14); R31's layout had 647.

The command's timing tool had written its reports for func mode at ss and ff and for shift mode at
ff before the stop (its folder timing/, under the command's log folder); read from those
(sta.tsv, one row a timing check), not a verdict of the command:

- setup at ss, func mode: -2.397 ns, u_enc_seq.u_cost.best4_mode[1] to u_enc_seq.u_pred.pred[135];
  1,740 negative checks, -751.1 ns in all (R32: -6.403 ns)
- hold at ss: -0.203 ns into u_enc_seq.u_refs.chroma_right[137] from u_enc_seq.u_r4.recon[77]
  (21 negative checks); at ff -0.084 ns on the same path (14) in both modes (R32: -4.026 and
  -1.430 ns)
- setup at ff: met (2.944 ns at worst) in func mode

The worst setup path runs 14.5 ns from the launching clock pin to D through 20 cells. Five of them
take over 1.1 ns each, with output slews of 0.9 to 1.6 ns: the flop's Q (sdfrtp_1 at 102.6 fF),
_367293_ (nor2_2, 69.6 fF), _367540_ (nand2_1, 80.6 fF), _451228_ (inv_2, fanout 9, 116.6 fF) and
_457056_ (a22oi_1 at the D pin, 47.7 fF): small cells on nets of 50 to 120 fF, from the cost unit's
mode choice into the prediction unit. The launching flop stands at (663, 770) um, the middle of the
path near x 950 um, y 1,850 um, and the capturing flop at (1,618, 1,871) um, in the band's north
middle (review row R48): about 2 mm of Manhattan distance. The hold path (u_enc_seq.u_r4.recon[77]
at (1,242, 1,673) um to u_enc_seq.u_refs.chroma_right[137] at (1,196, 1,714) um) lies in the same
area. Locations read from the final database by an odb script of the session.

Sign-off command, timing checks alone
-------------------------------------

`signoff run signoff/venc.toml --only slack,electrical,clocks,crossings,power,ir,corners,parasitics
--out build/signoff/r34-timing -j 2`, started at 16:44 on the same layout and commit, nothing else of
size beside it until 17:37 (then the layout checks below, at the lowest priority for the kernel's
memory killer)::

    PASS  power        4 of 4
    PASS  crossings    10 of 10 (R32: 7 of 9); the reset bypass in shift mode listed with its reason
    PASS  parasitics   3 of 3
    PASS  corners      12 of 12
    OPEN  slack        38 of 45: setup -2.3968 ns at ss in func mode, u_enc_seq.u_cost.best4_mode[1]
                       to u_enc_seq.u_pred.pred[135], 1,740 of 60,487 endpoints, 751.1 ns in all;
                       hold -0.2032 ns at ss, -0.1612 at tt, -0.0840 at ff, u_enc_seq.u_r4.recon[77]
                       to u_enc_seq.u_refs.chroma_right[137] (21, 36 and 14 endpoints; the same in
                       shift mode)
    OPEN  electrical   8 of 19: slew 5,929 pins over at ss (worst _264974_/A and ANTENNA_4372/DIODE
                       3.689 ns against 1.5), 63 at tt; capacitance 934 pins over at ss (worst
                       _301022_/Y 507.2 fF against 334.2), 15 at tt, 2 at ff (worst
                       u_nbr_store.u_rb0.u_ram/dout0[7] 38.63 and 33.81 fF against 27.56); 10 ports
                       meet logic with no buffer
    OPEN  clocks       14 of 16: core_clk port registers 0.926 ns from the mean arrival at ss in func
                       mode (3 of 48, worst u_enc_seq.u_src.block[3416], at most 0.5) and 1.401 ns
                       in shift mode (138 of 29,875, at most 1.2)
    PASS  ir           2 of 2: 0.892% on VDD (16.1 mV at clkbuf_split_5166) and 0.838% on VSS
                       (15.1 mV), at most 3%, static, fed at the 44 pin shapes of each supply on met5
    SIGNOFF PARTIAL; figures: power 258.7 mW (SRAMs 88.9 mW, clock 92.7 mW), clock-pin slew
                       148.9 ps, port skew 1.401 ns; setup slack at tt +2.158 ns and at ff +2.944 ns

Against R31's layout (run R32) the worst setup path gained 4.0 ns and the endpoints that miss fell
from 2,249 to 1,740; hold at ff from -1.430 ns to -0.084 ns; slew misses at ss from 7,365 to 5,929.
Timing is still far from closed: no repair has seen the routed wires, since the repair stage on the
routed layout (flow/eco.tcl) is not in the flow's path to the final database.

Sign-off command, layout checks alone
-------------------------------------

`signoff run signoff/venc.toml --only drc,lvs,routing,rtl,sdc,constrained,exceptions --out
build/signoff/r34-layout -j 1`, started at 17:35 beside the timing run, with the kernel's memory
killer pointed at it first (oom_score_adj 1000)::

    FAIL  drc          3 of 4 items passed, 5000 s
            fail pending/*: nothing fails under the pending row venc:drc: remove the row
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 6710 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)

The kit's DRC deck finds nothing on R33's GDS (R31's: 39 m1.2 and one m2.2 marker in the band's
north middle), so the only failure is the open-item row that described R19's marker; the row is
removed. LVS passes with the SRAMs as black boxes. The run was stopped at 19:50, before landing,
while the routing check was checking its tile 37 again in parts (tile37-1, tile37-2); routing,
rtl, sdc, constrained and exceptions were not reported from this layout. The tool's own report of
that tile (routing/tile37.rpt, 87 markers; tile37-1.rpt, 39 Metal Spacing and one NS Metal) lists
li1 spacing markers whose only source is one net each (prebuf_231797_0_* nets) at x 1,144.66 to
1,144.83 um; they were not read further, and the kit's DRC deck finds no marker on the GDS.

Project steps beside the command
--------------------------------

================  ======  =================================================================================
Step              Result  Figures
================  ======  =================================================================================
handoff           built   GDS, LEF, netlist, SPEF at three rules, Liberty at ss, tt and ff, SDC per mode
handoff-check     fail    layout against abstract, DEF and netlist pass; the models' port slacks at the
                          small top differ from the block's own by more than 20 ps on 49 of 172 at ss
                          (largest 0.1093 ns setup, 0.1143 ns hold), 40 at tt, 24 at ff (R32: 43, 32, 19)
check-withdrawn   pass
four-state        pass    1,363 checks, no unknown control output
fetch-latency     pass    3 cycles
loop-latency      pass    12 cycles
final-checks      fail    check-floorplan on the final database: netlist cells 2,054,144 um2 with the
                          10.3% placement-buffer allowance are 47.8% of the free core, over the 46%
                          target and its 1-point tolerance (placed cells 51.6%); macros, halos, routing
                          layers, supply pins and the eight chains pass
scan-final        pass    every chain shifts on the final netlist (8 chains, 0 mismatches)
clock-report      pass    clock-tree slew at most 0.931 ns at ss, 0 of 55,203 pins over 1.5 ns (R32: 26
                          over); core_clk at its registers 4.069 to 7.028 ns at ss, 1.744 to 2.885 ns
                          at ff
================  ======  =================================================================================

Utilization of the final database
---------------------------------

The same check passes on this layout's placement (3_place.odb: netlist cells 1,951,186 um2, 45.4%
with the allowance) and fails from global routing on (5_1_grt.odb: 2,054,144 um2, 47.8%). Of the
102,958 um2 added there, 40,669 um2 are the antenna repair's 16,252 diodes; the rest is cells that
repair_design and repair_timing sized up and the tree's clock inverters, which the check counts
since it leaves out only buffers and delay cells. The allowance was sized on a placement (commit
3121544), so the final database reads over the target by the cells that routing-stage repairs add.
The check is left as it is and the miss stands.

Hand-off models and the ports
-----------------------------

Read from the final database (an odb script of the session, not in the repository): 62 of the 80
ports that meet one buffer have that buffer more than 500 um from the pin, up to 1,797 um
(scan_out[5]); src_ready's output buffer stands 1,764 um from its pin and the bitstream outputs'
1,400 to 1,640 um. scan_in[2] to scan_in[6] drive a scan flop's SCD with no port buffer, over nets
of 1.1 to 1.8 mm that the antenna repair gave 30 to 55 diodes each; core_rst_n, transport_rst_n
and test_mode meet two or three cells. These are the ports whose model slacks differ most from the
block's own: the read-back script's own note says that a port driving a long net straight from its
pin can miss the 20 ps, since the model gives the top one lumped capacitance. The mend is in the
flow (port buffers held beside their pins, and a buffer on each scan input), not in the check.

Pictures: r34_layout.png (the final database with its signal wires, `make pictures PICTURE_ROUTED=1`,
scaled to 800 pixels with ImageMagick).
