cpr_group closure (run T5)
==========================

Run T5 rebuilt the top from synthesis on the partition's routed views (run
R2) and closed its timing at sign-off. It differs from T4 in one RTL change,
in repair after the clock tree and on the global routes, and in a scripted
ECO stage on the routed database. Every figure rests on the SRAMs'
typical-only views and is an estimate.

.. figure:: cpr_group_routed.png

   Routed top of run T5, with the partitions as abstracts.

Cause and fix
-------------

The worst setup path of T4 ran from ``core_rst`` into the enable of
``u_datapath_gate``. A gate's clock is early by the depth of the tree under
it, 240 ps here, and ``core_rst`` fans out to every top register through a
placement-sized buffer tree, so the gating check missed by 54.2 ps at SS.

.. code-block:: none

   Startpoint: core_rst$_DFF_P_
   Endpoint: u_datapath_gate.u_icg
     16   30.5916    0.2004    0.1414    0.8034 ^ place7097/Y (BUFx2_ASAP7_75t_L)
      1   28.3063    0.4519    0.2515    1.0548 ^ _17631_/Y (AND3x1_ASAP7_75t_R)
                                   -0.0542   slack (VIOLATED)

The gate enables now take ``core_reset_hold`` from a register of its own,
loaded with ``~core_sync_rst_n | core_rst``. That is the same value, cycle by
cycle, as the former OR of ``core_rst`` and its delayed copy, and the bench
passes unchanged. This is the last RTL change before the freeze.

T4 had no repair between the tree and the routed database, so the reset and
enable nets reached 0.473 ns of slew at SS. The tree stage now runs
``repair_design``, and the route stage repairs slew, setup and hold on the
global routes before detailed routing. The global routes read much worse
than the placement estimate, mostly on the clock tree, which is estimated
on M5 before it is routed.

.. list-table::
   :header-rows: 1

   * - Point in the flow (flow SDC, ps)
     - Setup at SS
     - Hold at FF
   * - after the tree and repair, placement parasitics
     - +24.4
     - +0.8
   * - global routes, before repair
     - −132.8
     - −16.4
   * - global routes, after repair
     - −30.9 (TNS −78.1)
     - +7.1
   * - routed and extracted
     - −13.4 (TNS −28.0)
     - −1.0
   * - after the ECO
     - +12.4
     - +5.1

The ECO stage (``flow/cpr_group/eco.tcl``) reads the routed database with the
SPEF that ``extract.tcl`` writes in a session of its own. Its first version
extracted in the same session, and the router then found 784,520 violations
and crashed, because extraction rewrites the routed wires in memory. Only new
and resized cells move, and the nets on their pins lose their wires and are
routed again.

The second ECO passed setup and hold at sign-off but left two misses:

.. code-block:: none

   fail slew/func/SS: 5 pins over; worst place6926/Y 0.3356 ns (at most 0.32)
   fail slew/func/TT: 89.585 ps (at most 60), u_core_config.seed_y[0]$_SDFFE_PP1P_/CLK; 25 of 2370 pins over

The data slews are on the broadcast nets to the four partitions (estimates,
seeds), 200 um long. ``repair_design`` had judged them at 5% under the limit
on the routed parasitics, and they came out up to 16 ps over it once
rerouted. The ECO now repairs to 20% under the limit (19 cells resized, 17
buffers in 57 nets). The clock tree builder had stood its level-4 buffers in
one column, up to 40 um from the configuration copy registers, and the
monitor gate sits 60 um from its delay chain. These nets are bound by wire
resistance, so the slow corner reads only about 3% more than TT. Every clock
load over 55 ps at SS now gets a buffer at its centre (5 buffers). In all,
the last ECO changed 53 cells and routed 107 nets again.

Clocks through the hierarchy
----------------------------

``make check-clocks`` reads both levels' routed netlists and parasitics flat.
Latency is the mean of early and late arrival, at every register of the core
clock (14,164).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Skew through the hierarchy
     - 99.5 ps
     - 73.0 ps
     - 100 ps
   * - Insertion delay
     - 519.9 ps
     - 330.9 ps
     - 595 ps
   * - Top registers
     - 420.5 to 494.6 ps
     - 257.9 to 314.1 ps
     -
   * - Partition registers
     - 468.4 to 519.9 ps
     - 288.0 to 330.9 ps
     -
   * - Partition bank lead
     - 79.6 ps
     - 47.7 ps (fails)
     - 60 ps at FF
   * - Monitor SRAM lead
     - 107.9 ps
     - 67.4 ps
     - 60 ps at FF

The skew passes by 0.5 ps. The hand balance of ``tree.tcl`` takes the
partition's tree as the middle of the earliest and latest clock paths in its
view, and the earliest is a bank, which leads by design. The partitions'
registers therefore land about 45 ps after the top's mean, and
``u_subcarrier3``, the farthest from the clock pin, 20 ps after the other
three. The ECO's clock buffers delayed the configuration copies by about
15 ps, which took the top's latest register from 479.9 to 494.6 ps. The bank
lead at FF is the partition's own, and is listed in ``signoff/pending``.

Flat timing
-----------

``make check-flat-timing`` times both levels flat, each partition copy with
its own SPEF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +10.6 ps
     - +12.1 ps
   * - func
     - FF
     - +205.5 ps
     - +5.1 ps
   * - shift
     - SS
     - +566.1 ps
     - +12.1 ps
   * - shift
     - FF
     - +723.7 ps
     - +5.1 ps

The worst setup path at SS is inside ``u_subcarrier0`` at its
``input_valid`` register, which the top's input stage feeds across the
boundary.

Sign-off
--------

The whole sign-off run of the top ran on this database and its merged GDS.
Its first pass failed only ``levels``, because the partition's own run
predated the change to ``rtl/cpr_group.sv``, which the partition's bench
reads. The partition's whole run was repeated on the unchanged R2 database
(``SIGNOFF PASS cpr_subcarrier: 27 passed``), and then the top's.

.. code-block:: none

   PASS  electrical   13 of 13 items passed, 178 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  clocks       16 of 16 items passed, 614 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1917 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cpr_group: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - T4
     - T5
   * - Setup WNS at SS (sign-off)
     - −54.2 ps, 26 endpoints
     - +12.4 ps
   * - Hold WNS (sign-off, worst corner)
     - −17.1 ps
     - +5.1 ps
   * - Data slew over 0.32 ns at SS
     - 43 pins (0.473 ns)
     - none
   * - Clock slew over 60 ps at TT
     - 49 pins (147.1 ps)
     - none
   * - Static IR drop, VDD and VSS
     - not run
     - 2.24% and 1.91%
   * - Power at the workload (four partitions at their own run's 30.82 mW)
     - not run
     - 141.2 mW
   * - Top standard-cell area
     - 2,199.5 um²
     - 2,237.1 um²

The DRC deck ran on 160 of the die's 800 windows, as the command chooses.
Power and IR drop are estimates, since the SRAM views are typical only.
