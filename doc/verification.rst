Verification
============

The reference model (``model/cpr_model.py``) follows the specification bit by
bit and cycle by cycle. ``model/gen_cases.py`` draws the scenarios and writes
the stimulus and expected outputs into ``tests/cases``, and the top testbench
compares every output beat, every feedback word and every monitor word with
them. The bench was written from the specification without the RTL.

The bench drives and observes only the ports of ``cpr_group``. The sign-off
command rejects a bench that refers to signals inside the design, and it
simulates the mutants on a flattened netlist in which such signals do not
exist. Agreements inside the design, such as the equal first tags of
the four partitions, are therefore checked only through what they do at the
ports. The one exception is an assertion in ``cpr_ring_node``, which fails a
run when either toggle changes on a ring edge where the node's registered
reset is active and the ring reset flag is not yet set. A simulation without
delays brings the flag and a toggle across on the same core edge, so the
race between the two crossings never shows at the ports, and the assertion
checks its cause instead.

The ring reset testbench (``tb/cpr_ring_reset_tb.sv``) checks the same rule
by its outputs. It connects the ring node, the core's configuration copy and
the reset synchronizers as the top does, and it delays the ring reset flag on
its way into the core by 0, 100, 300 and 600 ps in turn. The fetch request
enters the core through a synchronizer and handshake connected as in the
monitor, which is not instantiated. Each case starts with both resets
together, loads configuration A (seeds X 0x2222 and Y 0x1111, gain 7) and
then writes seeds B (X 0x3333, Y 0x4444) without a load. In the last write,
``ring_rst_n`` falls 4.5 ns after the ring edge that samples the header or
the second word and stays low for 30 ns. That write is timed so that a core
edge follows the second ring edge after ``ring_rst_n`` falls by 20 to 90 ps.
A toggle that moved on that ring edge would therefore reach the core one
edge before a flag delayed by 100 ps or more.

.. list-table::
   :header-rows: 1

   * - Case
     - Last write
     - Expected in the core
   * - ``load_e2``
     - CONFIG_LOAD, third word at the second ring edge
     - configuration A kept, the copy never changes
   * - ``load_e1``
     - CONFIG_LOAD, third word at the first ring edge
     - seeds B loaded with gain 7
   * - ``fetch_e2``
     - FETCH_ADDR, third word at the second ring edge
     - no fetch started, configuration A kept

``scripts/ring_reset.sh`` (``make ring-reset``) runs the three cases at each
delay with Icarus. It then builds a copy of the ring node without the reset
term of ``accepted`` and fails unless that copy fails at least one case. The
copy passes at 0 ps, as the top bench does. From 100 ps on, it loads the
ring defaults in ``load_e2`` and starts a fetch in ``fetch_e2``, so the
mutant is caught by the outputs alone.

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
       inside a packet, register accesses and framing, CONFIG_LOAD and
       FETCH_ADDR writes whose third word is sampled at the second ring edge
       after ``ring_rst_n`` falls (dropped, the configuration is kept) and a
       CONFIG_LOAD whose third word is sampled at the first (taken)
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
reset), ``scripts/ring_reset.sh`` (the ring node without the reset term of
``accepted``, which the script itself runs on every call),
``scripts/check_generated.sh`` (an edited case file),
``scripts/check_floorplan.tcl`` (a partition moved 8 um and a routing layer
of M8), ``scripts/scan_shift.sh`` (one chain input tied to 0),
``scripts/vt_share.tcl`` (a limit of 1%), ``scripts/idle_power.sh`` (a
limit of 1%, the busy window read as idle, and a missing SPEF),
``scripts/flat_timing.tcl`` (the partition SPEF given for the top, a missing
netlist, the top netlist given for the partition, and a period 100 ps
shorter) and ``scripts/clock_hierarchy.tcl`` (100 ps of source latency, which
breaks the insertion limit) and ``scripts/active_timing.tcl`` (the ``base``
top of run C6, whose one merged ``active`` register overruns the top's 30%
share at all four partitions, by 18.2 to 55.9 ps).

