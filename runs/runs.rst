Runs
====

Each row is one flow run that decided something. Timing is setup at SS and
hold at FF, in ps, in the func mode unless noted. Placement figures use ideal
clocks, and every figure rests on the SRAMs' typical-only views, so all are
estimates until sign-off. Area is standard-cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um²)
     - Record
   * - P1
     - 9118c47
     - cpr_subcarrier
     - placement repair
     - −254.8
     - −9,942
     - −9.1
     - 0
     - not routed
     - 3,862.8
     - ``cpr_subcarrier_place.rst``
   * - P2
     - 1986fa5
     - cpr_subcarrier
     - placement repair
     - +91.7
     - 0
     - −9.6
     - 0
     - not routed
     - 3,851.9
     - ``cpr_subcarrier_place.rst``
   * - R1
     - 29f0512
     - cpr_subcarrier
     - routed, sign-off
     - +39.4
     - 0
     - +4.2
     - 0
     - 0
     - 3,980
     - ``cpr_subcarrier_route.rst``
   * - T1
     - ac22e19
     - cpr_group
     - global route
     - +9.2
     - 0
     - −10.7
     - 0
     - not routed
     - not recorded
     - ``cpr_group_place.rst``
   * - T2
     - b747150
     - cpr_group
     - global route
     - +28.7
     - 0
     - −8.8
     - 0
     - not routed
     - not recorded
     - ``cpr_group_place.rst``
   * - T3
     - 1986fa5
     - cpr_group
     - global route
     - +29.1
     - 0
     - −8.9
     - 0
     - not routed
     - 1,904.2
     - ``cpr_group_place.rst``
   * - P3
     - 520fbf5
     - cpr_subcarrier
     - clock tree and repair
     - +65.6
     - 0
     - +5.7
     - not run
     - not routed
     - not recorded
     - ``cpr_subcarrier_place.rst``
   * - R2
     - 1377adc
     - cpr_subcarrier
     - routed, GDS, SIGNOFF PASS
     - +39.4
     - 0
     - +4.2
     - 0
     - 0
     - 3,980
     - ``cpr_subcarrier_route.rst``
   * - T4
     - 90fcac7
     - cpr_group
     - routed, GDS
     - −54.2
     - −472.9
     - −15.8
     - 0
     - 0
     - not recorded
     - ``cpr_group_route.rst``
   * - T5
     - 6f10331
     - cpr_group
     - routed, ECO, GDS, SIGNOFF PASS
     - +12.4
     - 0
     - +5.1
     - 0
     - 0
     - 2,237.1
     - ``cpr_group_closure.rst``
   * - T6
     - 88fcec4
     - cpr_group
     - routed, ECO, GDS, SIGNOFF PASS
     - +25.4
     - 0
     - +5.8
     - 0
     - 0
     - 2,227.8
     - ``cpr_group_tree.rst``
   * - C4
     - 4ff2476
     - cpr_group
     - clean checkout, routed, ECO, GDS, sign-off
     - +10.2
     - 0
     - +6.8
     - 0
     - 0
     - 2,216.6
     - ``make_signoff.rst``
   * - S1
     - dd46e7a
     - cpr_group, ``south``
     - ECO on C4's routed top, GDS, sign-off
     - +10.6
     - 0
     - +7.2
     - 0
     - 0
     - 2,217.0
     - ``cpr_group_south.rst``
   * - C5
     - dd46e7a to c8b9640
     - both levels, both revisions
     - clean checkout, every stage, sign-off, checks, release
     - +10.2 (``base``), +10.6 (``south``)
     - 0
     - +6.8, +7.2
     - 0
     - 0
     - 2,216.6, 2,217.0
     - ``make_signoff.rst``
   * - C6
     - b61cfbe
     - both levels, both revisions
     - clean checkout, one ``make signoff``, release, hand-off
     - +10.2 (``base``), +10.6 (``south``)
     - 0
     - +6.8, +7.2
     - 0
     - 0
     - 2,216.6, 2,217.0
     - ``make_signoff.rst``
   * - T7
     - b18e9da
     - cpr_group
     - routed, before the ECO stage
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``cpr_group_active.rst``
   * - T8
     - fbcc500
     - cpr_group
     - ECO stage, three rounds (flow constraints, 50% symbol budgets)
     - −2.94
     - −2.94
     - +6.19
     - 217 at first, then 0
     - 0
     - not read
     - ``cpr_group_active.rst``
   * - T9
     - 38cef83
     - cpr_group
     - ECO stage, one round (flow constraints, 50% symbol budgets)
     - +8.40
     - 0
     - +6.95
     - 0
     - 0
     - not read
     - ``cpr_group_active.rst``
   * - S2
     - 38cef83
     - ``south`` on T9
     - both rounds; ``frozen`` check of the sign-off command
     - +8.99
     - 0
     - +7.07
     - 0
     - not read
     - not read
     - ``cpr_group_active.rst``
   * - C7
     - dd8e830
     - both levels, both revisions
     - clean checkout, one ``make signoff``, release runs
     - +9.29 (``base``, flow constraints)
     - 0
     - +8.07
     - 0
     - 0
     - not read
     - ``make_signoff.rst``
   * - T10
     - 9b266d2
     - cpr_group
     - ECO stage, two rounds (flow constraints, 40% symbol budgets and a 10 ps margin)
     - +5.94
     - 0
     - +6.17
     - 0
     - 0
     - 2,307.7
     - ``cpr_group_partition_inputs.rst``
   * - C8
     - 9b266d2
     - both levels, both revisions
     - clean checkout; stopped by a machine restart in the ``south`` pins round
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - this page
   * - C9
     - c1f93a4
     - both levels, both revisions
     - clean checkout, one ``make signoff``, release runs
     - +5.94 (``base``)
     - 0
     - +6.17
     - 0
     - 0
     - 2,307.7
     - ``make_signoff.rst``
   * - S3
     - 1d67b81
     - ``south`` on C9
     - closing round on C9's repair round, stage by stage
     - +5.57 (flow constraints, 50%)
     - 0
     - +6.12
     - 0
     - 0
     - not read
     - ``cpr_group_south.rst``
   * - C10
     - 6c39b92
     - both levels, ``south`` not reached
     - clean checkout, ``make signoff``, release runs; stopped in the ``south`` pins round
     - +25.05 (``base``)
     - 0
     - +6.43
     - 0
     - 0
     - 2,355.4
     - ``make_signoff.rst``
   * - T11
     - be0d63c
     - ``cpr_group``, both revisions
     - ECO stage again on C10's routed top, four rounds, then the ``south`` rounds; ``--record`` sign-off runs
     - +15.90 (``base``), +15.49 (``south``)
     - 0
     - +4.93, +5.26
     - 0
     - 0
     - 2,356.7
     - ``make_signoff.rst``
   * - C12
     - 0de1b19
     - both levels, both revisions
     - clean checkout, ``make signoff`` and ``make handoff``, release runs (release 1.1)
     - +39.39 (partition), +15.90 (``base``), +15.49 (``south``)
     - 0
     - +4.19, +4.93, +5.26
     - 0
     - 0
     - 2,356.7 (``base``), 2,356.8 (``south``)
     - ``make_signoff.rst``

