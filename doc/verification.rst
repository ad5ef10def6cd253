Verification
============

The reference model (``model/cpr_model.py``) follows the specification bit by
bit and cycle by cycle. ``model/gen_cases.py`` draws the scenarios and writes
the stimulus and expected outputs into ``tests/cases``, and the top testbench
compares every output beat, every feedback word and every monitor word with
them. The bench was written from the specification without the RTL.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - 36 contiguous blocks with a frequency ramp and timing drift, bit-exact
       at every segment boundary, negative saturation in every lane, the
       throughput and latency figures
   * - ``wrap``
     - assignments starting with θ near ±0.5 turn and τ up to ±0.05 turn
   * - ``branch``
     - timing phase through ±0.25 turn, gains 0 and 15, a live CONFIG_LOAD
   * - ``ends``
     - valid falling mid-block and at a block end, one-cycle gaps between
       assignments, an idle group
   * - ``markers``
     - early, missing and late markers, first blocks cut before the centroid
       and before pilot 120, marker error counts
   * - ``resets``
     - core reset mid-traffic, markers at edges 3 and 4 after it, a fetch
       during the reset
   * - ``ring``
     - ring reset alone mid-traffic, a one-cycle ring reset, a ring reset
       inside a packet, register accesses and framing
   * - ``monitor``
     - fetches of both SRAMs after the pipeline drained, capture and fetch
       on one address
   * - ``disturb``
     - 20 blocks of random pilots between good blocks
   * - ``power_up``
     - both resets and no configuration writes

Project checks
--------------

Each of these was seen to fail on a bad input: ``scripts/xcheck.sh`` (no
reset), ``scripts/check_generated.sh`` (an edited case file),
``scripts/check_floorplan.tcl`` (a partition moved 8 um and a routing layer
of M8), ``scripts/scan_shift.sh`` (one chain input tied to 0),
``scripts/vt_share.tcl`` (a limit of 1%), ``scripts/idle_power.sh`` (a
limit of 1%, the busy window read as idle, and a missing SPEF),
``scripts/flat_timing.tcl`` (the partition SPEF given for the top, a missing
netlist, the top netlist given for the partition, and a period 100 ps
shorter) and ``scripts/clock_hierarchy.tcl`` (100 ps of source latency, which
breaks the insertion limit).

The flat checks (``make check-flat-timing`` and ``make check-clocks``) read
both levels' routed netlists with each partition copy's own SPEF, one corner
a session. They read the kit's sequential Liberty through a copy without the
clock gate's ``(ENA) + (!ENA * SE)`` condition, because OpenSTA otherwise
passes no clock through a gate whose ``SE`` is held at 1 and leaves the
registers behind it untimed in the shift mode.

Known weaknesses
----------------

* Two control mutants survive at the top. The correlator's first tag of one
  partition is masked because the top combines the four identical tags. The
  interpolator's paths for two held estimates are not reached under the
  specified arrival timing.
* The feedback timing is checked only to within 60 cycles after pilot 120,
  since the specification fixes no delay.
* A fetch on the address being captured passes with the old or the new word,
  because the collision cycle is not visible at the pins.
* ``test_mode`` is covered by the scan shift check only, not by the bench.
* The idle power check builds its Verilator bench again on every run, which
  takes about 45 minutes on two threads.
* In the flat checks, the port budgets count from the mean of every register
  in the flat design, the partitions' included, so a port hold figure there
  differs from the top's own report by up to 10 ps.
* In the shift mode, ``core_rst`` and ``ring_rst`` are bounded only by
  ``set_max_delay`` from the reset pins, with no hold check, and the flat
  timing check accepts those two endpoints by name.
* The core clock must run during a ring reset, for the core to see the ring
  reset flag.
