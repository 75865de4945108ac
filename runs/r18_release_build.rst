R18: make signoff from an empty build folder on a new machine
=============================================================

The machine had been replaced, and none of R17's results were left. R18 is `make signoff
FLOW_CORES=12 SIGNOFF_RUN_CORES=3` in a fresh clone whose build folder started empty, with a 24 GB swap
file added to the machine first (outside the repository; R17 ran out of memory without one). Twelve
threads leave three cores for trial runs beside it. It started at commit 2bd6dd0 at 03:52 and was
restarted once, at 05:08, at commit 3bf2c7e, as its tree stage began: the content digests of the stages
(scripts/stage_inputs.py) kept synthesis, floorplan and placement, and the tree stage ran with the
changed tree-builder arguments (below). Commit 265f536 (the antenna repair at global routing, review row
R30) was in the restart as well. The flow inputs of every stage are those of commit 3bf2c7e.

Synthesis, floorplan and placement
----------------------------------

Synthesis took 8 minutes (337,711 cells with the ten SRAMs, 4,050,430 um2 with the SRAMs: the same
netlist as R17's, whose flow inputs through placement are the same). Floorplan and placement took
67 minutes at twelve threads (global placement 31 minutes, the timing repair 23). The placement is
R17's to the figure::

    worst slack max -1.397    tns max -1028.806    worst slack min 0.166

The tree
--------

Trial trees on the database after global placement and resizing (3_4_place_resized.odb), built in
sessions of their own with the tree step's pre-tree hook and one core each, and measured at tt with
placement parasitics (register clock pins, all 30,931 with the SRAM clock pins)::

    clusters of 80 within 150 um (R17):  4,356 clock buffers and inverters, 1,074 leaf buffers;
                                         13,518 pins over 150 ps, worst 0.631 ns
    clusters of 20 within 50 um:         9,621 clock buffers and inverters, 3,972 leaf buffers;
                                          2,006 pins over 150 ps, worst 0.631 ns
    (the same with configure_cts_characterization -max_slew 0.3: the same tree)

The first line agrees with R17's routed figure from the sign-off command (14,096 of 30,911 over at
754 ps). Commit 3bf2c7e sets the clusters of 20 within 50 um in the tree step's hook, so that
config.mk, an input of every stage, stays as it was and placement is kept (review row R31).

The tree stage took 53 minutes (3,005 s in its hook, 2,666 s of it in the timing repair)::

    repair_design: 140 slew and 42 capacitance violations; 137 cells resized, 152 buffers
    repair_timing (setup, 20% of the failing endpoints):
         0 | -2.239 ns | StTNS -1171.9 | EnTNS -1767.5 | 2262 endpoints
     final | -1.732 ns | StTNS  -858.9 | EnTNS -1346.8 | 1992 endpoints
    hold: 2,207 endpoints; 1,665 hold buffers, worst hold +0.080 ns

R17's tree stage started its repair at -2.361 ns and ended at -1.705 ns with 1,354 hold buffers. The
reset synchronizer fixes of commits 69b86f4 and c21920d acted as tested (review rows R28 and R29)::

    [INFO FLW-0967] core_rst_n: 3 pins of moved cells put on their drivers' nets, 1 buffers between them removed
    [INFO FLW-0958] core_rst_n: 3 cells moved to the pin, 5 buffers removed, 9 relay buffers
    [INFO FLW-0968] test_mode: 2 loads, each on a chain of its own from the pin, 19 buffers

On the tree database (4_cts.odb), at tt with placement parasitics, 2,010 of the 30,931 register clock
pins are over 150 ps (worst 0.511 ns, mb_ctrl's record registers). They sit on the last level of the
gated clocks' trees, where an H-tree buffer at a branch point drives up to 16 registers over long
wires: one at x = 1,986 um drove record registers at x = 959 to 1,746 um. Commit d57a692 split the
registers of each clock-tree net into groups of at most 12 within 80 um with a clkbuf_8 each
(flow/clock_split.tcl; withdrawn from the flow again by the next commit until R18's sign-off run has
ended, so that R18's stages are kept, review row R31). Applied to a copy of R18's tree database, in a
session of its own::

    [INFO FLW-0970] 1766 clock-tree nets: registers split into 6651 groups, a sky130_fd_sc_hd__clkbuf_8 each
    tt: 4 of 30,931 clock pins over 150 ps, worst 0.193 ns (SRAM clock pins on register-tree leaves)
    ss: latest register clock arrival 9.52 ns (9.11 without the split); worst setup -1.81 ns (-1.74)

The split came after R18's tree and is not in R18's layout.

Global routing
--------------

At 07:49 the run was stopped as its detailed routing began and started again at commit 72a6db6 with
fourteen threads (`make signoff FLOW_CORES=14 SIGNOFF_RUN_CORES=4`): the flow inputs of every stage
at 72a6db6 are those of 3bf2c7e (the split had been withdrawn), so every stage through global routing
reported "inputs unchanged", and 72a6db6 runs the project's steps beside the sign-off command
(Makefile). Global routing at twelve threads took 1 h 48 min: pin access 511 s, routing 894 s::

    met1 65.47%  met2 51.55%  met3 41.64%  met4 19.31%  met5 25.09%   overflow 0 on every layer
    [INFO GRT-0018] Total wirelength: 30800516 um
    repair_design: 456 slew and 96 capacitance violations; 415 cells resized, 288 buffers in 513 nets (679 s)
    repair_timing -setup_margin 0.05 -hold_margin 0.08 -repair_tns 20 (3,721 s with hold):
         0 | -4.345 ns | StTNS -3831.5 | EnTNS -4853.4 | 4034 endpoints
     final | -2.286 ns | StTNS -3097.9 | EnTNS -3747.5 | 3683 endpoints
             (10 buffers removed, 301 inserted, 2,321 cells resized, 417 pin swaps, 4 clones)
    hold: 48 endpoints; 46 hold buffers, worst hold +0.081 ns
    antenna repair with the 30% margin (flow/post_global_route.tcl, 421 s): 8,897 violations, then
    3,778, 1,764, 939, 547, 399, 237, 194, 134 and 121 in its rounds, four warnings GRT-0243
    (nets that already have diodes); the check against the rules afterwards:
    [INFO ANT-0002] Found 70 net violations.

R17 read -4.230 ns before this repair and -1.964 ns after it, on its own tree; the worst endpoint
is again the predictor's output register (pred[136]). Its path from u_enc_seq.req_nxn_8x8 (on the
tree database, at placement parasitics, -1.74 ns) runs through the 8x8 line select and a three-tap
filter sum mapped as a chain of nand2, a21boi, o21ai and nor2 cells: 41 cells from the register's
output to the predictor's output register, 12 of them placement and repair buffers.

Detailed routing
----------------

Detailed routing (fourteen threads, from 07:50) took 72 minutes and ended without violations after
twelve passes::

    [INFO DRT-0199]   Number of violations = 274725.   (pass 0)
    [INFO DRT-0199]   Number of violations = 149769.   (pass 1)
    [INFO DRT-0199]   Number of violations = 136452.   (pass 2)
    [INFO DRT-0199]   Number of violations = 14825.    (pass 3)
    [INFO DRT-0199]   Number of violations = 909.      (pass 4)
    [INFO DRT-0199]   Number of violations = 106, 24, 11, 6, 6, 4   (passes 5 to 10)
    [INFO DRT-0199]   Number of violations = 0.        (pass 11)
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 24816716 um.  Total number of vias = 2942216.
    [INFO ANT-0002] Found 1202 net violations.
    [INFO ANT-0001] Found 1570 pin violations.

The margin of the repair at global routing took the antenna nets after detailed routing from R17's
1,418 to 1,202 (review row R30): the repair does not reach the cause, which is in the detailed
routes themselves, and the repair after detailed routing stays off (route.mk). Fill, extraction and
the final report followed (09:02 to 09:17), and the GDS merge ended at 09:19. The final
report counts 30,911 flops, 257,454 other logic cells, 80,896 timing-repair buffers, 6,961 clock
buffers, 3,731 clock inverters, 32,235 antenna diodes, 141,150 well taps and 1,125,388 fill cells
(R17: 3,145 clock buffers, 1,434 clock inverters, 16,317 diodes). The flow's vectorless supply
analysis gives a worst drop of 0.238 V on VDD and 0.242 V on VSS at the slow corner (3.21 W); the
sign-off command's drop check, with the workload's activity and the supplies fed at the strap ends,
is the one that counts (0.83% on R17's layout).

The RTL proof on the databases of the stages
--------------------------------------------

R17's sign-off run left 8,588 register next states of the final netlist not shown equal to the RTL,
where the same check passed on the synthesized netlist. To find the stage that changes this, the
command's rtl check ran alone (`--only rtl`, one core, a configuration outside the repository that
differs from signoff/venc.toml only in its odb entry) on R18's databases:

    2_floorplan.odb (scan flops in, chains not stitched): PASS, 3,883 of 96,893 points on random cycles
    3_place.odb (chains stitched, placement repair):      PASS, 3,873 of 96,893 points on random cycles
    4_cts.odb (tree, scan order, hold buffers):           PASS, 3,888 of 96,893 points on random cycles (2,641 s)
    5_1_grt.odb (repair at global routing, diodes):       PASS, 3,900 of 96,893 points on random cycles (2,354 s)

The check's search for register partners that names do not give stops after a fixed 30 minutes of
wall-clock time (the command's own limit, which patience does not scale), and R17's sign-off run
ran its rtl check while the machine had run out of memory (the kernel reclaiming pages at full load,
R17 record). That the search ran short there is a possible cause of R17's result, not a shown one:
no stage up to global routing changes the outcome, and the routed and final databases have not
been probed alone.

The flip-flop names of 1_synth.odb and 2_floorplan.odb are the same (31,111 flops and clock gates).

The project's steps and the sign-off command
--------------------------------------------

From 09:20, `make signoff` ran the sign-off command (`signoff run signoff/venc.toml -j 4`) with the
project's steps beside it. By 09:31 the steps had printed::

    == handoff          venc.gds and the other hand-off views written
    == check-withdrawn  check-withdrawn: pass
    == four-state       FOUR-STATE PASS
    == fetch-latency    FIGURE fetch_latency 3, PASS nbr_store
    == loop-latency     FIGURE loop_latency 12, UNIT PASS loop_latency
    == final-checks     utilization: placed cells 3266992 um2 over a free core of 10635279 um2 = 30.7%
                        WAIVED utilization of the sizing cell area 25.0% is not 46%: ...
                        scan: chains 0 to 6 have 4407 or 4408 flops on core_clk, chain 7 59 on transport_clk
                        check-floorplan: pass
    == scan-final       (running)

and the command::

    N/A   lock         (the clone sits outside the project's usual place: nothing to compare)
    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 62 s
            fail cells: 3.249e+05 cells (at most 1.14e+05), buffers and ties aside; 76000 planned
    PASS  bench        16 of 16 items passed, 153 s
    PASS  structure    6 of 6 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 473 s
    PASS  coverage     3 of 3 items passed, 526 s

The working session ends with this record, and every run with it, so R18's sign-off command gives no
verdict in it, and the scan shift and clock report of the routed netlist did not finish. The build folder holds the final layout (6_final.odb, .gds, .spef, .v); in the same
folder `make signoff` at a commit whose flow inputs are 72a6db6's keeps every stage and goes on with
the project's steps and the sign-off command alone. The register split of review row R31 changes the
tree step's inputs and waits until that run has ended. No final timing was taken on R18's layout in this session.

The routed layout (runs/r18_layout.png, from 6_final.odb by `make pictures PICTURE_ROUTED=1`):

.. image:: r18_layout.png
