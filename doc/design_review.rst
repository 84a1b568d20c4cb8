Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, a second time later by reading the plan
against the requirements, once more for the replica table ECO of
release 1.1 (rows E1 to E5), and once more for the low-power release 1.2
(rows L1, L3 and L5; its two other findings changed only the plan's text). Each row gives the failing case, its severity, the
fix that the specification now carries, and the test or run that covers it.
A row whose test has not run yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 10 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a burst at 8 lanes the next step fills its pair in 400 cycles and
       then waits for the previous step's passes, so its result lands about
       24.5 us after its last sample (38 us at 6 lanes).
     - breaks function
     - ``mdm_ready`` holds sample 399 until the correlator can start the
       step, so every result lands 2,461 cycles after sample 399 at 6 lanes.
     - bench run ``burst``, which prints ``deadline_ns`` 20,943; passes
   * - R2
     - With one copy of the offset and coarse count, back-to-back steps
       derotate and stamp step k with step k+1's values.
     - breaks function
     - A context register per bank pair, written with the first sample and
       released with the pair after the result write.
     - bench run ``workload``, a different offset and coarse count each
       step; passes
   * - R3
     - Sample (1500, 1500) rotated by 1/8 turn gives 2,121, which wraps in
       12 bits, and 13 bits would overflow the accumulators.
     - breaks function
     - Round and saturate the derotator output to -2,047 to 2,047.
     - case ``fullscale45`` in bench run ``corners`` and the model
       self-test; both pass
   * - R4
     - A running maximum that replaces only on a larger magnitude keeps
       t = 4 from pass 0 over an equal t = 1 from pass 1.
     - breaks function
     - Every compare takes the magnitude, then the smaller time index.
     - cases ``ties`` and ``runner_up`` in bench run ``corners``; pass
   * - R5
     - The last accumulate and the result write are internal, so latency
       cannot be told from the ports.
     - blocks sign-off
     - ``rtt_done`` pulses in the cycle of each write, and the specification
       fixes correlation start and pass length, so the latency follows
       from the cycle of sample 399.
     - ``FIGURE latency_cycles`` in every bench run, 11 in every step;
       passes
   * - R6
     - Rounding after the 32-bit wrap depends on a sign that 32 bits no
       longer hold.
     - breaks function
     - Superseded by R15: the complete sum is formed in 54 bits, rounded
       by its own sign and then reduced.
     - case ``round_ties`` with the coarse count past 2^31 / 2000;
       passes
   * - R7
     - Per-lane phase selects put 32 bits and their select on the
       full-length spine.
     - costs margin
     - The phases are selected at the spine root, which carries 8 bits at 8
       lanes and 16 at the built 6 lanes.
     - placed timing of runs 002 and 003, where no spine path is among
       the worst
   * - R8
     - A core reset 10 ns after the core raises the acknowledge could let
       ``reg_ack`` appear 45 ns into the reset.
     - breaks function
     - A core-in-reset flag blocks acknowledges. Its assertion is now
       synchronized too (R13), and the outcome of the short window is
       specified.
     - bench run ``resets_core``, a reset at several phases of a write
       and a read; passes
   * - R9
     - A register port reset clears the held address while the core samples
       it, so the core can write a partial address.
     - breaks function
     - Only the request level is reset. The held fields are not, and a new
       request waits for the acknowledge synchronizer to read low twice.
     - bench run ``resets_reg``; passes
   * - R10
     - Stand-alone scaling and SRAM write stages are 2.5 and 4.5 ns shorter
       than a divider stage.
     - blocks sign-off
     - Scaling enters the timestamp adder, the rounded sum drives the SRAM
       pins, and the squares are split as reduction and final add.
     - stage-balance script on s1 to s11, s11 being the result SRAM's
       ``A_DIN``, ``A_ADDR``, ``A_WEN`` and ``A_MEN`` pins, in ``make
       signoff`` on the placed design and the extracted ECO layout, and seen
       to fail on a report without s11 and on one with s11 too short. Runs
       009 to 015 measured s1 to s10 only (1.085 and 1.067 ns in run 009),
       and s11 was timed once by hand at placement in run 003 (6.14 ns).
       On release 1.1.1's first layout s11 failed at 8.039 ns, with hold
       delay cells on the sum's carry paths (run 016a). The flow now puts
       that delay on the short branches and repairs the paths into
       ``A_DIN`` to the stage limit, and run 016 passes with 0.980 ns over
       s1 to s11 on the extracted ECO layout (s11 6.180 ns, the slowest
       stage s10 at 6.700 ns)
   * - R11
     - With 492,000 um2 of cells the 4:1 core at 53% is narrower than the
       SRAM row with 40 um channels.
     - costs margin
     - Channels without pins are 15 um. Below about 505,000 um2 of cells
       the result SRAM moves to the south-east corner, pins north.
     - floorplan check script, which passes from run 002 on; the core
       holds the whole row
   * - R12
     - The coarse counter had no time base. Counting accepted samples
       stamps a step 1 ms after the previous one 950 us early.
     - breaks function
     - The counter counts ``mdm_tick``, one per modem sample period, and a
       step takes the count of the cycle its first sample is first
       offered.
     - bench run ``workload`` with idle sample periods between steps, and
       ``burst`` with back-pressured first samples; both pass
   * - R13
     - The core-in-reset flag, set asynchronously in ``clk_reg``, can
       drop ``reg_ack`` inside the requester's setup window.
     - breaks function
     - The flag is ``rst_core_n`` through a two-flop synchronizer, and
       ``reg_ack`` and ``reg_rdata`` come from flops. An acknowledge in the
       two-edge window belongs to an access performed before the reset.
     - bench run ``resets_core`` passes, and sign-off's crossings check
       passes on runs 005 to 010
   * - R14
     - In back-to-back steps the result reaches the timestamp while the
       next pair is correlated, so it takes that pair's coarse count and
       address.
     - breaks function
     - The pair number travels with the last pass down the pipeline and
       selects the context and the pair to release.
     - bench run ``burst``, each result checked at its own entry with its
       own coarse count; passes
   * - R15
     - Rounding the fractional term alone gives 999,937 for an exact
       999,937.5, against ties away from zero.
     - breaks function
     - The complete sum is formed with its sign in 54 bits and rounded,
       then reduced modulo 2^32. The model follows.
     - case ``round_ties`` (q = -384, -128, 128, 384, both signs of the
       sum), replayed with a time base just below zero, and the model
       self-test; pass
   * - R16
     - The 4-bit replica table's gain differs from phase to phase. Its mean
       projection onto the waveform's phase is 6.90, 6.88, 7.04 and 6.88
       for phases 0 to 3, and the correlation peak is broad, so almost
       every peak falls on t = 2 mod 4 and the fitted time is pulled toward
       it. Replica word 0 also stands before the waveform's start, which
       pulls the fit late by about 0.2 quarter samples. ``make
       replica-bias`` (seed 1, 2,000 random steps) gives an RMS error of
       1.059 quarter samples (33.1 ns) and a largest error of 2.129, with
       1,999 of the peaks on t = 2 mod 4 (run 012).
     - costs accuracy
     - Release 1.1, a functional ECO on release 1.0's layout, changes 24
       table entries so that the four projections agree within 0.01, and
       leaves replica word 0 zero. The bias check fails above 0.5 quarter
       samples RMS, 1.5 largest, or half of the peaks on one phase. The
       table was chosen on seeds 2 to 9, and seed 1 was run once on it:
       0.221 RMS, 0.862 largest, +0.009 mean, at most 39.1% of the peaks on
       one phase (run 012).
     - ``make replica-bias-check`` in the patched copy, in ``make signoff``
       and CI, and ``make replica-bias-tests``, which shows the check
       failing on the release 1.0 table; pass (run 012, and the closing
       run 013)
   * - E1
     - The outputs of the window and settled registers feed all four phases
       of the replica word's cone, and also their own shift, the settled
       update and the next scan flop, through buffers that repair added.
       Deleting the word register's fan-in back to the first registers
       would leave those undriven.
     - breaks function
     - The ECO traces back from the D pins only, joins the new cone to the
       registers' Q pins by instance and pin, and deletes only the cells
       left without a load, stopping at registers, ports, tie cells and
       clock gates.
     - sign-off structure and equiv on ``baarn_rtt_eco1``, and the scan
       shift simulation on the ECO database; pass (runs 012 and 013)
   * - E2
     - The project's scan, fanout, supply, SDC, skew, stage-balance and
       view checks read release 1.0's database, and sign-off holds scan
       off, so a scan flop left on the wrong net would pass.
     - blocks sign-off
     - Every project check runs again on the ECO database in
       ``make eco1-checks``, with folders of its own, and the 1.1 views go
       to ``build/eco1/flow/handoff``.
     - ``make eco1-checks`` in ``make signoff``; pass (run 012, after the
       floorplan check learned to read a routed database, and the closing
       run 013 from an empty build folder)
   * - E3
     - Release 1.0 has +0.050 ns of setup and +0.061 ns of hold, and the
       new cone sits beside replica bank 0's read path. The router moves
       neighbouring wires, so an untouched path can fail while repair looks
       at touched paths only.
     - costs margin
     - The clock nets' wiring is compared before and after and must not
       change. After the reroute every endpoint is timed on extraction at
       both corners in both modes, and whatever falls under the ECO
       margins (0.15 ns setup, 0.1 ns hold) is repaired, wherever it is.
     - sign-off slack on ``baarn_rtt_eco1`` (+0.047 ns setup, +0.071 ns
       hold), and the skew and stage-balance scripts on the extracted ECO
       layout; pass (runs 012 and 013)
   * - E4
     - The bias script defaults to seed 1, so projections taken from its
       draws, and a ranking of candidates on it, would fit the table to the
       seed that measures the target.
     - weakens the test
     - Projections come from the tables alone (``model/replica_tables.py``).
       Candidates were ranked on seeds 2 to 9 only, and seed 1 was run once
       on the chosen table.
     - run 012's record, with the development and seed 1 figures side by
       side, and run 013's, which repeats both on the closing build
   * - E5
     - A fix at the start or end of the replica (writing word 4N, say)
       changes the range and write-enable logic, the clock-gate enable and
       the correlator's zero forcing, none of which is in the word
       register's cone, so equivalence with the patched synthesis would
       fail.
     - breaks function
     - ``scripts/eco_registers.tcl`` lists every register whose next state
       differs between the two synthesized netlists, by proof, and fails if
       the list reaches a clock-gate enable or ``u_correlator``. The word 0
       fix changes ``word_next`` alone, so the list holds only the replica
       word register.
     - the register list in the records of runs 012 and 013 (the 32 bits
       of ``rep_wdata``), and sign-off equiv on ``baarn_rtt_eco1``; pass
   * - L1
     - The bench reads release 1.0's cases unless a run names release
       1.1's with ``+cases=``, and sign-off then names the run
       ``test=workload,cases=...``. A power run fixed by the name
       ``test=workload`` would match no run, or run 1.0's cases against
       the 1.1 function and fail at the first result.
     - blocks sign-off
     - The locked limits of ``baarn_rtt_lp`` fix only the power mode. The
       configuration sets no workload or window, so sign-off picks the run
       named after the workload from the design file, whose runs all name
       release 1.1's cases.
     - sign-off power on ``baarn_rtt_lp`` from the workload run on 1.1's
       cases, on the final netlist; passes at 9.36 mW on the first layout
       of run 014
   * - L3
     - A smaller clock tree moves the mean clock arrival that a top built
       with release 1.1 balanced against (3.23 ns slow and 1.40 ns fast on
       ``clk_core``) earlier by up to a nanosecond. The block's port budgets
       count from its own mean arrival, so its sign-off cannot see it.
     - breaks integration
     - The clock-tree stage delays each clock at its root to 1.1's mean
       arrival, and the ECO stage trims that delay on extracted arrivals.
       ``scripts/check_insertion.tcl`` holds each clock's mean arrival and
       the models' insertion delays within 0.1 ns of release 1.1's at the
       slow and fast corners, one corner a session.
     - ``make insertion-check`` in the 1.2 view read-back, seen to fail on
       six bad references and models by ``make insertion-tests``, which
       passes on release 1.1's database. On run 014's first layout the
       mean arrivals pass and the slow models' ``clk_core`` insertion
       fails by 0.30 ns; open
   * - L5
     - Every new clock-gate enable joins the mutant draw, and an enable held
       open changes no port. If the proof that sets such a mutant aside does
       not finish, it survives, and no test in the locked bench can catch it.
     - blocks sign-off
     - Coverage and mutants run on 1.2's RTL before any layout and in CI,
       and a survivor that the locked bench cannot catch is reported.
     - ``signoff run signoff/baarn_rtt_lp.toml --only
       lock,design,bench,coverage,mutants`` before layout (run 014, all
       passed) and ``make lp-function`` in CI
