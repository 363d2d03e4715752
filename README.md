# Omuran-PRS

Omuran-PRS is the multi-tenant header parser pool of a switch ASIC: one pool per 400 Gb/s of ports,
parsing one header per cycle at 1.0 GHz. Headers arrive on a 1,024-bit valid/ready link, are parsed
by one of 32 threads (eight `prs_engine` partitions of four barrel threads, six SRAMs each) against
their tenant's tables, and leave as 384-bit header vectors, in per-port arrival order, on the vector
link. The shared top `omuran_prs` holds the ingress, dispatch, spine, reorder and egress. The design is
built in ASAP7 through the project's own Tcl flow.

![The pool, run 9i](runs/omuran_prs/pool.png)

The picture is the whole pool of run 9i (the top on run 8's partition, routed ECO, setup fix and
hold touch-up with the flow of commit f279837), drawn by `scripts/pool_boxes.py` and `flow/lib/image.py` from both levels' final
databases: the eight partitions in two rows facing the spine, each with its four entry banks at the
outer edge and its two header SRAMs at the sides, the head with the ingress and dispatch at the west
edge, the reorder in the middle of the spine, and the egress in the tail at the east edge. Cells are
coloured by unit.

## Status

The partition `prs_engine` is signed off. The top `omuran_prs` is not: its best round, run 9i,
says SIGNOFF OPEN with only `ir` open, on rows listed as the tool's. Run 8 (flow of commits 9262988
to d1f34f9) rebuilt the partition from its clock tree stage. Run 9 laid the top out on that
signed-off partition, and its rounds take run 9a's detailed route through the routed ECO. Run 9d
(flow of commit bb3d67e) passes every timing item but fails `clocks` on the clock slew at TT; run 9f
(flow of commit 08e60de) passes `clocks` but misses setup and hold after its repair. Round 9g (run
9f's round with the repair's estimate of commit 51331e8) missed setup by 74.9 ps on 356 header
inputs. Run 9h took that database through the new setup fix stage and missed setup by 9.6 ps at SS
on 27 header inputs. Run 9i is the same database through the setup fix at a margin of 25 ps and a
new hold touch-up stage (flow of commit f279837): its whole sign-off run, started at that commit,
says SIGNOFF OPEN omuran_prs, with `slack`, `clocks` and every other item passing and `ir` open
(runs/omuran_prs/signoff_run9i.txt). The figures in the table below are run 9i's unless another run
is named.

- The partition's whole `signoff` run says SIGNOFF PASS with 27 checks passed
  (runs/prs_engine/signoff.txt), and again under the release bars (runs/prs_engine/release.txt):
  setup +15.2 ps at SS, hold +0.3 ps at FF, IR drop 0.42%, power 51.64 mW, clock slew 34.5 ps. The
  project's own checks pass on the same database: scan shift, utilization, SLVT share, RC
  correlation and stage margins (runs/tables.rst).
- Run 9i, top: the setup fix took 1,118 endpoints under 25 ps at SS and removed 591 HB4xp67 (its
  first start read the margin in the wrong unit and took only the 356 failing endpoints; commit
  4e0e248). After every signal net was routed again, one register hop missed hold by 0.4 ps at FF,
  and the new hold touch-up (`flow/lib/eco_hold.tcl`) moved two inverters on such hops from LVT to
  RVT, with no wire change. Its whole sign-off run says SIGNOFF OPEN, with setup +8.5 ps at SS
  (`u_reorder/last_head[54]_reg` into `head_tag[0][27]`), hold +8.5 ps at SS, +4.2 ps at TT and
  +1.4 ps at FF in both modes, and `clocks`, `gatesim`, `lvs`, `drc`, `routing`, `levels` and
  power passing. `ir` reads 2.39% and 2.69% at the partition centres, as in every round before,
  also when tried again on run 9h's database with the command at 1.6d. All 40 chains shift
  correctly on its netlists. Flat timing still fails: 612.1 ps and 138.3 ps at SS, 453.8 and 144.6
  ps at FF, and hold -6.2 ps at FF on paths from the top into `u_eng4/u_landing` that the partition's
  views read as passing: +11.8 ps in the view against -6.2 ps flat on `u_eng4/hb_data[34]`, a gap
  that a threshold move in the top cannot close (trial 9j; runs/routing.rst, Round 9i).
