`timescale 1ns / 1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int WALK_CYCLES = 8 + 4 * CHAINS + 8;

  // Mode shift: test clocks selected, scan enable on, functional inputs quiet
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  wire  [15:0] scan_out;

  wire         clk_stop_ack;
  wire         s_grid_tready;
  wire [127:0] m_egress_tdata;
  wire         m_egress_tvalid;
  wire         m_egress_tlast;
  wire [7:0]   m_egress_tuser;
  wire         s_wt_tready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;

  fhtx dut (
    .clk_core        (1'b0),
    .rst_n           (1'b0),
    .clk_stop_req    (1'b0),
    .clk_stop_ack    (clk_stop_ack),
    .s_grid_tdata    (128'd0),
    .s_grid_tvalid   (1'b0),
    .s_grid_tready   (s_grid_tready),
    .s_grid_tlast    (1'b0),
    .s_grid_tuser    (2'd0),
    .m_egress_tdata  (m_egress_tdata),
    .m_egress_tvalid (m_egress_tvalid),
    .m_egress_tready (1'b0),
    .m_egress_tlast  (m_egress_tlast),
    .m_egress_tuser  (m_egress_tuser),
    .s_wt_tdata      (64'd0),
    .s_wt_tvalid     (1'b0),
    .s_wt_tready     (s_wt_tready),
    .s_wt_tlast      (1'b0),
    .s_axil_awaddr   (12'd0),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (32'd0),
    .s_axil_wstrb    (4'd0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b0),
    .s_axil_araddr   (12'd0),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b0),
    .symbol_strobe   (1'b0),
    .scan_clk        (scan_clk),
    .test_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int            length [CHAINS];
  logic [15:0]   sent     [MAX_CYCLES];
  logic [15:0]   received [MAX_CYCLES];

  // Chain lengths from the chain list (chain, position, instance)
  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    position;
    string line;
    string name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("Cannot open the chain list %s", path);
      $display("FAIL");
      $finish(0);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() > 0 && line[0] != "#" &&
          $sscanf(line, "%d %d %s", chain, position, name) == 3) begin
        length[chain]++;
      end
    end
    $fclose(file);
  endtask

  // Stream bit: a walking one that enters chain c at cycle 8 + 4c, then 0011
  // repeated with a phase of its own in each chain. The one comes first, so
  // that it leaves even a chain of twice the expected length in the run.
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < WALK_CYCLES) begin
      return cycle == 8 + 4 * chain;
    end
    return ((cycle + chain) >> 1) & 1;
  endfunction

  // Which input stream, after how many flops, a broken chain's output
  // follows; source -1 if none up to the limit does
  task automatic trace_output(input int chain, input int cycles, input int limit,
                              output int source, output int delay);
    int cycle;
    source = -1;
    delay  = 0;
    for (int from = 0; from < CHAINS && source < 0; from++) begin
      for (int flops = 1; flops <= limit && source < 0; flops++) begin
        cycle = flops;
        while (cycle < cycles &&
               received[cycle][chain] === (sent[cycle - flops][from] ^ flops[0])) begin
          cycle++;
        end
        if (cycle == cycles) begin
          source = from;
          delay  = flops;
        end
      end
    end
  endtask

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    wrong [CHAINS];
    int    first_wrong [CHAINS];
    int    failed;
    int    source;
    int    delay;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("Give the chain list with +chains=FILE");
      $display("FAIL");
      $finish(0);
    end
    read_chains(path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = WALK_CYCLES + 2 * longest + 16;

    // Shift: sample scan_out, then drive scan_in, then a rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      received[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, cycle);
      end
      sent[cycle] = scan_in;
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    // Compare every chain with its own stream, delayed by its length and
    // inverted where the length is odd
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (received[cycle][chain] !== (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
          if (wrong[chain] == 0) begin
            first_wrong[chain] = cycle;
          end
          wrong[chain]++;
        end
      end
      if (length[chain] == 0 || wrong[chain] != 0) begin
        failed++;
        trace_output(chain, cycles, 2 * longest, source, delay);
        $display("Chain %0d (scan_in[%0d] to scan_out[%0d]) is broken: %0d of %0d bits wrong, first at cycle %0d",
                 chain, chain, chain, wrong[chain], cycles - length[chain], first_wrong[chain]);
        if (source >= 0) begin
          $display("  scan_out[%0d] follows scan_in[%0d] after %0d flops, where the chain list has %0d",
                   chain, source, delay, length[chain]);
        end else begin
          $display("  scan_out[%0d] follows no scan input through up to %0d flops", chain, 2 * longest);
        end
      end else begin
        if (length[chain][0]) begin
          $display("Chain %0d: %0d flops, inverting, %0d bits checked", chain, length[chain],
                   cycles - length[chain]);
        end else begin
          $display("Chain %0d: %0d flops, %0d bits checked", chain, length[chain],
                   cycles - length[chain]);
        end
      end
    end

    if (failed != 0) begin
      $display("%0d of %0d chains broken", failed, CHAINS);
      $display("FAIL");
      $finish(0);
    end
    $display("All %0d chains shift %0d cycles of a walking one and 0011", CHAINS, cycles);
    $display("PASS");
    $finish(0);
  end

endmodule
