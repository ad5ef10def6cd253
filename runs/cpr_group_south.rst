South-edge revision: the output bus on the south edge at 50% budgets
=====================================================================

The ``south`` revision is an ECO on the routed base top
(``build/cpr_group/final.odb``). It moves the 514 pins of the symbol output
bus to the east half of the south edge and closes both symbol budgets at 50%
of the period. The RTL, the base scripts and the base database stay as they
are. ``eco/south.tcl`` and ``eco/repair.tcl`` each run one round and write a
database of their own under ``build/cpr_group_south``, with its log, its
extraction and its timing report, and ``eco/close.tcl`` runs closing rounds
on the repair round's extraction until one starts clean and writes the
revision's ``final.odb`` (from commit 1d67b81 on; S1, C5 to C7 and C9 had
no closing rounds, and their repair round wrote ``final.odb``).

Run S1 ran the rounds at commit dd46e7a on the base top of run C4, in C4's
clone (``make cpr_group_south-route``). Run C5 built the same base again
from a clean checkout, byte for byte (``final.def`` and ``final.odb`` have
equal MD5 sums), and ran the same rounds in ``make signoff``, whose
``pins.odb``, ``final.odb`` and ``final.def`` equal S1's byte for byte. The
figures below are therefore those of both runs.

Pins round
----------

The round removes the two M7 obstructions over ``u_subcarrier2`` and
``u_subcarrier3`` that the base keeps for the bus, places the pins on M7 and
routes the bus nets again. Nothing else is touched.

.. code-block:: none

   output pins on M7 from x 313.680 to 390.096 um
   output bus: 514 nets routed again
   round pins: 0 cells added, 0 resized, 0 moved, 514 nets routed again
   global route pins: 514 nets, 514 of them to the south edge
   Total  2165238  62780  2.90%  0 / 0 / 0
   [INFO DRT-0199]   Number of violations = 0.

The output bank stands in the spine over ``u_subcarrier3`` with bit 0 in its
south row, so the pins run westwards from the east core edge, pilot and
valid first, on every second M7 track clear of the power straps. Each net
then drops straight down over the partition on M7. The global router closes
M7 over a block whose obstructions reach M6, so the pins are lifted to the
foot of the spine while the bus is routed and the drop is added to each
net's guides afterwards. The bus is routed on M4 and above, since on M2 and
M3 in the spine some of its legs reached 3.4 kohm.

After the pins round one port buffer broke the library's slew limit at the
slow corner, and twelve more were within 10% of it:

.. code-block:: none

   output8162/Y                          320.00  342.76  -22.76 (VIOLATED)
   output7986 drives sym_out_data[3] at 310.4 ps

Repair round
------------

``repair_design`` took the bus nets for mended, because it judges a net
without parasitics (EST-0027) and the drop is long and resistive. The round
therefore sizes every port buffer of the bus above 90% of the limit up to
``BUFx4_ASAP7_75t_L``, then runs the base ECO stage's repairs with no buffer
removal, and routes only the changed nets.

.. code-block:: none

   port buffers resized: 13
   round final: 0 cells added, 13 resized, 13 moved, 26 nets routed again
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   [INFO DRT-0199]   Number of violations = 0.

Legalization moved the 13 wider buffers by up to 1.7 um. Detailed routing
took 32 minutes for the pins round and 25 for the repair round on 6 threads,
because the router's first passes run over the whole top.

Closing rounds
--------------

From commit 1d67b81 on, the round that ``eco/repair.tcl`` runs
is named ``repair`` and is followed by closing rounds (``eco/close.tcl``),
which write the revision's ``final.odb``. Each closing round reads the
extracted parasitics of the round before it, repairs with the base ECO
stage's margins (5 ps setup, 6 ps hold; slew and capacitance at 10% as in
the repair round), routes only the changed nets, is extracted in a session
of its own, and is followed by another until one starts clean (at most
three). In run C9 the repair round had repaired on the pins round's
parasitics with no setup margin and nothing followed it, so the revision
came out at −8.8 ps of setup at SS on the core reset into
``u_output_stage.sym_out_data[6]``, in its sign-off run and flat
(``make_signoff.rst``).

