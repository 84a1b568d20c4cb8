011: release 1.0
================

A fresh clone of commit 30017f2 in an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8`` in one piece, and
``signoff run signoff/baarn_rtt.toml --release`` then judged the same build.
The commit differs from run 010's in the hand-off views, their read-back
and documents. The stages up to the ECO gave the same layout as run 010
(``final.def`` and ``eco.def`` compare equal byte for byte), and every sign-off
figure is the same, so ``runs/signoff.csv`` is unchanged.

.. image:: figures/eco-011.png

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
     - hand-off views and read-back
   * - 119
     - 8
     - 4
     - 556
     - 276
     - 308
     - 2,997
     - 81
     - 1,578
     - 216

Hand-off views
--------------

``make handoff`` now reads the views back (``scripts/check_views.tcl``).
On run 010's views it failed on the pin order, which listed each supply
strap three times, once for the strap and once for each of its two stubs on
the die edge::

    check_views: FAIL pin order lists VSS at 25.120 as north
    check_views: FAIL pin order lists 114 VDD straps, the LEF has 38

The hand-off script now skips a pin shape that lies inside another of the
same pin.

The Liberty models were timed on the nominal SPEF at both corners, while
sign-off times the slow corner with the wire capacitance 12% above nominal
and the fast corner 12% below (its ``corners`` note). The slow model was
therefore optimistic for setup at the top level and the fast model for
hold. The layout step now writes ``baarn_rtt_slow.spef`` and
``baarn_rtt_fast.spef`` with those scales, and each model reads its own.
On the same layout:

.. list-table::
   :header-rows: 1

   * - Arc, smallest load
     - Slow, nominal SPEF
     - Slow, its own SPEF
     - Fast, nominal SPEF
     - Fast, its own SPEF
   * - ``clk_core`` clock tree path, max
     - 3.082 ns
     - 3.122 ns
     - 1.435 ns
     - 1.413 ns
   * - ``mdm_ready`` clock to output
     - 4.740 ns
     - 4.846 ns
     - 2.127 ns
     - 2.079 ns
   * - ``reg_rdata[0]`` clock to output
     - 1.436 ns
     - 1.469 ns
     - 0.617 ns
     - 0.605 ns

The views of this run compare equal to those that the same commit wrote on
run 010's build, apart from the date line of the SPEFs. The read-back lines
of this run::

    check_views: the RTL has 248 port bits
    check_views: LEF macro is 2946.16 x 736.54 um
    check_views: 248 signal pins, 38 VDD and 39 VSS straps in the LEF
    check_views: pin order read, 248 signal pins
    check_views: baarn_rtt_slow clk_core insertion 2.73187 to 3.12224 ns
    check_views: baarn_rtt_slow clk_reg insertion 0.72188 to 0.78833 ns
    check_views: baarn_rtt_fast clk_core insertion 1.20087 to 1.41286 ns
    check_views: baarn_rtt_fast clk_reg insertion 0.31529 to 0.35021 ns
    check_views: every block pin has an access point
    check_views: every VDD strap takes vias from TopMetal2 (456 vias)
    check_views: every VSS strap takes vias from TopMetal2 (468 vias)
    check_views: PASS
    check_views: func SDC has clk_core at 8.510000 ns
    check_views: func SDC has clk_reg at 25.000000 ns
    check_views: PASS
    check_views: shift SDC has clk_core at 40.000000 ns
    check_views: shift SDC has clk_reg at 40.000000 ns
    check_views: PASS

and its five bad-input tests in ``make signoff``::

    handoff tests: lef_pin detected (RTL port mdm_ready has no LEF pin)
    handoff tests: pin_order detected (pin order has rtt_irq as north)
    handoff tests: model_port detected (baarn_rtt_slow has no port rtt_irq)
    handoff tests: model_corner detected (fast model's clk_core insertion is not below)
    handoff tests: sdc_object detected (func SDC: \[WARNING)

In the test top level the LEF's obstructions cover Metal1 to TopMetal1 over
the whole block, pins included, and the router reaches every pin in its own
layer from outside the edge (992 planar access points, no via access). With
the block's origin off its 0.48 um track grid (at 100 um), pin access
warned for every signal pin that no track passes through its centre
(DRT-0419) and still found an access point for each. The check therefore
places the block on that grid, and the integration notes ask the top level
to do the same.

Sign-off
--------

``make signoff``::

    SIGNOFF PASS baarn_rtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make signoff: every check passed

``signoff run --release`` on the same build, at commit 6c31cd8, which adds
only documents and a help line of the makefiles to 30017f2 (``make
handoff`` there redid only the view check, since it reads the
specification)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baarn_rtt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same release run on run 010's build, moved to 30017f2, also gave
``SIGNOFF PASS baarn_rtt: 30 passed; not applicable: frozen, rebuilt,
levels, faults``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
   * - setup, slow, sign-off
     - +0.050 ns
   * - hold, fast, sign-off
     - +0.061 ns
   * - worst clock-pin slew, typical
     - 108.97 ps
   * - clk_core skew, extracted ECO layout, slow and fast
     - 0.428, 0.200 ns
   * - stage balance, placed and extracted ECO layout
     - 1.085, 1.067 ns
   * - worst SRAM output load, slow, sign-off
     - 12.55 fF
   * - power, workload, typical
     - 16.56 mW
   * - IR drop, VDD and VSS
     - 0.055% and 0.055%
   * - latency, deadline, burst sample rate (bench)
     - 11 cycles, 20,943 ns, 20,560 ksps
   * - logic cells (sign-off size)
     - 50,288

The project's checks in the same run all passed: scan shift through all 8
chains of ``eco.odb``, four-state simulation of the RTL and the synthesized
netlist, floorplan, supply, scan chains (3,802 flops), fanout, constraint
checks in both modes, stage balance on the placed design and the extracted
ECO layout, clk_core skew on the tree and on the extracted ECO layout, the
15 bad-input tests of the flow checks and the 5 of the view check.

A new user's checkout
---------------------

A fresh clone of 30017f2 ran ``THREADS=4 .ci/run`` with an empty ``HOME``
and passed in about 24 minutes while run 011 shared the machine. In the
same clone ``make help``, ``make sim``, ``make unit-C``, ``make unit-D``,
``make model-test``, ``make cases-check`` and ``make replica-bias`` passed.
``make help`` printed the ECO skew check's limit empty, because the limit
was set in a makefile read after the help line; the limit now sits with the
flow's settings (bba157c).

Not checked
-----------

* DRC ran the kit's main rules without the extra rules, as a release of over
  10,000 cells does, so density was not checked. The SRAMs are black boxes
  to DRC and LVS.
* The comparison of the RTL with the netlist rests 582 of 12,527 compare
  points (lane products) on 20,000 random cycles, not on a proof, and both
  it and equivalence compare only with ``scan_en`` and ``scan_mode`` at 0.
  The scan outputs are covered by the scan shift simulation instead.
* Sign-off's crossing search skips shift mode, which only shifts the chains.
* The IR-drop figure feeds every TopMetal1 strap shape as an ideal source.
