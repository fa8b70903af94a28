// Port partition: packing, queue bank access, frame building and MAC output.
module tfa_port #(
  parameter int LANES = tfa_pkg::LANES
) (
  // CLOCKS AND RESETS
  input  logic                    clk_core,
  input  logic                    clk_cfg,
  output logic                    mac_clk_out,
  input  logic                    mac_clk_in,
  input  logic                    sync,
  input  logic                    core_reset,
  input  logic                    cfg_reset,
  input  logic                    rst_mac_n,
  input  logic [1:0]              port_id,  // tied by the top, 0 at the north

  // SCAN
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out,

  // BEAT
  input  logic                    in_valid,
  input  logic [1023:0]           in_data,
  input  logic [LANES:0]          in_seg_valid,
  input  logic [5*(LANES+1)-1:0]  in_seg_first,
  input  logic [5*(LANES+1)-1:0]  in_seg_last,
  input  logic [3*(LANES+1)-1:0]  in_seg_queue,
  input  logic [LANES:0]          in_seg_end,
  input  logic [LANES:0]          in_seg_close,
  input  logic [LANES:0]          in_seg_fence,
  input  logic [9*(LANES+1)-1:0]  in_seg_tag,
  input  logic [LANES:0]          in_seg_trunc,
  input  logic [7:0]              in_close,

  // ORDERING
  input  logic [127:0]            ord_head,
  output logic                    ord_sent_valid,
  output logic [2:0]              ord_sent_queue,
  output logic [8:0]              ord_sent_tlps,

  // ADMISSION
  output logic                    adm_row_valid,
  output logic [2:0]              adm_row_queue,
  output logic [3:0]              adm_stage_free,
  output logic [15:0]             adm_fifo_free,
  output logic                    adm_dl_valid,
  output logic [2:0]              adm_dl_queue,
  output logic [9:0]              adm_dl_dw,

  // BANK
  output logic                    bank_ce,           // macros 0 to 3, west edge
  output logic                    bank_we,
  output logic [7:0]              bank_addr,
  output logic                    bank_east_ce,      // macros 4 to 8, east edge
  output logic                    bank_east_we,
  output logic [7:0]              bank_east_addr,
  output logic [1151:0]           bank_wdata,
  input  logic [1151:0]           bank_rdata,

  // REGISTER BUS
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [7:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,

  // MAC
  output logic                    mac_valid,
  output logic [1023:0]           mac_data,
  output logic                    mac_sof,
  output logic                    mac_eof,
  output logic [6:0]              mac_empty,
  output logic                    mac_err,
  output logic                    mac_phase,
  input  logic                    mac_ready
);

  localparam int S = LANES + 1;
  localparam int ENTRY_W = 2;               // four beat buffer entries

  // ==========================================================================
  // CLOCKING
  // ==========================================================================

  logic core_clk;
  logic mac_reset;
  logic reset_q;                            // core_reset pin flop

  port_clocking u_clocking (
    .clk_core    (clk_core),
    .mac_clk_in  (mac_clk_in),
    .sync        (sync),
    .scan_mode   (scan_mode),
    .rst_mac_n   (rst_mac_n),
    .core_clk    (core_clk),
    .mac_clk_out (mac_clk_out),
    .mac_reset   (mac_reset)
  );

  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [16:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out = 16'd0;

  // ==========================================================================
  // INPUT PIN FLOPS
  // ==========================================================================

  logic                 in_valid_q;
  logic [1023:0]        in_data_q;
  logic [S-1:0]         in_seg_valid_q;
  logic [5*S-1:0]       in_seg_first_q;
  logic [5*S-1:0]       in_seg_last_q;
  logic [3*S-1:0]       in_seg_queue_q;
  logic [S-1:0]         in_seg_end_q;
  logic [S-1:0]         in_seg_close_q;
  logic [S-1:0]         in_seg_fence_q;
  logic [9*S-1:0]       in_seg_tag_q;
  logic [S-1:0]         in_seg_trunc_q;
  logic [7:0]           in_close_q;
  logic [127:0]         ord_head_q;
  logic [1:0]           port_id_q;

  always_ff @(posedge core_clk) begin
    reset_q <= core_reset;
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b0;
      in_seg_valid_q <= '0;
      in_close_q <= '0;
    end else begin
      in_valid_q <= in_valid;
      in_seg_valid_q <= in_seg_valid;
      in_close_q <= in_close;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data_q <= in_data;
    in_seg_first_q <= in_seg_first;
    in_seg_last_q <= in_seg_last;
    in_seg_queue_q <= in_seg_queue;
    in_seg_end_q <= in_seg_end;
    in_seg_close_q <= in_seg_close;
    in_seg_fence_q <= in_seg_fence;
    in_seg_tag_q <= in_seg_tag;
    in_seg_trunc_q <= in_seg_trunc;
    ord_head_q <= ord_head;
    port_id_q <= port_id;
  end

  // ==========================================================================
  // WRITE SIDE
  // ==========================================================================

  logic [1023:0]        seg_data;
  logic [S-1:0]         seg_valid;
  logic [3*S-1:0]       seg_queue;
  logic [6*S-1:0]       seg_before;
  logic [6*S-1:0]       seg_after;
  logic [5*S-1:0]       seg_shift;
  logic [S-1:0]         seg_end;
  logic [S-1:0]         seg_close;
  logic [S-1:0]         seg_fence;
  logic [9*S-1:0]       seg_tag;
  logic [S-1:0]         seg_trunc;
  logic [47:0]          seg_queue_dw;
  logic [7:0]           seg_queue_close;

  logic [39:0]          queue_offset;
  logic [S-1:0]         lane_valid;
  logic [3*S-1:0]       lane_queue;
  logic [1024*S-1:0]    lane_data;
  logic [32*S-1:0]      lane_current;
  logic [32*S-1:0]      lane_next;
  logic [7:0]           whole_queue;
  logic [4:0]           whole_row;
  logic [79:0]          queue_fill;
  logic [79:0]          queue_fill_next;
  logic [7:0]           queue_complete;

  logic [15:0]          close_charged;
  logic [7:0]           close_point;
  logic [7:0]           close_data;
  logic [7:0]           close_beyond;
  logic [7:0]           deadline_close;
  logic                 stage_deadline_room;

  logic                 stage_valid;
  logic [7:0]           stage_addr;
  logic [1023:0]        stage_data;
  logic                 stage_charged;
  logic                 stage_pop;
  logic [3:0]           stage_free_now;

  logic                 frame_valid;
  logic [2:0]           frame_queue;
  logic [9:0]           frame_start;
  logic [9:0]           frame_dw;
  logic [8:0]           frame_tlps;
  logic                 frame_trunc;
  logic                 frame_pop;
  logic                 frame_charged;
  logic [15:0]          fifo_free;
  logic                 dl_valid;
  logic [2:0]           dl_queue;
  logic [9:0]           dl_dw;

  logic [15:0]          deadline;

  port_segment_select u_segment_select (
    .clk             (core_clk),
    .core_reset      (reset_q),
    .in_valid        (in_valid_q),
    .in_data         (in_data_q),
    .in_seg_valid    (in_seg_valid_q),
    .in_seg_first    (in_seg_first_q),
    .in_seg_last     (in_seg_last_q),
    .in_seg_queue    (in_seg_queue_q),
    .in_seg_end      (in_seg_end_q),
    .in_seg_close    (in_seg_close_q),
    .in_seg_fence    (in_seg_fence_q),
    .in_seg_tag      (in_seg_tag_q),
    .in_seg_trunc    (in_seg_trunc_q),
    .in_close        (in_close_q),
    .seg_data        (seg_data),
    .seg_valid       (seg_valid),
    .seg_queue       (seg_queue),
    .seg_before      (seg_before),
    .seg_after       (seg_after),
    .seg_shift       (seg_shift),
    .seg_end         (seg_end),
    .seg_close       (seg_close),
    .seg_fence       (seg_fence),
    .seg_tag         (seg_tag),
    .seg_trunc       (seg_trunc),
    .seg_queue_dw    (seg_queue_dw),
    .seg_queue_close (seg_queue_close)
  );

  port_lanes u_lanes (
    .clk             (core_clk),
    .core_reset      (reset_q),
    .seg_data        (seg_data),
    .seg_valid       (seg_valid),
    .seg_queue       (seg_queue),
    .seg_before      (seg_before),
    .seg_after       (seg_after),
    .seg_shift       (seg_shift),
    .seg_queue_dw    (seg_queue_dw),
    .queue_offset    (queue_offset),
    .lane_valid      (lane_valid),
    .lane_queue      (lane_queue),
    .lane_data       (lane_data),
    .lane_current    (lane_current),
    .lane_next       (lane_next),
    .whole_queue     (whole_queue),
    .whole_row       (whole_row),
    .queue_fill      (queue_fill),
    .queue_fill_next (queue_fill_next),
    .queue_complete  (queue_complete)
  );

  port_scheduler u_scheduler (
    .clk                 (core_clk),
    .core_reset          (reset_q),
    .scan_mode           (scan_mode),
    .seg_valid           (seg_valid),
    .seg_queue           (seg_queue),
    .seg_before          (seg_before),
    .seg_after           (seg_after),
    .seg_end             (seg_end),
    .seg_close           (seg_close),
    .seg_fence           (seg_fence),
    .seg_tag             (seg_tag),
    .seg_trunc           (seg_trunc),
    .seg_queue_dw        (seg_queue_dw),
    .seg_queue_close     (seg_queue_close),
    .queue_offset        (queue_offset),
    .queue_fill          (queue_fill),
    .deadline            (deadline),
    .ord_head            (ord_head_q),
    .stage_deadline_room (stage_deadline_room),
    .close_charged       (close_charged),
    .close_point         (close_point),
    .close_data          (close_data),
    .close_beyond        (close_beyond),
    .deadline_close      (deadline_close),
    .frame_valid         (frame_valid),
    .frame_queue         (frame_queue),
    .frame_start         (frame_start),
    .frame_dw            (frame_dw),
    .frame_tlps          (frame_tlps),
    .frame_trunc         (frame_trunc),
    .frame_charged       (frame_charged),
    .frame_pop           (frame_pop),
    .adm_fifo_free       (fifo_free),
    .adm_dl_valid        (dl_valid),
    .adm_dl_queue        (dl_queue),
    .adm_dl_dw           (dl_dw)
  );

  port_tail u_tail (
    .clk                 (core_clk),
    .core_reset          (reset_q),
    .scan_mode           (scan_mode),
    .lane_valid          (lane_valid),
    .lane_queue          (lane_queue),
    .lane_data           (lane_data),
    .lane_current        (lane_current),
    .lane_next           (lane_next),
    .whole_queue         (whole_queue),
    .whole_row           (whole_row),
    .queue_fill          (queue_fill),
    .queue_fill_next     (queue_fill_next),
    .queue_complete      (queue_complete),
    .close_charged       (close_charged),
    .close_point         (close_point),
    .close_data          (close_data),
    .close_beyond        (close_beyond),
    .deadline_close      (deadline_close),
    .stage_pop           (stage_pop),
    .stage_valid         (stage_valid),
    .stage_addr          (stage_addr),
    .stage_data          (stage_data),
    .stage_charged       (stage_charged),
    .stage_free_now      (stage_free_now),
    .stage_deadline_room (stage_deadline_room)
  );

  // The scheduler returns the FIFO credit of a charged frame itself at frame_pop
  // verilator lint_off UNUSEDSIGNAL
  logic frame_charged_unused;
  assign frame_charged_unused = frame_charged;
  // verilator lint_on UNUSEDSIGNAL

  // ==========================================================================
  // READ SIDE
  // ==========================================================================

  logic                 read_valid;
  logic [7:0]           read_addr;
  logic                 read_grant;
  logic                 row_valid;
  logic [1023:0]        row_data;
  logic [15:0]          row_words;
  logic                 row_double;
  logic [4:0]           row_corrected_words;
  logic [4:0]           row_double_words;
  logic                 row_release_valid;
  logic [2:0]           row_release_queue;
  logic                 inject_load;
  logic [1:0]           inject_value;
  logic [1:0]           inject_armed;

  logic [31:0]          mac_da_lo;
  logic [15:0]          mac_da_hi;
  logic [31:0]          mac_sa_lo;
  logic [15:0]          mac_sa_hi;
  logic [15:0]          ethertype;

  logic [1023:0]        beat_data;
  logic [32*(1<<ENTRY_W)-1:0] beat_enable;
  logic                 alloc;
  logic [ENTRY_W-1:0]   alloc_entry;
  logic                 alloc_ready;
  logic                 side_write;
  logic [ENTRY_W-1:0]   side_entry;
  logic                 side_sof;
  logic                 side_eof;
  logic [6:0]           side_empty;
  logic [2:0]           side_queue;
  logic [8:0]           side_tlps;
  logic                 side_trunc;
  logic [(1<<ENTRY_W)-1:0] err_write;
  logic                 err_value;
  logic [1:0]           done_count;

  logic                 sent_valid;
  logic [2:0]           sent_queue;
  logic [8:0]           sent_tlps;
  logic                 sent_dropped;
  logic                 sent_err;
  logic                 sent_trunc;

  port_bank_ctrl u_bank_ctrl (
    .clk                 (core_clk),
    .reset               (reset_q),
    .stage_valid         (stage_valid),
    .stage_addr          (stage_addr),
    .stage_data          (stage_data),
    .stage_pop           (stage_pop),
    .read_valid          (read_valid),
    .read_addr           (read_addr),
    .read_grant          (read_grant),
    .row_valid           (row_valid),
    .row_data            (row_data),
    .row_words           (row_words),
    .row_double          (row_double),
    .row_corrected_words (row_corrected_words),
    .row_double_words    (row_double_words),
    .inject_load         (inject_load),
    .inject_value        (inject_value),
    .inject_armed        (inject_armed),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_east_ce        (bank_east_ce),
    .bank_east_we        (bank_east_we),
    .bank_east_addr      (bank_east_addr),
    .bank_wdata          (bank_wdata),
    .bank_rdata          (bank_rdata)
  );

  port_builder #(
    .ENTRY_W (ENTRY_W)
  ) u_builder (
    .clk               (core_clk),
    .reset             (reset_q),
    .port_number       (port_id_q),
    .frame_valid       (frame_valid),
    .frame_queue       (frame_queue),
    .frame_start       (frame_start),
    .frame_dw          (frame_dw),
    .frame_tlps        (frame_tlps),
    .frame_trunc       (frame_trunc),
    .frame_pop         (frame_pop),
    .mac_da_lo         (mac_da_lo),
    .mac_da_hi         (mac_da_hi),
    .mac_sa_lo         (mac_sa_lo),
    .mac_sa_hi         (mac_sa_hi),
    .ethertype         (ethertype),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_grant        (read_grant),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_words         (row_words),
    .row_double        (row_double),
    .row_release_valid (row_release_valid),
    .row_release_queue (row_release_queue),
    .beat_data         (beat_data),
    .beat_enable       (beat_enable),
    .alloc             (alloc),
    .alloc_entry       (alloc_entry),
    .alloc_ready       (alloc_ready),
    .side_write        (side_write),
    .side_entry        (side_entry),
    .side_sof          (side_sof),
    .side_eof          (side_eof),
    .side_empty        (side_empty),
    .side_queue        (side_queue),
    .side_tlps         (side_tlps),
    .side_trunc        (side_trunc),
    .err_write         (err_write),
    .err_value         (err_value),
    .done_count        (done_count)
  );

  port_gearbox #(
    .ENTRY_W (ENTRY_W)
  ) u_gearbox (
    .clk          (core_clk),
    .reset        (reset_q),
    .mac_clk      (mac_clk_in),
    .mac_reset    (mac_reset),
    .scan_mode    (scan_mode),
    .beat_data    (beat_data),
    .beat_enable  (beat_enable),
    .alloc        (alloc),
    .alloc_entry  (alloc_entry),
    .alloc_ready  (alloc_ready),
    .side_write   (side_write),
    .side_entry   (side_entry),
    .side_sof     (side_sof),
    .side_eof     (side_eof),
    .side_empty   (side_empty),
    .side_queue   (side_queue),
    .side_tlps    (side_tlps),
    .side_trunc   (side_trunc),
    .err_write    (err_write),
    .err_value    (err_value),
    .done_count   (done_count),
    .sent_valid   (sent_valid),
    .sent_queue   (sent_queue),
    .sent_tlps    (sent_tlps),
    .sent_dropped (sent_dropped),
    .sent_err     (sent_err),
    .sent_trunc   (sent_trunc),
    .mac_valid    (mac_valid),
    .mac_data     (mac_data),
    .mac_sof      (mac_sof),
    .mac_eof      (mac_eof),
    .mac_empty    (mac_empty),
    .mac_err      (mac_err),
    .mac_phase    (mac_phase),
    .mac_ready    (mac_ready)
  );

  port_cfg u_cfg (
    .clk_cfg             (clk_cfg),
    .cfg_reset           (cfg_reset),
    .clk                 (core_clk),
    .core_reset          (reset_q),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .deadline            (deadline),
    .mac_da_lo           (mac_da_lo),
    .mac_da_hi           (mac_da_hi),
    .mac_sa_lo           (mac_sa_lo),
    .mac_sa_hi           (mac_sa_hi),
    .ethertype           (ethertype),
    .inject_load         (inject_load),
    .inject_value        (inject_value),
    .inject_armed        (inject_armed),
    .sent_valid          (sent_valid),
    .sent_tlps           (sent_tlps),
    .sent_dropped        (sent_dropped),
    .sent_err            (sent_err),
    .sent_trunc          (sent_trunc),
    .ecc_corrected_words (row_corrected_words),
    .ecc_double_words    (row_double_words)
  );

  // ==========================================================================
  // OUTPUT PIN FLOPS
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      ord_sent_valid <= 1'b0;
      adm_row_valid <= 1'b0;
      adm_stage_free <= 4'd0;
      adm_fifo_free <= 16'd0;
      adm_dl_valid <= 1'b0;
    end else begin
      ord_sent_valid <= sent_valid;
      adm_row_valid <= row_release_valid;
      adm_stage_free <= stage_free_now + {3'd0, stage_pop && stage_charged};
      adm_fifo_free <= fifo_free;
      adm_dl_valid <= dl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    ord_sent_queue <= sent_queue;
    ord_sent_tlps <= sent_tlps;
    adm_row_queue <= row_release_queue;
    adm_dl_queue <= dl_queue;
    adm_dl_dw <= dl_dw;
  end

endmodule
