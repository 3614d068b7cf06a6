// Search job order

module sched_job_order (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        advance,
  input  logic        pair_mode,
  input  logic        triple_mode,
  input  logic [10:0] pair_pool,
  input  logic [10:0] triple_pool,
  output logic        valid,
  output logic [1:0]  kind,
  output logic [9:0]  first_index,
  output logic [9:0]  second_index,
  output logic [9:0]  stream_first,
  output logic [9:0]  stream_last,
  output logic [9:0]  size
);

  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_PAIR = 2'd1;
  localparam logic [1:0] KIND_TRIPLE = 2'd2;
  localparam logic [9:0] LAST_ROW_FIRST = 10'd1016;
  localparam logic [9:0] JOB_LENGTH = 10'd256;

  // Stream state. Every stream of a search ends at the same last index.
  logic       last_single;
  logic       stream_more;
  logic       last_stream;
  logic [9:0] final_index;
  logic [9:0] stream_left;
  logic [9:0] stream_size;
  logic [9:0] row_size;

  assign last_single = stream_first == LAST_ROW_FIRST;
  assign stream_more = stream_left != 10'd0;
  assign last_stream = stream_size == 10'd1;

  // Find the streams that can follow and whether each needs more than one job
  logic [9:0] pair_length;
  logic [9:0] triple_length;
  logic [9:0] next_length;
  logic [9:0] row_length;
  logic       pair_long;
  logic       triple_long;
  logic       more_long;
  logic       next_long;
  logic       row_long;

  assign pair_length = 10'(pair_pool - 11'd1);
  assign triple_length = 10'(triple_pool - 11'd2);
  assign next_length = stream_size - 10'd1;
  assign row_length = row_size - 10'd1;
  assign pair_long = pair_pool > 11'd257;
  assign triple_long = triple_pool > 11'd258;
  assign more_long = stream_left > JOB_LENGTH;
  assign next_long = stream_size > 10'd257;
  assign row_long = row_size > 10'd257;

  // Job present
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (start) begin
      valid <= 1'b1;
    end else if (advance) begin
      case (kind)
        KIND_SINGLE: begin
          if (last_single) begin
            valid <= pair_mode || triple_mode;
          end
        end
        KIND_PAIR: begin
          if (!stream_more && last_stream) begin
            valid <= 1'b0;
          end
        end
        default: begin
          if (!stream_more && last_stream && row_size == 10'd1) begin
            valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Step to the next job. A stream longer than 256 goes out as jobs of 256 with the
  // same prefix and a last job with the rest. The size and last index are registers,
  // because the window count adds the size in the cycle that hands the job out.
  always_ff @(posedge clk) begin
    if (start) begin
      kind <= KIND_SINGLE;
      first_index <= '0;
      second_index <= '0;
      stream_first <= '0;
      stream_last <= 10'd7;
      size <= 10'd8;
      final_index <= '0;
      stream_left <= '0;
      stream_size <= '0;
      row_size <= '0;
    end else if (advance) begin
      case (kind)
        KIND_SINGLE: begin
          if (!last_single) begin
            stream_first <= stream_first + 10'd8;
            stream_last <= stream_last + 10'd8;
          end else if (triple_mode) begin
            kind <= KIND_TRIPLE;
            second_index <= 10'd1;
            stream_first <= 10'd2;
            stream_last <= triple_long ? 10'd257 : 10'(triple_pool - 11'd1);
            size <= triple_long ? JOB_LENGTH : triple_length;
            final_index <= 10'(triple_pool - 11'd1);
            stream_left <= triple_long ? triple_length - JOB_LENGTH : 10'd0;
            stream_size <= triple_length;
            row_size <= triple_length;
          end else begin
            kind <= KIND_PAIR;
            stream_first <= 10'd1;
            stream_last <= pair_long ? JOB_LENGTH : 10'(pair_pool - 11'd1);
            size <= pair_long ? JOB_LENGTH : pair_length;
            final_index <= 10'(pair_pool - 11'd1);
            stream_left <= pair_long ? pair_length - JOB_LENGTH : 10'd0;
            stream_size <= pair_length;
          end
        end
        default: begin
          if (stream_more) begin
            stream_first <= stream_last + 10'd1;
            stream_last <= more_long ? stream_last + JOB_LENGTH : final_index;
            size <= more_long ? JOB_LENGTH : stream_left;
            stream_left <= more_long ? stream_left - JOB_LENGTH : 10'd0;
          end else if (kind == KIND_PAIR) begin
            first_index <= first_index + 10'd1;
            stream_first <= first_index + 10'd2;
            stream_last <= next_long ? first_index + 10'd257 : final_index;
            size <= next_long ? JOB_LENGTH : next_length;
            stream_left <= next_long ? stream_size - 10'd257 : 10'd0;
            stream_size <= next_length;
          end else if (!last_stream) begin
            second_index <= second_index + 10'd1;
            stream_first <= second_index + 10'd2;
            stream_last <= next_long ? second_index + 10'd257 : final_index;
            size <= next_long ? JOB_LENGTH : next_length;
            stream_left <= next_long ? stream_size - 10'd257 : 10'd0;
            stream_size <= next_length;
          end else begin
            first_index <= first_index + 10'd1;
            second_index <= first_index + 10'd2;
            stream_first <= first_index + 10'd3;
            stream_last <= row_long ? first_index + 10'd258 : final_index;
            size <= row_long ? JOB_LENGTH : row_length;
            stream_left <= row_long ? row_size - 10'd257 : 10'd0;
            stream_size <= row_length;
            row_size <= row_length;
          end
        end
      endcase
    end
  end

endmodule
