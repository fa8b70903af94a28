// Root clock multiplexer, clk_cfg divider, sync pipeline and reset synchronizers.
module tfa_clocking
  import tfa_pkg::*;
(
  input  logic              clk_core,
  input  logic              scan_clk,
  input  logic              scan_mode,
  input  logic              sync_pulse,
  input  logic              rst_core_n,
  input  logic              rst_cfg_n,

  output logic              clk_net,        // core network root, partitions and banks
  output logic              clk_top,        // always-on branch for the top's own flops
  output logic              clk_cfg,
  output logic              core_reset,
  output logic              cfg_reset,
  output logic [PORTS-1:0]  port_sync,
  output logic [PORTS-1:0]  port_core_reset,
  output logic [PORTS-1:0]  port_cfg_reset,
  output logic              cfg_phase
);

  // ROOT MULTIPLEXER
  tfa_clock_mux u_root_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (clk_net)
  );

  // CORE BRANCH
  // The enable is tied on so that this branch sees the same gate delay as clk_cfg.
  tfa_clock_gate u_core_gate (
    .clk         (clk_net),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gclk        (clk_top)
  );

  // SYNC PIPELINE
  // A partition registers sync at its pin before its divider, so the top's
  // divider takes the pulse one stage after the partition pins do.
  logic sync_input;
  logic sync_stage;
  logic sync_divider;

  always_ff @(posedge clk_top) begin
    sync_input <= sync_pulse;
    sync_stage <= sync_input;
  end

  // The divider's registers run on clk_net, ahead of the core gate, so that
  // the layout can clock them beside the clk_cfg gate they enable.
  always_ff @(posedge clk_net) begin
    sync_divider <= sync_stage;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_sync
    always_ff @(posedge clk_top) begin
      port_sync[p] <= sync_input;
    end
  end

  // CLK_CFG DIVIDER
  // The counter has no reset because only the sync pulse sets the clk_cfg phase.
  // Counted from the core edge that samples sync_pulse, the counter clears on
  // edge 3 and clk_cfg rises on edges 8, 12, 16 ... The gate stays shut for
  // the two cycles after the pulse reaches the divider, because an edge of the
  // old phase can still fall on edge 1 or 2, and a new edge on 4 would make a
  // clk_cfg cycle of two core cycles.
  logic [1:0] divide_count;
  logic       divide_enable;
  logic       divide_hold;    // sync_divider one cycle later

  always_ff @(posedge clk_net) begin
    if (sync_divider) begin
      divide_count <= 2'd0;
    end else if (!scan_mode) begin
      divide_count <= divide_count + 2'd1;
    end
  end

  always_ff @(posedge clk_net) begin
    divide_hold <= sync_divider;
  end

  assign divide_enable = (divide_count == 2'd0) && !sync_divider && !divide_hold;

  tfa_clock_gate u_cfg_gate (
    .clk         (clk_net),
    .enable      (divide_enable),
    .test_enable (scan_mode),
    .gclk        (clk_cfg)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_sync;
  logic cfg_reset_sync;

  tfa_reset_sync u_core_reset_sync (
    .clk         (clk_top),
    .rst_n_async (rst_core_n),
    .reset       (core_reset_sync)
  );

  tfa_reset_sync u_cfg_reset_sync (
    .clk         (clk_cfg),
    .rst_n_async (rst_cfg_n),
    .reset       (cfg_reset_sync)
  );

  // MATCHED RESET STAGES
  // The top's own logic and every partition leave reset on the same edge.
  always_ff @(posedge clk_top) begin
    core_reset <= core_reset_sync;
  end

  always_ff @(posedge clk_cfg) begin
    cfg_reset <= cfg_reset_sync;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset
    always_ff @(posedge clk_top) begin
      port_core_reset[p] <= core_reset_sync;
    end

    always_ff @(posedge clk_cfg) begin
      port_cfg_reset[p] <= cfg_reset_sync;
    end
  end

  // CFG PHASE
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

endmodule
