// Reset sequencer: chip reset release and the three soft resets.
// Every reset is timed on the core tree and launched into each divided domain a little
// ahead, by registers that obey the crossing phase rules, so that the core and both divided
// domains enter and leave a reset on the same phase-0 edge. Each divided domain then takes
// its reset through one register of its own clock. The chip reset ends
// RESET_RELEASE_CYCLES after rst_n is sampled high, and the flag that holds the port
// handshakes low samples rst_n itself. A soft reset starts on a phase-2 edge after its
// request has crossed in, covers the core for SOFT_RESET_CYCLES from the next phase-0 edge,
// and reports its end back to the register file.
module fhtx_reset_seq
  import fhtx_pkg::*;
(
  input  logic       clk,
  input  logic       clk_div2,
  input  logic       clk_div4,
  input  logic       rst_n,
  input  logic       rst_n_q,
  input  logic [1:0] phase,
  // soft reset requests and their ends, bit 0 core datapath, 1 weight path, 2 grid and egress
  input  logic [2:0] soft_req,
  output logic [2:0] soft_done,
  // held while the divided clocks are stopped; gates every VALID and READY output
  output logic       port_hold,
  // core resets
  output logic       rst_datapath,
  output logic       rst_weights,
  // clk_div2 resets: register file, weight path, swap state
  output logic       rst_regfile,
  output logic       rst_wt,
  output logic       rst_swap,
  // clk_div4 resets: grid and egress path, chip reset only
  output logic       rst_path4,
  output logic       rst_por4
);

  localparam int SOFT_END = SOFT_RESET_CYCLES + 1;
  localparam int HISTORY  = SOFT_RESET_CYCLES + 2;

  // Soft reset bits that clear each reset's logic
  localparam logic [2:0] SCOPE_DATAPATH = 3'b101;
  localparam logic [2:0] SCOPE_WEIGHTS  = 3'b011;
  localparam logic [2:0] SCOPE_SWAP     = 3'b111;
  localparam logic [2:0] SCOPE_PATH4    = 3'b101;

  logic       entry;
  logic [5:0] reset_age = 6'd0;
  logic [4:0] release_count;
  logic       por_core;
  logic       por_div2;
  logic       por_div4;
  logic       div2_launch;
  logic       div4_launch;

  logic [2:0] xi_soft_req;
  logic [2:0] xo_soft_done;
  logic [2:0] soft_run;
  logic [5:0] soft_timer [3];
  logic [2:0] soft_start;
  logic [2:0] soft_core;
  logic [2:0] soft_div2;
  logic [2:0] soft_div4;

  logic       xo_rst_regfile;
  logic       xo_rst_wt;
  logic       xo_rst_swap;
  logic       xo_rst_path4;
  logic       xo_rst_por4;

  assign entry = ~rst_n_q;

  // Launch edges toward the divided domains
  assign div2_launch = ~phase[0];
  assign div4_launch = (phase == 2'd1);

  // Chip reset release count
  always_ff @(posedge clk) begin
    if (entry) begin
      release_count <= 5'd0;
    end else if (release_count != 5'(RESET_RELEASE_CYCLES)) begin
      release_count <= release_count + 5'd1;
    end
  end

  // The core leaves the chip reset on the release edge, clk_div2 launches one edge
  // earlier and clk_div4 two edges earlier.
  assign por_core = (release_count < 5'(RESET_RELEASE_CYCLES - 1));
  assign por_div2 = (release_count < 5'(RESET_RELEASE_CYCLES - 2));
  assign por_div4 = (release_count < 5'(RESET_RELEASE_CYCLES - 3));

  // Soft request capture
  always_ff @(posedge clk) begin
    if (entry) begin
      xi_soft_req <= 3'b000;
    end else if (phase[0]) begin
      xi_soft_req <= soft_req;
    end
  end

  // Soft reset timers. A reset starts on a phase-2 edge; the timer then counts the core
  // edges since that start. No reset starts during the chip reset, because the request
  // register in the register file holds its power-up value until its own reset has acted.
  for (genvar i = 0; i < 3; i++) begin : g_soft

    assign soft_start[i] = div4_launch & ~por_core & xi_soft_req[i] & ~soft_run[i] & ~xo_soft_done[i];

    always_ff @(posedge clk) begin
      if (entry) begin
        soft_run[i]   <= 1'b0;
        soft_timer[i] <= 6'd0;
      end else if (soft_start[i]) begin
        soft_run[i]   <= 1'b1;
        soft_timer[i] <= 6'd0;
      end else if (soft_run[i]) begin
        soft_timer[i] <= soft_timer[i] + 6'd1;
        if (soft_timer[i] == 6'(SOFT_END)) begin
          soft_run[i] <= 1'b0;
        end
      end
    end

    // Core level two edges after the start for SOFT_RESET_CYCLES edges, clk_div2 launch
    // one edge after the start, clk_div4 launch on the start edge itself.
    assign soft_core[i] = soft_run[i] && (soft_timer[i] >= 6'd1) && (soft_timer[i] <= 6'(SOFT_RESET_CYCLES));
    assign soft_div2[i] = soft_run[i] && (soft_timer[i] < 6'(SOFT_RESET_CYCLES));
    assign soft_div4[i] = soft_start[i] || (soft_run[i] && (soft_timer[i] < 6'(SOFT_RESET_CYCLES - 1)));

    // End report, held until the request is withdrawn
    always_ff @(posedge clk) begin
      if (entry) begin
        xo_soft_done[i] <= 1'b0;
      end else if (div2_launch) begin
        if (soft_run[i] && (soft_timer[i] == 6'(SOFT_RESET_CYCLES))) begin
          xo_soft_done[i] <= 1'b1;
        end else if (!xi_soft_req[i]) begin
          xo_soft_done[i] <= 1'b0;
        end
      end
    end

  end

  assign soft_done = xo_soft_done;

  // Port hold flag. It samples rst_n directly, so that the outputs fall on the edge that
  // samples rst_n low. A divided clock can still give one last edge after it, which is
  // harmless because every receiver of these outputs is under rst_n as well.
  always_ff @(posedge clk) begin
    if (!rst_n || entry) begin
      port_hold <= 1'b1;
    end else begin
      port_hold <= por_core;
    end
  end

  // Core resets
  always_ff @(posedge clk) begin
    if (entry) begin
      rst_datapath <= 1'b1;
      rst_weights  <= 1'b1;
    end else begin
      rst_datapath <= por_core | (|(soft_core & SCOPE_DATAPATH));
      rst_weights  <= por_core | (|(soft_core & SCOPE_WEIGHTS));
    end
  end

  // Launch toward clk_div2
  always_ff @(posedge clk) begin
    if (entry) begin
      xo_rst_regfile <= 1'b1;
      xo_rst_wt      <= 1'b1;
      xo_rst_swap    <= 1'b1;
    end else if (div2_launch) begin
      xo_rst_regfile <= por_div2;
      xo_rst_wt      <= por_div2 | (|(soft_div2 & SCOPE_WEIGHTS));
      xo_rst_swap    <= por_div2 | (|(soft_div2 & SCOPE_SWAP));
    end
  end

  // Launch toward clk_div4
  always_ff @(posedge clk) begin
    if (entry) begin
      xo_rst_path4 <= 1'b1;
      xo_rst_por4  <= 1'b1;
    end else if (div4_launch) begin
      xo_rst_path4 <= por_div4 | (|(soft_div4 & SCOPE_PATH4));
      xo_rst_por4  <= por_div4;
    end
  end

  // Domain reset registers. These are the resets themselves, so they have none.
  always_ff @(posedge clk_div2) begin
    rst_regfile <= xo_rst_regfile;
    rst_wt      <= xo_rst_wt;
    rst_swap    <= xo_rst_swap;
  end

  always_ff @(posedge clk_div4) begin
    rst_path4 <= xo_rst_path4;
    rst_por4  <= xo_rst_por4;
  end

  // Checks start once the chip reset has acted, and the soft reset length check once its
  // look-back no longer reaches back before that. This counter feeds only the assertions,
  // and its start value holds them off after a random power-up.
  always_ff @(posedge clk) begin
    if (entry) begin
      reset_age <= 6'd1;
    end else if ((reset_age != 6'd0) && (reset_age != 6'(HISTORY))) begin
      reset_age <= reset_age + 6'd1;
    end
  end

  // Crossing rules
  a_div2_launch_phase : assert property (@(posedge clk) disable iff (entry || (reset_age == 6'd0))
    phase[0] |=> ($stable(xo_rst_regfile) && $stable(xo_rst_wt) && $stable(xo_rst_swap) && $stable(xo_soft_done)));

  a_div4_launch_phase : assert property (@(posedge clk) disable iff (entry || (reset_age == 6'd0))
    (phase != 2'd1) |=> ($stable(xo_rst_path4) && $stable(xo_rst_por4)));

  a_soft_req_enable : assert property (@(posedge clk) disable iff (entry || (reset_age == 6'd0))
    !phase[0] |=> $stable(xi_soft_req));

  // Release and soft reset timing
  a_core_reset_phase : assert property (@(posedge clk) disable iff (entry || (reset_age == 6'd0))
    ($changed(port_hold) || $changed(rst_datapath) || $changed(rst_weights)) |-> (phase == 2'd0));

  for (genvar i = 0; i < 3; i++) begin : g_soft_check
    /* verilator lint_off TICKCOUNT */
    a_soft_length : assert property (@(posedge clk) disable iff (entry || (reset_age != 6'(HISTORY)))
      $past($rose(soft_core[i]), SOFT_RESET_CYCLES) == $fell(soft_core[i]));
    /* verilator lint_on TICKCOUNT */
  end

endmodule
