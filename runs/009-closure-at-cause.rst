009: closure at the cause, from an empty build
==============================================

A fresh clone of commit 4d470e6 in an empty build folder ran
``make signoff THREADS=8 SIGNOFF_JOBS=8`` in one piece. Each kind of edit
that the ECO of runs 005 to 008 made was moved to the stage where it
belongs, and the ECO was left as a trim.

.. image:: figures/eco-009.png

Stage times in seconds, at 8 threads (placement shared the machine with a
CI run):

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
   * - 135
     - 10
     - 3
     - 895
     - 298
     - 291
     - 2,757
     - 99
     - 1,819
     - 123

Changes
-------

Port buffers.
    ``flow/place.tcl`` runs ``buffer_ports`` after the scan chains are
    stitched, so 202 input and 44 output buffers are placed, repaired and
    seen by the tree. The ECO found no port without a buffer.

SRAM read data.
    The placement script follows each SRAM output to its gates and on to
    the first registers, and fixes them below the pin before global
    placement: 176 gates in the row under the pins and 88 registers one
    row down. A register fed by a bank pair (``derot_in_*`` and the replica
    ``word``) sits halfway between the two pins, since the RTL selects the
    bank ahead of the register.

Clock tree.
    On run 006's routed layout the lanes' clock gates and the leaves that
    feed them are long nets routed on Metal4 and Metal5. The placement
    estimate timed them with the platform's clock wire of 2.49 ohm and
    0.145 fF per um, while clock nets over 400 um extracted at 1.19 ohm and
    0.137 fF per um. The builder therefore saw the long branches 0.2 to 0.4
    ns late and put delay buffers on the short ones, and the extracted tree
    spread 0.623 ns with the lanes earliest. Timed with the extracted figure,
    the estimate's error per register fell from 0.145 to 0.081 ns (standard
    deviation over 3,723 clock pins). ``-balance_levels`` built the same tree
    and is not used.

Stage balance.
    ``scripts/stage_arrivals.tcl`` reads an extraction when given one and
    measures each path from its launching clock pin. ``make signoff`` holds
    the target on the extracted ECO layout too, and CI fails on a miss.

Detailed route.
    ``flow/drt.tcl`` reroutes only when ``check_antennas`` finds a
    violation. It found 3 after the first route and none after the repair.

Results
-------

Worst SRAM output load (fF) and read-path slack (ns) at the slow corner,
from ``scripts/sram_paths.tcl`` (flow timing with 5% derates on nominal
extraction, not sign-off's):

.. list-table::
   :header-rows: 1

   * - Macro
     - 006 placed
     - 006 routed
     - 006 after ECO
     - 009 placed
     - 009 routed
     - 009 after ECO
   * - u_capture_bank0
     - 40.2, 0.582
     - 33.8, 0.421
     - 33.8, 0.386
     - 5.1, 0.520
     - 8.7, 0.110
     - 8.9, 0.109
   * - u_capture_bank1
     - 63.3, 0.481
     - 67.9, 0.276
     - 20.6, 0.277
     - 4.8, 0.757
     - 5.9, 0.198
     - 5.9, 0.205
   * - u_replica_bank0
     - 53.1, 0.436
     - 65.4, 0.170
     - 46.4, 0.176
     - 5.0, 0.445
     - 11.8, -0.065
     - 11.8, 0.026
   * - u_replica_bank1
     - 57.8, 0.542
     - 57.9, 0.225
     - 45.5, 0.225
     - 5.1, 0.755
     - 6.0, 0.351
     - 6.0, 0.355
   * - u_result
     - 58.7, 1.273
     - 67.4, 1.382
     - 49.5, 1.382
     - 5.4, 1.252
     - 7.1, 1.057
     - 7.1, 1.057

Skew of clk_core, slow and fast corner (ns), from ``scripts/clock_skew.tcl``
on the tree's estimate, the extracted routed layout and the extracted ECO
layout. Run 008's ECO continued run 006's routed layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Runs 006 and 008
     - Run 009
   * - clock tree, estimate
     - 0.502, 0.362
     - 0.370, 0.264
   * - routed, extracted
     - 0.623, 0.308
     - 0.425, 0.203
   * - after the ECO, extracted
     - 0.444, 0.235
     - 0.428, 0.199

What the ECO did:

.. list-table::
   :header-rows: 1

   * - Edit
     - Run 008
     - Run 009
   * - clk_core leaves lifted
     - 77, with 98 buffers
     - 0
   * - SRAM outputs buffered
     - 11
     - 0
   * - SRAM inputs buffered
     - 3
     - 0
   * - ports buffered
     - 40
     - 0
   * - hold buffers
     - 226
     - 8
   * - nets rerouted
     - 2,706
     - 969

Stage balance: 1.085 ns between the fastest and slowest stage on the placed
design, and 1.067 ns on the extracted ECO layout (run 008's ECO layout,
measured with the same script: 0.892 ns).

Sign-off
--------

The project's checks all passed (scan shift, four-state, floorplan, supply,
scan chains, fanout, constraints, stage balance placed and extracted, skew
on the tree and the ECO layout, bad-input tests). Sign-off failed on slack
alone::

    FAIL  slack        38 of 39 items passed, 234 s
            fail setup/func/slow_1p08V_125C: -0.056671 ns (at least 0), u_replica_bank0.u_sram/A_DOUT[20] to u_correlator.word[20]$_DFF_P_/D; 4 of 7892 endpoints miss, by 0.1153 ns in all
    SIGNOFF FAIL baarn_rtt (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Hold was +0.061 ns, power 16.56 mW, DRC (main rules) and LVS clean.

The four paths run from replica bank 0 to the ``word`` register halfway to
bank 1. The ``sg13g2_nand2_1`` under the pin drives 74 fF of wire with a
0.70 ns edge (0.58 ns), and the SRAM's clock arrives 0.4 ns after the
register's. The ECO repaired setup to 0.02 ns on the flow's nominal
extraction, which reads the path +0.026 ns, while sign-off times the slow
corner with 12% more capacitance. The tree's estimate also puts the
``word`` registers' leaf 0.2 ns later than extraction does, so the repairs
before routing saw these paths with slack to spare and left the gates at
their smallest size.

Fix: the ECO repairs setup to 0.15 ns and skips only a layout that already
has that slack (commit dd85d8d, run 010).
