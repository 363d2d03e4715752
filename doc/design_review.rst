Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases through
it. Each row gives the failing case, its severity, the change made to the plan, and the test or run that
closes it. A row is closed only when that test or run has passed on the current design; the state
column names it.

Severity: high (loss, hang or a missed target), medium (a wrong result in a rare case or a budget at
risk), low (cost or margin).

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 18 12

   * - Id
     - Failing case
     - Severity
     - Change
     - Closed by
     - State
   * - DR-1
     - One port: a six-step header in one partition, younger one-step headers of the same port finish
       there and fill every egress slot. The old header finds no slot, never reports, and the port
       hangs.
     - high
     - A finished vector with no free slot reports on ``cmp_`` and is released from its thread.
     - partition bench ``test=slots``; top bench ``test=order``
     - closed: bench check at commit 30e4341
   * - DR-2
     - ``vec_ready`` low for 1 to 20 cycles while releases run at one per cycle: 6 to 9 vectors already
       in the release, return and chain registers reach a two-entry skid and are lost.
     - high
     - Egress FIFO of 10 entries, deeper than the 8-cycle release-to-credit loop; ``prs_reorder``
       releases only against a FIFO credit.
     - top bench ``test=stalls``
     - closed: bench check at commit 30e4341
   * - DR-3
     - A partition is picked in two consecutive cycles: beats of two headers meet on its one ``hb_``
       port, or a second header overwrites the landing buffer while the first still reads it.
     - high
     - A partition is eligible only with a free thread, a free landing entry (two, credited on
       ``cr_``) and its last beat 0 four or more cycles ago.
     - assertions at the partition's ``hb_`` register (beat order, beat 0 only after a whole header,
       a free landing entry), run by both benches; top bench ``test=workload``
     - closed: bench check with the landing buffer's port assertions
   * - DR-4
     - A write burst to bank 2 while every extract read hits bank 2: the write never wins; ``cfg_`` had
       no flow control and later writes are dropped; a read response drives ``rv_`` in an unplanned
       cycle.
     - high
     - A configuration request waiting 8 cycles goes first; queue credits on ``cr_cfg``, broadcast
       only with credits from all eight; reads take a tag and return through ``cmp_`` and ``rel_``.
     - top bench ``test=conflict`` and ``test=config`` (bounded wait asserted, all eight read back)
     - closed: bench check at commit 30e4341
   * - DR-5
     - A (port 3, column 0) released in cycle r, B (port 3, column 3) in r+1: A passes more chain
       registers than B, so B reaches the link first.
     - high
     - Release-to-``vec_valid`` latency is equal for all columns (``rel_`` delayed for columns 2 and 3).
     - top bench: per-port order checked in every run; ``test=order`` directed case
     - closed: bench check at commit 30e4341
   * - DR-6
     - A six-step header to ``u_eng0`` takes 43 cycles with the first return path.
     - high
     - Latency counted register by register in the specification (37 cycles); dispatch to the thread
       whose S0 is next, completion at S2, chain registers in two columns only.
     - top bench ``test=latency`` (at most 40 asserted, every partition)
     - closed: 37 cycles, bench check at commit 30e4341
   * - DR-7
     - A state loops to itself with a zero length, or a half-written tenant goes 2, 3, 2: the thread
       never ends and its port waits for ever.
     - high
     - Step limit of 16 and the end-of-header bound; the vector leaves with kind 1.
     - top bench ``test=errors``; partition bench ``test=errors``
     - closed: bench check at commit 30e4341
   * - DR-8
     - Reset in mid-parse: a gated context keeps its busy bit and tag, and after reset completes a dead
       header with a reissued tag.
     - high
     - Every clock-gate enable is the function enable OR the local reset; the reset's minimum length
       and the edges at which the ports refuse transfers are specified.
     - top bench ``test=reset``; gate-level runs from random start states
     - open: RTL runs pass; the partition's bench passes on its routed netlist (sign-off gate
       simulation, run 5); the top's gate-level runs wait for its sign-off run
   * - DR-9
     - The busiest spine cut carries about 1,770 wires; a 64 um spine leaves no tracks for local
       wiring, the clock trunk or power vias.
     - medium
     - Spine 82 um; outline about 590 x 300 um.
     - top global route: no overflow in the spine, track use by layer
     - closed: run 5, global route of the top with no overflow; use M2 38%, M3 23%, M4 33%, M5 16%,
       M6 25%, M7 1% (runs/routing.rst)
   * - DR-10
     - About 2 W/mm2 in the partitions with bumps 50 um apart per rail gives about 3% drop in the top,
       over its 1.4%.
     - high
     - 16 um pads on a 40 um grid per rail on M9; M8 and M9 straps sized from the first IR run.
     - top IR run from those sources
     - open: the first top IR run from the 1,024 bump points (run 5's sign-off) dropped 4.44% on VDD and
       32.9% on VSS against 1.4%. The VSS figure came from two spine rails on the partitions' grid halo
       edge with no via (the grid is mended for run 6); on VDD each partition's current enters at one
       point, 31 mV deep, and the spine between partition columns drops about half of that
       (runs/omuran_prs/ir_vdd.png).
   * - DR-11
     - The top's registers, FIFO, selects and repeaters count 20,000 to 30,000 instances, against an
       estimate of 15,000.
     - low
     - The top's planned size is corrected from its first synthesis, function unchanged.
     - first synthesis of the top, size table in the specification
     - closed: size table from the first synthesis
   * - DR-12
     - A partition's configuration queue holds three writes and then read R of port 5; four younger
       one-step headers of port 5 finish there and take all egress slots while waiting for R. R has
       no thread to wait in and no slot, so the port and then the pool stop.
     - high
     - A response register of its own for configuration reads in each partition, separate from the
       vector slots; reads are served in arrival order when it is free.
     - partition bench ``test=config``; top bench ``test=order``
     - closed: bench check at commit 30e4341
   * - DR-13
     - A 64-byte packet whose IPv4 header claims 60 bytes: the parse continues at byte 74, past the
       packet, extracts bytes of whatever the ingress buffer holds there and leaves as parsed.
     - high
     - The header's end is the smaller of the metadata length and 128; bytes from there read as zero
       and a parse that continues there ends with kind 1. The reference model follows the same rule.
     - top bench ``test=errors``; model self-test
     - closed: bench check and model self-test at commit 30e4341
   * - DR-14
     - The top's IR run sees only its own cells: a partition's timing view carries no power, so the
       grid is loaded with a fraction of the pool's current and the M8 and M9 straps are sized from a
       drop several times too small.
     - high
     - Each partition's measured power, SRAM estimates included, goes into the top's sign-off
       configuration as the partition's macro power; the top run is held to the sum of both levels.
     - top IR run (first full pass)
     - closed: run 5's sign-off counts each partition with the 51.01 mW of its own power run, SRAM
       estimates included; the top's total of 465.27 mW is the eight partitions' 408.08 mW and the
       top's own 57.19 mW, and its IR run loads the grid with it (runs/omuran_prs/signoff.txt).
