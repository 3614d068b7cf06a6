// Configuration ring player
`timescale 1ns / 1ps

module ring_player (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  int         cycle,
  input  logic       own_enable,
  input  logic       stop,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out,
  output logic       done,
  output int         errors,
  output int         frame_total,
  output int         last_at
);

  localparam int DEPTH = 1024;
  localparam logic [31:0] ID_VALUE = 32'h00EE_0001;

  typedef struct {
    int          at;
    logic [1:0]  op;
    logic [4:0]  hop;
    logic [6:0]  addr;
    logic [31:0] data;
    logic [31:0] mask;
    int          length;
    logic        chained;
    logic        generated;
  } frame_t;

  typedef struct {
    logic [7:0] value;
    logic [7:0] care;
    int         frame;
    int         index;
  } slot_t;

  logic [111:0] lines [0:DEPTH-1];
  frame_t       frames [$];
  logic         own_added = 1'b0;
  logic         after_reset = 1'b0;
  logic         cut_before = 1'b0;
  logic         loaded = 1'b0;

  // Node reference state
  logic        node_sync1 = 1'b0;
  logic        node_sync2 = 1'b0;
  logic        model_active = 1'b0;
  int          model_index = 0;
  logic        model_take = 1'b0;
  logic [1:0]  model_op = 2'd0;

  // Sender state
  slot_t       pipe [0:2];
  int          current = 0;
  int          byte_index = 0;
  logic        sending = 1'b0;
  logic [6:0]  noise = 7'h5A;
  logic [31:0] reply_value = '0;
  logic        frame_failed = 1'b0;
  int          edges = 0;

  task automatic report_error(input string message);
    if (!stop) begin
      errors++;
      $display("%0d ERROR ring: %s", cycle, message);
    end
  endtask

  // Load ring.hex and clear the outputs
  initial begin
    string test_name;
    string folder;
    string path;
    int count;

    ring_in = 8'h00;
    done = 1'b0;
    errors = 0;
    frame_total = 0;
    last_at = 0;
    foreach (pipe[i]) pipe[i] = '{8'h00, 8'hFF, -1, 0};
    foreach (lines[i]) lines[i] = '1;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    if ($value$plusargs("test=%s", test_name)) begin
      path = {folder, "/", test_name, "/ring.hex"};
      $readmemh(path, lines);
      if (&lines[0]) begin
        report_error({"cannot read ", path});
      end else begin
        count = int'(lines[0][31:0]);
        if (count > DEPTH - 2 || (count > 0 && &lines[count]) || !(&lines[count + 1]))
          report_error($sformatf("%s does not hold the %0d frames its count gives", path, count));
        else
          for (int i = 1; i <= count; i++) add_generated(lines[i], i);
      end
    end
    frame_total = frames.size();
    loaded = 1'b1;
  end

  // Decode one ring.hex line
  task automatic add_generated(input logic [111:0] line, input int number);
    frame_t frame;
    frame.at = int'(line[109:78]);
    frame.hop = line[75:71];
    frame.addr = line[70:64];
    frame.data = line[63:32];
    frame.mask = line[31:0];
    frame.length = 7;
    frame.chained = cut_before;
    frame.generated = 1'b1;
    cut_before = 1'b0;
    case (line[77:76])
      2'd0: frame.op = 2'd0;
      2'd1: frame.op = 2'd1;
      2'd2: begin
        frame.op = 2'd0;
        if (frame.hop == 5'd0) report_error($sformatf("ring.hex line %0d is a pass-through test with hop count 0", number));
      end
      default: begin
        // A cut write sends its first hop bytes, and the next frame starts at once
        frame.op = 2'd0;
        frame.length = int'(frame.hop);
        frame.hop = 5'd0;
        cut_before = 1'b1;
        if (frame.length < 1 || frame.length > 6)
          report_error($sformatf("ring.hex line %0d cuts a write after %0d bytes", number, frame.length));
      end
    endcase
    if (frame.at > last_at) last_at = frame.at;
    frames.push_back(frame);
  endtask

  // Insert a read of the identification as the next frame
  task automatic add_reset_read();
    frame_t frame;
    frame.at = 0;
    frame.op = 2'd1;
    frame.hop = 5'd0;
    frame.addr = 7'h00;
    frame.data = ID_VALUE;
    frame.mask = '1;
    frame.length = 7;
    frame.chained = 1'b0;
    frame.generated = 1'b0;
    frames.insert(current, frame);
    frame_total = frames.size();
  endtask

  // Append the bench's own protocol frames
  task automatic add_own();
    frame_t frame;
    frame.at = 0;
    frame.mask = '1;
    frame.length = 7;
    frame.chained = 1'b0;
    frame.generated = 1'b0;

    // identification and unmapped addresses
    frame.op = 2'd1; frame.hop = 5'd0; frame.addr = 7'h00; frame.data = ID_VALUE;
    frames.push_back(frame);
    frame.op = 2'd1; frame.hop = 5'd0; frame.addr = 7'h7F; frame.data = 32'h0;
    frames.push_back(frame);
    frame.op = 2'd0; frame.hop = 5'd0; frame.addr = 7'h7E; frame.data = 32'hA5C3_1E69;
    frames.push_back(frame);

    // frames for other nodes
    frame.op = 2'd0; frame.hop = 5'd3; frame.addr = 7'h0D; frame.data = 32'h0F0F_3C3C;
    frames.push_back(frame);
    frame.op = 2'd1; frame.hop = 5'd1; frame.addr = 7'h00; frame.data = 32'h7654_3210;
    frames.push_back(frame);
    frame.op = 2'd2; frame.hop = 5'd4; frame.addr = 7'h0C; frame.data = 32'h1234_5678;
    frames.push_back(frame);
    frame.op = 2'd3; frame.hop = 5'd0; frame.addr = 7'h01; frame.data = 32'hFEDC_BA98;
    frames.push_back(frame);

    // write cut short by a new frame
    frame.op = 2'd0; frame.hop = 5'd0; frame.addr = 7'h7D; frame.data = 32'h5555_AAAA; frame.length = 4;
    frames.push_back(frame);
    frame.op = 2'd1; frame.hop = 5'd0; frame.addr = 7'h00; frame.data = ID_VALUE; frame.length = 7; frame.chained = 1'b1;
    frames.push_back(frame);

    frame_total = frames.size();
  endtask

  function automatic logic [7:0] frame_byte(input frame_t frame, input int index);
    case (index)
      0: return {1'b1, frame.op, frame.hop};
      1: return {1'b0, frame.addr};
      6: return {4'b0000, frame.data[31:28]};
      default: return {1'b0, frame.data[7 * (index - 2) +: 7]};
    endcase
  endfunction

  // Expected output of the node for one input byte
  task automatic node_model(input logic [7:0] in_byte, input int frame, input int index, output slot_t slot);
    slot = '{8'h00, 8'hFF, frame, index};
    if (in_byte[7]) begin
      model_active = 1'b1;
      model_index = 1;
      model_op = in_byte[6:5];
      model_take = !in_byte[6] && in_byte[4:0] == 5'd0;
      if (in_byte[6])
        slot.value = in_byte;
      else if (model_take)
        slot.value = {2'b11, in_byte[5], 5'd0};
      else
        slot.value = {1'b1, in_byte[6:5], in_byte[4:0] - 5'd1};
    end else if (model_active) begin
      slot.value = in_byte;
      if (frame >= 0 && model_take && model_op == 2'd1 && model_index >= 2) begin
        if (model_index == 6) begin
          slot.value = {4'b0000, frames[frame].data[31:28]};
          slot.care = {4'b1000, frames[frame].mask[31:28]};
        end else begin
          slot.value = {1'b0, frames[frame].data[7 * (model_index - 2) +: 7]};
          slot.care = {1'b1, frames[frame].mask[7 * (model_index - 2) +: 7]};
        end
      end
      model_index++;
      if (model_index == 7) model_active = 1'b0;
    end else begin
      slot.frame = -1;
    end
  endtask

  function automatic string choose(input logic condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic string describe(input int number);
    frame_t frame = frames[number];
    string origin = choose(frame.generated, "", " (bench)");
    if (frame.op[1])
      return $sformatf("ring frame %0d%s: %s with hop %0d passed unchanged", number, origin,
                       choose(frame.op[0], "read reply", "write acknowledge"), frame.hop);
    if (frame.hop != 5'd0)
      return $sformatf("ring frame %0d%s: %s with hop %0d passed on", number, origin,
                       choose(frame.op[0], "read", "write"), frame.hop);
    if (frame.op[0])
      return $sformatf("ring frame %0d%s: read 0x%02h = 0x%08h", number, origin, frame.addr, reply_value);
    if (frame.length < 7)
      return $sformatf("ring frame %0d%s: write 0x%02h cut after %0d bytes", number, origin, frame.addr, frame.length);
    return $sformatf("ring frame %0d%s: write 0x%02h = 0x%08h acknowledged", number, origin, frame.addr, frame.data);
  endfunction

  function automatic logic in_flight();
    foreach (pipe[i]) if (pipe[i].frame >= 0) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    logic [7:0] sample;
    logic [7:0] next_byte;
    slot_t slot;

    sample = ring_out;
    edges++;
    next_byte = {1'b0, noise};
    noise = {noise[5:0], noise[6] ^ noise[5]};

    if (loaded && !stop) begin
      // Judge the byte of the cycle that ended
      if (!ring_rst_n) begin
        if (edges > 2 && sample !== 8'h00)
          report_error($sformatf("ring_out 0x%02h during ring reset", sample));
        if (sending || in_flight()) begin
          $display("%0d ring frame %0d cut by ring reset, not checked", cycle, current - (sending ? 0 : 1));
          if (sending) current++;
          sending = 1'b0;
        end
        foreach (pipe[i]) pipe[i] = '{8'h00, 8'hFF, -1, 0};
        model_active = 1'b0;
        after_reset = 1'b1;
      end else begin
        if ($isunknown(sample)) begin
          report_error("ring_out unknown");
        end else if (((sample ^ pipe[0].value) & pipe[0].care) != 8'h00) begin
          if (pipe[0].frame >= 0) begin
            frame_failed = 1'b1;
            report_error($sformatf("frame %0d byte %0d: ring_out 0x%02h, expected 0x%02h (bits 0x%02h compared)",
                                   pipe[0].frame, pipe[0].index, sample, pipe[0].value, pipe[0].care));
          end else begin
            report_error($sformatf("ring_out 0x%02h outside a frame, expected idle zero", sample));
          end
        end
        if (pipe[0].frame >= 0) begin
          if (pipe[0].index == 0) reply_value = '0;
          if (pipe[0].index >= 2 && pipe[0].index <= 6)
            reply_value[7 * (pipe[0].index - 2) +: 7] = sample[6:0];
          if (pipe[0].index == frames[pipe[0].frame].length - 1) begin
            $display("%0d %s%s", cycle, describe(pipe[0].frame), choose(frame_failed, ", WRONG", ""));
            frame_failed = 1'b0;
          end
        end
      end

      // Track the node's reset synchronizer
      if (!ring_rst_n) begin
        node_sync1 = 1'b0;
        node_sync2 = 1'b0;
      end else begin
        node_sync2 = node_sync1;
        node_sync1 = 1'b1;
      end

      // Read the identification after a ring reset where the schedule leaves room
      if (after_reset && node_sync2) begin
        if (current >= frames.size() || frames[current].at - cycle >= 200) add_reset_read();
        after_reset = 1'b0;
      end

      // Add the bench's frames once the generated ones are done
      if (!own_added && own_enable && current == frames.size() && !sending && !in_flight()) begin
        add_own();
        own_added = 1'b1;
      end

      // Start the next frame after the previous reply
      if (ring_rst_n && node_sync2 && !sending && current < frames.size() && cycle >= frames[current].at)
        if (frames[current].chained || !in_flight()) begin
          sending = 1'b1;
          byte_index = 0;
        end

      // Choose this cycle's byte
      pipe[0] = pipe[1];
      pipe[1] = pipe[2];
      if (sending) begin
        next_byte = frame_byte(frames[current], byte_index);
        node_model(next_byte, current, byte_index, slot);
        byte_index++;
        if (byte_index == frames[current].length) begin
          sending = 1'b0;
          current++;
          if (current < frames.size() && frames[current].chained) begin
            sending = 1'b1;
            byte_index = 0;
          end
        end
      end else if (ring_rst_n && node_sync2) begin
        node_model(next_byte, -1, 0, slot);
      end else begin
        slot = '{8'h00, 8'hFF, -1, 0};
      end
      pipe[2] = slot;

      done <= own_added && current == frames.size() && !sending && !in_flight();
    end

    ring_in <= next_byte;
  end

endmodule
