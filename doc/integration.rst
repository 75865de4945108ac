Integration notes of the venc engine
====================================

venc is one intra encoder engine of Guadix-VENC, hardened as a single level on sky130hd at 75 MHz.
It holds ten sky130_sram_1kbyte_1rw1r_32x256_8 macros in two rows along its north and south edges,
with the logic in the band between them. The source stream enters at the west edge in the core
clock domain, and the bitstream leaves at the east edge in the transport clock domain. What is seen
at the ports is specified in the interface document (Interface of the venc engine), and the reasons
for the sizes below are in the engine specification (Guadix-VENC engine specification). We hand
over the views that ``make handoff`` writes from the final layout: the GDS, an abstract LEF, a
Liberty timing model and a SPEF for each of the ss 1.60 V 100 C, tt and ff corners (extracted at the
maximum, nominal and minimum rules), the netlist and a stand-alone SDC for each mode.
``make handoff-check`` reads them back as an integrator would.

Engines on the chip
-------------------

The chip must encode 244,800 macroblocks a second for 1080i60 or 1080p30, and its engines take the
pictures in turn. The number of engines follows from LANES, the width of the decision datapath,
which is a parameter of the RTL package. The budget and the worst case are cycles a macroblock.
The worst case at 16 lanes comes from the stage E unit bench, and the one at 8 lanes from the
top-level workload run.

=====  ======  =====  =======  ====================  ============================
LANES  Budget  Worst  Engines  Macroblocks a second  Cycles available at 75 MHz
=====  ======  =====  =======  ====================  ============================
16     1,000   816    4        61,200 each           1,225
8      1,300   1,257  5        48,960 each           1,532
=====  ======  =====  =======  ====================  ============================

The RTL sets LANES to 8, because stage E then meets its budget at the size nearest the plan. At
LANES = 8 the chip carries a fifth engine, and each of the five encodes every fifth picture. All
engines are the same hardened block with the same views.

Outline
-------

The outline is a 1.4:1 rectangle sized at 46% standard-cell utilization of the free core (the core
less the macro footprints). The standard-cell area is the one measured on the placement of run R26
(RTL of commit d9dac75), which mk/flow.mk keeps as FROZEN_CELL_AREA, and flow/outline.tcl derives
the die and the core from it. Coordinates in these notes have their origin at the die's south-west
corner.

=======================================  ============================================================
Figure                                   Value
=======================================  ============================================================
Die                                      3,062.68 by 2,189.60 um (6.706 mm2, 1.399:1)
Core                                     3,052.56 by 2,178.72 um, starting at (5.06, 5.44) um
Macro footprints                         1,907,126 um2, ten macros of 479.78 by 397.5 um
Standard cells the outline is sized for  2,179,200 um2, 45.9% of the free core
Largest die the sign-off limits allow    7,750,000 um2
=======================================  ============================================================

R26 itself ran on an outline sized from an estimate (3,072.34 by 2,195.04 um). The outline above
has not been built yet and will be fixed again when the revised RTL is frozen. The hand-off LEF is
the reference for the final size.

Pins
----

Signal pins sit on met3 on the west and east edges and on met2 on the south edge. No pin is on the
north edge. The west and east pins are kept inside the band, 20 um clear of the macro rows. The
south pins come out at the ends of the channels of the south row, outside the 5 um macro halos.
The ranges below are what flow/io_placement.tcl and flow/floorplan.tcl give on the current outline.
The pin placer chooses the exact places inside them, and the hand-off LEF gives those.

==============  =============  =====  ============================================================
Group           Edge           Layer  Ports and range (um)
==============  =============  =====  ============================================================
Source          west           met3   core_clk, core_rst_n, src_valid, src_ready, src_data[31:0]
                                      at y 452.94 to 1,736.66
Bitstream       east           met3   transport_clk, transport_rst_n, bs_valid, bs_ready, bs_last,
                                      bs_data[31:0] at y 452.94 to 1,736.66
Scan, west      south          met2   scan_in[3:0] and scan_out[3:0] at x 489.84 to 519.84, the
                                      channel between SB1 and RB4
Scan, middle    south          met2   scan_en, test_mode, scan_in[6:4] and scan_out[6:4] at x
                                      1,009.62 to 1,533.22, the opening between RB4 and RB2
