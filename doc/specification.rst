Gunningite-CPR specification
============================

Gunningite-CPR removes the carrier phase of one group of four 4.5 GBd digital
subcarriers and reports their common timing phase. It is one block of a 400G
point-to-multipoint coherent DSP, which carries four of them. The block,
``cpr_group``, runs at 1.125 GHz (period 888 ps) and holds four hardened copies
of the partition ``cpr_subcarrier``, one for each subcarrier, beside its own
estimation, monitor and register-ring logic.

Symbols arrive from the equalizer at four symbols per polarization per
subcarrier per cycle, 16 symbols per polarization in all. Every 32nd symbol is
a QPSK pilot. Each partition correlates its pilots over a block of 128 cycles
and turns each sum into a phase. The top fits a common carrier phase and a
timing phase to the eight block phases, tracks the residual frequency offset,
and broadcasts the estimate back. Each partition interpolates a phase for every
symbol between consecutive estimates and derotates the symbols, which leave
toward the demapper after a fixed latency of 240 cycles.

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Format
   * - Symbol
     - 16 bits, I in [15:8] and Q in [7:0], each an 8-bit two's complement
       integer
   * - Symbol bus
     - ``data[128*s + 64*p + 16*l +: 16]`` for subcarrier s (0 to 3, lowest
       frequency first), polarization p (0 is X, 1 is Y) and lane l (0 to 3,
       lane 0 earliest in time)
   * - Subcarrier index
     - f_s = 2s − 3, so f is −3, −1, 1 and 3
   * - Phase
     - 16-bit two's complement turns, 1 LSB is 2π/65536, so wrap-around is
       native
   * - Fine timing phase and frequency
     - 20-bit two's complement, 1 LSB is 2π/2^20 (timing phase in turns per
       unit of f, frequency in turns per block)
   * - Block
     - 128 accepted cycles, the first marked by ``sym_in_block``
   * - Block position
     - pos, 0 to 127, the cycle's index in its block. Symbol n = 4·pos + l
       of the block, 0 to 511.

Assignments
-----------

The group is assigned to a leaf transceiver while ``sym_in_valid`` is high on
every cycle. The input stage decides for every sampled beat whether it is
accepted. Only accepted beats enter the partitions, and only they leave with
``sym_out_valid`` high.

.. list-table:: Acceptance of a sampled beat
   :header-rows: 1
   :widths: 22 20 18 40

   * - State
     - ``sym_in_valid``
     - ``sym_in_block``
     - Result
   * - idle
     - 0
     - any
     - not accepted
   * - idle
     - 1
     - 0
     - not accepted
   * - idle
     - 1
     - 1
     - accepted, starts an assignment, pos 0
   * - assigned
     - 0
     - any
     - not accepted, ends the assignment
   * - assigned, next pos 0
     - 1
     - 1
     - accepted, new block of the same assignment
   * - assigned, next pos 0
     - 1
     - 0
     - missing marker: not accepted, ends the assignment, counted
   * - assigned, next pos 1 to 127
     - 1
     - 0
     - accepted, pos advances
   * - assigned, next pos 1 to 127
     - 1
     - 1
     - early marker: counted, ends the assignment and starts a new one with
       this beat at pos 0

A core reset also ends the assignment, and it clears the fitted block, marker
error and assignment counts. The marker error count (16 bits) counts missing
and early markers and saturates. The fitted block count and the assignment
count (16 bits each) wrap. The first block of an assignment is tagged first.
A block that follows another block of the same assignment is never first.

A beat is accepted only in the first cycle after a block boundary, or
inside a block, so a partition derives the first tag locally: a marker is the
start of a first block when the previous accepted cycle was not position 127
of its block or the previous cycle was not accepted.

Pilots and correlation
----------------------

The pilots are lane 0 of positions 0, 8, ..., 120 (symbols 32n, n = 0 to 15)
in every subcarrier and both polarizations. Each polarization has a 15-bit
pilot seed in a ring register, shared by the four subcarriers. At each marker
the pilot generator of that polarization is loaded with its seed and steps two
bits per pilot:

* the generator is a Fibonacci shift register with taps x^15 + x^14 + 1.
  One step forms b = s[14] XOR s[13] and shifts s to {s[13:0], b}.
