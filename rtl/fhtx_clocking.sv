// Root gate, clock dividers, test clock muxes, phase counter and the clock-stop handshake.
// The gate control and a reference phase counter run on the ungated clk_core, while the
// dividers and the phase counter run on the gated clock, so the two counters agree whenever
// the gate is open. A stop closes the gate after a phase-3 edge once every port reports
// quiet and reopens it on a phase-0 edge of the reference counter, which keeps the divided
// clocks in phase with the neighbours'. Strobes that fall on blocked clk_div2 edges are
// counted on the ungated clock and handed to the register file once the clocks run.
module fhtx_clocking (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       clk_stop_req,
  output logic       clk_stop_ack,
  input  logic       symbol_strobe,
  // tree roots
  output logic       clk,
  output logic       clk_div2,
  output logic       clk_div4,
  // chip reset as sampled on the ungated clock, and the phase of the last core edge
  output logic       rst_n_q,
  output logic [1:0] phase,
  // stop request toward the ports, and their quiet reports
  output logic       stop_div2,
  output logic       stop_div4,
  input  logic       quiet_regfile,
  input  logic       quiet_wt,
  input  logic       quiet_grid,
  input  logic       quiet_egress,
  // one clk_div2 cycle high for each strobe caught during a stop
  output logic       stop_event
);

  typedef enum logic [1:0] {
    STOP_RUN,
    STOP_DRAIN,
    STOP_CLOSED,
    STOP_RESUME
  } stop_state_t;

  logic        hold;
  logic        gclk;
  logic        gate_en;
  logic        div2_q;
  logic        div4_q;
  logic [1:0]  ref_phase;
  logic        stop_req_q;
  stop_state_t stop_state;
  logic        stop_req;
  logic        xo_stop_div2;
  logic        xo_stop_div4;
  logic        xi_quiet_regfile;
  logic        xi_quiet_wt;
  logic        xi_quiet_grid;
  logic        xi_quiet_egress;
  logic        all_quiet;
  logic        none_quiet;
  logic        blocked_div2_edge;
  logic        xi_stop_strobe;
  logic        strobe_loaded;
  logic [15:0] stop_strobes;
  logic        strobe_count_up;
  logic        strobe_count_down;
  logic        xo_stop_event;

  logic        reset_seen = 1'b0;

  // Chip reset sample
  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  assign hold = ~rst_n_q;

  // Root gate and test muxes
  clock_gate u_root_gate (
    .clk     (clk_core),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  clock_mux u_core_mux (
    .clk0    (gclk),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk)
  );

  clock_mux u_div2_mux (
    .clk0    (div2_q),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_div2)
  );

  clock_mux u_div4_mux (
    .clk0    (div4_q),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_div4)
  );

  // Dividers, held high while the chip reset is low
  always_ff @(posedge gclk) begin
    if (hold) begin
      div2_q <= 1'b1;
      div4_q <= 1'b1;
    end else begin
      div2_q <= ~div2_q;
      div4_q <= div2_q ? div4_q : ~div4_q;
    end
  end

  // Phase counter on the core tree
  always_ff @(posedge clk) begin
    if (hold) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Ungated reference phase
  always_ff @(posedge clk_core) begin
    if (hold) begin
      ref_phase <= 2'd0;
    end else begin
      ref_phase <= ref_phase + 2'd1;
    end
  end

  // Quiet reports from the ports
  always_ff @(posedge clk) begin
    if (hold) begin
      xi_quiet_regfile <= 1'b0;
      xi_quiet_wt      <= 1'b0;
      xi_quiet_grid    <= 1'b0;
      xi_quiet_egress  <= 1'b0;
    end else begin
      if (phase[0]) begin
        xi_quiet_regfile <= quiet_regfile;
        xi_quiet_wt      <= quiet_wt;
      end
      if (phase == 2'd3) begin
        xi_quiet_grid   <= quiet_grid;
        xi_quiet_egress <= quiet_egress;
      end
    end
  end

  assign all_quiet  = xi_quiet_regfile & xi_quiet_wt & xi_quiet_grid & xi_quiet_egress;
  assign none_quiet = ~(xi_quiet_regfile | xi_quiet_wt | xi_quiet_grid | xi_quiet_egress);

  // Stop handshake on the ungated clock. The gate closes on a phase-3 edge, so that edge
  // still passes, and opens on a phase-3 edge, so the next edge to pass is a phase-0 edge.
  // After a resume we wait until every port has withdrawn its quiet report, so that a
  // new request never closes the gate on a stale report.
  always_ff @(posedge clk_core) begin
    if (hold) begin
      stop_req_q   <= 1'b0;
      stop_state   <= STOP_RUN;
      gate_en      <= 1'b1;
      clk_stop_ack <= 1'b0;
    end else begin
      stop_req_q   <= clk_stop_req;
      clk_stop_ack <= (stop_state == STOP_CLOSED);
      case (stop_state)
        STOP_RUN: begin
          if (stop_req_q) begin
            stop_state <= STOP_DRAIN;
          end
        end
        STOP_DRAIN: begin
          if (all_quiet && (ref_phase == 2'd2)) begin
            gate_en    <= 1'b0;
            stop_state <= STOP_CLOSED;
          end
        end
        STOP_CLOSED: begin
          if (!stop_req_q && clk_stop_ack && (ref_phase == 2'd2)) begin
            gate_en    <= 1'b1;
            stop_state <= STOP_RESUME;
          end
        end
        default: begin
          if (none_quiet) begin
            stop_state <= STOP_RUN;
          end
        end
      endcase
    end
  end

  // Stop level toward the ports
  always_ff @(posedge clk) begin
    if (hold) begin
      stop_req     <= 1'b0;
      xo_stop_div2 <= 1'b0;
      xo_stop_div4 <= 1'b0;
    end else begin
      stop_req <= (stop_state == STOP_DRAIN) || (stop_state == STOP_CLOSED);
      if (!phase[0]) begin
        xo_stop_div2 <= stop_req;
      end
      if (phase == 2'd1) begin
        xo_stop_div4 <= stop_req;
      end
    end
  end

  assign stop_div2 = xo_stop_div2;
  assign stop_div4 = xo_stop_div4;

  // Strobes on blocked clk_div2 edges. The capture flop samples the strobe port on the
  // ungated edges that coincide with a clk_div2 edge the gate holds back.
  assign blocked_div2_edge = ~gate_en & ref_phase[0];

  always_ff @(posedge clk_core) begin
    if (hold) begin
      xi_stop_strobe <= 1'b0;
      strobe_loaded  <= 1'b0;
    end else begin
      strobe_loaded <= blocked_div2_edge;
      if (blocked_div2_edge) begin
        xi_stop_strobe <= symbol_strobe;
      end
    end
  end

  // Caught strobes leave one a clk_div2 cycle through xo_stop_event, which loads on the
  // same passing phase-1 and phase-3 edges on which the count goes down.
  assign strobe_count_up   = strobe_loaded & xi_stop_strobe;
  assign strobe_count_down = gate_en & ~ref_phase[0] & (stop_strobes != 16'd0);

  always_ff @(posedge clk_core) begin
    if (hold) begin
      stop_strobes <= 16'd0;
    end else if (strobe_count_up && !strobe_count_down) begin
      if (stop_strobes != 16'hFFFF) begin
        stop_strobes <= stop_strobes + 16'd1;
      end
    end else if (strobe_count_down && !strobe_count_up) begin
      stop_strobes <= stop_strobes - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      xo_stop_event <= 1'b0;
    end else if (!phase[0]) begin
      xo_stop_event <= (stop_strobes != 16'd0);
    end
  end

  assign stop_event = xo_stop_event;

  // Checks start once the chip reset has acted. This register feeds only the
  // assertions, and its start value holds them off after a random power-up.
  always_ff @(posedge clk_core) begin
    if (hold) begin
      reset_seen <= 1'b1;
    end
  end

  // Crossing rules
  a_stop_div2_phase : assert property (@(posedge clk) disable iff (hold || test_mode || !reset_seen)
    phase[0] |=> $stable(xo_stop_div2));

  a_stop_div4_phase : assert property (@(posedge clk) disable iff (hold || test_mode || !reset_seen)
    (phase != 2'd1) |=> $stable(xo_stop_div4));

  a_stop_event_phase : assert property (@(posedge clk) disable iff (hold || test_mode || !reset_seen)
    phase[0] |=> $stable(xo_stop_event));

  a_quiet_div2_enable : assert property (@(posedge clk) disable iff (hold || test_mode || !reset_seen)
    !phase[0] |=> ($stable(xi_quiet_regfile) && $stable(xi_quiet_wt)));

  a_quiet_div4_enable : assert property (@(posedge clk) disable iff (hold || test_mode || !reset_seen)
    (phase != 2'd3) |=> ($stable(xi_quiet_grid) && $stable(xi_quiet_egress)));

  a_stop_strobe_enable : assert property (@(posedge clk_core) disable iff (hold || test_mode || !reset_seen)
    !blocked_div2_edge |=> $stable(xi_stop_strobe));

  // Gate timing and phase lockstep
  a_phase_lockstep : assert property (@(posedge clk_core) disable iff (hold || test_mode || !reset_seen)
    gate_en |-> (phase == ref_phase));

  a_gate_close_phase : assert property (@(posedge clk_core) disable iff (hold || test_mode || !reset_seen)
    $fell(gate_en) |-> (ref_phase == 2'd3));

  a_gate_open_phase : assert property (@(posedge clk_core) disable iff (hold || test_mode || !reset_seen)
    $rose(gate_en) |-> (ref_phase == 2'd3));

  a_ack_closed : assert property (@(posedge clk_core) disable iff (hold || test_mode || !reset_seen)
    $rose(clk_stop_ack) |-> !gate_en);

endmodule
