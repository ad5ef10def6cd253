cpr_group clock tree and routing
================================

The top was taken from the placement of run T3 through the clock tree,
timing repair, global and detailed routing, fill, and the GDS. The
partition's routed views were not written when the top had to start routing,
so the top was rebuilt from synthesis on views written from the partition's
clock tree database with its own ``write_views.tcl``, one session a corner,
into a folder of the top's build. They carry the partition's propagated
clock, so its insertion delay is in them, but its wires are estimated.
Every figure rests on those views and on the SRAMs' typical-only models, so
all are estimates until sign-off reads the routed views.

.. figure:: cpr_group_routed.png

   Routed top. The core clock tree is green and the ring clock tree yellow.
   The partitions are abstracts, and the M7 keep-out over ``u_subcarrier2``
   and ``u_subcarrier3`` is shaded.

Clock tree
----------

The tree builder puts the partitions' clock pins on a tree of their own and
uses the insertion delay of their views. It also puts the three clock gates
on that tree, behind chains of delay buffers. After it, ``tree.tcl`` balances
by hand at the slow corner, on the latency midway between early and late:

* Each gated branch and the ungated register tree is delayed to the latest
  branch mean. A gate is delayed ahead of its clock pin, so that its enable
  keeps the time.
* Each partition's clock pin is moved up its branch, or delayed, until the
  pin latency plus the middle of the partition's own tree meets that mean.
* The monitor SRAMs hang on their gate through one buffer. The gate moves up
  its branch until the SRAMs lead the earliest register that feeds them by
  125 ps, and the gate's own registers are delayed back to the mean.

``scripts/clock_hierarchy.tcl`` then adds each partition's own tree, from its
view, to the latency of its pin and compares every register of the hierarchy.

The figures below are read on the routed top with the partition's routed
views (``scripts/clock_hierarchy.tcl`` on ``final.odb`` with its SPEF). The
partition's own tree is 147.0 to 237.7 ps at SS in its view, which includes
the banks' early clock.

.. code-block:: none

   corner SS, final.odb, partition tree 147.0 to 237.7 ps from its view
   top                                2204 registers    470.6 to   536.9 ps, mean 488.1
   u_subcarrier0                    pin   252.0 ps  registers   399.0 to   489.7 ps
   u_subcarrier3                    pin   256.8 ps  registers   403.7 to   494.5 ps
   skew              137.9 ps  limit  100.0  FAIL
   insertion         536.9 ps  limit  595.0  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Skew through the hierarchy
     - 137.9 ps (limit 100), fails
     - 95.6 ps, passes
   * - Insertion delay through the hierarchy
     - 536.9 ps (limit 595)
     - 339.6 ps
   * - Monitor SRAM lead over their feeding registers
     - 126.8 and 139.7 ps
     - 80.2 and 92.3 ps (at least 60 wanted)
   * - Port registers from the mean
     - 28.0 ps
     - 15.1 ps

The top was balanced on views written from the partition's clock tree
database, whose tree is about 42 ps later at SS than the routed one, and the
script counts the partition banks, which lead by design, among the
partition's registers. Both raise the SS figure. The next run balances on the
routed views and lists the banks apart from the registers, as the plan asks.


Routing
-------

Global route has no overflow (14.7% of the tracks). Detailed route reached
zero violations in about 43 minutes on 8 threads. The GDS merges the
partition's routed GDS, streamed with the platform's layer map and the cells
as instances.

