R02: flat synthesis and global placement
========================================

The flow now synthesizes flat, keeps ABC inside Yosys's synth pass and maps multipliers with Booth
encoding. On the RTL of commit c18d559 (with an early state of the recon8x8 and intra_pred timing edits
that landed in a2df48e) this gave 308,052 cells and 2,123,044 um2 of standard cells
(30,069 flip-flops). The outline script sized a 1.4:1 die of 3,034.62 by 2,167.84 um for 46.0% of
the free core, and the ten macros went into the plan's first arrangement.

.. list-table:: Synthesis settings on the same RTL
   :header-rows: 1

   * - Settings
     - Cells
     - Standard-cell area (um2)
   * - hierarchical, -noabc, Kogge-Stone adders (R01, RTL of 02:16)
     - 541,565
     - 3,119,571
   * - hierarchical, ABC in synth, Kogge-Stone adders
     - 386,715
     - 2,523,994
   * - flat, ABC in synth, Kogge-Stone adders
     - 321,667
     - 2,139,498
   * - flat, ABC in synth, Booth multipliers (kept)
     - 308,052
     - 2,123,044

Global placement on wirelength took 7 min 47 s on 8 threads. Its routability pass found heavy
congestion: the top 0.5% of the placement grid at 2.03 times capacity by the placer's RUDY estimate,
1.96 weighted, and it inflated the cells by 40%. The density map shows the logic spread over the
whole band and into the channels between the row macros.

.. image:: r02_density.png

The resizer (repair_design) then spent 12 minutes without finishing its first thousand nets and was
stopped. The nets with over 1,000 loads (scan_en with 30,475 scan-enable pins, the synchronized core
reset with 2,534 pins, and two recon8x8 stage enables) were held aside in a trial script
(flow/place_trial.tcl); repair_design still had not finished its first thousand nets after 8 minutes in one try and 14 in a
second, with core_clk held aside too, and both tries were stopped.

Cause and next step
-------------------

The design is too large for the flow to repair in a working session, and its datapath is too dense
in wires for the band. Timing, clock tree and routing cannot be judged until the cell count comes
down. The largest parts are recon8x8 (22 eight-point transform units and 16 quantizer lanes beside
the 16 of recon4x4), recon4x4, dc_xform and intra_pred, with about 30,000 flip-flops in all
(0.69 mm2). Sharing the quantizer lanes between the 4x4 and 8x8 loops, time-multiplexing the 8x8
column passes, and buffering scan_en as a tree before repair are the changes that follow from it.

Not run
-------

No placed timing, clock tree, global route or detailed route. On the legalized placement
(flow/place_legal.tcl) the floorplan check passes (46.0% synthesized and 50.1% placed over the free
core, aspect 1.399, orientations, halos, pin sides, 42 and 44 supply pins on the met5 strap ends,
eight chains of 4,316 or 4,317 core_clk flops and 59 transport_clk flops), and `signoff run --early`
gives SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc passing. check_place
failed on the eight unclocked port-1 clock pins of the port-0-only SRAMs; the wrapper has since given
them the clock (commit 1fefacc).