Scan, east      south          met2   scan_in[7] and scan_out[7] at x 2,542.78 to 2,572.78, the
                                      channel between RB3 and LS1
Supply          west and east  met5   VDD and VSS at every met5 strap end (Power)
==============  =============  =====  ============================================================

The block routes signals on met1 to met5, and the abstract LEF covers each layer that it uses with
an obstruction over the whole outline. The chip therefore routes nothing across the block, and only its met5
supply straps continue through it.

Power
-----

The supplies are VDD and VSS, and the SRAMs' vccd1 and vssd1 are joined to them inside. The block
has met1 rails along the rows, met4 straps running north to south and met5 straps running east to
west over the whole die, macros included (flow/pdn.tcl). The met5 straps run to the west and east
die edges, and their ends are the block's only supply pins. The chip's met5 straps continue them on
the same tracks, so that every strap is fed from both ends.

==================================  ================================================================
met5 straps                         Value
==================================  ================================================================
Width                               3.2 um
Pitch of each net                   100 um
Spacing from a VSS to the next VDD  46.8 um
First strap                         VSS, centred 25.0 um above the core's south edge (y 30.44 um)
VDD straps                          centred 50 um above each VSS strap (y 80.44 um, 180.44 um and so
                                    on)
Straps on the current outline       22 of each net, the last VSS at y 2,130.44 um and the last VDD
                                    at y 2,180.44 um
Supply pins                         44 of each net, one at each strap end
==================================  ================================================================

The order of the nets (VSS first from the south) is the one pdngen laid out on R26's floorplan,
whose core starts at the same height. The chip must place the block so that its own VDD and VSS
straps on met5 meet these tracks at the west and east edges. If the block is mirrored about its
horizontal axis, the tracks are mirrored with it.

The sign-off limits hold the block's own static drop to 3% of the supply on each rail, 54 mV at
1.80 V. The sign-off command computes it at the typical corner in functional mode, from the
activity of the testbench's sustained workload on the final netlist, with each SRAM counted at 6 mW
on top of what its Liberty states. It feeds each net only at the block's pins on their highest
layer, which are the met5 strap ends. The drop of the chip's grid from its pads to those strap ends
adds to the block's and has to come out of the rest of the chip's budget. If the chip keeps the
sign-off command's default bar of 5% a rail, 2% (36 mV) is left for its grid up to the block's
edges.

Clocks
------

=============  ====  ==================  ==============  ========================  ================
Clock          Pin   Period              Shift period    Setup uncertainty         Hold uncertainty
=============  ====  ==================  ==============  ========================  ================
core_clk       west  13.333 ns (75 MHz)  40 ns (25 MHz)  0.4 ns (1.2 ns in shift)  50 ps
transport_clk  east  20 ns (50 MHz)      40 ns (25 MHz)  0.6 ns (1.2 ns in shift)  50 ps
=============  ====  ==================  ==============  ========================  ================

The two clocks are asynchronous in both modes, and the tester drives them from separate sources in
shift too. The only crossing of data is the bitstream FIFO, whose Gray pointers and reset copies
enter synchronizers inside the block. The block's SDC bounds the crossing paths to one core_clk
period without a hold check, and the chip only has to declare the two clocks asynchronous. Inside,
each clock pin drives a clkbuf_16 placed at the pin. The constraints assume a
sky130_fd_sc_hd__buf_4 in front of every input, clocks included, and limit the transition at every
pin to 1.5 ns.

The core tree reaches the registers and the SRAM clock pins several nanoseconds after the pin
(Release figures). The Liberty model carries that insertion delay in its arcs, because it is
written with propagated clocks from the extracted layout.

Resets
------

core_rst_n and transport_rst_n are active low. Each asserts asynchronously and is released through
a two-flop synchronizer in its own domain, and each domain's released reset is copied into the
other domain as well. No port accepts a transfer while the logic behind it is in reset. The outcome
at each port is specified in the interface document, section Resets.

===============  ======================================  ==========================================
Reset            Source port                             Bitstream port
===============  ======================================  ==========================================
core_rst_n       src_ready is 0 until the release, then  a presented word stays until taken, and an
                 words are discarded up to the next      open picture is closed by one all-zero
                 tag-11 word                             word with bs_last = 1
