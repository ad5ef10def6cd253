make signoff from a clean checkout
==================================

``make -k -j3 THREADS=8 signoff`` (``-j4`` from C5 on) was run in fresh clones
of the repository with an empty ``build/`` folder, an empty HOME and only PATH, FLOW_HOME,
PYTHON_EXE and PDK_ROOT set. Each stage of both levels is keyed on the
content of its inputs, so a later commit in the same clone rebuilds only the
stages whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - Result
   * - C1
     - a5c8d7e
     - partition sign-off, top through its ECO stage
     - ``SIGNOFF PASS cpr_subcarrier: 29 passed``; the top's ECO ended with
       hold at −15.9 ps, and the run was stopped in the top's sign-off
   * - C2
     - 24f2160, ECO stage of 70bc9e0
     - both sign-off runs, scan shift
     - ``SIGNOFF PASS cpr_subcarrier: 29 passed``; ``cpr_group`` fails
       ``clocks`` on one register clock pin (71.5 ps at TT, limit 60);
       stopped during DRC
   * - C3
     - fe3537b, in C2's clone
     - top's tree stage
     - stopped once its tree still left 47 registers over 20 um from their
       leaf buffer
   * - C4
     - 4ff2476, in C2's clone
     - both sign-off runs, scan, SLVT, flat timing, clocks
     - ``SIGNOFF PASS cpr_subcarrier: 29 passed``; ``cpr_group`` 28 passed,
       failed on the clock slew row left in ``signoff/pending`` (nothing
       failed under it any more) and on the recorded wire length (2.3%
       shorter than run T5's); every other check passed
   * - C5
     - dd46e7a to 34597d9, 30e1559 and c8b9640, in a fresh clone
     - both levels and both revisions to GDS, every sign-off run as a
       release run, every project check
     - ``SIGNOFF PASS`` on the partition (29 passed), ``base`` (30) and
       ``south`` (31), each a release run, with every project check passing
       (third pass)
   * - C6
     - b61cfbe, in a fresh clone
     - both levels and both revisions to GDS, every sign-off run as a
       release run, every project check, the hand-off views, in one ``make``
     - ``SIGNOFF PASS`` on the partition (29 passed), ``base`` (30) and
       ``south`` (31), each a release run, every project check passing,
       ``make`` exit 0

Reproducibility
---------------

The partition of every clean run gave the sign-off figures of run R2 to the
last digit. The top of C1 differed from run T6, which had been built stage
by stage from the same commit's scripts. The power grid databases of both
were byte-identical, and the logs first differed at ``optimize_mirroring``
in the placement stage (3,513 and 3,512 cells mirrored). Two placement runs
in one folder then wrote the same DEF up to the mirroring pass and different
ones after it, and four runs mirrored 3,511 to 3,513 cells. The pass is left
out of the top's stages since 24f2160, and two placement runs now write
byte-identical DEF. The stages after placement have not been run twice.

ECO rounds
----------

In C1 the ECO stage repaired hold to +6.0 ps on the routed parasitics, and
the same database read −15.9 ps once its nets were routed again and
extracted. The stage now repeats repair, routing and extraction (each in a
session of its own) until a round starts clean, at most three times. On the
routed database of T6 it stopped after one round at the T6 figures. In C2:

.. code-block:: none

   before ECO round 1:  worst slack max 16.47, min -9.02
   ECO round 1: 58 new or resized cells, 112 nets routed again
   before ECO round 2:  worst slack max 16.39, min -10.68
   ECO round 2: 4 new or resized cells, 7 nets routed again
   before ECO round 3:  worst slack max 16.35, min 7.24

Clock slew
----------

C2's top failed sign-off on one pin:

.. code-block:: none

   fail slew/func/TT: 71.502 ps (at most 60), u_freq_track.bias[6]$_DFF_P_/CLK; 1 of 2370 pins over

The register sits 30 um from its leaf buffer, whose 16 registers lie in
three groups across 68 um. The tree stage estimates clock wires on M5 and had
put the pin under 55 ps at SS. The tree builder's cluster diameter was cut
from 40 to 20 um for C3, and the tree stage now counts the registers over
20 um from their leaf buffer. The count stayed at 47, so the builder does
not hold its clusters to that diameter. Since 4ff2476 ``tree.tcl`` splits
each leaf net into groups of registers within 20 um of the group's first,
and hangs every group past the largest on a copy of the leaf buffer at its
centre, fed from the same net. On the placement of C4 it made 17 copies and
left no register over 20 um from its leaf, with the worst estimated clock
slew at 55.1 ps at SS.

Run C4
------

Tree: 17 copies of leaf buffers, no register over 20 um from its leaf.
Global route without overflow. ECO round 1 from −2.61 ps setup and −0.11 ps
hold (52 cells, 101 nets), round 2 from −2.74 ps and +3.92 ps (11 cells,
22 nets), round 3 started clean. The top's sign-off figures:

.. code-block:: none

   figures: synth_cells=10916 die_area_um2=76425 core_area_um2=75246 cell_area_um2=2216.6
     wire_length_um=3.273e+05 power_mw=141.09 period_ns=0.888 setup_slack_ns=0.010234
     hold_slack_ns=0.006843 timed_endpoints=12558
   pass slew/func/TT: 22.121 ps (at most 60), collect_phase[87]$_DFFE_PP_/CLK; 0 of 2370 pins over
   pass drop/VDD: 2.2359 % (at most 2.5); drop/VSS: 1.914 % (at most 2.5)
   fail pending/slew/*/TT: nothing fails under the pending row cpr_group:clocks:slew/*/TT: remove the row
   fail wire_length_um: 3.273e+05, recorded as 3.3498e+05 (within 6.7e+03)

The pending row was removed at 483a3b8, and a whole run with ``--record``
on C4's database at that commit gave ``SIGNOFF PASS cpr_group: 29 passed``
(``runs/signoff.csv``). The project checks on C4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - func setup +6.4 ps at SS, hold +6.8 ps at FF; shift +620.2 ps and
       +6.8 ps; SRAM pin hold +35.1 ps (banks) and +54.6 ps (monitor) at FF;
       passes
   * - ``make check-clocks``
     - skew 57.6 ps at SS and 50.7 ps at FF, insertion 490.3 and 311.3 ps,
       monitor SRAM lead 74.1 ps at FF, bank lead 47.7 ps at FF (reported);
       passes
   * - ``make check-scan``
     - 4 and 17 chains shift their traced length; passes
   * - ``make check-vt``
     - SLVT 24.3% and 5.7%; passes
   * - ``make check-idle-power``, ``check-floorplan``, ``xcheck``
     - stopped before the end in C4; on the same databases in C5 they
       passed

Run C5
------

C5 is the first ``make signoff`` that builds both revisions. It ran in three
passes in one fresh clone, each stage keyed on the content of its inputs.

The first pass, ``make -k -j3 THREADS=8 signoff``, started at dd46e7a and
built the partition, its views and the ``base`` top. The clone moved to
34597d9 while the top was built and signed off. The commits in between
changed the south revision's ``frozen.except``, its rows in
``runs/signoff.csv``, the bad inputs of the layout checks and documents, and
no input of a stage or check of the partition or of ``base``. The pass gave:

.. code-block:: none

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every project check of ``base`` passed with the figures of C4. The
partition, its views and the ``base`` top came out byte-identical to C4's
(MD5 of ``final.odb`` and ``final.def`` at both levels), so the flow repeats
from a clean checkout through every stage. The ``south`` pins round was
killed twice by the kernel for want of memory, with both sign-off runs, two
idle-power builds and a sign-off run of another clone on the machine at the
same time. Its detailed routing peaks at 17 GB. The pins round was then run
alone by ``make cpr_group_south-route`` in the same clone at 34597d9, and
that make was stopped in the repair round.

The second pass, at 30e1559 with ``SIGNOFF_FLAGS=--release``, built the
repair round, its extraction and the GDS of ``south``, whose databases
(``pins.odb``, ``final.odb``, ``final.def``) equal S1's byte for byte, and
gave
``SIGNOFF PASS cpr_subcarrier`` as a release run. The ``base`` run started
beside the partition's and failed:

.. code-block:: none

   fail cpr_subcarrier: no run of its own has judged this GDS; see 'signoff help levels'
   fail power_mw: 17.817, recorded as 141.09 (within 2.82)

A run empties its folder first, and the top's ``levels`` and ``power``
checks read the partition's report, which was not there, so the power
counted no partition. In ``make signoff`` the top's runs now wait for the
partition's (c8b9640). The pass was stopped.

The third pass, ``make -k -j4 THREADS=8 signoff SIGNOFF_FLAGS=--release`` at
c8b9640, found every stage up to date and ran every sign-off run, each a
release run, and every project check of both revisions:

.. code-block:: none

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_group_south: 31 passed; not applicable: antenna, rebuilt, faults

Each report gives ``release: true`` and nothing left unrun. Every figure
lies within 2% of ``runs/signoff.csv``, so nothing was recorded again.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``south``
   * - flat timing
     - func +6.4 ps setup at SS, +6.8 ps hold at FF; shift +620.2 ps and
       +6.8 ps
     - func +6.6 ps and +7.2 ps; shift +620.2 ps and +7.2 ps
   * - clocks through the hierarchy
     - skew 57.6 ps (SS) and 50.7 ps (FF), insertion 490.3 and 311.3 ps
     - skew 56.9 and 51.3 ps, insertion 491.4 and 311.9 ps
   * - scan shift
     - 4 partition chains, 17 top chains
     - 17 top chains
   * - SLVT share
     - 24.3% (partition), 5.7% (top)
     - 5.7%
   * - idle power (estimate)
     - 2.03 of 81.30 mW, 2.5%
     - 2.03 of 83.30 mW, 2.4%
   * - floorplan
     - 61 passed, 0 failed
     - 62 passed, 0 failed
   * - ``xcheck``
     - passes
     -
   * - cells added or moved, registers on their leaf and chain position
     -
     - 13 moved (0.08%), 13 resized; 2,370 registers in place
   * - clocks against ``base``
     -
     - every figure within 5 ps of ``base``; the largest change is +4.0 ps on the earliest port register at SS

``make handoff`` then wrote the views of the partition and both revisions at
the same commit (``PASS handoff``: 7, 10 and 10 files).

Run C6
------

C6 is one ``make signoff`` from a fresh clone at b61cfbe (the commit tagged
``v1.0``), with an empty ``build/``, an empty HOME and only PATH, FLOW_HOME,
PYTHON_EXE and PDK_ROOT set, and nothing else running on the machine (15
cores, 48 GB, with a 16 GB swap file as a guard against the kernel's
out-of-memory kill that stopped C5's first pass):

.. code-block:: none

   make -k -j4 THREADS=8 signoff SIGNOFF_FLAGS=--release
   make -k handoff THREADS=8

The clone did not move during the run. It started at 23:53 and ``make
signoff`` ended at 02:45 with exit 0, 2 hours 53 minutes later:

.. list-table::
   :header-rows: 1

   * - Time
     - Step ended
   * - 00:16
     - partition GDS and its views at SS, TT and FF
   * - 00:23
     - partition sign-off run
   * - 01:15
     - ``base`` top after three ECO rounds (52 and 11 new or resized cells,
       the third round starting clean), extracted and streamed
   * - 01:39
     - ``base`` sign-off run
   * - 01:53
     - ``south`` pins round
   * - 02:21
     - ``south`` repair round, extracted and streamed
   * - 02:40
     - ``south`` sign-off run
   * - 02:45
     - the last project check, ``make`` exit 0
   * - 02:51
     - ``make handoff`` exit 0

Sampled every 30 s, the machine's memory in use peaked at 36.9 GB (01:23,
with the ``south`` pins round, the ``base`` sign-off run and an idle-power
build side by side), and no swap was used. The sign-off command's own lines:

.. code-block:: none

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_group_south: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` gives ``release: true``, version 1.6d and an empty
``not_run``. Every figure lies within the tolerances of
``runs/signoff.csv`` (the ``record`` check passed at each level), so nothing
was recorded again. The project checks:

.. code-block:: none

   PASS vt share cpr_subcarrier: SLVT 24.3% of cells, limit 35%
   PASS vt share cpr_group: SLVT 5.7% of cells, limit 35%
   PASS scan shift cpr_subcarrier: 4 chains on build/cpr_subcarrier/final.odb
   PASS scan shift cpr_group: 17 chains on build/cpr_group/final.odb
   full load 81.300 mW (workload, 835 to 4926 ns), idle 2.030 mW, idle 2.5% of full load, limit 15%
   func  SS setup worst      6.4 ps  tns       0.0 ps      0 violating endpoints  PASS
   func  FF hold  worst      6.8 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift SS setup worst    620.2 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift FF hold  worst      6.8 ps  tns       0.0 ps      0 violating endpoints  PASS
   skew                 57.6 ps  limit  100.0  PASS   (SS; insertion 490.3 ps)
   skew                 50.7 ps  limit  100.0  PASS   (FF; insertion 311.3 ps)
   61 passed, 0 failed                                  (check-floorplan)
   south:
   PASS scan shift cpr_group: 17 chains on build/cpr_group_south/final.odb
   PASS changes: 13 cells added or moved, 0.08% of 16635 (at most 3.0%)
   PASS registers: 2370 on their base clock nets and chain positions, 0 of them moved
   full load 83.300 mW (workload, 835 to 4926 ns), idle 2.030 mW, idle 2.4% of full load, limit 15%
   func  SS setup worst      6.6 ps  tns       0.0 ps      0 violating endpoints  PASS
   func  FF hold  worst      7.2 ps  tns       0.0 ps      0 violating endpoints  PASS
   skew                 56.9 ps  limit  100.0  PASS   (SS; insertion 491.4 ps)
   skew                 51.3 ps  limit  100.0  PASS   (FF; insertion 311.9 ps)
   62 passed, 0 failed                                  (check-floorplan-south)
   PASS SS port registers earliest                         432.7    436.7 ps    +4.0, at most 5.0
   PASS clock revision: every figure within 5.0 ps of the base
   PASS handoff cpr_subcarrier: 7 files in build/handoff/cpr_subcarrier
   PASS handoff base: 10 files in build/handoff/base
   PASS handoff south: 10 files in build/handoff/south

``xcheck`` and the SLVT share of ``south`` (5.7%) passed as well. The
parentheses above are added here; the rest are the checks' own lines.

Every database of C6 equals C5's byte for byte: ``final.odb`` and
``final.def`` of the partition, ``base`` and ``south``, and ``pins.odb`` of
``south``. The SPEF files differ only in their ``*DATE`` line, and the GDS
files only in the dates of their library and structure records (compared
record by record with those dates left out).

``make cpr_group_south-report`` in the same clone then timed both revisions
at the 50% symbol budgets, so the ``base`` figures at 50% now come from its
own run: ``sym_in_*`` +48.8 ps setup at SS and +21.4 ps hold at FF,
``sym_out_*`` +246.0 ps and +34.2 ps; ``south`` ``sym_in_*`` +48.3 and
+21.5 ps, ``sym_out_*`` +126.0 and +90.0 ps.

Run C7
------

C7 is one ``make signoff`` from a fresh clone at dd8e830, the commit with one
``active`` register for each partition (``cpr_group_active.rst``), with an
empty ``build/`` and HOME and the same command lines and environment as C6:

.. code-block:: none

   make -k -j4 THREADS=8 signoff SIGNOFF_FLAGS=--release
   make -k handoff THREADS=8

It started at 07:27, beside the working tree's ``south`` rounds of run S2
and a CI run until about 08:05. Two earlier starts of C7, at 59d1611 and
38cef83, were stopped when the working tree showed the faults that
38cef83 and dd8e830 fix; their logs are not part of the run.

.. list-table::
   :header-rows: 1

   * - Time
     - Step ended
   * - 08:17
     - partition sign-off run (started after the partition's GDS and views)
   * - 08:45
     - ``base`` top after two ECO rounds (40 new or resized cells, the
       second round starting clean at +9.29 ps setup and +8.07 ps hold
       with the flow's constraints)
   * - 09:16
     - ``base`` sign-off run
   * - 09:26
     - ``base`` project checks, one of them failing (below)
   * - 10:06
     - ``south`` pins and repair rounds (1 cell added, 3 port buffers
       resized, 3 moved), extracted and streamed
   * - 10:27
     - ``south`` sign-off run

The sign-off command's own lines:

.. code-block:: none

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpr_group_south: 31 passed; not applicable: antenna, rebuilt, faults

All three are release runs, and the ``record`` check passed at both levels:
every main figure lies within 2% of ``runs/signoff.csv`` (a slack within
2% of the period), so nothing was recorded again. The project checks of
``base``:

.. code-block:: none

   PASS vt share cpr_subcarrier: SLVT 24.3% of cells, limit 35%
   PASS vt share cpr_group: SLVT 5.2% of cells, limit 35%
   PASS scan shift cpr_subcarrier: 4 chains on build/cpr_subcarrier/final.odb
   PASS scan shift cpr_group: 17 chains on build/cpr_group/final.odb
   full load 81.300 mW (workload, 835 to 4926 ns), idle 2.470 mW, idle 3.0% of full load, limit 15%
   u_subcarrier0/active: gating slack 395.5 ps ...; top's path 140.8 ps ..., share 266.4 ps, margin 125.6 ps
   u_subcarrier1/active: gating slack 415.5 ps ...; top's path 122.1 ps ..., share 266.4 ps, margin 144.3 ps
   u_subcarrier2/active: gating slack 422.7 ps ...; top's path 115.7 ps ..., share 266.4 ps, margin 150.7 ps
   u_subcarrier3/active: gating slack 344.2 ps ...; top's path 188.5 ps ..., share 266.4 ps, margin 77.9 ps
   PASS active
   skew                 48.3 ps  limit  100.0  PASS   (SS; insertion 474.3 ps)
   skew                 41.3 ps  limit  100.0  PASS   (FF; insertion 297.6 ps)
   func  SS setup worst    -29.3 ps  tns     -29.3 ps      1 violating endpoints  FAIL
            -29.3  core_rst$_DFF_P_/QN -> u_subcarrier3/input_valid$_SDFF_PP0_/D
   func  FF hold  worst      8.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift SS setup worst    578.0 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift FF hold  worst      8.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   FAIL timing: see build/flat/timing_*.log
   61 passed, 0 failed                                  (check-floorplan)

The dots stand for the start and end points, which are the ``active``
registers and the root gates. ``xcheck`` passed.

Flat timing misses by 29.3 ps at SS on one path: from the registered core
reset through the top's reset logic into ``u_subcarrier3``'s ``rst_n`` pin
and on to ``input_valid``. Read flat, the top's part of it is weak: a
``BUFx2`` drives 17.4 fF, an ``AND3x1`` and an ``AO21x2`` with 11 loads
reach 177 and 181 ps of slew, and the last ``BUFx2`` drives 34.7 fF of
wire to the partition, so the first cell behind the pin sees 333.6 ps of
slew and is reached 1,111.4 ps after the launching edge: 653.3 ps after the
mean clock arrival at the partition's registers (458.1 ps), where the
partition's constraints leave the top 65% (577.2 ps). The top's own flow and its sign-off run time the pin against the
partition's timing view, which passes the path, and so nothing repaired it.
In run C6 the worst flat setup path was the same kind, from the core reset
into ``u_subcarrier0``'s ``input_valid``, at +6.4 ps. The fix is not made:
it needs the top's flow to hold the partitions' input budgets (as
``make check-active`` now holds the ``active`` share) and a limit on the
transition at the partition pins, and then a new clean run.

The project checks of ``south`` read at 10:30, with the revision's
constraints at 50%:

.. code-block:: none

   PASS scan shift cpr_group: 17 chains on build/cpr_group_south/final.odb
   PASS changes: 4 cells added or moved, 0.02% of 16971 (at most 3.0%)
   PASS registers: 2374 on their base clock nets and chain positions, 0 of them moved
   PASS vt share cpr_group: SLVT 5.2% of cells, limit 35%
   PASS active                        (margins 125.6, 144.3, 150.7 and 74.8 ps)
   skew                 46.6 ps  limit  100.0  PASS   (SS; insertion 474.7 ps)
   skew                 41.4 ps  limit  100.0  PASS   (FF; insertion 297.9 ps)
   func  SS setup worst    -28.8 ps  tns     -33.0 ps      2 violating endpoints  FAIL
            -28.8  core_rst$_DFF_P_/QN -> u_subcarrier3/input_valid$_SDFF_PP0_/D
             -4.2  sym_in_data[233] -> u_input_stage.beat_data[233]$_DFF_P_/D
   FAIL timing: see build/flat_south/timing_*.log

The reset path misses as in ``base``. The second miss, a symbol input bit
at the 50% budget, is timed flat against the mean clock arrival of all
registers of both levels. The revision's sign-off run, which counts the
budget from the mean of the top's registers, gives +2.9 ps of worst setup
slack at SS (``base``: +9.3 ps setup, +8.1 ps hold; ``south``: +7.5 ps
hold). Which path that is, and why the two measures differ by 7 ps or more
on it, was not looked into. The other checks of ``south`` passed:

.. code-block:: none

   full load 84.300 mW (workload, 835 to 4926 ns), idle 2.470 mW, idle 2.9% of full load, limit 15%
   62 passed, 0 failed                                  (check-floorplan-south)

``make signoff`` then ended with exit 2 at 10:35, after 3 hours 8 minutes,
because flat timing failed at both revisions. With ``make -k`` it did not
start ``check-clock-revision``, whose prerequisites had failed. It was run
by hand in the clone afterwards, on the logs of both clock checks, and
passed (``PASS clock revision: every figure within 5.0 ps of the base``).
``make handoff`` wrote the views of the partition and of ``base`` (``PASS
handoff cpr_subcarrier: 7 files``, ``PASS handoff base: 10 files``); the
``south`` views were still being written when this was committed.

Run C9
------

C9 is one ``make signoff`` from a fresh clone at c1f93a4, the commit that
limits the partition views' input transition to 80 ps
(``cpr_group_partition_inputs.rst``) and runs the ``south`` repair inside
an incremental global route, with an empty ``build/`` and HOME and the same
command lines and environment as C6 and C7, on a new machine (15 cores,
48 GB):

.. code-block:: none

   make -k -j4 THREADS=8 signoff SIGNOFF_FLAGS=--release
   make -j4 THREADS=8 handoff

It started at 13:59:58. A CI run (``bash .ci/run`` in a clone of its own,
at lower priority) ran beside it from 14:03 to 14:20.

.. list-table::
   :header-rows: 1

   * - Time
     - Step ended
   * - 14:39
     - partition routed, extracted and streamed
   * - 14:50
     - partition sign-off run
   * - 16:34
     - ``base`` top after three ECO checks (round 1: 49 new or resized
       cells and 100 nets routed again from −32.0 ps setup and −4.6 ps
       hold on the extracted parasitics; round 2: 5 cells and 9 nets from
       −4.8 ps setup; round 3 clean)
   * - 17:21
     - ``base`` sign-off run
   * - 17:38
     - ``base`` flat timing, clocks and ``active`` checks

Every stage of the ``base`` top up to the clock tree gave the figures of run
T10 (2,782 hold buffers and −36.58 ps at the tree), and every sign-off
figure of the ``base`` top equals T10's, so the ``record`` check passed on
the rows renewed from T10.

The sign-off command's own lines:

.. code-block:: none

   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both are release runs (``release: true``, nothing left unrun, version
1.6d). The ``base`` top: setup +5.938 ps at SS and hold +6.169 ps at FF in
the func mode, shift setup +590.1 ps, register clock slew 24.5 ps at TT,
port register skew 32.5 ps against 44.4 ps, static IR drop 2.24% on VDD
and 1.92% on VSS at 141.6 mW, 0 DRC. The project checks of ``base``:

.. code-block:: none

   PASS vt share cpr_subcarrier: SLVT 24.3% of cells, limit 35%
   PASS vt share cpr_group: SLVT 5.4% of cells, limit 35%
   PASS scan shift cpr_subcarrier: 4 chains on build/cpr_subcarrier/final.odb
   PASS scan shift cpr_group: 17 chains on build/cpr_group/final.odb
   full load 81.300 mW (workload, 835 to 4926 ns), idle 2.500 mW, idle 3.1% of full load, limit 15%
   u_subcarrier0/active: ... top's path 167.8 ps ... share 266.4 ps (margin 98.6 ps)
   u_subcarrier1/active: ... top's path 103.9 ps ... share 266.4 ps (margin 162.5 ps)
   u_subcarrier2/active: ... top's path 127.6 ps ... share 266.4 ps (margin 138.8 ps)
   u_subcarrier3/active: ... top's path 161.2 ps ... share 266.4 ps (margin 105.2 ps)
   PASS active
   skew                 54.8 ps  limit  100.0  PASS   (SS; insertion 491.9 ps)
   skew                 49.0 ps  limit  100.0  PASS   (FF; insertion 311.4 ps)
   func  SS setup worst      5.9 ps  tns       0.0 ps      0 violating endpoints  PASS
              5.9  core_rst$_DFF_P_/QN -> u_output_stage.sym_out_data[26]$_SDFF_PP0_/D
             34.1  worst inside the partitions, at u_subcarrier0/seed_x[0]$_DFF_P_/D
   func  FF hold  worst      6.2 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift SS setup worst    590.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift FF hold  worst      6.2 ps  tns       0.0 ps      0 violating endpoints  PASS
   PASS timing
   61 passed, 0 failed                                  (check-floorplan)

The margins in brackets are the share less the top's path, as the check
computes them; the dots stand for the start and end points. ``xcheck``
passed. C7's flat miss on the core reset into ``u_subcarrier3`` (−29.3 ps)
is gone: the worst flat path inside the partitions is now +34.1 ps, and
the worst flat setup path of the whole design is the core reset into the
output stage, +5.9 ps, the same figure as the top's own sign-off run.

The clocks at SS, with the registers' mean arrival per level: top 452.6 ps,
``u_subcarrier0`` to ``u_subcarrier3`` 450.1, 460.6, 468.2 and 481.2 ps, all
registers 463.1 ps (10.5 ps after the top's). The partition banks lead
their feeding registers by 79.6 ps at SS and 47.7 ps at FF (reported), the
monitor SRAMs by 73.4 ps at FF (at least 60 ps).

At 17:54, while the ``south`` pins round ran, a ``make
runs/cpr_group_routed.png`` in a second clone whose ``build/`` pointed at
C9's wrote the partition views (LEF, netlist, Liberty and SPEF of each
corner, and the insertion file) into C9's ``build/`` again, because the
second clone's scripts were newer by date than C9's views. They were
written by the same scripts from the same partition database. Every
content stamp of the ``base`` top, which hashes the LEF and the three
Liberty views among its inputs, gave the same hash afterwards, so those four
files are byte for byte the ones that C9 wrote at 14:40; the SPEF files now
carry a later ``*DATE`` line, and the netlist, the rest of the SPEF and the
insertion file were not compared. The ``south`` rounds, the ``south``
sign-off run and the ``south`` checks read the rewritten files.

The ``south`` revision of C9 was built from 16:35 to 19:05: the pins round
(0 cells added, 514 nets routed again, 0 DRC after five detailed-route
iterations) and the repair round on its extracted parasitics (from −3.6 ps
setup with the flow's constraints: 0 cells added, 4 resized, 3 moved, 8
nets routed again), both through without a fault at c1f93a4. Its own
sign-off run, started at 19:06, was stopped at about 19:15 by the kernel's
out-of-memory killer (``make: *** [flow/handoff.mk:22: signoff-south]
Killed``) while it ran beside the ``south`` project checks and a second
sign-off run of the revision in another clone (``--only
bench,size,placement,routing,power,slack,exceptions,constrained,corners,parasitics
--record``, meant to renew the ``south`` rows of ``runs/signoff.csv``). That
second run completed, on C9's ``south`` database:

.. code-block:: none

   SIGNOFF FAIL cpr_group_south (not signed off): 9 passed; failed: slack; not applicable: record; not run: ...
   setup/func/SS: -0.008801 ns (at least 0), core_rst$_DFF_P_/QN to u_output_stage.sym_out_data[6]$_SDFF_PP0_/D; 1 of 5695 endpoints miss

with hold +6.1 ps, 2,307.8 um² of standard cells, 143.3 mW and 432,320 um
of wire. Its figures were not committed to ``runs/signoff.csv``, since the
revision is not signed off. Flat timing of ``south`` misses on the same
path:

.. code-block:: none

   func  SS setup worst     -8.8 ps  tns      -8.8 ps      1 violating endpoints  FAIL
            -8.8  core_rst$_DFF_P_/QN -> u_output_stage.sym_out_data[6]$_SDFF_PP0_/D
             2.4  sym_in_valid -> u_input_stage.active[0]$_DFF_P_/D
   func  FF hold  worst      6.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift SS setup worst    590.2 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift FF hold  worst      6.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   FAIL timing: see build/flat_south/timing_*.log

The repair round repairs on the pins round's parasitics with no setup
margin, and no round follows it: once its 8 nets were routed again and the
database extracted, the reset path into the output stage read −8.8 ps. The
``base`` ECO stage instead repairs with 5 ps of setup margin and repeats
until a round starts clean. The other ``south`` checks read so far:

.. code-block:: none

   skew                 57.3 ps  limit  100.0  PASS   (SS; insertion 494.2 ps)
   skew                 51.1 ps  limit  100.0  PASS   (FF; insertion 313.2 ps)
   PASS scan shift cpr_group: 17 chains on build/cpr_group_south/final.odb
   PASS changes: 3 cells added or moved, 0.02% of 17619 (at most 3.0%)
   PASS registers: 2374 on their base clock nets and chain positions, 0 of them moved
   PASS active
   PASS vt share cpr_group: SLVT 5.4% of cells, limit 35%
   full load 84.300 mW (workload, 835 to 4926 ns), idle 2.500 mW, idle 3.0% of full load, limit 15%
   62 passed, 0 failed                                  (check-floorplan-south)

``make signoff`` ended at 19:45, after 5 hours 46 minutes, with ``make:
Target 'signoff' not remade because of errors`` (the stopped ``south``
sign-off run and the failed ``south`` flat timing); with ``make -k`` it did
not start ``check-clock-revision``, whose prerequisites had failed. The
``make handoff`` that was to follow was not run, to leave the machine's
memory to the next ``south`` round, so C9 wrote no hand-off views.

Run C10
-------

C10 is one ``make signoff`` from a fresh clone at 6c39b92, the commit that
keeps the ring node from taking a word while its registered reset is
active, with the same command lines, environment and machine size as C9
(15 cores, 47 GB). It started at 04:31. A CI run (``bash .ci/run`` at
af1f6c5, in a clone of its own at lower priority) ran beside it from 04:32
to 04:48.

.. list-table::
   :header-rows: 1

   * - Time
     - Step ended
   * - by 05:24
     - partition routed and its sign-off run (``SIGNOFF PASS``, 29 passed,
       release run, every ``record`` figure within 2% of C9's)
   * - by 05:24
     - ``base`` top through the clock tree (2,777 hold buffers, −4.6 ps
       setup after the tree's repair)
   * - about 06:37
     - ``base`` top routed and through its ECO stage (round 1: 53 new or
       resized cells and 106 nets routed again from +25.7 ps setup and
       +2.5 ps hold; the stage then stopped as clean)
   * - 07:10
     - ``base`` sign-off run, ``SIGNOFF FAIL``

The ring node's change moved the top's synthesis: ABC maps the whole top
again, and the netlist came out with 11,426 cells against C9's 10,972
(+4.1%). The ``base`` sign-off run failed three checks:

.. code-block:: none

   FAIL  electrical   7 of 13 items passed, 211 s
           fail slew/func/SS: 9 pins over; worst u_subcarrier2/pilot_seed_x[4] 0.1617 ns (at most 0.08), ...
   FAIL  clocks       14 of 16 items passed, 534 s
           fail slew/func/TT: 69.178 ps (at most 60), collect_power[51]$_DFFE_PP_/CLK; 1 of 2374 pins over
   FAIL  record       16 of 19 items passed, 0 s
           fail cell_area_um2: 2355.4, recorded as 2307.7 (within 46.2)
           fail setup_slack_ns: 0.025048, recorded as 0.005938 (within 0.0178)
           fail synth_cells: 11426, recorded as 10972 (within 219)
   SIGNOFF FAIL cpr_group (not signed off): 27 passed; failed: clocks, electrical, record; ...

Slack passed (+25.0 ps setup at SS, +6.4 ps hold), as did DRC, LVS, IR
drop (2.24%) and power (141.7 mW). Both misses come from the flow:

* The ECO stage's clean test called ``with_output_to_variable`` with the
  report command where the variable's name belongs, so it never saw a slew
  violation. Round 1 buffered 57 nets from the placement's estimates, and
  once routed and extracted the seed nets into ``u_subcarrier2`` read up to
  162 ps against the partition views' 80 ps. The ECO log shows them
  ``VIOLATED`` before round 2, which the stage skipped as clean. The south
  closing rounds had the same test.
* The clock tree left one register, ``collect_power[51]``, on the trunk net
  ``clknet_3_7__leaf_datapath_clk`` that feeds ten leaf buffers, 120 um
  from the trunk buffer, so its clock pin saw the trunk's whole wire (24.7
  fF) at 69 ps of slew at TT.

The project checks of ``base`` passed: flat setup +18.0 ps at SS (on
``u_core_config.seed_x[5]`` into ``u_subcarrier0``) and hold +5.3 ps at FF,
skew 61.9 ps and insertion 478.8 ps at SS (34.0 and 295.6 ps at FF),
``active``, scan through 17 chains, SLVT 7.0%, idle power 3.1% (2.51 of
81.30 mW), 61 floorplan checks and ``xcheck``. They read no slew limit, so
they do not see either miss.

The run was stopped at 07:20 in the ``south`` pins round, since that
revision was being built on a ``base`` database that sign-off had failed.
4bc7885 corrects the clean test of both ECO scripts, lets the ``base``
stage run up to four rounds, and moves a register found on a trunk net to
the nearest leaf buffer of its clock in the first round.

Run T11
-------

T11 reran the ``base`` ECO stage of 4bc7885 (be0d63c) in the working tree,
on copies of C10's partition, routed top and partition sign-off report; the
content stamps left every earlier stage as C10 built it. The stage moved
``collect_power[51]`` to ``clknet_leaf_88_datapath_clk``, 28.3 um away, and
ran four rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at SS (ps)
     - Hold (ps)
     - Slew and capacitance at the start
     - Cells, nets routed again
   * - 1
     - +25.73
     - +2.47
     - 2 slew violations
     - 52, 104
   * - 2
     - +25.63
     - +6.72
     - 9 slew violations, the seed inputs of ``u_subcarrier2`` at up to
       162 ps
     - 18, 30
   * - 3
     - −16.63
     - +6.72
     - none
     - 3, 6
   * - 4
     - +15.90
     - +6.72
     - none, so the stage ended
     -

Round 2's buffers on the seed nets cost setup once routed, which round 3
repaired. The stage took from 07:21 to 08:43 on 8 threads. The ``south``
rounds then ran on T11's ``base`` at be0d63c on 12 threads; the closing
stage found the repair round clean (``closing rounds: 0``). Both revisions
were signed off with ``--record``, which the command does not allow in a
release run, so neither is a release run:

.. code-block:: none

   SIGNOFF PASS cpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpr_group_south: 30 passed; not applicable: antenna, rebuilt, faults, record

``base``: setup +15.9 ps at SS, hold +4.9 ps, register clock slew 29.0 ps,
skew 47.4 ps, 141.7 mW, IR drop 2.24%. ``south``: setup +15.5 ps, hold
+5.3 ps, clock slew 29.0 ps, skew 46.9 ps, 143.4 mW. The ``base`` project
checks (``make checks-cpr_group``) all passed, with flat setup +1.0 ps at
SS on ``u_core_config.seed_x[5]`` into ``u_subcarrier0``, flat hold
+6.7 ps at FF, skew 49.1 ps and insertion 478.0 ps at SS. The ``south``
project checks and ``check-clock-revision`` were not run.

Run C12
-------

C12 is one ``make -k -j4 THREADS=8 signoff SIGNOFF_FLAGS=--release`` and then
``make -j4 THREADS=8 handoff`` from a fresh clone at 0de1b19, with an empty
HOME, on a new machine of the same size (15 cores, 47 GB). The commit holds
the ring node's reset fix and 4bc7885's ECO stage, so it is the first clean
run of both. It started at 15:37 and ended at 17:54.

.. list-table::
   :header-rows: 1

   * - Time
     - Step ended
   * - 15:53
     - partition routed, its sign-off run following (``SIGNOFF PASS``)
   * - 15:59
     - ``base`` top through the clock tree
   * - 16:50
     - ``base`` top through its ECO stage and streamed
   * - 17:30
     - ``south`` rounds and GDS (``closing rounds: 0``)
   * - 17:52
     - ``base`` and ``south`` sign-off runs and project checks
   * - 17:54
     - hand-off views of all three folders

The ``base`` ECO stage ran the same four rounds as T11, with the same
slack before each (+25.73, +25.63, −16.63 and +15.90 ps at SS, hold
+2.47 ps, then +6.72 ps) and the same counts of cells and nets. Every
sign-off run was a release run:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 244 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cpr_subcarrier: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1362 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_group: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       8 of 8 items passed, 130 s
   PASS  drc          3 of 3 items passed, 1001 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cpr_group_south: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpr_subcarrier``
     - ``base``
     - ``south``
   * - Setup at SS, sign-off
     - +39.4 ps
     - +15.9 ps
     - +15.5 ps
   * - Hold, sign-off (worst corner)
     - +4.2 ps
     - +4.9 ps
     - +5.3 ps
   * - Setup at SS, flat
     -
     - +1.0 ps
     - +0.6 ps
   * - Hold at FF, flat
     -
     - +6.7 ps
     - +6.4 ps
   * - Register clock slew at TT
     - 14.1 ps
     - 29.0 ps
     - 29.0 ps
   * - Skew and insertion through the hierarchy at SS
     -
     - 49.1 and 478.0 ps
     - 48.7 and 478.6 ps
   * - Power (estimate)
     - 30.8 mW
     - 141.7 mW
     - 143.4 mW
   * - Static IR drop (estimate)
     - 0.38%
     - 2.24%
     - 2.24%

Every figure that ``runs/signoff.csv`` records is equal to T11's at each
level, and the layout pictures drawn from C12's databases are byte-identical
to T11's. The project checks of both revisions passed: scan shift through
17 chains, SLVT 7.0% of the top's cells (24.3% in the partition), idle power
3.1% (2.51 of 81.30 mW) for ``base`` and 3.0% (2.51 of 84.30 mW) for
``south``, ``active``, 61 and 62 floorplan checks, ``xcheck``, the ``south``
changes (2 cells moved and resized, 0.01% of 18,091, 2,374 registers on
their base clock nets and chain positions) and ``check-clock-revision``,
whose largest change is +2.6 ps on the earliest register of
``u_subcarrier3`` at SS. The worst flat setup path of both revisions ends
at ``u_subcarrier0/seed_x[5]``, a seed input that the ECO's buffers slowed.
``make cpr_group_south-report``, run on C12's databases afterwards, gave
the ``south`` symbol ports +41.1 ps setup at SS and +3.4 ps hold at FF on
``sym_in_*`` and +128.2 and +96.0 ps on ``sym_out_*``.

C12's hand-off views of the top gave ``core_clk`` a longest clock tree path
below its shortest at every corner, as ``write_timing_model`` writes them:

.. code-block:: none

   timing_type : min_clock_tree_path;   cell_rise 249.71971   cell_fall 251.98172
   timing_type : max_clock_tree_path;   cell_rise 186.05260   cell_fall 199.25233

8a34ef3 measures both paths of each clock over all its sinks, adding a
partition view's own paths at the partition's clock pin, and ``make
handoff`` at that commit rewrote the views from C12's databases in 2
minutes:

.. code-block:: none

   core_clk: 2214 sinks, min 237.2 and 239.4 ps, max 455.9 and 508.4 ps (rise and fall)
   ring_clk: 166 sinks, min 56.2 and 58.8 ps, max 86.1 and 88.8 ps (rise and fall)
   PASS handoff base: 10 files in build/handoff/base
   PASS handoff south: 10 files in build/handoff/south

These equal ``report_clock_latency`` on the same session at SS. The flat
latest register (478.0 ps) is 22.1 ps later than the rising maximum. The
flat figure has the driving cell on the clock port and reads the
partitions' own netlists, while the measured paths take neither, so the
difference was not broken down further.
