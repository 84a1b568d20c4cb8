004: first routed layout at RTL freeze
======================================

The RTL of commit 166aea5 taken from placement (run 003) to a routed GDS in
``build/r2`` with 6 threads: clock trees 224 s, global route 165 s,
detailed route 3,296 s, extraction, netlist and GDS 90 s. The clock tree,
global and detailed route scripts were those that commit 3968f93 then
extended: that commit adds separate names for the tree's added buffers and
nets, a split of any clock net over 8 loads, a tighter skew threshold and
slew and capacitance repair at global route. Those additions have not run
end to end yet.

.. image:: figures/final-004.png

Global route ended with no overflow (Metal2 61%, Metal3 56%, Metal4 13%,
Metal5 12%). Detailed route started from 12,654 violations and ended with
none, and antenna repair left none. Area 1,257,650 um2, 61% of the core.

Flow extraction, func mode::

    Startpoint: u_capture_bank1.u_sram
    Endpoint: derot_in_q[9]$_DFF_P_
                0.224   slack (MET)

    setup_wns_slow_ns 0.224
    hold_wns_fast_ns -0.112
    hold_wns_slow_ns -0.161

The hold misses are between the lanes' ``s2_mag`` registers and the
magnitude store, whose clocks arrive from different branches (20 endpoints
in the report). ``scripts/clock_skew.tcl`` on the extracted layout::

    check_clock_skew: slow spread 0.745 ns from 2.587 (u_correlator.u_lane[3].s1_low_re[3]$_DFF_P_/CLK)
      to 3.332 (u_replica_bank0.u_sram/A_CLK), FAIL
    check_clock_skew: fast spread 0.370 ns ... ok

Electrical limits (``final_electrical.txt``)::

    clkbuf_0__098786_/X                       8     16     -8 (VIOLATED)
    u_result.u_sram/A_DOUT[16]              0.06    0.08   -0.01 (VIOLATED)

Five first-level clock buffers drive 16 loads against the kit's limit of 8,
and three SRAM read-data pins see up to 80 fF against 64.

A sign-off run on an earlier routing of the older RTL (``build/signoff/full1``,
stopped in its DRC after an hour) passed lock, design, bench, size,
coverage, grid, placement, corners, antenna, macros, constrained,
exceptions, sdc, routing, mutants and lvs. Its netlist checks (rtl,
structure, crossings, equiv, power, ir, gatesim) stopped with an error,
because the clock-tree step gave an added buffer and its net the same name,
which a Verilog netlist cannot hold; this run's tree has the same fault.
That run also failed electrical (the same clock fanout and SRAM pins),
slack (setup -0.281 ns, hold -0.086 ns) and clocks (153 ps clock slew at
typical on one reset-synchronizer flop).

Decided: the RTL calls for no change, so the RTL is frozen at 166aea5 with
the die of run 003. The misses are in the clock tree and the repair steps,
and the next run takes the stages of commit 3968f93 from this placement.

Not checked on this run: sign-off's DRC, power and IR drop.
