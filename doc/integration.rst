Integration notes
=================

These notes are for the chip team that places ``cpr_group`` four times in the
400G DSP. Ports, registers and the order of requests that meet are in the
interface document, and the function is in the specification.

Revisions
---------

The block is delivered in two revisions, and the chip uses one of them. The
``base`` revision has its symbol output bus on the east edge. The ``south``
revision is an ECO on the routed ``base`` database for the demapper's
floorplan, which moves the output bus to the east half of the south edge and
tightens both symbol budgets. Its floorplan awaits the demapper team's
approval.

.. list-table::
   :header-rows: 1

   * - Item
     - ``base``
     - ``south``
   * - Database
     - routed top of run C12
     - ECO on the routed ``base`` of run C12
   * - ``sym_out_*`` pins
     - east edge, M4, within the spine
     - east half of the south edge, M7
   * - Symbol budgets outside the block
     - 40% of the period
     - 50% of the period
   * - Constraints
     - ``constraints/cpr_group``
     - ``constraints/cpr_group_south``
   * - Sign-off configuration
     - ``signoff/cpr_group.toml``
     - ``signoff/cpr_group_south.toml``
   * - Standard cells added or moved against ``base``
     -
     - 0 added, 2 moved (0.01% of 18,091), 2 resized; at most 3%

Both revisions have the same function and the same latency of 240 cycles,
and the same clock tree, outline, power grid, macros and partitions. Every
pin except ``sym_out_*`` is where ``base`` has it. Moved registers keep their
clock leaf and scan position, so the scan chains are unchanged. The M7 tracks
over ``u_subcarrier2`` and ``u_subcarrier3``, which ``base`` keeps free of
top signals, are opened in ``south``, whose output bus drops over
``u_subcarrier3``. ``make signoff-south`` runs
the sign-off command on ``south``, and ``make checks-south`` the project's
own checks, which hold it to these rules against the routed ``base``.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and of the partition
into ``build/handoff``, from the routed databases. It builds no database, so
it runs after ``make signoff`` and ``make cpr_group_south-route``, and it
fails when a view is missing or empty. Each folder holds a generated
``manifest.txt`` that gives, for every file, its source, the command that
made it and its SHA-256 sum. The views of release 1.1 are written from the
databases of run C12 at commit 8a34ef3, whose Liberty of the top carries
measured clock tree paths (section Clocks).

.. list-table::
   :header-rows: 1

   * - File in ``base/`` and ``south/``
     - Contents
   * - ``cpr_group.gds``
     - layout, merged with the partition's GDS
   * - ``cpr_group.lef``
     - abstract, with the occupied layers bloated to obstructions
   * - ``cpr_group_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner
   * - ``cpr_group.v``
     - netlist, without fill and taps
   * - ``cpr_group.spef``
     - extracted parasitics of the top
   * - ``cpr_group_func.sdc``, ``cpr_group_shift.sdc``
     - constraints of each mode, written by OpenSTA from the revision's own
       constraints on the routed database
   * - ``pin_order.txt``
     - every pin with its edge, layer and centre, in order along each edge

The folder ``cpr_subcarrier/`` holds the partition's GDS, LEF, Liberty at SS,
TT and FF, netlist and SPEF. The top's Liberty sees each partition only
through the partition's own Liberty, so it leaves out the paths inside the
partitions. A flat timing run reads both netlists with each partition copy
annotated from the partition's SPEF.

The kit has one set of extraction rules, so each level has one SPEF, which
serves all three corners. The timing models are written from constraints in
which the clock ports have no driving cell, because the model would
otherwise carry the driver's delay in every arc. The SRAMs
(``fakeram_256x128`` and ``fakeram_256x64``) are abstracts with typical-only
timing, and their cells are empty in the GDS.

Pin order
---------

Along the west and east edges the order runs from south to north, and along
the north and south edges from west to east. The coordinates are pin centres
in um (x, y), with the die's south-west corner at the origin. The full list
of each revision is ``pin_order.txt`` in its hand-off folder, generated from
the routed database by ``scripts/pin_order.tcl``.