Timing on the routed top with the partition's routed views, extracted
parasitics and 5% OCV, from ``flow/cpr_group/report.tcl`` (ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - SS
     - −54.2
     - −472.9
     - −9.8
     - −18.8
   * - func
     - FF
     - +191.7
     - 0
     - −15.8
     - −63.2
   * - shift
     - SS
     - +579.1
     - 0
     - −8.5
     - −16.1
   * - shift
     - FF
     - +714.7
     - 0
     - −16.6
     - −33.1

The worst setup paths are the registered core reset into the datapath gate's
enable (−54.2 ps, a gating check) and into the output stage's data clear
(−31.8 ps), both from one reset flop with the whole top as its fanout, and
the unwrap adder (``u_unwrap.step[5]`` to ``unwrapped[5]``, −40.6 ps). The
hold misses are short paths between registers that the tree left apart by
more than the repair saw on the clock tree views.

.. code-block:: none

   Startpoint: core_rst$_DFF_P_
   Endpoint: u_datapath_gate.u_icg
                                   -54.18   slack (VIOLATED)
   Startpoint: u_unwrap.step[5][3]$_DFF_P_
   Endpoint: u_unwrap.unwrapped[5][17]$_DFF_P_
                                   -40.55   slack (VIOLATED)

The gating check of ``u_input_gate`` passes by 136.2 ps at SS and 80.9 ps at
FF. The cells are 2,370 flops, 8,129 logic cells, 5,984 buffers and ties,
2,430 taps and end caps and 6 macros, at 71.4% of the core.


Cause and fix
-------------

Before the partition's clock tree existed, the stages were tried on copies of
its placed views with an assumed tree. The first such tree left
``u_input_stage.block_q`` 63 ps later than the mean.
The floorplan held it beside ``sym_in_block`` at the west edge with the input
bank, but it is ungated, and the ungated register tree serves the spine
centre, so it hung alone at the end of a 140 um wire. It also launches the
worst path of the placement, into the assignment counter. The bank now takes
only ``sym_in_data``, and the placer puts the marker register near its loads.

.. code-block:: none

   {u_input_stage.block_q$_DFF_P_/CLK} 496.7 net8432 {3 193}
   port_registers     67.7 ps from the mean

The first detailed route of such a trial stopped on a pin of the east
partition.

.. code-block:: none

   [ERROR DRT-0073] No access point for u_subcarrier3/active (cpr_subcarrier).

That partition stood flush with the core edge, off the 0.432 um grid of the
others, so its M5 pins were off the M5 tracks. It now goes as far east as the
M5 pitch allows from the west partition, which keeps every channel at 6.1 um
or more.

The gates' enables missed their gating checks by up to 93 ps. A gate's clock
is early by the depth of the tree under it, and the tree builder and the
first hand balance had both put their delay behind the gate. The delay now
goes ahead of the gate's clock pin, and the last gate of each enable is
placed beside its clock gate. The OR of ``sym_in_valid`` and the reset hold
had been left 50 um from the input gate, with 50 ps of wire on each side.

Every input register of the symbol bus missed hold by up to 59 ps after the
tree. The inputs are held at zero against the mean register arrival, and the
capture clock is late by the on-chip variation of 500 ps of tree, so no
balance can meet them. Hold repair added 1,468 buffers, 0.4% of the area.

The trial then routed without a violation in 35 minutes, and fill stopped with ``DPL-0050 No fillers found for RVTN``, because the
rows are split by threshold voltage. Fillers of all three are now given.

Sign-off checks
---------------

Sign-off ran on this database and the merged GDS with every check but the
function checks at the top, gate simulation, equivalence, power and IR
(``signoff run signoff/cpr_group.toml --only lock,design,bench,size,structure,
crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,goals``):

.. code-block:: none

   PASS  routing      6 of 6 items passed, 678 s
   PASS  lvs          7 of 7 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 2784 s
   FAIL  slack        35 of 42 items passed, 222 s
   FAIL  clocks       14 of 16 items passed, 543 s
   FAIL  electrical   7 of 13 items passed, 222 s
   SIGNOFF FAIL cpr_group (not signed off): 18 passed; failed: slack, clocks, electrical

The clock slew miss is 147.1 ps at TT on 49 of 2,370 register clock pins,
the configuration copy registers at the end of a long branch. The slew misses
(43 pins at SS, worst 0.473 ns) are on the reset and enable nets of the same
fan-out as the worst setup path.

Not checked
-----------

The top is not closed. Its setup and hold misses need the reset fanout
split into registered copies near its loads, the tree rebalanced on the
routed partition views, and a repair round on the routed database as a
scripted stage. Sign-off ran on this database with the timing, layout and
deck checks only (the function checks, gate simulation, equivalence, power
and IR were not run at the top). Flat timing across both levels and the
static IR drop were not run.

