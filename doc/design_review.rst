Cadair-FHTX design review
=========================

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second review then checked the specification
and the interface page, and the architecture changes made since the plan were
reviewed the same way. The first full pass through layout and sign-off was
reviewed once more, and its findings close this page. Rule numbers refer to
the slot and swap rules of the interface page (Cadair-FHTX interface).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the ring full at the end of symbol 13 the array is 512 samples
       behind the grid port, so a swap taken at the strobe precodes them with
       the new slot. A swap decided on the clk_div2 side writes rows into a
       bank still being read, and one that overtakes the last row leaves a
       stale word.
     - high
     - One swap state. The slot flips at tone 0 of the tagged frame, the slot
       bit travels with the pair read and ``s_wt_tready`` holds off later
       updates (rules 1 to 6, changes a to c below).
     - ``+test=swap``, strobe at the end of a symbol with the ring full, rows
       in the crossing and egress stalled
   * - 2
     - Reading each tone once and staging it puts port 7's sample 38 cycles
       after its ring read, against a bound of 12.
     - high
     - The ring is read once per antenna sample and an entry is freed after
       its port-7 read, which gives 9 of 12 cycles.
     - latency assertion on every sample, ``+test=workload``
   * - 3
     - After a warm reset the core reads a stale write pointer (37) at the
       first clk_div4 edge, sends about 120 stale tones and writes a stale
       weight row, while VALID and READY outputs keep their old values.
     - high
     - Only the dividers, phase counter and gate control follow ``rst_n``. One
       sequencer releases all domains on a phase-0 edge 16 cycles later, and a
       core flag holds every VALID and READY low meanwhile.
     - ``+test=reset``
   * - 4
     - A stop during traffic leaves ``s_grid_tready`` and ``m_egress_tvalid``
       high while the neighbours run. Tones are lost, egress words repeated, a
       BVALID taken twice and a strobe lost.
     - high
     - Stop handshake on ``clk_stop_req`` and ``clk_stop_ack``. READY outputs
       fall, the offered beat and response complete, the gate closes after a
       phase-3 edge, and a strobe during the stop is counted.
     - ``+test=stop``
   * - 5
     - A core reset alone returns the read pointer to 0 while the write pointer
       stays at 37, so 37 stale tones are read. A grid reset alone leaves the
       core seeing 91 entries, and a weight row accepted during a core reset
       is lost.
     - high
     - Shared crossing state is reset at both ends, every READY stays low
       while its path is in reset, and each soft reset lasts 32 cycles.
     - ``+test=softreset``
   * - 6
     - At SS the gate, an RVT divider flop, a buffer and an AO22 mux take 210
       to 260 ps, so a 280 ps divided tree lands at 440 to 540 ps against 420,
       and 140 to 240 ps from a 300 ps core tree against 80.
     - high
     - Gate and mux in every clock's path, SLVT root cells, core sinks at 320
       to 350 ps and divided sinks at 340 to 400 ps. Gating the divided clocks
       off the core tree is not taken, because each divided tree must start at
       a divider flop.
     - clock tree run and routed run, insertion and crossing skew at SS and FF
   * - 7
     - An adder tree over four layers gives 500 to 744 M samples/s with three
       multipliers, not 750.
     - medium
     - ``N_CMUL`` multiply-accumulate lanes that start one cycle apart give
       N / 4 samples a cycle at N = 3 and N = 4 alike.
     - synthesis run and ``+test=workload`` at N = 3 and N = 4, cell counts
       recorded
   * - 8
     - At N = 3 one 273-PRB symbol measured from its first grid beat takes
       about 35,700 cycles, 733.4 per kcycle, though the array sustains 750.
     - medium
     - At least four back-to-back symbols, counted between the first egress
       beats of the second and the last symbol. Latency is a figure of its
       own.
     - ``+test=workload``
   * - 9
     - Below an 84 um north row only 63 um of height remain, and two
       west-facing egress banks in an east column need 61 um of width where
       51 um remain, leaving a 3.8 um strip at one bank's pins.
     - medium
     - The egress banks are the third facing pair of the north row, with the
       port registers in a 15 to 20 um east strip.
     - placement run, floorplan check script
   * - 10
     - 1000 ps less uncertainty, skew, setup, clock-to-Q and 5% OCV leaves
       about 716 ps, so a stage cut to 800 ps misses by 55 to 100 ps at SS.
     - medium
     - The pipelining budget is 700 ps of logic and wire.
     - placement run, timing at SS with scan flops, OCV and uncertainty
   * - 11
     - A section holding register that changes on phase 0 races the egress
       bank's later clk_div4 edge. At FF it needs 76 to 108 ps of added delay
       on each of 276 pins, while 4 ns of setup go unused.
     - low
     - Core signals into a divided clock change half a divided period before
       the capture edge (phase 2 for clk_div4), which gives 2 ns of setup and
       2 ns of hold margin. In OpenSTA the plan's hold multiplier of 1 gives a
       hold relation of 0 ns, not -2 ns, so the constraints use setup 2 and
       hold 3, both -start, and constraints/check_relations.tcl holds every
       crossing to its relation.
     - phase assertion on the holding register in every run, routed run hold
       at FF
   * - 12
     - If only subband 3 is updated in slot n, after two swaps bank A's
       subband 3 still holds the weights of slot n - 1.
     - low
     - Every configured subband is rewritten in every slot. A mask records
       them, and a swap with an incomplete mask is refused and counted.
     - ``+test=swap``, slot with one subband missing

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - S1
     - The sender completes the next slot and goes straight on with updates
       for the slot after it. ``s_wt_tready`` fell only at the token, so those
       updates overwrite the complete slot before it is swapped in.
     - high
     - Fixed in the specification by rule 1. ``s_wt_tready`` falls in the
       cycle after the completing beat and stays low until the flip, and beam
       loads wait too.
     - ``+test=swap``
   * - S2
     - Which symbol gets the new weights depends on whether the strobe's token
       or the grid data reach the scheduler first, so it moves with the ring
       fill.
     - high
     - Fixed by rule 5. The pending swap tags the first frame whose first tone
       is accepted at least 4 ns after the strobe's sampling edge.
     - ``+test=swap``, first tone at offsets around the 4 ns bound
   * - S3
     - A refused swap leaves ``s_wt_tready`` low for ever, so the sender can
       neither finish the slot nor arm again.
     - high
     - Fixed by rules 1 and 4. A refusal keeps the mask and every row, and
       ``s_wt_tready`` is held only from the completing beat to the flip, never
       by a refusal. The sender completes the slot and arms again.
     - ``+test=swap``, ``+test=errors``
   * - S4
     - A grid and egress soft reset in mid-symbol clears the ring and the
       egress banks but leaves the scheduler and the array in the middle of
       the symbol.
     - high
     - Fixed by change e and the reset table of the interface page.
     - ``+test=softreset``
   * - S5
     - A soft reset withdraws an offered egress beat, which AXI4-Stream does
       not allow, and leaves the framer with an open packet.
     - high
     - Fixed by change d and the section Resets and readiness of the interface
       page.
     - ``+test=softreset``

