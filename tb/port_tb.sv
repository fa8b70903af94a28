// Partition bench that drives tfa_port at its own pins and checks every frame.
`timescale 1ns/1ps

module port_tb;
  import tfa_pkg::*;

  // PARAMETERS AND TYPES
  localparam int S = SLOTS;
  localparam int QDW = ROWS_PER_Q * ROW_DW;
  localparam int REF_DW = 4 * QDW;  // the reference keeps data past row release until the frame is checked
  localparam int GUARD = 12;        // no close is issued this close to a frame's deadline
  localparam int MAX_BEATS = 18;
  localparam int ROWS_PER_PART = 1; // admission lets one row of a port fill in a part
  localparam int WATCHDOG = 100000; // core cycles
  localparam bit [1:0] PORT_ID = 2'd2;

  typedef struct packed {
    bit [2:0] queue;
    bit [4:0] first;
    bit [4:0] last;
    bit       start;
    bit       finish;
    bit       trunc;
    bit       fence;
    bit [8:0] tag;
    bit [9:0] length;
    bit       close;
  } seg_t;

  typedef struct packed {
    int       start;
    int       finish;             // -1 while the TLP is in progress
    int       length;
    bit       fence;
    bit [8:0] tag;
    bit       trunc;
    longint   cycle;
  } tlp_t;

  typedef struct packed {
    int        start;
    int        dw;
    int        tlps;
    bit        trunc;
    bit        fence;
    bit [8:0]  tag;
    bit [15:0] seq;
    int        header;
    bit        deadline;
    bit        err;
    longint    closed;
  } frame_t;

  typedef struct packed {
    bit [2:0] queue;
    int       tlps;
    int       finish;
  } sent_t;

  // CLOCKS
  real    period_ns;
  logic   clk_core;
  logic   clk_cfg;
  logic   bank_clk;
  logic   mac_clk_out;
  logic   mac_clk_in;
  logic   sync;
  logic [1:0] cfg_count;
  logic   cfg_enable;
  longint cycle;
  event   core_tick;

  initial begin
    period_ns = 0.677966;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  initial begin
    cycle = 0;
    cfg_count = 2'd0;
  end

  // The divider counter is cleared by the same registered pulse that feeds the partition, and by core reset.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    cfg_count <= sync || core_reset ? 2'd0 : cfg_count + 2'd1;
  end

  assign cfg_enable = cfg_count == 2'd3;
  assign mac_clk_in = mac_clk_out;

  tfa_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_enable),
    .test_enable (1'b0),
    .gclk        (clk_cfg)
  );

  tfa_clock_gate u_bank_gate (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gclk        (bank_clk)
  );

  // DUT AND BANK
  logic                core_reset;
  logic                cfg_reset;
  logic                scan_mode;
  logic                rst_mac_n;
  logic [15:0]         scan_out;
  logic                in_valid;
  logic [1023:0]       in_data;
  logic [S-1:0]        in_seg_valid;
  logic [5*S-1:0]      in_seg_first;
  logic [5*S-1:0]      in_seg_last;
  logic [3*S-1:0]      in_seg_queue;
  logic [S-1:0]        in_seg_end;
  logic [S-1:0]        in_seg_close;
  logic [S-1:0]        in_seg_fence;
  logic [9*S-1:0]      in_seg_tag;
  logic [S-1:0]        in_seg_trunc;
  logic [7:0]          in_close;
  logic [127:0]        ord_head;
  logic                ord_sent_valid;
  logic [2:0]          ord_sent_queue;
  logic [8:0]          ord_sent_tlps;
  logic                adm_row_valid;
  logic [2:0]          adm_row_queue;
  logic [3:0]          adm_stage_free;
  logic [15:0]         adm_fifo_free;
  logic                adm_dl_valid;
  logic [2:0]          adm_dl_queue;
  logic [9:0]          adm_dl_dw;
  logic                bank_ce;
  logic                bank_we;
  logic [7:0]          bank_addr;
  logic                bank_east_ce;
  logic                bank_east_we;
  logic [7:0]          bank_east_addr;
  logic [BANK_W-1:0]   bank_wdata;
  logic [BANK_W-1:0]   bank_rdata;
  logic                cfg_req;
  logic                cfg_write;
  logic [7:0]          cfg_addr;
  logic [31:0]         cfg_wdata;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;
  logic                mac_valid;
  logic                mac_sof;
  logic                mac_eof;
  logic                mac_err;
  logic                mac_phase;
  logic [1023:0]       mac_data;
  logic [6:0]          mac_empty;
  logic                mac_ready;

  tfa_port dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .mac_clk_out    (mac_clk_out),
    .mac_clk_in     (mac_clk_in),
    .sync           (sync),
    .core_reset     (core_reset),
    .cfg_reset      (cfg_reset),
    .rst_mac_n      (rst_mac_n),
    .port_id        (PORT_ID),
    .scan_mode      (scan_mode),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_seg_valid   (in_seg_valid),
    .in_seg_first   (in_seg_first),
    .in_seg_last    (in_seg_last),
    .in_seg_queue   (in_seg_queue),
    .in_seg_end     (in_seg_end),
    .in_seg_close   (in_seg_close),
    .in_seg_fence   (in_seg_fence),
    .in_seg_tag     (in_seg_tag),
    .in_seg_trunc   (in_seg_trunc),
    .in_close       (in_close),
    .ord_head       (ord_head),
    .ord_sent_valid (ord_sent_valid),
    .ord_sent_queue (ord_sent_queue),
    .ord_sent_tlps  (ord_sent_tlps),
    .adm_row_valid  (adm_row_valid),
    .adm_row_queue  (adm_row_queue),
    .adm_stage_free (adm_stage_free),
    .adm_fifo_free  (adm_fifo_free),
    .adm_dl_valid   (adm_dl_valid),
    .adm_dl_queue   (adm_dl_queue),
    .adm_dl_dw      (adm_dl_dw),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .bank_east_ce   (bank_east_ce),
    .bank_east_we   (bank_east_we),
    .bank_east_addr (bank_east_addr),
    .bank_wdata     (bank_wdata),
    .bank_rdata     (bank_rdata),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .mac_valid      (mac_valid),
    .mac_sof        (mac_sof),
    .mac_eof        (mac_eof),
    .mac_err        (mac_err),
    .mac_phase      (mac_phase),
    .mac_data       (mac_data),
    .mac_empty      (mac_empty),
    .mac_ready      (mac_ready)
  );

  port_tb_bank u_bank (
    .clk   (bank_clk),
    .ce    (bank_ce),
    .we    (bank_we),
    .addr  (bank_addr),
    .east_ce   (bank_east_ce),
    .east_we   (bank_east_we),
    .east_addr (bank_east_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata)
  );

  // BENCH STATE
  string       test;
  bit          debug;
  int unsigned rng;
  int unsigned noise;             // own sequence, so that idle cycles leave the stimulus unchanged
  int          errors;
  longint      last_progress;

  // admission mirror, linear DW positions that never wrap
  int          wr_pos [QUEUES];
  int          pending [QUEUES];
  int          rd_row [QUEUES];
  int          fifo_used [QUEUES];
  int          stage_credit;
  int          limit;

  // reference of every queue
  logic [31:0] ring [QUEUES][REF_DW];
  int          boundary [QUEUES];
  int          sent_end [QUEUES];
  bit [15:0]   seq_next [QUEUES];
  tlp_t        open_tlps [QUEUES][$];
  tlp_t        done_tlps [QUEUES][$];     // recent TLPs of closed frames, for a deadline close that met a close
  frame_t      frames [QUEUES][$];
  bit          last_bench_valid [QUEUES];
  bit          err_next [QUEUES];
  sent_t       sent_expect [$];
  int          deadline_closes;
  int          parts_driven;
  int          deadline_met_close;
  int          beats_in_core_reset;
  int          held_close_count;
  int          held_trunc_count;

  // register copies
  int          deadline_reg;
  int          deadline_low;
  bit [47:0]   header_da [64];
  bit [47:0]   header_sa [64];
  bit [15:0]   header_type [64];
  int          header_id;
  bit [1:0]    ecc_armed;

  // counters the partition must report
  int          count_frames;
  int          count_tlps;
  int          count_ecc_corrected;
  int          count_ecc_uncorrectable;
  int          count_err_frames;
  int          count_trunc_frames;
  int          count_drops;

  // fences
  bit [3:0]    head_value [REQ_SLOTS];
  longint      head_changed [REQ_SLOTS];
  int          fence_runs [REQ_SLOTS][$];
  longint      release_at [REQ_SLOTS];
  bit [3:0]    next_run [REQ_SLOTS];
  bit          fence_auto;

  // stimulus
  logic [1023:0] beat_data;
  seg_t        beat_segs [$];
  seg_t        part_segs [$];
  bit [7:0]    part_closes;
  bit [7:0]    close_requests;
  bit [7:0]    held_closes;       // an in_close waits for the end of the queue's TLP in progress
  bit          carry_valid;
  seg_t        carry;
  int          carry_left;
  int          queue_weight [QUEUES];
  int          fence_percent;
  int          trunc_percent;
  int          close_percent;
  int          stall_percent;
  int          big_percent;

  // MAC model
  int          mac_ready_percent;
  bit          mac_stall;
  bit          reset_pending;
  bit          hold_eof;          // the MAC lowers mac_ready ahead of a frame's eof beat
  bit          frame_gap;         // mac_ready was high and no beat of the open frame came
  longint      stall_until;
  bit          mac_model_reset;
  bit          in_frame;
  bit          expect_closing;
  bit [7:0]    frame_bytes [MAX_BEATS*128];
  int          frame_beats;
  bit          frame_err;
  frame_t      current;
  bit [2:0]    current_queue;
  bit          drop_window;
  bit          checks_on;
  longint      first_beat_cycle [QUEUES];

  // resets as the partition sees them
  bit [3:0]    mac_reset_view;
  bit [5:0]    core_reset_view;
  bit          mac_core_clear;    // the core reset cleared the clk_mac logic at the last clk_mac edge
  bit [3:0]    cfg_reset_view;

  // UTILITIES
  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int unsigned noise32();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // Idle cycles carry stray descriptors and close bits, which in_valid low must void.
  function automatic void drive_idle();
    in_valid = 1'b0;
    in_seg_valid = S'(noise32());
    in_close = 8'(noise32());
    in_seg_end = S'(noise32());
    in_seg_close = S'(noise32());
    in_seg_fence = S'(noise32());
    in_seg_trunc = S'(noise32());
    in_seg_queue = (3*S)'(noise32());
    in_seg_first = (5*S)'(noise32());
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic int open_dw(int q);
    int sum;
    sum = 0;
    for (int i = 0; i < open_tlps[q].size(); i++) sum += open_tlps[q][i].length;
    return sum;
  endfunction

  function automatic bit near_deadline(int q);
    if (open_tlps[q].size() == 0) return 1'b0;
    return cycle + GUARD >= open_tlps[q][0].cycle + deadline_low;
  endfunction

  function automatic int last_end(int q);
    int finish;
    finish = boundary[q];
    for (int i = 0; i < open_tlps[q].size(); i++) if (open_tlps[q][i].finish >= 0) finish = open_tlps[q][i].finish;
    return finish;
  endfunction

  function automatic void new_header(bit [47:0] da, bit [47:0] sa, bit [15:0] ethertype);
    header_id = (header_id + 1) % 64;
    header_da[header_id] = da;
    header_sa[header_id] = sa;
    header_type[header_id] = ethertype;
  endfunction

  // REFERENCE
  function automatic void resolve(int q, int finish, bit by_deadline, bit trunc);
    frame_t f;
    tlp_t   t;
    f = '0;
    f.start = boundary[q];
    f.dw = finish - boundary[q];
    f.trunc = trunc;
    f.fence = open_tlps[q][0].fence;
    f.tag = open_tlps[q][0].tag;
    while (open_tlps[q].size() > 0 && open_tlps[q][0].finish >= 0 && open_tlps[q][0].finish <= finish) begin
      t = open_tlps[q].pop_front();
      done_tlps[q].push_back(t);
      if (done_tlps[q].size() > 64) void'(done_tlps[q].pop_front());
      f.tlps++;
    end
    f.seq = seq_next[q];
    seq_next[q]++;
    f.deadline = by_deadline;
    f.err = err_next[q];
    err_next[q] = 1'b0;
    f.closed = cycle;
    frames[q].push_back(f);
    boundary[q] = finish;
    last_bench_valid[q] = !by_deadline;
  endfunction

  // A deadline close that the partition made just before a close from the bench arrived splits
  // the frame that the bench closed, if that frame is still waiting.
  function automatic bit split_frame(int q, int position);
    frame_t f;
    frame_t a;
    frame_t b;
    int     n;
    int     first_b;
    int     dw;
    if (frames[q].size() == 0) return 1'b0;
    f = frames[q][frames[q].size() - 1];
    dw = (position - f.start % QDW + QDW) % QDW;
    if (f.deadline || cycle - f.closed > 16 || dw <= 0 || dw >= f.dw) return 1'b0;
    n = 0;
    first_b = -1;
    for (int i = 0; i < done_tlps[q].size(); i++) begin
      if (done_tlps[q][i].start >= f.start && done_tlps[q][i].finish <= f.start + dw) n++;
      if (done_tlps[q][i].start == f.start + dw) first_b = i;
    end
    if (first_b < 0 || n == 0) return 1'b0;
    a = f;
    a.dw = dw;
    a.tlps = n;
    a.trunc = 1'b0;
    a.deadline = 1'b1;
    b = f;
    b.start = f.start + dw;
    b.dw = f.dw - dw;
    b.tlps = f.tlps - n;
    b.fence = done_tlps[q][first_b].fence;
    b.tag = done_tlps[q][first_b].tag;
    b.seq = f.seq + 16'd1;
    b.err = 1'b0;
    frames[q][frames[q].size() - 1] = a;
    frames[q].push_back(b);
    seq_next[q]++;
    return 1'b1;
  endfunction

  function automatic void bench_close(int q, bit trunc);
    fifo_used[q]++;
    if (open_tlps[q].size() > 0) resolve(q, wr_pos[q], 1'b0, trunc);
  endfunction

  // The partition reports the ring position where the deadline-closed frame ends.
  function automatic void deadline_report(int q, int position);
    int finish;
    finish = -1;
    for (int i = 0; i < open_tlps[q].size(); i++)
      if (open_tlps[q][i].finish >= 0 && open_tlps[q][i].finish % QDW == position) finish = open_tlps[q][i].finish;
    deadline_closes++;
    if (finish > boundary[q]) begin
      if (cycle < open_tlps[q][0].cycle + deadline_low)
        fail($sformatf("queue %0d closed by deadline %0d cycles after its first DW", q, cycle - open_tlps[q][0].cycle));
      resolve(q, finish, 1'b1, 1'b0);
    end else if (last_bench_valid[q] && boundary[q] % QDW == position) begin
      last_bench_valid[q] = 1'b0;
      deadline_met_close++;
    end else if (split_frame(q, position)) begin
      deadline_met_close++;
    end else begin
      fail($sformatf("deadline close on queue %0d ends at ring position %0d, which is no TLP end", q, position));
      if (last_end(q) > boundary[q]) resolve(q, last_end(q), 1'b1, 1'b0);
    end
  endfunction

  function automatic void clear_reference();
    for (int q = 0; q < QUEUES; q++) begin
      wr_pos[q] = 0;
      pending[q] = 0;
      rd_row[q] = 0;
      fifo_used[q] = 0;
      boundary[q] = 0;
      sent_end[q] = 0;
      seq_next[q] = 16'd0;
      open_tlps[q].delete();
      done_tlps[q].delete();
      frames[q].delete();
      last_bench_valid[q] = 1'b0;
      err_next[q] = 1'b0;
      first_beat_cycle[q] = 0;
    end
    sent_expect.delete();
    stage_credit = 8;
    count_frames = 0;
    count_tlps = 0;
    count_ecc_corrected = 0;
    count_ecc_uncorrectable = 0;
    count_err_frames = 0;
    count_trunc_frames = 0;
    count_drops = 0;
    in_frame = 1'b0;
    expect_closing = 1'b0;
    carry_valid = 1'b0;
    beat_segs.delete();
    close_requests = 8'd0;
    held_closes = 8'd0;
    for (int s = 0; s < REQ_SLOTS; s++) fence_runs[s].delete();
  endfunction

  // CORE MONITOR
  // Runs first at every falling core edge, then wakes the stimulus through core_tick.
  always @(negedge clk_core) begin
    core_reset_view <= {core_reset_view[4:0], core_reset};
    if (checks_on && (core_reset_view[1] || core_reset)) begin
      if (core_reset_view[2] && (ord_sent_valid || adm_row_valid || adm_dl_valid || adm_stage_free != 4'd0 || adm_fifo_free != 16'd0))
        fail("admission or order report while core logic is in reset");
    end else if (checks_on) begin
      if ($isunknown({ord_sent_valid, adm_row_valid, adm_stage_free, adm_fifo_free, adm_dl_valid, bank_ce, bank_we, bank_east_ce, bank_east_we}))
        fail("a core control output is unknown");
      if (adm_stage_free != 4'd0) begin
        stage_credit += adm_stage_free;
        if (stage_credit > 8) fail($sformatf("staging credit returned beyond 8 (%0d)", stage_credit));
      end
      for (int q = 0; q < QUEUES; q++) begin
        if (adm_fifo_free[2*q +: 2] != 2'd0) begin
          fifo_used[q] -= adm_fifo_free[2*q +: 2];
          if (fifo_used[q] < 0) fail($sformatf("frame FIFO credit of queue %0d returned twice", q));
        end
      end
      if (adm_dl_valid) deadline_report(adm_dl_queue, adm_dl_dw);
      if (adm_row_valid) begin
        rd_row[adm_row_queue]++;
        if (ROW_DW * rd_row[adm_row_queue] > last_end(adm_row_queue))
          fail($sformatf("row %0d of queue %0d released before its data was closed", rd_row[adm_row_queue] - 1, adm_row_queue));
      end
      if (ord_sent_valid) sent_report(ord_sent_queue, ord_sent_tlps);
    end
    for (int s = 0; s < REQ_SLOTS; s++) begin
      if (fence_auto && fence_runs[s].size() > 0 && head_value[s] != fence_runs[s][0][3:0] && cycle >= release_at[s]) begin
        head_value[s] = fence_runs[s][0][3:0];
        head_changed[s] = cycle;
      end
      ord_head[4*s +: 4] = head_value[s];
    end
    if (stall_until != 0 && cycle >= stall_until) begin
      mac_stall = 1'b0;
      stall_until = 0;
    end
    drive_idle();
    if (cycle - last_progress > WATCHDOG) begin
      fail($sformatf("watchdog: no progress for %0d cycles", WATCHDOG));
      $finish;
    end
    -> core_tick;
  end

  function automatic void sent_report(int q, int tlps);
    sent_t want;
    last_progress = cycle;
    if (sent_expect.size() > 0) begin
      want = sent_expect.pop_front();
      if (want.queue != q || want.tlps != tlps)
        fail($sformatf("ord_sent queue %0d tlps %0d, expected queue %0d tlps %0d", q, tlps, want.queue, want.tlps));
      sent_end[want.queue] = want.finish;
    end else if (drop_window && frames[q].size() > 0 && frames[q][0].tlps == tlps) begin
      sent_end[q] = frames[q][0].start + frames[q][0].dw;
      void'(frames[q].pop_front());
      count_drops++;
    end else begin
      fail($sformatf("ord_sent for queue %0d with %0d TLPs but no frame was sent", q, tlps));
    end
  endfunction

  // BANK MONITOR
  logic [63:0] bank_fixed [16];
  logic [15:0] bank_single;
  logic [15:0] bank_double;
  bit          bank_quiet;        // the port has drained, so the bank must see no access

  for (genvar w = 0; w < 16; w++) begin : g_ecc
    tfa_ecc_dec u_dec (
      .data      (bank_wdata[64*w +: 64]),
      .check     (bank_wdata[1024 + 8*w +: 8]),
      .corrected (bank_fixed[w]),
      .single    (bank_single[w]),
      .double    (bank_double[w])
    );
  end

  always @(negedge clk_core) begin
    if (debug && bank_ce) $display("%0d bank %s row %02x word0 %08x", cycle, bank_we ? "write" : "read", bank_addr, bank_wdata[31:0]);
    if (debug && adm_dl_valid) $display("%0d deadline queue %0d dw %0d", cycle, adm_dl_queue, adm_dl_dw);
    if (debug && adm_row_valid) $display("%0d release queue %0d", cycle, adm_row_queue);
    if (debug && (adm_stage_free != 0 || adm_fifo_free != 0))
      $display("%0d free staging %0d fifo %04x credit %0d", cycle, adm_stage_free, adm_fifo_free, stage_credit);
    if (debug && ord_sent_valid) $display("%0d sent queue %0d tlps %0d", cycle, ord_sent_queue, ord_sent_tlps);
    if (checks_on && core_reset_view[1] && (bank_ce || bank_we)) fail("bank_ce or bank_we high while core logic is in reset");
    if (checks_on && {bank_east_ce, bank_east_we} !== {bank_ce, bank_we}) fail("eastern bank enables differ from the western ones");
    if (checks_on && bank_ce && bank_east_addr !== bank_addr) fail("eastern bank address differs from the western one");
    if (checks_on && bank_quiet && bank_ce) fail("bank access while the port is idle");
    if (checks_on && !core_reset && !core_reset_view[1] && bank_ce && bank_we) begin
      if (ecc_armed == 2'd0) begin
        if (bank_single != 16'd0 || bank_double != 16'd0)
          fail($sformatf("row 0x%02x written with bad check bits (single %04x double %04x)", bank_addr, bank_single, bank_double));
      end else begin
        if (ecc_armed[0] && !($onehot(bank_single) && bank_double == 16'd0))
          fail($sformatf("single-bit injection wrote single %04x double %04x", bank_single, bank_double));
        if (ecc_armed[1] && !($onehot(bank_double) && bank_single == 16'd0))
          fail($sformatf("double-bit injection wrote single %04x double %04x", bank_single, bank_double));
        ecc_armed = 2'd0;
      end
    end
  end

  // MAC MODEL
  always @(posedge mac_clk_in) mac_reset_view <= {mac_reset_view[2:0], !rst_mac_n};

  // The clk_mac logic takes the core reset from the pin flop and holds it one core cycle longer
  always @(posedge mac_clk_in) mac_core_clear <= core_reset_view[0] || core_reset_view[1];

  always @(negedge mac_clk_in) begin
    bit ready;
    ready = checks_on && !mac_model_reset && !mac_stall &&
            (mac_ready_percent >= 100 || chance(mac_ready_percent));
    frame_gap = in_frame && mac_ready && !mac_valid;

    if (checks_on && !mac_model_reset && core_reset_view == 6'd0 && mac_reset_view == 4'd0 &&
        ($isunknown({mac_valid, mac_phase}) || (mac_valid && $isunknown({mac_sof, mac_eof, mac_err, mac_empty}))))
      fail("a MAC control output is unknown");
    if (checks_on && (mac_reset_view[2] || mac_core_clear) && mac_valid)
      fail("mac_valid while the MAC logic is in reset");

    if (checks_on && mac_valid && !mac_ready && !mac_reset_view[1] && !mac_core_clear)
      fail("mac_valid after a cycle without mac_ready");

    if (checks_on && mac_valid && mac_sof && !in_frame && !mac_reset_view[2] && !mac_core_clear) fence_check();

    if (checks_on && mac_valid && !mac_reset_view[2] && !mac_core_clear) begin
      take_beat();
      if (core_reset) beats_in_core_reset++;
    end
    // The beat of the cycle in which the reset asserts was taken before it
    if (reset_pending) begin
      reset_pending = 1'b0;
      if (in_frame) begin
        sent_expect.push_back('{queue: current_queue, tlps: current.tlps, finish: current.start + current.dw});
        count_drops++;
        in_frame = 1'b0;
        expect_closing = 1'b1;
        fence_done(current);
      end
    end

    if (hold_eof && in_frame && frame_beats + 1 >= (24 + 4 * current.dw + 127) / 128) ready = 1'b0;
    mac_ready = ready;
  end

  always @(negedge rst_mac_n) begin
    mac_model_reset = 1'b1;
    reset_pending = 1'b1;
  end

  always @(posedge rst_mac_n) mac_model_reset = 1'b0;

  function automatic void fence_check();
    int q;
    int slot;
    q = mac_data[120 +: 3];
    if (frames[q].size() == 0) return;
    if (!frames[q][0].fence) return;
    slot = frames[q][0].tag[8:4];
    if (head_value[slot] != frames[q][0].tag[3:0] || head_changed[slot] >= cycle)
      fail($sformatf("fenced frame of queue %0d offered while ord_head[%0d] = %0d, its run is %0d", q, slot,
                     head_value[slot], frames[q][0].tag[3:0]));
  endfunction

  function automatic void fence_done(frame_t f);
    int slot;
    if (!f.fence) return;
    slot = f.tag[8:4];
    if (fence_runs[slot].size() > 0 && fence_runs[slot][0][3:0] == f.tag[3:0]) begin
      void'(fence_runs[slot].pop_front());
      release_at[slot] = cycle + pick(0, 60);
    end
  endfunction

  function automatic void take_beat();
    int q;
    last_progress = cycle;
    if (expect_closing) begin
      if (mac_sof || !mac_eof || !mac_err || mac_empty != 7'd127 || mac_data[7:0] != 8'd0)
        fail($sformatf("first beat after MAC reset is not the closing beat (sof %0d eof %0d err %0d empty %0d)",
                       mac_sof, mac_eof, mac_err, mac_empty));
      expect_closing = 1'b0;
      return;
    end
    if (mac_sof) begin
      if (in_frame) fail("sof inside a frame");
      q = mac_data[120 +: 3];
      if (mac_data[125 +: 3] != 3'd0) fail($sformatf("queue byte 0x%02x has bits 7:5 set", mac_data[120 +: 8]));
      if (mac_data[123 +: 2] != PORT_ID) fail($sformatf("queue byte 0x%02x carries port %0d", mac_data[120 +: 8], mac_data[123 +: 2]));
      if (frames[q].size() == 0) begin
        fail($sformatf("frame from queue %0d that was never closed", q));
        return;
      end
      current = frames[q].pop_front();
      current.header = header_id;  // the builder samples the header registers once for each frame
      current_queue = q;
      in_frame = 1'b1;
      frame_beats = 0;
      frame_err = 1'b0;
      if (first_beat_cycle[q] == 0) first_beat_cycle[q] = cycle;
    end else if (!in_frame) begin
      fail("beat outside a frame");
      return;
    end
    if (frame_beats == MAX_BEATS) begin
      fail("frame longer than the largest frame");
      in_frame = 1'b0;
      return;
    end
    for (int k = 0; k < 128; k++) frame_bytes[128*frame_beats + k] = mac_data[8*k +: 8];
    frame_beats++;
    frame_err |= mac_err;
    if (mac_eof) finish_frame(mac_empty);
  endfunction

  function automatic void finish_frame(int empty);
    int          length;
    int          q;
    int          hid;
    bit [31:0]   word;
    bit [7:0]    header [24];
    q = current_queue;
    hid = current.header;
    length = 128 * frame_beats - empty;
    in_frame = 1'b0;

    for (int k = 0; k < 6; k++) header[k] = header_da[hid][8*(5-k) +: 8];
    for (int k = 0; k < 6; k++) header[6+k] = header_sa[hid][8*(5-k) +: 8];
    header[12] = header_type[hid][15:8];
    header[13] = header_type[hid][7:0];
    header[14] = {4'd1, 3'd0, current.trunc};
    header[15] = {3'd0, PORT_ID, 3'(q)};
    header[16] = current.seq[15:8];
    header[17] = current.seq[7:0];
    header[18] = 8'(current.tlps >> 8);
    header[19] = 8'(current.tlps);
    header[20] = 8'(current.dw >> 8);
    header[21] = 8'(current.dw);
    header[22] = 8'd0;
    header[23] = 8'd0;

    if (length != 24 + 4 * current.dw)
      fail($sformatf("queue %0d frame %0d is %0d bytes, expected %0d", q, current.seq, length, 24 + 4 * current.dw));
    for (int k = 0; k < 24; k++) begin
      if (frame_bytes[k] != header[k]) begin
        fail($sformatf("queue %0d frame %0d header byte %0d is 0x%02x, expected 0x%02x", q, current.seq, k,
                       frame_bytes[k], header[k]));
        break;
      end
    end
    if (!current.err) begin
      for (int j = 0; j < current.dw && 24 + 4 * j + 3 < length; j++) begin
        word = {frame_bytes[24+4*j+3], frame_bytes[24+4*j+2], frame_bytes[24+4*j+1], frame_bytes[24+4*j]};
        if (word != ring[q][(current.start + j) % REF_DW]) begin
          int found;
          found = -1;
          for (int p = 0; p < REF_DW; p++) if (ring[q][p] == word) found = p;
          fail($sformatf("queue %0d frame %0d payload DW %0d (beat %0d) is %08x, expected %08x (ring position %0d, found at %0d)",
                         q, current.seq, j, (24 + 4 * j) / 128, word, ring[q][(current.start + j) % REF_DW],
                         current.start + j, found));
          break;
        end
      end
    end
    if (frame_err != current.err)
      fail($sformatf("queue %0d frame %0d mac_err %0d, expected %0d", q, current.seq, frame_err, current.err));

    count_frames++;
    count_tlps += current.tlps;
    count_trunc_frames += current.trunc;
    count_err_frames += frame_err;
    sent_expect.push_back('{queue: 3'(q), tlps: current.tlps, finish: current.start + current.dw});
    fence_done(current);
  endfunction

  // CLOCK CHECKS
  longint mac_edge_cycle;
  int     mac_edges;
  bit     phase_seen;
  bit     phase_last;
  longint sync_cycle;
  int     sync_offset;
  bit     sync_offset_known;
  bit     sync_pending;
  bit     shift_window;           // clk_mac edges of shift mode and the ones around it are logged, not checked
  longint shift_edges [$];
  bit     shift_flags [$];

  always @(posedge mac_clk_in) begin
    if (checks_on && mac_edges > 0 && cycle - mac_edge_cycle != 2 && !(sync_cycle > mac_edge_cycle) &&
        core_reset_view == 6'd0 && !shift_window)
      fail($sformatf("clk_mac edges %0d core cycles apart", cycle - mac_edge_cycle));
    if (shift_window) begin
      shift_edges.push_back(cycle);
      shift_flags.push_back(scan_mode);
    end
    if (sync_pending && cycle > sync_cycle + 1) begin
      if (sync_offset_known && (cycle - sync_cycle) % 2 != sync_offset)
        fail("clk_mac phase after a sync pulse differs from the phase after the first one");
      sync_offset = int'((cycle - sync_cycle) % 2);
      sync_offset_known = 1'b1;
      sync_pending = 1'b0;
    end
    mac_edge_cycle = cycle;
    mac_edges++;
  end

  always @(negedge mac_clk_in) begin
    if (!checks_on) begin
      phase_seen = 1'b0;
    end else if (!rst_mac_n || mac_reset_view != 4'd0 || core_reset || core_reset_view != 6'd0) begin
      phase_seen = 1'b0;
      if (mac_reset_view[3] && mac_reset_view[2] && mac_phase !== 1'b0) fail("mac_phase is not 0 in MAC reset");
    end else begin
      if (phase_seen && mac_phase === phase_last) fail("mac_phase did not toggle on a clk_mac edge");
      phase_seen = 1'b1;
    end
    phase_last = mac_phase;
  end

  // REGISTER BUS
  int     cfg_acks;
  int     cfg_requests;
  bit     ack_last;

  always @(negedge clk_cfg) begin
    cfg_reset_view <= {cfg_reset_view[2:0], cfg_reset};
    if (checks_on && !cfg_reset && cfg_reset_view == 4'd0 && $isunknown(cfg_ack)) fail("cfg_ack is unknown");
    if (checks_on && cfg_ack && ack_last) fail("cfg_ack longer than one cycle");
    if (checks_on && cfg_ack && cfg_reset && cfg_reset_view[1]) fail("cfg_ack while cfg logic is in reset");
    if (checks_on && cfg_ack) cfg_acks++;
    ack_last = cfg_ack;
  end

  // One process runs every register access, so that the scenarios stay small.
  event        cfg_go;
  event        cfg_done;
  bit          cfg_op_write;
  bit [7:0]    cfg_op_addr;
  bit [31:0]   cfg_op_data;
  bit [31:0]   cfg_result;

  always begin : register_host
    int waited;
    @(cfg_go);
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = cfg_op_write;
    cfg_addr = cfg_op_addr;
    cfg_wdata = cfg_op_data;
    cfg_requests++;
    waited = 0;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (!cfg_ack && waited < 64);
    if (!cfg_ack) fail($sformatf("no cfg_ack for address 0x%02x", cfg_op_addr));
    cfg_result = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    @(negedge clk_cfg);
    if (cfg_acks != cfg_requests) fail($sformatf("%0d cfg_ack for %0d requests", cfg_acks, cfg_requests));
    if (cfg_op_write) begin
      case (cfg_op_addr)
        8'h00: deadline_reg = cfg_op_data[15:0] < 64 ? 64 : int'(cfg_op_data[15:0]);
        8'h01: new_header({header_da[header_id][47:32], cfg_op_data}, header_sa[header_id], header_type[header_id]);
        8'h02: new_header({cfg_op_data[15:0], header_da[header_id][31:0]}, header_sa[header_id], header_type[header_id]);
        8'h03: new_header(header_da[header_id], {header_sa[header_id][47:32], cfg_op_data}, header_type[header_id]);
        8'h04: new_header(header_da[header_id], {cfg_op_data[15:0], header_sa[header_id][31:0]}, header_type[header_id]);
        8'h05: new_header(header_da[header_id], header_sa[header_id], cfg_op_data[15:0]);
        8'h06: ecc_armed = cfg_op_data[1:0];
        default: ;
      endcase
      if (deadline_reg < deadline_low) deadline_low = deadline_reg;
    end
    -> cfg_done;
  end

  task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
    cfg_op_write = write;
    cfg_op_addr = addr;
    cfg_op_data = wdata;
    -> cfg_go;
    @(cfg_done);
    rdata = cfg_result;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [31:0] value);
    bit [31:0] unused;
    cfg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(bit [7:0] addr, output bit [31:0] value);
    cfg_access(1'b0, addr, 32'd0, value);
  endtask

  task automatic reg_expect(bit [7:0] addr, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] got;
    reg_read(addr, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x", addr, got & mask, value & mask));
  endtask

  task automatic set_header(bit [47:0] da, bit [47:0] sa, bit [15:0] ethertype);
    reg_write(8'h01, da[31:0]);
    reg_write(8'h02, {16'd0, da[47:32]});
    reg_write(8'h03, sa[31:0]);
    reg_write(8'h04, {16'd0, sa[47:32]});
    reg_write(8'h05, {16'd0, ethertype});
  endtask

  task automatic check_counters();
    reg_expect(8'h10, count_frames);
    reg_expect(8'h11, count_tlps);
    reg_expect(8'h12, count_ecc_corrected);
    reg_expect(8'h13, count_ecc_uncorrectable);
    reg_expect(8'h14, count_err_frames);
    reg_expect(8'h15, count_trunc_frames);
    reg_expect(8'h16, count_drops);
  endtask

  // PART DRIVER
  task automatic idle(int cycles = 1);
    repeat (cycles) begin
      @(core_tick);
      drive_idle();
    end
  endtask

  // Drives part_segs and part_closes for one cycle and applies them to the mirror.
  task automatic drive_part();
    int slot;
    int q;
    int charged;
    tlp_t t;
    @(core_tick);
    last_progress = cycle;
    parts_driven++;
    in_valid = part_segs.size() > 0 || part_closes != 8'd0;
    in_data = beat_data;
    in_seg_valid = '0;
    in_seg_first = '0;
    in_seg_last = '0;
    in_seg_queue = '0;
    in_seg_end = '0;
    in_seg_close = '0;
    in_seg_fence = '0;
    in_seg_tag = '0;
    in_seg_trunc = '0;
    in_close = part_closes;
    charged = 0;
    slot = 1;
    foreach (part_segs[i]) begin
      seg_t s;
      int   k;
      s = part_segs[i];
      q = s.queue;
      k = s.start ? slot : 0;
      if (s.start) slot++;
      in_seg_valid[k] = 1'b1;
      in_seg_first[5*k +: 5] = s.first;
      in_seg_last[5*k +: 5] = s.last;
      in_seg_queue[3*k +: 3] = s.queue;
      in_seg_end[k] = s.finish;
      in_seg_close[k] = s.close;
      in_seg_fence[k] = s.fence;
      in_seg_tag[9*k +: 9] = s.tag;
      in_seg_trunc[k] = s.trunc;
      if (debug)
        $display("%0d drive slot %0d queue %0d DW %0d..%0d start %0d end %0d close %0d fence %0d trunc %0d at %0d first %08x",
                 cycle, k, s.queue, s.first, s.last, s.start, s.finish, s.close, s.fence, s.trunc, wr_pos[s.queue],
                 beat_data[32*s.first +: 32]);

      if (s.close) begin
        bench_close(q, 1'b0);
        charged++;
      end
      if (s.start) begin
        t = '0;
        t.start = wr_pos[q];
        t.finish = -1;
        t.length = s.length;
        t.fence = s.fence;
        t.tag = s.tag;
        t.cycle = cycle;
        open_tlps[q].push_back(t);
        pending[q] += s.length;
      end
      for (int d = s.first; d <= s.last; d++) begin
        ring[q][wr_pos[q] % REF_DW] = beat_data[32*d +: 32];
        wr_pos[q]++;
        pending[q]--;
        if (wr_pos[q] % ROW_DW == 0) charged++;
      end
      if (wr_pos[q] + pending[q] > ROW_DW * rd_row[q] + QDW) fail($sformatf("bench overfilled queue %0d", q));
      if (s.finish) begin
        t = open_tlps[q].pop_back();
        t.finish = wr_pos[q];
        t.trunc = s.trunc;
        open_tlps[q].push_back(t);
        pending[q] = 0;
        if (s.trunc) begin
          held_trunc_count += held_closes[q];
          bench_close(q, 1'b1);
          charged++;
        end else if (held_closes[q] && open_tlps[q].size() > 0) begin
          resolve(q, wr_pos[q], 1'b0, 1'b0);
        end
        held_closes[q] = 1'b0;
      end
    end
    for (int c = 0; c < QUEUES; c++) begin
      if (part_closes[c] && pending[c] > 0) begin
        fifo_used[c]++;
        held_closes[c] = 1'b1;
        held_close_count++;
        charged++;
      end else if (part_closes[c]) begin
        bench_close(c, 1'b0);
        charged++;
      end
    end
    stage_credit -= charged;
    if (debug && charged > 0) $display("%0d charged %0d credit %0d", cycle, charged, stage_credit);
    if (stage_credit < 0) fail("bench drove more staging inserts than its credit");
    for (int c = 0; c < QUEUES; c++) begin
      int oldest;
      oldest = frames[c].size() > 0 ? frames[c][0].start : boundary[c];
      if (in_frame && current_queue == c) oldest = current.start;
      if (wr_pos[c] - oldest >= REF_DW) fail($sformatf("queue %0d holds more unchecked data than the reference", c));
    end
    for (int c = 0; c < QUEUES; c++) if (fifo_used[c] > 3) fail($sformatf("bench drove a fourth charged close on queue %0d", c));
    part_segs.delete();
    part_closes = 8'd0;
  endtask

  // ADMISSION
  // Plans the next part of beat_segs as the admission unit would.
  function automatic int plan_part(bit honour_guard = 1'b1);
    int w [QUEUES];
    int p [QUEUES];
    int odw [QUEUES];
    int fifo [QUEUES];
    int charged;
    int filled;
    int starts;
    int room;
    int taken;
    seg_t s;
    bit close;
    int need;
    int rows;
    int q;
    for (int c = 0; c < QUEUES; c++) begin
      w[c] = wr_pos[c];
      p[c] = pending[c];
      odw[c] = held_closes[c] ? 0 : open_dw(c);
      fifo[c] = fifo_used[c];
    end
    charged = 0;
    filled = 0;
    starts = 0;
    room = stage_credit < 2 ? stage_credit : 2;
    taken = 0;
    part_segs.delete();
    part_closes = 8'd0;
    foreach (beat_segs[i]) begin
      s = beat_segs[i];
      q = s.queue;
      close = 1'b0;
      if (s.start) begin
        if (starts == LANES) break;
        if (w[q] + p[q] + s.length > ROW_DW * rd_row[q] + QDW) break;
        close = odw[q] > 0 && (s.fence || odw[q] + s.length > limit);
        if (close && honour_guard && near_deadline(q)) break;
      end
      need = int'(close) + int'(s.finish && s.trunc);
      rows = (w[q] + s.last - s.first + 1) / ROW_DW - w[q] / ROW_DW;
      if (fifo[q] + need > 3) break;
      if (charged + need + rows > room) break;
      if (filled + rows > ROWS_PER_PART) break;
      filled += rows;
      charged += need + rows;
      fifo[q] += need;
      if (s.start) begin
        starts++;
        if (close) odw[q] = 0;
        odw[q] += s.length;
        p[q] += s.length;
      end
      w[q] += s.last - s.first + 1;
      p[q] -= s.last - s.first + 1;
      if (s.finish) begin
        p[q] = 0;
        if (s.trunc) odw[q] = 0;
      end
      s.close = close;
      part_segs.push_back(s);
      taken++;
    end
    for (int c = 0; c < QUEUES; c++) begin
      if (close_requests[c]) begin
        if (odw[c] == 0) begin
          close_requests[c] = 1'b0;
        end else if (fifo[c] < 3 && charged < room && !(honour_guard && near_deadline(c))) begin
          part_closes[c] = 1'b1;
          close_requests[c] = 1'b0;
          fifo[c]++;
          charged++;
          odw[c] = 0;
        end
      end
    end
    return taken;
  endfunction

  // GENERATOR
  function automatic bit [2:0] pick_queue();
    int total;
    int x;
    total = 0;
    for (int q = 0; q < QUEUES; q++) total += queue_weight[q];
    x = pick(0, total - 1);
    for (int q = 0; q < QUEUES; q++) begin
      if (x < queue_weight[q]) return 3'(q);
      x -= queue_weight[q];
    end
    return 3'd0;
  endfunction

  function automatic int pick_length();
    if (chance(big_percent)) return pick(100, 261);
    if (chance(50)) return pick(3, 12);
    return pick(13, 80);
  endfunction

  function automatic bit [8:0] fence_tag();
    int slot;
    slot = pick(0, 3) * 9 + 2;
    if (fence_runs[slot].size() >= 3) return 9'h1FF;
    fence_runs[slot].push_back(int'(next_run[slot]));
    next_run[slot]++;
    return {5'(slot), next_run[slot] - 4'd1};
  endfunction

  // Lays the next beat of random TLPs for this port into beat_data and beat_segs.
  function automatic void build_beat(bit more);
    int pos;
    int starts;
    int n;
    int length;
    int sent;
    seg_t s;
    bit [8:0] tag;
    for (int d = 0; d < BEAT_DW; d++) beat_data[32*d +: 32] = random32();
    beat_segs.delete();
    pos = 0;
    starts = 0;
    if (carry_valid) begin
      n = carry_left < BEAT_DW ? carry_left : BEAT_DW;
      s = carry;
      s.first = 5'd0;
      s.last = 5'(n - 1);
      s.start = 1'b0;
      s.finish = n == carry_left;
      s.trunc = carry.trunc && s.finish;
      s.fence = 1'b0;
      s.length = '0;
      beat_segs.push_back(s);
      carry_left -= n;
      carry_valid = carry_left > 0;
      pos = n;
    end
    while (more && !carry_valid && starts < 4) begin
      pos += chance(60) ? 0 : pick(1, 6);
      if (pos >= BEAT_DW) break;
      length = pick_length();
      sent = length;
      if (pos + length > BEAT_DW + 1 && chance(trunc_percent)) sent = pick(BEAT_DW - pos + 1, length - 1);
      n = sent < BEAT_DW - pos ? sent : BEAT_DW - pos;
      s = '0;
      s.queue = pick_queue();
      s.first = 5'(pos);
      s.last = 5'(pos + n - 1);
      s.start = 1'b1;
      s.finish = n == sent;
      s.length = 10'(length);
      if (chance(fence_percent)) begin
        tag = fence_tag();
        if (tag != 9'h1FF) begin
          s.fence = 1'b1;
          s.tag = tag;
        end
      end
      beat_segs.push_back(s);
      if (n < sent) begin
        carry = s;
        carry.trunc = sent < length;
        carry_left = sent - n;
        carry_valid = 1'b1;
      end
      pos += n;
      starts++;
    end
  endfunction

  // DIRECTED STIMULUS
  // Starts a new beat of random filler; TLPs are then placed at chosen DWs.
  function automatic void new_beat();
    for (int d = 0; d < BEAT_DW; d++) beat_data[32*d +: 32] = random32();
    beat_segs.delete();
  endfunction

  function automatic void add_seg(int queue, int first, int last, bit start, bit finish, int length = 0,
                                  bit fence = 1'b0, bit [8:0] tag = 9'd0, bit trunc = 1'b0);
    seg_t s;
    s = '0;
    s.queue = 3'(queue);
    s.first = 5'(first);
    s.last = 5'(last);
    s.start = start;
    s.finish = finish;
    s.length = 10'(length);
    s.fence = fence;
    s.tag = tag;
    s.trunc = trunc;
    beat_segs.push_back(s);
  endfunction

  // A whole TLP of the given length that fits in one beat, placed at DW first.
  function automatic void add_tlp(int queue, int first, int length, bit fence = 1'b0, bit [8:0] tag = 9'd0);
    add_seg(queue, first, first + length - 1, 1'b1, 1'b1, length, fence, tag);
  endfunction

  // Sends a TLP of any length on one queue, starting at DW 0 of fresh beats.
  task automatic send_tlp(int queue, int length, bit fence = 1'b0, bit [8:0] tag = 9'd0);
    int left;
    int n;
    left = length;
    while (left > 0) begin
      n = left < BEAT_DW ? left : BEAT_DW;
      new_beat();
      add_seg(queue, 0, n - 1, left == length, left == n, length, fence && left == length, tag);
      send_beat();
      left -= n;
    end
  endtask

  // Sends one TLP of at least 3 DW that leaves the queue's write position at the given offset in its row.
  task automatic pad_queue(int queue, int offset);
    int length;
    length = (offset - wr_pos[queue] % ROW_DW + ROW_DW) % ROW_DW;
    if (length > 0 && length < 3) length += ROW_DW;
    if (length > 0) send_tlp(queue, length);
  endtask

  // QUIESCENCE
  function automatic bit quiet();
    if (sent_expect.size() > 0 || in_frame || carry_valid || beat_segs.size() > 0) return 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      if (open_tlps[q].size() > 0 || frames[q].size() > 0) return 1'b0;
      if (fifo_used[q] != 0 || rd_row[q] != sent_end[q] / ROW_DW) return 1'b0;
    end
    return stage_credit == 8;
  endfunction

  function automatic void report_unquiet();
    for (int q = 0; q < QUEUES; q++) begin
      if (open_tlps[q].size() > 0 || frames[q].size() > 0 || fifo_used[q] != 0 || rd_row[q] != sent_end[q] / ROW_DW)
        fail($sformatf("queue %0d not drained: %0d open TLPs, %0d frames unsent, FIFO credit %0d out, rows released %0d of %0d",
                       q, open_tlps[q].size(), frames[q].size(), fifo_used[q], rd_row[q], sent_end[q] / ROW_DW));
    end
    if (stage_credit != 8) fail($sformatf("staging credit %0d of 8 returned", stage_credit));
    if (sent_expect.size() > 0) fail($sformatf("%0d frames sent without ord_sent", sent_expect.size()));
  endfunction

  // STIMULUS DRIVER
  // One process drives every part, so that the scenarios stay small.
  localparam int DRIVE_BEAT = 0;
  localparam int DRIVE_CLOSES = 1;
  localparam int DRIVE_FORCE = 2;
  localparam int DRIVE_QUIET = 3;
  localparam int DRIVE_RANDOM = 4;

  event        drive_go;
  event        drive_done;
  int          drive_mode;
  bit          drive_guard;
  int          drive_count;
  int          drive_limit;

  always begin : driver
    longint start;
    bit     done;
    bit     act;
    bit     drained;
    int     taken;
    @(drive_go);
    start = cycle;
    part_closes = 8'd0;
    if (drive_mode == DRIVE_QUIET) close_requests = 8'd0;
    forever begin
      done = 1'b0;
      act = 1'b0;
      if (drive_mode == DRIVE_RANDOM && beat_segs.size() == 0 && (drive_count > 0 || carry_valid)) begin
        build_beat(drive_count > 0);
        if (close_percent > 0 && chance(close_percent)) close_requests[pick(0, QUEUES - 1)] = 1'b1;
        drive_count--;
      end
      case (drive_mode)
        DRIVE_BEAT, DRIVE_RANDOM: begin
          if (beat_segs.size() == 0) begin
            done = 1'b1;
          end else if (!(stall_percent > 0 && chance(stall_percent))) begin
            taken = plan_part(drive_guard);
            act = taken > 0 || part_closes != 8'd0;
            repeat (taken) void'(beat_segs.pop_front());
          end
        end
        DRIVE_CLOSES: begin
          if (close_requests == 8'd0) begin
            done = 1'b1;
          end else if (cycle - start > drive_limit) begin
            fail($sformatf("close requests %02x never admitted", close_requests));
            close_requests = 8'd0;
            done = 1'b1;
          end else begin
            void'(plan_part(drive_guard));
            act = part_closes != 8'd0;
          end
        end
        DRIVE_FORCE: begin
          if (beat_segs.size() == 0) begin
            done = 1'b1;
          end else begin
            part_segs = beat_segs;
            beat_segs.delete();
            act = 1'b1;
          end
        end
        default: begin
          if (quiet() || cycle - start > drive_limit) done = 1'b1;
        end
      endcase
      if (done) break;
      if (act) drive_part();
      else idle();
    end
    if (drive_mode == DRIVE_QUIET) begin
      drained = quiet();
      idle(3);
      bank_quiet = drained;
      idle(5);
      bank_quiet = 1'b0;
      if (!quiet()) report_unquiet();
      deadline_low = deadline_reg;
    end
    -> drive_done;
  end

  task automatic run_driver(int mode);
    drive_mode = mode;
    -> drive_go;
    @(drive_done);
  endtask

  task automatic send_beat();
    drive_guard = 1'b1;
    run_driver(DRIVE_BEAT);
  endtask

  // Sends beat_segs ignoring the deadline guard, so that a close can meet a deadline close.
  task automatic send_beat_unguarded();
    drive_guard = 1'b0;
    run_driver(DRIVE_BEAT);
  endtask

  // Sends the pending close requests on their own, for queues with no TLP in progress.
  task automatic send_closes(bit honour_guard = 1'b1);
    drive_guard = honour_guard;
    drive_limit = 4000;
    run_driver(DRIVE_CLOSES);
  endtask

  // Drives beat_segs as one part without admission, for a part that must reach the partition at once.
  task automatic force_part();
    run_driver(DRIVE_FORCE);
  endtask

  task automatic wait_quiet(int limit_cycles = 20000);
    drive_limit = limit_cycles;
    run_driver(DRIVE_QUIET);
  endtask

  task automatic random_traffic(int beats);
    drive_guard = 1'b1;
    drive_count = beats;
    run_driver(DRIVE_RANDOM);
  endtask

  // RESETS
  task automatic pulse_sync();
    @(core_tick);
    sync = 1'b1;
    sync_cycle = cycle + 1;
    sync_pending = 1'b1;
    @(core_tick);
    sync = 1'b0;
  endtask

  // Beats driven before the reset reaches the clk_mac logic are transfers, so the reference and
  // the frame in flight are kept until then and cleared together.
  task automatic core_reset_for(int cycles);
    bit cleared;
    @(core_tick);
    core_reset = 1'b1;
    drive_idle();
    cleared = 1'b0;
    repeat (cycles - 1) begin
      @(core_tick);
      if (mac_core_clear && !cleared) begin
        clear_reference();
        cleared = 1'b1;
      end
    end
    if (!cleared) fail("the core reset never reached the clk_mac logic");
    core_reset = 1'b0;
  endtask

  task automatic cfg_reset_for(int cycles);
    @(negedge clk_cfg);
    cfg_reset = 1'b1;
    cfg_req = 1'b0;
    repeat (cycles) @(negedge clk_cfg);
    cfg_reset = 1'b0;
    deadline_reg = 1024;
    ecc_armed = 2'd0;
    new_header(48'd0, 48'd0, 16'h88B5);
  endtask

  task automatic mac_reset_for(int cycles, real offset_ns);
    @(posedge mac_clk_in);
    #(offset_ns);
    rst_mac_n = 1'b0;
    drop_window = 1'b1;
    repeat (cycles) @(posedge mac_clk_in);
    #(offset_ns);
    rst_mac_n = 1'b1;
  endtask

  task automatic start_up();
    in_valid = 1'b0;
    in_data = '0;
    in_seg_valid = '0;
    in_seg_first = '0;
    in_seg_last = '0;
    in_seg_queue = '0;
    in_seg_end = '0;
    in_seg_close = '0;
    in_seg_fence = '0;
    in_seg_tag = '0;
    in_seg_trunc = '0;
    in_close = 8'd0;
    ord_head = '0;
    scan_mode = 1'b0;
    shift_window = 1'b0;
    bank_quiet = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 32'd0;
    mac_ready = 1'b0;
    sync = 1'b0;
    core_reset = 1'b1;
    cfg_reset = 1'b1;
    rst_mac_n = 1'b0;
    mac_model_reset = 1'b1;
    mac_ready_percent = 100;
    mac_stall = 1'b0;
    hold_eof = 1'b0;
    stall_until = 0;
    deadline_reg = 1024;
    deadline_low = 1024;
    header_id = 0;
    header_da[0] = 48'd0;
    header_sa[0] = 48'd0;
    header_type[0] = 16'h88B5;
    ecc_armed = 2'd0;
    limit = 512;
    errors = 0;
    last_progress = 0;
    fence_auto = 1'b0;
    drop_window = 1'b0;
    checks_on = 1'b0;
    deadline_closes = 0;
    deadline_met_close = 0;
    beats_in_core_reset = 0;
    held_close_count = 0;
    held_trunc_count = 0;
    fence_percent = 0;
    trunc_percent = 0;
    close_percent = 0;
    stall_percent = 0;
    big_percent = 10;
    for (int q = 0; q < QUEUES; q++) queue_weight[q] = 1;
    for (int s = 0; s < REQ_SLOTS; s++) begin
      head_value[s] = 4'(s);
      head_changed[s] = 0;
      next_run[s] = 4'(s + 1);
      release_at[s] = 0;
    end
    mac_reset_view = '1;
    core_reset_view = '1;
    mac_core_clear = 1'b1;
    cfg_reset_view = '1;
    mac_edges = 0;
    mac_edge_cycle = 0;
    phase_seen = 1'b0;
    phase_last = 1'b0;
    sync_pending = 1'b0;
    sync_offset_known = 1'b0;
    cfg_acks = 0;
    cfg_requests = 0;
    ack_last = 1'b0;
    current = '0;
    current_queue = 3'd0;
    clear_reference();

    repeat (4) @(core_tick);
    pulse_sync();
    repeat (12) @(core_tick);
    core_reset = 1'b0;
    repeat (4) @(negedge clk_cfg);
    cfg_reset = 1'b0;
    repeat (2) @(negedge mac_clk_in);
    rst_mac_n = 1'b1;
    mac_model_reset = 1'b0;
    repeat (8) @(core_tick);
    drop_window = 1'b0;
    checks_on = 1'b1;
  endtask


  // SCENARIOS
  task automatic test_frames();
    int q;
    longint start;
    reg_write(8'h00, 64);
    set_header(48'h0A1B2C3D4E5F, 48'h020304050607, 16'h1234);

    // one TLP, closed by its deadline
    new_beat();
    add_tlp(0, 0, 11);
    send_beat();
    wait_quiet();

    // every queue once, three starts a beat
    for (int b = 0; b < 3; b++) begin
      new_beat();
      for (int k = 0; k < 3 && 3 * b + k < QUEUES; k++) add_tlp(3 * b + k, 10 * k + 1, 5 + 3 * b + k);
      send_beat();
    end
    wait_quiet();

    // a continuation and three starts on one queue in one beat
    new_beat();
    add_seg(2, 20, 31, 1'b1, 1'b0, 30);
    send_beat();
    new_beat();
    add_seg(2, 0, 17, 1'b0, 1'b1);
    add_tlp(2, 18, 4);
    add_tlp(2, 22, 5);
    add_tlp(2, 27, 5);
    send_beat();

    // four starts for one port in one beat
    new_beat();
    add_tlp(1, 0, 8);
    add_tlp(4, 8, 8);
    add_tlp(1, 16, 8);
    add_tlp(6, 24, 8);
    send_beat();
    wait_quiet();

    // size closes
    limit = 64;
    for (int k = 0; k < 6; k++) begin
      new_beat();
      add_tlp(5, 2, 20 + 4 * k);
      send_beat();
    end
    limit = 512;
    wait_quiet();

    // largest TLPs, through the end of the ring
    for (int k = 0; k < 7; k++) send_tlp(7, 261);
    wait_quiet();

    // close requests with segments in the same cycle
    new_beat();
    add_tlp(3, 0, 9);
    add_tlp(3, 9, 9);
    send_beat();
    new_beat();
    add_tlp(4, 3, 7);
    close_requests = 8'b0000_1000;
    send_beat();
    wait_quiet();

    // a close request after two TLPs of its queue end in the same beat, alone and behind a
    // close request of a lower queue
    for (int k = 0; k < 2; k++) begin
      pad_queue(5, 0);
      if (k == 1) begin
        new_beat();
        add_tlp(3, 0, 5);
        send_beat();
      end
      new_beat();
      add_seg(5, 22, 31, 1'b1, 1'b0, 16);
      send_beat();
      idle(4);
      new_beat();
      add_seg(5, 0, 5, 1'b0, 1'b1);
      add_tlp(5, 6, 9);
      close_requests = k == 0 ? 8'b0010_0000 : 8'b0010_1000;
      send_beat();
      wait_quiet();
    end

    // a close point past the end of the row that its beat completes, on every queue
    for (int c = 0; c < QUEUES; c++) begin
      pad_queue(c, 20);
      idle(4);
      new_beat();
      add_tlp(c, 4, 20);
      close_requests = 8'(1 << c);
      send_beat();
      wait_quiet();
    end

    // close requests that meet a TLP in progress wait for its end, and on every queue one of
    // them meets a truncated end
    for (int k = 0; k <= QUEUES; k++) begin
      int  c;
      bit  trunc;
      c = k % QUEUES;
      trunc = k < QUEUES;
      new_beat();
      add_seg(c, 10, 31, 1'b1, 1'b0, 60);
      close_requests = 8'(1 << c);
      send_beat();
      new_beat();
      add_seg(c, 0, 31, 1'b0, 1'b0);
      send_beat();
      new_beat();
      add_seg(c, 0, trunc ? 2 : 5, 1'b0, 1'b1, 0, 1'b0, 9'd0, trunc);
      add_tlp(c, 8, 4);
      send_beat();
      wait_quiet();
    end

    // three close points in one beat: a held close, a size close and a close request
    // Extra frames on queue 2 move its FIFO write pointer, so that over the four rounds the two
    // frames of the beat land on every entry. Queues 1 and 2 start at a row boundary, so that
    // no row completes in the beat.
    limit = 8;
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < 8 && (seq_next[2] + int'(wr_pos[2] % ROW_DW != 0)) % 4 != k; n++) begin
        new_beat();
        add_tlp(2, 0, 3);
        close_requests = 8'b0000_0100;
        send_beat();
        wait_quiet();
      end
      pad_queue(1, 0);
      pad_queue(2, 0);
      new_beat();
      add_tlp(2, 0, 6);
      send_beat();
      new_beat();
      add_seg(1, 16, 31, 1'b1, 1'b0, 24);
      close_requests = 8'b0000_0010;
      send_beat();
      idle(4);
      new_beat();
      add_seg(1, 0, 7, 1'b0, 1'b1);
      add_tlp(2, 8, 6);
      close_requests = 8'b0000_0100;
      send_beat();
      wait_quiet();
    end
    limit = 512;

    // a truncated TLP ends its frame, with TRUNC and without mac_err
    q = count_trunc_frames;
    new_beat();
    add_tlp(3, 0, 10);
    add_seg(3, 20, 31, 1'b1, 1'b0, 40);
    send_beat();
    new_beat();
    add_seg(3, 0, 7, 1'b0, 1'b1, 0, 1'b0, 9'd0, 1'b1);
    start = cycle;
    send_beat();
    while (frames[3].size() > 0 && cycle - start < 40) idle();
    if (frames[3].size() > 0) fail("truncated frame waited for its deadline");
    new_beat();
    add_tlp(3, 4, 6);
    send_beat();
    wait_quiet();
    if (count_trunc_frames - q != 1) fail($sformatf("%0d truncated frames sent, expected 1", count_trunc_frames - q));

    // a beat held after its continuation: the tail goes first, the start follows later
    new_beat();
    add_seg(1, 24, 31, 1'b1, 1'b0, 20);
    send_beat();
    new_beat();
    add_seg(1, 0, 11, 1'b0, 1'b1);
    send_beat();
    q = count_frames;
    idle(deadline_reg + 40);
    if (frames[1].size() + count_frames - q != 1) fail("the frame ended by a held beat's tail was not closed");
    add_tlp(1, 14, 9);
    send_beat();
    wait_quiet();

    // header fields are sampled when the frame is built, here after the change
    new_beat();
    add_tlp(6, 0, 6);
    send_beat();
    set_header(48'h111111111111, 48'h222222222222, 16'h88B5);
    new_beat();
    add_tlp(6, 0, 6);
    send_beat();
    wait_quiet();
    new_beat();
    add_tlp(6, 0, 6);
    send_beat();
    wait_quiet();
  endtask

  task automatic test_random(int seed);
    int cases;
    cases = seed % 3;
    fence_auto = 1'b1;
    for (int q = 0; q < QUEUES; q++) queue_weight[q] = pick(0, 4);
    queue_weight[pick(0, QUEUES - 1)] = 6;
    case (cases)
      0: begin
        reg_write(8'h00, 64);
        limit = 40;
        mac_ready_percent = 40;
        fence_percent = 8;
        trunc_percent = 10;
        close_percent = 10;
        stall_percent = 5;
        big_percent = 5;
      end
      1: begin
        reg_write(8'h00, 100);
        limit = 512;
        mac_ready_percent = 70;
        fence_percent = 10;
        trunc_percent = 6;
        close_percent = 15;
        stall_percent = 10;
        big_percent = 25;
      end
      default: begin
        reg_write(8'h00, 64);
        limit = 128;
        mac_ready_percent = 90;
        fence_percent = 15;
        trunc_percent = 4;
        close_percent = 5;
        stall_percent = 0;
        big_percent = 10;
        for (int q = 0; q < QUEUES; q++) queue_weight[q] = 1;
      end
    endcase
    set_header({16'hA000, random32()}, {16'hB000, random32()}, 16'(random32()));
    random_traffic(1200);
    wait_quiet();
    for (int q = 0; q < QUEUES; q++) queue_weight[q] = q == 2 ? 1 : 0;
    mac_ready_percent = 100;
    random_traffic(300);
    wait_quiet();
    fence_auto = 1'b0;
    $display("random: %0d frames, %0d TLPs, %0d deadline closes, %0d held closes, %0d of them met a truncation", count_frames,
             count_tlps, deadline_closes, held_close_count, held_trunc_count);
  endtask

  // Time from a single TLP's arrival to the first beat of its deadline frame, less the deadline.
  task automatic deadline_bound(int q, int length, output int latency);
    longint arrival;
    first_beat_cycle[q] = 0;
    new_beat();
    add_tlp(q, 0, length);
    send_beat();
    arrival = cycle + 1;
    while (first_beat_cycle[q] == 0 && cycle - arrival < deadline_reg + 200) idle();
    latency = int'(first_beat_cycle[q] - arrival) - deadline_reg;
    wait_quiet();
  endtask

  task automatic test_deadline();
    int latency;
    int worst;
    longint arrival;
    longint written;
    reg_write(8'h00, 10);
    reg_expect(8'h00, 64);

    // expiry to first beat, nothing else running
    worst = 0;
    for (int k = 0; k < 6; k++) begin
      deadline_bound(k, 4 + 9 * k, latency);
      if (latency > worst) worst = latency;
      if (latency < 0 || latency > 16)
        fail($sformatf("queue %0d: first beat %0d core cycles after its deadline expired", k, latency));
    end
    reg_write(8'h00, 100);
    deadline_bound(7, 30, latency);
    if (latency < 0 || latency > 16) fail($sformatf("deadline 100: first beat %0d cycles after expiry", latency));
    $display("deadline: first beat at most %0d core cycles after expiry", worst > latency ? worst : latency);

    // the age counts from the frame's first DW
    reg_write(8'h00, 64);
    first_beat_cycle[6] = 0;
    new_beat();
    add_tlp(6, 0, 5);
    send_beat();
    arrival = cycle + 1;
    idle(30);
    new_beat();
    add_tlp(6, 0, 5);
    send_beat();
    while (first_beat_cycle[6] == 0 && cycle - arrival < 400) idle();
    if (first_beat_cycle[6] - arrival > 64 + 16) fail("a second TLP restarted the frame's age");
    wait_quiet();

    // no deadline close while the last TLP has not ended
    first_beat_cycle[5] = 0;
    new_beat();
    add_seg(5, 0, 31, 1'b1, 1'b0, 40);
    send_beat();
    idle(200);
    if (first_beat_cycle[5] != 0 || frames[5].size() != 0) fail("frame closed by deadline inside a TLP");
    new_beat();
    add_seg(5, 0, 7, 1'b0, 1'b1);
    send_beat();
    arrival = cycle + 1;
    while (first_beat_cycle[5] == 0 && cycle - arrival < 400) idle();
    if (first_beat_cycle[5] - arrival > 24) fail($sformatf("expired frame sent %0d cycles after its TLP ended", first_beat_cycle[5] - arrival));
    wait_quiet();

    // a new DEADLINE applies from the next compare
    reg_write(8'h00, 1000);
    first_beat_cycle[1] = 0;
    new_beat();
    add_tlp(1, 0, 12);
    send_beat();
    arrival = cycle + 1;
    idle(10);
    reg_write(8'h00, 64);
    written = cycle;
    while (first_beat_cycle[1] == 0 && cycle - arrival < 1400) idle();
    if (first_beat_cycle[1] == 0 || first_beat_cycle[1] - arrival > (written - arrival > 64 ? written - arrival : 64) + 24)
      fail($sformatf("frame sent %0d cycles after its first DW, after DEADLINE fell to 64", first_beat_cycle[1] - arrival));
    wait_quiet();

    // several queues expiring together
    for (int q = 0; q < QUEUES; q++) begin
      new_beat();
      add_tlp(q, 0, 3 + q);
      send_beat();
    end
    wait_quiet();
  endtask

  task automatic test_staging();
    longint first;
    int parts;
    reg_write(8'h00, 2000);

    // eight tail rows filled to 31 DW, then completed in two beats
    for (int k = 0; k < 7; k++) begin
      new_beat();
      add_tlp(k < 3 ? k : k + 1, 0, 31);
      send_beat();
    end
    new_beat();
    add_seg(3, 1, 31, 1'b1, 1'b0, 33);
    send_beat();
    first = cycle;
    parts = parts_driven;
    new_beat();
    add_seg(3, 0, 1, 1'b0, 1'b1);
    add_tlp(0, 2, 3);
    add_tlp(1, 5, 3);
    add_tlp(2, 8, 3);
    add_tlp(4, 11, 3);
    send_beat();
    new_beat();
    add_tlp(5, 0, 3);
    add_tlp(6, 3, 3);
    add_tlp(7, 6, 3);
    send_beat();
    $display("staging: eight row completions in %0d parts over %0d cycles", parts_driven - parts, cycle - first);
    close_requests = 8'hFF;
    send_closes();
    wait_quiet();

    // fifteen fenced closes of partial rows in five beats
    fence_auto = 1'b0;
    for (int b = 0; b < 3; b++) begin
      new_beat();
      for (int k = 0; k < 3 && 3 * b + k < QUEUES; k++) add_tlp(3 * b + k, 4 * k, 4);
      send_beat();
    end
    first = cycle;
    parts = parts_driven;
    for (int b = 0; b < 5; b++) begin
      new_beat();
      for (int k = 0; k < 3; k++) begin
        int slot;
        slot = 5 + 3 * b + k;
        fence_runs[slot].push_back(int'(head_value[slot] + 4'd1));
        add_tlp((3 * b + k) % QUEUES, 4 * k, 4, 1'b1, {5'(slot), head_value[slot] + 4'd1});
      end
      send_beat();
    end
    $display("staging: fifteen fenced closes in %0d parts over %0d cycles", parts_driven - parts, cycle - first);
    idle(60);
    if (count_frames < 8) fail($sformatf("only %0d unfenced frames sent while fenced frames waited", count_frames));
    fence_auto = 1'b1;
    close_requests = 8'hFF;
    send_closes();
    wait_quiet();
    fence_auto = 1'b0;
  endtask

  task automatic test_credit();
    longint start;
    int sent_before;
    reg_write(8'h00, 64);

    // MAC stalled: close requests and size closes wait for frame FIFO credit
    limit = 16;
    mac_stall = 1'b1;
    start = cycle;
    stall_until = cycle + 500;
    for (int b = 0; b < 12; b++) begin
      new_beat();
      add_tlp(0, 0, 8);
      add_tlp(1, 8, 12);
      close_requests[0] = 1'b1;
      send_beat();
    end
    if (cycle - start < 500) fail("beats went on while every frame FIFO was full");
    wait (!mac_stall);
    wait_quiet();
    limit = 512;

    // a close issued just as the frame's deadline expires
    limit = 16;
    for (int k = 0; k < 14; k++) begin
      new_beat();
      add_tlp(2, 0, 10);
      send_beat();
      idle(64 - 7 + k);
      new_beat();
      add_tlp(2, 0, 7);
      send_beat_unguarded();
      wait_quiet();
      new_beat();
      add_tlp(4, 0, 10);
      send_beat();
      idle(64 - 7 + k);
      close_requests[4] = 1'b1;
      send_closes(1'b0);
      wait_quiet();
    end
    limit = 512;
    $display("credit: %0d deadline closes met a close in flight", deadline_met_close);

    // a fenced frame waits while other queues keep sending
    fence_runs[17].push_back(int'(head_value[17] + 4'd1));
    new_beat();
    add_tlp(3, 0, 6, 1'b1, {5'd17, head_value[17] + 4'd1});
    send_beat();
    sent_before = count_frames;
    for (int k = 0; k < 6; k++) begin
      new_beat();
      add_tlp(4, 0, 6);
      send_beat();
      idle(90);
    end
    if (count_frames - sent_before < 5) fail("frames behind no fence were held by another queue's fence");
    if (frames[3].size() != 1) fail("fenced frame sent before its run became the head");
    fence_auto = 1'b1;
    wait_quiet();
    fence_auto = 1'b0;
  endtask

  task automatic test_ecc();
    reg_write(8'h00, 64);

    // one flipped bit is corrected
    reg_write(8'h06, 1);
    reg_expect(8'h06, 1, 32'h3);
    idle(4);
    send_tlp(0, 32);
    close_requests = 8'h01;
    send_closes();
    wait_quiet();
    count_ecc_corrected++;
    reg_expect(8'h06, 0, 32'h3);
    reg_expect(8'h12, count_ecc_corrected);

    // two flipped bits send the frame with mac_err
    reg_write(8'h06, 2);
    idle(4);
    err_next[0] = 1'b1;
    send_tlp(0, 32);
    close_requests = 8'h01;
    send_closes();
    wait_quiet();
    count_ecc_uncorrectable++;
    reg_expect(8'h13, count_ecc_uncorrectable);
    reg_expect(8'h14, count_err_frames);

    // a partial row written at a close carries the error, its rewrite does not
    reg_write(8'h06, 1);
    idle(4);
    new_beat();
    add_tlp(1, 0, 8);
    close_requests = 8'h02;
    send_closes();
    wait_quiet();
    count_ecc_corrected++;
    send_tlp(1, 24);
    close_requests = 8'h02;
    send_closes();
    wait_quiet();
    reg_expect(8'h12, count_ecc_corrected);
    reg_expect(8'h06, 0, 32'h3);

    // ordinary traffic after injection
    random_traffic(100);
    wait_quiet();
  endtask

  task automatic test_mac_reset();
    longint start;
    reg_write(8'h00, 64);
    mac_ready_percent = 60;

    // cut after sof, with frames waiting behind
    for (int k = 0; k < 3; k++) begin
      send_tlp(0, 261);
      send_tlp(0, 240);
      new_beat();
      add_tlp(1, 0, 20);
      add_tlp(2, 20, 12);
      send_beat();
      start = cycle;
      while (!(in_frame && current_queue == 0 && frame_beats >= 2 + k) && cycle - start < 3000) idle();
      mac_reset_for(4, 0.1 + 0.2 * k);
      wait_quiet();
      drop_window = 1'b0;
    end
    if (count_drops != 3) fail($sformatf("%0d frames cut by three MAC resets in mid-frame", count_drops));

    // reset while the eof beat waits for mac_ready
    hold_eof = 1'b1;
    send_tlp(3, 100);
    start = cycle;
    while (!(in_frame && mac_eof) && cycle - start < 3000) idle();
    if (!(in_frame && mac_eof)) fail("the eof beat of queue 3 never reached the MAC pins");
    idle(4);
    mac_reset_for(4, 0.2);
    hold_eof = 1'b0;
    wait_quiet();
    drop_window = 1'b0;
    if (count_drops != 4) fail("a frame with its eof beat waiting was not dropped by the MAC reset");

    // reset in a gap between beats, while row writes keep the bank from reads
    mac_ready_percent = 100;
    send_tlp(0, 261);
    close_requests = 8'h01;
    send_closes();
    start = cycle;
    while (!(in_frame && current_queue == 0) && cycle - start < 3000) idle();
    fork
      for (int k = 0; k < 28; k++) send_tlp(1 + k % 7, 32);
      begin
        wait (frame_gap || !in_frame);
        if (in_frame) mac_reset_for(4, 0.1);
      end
    join
    wait_quiet();
    drop_window = 1'b0;
    if (count_drops != 5) fail("no MAC reset met a gap between the beats of a frame");

    // resets at random points of frames that the MAC takes slowly
    mac_ready_percent = 30;
    for (int k = 0; k < 6; k++) begin
      send_tlp(k % 2 == 0 ? 4 : 5, pick(60, 261));
      send_tlp(6, pick(3, 40));
      start = cycle;
      while (!in_frame && cycle - start < 3000) idle();
      idle(pick(0, 12));
      mac_reset_for(4, 0.05 * pick(1, 12));
      wait_quiet();
      drop_window = 1'b0;
    end
    mac_ready_percent = 60;

    // reset while idle
    mac_reset_for(4, 0.25);
    idle(20);
    drop_window = 1'b0;
    new_beat();
    add_tlp(5, 0, 9);
    send_beat();
    wait_quiet();

    // reset while the first beat is offered and not taken
    mac_stall = 1'b1;
    new_beat();
    add_tlp(6, 0, 40 - 8);
    send_beat();
    new_beat();
    add_tlp(7, 0, 7);
    send_beat();
    start = cycle;
    while (!mac_valid && cycle - start < 400) idle();
    idle(6);
    mac_reset_for(5, 0.3);
    mac_stall = 1'b0;
    wait_quiet();
    drop_window = 1'b0;

    mac_ready_percent = 100;
    random_traffic(60);
    wait_quiet();
  endtask

  task automatic test_resets();
    longint start;
    reg_write(8'h00, 64);
    mac_ready_percent = 50;

    // core reset in mid traffic
    for (int k = 0; k < 2; k++) begin
      random_traffic(40 + 30 * k);
      idle(pick(0, 20));
      core_reset_for(8);
      new_beat();
      add_tlp(3, 0, 5);
      force_part();
      wait_quiet();
      check_counters();
      reg_expect(8'h00, 64);
    end

    // core reset while a frame goes out at full rate, in both phases of clk_mac
    mac_ready_percent = 100;
    for (int k = 0; k < 2; k++) begin
      send_tlp(0, 261);
      start = cycle;
      while (!(in_frame && frame_beats >= 3) && cycle - start < 3000) idle();
      idle(k);
      core_reset_for(8);
      wait_quiet();
      check_counters();
    end
    if (beats_in_core_reset == 0) fail("no beat was taken after a core reset rose");
    $display("resets: %0d beats taken after a core reset rose", beats_in_core_reset);
    mac_ready_percent = 50;

    // cfg reset in mid traffic, with a request pending
    set_header(48'd0, 48'd0, 16'h88B5);
    fork
      random_traffic(150);
      begin
        repeat (100) @(core_tick);
        @(negedge clk_cfg);
        cfg_reset = 1'b1;
        cfg_req = 1'b1;
        cfg_write = 1'b0;
        cfg_addr = 8'h05;
        repeat (2) @(negedge clk_cfg);
        cfg_req = 1'b0;
        cfg_reset_for(3);
      end
    join
    wait_quiet();
    reg_expect(8'h00, 1024);
    reg_expect(8'h01, 0);
    reg_expect(8'h02, 0, 32'hFFFF);
    reg_expect(8'h05, 32'h88B5, 32'hFFFF);
    check_counters();

    // access in the first cycle after a cfg reset
    @(negedge clk_cfg);
    cfg_reset = 1'b1;
    repeat (4) @(negedge clk_cfg);
    cfg_reset = 1'b0;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 8'h05;
    cfg_requests++;
    for (int k = 0; k < 64 && !cfg_ack; k++) @(negedge clk_cfg);
    if (!cfg_ack) fail("no cfg_ack for an access in the first cycle after cfg reset");
    else if (cfg_rdata != 32'h88B5) fail($sformatf("ETHERTYPE reads 0x%08x after cfg reset", cfg_rdata));
    cfg_req = 1'b0;
    @(negedge clk_cfg);

    // every reset together, then traffic
    reg_write(8'h00, 64);
    random_traffic(60);
    fork
      core_reset_for(21);
      begin
        @(core_tick);
        cfg_reset = 1'b1;
        rst_mac_n = 1'b0;
        mac_model_reset = 1'b1;
      end
    join
    rst_mac_n = 1'b1;
    mac_model_reset = 1'b0;

    // clk_cfg stops while the divider is held in core reset, so the cfg reset runs on past it
    repeat (4) @(negedge clk_cfg);
    cfg_reset = 1'b0;
    deadline_reg = 1024;
    deadline_low = 64;
    ecc_armed = 2'd0;
    new_header(48'd0, 48'd0, 16'h88B5);
    reg_expect(8'h00, 1024);
    check_counters();
    random_traffic(60);
    wait_quiet();
  endtask

  // Around a shift of odd length the gaps before and after the shift edges add up to 3 only if
  // the divider held its phase.
  task automatic shift_check(int length);
    int first;
    int last;
    first = -1;
    last = -1;
    foreach (shift_flags[i]) begin
      if (shift_flags[i] && first < 0) first = i;
      if (shift_flags[i]) last = i;
    end
    if (first < 1 || last + 1 >= shift_edges.size()) begin
      fail("no clk_mac edges logged around shift mode");
      return;
    end
    if (last - first + 1 != length || shift_edges[last] - shift_edges[first] != length - 1)
      fail($sformatf("%0d clk_mac edges over %0d core cycles in shift mode, expected one an edge for %0d", last - first + 1,
                     shift_edges[last] - shift_edges[first] + 1, length));
    if (shift_edges[first] - shift_edges[first - 1] + shift_edges[last + 1] - shift_edges[last] != 3)
      fail($sformatf("clk_mac gaps of %0d and %0d core cycles around shift mode, the divider moved", shift_edges[first] - shift_edges[first - 1],
                     shift_edges[last + 1] - shift_edges[last]));
  endtask

  task automatic test_regs();
    reg_expect(8'h00, 1024);
    reg_expect(8'h01, 0);
    reg_expect(8'h02, 0, 32'hFFFF);
    reg_expect(8'h03, 0);
    reg_expect(8'h04, 0, 32'hFFFF);
    reg_expect(8'h05, 32'h88B5, 32'hFFFF);
    reg_expect(8'h06, 0, 32'h3);
    check_counters();

    reg_write(8'h00, 10);
    reg_expect(8'h00, 64);
    reg_write(8'h00, 63);
    reg_expect(8'h00, 64);
    reg_write(8'h00, 65);
    reg_expect(8'h00, 65);
    reg_write(8'h00, 32'h1234);
    reg_expect(8'h00, 32'h1234);
    reg_write(8'h00, 32'hFFFF);
    reg_expect(8'h00, 32'hFFFF);
    reg_write(8'h01, 32'hDEADBEEF);
    reg_expect(8'h01, 32'hDEADBEEF);
    reg_write(8'h02, 32'hFFFF_CAFE);
    reg_expect(8'h02, 32'hCAFE, 32'hFFFF);
    reg_write(8'h03, 32'h01234567);
    reg_expect(8'h03, 32'h01234567);
    reg_write(8'h04, 32'h89AB);
    reg_expect(8'h04, 32'h89AB, 32'hFFFF);
    reg_write(8'h05, 32'h0800);
    reg_expect(8'h05, 32'h0800, 32'hFFFF);
    reg_write(8'h06, 1);
    reg_expect(8'h06, 1, 32'h3);
    reg_write(8'h06, 0);
    reg_expect(8'h06, 0, 32'h3);

    for (int a = 8'h10; a <= 8'h16; a++) reg_write(8'(a), 32'h1234_5678);
    check_counters();
    for (int k = 0; k < 7; k++) begin
      bit [7:0] addr;
      addr = k == 0 ? 8'h07 : k == 1 ? 8'h08 : k == 2 ? 8'h0F : k == 3 ? 8'h17 : k == 4 ? 8'h20 : k == 5 ? 8'h80 : 8'hFF;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_expect(addr, 0);
    end

    // divided clock phase after sync pulses an odd number of cycles apart
    idle(7);
    pulse_sync();
    idle(10);
    pulse_sync();
    idle(13);
    pulse_sync();
    idle(10);
    if (!sync_offset_known) fail("no clk_mac edge seen after a sync pulse");

    // shift mode: clk_mac rises on every core edge and the divider keeps its phase
    shift_edges.delete();
    shift_flags.delete();
    shift_window = 1'b1;
    idle(6);
    scan_mode = 1'b1;
    idle(7);
    scan_mode = 1'b0;
    idle(6);
    shift_window = 1'b0;
    shift_check(7);

    // a frame with the new header fields
    reg_write(8'h00, 64);
    new_beat();
    add_tlp(2, 5, 13);
    send_beat();
    wait_quiet();
  endtask

  task automatic run_test(string name, int seed);
    case (name)
      "frames": test_frames();
      "random": test_random(seed);
      "deadline": test_deadline();
      "staging": test_staging();
      "credit": test_credit();
      "ecc": test_ecc();
      "macreset": test_mac_reset();
      "resets": test_resets();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  initial begin
    int seed;
    test = "frames";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng == 0) rng = 1;
    noise = 32'h6C8E_9CF5 ^ rng;
    if (noise == 0) noise = 1;
    start_up();
    $display("port_tb: test %s seed %0d period %0.6f ns", test, seed, period_ns);
    run_test(test, seed);
    wait_quiet();
    check_counters();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