Run S3 ran the closing rounds stage by stage in the working tree on copies
of C9's databases: C9's ``south`` ``final.odb`` and ``final.spef`` are the
``repair`` round of this flow (``eco/repair.tcl`` and every input of its
content stamp are unchanged, and the stamp gave C9's hash), renamed to
``repair.odb`` and ``repair.spef``. With the flow's constraints at 50% and
the 10 ps symbol margin:

.. code-block:: none

   before close 1:   worst slack max -8.80   min 6.12   sym_in max 6.8 ps   sym_out max 114.6 ps
   round close1: 0 cells added, 2 resized, 1 moved, 4 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   before close 2:   worst slack max  5.57   min 6.12   sym_in max 6.7 ps   sym_out max 116.1 ps
   closing rounds: 1

The round's detailed routing took 58 minutes on 6 threads, most of it in
the router's first passes over the whole top and in five passes over the
last 6 violations.

Timing at 50%
-------------

Slack in ps from ``make cpr_group_south-report``, which times both databases
with the revision's sign-off constraints (``constraints/cpr_group_south``,
``symbol_budget`` at 0.50), one session a mode and corner, on the extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` at 50%
     - After pins round
     - ``south``
   * - func SS setup
     - +10.2
     - +10.6
     - +10.6
   * - func SS ``sym_in_*`` setup
     - +48.8
     - +48.2
     - +48.3
   * - func SS ``sym_out_*`` setup
     - +246.0
     - +124.9
     - +126.0
   * - func FF hold
     - +6.8
     - +7.2
     - +7.2
   * - func FF ``sym_in_*`` hold
     - +21.4
     - +21.4
     - +21.5
   * - func FF ``sym_out_*`` hold
     - +34.2
     - +90.2
     - +90.0
   * - shift SS setup
     - +620.2
     -
     - +620.2
   * - shift FF hold
     - +8.6
     -
     - +8.6
   * - Slew violations at SS
     - 0
     - 1 (342.8 ps on 320)
     - 0

The longer drop costs the bus 120 ps of setup slack and gives its hold
60 ps, and nothing else moves by more than 1 ps. The input side is
unchanged, and at 50% it keeps 48 ps.

The "after pins round" column is read with the flow's constraints
(``constraints/cpr_group/flow.sdc``), which also hold both symbol budgets at
50%, at the start of the repair round.

Sign-off
--------

``signoff run signoff/cpr_group_south.toml`` on S1's database failed only on
``frozen`` and ``record``:

.. code-block:: none

   fail placement: 13 changes: output7852 (was 389.448 140.13 MX, is 388.8 140.67 MX), ...
   runs/signoff.csv has no row for cpr_group_south: run once with --record, and commit it

The 13 moved port buffers were added to ``frozen.except`` beside
``sym_out_*``, with their reason (from commit 96cf752 on, the ``base``
placement stage names the bus's port buffers ``obuf_<port>`` and the
exception is the pattern ``obuf_sym_out_*``, which holds for any build of
the ``base`` top), and a whole run with ``--record`` gave
``SIGNOFF PASS cpr_group_south: 30 passed``. Its ``frozen`` figures are the
counts of the revision against the base:

.. code-block:: none

   cells_added 0, cells_removed 0, cells_resized 13, cells_moved 13, nets_rerouted 588
   pass slew/func/TT: 22.13 ps (at most 60), collect_phase[87]$_DFFE_PP_/CLK; 0 of 2370 pins over
   drop/VDD 2.2359 % (at most 2.5); drop/VSS 1.931 % (at most 2.5)

The router rerouted 588 nets against the 540 that the rounds released,
because detailed routing also moves neighbouring wires. The symbol budgets
are held at 50% by the revision's own SDCs, which set ``symbol_budget`` to
0.50 (444 ps of input and output delay on ``sym_in_*`` and ``sym_out_*``).
The locked entries ask for at least 40% (355.2 ps) and the configuration's
own ``[[timing.port]]`` entries for 50%, so the revision's entries bind, and
the command's ``sdc`` check passed both (``input_delay/func`` and
``output_delay/func`` hold at 3 corners).

Project checks
--------------

The checks ran in ``make signoff`` of run C5 (third pass, c8b9640) on the
``south`` database, the flat ones with the revision's constraints at 50%.

.. list-table::
   :header-rows: 1

   * - Check
     - ``base``
     - ``south``
   * - ``make check-flat-timing`` (``-south``)
     - func setup +6.4 ps at SS, hold +6.8 ps at FF; shift +620.2 ps and
       +6.8 ps
     - func setup +6.6 ps at SS, hold +7.2 ps at FF; shift +620.2 ps and
       +7.2 ps; SRAM pin hold +35.1 ps (banks) and +54.6 ps (monitor) at FF
   * - ``make check-clocks`` (``-south``)
     - skew 57.6 and 50.7 ps, insertion 490.3 and 311.3 ps (SS, FF)
     - skew 56.9 and 51.3 ps, insertion 491.4 and 311.9 ps (SS, FF)
   * - ``make check-clock-revision``
     -
     - every figure within 5 ps of ``base``; the largest change is +4.0 ps on the earliest port register at SS
   * - ``make check-south-changes``
     -
     - 0 added, 13 moved (0.08% of 16,635 own cells), 13 resized, 0
       removed; 2,370 registers on their base clock nets and chain
       positions, none moved
   * - ``make check-floorplan-south``
     - 61 passed
     - 62 passed, 0 failed, with the output bus in the documented order
   * - ``make check-scan-south``
     - 17 chains shift their traced length
     - 17 chains shift their traced length
   * - ``make check-vt-south``
     - SLVT 5.7% of the top's cells
     - SLVT 5.7%
   * - ``make check-idle-power-south``
     - 2.03 of 81.30 mW, 2.5% (estimate)
     - 2.03 of 83.30 mW, 2.4% (estimate)

The clock tree's cells, places and sinks are unchanged (the command's
``frozen`` check keeps ``clock_tree``). The differences in the clock figures
come from the parasitics of the clock nets, since the router also moves
neighbouring wires, clock wires among them. They were not traced net by net.
The full load of ``south`` is 2.0 mW above that of ``base``. Its routed wire
is 432,217 um against 327,302 um (sign-off figures), almost all of the
difference in the output bus's drop to the south edge.

Each check written for the revision was seen to fail on a bad input made
from S1's database by a script in ``tests/cases/layout``:

.. code-block:: none

   south_changes_bad.tcl: 600 cells moved one site, collect_first$_DFFE_PP_ clocked from another leaf
   FAIL changes: 613 cells added or moved, 3.69% of 16635 (at most 3.0%)
     collect_first$_DFFE_PP_ clocked from clknet_leaf_8_datapath_clk, not clknet_leaf_90_datapath_clk
   FAIL registers: 1 faults among 2370 registers

   south_pins_bad.tcl: sym_out_data[0] and [5] swapped
   FAIL cpr_group_south sym_out order: ... 2 out of order {sym_out_data[1] on south M7 at 313.808} {sym_out_data[5] on south M7 at 313.680}
   FAIL cpr_group_south pin order file: build/pin_order/cpr_group_south.txt is older than ...
   60 passed, 2 failed

   clock_revision.tcl with the revision's skew at SS raised by 9 ps in a copy of its log
   FAIL SS skew                                             57.6     66.6 ps    +9.0, at most 5.0
   FAIL clock revision: 1 of the comparisons failed

Notes
-----

* The ECO changes no logic, so the command's ``equiv`` check compares the
  revision's netlist with the base's synthesized netlist, and its ``rtl``
  check with the frozen RTL. Both passed.
* The command has no antenna rules for the kit (``antenna`` is not
  applicable). The flow's ``check_antennas`` found nothing after either
  round.
* The rounds route only the changed nets, but detailed routing still runs
  its first passes over the whole top, so each round takes 25 to 32 minutes
  on 6 threads and peaks at 17 GB.

Run S3
------

The project checks of S3's ``south`` database, in the working tree at
1d67b81, with the ``base`` checks of C9 for the clock comparison (the idle
power check was still running when this was written, and is not read):

.. code-block:: none

   func  SS setup worst      2.4 ps  tns       0.0 ps      0 violating endpoints  PASS
              2.4  sym_in_valid -> u_input_stage.active[0]$_DFF_P_/D
              5.6  core_rst$_DFF_P_/QN -> u_output_stage.sym_out_data[6]$_SDFF_PP0_/D
   func  FF hold  worst      6.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift SS setup worst    590.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   shift FF hold  worst      6.1 ps  tns       0.0 ps      0 violating endpoints  PASS
   PASS timing
   skew                 57.4 ps  limit  100.0  PASS   (SS; insertion 494.2 ps)
   skew                 51.2 ps  limit  100.0  PASS   (FF; insertion 313.2 ps)
   PASS changes: 4 cells added or moved, 0.02% of 17619 (at most 3.0%)
   PASS registers: 2374 on their base clock nets and chain positions, 0 of them moved
   PASS active
   PASS scan shift cpr_group: 17 chains on build/cpr_group_south/final.odb
   PASS vt share cpr_group: SLVT 5.4% of cells, limit 35%
   PASS clock revision: every figure within 5.0 ps of the base
   62 passed, 0 failed                                  (check-floorplan-south)

The thinnest flat path is now a symbol input at the 50% budget, +2.4 ps:
flat timing counts the budget from the mean clock arrival over all
registers of both levels (463.8 ps at SS), 10.5 ps after the top's own
(453.3 ps), which the flow's 10 ps symbol margin covers only in part.

S3's own sign-off run (``signoff run signoff/cpr_group_south.toml
--record``, in the working tree, 20:44 to 21:23):

.. code-block:: none

   PASS  slack        42 of 42 items passed
   PASS  frozen       8 of 8 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  levels       0 of 1 items passed
           fail cpr_subcarrier: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cpr_group_south (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Setup +5.571 ps at SS and hold +6.117 ps at FF, register clock slew 24.6 ps
at TT. The working tree held copies of C9's partition, ``base`` and
``south`` databases but not C9's partition sign-off report
(``build/signoff/cpr_subcarrier``), which ``levels`` reads, and the run's
``power`` figure (20.05 mW, against 143.3 mW for C9's ``south``) and IR
drop (1.40%) left the partitions' power out for the same reason. The
figures that ``--record`` wrote were therefore not committed, and
``runs/signoff.csv`` keeps C7's ``south`` rows. S3 is not signed off.

With C9's partition report copied into the working tree, ``signoff run
signoff/cpr_group_south.toml --only levels,power`` on the same database
gave ``PASS levels`` and ``PASS power`` at 143.33 mW (each
``cpr_subcarrier`` counted with the 30.82 mW of its own run), ``SIGNOFF
PARTIAL``. The IR drop was not run again at that power; C9's ``base``
gave 2.24% at 141.6 mW.

After S3, the block of ``eco/repair.tcl`` that wrote ``final.def`` and
``final.v`` when the round was named ``final`` was removed, since from
1d67b81 on the round is named ``repair`` and ``eco/close.tcl`` writes them.
The change is in the repair round's content stamp, so the next ``make``
runs the repair and closing rounds again; that rerun had not been made when
this was written.
