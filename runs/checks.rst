The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately broken input, kept outside the
repository under build/, and failed as it should. The broken copies are not committed. All runs were
made at commits between 029dc6f and 344b66c, on the RTL and benches of those commits.

==========================================  ==========================================  ==================================================
Check                                       Broken input                                What it printed
==========================================  ==========================================  ==================================================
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
                                            ``>`` for ``>=`` at the end, 17 steps, ...)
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
==========================================  ==========================================  ==================================================

Not yet written or not yet run: the scan shift simulation through every chain, flat timing across
the hierarchy, the insertion, skew and clock-slew measurement, RC correlation and stage margins. These
belong to the first full pass through routing.
