# Omuran-PRS

Omuran-PRS is the multi-tenant header parser pool of a switch ASIC: one pool per 400 Gb/s of ports,
parsing one header per cycle at 1.0 GHz. Headers arrive on a 1,024-bit valid/ready link, are parsed
by one of 32 threads (eight `prs_engine` partitions of four barrel threads, six SRAMs each) against
their tenant's tables, and leave as 384-bit header vectors, in per-port arrival order, on the vector
link. The shared top `omuran_prs` holds the ingress, dispatch, spine, reorder and egress. The design is
built in ASAP7 through the project's own Tcl flow.

![Routed partition, run 5](runs/prs_engine/final.png)

The picture is the routed partition `prs_engine` of run 5 (flow of commit 4ac6115): the four entry
banks along the north edge, the two header SRAMs on the west and east sides, the landing buffer and
rotator between them, the egress along the south edge where all pins stand.

## Status

Not signed off. The RTL is frozen as of commit e5ceb9f, with one change since, which its reason
allows (commit cec1854: the landing buffer's port checks start after reset; see the specification's
RTL freeze section). The outline is 671.544 x 338.040 um (227,009 um2).

Run 6 (flow of commit 02f3b79 and later) rebuilt both levels from synthesis with balanced clock trees:
the partition is routed with no marker, extracted, streamed to GDS and has run the whole `signoff`
command: SIGNOFF FAIL with 24 checks passed; IR drop (VDD 0.49%, VSS 0.43%) and slew now pass, and
setup (-16.4 ps on 5 endpoints) and hold at FF (-6.7 ps on 19) fail, for a routed ECO stage that is
not written yet. The top of run 6 has its new clock tree (sinks within 661 to 706 ps at SS on
placement parasitics, against 582 to 832 ps in run 5), is routed with no marker left, extracted by
the flow (setup -74.7 ps, hold -65.2 ps at SS, -75.1 ps at FF; no hold repair at global route) and
streamed to GDS; flat timing of the pool reads a largest clock arrival of 827.1 ps and a skew of
213.6 ps at SS (run 5: 935.3 and 370.4). Part of its sign-off run (runs/omuran_prs/signoff_run6.txt)
finds no LVS short any more (run 5: 10) and passes crossings; setup misses by 74.7 ps and hold by
85.8 ps. Its whole sign-off run is open. A routed ECO round for
the partition (flow/lib/eco.tcl, a trial not yet in make) brought its flow figures to setup
+18.3 ps and hold +1.9 ps at FF. The top of run 5 ran the whole `signoff` command:
SIGNOFF FAIL with 21 checks passed (runs/omuran_prs/signoff.txt); each failing item is in
`signoff/pending` with its cause and the change made for run 6.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, `func`, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.000 ns met after routing | partition: setup WNS -16.4 ps (5 of 16,826 endpoints, sign-off); top: -74.7 ps (flat timing, run 6), -346 ps (sign-off, run 5) | run 6 partition, runs 5 and 6 top; runs/prs_engine/signoff.txt, runs/omuran_prs/ |
| Hold at SS and FF, 8 ps | met in both modes | partition: -6.7 ps at FF on 19 endpoints, both modes (sign-off); top: -90.2 ps at SS, -80.5 ps at FF (flat timing, run 6), -276 ps at SS (sign-off, run 5) | run 6 partition, runs 5 and 6 top |
| Scan shift 100 MHz | met in `shift` | partition: setup met, hold -6.7 ps at FF (sign-off); all 4 chains shift in simulation on the routed netlist | run 6, tests/run_scan_shift.sh |
| Header link 450 ps, vector link 500 ps | SDC budgets from the mean clock arrival | written; sign-off `sdc` and `constrained` pass at both levels | run 6 partition, run 5 top |
| Throughput | 1,000 headers per 1,000 cycles | 1000 | top bench `test=workload` |
| Latency, six-state header alone | at most 40 cycles | 37 on every partition | top bench `test=latency` |
| Clock insertion | 350 ps in a partition | partition: register sinks 265 to 309 ps at SS after balancing (placement parasitics); sign-off `clocks` passes | run 6, runs/prs_engine/route.txt |
| Clock insertion and skew of the pool | 600 ps, skew 100 ps | miss: largest arrival 827.1 ps, skew 213.6 ps at SS; inside each partition 284 to 286 ps (flat timing, both levels extracted; run 5: 935.3 and 370.4) | run 6, runs/omuran_prs/flat_timing.txt |
| SLVT share | at most 28% of cells | partition 0.2% (89 of 53,860), top 0.5% (run 5) | run 6 partition, scripts/check_targets.tcl |
| Partition utilization | 54% | 53.89% of the core less macros and halos, scan netlist | run 6, scripts/check_targets.tcl |
| Channels between partitions | at most 12 um | 10.368 um | run 5, scripts/check_targets.tcl |
| Spine congestion | no overflow | none at global route; M2 39%, M4 33%, M6 25% used | run 6, runs/routing.rst |
| Static IR drop | 0.6% in a partition, 1.4% at the top | partition: VDD 0.49%, VSS 0.43% (sign-off `ir` passes); top: VDD 4.44%, VSS 32.9% (run 5, a grid fault mended for run 6) | run 6 partition, run 5 top; runs/*/ir_*.png |
| Pre-route RC against OpenRCX | median within 10%, 90% of nets over 20 um within 20% | partition: 86.1% within 20% (miss); top 68.0% (run 5) | run 6 partition, scripts/rc_correlation.tcl |
| Stage margins | post-CTS WNS less margin within 20 ps of routed | partition 7.8 ps, top -23.0 ps (both pass, run 5) | run 5, runs/stage_margins.rst |
| Partition size | ceiling 52,000 cells | 43,865 synthesized (sign-off `size` passes); 53,860 routed | run 6 |
| Top size | ceiling 30,000 cells (synthesis up to 1.5 times) | 46,882 synthesized (sign-off `size` passes) | run 5 |
| Outline | about 2:1 | 671.544 x 338.040 um (227,009 um2), 1.99 to 1 | RTL freeze |
| Coverage | 90% lines and branches | top 99.8% and 99.1%, partition 99.6% and 98.6% | make check |
| Mutants | 26 of 30, 14 of 20 | top and partition: sign-off `mutants` passes | run 5 top, run 6 partition |
| Power | (estimate) | partition 51.0 mW, top 465.3 mW with the eight partitions | sign-off `power` |

Closed: the specification and interface, the review table's findings that a bench run closes and
DR-14 (doc/design_review.rst), the full RTL at both levels, the reference model, both benches with
their function checks, the protocol models, the four-state reset check, constraints of both modes,
the partition's pass to GDS and views with its IR drop and slew within limits, and the top's first
whole sign-off run. At the partition, sign-off's DRC, LVS (traced), gate-level bench, coverage,
mutants, clocks, crossings, equivalence, routing, power, IR and slew pass. The project's own checks
(scan shift through every chain, flat timing, RC correlation, utilization, channels, SLVT, stage
margins) are written, run by `make own-checks`, and each was seen to fail on a broken input.

Open: the partition's setup and hold misses (the routed ECO round is a trial, not yet a stage of make
or read by sign-off); the top of run 6's whole sign-off run and its hold repair after routing; the pool's clock insertion against 600 ps
(the partition's own tree takes about 285 ps of it, 70 ps of which is the tree builder's delay chain
at its root); the top's IR drop on VDD; the top's slew misses (one tie cell drives 452 inputs in
`u_column0`); the RC correlation of long
signal nets; and chain reordering by clock leaf, which should remove most of the hold buffers on scan
hops.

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

Tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD with
OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`
(read where it lies), and Rumur for `make model`.

    make check                    # the test command: function checks, partition through global
                                  # placement, floorplan check and early sign-off of both levels
    make gds-prs_engine           # the partition from synthesis to GDS
    make views-prs_engine         # its LEF and Liberty views (one corner per session)
    make gds-omuran_prs           # the top on the partition's views, to GDS
    make signoff                  # both levels, both sign-off runs and the own checks (hours)
    make model                    # Rumur models of the release protocol (outside CI)
    tests/run_fourstate.sh        # four-state reset check in Icarus
    tests/run_model_selftest.sh   # reference model against hand-worked cases

`make check` takes about 11 minutes on 8 threads from an empty build folder. Outputs go to `build/`,
which is never committed. `THREADS` sets the thread count of every tool run (default 8).