Architecture changes since the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 48 14 20

   * - Change
     - Case worked through
     - Result
     - Covered by
   * - a. The swap tag goes through the grid port and marks the first frame
       opened after the strobe, instead of following the last row through
       the weight crossing.
     - A strobe is sampled on a clk_div2 edge at t. Symbol 14's tone 0
       accepted at t + 2 ns keeps the old slot and one accepted at t + 6 ns
       gets the new slot, with the ring empty and with it full. Under the
       plan's token the same tone 0 flipped at symbol 14 with a full ring,
       and at symbol 14 or 15 with an empty one, whichever of token and tone
       reached the scheduler first. With egress stalled the scheduler waits
       and the tag waits in its entry.
     - holds, the flip point depends only on the grid port's acceptance times
     - ``+test=swap``
   * - b. ``s_wt_tready`` falls at the beat that completes the slot, not at
       the token.
     - With S = 35 and subbands sent 0 to 34, the last beat of subband 34 is
       accepted on edge n, ``s_wt_tready`` is low from n + 1, and the first
       header for the following slot waits for the flip. If that last update
       is cut short by an early ``s_wt_tlast`` it does not count as written,
       so ``s_wt_tready`` stays high and the sender resends it. A grid reset
       keeps the full mask and ``s_wt_tready`` low, and the next armed strobe
       is accepted because ``SWAP.FULL`` is 1.
     - holds, no state leaves ``s_wt_tready`` low without a way out
     - ``+test=swap``, ``+test=softreset``
   * - c. ``SWAP.FULL`` rises a fixed four clk_div2 cycles after the
       completing beat.
     - The completing beat is accepted at 10,000 ns and ``SWAP.FULL`` is set
       at 10,008. The last row leaves reconstruct then, is captured by the
       core at 10,010 and written at 10,011. The earliest strobe that sees
       ``SWAP.FULL`` is sampled at 10,010, the tagged tone 0 is accepted at
       10,016 at the earliest, and the core captures its pointer at 10,020, so
       the new slot is first read at least 9 ns after its last row is
       written. A strobe at 10,006 is refused and counted.
     - holds, and the testbench can predict every refusal from the four-cycle
       rule
     - ``+test=swap``
   * - d. The egress port keeps an offered beat through a reset and closes an
       open packet with an abort beat.
     - Word 10 of port 3 is offered with ``m_egress_tready`` low when a grid
       and egress soft reset starts, and the framer takes it 20 cycles later,
       still unchanged. Its ``m_egress_tlast`` was 0, so after the reset the
       port sends one beat with ``m_egress_tdata`` = 0, ``m_egress_tlast`` = 1
       and ``m_egress_tuser`` = 0x83, counts ``ERR_ABORT`` and then starts the
       next frame's first section. Had the beat been word 23, no abort beat
       would follow. If READY stays low past the reset, the abort beat
       follows the beat's acceptance.
     - holds, the framer sees a legal stream
     - ``+test=softreset``
   * - e. Every reset that clears the grid port also clears the core
       datapath, and the grid port drops tones until the next first-tone
       flag.
     - A grid and egress soft reset arrives at tone 1,500 of symbol 5 with the
       array at tone 1,450. Under the plan the scheduler expected tone 1,451
       and took the next tones to arrive as tone 1,451 onward, with the wrong
       index, subband and section. Now
       the core restarts, the grid port drops the remaining 1,776 tones of
       symbol 5 into ``ERR_DROP``, and symbol 6 opens at tone 0. The first
       section after the reset is symbol 6's subband 0 in bank 0 with
       ``m_egress_tuser[3]`` = 1. The active slot and the mask stay, and a
       pending swap is dropped.
     - holds
     - ``+test=softreset``
   * - f. The ring flags are held in the core and carried with the write
       pointer across the clk_div4 to clk_core crossing.
     - Tones 0 to 3 of a frame are written to entries 62, 63, 0 and 1 on four
       clk_div4 edges in a row. Each edge moves the pointer by one (63, 64,
       65, 66 with the wrap bit) and loads the flags of the entry just
       written beside it. The core captures both on every phase-0 edge, one
       clk_div4 period apart, so it writes every entry's flags and starts the
       group once the pointer covers entry 1. A flag array on the clk_div4
       side would have been read at any address through a read mux that no
       phase rule covers.
     - holds, because the pointer moves at most one entry per clk_div4 period
       and the capture runs every period
     - ring crossing assertions, ``+test=workload``, ``+test=stream``
   * - g. A weight-path soft reset also clears the swap tags that have
       already reached the ring's flag array.
     - A swap is pending and its tag sits on tone 0 of symbol 8 in the ring
       when software resets the weight path. The reset clears the mask and
       the pending state, and the sender starts the next slot again from
       subband 0. Without the change the core still flips at tone 0 of
       symbol 8 and the receiver then writes rows into the slot being read.
       With it, the tag is gone, symbol 8 keeps the old slot and the new rows
       go to the next slot.
     - holds, because the flag array's swap bits and the prepared flip both
       clear with the core's weight reset, which overlaps the clk_div4 side's
       by the whole 32 cycles
     - ``+test=swapreset``: the weight path is reset while the tagged
       frame's tone 0 waits in the ring, and that frame and the next keep the
       old slot

