make signoff from a clean checkout
==================================

``make -k -j3 THREADS=8 signoff`` was run in fresh clones of the repository
with an empty ``build/`` folder, an empty HOME and only PATH, FLOW_HOME,
PYTHON_EXE and PDK_ROOT set. Each stage of both levels is keyed on the
content of its inputs, so a later commit in the same clone rebuilds only the
stages whose inputs changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Reached
     - Result
   * - C1
     - a5c8d7e
     - partition sign-off, top through its ECO stage
     - ``SIGNOFF PASS cpr_subcarrier: 29 passed``; the top's ECO ended with
       hold at −15.9 ps, and the run was stopped in the top's sign-off
   * - C2
     - 24f2160, ECO stage of 70bc9e0
     - both sign-off runs, scan shift
     - ``SIGNOFF PASS cpr_subcarrier: 29 passed``; ``cpr_group`` fails
       ``clocks`` on one register clock pin (71.5 ps at TT, limit 60);
       stopped during DRC
   * - C3
     - fe3537b, in C2's clone
     - top's tree stage
     - stopped once its tree still left 47 registers over 20 um from their
       leaf buffer
   * - C4
     - 4ff2476, in C2's clone
     - both sign-off runs, scan, SLVT, flat timing, clocks
     - ``SIGNOFF PASS cpr_subcarrier: 29 passed``; ``cpr_group`` 28 passed,
       failed on the clock slew row left in ``signoff/pending`` (nothing
       failed under it any more) and on the recorded wire length (2.3%
       shorter than run T5's); every other check passed

Reproducibility
---------------

The partition of every clean run gave the sign-off figures of run R2 to the
last digit. The top of C1 differed from run T6, which had been built stage
by stage from the same commit's scripts. The power grid databases of both
were byte-identical, and the logs first differed at ``optimize_mirroring``
in the placement stage (3,513 and 3,512 cells mirrored). Two placement runs
in one folder then wrote the same DEF up to the mirroring pass and different
ones after it, and four runs mirrored 3,511 to 3,513 cells. The pass is left
out of the top's stages since 24f2160, and two placement runs now write
byte-identical DEF. The stages after placement have not been run twice.

ECO rounds
----------

In C1 the ECO stage repaired hold to +6.0 ps on the routed parasitics, and
the same database read −15.9 ps once its nets were routed again and
extracted. The stage now repeats repair, routing and extraction (each in a
session of its own) until a round starts clean, at most three times. On the
routed database of T6 it stopped after one round at the T6 figures. In C2:

.. code-block:: none

   before ECO round 1:  worst slack max 16.47, min -9.02
   ECO round 1: 58 new or resized cells, 112 nets routed again
   before ECO round 2:  worst slack max 16.39, min -10.68
   ECO round 2: 4 new or resized cells, 7 nets routed again
   before ECO round 3:  worst slack max 16.35, min 7.24

Clock slew
----------

C2's top failed sign-off on one pin:

.. code-block:: none

   fail slew/func/TT: 71.502 ps (at most 60), u_freq_track.bias[6]$_DFF_P_/CLK; 1 of 2370 pins over

The register sits 30 um from its leaf buffer, whose 16 registers lie in
three groups across 68 um. The tree stage estimates clock wires on M5 and had
put the pin under 55 ps at SS. The tree builder's cluster diameter was cut
from 40 to 20 um for C3, and the tree stage now counts the registers over
20 um from their leaf buffer. The count stayed at 47, so the builder does
not hold its clusters to that diameter. Since 4ff2476 ``tree.tcl`` splits
each leaf net into groups of registers within 20 um of the group's first,
and hangs every group past the largest on a copy of the leaf buffer at its
centre, fed from the same net. On the placement of C4 it made 17 copies and
left no register over 20 um from its leaf, with the worst estimated clock
slew at 55.1 ps at SS.

Run C4
------

Tree: 17 copies of leaf buffers, no register over 20 um from its leaf.
Global route without overflow. ECO round 1 from −2.61 ps setup and −0.11 ps
hold (52 cells, 101 nets), round 2 from −2.74 ps and +3.92 ps (11 cells,
22 nets), round 3 started clean. The top's sign-off figures:

.. code-block:: none

   figures: synth_cells=10916 die_area_um2=76425 core_area_um2=75246 cell_area_um2=2216.6
     wire_length_um=3.273e+05 power_mw=141.09 period_ns=0.888 setup_slack_ns=0.010234
     hold_slack_ns=0.006843 timed_endpoints=12558
   pass slew/func/TT: 22.121 ps (at most 60), collect_phase[87]$_DFFE_PP_/CLK; 0 of 2370 pins over
   pass drop/VDD: 2.2359 % (at most 2.5); drop/VSS: 1.914 % (at most 2.5)
   fail pending/slew/*/TT: nothing fails under the pending row cpr_group:clocks:slew/*/TT: remove the row
   fail wire_length_um: 3.273e+05, recorded as 3.3498e+05 (within 6.7e+03)

The pending row was removed at 483a3b8, and a whole run with ``--record``
on C4's database at that commit gave ``SIGNOFF PASS cpr_group: 29 passed``
(``runs/signoff.csv``). The project checks on C4:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - func setup +6.4 ps at SS, hold +6.8 ps at FF; shift +620.2 ps and
       +6.8 ps; SRAM pin hold +35.1 ps (banks) and +54.6 ps (monitor) at FF;
       passes
   * - ``make check-clocks``
     - skew 57.6 ps at SS and 50.7 ps at FF, insertion 490.3 and 311.3 ps,
       monitor SRAM lead 74.1 ps at FF, bank lead 47.7 ps at FF (reported);
       passes
   * - ``make check-scan``
     - 4 and 17 chains shift their traced length; passes
   * - ``make check-vt``
     - SLVT 24.3% and 5.7%; passes
   * - ``make check-idle-power``, ``check-floorplan``, ``xcheck``
     - still running when this was written
