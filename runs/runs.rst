Runs
====

One row per run that decided something. Setup slack is the worst func-mode
path at the slow corner (1.08 V, 125 C, 5% OCV), hold the worst at the fast
corner, both from the flow's own reports unless the row says sign-off.
Cell area is the area of the standard cells and the five SRAMs together,
which is OpenROAD's design area. For the placement rows it is the
placement report's standard-cell area plus the 412,060 um2 of the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - bc9f74d
     - synthesis at 6, 7, 8 and 12 lanes
     -
     -
     -
     -
     -
     -
     - :doc:`001-sizing`
   * - 002
     - aab93f6
     - placement, 6 lanes
     - -0.421
     - -6.216
     - -0.162
     - not routed
     - not routed
     - 1,150,167
     - :doc:`002-first-placement`
   * - 003
     - 166aea5
     - placement, 6 lanes
     - +0.309
     - 0.000
     - -0.173
     - not routed
     - not routed
     - 1,169,253
     - :doc:`003-rtl-timing`
   * - 004
     - 166aea5
     - routed GDS
     - +0.224
     - 0.000
     - -0.112
     - 0
     - 0 (router)
     - 1,257,650
     - :doc:`004-first-route`
   * - 005
     - 166aea5
     - ECO and sign-off
     - +0.163 (sign-off)
     - 0.000
     - -0.057 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,257,650 before the ECO
     - :doc:`005-eco-signoff`
   * - 006
     - e433e8b
     - make signoff from a clean checkout
     - +0.109 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,283,509
     - :doc:`006-clean-signoff`
   * - 007
     - 94c5bdf
     - ECO again, and sign-off
     - +0.114 (sign-off)
     - 0.000
     - +0.051 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,284,912
     - :doc:`007-eco-buffers`
   * - 008
     - 4a1e9c9
     - ECO again, SIGNOFF PASS
     - +0.114 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,287,138
     - :doc:`008-signoff-pass`
   * - 009
     - 4d470e6
     - make signoff from an empty build, sign-off fails on slack
     - -0.057 (sign-off)
     - -0.115 (sign-off)
     - +0.061 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,273,610 before the ECO
     - :doc:`009-closure-at-cause`
   * - 010
     - dd85d8d
     - make signoff from an empty build, SIGNOFF PASS
     - +0.050 (sign-off)
     - 0.000
     - +0.061 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,273,610 before the ECO
     - :doc:`010-signoff-from-empty`
   * - 011
     - 30017f2
     - make signoff from an empty build, SIGNOFF PASS, release PASS
     - +0.050 (sign-off)
     - 0.000
     - +0.061 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,273,610 before the ECO
     - :doc:`011-release`
   * - 012
     - 609a827
     - release 1.0 rebuilt from empty (SIGNOFF PASS), then the release 1.1
       ECO stage by stage on it, SIGNOFF PASS ``baarn_rtt_eco1``
     - +0.047 (sign-off)
     - 0.000
     - +0.071 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,285,153 after the ECO (sign-off)
     - :doc:`012-replica-eco`
   * - 013
     - 60f9e53
     - closing run of release 1.1 from empty, in one piece: SIGNOFF PASS
       ``baarn_rtt`` and ``baarn_rtt_eco1``, every project check on both
       databases, release bars on ``baarn_rtt_eco1``
     - +0.047 (sign-off)
     - 0.000
     - +0.071 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,285,153 after the ECO
     - :doc:`013-closing-run`
   * - 014
     - 5c7e4ce, 7faf432
     - first layout of release 1.2 to sign-off: SIGNOFF FAIL
       ``baarn_rtt_lp`` (27 passed; frozen pins, one setup path, three
       clock pins), power 9.36 mW against 11.5; second layout started
     - -0.019 (sign-off)
     - -0.019
     - +0.085 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,227,134 before the ECO
     - :doc:`014-low-power`

   * - 015
     - e3a8ca5
     - closing ``make signoff`` from an empty build folder: SIGNOFF PASS
       ``baarn_rtt`` and ``baarn_rtt_eco1``; SIGNOFF FAIL ``baarn_rtt_lp``
       (26 passed; one antenna net, three pending rows with nothing
       under them), power 9.49 mW; insertion check fails on the fast
       ``clk_core`` model
     - +0.101 (sign-off, 1.2)
     - 0
     - +0.096 (sign-off, 1.2)
     - 0
     - 0 (router and sign-off; extra rules passed)
     - 1,229,856 after the ECO (1.2)
     - :doc:`015-closing-run`
   * - 016
     - ab0e24c
     - release 1.1.1 from an empty build folder, ``make signoff``:
       SIGNOFF PASS ``baarn_rtt`` and every project check, stage balance
       on 11 stages (0.980 ns); layouts 016a to 016d before it each failed
       one check (crossings, then s11 three times)
     - +0.067 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,271,541 (sign-off standard cells and SRAMs)
     - :doc:`016-release-1.1.1`
   * - 017
     - fd3bd2b
     - release 1.1.2 from an empty build folder, ``make signoff``:
       antenna diodes at the SRAMs and the strict antenna check;
       SIGNOFF PASS ``baarn_rtt`` and every project check, no gate over
       the strict antenna limit; layouts 017a to 017c before it each failed
       one check (electrical, clocks twice)
     - +0.007 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 1,271,588 (sign-off standard cells and SRAMs)
     - :doc:`017-antenna-diodes`
