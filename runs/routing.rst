First full pass: clock trees, routing and sign-off
==================================================

Run 5 took both levels from placement through clock trees, routing, extraction and GDS, and ran the
whole ``signoff`` command at each level. It was made by the flow of commit 4ac6115 and the commits
after it that this record names; each figure below says which level and stage it comes from. Thread
count 8 at every stage.

The partition
-------------

Global routing first overflowed by 1,408 on M2 to M6, all of it in one 30 x 10 um strip at the south
edge:

::

   M2  228195  120088  52.63%   4 / 0 / 206
   M3  426316  244368  57.32%   0 / 10 / 381
   ...
   Total 1657646  699607  42.20%  17 / 17 / 1408
   [ERROR GRT-0116] Global routing finished with congestion.

The 329 header pins had been packed at two tracks into 15 um (x 35 to 51 um) of their 50 um stretch,
and every route into the landing registers turned sideways along the edge. The pins now fill their
stretch at least 0.28 um apart on each layer (``flow/prs_engine/floorplan.tcl``), and the same
netlist then routed globally with no overflow (M2 52%, M3 51%, M4 41%, M5 28%, M6 24% used).

Clock tree. The SRAMs' clock pins are taken off the net before the tree is built and hung one stage
above the nearest ungated register leaf afterwards. Their inputs need 50 ps of hold, and the earlier
clock also helps their read paths. A first tree with a hold margin of 12 ps ran out of hold buffers
(RSZ-0060 at 9,225, 20% of the instances): every scan hop between two leaves with some skew, and every
SRAM input, wanted buffers. With a 5 ps margin (flat timing adds 4 to 6 ps) and the SRAMs one stage
higher, 8,595 hold buffers closed hold at the stage. The worst endpoints before repair were scan
inputs (-59.6 ps at ``u_egress/rv_data[21]_reg/SI``); how many of the buffers went to scan inputs was
not counted. Reordering the chains by clock leaf
after the tree would save most of them and is not done yet.

Detailed routing ended with no violation after 36 minutes (17,645 markers after the first pass, then
3,321, 2,722, ... 0). Filler placement then stopped (DPL-0050, no RVT filler, since repair swaps flops
and gates to RVT in place), and the routed database was lost with it, because the stage wrote nothing
before filling. The stage now writes ``5_2_route.odb`` first and fills with all three flavours; the
rerun gave the same 17,645 first-pass markers and 0 at the end.

=========================  ============  ============  ============  ============
prs_engine, SS ``func``    After tree    Global route  Routed        Sign-off
=========================  ============  ============  ============  ============
Setup WNS (ps)             +19.1         +3.2          -3.7          -3.7
Setup TNS (ps)             0             0             -5.6          -5.6
Hold WNS at FF (ps)        -2.6          -5.2          +0.9          +0.9
Cells (no fill, no taps)   51,920        55,452        55,452        55,452
=========================  ============  ============  ============  ============

