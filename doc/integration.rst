Integration notes
=================

These notes are for the chip team that places ``cpr_group`` four times in the
400G DSP. Ports, registers and the order of requests that meet are in the
interface document, and the function is in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Notes
   * - ``core_clk``
     - 888 ps (10 ns in scan shift)
     - the subcarrier symbol rate divided by four
     - must run while either reset is asserted and during a ring reset
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``core_clk``
     - shared with the other nodes of the register ring

The block's clock trees are balanced to the mean arrival at the registers on
its ports. Port budgets are given against that mean arrival, so the integrator
balances ``core_clk`` to the block pin as for any other sink with the
insertion delay that the block's timing views give.

Resets
------

Both resets are asynchronous at the pins and are released inside the block
through synchronizers. At power-up both must be asserted together for at least
8 ring cycles (80 ns), with both clocks running, so that the core's
configuration copy takes the register defaults. Either reset may be asserted
alone afterwards. A core reset alone keeps the configuration, and a ring reset
alone keeps the traffic and the core's configuration.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
     - Clock
   * - ``sym_in_*``
     - 40% of the period (input)
     - ``core_clk``
   * - ``sym_out_*``
     - 40% of the period (output)
     - ``core_clk``
   * - ``fb_*``
     - 55% of the period (output)
     - ``core_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 50% of the ring period
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 50% of the shift period
     - ``core_clk``, ``ring_clk`` for chain 16

Every input is characterized with a ``BUFx2_ASAP7_75t_L`` driver and every
output with a 5 fF load. The symbol ports are also closed at 50% inside the
block, so that the south-edge revision, which tightens both symbol budgets to
50%, needs no new cells.

Scan and test
-------------

``test_mode`` opens every clock gate and bypasses the reset synchronizers, so
the reset pins drive the registered resets directly. ``scan_en`` selects the
shift path of every scan flip-flop. Chains 0 to 15 are clocked by
``core_clk`` and chain 16 by ``ring_clk``. The scan flip-flops have an
inverting output, so each chain inverts the data that passes through it.

Power and supply
----------------

The block has one supply (VDD) and one ground (VSS), reached on the M8 and M9
mesh. The static IR drop is analysed with the chip's bumps represented as
16 um pads on a 50 um grid, with a feed point on every M9 strap under each
pad, and with 6 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeram_256x64``. A different bump map changes the drop figures. The drop
limit of 3% is shared as 0.5% inside each partition and 2.5% at the top,
because the two add.

The SRAMs have typical-only timing and power views, so their timing is derated
by 10% and every figure that rests on them is an estimate.
