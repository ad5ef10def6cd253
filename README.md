# Gunningite-CPR

Gunningite-CPR is the pilot-aided carrier-phase and timing estimator for one
group of four 4.5 GBd digital subcarriers of a 400G point-to-multipoint
coherent DSP, in ASAP7 at 1.125 GHz. The block `cpr_group` holds four hardened
copies of the partition `cpr_subcarrier` (one subcarrier in both
polarizations each), the fit of common carrier phase and timing phase, a
residual frequency tracker, two monitor SRAMs and a register-ring node. It
takes 16 symbols per polarization per cycle and returns them derotated after
exactly 240 cycles.

![Placed cpr_group](runs/cpr_group_placed.png)

The picture is the placed top (run T2 of `runs/runs.rst`): the spine along the
north edge with the input bank at the west end, the output bank at the east
end and the estimation logic and monitor SRAMs in the middle, and the four
partitions in a row below it.

## Status

The design is **not signed off**. The RTL, the testbench and both levels'
placement are done; the clock trees, routing and the whole sign-off run are in
progress. `signoff/pending` lists every known miss.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | placed: top WNS +28.7 ps; partition WNS −254.8 ps before the boundary registers | runs T2, P1 |
| Hold at FF, 8 ps uncertainty | not yet measured after the clock tree | |
| Ring clock 100 MHz, scan shift 100 MHz | placed: shift WNS +543.5 ps (top), +3,383 ps (partition) | runs T2, P1 |
| Symbol budgets 40%, feedback 55%, ring 50% | constrained in the sign-off SDCs; the flow closes the symbol ports at 50% | `constraints/` |
| Skew 100 ps, insertion 595 ps through the hierarchy | not yet measured | |
| Idle standard-cell power at most 15% of full load | not yet measured | |
| SLVT at most 35% of cells | partition 28.0% | run P1 |
| Outline 2:1, partitions at 54%, channels at most 12 um | 390.96 × 195.48 um, partition 55.9% placed, channels 6.3 um | run T2, P1 |
| Pin sides, routing layers (M1 to M6, M7, M8 and M9 power) | `make check-floorplan`: 61 passed, 0 failed | run T2 |
| Static IR drop at most 3% | not yet measured | |
| Throughput 16 symbols per polarization per cycle | 16 (`FIGURE symbols_per_cycle`) | bench, `test=workload` |
| Latency at most 256 cycles | 240 (`FIGURE latency_cycles`), checked on every beat | bench |
| Size about 28,000 cells per partition, 14,000 at the top | 29,570 and 11,064 synthesized, `COEF_WIDTH` = 8 | run P1, T2 |

Closed: specification, reference model, full RTL at size, testbench (10 runs,
bit-exact against the model), coverage (98% of lines and branches), mutants
(30 of 30 and 17 of 20 caught), four-state reset check, placement of both
levels with global route free of overflow.

Open: clock trees, routing, GDS, hand-off views, the whole sign-off run, the
project's scripts for flat timing, clock skew through the hierarchy, idle
power, scan shift and IR drop, and the south-edge ECO revision.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `cpr_pkg` holds `COEF_WIDTH` |
| `model/` | bit-accurate reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | top-level testbench, four-state check, SRAM and clock-gate models, generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) and a flow SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
Verilator 5, Icarus Verilog, KLayout and Python 3. Only the ASAP7 kit that
ORFS installs is used.

## Building and testing

`make cpr_subcarrier-place cpr_group-place` builds both levels from a clean
checkout into `build/`. `make bench` runs the testbench through the sign-off
command at both levels.

The test command is:

    bash .ci/run

It checks the generated files, runs the four-state check, the bench with
mutants, the partition's flow through placement, early sign-off at both
levels and the floorplan targets, and ends with a line of passed and failed
counts.
