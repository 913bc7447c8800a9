Cadair-FHTX specification
=========================

Cadair-FHTX is the transmit precoder of one 100 MHz carrier. For every tone it
takes four layer samples from the grid stream, multiplies them by an 8x4
complex precoder that is interpolated across tones, and sends eight
antenna-port samples to the framer in antenna-port order. Precoders are set per
8-PRB subband and arrive as small updates against stored reference beams. The
block is one flat level, ``fhtx``, on ASAP7 with about 55,000 standard cells
at N = 4 and nine SRAM macros, and its array runs at 1.0 GHz.

What the ports and registers show is fixed by the interface page (Cadair-FHTX
interface), and the RTL and the testbench follow it exactly. This page explains
how the block meets it and derives the floorplan, the clocking and the budgets.
Both macros have a typical Liberty view only, so every figure that rests on
them is an estimate and carries a 10% derate.

Data flow
---------

A tone enters on the grid port as one 128-bit beat on clk_div4 and is written
into the ingress ring, two two-port 64x64 register files used side by side as
one 64x128 ring. With the tone the grid port writes its flags (first tone,
mute, end of symbol and the swap tag) into the register that launches the write
pointer, so the flags and the pointer cross to clk_core together. The core
keeps its own 64-entry flag array and fills the entry that each new pointer
value covers. The grid port can write at most one entry per clk_div4 cycle and
the core captures the pointer once per clk_div4 period, so the core sees every
pointer value and the flags of every entry.

The scheduler walks a symbol in groups of four tones. For each group it issues
the four tones of port 0 in consecutive cycles, then those of port 1, and so on
to port 7, so one section word (four tones of one port) is finished every four
issues. Every issue reads the ring, which means a tone is read eight times, and
the group's entries are freed after the port-7 reads. A group never straddles a
subband centre, because the centres lie at tone 48 + 96 s.

Ahead of the ring read, the interpolator reads subbands s and s+1 of the active
slot in one cycle. The two always lie in different banks (even and odd), and
the pair is read once per port and tone group. The interpolator forms the
weight of each tone between the two centres, and the slot bit travels with the
pair read so that weights and samples meet at the lanes in step.

The multiply array has ``N_CMUL`` lanes. Each lane is a complex
multiply-accumulate (16-bit sample by 12-bit weight) that takes one antenna
sample's four layers over four cycles and then rounds and saturates the sum to
16-bit I/Q. The lanes start one cycle apart, so the array makes ``N_CMUL`` / 4
samples a cycle with the same structure at N = 3 and N = 4. The corner turn
packs four consecutive samples of one port into a section word and writes it
into one of two egress banks. A section is one subband (96 tones, 24 words a
port, 192 words). The egress port reads a full bank port by port while the core
fills the other one, and the section's length and flags cross with the bank.

.. list-table:: Units
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_grid_port``
     - ``fhtx_grid_port``
     - clk_div4
     - AXI4-Stream slave, framing, ring write side, write pointer and flags,
       swap tag on the first tone of a frame
   * - ``u_core``
     - ``fhtx_core``
     - clk_core
     - ring read, flag array, frame configuration queue, scheduler,
       interpolator, lanes, weight bank control, corner turn, active slot
   * - ``u_wt_rx``
     - ``fhtx_wt_rx``
     - clk_div2
     - weight packet parser, beam bank control, reconstruct, next-slot mask,
       swap arm and pending state, ``s_wt_tready``
   * - ``u_egress``
     - ``fhtx_egress``
     - clk_div4
     - egress bank muxing, AXI4-Stream master with skid buffer, abort beat
   * - ``u_regfile``
     - ``fhtx_regfile``
     - clk_div2
     - AXI4-Lite slave, registers and error counters
   * - ``u_clocking``
     - ``fhtx_clocking``
     - clk_core, ungated
     - root gate, dividers, test clock muxes, stop handshake
   * - ``u_reset``
     - ``fhtx_reset_seq``
     - clk_core
     - ``rst_n`` sequencing, soft resets, the port hold flag

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Clock
     - Contents
   * - ``u_ingress_rf0``, ``u_ingress_rf1``
     - fakeregfile_64x64
     - write clk_div4, read clk_core
     - tone ring, layers 0-1 and 2-3
   * - ``u_beam_bank``
     - fakeram_256x128
     - clk_div2
     - 32 reference beams by 8 ports, one 96-bit row a word
   * - ``u_wbank_a_even``, ``u_wbank_a_odd``, ``u_wbank_b_even``,
       ``u_wbank_b_odd``
     - fakeram_256x128
     - clk_core
     - slot A and slot B weights, word (subband / 2) x 8 + port
   * - ``u_egress_bank0``, ``u_egress_bank1``
     - fakeram_256x128
     - clk_div4
     - corner-turn sections, word port x 24 + word

A read of fakeram_256x128 takes 218 ps at typical and 240 ps with the derate,
so its read data go straight into a register beside the macro.

Weights and the slot swap
~~~~~~~~~~~~~~~~~~~~~~~~~

A beam load writes 12-bit rows into the beam bank. A subband update reads the
stored beam row, adds each 6-bit difference shifted by the subband's exponent,
saturates to 12 bits and sends one 96-bit row per port to the next slot of the
weight banks. The reconstruct pipeline has a fixed length, so ``SWAP.FULL``
rises exactly four clk_div2 cycles after the beat that completes the slot,
when the last row has left reconstruct. Every configured subband must be
rewritten in every slot, because the banks alternate and a subband skipped in
one slot would come back two slots old. The next-slot mask enforces this. The
receiver compares the mask with the subband count of the current ``CONFIG``
on every cycle, so a change of ``NPRB`` that adds a subband empties the slot
again and one that drops a subband can fill it. A verdict that fills the slot
raises the stream hold only between packets, because a hold in mid-packet
would let a flip split the packet's rows over two slots. ``SWAP.FULL`` needs
the hold, the mask's verdict and no update row before reconstruct, which for
the completing update is the time its last row needs through reconstruct. A
strobe makes the swap pending only if the slot is still full on the edge on
which it acts. Once a swap is pending, the hold and ``FULL`` stay as they are
until the flip, because the slot is committed.

The swap follows rules 1 to 6 of the interface page. In short, the completing
beat closes ``s_wt_tready`` until the flip (rule 1), ``SWAP.FULL`` follows four
cycles later (rule 2), an armed strobe makes the swap pending only if the slot
is full (rules 3 and 4), the grid port tags the first frame opened at least 4
ns after the strobe's sampling edge (rule 5), and the scheduler flips the slot
when it reaches tone 0 of that frame (rule 6).

The swap tag goes through the grid port because that ties the swap to a frame.
An earlier version of the architecture sent a token behind the last row through
the weight crossing, and the scheduler flipped at the first tone 0 that it read
after the token. The scheduler runs up to 64 tones behind the grid port,
depending on the ring fill and on egress stalls, so the same strobe could land
on symbol n with a full ring and on symbol n + 1 with an empty one. With the
tag on the frame's first ring entry, the flip point depends only on when the
grid port accepted that tone. The rows no longer need a token to stay ahead of
the flip, because a swap can only be pending once ``SWAP.FULL`` is 1, and by
then every row has left reconstruct.

As an example, take ``NPRB`` = 273, so S = 35, with slot A active and a full
ring at the end of symbol 13. Times are in ns, and a phase-0 core edge falls at
10,200.

