`timescale 1ns / 1ps

// Four-state reset: from an all-X start, no control output is unknown after rst_n
module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES  = 300;
  localparam int NPRB         = 8;
  localparam int TONES        = 12 * NPRB;

  logic         clk_core = 1'b0;
  logic         rst_n    = 1'b0;
  logic         clk_stop_req = 1'b0;
  wire          clk_stop_ack;

  logic [127:0] s_grid_tdata;
  logic         s_grid_tvalid = 1'b0;
  wire          s_grid_tready;
  logic         s_grid_tlast;
  logic [1:0]   s_grid_tuser;

  wire  [127:0] m_egress_tdata;
  wire          m_egress_tvalid;
  logic         m_egress_tready = 1'b1;
  wire          m_egress_tlast;
  wire  [7:0]   m_egress_tuser;

  logic [63:0]  s_wt_tdata;
  logic         s_wt_tvalid = 1'b0;
  wire          s_wt_tready;
  logic         s_wt_tlast;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;

  logic         symbol_strobe = 1'b0;
  wire  [15:0]  scan_out;

  // Payloads are unknown whenever their VALID is low
  initial begin
    s_grid_tdata  = 'x;
    s_grid_tlast  = 1'bx;
    s_grid_tuser  = 2'bx;
    s_wt_tdata    = 'x;
    s_wt_tlast    = 1'bx;
    s_axil_awaddr = 'x;
    s_axil_wdata  = 'x;
    s_axil_wstrb  = 'x;
    s_axil_araddr = 'x;
  end

  fhtx dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .clk_stop_req    (clk_stop_req),
    .clk_stop_ack    (clk_stop_ack),
    .s_grid_tdata    (s_grid_tdata),
    .s_grid_tvalid   (s_grid_tvalid),
    .s_grid_tready   (s_grid_tready),
    .s_grid_tlast    (s_grid_tlast),
    .s_grid_tuser    (s_grid_tuser),
    .m_egress_tdata  (m_egress_tdata),
    .m_egress_tvalid (m_egress_tvalid),
    .m_egress_tready (m_egress_tready),
    .m_egress_tlast  (m_egress_tlast),
    .m_egress_tuser  (m_egress_tuser),
    .s_wt_tdata      (s_wt_tdata),
    .s_wt_tvalid     (s_wt_tvalid),
    .s_wt_tready     (s_wt_tready),
    .s_wt_tlast      (s_wt_tlast),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .symbol_strobe   (symbol_strobe),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Interface clocks, taken from the tree roots
  wire clk_div2 = dut.u_clocking.u_div2_mux.clk_out;
  wire clk_div4 = dut.u_clocking.u_div4_mux.clk_out;

  always #0.5 clk_core = ~clk_core;

  // Check on every falling core edge after release, when every register has
  // settled from the rising edge before. For a sideband, the count of unknown
  // edges with its VALID high is kept too.
  bit          checking = 1'b0;
  int          checked_edges = 0;
  localparam int OUTPUTS = 14;
  string       output_name   [OUTPUTS];
  bit          sideband      [OUTPUTS];
  int          unknown_count [OUTPUTS];
  int          unknown_valid [OUTPUTS];
  realtime     first_unknown [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      unknown_valid[i] = 0;
    end
  end

  task automatic check(input int index, input string name, input logic [15:0] value,
                       input logic valid = 1'bz);
    output_name[index] = name;
    sideband[index]    = (valid !== 1'bz);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
      if (sideband[index] && valid !== 1'b0) begin
        unknown_valid[index]++;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      checked_edges++;
      check(0, "clk_stop_ack", clk_stop_ack);
      check(1, "s_grid_tready", s_grid_tready);
      check(2, "m_egress_tvalid", m_egress_tvalid);
      check(3, "m_egress_tlast", m_egress_tlast, m_egress_tvalid);
      check(4, "m_egress_tuser", m_egress_tuser, m_egress_tvalid);
      check(5, "s_wt_tready", s_wt_tready);
      check(6, "s_axil_awready", s_axil_awready);
      check(7, "s_axil_wready", s_axil_wready);
      check(8, "s_axil_bvalid", s_axil_bvalid);
      check(9, "s_axil_bresp", s_axil_bresp, s_axil_bvalid);
      check(10, "s_axil_arready", s_axil_arready);
      check(11, "s_axil_rvalid", s_axil_rvalid);
      check(12, "s_axil_rresp", s_axil_rresp, s_axil_rvalid);
      check(13, "scan_out", scan_out);
    end
  end

  // Traffic on the interface clocks, driven after their falling edges
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge clk_div2);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    do @(posedge clk_div2); while (!(s_axil_awready && s_axil_wready));
    @(negedge clk_div2);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
  endtask

  task automatic axil_read(input logic [11:0] address);
    @(negedge clk_div2);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(posedge clk_div2); while (!s_axil_arready);
    @(negedge clk_div2);
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
  endtask

  task automatic weight_beat(input logic [63:0] data, input logic last);
    @(negedge clk_div2);
    s_wt_tdata  = data;
    s_wt_tlast  = last;
    s_wt_tvalid = 1'b1;
    do @(posedge clk_div2); while (!s_wt_tready);
  endtask

  task automatic weight_idle();
    @(negedge clk_div2);
    s_wt_tvalid = 1'b0;
    s_wt_tdata  = 'x;
    s_wt_tlast  = 1'bx;
  endtask

  task automatic grid_beat(input logic [127:0] data, input logic last, input logic [1:0] user);
    @(negedge clk_div4);
    s_grid_tdata  = data;
    s_grid_tlast  = last;
    s_grid_tuser  = user;
    s_grid_tvalid = 1'b1;
    do @(posedge clk_div4); while (!s_grid_tready);
  endtask

  task automatic grid_idle();
    @(negedge clk_div4);
    s_grid_tvalid = 1'b0;
    s_grid_tdata  = 'x;
    s_grid_tlast  = 1'bx;
    s_grid_tuser  = 2'bx;
  endtask

  int egress_beats = 0;
  always @(posedge clk_div4) begin
    if (checking && m_egress_tvalid === 1'b1 && m_egress_tready) begin
      egress_beats++;
    end
  end

  initial begin
    int failed;

    // rst_n low for exactly its minimum length, then released
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    @(posedge clk_core);
    $display("rst_n sampled high at %.1f ns after %0d cycles low", $realtime, RESET_CYCLES);
    @(negedge clk_core);
    checking = 1'b1;

    // Idle
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // Configuration and one read
    axil_write(12'h004, (32'd11 << 16) | NPRB);
    axil_read(12'h000);
    axil_read(12'h004);

    // A beam load and the update of the only subband
    weight_beat({4'd1, 60'd0}, 1'b0);
    for (int beat = 0; beat < 16; beat++) begin
      weight_beat({40'd0, 12'(beat), 12'(64 + beat)}, beat == 15);
    end
    weight_beat({4'd2, 60'd0}, 1'b0);
    for (int beat = 0; beat < 8; beat++) begin
      weight_beat(64'd0, beat == 7);
    end
    weight_idle();

    // One symbol of NPRB resource blocks
    for (int tone = 0; tone < TONES; tone++) begin
      grid_beat({4{16'(tone), 16'(-tone)}}, tone == TONES - 1, {1'b0, tone == 0});
    end
    grid_idle();

    // The symbol drains, then a last idle stretch
    repeat (2500) @(posedge clk_core);
    axil_read(12'h010);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    $display("%0d falling core edges checked from release, %0d egress beats seen", checked_edges, egress_beats);
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_count[i] != 0) begin
        failed++;
        if (sideband[i]) begin
          $display("%s unknown at %0d edges, first at %.1f ns, %0d of them with its VALID high",
                   output_name[i], unknown_count[i], first_unknown[i], unknown_valid[i]);
        end else begin
          $display("%s unknown at %0d edges, first at %.1f ns", output_name[i], unknown_count[i],
                   first_unknown[i]);
        end
      end
    end
    if (egress_beats == 0) begin
      failed++;
      $display("no egress beat came out, so the traffic part did not run");
    end
    if (failed != 0) begin
      $display("FAIL");
    end else begin
      $display("No control output was unknown after release");
      $display("PASS");
    end
    $finish(0);
  end

endmodule
