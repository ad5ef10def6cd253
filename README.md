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

The picture is the routed top of the `south` revision of run T11 at
be0d63c: the spine along the north edge with the input bank at the west
end, the output bank at the east end and the estimation logic and monitor
SRAMs in the middle, the four partitions in a row below it, shown as
abstracts, and the output bus (yellow) dropping on M7 over `u_subcarrier3`
to its pins on the south edge. The `base` revision of T11, with the output
bus on the east edge, is in `runs/cpr_group_routed.png`, and the partition,
the same since C4, in `runs/cpr_subcarrier_routed.png`.

## Status

Release 1.0 is commit b61cfbe, tagged `v1.0`, and remains the last
signed-off state of both revisions. Since then the ring node takes no ring
word while its registered reset is active (6c39b92, below under RTL
freeze), so every layout of the top before it is of the old RTL, and both
revisions must be laid out and signed off again. No release 1.1 exists.

| Level | Latest run |
|---|---|
| `cpr_subcarrier` | `SIGNOFF PASS`, 29 passed, release run, in run C10 at 6c39b92 (unchanged by the ring fix) |
| `cpr_group`, `base` | Run T11 at be0d63c (C10's routed top, ECO stage rerun with the corrected clean test, four rounds): `SIGNOFF PASS`, 29 passed, a `--record` run and so not a release run; setup +15.9 ps at SS, hold +4.9 ps, clock slew 29.0 ps, skew 47.4 ps, 141.7 mW, IR drop 2.24%. Its project checks passed: flat setup +1.0 ps at SS (on `u_core_config.seed_x[5]` into `u_subcarrier0`), flat hold +6.7 ps at FF, skew 49.1 ps and insertion 478.0 ps at SS, `active`, scan, SLVT 7.0%, idle power 3.1%. C10 itself failed electrical, clocks and record on two faults of the ECO stage that 4bc7885 corrects |
| `cpr_group`, `south` | rounds on T11 at be0d63c, on 12 threads: `SIGNOFF PASS`, 30 passed, a `--record` run and so not a release run; setup +15.5 ps at SS, hold +5.3 ps, clock slew 29.0 ps, skew 46.9 ps, 143.4 mW. Its project checks (`checks-south`, `check-clock-revision`) were not run |

Open:

* Both revisions at the ring fix are signed off only in T11's `--record`
  runs, in the working tree, not in release runs from a clean checkout.
  `runs/signoff.csv` holds T11's figures of both. The `south` project
  checks and a clean `make signoff` at be0d63c or later, the first since
  release 1.0 to pass every check at one commit, are still to come.
* Flat setup of `base` is +1.0 ps at SS in T11, on a seed input of
  `u_subcarrier0` that the ECO's seed-net buffers slowed: the thinnest
  setup margin of the design.
* The figures in the targets table below are of runs C9 (`base`) and C6
  (`south`), both of the RTL before the ring fix.
* The partitions' registers come later than the top's own: at SS the mean
  over all registers was 10.5 ps after the top's in C9 (7.4 ps in C7). Flat
  timing counts the symbol budgets from the mean over all registers and
  sign-off from the top's, and the flow's 10 ps symbol margin was set from
  C7's 7.4 ps, so at the `south` revision's 50% budgets a flat symbol path
  has about 0.5 ps less room than the flow's figure gives.
* Hold is thin: +4.9 ps in T11's `base` sign-off run and +6.7 ps flat at FF.
* Three control mutants survive at the top and six mutants in the
  partition, each with the reason that no input allowed by the
  specification reaches it (`doc/verification.rst`). A mutant that drops
  the ring node's new reset term would show only through the assertion,
  which mutants do not run, since no port-level run without delays shows
  the crossing race.
* The hand-off views in `doc/integration.rst` are release 1.0's.

Closed in release 1.0 (run C6): specification, reference model, RTL (frozen, below), testbench (10
runs, bit-exact against the model), coverage, mutants at both levels, the
four-state reset check, both levels and both revisions routed and streamed
with DRC and LVS passing, static IR drop, scan shift through all chains,
flat timing across both levels in both modes, the clocks through the
hierarchy, idle power, the SLVT share and the floorplan targets. Every stage
of both levels and both revisions was run three times from clean checkouts
(runs C4 with S1, C5 and C6) and gave byte-identical databases. Closed
since: the `active` share (C7, C9) and C7's flat reset miss (T10, C9).

The block comes in two revisions of the top on the same partition: `base`,
with the symbol output bus on the east edge and 40% symbol budgets, and
`south`, an ECO on the routed `base` database that moves the output bus to
the east half of the south edge and tightens both symbol budgets to 50%
(`doc/integration.rst`, `runs/cpr_group_south.rst`).

The `base` column is run C9 at c1f93a4; the `south` column is run C6 at
b61cfbe (release 1.0), an ECO on C6's own `base`, until C9's `south`
lands. Timing is the sign-off command's, flat timing and clocks are `make
check-flat-timing` and `make check-clocks` on both levels' routed netlists.

| Target (requirements) | `base`, C9 at c1f93a4 | `south`, C6 at b61cfbe |
|---|---|---|
| Core clock 1.125 GHz at SS, 5% OCV, 27 ps setup uncertainty | partition +39.4 ps; top +5.9 ps at sign-off, +5.9 ps flat | top +10.6 ps at sign-off, +6.6 ps flat |
| Hold at FF, 8 ps uncertainty | partition +4.2 ps; top +6.2 ps at sign-off, +6.2 ps flat | top +7.2 ps at sign-off, +7.2 ps flat |
| Ring clock 100 MHz, scan shift 100 MHz | shift setup +590.1 ps flat at SS, hold +6.2 ps at FF | shift setup +620.2 ps flat at SS, hold +7.2 ps at FF |
| Symbol budgets 40% (`base`), 50% (`south`); feedback 55%, ring 50% | met in sign-off at 40%; at 50% with the flow's 10 ps margin (C9's `south` pins round): `sym_in_*` +6.6 ps setup, +16.6 ps hold, `sym_out_*` +223.5 and +43.6 ps | met in sign-off at 50%: `sym_in_*` +48.3 ps setup, +21.5 ps hold, `sym_out_*` +126.0 and +90.0 ps (`make cpr_group_south-report`) |
| Skew 100 ps, insertion 595 ps through the hierarchy | 54.8 and 491.9 ps at SS, 49.0 and 311.4 ps at FF | 56.9 and 491.4 ps at SS, 51.3 and 311.9 ps at FF |
| Register clock slew 60 ps at TT | 24.5 ps | 22.1 ps |
| SRAM clock lead (plan) | partition banks 47.7 ps at FF, 79.6 ps at SS (reported); monitor SRAMs 73.4 ps at FF (at least 60) | partition banks 47.7 ps and 79.6 ps (reported), monitor SRAMs 74.1 ps at FF |
| Idle standard-cell power at most 15% of full load | 3.1% (2.50 of 81.30 mW at TT, estimate) | 2.4% (2.03 of 83.30 mW at TT, estimate) |
| SLVT at most 35% of cells | partition 24.3%, top's own cells 5.4% | top's own cells 5.7% |
| Cells added or moved by the ECO at most 3% of the top's own | | 0 added, 13 moved (0.08% of 16,635), 13 resized; every register on its base clock net and chain position |
| Clocks of `south` within 5 ps of `base` (`make check-clock-revision`) | | every figure within 5 ps of `base`; the largest change is +4.0 ps on the earliest port register at SS |
| Outline 2:1, partitions at 54%, channels at most 12 um | 390.96 × 195.48 um, partition 92.72 × 135.00 um with a core of 12,030 um² at 56.8% routed, channels 5.9 to 6.2 um | same outline, partitions and macros as C6's `base` |
| Pin sides, routing layers (M1 to M6, M7, M8 and M9 power) | `make check-floorplan`: 61 passed, 0 failed | `make check-floorplan-south`: 62 passed, 0 failed |
| Static IR drop at most 3% (0.5% partition, 2.5% top) | partition 0.38%; top 2.24% on VDD, 1.92% on VSS, at 141.6 mW | top 2.24% on VDD, 1.93% on VSS, at 142.8 mW |
| DRC and LVS | pass at both levels (the kit has no antenna rules for the command) | pass |
| Throughput 16 symbols per polarization per cycle | 16 (`FIGURE symbols_per_cycle`, bench `test=workload` in each sign-off run) | 16 |
| Latency at most 256 cycles | 240 (`FIGURE latency_cycles`), checked on every beat | 240 |
| Size about 28,000 cells per partition, 14,000 at the top | 29,632 and 10,972 synthesized, `COEF_WIDTH` = 8; the locked `cells` is a ceiling at twice the plan | 29,632 and 10,916 (the `base` netlist of C6) |

Every figure rests on the SRAMs' typical-only views and is an estimate.
`runs/runs.rst` lists every run, and `runs/signoff.csv` holds the figures of
the last whole sign-off run of each level and revision (`base` from T10,
equal to C9's; `south` from C7).


## RTL freeze

The RTL is frozen at commit caa1adf, whose only change to the top was the
register of its own for the gate reset hold (its reason, a gating check
54.2 ps short in run T4, is in `runs/cpr_group_closure.rst`). The measured
die outline is 390.96 × 195.48 um (76,425 um²), with a partition outline of
the routed run R2. A later RTL change needs a reason from a report, a review
or a failing test. Coverage runs in CI from the freeze on.

One change came after the freeze, at 6c39b92, in `cpr_ring_node` alone: the
node takes no ring word while its registered reset is active. Before it, a
write whose third word was sampled at the second ring edge after
`ring_rst_n` fell could move the CONFIG_LOAD or FETCH_ADDR toggle on the
edge where the ring reset flag rose, and a core that saw the toggle's
crossing first could copy the ring defaults. The ring node's assertion and
the ring case's new writes fail on the RTL before the change
(`doc/verification.rst`). The partition is unchanged, and the top was laid
out again in runs C10 and T11.


## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `cpr_pkg` holds `COEF_WIDTH` |
| `model/` | bit-accurate reference model and the generator of the bench cases |
| `tb/`, `tests/cases/` | top-level testbench, four-state check, SRAM and clock-gate models, generated cases, and in `tests/cases/layout` the bad inputs of the layout checks |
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
`check-clocks` and `check-active` (both levels flat), `check-floorplan`
and `xcheck`, and for
`south` also `check-south-changes` (cells added and moved, registers on their
base clock leaf and chain position), `pin-order` and `check-clock-revision`
(clocks within 5 ps of `base`). `SIGNOFF_FLAGS=--release` makes each sign-off
run a release run. `make -k -j4 THREADS=8 signoff` runs the sign-off runs and
checks beside each other. Each stage runs again only when the content of its
inputs changes. From a clean checkout on 15 cores both levels reach GDS in
about 90 minutes, the `south` rounds take about an hour, and the sign-off
runs and checks about an hour more; run C6 took 2 hours 53 minutes in all. The `south` rounds' detailed routing
peaks at 17 GB, so no more than three jobs should run beside it on a 48 GB
machine. `make handoff` then writes the hand-off views of the partition and
both revisions into `build/handoff` (`doc/integration.rst`). `make bench`
runs the testbench through the sign-off command at both levels.

The test command is:

    bash .ci/run

It checks the generated files, runs the four-state check, the bench with
coverage and mutants at both levels, the partition's flow through placement,
early sign-off at both levels and the floorplan targets, and ends with a line
of passed and failed counts. The function checks of both levels run beside
the partition's flow, and the top's early check reads the placed,
scan-stitched top database that the floorplan check builds. From a clean
clone with an empty HOME on 8 threads it gave 15 passed, 0 failed in 951 s
at commit af1f6c5, run at lower priority beside run C10.