.. list-table:: Swap example
   :header-rows: 1

   * - Time
     - Event
   * - 10,000
     - The last beat of the update for subband 34, the last missing one, is
       accepted. ``s_wt_tready`` is low from the next cycle.
   * - 10,008
     - ``SWAP.FULL`` rises. The last row is in the crossing and reaches
       bank B-even (subband 34 is even) within 3 ns.
   * - 10,100
     - The host writes ``SWAP.ARM``.
   * - 10,202
     - A clk_div2 edge (after a phase-2 core edge) samples ``symbol_strobe``.
       The swap is armed and the slot is full, so it becomes pending.
   * - 10,204
     - A tone 0 accepted on this clk_div4 edge would keep slot A, since it is
       only 2 ns after the strobe.
   * - 10,208
     - The first clk_div4 edge at least 4 ns after the strobe. Symbol 14's
       tone 0 is accepted here and its ring entry carries the swap tag.
   * - about 10,720
     - The array has finished symbol 13's last 64 tones (512 samples at N = 4)
       with slot A and reaches the tagged entry. The slot flips to B, the mask
       clears, ``SWAP.FULL`` and ``SWAP.PENDING`` fall and ``s_wt_tready``
       rises.

Every section of symbol 14 then carries ``m_egress_tuser[6]`` = 1. If symbol
14's tone 0 had arrived at 10,204, it would have kept slot A and symbol 15
would be the first on slot B, whatever the ring fill.

Throughput
~~~~~~~~~~

A 273-PRB symbol has 3276 tones, which gives 26,208 antenna samples on eight
ports. At 28,000 symbols a second (30 kHz subcarrier spacing) that is 734 M
samples/s, the rate the block must sustain. The array makes N / 4 samples a
core cycle, so N = 4 gives a peak of 1000 samples per 1000 core cycles and N =
3 gives 750. The egress port moves one four-sample word per clk_div4 cycle,
which also is 1000 per kcycle.

A single symbol measured from its first grid beat reads lower than the array's
rate. At N = 3 it takes about 35,700 cycles, which is 733.4 per kcycle, because
the window also holds the ring and pipeline fill and the drain of the last
section. The sustained-workload run therefore sends at least four back-to-back
273-PRB symbols with both streams never stalled, and counts the samples
delivered between the first egress beat of the second symbol and that of the
last one. Both ends of that window fall at the same point of a symbol in
steady state, so fill and drain cancel. The figure is printed, rounded down,
as ``FIGURE egress_samples_per_kcycle`` and must be at least 734. Latency is
printed as a figure of its own.

The sustained rate still lies below the array's, because the scheduler
starts a section only when the egress bank that it will fill has been
drained, and the egress port takes 768 core cycles to drain a full section
(192 words, one per clk_div4 cycle). Counted from the RTL, two waits remain
in every symbol:

- The last section of a 273-PRB symbol is short (12 tones, 24 words), so the
  first section of the next symbol waits for the bank of the last full
  section to drain. This costs 672 core cycles a symbol at N = 4 and 668 at
  N = 3.
- At N = 4 the array fills a full section in the same 768 cycles that the
  egress port takes to drain one, so the round trip of a bank (the pipeline
  to the corner turn, the fill report to clk_div4 and the drain report back)
  is not hidden. Every second section waits 28 cycles for its bank, 17 times
  a symbol. At N = 3 a full section takes 1024 cycles to fill, and its bank
  is back in time.

A symbol of 26,208 samples therefore takes 27,356 core cycles at N = 4 and
35,612 at N = 3, which is 958.0 and 735.9 samples per 1000 core cycles. The
workload run reads 958 at N = 4 and 735 at N = 3. At N = 3 the block
sustains 1.9 samples per kcycle, or 0.26%, more than the required 734.

Clocks
------

All functional clocks come from the ``clk_core`` pin through one root gate, so
the divided clocks are synchronous and edge-aligned with the core. The divider
flops run on the gated core clock, and each of the three clocks then passes a
test mux that selects ``scan_clk`` in mode shift.

::

   clk_core pin -- u_root_gate (ICGx2 SLVT) --+-- u_core_mux (AO22x2 SLVT) --> clk_core tree
                                              +-- div2_q (DFF SLVT) -- u_div2_mux --> clk_div2 tree
                                              +-- div4_q (DFF SLVT) -- u_div4_mux --> clk_div4 tree
   scan_clk pin ------------------------------- second input of each test mux

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - clk_core
     - 1.0 ns
     - array, scheduler, interpolator, weight banks, ring read side, phase
       counter
   * - clk_div2
     - 2.0 ns
     - weight receiver, reconstruct, beam bank, register file, strobe register
   * - clk_div4
     - 4.0 ns
     - grid port, ring write side, egress banks, egress port
   * - scan_clk
     - 10 ns
     - every flop and macro in mode shift

The core edges are numbered by a phase 0 to 3, kept by a phase counter on the
core tree that runs in lockstep with the dividers. A rising edge of clk_div2
follows each core edge of phase 0 and 2, and one of clk_div4 follows each
phase-0 edge, one divider clock-to-Q late.

Crossings
~~~~~~~~~

Every path between clk_core, clk_div2 and clk_div4 is timed, and none is a
false path. A register that launches into another clock is named ``xo_<what>``
and a register that captures with a phase enable is named ``xi_<what>``. Only
wires lie between them, except where an event count is added to a counter
within the setup that the rule gives (``xo_stop_event``, ``xo_sat_events``). Each rule has an assertion in the module that owns the
register. Times below count from a phase-0 core edge at 0 ns. The hold relation
is the time from the launch edge to the capture edge that must not see the new
value, so a negative figure is margin.

.. list-table:: Crossing rules
   :header-rows: 1

   * - From, to
     - Launch
     - Capture
     - Setup
     - Hold
     - Latency
     - Used for
   * - clk_div2 to clk_core
     - any clk_div2 edge (0 ns)
     - core register enabled at phase 1 or 3, loading on the core edge that
       coincides with the next clk_div2 edge (2 ns)
     - 2 ns
     - 0 ns
     - 2 cycles
     - weight rows, soft reset requests
   * - clk_div4 to clk_core
     - any clk_div4 edge (0 ns)
     - core register enabled at phase 3, loading on the next phase-0 edge
       (4 ns)
     - 4 ns
     - 0 ns
     - 4 cycles
     - ring write pointer, flags and a frame's configuration, drain toggles
   * - clk_core to clk_div2
     - core register enabled at phase 0 or 2, changing on phase-1 and phase-3
       edges (1 ns)
     - next clk_div2 edge (2 ns)
     - 1 ns
     - -1 ns
     - 1 to 2 cycles
     - active slot, flip toggle, status, resets, clipped samples
   * - clk_core to clk_div4
     - core register enabled at phase 1, changing on phase-2 edges (2 ns)
     - next clk_div4 edge (4 ns)
     - 2 ns
     - -2 ns
     - 2 to 5 cycles
     - section word, fill toggles, bank words and flags, free pointer,
       resets
   * - clk_div2 and clk_div4
     - any edge
     - next edge of the other clock
     - 2 ns
     - 0 ns
     - one edge
     - swap pending and grid error events, as plain synchronous paths

A signal into a divided clock changes half a divided period before the capture
edge, so setup and hold each get half a divided period. A divided clock arrives
later than clk_core, and a zero-cycle hold check in that direction would need
hold buffers on every bit. Between clk_div2 and clk_div4 a one-cycle clk_div2
pulse can be missed and a one-cycle clk_div4 pulse is seen twice, so events
cross there as levels or toggles.

Clock stop
~~~~~~~~~~

The root gate stops every clock of the block except the few flops on the
ungated clock that run the stop: the gate control, ``clk_stop_ack``, a
reference phase counter that never stops, and the flop that catches a strobe
during a stop. A stop is a handshake. The example below starts with
``clk_stop_req`` sampled high on ungated edge 0. The cycle counts other than
the phase alignment depend on the traffic.

