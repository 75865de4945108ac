R13d to R13h: global routing after the distance chain order
============================================================

R13c left 1,162 gcell-layers of global-routing overflow on the 25% outline, with the tree-walk chain
order of R13b. These runs route R13d's tree database instead, which has the chain order by leaf clock
net and distance (flow/scan_order.tcl since commit 5ca851a), and look for what the last overflow is.
All use seven threads and the placement and tree of R13 and R13d (RTL 4ba6e25); timing is unchanged
from R13d (-0.742 ns in the flow's session on the reset port path, TNS -97.9 ns, hold +0.080 ns,
placement parasitics), since global routing does no repair (SKIP_INCREMENTAL_REPAIR).

R13d: the distance order at global routing
------------------------------------------

The flow's global routing (`do-5_1_grt`, committed flow/global_route.tcl of 99da94d) on R13d's tree,
with the 935 buffers left without loads by the new chain order still in place, took 27 minutes::

    met1           1861937       1066722           57.29%             0 /  0 /  0
    met2           2063840       1007796           48.83%             0 /  1 /  3
    met3           1975011        746125           37.78%             3 /  1 / 165
    met4           1327932        291266           21.93%             1 /  2 / 63
    met5            228795         49222           21.51%             2 /  0 / 11
    Total          7457515       3161131           42.39%             6 /  4 / 242
    [INFO GRT-0018] Total wirelength: 28292352 um

Against R13c on the tree-walk order, the overflow fell from 1,162 to 242 and the wire from 30.96 m
to 28.29 m. The router's own two-dimensional report, though, ends with four congested gcells: after
5, 10, 15, 20, 25 and 30 extra passes it listed 1,393, 586, 303, 82, 40 and 5. Nearly all of the 242
therefore come from the assignment of the two-dimensional routes to layers, not from a lack of tracks
in the plane.

R13e: removing the unloaded buffers in the tree step
----------------------------------------------------

R13e ran the tree step again with the unloaded buffers removed through the resizer's remove_buffers
(a trial copy of the chain-order script). The resizer refused in that session::

    [ERROR EST-0104] inconsistent parasitics state

also with estimate_parasitics called just before. In a new session on R13d's tree database the same
command removed all 935 and repair_design ran after it without fault (build/flow/s3/rb_try.tcl). The
removal therefore moved to the start of global routing (flow/dead_buffers.tcl, commit 5ca851a), where
it found 1,027 buffers over five rounds (buffers whose only load was a removed buffer).

R13f: the removal at global routing
-----------------------------------

R13f routes R13d's tree with flow/dead_buffers.tcl and the committed layer adjustments, in a session
of its own (build/flow/s3/grt_heat.tcl, `global_route -allow_congestion` with the flow's other
arguments), in 19 minutes::

    met1           1861937       1058966           56.87%             0 /  0 /  0
    met2           2063840        998372           48.37%             0 /  1 /  1
    met3           1975011        729695           36.95%             2 /  1 / 155
    met4           1327932        285840           21.53%             1 /  2 / 38
    met5            228795         47121           20.60%             1 /  0 / 7
    Total          7457515       3119994           41.84%             4 /  4 / 201
    [INFO GRT-0018] Total wirelength: 27958110 um

The two-dimensional report ended with two congested gcells (1,073, 524, 249, 56, 23 and 1 after each
five passes). The per-layer usage map that the run was to write for the gui's heat map could not be
read outside the gui ("Routing Congestion" is not populated with data), so the layer of each
overflowing gcell is not known from this run.

The flow's sign-off build, restarted at 5ca851a, repeated R13d's tree step to the last hold buffer
(922) and was stopped at the start of its global routing, which would have repeated R13f.

The cause of the layer overflow
-------------------------------

Only one class of nets is held to fewer layers than the rest: the clock nets, which the platform's
router set-up keeps on met3 to met5. The remaining overflow is nearly all on met3 and met4, the two
lowest layers that clock nets may use, and R13c's report of congested gcells named the source block
register's group clock nets among the nets in them; where the clock nets of the densest register
groups meet, the plane has tracks on met1 and met2 that the clock nets may not take.

R13g and R13h: clock nets on every layer
----------------------------------------

R13g routes R13d's tree as R13f did, with `set_routing_layers -clock met1-met5` after the committed
adjustments (build/flow/s3/global_route_g.tcl), in 19 minutes::

    met1           1861937       1060543           56.96%             0 /  0 /  0
    met2           2063840       1005284           48.71%             0 /  1 /  3
    met3           1975011        727755           36.85%             0 /  0 /  0
    met4           1327932        276644           20.83%             0 /  0 /  0
    met5            228795         46897           20.50%             0 /  0 /  0
    Total          7457515       3117123           41.80%             0 /  1 /  3
    [INFO GRT-0018] Total wirelength: 27936609 um

The layer overflow on met3 to met5 is gone, which bears out the cause above. The three left are in the
gcell row across the top edge of u_nbr_store.u_rb2 (y 400.2 to 407.1 um, x 1,663 to 1,718 um), each
with no vertical track and one net: a tie cell's net to wmask0[0], a buffer's to din0[1] and the leaf
clock net of clk0, all met4 pins on that edge.

R13h adds `set_global_routing_layer_adjustment met3 0.0` to R13g (build/flow/s3/global_route_h.tcl),
in 14 minutes::

    met1           1861937       1060303           56.95%             0 /  0 /  0
    met2           2063840        973633           47.18%             0 /  0 /  0
    met3           2199477        737925           33.55%             0 /  0 /  0
    met4           1327932        248251           18.69%             0 /  0 /  0
    met5            228795         41168           17.99%             0 /  0 /  0
    Total          7681981       3061280           39.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 27458936 um

No overflow: the congested gcells of the two-dimensional report after 5, 10, 15, 20 and 25 passes
were 539, 156, 62, 25 and 2, and none at 30. The three met2 gcells of R13g were not fixed at the SRAM
edge; with more room on met3 the routes took other ways. That is how this run came out, not a
property that another placement keeps.

Decision
--------

flow/global_route.tcl opens met1 to met5 to the clock nets and keeps all met3 tracks (commit after
5ca851a). The sign-off build goes on from its tree database with these settings, into detailed
routing if its global routing repeats R13h.

Not run
-------

No per-layer congestion map: the gui's heat map can only be written from a gui session. No timing at
global-routing parasitics. No run of the SRAM-edge case on its own (grid origin, halo).
