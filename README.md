# Gunningite-CPR

Gunningite-CPR is the pilot-aided carrier-phase and timing estimator for one
group of four 4.5 GBd digital subcarriers of a 400G point-to-multipoint
coherent DSP, in ASAP7 at 1.125 GHz. The block `cpr_group` holds four hardened
copies of the partition `cpr_subcarrier` (one subcarrier in both
polarizations each), the fit of common carrier phase and timing phase, a
residual frequency tracker, two monitor SRAMs and a register-ring node. It
takes 16 symbols per polarization per cycle and returns them derotated after
exactly 240 cycles.

<img src="runs/cpr_group_south_routed.png" alt="Routed cpr_group, south revision" width="560">

The picture is the routed top of the `south` revision of run C12 at
0de1b19 (release 1.1): the spine along the north edge with the input bank
at the west end, the output bank at the east end and the estimation logic
and monitor SRAMs in the middle, the four partitions in a row below it,
shown as abstracts, and the output bus (yellow) dropping on M7 over
`u_subcarrier3` to its pins on the south edge. The `base` revision, with
the output bus on the east edge, is in `runs/cpr_group_routed.png`, and the
partition in `runs/cpr_subcarrier_routed.png`, both from C12.

## Status

Release 1.1 is commit 0de1b19, tagged `v1.1`. Run C12, one `make signoff`
with release runs and then `make handoff` from a clean clone at that
commit, gave `SIGNOFF PASS` at both levels and both revisions, and every
project check passed. Nothing stands in `signoff/pending`.

The hand-off views of release 1.1 are written by `make handoff` at
8a34ef3 from C12's databases. The views that C12 itself wrote at 0de1b19
came from the same databases and scripts except for the top's clock tree
paths in its Liberty, where `write_timing_model` gave
`core_clk` a maximum below its minimum (186.1 against 249.7 ps at SS).
8a34ef3 measures those paths over every clock sink instead (237.2 to
455.9 ps rising at SS, `doc/integration.rst`).

| Level | Run C12 at 0de1b19, release runs |
|---|---|
| `cpr_subcarrier` | `SIGNOFF PASS`, 29 passed; setup +39.4 ps at SS, hold +4.2 ps at FF, clock slew 14.1 ps, 30.8 mW, IR drop 0.38% |
| `cpr_group`, `base` | `SIGNOFF PASS`, 30 passed; setup +15.9 ps at SS, hold +4.9 ps, clock slew 29.0 ps, skew 47.4 ps, 141.7 mW, IR drop 2.24%; project checks pass |
| `cpr_group`, `south` | `SIGNOFF PASS`, 31 passed; setup +15.5 ps at SS, hold +5.3 ps, clock slew 29.0 ps, skew 46.9 ps, 143.4 mW, IR drop 2.24%; project checks and `check-clock-revision` pass |

Open:

* Flat setup at SS is +1.0 ps in `base` and +0.6 ps in `south`, on the
  seed input `u_subcarrier0/seed_x[5]`, which the ECO's seed-net buffers
  slowed. It is the thinnest setup margin of the design.
* Hold is thin: +4.9 ps (`base`) and +5.3 ps (`south`) at sign-off, +6.7
  and +6.4 ps flat at FF. `make cpr_group_south-report` reads +3.1 and
  +3.4 ps on `sym_in_*` at FF with the `south` revision's 50% budgets.
* The partitions' registers come later than the top's own: at SS the mean
  over all registers was 10.5 ps after the top's in C9 (7.4 ps in C7). Flat
  timing counts the symbol budgets from the mean over all registers and
  sign-off from the top's, and the flow's 10 ps symbol margin was set from
  C7's 7.4 ps, so at the `south` revision's 50% budgets a flat symbol path
  has about 0.5 ps less room than the flow's figure gives.
* Three control mutants survive at the top and six mutants in the
  partition, each with the reason that no input allowed by the
  specification reaches it (`doc/verification.rst`). A mutant that drops
  the ring node's reset term from its write enable passes the top bench,
  whose runs have no delays, and is caught by the ring reset testbench
  (`make ring-reset`), which delays the ring reset flag's crossing into
  the core.