- The top's whole `signoff` run of run 9d, at commit 4ef6349, says SIGNOFF FAIL omuran_prs, 27 passed, failed clocks,
  open ir (runs/omuran_prs/signoff_run9d.txt). Setup passes by 6.7 ps at SS and hold by 4.6 ps at SS, 1.3 ps
  at TT and 0.3 ps at FF, in both modes (`slack`, 30 of 30 items). Routing, drc, lvs, levels, electrical,
  crossings, power (471.7 mW) and the goals pass. `clocks` fails on clock slew at TT: 69.9 ps against
  60 ps at the five registers on `u_reorder/g_next[57]`'s gated clock net (81.0 ps at SS), which
  the round routed again, with most of it on M2, after a balancing buffer on it had moved by 0.54 um; port skew passes (47.1 ps). IR was tried
  again and reads 2.39% and 2.69% at the same partition centres. Every failing item but the clock
  slew was on the run's pending list; the clock slew rows are listed now.
- The clock slew miss has a cause in the global router: it gives the clock layers (M4 to M7 at the
  top) only to clock nets that clock no register or macro, so a clock gate's net, a tree leaf and
  the trunk's last nets into the partition pins take the signal layers, and run 9d's round routed the
  net of `u_reorder/g_next[57]`'s gate with 38 um of its 64 um on M2. A patch stage after the round
  that routed such nets again on the clock layers (run 9e trial) brought that pin to 60.1 ps at TT
  on the flow's extraction, but its detailed route dropped every net's patch rectangles and
  sign-off's `lvs` failed on 16 missing shapes, so it was withdrawn (runs/routing.rst, Run 9e
  trial). The routed ECO of commit 08e60de does this inside the round instead: the nets over 58 ps
  at SS get guides on the clock layers before its first global route, and their gates are sized up.
- Run 9f, that round on run 9a's detailed route (two reorder gates to ICGx6p67DC, seven nets on the
  clock layers): the whole `signoff` run, started at commit aee1123, says SIGNOFF FAIL omuran_prs,
  26 passed, failed gatesim, open ir and slack (runs/omuran_prs/signoff_run9f.txt). `clocks` passes:
  clock slew 45.961 ps at TT at worst (60), port skew 46.8 ps (50). Setup misses by 84.9 ps at SS
  on 37 header inputs, each behind two HB4xp67 hold buffers, and hold by 2.3 ps at FF on one scan
  hop. With clock-layer nets the round's first global route routes only those, so its repair timed
  its changes on wire load models (EST-0027); commit 51331e8 sets the estimate, and a run of the
  round to its hold repair then put one HB4xp67 on the worst path, with setup +189.6 ps in the
  round's view. `gatesim` failed from its third random start on a partition's port assertion that a
  reset pulse from the reset chain's random start values had armed before the pin's reset reached
  the top's columns; the top bench now holds assertions off until its power-up reset has ended,
  and gatesim then passes 20 of 20 on the same netlist (runs/routing.rst, Run 9f).
- Rounds 9g and 9h: round 9g put two HB4xp67 on each header input path where one is enough (hold
  through them at FF +64.5 to +125.1 ps). The second comes with the round's `shift` hold repair,
  which times the header nets that the `func` repair split on the old extraction that the round
  reads again to change modes (STA-1651 in its log; read from the logs, not yet tested by a run).
  The setup fix stage (`flow/lib/eco_fix.tcl`, in make after the routed ECO) removed one from each
  of the 356 failing paths, 211 cells, where the hold slack through the cell at FF in both modes
  keeps at least 10 ps after losing its delay. Every signal net was routed again with no marker.
  Sign-off of run 9h: SIGNOFF OPEN, 28 passed. `clocks` passes (clock slew 45.993 ps at TT, port
  skew 47.6 ps). Hold passes at SS, TT and FF in both modes (+1.0 ps at FF). Setup misses by 9.6 ps
  at SS on 27 header paths that had passed before the fix; the fix's margin of 0 ps left them.
  `ir` is open on the tool's rows (runs/routing.rst, Rounds 9g and 9h).
- Runs 15t and 16t tried to take the reorder's cells off the third column's pin front, to remove the
  pin-edge overflow of runs 13t and 14t. The placer's regions stop global placement on GPL-0305
  (15t). Moving the cells by hand packed the first two columns into each other, with ten times the
  overflow (16t). What is left to try there is a routing keep-out ring inside the partition along
  its pin edge (runs/routing.rst, Run 15 trial).
- Runs 13t and 14t, the top laid out on run 12's partition, stopped at global route: 47
  congestion iterations sent two-pin nets into the third column's partition pins round the
  partitions (900 to 960 um, setup -1,595.7 ps before repair). The overflow lies at the partitions'
  pin edges at the channel's centre, where the reorder's cells and the third column's registers
  stand in front of the pins; run 9's placement has the same spot with half of it, and a lower
  placement density did not move it (runs/routing.rst, Run 13 trial).
