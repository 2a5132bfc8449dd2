Geometry decoder specification
==============================

The geometry decoder turns lidar geometry slices, coded with a predictive tree and a binary
arithmetic code, into 32-bit Cartesian points. Slices arrive on a 128-bit AXI4-Stream port on
the south edge. Each slice is decoded by one of ``LANES`` identical lanes (four in this
implementation), and a shared converter turns the lanes' spherical points into x, y and z and
sends them north on a second 128-bit AXI4-Stream port. Tables and a few registers are written
over AHB-Lite on the fabric clock. The block also carries two pipeline stages of the NPU's
544-bit fabric bus from its west edge to its east edge.

The block is one flat sign-off level, ``geometry_decoder``, on ASAP7. It runs at 900 MHz on
``core_clk`` and 600 MHz on ``fabric_clk`` at SS, 0.63 V, 100 C with end-of-life aging.
Ports, registers, ordering rules and reset behaviour are in :doc:`interface`. This document
defines the coded format and the decoder's arithmetic exactly, so that the reference model in
``model/``, the RTL and the testbench can be built from it. The floorplan, clocking and
power plan are derived in :doc:`implementation`.

Data flow
---------

.. code-block:: text

   s_axis -> dispatcher -> lane n: bitstream FIFO -> bit aligner -> arithmetic decoder
                                   -> de-binarizer -> predictor -> point queue
          lanes 0..3 -> converter (sine/cosine table, laser table) -> output FIFO -> m_axis

A lane decodes one bin per cycle. The bench's street scene takes about 17 bins a point
(``model/README.rst``), so four lanes give about one point every four to five cycles, and the
converter, which takes one point every two cycles, keeps up.

Slice format
------------

The format follows the predictive-tree method of the MPEG geometry point-cloud standard,
but it is not that standard's bitstream. An encoder must write it as defined here.

A slice is a whole number of bytes, delimited by ``s_axis_tlast``. Byte 0 of a beat is
``s_axis_tdata[7:0]``. Bits are read most significant bit first within each byte, bytes in
stream order. All beats of a slice but the last carry 16 bytes. In the last beat the number
of bytes is the number of ones in ``s_axis_tkeep``, which must be contiguous from bit 0.

The slice starts with a 32-bit header read as plain bits, most significant bit first (byte 0
holds ``slice_tag[15:8]``), followed by the arithmetic code.

.. list-table::
   :header-rows: 1

   * - Bits (in stream order)
     - Field
     - Meaning
   * - 0 to 15
     - ``slice_tag``
     - Copied into every output beat of the slice.
   * - 16 to 18
     - ``context_set``
     - Which of the eight initial context sets the slice starts from.
   * - 19 to 31
     - reserved
     - Written as zero by the encoder and ignored by the decoder.

Predictive tree
---------------

A slice codes one tree of points in depth-first pre-order. Each point has three spherical
components, all unsigned and wrapping at their width:

.. list-table::
   :header-rows: 1

   * - Component
     - Width
     - Unit
   * - radius ``r``
     - 16 bits
     - set by the laser table's scale (the bench uses 5 mm)
   * - azimuth ``phi``
     - 16 bits
     - 1/65536 of a turn
   * - laser index ``laser``
     - 7 bits
     - row of the laser table

Every node is coded as five syntax elements, always in this order: ``pred_mode``,
``residual_r``, ``residual_phi``, ``residual_laser``, ``child_count``.

The node's three nearest ancestors are its parent ``p0``, grandparent ``p1`` and
great-grandparent ``p2``. An ancestor that does not exist reads as zero in every component.
The prediction ``q`` is formed per component, modulo the component's width:

.. list-table::
   :header-rows: 1

   * - ``pred_mode``
     - Name
     - Prediction
   * - 0
     - none
     - ``q = 0``
   * - 1
     - parent
     - ``q = p0``
   * - 2
     - linear
     - ``q = 2 p0 - p1``
   * - 3
     - three-parent
     - ``q = p0 + p1 - p2``

The point is ``q + residual``, again modulo the width. The root is normally coded with mode
0, but every mode is legal everywhere.

