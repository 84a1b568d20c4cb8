006: make signoff from a clean checkout
=======================================

A fresh clone of commit afadf93 in an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8``. The ECO and hand-off scripts of
commit e433e8b were pulled into the clone before the ECO stage started.
Every stage before the ECO has the same inputs in both commits, which the
content stamps confirm, so the run is the one that a clean checkout of
e433e8b gives.

.. image:: figures/final-006.png

Stage times in seconds, at 8 threads:

.. list-table::
   :header-rows: 1

   * - synth
     - floorplan
     - pdn
     - place
     - cts
     - grt
     - drt
     - final
     - eco
     - hand-off views
   * - 110
     - 10
     - 4
     - 724
     - 349
     - 482
     - 2,909
     - 94
     - 1,938
     - 116

The flow's own lines::

    cts: setup 0.232 ns and 0.000 ns total at slow, hold 0.036 ns at fast
    grt: setup -0.207 ns and -0.331 ns total at slow, hold 0.057 ns at fast
    drt: 0 violations in build/flow/reports/drt_violations.rpt
    eco: before, setup 0.170 ns at slow, hold -0.096 ns at fast, 3 slew and capacitance misses
    eco: clk_core arrivals spread 0.654 ns at slow, 46 leaves to lift
    eco: 57 buffers lift 46 clk_core leaves
    [INFO RSZ-0032] Inserted 241 hold buffers.
    eco: 1576 touched nets to reroute
    [INFO GRT-0012] Found 6 antenna violations.
    eco: antenna round 1 rerouted

Global routing had no overflow (Metal2 61.6%, Metal3 56.4% used). The setup
figure at global route is an estimate that reads about 0.4 ns worse than
extraction. Repair at global route, with the SRAM outputs held to 40 fF,
put 19 buffers on 25 nets with slew or capacitance misses, yet three
read-data wires still extracted over 64 fF.

Sign-off verdict::

    FAIL  antenna      1 of 2 items passed, 152 s
            fail pending/*: nothing fails under the pending row baarn_rtt:antenna: remove the row
    OPEN  electrical   12 of 19 items passed, 298 s
    FAIL  slack        39 of 40 items passed, 299 s
            fail pending/hold/*: nothing fails under the pending row baarn_rtt:slack:hold/*: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row baarn_rtt:record: remove the row
    SIGNOFF FAIL baarn_rtt (not signed off): 25 passed; failed: antenna, slack, record; open: electrical;
      not applicable: lock, frozen, rebuilt, levels, faults

Antenna, hold and the record failed only because their pending rows were
stale: no net breaks an antenna rule, hold is met at +0.051 ns at the fast
corner and +0.291 ns at the slow one, and ``runs/signoff.csv`` was written.
Setup is met at +0.109 ns at the slow corner, on the replica read path
(``u_replica_bank0.u_sram/A_DOUT[14]`` to ``u_correlator.word[14]``). Power
is 16.49 mW on the workload at the typical corner, and IR drop 0.055% on
VDD and 0.078% on VSS. DRC (main rules) and LVS pass. The lock check did
not apply in that folder, since the locked limits are not kept beside it.

The electrical misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Worst
     - Limit
   * - capacitance, 3 pins
     - ``u_capture_bank1.u_sram/A_DOUT[5]`` 75.67 fF
     - 64 fF
   * - slew, 1 pin
     - ``u_capture_bank1.u_sram/A_ADDR[2]`` 0.612 ns
     - 0.595 ns
   * - port buffers
     - 39 ports (``reg_ack``, ``reg_rdata``, ``rtt_done``, ``rtt_irq``,
       ``scan_out[0]``, ``reg_req`` and both resets) with no buffer
     - a buffer or pad at each port

The project's own checks, in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 8 chains of 473 to 477 flops, on eco.odb
     - pass
   * - four-state, RTL and synthesized netlist
     - pass
   * - floorplan, supply, scan chains, fanout (8 at most) on the placed design
     - pass
   * - stage balance, placed
     - pass, every stage within 0.934 ns of s4 (6.681 ns)
   * - clk_core skew on the tree's estimate
     - pass, 0.502 ns slow, 0.362 ns fast
   * - clk_core skew, extracted, before the ECO
     - fail, 0.623 ns slow, 0.308 ns fast
   * - clk_core skew, extracted, after the ECO
     - fail, 0.624 ns slow, 0.306 ns fast
   * - flow checks on bad inputs
     - 15 of 15 fail as they must

The ECO's lift left the skew where it was. Its leaf test took only leaves
whose every load is a register, and the leaves of lane 3, the earliest, also
carry a dummy load that the tree builder added to balance it. With such
loads counted as registers, the same arrivals call for 77 leaves.

Changes that followed (commit 94c5bdf): the ECO counts dummy loads as
registers, buffers each SRAM output whose extracted load is over 50 fF and
each SRAM input over 0.5 ns at its pin, and puts a buffer at each port that
meets logic directly. The stale pending rows were removed.
