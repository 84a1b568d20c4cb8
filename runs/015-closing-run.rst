015: closing run of releases 1.0, 1.1 and 1.2 from an empty build folder
==========================================================================

This run is ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone of
commit e3a8ca5, beside the locked limits, with an empty build folder and an
empty ``HOME``. It started at 17:33 and ended at 21:52 (4 h 19 min). Commit
e3a8ca5 is run 014's third layout with one change: the ECO sizes a
``sg13g2_buf_8`` that drives a slow clock pin up to ``sg13g2_buf_16``
instead of stopping the stage. After it, two development runs of the ECO
stage started from this run's routed 1.2 database with the fixes below;
their results are in the last sections.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - release 1.0 build, handoff, scan shift, four-state, own checks
     - passed
   * - ``signoff run signoff/baarn_rtt.toml --record``
     - SIGNOFF PASS (29 passed), ``runs/signoff.csv`` rows unchanged
   * - ``signoff run signoff/baarn_rtt_eco1.toml --record``
     - SIGNOFF PASS (30 passed), ``runs/signoff.csv`` rows unchanged
   * - ``make lp-prepare`` (1.2 views and project checks)
     - FAIL: the insertion check, ``clk_core`` fast model
   * - ``signoff run signoff/baarn_rtt_lp.toml --record``
     - SIGNOFF FAIL (26 passed; failed: frozen, antenna, slack, clocks)
   * - ``make lp-power-table``
     - FAIL: the script stopped at an antenna diode on a clock net
   * - ``signoff run signoff/baarn_rtt_lp_drc.toml --only drc``
     - PASS (4,538 s at ``-j 4``), on this run's 1.2 ECO GDS

So releases 1.0 and 1.1 are signed off again from an empty build folder,
with every ``runs/signoff.csv`` figure as before, and ``make signoff``
fails in its 1.2 part.

Release 1.2 sign-off
--------------------

Of the four failed checks of ``baarn_rtt_lp``, three fail only because a
row of ``signoff/pending`` has nothing under it:

