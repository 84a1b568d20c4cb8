016: release 1.1.1
==================

Release 1.1.1 mends how the step and result counts follow an arming, and
measures the stage balance on all 11 stages. Release 1.1's replica table
was folded into the RTL, model and cases first (commit 4ef4d80), so the
release is laid out once from the project, on release 1.0's floorplan,
with every signal pin at release 1.1's place. Five layouts were built,
each in a fresh clone with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Command
     - Outcome
   * - 016a
     - 60e8459 for the flow, 14d319c for the checks and sign-off
     - ``make signoff-release-build THREADS=8``, then ``make signoff
       THREADS=8 SIGNOFF_JOBS=8``
     - SIGNOFF FAIL, crossings; the stage check fails on s11
   * - 016b
     - 53956e1
     - ``make signoff-release-build THREADS=6``, stopped in the ECO's
       detailed route once 016a's scan fault was found
     - s11 within the balance at the ECO's repair (6.754 ns); not signed
       off
   * - 016c
     - b1645bf for the flow to the final stage, d6ed9a1 for the ECO and
       the checks
     - ``make signoff-release-build THREADS=8``, then ``make signoff
       THREADS=8 SIGNOFF_JOBS=8``, stopped after the project checks
     - scan chains and crossings fixed; the stage check fails on s11 at
       7.452 ns
   * - 016d
     - aa6baff
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in one piece (55 min)
     - SIGNOFF PASS, 29 passed; ``make signoff`` fails on the stage check,
       s11 at 7.758 ns
   * - 016
     - ab0e24c
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in one piece (51 min)
     - SIGNOFF PASS, 29 passed; ``make signoff: every check passed``

The counting mend
-----------------

A step belongs to the run in which its first sample was accepted. Each
bank pair keeps a flag in ``rtt_capture``, set with the first sample outside
the arming cycle and cleared by arming, and it gates STEP_COUNT, the
self-disarm after 256 steps and, through ``done_counted``, RESULT_COUNT in
``rtt_regs``. The bench has three new runs, each shown failing on the RTL
before the mend (commit 4ef4d80) and passing on the mended RTL (60e8459)
with the runs of commit a4dc4cb::

    rearm_capture  MISS cycle 14333: STATUS reads 00020002 after step Y's result, expected 00010001
                   MISS cycle 14374: entry 0 reads 360097ba0000355d, expected step Y 2003942200002035, it still holds the value before
    rearm_result   MISS cycle 8284: STATUS reads 00000001 after step X's result, expected 00000000
                   MISS cycle 11160: STATUS reads 00010002 after step Y's result, expected 00010001
    rearm_wrap     MISS cycle 631445: STATUS reads 00010003 after the result of the step of the new run, expected 00010001

    sim rearm_capture PASS    0.08 s
    sim rearm_result PASS    0.07 s
    sim rearm_wrap   PASS    1.99 s

The capture unit test checks the flag on its own, the case of a sample 399
in the arming cycle included. The bench does not put a sample 399 or a
result write into the arming cycle itself.

Layout 016a
-----------

The first layout met timing at sign-off (+0.124 ns setup, +0.059 ns hold)
and gave ``SIGNOFF FAIL baarn_rtt (not signed off): 28 passed; failed:
crossings``::

    synchroniser/rst_core_n: rst_core_n to u_reg_port.u_core_sync.meta: stage 1 of 2
    (u_reg_port.u_core_sync.meta) must feed one flip-flop of its own clock and
    nothing else, and feeds scan_out[7], u_reg_port.core_running

The scan stitching ends each chain on a flop that is no first synchronizer
stage, but it took a flop fed from a port to be synchronous. The
core-in-reset flag samples ``rst_core_n`` as data, and with the pins at
release 1.1's places its first stage came last in chain 7. A flop fed
straight from ``rst_core_n`` or ``rst_reg_n`` now counts as a first stage
(commit 8fb139b).

The stage check on 11 stages failed on the extracted ECO layout::

    check_stages: FAIL 6 stages are more than 1.5 ns faster than the slowest (8.039 ns): s1, s2, s3, s5, s9, s10

Stage s1 to s10 spread 1.075 ns (5.673 to 6.748 ns) and s11 took 8.039 ns
to ``A_DIN[29]``. The path carries three delay cells of hold repair,
``hold17944`` (0.866 ns) on ``s10_base[25]``, ``hold17945`` (0.639 ns) in
the carry chain and ``hold17938`` (0.759 ns) before the last gate. The
result SRAM needs 0.32 ns of hold on ``A_DIN`` at the fast corner, and the
short paths of the sum start on the same operand nets as the carry paths,
so repair put the delay where it also lengthens the longest path. Without
those cells the path is about 6.1 ns.

