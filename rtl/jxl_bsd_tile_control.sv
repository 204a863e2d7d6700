// Layer and tile sequencing
module jxl_bsd_tile_control
  import jxl_bsd_pkg::*;
(
  input  logic       clk,
  input  logic       clk_reset,

  output logic       layer_start,
  output logic [3:0] layer_type,
  input  logic       layer_end,
  input  logic       layer_touched,

  output logic       prefetch,
  input  logic       steps_ready,

  input  logic       region_done,
  input  logic       copy_idle,
  input  logic       write_idle,
  input  logic       drain_done,
  output logic       best_is_x,

  input  logic       walker_busy,
  output logic       rotate,

  input  logic       next_bank_full,
  output logic       tile_begin,

  input  logic       commit_pending,
  output logic       commit_apply
);

  typedef enum logic [3:0] {
    STATE_BETWEEN,
    STATE_BEGIN,
    STATE_SETTLE,
    STATE_PREFETCH,
    STATE_LOAD,
    STATE_OPEN,
    STATE_STREAM,
    STATE_GAP,
    STATE_ROTATE
  } state_t;

  state_t state;

  // Count the merged regions of the layer
  logic [6:0] regions_merged;
  logic       regions_complete;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      regions_merged <= '0;
      regions_complete <= 1'b0;
    end else begin
      if (state == STATE_OPEN)
        regions_merged <= '0;
      else if (region_done)
        regions_merged <= regions_merged + 7'd1;
      regions_complete <= (state != STATE_OPEN) & (regions_merged == layer_regions(layer_type));
    end
  end

  // Decide when the layer gap ends
  logic gap_clear;

  assign gap_clear = regions_complete
                   & copy_idle
                   & write_idle
                   & steps_ready
                   & (drain_done | (layer_type != 4'd0))
                   & (~walker_busy | (layer_type != 4'(LAST_TYPE)));

  // Sequence
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state <= STATE_BETWEEN;
      layer_type <= 4'd0;
      best_is_x <= 1'b1;
    end else begin
      case (state)
        STATE_BETWEEN: begin
          if (next_bank_full)
            state <= STATE_BEGIN;
        end
        STATE_BEGIN:
          state <= STATE_SETTLE;
        STATE_SETTLE:
          state <= STATE_PREFETCH;
        STATE_PREFETCH:
          state <= STATE_LOAD;
        STATE_LOAD: begin
          if (steps_ready)
            state <= STATE_OPEN;
        end
        STATE_OPEN:
          state <= STATE_STREAM;
        STATE_STREAM: begin
          if (layer_end)
            state <= STATE_GAP;
        end
        STATE_GAP: begin
          if (gap_clear) begin
            if (layer_type == 4'(LAST_TYPE)) begin
              state <= STATE_ROTATE;
              layer_type <= 4'd0;
              best_is_x <= ~best_is_x;
            end else begin
              state <= STATE_OPEN;
              layer_type <= layer_type + 4'd1;
            end
          end
        end
        STATE_ROTATE:
          state <= STATE_BETWEEN;
        default:
          state <= STATE_BETWEEN;
      endcase
    end
  end

  // Apply a pending commit from the point between tiles until the tile's first beat is registered.
  // The lanes read the tables only from the registered beat on, so a beat that moves on the
  // edge that applies the commit is priced with the new tables.
  logic tile_untouched;

  assign tile_untouched = (layer_type == 4'd0)
                        & ((state == STATE_BETWEEN)
                         | (state == STATE_BEGIN)
                         | (state == STATE_SETTLE)
                         | (state == STATE_PREFETCH)
                         | (state == STATE_LOAD)
                         | (state == STATE_OPEN)
                         | ((state == STATE_STREAM) & ~layer_touched));
  assign commit_apply = commit_pending & tile_untouched;
  assign tile_begin = (state == STATE_BEGIN);
  assign prefetch = (state == STATE_PREFETCH);
  assign layer_start = (state == STATE_OPEN);
  assign rotate = (state == STATE_ROTATE);

  // Check the layer bookkeeping
  always_ff @(posedge clk) begin
    if (!clk_reset) begin
      assert (!layer_end || state == STATE_STREAM)
        else $error("layer ended outside a stream");
      assert (!region_done || regions_merged < layer_regions(layer_type))
        else $error("more regions merged than the layer holds");
    end
  end

endmodule