- Run 12 rebuilt the partition from run 8's placement with a clock buffer of its own for each SRAM
  (the run 11 trial's options), in a build of its own: its whole sign-off run says SIGNOFF PASS with
  28 passed (runs/prs_engine/signoff_run12.txt), setup +20.4 ps and hold +1.1 ps, and its six SRAM
  clock pins lie within 6.7 ps of each other at SS against 101 ps in run 8, with 43 to 45 ps of slew
  (runs/routing.rst, Run 12). The top is not laid out on it yet, so the committed flow keeps those
  options off.
- IR: the sign-off analysis puts a hardened block's current at the centre of each of its pin
  shapes, and the partition's pins are straps across its width. `scripts/ir_spread.tcl` reproduces
  that figure with the shapes whole (2.33% and 2.59% on run 9a) and reads 0.72% on VDD and 0.71% on
  VSS with each strap cut into 5 um pieces; that own figure stands in, and the item is listed as the
  tool's.
- Run 9d's ECO swapped all 64 of the reorder's small clock gates to LVT alike and kept the routed
  wires of the 2,194 clock nets whose cells had not moved; run 9c, which swapped 18 of them alone
  and routed the clock nets again, missed hold by 10.7 ps at FF on scan hops between those gates'
  groups. Run 9a missed by 10.4 ps at FF on the header inputs.
- Flat timing of the pool on both final netlists (runs/omuran_prs/flat_timing_run9d.txt) misses the
  clock budget: largest arrival 612.8 ps and skew 138.6 ps at SS, 454.4 and 145.2 ps at FF (run 9c:
  605.0 and 136.5 ps; run 9a: 640.7 and 169.3 ps). The registers alone span 114.0 ps: the partition
  pins 43.6 ps apart, each partition's registers about 60 ps behind its pin, and the top's own
  registers 94 ps. The even header SRAM of each partition comes last: its clock pin hangs on a tree
  net with 104.7 ps of wire (runs/routing.rst, Clock sinks of run 9c). Run 11's trial of a clock
  buffer of its own for each SRAM, on the tree net whose driver is nearest, put the partition's
  sinks 45.6 ps apart at global route against 93.5 ps; it is in the flow as an option, off for the
  partition as built, because a new partition needs the top laid out again. Flat timing also reads
  hold 6.2 ps short at FF on paths from the top into `u_eng4/u_landing`, which the partition's
  timing view reads as passing.
- RC correlation at the top stays below the target after three attempts: 82.9% of nets over 20 um
  within 20% on run 9d (median 1.036). The misses are capacitance per micron, which follows the
  occupancy of the neighbouring tracks; a capacitance rising with global-route occupancy reads 90.3
  to 91.8% only on the run it was fitted on, and the flow's estimator takes one figure per layer
  (runs/tables.rst).
- Run 9b, routed from a fresh global route's guides, came out no better before its ECO than run 9a,
  so that change was withdrawn. Run 10's trial of a binary trunk to the partitions was judged at
  global route and withdrawn (runs/routing.rst, Run 10 trial).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, `func`, SS 0.63 V 100 C, 5% OCV, 30 ps | 1.000 ns met after routing | partition +15.2 ps; top +8.5 ps (sign-off, pass) | partition run 8, top run 9i |
| Hold at SS and FF, 8 ps | met in both modes | partition +0.3 ps at FF; top +8.5 ps at SS, +4.2 ps at TT, +1.4 ps at FF in both modes (sign-off, pass) | partition run 8, top run 9i |
| Scan shift 100 MHz | met in `shift` | setup and hold met in sign-off at both levels; all 40 chains of the pool shift correctly in simulation of both final netlists (runs/omuran_prs/scan_shift_run9i.txt) | partition run 8, top run 9i, tests/run_scan_shift.sh |
| Header link 450 ps, vector link 500 ps | SDC budgets from the mean clock arrival | written; sign-off `sdc` and `constrained` pass at the partition and the top | partition run 8, top run 9i |
| Throughput | 1,000 headers per 1,000 cycles | 1000 | top bench `test=workload` |
| Latency, six-state header alone | at most 40 cycles | 37 on every partition | top bench `test=latency` |
| Clock insertion in a partition | at most 350 ps | 325.4 to 328.1 ps at SS (pass) | flat timing, run 9i with run 8's partition |
| Clock insertion and skew of the pool | 600 ps, skew 100 ps | 612.1 ps and 138.3 ps at SS, 453.8 and 144.6 ps at FF (miss) | flat timing, run 9i with run 8's partition (runs/omuran_prs/flat_timing_run9i.txt) |
| SLVT share | at most 28% of cells | partition 0.2% (110 of 51,666); top 0.5% (380 of 73,955) | partition run 8, top run 9i |
| Partition utilization | 54% | 54.63% of the core less macros and halos, scan netlist (the die kept at its frozen size) | run 8 |
| Channels between partitions | at most 12 um | 10.368 um | run 9d (scripts/check_targets.tcl) |
| Static IR drop | 0.6% in a partition, 1.4% at the top | partition 0.42% (sign-off); top: sign-off 2.39% and 2.69% (runs 9a to 9i) with each partition's current at its centre (listed as the tool's), own analysis with the current spread over the partition's pins 0.72% and 0.71% (run 9a) | partition run 8, top runs 9a and 9i |
| Pre-route RC against OpenRCX | median within 10%, 90% of nets over 20 um within 20% | global-route estimate: partition median 1.091, 90.6% (pass, run 8); top 1.036, 82.9% (miss, run 9d) | runs/tables.rst |
| Stage margins | post-CTS WNS less margin within 20 ps of routed | partition: every stage passes, tree stage -15.4 ps (run 8); top: every stage passes, tree stage -2.2 ps (run 9d) | runs/tables.rst |
| Partition size | ceiling 52,000 cells | 44,915 synthesized; 51,666 routed | run 8 |
| Top size | ceiling 30,000 cells (synthesis up to 1.5 times) | 46,882 synthesized; 73,955 routed | run 9i |
| Outline | about 2:1, at most 227,009 um2 | 671.544 x 338.040 um (227,009 um2) | RTL freeze |
| Coverage, mutants | 90% lines and branches; mutants killed | pass at both levels; five partition mutants survive, none visible at a port (runs/checks.rst) | make check, run 8 partition |
| Power | (estimate; SRAMs by the requirements' figures) | partition 51.64 mW (run 8), top 471.8 mW with the eight partitions (run 9i) | sign-off `power` |

The figures of the top are run 9i's (round 9g's routed ECO with the setup fix and hold touch-up of
the flow of commit f279837; records and own checks at the commits after it), except where another
run is named.

