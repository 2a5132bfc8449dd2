Design review
=============

The plan was reviewed against the requirements before design work started, by readers who
had no part in it and worked concrete cases through it. A second reading of the plan added
DR-12 to DR-15. Each row gives the failing case, its severity, the fix that the design
carries (or the reason for none), and the bench run or flow run that covers it. A row
stays open until its cover has run and passed. The status column says where that stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 33 15 10

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Bins n-2, n-1 and n use contexts of one word. The word for bin n is read before the
       updates of n-1 and n-2 reach the array, so a full-word write-back undoes them and the
       decoder drifts from the encoder. A stall between two bins of one word does the same.
     - high
     - No element uses one context twice, so the held word ``H`` never needs its own
       element's updates, across any stall. Words are used in a fixed order of five, so a word
       is read again at the earliest four edges after its last bin, two edges after its last
       update reached the array. The write-back uses the per-context mask. An RTL assertion
       checks that no read meets a pending write-back.
     - bench ``structure`` (case ``one_bin_elements``, a, b, a within one word, and a stall
       inside an element)
     - closed: passes at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-2
     - Depth-first order H, G, P, Q, X, Y with X a leaf and Y the second child of P. Y's
       three-parent prediction needs P, G and H, but the flops hold Q, P and G.
     - high
     - A node with two or three children is pushed with its parent and grandparent (three
       words). After a leaf, three reads refill the ancestors within three cycles, well
       inside the next node's bins. At most 85 nodes can wait, and a push beyond that ends the
       slice with a stack-overflow error.
     - bench ``structure`` (case ``deep_pop``) and ``errors`` (case ``stack_overflow``)
     - closed: both pass at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-3
     - Lanes 0 and 1 finish slices together and their beats interleave. Without a stream
       identifier the beats between two ``m_axis_tlast`` mix two slices.
     - medium
     - ``m_axis_tid`` carries the lane, and ``m_axis_tlast`` ends that lane's slice.
     - bench ``workload`` (slices checked per ``m_axis_tid``)
     - closed: passes at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-4
     - A core reset while the fabric holds a request stalls the bus for the whole reset, then
       completes the write with OKAY, or twice. A short fabric reset during a read lets the
       next read complete with the old data.
     - high
     - A synchronized core-ready flag makes every access end with ERROR while the core is not
       ready, including one already waiting. Each side of the bridge leaves reset only once
       the other side's handshake signal is low.
     - bench ``bridge_reset_phases``, ``core_reset``, ``fabric_reset``
     - closed: all three pass at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-5
     - At power-up a lane's clock-gate enable is 0, so the lane never sees an edge during reset
       and keeps random pointers.
     - high
     - The internal reset is ORed into every clock-gate enable.
     - sign-off gate-level runs from random starts, and the four-state simulation after reset
     - closed: the four-state simulation passes, and sign-off's gate-level runs from three
       random starts and all ones pass on the final netlist of commit 4af065b and again in
       the sign-off run of c6c447d
   * - DR-6
     - With a synchronizer of plain flops, ``s_axis_tready`` falls only four edges after the
       pin, so beats accepted in between are dropped.
     - medium
     - Replaced by DR-14. Acceptance, synchronous resets and clock-gate enables all follow one
       internal reset, so no port accepts a transfer while the logic behind it is in reset.
       Beats accepted in the two cycles between the pin falling and the internal reset are
       discarded with the rest of the block's slices, as the interface states.
     - bench ``core_reset``
     - closed: passes at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-7
     - A truncated slice is read to its end, the FIFO looks empty, and the next slice is taken
       as the rest of it. A corrupt child count that overflows the stack does the same.
     - medium
     - The slice length is kept beside the FIFO. Reading past it, a stack overflow or a
       corrupt code ends the slice, discards its rest and flags the error in an extra last
       beat (DR-15) and in ``ERRORS``.
     - bench ``errors`` (truncated, overflow and corrupt slices, each followed by a good one)
     - closed: passes at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-8
     - Four macros in one column need 139.2 um against a core of about 143.6 um, less at three
       lanes.
     - high
     - The column holds the bitstream FIFO, context store and node stack (118.56 um with gaps).
       Each point queue stands at the north edge in its lane's strip. Orientations R0, MX, MY
       and R180.
     - CI floorplan check, and a floorplan run at ``LANES`` = 3
     - closed: the CI check passes at four lanes, and at three lanes the floorplan and power
       grid stages pass at commit 4af065b (``doc/implementation.rst``); placement was not run
       at three lanes
   * - DR-9
     - Most core registers sit behind lane clock gates about 80 ps later than ungated port
       registers, which then miss the 55 ps port-skew bar.
     - high
     - The dispatcher's and output FIFO's port registers sit behind a clock gate of their own
       at the lanes' depth.
     - port skew after every clock-tree build
     - closed: port skew is 18.0 ps (core) and 20.4 ps (fabric) at SS in the sign-off run of
       c6c447d, and sign-off's port-register items pass (``runs/trunk-layers-eco.rst``)
   * - DR-10
     - The kit's pins carry their own 320 ps ``max_transition``, so lowering only the library
       default changes nothing. The SRAM views got no aging.
     - medium
     - The kit script rewrites every pin's ``max_transition`` to 100 ps at SS, TT and FF and
       raises SS delays by 4%. The SDC sets the 50 ps clock limit and the SRAMs' aging.
     - the kit script's own check, and sign-off's electrical check
     - closed: the kit check and sign-off's electrical check pass on the run of c6c447d (no
       data pin over 100 ps, worst 97.9 ps at SS), and the own clock check finds no clock pin
       over 50 ps at SS, TT or FF, the buffers above the leaves included (worst 44.1 ps at
       SS, ``runs/trunk-layers-eco.rst``)
   * - DR-11
     - M8 runs parallel to the rails and reaches few of them, so rails fed from M9 straps 50 um
       apart drop half the IR budget along the rail alone.
     - medium
     - M9 straps of each rail every 12.54 um with via stacks to every rail and SRAM stripe, at
       least one of each rail over every SRAM column, and M8 ties across the core in every row
       middle.
     - sign-off static IR drop at SS with the bump feed points
     - closed: VDD drops 2.11% and VSS 2.16% on the run of c6c447d
       (``runs/trunk-layers-eco.rst``)
   * - DR-12
     - After ``fabric_rst_n`` rises the synchronizer is still low. A write issued then is
       forgotten by a gated slave and completes with OKAY, and a waiting access ends the same
       way when the fabric alone is reset.
     - high
     - The AHB front end has no reset and clears itself. It answers every address phase, and
       with the two-cycle ERROR while the fabric internal reset is asserted or the core is not
       ready, also for an access already waiting.
     - bench ``fabric_reset``, ``bridge_reset_phases``
     - closed: both pass at commit 8065ca2 and in the sign-off run of c6c447d
   * - DR-13
     - Raising SS cell delays by 4% in Liberty and then applying a 5% early derate gives early
       cells 0.988 instead of 0.95, which hides about 10 ps of hold on a 250 ps path.
     - medium
     - At SS the early cell derate is 0.95 / 1.04 (0.913). The late derate stays 1.05.
     - sign-off ``sdc`` and timing at SS
     - closed: sign-off's sdc check and setup and hold at every corner pass on the final
       database of commit c6c447d
   * - DR-14
     - The synchronizer's asynchronous assertion reaches ``s_axis_tready`` and the clock-gate
       enables untimed, so a sender can see a beat half accepted and a gate can clip a pulse.
     - high
     - Two plain flops follow each synchronizer, and only the second drives the synchronous
       resets, port acceptance and clock-gate enables.
     - bench ``core_reset``, and sign-off ``crossings``
     - closed: core_reset passes, and sign-off's crossings check passes on the final netlist
       of c6c447d
   * - DR-15
     - A truncated slice whose last decoded point has already left has no last beat left to
       carry the error flag, and a slice that fails on its first point has no beat at all.
     - medium
     - An error always ends the slice with one extra beat with ``m_axis_tlast``, ``error`` and
       ``no_point`` set and the cause in the tag.
     - bench ``errors``
     - closed: passes at commit 8065ca2 and in the sign-off run of c6c447d
