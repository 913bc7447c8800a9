`timescale 1ns / 1ps

// Divided clocks against clk_core after rst_n and around a root-gate stop, on the
// elaborated RTL or, with NETLIST defined, on the routed netlist with its SDF delays
module clock_phase_tb;

  localparam int  RESET_CYCLES = 8;
  localparam int  RELEASE_EDGE = 16;
  localparam int  STOP_AT      = 43;
  localparam int  STOP_HOLD    = 23;
  localparam int  RUN_AFTER    = 40;
  localparam int  MAX_EDGES    = 1024;
  localparam real PERIOD       = 1.0;
  localparam real TIME_LIMIT   = 400.0;

  // Judging (ns)
  localparam real PAIR_WINDOW   = 0.25;
  localparam real WIDTH_SLACK   = 0.1;
  localparam real LATENCY_SLACK = 0.02;
  localparam real DIVIDED_JUDGE = 0.3;
  localparam real CORE_JUDGE    = 0.6;
  localparam real PHASE_SAMPLE  = 0.95;

  logic clk_core     = 1'b0;
  logic rst_n        = 1'b0;
  logic clk_stop_req = 1'b0;
  wire  clk_stop_ack;

  fhtx dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .clk_stop_req    (clk_stop_req),
    .clk_stop_ack    (clk_stop_ack),
    .s_grid_tdata    (128'd0),
    .s_grid_tvalid   (1'b0),
    .s_grid_tready   (),
    .s_grid_tlast    (1'b0),
    .s_grid_tuser    (2'd0),
    .m_egress_tdata  (),
    .m_egress_tvalid (),
    .m_egress_tready (1'b1),
    .m_egress_tlast  (),
    .m_egress_tuser  (),
    .s_wt_tdata      (64'd0),
    .s_wt_tvalid     (1'b0),
    .s_wt_tready     (),
    .s_wt_tlast      (1'b0),
    .s_axil_awaddr   (12'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (),
    .s_axil_bresp    (),
    .s_axil_bvalid   (),
    .s_axil_bready   (1'b1),
    .s_axil_araddr   (12'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (),
    .s_axil_rdata    (),
    .s_axil_rresp    (),
    .s_axil_rvalid   (),
    .s_axil_rready   (1'b1),
    .symbol_strobe   (1'b0),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        ()
  );

  // Observation points: the tree roots (test mux outputs), and in the netlist also
  // the clock pin of one leaf register of each tree
`ifdef NETLIST
  `include "clock_probes.vh"

  localparam int LEVELS = 2;
  wire [5:0] observed = {div4_leaf, div2_leaf, core_leaf, div4_root, div2_root, core_root};
`else
  localparam CORE_REGISTER = "u_reset.rst_datapath";
  localparam DIV2_REGISTER = "u_reset.rst_regfile";
  localparam DIV4_REGISTER = "u_reset.rst_path4";

  localparam int LEVELS = 1;
  wire       core_root     = dut.u_clocking.u_core_mux.clk_out;
  wire       div2_root     = dut.u_clocking.u_div2_mux.clk_out;
  wire       div4_root     = dut.u_clocking.u_div4_mux.clk_out;
  wire [2:0] observed      = {div4_root, div2_root, core_root};
  wire       core_reset    = dut.u_reset.rst_datapath;
  wire       div2_reset    = dut.u_reset.rst_regfile;
  wire       div4_reset    = dut.u_reset.rst_path4;
  wire [1:0] phase_counter = dut.u_clocking.phase;
