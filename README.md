# Celery-HSUM

Celery-HSUM is one Fourier-domain acceleration search engine of a pulsar
search processor: a drift-template correlator and a harmonic summer behind a
256-bit AXI4 master. It reads spectrum tiles from memory, correlates every
bin window against up to 32 drift templates, writes the frequency/drift
power plane back, then reads strips of that plane, sums 1, 2, 4 and 8
harmonics of every fundamental and reports the sums over threshold on its
candidate stream. It is one flat block in ASAP7, built with
OpenROAD-flow-scripts for 1.0 GHz at SS, 0.63 V and 100 C.

![Routed layout of run R18 after ECO 1, cells coloured by unit, with a key to the units, the AXI and ctl_clk bands, the SRAM roles, the spare-cell groups and the pin groups](runs/images/r18-final.png)

## Releases

Release 1.2 is commit `7a208e1`. It is release 1.1's database with ECO 1,
which changes the metal layers alone. Later commits change only documents,
records, how `make signoff` keeps the command's verdict, the per-input
listing of `flow/report_eco1.tcl` (now with the spare `BUFx4`) and a new
report, `make port-arrivals`. No stage of the flow reads any of them. Run R18 ran `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of `7a208e1` beside the locked files, with an empty
`build/`, every stage on 7 threads. It rebuilt release 1.1's
database and its timing ECO, made ECO 1 on it, and ran the sign-off command
and our own checks on both, in 2 hours 53 minutes. Release 1.1's database
came out byte for byte as in run R15, and gave SIGNOFF PASS in the run (28
checks) and with `--release` (29, the lock and the record included). ECO
1's database gave SIGNOFF OPEN (29 checks passed, two goals open, see
below), and with `--release`, which allows nothing open, SIGNOFF FAIL on
those two goals alone (30 checks passed, the record included).
Scan shift and the four-state reset simulation pass on both databases. Of
our own metrics only RC correlation misses, as before.

ECO 1 (see Celery-HSUM block specification, section ECO 1: read QoS) makes
`m_axi_arqos` 8 on every AR of a harmonic job and 0 on every AR of a
correlation job, so that the
memory NoC can serve the strip reads of the harmonic summer ahead of bulk
traffic. Release 1.1 sends 0 on every AR. `rtl/` and `tb/` stay release
1.1's, and the change to them is a patch in `eco/eco1/` that `make` applies
to a copy under `build/eco1/`. `flow/eco1.tcl` makes it on release 1.1's
final database as the flow variant `eco1`, which
`signoff/celery_hsum_eco1.toml` signs off with the same limits and a
`[frozen]` table. What it cost, from R18:

| figure | release 1.1 | ECO 1 |
|---|---|---|
| cells | 202,896 instances with fill and taps, 59 spare groups | the same instances in the same places; six spare cells of group `spare_33` wired in (`DFFHQNx1`, `AND2x2`, `OAI22x1`, two `INVx2`, `BUFx4`), the tie cell of `m_axi_arqos[3]` cut |
| nets | 85,707 | 5 new and 7 rerouted, on M1 to M6 (sign-off counts 12 rerouted) |
| wire length (sign-off) | 486,400 um | 486,470 um |
| worst setup (sign-off) | +2.1 ps | +2.0 ps |
| worst hold (sign-off) | +3.2 ps | +3.2 ps |
| new register (flow, extracted) | none | setup +22.8 ps into D at SS, hold +24.0 ps at FF, clock-pin slew 13.5 ps at SS |
| power (sign-off, TT) | 95.9 mW | 95.9 mW |

The layout picture of the ECO's region is in run R17's record, whose
database R18 rebuilt exactly.

Two goals of the ECO configuration stand open in `signoff/pending` as
faults of the command. The figures `cells_added` (1) and `cells_removed` (2)
count cells by name. The spare flop that takes the register's name
therefore counts once as removed and once as added, and the tie cell cut
from `m_axi_arqos[3]` keeps its place but drops out of the netlist. The
command's base-layer comparison finds the same cells in the same places.
`scripts/eco_routes.py --cells-unchanged` stands in for the two goals
(`make eco1-report`) and passes with one rename in place and no cell added,
removed, moved or resized. The ECO configuration is therefore not signed
off. Every other check of the command passes on it, but for antenna, rebuilt
and levels, which have nothing to judge.

Release 1.1 stays buildable: clone the repository, `git checkout 98b0480`,
and run `make signoff` with an empty `build/` (runs R15 and R16). At release
1.2 the base stages are unchanged, so `signoff run signoff/celery_hsum.toml`
judges release 1.1's database, and `make views VIEW_VARIANT=eco` writes its
views. Release 1.0 builds the same way from `75fc25e`, whose Makefile
default is 8 threads, the count of its runs.

Changes in release 1.1, against release 1.0 (run R09):

* The flow times clock gate enables against an estimate of the gate's early
  clock before the tree, puts the stream ports' hold delay behind the port
  buffer, and clocks the registers that miss setup on the built tree later
  ahead of repair (runs R10 to R12). Both clocks now meet their stage
  margins.
* 59 spare-cell groups (1,121 cells, 132.5 um2, 1.1% of the standard-cell
  area) for metal-only fixes, placed by query after global placement and
  fixed before repair (runs R14 and R15; see Celery-HSUM block
  specification, section Spare cells).
* The final report's grid analysis is fed at the bump sites of the sign-off
  configuration, with the SRAM power of the limits (run R14).
* The timing ECO repairs hold up to the flow's margin, with HB1 (run R14).
* `make views` writes a stand-alone SDC of each mode for each corner, with
  the port delays as plain numbers, and checks them port by port against the
  source SDC on the final database (see the integration notes).
* 7 threads are the Makefile's default, the count of every run since R11.

**The block is not signed off.** Besides the two goals above, one of the
project's own checks misses, which the command does not judge. It stands
in `signoff/pending` with its best figure and cause:

* RC correlation, after three attempts: 38.7% of nets over 20 um have an
  estimated wire delay within 10% of extracted, against 90% (R18, as in
  R15; 38.4% to 38.9% in runs R06 to R15). Guide length and layer mix match
  the routing to within 1 to 5%. The miss is coupling, about half of each net's capacitance, which
  follows its neighbours and which one value per layer cannot carry. The
  global-route WNS part passes (11.7 ps).

Other weaknesses stay open. The first two lie in release 1.1's base, which
this release leaves frozen:

* The AXI port registers spread 40.4 ps around their mean at SS, over the
  plan's 30 ps (22.7 ps in R13). Run R19 traced it. The 601 port registers
  behind the AXI clock gates set the mean, and the 17 on ungated leaves
  (`m_axi_wvalid`, `m_axi_wlast`, `aw_loaded_q` latest) came out about
  25 ps later than in R13, because the tree builder's latency balancing put
  a fourth `BUFx16f` ahead of the ungated register tree. No ungated leaf
  near them was on time, so the tree repair moved none. The fix, a buffer
  of their own from higher in the tree with a trim, waits for the next
  base. Sign-off's port skew passes at 50 ps. ECO 1's register is 25.2 ps
  after the mean.
* Hold at sign-off is +3.2 ps, on a scan shift path whose capture clock the
  timing ECO's second round moved with a trim buffer that its hold repair
  saw without parasitics (traced in run R17). Setup is +2.1 ps on the
  AW path (run R14).
* ECO 1's register joins no scan chain, since a spare flop has no scan
  input, so the scan test covers neither it nor its five gates. Only the
  functional test does.
* ECO 1 is verified for the ARQOS value on every AR and its stability under
  a stalled AR. Its effect on harmonic throughput depends on the NoC, which
  the bench does not model, and is not measured.
* For ECO 1, CI runs the lock, design and bench checks. Mutants and
  coverage of the patched copy run in `make signoff`, and our metrics
  (SLVT share, stage margins, RC correlation, floorplan) are not repeated
  on ECO 1's database, whose cells and places are release 1.1's.

The RTL is frozen at commit `4c90d37`: 75,005 synthesized cells, 9,900.6 um2
of standard cells and 9,831 um2 of SRAM outlines, which at 53% starting
utilization and 3:2 give a core of 236.142 x 157.41 um and a die of 240.475 x
161.765 um (38,900.4 um2). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures come from run R18 unless another run is named. Release 1.1's
database (the base and its timing ECO) came out of R18 byte for byte as in
run R15, so its figures are R15's too. Where ECO 1's database differs, both
are given. `runs/signoff.csv` holds the figures that R18's sign-off
recorded for both configurations.

| target | required | measured | from |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.0 GHz, no negative slack | +2.1 ps, ECO 1 +2.0 ps (sign-off, worst of func and shift at all corners) | R18 |
| `ctl_clk` setup | 400 MHz | +920.1 ps (flow, after the timing ECO) | R18 |
| hold at SS, TT and FF | met | +3.2 ps in both (sign-off, a scan shift path at FF) | R18 |
| shift mode | met | met (sign-off) | R18 |
| placed timing before routing | within 5% of the period | +16.0 ps after placement, -8.6 ps after the tree, -16.9 ps at global route, -5.2 ps routed on two endpoints, closed by the timing ECO | R18 |
| cells | about 50,000 | 75,005 at LANES 4 (87,752 at LANES 6), and 1,121 spare cells, of which ECO 1 uses 6 | R01, R04, R18 |
| correlator lanes | 4 to 8 | 4 | R01 |
| SRAMs | 13 | 12 `fakeram_256x64`, 1 `fakeram_256x128` | R18 |
| starting utilization | 53% | 53.1% (59.7% after the timing ECO) | R18 |
| outline | 3:2 rectangle, die area at most 38,900.5 um2 | die 240.475 x 161.765 um (38,900.4 um2), core 236.142 x 157.41 um | R18 |
| SLVT share | at most 35% of cells | 19.2% | R18 |
| scan | at most 16 chains, lengths within 10% | 16 chains of 775 to 776 flops, shift check passes on both databases; ECO 1's register is in no chain | R18 |
| static IR drop | 3% per rail, fed at the bump sites | 14.5 mV on VSS: 2.07% of the 0.7 V supply that the check uses with TT power, 2.30% of 0.63 V; 13.8 mV (1.97%) on VDD; the same in both | R18 |
| port registers (DR-7) | within 30 ps of their mean arrival (plan); 50 ps in sign-off | sign-off 41.5 ps at SS in both (pass), worst a reset synchronizer, over 649 port registers (650 with ECO 1's); the AXI port registers alone spread 40.4 ps around their mean at SS, over the plan's 30 ps (22.7 ps in R13; cause in R19), ECO 1's register at +25.2 ps | R18, R19 |
| clock-pin slew | at most 60 ps at TT | 52.4 ps in both; 13.5 ps at SS at ECO 1's register (flow) | R18 |
| RC correlation | 90% of nets within 10%; global-route WNS within 20 ps | 38.7% of 6,202 nets (miss); 11.7 ps | R18 |
| stage margins | each stage within its margin | met on both clocks: `core_clk` lost 37.7, 43.2, -10.3 and -11.7 ps, `ctl_clk` 58.9, 38.5, -1.1 and -3.1 ps, against 100, 70, 30 and 20 | R18 |
| DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS passes, on both databases | R18 |
| power | (report) | 95.9 mW at TT in both (estimate, typical-only SRAM model) | R18 |
| correlator efficiency | at least 95% | 98.4% | bench `workload` |
| harmonic efficiency | at least 95% | 97.2% | bench `workload` |
| bench, coverage, mutants, equivalence, gate simulation | pass | pass on both (two mutant survivors explained in the review table) | R18 |
| ECO 1 metal only | no cell added, removed, moved or resized; base layers, ports, pins and clock tree kept | frozen table passes (the new register the one exception in the tree); goals open as faults of the figures, own stand-in check passes | R18 |
| clean rebuild | a clean checkout gives the same block | R18 rebuilt R15's databases and R17's ECO 1 from an empty `build/`, byte for byte | R18 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `celery_pkg.sv` sets `LANES` |
| `sim/` | behavioural models of the two SRAM macros, for our own simulations |
| `tb/` | the self-checking top-level bench `celery_hsum_tb` |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, and `tests/cases/` with the generated bench cases (ECO 1's read ranges in `tests/cases/eco1/`) |
| `eco/` | ECO 1's patches to the RTL and testbench, its design file and the make fragment that applies them |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings, the platform set-up and the hook scripts |
| `scripts/` | our own checks: floorplan targets, scan shift, four-state reset, SLVT share, stage margins, RC correlation and its breakdown, the platform against the kit, the hand-off views, and the comparison and picture of an ECO; the AXI port-register arrival report |
| `signoff/` | the sign-off configurations of release 1.1's database and of ECO 1, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest, and `patch`. `scripts/install_tools.sh` checks for them and
installs pytest and `patch`.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model tests,
`signoff run signoff/celery_hsum.toml --only lock,design,bench,mutants,coverage`,
the same for ECO 1 with `--only lock,design,bench` on the patched copy
(`make eco1-sources`), the flow through global placement (with the platform
compared against the kit), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on it. On a clean checkout of `db15569`,
with an empty `HOME`, `.ci/run` took 14 minutes 33 seconds on this machine
(7 threads), with run R18 beside it.

Every stage and check runs on `NUM_CORES` threads, 7 by default, which is
the count of every run recorded since R11. Runs with the same inputs and
thread count have given the same databases (R12 and R13, R15 and R18).

Stage targets are `make platform`, `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final`, `eco`, `eco1`, `views` and `signoff`; each stage
redoes only when the content of its inputs changes. `make eco1` synthesizes
the patched RTL for equivalence, makes ECO 1 on the timing ECO's database,
and writes `eco1_routes.txt` and a picture of the ECO's region into its
reports (`make eco1-report`). `make signoff` runs the sign-off command on
release 1.1's database and then our own checks (`scripts/scan_shift_check`,
`scripts/reset_xcheck`, `make metrics`), and then the command, the scan
shift and reset checks and `flow/report_eco1.tcl` on ECO 1's database.
`make signoff SIGNOFF_ARGS=--record` also writes both configurations' rows
of `runs/signoff.csv`. Each check leaves its result in `build/`, the
command's as its verdict word (PASS, OPEN or FAIL), and `make signoff`
fails unless every result is PASS. `make views` writes the hand-off views of ECO 1
(`VIEW_VARIANT=eco` gives release 1.1's). `build/` holds every result and
is never committed.
