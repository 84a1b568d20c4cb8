012: replica table ECO, release 1.1
===================================

Release 1.0 was first rebuilt on this machine from an empty build folder at
commit 7914286 with ``make signoff THREADS=8 SIGNOFF_JOBS=8``. It gave
``SIGNOFF PASS baarn_rtt: 29 passed`` and ``make signoff: every check
passed``, with every sign-off figure equal to run 011's (``--record`` left
``runs/signoff.csv`` unchanged). The ECO of release 1.1 then ran stage by
stage on that build, at 8 threads, while its scripts were written. Which
commit each stage ran at is given below.

Model: cause and table
----------------------

``model/replica_tables.py`` takes each phase's mean projection of the table
onto the exact phase of the waveform from the tables alone, over every
symbol triple, grid offset and settled quadrant. Phase 0 reads octant steps
0, 14, 16, 20 and 32, phases 1 and 3 read 4, 12, 14, 16, 20, 22 and 28, and
phase 2 reads 8, 16, 24 and 26. Six candidates were built (gain is the RMS
scatter of the entry's projection around its phase's mean, changed the
entries that differ from release 1.0)::

    table              phase 0  phase 1  phase 2  phase 3   spread   gain  changed
    release_1_0         6.9012   6.8775   7.0394   6.8775   0.1619   6.2%        0
    equal_magnitude     7.1498   7.1606   7.1826   7.1606   0.0328   7.8%       80
    equal_projection    7.1498   7.1484   7.1826   7.1484   0.0342   8.1%      120
    balanced            6.9012   6.9005   6.9007   6.9005   0.0007   8.9%       40
    uniform             7.2709   7.2723   7.2726   7.2723   0.0017   7.6%       44
    fewest_changes      6.9012   6.9015   6.9007   6.9015   0.0008   8.1%       24

``model/replica_bias.py --fine`` recomputes the replica at 16 times the
4-bit resolution on the same grid and draws. On release 1.0 at seed 1 it
gives 0.348 RMS, 1.289 largest and +0.206 mean, with the peaks spread 39.0%,
29.6%, 20.1% and 11.2% over the four phases. Experiments on development
seed 2 (2,000 steps each) found the cause of that floor:

.. list-table::
   :header-rows: 1

   * - Seed 2
     - RMS
     - Largest
     - Mean
   * - fine replica
     - 0.340
     - 1.262
     - +0.199
   * - fine, noise off
     - 0.333
     - 1.233
     - +0.197
   * - fine, five-point fit
     - 0.260
     - 0.767
     - +0.213
   * - exact float replica and arithmetic
     - 0.371
     - 1.515
     - +0.205
   * - fine, phases before the waveform's start zero
     - 0.294
     - 1.200
     - +0.163
   * - fine, word 0 zero
     - 0.102
     - 0.400
     - +0.012
   * - exact, word 0 zero
     - 0.061
     - 0.289
     - +0.012

Noise and the fit move the mean little. Word 0 of phase *p* stands at grid
position -*p*, before the waveform starts, and meets the waveform only on
the late side of the true time, so each phase gains a term just after the
truth and the fit is pulled late. Zeroing word 0 changes only the replica
word register's next state, so release 1.1 takes it with the table.

Ranking on development seeds 2 to 9, 2,000 steps each, RMS pooled over the
seeds and the worst seed's largest error and largest phase share. With word
0 as written (release 1.0's model):

.. list-table::
   :header-rows: 1

   * - Table
     - RMS
     - Largest
     - Mean
     - Largest share
   * - release_1_0
     - 1.070
     - 2.390
     - +0.180
     - 100.0%
   * - equal_magnitude
     - 0.341
     - 1.355
     - +0.181
     - 44.9%
   * - equal_projection
     - 0.416
     - 1.301
     - +0.202
     - 54.8%
   * - balanced
     - 0.576
     - 2.655
     - +0.300
     - 34.8%
   * - uniform
     - 0.377
     - 1.737
     - +0.185
     - 41.7%
   * - fewest_changes
     - 0.446
     - 1.648
     - +0.278
     - 36.9%

With word 0 zero:

.. list-table::
   :header-rows: 1

   * - Table
     - RMS
     - Largest
     - Mean
     - Largest share
   * - equal_magnitude
     - 0.293
     - 0.954
     - +0.004
     - 47.6%
   * - equal_projection
     - 0.381
     - 1.150
     - +0.003
     - 60.1%
   * - balanced
     - 0.331
     - 1.065
     - +0.017
     - 28.9%
   * - uniform
     - 0.246
     - 0.970
     - +0.012
     - 27.7%
   * - fewest_changes
     - 0.214
     - 0.947
     - +0.012
     - 39.3%

Seed 1 was first run once on equal_magnitude without the word 0 change,
which was the choice before the floor's cause was known (0.349 RMS, 1.019
largest, +0.190 mean, 44.9% on one phase). With word 0 zero the choice was
made again on seeds 2 to 9 alone: fewest_changes meets every target on
every development seed with the lowest RMS and changes the fewest entries,
and uniform is the fallback. The patched copy's own model then gave, per
development seed (RMS, largest, mean, shares of t mod 4 = 0 to 3)::

    seed 2  0.206  0.706  +0.007  12.1% 24.7% 37.9% 25.3%
    seed 3  0.218  0.946  +0.014  12.3% 25.2% 39.3% 23.1%
    seed 4  0.213  0.762  +0.010  12.7% 24.9% 36.9% 25.5%
    seed 5  0.215  0.803  +0.010  13.2% 25.7% 35.6% 25.5%
    seed 6  0.212  0.806  +0.019  12.8% 25.3% 37.7% 24.2%
    seed 7  0.214  0.747  +0.014  11.9% 25.1% 38.1% 24.9%
    seed 8  0.211  0.737  +0.005  13.7% 22.4% 37.6% 26.4%
    seed 9  0.219  0.769  +0.015  12.6% 25.1% 36.5% 25.8%