The flow now runs ``balance_result_stage`` (``flow/setup.tcl``) after
hold repair in the clock-tree, global-route and ECO stages. It takes the
delay cells off every path into ``A_DIN`` longer than 6.6 ns and puts the
hold delay on the load pin of the shortest path that has the most setup
slack, at least 3.5 ns, which is a short branch that carries no carry path
(commit 53956e1). In layout 016b it moved 34 cells at the clock-tree stage
and 8 at global route, and the ECO stage found no delay cell on an s11
path over 6.6 ns, with the longest s11 path at 6.754 ns on the ECO's
extraction.

Layout 016c
-----------

With the chain fix, chain 7 ends on ``u_reg_port.core_running``, the
second stage. The ECO stage first stopped with ``GRT-0703`` (no segment
connects to the pin position) when the balance step removed a delay cell
under the incremental global route, so the ECO now puts the hold delay on
the short branches before its repair (commit d6ed9a1). The stage check then
passed on the placed design (s11 slowest at 7.321 ns) and failed on the
extracted ECO layout::

    check_stages: s2  5.655 ns, 1.797 ns under the slowest, slack  2.212 ns, FAIL (s2_mag[148]$_DFF_P_/D)
    check_stages: s11  7.452 ns, 0.000 ns under the slowest, slack  1.055 ns, ok (u_result.u_sram/A_DIN[30])
    check_stages: FAIL 2 stages are more than 1.5 ns faster than the slowest (7.452 ns): s1, s2

The path from ``s10_base[16]`` still carried ``hold17367`` (0.786 ns), put
there by the clock-tree stage's repair. The balance step had looked only
at each input's worst path, and this one was second there at the
clock-tree stage. The step now takes every delay cell in the fan-in of
``A_DIN`` whose setup slack puts it on a path over the limit, gives each
input up to 12 short-branch cells, and on the routed design swaps such a
cell for ``sg13g2_buf_1`` instead of removing it (commits 5976368 and
aa6baff).

Layout 016d
-----------

The fourth layout gave ``SIGNOFF PASS baarn_rtt: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``, crossings included,
and every project check passed except the stage balance on the extracted
ECO layout::

    check_stages: s2  5.467 ns, 2.291 ns under the slowest, slack  2.201 ns, FAIL (s2_mag[72]$_DFF_P_/D)
    check_stages: s11  7.758 ns, 0.000 ns under the slowest, slack  0.767 ns, ok (u_result.u_sram/A_DIN[30])
    check_stages: FAIL 4 stages are more than 1.5 ns faster than the slowest (7.758 ns): s1, s2, s5, s9

No delay cell was left on an s11 path over 6.6 ns. The path from
``s10_fraction[14]`` is plain logic, slow because timing repair, with
0.767 ns of slack, left weak drivers on long wires: two ``sg13g2_buf_1``
from placement on 43 and 45 fF (0.36 and 0.39 ns), ``_179354_``
(``sg13g2_a21oi_1``, 51 fF, 0.59 ns), ``place12625`` (``sg13g2_buf_1``,
91 fF, 0.53 ns) and ``_179362_`` (``sg13g2_nand2_1``, 47 fF, 0.69 ns). The
flow now repairs the paths into ``A_DIN`` to the stage limit under a
maximum delay set for that repair alone, 6.3 ns from the launching clock
pin at the clock-tree and global-route stages, which read about 0.4 ns
shorter than extraction here, and 6.6 ns in the ECO (commit ab0e24c).

Closing layout 016
------------------

