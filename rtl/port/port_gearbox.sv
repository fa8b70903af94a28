// Beat buffer of a port and its MAC handshake on clk_mac.
module port_gearbox #(
  parameter int ENTRY_W = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      mac_clk,
  input  logic                      mac_reset,
  input  logic                      scan_mode,

  // BEAT ASSEMBLY
  input  logic [1023:0]             beat_data,
  input  logic [32*(1<<ENTRY_W)-1:0] beat_enable,   // entry e, DW i at bit 32e + i
  input  logic                      alloc,
  output logic [ENTRY_W-1:0]        alloc_entry,
  output logic                      alloc_ready,
  input  logic                      side_write,
  input  logic [ENTRY_W-1:0]        side_entry,
  input  logic                      side_sof,
  input  logic                      side_eof,
  input  logic [6:0]                side_empty,
  input  logic [2:0]                side_queue,
  input  logic [8:0]                side_tlps,
  input  logic                      side_trunc,
  input  logic [(1<<ENTRY_W)-1:0]   err_write,
  input  logic                      err_value,
  input  logic [1:0]                done_count,

  // SENT FRAMES
  output logic                      sent_valid,
  output logic [2:0]                sent_queue,
  output logic [8:0]                sent_tlps,
  output logic                      sent_dropped,
  output logic                      sent_err,
  output logic                      sent_trunc,

  // MAC
  output logic                      mac_valid,
  output logic [1023:0]             mac_data,
  output logic                      mac_sof,
  output logic                      mac_eof,
  output logic [6:0]                mac_empty,
  output logic                      mac_err,
  output logic                      mac_phase,
  input  logic                      mac_ready
);

  localparam int ENTRIES = 1 << ENTRY_W;

  // ENTRIES (core clock)
  logic [31:0]        entry_dw    [ENTRIES][32];
  logic               entry_sof   [ENTRIES];
  logic               entry_eof   [ENTRIES];
  logic [6:0]         entry_empty [ENTRIES];
  logic [2:0]         entry_queue [ENTRIES];
  logic [8:0]         entry_tlps  [ENTRIES];
  logic               entry_trunc [ENTRIES];
  logic               entry_err   [ENTRIES];
  logic [ENTRY_W:0]   alloc_ptr;
  logic [ENTRY_W:0]   done_ptr;
  logic               reset_q;
  logic               clear;                // core reset as seen by the clk_mac side

  // MAC SIDE (clk_mac)
  logic               ready_q;              // mac_ready pin flop
  logic               held;                 // a beat waits in the output flops
  logic [ENTRY_W:0]   read_ptr;
  logic [ENTRY_W-1:0] head;
  logic               available;
  logic               accepted;
  logic               out_free;
  logic               take;
  logic               load;
  logic               close_load;
  logic               data_load;            // enable of the data gate
  logic               data_clk;             // clk_mac gated by the output load
  logic               mac_reset_q;
  logic               entering;             // first edge of a MAC reset
  logic               held_data;            // that beat is a frame beat
  logic               mac_open;             // the MAC holds an unfinished frame
  logic               cut;                  // that frame was dropped, a closing beat is owed
  logic               out_closing;          // the held beat is the closing beat
  logic               dropping;             // rest of a dropped frame still to discard
  logic [2:0]         out_queue;
  logic [8:0]         out_tlps;
  logic               out_trunc;

  // REPORTS (written on clk_mac, read on the core clock)
  logic               report_now;
  logic               report_from_head;
  logic               report_dropped;
  logic [1:0]         report_wr;
  logic [1:0]         report_rd;
  logic               ring_dropped [2];
  logic               ring_err     [2];
  logic               ring_trunc   [2];
  logic [2:0]         ring_queue   [2];
  logic [8:0]         ring_tlps    [2];

  // ASSEMBLY WRITES
  // Each DW of each entry has its own clock gate in place of 32 load muxes
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar i = 0; i < 32; i++) begin : g_dw
      logic        dw_clk;
      logic [31:0] stored;

      tfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_enable[32*e + i]),
        .test_enable (scan_mode),
        .gclk        (dw_clk)
      );

      always_ff @(posedge dw_clk) begin
        stored <= beat_data[32*i +: 32];
      end

      assign entry_dw[e][i] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (side_write) begin
      entry_sof[side_entry] <= side_sof;
      entry_eof[side_entry] <= side_eof;
      entry_empty[side_entry] <= side_empty;
      entry_queue[side_entry] <= side_queue;
      entry_tlps[side_entry] <= side_tlps;
      entry_trunc[side_entry] <= side_trunc;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (err_write[e]) begin
        entry_err[e] <= err_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_ptr <= '0;
      done_ptr <= '0;
    end else begin
      alloc_ptr <= alloc_ptr + (ENTRY_W + 1)'(alloc);
      done_ptr <= done_ptr + (ENTRY_W + 1)'(done_count);
    end
  end

  assign alloc_entry = alloc_ptr[ENTRY_W-1:0];
  assign alloc_ready = (alloc_ptr - read_ptr) != (ENTRY_W + 1)'(ENTRIES);

  // The clk_mac side is cleared together with the core side. Holding the
  // request for two core cycles makes sure a clk_mac edge sees it. A core
  // reset cuts a frame without a closing beat.
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  assign clear = reset || reset_q;

  // HANDSHAKE
  // The MAC takes every beat driven, and a beat may be driven only in a cycle
  // after one with mac_ready high. mac_valid is the AND of three flops,
  // because the pin flop holds that mac_ready only from the edge that starts
  // the cycle, too late to load a flop of its own.
  always_ff @(posedge mac_clk) begin
    ready_q <= mac_ready;
  end

  assign mac_valid = held && ready_q && !mac_reset;
  assign head = read_ptr[ENTRY_W-1:0];
  assign available = done_ptr != read_ptr;
  assign accepted = mac_valid;
  assign out_free = !held || accepted;
  assign held_data = held && !out_closing;
  assign entering = mac_reset && !mac_reset_q;

  // MAC RESET
  // The frame in flight is the one whose beat is held or that the MAC has
  // open. Its beats are discarded as they arrive. Frames behind it wait.
  always_comb begin
    take = 1'b0;
    load = 1'b0;
    close_load = 1'b0;
    report_now = 1'b0;
    report_from_head = 1'b0;
    report_dropped = 1'b0;
    if (clear) begin
      take = 1'b0;
    end else if (mac_reset) begin
      if (entering && held_data && mac_eof) begin
        report_now = 1'b1;
        report_dropped = 1'b1;
      end else if (!held && dropping && available) begin
        take = 1'b1;
        report_now = entry_eof[head];
        report_from_head = 1'b1;
        report_dropped = 1'b1;
      end
    end else begin
      if (accepted && mac_eof && !out_closing) begin
        report_now = 1'b1;
      end
      if (out_free) begin
        if (cut && !held) begin
          close_load = 1'b1;
        end else if (available) begin
          take = 1'b1;
          load = !dropping;
          if (dropping && entry_eof[head]) begin
            report_now = 1'b1;
            report_from_head = 1'b1;
            report_dropped = 1'b1;
          end
        end
      end
    end
  end

  // OUTPUT STAGE
  always_ff @(posedge mac_clk) begin
    if (clear) begin
      mac_reset_q <= 1'b0;
    end else begin
      mac_reset_q <= mac_reset;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (clear) begin
      held <= 1'b0;
      read_ptr <= '0;
      dropping <= 1'b0;
      mac_open <= 1'b0;
      cut <= 1'b0;
      out_closing <= 1'b0;
    end else if (mac_reset) begin
      held <= 1'b0;
      out_closing <= 1'b0;
      if (entering) begin
        cut <= cut || mac_open;
        if (held_data) begin
          dropping <= !mac_eof;
        end else if (!held && mac_open && !cut) begin
          dropping <= 1'b1;
        end
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
        if (entry_eof[head]) begin
          dropping <= 1'b0;
        end
      end
    end else begin
      if (accepted) begin
        mac_open <= !mac_eof;
      end
      if (accepted && out_closing) begin
        cut <= 1'b0;
      end
      if (take) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (take && dropping && entry_eof[head]) begin
        dropping <= 1'b0;
      end
      if (out_free) begin
        held <= load || close_load;
        out_closing <= close_load;
      end
    end
  end

  // The gate takes the place of a load mux on each of the 1,024 data bits.
  // It sits near the root of the clk_mac tree, so its enable comes from
  // clk_mac flops alone. It may open with nothing to load or in a reset,
  // which is harmless because no beat is held then.
  assign data_load = out_free && (!dropping || (cut && !held));

  tfa_clock_gate u_data_gate (
    .clk         (mac_clk),
    .enable      (data_load),
    .test_enable (scan_mode),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < 32; i++) begin
      mac_data[32*i +: 32] <= entry_dw[head][i];
    end
    if (close_load) begin
      mac_data[7:0] <= 8'd0;
    end
  end

  // The closing beat ends a frame cut by a MAC reset, flagged so the MAC drops it
  always_ff @(posedge mac_clk) begin
    if (load) begin
      mac_sof <= entry_sof[head];
      mac_eof <= entry_eof[head];
      mac_empty <= entry_empty[head];
      mac_err <= entry_err[head] && entry_eof[head];
      out_queue <= entry_queue[head];
      out_tlps <= entry_tlps[head];
      out_trunc <= entry_trunc[head];
    end else if (close_load) begin
      mac_sof <= 1'b0;
      mac_eof <= 1'b1;
      mac_empty <= 7'd127;
      mac_err <= 1'b1;
    end
  end

  // The phase stays 0 for one edge after the MAC reset ends, with the rest
  // of the clk_mac logic. A core reset leaves it toggling.
  always_ff @(posedge mac_clk) begin
    if (mac_reset || mac_reset_q) begin
      mac_phase <= 1'b0;
    end else begin
      mac_phase <= !mac_phase;
    end
  end

  // REPORT RING
  // At most one frame completes per clk_mac cycle and the core side takes
  // one per core cycle, so two places never overflow.
  always_ff @(posedge mac_clk) begin
    if (clear) begin
      report_wr <= 2'd0;
    end else if (report_now) begin
      report_wr <= report_wr + 2'd1;
    end
  end

  always_ff @(posedge mac_clk) begin
    if (!clear && report_now) begin
      ring_dropped[report_wr[0]] <= report_dropped;
      if (report_from_head) begin
        ring_err[report_wr[0]] <= entry_err[head];
        ring_trunc[report_wr[0]] <= entry_trunc[head];
        ring_queue[report_wr[0]] <= entry_queue[head];
        ring_tlps[report_wr[0]] <= entry_tlps[head];
      end else begin
        ring_err[report_wr[0]] <= mac_err;
        ring_trunc[report_wr[0]] <= out_trunc;
        ring_queue[report_wr[0]] <= out_queue;
        ring_tlps[report_wr[0]] <= out_tlps;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_rd <= 2'd0;
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= report_wr != report_rd;
      if (report_wr != report_rd) begin
        report_rd <= report_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    sent_queue <= ring_queue[report_rd[0]];
    sent_tlps <= ring_tlps[report_rd[0]];
    sent_dropped <= ring_dropped[report_rd[0]];
    sent_err <= ring_err[report_rd[0]];
    sent_trunc <= ring_trunc[report_rd[0]];
  end

  // CHECKS
  // The checks start once both sides have been reset, because a random start
  // state breaks the invariants until then: a core edge in reset after a
  // clk_mac edge that sampled the reset (and so cleared the clk_mac side). A
  // reset pulse that no clk_mac edge sampled, as the top's synchronizers can
  // give from a random start before rst_core_n reaches them, clears only the
  // core side and does not start the checks.
  logic mac_saw_reset = 1'b0;
  logic checks_on = 1'b0;

  always_ff @(posedge mac_clk) begin
    mac_saw_reset <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset && mac_saw_reset) begin
      checks_on <= 1'b1;
    end
  end

  // An entry is written only between its allocation and its last write,
  // never while it waits for the clk_mac side
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    logic [ENTRY_W:0] ahead;              // entries from done_ptr to this one

    assign ahead = {1'b0, ENTRY_W'(ENTRY_W'(e) - done_ptr[ENTRY_W-1:0])};

    assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
      !(|beat_enable[32*e +: 32]) || (ahead < (alloc_ptr - done_ptr)));
  end

  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) !alloc || alloc_ready);
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (alloc_ptr - done_ptr) <= (ENTRY_W + 1)'(ENTRIES));
  assert property (@(posedge mac_clk) disable iff (!checks_on || clear !== 1'b0) !dropping || !held_data);
  assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0) (report_wr - report_rd) <= 2'd2);

endmodule
