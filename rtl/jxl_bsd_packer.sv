// Incoming buffer packer
module jxl_bsd_packer
  import jxl_bsd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               clk_reset,
  input  logic               q_valid,
  input  logic [LANES-1:0]   q_lane_valid,
  input  logic [LANES*12-1:0] q_data,
  input  logic [3:0]         q_type,
  input  logic [11:0]        q_first_index,
  output logic               write_valid,
  output logic               write_wide,
  output logic [7:0]         write_address,
  output logic [255:0]       write_data,
  output logic               write_idle
);

  logic               beat_valid;
  logic [LANES-1:0]   beat_lane_valid;
  logic [LANES*12-1:0] beat_data;
  logic [3:0]         beat_type;
  logic [11:0]        beat_first_index;
  logic [15:0]        lane_value [LANES];
  logic [3:0]         lane_entry [LANES];
  logic [LANES-1:0]   lane_next_pair;
  logic [15:0]        assembly [16];
  logic [15:0]        pair_word [16];
  logic               pair_complete;
  logic               partial;

  // Position of a 64-coefficient block of the layer. Tall regions interleave the
  // two columns of their square, which swaps two bits of the block number.
  function automatic logic [5:0] block_position(input logic [3:0] vtype, input logic [5:0] block);
    case (vtype)
      4'd2: block_position = {block[5:2], block[0], block[1]};
      4'd5: block_position = {block[5:4], block[2], block[3], block[1:0]};
      4'd8: block_position = {block[4], block[5], block[3:0]};
      default: block_position = block;
    endcase
  endfunction

  // Register the beat
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_lane_valid <= q_lane_valid;
    beat_data <= q_data;
    beat_type <= q_type;
    beat_first_index <= q_first_index;
  end

  // Place every lane in its slot pair
  always_comb begin
    logic [4:0] entry;
    for (int lane = 0; lane < LANES; lane++) begin
      entry = {1'b0, beat_first_index[3:0]} + 5'(lane);
      lane_entry[lane] = entry[3:0];
      lane_next_pair[lane] = entry[4];
      lane_value[lane] = {{4{beat_data[12*lane+11]}}, beat_data[12*lane +: 12]};
    end
  end

  always_comb begin
    pair_complete = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat_lane_valid[lane] && !lane_next_pair[lane] && (lane_entry[lane] == 4'd15)) begin
        pair_complete = beat_valid;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      pair_word[entry] = assembly[entry];
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat_lane_valid[lane] && !lane_next_pair[lane] && (lane_entry[lane] == 4'(entry))) begin
          pair_word[entry] = lane_value[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat_lane_valid[lane]) begin
          assembly[lane_entry[lane]] <= lane_value[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      partial <= 1'b0;
    end else if (beat_valid) begin
      partial <= pair_complete ? |(beat_lane_valid & lane_next_pair) : (partial | |beat_lane_valid);
    end
  end

  // Write the finished pair to both macros
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      write_valid <= 1'b0;
      write_wide <= 1'b0;
    end else begin
      write_valid <= pair_complete;
      write_wide <= pair_complete && is_wide(beat_type);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_complete) begin
      write_address <= {block_position(beat_type, beat_first_index[11:6]), beat_first_index[5:4]};
      for (int entry = 0; entry < 16; entry++) begin
        write_data[16*entry +: 16] <= pair_word[entry];
      end
    end
  end

  assign write_idle = !q_valid && !beat_valid && !write_valid && !partial;

endmodule
