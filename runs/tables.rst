Correlation and margin tables
=============================

The partition's tables are of run 8 (round 8c of its routed ECO, flow of commit d1f34f9), measured
with the scripts of the commit that records them. The top's tables are of run 9a (tree stage at
commit ed8fb02, routed ECO with the flow of commit 2c46381, on run 8's partition), on its final
database after the routed ECO, measured with the scripts of commit 2c46381 (unchanged at 66dbde8).

Pre-route RC against OpenRCX
----------------------------

``scripts/rc_correlation.tcl`` compares, net by net, the total capacitance that each estimate gives
with OpenRCX on the routed database, at SS. The placement estimate serves placement, the clock tree
and the views; the global-route estimate serves the global-route stage's repairs, the last ones
before detailed routing, and is the one judged. Both use the per-layer RC of ``flow/lib/layer_rc.tcl``
(fitted to OpenRCX on run 6's routed databases by ``scripts/layer_rc_fit.tcl``; clock nets keep the
kit's estimate over their layers). Targets: median ratio within 0.9 to 1.1, and 90% of the nets routed
over 20 um within 20%.

Partition (RC_CORRELATION PASS):

::

   estimate      class        nets median_ratio nets_over_20 within_20%    share    median_wire
   placement     all         52514        1.003         5827       5148    88.3%          1.015
   placement     signal      51498        1.003         5286       4609    87.2%          1.014
   placement     clock        1016        1.015          541        539    99.6%          1.053
   global_route  all         52128        1.091         5825       5278    90.6%          1.416
   global_route  signal      51112        1.091         5284       4746    89.8%          1.422
   global_route  clock        1016        1.083          541        532    98.3%          1.255

Top (RC_CORRELATION FAIL, 82.5% within 20%). With per-layer lengths taken exactly from run 6's routed
database the fit reached at most 81.1%: the misses are coupling on the spine's buses, which no
per-layer figure carries. Run 7 read 1.047 and 82.8% on its database before its routed ECO.

::

   estimate      class        nets median_ratio nets_over_20 within_20%    share    median_wire
   placement     all         78016        0.973        24301      17343    71.4%          0.918
   placement     signal      75541        0.971        23355      16439    70.4%          0.915
   placement     clock        2475        1.005          946        904    95.6%          1.026
   global_route  all         74508        1.033        24199      19966    82.5%          1.096
   global_route  signal      72033        1.032        23253      19054    81.9%          1.092
   global_route  clock        2475        1.060          946        912    96.4%          1.279

The global-route estimate is compared on the 74,508 nets that the global-route database and the
routed one share by name; the 3,422 hold buffers of the routed ECO came after it.

Top, run 9c (the same database before its routed ECO as run 9a; ECO with the flow of commit 3a38f42;
scripts of commit bb3d67e): RC_CORRELATION FAIL, 82.7% within 20%.

::

   estimate      class        nets median_ratio nets_over_20 within_20%    share    median_wire
   placement     all         78643        0.977        24342      17384    71.4%          0.926
   placement     signal      76168        0.975        23398      16484    70.5%          0.923
   placement     clock        2475        1.004          944        900    95.3%          1.022
   global_route  all         74582        1.035        24282      20081    82.7%          1.105
   global_route  signal      72107        1.034        23338      19172    82.1%          1.100
   global_route  clock        2475        1.057          944        909    96.3%          1.249

Top, third attempt at the correlation (run 9c's databases, scripts in ``scripts/rc_occupancy/``,
entry ``run.sh``). The study first rebuilt the global-route estimate from its segments (the same
1.035 and 82.7%), then split each 20 to 80 um net's error into length, layer mix and capacitance
per micron. The global route's lengths and layers are nearly exact (median length ratio 1.011;
layer shares within 0.01 to 0.02). Making them exact moves the share from 81.4% to 81.5%; making
each net's capacitance per micron exact gives 99.6%. OpenRCX reads 0.10 to 0.15 fF/um on the
over-estimated nets (24% of it coupling) and 0.17 to 0.26 fF/um on the under-estimated ones (68%
coupling), against one figure per layer of 0.12 to 0.21 fF/um. The ratio follows the occupancy of
the neighbouring tracks in the global route (0.864 in the sparsest fifth of the nets, 1.170 in the
densest).

A capacitance per layer of the form a + b x (other nets' global-route wires per track in the cells
that the net crosses), chosen before the fit:

=================================================  =======  =================
Top, global-route estimate                         median   within 20%
=================================================  =======  =================
as run (per-layer figures of run 6)                1.035    82.7%
a + b x occupancy, fitted on the same nets         1.033    90.8%
fitted on one half of the die, judged on the other 1.033    90.3 to 90.7%
values fitted on the partition, applied to the top 1.019    87.6%
=================================================  =======  =================

It passes only on the data that it was fitted on, by 0.3 to 1.8 points, and there is no second top
run to judge it on. It also cannot be used by the flow as installed: ``estimate_parasitics
-global_routing`` takes one ``set_layer_rc`` figure per layer, and the repairs at global route
estimate each changed net again, so a correction applied per net afterwards would be lost. The
top's correlation stays a miss after three attempts (the kit's wire RC up to run 6, per-layer
figures fitted to OpenRCX, which reached at most 81.1% even on exact routed lengths, and the
occupancy-dependent capacitance), with 82.7% as its best figure on the flow's own estimate.

