014: first layout of the low-power release 1.2
===============================================

This run builds release 1.2 from its RTL for the first time, in the
project's build folder: ``make lp-flow``, ``make lp-prepare`` and the
sign-off of ``baarn_rtt_lp``, with release 1.0 and
1.1 as they stood from run 013's commit. It is a development run, not a
closing run from an empty build folder. The first layout was built with the
stage scripts of commit 5c7e4ce and the ECO stage's scaled extraction of
commit 7faf432, the second with those of commit 7faf432.

Where the power goes
--------------------

``scripts/power_table.py`` groups sign-off's ``power/instances.tsv`` by
part of the clock network, tracing the netlist from the clock ports
through buffers and gates. On release 1.1 (run 013's build, ``eco1.v``
and sign-off's report of ``baarn_rtt_eco1``):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - clock delay buffers ``delaybuf_*`` ahead of the gates
     - 154
     - 3.26
   * - other clock buffers ahead of the gates
     - 150
     - 3.27
   * - clock gates
     - 66
     - 0.12
   * - clock buffers behind the gates
     - 1,270
     - 1.80
   * - leaf delay buffers ``clock_lift*``
     - 1,070
     - 1.30
   * - the clock network
     - 2,710
     - 9.74
   * - registers with no clock gate
     - 316
     - 1.64
   * - registers behind clock gates
     - 3,487
     - 2.14
   * - hold delay cells
     - 1,069
     - 0.31
   * - SRAMs
     - 5
     - 0.28
   * - all other logic
     - 55,632
     - 2.47
   * - block
     - 63,219
     - 16.58

The ``sg13g2_buf_16`` of the tree spends about 17 uW of internal power at
full clock rate, against about 4.7 uW for ``sg13g2_buf_4`` (typical
Liberty), and the latency balancer of the tree builder put 154 of them
ahead of the gates, where they toggle every cycle.

Changes
-------

* RTL: a clock gate for every stage whose inputs move only after a sample
  or a read (the derotator's multiply, output and input stages, the spine
  words, the replica read address, the step counter), and the lanes'
  products held while the replica word is zero. Ungated flops fall from
  316 to 86, clock gates rise from 63 to 78 in synthesis. The register
  compare (``make lp-registers``) finds 3,381 registers equal by proof,
  421 different only by their new enable and 14 added flags, each listed
  in ``lp/registers.txt`` with its reason and the bench run ``workload``.
* Clock tree (``lp/flow/cts.tcl``): ``sg13g2_buf_4`` and ``sg13g2_buf_8``
  300 um apart, leaves of 8 sinks on ``sg13g2_buf_4``, no latency
  balancing and no dummy loads, then balancing by branches behind the
  gates, 12 gates with late enables given their delay ahead of the clock
  pin, and a root delay towards release 1.1's mean arrival.
* ECO (``lp/flow/eco.tcl``): leaves lifted with ``sg13g2_buf_4``, the
  root delay trimmed on extraction scaled by 12% for each corner as
  sign-off does.

Before any layout, ``signoff run signoff/baarn_rtt_lp.toml --only
lock,design,bench,coverage,mutants`` passed: bench 12 of 12, lines 99.7%
and branches 99.3%, mutants 28 of 30 caught (93.3%) and control mutants
18 of 20 (90%). Four mutants survive. Two are release 1.0's (a lane's
``point < 32`` constant and ``cap_we`` without reset). Two are new and no
test of the locked bench can catch them: ``rep_live`` held open in a lane
only makes the products load while the replica word is zero, and the spine
word's load with ``data_take`` stuck at 0 misses only replica word 0, which
release 1.1's table keeps at zero.

The tree at the clock-tree stage
--------------------------------

The stage's own lines::

    cts: tree built, clk_core at slow from 1.028 to 3.108 ns, mean 2.027 ns
    cts: branches balanced, clk_core at slow from 2.948 to 3.140 ns, mean 3.041 ns
    cts: root delayed, clk_core at slow from 3.091 to 3.283 ns, mean 3.187 ns
    cts: root delayed, clk_core at fast from 1.330 to 1.489 ns, mean 1.392 ns
    cts: root delayed, clk_reg at slow from 0.862 to 0.899 ns, mean 0.873 ns
    cts: clock tree cells sg13g2_buf_4 528 sg13g2_dlygate4sd3_1 191 sg13g2_buf_8 943, 690 branch delay cells
    cts: setup -0.123 ns and -0.166 ns total at slow, hold 0.043 ns at fast

A first try balanced every branch behind its gate alone. The clock gates
then saw their clock up to 2 ns before their registers, and twelve
enables, launched at the full insertion, missed setup by up to 5.3 ns
before repair (1.1 ns after). Repair at global route then stopped with
``GRT-0228``. Those twelve gates now take their branch's delay ahead of
the clock pin (5 to 7 cells each, at full rate).