transport_rst_n  unaffected, macroblocks go on being     bs_valid is 0 at once, and nothing is sent
                 coded                                   until the first word of the next picture
                                                         that starts coding after the release
Both             as for core_rst_n                       as for transport_rst_n, with no closing
                                                         word
===============  ======================================  ==========================================

Either reset must stay asserted for at least 8 transport_clk cycles (160 ns) with both clocks
running. That covers the release synchronizer, the copy in the other domain and the settling of
the handshakes on the far side, as the engine specification derives in its section Resets.

The order is free. Either reset may be asserted or released at any time, whatever the other does,
and neither needs to be aligned to a clock edge. The testbench runs each reset alone and both
together at the minimum length, with a transfer in the first cycle after each release.

test_mode bypasses both synchronizers, so that in test each reset port clears the flops of its
domain directly. In functional use test_mode and scan_en must be held at 0.

Port budgets and loads
----------------------

================================  ====  ==========================  ==============  =================  =====
Ports                             Dir   Reference                   Max (ns)        Min (ns)           Load
================================  ====  ==========================  ==============  =================  =====
src_valid, src_data[31:0]         in    core_clk, mean arrival      8.7             0.5
src_ready                         out   core_clk, mean arrival      8.7             0.0                50 fF
bs_ready                          in    transport_clk, mean         9.0             0.5
                                        arrival
bs_valid, bs_data[31:0], bs_last  out   transport_clk, mean         9.0             0.0                20 fF
                                        arrival
scan_in[6:0], scan_out[6:0]       both  core_clk, mean arrival      6.667           0.533 in, 0.0 out  20 fF
scan_in[7], scan_out[7]           both  transport_clk, mean         10.0            0.8 in, 0.0 out    20 fF
                                        arrival
scan_en, test_mode                in    both clocks, mean arrival   6.667 and 10.0  0.533 and 0.8
core_rst_n                        in    core_clk at the pin         6.667           0.533
transport_rst_n                   in    transport_clk at the pin    10.0            0.8
================================  ====  ==========================  ==============  =================  =====

The table holds for the functional mode. In shift mode every port has half of the 40 ns cycle
(20 ns) and a minimum of 1.6 ns on inputs. The assertion of each reset must reach the flops it
clears within one cycle of their clock (13.333 or 20 ns, and 40 ns in shift), counted without clock
latency, and the resets have no removal check.

