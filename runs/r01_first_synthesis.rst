R01: first synthesis of the full design
=======================================

The first synthesis of the whole engine (LANES 16, all ten SRAMs as black boxes) ran through the
flow's Yosys script at ss 1.60 V 100 C with SYNTH_HIERARCHICAL 1, ABC_AREA 1, an empty adder map and
SYNTH_ARGS -noabc. It gave 540,950 cells and 3,116,347 um2 of standard cells, of which 768,004 um2
are flip-flops (about 32,000). The plan expects about 38,000 cells and 0.55 mm2.

.. list-table:: Cells by unit, first synthesis
   :header-rows: 1

   * - Instance
     - Cells
     - Flops
     - Area (um2)
   * - u_enc_seq/u_r8 (recon8x8)
     - 241,448
     - 7,833
     - 1,294,012
   * - u_enc_seq/u_r4 (recon4x4)
     - 119,548
     - 5,298
     - 624,738
   * - u_enc_seq/u_dcx (dc_xform)
     - 49,596
     - 1,491
     - 254,071
   * - u_enc_seq/u_pred (intra_pred)
     - 43,761
     - 2,406
     - 264,315
   * - u_enc_seq/u_src (source block register)
     - 17,604
     - 5,398
     - 165,686
   * - u_mode_decide
     - 15,392
     - 766
     - 80,695
   * - u_cavlc
     - 14,739
     - 1,819
     - 105,706
   * - rest (src_in, buffers, nbr_store, bs_out, enc_seq control)
     - about 37,000
     - about 7,000
     - about 320,000

Global placement of this netlist was tried and stopped: the timing-driven pass spent over 15 minutes
in its first repair_design on 512,652 nets.

Cause
-----

Two causes add up. First, -noabc skips ABC inside Yosys's own synth pass, so the Kogge-Stone adders
and Booth multipliers reach the final ABC as loose gates. On recon4x4 alone:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells
     - Area (um2)
   * - Kogge-Stone adders, -noabc, ABC area script
     - 91,798
     - 492,939
   * - Kogge-Stone adders, ABC area script
     - 63,486
     - 386,954
   * - Yosys default adders, ABC area script
     - 60,295
     - 387,278

Second, the datapath itself is far larger than the plan's 13,000 cells for the transform and
quantizer. One quantizer lane (16 by 14-bit multiply, rounding, barrel shift, saturation) maps to
about 1,460 cells, and the 4x4 loop needs 16 of them plus 16 dequantizer lanes and 10 pipeline
stages of 16 samples. recon8x8 holds 22 eight-point transform units so that its loop fits 20 cycles.
With ABC left in (Yosys default adders, abc with a 13.333 ns target) the whole engine maps to 211,373
cells and 1,927,804 um2 of standard cells with 28,931 flip-flops.

Decision
--------

SYNTH_ARGS -noabc is removed (27% less area on recon4x4 at the same timing target). LANES stays at
16. LANES only sets the width of mode_decide, about 7% of the cells, so 8 lanes would still leave the
count several times the plan while costing the chip a fifth engine. Under the plan's own rule the
planned size is the figure to correct, not LANES. The count stays above the specification's cell
ceiling (76,000, with 1.5 times that allowed in the synthesized netlist), which is listed as open.

Not run
-------

No timing was taken from this synthesis. The counts are Yosys's; placement adds buffers and scan.