.. list-table:: ``base`` (run C12)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
     - First pin
     - Last pin
   * - west
     - M4
     - ``sym_in_data[0]`` to ``[511]``, ``sym_in_valid``, ``sym_in_block``
     - 0.180, 136.620
     - 0.180, 193.836
   * - north
     - M5
     - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[3]``, ``scan_out[3]``
       (chain ends over ``u_subcarrier0``)
     - 9.372, 195.300
     - 16.380, 195.300
   * - north
     - M5
     - ``scan_in[4]``, ``scan_out[4]`` to ``scan_in[7]``, ``scan_out[7]``
       (over ``u_subcarrier1``)
     - 108.300, 195.300
     - 115.308, 195.300
   * - north
     - M5
     - ``fb_data[0]`` to ``[39]``, ``fb_valid``
     - 147.996, 195.300
     - 188.988, 195.300
   * - north
     - M5
     - ``core_rst_n``, ``scan_en``, ``core_clk`` (195.468), ``test_mode``,
       ``ring_rst_n``
     - 193.068, 195.300
     - 197.868, 195.300
   * - north
     - M5
     - ``ring_clk``, ``ring_in_data[0]`` to ``[15]``, ``ring_in_valid``,
       ``ring_out_data[0]`` to ``[15]``, ``ring_out_valid``, ``scan_in[16]``,
       ``scan_out[16]``
     - 202.092, 195.300
     - 244.908, 195.300
   * - north
     - M5
     - ``scan_in[8]``, ``scan_out[8]`` to ``scan_in[11]``, ``scan_out[11]``
       (over ``u_subcarrier2``)
     - 275.916, 195.300
     - 282.924, 195.300
   * - north
     - M5
     - ``scan_in[12]``, ``scan_out[12]`` to ``scan_in[15]``, ``scan_out[15]``
       (over ``u_subcarrier3``)
     - 374.556, 195.300
     - 381.564, 195.300
   * - east
     - M4
     - ``sym_out_data[0]`` to ``[511]``, ``sym_out_valid``, ``sym_out_pilot``
     - 390.780, 136.620
     - 390.780, 193.836

The symbol pins share the height of the spine, 514 pins over 57.2 um on M4
tracks, so their pitch is 0.096 or 0.144 um. The die is 390.960 × 195.480 um.

In ``south`` every pin but the output bus stays as above. The output bus
is placed from the east core edge westwards on every second M7 track that is
clear of the power straps on M7, so its pitch is 0.128 um with 15 wider gaps
at the straps.

.. list-table:: ``south``, output bus (run C12)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins in order
     - First pin
     - Last pin
   * - south, east half
     - M7
     - ``sym_out_data[0]`` to ``[511]``, ``sym_out_valid``, ``sym_out_pilot``
     - 313.680, 0.180
     - 390.096, 0.180

Port budgets
------------

A budget is the share of the period left outside the block. It counts from
the mean clock arrival at the block's registers, so the integrator balances
``core_clk`` to the block pin as for any other sink with the insertion delay
below. Every input is characterized with a ``BUFx2_ASAP7_75t_L`` driver and
every output with a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``base``
     - ``south``
     - Clock
   * - ``sym_in_*`` (input)
     - 40% of the period
     - 50% of the period
     - ``core_clk``
   * - ``sym_out_*`` (output)
     - 40% of the period
     - 50% of the period
     - ``core_clk``
   * - ``fb_*`` (output)
     - 55% of the period
     - 55% of the period
     - ``core_clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 50% of the ring period
     - 50% of the ring period
     - ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - 50% of the period of the clock
     - 50% of the period of the clock
     - ``core_clk``, ``ring_clk`` for chain 16
   * - ``core_rst_n``, ``ring_rst_n``
     - 888 ps, no hold check
     - 888 ps, no hold check
     - asynchronous

The flow closes both symbol buses at 50% already in ``base``. At 50% the
worst ``sym_in_*`` path of ``south`` has 41.1 ps of setup slack at SS and
3.4 ps of hold slack at FF, and the worst ``sym_out_*`` path 128.2 and
96.0 ps (run C12, ``make cpr_group_south-report``).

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
     - must run while either reset is asserted or the ring reset flag is set
       (specification, section Resets). It may stop at other times, under
       the rules of the specification, section Configuration and fetches.
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``core_clk``
     - shared with the other nodes of the register ring

The insertion delay is the latency from the block pin to the register clock
pins, midway between early and late arrival, taken flat through the top and
the partitions (``make check-clocks``). The clock tree is frozen by the ECO,
and ``make check-clock-revision`` holds every figure of ``south`` within
5 ps of ``base``.

.. list-table:: ``core_clk`` insertion delay of ``base`` (run C12)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Earliest register
     - 428.9 ps
     - 262.7 ps
     -
   * - Latest register (insertion delay)
     - 478.0 ps
     - 294.9 ps
     - 595 ps
   * - Skew through the hierarchy
     - 49.1 ps
     - 32.2 ps
     - 100 ps
   * - Registers on the symbol and feedback ports
     - 428.9 to 466.4 ps
     - 263.8 to 288.3 ps
     -

The timing models give ``core_clk`` and ``ring_clk`` as clock pins with
their minimum and maximum clock tree paths, which the chip's clock tree
builder can take as pin insertion delays. Each path is measured over every
sink of the clock in the top, and a partition's clock pin adds the paths of
the partition's own view. The paths are taken without the driving cell on
the clock port and at a sharp edge into each partition, so they are not the
same measure as the flat figures above. The flat latest register is
22.1 ps later than the rising maximum at SS.

