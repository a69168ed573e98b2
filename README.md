# Celery-HSUM

Celery-HSUM is one Fourier-domain acceleration search engine of a pulsar
search processor: a drift-template correlator and a harmonic summer behind a
256-bit AXI4 master. It reads spectrum tiles from memory, correlates every
bin window against up to 32 drift templates, writes the frequency/drift
power plane back, then reads strips of that plane, sums 1, 2, 4 and 8
harmonics of every fundamental and reports the sums over threshold on its
candidate stream. It is one flat block in ASAP7, built with
OpenROAD-flow-scripts for 1.0 GHz at SS, 0.63 V and 100 C.

![Placed layout of run R02, cells coloured by unit, SRAMs hatched](runs/images/r02-place.png)

The block is not signed off. It has been taken through placement so far;
clock tree, routing, GDS and the whole sign-off are the next pass.

## Targets and results

Figures come from the runs in `runs/` (run R01 at commit `9a96aff`, run R02
at `9804600`) and from the sign-off bench check at commit `b38e027`.

| target | required | measured | from |
|---|---|---|---|
| `core_clk` at SS, 0.63 V, 100 C | 1.0 GHz, no negative slack | placed WNS -23.1 ps, TNS -64.1 ps (ideal clocks); the one failing path is fixed in RTL since | R02 |
| `ctl_clk` | 400 MHz | placed WNS +372.4 ps | R02 |
| placed timing before routing | within 5% of the period | -23.1 ps of 1000 (2.3%) | R02 |
| cells | about 50,000 | 74,190 at LANES 4 (87,752 at LANES 6) | R01 |
| correlator lanes | 4 to 8 | 4 | R01 |
| SRAMs | 13 | 12 `fakeram_256x64`, 1 `fakeram_256x128` | R02 |
| starting utilization | 53% | 53.0% (56.0% after placement) | R02 |
| outline | 3:2 rectangle | die 240.04 x 161.475 um, core 235.71 x 157.14 um | R02 |
| SLVT share | at most 35% of cells | 19.1% after placement | R02 |
| scan | at most 16 chains, lengths within 10% | 16 chains of 775 to 776 flops | R02 |
| correlator efficiency | at least 95% | 98.3% | bench `workload` |
| harmonic efficiency | at least 95% | 97.2% | bench `workload` |
| bench, coverage, mutants | pass | pass (two mutant survivors explained in the review table) | sign-off |
| hold at SS and FF, setup in every mode | met | not run yet (needs the clock tree) | |
| static IR drop | 3% per rail | not run yet | |
| RC correlation, stage margins | within 10% on 90% of nets, 20 ps; each stage within its margin | not run yet | |
| DRC, LVS | clean | not run yet | |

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
| `scripts/` | our own checks: floorplan targets, scan shift, four-state reset |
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
`signoff run signoff/celery_hsum.toml --only lock,design,bench,mutants`,
the flow through global placement, `signoff run --early` on the placed
database and `scripts/check_floorplan.tcl` on it.

Stage targets are `make platform`, `make synth`, `make floorplan` and
`make place`. `build/` holds every result and is never committed.
