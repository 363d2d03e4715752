The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately broken input, kept outside the
repository under build/, and failed as it should. The broken copies are not committed. All runs were
made at commits between 029dc6f and 344b66c, on the RTL and benches of those commits.

==========================================  ==========================================  ============================================================
Check                                       Broken input                                What it printed
==========================================  ==========================================  ============================================================
``scripts/check_floorplan.tcl``             placed partition with one bank turned MY,   ``check_floorplan prs_engine: 6 check(s) failed``,
                                            ``rel_tag[0]`` on the north edge, one SI    exit 1 (halos, scan_chains, utilization,
                                            tied to its own QN, utilization setting     pin_sides, macro_orientation, top_settings)
                                            0.60, channel 14 um
``tests/run_fourstate.sh``                  ``vec_valid`` without its reset in          ``vec_valid is x after edge 6 of the assertion``,
                                            ``prs_egress``                              ``FOURSTATE FAIL``
``tests/run_fourstate.sh``                  ``hdr_ready`` without its reset             ``hdr_ready is x after edge 6 of the assertion``
landing assertion ``beat_order``            partition bench that skips beat 2           ``Assertion failed in ... u_landing.beat_order``
landing assertion ``beat_order``            top with ``prs_dispatch`` ignoring the      ``Assertion failed in ... u_eng2.u_landing.beat_order``
                                            4-cycle rule, run ``test=order``            (the workload run alone did not provoke it)
landing assertion                           partition bench ending headers after beat   ``Assertion failed in ...
``beat_zero_after_header``                  1, next beat 0 two cycles later             u_landing.beat_zero_after_header``
landing assertion ``entry_free``            partition bench that ignores its landing    ``Assertion failed in ... u_landing.entry_free``
                                            credits
``sim/check_sram_pins.py``                  SRAM model copies with a 7-bit address,     four mismatches, exit 1
                                            ``we_in`` renamed, ``rd_out`` an input
model self-test                             ten wrong model copies (little-endian key,  each fails its hand-worked case
                                            ``>`` for ``>=`` at the end, 17 steps)    
top bench                                   sixteen faults at the ports of a wrapped    each caught, by data, kind, order, reset-edge,
                                            copy (lost, duplicated, reordered output,   latency, stall or throughput checks
                                            late reset, half throughput, ...)
partition bench                             seventeen faults at the ports of a          each caught
                                            wrapped copy, and an aging counter fault
top bench ``test=order`` (case C1)          ``prs_reorder`` whose append ignores a      ``1 of 2 outputs left within 200 cycles`` at a gap
                                            release of the last tag in that cycle       of 7 cycles
partition bench ``test=egress`` (case C2)   ``eng_egress`` that moves a thread in the   ``thread credits 5 above 4``
                                            cycle of its release
``make model``                              release without an egress FIFO credit;      ``egress FIFO overflow``; a deadlock after 8 steps
                                            a vector that may only report from a slot
==========================================  ==========================================  ============================================================

Not yet written or not yet run: the scan shift simulation through every chain, flat timing across
the hierarchy, the insertion, skew and clock-slew measurement, RC correlation and stage margins. These
belong to the first full pass through routing.

Read-back of the hand-off views
-------------------------------

