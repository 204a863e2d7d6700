// Coefficient stream input
module jxl_bsd_coef_input
  import jxl_bsd_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                clk_reset,

  input  logic                coef_tvalid,
  output logic                coef_tready,
  input  logic [16*LANES-1:0] coef_tdata,
  input  logic [3:0]          coef_tuser,
  input  logic                coef_tlast,

  input  logic                layer_start,
  input  logic [3:0]          layer_type,
  output logic                layer_end,
  output logic                layer_touched,
  output logic                tuser_error,
  output logic                tlast_error,

  output logic                beat_valid,
  output logic [16*LANES-1:0] beat_coef,
  output logic [3:0]          beat_type,
  output logic                beat_end,
  output logic [LANES-1:0]    beat_next_lanes,

  output logic                late_valid,
  output logic [LANES-1:0]    late_lane_valid,
  output logic [3:0]          late_type,
  output logic [11:0]         late_first_index,
  output logic                late_end,
  output logic [2:0]          late_end_lane,
  output logic [5:0]          late_anchor
);

  localparam int LAYER_SIZE = 4096;
  localparam int BEATS = (LAYER_SIZE + LANES - 1) / LANES;
  localparam logic [11:0] LAST_FIRST = 12'((BEATS - 1) * LANES);
  localparam logic [11:0] BEFORE_LAST_FIRST = 12'((BEATS - 2) * LANES);
  localparam int LAST_LANES = LAYER_SIZE - (BEATS - 1) * LANES;
  localparam logic [LANES-1:0] LAST_LANE_VALID = LANES'((1 << LAST_LANES) - 1);
  localparam int LATE_WIDTH = LANES + 4 + 12 + 1 + 3 + 6;

  // Register the stream before any logic
  logic                input_valid;
  logic                input_taken;
  logic [16*LANES-1:0] input_data;
  logic [3:0]          input_user;
  logic                input_last;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      input_valid <= 1'b0;
      input_taken <= 1'b0;
    end else begin
      input_valid <= coef_tvalid;
      input_taken <= coef_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= coef_tdata;
    input_user <= coef_tuser;
    input_last <= coef_tlast;
  end

  // Locate the registered beat in its layer and region
  logic        beat_in;
  logic [11:0] first_index;
  logic [5:0]  region;
  logic [5:0]  anchor;
  logic        last_beat;
  logic [11:0] region_mask;
  logic        region_end;

  assign beat_in = input_valid & input_taken;
  assign last_beat = (first_index == LAST_FIRST);
  assign region_mask = 12'(({6'd0, region_positions(layer_type)} << 6) - 13'd1);
  assign region_end = (first_index & region_mask) > (region_mask - 12'(LANES));
  assign layer_end = beat_in & last_beat;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      first_index <= '0;
      region <= '0;
      anchor <= '0;
    end else if (beat_in) begin
      if (last_beat) begin
        first_index <= '0;
        region <= '0;
        anchor <= '0;
      end else begin
        first_index <= first_index + 12'(LANES);
        if (region_end) begin
          region <= region + 6'd1;
          anchor <= region_anchor(layer_type, region + 6'd1);
        end
      end
    end
  end

  // Drop ready whenever the beat that could move next may be the last of the layer
  logic layer_open;
  logic last_may_move;
  logic ready_next;

  assign last_may_move = coef_tready
                       & (beat_in ? (first_index == BEFORE_LAST_FIRST) : last_beat);
  assign ready_next = (layer_open | layer_start) & ~layer_end & ~last_may_move;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      layer_open <= 1'b0;
      coef_tready <= 1'b0;
    end else begin
      layer_open <= layer_start | (layer_open & ~layer_end);
      coef_tready <= ready_next;
    end
  end

  // Note whether any beat of the open layer has moved
  logic beat_seen;

  always_ff @(posedge clk) begin
    if (clk_reset)
      beat_seen <= 1'b0;
    else if (layer_start)
      beat_seen <= 1'b0;
    else if (beat_in)
      beat_seen <= 1'b1;
  end

  assign layer_touched = beat_seen | beat_in;

  // Check the sideband signals
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      tuser_error <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      tuser_error <= beat_in & (input_user != layer_type);
      tlast_error <= beat_in & (input_last != last_beat);
    end
  end

  // Present the beat to the lanes
  logic [LANES-1:0] beat_lane_valid;
  logic [2:0]       beat_end_lane;
  logic [11:0]      beat_first_index;
  logic [5:0]       beat_anchor;
  logic [2:0]       end_lane;
  logic [LANES-1:0] next_lanes;

  assign end_lane = ~first_index[2:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      next_lanes[lane] = region_end & (3'(lane) > end_lane);
  end

  always_ff @(posedge clk) begin
    if (clk_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_in;
  end

  always_ff @(posedge clk) begin
    beat_coef <= input_data;
    beat_lane_valid <= last_beat ? LAST_LANE_VALID : '1;
    beat_type <= layer_type;
    beat_end <= beat_in & region_end;
    beat_end_lane <= end_lane;
    beat_next_lanes <= next_lanes;
    beat_first_index <= first_index;
    beat_anchor <= anchor;
  end

  // Delay the beat to meet the lane outputs
  logic [LANE_LATENCY-1:0] late_valid_pipe;
  logic [LATE_WIDTH-1:0]   late_pipe [LANE_LATENCY];

  always_ff @(posedge clk) begin
    if (clk_reset)
      late_valid_pipe <= '0;
    else
      late_valid_pipe <= {late_valid_pipe[LANE_LATENCY-2:0], beat_valid};
  end

  always_ff @(posedge clk) begin
    late_pipe[0] <= {beat_lane_valid, beat_type, beat_first_index, beat_end, beat_end_lane,
                     beat_anchor};
    for (int stage = 1; stage < LANE_LATENCY; stage++)
      late_pipe[stage] <= late_pipe[stage-1];
  end

  assign late_valid = late_valid_pipe[LANE_LATENCY-1];
  assign {late_lane_valid, late_type, late_first_index, late_end, late_end_lane,
          late_anchor} = late_pipe[LANE_LATENCY-1];

  // Accept beats only inside an open layer
  always_ff @(posedge clk) begin
    if (!clk_reset) begin
      assert (!beat_in || layer_open)
        else $error("coefficient beat accepted outside a layer");
      assert (!(layer_start && layer_open))
        else $error("layer started while the previous one is open");
    end
  end

endmodule