and then seed 1 once, in ``make eco1-model``::

    replica_bias: RMS error 0.221 quarter samples (6.9 ns)
    replica_bias: largest error 0.862 quarter samples (26.9 ns)
    replica_bias: mean error +0.009 quarter samples (+0.3 ns)
    replica_bias: peaks by t mod 4, 0: 222 (11.1%), 1: 466 (23.3%), 2: 783 (39.1%), 3: 529 (26.4%)
    replica_bias: PASS RMS 0.221 <= 0.5, largest 0.862 <= 1.5, no phase above half of the peaks

The release 1.1 floor (``--fine`` on the patched copy, seed 1) is 0.104
RMS, 0.372 largest and +0.011 mean. ``make replica-bias-tests`` runs the
check on the release 1.0 table and sees it fail::

    replica-bias-tests: the check fails on the release 1.0 table as it should: replica_bias: FAIL RMS error 1.059 above 0.5 quarter samples

Registers and cone
------------------

``scripts/eco_registers.tcl`` compares release 1.0's synthesized netlist
with the patched one (147 s). Registers, clock gates and memories are cut
points, and ABC's SAT sweeping proves every compare point or finds it a
counterexample::

    registers_compared 3802
    clock_gates_compared 63
    compare_points 12545
    proven_equal 12513
    proven_different 32
    changed_registers 32
    cone_cells 1393
    cone_inputs 19 (register 19)

The 32 registers are ``rep_wdata[0]`` to ``rep_wdata[31]``, the replica
word register, and no clock-gate enable, memory input, port or
``u_correlator`` register differs. The script was seen to fail on a renamed
register, on a rewired clock-gate enable and on two equal netlists.

Cone replacement
----------------

``flow/eco1_cone.tcl`` reads release 1.0's ``eco.odb``, disconnects the D
pins of the 32 registers, deletes the cells of the old cone that are left
without a load, creates the 1,393 cells of the patched netlist's cone (723
of them the synthesized netlist's buffers) and joins them to the Q pins of
the 19 boundary registers, found by instance and pin. Every other cell is
locked while global placement spreads the new cells to 75% density and
detailed placement legalizes them, and the touched nets are routed
incrementally.

The first tries failed at routing. With the clock wires left routed, the
detailed router ripped up and rerouted 143 clock nets next to its
violations, and the clock compare stopped the run::

    clknet_1_1__leaf__098823_ changed from FBE90A0A... to 0CD21610...

With every clock wire re-encoded as FIXED (the same shapes, set back to
ROUTED afterwards), the router could not clear about a hundred Metal2
shorts and spacing violations (115, 108 and 107 after iterations 4 to 6).
A fixed Metal2 clock segment over a new cell's pin leaves that pin no
access. The stage now puts a placement blockage, one site wider on each
side, over each of the 2,786 Metal2 clock segments within 300 um of the
cone while the new cells are placed, and removes them afterwards. The
router then reached 0 violations at its fourth iteration. This cone stage
ran the script of commit 7836730 with an earlier wording of one comment.

.. image:: figures/eco1-region-012.png

The new cells (red frames) lie between 1,012 and 1,313 um east and 287 and
514 um north, below replica bank 0 and the replica word register.

Repair
------

The cone database was extracted and timed in both modes, and
``flow/eco1_repair.tcl`` then repaired every endpoint under release 1.0's
ECO margins (0.15 ns setup, 0.1 ns hold), on the slow and fast SPEF with
the wire capacitance 12% above and below nominal. The first try stopped in
hold repair::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 's2_mag\[118\]$_DFF_P_/Q'.

