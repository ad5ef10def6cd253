Project checks
==============

Routed databases (run T6)
-------------------------

The checks below ran on the routed partition (rebuilt with R2's scripts and
figures) and the routed top of run T6 (``CHECK_STAGE=final``), with the
extracted parasitics of both levels. The flat checks read both levels'
routed netlists, each partition copy with its own SPEF, one corner a
session. The T5 figures are in the history of this file.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - ``make check-flat-timing``
     - setup +25.4 ps (func, SS), hold +5.8 ps (FF), shift +605.8 ps and
       +5.8 ps, no violating endpoint; worst hold at the SRAM pins +35.1 ps
       (partition banks) and +48.1 ps (monitor SRAMs) at FF; passes
     - no negative slack
   * - ``make check-clocks``
     - skew 61.7 ps (SS) and 53.9 ps (FF), insertion 492.2 and 311.8 ps;
       monitor SRAMs lead by 69.3 ps at FF; partition banks lead by 47.7 ps
       at FF and 79.6 ps at SS (reported); passes
     - 100 ps, 595 ps, monitor lead 60 ps at FF
   * - ``make check-vt``
     - SLVT 24.3% of 30,454 partition cells, 5.6% of 16,813 top cells; passes
     - 35%
   * - ``make check-idle-power``
     - 2.01 mW idle against 81.30 mW at full load, 2.5%; passes
     - 15%
   * - ``make check-scan``
     - 4 partition chains of 747 or 748 flops and 17 top chains (0 to 15 of
       884 to 886 flops through a partition chain, 16 of 164 ring flops)
       shift their traced length; passes
     - every chain shifts its traced length

The idle power is at TT, signoff's power corner, with the clocks propagated
through the built trees. SRAM power is left out of the ratio, and the figure
is an estimate because the SRAM views are typical only. On the top of run
T4 the same check gave 2.24 of 81.30 mW (2.8%), and on T5 2.13 mW (2.6%). The routed netlists draw
more than the placed ones (0.77 of 47.7 mW, 1.6%, below) because of the
clock trees and the real clock slews, not because the clocks are
propagated: ideal clocks on the same routed data give the same full load.

Placed databases
----------------

Three of the targets are not measured by the sign-off command: the scan
chains, the share of SLVT cells and the idle power. Each has a script of its
own and a make target in ``flow/checks.mk``. All three read the database of a
level, so they run on the placed databases now and on the routed ones with
``CHECK_STAGE=final``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Limit
   * - ``make check-scan``
     - ``scripts/scan_shift.sh``, ``tb/scan_shift_tb.sv``
     - every chain shifts its traced length, with the traced polarity
   * - ``make check-vt``
     - ``scripts/vt_share.tcl``
     - SLVT at most 35% of the standard cells of each level
   * - ``make check-idle-power``
     - ``scripts/idle_power.sh``, ``scripts/idle_power.tcl``, ``tb/idle_power_tb.sv``
     - standard-cell power of the unassigned group at most 15% of full load

Databases
~~~~~~~~~

Scan and idle power ran on copies of ``build/cpr_subcarrier/placed.odb`` and
``build/cpr_group/placed.odb`` taken at commit 13dee70, the top placed against
the views written from that partition database. Both databases were placed
again afterwards (the partition with its boundary registers), and of the
three checks only the SLVT share has been run on those. The clocks are ideal
in both, since no tree is built yet.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.tcl`` traces each chain in the database from its
``scan_in`` port through buffers and inverters to the next ``SI`` pin, and so
on to ``scan_out``. It fails on a chain that forks, ends open or misses a scan
flop. At the top a partition chain counts with the length and inversions
traced in the partition database. ``scripts/sim_netlist.tcl`` writes the
netlist (taps and fill removed) with ``write_verilog``.

The bench holds ``scan_en`` and ``test_mode`` at 1 and runs ``core_clk`` and
``ring_clk`` together at the 10 ns shift period. A random bit enters each chain
at every falling edge, and ``scan_out`` is read at the same edge. A chain
passes when every bit read from cycle L on equals the bit driven L cycles
before, inverted when the number of inversions is odd. L is the traced number
of flops. Every ``SDFH`` has only the inverting output ``QN``, so each flop
inverts, and so does every inverter between a ``QN`` and the next ``SI``. A
chain of L flops with no inverter between them therefore inverts when L is
odd. On a failure the bench also prints the delay and polarity that fit the
output best.

The top is simulated flat with the four partitions from the partition
netlist, so chains 0 to 15 are checked end to end through the partition
chains and the port connections of each instance.

Cell models come from the Liberty functions of the LVT, RVT and SLVT libraries
(Yosys ``read_liberty``, written with ``write_verilog``), and the clock gate from
``tb/models/asap7_icg.v``. The kit's behavioural models are RVT only and build
their flops from UDPs. With them, Verilator shifted each partition chain in
354 to 386 cycles against 739 or 740 flops, because a UDP flop can take the
new value of the flop before it on the same edge. The Liberty models use
nonblocking assignments and shift the full length.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Result
   * - cpr_subcarrier
     - 4
     - 739, 740, 739, 740 (2,958 of 2,958 scan flops)
     - pass
   * - cpr_group
     - 17
     - 0 to 15: 876 to 878, of which 739 or 740 in the partition chain; 16: 164 ring flops (2,366 of 2,366 top scan flops)
     - pass

