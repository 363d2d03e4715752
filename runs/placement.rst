Placement of both levels
========================

Runs 1 to 4 took both levels from the first synthesis to a placed database at SS in ``func``, with scan
flops and clock gates in, OCV derates and 30 ps of uncertainty, and an ideal clock. The bar for this stage was a
placed WNS better than -50 ps at both levels.

Run 1 (commit cf7fedc)
----------------------

The partition met the clock after placement (WNS -0.6 ps on one endpoint). The top missed it by 85 ps
on 59 endpoints. Two causes stood out in the worst paths:

::

   scan_in[12] (in) ... wire23928/Y (BUFx16f) 909.9 ... u_eng3/scan_in[0] (prs_engine)   -85.0 (VIOLATED)
   u_ingress/read_pointer_reg/QN ... place19761/Y (BUFx5, fanout 56) ... 6 buffers in series
       ... u_dispatch/g_lane[3].delay[1]_reg/D                                           -47.4 (VIOLATED)

The scan inputs of the east partitions came from pins on the west edge, 500 um away, with half a period
of input delay. The skid's head select drove 1,088 mux bits and was buffered as a chain of six buffers,
each driving about 55 loads, by the repair inside timing-driven global placement.

Fixes: the scan pins are budgeted at 10% of the period (the tester drives them at the package) and stand
on the die edge beside their partition; the head select is kept in 17 copies, one per 64-bit slice. Yosys
merged the copies back into one flop until synthesis was told to keep registers that are marked to be
kept; after that the path had +383 ps.

Run 2 (working tree after ec6db95)
----------------------------------

``EXTRACTS`` went from 4 to 2 (see the specification's size section). The partition, re-floorplanned at
54% of its smaller scan netlist, came out of detailed placement at -33.5 ps with 550 failing endpoints,
mostly the X2 vector bus and the S0 context registers. Sizing alone had been left to the later stages.

Fix: a placement timing-repair stage of its own (``flow/lib/place_repair.tcl``, database
``3_place.odb``), with at most 5% added buffers, no SLVT, and the utilization held under 75%.

Run 3 (commit 30e4341)
----------------------

=============  ===============  ===============  ===============  ===============
Level          WNS before       WNS after        TNS after        Cells (placed)
               repair (ps)      repair (ps)      repair (ps)
=============  ===============  ===============  ===============  ===============
prs_engine     0.0              0 (+35.4)        0                42,866
omuran_prs     -95              -0.1             -0.1             53,512
=============  ===============  ===============  ===============  ===============

The partition's worst paths now run from the barrel's phase counter through the landing buffer's window
select into the S0 context registers (+35 ps), then the configuration queue (+42 ps). The top's worst
ten are all in ``prs_reorder``: ``last_head`` drives about 180 loads and was again buffered as a chain;
repair brought it to -0.1 ps.

Utilization of the partition: 53.9% of the core less macros and halos for the scan netlist (target 54%),
die 144.72 x 127.44 um. The top's outline follows at 671.544 x 338.040 um.

Run 4 (commit e5ceb9f)
----------------------

The reorder's next-head select is now kept in one copy per bit that the lookup reads (ten copies of
six bits), and the partition's landing buffer carries assertions of the ``hb_`` rules (no logic). Both
levels were placed again.

=============  ===============  ===============  ===============  ===============
Level          WNS before       WNS after        TNS after        Cells (placed)
               repair (ps)      repair (ps)      repair (ps)
=============  ===============  ===============  ===============  ===============
prs_engine     0.0              0 (+19.4)        0                42,961
omuran_prs     -35.4            0 (+0.2)         0                52,959
=============  ===============  ===============  ===============  ===============

The top's TNS before repair fell from -2.1 ns (run 1) to -1.5 ns, and the remaining worst paths are
spread over the reorder's release register, the ingress head select copies and the lookup copies,
each with less than 2 ps of slack. The partition came out 16 ps tighter than in run 3 on its
``rv_data`` output path, from a netlist of the same logic; its placement differs by 95 cells. The top's
global placement took 883 s in this run, against about 300 s before, because it ran beside a CI run.

Not run yet: clock tree, hold repair, routing, shift-mode timing after placement, IR and DRC. The
pictures are ``prs_engine/place.png`` and ``omuran_prs/place.png``.
