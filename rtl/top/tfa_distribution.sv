// Two distribution register stages between admission and one port partition.
module tfa_distribution #(
  parameter int LANES = tfa_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    part_valid,
  input  logic [1023:0]           part_data,       // from the ring's read register, a cycle after the part
  input  logic [LANES:0]          part_seg_valid,
  input  logic [5*(LANES+1)-1:0]  part_seg_first,
  input  logic [5*(LANES+1)-1:0]  part_seg_last,
  input  logic [3*(LANES+1)-1:0]  part_seg_queue,
  input  logic [LANES:0]          part_seg_end,
  input  logic [LANES:0]          part_seg_close,
  input  logic [LANES:0]          part_seg_fence,
  input  logic [9*(LANES+1)-1:0]  part_seg_tag,
  input  logic [LANES:0]          part_seg_trunc,
  input  logic [7:0]              part_close,
  input  logic [127:0]            head_tags,

  output logic                    in_valid,
  output logic [1023:0]           in_data,
  output logic [LANES:0]          in_seg_valid,
  output logic [5*(LANES+1)-1:0]  in_seg_first,
  output logic [5*(LANES+1)-1:0]  in_seg_last,
  output logic [3*(LANES+1)-1:0]  in_seg_queue,
  output logic [LANES:0]          in_seg_end,
  output logic [LANES:0]          in_seg_close,
  output logic [LANES:0]          in_seg_fence,
  output logic [9*(LANES+1)-1:0]  in_seg_tag,
  output logic [LANES:0]          in_seg_trunc,
  output logic [7:0]              in_close,
  output logic [127:0]            ord_head
);

  // STAGE REGISTERS
  // The part's fields wait one cycle here while its data passes the ring's
  // read register, so both reach the partition's register together. These
  // registers are left to the placer, which puts them on the way to the
  // partition. The head tags skip this stage because they do not travel with
  // a part.
  logic                   stage_valid;
  logic [LANES:0]         stage_seg_valid;
  logic [5*(LANES+1)-1:0] stage_seg_first;
  logic [5*(LANES+1)-1:0] stage_seg_last;
  logic [3*(LANES+1)-1:0] stage_seg_queue;
  logic [LANES:0]         stage_seg_end;
  logic [LANES:0]         stage_seg_close;
  logic [LANES:0]         stage_seg_fence;
  logic [9*(LANES+1)-1:0] stage_seg_tag;
  logic [LANES:0]         stage_seg_trunc;
  logic [7:0]             stage_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_seg_valid <= '0;
      stage_close <= '0;
    end else begin
      stage_valid <= part_valid;
      stage_seg_valid <= part_seg_valid;
      stage_close <= part_close;
    end
  end

  always_ff @(posedge clk) begin
    stage_seg_first <= part_seg_first;
    stage_seg_last <= part_seg_last;
    stage_seg_queue <= part_seg_queue;
    stage_seg_end <= part_seg_end;
    stage_seg_close <= part_seg_close;
    stage_seg_fence <= part_seg_fence;
    stage_seg_tag <= part_seg_tag;
    stage_seg_trunc <= part_seg_trunc;
  end

  // PARTITION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_seg_valid <= '0;
      in_close <= '0;
    end else begin
      in_valid <= stage_valid;
      in_seg_valid <= stage_seg_valid;
      in_close <= stage_close;
    end
  end

  // Descriptor and data bits are qualified by the valid bits, so they load every cycle
  always_ff @(posedge clk) begin
    ord_head <= head_tags;
    in_data <= part_data;
    in_seg_first <= stage_seg_first;
    in_seg_last <= stage_seg_last;
    in_seg_queue <= stage_seg_queue;
    in_seg_end <= stage_seg_end;
    in_seg_close <= stage_seg_close;
    in_seg_fence <= stage_seg_fence;
    in_seg_tag <= stage_seg_tag;
    in_seg_trunc <= stage_seg_trunc;
  end

endmodule