The tree stage's figures use placement parasitics and a 15 ps setup margin, global route its own
estimate and a 5 ps margin; the routed column is OpenRCX on the flow's extraction, sign-off extracts
again. The two failing endpoints are rotator window bits (``u_barrel/window_entry_reg`` through the
landing buffer's window select, through three repair buffers that drive up to 58 loads each).

Sign-off, first whole run: ``SIGNOFF FAIL``, 23 checks passed, 4 failed.

===========  ======================================================================================
Check        Result
===========  ======================================================================================
structure    ``cr_thread[1]`` is a constant output: the egress frees at most one thread a cycle.
             Listed since under ``[[allow]]`` with that reason; the second run passes it.
slack        setup in ``func`` at SS: -3.7 ps, 2 of 16,826 endpoints, 5.6 ps in all
electrical   12 pins over the 320 ps slew limit in ``u_egress`` (worst 333 ps), both modes
ir           VDD 1.97% (13.8 mV) and VSS 1.19% against 0.6%, fed over the 24 M6 pin shapes. The map
             (``prs_engine/ir_vdd.png``) is low everywhere but in the strip of rows between the west
             bank and the west header SRAM; the likely cause, not yet checked, is that those rows meet
             few straps.
===========  ======================================================================================

Passed: placement, size, grid, design, equivalence, parasitics, corners, crossings, LVS (traced,
since the kit has no LVS deck), bench on RTL and on the netlist (gate simulation), coverage, mutants,
routing, macros, clocks, exceptions, constraints, SDC, power (51.0 mW) and DRC (on 39 of 195
windows; 17,449 markers in 13 rules that stock blocks break too, not judged). The figures are in
``signoff.csv``; the verdict lines are in ``prs_engine/signoff.txt``.

A second whole run, with ``cr_thread[1]`` listed, gave ``SIGNOFF OPEN``: 24 checks pass and the three
that fail (slack, electrical, ir) are all in ``signoff/pending``, with the same figures.

Own checks on the routed partition: scan shift through its 4 chains of 1,999 flops passes on the final
netlist; utilization of the scan netlist 53.89% (target 54%), SLVT 0.2% of 55,452 cells; stage margin
(+19.1 - 15) - (-3.7) = 7.8 ps, within 20. Pre-route RC against OpenRCX: median ratio 0.997, but only
86.6% of the 5,494 nets over 20 um are within 20% (target 90%). Clock nets are within 20% at 99.5%;
the misses are signal nets that the router detours well beyond their estimated tree.

The top
-------

The top was laid out on views of the globally routed partition (``views_grt``, built tree and
estimated parasitics), so that it could start while the partition routed; its sign-off run reads the
routed partition's timing views. The two abstracts differ only in the extent of some obstructions.

Floorplan. A first global route overflowed at the west edge (about 3,100) and over every partition
column (vertical, capacity 0). The pin placer had packed the 1,090 header pins into 70 um of the
338 um west edge and the 452 vector pins into 26 um of the east edge, and the 32 partition chain
routes crossed their partitions from die-edge pins above them, where global routing found no
vertical capacity. The link pins now stand at least 0.54 um apart on each layer (0.6 left too few
slots) and the partition scan pins stand over the channel west of each partition. Global routing of
the rebuilt top, before any repair, had no overflow (the spine's track use, for the review table):

::

   Layer   Resource   Demand   Usage   Overflow
   M2      1708695    651108   38.11%  0
   M3      2806297    654053   23.31%  0
   M4      2143744    698661   32.59%  0
   M5      2059848    327867   15.92%  0
   M6      1320890    328759   24.89%  0
   M7      1321762     15739    1.19%  0

Clock tree. With the partitions and the clock gates left to the tree builder, it balanced the
partitions' insertion delay and the gated groups with chains of up to 20 delay buffers (107 in all),
and the top's registers came out at 560 to 930 ps at SS, with the partition pins at 430 to 670 ps. The
stage now detaches the partitions' clock pins and the 64 small reorder gates (9 registers each),
builds the register tree, hangs the small gates three stages above a register leaf, and feeds the
partitions from a trunk of its own (a buffer at the pins' centre, split in halves down to pairs):
the eight partition pins then arrive within 1.5 ps of each other. A delay chain on the earlier side
balances the partitions' registers (pin latency plus the view's mean tree path, 231 ps at SS) with the
top's registers:

::

   before: top registers 678.2 ps, partition registers 584.2 ps (SS)
   delay chain of 5 BUFx16f_ASAP7_75t_L ahead of the partitions (19.0 ps a stage)
   after: top registers 678.2 ps, partition registers 677.3 ps (SS)

The means are balanced, but the top's registers still sit near 680 ps, over the 600 ps limit. The
tree builder still puts the 12 large gates (ingress entries of 1,088 registers, egress entries of
450) on a macro tree and delays the ungated registers by 13 delay buffers (330 ps) to meet them. A
second tree-builder pass on those gates' nets alone crashed (signal 11), so they stay with it in this
pass. Measured on the tree database, the egress entries sat 60 ps after the ungated registers and the
reorder's small gates 110 ps after when hung one stage up; three stages up is the setting now.

After the tree: setup -354 ps and hold -187.5 ps at SS in ``func`` (placement parasitics). Hold
repair put 9,059 buffers in and left 586 endpoints; several of its chains (twelve BUFx2 in series on
``u_reorder/cmp_vec_tag_q[39]``) landed on paths that are also setup-critical, which is where the
-354 ps comes from: the skew between the gated groups, the reorder and the partitions is the cause,
and the repair cannot remove it. Repair on global-route parasitics (setup -346 ps, hold -235 ps before
it) was started and stopped after 15 minutes of setup repair without a first result; this pass routes
the top without it (``grt_repair 0`` in ``flow/omuran_prs/setup_route.tcl``).

The project's target check on the globally routed top (``scripts/check_targets.tcl``): SLVT 385 of
76,745 cells (0.5%), channels 10.368 um between every pair of neighbouring partitions.

Detailed routing of the top, without repair at global route, ended with no marker after 94 minutes
(33,904 after the first pass, then 8,172, 7,080, 581, 7, 0); picture ``omuran_prs/final.png``, summary
``omuran_prs/route.txt``. The flow's final stage extracted it with OpenRCX: setup -346.0 ps at SS,
hold -276.0 ps at SS and -238.9 ps at FF in ``func`` (the tree's skew, as above). Its GDS and sign-off
run were not reached in this pass. The margin table (``stage_margins.rst``) passes at both levels:
(19.1 - 15) - (-3.7) = 7.8 ps at the partition and (-354.0 - 15) - (-346.0) = -23.0 ps at the top,
against 20 ps.

Flat timing of the pool
-----------------------

``scripts/run_flat_timing.sh`` ran on the top's globally routed netlist, with parasitics estimated from
placement (the top is not extracted yet), and on the routed partition's netlist with its OpenRCX SPEF
read at each of the eight instances, at SS and FF in both modes (``omuran_prs/flat_timing.txt``,
about 7 minutes for the four sessions side by side). Verdict FLAT TIMING FAIL:

===============================  ============  ============  ============
Figure (ps)                      SS ``func``   FF ``func``   Limit
===============================  ============  ============  ============
Largest clock arrival            829.5         554.7         600
Skew over all 78,669 sinks       248.1         193.0         100
Insertion inside a partition     287.2-287.4   185.5-185.7   350
Setup WNS                        -354.0        --            0
Hold WNS                         -187.5        -138.2        0
Worst path across a partition    +64.8 setup   +29.9 hold    0
===============================  ============  ============  ============

The partitions' own insertion meets its limit, and the paths that cross a partition's edge meet both
setup and hold, so the trunk and delay chain do their part; the misses are all inside the top's own
tree (the latest sink is a dispatch lane register, the earliest a column register). In ``shift`` the
script holds the flops' scan enables at 1 rather than the port, because OpenSTA drops a clock gate's
clock arc when its SE is constant, and the gated registers would go untimed.

Scan shift of the pool (``tests/run_scan_shift.sh``) on the rebuilt top's globally routed netlist with
the routed partition: all 40 chains (32 through the partitions, 1,999 flops each; 8 of the top's own,
1,831 or 1,832 flops) shift two patterns with no mismatch (``omuran_prs/scan_shift.txt``). The trace
found no port-named tie net, which the first placed netlist had.

Next work at the top, in order: the large gates' subtrees built and balanced without the builder's
delay chains (or the gates split so that none drives more than a few hundred registers), the scan
chains reordered by clock leaf after the tree, then hold repair with the skew gone.

The top's first whole sign-off run
----------------------------------

Run 5's top went to GDS and through the whole ``signoff`` command at commit 6485f87 (102 minutes,
8 jobs): SIGNOFF FAIL with 21 checks passed (``omuran_prs/signoff.txt``). DRC, grid, routing, power
(465.3 mW: the eight partitions at 51.01 mW each and 57.2 mW of the top's own), equivalence, bench,
coverage and mutants pass. What failed, and what followed:

- gatesim: every gate-level run tripped the partition's ``hb_`` port checks in the first cycles from a
  random start, before the reset chain had acted. The checks now start once the partition's reset has
  been seen (commit cec1854).
- crossings: the partitions' constant ``cr_thread[1]`` read as an asynchronous source, and the
  shift-mode ``rst_n`` entry matched nothing (shift mode is not searched). Both entries mended; the
  check passes on run 5's layout (``--only crossings``).
- ir: VSS dropped 32.9%, because the spine's first VSS rails above the south row and below the north
  row lay on the edge of the partitions' grid halo and had no via along the whole spine; VDD dropped
  4.44%, 31 mV where each partition's current enters (``omuran_prs/ir_vdd.png``, ``ir_vss.png``).
- lvs: 10 shorts between top scan nets and the partitions' insides. The partition's abstract blocked
  the core only, and its wires to its pins run in the 0.54 um margin outside it; the abstract now
  blocks the whole die on every routing layer (commit 787cdce).
- slack, clocks, electrical: the clock tree, and no repair at global route.

Run 6: balanced clock trees, both levels rebuilt
------------------------------------------------

Run 6 rebuilt both levels from synthesis (the RTL change above moved ABC's mapping), with flow
commits cec1854, 02f3b79, 787cdce and c71415d. Thread count 8.

Clock trees. After the tree builder, ``flow/lib/clock_balance.tcl`` reads every sink's arrival at SS
on placement parasitics, sets a target at the 99.5% quantile, and puts BUFx2 delay chains ahead of
each subtree whose latest sink is earlier, as high in the tree as the subtree allows (three passes).
At the top, ``flow/omuran_prs/clock_tree.tcl`` keeps only the builder's leaf buffers, groups them into
taps of 50 um squares, sizes the 64 small clock gates up under buffers of their own, and runs repeated
H-trees from a root buffer at ``clk`` to the partitions and, from the same hub, to the taps and the
twelve large gates; the builder had put the large gates on a macro tree through the die's centre and
joined leaves 400 um apart on one net. Tried first on run 5's placement, the top's sinks spread
529 to 694 ps before balancing against 582 to 832 ps in run 5.

========================  ==========================  ==========================
Clock, SS, placement      partition                   top
========================  ==========================  ==========================
before balancing          216 to 311 ps               525 to 696 ps
after balancing           265 to 309 ps (186 bufs)    662 to 706 ps (1,160 bufs)
after tree and repair     setup +19.1, hold +1.5 ps   setup +22.3, hold +2.1 ps
========================  ==========================  ==========================

Grids. In the partition the SRAM grid's halo now stays inside the placement halo, so the rail just
above each header SRAM gets its vias (run 5: no via for 34 um, 1.97% drop). Straps at half the pitch
on M5 were tried as well and overflowed global routing after repair near the header pins
(GRT-0232, after 55 minutes of incremental routing): back at 5.4 um. The top's grid got the same halo
change.

Global route and repair. A 10% slew and capacitance margin in the repair at global route. The
partition routes everything again after the repair (its incremental route had stopped on
congestion); the top keeps the incremental route, since without it the hold repair ran past 50
minutes and was stopped.

The partition, run 6: routed with no marker; sign-off SIGNOFF FAIL with 24 checks passed
(``prs_engine/signoff.txt``). IR drop (VDD 0.49%, VSS 0.43% against 0.6%) and slew now pass; setup
misses by 16.4 ps on 5 rotator endpoints and hold at FF by 6.7 ps on 19 landing endpoints, in both
modes. Scan shift passes through all 4 chains on the routed netlist. RC correlation: 86.1% of nets
over 20 um within 20% (miss). The sign-off path (``prs_engine/paths.txt``) shows 70 ps of the tree
builder's delay chain at the partition's root, which the partition keeps; removing it there as well
would take that much off the pool's insertion.

Routed ECO round, trial (``flow/lib/eco.tcl``, not yet a stage of make): on the partition's run 6
database with its OpenRCX SPEF at SS and FF, ``repair_timing`` estimated setup at +9.6 ps after three
Vt swaps and hold at +3.0 ps after 44 hold buffers. Routing only the 98 touched nets stopped on
DRT-1231 (a pin of an untouched register without an access point), so the round now routes every
signal net again on its guides: 53 minutes at 6 threads, 0 markers, and after OpenRCX the flow's
report reads setup +18.3 ps and hold +10.5 ps at SS, hold +1.9 ps at FF (``func``) and +3.7 ps at FF
(``shift``), against -16.4 and -6.7 ps before. The round is not yet a stage of make, and sign-off has
not read its result.

The top, run 6: the tree's repair left setup at +22.3 ps and hold at +2.1 ps (placement parasitics);
global route has no overflow (M2 38.6%, M3 23.1%, M4 33.2%, M5 16.0%, M6 24.9%, M7 1.1%), with setup
at -57.1 ps and hold at -53.7 ps at FF on global-route parasitics after repair_design and setup
repair. Hold repair there ran 50 minutes without the incremental route and 14 with it, each time with
no end in sight, and was stopped; the top now takes no hold buffers at global route.

The top, run 6, routed: detailed routing ended with 0 markers (72 minutes); 69,249 cells (run 5:
76,745), 1,160 of them balancing delay buffers. The flow's extraction reads setup -74.7 ps and hold
-65.2 ps at SS, -75.1 ps at FF (``omuran_prs/route.txt``).

Flat timing of run 6 (``omuran_prs/flat_timing.txt``), both levels routed and extracted, at SS:

=================================  ===============  ===============  ========
figure                             run 5            run 6            limit
=================================  ===============  ===============  ========
largest clock arrival              935.3 ps         827.1 ps         600 ps
skew over all 78,669 sinks         370.4 ps         213.6 ps         100 ps
inside each partition              288 to 291 ps    284 to 286 ps    350 ps
partition clock pins               447 to 501 ps    409 to 457 ps    --
setup across partition edges       -76.8 ps         +36.9 ps         0
hold across partition edges        -24.5 ps         -90.2 ps         0
=================================  ===============  ===============  ========

The latest sinks are the reorder's registers behind its small clock gates; the earliest are the
partitions' SRAMs (one stage early on purpose). The partitions' pins spread 48 ps between the west
and east columns, where the balancing on placement parasitics had them equal. Hold is worse because
the top took no hold buffers at global route.

The top, run 6, in part through sign-off (``omuran_prs/signoff_run6.txt``, ``--only`` crossings, lvs,
ir, slack, clocks and electrical): LVS now finds no short (run 5: 10, mended by the partition's
abstract) and crossings pass; the failures there are only run 5's pending rows that nothing fails
under any more. Setup misses by 74.7 ps on 121 endpoints (run 5: 346 ps on 537), hold by 85.8 ps at
SS and 77.8 ps at FF on 2,101 endpoints (run 5: 276 and 239 ps on 7,151). 601 pins break the slew
limit, up to 1.35 ns: one TIELOx1 drives 452 inputs in ``u_column0``, the return chain's far-end
constant, which the hierarchy keeps; the flow does not split tie fanout yet.
The clocks check of that run: port skew 55.2 ps at SS against 50 on 163 of 2,658 port registers
(run 5: 86.4 ps on 244), clock-pin slew 71.2 ps at TT against 60 at 64 registers behind the reorder's
small gates (run 5: 189 ps at 576). IR: VDD 4.43% (run 5: 4.44%), VSS 4.97% (run 5: 32.9%).

Run 7: clock structure from one budget
--------------------------------------

Run 7 builds to the clock budget of the specification (Clocking and budgets), which was reviewed
before the run (review table, CR-1 to CR-13). Before the run the top's tree was tried at the clock
tree stage on a placement of run 7's top netlist with run 6's partition views; the figures below are
the sinks' arrivals at SS on placement parasitics before balancing (min / median / max, ps), then
after the balancing chains.

==================================================  =======================  ===============  ======
Top tree                                            Before balancing         After            Chains
==================================================  =======================  ===============  ======
run 6: west port, binary trunk, 90 um repeaters     525.4 / 612.1 / 695.5    661.5 - 706.0    1,160
centre port, root buffer in the spine, 4 parts      346.1 / 492.8 / 573.4    538.9 - 584.8    1,200
the same with the fitted clock wire RC              427.2 / 595.2 / 715.4    (stopped)
port drives the hub, 150 um repeaters, small        315.7 / 442.9 / 534.1    497.2 - 547.1    1,836
gates as leaves
large gates on an H-tree of their own               309.6 / 405.3 / 673.3    634.0 - 680.1    1,269
large gates sized up, on straight lines from the    310.4 / 417.8 / 504.6    471.1 - 518.0    1,350
hub (taken)
==================================================  =======================  ===============  ======

The partition pins read 409 to 457 ps in run 6 (routed), 274 to 278 ps with the root buffer and 246
to 258 ps once the port drove the hub. The root buffer below the port cost 41 ps for 39 um. The fitted
clock wire RC of the layer fit (36 to 48 ohm/um, from the leaf nets on the lower layers) made the
trunk three times as resistive as the kit's M4 to M7 estimate, so clock nets keep the kit's
estimate. Behind the large gates (1,088 registers on each ingress gate) the builder's tree has three
or four levels: as sinks of the taps' trunk their registers came last, and on an H-tree of their own,
rooted between the ingress and egress gates 640 um apart, the ingress gates' clock pins were 480 ps
from the port. The last three trials drove ``clk`` as by a ``BUFx16f``; sign-off allows a port driver
of drive 8 at most, so run 7 keeps the ``BUFx4`` of every port. Behind a ``BUFx4`` the port's wire
took 60 ps, with 98 ps of slew, over 128 um in the second trial; behind a ``BUFx16f``, 43 ps over
169 um in the last.

In the partition, the 16 large gates were cloned into 400 copies of at most 16 registers each, hung
on the register tree like the SRAMs (CR-5). One stage above a leaf the sinks spread 172.4 / 248.2 /
332.5 ps before balancing and 266.3 to 343.5 ps after, with 1,489 chains (run 6: 215.8 / 269.0 /
310.7, then 265.1 to 308.8 with 186); two stages above, with ``ICGx4``, 188.9 / 346.0 / 583.4 ps.
The copies came last: an ``ICGx3`` driving 16 registers is slower than a leaf buffer, and the nearest
register leaf to a thread context's registers is often tens of microns away. The partition keeps the
builder's tree and its root delay chain in run 7, and CR-5 stays open.

Run 7: results
--------------

Both levels were rebuilt from synthesis (flow of commits 18bdd37 to b3b287c). The partition kept its
frozen die; its scan netlist fills 54.6% of the free core (44,915 cells synthesized, run 6: 43,865).

The partition's tree stage took 5,027 hold buffers (scripts/hold_classes.tcl: scan hops 740, SRAM
inputs 851, other data 3,432; run 6: 7,416 with 5,377 on scan hops) and the top's 9,552 (scan hops
2,435, other data 7,101; run 6: 13,766 with 7,720). The chains were re-stitched by clock leaf at both
levels; the partition's four chains of 2,009 and 2,010 flops shift correctly on the routed netlist.

The routed ECO stage failed twice on the partition before it ran: repair after ``extract_parasitics``
in one session, and after the SPEF with ``global_route -start_incremental``, stopped on RSZ-0074 (a
net rebuilt from a guide that reached 1 of its 20 pins), and with no global route the resizer
crashed in the router's database callback. Shift-mode setup read -5.5 ns until the SPEF was read
again after the mode's constraints. The stage now extracts in a session of its own, routes every net
globally again, repairs setup by sizing alone and hold with buffers. On the partition:

::

   before  func  ss setup WNS    -42.5  TNS   -1291.2  hold WNS     -3.9  TNS      -7.5
   before  func  ff setup WNS    212.7  TNS       0.0  hold WNS    -21.3  TNS   -1643.0
   repair  setup -42.5 -> +5.6 ps (62 resized, 53 of them by threshold), 147 hold buffers
   after   func  ss setup WNS    -11.0  TNS    -279.3  hold WNS      1.6  TNS        0.0
   after   func  ff setup WNS    212.6  TNS       0.0  hold WNS      0.7  TNS        0.0

The full reroute moved the repaired +5.6 ps to -11.0 ps; sign-off reads -9.5 ps on 57 endpoints
(barrel phase into the egress slot vectors), and the rotate-amount path of run 6 is gone. Sign-off:
SIGNOFF OPEN with 25 checks passed, hold met everywhere, IR drop 0.44% (prs_engine/signoff.txt).

The top (65,406 cells) routed with no overflow and no marker. Before its ECO the flow reads setup
-128.2 ps at SS (the reorder's head and successor tables) and hold -57.0 ps at SS and -64.7 ps at
FF, with slew up to 713 ps on ``eng_cfg_data`` and ``eng_hb_meta`` registers of columns 2 and 3. At
global route the same paths read -75.1 ps after the tree stage's +17.5: the top's placement estimate
is 90 ps optimistic on them, as the stage margins of run 6 showed.

Flat timing (omuran_prs/flat_timing.txt, the top before its ECO):

=================================  ===============  ===============  ========
Figure, SS                         Run 6            Run 7            Limit
=================================  ===============  ===============  ========
largest clock arrival              827.1 ps         695.6 ps         600 ps
skew                               213.6 ps         248.5 ps         100 ps
inside each partition              284 to 286 ps    400.5 to 402.8   350 ps
partition clock pins               409 to 457 ps    219 to 259 ps    --
=================================  ===============  ===============  ========

The trunk met its budget's direction (pins 200 ps earlier), but two registers of each partition,
``u_barrel/upper_copies[0]`` and ``rotate_copies[47]``, hang on a leaf buffer that the tree builder
placed 83 um from its parent (``clkbuf_leaf_15_clk_regs``, 134 ps through it at the tree stage, and
335 ps of slew at its input in sign-off). They arrive 400 ps after the partition pin, set the
partition view's latest clock path (346 ps against 310 for every other register), and through it
the top's balancing target: the top's registers were delayed to 580 to 627 ps at the tree stage.
The next run needs a repair of late sinks after the partition's tree (reattach a sink that is later
than the target by more than a stage to the nearest on-time leaf), and the pins' spread of 40 ps
(columns 1 and 2 earlier) taken out of the trunk.

The top's routed ECO round of run 7 added 1,642 hold buffers (its hold repair stopped at the budget
of 2% of the cells) and then died in detailed routing, killed by the kernel for memory at 26 GB
while a sign-off run, flat timing and two IR analyses ran beside it on the 47 GB machine. It was
started again alone; the top's figures above are of its routed database before the round.

For the next run, ``clock_balance.tcl`` moves a register that is later than the balancing target by
more than a stage to the nearest leaf whose registers are on time, and removes a leaf buffer left
without registers. Tried on run 7's partition placement at the clock tree stage: 2 registers moved,
the latest sink went from 377.1 to 316.7 ps after balancing (target 312.2), with 348 balancing
buffers (run 7: 319) and the stage's timing as before (setup +13.8 ps, hold +2.8 ps at FF). Run 7's
databases were built before this change.

The top's routed ECO round, run again alone, ended with no marker left: 238 cells resized for setup
(200 by threshold), 1,642 hold buffers (1,495 in the functional mode, where the repair stopped at its
budget of 2% of the cells, and 147 in the shift mode), 5,002 new or resized cells in all, 70,204
cells. The flow's extraction after it:

::

   before  func  ss setup WNS   -128.2  TNS  -16660.1  hold WNS    -57.0  TNS   -8462.8
   before  func  ff setup WNS    195.8  TNS       0.0  hold WNS    -64.7  TNS  -57103.0
   after   func  ss setup WNS    -26.2  TNS    -857.9  hold WNS    -28.2  TNS     -88.4
   after   func  ff setup WNS    193.2  TNS       0.0  hold WNS    -33.3  TNS   -6744.3
   after   shift ss hold WNS      0.1, shift ff hold WNS 0.8

Run 8: late clock sinks, routed ECO margins, the top on the routed partition
----------------------------------------------------------------------------

Run 8 rebuilt the partition from its clock tree stage with the repair of late sinks, and the top
from its floorplan on the views of run 7's routed partition (not the globally routed one), with
M8 and M9 straps every 7 um, wires of at most 80 um at placement, ICGx5 small gates, a slew margin
of 30% at global route and a hold budget of 5% in its routed ECO. The routed ECO's setup margin went
from 5 to 20 ps at both levels, since in run 7 sizing had reached +5.6 ps (partition) and +5.9 ps
(top) and the round's hold buffers and new routes then took it to -9.5 and -25.5 ps.

Partition. The clock tree stage moved the two late registers of run 7 to the nearest leaf on time:
the latest sink after balancing went from 377.1 to 316.7 ps (target 312.2 ps), with 348 balancing
buffers and 4,720 hold buffers. A trial that gave the hold repair the stage's setup margin of 15 ps
inserted 245 hold buffers instead of 5,027 and left FF hold at -21.6 ps on 1,348 endpoints; it was
stopped and reverted. Global route added 635 hold buffers (setup +13.1 ps, hold -6.8 ps at FF on its
estimate) and detailed routing left no marker. Three ECO rounds followed on the same routed database:

======  ===================================================  ==========================================
Round   ECO                                                  Result, flow's extraction after it
======  ===================================================  ==========================================
8a      setup to +20.4 ps (14 cells by threshold),           setup +14.6 ps, hold +4.5 SS, +0.4 FF;
        29 hold buffers                                      sign-off: one pin at 327 ps of slew (320)
8b      ``repair_design`` ahead of the timing repair         407 hold buffers, stacked on SRAM write
                                                             data; setup -106.6 ps (discarded)
8c      as 8a, then the drivers of nets over 272 ps          setup +14.2 ps, hold +5.3 SS, -0.2 FF
        (the limit less 15%) sized up in their family: 7
======  ===================================================  ==========================================

The slew pin of round 8a, ``u_landing/_13985_/A``, is a 68 um net from a scan flop
(``hb_data_q[189]``): 317.6 ps on the extraction before the round and 327 ps after its new routes,
so the round sizes drivers against the limit less a margin. ``repair_design`` in the round stopped
on a net whose global route reached 2 of its 4 pins (RSZ-0074), as buffering did in run 7.

The whole sign-off run of round 8c says SIGNOFF PASS prs_engine with 27 checks passed
(prs_engine/signoff.txt): setup +15.2 ps at SS, hold +0.3 ps at FF (the partition's thinnest figure,
into the even header SRAM's write data), slew within 320 ps everywhere, IR drop 0.42%, power
51.64 mW, clock slew 34.5 ps, port skew 38.3 ps, 51,666 cells. Its first run failed only on the
pending rows that no longer had a miss under them; they were removed and the run repeated. The
project's own checks on the same database pass: scan shift through the four chains of the routed
netlist, utilization 54.63% and SLVT 0.2% (``scripts/check_targets.tcl``), RC correlation (median
1.091, 90.6% within 20%) and stage margins (tables). Hold at FF is 0.3 ps: flat timing has read a
block's hold 4 to 6 ps worse than the block alone, so the top's flat run may show misses there.

Top. Placement with wires of at most 80 um has 58,064 cells (run 7: 52,914). The balancing target was
664.3 ps, set by run 7's partition view, whose two late registers are still in it; the tree stage
added 2,475 balancing buffers and 13,104 hold buffers (run 7: 9,552). The first global-route repair,
with the 80 um limit as well, had legalized five times in 40 minutes and was stopped; without it the
stage read setup -49.8 ps (the enables of the reorder's small gates) and hold -111.1 ps at SS and
-99.8 ps at FF (reorder scan hops and ``u_column1`` chain registers), with no overflow. Detailed
routing left no marker on 75,000 cells. Before its ECO the flow's extraction reads setup -106.7 ps,
hold -131.5 ps at SS and -125.5 ps at FF. The ECO round did not finish: the first attempt read a
changed ``eco.tcl`` halfway (OpenSTA's ``source`` reads a script as it runs it), and the second was
killed by the kernel for memory (26.5 GB) beside the partition's round (22.4 GB).

The own IR analysis (``scripts/ir_spread.tcl``) on the routed top before its ECO, with run 7's
power figures and the new bump points, reads 4.81 mV (0.69%) on VDD and 4.42 mV (0.63%) on VSS,
against 10.0 mV (1.43%) and 1.04% with the 20 um strap pitch of run 7. Sign-off's ``ir`` has not
run on this grid.

The top was then started on run 8's signed-off partition and taken to its clock tree stage (same
flow, commit ed8fb02), to see what the partition's repair of late sinks does to the top's tree:

==================================  =====================  =====================
Top, clock tree stage               on run 7's partition   on run 8's partition
==================================  =====================  =====================
balancing target (SS, estimate)     664.3 ps               587.3 ps
balancing buffers                   2,475                  1,326
hold buffers                        13,104                 8,712
setup / hold at SS, func            -1.7 / +6.0 ps         +19.1 / +2.9 ps
hold at FF, func                    -1.4 ps                -1.7 ps
==================================  =====================  =====================

The target is now below the pool's 600 ps at the tree stage's estimate. The same top then went
through global route (no overflow). Before the stage's repair it read setup -21.6 ps and hold
-26.0 ps at SS and -27.0 ps at FF (on run 7's partition: -56.3, -108.9 and -80.7 ps). After the
repair and its incremental route it read setup -50.3 ps (``u_ingress/read_select``) and hold
-28.2 ps at SS and -43.4 ps at FF (scan hops in ``u_ingress``), worse than before the repair; that
cause has not yet been read. The run ended there; the next run takes it through routing.

Run 9: the top on the signed-off partition
------------------------------------------

Run 9a is the top of run 8's tree stage on the signed-off partition (above), taken through global
route, detailed route, its routed ECO, GDS and a whole sign-off run with the flow of commit 2c46381.
Run 9b is the same database from its global-route stage on, with a fresh global route after the
repair (commit a5e760e), which was withdrawn after its routed result (commit db45a46).

Global route. The stage's report after its repair read setup -50.3 ps and hold -43.4 ps at FF (TNS
-35,333 ps), worse than before the repair (-21.6 and -27.0 ps). Its placement estimate on the same
database reads the worst hold path of that report at +6.8 ps, so the change was in the global routes,
not in the cells: the repair had added 54 buffers, 203 hold buffers and 121 resized cells, and moved
three balancing buffers of the clock tree by at most 1.4 um. A fresh global route of the repaired
database reads setup -26.8 ps and hold -21.9 ps at FF (TNS -3,662 ps), and one of the database before
the repair -13.7 and -17.4 ps. The incremental routes that end the repair are what the report, the
guides and so the detailed route used:

=========================================  ===========  ============  ============  ==============
Top, run 9a, func                          setup SS     hold SS       hold FF       hold TNS FF
=========================================  ===========  ============  ============  ==============
global route, before repair                -21.6 ps     -26.0 ps      -27.0 ps      -1,095 ps
after repair, incremental routes           -50.3 ps     -28.2 ps      -43.4 ps      -35,333 ps
after repair, fresh global route           -26.8 ps     -5.6 ps       -21.9 ps      -3,662 ps
detailed route, OpenRCX (before the ECO)   -63.7 ps     -31.8 ps      -41.2 ps      -37,966 ps
routed ECO, OpenRCX                        +8.4 ps      +2.9 ps       -9.4 ps       -89 ps
=========================================  ===========  ============  ============  ==============

The routed database before the ECO follows the incremental estimate, not the fresh one. Run 9b
tested whether the incremental routes themselves, through the guides, made the routed clock worse:
its global-route stage routed every net again after the repair, for its report and guides. It read
setup -21.3 ps and hold -1.8 ps at SS and -26.5 ps at FF (TNS -7,819 ps) after that stage, with no
overflow, and then, routed from those guides with no marker, setup -74.0 ps (TNS -7,176 ps) and
hold -30.4 ps at SS and -42.2 ps at FF (TNS -48,325 ps) on the flow's extraction. That is no better
than run 9a (-63.7, -31.8 and -41.2 ps): the fresh route is the optimistic estimate, and the
incremental one predicted the routed hold within 2 ps. The change was withdrawn, with the figures
as a comment in the stage. The gap between the estimates lies in the clock nets' routes, which the
routed database confirms; the next step is in the tree, not in the router's settings.

Detailed route of run 9a left no marker on 69,698 cells (80 minutes at 8 threads). Its routed ECO
resized 221 cells for setup (197 of them by threshold), put in 3,422 hold buffers (the budget was 5%
of the cells, 3,485) and sized up 46 drivers against the slew limit less 15%; every net was routed
again with no marker left, 73,120 cells. The round's hold estimate after the repair read +3.0 ps at
its margin of 3 ps; once routed, the buffered header inputs (``hdr_data`` into the ingress entries,
whose gated clock is the latest of the top's) came out 13 ps worse. The top's ECO now repairs hold
to 15 ps with a budget of 8%.

Sign-off of run 9a. The whole run at commit 66dbde8 says SIGNOFF FAIL with 23 checks passed
(omuran_prs/signoff.txt, about 115 minutes at 7 jobs). Every failing item is on the pending list now
or was a stale row of it:

- Setup passes at every corner and mode: +8.8 ps at SS (``u_reorder/last_head`` into
  ``head_tag``). Hold passes at SS; at TT 2 endpoints miss by 2.0 ps and at FF 51 by up to 10.4 ps,
  the buffered header inputs above (omuran_prs/paths.txt).
- Slew and capacitance pass: the 310 slew pins of run 7 are gone. Port skew passes. Clock slew
  at TT reads 60.8 ps against 60 at three registers behind one of the reorder's small gates.
- ``gatesim`` passes on the synthesized and final netlists (the top's gate-level runs that close
  DR-8), and ``levels`` passes on the partition's PASS run of the same GDS and RTL.
- IR: 2.39% on VDD and 2.69% on VSS, each at the centre of a partition (omuran_prs/ir_vdd.png:
  one point in each partition). ``scripts/ir_spread.tcl`` with the partition's pin shapes whole, as
  the sign-off analysis takes them, reads 2.33% and 2.59% at the same two points; with each strap
  cut into 5 um pieces it reads 0.72% on VDD and 0.71% on VSS, at the head column. The row is listed
  as the tool's, with the own figure standing in.
- Power 472.2 mW, drc, lvs, routing, crossings, constraints and the goals (throughput, die area)
  pass.

The project's own checks on the same databases: flat timing fails (largest clock arrival 640.7 ps
and skew 169.3 ps at SS, 452.5 and 145.2 ps at FF; each partition 325.4 to 328.1 ps inside, which
passes; hold -4.0 ps at SS and -5.3 ps at FF, omuran_prs/flat_timing.txt). The latest sinks are the
registers behind the reorder's small gates, and the earliest the partitions' SRAMs; the partitions'
clock pins arrive at 241 to 285 ps at SS against the specification's 215 to 230. RC correlation at
the top reads 82.5% (tables), stage margins pass at the top for the first time, utilization,
channels and SLVT pass (SLVT 0.5%, 393 of 73,120 cells), and all 40 chains of the pool shift
correctly in simulation of both final netlists (omuran_prs/scan_shift.txt).

Run 9b's detailed route was killed twice by the kernel for memory, beside run 9a's routed ECO
(27.6 GB) and then its sign-off run (13.9 GB), and was started again alone. Its routed ECO (hold
margin 15 ps, budget 8%) was started with this record and is not part of it.

Run 10 trial: a binary trunk to the partitions, and where the hub net is routed
-------------------------------------------------------------------------------

The clock figures of run 9a were read stage by stage, at SS, from the tree stage's database with
placement parasitics and from the routed database with its OpenRCX SPEF (the mean of early and late
arrival, as the port budgets count it). The clock netlist is the same in both: every tree cell has
its master and net, and none moved by more than 1.5 um; timed with the placement estimate, the
routed database reads within 7 ps of the tree stage at every register and within 2.3 ps at every
partition pin. The change is in the wires:

- The hub net (``clktrunk_net``, one BUFx16f driving the four quarters of the partitions' trunk
  and two balancing buffers) is 285 um long once routed, 102 um of it on M2 and M3, though the
  top's clock nets are given M4 to M7. Its wire delay to the left quarters grew from 21 to 24 ps to
  70.5 and 76.7 ps (slew 214 and 230 ps), to the right ones only to 45.3 and 51.1 ps, and the
  partition pins spread from 19.5 ps (242.4 to 261.9 ps) to 44.5 ps (239.6 to 284.2 ps).
- The wire of the port stage (173 um on M5) read 28 ps less than estimated, which moved every sink
  earlier by as much.
- The latest registers, behind ``u_reorder/g_next[29]``, moved from 587 to 640.7 ps: that gate's
  net was routed over 106 to 116 um, 35 um of it on M7, to registers 34 to 44 um away.

Run 10's trial rebuilt the top's tree on run 9a's placement with the partitions' trunk as a binary
H-tree (commit c499f82, withdrawn in f03528c): the hub drives two halves 156 um either side, each
half two quarters 77.5 um either side, so that every partition pin has the same depth and wire
length. Tree stage and global route were run in a scratch folder at 4 threads; clock arrivals at SS
(mean of early and late):

=========================================  =====================  =====================
Top, tree stage on run 9a's placement      run 9a's trunk         binary trunk (trial)
=========================================  =====================  =====================
partition pins, tree stage (placement)     242.4 to 261.9 ps      275.4 to 276.0 ps
partition pins, global-route parasitics    262.3 to 303.9 ps      288.5 to 318.6 ps
top registers, global route, median        576.5 ps               605.3 ps
top registers, global route, max           633.5 ps               639.7 ps
balancing target (tree stage)              587.3 ps               598.2 ps
global route before repair, setup SS       -21.6 ps               -22.1 ps
global route before repair, hold FF        -27.0 ps               -16.3 ps
=========================================  =====================  =====================

Equal wire at the tree stage did not give equal pins once the nets were routed, and every sink came
later, so the trunk was withdrawn. The routes of the hub net were then compared: a fresh global
route of the trial's tree database puts it on M6 (311 um, with M2 to M5 only at the pins), and an
incremental start and end with nothing changed leaves it there; after the stage's repair, whose
incremental routes make the guides, it holds 123 um of M2 and 41 um of M3, though none of its cells
moved. So the repair's incremental routing takes the trunk off the clock layers; the routed
database of run 9a shows the same on its hub net. A fresh global route of run 9a's repaired
database narrows its pins to 273.0 to 299.9 ps (26.9 ps apart, against 41.6 ps on the incremental
routes) but puts the top's registers later (median 592.0 ps against 576.5 ps): the routes alone do
not bring the trunk to the budget's 215 to 230 ps. Keeping the clock nets on their first routes
through the repair and the routed ECO, and a trunk whose stages are sized on extracted wire, are the
next steps for the pool's clock (DR-15).

Run 9c: the top's routed ECO again, with the clock gates' slew and the header inputs' margin
--------------------------------------------------------------------------------------------

Run 9c is run 9a's detailed route (above) through the routed ECO again (flow of commit 3a38f42,
report excerpts in omuran_prs/route_run9c.txt). Two rounds were stopped before it:

- Hold margin 15 ps for every endpoint (commit 66dbde8): the repair faced 7,000 endpoints and had
  added 5,572 cells after 95 minutes without ending.
- Hold margin 5 ps, and 15 ps more on the 2,182 registers that capture the header inputs, by
  raising their clock pins' hold uncertainty while the round repairs (commit a3be409): from a TNS of
  -73,601 ps on 6,342 endpoints it added about 5,200 cells in 70 minutes without ending. Each
  header register needs 40 to 65 ps at FF, where a BUFx2 gives 13 to 19 ps.

The third round (commit 3a38f42) lets the hold repair use the kit's hold buffers as well (HB1xp67 to
HB4xp67; HB4xp67 gives 34 to 40 ps at FF). Before its timing repair, each clock gate whose slowest
load pin is over 70 ps of slew at SS takes the low-Vt cell of its size (commit ad2fbca): 18 of the
reorder's small gates, at 70.3 to 88.1 ps, became ICGx5 LVT. Setup repair resized 209 cells (185 by
threshold), and the hold repair ended in 12 minutes at its margin with 4,049 HB4xp67 cells; 46
drivers were sized up for slew, every net was routed again with no marker (5,477 s for the round at
8 threads), 73,747 cells. The flow's extraction of the result:

=========================================  ===========  ============  ============
Top, func, flow's OpenRCX                  setup SS     hold SS       hold FF
=========================================  ===========  ============  ============
run 9a, routed ECO (3 ps margin)           +8.4 ps      +2.9 ps       -9.4 ps (TNS -89)
run 9c, routed ECO                         +8.2 ps      -4.4 ps       -10.9 ps (TNS -25.6)
=========================================  ===========  ============  ============

Shift mode passes hold (+12.2 ps at SS, +3.6 ps at FF). The header inputs pass. The misses at FF
are six endpoints: scan hops into ``u_reorder/g_next[31]``, ``[61]`` and ``[14]`` (-10.9, -7.2 and
-4.6 ps) and three egress words (-1.9 ps at worst); at SS the first two hops (-4.4 and -2.5 ps). The
worst is a hop without logic from ``g_next[29].tag_q[5]`` to ``g_next[31].tag_q[5]``: the launching
group's gate was one of the 18 now in LVT (40.1 ps from its clock pin to its output at FF), the
capturing group's was not (60.8 ps), so the launch comes earlier than it did. The round's estimate had
repaired hold to its margin with that swap in place; the round then routes every net again, the
clock nets with the rest. How much of the miss the swap left and how much the gate nets' new routes
added was not separated. Both causes lie in the round: in the next one, the reorder's small gates
are swapped all alike or not at all, and the clock nets keep their routed wires.