The script had marked every register dont_touch, so a hold buffer in front
of a register's scan input found no load it could drive. Only clock-tree
cells and clock nets are dont_touch now. Legalization still locks every
unchanged cell, and the clock record fails on a register that moved or
changed size. The repair found 14 setup endpoints under 0.15 ns, of which
it sized one gate up and could not lift the rest (RSZ-0062), and 91 hold
endpoints under 0.1 ns, which took 84 delay cells. Their legalization had
1,411 blockages under clock wires, and the reroute ended with 0 violations.

Sign-off and project checks
---------------------------

``signoff run signoff/baarn_rtt_eco1.toml --record`` on the ECO database,
at commit 609a827::

    PASS  frozen       5 of 5 items passed, 457 s
    PASS  equiv        ...
    PASS  slack        ...
    figures: ... cells_added=1477 cells_removed=611 cells_resized=1 cells_moved=1 nets_rerouted=2526 ...
    SIGNOFF PASS baarn_rtt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check holds the ports, pins, pin order, outline and clock tree
(0 changes each) against release 1.0's ``eco.odb``. It counts one cell
moved, which the ECO scripts count as the one gate that repair sized up
and legalization shifted. The same three mutants as release 1.0's survive
(25, 27 and 107).

``make eco1-checks`` then passed every project check on the ECO database:
floorplan, supply, scan chains (3,802 flops in 8 chains), fanout (no net
over 20), the SDC of both modes, clk_core skew and stage balance on the
extracted ECO layout, the scan shift simulation through all 8 chains
(475, 476, 475, 474, 475, 477, 475 and 475 flops, no mismatch), four-state
simulation of the patched RTL and its synthesized netlist, the 1.1 view
read-back with both families of models, the bias check and its bad-input
test. Its first run failed in the floorplan check, whose test for wires
above TopMetal1 had never met a routed database and called a method that
``dbWire`` does not have. That test now walks each wire with the wire
decoder, and ``make flow-tests`` has a new case, a placed database with one
signal wire on TopMetal2, on which it fails as it should::

    flow tests: wire_above detected (is routed on TopMetal2)

Before and after
----------------

Release 1.0 is this run's rebuild, whose sign-off figures equal run 011's.
Slack is sign-off's, bias is seed 1 unless named.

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
   * - bias, development seeds 2 to 9, pooled RMS, worst largest, worst share
     - 1.070, 2.390, 100.0%
     - 0.214, 0.946, 39.3%
   * - setup func slow, fast
     - +0.050, +3.078 ns
     - +0.047, +3.074 ns
   * - hold func fast, slow
     - +0.061, +0.278 ns
     - +0.071, +0.276 ns
   * - setup shift slow, fast
     - +18.836, +19.554 ns
     - +18.836, +19.554 ns
   * - hold shift fast, slow
     - +0.061, +0.278 ns
     - +0.071, +0.276 ns
   * - clk_core skew slow, fast, extracted ECO layout (project script)
     - 0.428, 0.200 ns
     - 0.427, 0.200 ns
   * - stage balance, extracted ECO layout
     - 1.067 ns
     - 1.057 ns
   * - worst clock-pin slew, typical
     - 108.97 ps
     - 108.96 ps
   * - cells added, removed, resized, moved (sign-off frozen)
     -
     - 1,477, 611, 1, 1
   * - nets rerouted (sign-off frozen)
     -
     - 2,526
   * - logic cells (sign-off size)
     - 50,288
     - 50,419
   * - standard-cell area, SRAMs aside (sign-off)
     - 864,433 um2
     - 873,093 um2
   * - power on the workload
     - 16.556 mW
     - 16.578 mW
   * - IR drop
     - 0.055%
     - 0.068%

The ECO's own stages took 147 s (register compare), 1,178 s (cone
replacement), 44 s (extraction) and 1,074 s (repair), and the ECO database's
sign-off 40 minutes, at 8 threads and 8 jobs beside other runs.

.. image:: figures/eco1-012.png

Not done in this run
--------------------

* The closing run, ``make signoff`` from an empty build folder at one
  commit in one piece, which runs release 1.0 and then release 1.1. The
  ECO stages here ran stage by stage while their scripts changed, and the
  cone stage ran by hand into a separate folder before its result was
  copied into the build.

The release bars were tried on this build as well, at commit 6c10b41::

    SIGNOFF PASS baarn_rtt_eco1: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed there, every figure within 2% of the rows just recorded.
The release verdict that counts is the one on the closing build.

CI (``make ci`` in a fresh clone with an empty ``HOME``, 4 threads) passed
on 609a827 in about 19 minutes and on 6c10b41 in about 24 minutes, both
while the machine ran sign-off beside it.
