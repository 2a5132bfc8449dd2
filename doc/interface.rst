Geometry decoder interface
==========================

This is what the geometry decoder shows at its ports and registers. The coded format and
the decoding arithmetic are in :doc:`specification`. Every rule that a testbench needs is
stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 900 MHz (1.111 ns). Times ``s_axis``, ``m_axis``, the lanes and the converter.
   * - ``fabric_clk``
     - in
     - Fabric clock, 600 MHz (1.666 ns), asynchronous to ``core_clk``. Times ``ahb`` and the feed-through.
   * - ``core_rst_n``
     - in
     - Core domain reset, active low, asynchronous at the pin.
   * - ``fabric_rst_n``
     - in
     - Fabric domain reset, active low, asynchronous at the pin.

In function mode ``core_clk`` must run at least as fast as ``fabric_clk``.

Each reset pin feeds a three-flop synchronizer in its own domain that asserts at once and
releases on the third rising edge after the pin rises, followed by two plain flops. The
second plain flop is the domain's internal reset. It drives every synchronous reset, the
port acceptance and the clock-gate enables, so that all of them change on the same clock
edge. Counted in cycles of the domain's own clock, the internal reset asserts on the second
edge after the pin falls and releases on the fifth edge after the pin rises.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset pin must stay low for at least two cycles of its own clock (2.23 ns for the core,
3.34 ns for the fabric). This is set by the synchronizer alone: two cycles make sure that
the asynchronous set of the first flops is not a runt pulse whatever the phase, and the
internal reset then lasts at least four edges. One edge clears every register with a
synchronous reset and every clock-gate latch sees its enable forced high. The deepest
control pipeline (the dispatcher's two stages to the lane FIFOs) is cleared by the same
edge, because every stage's valid flop has a synchronous reset. The register bridge does
not need a longer pulse, because the core side finishes any access that it has started
well within the six fabric cycles for which a fabric reset keeps the request low. Longer
resets behave the same.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears every lane, the dispatcher, the converter, the output FIFO's pointers,
the configuration and status registers and the counters. Every slice in the block is lost,
including beats accepted in the two cycles between the pin falling and the internal reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low while the core's internal reset is asserted.
SRAM contents survive, so the tables that software wrote stay valid. The fabric domain
keeps running, the feed-through is not disturbed, and AHB accesses end with ERROR until the
core is ready again (below).

A fabric reset clears the fabric side of the register bridge. The core keeps decoding.
AHB accesses whose address phase falls while the fabric's internal reset is asserted end
with ERROR, and so does an address phase on the edge where the internal reset asserts or
releases. An access still waiting after the edge where the internal reset asserts also
ends with ERROR. One whose answer arrives on that edge ends with OKAY. The feed-through
flops have no reset, so they keep passing data while ``fabric_clk`` runs.

An access that ends with ERROR may or may not have been carried out. One that ends with
OKAY was carried out exactly once.

Bitstream input (``s_axis``, south, core clock)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``s_axis_tdata``
     - in
     - 128
     - Slice bytes, byte 0 in bits 7 to 0.
   * - ``s_axis_tkeep``
     - in
     - 16
     - All ones, except in the last beat of a slice (contiguous from bit 0, not zero).
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a slice.
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - out
     - 1
     - Beat accepted on a rising edge with ``s_axis_tvalid`` high.

The sender must keep a beat and ``s_axis_tvalid`` stable until it is accepted.
``s_axis_tready`` may be high without ``s_axis_tvalid``. A lane accepts at most one beat
every three cycles (each beat is two SRAM writes, and reads go first), but the dispatcher's buffering hides
this from a sender as long as slices go to different lanes.

Point output (``m_axis``, north, core clock)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``m_axis_tdata``
     - out
     - 128
     - One point (or an error end), format below.
   * - ``m_axis_tid``
     - out
     - 3
     - The lane that decoded the slice.
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of that lane's slice.
   * - ``m_axis_tvalid``
     - out
     - 1
     - Beat valid. Held with the beat until accepted. While it is low, ``m_axis_tdata``,
       ``m_axis_tid`` and ``m_axis_tlast`` carry no meaning and can change.
   * - ``m_axis_tready``
     - in
     - 1
     - The receiver accepts the beat on a rising edge with both high.

.. list-table:: Beat format
   :header-rows: 1

   * - Bits
     - Field
   * - 31 to 0
     - ``x`` (signed)
   * - 63 to 32
     - ``y`` (signed)
   * - 95 to 64
     - ``z`` (signed)
   * - 111 to 96
     - ``slice_tag`` from the slice header
   * - 112
     - ``error``: the slice ended in an error
   * - 113
     - ``no_point``: this beat carries no point (x, y and z are zero)
   * - 115 to 114
     - error cause (0 truncated, 1 stack overflow, 2 corrupt code), zero without an error
   * - 127 to 116
     - zero

A slice that decodes cleanly ends with ``m_axis_tlast`` on its last point. A slice that ends
in an error ends with one extra beat that has ``m_axis_tlast``, ``error`` and ``no_point``
set, even when no point was decoded. Beats of one lane's slices leave in decode order, and
a lane's next slice starts only after its previous slice's last beat. Beats of different
lanes interleave in any order, so a receiver must reassemble slices by ``m_axis_tid``.

AHB-Lite slave (west, fabric clock)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 16
     - Byte address.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ or SEQ. NONSEQ and SEQ start an access.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (a 32-bit word). Anything else ends with ERROR.
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase. As AHB-Lite requires, it is held through the wait states.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while this slave's data phase is waiting.
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR (1) or OKAY (0). ERROR takes two cycles, the first with ``ahb_hreadyout`` low.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, valid in the last cycle of a read's data phase.

Every access crosses to the core domain and back. At the rated clocks a data phase that
the core answers has 6 to 10 wait cycles before its OKAY or its two ERROR cycles. The
slave answers every address phase, also while the fabric or core is in reset (then with
ERROR), because an AHB-Lite slave cannot refuse one. Its address-phase register and
response state have no reset. On an idle bus they are idle two cycles after the fabric's
internal reset asserts, so from a power-up with ``fabric_rst_n`` low they are idle by the
fourth fabric edge.

Register bridge
~~~~~~~~~~~~~~~

The fabric side holds the address, size, write flag and write data in flops and raises a
request. The core side sees it through a two-flop synchronizer, carries the access out once,
and raises an acknowledge with the response and read data held. The fabric side sees the
acknowledge through its own synchronizer, completes the data phase, and drops the request,
and the core side then drops the acknowledge. A new request is raised only once the
acknowledge is seen low.

The core side keeps a core-ready flag, which the fabric side synchronizes. The flag falls
with the core's internal reset and rises once the core side has left reset and has seen the
request low. While the fabric side sees it low, every access ends with ERROR. Counted from
the release of the core's internal reset, the flag reaches the fabric side within five
fabric cycles, so an access whose address phase comes 32 fabric cycles after the core pin
rises is always carried out. After its own reset the fabric side raises no request until it
sees the acknowledge low. Neither rule lengthens a reset: the first access after the
fabric's internal reset is released completes normally when the core is ready.

Register and table map
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - read
     - 0x4744_0001
     - Block identifier.
   * - 0x0004
     - ``CONTROL``
     - read, write
     - 0
     - Bit 0 ``enable``: new slices may start. Other bits read as zero.
   * - 0x0008
     - ``STATUS``
     - read
     - 0x100
     - Bits 3 to 0: lane busy (a slice is open in the lane, or its FIFO or point queue is not
       empty). A slice is open from the cycle the dispatcher hands the lane its first beat.
       Bit 8: the point queues, converter and output FIFO are empty. An error end still
       inside clears it.
   * - 0x000C
     - ``ERRORS``
     - read, write 1 to clear
     - 0
     - Bits 3 to 0: lane has ended a slice in error. Bits 10 to 8: cause seen (truncated, stack overflow, corrupt code).
   * - 0x0010
     - ``SLICES``
     - read
     - 0
     - Slices ended, with or without error, modulo 2^32. A slice counts when its lane ends
       it, before its last beat leaves on ``m_axis``, so ``SLICES`` can run ahead of the
       beats taken.
   * - 0x0014
     - ``POINTS``
     - read
     - 0
     - Points sent on ``m_axis`` (beats with ``no_point`` clear), modulo 2^32.
   * - 0x2000 to 0x27FC
     - sine table
     - write
     -
     - 256 words of 64 bits, word ``i`` at ``0x2000 + 8 i``.
   * - 0x3000 to 0x33FC
     - laser table
     - write
     -
     - 128 words, word ``l`` at ``0x3000 + 8 l``.
   * - 0x4000 to 0x41FC
     - context sets
     - write
     -
     - 64 words (set ``s`` word ``e`` at ``0x4000 + 8 (8 s + e)``), written to every lane's context store.

A 64-bit table word is written as two accesses. A write to the low half (address bit 2 clear)
goes into a holding register. A write to the high half writes the table word from the
holding register and the new data. The holding register is shared by all tables, so a
table word must be written low half first, and nothing else should write a low half in
between. A core reset leaves the holding register as it was. Tables cannot be read: a read
of a table address ends with ERROR, and so does any access to an unmapped or unaligned
address, a write to a read-only register, or a size other than a word. Such an access is not carried out. Register bits not listed read as zero.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Table write while points are converted
     - A point whose table read comes after the write's OKAY uses the new word. Up to four
       points already in the converter use the old one. Software should change tables
       between slices.
   * - Context-set write while lanes decode
     - The write takes every lane's context-store write port for one cycle and each lane's
       bin loop waits that cycle. A slice uses the set as it was when its lane began
       decoding it. That can be well after its first beat was accepted, so software should
       change a set only while no slice is in the block.
   * - ``CONTROL.enable`` cleared during traffic
     - Slices already started finish. No new slice starts.
   * - ``ERRORS`` write 1 to clear in the cycle a lane sets the same bit
     - The bit stays set.
   * - Lanes finishing slices together
     - The converter serves the point queues round robin. Each lane's beats stay in order.
   * - Bitstream FIFO write and read in one cycle
     - The aligner's read goes first and the packer's write waits a cycle. No data is lost.
   * - Output FIFO write and ``m_axis`` read in one cycle
     - The head register serves the output, so both proceed.

Feed-through (west to east, fabric clock)
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``npu_in``
     - in
     - 544
     - Sampled on every rising edge of ``fabric_clk``.
   * - ``npu_out``
     - out
     - 544
     - ``npu_in`` delayed by exactly two ``fabric_clk`` cycles, bit for bit.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - 0 in function mode. 1 shifts every scan chain and holds every SRAM's chip enable low.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs, 14 chains on ``core_clk`` (bits 13 to 0) and 2 on ``fabric_clk`` (bits 15 and 14).
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. Tied low in the RTL and connected by scan insertion.
