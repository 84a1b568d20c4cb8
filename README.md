# Baarn-RTT

Baarn-RTT is the round-trip timing engine of a Bluetooth LE channel-sounding
SoC. For each sounding step it captures 400 I/Q samples from the modem,
correlates them with a GFSK replica of the step's sequence at 8 lags and 4
quarter-sample phases, in 6 lanes, fits the correlation peak and writes a
32-bit time of arrival into a result SRAM that software reads over a
register port. It is hardened as one flat block, `baarn_rtt`, on IHP SG13G2
at 117.5 MHz, with five kit SRAMs.

![Routed and ECO'd layout of release 1.1.2, run 017](runs/figures/eco-017.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), the
review findings in [doc/design_review.rst](doc/design_review.rst), and the
hand-off views in [doc/integration.rst](doc/integration.rst).

## Release 1.1.2

Release 1.1.2 is release 1.1.1 laid out again with antenna diodes at the
SRAMs. It is commit fd3bd2b, signed off by run 017
([runs/017-antenna-diodes.rst](runs/017-antenna-diodes.rst)). Later
commits change documents and comments only.

* Antenna faults at the SRAMs. The kit's antenna deck, made strict so that
  a diode or driver protects a gate only from the layer that joins it
  (`make antenna`), finds 10 gates over the limit of 200 inside three
  SRAMs on release 1.1.1's GDS, the worst at 220 near capture bank 0's
  `A_CLK`. Sign-off's antenna check, OpenROAD's `check_antennas`, passes
  them, since it sees neither the SRAMs' own pin wires, which take up to
  41% of the limit, nor the gates inside. The global-route stage now puts
  an `sg13g2_antennanp` beside every SRAM input that no tie cell drives
  and every gate that an SRAM output drives (415 diodes), and the
  global-route and ECO stages add one wherever repair moves such a pin to
  a new net (`flow/diodes.tcl`).
* Antenna faults on ordinary nets. Where the router joins a gate to its
  driver only through a higher layer, the strict deck also finds gates on
  ordinary nets (one at 203 in this layout). The ECO stage runs the deck
  on its layout and puts a diode at each failing gate, up to twice
  (`scripts/antenna_rounds.sh`, `flow/eco_antenna.tcl`).
* The check. `make antenna` runs the strict deck on the final GDS and
  names the cell of each failing gate. `make antenna-tests` shows it
  failing on small layouts with a gate over the limit, one of them with a
  diode that only Metal2 joins, on broken reports and on a changed kit
  deck. Both run in `make signoff`.
* Flow details. Hold delay cells at the result SRAM stand at their pin,
  the ECO's clock lift buffers stand at their registers' centre, and the
  ECO sizes up the driver of a clock leaf whose slowest pin passes 0.18 ns
  at the slow corner, such as lane 2's leaf of six registers over 900 um,
  to keep the clock slew at the typical corner under 150 ps.

Run 017 ran `make signoff THREADS=8 SIGNOFF_JOBS=8` in a fresh clone of
fd3bd2b with an empty build folder and an empty `HOME`. The first call
built the flow, the views and the checks' inputs and then stopped after
the builds with no process left and no error in its log (82 min). A
second call in the same folder found every stage up to date and ran the
rest (33 min). It gave `SIGNOFF PASS baarn_rtt: 28 passed; not
applicable: lock, frozen, rebuilt, levels, faults, record` and `make
signoff: every check passed`, with the strict antenna check and its tests,
and every other project script, passing. The clone has no locked limits
beside it, so lock was not applicable there. `signoff run
signoff/baarn_rtt.toml --release` on a build of the same files beside the
locked limits gave `SIGNOFF PASS baarn_rtt: 30 passed; not applicable:
frozen, rebuilt, levels, faults`, lock and record included. Setup is met by +0.007 ns, on capture bank 0's read
path to `derot_in_i[7]`, whose read-data nets now also carry the diodes of
the gates that they drive. Release 1.1.1's worst path had +0.067 ns.

| Target | Limit | Release 1.1.2 (run 017) | Release 1.1.1 (run 016) |
| --- | --- | --- | --- |
| Antenna ratio, strict deck on the GDS | 200 (kit's rules) | no gate over the limit | 10 gates over, worst 220 (rebuilt in run 017) |
| Setup, both modes, every corner | met | +0.007 ns (sign-off) | +0.067 ns |
| Hold, both modes, every corner | met | +0.066 ns (sign-off) | +0.073 ns |
| Clock pin slew at typical | 150 ps | 135.4 ps | 141.9 ps |
| Stage balance, extracted ECO layout | within 1.5 ns | 0.980 ns over s1 to s11 (s11 5.748 ns) | 0.980 ns over s1 to s11 |
| Skew on clk_core, extracted ECO layout | 0.6 ns | 0.440 ns slow, 0.242 ns fast | 0.474 ns slow, 0.232 ns fast |
| Static IR drop | 3% per rail | 0.067% | 0.067% |
| Power on the workload, typical | | 14.84 mW (clock group 7.99) | 14.87 mW (clock group 8.02) |
| Cells | about 31,000 (estimate); planned 50,304 | 50,895 logic cells, 3,804 scan flops (sign-off size); 548 antenna diodes, 422 of them at the SRAMs and failing gates | 50,895 logic cells, 3,804 scan flops; 139 antenna diodes |
| Die, pins, pin order | those of release 1.1 | unchanged | unchanged |

Closed for release 1.1.2: the antenna faults of release 1.1.1's GDS and
their check, seen to fail on bad inputs; the sign-off and every project
check on the new database, in the closing run from an empty build folder;
CI (`.ci/run`) at fb4c310, which differs from fd3bd2b in documents and
comments only, in 627 s.

Open for release 1.1.2: the strict deck is the project's own check, so
sign-off does not hold it. It runs in `make signoff` and in the ECO stage,
not in CI, which runs the flow only to placement. Faults on ordinary nets
depend on how the router joins each gate, so any new route can bring one,
and only those two runs catch it. The rest of release 1.1.1's open items
stand.

## Release 1.1.1

Release 1.1.1 is release 1.1's function with one defect mended, laid out
once from the project's RTL. It is commit ab0e24c, signed off by run 016
([runs/016-release-1.1.1.rst](runs/016-release-1.1.1.rst)).

* Counting after arming. A step whose first sample was accepted before
  `CTRL.ARM` went from 0 to 1 used to count in the new run: its sample 399
  raised STEP_COUNT, its result raised RESULT_COUNT, and the next step of
  the new run took a result index past entry 0. Now each bank pair keeps a
  flag, set with the step's first sample and cleared by arming, which gates
  both counts, and the engine disarms itself after the sample 399 that
  brings STEP_COUNT to 256. Such a step still completes, writes its entry
  at the index that it took and sets `EVENTS.DONE`. The interface and
  specification state the rule. Bench runs `rearm_capture`, `rearm_result`
  and `rearm_wrap` fail on release 1.1's RTL (STATUS `00020002`, `00010002`
  and `00010003` where `00010001` is due) and pass on 1.1.1.
* Stage balance on 11 stages. The stage-balance script now takes the result
  SRAM's `A_DIN`, `A_ADDR`, `A_WEN` and `A_MEN` pins as stage s11, and the
  check requires every stage from s1 to s11. Earlier releases were measured
  on s1 to s10 only. On the first 1.1.1 layout s11 measured 8.039 ns
  against 5.673 to 6.748 ns for the other stages, because hold repair had
  put 2.2 ns of delay cells on the sum's carry paths, and without them the
  sum's weak drivers on long wires still took it to 7.758 ns. The flow now
  puts that hold delay on the short branches and repairs the paths into
  `A_DIN` to the stage limit under a maximum delay set for that repair
  alone (`balance_result_stage` and `speed_result_stage` in
  `flow/setup.tcl`, called in the clock-tree, global-route and ECO
  stages). s11 is 6.180 ns on the extracted layout of run 016.

Release 1.1's replica table is now in the RTL, model and cases, so the
flow builds 1.1.1 from the project itself, on release 1.0's floorplan, with
every signal pin at release 1.1's place, layer and size
(`flow/pins_1.1.txt`). Ports, pins, pin order and outline are release
1.1's. The clock tree, the timing models and the insertion delays are new,
so a top built with release 1.1 must read the 1.1.1 views
([doc/integration.rst](doc/integration.rst)).

Run 016 ran `make signoff THREADS=8 SIGNOFF_JOBS=8` in a fresh clone of
ab0e24c with an empty build folder and an empty `HOME`, in one piece (51
min). It gave `SIGNOFF PASS baarn_rtt: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record` and `make signoff: every check passed`, so
every project script passed on the 1.1.1 database: scan shift through all
8 chains, four-state simulation of the RTL and the netlist, floorplan,
supply, scan chains, fanout, constraints in both modes, skew and stage
balance on the placed design and the extracted ECO layout, the model, case
and bias checks, the view read-back with both modes' models, and each
check's bad-input tests. `signoff run signoff/baarn_rtt.toml --release` on the same build
gave `SIGNOFF PASS baarn_rtt: 30 passed; not applicable: frozen, rebuilt,
levels, faults` in 565 s. Four earlier 1.1.1 layouts (016a to
016d in the run record) each failed one check and led to a flow fix: scan
chain 7 ended on the first stage of the core-in-reset synchronizer
(crossings), and three times s11 ran long, first with hold delay cells on
the carry paths and then with weak drivers left on its long wires.

| Target | Limit | Release 1.1.1 (run 016) | Release 1.1 (run 013) |
| --- | --- | --- | --- |
| Counts after arming | steps started since arming only | `rearm_capture`, `rearm_result`, `rearm_wrap` pass | miss (STATUS `00020002`, `00010002`, `00010003`) |
| Setup, both modes, every corner | met | +0.067 ns (sign-off) | +0.047 ns |
| Hold, both modes, every corner | met | +0.073 ns (sign-off) | +0.071 ns |
| Stage balance, extracted ECO layout | within 1.5 ns | 0.980 ns over s1 to s11 (s11 6.180 ns) | 1.057 ns over s1 to s10 only |
| Skew on clk_core, extracted ECO layout | 0.6 ns | 0.474 ns slow, 0.232 ns fast | 0.427, 0.200 ns |
| Fanout after placement | at most 20 | no net over 20 | no net over 20 |
| Static IR drop | 3% per rail | 0.067% | 0.068% |
| Power on the workload, typical | | 14.87 mW (clock group 8.02) | 16.58 mW (9.74) |
| Latency, deadline | 20 cycles, 24,000 ns | 11 cycles, 20,943 ns | the same |
| Cells | about 31,000 (estimate); planned 50,304 | 50,895 logic cells, 3,804 scan flops (sign-off size) | 50,419, 3,802 |
| Die, pins, pin order | those of release 1.1 | the same outline, and every pin at release 1.1's place from `flow/pins_1.1.txt` | |

Closed for release 1.1.1: the counting mend, with the interface and
specification stating the rule and three bench runs seen to fail on
release 1.1's RTL; the stage check on 11 stages, seen to fail on a report
without s11, on one with s11 too short and on a database whose `A_DIN`
pins are cut off (`make flow-tests`); the sign-off and every project check
on the new database, in one closing run from an empty build folder; the
views, shift-mode models included, read back; CI (`.ci/run`) at ab0e24c.

Open for release 1.1.1: nothing that sign-off or a target of the
specification holds. The clock insertion delays differ from release 1.1's
(`clk_core` 2.55 to 2.98 ns at slow against 2.73 to 3.12 ns, see
[doc/integration.rst](doc/integration.rst)), which no target holds but a
top built with release 1.1 must take in. The bench does not put a sample
399 or a result write into the arming cycle itself; the capture unit test
covers the first of these. The known weaknesses and unchecked items of
release 1.0 below stand, except the replica bias, which release 1.1
removed. The three mutants that survive the bench are those of run 011.

## Release 1.2 (in progress, deferred)

Release 1.2 is a low-power build of release 1.1's function, meant as a
drop-in replacement with the same ports, pin shapes, pin order, outline and
clock insertion seen from the top. It is NOT signed off, and its work is
deferred behind release 1.1.1. Its RTL and scripts are the files in `lp/`,
laid over a copy of the project in `build/lp/src`. The 1.2 copy of the
capture unit carries the 1.1.1 mend, and its bench runs (`make lp-sim`)
and function sign-off in CI pass with the three new runs. Its layout has
not been run again since the mend: `make lp-flow`, `lp-prepare` and
`lp-signoff` compare it with release 1.1's database
(`build/eco1/flow/eco1.odb`, and `eco/insertion_1.1.txt`), which this tree
no longer builds. At commit 143e819 they run as recorded below.

Release 1.1's clock network takes 9.74 of its 16.58 mW, most of it in
`sg13g2_buf_16` cells ahead of the clock gates that toggle every cycle
(`scripts/power_table.py`, run 014's record). Release 1.2 changes the RTL
and the clock tree:

* Clock gates for every stage whose inputs move only after a sample or a
  replica read, so 86 flops remain ungated against 316. Every register is
  equal to release 1.1's by proof or listed with its reason in
  `lp/registers.txt` (`make lp-registers`).
* A clock tree of `sg13g2_buf_4` and `sg13g2_buf_8` without latency
  balancing or dummy loads, balanced by branches behind the gates, and a
  root delay that keeps each clock's insertion at release 1.1's
  (`lp/flow/cts.tcl`, specification section Clock tree of release 1.2),
  trimmed again on the extracted layout by the ECO (`lp/flow/eco.tcl`).

Its last closing run, run 015 at commit e3a8ca5
([runs/015-closing-run.rst](runs/015-closing-run.rst)), gave `SIGNOFF
FAIL: 26 passed; failed: frozen, antenna, slack, clocks` for
`baarn_rtt_lp`. Frozen, slack and clocks failed only because their
`signoff/pending` rows had nothing left under them, so those rows are
gone; antenna is a real miss:

| Target | Limit | Release 1.2 (run 015) | Release 1.1 (run 015) |
| --- | --- | --- | --- |
| Power on the workload | at most 11.5 mW | 9.49 mW (clock group 3.71) | 16.58 mW (clock group 9.74) |
| Setup, both modes, every corner | met | +0.101 ns | +0.047 ns |
| Hold, both modes, every corner | met | +0.096 ns | +0.071 ns |
| Clock pin slew at typical | 150 ps | 140.5 ps | 109.0 ps |
| Pins, pin order, outline | those of release 1.1 | met (frozen check) | |
| Antenna ratio | kit's rules | 1 net over (mdm_seq[55], 398 against 200) | met |
| Mean clock arrival, clk_core slow / fast | within 0.1 ns of 3.23 / 1.40 ns | 3.142 / 1.310 ns | 3.226 / 1.405 ns |
| Mean clock arrival, clk_reg slow / fast | within 0.1 ns of 0.93 / 0.40 ns | 0.943 / 0.393 ns | 0.933 / 0.402 ns |
| Models' insertion, clk_core fast | within 0.1 ns of 1.201 to 1.414 ns | 1.166 to 1.297 ns | 1.201 to 1.414 ns |
| clk_core skew | at most 0.6 ns | 0.301 ns | 0.326 ns |
| Static IR drop | at most 3% | 0.070% | 0.068% |

Closed for release 1.2 in run 015: the power table of release 1.1 and its
script, seen to fail on bad inputs; the RTL changes, with the register
compare and the bench, coverage and mutants on the 1.2 RTL before layout
(mutants 28 of 30, control 18 of 20); the power target (9.49 mW); the
sign-off configuration with the locked limits; pins, pin order and outline
of release 1.1; setup, hold and clock-pin slew; the insertion check against
release 1.1, seen to fail on bad inputs. DRC with the kit's extra rules
passed on run 015's 1.2 GDS (4,538 s, density not held by those rules).

Open for release 1.2, each a row of `signoff/pending`:

* `baarn_rtt_lp:antenna`: the ECO's hold repair put a delay cell at the
  input of a port buffer 237 um from its pin, and its gate fails the ratio
  on that Metal2 run. Marking the input ports' nets do-not-touch during
  the hold repair did not keep the cells off them (run 015c); the fix
  should address the port buffer's place.
* `lp_insertion_models`: the fast model's latest `clk_core` arrival is
  0.117 ns early, since the 1.2 tree spreads 0.131 ns against 0.212. A
  development ECO run on run 015's routed database (run 015a) sized one
  first-split buffer and then passed the insertion check at both corners,
  the thinnest figure being `clk_reg`'s slow model minimum at +0.098 ns.

Not run on 1.2: the project's checks on its database (`make lp-checks`), a
passing closing sign-off, DRC with the extra rules on a GDS with the root
trim, and the `--release` run. Two new mutants survive the locked bench:
`rep_live` held open in a lane, and the spine word's load with `data_take`
stuck at 0, which misses only replica word 0, kept at zero by release 1.1's
table. Neither changes a port.

## Release 1.1

Release 1.1 is commit 60f9e53, signed off by run 013
([runs/013-closing-run.rst](runs/013-closing-run.rst)). It changes the
replica table as a functional ECO on release 1.0's routed database (review
finding R16 and rows E1 to E5 of
[doc/design_review.rst](doc/design_review.rst)). It changes 24 table
entries, so that every replica phase correlates with the same gain, and
leaves replica word 0 zero, because the waveform's start reached it only on
the late side of the peak. The RTL, model, case and test changes are the
patch `eco/replica_table.patch`, which make applied to a copy of the project
in `build/eco1/src`. The ECO stage replaced the next-state cone of the 32
replica word registers in release 1.0's database, with every port, pin,
clock-tree cell and clock wire kept, and `signoff/baarn_rtt_eco1.toml`
signed it off with the same locked limits and a `[frozen]` table. The
patch is now part of the RTL, model and cases, so the patch, the ECO make
file (`eco/eco1.mk`), the ECO stages (`flow/eco1_*.tcl`,
`scripts/eco_registers.tcl`, `scripts/eco_design.py`) and
`signoff/baarn_rtt_eco1.toml` stay in the tree outside the build and CI.
They run at commit 143e819, where `make signoff` builds release 1.0 and
then release 1.1 by the ECO, as run 015 did.

Run 013 ran `make signoff THREADS=8 SIGNOFF_JOBS=8` in a fresh clone at
60f9e53 from an empty build folder, in one piece (2 h 47 min). It gave
`SIGNOFF PASS baarn_rtt: 29 passed`, then `SIGNOFF PASS baarn_rtt_eco1: 30
passed` with frozen included (ports, pins, pin order, outline and clock
tree unchanged), and `make signoff: every check passed`, so every project
script passed on both databases, the bias check included. `signoff run
signoff/baarn_rtt_eco1.toml --release` on the same build gave
`SIGNOFF PASS baarn_rtt_eco1: 31 passed; not applicable: rebuilt,
levels, faults`. Run 012 records how the table was chosen and how the ECO
stages were developed, and its ECO database is the same as run 013's.

Bias over 2,000 random model steps (`make replica-bias-check`, runs 012 and
013):

| Seed | Release | RMS (quarter samples) | Largest | Mean | Most peaks on one phase |
| --- | --- | --- | --- | --- | --- |
| 1 (the measure) | 1.0 | 1.059 | 2.129 | +0.180 | 100.0% (t = 2 mod 4) |
| 1 (the measure, run after the choice) | 1.1 | 0.221 | 0.862 | +0.009 | 39.1% |
| 2 to 9 (choice of table), worst seed in each column | 1.1 | 0.219 | 0.946 | +0.019 | 39.3% |
| target | | at most 0.5 | at most 1.5 | | at most 50% |

Closed for release 1.1:

* The bias targets, on seed 1 run after the table was chosen on seeds 2
  to 9 (table above), and their check in `make signoff` and CI, seen to
  fail on the release 1.0 table.
* The register compare: exactly the 32 replica word registers differ, by
  proof over all 12,545 compare points, and no clock-gate enable or
  correlator register.
* The ECO stage on release 1.0's database: 1,393 cells added and 611
  removed by the cone replacement, 84 hold delay cells and one gate sized
  up by repair, every clock wire, clock-tree cell and register where it
  was, 0 route violations.
* Sign-off of `baarn_rtt_eco1` and every project check of release 1.0
  run again on the ECO database in folders of their own, the 1.1 views
  with shift-mode models read back, in the closing run from an empty
  build folder.
* The release bars on the closing build.
* CI (`make ci`) on 60f9e53 in a fresh clone with an empty `HOME`, 19
  minutes at 4 threads.

Open for release 1.1: nothing that sign-off or a target of the
specification holds. The known weaknesses and the unchecked items of
release 1.0 below stand for release 1.1 too, except the replica bias,
which release 1.1 removes. The bias is checked on the model, which the
bench holds bit-exact to the RTL on the patched cases, and not on the
netlist by itself.

| Target | Limit | Release 1.1 (run 013) | Release 1.0 (run 011) |
| --- | --- | --- | --- |
| Bias, seed 1: RMS, largest, most peaks on one phase | 0.5, 1.5 quarter samples, 50% | 0.221, 0.862, 39.1% | 1.059, 2.129, 100.0% (run 012) |
| Setup, both modes, every corner | met | +0.047 ns (sign-off) | +0.050 ns |
| Hold, both modes, every corner | met | +0.071 ns (sign-off) | +0.061 ns |
| Skew on clk_core | 0.6 ns | 0.427 ns slow, 0.200 ns fast, extracted ECO layout | 0.428, 0.200 ns |
| Stage balance | within 1.5 ns | 1.057 ns, extracted ECO layout | 1.067 ns |
| Fanout after placement | at most 20 | no net over 20 on the ECO database | 8 |
| Static IR drop | 3% per rail | 0.068% | 0.055% |
| Latency, deadline, sample rate | 20 cycles, 24,000 ns, 8,000 ksps | 11 cycles, 20,943 ns, 20,560 ksps (bench run burst) | the same |
| Cells | about 31,000 (estimate); planned 50,304 | 50,419 logic cells (sign-off size) | 50,288 |
| Die, pins, pin order, clock tree | those of release 1.0 | unchanged (sign-off frozen) | |

## Release 1.0

Release 1.0 is commit 30017f2, signed off by run 011
([runs/011-release.rst](runs/011-release.rst)). A `make signoff` from an
empty build folder in one piece gave `SIGNOFF PASS baarn_rtt: 29 passed`
with every script of the project's own passing, and `signoff run
signoff/baarn_rtt.toml --release` on the same build gave `SIGNOFF PASS
baarn_rtt: 30 passed`.
Commits up to 143e819 add release 1.1 and change the project's checks,
make files and documents, but none of release 1.0's RTL, model, cases,
bench or stage scripts. Runs 012, 013 and 015 rebuilt release 1.0 from an
empty build folder, at commits 7914286, 60f9e53 and e3a8ca5, and signed it
off again with every sign-off figure as in run 011. Release 1.1.1 changes
the RTL, so release 1.0 is built at commit 143e819 or earlier. Their skew script printed 0.199 ns at the
fast corner, where run 011's printed 0.200 ns. The RTL is frozen at commit 166aea5.
Figures below name their run (`runs/`) and commit. The block is flat, so no
timing across levels applies.

Closed:

* Specification, interface, integration notes, reference model and review
  table (R1 to R16).
* Full RTL at 6 lanes (the lane count nearest the planned size, run 001),
  bit-exact against the model in all eight bench runs.
* Each kind of ECO edit of runs 005 to 008 is made in its own stage (runs
  009 to 011): placement buffers every port and fixes each SRAM's
  read-data gates and registers against its pins, and the clock tree is
  built on a clock wire RC taken from extraction. The ECO lifts no clock
  leaf and buffers no port or SRAM pin. It sizes up 10 gates and adds 8
  hold buffers.
* Sign-off on run 011, every check that applies: lock, design, bench,
  coverage, mutants, gatesim, size, structure, equiv, rtl, crossings,
  placement, macros, grid, routing, antenna, parasitics, corners, slack,
  clocks, electrical, constrained, exceptions, sdc, power (16.56 mW), ir,
  drc (main rules), lvs, goals and, at the release, record. Setup is met at
  +0.050 ns and hold at +0.061 ns in both modes at every corner.
  `runs/signoff.csv` held run 010's figures, which run 011 repeats, until
  run 016 wrote release 1.1.1's into its `baarn_rtt` rows.
* The project's own checks in the same run: scan shift through all 8
  chains, four-state simulation of the RTL and the netlist, floorplan,
  supply, scan chains, fanout, stage balance on the placed design and on
  the extracted ECO layout, clk_core skew on the tree and on the extracted
  ECO layout, the hand-off view check, and the checks' bad-input tests.
* Hand-off views from `make handoff`: GDS, LEF, Liberty and SPEF at the slow
  and fast corners, netlist, nominal SPEF, SDC by mode and the pin order,
  read back as the top level would
  ([doc/integration.rst](doc/integration.rst)).
* A fresh clone passes `make ci` with an empty `HOME` (run 011's record).
* `signoff/pending` is empty. The planned size is the 50,304 logic cells of
  the built 6 lanes, beside the requirements' estimate of about 31,000
  ([doc/specification.rst](doc/specification.rst)).

Open: nothing that sign-off or a target of the specification holds. The
known weaknesses below stand.

Known weaknesses:

* The replica table biases the fitted time (R16): `make replica-bias` gives
  an RMS error of 1.059 and a largest error of 2.129 quarter samples over
  2,000 random model steps (seed 1, run 012). Release 1.1 changes the table
  and replica word 0 and brings it within its targets (run 013).
* The clock tree's estimate still differs from extraction by about 0.08 ns
  from register to register (standard deviation), and by 0.2 ns on the
  leaves of the replica word register (run 010's layout, which run 011
  repeats).
* The read-data gates under the pins of a bank pair drive the half span to
  the shared register, and only the ECO sizes them. The worst read path,
  from capture bank 0, has +0.109 ns on the extracted ECO layout after the
  ECO, short of its 0.15 ns repair margin (run 011).
* Three mutants survive the testbench (run 011), each read as invisible at
  the ports (see Verification).
* The timing models' arc values are not compared with sign-off's timing of
  the layout. The view check holds their ports and arcs and the order of
  the two corners' insertion delays.

Not checked:

* DRC ran without the kit's extra rules, as a release of over 10,000 cells
  does, so density was not checked. The SRAMs are black boxes to DRC and
  LVS.
* The IR figure feeds the grid at every TopMetal1 strap, so it is a lower
  bound until the top level gives the real feed points.
* Sign-off's comparison of the RTL with the netlist rests 582 of 12,527
  compare points (lane products) on 20,000 random cycles rather than a
  proof, and it and equivalence compare with scan off. The scan outputs are
  covered by the scan shift simulation.
* Sign-off's crossing search leaves out shift mode, which only shifts the
  chains.

RTL freeze is declared at commit 166aea5. The die outline that 53%
utilization gives at freeze is 2,946.16 by 736.54 um (2,169,965 um2), 4:1,
with a core of 2,922.72 by 710.64 um, and the floorplan script builds that
outline whatever the synthesized area.

## Targets

Release 1.1.2's figures, from run 017 at commit fd3bd2b unless the row says
otherwise.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Peak-to-timestamp latency | at most 20 cycles | 11 cycles | 017, fd3bd2b |
| Step deadline | at most 24,000 ns | 20,943 ns | 017, fd3bd2b |
| Sustained sample rate | at least 8,000 ksps | 20,560 ksps over bench run `burst`, a finite burst whose first steps fill both bank pairs; 19,239 ksps in a long burst (2,443 cycles a step at 6 lanes, specification) | 017, fd3bd2b |
| SRAM area | at least 412,000 um2 | 412,060 um2 | 017, fd3bd2b |
| Setup, both modes, every corner | met | +0.007 ns at slow (sign-off) | 017, fd3bd2b |
| Hold, both modes, every corner | met | +0.066 ns (sign-off) | 017, fd3bd2b |
| Port budgets | modem in 40%, ready, done and interrupt out 45%, register port 50% | set in the SDC of both modes and met within the slack above (sign-off sdc and slack) | 017, fd3bd2b |
| Skew on clk_core | 0.6 ns | 0.440 ns slow, 0.242 ns fast, extracted ECO layout | 017, fd3bd2b |
| Stage balance | within 1.5 ns | 0.980 ns over s1 to s11 on the extracted ECO layout, 1.433 ns placed | 017, fd3bd2b |
| Fanout after placement | at most 20 | no net over 20 | 017, fd3bd2b |
| Static IR drop | 3% per rail | 0.067% VDD, 0.059% VSS, fed at every TopMetal1 strap | 017, fd3bd2b |
| Antenna ratio, strict deck on the GDS | 200 (kit's rules) | no gate over the limit (`make antenna`) | 017, fd3bd2b |
| Cells | about 31,000 (estimate); planned size 50,304 | 50,895 logic cells (sign-off size) | 017, fd3bd2b |
| Die | 4:1 at 53%, at most 2,170,000 um2 | 2,946.16 x 736.54 um (2,169,965 um2), 61.2% with the cells after the ECO | 017, fd3bd2b |

## Verification

The bench (`tb/baarn_rtt_tb.sv`) is written from the specification and
reads the model's cases in `tests/cases/`. Its eleven runs take about 6 s
together (`make sim`, 5.2 s at commit 14d319c): the 8 MS/s workload, a
burst, each reset alone in mid-traffic, the register map with reads meeting
the result write, framing errors, the corner cases, steps until the
sample 399 that brings STEP_COUNT to 256 disarms the engine, and arming
again while a step is captured, while a step waits for its result, and
right after the self-disarm with two results pending (`rearm_capture`,
`rearm_result`, `rearm_wrap`). The three re-arming runs fail on release
1.1's RTL and pass on 1.1.1. Sign-off's function checks on 1.1.1 (`signoff
run --only lock,design,bench,coverage,mutants` at commit
3ebc2c2, and again in run 016) pass: coverage 99.7% of lines and 99.3% of
branches, and 28 of 30 mutants caught (19 of 20 in control logic). The
three survivors are those of run 011, each read as invisible at the ports:

* lane 4's enable for point 34 in the last pass: the peak search ignores
  that lane in that pass, and the lane's value is overwritten before use;
* the capture write enable without its reset: at most one write at the first
  edge of a core reset, into a bank that every step rewrites before it is
  read;
* the register file's half select loaded on other accesses too: the held
  address is stable for a cycle before every access, so the value is the
  same.

Further checks of the project's own: `make scan-sim` (all 8 chains),
`make four-state` (no control output unknown after reset, RTL and netlist),
`make flow-checks` and `make flow-tests` (each check seen to fail on a bad
input), the skew and stage-balance scripts, the hand-off view check
with `make handoff-tests`, and the strict antenna check of the GDS with
`make antenna-tests`.

## Using the repository

You need the tools installed on this machine: Yosys with `read_slang`,
OpenROAD, KLayout, Verilator 5, Icarus Verilog 13, Python 3.11, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` with the flow platform in `$FLOW_HOME/platforms/ihp-sg13g2`,
and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run signoff/baarn_rtt.toml` counts as signed off.

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, the case and bias checks (the bias check
also seen to fail on the release 1.0 table), `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks and the stage balance on 11 stages, `signoff run --early` on the
placed database, and for release 1.2 `signoff run
signoff/baarn_rtt_lp.toml --only lock,design,bench,coverage,mutants` on its
copy. `.ci/run` passed in a fresh clone of commit ab0e24c with an empty
`HOME` in 678 s at 4 threads, beside a sign-off run.

Sign-off's `lock` check compares `signoff/*.limits.toml` with the locked
copies that are kept beside the project. A checkout without them, such as
a fresh clone on its own, gets `lock` as not applicable and runs every other
check, so its `make signoff` prints one check fewer (`28 passed` for
`baarn_rtt` where run 011 printed 29).

Other targets:

| Target | What it does |
| --- | --- |
| `make sim` | every bench run in Verilator |
| `make unit-C unit-D` | unit tests of each RTL unit |
| `make model-test cases-check` | the model's self-test, and the committed cases against a fresh run |
| `make synth floorplan pdn place` | the flow up to that stage, each stage saving its database in `build/flow` |
| `make flow-checks` | floorplan, supply, scan plan and fanout checks on the placed design |
| `make flow-stages flow-stages-eco` | stage balance of s1 to s11 on the placed design, or on the extracted ECO layout |
| `make replica-bias` | the fitted time's error over random model steps (review finding R16), outside CI |
| `make flow-tests` | each flow check run once on a bad input, where it must fail |
| `make cts grt drt final eco` | the flow from placement through the clock tree, global and detailed routing, the final views and the ECO |
| `make handoff` | GDS, LEF, both modes' Liberty and SPEF at the slow and fast corners, netlist, SPEF, SDC by mode and pin order, in `build/flow/handoff`, then read back as the top level would |
| `make handoff-tests` | the view check run on five broken views, where it must fail |
| `make antenna antenna-tests` | the kit's antenna deck, made strict, on the ECO'd GDS, and the check seen to fail on small bad layouts, broken reports and a changed kit deck |
| `make scan-sim four-state` | the scan shift simulation through every chain, and the four-state simulation after reset |
| `make replica-bias-check replica-bias-tests` | the bias check at `REPLICA_BIAS_SEED` (default 1), and the same check seen to fail on the release 1.0 table |
| `make lp-copy lp-sim lp-registers` | a copy of the project with `lp/` laid over it in `build/lp/src`, its bench runs, and the register compare of the 1.1.1 and 1.2 netlists |
| `make lp-flow lp-prepare` | the 1.2 flow in its copy, then its views (shift models and insertion check included) and every project check on its database; the insertion check and sign-off compare with release 1.1's database, which only commit 143e819 builds |
| `make lp-compare` | release 1.1's and 1.2's sign-off figures side by side (`scripts/compare_reports.py`), which `make lp-signoff-run` also writes |
| `make lp-power-estimate` | a power estimate of the 1.2 clock-tree database on the RTL workload's activity |
| `make lp-signoff-run lp-power-table` | the sign-off run of `baarn_rtt_lp` and the power table of its report |
| `make signoff` | release 1.1.2 from a clean checkout: the flow to the ECO'd GDS, its views, every project check and `signoff run signoff/baarn_rtt.toml --record` |

`build/` can be a link to a cache folder. Stages are redone when the content
of their inputs changes, and `THREADS` (default 4) is pinned so that runs
repeat exactly.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `rtt_tables.svh` is generated |
| `model/` | reference model, table and case generators |
| `tests/cases/` | stimulus and expected results written by `model/gen_cases.py` |
| `tb/` | the self-checking testbench |
| `tests/unit/` | unit tests of the RTL |
| `tests/dft/` | the scan shift and four-state benches, and their bad inputs |
| `tests/flow/`, `tests/handoff/`, `tests/antenna/` | bad inputs on which the flow, view and antenna checks must fail |
| `sdc/` | constraints by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and release 1.1's pin table; `eco1_*.tcl` are release 1.1's ECO stages, outside the build |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations (`baarn_rtt.toml` for the project's release, now 1.1.2; `baarn_rtt_eco1.toml` for release 1.1 at commit 143e819; `baarn_rtt_lp.toml` for 1.2), locked limits and open items |
| `eco/` | the release 1.1 patch and its make file, outside the build, and release 1.1's clock insertion |
| `lp/` | release 1.2's RTL, clock-tree and ECO scripts, laid over a copy of the project, and its register list |
| `tests/lp/`, `tests/power/`, `tests/power_table/`, `tests/insertion/` | bad inputs on which the register compare, power estimate, power table and insertion check must fail |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, design review and integration notes |
