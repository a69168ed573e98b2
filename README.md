# Celery-HSUM

Celery-HSUM is one Fourier-domain acceleration search engine of a pulsar
search processor: a drift-template correlator and a harmonic summer behind a
256-bit AXI4 master. It reads spectrum tiles from memory, correlates every
bin window against up to 32 drift templates, writes the frequency/drift
power plane back, then reads strips of that plane, sums 1, 2, 4 and 8
harmonics of every fundamental and reports the sums over threshold on its
candidate stream. It is one flat block in ASAP7, built with
OpenROAD-flow-scripts for 1.0 GHz at SS, 0.63 V and 100 C.

![Routed layout of release 2.1 (run R26), cells coloured by unit, with a key to the units, the AXI and ctl_clk bands, the SRAM roles, the spare-cell groups and the pin groups](runs/images/r26-release-2.1.png)

## Releases

Release 2.1 is commit `a9aeabc`: release 2.0 with the plane packer's abort
mended, and a timing ECO that routes its rounds clean. Run R26 built it in
a clean clone beside the locked files, from an empty `build/`, on 8
threads, and gave SIGNOFF PASS on `signoff/celery_hsum.toml` with
`--record` and with `--release`. Its stages up to the final report ran at
`9f748a5`, whose inputs to those stages equal the release's (of the files
that they read, only `flow/eco.tcl` and the Makefile's timing-ECO recipe
differ), and gave the same databases as run R25. The timing ECO started
there three times as it was mended; at `04b1ae0` its rounds routed clean
and missed setup by 2.3 ps, and the third repair round that `a9aeabc`
adds for such a miss ran in the same build with the recipe's commands,
since the Makefile is not among the ECO stamp's inputs (run R26's
record).

Release 2.0 is commit `f66719c`: ECO 1's read QoS in the RTL, the SRAM
clocks gated by their access, the AXI ready inputs reaching only a few
flops, the outline of the RTL freeze fixed in the flow settings, and a
timing ECO whose hold repair aims above the flow margin (runs R22 and R24;
its build folder started from R22's). Its RTL has the abort fault that
release 2.1 mends. Release 1.2 is commit `7a208e1`: release 1.1's database
with ECO 1 in metal (run R18).

Each release builds from its own commit: clone the repository next to the
locked files of its time, `git checkout` the commit, and run `make signoff
SIGNOFF_ARGS=--record` with an empty `build/` (about 4 hours), then
`--release`. Release 2.1 is `a9aeabc` (run R26), release 2.0 `f66719c` (runs
R22 and R24), release 1.2 `7a208e1` (run R18), release 1.1 `98b0480` (runs
R15 and R16) and release 1.0 `75fc25e` (run R09). Release 2.1 ran on 8
threads, releases 1.1 to 2.0 on 7 and release 1.0 on 8, each its
Makefile's default. The locked files now hold only the limits, and
`signoff lock` passes at each of these commits.

The metal-ECO tools stay outside the build and CI: `scripts/eco_routes.py`
lists the nets, cells and connections that differ between two routed DEFs
of the block, and `scripts/eco_picture.py` draws a region of one with
chosen cells and nets. They decided ECO 1 in run R17 (at `db15569`) and run
at `a9aeabc` on run R26's DEFs (its record). Release 2.1 needed no metal
change: its RTL change went through a new run.

## Release 2.1

Changes against release 2.0, each with its reason and run:

* Plane packer (`12a7ef8`): an abort (the job's first B or R error, or
  `ctl_rst_n` alone) that fell in the cycle in which the packer completed
  a write burst left that burst planned, held back only by the abort
  level. The burst's AW went out when the next job or bad packet started,
  after the aborted job's record; with a correlation job next, that job's
  W beats completed it and the block hung. The walker now ends at the
  abort, so a burst not yet handed to the AW pin registers is dropped (see
  Celery-HSUM block specification, section Errors).
* Bench: the `axi_err` run ends with an abort-window phase on the case
  `abort` (see Design review, verification notes). It fails on release
  2.0's plane packer in all 18 sweeps and passes on release 2.1.
* Documents: the minimum reset length (16 cycles of each clock, 40 ns at
  the rated clocks, also with `test_mode` at 1), which job a `ctl_rst_n`
  alone drains, the edges of `rready`, `m_axi_bready` and the AW pin
  registers in a drain, and other sentences settled against the RTL.
* Timing ECO: a repair round's detailed routing stopped with
  `[ERROR DRT-1231] Pin ... /SE does not have access point` on a flop that
  the round had not touched (runs R25 and R26). The cause is a kept wire on
  M2 that runs over an M2 shape of its own pin, the 1 um SE strap of the
  SDFH flops, across a GCell line: the router cuts the wire at the worker's
  edge on the pin, takes the pin into that worker, and stops when none of
  the pin's access points lies inside it. Each round now routes such nets
  from scratch (`04b1ae0`), with the nets of every cell beside a new or
  moved cell (`3f5bc0c`). The setup repair no longer removes buffers
  (`dd54d7d`): OpenROAD's buffer-removal move crashed in R26's second
  repair round, and the round keeps the hold cells of earlier rounds.
  The recipe checks the second repair round's extraction against the
  flow's margins and runs a third repair round on a miss (`a9aeabc`; R26's
  routing moved its worst setup path by 3.0 ps from the repair's
  estimate).
