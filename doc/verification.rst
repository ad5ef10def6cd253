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
``scripts/vt_share.tcl`` and ``scripts/idle_power.sh`` (a limit of 1%), and
``scripts/clock_hierarchy.tcl`` (a database without a clock tree).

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
* Idle power was measured on placed netlists with ideal clocks, so the clock
  tree up to the gates is missing from both figures.
* ``scripts/clock_hierarchy.tcl`` counts the partition's delay line banks,
  which lead by design, among its registers.
* The core clock must run during a ring reset, for the core to see the ring
  reset flag.
