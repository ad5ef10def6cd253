Run T10: transition at the partition inputs
===========================================

Run T10 rebuilt the ``base`` top from synthesis, stage by stage in the
working tree, on the routed partition of runs C4 to C7, whose database it
reuses unchanged. Only the partition's timing views were written again.
Commit 9b266d2 holds every change below. Run C8 then built everything
again from a clean checkout at that commit (``make_signoff.rst``); its
partition views and its top up to the tree stage are byte for byte those of
T10.

Cause
-----

In run C7, ``make check-flat-timing`` failed on one path at SS, by 29.3 ps:
from the registered core reset through the top's reset logic (an
``AND3x1``, an ``AO21x2`` with eleven loads and a ``BUFx2`` driving
34.7 fF) into ``u_subcarrier3``'s ``rst_n`` and on to ``input_valid``. The
sign-off command times that pin through the partition's timing view and
passed it. The view's setup and hold arcs are scalar: ``write_timing_model``
takes them at the drive that the partition's own constraints give each input,
a ``BUFx2`` beside the pin, so they hold for a sharp input only. The top's
repair knew no limit at the partition pins but the kit's 320 ps at the
driver, and on C7's routed top 418 of the 816 partition inputs arrived at
over 100 ps of transition, the worst at 515 ps (``pilot_seed_y[0]`` of
``u_subcarrier0``); ``rst_n`` of ``u_subcarrier3`` arrived at 334 ps, and
the first buffer inside took 170.6 ps, its input wire included.

The ``south`` revision of C7 also missed flat timing by 4.2 ps on
``sym_in_data[233]`` at the 50% budget, which the sign-off command passed by
2.9 ps. Both count the budget from the mean clock arrival at the registers:
sign-off over the registers it sees (the top's own and the partitions' clock
pins), flat timing over every register of both levels. The partitions'
registers came 7.4 ps later on average than the top's.

Changes
-------

* ``flow/scripts/write_views.tcl`` gives every data input of the partition's
  three timing views ``max_transition : 80.0``, so that the top's repair
  meets it at every partition pin and the sign-off command's electrical
  check holds it there.
* ``constraints/cpr_group/flow.sdc`` sets ``symbol_setup_margin`` to 10 ps,
  which ``interfaces.sdc`` adds to the maximum delays of ``sym_in_*`` and
  ``sym_out_*``; the sign-off modes leave it at 0.
* ``flow/cpr_group/cts.tcl`` takes out a buffer that stands between an
  enable's last gate and its clock gate before it moves the gate beside
  the clock gate. In T10 the placement's repair had put ``place7879``
  there, and the input gate's ``OR2`` stayed 133 um east of the clock gate
  at the west edge: -55.4 ps after the tree, -36.6 ps (on another path)
  with the buffer taken out.
* ``flow/cpr_group/route.tcl`` and ``eco.tcl`` repair setup with
  ``-skip_buffer_removal``. T10's first route stage took a buffer out of
  the reset tree behind ``core_rst`` and left ``sym_out_data[5]`` of the
  output stage at 2.7 ns of slew and -816 ps. That database was not
  routed further.

Figures
-------

Flow figures are at the flow's constraints (50% symbol budgets plus the
10 ps margin); sign-off figures at the ``base`` constraints (40%).

