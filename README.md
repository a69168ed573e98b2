# Celery-HSUM

Celery-HSUM is one Fourier-domain acceleration search engine of a pulsar
search processor: a drift-template correlator and a harmonic summer behind a
256-bit AXI4 master. It reads spectrum tiles from memory, correlates every
bin window against up to 32 drift templates, writes the frequency/drift
power plane back, then reads strips of that plane, sums 1, 2, 4 and 8
harmonics of every fundamental and reports the sums over threshold on its
candidate stream. It is one flat block in ASAP7, built with
OpenROAD-flow-scripts for 1.0 GHz at SS, 0.63 V and 100 C.

![Routed layout of run R21 (the new base after its timing ECO), cells coloured by unit, with a key to the units, the AXI and ctl_clk bands, the SRAM roles, the spare-cell groups and the pin groups](runs/images/r21-final.png)

## Releases

Release 1.2 is commit `7a208e1`: release 1.1's database with ECO 1 in metal.
Run R18 built it from a clean checkout. Release 1.1's database gave SIGNOFF
PASS there, and ECO 1's database SIGNOFF OPEN on two goals, `cells_added`
and `cells_removed`, which release 1.2's records call faults of the command.
The `cells_added` row was not a fault of the command. It followed from
renaming the spare flop to the RTL register's name, and the command's help
says that its equivalence checks pair renamed registers. The next metal ECO
keeps each spare's own name unless a run shows equivalence failing without
the rename. The `cells_removed` row for the cut tie cell, which the netlist
still lists, stays as it was described.

Each release builds from its own commit: clone the repository, `git
checkout` the commit, and run `make signoff` with an empty `build/`, beside
the locked files of its time. Release 1.2 is `7a208e1` (run R18), release
1.1 `98b0480` (runs R15 and R16) and release 1.0 `75fc25e` (run R09, whose
Makefile default is 8 threads). Their `lock` item compares the checkout with
the locked files of their time. Today's locked files hold ECO 1's bench, so
against them `signoff lock` fails at all three commits, on the two bench
files `tb/axi_memory.sv` and `tb/celery_hsum_tb.sv`.

## Work after release 1.2

Main is on its way to release 2.0, a new base. No release has been cut
from it. The changes so far:

* ECO 1's read QoS is in the RTL and the bench (see Celery-HSUM block
  specification, section Reads and R beats). The `eco1` flow variant, its
  configuration and patches are gone. The ARQOS register is an ordinary
  register, on a scan chain like its neighbours (run R20), and the
  sign-off configuration plants the fault `arqos_zero` (ARQOS 0 on harmonic
  reads), on which the bench fails. The spare-cell groups and the ECO tools
  (`scripts/eco_routes.py`, `scripts/eco_picture.py`) stay for the next
  metal change.
* Each SRAM's clock runs only in the cycles with an access, through a
  clock gate in its wrapper. `make power-breakdown` splits the sign-off
  power by group, unit and kind: release 1.2's 95.9 mW were 18.2 mW of
  logic and 77.7 mW of SRAM, of which 36.7 mW came from the abstract SRAM
  model's energy on every clock edge. The new base draws 63.5 mW (run R20),
  against the goal of at most 90 mW that `signoff/celery_hsum.toml` now
  holds. The saving rests on the abstract model and is an estimate. Its
  review is rows R3 of the review table.
* The timing ECO adds its clock buffers in a round of its own and repairs in
  two later rounds, so that the hold repair times every clock net as
  extracted. On release 1.2's base the endpoint that had ended at +3.2 ps
  came out at +9.9 ps against the 10 ps margin. `make signoff` checks the
  last extraction against the flow's setup and hold margins.
* In the tree stage each SRAM's access gate takes the place of a clock
  buffer level above its nearest leaf. In run R20 the gates hung two levels
  up beside their SRAMs and loaded one tree net, and sign-off's port skew
  failed (59 ps against 50). Run R21, with the present hang point and the
  three-round ECO on R20's placement, passes port skew (41.6 ps), ends the
  AXI port registers within 29.6 ps of their mean and has +10.0 ps of hold
  at sign-off, the flow's margin.

**Nothing on main is signed off.** Run R21's sign-off fails on setup (-0.6
ps on one endpoint) and on the record (the power moved). Open items, with
their runs:

* The AXI handshake inputs. R21's one failing endpoint runs from
  `m_axi_arready` through a hold cell on the input's stem (35.8 ps) to the
  AR request counter, a port register on a late ungated leaf. This is the
  cost that release 1.2 had on `m_axi_awready`. No fix at the cause is made
  yet. A change of the AW and W channels that lets the ready inputs reach
  only their valid registers was traced and passes the bench with the same
  efficiencies, but it changes the AXI behaviour of review finding DR-1
  and has not been reviewed or built.
* AXI port registers within 30 ps of their mean (DR-7): 29.6 ps in R21, but
  through the tree builder's choices, not a structure that balances them.
  The late ones are the 17 on ungated leaves and the 40 behind the AR
  clock gate, which the tree builder gave one delay buffer more than the
  other AXI gates. Trials of a structure are in run R20's record, the best
  at 17.3 ps after the tree with hold left 3.2 ps short; none is in the
  flow.
* The sign-off record still holds release 1.2's figures, and its power row
  fails until the next recorded run.
* RC correlation: 38.2% of nets over 20 um within 10% of extracted, against
  90% (run R21; 38.7% in R18). The miss is coupling, about half of each
  net's capacitance, which one value per layer cannot carry. The
  global-route WNS part passes. It stands in `signoff/pending`.
* The power figure counts each SRAM twice: the configuration adds the
  specification's 3 mW and 5 mW to each macro, and the abstract model's
  clock energy comes on top. The sum is the command's, and the goal is
  judged on it.
* The outline follows 53% of the synthesized area, so the RTL changes
  moved the die from 38,900.4 to 38,834.0 um2 (run R20). The chip keeps
  the outline of RTL freeze, so the new base should fix it in the flow
  settings instead. Not done yet.
* Runs R20 and R21 placed with the flow SDC's earlier estimate for the
  access gates (-25 ps); the committed -100 ps has been through CI's
  placement only.

Two locked limits misstate the requirements: the planned cell count is
100,000 against about 50,000, and the lock has no port budgets for shift
mode (the configuration gives 2 ns of the 10 ns period at every port).

The RTL was frozen at commit `4c90d37`, with an outline of 240.475 x
161.765 um (38,900.4 um2) from 53% starting utilization at 3:2. ECO 1 and
the SRAM access gates are the changes since, each with its reason.

## Targets and results

Release 1.2's figures are run R18's and the new base's are run R21's, a
development run on R20's placement (see their records). Figures are from
sign-off unless the flow is named.

| target | required | release 1.2 (R18) | new base (R21) |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.0 GHz, no negative slack | +2.1 ps, ECO 1 +2.0 ps | -0.6 ps on one endpoint (fail) |
| `ctl_clk` setup | 400 MHz | +920.1 ps (flow) | +920.0 ps (flow) |
| hold at SS, TT and FF | met; the flow keeps 10 ps | +3.2 ps | +10.0 ps |
| shift mode | met | met | met |
| cells | about 50,000 | 75,005 synthesized, 1,121 spare | 74,712 synthesized, 1,121 spare |
| SRAMs | 13 | 13 | 13 |
| outline | die area at most 38,900.5 um2 | 38,900.4 um2 | 38,834.0 um2, since the core follows 53% of the new netlist's area |
| starting utilization | 53% | 53.1% | 53.1% |
| SLVT share | at most 35% | 19.2% | 18.1% |
| scan | at most 16 chains within 10% | 16 of 775 to 776; ECO 1's register in none | 16 of 775 to 776, ARQOS register included; shift check passes |
| static IR drop | 3% per rail | 2.07% | 1.24% |
| port skew (sign-off) | 50 ps | 41.5 ps | 41.6 ps (59.0 ps in R20) |
| AXI port registers (DR-7) | within 30 ps of their mean | 40.4 ps | 29.6 ps |
| power at TT, `workload` | at most 90 mW (goal) | 95.9 mW | 63.5 mW (estimate, abstract SRAM model) |
| stage margins | within each stage's margin | met | met: `core_clk` lost 36.5, 45.7, -26.2 and 3.4 ps against 100, 70, 30 and 20 |
| RC correlation | 90% within 10%; global-route WNS within 20 ps | 38.7%; 11.7 ps | 38.2% (miss); 3.4 ps |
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
`signoff run signoff/celery_hsum.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (with the platform compared against the
kit), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on it. On a clean checkout of `e23b8ca`,
with an empty `HOME`, `.ci/run` took 14 minutes on this machine (7
threads).

Every stage and check runs on `NUM_CORES` threads, 7 by default, which is
the count of every run recorded since R11. Runs with the same inputs and
thread count have given the same databases (R12 and R13, R15 and R18).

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