* The Makefile's default is 8 threads.

Layout: run R26 (record in `runs/`). The base stages gave the same
databases as run R25, byte for byte: 74,188 cells after synthesis (the
sign-off count), 52.8% starting utilization, no overflow at global route
and no router violations. The timing ECO ran its clock round and three
repair rounds, each routed to 0 violations; the third repair round ran
because the second one's extraction read -2.3 ps of setup. Sign-off reads
+2.0 ps of setup at SS and +11.8 ps of hold at FF, 63.6 mW at TT on the
`workload` run, and gives SIGNOFF PASS (29 items with `--record`, 30
with `--release`). The hand-off views and their 38 read-back checks
pass.

Open items, with their runs:

* One pass of `make signoff` at `a9aeabc` from an empty `build/` has not
  run: R26's base ran at `9f748a5` (equal inputs, the same databases as
  R25), its timing ECO was started again in the same build as it was
  mended, and its third repair round ran there with the recipe's commands.
* AXI port registers (DR-7): within 26.6 ps of their mean on release 2.1's
  database (18.8 on release 2.0), against 30, and sign-off's port skew is
  33.7 ps against 50. Both pass, and both come from the tree builder and
  the flow's trims, not from a structure that balances them by
  construction. Run R23 tried such a structure (the four
  AXI gates on one clock net hung on a measured tap; 17.0 ps after the
  tree) and failed sign-off on a cell and a net of one name and on hold at
  FF at 196 R data registers (run R22's record). Its flow change is not in
  the repository.
* RC correlation: 38.1% of nets over 20 um within 10% of extracted on
  release 2.1, against 90%. The miss is coupling, about half of each net's
  capacitance, which one value per layer cannot carry. The global-route
  WNS part passes. It stands in `signoff/pending`.
* The power figure counts each SRAM twice: the configuration adds the
  specification's 3 mW and 5 mW to each macro, and the abstract model's
  clock energy comes on top. The sum is the command's, and the goal is
  judged on it.
* Every `core_clk` slack rests on the SRAMs' typical-only Liberty view,
  derated, and is an estimate (Celery-HSUM block specification, section
  Flow).

Two locked limits misstate the requirements: the planned cell count is
100,000 against about 50,000, and the lock has no port budgets for shift
mode (the configuration gives 2 ns of the 10 ns period at every port).

## Release 2.0

Changes against release 1.2, each with its reason and run:

* ECO 1's read QoS is in the RTL and the bench (see Celery-HSUM block
  specification, section Reads and R beats). The ARQOS register is an
  ordinary register on a scan chain, and the sign-off configuration plants
  the fault `arqos_zero` (ARQOS 0 on harmonic reads), on which the bench
  fails. The `eco1` flow variant is gone; the spare-cell groups and the ECO
  tools (`scripts/eco_routes.py`, `scripts/eco_picture.py`) stay.
* Power: each SRAM's clock runs only in the cycles with an access, through
  a clock gate in its wrapper (review rows R3). `make power-breakdown`
  splits the sign-off power by group, unit and kind. Release 1.2's 95.9 mW
  were 18.2 mW of logic and 77.7 mW of SRAM, of which 36.7 mW came from
  the abstract SRAM model's energy on every clock edge. Release 2.0 draws
  63.4 mW, of which the SRAMs' own model gives 4.6 mW. The saving rests on
  the abstract model and is an estimate.
* The AXI ready inputs: the read queue takes each pop a cycle late, so
  `m_axi_arready` no longer reaches the queue's count (R21's -0.6 ps
  path), and the AW and W registers load only while empty, so
  `m_axi_awready` and `m_axi_wready` reach one flop each. AR issue is
  unchanged cycle for cycle, which an SBY proof against the old RTL shows
  (review rows R4). A bridge that inserts wait states on AW or W now sees
  a transfer every m + 1 cycles (see the integration notes).
* The outline of the RTL freeze, 240.475 x 161.765 um, is fixed in the flow
  settings, and the starting utilization is 52.8%.
* Timing ECO: a clock round, then two repair rounds that each time every
  clock net as extracted. The hold repair aims 2 ps above the 10 ps flow
  margin, since sign-off read an input's hold at FF 0.8 ps below the flow
  in run R22. `make signoff` checks the last extraction against the flow's
  margins.
* Tree stage: each SRAM's access gate takes the place of a clock buffer
  level above its nearest leaf.