Release 1.1 covers the specification, reference model, RTL
(frozen, below), testbench (10 runs, bit-exact against the model),
coverage, mutants at both levels, the four-state reset check, both levels
and both revisions routed and streamed with DRC and LVS passing, static IR
drop, scan shift through all chains, flat timing across both levels in both
modes, the clocks through the hierarchy, the `active` share, idle power,
the SLVT share and the floorplan targets. C12's recorded figures equal
those of T11, an earlier build of the same scripts, and its layout pictures
are byte-identical to T11's. The ring reset testbench came after the
release, at 577a8aa, and passes on the released RTL, which is unchanged
since.

The block comes in two revisions of the top on the same partition: `base`,
with the symbol output bus on the east edge and 40% symbol budgets, and
`south`, an ECO on the routed `base` database that moves the output bus to
the east half of the south edge and tightens both symbol budgets to 50%
(`doc/integration.rst`, `runs/cpr_group_south.rst`).

Every figure in the table below is of run C12 at 0de1b19. Timing is the
sign-off command's, flat timing and clocks are `make check-flat-timing` and
`make check-clocks` on both levels' routed netlists.

| Target (requirements) | `base` | `south` |
|---|---|---|
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | partition +39.4 ps; top +15.9 ps at sign-off, +1.0 ps flat | top +15.5 ps at sign-off, +0.6 ps flat |
| Hold at FF, 8 ps uncertainty | partition +4.2 ps; top +5.3 ps at FF and +4.9 ps at SS at sign-off, +6.7 ps flat | top +5.3 ps at sign-off, +6.4 ps flat |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +610.7 ps flat at SS, hold +6.7 ps at FF | shift setup +610.7 ps flat at SS, hold +6.4 ps at FF |
| Symbol budgets 40% (`base`), 50% (`south`); feedback 55%, ring 50% | met in sign-off at 40%; at 50% (`make cpr_group_south-report`): `sym_in_*` +39.6 ps setup, +3.1 ps hold, `sym_out_*` +247.7 and +37.6 ps | met in sign-off at 50%: `sym_in_*` +41.1 ps setup, +3.4 ps hold, `sym_out_*` +128.2 and +96.0 ps (`make cpr_group_south-report`) |
| Skew 100 ps, insertion 595 ps through the hierarchy | 49.1 and 478.0 ps at SS, 32.2 and 294.9 ps at FF | 48.7 and 478.6 ps at SS, 34.2 and 296.9 ps at FF |
| Register clock slew 60 ps at TT | 29.0 ps | 29.0 ps |
| SRAM clock lead (plan) | partition banks 47.7 ps at FF, 79.6 ps at SS (reported); monitor SRAMs 86.2 ps at FF (at least 60) | partition banks 47.7 ps and 79.6 ps (reported), monitor SRAMs 86.5 ps at FF |
| Idle standard-cell power at most 15% of full load | 3.1% (2.51 of 81.30 mW at TT, estimate) | 3.0% (2.51 of 84.30 mW at TT, estimate) |
| SLVT at most 35% of cells | partition 24.3%, top's own cells 7.0% | top's own cells 7.0% |
| Cells added or moved by the ECO at most 3% of the top's own | | 0 added, 2 moved and resized (0.01% of 18,091); every register on its base clock net and chain position |
| Clocks of `south` within 5 ps of `base` (`make check-clock-revision`) | | every figure within 5 ps of `base`; the largest change is +2.6 ps on the earliest register of `u_subcarrier3` at SS |
| Outline 2:1, partitions at 54%, channels at most 12 um | 390.96 × 195.48 um, partition 92.72 × 135.00 um with a core of 12,030 um² at 56.8% routed, channels 5.9 to 6.2 um | same outline, partitions and macros as `base` |
| Pin sides, routing layers (M1 to M6, M7, M8 and M9 power) | `make check-floorplan`: 61 passed, 0 failed | `make check-floorplan-south`: 62 passed, 0 failed |
| Static IR drop at most 3% (0.5% partition, 2.5% top) | partition 0.38%; top 2.24% on VDD, 1.92% on VSS, at 141.7 mW | top 2.24% on VDD, 1.93% on VSS, at 143.4 mW |
| DRC and LVS | pass at both levels (the kit has no antenna rules for the command) | pass |
| Throughput 16 symbols per polarization per cycle | 16 (`FIGURE symbols_per_cycle`, bench `test=workload` in each sign-off run) | 16 |
| Latency at most 256 cycles | 240 (`FIGURE latency_cycles`), checked on every beat | 240 |
| Size about 28,000 cells per partition, 14,000 at the top | 29,632 and 11,426 synthesized, `COEF_WIDTH` = 8; the locked `cells` is a ceiling at twice the plan | 29,632 and 11,426 (the `base` netlist) |

