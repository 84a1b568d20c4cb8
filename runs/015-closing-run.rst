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

Not run or not checked
----------------------

* ``make lp-checks`` did not run in this run, since the insertion check
  stopped ``make lp-handoff`` first: the 1.2 scan shift, four-state,
  floorplan, supply, scan-chain, fanout, constraint, skew, stage-balance
  and bias checks have no result on this layout.
* The DRC with the kit's extra rules passed on this run's ECO GDS. The
  fixes above change the ECO, so it has not run on a GDS that they make.
  Its notes: density was not checked, and the SRAMs are black boxes.
* No ``--release`` run of ``baarn_rtt_lp``, since its sign-off failed.
* ``runs/signoff.csv`` is committed without the ``baarn_rtt_lp`` rows that
  this run's ``--record`` wrote, since its verdict was FAIL.