Review of the first full pass
-----------------------------

Each row names the failing case on the first routed layout, the fix at its
cause and the run that shows it. Runs are recorded in runs/ under the names
given.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Static IR drop 10.7% on VDD and 6.1% on VSS against 3%, at the
       ingress register files. A single 0.544 um M7 strap under the keep-out's
       bump carried its current 19 um across the keep-out and lost 50 mV,
       and the 8.36 um register files had one or two M5 straps per net.
     - high
     - Dense M7 across the keep-out's width, wider M6, M5 straps of their own
       over the narrow macros; the feed-point model is unchanged.
     - ``ir_drop.rst``; sign-off ``ir`` on the rebuilt layout
   * - R2
     - 7,659 hold buffers in mode func at FF, nearly all on QN to SI paths,
       which mode func cannot use. Chains crossed clock domains and tree
       branches, the cells' SI checks do not depend on SE, and the 20 ps
       margin padded even zero-skew links.
     - medium
     - Chains inside one clock domain, ordered along the leaves after the
       tree; SI false in func and D false in shift, each proved from the case
       analysis in the constraints; shift pass first with a 5 ps margin.
     - ``hold_buffers.rst``; ``signoff --early`` exceptions
   * - R3
     - clk_core insertion 356.7 ps at an ungated stop-control flop, and
       scan_clk skew 137 ps in mode shift, from a delay chain balanced for
       mode func only.
     - medium
     - Ungated flops stop 25 ps ahead of the core mean; the shift clock's
       branches are balanced so mode shift keeps mode func's relations; macro
       pins on buffers of their own; trees balanced at SS alone.
     - ``clock_tree.rst``; ``signoff/checks/clock_tree.tcl``
   * - R4
     - scan_en and test_mode drove about 5,700 pins straight from their
       ports (5,719 slew misses); scan_clk and scan_in[0] met logic without
       a buffer.
     - medium
     - Every test input gets an input buffer in the placement session, and
       the case analysis is lifted there so repair builds the enable trees.
     - sign-off ``electrical`` on the rebuilt layout
   * - R5
     - Hold -0.27 ps in mode shift at FF, symbol_strobe to
       u_clocking/xi_stop_strobe, because the ungated flops saw scan_clk
       40 ps late.
     - low
     - The shift clock's balance (R3). On the third layout mode shift holds
       at FF with 1.5 ps to spare before any ECO.
     - sign-off ``slack`` on the rebuilt layout
   * - R6
     - The interpolator's and the lane array's phase rings were the same
       24 lines twice, and the Booth and adder functions were written twice.
     - low
     - One ring module and one arithmetic package. Yosys proves each
       changed module equal to its frozen version.
     - bench, coverage and mutants; the RTL freeze section of the plan
   * - R7
     - The Liberty views had arcs only for ports that meet clk_core
       registers (40 ports), 25 ps optimistic, with output tables from
       clk_core paths alone; ``set_clock_latency -source 0`` dropped the
       divided clocks' source latency, and the load was set before the SPEF.
     - high
     - Arcs for every port from the block's own paths, counted from the
       clk_core edge on which the port's divided clock rises, with the
       multicycles the top needs written in the view; one corner a session.
     - ``make check-views`` and its fault run

   * - R8
     - Sign-off's comparison of netlist and RTL failed on ``s_wt_tready``
       and 383 registers of the weight receiver. Synthesis had recoded two
       state registers (``merge_step``, ``state``) to one-hot, so their bits
       had no partner in the RTL. The first sign-off record took this for a
       working-tree snapshot, which was wrong.
     - high
     - Synthesis keeps every state register's RTL encoding
       (``flow/synth_keep.tcl``).
     - sign-off ``rtl`` on the rebuilt layout
   * - R9
     - In mode shift the macro inputs kept their hold checks against the
       macros' 50 ps hold time, although the wrappers hold every macro
       enable at 0 there. The shift pass spent about 1,950 buffers on them.
     - medium
     - The other macro inputs are false in mode shift, and the constraints
       prove that each macro's enables simulate to 0 under the case
       analysis.
     - ``hold_buffers.rst``; ``signoff --early`` exceptions
   * - R10
     - The ECO stage's incremental route, which held every other net as
       special wiring, left 270 to 2,606 corner-spacing faults a layer,
       23,735 V1 enclosure faults and seven M2 shapes missing from the GDS
       on the third layout, while its own router check read 0.
     - high
     - The ECO's route session draws the whole block again on the kept
       global route guides. Repair is on again, with a 5% margin to the slew
       and capacitance limits, and the stage fails on any slack under zero
       or electrical miss after its route. From release 2.0 the session
       routes only the changed nets again, since the faults came from
       wires that the extractor had rewritten (``eco_route.rst``).
     - sign-off ``routing``, ``drc``, ``lvs``, ``slack``, ``electrical``;
       ``closure.rst``
   * - R11
     - The clock trees are balanced on the placement estimate, which read
       the divided trees' means 45.6 and 19.1 ps behind the core mean where
       extraction found 14.6 and 12.8 ps. The core root got seven delay
       stages where fewer were needed (clk_core insertion 362.9 ps), and
       the scan_clk branches were set on the same estimate (shift spread
       91.1 ps).
     - high
     - The ECO stage trims the core root, ungated and scan_clk branch chains
       on the extracted trees, for the largest smallest margin to the
       insertion, skew and crossing limits and the smallest shift spread.
     - ``signoff/checks/clock_tree.tcl`` on the rebuilt layout;
       ``clock_tree.rst``