Closed: the specification and interface, the review table's findings that a bench run closes, DR-8
(the top's gate-level runs on its final netlist), DR-14, DR-16 (the top's hold), DR-18 (the top's
electrical item), DR-19 and DR-20,
the full RTL at both levels with its two changes since the freeze (the S1 window selects in eight
copies, and the return chain's constant end), both benches, the reference model, the protocol
models, the four-state reset check, constraints of both modes, the routed ECO with its setup fix
and hold touch-up as stages of make, the hand-off views with their read-back (`make views`), the
integration notes (doc/integration.rst), the flow README with the set-up's check against the kit,
the partition (its whole sign-off run passes, run 8, also under the release bars), at the top every
sign-off check but `ir` in one round (run 9i: `slack` and `clocks` together for the first time), and
the stage margins.

Open, each with its figure in `signoff/pending` and the review table: the top's IR item, listed as
the tool's with the own figure standing in (so the top says SIGNOFF OPEN, not PASS); the round's
second hold buffer on each header input (the `shift` repair on the old extraction, a cause read
from the logs, not yet changed, since the setup fix now takes one of the two away); the top on run
12's partition (runs 13t and 14t stopped at global route on congestion at the partitions' pin
edges; runs 15t and 16t, the reorder's cells moved off the pin front, did not serve); the top's
sign-off mutant survivor 20 (a partition's extract-unit reset stuck at 0): by reading the RTL no
port can show it, so it is taken as equivalent on that argument, with no proof run, and the reset of
those registers is listed as changing no output (runs/checks.rst); the pool's clock budget (DR-15,
CR-2) and flat timing (run 9i: insertion 612.1 ps, skew 138.3 ps, hold -6.2 ps at FF on paths into
a partition); RC correlation at the top (82.9%, three attempts); the partition's clock gates at leaf
depth (CR-5, two trials failed, runs/routing.rst); release 1.0 and the wall time of `make signoff`
from a clean checkout, not measured. The stage times logged at 8 threads (some beside another run)
add up to more than 9 hours from RTL to both sign-off runs: the partition to its views about 2.4
hours without synthesis (run 12), the top's floorplan to GDS about 4.3 hours, of which its detailed
route 81 minutes and its routed ECO 126 (runs 9a and 9d), now with the setup fix's 80 minutes and the
hold touch-up's 4 on top (run 9i), and the top's whole sign-off run about 1.5 to 2 hours (runs 9d
and 9i). That is more than the six hours a release run may take, so the release cannot be made with
the flow as it stands.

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
