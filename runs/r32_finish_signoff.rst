R32: finish and sign-off of R31's layout, the crossing faults it showed, and trial hot1
=======================================================================================

R31's detailed routing (RTL frozen at 510583d, flow at fee7c02) is taken through the finish stage
and `make signoff` (commit a424811, `make signoff FLOW_CORES=8 SIGNOFF_RUN_CORES=4`). Figures of
paths that touch the SRAMs rest on the SRAM's typical-only view and are estimates.

The sign-off command did not reach a verdict: the kernel stopped its process for want of memory
after 5,624 s of checks (its process held 24.4 GB; the global-routing stage of R33, 8.4 GB at its
peak, and the command's own timing sessions ran beside it). What it printed before that is below;
the other checks were not reported from this run. A second run of the layout checks alone
(`signoff run --only ...` into a folder of its own) was stopped before its end; what it printed is
at the end of this record.

Finish stage
------------

Fill (410,897 cells), the flow's final report (9 min 21 s) and the GDS ran on 5_route.odb. The
final database holds 776,160 instances, 15,726 of them antenna diodes, 14,286 timing-repair
buffers, 5,051 clock buffers and 29,934 flip-flops. The flow's own IR report in that stage, at its
default switching activity (1.82 W in all), gives 9.88% worst drop on VDD and 9.58% on VSS; that is
not the sign-off command's figure, whose ir check did not report in this run.

Routing violations
------------------

All 104 violations that detailed routing left (R31: 58 met1 shorts, 39 met1 spacing, 6 met2 shorts,
1 met2 spacing) lie within x 976 to 1,551 um, y 1,503 to 2,002 um, 85 of them in the area of review
row R48 (x 1,000 to 1,750 um, y 1,500 um up); the nets with the most are _173885_ (13),
_173891_ (11) and _174502_ (10). Read from the router's report 5_route_drc.rpt.

Sign-off command (stopped)
--------------------------

::

    PASS  lock, design, size, structure, bench, coverage, equiv, placement, grid, gatesim (22 of 22),
          power (4 of 4), parasitics, corners (12 of 12)
    FAIL  crossings    7 of 9 items passed
    OPEN  antenna      647 nets break an antenna rule; worst listed _000208_ on met3 at
                       u_enc_seq.u_quant.issue_mf[70] (ratio 657.46 against 400)
    OPEN  electrical   6 of 19: slew 7,365 pins over at ss (worst _302260_/A1 and
                       ANTENNA_9828/DIODE 8.245 ns against 1.5), 773 at tt, 319 at ff; capacitance
                       1,025 pins over at ss (worst _300995_/Y 955.5 fF against 334.2), 37 at tt, 7 at ff
    OPEN  slack        38 of 45: setup -6.4025 ns at ss in func mode, u_enc_seq.bstate[7] to
                       u_enc_seq.u_refs.setup_top[17], 2,249 of 60,487 endpoints, 1,589 ns in all;
                       hold -4.0257 ns at ss, -2.4547 at tt, -1.4303 at ff, u_enc_seq.u_r4.recon[35]
                       to u_enc_seq.u_refs.chroma_right[85] (167, 283 and 259 endpoints)
    not reported: rtl, macros, ir, lvs, drc, routing, clocks, sdc, constrained, exceptions,
                  mutants, levels, goals, faults, record

Both timing misses have the cause that R31 read on the global routes (review row R48). 4.94 ns of
the setup path is one o211ai_4, _300739_, driving 628.6 fF at a 6.67 ns slew. The hold path's
capture clock passes clkbuf_2_3_0 of u_enc_seq.u_refs.g_comp[1].g_rows[2].rows_clk, whose net
carries 1.19 pF at ff, so that the next buffer (clkbuf_split_4745) takes 1.51 ns. These are the
detoured nets of the band's north middle.

The crossing check failed twice:

- Chain 7 ends on u_bs_out.u_core_reset_copy.chain[0], the first stage of the core reset's copy into
  the transport domain, so that stage also drives scan_out[7]. The stitching script kept first
  stages off a chain's end only where D came straight from a flop of the other clock; this one
  takes the core reset through reset_sync's test-mode bypass mux.
- In shift mode, test_mode held at 1 passes each reset port through that bypass to every flop of
  its domain: 2,802 crossings had no entry (2,743 from core_rst_n and 57 from transport_rst_n into
  their own domains, one each into the other).

Mends (commit 75fffab): signoff/venc.toml has an entry of scheme other for the two reset ports in
shift mode, with its reason; `signoff run --only crossings` on this layout with it passes 9 of 10
items, the one left being the chain end. flow/scan_stitch.tcl follows D back through up to three
levels of logic and also steps past the later stages of a three-flop synchronizer. Stitched again on
R31's skip-io placement (3_1_place_gp_skip_io.odb), the committed script ends chain 7 on
u_core_reset_copy.chain[0], as the flow did, and the new one on u_bs_out.read_ptr[2]; chains 0 to 6
end on the same flops. On R31's placed database the new script also steps past
u_bs_out.u_write_ptr_sync.chain[4] (a middle stage), where the old one does not look. The mend
takes effect at the next placement (R33's chain 7 ends on u_bs_out.read_ptr[2]).

Project steps beside the command
--------------------------------

================  ======  =================================================================================
Step              Result  Figures
================  ======  =================================================================================
handoff           built   GDS, LEF, netlist, SPEF at three rules, Liberty at ss, tt and ff, SDC per mode
handoff-check     fail    layout against abstract, DEF and netlist pass; the models' port slacks at the
                          small top differ from the block's own by more than 20 ps on 43 of 172 at ss
                          (largest 0.2255 ns setup, 0.1713 ns hold), 32 at tt, 19 at ff
check-withdrawn   pass
four-state        pass
fetch-latency     pass    3 cycles
loop-latency      pass    12 cycles
final-checks      fail    check-floorplan on the final database: netlist cells 2,051,244 um2 with the
                          10.3% placement-buffer allowance are 47.7% of the free core, over the 46%
                          target (placed cells 51.7%); macros, halos, routing layers, supply pins and
                          the eight chains pass
scan-final        pass    every chain shifts on the final netlist
clock-report      fail    clock-tree slew 26 pins over 1.5 ns, worst 4.387 ns at clkbuf_split_4746/A
                          (the net of ANTENNA_12631) below u_enc_seq.u_refs.g_comp[1].g_rows[2]
================  ======  =================================================================================

The hand-off models' differences were within 17 ps on R26's tree database at placement parasitics;
on this routed layout they are not, and the cause has not been read. The utilization figure of the
final database counts the tree's, repairs' and antenna cells that the allowance was not sized for.

Trial hot1
----------

R31's placement with a hard placement blockage on one row in four over x 1,000 to 1,750 um,
y 1,500 um up (63 rows), present through the skip-io and main global placements and taken out
before detailed placement (the tap cells stand in those rows, and detailed placement's check failed
with them in). Six threads; global routing of the placement in a session of its own with met1 and
met2 at 0.50 and 0.35, as R30's trials::

    placed: -0.583 ns, TNS -161.9 ns   (R30's c3: -0.615, -167.4)
    global routing of the placement after 20 extra passes: 6 gcell-layers over, all on met3
    (c3: 805), 18.99 m, 9 min 30 s

The flow now does the same (commit b73c45c, flow/band_rows.tcl), with the blockages added before
the main global placement only; R33 is that flow's run.

Pictures: r32_layout.png (the final database with its signal wires, `make pictures PICTURE_ROUTED=1`,
scaled to 800 pixels with ImageMagick).

Layout checks alone
-------------------

`signoff run signoff/venc.toml --only macros,ir,lvs,drc,routing,clocks,rtl,sdc,constrained,exceptions
-j 1` into a folder of its own, on the same layout. It was stopped at the end of the session, with
the routing check running; only the DRC deck's result had been printed::

    OPEN  drc          3 of 5 items passed, 3606 s
            fail rule/m1.2: 39 of 'm1.2 : min. m1 spacing : 0.14um' at (979.45, 1967.88),
                 (1309.97, 1951.27), (1457.16, 1946.17) and 36 more
            fail rule/m2.2: 1 at (1440.19, 1844.80)
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8
            note: density was not checked

The markers lie in the band's north middle, where the router's own last pass left its 104
violations (97 on met1, 7 on met2). macros, ir, lvs, routing, clocks, rtl, sdc, constrained and
exceptions were not reported from this layout.
