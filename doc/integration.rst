Cadair-FHTX integration notes
=============================

Cadair-FHTX is the transmit precoder of one 100 MHz carrier, and the
distributed-unit chip carries four of them. Each is one flat hard block,
``fhtx``, of 235.17 x 156.87 um on ASAP7. The grid stream comes in on the
west edge and the antenna-port samples leave on the east edge toward the
framer. The weight stream and AXI4-Lite come in on the north edge, and clock,
reset, clock stop, symbol strobe and the test ports are at mid-south. The
block takes one clock from the chip, ``clk_core`` at 1.0 GHz, and makes
clk_div2 and clk_div4 from it on the block. The behaviour at the ports is
defined by the interface page (Cadair-FHTX interface), and the derivations
are in the specification (Cadair-FHTX specification).

Figures on this page come from the routed layout. Both SRAM masters have a
typical Liberty view only, so every timing and power figure that passes
through a macro is an estimate.

Release 2.0
-----------

Release 2.0 is the block laid out again from the RTL of release 1.2, with
spare cells (see Spare cells). What the chip sees at the boundary is that of
release 1.2. The register map, ``ERR_SAT`` at 0x03C and ``VERSION`` 2 in
``ID`` are unchanged, and a driver that reads ``VERSION`` 1 must not read
0x03C, which answers ``SLVERR`` there. Ports, pin shapes, pin order,
outline, keep-out and supply straps are those of release 1.2, and the view
check compares the new abstract with the 1.2 one
(``tests/cases/fhtx_release_1_2.lef``).

Release 2.1
-----------

Release 2.1 adds ``SWAP.DISARM`` (write bit 1 of ``SWAP`` at 0x008), with
which a driver withdraws an arm before the next symbol strobe, and ``ID``
reads ``VERSION`` 3. A driver must read ``VERSION`` before it relies on
``DISARM``: at version 2 and below a write of bit 1 alone leaves the arm
standing, and the next strobe takes it. The interface page gives the rules
(Slots and the swap, rule 3, and Requests that meet). Nothing else in the
register map changes.

The change is a metal-only fix of the 2.0 layout. Five spare cells are
connected and 18 nets are routed again on M1 to M4 (V1 to V3), and every
other wire, the clock trunks included, keeps its shapes. No cell is added,
removed, moved or resized, so the ports, pins, outline, keep-out, supply
straps, base layers and clock trees are those of release 2.0, and the
abstract still equals the 1.2 one. No spare flop is used, so every flop of
the block is on a scan chain. In the slow Liberty model of 2.1 the setup of
``s_axil_awvalid`` and ``s_axil_wvalid`` grew from 81 to 258 ps, because the
write fire also fed the disarm gates and the armed flop 45 um away, and that
of ``s_axil_arvalid`` by 45 ps.

.. list-table:: Spares used by release 2.1
   :header-rows: 1

   * - Spare
     - Region
     - Function
   * - ``spare_41_nor2_1``, ``spare_41_nand2_0``, ``spare_41_nand2_1``,
       ``spare_41_ao22_0``
     - north 3
     - disarm term and the new next state of ``SWAP.ARMED``
   * - ``spare_42_ao22_0``
     - north 4
     - bit 0 of the read data for ``VERSION`` 3

After the fix, region north 3 keeps two NAND2, three NOR2 and one AO22 of
its four, and region north 4 three AO22 of four. Every other count of the
table in Spare cells is unchanged, and every kind is still free in every
region (``make check-floorplan-final`` on the first 2.1 layout: 834 spares,
5 in use).

Release 2.2
-----------

Release 2.2 is the block of this page and of ``views/``. It mends three
faults of release 2.1 in the RTL and is laid out again from it, so cells,
clock trees and wiring are new. What the chip sees at the boundary is that
of release 2.1: the register map, ``VERSION`` 3 in ``ID``, the ports, pin
shapes, pin order, outline, keep-out and supply straps are unchanged, and
the view check still finds the abstract equal to the 1.2 one. What changes
is behaviour that the interface page states (Register file, Slots and the
swap, Requests that meet): a frame takes ``NPRB`` and ``SHIFT`` on the edge
of its first tone, ``SWAP.FULL`` follows the configured subband count, and
a clock stop request during a soft reset of the weight path is kept.

The LEF abstract, the Liberty models and the SDC files in ``views/``, and
the clock, supply and hold figures on this page, come from the 2.2 layout.
The reference registers that the SDC files name for the port budgets
differ from 2.1's. No spare cell is used, so every flop of the block is on
a scan chain.

Outline and keep-out
--------------------

The outline is 235.17 x 156.87 um, a 3:2 rectangle fixed at RTL freeze, with
the origin at the south-west corner. The south-west corner of 58.79 x
52.29 um (a quarter of the width by a third of the height) is kept for the
chip's process monitor. Inside it the block has no rows, no cells, no pins
and no metal below M7. The layout holds a placement blockage there and
routing obstructions on M1 to M6 and V1 to V6.