``child_count`` is 0 to 3. Children follow their parent in depth-first order: the first child
directly, the next child after the whole subtree of the one before. The tree ends after a
node with no children when no node is still waiting for a child. The decoder keeps the
nodes that are still waiting in the node stack. A node with two or three children is pushed
with its remaining child count, its parent and its grandparent (three stack words). A
node that follows a leaf takes its ancestors from the top entry, whose count is then
decremented, and the entry is popped when its count reaches zero. The stack has 256
words, so at most 85 nodes can wait at once. A push that would make 86 is a stack overflow.

Arithmetic decoding
-------------------

The decoder state is a range ``R`` and an offset ``V``, both 16 bits. After the header,
``R = 0xFFFF`` and ``V`` is the next 16 bits of the slice. Every bin is decoded with a
probability ``p``, a 10-bit number that is the chance of a 1 in units of 1/1024. A context
bin takes ``p`` from its context and updates it. A bypass bin uses ``p = 512`` and updates
nothing.

For each bin:

.. code-block:: text

   q  = p >> 3                      7 bits, 2 to 126
   s  = ((R >> 10) * q) << 3        the size of the sub-range for a 1
   if V < s:   bin = 1, R = s,     V = V
   else:       bin = 0, R = R - s, V = V - s
   while R < 0x8000:                at most six times
       R = R << 1
       V = ((V << 1) | next bit) & 0xFFFF

A context is updated after its bin:

.. code-block:: text

   bin = 1:  p = min(p + ((1024 - p) >> 4), 1008)
   bin = 0:  p = max(p - (p >> 4), 16)

Because ``R`` is at least 0x8000 before a bin and ``p`` stays within 16 to 1008, ``s``
lies between 512 and ``R - 512``, so a bin consumes at most six bits. The multiplier in
the loop is only 6 by 7 bits, which is what lets the bin loop close in one cycle at
900 MHz.

The encoder keeps an unbounded low ``L`` and the same ``R``. For a 1 it keeps ``L``, for a
0 it adds ``s`` to ``L``, and it doubles both while ``R < 0x8000``. At the end it writes
``L`` as exactly ``16 + n`` bits, where ``n`` is the total number of doublings, then pads
with zero bits to a whole byte. The decoder therefore never needs a bit beyond the ones
that the encoder wrote.

Contexts and binarization
-------------------------

Each syntax element has a context word of six 10-bit contexts. Context ``k`` of a word is
bits ``10k+9`` to ``10k``, and bits 63 to 60 are zero.

.. list-table::
   :header-rows: 1

   * - Element
     - Word ``e``
     - Binarization, with the context of each bin
   * - ``pred_mode``
     - 0
     - Two bins ``b0 b1`` (mode ``2 b0 + b1``). ``b0`` uses context 0, ``b1`` context ``1 + b0``.
   * - ``residual_r``
     - 1
     - Residual code below.
   * - ``residual_phi``
     - 2
     - Residual code below.
   * - ``residual_laser``
     - 3
     - Residual code below.
   * - ``child_count``
     - 4
     - Truncated unary: bin ``i`` (context ``i``, ``i`` = 0 to 2) is 1 if the count is above ``i``.
       The element stops at the first 0, or after three 1s.

The residual code, for a signed residual ``v``:

#. ``nonzero`` (context 0). If 0, ``v = 0`` and the element ends.
#. ``sign`` (context 1), 1 for negative.
#. ``m = |v| - 1`` as a prefix of up to four bins, bin ``i`` (context ``2 + i``) being 1 if
   ``m > i``. The prefix stops at the first 0.
#. If all four prefix bins are 1, ``m - 4`` follows as an order-0 Exp-Golomb code in bypass
   bins: ``k`` ones and a zero, then ``k`` bits most significant first, giving
   ``m - 4 = 2^k - 1 + suffix``. A sixteenth one in the prefix (``k`` = 16) is a corrupt code.

The residual is taken modulo the component's width when it is added. An encoder codes each
residual in the range -32768 to 32767 (radius and azimuth) or -64 to 63 (laser).

