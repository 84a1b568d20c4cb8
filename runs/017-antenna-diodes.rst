017: antenna diodes, release 1.1.2
==================================

The kit's antenna deck counts a diode or a driver anywhere on a net as
protection on every layer, and OpenROAD's ``check_antennas``, which
sign-off runs, sees neither the wires nor the gates inside a macro. A copy
of the deck in which each diode or driver protects a gate only from the
layer that joins it (``scripts/antenna_deck.py``, ``make antenna``) finds
gates over the limit of 200 that both of those pass. Release 1.1.2 puts
antenna diodes at the SRAMs and repairs the remaining faults with that
deck in the ECO stage. The function, ports, pins, outline and floorplan
are release 1.1.1's.

.. list-table::
   :header-rows: 1

   * - Layout
     - Commit
     - Command
     - Outcome
   * - 017-base
     - 5d63d27 (release 1.1.1's flow)
     - ``make eco THREADS=8``, then ``make antenna`` with the new check
     - the strict deck finds 10 gates over 200 inside three SRAMs, the
       worst at 220
   * - 017b
     - uncommitted, the first diode step
     - ``make eco THREADS=8`` from the clock-tree database, then
       ``signoff run --only layout,timing``
     - no gate over 200; electrical fails, ``A_DIN[38]`` of the result
       SRAM at 0.694 ns of slew against 0.595
   * - 017c
     - uncommitted, diodes as in 7261a8b without the ECO rounds
     - the same
     - one ordinary gate at 203; clocks fails at 153.47 ps at the typical
       corner against 150
   * - 017a
     - 7261a8b
     - ``make eco THREADS=8`` from the clock-tree database, then ``make
       signoff THREADS=8 SIGNOFF_JOBS=6``, stopped after the sign-off
       checks of timing and layout
     - no gate over 200; SIGNOFF FAIL, clocks at 151.84 ps
   * - 017
     - fd3bd2b
     - ``make signoff THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone, in two
       calls (see below)
     - SIGNOFF PASS, 28 passed (lock not applicable in the clone); ``make
       signoff: every check passed``

Faults on the release 1.1.1 layout
----------------------------------

Release 1.1.1's flow was run again at 5d63d27 with 8 threads, and the new
check gave::

    check_antenna: FAIL gate at (214.74, 546.42) in u_capture_bank0.u_sram (RM_IHPSG13_1P_512x32_c2_bm_bist), ratio 220, first Ant.b_Metal3, 5 rules
    check_antenna: FAIL gate at (2616.52, 610.58) in u_result.u_sram (RM_IHPSG13_1P_256x64_c2_bm_bist), ratio 210, first Ant.b_Metal4, 4 rules
    check_antenna: FAIL gate at (995.88, 536.21) in u_replica_bank0.u_sram (RM_IHPSG13_1P_512x32_c2_bm_bist), ratio 206, first Ant.b_Metal3, 5 rules
    check_antenna: FAIL gate at (37.00, 536.21) in u_capture_bank0.u_sram (RM_IHPSG13_1P_512x32_c2_bm_bist), ratio 205, first Ant.b_Metal3, 5 rules
    check_antenna: FAIL gate at (2605.28, 610.58) in u_result.u_sram (RM_IHPSG13_1P_256x64_c2_bm_bist), ratio 203, first Ant.b_Metal4, 4 rules
    check_antenna: FAIL 10 gates break the antenna rules

Each line stands for two gate polygons a few um apart. All lie inside
SRAMs, 1 to 2 um in x from the input pins ``A_CLK`` and ``A_MEN`` of
capture bank 0, ``A_DIN[35]`` and ``A_DIN[34]`` of the result SRAM,
``A_DIN[6]`` of replica bank 0 and ``A_DIN[2]`` of capture bank 0. The
check names the cell that holds a gate, not its net, so these pins are
read from the LEF. Sign-off's antenna check passed this layout, as it
did run 016's.

Diodes at the SRAMs
-------------------

Before global routing, ``protect_macro_nets`` (``flow/diodes.tcl``) puts
an ``sg13g2_antennanp`` at every SRAM input that no tie cell drives and at
every gate that an SRAM output drives, and legalizes them. Inputs driven
by their own tie cell (667 of the 906, the BIST port, byte masks and
``A_DLY``) need none. Each diode keeps the pin that it serves as a
property, so later calls in the global-route stage after repair and in the
ECO stage add a diode only where repair has put the pin on a new net::

    protect: 239 diodes at macro inputs and 176 at gates that macros drive, 667 inputs tied
    protect: 415 new diodes, the farthest 53.7 um from its pin
    protect: 1 diodes at macro inputs and 0 at gates that macros drive, 667 inputs tied   (grt, after repair)
    protect: 5 diodes at macro inputs and 0 at gates that macros drive, 667 inputs tied   (ECO)

Rows are cut 6 um around the SRAMs and the rows below their pins hold the
read-data gates and the tie cells, so legalization put diodes up to 54 um
from their pins. The strict deck finds no SRAM gate over the limit on any
layout since.

The first version (017b) judged a pin protected when a diode lay within
20 um. Legalization put a quarter of them further away, so every later call
added another diode for those pins (742, then 208, then 301 in the ECO).
It was not committed.

Faults on ordinary nets
-----------------------

On layout 017c the deck found one gate outside the SRAMs::

    check_antenna: FAIL gate at (321.32, 511.10) in hold17364 (sg13g2_dlygate4sd3_1), ratio 203, first Ant.b_Metal3, 5 rules

Its net ``cap_wdata[5]`` joins the gate to its driver only through a 2 um
Metal4 jumper, so the 110 um of Metal2 and Metal3 on the gate's side count
until Metal4 is laid. The ECO stage now runs the deck on its own layout
(``scripts/antenna_rounds.sh``), puts a diode beside each failing gate
(``flow/eco_antenna.tcl``), reroutes those nets and runs the deck again, up
to three times. On 017a, whose ECO routed that net the same way, the
first round mended this gate and the second found none.

Slew faults
-----------

Layout 017b failed sign-off's electrical check with ``A_DIN[38]`` of the
result SRAM at 0.694 ns of slew. The ECO's hold delay cell
``result_hold18415`` on that input stood at (2124, 597), the macro's
origin, 526 um from the pin, because the step placed each delay cell at the
load's cell and the load was the SRAM itself. Delay cells now go at the pin
(commit 7261a8b).

Layout 017c failed the clock check with 153.47 ps on a leaf whose tree
buffer ``clkbuf_3_7__f__100037_`` stands at (1357, 23), about 1,200 um of
wire from its registers. The ECO had put its two lift buffers beside that
driver, so the second one drove the whole wire. They now stand at the
registers' centre (commit 7261a8b).

Layout 017a then failed it with 151.84 ps::

    FAIL  clocks       14 of 16 items passed, 336 s
            fail slew/func/typ_1p20V_25C: 151.84 ps (at most 150), u_correlator.u_lane[2].acc_im[14]$_DFF_P_/CLK; 2 of 3805 pins over

This leaf holds six registers spread over 900 um on 0.230 pF of wire,
driven by the clock-tree stage's lift buffer ``clock_lift16737``
(``sg13g2_buf_8``). Its slowest pin read 0.230 ns at the slow corner in
sign-off and 0.209 ns on the flow's extraction, where every other leaf
reads under 0.17 ns. The ECO now sizes the driver of a leaf over 0.18 ns up
to ``sg13g2_buf_16`` unless it lifts that leaf (commit fd3bd2b). Run 016
read 141.9 ps on the same check, on a tree built by the same steps.

Closing layout 017
------------------

A fresh clone of fd3bd2b with an empty build folder and an empty ``HOME``
ran ``make signoff THREADS=8 SIGNOFF_JOBS=8`` from 05:15 to 06:38 (82
min). That call built the flow, the ECO with its antenna rounds, the
views and their read-back, and then stopped after the builds, with no
process left and no error in its log. Its cause was not found. The same
command in the same folder at 06:47 found every stage up to date by its
content stamps and ran the rest in 1,961 s. The tool's own lines::

    SIGNOFF PASS baarn_rtt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    make signoff: every check passed

The clone had no locked limits beside it, so lock was not applicable.
``signoff run signoff/baarn_rtt.toml --release`` in this checkout, on a
build whose stages were made from the same commit's files (the antenna
rounds gave the same two gates and the same repair there), with the
clone's ``runs/signoff.csv`` and the locked limits beside it, gave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS baarn_rtt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO stage's antenna rounds::

    check_antenna: FAIL gate at (321.32, 511.10) in hold17364 (sg13g2_dlygate4sd3_1), ratio 203, first Ant.b_Metal3, 5 rules
    eco_antenna: 2 failing gates on 1 pins
    protect: 1 new diodes, the farthest 1.5 um from its pin
    antenna_rounds: round 2, no gate over the limit

