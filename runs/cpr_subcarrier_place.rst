cpr_subcarrier placement
========================

The partition was taken from synthesis through placement repair with
``make cpr_subcarrier-place``, at ``COEF_WIDTH`` = 8 and with the iterative
arctangent. The reports, views and this picture come from
``make cpr_subcarrier-reports cpr_subcarrier-views runs/cpr_subcarrier_placed.png``.
Clocks are ideal and the SRAMs have only a typical view, so every timing
figure below is an estimate.

.. figure:: cpr_subcarrier_placed.png

   Placed partition. Bright green is the derotator, yellow the interpolator
   with its sine tables, cyan the delay line control, magenta the correlator,
   red and dark green the two arctangents. The banks stand at the south edge
   with their pin edges facing the centre.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - die 92.61 x 135.00 um, core 90.45 x 132.84 um
   * - Synthesized cells
     - 29,570 (2,958 flops, 2,195 buffers), 3,669.7 um2 of cells
   * - Placed cells
     - 29,514 and 1,567 taps and end caps, 3,862.8 um2 of cells
   * - Utilization
     - 55.9% of the core with taps and macros, 42.0% beside the macros
   * - Threshold mix
     - 51.4% RVT, 20.5% LVT, 28.0% SLVT
   * - func setup at SS
     - WNS -254.8 ps, TNS -9,942 ps, 62 endpoints
   * - func setup at SS, register to register
     - WNS +101.9 ps
   * - shift setup at SS
     - WNS +3,383 ps, TNS 0
   * - Hold at FF, before the clock tree
     - func -9.1 ps, shift +9.7 ps
   * - Global route estimate
     - no overflow, 19.4% of the tracks on M2 to M6
   * - Scan
     - 4 chains of 739 or 740 SDFH flops
   * - Early sign-off
     - SIGNOFF PARTIAL, lock, placement, exceptions, constrained and sdc pass

Cell count against the coefficient width
----------------------------------------

Each width was synthesized from a copy of the RTL with the same flow
settings. W = 8 and W = 9 ran with the arctangent as it stood during the
trial (1,572 cells a copy, 110 fewer than the committed one). W = 10 and
W = 12 ran with the earlier 16-stage arctangent, and the last column
replaces its two copies (14,076 cells) by the trial ones.

.. list-table::
   :header-rows: 1

   * - COEF_WIDTH
     - Cells
     - Derotator
     - Sine tables, four lanes
     - Cells with the trial arctangent
   * - 8
     - 29,357
     - 17,101
     - 2,535
     - 29,357
   * - 9
     - 32,274
     - 18,680
     - 3,995
     - 32,274
   * - 10
     - 48,938
     - 21,132
     - 7,056
     - 38,006
   * - 12
     - 63,759
     - 24,470
     - 18,539
     - 52,827

W = 8 lands nearest the planned 28,000 cells, and the committed RTL gives
29,570 there.

Worst paths
-----------

Only two families fail, and both start at a configuration input that goes
straight into deep logic. Every register-to-register path, every other input
and every output meets the period at SS.

``pilot_seed_x[12]`` to ``u_correlator/sum_x_q[11]`` (-254.8 ps) crosses 14
gates of the correlator: the seed replaces the generator state at a marker,
the pilot bits select the conjugate product, and the product is added to the
sum in the same cycle. The path spends 495 ps inside the partition against
the 260 ps left by the 65% budget. All 52 bits of the four sums fail from
both seeds.

``sc_index[1]`` to ``u_interpolator/arrival[13]`` (-204.8 ps) crosses 16
gates: f_s·τ and the sum with θ are formed from the port in one cycle.

Both inputs are static between configuration loads (``sc_index`` is tied at
the top), so registering them at the partition boundary removes both paths
without a timing exception. That is an RTL change and is left to the RTL.

Cause and fix
-------------

The first placement missed by more than a nanosecond on ``scan_en``, whose
3,166 SDFH loads at W = 10 had no tree at global placement.

.. code-block:: none

   Startpoint: scan_en (input port clocked by core_clk)
   Endpoint: u_delay_line/out_data[1]$_DFF_P_
                               -1065.6   slack (VIOLATED)

Both sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis, so
the flow SDC now gives them the whole period and leaves only the shift
paths that they enable to be timed. Global placement still missed by 558 ps,
because its timing-driven repair strung 32 slew buffers in series on
``scan_en``. A fanout limit of 20 in the flow SDC makes repair build trees
instead.

.. list-table::
   :header-rows: 1

   * - Run
     - scan_en in the flow SDC
     - Fanout limit
     - Global placement WNS
     - Placed WNS
   * - W = 10, 16-stage arctangent
     - 65% outside
     - none
     - -1,065.6 ps
     - -264.6 ps
   * - W = 8
     - whole period
     - none
     - -558.0 ps
     - stopped
   * - W = 8
     - whole period
     - 20
     - -262.3 ps
     - -254.8 ps

Boundary registers
------------------

The rerun takes the RTL that registers ``pilot_seed_x``, ``pilot_seed_y``
and ``sc_index`` at the partition boundary (32 flops). Nothing else changed.
Both failing families are gone, and the worst path is now register to
register inside the derotator.

.. code-block:: none

   Startpoint: u_delay_line/out_data[50]$_DFF_P_
   Endpoint: u_derotator/g_lane[3].g_polarization[0].q_sin_low[10]$_DFF_P_
                                 91.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Ports unregistered
     - Ports registered
   * - Synthesized cells and flops
     - 29,570 and 2,958
     - 29,634 and 2,990
   * - Placed cells, cell area
     - 29,514, 3,862.8 um2
     - 29,331, 3,851.9 um2
   * - Global placement WNS at SS
     - -262.3 ps
     - +120.0 ps
   * - func setup at SS
     - WNS -254.8 ps, TNS -9,942 ps
     - WNS +91.7 ps, TNS 0
   * - shift setup at SS
     - WNS +3,383 ps
     - WNS +3,364 ps
   * - Hold at FF, before the clock tree
     - func -9.1 ps
     - func -9.6 ps
   * - Global route estimate, setup at SS
     - WNS -264.9 ps
     - WNS +75.6 ps
   * - Threshold mix
     - 28.0% SLVT
     - 25.2% SLVT

The views in ``build/cpr_subcarrier/views`` were written again from this
placement.

Not checked
-----------

The clock tree, hold repair and routing are not run yet. The hold figure is
against ideal clocks, and its worst endpoints are the SRAM write data pins,
which the clock offset of the banks is meant to cover. In shift mode OpenSTA
passes no clock through the root gate with ``test_mode`` at 1, so the flow's
own shift report leaves the 5,405 endpoints behind it untimed. The early
sign-off run, which times them, found nothing unconstrained. The views in
``build/cpr_subcarrier/views`` are written from the placed database with an
ideal clock, one corner a session, and are provisional until the routed
database exists.
