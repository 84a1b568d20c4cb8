002: first placement at 6 lanes
===============================

Commit aab93f6, ``make place THREADS=4``: synthesis 100 s, floorplan 9 s,
power grid 2 s, placement 338 s.

.. image:: figures/place-002.png

The floorplan script sized the die from the synthesized area after scan
(668,775 um2 of cells and 412,060 um2 of macros at 53%): 2,913.04 by
728.26 um, 4.000 to 1, with a core of 2,889.60 by 703.08 um at 53.2%. The
core is wider than the 2,561 um that the SRAM row needs, so all five SRAMs
stand in the north row, pins south. Placement reached 57,237 cells and
56.7% utilization. Scan chains hold 444 or 445 flops each, with the
``clk_reg`` flops behind the lockup latch at the end of chain 7.

Timing at the slow corner before any timing repair, func mode::

    Startpoint: pk_t[0]$_DFF_P_
    Endpoint: u_peak.s4_num[17]$_DFF_P_
               -0.421   slack (VIOLATED)

    setup_wns_slow_ns -0.421
    setup_tns_slow_ns -6.216
    hold_wns_fast_ns -0.162

The worst paths are the peak unit's neighbour select into the fit's
numerator (s4), then the lane products behind the 8-way tap select. Shift
mode has 19.0 ns of slack. Hold misses are on the SRAM data inputs, which
are repaired after the clock tree.

Stage balance, worst arrival at the registers of each stage::

    s1   7.02    s5   6.78    s8   7.43
    s3   2.46    s6   7.12    s10  6.11
    s4   8.35    s7   7.15

The check fails: s3 reads the magnitude store rather than the compare tree,
s2 and s9 registers take the names of top-level nets after flattening, and
s5 and s10 lie more than 1.5 ns below s4.

``make flow-checks`` passed (floorplan, supplies, chains, fanout with a
largest fanout of 8, constraints), and ``signoff run --early`` on the placed
database gave SIGNOFF PARTIAL with lock, sdc, constrained and exceptions
passing.

Decided: the slack is within the 5% of the period (0.43 ns) that the trial
placement aims at. Next, s4's select and the lane tap path are made faster
in the RTL, the stage registers are named so that every stage is measured,
and the flow goes on to the clock tree and routing.

Not checked here: hold repair, clock skew, IR drop, routing.