Release 1.2 change
------------------

The clipped-sample counter of release 1.2 changes the architecture (a new
crossing from clk_core to clk_div2), so the plan's new section, the RTL patch
and the interface page's rules for ``ERR_SAT`` were reviewed the same way, by
a reviewer who had only those and the requirements. Every other case it
worked (single and paired loads on each phase, saturation at 0xFFFE plus 2, a
clock stop with a count in flight, each soft reset, the crossing's setup,
hold and skew, the claim that no constraint changes) passed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The phase-rule assertion of ``xo_sat_events`` was written against
       its own load enable. With the enable taken from the wrong phase the
       register changes on the clk_div2 capture edge, a hold race in silicon
       that STA does not see behind the multicycle, while the assertion
       follows the changed enable and never fires.
     - medium
     - The assertion states the rule against the phase:
       ``phase[0] |=> $stable(xo_sat_events)``.
     - every bench run; mutants on the patched design
   * - R13
     - A clear or a read of ``ERR_SAT`` during traffic had its outcome only
       in internal events. With the datapath up to 64 tones behind the grid
       port, a testbench could only check that the count lies between 0 and
       the frame's total.
     - medium
     - The interface page gives bounds from the ports: a clear counts every
       clipped sample of tones accepted after it and none of words sent
       before it, and loses at most two on its own edge.
     - ``+test=regs`` (read and clear on one edge in a clipping frame, two
       samples lost); the bound check after every frame of every run
   * - R14
     - The cut-frame bound named ``rst_n``, which clears ``ERR_SAT``: a
       frame cut after its first egress word would have to read at least 4
       after release, while the register reads 0.
     - medium
     - The cut-frame rule covers soft resets 0 and 2 only; after ``rst_n``
       the counter reads 0.
     - ``+test=reset`` (reads 0 on the first edge after every ``rst_n``)
   * - R15
     - The ECO estimate's added cells summed to 902, not the 900 stated,
       and the bound of 1,800 was not twice it.
     - medium
     - The estimate was made again after R16's change, from the patch that
       the ECO computes: 500 cells, bound 1,000.
     - sign-off ``goals`` on the ECO configuration
   * - R16
     - The clip flag's cone copied the finishing-lane select and both
       shifters (366 cells), doubling the load on the accumulator outputs,
       although the 1.1 saturate logic already decides whether I and Q fit.
     - low
     - The ECO reuses every database net whose function a proof shows equal
       to a net of the new cone. The clip flag then takes the saturate
       logic's two nets and adds four cells.
     - ``runs/eco_err_sat.rst``; sign-off ``equiv`` and ``slack``
   * - R17
     - The plan gave a latency of 4 core cycles from a load to the counter,
       where the phases give 1 or 2, as the crossing table says.
     - low
     - The plan states 1 or 2 cycles.
     - plan, Release 1.2
   * - R18
     - The plan said only wires lie between a crossing's registers, while
       ``xo_sat_events`` (like ``xo_stop_event``) feeds a saturating add.
     - low
     - The plan names the two event counts, whose add fits in the 1 ns of
       setup.
     - sign-off ``slack``


Release 2.0 change
------------------

