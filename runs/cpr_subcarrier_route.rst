cpr_subcarrier clock tree and routing
=====================================

The partition was taken from placement through the clock tree, timing
repair, routing and fill with ``make cpr_subcarrier-route``, and its views
for the top were written from the routed database with
``make cpr_subcarrier-views``. The stage reports come from
``make cpr_subcarrier-route-reports``, which reads the extracted SPEF once for
each corner. The SRAMs have only a typical view, so every figure that passes
through them is an estimate.

.. figure:: cpr_subcarrier_routed.png

   Routed partition, with the units coloured as in the placement picture.

Results
-------

Timing is the sign-off run's, on extracted parasitics with 5% OCV, in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - SS
     - +39.4
     - 0
     - +21.3
   * - func
     - TT
     - +140.5
     - 0
     - +13.3
   * - func
     - FF
     - +177.9
     - 0
     - +4.2
   * - shift
     - SS
     - +3,257.6
     - 0
     - +21.3
   * - shift
     - TT
     - +3,329.7
     - 0
     - +13.3
   * - shift
     - FF
     - +3,367.1
     - 0
     - +4.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 30,454 (2,990 flops, 717 hold buffers, 422 clock buffers), 3,980 um2
   * - Taps and fill
     - 1,567 taps, 169,210 fill cells (no decap)
   * - Utilization
     - 56.8% of the core with taps and macros
   * - Threshold mix
     - 53.9% RVT, 21.8% LVT, 24.3% SLVT
   * - Global route
     - no overflow, 19.6% of the tracks on M2 to M6
   * - Detailed route
     - zero violations after five iterations (6,795, 680, 294, 6, 0), 25 minutes on 8 threads
   * - Wire length
     - 148,920 um (M2 41,165, M3 78,725, M4 21,179, M5 7,707, M6 144), 299,285 vias
   * - DRC
     - 0 markers (36 of 140 windows), 8,842 stock markers in 11 rules
   * - Register clock arrival at SS
     - mean 267.3 ps, spread 23.5 ps
   * - Register clock arrival at FF
     - mean 158.1 ps, spread 17.6 ps
   * - Port skew, clock slew
     - 11.3 ps, 14.1 ps

The arrivals count from the ``core_clk`` pin with the BUFx2 driver of the
flow SDC. The hierarchy's budget of 595 ps of insertion and 100 ps of skew
therefore leaves the top about 330 ps and 76 ps at SS.

Clock tree
----------

The tree is built behind the root gate ``u_clock_gate`` with LVT buffers
(BUFx12 root, BUFx4 to BUFx12 below) and clock wires estimated on M5. It has
five levels and 358 leaf buffers, and the builder balanced the two ungated
reset flops against the gated registers with eight delay buffers. After the
tree the flow SDC is read again with ``::clock_tree_built`` set, so the port
budgets count from the registers' mean arrival, and setup and hold are
repaired at SS and FF together with a hold margin of 10 ps. Hold repair
found 293 endpoints (worst -45 ps, on scan shift inputs such as
``seed_x[4]/SI``) and added 717 buffers, 0.8% of the cell area.

Bank clock offset
-----------------

The two delay line banks are taken off the clock net before the tree is
built and hung on the root buffer's net afterwards, each through a BUFx16f
beside its clock pin. The tree builder would otherwise put them on a macro
tree of their own, whose offset against the registers is whatever the two
trees happen to differ by.

The plan asks for the banks to lead the registers that feed them by at least
60 ps at FF. The root gate stands in the middle of the partition, about
45 um from both bank clock pins, and that wire and the tap buffer cost about
33 ps at FF. After repair the banks lead their earliest feeding register by
48.8 and 49.7 ps at FF and by 83.7 and 84.7 ps at SS (placement estimate).
Trials on the unrepaired tree gave these leads at FF:

.. list-table::
   :header-rows: 1

   * - Bank clock source
     - Lead at FF
     - Register insertion
   * - Root buffer output, BUFx16f at each bank
     - 52 ps
     - unchanged
   * - Root buffer output, BUFx12 beside the gate driving the wire
     - 50 ps
     - unchanged
   * - Root gate output, BUFx4 at each bank
     - 64 ps
     - +14 ps at FF
   * - Root gate output, BUFx16f at each bank
     - 78 ps
     - +28 ps at FF, +62 ps at SS

Only the gate itself can drive the banks early enough, and every register is
then later by as much as the banks gain, which the hierarchy's insertion
budget pays. The root buffer was chosen, and hold repair covers the
difference at the bank inputs. No bank pin is among sign-off's worst hold
paths at FF, whose worst is +4.2 ps on ``sym_in_data`` inputs, but that run
timed the tap nets with partial parasitics (below).

Cause and fix
-------------

The first detailed route stopped in its first iteration on the east bank's
pins.

.. code-block:: none

   [ERROR DRT-0255] Maze Route cannot find path of net u_delay_line/bank1_address\[2\]
   in worker of routeBox ( 71820 79800 ) ( 75810 83790 ).

The floorplan placed both banks exactly on the core edge with
``place_macro -exact``, which left their 24 nm M4 pins between M4 tracks.
Without ``-exact``, ``place_macro`` lifts each bank by 24 nm so that the pins
sit on tracks, and the partition then routed clean.

The first sign-off run failed every check that reads the netlist. Each bank
clock tap net carried the name of its buffer, so ``final.v`` declared a wire
and a cell with one name.

.. code-block:: none

   final.v:60741: ERROR: Cannot add cell `\u_delay_line_u_bank0_u_macro_clock_tap'
   because a signal with the same name was already created at final.v:20227.7-20227.45!
   fail SS: 2 of 30894 loaded nets have no or partial parasitics (unrouted or open?):
   u_delay_line_u_bank1_u_macro_clock_tap, u_delay_line_u_bank0_u_macro_clock_tap

The same clash made the SPEF reader take the nets' inner nodes for pins of
the buffers, so both tap nets were timed with partial parasitics, and the
routed bank leads above (49.5 ps at FF in the stage report) are not reliable.
The nets are now named ``*_clock`` and the buffers ``*_clock_tap``.

Sign-off
--------

``signoff run signoff/cpr_subcarrier.toml`` on the first routed database:

.. code-block:: none

   SIGNOFF FAIL cpr_subcarrier (not signed off): 19 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, parasitics, record; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - rtl, structure, crossings, equiv
     - 0 of 1
     - yosys stops on the name clash at ``final.v:60741``
   * - gatesim
     - 10 of 11
     - the final netlist does not build, same clash
   * - power, ir
     - 0 of 1
     - the final netlist does not flatten, same clash
   * - parasitics
     - 0 of 3
     - 2 of 30,894 nets with partial parasitics at SS, TT and FF
   * - record
     - 0 of 1
     - ``runs/signoff.csv`` has no row for the partition yet

Timing (slack, clocks, corners, electrical, constrained, exceptions, sdc),
layout (placement, grid, routing, macros), drc, lvs, bench, coverage,
mutants (86.7%), size and design passed. Each failing check has a row in
``signoff/pending``.

Not checked
-----------

The partition with the renamed nets is being routed again, and sign-off has
not yet run on it, so the failures above stand until it does. The bank
leads after routing must be read again from that database. Power and IR drop
have no figure yet. The views in ``build/cpr_subcarrier/views`` were written
from the first routed database, and their netlist still holds the fill and
tap cells. Flat timing across both levels has not been run.
