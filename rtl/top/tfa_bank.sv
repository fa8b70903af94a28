// Queue bank of one port: nine macros on the partition's bank pins.
module tfa_bank (
  input  logic          clk,
  input  logic          ce,          // macros 0 to 3
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic          east_ce,     // macros 4 to 8
  input  logic          east_we,
  input  logic [7:0]    east_addr,
  input  logic [1151:0] wdata,
  output logic [1151:0] rdata
);

  // Macros 0 to 7 hold data words 0 to 7 of a row, macro 8 the check bytes
  for (genvar m = 0; m < 9; m++) begin : g_macro
    tfa_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (m < 4 ? ce : east_ce),
      .we    (m < 4 ? we : east_we),
      .addr  (m < 4 ? addr : east_addr),
      .wdata (wdata[128*m +: 128]),
      .rdata (rdata[128*m +: 128])
    );
  end

endmodule