``make views`` (``flow/handoff.mk``) writes the hand-off views of both levels to
``$(BUILD)/handoff/<block>/``: the GDS (the top's holds the partition's cells), the abstract LEF,
Liberty at SS, TT and FF (``flow/lib/views.tcl``, one session per corner; the top's reads the
partition's hand-off views as its ``PART_VIEWS``), the final netlist, the SPEF at each corner
(``flow/lib/handoff_spef.tcl``: one OpenRCX extraction, as the kit has one rules file, written under
each corner's name) and the SDC of both modes with the files they source, which must be the files
that the level's final stage read (``final.stamp``). It ends with ``scripts/check_views.tcl`` on
each level, which reads each view back once: LEF and Liberty by OpenROAD, the netlist linked against
the kit's cells, the SRAMs and the partition's views, each SPEF on that netlist with
``report_parasitic_annotation``, the SDC of both modes, and the GDS by KLayout
(``scripts/check_gds.py``: top cell, its bounding box against the LEF's SIZE, the partition's cell
with its shapes). Its last line is ``VIEWS PASS``, or ``VIEWS FAIL (checks)`` with exit 1.

Source: copies of run 6's routed files of both levels (``6_final.odb``, ``.spef``, ``.v``,
``.gds``, ``final.stamp``) in the build folder ``/var/cache/omuran-views/b`` (``$BUILD`` below);
views made by ``make views`` from commit f15f860 (exported to ``/var/cache/omuran-views/src``, with
the files of this section added), whose constraint files are those of run 6. The partition's Liberty
and LEF came out byte for byte equal to run 6's ``views/``, both levels' SPEF equal to their
``6_final.spef`` but for the date line. In the working tree of that commit the top's
``omuran_prs_ports.sdc`` was already edited past run 6 (a ``BUFx16f`` driving cell on ``clk``);
there ``make views`` stopped before the top's Liberty and SDC with
``views: constraints/omuran_prs_ports.sdc is not the file of omuran_prs's final stage
(.../omuran_prs/final.stamp)``.

Each broken copy, in ``/var/cache/omuran-views/broken/``, holds the partition's views with one view
broken (the last row: the top's), and was read back with

::

   SETUP=$BUILD/setup/setup.tcl BLOCK=prs_engine HANDOFF=/var/cache/omuran-views/broken/<case> \
     THREADS=4 openroad -no_splash -exit scripts/check_views.tcl
   # last row: BLOCK=omuran_prs PART_VIEWS="prs_engine $BUILD/handoff/prs_engine"

Every run ended with exit 1:

========================  ========================================  ================================================================
Broken view               What was broken                           What it printed
========================  ========================================  ================================================================
``prs_engine.lef``        ``SIZE 144.72 BY 128.52`` in place of     ``FAIL gds_size prs_engine (0.000, 0.000) to (144.720, 127.440)
                          ``127.44``                                um, LEF SIZE 144.72 by 128.52``, ``VIEWS FAIL (gds_size)``
``prs_engine_TT.lib``     cut at half its length (13,346 lines)     ``FAIL liberty error: [ERROR STA-1866] .../prs_engine_TT.lib
                                                                    line 13347, unterminated string constant``, ``VIEWS FAIL
                                                                    (liberty)``
``prs_engine_FF.spef``    removed                                   ``FAIL files missing in .../prs_engine: prs_engine_FF.spef``,
                                                                    ``FAIL spef error: cannot read file .../prs_engine_FF.spef.``,
                                                                    ``VIEWS FAIL (files, spef)``
``prs_engine_SS.spef``    net ``landing_store_even[30]`` (``*D_NET  ``FAIL spef prs_engine_SS.spef: 1 unannotated drivers of nets
                          *1102``, driver ``u_landing/_10853_``,    with loads, e.g. {u_landing\/_10853_/Y}, 0 partially annotated;
                          one load) removed                         ...``, ``VIEWS FAIL (spef)``
``prs_engine.v``          master of                                 ``FAIL netlist error: [ERROR ORD-2013] instance
                          ``g_extract[0].u_extract/_0876_``         g_extract\[0\].u_extract\/_0876_ LEF master INVx1_ASAP7_75t_Q
                          ``INVx1_ASAP7_75t_Q`` in place of         not found.``, SPEF and SDC then not read, ``VIEWS FAIL (netlist,
                          ``INVx1_ASAP7_75t_L``                     sdc, spef)``
``prs_engine_func.sdc``   ``set_case_analysis 0 [get_ports          ``FAIL sdc constraints/prs_engine_func.sdc: 1 clock(s), 1
                          scan_enable]`` (the port is ``scan_en``)  object(s) matching nothing, ...``, ``INFO sdc STA-366 port
                                                                    'scan_enable' not found.``, ``VIEWS FAIL (sdc)``
``prs_engine.gds``        cut at half its length                    ``FAIL gds_read .../prs_engine.gds: Unexpected end-of-file
                                                                    (position=41880568, record number=4375482, cell=prs_engine)
                                                                    ...``, ``VIEWS FAIL (gds_read)``
``omuran_prs.gds``        cell ``prs_engine`` emptied (KLayout      ``FAIL gds_partition prs_engine: 8 placed in omuran_prs, 0
                          ``Cell.clear``), its 8 instances kept     shapes, 0 child cells, ...``, ``FAIL gds_empty 177 cells;
                                                                    without shapes: prs_engine (not allowed: prs_engine)``, ``FAIL
                                                                    gds_top`` (its former children are now top cells), ``VIEWS FAIL
                                                                    (gds_empty, gds_partition, gds_top)``
========================  ========================================  ================================================================

The passing run on the good views (``make -j2 BUILD=$BUILD THREADS=2 views``, 97 s, the views
already built):

::

   PASS lef            SIZE 671.544 by 338.04, ORIGIN 0 0, 1625 signal and 2 supply pins
   PASS netlist        omuran_prs.v linked: 69257 instances, 1625 ports as in the LEF
   PASS spef           omuran_prs_SS.spef: 0 unannotated drivers of nets with loads, 0 partially
                       annotated; left aside 8 without net, 12 on a net without load
   PASS sdc            constraints/omuran_prs_func.sdc: 1 clock(s), 0 object(s) matching nothing,
                       sources /opt/signoff/sdc.tcl, constraints/omuran_prs_ports.sdc
   PASS liberty        omuran_prs_SS.lib: cell omuran_prs, 1627 pins as in the LEF, 2755 timing arc sets
   PASS gds_size       omuran_prs (0.000, 0.000) to (671.544, 338.040) um, LEF SIZE 671.544 by 338.04
   PASS gds_partition  prs_engine: 8 placed in omuran_prs, 549798 shapes, 124 child cells,
                       (0.000, 0.000) to (144.720, 127.440) um
   PASS gds_empty      179 cells; without shapes: fakeram7_64x256, fakeram_256x64
   ...
   prs_engine: VIEWS PASS
   omuran_prs: VIEWS PASS

(lines of the top shown; the partition's are alike: 898 signal pins, 53,866 instances, 1320 timing
arc sets, 144.72 by 127.44 um). Drivers without parasitics are left aside only where there is no wire
to extract. In the partition: 229 ``clkload*`` cells of the clock tree builder with no output net,
and 104 cells of ``u_banks`` whose nets have no load (e.g. ``u_banks/_1617_`` driving
``extract_second[62]``). In the top: 16 ``wire*`` buffers (``BUFx16f`` and ``BUFx12f``, e.g.
``wire11721``), 8 of them with no output net and 8 on nets without load, and 4 inverters of
``u_reorder`` on nets without load. These cells drive nothing. The GDS cells of the SRAMs are empty:
the kit has no layout of them. The Liberty models give VDD and VSS as plain input pins
(``write_timing_model``).

Time of each view at 4 threads (one session after another): partition Liberty SS 34 s (with the
LEF), TT 32 s, FF 30 s, SPEF 21 s; top Liberty SS 84 s (with the LEF), TT 60 s, FF 59 s, SPEF 49 s;
the GDS and netlist copies and the SDC a few seconds; read-back 53 s (partition) and 88 s (top). The
sessions hardly use more than one thread: ``make -j4 THREADS=1 views-files`` built all views in
124 s.

Stage margins per endpoint
--------------------------

``scripts/stage_margins.tcl`` times each repairing stage's database with that stage's own estimate and
the routed database with its SPEF, endpoint by endpoint. Given a wrong global-route margin (-15 ps for
15) on run 6's partition, it printed ``FAIL grt: (WNS 4.2 - margin -15.0) - routed WNS -16.4 = 35.6 ps,
over 20 ps`` and ``STAGE_MARGINS FAIL``, exit 1. A database folder without its SPEF failed before any
session started: ``STAGE_MARGINS FAIL (prs_engine: missing: .../6_final.spef)``. On the correct margins
the partition of run 6 passed and the top failed at every stage (routed setup -74.7 ps), with the
script of the commit that added this section.

The partition of run 7 through ``make HANDOFF_BLOCKS=prs_engine views`` (its views and their
read-back, the top's wait for its routed ECO) printed ``prs_engine: VIEWS PASS``: LEF size 144.72 by
127.44 equal to the GDS's box, 900 pins in the LEF, the netlist and each corner's Liberty, and every
driver with loads annotated in each corner's SPEF.

Mutants that survive at the partition
-------------------------------------

On the RTL of the write-order and mixed-load changes (the configuration queue drains in reset, and its
entries no longer reset), ``signoff run --only coverage,mutants`` passes at the partition with 28 of 30
caught over all modules and 18 of 20 in control logic, and four drawn mutants survive: 4 (bank chip
enable stuck at 1), 7 (``entry`` of ``eng_match`` loses its reset), 92 (thread 2's clock gate without
the local reset) and 98 (``age[1]`` inverted). They are mutants 3, 6, 92 and 100 of the table below
under the new draw's numbers; mutant 95 is gone with the queue entries' reset. The probe below was run
on run 8's RTL and was not repeated on the new one; the argument of each row still holds when read
against the changed RTL.

On the RTL of the write fences (commit d257c2d), the draw kept a fifth survivor, 25: in extract unit
0, the copy of ``size_q != 2'd0`` that marks vector byte 11 has ``size_q[0]`` stuck at 0, so a one-byte
field of unit 0 at destination 11 loses its byte. No run gave unit 0 a one-byte field at that
destination (the directed tables put them at byte 0, the random runs at 8 to 15 other bytes). The
``basic`` run now ends with twelve headers of six tenants whose fields are one byte each, so that
both units write every vector byte 0 to 47 from a non-zero header byte; with the mutant it reads
``vector byte 11: 00, expected 01``, and ``signoff run signoff/prs_engine.toml --only mutants``
then catches 28 of 30 over all modules and 18 of 20 in control logic, with survivors 4, 7, 92 and 98
as before.

Sign-off's mutant check passes at the partition (run 8: 28 of 30 caught over all modules, 17 of 20
in control logic), and five drawn mutants survive, the same five as in run 7. A probe outside the
repository built each mutant the way the check does and hashed the trace of every output port in
every cycle of all nine bench runs, from all-ones and from random starts: for each of the five the
trace equals the unchanged design's. Mutants that the check records as caught change it. So no bench
that drives and watches the ports can catch these five, and they stay as listed weaknesses of the
bench:

=====  ==============================================  ==============================================================
No.    Mutant                                          Why no port shows it
=====  ==============================================  ==============================================================
3      ``eng_bank_arb``: bank chip enable stuck at 1   Idle banks read every cycle, and each consumer samples bank
                                                       data only after its own granted access. Only power changes.
                                                       The specification does not say that a bank is disabled
                                                       without an access, so no bench check was added.
6      ``eng_match``: ``entry`` loses its reset        ``s2_step`` is reset at the same edge and gates every use of
                                                       ``entry``. The specification asks for the reset of every
                                                       register (Reset), and no port shows this one.
92     thread 2's clock gate without the local reset   After reset the thread's vector, tag and metadata keep old
                                                       values, but ``busy`` is reset on the free-running clock and
                                                       binding rewrites them before ``busy`` rises. Only the bank
                                                       address pins differ, in cycles with chip enable low.
95     ``eng_cfg``: queue entry 3 loses its reset      An entry's data is used only while its valid bit is set, and
                                                       arrival writes data and valid bit at the same edge. Only the
                                                       banks' write-data pins differ while idle.
100    ``eng_cfg``: ``age[1]`` inverted in the hold    Once aged, ``age`` alternates between 8 and 10 instead of
       input of the aging counter                      holding 8, and ``head_aged`` stays set. The aging time is
                                                       unchanged (the conflict run reads the same waits), so the
                                                       mutant is equivalent.
=====  ==============================================  ==============================================================

Mutants 6, 92 and 95 break behaviour that the specification states (every register reset, every
gate enable ORed with the local reset, design review DR-8), which the gate-level runs from random
starts exercise but no output shows. Mutant 3 could be caught by a bench check that no bank is
enabled while nothing is outstanding, if the specification stated it; that check was tried outside
the repository (all nine runs pass on the design and fail with the mutant) and was not added.

A mutant that survives at the top
---------------------------------

On the RTL of the write-order and mixed-load changes, the top's draw first kept a second survivor,
12: an arrival into entry 3 of ``u_eng2``'s configuration queue lost, since no bench run filled a
partition's queue. ``test=config`` now fills each partition's queue with a write as its fourth
operation and reads it back from all eight; with that mutation in every partition each case fails
(the write is read back in seven partitions only), and the check's next run (make check at commit
51d1028) keeps survivor 20 alone.

Sign-off's mutant check passes at the top (runs 9c, 9d and 9e), and one drawn mutant survives in
each of those runs: survivor 20, ``reset`` of ``u_eng6.g_extract[0].u_extract`` stuck at 0
(``rtl/prs_engine.sv``, line 177, where the partition's synchronized reset is assigned). The
first extract unit (``g_extract[0]``) of the seventh partition then never sees a reset.

Probe, by reading the RTL (no simulation or proof was run for it): the unit's three registers
(``data``, ``size_q``, ``dst_q``) load every cycle, and only ``eng_place`` reads its outputs, where
``lanes`` counts only in the bytes that ``hit`` marks, and ``hit`` is zero while ``size_q`` is zero.
``size`` is zero whenever ``enable`` (``s3_extract`` of ``eng_barrel``, a register with reset) is
zero. Without its reset the unit differs from the design only in ``size_q`` at the first clock edge
of a reset, which loads the last ``enable`` of the traffic; in that cycle either the reset still
holds, and ``eng_place`` drives its write bus to zero, or it has ended, and no thread context loads,
since ``thread_vector_load`` needs ``binding`` or ``x2_valid``, which that same edge reset. From the
second edge on, ``size_q`` is zero in both, and the stale ``data`` and ``dst_q`` are masked. So no
port can show this mutant, and it is taken as equivalent on that argument; sign-off's own proof
did not decide it within its time on a design of this size, so it is counted as a survivor. The
same argument shows that the reset of these three registers, kept because the specification asks
every register to reset, changes no output: a weakness of the frozen RTL (eight units in each of
the eight partitions), listed here and not changed.

Kit comparison of the block files
---------------------------------

The generated set-up's comparison with the kit (``flow/lib/setup_gen.tcl``, ``make setup``) also
takes every cell that a block file names outside its comments (Implementation flow, section
"Generated set-up"); before, it read no block file, and the top's ``eco_hold_cells`` lifted the
don't-use list for the kit's HB1xp67 to HB4xp67 hold cells in its routed ECO without a failure. The
broken input, ``tests/cases/setup_barred_cell/omuran_prs/setup_route.tcl``, is the top's routing
settings with that line. Given in place of the top's own file, on the working tree of commit c67d205
with the comparison of the block files added,

::

   make setup BUILD=/var/cache/omuran-flow/setup_case \
     BLOCK_FILES="<flow/prs_engine/*.tcl, flow/omuran_prs/*.tcl but setup_route.tcl, the case's file>"

printed a line for each of the twelve cells, wrote no file and stopped make (exit 2):

::

   setup_gen: FAIL tests/cases/setup_barred_cell/omuran_prs/setup_route.tcl:38: HB1xp67_ASAP7_75t_L barred by the kit's don't-use list
   ... (HB1xp67 to HB4xp67, each in L, R and SL)
   setup_gen: the set-up adds to or loosens the kit in 12 place(s); no file written

A probe file outside the repository with a cell that only the set-up's own list bars (``DHLx1``), a
cell that the kit lacks (``BUFx99``) and a wildcard that matches no cell failed on each, with its
file and line. On the committed block files the comparison passes; its row for them reads
"loosens, declared", for the top's ``ICGx5`` (RVT) clock gates.

SRAM clock slew
---------------

``scripts/sram_clock_slew.tcl`` (``make sram-clock-slew``, one of ``make own-checks`` and so of ``make
signoff``) reads from each SRAM model's Liberty file the clock slew range to which it is
characterised (the slew axes of the clock pin's own tables and of the arcs related to it, capped by
``default_max_transition``): 9.0 to 227.0 ps for both ``fakeram7_64x256`` and ``fakeram_256x64``.
It then reads the slew at each SRAM clock pin of the partition's final database at SS, TT and FF in
the ``func`` and ``shift`` modes, on the final stage's extraction, and fails on each pin, corner and
mode over its model's range. Run 8's even header SRAM (237.6 ps at SS, 228.4 ps at FF) lies over it.

Source: the partition built with the flow of this check, the SRAM clock options on, at 4 threads in
``/var/cache/omuran-flow/build`` (from a worktree of commit c67d205 with the flow changes copied in),
through global route. Its detailed route was killed by the kernel for memory 105 minutes in, beside
another build's detailed route, so no database of this build has an OpenRCX extraction. The check
was run on the global-route database (as ``6_final.odb``) with the SPEF of its global-route estimate
(``estimate_parasitics -global_routing -spef_file``, as ``6_final.spef``), through ``make -o`` on that
SPEF, and printed, 3 minutes 16 s:

::

   worst at ss: 44.3 ps at u_banks/u_bank0.u_ram/clk (func), limit 227.0 ps
   worst at tt: 30.1 ps at u_banks/u_bank0.u_ram/clk (func), limit 227.0 ps
   worst at ff: 22.7 ps at u_banks/u_bank0.u_ram/clk (func), limit 227.0 ps
   SRAM_CLOCK_SLEW PASS

(the even header SRAM: 43.2, 29.1 and 21.6 ps). On the same inputs, each broken one in turn, every
run ended with exit 1:

================================================  ==========================================================
Broken input                                      What it printed
================================================  ==========================================================
``tests/cases/sram_clock_slew_bad/limits.tcl``    (as ``LIMITS``, 20 ps for ``fakeram7_64x256``)
                                                  ``FAIL u_hdr_store/u_store_even.u_ram/clk 43.2 ps over
                                                  20.0 ps at ss func`` and eleven more lines (both header
                                                  SRAMs, each corner and mode), ``SRAM_CLOCK_SLEW FAIL``
SPEF without one SRAM clock net (a copy)          (the net of ``sramclk_u_hdr_store_u_store_even_u_ram_0``
                                                  removed) ``FAIL clock net of
                                                  u_hdr_store/u_store_even.u_ram/clk not annotated``,
                                                  ``SRAM_CLOCK_SLEW FAIL``
``NO_SPEF=1`` on the clock tree database          ``FAIL no parasitics (NO_SPEF=1 development run)``; on
                                                  the placement estimate 43.3 ps at SS, 29.2 ps at TT,
                                                  21.8 ps at FF
================================================  ==========================================================

The check has not run on a final database with the final stage's extraction.
