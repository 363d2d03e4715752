# Omuran-PRS

Omuran-PRS is the multi-tenant header parser pool of a switch ASIC: one pool per 400 Gb/s of ports,
parsing one header per cycle at 1.0 GHz. Headers arrive on a 1,024-bit valid/ready link, are parsed
by one of 32 threads (eight `prs_engine` partitions of four barrel threads, six SRAMs each) against
their tenant's tables, and leave as 384-bit header vectors, in per-port arrival order, on the vector
link. The shared top `omuran_prs` holds the ingress, dispatch, spine, reorder and egress. The design is
built in ASAP7 through the project's own Tcl flow.

![The pool, run 9a](runs/omuran_prs/pool.png)

The picture is the whole pool of run 9a (the top on run 8's partition, flow of commit 2c46381),
drawn by `scripts/pool_boxes.py` and `flow/lib/image.py` from both levels' final databases: the
eight partitions in two rows facing the spine, each with its four entry banks at the outer edge and
its two header SRAMs at the sides, the head with the ingress and dispatch at the west edge, the
reorder in the middle of the spine, and the egress in the tail at the east edge. Cells are coloured
by unit.

## Status

The partition `prs_engine` is signed off; the top is not. Run 8 (flow of commits 9262988 to
d1f34f9) rebuilt the partition from its clock tree stage, and run 9a laid the top out on that
signed-off partition and took it through its routed ECO and a whole sign-off run (flow of commit
2c46381; records in runs/routing.rst, Run 9).

- The partition's whole `signoff` run says SIGNOFF PASS with 27 checks passed
  (runs/prs_engine/signoff.txt), and again under the release bars (runs/prs_engine/release.txt):
  setup +15.2 ps at SS, hold +0.3 ps at FF, IR drop 0.42%, power 51.64 mW, clock slew 34.5 ps. The
  project's own checks pass on the same database: scan shift, utilization, SLVT share, RC
  correlation and stage margins (runs/tables.rst).
- The top's whole `signoff` run (run 9a, at commit 66dbde8) says SIGNOFF FAIL with 23 checks passed
  (runs/omuran_prs/signoff.txt). Setup, slew, port skew, gatesim, levels, drc, lvs and power pass.
  Hold misses at TT (2 endpoints, -2.0 ps) and FF (51 endpoints, -10.4 ps), all header inputs into
  the ingress entries; clock slew reads 60.8 ps against 60 at three registers; IR reads 2.39% on VDD
  and 2.69% on VSS at the partitions' centres, where the sign-off analysis ties each partition's
  current. The other failures were pending rows that no longer had a miss under them, now removed.
- IR: the sign-off analysis puts a hardened block's current at the centre of each of its pin
  shapes, and the partition's pins are straps across its width. `scripts/ir_spread.tcl` reproduces
  that figure with the shapes whole (2.33% and 2.59%) and reads 0.72% on VDD and 0.71% on VSS with
  each strap cut into 5 um pieces; that own figure stands in, and the item is listed as the tool's.
- Flat timing of the pool on both final netlists: run 9a (runs/omuran_prs/flat_timing.txt) read the
  largest clock arrival at 640.7 ps and skew at 169.3 ps at SS, 452.5 and 145.2 ps at FF (misses);
  run 9c, whose reorder gates went to LVT, reads 605.0 and 136.5 ps at SS, 447.5 and 142.4 ps at FF
  (runs/omuran_prs/flat_timing_run9c.txt): the latest sink is now an SRAM of the partition behind
  the latest pin (u_eng4, 279.5 ps), the earliest one behind the earliest (u_eng2, 237.9 ps). Each
  partition is 325.4 to 328.1 ps inside (passes).
- Run 9c took run 9a's detailed route through the routed ECO again (flow of commit 3a38f42): the
  reorder's clock gates over 70 ps of clock slew at SS went to LVT (18 of them), hold was repaired
  to 5 ps with 15 ps more on the registers that capture the header inputs, using the kit's hold
  buffers (4,049 HB4xp67). Its whole sign-off run, started at commit 424d284, had finished its timing
  checks when this was written (runs/omuran_prs/paths_run9c.txt): setup +8.7 ps at SS, slew and
  capacitance pass, the header inputs pass hold, and hold misses in both modes by 4.2 ps at SS (2
  endpoints), 9.7 ps at TT (3) and 10.7 ps at FF (6), all scan hops from ``u_reorder/g_next[29]``
  and its neighbours into the next gated group (runs/routing.rst, Run 9c). Its later checks, read
  from the run's log before it ended: `clocks` passes (clock slew and port skew in both modes), and
  drc, lvs, crossings, power, sdc, constrained and exceptions pass; `ir` reads 2.39% and 2.69% again,
  at the same partition centres, on the tool's rows; routing, levels and the goals pass (power
  471.8 mW). Verdict (runs/omuran_prs/signoff_run9c.txt): SIGNOFF FAIL omuran_prs, 27 passed, failed
  slack, open ir. The shift-mode hold items failed outside that run's pending list, whose rows were
  added after it; every other failing item was on the list.
