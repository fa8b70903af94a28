// Shifts a pattern through every scan chain of the top netlist and its partitions.
`timescale 1ns/1ps

module scan_top_tb;

  `include "chains.svh"

  localparam real PERIOD = 5.0;  // scan_clk, 200 MHz

  // PATTERN
  // 0011 0101, then a one walking through eight zeros, then a zero through
  // eight ones.
  localparam int PATTERN_LENGTH = 8 + 9 + 9;
  localparam bit [PATTERN_LENGTH-1:0] PATTERN = {8'b0011_0101, 9'b1_0000_0000, 9'b0_1111_1111};

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = (LENGTH[chain] > result) ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_LENGTH;

  function automatic bit stream(int cycle);
    return (cycle < PATTERN_LENGTH) ? PATTERN[PATTERN_LENGTH-1-cycle] : 1'b0;
  endfunction

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DUT
  // In shift mode the root multiplexer puts scan_clk on the core network and
  // both dividers pass it, so clk_core stays low. Inputs that shifting does
  // not read stay at 0.
  tfa_top dut (
    .clk_core(1'b0),
    .scan_clk(scan_clk),
    .sync_pulse(1'b0),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .rst_mac0_n(1'b1),
    .rst_mac1_n(1'b1),
    .rst_mac2_n(1'b1),
    .rst_mac3_n(1'b1),
    .fab_valid(1'b0),
    .fab_data('0),
    .fab_sop('0),
    .fab_eop('0),
    .mac0_ready(1'b0),
    .mac1_ready(1'b0),
    .mac2_ready(1'b0),
    .mac3_ready(1'b0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr('0),
    .cfg_wdata('0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // SHIFT AND CHECK
  // scan_in changes at the falling edge. After rising edge k the last flop of
  // a chain of length L holds the bit that went in on cycle k - L + 1.
  int errors = 0;
  int checked = 0;
  int chain_errors [CHAINS];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = {CHAINS{stream(cycle)}};
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - LENGTH[chain] + 1;
        if (first >= 0 && first < PATTERN_LENGTH) begin
          automatic logic expected = stream(first) ^ INVERT[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            chain_errors[chain]++;
            if (errors <= 20)
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end
      @(negedge scan_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_errors[chain] != 0)
        $display("chain %0d: %0d of %0d bits wrong", chain, chain_errors[chain], PATTERN_LENGTH);
    if (checked != CHAINS * PATTERN_LENGTH) begin
      $display("FAIL: %0d bits checked, %0d expected", checked, CHAINS * PATTERN_LENGTH);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL: %0d of %0d scan_out bits wrong", errors, checked);
      $fatal(1);
    end
    $display("PASS: %0d chains, %0d bits checked at scan_out", CHAINS, checked);
    $finish;
  end

endmodule