* pilot n takes the bits of steps 2n+1 (b1) and 2n+2 (b0).
* the transmitted pilot is A·((1 − 2·b1) + j(1 − 2·b0)), one of the four
  points ±A ± jA.

Each pilot point is (1 + j)·u·A with u one of 1, j, −1 and −j. The correlator
multiplies each received pilot r by the conjugate of u, which is a sign change
and a swap only.

.. list-table::
   :header-rows: 1

   * - b1 b0
     - pilot
     - u
     - r·conj(u) as (I, Q)
   * - 0 0
     - 1 + j
     - 1
     - (I, Q)
   * - 1 0
     - −1 + j
     - j
     - (Q, −I)
   * - 1 1
     - −1 − j
     - −1
     - (−I, −Q)
   * - 0 1
     - 1 − j
     - −j
     - (−Q, I)

The 16 products of a block are summed into two 13-bit signed totals (sumI,
sumQ) for each polarization. The remaining factor (1 + j) adds exactly 45
degrees, which the arctangent removes. A block is estimated once its pilot at
position 120 is accepted. A block cut shorter has no estimate.

Arctangent
----------

Each polarization has a CORDIC in vectoring mode that takes 16 cycles, a
quadrant step and 15 iterations on one reused iteration stage. A single stage
is enough because the pilot sums of successive blocks arrive at least 121
cycles apart. All values are two's complement, and ``>>>`` is an arithmetic
shift that rounds toward minus infinity.

1. x = 16·sumI, y = 16·sumQ, z = 0, all 20 bits. If x < 0, then x = −x,
   y = −y and z = 2^19.
2. For i = 0 to 14, with T = {131072, 77376, 40884, 20753, 10417, 5213,
   2607, 1304, 652, 326, 163, 81, 41, 20, 10} (atan(2^−i) in units of
   2^−20 turn, rounded): if y ≥ 0, then x' = x + (y >>> i),
   y' = y − (x >>> i) and z' = z + T[i], otherwise x' = x − (y >>> i),
   y' = y + (x >>> i) and z' = z − T[i].
3. The block phase is ((z + 8) >>> 4) − 8192, modulo 2^16.
4. The pilot power is bits [16:9] of the final x.

Partition block outputs are ``blk_phase`` = {phase Y, phase X},
``blk_power`` = {power Y, power X} and ``blk_first``, the first tag of the
block, all valid in the cycle of the ``blk_valid`` pulse.

Fit
---

The top takes the eight block phases φ[s][p] when all four partitions pulse
``blk_valid`` together, and fits a common phase θ and a timing phase τ to
φ[s][p] = θ + f_s·τ. Every block is unwrapped against itself in subcarrier
order before the fit, so an earlier wrong estimate never carries into a later
block. The unwrap assumes that adjacent subcarriers, two steps of f apart,
differ in phase by less than half a turn. With a timing phase τ, one block
phase can be off by up to 0.5 − 2\|τ\| turn before the unwrap slips, which is
a quarter turn at the planned \|τ\| ≤ 1/8 turn.

With d(a, b) the 16-bit signed difference of a − b:

1. c = φ[0][X]. u[0][X] = 0 and u[0][Y] = d(φ[0][Y], c).
2. For s = 1 to 3, u[s][p] = u[s−1][p] + d(φ[s][p], φ[s−1][p]).
3. S0 = Σ u[s][p] and S1 = Σ f_s·u[s][p], over all eight.
4. θ = c + ((S0 + 4) >>> 3), modulo 2^16.
5. τ_fine = (3277·S1 + 4096) >>> 13, modulo 2^20. This is S1/40 in units of
   2^−20 turn to within 6.1·10^−5 of its value, since Σ f_s² over the eight
   phases is 40.
6. The broadcast τ is (τ_fine + 8) >>> 4, modulo 2^16.

Because the four f_s sum to zero, θ and τ are the least-squares solution with
equal weights.

Frequency tracker
-----------------