Each lane's context store holds eight initial context sets, written over AHB, and a working
copy. Initial set ``s`` word ``e`` lives at word address ``8 s + e``. The working copy lives at
``64 + e``. When a slice starts, the lane copies the five words of set ``context_set`` to the
working copy, and every context of the slice is then read and written there. Before any
table write, the initial sets are unknown, so software must write every word of every set
that it uses (the nominal start value of every context is 512). Every initial context must
lie within 16 to 1008.

Errors
------

A lane ends a slice early in three cases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
     - Detected when
   * - truncated
     - 0
     - the header, the first load of ``V`` or a bin's renormalization needs a bit beyond the
       slice's last byte
   * - stack overflow
     - 1
     - a push would make 86 waiting nodes
   * - corrupt code
     - 2
     - an Exp-Golomb prefix reaches 16 ones

A bin that meets two causes reports truncated. The node that was being decoded is dropped.
The lane then sends one extra beat with ``m_axis_tlast`` high and the error and no-point
bits of the tag set (see :doc:`interface`), discards the rest of the slice as it arrives,
and sets the sticky bits in ``ERRORS``. Points that were complete before the error have
already left or leave normally, without ``m_axis_tlast``. A slice that ends normally leaves
no spare bytes to worry about: whatever follows the last bin, up to ``s_axis_tlast``, is
discarded.

Spherical to Cartesian conversion
---------------------------------

The sine table holds 1024 unsigned 16-bit samples of a quarter wave, four to a 64-bit word:
sample ``j`` is word ``j >> 2``, bits ``16 (j & 3) + 15`` to ``16 (j & 3)``. Its nominal
content is ``round(65535 sin((j + 0.5) pi / 2048))``. The half-sample offset makes the table
symmetric, so that sine and cosine of every angle come from the same table.

From ``a = phi[15:4]``, quadrant ``u = a[11:10]`` and ``k = a[9:0]``:

.. list-table::
   :header-rows: 1

   * - ``u``
     - ``|sin|`` sample
     - ``|cos|`` sample
     - sign of sin
     - sign of cos
   * - 0
     - ``k``
     - ``1023 - k``
     - \+
     - \+
   * - 1
     - ``1023 - k``
     - ``k``
     - \+
     - \-
   * - 2
     - ``k``
     - ``1023 - k``
     - \-
     - \-
   * - 3
     - ``1023 - k``
     - ``k``
     - \-
     - \+

The laser table word for laser ``l`` holds ``tan`` in bits 15 to 0 (signed, scaled by
32768) and ``z_offset`` in bits 47 to 16 (signed). Bits 63 to 48 are ignored. Then, in 32-bit
two's complement:

.. code-block:: text

   x = sign_cos * ((r * |cos|) >> 1)
   y = sign_sin * ((r * |sin|) >> 1)
   z = r * tan + z_offset

So x, y and z are in units of the radius unit divided by 32768.

Lane pipeline
-------------

Bit aligner
~~~~~~~~~~~

The bitstream FIFO stores each beat as two 64-bit words, byte 0 in bits 63 to 56 of the
first word, so that the aligner reads a word from its most significant bit. The aligner holds
two 64-bit word slots and a bit pointer into them, and refills a slot from the FIFO as soon
as the pointer leaves it. The arithmetic decoder sees the six bits at the pointer and tells
the aligner how many it used. Word reads have priority over the packer's writes on the single
SRAM port. Bits past the slice's end read as zero. The decoder counts every bit it consumes,
and once the slice's last byte is known a count past ``8 * length`` is the truncation error.

Bin loop and context store
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin loop closes in one cycle from flops to flops. Its state is ``R``, ``V``, the aligner
pointer and the held context word ``H``. Its combinational path is: pick the context from
``H`` (six to one), form ``s`` as a carry-save sum of three selected multiples of ``R >> 10``
(``3 q`` is kept in a flop, so there is no multiplier array), the compare of ``V`` against
``s`` and the two candidate subtractions, the shift of each candidate range and offset
(whose shift counts are found alongside the subtraction), and at the very end the bin's
choice between the two prepared outcomes and the two prepared probabilities.

