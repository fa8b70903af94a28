// Fabric input register and the ring that holds each beat until its last part leaves.
module tfa_ingress #(
  parameter int ENTRIES = 5
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_mode,

  input  logic                       fab_valid,
  input  logic [1023:0]              fab_data,
  input  logic [31:0]                fab_sop,
  input  logic [31:0]                fab_eop,
  output logic                       fab_ready,

  // BEAT IN THE INPUT REGISTER
  output logic                       beat_valid,
  output logic [1023:0]              beat_data,
  output logic [31:0]                beat_sop,
  output logic [31:0]                beat_eop,
  output logic [2:0]                 beat_index,     // ring entry it is written to

  // RING
  input  logic                       release_beat,   // the oldest beat has left
  input  logic [7:0][2:0]            read_index,     // one copy for each 128-bit slice
  output logic [1023:0]              read_data       // the indexed beat, one cycle later
);

  // INPUT REGISTER
  // The register loads every cycle, so the fabric pins see one flop and no enable.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fab_valid && fab_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fab_data;
    beat_sop <= fab_sop;
    beat_eop <= fab_eop;
  end

  // OCCUPANCY
  // A beat holds its place from the input register until its last part has gone to the
  // distribution registers. fab_ready is a flop, so it promises a place for a beat taken
  // in the next cycle.
  logic [2:0] used;
  logic [2:0] used_next;
  logic [2:0] write_pointer;

  assign used_next = used + {2'd0, fab_valid && fab_ready} - {2'd0, release_beat};
  assign beat_index = write_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
      fab_ready <= 1'b0;
      write_pointer <= '0;
    end else begin
      used <= used_next;
      fab_ready <= used_next < 3'(ENTRIES);
      if (beat_valid) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
    end
  end

  // RING
  // Each DW of an entry sits behind its own clock gate in place of a load
  // multiplexer, with scan_mode holding the gate open for shifting.
  logic [1023:0] ring [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_write;

    assign entry_write = beat_valid && (write_pointer == 3'(e));

    for (genvar j = 0; j < 32; j++) begin : g_dw
      logic        dw_clock;
      logic [31:0] word;

      tfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_mode),
        .gclk        (dw_clock)
      );

      always_ff @(posedge dw_clock) begin
        word <= beat_data[32*j +: 32];
      end

      assign ring[e][32*j +: 32] = word;
    end
  end

  // READ REGISTER
  // The indexed beat is registered beside the ring, so that its wires to the
  // outer partitions start at a flop. Every field that goes with it is
  // delayed by the same cycle in the distribution stages.
  logic [1023:0] read_mux;

  always_comb begin
    read_mux = '0;
    for (int slice = 0; slice < 8; slice++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        read_mux[128*slice +: 128] = read_mux[128*slice +: 128]
                                   | (ring[e][128*slice +: 128] & {128{read_index[slice] == 3'(e)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= read_mux;
  end

  // ASSERTIONS
  // The checks start once reset has been seen, because a random start state
  // breaks the invariants until then.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && checks_on) begin
      assert (!(release_beat && used == 3'd0))
        else $error("ingress ring released with no beat held");
      assert (used <= 3'(ENTRIES))
        else $error("ingress ring overflow");
    end
  end

endmodule
