// Unknown-value check of the partition's outputs after its minimum resets.
`timescale 1ns/1ps

module tfa_port_xcheck;
  import tfa_pkg::*;

  localparam int S = SLOTS;
  localparam int RUN_CYCLES = 600;
  localparam int CORE_RESET_MIN = 8;   // core cycles from the first clk_mac edge
  localparam int CFG_RESET_MIN = 4;    // clk_cfg cycles
  localparam int MAC_RESET_MIN = 4;    // clk_mac cycles
  localparam int FRAMES = 3;

  // CLOCKS
  real      period_ns = 0.677966;
  logic     clk_core = 1'b0;
  logic     clk_cfg;
  logic     bank_clk;
  logic     mac_clk;
  logic [1:0] cfg_count = 2'd0;
  logic     sync = 1'b0;
  int       cycle = 0;

  always #(period_ns / 2.0) clk_core = !clk_core;

  // clk_cfg is made here as the top makes it: a gate on clk_core, opened every fourth edge
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    cfg_count <= sync ? 2'd0 : cfg_count + 2'd1;
  end

  tfa_clock_gate u_cfg_gate (
    .clk         (clk_core),
    .enable      (cfg_count == 2'd3),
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
  logic                core_reset = 1'b1;
  logic                cfg_reset = 1'b1;
  logic                rst_mac_n = 1'b0;
  logic [15:0]         scan_out;
  logic                in_valid = 1'b0;
  logic [1023:0]       in_data = '0;
  logic [S-1:0]        in_seg_valid = '0;
  logic [5*S-1:0]      in_seg_first = '0;
  logic [5*S-1:0]      in_seg_last = '0;
  logic [3*S-1:0]      in_seg_queue = '0;
  logic [S-1:0]        in_seg_end = '0;
  logic [7:0]          in_close = '0;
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
  logic                cfg_req = 1'b0;
  logic                cfg_write = 1'b0;
  logic [7:0]          cfg_addr = '0;
  logic [31:0]         cfg_wdata = '0;
  logic                cfg_ack;
  logic [31:0]         cfg_rdata;
  logic                mac_valid;
  logic [1023:0]       mac_data;
  logic                mac_sof;
  logic                mac_eof;
  logic [6:0]          mac_empty;
  logic                mac_err;
  logic                mac_phase;
  logic                mac_ready = 1'b0;

  tfa_port u_dut (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .mac_clk_out    (mac_clk),
    .mac_clk_in     (mac_clk),
    .sync           (sync),
    .core_reset     (core_reset),
    .cfg_reset      (cfg_reset),
    .rst_mac_n      (rst_mac_n),
    .port_id        (2'd1),
    .scan_mode      (1'b0),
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
    .in_seg_close   ('0),
    .in_seg_fence   ('0),
    .in_seg_tag     ('0),
    .in_seg_trunc   ('0),
    .in_close       (in_close),
    .ord_head       ('0),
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
    .mac_data       (mac_data),
    .mac_sof        (mac_sof),
    .mac_eof        (mac_eof),
    .mac_empty      (mac_empty),
    .mac_err        (mac_err),
    .mac_phase      (mac_phase),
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

  // CHECKS
  bit    judging = 1'b0;
  bit    clock_judging = 1'b0;
  int    errors = 0;
  int    checked = 0;
  int    frames_out = 0;
  int    sent_reports = 0;
  int    idle_sideband_unknown = 0;
  bit    strict = 1'b0;            // beat fields judged with mac_valid low too
  string first_error = "";

  function automatic void flag(string what);
    if (errors < 4)
      $display("unknown: %s at core cycle %0d", what, cycle);
    if (errors == 0)
      first_error = $sformatf("%s at core cycle %0d", what, cycle);
    errors++;
  endfunction

  // Outputs settle after the rising edge, so they are read at the falling edge.
  always @(negedge clk_core) begin
    if (judging) begin
      checked++;
      if ($isunknown({ord_sent_valid, adm_row_valid, adm_dl_valid, adm_stage_free, adm_fifo_free}))
        flag("admission or ordering strobe unknown");
      if ($isunknown({bank_ce, bank_we, bank_east_ce, bank_east_we}))
        flag("bank_ce or bank_we unknown");
      if (bank_ce === 1'b1 && $isunknown(bank_addr))
        flag("bank_addr unknown with bank_ce");
      if (ord_sent_valid === 1'b1 && $isunknown({ord_sent_queue, ord_sent_tlps}))
        flag("ord_sent fields unknown with ord_sent_valid");
      if (adm_row_valid === 1'b1 && $isunknown(adm_row_queue))
        flag("adm_row_queue unknown with adm_row_valid");
      if (adm_dl_valid === 1'b1 && $isunknown({adm_dl_queue, adm_dl_dw}))
        flag("adm_dl fields unknown with adm_dl_valid");
      if ($isunknown(cfg_ack))
        flag("cfg_ack unknown");
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        flag("cfg_rdata unknown with cfg_ack");
      if ($isunknown({mac_valid, mac_phase}))
        flag("mac_valid or mac_phase unknown");
      if ($isunknown({mac_sof, mac_eof, mac_err, mac_empty})) begin
        if (mac_valid === 1'b1 || strict)
          flag("mac_sof, mac_eof, mac_err or mac_empty unknown");
        else
          idle_sideband_unknown++;
      end
      if (mac_valid === 1'b1)
        for (int b = 0; b < 128 - int'(mac_empty); b++)
          if ($isunknown(mac_data[8*b +: 8]))
            flag($sformatf("mac_data byte %0d unknown in a beat", b));
      if ($isunknown(scan_out))
        flag("scan_out unknown");
      if (ord_sent_valid === 1'b1)
        sent_reports++;
    end
  end

  // The divided clock is read in the high half of the core cycle, where a gate passes it.
  always @(posedge clk_core) begin
    #(period_ns / 4.0);
    if (clock_judging && $isunknown(mac_clk))
      flag("mac_clk_out unknown in the high phase");
  end

  always @(negedge clk_core)
    if (clock_judging && $isunknown(mac_clk))
      flag("mac_clk_out unknown in the low phase");

  always @(posedge mac_clk)
    if (judging && mac_valid === 1'b1 && mac_eof === 1'b1)
      frames_out++;

  // STIMULUS
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic register_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int waited = 0;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 16);
    if (cfg_ack !== 1'b1)
      flag($sformatf("no cfg_ack for register 0x%02x", addr));
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    @(negedge clk_cfg);
  endtask

  // One whole TLP of the given length in slot 1, then a close of its queue.
  task automatic send_tlp(int queue, int length);
    @(negedge clk_core);
    in_valid = 1'b1;
    for (int d = 0; d < BEAT_DW; d++)
      in_data[32*d +: 32] = 32'h5a00_0000 + 32'(queue << 8) + 32'(d);
    in_seg_valid = 2'b10;
    in_seg_first = '0;
    in_seg_last = 10'(length - 1) << 5;
    in_seg_queue = 6'(queue) << 3;
    in_seg_end = 2'b10;
    @(negedge clk_core);
    in_valid = 1'b1;
    in_seg_valid = '0;
    in_seg_end = '0;
    in_close = 8'(1 << queue);
    @(negedge clk_core);
    in_valid = 1'b0;
    in_close = '0;
  endtask

  // RESET SEQUENCE
  // Every reset is held for its minimum, counted from the first divided edge
  // after the sync pulse, and released at a falling edge.
  task automatic release_core();
    @(posedge mac_clk);
    repeat (CORE_RESET_MIN - 1) @(posedge clk_core);
    @(negedge clk_core);
`ifndef XCHECK_SKIP_CORE_RESET
    core_reset = 1'b0;
