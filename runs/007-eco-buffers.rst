007: ECO buffers and leaf lift on the clean run
===============================================

Run 006's clone was moved to commit 94c5bdf and ran
``make signoff THREADS=8 SIGNOFF_JOBS=8`` again. Only the ECO script had
changed, so the content stamps kept every stage up to the final database
and the ECO ran again from run 006's ``final.odb`` (2,053 s), followed by
the hand-off views, the project's checks and a whole sign-off run.

.. image:: figures/eco-007.png

The ECO's lines::

    eco: before, setup 0.170 ns at slow, hold -0.096 ns at fast, 3 slew and capacitance misses
    eco: clk_core arrivals spread 0.654 ns at slow, 77 leaves to lift
    eco: 11 SRAM outputs over 50 fF
    eco: 3 SRAM inputs over 0.5 ns
    eco: 40 ports without a buffer
    eco: 95 buffers lift 77 clk_core leaves
    eco: buffered 11 SRAM outputs, 3 SRAM inputs and 40 ports
    [INFO RSZ-0032] Inserted 225 hold buffers.
    eco: 2702 touched nets to reroute
    [INFO GRT-0012] Found 4 antenna violations.
    eco: antenna round 1 rerouted

Sign-off verdict::

    FAIL  clocks       14 of 16 items passed, 478 s
            fail slew/func/typ_1p20V_25C: 190.21 ps (at most 150), u_correlator.u_lane[1].acc_im[21]$_DFF_P_/CLK; 12 of 3803 pins over
    SIGNOFF FAIL baarn_rtt (not signed off): 28 passed; failed: clocks;
      not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, lock included. The record check wrote
``runs/signoff.csv`` and compared nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 007
   * - setup, slow, sign-off
     - +0.109 ns
     - +0.114 ns
   * - hold, fast, sign-off
     - +0.051 ns
     - +0.051 ns
   * - worst SRAM output load, slow
     - 75.67 fF
     - 55.18 fF
   * - worst SRAM input slew, slow
     - 0.612 ns
     - 0.579 ns
   * - ports without a buffer
     - 39
     - 0
   * - clk_core skew, extracted ECO layout, slow
     - 0.624 ns
     - 0.456 ns
   * - clk_core skew, extracted ECO layout, fast
     - 0.306 ns
     - 0.237 ns
   * - worst clock-pin slew, typical
     - 138.6 ps
     - 190.2 ps
   * - power, workload, typical
     - 16.49 mW
     - 16.56 mW

The skew script's lines on the extracted ECO layout::

    check_clock_skew: slow spread 0.456 ns from 2.895 (u_correlator.u_lane[3].acc_im[10]$_DFF_P_/CLK)
      to 3.351 (derot_in_i[0]$_DFF_P_/CLK), ok
    check_clock_skew: fast spread 0.237 ns from 1.287 (...) to 1.524 (...), ok

The clock slew miss comes from the lift itself. Each lifted leaf is now
driven by an ``sg13g2_buf_8`` at the old driver's place, weaker than the
``sg13g2_buf_16`` that drove it, and the longest leaves reach 190 ps at the
clock pins. ``make signoff`` also reported the skew of the routed layout
before the ECO (0.623 ns) as a failure, although that layout is not the one
handed off.

Changes that followed (commit 4a1e9c9): the lift uses ``sg13g2_buf_16``,
``make signoff`` holds skew on the tree and on the extracted ECO layout, and
the skew row left ``signoff/pending``.