Because every f_s is odd, (θ + ½, τ + ½) gives the same eight phases as
(θ, τ), and the fit always returns the branch with τ in (−¼, ¼) turn. The
subcarrier phases do not depend on the branch, but θ jumps by half a turn
when the timing phase crosses a quarter turn. The tracker therefore follows
one branch through the assignment before it differentiates θ.

With d20(a, b) the 20-bit signed difference of a − b, for each fitted block:

1. For a first block, τ' = τ_fine and θ' = θ.
2. For a later block, with e = d20(τ_fine, τ'_prev): if \|e\| > 2^18, then
   τ' = τ_fine + 2^19 (modulo 2^20) and θ' = θ + 2^15 (modulo 2^16).
   Otherwise τ' = τ_fine and θ' = θ.
3. τ'_prev = τ' and θ'_prev = θ' for the next block.

The residual frequency ν (20 bits) is a first-order loop on the block-to-block
change of θ', with gain 2^−g, g being the 4-bit ring field FREQ_GAIN. For a
first block ν' = 0. For each later block, with Δ = 16·d(θ', θ'_prev) (20
bits) and r = 2^(g−1) for g ≥ 1 or 0 for g = 0,
ν' = ν + ((Δ − ν + r) >>> g). The sum Δ − ν + r is formed at 21 bits before
the shift, and ν' is taken modulo 2^20. The rounding term rounds the update to
nearest, so ν settles within 2^(g−1) of a constant Δ. The loop restarts at
every first block, because a new assignment can come from another leaf
transceiver.

The feedback bus carries ``fb_data`` = {τ', ν'} with ``fb_valid`` high for one
cycle for each fitted block, and is zero while ``fb_valid`` is low.
``fb_valid`` is launched 30 cycles after the edge that samples the beat at
pos 120 of the block, four cycles after the fit and broadcast register
(Latency).

Estimate broadcast
------------------

The top drives one registered bus to all four partitions: ``est_valid`` for
one cycle for each fitted block, with ``est_theta`` = θ, ``est_tau`` = τ and
``est_first``, the first tag of the block. Each partition forms its subcarrier
phase φ = θ + f_s·τ (modulo 2^16), with f_s from its ``sc_index`` input.

Interpolation
-------------

The centroid of a block's pilots is symbol 240, at pos 60 lane 0. A segment
runs from the centroid of block k to the centroid of block k+1, 512 symbols.
For symbol t of a segment (t = 0 to 511), with φ_a its start phase and Δ its
slope (a 16-bit signed value that is the step per symbol in units of 2^−9
LSB), the phase is

   phase = (512·φ_a + t·Δ + 256) >>> 9, modulo 2^16.

A symbol at pos ≥ 60 is t = 4·(pos − 60) + l in the segment that starts in its
own block. A symbol at pos < 60 is t = 272 + 4·pos + l in the segment that
started in the previous block.

Each partition numbers the blocks that it accepts, modulo 256, from a core
reset on. Each estimate is matched to its block in order: the partition keeps
the numbers of the blocks that reached pos 120 and gives each arriving
estimate the oldest of them. The interpolator then sets its segments as the
delayed data pass it:

* At the marker of a first block k: if the oldest held estimate is that of
  block k, it becomes the current estimate. Otherwise the assignment has no
  estimate yet, and its symbols are derotated by phase 0 until one is taken.
  Symbols before the first centroid use φ_a = the current phase and Δ = 0.
* At pos 60 of block k, when the current estimate is that of block k and the
  oldest held estimate is that of block k+1 and not first: φ_a is the current
  phase, Δ = d(φ_{k+1}, φ_k), and the block k+1 estimate becomes current.
* At pos 60 of block k otherwise: φ_a is the current phase and Δ = 0. This is
  the case after the last centroid of an assignment, whose symbols keep its
  last estimate.
* A held estimate whose block number lies 1 to 128 blocks behind the block at
  the interpolator is discarded at each marker.

The estimate of block k+1 reaches the partition 14 cycles before the centroid
of block k reaches the interpolator, and the estimate of block k+2 arrives
during segment k. The held estimates therefore wait in order until their
segment starts.

Sine, cosine and derotation
---------------------------