and the check of the final GDS (761 s)::

    check_antenna: build/flow/reports/antenna_eco.lyrdb has 31 rules and 0 failing gates
    check_antenna: PASS
    antenna tests: 8 passed, 0 failed

Every project script passed::

    check_floorplan: PASS
    check_supply: PASS
    check_scan_chains: PASS, 3804 flops in 8 chains
    check_fanout: PASS, no net over 20
    check_sdc: PASS                                   (func and shift)
    check_clock_skew: PASS, clk_core within 0.6 ns at slow and fast   (tree and extracted ECO layout)
    check_stages: PASS, 11 stages within 1.5 ns of 7.321 ns          (placed)
    check_stages: PASS, 11 stages within 1.5 ns of 6.728 ns          (extracted ECO layout)
    scan_sim: PASS, 8 chains of build/flow/eco.odb shift cleanly
    four_state: PASS, no X or Z on the control outputs of rtl/files.f after reset
    four_state: PASS, no X or Z on the control outputs of build/flow/synth.v after reset
    replica_bias: PASS RMS 0.221 <= 0.5, largest 0.862 <= 1.5, no phase above half of the peaks
    handoff tests: 5 passed, 0 failed

The ECO stage lifted 11 leaves with 12 buffers, sized up one leaf driver,
buffered 5 SRAM inputs and rerouted 1,506 nets. Stage times at 8 threads:
placement 260 s, clock tree 144 s, global route 140 s, detailed route
1,233 s, ECO 833 s, antenna rounds 1,975 s (two runs of the deck and one
repair with its detailed route), final antenna check 761 s.

