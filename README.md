# Celery-HSUM

Celery-HSUM is one Fourier-domain acceleration search engine of a pulsar
search processor: a drift-template correlator and a harmonic summer behind a
256-bit AXI4 master. It reads spectrum tiles from memory, correlates every
bin window against up to 32 drift templates, writes the frequency/drift
power plane back, then reads strips of that plane, sums 1, 2, 4 and 8
harmonics of every fundamental and reports the sums over threshold on its
candidate stream. It is one flat block in ASAP7, built with
OpenROAD-flow-scripts for 1.0 GHz at SS, 0.63 V and 100 C.

![Routed layout of runs R12 and R13 after the ECO, cells coloured by unit, with a key to the units, the AXI and ctl bands, the SRAM roles and the pin groups](runs/images/r12-final.png)

Release 1.0 is commit `75fc25e` (run R09, `runs/r09-release.rst`), whose
figures came from run R08. The figures below come from run R13
(`runs/r13-clean-rebuild.rst`), a `make signoff` from a clean checkout of
commit `1c53ad6` with an empty `build/`, every stage on 7 threads. It
reproduced run R12 (`runs/r12-tree-skew.rst`, the same commit on the build
of run R11) exactly: the same ECO database and the same `runs/signoff.csv`.
Since release 1.0 the flow times clock gate enables against an estimate of
the gate's early clock before the tree, puts the stream ports' hold delay
behind the port buffer, and clocks the registers that miss setup on the
built tree later ahead of repair (runs R10 to R12). The sign-off command
gives SIGNOFF PASS on R13, with every check of both modes at SS, TT and FF,
and the stage margins of both clocks now pass.
**The block is not signed off**, because one of the project's own checks
misses, which the command does not judge. It stands in `signoff/pending`
with its best figure and cause:

* RC correlation, after three attempts: 38.4% of nets over 20 um have an
  estimated wire delay within 10% of extracted, against 90%. Guide length
  and layer mix match the routing to within 1 to 5%. The miss is coupling,
  about half of each net's capacitance, which follows its neighbours and
  which one value per layer cannot carry. The global-route WNS part passes
  (1.8 ps).

The RTL is frozen at commit `4c90d37`: 75,005 synthesized cells, 9,900.6 um2
of standard cells and 9,831 um2 of SRAM outlines, which at 53% starting
utilization and 3:2 give a core of 236.142 x 157.41 um and a die of 240.475 x
161.765 um (38,900.4 um2). Later RTL changes need a reason from a report, a
review or a failing test.

## Targets and results

Figures come from run R13 (equal to R12) unless another run is named.
`runs/signoff.csv` holds the figures that R13's sign-off recorded.

| target | required | measured | from |
|---|---|---|---|
| `core_clk` setup at SS, 0.63 V, 100 C | 1.0 GHz, no negative slack | +3.2 ps (sign-off, worst of func and shift at all corners) | R13 |
| `ctl_clk` setup | 400 MHz | +918.6 ps (flow, after the ECO) | R13 |
| hold at SS, TT and FF | met | +9.0 ps (sign-off) | R13 |
| shift mode | met | met (sign-off) | R13 |
| placed timing before routing | within 5% of the period | +16.4 ps after placement, -8.5 ps after the tree, -15.4 ps at global route, -13.6 ps routed on one endpoint, closed by the ECO | R13 |
| cells | about 50,000 | 75,005 at LANES 4 (87,752 at LANES 6) | R01, R04 |
| correlator lanes | 4 to 8 | 4 | R01 |
| SRAMs | 13 | 12 `fakeram_256x64`, 1 `fakeram_256x128` | R13 |
| starting utilization | 53% | 53.1% (59% after the ECO) | R13 |
| outline | 3:2 rectangle, die area at most 38,900.5 um2 | die 240.475 x 161.765 um (38,900.4 um2), core 236.142 x 157.41 um | R13 |
| SLVT share | at most 35% of cells | 19.3% | R13 |
| scan | at most 16 chains, lengths within 10% | 16 chains of 775 to 776 flops, shift check passes | R13 |
| static IR drop | 3% per rail, fed at the bump sites | 14.5 mV on VSS: 2.07% of the 0.7 V supply that the check uses with TT power, 2.30% of 0.63 V; 13.8 mV (1.97%) on VDD | R13 |
| port registers (DR-7) | within 30 ps of their mean arrival (plan); 50 ps in sign-off | AXI port registers within 22.7 ps of their mean at SS (49.7 ps in R08); sign-off 36.9 ps (pass) | R13 |
| clock-pin slew | at most 60 ps at TT | 51.9 ps | R13 |
| RC correlation | 90% of nets within 10%; global-route WNS within 20 ps | 38.4% of 6,173 nets (miss); 1.8 ps | R13 |
| stage margins | each stage within its margin | met on both clocks: `core_clk` lost 37.3, 43.8, -12.0 and -1.8 ps, `ctl_clk` 61.1, 38.0, -1.6 and -0.2 ps, against 100, 70, 30 and 20 | R13 |
| DRC, LVS | clean | 0 router markers, 0 DRC markers beyond stock, LVS passes | R13 |
| power | (report) | 95.8 mW at TT (estimate, typical-only SRAM model) | R13 |
| correlator efficiency | at least 95% | 98.4% | bench `workload` |
| harmonic efficiency | at least 95% | 97.2% | bench `workload` |
| bench, coverage, mutants, equivalence, gate simulation | pass | pass (two mutant survivors explained in the review table) | R13 |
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
`scripts/check_floorplan.tcl` on it. On a clean checkout of `07ef784`, with
an empty `HOME`, `.ci/run` took 14 minutes 36 seconds on this machine (8
threads), with nothing else running.

Stage targets are `make platform`, `synth`, `floorplan`, `place`, `cts`,
`grt`, `route`, `final`, `eco`, `views` and `signoff`; each stage redoes
only when the content of its inputs changes. `make signoff` runs the
sign-off command on the ECO database and then our own checks
(`scripts/scan_shift_check`, `scripts/reset_xcheck`, `make metrics`).
`make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`.
`build/` holds every result and is never committed.
