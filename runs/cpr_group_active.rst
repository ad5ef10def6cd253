Runs T7 to T9: one ``active`` register for each partition
==========================================================

Runs T7, T8 and T9 rebuilt the ``base`` top from synthesis on the routed
partition of runs C4 to C6, whose databases they reuse unchanged, to close
the top's share of the ``active`` path. Run C7 then built everything again
from a clean checkout (``make_signoff.rst``).

Cause
-----

Each partition's root clock gate takes ``active`` on a clock that is early
by the partition's insertion delay. The partition's constraints keep 70% of
the period inside and leave the top 30% (266.4 ps), counted from the mean
clock arrival at the partition's registers to the pin. Synthesis merged the
input stage's four ``active`` registers into one, placed in the spine about
50 um west of its centre, which drove all four pins through an ``INVx3`` and
a ``BUFx2`` over up to 200 um of wire at 155 to 195 ps of slew. Read flat on
the routed netlists of run C6 (``make check-active``), the top's path took
315.9, 284.6, 307.9 and 322.3 ps to ``u_subcarrier0`` to ``u_subcarrier3``.
The gating check itself, whose path crosses both levels, passed by 176.0 ps
and more, because the top's own timing of ``active`` runs against the
partition's view and not against the share.

Runs
----

T7 (commit b18e9da)
   Synthesis keeps the four ``active`` registers and ``datapath_active``
   apart (``flow/cpr_group/synth_keep.tcl``), and the floorplan holds each
   ``active`` register in the spine's first row straight above its pin. On
   the placed top the paths to the pins took 85 to 142 ps with ideal clocks.
   The first tree put two of the registers on a long-wire buffer of the
   builder (``wire8446``) with 12 configuration registers, 20 and 120 um
   away, at 89.9 and 150.5 ps of clock slew: the leaf move and split saw
   only the builder's own ``clkbuf_*`` leaves. With those buffers treated as
   leaves the slew was 55.5 ps again, and the top routed with no DRC
   violation. Before its ECO stage, flat: margins of 39.5, 117.6, 76.5 and
   0.4 ps against the share. The registers' clocks came 105 to 124 ps after
   the partition registers' mean, over split leaves fed by 100 um and more of
   unbuffered clock wire from the ungated register tree in the spine.

T8 (commit fbcc500)
   Each ``active`` register leaves its leaf before the branches are
   balanced and is hung on the net that drives its partition's clock pin,
   then delayed to the top's target by buffers beside it. The balance target fell from 469.3 to 463.5 ps with the late
   registers off the register tree, the mean register clock arrival at FF
   came 2.8 ps earlier than in C6, and most of the 512 symbol input bits
   took a sixth hold buffer (3,072 hold buffers within 20 um of the west
   edge, against 2,555 in C6): global routing ended with 217 overflows
   there. The flow's constraints now count ``sym_in_*`` from 5 ps after
   the mean arrival for hold (sign-off counts from the mean), and the top
   routed with no overflow and no DRC violation. Routed, before the ECO
   stage, flat: the top's paths took 145.1, 121.7, 120.1 and 155.4 ps,
   margins of 121.3, 144.7, 146.3 and 111.0 ps, gating slacks of 379.9 ps
   and more; skew through the hierarchy 49.4 ps at SS and 41.9 ps at FF,
   insertion 480.3 ps. Its ECO stage ended 2.94 ps short at the flow's 50%
   symbol budgets on the input gate's enable, which three rounds could not
   change: ``sym_in_valid`` ran from its west-edge pin 134 um east to the
   input stage's logic and from the last buffer there back to the gate's OR
   beside the pin.