The abstract leaves M1 to M6 free over the keep-out, so the chip can place
the monitor there and wire it on those layers. M7 belongs to the block over
the whole outline, because the block's VDD and VSS straps run across the
keep-out on M7. No pin lies on the keep-out's part of the west or south edge.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, each 0.024 um wide and 0.096 um deep. There are 485 signal pins.
The tables give them in their order along each edge, from south to north on
the west and east edges and from west to east on the north and south edges.
Within a bus the bits follow in rising index. Positions are pin centres in um
from the south-west corner.

The order and the positions follow from ``flow/pins.tcl`` on the fixed
outline. The script spreads each group evenly between its two end positions
and puts every pin on the nearest track, so a rebuilt layout keeps these
positions as long as the outline and the script stay the same.

.. list-table:: West edge (x = 0), grid in, pitch about 0.77 um
   :header-rows: 1

   * - Pins
     - Count
     - From y
     - To y
   * - ``s_grid_tready``
     - 1
     - 54.300
     -
   * - ``s_grid_tvalid``
     - 1
     - 55.068
     -
   * - ``s_grid_tlast``
     - 1
     - 55.836
     -
   * - ``s_grid_tuser[0]``, ``s_grid_tuser[1]``
     - 2
     - 56.556
     - 57.324
   * - ``s_grid_tdata[31:0]``, layer 0
     - 32
     - 58.092
     - 81.708
   * - ``s_grid_tdata[63:32]``, layer 1
     - 32
     - 82.476
     - 106.092
   * - ``s_grid_tdata[95:64]``, layer 2
     - 32
     - 106.860
     - 130.476
   * - ``s_grid_tdata[127:96]``, layer 3
     - 32
     - 131.244
     - 154.860

.. list-table:: East edge (x = 235.17), samples out, pitch about 1.11 um
   :header-rows: 1

   * - Pins
     - Count
     - From y
     - To y
   * - ``m_egress_tdata[31:0]``, tone 0
     - 32
     - 1.980
     - 36.348
   * - ``m_egress_tdata[63:32]``, tone 1
     - 32
     - 37.452
     - 71.772
   * - ``m_egress_tdata[95:64]``, tone 2
     - 32
     - 72.876
     - 107.244
   * - ``m_egress_tdata[127:96]``, tone 3
     - 32
     - 108.348
     - 142.668
   * - ``m_egress_tlast``
     - 1
     - 143.772
     -
   * - ``m_egress_tuser[7:0]``
     - 8
     - 144.924
     - 152.652
   * - ``m_egress_tvalid``
     - 1
     - 153.756
     -
   * - ``m_egress_tready``
     - 1
     - 154.860
     -

.. list-table:: North edge (y = 156.87), weight stream at a pitch of about 1.72 um, then AXI4-Lite at about 1.08 um
   :header-rows: 1

   * - Pins
     - Count
     - From x
     - To x
   * - ``s_wt_tready``
     - 1
     - 1.980
     -
   * - ``s_wt_tvalid``
     - 1
     - 3.708
     -
   * - ``s_wt_tlast``
     - 1
     - 5.436
     -
   * - ``s_wt_tdata[63:0]``
     - 64
     - 7.164
     - 115.596
   * - ``s_axil_awvalid``
     - 1
     - 119.580
     -
   * - ``s_axil_awready``
     - 1
     - 120.684
     -
   * - ``s_axil_awaddr[11:0]``
     - 12
     - 121.740
     - 133.644
   * - ``s_axil_wvalid``
     - 1
     - 134.748
     -
   * - ``s_axil_wready``
     - 1
     - 135.804
     -
   * - ``s_axil_wstrb[3:0]``
     - 4
     - 136.908
     - 140.124
   * - ``s_axil_wdata[31:0]``
     - 32
     - 141.228
     - 174.732
   * - ``s_axil_bvalid``
     - 1
     - 175.836
     -
   * - ``s_axil_bready``
     - 1
     - 176.940
     -
   * - ``s_axil_bresp[1:0]``
     - 2
     - 177.996
     - 179.100
   * - ``s_axil_arvalid``
     - 1
     - 180.156
     -
   * - ``s_axil_arready``
     - 1
     - 181.260
     -
   * - ``s_axil_araddr[11:0]``
     - 12
     - 182.316
     - 194.220
   * - ``s_axil_rvalid``
     - 1
     - 195.324
     -
   * - ``s_axil_rready``
     - 1
     - 196.380
     -
   * - ``s_axil_rresp[1:0]``
     - 2
     - 197.484
     - 198.540
   * - ``s_axil_rdata[31:0]``
     - 32
     - 199.644
     - 233.148

