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
partitions in a row below it. The routed levels are in
`runs/cpr_subcarrier_routed.png` and `runs/cpr_group_routed.png`.

## Status

The design is **not signed off**. The partition `cpr_subcarrier` is routed,
streamed to GDS and signed off: its whole run gave `SIGNOFF PASS
cpr_subcarrier: 28 passed` on the database of run R2 of `runs/runs.rst`
(flow at commit 1377adc, run at commit 19715dd). The top
`cpr_group` is routed to zero violations and streamed to GDS with the
partition's GDS merged (run T4, commit 90fcac7). Its sign-off run without
the function, equivalence, power and IR checks passed 18 checks, DRC and LVS
among them, and failed slack, clocks and electrical. It also misses the skew
through the hierarchy, and its whole sign-off run has not been made. `signoff/pending` lists every known miss with its figure.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | partition +39.4 ps (sign-off); top −54.2 ps, 26 endpoints | R2, T4 |
| Hold at FF, 8 ps uncertainty | partition +4.2 ps (sign-off); top −15.8 ps | R2, T4 |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +3,257.6 ps (partition), +579.1 ps (top) | R2, T4 |
| Symbol budgets 40%, feedback 55%, ring 50% | in the sign-off SDCs, checked by the sdc check at both levels; the flow closes the symbol ports at 50% | R2, T4 |
| Skew 100 ps, insertion 595 ps through the hierarchy | 137.9 ps (fails) and 536.9 ps at SS, 95.6 and 339.6 ps at FF (`scripts/clock_hierarchy.tcl`) | T4 |
| Idle standard-cell power at most 15% of full load | 1.6% (0.77 of 47.7 mW, ideal clocks, placed netlists; estimate) | `runs/project_checks.rst` |
| SLVT at most 35% of cells | partition 24.3%, top's own cells 6.2% | R2, `runs/project_checks.rst` |
| Outline 2:1, partitions at 54%, channels at most 12 um | 390.96 × 195.48 um, partition core 12,030 um² at 56.8% routed, channels 6.1 um or more | R2, T4 |
| Pin sides, routing layers (M1 to M6, M7, M8 and M9 power) | `make check-floorplan`: 61 passed, 0 failed | T3 |
| Static IR drop at most 3% (0.5% partition, 2.5% top) | partition 0.38% (estimate, SRAMs at 6 mW); top not run | R2 |
| Throughput 16 symbols per polarization per cycle | 16 (`FIGURE symbols_per_cycle`) | bench, `test=workload` |
| Latency at most 256 cycles | 240 (`FIGURE latency_cycles`), checked on every beat | bench |
| Size about 28,000 cells per partition, 14,000 at the top | 29,632 and 11,064 synthesized, `COEF_WIDTH` = 8 | R2, T3 |

Every figure rests on the SRAMs' typical-only views and is an estimate.

Closed: specification, reference model, full RTL at size, testbench (10 runs,
bit-exact against the model), coverage (98% of lines and branches), mutants
(30 of 30 and 17 of 20 caught at the top), four-state reset check, scan shift
through all 4 and 17 chains, placement of both levels, the partition's
route, GDS and sign-off checks.

Open: the top's timing (reset fanout into the datapath gate and the output
clear, the unwrap adder, hold, clock slew at 49 pins), its tree rebalanced on
the partition's routed views, its whole sign-off run with IR drop, flat timing
across both levels, and the south-edge ECO revision. The partition banks lead
their registers by 49 ps at FF, under the 60 ps that the plan asks for, and
hold repair covers the difference.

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

`make cpr_subcarrier-route cpr_subcarrier-views cpr_group-route` builds both
levels from a clean checkout to GDS in `build/`, and `make check-scan
check-vt check-idle-power check-floorplan` runs the project's own checks. `make bench` runs the testbench through the sign-off
command at both levels.

The test command is:

    bash .ci/run

It checks the generated files, runs the four-state check, the bench with
mutants, the partition's flow through placement, early sign-off at both
levels and the floorplan targets, and ends with a line of passed and failed
counts.