.. image:: figures/eco-017.png

Before and after
----------------

Release 1.1.1 is run 016's, its antenna figures from its flow run again in
this run at 5d63d27. Slack is sign-off's, skew and stage balance are the
project scripts' on the extracted ECO layout, and insertion delays are the
timing models' (``make insertion-check INSERTION_FLOW=build/flow``, which
fails against release 1.1's figures by design).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (run 016)
     - Release 1.1.2 (run 017)
   * - gates over 200, strict antenna deck
     - 10, worst 220
     - 0
   * - antenna diodes
     - 139
     - 548
   * - setup func slow, typical, fast
     - +0.067, +1.944, +3.019 ns
     - +0.007, +2.069, +3.090 ns
   * - hold func fast, typical, slow
     - +0.073, +0.181, +0.312 ns
     - +0.066, +0.179, +0.292 ns
   * - setup shift slow, typical, fast
     - +18.834, +19.523, +19.584 ns
     - +18.899, +19.510, +19.577 ns
   * - clk_core skew slow, fast
     - 0.474, 0.232 ns
     - 0.440, 0.242 ns
   * - stage balance
     - 0.980 ns over s1 to s11
     - 0.980 ns over s1 to s11
   * - s11, worst path into the result SRAM
     - 6.180 ns
     - 5.748 ns
   * - clk_core insertion, slow and fast models
     - 2.546 to 2.975, 1.097 to 1.344 ns
     - 2.565 to 2.999, 1.110 to 1.365 ns
   * - clk_reg insertion, slow and fast models
     - 0.670 to 0.735, 0.304 to 0.329 ns
     - 0.669 to 0.736, 0.304 to 0.331 ns
   * - mean clock arrival, clk_core slow, fast
     - 3.102, 1.327 ns
     - 3.147, 1.347 ns
   * - clock pin slew at typical (sign-off)
     - 141.9 ps
     - 135.4 ps
   * - standard-cell area, SRAMs aside (sign-off)
     - 859,481 um2
     - 859,528 um2
   * - power on the workload, typical (clock group)
     - 14.869 mW (8.02)
     - 14.841 mW (7.99)
   * - IR drop, worst rail
     - 0.067%
     - 0.067%
   * - coverage lines, branches; mutants, control mutants
     - 99.7%, 99.3%; 28 of 30, 19 of 20
     - 99.7%, 99.3%; 28 of 30, 19 of 20

The worst setup path is capture bank 0's read to ``derot_in_i[7]`` at
+0.007 ns. Its read-data nets now also carry the diodes of the gates that
they drive. ``runs/signoff.csv`` now holds release 1.1.2's figures in its
``baarn_rtt`` rows, which ``--record`` wrote.

Not run or not checked
----------------------

Sign-off does not run the strict deck, and CI runs the flow only to
placement, so only the ECO stage and ``make antenna`` hold the antenna
faults that it finds. The check names the cell of a failing gate, not its
net, and the pins of the 5d63d27 faults inside the SRAMs are read from the
nearest pins in the LEF. The cause of the first call's stop in the closing
run was not found. DRC ran without the kit's extra rules. The rest of run
016's list stands.