Release 2.0 adds spare cells, a clock wire model fitted to a routed layout
with a new balance rule, and an ECO route that keeps the routed wires. The
plan's sections on these and the flow change were reviewed by a reviewer who
had only those and the requirements. We placed the spares with the release
2.0 script on the release 1.1 global placement, which gave the plan's 44
clusters and 834 cells, at most five flops and six rows to a cluster, and
every cluster box 2 um clear of the keep-out and the macros. The tie loads,
the region counts, the check's fault run and the comparison of the abstract
with release 1.2 held as well. The clock figures below were read on the
routed release 1.1 database with the extraction that its ECO read, at SS
without derates.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The clock wire model reaches less than half of the clock wire. With
       the settings of ``flow/set_rc.tcl``, the estimate gives the clock
       values only to the 151 upper nets of the trees. The 676 leaf nets,
       nine of the eleven macro clock nets and the root gate's output keep
       the platform's signal values (32.3 ohm/um, 0.173 fF/um), and they
       carry 7,900 of the 14,557 um of routed clock wire. The fit of
       15 ohm/um therefore moved only the trunks and took up the leaf error
       in their resistance.
     - medium
     - Fit the model with the leaf nets on the values that they really get,
       or estimate the clock nets from their global route in the balance.
       The model run should print the wire length that each set of values
       covers.
     - ``make clock-wire-model``; the plan and ``flow/set_rc.tcl`` now
       say that the fitted values reach the upper nets only
   * - R20
     - The fit was judged on tree means, but the balance acts on the core's
       latest sink and on the worst pair of each crossing. At 15 ohm/um the
       core to clk_div4 pairs read 19.4 ps against 30.4 ps extracted,
       clk_div4 to core 14.5 against 25.1 and clk_div2 to clk_div4 11.7
       against 20.5, while clk_div4 to clk_div2 reads 43.3 against 26.7.
       The plan's own table puts the clk_div4 lead at 3.1 ps against 13.6
       extracted. An optimistic error of 11 ps is more than the 10 ps aim,
       and with the trim off no later stage corrects the trees.
     - medium
     - Fit and report on the balance's own figures, one for each pair of
       clocks. The ECO stage fails, or runs the trim, when the extracted
       trees miss an aim.
     - ``make clock-wire-model`` prints the latest sinks and the worst
       pair of each clock pair for every model; the routed figures go into
       the release record. A stage that fails on a missed aim is open
   * - R21
     - A divided root buffer goes in without a margin test. On the estimate
       of the release 1.1 trees the clk_div2 mean leads the core mean by
       14.8 ps, less than one core stage of about 15 ps. Once a core stage
       is kept the lead turns negative, and the next pass buffers the
       clk_div2 root. Every clk_div2 sink then moves about 15 ps later
       (latest 408.4 ps to about 423 ps against 420) and the crossing gain
       is lost. The margin function has no divided insertion limit, so the
       miss goes unseen.
     - medium
     - Divided root buffers go in before the first core stage only, every
       change is tested with the margin function, and that function also
       takes 420 ps less the latest divided sink.
     - open; the release 2.0 balance added no divided root buffer
       (tree stage log, ``release_2_0.rst``)
   * - R22
     - A spare flop that the tree builder left on its clock's root net
       passes the floorplan check, because the check's nets for each clock
       start at the test mux output. Such a flop is clocked about one
       insertion delay ahead of its tree, and a fix that used it would fail
       hold.
     - low
     - Once the tree is built, the check requires each spare flop's clock
       net to be a leaf net, as ``flow/cts_post.tcl`` defines one.
     - ``make check-floorplan-final-fault`` (a spare flop moved onto the
       clk_core root net must fail)
   * - R23
     - The retry after DRT-1231 releases only nets that still have a wire.
       When the reported pin is on a net that the repair has already opened,
       such as the input of a new hold buffer, the second and third attempts
       start from the same database and fail in the same way.
     - low
     - Also release the nets whose wires cross the reported instance, and
       stop when an attempt releases no net.
     - open
   * - R24
     - ``flow/config.mk`` still says that the clock estimate takes M5's
       values, and the plan says that every clock net is estimated with the
       fitted model, which R19 shows is not so.
     - low
     - Both are corrected with the fix of R19.
     - comments corrected (stage keys unchanged)

Release 2.0 timing ECO rounds
-----------------------------