.. list-table:: South edge (y = 0), clock and control at a pitch of about 1.0 um, then test at about 1.49 um
   :header-rows: 1

   * - Pins
     - Count
     - From x
     - To x
   * - ``symbol_strobe``
     - 1
     - 115.596
     -
   * - ``rst_n``
     - 1
     - 116.604
     -
   * - ``clk_core``
     - 1
     - 117.564
     -
   * - ``clk_stop_req``
     - 1
     - 118.572
     -
   * - ``clk_stop_ack``
     - 1
     - 119.580
     -
   * - ``scan_clk``
     - 1
     - 125.580
     -
   * - ``test_mode``
     - 1
     - 127.068
     -
   * - ``scan_en``
     - 1
     - 128.556
     -
   * - ``scan_in[15:0]``
     - 16
     - 130.044
     - 152.460
   * - ``scan_out[15:0]``
     - 16
     - 153.948
     - 176.364

The root gate, the dividers, the test muxes and the stop control stand in a
strip beside the ``clk_core`` pin, so every clock tree of the block starts
there.

Clocks
------

The chip delivers ``clk_core`` at 1.0 GHz from its PLL. Inside the block it
passes the root gate (``u_clocking/u_root_gate``, an ICGx2 SLVT) and then a
test mux to become the core tree. Two divider flops on the gated clock make
clk_div2 and clk_div4, each through its own test mux. A few flops run on the
ungated ``clk_core`` to carry the stop handshake, the sampled ``rst_n``, a
reference phase counter and the capture of a strobe during a stop.
``clk_core`` must therefore keep running while the block is stopped.

Insertion delay is counted from the ``clk_core`` pin for all three clocks.
The chip needs the mean figures to align the neighbours' divided clocks with
ours (see Divided clocks and neighbours).

.. list-table:: Clock figures on the routed layout
   :header-rows: 1

   * - Clock
     - Period
     - Insertion limit
     - Latest sink at SS
     - Mean at SS
     - Mean at FF
     - Skew at SS
   * - clk_core
     - 1.0 ns
     - 350 ps
     - 341.4
     - 315.5
     - 195.4
     - 47.4
   * - clk_div2
     - 2.0 ns
     - 420 ps
     - 394.3
     - 372.3
     - 234.6
     - 64.1
   * - clk_div4
     - 4.0 ns
     - 420 ps
     - 377.7
     - 367.9
     - 220.1
     - 44.0
   * - scan_clk, mode shift
     - 10 ns
     - none
     - 363.8
     - 331.0
     - 211.7
     - 64.1

Skew is limited to 80 ps within each clock and between the launch and
capture registers of every crossing. The worst crossing pair on the routed
layout is 77.4 ps at SS (clk_core to clk_div2), and the core tree's mean
leads the divided trees' by 52 to 57 ps at SS. The trees are balanced when
they are built, and after routing the clock trim added one buffer on the
scan_clk branch of the clk_div4 test mux, which acts in mode shift only.
The figures come from ``signoff/checks/clock_tree.tcl`` on the 2.2 layout
(check of 22:30 on the build from an empty folder, ``runs/release_2_2.rst``).

Divided clocks and neighbours
-----------------------------

We number the core edges by a phase 0 to 3. The first core edge after
``rst_n`` has been sampled high is phase 1. While ``rst_n`` is low the
dividers are held and both divided clocks stand high. After the release,
clk_div2 rises after each core edge of phase 0 and 2 and clk_div4 after each
phase-0 edge, one divider clock-to-Q late. So the first clk_div2 edge follows
core edge 2 and the first clk_div4 edge follows core edge 4, counting the
edge that samples ``rst_n`` high as edge 0.

Every port on a divided clock is timed against the neighbour's copy of that
clock, so the neighbours must stay in phase with us. This rests on one
synchronized reset. Every neighbour that divides ``clk_core`` for a port of
this block must hold its divider while ``rst_n`` is low and release it from
the same ``rst_n``, sampled on the same ``clk_core`` edge as ours. Its
clk_div2 then first rises after core edge 2 and its clk_div4 after core
edge 4, exactly as ours do. Nothing else moves the phase. A soft reset leaves
the dividers alone, and a clock stop always lasts a whole number of clk_div4
periods.

Being in phase is not enough for timing. The port budgets count from the
mean arrival of the port's clock at our registers, so the chip's tree must
bring the neighbour's divided clock to its registers at that time. Any offset
comes out of the setup budget on one side and out of the 0 ns hold bound on
the other. Our port registers lie within 41.7 ps of that
mean at every corner.

Port budgets
------------

