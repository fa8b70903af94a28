// Destination route table: 32 entries on clk_cfg, four lookups a beat on clk_core.
module tfa_route_table
  import tfa_pkg::*;
#(
  parameter int LOOKUPS = 4
) (
  input  logic              clk_cfg,
  input  logic              cfg_reset,

  // REGISTER ACCESS (clk_cfg)
  input  logic              write_key,
  input  logic              write_dest,
  input  logic [4:0]        write_index,
  input  logic [31:0]       write_data,
  input  logic [4:0]        read_index,
  output logic [31:0]       read_key,
  output logic [31:0]       read_dest,

  // LOOKUPS (clk_core, combinational)
  input  logic [LOOKUPS-1:0][15:0]  lookup_key,
  output logic [LOOKUPS-1:0]        lookup_hit,
  output logic [LOOKUPS-1:0][4:0]   lookup_queue
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0]       entry_valid;
  logic [15:0]              entry_key   [ENTRIES];
  logic [15:0]              entry_mask  [ENTRIES];
  logic [4:0]               entry_queue [ENTRIES];   // {port, queue}

  // ENTRY REGISTERS
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      entry_valid <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_key[e] <= '0;
        entry_mask[e] <= '0;
        entry_queue[e] <= '0;
      end
    end else begin
      if (write_key) begin
        entry_key[write_index] <= write_data[15:0];
        entry_mask[write_index] <= write_data[31:16];
      end
      if (write_dest) begin
        entry_valid[write_index] <= write_data[8];
        entry_queue[write_index] <= write_data[4:0];
      end
    end
  end

  assign read_key = {entry_mask[read_index], entry_key[read_index]};
  assign read_dest = {23'd0, entry_valid[read_index], 3'd0, entry_queue[read_index]};

  // LOOKUPS
  // The lowest matching entry wins.
  logic [ENTRIES-1:0] match [LOOKUPS];

  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[k][e] = entry_valid[e] && (((lookup_key[k] ^ entry_key[e]) & entry_mask[e]) == 16'd0);
      end
    end
  end

  // The first match is picked by a balanced tree of pairs, the lower half
  // winning at each node, so the queue passes five selects and no priority
  // chain. A queue counts only where its entry matches, which leaves 0 for a
  // miss.
  always_comb begin
    for (int k = 0; k < LOOKUPS; k++) begin
      logic [ENTRIES-1:0]      hit;
      logic [ENTRIES-1:0][4:0] queue;
      hit = match[k];
      for (int e = 0; e < ENTRIES; e++) begin
        queue[e] = entry_queue[e] & {5{match[k][e]}};
      end
      for (int width = 1; width < ENTRIES; width = width * 2) begin
        for (int e = 0; e < ENTRIES; e = e + 2 * width) begin
          if (!hit[e]) begin
            queue[e] = queue[e + width];
          end
          hit[e] = hit[e] | hit[e + width];
        end
      end
      lookup_hit[k] = hit[0];
      lookup_queue[k] = queue[0];
    end
  end

endmodule
