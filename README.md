# Celery-HSUM

Celery-HSUM is one Fourier-domain acceleration search engine of a pulsar
search processor: a drift-template correlator and a harmonic summer behind a
256-bit AXI4 master. It reads spectrum tiles from memory, correlates every
bin window against up to 32 drift templates, writes the frequency/drift
power plane back, then reads strips of that plane, sums 1, 2, 4 and 8
harmonics of every fundamental and reports the sums over threshold on its
candidate stream. It is one flat block in ASAP7, built with
OpenROAD-flow-scripts for 1.0 GHz at SS, 0.63 V and 100 C.

![Routed layout of run R08 after the ECO, cells coloured by unit, with a key to the units, the AXI and ctl bands, the SRAM roles and the pin groups](runs/images/r08-final.png)

Release 1.0 is commit `75fc25e` (run R09, `runs/r09-release.rst`). Its
figures come from run R08 (`runs/r08-closure.rst`), a `make signoff` from a
clean checkout of commit `2eb2dc7` with an empty `build/`, every stage on 8
threads. Only documents and checks that no stage reads changed between the
two, and `make signoff` on the release commit found every stage up to date
and recorded the same figures. The sign-off command gives SIGNOFF PASS on
R08, and `signoff run --release` gives SIGNOFF PASS on the release commit,
with every check of both modes at SS, TT and FF. **The block is not signed
off**, because two of the project's own checks miss, which the command does
not judge. Both stand in `signoff/pending` with their best figure and
cause:

* RC correlation, after three attempts: 38.8% of nets over 20 um have an
  estimated wire delay within 10% of extracted, against 90%. Guide length
  and layer mix match the routing to within 1 to 5%. The miss is coupling,
  about half of each net's capacitance, which follows its neighbours and
  which one value per layer cannot carry. The global-route WNS part passes
  (2.7 ps).
* Stage margins of `ctl_clk`: 161.9 ps lost from placement to the clock
  tree against a margin of 70 ps. The worst stream path ends on a command
  FIFO entry's clock gate, whose clock pin arrives 142 ps before the
  register that the stream budgets count from, and it takes a hold delay
  cell of 103 ps. The path keeps 834.7 ps, so the repair leaves it alone,
  and only an RTL change would remove the first part. `core_clk` keeps
  every margin.

The RTL is frozen at commit `4c90d37`: 75,005 synthesized cells, 9,900.6 um2
of standard cells and 9,831 um2 of SRAM outlines, which at 53% starting
utilization and 3:2 give a core of 236.142 x 157.41 um and a die of 240.475 x
161.765 um (38,900.4 um2). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures come from run R08 unless another run is named. `runs/signoff.csv`
holds the figures that R08's sign-off recorded.

| target | required | measured | from |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.0 GHz, no negative slack | +0.7 ps (sign-off, worst of func and shift at all corners) | R08 |
| `ctl_clk` setup | 400 MHz | +838.5 ps (flow) | R08 |
| hold at SS, TT and FF | met | +8.3 ps (sign-off) | R08 |
| shift mode | met | met (sign-off) | R08 |
| placed timing before routing | within 5% of the period | +6.1 ps after placement, -24.0 ps at global route, -21.3 ps routed, closed by the ECO | R08 |
| cells | about 50,000 | 75,005 at LANES 4 (87,752 at LANES 6) | R01, R04 |
| correlator lanes | 4 to 8 | 4 | R01 |
| SRAMs | 13 | 12 `fakeram_256x64`, 1 `fakeram_256x128` | R08 |
| starting utilization | 53% | 53.0% (59% after the ECO) | R08 |
| outline | 3:2 rectangle, die area at most 38,900.5 um2 | die 240.475 x 161.765 um (38,900.4 um2), core 236.142 x 157.41 um | R08 |
| SLVT share | at most 35% of cells | 19.7% | R08 |
| scan | at most 16 chains, lengths within 10% | 16 chains of 775 to 776 flops, shift check passes | R08 |
| static IR drop | 3% per rail, fed at the bump sites | 14.5 mV on VSS: 2.07% of the 0.7 V supply that the check uses with TT power, 2.30% of 0.63 V; 13.8 mV (1.97%) on VDD | R08 |
| port registers (DR-7) | within 30 ps of their mean arrival (plan); 50 ps in sign-off | AXI port registers within 49.7 ps of their mean at SS (miss of the plan's 30 ps, not yet mended); sign-off 43.0 ps (pass) | R08 |
| clock-pin slew | at most 60 ps at TT | 55.5 ps | R08 |
| RC correlation | 90% of nets within 10%; global-route WNS within 20 ps | 38.8% of 6,272 nets (miss); 2.7 ps | R08 |
| stage margins | each stage within its margin | `core_clk` met; `ctl_clk` lost 161.9 ps from placement to the tree against 70 (miss) | R08 |
| DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS passes | R08 |
| power | (report) | 95.9 mW at TT (estimate, typical-only SRAM model) | R08 |
| correlator efficiency | at least 95% | 98.4% | bench `workload` |
| harmonic efficiency | at least 95% | 97.2% | bench `workload` |
| bench, coverage, mutants, equivalence, gate simulation | pass | pass (two mutant survivors explained in the review table) | R08 |
| clean rebuild | a clean checkout gives the same block | R07 rebuilt R06 from an empty `build/` with every figure equal | R07 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `celery_pkg.sv` sets `LANES` |
| `sim/` | behavioural models of the two SRAM macros, for our own simulations |
| `tb/` | the self-checking top-level bench `celery_hsum_tb` |
| `model/` | the Python reference model and the case generator |
| `tests/` | model tests, and `tests/cases/` with the generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings, the platform set-up and the hook scripts |
| `scripts/` | our own checks: floorplan targets, scan shift, four-state reset, SLVT share, stage margins, RC correlation and its breakdown, the platform against the kit, the hand-off views |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest. `scripts/install_tools.sh` checks for them and installs pytest.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the model tests,
`signoff run signoff/celery_hsum.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement (with the platform compared against the
kit), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on it. On a clean checkout of `779b939`, with
an empty `HOME` and nothing else running, `.ci/run` took 15 minutes 19
seconds on this machine (8 threads).

Stage targets are `make platform`, `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final`, `eco`, `views` and `signoff`; each stage redoes
only when the content of its inputs changes. `make signoff` runs the
sign-off command on the ECO database and then our own checks
(`scripts/scan_shift_check`, `scripts/reset_xcheck`, `make metrics`).
`make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`.
`build/` holds every result and is never committed.
