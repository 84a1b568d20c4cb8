010: sign-off from an empty build
=================================

A fresh clone of commit dd85d8d in an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8`` in one piece. The commit differs
from run 009's only in the ECO's setup margin and in documents, and the
stages up to the final views gave the same layout as run 009 (``final.def``
compares equal byte for byte), so the two runs differ only from the ECO on.

.. image:: figures/eco-010.png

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
   * - 113
     - 10
     - 3
     - 653
     - 285
     - 318
     - 2,974
     - 99
     - 1,807
     - 105

The ECO's lines::

    eco: before, setup -0.065 ns at slow, hold -0.031 ns at fast, 0 slew and capacitance misses
    eco: clk_core arrivals spread 0.446 ns at slow, 0 leaves to lift
    eco: buffered 0 SRAM outputs, 0 SRAM inputs and 0 ports
    [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 8 hold buffers.
    eco: 983 touched nets to reroute
    eco: antenna round 1 rerouted

Repair to 0.15 ns sized up 10 gates, among them the read-data gates of
replica bank 0. One path from capture bank 0 (``derot_in_i[11]``) stopped
at +0.110 ns on the flow's extraction, hence the warning.

Sign-off verdict::

    SIGNOFF PASS baarn_rtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every check passed

The record check wrote ``runs/signoff.csv``. While this run was in
detailed routing, run 009's build was moved to the same commit and ran
``make signoff`` again, which redid only the ECO and what follows. It gave
the same ECO database (``eco.def`` compares equal) and the same verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - setup, slow, sign-off
     - -0.057 ns (4 endpoints)
     - +0.050 ns
   * - hold, fast, sign-off
     - +0.061 ns
     - +0.061 ns
   * - worst clock-pin slew, typical
     - 108.97 ps
     - 108.97 ps
   * - clk_core skew, extracted ECO layout, slow and fast
     - 0.428, 0.199 ns
     - 0.428, 0.200 ns
   * - worst SRAM output load, slow, sign-off
     - 12.55 fF
     - 12.55 fF
   * - replica bank 0 read slack, flow extraction
     - +0.026 ns
     - +0.186 ns
   * - stage balance, placed and extracted ECO layout
     - 1.085, 1.067 ns
     - 1.085, 1.067 ns
   * - power, workload, typical
     - 16.56 mW
     - 16.56 mW
   * - IR drop, VDD and VSS
     - 0.055% and 0.055%
     - 0.055% and 0.055%

The project's checks in the same run all passed: scan shift through all 8
chains of ``eco.odb``, four-state simulation of the RTL and the synthesized
netlist, floorplan, supply, scan chains (3,802 flops), fanout, constraint
checks in both modes, stage balance on the placed design and the extracted
ECO layout, clk_core skew on the tree and on the extracted ECO layout, and
the 15 bad-input tests of the flow checks. DRC ran the kit's 590 main rules
without the extra rules, so density was not checked.

Review finding R16 was measured in the same clone with
``make replica-bias`` (2,000 random model steps, seed 1, 49 s)::

    replica_bias: RMS error 1.059 quarter samples (33.1 ns)
    replica_bias: largest error 2.129 quarter samples (66.5 ns)
    replica_bias: mean error +0.180 quarter samples (+5.6 ns)
    replica_bias: peaks at t = 2 mod 4 in 1999 of 2000 steps

Accuracy is not a target of the specification, so R16 stays an open
finding in the review table and is no sign-off item.