Every budget counts from the mean arrival of the port's own clock at the
block's registers. The minimum delay is 0 ns everywhere.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - grid in
     - ``s_grid_*``, ``s_grid_tready`` included
     - clk_div4
     - 0 to 1.8 ns
     - 0 to 1.8 ns
   * - samples out
     - ``m_egress_*``, ``m_egress_tready`` included
     - clk_div4
     - 0 to 1.6 ns
     - 0 to 1.6 ns
   * - weight stream
     - ``s_wt_*``, ``s_wt_tready`` included
     - clk_div2
     - 0 to 1.0 ns
     - 0 to 1.0 ns
   * - AXI4-Lite
     - ``s_axil_*``
     - clk_div2
     - 0 to 1.1 ns
     - 0 to 1.1 ns
   * - symbol strobe
     - ``symbol_strobe``
     - clk_div2
     - 0 to 0.9 ns
     -
   * - chip reset and clock stop
     - ``rst_n``, ``clk_stop_req``, ``clk_stop_ack``
     - clk_core
     - 0 to 0.5 ns
     - 0 to 0.5 ns
   * - scan out in mode func
     - ``scan_out[15:0]``
     - clk_core
     -
     - 0 to 0.5 ns
   * - every port in mode shift
     - the scan ports and every functional port
     - scan_clk
     - 0 to 3.0 ns
     - 0 to 3.0 ns

An input delay of d means that the neighbour's clock-to-output and wire must
bring the signal to our pin at most d after the clock edge, and that the
signal must not change before the edge. An output delay of d means that the
neighbour's wire and setup must fit in d before the next edge. Our output can
change right at the edge, so the neighbour's wire must cover its own hold
time. The block is timed with a BUFx4_ASAP7_75t_R driving every input and
5 fF on every output. A weaker driver or a heavier load takes its difference
out of the neighbour's share.

.. list-table:: What each neighbour must meet
   :header-rows: 1

   * - Neighbour
     - Edge
     - Its outputs at our pins
     - Its wire and setup for our outputs
   * - grid source
     - west
     - within 1.8 ns of its clk_div4 edge
     - 1.8 ns for ``s_grid_tready``
   * - framer
     - east
     - ``m_egress_tready`` within 1.6 ns of its clk_div4 edge
     - 1.6 ns for data, sidebands and ``m_egress_tvalid``
   * - weight sender
     - north, west half
     - within 1.0 ns of its clk_div2 edge
     - 1.0 ns for ``s_wt_tready``
   * - AXI4-Lite host
     - north, east half
     - within 1.1 ns of its clk_div2 edge
     - 1.1 ns for READY, VALID, responses and read data
   * - strobe source
     - mid-south
     - within 0.9 ns of its clk_div2 edge, one clk_div2 cycle high
     -
   * - chip reset and stop control
     - mid-south
     - within 0.5 ns of the ``clk_core`` edge
     - 0.5 ns for ``clk_stop_ack``

In mode func the chip holds ``test_mode``, ``scan_en``, ``scan_clk`` and
``scan_in`` at 0, as the functional constraints assume. The netlist's
``scan_out`` follows the last flop of its chain in mode func, so it toggles
there and must be left unused.

Resets
------

``rst_n`` is the chip reset, active low and synchronous to ``clk_core`` at
the pin. All four blocks and every neighbour on their ports must sample it
on the same ``clk_core`` edge. The block lowers every VALID and READY output
on the edge that samples ``rst_n`` low. After power-up the root gate may be
closed, so the outputs are low only from the third edge that samples
``rst_n`` low. A divided clock can still give one
last edge after that, which is safe only because every receiver of those
outputs is in reset too. So every neighbour wired to these ports must be
reset by the same ``rst_n``.

After ``rst_n`` is sampled high the block holds every VALID and READY low
for 16 core cycles (four clk_div4 periods) and releases all domains together
on a phase-0 edge, core edge 16 when the edge that samples ``rst_n`` high is
edge 0. The READYs rise after the divided edges that follow edge 16, so the
first transfer can be accepted on the clk_div2 edge that follows core edge 18
and on the clk_div4 edge that follows core edge 20.

The three soft resets are started by software through ``SOFT_RESET``. Each
starts on the first phase-0 edge at least 6 core cycles after the clk_div2
edge that accepts the write, and lasts exactly 32 core cycles. During a soft
reset the READY and VALID outputs of the cleared paths are low, but an
egress beat that is already offered stays offered until the framer takes it.

.. list-table:: Resets and their lengths
   :header-rows: 1

   * - Reset
     - Length
     - Outputs held low
     - What the neighbours see afterwards
   * - ``rst_n``
     - at least 4 core cycles low, then 16 core cycles to the release
     - every VALID and READY
     - weight slot A active, with the weight banks and beams not
       initialised
   * - core datapath (``SOFT_RESET[0]``)
     - exactly 32 core cycles
     - ``s_grid_tready``, ``m_egress_tvalid``, ``s_wt_tready``
     - tones are dropped until one with ``s_grid_tuser[0]`` = 1, an open
       egress packet is closed by one abort beat, and the sender must
       rewrite the next slot
   * - weight path (``SOFT_RESET[1]``)
     - exactly 32 core cycles
     - ``s_wt_tready``
     - the sender must rewrite the next slot
   * - grid and egress path (``SOFT_RESET[2]``)
     - exactly 32 core cycles
     - ``s_grid_tready``, ``m_egress_tvalid``
     - tones are dropped until one with ``s_grid_tuser[0]`` = 1, and an
       open egress packet is closed by one abort beat