``COEF_WIDTH`` (W) is set in ``cpr_pkg``. Each lane has a quarter-wave table
of N = 2^(W−1) unsigned entries of W − 1 bits,

   S(i) = round((2^(W−1) − 1)·sin(π/2·(i + 0.5)/N)), i = 0 to N − 1.

With q = phase[15:14] and i = phase[13:15−W], and ~i the complement of i:

.. list-table::
   :header-rows: 1

   * - q
     - sin
     - cos
   * - 0
     - S(i)
     - S(~i)
   * - 1
     - S(~i)
     - −S(i)
   * - 2
     - −S(i)
     - −S(~i)
   * - 3
     - −S(~i)
     - S(i)

Each symbol is rotated by −phase, I' = I·cos + Q·sin and Q' = Q·cos − I·sin,
and each product sum is rounded and saturated to 8 bits:
out = clamp((x + 2^(W−2)) >>> (W−1), −128, 127). Both polarizations of a lane
share its phase. Every output beat with ``sym_out_valid`` low carries zero
data and ``sym_out_pilot`` low. ``sym_out_pilot`` is high on a valid beat
whose lane 0 is a pilot (pos a multiple of 8).

Latency
-------

Latency L is 240 cycles for every symbol of every subcarrier, from the rising
edge of ``core_clk`` that samples a beat at the ``sym_in`` pins to the edge
that launches it at the ``sym_out`` pins. Counting registers after the
sampling one, the data path is the partition input register (1), the delay
line D including the SRAM read, the sine and multiply pipeline (4), the
partition output register (1) and the top output register (1), so
L = D + 7 and D = 233.

.. list-table:: Path to the estimate of block k+1 (block k starts at cycle 0 at the partition input register)
   :header-rows: 1

   * - Step
     - Cycles
     - Cycle reached
   * - Last pilot of block k+1 at the partition input register
     -
     - 248
   * - Correlator sum
     - 1
     - 249
   * - Arctangent
     - 16
     - 265
   * - Partition output register and top collection register
     - 2
     - 267
   * - Unwrap
     - 2
     - 269
   * - Fit and broadcast register
     - 4
     - 273
   * - Partition estimate register, subcarrier phase and hold
     - 3
     - 276

The centroid of block k enters the partition at cycle 60 and reaches the
interpolator at cycle 290, three cycles before its data reach the multiplier,
which leaves 14 cycles of slack. The spine may spend them on added stages
without changing L. The other 16 cycles below the required bound of 256 are
not spent.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and asserted asynchronously
at the pins. Each is released through a two-stage synchronizer in its own
domain and then distributed as a registered synchronous reset. Control
registers are reset and data registers are not.

Counting the rising edges of a clock from the first one after its reset pin
rises (the pin rising at least 100 ps before it):

.. list-table::
   :header-rows: 1

   * - Domain
     - First transfer accepted
   * - Core
     - the beat sampled at edge 4. The beat at edge 3 is dropped.
   * - Ring
     - the ring word sampled at edge 5 can be a header, when
       ``ring_in_valid`` is low at edge 4. The node forwards nothing until it
       has sampled ``ring_in_valid`` low.

A core reset alone flushes the datapath and ends the assignment. Beats sampled
while it lasts are dropped. The output carries valid low and zero data from the
second rising edge after ``core_rst_n`` falls, which is the first edge of the
registered reset, until accepted beats leave L cycles after it ends. The first
edge after ``core_rst_n`` falls still launches the beat due there. A fit in
flight when the reset begins may still update the last fit word that a fetch
returns, but its ``fb_valid`` and its monitor capture are dropped. The
configuration copy in the core is kept. A fetch requested while the core is in
reset is acknowledged at once with unchanged data, and FETCH_STATUS reports
the core reset.

A ring reset alone returns the ring node's registers to their defaults and
drops ring words from the second ring edge after ``ring_rst_n`` falls until
it ends. The core keeps its configuration copy and its
traffic. The ring domain holds a reset flag from the first edge of its
registered reset until one ring cycle after it ends, and the core synchronizes
that flag. While the core sees the flag, it follows the configuration load
toggle without loading. The load and fetch toggles are cleared from the flag,
one ring cycle after the other registers, so the core sees the flag before a
toggle changes for any pulse width. The core clock must run while the flag is
set, for at least 3 core cycles.