.. list-table:: Stop example
   :header-rows: 1

   * - Ungated edge
     - Phase
     - Event
   * - 0
     - 0
     - ``clk_stop_req`` sampled high. The core stop level rises and crosses to
       the divided domains.
   * - 1 to 8
     -
     - Every READY output falls at an edge of its own clock, the clk_div4
       ones on edge 8. No transfer is accepted after edge 8.
   * - 6
     -
     - The host accepts the pending AXI4-Lite response.
   * - 9
     -
     - The framer accepts the offered egress beat.
   * - 16
     - 0
     - The quiesced flags of all ports have crossed back to the core.
   * - 19
     - 3
     - Last edge to pass the gate. The gate closes after it.
   * - 20
     - 0
     - ``clk_stop_ack`` rises.
   * - 40
     - 0
     - ``clk_stop_req`` sampled low.
   * - 44
     - 0
     - The gate opens so that this phase-0 edge of the reference counter is the
       first to pass, and ``clk_stop_ack`` falls.

The block missed edges 20 to 43, which is six clk_div4 periods. Traffic does
not shorten the handshake: with no traffic the clock-phase simulation samples
the request on a phase-3 edge, closes the gate after the phase-3 edge 16
edges later and raises ``clk_stop_ack`` on the next one. A stop always
lasts a whole number of clk_div4 periods, so the divided clocks resume in phase
with the neighbours' copies. An open egress packet continues after the stop. A
``symbol_strobe`` during the stop is caught by the ungated flop and counted in
``ERR_STOP`` once the clocks run.

Resets
------

``rst_n`` is the chip reset, synchronous to clk_core at the pin, and all four
blocks release it on the same edge. Every flop with a reset has a synchronous
one, because ASAP7 scan flops have no asynchronous reset. Only the dividers,
the phase counter and the root-gate control follow ``rst_n`` directly. While
``rst_n`` is low the gate is open and the dividers are held, so the divided
clocks stand still. A reset sequencer then releases the core datapath and both
divided domains together on one phase-0 edge, and a clk_core flag holds every
VALID and READY output low until then.

``rst_n`` must stay low for at least 4 core cycles. The root-gate control needs
one ungated edge to reopen a gate that a stop had closed, and the dividers and
the phase counter then need gated edges with ``rst_n`` still low. Four cycles
give two such edges and equal one clk_div4 period.

.. list-table:: Release after rst_n
   :header-rows: 1

   * - Core edge
     - Phase
     - Event
   * - 0
     - 0
     - ``rst_n`` sampled high
   * - 1
     - 1
     - dividers start
   * - 2
     - 2
     - first clk_div2 edge, still in reset
   * - 4
     - 0
     - first clk_div4 edge, still in reset
   * - 8
     - 0
     - the core has captured the clk_div4 reset values of the ring pointer and
       drain toggles
   * - 12
     - 0
     - third clk_div4 edge in reset
   * - 16
     - 0
     - release, with the READYs rising after the clk_div2 and clk_div4 edges
       that follow
   * - 18
     - 2
     - the clk_div2 edge that follows can accept the first weight beat
   * - 20
     - 0
     - the clk_div4 edge that follows can accept the first tone, and the
       clk_div2 edge the first AXI4-Lite request

The 16-cycle release (``RESET_RELEASE_CYCLES``) is the first clk_div4 edge at
cycle 4, two more clk_div4 periods so that every divided register has seen
reset edges, and one clk_div4 to clk_core crossing for the reset values of the
shared state to reach the core. By then each clk_div4 register has seen three
reset edges and each clk_div2 register seven.

Soft resets
~~~~~~~~~~~

The three soft resets of ``SOFT_RESET`` each last exactly 32 core cycles from
the phase-0 edge after the write has crossed into the core. The interface page
gives what each clears and keeps in its reset table. The length covers every
clock, crossing and pipeline that a soft reset must clear:

.. list-table:: Soft reset length
   :header-rows: 1

   * - Part
     - Core cycles
   * - clk_core to clk_div4 crossing, from the phase-0 start edge to the
       clk_div4 edge after the next phase-2 edge
     - 4
   * - two clk_div4 periods, so every clk_div4 register, the ``xo_`` launch
       registers included, is clocked twice in reset
     - 8
   * - clk_div4 to clk_core crossing of those reset values
     - 4
   * - one pass of the ring read to corner-turn chain (Latency), so no value
       from before the reset reaches the corner turn after it
     - 9
   * - total
     - 25

We round 25 up to whole clk_div4 periods with one period of margin, which gives
32 cycles (eight clk_div4 periods). The clk_div2 crossings take 2 cycles each
way and are covered too. A soft reset starts and ends on a phase-0 edge, so the
divided domains see whole periods of it.

The scope of each reset follows from what its clock domain shares with the
others.

- State that a crossing shares is reset at both ends whenever either end is
  reset. These are the ring pointers and flags, the egress bank flags, and the
  weight capture with the swap state. A core reset that cleared only the read
  pointer would leave the write pointer at, say, 37, and the core would read 37
  stale tones. For the same reason the core datapath reset also clears the
  weight receiver and the next-slot mask, because a row caught in the weight
  capture is lost, and a mask that counted it would let a slot with a missing
  row be swapped in.
- Every reset that clears the grid port also clears the core datapath. The
  scheduler, interpolator, lanes and corner turn would otherwise stay in the
  middle of a symbol while the ring and the egress banks start empty, so the
  next tones would be taken as the wrong tone index, subband and section.
  After the reset the grid port drops tones (counted in ``ERR_DROP``) until one
  with ``s_grid_tuser[0]`` = 1 opens a new frame, which the core then starts at
  tone 0 and section 0.
- A weight path reset clears only the weight receiver, reconstruct, the weight
  capture, the mask and a pending swap. Precoding goes on with the active slot,
  and the sender rewrites the next slot.
- Every soft reset clears a pending swap and drops the strobe that made it.
  Its tag may have been lost with the ring, or its slot may no longer be full.
- An egress beat that is already offered survives a soft reset with its data
  unchanged, because an AXI4-Stream master must hold TVALID and TDATA until the
  handshake (AMBA 4 AXI4-Stream Protocol Specification, section Handshake
  process), and the framer keeps running through our soft reset. If the
  packet was open, the port sends an abort beat before the next section, so the
  framer never joins words of two sections into one packet.
- The register file and the AXI4-Lite port are reset only by ``rst_n``, so the
  write that starts a soft reset gets its response and ``SOFT_RESET`` can be
  read back while the reset runs.

Every READY stays low while any reset on its data path is active, so no port
accepts a transfer while the logic behind it is in reset.

Modes
-----

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
both at 1. Every test mux then selects ``scan_clk``, the root gate and the
dividers are bypassed, and the SRAM enables are held off. The scan ports are in
the RTL with ``scan_out`` tied low, and the chains are stitched after placement
into 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Clock gates sit behind
the ``clock_gate`` wrapper (ICGx2) with ``scan_en`` as their test enable.

Each chain stays inside one clock domain: ten chains hold the clk_core flops
and three each the clk_div2 and clk_div4 flops, and after the clock tree each
chain visits its flops leaf by leaf. In mode shift the tester drives
``clk_core`` with the shift clock as well, so the ungated stop and reset
flops, which are on no chain, run in step with the chains.

The kit's scan flops check SI and D against the clock whatever SE holds, so
each mode declares the input false that its case analysis shuts off: SI in
mode func and D in mode shift. In mode shift the wrappers also hold every
macro enable at 0, so the other macro inputs are false there too. The
constraints check each premise on the netlist and stop if the case analysis
leaves an SE pin or a macro enable at another value.

Floorplan
---------

Die size
~~~~~~~~

The outline is a 3:2 rectangle, W = 1.5 H, less a south-west keep-out of W/4 by
H/3 for the chip's process monitor. The keep-out has no rows, no cells and no
metal below M7, so the usable core is 11/12 of W x H. The starting utilization
of 53% counts standard cells, taps and macros over that area, on the placed
netlist after scan insertion and before timing repair. The core lies four rows
(1.08 um) inside the die on every side. Leaving that margin aside for the
moment::

   0.53 x (11/12) x 1.5 x H^2 = A_cells + A_taps + A_macros
   H = sqrt((A_cells + A_taps + A_macros) / 0.7288)

