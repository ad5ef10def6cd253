Design review
=============

The plan was reviewed twice before design work, each time by readers who
worked concrete cases through the requirements and the plan. Every finding
below was accepted, and the specification carries its fix. The last column
names the bench run, script or flow run that covers it. Bench runs are the
``+test=`` arguments of the top testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A first-block fit of wrapped phases (θ = 0.49 turn, τ = 0.01 turn
       gives 0.46, 0.48, −0.50, −0.48) settles on θ = −0.01, τ = −0.19 and
       never moves again.
     - serious
     - Every block is unwrapped against itself in subcarrier order before the
       fit (specification, Fit).
     - ``test=wrap``
   * - DR-02
     - The estimate of block k+2 arrives about 10 cycles before segment k
       ends, so loading it on arrival puts the last 40 symbols of every
       segment on the wrong pair.
     - serious
     - Held estimates wait in order and are taken at the centroid
       (specification, Interpolation).
     - ``test=workload``, bit-exact at every segment boundary
   * - DR-03
     - Valid held in a valid-gated flop misses the falling edge and repeats
       the last beat forever.
     - serious
     - Valid and marker in ungated flops; ``active`` held past the last
       output beat.
     - ``test=ends``
   * - DR-04
     - The latency table double-counted a stage and gave 239 or 236 cycles.
     - minor
     - L = D + 7, D = 233, stated once (specification, Latency).
     - every bench run checks L = 240; ``FIGURE latency_cycles``
   * - DR-05
     - A 16-bit difference shifted right by 9 keeps 7 bits, so a step of
       300 LSB gives slope 0.
     - minor
     - The slope keeps 9 fraction bits (specification, Interpolation).
     - ``test=workload`` with a frequency ramp
   * - DR-06
     - With the group idle at power-on, closed root gates stop the
       synchronous reset, so output valid stays unknown.
     - serious
     - Every gate enable includes the registered reset, held one cycle past
       the reset pipeline.
     - ``make xcheck``, a four-state RTL simulation (Icarus) of the idle
       group after both resets, which fails if an output valid, pilot flag
       or data bus is unknown in any of 400 core cycles
   * - DR-07
     - A ring reset alone clears the load toggle, and the core loads default
       seeds.
     - serious
     - The ring reset flag is synchronized into the core, which then follows
       the toggle without loading.
     - ``test=ring``
   * - DR-08
     - After the datapath gate closes, a monitor fetch gets no clock edge.
     - serious
     - The monitor SRAMs and fetch path have their own gate, opened by a
       due capture or fetch.
     - ``test=monitor``
   * - DR-09
     - After a core reset or an early marker, symbols leave before any
       estimate exists, and an early marker stretches a segment.
     - serious
     - A core reset or marker error ends the assignment. Beats before the
       next marker are not accepted.
     - ``test=markers``, ``test=resets``
   * - DR-10
     - A ring reset inside a packet leaves downstream nodes out of frame.
     - serious
     - Nodes re-frame on valid low, let a cut write change nothing, and wait for valid low
       after reset.
     - ``test=ring``
   * - DR-11
     - A 46 um spine beside 42 um SRAMs gives about 600 tracks for about 664
       crossing nets, so global route overflows.
     - serious
     - A spine of about 56 um with a 14 um corridor beside the SRAMs.
     - top global route after placement, ``runs/cpr_group_place.rst``
   * - DR-12
     - One feed point per bump at 50 um reads 2.1% to 2.8% of drop at the
       top.
     - serious
     - 16 um bump pads with a feed point on every M9 strap under each; drop
       shared 0.5% partition, 2.5% top.
     - ``signoff ir``: partition 0.38% (run R2), top 2.24% on VDD and 1.91%
       on VSS (run T5), estimates with the SRAMs at their stated power
   * - DR-13
     - ``active`` against the partition root gate, whose clock is early by
       the insertion delay, leaves −36 to +14 ps at a 35% inside budget.
     - serious
     - ``active`` budgeted 30% outside and 70% inside. One register for each
       partition, kept apart in synthesis and held in the spine above the
       partition's pin, clocked from the partition's own clock branch
       (specification, Clocks, gating and modes).
     - gating checks in sign-off slack at the partition and the top; ``make
       check-active`` in ``make signoff`` fails on a gating miss or on a
       top path over the 30% share, flat on the routed netlists of both
       levels. It failed on the ``base`` top of run C6, whose one merged
       register overran the share by 18.2 to 55.9 ps; run T9 gives
       margins of 77.3 to 151.6 ps and gating slacks of 343.5 ps and
       more.
   * - DR-14
     - A 50 ps SRAM clock offset made of skipped tree stages shrinks to
       29 ps at FF, which leaves −4 to +3 ps against the SRAMs' 50 ps hold
       time.
     - minor
     - The SRAMs are taken off the register trees and clocked early, and
       hold repair covers the rest. The partition banks hang on the root
       buffer's net, 45 um from the gate, and lead by 47.7 ps at FF and
       79.6 ps at SS (run R2). The 60 ps first planned would need the gate
       itself to drive them, which delays every register by as much. The
       monitor SRAMs lead by at least 60 ps at FF, 69.3 ps in run T6
       (specification, Clock distribution).
     - Sign-off hold at FF, +4.2 ps in the partition (run R2) and +5.8 ps
       at the top (run T6). ``make check-flat-timing`` gives the worst hold
       at the bank pins and at the monitor SRAM pins in every session and
       fails on a negative one (+35.1 and +48.1 ps at FF, run T6).
       ``make check-clocks`` reports the bank lead and fails on a monitor
       SRAM lead under 60 ps at FF. All these figures are estimates, because
       the SRAM views are typical only.
   * - DR-15
     - The last pilot reaches the partition register one cycle later than the
       table counts.
     - minor
     - The specification restates one count with the partition input
       register as cycle 1.
     - as DR-04

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - After about 20 blocks of random pilots, τ can end 0.2 turn wrong, and a
       fit of residuals against the previous block then locks to a wrong θ
       and τ whose residual sums are both zero.
     - serious
     - The fit uses no earlier block. Every block is unwrapped against itself,
       so the first good block after a disturbance is right.
     - ``test=disturb``
   * - SR-2
     - With one idle cycle between assignments, the old leaf's last block is
       fitted as the new one's first block, and its last segment turns
       towards the new leaf's phase.
     - serious
     - Block phases and estimates carry a first tag. The tracker restarts on
       it, and estimates are matched to blocks by number, so an estimate of
       a new assignment is never a segment end of the old one.
     - ``test=ends``
   * - SR-3
     - The pilot points were undefined. Points ±1 ± j correlated by sign and
       swap alone leave a 45 degree rotation.
     - serious
     - Pilots are ±A ± jA with a stated bit mapping, and the arctangent
       subtracts 8192.
     - every bench run (pilots from the model's transmitter)
   * - SR-4
     - At power-up the core's configuration copy was set by no reset, so the
       core ran with random seeds while the ring read back defaults.
     - serious
     - Both resets together load the register defaults into the core copy.
     - ``test=power_up``
   * - SR-5
     - A ring reset shorter than the core's view of it clears the load toggle
       after the core stops ignoring it, so defaults are loaded.
     - serious
     - The core synchronizes a flag made from the ring's registered reset,
       which lasts one ring cycle past it.
     - ``test=ring`` with a one-cycle pulse at an unaligned phase

Review of the specification's changes
-------------------------------------

The changes that the specification made to the plan (per-block fit, first
tags and estimate matching, acceptance rules, pilot points, the iterative
arctangent, the added partition ports and the reset and crossing rules) were
reviewed in the same way. The checks that held are the fit at θ = 0.49 turn
with τ of 0.2 and 0.24 turn, back-to-back early markers with the block
numbers wrapping, a first block cut at pos 10, a one-cycle ring reset at every
phase, and the latency sums.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - With θ = 0.1 and τ drifting 0.2495, 0.2500, 0.2505 turn, the fit
       changes branch to θ = −0.4, τ = −0.25. The subcarrier phases stay
       right, but the tracker sees a half-turn step and ν jumps by 1/16 turn
       per block at g = 3.
     - serious
     - The tracker follows one branch through the assignment (τ', θ') and
       differentiates θ' (specification, Frequency tracker).
     - ``test=branch``, a timing-phase ramp through ±0.25 turn
   * - LR-2
     - At τ = 0.24 turn a 9 degree error on one phase makes the unwrap slip
       a turn, and the stated range read as 2τ < ¼.
     - minor
     - The range is stated as 0.5 − 2\|τ\| of error on one phase. Combining the
       polarizations before the chain would double it, which is not done
       because the planned \|τ\| ≤ 1/8 turn already leaves a quarter turn.
     - specification, Fit
   * - LR-3
     - Both pins low together for 8 core cycles load no defaults, because the
       core sees the ring reset only through the flag 10 to 23 ns later.
     - serious
     - "Together" has a stated overlap, and power-up asks for 8 ring cycles.
     - ``test=power_up``
   * - LR-4
     - The tracker update rounded toward minus infinity, so with g = 15 and
       Δ = +20000 ν never moved.
     - minor
     - The update adds 2^(g−1) before the shift.
     - model unit checks, ``test=branch`` with g = 0 and 15
   * - LR-5
     - The monitor address was named as the block number, which differs from
       the fitted block count after a cut block.
     - minor
     - The fetch sources name the fitted block count.
     - ``test=monitor``
   * - LR-6
     - A fetch near a change of CORE_RESET, and a marker within the copy time
       of CONFIG_LOAD, had no stated outcome.
     - minor
     - Both orders are stated as free.
     - bench keeps 5 cycles away from both windows
   * - LR-7
     - The arctangent section still described 16 pipeline stages, and results
       can come 121 cycles apart, not 128.
     - minor
     - The section describes the iterative unit and the 121-cycle spacing.
     - specification, Arctangent