The 4-cycle minimum of ``rst_n`` gives one ungated edge to reopen a gate that
a stop had closed, then two gated edges for the dividers and the phase
counter with ``rst_n`` still low, and it equals one clk_div4 period. The
grid source must be able to restart at the first tone of a symbol after a
reset, and the framer must accept an abort beat (``m_egress_tuser[7]`` = 1,
``m_egress_tlast`` = 1, data 0). AXI4-Lite is reset only by ``rst_n``.

Clock stop
----------

A stop is a handshake on ``clk_stop_req`` and ``clk_stop_ack``, both on the
ungated ``clk_core``. The chip keeps ``clk_stop_req`` high until
``clk_stop_ack`` has risen, and low until it has fallen.

.. list-table:: Stop handshake
   :header-rows: 1

   * - Step
     - Chip
     - Block
   * - request
     - raises ``clk_stop_req``
     - samples it on an ungated edge and lowers every READY at an edge of
       its own clock. It waits until the framer has taken an offered egress
       beat and the host a pending AXI4-Lite response, and holds every VALID
       low. When the quiet reports of all ports have reached the core, the
       gate closes after the next phase-3 edge, and ``clk_stop_ack`` rises on
       the following ungated edge.
   * - stopped
     - keeps ``clk_core`` running
     - every VALID and READY is low and both divided clocks stand low. A
       ``symbol_strobe`` is counted in ``ERR_STOP`` and is not seen by the
       swap logic.
   * - release
     - lowers ``clk_stop_req``
     - opens the gate so that the first edge to pass is a phase-0 edge of
       the reference counter, which is the first such edge at least two core
       cycles after the sampling edge. ``clk_stop_ack`` falls on it.

With no transfer pending, ``clk_stop_ack`` rises 17 to 20 (17 from a phase-3
sampling edge in the clock-phase simulation) core cycles after the edge that
samples ``clk_stop_req`` high. A framer that holds ``m_egress_tready`` low,
or a host that leaves a response untaken, holds the stop off for as long. A
request sampled less than 14 core cycles after the fall of ``clk_stop_ack``,
or after the edge that samples ``rst_n`` high, is taken on the 14th edge, so
the acknowledge can then come up to 31 cycles after the request. The release
takes 2 to 5 core cycles. Traffic resumes where it stopped, and an open
egress packet continues. The chip should not stop the block across a symbol
boundary while a weight swap is armed, because the strobe of that boundary is
lost to the swap.

Mode shift
----------

Mode shift holds ``test_mode`` and ``scan_en`` at 1. Every test mux then
passes ``scan_clk`` at 100 MHz, ``scan_en`` holds the root gate and every
clock gate open, and the SRAM enables are held off. The 16 chains run from
``scan_in[i]`` to ``scan_out[i]`` and are stitched by location after
placement, so their order is known only from the layout
(``scan_chains.txt`` beside the final database). The longest chain has
377 flops. Mode shift is the only test mode that is
constrained.

The tester must also drive ``clk_core`` with the shift clock, in phase with
``scan_clk``, with the PLL bypassed. The stop control, the reference counter
and the dividers sit ahead of the test muxes on the ungated ``clk_core``, and
none of them is on a chain. The shift constraints define ``scan_clk`` on
both pins as one clock, so those flops run in step with the chains and every
path between them and the chain flops or the ports is timed at 10 ns. With
the PLL left at 1 GHz those paths would join two unrelated clocks that no
constraint times.

Because the two pins are one clock in the constraints, the chip must bring
their edges to the block together. The hold slack of the ungated flops in
mode shift at FF, at least 5.1 ps (the worst hold slack of mode shift at FF
on the 2.2 layout), is all the skew between the two pins that the block can
take.

Spare cells
-----------

From release 2.0 the block carries spare cells for fixes in the metal layers
alone. They stand in 44 clusters on a 24 um grid, each with two inverters,
two buffers, two NAND2, two NOR2, one each of AOI21, AOI22, OAI21 and OAI22,
an XOR2, an AO22 (the library has no multiplexer, so a 2:1 multiplexer is the
AO22 and a spare inverter), two TIELO cells that tie every spare input low
and a free TIEHI. Up to five spare flops (DFFHQNx1) join a cluster, each a
leaf of the clock tree of clk_core, clk_div2 or clk_div4. They are on no scan
chain, so a fix that uses one adds a flop that the tester cannot reach.
Every spare has a name that begins with ``spare_``. The specification gives
the rules (Cadair-FHTX specification, Spare cells).