The bad input was a copy of the partition netlist in which the ``SI`` pin of
one flop (``u_delay_line/valid_line[111]``) is tied to 0, given to the script
with ``-n``. Its chain failed and the script exited with 1::

   FAIL chain 0: 133 of 265 bits differ from 739 flops inverting; best fit 145 cycles inverting with 114 of 256 differing
   PASS chain 1: 740 flops, not inverting, 264 bits compared
   PASS chain 2: 739 flops, inverting, 265 bits compared
   PASS chain 3: 740 flops, not inverting, 264 bits compared
   3 passed, 1 failed

A chain that is cut or miswired in the database itself stops the trace
before any simulation, as a fork, an open net or a scan flop left out.

SLVT share
~~~~~~~~~~

Standard cells are every instance except macros, hardened partitions, taps,
fill and decaps. The script reads the database given to ``openroad -db``, and
``VT_LIMIT_PCT`` sets the limit.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
   * - cpr_subcarrier, copy at 13dee70
     - 29,514
     - 6,063
     - 15,183
     - 8,268
     - 28.0%
   * - cpr_group own cells, copy at 13dee70
     - 13,511
     - 5,543
     - 7,130
     - 838
     - 6.2%
   * - cpr_subcarrier, placed again
     - 29,315
     - 6,209
     - 15,703
     - 7,403
     - 25.3%
   * - cpr_group own cells, placed again
     - 13,645
     - 5,501
     - 7,303
     - 841
     - 6.2%

Every level passes the limit of 35%, and the whole group (four partitions and
the top) has 23.3% on the latest databases. With ``make check-vt
VT_LIMIT_PCT=1`` the first level failed and make stopped
(``FAIL vt share cpr_subcarrier: SLVT 25.3% of cells, limit 1%``).

Idle power
~~~~~~~~~~

The activity comes from simulating the flat netlist, the top with the four
partitions from the partition netlist, in Verilator with the same Liberty cell
models as the scan check. One bench (``tb/power_tb.sv``) holds two copies of
the group. One runs the testbench's workload (``+test=workload``) and the
other, ``tb/idle_power_tb.sv``, drives only the pins: both resets low together
for 120 ns, then released, clocks at 888 ps and 10 ns, ``sym_in_valid`` low,
the ring idle and scan off. The workload passes on the netlist
(``BENCH PASS``) and prints its load window, 835 to 4926 ns.

Verilator's SAIF counts from time zero whenever the dump starts, so the run is
repeated to the start and to the end of the window, and
``scripts/saif_window.tcl`` takes the difference. Both copies of the group are
read over the same window. ``scripts/idle_power.tcl`` then reads the TT
Liberty of the kit and the SRAMs, both netlists, ``constraints/cpr_group/func.sdc``,
one SPEF a level (four times for the partition) and one copy's activity, and
reports power in its own OpenSTA session. Before routing the parasitics are
estimated from placement, and on a routed database they are extracted.

.. list-table:: Standard-cell power at TT, placed databases at 13dee70
   :header-rows: 1

   * - Group
     - Full load (mW)
     - Idle (mW)
   * - Sequential
     - 11.2
     - 0.239
   * - Combinational
     - 36.0
     - 0.533
   * - Clock gates
     - 0.480
     - 0.003
   * - Standard cells
     - 47.71
     - 0.770
   * - SRAMs, not counted
     - 3.59
     - 1.29

The idle group draws 1.6% of the full-load standard-cell power, against the
limit of 15%. Its power is almost all leakage and the clock pins of the
ungated flops, since no signal net switches in the window. Of the
activity, 445,593 pins were annotated and 31,002 were not, and 84 drivers
had no parasitics.

Holding ``sym_in_valid`` high after reset (``-i +valid_high``), with no
marker and zero data, was meant as the bad input, but the check passed with
the idle group at 1.080 mW, 2.3% of full load. Without a marker no beat is
accepted, so ``active`` stays low and the partitions stay gated. Only the
input data registers, whose gate follows ``sym_in_valid``, are clocked
(sequential power 0.462 mW against 0.239 mW, clock gates 0.082 mW against
0.003 mW). The check was then seen to fail with ``IDLE_LIMIT_PCT=1`` on the
idle run, with exit 1::

   full load 47.710 mW (workload, 835 to 4926 ns), idle 0.770 mW, idle 1.6% of full load, limit 1%
   FAIL idle power

A bad input that wakes the group (markers and data in the idle copy) needs a
new bench build and has not been run.

Not checked
~~~~~~~~~~~

The databases are placed, with ideal clocks. The clock tree up to the gates
runs in both states, so it will raise the idle figure more than the full-load
one. The ratio has to be measured again on the routed databases
(``make check-idle-power CHECK_STAGE=final``), where the tree buffers are
cells and the parasitics are extracted.

The SRAMs have typical-only models, and their power is left out of the ratio.
Every power figure here is an estimate.

Scan and idle power were not run on the databases placed after 13dee70, and
no routed database was ready. On those later databases only the chain trace
ran, and it passed: the partition chains hold 747, 748, 747 and 748 flops
(2,990 of 2,990) and the top chains 0 to 15 between 884 and 886.

The scan check shifts only. It holds ``scan_en`` at 1 throughout, so capture
and the switch between shift and capture are not simulated, and it is a
zero-delay simulation, so shift timing and hold are left to sign-off's shift
mode.

A first build of the power bench takes about 33 minutes on three threads (half
verilation, half compilation of the trace code), and the script reuses it while
the netlists are unchanged. The scan benches build in 4 minutes
(cpr_subcarrier) and 5 minutes (cpr_group).