.. code-block:: text

    FAIL  antenna      0 of 1 items passed, 145 s
            fail nets: 1 nets break an antenna rule: mdm_seq[55] on Metal2 at hold18146/A (ratio 398.20, at most 200.00)
    FAIL  slack        39 of 40 items passed, 214 s
            fail pending/*: nothing fails under the pending row baarn_rtt_lp:slack: remove the row
    FAIL  clocks       16 of 17 items passed, 375 s
            fail pending/*: nothing fails under the pending row baarn_rtt_lp:clocks: remove the row
    FAIL  frozen       4 of 6 items passed, 450 s
            fail pending/pins: nothing fails under the pending row baarn_rtt_lp:frozen:pins: remove the row
            fail pending/pin_order: nothing fails under the pending row baarn_rtt_lp:frozen:pin_order: remove the row
    PASS  power        4 of 4 items passed, 785 s
    SIGNOFF FAIL baarn_rtt_lp (not signed off): 26 passed; failed: frozen, antenna, slack, clocks; not applicable: rebuilt, levels, faults, record

So the pins and pin order of release 1.1, setup and the clock pins' slew
now hold on the 1.2 layout, and those four rows are taken out of
``signoff/pending``. The one real miss is an antenna ratio: the ECO's hold
repair put a ``sg13g2_dlygate4sd3_1`` (``hold18146``) at the input of the
port buffer of ``mdm_seq[55]`` (``input4029``, a ``sg13g2_buf_1`` 237 um
below the pin on the top edge), 218 um below the pin, and the delay cell's
gate fails the ratio on that Metal2 run. The ECO's three diode rounds each added a diode beside the cell and
left the ratio over (four diodes on the net at the end). It is listed in
``signoff/pending`` as ``baarn_rtt_lp:antenna``.

Power is 9.490 mW against the goal of 11.5 mW. Release 1.1's and 1.2's
figures side by side (``make lp-compare``, ``scripts/compare_reports.py``
on the two sign-off reports of this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - power (mW)
     - 16.578
     - 9.490
   * - clock group (mW)
     - 9.742
     - 3.711
   * - sequential (mW)
     - 3.783
     - 2.815
   * - combinational (mW)
     - 2.773
     - 2.684
   * - setup slack, func, slow / typ / fast (ns)
     - 0.047 / 2.116 / 3.074
     - 0.101 / 1.927 / 2.965
   * - hold slack, func, slow / typ / fast (ns)
     - 0.276 / 0.162 / 0.071
     - 0.268 / 0.157 / 0.096
   * - setup slack, shift, slow / typ / fast (ns)
     - 18.836 / 19.478 / 19.554
     - 18.984 / 19.423 / 19.525
   * - hold slack, shift, slow / typ / fast (ns)
     - 0.276 / 0.162 / 0.071
     - 0.268 / 0.157 / 0.096
   * - ``clk_core`` mean arrival, slow / fast (ns)
     - 3.226 / 1.405
     - 3.142 / 1.310
   * - ``clk_reg`` mean arrival, slow / fast (ns)
     - 0.933 / 0.402
     - 0.943 / 0.393
   * - ``clk_core`` skew (ns)
     - 0.326
     - 0.301
   * - worst clock pin slew at typical (ps)
     - 109.0
     - 140.5
   * - static IR drop (% of the rail)
     - 0.068
     - 0.070
   * - placed cells
     - 63,214
     - 61,910
   * - logic cells
     - 50,419
     - 50,540
   * - registers
     - 3,802
     - 3,816
   * - cell area (um2)
     - 873,093
     - 817,795
   * - wire length (um)
     - 2,586,493
     - 2,579,701
   * - latency (cycles) and step deadline (ns)
     - 11, 20,943
     - 11, 20,943

The power table of this sign-off report, with the fixed script below
(release 1.1's column from run 014's record):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (run 013)
     - Release 1.2, this run
   * - clock delay buffers ``delaybuf_*`` ahead of the gates
     - 154 cells, 3.26 mW
     - none
   * - other clock buffers ahead of the gates
     - 150, 3.27
     - 279, 2.34
   * - clock gates
     - 66, 0.12
     - 81, 0.12
   * - clock buffers behind the gates
     - 1,270, 1.80
     - 1,367, 1.25
   * - leaf delay buffers ``clock_lift*``
     - 1,070, 1.30
     - none
   * - the clock network
     - 2,710, 9.74
     - 1,727, 3.71
   * - registers with no clock gate
     - 316, 1.64
     - 86, 0.38
   * - registers behind clock gates
     - 3,487, 2.14
     - 3,731, 2.44
   * - hold delay cells
     - 1,069, 0.31
     - 1,307, 0.28
   * - SRAMs
     - 5, 0.28
     - 5, 0.28
   * - all other logic
     - 55,632, 2.47
     - 55,059, 2.40
   * - block
     - 63,219, 16.58
     - 61,915, 9.49

The 1.2 clock network by cell: 918 ``sg13g2_buf_8``, 506 ``sg13g2_buf_4``,
3 ``sg13g2_buf_16``, 219 ``sg13g2_dlygate4sd3_1`` (root and branch delay
cells) and 81 ``sg13g2_slgcp_1`` gates.

``scripts/power_table.py`` stopped on this netlist with ``clock net
clock_delay_net17133 reaches ANTENNA_1 (sg13g2_antennanp) pin A``: the
router's antenna repair had put a diode on a clock net, which the script
did not expect. It now passes over a diode, which drives nothing and stays
with all other logic, and still stops on any other cell that a clock net
reaches. ``tests/power_table/run.sh`` gained a case of each (a diode on a
clock net passes, a NAND gate on one fails with ``reaches stray_logic``),
and all nine cases behave as they should.

.. figure:: figures/eco-015.png

   Release 1.2 after this run's ECO (``flow/layout_picture.py``, scaled to
   1200 pixels with ImageMagick).

.. figure:: figures/clock-015.png

   Its clock network (``flow/clock_picture.py``): parts that run every
   cycle in red, parts behind a clock gate in blue, gates in black.

Clock insertion seen from the top
---------------------------------

The ECO's extracted figures put every mean arrival within 0.1 ns of
release 1.1's (worst 0.091 ns, ``clk_core`` at slow with the weak driver),
and the ECO added no root delay. The insertion check of ``make
lp-handoff``, which reads the models and times the layout one corner at a
time, failed on the models' latest ``clk_core`` arrival at fast:

.. code-block:: text

    check_insertion: clk_core slow min 2.74489 ns, reference 2.73416, difference +0.01073
    check_insertion: clk_core slow max 3.04584 ns, reference 3.12384, difference -0.07800
    check_insertion: clk_reg slow min 0.82107 ns, reference 0.72188, difference +0.09919
    check_insertion: clk_reg slow max 0.84762 ns, reference 0.78833, difference +0.05929
    check_insertion: clk_core slow mean 3.142 ns, reference 3.230, difference -0.088
    check_insertion: clk_reg slow mean 0.943 ns, reference 0.930, difference +0.013
    check_insertion: clk_core fast min 1.16588 ns, reference 1.20146, difference -0.03558
    check_insertion: FAIL clk_core fast max 1.29669 ns, reference 1.41352, difference -0.11683, over 0.1 ns
    check_insertion: clk_reg fast min 0.34947 ns, reference 0.31529, difference +0.03418
    check_insertion: clk_reg fast max 0.36244 ns, reference 0.35021, difference +0.01223
    check_insertion: clk_core fast mean 1.310 ns, reference 1.400, difference -0.090
    check_insertion: clk_reg fast mean 0.393 ns, reference 0.400, difference -0.007

The cause is the tree's spread. Release 1.2's ``clk_core`` registers
span 0.131 ns at fast in the model against release 1.1's 0.212, so its
latest arrival is early by more than its earliest. A shift of the whole
tree holds both the earliest and the latest figure only if it lies
between 0.017 and 0.064 ns at fast and at most 0.089 ns at slow. The
ECO's root trim scored only the four mean figures and could add only
whole ``sg13g2_buf_4`` cells (0.147 ns slow, 0.058 ns fast), which no
count meets.

Fix: the root trim scores eight figures for each clock (the mean with each
port driver and the models' earliest and latest path, at slow and fast),
and beside buffers added or a root delay cell taken out it times the root
buffer and the first split's buffers sized, all of them or one at a time.
The models time the clock from an ideal edge at the port, which this timer
cannot do while a driving cell is set, so the ECO takes the earliest and
latest register arrival with the strong driver less that driver's own
arrival at the root buffer's input. On this layout that estimate read
0.007 ns (slow) and 0.017 ns (fast) below the models for ``clk_core``.

Development run 015a: the ECO with the eight-figure root trim
--------------------------------------------------------------

The ECO stage ran again on this run's routed 1.2 database (``final.odb``,
a copy of the build folder, 6 threads) with the root trim of commit
17e372e and without the hold repair's guard on the port nets. Its root trim
read, in ns at slow/fast:

.. code-block:: text

    eco: clk_core insertion, slow/fast ns: weak 3.141/1.309 strong 2.935/1.246 min 2.734/1.147 max 3.047/1.282
    eco: clk_core sizing clkbuf_1_1_0_clk_core sg13g2_buf_4 clkbuf_1_0_0_clk_core sg13g2_buf_4: worst 0.101 ns, ...
    eco: clk_core sizing clkbuf_1_1_0_clk_core sg13g2_buf_2: worst 0.093 ns, weak 3.222/1.334 strong 3.017/1.272 min 2.732/1.146 max 3.152/1.320
    eco: clk_core worst of eight 0.131 ns off release 1.1, 0.093 ns after the best change (size)
    eco: clk_reg worst of eight 0.111 ns off release 1.1, 0.109 ns after the best change (size)
    eco: clk_core tree sized: clkbuf_1_1_0_clk_core sg13g2_buf_2
    eco: clk_reg tree sized: clock_delay17573 sg13g2_buf_2

Sizing one buffer of ``clk_core``'s first split down delays the half of
the tree that holds the latest registers and leaves the earliest ones as
they were, which no shift of the whole tree can do. A first try of this
run kept the old rule that a change must gain 0.01 ns over an earlier one
in the list, chose both first-split buffers as ``sg13g2_buf_4`` (0.101
ns) and was stopped before routing, since that sizing, timed on the
closing run's handoff extraction and read against its models, put the
slow ``clk_core`` model minimum about 0.106 ns late; the committed ECO
takes the smallest worst figure. The ``clk_reg`` change gains
only 0.002 ns.

``make handoff`` in that copy and ``make insertion-check
INSERTION_FLOW=...`` on its views then passed at both corners:

.. code-block:: text

    check_insertion: clk_core slow min 2.74154 ns, reference 2.73416, difference +0.00738
    check_insertion: clk_core slow max 3.16328 ns, reference 3.12384, difference +0.03944
    check_insertion: clk_reg slow min 0.81957 ns, reference 0.72188, difference +0.09769
    check_insertion: clk_reg slow max 0.84033 ns, reference 0.78833, difference +0.05200
    check_insertion: clk_core slow mean 3.224 ns, reference 3.230, difference -0.006
    check_insertion: clk_reg slow mean 0.940 ns, reference 0.930, difference +0.010
    check_insertion: PASS at the slow corner
    check_insertion: clk_core fast min 1.16442 ns, reference 1.20146, difference -0.03704
    check_insertion: clk_core fast max 1.33963 ns, reference 1.41352, difference -0.07389
    check_insertion: clk_reg fast min 0.34840 ns, reference 0.31529, difference +0.03311
    check_insertion: clk_reg fast max 0.35938 ns, reference 0.35021, difference +0.00917
    check_insertion: clk_core fast mean 1.336 ns, reference 1.400, difference -0.064
    check_insertion: clk_reg fast mean 0.392 ns, reference 0.400, difference -0.008
    check_insertion: PASS at the fast corner

The thinnest figure is ``clk_reg``'s slow model minimum, 0.098 ns late,
which the ECO did not move and which is as in the closing run. Timed
one corner at a time on the handoff's extraction in functional mode (a
short script, not a project check), setup is +0.108 ns at slow and hold
+0.075 ns at fast. The same antenna ratio as in the closing run remained
(``mdm_seq[55]`` at ``hold18146/A`` after three diode rounds), since this
ECO had no guard on the port nets. Neither sign-off nor the project's
checks ran on this layout.

Development run 015b: the ECO with the port-net guard
-----------------------------------------------------

A second copy of this run's build folder ran the ECO stage of commit
17e372e, which also holds the input ports' nets out of the hold repair.
It stopped right after ``repair_design`` with ``[ERROR STA-0100]
unsupported object type Port.``: ``get_nets -of_objects`` does not take
the ports that ``all_inputs`` returns. The guard's second form (commit
a7c355f) marked each input port's net (clocks and supplies aside)
do-not-touch in the database before ``repair_timing`` and cleared the
mark after it; run 015c below tried it.

Development run 015c: the ECO of commit a7c355f
-----------------------------------------------

The ECO stage of commit a7c355f, with both changes, then ran on 015a's
copy. It marked the nets and repaired as before:

.. code-block:: text

    eco: 202 input port nets held out of the repair
    [INFO RSZ-0046] Found 238 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 216 hold buffers.
    eco: 1656 touched nets to reroute

These are the same counts as in 015a without the guard. The antenna
check after the first reroute listed six nets, ``mdm_seq[55]`` at
``hold18146/A`` and ``mdm_seq[13]`` at ``hold18297/A`` among them, so the
hold repair still put its delay cells on port nets: the database mark does
not keep it off them. The run was stopped there, and the guard is taken
out of the ECO again (the stage is 015a's, with one more antenna count
printed after the diode rounds). The antenna miss stays open; its cause is
a port buffer placed 237 um from its pin, which the fix should address.

Not run or not checked
----------------------

* ``make lp-checks`` did not run in this run, since the insertion check
  stopped ``make lp-handoff`` first: the 1.2 scan shift, four-state,
  floorplan, supply, scan-chain, fanout, constraint, skew, stage-balance
  and bias checks have no result on this layout.
* The ECO of the current commit has not run to its end: 015a ran the
  root trim without the port-net guard, 015b stopped at the guard's first
  form, and 015c showed the guard not to work and was stopped after its
  first reroute. The committed ECO is 015a's, which ran to its end.
* The DRC with the kit's extra rules passed on this run's ECO GDS. The
  fixes above change the ECO, so it has not run on a GDS that they make.
  Its notes: density was not checked, and the SRAMs are black boxes.
* No ``--release`` run of ``baarn_rtt_lp``, since its sign-off failed.
* ``runs/signoff.csv`` is committed without the ``baarn_rtt_lp`` rows that
  this run's ``--record`` wrote, since its verdict was FAIL.
