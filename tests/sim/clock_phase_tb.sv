`timescale 1ns / 1ps

// Divided clocks after rst_n and after a root-gate stop, against the neighbours' phase
module clock_phase_tb;

  localparam int RESET_CYCLES = 8;
  localparam int STOP_AT      = 203;
  localparam int STOP_HOLD    = 23;
  localparam int RUN_AFTER    = 120;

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

  // Tree roots
  wire core_root = dut.u_clocking.u_core_mux.clk_out;
  wire div2_root = dut.u_clocking.u_div2_mux.clk_out;
  wire div4_root = dut.u_clocking.u_div4_mux.clk_out;

  always #0.5 clk_core = ~clk_core;

  // Reference divider of the neighbours, counting core edges from the one
  // that samples rst_n high (edge 0, phase 0). With +reference_late it starts
  // one edge late, which the checks must catch.
  int      late = 0;
  bit      released = 1'b0;
  int      edge_index = -1;
  int      reference_phase = 0;
  realtime edge_time = 0;

  always @(posedge clk_core) begin
    if (released || rst_n) begin
      released        = 1'b1;
      edge_index      = edge_index + 1;
      edge_time       = $realtime;
      reference_phase = (edge_index - late) & 3;
    end
  end

  function automatic bit reference_div2_rise();
    return edge_index - late >= 2 && reference_phase[0] == 1'b0;
  endfunction

  function automatic bit reference_div4_rise();
    return edge_index - late >= 4 && reference_phase == 0;
  endfunction

  // Divided edges, each taken with the core edge it follows
  int  errors = 0;
  int  div2_rises = 0;
  int  div4_rises = 0;
  int  core_ticks = 0;
  bit  print_div2 = 1'b1;
  bit  print_div4 = 1'b1;
  bit  print_core = 1'b0;
  int  last_passed_edge = -1;
  int  last_passed_phase = 0;
  bit  div2_seen;
  bit  div4_seen;
  bit  core_seen;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("  error at %.1f ns: %s", $realtime, message);
    end
  endtask

  always @(posedge div2_root) begin
    if (released && edge_index >= 0) begin
      div2_rises++;
      div2_seen = 1'b1;
      if ($realtime - edge_time > 0.4) begin
        fail("clk_div2 rises with no core edge before it");
      end else if (!reference_div2_rise()) begin
        fail($sformatf("clk_div2 rises after core edge %0d, reference phase %0d", edge_index, reference_phase));
      end
      if (print_div2) begin
        $display("clk_div2 rises at %.1f ns, after core edge %0d of reference phase %0d",
                 $realtime, edge_index, reference_phase);
        print_div2 = 1'b0;
      end
    end
  end

  always @(posedge div4_root) begin
    if (released && edge_index >= 0) begin
      div4_rises++;
      div4_seen = 1'b1;
      if ($realtime - edge_time > 0.4) begin
        fail("clk_div4 rises with no core edge before it");
      end else if (!reference_div4_rise()) begin
        fail($sformatf("clk_div4 rises after core edge %0d, reference phase %0d", edge_index, reference_phase));
      end
      if (print_div4) begin
        $display("clk_div4 rises at %.1f ns, after core edge %0d of reference phase %0d",
                 $realtime, edge_index, reference_phase);
        print_div4 = 1'b0;
      end
    end
  end

  always @(posedge core_root) begin
    if (released && edge_index >= 0) begin
      core_ticks++;
      core_seen = 1'b1;
      last_passed_edge  = edge_index;
      last_passed_phase = reference_phase;
      if (print_core) begin
        $display("clk_core tree resumes at %.1f ns, on core edge %0d of reference phase %0d",
                 $realtime, edge_index, reference_phase);
        print_core = 1'b0;
      end
    end
  end

  // Every core edge that passes the gate carries the divided edges that the
  // reference has there, and the block's phase counter agrees with the
  // reference
  always @(negedge clk_core) begin
    if (released && edge_index >= 0) begin
      if (core_seen) begin
        if (edge_index - late >= 0 && dut.u_clocking.phase !== 2'(reference_phase)) begin
          fail($sformatf("phase counter %0d on core edge %0d, reference phase %0d",
                         dut.u_clocking.phase, edge_index, reference_phase));
        end
        if (reference_div2_rise() && !div2_seen) begin
          fail($sformatf("no clk_div2 edge on core edge %0d, reference phase %0d", edge_index, reference_phase));
        end
        if (reference_div4_rise() && !div4_seen) begin
          fail($sformatf("no clk_div4 edge on core edge %0d, reference phase %0d", edge_index, reference_phase));
        end
      end else if (div2_seen || div4_seen) begin
        fail("a divided clock rises while the core tree stands");
      end
      core_seen = 1'b0;
      div2_seen = 1'b0;
      div4_seen = 1'b0;
    end
  end

  initial begin
    int ticks_before;
    int div2_before;
    int div4_before;
    int missed;

    if ($test$plusargs("reference_late")) begin
      late = 1;
      $display("Reference divider started one core edge late");
    end

    // Release
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    @(posedge clk_core);
    #0.1;
    $display("rst_n sampled high on core edge 0 at %.1f ns", edge_time);
    repeat (STOP_AT) @(posedge clk_core);

    // Stop
    @(negedge clk_core);
    clk_stop_req = 1'b1;
    $display("clk_stop_req rises at %.1f ns, after core edge %0d", $realtime, edge_index);
    @(posedge clk_stop_ack);
    ticks_before = core_ticks;
    div2_before  = div2_rises;
    div4_before  = div4_rises;
    $display("clk_stop_ack rises at %.1f ns, on core edge %0d", $realtime, edge_index);
    $display("last core edge through the gate: %0d, reference phase %0d", last_passed_edge,
             last_passed_phase);
    if (last_passed_phase != 3) begin
      fail("the gate closed after a core edge other than phase 3");
    end
    repeat (STOP_HOLD) begin
      @(negedge clk_core);
      if (div2_root !== 1'b0 || div4_root !== 1'b0) begin
        fail("a divided clock is not low during the stop");
      end
    end
    if (core_ticks != ticks_before || div2_rises != div2_before || div4_rises != div4_before) begin
      fail("clocks ran while clk_stop_ack was high");
    end
    clk_stop_req = 1'b0;
    $display("clk_stop_req falls at %.1f ns, after core edge %0d", $realtime, edge_index);
    print_core = 1'b1;
    print_div2 = 1'b1;
    print_div4 = 1'b1;
    @(negedge clk_stop_ack);
    $display("clk_stop_ack falls at %.1f ns, on core edge %0d", $realtime, edge_index);
    repeat (RUN_AFTER) @(posedge clk_core);
    #0.6;

    missed = edge_index + 1 - core_ticks;
    $display("%0d core edges, %0d passed the gate, %0d clk_div2 and %0d clk_div4 rises",
             edge_index + 1, core_ticks, div2_rises, div4_rises);
    if (missed % 4 != 0 || missed == 0) begin
      fail($sformatf("the stop held back %0d core edges, not a whole number of clk_div4 periods", missed));
    end else begin
      $display("The stop held back %0d core edges, %0d clk_div4 periods", missed, missed / 4);
    end

    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("FAIL");
    end else begin
      $display("Divided clocks leave reset and the stop in the reference phase");
      $display("PASS");
    end
    $finish(0);
  end

endmodule