The timing ECO after routing now runs in up to three rounds, each on the
routed database of the round before. Rounds after the first read parasitics
from the SPEF alone, setup repair may buffer as well as size, the stage's
report sums the rounds, and the floorplan check requires a spare flop to sit
on a leaf net once the tree is built. The plan's sections on the ECO and on
the spare check and the change to the flow were reviewed by a reviewer who
had only those and the requirements. We worked the cases through the scripts
and read the figures below with OpenROAD from the release 2.0 layout, whose
ECO took two rounds, at SS with the extraction that each session read.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - From the second round on, a net that an earlier session of the same
       round changed has no wire and no estimate, and it is timed on its
       pins' load alone. In round 2 the func slow session read nine such
       nets. The output of ``u_core/u_wbank_ctrl/wbank_addr[25]`` carried
       1.67 fF against 3.88 fF after the route, and the setup path through
       the new hold buffers to ``u_wbank_b_odd/u_macro/addr_in[1]`` read
       183.6 ps of data delay (slack 721.5 ps) against 211.3 ps (693.8 ps)
       after the route. The session is 27.7 ps optimistic on that path.
       A setup miss that the hold buffers of a fast session create, the
       nets of a new setup buffer and the slew of a changed driver can all
       look repaired in the session, and in the last round such an endpoint
       stays under the margin.
     - medium
     - Give every net without a wire an estimate in later rounds, for
       example a load and resistance from its Steiner length with the
       values of ``flow/set_rc.tcl``, or the global route estimate after
       the incremental global route. Where neither works, route and
       extract between the fast and the slow sessions.
     - The ECO stage's report fails on a slack under zero after the route.
       A slack between zero and the margin is open.
   * - R26
     - With ``ECO_CLOCK=1`` the loop deletes ``5_eco_repair_clock.txt``
       before round 2 together with the session summaries. When the trim
       alone started the ECO (no miss in the first checks), the stage's
       report then finds neither a miss before nor a clock change, reads no
       check after the route, writes that the routed database goes on
       unchanged and passes. A hold miss under zero left by the last round
       goes on to the final stage, and the trim's figures are missing from
       the report in any case.
     - medium
     - Between rounds the loop deletes only the four session summaries, so
       the trim's summary stays for the stage's report (and is kept in
       ``eco_round1``). The report counts the stage as repaired whenever a
       round folder exists, reads the checks after the last route and lists
       the trim. Only round 1 lets the trim run a fast session that has no
       miss of its own, because later rounds start from a routed database.
     - ``make check-eco-rounds``, case ``trim_only``: the trim alone starts
       the ECO and round 2 leaves -1.5 ps of hold. The report fails on it
       (FLW-0832) and lists the trim. On commit 864f87d the case passed with
       "Nothing is under the margins". The trim has not been run on a layout.
   * - R27
     - A round that changes no net hands on a database without fillers.
       Every slow session removes the fillers, and ``flow/eco_route.tcl``
       copies its input when no net is open, without filler placement,
       density fill or supply connection. Round 2 or 3 reaches this for a
       setup or slew miss above zero that sizing and buffering cannot
       improve, and the copy becomes ``6_1_fill.odb``. In the release 2.0
       run the func slow output held no filler cell against 97,608 after
       the route.
     - medium
     - With no open net, ``flow/eco_route.tcl`` skips the router but still
       places the fillers, runs the density fill and connects the supplies,
       as after a route. The loop ends after a round whose route redrew no
       net.
     - A route session (20:32, ``runs/eco_rounds.rst``) on release 2.0's
       ``5_route.odb`` with its fillers removed and no net open wrote
       97,598 fillers, as many as the route stage, with components, pins
       and net wiring equal in DEF. The old script handed on a database
       without fillers. Case ``unchanged_round`` of ``make
       check-eco-rounds`` ends the loop after round 1 with rounds to spare,
       where commit 864f87d ran round 2.
   * - R28
     - The stage's report takes its endpoints from the first round's
       checks only. It never names ``u_wbank_b_odd/u_macro/addr_in[1]``,
       which was at -12.32 ps of FF hold after round 1 and got four buffers
       in round 2, and its table counts 27 func fast hold endpoints fixed
       where 29 were. The first round's endpoints show their slack after
       round 1, although round 2 rerouted 53 nets and moved 16 other wires.
       One that fell under the margin in round 2 would be counted as fixed
       and listed under the margin at once.
     - low
     - Each check after the route also times the endpoints that the checks
       before every earlier round listed (``eco_round<N>/5_eco_before_*``).
       The stage's report lists the misses of each round under that round
       with their slack after the last route, and it fails (FLW-0836) when
       the last checks give no slack for one of them. Its table adds the
       endpoints under the margin in any round, so the fixed column counts
       29 func fast and 41 shift fast hold endpoints on the 2.0 layout.
     - The final stage rebuilt from the 2.0 route database (``make final``
       of 20:30, ``runs/eco_rounds.rst``) with layout and netlist
       unchanged, whose report lists
       ``addr_in[1]`` under round 2 at +14.10 ps. Cases ``stale_rounds``
       and ``untimed_endpoint`` of ``make check-eco-rounds``.
   * - R29
     - Only ``eco-run`` removes the round folders. A ``make eco-rounds
       eco-report`` that stops at round 2 after an earlier three-round run
       sums the old round 3 as well and takes endpoint slacks from it
       first.
     - low
     - ``eco-before`` and ``eco-rounds`` remove every round folder and round
       database first. The stage's report also refuses round folders that
       are not numbered from 1 without a gap (FLW-0837), or whose last
       folder does not hold the stage's own checks after the last route
       (FLW-0838).
     - ``make check-eco-rounds``, cases ``stale_rounds`` (a three-round
       tree is left and the new run sums its own two rounds, where commit
       864f87d summed three), ``stale_report`` (an old round 3 put back
       fails with FLW-0838) and ``missing_round`` (FLW-0837).
   * - R30
     - The fault run moves a spare flop onto the clk_core root net, whose
       driver is the mux's AO22 cell, so only the driver test of the leaf
       rule is exercised. The test for a buffer that drives further tree
       nets could be lost without the fault run noticing. The check's
       comment also calls the dummy loads buffers, but all 558 ``clkload``
       cells of the final database are inverters (INVx and CKINVDCx) with a
       free output, and ``tree_leaves`` in ``flow/cts_post.tcl``, which R22
       names as the definition, counts them as sinks.
     - low
     - Move a second spare flop onto a trunk net driven by a tree buffer
       (``clknet_0_clk``) in the fault copy and require that failure too.
       Correct the comment and the reference to ``flow/cts_post.tcl``.
     - ``make check-floorplan-final-fault``, which now moves a second
       spare flop onto ``clknet_0_clk`` and requires that failure too (run
       of 14:22 on the first 2.0 layout); the comment names dummy loads

Release 2.1 change
------------------

