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

The picture is the routed top of run T6 (`runs/cpr_group_tree.rst`): the
spine along the north edge with the input bank at the west end, the output
bank at the east end and the estimation logic and monitor SRAMs in the
middle, and the four partitions in a row below it, shown as abstracts. The
partition's own layout is in `runs/cpr_subcarrier_routed.png`.

## Status

Both levels of the base revision give `SIGNOFF PASS` from a clean checkout:
the partition in `make signoff` (run C4, build at 4ff2476, 29 passed) and the
top in a whole run with `--record` on C4's database at 483a3b8 (29 passed).
The project checks on C4 that finished pass (flat timing, clocks, scan,
SLVT); idle power, the floorplan check and xcheck on C4 had not finished at
this commit, and passed on run T6. The south-edge revision is not finished,
so the job is not done and release 1.0 is not made.

| Level | Database | Whole sign-off run |
|---|---|---|
| `cpr_subcarrier` | `make signoff` from a clean checkout, runs C2 and C4 (same figures as run R2) | `SIGNOFF PASS`, 29 passed |
| `cpr_group`, base | run T6, stage by stage (flow at 88fcec4) | `SIGNOFF PASS`, 30 passed |
| `cpr_group`, base | run C4, `make signoff` from a clean checkout (4ff2476) | 28 passed, failed the stale pending row and the record |
| `cpr_group`, base | run C4's database, whole run with `--record` at 483a3b8 | `SIGNOFF PASS`, 29 passed |
| `cpr_group`, south | ECO on the routed base (`eco/`) | not run to the end |

Open:

* Idle power, the floorplan check and xcheck on C4's databases, and one
  `make signoff` that passes whole at one commit without a separate run.
* The south-edge revision: the ECO script moves the 514 output pins to the
  east half of the south edge and routes them, but its repair round, its
  sign-off configuration and its checks have not been run to the end.
* Run T6 can't be rebuilt exactly. Its placement stage ran
  `optimize_mirroring`, which mirrors a different set of cells in every run
  from the same legal placement, so the top built from a clean checkout
  differed from T6 from placement on. The pass is now left out (24f2160),
  and two placement runs give byte-identical DEF. The later stages have not
  been run twice to show the same.
* The top's path to each partition's `active` pin takes 267.8 to 328.1 ps,
  over the 30% share (266.4 ps) that the plan gives the top. The gating
  check at the partition's root gate passes by 165.7 ps or more in flat
  timing (run T6). Synthesis merged the four `active` registers into one.
* Three control mutants survive at the top, each with the reason that no
  input reaches it (`doc/verification.rst`). The partition's own run
  reports two survivors in the interpolator, not yet examined.

Closed: specification, reference model, RTL (frozen, below), testbench (10
runs, bit-exact against the model), coverage, mutants at both levels, the
four-state reset check, scan shift through all 4 and 17 chains on the routed
databases, both levels routed and streamed with DRC and LVS passing, static
IR drop, flat timing across both levels in both modes, the clocks through
the hierarchy, idle power and the SLVT share.

| Target (requirements) | Measured | Source |
|---|---|---|
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | partition +39.4 ps; top +25.4 ps (T6) and +10.2 ps (C4) at sign-off; flat +25.4 ps (T6) and +6.4 ps (C4) | C4, T6 |
| Hold at FF, 8 ps uncertainty | partition +4.2 ps; top +5.8 ps (T6) and +6.8 ps (C4) at sign-off; flat +5.8 ps (T6) and +6.8 ps (C4) | C4, T6 |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup flat +605.8 ps at SS | T6 |
| Symbol budgets 40% (base), 50% (south); feedback 55%, ring 50% | base in its sign-off SDCs; base timed at 50%: `sym_in_*` +53.3 ps setup and +22.5 ps hold, `sym_out_*` +215.7 and +47.8 ps | T6 |
| Skew 100 ps, insertion 595 ps through the hierarchy | 61.7 and 492.2 ps at SS, 53.9 and 311.8 ps at FF (T6); 57.6 and 490.3 ps at SS, 50.7 and 311.3 ps at FF (C4) | T6, C4 |
| Register clock slew 60 ps at TT | 49.8 ps (T6); 71.5 ps on one pin (C2, before the leaf split); 22.1 ps (C4) | T6, C2, C4 |
| SRAM clock lead (plan) | partition banks 47.7 ps at FF and 79.6 ps at SS (reported), monitor SRAMs 69.3 ps at FF (at least 60) | T6 |
| Idle standard-cell power at most 15% of full load | 2.5% (2.01 of 81.30 mW at TT, routed, propagated clocks; estimate) | T6 |
| SLVT at most 35% of cells | partition 24.3%, top's own cells 5.6% (`make check-vt`) | T6 |
| Outline 2:1, partitions at 54%, channels at most 12 um | 390.96 × 195.48 um, partition 92.72 × 135.00 um with a core of 12,030 um² at 56.8% routed, channels 5.9 to 6.2 um | T6 |
| Pin sides, routing layers (M1 to M6, M7, M8 and M9 power) | `make check-floorplan`: 61 passed, 0 failed | CI placement, commit 24cb828 |
| Static IR drop at most 3% (0.5% partition, 2.5% top) | partition 0.38%, top 2.24% on VDD and 1.91% on VSS (sign-off, at 141.1 mW) | partition at 24f2160, T6 |
| Throughput 16 symbols per polarization per cycle | 16 (`FIGURE symbols_per_cycle`) | bench, `test=workload` |
| Latency at most 256 cycles | 240 (`FIGURE latency_cycles`), checked on every beat | bench |
| Size about 28,000 cells per partition, 14,000 at the top | 29,632 and 10,916 synthesized, `COEF_WIDTH` = 8; the locked `cells` is a ceiling at twice the plan | partition at 24f2160, T6 |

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
(the partition, its views, then the top through its ECO rounds), runs the
whole sign-off command at both levels and then the project's own checks:
`check-scan`, `check-vt` and `check-idle-power` on the routed databases,
`check-flat-timing` and `check-clocks` (both levels flat), `check-floorplan`
and `xcheck`. `make -k -j3 signoff` runs the partition's sign-off beside the
top's flow and the checks beside the top's sign-off. From a clean checkout
on 15 cores, both levels reached GDS in about 95 minutes, and the top's
sign-off run takes about 25 more, most of it DRC. Each stage of both levels runs again only when the
content of its inputs changes. `make bench` runs the testbench through the
sign-off command at both levels.

The test command is:

    bash .ci/run

It checks the generated files, runs the four-state check, the bench with
coverage and mutants at both levels, the partition's flow through placement,
early sign-off at both levels and the floorplan targets, and ends with a line
of passed and failed counts. The function checks run beside the partition's
flow. From a clean clone with an empty HOME on 8 threads it gave 15 passed,
0 failed in 707 s, against 1,124 s for the same steps one after another
(commit 5caa0f6 with the present `.ci/run`).
