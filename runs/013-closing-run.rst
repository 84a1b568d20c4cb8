013: closing run of release 1.1
================================

This is the closing run of release 1.1. A fresh clone at commit 60f9e53,
with an empty build folder and an empty ``HOME``, ran::

    make signoff THREADS=8 SIGNOFF_JOBS=8

in one piece from 20:42:35 to 23:29:22 (2 h 47 min). It built and signed
off release 1.0, ran release 1.0's own checks, then applied the release 1.1
patch to a copy, ran the ECO stages on release 1.0's ECO database, and
signed off and checked the result. The clone sat beside the locked limits,
so ``lock`` ran in both configurations. CI (``.ci/run`` in another fresh
clone of the same commit, 4 threads) ran beside it for its first 19 minutes
and passed.

Verdicts
--------

The tool's own lines, release 1.0 first::

    SIGNOFF PASS baarn_rtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    replica-bias-tests: the check fails on the release 1.0 table as it should: replica_bias: FAIL RMS error 1.059 above 0.5 quarter samples
    SIGNOFF PASS baarn_rtt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff: every check passed

``--record`` wrote both configurations' figures to ``runs/signoff.csv`` and
left the file unchanged, so every recorded figure equals run 011's for
release 1.0 and run 012's for release 1.1. The ECO database is the same as
run 012's (``eco1.def`` is byte for byte the same file).

Each project script passed on both databases. On the ECO database::

    check_floorplan: PASS
    check_supply: PASS
    check_scan_chains: PASS, 3802 flops in 8 chains
    check_fanout: PASS, no net over 20
    check_sdc: PASS                                   (func and shift)
    check_clock_skew: PASS, clk_core within 0.6 ns at slow and fast
    check_stages: PASS, 10 stages within 1.5 ns of 6.897 ns
    chain 0 length 475 expected 475 mismatches 0 PASS  (and chains 1 to 7)
    replica_bias: PASS RMS 0.221 <= 0.5, largest 0.862 <= 1.5, no phase above half of the peaks
    check_views: PASS                                 (block, func and shift)

Release 1.0's database gave the same PASS lines with its own figures
(skew 0.428 and 0.199 ns, stages within 1.5 ns of 6.903 ns). The four-state
simulations passed on both releases' RTL and synthesized netlists. The
bad-input tests that ``make signoff`` runs were each seen to fail as they
should: the 16 cases of the flow checks, the 5 bad views of the hand-off
check, and the bias check on the release 1.0 table.

The release bars were then run on the same build::

    signoff run signoff/baarn_rtt_eco1.toml --release --out build/signoff/eco1_release -j 8

and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 476 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baarn_rtt_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check compares the figures with the rows of
``runs/signoff.csv`` that the closing run had just written. Release 1.0's
release bars were not run again here. Run 011 ran them on release 1.0 at
30017f2.

ECO stages
----------

The stages ran at 8 threads, their counts equal to run 012's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - patched synthesis
     - 83 s
     - ``build/eco1/build/flow/synth.v``
   * - register compare
     - 117 s
     - 12,513 points proven equal, 32 differ (``rep_wdata[0]`` to
       ``rep_wdata[31]``), new cone 1,393 cells with 19 inputs
   * - cone replacement
     - 748 s
     - 611 of the old cone's 618 cells removed, 1,393 added within 242.7 um
       of their targets, 2,786 placement blockages under clock wires,
       1,535 nets rerouted, 0 route violations, 2,463 clock nets and 6,518
       clock-tree cells and registers as at the start
   * - extraction
     - 20 s
     - slow and fast SPEF of the cone database
   * - repair
     - 933 s
     - from +0.048 ns setup and +0.062 ns hold, 14 setup endpoints under
       0.15 ns (one gate sized up, RSZ-0062 for the rest) and 91 hold
       endpoints under 0.1 ns (84 delay cells), 413 nets rerouted, 0 route
       violations, clock as at the start
   * - GDS, pictures, extraction and timing by mode
     - 3 min
     - setup +0.047 ns func slow, hold +0.071 ns fast, both modes

The whole of release 1.1 in ``make signoff``, from the patched copy to its
sign-off, took 62 minutes. Its sign-off took 20 minutes of that.

.. image:: figures/eco1-013.png

.. image:: figures/eco1-region-013.png

The close-up frames the new cells in red. They lie under replica bank 0 and
the replica word register, as in run 012.

Before and after
----------------

Release 1.0 is this run's own build, whose sign-off figures equal run
011's (the skew script printed 0.199 ns at fast where run 011 gives 0.200
ns). Slack
is sign-off's, skew and stage balance are the project scripts' on the
extracted ECO layout, and bias is seed 1 unless named. The development
seeds were run again on this build's two models (2,000 steps each) and give
run 012's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - bias RMS, largest, mean (quarter samples)
     - 1.059, 2.129, +0.180
     - 0.221, 0.862, +0.009
   * - peaks at t mod 4 = 0, 1, 2, 3
     - 0.1%, 0.0%, 100.0%, 0.0%
     - 11.1%, 23.3%, 39.1%, 26.4%
   * - bias, seeds 2 to 9: RMS range and pooled
     - 1.057 to 1.083, pooled 1.070
     - 0.206 to 0.219, pooled 0.214
   * - bias, seeds 2 to 9: worst largest, worst mean
     - 2.390, +0.199
     - 0.946, +0.019
   * - bias, seeds 2 to 9: most peaks on one phase
     - 99.8% to 100.0%, on t = 2 mod 4
     - 35.6% to 39.3%, on t = 2 mod 4
   * - setup func slow, typical, fast
     - +0.050, +2.123, +3.078 ns
     - +0.047, +2.117, +3.074 ns
   * - hold func fast, typical, slow
     - +0.061, +0.164, +0.278 ns
     - +0.071, +0.162, +0.276 ns
   * - setup shift slow, typical, fast
     - +19.268, +19.478, +19.554 ns
     - +19.260, +19.478, +19.554 ns
   * - hold shift fast, typical, slow
     - +0.061, +0.164, +0.278 ns
     - +0.071, +0.162, +0.276 ns
   * - clk_core skew slow, fast
     - 0.428, 0.199 ns
     - 0.427, 0.200 ns
   * - stage balance
     - 1.067 ns
     - 1.057 ns
   * - cells added, removed, resized, moved (sign-off frozen)
     -
     - 1,477, 611, 1, 1
   * - nets rerouted (sign-off frozen)
     -
     - 2,526
   * - ports, pins, pin order, outline, clock tree (sign-off frozen)
     -
     - 0 changes each
   * - logic cells (sign-off size)
     - 50,288
     - 50,419
   * - standard-cell area, SRAMs aside (sign-off)
     - 864,433 um2
     - 873,093 um2
   * - power on the workload, typical
     - 16.556 mW
     - 16.578 mW
   * - IR drop, worst rail
     - 0.055%
     - 0.068%
   * - ECO stages, register compare to repair
     -
     - 30 min

The ECO's repair counts one moved cell more than its own scripts, the gate
that it sized up and legalization shifted.

Not checked
-----------

Everything that release 1.0 leaves unchecked stays so for release 1.1: DRC
without the kit's extra rules, IR drop fed at every TopMetal1 strap, and
crossings and equivalence with scan off. The bias targets are checked on the
model, not on the netlist. The bench runs the patched cases, whose replica
words come from the same model.
