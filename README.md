# Omuran-PRS

Omuran-PRS is the multi-tenant header parser pool of a switch ASIC: one pool per 400 Gb/s of ports,
parsing one header per cycle at 1.0 GHz. Headers arrive on a 1,024-bit valid/ready link, are parsed
by one of 32 threads (eight `prs_engine` partitions of four barrel threads, six SRAMs each) against
their tenant's tables, and leave as 384-bit header vectors, in per-port arrival order, on the vector
link. The shared top `omuran_prs` holds the ingress, dispatch, spine, reorder and egress. The design is
built in ASAP7 through the project's own Tcl flow.

![Placed top, run 4](runs/omuran_prs/place.png)

The picture is the placed top of run 4 (commit e5ceb9f): the eight partitions in two mirrored rows
around the spine, headers entering on the west edge and vectors leaving on the east edge.

## Status

Not signed off. Both levels are synthesized, floorplanned and placed at full size and meet 1.0 GHz at
SS after placement with an ideal clock. Clock trees, routing, GDS, views from routed partitions and the
whole sign-off run are the next work; the figures below come from commit e5ceb9f unless a row says
otherwise.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, `func`, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.000 ns met after routing | placed, ideal clock: partition WNS 0 (worst +19.4 ps), top WNS 0 (worst +0.2 ps) | runs/placement.rst, run 4 |
| Hold at SS and FF, 8 ps | met | not run (no clock tree yet) | open |
| Scan shift 100 MHz | met in `shift` | constrained (early sign-off passes); not timed after placement | open |
| Header link 450 ps, vector link 500 ps | SDC budgets from the mean clock arrival | written; early `sdc` and `constrained` checks pass at both levels | make check |
| Throughput | 1,000 headers per 1,000 cycles | 1000 | top bench `test=workload`, sign-off `bench` |
| Latency, six-state header alone | at most 40 cycles | 37 on every partition | top bench `test=latency` |
| Clock insertion and skew | 600 ps (350 in a partition), skew 100 ps | not built | open |
| SLVT share | at most 28% of cells | 0% (LVT 92%, RVT 8% in the partition) | run 4 |
| Partition utilization | 54% | 53.9% | run 4, scripts/check_floorplan.tcl |
| Channels between partitions | at most 12 um | 10.4 um | run 4 |
| Static IR drop | 2% per rail (0.6% partition, 1.4% top) | not run | open |
| Pre-route RC against OpenRCX | median 10%, 90% of nets over 20 um within 20% | not run | open |
| Stage margins | post-CTS WNS less margin within 20 ps of routed | not run | open |
| Partition size | ceiling 52,000 cells | 43,871 synthesized, 42,961 placed | runs/prs_engine/ |
| Top size | ceiling 30,000 cells (synthesis up to 1.5 times) | 46,890 synthesized (sign-off `size` passes) | runs/omuran_prs/ |
| Outline | about 2:1 | 671.544 x 338.040 um (227,009 um2) | run 4 |
| Coverage | 90% lines and branches | top 99.8% and 99.1%, partition 99.6% and 98.6% | make check |
| Mutants | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 17 of 20 | make check |

Closed: the specification and interface, the design review's findings that a bench run closes (see
doc/design_review.rst), the full RTL at both levels, the reference model, both benches with their
function checks, the protocol models, the four-state reset check, the constraints of both modes with
early sign-off passing at both levels, and placement of both levels at 1.0 GHz. Each of the project's
own checks was seen to fail on a broken input (runs/checks.rst).

Open: everything from the clock tree on (hold, routing, GDS, hand-off views, IR, DRC, LVS, the whole
`signoff` run at both levels); the top's placed slack of only +0.2 ps, spread over the reorder and
the ingress head select; the correlation and margin tables; the top's size above its estimate
(see the specification's size section).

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
    make place-prs_engine         # synthesis, floorplan, placement of the partition
    make views-prs_engine         # its LEF and Liberty views for the top
    make place-omuran_prs         # the top on the partition's views
    make model                    # Rumur models of the release protocol (outside CI)
    tests/run_fourstate.sh        # four-state reset check in Icarus
    tests/run_model_selftest.sh   # reference model against hand-worked cases

`make check` takes about 11 minutes on 8 threads from an empty build folder. Outputs go to `build/`,
which is never committed. `THREADS` sets the thread count of every tool run (default 8).
