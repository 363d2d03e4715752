# Omuran-PRS

Omuran-PRS is the multi-tenant header parser pool of a switch ASIC: one pool per 400 Gb/s of ports,
parsing one header per cycle at 1.0 GHz. Headers arrive on a 1,024-bit valid/ready link, are parsed
by one of 32 threads (eight `prs_engine` partitions of four barrel threads, six SRAMs each) against
their tenant's tables, and leave as 384-bit header vectors, in per-port arrival order, on the vector
link. The shared top `omuran_prs` holds the ingress, dispatch, spine, reorder and egress. The design is
built in ASAP7 through the project's own Tcl flow.

![The pool, run 7](runs/omuran_prs/pool.png)

The picture is the whole pool of run 7 (flow of commit b3b287c; the top before its routed ECO), drawn
by `scripts/pool_boxes.py` and `flow/lib/image.py` from both levels' routed databases: the eight
partitions in two rows facing the spine, each with its four entry banks at the outer edge and its
two header SRAMs at the sides, the head with the ingress and dispatch at the west edge, the reorder
in the middle of the spine, and the egress in the tail at the east edge. Cells are coloured by unit.

## Status

The partition `prs_engine` is signed off; the top is not. Run 8 (flow of commits 9262988 to
d1f34f9) rebuilt the partition from its clock tree stage with the repair of late clock sinks, and
its routed ECO now repairs setup to a 20 ps margin and sizes up the drivers of nets near the slew
limit.

- The partition's whole `signoff` run says SIGNOFF PASS with 27 checks passed
  (runs/prs_engine/signoff.txt): setup +15.2 ps at SS, hold +0.3 ps at FF, IR drop 0.42%, power
  51.64 mW, clock slew 34.5 ps. The project's own checks pass on the same database: scan shift,
  utilization, SLVT share, RC correlation and stage margins (runs/tables.rst).
- The top of run 8 was laid out on run 7's routed partition with M8 and M9 straps every 7 um,
  wires of at most 80 um and ICGx5 small gates. It routed with no marker, but its routed ECO did
  not finish (one attempt read a script edited while it ran, the next was killed for memory), so
  it has no sign-off run. On its routed database before the ECO, the own IR analysis with the
  partitions' current spread reads 0.69% on VDD and 0.63% on VSS (run 7's grid: 1.43% and 1.04%),
  and the flow reads setup -106.7 ps and hold -131.5 ps at SS.
- The top's last sign-off figures are run 7's, after its routed ECO, in part
  (runs/omuran_prs/signoff_run7_eco.txt): setup -25.5 ps on 66 endpoints, hold -32.8 ps at FF on
  1,475, slew on 310 pins, port skew 67.9 ps and clock slew 82.2 ps; before the ECO, IR drop 1.45%
  on VDD and 1.08% on VSS.
- The top's clock tree stage on run 8's partition balances to 587.3 ps at its estimate (664.3 ps on
  run 7's partition), with 8,712 hold buffers instead of 13,104 (runs/routing.rst, Run 8).
- Flat timing of the pool is run 7's (runs/omuran_prs/flat_timing.txt): largest clock arrival
  678.4 ps and skew 232.5 ps at SS, 472.8 and 185.5 at FF, set by two late registers of each
  partition that run 8's partition no longer has.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, `func`, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.000 ns met after routing | partition +15.2 ps (sign-off, pass); top -25.5 ps on 66 endpoints after its ECO (sign-off, in part) | partition run 8, top run 7 |
| Hold at SS and FF, 8 ps | met in both modes | partition met (+0.3 ps at FF, sign-off); top -27.6 ps SS and -32.8 ps FF after its ECO (sign-off, in part) | partition run 8, top run 7 |
| Scan shift 100 MHz | met in `shift` | partition: setup and hold met in sign-off; all 4 chains shift correctly in simulation of the routed netlist | run 8, tests/run_scan_shift.sh |
| Header link 450 ps, vector link 500 ps | SDC budgets from the mean clock arrival | written; sign-off `sdc` and `constrained` pass at the partition (run 7) and the top (run 5) | runs 5 and 7 |
| Throughput | 1,000 headers per 1,000 cycles | 1000 | top bench `test=workload` |
| Latency, six-state header alone | at most 40 cycles | 37 on every partition | top bench `test=latency` |
| Clock insertion in a partition | at most 350 ps | run 7: 400.5 to 402.8 ps at SS (two late registers each); run 8's partition: latest sink 316.7 ps at its tree stage, mean 291 ps at sign-off (no flat run yet) | run 7 flat timing, run 8 |
| Clock insertion and skew of the pool | 600 ps, skew 100 ps | 678.4 ps and 232.5 ps at SS, 472.8 and 185.5 at FF (miss) | run 7 flat timing |
| SLVT share | at most 28% of cells | partition 0.2% (110 of 51,666) | run 8 |
| Partition utilization | 54% | 54.63% of the core less macros and halos, scan netlist (the die kept at its frozen size) | run 8 |
| Channels between partitions | at most 12 um | 10.368 um | run 7 floorplan check |
| Static IR drop | 0.6% in a partition, 1.4% at the top | partition 0.42% (sign-off); top VDD 1.45%, VSS 1.08% (sign-off, run 7); own analysis on run 8's top grid, before its ECO: 0.69% and 0.63% | partition run 8; top runs 7 and 8 |
| Pre-route RC against OpenRCX | median within 10%, 90% of nets over 20 um within 20% | global-route estimate: partition median 1.091, 90.6% (pass, run 8); top 1.047, 82.8% (miss, run 7 before its ECO) | runs/tables.rst |
| Stage margins | post-CTS WNS less margin within 20 ps of routed | partition: every stage passes, tree stage -15.4 ps (run 8); top: fails every stage (run 6) | runs/tables.rst |
| Partition size | ceiling 52,000 cells | 44,915 synthesized; 51,666 routed | run 8 |
| Top size | ceiling 30,000 cells (synthesis up to 1.5 times) | 46,890 synthesized | run 7 |
| Outline | about 2:1, at most 227,009 um2 | 671.544 x 338.040 um (227,009 um2) | RTL freeze |
| Coverage, mutants | 90% lines and branches; mutants killed | pass at both levels; five partition mutants survive, none visible at a port (runs/checks.rst) | make check, run 8 partition |
| Power | (estimate; SRAMs by the requirements' figures) | partition 51.64 mW (run 8), top 465.3 mW with the eight partitions (run 5) | sign-off `power` |

Closed: the specification and interface, the review table's findings that a bench run closes, DR-14,
DR-19 and DR-20, the full RTL at both levels with its two changes since the freeze (the S1 window
selects in eight copies, and the return chain's constant end), both benches, the reference model,
the protocol models, the four-state reset check, constraints of both modes, the routed ECO as a
stage of make, the hand-off views with their read-back (`make views`), the integration notes
(doc/integration.rst), the flow README with the set-up's check against the kit, and the partition:
its whole sign-off run passes (run 8).

Open, each with its figure in `signoff/pending` and the review table: the top, to be laid out on
run 8's signed-off partition (its routed ECO, timing after routing, slew on long spine nets, port
skew and clock slew, IR drop under sign-off on the new grid, and its whole sign-off run with
gatesim and levels); the pool's clock budget (DR-15) and flat timing; RC correlation at the top
(82.8% on run 7, where per-layer RC alone reached at most 81.1% on run 6); the stage margins at the
top; and the partition's clock gates at leaf depth (CR-5, two trials failed, runs/routing.rst).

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
