Omuran-PRS specification
========================

Omuran-PRS is the header parser pool of a switch ASIC: one pool serves 400 Gb/s of ports and parses up to
one header per cycle at 1.0 GHz. Eight engine partitions (``prs_engine``, instances ``u_eng0`` to
``u_eng7``) each run four threads in a barrel. A shared top (``omuran_prs``) takes headers from the
header link, hands each to a partition with a free thread, keeps each port's vectors in arrival order,
and sends them out on the vector link. What is seen at the ports is given in the interface
specification; this document gives how the pool does it, with its floorplan, clocking, power and budgets.

The block is built in ASAP7 through the project's own Tcl flow, at SS (0.63 V, 100 C) for setup with 5%
on-chip variation, and at SS and FF (0.77 V, 0 C) for hold.

Data flow
---------

A header of four 256-bit beats is taken by ``prs_ingress`` into a two-entry skid buffer. ``prs_dispatch``
picks a partition and a tag, and sends the header along four lanes of the spine, beat ``k`` on lane ``k``
``k`` cycles after beat 0 (so one header per cycle needs 1,024 lane wires). The column register
(``prs_spine_col``) of the chosen partition selects the lanes onto the partition's ``hb_`` port. The
partition binds the header to a free thread, which parses it in steps of four cycles. When the parse
ends, the partition reports the tag on ``cmp_``; ``prs_reorder`` releases tags in per-port arrival order on
``rel_``; the partition drives the released vector on ``rv_``, the return chain carries it east, and
``prs_egress`` puts it on the vector link.

Configuration packets go from ``prs_ingress`` to ``prs_cfg``, which broadcasts writes to the eight
partitions' configuration queues and sends a read to one partition. A read response returns through
``cmp_``, ``rel_`` and ``rv_`` like a vector, with its own tag.

Engine partition
----------------

Barrel
~~~~~~

A 2-bit phase counter, equal in every partition because all leave reset in the same cycle, counts
cycles. Thread ``t`` is in stage S0 when the phase is ``t``, so each thread owns one stage in every
cycle and a step of one thread takes exactly four cycles. The threads' contexts (``eng_thread``, one
clock gate each) hold: busy, finished, kind, tag, metadata, state (4 bits), offset (7 bits), step
count (5 bits), landing entry held and its index, and the 384-bit vector.

================  =======================================================================
Stage             Work
================  =======================================================================
S0 address        Context of thread ``phase``. Header store word pair for the offset, or a
                  store write of two landing words (first two steps). Transition entry address
                  ``{tenant, state[3:2]}`` in bank ``state[1:0]``. Bank arbitration. SRAM
                  address pins.