`endif

  always #(PERIOD / 2) clk_core = ~clk_core;

  // Core edges at the pin are numbered from the one that samples rst_n high
  // (edge 0, phase 0). With +reference_late the expected phases move one edge
  // later, which the checks must catch.
  int      late = 0;
  bit      released = 1'b0;
  realtime first_edge = 0;

  function automatic int edge_at(input realtime moment);
    if (!released || moment < first_edge) begin
      return -1;
    end
    return $rtoi((moment - first_edge) / PERIOD + 0.001);
  endfunction

  function automatic int phase_of(input int index);
    return (index - late) & 3;
  endfunction

  function automatic realtime magnitude(input realtime value);
    return value < 0 ? -value : value;
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("  error at %.3f ns: %s", $realtime, message);
    end
  endtask

  function automatic string level_name(input int level);
    return level == 0 ? "root" : "leaf";
  endfunction

  function automatic string clock_name(input int clock);
    return clock == 0 ? "clk_core" : (clock == 1 ? "clk_div2" : "clk_div4");
  endfunction

  // Every clock is high for half its period and low for half its period plus
  // whole clk_div4 periods, which a stop adds
  function automatic realtime nominal_high(input int clock);
    return clock == 0 ? 0.5 : (clock == 1 ? 1.0 : 2.0);
  endfunction

  // Expected phase of each divided edge
  function automatic bit phase_allowed(input int clock, input bit rising, input int phase);
    if (clock == 1) begin
      return rising ? (phase % 2 == 0) : (phase % 2 == 1);
    end
    return rising ? (phase == 0) : (phase == 2);
  endfunction

  // Per level: the last two core edges, their pin-edge numbers, and what a stop held back
  realtime core_time_last [LEVELS];
  realtime core_time_before [LEVELS];
  int      core_edge_last [LEVELS];
  int      core_edge_before [LEVELS];
  int      core_count [LEVELS];
  int      held_back [LEVELS];
  int      stops [LEVELS];
  realtime latency [LEVELS];
  bit      passed [LEVELS * MAX_EDGES];

  // Per observed clock: pulse widths, the core edge of the last rise and fall, offsets
  realtime last_rise [3 * LEVELS];
  realtime last_fall [3 * LEVELS];
  bit      rise_seen [3 * LEVELS];
  bit      fall_seen [3 * LEVELS];
  int      paired_rise [3 * LEVELS];
  int      paired_fall [3 * LEVELS];
  realtime offset_low [3 * LEVELS];
  realtime offset_high [3 * LEVELS];
  int      transitions [3 * LEVELS];

  logic [3 * LEVELS - 1:0] judged;

  initial begin
    for (int s = 0; s < 3 * LEVELS; s++) begin
      paired_rise[s] = -1;
      paired_fall[s] = -1;
      offset_low[s]  = 1.0;
      offset_high[s] = -1.0;
    end
  end

  for (genvar s = 0; s < 3 * LEVELS; s++) begin : g_observed
    localparam int LEVEL = s / 3;
    localparam int CLOCK = s % 3;

    // Pulse widths and, for clk_core, the pin edge of every edge. A core edge at
    // a level belongs to the last pin edge before it. An insertion delay above
    // one core period would shift every phase at that level and fail below.
    always @(observed[s]) begin
      realtime now;
      realtime width;
      int      periods;
      int      index;
      now = $realtime;
      if (released && now >= first_edge) begin
        if (observed[s] === 1'b1) begin
          if (fall_seen[s]) begin
            width   = now - last_fall[s];
            periods = $rtoi((width - nominal_high(CLOCK)) / 4.0 + 0.5);
            if (width < nominal_high(CLOCK) - WIDTH_SLACK
                || magnitude(width - nominal_high(CLOCK) - 4.0 * periods) > WIDTH_SLACK) begin
              fail($sformatf("%s %s low for %.3f ns", level_name(LEVEL), clock_name(CLOCK), width));
            end
          end
          last_rise[s] = now;
          rise_seen[s] = 1'b1;
          if (CLOCK == 0) begin
            index = edge_at(now);
            if (core_count[LEVEL] == 0) begin
              latency[LEVEL] = now - first_edge - index * PERIOD;
            end else if (magnitude(now - first_edge - index * PERIOD - latency[LEVEL]) > LATENCY_SLACK) begin
              fail($sformatf("%s clk_core edge %0d comes %.3f ns after its pin edge, not %.3f ns",
                             level_name(LEVEL), index, now - first_edge - index * PERIOD, latency[LEVEL]));
            end
            if (core_count[LEVEL] > 0 && index == core_edge_last[LEVEL]) begin
              fail($sformatf("%s clk_core rises twice after core edge %0d", level_name(LEVEL), index));
            end else if (core_count[LEVEL] > 0 && index != core_edge_last[LEVEL] + 1) begin
              $display("%s clk_core stops after core edge %0d (phase %0d) and resumes on core edge %0d (phase %0d), %0d edges held back",
                       level_name(LEVEL), core_edge_last[LEVEL], phase_of(core_edge_last[LEVEL]), index,
                       phase_of(index), index - core_edge_last[LEVEL] - 1);
              if (phase_of(core_edge_last[LEVEL]) != 3 || phase_of(index) != 0
                  || (index - core_edge_last[LEVEL] - 1) % 4 != 0) begin
                fail($sformatf("%s clk_core stop from phase %0d to phase %0d", level_name(LEVEL),
                               phase_of(core_edge_last[LEVEL]), phase_of(index)));
              end
              held_back[LEVEL] += index - core_edge_last[LEVEL] - 1;
              stops[LEVEL]++;
            end
            core_time_before[LEVEL] = core_time_last[LEVEL];
            core_edge_before[LEVEL] = core_edge_last[LEVEL];
            core_time_last[LEVEL]   = now;
            core_edge_last[LEVEL]   = index;
            core_count[LEVEL]++;
            if (index < MAX_EDGES) begin
              passed[LEVEL * MAX_EDGES + index] = 1'b1;
            end
          end
        end else if (observed[s] === 1'b0) begin
          if (rise_seen[s]) begin
            width = now - last_rise[s];
            if (magnitude(width - nominal_high(CLOCK)) > WIDTH_SLACK) begin
              fail($sformatf("%s %s high for %.3f ns", level_name(LEVEL), clock_name(CLOCK), width));
            end
          end
          last_fall[s] = now;
          fall_seen[s] = 1'b1;
        end else begin
          fail($sformatf("%s %s unknown", level_name(LEVEL), clock_name(CLOCK)));
        end
      end
    end

    // Each edge is judged a little later, once every core edge near it is known
    always @(observed[s]) begin
      judged[s] <= #(CLOCK == 0 ? CORE_JUDGE : DIVIDED_JUDGE) observed[s];
    end

    // A divided edge takes the phase of the nearest clk_core edge at the same
    // level, which must lie within PAIR_WINDOW. Comparing at one level leaves the
    // tree's insertion delay out, and the window is far wider than the skew
    // limit and far narrower than a core period.
    if (CLOCK != 0) begin : g_divided
      always @(judged[s]) begin
        realtime moment;
        realtime offset;
        int      index;
        int      phase;
        bit      rising;
        moment = $realtime - DIVIDED_JUDGE;
        rising = judged[s];
        if (released && moment >= first_edge && !$isunknown(judged[s])) begin
          transitions[s]++;
          if (core_count[LEVEL] == 0) begin
            offset = PERIOD;
          end else if (core_count[LEVEL] > 1
                       && magnitude(moment - core_time_before[LEVEL]) < magnitude(moment - core_time_last[LEVEL])) begin
            offset = moment - core_time_before[LEVEL];
            index  = core_edge_before[LEVEL];
          end else begin
            offset = moment - core_time_last[LEVEL];
            index  = core_edge_last[LEVEL];
          end
          if (magnitude(offset) > PAIR_WINDOW) begin
            fail($sformatf("%s %s %s with no clk_core edge within %.2f ns", level_name(LEVEL),
                           clock_name(CLOCK), rising ? "rises" : "falls", PAIR_WINDOW));
          end else begin
            phase = phase_of(index);
            $display("%s %s %s %9.3f ns  core edge %4d  phase %0d  %+5.0f ps", level_name(LEVEL),
                     clock_name(CLOCK), rising ? "rise" : "fall", moment, index, phase, offset * 1000);
            if (!phase_allowed(CLOCK, rising, phase)) begin
              fail($sformatf("%s %s %s on core edge %0d of phase %0d", level_name(LEVEL),
                             clock_name(CLOCK), rising ? "rises" : "falls", index, phase));
            end
            if ((rising ? paired_rise[s] : paired_fall[s]) == index) begin
              fail($sformatf("%s %s has a second edge on core edge %0d", level_name(LEVEL),
                             clock_name(CLOCK), index));
            end
            if (rising) begin
              paired_rise[s] = index;
            end else begin
              paired_fall[s] = index;
            end
            if (offset < offset_low[s]) begin
              offset_low[s] = offset;
            end
            if (offset > offset_high[s]) begin
              offset_high[s] = offset;
            end
          end
        end
      end
    end else begin : g_core
      // Every core edge that passes carries the divided edges of its phase. The
      // dividers give their first edge after core edge 1 (clk_div2 falls) and 2
      // (clk_div4 falls).
      always @(posedge judged[s]) begin
        int index;
        int phase;
        index = edge_at($realtime - CORE_JUDGE);
        phase = phase_of(index);
        if (index >= 1) begin
          if ((phase % 2 == 0 ? paired_rise[s + 1] : paired_fall[s + 1]) != index) begin
            fail($sformatf("%s clk_div2 has no %s on core edge %0d of phase %0d", level_name(LEVEL),
                           phase % 2 == 0 ? "rise" : "fall", index, phase));
          end
        end
        if (index >= 2 && phase % 2 == 0) begin
          if ((phase == 0 ? paired_rise[s + 2] : paired_fall[s + 2]) != index) begin
            fail($sformatf("%s clk_div4 has no %s on core edge %0d of phase %0d", level_name(LEVEL),
                           phase == 0 ? "rise" : "fall", index, phase));
          end
        end
      end
    end
  end

  // The phase counter on the core tree agrees with the reference just before the
  // next pin edge, after every core edge that passed the gate
  always @(negedge clk_core) begin
    int index;
    if (released && $realtime > first_edge) begin
      #(PHASE_SAMPLE - PERIOD / 2);
      index = edge_at($realtime);
      if (index < MAX_EDGES && passed[index] && phase_counter !== 2'(phase_of(index))) begin
        fail($sformatf("phase counter %0d after core edge %0d of phase %0d", phase_counter, index,
                       phase_of(index)));
      end
    end
  end

  // The reset sequencer releases the core, and the first edges of each divided
  // clock that follow, on phase-0 core edge RELEASE_EDGE. A register output
  // belongs to the last pin edge before it, like a core edge above.
  wire [2:0] domain_reset = {div4_reset, div2_reset, core_reset};
  int        releases [3];

  for (genvar r = 0; r < 3; r++) begin : g_release
    always @(negedge domain_reset[r]) begin
      int index;
      index = edge_at($realtime);
      if (released && index >= 0) begin
        releases[r]++;
        $display("%s leaves reset at %.3f ns, after core edge %0d of phase %0d",
                 r == 0 ? CORE_REGISTER : (r == 1 ? DIV2_REGISTER : DIV4_REGISTER), $realtime, index,
                 phase_of(index));
        if (index != RELEASE_EDGE || phase_of(index) != 0) begin
          fail($sformatf("%s leaves reset after core edge %0d of phase %0d, not core edge %0d",
                         clock_name(r), index, phase_of(index), RELEASE_EDGE));
        end
      end
    end
  end

  initial begin
    #(TIME_LIMIT);
    $display("time-out after %.0f ns", TIME_LIMIT);
    $display("FAIL");
    $finish(0);
  end

  initial begin
    int stop_edge;

    if ($test$plusargs("reference_late")) begin
      late = 1;
      $display("Reference phases moved one core edge late");
    end

    // Release
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n      = 1'b1;
    first_edge = $realtime + PERIOD / 2;
    released   = 1'b1;
    $display("rst_n sampled high on core edge 0 at %.3f ns", first_edge);
    repeat (STOP_AT) @(posedge clk_core);

    // Stop
    @(negedge clk_core);
    clk_stop_req = 1'b1;
    $display("clk_stop_req rises at %.3f ns, after core edge %0d", $realtime, edge_at($realtime));
    @(posedge clk_stop_ack);
    stop_edge = edge_at($realtime);
    $display("clk_stop_ack rises at %.3f ns, after core edge %0d", $realtime, stop_edge);
    repeat (STOP_HOLD) begin
      @(negedge clk_core);
      if (observed !== '0) begin
        fail($sformatf("clocks %b are not all low during the stop", observed));
      end
    end
    clk_stop_req = 1'b0;
    $display("clk_stop_req falls at %.3f ns, after core edge %0d", $realtime, edge_at($realtime));
    @(negedge clk_stop_ack);
    $display("clk_stop_ack falls at %.3f ns, after core edge %0d", $realtime, edge_at($realtime));
    repeat (RUN_AFTER) @(posedge clk_core);
    #(2 * PERIOD);

    // Summary
    for (int level = 0; level < LEVELS; level++) begin
      $display("%s: %0d clk_core edges after rst_n, latency %.0f ps, %0d held back in %0d stop",
               level_name(level), core_count[level], latency[level] * 1000, held_back[level], stops[level]);
      if (stops[level] != 1 || held_back[level] == 0) begin
        fail($sformatf("%s saw %0d stops holding back %0d edges", level_name(level), stops[level],
                       held_back[level]));
      end
      if (held_back[level] != held_back[0]) begin
        fail($sformatf("%s held back %0d edges, the root %0d", level_name(level), held_back[level],
                       held_back[0]));
      end
      for (int clock = 1; clock < 3; clock++) begin
        $display("%s: %0d %s edges, %.0f to %.0f ps after clk_core", level_name(level),
                 transitions[level * 3 + clock], clock_name(clock), offset_low[level * 3 + clock] * 1000,
                 offset_high[level * 3 + clock] * 1000);
        if (transitions[level * 3 + clock] == 0) begin
          fail($sformatf("%s %s never toggles", level_name(level), clock_name(clock)));
        end
      end
    end
    for (int r = 0; r < 3; r++) begin
      if (releases[r] != 1) begin
        fail($sformatf("%s reset register left reset %0d times", clock_name(r), releases[r]));
      end
    end

    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("FAIL");
    end else begin
      $display("Divided clocks leave reset and the stop in the phase of the constraints");
      $display("PASS");
    end
    $finish(0);
  end

endmodule
