R20: timing and antenna repair on the routed layout, a trial of the engineering-change stage
============================================================================================

R19's sign-off command read -3.929 ns of setup at ss on the routed layout, where the repair at global
routing had ended at -2.162 ns, and 4,370 slew misses: the detailed routes are longer than the global
routes that the last repair saw. R20 is the trial of a stage that repairs the routed layout itself
(`make eco`, flow/eco.tcl and flow/eco_extract.tcl), on a copy of R19's routed database
(5_3_fillcell.odb of cf90bc7) in a build variant of its own, at six threads, beside R19's sign-off
command. The scripts were run through the flow's run target, as the stage runs them; the database was
not written back into R19's build.

Extraction
----------

flow/eco_extract.tcl extracts the routed wires in a session of its own for each corner, with the
kit's max rules for the slow corner and its min rules for the fast one (the ``*.calibre`` sets, as the
sign-off command takes them). extract_parasitics drops the router's patches from the database, so
that session writes only the SPEF. Each took about four minutes, side by side.

At those parasitics (SRAM paths are estimates), before any change::

    worst slack max -3.918    worst slack min -0.135    tns max -2104.9
    slew: 4,369 pins over; capacitance: 431 pins over (all corners)
    [INFO ANT-0002] Found 1167 net violations.   [INFO ANT-0001] Found 1578 pin violations.

The sign-off command on the same layout read -3.929 ns, 4,370 slew misses and, worst of all,
_384417_/X at 4.126 ns against 1.484: the flow's own extraction reads the routed layout within 11 ps
of sign-off's on the worst path.

The parasitics of the nets that the repair changes
---------------------------------------------------