The power estimate of the clock-tree stage (``make lp-power-estimate``)
times the database on typical Liberty with activity from the RTL's
workload run: register outputs and gate enables by name, every net behind
a gate at the gate's enable duty, the rest propagated by OpenSTA. It
matches sign-off on the clock network (9.76 against 9.74 mW on release
1.0's ECO database) and overstates the logic about five times, so only the
clock rows are read from it:

.. list-table::
   :header-rows: 1

   * - Estimate at the clock-tree stage (mW)
     - Release 1.0 tree
     - Release 1.2 tree
   * - clock buffers ahead of the gates
     - 6.49
     - 2.19
   * - clock gates
     - 0.13
     - 0.14
   * - clock buffers behind the gates, leaf delays included
     - 3.15
     - 1.54
   * - the clock network
     - 9.77
     - 3.86

First layout
------------

The first layout (``make lp-flow`` from synthesis) routed with no overflow
and no router violation. The ECO stage read the extraction scaled for each
corner::

    eco: before, setup -0.000 ns at slow, hold -0.048 ns at fast, 0 slew and capacitance misses
    eco: clk_core arrivals spread 0.389 ns at slow, 0 leaves to lift
    eco: clk_core mean arrival 3.185 ns slow and 1.322 ns fast, -0.045 ns from release 1.1 at slow
    eco: clk_reg mean arrival 0.870 ns slow and 0.366 ns fast, -0.060 ns from release 1.1 at slow

Sign-off of ``baarn_rtt_lp`` on it (``signoff run signoff/baarn_rtt_lp.toml
--record``, 1,763 s at 4 jobs)::

    SIGNOFF FAIL baarn_rtt_lp (not signed off): 27 passed; failed: frozen, slack, clocks; not applicable: rebuilt, levels, faults, record
    frozen | pins | 197 changes: clk_reg (was Metal2 2820.38 0.0 2820.58 0.72, is Metal2 2822.3 0.0 2822.5 0.72), ...
    frozen | pin_order | 213 changes: ...
    slack | setup/func/slow_1p08V_125C | -0.01852 ns (at least 0), mdm_valid to step_count[8]$_DFF_PN0_/D; 1 of 7935 endpoints miss
    clocks | slew/func/typ_1p20V_25C | 177.83 ps (at most 150), u_correlator.u_lane[0].acc_done$_DFF_PN0_/CLK; 3 of 3817 pins over

Power passed at 9.358 mW against the goal of 11.5 mW, and every other
check passed: setup elsewhere, hold (+0.085 ns at fast), power, IR, DRC
(main rules), LVS, antenna, equiv, rtl, bench on the netlist, coverage,
mutants and goals. Sign-off's clock group is 3.58 mW against 9.74 in
release 1.1. The power table of this sign-off report:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (run 013)
     - Release 1.2, first layout
   * - clock delay buffers ``delaybuf_*`` ahead of the gates
     - 154 cells, 3.26 mW
     - none
   * - other clock buffers ahead of the gates
     - 150, 3.27
     - 256, 2.17
   * - clock gates
     - 66, 0.12
     - 81, 0.12
   * - clock buffers behind the gates
     - 1,270, 1.80
     - 1,406, 1.29
   * - leaf delay buffers ``clock_lift*``
     - 1,070, 1.30
     - none
   * - the clock network
     - 2,710, 9.74
     - 1,743, 3.58
   * - registers with no clock gate
     - 316, 1.64
     - 86, 0.38
   * - registers behind clock gates
     - 3,487, 2.14
     - 3,731, 2.43
   * - hold delay cells
     - 1,069, 0.31
     - 1,335, 0.28
   * - SRAMs
     - 5, 0.28
     - 5, 0.28
   * - all other logic
     - 55,632, 2.47
     - 55,158, 2.40
   * - block
     - 63,219, 16.58
     - 62,058, 9.36

.. figure:: figures/eco-014.png

   The first layout of release 1.2 after its ECO (``flow/layout_picture.py``,
   scaled to 1200 pixels with ImageMagick).

.. figure:: figures/clock-014.png

   Its clock network (``flow/clock_picture.py``): parts that run every cycle
   in red, parts behind a clock gate in blue, gates in black.

.. figure:: figures/clock-013.png

   Release 1.1's clock network drawn the same way, with the chains of
   ``delaybuf_*`` cells ahead of the gates.

Three causes, and their fixes for the second layout:

* The pins. ``flow/pins.tcl`` lets ``place_pins`` choose places within each
  edge's range after global placement, so a new netlist moves them. The
  second layout places every signal pin at its release 1.1 place from
  ``lp/flow/pins_1.1.txt``, which ``scripts/pin_table.tcl`` wrote from
  release 1.1's database, and the pin script stops if any pin lands
  elsewhere.
* The clock slew. A branch's delay cells stand at its root, so the buffer
  that drives the branch's loads faced a long wire to three flops of lane
  0 (0.30 ns at the slow corner). The ECO stage now sizes up every clock
  driver whose clock pins pass 0.24 ns at the slow corner; on this layout
  it sizes one ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and leaves no pin over.
* The setup miss is an input path through 13 ``rebuffer`` cells that
  repair strung on ``mdm_valid`` to ``step_count[8]``. The second layout
  starts from a new placement, so this path is judged again there.

The clock insertion seen from the top
-------------------------------------

``make insertion-check`` on the first layout held the mean arrivals within
0.1 ns of release 1.1's (``clk_core`` 1.324 against 1.400 ns at fast,
``clk_reg`` 0.366 against 0.400 ns) but not the models' insertion delays
at the slow corner::

    check_insertion: FAIL clk_core slow min 3.03128 ns, reference 2.73416, difference +0.29712, over 0.1 ns
    check_insertion: FAIL clk_core slow max 3.39837 ns, reference 3.12384, difference +0.27453, over 0.1 ns
    check_insertion: FAIL clk_reg slow min 0.82584 ns, reference 0.72188, difference +0.10396, over 0.1 ns
    check_insertion: clk_core fast min 1.25603 ns, reference 1.20146, difference +0.05457