Sign-off of run 9c. Its whole run was started at commit 424d284; its timing checks had finished when
this was recorded (omuran_prs/paths_run9c.txt), the rest had not. Setup passes (+8.7 ps at SS), slew
and capacitance pass, and hold misses in both modes on the scan hops above: -4.2 ps at SS on 2
endpoints, -9.7 ps at TT on 3 and -10.7 ps at FF on 6. The flow's shift-mode report read those hops
passing, so the pending list of that run had no shift-mode hold rows; they are listed now. Read from
the run's log before it ended: ``clocks`` passes in both modes (clock slew and port skew), drc, lvs,
crossings, power, sdc, constrained and exceptions pass, and ``ir`` reads 2.39% on VDD and 2.69% on
VSS at the same partition centres as run 9a, on the rows listed as the tool's. Routing, levels and
the goals pass (power 471.8 mW). The verdict (omuran_prs/signoff_run9c.txt) is SIGNOFF FAIL with 27
checks passed, slack failed and ir open: the shift-mode hold items failed outside the run's pending
list; every other failing item was on it.

Hold buffers of the final database by class (``scripts/hold_classes.tcl``, every stage's): run 9c
12,964 (scan hops 4,789, scan entries 14, other data 8,161); run 9a 12,337 (3,038, 14 and 9,285).