S1 read           SRAM data (the kit's 218 ps, with a 10% derate). Window source: the store
                  words or the landing buffer. 64-byte to 32-byte byte rotator by
                  ``offset[4:0]``, bytes at or past the header's end zeroed. Window and
                  transition entry registers.
S2 match          Key select and compare against both arms, next state. Length (fixed, or
                  nibble times 4) and next offset. End-of-parse decision and ``cmp_vec``
                  report. Extract entry read request (two banks when ``EXTRACTS`` > 4) and its
                  arbitration.
S3 update         Context write (state, offset, step count, finished and kind), unless one of
                  this step's reads lost arbitration. X1: extract entry data from the bank;
                  each field's bytes selected from the window.
X2                In the next cycle (S0 of the same thread's next turn): fields placed into the
                  384-bit vector, vector written.
================  =======================================================================

A thread whose transition read loses in S0, or whose extract read loses in S2, makes no update at S3 and
repeats the whole step at its next turn. Its step count does not advance.

Header store and landing buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header store is two 64x256 SRAMs: the even SRAM holds 32-byte words 0 and 2, the odd SRAM words 1 and
3, so any 32-byte window is one word from each. Thread ``t`` owns rows ``{t, 0000}`` to ``{t, 1111}``;
word ``w`` of its header lies at row ``{t, 000, w[1]}``. Word 4 and above read as zero.

The landing buffer holds two headers (four beats, metadata and tag each). A header is bound to the free
thread whose S0 comes first once beat 1 is in the landing buffer. While the thread holds its landing
entry, its S0 slot writes the store instead of reading it (words 0 and 1 in its first step, words 2 and 3
in its second) and its window comes from the landing buffer. The entry is freed, and returned on
``cr_landing``, when the thread has completed two steps or its parse has ended. Loading therefore costs
no step.

Banks and arbiter
~~~~~~~~~~~~~~~~~

Four 256x64 SRAMs (``eng_banks``) hold the tables. Each cycle ``eng_bank_arb`` grants at most one access
per bank, in one cycle from the requests to the SRAM pins:

1. the configuration queue's head, if it has waited 8 cycles or more;
2. the extract read of the thread in S2 (all of its banks, or none);
3. the transition read of the thread in S0;
4. the configuration queue's head.

The configuration queue (``eng_cfg``) holds four operations in arrival order. The head is served when
granted; a read is requested only while the response register is free. Read data lands in the response
register, which reports on ``cmp_rsp`` and is freed when released.

Egress
~~~~~~

``eng_egress`` holds four egress slots, each behind its own clock gate. A finished vector moves to a free
slot, one move per cycle, so its thread can take its next header. With no free slot it waits in its
thread and is released from there. ``rel_`` is registered, matched against the slots, the finished
threads and the response register, and the match is loaded into the ``rv_`` register one edge later.
``cr_thread`` counts the threads freed in a cycle: by a move, and by a release from a thread.

Top
---

================  =======================================================================
Unit              Function
================  =======================================================================
prs_reset         Two-flop synchronizer (``prs_sync``), a distribution register, and one
                  register per destination (top units, each partition).
prs_ingress       Header link slave, two-entry skid with registered ``hdr_ready``; passes
                  headers to dispatch and configuration packets to ``prs_cfg``.
prs_dispatch      Partition choice among those with a free thread, a free landing entry and
                  beat 0 of their last header 4 or more cycles ago: the most free threads,
                  then round-robin (see below). Tag from ``prs_reorder``. Lane delays (beat
                  ``k`` delayed by ``k`` cycles).
prs_spine_col x4  Column ``c`` serves ``u_eng<c>`` (north) and ``u_eng<c+4>`` (south): ``hb_``
                  lane select and register, ``cfg_`` register, ``rel_`` register (with one more
                  for columns 2 and 3), and the return chain merge (registers in columns 1 and 3).
prs_reorder       64 tags. Per tag: partition, port, done, next tag of its port. Per port: head
                  and tail. One release per cycle, round-robin over ports whose head is done,
                  only against an egress FIFO credit; the tag is freed at release.
prs_cfg           Configuration decode. A write goes out with a queue credit from all eight
                  partitions, a read with a credit from its partition and a tag. While credits
                  are short the packet waits at the ingress head.
prs_egress        Vector link master: a FIFO of 10 entries whose head register drives ``vec_``;
                  a credit returns to ``prs_reorder`` when a vector leaves.
================  =======================================================================

The round-robin pointer of ``prs_dispatch`` is partition 0 after reset. Among the eligible partitions
with the most free threads, the first at or after the pointer (in the order 0 to 7, wrapping) is
chosen, and the pointer moves to the partition after it. Headers offered one at a time to an idle pool
therefore go to ``u_eng0``, ``u_eng1`` and so on to ``u_eng7``, then ``u_eng0`` again, which the benches
use to reach each partition. Free tags are taken lowest number first.

Latency
-------

Count for a six-step header offered alone to the farthest column (``u_eng0``). Edges are numbered from
the edge at which the header is taken.

=====  ======================================================================================
Edge   Register loaded
=====  ======================================================================================
0      ``prs_ingress`` skid (header taken)
1      ``prs_dispatch`` output: partition, tag, beat 0 on lane 0
2      ``prs_spine_col`` ``hb_`` register, beat 0
3      partition ``hb_`` input register, beat 0
4      landing buffer, beat 0
5      landing buffer, beat 1; S0 of step 1 runs in the cycle after edge 5
9      step 1 context written (S3); steps 2 to 6 follow every 4 edges
27     step 6 in S2: parse end decided, loaded into the ``cmp_`` register at edge 28
28     ``cmp_vec`` register
29     ``prs_reorder`` completion register
30     ``prs_reorder`` release register; X2 of step 6 ends (vector final)
31     ``prs_spine_col`` ``rel_`` register (columns 2 and 3: edge 32, one more stage)
32     partition ``rel_`` register (columns 2 and 3: edge 33)
33     partition ``rv_`` register (columns 2 and 3: edge 34)
34     return chain register in column 1 (columns 2 and 3 join at column 3)
35     return chain register in column 3
36     ``prs_egress`` head register: ``vec_valid`` is 1 after edge 36
37     vector taken with ``vec_ready`` at 1
=====  ======================================================================================

The latency is 37 cycles for every partition, against the limit of 40. Under load a header may wait up
to three more cycles for its thread's S0, so the count stays within 40 when no read loses arbitration.

Throughput
----------

With one header per cycle, each partition takes one header per 8 cycles. A five-step header holds its
thread from the dispatch edge (1) until its thread's credit is back in ``prs_dispatch``: S0 of step 1
after edge 5 (plus up to 3), five steps to edge 25, X2 to 26, move to a slot at 27, ``cr_thread`` at 28,
counter at 29, usable for the dispatch at edge 30. That is 29 to 32 cycles of the 32 that four threads
give at that rate. A landing entry is held about 14 cycles of the 16 that two entries give. The
egress FIFO credit loop is 8 cycles (release edge to the credit's return), below its 10 entries, and at
most about 40 tags are in flight of 64.

Reset
-----

``rst_n`` passes the ``prs_sync`` synchronizer (edges 1 and 2), the distribution register (3), one
register per destination (4) and one register inside each unit or partition (5). From the local reset,
every register is reset synchronously at edge 6, because no ASAP7 scan flop has an asynchronous reset.
Every clock-gate enable is the function's enable OR the local reset, so gated contexts and slots are
cleared too. The minimum ``rst_n`` length of 4 cycles covers the synchronizer's sampling with a
cycle to spare; one cycle of local reset clears every register. SRAM contents are not reset.

Scan and clock gates
--------------------

Every flop becomes a scan flop (``SDFH``, inverting output) in the flow, and the chains are stitched by
placement: four per partition, eight in the top. No chain ends on a synchronizer's first stage. Clock
gates are ``prs_icg`` wrappers around the kit's ``ICG`` cell with the test enable on ``scan_en``: one for
each thread context and each egress slot.

Memories
--------

================  ====================  =====  ================================  =========================
Memory            Kit macro             Count  Use                               Placement
================  ====================  =====  ================================  =========================
header store      ``fakeram7_64x256``   2/pt   even and odd 32-byte words        facing across the rotator
entry banks       ``fakeram_256x64``    4/pt   transition and extract entries    facing pairs, far edge
================  ====================  =====  ================================  =========================

The kit ships no usable simulation model for either macro, so the project's own models stand behind the
``prs_sram_64x256`` and ``prs_sram_256x64`` wrappers. The views are typical only and carry a 10% derate.
Their power at sign-off is an estimate given by the requirements: 2.5 mW per 256x64 and 4 mW per 64x256
macro, 18 mW per partition and 144 mW for the pool.

Size
----

The size table is filled from the first synthesis (see Runs). ``EXTRACTS`` moves the partition's size
most; it is set in the engine package, planned 4, range 2 to 6.

Floorplan
---------

The outline is a rectangle of about 2:1 (planned 590 x 300 um). Headers enter on the west edge and
vectors leave on the east edge. The top is an I shape: a west head about 30 um wide (header pins, ingress,
dispatch), a horizontal spine about 82 um tall, and an east tail about 30 um wide (reorder, egress,
vector pins). The north row ``u_eng0`` to ``u_eng3`` (west to east) stands at R0 with pins on its south
edge; the south row ``u_eng4`` to ``u_eng7`` is mirrored (MX) with pins on its north edge. Columns are
10 um apart, with no top logic in the channels.

In a partition (north copy), the four banks stand in two facing pairs along the north edge, the two
header SRAMs below them on the west and east sides with pins facing inward, and the rotator, match and
extract logic between them; landing, egress and the ports lie along the south edge.

Layers: partitions route signals on M1 to M6, with rails on M1 and M2 and straps on M5 and M6 (block
power pins on the M6 straps). The top routes signals on M1 to M7 over the partitions; its grid is M7
straps landing on the partitions' M6 straps, then M8 and M9 over the whole die.

Spine: the busiest cut carries about 1,770 wires (lanes 1,024 plus repeats, return chain 452,
configuration and control about 220, scan). On M4 and M6 at no more than 60% of their tracks that needs
82 um.

Clocking and budgets
--------------------

One clock, ``clk``: 1.000 ns in ``func``, 10.000 ns in ``shift`` (``scan_en`` = 1). Uncertainty 30 ps
setup and 8 ps hold. Insertion at most 350 ps inside a partition and 600 ps from ``clk`` to any sink;
skew at most 100 ps over all sinks of the pool. The top's tree balances its registers to the partitions'
pin latency plus their internal insertion.

Port budgets of the top (from the mean clock arrival at the registers): header link 450 ps input and
output delay, vector link 500 ps, minimum 0. Every top port is registered next to its pin.

Port budgets of the partition: every partition input is registered at its edge and every output is
driven by a register, and the top registers the other end in the spine (``hb_``, ``cfg_``, ``rel_``) or
at the reorder and egress (``cmp_``, ``rv_`` via the chain). Inputs get 500 ps of input delay, leaving
the partition 500 ps from pin to register. Outputs get 600 ps of output delay, leaving 400 ps from
register to pin, because ``cmp_`` and the return chain cross up to 500 um of top wiring.

Power
-----

The partitions' density is about 2 W/mm2. Supply enters from a bump array on M9: VDD and VSS each on a
40 um square grid of 16 um pads, offset by half a pitch, modelled as source points on the M9 straps
under each pad. Static IR drop is limited to 2% per rail for the pool: 0.6% in a partition and 1.4% in
the top.
