Correlation and margin tables
=============================

Both tables are of run 7 (flow of commits 18bdd37 to b3b287c), measured with the scripts of commit
9250564. The top's routed database is the one before its routed ECO (final.tcl on a copy of
``5_3_droute.odb``).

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
   placement     all         53103        1.002         5890       5099    86.6%          1.007
   placement     signal      52115        1.001         5351       4565    85.3%          1.006
   placement     clock         988        1.011          539        534    99.1%          1.039
   global_route  all         52482        1.088         5887       5314    90.3%          1.397
   global_route  signal      51494        1.088         5348       4787    89.5%          1.403
   global_route  clock         988        1.083          539        527    97.8%          1.221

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
   place     0.0       1.3    0.0      -11.0   12.3      3779  113.0  150.4  238.0  89.5%       218/378 pass
   cts      15.0      12.2   12.2      -11.0    8.2      3804   31.1   56.7   92.8  45.9%        73/126 pass
   grt      15.0      -7.7   -7.7      -11.0  -11.7      3797   15.2   30.1   52.3   6.1%         32/73 pass
   ====== ====== ========= ====== ========== ====== ========= ====== ====== ====== ====== ============= =======

At the worst endpoint every stage holds. Endpoint by endpoint, placement and the tree stage are more
optimistic than their margins at 89.5% and 45.9% of the near-critical endpoints, and a tree-stage
margin of 73 ps would hold at 99% of them. The top's table of run 6 failed every stage (routed setup
-74.7 ps, the reorder's paths 90 ps slower routed than placed); run 7's top table waits for its
routed ECO.