The outline was computed once, on the netlist at RTL freeze, and is fixed from
then on. The floorplan script sets it directly, so a later netlist moves only
the utilization, which the floorplan check reports and holds within one point
of 53%.

.. list-table:: Die area at RTL freeze
   :header-rows: 1

   * - Term
     - Area (um2)
     - Source
   * - A_macros
     - 10,299.5
     - 7 x 16.72 x 84 (fakeram_256x128) + 2 x 8.36 x 28 (fakeregfile_64x64),
       from the kit LEFs
   * - A_cells
     - 7,003.7
     - synthesized netlist after scan replacement (5,699 scan flops)
   * - A_taps
     - 221.3
     - TAPCELL_ASAP7_75t_R (0.108 x 0.27 um), estimated at a 25 um tap
       distance with two end caps per 40 um of row
   * - H, W
     - 156.87 um, 235.17 um
     - the formula above with the 1.08 um core margin, H rounded up to whole
       rows (0.27 um) and W to whole sites (0.054 um)

The die is therefore 235.17 x 156.87 um, 36,891 um2, and the keep-out is
58.8 x 52.3 um. Our estimate before synthesis, 5,500 um2 for cells and taps,
had given H = 147.2 um. The north row starting at 0.2 W leaves 29 um east of
its narrowest form, which the macro script shares out between the channels
and the east strip (Macro row).

Macro row
~~~~~~~~~

The seven 256x128 macros stand in one row flush with the north edge, from x =
0.2 W eastward. The beam bank comes first and stands R0 with its pins toward
the west column. Three facing pairs follow, slot A even and odd, slot B even
and odd, and egress 0 and 1. Backs abut and each pair shares one channel, so
the row is 7 x 16.72 + 3 x 14 = 159 um long at the narrowest channels. The
macro script widens the three channels evenly while the east strip keeps
20 um, which on the fixed outline gives channels of 16.6 um and an east strip
of 20.2 um.

The macro has every signal pin on one 84 um edge (west in R0), read data in the
lower 37 um and address, enables and clock at the top. Every macro stands R0 or
MY, so the read data stay at the south end of the pin edge, toward the array. A
facing pair is one MY macro (pins east) and one R0 macro (pins west) across the
channel. R180 or MX would put the read data at the die edge, 47 um further from
the lanes. Each channel is at least 14 um wide, because shorter rows beside a
macro get no taps, and it holds the read-data registers, the write registers
and about five hold buffers for every macro input. The placer is kept out of
the channel mouths by soft blockages.

The egress pair is the third pair, at the east end of the row, with the egress
port registers in the 15 to 20 um east strip and the corner-turn holding
register in the pair's channel. Two west-facing egress banks in an east column
would not fit, because below the 84 um row only 63 um of height is left and
side by side they need 61 um of width where 51 um remain.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - west column
     - x below 0.2 W, above the keep-out
     - grid port registers, both ingress register files, ring write control,
       and in the north part the weight receiver and reconstruct beside the
       beam bank's pins
   * - north row
     - flush with the north edge, from x = 0.2 W
     - the seven 256x128 macros
   * - centre and south
     - below the row, east of the keep-out
     - scheduler, interpolator and lanes below the weight banks, register file
       toward the east
   * - east strip
     - the last 15 to 20 um of the width
     - egress port registers
   * - mid-south
     - x = W/2 on the south edge
     - clock pin, root gate, dividers, test muxes, gate control, strobe
       register

Pins
~~~~

Pins are placed on M4 on the west and east edges and on M5 on the north and
south edges. North pins that lie above a macro reach their logic on M5 to M7.
No pin lies on the keep-out's part of the south or west edge.

.. list-table:: Pins per edge
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Span
   * - west
     - grid in
     - 133
     - from H/3 to the north edge, 100.6 um
   * - east
     - samples out
     - 139
     - east edge beside the east strip
   * - north, west half
     - weight updates
     - 67
     - west of W/2, near the weight receiver
   * - north, east half
     - AXI4-Lite
     - 106
     - east of W/2, over the macros toward the register file
   * - south, mid
     - ``clk_core``, ``rst_n``, ``clk_stop_req``, ``clk_stop_ack``,
       ``symbol_strobe``
     - 5
     - at x = W/2
   * - south, east of the clock
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - east of x = W/2
   * - total
     -
     - 485
     -

The grid count is 128 data, VALID, READY, LAST and two user bits. The egress
count is the same with eight user bits. The AXI4-Lite count is 14 on the write
address channel, 38 on write data, 4 on the response, 14 on read address and 36
on read data.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
block's supply pins, so the chip grid feeds the block at those pins. Over the
keep-out only the M7 straps continue. Macro supply pins on M4 join the M5
straps. The static IR drop limit is 3% of the supply on each rail. We take
4 mW for each of the four weight banks on clk_core and 2 mW for each other
macro, 26 mW in all. The sign-off configuration adds power by macro master, so
it takes every 256x128 macro at 4 mW, which is 6 mW more.

Spare cells
-----------

From release 2.0 the base layout carries spare cells, so that a later fix can
be made in the metal layers alone. They are added right after global
placement, once the scan chains are stitched, and stand in clusters on a
regular grid. Every spare has a name that begins with ``spare_`` and carries
its cluster number and kind (``spare_17_nand2_0``, ``spare_29_dff_core_1``),
and the flow, the floorplan check and a later fix find them by that prefix.
The figures given below for the 1.1 placement come from the release 1.1
netlist placed with the release 2.0 placement scripts.

Count and mix
~~~~~~~~~~~~~

A cluster holds the gates that a small logic fix needs, and the ties for
their inputs. Every spare is LVT, like the block's flops.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
   * - inverter
     - INVx2
     - 2
   * - buffer
     - BUFx2
     - 2
   * - NAND
     - NAND2x1
     - 2
   * - NOR
     - NOR2x1
     - 2
   * - AOI
     - AOI21x1, AOI22x1
     - 1 each
   * - OAI
     - OAI21x1, OAI22x1
     - 1 each
   * - XOR
     - XOR2x1
     - 1
   * - multiplexer
     - AO22x1
     - 1
   * - tie low
     - TIELOx1
     - 2
   * - tie high
     - TIEHIx1
     - 1
   * - flop
     - DFFHQNx1
     - 0 to 5, by clock

The ASAP7 library has no multiplexer. A 2:1 multiplexer is the AO22 with a
spare inverter on the select, which is how our clock test muxes are built, and
an XNOR is the XOR with an inverter. The sizes are the smallest that the flow
allows (the ``xp`` sizes are on its dont-use list).

Every spare input is tied low, spread evenly over the two TIELO cells of its
cluster. The TIEHI has no load and is there for a fix that needs a constant 1.
The kit sets no load limit on the tie cells. With two of them in each
cluster, every tie net stays below the 23 fF limit of the smallest inverter
(INVxp33). On the 1.1 placement the busiest drives 19 inputs and 17.7 fF.

We aim at 1 to 2% of the cells. The clusters must be close to every part of
the logic, because a fix in metal can only reach spares that are already
nearby. On the other hand a fix that needs more than a few clusters' gates is
not a metal fix at all. The counter of release 1.2, for example, took 426 new
cells and was placed as an ECO. We take a grid pitch of 24 um. On the 1.1 placement that
gives 44 clusters with 834 spares, 1.57% of the 53,011 logic cells and
94 um2, and the utilization as the floorplan check counts it goes from 52.4%
to 52.7%. Half of the logic cells then lie within 11.5 um (Manhattan) of a
cluster centre, 99% within 25 um and every one within 38 um.

Each clock gets 1.5% of its own flops as spare flops, and at least eight. They
are shared between the clusters in proportion to that clock's flops lying
nearest each cluster, so the spares of a clock sit where its registers are.
A cluster in the multiply array, which has few flops, can get none.