When both resets are asserted together, the core's configuration copy is set
to the ring defaults and the held fetch word is cleared, so the core starts
with the documented configuration. Together means that ``core_rst_n`` is
still low at least 2 ring cycles plus 3 core cycles after ``ring_rst_n``
falls, because the core sees the ring reset only through the flag. A
CONFIG_LOAD during a core reset alone is loaded.
At power-up both resets must be asserted together for at least 8 ring cycles
(80 ns).

Configuration and fetches
-------------------------

The configuration (pilot seeds and loop gain) is written into held registers
in the ring domain and copied into the core when a write to CONFIG_LOAD
toggles the load bit. The core samples the toggle through a synchronizer and
copies the held registers as they are at that time, within 4 core cycles. A
packet takes 3 ring cycles, so while ``core_clk`` runs no later write can
change a held register during the copy. New seeds take effect at the next
marker, and a new gain at the next fitted block. For a marker or a fitted
block within 4 core cycles of the toggle the order is free, so it may use
either the old or the new value.

A fetch reads 64 bits of core state. A write to FETCH_ADDR toggles a request,
which the core samples through a synchronizer. The core reads the source,
holds the word and toggles an acknowledge, which the ring samples through a
synchronizer before it copies the word into FETCH_DATA_HI and FETCH_DATA_LO
and sets READY. A write to FETCH_ADDR while READY is 0 is ignored.

``core_clk`` may stop outside the resets and the ring reset flag. A pending
fetch and a pending load then complete when it runs again, and traffic
resumes. A second CONFIG_LOAD write before ``core_clk`` has run 4 cycles since
the first can cancel both loads, so it must wait. A held register that is
written while ``core_clk`` is stopped can be taken by the pending load.

FETCH_STATUS.CORE_RESET follows the core reset 2 to 3 ring cycles late. A
fetch started in that window after a core reset begins or ends may return
either the unchanged word or a word read from the core. The order is free.

The two monitor SRAMs are single-port. When a capture write and a fetch read
need one SRAM in the same cycle, the write goes first and the read follows in
the next cycle, so a fetch of the address being written returns the new word.

Clocks, gating and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - Core
     - ``core_clk``
     - 888 ps
     - 10 ns
   * - Register ring
     - ``ring_clk``
     - 10 ns, asynchronous to core
     - 10 ns

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1, and in ``func`` both are 0. ``test_mode`` forces every
clock gate open and bypasses the reset synchronizers.

Clock gating serves the idle power limit. Each partition has one root gate
enabled by ``active``. The top has a root gate on its datapath, a gate on the
input data registers enabled by ``sym_in_valid``, and a gate on the monitor
SRAMs and fetch path, open while a capture write or a fetch is due. The top
drives ``active`` from at least one cycle before the first accepted beat
reaches a partition until at least one cycle after its last output beat and
last estimate. Every gate's enable includes the registered reset, held for the
depth of the reset pipeline plus one cycle, so that the synchronous reset
reaches the logic behind a closed gate. What stays clocked while the group is
idle is the ungated top control, the clock tree up to the gates and the ring
domain.

The RTL of the input stage has one ``active`` register for each partition
and ``datapath_active`` for the top's datapath gate, all loaded with the same
value. Synthesis would merge them into one register, as it did up to run C6,
and that register then drove all four pins from one place in the spine, up to
200 um from the farthest. Synthesis therefore keeps the five registers apart
(a keep attribute set by ``flow/cpr_group/synth_keep.tcl``, not an RTL
change), and the floorplan holds each ``active`` register in the spine's
first row straight above its partition's ``active`` pin, which lies beside the
partition's clock pin.

The root gate takes ``active`` on a clock that is early by the partition's
insertion delay, so the partition's constraints keep 70% of the period inside
and leave the top 30% (266.4 ps), counted from the mean clock arrival at the
partition's registers to the ``active`` pin. The top's own constraints hold
no figure for ``active``, which the top times against the partition's timing
view, where the gating check has far more room. ``make check-active``
(``scripts/active_timing.tcl``) therefore reads both levels' routed netlists
flat (func, SS) and fails if the gating check at any root gate misses or if
the top's path, from the mean clock arrival at that partition's registers to
the first cell behind its pin, exceeds the share. It runs in ``make signoff``
for both revisions.

