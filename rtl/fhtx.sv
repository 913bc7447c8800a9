// Cadair-FHTX transmit precoder
module fhtx #(
  parameter int N_CMUL = 4
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         clk_stop_req,
  output logic         clk_stop_ack,
  // grid stream
  input  logic [127:0] s_grid_tdata,
  input  logic         s_grid_tvalid,
  output logic         s_grid_tready,
  input  logic         s_grid_tlast,
  input  logic [1:0]   s_grid_tuser,
  // egress stream
  output logic [127:0] m_egress_tdata,
  output logic         m_egress_tvalid,
  input  logic         m_egress_tready,
  output logic         m_egress_tlast,
  output logic [7:0]   m_egress_tuser,
  // weight stream
  input  logic [63:0]  s_wt_tdata,
  input  logic         s_wt_tvalid,
  output logic         s_wt_tready,
  input  logic         s_wt_tlast,
  // AXI4-Lite
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  // write strobes are ignored: every write sets the whole register
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         symbol_strobe,
  // test
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Clocks, phase and reset
  logic       clk;
  logic       clk_div2;
  logic       clk_div4;
  logic       rst_n_q;
  logic [1:0] phase;
  logic       port_hold;
  logic       egress_tlast;
  logic [7:0] egress_tuser;
  logic [1:0] axil_bresp;
  logic [1:0] axil_rresp;
  logic       rst_datapath;
  logic       rst_weights;
  logic       rst_regfile;
  logic       rst_wt;
  logic       rst_swap;
  logic       rst_path4;
  logic       rst_por4;
  logic [2:0] soft_req;
  logic [2:0] soft_done;

  // Clock stop
  logic       stop_div2;
  logic       stop_div4;
  logic       quiet_regfile;
  logic       quiet_wt;
  logic       quiet_grid;
  logic       quiet_egress;
  logic       stop_event;

  // Register file
  logic       strobe;
  logic [8:0] cfg_nprb;
  logic [3:0] cfg_shift;
  logic       arm_write;
  logic       disarm_write;
  logic       swap_armed;
  logic       swap_pending;
  logic       swap_full;
  logic       err_swap;
  logic       err_wt;
  logic [1:0] err_grid_toggle;
  logic       err_drop_toggle;
  logic       err_abort_toggle;
  logic [1:0] sat_events;
  logic       frame_open;

  // Port handshakes ahead of the reset hold
  logic       grid_tready;
  logic       wt_tready;
  logic       egress_tvalid;
  logic       axil_awready;
  logic       axil_wready;
  logic       axil_bvalid;
  logic       axil_arready;
  logic       axil_rvalid;

  // Ingress ring
  logic         ring_wen;
  logic [5:0]   ring_waddr;
  logic [127:0] ring_wdata;
  logic [6:0]   ring_wptr;
  logic [3:0]   ring_wflags;
  logic [9:0]   ring_wcfg;
  logic [6:0]   ring_fptr;
  logic         ring_ren;
  logic [5:0]   ring_raddr;
  logic [127:0] ring_rdata;

  // Weight rows and beam bank
  logic         row_valid;
  logic [95:0]  row_data;
  logic [7:0]   row_addr;
  logic         row_odd;
  logic         beam_ce;
  logic         beam_we;
  logic [7:0]   beam_addr;
  logic [127:0] beam_wdata;
  logic [127:0] beam_rdata;

  // Weight banks
  logic [3:0]        wbank_ce;
  logic [3:0]        wbank_we;
  logic [3:0][7:0]   wbank_addr;
  logic [127:0]      wbank_wdata;
  logic [3:0][127:0] wbank_rdata;
  logic              active_slot;
  logic              flip_toggle;

  // Egress banks
  logic              sect_we;
  logic              sect_bank;
  logic [7:0]        sect_addr;
  logic [127:0]      sect_data;
  logic [1:0]        fill_toggle;
  logic [1:0][4:0]   bank_words;
  logic [1:0][3:0]   bank_flags;
  logic [1:0]        drain_toggle;
  logic [1:0]        egress_ce;
  logic [1:0]        egress_we;
  logic [1:0][7:0]   egress_addr;
  logic [1:0][127:0] egress_wdata;
  logic [1:0][127:0] egress_rdata;

  // Status
  logic              ring_empty;
  logic              banks_empty;

  assign scan_out = 16'd0;

  fhtx_clocking u_clocking (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .clk_stop_req  (clk_stop_req),
    .clk_stop_ack  (clk_stop_ack),
    .symbol_strobe (symbol_strobe),
    .clk           (clk),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .rst_n_q       (rst_n_q),
    .phase         (phase),
    .stop_div2     (stop_div2),
    .stop_div4     (stop_div4),
    .quiet_regfile (quiet_regfile),
    .quiet_wt      (quiet_wt),
    .quiet_grid    (quiet_grid),
    .quiet_egress  (quiet_egress),
    .stop_event    (stop_event)
  );

  fhtx_reset_seq u_reset (
    .clk          (clk),
    .clk_div2     (clk_div2),
    .clk_div4     (clk_div4),
    .rst_n        (rst_n),
    .rst_n_q      (rst_n_q),
    .phase        (phase),
    .soft_req     (soft_req),
    .soft_done    (soft_done),
    .port_hold    (port_hold),
    .rst_datapath (rst_datapath),
    .rst_weights  (rst_weights),
    .rst_regfile  (rst_regfile),
    .rst_wt       (rst_wt),
    .rst_swap     (rst_swap),
    .rst_path4    (rst_path4),
    .rst_por4     (rst_por4)
  );

  fhtx_regfile #(
    .N_CMUL (N_CMUL)
  ) u_regfile (
    .clk              (clk_div2),
    .rst              (rst_regfile),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (axil_wready),
    .s_axil_bresp     (axil_bresp),
    .s_axil_bvalid    (axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (axil_rresp),
    .s_axil_rvalid    (axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .symbol_strobe    (symbol_strobe),
    .strobe           (strobe),
    .cfg_nprb         (cfg_nprb),
    .cfg_shift        (cfg_shift),
    .arm_write        (arm_write),
    .disarm_write     (disarm_write),
    .swap_armed       (swap_armed),
    .swap_pending     (swap_pending),
    .swap_full        (swap_full),
    .active_slot      (active_slot),
    .soft_req         (soft_req),
    .soft_done        (soft_done),
    .ring_empty       (ring_empty),
    .frame_open       (frame_open),
    .banks_empty      (banks_empty),
    .err_swap         (err_swap),
    .err_wt           (err_wt),
    .stop_event       (stop_event),
    .err_grid_toggle  (err_grid_toggle),
    .err_drop_toggle  (err_drop_toggle),
    .err_abort_toggle (err_abort_toggle),
    .sat_events       (sat_events),
    .stop             (stop_div2),
    .quiet            (quiet_regfile)
  );

  fhtx_grid_port u_grid_port (
    .clk             (clk_div4),
    .rst             (rst_path4),
    .rst_por         (rst_por4),
    .s_grid_tdata    (s_grid_tdata),
    .s_grid_tvalid   (s_grid_tvalid),
    .s_grid_tready   (grid_tready),
    .s_grid_tlast    (s_grid_tlast),
    .s_grid_tuser    (s_grid_tuser),
    .cfg_nprb        (cfg_nprb),
    .cfg_shift       (cfg_shift),
    .swap_pending    (swap_pending),
    .ring_wen        (ring_wen),
    .ring_waddr      (ring_waddr),
    .ring_wdata      (ring_wdata),
    .ring_wptr       (ring_wptr),
    .ring_wflags     (ring_wflags),
    .ring_wcfg       (ring_wcfg),
    .ring_fptr       (ring_fptr),
    .frame_open      (frame_open),
    .err_grid_toggle (err_grid_toggle),
    .err_drop_toggle (err_drop_toggle),
    .stop            (stop_div4),
    .quiet           (quiet_grid)
  );

  rf_64x64_2p u_ingress_rf0 (
    .wclk      (clk_div4),
    .wen       (ring_wen),
    .waddr     (ring_waddr),
    .wdata     (ring_wdata[63:0]),
    .rclk      (clk),
    .ren       (ring_ren),
    .raddr     (ring_raddr),
    .rdata     (ring_rdata[63:0]),
    .test_mode (test_mode)
  );

  rf_64x64_2p u_ingress_rf1 (
    .wclk      (clk_div4),
    .wen       (ring_wen),
    .waddr     (ring_waddr),
    .wdata     (ring_wdata[127:64]),
    .rclk      (clk),
    .ren       (ring_ren),
    .raddr     (ring_raddr),
    .rdata     (ring_rdata[127:64]),
    .test_mode (test_mode)
  );

  fhtx_wt_rx u_wt_rx (
    .clk          (clk_div2),
    .rst          (rst_wt),
    .rst_por      (rst_regfile),
    .rst_swap     (rst_swap),
    .s_wt_tdata   (s_wt_tdata),
    .s_wt_tvalid  (s_wt_tvalid),
    .s_wt_tready  (wt_tready),
    .s_wt_tlast   (s_wt_tlast),
    .cfg_nprb     (cfg_nprb),
    .beam_ce      (beam_ce),
    .beam_we      (beam_we),
    .beam_addr    (beam_addr),
    .beam_wdata   (beam_wdata),
    .beam_rdata   (beam_rdata),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_addr     (row_addr),
    .row_odd      (row_odd),
    .strobe       (strobe),
    .arm_write    (arm_write),
    .disarm_write (disarm_write),
    .flip_toggle  (flip_toggle),
    .swap_armed   (swap_armed),
    .swap_pending (swap_pending),
    .swap_full    (swap_full),
    .err_swap     (err_swap),
    .err_wt       (err_wt),
    .stop         (stop_div2),
    .quiet        (quiet_wt)
  );

  sram_256x128 u_beam_bank (
    .clk       (clk_div2),
    .ce        (beam_ce),
    .we        (beam_we),
    .addr      (beam_addr),
    .wdata     (beam_wdata),
    .rdata     (beam_rdata),
    .test_mode (test_mode)
  );

  fhtx_core #(
    .N_CMUL (N_CMUL)
  ) u_core (
    .clk          (clk),
    .rst          (rst_datapath),
    .rst_weights  (rst_weights),
    .rst_slot     (port_hold),
    .phase        (phase),
    .ring_ren     (ring_ren),
    .ring_raddr   (ring_raddr),
    .ring_rdata   (ring_rdata),
    .ring_wptr    (ring_wptr),
    .ring_wflags  (ring_wflags),
    .ring_wcfg    (ring_wcfg),
    .ring_fptr    (ring_fptr),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .row_addr     (row_addr),
    .row_odd      (row_odd),
    .wbank_ce     (wbank_ce),
    .wbank_we     (wbank_we),
    .wbank_addr   (wbank_addr),
    .wbank_wdata  (wbank_wdata),
    .wbank_rdata  (wbank_rdata),
    .active_slot  (active_slot),
    .flip_toggle  (flip_toggle),
    .sect_we      (sect_we),
    .sect_bank    (sect_bank),
    .sect_addr    (sect_addr),
    .sect_data    (sect_data),
    .fill_toggle  (fill_toggle),
    .bank_words   (bank_words),
    .bank_flags   (bank_flags),
    .drain_toggle (drain_toggle),
    .ring_empty   (ring_empty),
    .banks_empty  (banks_empty),
    .sat_events   (sat_events)
  );

  // Weight banks: index 0 slot A even, 1 slot A odd, 2 slot B even, 3 slot B odd
  sram_256x128 u_wbank_a_even (
    .clk       (clk),
    .ce        (wbank_ce[0]),
    .we        (wbank_we[0]),
    .addr      (wbank_addr[0]),
    .wdata     (wbank_wdata),
    .rdata     (wbank_rdata[0]),
    .test_mode (test_mode)
  );

  sram_256x128 u_wbank_a_odd (
    .clk       (clk),
    .ce        (wbank_ce[1]),
    .we        (wbank_we[1]),
    .addr      (wbank_addr[1]),
    .wdata     (wbank_wdata),
    .rdata     (wbank_rdata[1]),
    .test_mode (test_mode)
  );

  sram_256x128 u_wbank_b_even (
    .clk       (clk),
    .ce        (wbank_ce[2]),
    .we        (wbank_we[2]),
    .addr      (wbank_addr[2]),
    .wdata     (wbank_wdata),
    .rdata     (wbank_rdata[2]),
    .test_mode (test_mode)
  );

  sram_256x128 u_wbank_b_odd (
    .clk       (clk),
    .ce        (wbank_ce[3]),
    .we        (wbank_we[3]),
    .addr      (wbank_addr[3]),
    .wdata     (wbank_wdata),
    .rdata     (wbank_rdata[3]),
    .test_mode (test_mode)
  );

  fhtx_egress u_egress (
    .clk              (clk_div4),
    .rst              (rst_path4),
    .rst_por          (rst_por4),
    .sect_we          (sect_we),
    .sect_bank        (sect_bank),
    .sect_addr        (sect_addr),
    .sect_data        (sect_data),
    .fill_toggle      (fill_toggle),
    .bank_words       (bank_words),
    .bank_flags       (bank_flags),
    .drain_toggle     (drain_toggle),
    .bank_ce          (egress_ce),
    .bank_we          (egress_we),
    .bank_addr        (egress_addr),
    .bank_wdata       (egress_wdata),
    .bank_rdata       (egress_rdata),
    .m_egress_tdata   (m_egress_tdata),
    .m_egress_tvalid  (egress_tvalid),
    .m_egress_tready  (m_egress_tready),
    .m_egress_tlast   (egress_tlast),
    .m_egress_tuser   (egress_tuser),
    .err_abort_toggle (err_abort_toggle),
    .stop             (stop_div4),
    .quiet            (quiet_egress)
  );

  sram_256x128 u_egress_bank0 (
    .clk       (clk_div4),
    .ce        (egress_ce[0]),
    .we        (egress_we[0]),
    .addr      (egress_addr[0]),
    .wdata     (egress_wdata[0]),
    .rdata     (egress_rdata[0]),
    .test_mode (test_mode)
  );

  sram_256x128 u_egress_bank1 (
    .clk       (clk_div4),
    .ce        (egress_ce[1]),
    .we        (egress_we[1]),
    .addr      (egress_addr[1]),
    .wdata     (egress_wdata[1]),
    .rdata     (egress_rdata[1]),
    .test_mode (test_mode)
  );

  // Every VALID and READY is held low while the divided clocks are stopped for the chip
  // reset, since their registers keep whatever they held when rst_n fell.
  assign s_grid_tready   = grid_tready & ~port_hold;
  assign s_wt_tready     = wt_tready & ~port_hold;
  assign m_egress_tvalid = egress_tvalid & ~port_hold;
  assign s_axil_awready  = axil_awready & ~port_hold;
  assign s_axil_wready   = axil_wready & ~port_hold;
  assign s_axil_bvalid   = axil_bvalid & ~port_hold;
  assign s_axil_arready  = axil_arready & ~port_hold;
  assign s_axil_rvalid   = axil_rvalid & ~port_hold;

  // Sidebands read 0 while their VALID is low, so that no control output is
  // unknown after a reset: the egress tags and the AXI4-Lite responses sit in
  // registers that have no reset or see it only at the first divided edge.
  assign m_egress_tlast = egress_tlast & m_egress_tvalid;
  assign m_egress_tuser = egress_tuser & {8{m_egress_tvalid}};
  assign s_axil_bresp   = axil_bresp & {2{s_axil_bvalid}};
  assign s_axil_rresp   = axil_rresp & {2{s_axil_rvalid}};

endmodule