The two figures differ in the driver of the clock port. Sign-off's mean
is timed with ``sg13g2_buf_2`` driving every input, the clock ports
included, while the timing models leave the drivers out for the top. In
release 1.1 the port drives a long wire to a ``sg13g2_buf_16``, so the
weak driver adds 0.31 ns at slow and 0.11 ns at fast. In release 1.2 the
port drives one ``sg13g2_buf_4`` of the root delay beside it, and the
driver adds 0.02 ns. Timed with a strong driver, the ``clk_core`` mean is
2.919 ns slow and 1.291 ns fast in release 1.1 and 3.170 and 1.317 ns in
release 1.2, so the top sees release 1.2's clock 0.25 ns later at the slow
corner. Adding 0.08 pF to release 1.2's port net gives 0.28 and 0.11 ns
between the two drivers, close to release 1.1's, so the fix is a root
buffer that stands about 580 um of clock wire from the port, as release
1.1's does, with a shorter root delay chosen against both drivers. That
needs a third layout from the clock-tree stage, which this run does not
reach. On the second layout's clock-tree database, moving the first root
cell 500 um of wire from each port and making it ``sg13g2_buf_16`` gave
these means at the clock-tree stage (placement estimate):

.. list-table::
   :header-rows: 1

   * - Clock
     - Driver
     - As built: slow, fast (ns)
     - Root cell moved: slow, fast (ns)
     - Release 1.1: slow, fast (ns)
   * - ``clk_core``
     - ``sg13g2_buf_2``
     - 3.158, 1.383
     - 3.336, 1.462
     - 3.226, 1.405
   * - ``clk_core``
     - ``sg13g2_buf_16``
     - 3.140, 1.375
     - 3.073, 1.367
     - 2.919, 1.291
   * - ``clk_reg``
     - ``sg13g2_buf_2``
     - 0.865, 0.369
     - 1.106, 0.482
     - 0.933, 0.402
   * - ``clk_reg``
     - ``sg13g2_buf_16``
     - 0.846, 0.362
     - 0.877, 0.396
     - about 0.755, 0.333 (models' midpoints)

With the root cell moved, the difference between the two drivers is 0.26
and 0.10 ns on ``clk_core``, against release 1.1's 0.31 and 0.11, so a root
delay about 0.12 ns shorter at slow would bring all four ``clk_core``
figures within 0.05 ns of release 1.1's. ``clk_reg`` then needs a shorter
port wire. The root delay must be chosen against both drivers.

For the third layout, ``lp/flow/cts.tcl`` now leaves the port driving the
tree's own root buffer across its wire, makes that buffer
``sg13g2_buf_16``, and puts the root delay behind it, choosing the cells
against both drivers at both corners. The ECO stage trims it the same way.
Tried on the second layout's clock-tree database with its root cells taken
out, it gave (placement estimate, targets 3.23, 1.40, 2.93 and 1.31 ns on
``clk_core``, 0.93, 0.40, 0.76 and 0.33 ns on ``clk_reg``)::

    cts: clk_core root round 1 needs 0.087 and 0.006 ns slow, 0.022 and 0.015 ns fast (weak and strong driver), 0 long and 0 short cells leave 0.087 ns
    cts: clk_reg root round 2 needs -0.017 and -0.091 ns slow, -0.002 and -0.035 ns fast (weak and strong driver), 0 long and 0 short cells leave 0.091 ns

so every figure is within 0.1 ns at the clock-tree stage, but with little
to spare on ``clk_core``'s weak-driver mean at slow and on ``clk_reg``'s
strong-driver mean at slow. It has not been through routing.

Second layout
-------------

The second layout (commit 7faf432) started from the floorplan with the
pin table and the ECO's clock driver sizing. The clock-tree stage gave
``cts: setup -0.057 ns and -0.057 ns total at slow, hold 0.047 ns at fast``
on its new placement. Global route's hold repair then took each hold
buffer through an incremental reroute (``RepairHold::makeHoldDelay`` in
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::run``, seen in the
debugger) and had not finished 739 endpoints after 47 minutes, where the
first layout's whole global-route stage, 578 hold endpoints included,
took 323 s. The run was stopped there,
with no overflow in the global routes, and the third layout started from the
same placement with the root delay described above. Its clock-tree stage
gave the same root figures as the trial, and ``cts: setup -0.053 ns and
-0.053 ns total at slow, hold 0.047 ns at fast``. Its global route found 734 hold
endpoints and went into the same slow hold repair. ``lp/flow/grt.tcl`` now
repairs hold on placement parasitics and then routes globally once more;
on the third layout's clock-tree database that stage took 4 min 43 s::

    [INFO RSZ-0032] Inserted 726 hold buffers.
    grt: setup -0.382 ns and -1.323 ns total at slow, hold 0.042 ns at fast

which is the first layout's state at the same stage (-0.383 ns, hold
+0.028 ns).

