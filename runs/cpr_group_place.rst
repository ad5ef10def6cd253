cpr_group placement on the partition's placed views
===================================================

The top was taken from synthesis through floorplan, power grid, scan swap and
stitching, global placement, placement repair and global route. The partition
views were not handed over yet, so they were written from the partition's
placed database with its own ``write_views.tcl``, one session a corner, into
a folder of the top's build. They carry ideal clocks, so every timing figure
below is an estimate, and the partition's clock insertion delay is not in it.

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
     - 390.96 x 195.48 um, spine 58.3 um, channels 6.3 um
   * - Synthesized top cells
     - 11,064 (2,370 flops, 3 clock gates, 8,090 logic, 601 buffers and ties)
   * - Placed top cells
     - 13,497, with 2,430 taps and endcaps
   * - Utilization
     - 70.9% of the core (cells, taps and macros)
   * - func setup at SS
     - WNS +28.7 ps, TNS 0
   * - shift setup at SS
     - WNS +543.5 ps, TNS 0
   * - Hold at FF, before the clock tree
     - func -8.8 ps, shift +12.1 ps
   * - Global route
     - no overflow after 3 extra iterations, 13.6% of all tracks used
   * - Scan
     - 17 chains, 137 or 138 top flops on each core chain, 164 ring flops on chain 16

The partition came out at 92.6 x 135 um, so four of them with 6 um channels
need a die 391 um wide, and the 2:1 outline then gives a spine of 58.3 um in
place of 56.

The worst gcell outside the macros is full, in the corridor under the two
monitor SRAMs (``cpr_group_congestion.png``). That corridor is where DR-11
expected the pressure, and it has no margin left. In a gcell 6 um under
``u_sram_b`` the router used 11 of 14 M2 tracks, 12 of 12 on M4 and 9 of 9 on
M6, while M6 over the SRAMs still had a third of its tracks free. A trial that
made the spine 2 um taller on an earlier outline left the corridor just as
full, because the router fills the shortest path first.

.. code-block:: none

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        739972   207779      28.08%        0 /  0 /  0
   M4        698392   130997      18.76%        0 /  0 /  0
   M6        448711    80437      17.93%        0 /  0 /  0
   M7        439941      580       0.13%        0 /  0 /  0

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack (ps)
   * - ``u_core_config.seed_x[14]``
     - ``u_subcarrier0/pilot_seed_x``
     - 3
     - +28.7
   * - ``u_freq_track.fb_valid``
     - ``fb_data[3]``
     - 3
     - +28.8
   * - ``u_input_stage.block_q``
     - ``u_input_stage.assignments[15]``
     - 15
     - +34.7
   * - ``u_unwrap.unwrapped[1][3]``
     - ``u_fit.theta_lower[17]``
     - 18
     - +43.4

The seed path is short at the top. The partition view asks for 510 ps of
setup on ``pilot_seed_x``, so the seed reaches deep logic inside the
partition without a register. The seeds are held between configuration
loads, so a register at the partition input would cost nothing but a cycle of
load latency. ``fb_data`` is zeroed while ``fb_valid`` is low, so the
``fb_valid`` register drives about 40 gates and then the north pins. The assignment
counter is a 16-bit increment behind the acceptance logic, mapped as a ripple
of OR gates. The fit path is the adder tree of the first fit stage. No top
path has more than 20 levels.

On the earlier budget model of the partition, the worst path was
``u_input_stage.active[0]`` to ``active`` of ``u_subcarrier3`` (+9.2 ps, three
stages). Synthesis merged the four equal ``active`` registers into one, which
stands at the spine centre as the plan asks. DR-13 will apply to it once the
clock tree makes the partition's gate late by its insertion delay.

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

   * - Run (plan's 90 x 132 um partition)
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

Partition views with registered seeds
-------------------------------------

The partition then registered ``pilot_seed_x``, ``pilot_seed_y`` and
``sc_index`` at its boundary and wrote views from its new placed database into
its own build folder. The top was rebuilt on those views from synthesis
through global route, with the same scripts. The seed inputs now need little
setup inside the partition, so the former worst path closes with room to spare.

.. code-block:: none

   u_subcarrier0/pilot_seed_x[11] (cpr_subcarrier)  809.47  380.40  429.06 (MET)
   u_subcarrier3/active (cpr_subcarrier)            777.20  306.59  470.60 (MET)

The worst path is now the assignment counter, from ``u_input_stage.block_q``
to ``u_input_stage.assignments[15]`` (+29.1 ps, 15 levels). The corridor under
the monitor SRAMs is as full as before, and no top route uses M7 over
``u_subcarrier2`` or ``u_subcarrier3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Views from the first partition placement
     - Partition's own views, seeds registered
   * - func setup at SS
     - +28.7 ps (seed path)
     - +29.1 ps (assignment counter)
   * - Seed path at SS
     - +28.7 ps
     - +429.1 ps
   * - shift setup at SS
     - +543.5 ps
     - +524.3 ps
   * - Hold at FF, before the clock tree
     - func −8.8 ps, shift +12.1 ps
     - func −8.9 ps, shift +2.0 ps
   * - Global route
     - no overflow, 13.6% of tracks
     - no overflow, 13.7% of tracks, 332,888 um
   * - Placed top cells
     - 13,497
     - 13,545 (1,904.2 um² without taps)
   * - Utilization
     - 70.9%
     - 71.0%

The floorplan check passes on this database (61 checks).

Not checked
-----------

Hold repair, the clock tree and routing are not run yet, and the partition
views are from its placed database with ideal clocks. The early sign-off run
gives SIGNOFF PARTIAL with nothing failing, and the floorplan check passes on
this database. OpenROAD's ``save_image`` failed without a display, so the
pictures are drawn from the database by ``flow/cpr_group/picture.tcl``.