P1 missed only on paths from the ``pilot_seed_x``, ``pilot_seed_y`` and
``sc_index`` ports into deep logic, which the next commit registers at the
partition boundary. T1 used a partition abstract and a budget model of its
ports. T2 used views written from the P1 placement. P2 is the same flow with
those ports registered, and T3 is the top on P2's views.
P3 is the partition's clock tree with setup and hold repaired at both
corners, with a register skew of 29.7 ps at SS around a mean insertion of
307 ps.
R1 is the first routed partition. Its sign-off run failed every check that
reads the netlist, because a bank clock tap net shared its buffer's name.
R2 is the same route with the tap nets renamed. T4 is the top routed on
clock tree views of the partition and timed on R2's routed views, which is
why its setup and hold miss. Its skew through the hierarchy read 137.9 ps at
SS with the first script, which counted the partition banks among the
registers; read flat with the banks apart, it is 66.3 ps. T5 is the top rebuilt from synthesis on
R2's routed views, with the gate reset hold on a register of its own, repair
after the tree and on the global routes, and an ECO on the routed database;
its WNS and hold are the sign-off figures at SS and FF. The partition's whole
sign-off run was repeated on R2's database at commit 66e31c0, since the
top's RTL change is among the files its bench reads, and passed again.
T6 is the top rebuilt from synthesis with the partitions balanced on their
registers' mean insertion, the tree's leaf moves taking the dummy loads
along, and no clock buffer in the ECO stage. The partition was rebuilt from
the same scripts on a new machine for it and gave R2's figures exactly.
C4 is the top built by ``make signoff`` from a clean checkout, with the
mirroring pass left out, ECO rounds on extracted parasitics and the leaf
nets split by distance.
S1 is the south-edge revision, an ECO on C4's routed top in C4's clone,
timed at the revision's 50% budgets. C5 rebuilt every level and both
revisions from a clean checkout. Its partition and ``base`` databases equal
C4's byte for byte, and its ``south`` database equals S1's.
C6 is the release run: one ``make signoff`` with release runs and then
``make handoff``, from a fresh clone at the tagged commit, in 2 hours 53
minutes, every database equal to C5's byte for byte.
T7 to T9 are the top rebuilt from synthesis with one ``active`` register for
each partition, stage by stage in the working tree on the partition of
C4 to C6, and S2 the ``south`` rounds on T9's top (``cpr_group_active.rst``).
T9's top fails the sign-off command's ``port_buffers`` item, which
dd8e830 fixes, so T9 and S2 are steps, not sign-off databases. C7 is the
clean run at dd8e830: both sign-off runs read so far pass, and flat timing
of its ``base`` top misses by 29.3 ps on the core reset into
``u_subcarrier3`` (``make_signoff.rst``).
T10 is the top rebuilt stage by stage in the working tree on the partition
views with an 80 ps input transition limit, which closes C7's flat miss
(``cpr_group_partition_inputs.rst``). Its first ``south`` revision stopped
with a segmentation fault of the global router in the first repair of the
final round; c1f93a4 runs that repair inside an incremental global route.
C8 was the clean run at 9b266d2. Its partition sign-off run gave
``SIGNOFF PASS`` and its ``base`` sign-off groups read so far passed before
a machine restart ended it in the ``south`` pins round; its build folder was
lost with the machine, so no figure of it is kept here.
C9 is the clean run at c1f93a4; its partition and ``base`` top gave
``SIGNOFF PASS`` in release runs and every ``base`` project check passed,
and its ``south`` revision misses setup at SS by 8.8 ps after its repair
round (``make_signoff.rst``).
S3 is the closing round of 1d67b81 run in the working tree on copies of
C9's databases, C9's ``south`` database standing as the repair round
(``cpr_group_south.rst``).
C10 is the clean run at 6c39b92, the ring node's reset fix; its ``base``
sign-off run failed on two faults of the ECO stage, and it was stopped
before the ``south`` revision. T11 is the corrected ECO stage run in the
working tree on copies of C10's partition and routed ``base`` top, with the
``south`` rounds on it; both revisions gave ``SIGNOFF PASS`` in
``--record`` runs.
C12 is the clean run at 0de1b19, tagged ``v1.1``: every sign-off run is a
release run and gives ``SIGNOFF PASS``, every project check of both
revisions passes, and the figures that ``runs/signoff.csv`` records equal
T11's.
