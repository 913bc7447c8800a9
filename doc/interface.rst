Cadair-FHTX interface
=====================

This page gives what is seen at the ports and in the registers of the
block ``fhtx``. It is written so that a testbench can be built from it alone.
Every number that verification needs is given here once. The reference model
in ``model/`` follows this page bit for bit.

Ports
-----

All ports are single-bit or packed vectors. Every functional input is
synchronous to the clock in the table, and every output changes only after an
edge of that clock. Bit 0 is the least significant bit.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     - .
     - 1.0 GHz reference clock from the chip PLL
   * - ``rst_n``
     - in
     - clk_core
     - chip reset, active low, synchronous
   * - ``clk_stop_req``
     - in
     - clk_core
     - request to stop the block's clocks
   * - ``clk_stop_ack``
     - out
     - clk_core
     - clocks are stopped
   * - ``s_grid_tdata[127:0]``
     - in
     - clk_div4
     - one tone: four layers of 16-bit I/Q
   * - ``s_grid_tvalid``, ``s_grid_tready``
     - in, out
     - clk_div4
     - AXI4-Stream handshake
   * - ``s_grid_tlast``
     - in
     - clk_div4
     - last tone of a symbol
   * - ``s_grid_tuser[1:0]``
     - in
     - clk_div4
     - bit 0 first tone of a symbol, bit 1 muted tone
   * - ``m_egress_tdata[127:0]``
     - out
     - clk_div4
     - one section word: four tones of one antenna port
   * - ``m_egress_tvalid``, ``m_egress_tready``
     - out, in
     - clk_div4
     - AXI4-Stream handshake
   * - ``m_egress_tlast``
     - out
     - clk_div4
     - last word of one port's run in a section
   * - ``m_egress_tuser[7:0]``
     - out
     - clk_div4
     - port number and section flags
   * - ``s_wt_tdata[63:0]``
     - in
     - clk_div2
     - weight packet beat
   * - ``s_wt_tvalid``, ``s_wt_tready``, ``s_wt_tlast``
     - in, out, in
     - clk_div2
     - AXI4-Stream handshake and packet end
   * - ``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - clk_div2
     - AXI4-Lite write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - clk_div2
     - AXI4-Lite write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - clk_div2
     - AXI4-Lite write response
   * - ``s_axil_araddr[11:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - clk_div2
     - AXI4-Lite read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - clk_div2
     - AXI4-Lite read data
   * - ``symbol_strobe``
     - in
     - clk_div2
     - one clk_div2 cycle high at each symbol boundary
   * - ``scan_clk``
     - in
     - .
     - 100 MHz test clock
   * - ``test_mode``, ``scan_en``
     - in
     - scan_clk
     - both 0 in mode func, both 1 in mode shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - scan chains, stitched after placement; ``scan_out`` is 0 in the RTL

The AXI4-Lite port has no protection signals (``AWPROT``, ``ARPROT``).
The neighbouring logic is expected to tie them off.

Clocks seen at the ports
------------------------

``clk_div2`` and ``clk_div4`` are made inside the block from ``clk_core``.
A port on a divided clock is timed against the neighbour's copy of that
clock, which is divided from the same PLL output and released from the same
reset, so the two are in phase. We number the core edges by a phase 0 to 3.
The first core edge after ``rst_n`` has been sampled high is phase 1. A rising
edge of clk_div2 follows each core edge of phase 0 and 2, and a rising edge of
clk_div4 follows each core edge of phase 0.

While ``rst_n`` is low the divided clocks stand still, high. The first rising
edge of clk_div2 follows the phase-2 edge after release, and the first rising
edge of clk_div4 follows the next phase-0 edge.

Resets and readiness
--------------------

After ``rst_n`` rises the block holds every VALID and READY output low for
``RESET_RELEASE_CYCLES`` = 16 core cycles, which is four clk_div4 periods.
Counting the edge that samples ``rst_n`` high as core edge 0, the datapath and
both divided domains leave reset together on the phase-0 edge 16. The READYs
rise only after the divided edges that follow edge 16, so the first transfer
can be accepted on the clk_div2 edge that follows core edge 18 and on the
clk_div4 edge that follows core edge 20. An AXI4-Lite request that is waiting
at the release is accepted on the clk_div2 edge that follows core edge 20,
because its READYs rise in the cycle after its VALIDs (Register file).
``rst_n`` must stay low for at least 4 core cycles.

During a soft reset every VALID and READY output of the affected paths is
low, with one exception: an egress beat that is already offered
(``m_egress_tvalid`` = 1 without ``m_egress_tready``) stays offered, with its
data unchanged, until it is accepted. ``rst_n`` resets the neighbours too, so
under ``rst_n`` every VALID and READY output is low at once. The AXI4-Lite port and the register
file are reset only by ``rst_n``.

Three soft resets are started by writing 1 to a bit of ``SOFT_RESET``. Each
lasts exactly ``SOFT_RESET_CYCLES`` = 32 core cycles (eight clk_div4 periods).
It starts on the first phase-0 edge at least 6 core cycles after the clk_div2
edge that accepts the write, so every domain enters it on the same edge, and it
ends on a phase-0 edge. Its bit reads 1 from the write's response until the reset has
ended. Writing 1 to a bit that is already 1 has no effect. Writing 0 has no
effect. Several bits may be written at once, and then start together.

The end edge still belongs to the reset: a read accepted on it returns 1 for
that bit, a write of 1 to that bit accepted on it starts no new reset (the bit
then reads 1 on the next clk_div2 edge too), and a ``SWAP.ARM`` written on it
is lost. The 32 cycles are cycles of the block's own clock, so a clock stop
during a soft reset lengthens it by the stop.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``rst_n``
     - everything, weights slot A active
     - bank and beam contents (not initialised)
   * - core datapath (bit 0)
     - grid port, ring and flags (both ends), scheduler, interpolator, lanes,
       corner turn, egress banks and the egress port, weight receiver,
       reconstruct, the next-slot mask and a pending swap
     - register file, active slot, bank and beam contents
   * - weight path (bit 1)
     - weight receiver, reconstruct, weight capture, the next-slot mask and a
       pending swap
     - register file, active slot, bank and beam contents, the whole grid and
       egress path
   * - grid and egress path (bit 2)
     - grid port, ring and flags (both ends), scheduler, interpolator,
       lanes, corner turn, egress banks and port, a pending swap
     - register file, active slot, next-slot mask, bank and beam contents,
       weight receiver

A reset that clears the weight receiver during a beam load leaves the rows of
that beam undefined until the beam is loaded again.

After a reset that clears the grid port, the port accepts tones
(``s_grid_tready`` = 1) and drops every tone until one with
``s_grid_tuser[0]`` = 1 opens a new frame. After a reset that clears the
egress port while a packet was open (a beat with ``m_egress_tlast`` = 0 was the
last one accepted), the port first sends one abort beat: ``m_egress_tdata`` =
0, ``m_egress_tlast`` = 1, ``m_egress_tuser`` with the open packet's port
number and bit 7 set, all other bits 0. No new section follows before it.

Grid stream
-----------

Each beat is one tone. Layer ``l`` (0 to 3) is in ``s_grid_tdata[32l+31:32l]``,
with I in the low 16 bits and Q in the high 16 bits, both two's complement.

A frame is one symbol of ``L`` = 12 x ``NPRB`` tones, with ``NPRB`` taken
from ``CONFIG`` when the frame opens. A beat with ``s_grid_tuser[0]`` = 1
while no frame is open opens a frame, and that tone is tone 0. The frame
closes after tone ``L`` - 1. Tones outside a frame are accepted and dropped,
and each dropped tone counts in ``ERR_DROP``. Inside a frame:

- ``s_grid_tuser[0]`` = 1 on a tone other than tone 0 counts in ``ERR_GRID``.
  The tone is taken as an ordinary tone.
- ``s_grid_tlast`` must be 1 exactly on tone ``L`` - 1. A missing or early
  ``s_grid_tlast`` counts once in ``ERR_GRID`` for each such beat. Framing
  follows ``L``, not ``s_grid_tlast``.
- ``s_grid_tuser[1]`` = 1 mutes the tone: its eight antenna samples are 0.

The grid port holds ``s_grid_tready`` low while the ring is full, during a
clock stop, and during any reset that clears it.

Weight stream
-------------

A weight packet is a header beat followed by data beats, and its last beat
carries ``s_wt_tlast`` = 1. The type is in ``s_wt_tdata[63:60]``. A complex
weight is 24 bits: I in bits 11:0 and Q in bits 23:12, both two's complement.

.. list-table::
   :header-rows: 1

   * - Type
     - Header fields
     - Data beats
   * - 1, beam load
     - beam ``b`` in ``[4:0]``
     - 16 beats; beat ``2p+h`` (port ``p`` 0 to 7, half ``h`` 0 or 1) holds
       the weight of layer ``2h`` in ``[23:0]`` and of layer ``2h+1`` in
       ``[47:24]``
   * - 2, subband update
     - subband ``s`` in ``[5:0]``, beam ``b`` in ``[12:8]``, exponent ``e`` in
       ``[19:16]``
     - 8 beats; beat ``p`` holds, for layer ``l``, ``dI`` in ``[12l+5:12l]``
       and ``dQ`` in ``[12l+11:12l+6]``, both 6-bit two's complement

Bits that the table does not name are ignored. A beam load writes the 12-bit
rows of beam ``b`` into the beam bank. A subband update rebuilds, for each port
``p`` and layer ``l``, the weight of subband ``s`` in the next slot::

    w_I = sat12(beam_I[b][p][l] + (dI << e))
    w_Q = sat12(beam_Q[b][p][l] + (dQ << e))

The shift is arithmetic on the sign-extended difference, and ``sat12`` clips to
-2048 and 2047. A packet sees every beam row written by earlier packets in
stream order.

A packet is malformed when its type is not 1 or 2, when ``s`` is not below the
configured subband count ``S`` = ceil(``NPRB`` / 8), or when ``s_wt_tlast`` is
not exactly on its last beat. Each malformed packet counts once in ``ERR_WT``.

- A bad type or subband drops the packet up to and including the beat with
  ``s_wt_tlast`` = 1.
- An early ``s_wt_tlast`` ends the packet. Rows already sent stay written,
  and an update so cut short does not count as written. On beat ``2p`` of a
  beam load it writes layers 0 and 1 of port ``p`` and leaves layers 2 and 3
  of that port as they were.
- A packet whose last beat lacks ``s_wt_tlast`` is complete at that beat.
  The beats that follow are dropped up to and including the next one with
  ``s_wt_tlast`` = 1.

Slots and the swap
------------------

There are two weight slots, A and B. The array reads the active slot, and
subband updates write the other one, the next slot. A mask records which
subbands of the next slot have been written since the last flip. The next
slot is full when subbands 0 to ``S`` - 1 are all written, with ``S`` from the
``NPRB`` in ``CONFIG`` now: a write that changes ``S`` judges the mask again,
except while a swap is pending, when ``FULL`` and the stream hold of rule 1
stay as they are until the flip.

1. The beat that completes the next slot is the last beat of the last missing
   subband update. From the cycle after it is accepted, ``s_wt_tready`` stays
   low until the next flip, so that no later update overwrites a full slot
   before it is used. Beam loads wait too.
2. ``SWAP.FULL`` rises exactly four clk_div2 cycles after the completing beat is
   accepted, when its last row has left the reconstruct pipeline. A strobe or a
   read sees the value from before its own edge, so a strobe on the edge where
   ``FULL`` rises still sees 0. After a ``CONFIG`` write that changes ``S``
   with no swap pending, the mask is judged against the new ``S`` from the
   third clk_div2 edge after the edge that accepts the write. If it no longer
   covers ``S``, the stream hold and ``FULL`` fall on that edge, which opens
   the stream for the missing subbands, and a strobe then is refused (rule 4).
   If it now covers ``S``, the hold rises on the first edge from then on
   that accepts a packet's last beat (``s_wt_tlast`` = 1) or that accepts no
   beat while no packet is open. A packet that starts on that third edge is
   therefore received in full before the hold. ``FULL`` rises on the edge
   after the hold, or later if an update row is still in the reconstruct
   pipeline, as after the completing beat. The one packet that the hold
   can stop part way is the dropped rest of an update whose last beat
   lacks ``s_wt_tlast`` and completes the slot: its beats are dropped after
   the flip.
3. A write of 1 to ``SWAP.ARM`` arms the swap. A ``symbol_strobe`` sampled on
   the same clk_div2 edge as the write is accepted does not see this arm.
   From version 3, a write with ``SWAP.DISARM`` = 1 and ``ARM`` = 0 withdraws
   the arm, and a write with both bits set arms, as ``ARM`` alone does. A
   strobe sampled on the edge where the disarm is accepted still takes the
   arm from before that edge, as rule 4 says. A later strobe is not armed, so
   it is neither taken nor counted in ``ERR_SWAP``. A disarm never withdraws
   a pending swap, and it has no effect when the swap is not armed.
4. A ``symbol_strobe`` while armed clears the arm. If ``SWAP.FULL`` is 1, no
   swap is pending and the slot is still full on the edge on which the strobe
   acts, a swap becomes pending. Otherwise the swap is refused and
   ``ERR_SWAP`` counts it. A strobe sampled on the edge that accepts a
   ``CONFIG`` write, or on the next, therefore judges the slot against the
   old ``S``, and one sampled from the second edge after it against the new.
   After a write that lowers ``S`` and so fills the slot, ``FULL`` rises on
   the fourth edge after the write at the earliest, so a read sees it and a
   strobe can make the swap pending from the fifth. The mask and every
   written row stay, so the sender
   can complete the slot and arm again. The strobe acts on the clk_div2 edge
   after the one that samples it, so a read sees its effect on ``ARMED`` and
   ``PENDING`` from the second clk_div2 edge after the sampling edge.
5. A pending swap applies to the first frame whose first tone is accepted on a
   clk_div4 edge at least 4 ns after the clk_div2 edge that samples the
   strobe. A frame opened earlier keeps the old slot.
6. The slot flips when the array reaches tone 0 of that frame. Every sample of
   the frame, and none before it, uses the new slot. The mask then clears,
   ``SWAP.FULL`` and ``SWAP.PENDING`` fall and ``s_wt_tready`` rises again.
   A read on the clk_div2 edge on which ``PENDING`` and ``FULL`` fall
   already shows the new ``ACTIVE``.

A driver raises ``NPRB`` across a multiple of 8 only while ``SWAP.ARMED`` and
``SWAP.PENDING`` read 0. A strobe sampled on the write's edge or the next
still takes the slot as full for the old ``S``, and a pending swap keeps its
slot, whose subbands from the old ``S`` on then hold what they held before.

A reset that clears a pending swap also drops the strobe that made it and
clears ``SWAP.ARMED``. A swap stays pending until the array reaches tone 0 of
the tagged frame, so a weight path reset in that time clears it even when the
tagged frame is already in the ring: that frame and the ones after it use the
old slot. The
bits ``SWAP.PENDING`` and ``SWAP.ACTIVE`` show the state.

Precoding
---------

For tone ``t`` of a frame, antenna port ``p`` and layer sample ``x_l`` (16-bit
I/Q), the block sends::

    acc  = sum over l of x_l * w[p][l](t)           complex, exact
    y    = sat16((acc + round) >>> SHIFT)           for I and Q each

where ``round`` is 2 to the power ``SHIFT`` - 1 when ``SHIFT`` > 0 and 0 when
``SHIFT`` = 0, ``>>>`` is an arithmetic shift, and ``sat16`` clips to -32768 and
32767. The complex product is ``(xI wI - xQ wQ) + j (xI wQ + xQ wI)``.

Clipped samples
~~~~~~~~~~~~~~~

``ERR_SAT`` counts the antenna samples that ``sat16`` clips, that is those
for which ``(acc + round) >>> SHIFT`` lies outside -32768 to 32767 for I, for
Q or for both. A sample counts once, however many of its parts clip. The
samples of a muted tone are 0 and never count. For example, a tone whose
layers all hold I = Q = 32767, with every weight 2047 + j0 and ``SHIFT`` = 0,
clips in I and Q on every port and adds 8.

A sample counts when it enters the corner turn, which happens for every
sample of every tone that a frame accepts, before the first word of the
sample's section leaves the egress port. The counted samples are added to
``ERR_SAT`` on clk_div2 edges, at most two on one edge. Once the egress port
has sent the last word of a frame, a read that is accepted after that
handshake returns a count that includes every clipped sample of the frame,
unless a clear was accepted while the frame was in flight.

How far the datapath runs behind the grid port depends on the ring fill, so
the outcome of a clear or a read during traffic is given as bounds. After a
clear accepted on a clk_div2 edge, the count includes every clipped sample of
the tones that the grid port accepts after that edge, and none of the samples
of words that the egress port sent before it. Where the other samples fall is
free, except that a clear loses at most two samples that were on their way to
the counter on its own edge. A read returns the count from before its edge,
which likewise includes the samples of every word sent before that edge and
none of the tones accepted after it.

A soft reset that clears the core datapath or the grid and egress path
(``SOFT_RESET`` bit 0 or bit 2) cuts the frame in flight. Its samples that
entered the corner turn before the reset took hold have counted, and the rest
never count, even though the reset discards them. For a cut frame, the count
therefore lies between the clipped samples of the words that the egress port
sent for it and the clipped samples of all tones that the grid port accepted
for it. An abort beat changes nothing, since its packet's samples have already
counted. Soft resets never clear ``ERR_SAT`` and lose no count already made,
and the weight path reset (bit 1) does not touch it. Only ``rst_n`` and a
write clear it: after ``rst_n`` it reads 0, whatever the frame in flight had
counted.

The weight ``w[p][l](t)`` is interpolated between the subband centres at
tones 48 + 96 ``s``. With ``S`` subbands and ``ws`` the active slot's weight of
subband ``s``:

- For ``t`` < 48, ``w`` = ``w0``.
- Otherwise let ``s`` = (``t`` - 48) div 96 and ``k`` = (``t`` - 48) mod 96.
  If ``s`` + 1 > ``S`` - 1, ``w`` = ``w[S-1]``. Otherwise, for I and Q
  separately::

      frac = (256 k + 48) div 96                   0 to 253
      w    = ws + ((w(s+1) - ws) * frac + 128) >>> 8

The result always lies between ``ws`` and ``w(s+1)``, so it fits in 12 bits.

Egress stream
-------------

A section is one subband of a frame: tones 96 ``s`` to 96 ``s`` + 95, or up to
the end of the frame for a partial last subband. It has ``G`` words a port,
``G`` = 24 or, for a partial last subband, 3 x (``NPRB`` mod 8). The egress
port sends each section port by port: port 0 words 0 to ``G`` - 1, then port 1,
and so on to port 7. Word ``g`` of port ``p`` holds tones 96 ``s`` + 4 ``g`` to
96 ``s`` + 4 ``g`` + 3, tone ``j`` of the four in ``m_egress_tdata[32j+31:32j]``,
with I in the low half and Q in the high half.

``m_egress_tlast`` is 1 on word ``G`` - 1 of each port, so each port's run is one
packet. While ``m_egress_tvalid`` is 0, ``m_egress_tlast`` and
``m_egress_tuser`` are 0. ``m_egress_tuser`` is the same on every beat of a packet:

.. list-table::
   :header-rows: 1

   * - Bits
     - Meaning
   * - 2:0
     - antenna port
   * - 3
     - first section of the frame (subband 0)
   * - 4
     - last section of the frame
   * - 5
     - short section (``G`` < 24)
   * - 6
     - active slot used for the section, 0 for A and 1 for B
   * - 7
     - abort beat (see Resets and readiness)

Register file
-------------

Registers are 32 bits wide at word addresses, and all 12 address bits are
decoded. Write strobes are ignored: a write sets every bit of the register. A
read of an address that the table does not list, unaligned ones included,
returns 0 with ``SLVERR``, and so does a write, which then changes nothing. A
write to ``ID`` or ``STATUS`` returns ``OKAY`` and changes nothing. Fields not
listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - ``[31:16]`` 0x4658, ``[7:4]`` ``N_CMUL``, ``[3:0]`` ``VERSION``
     - .
   * - 0x004
     - ``CONFIG``
     - RW
     - ``[8:0]`` ``NPRB`` (1 to 288), ``[19:16]`` ``SHIFT``
     - ``NPRB`` 273, ``SHIFT`` 11
   * - 0x008
     - ``SWAP``
     - W1, RO
     - write ``[0]`` ``ARM``, ``[1]`` ``DISARM`` (version 3); read ``[0]``
       ``ARMED``, ``[1]`` ``PENDING``, ``[2]`` ``ACTIVE`` (1 for B), ``[3]``
       ``FULL`` (next slot full)
     - 0
   * - 0x00C
     - ``SOFT_RESET``
     - W1, RO
     - ``[0]`` core datapath, ``[1]`` weight path, ``[2]`` grid and egress
       path; reads 1 while active
     - 0
   * - 0x010
     - ``STATUS``
     - RO
     - ``[0]`` ring empty, ``[1]`` frame open, ``[2]`` egress banks empty
     - .
   * - 0x020
     - ``SYMBOLS``
     - RO, W clears
     - ``[15:0]`` count of ``symbol_strobe`` pulses, wraps. Strobes during a
       clock stop are added after the clocks resume, one per clk_div2 cycle
       and at most 65,535 from one stop
     - 0
   * - 0x024
     - ``ERR_SWAP``
     - RO, W clears
     - ``[15:0]`` refused swaps
     - 0
   * - 0x028
     - ``ERR_GRID``
     - RO, W clears
     - ``[15:0]`` framing errors in a frame
     - 0
   * - 0x02C
     - ``ERR_DROP``
     - RO, W clears
     - ``[15:0]`` tones dropped outside a frame
     - 0
   * - 0x030
     - ``ERR_WT``
     - RO, W clears
     - ``[15:0]`` malformed weight packets
     - 0
   * - 0x034
     - ``ERR_STOP``
     - RO, W clears
     - ``[15:0]`` strobes during a clock stop
     - 0
   * - 0x038
     - ``ERR_ABORT``
     - RO, W clears
     - ``[15:0]`` abort beats sent
     - 0
   * - 0x03C
     - ``ERR_SAT``
     - RO, W clears
     - ``[15:0]`` antenna samples clipped by ``sat16`` (version 2)
     - 0

``VERSION`` is 1 in releases 1.0 and 1.1, 2 in releases 1.2 and 2.0, which
add ``ERR_SAT``, and 3 from release 2.1, which adds ``SWAP.DISARM``. A driver
reads ``ERR_SAT`` only where ``VERSION`` is 2 or more: at version 1 the
address 0x03C returns 0 with ``SLVERR``. Before version 3 a write to
``SWAP`` ignores bit 1, so a disarm there leaves the arm standing. A driver
that must withdraw an arm checks ``VERSION`` first.

Error counters stop at 0xFFFF. A write of any value to a counter clears it. A
write of ``CONFIG`` with ``NPRB`` outside 1 to 288 returns ``SLVERR`` and
changes nothing. A frame uses the ``NPRB`` and ``SHIFT`` written by the last
``CONFIG`` write accepted on a clk_div2 edge before the clk_div4 edge that
accepts its first tone: its length, sections, ``m_egress_tuser``,
interpolation and shift all follow those values. A write accepted on that
edge or later, also while the frame is in the ring or in the array, acts
from the next frame that opens after it. The weight stream checks a
header's subband against the new ``S`` from a header accepted on the second
clk_div2 edge after the write.

The write channel accepts an address and its data together: ``s_axil_awready``
and ``s_axil_wready`` rise together, in the cycle after both VALIDs are high,
and ``s_axil_bvalid`` follows in the next cycle. ``s_axil_bresp`` and
``s_axil_rresp`` are 0 while their VALID is 0. ``s_axil_arready`` rises in the
cycle after ``s_axil_arvalid``, and ``s_axil_rvalid`` follows. One write and one
read may be outstanding at a time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write and read of one register accepted on the same edge
     - the read returns the value from before the write
   * - write to a counter on the edge where it counts
     - the counter reads 0 afterwards, and that event is lost; for
       ``ERR_SAT`` every sample added on that edge (at most two) is lost
   * - read of a counter accepted on the edge where it counts
     - the read returns the value from before the edge
   * - beam load after an update of the same beam, or the reverse
     - stream order: each packet sees every earlier packet's rows
   * - ``SWAP.ARM`` write and ``symbol_strobe`` on one edge
     - the strobe does not see the arm (rule 3 above)
   * - a second armed strobe while a swap is pending
     - refused, counted in ``ERR_SWAP``
   * - a second armed strobe that acts on the edge of the flip
     - refused, counted in ``ERR_SWAP``; ``ARMED`` and ``PENDING`` read 0
       afterwards
   * - ``SWAP.DISARM`` write while armed, no strobe on that edge
     - ``ARMED`` reads 0 from the next edge; the next strobe is not taken,
       sets no ``PENDING`` and adds nothing to ``ERR_SWAP``
   * - ``SWAP.DISARM`` write and ``symbol_strobe`` on one edge, armed
     - the strobe takes the arm from before the edge: the swap becomes
       pending, or is refused and counted, as rule 4 says; ``ARMED`` reads 0
       afterwards
   * - ``SWAP.DISARM`` write and ``symbol_strobe`` on one edge, not armed
     - no effect: nothing becomes pending and nothing is counted
   * - ``SWAP.DISARM`` write on the edge after a strobe was sampled
     - that strobe has taken the arm already; the disarm changes nothing
   * - ``SWAP.DISARM`` write while a swap is pending
     - the pending swap stays and flips the slot as rule 6 says; an arm
       written after the swap became pending and before the disarm is
       withdrawn, so the next strobe is neither refused nor counted
   * - ``SWAP.DISARM`` write while not armed
     - no effect
   * - ``SWAP`` write with ``ARM`` and ``DISARM`` both 1
     - the same as ``ARM`` alone, on a strobe's edge too: that strobe takes
       the arm from before the edge, and the new arm stands after it
   * - ``SWAP`` write (``ARM`` or ``DISARM``) accepted from a ``SOFT_RESET``
       write up to the end edge of that reset, the end edge included
     - ``OKAY``, and ``ARMED`` reads 0 once the reset has ended: an arm
       written then is lost
   * - ``SWAP.DISARM`` write followed at once by a ``SOFT_RESET`` write of
       any bit, or by ``rst_n`` in the next cycle
     - the disarm acts on its own edge; the reset then clears ``ARMED`` and
       any pending swap as the reset table says, and the disarm adds nothing
   * - soft reset during traffic
     - as the reset table says; transfers already accepted on a cleared path
       are lost, an offered egress beat completes. A transfer accepted on the
       start edge is lost with the path, and whether it counts in
       ``ERR_DROP`` or ``ERR_WT`` is free
   * - armed ``symbol_strobe`` between a ``SOFT_RESET`` write and the end of
       that reset
     - a strobe sampled before the reset's start edge acts as rule 4 says,
       and a swap that it makes pending is then cleared by the reset. From
       the start edge to the end edge a strobe is neither taken nor counted
       in ``ERR_SWAP``
   * - soft reset write while that reset is active
     - no effect
   * - ``clk_stop_req`` while a transfer is pending
     - the offered egress beat and the AXI4-Lite response complete before
       ``clk_stop_ack``. No transfer is accepted later than 8 core cycles
       after the edge that samples the request (Clock stop)
   * - ``clk_stop_req`` during a soft reset, or a soft reset during a stop
       request
     - the stop acts as without the reset. A READY can rise at the reset's
       end only within the 8 core cycles after the edge that samples the
       request, in which any port may still accept a transfer (Clock stop),
       and ``clk_stop_ack`` rises as that section says. The reset's remaining
       cycles run once the clocks resume
   * - ``symbol_strobe`` during a stop
     - not seen by the swap logic; counted in ``ERR_STOP``
   * - clipped samples on their way to ``ERR_SAT`` when the clocks stop
     - added after the clocks resume; a stop loses none
   * - ``CONFIG`` write and a frame's first tone on the same edge
     - the frame takes the old ``NPRB`` and ``SHIFT``; a write accepted on
       the clk_div2 edge 2 core cycles before the first tone is taken by
       that frame

Clock stop
----------

The root gate stops every clock of the block but the logic that runs the stop.
When ``clk_stop_req`` rises, the block lowers every READY, waits until an offered
egress beat and a pending AXI4-Lite response have been accepted, holds every
VALID low, closes the gate after a phase-3 edge and then raises
``clk_stop_ack``. When ``clk_stop_req`` falls, the gate opens so that the first
edge to pass is a phase-0 edge of a reference counter that never stops, and
``clk_stop_ack`` falls with it. A stop therefore lasts a whole number of clk_div4
periods, the divided clocks stand still low during it, and they come back in
phase with the neighbours'.
Traffic resumes where it stopped: an open egress packet continues.
``clk_stop_req`` must stay high until ``clk_stop_ack`` has risen, and low until
it has fallen.

A port can accept a transfer on an edge of its own clock up to 8 core cycles
after the edge that samples ``clk_stop_req`` high, and on none later. A
request sampled less than 14 core cycles after the edge on which
``clk_stop_ack`` fell, or after the edge that sampled ``rst_n`` high, is taken
as if it had been sampled on the 14th edge after that one, and the 8 cycles
count from there. With no transfer pending, ``clk_stop_ack`` then rises on
the 32nd. Every READY that its own rules allow is high again at most 4 core
cycles after the edge on which ``clk_stop_ack`` falls.

Throughput and latency
----------------------

The array makes ``N_CMUL`` / 4 antenna samples per core cycle. ``N_CMUL`` is 3 or
4, default 4, and reads in ``ID``. Sustained egress of back-to-back 273-PRB
symbols is at least 734 samples per 1000 core cycles when the grid and egress
streams never stall.