The function change of release 2.1 (``SWAP.DISARM`` and ``VERSION`` 3), its
mapping onto the 2.0 spares and the route with every other wire held were
reviewed by a reviewer who had only the requirements, the plan with the
interface page, and the change: the RTL patch, the patch, proof and route
scripts, their make stages and the ECO's sign-off configuration. We worked
the cases through the RTL and the scripts, and read the databases of the
first 2.1 layout with OpenROAD and Yosys. The reviewer found the RTL right
in every case of the interface's table and the gate patch equal to it from
any matching register state, and measured the new paths at SS with 413 ps
(``swap_armed/D``) and 522 ps (``s_axil_rdata[0]/D``) of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The change had no testbench or model patch. With the RTL patch an
       ``ID`` read returns 0x46580043, and the bench, which expects
       ``VERSION`` 2, fails in ``+test=workload`` and ``+test=regs``; no
       test writes ``DISARM``, and the bench's scoreboard and the model
       ignore bit 1 of a ``SWAP`` write.
     - high
     - A bench and model patch in ``eco/``: ``VERSION`` 3, ``DISARM`` in
       the scoreboard and the model, and a directed test for each case of
       the interface's table.
     - ``eco/disarm_bench.patch``: test ``disarm`` (chained after
       ``swapreset``), which fails on the 2.0 RTL; bench, coverage and
       mutants of the sign-off run of 22:50 (``runs/release_2_1.rst``)
   * - R32
     - The pre-route proof compared only the registers whose D pin changed
       and only instance pins. A tied spare buffer connected as a second
       driver of the D net of ``u_regfile/symbols[5]``, and the port
       ``s_axil_rdata[5]`` moved onto a tied spare buffer, both passed it.
     - medium
     - Fail on a moved port, on a net with more than one driver and on a
       spare output that drives a net of the start, and prove every
       register that the change reaches forward from the rewired spares
       and D pins.
     - ``make eco-check-prove-fault``: the two wrong copies above and a
       wrong AO22 input must each fail the proof
   * - R33
     - The interface did not say what becomes of an ``ARM`` written while a
       soft reset is pending or active. The write gets ``OKAY``, and the
       arm is dropped by the reset or cleared when it starts, so a reader of
       "the reset clears ``SWAP.ARMED``" could expect it to stand.
     - low
     - A row in Requests that meet: such a write gets ``OKAY`` and
       ``ARMED`` reads 0 once the reset has ended.
     - test ``disarm``: for each soft reset bit, an ``ARM`` accepted
       between the ``SOFT_RESET`` write and the reset's start and one in the
       reset's middle both get ``OKAY``, and ``ARMED`` reads 0 afterwards.
       The bench's model had kept such an arm and was corrected. A write on
       the reset's last edge is not tested
   * - R34
     - The plan counted eight nets that gain a spare input where there are
       seven (the 18 nets are five outputs, two old next-state nets, seven
       others and four tie nets), said that cluster 41 loses its NOR2
       cells (one stays free) and cluster 42 its NOR2 and NAND2 cells (it
       loses only its AO22), and named the two NAND outputs after the write
       fire and the address although the write fire joins the second. The
       interface's row on a disarm during a pending swap could be read as
       withdrawing an arm written after the disarm.
     - low
     - Text and net names corrected (``eco_disarm_term_n``,
       ``eco_disarm_select_n``).
     - plan, Release 2.1; interface, Requests that meet
   * - R35
     - The sign-off routing check of the first 2.1 layout found two M3
       corner-to-corner misses of the 20 nm rule between new and held wires
       (``u_wt_rx/_0978_`` with ``s_axil_awready``, ``u_regfile/_0008_``
       with ``u_regfile/_1401_``). The router keeps no corner spacing to a
       special shape, and a special shape also loses the double spacing of
       the clock trunks' non-default rule (the closest new wire was 60 nm
       from a trunk on that layout).
     - high
     - The router's rule check on the routed database, where held nets are
       plain nets again, in a window around the patch; a marker on a patch
       net gets a keep-out and the route runs again, three times at most.
       The route fails on a new wire inside a trunk's rule spacing.
     - the rule check found the two misses on the first layout, and the
       second attempt of the flow's run of 22:00 left none; routing and DRC
       pass in the sign-off run of 22:50 (``runs/release_2_1.rst``)

Release 2.2 change
------------------

The three mends of release 2.2 were reviewed against the interface page by a
reviewer who had the plan, the interface page and the RTL change. The
reviewer ran ``fhtx_wt_rx`` alone in a small Verilator bench for the slot
fill, and read the rest. The frame configuration queue, its crossing, the
grid port's sampling and the stop capture were found right: at most six
first entries wait in a 64-entry ring of frames at least 12 entries long,
every push pairs with one ``group_sos`` pop, soft resets 0 and 2 reset both
ends, and ``xo_ring_wcfg`` crosses under the phase-3 capture and multicycle
of the ring flags. The slot fill had two faults and a weakness (R36 to
R38), mended in ``fhtx_wt_rx`` and reviewed again below. Not covered by this
review: the top-level testbench and its
new tests, lint of the whole design, timing and the netlist, what the core
does with rows written across a flip, and the clock gate's behaviour when
the weight path's quiet report closes it during a soft reset.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R36
     - A strobe judges the slot by ``FULL`` from before its own edge, while
       the stream hold and ``FULL`` follow a new ``S`` two edges after the
       ``CONFIG`` write (``needed`` has two register stages). A strobe
       sampled two or three clk_div2 edges after a write that raises ``S``
       still sees ``FULL`` 1 and makes the swap pending, but the hold and
       ``FULL`` have already fallen and then stay frozen at 0 while it is
       pending: ``PENDING`` 1, ``FULL`` 0, ``s_wt_tready`` 1, and the slot
       without the new subband is swapped in. Updates accepted meanwhile
       write rows across the flip, and ``a_full_after_complete`` fires.
     - high
     - The strobe also needs the slot still full on its acting edge, so
       ``PENDING`` 1 comes only with ``FULL`` 1 and the hold up
       (``a_pending_full``). Rule 4 names the two edges on which a strobe
       still judges against the old ``S``, and the driver changes ``S``
       only with ``ARMED`` and ``PENDING`` 0.
     - test ``slotrace`` (strobes 0 to 4 edges after the write)
   * - R37
     - Lowering ``S`` while an update of a subband at or above the new
       ``S`` is part way through closes the stream hold in mid-packet, and
       ``FULL`` rises four cycles later. A strobe then flips to that slot,
       and the rest of the packet writes its rows into the other slot and
       sets that slot's mask bit with its earlier rows stale. A completing
       beat in the cycle where the mask has just come to cover ``S`` can
       also make ``FULL`` rise a cycle before ``a_full_after_complete``
       expects (by reasoning).
     - high
     - The mask's verdict raises the hold only on an edge that takes a
       packet's last beat or takes no beat with no packet open, and
       ``FULL`` needs the hold and no update row before reconstruct. Rule 2
       gives the edges and the one exception (an update whose last beat
       lacks ``s_wt_tlast``).
     - test ``slotpacket`` (update, beam load and dropped packet in
       flight, and between packets)
   * - R38
     - ``FULL`` is ``covers & covers_age[2]``, which looks at the verdict
       now and three cycles ago only. Two ``CONFIG`` writes one or two
       cycles apart, raising and lowering ``S``, give a rise on the third
       edge after the second write, where rule 2 says the sixth. ``FULL``
       never reads 1 without the mask covering ``S``.
     - low
     - Gone with the verdict's age: ``FULL`` follows the hold.
     - test ``slotpacket`` (two writes 4 and 6 core cycles apart)

