// Self-checking top-level testbench of fhtx
`timescale 1ns / 1ps

// Tasks and functions are kept out of line so that each test compiles to its own C++ function.
// They read and write the bench state, which Verilator reports as IMPURE once they are out of line.
/*verilator lint_off IMPURE*/
module fhtx_tb;
  import fhtx_ref_pkg::*;

  // register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrConfig = 12'h004;
  localparam logic [11:0] AddrSwap = 12'h008;
  localparam logic [11:0] AddrSoftReset = 12'h00C;
  localparam logic [11:0] AddrStatus = 12'h010;
  localparam logic [11:0] AddrSymbols = 12'h020;
  localparam logic [11:0] AddrErrSwap = 12'h024;
  localparam logic [11:0] AddrErrGrid = 12'h028;
  localparam logic [11:0] AddrErrDrop = 12'h02C;
  localparam logic [11:0] AddrErrWt = 12'h030;
  localparam logic [11:0] AddrErrStop = 12'h034;
  localparam logic [11:0] AddrErrAbort = 12'h038;
  localparam logic [11:0] AddrErrSat = 12'h03C;

  localparam int CntSymbols = 0;
  localparam int CntSwap = 1;
  localparam int CntGrid = 2;
  localparam int CntDrop = 3;
  localparam int CntWt = 4;
  localparam int CntStop = 5;
  localparam int CntAbort = 6;
  localparam int Counters = 7;

  localparam longint Never = -64'sd1000000000;
  localparam longint Forever = 64'sd1000000000000;
  localparam int CounterMax = 65535;
  localparam int ResetRelease = 16;
  localparam int SoftResetLength = 32;
  localparam int SoftResetDelay = 6;
  localparam int FullDelay = 8;
  localparam int ConfigJudgeDelay = 6;
  localparam int HeaderConfigDelay = 4;
  localparam int HoldFullDelay = 2;
  localparam int StopReadyLatency = 8;
  localparam int RowFlight = 24;
  localparam real ShiftPeriod = 10.0;

  // ports
  logic clk_core;
  logic rst_n;
  logic clk_stop_req;
  wire clk_stop_ack;
  logic [127:0] s_grid_tdata;
  logic s_grid_tvalid;
  wire s_grid_tready;
  logic s_grid_tlast;
  logic [1:0] s_grid_tuser;
  wire [127:0] m_egress_tdata;
  wire m_egress_tvalid;
  logic m_egress_tready;
  wire m_egress_tlast;
  wire [7:0] m_egress_tuser;
  logic [63:0] s_wt_tdata;
  logic s_wt_tvalid;
  wire s_wt_tready;
  logic s_wt_tlast;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  logic symbol_strobe;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  fhtx dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .clk_stop_req(clk_stop_req),
    .clk_stop_ack(clk_stop_ack),
    .s_grid_tdata(s_grid_tdata),
    .s_grid_tvalid(s_grid_tvalid),
    .s_grid_tready(s_grid_tready),
    .s_grid_tlast(s_grid_tlast),
    .s_grid_tuser(s_grid_tuser),
    .m_egress_tdata(m_egress_tdata),
    .m_egress_tvalid(m_egress_tvalid),
    .m_egress_tready(m_egress_tready),
    .m_egress_tlast(m_egress_tlast),
    .m_egress_tuser(m_egress_tuser),
    .s_wt_tdata(s_wt_tdata),
    .s_wt_tvalid(s_wt_tvalid),
    .s_wt_tready(s_wt_tready),
    .s_wt_tlast(s_wt_tlast),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .symbol_strobe(symbol_strobe),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks and the sampling and driving points

  // We sample every port shortly before a core edge and drive shortly after it,
  // so the bench has no race with the design, also on a zero-delay netlist.
  real period_ns;
  real sample_ns;
  real drive_ns;
  longint cyc;
  int ref_count;
  logic clk_div2_nb;
  logic clk_div4_nb;
  bit shift_request;
  bit shift_clock;
  longint shift_end_edge;
  real cycle_ns;
  bit div2_edge;
  bit div4_edge;
  bit next_div2;
  bit next_div4;
  longint se;
  int se_ref;
  event ev_sample;
  event ev_drive;

  initial begin : clock_gen
    clk_core = 1'b0;
    cyc = 0;
    ref_count = -1;
    clk_div2_nb = 1'b1;
    clk_div4_nb = 1'b1;
    div2_edge = 1'b0;
    div4_edge = 1'b0;
    next_div2 = 1'b0;
    next_div4 = 1'b0;
    se = 1;
    se_ref = -1;
    shift_request = 1'b0;
    shift_clock = 1'b0;
    shift_end_edge = Never;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    sample_ns = period_ns * 0.1;
    drive_ns = period_ns * 0.1;
    forever begin
      // In mode shift the tester drives clk_core with the 10 ns shift clock, and both start and
      // stop at a falling edge so that every scan_clk period is whole.
      shift_clock = shift_request;
      cycle_ns = shift_clock ? ShiftPeriod : period_ns;
      #(cycle_ns * 0.5 - sample_ns);
      se = cyc + 1;
      se_ref = rst_n === 1'b1 ? ref_count + 1 : -1;
      next_div2 = se_ref >= 2 && se_ref % 2 == 0;
      next_div4 = se_ref >= 4 && se_ref % 4 == 0;
      ->ev_sample;
      #(sample_ns);
      clk_core = 1'b1;
      if (shift_clock) scan_clk = 1'b1;
      cyc = cyc + 1;
      ref_count = se_ref;
      div2_edge = next_div2;
      div4_edge = next_div4;
      if (ref_count >= 1) clk_div2_nb = ref_count % 2 == 0;
      else clk_div2_nb = 1'b1;
      if (ref_count < 2) clk_div4_nb = 1'b1;
      else if (ref_count % 4 == 0) clk_div4_nb = 1'b1;
      else if (ref_count % 4 == 2) clk_div4_nb = 1'b0;
      #(drive_ns);
      ->ev_drive;
      #(cycle_ns * 0.5 - drive_ns);
      clk_core = 1'b0;
      if (shift_clock) scan_clk = 1'b0;
    end
  end


  function automatic int phase_of(longint at);
    /*verilator no_inline_task*/
    int r;
    r = ref_count + int'(at - cyc);
    return r < 0 ? -1 : r % 4;
  endfunction

  task automatic wait_core();
    /*verilator no_inline_task*/
    @(ev_drive);
  endtask

  task automatic wait_cycles(int n);
    /*verilator no_inline_task*/
    repeat (n) @(ev_drive);
  endtask

  task automatic wait_div2();
    /*verilator no_inline_task*/
    do @(ev_drive); while (!div2_edge);
  endtask

  task automatic wait_div4();
    /*verilator no_inline_task*/
    do @(ev_drive); while (!div4_edge);
  endtask

  task automatic wait_div2_sample();
    /*verilator no_inline_task*/
    do @(ev_sample); while (!next_div2);
  endtask

  task automatic wait_div4_sample();
    /*verilator no_inline_task*/
    do @(ev_sample); while (!next_div4);
  endtask

  task automatic wait_edge(longint at);
    /*verilator no_inline_task*/
    while (cyc < at) @(ev_drive);
  endtask

  // next div2 edge at least three core edges ahead, so that its drive point is still to come
  function automatic longint div2_edge_ahead(int min_ahead);
    /*verilator no_inline_task*/
    longint e;
    e = cyc + min_ahead;
    while (phase_of(e) < 0 || phase_of(e) % 2 != 0 || ref_count + int'(e - cyc) < 2) e++;
    return e;
  endfunction

  // core edges that the root gate held back, from the edge where clk_stop_ack rose up to the
  // edge where it fell
  longint stopped_from[$];
  longint stopped_to[$];
  longint stopped_request[$];

  function automatic bit edge_stopped(longint e);
    /*verilator no_inline_task*/
    foreach (stopped_from[i]) if (e >= stopped_from[i] && e < stopped_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint running_edge(longint from, int count);
    /*verilator no_inline_task*/
    longint e;
    int n;
    e = from;
    n = 0;
    while (n < count) begin
      e++;
      if (!edge_stopped(e)) n++;
    end
    return e;
  endfunction

  // A soft reset starts on the first phase-0 edge at least six core cycles after its write and
  // runs for 32 core cycles. Cycles in which the clocks were stopped do not count.
  function automatic longint soft_reset_start(longint write_edge);
    /*verilator no_inline_task*/
    longint e;
    if (write_edge < 0) return write_edge;
    e = running_edge(write_edge, SoftResetDelay);
    while (phase_of(e) != 0 || edge_stopped(e)) e++;
    return e;
  endfunction

  function automatic longint soft_reset_end(longint start);
    /*verilator no_inline_task*/
    return running_edge(start, SoftResetLength);
  endfunction

  // A READY that a stop request held low over the end of a soft reset comes back after the
  // clocks resume, also when the reset ends on the edge where they resume.
  function automatic bit stop_defers(longint r_end, longint rise);
    /*verilator no_inline_task*/
    foreach (stopped_from[i])
      if (stopped_request[i] < r_end && r_end <= stopped_to[i] && rise >= stopped_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stop_overlaps(longint from, longint to);
    /*verilator no_inline_task*/
    foreach (stopped_from[i]) if (stopped_request[i] < to && stopped_to[i] > from) return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint div4_edge_ahead(int min_ahead);
    /*verilator no_inline_task*/
    longint e;
    e = cyc + min_ahead;
    while (phase_of(e) != 0 || ref_count + int'(e - cyc) < 4) e++;
    return e;
  endfunction

  // ---------------------------------------------------------------------------
  // Run control

  string test_name;
  int seed;
  int errors;
  int fail_limit;
  logic [31:0] rng_state;
  longint watchdog_cycles;
  bit main_done;
  int rst_entry_latency;
  bit checks_on;
  bit trace;
  longint stat_beats;
  longint stat_beats_data;
  longint stat_reads;
  longint stat_writes_timed;
  longint stat_reads_timed;

  function automatic logic [31:0] rand32();
    /*verilator no_inline_task*/
    rng_state = xorshift32(rng_state);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    /*verilator no_inline_task*/
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    /*verilator no_inline_task*/
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    /*verilator no_inline_task*/
    errors++;
    if (errors <= fail_limit) $display("BENCH FAIL: %s (edge %0d, %0.1f ns)", message, se, $realtime);
  endfunction

  function automatic void note(string message);
    /*verilator no_inline_task*/
    $display("note: %s (edge %0d)", message, cyc);
  endfunction

  task automatic finish_bench();
    /*verilator no_inline_task*/
    $display("checked: %0d egress beats (%0d with data), %0d frames, %0d register reads, %0d writes and %0d reads timed",
             stat_beats, stat_beats_data, frame_count, stat_reads, stat_writes_timed, stat_reads_timed);
    $display("checked: ERR_SAT read after %0d frame ends in %0d reads, %0d clipped samples in the reference",
             sat_frames_checked, sat_frame_reads, sat_reference_total);
    if (errors == 0) begin
      $display("test %s seed %0d: %0d core cycles", test_name, seed, cyc);
      $display("BENCH PASS");
    end else begin
      $display("test %s seed %0d: %0d errors", test_name, seed, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    watchdog_cycles = 400000;
    @(ev_drive);
    forever begin
      @(ev_drive);
      if (cyc > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, cyc));
        finish_bench();
      end
      if (errors > fail_limit || main_done) finish_bench();
    end
  end

  // ---------------------------------------------------------------------------
  // Register file model

  int reg_nprb;
  int reg_shift;
  bit armed;
  longint arm_edge;
  longint arm_clear_edge;

  // every counted event; a transfer on the first edge of a soft reset may or may not count
  typedef struct {
    int counter;
    longint at;
    bit maybe;
  } count_t;
  count_t cnt_events[$];
  longint cnt_clear[Counters];
  int cnt_lat[Counters];
  int cnt_bias[Counters];

  function automatic void count_event(int counter, longint at, bit maybe = 1'b0);
    /*verilator no_inline_task*/
    count_t c;
    c.counter = counter;
    c.at = at;
    c.maybe = maybe;
    cnt_events.push_back(c);
  endfunction

  function automatic void count_range(int counter, longint at, output int low, output int high);
    /*verilator no_inline_task*/
    low = 0;
    high = 0;
    foreach (cnt_events[i]) begin
      longint t;
      if (cnt_events[i].counter != counter) continue;
      t = cnt_events[i].at;
      if (!cnt_events[i].maybe && t > cnt_clear[counter] && t < at - cnt_lat[counter]) low++;
      if (t > cnt_clear[counter] - cnt_lat[counter] && t < at) high++;
    end
  endfunction

  function automatic void clear_counter(int counter, longint at);
    /*verilator no_inline_task*/
    count_t kept[$];
    cnt_clear[counter] = at;
    cnt_bias[counter] = 0;
    foreach (cnt_events[i])
      if (cnt_events[i].counter != counter || cnt_events[i].at >= at - 256) kept.push_back(cnt_events[i]);
    cnt_events = kept;
  endfunction

  function automatic int counter_of(logic [11:0] addr);
    /*verilator no_inline_task*/
    case (addr)
      AddrSymbols: return CntSymbols;
      AddrErrSwap: return CntSwap;
      AddrErrGrid: return CntGrid;
      AddrErrDrop: return CntDrop;
      AddrErrWt: return CntWt;
      AddrErrStop: return CntStop;
      AddrErrAbort: return CntAbort;
      default: return -1;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Weight path model: receiver, beam bank, both slots, mask and swap

  int slot_active;
  int flip_state;
  int tag_frame;
  bit tag_held;
  bit swap_pending;
  longint pending_edge;
  logic [35:0] mask;
  bit mask_full;
  longint complete_edge;
  longint full_rise_edge;
  longint full_fall_edge;
  longint hold_edge;
  longint release_edge;
  bit hold_waits;
  longint row_edge;
  int mask_subbands;
  longint judge_edge[$];
  int judge_subbands[$];
  logic [23:0] beam_w[Beams][Ports][Layers];
  bit beam_known[Beams][Ports];
  logic [23:0] slot_w[2][MaxSubbands][Ports][Layers];
  bit slot_known[2][MaxSubbands][Ports];
  bit beam_planned[Beams];

  int header_nprb;
  longint header_write_edge[$];
  int header_write_nprb[$];

  int rx_kind;
  bit rx_dropping;
  int rx_beats;
  int rx_beam;
  int rx_subband;
  int rx_exponent;
  logic [47:0] rx_half;

  typedef struct {
    longint at;
    bit is_beam;
    int index;
    int port;
    int slot;
  } row_write_t;
  row_write_t row_log[$];

  // FULL as a read or strobe on this edge sees it
  function automatic bit full_visible(longint at);
    /*verilator no_inline_task*/
    return at > full_rise_edge && at <= full_fall_edge;
  endfunction

  function automatic void clear_mask();
    /*verilator no_inline_task*/
    mask = '0;
    mask_full = 1'b0;
    complete_edge = Never;
    full_rise_edge = Forever;
    full_fall_edge = Forever;
    hold_edge = Forever;
    release_edge = Never;
    hold_waits = 1'b0;
  endfunction

  // The stream hold rises on this edge, and FULL on the next one or once the last update row
  // has left the reconstruct pipeline.
  function automatic void hold_from(longint at);
    /*verilator no_inline_task*/
    hold_edge = at;
    full_rise_edge = at + HoldFullDelay;
    if (row_edge + FullDelay > full_rise_edge) full_rise_edge = row_edge + FullDelay;
  endfunction

  // A CONFIG write is judged against the mask on the third clk_div2 edge after it, except while a
  // swap is pending. A slot that becomes full while a packet is received, or while one starts on
  // this edge, is held only from that packet's last beat.
  function automatic void judge_mask(longint at, int subbands);
    /*verilator no_inline_task*/
    logic [35:0] need;
    bit full_now;
    mask_subbands = subbands;
    if (swap_pending || flip_state == 1) return;
    need = (36'd1 << subbands) - 1;
    full_now = (mask & need) == need;
    if (full_now && !mask_full) begin
      mask_full = 1'b1;
      full_fall_edge = Forever;
      if (rx_kind != 0 || rx_dropping || (s_wt_tvalid && s_wt_tready === 1'b1)) begin
        hold_waits = 1'b1;
        hold_edge = Forever;
        full_rise_edge = Forever;
      end else begin
        hold_from(at);
      end
    end else if (!full_now && mask_full) begin
      mask_full = 1'b0;
      if (hold_edge < at) release_edge = at;
      hold_waits = 1'b0;
      full_fall_edge = at;
    end
  endfunction

  function automatic void judge_due(longint at);
    /*verilator no_inline_task*/
    while (judge_edge.size() > 0 && judge_edge[0] <= at) begin
      void'(judge_edge.pop_front());
      judge_mask(at, judge_subbands.pop_front());
    end
  endfunction

  // the mask against the S in force on this edge, with the CONFIG writes judged by then
  function automatic bit full_on_edge(longint at);
    /*verilator no_inline_task*/
    int subbands;
    logic [35:0] need;
    subbands = mask_subbands;
    foreach (judge_edge[i]) if (judge_edge[i] <= at) subbands = judge_subbands[i];
    need = (36'd1 << subbands) - 1;
    return (mask & need) == need;
  endfunction

  function automatic void log_row(longint at, bit is_beam, int index, int port, int slot);
    /*verilator no_inline_task*/
    row_write_t r;
    r.at = at;
    r.is_beam = is_beam;
    r.index = index;
    r.port = port;
    r.slot = slot;
    row_log.push_back(r);
    while (row_log.size() > 64 && row_log[0].at < at - 4 * RowFlight) void'(row_log.pop_front());
  endfunction

  function automatic void forget_rows_in_flight(longint at);
    /*verilator no_inline_task*/
    foreach (row_log[i]) begin
      if (row_log[i].at > at - RowFlight) begin
        if (row_log[i].is_beam) beam_known[row_log[i].index][row_log[i].port] = 1'b0;
        else slot_known[row_log[i].slot][row_log[i].index][row_log[i].port] = 1'b0;
      end
    end
  endfunction

  function automatic void wt_receiver_reset();
    /*verilator no_inline_task*/
    rx_kind = 0;
    rx_dropping = 1'b0;
    rx_beats = 0;
  endfunction

  // A header accepted on the edge of a CONFIG write, or on the next, is checked against the old S.
  function automatic int header_subbands(longint at);
    /*verilator no_inline_task*/
    while (header_write_edge.size() > 0 && header_write_edge[0] + HeaderConfigDelay <= at) begin
      void'(header_write_edge.pop_front());
      header_nprb = header_write_nprb.pop_front();
    end
    return subband_count(header_nprb);
  endfunction

  function automatic void wt_parse(longint at, logic [63:0] data, logic last);
    /*verilator no_inline_task*/
    int subbands;
    int next_slot;
    subbands = header_subbands(at);
    next_slot = slot_active ^ 1;
    if (rx_dropping) begin
      rx_dropping = !last;
      return;
    end
    if (rx_kind == 0) begin
      if (data[63:60] == 4'd1) begin
        rx_kind = 1;
        rx_beam = int'(data[4:0]);
      end else if (data[63:60] == 4'd2 && int'(data[5:0]) < subbands) begin
        rx_kind = 2;
        rx_subband = int'(data[5:0]);
        rx_beam = int'(data[12:8]);
        rx_exponent = int'(data[19:16]);
      end else begin
        count_event(CntWt, at);
        rx_dropping = !last;
        return;
      end
      rx_beats = 0;
      if (last) begin
        count_event(CntWt, at);
        rx_kind = 0;
      end
      if (trace) $display("trace %0d: weight packet type %0d", at, rx_kind);
      return;
    end
    if (rx_kind == 1) begin
      int port;
      port = rx_beats / 2;
      if (rx_beats % 2 == 0) begin
        rx_half = data[47:0];
        if (last) beam_known[rx_beam][port] = 1'b0;
      end else begin
        beam_w[rx_beam][port][0] = rx_half[23:0];
        beam_w[rx_beam][port][1] = rx_half[47:24];
        beam_w[rx_beam][port][2] = data[23:0];
        beam_w[rx_beam][port][3] = data[47:24];
        beam_known[rx_beam][port] = !(last && rx_beats != 15);
        log_row(at, 1'b1, rx_beam, port, 0);
      end
    end else begin
      int port;
      port = rx_beats;
      for (int l = 0; l < Layers; l++) begin
        int w_i;
        int w_q;
        w_i = reconstruct(sext(longint'(beam_w[rx_beam][port][l][11:0]), 12),
                          int'(data[12*l+:6]), rx_exponent);
        w_q = reconstruct(sext(longint'(beam_w[rx_beam][port][l][23:12]), 12),
                          int'(data[12*l+6+:6]), rx_exponent);
        slot_w[next_slot][rx_subband][port][l] = {w_q[11:0], w_i[11:0]};
      end
      slot_known[next_slot][rx_subband][port] = beam_known[rx_beam][port] && !(last && rx_beats != 7);
      log_row(at, 1'b0, rx_subband, port, next_slot);
      row_edge = at;
    end
    rx_beats++;
    if (last && rx_beats != (rx_kind == 1 ? 16 : 8)) begin
      count_event(CntWt, at);
      rx_kind = 0;
      return;
    end
    if (rx_beats != (rx_kind == 1 ? 16 : 8)) return;
    if (!last) begin
      count_event(CntWt, at);
      rx_dropping = 1'b1;
    end
    if (rx_kind == 2) begin
      bit was_full;
      logic [35:0] need;
      was_full = mask_full;
      mask[rx_subband] = 1'b1;
      need = (36'd1 << mask_subbands) - 1;
      mask_full = (mask & need) == need;
      if (mask_full && !was_full) begin
        complete_edge = at;
        full_rise_edge = at + FullDelay;
        full_fall_edge = Forever;
        hold_edge = at;
      end
    end
    rx_kind = 0;
  endfunction

  function automatic void wt_accept(longint at, logic [63:0] data, logic last);
    /*verilator no_inline_task*/
    wt_parse(at, data, last);
    if (hold_waits && last) begin
      hold_waits = 1'b0;
      hold_from(at);
    end
  endfunction

  // strobe sampled on a div2 edge while the block runs
  function automatic void strobe_event(longint at);
    /*verilator no_inline_task*/
    count_event(CntSymbols, at);
    if (!(armed && arm_edge < at)) return;
    armed = 1'b0;
    arm_clear_edge = at;
    if (full_visible(at) && full_on_edge(at + 2) && !swap_pending && flip_state == 0) begin
      swap_pending = 1'b1;
      pending_edge = at;
    end else begin
      count_event(CntSwap, at);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Grid port model and egress prediction

  typedef struct {
    logic [127:0] data;
    logic last;
    logic [7:0] user;
    bit known;
    int frame;
    int section;
  } beat_t;
  beat_t exp_q[$];

  bit gf_open;
  int gf_len;
  int gf_nprb;
  int gf_shift;
  int gf_subbands;
  int gf_index;
  int gf_slot;
  int gf_id;
  logic [127:0] sec_tone[SectionTones];
  bit sec_mute[SectionTones];
  int frame_count;
  longint frame_grid_edge[int];
  longint frame_egress_edge[int];
  int frame_slot_of[int];
  int frame_nprb_of[int];

  // weights of one tone and port in the open frame's slot; 0 when a row is not known
  function automatic bit tone_weights(int tone, int port, output logic [3:0][23:0] w);
    /*verilator no_inline_task*/
    int low_sb;
    int high_sb;
    int frac;
    if (tone < 48) begin
      low_sb = 0;
      high_sb = 0;
      frac = -1;
    end else if ((tone - 48) / 96 + 1 > gf_subbands - 1) begin
      low_sb = gf_subbands - 1;
      high_sb = low_sb;
      frac = -1;
    end else begin
      low_sb = (tone - 48) / 96;
      high_sb = low_sb + 1;
      frac = interp_frac((tone - 48) % 96);
    end
    for (int l = 0; l < Layers; l++) begin
      logic [23:0] lo;
      logic [23:0] hi;
      lo = slot_w[gf_slot][low_sb][port][l];
      hi = slot_w[gf_slot][high_sb][port][l];
      if (frac < 0) begin
        w[l] = lo;
      end else begin
        int w_i;
        int w_q;
        w_i = interp(sext(longint'(lo[11:0]), 12), sext(longint'(hi[11:0]), 12), frac);
        w_q = interp(sext(longint'(lo[23:12]), 12), sext(longint'(hi[23:12]), 12), frac);
        w[l] = {w_q[11:0], w_i[11:0]};
      end
    end
    return slot_known[gf_slot][low_sb][port] && slot_known[gf_slot][high_sb][port];
  endfunction

  function automatic void compute_section(int subband);
    /*verilator no_inline_task*/
    int words;
    logic [7:0] flags;
    words = section_words(gf_nprb, subband);
    flags = {1'b0, 1'(gf_slot), 1'(words < 24), 1'(subband == gf_subbands - 1), 1'(subband == 0), 3'd0};
    for (int port = 0; port < Ports; port++) begin
      for (int g = 0; g < words; g++) begin
        beat_t b;
        b.data = '0;
        b.known = 1'b1;
        b.last = g == words - 1;
        b.user = flags | 8'(port);
        b.frame = gf_id;
        b.section = subband;
        for (int j = 0; j < 4; j++) begin
          int local_tone;
          logic [3:0][23:0] w;
          bit clipped;
          local_tone = 4 * g + j;
          if (!tone_weights(SectionTones * subband + local_tone, port, w)) b.known = 1'b0;
          if (!sec_mute[local_tone]) b.data[32*j+:32] = precode(sec_tone[local_tone], w, gf_shift, clipped);
        end
        exp_q.push_back(b);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // ERR_SAT model

  // A tone's clipped samples count on some edge after it is accepted and before the first word
  // of its section leaves, or not at all when a reset cuts the frame first. A read at edge e sees
  // sat_base plus the samples counted on edges from sat_base_edge up to e - 1.
  typedef struct {
    longint accepted;
    int frame;
    int section;
    int tone;
    int low;
    int high;
  } sat_tone_t;
  sat_tone_t sat_tones[$];
  int sat_base;
  longint sat_base_edge;
  int sat_folded_low;
  int sat_folded_high;
  bit sat_resync;
  longint sat_resync_after;
  longint sat_sure[longint];
  longint sat_cut[int];
  int frame_clip_low[int];
  int frame_clip_high[int];
  longint sat_reference_total;
  int sat_frame_ends;
  int sat_frames_checked;
  int sat_frame_reads;
  int snap_sat_low;
  int snap_sat_high;

  function automatic longint sat_key(int frame, int section);
    /*verilator no_inline_task*/
    return longint'(frame) * 64 + longint'(section);
  endfunction

  // samples of one tone that sat16 clips; a port with unknown weights may clip or not
  function automatic void tone_clips(logic [127:0] data, int tone, output int low, output int high);
    /*verilator no_inline_task*/
    low = 0;
    high = 0;
    for (int port = 0; port < Ports; port++) begin
      logic [3:0][23:0] w;
      logic [31:0] y;
      bit known;
      bit clipped;
      known = tone_weights(tone, port, w);
      y = precode(data, w, gf_shift, clipped);
      if (!known) high++;
      else if (clipped) begin
        low++;
        high++;
      end
    end
  endfunction

  function automatic void sat_accept_tone(longint at, logic [127:0] data, int tone);
    /*verilator no_inline_task*/
    sat_tone_t e;
    tone_clips(data, tone, e.low, e.high);
    frame_clip_low[gf_id] += e.low;
    frame_clip_high[gf_id] += e.high;
    sat_reference_total += e.low;
    if (e.high == 0) return;
    e.accepted = at;
    e.frame = gf_id;
    e.section = tone / SectionTones;
    e.tone = tone % SectionTones;
    sat_tones.push_back(e);
  endfunction

  // the open section counted again after its slot changed
  function automatic void sat_recount_open_section();
    /*verilator no_inline_task*/
    int section;
    section = gf_index / SectionTones;
    foreach (sat_tones[i]) begin
      if (sat_tones[i].frame == gf_id && sat_tones[i].section == section) begin
        frame_clip_low[gf_id] -= sat_tones[i].low;
        frame_clip_high[gf_id] -= sat_tones[i].high;
        sat_reference_total -= sat_tones[i].low;
        tone_clips(sec_tone[sat_tones[i].tone], SectionTones * section + sat_tones[i].tone, sat_tones[i].low,
                   sat_tones[i].high);
        frame_clip_low[gf_id] += sat_tones[i].low;
        frame_clip_high[gf_id] += sat_tones[i].high;
        sat_reference_total += sat_tones[i].low;
      end
    end
  endfunction

  // last edge on which the tone's samples can count
  function automatic longint sat_window_end(sat_tone_t e);
    /*verilator no_inline_task*/
    longint key;
    longint last;
    key = sat_key(e.frame, e.section);
    last = Forever;
    if (sat_sure.exists(key)) last = sat_sure[key] - 1;
    if (sat_cut.exists(e.frame) && sat_cut[e.frame] < last) last = sat_cut[e.frame];
    return last;
  endfunction

  function automatic void sat_bounds(longint at, output int low, output int high);
    /*verilator no_inline_task*/
    low = sat_base + sat_folded_low;
    high = sat_base + sat_folded_high;
    foreach (sat_tones[i]) begin
      longint key;
      bit sure;
      key = sat_key(sat_tones[i].frame, sat_tones[i].section);
      sure = sat_sure.exists(key) && sat_sure[key] <= at;
      if (sure && sat_tones[i].accepted >= sat_base_edge - 1) low += sat_tones[i].low;
      if (sat_tones[i].accepted < at - 1 && sat_window_end(sat_tones[i]) >= sat_base_edge) high += sat_tones[i].high;
    end
    if (low > CounterMax) low = CounterMax;
    if (high > CounterMax) high = CounterMax;
  endfunction

  // tones that every later read must include are summed up, and tones that none can see dropped
  function automatic void sat_fold(longint at);
    /*verilator no_inline_task*/
    sat_tone_t kept[$];
    foreach (sat_tones[i]) begin
      longint key;
      key = sat_key(sat_tones[i].frame, sat_tones[i].section);
      if (sat_sure.exists(key) && sat_sure[key] <= at && sat_tones[i].accepted >= sat_base_edge - 1) begin
        sat_folded_low += sat_tones[i].low;
        sat_folded_high += sat_tones[i].high;
      end else if (sat_window_end(sat_tones[i]) >= sat_base_edge) begin
        kept.push_back(sat_tones[i]);
      end
    end
    sat_tones = kept;
    if (sat_folded_low > CounterMax) sat_folded_low = CounterMax;
    if (sat_folded_high > CounterMax) sat_folded_high = CounterMax;
  endfunction

  function automatic void sat_rebase(int value, longint from_edge);
    /*verilator no_inline_task*/
    sat_base = value;
    sat_base_edge = from_edge;
    sat_folded_low = 0;
    sat_folded_high = 0;
    sat_fold(from_edge);
  endfunction

  // every frame in flight when a reset begins is cut
  function automatic void sat_cut_in_flight(longint r_start);
    /*verilator no_inline_task*/
    foreach (sat_tones[i]) if (!sat_cut.exists(sat_tones[i].frame)) sat_cut[sat_tones[i].frame] = r_start;
    sat_resync = 1'b1;
    sat_resync_after = r_start;
  endfunction

  function automatic void grid_accept(longint at, logic [127:0] data, logic sos, logic mute, logic last);
    /*verilator no_inline_task*/
    if (!gf_open) begin
      if (!sos) begin
        if (trace) $display("trace %0d: tone dropped", at);
        count_event(CntDrop, at);
        return;
      end
      if (trace) $display("trace %0d: frame %0d opened", at, frame_count);
      gf_open = 1'b1;
      gf_nprb = reg_nprb;
      gf_shift = reg_shift;
      gf_len = 12 * gf_nprb;
      gf_subbands = subband_count(gf_nprb);
      gf_index = 0;
      gf_id = frame_count;
      frame_count++;
      if (swap_pending && at >= pending_edge + 4) begin
        swap_pending = 1'b0;
        slot_active ^= 1;
        flip_state = 1;
        tag_frame = gf_id;
        clear_mask();
      end
      gf_slot = slot_active;
      frame_grid_edge[gf_id] = at;
      frame_slot_of[gf_id] = gf_slot;
      frame_nprb_of[gf_id] = gf_nprb;
      frame_clip_low[gf_id] = 0;
      frame_clip_high[gf_id] = 0;
    end else if (sos) begin
      count_event(CntGrid, at);
    end
    if (last != (gf_index == gf_len - 1)) count_event(CntGrid, at);
    sec_tone[gf_index % SectionTones] = data;
    sec_mute[gf_index % SectionTones] = mute;
    if (!mute) sat_accept_tone(at, data, gf_index);
    gf_index++;
    if (gf_index % SectionTones == 0 || gf_index == gf_len) compute_section((gf_index - 1) / SectionTones);
    if (gf_index == gf_len) gf_open = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Case data from the reference model

  logic [31:0] case_cfg[0:255];
  logic [64:0] case_wt[0:4095];
  logic [31:0] case_digest[0:4095];
  logic [139:0] case_words[0:255];
  string case_dir;
  bit case_on;
  int case_base;
  int case_frames;
  int case_digests;
  int case_word_count;
  int case_digest_index;
  int case_word_index;
  logic [31:0] case_hash;

  // ---------------------------------------------------------------------------
  // Sources and sink

  typedef struct {
    logic [127:0] data;
    logic sos;
    logic mute;
    logic last;
  } tone_t;
  tone_t grid_q[$];
  int grid_gap;
  bit grid_hold;
  longint grid_start_edge;
  bit grid_fire;
  bit grid_abandon;
  logic [31:0] tone_state;

  typedef struct {
    logic [63:0] data;
    logic last;
  } wbeat_t;
  wbeat_t wt_q[$];
  int wt_gap;
  bit wt_hold;
  bit wt_pause;
  longint wt_start_edge;
  bit wt_fire;
  bit wt_abandon;

  int eg_ready_pct;
  int eg_force;

  bit strobe_plan[longint];

  // the neighbours drive each port a little after the edge of its own clock
  always @(posedge clk_div4_nb) begin : div4_drivers
    #(drive_ns);
    if (grid_fire && grid_q.size() > 0) void'(grid_q.pop_front());
    if (grid_fire) s_grid_tvalid = 1'b0;
    if (grid_abandon) begin
      grid_q.delete();
      s_grid_tvalid = 1'b0;
      grid_abandon = 1'b0;
    end
    if (!s_grid_tvalid && !grid_hold && cyc >= grid_start_edge && grid_q.size() > 0 && !chance(grid_gap)) begin
      s_grid_tvalid = 1'b1;
      s_grid_tdata = grid_q[0].data;
      s_grid_tuser = {grid_q[0].mute, grid_q[0].sos};
      s_grid_tlast = grid_q[0].last;
    end
    grid_fire = 1'b0;
    if (eg_force >= 0) m_egress_tready = 1'(eg_force);
    else m_egress_tready = chance(eg_ready_pct);
  end

  always @(posedge clk_div2_nb) begin : div2_drivers
    #(drive_ns);
    if (wt_fire && wt_q.size() > 0) void'(wt_q.pop_front());
    if (wt_fire) s_wt_tvalid = 1'b0;
    if (wt_abandon) begin
      wt_q.delete();
      s_wt_tvalid = 1'b0;
      wt_abandon = 1'b0;
    end
    if (!s_wt_tvalid && !wt_hold && cyc >= wt_start_edge && wt_q.size() > 0 && !chance(wt_gap)) begin
      s_wt_tvalid = 1'b1;
      s_wt_tdata = wt_q[0].data;
      s_wt_tlast = wt_q[0].last;
    end
    wt_fire = 1'b0;
    symbol_strobe = strobe_plan.exists(cyc + 2);
    if (strobe_plan.exists(cyc)) strobe_plan.delete(cyc);
  end

  // ---------------------------------------------------------------------------
  // Reset, stop and egress state seen by the monitors

  bit ever_reset;
  bit rst_prev;
  longint rst_assert_edge;
  longint rst_release_edge;
  int rst_count;
  longint first_grid_fire;
  longint first_wt_fire;
  longint first_ar_fire;

  bit sr_active;
  logic [2:0] sr_bits;
  longint sr_w;
  bit sr_grid_wait;
  bit sr_wt_wait;
  int sr_grid_run;
  int sr_wt_run;
  longint sr_end;
  longint sr_end_grid;
  longint sr_end_wt;
  longint sr_rise_wt;
  bit sr_strict;
  longint grid_low_since;
  longint wt_low_since;
  longint sr_first_grid;
  longint sr_first_wt;
  typedef struct {
    logic [2:0] bits;
    longint w;
    longint end_edge;
  } sr_record_t;
  sr_record_t sr_history[$];

  longint stop_req_edge;
  longint stop_req_fall_edge;
  longint ack_rise_edge;
  longint ack_fall_edge;
  bit ack_prev;
  bit stop_req_prev;
  bit stop_window;
  int stop_strobes;

  bit eg_pending;
  longint eg_offer_start;
  longint eg_new_offers[$];
  logic [127:0] eg_prev_data;
  logic eg_prev_last;
  logic [7:0] eg_prev_user;
  bit eg_packet_open;
  int eg_open_port;
  longint eg_words;
  longint eg_beat_edges[$];

  // previous sample of every output, for the clock-domain check
  logic [127:0] prev_div4_bus;
  logic [11:0] prev_div4_ctl;
  logic [40:0] prev_div2_bus;

  // AXI4-Lite monitor state
  longint aw_both_since;
  bit w_lenient;
  bit aw_outstanding;
  longint aw_fire_edge;
  logic [1:0] exp_bresp;
  logic [11:0] w_addr_seen;
  longint ar_since;
  bit r_lenient;
  bit ar_outstanding;
  longint ar_fire_edge;
  logic [11:0] ar_addr_seen;
  logic [31:0] snap_value;
  logic [31:0] snap_care;
  bit snap_swap_window;
  int snap_old_active;
  logic [31:0] status_expect;
  logic [31:0] status_care;
  bit last_b_valid;
  logic [1:0] last_b_resp;
  bit last_r_valid;
  logic [31:0] last_r_data;
  logic [1:0] last_r_resp;

  function automatic void model_rst_n(longint at);
    /*verilator no_inline_task*/
    reg_nprb = 273;
    reg_shift = 11;
    header_nprb = reg_nprb;
    header_write_edge.delete();
    header_write_nprb.delete();
    armed = 1'b0;
    arm_edge = Never;
    arm_clear_edge = Never;
    cnt_events.delete();
    for (int c = 0; c < Counters; c++) begin
      cnt_clear[c] = at;
      cnt_bias[c] = 0;
    end
    slot_active = 0;
    flip_state = 0;
    swap_pending = 1'b0;
    pending_edge = Never;
    mask_subbands = subband_count(reg_nprb);
    judge_edge.delete();
    judge_subbands.delete();
    row_edge = Never;
    clear_mask();
    forget_rows_in_flight(at);
    wt_receiver_reset();
    gf_open = 1'b0;
    exp_q.delete();
    sat_tones.delete();
    sat_rebase(0, at);
    sat_resync = 1'b0;
    sat_frame_ends = 0;
    eg_packet_open = 1'b0;
    eg_pending = 1'b0;
    sr_active = 1'b0;
    sr_grid_wait = 1'b0;
    sr_wt_wait = 1'b0;
    aw_both_since = Never;
    ar_since = Never;
    aw_outstanding = 1'b0;
    ar_outstanding = 1'b0;
    last_b_valid = 1'b0;
    last_r_valid = 1'b0;
    w_lenient = 1'b1;
    r_lenient = 1'b1;
    stop_window = 1'b0;
  endfunction

  function automatic void forget_counts(int counter, longint from);
    /*verilator no_inline_task*/
    foreach (cnt_events[i]) if (cnt_events[i].counter == counter && cnt_events[i].at >= from) cnt_events[i].maybe = 1'b1;
  endfunction

  function automatic void apply_grid_reset(longint r_start, longint r_end);
    /*verilator no_inline_task*/
    forget_counts(CntDrop, r_start);
    forget_counts(CntGrid, r_start);
    foreach (eg_new_offers[i]) begin
      if (eg_new_offers[i] >= r_start + 4 && eg_new_offers[i] <= r_end)
        fail($sformatf("m_egress_tvalid rose at %0d inside soft reset %03b (%0d to %0d)", eg_new_offers[i], sr_bits,
                       r_start, r_end));
    end
    gf_open = 1'b0;
    if (eg_pending && eg_offer_start <= r_start && exp_q.size() > 0) begin
      beat_t keep;
      keep = exp_q[0];
      exp_q.delete();
      exp_q.push_back(keep);
      if (!keep.last) begin
        beat_t abort_beat;
        abort_beat.data = '0;
        abort_beat.last = 1'b1;
        abort_beat.user = 8'h80 | 8'(keep.user[2:0]);
        abort_beat.known = 1'b1;
        abort_beat.frame = -1;
        abort_beat.section = -1;
        exp_q.push_back(abort_beat);
      end
    end else begin
      exp_q.delete();
      if (eg_packet_open) begin
        beat_t abort_beat;
        abort_beat.data = '0;
        abort_beat.last = 1'b1;
        abort_beat.user = 8'h80 | 8'(eg_open_port);
        abort_beat.known = 1'b1;
        abort_beat.frame = -1;
        abort_beat.section = -1;
        exp_q.push_back(abort_beat);
      end
    end
    sat_cut_in_flight(r_start);
    if (flip_state == 1) note("grid reset while a flip is still unconfirmed");
    swap_pending = 1'b0;
    armed = 1'b0;
  endfunction

  function automatic void apply_wt_reset(longint r_start);
    /*verilator no_inline_task*/
    // A swap whose tag is still in the ring is pending until the array reaches its frame, so this
    // reset drops it and the tagged frame keeps the old slot. The test sets tag_held only while it
    // holds the array off that frame.
    if (flip_state == 1 && tag_held) begin
      slot_active ^= 1;
      flip_state = 0;
      frame_slot_of[tag_frame] = slot_active;
      if (gf_open && gf_id == tag_frame) begin
        gf_slot = slot_active;
        sat_recount_open_section();
      end
    end else if (flip_state == 1) begin
      note("weight path reset while a flip is still unconfirmed");
    end
    forget_counts(CntWt, r_start);
    wt_receiver_reset();
    forget_rows_in_flight(r_start);
    clear_mask();
    swap_pending = 1'b0;
    armed = 1'b0;
  endfunction

  function automatic void soft_reset_write(logic [2:0] bits, longint at);
    /*verilator no_inline_task*/
    logic [2:0] fresh;
    fresh = bits & ~(sr_active ? sr_bits : 3'b000);
    if (fresh == 3'b000) return;
    if (sr_active) begin
      fail("bench: a second soft reset was started while one is running");
      return;
    end
    sr_active = 1'b1;
    sr_bits = fresh;
    sr_w = at;
    if (trace) $display("trace %0d: SOFT_RESET %03b written", at, fresh);
    sr_grid_wait = fresh[0] | fresh[2];
    sr_wt_wait = fresh[0] | fresh[1];
    sr_grid_run = 0;
    sr_wt_run = 0;
    sr_end = Never;
    sr_end_grid = Never;
    sr_end_wt = Never;
  endfunction

  function automatic void soft_reset_finish();
    /*verilator no_inline_task*/
    sr_record_t r;
    if (sr_grid_wait || sr_wt_wait) return;
    if (sr_end_grid != Never && sr_end_wt != Never && sr_end_grid != sr_end_wt)
      fail($sformatf("soft reset ends at %0d on the grid port but at %0d on the weight port", sr_end_grid, sr_end_wt));
    sr_end = sr_end_grid != Never ? sr_end_grid : sr_end_wt;
    r.bits = sr_bits;
    r.w = sr_w;
    r.end_edge = sr_end;
    sr_history.push_back(r);
    sr_active = 1'b0;
  endfunction

  function automatic void reg_write(logic [11:0] addr, logic [31:0] data, longint at, output logic [1:0] resp);
    /*verilator no_inline_task*/
    int counter;
    resp = 2'b00;
    // samples added on the clear's own edge are lost
    if (addr == AddrErrSat) begin
      sat_rebase(0, at + 1);
      return;
    end
    counter = counter_of(addr);
    if (counter >= 0) begin
      clear_counter(counter, at);
      return;
    end
    case (addr)
      AddrId, AddrStatus: ;
      AddrConfig: begin
        if (data[8:0] >= 9'd1 && data[8:0] <= 9'd288) begin
          judge_edge.push_back(at + ConfigJudgeDelay);
          judge_subbands.push_back(subband_count(int'(data[8:0])));
          header_write_edge.push_back(at);
          header_write_nprb.push_back(int'(data[8:0]));
          reg_nprb = int'(data[8:0]);
          reg_shift = int'(data[19:16]);
        end else begin
          resp = 2'b10;
        end
      end
      // A strobe and a read on this edge have already taken the arm from before it. An arm
      // written from a SOFT_RESET write until that reset ends is lost.
      AddrSwap: begin
        bit lost;
        lost = 1'b0;
        if (sr_active) lost = at < soft_reset_end(soft_reset_start(sr_w));
        if (data[0] && !armed && !lost) begin
          armed = 1'b1;
          arm_edge = at;
        end else if (data[1] && !data[0]) begin
          armed = 1'b0;
        end
      end
      AddrSoftReset: soft_reset_write(data[2:0], at);
      default: resp = 2'b10;
    endcase
  endfunction

  // values of state registers as the read sees them on its address edge
  function automatic void snapshot_read(logic [11:0] addr, longint at);
    /*verilator no_inline_task*/
    snap_care = 32'hFFFF_FFFF;
    snap_value = 32'h0;
    snap_swap_window = 1'b0;
    case (addr)
      AddrConfig: snap_value = {12'd0, 4'(reg_shift), 7'd0, 9'(reg_nprb)};
      AddrSwap: begin
        bit armed_now;
        bit pending_now;
        bit full_now;
        armed_now = armed && arm_edge < at;
        pending_now = swap_pending || flip_state == 1;
        full_now = full_visible(at) || flip_state == 1;
        snap_value = {28'd0, 1'(full_now), 1'(slot_active), 1'(pending_now), 1'(armed_now)};
        if (at - arm_clear_edge <= 4 && at >= arm_clear_edge) snap_care[0] = 1'b0;
        if (swap_pending && at - pending_edge <= 4) snap_care[1] = 1'b0;
        if (flip_state == 1) begin
          snap_swap_window = 1'b1;
          snap_old_active = slot_active ^ 1;
          snap_care[3:1] = 3'b000;
        end
        if (sr_active || (sr_history.size() > 0 && at <= sr_history[$].end_edge + 12)) begin
          snap_care[0] = 1'b0;
          snap_care[1] = 1'b0;
          snap_care[3] = 1'b0;
        end
      end
      AddrStatus: begin
        snap_value = status_expect;
        snap_care = status_care | 32'hFFFF_FFF8;
      end
      AddrErrSat: begin
        sat_bounds(at, snap_sat_low, snap_sat_high);
        sat_fold(at);
      end
      default: ;
    endcase
  endfunction

  function automatic void check_read(logic [11:0] addr, longint at, logic [31:0] value, logic [1:0] resp);
    /*verilator no_inline_task*/
    int counter;
    if (addr == AddrErrSat) begin
      if (resp != 2'b00) fail($sformatf("read of ERR_SAT gave response %0d", resp));
      if (value[31:16] != 16'd0) fail($sformatf("ERR_SAT has upper bits set: 0x%08x", value));
      if (trace) $display("trace %0d: ERR_SAT reads %0d, expected %0d to %0d", at, value[15:0], snap_sat_low, snap_sat_high);
      // after a miss, or a read after a cut frame, the count read becomes the new base
      if (int'(value[15:0]) < snap_sat_low || int'(value[15:0]) > snap_sat_high) begin
        fail($sformatf("ERR_SAT reads %0d, expected %0d to %0d", value[15:0], snap_sat_low, snap_sat_high));
        if (sat_base_edge <= at) sat_rebase(int'(value[15:0]), at);
      end else if (sat_resync && at > sat_resync_after && sat_base_edge <= at) begin
        sat_rebase(int'(value[15:0]), at);
        sat_resync = 1'b0;
      end
      return;
    end
    counter = counter_of(addr);
    if (counter >= 0) begin
      int low;
      int high;
      bit ok;
      count_range(counter, at, low, high);
      low += cnt_bias[counter];
      high += cnt_bias[counter];
      if (resp != 2'b00) fail($sformatf("read of 0x%03x gave response %0d", addr, resp));
      if (value[31:16] != 16'd0) fail($sformatf("read of 0x%03x has upper bits set: 0x%08x", addr, value));
      if (counter == CntSymbols) begin
        ok = int'((int'(value[15:0]) - low) & 32'hFFFF) <= high - low;
      end else begin
        if (low > 65535) low = 65535;
        if (high > 65535) high = 65535;
        ok = int'(value[15:0]) >= low && int'(value[15:0]) <= high;
      end
      // after a miss we follow the design's count, so that each miss is reported once
      if (!ok) begin
        fail($sformatf("counter 0x%03x reads %0d, expected %0d to %0d", addr, value[15:0], low, high));
        cnt_bias[counter] += int'(value[15:0]) < low ? int'(value[15:0]) - low : int'(value[15:0]) - high;
      end
      return;
    end
    case (addr)
      AddrId: begin
        if (resp != 2'b00) fail("read of ID was not OKAY");
        if ((value & 32'hFFFF_FF0F) != 32'h4658_0003 || !(value[7:4] == 4'd3 || value[7:4] == 4'd4))
          fail($sformatf("ID reads 0x%08x", value));
      end
      AddrConfig, AddrStatus: begin
        if (resp != 2'b00) fail($sformatf("read of 0x%03x was not OKAY", addr));
        if ((value & snap_care) != (snap_value & snap_care))
          fail($sformatf("register 0x%03x reads 0x%08x, expected 0x%08x (mask 0x%08x)", addr, value, snap_value, snap_care));
      end
      AddrSwap: begin
        if (resp != 2'b00) fail("read of SWAP was not OKAY");
        if ((value & snap_care) != (snap_value & snap_care))
          fail($sformatf("SWAP reads 0x%x, expected 0x%x (mask 0x%x)", value, snap_value, snap_care));
        if (snap_swap_window) begin
          if (value[2] == 1'(snap_old_active)) begin
            if (!value[3] || !value[1]) fail($sformatf("SWAP reads 0x%x before the flip", value));
          end else begin
            // A read on the flip edge already shows the new ACTIVE, with FULL and PENDING from
            // before that edge.
            if (value[3] != value[1]) fail($sformatf("SWAP reads 0x%x after the flip", value));
            if (flip_state == 1 && !value[1]) flip_state = 0;
          end
        end
      end
      AddrSoftReset: begin
        logic [2:0] expect_bits;
        logic [2:0] care_bits;
        if (resp != 2'b00) fail("read of SOFT_RESET was not OKAY");
        if (value[31:3] != 0) fail($sformatf("SOFT_RESET reads 0x%08x", value));
        expect_bits = 3'b000;
        care_bits = 3'b111;
        for (int b = 0; b < 3; b++) begin
          longint w;
          longint end_edge;
          w = Never;
          end_edge = Never;
          foreach (sr_history[i]) if (sr_history[i].bits[b] && sr_history[i].w < at) begin
            w = sr_history[i].w;
            end_edge = sr_history[i].end_edge;
          end
          if (sr_active && sr_bits[b] && sr_w < at) begin
            w = sr_w;
            end_edge = Never;
          end
          if (w == Never) continue;
          if (end_edge == Never) begin
            if (at < w + 28) expect_bits[b] = 1'b1;
            else care_bits[b] = 1'b0;
          end else if (at <= end_edge - 4) begin
            expect_bits[b] = 1'b1;
          end else if (at < end_edge + 8) begin
            care_bits[b] = 1'b0;
          end
        end
        if ((value[2:0] & care_bits) != (expect_bits & care_bits))
          fail($sformatf("SOFT_RESET reads %03b, expected %03b (mask %03b)", value[2:0], expect_bits, care_bits));
      end
      default: begin
        if (resp != 2'b10) fail($sformatf("read of unmapped 0x%03x gave response %0d", addr, resp));
        if (value != 32'd0) fail($sformatf("read of unmapped 0x%03x returned 0x%08x", addr, value));
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Monitors, sampled just before each core edge

  function automatic bit in_rst_window(longint at);
    /*verilator no_inline_task*/
    if (!ever_reset) return 1'b0;
    if (at <= rst_assert_edge) return 1'b0;
    return rst_release_edge < rst_assert_edge || at <= rst_release_edge + ResetRelease;
  endfunction

  // From a random power-up state the outputs are judged once rst_n has been low for its
  // minimum length; later they must fall on the core edge after the one that samples it.
  function automatic bit rst_outputs_judged(longint at);
    /*verilator no_inline_task*/
    if (!in_rst_window(at)) return 1'b0;
    if (at <= rst_assert_edge + rst_entry_latency) return 1'b0;
    if (rst_count == 1 && (rst_release_edge < rst_assert_edge || at <= rst_release_edge)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void monitor_reset();
    /*verilator no_inline_task*/
    bit low;
    low = rst_n !== 1'b1;
    if (low && !rst_prev) begin
      ever_reset = 1'b1;
      rst_assert_edge = se;
      rst_count++;
      model_rst_n(se);
    end
    if (!low && rst_prev && ever_reset) begin
      rst_release_edge = se;
      first_grid_fire = Never;
      first_wt_fire = Never;
      first_ar_fire = Never;
    end
    rst_prev = low;
    // In mode shift the chains drive these outputs, and their last contents may show until
    // the first edge in mode func, as at the entry into rst_n.
    if (rst_outputs_judged(se) && test_mode !== 1'b1 && se > shift_end_edge + rst_entry_latency) begin
      if (s_grid_tready !== 1'b0 || m_egress_tvalid !== 1'b0 || s_wt_tready !== 1'b0 ||
          s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
          s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("VALID or READY high during rst_n or its release (grid %b egress %b wt %b aw %b w %b b %b ar %b r %b)",
                       s_grid_tready, m_egress_tvalid, s_wt_tready, s_axil_awready, s_axil_wready,
                       s_axil_bvalid, s_axil_arready, s_axil_rvalid));
    end
  endfunction

  function automatic void monitor_domains();
    /*verilator no_inline_task*/
    logic [127:0] div4_bus;
    logic [11:0] div4_ctl;
    logic [40:0] div2_bus;
    div4_bus = m_egress_tdata;
    div4_ctl = {s_grid_tready, m_egress_tvalid, m_egress_tlast, 1'b0, m_egress_tuser};
    div2_bus = {s_wt_tready, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                s_axil_rvalid, s_axil_rresp, s_axil_rdata};
    if (checks_on && ever_reset && !in_rst_window(se) && !in_rst_window(se - 1) && rst_n === 1'b1) begin
      if (!div4_edge && (div4_bus !== prev_div4_bus || div4_ctl !== prev_div4_ctl))
        fail("a clk_div4 output changed after a core edge that is no clk_div4 edge");
      if (!div2_edge && div2_bus !== prev_div2_bus)
        fail("a clk_div2 output changed after a core edge that is no clk_div2 edge");
      if (ack_prev && clk_stop_ack === 1'b1 && (div4_bus !== prev_div4_bus || div4_ctl !== prev_div4_ctl || div2_bus !== prev_div2_bus))
        fail("an output changed while the clocks are stopped");
    end
    prev_div4_bus = div4_bus;
    prev_div4_ctl = div4_ctl;
    prev_div2_bus = div2_bus;
  endfunction

  function automatic void monitor_stop();
    /*verilator no_inline_task*/
    bit req;
    bit ack;
    req = clk_stop_req === 1'b1;
    ack = clk_stop_ack === 1'b1;
    if (!ever_reset || rst_n !== 1'b1) begin
      ack_prev = ack;
      stop_req_prev = req;
      return;
    end
    if (req && !stop_req_prev) begin
      stop_req_edge = se;
      stop_window = 1'b1;
    end
    if (!req && stop_req_prev) stop_req_fall_edge = se;
    if (ack && !ack_prev) begin
      ack_rise_edge = se - 1;
      if (!req) fail("clk_stop_ack rose without a request");
      if (m_egress_tvalid || s_axil_bvalid || s_axil_rvalid)
        fail("clk_stop_ack rose while a VALID is still high");
    end
    if (!ack && ack_prev) begin
      ack_fall_edge = se - 1;
      if (req) fail("clk_stop_ack fell while the request is high");
      if (phase_of(ack_fall_edge) != 0) fail($sformatf("clocks resumed on a phase-%0d edge", phase_of(ack_fall_edge)));
      if (ack_fall_edge - stop_req_fall_edge > 12)
        fail($sformatf("clk_stop_ack fell %0d core cycles after the request", ack_fall_edge - stop_req_fall_edge));
      stopped_request.push_back(stop_req_edge);
      stopped_from.push_back(ack_rise_edge);
      stopped_to.push_back(ack_fall_edge);
      repeat (stop_strobes) begin
        count_event(CntStop, ack_fall_edge);
        count_event(CntSymbols, ack_fall_edge);
      end
      stop_strobes = 0;
    end
    if (stop_window && req && se > stop_req_edge + StopReadyLatency) begin
      if (s_grid_tready || s_wt_tready || s_axil_awready || s_axil_wready || s_axil_arready)
        fail("a READY is high during a clock stop");
    end
    if (ack) begin
      if (m_egress_tvalid || s_axil_bvalid || s_axil_rvalid || s_grid_tready || s_wt_tready ||
          s_axil_awready || s_axil_wready || s_axil_arready)
        fail("a VALID or READY is high while the clocks are stopped");
    end
    if (stop_window && !req && !ack && se > ack_fall_edge + 12 && ack_fall_edge > stop_req_edge) stop_window = 1'b0;
    ack_prev = ack;
    stop_req_prev = req;
  endfunction

  function automatic void monitor_soft_reset_div4();
    /*verilator no_inline_task*/
    bit timed_out;
    timed_out = 1'b0;
    if (!(sr_active && sr_grid_wait) || se <= sr_w) return;
    if (s_grid_tready !== 1'b1) begin
      sr_grid_run++;
    end else begin
      if (sr_grid_run >= SoftResetLength / 4) begin
        longint rise;
        longint r_end;
        longint r_start;
        rise = se - 4;
        r_start = soft_reset_start(sr_w);
        r_end = soft_reset_end(r_start);
        if (sr_grid_run != SoftResetLength / 4 && !stop_overlaps(r_start, rise)) begin
          if (sr_strict && grid_low_since > sr_w)
            fail($sformatf("s_grid_tready low for %0d clk_div4 cycles in a soft reset, expected %0d",
                           sr_grid_run, SoftResetLength / 4));
          else
            note($sformatf("s_grid_tready low for %0d clk_div4 cycles around a soft reset", sr_grid_run));
        end
        if (rise != r_end && stop_defers(r_end, rise))
          note($sformatf("s_grid_tready rose at %0d after the stop, the soft reset ended at %0d", rise, r_end));
        else if (rise != r_end)
          fail($sformatf("soft reset written at %0d ended at %0d on the grid port, expected from %0d to %0d",
                         sr_w, rise, r_start, r_end));
        apply_grid_reset(r_start, r_end);
        sr_first_grid = Never;
        sr_end_grid = r_end;
        sr_grid_wait = 1'b0;
        soft_reset_finish();
      end
      sr_grid_run = 0;
    end
    if (sr_grid_wait && !stop_window) timed_out = se > soft_reset_end(soft_reset_start(sr_w)) + 12;
    if (timed_out) begin
      fail($sformatf("no end of the soft reset written at %0d seen on s_grid_tready", sr_w));
      sr_grid_wait = 1'b0;
      soft_reset_finish();
    end
  endfunction

  function automatic void monitor_soft_reset_div2();
    /*verilator no_inline_task*/
    bit timed_out;
    timed_out = 1'b0;
    if (!(sr_active && sr_wt_wait) || se <= sr_w) return;
    if (s_wt_tready !== 1'b1) begin
      sr_wt_run++;
    end else begin
      if (sr_wt_run >= SoftResetLength / 2) begin
        longint rise;
        longint r_end;
        longint r_start;
        rise = se - 2;
        r_start = soft_reset_start(sr_w);
        r_end = soft_reset_end(r_start);
        if (rise != r_end && stop_defers(r_end, rise))
          note($sformatf("s_wt_tready rose at %0d after the stop, the soft reset ended at %0d", rise, r_end));
        else if (phase_of(rise) != 0)
          fail($sformatf("soft reset ended on a phase-%0d edge", phase_of(rise)));
        if (rise != r_end && !stop_defers(r_end, rise))
          fail($sformatf("soft reset written at %0d ended at %0d on the weight port, expected from %0d to %0d",
                         sr_w, rise, r_start, r_end));
        if (wt_low_since > sr_w && wt_low_since != r_start + 2)
          note($sformatf("s_wt_tready fell at %0d, before the reset from %0d", wt_low_since, r_start));
        apply_wt_reset(r_start);
        sr_first_wt = Never;
        if (sr_wt_run != SoftResetLength / 2)
          note($sformatf("s_wt_tready low for %0d clk_div2 cycles around a soft reset", sr_wt_run));
        sr_end_wt = r_end;
        sr_rise_wt = rise;
        sr_wt_wait = 1'b0;
        soft_reset_finish();
      end
      sr_wt_run = 0;
    end
    if (sr_wt_wait && !stop_window) timed_out = se > soft_reset_end(soft_reset_start(sr_w)) + 12;
    if (timed_out) begin
      fail($sformatf("no end of the soft reset written at %0d seen on s_wt_tready", sr_w));
      sr_wt_wait = 1'b0;
      soft_reset_finish();
    end
  endfunction

  function automatic void egress_accept(longint at);
    /*verilator no_inline_task*/
    beat_t b;
    if (exp_q.size() == 0) begin
      fail($sformatf("unexpected egress beat: user 0x%02x last %b data 0x%032x", m_egress_tuser, m_egress_tlast,
                     m_egress_tdata));
      return;
    end
    b = exp_q.pop_front();
    stat_beats++;
    if (b.known) stat_beats_data++;
    if (trace) $display("trace %0d: egress beat user %02x last %b frame %0d", at, m_egress_tuser, m_egress_tlast, b.frame);
    if (m_egress_tuser !== b.user || m_egress_tlast !== b.last || (b.known && m_egress_tdata !== b.data)) begin
      fail($sformatf("egress beat of frame %0d: got user 0x%02x last %b data 0x%032x, expected user 0x%02x last %b data 0x%032x%s",
                     b.frame, m_egress_tuser, m_egress_tlast, m_egress_tdata, b.user, b.last, b.data,
                     b.known ? "" : " (data not checked)"));
    end
    if (b.frame >= 0 && !frame_egress_edge.exists(b.frame)) frame_egress_edge[b.frame] = at;
    if (b.frame >= 0 && !sat_sure.exists(sat_key(b.frame, b.section))) sat_sure[sat_key(b.frame, b.section)] = at;
    if (b.frame >= 0 && b.last && b.user[4] && b.user[2:0] == 3'd7) sat_frame_ends++;
    if (b.frame >= 0 && flip_state == 1 && b.frame >= tag_frame) flip_state = 0;
    if (b.user[7]) count_event(CntAbort, eg_offer_start - 4);
    eg_packet_open = !m_egress_tlast;
    eg_open_port = int'(m_egress_tuser[2:0]);
    eg_words++;
    eg_beat_edges.push_back(at);
    if (case_on && b.frame >= case_base && b.frame < case_base + case_frames) begin
      for (int j = 0; j < 4; j++) case_hash = fnv_step(case_hash, m_egress_tdata[32*j+:32]);
      if (case_word_index < case_word_count) begin
        if (case_words[case_word_index] !== {m_egress_tuser, 3'd0, m_egress_tlast, m_egress_tdata})
          fail($sformatf("egress word %0d differs from the reference model: got %035x expected %035x",
                         case_word_index, {m_egress_tuser, 3'd0, m_egress_tlast, m_egress_tdata},
                         case_words[case_word_index]));
        case_word_index++;
      end
      if (m_egress_tlast) begin
        case_hash = fnv_step(case_hash, {23'd0, m_egress_tuser, m_egress_tlast});
        if (case_digest_index >= case_digests) fail("more egress packets than the reference model sends");
        else if (case_hash !== case_digest[case_digest_index])
          fail($sformatf("egress packet %0d differs from the reference model (digest %08x, expected %08x)",
                         case_digest_index, case_hash, case_digest[case_digest_index]));
        case_digest_index++;
        case_hash = FnvBasis;
      end
    end
  endfunction

  function automatic void monitor_egress();
    /*verilator no_inline_task*/
    bit valid;
    bit fire;
    valid = m_egress_tvalid === 1'b1;
    fire = valid && m_egress_tready;
    if (eg_pending && checks_on) begin
      if (!valid) fail("m_egress_tvalid fell before the beat was accepted");
      else if (m_egress_tdata !== eg_prev_data || m_egress_tlast !== eg_prev_last || m_egress_tuser !== eg_prev_user)
        fail("egress beat changed before it was accepted");
    end
    if (!valid && checks_on && (m_egress_tlast !== 1'b0 || m_egress_tuser !== 8'd0))
      fail("m_egress_tlast or m_egress_tuser is not 0 while m_egress_tvalid is low");
    if (valid && !eg_pending) begin
      eg_offer_start = se;
      eg_new_offers.push_back(se);
      while (eg_new_offers.size() > 0 && eg_new_offers[0] < se - 512) void'(eg_new_offers.pop_front());
    end
    if (fire && checks_on) egress_accept(se);
    eg_pending = valid && !fire;
    eg_prev_data = m_egress_tdata;
    eg_prev_last = m_egress_tlast;
    eg_prev_user = m_egress_tuser;
  endfunction

  function automatic void monitor_grid();
    /*verilator no_inline_task*/
    grid_fire = s_grid_tvalid && s_grid_tready === 1'b1;
    if (grid_fire && first_grid_fire == Never) first_grid_fire = se;
    if (grid_fire && sr_first_grid == Never) sr_first_grid = se;
    if (grid_fire && checks_on) grid_accept(se, s_grid_tdata, s_grid_tuser[0], s_grid_tuser[1], s_grid_tlast);
  endfunction

  // s_wt_tready and the beats of recent clk_div2 edges, with the packet state after each
  typedef struct {
    bit ready;
    bit fire;
    bit last;
    bit open;
  } wt_edge_t;
  wt_edge_t wt_log[longint];

  function automatic void log_wt_edge();
    /*verilator no_inline_task*/
    wt_edge_t e;
    longint oldest;
    e.ready = s_wt_tready === 1'b1;
    e.fire = wt_fire;
    e.last = wt_fire && s_wt_tlast;
    e.open = rx_kind != 0 || rx_dropping;
    wt_log[se] = e;
    while (wt_log.first(oldest) && oldest < se - 4096) wt_log.delete(oldest);
  endfunction

  function automatic void monitor_wt();
    /*verilator no_inline_task*/
    wt_fire = s_wt_tvalid && s_wt_tready === 1'b1;
    if (wt_fire && first_wt_fire == Never) first_wt_fire = se;
    if (wt_fire && sr_first_wt == Never) sr_first_wt = se;
    if (!checks_on) return;
    if (s_wt_tready === 1'b1 && flip_state == 0 && mask_full && se > hold_edge)
      fail("s_wt_tready is high while the next slot is full and not yet used");
    if (s_wt_tready === 1'b1 && flip_state == 0 && !mask_full && se <= release_edge)
      fail($sformatf("s_wt_tready is high before the hold follows the new S at %0d", release_edge));
    if (s_wt_tready === 1'b1 && flip_state == 1) flip_state = 0;
    if (wt_fire) wt_accept(se, s_wt_tdata, s_wt_tlast);
    log_wt_edge();

    // the sender stops at a packet boundary before it offers the next beat
    if (wt_pause && (wt_fire ? s_wt_tlast : !s_wt_tvalid && rx_kind == 0 && !rx_dropping)) begin
      wt_hold = 1'b1;
      wt_pause = 1'b0;
    end
  endfunction

  function automatic void monitor_strobe();
    /*verilator no_inline_task*/
    if (symbol_strobe !== 1'b1 || !checks_on) return;
    if (clk_stop_ack === 1'b1) begin
      stop_strobes++;
      return;
    end
    strobe_event(se);
  endfunction

  function automatic bit axil_timed();
    /*verilator no_inline_task*/
    return !stop_window && !in_rst_window(se) && !in_rst_window(se - 8);
  endfunction

  function automatic void monitor_axil_address();
    /*verilator no_inline_task*/
    bit ar_fire;
    ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
    if (!axil_timed()) r_lenient = 1'b1;
    else if (!ar_outstanding && ar_since == Never && !s_axil_arvalid) r_lenient = 1'b0;
    if (checks_on && !r_lenient && !ar_outstanding) begin
      bit expected;
      expected = ar_since != Never && se == ar_since + 2;
      if (s_axil_arready !== expected)
        fail($sformatf("s_axil_arready is %b, expected %b (ARVALID since %0d)", s_axil_arready, expected, ar_since));
    end
    if (ar_outstanding && s_axil_arready === 1'b1) fail("s_axil_arready high while a read is outstanding");
    if (s_axil_arvalid && ar_since == Never) ar_since = se;
    if (ar_fire) begin
      if (first_ar_fire == Never) first_ar_fire = se;
      ar_outstanding = 1'b1;
      ar_fire_edge = se;
      ar_addr_seen = s_axil_araddr;
      snapshot_read(s_axil_araddr, se);
      ar_since = Never;
    end
  endfunction

  function automatic void monitor_axil_rest();
    /*verilator no_inline_task*/
    bit aw_fire;
    bit w_fire;
    aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
    w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
    if (!axil_timed()) w_lenient = 1'b1;
    else if (!aw_outstanding && aw_both_since == Never && !s_axil_awvalid && !s_axil_wvalid) w_lenient = 1'b0;
    if (checks_on) begin
      if (s_axil_awready !== s_axil_wready) fail("s_axil_awready and s_axil_wready differ");
      if (!w_lenient && !aw_outstanding) begin
        bit expected;
        expected = aw_both_since != Never && se == aw_both_since + 2;
        if (s_axil_awready !== expected)
          fail($sformatf("s_axil_awready is %b, expected %b (both VALIDs since %0d)", s_axil_awready, expected,
                         aw_both_since));
      end
      if (aw_outstanding && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1))
        fail("write READY high while a write is outstanding");
    end
    if (s_axil_awvalid && s_axil_wvalid && aw_both_since == Never) aw_both_since = se;
    if (aw_fire && w_fire) begin
      reg_write(s_axil_awaddr, s_axil_wdata, se, exp_bresp);
      w_addr_seen = s_axil_awaddr;
      aw_outstanding = 1'b1;
      aw_fire_edge = se;
      aw_both_since = Never;
    end else if (aw_fire || w_fire) begin
      fail("write address and data accepted on different edges");
    end
    // responses read 0 while their VALID is low
    if (checks_on && s_axil_bvalid !== 1'b1 && s_axil_bresp !== 2'd0)
      fail("s_axil_bresp is not 0 while s_axil_bvalid is low");
    if (checks_on && s_axil_rvalid !== 1'b1 && s_axil_rresp !== 2'd0)
      fail("s_axil_rresp is not 0 while s_axil_rvalid is low");
    // write response
    if (last_b_valid && checks_on && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== last_b_resp))
      fail("write response changed before it was accepted");
    if (s_axil_bvalid === 1'b1) begin
      if (checks_on && !aw_outstanding) fail("s_axil_bvalid without a write");
    end else if (checks_on && aw_outstanding && !w_lenient && se == aw_fire_edge + 2) begin
      fail("s_axil_bvalid did not follow in the cycle after the write was accepted");
    end
    last_b_valid = s_axil_bvalid === 1'b1 && !s_axil_bready;
    last_b_resp = s_axil_bresp;
    if (s_axil_bvalid === 1'b1 && s_axil_bready && aw_outstanding) begin
      if (s_axil_bresp !== exp_bresp)
        fail($sformatf("write of 0x%03x gave response %0d, expected %0d", w_addr_seen, s_axil_bresp, exp_bresp));
      if (!w_lenient) stat_writes_timed++;
      aw_outstanding = 1'b0;
      w_lenient = 1'b0;
    end
    // read data
    if (last_r_valid && checks_on && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== last_r_data || s_axil_rresp !== last_r_resp))
      fail("read data changed before it was accepted");
    if (s_axil_rvalid === 1'b1) begin
      if (checks_on && !ar_outstanding) fail("s_axil_rvalid without a read");
    end else if (checks_on && ar_outstanding && !r_lenient && se == ar_fire_edge + 2) begin
      fail("s_axil_rvalid did not follow in the cycle after the read address");
    end
    last_r_valid = s_axil_rvalid === 1'b1 && !s_axil_rready;
    last_r_data = s_axil_rdata;
    last_r_resp = s_axil_rresp;
    if (s_axil_rvalid === 1'b1 && s_axil_rready && ar_outstanding) begin
      if (checks_on) check_read(ar_addr_seen, ar_fire_edge, s_axil_rdata, s_axil_rresp);
      stat_reads++;
      if (!r_lenient) stat_reads_timed++;
      ar_outstanding = 1'b0;
      r_lenient = 1'b0;
    end
  endfunction

  bit trace_grid_ready;
  bit trace_wt_ready;
  bit trace_eg_valid;

  function automatic void trace_ports();
    /*verilator no_inline_task*/
    if (next_div4 && (s_grid_tready !== trace_grid_ready || m_egress_tvalid !== trace_eg_valid)) begin
      $display("trace %0d ph%0d: grid_tready %b egress_tvalid %b tready %b user %02x last %b", se, se_ref % 4,
               s_grid_tready, m_egress_tvalid, m_egress_tready, m_egress_tuser, m_egress_tlast);
      trace_grid_ready = s_grid_tready;
      trace_eg_valid = m_egress_tvalid;
    end
    if (next_div2 && s_wt_tready !== trace_wt_ready) begin
      $display("trace %0d ph%0d: wt_tready %b", se, se_ref % 4, s_wt_tready);
      trace_wt_ready = s_wt_tready;
    end
  endfunction

  always @(ev_sample) begin : monitors
    if (trace) trace_ports();
    monitor_reset();
    monitor_domains();
    monitor_stop();
    if (next_div4) begin
      if (s_grid_tready !== 1'b1 && grid_low_since == Never) grid_low_since = se;
      monitor_soft_reset_div4();
      if (s_grid_tready === 1'b1) grid_low_since = Never;
      monitor_egress();
      monitor_grid();
    end
    if (next_div2) begin
      if (s_wt_tready !== 1'b1 && wt_low_since == Never) wt_low_since = se;
      monitor_soft_reset_div2();
      if (s_wt_tready === 1'b1) wt_low_since = Never;
      monitor_axil_address();
      judge_due(se);
      monitor_strobe();
      monitor_wt();
      monitor_axil_rest();
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  bit axil_w_busy;
  bit axil_r_busy;
  int low_tmp;
  int high_tmp;

  // Tasks with output arguments stay inline, because Verilator passes the outputs of an
  // out-of-line task by reference and the caller would see them change before the return.
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp,
                            input longint start_edge = 0, input int aw_lag = 0, input int w_lag = 0,
                            input int b_lag = 0, input logic [3:0] strobes = 4'hF, input bit at_once = 1'b0);
    int n;
    int accepted_n;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    int resets;
    while (axil_w_busy) wait_div2();
    axil_w_busy = 1'b1;
    resets = rst_count;

    // at_once raises the VALIDs at this drive point, right after the previous response
    if (!at_once) do wait_div2(); while (cyc < start_edge);
    n = 0;
    accepted_n = -1;
    aw_done = 1'b0;
    w_done = 1'b0;
    resp = 2'b11;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    forever begin
      s_axil_awvalid = !aw_done && n >= aw_lag;
      s_axil_wvalid = !w_done && n >= w_lag;
      s_axil_bready = accepted_n >= 0 && n - accepted_n >= b_lag;
      wait_div2_sample();
      aw_fire = s_axil_awvalid && s_axil_awready === 1'b1;
      w_fire = s_axil_wvalid && s_axil_wready === 1'b1;
      b_fire = s_axil_bready && s_axil_bvalid === 1'b1;
      if (b_fire) resp = s_axil_bresp;
      wait_div2();
      if (rst_count != resets) break;
      if (aw_fire) aw_done = 1'b1;
      if (w_fire) w_done = 1'b1;
      if (aw_done && w_done && accepted_n < 0) accepted_n = n + 1;
      if (b_fire) break;
      n++;
      if (n > 4000) begin
        fail($sformatf("write of 0x%03x never completed", addr));
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axil_w_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                           input longint start_edge = 0, input int r_lag = 0);
    int n;
    int accepted_n;
    bit ar_fire;
    bit r_fire;
    int resets;
    while (axil_r_busy) wait_div2();
    axil_r_busy = 1'b1;
    resets = rst_count;
    do wait_div2(); while (cyc < start_edge);
    n = 0;
    accepted_n = -1;
    data = 32'hDEAD_BEEF;
    resp = 2'b11;
    s_axil_araddr = addr;
    forever begin
      s_axil_arvalid = accepted_n < 0;
      s_axil_rready = accepted_n >= 0 && n - accepted_n >= r_lag;
      wait_div2_sample();
      ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      r_fire = s_axil_rready && s_axil_rvalid === 1'b1;
      if (r_fire) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
      end
      wait_div2();
      if (rst_count != resets) break;
      if (ar_fire) accepted_n = n + 1;
      if (r_fire) break;
      n++;
      if (n > 4000) begin
        fail($sformatf("read of 0x%03x never completed", addr));
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axil_r_busy = 1'b0;
  endtask

  task automatic reg_wr(logic [11:0] addr, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [1:0] resp;
    axil_write(addr, data, resp);
  endtask

  task automatic reg_rd(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
  endtask

  // A read whose response waits with RREADY low for a number of clk_div2 cycles. On every
  // cycle with RVALID high, data and response must be those first offered.
  task automatic held_read(input logic [11:0] addr, input int hold, output logic [31:0] data,
                           input longint start_edge = 0);
    logic [31:0] offered_data;
    logic [1:0] offered_resp;
    bit offered;
    bit accepted;
    bit ar_fire;
    int held;
    while (axil_r_busy) wait_div2();
    axil_r_busy = 1'b1;
    do wait_div2(); while (cyc < start_edge);
    data = 32'hDEAD_BEEF;
    offered = 1'b0;
    accepted = 1'b0;
    held = 0;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    for (int n = 0; n < 4000 && !accepted; n++) begin
      s_axil_rready = offered && held >= hold;
      wait_div2_sample();
      ar_fire = s_axil_arvalid && s_axil_arready === 1'b1;
      if (s_axil_rvalid === 1'b1) begin
        if (!offered) begin
          offered = 1'b1;
          offered_data = s_axil_rdata;
          offered_resp = s_axil_rresp;
        end
        if (s_axil_rdata !== offered_data || s_axil_rresp !== offered_resp)
          fail($sformatf("read of 0x%03x held %0d cycles: s_axil_rdata 0x%08x s_axil_rresp %0d, offered 0x%08x and %0d",
                         addr, held, s_axil_rdata, s_axil_rresp, offered_data, offered_resp));
        if (s_axil_rready) begin
          data = s_axil_rdata;
          accepted = 1'b1;
        end else begin
          held++;
        end
      end else if (offered) begin
        fail($sformatf("s_axil_rvalid fell after %0d cycles of a held read of 0x%03x", held, addr));
        accepted = 1'b1;
      end
      wait_div2();
      if (ar_fire) s_axil_arvalid = 1'b0;
    end
    if (!accepted) fail($sformatf("held read of 0x%03x never completed", addr));
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    axil_r_busy = 1'b0;
  endtask

  task automatic expect_status(logic [2:0] value, logic [2:0] care);
    /*verilator no_inline_task*/
    logic [31:0] data;
    status_expect = {29'd0, value};
    status_care = {29'd0, care};
    reg_rd(AddrStatus, data);
    status_care = 32'd0;
  endtask

  task automatic check_counters();
    /*verilator no_inline_task*/
    logic [31:0] data;
    for (int a = 32'h20; a <= 32'h3C; a += 4) reg_rd(12'(a), data);
  endtask

  // ERR_SAT read at idle, where every frame has left and the expected count is exact.
  // This task stays inline, because Verilator 5.046 drops the read data when it is compiled on its own.
  task automatic check_err_sat_exact(string where);
    logic [31:0] data;
    reg_rd(AddrErrSat, data);
    if (snap_sat_low != snap_sat_high)
      fail($sformatf("bench: ERR_SAT expected %0d to %0d %s, not one value", snap_sat_low, snap_sat_high, where));
    note($sformatf("ERR_SAT reads %0d %s", data, where));
  endtask

  // frames that have left the egress port are followed by an ERR_SAT read
  task automatic err_sat_frame_reader();
    /*verilator no_inline_task*/
    logic [31:0] data;
    forever begin
      int ends;
      wait_div2();
      if (sat_frame_ends == 0 || !checks_on || axil_r_busy || rst_n !== 1'b1 || in_rst_window(cyc)) continue;
      ends = sat_frame_ends;
      sat_frame_ends = 0;
      reg_rd(AddrErrSat, data);
      sat_frames_checked += ends;
      sat_frame_reads++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers

  function automatic logic [23:0] random_weight(bit extreme);
    /*verilator no_inline_task*/
    int w_i;
    int w_q;
    if (extreme && chance(50)) begin
      w_i = chance(50) ? 2047 : -2048;
      w_q = chance(50) ? (chance(50) ? 2047 : -2048) : rand_range(-2048, 2047);
    end else begin
      w_i = rand_range(-1600, 1600);
      w_q = rand_range(-1600, 1600);
    end
    return {w_q[11:0], w_i[11:0]};
  endfunction

  function automatic void push_wt(logic [63:0] data, logic last);
    /*verilator no_inline_task*/
    wbeat_t b;
    b.data = data;
    b.last = last;
    wt_q.push_back(b);
  endfunction

  wbeat_t scratch_q[$];

  function automatic void build_beam_load(int beam, bit extreme = 1'b0);
    /*verilator no_inline_task*/
    wbeat_t b;
    scratch_q.delete();
    b.data = {4'h1, rand32(), 23'(rand32()), 5'(beam)};
    b.last = 1'b0;
    scratch_q.push_back(b);
    for (int p = 0; p < Ports; p++) begin
      for (int h = 0; h < 2; h++) begin
        b.data = {16'(rand32()), random_weight(extreme), random_weight(extreme)};
        b.last = p == Ports - 1 && h == 1;
        scratch_q.push_back(b);
      end
    end
  endfunction

  function automatic void build_update(int subband, int beam, int exponent);
    /*verilator no_inline_task*/
    wbeat_t b;
    scratch_q.delete();
    b.data = {4'h2, 28'(rand32()), 12'(rand32()), 4'(exponent), 3'(rand32()), 5'(beam), 2'(rand32()), 6'(subband)};
    b.last = 1'b0;
    scratch_q.push_back(b);
    for (int p = 0; p < Ports; p++) begin
      b.data = {16'(rand32()), 48'({rand32(), rand32()})};
      b.last = p == Ports - 1;
      scratch_q.push_back(b);
    end
  endfunction

  // cut below zero keeps the packet whole; a cut ends it early with TLAST on that beat
  function automatic void push_scratch(int cut = -1, bit drop_last = 1'b0);
    /*verilator no_inline_task*/
    foreach (scratch_q[i]) begin
      wbeat_t b;
      b = scratch_q[i];
      if (cut >= 0 && i > cut) break;
      if (cut >= 0) b.last = i == cut;
      if (drop_last) b.last = 1'b0;
      wt_q.push_back(b);
    end
  endfunction

  function automatic void push_beam_load(int beam, bit extreme = 1'b0);
    /*verilator no_inline_task*/
    build_beam_load(beam, extreme);
    push_scratch();
    beam_planned[beam] = 1'b1;
  endfunction

  function automatic void push_update(int subband, int beam, int exponent);
    /*verilator no_inline_task*/
    build_update(subband, beam, exponent);
    push_scratch();
  endfunction

  function automatic int random_exponent();
    /*verilator no_inline_task*/
    int r;
    r = rand_range(0, 9);
    if (r < 6) return rand_range(0, 4);
    if (r < 9) return rand_range(5, 10);
    return rand_range(11, 15);
  endfunction

  function automatic int planned_beam();
    /*verilator no_inline_task*/
    int b;
    for (int tries = 0; tries < 64; tries++) begin
      b = rand_range(0, Beams - 1);
      if (beam_planned[b]) return b;
    end
    return b;
  endfunction

  // one update of every configured subband, in random order
  function automatic void push_fill(int skip = -1);
    /*verilator no_inline_task*/
    int order[$];
    int subbands;
    subbands = subband_count(reg_nprb);

    // An update behind the one that completes the slot is held until the flip, so subbands
    // that the next slot already has are left out while the stream is idle.
    for (int s = 0; s < subbands; s++) begin
      if (s != skip && !(weights_idle() && !mask_full && mask[s])) order.push_back(s);
    end

    // Shuffled with the bench generator, because shuffle() follows the simulator seed
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int held;
      j = rand_range(0, i);
      held = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    foreach (order[i]) push_update(order[i], planned_beam(), random_exponent());
  endfunction

  function automatic void push_all_beams(bit extreme = 1'b0);
    /*verilator no_inline_task*/
    for (int b = 0; b < Beams; b++) push_beam_load(b, extreme);
  endfunction

  function automatic void push_frame(int nprb, int amplitude = 14, int mute_permille = 30);
    /*verilator no_inline_task*/
    int length;
    length = 12 * nprb;
    for (int t = 0; t < length; t++) begin
      tone_t tone;
      next_tone(tone_state, amplitude, mute_permille, tone.data, tone.mute);
      tone.sos = t == 0;
      tone.last = t == length - 1;
      grid_q.push_back(tone);
    end
  endfunction

  function automatic void push_tone(bit sos, bit last, bit mute = 1'b0);
    /*verilator no_inline_task*/
    tone_t tone;
    logic muted;
    next_tone(tone_state, 14, 0, tone.data, muted);
    tone.sos = sos;
    tone.last = last;
    tone.mute = mute;
    grid_q.push_back(tone);
  endfunction

  // A full-scale tone on full-scale weights clips in I and Q on every port. Beam 0 holds
  // 2047 + j0 for every port and layer, and each subband is rebuilt from it unchanged. Subbands
  // the next slot already has go first, so that none of them waits behind the completing one.
  function automatic void push_full_scale_weights();
    /*verilator no_inline_task*/
    wbeat_t b;
    int order[$];
    if (mask_full) fail("bench: the next slot is already full");
    b.data = {4'h1, 55'd0, 5'd0};
    b.last = 1'b0;
    wt_q.push_back(b);
    for (int i = 0; i < 16; i++) begin
      b.data = {16'd0, 12'd0, 12'd2047, 12'd0, 12'd2047};
      b.last = i == 15;
      wt_q.push_back(b);
    end
    beam_planned[0] = 1'b1;
    for (int sb = 0; sb < subband_count(reg_nprb); sb++) if (mask[sb]) order.push_back(sb);
    for (int sb = 0; sb < subband_count(reg_nprb); sb++) if (!mask[sb]) order.push_back(sb);
    foreach (order[i]) begin
      b.data = {4'h2, 40'd0, 4'd0, 3'd0, 5'd0, 2'd0, 6'(order[i])};
      b.last = 1'b0;
      wt_q.push_back(b);
      for (int p = 0; p < Ports; p++) begin
        b.data = 64'd0;
        b.last = p == Ports - 1;
        wt_q.push_back(b);
      end
    end
  endfunction

  function automatic void push_full_scale_frame(int nprb);
    /*verilator no_inline_task*/
    for (int t = 0; t < 12 * nprb; t++) begin
      tone_t tone;
      tone.data = {8{16'h7FFF}};
      tone.sos = t == 0;
      tone.last = t == 12 * nprb - 1;
      tone.mute = 1'b0;
      grid_q.push_back(tone);
    end
  endfunction

  function automatic bit weights_idle();
    /*verilator no_inline_task*/
    return wt_q.size() == 0 && !s_wt_tvalid && rx_kind == 0 && !rx_dropping;
  endfunction

  function automatic bit grid_idle();
    /*verilator no_inline_task*/
    return grid_q.size() == 0 && !s_grid_tvalid && !gf_open;
  endfunction

  task automatic wait_weights_done(int timeout = 100000);
    /*verilator no_inline_task*/
    longint start;
    start = cyc;
    while (!weights_idle()) begin
      wait_core();
      if (cyc - start > timeout) begin
        fail($sformatf("weight stream stuck (%0d beats left, tready %b)", wt_q.size(), s_wt_tready));
        return;
      end
    end
  endtask

  task automatic wait_idle(int timeout = 200000);
    /*verilator no_inline_task*/
    longint start;
    start = cyc;
    while (!(grid_idle() && exp_q.size() == 0 && weights_idle() && !eg_pending)) begin
      wait_core();
      if (cyc - start > timeout) begin
        fail($sformatf("no idle state: grid queue %0d frame open %b, %0d egress beats due, %0d weight beats left",
                       grid_q.size(), gf_open, exp_q.size(), wt_q.size()));
        return;
      end
    end
    wait_cycles(64);
  endtask

  task automatic wait_full(int timeout = 100000);
    /*verilator no_inline_task*/
    longint start;
    start = cyc;
    while (!full_visible(cyc + 2)) begin
      wait_core();
      if (cyc - start > timeout) begin
        fail("next slot never became full");
        return;
      end
    end
  endtask

  // strobe sampled on a chosen div2 edge
  task automatic strobe_at(longint at);
    /*verilator no_inline_task*/
    strobe_plan[at] = 1'b1;
    wait_edge(at);
  endtask

  task automatic strobe_soon();
    /*verilator no_inline_task*/
    strobe_at(div2_edge_ahead(3));
  endtask

  task automatic arm();
    /*verilator no_inline_task*/
    reg_wr(AddrSwap, 32'h1);
  endtask

  // swap to the filled next slot; the next frame that opens uses it
  task automatic swap_in();
    /*verilator no_inline_task*/
    wait_full();
    if (!armed) arm();
    strobe_soon();
    wait_cycles(2);
    if (!swap_pending) fail("swap was not taken");
  endtask

  // A SWAP write accepted on a planned clk_div2 edge, with a strobe and a SWAP read placed
  // relative to that edge. NoEvent leaves the strobe or the read out.
  localparam int NoEvent = 99;
  logic [31:0] meet_value;

  task automatic swap_meet(bit write_on, logic [31:0] value, int strobe_offset, int read_offset = NoEvent);
    /*verilator no_inline_task*/
    longint at;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    at = div2_edge_ahead(16);
    if (strobe_offset != NoEvent) strobe_plan[at + strobe_offset] = 1'b1;
    fork
      if (write_on) axil_write(AddrSwap, value, write_resp, at - 4);
      if (read_offset != NoEvent) axil_read(AddrSwap, meet_value, read_resp, at + read_offset - 4);
    join
    if (write_on && aw_fire_edge != at) fail($sformatf("SWAP write accepted at %0d, planned %0d", aw_fire_edge, at));
    if (read_offset != NoEvent && ar_fire_edge != at + read_offset)
      fail($sformatf("SWAP read accepted at %0d, planned %0d", ar_fire_edge, at + read_offset));
    wait_edge(at + 8);
  endtask

  function automatic logic [3:0] swap_bits(bit full, bit pending, bit armed);
    /*verilator no_inline_task*/
    return {full, 1'(slot_active), pending, armed};
  endfunction

  // SWAP and ERR_SWAP read back against what the specification gives for a case
  task automatic expect_swap(logic [3:0] value, int refused, string what);
    /*verilator no_inline_task*/
    logic [31:0] data;
    wait_cycles(8);
    reg_rd(AddrSwap, data);
    if (data[3:0] !== value) fail($sformatf("%s: SWAP reads 0x%x, expected 0x%x", what, data[3:0], value));
    reg_rd(AddrErrSwap, data);
    if (data !== 32'(refused)) fail($sformatf("%s: ERR_SWAP reads %0d, expected %0d", what, data, refused));
  endtask

  // strobe with a SWAP write up to two clk_div2 cycles away; the reference decides the outcome
  task automatic strobe_near_swap_write();
    /*verilator no_inline_task*/
    longint at;
    int offset;
    logic [31:0] value;
    logic [1:0] resp;
    at = div2_edge_ahead(16);
    offset = 2 * rand_range(-2, 2);
    value = rand32();
    value[1:0] = chance(70) ? 2'b10 : 2'(rand_range(0, 3));
    fork
      axil_write(AddrSwap, value, resp, at + offset - 4);
    join_none
    strobe_at(at);
    wait_cycles(12);
    while (axil_w_busy) wait_div2();
    note($sformatf("SWAP write 0x%08x accepted %0d core cycles from a strobe, swap pending %0d", value,
                   aw_fire_edge - at, swap_pending));
  endtask

  task automatic set_config(int nprb, int shift);
    /*verilator no_inline_task*/
    wait_idle();
    reg_wr(AddrConfig, {12'd0, 4'(shift), 7'd0, 9'(nprb)});
    wait_cycles(32);
  endtask

  task automatic start_bench(int low_cycles = 8);
    /*verilator no_inline_task*/
    rst_n = 1'b0;
    repeat (low_cycles) @(ev_drive);
    rst_n = 1'b1;
    wait_edge(rst_release_edge + ResetRelease);
    checks_on = 1'b1;
  endtask

  task automatic load_and_swap(bit extreme = 1'b0);
    /*verilator no_inline_task*/
    push_all_beams(extreme);
    push_fill();
    swap_in();
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the reference model

  int case_groups;
  longint case_group_start[8];
  int case_group_use[8];
  int case_group_end[8];
  bit case_group_done[8];

  task automatic case_send_group(int g);
    /*verilator no_inline_task*/
    int first;
    first = g == 0 ? 0 : case_group_end[g - 1];
    for (int i = first; i < case_group_end[g]; i++) push_wt(case_wt[i][63:0], case_wt[i][64]);
  endtask

  task automatic case_group_thread(int g, int nprb);
    /*verilator no_inline_task*/
    int use_frame;
    use_frame = case_base + case_group_use[g];
    while (frame_count <= case_base + int'(case_group_start[g])) wait_div4();
    case_send_group(g);
    wait_full();
    arm();
    while (!(frame_count > use_frame - 1 && (gf_id > use_frame - 1 || gf_index >= 6 * nprb))) wait_div2();
    strobe_soon();
    wait_cycles(2);
    if (!swap_pending) fail($sformatf("case swap for frame %0d was not taken", case_group_use[g]));
    case_group_done[g] = 1'b1;
  endtask

  task automatic run_case(string name);
    /*verilator no_inline_task*/
    int nprb;
    int shift;
    int amplitude;
    int mute;
    logic [31:0] state;
    logic [31:0] sat_before;
    for (int i = 0; i < 256; i++) case_cfg[i] = 32'd0;
    $readmemh({case_dir, "/", name, "_cfg.hex"}, case_cfg);
    $readmemh({case_dir, "/", name, "_wt.hex"}, case_wt);
    $readmemh({case_dir, "/", name, "_digest.hex"}, case_digest);
    $readmemh({case_dir, "/", name, "_words.hex"}, case_words);
    if (case_cfg[0] !== 32'h4648_0002) begin
      fail($sformatf("case %s not found in %s", name, case_dir));
      return;
    end
    nprb = int'(case_cfg[1]);
    shift = int'(case_cfg[2]);
    case_frames = int'(case_cfg[3]);
    state = case_cfg[4];
    amplitude = int'(case_cfg[5]);
    mute = int'(case_cfg[6]);
    case_groups = int'(case_cfg[7]);
    case_digests = int'(case_cfg[9]);
    case_word_count = int'(case_cfg[10]);
    for (int g = 0; g < case_groups; g++) begin
      case_group_start[g] = longint'(signed'(case_cfg[11 + 3 * g]));
      case_group_use[g] = int'(case_cfg[12 + 3 * g]);
      case_group_end[g] = int'(case_cfg[13 + 3 * g]);
      case_group_done[g] = 1'b0;
    end
    set_config(nprb, shift);
    reg_rd(AddrErrSat, sat_before);
    case_base = frame_count;
    case_digest_index = 0;
    case_word_index = 0;
    case_hash = FnvBasis;
    case_on = 1'b1;
    for (int g = 0; g < case_groups; g++) begin
      automatic int gg = g;
      if (case_group_start[g] < 0) begin
        case_send_group(g);
        swap_in();
        case_group_done[g] = 1'b1;
      end else begin
        fork
          case_group_thread(gg, nprb);
        join_none
      end
    end
    tone_state = state;
    for (int f = 0; f < case_frames; f++) begin
      for (int g = 0; g < case_groups; g++) begin
        while (case_group_use[g] == f && !case_group_done[g]) wait_div4();
      end
      wait_div4();
      push_frame(nprb, amplitude, mute);
    end
    wait_idle(400000);
    case_results(name, sat_before);
  endtask

  // slots, packets and clipped samples of a case against the reference model
  task automatic case_results(string name, logic [31:0] sat_before);
    /*verilator no_inline_task*/
    logic [31:0] sat_after;
    int sat_model;
    for (int f = 0; f < case_frames; f++) begin
      int expect_slot;
      expect_slot = int'(case_cfg[11 + 3 * case_groups + f]);
      if (frame_slot_of[case_base + f] != expect_slot)
        fail($sformatf("case %s frame %0d used slot %0d, the reference model has %0d", name, f,
                       frame_slot_of[case_base + f], expect_slot));
    end
    if (case_digest_index != case_digests)
      fail($sformatf("case %s: %0d egress packets, the reference model has %0d", name, case_digest_index, case_digests));

    // clipped samples: the bench's own count against the model's, and ERR_SAT against both
    sat_model = 0;
    for (int f = 0; f < case_frames; f++) begin
      int expect_clipped;
      expect_clipped = int'(case_cfg[11 + 3 * case_groups + case_frames + f]);
      sat_model += expect_clipped;
      if (frame_clip_low[case_base + f] != expect_clipped || frame_clip_high[case_base + f] != expect_clipped)
        fail($sformatf("case %s frame %0d: the bench counts %0d to %0d clipped samples, the reference model %0d", name,
                       f, frame_clip_low[case_base + f], frame_clip_high[case_base + f], expect_clipped));
    end
    reg_rd(AddrErrSat, sat_after);
    if (int'(sat_after) != (int'(sat_before) + sat_model > CounterMax ? CounterMax : int'(sat_before) + sat_model))
      fail($sformatf("case %s: ERR_SAT went from %0d to %0d, the reference model clips %0d samples", name, sat_before,
                     sat_after, sat_model));
    note($sformatf("case %s: %0d frames, %0d packets matched the reference model", name, case_frames, case_digest_index));
    case_on = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    /*verilator no_inline_task*/
    longint first_window;
    longint last_window;
    longint words;
    longint samples_per_kcycle;
    logic [31:0] data;
    watchdog_cycles = 250000;
    start_bench();
    reg_rd(AddrId, data);
    eg_force = 1;
    grid_gap = 0;
    wt_gap = 0;
    run_case("workload");
    first_window = frame_egress_edge[case_base + 1];
    last_window = frame_egress_edge[case_base + case_frames - 1];
    words = 0;
    foreach (eg_beat_edges[i]) if (eg_beat_edges[i] >= first_window && eg_beat_edges[i] < last_window) words++;
    samples_per_kcycle = (4 * words * 1000) / (last_window - first_window);
    $display("FIGURE egress_samples_per_kcycle %0d", samples_per_kcycle);
    $display("FIGURE latency_cycles %0d", frame_egress_edge[case_base] - frame_grid_edge[case_base]);
    if (samples_per_kcycle < 734) fail($sformatf("sustained egress %0d samples per kcycle is below 734", samples_per_kcycle));
    check_counters();
  endtask

  // background traffic for the stream tests
  bit traffic_on;
  int traffic_nprb;
  int traffic_frames;

  task automatic frame_feeder();
    /*verilator no_inline_task*/
    while (traffic_on) begin
      if (grid_q.size() < 12 * traffic_nprb && traffic_frames > 0) begin
        push_frame(traffic_nprb, rand_range(10, 16), rand_range(0, 80));
        traffic_frames--;
      end
      wait_div4();
    end
  endtask

  task automatic random_reads(int count);
    /*verilator no_inline_task*/
    logic [31:0] data;
    logic [11:0] regs[12];
    int resets;
    regs = '{AddrId, AddrConfig, AddrSwap, AddrSoftReset, AddrStatus, AddrSymbols, AddrErrSwap, AddrErrGrid,
             AddrErrDrop, AddrErrWt, AddrErrStop, AddrErrAbort};
    resets = rst_count;
    repeat (count) begin
      logic [1:0] resp;
      wait_cycles(rand_range(20, 400));
      if (rst_count != resets) break;
      axil_read(regs[rand_range(0, 11)], data, resp, 0, rand_range(0, 3));
    end
  endtask

  task automatic test_stream();
    /*verilator no_inline_task*/
    int plan[$];
    watchdog_cycles = 380000;
    if (seed % 2 == 1) plan = '{20, 35, 1, 100, 8, 288};
    else plan = '{57, 3, 97, 16, 44, 2};
    start_bench();
    foreach (plan[i]) begin
      int nprb;
      int frames;
      nprb = plan[i];
      frames = nprb >= 200 ? 1 : (nprb >= 50 ? 2 : 4);
      grid_gap = 0;
      wt_gap = 0;
      eg_force = 1;
      set_config(nprb, rand_range(9, 14));
      if (i == 0) push_all_beams(seed % 4 == 1);
      else for (int b = 0; b < 6; b++) push_beam_load(rand_range(0, Beams - 1), chance(30));
      push_fill();
      swap_in();
      grid_gap = nprb >= 200 ? rand_range(0, 15) : rand_range(0, 60);
      wt_gap = rand_range(0, 60);
      eg_force = -1;
      eg_ready_pct = nprb >= 200 ? rand_range(85, 100) : rand_range(30, 100);
      traffic_nprb = nprb;
      traffic_frames = frames;
      traffic_on = 1'b1;
      fork
        frame_feeder();
        random_reads(4);
      join_none
      // the following slot is sent while the frames flow, with beam loads between updates
      for (int b = 0; b < 3; b++) push_beam_load(rand_range(0, Beams - 1));
      push_fill();
      arm();
      wait_cycles(rand_range(50, 300));
      if (chance(60)) strobe_near_swap_write();
      else strobe_soon();
      if (!swap_pending) begin
        wait_full();
        arm();
        wait_cycles(rand_range(10, 200));
        strobe_soon();
      end
      // a swap still pending needs one more frame to be used
      while (traffic_frames > 0 || grid_q.size() > 0) wait_div4();
      if (swap_pending) push_frame(nprb);
      wait_idle(300000);
      traffic_on = 1'b0;
      wait_cycles(8);
      check_counters();
    end
  endtask

  // swap rules and their limits
  task automatic swap_limit(int strobe_phase, int tone_offset, bit expect_new);
    /*verilator no_inline_task*/
    longint strobe_edge;
    int opened;
    wait_idle();
    push_fill();
    wait_full();
    arm();
    strobe_edge = div4_edge_ahead(12) + strobe_phase;
    grid_hold = 1'b1;
    push_frame(reg_nprb);
    grid_start_edge = strobe_edge + tone_offset - 4;
    grid_hold = 1'b0;
    opened = frame_count;
    strobe_at(strobe_edge);
    wait_edge(strobe_edge + tone_offset + 1);
    if (frame_grid_edge[opened] != strobe_edge + tone_offset)
      fail($sformatf("first tone accepted at %0d, planned %0d", frame_grid_edge[opened], strobe_edge + tone_offset));
    if ((frame_slot_of[opened] != frame_slot_of[opened - 1]) != expect_new)
      fail($sformatf("bench: tone %0d ns after the strobe %s the new slot", tone_offset,
                     expect_new ? "did not get" : "got"));
    grid_start_edge = 0;
    if (!expect_new) push_frame(reg_nprb);
    wait_idle();
  endtask

  task automatic test_swap();
    /*verilator no_inline_task*/
    longint complete;
    int missing;
    logic [31:0] data;
    logic [1:0] resp;
    watchdog_cycles = 300000;
    start_bench();
    set_config(20, 12);
    eg_force = -1;
    eg_ready_pct = 80;
    load_and_swap();
    push_frame(20);
    wait_idle();

    // several swaps with beam loads between and after updates of the same beam
    for (int round = 0; round < 3; round++) begin
      int beam;
      beam = rand_range(0, Beams - 1);
      push_update(0, beam, random_exponent());
      push_beam_load(beam);
      push_update(1, beam, random_exponent());
      push_beam_load(beam);
      push_fill();
      push_frame(20);
      swap_in();
      push_frame(20);
      push_frame(20);
      wait_idle();
    end

    // refused swap with one subband missing, then completed and armed again
    // Updates that followed the completing one in the last fill were held until the flip
    // and then written into the new next slot. The missing subband must not be one of them.
    missing = rand_range(0, subband_count(reg_nprb) - 1);
    while (mask[missing]) missing = (missing + 1) % subband_count(reg_nprb);
    push_fill(missing);
    wait_weights_done();
    arm();
    wait_cycles(8);
    strobe_soon();
    wait_cycles(8);
    if (swap_pending) fail("bench: swap taken with a subband missing");
    reg_rd(AddrSwap, data);
    reg_rd(AddrErrSwap, data);
    push_frame(20);
    wait_idle();
    push_update(missing, planned_beam(), random_exponent());
    swap_in();
    push_frame(20);
    wait_idle();

    // swap with the ring full, rows in flight and egress stalled; FULL read on both sides of its edge
    for (int variant = 0; variant < 2; variant++) begin
      eg_force = 0;
      push_frame(20);
      push_frame(20);
      wait_cycles(2000);
      arm();
      push_fill();
      while (!mask_full) wait_div2();
      complete = complete_edge;
      fork
        begin
          logic [31:0] swap_value;
          logic [1:0] swap_resp;
          axil_read(AddrSwap, swap_value, swap_resp, complete + FullDelay + 2 * variant - 4);
          if (ar_fire_edge != complete + FullDelay + 2 * variant)
            fail($sformatf("SWAP read accepted at %0d, planned %0d", ar_fire_edge, complete + FullDelay + 2 * variant));
          if (swap_value[3] != 1'(variant))
            fail($sformatf("SWAP.FULL reads %0d %0d core cycles after the completing beat", swap_value[3],
                           FullDelay + 2 * variant));
        end
      join_none
      // updates for the following set wait until the flip
      push_fill();
      strobe_at(complete + FullDelay + 2);
      wait_cycles(4);
      if (!swap_pending) fail("swap on the first edge with SWAP.FULL set was not taken");
      push_frame(20);
      wait_cycles(400);
      eg_force = -1;
      wait_idle();
      wait_full();
      arm();
      strobe_soon();
      push_frame(20);
      wait_idle();
    end

    // first tone just before and just at 4 ns after the strobe
    eg_force = 1;
    swap_limit(0, 0, 1'b0);
    swap_limit(0, 4, 1'b1);
    swap_limit(2, 2, 1'b0);
    swap_limit(2, 6, 1'b1);

    // ARM write and strobe on one edge, then a second armed strobe while pending
    push_fill();
    wait_full();
    begin
      longint at;
      at = div2_edge_ahead(12);
      fork
        axil_write(AddrSwap, 32'h1, resp, at - 4);
      join_none
      strobe_at(at);
      wait_cycles(8);
      if (aw_fire_edge != at) fail($sformatf("ARM write accepted at %0d, planned %0d", aw_fire_edge, at));
      if (swap_pending) fail("bench: strobe saw an arm written on its own edge");
      reg_rd(AddrSwap, data);
      if (data[1:0] != 2'b01) fail($sformatf("SWAP reads 0x%x after a strobe on the ARM edge", data));
      strobe_soon();
      wait_cycles(8);
      if (!swap_pending) fail("swap after the ARM edge was not taken");
      arm();
      strobe_soon();
      wait_cycles(8);
      reg_rd(AddrSwap, data);
      reg_rd(AddrErrSwap, data);
    end
    push_frame(20);
    push_frame(20);
    wait_idle();
    check_counters();
  endtask

  // soft resets

  task automatic soft_traffic_feeder();
    /*verilator no_inline_task*/
    while (traffic_on) begin
      if (grid_q.size() == 0) push_frame(20, 16, 40);
      if (wt_q.size() < 8) begin
        if (chance(30)) push_beam_load(rand_range(0, Beams - 1));
        else push_update(rand_range(0, subband_count(reg_nprb) - 2), planned_beam(), random_exponent());
      end
      wait_div4();
    end
  endtask

  task automatic soft_reset_once(logic [2:0] bits, int offset, bit restart_frame, bit stall, bit rewrite);
    /*verilator no_inline_task*/
    longint start;
    logic [1:0] resp;
    logic [31:0] data;
    wait_cycles(rand_range(40, 120));
    for (int i = 0; i < 4000 && m_egress_tvalid !== 1'b1; i++) wait_core();
    wait_cycles(rand_range(0, 40));
    if (stall) begin
      eg_force = 0;
      wait_cycles(rand_range(8, 40));
    end
    wait_div4();
    start = cyc + 4 + 2 * offset;
    axil_write(AddrSoftReset, {29'd0, bits}, resp, start);
    grid_gap = 0;
    wt_gap = 0;
    if (aw_fire_edge != start + 4) note($sformatf("SOFT_RESET write accepted at %0d, planned %0d", aw_fire_edge, start + 4));
    fork
      begin
        logic [31:0] value;
        reg_rd(AddrSoftReset, value);
        if (value[2:0] != bits) fail($sformatf("SOFT_RESET reads %03b just after writing %03b", value[2:0], bits));
        if (rewrite) reg_wr(AddrSoftReset, {29'd0, bits});
      end
      // ERR_SAT read inside the reset, then read and cleared on the first edge after it
      begin
        longint r_start;
        longint r_end;
        logic [31:0] inside_value;
        logic [31:0] end_value;
        logic [1:0] sat_resp;
        logic [1:0] clear_resp;
        r_start = soft_reset_start(aw_fire_edge);
        r_end = soft_reset_end(r_start);
        axil_read(AddrErrSat, inside_value, sat_resp, r_start);
        if (ar_fire_edge <= r_start || ar_fire_edge > r_end)
          fail($sformatf("ERR_SAT read planned inside the soft reset from %0d accepted at %0d", r_start, ar_fire_edge));
        fork
          axil_write(AddrErrSat, 32'd0, clear_resp, r_end - 2);
        join_none
        axil_read(AddrErrSat, end_value, sat_resp, r_end - 2);
        if (ar_fire_edge != r_end + 2 || aw_fire_edge != r_end + 2)
          fail($sformatf("ERR_SAT read and clear after the soft reset ending at %0d accepted at %0d and %0d", r_end,
                         ar_fire_edge, aw_fire_edge));
        if ((bits[0] || bits[2]) && end_value != inside_value)
          fail($sformatf("ERR_SAT reads %0d after soft reset %03b but %0d inside it", end_value, bits, inside_value));
        while (axil_w_busy) wait_div2();
      end
      if (bits[0] || bits[2]) begin
        do wait_div4_sample(); while (s_grid_tready === 1'b1 && sr_active);
        wait_div4();
        if (restart_frame) grid_abandon = 1'b1;
        wait_div4();
        push_frame(20, 16, 40);
      end
      if (bits[0] || bits[1]) begin
        int low;
        low = 0;
        while (low < 4 && sr_active) begin
          wait_div2_sample();
          low = s_wt_tready === 1'b1 ? 0 : low + 1;
        end
        wait_div2();
        wt_abandon = 1'b1;
        wait_div2();
        if (offset % 2 == 0) push_beam_load(rand_range(0, Beams - 1));
        else push_update(rand_range(0, subband_count(reg_nprb) - 2), planned_beam(), random_exponent());
      end
    join
    while (sr_active) wait_div2();
    wait_edge(sr_end + 8);
    reg_rd(AddrSoftReset, data);
    if ((bits[0] || bits[2]) && sr_first_grid != sr_end + 4)
      fail($sformatf("first grid tone after the soft reset ending at %0d accepted at %0d", sr_end, sr_first_grid));
    if ((bits[0] || bits[1]) && sr_first_wt != sr_end + 2)
      fail($sformatf("first weight beat after the soft reset ending at %0d accepted at %0d", sr_end, sr_first_wt));
    grid_gap = 65;
    wt_gap = 20;
    wait_cycles(rand_range(20, 80));
    eg_force = 1;
    reg_rd(AddrErrDrop, data);
    reg_rd(AddrErrWt, data);
    reg_rd(AddrErrGrid, data);
  endtask

  task automatic test_softreset();
    /*verilator no_inline_task*/
    logic [2:0] kinds[4];
    logic [31:0] data;
    watchdog_cycles = 380000;
    kinds = '{3'b001, 3'b010, 3'b100, 3'b111};
    start_bench();
    sr_strict = 1'b1;
    set_config(20, 11);
    load_and_swap();
    push_frame(20);
    wait_idle();
    grid_gap = 65;
    wt_gap = 20;
    eg_force = 1;
    traffic_on = 1'b1;
    fork
      soft_traffic_feeder();
    join_none
    for (int k = 0; k < 4; k++) begin
      for (int offset = 0; offset < 8; offset++) begin
        soft_reset_once(kinds[k], offset, offset % 2 == 0, offset % 3 != 2, offset == 5);
      end
    end
    traffic_on = 1'b0;
    wait_idle();
    grid_gap = 0;
    wt_gap = 0;
    eg_force = 1;

    // a pending swap is dropped by the weight path reset, which also clears the mask
    push_all_beams();
    push_fill();
    swap_in();
    reg_wr(AddrSoftReset, 32'h2);
    while (sr_active) wait_div2();
    wait_edge(sr_end + 16);
    reg_rd(AddrErrWt, data);
    reg_rd(AddrSwap, data);
    if (data[3] || data[1] || data[2] != 1'(slot_active))
      fail($sformatf("SWAP reads 0x%x after a weight path reset", data));
    push_frame(20);
    wait_idle();
    push_fill();
    swap_in();
    push_frame(20);
    wait_idle();

    // the grid and egress reset drops a pending swap but keeps the mask
    push_fill();
    swap_in();
    reg_wr(AddrSoftReset, 32'h4);
    while (sr_active) wait_div2();
    wait_edge(sr_end + 16);
    reg_rd(AddrSwap, data);
    if (data[1] || !data[3] || data[2] != 1'(slot_active))
      fail($sformatf("SWAP reads 0x%x after a grid and egress reset", data));
    push_frame(20);
    wait_idle();
    arm();
    strobe_soon();
    wait_cycles(4);
    if (!swap_pending) fail("swap after a grid and egress reset was not taken");
    push_frame(20);
    wait_idle();

    // an update as the first packet after a weight path reset, then its slot in use
    reg_wr(AddrSoftReset, 32'h2);
    while (sr_active) wait_div2();
    push_fill();
    swap_in();
    push_frame(20);
    wait_idle();

    // each soft reset also clears ARM
    for (int k = 0; k < 3; k++) begin
      arm();
      reg_wr(AddrSoftReset, 32'(1 << k));
      while (sr_active) wait_div2();
      wait_edge(sr_end + 16);
      reg_rd(AddrSwap, data);
      if (data[0]) fail($sformatf("SWAP.ARMED still set after soft reset %0d", k));
      strobe_soon();
      wait_cycles(8);
    end
    check_counters();
  endtask

  // weight path reset while the swap tag of an accepted frame waits in the ring
  task automatic swap_tag_reset();
    /*verilator no_inline_task*/
    int old_slot;
    int tag_id;
    int blocked;
    logic [31:0] data;

    // next slot full and armed
    wait_idle();
    old_slot = slot_active;
    push_fill();
    wait_full();
    arm();

    // a frame opens on the old slot, the strobe follows, then the first tone of the tagged frame alone
    eg_force = 0;
    grid_gap = 0;
    push_frame(20);
    while (!gf_open) wait_div4();
    strobe_soon();
    wait_cycles(2);
    if (!swap_pending) fail("swap was not taken while the frame before the tagged one is open");
    tag_id = frame_count;
    push_tone(1'b1, 1'b0);

    // The egress port takes a beat only while the grid port is blocked, so the array
    // stays behind and the banks stay full when the tagged frame's first tone is accepted.
    blocked = 0;
    while (!frame_grid_edge.exists(tag_id)) begin
      wait_div4();
      eg_force = 0;
      blocked = s_grid_tvalid && s_grid_tready !== 1'b1 ? blocked + 1 : 0;
      if (blocked >= 16) begin
        eg_force = 1;
        blocked = 0;
      end
    end
    eg_force = 0;
    wait_cycles(1000);

    // the tagged frame is open with its first tone still in the ring, and the swap pending
    reg_rd(AddrStatus, data);
    if (data[1:0] != 2'b10)
      fail($sformatf("STATUS reads 0x%x with tone 0 of frame %0d held, expected frame open and ring not empty", data,
                     tag_id));
    reg_rd(AddrSwap, data);
    if (data[3:0] != {1'b1, 1'(old_slot), 2'b10})
      fail($sformatf("SWAP reads 0x%x with the tag_id frame in the ring, expected 0x%x", data,
                     {1'b1, 1'(old_slot), 2'b10}));
    if (s_wt_tready !== 1'b0) fail("s_wt_tready is high before the flip");
    if (flip_state != 1 || tag_frame != tag_id || frame_slot_of[tag_id] == old_slot)
      fail($sformatf("bench: frame %0d does not carry the swap tag", tag_id));

    // weight path reset; a beam load waits for its end
    tag_held = 1'b1;
    reg_wr(AddrSoftReset, 32'h2);
    push_beam_load(rand_range(0, Beams - 1));
    while (sr_active) wait_div2();
    tag_held = 1'b0;
    wait_edge(sr_end + 16);
    if (sr_first_wt != sr_end + 2)
      fail($sformatf("first weight beat after the reset ending at %0d accepted at %0d", sr_end, sr_first_wt));
    if (frame_slot_of[tag_id] != old_slot) fail($sformatf("bench: the dropped swap still moves frame %0d", tag_id));

    // the grid path kept the tagged frame, and the swap is gone
    reg_rd(AddrStatus, data);
    if (data[1:0] != 2'b10)
      fail($sformatf("STATUS reads 0x%x after the weight path reset, expected frame open and ring not empty", data));
    reg_rd(AddrSwap, data);
    if (data[3:0] != {1'b0, 1'(old_slot), 2'b00})
      fail($sformatf("SWAP reads 0x%x after the weight path reset, expected 0x%x", data, {1'b0, 1'(old_slot), 2'b00}));

    // rest of the tagged frame and one more, both on the old slot
    for (int t = 1; t < 240; t++) push_tone(1'b0, t == 239, t % 37 == 5);
    push_frame(20);
    eg_force = 1;
    wait_idle();
    if (frame_count != tag_id + 2) fail("bench: the frames after the tagged one were not counted");
    reg_rd(AddrSwap, data);
    if (data[3:0] != {1'b0, 1'(old_slot), 2'b00})
      fail($sformatf("SWAP reads 0x%x after the frames that follow the reset", data));

    // the slot is filled again and taken by the next frame
    push_fill();
    swap_in();
    push_frame(20);
    wait_idle();
    if (slot_active == old_slot) fail("bench: no flip after the slot was filled again");
    reg_rd(AddrSwap, data);
    if (data[3:0] != {1'b0, 1'(slot_active), 2'b00})
      fail($sformatf("SWAP reads 0x%x after the flip that follows the reset", data));
  endtask

  task automatic test_swapreset();
    /*verilator no_inline_task*/
    watchdog_cycles = 200000;
    start_bench();
    sr_strict = 1'b1;
    set_config(20, 11);
    load_and_swap();
    push_frame(20);
    wait_idle();
    swap_tag_reset();
    swap_tag_reset();
    check_counters();
  endtask

  task automatic pulse_rst_n(int phase);
    /*verilator no_inline_task*/
    while (phase_of(cyc + 1) != phase) wait_core();
    rst_n = 1'b0;
    s_grid_tvalid = 1'b0;
    s_wt_tvalid = 1'b0;
    grid_q.delete();
    wt_q.delete();
    symbol_strobe = 1'b0;
    strobe_plan.delete();
    repeat (4) @(ev_drive);
    rst_n = 1'b1;
    checks_on = 1'b1;
  endtask

  // accesses in the first cycle after the release
  task automatic first_access_after_reset(logic [11:0] first_read = AddrConfig);
    /*verilator no_inline_task*/
    logic [31:0] data;
    logic [1:0] resp;
    logic [1:0] write_resp;
    while (rst_n !== 1'b1 || rst_release_edge < rst_assert_edge || cyc < rst_release_edge) wait_core();
    push_tone(1'b0, 1'b0);
    push_beam_load(rand_range(0, Beams - 1));
    // an ERR_SAT clear on the edge of the first read
    fork
      axil_write(AddrErrSat, 32'd0, write_resp, rst_release_edge + ResetRelease);
    join_none
    axil_read(first_read, data, resp, rst_release_edge + ResetRelease);
    wait_edge(rst_release_edge + ResetRelease + 16);
    if (first_read == AddrErrSat && data != 32'd0) fail($sformatf("ERR_SAT reads %0d in the first cycle after rst_n", data));
    if (aw_fire_edge != rst_release_edge + ResetRelease + 4)
      fail($sformatf("first write after rst_n accepted at %0d, expected %0d", aw_fire_edge,
                     rst_release_edge + ResetRelease + 4));
    if (first_grid_fire != rst_release_edge + ResetRelease + 4)
      fail($sformatf("first grid tone after rst_n accepted at %0d, expected %0d", first_grid_fire,
                     rst_release_edge + ResetRelease + 4));
    if (first_wt_fire != rst_release_edge + ResetRelease + 2)
      fail($sformatf("first weight beat after rst_n accepted at %0d, expected %0d", first_wt_fire,
                     rst_release_edge + ResetRelease + 2));
    if (first_ar_fire != rst_release_edge + ResetRelease + 4)
      fail($sformatf("first read after rst_n accepted at %0d, expected %0d", first_ar_fire,
                     rst_release_edge + ResetRelease + 4));
  endtask

  task automatic test_reset();
    /*verilator no_inline_task*/
    logic [31:0] data;
    watchdog_cycles = 300000;
    fork
      start_bench(4);
    join_none
    first_access_after_reset();
    reg_rd(AddrErrDrop, data);
    set_config(20, 9);
    push_all_beams();
    push_frame(20);
    push_fill();
    swap_in();
    push_frame(20);
    wait_idle();
    for (int round = 0; round < 6; round++) begin
      eg_force = -1;
      eg_ready_pct = 70;
      grid_gap = 20;
      push_frame(20);
      push_frame(20);
      for (int b = 0; b < 4; b++) push_beam_load(rand_range(0, Beams - 1));
      push_fill();
      fork
        random_reads(3);
      join_none
      wait_cycles(rand_range(300, 1500));
      pulse_rst_n(round % 4);
      first_access_after_reset(round % 2 == 0 ? AddrErrSat : AddrConfig);
      reg_rd(AddrSwap, data);
      set_config(20, 9);
      for (int b = 0; b < Beams; b++) begin
        bit whole;
        whole = 1'b1;
        for (int p = 0; p < Ports; p++) if (!beam_known[b][p]) whole = 1'b0;
        if (!whole) push_beam_load(b);
      end
      push_frame(20);
      push_fill();
      swap_in();
      push_frame(20);
      wait_idle();
    end
    check_counters();
  endtask

  // Mode shift holds every macro enable at 0 and rst_n keeps the bank and beam contents, so
  // neither weight packets offered in mode shift nor the chains' contents may change the
  // active slot or the beams. The RTL has no chains and takes the packets.
  task automatic test_shiftbeams();
    /*verilator no_inline_task*/
    wbeat_t beats[$];
    int target;
    int beat;
    int waited;
    watchdog_cycles = cyc + 200000;

    // both slots known, B active and A next
    slot_start(20);
    push_fill();
    swap_in();
    push_frame(20);
    wait_idle();
    if (slot_active != 1) fail("bench: slot B is not active ahead of mode shift");

    // a beam load and an update of slot A, offered in mode shift
    target = rand_range(0, Beams - 1);
    build_beam_load(target);
    beats = scratch_q;
    build_update(rand_range(0, subband_count(reg_nprb) - 1), planned_beam(), random_exponent());
    foreach (scratch_q[i]) beats.push_back(scratch_q[i]);

    // enter mode shift
    wait_core();
    checks_on = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_request = 1'b1;
    wait_cycles(8);

    // The bench's clk_div2 driver drops TVALID after each beat that it sees taken, so the
    // beats here are driven a little after that driver runs.
    beat = 0;
    waited = 0;
    while (beat < beats.size() && waited < 60) begin
      #(drive_ns * 0.5);
      s_wt_tvalid = 1'b1;
      s_wt_tdata = beats[beat].data;
      s_wt_tlast = beats[beat].last;
      scan_in = 16'(rand32());
      @(ev_sample);
      if (s_wt_tready === 1'b1) beat++;
      waited++;
      @(ev_drive);
    end
    #(drive_ns * 0.5);
    s_wt_tvalid = 1'b0;
    s_wt_tlast = 1'b0;
    note($sformatf("beam %0d load and one update offered in mode shift, %0d of %0d beats taken", target, beat,
                   beats.size()));
    repeat (16) begin
      scan_in = 16'(rand32());
      wait_core();
    end
    scan_in = '0;

    // rst_n from mode shift into mode func, so that no chain contents act in mode func
    rst_n = 1'b0;
    wait_cycles(8);
    test_mode = 1'b0;
    scan_en = 1'b0;
    shift_request = 1'b0;
    shift_end_edge = cyc;
    wait_cycles(8);
    rst_n = 1'b1;
    checks_on = 1'b1;
    wait_edge(rst_release_edge + ResetRelease);
    set_config(20, 11);

    // a frame on slot A as filled in mode func
    push_frame(20);
    wait_idle();

    // every subband rebuilt from the beam as loaded in mode func
    for (int s = 0; s < subband_count(reg_nprb); s++) push_update(s, target, random_exponent());
    swap_in();
    push_frame(20);
    wait_idle();
    check_counters();
  endtask

  task automatic stop_once(int variant);
    /*verilator no_inline_task*/
    logic [1:0] resp;
    logic [31:0] data;
    int hold;
    hold = rand_range(4, 60);
    wait_cycles(rand_range(100, 600));
    case (variant)
      1: begin
        // the READY driven before eg_force changed can still take the beat in view
        eg_force = 0;
        repeat (2) wait_div4();
        while (!m_egress_tvalid) wait_div4();
      end
      2: begin
        fork
          axil_write(AddrErrGrid, 32'h0, resp, 0, 0, 0, 40);
        join_none
        while (!aw_outstanding) wait_div2();
      end
      3: begin
        fork
          axil_read(AddrConfig, data, resp, 0, 40);
        join_none
        while (!ar_outstanding) wait_div2();
      end
      4: arm();
      default: ;
    endcase
    wait_core();
    clk_stop_req = 1'b1;
    if (variant == 1) begin
      wait_cycles(rand_range(10, 40));
      if (clk_stop_ack === 1'b1) fail("clk_stop_ack rose with an egress beat still offered");
      eg_force = -1;
    end
    while (clk_stop_ack !== 1'b1) wait_core();
    wait_cycles(hold);
    if (variant == 4 || chance(30)) begin
      strobe_soon();
      wait_cycles(4);
    end
    clk_stop_req = 1'b0;
    while (clk_stop_ack === 1'b1) wait_core();
    wait_core();
    note($sformatf("stop %0d: requested at %0d, stopped %0d to %0d", variant, stop_req_edge, ack_rise_edge,
                   ack_fall_edge));
    if (variant == 4) begin
      reg_rd(AddrSwap, data);
      if (!data[0]) fail("a strobe during a stop consumed the arm");
      reg_rd(AddrErrStop, data);
    end
  endtask

  task automatic test_stop();
    /*verilator no_inline_task*/
    logic [31:0] data;
    watchdog_cycles = 300000;
    start_bench();
    set_config(20, 10);
    load_and_swap();
    grid_gap = 10;
    wt_gap = 30;
    eg_force = -1;
    eg_ready_pct = 85;
    traffic_nprb = 20;
    traffic_frames = 1000;
    traffic_on = 1'b1;
    fork
      frame_feeder();
    join_none
    for (int round = 0; round < 16; round++) begin
      if (round == 6 || round == 12) begin
        push_fill();
        swap_in();
      end
      stop_once(round % 5);
    end
    traffic_frames = 0;
    wait_idle();
    traffic_on = 1'b0;
    check_counters();
    check_err_sat_exact("after clock stops in mid-frame");
  endtask

  // CONFIG written on the last clk_div2 edge before a frame's first tone: the frame
  // follows the new NPRB and SHIFT
  task automatic config_before_open(int nprb, int shift);
    /*verilator no_inline_task*/
    longint open_edge;
    int opened;
    logic [1:0] resp;
    wait_idle();
    open_edge = div4_edge_ahead(16);
    grid_hold = 1'b1;
    push_frame(nprb);
    grid_start_edge = open_edge - 4;
    grid_hold = 1'b0;
    opened = frame_count;
    axil_write(AddrConfig, {12'd0, 4'(shift), 7'd0, 9'(nprb)}, resp, open_edge - 6);
    wait_edge(open_edge + 1);
    if (aw_fire_edge != open_edge - 2)
      fail($sformatf("CONFIG write accepted at %0d, planned %0d", aw_fire_edge, open_edge - 2));
    if (frame_grid_edge[opened] != open_edge)
      fail($sformatf("first tone accepted at %0d, planned %0d", frame_grid_edge[opened], open_edge));
    if (frame_nprb_of[opened] != nprb) fail("bench: the frame did not open with the new NPRB");
    grid_start_edge = 0;
    wait_idle();
  endtask

  task automatic test_regs();
    /*verilator no_inline_task*/
    logic [31:0] data;
    logic [1:0] resp;
    logic [11:0] mapped[13];
    int holds[3];
    watchdog_cycles = 300000;
    mapped = '{AddrId, AddrConfig, AddrSwap, AddrSoftReset, AddrStatus, AddrSymbols, AddrErrSwap,
               AddrErrGrid, AddrErrDrop, AddrErrWt, AddrErrStop, AddrErrAbort, AddrErrSat};
    holds = '{2, 5, 12};
    watchdog_cycles = 600000;
    start_bench();

    // reset values and every mapped register
    expect_status(3'b101, 3'b111);
    for (int i = 0; i < 13; i++) reg_rd(mapped[i], data);

    // CONFIG: fields, strobes ignored, NPRB limits
    axil_write(AddrConfig, 32'hFFF0_0120, resp, 0, 0, 0, 0, 4'h0);
    reg_rd(AddrConfig, data);
    axil_write(AddrConfig, 32'h0005_0001, resp, 0, 3, 0);
    reg_rd(AddrConfig, data);
    axil_write(AddrConfig, 32'h0007_0000, resp, 0, 0, 2);
    axil_write(AddrConfig, 32'h0007_0121, resp);
    axil_write(AddrConfig, 32'h0007_01FF, resp, 0, 0, 0, 5);
    reg_rd(AddrConfig, data);
    axil_write(AddrConfig, 32'h000C_0014, resp);

    // read-only registers and unmapped addresses
    reg_wr(AddrId, 32'hFFFF_FFFF);
    reg_wr(AddrStatus, 32'hFFFF_FFFF);
    for (int a = 0; a < 4096; a++) begin
      bit listed;
      listed = 1'b0;
      foreach (mapped[i]) if (12'(a) == mapped[i]) listed = 1'b1;
      if (!listed) begin
        axil_read(12'(a), data, resp);
        if (a < 64 || a % 256 == 20 || a > 4088) axil_write(12'(a), 32'hFFFF_FFFF, resp);
      end
    end
    for (int i = 0; i < 13; i++) reg_rd(mapped[i], data);

    // SWAP and SOFT_RESET ignore zeros
    reg_wr(AddrSwap, 32'hFFFF_FFFE);
    reg_rd(AddrSwap, data);
    reg_wr(AddrSoftReset, 32'hFFFF_FFF8);
    wait_cycles(64);
    if (s_grid_tready !== 1'b1 || s_wt_tready !== 1'b1) fail("writing 0 to SOFT_RESET stopped a port");
    reg_rd(AddrSoftReset, data);
    reg_wr(AddrSwap, 32'h1);
    reg_rd(AddrSwap, data);

    // every counter counts and clears
    push_wt({4'h7, 60'd0}, 1'b1);
    push_all_beams();
    push_fill();
    wait_weights_done();
    push_tone(1'b0, 1'b0);
    push_tone(1'b0, 1'b1);
    push_frame(20);
    grid_q[5].sos = 1'b1;
    grid_q[9].last = 1'b1;
    wait_idle();
    strobe_soon();
    wait_cycles(8);
    arm();
    strobe_soon();
    wait_cycles(8);
    arm();
    strobe_soon();
    wait_cycles(8);
    clk_stop_req = 1'b1;
    while (clk_stop_ack !== 1'b1) wait_core();
    strobe_soon();
    clk_stop_req = 1'b0;
    while (clk_stop_ack === 1'b1) wait_core();
    push_frame(20);
    wait_idle();
    push_frame(20);
    eg_force = 0;
    while (m_egress_tvalid !== 1'b1) wait_div4();
    wait_cycles(40);
    reg_wr(AddrSoftReset, 32'h4);
    while (sr_active) wait_div2();
    eg_force = 1;
    wait_idle();
    check_counters();
    for (int c = 0; c < Counters; c++) begin
      count_range(c, cyc, low_tmp, high_tmp);
      if (low_tmp == 0) fail($sformatf("bench: counter %0d saw no event", c));
    end
    for (int a = 32'h20; a <= 32'h38; a += 4) reg_wr(12'(a), rand32());
    reg_wr(AddrErrSat, 32'hFFFF_FFFF);
    check_counters();

    // STATUS with a frame open and paused on a tone group boundary, then idle
    set_config(20, 12);
    grid_gap = 0;
    push_frame(20);
    grid_q = grid_q[0:99];
    wait_cycles(2000);
    expect_status(3'b011, 3'b011);

    // CONFIG written while that frame is open: it keeps its length and SHIFT, and the
    // next frame takes the new ones. With 17 PRBs there are still three subbands, so the
    // open frame is interpolated alike with the old count or the new one.
    reg_wr(AddrConfig, 32'h000A_0011);
    reg_rd(AddrConfig, data);
    for (int t = 100; t < 240; t++) push_tone(1'b0, t == 239);
    wait_idle();
    expect_status(3'b101, 3'b111);
    push_frame(17);
    wait_idle();
    check_counters();
    config_before_open(20, 12);
    check_counters();

    // write and read of one register on the same edge
    begin
      longint at;
      at = div2_edge_ahead(12);
      fork
        axil_write(AddrConfig, 32'h0009_0010, resp, at - 4);
        axil_read(AddrConfig, data, resp, at - 4);
      join
      if (aw_fire_edge != at || ar_fire_edge != at) fail("same-edge write and read did not meet");
      if (data[8:0] != 9'd20) fail("read on the write's edge did not return the old CONFIG");
      reg_rd(AddrConfig, data);
    end

    // a read accepted on the next clk_div2 edge sees the write
    begin
      longint at;
      at = div2_edge_ahead(12);
      fork
        axil_write(AddrConfig, 32'h000B_0011, resp, at - 4);
        axil_read(AddrConfig, data, resp, at - 2);
      join
      if (aw_fire_edge != at || ar_fire_edge != at + 2) fail("write and the read after it were not accepted as planned");
      if (data != 32'h000B_0011) fail($sformatf("read on the edge after a CONFIG write returned 0x%08x", data));
    end

    // other write traffic leaves CONFIG as it is: a CONFIG-like value on the bus without
    // VALID, then writes of it elsewhere, with the data ahead of the address or behind it
    wait_div2();
    s_axil_awaddr = AddrConfig;
    s_axil_wdata = 32'h000E_0033;
    wait_cycles(16);
    axil_write(AddrStatus, 32'h000E_0033, resp, 0, 6, 0);
    axil_write(12'h104, 32'h000E_0033, resp, 0, 0, 3);
    axil_write(AddrErrGrid, 32'h000E_0033, resp);
    reg_rd(AddrConfig, data);
    if (data != 32'h000B_0011) fail($sformatf("CONFIG reads 0x%08x after writes to other registers", data));

    // a counter cleared on the edge where it counts
    for (int offset = -3; offset <= 3; offset++) begin
      longint at;
      at = div2_edge_ahead(16);
      reg_wr(AddrSymbols, 0);
      at = div2_edge_ahead(16);
      fork
        axil_write(AddrSymbols, 32'h0, resp, at - 4 + 2 * offset);
      join_none
      strobe_at(at);
      wait_cycles(24);
      reg_rd(AddrSymbols, data);
    end

    // SYMBOLS read with its response held while strobes arrive. The value accepted is the
    // count from before the read's edge. No strobe is sampled on the two clk_div2 edges
    // just before that edge, where the count may or may not include it.
    foreach (holds[i]) begin
      longint at;
      int counted;
      logic [31:0] held_value;
      logic [31:0] after_value;
      reg_wr(AddrSymbols, 0);
      at = div2_edge_ahead(40);
      counted = rand_range(1, 5);
      for (int k = 0; k < counted; k++) strobe_plan[at - 8 - 4 * k] = 1'b1;
      for (int k = 0; 4 * k <= 2 * holds[i]; k++) strobe_plan[at + 4 * k] = 1'b1;
      held_read(AddrSymbols, holds[i], held_value, at - 4);
      if (ar_fire_edge != at) fail($sformatf("held read of SYMBOLS accepted at %0d, planned %0d", ar_fire_edge, at));
      if (held_value != 32'(counted))
        fail($sformatf("SYMBOLS held %0d cycles reads %0d, expected %0d", holds[i], held_value, counted));
      reg_rd(AddrSymbols, after_value);
      note($sformatf("SYMBOLS held %0d cycles reads %0d, the next read %0d", holds[i], held_value, after_value));
      if (after_value <= held_value) fail("bench: SYMBOLS did not count during the held read");
    end

    // SYMBOLS wraps and ERR_DROP stops at 0xFFFF
    reg_wr(AddrSymbols, 0);
    reg_wr(AddrErrDrop, 0);
    grid_gap = 0;
    for (int i = 0; i < 65540; i++) push_tone(1'b0, 1'b0);
    for (longint i = 0; i < 65538; i++) strobe_plan[div2_edge_ahead(8) + 4 * i] = 1'b1;
    while (grid_q.size() > 0 || strobe_plan.size() > 0) wait_cycles(256);
    wait_cycles(64);
    reg_rd(AddrSymbols, data);
    if (data != 32'd2) fail($sformatf("SYMBOLS reads %0d after 65538 strobes", data));
    reg_rd(AddrErrDrop, data);
    if (data != 32'hFFFF) fail($sformatf("ERR_DROP reads %0d after 65540 drops", data));
    check_counters();

    // ERR_SAT stops at 0xFFFF with every sample clipped, and a clear starts it again from 0
    set_config(273, 0);
    push_full_scale_weights();
    swap_in();
    reg_wr(AddrErrSat, 0);
    repeat (3) push_full_scale_frame(273);
    wait_idle();
    reg_rd(AddrErrSat, data);
    if (data != 32'hFFFF) fail($sformatf("ERR_SAT reads %0d after %0d clipped samples", data, 3 * 12 * 273 * Ports));
    reg_wr(AddrErrSat, 0);
    reg_rd(AddrErrSat, data);
    if (data != 32'd0) fail($sformatf("ERR_SAT reads %0d after a clear at 0xFFFF", data));
    set_config(20, 0);
    push_full_scale_frame(20);
    wait_idle();
    reg_rd(AddrErrSat, data);
    if (data != 32'(12 * 20 * Ports)) fail($sformatf("ERR_SAT reads %0d after one clipped 20-PRB frame", data));

    // A read and a clear of ERR_SAT accepted on one clk_div2 edge while the array adds samples.
    // The read returns the count from before the edge and the samples added on that edge are
    // lost, two at most, so with T clipped samples in the frame, R read and F counted after
    // it, the loss T - R - F lies between 0 and 2.
    for (int offset = 0; offset < 4; offset++) begin
      longint at;
      int opened;
      int lost;
      logic [31:0] read_value;
      logic [31:0] final_value;
      reg_wr(AddrErrSat, 0);
      opened = frame_count;
      push_full_scale_frame(20);
      while (!frame_egress_edge.exists(opened)) wait_div4();
      at = div2_edge_ahead(12) + 2 * offset;
      fork
        axil_write(AddrErrSat, 32'd0, resp, at - 4);
        axil_read(AddrErrSat, read_value, resp, at - 4);
      join
      if (aw_fire_edge != at || ar_fire_edge != at) fail("ERR_SAT read and clear were not accepted on one edge");
      wait_idle();
      reg_rd(AddrErrSat, final_value);
      if (frame_clip_low[opened] != 12 * 20 * Ports) fail("bench: a full-scale frame does not clip every sample");
      lost = frame_clip_low[opened] - int'(read_value) - int'(final_value);
      note($sformatf("ERR_SAT read and cleared at edge %0d: read %0d, then %0d, of %0d, so %0d lost", at, read_value,
                     final_value, frame_clip_low[opened], lost));
      if (lost < 0 || lost > 2) fail($sformatf("ERR_SAT lost %0d samples to a clear on the edge of a read", lost));
    end

    // ERR_SAT read with its response held while a full-scale frame is counted
    foreach (holds[i]) begin
      int opened;
      logic [31:0] held_value;
      logic [31:0] after_value;
      reg_wr(AddrErrSat, 0);
      opened = frame_count;
      push_full_scale_frame(20);
      while (!frame_egress_edge.exists(opened)) wait_div4();
      held_read(AddrErrSat, holds[i], held_value);
      reg_rd(AddrErrSat, after_value);
      note($sformatf("ERR_SAT held %0d cycles reads %0d, the next read %0d", holds[i], held_value, after_value));
      if (after_value <= held_value) fail("bench: ERR_SAT did not count during the held read");
      wait_idle();
      check_err_sat_exact("after a held read");
    end
    check_counters();
  endtask

  task automatic test_errors();
    /*verilator no_inline_task*/
    logic [31:0] data;
    int subbands;
    watchdog_cycles = 300000;
    start_bench();
    set_config(20, 12);
    eg_force = -1;
    eg_ready_pct = 70;
    load_and_swap(1'b1);
    subbands = subband_count(20);

    // grid framing errors
    push_tone(1'b0, 1'b0);
    push_tone(1'b0, 1'b1);
    push_frame(20);
    grid_q[2 + 50].sos = 1'b1;
    grid_q[2 + 100].last = 1'b1;
    grid_q[2 + 101].last = 1'b1;
    grid_q[2 + 239].last = 1'b0;
    push_tone(1'b0, 1'b1);
    push_frame(20, 16, 500);
    for (int t = 0; t < 240; t++) grid_q[grid_q.size() - 240 + t].mute = t < 96 || t % 7 == 0;
    push_frame(20);
    grid_q[grid_q.size() - 240 + 239].last = 1'b0;
    grid_q[grid_q.size() - 240 + 120].last = 1'b1;
    grid_q[grid_q.size() - 240].last = 1'b1;
    wait_idle();
    check_counters();

    // malformed weight packets of each kind, each followed by good ones
    push_wt({4'h0, 60'h123}, 1'b0);
    push_wt(64'h1, 1'b0);
    push_wt(64'h2, 1'b1);
    push_wt({4'h3, 60'h0}, 1'b1);
    push_wt({4'hF, 60'h0}, 1'b0);
    push_wt(64'h0, 1'b1);
    push_update(subbands, planned_beam(), 3);
    push_update(63, planned_beam(), 3);
    push_wt({4'h2, 40'd0, 4'd2, 3'd0, 5'd3, 2'd0, 6'd1}, 1'b1);
    push_wt({4'h1, 55'd0, 5'd9}, 1'b1);
    build_beam_load(7);
    push_scratch(6);
    build_update(2, 7, 5);
    push_scratch(3);
    build_update(1, 5, 15);
    push_scratch(8, 1'b1);
    push_wt(64'h1234, 1'b0);
    push_wt({4'h1, 60'd0}, 1'b1);
    build_beam_load(4);
    push_scratch(16, 1'b1);
    push_wt({4'h2, 60'd0}, 1'b0);
    push_wt(64'h5, 1'b1);
    push_beam_load(7);
    push_fill(1);
    wait_weights_done();
    check_counters();
    swap_in();
    push_frame(20);
    wait_idle();
    check_counters();

    // cases from the reference model
    eg_force = -1;
    eg_ready_pct = 60;
    grid_gap = 20;
    run_case("corner_short");
    run_case("corner_single");
    run_case("corner_odd");
    run_case("corner_clip");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // SWAP.DISARM

  localparam int StepFill = 1;
  localparam int StepFrame = 2;
  localparam int StepUpdate = 3;
  localparam int StepConfig = 4;
  localparam logic [31:0] ScriptMagic = 32'h4653_0001;
  logic [95:0] script_step[0:255];

  // Swap script from the reference model: meetings of a strobe and a SWAP write, fills, single
  // subband updates, CONFIG writes and frames, each followed by the SWAP and ERR_SWAP values
  // that the model reads
  task automatic run_swap_script(string name);
    /*verilator no_inline_task*/
    int steps;
    int start_slot;
    for (int i = 0; i < 256; i++) script_step[i] = '0;
    $readmemh({case_dir, "/", name, ".hex"}, script_step);
    if (script_step[0][95:64] !== ScriptMagic) begin
      fail($sformatf("swap script %s not found in %s", name, case_dir));
      return;
    end
    steps = int'(script_step[0][31:0]);
    start_slot = slot_active;
    reg_wr(AddrErrSwap, 0);
    for (int i = 1; i <= steps; i++) begin
      logic [31:0] value;
      int kind;
      int offset;
      logic [3:0] expect_value;
      value = script_step[i][95:64];
      kind = int'(script_step[i][63:56]);
      offset = int'(signed'(script_step[i][39:32]));
      expect_value = script_step[i][3:0] ^ {1'b0, 1'(start_slot), 2'b00};
      if (kind == StepFill) begin
        push_fill();
        wait_full();
      end else if (kind == StepFrame) begin
        push_frame(reg_nprb);
        wait_idle();
      end else if (kind == StepUpdate) begin
        push_update(int'(value), planned_beam(), random_exponent());
        wait_weights_done();
      end else if (kind == StepConfig) begin
        reg_wr(AddrConfig, value);
        wait_cycles(16);
      end else begin
        swap_meet(script_step[i][40], value, script_step[i][48] ? -offset : NoEvent);
      end
      expect_swap(expect_value, int'(script_step[i][31:16]), $sformatf("%s step %0d", name, i));
    end
    note($sformatf("swap script %s: %0d steps", name, steps));
  endtask

  // A disarm followed by a reset as soon as the AXI4-Lite port allows: a SOFT_RESET write right
  // after the disarm's response, or rst_n sampled on the next core edge (kind 3). The swap is
  // pending with a fresh arm, and strobes follow the disarm before the reset starts.
  task automatic disarm_then_reset(int kind);
    /*verilator no_inline_task*/
    longint at;
    int old_slot;
    int opened;
    logic [1:0] resp;
    if (!mask_full) push_fill();
    wait_full();
    reg_wr(AddrErrSwap, 0);
    arm();
    strobe_soon();
    wait_cycles(4);
    if (!swap_pending) fail("bench: the swap before the disarm was not taken");
    arm();
    expect_swap(swap_bits(1'b1, 1'b1, 1'b1), 0, $sformatf("reset %0d: armed while pending", kind));
    old_slot = slot_active;
    at = div2_edge_ahead(16);
    strobe_plan[at + 2] = 1'b1;
    if (kind < 3) begin
      strobe_plan[at + 8] = 1'b1;
      axil_write(AddrSwap, 32'h2, resp, at - 4);
      axil_write(AddrSoftReset, 32'(1 << kind), resp, 0, 0, 0, 0, 4'hF, 1'b1);
      if (aw_fire_edge != at + 6)
        fail($sformatf("SOFT_RESET write after the disarm at %0d accepted at %0d, planned %0d", at, aw_fire_edge,
                       at + 6));
      while (sr_active) wait_div2();
      wait_edge(sr_end + 16);
      expect_swap(swap_bits(kind == 2, 1'b0, 1'b0), 0, $sformatf("soft reset %0d after a disarm", kind));
    end else begin
      fork
        axil_write(AddrSwap, 32'h2, resp, at - 4);
      join_none
      wait_edge(at);
      if (aw_fire_edge != at) fail($sformatf("disarm before rst_n accepted at %0d, planned %0d", aw_fire_edge, at));
      pulse_rst_n(phase_of(at + 1));
      if (rst_assert_edge != at + 1)
        fail($sformatf("rst_n sampled low at %0d, planned %0d after the disarm", rst_assert_edge, at + 1));
      first_access_after_reset(AddrSwap);
      expect_swap(4'b0000, 0, "rst_n after a disarm");
      set_config(20, 11);
    end

    // the pending swap is gone: the next frame keeps the slot, and a strobe finds no arm
    opened = frame_count;
    push_frame(20);
    wait_idle();
    if (frame_slot_of[opened] != old_slot && kind < 3) fail("bench: a frame after the reset took the new slot");
    strobe_soon();
    expect_swap(swap_bits(kind == 2, 1'b0, 1'b0), 0, $sformatf("reset %0d: strobe after it", kind));

    // a new arm is taken when the reset kept the mask, else refused
    arm();
    strobe_soon();
    expect_swap(swap_bits(kind == 2, kind == 2, 1'b0), kind == 2 ? 0 : 1, $sformatf("reset %0d: arm after it", kind));
    push_frame(20);
    wait_idle();
  endtask

  // SWAP writes with ARM from a SOFT_RESET write until that reset ends are answered OKAY and
  // lost. The first arm is accepted before the reset starts, the second in its middle.
  task automatic arm_in_soft_reset(int kind);
    /*verilator no_inline_task*/
    longint at;
    longint start;
    logic [31:0] data;
    logic [1:0] resp;
    if (!mask_full) push_fill();
    wait_full();
    reg_wr(AddrErrSwap, 0);
    expect_swap(swap_bits(1'b1, 1'b0, 1'b0), 0, $sformatf("reset %0d: before the arms", kind));

    // a phase-0 write puts the next write's edge ahead of the reset's start
    at = div4_edge_ahead(16);
    start = soft_reset_start(at);
    axil_write(AddrSoftReset, 32'(1 << kind), resp, at - 4);
    if (aw_fire_edge != at) fail($sformatf("SOFT_RESET write accepted at %0d, planned %0d", aw_fire_edge, at));
    axil_write(AddrSwap, 32'h1, resp, 0, 0, 0, 0, 4'hF, 1'b1);
    if (aw_fire_edge <= at || aw_fire_edge >= start)
      fail($sformatf("arm accepted at %0d, not between the write at %0d and the reset at %0d", aw_fire_edge, at,
                     start));
    if (resp !== 2'b00) fail($sformatf("reset %0d: arm before the reset gave response %0d", kind, resp));

    axil_write(AddrSwap, 32'h1, resp, start + SoftResetLength / 2 - 4);
    if (aw_fire_edge != start + SoftResetLength / 2)
      fail($sformatf("arm in the reset accepted at %0d, planned %0d", aw_fire_edge, start + SoftResetLength / 2));
    if (resp !== 2'b00) fail($sformatf("reset %0d: arm in the reset gave response %0d", kind, resp));

    // both arms are gone once SOFT_RESET reads 0, and a strobe finds none
    do reg_rd(AddrSoftReset, data); while (data[kind]);
    expect_swap(swap_bits(kind == 2, 1'b0, 1'b0), 0, $sformatf("reset %0d: arms before and in it", kind));
    strobe_soon();
    expect_swap(swap_bits(kind == 2, 1'b0, 1'b0), 0, $sformatf("reset %0d: strobe after the lost arms", kind));
  endtask

  task automatic test_disarm();
    /*verilator no_inline_task*/
    logic [31:0] data;
    logic [1:0] resp;
    int old_slot;
    int opened;
    logic [11:0] others[9];
    watchdog_cycles = cyc + 150000;
    start_bench();
    reg_rd(AddrId, data);
    if (data[3:0] != 4'd3) fail($sformatf("ID.VERSION reads %0d, expected 3", data[3:0]));
    set_config(20, 11);
    eg_force = 1;
    grid_gap = 0;
    wt_gap = 0;
    push_all_beams();
    wait_weights_done();
    run_swap_script("disarm_script");

    // from here on the slot is not full and nothing is armed or pending
    reg_wr(AddrSwap, 32'h2);
    if (!swap_pending) begin
      if (!mask_full) push_fill();
      swap_in();
    end
    push_frame(20);
    wait_idle();

    // not armed: no effect, also with a strobe on the disarm's edge, and a later arm stands
    reg_wr(AddrErrSwap, 0);
    swap_meet(1'b1, 32'h2, NoEvent, 2);
    if (meet_value[0] !== 1'b0) fail("ARMED reads 1 after a disarm while not armed");
    swap_meet(1'b1, 32'hFFFF_FFFE, 0, 0);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "disarm and strobe on one edge, not armed, slot not full");
    arm();
    expect_swap(swap_bits(1'b0, 1'b0, 1'b1), 0, "arm after a disarm while not armed");

    // armed, slot not full: a read on the disarm's edge still sees the arm, a read on the next
    // edge does not, and a strobe on the next edge is not counted
    swap_meet(1'b1, 32'h2, 2, 0);
    if (meet_value[0] !== 1'b1) fail("a read on the disarm's edge does not see the arm");
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "strobe on the edge after a disarm, slot not full");
    arm();
    swap_meet(1'b1, 32'h2, NoEvent, 2);
    if (meet_value[0] !== 1'b0) fail("ARMED reads 1 on the edge after a disarm");
    strobe_soon();
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "strobe after a disarm, slot not full");

    // armed, slot not full, strobe on the disarm's edge or the edge before: refused and counted once
    arm();
    swap_meet(1'b1, 32'h2, 0);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "disarm and strobe on one edge, armed, slot not full");
    arm();
    swap_meet(1'b1, 32'h2, -2);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 2, "disarm on the edge after a refused strobe");

    // slot full: a strobe after the disarm is not taken, and one on a not armed disarm's edge neither
    push_fill();
    wait_full();
    reg_wr(AddrErrSwap, 0);
    arm();
    swap_meet(1'b1, 32'h2, 2);
    expect_swap(swap_bits(1'b1, 1'b0, 1'b0), 0, "strobe on the edge after a disarm, slot full");
    swap_meet(1'b1, 32'h2, 0, 0);
    if (meet_value[0] !== 1'b0) fail("ARMED reads 1 before a disarm while not armed");
    expect_swap(swap_bits(1'b1, 1'b0, 1'b0), 0, "disarm and strobe on one edge, not armed, slot full");

    // armed and full, strobe on the disarm's edge: the swap becomes pending
    arm();
    swap_meet(1'b1, 32'h2, 0);
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 0, "disarm and strobe on one edge, armed, slot full");

    // pending: a disarm leaves it, and an arm written after it is withdrawn before the next strobe
    swap_meet(1'b1, 32'h2, NoEvent, 2);
    if (meet_value[1:0] !== 2'b10) fail($sformatf("SWAP reads 0x%x after a disarm while pending", meet_value));
    arm();
    expect_swap(swap_bits(1'b1, 1'b1, 1'b1), 0, "arm while pending");
    swap_meet(1'b1, 32'h2, 2, 0);
    if (meet_value[1:0] !== 2'b11) fail($sformatf("SWAP reads 0x%x on the edge of a disarm while pending", meet_value));
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 0, "strobe after an arm withdrawn while pending");
    strobe_soon();
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 0, "second strobe after an arm withdrawn while pending");
    old_slot = slot_active;
    opened = frame_count;
    push_frame(20);
    wait_idle();
    if (frame_slot_of[opened] == old_slot) fail("bench: the swap pending through a disarm did not flip");
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "flip after a disarm while pending");

    // disarm on the edge after a strobe that took the arm: the swap stays pending and flips
    push_fill();
    wait_full();
    arm();
    swap_meet(1'b1, 32'h2, -2);
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 0, "disarm on the edge after a strobe took the arm");
    old_slot = slot_active;
    opened = frame_count;
    push_frame(20);
    wait_idle();
    if (frame_slot_of[opened] == old_slot) fail("bench: the swap taken before the disarm did not flip");
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "flip after a disarm on the edge after the strobe");

    // ARM and DISARM both set act as ARM alone
    swap_meet(1'b1, 32'h3, NoEvent, 0);
    if (meet_value[0] !== 1'b0) fail("a read on the edge of an ARM and DISARM write sees the arm");
    swap_meet(1'b1, 32'hFFFF_FFFF, NoEvent, 2);
    if (meet_value[0] !== 1'b1) fail("ARM and DISARM written while armed withdrew the arm");
    strobe_soon();
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "strobe after ARM and DISARM, slot not full");
    reg_wr(AddrErrSwap, 0);
    push_fill();
    wait_full();
    swap_meet(1'b1, 32'h3, 0);
    expect_swap(swap_bits(1'b1, 1'b0, 1'b1), 0, "ARM and DISARM on a strobe's edge, not armed");
    swap_meet(1'b1, 32'h3, 0);
    expect_swap(swap_bits(1'b1, 1'b1, 1'b1), 0, "ARM and DISARM on a strobe's edge, armed");
    strobe_soon();
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 1, "the new arm on a second strobe while pending");
    push_frame(20);
    wait_idle();
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "flip after ARM and DISARM");

    // the DISARM bit of other addresses, unaligned ones included, leaves the arm standing
    others = '{AddrId, AddrStatus, AddrErrSwap, 12'h009, 12'h00A, 12'h018, 12'h108, 12'h808, AddrConfig};
    arm();
    foreach (others[i]) axil_write(others[i], others[i] == AddrConfig ? 32'h0000_01FE : 32'hFFFF_FFFE, resp);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b1), 0, "DISARM data written to other addresses");
    swap_meet(1'b1, 32'h2, NoEvent);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "disarm after writes to other addresses");

    // every reset right after a disarm
    for (int kind = 0; kind < 4; kind++) disarm_then_reset(kind);

    // arm written before and during each soft reset
    for (int kind = 0; kind < 3; kind++) arm_in_soft_reset(kind);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // CONFIG writes near a frame's first tone

  localparam int WriteSet = 0;
  localparam int WriteSame = 1;
  localparam int WriteAfter = 2;
  localparam int WriteBefore = 3;
  localparam int WriteHeld = 4;
  localparam logic [31:0] ConfigCaseMagic = 32'h4648_0003;

  function automatic logic [31:0] config_value(int nprb, int shift);
    /*verilator no_inline_task*/
    return {12'd0, 4'(shift), 7'd0, 9'(nprb)};
  endfunction

  function automatic string write_when(int method, int offset);
    /*verilator no_inline_task*/
    case (method)
      WriteSame: return "on the edge of its first tone";
      WriteAfter: return $sformatf("%0d core cycles after its first tone", offset);
      WriteBefore: return "2 core cycles before the next first tone";
      WriteHeld: return "while it waited in the ring";
      default: return "before it";
    endcase
  endfunction

  task automatic config_write_at(int nprb, int shift, longint at, string what);
    /*verilator no_inline_task*/
    logic [1:0] resp;
    axil_write(AddrConfig, config_value(nprb, shift), resp, at - 4);
    if (aw_fire_edge != at) fail($sformatf("CONFIG write %s accepted at %0d, planned %0d", what, aw_fire_edge, at));
  endtask

  // Frames of a case from the reference model, each with its own NPRB and SHIFT. A frame's
  // CONFIG is written on the edge that accepts the previous frame's first tone (WriteSame), some
  // core cycles after it (WriteAfter), on the clk_div2 edge 2 core cycles before the frame's own
  // first tone (WriteBefore), or while the previous frame's first tone waits in a full ring
  // behind the one before it (WriteHeld). For that the egress port stalls, so that the array
  // stops ahead of the last section of the frame before, which must be shorter than the ring.
  task automatic run_config_case(string name, int methods[], int offsets[]);
    /*verilator no_inline_task*/
    int frames;
    int weight_nprb;
    int amplitude;
    int mute;
    int nprb[];
    int shift[];
    logic [31:0] state;
    logic [31:0] sat_before;
    for (int i = 0; i < 256; i++) case_cfg[i] = 32'd0;
    $readmemh({case_dir, "/", name, "_cfg.hex"}, case_cfg);
    $readmemh({case_dir, "/", name, "_wt.hex"}, case_wt);
    $readmemh({case_dir, "/", name, "_digest.hex"}, case_digest);
    $readmemh({case_dir, "/", name, "_words.hex"}, case_words);
    if (case_cfg[0] !== ConfigCaseMagic) begin
      fail($sformatf("case %s not found in %s", name, case_dir));
      return;
    end
    weight_nprb = int'(case_cfg[1]);
    frames = int'(case_cfg[3]);
    state = case_cfg[4];
    amplitude = int'(case_cfg[5]);
    mute = int'(case_cfg[6]);
    case_groups = int'(case_cfg[7]);
    case_digests = int'(case_cfg[9]);
    case_word_count = int'(case_cfg[10]);
    case_group_start[0] = longint'(signed'(case_cfg[11]));
    case_group_use[0] = int'(case_cfg[12]);
    case_group_end[0] = int'(case_cfg[13]);
    if (case_groups != 1 || frames != methods.size() || frames != offsets.size()) begin
      fail($sformatf("bench: case %s has %0d groups and %0d frames, the plan %0d frames", name, case_groups, frames,
                     methods.size()));
      return;
    end
    nprb = new[frames];
    shift = new[frames];
    for (int f = 0; f < frames; f++) begin
      nprb[f] = int'(case_cfg[11 + 3 * case_groups + 2 * frames + f]);
      shift[f] = int'(case_cfg[11 + 3 * case_groups + 3 * frames + f]);
    end

    // weights for every subband of the widest frame, then frame 0's CONFIG on an idle block
    set_config(weight_nprb, shift[0]);
    reg_rd(AddrErrSat, sat_before);
    case_frames = frames;
    case_base = frame_count;
    case_digest_index = 0;
    case_word_index = 0;
    case_hash = FnvBasis;
    case_on = 1'b1;
    case_send_group(0);
    swap_in();
    tone_state = state;
    set_config(nprb[0], shift[0]);

    for (int f = 0; f < frames; f++) begin
      longint open;
      bit next_held;
      int errors_before;
      errors_before = errors;
      next_held = f + 2 < frames && methods[f + 2] == WriteHeld;

      // a held frame was queued behind the one before it
      if (f + 1 < frames && methods[f + 1] == WriteHeld) begin
        int tones;
        for (int i = 0; i < 20000 && !frame_grid_edge.exists(case_base + f); i++) wait_div4();
        wait_cycles(offsets[f + 1]);
        tones = gf_id == case_base + f ? gf_index : 0;
        if (!(s_grid_tvalid && s_grid_tready !== 1'b1) || tones == 0 || tones >= 64)
          fail($sformatf("bench: frame %0d is not held in the ring (%0d tones accepted, grid tready %b)", f, tones,
                         s_grid_tready));
        reg_wr(AddrConfig, config_value(nprb[f + 1], shift[f + 1]));
        if (s_grid_tready === 1'b1) fail($sformatf("bench: the ring moved while CONFIG was written behind frame %0d", f));
        note($sformatf("frame %0d held in the ring behind frame %0d (%0d tones accepted): CONFIG written at %0d, %0d core cycles after its first tone",
                       f, f - 1, tones, aw_fire_edge, aw_fire_edge - frame_grid_edge[case_base + f]));
        eg_force = 1;
        wait_idle();
        note($sformatf("frame %0d: NPRB %0d SHIFT %0d, next CONFIG written %s: %0d misses", f, nprb[f], shift[f],
                       write_when(methods[f + 1], offsets[f + 1]), errors - errors_before));
        continue;
      end

      // ring empty and no frame open, first tone on a planned clk_div4 edge
      wait_idle();
      expect_status(3'b101, 3'b011);
      open = div4_edge_ahead(24);
      grid_hold = 1'b1;
      push_frame(nprb[f], amplitude, mute);
      if (next_held) begin
        eg_force = 0;
        push_frame(nprb[f + 1], amplitude, mute);
      end
      grid_start_edge = open - 4;
      grid_hold = 1'b0;
      if (methods[f] == WriteBefore) config_write_at(nprb[f], shift[f], open - 2, $sformatf("for frame %0d", f));
      if (f + 1 < frames && (methods[f + 1] == WriteSame || methods[f + 1] == WriteAfter))
        config_write_at(nprb[f + 1], shift[f + 1], open + offsets[f + 1], $sformatf("for frame %0d", f + 1));
      wait_edge(open + 1);
      grid_start_edge = 0;
      if (frame_grid_edge[case_base + f] != open)
        fail($sformatf("first tone of frame %0d accepted at %0d, planned %0d", f, frame_grid_edge[case_base + f], open));
      if (frame_nprb_of[case_base + f] != nprb[f])
        fail($sformatf("bench: frame %0d opened with NPRB %0d, the case has %0d", f, frame_nprb_of[case_base + f], nprb[f]));
      if (!next_held) begin
        wait_idle();
        note($sformatf("frame %0d: NPRB %0d SHIFT %0d, next CONFIG written %s: %0d misses", f, nprb[f], shift[f],
                       f + 1 < frames ? write_when(methods[f + 1], offsets[f + 1]) : "never", errors - errors_before));
      end
    end
    wait_idle(400000);
    case_results(name, sat_before);
  endtask

  task automatic test_configedge();
    /*verilator no_inline_task*/
    int methods[];
    int offsets[];
    watchdog_cycles = cyc + 300000;
    start_bench();
    eg_force = 1;
    grid_gap = 0;
    wt_gap = 0;
    methods = '{WriteSet, WriteSame, WriteSame, WriteSame, WriteAfter, WriteAfter, WriteBefore, WriteAfter,
                WriteAfter, WriteAfter, WriteHeld, WriteBefore};
    offsets = '{0, 0, 0, 0, 2, 20, 0, 12, 4, 40, 800, 0};
    run_config_case("config_edge", methods, offsets);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // NPRB changes that change the subband count S of the next slot

  localparam int ResizeEdges = 24;

  // CONFIG write on a planned clk_div2 edge and a SWAP read at an offset from it, then
  // ResizeEdges clk_div2 edges of s_wt_tready in the log
  task automatic resize_at(int nprb, int read_offset, output longint at);
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    at = div2_edge_ahead(16);
    fork
      axil_write(AddrConfig, config_value(nprb, reg_shift), write_resp, at - 4);
      if (read_offset != NoEvent) axil_read(AddrSwap, meet_value, read_resp, at + read_offset - 4);
    join
    if (aw_fire_edge != at) fail($sformatf("CONFIG write accepted at %0d, planned %0d", aw_fire_edge, at));
    if (read_offset != NoEvent && ar_fire_edge != at + read_offset)
      fail($sformatf("SWAP read accepted at %0d, planned %0d", ar_fire_edge, at + read_offset));
    wait_edge(at + 2 * ResizeEdges + 1);
  endtask

  // s_wt_tready low on the clk_div2 edges after held_from up to held_to, high on the others
  function automatic void check_ready(longint origin, int edges, longint held_from, longint held_to, string what);
    /*verilator no_inline_task*/
    int misses;
    longint first_miss;
    misses = 0;
    first_miss = Never;
    for (int k = 1; k <= edges; k++) begin
      longint e;
      bit held;
      e = origin + 2 * k;
      held = e > held_from && e <= held_to;
      if (!wt_log.exists(e)) begin
        fail($sformatf("bench: %s: no s_wt_tready sample on edge %0d", what, e));
        return;
      end
      if (wt_log[e].ready == held) begin
        if (misses == 0) first_miss = e;
        misses++;
      end
    end
    if (misses > 0)
      fail($sformatf("%s: s_wt_tready is %0d on the clk_div2 edge %0d core cycles after edge %0d (%0d of %0d edges differ)",
                     what, wt_log[first_miss].ready, first_miss - origin, origin, misses, edges));
  endfunction

  function automatic void check_resize(longint at, longint held_from, longint held_to, string what);
    /*verilator no_inline_task*/
    check_ready(at, ResizeEdges, held_from, held_to, $sformatf("%s, CONFIG written at %0d", what, at));
  endfunction

  // The hold after a CONFIG write that fills the slot rises on the judging edge between packets,
  // else on the edge that accepts the last beat of the packet being received.
  function automatic longint expected_hold(longint judge);
    /*verilator no_inline_task*/
    longint e;
    if (!wt_log.exists(judge) || !wt_log[judge].open) return judge;
    e = judge + 2;
    while (wt_log.exists(e)) begin
      if (wt_log[e].last) return e;
      e += 2;
    end
    return Forever;
  endfunction

  function automatic void check_full_read(longint at, int offset, bit full, string what);
    /*verilator no_inline_task*/
    if (meet_value[3] != full)
      fail($sformatf("%s: SWAP.FULL reads %0d %0d core cycles after the CONFIG write at %0d, expected %0d", what,
                     meet_value[3], offset, at, full));
  endfunction

  task automatic pause_weights();
    /*verilator no_inline_task*/
    wt_pause = 1'b1;
    while (wt_pause) wait_div2();
  endtask

  task automatic test_slotsize();
    /*verilator no_inline_task*/
    longint at;
    longint hold;
    longint complete;
    logic [31:0] data;
    int old_slot;
    int opened;
    watchdog_cycles = cyc + 200000;
    start_swapped(16);

    // next slot full for S = 2, with beam loads waiting behind the hold
    push_update(0, planned_beam(), random_exponent());
    push_update(1, planned_beam(), random_exponent());
    wait_full();
    expect_swap(swap_bits(1'b1, 1'b0, 1'b0), 0, "subbands 0 and 1 written at NPRB 16");
    for (int b = 0; b < 8; b++) push_beam_load(rand_range(0, Beams - 1));

    // NPRB within the same S changes nothing
    resize_at(12, 8, at);
    check_resize(at, Never, Forever, "NPRB 16 to 12");
    check_full_read(at, 8, 1'b1, "NPRB 16 to 12");
    resize_at(16, NoEvent, at);

    // S raised and lowered in turn, with FULL read on both sides of its edge. The sender stops
    // between beam loads before each lowering, so that the hold rises on the judging edge.
    resize_at(24, ConfigJudgeDelay, at);
    check_resize(at, Never, at + ConfigJudgeDelay, "S raised from 2 to 3");
    check_full_read(at, ConfigJudgeDelay, 1'b1, "S raised from 2 to 3");
    pause_weights();
    resize_at(16, ConfigJudgeDelay + HoldFullDelay, at);
    check_resize(at, at + ConfigJudgeDelay, Forever, "S lowered from 3 to 2");
    check_full_read(at, ConfigJudgeDelay + HoldFullDelay, 1'b0, "S lowered from 3 to 2");
    wt_hold = 1'b0;
    resize_at(24, ConfigJudgeDelay + 2, at);
    check_resize(at, Never, at + ConfigJudgeDelay, "S raised from 2 to 3");
    check_full_read(at, ConfigJudgeDelay + 2, 1'b0, "S raised from 2 to 3");
    pause_weights();
    resize_at(16, ConfigJudgeDelay + HoldFullDelay + 2, at);
    check_resize(at, at + ConfigJudgeDelay, Forever, "S lowered from 3 to 2");
    check_full_read(at, ConfigJudgeDelay + HoldFullDelay + 2, 1'b1, "S lowered from 3 to 2");
    wt_hold = 1'b0;
    resize_at(24, NoEvent, at);
    check_resize(at, Never, at + ConfigJudgeDelay, "S raised from 2 to 3");
    wait_weights_done();

    // raised: an armed strobe is refused, the sender completes the slot and the swap is taken
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, "subbands 0 and 1 written, S raised to 3");
    arm();
    strobe_soon();
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "armed strobe after S was raised to 3");
    arm();
    push_update(2, planned_beam(), random_exponent());
    while (!mask_full) wait_div2();
    complete = complete_edge;
    fork
      begin
        logic [31:0] swap_value;
        logic [1:0] swap_resp;
        axil_read(AddrSwap, swap_value, swap_resp, complete + FullDelay - 4);
        if (ar_fire_edge != complete + FullDelay)
          fail($sformatf("SWAP read accepted at %0d, planned %0d", ar_fire_edge, complete + FullDelay));
        if (swap_value[3] != 1'b0) fail("SWAP.FULL reads 1 on the edge where subband 2 completes the slot");
      end
    join_none
    strobe_at(complete + FullDelay + 2);
    wait_cycles(4);
    if (!swap_pending) fail("swap on the first edge with SWAP.FULL set after subband 2 was written was not taken");
    old_slot = slot_active;
    opened = frame_count;
    push_frame(24);
    wait_idle();
    if (frame_slot_of[opened] == old_slot) fail("bench: the frame after the slot was completed kept the old slot");
    for (int p = 0; p < Ports; p++)
      if (!slot_known[slot_active][2][p]) fail($sformatf("bench: subband 2 port %0d of the new slot is not known", p));
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "flip to the slot completed for S = 3");

    // lowered: subbands 0 and 1 written at S = 3 fill the slot without another update, and the
    // beam load in flight keeps the stream open up to its last beat
    push_update(0, planned_beam(), random_exponent());
    push_update(1, planned_beam(), random_exponent());
    wait_weights_done();
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "subbands 0 and 1 written at NPRB 24");
    push_beam_load(rand_range(0, Beams - 1));
    resize_at(16, NoEvent, at);
    hold = expected_hold(at + ConfigJudgeDelay);
    note($sformatf("S lowered from 3 to 2 with a beam load in flight: hold expected %0d core cycles after the write",
                   hold - at));
    check_resize(at, hold, Forever, "S lowered from 3 to 2 with subbands 0 and 1 written");
    reg_rd(AddrSwap, data);
    if (!data[3]) fail("S lowered from 3 to 2 with subbands 0 and 1 written: SWAP.FULL reads 0 after the beam load");
    arm();
    strobe_soon();
    wait_cycles(4);
    if (!swap_pending) fail("swap after S was lowered to the written subbands was not taken");
    old_slot = slot_active;
    opened = frame_count;
    push_frame(16);
    wait_idle();
    if (frame_slot_of[opened] == old_slot) fail("bench: the frame after the lowered slot kept the old slot");
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "flip to the slot filled by lowering S");

    // pending: FULL and the hold stay until the flip when S is raised
    push_update(0, planned_beam(), random_exponent());
    push_update(1, planned_beam(), random_exponent());
    wait_full();
    arm();
    strobe_soon();
    wait_cycles(4);
    if (!swap_pending) fail("swap with subbands 0 and 1 written at NPRB 16 was not taken");
    push_beam_load(rand_range(0, Beams - 1));
    resize_at(24, ConfigJudgeDelay + 2, at);
    check_resize(at, Never, Forever, "S raised from 2 to 3 while a swap is pending");
    if (meet_value[3:1] != {1'b1, 1'(slot_active), 1'b1})
      fail($sformatf("S raised from 2 to 3 while a swap is pending: SWAP reads 0x%x", meet_value[3:0]));
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 1, "S raised from 2 to 3 while a swap is pending");
    old_slot = slot_active;
    opened = frame_count;
    push_frame(24);
    wait_idle();
    if (frame_slot_of[opened] == old_slot) fail("bench: the pending swap did not flip");
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 1, "flip after S was raised while pending");

    // updates, NPRB changes, armed strobes and frames in the order of the reference model
    run_swap_script("slot_script");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Strobes and packets around a CONFIG write that changes S

  // Writes accepted back to back, the first on a planned clk_div2 edge and each next one gap core
  // cycles after the one before. The next VALIDs can be high from the response cycle of the write
  // before, so gap is 4 at the least.
  task automatic write_train(logic [11:0] addrs[], logic [31:0] values[], longint at, int gap, string what);
    /*verilator no_inline_task*/
    int sent;
    int answered;
    longint due;
    while (axil_w_busy) wait_div2();
    axil_w_busy = 1'b1;
    do wait_div2(); while (cyc < at - 4);
    sent = 0;
    answered = 0;
    due = at - 4;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    for (int n = 0; n < 64 && answered < addrs.size(); n++) begin
      bit fire;
      bit b_fire;
      s_axil_awvalid = sent < addrs.size() && cyc >= due;
      s_axil_wvalid = s_axil_awvalid;
      if (s_axil_awvalid) begin
        s_axil_awaddr = addrs[sent];
        s_axil_wdata = values[sent];
      end
      wait_div2_sample();
      fire = s_axil_awvalid && s_axil_awready === 1'b1;
      b_fire = s_axil_bvalid === 1'b1;
      wait_div2();
      if (fire) begin
        if (cyc != at + sent * gap)
          fail($sformatf("%s: write %0d accepted at %0d, planned %0d", what, sent, cyc, at + sent * gap));
        sent++;
        due = cyc + gap - 4;
      end
      if (b_fire) answered++;
    end
    if (answered < addrs.size()) fail($sformatf("%s: %0d of %0d writes answered", what, answered, addrs.size()));
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    axil_w_busy = 1'b0;
  endtask

  task automatic flip_with_frame(int nprb, string what);
    /*verilator no_inline_task*/
    int old_slot;
    int opened;
    old_slot = slot_active;
    opened = frame_count;
    push_frame(nprb);
    wait_idle();
    if (frame_slot_of[opened] == old_slot) fail($sformatf("bench: %s: the next frame kept the old slot", what));
  endtask

  // rst_n, every beam loaded and one frame on a filled slot, with the streams never stalled
  task automatic start_swapped(int nprb);
    /*verilator no_inline_task*/
    start_bench();
    set_config(nprb, 11);
    eg_force = 1;
    grid_gap = 0;
    wt_gap = 0;
    load_and_swap();
    push_frame(nprb);
    wait_idle();
  endtask

  // Each case starts from rst_n with every beam loaded and both slots filled, so that every frame
  // is checked in full and a miss in one case does not carry into the next.
  task automatic slot_start(int nprb);
    /*verilator no_inline_task*/
    start_swapped(nprb);
    push_fill();
    swap_in();
    push_frame(nprb);
    wait_idle();
  endtask

  task automatic write_two_subbands(int beam);
    /*verilator no_inline_task*/
    push_update(0, beam, random_exponent());
    push_update(1, beam, random_exponent());
    wait_weights_done();
  endtask

  // SWAP read, with the swap armed, on the edge where FULL rises, and a strobe on the next edge
  task automatic check_full_rise(logic [31:0] value, longint rise, string what, string when);
    /*verilator no_inline_task*/
    if (ar_fire_edge != rise) fail($sformatf("%s: SWAP read accepted at %0d, planned %0d", what, ar_fire_edge, rise));
    if (value[3:0] !== swap_bits(1'b0, 1'b0, 1'b1))
      fail($sformatf("%s: SWAP reads 0x%x %s, expected 0x%x", what, value[3:0], when, swap_bits(1'b0, 1'b0, 1'b1)));
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), 0, {what, ", strobe after FULL"});
  endtask

  // A strobe sampled offset clk_div2 edges after a CONFIG write that raises S from 2 to 3, with
  // the slot full for S = 2 and armed. A strobe on the write's edge or the next acts before the
  // write is judged and is taken; a later one finds the slot short of subband 2.
  task automatic strobe_after_raise(int offset);
    /*verilator no_inline_task*/
    longint at;
    longint strobe_edge;
    bit taken;
    int refused;
    string what;
    logic [31:0] value;
    logic [1:0] resp;
    logic [3:0] expected;
    what = $sformatf("strobe %0d clk_div2 edges after S was raised from 2 to 3", offset);
    taken = offset < 2;
    refused = 0;

    // slot full for S = 2 and armed
    slot_start(24);
    set_config(16, reg_shift);
    write_two_subbands(planned_beam());
    wait_full();
    arm();
    expect_swap(swap_bits(1'b1, 1'b0, 1'b1), refused, {what, ", before the write"});

    // write, strobe and a SWAP read two clk_div2 edges after the strobe
    at = div2_edge_ahead(16);
    strobe_edge = at + 2 * offset;
    strobe_plan[strobe_edge] = 1'b1;
    fork
      config_write_at(24, reg_shift, at, what);
      axil_read(AddrSwap, value, resp, strobe_edge);
    join
    if (ar_fire_edge != strobe_edge + 4)
      fail($sformatf("%s: SWAP read accepted at %0d, planned %0d", what, ar_fire_edge, strobe_edge + 4));
    expected = taken ? swap_bits(1'b1, 1'b1, 1'b0) : swap_bits(1'b0, 1'b0, 1'b0);
    if (value[3:0] !== expected)
      fail($sformatf("%s: SWAP reads 0x%x on the second clk_div2 edge after the strobe, expected 0x%x", what,
                     value[3:0], expected));
    wait_edge(at + 2 * ResizeEdges + 1);
    check_ready(at, ResizeEdges, Never, taken ? Forever : at + ConfigJudgeDelay, what);
    if (!taken) refused++;
    expect_swap(expected, refused, what);

    // refused: the sender completes the slot for S = 3 and arms again
    if (!taken) begin
      push_update(2, planned_beam(), random_exponent());
      wait_full();
      arm();
      strobe_soon();
      expect_swap(swap_bits(1'b1, 1'b1, 1'b0), refused, {what, ", slot completed for S = 3"});
    end
    flip_with_frame(24, what);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), refused, {what, ", after the flip"});
    check_counters();
  endtask

  task automatic test_slotrace();
    /*verilator no_inline_task*/
    watchdog_cycles = cyc + 300000;
    for (int offset = 0; offset <= 4; offset++) strobe_after_raise(offset);
  endtask

  localparam int PacketNone = 0;
  localparam int PacketUpdate = 1;
  localparam int PacketBeam = 2;
  localparam int PacketDropped = 3;
  localparam int PacketEnded = 4;

  // S lowered from 3 to 2 with subbands 0 and 1 of the next slot written and the swap armed,
  // between packets or on the third beat of a packet: an update of subband 2, a beam load, or a
  // packet of a bad type that is dropped. Between packets the hold rises on the third clk_div2
  // edge after the write. In a packet every beat must be accepted on consecutive edges and the
  // hold rises on the last one. FULL rises on the edge after the hold, or four clk_div2 cycles
  // after the last beat of an update. In the last case an update of subband 1 ends on the edge
  // after the write, so its rows are still in the reconstruct pipeline when the hold rises. A
  // strobe on the edge after FULL then flips, a frame at NPRB 24 reads every subband of the new
  // slot, and the slot after it must take all three subbands again, from the loaded beam in the
  // beam load case.
  task automatic lower_subbands(int kind);
    /*verilator no_inline_task*/
    longint at;
    longint first;
    longint last;
    longint hold;
    longint rise;
    int beam;
    string what;
    string when;
    logic [31:0] value;
    logic [1:0] resp;
    case (kind)
      PacketNone: what = "S lowered from 3 to 2 between packets";
      PacketUpdate: what = "S lowered from 3 to 2 in an update of subband 2";
      PacketBeam: what = "S lowered from 3 to 2 in a beam load";
      PacketDropped: what = "S lowered from 3 to 2 in a dropped packet";
      default: what = "S lowered from 3 to 2 on the next to last beat of an update of subband 1";
    endcase

    // subbands 0 and 1 at S = 3, armed
    slot_start(24);
    write_two_subbands(planned_beam());
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, {what, ", subbands 0 and 1 written at NPRB 24"});
    arm();

    // CONFIG write between packets, or in a packet from a planned edge
    beam = kind == PacketBeam ? rand_range(0, Beams - 1) : planned_beam();
    if (kind == PacketNone) begin
      at = div2_edge_ahead(16);
      hold = at + ConfigJudgeDelay;
      rise = hold + HoldFullDelay;
      when = $sformatf("%0d core cycles after the write", rise - at);
    end else begin
      if (kind == PacketBeam) build_beam_load(beam);
      else build_update(kind == PacketEnded ? 1 : 2, planned_beam(), random_exponent());
      if (kind == PacketDropped) scratch_q[0].data[63:60] = 4'h3;
      first = div2_edge_ahead(24);
      last = first + 2 * (scratch_q.size() - 1);
      at = kind == PacketEnded ? last - 2 : first + 4;
      hold = kind == PacketEnded ? at + ConfigJudgeDelay : last;
      rise = kind == PacketUpdate || kind == PacketEnded ? last + FullDelay : hold + HoldFullDelay;
      when = $sformatf("%0d core cycles after the last beat", rise - last);
      wt_start_edge = first - 2;
      push_scratch();
      if (kind == PacketBeam) beam_planned[beam] = 1'b1;
    end

    // SWAP read on the edge where FULL rises, strobe on the next
    strobe_plan[rise + 2] = 1'b1;
    fork
      config_write_at(16, reg_shift, at, what);
      axil_read(AddrSwap, value, resp, rise - 4);
    join
    wait_edge(rise + 16);
    wt_start_edge = 0;
    check_ready(at, (rise + 14 - at) / 2, hold, Forever, what);
    if (kind != PacketNone && (!wt_log.exists(last) || !wt_log[last].last))
      fail($sformatf("%s: the last beat was not accepted on edge %0d", what, last));
    check_full_rise(value, rise, what, when);

    // flip, then every subband of the new slot at NPRB 24
    flip_with_frame(16, what);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, {what, ", after the flip"});
    if (kind == PacketUpdate || kind == PacketEnded)
      for (int sb = 1; sb <= 2; sb++)
        for (int p = 0; p < Ports; p++)
          if (!slot_known[slot_active][sb][p])
            fail($sformatf("bench: %s: subband %0d port %0d is not known", what, sb, p));
    set_config(24, reg_shift);
    push_frame(24);
    wait_idle();

    // next slot from the start: subbands 0 and 1 leave it short of subband 2
    write_two_subbands(beam);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, {what, ", subbands 0 and 1 written in the slot after"});
    push_update(2, beam, random_exponent());
    swap_in();
    push_frame(24);
    wait_idle();
    check_counters();
  endtask

  // S raised from 2 to 3 and lowered again by two CONFIG writes gap core cycles apart, with the
  // slot full for S = 2, and an ARM write right behind them. Each write is judged on its own third
  // clk_div2 edge, so the hold and FULL fall after the first and rise again after the second.
  task automatic raise_and_lower(int gap);
    /*verilator no_inline_task*/
    longint at;
    longint second;
    longint rise;
    string what;
    logic [11:0] addrs[];
    logic [31:0] values[];
    logic [31:0] value;
    logic [1:0] resp;
    what = $sformatf("S raised from 2 to 3 and lowered %0d core cycles later", gap);

    // slot full for S = 2
    slot_start(16);
    write_two_subbands(planned_beam());
    wait_full();
    expect_swap(swap_bits(1'b1, 1'b0, 1'b0), 0, {what, ", before the writes"});

    // both writes and the arm, SWAP read on the edge where FULL rises again, strobe on the next
    at = div2_edge_ahead(16);
    second = at + gap;
    rise = second + ConfigJudgeDelay + HoldFullDelay;
    strobe_plan[rise + 2] = 1'b1;
    addrs = '{AddrConfig, AddrConfig, AddrSwap};
    values = '{config_value(24, reg_shift), config_value(16, reg_shift), 32'h1};
    fork
      write_train(addrs, values, at, gap, what);
      axil_read(AddrSwap, value, resp, rise - 4);
    join
    wait_edge(at + 2 * ResizeEdges + 1);
    check_ready(at, ConfigJudgeDelay / 2, Never, Forever, what);
    check_ready(at + ConfigJudgeDelay, ResizeEdges - ConfigJudgeDelay / 2, second + ConfigJudgeDelay, Forever, what);
    check_full_rise(value, rise, what, $sformatf("%0d core cycles after the second write", rise - second));
    flip_with_frame(16, what);
    check_counters();
  endtask

  task automatic test_slotpacket();
    /*verilator no_inline_task*/
    watchdog_cycles = cyc + 300000;
    lower_subbands(PacketUpdate);
    lower_subbands(PacketBeam);
    lower_subbands(PacketDropped);
    lower_subbands(PacketNone);
    lower_subbands(PacketEnded);
    raise_and_lower(4);
    raise_and_lower(6);
  endtask

  // ---------------------------------------------------------------------------
  // Armed strobe on the flip edge

  longint flip_delay;
  longint flip_ready;
  int flip_refused;

  // One swap to a frame at NPRB 8 whose first tone is accepted on a planned clk_div4 edge, with
  // the swap armed again while it is pending. The strobe acts, and the SWAP read is accepted, the
  // given number of core cycles after that first tone. ready returns the first clk_div2 edge
  // after it with s_wt_tready high, as a distance from the first tone.
  task automatic flip_pass(int strobe_acts, int read_at, string what, output logic [31:0] value,
                           output longint ready);
    longint first;
    int old_slot;
    int opened;
    logic [1:0] resp;

    // swap pending, armed again
    old_slot = slot_active;
    push_fill();
    wait_full();
    arm();
    strobe_soon();
    wait_cycles(2);
    if (!swap_pending) fail($sformatf("%s: swap was not taken", what));
    if (strobe_acts != NoEvent) begin
      arm();
      expect_swap(swap_bits(1'b1, 1'b1, 1'b1), flip_refused, {what, ", armed again while pending"});
    end

    // tagged frame, strobe and read placed from its first tone
    first = div4_edge_ahead(24);
    opened = frame_count;
    grid_start_edge = first - 4;
    push_frame(8);
    if (strobe_acts != NoEvent) strobe_plan[first + strobe_acts - 2] = 1'b1;
    value = 32'hDEAD_BEEF;
    if (read_at != NoEvent) begin
      axil_read(AddrSwap, value, resp, first + read_at - 4);
      if (ar_fire_edge != first + read_at)
        fail($sformatf("%s: SWAP read accepted at %0d, planned %0d", what, ar_fire_edge, first + read_at));
    end
    wait_idle();
    grid_start_edge = 0;
    if (!frame_grid_edge.exists(opened) || frame_grid_edge[opened] != first)
      fail($sformatf("bench: %s: the first tone was not accepted on edge %0d", what, first));
    if (frame_slot_of[opened] == old_slot) fail($sformatf("%s: the tagged frame kept the old slot", what));

    ready = Never;
    for (longint e = first + 2; e < first + 4000; e += 2) begin
      if (wt_log.exists(e) && wt_log[e].ready) begin
        ready = e - first;
        break;
      end
    end
    if (ready == Never) fail($sformatf("%s: s_wt_tready did not rise after the flip", what));

    // ARMED and PENDING clear, the new slot active
    if (strobe_acts != NoEvent) flip_refused++;
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), flip_refused, {what, ", after the flip"});
  endtask

  // The flip edge is the first clk_div2 edge on which a SWAP read shows the new ACTIVE. We find
  // it by reads in repeated passes, starting from the edge where s_wt_tready rises, because the
  // time from a first tone to the array depends on the pipeline and is not specified.
  task automatic find_flip_edge();
    /*verilator no_inline_task*/
    logic [31:0] value;
    longint ready;
    longint edge_at;
    flip_pass(NoEvent, NoEvent, "flip edge search", value, flip_ready);
    edge_at = flip_ready;
    for (int n = 0; n < 8; n++) begin
      flip_pass(NoEvent, int'(edge_at), "flip edge search", value, ready);
      note($sformatf("SWAP reads 0x%x %0d core cycles after the first tone", value[3:0], edge_at));
      if (value[2] == 1'(slot_active)) break;
      edge_at += 2;
    end
    for (int n = 0; n < 8; n++) begin
      flip_pass(NoEvent, int'(edge_at - 2), "flip edge search", value, ready);
      note($sformatf("SWAP reads 0x%x %0d core cycles after the first tone", value[3:0], edge_at - 2));
      if (value[2] != 1'(slot_active)) break;
      edge_at -= 2;
    end
    flip_delay = edge_at;
    note($sformatf("flip %0d core cycles after the first tone, s_wt_tready high %0d after it", flip_delay,
                   flip_ready));
  endtask

  // An armed strobe that acts on the flip edge, or one clk_div2 edge before or after it. The read
  // on the edge before the flip must still show the old slot, so that the aim holds.
  task automatic strobe_at_flip(int offset);
    /*verilator no_inline_task*/
    logic [31:0] value;
    longint ready;
    int old_slot;
    string what;
    what = $sformatf("armed strobe acting %0d core cycles from the flip", offset);
    old_slot = slot_active;
    flip_pass(int'(flip_delay) + offset, int'(flip_delay) - 2, what, value, ready);
    if (value[3:0] !== {1'b1, 1'(old_slot), 2'b11})
      fail($sformatf("%s: SWAP reads 0x%x on the edge before the flip, expected 0x%x", what, value[3:0],
                     {1'b1, 1'(old_slot), 2'b11}));
    if (ready != flip_ready)
      fail($sformatf("bench: %s: s_wt_tready rose %0d core cycles after the first tone, %0d before", what, ready,
                     flip_ready));
  endtask

  task automatic test_flipstrobe();
    /*verilator no_inline_task*/
    watchdog_cycles = cyc + 300000;
    start_swapped(8);
    reg_wr(AddrErrSwap, 32'd0);
    flip_refused = 0;

    find_flip_edge();
    strobe_at_flip(0);
    strobe_at_flip(-2);
    strobe_at_flip(2);

    // an armed strobe with the slot full is taken again
    push_fill();
    wait_full();
    arm();
    strobe_soon();
    expect_swap(swap_bits(1'b1, 1'b1, 1'b0), flip_refused, "armed strobe after the flip strobes");
    flip_with_frame(8, "armed strobe after the flip strobes");
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), flip_refused, "flip after the flip strobes");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Update header near a CONFIG write

  int header_wt_errors;

  // An update of a subband between the old and the new S, its header accepted offset clk_div2
  // edges after a CONFIG write that changes S, with the next slot empty. A header on the write's
  // edge or the next is checked against the old S, a later one against the new S. The slot is
  // then completed for the larger S without that subband, so that FULL shows whether the update
  // was taken, and a frame reads its rows after the flip.
  task automatic header_near_write(int old_nprb, int new_nprb, int offset);
    /*verilator no_inline_task*/
    longint at;
    longint header_edge;
    int subband;
    int larger;
    bit taken;
    string what;
    logic [31:0] data;
    subband = subband_count(old_nprb < new_nprb ? old_nprb : new_nprb);
    larger = old_nprb > new_nprb ? old_nprb : new_nprb;
    taken = subband < subband_count(offset < 2 ? old_nprb : new_nprb);
    what = $sformatf("header of subband %0d %0d clk_div2 edges after NPRB %0d to %0d", subband, offset, old_nprb,
                     new_nprb);

    // next slot empty at the old S
    set_config(old_nprb, reg_shift);
    expect_swap(swap_bits(1'b0, 1'b0, 1'b0), 0, {what, ", before the write"});

    // header placed from the write
    at = div2_edge_ahead(24);
    header_edge = at + 2 * offset;
    build_update(subband, planned_beam(), random_exponent());
    wt_start_edge = header_edge - 2;
    push_scratch();
    config_write_at(new_nprb, reg_shift, at, what);
    wait_weights_done();
    wt_start_edge = 0;
    if (!wt_log.exists(header_edge) || !wt_log[header_edge].fire || wt_log[header_edge - 2].fire)
      fail($sformatf("bench: %s: the header was not accepted on edge %0d", what, header_edge));
    if (!taken) header_wt_errors++;
    wait_cycles(32);
    reg_rd(AddrErrWt, data);
    if (data !== 32'(header_wt_errors))
      fail($sformatf("%s: ERR_WT reads %0d, expected %0d", what, data, header_wt_errors));

    // the other subbands of the larger S
    set_config(larger, reg_shift);
    for (int sb = 0; sb < subband_count(larger); sb++)
      if (sb != subband) push_update(sb, planned_beam(), random_exponent());
    wait_weights_done();
    wait_cycles(32);
    reg_rd(AddrSwap, data);
    if (data[3:0] !== swap_bits(taken, 1'b0, 1'b0))
      fail($sformatf("%s: SWAP reads 0x%x with the other subbands written, expected 0x%x", what, data[3:0],
                     swap_bits(taken, 1'b0, 1'b0)));

    // A miss leaves the slot short, so the subband is sent again whenever FULL reads 0.
    if (!data[3]) push_update(subband, planned_beam(), random_exponent());
    swap_in();
    flip_with_frame(larger, what);
  endtask

  task automatic test_headeredge();
    /*verilator no_inline_task*/
    watchdog_cycles = cyc + 400000;
    start_swapped(24);
    header_wt_errors = 0;
    for (int offset = 0; offset <= 2; offset++) header_near_write(24, 16, offset);
    for (int offset = 0; offset <= 2; offset++) header_near_write(8, 24, offset);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Clock stop during a soft reset

  longint resetstop_low;
  longint resetstop_high;
  longint resetstop_fall;
  bit resetstop_watching;

  // beam load whose data beats read as a bad type, so that a cut packet is dropped whole
  function automatic void push_plain_beam_load(int beam);
    /*verilator no_inline_task*/
    build_beam_load(beam);
    for (int i = 1; i < scratch_q.size(); i++) scratch_q[i].data[63:48] = 16'd0;
    push_scratch();
    beam_planned[beam] = 1'b1;
  endfunction

  // A READY may rise at the reset's end within 8 core cycles of the edge that sampled clk_stop_req,
  // because every port can still accept there. It must be low again after those 8 cycles and stay
  // low until clk_stop_ack falls.
  task automatic watch_resetstop(longint sampled, logic [2:0] bits, longint at, longint reset_end);
    /*verilator no_inline_task*/
    longint window_end;
    longint wt_rise;
    longint grid_rise;
    bit wt_before;
    bit grid_before;
    bit wt_reported;
    bit grid_reported;
    window_end = sampled + StopReadyLatency;
    wt_rise = Never;
    grid_rise = Never;
    wt_before = 1'b1;
    grid_before = 1'b1;
    wt_reported = 1'b0;
    grid_reported = 1'b0;
    forever begin
      @(ev_sample);
      if (clk_stop_req !== 1'b1 && clk_stop_ack !== 1'b1) break;

      // weight port
      if (next_div2) begin
        if (s_wt_tready === 1'b1 && !wt_before) begin
          wt_rise = se - 2;
          if (wt_rise > window_end) begin
            fail($sformatf("s_wt_tready rose on edge %0d, %0d core cycles after clk_stop_req was sampled on edge %0d (SOFT_RESET %03b accepted on edge %0d, ending on edge %0d)",
                           wt_rise, wt_rise - sampled, sampled, bits, at, reset_end));
            wt_reported = 1'b1;
          end
        end
        if (se > window_end && s_wt_tready === 1'b1 && !wt_reported) begin
          if (wt_rise >= sampled)
            fail($sformatf("s_wt_tready rose on edge %0d, inside the 8 core cycles after clk_stop_req was sampled on edge %0d, and is still high before edge %0d (SOFT_RESET %03b accepted on edge %0d)",
                           wt_rise, sampled, se, bits, at));
          else
            fail($sformatf("s_wt_tready still high before edge %0d, %0d core cycles after clk_stop_req was sampled on edge %0d (SOFT_RESET %03b accepted on edge %0d)",
                           se, se - sampled, sampled, bits, at));
          wt_reported = 1'b1;
        end
        if (se > window_end && s_wt_tvalid && s_wt_tready === 1'b1)
          fail($sformatf("weight beat accepted on edge %0d, %0d core cycles after clk_stop_req was sampled (SOFT_RESET %03b)",
                         se, se - sampled, bits));
        if (se > sampled && wt_before && s_wt_tready !== 1'b1 && se - sampled > resetstop_fall)
          resetstop_fall = se - sampled;
        wt_before = s_wt_tready === 1'b1;
      end

      // grid port
      if (next_div4) begin
        if (s_grid_tready === 1'b1 && !grid_before) begin
          grid_rise = se - 4;
          if (grid_rise > window_end) begin
            fail($sformatf("s_grid_tready rose on edge %0d, %0d core cycles after clk_stop_req was sampled on edge %0d (SOFT_RESET %03b accepted on edge %0d, ending on edge %0d)",
                           grid_rise, grid_rise - sampled, sampled, bits, at, reset_end));
            grid_reported = 1'b1;
          end
        end
        if (se > window_end && s_grid_tready === 1'b1 && !grid_reported) begin
          if (grid_rise >= sampled)
            fail($sformatf("s_grid_tready rose on edge %0d, inside the 8 core cycles after clk_stop_req was sampled on edge %0d, and is still high before edge %0d (SOFT_RESET %03b accepted on edge %0d)",
                           grid_rise, sampled, se, bits, at));
          else
            fail($sformatf("s_grid_tready still high before edge %0d, %0d core cycles after clk_stop_req was sampled on edge %0d (SOFT_RESET %03b accepted on edge %0d)",
                           se, se - sampled, sampled, bits, at));
          grid_reported = 1'b1;
        end
        if (se > window_end && s_grid_tvalid && s_grid_tready === 1'b1)
          fail($sformatf("grid beat accepted on edge %0d, %0d core cycles after clk_stop_req was sampled (SOFT_RESET %03b)",
                         se, se - sampled, bits));
        grid_before = s_grid_tready === 1'b1;
      end

      // register port
      if (next_div2 && se > window_end &&
          ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_wvalid && s_axil_wready === 1'b1) ||
           (s_axil_arvalid && s_axil_arready === 1'b1)))
        fail($sformatf("AXI4-Lite request accepted on edge %0d, %0d core cycles after clk_stop_req was sampled (SOFT_RESET %03b)",
                       se, se - sampled, bits));
    end
    resetstop_watching = 1'b0;
  endtask

  // SOFT_RESET written on a planned clk_div2 edge of the given phase and clk_stop_req raised
  // offset core cycles after it, with the weight sender offering beats all the time
  task automatic stop_in_soft_reset(logic [2:0] bits, int offset, int phase);
    /*verilator no_inline_task*/
    longint at;
    longint sampled;
    longint reset_end;
    longint ack_edge;
    longint latency;
    logic [1:0] resp;
    bit pending;
    while (sr_active || stop_window) wait_div2();
    wait_cycles(rand_range(8, 40));
    while (wt_q.size() < 40) push_plain_beam_load(rand_range(0, Beams - 1));
    at = div2_edge_ahead(16);
    if (phase_of(at) != phase) at += 2;
    fork
      axil_write(AddrSoftReset, {29'd0, bits}, resp, at - 4);
    join_none
    wait_edge(at + offset);
    clk_stop_req = 1'b1;
    sampled = at + offset + 1;
    reset_end = soft_reset_end(soft_reset_start(at));

    // READY and transfers from the request to the release
    resetstop_watching = 1'b1;
    fork
      watch_resetstop(sampled, bits, at, reset_end);
    join_none

    // clk_stop_ack
    pending = 1'b0;
    forever begin
      @(ev_sample);
      if (se == sampled)
        pending = (s_axil_bvalid === 1'b1 && !(next_div2 && s_axil_bready)) ||
                  (s_axil_rvalid === 1'b1 && !(next_div2 && s_axil_rready)) ||
                  (m_egress_tvalid === 1'b1 && !(next_div4 && m_egress_tready));
      if (clk_stop_ack === 1'b1) break;
      if (se > sampled + 400) begin
        fail($sformatf("no clk_stop_ack 400 core cycles after clk_stop_req was sampled on edge %0d", sampled));
        break;
      end
    end
    ack_edge = se - 1;
    latency = ack_edge - sampled;
    if (aw_fire_edge != at) fail($sformatf("SOFT_RESET write accepted at %0d, planned %0d", aw_fire_edge, at));
    if (phase_of(ack_edge) != 0) fail($sformatf("clk_stop_ack rose on a phase-%0d edge", phase_of(ack_edge)));
    if (pending) begin
      note($sformatf("clk_stop_ack %0d core cycles after the request, a transfer was pending", latency));
    end else begin
      if (latency < 17 || latency > 20)
        fail($sformatf("clk_stop_ack rose %0d core cycles after the edge that sampled clk_stop_req, expected 17 to 20 (SOFT_RESET %03b, request %0d core cycles after the write)",
                       latency, bits, offset));
      if (latency < resetstop_low) resetstop_low = latency;
      if (latency > resetstop_high) resetstop_high = latency;
    end

    // release: the reset runs out and the sender's beats are taken from the first edge after it
    wait_cycles(rand_range(4, 40));
    clk_stop_req = 1'b0;
    while (clk_stop_ack === 1'b1) wait_core();
    wait_core();
    while (resetstop_watching) wait_core();
    while (sr_active) wait_div2();
    wait_edge(sr_rise_wt + 4);
    if (sr_first_wt != sr_rise_wt + 2)
      fail($sformatf("first weight beat after the soft reset accepted at %0d, s_wt_tready rose at %0d", sr_first_wt,
                     sr_rise_wt));
    if (trace)
      note($sformatf("SOFT_RESET %03b at %0d, request %0d later, ack %0d after it, reset %0d to %0d, stop %0d to %0d",
                     bits, at, offset, latency, soft_reset_start(at), sr_end_wt, ack_edge, ack_fall_edge));
  endtask

  task automatic test_resetstop();
    /*verilator no_inline_task*/
    logic [2:0] kinds[2];
    logic [31:0] data;
    watchdog_cycles = cyc + 200000;
    start_bench();
    set_config(20, 11);
    eg_force = 1;
    grid_gap = 0;
    wt_gap = 0;
    push_all_beams();
    wait_weights_done();
    kinds = '{3'b010, 3'b001};
    resetstop_low = Forever;
    resetstop_high = 0;
    resetstop_fall = 0;
    foreach (kinds[k])
      for (int offset = 0; offset <= 40; offset++) begin
        stop_in_soft_reset(kinds[k], offset, 0);
        stop_in_soft_reset(kinds[k], offset, 2);
      end
    note($sformatf("clk_stop_ack %0d to %0d core cycles after the request in a soft reset", resetstop_low,
                   resetstop_high));
    note($sformatf("s_wt_tready seen low at most %0d core cycles after the request", resetstop_fall));

    // traffic on every path after the last release
    wait_weights_done();
    push_all_beams();
    push_fill();
    swap_in();
    push_frame(20);
    wait_idle();
    reg_rd(AddrSoftReset, data);
    check_counters();
  endtask

  task automatic run_test(string name);
    /*verilator no_inline_task*/
    case (name)
      "workload": test_workload();
      "stream": test_stream();
      "swap": test_swap();
      "softreset": test_softreset();
      "swapreset": test_swapreset();
      "reset": test_reset();
      "stop": test_stop();
      "regs": test_regs();
      "errors": test_errors();
      "disarm": test_disarm();
      "configedge": test_configedge();
      "slotsize": test_slotsize();
      "slotrace": test_slotrace();
      "slotpacket": test_slotpacket();
      "resetstop": test_resetstop();
      "flipstrobe": test_flipstrobe();
      "headeredge": test_headeredge();
      "shiftbeams": test_shiftbeams();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Start

  initial begin : main
    errors = 0;
    fail_limit = 40;
    if ($value$plusargs("fail_limit=%d", fail_limit)) begin
    end
    stat_beats = 0;
    stat_beats_data = 0;
    stat_reads = 0;
    stat_writes_timed = 0;
    stat_reads_timed = 0;
    main_done = 1'b0;
    checks_on = 1'b0;
    seed = 1;
    test_name = "workload";
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    trace = $test$plusargs("trace");
    case_dir = "tests/cases";
    if ($value$plusargs("cases=%s", case_dir)) begin
    end
    // outputs may follow rst_n one core edge late, since the divided clocks already stand still
    rst_entry_latency = 1;
    if ($value$plusargs("rst_entry_latency=%d", rst_entry_latency)) begin
    end
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (rng_state == 0) rng_state = 1;
    tone_state = 32'h1234_5678 ^ 32'(seed);
    rst_n = 1'b0;
    clk_stop_req = 1'b0;
    s_grid_tdata = '0;
    s_grid_tvalid = 1'b0;
    s_grid_tlast = 1'b0;
    s_grid_tuser = 2'b00;
    m_egress_tready = 1'b0;
    s_wt_tdata = '0;
    s_wt_tvalid = 1'b0;
    s_wt_tlast = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    symbol_strobe = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    grid_gap = 0;
    grid_hold = 1'b0;
    grid_start_edge = 0;
    grid_fire = 1'b0;
    grid_abandon = 1'b0;
    wt_gap = 0;
    wt_hold = 1'b0;
    wt_pause = 1'b0;
    wt_start_edge = 0;
    wt_fire = 1'b0;
    wt_abandon = 1'b0;
    eg_ready_pct = 100;
    eg_force = 1;
    ever_reset = 1'b0;
    rst_prev = 1'b0;
    rst_assert_edge = Never;
    rst_release_edge = Never;
    rst_count = 0;
    first_grid_fire = Never;
    first_wt_fire = Never;
    first_ar_fire = Never;
    sr_active = 1'b0;
    sr_bits = 3'b000;
    sr_w = Never;
    sr_grid_wait = 1'b0;
    sr_wt_wait = 1'b0;
    sr_grid_run = 0;
    sr_wt_run = 0;
    sr_end = Never;
    sr_end_grid = Never;
    sr_end_wt = Never;
    sr_rise_wt = Never;
    sr_strict = 1'b0;
    tag_held = 1'b0;
    sat_tones.delete();
    sat_base = 0;
    sat_base_edge = 0;
    sat_folded_low = 0;
    sat_folded_high = 0;
    sat_resync = 1'b0;
    sat_resync_after = Never;
    sat_reference_total = 0;
    sat_frame_ends = 0;
    sat_frames_checked = 0;
    sat_frame_reads = 0;
    snap_sat_low = 0;
    snap_sat_high = 0;
    grid_low_since = Never;
    wt_low_since = Never;
    sr_first_grid = 0;
    sr_first_wt = 0;
    stop_req_edge = Never;
    stop_req_fall_edge = Never;
    ack_rise_edge = Never;
    ack_fall_edge = Never;
    ack_prev = 1'b0;
    stop_req_prev = 1'b0;
    stop_window = 1'b0;
    stop_strobes = 0;
    eg_pending = 1'b0;
    eg_offer_start = Never;
    eg_packet_open = 1'b0;
    eg_open_port = 0;
    eg_words = 0;
    eg_prev_data = '0;
    eg_prev_last = 1'b0;
    eg_prev_user = '0;
    prev_div4_bus = '0;
    prev_div4_ctl = '0;
    prev_div2_bus = '0;
    aw_both_since = Never;
    w_lenient = 1'b1;
    aw_outstanding = 1'b0;
    aw_fire_edge = Never;
    exp_bresp = 2'b00;
    w_addr_seen = '0;
    ar_since = Never;
    r_lenient = 1'b1;
    ar_outstanding = 1'b0;
    ar_fire_edge = Never;
    ar_addr_seen = '0;
    snap_value = '0;
    snap_care = '0;
    snap_swap_window = 1'b0;
    snap_old_active = 0;
    status_expect = '0;
    status_care = '0;
    last_b_valid = 1'b0;
    last_b_resp = '0;
    last_r_valid = 1'b0;
    last_r_data = '0;
    last_r_resp = '0;
    axil_w_busy = 1'b0;
    axil_r_busy = 1'b0;
    case_on = 1'b0;
    case_base = 0;
    case_frames = 0;
    frame_count = 0;
    gf_open = 1'b0;
    gf_id = -1;
    gf_index = 0;
    traffic_on = 1'b0;
    traffic_nprb = 20;
    traffic_frames = 0;
    for (int c = 0; c < Counters; c++) cnt_lat[c] = 16;
    cnt_lat[CntSymbols] = 4;
    cnt_lat[CntSwap] = 4;
    cnt_lat[CntWt] = 8;
    cnt_lat[CntAbort] = 64;
    for (int b = 0; b < Beams; b++) begin
      beam_planned[b] = 1'b0;
      for (int p = 0; p < Ports; p++) begin
        beam_known[b][p] = 1'b0;
        for (int l = 0; l < Layers; l++) beam_w[b][p][l] = '0;
      end
    end
    for (int s = 0; s < 2; s++)
      for (int sb = 0; sb < MaxSubbands; sb++)
        for (int p = 0; p < Ports; p++) begin
          slot_known[s][sb][p] = 1'b0;
          for (int l = 0; l < Layers; l++) slot_w[s][sb][p][l] = '0;
        end
    model_rst_n(0);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    fork
      err_sat_frame_reader();
    join_none
    // a run may chain tests, as in +test=swapreset+disarm
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          run_test(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    if (sat_frame_ends > 0) begin
      logic [31:0] data;
      while (axil_r_busy) wait_div2();
      sat_frames_checked += sat_frame_ends;
      sat_frame_ends = 0;
      reg_rd(AddrErrSat, data);
      sat_frame_reads++;
    end
    // the watchdog process ends the run, so that the summary reads the final counts
    main_done = 1'b1;
  end

endmodule