The flat checks (``make check-flat-timing``, ``make check-clocks`` and
``make check-active``) read
both levels' routed netlists with each partition copy's own SPEF, one corner
a session. They read the kit's sequential Liberty through a copy without the
clock gate's ``(ENA) + (!ENA * SE)`` condition, because OpenSTA otherwise
passes no clock through a gate whose ``SE`` is held at 1 and leaves the
registers behind it untimed in the shift mode.

Known weaknesses
----------------

* Three control mutants survive the top's mutants check. No input can make
  any of them change an output, but the check's proof stops before it shows
  this, so they stand as survivors. The last run was CI's function step,
  ``signoff run signoff/cpr_group.toml --only
  lock,design,bench,coverage,mutants``, at commit af1f6c5 in a clean clone,
  which gave the same survivors as at c3e6def. It caught 30 of 30 mutants over all modules
  and 17 of 20 in control logic, one more being proved equivalent.

  .. list-table::
     :header-rows: 1
     :widths: 35 65

     * - Survivor
       - Why no test catches it
     * - 93: ``complete`` stuck at 0 as the load condition of ``sum_first``
         in the correlator of ``u_subcarrier0``
       - The four partitions take the same accepted beats, so their first
         tags are equal in every block, and the top combines them with OR. A
         fault in the tag of one partition never reaches a port. Comparing
         the four tags needs references inside the design, which the bench
         may not hold (see above). The partition's own sign-off runs the same
         bench, so the tag is masked there as well.
     * - 94: ``head_index`` stuck at 1 in ``held_keep[1]`` of the
         interpolator in ``u_subcarrier1``
       - The mutant drops the second held estimate when the first is taken,
         and the interpolator never holds two. With the cycles of the
         specification's latency table (section Latency), the estimate of a
         block that continues its assignment is held for 14 cycles, until the
         centroid of the previous block reaches the interpolator, and that of
         a first block for 82 cycles, until its own marker does. Two
         estimates arrive at least 121 cycles apart, because a block has an
         estimate only once its positions 0 to 120 are accepted and the
         estimate path has a fixed length. Early and missing markers and gaps
         in valid only shorten or end assignments, and a core reset empties
         the queue, so no input brings two estimates together.
     * - 109: ``&blk_valid`` inverted as the load condition of
         ``collect_power``
       - The mutant loads the pilot powers in every cycle except the one in
         which they are valid. Each partition holds ``blk_power`` until its
         next block estimate, at least 121 cycles later, so from the next
         cycle on the register holds the right powers, before the monitor
         writes them at ``fb_valid``.
