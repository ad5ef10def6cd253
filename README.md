# Gunningite-CPR

Gunningite-CPR is the pilot-aided carrier-phase and timing estimator for one
group of four 4.5 GBd digital subcarriers of a 400G point-to-multipoint
coherent DSP, in ASAP7 at 1.125 GHz. The block `cpr_group` holds four hardened
copies of the partition `cpr_subcarrier` (one subcarrier in both
polarizations each), the fit of common carrier phase and timing phase, a
residual frequency tracker, two monitor SRAMs and a register-ring node. It
takes 16 symbols per polarization per cycle and returns them derotated after
exactly 240 cycles.

![Routed cpr_group](runs/cpr_group_routed.png)

The picture is the routed top of run T5 (`runs/cpr_group_closure.rst`): the
spine along the north edge with the input bank at the west end, the output
bank at the east end and the estimation logic and monitor SRAMs in the
middle, and the four partitions in a row below it, shown as abstracts. The
partition's own layout is in `runs/cpr_subcarrier_routed.png`.

## Status

The sign-off command passes at both levels: `SIGNOFF PASS cpr_subcarrier:
27 passed` on the database of run R2 and `SIGNOFF PASS cpr_group: 29 passed`
on the database and merged GDS of run T5, both whole runs made at commit
66e31c0. The design is still **not signed off** as the requirements define
it, because one of the project's own checks fails and one locked limit
misstates the requirements (both in `signoff/pending`).

| Level | Database | Whole sign-off run |
|---|---|---|
| `cpr_subcarrier` | run R2 (flow at commit 1377adc) | `SIGNOFF PASS`, 27 passed |
| `cpr_group` | run T5 (flow at commit 6f10331) | `SIGNOFF PASS`, 29 passed |

Open:

* `make check-clocks` fails: the partition's delay line banks lead their
  feeding registers by 47.7 ps at FF, under the 60 ps that the plan asks
  (DR-14). Hold at FF on their pins passes at sign-off and in flat timing.
  Fixing it means a new clock tree in the partition and a new top, which did
  not fit this pass.
* The locked cell limits (56,000 and 28,000) are twice the requirements'
  28,000 per partition and 14,000 for the top's own logic. The synthesis
  reports stand in (29,632 and 10,916 cells).
* The skew through the hierarchy passes with 0.5 ps to spare at SS. The
  top's tree is balanced against the middle of the partition's clock paths,
  which includes the early banks, so the partitions' registers land about
  45 ps after the top's.
* The south-edge revision, an ECO after base sign-off, is not started.

Closed: specification, reference model, RTL (frozen, below), testbench (10
runs, bit-exact against the model), coverage (98.1% of lines and branches at
the top, 95.6% and 96.8% in the partition), mutants at both levels, the
four-state reset check, scan shift through all 4 and 17 chains on the routed
databases, both levels routed and streamed with DRC and LVS passing, static
IR drop, flat timing across both levels in both modes, idle power and the
SLVT share.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | partition +39.4 ps, top +12.4 ps (sign-off); flat +10.6 ps | R2, T5 |
| Hold at FF, 8 ps uncertainty | partition +4.2 ps, top +5.1 ps (sign-off); flat +5.1 ps | R2, T5 |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup flat +566.1 ps at SS | T5 |
| Symbol budgets 40%, feedback 55%, ring 50% | in the sign-off SDCs, checked by the sdc check at both levels | R2, T5 |
| Skew 100 ps, insertion 595 ps through the hierarchy | 99.5 and 519.9 ps at SS, 73.0 and 330.9 ps at FF (`make check-clocks`) | T5 |
| SRAM clock lead at least 60 ps at FF (plan, DR-14) | partition banks 47.7 ps (fails), monitor SRAMs 67.4 ps | T5 |
| Idle standard-cell power at most 15% of full load | 2.6% (2.13 of 81.30 mW at TT, routed, propagated clocks; estimate) | T5 |
| SLVT at most 35% of cells | partition 24.3%, top's own cells 5.6% (`make check-vt`) | R2, T5 |
| Outline 2:1, partitions at 54%, channels at most 12 um | 390.96 × 195.48 um, partition core 12,030 um² at 56.8% routed, channels 6.1 um or more | R2, T5 |
| Pin sides, routing layers (M1 to M6, M7, M8 and M9 power) | `make check-floorplan`: 61 passed, 0 failed | CI placement, commit 24cb828 |
| Static IR drop at most 3% (0.5% partition, 2.5% top) | partition 0.38%, top 2.24% on VDD and 1.91% on VSS (sign-off, at 141.2 mW) | R2, T5 |
| Throughput 16 symbols per polarization per cycle | 16 (`FIGURE symbols_per_cycle`) | bench, `test=workload` |
| Latency at most 256 cycles | 240 (`FIGURE latency_cycles`), checked on every beat | bench |
| Size about 28,000 cells per partition, 14,000 at the top | 29,632 and 10,916 synthesized, `COEF_WIDTH` = 8 | R2, T5 |

Every figure rests on the SRAMs' typical-only views and is an estimate.
`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures of
the last whole sign-off run of each level.

## RTL freeze

The RTL is frozen at commit caa1adf, whose only change to the top was the
register of its own for the gate reset hold (its reason, a gating check
54.2 ps short in run T4, is in `runs/cpr_group_closure.rst`). The measured
die outline is 390.96 × 195.48 um (76,425 um²), with a partition outline of
the routed run R2. A later RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI from the freeze on.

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
OpenSTA (`sta`, for the flat checks), Verilator 5, Icarus Verilog, KLayout
and Python 3. Only the ASAP7 kit that ORFS installs is used.

## Building and testing

`make signoff` builds both levels from a clean checkout to GDS in `build/`
(the partition, its views, then the top through its ECO stage), runs the
whole sign-off command at both levels and then the project's own checks:
`check-scan`, `check-vt` and `check-idle-power` on the routed databases,
`check-flat-timing` and `check-clocks` (both levels flat), `check-floorplan`
and `xcheck`. It takes several hours. Each stage of both levels runs again
only when the content of its inputs changes. `make bench` runs the testbench
through the sign-off command at both levels. A whole `make signoff` from a
clean checkout has not been run yet. Its stages were run one by one in this
tree, and the top from synthesis to GDS by `make cpr_group-route`, which
resumed at the ECO stage after each change to it.

The test command is:

    bash .ci/run

It checks the generated files, runs the four-state check, the bench with
coverage and mutants at both levels, the partition's flow through placement,
early sign-off at both levels and the floorplan targets, and ends with a line
of passed and failed counts. From a clean clone with an empty HOME it gave
15 passed, 0 failed in 26 minutes on 4 threads (commit 24cb828), over the
20 minutes that the requirements aim at.
