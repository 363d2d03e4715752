Correlation and margin tables
=============================

The partition's tables are of run 8 (round 8c of its routed ECO, flow of commit d1f34f9), measured
with the scripts of the commit that records them. The top's tables are of run 7 (flow of commits 18bdd37 to b3b287c), measured with the scripts
of commit 9250564 on its routed database before its routed ECO (final.tcl on a copy of
``5_3_droute.odb``); run 8's top did not finish its routed ECO.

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

Top (RC_CORRELATION FAIL, 82.8% within 20%). With per-layer lengths taken exactly from run 6's routed
database the fit reached at most 81.1%: the misses are coupling on the spine's buses, which no
per-layer figure carries.

::

   estimate      class        nets median_ratio nets_over_20 within_20%    share    median_wire
   placement     all         70302        0.982        18854      14067    74.6%          0.941
   placement     signal      67549        0.981        17910      13170    73.5%          0.938
   placement     clock        2753        1.004          944        897    95.0%          1.018
   global_route  all         70302        1.047        18854      15609    82.8%          1.146
   global_route  signal      67549        1.046        17910      14694    82.0%          1.142
   global_route  clock        2753        1.062          944        915    96.9%          1.281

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
tree-stage margin of 60 ps would hold at 99% of them. The top's table of run 6 failed every stage
(routed setup -74.7 ps, the reorder's paths 90 ps slower routed than placed); the tables of runs 7
and 8 at the top wait for a finished routed ECO.
