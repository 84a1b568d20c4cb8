005: ECO on the routed layout, and the first sign-off run
=========================================================

Run 004's routed database (``build/r2``, RTL of commit 166aea5) went
through the ECO stage as committed in 3968f93, called directly with 4
threads (``flow/eco.tcl``, then ``flow/stream.py``), in 1,774 s::

    eco: before, setup 0.224 ns at slow, hold -0.112 ns at fast, 3 slew and capacitance misses
    eco: 614 touched nets to reroute
    eco: renamed 512 nets that shared a name with a cell

The incremental detailed route went from 1,292 violations to none. The
renaming mends the netlist fault of run 004, so every netlist check could
run.

Sign-off ran on ``eco.odb`` and ``eco.gds`` with
``signoff run signoff/baarn_rtt.toml -D flow=build/r2 -D stage=eco --only
bench,gatesim,logic,timing,layout,decks,project --out build/signoff/r2eco``,
leaving out coverage and mutants, which pass at the same commit
(``build/signoff/fn_head``). Its verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        12 of 12 items passed, 45 s
    PASS  placement    3 of 3 items passed, 73 s
    PASS  structure    7 of 7 items passed, 92 s
    PASS  size         2 of 2 items passed, 93 s
    FAIL  antenna      0 of 1 items passed, 160 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 206 s
    FAIL  electrical   4 of 19 items passed, 207 s
    FAIL  crossings    4 of 9 items passed, 210 s
    FAIL  slack        37 of 39 items passed, 211 s
    PASS  corners      12 of 12 items passed, 214 s
    PASS  macros       11 of 11 items passed, 232 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  constrained  19 of 19 items passed, 391 s
    PASS  clocks       16 of 16 items passed, 392 s
    PASS  exceptions   3 of 3 items passed, 399 s
    PASS  sdc          23 of 23 items passed, 404 s
    PASS  gatesim      16 of 16 items passed, 536 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  routing      6 of 6 items passed, 854 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  rtl          7 of 7 items passed, 1154 s
    PASS  lvs          11 of 11 items passed, 1274 s
    PASS  drc          3 of 3 items passed, 1369 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    figures: bench_latency_cycles=11 bench_deadline_ns=20943 bench_cycles=80408 bench_sample_rate_ksps=20560 synth_cells=1.029e+05 die_area_um2=2.17e+06 core_area_um2=2.077e+06 cell_area_um2=8.4708e+05 wire_length_um=2.5356e+06 power_mw=15.445 period_ns=8.51 setup_slack_ns=0.16293 hold_slack_ns=-0.05662 timed_endpoints=16966 exceptions=12 excepted_endpoints=1936 max_delays_ns=73.51
    SIGNOFF FAIL baarn_rtt (not signed off): 22 passed; failed: crossings, antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults; not run: design, coverage, mutants

Setup slack is met in both modes at every corner. The hold misses are six
scan-data endpoints in the correlator, by at most 0.057 ns. Crossings
failed at first because the handshake registers carry the names of the
nets between units after flattening; with those names listed the check
passes (``build/signoff/r2eco_cdc``).

The project's skew script on the extracted ECO layout::

    check_clock_skew: slow spread 0.714 ns from 2.686 (u_correlator.u_lane[3].s1_low_re[3]$_DFF_P_/CLK)
      to 3.400 (u_replica_bank0.u_sram/A_CLK), FAIL
    check_clock_skew: fast spread 0.352 ns ... ok

The clock tree of commit 3968f93, run from the same placement in
``build/r3``, splits each of the five 16-load clock nets in two::

    cts: split clknet_0__098786_ with 16 loads into 2

so the fanout miss is mended in the scripts. That run had not finished
routing when this record was written, and was not judged.

DRC ran the kit's main rules without the extra rules, as a release of over
10,000 cells does, and found nothing. The record check needs
``runs/signoff.csv``, which only a whole run with ``--record`` writes, and
this run left coverage and mutants out.

Open after this run, each in ``signoff/pending``: the antenna ratio on two
rerouted nets, the SRAM read-data capacitance, the clock fanout and one SRAM
input slew, six hold endpoints, and clk_core skew at the slow corner. The
cause of the first three lies in the flow (the ECO's reroute has no antenna
repair of its own, and nothing buffers the SRAM outputs), not in the RTL.
