# Baarn-RTT

Baarn-RTT is the round-trip timing engine of a Bluetooth LE channel-sounding
SoC. For each sounding step it captures 400 I/Q samples from the modem,
correlates them with a GFSK replica of the step's sequence at 8 lags and 4
quarter-sample phases, fits the correlation peak and writes a 32-bit time of
arrival into a result SRAM that software reads over a register port. It is
hardened as one flat block, `baarn_rtt`, on IHP SG13G2 at 117.5 MHz, with
five kit SRAMs. The block is flat, so no timing across levels applies.

![Placed layout](runs/figures/place.png)

The design is specified in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Status

@STATUS@

## Targets

@TARGETS@

## Using the repository

You need the tools installed on this machine: Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog 13, Python 3.11, the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2` with the flow platform in `$FLOW_HOME/platforms/ihp-sg13g2`,
and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run signoff/baarn_rtt.toml` counts as signed off.

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants`, the flow
through placement with its checks, and `signoff run --early` on the placed
database. Other targets:

| Target | What it does |
| --- | --- |
| `make sim` | every bench run in Verilator |
| `make unit-C unit-D` | unit tests of each RTL unit |
| `make model-test cases-check` | the model's self-test, and the committed cases against a fresh run |
| `make synth floorplan pdn place` | the flow up to that stage, each stage saving its database in `build/flow` |
| `make flow-checks` | floorplan, scan plan, stage balance and fanout checks on the placed design |
| `make flow-tests` | each flow check run once on a bad input, where it must fail |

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
| `sdc/` | constraints by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface and design review |