.. list-table:: Spare flops on the 1.1 placement
   :header-rows: 1

   * - Clock
     - Flops
     - Spare flops
   * - clk_core
     - 3,770
     - 57
   * - clk_div2
     - 864
     - 13
   * - clk_div4
     - 1,058
     - 16

Placement
~~~~~~~~~

The grid starts half a pitch inside the south-west corner of the core. A
cluster takes a box of 4 um by five rows around its grid point. That box must
stay 2 um clear of the keep-out and of every macro, off the soft blockages at
the channel mouths, and out of a strip of 30 by 5 um at the clock pin, where
the clock root cells are put. A grid point whose box does not fit moves to the
nearest place within half a pitch where it does, which puts clusters into the
three channels and the west column. A point with no such place is dropped, and
so is one that would come within half a pitch of a cluster already placed.
Detailed placement then legalizes the spares with the other cells. The 2 um
margin keeps every spare out of the keep-out and out of the 1 um macro halo
(``MACRO_PLACE_HALO``).

Spares are counted in twelve regions, the die's columns of W/4 numbered 1 to 4
from the west and its rows of H/3. Region south 1 is the keep-out, so eleven
regions hold spares.

.. list-table:: Spare regions (um)
   :header-rows: 1

   * - Row
     - y
     - Regions
   * - north
     - 104.58 to 156.87
     - north 1 to north 4
   * - middle
     - 52.29 to 104.58
     - middle 1 to middle 4
   * - south
     - 0 to 52.29
     - south 2 to south 4

Columns 1 to 4 start at x = 0, 58.79, 117.59 and 176.38 um.

Clocks and scan
~~~~~~~~~~~~~~~

A spare flop's clock pin is connected to the root net of its clock when the
flop is added. That is the output net of the test mux in ``u_clocking``
(``clk``, ``clk_div2`` and ``clk_div4``). The block has no clock gates below
the test muxes, so at this point every functional register hangs directly on
one of these three nets. The tree script moves the divided roots' loads behind
their root drivers and builds exactly these three nets, so the tree builder
takes the spare flops as sinks and makes them leaves of their clock's tree,
balanced with the other registers. We hang them on the tree from the start
because a fix in metal alone cannot add a balanced clock branch later. D is
tied low and QN is left open. On the 1.1 placement the tree builder counted
all 86 spare flops among its sinks and put each one on a leaf net.

The spare flops are plain DFFHQNx1 cells and are on no scan chain. An unused
spare with a tied input has no function to test, and a chain through the
spares would change the chain lengths that the scan check and the test
program rely on. A spare flop that a fix puts to use is therefore not
scanned, and the fix must list it as such.

The spare gates, the ties and the tie nets are set dont_touch when they are
added, so that repair never resizes, removes or buffers them. Their supply pins
are connected first, because ``global_connect`` skips a dont_touch cell
(ODB-0383). The spare flops stay free until the tree is built, since the tree
builder stops on a dont_touch sink (ODB-0370), and the post-tree script sets
them dont_touch before anything else. A fix that uses a spare must clear
dont_touch on the cell and on its tie net, because odb refuses to take a pin
off a dont_touch net (ODB-0372).

Checking the spares
~~~~~~~~~~~~~~~~~~~

The floorplan check counts the free spares by kind and region, a spare being
free while every input is still on a tie of its cluster. It fails where a
region lacks a free spare of any gate or tie kind, where a clock has no free
spare flop, where a spare flop is on no functional clock, where a spare lies
in a macro halo, and where a spare is not dont_touch (a flop only once the tree
is built). It also fails when it finds no spares at all, as on a release 1.x
database. Its fault run (``make check-floorplan-spares-fault``) removes the
spares of region north 3 in one copy and every spare in another, and the
check must name both faults.

Budgets
-------

Latency
~~~~~~~

Every sample must reach its corner-turn register within 12 core cycles of its
ring read edge. Counted from the edge on which the ingress register file
takes the read to the edge that loads the corner-turn register, the chain
takes 9 cycles, and an assertion checks every sample.

.. list-table:: Ring read to corner turn
   :header-rows: 1

   * - Stage
     - Cycles
   * - sample register
     - 1
   * - layer 0 into the lane's operand register
     - 1
   * - layers 1 to 3 into the operand register, one a cycle
     - 3
   * - Booth trees of layer 3 into the product register
     - 1
   * - accumulate
     - 1
   * - shift, saturate and mute
     - 1
   * - corner-turn register
     - 1
   * - total
     - 9

The weight pair read and the interpolation are issued ahead of the ring read,
so they do not add to this chain.

Core stage
~~~~~~~~~~

A core stage has about 700 ps of logic and wire at SS (0.63 V, 100 C). The flop
figures are SDFHx1 RVT at 40 ps data and clock slew and 4 fF load.

.. list-table:: Stage budget
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 1000
   * - setup uncertainty, 3%
     - -30
   * - skew limit
     - -80
   * - SDFHx1 setup
     - -33
   * - SDFHx1 clock to QN
     - -113
   * - left
     - 744
   * - after 5% OCV on the logic (744 / 1.05)
     - 709

We pipeline to 700 ps. A stage cut to 800 ps misses by 55 to 100 ps at SS.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

Insertion delay is counted from the ``clk_core`` pin for all three clocks. The
root gate and a test mux stand in every path, so the only cell that the
divided clocks add is the divider flop. The delays below are from the ASAP7 SS
Liberty at 40 ps input slew and 4 fF load for the root cells and
10 fF for the tree buffers, as the range over rise, fall and input states.

.. list-table:: Root and tree cells at SS (ps)
   :header-rows: 1

   * - Cell, arc
     - SLVT
     - LVT
     - RVT
   * - ICGx2, CLK to GCLK
     - 24 to 26
     - 30 to 31
     - 40
   * - DFFHQNx1, CLK to QN
     - 63 to 66
     - 81 to 82
     - 110
   * - AO22x2, A1 or B1 to Y
     - 28 to 38
     - 35 to 46
     - 48 to 59
   * - BUFx2, 10 fF
     - 41
     - 50 to 51
     - 63 to 65
   * - BUFx4, 10 fF
     - 39 to 42
     - 47 to 50
     - 60 to 64
   * - BUFx8, 10 fF
     - 32 to 35
     - 38 to 42
     - 49 to 54
   * - BUFx12f, 10 fF
     - 22 to 25
     - 27 to 30
     - 36 to 39
   * - BUFx16f, 10 fF
     - 24 to 27
     - 30 to 33
     - 38 to 42

The core head (gate and mux) is at most 64 ps with SLVT cells, and the divided
head (gate, divider and mux) is at most 130 ps. We place core sinks at 320 to
350 ps (limit 350) and divided sinks at 340 to 400 ps (limit 420). Any core
sink and any divided sink are then at most 400 - 320 = 80 ps apart, which is
the crossing skew limit.

.. list-table:: Insertion budget at SS (ps)
   :header-rows: 1

   * - Path
     - Head
     - Sinks
     - Left for the tree
   * - clk_core
     - 64
     - 320 to 350
     - 256 to 286
   * - clk_div2, clk_div4
     - 130
     - 340 to 400
     - 210 to 270

The core tree has about five buffer levels, and the divided trees need about
30 ps less, which is less than one level, so all three trees are built alike
and differ by cells, not wire. The difference then scales between SS and FF
(the SLVT divider flop takes 35 to 37 ps at FF). With an RVT divider and mux
the divided head would be 209 ps, and a divided tree spanning the die in 131 to
191 ps would have to differ from the core tree in wire. The target within each
clock and across every crossing is 50 ps, against the 80 ps limit. Insertion
and skew are measured at SS and FF after the clock tree and again on the routed
layout.

Size
----