Each ``active`` register is clocked from the partition's own clock branch:
the top's tree hangs it on the net that drives the partition's clock pin and
delays it from there to the top registers' target with buffers beside it
(Clock distribution). On a leaf of the ungated register tree, more than
100 um away for the outer partitions, its clock came 105 to 124 ps after the
partition registers' mean once routed (run T7), and the top's path to
``u_subcarrier3`` took 266.0 of the 266.4 ps.

.. list-table:: Timing of ``active`` at SS, flat, routed
   :header-rows: 1

   * - Partition pin
     - Run C6, one merged register: gating slack, top's path
     - Run T7, four registers on leaves of the register tree
     - Run T9, four registers on the partitions' clock branches
   * - ``u_subcarrier0/active``
     - +182.8 ps, 315.9 ps
     - +278.8 ps, 226.9 ps
     - +396.3 ps, 140.1 ps
   * - ``u_subcarrier1/active``
     - +214.6 ps, 284.6 ps
     - +359.5 ps, 148.8 ps
     - +416.8 ps, 120.8 ps
   * - ``u_subcarrier2/active``
     - +191.8 ps, 307.9 ps
     - +315.1 ps, 189.9 ps
     - +423.8 ps, 114.8 ps
   * - ``u_subcarrier3/active``
     - +176.0 ps, 322.3 ps
     - +237.1 ps, 266.0 ps
     - +343.5 ps, 189.1 ps

The T7 figures are from its routed database before the ECO stage, those of
C6 and T9 from their final databases.

Full scan uses mux-D flip-flops whose output is inverted, so chains invert.
Each partition has four chains. The top has 17: chains 0 to 15 each pass
through one partition chain and then a segment of the top's core flip-flops,
and chain 16 holds the ring-domain flip-flops.

Floorplan and sizes
-------------------

The sizes below come from the routed partition of run R2 and the routed tops
of runs T5 and C12, and are recomputed whenever synthesis moves the cell area by more
than a few percent.

.. list-table:: Standard cells
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Sign-off ceiling
   * - ``cpr_subcarrier``
     - 28,000
     - 29,632 (run R2)
     - 56,000
   * - ``cpr_group``, own logic
     - 14,000
     - 11,426 (run C12)
     - 28,000

The planned counts are estimates. The sign-off limits bound the cell count of
each level at twice its plan, as a ceiling and not as a target, because
synthesis settings alone move the count by about half. At ``COEF_WIDTH`` = 8
the partition comes to 6% over its plan and the top's own logic to 18%
under it.

A partition holds 3,680 um² of standard cells after synthesis and two
``fakeram_256x128`` of 16.72 × 84 um (2,809 um² together). At the planned
start utilization of 54%, the core needs (3,680 + 2,809) / 0.54 = 12,017 um².
The core keeps the planned 90:132 shape, rounded up to whole sites (0.054 um)
and rows (0.27 um), which gives 90.558 × 132.84 um (12,029.7 um²). With a
margin of four rows on every side, the die is 92.718 × 135.00 um
(12,516.9 um²), the outline of the routed partition of run R2. The floorplan
of the partition rebuilt from the frozen RTL reads the same die box.

The banks stand flush with the south core edge, one at the west edge (MY) and
one at the east edge (R0), so that both pin edges face the centre column.
Above the banks the correlator and arctangents sit near the input pins and the
derotator fills the centre. Every signal pin is on M5 on the north edge,
inputs in the west half, outputs in the east half, and the estimate and block
buses, ``core_clk`` and ``active`` in the middle. The partition routes on M1
to M6, and its M6 straps are its supply pins.

The top places the four partitions in a row in R0 under a spine along the
north edge. Four partitions and three channels of 6 um, with the core margins,
need a die width of 390.6 um, and the 2:1 outline, rounded up to whole pairs
of rows, gives a die of 390.96 × 195.48 um (76,424.9 um², run T5). What is
left above the partitions is a spine of 58.3 um, 2.3 um more than the 56 um
that the spine traffic needs. The partitions are placed on a 0.432 um grid,
with the last one flush with the east core edge, so the channels come to 6.2,
6.2 and 5.9 um from west to east (run T6). They hold only routing.