Regions are the block's columns of 58.79 um, numbered 1 to 4 from the west,
and its rows of 52.29 um (south, middle, north). Region south 1 is the
keep-out and holds none. The table counts the spares by kind and region, as
the floorplan check printed them on the final database of release 2.2
(``make check-floorplan-final`` in the ``make signoff`` of the 2.2 layout).
The check prints the same table for every database that it reads.

.. list-table:: Spare cells by region
   :header-rows: 1

   * - Region
     - INV
     - BUF
     - NAND2
     - NOR2
     - AOI
     - OAI
     - XOR2
     - AO22
     - TIELO
     - TIEHI
     - Flops clk_core
     - Flops clk_div2
     - Flops clk_div4
   * - south 2
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 6
     - 6
     - 12
     - 6
     - 6
     - 0
     - 0
   * - south 3
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 4
     - 4
     - 8
     - 4
     - 4
     - 0
     - 0
   * - south 4
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 6
     - 6
     - 12
     - 6
     - 1
     - 0
     - 0
   * - middle 1
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 4
     - 4
     - 8
     - 4
     - 6
     - 1
     - 3
   * - middle 2
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 4
     - 4
     - 8
     - 4
     - 11
     - 0
     - 0
   * - middle 3
     - 6
     - 6
     - 6
     - 6
     - 6
     - 6
     - 3
     - 3
     - 6
     - 3
     - 9
     - 0
     - 0
   * - middle 4
     - 10
     - 10
     - 10
     - 10
     - 10
     - 10
     - 5
     - 5
     - 10
     - 5
     - 1
     - 0
     - 7
   * - north 1
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 4
     - 4
     - 8
     - 4
     - 2
     - 9
     - 0
   * - north 2
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 2
     - 2
     - 4
     - 2
     - 6
     - 0
     - 1
   * - north 3
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 2
     - 2
     - 4
     - 2
     - 6
     - 2
     - 1
   * - north 4
     - 8
     - 8
     - 8
     - 8
     - 8
     - 8
     - 4
     - 4
     - 8
     - 4
     - 6
     - 1
     - 4
   * - total
     - 88
     - 88
     - 88
     - 88
     - 88
     - 88
     - 44
     - 44
     - 88
     - 44
     - 58
     - 13
     - 16

That is 835 spare cells, 1.61% of the logic cells, in 94 um2. Beside the
macro row the spares stand in the three channels between the macro pairs, in
the west column and in the east strip. Every spare gate, tie and tie net is
dont_touch, and so is every spare flop once the tree is built. A fix clears
that on the cells and nets that it uses. A spare input that a fix leaves on
its tie stays low.

Supply
------

The block's supply pins are its M7 straps. Each is 0.544 um wide and runs
the full height of the block, VDD and VSS in pairs. Across the keep-out's
width (x below 58.8 um) a pair stands every 1.296 um with its straps
0.104 um apart, and east of it a pair every 2.16 um, because the west column
north of the keep-out is fed from M7 alone there. The abstract lists every
strap as a pin shape. Below M7 the grid has M1 and M2 rails, M5 straps every
5.4 um, M6 straps of 0.544 um every 5.4 um, and M5 straps every 1.08 um over
the two narrow ingress register files. The macros' M4 supply bars join the M5
straps. The chip feeds the straps from above M7.

We assume that the chip's bumps stand on a 45 um checkerboard over the whole
die, VDD and VSS interleaved, each with a 16 um pad. A pad feeds every M7
strap of its rail under it. On this outline the sites form 5 columns by 3
rows centred on the block, eight VDD and seven VSS sites, which feed 69 VDD
and 58 VSS strap points. The site at (27.585, 33.435) lies over the keep-out
and counts, because M7 continues there. This is the block's supply
assumption. The sign-off configuration lists the feed points (``make
power-sources``), and every drop figure below rests on them. A bump map that
differs from it must be checked by the chip's own IR analysis.

.. list-table:: Bump sites (um)
   :header-rows: 1

   * - y
     - VDD sites, x
     - VSS sites, x
   * - 33.435
     - 27.585, 117.585, 207.585
     - 72.585, 162.585
   * - 78.435
     - 72.585, 162.585
     - 27.585, 117.585, 207.585
   * - 123.435
     - 27.585, 117.585, 207.585
     - 72.585, 162.585

The specification takes 4 mW for each of the four weight banks on clk_core
and 2 mW for every other macro, 26 mW in all. The sign-off tool sets macro
power per master, so the limits take all seven 256x128 macros at 4 mW. That
puts the beam bank and both egress banks 6 mW above the specification's
2 mW, which errs on the safe side. With 2 mW for each ingress register file
the macros come to 32 mW.

The limit is a static drop of 3% of the supply on each rail, measured from
the feed points. The chip's own drop from the bumps to the M7 straps adds to
it, so the chip's budget for its grid must be set with the block's figure
inside it.