A fresh clone of ab0e24c with an empty build folder and an empty ``HOME``
ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` from 07:47 to 08:38 (3,044
s). The tool's own lines::

    SIGNOFF PASS baarn_rtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every check passed

The release bars were then run on the same build::

    signoff run signoff/baarn_rtt.toml --release --out build/signoff/release -j 8

and gave, in 565 s::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baarn_rtt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the figures with the ``baarn_rtt`` rows of
``runs/signoff.csv`` that the closing run had just written.

Every project script passed on the 1.1.1 database::

    check_floorplan: PASS
    check_supply: PASS
    check_scan_chains: PASS, 3804 flops in 8 chains
    check_fanout: PASS, no net over 20
    check_sdc: PASS                                   (func and shift)
    check_clock_skew: PASS, clk_core within 0.6 ns at slow and fast   (tree and extracted ECO layout)
    check_stages: PASS, 11 stages within 1.5 ns of 7.321 ns          (placed)
    check_stages: PASS, 11 stages within 1.5 ns of 6.700 ns          (extracted ECO layout)
    scan_sim: PASS, 8 chains of build/flow/eco.odb shift cleanly
    four_state: PASS, no X or Z on the control outputs of rtl/files.f after reset
    four_state: PASS, no X or Z on the control outputs of build/flow/synth.v after reset
    replica_bias: PASS RMS 0.221 <= 0.5, largest 0.862 <= 1.5, no phase above half of the peaks
    replica-bias-tests: the check fails on the release 1.0 table as it should: replica_bias: FAIL RMS error 1.037 above 0.5 quarter samples
    flow tests: 19 passed, 0 failed
    handoff tests: 5 passed, 0 failed

The view check read the block and both modes, with the functional and
shift-mode models. The bias check's failure on the release 1.0 table now
reads 1.037 where runs 012 and 013 read 1.059, because the model now
leaves replica word 0 zero with either table.

The balance steps of the stages::

    cts: balance: took 51 delay cells off the s11 carry paths (remove) and added 241 on short branches
    cts: speed: longest s11 path 7.331 ns before, 6.178 ns after repair to 6.231 ns
    grt: speed: longest s11 path 7.005 ns before, 6.379 ns after repair to 6.231 ns
    eco: speed: longest s11 path 6.175 ns, within 6.60 ns

The stage arrivals on the extracted ECO layout, slow corner::

    s1  5.994   s2  5.720   s3  6.263   s4  6.564   s5  6.152   s6  6.464
    s7  6.423   s8  6.256   s9  6.282   s10 6.700   s11 6.180 (A_DIN[31])

Stage times at 8 threads: synthesis 50 s, placement 182 s, clock tree 118
s, global route 120 s, detailed route 924 s, final 45 s, ECO 579 s (51
leaves lifted by 54 buffers, 130 hold cells, one antenna round), views and
read-back under 2 minutes.

.. image:: figures/eco-016.png

Before and after
----------------

Release 1.1 is run 013's. Slack is sign-off's, skew and stage balance are
the project scripts' on the extracted ECO layout, and insertion delays are
the timing models' minimum and maximum clock tree paths
(``make insertion-check INSERTION_FLOW=build/flow`` on this build, which
fails against release 1.1's figures by design, since the tree is new).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 013)
     - Release 1.1.1 (run 016)
   * - setup func slow, typical, fast
     - +0.047, +2.117, +3.074 ns
     - +0.067, +1.944, +3.019 ns
   * - hold func fast, typical, slow
     - +0.071, +0.162, +0.276 ns
     - +0.073, +0.181, +0.312 ns
   * - setup shift slow, typical, fast
     - +19.260, +19.478, +19.554 ns
     - +18.834, +19.523, +19.584 ns
   * - hold shift fast, typical, slow
     - +0.071, +0.162, +0.276 ns
     - +0.073, +0.181, +0.312 ns
   * - clk_core skew slow, fast
     - 0.427, 0.200 ns
     - 0.474, 0.232 ns
   * - stage balance
     - 1.057 ns over s1 to s10
     - 0.980 ns over s1 to s11
   * - s11, worst path into the result SRAM
     - not measured
     - 6.180 ns
   * - clk_core insertion, slow and fast models
     - 2.734 to 3.124, 1.201 to 1.414 ns
     - 2.546 to 2.975, 1.097 to 1.344 ns
   * - clk_reg insertion, slow and fast models
     - 0.722 to 0.788, 0.315 to 0.350 ns
     - 0.670 to 0.735, 0.304 to 0.329 ns
   * - mean clock arrival, clk_core slow, fast
     - 3.230, 1.400 ns
     - 3.102, 1.327 ns
   * - mean clock arrival, clk_reg slow, fast
     - 0.930, 0.400 ns
     - 0.935, 0.399 ns
   * - clock pin slew at typical (sign-off)
     - 109.0 ps
     - 141.9 ps
   * - logic cells (sign-off size)
     - 50,419
     - 50,895
   * - scan flops
     - 3,802
     - 3,804
   * - standard-cell area, SRAMs aside (sign-off)
     - 873,093 um2
     - 859,481 um2
   * - power on the workload, typical (clock group)
     - 16.578 mW (9.74)
     - 14.869 mW (8.02)
   * - IR drop, worst rail
     - 0.068%
     - 0.067%
   * - coverage lines, branches; mutants, control mutants
     - 99.7%, 99.3%; 28 of 30, 19 of 20
     - 99.7%, 99.3%; 28 of 30, 19 of 20

``runs/signoff.csv`` now holds release 1.1.1's figures in its
``baarn_rtt`` rows, which ``--record`` wrote. The ``baarn_rtt_eco1`` rows
stay release 1.1's.

Not run or not checked
----------------------

DRC ran without the kit's extra rules, as a release of over 10,000 cells
does. The IR figure feeds every TopMetal1 strap. Crossings and equivalence
compare with scan off. The bench does not put a sample 399 or a result
write into the arming cycle. The timing models' arc values are not
compared with sign-off's timing of the layout. Releases 1.0, 1.1 and 1.2
were not built in this run; at this tree ``make signoff`` builds release
1.1.1 alone.
