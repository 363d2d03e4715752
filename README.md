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

Not signed off. Run 7 (flow of commits 18bdd37 to b3b287c) rebuilt both levels from synthesis to a
clock budget written and reviewed before the run (the specification's Clocking and budgets; review
table CR-1 to CR-13), with the clock port moved to the die's centre line, scan chains re-stitched by
clock leaf, per-layer wire RC fitted to OpenRCX, and the routed ECO as a stage of make.

- The partition's whole `signoff` run says SIGNOFF OPEN with 25 checks passed
  (runs/prs_engine/signoff.txt): hold passes at every corner in both modes, IR drop 0.44%, power
  51.85 mW. Setup misses by 9.5 ps on 57 endpoints and one clock leaf's input reaches 335 ps of
  slew (320); both stand in `signoff/pending`.
- The top is routed with no marker left. Before its routed ECO, part of a sign-off run
  (runs/omuran_prs/signoff_run7.txt) reads setup -127.9 ps in the reorder, hold -64.0 ps at FF on
  5,013 endpoints, slew up to 708 ps on long spine nets (the tie of run 6 is gone), port skew 68.5 ps
  and clock slew 86.7 ps, and IR drop 1.45% on VDD (run 6: 4.43%) and within 1.4% on VSS (run 6:
  4.97%); crossings pass. After its routed ECO round, part of a sign-off run
  (runs/omuran_prs/signoff_run7_eco.txt) reads setup -25.5 ps on 66 endpoints and hold -32.8 ps at
  FF on 1,475 (the round's hold buffers stopped at 2% of the cells), slew on 310 pins, port skew
  67.9 ps and clock slew 82.2 ps; its whole
  sign-off run is open.
- Flat timing of the pool (runs/omuran_prs/flat_timing.txt, both levels after their ECO rounds):
  largest clock arrival 678.4 ps (run 6: 827.1) and skew 232.5 ps (213.6) at SS; at FF 472.8 ps
  and 185.5 ps; setup -26.2 ps, hold -82.0 ps at SS and -51.5 ps at FF.
  The partition pins now see the clock at 219 to 259 ps (run 6: 409 to 457), but two registers of
  each partition sit behind a leaf that the tree builder placed 83 um from its parent and arrive
  400 ps after the partition pin, which sets the top's balancing target for every other sink.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, `func`, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.000 ns met after routing | partition -9.5 ps on 57 of 16,912 endpoints (sign-off); top -127.9 ps before its ECO, -25.5 ps on 66 endpoints after it (sign-off, in part) | run 7, runs/prs_engine/signoff.txt, runs/omuran_prs/route.txt |
| Hold at SS and FF, 8 ps | met in both modes | partition met (+1.3 ps at FF, sign-off); top -56.3 ps SS, -64.0 ps FF before its ECO, -27.6 and -32.8 ps after it (sign-off, in part) | run 7 |
| Scan shift 100 MHz | met in `shift` | partition: setup and hold met in sign-off; all 4 chains (2,009 and 2,010 flops) shift correctly in simulation of the routed netlist | run 7, tests/run_scan_shift.sh |
| Header link 450 ps, vector link 500 ps | SDC budgets from the mean clock arrival | written; sign-off `sdc` and `constrained` pass at the partition (run 7) and the top (run 5) | runs 5 and 7 |
| Throughput | 1,000 headers per 1,000 cycles | 1000 | top bench `test=workload` |
| Latency, six-state header alone | at most 40 cycles | 37 on every partition | top bench `test=latency` |
| Clock insertion in a partition | at most 350 ps | 400.5 to 402.8 ps at SS (two late registers each); 286 ps at FF | run 7 flat timing |
| Clock insertion and skew of the pool | 600 ps, skew 100 ps | 678.4 ps and 232.5 ps at SS, 472.8 and 185.5 at FF (miss) | run 7 flat timing |
| SLVT share | at most 28% of cells | partition 0.3% (160 of 52,256) | run 7 |
| Partition utilization | 54% | 54.6% of the core less macros and halos, scan netlist (the die kept at its frozen size) | run 7 floorplan |
| Channels between partitions | at most 12 um | 10.368 um | run 7 floorplan check |
| Static IR drop | 0.6% in a partition, 1.4% at the top | partition 0.44%; top VDD 1.45% (head column), VSS 1.08% (sign-off, before the top's ECO); own analysis with the partitions' current spread: 1.43% and 1.04% | run 7, runs/omuran_prs/signoff_run7.txt |
| Pre-route RC against OpenRCX | median within 10%, 90% of nets over 20 um within 20% | global-route estimate: partition median 1.088, 90.3% (pass); top 1.047, 82.8% (miss; before its ECO) | run 7, runs/tables.rst |
| Stage margins | post-CTS WNS less margin within 20 ps of routed | partition: tree stage 8.2 ps, every stage passes (run 7); top: fails every stage (run 6) | runs/tables.rst |
| Partition size | ceiling 52,000 cells | 44,915 synthesized; 52,256 routed | run 7 |
| Top size | ceiling 30,000 cells (synthesis up to 1.5 times) | 46,890 synthesized | run 7 |
| Outline | about 2:1, at most 227,009 um2 | 671.544 x 338.040 um (227,009 um2) | RTL freeze |
| Coverage, mutants | 90% lines and branches; mutants killed | pass at both levels | make check, run 7 partition |
| Power | (estimate; SRAMs by the requirements' figures) | partition 51.85 mW (run 7), top 465.3 mW with the eight partitions (run 5) | sign-off `power` |

Closed: the specification and interface, the review table's findings that a bench run closes, DR-14,
the full RTL at both levels with its two changes since the freeze (the S1 window selects in eight
copies, and the return chain's constant end), both benches, the reference model, the protocol
models, the four-state reset check, constraints of both modes, the routed ECO as a stage of make,
the hand-off views with their read-back (`make views`), the integration notes
(doc/integration.rst), the flow README with the set-up's check against the kit, and at the
partition every sign-off check but setup and one clock leaf's slew.

Open, each with its figure in `signoff/pending` and the review table: the partition's last setup
miss and its late clock leaf (which also sets the pool's insertion and skew); the pool's clock budget
(DR-15); the top's timing after routing (setup in the reorder, hold at FF, slew on long spine
nets) and its whole sign-off run; the top's IR drop (own analysis with the partitions' current
spread: 1.43% on VDD, the head column the worst); RC correlation at the top
(82.8%, where per-layer RC alone reached at most 81.1% on run 6); the stage margins at the top; and the
partition's clock gates at leaf depth (CR-5, two trials failed, runs/routing.rst).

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