.. list-table:: Static IR drop on the routed layout
   :header-rows: 1

   * - Rail
     - Limit
     - Measured
     - Worst place
   * - VDD
     - 3%
     - 2.26% (15.8 mV)
     - u_ingress_rf0, at (19.26, 68.21)
   * - VSS
     - 3%
     - 1.81% (12.7 mV)
     - a clk_core tree buffer at (146.18, 133.38)

The block's power in the sign-off analysis is 83.6 mW at TT.

Hold margin at the top
----------------------

The block is timed for hold at SS and FF with 10 ps of hold uncertainty on
every clock and with the 0 ns minimum delays of the port budgets. At FF the
worst hold slack is +5.3 ps in mode func, from ``s_wt_tdata[39]``, and
+5.1 ps in mode shift, between two chain flops of the grid port. The uncertainty belongs to the block's own budget, and the top should
not count on it.

We have not timed the block flat inside a top. The Liberty models carry the
block's own clock tree as ideal arcs from the clock pin, and the top's tree
and the wires at the pins differ from what the block assumed, so hold read
from the models can be a few ps better than hold timed flat. The top should
leave at least 10 ps of hold slack at FF on every path that crosses the
boundary of ``fhtx`` when it times the block by its models, or time those
paths flat on the netlist and the SPEF.

Hand-off views
--------------

``make views`` builds the views from the routed database into
``build/views``. ``make signoff`` builds them too. The LEF abstract, both
Liberty models and the four constraint files are also committed, and sign-off
compares the committed copies with the ones just built.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
     - Reading it
   * - ``fhtx.gds``
     - the routed block with the kit's cells merged
     - The SRAM and register-file masters (``fakeram_256x128``,
       ``fakeregfile_64x64``) are empty cells, because the kit has no
       layout for them.
   * - ``fhtx.lef``
     - abstract, ``CLASS BLOCK``, ``SIZE 235.17 BY 156.87``
     - Signal pins as in the pin tables, VDD and VSS as pins on their M7
       straps. M1 to M7 are obstructed over the outline, except M1 to M6
       over the keep-out.
   * - ``fhtx_slow.lib``, ``fhtx_fast.lib``
     - timing model of mode func at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       libraries ``fhtx_slow`` and ``fhtx_fast``
     - See the next section.
   * - ``fhtx.v``
     - routed netlist with the scan chains stitched
     - The macros are instances of the two kit masters.
   * - ``fhtx_slow.spef``, ``fhtx_fast.spef``
     - parasitics of the routed block at each corner, extracted by OpenRCX
       with the platform's rules
     - The kit's rule file holds a single process model, so the two files
       carry the same values.
   * - ``fhtx_func_slow.sdc``, ``fhtx_func_fast.sdc``,
       ``fhtx_shift_slow.sdc``, ``fhtx_shift_fast.sdc``
     - the block's constraints of each mode at SS and at FF
     - They find the crossing registers and the test muxes by name, and read
       against ``fhtx.v`` with the SPEF of their own corner in the scope of
       the block instance.

There is no model of mode shift, so the top times shift on ``fhtx.v`` with
``fhtx_shift_slow.sdc`` and ``fhtx_shift_fast.sdc`` and the SPEF of the same
corner.

Every port budget counts from the mean arrival of its clock at the block's
registers. Our constraints in ``constraints/`` find that mean with a helper of
the sign-off install, which the chip does not have. ``make views`` therefore
reads them on the routed database with the SPEF of each corner, as sign-off
does, and writes every mode again for that corner with the register nearest
the mean as the ``-reference_pin`` of its delays. On the current layout, for
example, the grid stream's delays at SS count from the arrival of clk_div4 at
``u_egress/capture[111]``. The nearest register is not the same at both
corners, and a file read at the other corner would be up to about 2.7 ps
off, so the top must read the file of the corner that it times. The files
propagate the clocks themselves and need no variable or file of ours.

``make check-views`` reads each file in plain OpenSTA with the sign-off
install out of reach, and compares every port delay and the setup and hold
slack at every port with our constraints read as sign-off reads them. They
must agree within 0.5 ps, and on the current layout they agree exactly.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with one corner's cells and
SPEF loaded, from the functional constraints less ``set_driving_cell``. The
block's 5% OCV derates and the 10% macro derate are inside the arcs, so the
top must not derate the instance again (``set_timing_derate -early
-cell_delay 1.0`` and ``-late -cell_delay 1.0`` on the library cell
``fhtx``). Clock uncertainty is not inside, and the top adds its own.

``clk_core`` is the only clock pin. Every arc is related to it and counts
from a rising edge of ``clk_core`` at the pin, with ideal edges on the pins.
The top computes its own driver's delay into the pin capacitance that the
model gives. Setup and hold of an input are the worst over every register
that the input reaches, and the clock-to-output tables are indexed by the
load outside the block (output pins carry no capacitance of their own).