Every figure rests on the SRAMs' typical-only views and is an estimate.
`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures of
the last whole sign-off run of each level and revision (T11's, which C12's
release runs matched within the command's 2%; they are equal).


## RTL freeze

The RTL is frozen at commit caa1adf, whose only change to the top was the
register of its own for the gate reset hold (its reason, a gating check
54.2 ps short in run T4, is in `runs/cpr_group_closure.rst`). The measured
die outline is 390.96 × 195.48 um (76,425 um²), with a partition outline of
the routed run R2. A later RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI from the freeze on.

One change came after the freeze, at 6c39b92, in `cpr_ring_node` alone: the
node takes no ring word while its registered reset is active, so neither
the CONFIG_LOAD nor the FETCH_ADDR toggle can change on the edge where the
ring reset flag rises. The ring node's assertion, the ring case's writes
at the second ring edge after `ring_rst_n` falls and the ring reset
testbench test it (`doc/verification.rst`). The partition is unchanged, and release 1.1 lays
out the top again on it.


## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `cpr_pkg` holds `COEF_WIDTH` |
| `model/` | bit-accurate reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | top-level testbench, ring reset testbench and the ring register map they share, four-state check, SRAM and clock-gate models, generated cases, and in `tests/cases/layout` the bad inputs of the layout checks |
| `constraints/` | SDC by level and mode (`func`, `shift`) and a flow SDC |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | the rounds of the `south` revision on the routed `base` top |
| `scripts/` | the project's own checks |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (1.6d), which is its
sign-off, OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang),
OpenSTA (`sta`, for the flat checks), Verilator 5, Icarus Verilog, KLayout
and Python 3. Only the ASAP7 kit that ORFS installs is used.

## Building and testing

`make signoff` builds both levels and both revisions of the top from a
clean checkout to GDS in `build/` (the partition, its views, the `base` top
through its ECO rounds, then the `south` rounds on the routed `base`), runs
the whole sign-off command on the partition and on each revision, and then
the project's own checks on each revision: `check-scan`, `check-vt` and
`check-idle-power` on the routed databases, `check-flat-timing` and
`check-clocks` and `check-active` (both levels flat), `check-floorplan`,
`xcheck` and `ring-reset`, and for
`south` also `check-south-changes` (cells added and moved, registers on their
base clock leaf and chain position), `pin-order` and `check-clock-revision`
(clocks within 5 ps of `base`). `SIGNOFF_FLAGS=--release` makes each sign-off
run a release run. `make -k -j4 THREADS=8 signoff` runs the sign-off runs and
checks beside each other. Each stage runs again only when the content of its
inputs changes. From a clean checkout on 15 cores run C12 reached the routed
`base` top in 73 minutes and the routed `south` revision in 113, and ended
with the sign-off runs, checks and hand-off views after 2 hours 17 minutes. The `south` rounds' detailed routing
peaks at 17 GB, so no more than three jobs should run beside it on a 48 GB
machine. `make handoff` then writes the hand-off views of the partition and
both revisions into `build/handoff` (`doc/integration.rst`). `make bench`
runs the testbench through the sign-off command at both levels.

The test command is:

    bash .ci/run

It checks the generated files, runs the four-state check, the ring reset testbench, the bench with
coverage and mutants at both levels, the partition's flow through placement,
early sign-off at both levels and the floorplan targets, and ends with a line
of passed and failed counts. The function checks of both levels run beside
the partition's flow, and the top's early check reads the placed,
scan-stitched top database that the floorplan check builds. From a clean
clone with an empty HOME on 8 threads it gave 16 passed, 0 failed in 430 s
at commit 6d38e50.