The RTL was frozen at commit `4c90d37`, with an outline of 240.475 x
161.765 um (38,900.4 um2) from 53% starting utilization at 3:2. ECO 1, the
SRAM access gates, the AXI ready change and the plane packer's abort are
the changes since, each with its reason.

## Targets and results

Release 2.0's figures are run R24's and release 2.1's are run R26's (see
their records; release 1.2's are in run R18's). Figures are from sign-off
unless the flow is named. Every `core_clk` slack rests on the SRAMs'
typical-only Liberty view, derated, and is an estimate.

| target | required | release 2.0 (R24) | release 2.1 (R26) |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.0 GHz, no negative slack | +11.7 ps (estimate, typical-only SRAM view) | +2.0 ps (estimate, typical-only SRAM view) |
| `ctl_clk` setup | 400 MHz | +910.9 ps (flow) | +910.2 ps (flow) |
| hold at SS, TT and FF | met; the flow keeps 10 ps | +11.3 ps (estimate, typical-only SRAM view) | +11.8 ps (estimate, typical-only SRAM view) |
| shift mode | met | met | met |
| cells | about 50,000 | 74,039 synthesized, 1,121 spare | 74,188 synthesized, 1,140 spare (60 groups) |
| SRAMs | 13 | 13 | 13 |
| outline | die area at most 38,900.5 um2 | 38,900.4 um2 | 38,900.4 um2 |
| starting utilization | 53% | 52.8% | 52.8% |
| SLVT share | at most 35% | 17.5% | 19.3% |
| scan | at most 16 chains within 10% | 16 of 775 to 776, ARQOS register included; shift check passes | 16 of 775 to 776; shift check passes |
| static IR drop | 3% per rail | 1.24% | 1.25% |
| port skew (sign-off) | 50 ps | 25.9 ps | 33.7 ps |
| AXI port registers (DR-7) | within 30 ps of their mean | 18.8 ps | 26.6 ps |
| power at TT, `workload` | at most 90 mW (goal) | 63.4 mW (estimate, abstract SRAM model) | 63.6 mW (estimate, abstract SRAM model) |
| stage margins | within each stage's margin | met: `core_clk` lost 43.0, 17.9, -20.4 and 17.6 ps against 100, 70, 30 and 20 | met: `core_clk` lost 55.2, 17.5, -19.4 and -3.2 ps against 100, 70, 30 and 20 |
| RC correlation | 90% within 10%; global-route WNS within 20 ps | 37.2% (miss); 17.6 ps | 38.1% (miss); 3.2 ps |
| DRC, LVS | clean | clean | clean |
| correlator, harmonic efficiency | at least 95% | 98.4%, 97.2% | 98.4%, 97.2% |
| bench, mutants, coverage, equivalence, gate simulation, faults | pass | pass | pass |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `celery_pkg.sv` sets `LANES` |
| `sim/` | behavioural models of the two SRAM macros, for our own simulations |
| `tb/` | the self-checking top-level bench `celery_hsum_tb` |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, the AR queue's equivalence proof (`tests/formal/`), and `tests/cases/` with the generated bench cases (the read ranges in `tests/cases/eco1/`), the sign-off faults and the proof's reference RTL |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings, the platform set-up and the hook scripts |
| `scripts/` | our own checks: floorplan targets, scan shift, four-state reset, SLVT share, stage margins, RC correlation and its breakdown, the platform against the kit, the hand-off views; reports of AXI port-register arrivals and of power; the comparison and picture of a metal ECO |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with
`yosys-smtbmc` and Yices (the AR queue's equivalence proof), and Python 3
with pytest, and `patch`. `scripts/install_tools.sh` checks for them and
installs pytest and `patch`.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model tests,
the AR queue's equivalence proof,
`signoff run signoff/celery_hsum.toml --only lock,design,bench,mutants,coverage,faults`,
the flow through global placement (with the platform compared against the
kit), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on it. On a clean checkout of `04b1ae0`,
with an empty `HOME`, `.ci/run` took 23 minutes on this machine (8
threads), with two full runs beside it.

Every stage and check runs on `NUM_CORES` threads, 8 by default, the count
of runs R25 and R26; runs R11 to R24 ran on 7. Runs with the same inputs and
thread count have given the same databases (R12 and R13, R15 and R18, R25
and R26).

Stage targets are `make platform`, `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final`, `eco`, `views` and `signoff`; each stage redoes
only when the content of its inputs changes. `make signoff` runs the
sign-off command on the timing ECO's database and then our own checks: the
flow's margins on the last extraction, `scripts/scan_shift_check`,
`scripts/reset_xcheck` and `make metrics`. `make signoff
SIGNOFF_ARGS=--record` also writes the configuration's rows of
`runs/signoff.csv`. Each check leaves its result in `build/`, the command's
as its verdict word (PASS, OPEN or FAIL), and `make signoff` fails unless
every result is PASS. `make views` writes the hand-off views of the timing
ECO's database, and `make power-breakdown` the power report of the last
sign-off run. `build/` holds every result and is never committed.