The five context words of a node are used in the fixed order 0, 1, 2, 3, 4, 0, 1 and so on,
and no two neighbours in that order are the same word. The decoder holds the current
element's word in ``H`` and the next element's word in ``N``. The context store is a
two-port register file: each cycle its read port fetches the word of the element after the
next one, with an address that depends only on registered state, and its write port writes
back the previous bin's update through the per-context write mask. Cycle by cycle, for a
context bin ``n`` that ends its element:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bin loop
     - Context store
   * - ``n``
     - decodes bin ``n`` from ``H``, element ``i``
     - reads the word of element ``i + 2`` (address from registers)
   * - edge ``n + 1``
     - ``H <- N`` (element ``i + 1``); update of bin ``n`` into the write-back register
     - read data of element ``i + 2`` appears
   * - ``n + 1``
     - decodes bin ``n + 1`` from ``H``
     - writes bin ``n``'s update; read data loads ``N``, or ``H`` directly if bin ``n + 1`` also ends its element
   * - edge ``n + 2``
     - update of bin ``n`` is in the array
     -

No element uses one context twice, so ``H`` never needs the updates of its own element's
bins. Those go to the array through the write-back register. A
word is read again five elements after its last use, at the earliest four edges after its
last bin, and its last update is in the array two edges after that bin. No read therefore
ever returns a word with an update in flight, and no forwarding path is needed. The RTL asserts this (a read address never equals the address in the write-back
register), and the bench runs trees of one-bin elements, where the margin is smallest.

A write of an initial context set over AHB takes the write port for one cycle, and the bin
loop waits that cycle. At the start of a slice the lane copies the chosen set to the working
words (five reads and five writes) while the header is read.

The lane waits, without decoding a bin, while the aligner holds fewer than six bits of a
slice whose end has not arrived, while the predictor's ancestors are not ready, while the
point queue is full, and for a context-table write.

Predictor and node stack
~~~~~~~~~~~~~~~~~~~~~~~~

The ancestor registers ``p0``, ``p1`` and ``p2`` are flops. The prediction is formed as soon
as ``pred_mode`` is known, the residuals are added as each element ends, and the point is
complete one cycle after the end of ``residual_laser``. Its ``child_count`` then decides
the next node's ancestors:

* one or more children: ``p2 <- p1``, ``p1 <- p0``, ``p0 <- point``. With two or three
  children the point, ``p0`` and ``p1`` are first pushed (three writes).
* no children: the top entry is read back in three reads, the first issued during the leaf's last bin,
  and fills ``p0``, ``p1`` and ``p2``. The entry's count is written back decremented, or the
  entry is popped.

The refill lands four cycles after the leaf's last bin, ``p0`` after two. The next node needs its ancestors
only when its ``pred_mode`` is known, at least two bins later, and a point's own values
are in ``p0`` at most two cycles after its last bin. Both are inside the five-cycle bound
between a point's last bin and the moment its child may use it. The predictor still stalls
the bin loop if the refill is late, which only a stack write that collides with a
context-table write can cause.

Point queue and converter
~~~~~~~~~~~~~~~~~~~~~~~~~

A point enters its lane's 128-word point queue once its ``child_count`` is known, so that
the last point of a slice can carry the last flag. The converter serves the queues round
robin, one point per two cycles (it reads the sine table twice per point), and writes each
beat to the output FIFO. Points of one lane leave in decode order. The order between lanes
is free.

Dispatcher
~~~~~~~~~~

The dispatcher gives each new slice to the lowest-numbered lane that is free, that is,
whose FIFO is empty and which is not still decoding or discarding a slice. It holds
``s_axis_tready`` low while no lane is free or ``CONTROL.enable`` is 0 at a slice start, and
while the chosen lane's FIFO is full. A slice of up to 2 KiB fits its FIFO whole. A
longer slice still decodes, but it holds the input until its tail fits, so full throughput
is only specified for slices of at most 2 KiB.