Slot fill mend
--------------

The mend of R36 to R38 was reviewed against the interface page by a
reviewer who had the page, the RTL change and the earlier unit bench. The
reviewer ran ``fhtx_wt_rx`` alone in a Verilator bench with 19 directed
cases on the page's edge numbers and 14 random runs of 300,000 to 500,000
edges (every packet kind, back-to-back senders, fast ``CONFIG`` writes,
arm, disarm and strobe, early flips, resets and stop pulses), with a cycle
model written from the page. ``PENDING`` 1 always came with ``FULL`` 1 and
the hold up, no packet was stopped part way except the one the page now
names, and every row reached its own packet's slot. The bench's checks
failed on the earlier RTL and on four altered copies. Not covered: the
top-level testbench, the clock gate, and formal proof.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - With a swap pending, an armed strobe that acts on the edge of the
       flip is dropped: ``PENDING`` and ``ARMED`` fall and ``ERR_SWAP`` does
       not count it, where rule 4 refuses and counts a strobe while a swap
       is pending (12 to 35 times in each random run). The flip branch of
       the swap state took priority over the refusal.
     - medium
     - The flip edge also refuses and counts an acting strobe. A
       Requests-that-meet row gives the case.
     - test ``flipstrobe``
   * - R40
     - ``a_full_after_complete`` compared ``needed`` only at the two ends of
       its window, so a completing beat with a write that raises ``S`` and
       a second that restores it two edges later made it fire on legal
       input. ``a_hold_between_packets`` restated the hold's own assignment
       and passed on a copy whose hold rises in mid-packet. Both read
       ``$past`` of terms that are combinational from the ports, which
       misfired in the reviewer's bench when inputs change after the edge.
     - low
     - ``needed`` is compared on every edge of the window, and both
       assertions read registered copies. The hold assertion reads its own
       packet framing flag, set by a beat without ``s_wt_tlast``.
     - each new assertion fired on an altered copy of the receiver in the
       unit bench (strobe without the acting-edge verdict, hold on every
       beat, ``FULL`` without the hold)
   * - R41
     - The page did not say what "between packets" means when a header is
       accepted on the judging edge (the hold then waits for that packet's
       end), nor that an update whose last beat lacks ``s_wt_tlast`` and
       completes the slot raises the hold with the rest of that packet
       still to be dropped. It gave the header check's new ``S`` "from the
       next header", where the RTL uses a header accepted on the second
       clk_div2 edge after the write, and it did not say that after a write
       that fills the slot the first strobe that can take it is sampled on
       the fifth edge.
     - low
     - Rules 2 and 4 and the Register file section say so.
     - tests ``slotpacket`` and ``headeredge``

Clock tree of 2.2
-----------------

The balance's macro and crossing-leaf steps, the split setting and the
clock trim default (plan, Release 2.2, Clock tree) were reviewed from the
scripts and the balance's log of the release layout, with no tool run. The
sign of every skew change was found right in the balance and in the trim,
the spare flops stay on leaves, and the delay nets' names no longer meet
their buffers' in the SPEF. The findings are open, and none of them
occurred on the release layout except R43.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - The write clocks of the two ingress register files (clk_div4) have
       no arc to an output, so ``all_registers -clock_pins`` leaves them
       out. The balance never moves their buffers, and neither the balance
       nor the clock tree check measures them.
     - medium
     - Find macro clock pins from the macro clock buffers' nets, and count
       them in the check as well.
     - open
   * - R43
     - The crossing-leaf step works on the placement estimate. On the
       release layout it left the worst pair at 60.1 ps there and the
       routed pair came at 77.4 ps. A leaf whose latest sink is near the
       latest clk_core sink is left whole, even where its crossing
       registers are early (``xo_flip_toggle`` at 316.8 ps routed), and the
       trim after routing can only take core stages out.
     - medium
     - Give crossing registers on late leaves a stage of their own, keep
       a routing allowance on the bound, or pad leaves in the trim.
     - open; the pair is listed in the README
   * - R44
     - A stage on a net that also drives tree buffers takes every crossing
       register of that net, and on a wide bus its delay can exceed the
       18 ps prediction. Nothing checks the bound after the insertion.
     - medium
     - Check each padded net against the bound after the estimate, take
       the stage out where it is over, and stop on a latest clk_core sink
       over 350 ps.
     - open
   * - R45
     - On a shallower tree a macro buffer can climb onto the core root net,
       where the root stages would delay either the tree or the macro. A
       clock gate on a leaf counts as a sink, so its subtree would move
       with the leaf. A macro tree without flops stops the balance with a
       Tcl error, and a tree buffer not named ``clkbuf_*`` is skipped
       without a message.
     - low
     - Stop the climb below the root net, treat gates and inverters as
       tree cells, and give each case an error or a count.
     - open
   * - R46
     - The scan chains are ordered along the leaves before the balance, so
       padded leaves and moved registers put up to 30 ps of skew between
       chain neighbours, which the shift hold margin of 5 ps assumes away.
       Shift hold at FF read -9.2 ps before the ECO, which repaired it;
       whether the padded leaves caused that miss was not examined.
     - low
     - Order the chains after the balance, or raise the shift hold margin.
     - the ECO's hold repair
