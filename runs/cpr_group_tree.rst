Run T6: the top's clock tree balanced on the partitions' registers
==================================================================

Run T6 is the top rebuilt from synthesis at commit 88fcec4 on the routed
partition of run R2, which was rebuilt from the same scripts for it and gave
R2's sign-off figures to the last digit. It gives ``SIGNOFF PASS cpr_group:
30 passed`` (whole run, merged GDS, DRC and LVS included).

Cause
-----

Run T5 passed skew through the hierarchy by 0.5 ps at SS. The tree stage
balanced each partition's clock pin on the middle of the earliest and
latest clock paths of the partition's view. The earliest of them is a delay
line bank, clocked early on purpose, so the middle (192.4 ps) was 41 ps
short of where the partition's registers are (233.1 ps), and they landed
after the top's registers by about that much.

Clock slew at the registers was met in T5 only by buffers that the ECO stage
added on the routed database. The tree's leaf move skipped every leaf
buffer that carried one of the builder's dummy loads (``clkload*``, an
inverter), and those were the buffers left up to 40 um from their
registers.

Fix
---

* The partition flow writes its registers' mean insertion at SS from the
  routed database (``flow/scripts/register_insertion.tcl``,
  ``cpr_subcarrier_insertion.txt`` beside the views), and ``tree.tcl``
  balances the partition pins on it.
* The partition pins are moved up their branches first. A pin that can't
  arrive early enough raises the target for every branch, so that no
  partition is left late.
* Delay buffers are placed at the centre of the loads they delay.
* The leaf move takes the dummy loads along with their buffer, and the stage
  reports the worst register clock slew.
* ``eco.tcl`` repairs data paths only.

.. code-block:: none

   partition registers 233.1 ps after the clock pin, view range 147.0 to 237.7 ps
   leaf clock buffers moved to their registers: 16
   register branches: latest mean 466.6 ps
   u_subcarrier0: pin 230.3 ps, registers at 463.4 ps
   u_subcarrier3: pin 232.3 ps, registers at 465.4 ps
   worst register clock slew 56.4 ps, 6 pins over 55 ps

The first route of this tree stopped at global routing with eight gcells
over by one track (GRT-0116), all just inside the west pin row, with 16% of
the tracks in use. A region adjustment of zero there underflowed the
router's capacities, so the horizontal layers keep 85% of their tracks in
place of 75%. The second global route had no overflow, and detailed routing
ended with no violation.

Results
-------

Sign-off figures are the command's (``signoff run signoff/cpr_group.toml``).
Clock figures are ``make check-clocks`` on the routed netlists of both levels,
flat, with each partition's routed SPEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - T5
     - T6
   * - Skew through the hierarchy, SS
     - 99.5 ps
     - 61.7 ps
   * - Skew through the hierarchy, FF
     - 73.0 ps
     - 53.9 ps
   * - Insertion through the hierarchy, SS
     - 519.9 ps
     - 492.2 ps
   * - Top registers, SS
     - 420.5 to 494.6 ps
     - 430.5 to 492.2 ps
   * - Partition registers, SS
     - 468.4 to 519.9 ps
     - 430.7 to 473.0 ps
   * - Register clock slew, TT (limit 60 ps)
     - 89.6 ps before the ECO's clock buffers
     - 49.8 ps, no clock buffer after the tree stage
   * - Setup at sign-off, SS
     - +12.4 ps
     - +25.4 ps
   * - Hold at sign-off, FF
     - +5.1 ps
     - +5.8 ps
   * - Cells added or resized by the ECO stage
     - not recorded
     - 64 (38 buffers, 26 resized), 133 nets routed again
   * - Power, sign-off workload
     - 141.2 mW
     - 141.1 mW
   * - IR drop, VDD and VSS
     - 2.24% and 1.91%
     - 2.24% and 1.91%

The partitions still arrive in the order of their distance from the clock
pin once routed: ``u_subcarrier0`` at a mean of 442.8 ps and
``u_subcarrier3`` at 462.3 ps, where the placement estimate had them within
10 ps of each other. The top's latest registers (492.2 ps) now set the
insertion. Flat timing (``make check-flat-timing``) gives +25.4 ps setup at
SS and +5.8 ps hold at FF in the func mode, and the worst hold at the SRAM
pins is +35.1 ps on the partition banks and +48.1 ps on the monitor SRAMs at
FF.

Symbol ports at 50%
-------------------

The south-edge revision gives both symbol buses 50% of the period. The
routed T6 database was timed with the revision's func SDC
(``constraints/cpr_group_south/func.sdc``) by ``flow/cpr_group/report.tcl``,
one session a corner:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Hold, FF
   * - ``sym_in_*``
     - +53.3 ps
     - +22.5 ps
   * - ``sym_out_*``
     - +215.7 ps
     - +47.8 ps

Every figure rests on the SRAMs' typical-only views and is an estimate.