Top, run 9d (the same database before its routed ECO as runs 9a and 9c; ECO with the flow of
commit bb3d67e; scripts of commit 4ef6349): RC_CORRELATION FAIL, 82.9% within 20%.

::

   estimate      class        nets median_ratio nets_over_20 within_20%    share    median_wire
   placement     all         78634        0.977        24318      17436    71.7%          0.928
   placement     signal      76159        0.976        23370      16532    70.7%          0.925
   placement     clock        2475        1.005          948        904    95.4%          1.025
   global_route  all         74582        1.036        24258      20102    82.9%          1.106
   global_route  signal      72107        1.035        23310      19190    82.3%          1.102
   global_route  clock        2475        1.059          948        912    96.2%          1.261

Stage margins
-------------

``scripts/stage_margins.tcl`` times each repairing stage's database with that stage's own estimate
and the routed database with its OpenRCX SPEF, in the functional mode at SS, endpoint by endpoint.
The margin of a stage is the ``-setup_margin`` of its setup repair. The specification's figure is the
stage's WNS less its margin, less the routed WNS, at most 20 ps; the per-endpoint columns show how
far the same margin holds at every endpoint within 100 ps of failing.

Partition (STAGE_MARGINS PASS):

::

   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   stage  margin stage WNS report routed WNS figure endpoints median    p90    p99   over margin 99/all verdict
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   place     0.0       1.3    0.0       14.2  -12.9      3406   87.9  118.5  159.1  86.4%       139/340 pass
   cts      15.0      13.8   13.8       14.2  -15.4      3445   29.1   60.1   80.1  38.8%        60/135 pass
   grt      15.0      13.1   13.1       14.2  -16.1      3471    4.4   26.8   40.3   2.8%         20/83 pass
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======

At the worst endpoint every stage holds, each stage's figure now below zero: the routed ECO's 20 ps
margin leaves the routed WNS above every earlier stage's. Endpoint by endpoint, placement and the tree
stage are more optimistic than their margins at 86.4% and 38.8% of the near-critical endpoints, and a
tree-stage margin of 60 ps would hold at 99% of them.

Top, run 9a (STAGE_MARGINS PASS):

::

   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   stage  margin stage WNS report routed WNS figure endpoints median    p90    p99   over margin 99/all verdict
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   place     0.0       2.4    0.0        8.4   -6.0       965   33.5  123.3  185.5  54.7%       165/253 pass
   cts      15.0      19.1   19.1        8.4   -4.3       992   15.3   64.0   89.4  34.3%        69/161 pass
   grt       5.0     -50.3  -50.3        8.4  -63.7      1048   -9.9   34.3   78.4  21.2%         58/77 pass
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======

The tree stage's WNS less its 15 ps margin is 4.3 ps below the routed WNS after the ECO. The
global-route row is the stage's report on its incremental routes (Run 9 in the routing record); a
fresh global route of the same database reads 24 ps better, and the routed result of run 9b, whose
guides came from such a route, did not. Endpoint by endpoint, the tree
stage is more optimistic than its margin at 34.3% of the near-critical endpoints; 69 ps would hold
at 99% of them. The top's table of run 6 failed every stage (routed setup -74.7 ps).

Top, run 9c (STAGE_MARGINS PASS; the same stage databases as run 9a, routed after run 9c's ECO):

::

   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   stage  margin stage WNS report routed WNS figure endpoints median    p90    p99   over margin 99/all verdict
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   place     0.0       2.4    0.0        8.2   -5.8      1084   52.7  186.2  368.7  59.2%       349/370 pass
   cts      15.0      19.1   19.1        8.2   -4.1      1112   24.6   87.2  203.2  43.2%       183/205 pass
   grt       5.0     -50.3  -50.3        8.2  -63.5      1166   -4.2   73.7  223.4  27.4%       203/223 pass
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======

The worst endpoint holds at every stage as in run 9a. Per endpoint the spread is wider than run 9a's
(tree stage p99 203.2 ps against 89.4 ps, over 1,112 endpoints against 992); which endpoints make
that difference was not read.

Top, run 9d (STAGE_MARGINS PASS; the same stage databases, routed after run 9d's ECO; scripts of
commit 4ef6349):

::

   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   stage  margin stage WNS report routed WNS figure endpoints median    p90    p99   over margin 99/all verdict
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======
   place     0.0       2.4    0.0        6.3   -3.9      1016   39.2  174.5  368.2  57.1%       348/371 pass
   cts      15.0      19.1   19.1        6.3   -2.2      1052   16.3   77.5  202.6  34.7%       183/214 pass
   grt       5.0     -50.3  -50.3        6.3  -61.6      1109  -11.5   55.0  222.4  18.6%       202/232 pass
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======

The routed WNS is 1.9 ps lower than run 9c's, and the tree stage's figure moves from -4.1 to -2.2 ps.