`endif
  endtask

  task automatic release_cfg();
    repeat (CFG_RESET_MIN) @(posedge clk_cfg);
    @(negedge clk_cfg);
    cfg_reset = 1'b0;
  endtask

  task automatic release_mac();
    repeat (MAC_RESET_MIN) @(posedge mac_clk);
    @(negedge mac_clk);
    rst_mac_n = 1'b1;
  endtask

  initial begin : run
    bit [31:0] value;
    int limit;

    strict = $test$plusargs("strict");

`ifdef XCHECK_SKIP_CORE_RESET
    core_reset = 1'b0;
`endif

    // SYNC PULSE
    core_cycles(4);
    sync = 1'b1;
    core_cycles(1);
    sync = 1'b0;
    core_cycles(3);
    clock_judging = 1'b1;

    // RESETS
    fork
      release_core();
      release_cfg();
      release_mac();
    join
    judging = 1'b1;
    $display("resets released at core cycle %0d", cycle);

    // IDLE
    mac_ready = 1'b1;
    core_cycles(40);

    // REGISTER TRANSFERS
    register_access(1'b1, 8'h05, 32'h0000_1234, value);
    register_access(1'b0, 8'h05, 32'd0, value);
    if (value !== 32'h0000_1234)
      flag($sformatf("ETHERTYPE reads 0x%08x", value));
    register_access(1'b0, 8'h10, 32'd0, value);

    // FRAMES
    send_tlp(0, 4);
    core_cycles(6);
    send_tlp(3, 20);
    core_cycles(6);
    send_tlp(5, 32);

    // MAC STALL
    core_cycles(20);
    mac_ready = 1'b0;
    core_cycles(5);
    mac_ready = 1'b1;

    limit = RUN_CYCLES - cycle;
    if (limit > 0)
      core_cycles(limit);

    if (errors == 0 && (frames_out != FRAMES || sent_reports != FRAMES))
      flag($sformatf("%0d eof beats and %0d sent reports for %0d frames", frames_out, sent_reports, FRAMES));
    if (errors == 0) begin
      $display("%0d cycles checked, %0d frames out, beat fields unknown in %0d idle cycles", checked, frames_out,
               idle_sideband_unknown);
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown outputs or misses", errors);
      $display("XCHECK FAIL %s (%0d in all, %0d cycles checked)", first_error, errors, checked);
    end
    $finish;
  end

endmodule