The divided clocks do not leave the block. A port budgeted on clk_div2 or
clk_div4 therefore has its arcs on the ``clk_core`` edge on which that divided
clock rises, which is the same edge on which the neighbours' own clk_div2 or
clk_div4 rises, since they divide the same PLL output from the same reset.
For example, a setup value S on ``s_wt_tdata[0]`` means that the data must
arrive S before the ``clk_core`` edge on which clk_div2 rises next, 2 ns
after the neighbour launched it on the clk_div2 edge before. The top states
this phase with a multicycle path on every such port, as in the table.
Without it the top would time these ports in one ``clk_core`` period.

.. list-table:: Ports by budget clock
   :header-rows: 1

   * - Ports
     - Budget clock
     - Setup multicycle
     - Hold multicycle
   * - ``s_wt_*``, ``s_axil_*``, ``symbol_strobe``
     - clk_div2
     - 2
     - 1
   * - ``s_grid_*``, ``m_egress_*``
     - clk_div4
     - 4
     - 3
   * - ``rst_n``, ``clk_stop_req``, ``clk_stop_ack``, ``scan_out*``
     - clk_core
     - none
     - none

For an instance ``u_fhtx`` the lines are these. Inputs count the multiplier in
``clk_core`` periods at the capture (``-end``), outputs at the launch
(``-start``), so that setup is one divided period and hold stays on the
launch edge.

.. code-block:: tcl

   set div2_in [get_pins -filter "direction == input" {u_fhtx/s_wt_* u_fhtx/s_axil_* u_fhtx/symbol_strobe}]
   set div2_out [get_pins -filter "direction == output" {u_fhtx/s_wt_* u_fhtx/s_axil_*}]
   set div4_in [get_pins -filter "direction == input" {u_fhtx/s_grid_* u_fhtx/m_egress_*}]
   set div4_out [get_pins -filter "direction == output" {u_fhtx/s_grid_* u_fhtx/m_egress_*}]
   set_multicycle_path -setup 2 -end -to $div2_in
   set_multicycle_path -hold 1 -end -to $div2_in
   set_multicycle_path -setup 2 -start -through $div2_out
   set_multicycle_path -hold 1 -start -through $div2_out
   set_multicycle_path -setup 4 -end -to $div4_in
   set_multicycle_path -hold 3 -end -to $div4_in
   set_multicycle_path -setup 4 -start -through $div4_out
   set_multicycle_path -hold 3 -start -through $div4_out

A model holds one clock-to-output table for each edge, which the top uses for
both setup and hold. The slow model gives the latest arrival, for setup at
SS, and the fast model the earliest, for hold at FF. The header of each file
states how far the other extreme lies from it. At SS the earliest output
arrives up to 563.1 ps before the latest, so hold at SS across
the boundary must be timed flat on ``fhtx.v`` and ``fhtx_slow.spef``.

The clock tree arcs of ``clk_core`` (``min_clock_tree_path`` and
``max_clock_tree_path``) give the spread of clock arrival inside the block,
from the dividers to the latest register. With ideal clocks OpenSTA takes
them off the arcs (the maximum for hold, the minimum for setup), so hold
across the boundary must be judged with propagated clocks.

``make check-views`` holds both models against the block timed on ``fhtx.v``
and the SPEF of the same corner, with the functional constraints, one corner
a session, each model written in a session of its own with only its
corner's libraries loaded and from constraints without ``set_driving_cell``.
It fails where a setup, hold or clock-to-output value (at the
constraints' 5 fF load) differs from the block's by more than 1% or 2 ps,
whichever is larger. It also fails where a path of a port is not captured
exactly one period of the port's budget clock after launch for setup, or on
the launch edge for hold, because the model would then mean something else.
On the current layout both models agree with the block to
0.00 ps over 1,306 arcs (view check in the ``make signoff`` of the 2.2
layout, 23:18), and the capture edge held on every one of 5,764 paths. The same target checks the
abstract against the database: every pin on its edge and layer as in the
pin order, the M7 straps of VDD and VSS as pin shapes, each metal obstructed
and nothing but M7 in the keep-out. It also compares the abstract with the
release 1.2 abstract, pin by pin and shape by shape, with its outline and
obstructions, so that the chip's floorplan and top-level routing stay valid.
``make check-views-fault`` damages one setup value, one obstruction and one
pin in copies and must see each check fail.

Open items
----------

Release 2.2 reads SIGNOFF PASS in ``make signoff`` and in its release run
(``runs/release_2_2.rst``, Sign-off of the release); nothing stands in
``signoff/pending``. What the chip should know:

- The scan chain order is not among the views, and the tester takes it from
  ``scan_chains.txt`` of the same build.
- There is no timing model of mode shift.
- Hold inside the block keeps 5.1 ps in mode shift at FF and 5.3 ps in mode
  func at FF. A flat top that reads the block's netlist and SPEF may see hold
  inside it a few picoseconds worse than the block alone.
- A fix that uses a spare flop adds a register that is on no scan chain.