Seven attempts found what the resizer can use on a routed database (logs kept outside the
repository, in the trial's build variant):

- Extracted parasitics and no source for the changed nets: the resizer warns EST-0027 and takes the
  Liberty's wire-load model ("Small") for each net that it changes, and rebuffering fails
  (RSZ-0075, "makeBufferedNet failed"); sizing, pin swaps and cloning remain. The repair runs to its
  end this way, and this is the form that ran in full below.
- `est::set_parasitics_src placement` with an incremental global route started before the repair:
  the repair starts from the extraction (-3.918 ns) and stops at its first moves with GRT-0703 ("No
  segment was found in the routing that connects to the pin position").
- flow/global_route.tcl sourced for the router's layer settings: its removal of buffers without loads
  runs `estimate_parasitics -placement`, which replaces the extraction of every net (-1.867 ns where
  the extraction gives -3.918 ns); with an incremental global route the repair then stops with
  GRT-0703 again. The stage sources only the conb padding.
- A global route of the routed layout, to give the resizer global routes for the changed nets: it
  routes no net, since every net has its wires ("Routed nets: 0"), and the repair stops with RSZ-0074.
- An incremental global route started before the repair and ended after the wires of the changed
  nets were removed had not ended after 30 minutes on 26,590 nets and was stopped. The stage instead
  runs a global route once those wires are removed, which routes only the nets without wires (11,549
  nets in 4 min 23 s, no overflow).
- Placement as the source without the incremental global route (probe R20b, a copy of the stage
  with that one line, four threads): the repair starts from the extraction and buffers again (no
  RSZ-0075). It is slower: 3,523 s for the repair, against 1,328 s without a source.

The repair
----------

With the flow's margins (setup 0.05 ns, hold 0.08 ns) and the worst 10% of the failing endpoints::

    repair_design: 527 slew and 123 capacitance violations; 386 cells resized, 132 buffers in 580 nets (73 s)
    repair_timing (1,328 s):
         0 | -3.918 ns | 2,559 endpoints
     final | -2.718 ns | StTNS -971.2 | EnTNS -1192.5 | 2,056 endpoints (wire-load estimates on changed nets)
             3,930 cells sized up, 1,250 pin swaps, 77 clones, 1 buffer
    hold: 140 endpoints; 136 hold buffers, worst hold +0.080 ns

The worst path (u_enc_seq.req_nxn_8x8 into u_enc_seq.u_pred.pred[136]) stayed at -2.718 ns from
early on, as at global routing; sizing does not reach its logic depth.

Antennas
--------

The router's check on the routed wires lists 1,578 gate pins over a ratio on 1,167 nets. The stage
puts a sky130_fd_sc_hd__diode_2 beside each such pin, on its net; the check's report escapes the
brackets of a name as the database keeps them, and the first attempt, which looked names up without
the escapes, missed 363 of them (all with brackets). With both spellings tried, all 1,578 were
placed.

Legalization and routing
------------------------

Every cell whose master is unchanged is locked, so that only new and resized cells move, and the
detailed placer may move them up to 2,000 sites by 300 rows: 18,071 um in all, at most 494 um for
one cell. A net loses its wires where its pins, or the master or place of a cell on it, differ from
the routed database. The first form of that rule, which took every net of a changed cell, marked
26,590 nets; a signature of each net's own pins marks 11,549 and keeps 417,975.

Detailed routing of the open nets took 28 minutes at six threads and ended without violations after
eight passes (77,612, 20,320, 16,969, 1,187, 78, 1, 1, 0)::

    Total wire length = 24766711 um (R19: 24457173).  Total number of vias = 2975264 (R19: 2951455).
    [INFO ANT-0002] Found 547 net violations.   [INFO ANT-0001] Found 655 pin violations.

The router's antenna check falls from 1,167 nets to 547: the diodes mend most of the listed pins,
and the routes that the stage laid again break the rule on others, so a second round would be
needed. Fill followed, and the database was written (5_4_eco.odb, 20:47); its session took 1 h 17 min,
after the four minutes of extraction.

The layout after the stage
--------------------------

The stage's database was extracted again by flow/eco_extract.tcl (both corners) and timed in a
session of its own (a probe script outside the repository; SRAM paths are estimates)::

                        before (R19's routed layout)   after the stage
    worst setup         -3.918 ns                      -9.425 ns
    setup TNS           -2,104.9 ns                    -1,981.5 ns
    worst hold          -0.135 ns                      -0.026 ns
    slew misses         4,369                          1,568
    capacitance misses  431                            169
    antenna nets        1,167                          547

The new worst path is the stage's own doing. The repair cloned a gate on the predictor path
(clone170459) and put the clone at (2,052.5, 486.9) um, 940 um from its driver _589857_ (a nor4_4 at
(1,110.0, 514.1) um); judged by the wire-load model the new net was short, but routed it is 0.43 pF,
and the nor4_4 drives it with an 8.6 ns slew (6.9 ns of delay). The next worst path (-8.818 ns) ends
on the same register bank. The other figures all improve: the total, hold, slew, capacitance and the
antenna nets.

The layout after the stage (runs/r20_layout.png, from 5_4_eco.odb by `make pictures
PICTURE_ROUTED=1`):

.. image:: r20_layout.png

Two more trials
---------------

Both ran on the same copy of R19's routed database, each in a build variant of its own: R20b beside
the first trial's routing, and R20c, the stage as it stands with the resizer's gate cloning turned off
(SKIP_GATE_CLONING=1), after it. Neither had ended its detailed routing when this record was made, so neither gives a routed
result, and their slack after the repair is at the repair's own estimates::

                                 R20 (no source)   R20b (placement)   R20c (no source, no cloning)
    worst setup after repair     -2.718 ns         -2.424 ns          -2.718 ns
    setup TNS after repair       -1,192.5 ns       -1,530.2 ns        -1,193.2 ns
    failing endpoints            2,056             2,374              2,051
    buffers inserted / removed   1 / 0             406 / 99           76 / 0 (load splits)
    cells sized up, pin swaps    3,930, 1,250      1,920, 683         3,957, 1,237
    clones                       77                2                  0
    hold buffers                 136               136                136
    nets routed again            11,549            7,784              11,597

The totals are not comparable between the columns, since R20 and R20c judge new and resized nets by
the wire-load model and R20b by their placement. R20b's worst path after the repair moved from the
predictor's output register to the DC transform (u_enc_seq.u_dcx) and back; R20c is R20 without the
move that made its -9.425 ns; its 76 load-split buffers are new nets judged by the wire-load model as
well.

What the trial shows
--------------------

- The flow's own extraction with the kit's max rules reads the routed layout as the sign-off command
  does (11 ps apart on the worst path; the same worst slew pin and value), so the stage can judge
  its work before sign-off.
- Repair on a routed database needs a parasitics source for the nets that it changes. Without one,
  sizing and hold repair work, but every new net is judged by the wire-load model, and one clone
  940 um from its driver cost 5.5 ns. Placement as the source, without the incremental global route,
  keeps the extraction for the other nets and buffers again (R20b, -2.424 ns at its estimates); the
  routed and extracted results of R20b and R20c decide between them.
- The diodes take the antenna nets from 1,167 to 547 in one round; a second round, on the stage's
  own routed database, would take the rest.
- Until a trial ends with a better worst path than it starts from, the finish stage reads the routed
  database as before, and the stage is run on its own (`make eco`).
