cpr_group placement on a provisional partition abstract
======================================================

The top was taken from synthesis through floorplan, power grid, scan swap and
stitching, global placement, placement repair and global route. The partition
views were not built yet, so the partition is represented by an abstract LEF
written with ``write_abstract_lef`` from the partition's placed database
(81.9 x 119.1 um, pins as placed there) and a Liberty model of its port
budgets (35% of the period inside the partition, 70% on ``active``). Every
timing figure below rests on that model and on ideal clocks, so the figures
are estimates.

.. figure:: cpr_group_placed.png

   Placed top. Green is the input bank, orange the output bank, purple the
   unwrap, fit and frequency tracker, brown the monitor, red the ring node and
   configuration copy, cyan buffers, blue other logic. Partitions and SRAMs are
   grey, the channels pale yellow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 355.32 x 177.66 um, spine 56.4 um, channels 8.6 um
   * - Synthesized top cells
     - 11,064 (2,370 flops, 3 clock gates, 8,090 logic, 601 buffers and ties)
   * - Placed top cells
     - 13,504, with 2,158 taps and endcaps
   * - Utilization
     - 68.3% of the core (cells, taps and macros)
   * - func setup at SS
     - WNS +9.2 ps, TNS 0
   * - shift setup at SS
     - WNS +600 ps, TNS 0
   * - Hold at FF, before the clock tree
     - func -10.7 ps, shift +1.2 ps
   * - Global route
     - no overflow after 6 extra iterations, 14.3% of all tracks used
   * - Scan
     - 17 chains, 137 or 138 top flops on each core chain, 164 ring flops on chain 16

The worst gcell outside the macros is full, in the corridor under the two
monitor SRAMs (``cpr_group_congestion.png``). That corridor is where DR-11
expected the pressure, and it has no margin left. The partition pins that the
real views bring, and the detailed router, may still overflow it.

.. code-block:: none

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        679522   193663      28.50%        0 /  0 /  0
   M4        638159   128661      20.16%        0 /  0 /  0
   M6        414038    65571      15.84%        0 /  0 /  0
   M7        403173     1516       0.38%        0 /  0 /  0

The corridor is full on its horizontal layers. In a gcell 6 um under
``u_sram_b`` the router uses 11 of 14 M2 tracks, 12 of 12 on M4 and 9 of 9 on
M6, while M6 over the SRAMs still has a third of its tracks free. A spine of
58 um in place of 56 did not relieve it, because the router again filled the
shortest path first, so the spine stays at 56 um.

.. list-table::
   :header-rows: 1

   * - Spine
     - Die
     - func WNS
     - Overflow
     - Worst gcell
   * - 56 um
     - 355.3 x 177.7 um
     - +9.2 ps
     - 0
     - 100%
   * - 58 um
     - 358.6 x 179.3 um
     - +5.4 ps
     - 0
     - 100%

Worst paths
-----------

Two families set the func slack. Both start or end at a partition port, so
both depend on the partition model.

``u_input_stage.active[0]`` drives ``active`` of all four partitions (+9.2 ps
to ``u_subcarrier3``). Synthesis merged the four equal ``active`` registers
into one, which is placed at the spine centre as the plan asks. The path has
three stages (flop, inverter, buffer) and 230 ps of arrival against 239 ps
allowed, before the clock tree makes the partition clock late by its
insertion delay (DR-13).

``u_subcarrier0/blk_valid`` to ``collect_phase[99]`` (+19.1 ps) runs through
the AND of the four ``blk_valid`` outputs, which enables about 130 collection
flops. The partition output takes 326 ps, and the enable tree adds 492 ps in
six levels, most of it fanout. Capturing ``blk_phase`` every cycle and
qualifying only the valid bit, or registering the AND first, would remove
this path from the top's budget.

Cause and fix
-------------

The first placement missed by 1.73 ns on ``scan_en``. ``repair_design``
buffered its 2,300 loads as a daisy chain of 14 buffers.

.. code-block:: none

   444.00  444.00 v input external delay
    50.27  497.39 v input20/Y (BUFx12_ASAP7_75t_R)
   ...
    95.18 1635.42 v load_slew2344/Y (BUFx16f_ASAP7_75t_R)
                  -869.02   slack (VIOLATED)

``scan_en`` and ``test_mode`` are held by case analysis in both sign-off
modes, so the flow SDC now leaves their own paths untimed and still times
the shift paths that they enable.

The first stitch put ring-domain flops on core chains, and shift timing then
read -4.3 ns on ``scan_out[10]``. ``all_registers -clock ring_clk`` had
returned only 14 of the ring flops, because the swapped flops were new to the
timer. The stitch now finds each flop's domain by tracing its clock pin back
to the port.

The symbol banks went to the wrong place twice. Inclusive regions for the two
banks made global placement diverge (GPL-0304). The banks are now placed
beside their pins before global placement and released afterwards, but the
scan swap recreated those flops at the origin until it was made to keep
their location.

.. list-table::
   :header-rows: 1

   * - Run
     - Input bank median x
     - Output bank median x
     - func WNS
     - Overflow
   * - Banks left to the placer
     - 125.7 um
     - 371.1 um
     - +2.5 ps
     - 0
   * - Banks placed beside their pins
     - 5.9 um
     - 373.4 um
     - +0.8 ps
     - 0

Both rows are on the plan's 90 x 132 um partition outline. The results table
is on the partition's own outline, which made the die 26 um narrower and the
corridor fuller.

Not checked
-----------

Hold repair, the clock tree and routing are not run yet. The partition
Liberty is a budget model, not the partition's timing views, so paths into
and out of the partitions are not yet the real ones. The early sign-off run
and the floorplan check pass on this database. OpenROAD's ``save_image``
failed without a display, so the pictures are drawn from the database by
``flow/cpr_group/picture.tcl``.