* Six mutants survive the partition's mutants check, and no input that the
  specification allows makes any of them change an output. The run was
  ``signoff run signoff/cpr_subcarrier.toml`` on the RTL, bench and cases of
  commit caa1adf. It caught 26 of 30 mutants over all modules and 18 of 20 in
  control logic, two more being proved equivalent. Every mutant is placed in
  ``u_subcarrier0``. Cycles below are those of the specification's latency
  table (section Latency), with block k starting at cycle 0 at the partition
  input register.

  .. list-table::
     :header-rows: 1
     :widths: 35 65

     * - Survivor
       - Why no test catches it
     * - 8: the enable of the root clock gate stuck at 1
       - The gate only saves power. While ``active`` is low the partition
         receives no accepted beat and no estimate, its valid pipelines are
         empty, and every register either holds an idle value or is a data
         register that is loaded again on the edge that loads its valid. The
         top raises ``active`` one cycle before the first accepted beat
         reaches a partition and keeps it high for 255 cycles after the last
         one. The last output beat leaves 240 cycles after that beat, and the
         last estimate reaches the partition at most 26 cycles after it, so
         a clock that never stops changes no output. Only the power changes,
         which the mutants check does not measure.
     * - 15: the next value of ``current_valid`` in the interpolator
         inverted, reset value included
       - The register is loaded only at the marker of a first block and read
         only at a centroid. With its next value inverted, it flips on every
         edge on which it is not loaded. The centroid of a block comes
         exactly 60 cycles after its marker and 128 cycles after the
         centroid before it, because positions count accepted beats and a
         gap in valid ends the assignment. A read therefore follows the
         last load by 59 + 128n further edges, an odd number, so the
         register holds the right value at every read. ``active`` stays
         high from before the marker to after the last centroid, so the
         partition clock runs through. After a core reset the first marker
         at the interpolator is always that of a first block, so it loads
         the register before any centroid reads it.
     * - 17: bit 6 of the second waiting block number stuck at 1
       - The second slot of the queue of block numbers is never valid. A
         number waits from the correlator sum (cycle 249 for block k+1)
         until the estimate reaches the partition estimate register at
         cycle 274. Two blocks reach pilot 120 at least 121 cycles apart,
         because a marker before pos 121 leaves the earlier block without an
         estimate. Every block that reaches pilot 120 gets its estimate,
         since all four partitions pulse ``blk_valid`` together. A core
         reset clears the queue one cycle after it clears the top's
         estimation chain, so no estimate from before a reset is matched to
         a later block.
     * - 22: bit 7 of the next value of ``current_block`` inverted
       - As for 15, bit 7 flips on every edge without a load. The register
         is loaded at the marker of a first block and at a centroid that
         takes an estimate, and read only at a centroid, 59 or 127 + 128n
         edges after its last load. Both counts are odd, so bit 7 is right
         at every read.
     * - 92: ``held_keep[1]`` not cleared when the second held estimate is
         taken
       - The mutant keeps the second held estimate after it is taken, and
         the interpolator never holds two. The top's survivor 94 faults the
         same term the other way, and the same argument holds. An estimate
         that continues its assignment is held from cycle 276 to 290, and
         that of a first block from cycle 148 to 230 of its own block. The
         next estimate is held at least 121 cycles later, from cycle 404 or
         269 respectively.
     * - 93: the valid bit of the second waiting block number stuck at 0
         when a number is added
       - The mutant only matters when a number is added while another still
         waits, which never happens, as shown for 17.

  The arguments for 17, 92 and 93 rely on a core reset clearing the
  queues of waiting numbers and held estimates. No bench case resets the
  core within 60 cycles after pilot 120 of a block, while its number waits
  or its estimate is held, because the reference model refuses a reset
  there.
* The testbench measures ``latency_cycles`` from the first marker to the
  first valid output beat. In a case whose first assignment is cut by a core
  reset before any beat leaves, it would report a wrong figure. No case of
  ``tests/cases`` does this.
* The bench checks each feedback word only to within 60 cycles after pilot
  120, not at the 30 cycles that the specification gives.
* The sign-off command's mutants check runs the top bench only, which has no
  delays, so a mutant that drops the reset term of the ring node's
  ``accepted`` would survive there. The ring reset testbench catches it.
* A fetch on the address being captured passes with the old or the new word,
  because the collision cycle is not visible at the pins.
* ``test_mode`` is covered by the scan shift check only, not by the bench.
* The idle power check builds its Verilator bench again on every run, which
  takes about 45 minutes on two threads.
* In the flat checks, the port budgets count from the mean of every register
  in the flat design, the partitions' included, so a port figure there
  differs from the top's own report: the mean over both levels came 7.4 ps
  after the top's in run C7 and 10.5 ps after it in run T10, at SS. The
  flow asks 10 ps more than sign-off on both symbol budgets for this reason,
  which T10 showed to be about 0.5 ps short of the difference.
* In the shift mode, ``core_rst`` and ``ring_rst`` are bounded only by
  ``set_max_delay`` from the reset pins, with no hold check, and the flat
  timing check accepts those two endpoints by name.
* The core clock must run during a ring reset, for the core to see the ring
  reset flag.