.. list-table:: Clock tree paths in the timing models of ``base`` (run C12), rising and falling edge
   :header-rows: 1

   * - Path
     - SS
     - TT
     - FF
   * - ``core_clk`` minimum
     - 237.2 and 239.4 ps
     - 180.5 and 184.4 ps
     - 148.7 and 152.9 ps
   * - ``core_clk`` maximum
     - 455.9 and 508.4 ps
     - 351.1 and 369.2 ps
     - 292.9 and 305.9 ps
   * - ``ring_clk`` minimum
     - 56.2 and 58.8 ps
     - 42.9 and 44.4 ps
     - 35.6 and 36.9 ps
   * - ``ring_clk`` maximum
     - 86.1 and 88.8 ps
     - 68.9 and 72.2 ps
     - 60.2 and 64.1 ps

The ``south`` models differ from these by at most 1.3 ps.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released inside the block through a two-stage synchronizer in each domain.
The integrator keeps this sequence:

1. At power-up, both resets are asserted together for at least 8 ring cycles
   (80 ns), with both clocks running, so that the core's configuration copy
   takes the register defaults. Together means that ``core_rst_n`` is still
   low at least 2 ring cycles plus 3 core cycles after ``ring_rst_n`` falls.
2. Edges are counted from the first rising edge of a reset's own clock that
   follows the rise of its pin by at least 100 ps. The first beat accepted
   after a core reset is the one sampled at ``core_clk`` edge 4. The first
   ring header can be sampled at ``ring_clk`` edge 5, with ``ring_in_valid``
   low at edge 4.
3. Either reset may be asserted alone afterwards. A core reset alone flushes
   the datapath and keeps the configuration. A ring reset alone keeps the
   traffic and the core's configuration, and ``core_clk`` must run for at
   least 3 core cycles while the core sees it.

The edge-exact behaviour is in the specification, section Resets.

Scan
----

``test_mode`` opens every clock gate and bypasses the reset synchronizers, so
the reset pins drive the registered resets directly. ``scan_en`` selects the
shift path of every scan flip-flop. Shift runs at 100 MHz on both clocks, and
the ``shift`` constraints time it. The scan flip-flops have an inverting
output, so a chain inverts when it holds an odd number of inversions.

.. list-table:: Scan chains (run C12)
   :header-rows: 1

   * - Chains
     - Clock
     - Path
     - Flip-flops
   * - 0 to 15
     - ``core_clk``
     - partition chain c of ``u_subcarrier<p>`` (chain 4p + c), then top
       flip-flops
     - 884 to 886, of which 747 or 748 in the partition
   * - 16
     - ``ring_clk``
     - ring-domain flip-flops of the top
     - 164

Power and supply
----------------

The block has one supply (VDD) and one ground (VSS), reached on the M8 and M9
mesh, which is the same in both revisions. The static IR drop is analysed
with the chip's bumps represented as 16 um pads on a 50 um grid, with a feed
point on every M9 strap under each pad. Each ``fakeram_256x128`` draws 6 mW
and each ``fakeram_256x64`` 3 mW. A different bump map changes the drop
figures.

The limit of 3% per rail is shared between the levels, because their drops
add: 0.5% inside each partition and 2.5% at the top.

.. list-table:: Static IR drop at sign-off (estimates)
   :header-rows: 1

   * - Level
     - Run
     - Drop
     - Limit
   * - ``cpr_subcarrier``
     - C12
     - 0.38% on VDD, 0.30% on VSS
     - 0.5%
   * - ``cpr_group``, ``base``
     - C12
     - 2.24% on VDD, 1.92% on VSS
     - 2.5%
   * - ``cpr_group``, ``south``
     - C12
     - 2.24% on VDD, 1.93% on VSS
     - 2.5%

Idle power
----------

The idle figure is the standard-cell power of a group that is not assigned to
a leaf transceiver, against the same group at full load. Both come from one
simulation of the flat routed netlists, the top with the four partitions, in
which one copy runs the testbench's sustained workload and the other is held
idle: both resets low together for 120 ns and then released, ``core_clk`` at
888 ps and ``ring_clk`` at 10 ns, ``sym_in_valid`` low, the ring idle and scan
off. Both copies are read over the workload's load window, and power is
analysed at TT with the extracted parasitics and the clocks propagated
through the built trees (``make check-idle-power CHECK_STAGE=final``).

.. list-table:: Standard-cell power at TT (estimates)
   :header-rows: 1

   * - Run
     - Full load
     - Idle
     - Ratio
     - Limit
   * - C12 (``base``)
     - 81.30 mW
     - 2.51 mW
     - 3.1%
     - 15%
   * - C12 (``south``)
     - 84.30 mW
     - 2.51 mW
     - 3.0%
     - 15%

The idle group draws mostly leakage and the clock tree up to the gates,
because the partitions' root gates stay closed while ``active`` is low. SRAM
power is left out of both figures. The SRAMs have typical-only timing and
power views, so their timing is derated by 10% and every figure that rests on
them, these included, is an estimate.