T9 (commit 38cef83)
   The cts stage gives an enable input that comes from an input port the
   port's own net. The routed top started the ECO stage at -15.94 ps at the
   flow's 50% budgets, on two symbol input bits whose hold buffers had been
   routed around the west edge; one round (41 new or resized cells, 82 nets
   routed again) left it at +8.40 ps setup at SS and +6.95 ps hold at FF,
   and the second round started clean. The sign-off command's run on T9's
   top then failed one item of its ``electrical`` check, ``port_buffers: 1
   ports meet logic with no buffer or pad between: sym_in_valid``, since
   the OR took the port's net itself; every other check that ran passed
   (the run was stopped during DRC). Commit dd8e830 gives the enable a
   ``BUFx4`` of its own on the port's net beside the gate, +89.6 ps at the
   50% budget after the CTS stage, and run C7 built that top from a clean
   checkout.

Results
-------

Flat on the final databases of T9 (``make check-active`` and ``make
check-clocks``, func):

.. list-table::
   :header-rows: 1

   * - Partition pin
     - C6: gating slack, top's path, margin
     - T9: gating slack, top's path, margin
   * - ``u_subcarrier0/active``
     - +182.8, 315.9, -49.5 ps
     - +396.3, 140.1, +126.3 ps
   * - ``u_subcarrier1/active``
     - +214.6, 284.6, -18.2 ps
     - +416.8, 120.8, +145.6 ps
   * - ``u_subcarrier2/active``
     - +191.8, 307.9, -41.5 ps
     - +423.8, 114.8, +151.6 ps
   * - ``u_subcarrier3/active``
     - +176.0, 322.3, -55.9 ps
     - +343.5, 189.1, +77.3 ps

.. list-table::
   :header-rows: 1

   * - Clocks through the hierarchy
     - C6
     - T9
   * - Skew at SS, FF
     - 57.6, 50.7 ps
     - 49.1, 43.2 ps
   * - Insertion at SS, FF
     - 490.3, 311.3 ps
     - 474.6, 298.5 ps
   * - Monitor SRAM lead at FF
     - 74.1 ps
     - 81.7 ps
   * - Clock delay buffers of the tree stage
     - 24
     - 84, 59 of them for the ``active`` registers

Run C7 (dd8e830, clean checkout) gives margins of 125.6, 144.3, 150.7 and
77.9 ps with gating slacks of 344.2 ps and more, skew of 48.3 ps at SS and
41.3 ps at FF, and insertion of 474.3 and 297.6 ps. Its idle power is
2.47 mW against 81.30 mW at full load (3.0%, estimate; 2.03 mW in C6): the
``active`` registers' delay chains and the ungated branches they hang on
toggle while the group is idle.

The cost is 59 clock buffers on an ungated branch, four flops and the
buffers of their scan and data links, and a hold requirement on
``sym_in_*`` in the flow 5 ps below sign-off's.

South rounds on T9 (run S2)
---------------------------

The ``south`` rounds ran on T9's top in the working tree. The repair round
sized up 6 of the bus's port buffers and added 3 buffers on nets over the
slew limit; legalization moved 5 of the sized buffers:

.. code-block:: none

   round final: 3 cells added, 6 resized, 5 moved, 18 nets routed again
   worst slack max 8.99
   worst slack min 7.07

``signoff run signoff/cpr_group_south.toml --only frozen`` on S2 passed with
the pattern exception (``frozen 8 of 8 items passed``, ``placement:
frozen.except allows 5 changes``), and ``scripts/eco_changes.tcl`` gave
``PASS changes: 8 cells added or moved, 0.05% of 16982 (at most 3.0%)`` and
``PASS registers: 2374 on their base clock nets and chain positions, 0 of
them moved``. No other check ran on S2.

Open
----

Flat setup of C7's ``base`` top misses by 29.3 ps at SS on the path from
the registered core reset into ``u_subcarrier3``'s ``rst_n`` pin and on to
``input_valid`` (``make_signoff.rst``, run C7). In C6 the worst path to
that register started at ``u_input_stage.assigned`` and passed by 11.8 ps,
and the worst flat path of all, into ``u_subcarrier0``, by 6.4 ps. The
rebuilt top's reset logic toward the partitions came out weaker (a
``BUFx2`` rebuffer, an ``AND3x1`` and an ``AO21x2`` at 177 to 181 ps of
slew, and a last ``BUFx2`` on 34.7 fF), because the top times the
partition pins only through the partitions' views, which pass the path.
