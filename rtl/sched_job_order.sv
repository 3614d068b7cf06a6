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

  logic       last_single;
  logic       last_in_row;
  logic [9:0] row_size;

  assign last_single = stream_first == LAST_ROW_FIRST;
  assign last_in_row = size == 10'd1;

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
          if (last_in_row) begin
            valid <= 1'b0;
          end
        end
        default: begin
          if (last_in_row && row_size == 10'd1) begin
            valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // Step to the next job
  always_ff @(posedge clk) begin
    if (start) begin
      kind <= KIND_SINGLE;
      first_index <= '0;
      second_index <= '0;
      stream_first <= '0;
      stream_last <= 10'd7;
      size <= 10'd8;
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
            stream_last <= 10'(triple_pool - 11'd1);
            size <= 10'(triple_pool - 11'd2);
            row_size <= 10'(triple_pool - 11'd2);
          end else begin
            kind <= KIND_PAIR;
            stream_first <= 10'd1;
            stream_last <= 10'(pair_pool - 11'd1);
            size <= 10'(pair_pool - 11'd1);
          end
        end
        KIND_PAIR: begin
          first_index <= first_index + 10'd1;
          stream_first <= stream_first + 10'd1;
          size <= size - 10'd1;
        end
        default: begin
          if (!last_in_row) begin
            second_index <= second_index + 10'd1;
            stream_first <= stream_first + 10'd1;
            size <= size - 10'd1;
          end else begin
            first_index <= first_index + 10'd1;
            second_index <= first_index + 10'd2;
            stream_first <= first_index + 10'd3;
            size <= row_size - 10'd1;
            row_size <= row_size - 10'd1;
          end
        end
      endcase
    end
  end

endmodule