The spine carries the symbol traffic east and west, because over the
partitions the top has only M7, which is vertical. The input bank stands at
the west end beside the ``sym_in`` pins and the output bank at the east end
beside the ``sym_out`` pins, each reaching every partition in one cycle. The
estimation logic, the ring node and the feedback registers sit in the
middle against the north edge, between the two ``fakeram_256x64`` (16.72 ×
42 um). Under the SRAMs a corridor of about 14 um is kept free of cells for
the east-west buses on M2, M4 and M6, since about 660 nets cross the middle
of the spine and the SRAMs block M1 to M4. Symbol pins are on M4 on the west
and east edges within the spine, bit 0 at the south end, and the other pins
on M5 on the north edge. The top routes signals up to M7 and keeps M7 over
``u_subcarrier2`` and ``u_subcarrier3`` free of top signals for the
south-edge revision. M8 and M9 carry only the supply mesh.

In the south-edge revision the 514 output pins are placed on M7 on the east
half of the south edge, from the east core edge westwards on every second
track clear of the M7 straps, ``sym_out_pilot`` and ``sym_out_valid`` first
and then ``sym_out_data[511]`` down to ``[0]``. The output bank holds bit 0
in its south row and the flags in its north rows, so this order gives the
registers highest in the spine the pins nearest under them, and every net
drops straight over ``u_subcarrier3`` on M7. Everything else stays where
the base revision has it.

Clock distribution
------------------

Each partition builds its register tree behind its root gate. The two banks
are taken off the tree and hung on the root buffer's net, each through a
buffer beside its clock pin, so that they lead the registers that feed them.
The root gate stands in the middle of the partition, about 45 um from both
bank clock pins, and that wire and the tap buffer take up part of the lead.
The banks therefore lead their feeding registers by 47.7 ps at FF and 79.6 ps
at SS (run R2, measured flat with the top of run T5). These leads and those of
the monitor SRAMs below are estimates, because the SRAM views are typical
only. Driving the banks from the gate itself would gain the rest of the 60 ps
first planned, but it would delay every register by about as much, and the
hierarchy's insertion budget would pay for it. Hold at the bank pins is met by
hold repair instead.

The partition's registers see a mean insertion of 233.1 ps at SS, from
220.9 to 243.8 ps, with the clock port undriven as in the views (run R2).
The partition flow writes these figures beside its views, and the top's tree
balances each partition clock pin so that this mean meets the mean of the
top's own registers. The hierarchy allows 595 ps of insertion and 100 ps of
skew. The top of run C12 gives 478.0 ps and 49.1 ps at SS.

The partition's timing views hold scalar arcs, taken at the drive that the
partition's own constraints give each input (a ``BUFx2`` beside the pin), so
they are true for a sharp input only. Each data input of the views therefore
states a ``max_transition`` of 80 ps, which the top's repair meets and
sign-off checks at every partition pin. Before the limit, the top of run C7
brought 418 of the 816 partition inputs in at over 100 ps of transition, and
``rst_n`` of ``u_subcarrier3`` at 334 ps, which flat timing read 29.3 ps
short of setup while timing through the views passed it.

The four ``active`` registers stand above the partitions' pins, away from
the ungated register tree in the spine. Each is taken off its leaf before the
branches are balanced and hung on the net that drives its partition's clock
pin, whose last buffers stand beside the pin, and a chain of buffers beside
the register delays it to the target of the top's registers. That costs 59
clock buffers in run T9, and the register's clock shares the partition's branch down to
the pin, so the gating check's launch and capture clocks part only there. The
builder's long-wire buffers (``wire*``) that drive register clock pins only
are moved and split like its own leaf buffers (run T7 left two registers on
one at 89.9 and 150.5 ps of slew).

The monitor SRAMs hang on the monitor gate through one buffer, and the gate
is moved up its branch until they lead the earliest register that feeds them
by at least 60 ps at FF. They lead by 69.3 ps at FF and 115.4 ps at SS
(run T6).
