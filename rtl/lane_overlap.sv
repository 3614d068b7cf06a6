// Footprint overlap
module lane_overlap (
  input  logic [51:0] prefix_runs,
  input  logic [51:0] record_runs,
  input  logic [2:0]  record_mask,
  output logic [11:0] hits
);

  for (genvar e = 0; e < 4; e++) begin : g_prefix_run
    logic        [3:0] same_row;
    logic        [7:0] record_start;
    logic signed [8:0] lag;
    logic        [4:0] near;

    // Find the record run in the same block row
    for (genvar f = 0; f < 4; f++) begin : g_record_run
      assign same_row[f] = prefix_runs[13 * e + 12 -: 5] == record_runs[13 * f + 12 -: 5];
    end

    // Select its start offset; the block rows of one record differ, so at most one run matches
    always_comb begin
      record_start = 8'd0;
      for (int f = 0; f < 4; f++) begin
        record_start = record_start | (same_row[f] ? record_runs[13 * f + 7 -: 8] : 8'd0);
      end
    end

    assign lag = $signed({1'b0, prefix_runs[13 * e + 7 -: 8]}) - $signed({1'b0, record_start});

    // Fold the lag modulo 144 onto -2..2
    assign near[0] = lag == -9'sd2 || lag == 9'sd142;
    assign near[1] = lag == -9'sd1 || lag == 9'sd143;
    assign near[2] = lag == 9'sd0;
    assign near[3] = lag == 9'sd1 || lag == -9'sd143;
    assign near[4] = lag == 9'sd2 || lag == -9'sd142;

    // Mark prefix checks that a flipped record bit lands on
    assign hits[3 * e + 0] = same_row != 4'd0 && (near[2] && record_mask[0] || near[3] && record_mask[1] || near[4] && record_mask[2]);
    assign hits[3 * e + 1] = same_row != 4'd0 && (near[1] && record_mask[0] || near[2] && record_mask[1] || near[3] && record_mask[2]);
    assign hits[3 * e + 2] = same_row != 4'd0 && (near[0] && record_mask[0] || near[1] && record_mask[1] || near[2] && record_mask[2]);
  end

endmodule
