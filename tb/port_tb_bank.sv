// Queue bank of nine macros for the partition bench.
`timescale 1ns/1ps

module port_tb_bank (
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

  for (genvar m = 0; m < 9; m++) begin : g_macro
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (m < 4 ? ce : east_ce),
      .we_in   (m < 4 ? we : east_we),
      .addr_in (m < 4 ? addr : east_addr),
      .wd_in   (wdata[128*m +: 128]),
      .rd_out  (rdata[128*m +: 128])
    );
  end

endmodule
