Interface
=========

This is what ``cpr_group`` shows at its ports and registers. Formats, the
algorithms and the reset rules are in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - north, centre
     -
     - core clock, 888 ps
   * - ``ring_clk``
     - in
     - 1
     - north, ring side
     -
     - register ring clock, 10 ns
   * - ``core_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - asynchronous
     - ring reset, active low
   * - ``sym_in_data``
     - in
     - 512
     - west
     - core
     - symbols from the equalizer
   * - ``sym_in_valid``
     - in
     - 1
     - west
     - core
     - beat valid
   * - ``sym_in_block``
     - in
     - 1
     - west
     - core
     - block marker, on the first beat of a block
   * - ``sym_out_data``
     - out
     - 512
     - east
     - core
     - derotated symbols, zero when ``sym_out_valid`` is low
   * - ``sym_out_valid``
     - out
     - 1
     - east
     - core
     - accepted beat, 240 cycles after it was sampled
   * - ``sym_out_pilot``
     - out
     - 1
     - east
     - core
     - lane 0 of the beat is a pilot
   * - ``fb_data``
     - out
     - 40
     - north
     - core
     - {timing phase τ' [39:20], residual frequency ν' [19:0]}, zero while
       ``fb_valid`` is low
   * - ``fb_valid``
     - out
     - 1
     - north
     - core
     - one cycle for each fitted block
   * - ``ring_in_data``
     - in
     - 16
     - north
     - ring
     - ring word from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - north
     - ring
     - ring word valid
   * - ``ring_out_data``
     - out
     - 16
     - north
     - ring
     - ring word to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - north
     - ring
     - ring word valid
   * - ``scan_en``
     - in
     - 1
     - north
     - core, ring
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - north
     - static
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 17
     - north
     - core, ring
     - chain inputs, chain 16 in the ring domain
   * - ``scan_out``
     - out
     - 17
     - north
     - core, ring
     - chain outputs

The output pin order on the east edge is ``sym_out_data`` bit 0 at the south
end of the spine up to bit 511, then ``sym_out_valid`` and ``sym_out_pilot``
at the north end. The input pin order on the west edge is the same.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock, gated inside by ``active``
   * - ``rst_n``
     - in
     - 1
     - registered synchronous reset from the top, active low
   * - ``active``
     - in
     - 1
     - root clock gate enable
   * - ``sc_index``
     - in
     - 2
     - subcarrier index s, tied at the top
   * - ``pilot_seed_x``, ``pilot_seed_y``
     - in
     - 15, 15
     - pilot seeds from the core's configuration copy
   * - ``sym_in_data``, ``sym_in_valid``, ``sym_in_block``
     - in
     - 128, 1, 1
     - accepted beats of this subcarrier
   * - ``sym_out_data``, ``sym_out_valid``, ``sym_out_pilot``
     - out
     - 128, 1, 1
     - derotated beats, data zero when not valid
   * - ``blk_valid``, ``blk_first``
     - out
     - 1, 1
     - block estimate pulse and its first tag
   * - ``blk_phase``
     - out
     - 32
     - {phase Y, phase X}
   * - ``blk_power``
     - out
     - 16
     - {power Y, power X}
   * - ``est_valid``, ``est_first``
     - in
     - 1, 1
     - estimate pulse and its first tag
   * - ``est_theta``, ``est_tau``
     - in
     - 16, 16
     - θ and τ of the fitted block
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chain ends

Register ring
-------------

The ring is a chain of nodes that carry 16-bit words on ``ring_clk``. A packet
is three consecutive valid words: a header, then the high and the low half of
a 32-bit register value.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15
     - WRITE
     - 1 for a write, 0 for a read
   * - 14
     - DONE
     - set by the node that answered
   * - 13:8
     - HOP
     - nodes still to pass before the target
   * - 7:0
     - ADDR
     - register address

Each node forwards every word with one register stage. A header with DONE
clear and HOP nonzero leaves with HOP decremented. A header with DONE clear
and HOP zero is answered: it leaves with DONE set, a read replaces the two
data words with the register value, and a write updates the register once its
third word has arrived. A header with DONE set passes unchanged. A node
re-frames whenever ``ring_in_valid`` is low. The words of a packet cut short
are forwarded as they arrive, and a cut write changes nothing. After its own
reset a node forwards and answers nothing until it has sampled
``ring_in_valid`` low.