The block has about 55,000 cells at N = 4, against the 50,000 that the plan
estimated before synthesis. The measured figures are
the cells of the synthesized netlist (``1_2_yosys.v``, hierarchical, before
scan replacement, which swaps flops one for one) at each N, from the same RTL
and flow settings, with the multiply array on radix-4 Booth trees. Repair and
the clock tree add their buffers later, and are not in this table.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Estimate, N = 4
     - Measured, N = 3
     - Measured, N = 4
   * - multiply array
     - 24k
     - 21,085
     - 28,254
   * - interpolator
     - 6k
     - 5,993
     - 7,323
   * - scheduler and ring read
     - 2k
     - 2,493
     - 2,501
   * - weight bank control
     - 3k
     - 1,783
     - 1,783
   * - weight receiver and reconstruct
     - 3k
     - 5,436
     - 5,369
   * - corner turn and egress
     - 3k
     - 6,270
     - 6,270
   * - grid port and ingress
     - 2k
     - 1,012
     - 1,012
   * - register file
     - 2k
     - 1,459
     - 1,454
   * - clocking and reset
     - 5k
     - 620
     - 620
   * - top level and macro wrappers
     - -
     - 61
     - 61
   * - total
     - 50k
     - 46,218
     - 54,653

N = 3 comes 3,782 cells below the estimate and N = 4 comes 4,653 above it, so
N = 3 is the nearer of the two by 871 cells, which is well inside what the
synthesis settings alone move. We keep N = 4, as the plan
does, because at N = 3 the sustained rate lies only 0.26% over the required
734 samples per kcycle (Throughput), a margin that any change to the scheduler
would use up, while N = 4 lies 30% over it. Both counts lie within
10% of the estimate, and the flow's two ABC scripts alone move the count by
20% (see the first placement record in runs/). The first RTL, whose
multipliers Yosys mapped as array multipliers, had 86,699 cells at N = 4.

RTL freeze
----------

The RTL is frozen at the commit whose message begins "RTL freeze", made on
2026-12-25 after the first full sign-off run. From then on an RTL change needs
a reason from a report, a review or a failing test, and is recorded in runs/.
The first routed layout predates the freeze by one working-tree snapshot (see
the first sign-off record in runs/), so the next layout is the first one built
from the frozen RTL.

One change has been made since. The interpolator and the lane array carried
the same one-hot phase rings, and the interpolator and the lanes the same
Booth digit, row and adder functions. The rings are now one module
(``fhtx_phase_ring``) and the functions one package (``fhtx_arith_pkg``).
Yosys proves each changed module equal to its frozen version (equiv_make,
equiv_simple and equiv_induct, every cell proven, at N = 3 and 4), and the
testbench, coverage and mutant runs give the figures of the freeze run.

Release 1.2: clipped-sample counter
-----------------------------------

Release 1.2 adds ``ERR_SAT``, which counts the antenna samples that ``sat16``
clips, so that the chip's gain control can set ``SHIFT`` per carrier. The
interface page gives the rule (Precoding, Clipped samples). Release 1.2 made
the change as an ECO on the signed-off 1.1 database, with the RTL, model and
testbench changes as patches that its build applied to a copy of the frozen
sources. Release 2.0 takes the patched sources as its RTL freeze and lays the
block out again (Release 2.0 below). The ECO's build, its patches and its
sign-off configuration stay in the release 1.2 commit.

Datapath
~~~~~~~~

The lane array's output stage registers a clip flag (``out_clipped``) beside
each sample. It comes from the same fits-in-16-bits test that ``saturate``
makes on the shifted sum, for I and Q, and is 0 for a muted tone. The corner
turn counts a flagged sample on the edge where it loads, which is the edge on
which the sample becomes part of a section word. Every sample of an accepted
tone loads there, and it does so before the first word of its section leaves
the egress port, since that word waits for the section's fill toggle and a
clk_div4 bank write.

Crossing
~~~~~~~~

The count crosses to the register file as the other clk_core to clk_div2
signals do. ``sat_window`` holds the flag of a load on a phase-0 or phase-2
edge, and ``xo_sat_events`` (0 to 2) loads on the next phase-1 or phase-3
edge with the window plus the load of that edge. The clk_div2 edge 1 ns later
adds it to ``ERR_SAT`` through a 16-bit saturating add, as the register file
adds ``xo_stop_event`` to ``SYMBOLS``. Unlike most crossings this capture has
logic behind the launch register, which its 1 ns of setup covers. An assertion in the corner turn holds the phase rule, and the
constraints apply their clk_core to clk_div2 multicycle to the register by its
``xo_`` name, so no constraint changes. A clear write wins over the samples
that arrive on its edge, as it does for every counter.

The window and ``xo_sat_events`` take the chip reset of the core
(``port_hold``, which reaches the core as ``rst_slot`` and already resets
``xo_active_slot``), so a soft reset loses no sample that has loaded. ``ERR_SAT`` resets with the register file. The
root gate closes after a phase-3 edge, on which ``xo_sat_events`` has just
loaded, and the first clk_div2 edge after the clocks resume takes that value.
A stop therefore loses no sample and counts none twice.

