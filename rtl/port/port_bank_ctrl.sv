// Bank access of a port: staging writes with ECC, reads with correction.
module port_bank_ctrl (
  input  logic          clk,
  input  logic          reset,

  // STAGING
  input  logic          stage_valid,
  input  logic [7:0]    stage_addr,
  input  logic [1023:0] stage_data,
  output logic          stage_pop,

  // READS
  input  logic          read_valid,
  input  logic [7:0]    read_addr,
  output logic          read_grant,
  output logic          row_valid,          // four cycles after read_grant
  output logic [1023:0] row_data,
  input  logic [15:0]   row_words,          // words that count, with row_valid
  output logic          row_double,
  output logic [4:0]    row_corrected_words,
  output logic [4:0]    row_double_words,

  // ERROR INJECTION
  input  logic          inject_load,
  input  logic [1:0]    inject_value,
  output logic [1:0]    inject_armed,

  // BANK
  output logic          bank_ce,
  output logic          bank_we,
  output logic [7:0]    bank_addr,
  output logic          bank_east_ce,      // copies for the macros east of the partition
  output logic          bank_east_we,
  output logic [7:0]    bank_east_addr,
  output logic [1151:0] bank_wdata,
  input  logic [1151:0] bank_rdata
);

  logic          write_q;              // staging row taken last cycle
  logic [7:0]    write_addr_q;
  logic [1023:0] write_data_q;
  logic [1:0]    write_flip_q;
  logic [1023:0] write_data;
  logic [127:0]  write_check;
  logic [2:0]    read_pipe;
  logic [1151:0] rdata_q;              // pin flops
  logic [1023:0] corrected;
  logic [15:0]   word_single;
  logic [15:0]   word_double;
  logic [15:0]   single_q;
  logic [15:0]   double_q;

  // ARBITRATION
  // Staging always wins, so a frame's rows reach the bank before its reads.
  // A popped row is registered ahead of the encoder, which does not fit in
  // the cycle of the staging read. Its write takes the bank pins one cycle
  // later, and no read is granted in that cycle.
  assign stage_pop = stage_valid;
  assign read_grant = read_valid && !stage_valid && !write_q;

  // WRITE ENCODING
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_addr_q <= stage_addr;
    write_data_q <= stage_data;
    write_flip_q <= inject_armed;
  end

  always_comb begin
    write_data = write_data_q;
    write_data[0] = write_data_q[0] ^ (write_flip_q[0] || write_flip_q[1]);
    write_data[1] = write_data_q[1] ^ write_flip_q[1];
  end

  for (genvar w = 0; w < 16; w++) begin : g_enc
    tfa_ecc_enc u_enc (
      .data  (write_data_q[64*w +: 64]),
      .check (write_check[8*w +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_armed <= 2'b00;
    end else if (inject_load) begin
      inject_armed <= inject_value;
    end else if (stage_valid) begin
      inject_armed <= 2'b00;
    end
  end

  // BANK PIN FLOPS
  // The control is registered twice, once at each edge's bank pins, because
  // the eastern macros lie across the partition from the western pins.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      bank_east_ce <= 1'b0;
      bank_east_we <= 1'b0;
    end else begin
      bank_ce <= write_q || read_grant;
      bank_we <= write_q;
      bank_east_ce <= write_q || read_grant;
      bank_east_we <= write_q;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= write_q ? write_addr_q : read_addr;
    bank_east_addr <= write_q ? write_addr_q : read_addr;
    bank_wdata <= {write_check, write_data};
  end

  // READ RETURN
  // The macro latches the address one cycle after the pin flops and its
  // output holds between reads, so the read data flops load every cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe <= 3'b000;
      row_valid <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_grant};
      row_valid <= read_pipe[2];
    end
  end

  always_ff @(posedge clk) begin
    rdata_q <= bank_rdata;
  end

  for (genvar w = 0; w < 16; w++) begin : g_dec
    tfa_ecc_dec u_dec (
      .data      (rdata_q[64*w +: 64]),
      .check     (rdata_q[1024 + 8*w +: 8]),
      .corrected (corrected[64*w +: 64]),
      .single    (word_single[w]),
      .double    (word_double[w])
    );
  end

  always_ff @(posedge clk) begin
    row_data <= corrected;
    single_q <= word_single;
    double_q <= word_double;
  end

  // ERROR COUNTS
  // Words past the frame's last DW in its last row are left out. A partial
  // row may hold unwritten DWs there, which are X in simulation and would
  // make the flag and the counters X.
  always_comb begin
    row_corrected_words = 5'd0;
    row_double_words = 5'd0;
    for (int w = 0; w < 16; w++) begin
      row_corrected_words = row_corrected_words + {4'd0, single_q[w] && row_words[w] && row_valid};
      row_double_words = row_double_words + {4'd0, double_q[w] && row_words[w] && row_valid};
    end
  end

  assign row_double = row_valid && (|(double_q & row_words));

endmodule
