R22: shared quantizer, two-row 8x8 path and LANES 8
===================================================

The first full pass built every transform path with its own quantizer and scaling lanes, and the 8x8
path with 22 eight-point units (R01, R10, R19). This revision (commit b17a7d2, constraints f92ff51 and
d10e5c1) keeps the function, the reference model and every bitstream word, and changes the
reconstruction datapath:

- quant holds the engine's only 16 quantizer and 16 scaling lanes. The 4x4 loop announces its issue a
  cycle ahead and owns that slot and the scaling slot three cycles later, so it never waits. The 8x8
  path and then the DC transforms take the free slots and park their operands in their own registers.
- recon8x8 runs two rows or two columns a cycle through two eight-point units in each direction, with
  transpose registers after the forward rows, after quantization and after the inverse rows. Its
  reconstruction leaves as column pairs, and enc_seq_refs takes the edges in that order.
- The rerun of an Intra_8x8 winner runs each block once. recon8x8 holds the levels and hands the
  groups to the level staging as it has room.
- dc_xform keeps only its Hadamards and issues one quantizer and one scaling operand a transform.
- The Intra_8x8 line's two-tap and three-tap values are registered at setup, so no filter sits between
  the request register and the prediction register (R19's worst path, req_nxn_8x8 into pred, 41 cells).
- LANES is 8.

Synthesis by unit
-----------------

Hierarchical synthesis (the flow's script with SYNTH_HIERARCHICAL=1, build variants units and
units_old, summed by scripts/unit_cells.py) of the frozen RTL (4ba6e25, LANES 16) and of this one
(LANES 8). The flow itself synthesizes flat, which is smaller: 248,774 cells and 1,680,454 um2 of
standard cells here, against 337,711 cells for R19.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - recon8x8 (u_r8)
     - 152,094
     - 57,762
     - 914,066
     - 375,484
   * - recon4x4 (u_r4)
     - 70,075
     - 21,846
     - 455,608
     - 162,034
   * - dc_xform (u_dcx)
     - 32,090
     - 19,033
     - 184,255
     - 106,281
   * - quant (u_quant)
     - none
     - 67,643
     - none
     - 390,988
   * - intra_pred (u_pred)
     - 43,479
     - 53,563
     - 249,542
     - 301,921
   * - mode_decide (u_md)
     - 8,005
     - 6,178
     - 54,376
     - 40,634
   * - everything else
     - 75,270
     - 75,361
     - 598,646
     - 598,779
   * - total
     - 381,013
     - 301,386
     - 2,456,493
     - 1,976,121

The three reconstruction units and quant together fell from 254,259 to 166,284 cells. quant is now
the largest unit, since its lanes are 20 bits wide for the DC values and its scaling lanes take a
7-bit factor for every kind. intra_pred grew by 10,084 cells: the registered taps add 490 flops and
the 4x4 taps are now computed apart from the 8x8 ones. The whole engine is 21% smaller by cells and
20% by area, well short of the plan's 165,000 cells, so the trial at the 46% outline decides whether
this is enough (run R23).

Block times and stage E
-----------------------

The recon8x8 unit bench (make loop-units) prints::

    FIGURE recon8x8_block_cycles 24
    FIGURE recon8x8_block_cycles_traffic 219
    FIGURE recon8x8_block_spacing 11

24 cycles from quarter 0 to the last column pair with quant free. The traffic figure comes from the
bench's heaviest load (the 4x4 loop issuing in about 90% of cycles for stretches of 64), not from the
engine's schedule. The DC transform takes 12 cycles with quant free (18 before).

.. list-table:: Worst macroblock, cycles (stage E unit bench, make eseq-units; top-level bench)
   :header-rows: 1

   * - Case
     - LANES 8
     - LANES 16
   * - back_to_back
     - 1,253
     - 814
   * - field
     - 1,253
     - 814
   * - qp_low
     - 1,106
     - 763
   * - qp_high
     - 1,254
     - 815
   * - stalls
     - 1,253
     - 814
   * - workload (I4 1,082, I8 1,239, I16 1,253, I_PCM 1,255 at 8 lanes)
     - 1,255
     - 816
   * - top-level bench, run workload
     - 1,257
     - not run

At 8 lanes stage E meets its budget of 1,300 in the workload and in the worst macroblock of the unit
bench, so the size rule sets LANES to 8, and the chip carries a fifth engine. At 16 lanes the same
RTL takes 816 against 1,000 (R19's RTL: 806).

Quantizer bench
---------------

tb/unit/loop/quant_tb.sv drives all three users with random QPs and operands, including a directed
case in which the loop, the 8x8 path and the DC transforms request in the same cycle over 12
patterns of loop traffic, and checks every result against the model, the grant order and that each
loop issue gives its levels three cycles later and its scaled values five cycles later. Both
simulators pass. With one expected bit flipped the bench prints UNIT FAIL (1 error), and ten corrupted
copies of quant.sv (priority, 8x8 qbits, the odd flags, the loop's scaling slot, rounding, the DC
factor and QP) all fail it. Waits under the bench's synthetic load::

    FIGURE block8_wait_cycles 872         (1,548 issues, longest 54)
    FIGURE dc_wait_cycles 1189            (732 issues, longest 240)

Sign-off on the sources
-----------------------

`signoff run --only lock,design,bench,coverage,mutants` at d10e5c1's sources::

    PASS  bench        16 of 16 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 102 s          lines 97.9%, branches 95.5%
    PASS  mutants      2 of 2 items passed, 649 s          86.7% of 30, 90% of 20 in control

Six mutants survive. Four are the known ones of the earlier draw under new numbers (25, 28, 103,
105). Two are new:

- 5, bit 2 of the 8x8 MF table stuck at 0. A level changes only where the product lies within a few
  units of a rounding step, and no coefficient of the bench's cases lands there. The quant unit bench
  fails on the same change made in the RTL (437 wrong results).
- 13, dc_out[0] of the DC transform never written. Only block 0 of an Intra_16x16 macroblock or of a
  chroma component is then reconstructed wrong, and that block is never the neighbor of another,
  so the engine's output does not change. The dc_xform unit bench fails on the same change made in
  the RTL (987 errors).

Both stay listed in signoff/pending. Neither was killed by a top-level bench run.

Not run
-------

No gate-level simulation, equivalence or timing of this netlist. The prediction register of recon8x8
is two banks (1,280 flops) so that blocks may start 11 cycles apart, which enc_seq never uses; one bank
would save 640 flops and was left as it is. Mid-traffic resets were not run in the unit benches (the
top-level bench's reset runs pass).