Registers
---------

Addresses not listed read as zero and ignore writes. Reserved bits read as
zero.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ID
     - R
     - 31:0
     - 0x43505231
     - block identifier
   * - 0x01
     - PILOT_SEED
     - RW
     - 14:0 X, 30:16 Y
     - X 0x1ACE, Y 0x6B35
     - pilot generator seeds, held until CONFIG_LOAD
   * - 0x02
     - FREQ_GAIN
     - RW
     - 3:0
     - 3
     - frequency loop gain exponent g
   * - 0x03
     - CONFIG_LOAD
     - RW
     - 0
     - 0
     - a write of any value toggles bit 0 and starts a copy into the core
   * - 0x04
     - FETCH_ADDR
     - RW
     - 9:8 source, 7:0 address
     - 0
     - a write while READY is 1 starts a fetch, otherwise it is ignored
   * - 0x05
     - FETCH_STATUS
     - R
     - 0 READY, 1 CORE_RESET
     - READY 1
     - READY is 0 from a started fetch until its word is copied. At the
       rated clocks, while ``core_clk`` runs, READY reads 0 at the third
       ring edge after the edge that samples the FETCH_ADDR write's third
       word, and 1 from the fourth (a read takes the value at the edge that
       samples its second word). CORE_RESET is the core's registered reset,
       synchronized to ``ring_clk``.
   * - 0x06
     - FETCH_DATA_HI
     - R
     - 31:0
     - 0
     - bits 63:32 of the fetched word
   * - 0x07
     - FETCH_DATA_LO
     - R
     - 31:0
     - 0
     - bits 31:0 of the fetched word

.. list-table:: Fetch sources
   :header-rows: 1

   * - Source
     - Address
     - Word
   * - 0
     - fitted block count mod 256
     - monitor A: {θ' [63:48], τ' [47:28], ν' [27:8], marker errors [7:1]
       (low bits of the count), first [0]}
   * - 1
     - fitted block count mod 256
     - monitor B: the eight pilot powers, subcarrier 3 Y in [63:56] down to
       subcarrier 0 X in [7:0]
   * - 2
     - 0
     - counters: {fitted blocks [63:48], marker errors [47:32],
       assignments [31:16], zero [15:2], active [1], assigned [0]}
   * - 2
     - 1
     - last fit: {θ' [63:48], τ' [47:28], ν' [27:8], zero [7:0]},
       undefined until the first fit after power-up and kept through a core
       reset
   * - 2
     - 2 to 255
     - zero
   * - 3
     - any
     - zero

The monitor writes both SRAMs once for each fitted block, at the number of
blocks fitted before it since the last core reset, modulo 256, so the first
block after a core reset is written at address 0. SRAM contents after
power-up are undefined until written, and a core reset does not clear them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Capture write and fetch read of one monitor SRAM in one cycle
     - the write goes first, and the fetch reads in the next cycle, so it
       returns the new word when the addresses are equal
   * - FETCH_ADDR write while READY is 0
     - ignored, the pending fetch completes with its own address
   * - Write to PILOT_SEED or FREQ_GAIN without CONFIG_LOAD
     - the core keeps its copy, and a read returns the new held value
   * - CONFIG_LOAD while traffic runs
     - the core copies within 4 core cycles; seeds apply from the next
       marker and the gain from the next fitted block
   * - Fetch while the core is in reset
     - acknowledged at once with the held word unchanged, CORE_RESET is 1
   * - Core reset during a pending fetch
     - the fetch completes at once with the held word unchanged
   * - Ring reset during a pending fetch
     - the ring returns to its defaults with READY 1 and the fetch is
       abandoned, but the core may already have read the source into its
       held word, which a later fetch during a core reset returns
   * - Ring reset alone during traffic
     - the core keeps its configuration and traffic
   * - Any ring word during a ring reset
     - dropped; nothing is forwarded or answered
   * - Symbols during a core reset
     - dropped; output valid is low
   * - Both resets together
     - the core's configuration copy takes the register defaults and the
       held fetch word is cleared