.. list-table::
   :header-rows: 1

   * - Step
     - C7 (dd8e830)
     - T10 (9b266d2)
   * - Placement repair: slew violations, buffers inserted
     - 588, 2,239
     - 999, 3,044
   * - Tree stage: worst setup, hold buffers inserted
     - -7.1 ps, 1,931
     - -36.6 ps, 2,782
   * - Global route, before and after repair
     - -49.2, -17.5 ps
     - -89.6, -76.4 ps (five endpoints, ``active[3]`` the worst)
   * - Detailed route
     - 0 DRC violations
     - 0 DRC violations
   * - ECO stage: extracted before, rounds
     - see ``cpr_group_active.rst``
     - -32.0 ps setup, -4.6 ps hold; 49 cells and 100 nets, then 5 cells
       and 9 nets, then clean
   * - After the ECO stage (flow)
     - +9.3 ps setup, +8.1 ps hold
     - +5.9 ps setup, +6.2 ps hold
   * - Partition inputs over 80 ps of transition at SS, worst
     - 494 of 816, 515.2 ps
     - 0 of 816, 68.2 ps
   * - Flat setup at SS (``make check-flat-timing``)
     - -29.3 ps, ``u_subcarrier3/input_valid``
     - +5.9 ps, ``core_rst`` to ``u_output_stage.sym_out_data[26]``;
       +34.1 ps inside the partitions
   * - Flat hold at FF
     - +8.1 ps
     - +6.2 ps; +8.8 ps inside the partitions
   * - Skew and insertion through the hierarchy, SS
     - 48.3, 474.3 ps
     - 54.8, 491.9 ps
   * - Skew and insertion through the hierarchy, FF
     - 41.3, 297.6 ps
     - 49.0, 311.4 ps
   * - ``active`` margins against the 30% share (``make check-active``)
     - 125.6, 144.3, 150.7, 77.9 ps
     - 98.6, 162.5, 138.8, 105.2 ps
   * - Sign-off timing groups (``--only`` corners to exceptions)
     - +9.3 ps setup, +8.1 ps hold
     - pass, +5.9 ps setup, +6.2 ps hold
   * - Standard-cell area of the top's own logic (sign-off ``placement``)
     - 2,216.6 um² in ``runs/signoff.csv``
     - 2,307.7 um² (+4.1%)

The slew limit costs 805 more buffers at placement and 851 more hold
buffers at the tree: the inputs now arrive sharp, so paths into the
partitions are faster and their hold arcs bind sooner. The route and ECO
stages closed at a smaller setup margin than C7.

South revision
--------------

The working tree's first ``south`` rounds on T10's top stopped OpenROAD
with a segmentation fault in the final round, at the first resize of
``repair_timing``: the stack named ``grt::GlobalRouter::addDirtyNet``,
called from ``dbInst::swapMaster``. The global router's callback on the
database was live while the round had no incremental global route open. A
script that loads the pins round's database and runs the final round's
repair alone stopped the same way. At c1f93a4 the round opens an
incremental global route before ``repair_timing`` and closes it after, as
the base's ECO stage does; the rerun in the working tree and run C9 both
went through (pins round: 0 cells added, 514 nets routed again; final round
from −3.6 ps setup with the flow's constraints at 50% and the 10 ps
margin: 0 cells added, 4 resized, 3 moved, 8 nets routed again).

Open
----

* The partitions' registers now come later than the top's own: at SS the
  means are 452.6 ps for the top and 450.1, 460.6, 468.2 and 481.2 ps for
  ``u_subcarrier0`` to ``u_subcarrier3``, 10.5 ps later over all
  registers than over the top's (7.4 ps in C7). The tree balances each
  partition clock pin on placement estimates (463.4 to 473.6 ps at the tree
  stage), and the routed branches to the partitions east of the centre come
  out later than estimated. The flow's 10 ps symbol margin was set from
  C7's 7.4 ps, so flat timing of the ``south`` revision has about 0.5 ps
  less room on the symbol ports than the flow's own figure gives.
* Flat hold at FF inside the top is 6.2 ps, the thinnest margin of T10.
* The sign-off command's record figure ``cell_area_um2`` of the ``base`` top
  moves by 4.1%, over the 2% that ``record`` allows, so the ``base`` rows
  of ``runs/signoff.csv`` are renewed from run T10 (``signoff run
  signoff/cpr_group.toml --only bench,size,placement,routing,power,slack,
  exceptions,constrained,corners,parasitics --record``). The ``south`` rows
  still hold C7's figures until a ``south`` database of this flow is
  recorded.