The delays of the data, scan and test ports are not counted from the edge at the clock pin. Once
the tree is built, the SDC takes as reference the clock pin of the block register whose arrival is
nearest the mean arrival of that clock over all the block's registers. The 8.7 ns of the source
port therefore start when the block's own registers see the edge. For the chip this means that the
registers on the far side of a port should be clocked at the block's mean arrival, and that their
paths to and from the pin then get the budgets of the table as plain delays. For example, with the
source port registers at about 6.4 ns after the core_clk pin at ss (R26's trial tree), the picture
buffer's launching register should see its edge at about 6.4 ns too. src_data must then reach the
venc pin within 15.1 ns of the edge at the pin, and must not change before 6.9 ns. A chip tree that
clocks that register earlier gives its path more setup time and takes as much off its hold margin.
The reset ports are asynchronous, and their delays count from the edge itself.

``make handoff`` writes each mode's SDC so that it stands alone. The reference arrival of each
clock is written out as a number for each corner, taken from the block's own timing of the final
layout, and no file of the build machine is sourced. The Liberty models are nominal, without the
5% derates of sign-off, because write_timing_model sets derates aside. The read-back compares them
with the block's own timing without derates, within 20 ps at every port, and reports how much slack
the derates would take.

Scan and test_mode
------------------

Every flop is a scan flop whose scan enable is scan_en (flow/scan.tcl), and the clock gates take
scan_en as their test enable. Eight chains are stitched by placement (flow/scan_stitch.tcl). Chains
0 to 6 shift on core_clk and have balanced lengths, and chain 7 shifts on transport_clk. No chain
crosses between the clocks, and none ends on the first stage of a synchronizer. Once the clock tree
is built, each chain keeps its flops and is reordered by leaf clock net.

======  =============  ========================
Chains  Shift clock    Flops a chain (run R19)
======  =============  ========================
0 to 6  core_clk       4,407 or 4,408
7       transport_clk  59
======  =============  ========================

A full load took 4,408 shift cycles on R19's layout (176 us at 40 ns), and the project's shift
simulation found no mismatch on any chain there. R19 is the first full pass, on the RTL frozen at
commit 4ba6e25. The chains of the revised RTL have not been counted on a layout yet.

The tester holds test_mode at 1 and both clocks run at 40 ns. scan_en is 1 while the chains
shift and 0 for a capture cycle, and the shift constraints time it and the capture paths at that
period. scan_out is 0 in functional mode.

SRAMs
-----

The block holds exactly ten sky130_sram_1kbyte_1rw1r_32x256_8 macros, placed by flow/floorplan.tcl.
The macros of each row stand 40 um apart, with the opening between the second and the third, and
the source buffers stand 30 um in from the core edge.

=====  =======================  ===========  ======  ==================================================
Macro  Instance                 Row, place   Orient  Contents
=====  =======================  ===========  ======  ==================================================
SB0    u_src_buf.u_sb0.u_ram    north, 1     MY      source macroblock, ping-pong half 0
CS     u_nbr_store.u_cs.u_ram   north, 2     MY      per-column modes, coefficient counts and kind
RB0    u_nbr_store.u_rb0.u_ram  north, 3     MY      row bank 0
RB1    u_nbr_store.u_rb1.u_ram  north, 4     R0      row bank 1
LS0    u_level_buf.u_ls0.u_ram  north, 5     R0      levels, ping-pong half 0
SB1    u_src_buf.u_sb1.u_ram    south, 1     R180    source macroblock, ping-pong half 1
RB4    u_nbr_store.u_rb4.u_ram  south, 2     R180    row bank 4
RB2    u_nbr_store.u_rb2.u_ram  south, 3     R180    row bank 2
RB3    u_nbr_store.u_rb3.u_ram  south, 4     MX      row bank 3
LS1    u_level_buf.u_ls1.u_ram  south, 5     MX      levels, ping-pong half 1
=====  =======================  ===========  ======  ==================================================

Places are counted from the west. The withdrawn 512x32 1RW+1R macro is used nowhere, and its name
is not written in these notes, because the build check below would find it here. The technology
setup (flow/platform.tcl) deletes its views from the run-time copy of the platform and stops if any
other file of that copy names it. scripts/check_withdrawn.sh then searches for the macro's exact
name, as a fixed string and in binary files too, in these places:

* every file of the checkout outside .git and build,
* every file of the run-time platform copy (build/platform),
* every file under build, links followed, whose name ends in .v, .sv, .odb, .def, .lef, .lib,
  .gds, .mk, .sdc or .json, which covers the netlists, databases and hand-off views.

It lists every file that names the macro and fails, or else prints ``check-withdrawn: pass``. It
runs in ``make ci`` before the flow, and in ``make signoff`` after the hand-off views are written.
It looks for that one name only, so a renamed view, or a SPEF or log file naming the macro, would
not be caught.

Bank map
--------

A macroblock column's reconstructed bottom row is 16 Y, 8 Cb and 8 Cr samples, 320 bits or exactly
ten 32-bit words. The row banks interleave by low-order address, the scheme that lets adjacent words
be read at once (H. Bustos Torres, "Arbitraje en el bus del sistema multiprocesador, GPU Theia",
section 2.4.1, "Memoria interleaved"). Word k (0 to 9) of column m is held by bank k mod 5, at row
2m + k div 5.

Word k holds bits 32k + 31 to 32k of the column's row. In that row Y sample i takes bits 10i + 9 to
10i, Cb sample j bits 10j + 169 to 10j + 160 and Cr sample j bits 10j + 249 to 10j + 240, with
sample 0 the leftmost. Columns 0 to 119 cover a 1,920-sample line in rows 0 to 239, and 16 rows of
each bank stay unused. The row banks use port 0 only. As an example, column 7 is laid out as
follows.

====  ====  ===  ==========  ==============================
Word  Bank  Row  Row bits    Samples
====  ====  ===  ==========  ==============================
0     RB0   14   31 to 0     Y0, Y1, Y2, Y3[1:0]
1     RB1   14   63 to 32    Y3[9:2], Y4, Y5, Y6[3:0]
2     RB2   14   95 to 64    Y6[9:4], Y7, Y8, Y9[5:0]
3     RB3   14   127 to 96   Y9[9:6], Y10, Y11, Y12[7:0]
4     RB4   14   159 to 128  Y12[9:8], Y13, Y14, Y15
5     RB0   15   191 to 160  Cb0, Cb1, Cb2, Cb3[1:0]
6     RB1   15   223 to 192  Cb3[9:2], Cb4, Cb5, Cb6[3:0]
7     RB2   15   255 to 224  Cb6[9:4], Cb7, Cr0, Cr1[5:0]
8     RB3   15   287 to 256  Cr1[9:6], Cr2, Cr3, Cr4[7:0]
9     RB4   15   319 to 288  Cr4[9:8], Cr5, Cr6, Cr7
====  ====  ===  ==========  ==============================

A fetch reads one half of a column, the luma (even row) or the chroma (odd row). Its five words
have five different values of k mod 5 and the same row, so one address sent to all five banks
returns the whole half in one access, and no bank is asked for two words. The read data needs no
bank select. Write-backs of finished columns use the same port, but they wait in a two-entry queue
for a cycle without a fetch and never delay one. A fetch never reads a column whose
write-back is still queued, because pictures are at least 3 macroblocks wide.

The column store keeps two words a column (words 2m and 2m + 1 of CS), and the level buffers keep a
macroblock's levels at fixed words. Both layouts are given in the engine specification, section
Memories and the bank map.

Release figures
---------------

No release run has been made yet. The block is not signed off, the revised RTL has not been frozen
again, and no layout of it has been through detailed routing, so none of the release figures is
measured and no release commit can be named. The table gives instead the latest measured figure of
each kind, with the run and the commit that made it. Figures that rest on the SRAM's typical-only
timing or power view are estimates and are marked so. R19 is the first full pass, on the earlier
RTL and a 25% outline of 4,202.10 by 3,002.88 um, and its figures stand only as the record of that
layout. R26 ran the RTL of commit d9dac75 with the flow of commit 6e09e2a.

===============================  ======================================================  =======================
Figure                           Latest measured                                         Run, commit
===============================  ======================================================  =======================
Cycles a macroblock, LANES = 8   1,257 on the workload run (budget 1,300)                R22, b17a7d2
Fetch and 4x4 loop latencies     3 and 12 cycles (at most 3 and 13)                      unit benches, a2df48e
Placed cells                     269,887 cells, 2,179,200 um2, 45.6% of the free core    R26, d9dac75
                                 of R26's outline
Setup at ss, placed              -0.635 ns, TNS -363.8 ns, ideal clocks (estimate)       R26, d9dac75
Setup at ss, trial tree          -0.752 ns, TNS -165.6 ns, placement parasitics          R26, d9dac75
                                 (estimate)
Hold at ff, placed               +0.166 ns (estimate)                                    R26, d9dac75
core_clk at the registers        4.909 to 7.849 ns at ss and 1.977 to 3.108 ns at ff on  R26, d9dac75
                                 the trial tree, not yet balanced (estimate)
Clock at the port registers, ss  source port 6.227 to 6.662 ns, bitstream port 0.841 to  R26, d9dac75
                                 2.196 ns, trial tree (estimate)
Global routing                   528 gcell-layers over at 68.74% of the tracks, 21.39 m  R26, d9dac75
                                 of wire
Setup at ss, routed              -3.929 ns, 2,480 of 62,430 endpoints (estimate)         R19, cf90bc7
Hold, routed                     -0.0077 ns at ss on one endpoint, +0.0084 ns at ff      R19, cf90bc7
                                 (estimate)
Power, typical corner, workload  311.02 mW (estimate)                                    R19, cf90bc7
Static IR drop                   1.04% on VDD (18.7 mV) and 1.02% on VSS (18.4 mV), fed  R19, cf90bc7
                                 at 60 strap ends a net (estimate)
LVS, DRC, antennas               LVS clean with the SRAMs as black boxes, one met5       R19, cf90bc7
                                 spacing marker, 1,167 nets over an antenna rule
Scan shift, every chain          no mismatch                                             R19, cf90bc7
Sign-off verdict                 SIGNOFF FAIL                                            R19, cf90bc7 at 959ecad
===============================  ======================================================  =======================

The README's results table and the table of runs (Runs) give every measured figure with its record.