A clipped sample reaches ``ERR_SAT`` 1 or 2 core cycles after its load (the
crossing table's latency), while the last word of a frame leaves the egress
port at least 24 clk_div4 cycles after the frame's last load, since the
shortest last section has 3 words a port. A read accepted after that word therefore
includes the whole frame. ``ID`` reads ``VERSION`` 2, so that a driver can
tell the two releases apart.

ECO size
~~~~~~~~

Twenty flops are new: the clip flag, the window, the two bits of
``xo_sat_events`` and the 16 bits of ``ERR_SAT``. Each becomes a scan flop on
a chain of its own clock, next to the nearest flop of that clock: four on
clk_core chains and 16 on a clk_div2 chain. The changed cones are those
of ``s_axil_rdata[15:0]`` (the read multiplexer gains the counter and
``rdata[1:0]`` the new version), of ``s_axil_rresp[1]`` and
``s_axil_bresp[1]`` (0x03C is now decoded) and of the new flops. The ECO
copies each changed cone from the resynthesized netlist, but keeps every net
whose function the 1.1 database already has. Such a net is found by structure
where synthesis kept it, and otherwise by function: random simulation of both
netlists proposes a database net for each net of the cone, and Yosys proves
the pair equal before it is used. The clip flag then takes the two
fits-in-16-bits nets of the 1.1 saturate logic and adds three gates and its
flop. The register file's read multiplexer is rebuilt, since synthesis split
it differently around the new input.

.. list-table:: ECO estimate
   :header-rows: 1

   * - Part
     - Cells added
     - Cells removed
   * - clip flag (lane array)
     - 4
     - 0
   * - count and crossing (corner turn)
     - 16
     - 0
   * - counter, read and write decode (register file)
     - 404
     - 235
   * - hold and slew repair after the patch
     - 76
     - 1
   * - total
     - 500
     - 236

The first three rows are the patch that ``flow/eco_patch.py`` computes from
the resynthesized netlist, before placement. The repair row is a margin: the
1.1 ECO needed 50 buffers for the whole block. The sign-off configuration of
the ECO (``signoff/fhtx_eco.toml`` of release 1.2) bounds ``cells_added`` at twice the
estimate, 1,000, and ``cells_moved`` at 0, since its ``[frozen]`` exception
list names only removed gates and new clock sinks. The first complete ECO
layout added 426 cells and removed 236 (runs, ECO record).

Release 2.0: tape-out base
--------------------------

Release 2.0 lays the block out again from the RTL of release 1.2, with spare
cells in the base (Spare cells above), a clock tree that is balanced on an estimate that matches
its routed wires, and a timing ECO that reroutes only the nets it changes. The
function, the ports and the register map are those of release 1.2, and so are
the outline, the keep-out, the pin shapes and the pin order. The view check
compares the new abstract with the committed abstract of release 1.2 and fails
on any difference in pins or outline.

Clock wire model
~~~~~~~~~~~~~~~~

Before extraction, the flow estimates the clock nets from their Steiner trees
and one resistance and capacitance per micron. Release 1.1 took M5's values
(19.3 ohm/um, 0.172 fF/um), because the tree is guided on M5 to M7. The
routed tree of release 1.1 does not look like that. ``flow/clock_wire_model.py``
reads its 844 clock nets (14,670 um of wire) from the final database and
extraction::

   layer M2 3777.3 um (25.7%)     layer M5 3148.2 um (21.5%)
   layer M3 3531.4 um (24.1%)     layer M6 3040.6 um (20.7%)
   layer M4 1104.9 um (7.5%)      layer M7   67.5 um (0.5%)
   capacitance 0.1422 fF/um
   resistance 51.67 ohm/um

Half the wire is on M2 and M3, where the router takes the leaf ends down to
the pins, and the resistance includes every via of those stacks. The mean
resistance is therefore no use for a trunk. We keep the extracted
capacitance and take the resistance at which the estimate of the release 1.1
routed database (before its ECO) comes closest to its extraction on the
figures that the balance acts on, the latest core sink and the worst crossing
pair (``flow/clock_wire_fit.tcl``, SS without derates, ps)::

   model (ohm/um, fF/um)   core mean  core latest  div2 mean  div4 mean  worst pair
   19.3, 0.172 (1.1)           366.3        382.5      405.0      383.0        78.0
   19.3, 0.142                 358.3        372.9      383.1      365.5        60.1
   15.0, 0.142                 355.9        369.7      370.7      358.6        43.5
   12.0, 0.142                 354.2        368.1      362.0      353.9        34.4
   extracted                   348.8        362.9      363.4      361.6        38.1

At 15 ohm/um the estimate reads the latest core sink 6.8 ps and the worst
pair 5.4 ps above extraction, so both margins that the balance weighs come
out slightly pessimistic, where release 1.1's values overstated the worst
pair by 40 ps. Single clock pairs still err both ways: core to clk_div4 reads
19.4 ps against 30.4 ps, and clk_div4 to clk_div2 43.3 against 26.7. Note
that the estimator gives the clock values only to the nets that it takes as
clock nets, which are the trees' upper nets. The leaf nets keep the signal
values, so 15 ohm/um is an effective figure for that mix and not a property
of any layer. ``flow/set_rc.tcl`` sets it, and ``make clock-wire-model``
repeats both measurements on a routed layout, with the worst pair of each
pair of clocks.

Clock balance
~~~~~~~~~~~~~

The trees are balanced after they are built, on that estimate, at SS with
the slow corner alone (``flow/clock_balance.tcl``). A divided tree that comes
out ahead of the core tree gets a buffer at its root. The core root then
gets small SLVT delay stages, each of which takes about 15 ps of insertion
margin on clk_core and gives the same to the crossing pairs. Stages go in
while the smaller of the two margins grows, with each crossing pair measured
as the clock tree check measures it, so the balance stops where the two
margins meet. No later stage adds or removes clock delay stages: the trim
on the extracted trees (``flow/eco_clock.tcl``) is off and stays in the flow
only as a fallback.

Margins
~~~~~~~

The flow aims at the margins below. They are not sign-off limits, and the
records report each figure against its aim, so a miss is seen.

.. list-table:: Flow margins
   :header-rows: 1

   * - Figure
     - Limit
     - Aim
   * - clk_core latest sink at SS
     - 350 ps
     - 340 ps
   * - clk_div2 and clk_div4 latest sink at SS
     - 420 ps
     - 410 ps
   * - skew within each clock at SS
     - 80 ps
     - 70 ps
   * - skew of each crossing pair at SS
     - 80 ps
     - 70 ps
   * - hold at FF in modes func and shift
     - 0 ps
     - 5 ps
   * - setup at SS
     - 0 ps
     - 5 ps

The hold and setup aims are the margins of the timing ECO after routing
(``flow/eco.mk``). Release 1.2 kept 2.6 ps on the crossing limit and 1.1 ps
of shift hold at FF, both under these aims.

Timing ECO
~~~~~~~~~~

The ECO after routing repairs what extraction shows under its margins and
reroutes only the nets whose pins changed or moved. Its repair sessions read
parasitics from a SPEF that a session of its own extracted, and never write a
database that the extractor has run on, because the router cannot start from
such wires (runs, ECO route record). The setup sizing at SS comes after the
hold repair at FF and can take hold slack there, so what the checks after
the route still find under a margin gets another round on the routed ECO
database, up to three rounds. The stage records the rerouted nets of each
round. A round that changes no net ends the loop, and its database still
gets its fillers and supply connections back. Each check after the route
also times the endpoints of every earlier round, so the stage's report
gives every endpoint that a round listed with its slack after the last
route.

Release 2.1: swap disarm
------------------------

Release 2.1 lets a driver withdraw a swap arm. A driver that armed the swap
and then found the next slot's upload bad writes ``SWAP`` with ``DISARM`` set
before the next symbol strobe, and that strobe is then neither taken nor
counted. ``ID.VERSION`` becomes 3. The interface page gives the rules (Slots
and the swap, rule 3, and Requests that meet). The change is a metal-only ECO
on the signed-off 2.0 database: spare cells are connected and nets are
rewired, and no cell of 2.0 is added, removed, moved or resized. The RTL,
model and testbench changes are patches in ``eco/`` that the build applies to
a copy of the sources, so ``rtl/`` stays at the 2.0 freeze and ``make`` still
rebuilds the 2.0 database.

Function
~~~~~~~~

The register file decodes a disarm as a write to ``SWAP`` with data bit 1
set and bit 0 clear. In the weight receiver an arm write still wins, a disarm
comes next and the strobe's own clear last:

.. code-block:: systemverilog

   if (arm_write)
     armed <= 1'b1;
   else if (disarm_write)
     armed <= 1'b0;
   else if (strobe_take && !arm_write_before)
     armed <= 1'b0;

The strobe reads ``armed_before``, the arm as it stood before its own edge,
so a disarm on the strobe's edge does not stop that strobe, and a disarm
never touches ``pending``. The version is bit 0 of the ID read, which is a
constant in the read multiplexer.

Gate-level patch
~~~~~~~~~~~~~~~~

In the 2.0 netlist ``arm_write`` is one AND4 of the write fire, two terms of
the ``SWAP`` address decode and ``write_data[0]``. The disarm term takes the
first three with ``write_data[1]`` and the inverse of ``write_data[0]``, and
the armed flop keeps its old next state only while that term is false. The
term's five inputs go to two NAND gates. With ``old`` for the flop's old
next state, ``term_n`` for the NAND of the data term and the first AND4
input, and ``select_n`` for the NAND of the other two, the new next state is
``AO22(old, term_n, old, select_n)``, which is ``old`` and not the disarm
term. Which AND4 input joins which NAND does not matter.

The ID bits of the read data (0x4658 in ``[31:16]``) share one flop, whose
next state is ``AO21(read fire, ID address, hold)``. Its AND term is exactly
an ID read, so bit 0 of the read data becomes ``AO22(read fire, ID address,
old, old)``. The whole AO21 output would also serve in every state that a
reset and reads can reach, but not where the ID flop holds 1 and bit 0 holds
0. The equivalence check compares next states from every matching state, so
the patch takes the AND term alone.

``flow/eco_spare_patch.py`` finds each net by query on the 2.0 database (the
inputs of the cell that drives ``arm_write``, the QN nets of the
``write_data`` flops, the D nets of ``swap_armed`` and ``s_axil_rdata[0]``,
the flop behind ``s_axil_rdata[30]``) and puts each group of gates into the
free spare cluster nearest to the centroid of the cells that the group joins.
Both groups are near the register file. The run of the flow on the 2.0
database chose these spares (``5_0_spare_patch.txt``):

.. list-table:: Patch
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output
   * - ``spare_41_nor2_1``
     - NOR2, data bit 1 set and bit 0 clear
     - ``u_regfile/_0008_`` (QN of ``write_data[1]``), ``u_regfile/_1305_``
       (``write_data[0]``)
     - ``eco_disarm_data``
   * - ``spare_41_nand2_1``
     - NAND2
     - ``eco_disarm_data``, ``u_regfile/_1480_`` (address)
     - ``eco_disarm_term_n``
   * - ``spare_41_nand2_0``
     - NAND2
     - ``u_regfile/_1268_`` (write fire), ``u_regfile/_1267_`` (address)
     - ``eco_disarm_select_n``
   * - ``spare_41_ao22_0``
     - AO22, new next state of ``swap_armed``
     - ``u_wt_rx/_0978_`` (old next state, A1 and B1),
       ``eco_disarm_term_n``, ``eco_disarm_select_n``
     - ``eco_armed_next`` to ``u_wt_rx/swap_armed/D``
   * - ``spare_42_ao22_0``
     - AO22, bit 0 of the read data
     - ``u_regfile/_0790_`` (ID address), ``u_regfile/net9844`` (read
       fire), ``u_regfile/_0271_`` (old next state, B1 and B2)
     - ``eco_rdata_0_next`` to ``u_regfile/s_axil_rdata[0]/D``

No spare flop is used, so every flop stays on a scan chain. Cluster 41 keeps
one NOR2 and no free NAND2 or AO22, and cluster 42 loses only its AO22. The
integration notes list what is left by region.

The patch touches 18 nets: the five outputs above, the two old next-state
nets, which lose their flop and gain the AO22 inputs, the seven other nets
that gain a spare input, and the two tie nets of each cluster, which lose the
inputs that they held low. ``nets_rerouted`` is bounded at 18 in the ECO's
configuration. Before any route, ``flow/eco_spare_prove.py`` checks that
every cell keeps its master, place and orientation, that no port moves, that
only spare pins and the two D pins change nets, that every net keeps one
driver and that a spare output drives only a new net. It then follows the
change forward from the rewired spares and D pins to every register that it
reaches, and Yosys proves the next state of each of them equal to that of the
resynthesized patched RTL, cone against cone with every leaf free. Its fault
run (``make eco-check-prove-fault``) must fail on a wrong AO22 input, on a
tied spare as a second driver and on a moved port.

Route with the other wires held
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router would move neighbours and clock trunks if it ran on the routed
database. ``flow/eco_spare_route.py`` therefore routes in a scratch session
read from the patched DEF, in which every net except the 18 is special and
its wire has become special shapes (segments, vias and the router's patch
rectangles). The router then sees every other wire as a fixed shape and
routes the 18 nets alone. Their new wires are copied into the patched
database, whose other wires were never opened, so each held wire keeps its
shapes exactly.

A special shape carries no spacing rule of its own, and the router keeps no
corner spacing to it. On the first layout the sign-off routing check found
two M3 corner-to-corner misses (20 nm) between new wires and held ones
(``u_wt_rx/_0978_`` and ``s_axil_awready``, ``u_regfile/_0008_`` and
``u_regfile/_1401_``). The route is therefore followed by the router's own
rule check on the routed database (``flow/eco_spare_check.tcl``), where the
held nets are plain nets again, in a window 5 um around every cell that the
patch nets join. A marker on a patch net gets a keep-out on its layer, 30 nm
larger than the marker, and the route is run again, three times at most. The
route script also fails when a new wire comes closer to a clock trunk than
the trunk's non-default spacing, which the special shapes no longer carry.

The fix may change M1 to M4 and V1 to V3. The old wires of all 18 nets lie
there, none of them on M5 or above, and the spares sit next to the logic that
they join, so the new wires need nothing higher. The ECO's configuration
holds V4 to V9, M5 to M9 and Pad frozen, so a photomask set for release 2.1
changes seven masks (M1, V1, M2, V2, M3, V3, M4) and keeps every base layer
and every upper layer of 2.0.

Release 2.2: configuration per frame, slot fill and stop capture
----------------------------------------------------------------

Release 2.2 mends three faults of 2.1 in the RTL and lays the block out again
from it, with the swap disarm of 2.1 in ``rtl/`` as an ordinary change. The
register map, the ports and ``ID`` (``VERSION`` 3) are those of 2.1. The
metal-only ECO of 2.1 is not carried forward, because the first fix needs
about a hundred new flops and the spares hold 86.

Configuration per frame
~~~~~~~~~~~~~~~~~~~~~~~

Every use of ``NPRB`` and ``SHIFT`` for a frame (length, sections,
interpolation, shift) comes from the values that the frame's first tone
takes. The grid port samples the configuration on every clk_div4 edge, and
the edge that accepts a frame's first tone decides all three. The last
subband ``(NPRB - 1) >> 3`` and ``SHIFT`` (10 bits) go into
``xo_ring_wcfg`` when the frame opens and cross to the core beside the ring
flags, captured at phase 3 like them. The scheduler pushes them into a
queue of eight entries for each ring entry that opens a frame, and takes the
head when it locates a frame's first group. A frame is at least 12 entries
long and the ring holds 64, so at most six frames wait. Assertions check that
the queue is never read empty or written full. The core keeps no capture
of ``CONFIG`` of its own.

Slot fill against the current count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mask's target follows ``CONFIG``, so ``fhtx_wt_rx`` compares the mask
with the current count on every cycle. The hold follows the verdict
a cycle later, falling on any edge and rising only between packets, on the
edge that takes a packet's last beat or on an idle edge in the header state.
``FULL`` follows the hold once no update row is left before reconstruct,
which for the completing update is the cycle after its last row leaves
reconstruct, as before. A strobe reads ``FULL`` from before its sampling
edge and makes the swap pending only if the slot is still full on its acting
edge, so ``PENDING`` 1 always comes with ``FULL`` 1 and the hold up. While a
swap is pending both stay as they are, since the slot is committed and the
stream must stay closed until the flip.

Stop capture under the chip reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The weight receiver's stop capture and quiet report take the clk_div2 chip
reset alone, as the grid port, the egress port and the register file do with
theirs, and not the receiver's own reset, which soft resets 0 and 1 assert.
A stop request during such a reset is therefore kept, and the quiet report
and ``s_wt_tready`` follow it.

Clock tree
~~~~~~~~~~

The tree builder splits each region between its branches by the sinks'
places alone (``CTS_CLUSTERING_UNBALANCE`` 1.0 in ``flow/cts.mk``). With
its default share of 0.6, the split of the clk_div4 tree between the grid
port in the west (213 sinks) and the egress port in the east (863 sinks)
put about 200 egress flops on the western branch, at the end of long wires.

The balance after the tree (``flow/clock_balance.tcl``) works in three
steps at SS, without the OCV derates:

1. Each macro clock buffer takes its clock one level higher while the macro
   comes more than 5 ps after its tree's mean flop arrival, and then gets
   delay stages until the macro comes at most 7 ps before that mean. The
   register files' write clocks are left as hung (design review R42).
2. The core root gets its five delay stages (``CLOCK_CORE_STAGES``).
3. Each clk_core leaf that holds a register of a crossing pair gets up to
   three delay stages, while a stage lowers the worst skew of its pairs
   above 40 ps and keeps its sinks at or before the latest clk_core sink.
   Registers on a net that also drives tree buffers get a stage of their
   own, so that the subtree stays as it is.

On the routed trees the clock trim (``flow/eco_clock.tcl``, on by default)
takes core root stages out and changes the scan_clk branches where a figure
comes within 15 ps of its limit. The stage count belongs to this netlist:
after an RTL change the routed trees must pass the clock tree check again.

