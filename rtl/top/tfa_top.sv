// Aggregator top: parser, tracker, admission, distribution, banks and four port partitions.
module tfa_top
  import tfa_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          clk_core,
  input  logic          scan_clk,
  input  logic          sync_pulse,
  input  logic          rst_core_n,
  input  logic          rst_cfg_n,
  input  logic          rst_mac0_n,
  input  logic          rst_mac1_n,
  input  logic          rst_mac2_n,
  input  logic          rst_mac3_n,

  // FABRIC
  input  logic          fab_valid,
  input  logic [1023:0] fab_data,
  input  logic [31:0]   fab_sop,
  input  logic [31:0]   fab_eop,
  output logic          fab_ready,

  // MAC 0
  output logic          mac0_valid,
  output logic          mac0_sof,
  output logic          mac0_eof,
  output logic          mac0_err,
  output logic          mac0_phase,
  output logic [1023:0] mac0_data,
  output logic [6:0]    mac0_empty,
  input  logic          mac0_ready,

  // MAC 1
  output logic          mac1_valid,
  output logic          mac1_sof,
  output logic          mac1_eof,
  output logic          mac1_err,
  output logic          mac1_phase,
  output logic [1023:0] mac1_data,
  output logic [6:0]    mac1_empty,
  input  logic          mac1_ready,

  // MAC 2
  output logic          mac2_valid,
  output logic          mac2_sof,
  output logic          mac2_eof,
  output logic          mac2_err,
  output logic          mac2_phase,
  output logic [1023:0] mac2_data,
  output logic [6:0]    mac2_empty,
  input  logic          mac2_ready,

  // MAC 3
  output logic          mac3_valid,
  output logic          mac3_sof,
  output logic          mac3_eof,
  output logic          mac3_err,
  output logic          mac3_phase,
  output logic [1023:0] mac3_data,
  output logic [6:0]    mac3_empty,
  input  logic          mac3_ready,

  // REGISTER PORT
  input  logic          cfg_req,
  input  logic          cfg_write,
  input  logic [15:0]   cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  output logic          cfg_phase,

  // SCAN
  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  localparam int S = LANES + 1;

  // ==========================================================================
  // CLOCKING
  // ==========================================================================

  logic              clk_net;
  logic              clk_top;
  logic              clk_cfg;
  logic              core_reset;
  logic              cfg_reset;
  logic [PORTS-1:0]  port_sync;
  logic [PORTS-1:0]  port_core_reset;
  logic [PORTS-1:0]  port_cfg_reset;

  tfa_clocking u_clocking (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .sync_pulse      (sync_pulse),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .clk_net         (clk_net),
    .clk_top         (clk_top),
    .clk_cfg         (clk_cfg),
    .core_reset      (core_reset),
    .cfg_reset       (cfg_reset),
    .port_sync       (port_sync),
    .port_core_reset (port_core_reset),
    .port_cfg_reset  (port_cfg_reset),
    .cfg_phase       (cfg_phase)
  );

  // Top chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] scan_top_unused;
  assign scan_top_unused = scan_in[7:0];
  // verilator lint_on UNUSEDSIGNAL
  assign scan_out[7:0] = 8'd0;

  // The partitions' chains pass through gates that scan_en opens at both
  // ends, so that their pins are constant in functional mode and the long
  // wires to the outer partitions are timed only in shift mode.
  logic [PORTS-1:0][15:0] port_scan_in;
  logic [PORTS-1:0][15:0] port_scan_out;

  assign port_scan_in = scan_in[71:8] & {64{scan_en}};
  assign scan_out[71:8] = port_scan_out & {64{scan_en}};

  // ==========================================================================
  // INGRESS AND PARSER
  // ==========================================================================

  localparam int ENTRIES = 6;  // beats held from the input register to the distribution stage

  logic          beat_valid;
  logic [1023:0] beat_data;
  logic [31:0]   beat_sop;
  logic [31:0]   beat_eop;
  logic [2:0]    beat_index;
  logic          release_beat;
  logic [7:0][2:0] read_index;
  logic [1023:0] part_data;

  tfa_ingress #(
    .ENTRIES (ENTRIES)
  ) u_ingress (
    .clk          (clk_top),
    .reset        (core_reset),
    .scan_mode    (scan_mode),
    .fab_valid    (fab_valid),
    .fab_data     (fab_data),
    .fab_sop      (fab_sop),
    .fab_eop      (fab_eop),
    .fab_ready    (fab_ready),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_index   (beat_index),
    .release_beat (release_beat),
    .read_index   (read_index),
    .read_data    (part_data)
  );

  logic [5:0][15:0] route_key;
  logic [5:0]       route_hit;
  logic [5:0][4:0]  route_queue;

  logic             next_load;
  logic [3:0][15:0] next_requester;
  logic [3:0]       next_seg_posted;
  logic [3:0][3:0]  next_same_requester;
  logic [4:0][31:0] next_seg_select;
  logic [4:0]       next_seg_valid;
  logic [4:0][4:0]  next_seg_first;
  logic [4:0][4:0]  next_seg_last;
  logic [4:0]       next_seg_end;
  logic             next_cont_trunc;
  logic [8:0]       next_cont_return;
  logic [4:0][4:0]  next_seg_queue;
  logic [3:0][8:0]  next_seg_length;
  logic             parsed_take;
  logic             parsed_valid;
  logic [2:0]       parsed_index;
  logic [4:0]       parsed_seg_valid;
  logic [4:0][4:0]  parsed_seg_first;
  logic [4:0][4:0]  parsed_seg_last;
  logic [4:0]       parsed_seg_end;
  logic             parsed_cont_trunc;
  logic [8:0]       parsed_cont_return;
  logic [4:0][4:0]  parsed_seg_queue;
  logic [4:0][31:0] parsed_seg_select;
  logic [3:0][8:0]  parsed_seg_length;
  logic [3:0]       parsed_seg_posted;
  logic [3:0][15:0] parsed_seg_requester;
  logic [3:0][3:0]  parsed_same_requester;

  logic [2:0]       event_malformed;
  logic [2:0]       event_unrouted;
  logic             event_truncated;
  logic [2:0]       event_long;
  logic [2:0]       event_admitted;

  tfa_parser #(
    .ENTRIES (ENTRIES)
  ) u_parser (
    .clk                (clk_top),
    .reset              (core_reset),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_index         (beat_index),
    .fab_key            ({fab_data[63:48], fab_data[31:16]}),
    .route_key          (route_key),
    .route_hit          (route_hit),
    .route_queue        (route_queue),
    .next_load          (next_load),
    .next_requester     (next_requester),
    .next_seg_posted    (next_seg_posted),
    .next_same_requester (next_same_requester),
    .next_seg_select    (next_seg_select),
    .next_seg_valid     (next_seg_valid),
    .next_seg_first     (next_seg_first),
    .next_seg_last      (next_seg_last),
    .next_seg_end       (next_seg_end),
    .next_cont_trunc    (next_cont_trunc),
    .next_cont_return   (next_cont_return),
    .next_seg_queue     (next_seg_queue),
    .next_seg_length    (next_seg_length),
    .out_take           (parsed_take),
    .out_valid          (parsed_valid),
    .out_index          (parsed_index),
    .out_seg_valid      (parsed_seg_valid),
    .out_seg_first      (parsed_seg_first),
    .out_seg_last       (parsed_seg_last),
    .out_seg_end        (parsed_seg_end),
    .out_cont_trunc     (parsed_cont_trunc),
    .out_cont_return    (parsed_cont_return),
    .out_seg_queue      (parsed_seg_queue),
    .out_seg_select     (parsed_seg_select),
    .out_seg_length     (parsed_seg_length),
    .out_seg_posted     (parsed_seg_posted),
    .out_seg_requester  (parsed_seg_requester),
    .out_same_requester (parsed_same_requester),
    .event_malformed    (event_malformed),
    .event_unrouted     (event_unrouted),
    .event_truncated    (event_truncated),
    .event_long         (event_long)
  );

  // ==========================================================================
  // ROUTE TABLE AND REGISTERS
  // ==========================================================================

  logic                    route_write_key;
  logic                    route_write_dest;
  logic [4:0]              route_index;
  logic [31:0]             route_write_data;
  logic [31:0]             route_read_key;
  logic [31:0]             route_read_dest;
  logic [PORTS-1:0][9:0]   frame_limit;
  logic                    status_full;
  logic                    status_blocked;
  logic                    status_closing;

  logic [PORTS-1:0]        port_cfg_req;
  logic [PORTS-1:0]        port_cfg_write;
  logic [PORTS-1:0][7:0]   port_cfg_addr;
  logic [PORTS-1:0][31:0]  port_cfg_wdata;
  logic [PORTS-1:0]        port_cfg_ack;
  logic [PORTS-1:0][31:0]  port_cfg_rdata;

  tfa_route_table #(
    .LOOKUPS (6)
  ) u_route_table (
    .clk_cfg      (clk_cfg),
    .cfg_reset    (cfg_reset),
    .write_key    (route_write_key),
    .write_dest   (route_write_dest),
    .write_index  (route_index),
    .write_data   (route_write_data),
    .read_index   (route_index),
    .read_key     (route_read_key),
    .read_dest    (route_read_dest),
    .lookup_key   (route_key),
    .lookup_hit   (route_hit),
    .lookup_queue (route_queue)
  );

  tfa_cfg u_cfg (
    .clk_cfg          (clk_cfg),
    .cfg_reset        (cfg_reset),
    .clk_core         (clk_top),
    .core_reset       (core_reset),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .port_req         (port_cfg_req),
    .port_write       (port_cfg_write),
    .port_addr        (port_cfg_addr),
    .port_wdata       (port_cfg_wdata),
    .port_ack         (port_cfg_ack),
    .port_rdata       (port_cfg_rdata),
    .route_write_key  (route_write_key),
    .route_write_dest (route_write_dest),
    .route_index      (route_index),
    .route_write_data (route_write_data),
    .route_read_key   (route_read_key),
    .route_read_dest  (route_read_dest),
    .frame_limit      (frame_limit),
    .status_full      (status_full),
    .status_closing   (status_closing || status_blocked),
    .event_unrouted   (event_unrouted),
    .event_malformed  (event_malformed),
    .event_truncated  (event_truncated),
    .event_long       (event_long),
    .event_admitted   (event_admitted)
  );

  // ==========================================================================
  // ORDER TRACKER
  // ==========================================================================

  logic                       target_held;
  logic                       overlay;
  logic [3:0]                 target_range;
  logic                       hold_load;
  logic                       target_held_next;
  logic                       overlay_next;
  logic [3:0]                 start_go;
  logic [3:0]                 target_ok;
  logic [3:0]                 target_fence;
  logic [3:0]                 target_block;
  logic [3:0]                 held_fence;
  logic [3:0][TAG_W-1:0]      held_tag;
  logic [3:0]                 held_request;
  logic [3:0][4:0]            held_request_queue;

  logic [PORTS-1:0]           ord_sent_valid;
  logic [PORTS-1:0][2:0]      ord_sent_queue;
  logic [PORTS-1:0][8:0]      ord_sent_tlps;
  logic [4*REQ_SLOTS-1:0]     head_tags;

  tfa_order_tracker u_tracker (
    .clk                (clk_top),
    .reset              (core_reset),
    .next_load          (next_load),
    .next_requester     (next_requester),
    .next_posted        (next_seg_posted),
    .next_same_requester (next_same_requester),
    .next_queue         (next_seg_queue[4:1]),
    .q_posted           (parsed_seg_posted),
    .q_requester        (parsed_seg_requester),
    .q_same_requester   (parsed_same_requester),
    .q_queue            (parsed_seg_queue[4:1]),
    .target_held        (target_held),
    .target_held_next   (target_held_next),
    .overlay            (overlay),
    .overlay_next       (overlay_next),
    .target_range       (target_range),
    .hold_load          (hold_load),
    .start_go           (start_go),
    .target_ok          (target_ok),
    .target_fence       (target_fence),
    .target_block       (target_block),
    .held_fence         (held_fence),
    .held_tag           (held_tag),
    .held_request       (held_request),
    .held_request_queue (held_request_queue),
    .sent_valid         (ord_sent_valid),
    .sent_queue         (ord_sent_queue),
    .sent_tlps          (ord_sent_tlps),
    .ord_head           (head_tags),
    .status_full        (status_full)
  );

  // ==========================================================================
  // ADMISSION
  // ==========================================================================

  logic [PORTS-1:0]                adm_row_valid;
  logic [PORTS-1:0][2:0]           adm_row_queue;
  logic [PORTS-1:0][3:0]           adm_stage_free;
  logic [PORTS-1:0][15:0]          adm_fifo_free;
  logic [PORTS-1:0]                adm_dl_valid;
  logic [PORTS-1:0][2:0]           adm_dl_queue;
  logic [PORTS-1:0][9:0]           adm_dl_dw;

  logic [PORTS-1:0]                part_valid;
  logic [PORTS-1:0][S-1:0]         part_seg_valid;
  logic [PORTS-1:0][S-1:0][4:0]    part_seg_first;
  logic [PORTS-1:0][S-1:0][4:0]    part_seg_last;
  logic [PORTS-1:0][S-1:0][2:0]    part_seg_queue;
  logic [PORTS-1:0][S-1:0]         part_seg_end;
  logic [PORTS-1:0][S-1:0]         part_seg_close;
  logic [PORTS-1:0][S-1:0]         part_seg_fence;
  logic [PORTS-1:0][S-1:0][TAG_W-1:0] part_seg_tag;
  logic [PORTS-1:0][S-1:0]         part_seg_trunc;
  logic [PORTS-1:0][7:0]           part_close;

  tfa_admission u_admission (
    .clk                (clk_top),
    .reset              (core_reset),
    .q_take             (parsed_take),
    .q_valid            (parsed_valid),
    .q_index            (parsed_index),
    .q_seg_valid        (parsed_seg_valid),
    .q_seg_first        (parsed_seg_first),
    .q_seg_last         (parsed_seg_last),
    .q_seg_end          (parsed_seg_end),
    .q_cont_trunc       (parsed_cont_trunc),
    .q_cont_return      (parsed_cont_return),
    .q_seg_queue        (parsed_seg_queue),
    .q_seg_select       (parsed_seg_select),
    .q_seg_length       (parsed_seg_length),
    .next_load          (next_load),
    .next_seg_select    (next_seg_select),
    .next_seg_valid     (next_seg_valid),
    .next_seg_first     (next_seg_first),
    .next_seg_last      (next_seg_last),
    .next_seg_end       (next_seg_end),
    .next_cont_trunc    (next_cont_trunc),
    .next_cont_return   (next_cont_return),
    .next_seg_queue     (next_seg_queue),
    .next_seg_length    (next_seg_length),
    .target_held        (target_held),
    .target_held_next   (target_held_next),
    .overlay            (overlay),
    .overlay_next       (overlay_next),
    .target_range       (target_range),
    .hold_load          (hold_load),
    .start_go           (start_go),
    .target_ok          (target_ok),
    .target_fence       (target_fence),
    .target_block       (target_block),
    .held_fence         (held_fence),
    .held_tag           (held_tag),
    .held_request       (held_request),
    .held_request_queue (held_request_queue),
    .frame_limit        (frame_limit),
    .adm_row_valid      (adm_row_valid),
    .adm_row_queue      (adm_row_queue),
    .adm_stage_free     (adm_stage_free),
    .adm_fifo_free      (adm_fifo_free),
    .adm_dl_valid       (adm_dl_valid),
    .adm_dl_queue       (adm_dl_queue),
    .adm_dl_dw          (adm_dl_dw),
    .release_beat       (release_beat),
    .read_index         (read_index),
    .part_valid         (part_valid),
    .part_seg_valid     (part_seg_valid),
    .part_seg_first     (part_seg_first),
    .part_seg_last      (part_seg_last),
    .part_seg_queue     (part_seg_queue),
    .part_seg_end       (part_seg_end),
    .part_seg_close     (part_seg_close),
    .part_seg_fence     (part_seg_fence),
    .part_seg_tag       (part_seg_tag),
    .part_seg_trunc     (part_seg_trunc),
    .part_close         (part_close),
    .event_admitted     (event_admitted),
    .status_closing     (status_closing),
    .status_blocked     (status_blocked)
  );

  // ==========================================================================
  // DISTRIBUTION
  // ==========================================================================

  logic [PORTS-1:0]            in_valid;
  logic [PORTS-1:0][1023:0]    in_data;
  logic [PORTS-1:0][S-1:0]     in_seg_valid;
  logic [PORTS-1:0][5*S-1:0]   in_seg_first;
  logic [PORTS-1:0][5*S-1:0]   in_seg_last;
  logic [PORTS-1:0][3*S-1:0]   in_seg_queue;
  logic [PORTS-1:0][S-1:0]     in_seg_end;
  logic [PORTS-1:0][S-1:0]     in_seg_close;
  logic [PORTS-1:0][S-1:0]     in_seg_fence;
  logic [PORTS-1:0][9*S-1:0]   in_seg_tag;
  logic [PORTS-1:0][S-1:0]     in_seg_trunc;
  logic [PORTS-1:0][7:0]       in_close;
  logic [PORTS-1:0][127:0]     ord_head;

  for (genvar p = 0; p < PORTS; p++) begin : g_distribution
    tfa_distribution #(
      .LANES (LANES)
    ) u_distribution (
      .clk            (clk_top),
      .reset          (core_reset),
      .part_valid     (part_valid[p]),
      .part_data      (part_data),
      .part_seg_valid (part_seg_valid[p]),
      .part_seg_first (part_seg_first[p]),
      .part_seg_last  (part_seg_last[p]),
      .part_seg_queue (part_seg_queue[p]),
      .part_seg_end   (part_seg_end[p]),
      .part_seg_close (part_seg_close[p]),
      .part_seg_fence (part_seg_fence[p]),
      .part_seg_tag   (part_seg_tag[p]),
      .part_seg_trunc (part_seg_trunc[p]),
      .part_close     (part_close[p]),
      .head_tags      (head_tags),
      .in_valid       (in_valid[p]),
      .in_data        (in_data[p]),
      .in_seg_valid   (in_seg_valid[p]),
      .in_seg_first   (in_seg_first[p]),
      .in_seg_last    (in_seg_last[p]),
      .in_seg_queue   (in_seg_queue[p]),
      .in_seg_end     (in_seg_end[p]),
      .in_seg_close   (in_seg_close[p]),
      .in_seg_fence   (in_seg_fence[p]),
      .in_seg_tag     (in_seg_tag[p]),
      .in_seg_trunc   (in_seg_trunc[p]),
      .in_close       (in_close[p]),
      .ord_head       (ord_head[p])
    );
  end

  // ==========================================================================
  // PARTITIONS AND BANKS
  // ==========================================================================

  logic [PORTS-1:0]            mac_clk;         // each partition's clk_mac, out and back in
  logic [PORTS-1:0]            bank_ce;
  logic [PORTS-1:0]            bank_we;
  logic [PORTS-1:0][7:0]       bank_addr;
  logic [PORTS-1:0]            bank_east_ce;
  logic [PORTS-1:0]            bank_east_we;
  logic [PORTS-1:0][7:0]       bank_east_addr;
  logic [PORTS-1:0][1151:0]    bank_wdata;
  logic [PORTS-1:0][1151:0]    bank_rdata;

  // PORT 0
  tfa_port u_port0 (
    .port_id         (2'd0),
    .clk_core       (clk_net),
    .clk_cfg        (clk_cfg),
    .mac_clk_out    (mac_clk[0]),
    .mac_clk_in     (mac_clk[0]),
    .sync           (port_sync[0]),
    .core_reset     (port_core_reset[0]),
    .cfg_reset      (port_cfg_reset[0]),
    .rst_mac_n      (rst_mac0_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (port_scan_in[0]),
    .scan_out       (port_scan_out[0]),
    .in_valid       (in_valid[0]),
    .in_data        (in_data[0]),
    .in_seg_valid   (in_seg_valid[0]),
    .in_seg_first   (in_seg_first[0]),
    .in_seg_last    (in_seg_last[0]),
    .in_seg_queue   (in_seg_queue[0]),
    .in_seg_end     (in_seg_end[0]),
    .in_seg_close   (in_seg_close[0]),
    .in_seg_fence   (in_seg_fence[0]),
    .in_seg_tag     (in_seg_tag[0]),
    .in_seg_trunc   (in_seg_trunc[0]),
    .in_close       (in_close[0]),
    .ord_head       (ord_head[0]),
    .ord_sent_valid (ord_sent_valid[0]),
    .ord_sent_queue (ord_sent_queue[0]),
    .ord_sent_tlps  (ord_sent_tlps[0]),
    .adm_row_valid  (adm_row_valid[0]),
    .adm_row_queue  (adm_row_queue[0]),
    .adm_stage_free (adm_stage_free[0]),
    .adm_fifo_free  (adm_fifo_free[0]),
    .adm_dl_valid   (adm_dl_valid[0]),
    .adm_dl_queue   (adm_dl_queue[0]),
    .adm_dl_dw      (adm_dl_dw[0]),
    .bank_ce        (bank_ce[0]),
    .bank_we        (bank_we[0]),
    .bank_addr      (bank_addr[0]),
    .bank_east_ce   (bank_east_ce[0]),
    .bank_east_we   (bank_east_we[0]),
    .bank_east_addr (bank_east_addr[0]),
    .bank_wdata     (bank_wdata[0]),
    .bank_rdata     (bank_rdata[0]),
    .cfg_req        (port_cfg_req[0]),
    .cfg_write      (port_cfg_write[0]),
    .cfg_addr       (port_cfg_addr[0]),
    .cfg_wdata      (port_cfg_wdata[0]),
    .cfg_ack        (port_cfg_ack[0]),
    .cfg_rdata      (port_cfg_rdata[0]),
    .mac_valid      (mac0_valid),
    .mac_data       (mac0_data),
    .mac_sof        (mac0_sof),
    .mac_eof        (mac0_eof),
    .mac_empty      (mac0_empty),
    .mac_err        (mac0_err),
    .mac_phase      (mac0_phase),
    .mac_ready      (mac0_ready)
  );

  tfa_bank u_bank0 (
    .clk   (clk_net),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .east_ce   (bank_east_ce[0]),
    .east_we   (bank_east_we[0]),
    .east_addr (bank_east_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  // PORT 1
  tfa_port u_port1 (
    .port_id         (2'd1),
    .clk_core       (clk_net),
    .clk_cfg        (clk_cfg),
    .mac_clk_out    (mac_clk[1]),
    .mac_clk_in     (mac_clk[1]),
    .sync           (port_sync[1]),
    .core_reset     (port_core_reset[1]),
    .cfg_reset      (port_cfg_reset[1]),
    .rst_mac_n      (rst_mac1_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (port_scan_in[1]),
    .scan_out       (port_scan_out[1]),
    .in_valid       (in_valid[1]),
    .in_data        (in_data[1]),
    .in_seg_valid   (in_seg_valid[1]),
    .in_seg_first   (in_seg_first[1]),
    .in_seg_last    (in_seg_last[1]),
    .in_seg_queue   (in_seg_queue[1]),
    .in_seg_end     (in_seg_end[1]),
    .in_seg_close   (in_seg_close[1]),
    .in_seg_fence   (in_seg_fence[1]),
    .in_seg_tag     (in_seg_tag[1]),
    .in_seg_trunc   (in_seg_trunc[1]),
    .in_close       (in_close[1]),
    .ord_head       (ord_head[1]),
    .ord_sent_valid (ord_sent_valid[1]),
    .ord_sent_queue (ord_sent_queue[1]),
    .ord_sent_tlps  (ord_sent_tlps[1]),
    .adm_row_valid  (adm_row_valid[1]),
    .adm_row_queue  (adm_row_queue[1]),
    .adm_stage_free (adm_stage_free[1]),
    .adm_fifo_free  (adm_fifo_free[1]),
    .adm_dl_valid   (adm_dl_valid[1]),
    .adm_dl_queue   (adm_dl_queue[1]),
    .adm_dl_dw      (adm_dl_dw[1]),
    .bank_ce        (bank_ce[1]),
    .bank_we        (bank_we[1]),
    .bank_addr      (bank_addr[1]),
    .bank_east_ce   (bank_east_ce[1]),
    .bank_east_we   (bank_east_we[1]),
    .bank_east_addr (bank_east_addr[1]),
    .bank_wdata     (bank_wdata[1]),
    .bank_rdata     (bank_rdata[1]),
    .cfg_req        (port_cfg_req[1]),
    .cfg_write      (port_cfg_write[1]),
    .cfg_addr       (port_cfg_addr[1]),
    .cfg_wdata      (port_cfg_wdata[1]),
    .cfg_ack        (port_cfg_ack[1]),
    .cfg_rdata      (port_cfg_rdata[1]),
    .mac_valid      (mac1_valid),
    .mac_data       (mac1_data),
    .mac_sof        (mac1_sof),
    .mac_eof        (mac1_eof),
    .mac_empty      (mac1_empty),
    .mac_err        (mac1_err),
    .mac_phase      (mac1_phase),
    .mac_ready      (mac1_ready)
  );

  tfa_bank u_bank1 (
    .clk   (clk_net),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .east_ce   (bank_east_ce[1]),
    .east_we   (bank_east_we[1]),
    .east_addr (bank_east_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // PORT 2
  tfa_port u_port2 (
    .port_id         (2'd2),
    .clk_core       (clk_net),
    .clk_cfg        (clk_cfg),
    .mac_clk_out    (mac_clk[2]),
    .mac_clk_in     (mac_clk[2]),
    .sync           (port_sync[2]),
    .core_reset     (port_core_reset[2]),
    .cfg_reset      (port_cfg_reset[2]),
    .rst_mac_n      (rst_mac2_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (port_scan_in[2]),
    .scan_out       (port_scan_out[2]),
    .in_valid       (in_valid[2]),
    .in_data        (in_data[2]),
    .in_seg_valid   (in_seg_valid[2]),
    .in_seg_first   (in_seg_first[2]),
    .in_seg_last    (in_seg_last[2]),
    .in_seg_queue   (in_seg_queue[2]),
    .in_seg_end     (in_seg_end[2]),
    .in_seg_close   (in_seg_close[2]),
    .in_seg_fence   (in_seg_fence[2]),
    .in_seg_tag     (in_seg_tag[2]),
    .in_seg_trunc   (in_seg_trunc[2]),
    .in_close       (in_close[2]),
    .ord_head       (ord_head[2]),
    .ord_sent_valid (ord_sent_valid[2]),
    .ord_sent_queue (ord_sent_queue[2]),
    .ord_sent_tlps  (ord_sent_tlps[2]),
    .adm_row_valid  (adm_row_valid[2]),
    .adm_row_queue  (adm_row_queue[2]),
    .adm_stage_free (adm_stage_free[2]),
    .adm_fifo_free  (adm_fifo_free[2]),
    .adm_dl_valid   (adm_dl_valid[2]),
    .adm_dl_queue   (adm_dl_queue[2]),
    .adm_dl_dw      (adm_dl_dw[2]),
    .bank_ce        (bank_ce[2]),
    .bank_we        (bank_we[2]),
    .bank_addr      (bank_addr[2]),
    .bank_east_ce   (bank_east_ce[2]),
    .bank_east_we   (bank_east_we[2]),
    .bank_east_addr (bank_east_addr[2]),
    .bank_wdata     (bank_wdata[2]),
    .bank_rdata     (bank_rdata[2]),
    .cfg_req        (port_cfg_req[2]),
    .cfg_write      (port_cfg_write[2]),
    .cfg_addr       (port_cfg_addr[2]),
    .cfg_wdata      (port_cfg_wdata[2]),
    .cfg_ack        (port_cfg_ack[2]),
    .cfg_rdata      (port_cfg_rdata[2]),
    .mac_valid      (mac2_valid),
    .mac_data       (mac2_data),
    .mac_sof        (mac2_sof),
    .mac_eof        (mac2_eof),
    .mac_empty      (mac2_empty),
    .mac_err        (mac2_err),
    .mac_phase      (mac2_phase),
    .mac_ready      (mac2_ready)
  );

  tfa_bank u_bank2 (
    .clk   (clk_net),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .east_ce   (bank_east_ce[2]),
    .east_we   (bank_east_we[2]),
    .east_addr (bank_east_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  // PORT 3
  tfa_port u_port3 (
    .port_id         (2'd3),
    .clk_core       (clk_net),
    .clk_cfg        (clk_cfg),
    .mac_clk_out    (mac_clk[3]),
    .mac_clk_in     (mac_clk[3]),
    .sync           (port_sync[3]),
    .core_reset     (port_core_reset[3]),
    .cfg_reset      (port_cfg_reset[3]),
    .rst_mac_n      (rst_mac3_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (port_scan_in[3]),
    .scan_out       (port_scan_out[3]),
    .in_valid       (in_valid[3]),
    .in_data        (in_data[3]),
    .in_seg_valid   (in_seg_valid[3]),
    .in_seg_first   (in_seg_first[3]),
    .in_seg_last    (in_seg_last[3]),
    .in_seg_queue   (in_seg_queue[3]),
    .in_seg_end     (in_seg_end[3]),
    .in_seg_close   (in_seg_close[3]),
    .in_seg_fence   (in_seg_fence[3]),
    .in_seg_tag     (in_seg_tag[3]),
    .in_seg_trunc   (in_seg_trunc[3]),
    .in_close       (in_close[3]),
    .ord_head       (ord_head[3]),
    .ord_sent_valid (ord_sent_valid[3]),
    .ord_sent_queue (ord_sent_queue[3]),
    .ord_sent_tlps  (ord_sent_tlps[3]),
    .adm_row_valid  (adm_row_valid[3]),
    .adm_row_queue  (adm_row_queue[3]),
    .adm_stage_free (adm_stage_free[3]),
    .adm_fifo_free  (adm_fifo_free[3]),
    .adm_dl_valid   (adm_dl_valid[3]),
    .adm_dl_queue   (adm_dl_queue[3]),
    .adm_dl_dw      (adm_dl_dw[3]),
    .bank_ce        (bank_ce[3]),
    .bank_we        (bank_we[3]),
    .bank_addr      (bank_addr[3]),
    .bank_east_ce   (bank_east_ce[3]),
    .bank_east_we   (bank_east_we[3]),
    .bank_east_addr (bank_east_addr[3]),
    .bank_wdata     (bank_wdata[3]),
    .bank_rdata     (bank_rdata[3]),
    .cfg_req        (port_cfg_req[3]),
    .cfg_write      (port_cfg_write[3]),
    .cfg_addr       (port_cfg_addr[3]),
    .cfg_wdata      (port_cfg_wdata[3]),
    .cfg_ack        (port_cfg_ack[3]),
    .cfg_rdata      (port_cfg_rdata[3]),
    .mac_valid      (mac3_valid),
    .mac_data       (mac3_data),
    .mac_sof        (mac3_sof),
    .mac_eof        (mac3_eof),
    .mac_empty      (mac3_empty),
    .mac_err        (mac3_err),
    .mac_phase      (mac3_phase),
    .mac_ready      (mac3_ready)
  );

  tfa_bank u_bank3 (
    .clk   (clk_net),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .east_ce   (bank_east_ce[3]),
    .east_we   (bank_east_we[3]),
    .east_addr (bank_east_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

endmodule