- Run 9b, routed from a fresh global route's guides, came out no better before its ECO than run 9a
  (hold -42.2 ps at FF, setup -74.0 ps), so that change was withdrawn. Run 10's trial of a binary
  trunk to the partitions was judged at global route and withdrawn; the repair's incremental
  routes move the trunk's hub net onto M2 and M3 (runs/routing.rst, Run 10 trial).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, `func`, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.000 ns met after routing | partition +15.2 ps (sign-off, pass); top +8.8 ps (run 9a) and +8.7 ps (run 9c), sign-off, pass | partition run 8, top runs 9a and 9c |
| Hold at SS and FF, 8 ps | met in both modes | partition met (+0.3 ps at FF, sign-off); top, sign-off: run 9a met at SS, -2.0 ps at TT on 2 endpoints and -10.4 ps at FF on 51 (header inputs); run 9c -4.2 ps at SS on 2, -9.7 ps at TT on 3, -10.7 ps at FF on 6 (scan hops between the reorder's gated groups) | partition run 8, top runs 9a and 9c |
| Scan shift 100 MHz | met in `shift` | setup met in sign-off at both levels (hold at the top as in `func`); all 40 chains of the pool shift correctly in simulation of both final netlists (runs 9a and 9c, runs/omuran_prs/scan_shift_run9c.txt) | partition run 8, top runs 9a and 9c, tests/run_scan_shift.sh |
| Header link 450 ps, vector link 500 ps | SDC budgets from the mean clock arrival | written; sign-off `sdc` and `constrained` pass at the partition and the top | partition run 8, top run 9a |
| Throughput | 1,000 headers per 1,000 cycles | 1000 | top bench `test=workload` |
| Latency, six-state header alone | at most 40 cycles | 37 on every partition | top bench `test=latency` |
| Clock insertion in a partition | at most 350 ps | 325.4 to 328.1 ps at SS (pass) | flat timing, run 9a with run 8's partition |
| Clock insertion and skew of the pool | 600 ps, skew 100 ps | 605.0 ps and 136.5 ps at SS, 447.5 and 142.4 ps at FF (miss; run 9a: 640.7 and 169.3 ps at SS) | flat timing, run 9c with run 8's partition (runs/omuran_prs/flat_timing_run9c.txt) |
| SLVT share | at most 28% of cells | partition 0.2% (110 of 51,666); top 0.5% (381 of 73,747) | partition run 8, top run 9c |
| Partition utilization | 54% | 54.63% of the core less macros and halos, scan netlist (the die kept at its frozen size) | run 8 |
| Channels between partitions | at most 12 um | 10.368 um | runs 9a and 9c (scripts/check_targets.tcl) |
| Static IR drop | 0.6% in a partition, 1.4% at the top | partition 0.42% (sign-off); top: sign-off 2.39% and 2.69% with each partition's current at its centre (listed as the tool's), own analysis with the current spread over the partition's pins 0.72% and 0.71% | partition run 8, top run 9a |
| Pre-route RC against OpenRCX | median within 10%, 90% of nets over 20 um within 20% | global-route estimate: partition median 1.091, 90.6% (pass, run 8); top 1.035, 82.7% (miss, run 9c; run 9a 1.033, 82.5%) | runs/tables.rst |
| Stage margins | post-CTS WNS less margin within 20 ps of routed | partition: every stage passes, tree stage -15.4 ps (run 8); top: every stage passes, tree stage -4.1 ps (run 9c; run 9a -4.3 ps) | runs/tables.rst |
| Partition size | ceiling 52,000 cells | 44,915 synthesized; 51,666 routed | run 8 |
| Top size | ceiling 30,000 cells (synthesis up to 1.5 times) | 46,882 synthesized; 73,120 routed | run 9a |
| Outline | about 2:1, at most 227,009 um2 | 671.544 x 338.040 um (227,009 um2) | RTL freeze |
| Coverage, mutants | 90% lines and branches; mutants killed | pass at both levels; five partition mutants survive, none visible at a port (runs/checks.rst) | make check, run 8 partition |
| Power | (estimate; SRAMs by the requirements' figures) | partition 51.64 mW (run 8), top 472.2 mW with the eight partitions (run 9a) | sign-off `power` |

Closed: the specification and interface, the review table's findings that a bench run closes, DR-8
(the top's gate-level runs on its final netlist), DR-14, DR-19 and DR-20, the full RTL at both levels
with its two changes since the freeze (the S1 window selects in eight copies, and the return
chain's constant end), both benches, the reference model, the protocol models, the four-state reset
check, constraints of both modes, the routed ECO as a stage of make, the hand-off views with their
read-back (`make views`), the integration notes (doc/integration.rst), the flow README with the
set-up's check against the kit, the partition (its whole sign-off run passes, run 8, also under the
release bars), and at the top: setup, slew, port skew, gatesim, levels and the stage margins (run 9a).

Open, each with its figure in `signoff/pending` and the review table: the top's hold at SS, TT and
FF (run 9a at sign-off: header inputs, 51 endpoints, -10.4 ps; run 9c at sign-off: six scan hops
between the reorder's gated groups, -10.7 ps at FF) and its clock slew (run 9a at sign-off: 60.8 ps at three
registers; run 9c at sign-off: passes); the top's IR
item, listed as the tool's with the own figure standing in; the pool's clock budget (DR-15) and flat
timing (run 9c: insertion 605.0 ps, skew 136.5 ps); RC correlation at the top (82.5%, where per-layer RC alone
reached at most 81.1% on run 6); the partition's clock gates at leaf depth (CR-5, two trials failed,
runs/routing.rst); release 1.0 and the
wall time of `make signoff` from a clean checkout, not measured.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification (plan.rst), interface (interface.rst), design review table |
| rtl/ | SystemVerilog of both levels, wrappers for SRAMs, clock gates and the synchronizer |
| sim/ | the project's simulation models of the two kit SRAMs, with a pin check against their Liberty |
| model/ | reference model (SystemVerilog package) and the Rumur models of the release protocol |
| tb/ | benches of the top and the partition |
| tests/ | run scripts, the model self-test and the four-state reset check; test inputs in tests/cases/ |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and per-block set-up, floorplan and placement files |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| runs/ | run table, run records, report excerpts and layout pictures |

## Building

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
(read where it lies), and Rumur for `make model`.

    make check                    # the test command: function checks, partition through global
                                  # placement, floorplan check and early sign-off of both levels
    make gds-prs_engine           # the partition from synthesis to GDS
    make views-prs_engine         # its LEF and Liberty views (one corner per session)
    make gds-omuran_prs           # the top on the partition's views, to GDS (the routed ECO included)
    make views                    # hand-off views of both levels, each read back once
    make own-checks               # scan shift, flat timing, RC correlation, targets, stage margins
    make signoff                  # both levels, both sign-off runs, the own checks and the views (hours)
    make model                    # Rumur models of the release protocol (outside CI)
    tests/run_fourstate.sh        # four-state reset check in Icarus
    tests/run_model_selftest.sh   # reference model against hand-worked cases

`make check` takes about 11 minutes on 8 threads from an empty build folder. Outputs go to `build/`,
which is never committed. `THREADS` sets the thread count of every tool run (default 8).