The third layout was then built again from an empty build folder at commit
fa35996, as part of a ``make signoff THREADS=8 SIGNOFF_JOBS=8`` started with
an empty ``HOME``. Every stage up to the clock tree repeated the figures
above, and detailed routing and the final stage completed
(``runs/figures/final-014-layout3.png``)::

    drt: setup 0.092 ns and 0.000 ns total at slow, hold -0.191 ns at fast, from global routes
    eco: before, setup 0.054 ns at slow, hold -0.004 ns at fast, 0 slew and capacitance misses
    eco: clk_core mean arrival 3.141 and 2.935 ns slow, 1.309 and 1.246 ns fast (weak and strong driver)
    eco: clk_reg mean arrival 0.942 and 0.850 ns slow, 0.392 and 0.359 ns fast (weak and strong driver)

So on the routed third layout's extraction every mean arrival is within
0.1 ns of release 1.1's, with 0.091 ns as the worst of the four on
``clk_core`` and 0.090 ns on ``clk_reg``, and the root trim finds no change
that does better. The ECO stage then stopped::

    Error: eco.tcl, 192 eco: the slow clock pin _198910_/CLK has no driver that can be sized up

The pin is a lane-0 register on ``clknet_3_2_0_u_correlator.u_lane[0].lane_clk``,
whose driver is not one of the cells that the ECO sizes up to
``sg13g2_buf_8`` (``sg13g2_buf_1``, ``_2``, ``_4`` and the delay cell). The
driver's cell was not read before the session ended. Until the ECO handles
such a driver, by a buffer behind it rather than a larger cell, the third
layout has no ECO database, no views and no sign-off run, and the closing
``make signoff`` fails in its build step.

Not run or not checked
----------------------

* No closing run from an empty build folder has passed, and there is no
  release verdict. The one started at fa35996 stopped at the third
  layout's ECO stage, as described above.
* The project's checks on the 1.2 database (``make lp-checks``) did not
  run, since the insertion check stopped ``make lp-prepare`` first.
* DRC with the kit's extra rules (``signoff run
  signoff/baarn_rtt_lp_drc.toml --only drc --out build/signoff/lp_drc -j
  4``) ran once, on the first layout's GDS, not on a final one: ``PASS drc 3
  of 3 items passed, 4042 s`` (862 KLayout rules, no marker). Its notes say
  that density was not checked, which the extra rules do not include, and
  that the SRAMs are black boxes.
* The stage balance of the first layout's placed database is 1.518 ns
  between the slowest and fastest stage (``s2``), 0.018 ns over the 1.5 ns
  target; release 1.1's checks hold it on the extracted ECO layout, which
  did not run here, so ``make lp-flow`` no longer judges the placed one.
* ``runs/signoff.csv`` holds no ``baarn_rtt_lp`` rows, since no sign-off of
  release 1.2 has passed.


