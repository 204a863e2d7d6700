// Tile buffer macro access counter
module jxl_bsd_macro_counter (
  input logic       clk,
  input logic       clk_reset,
  input logic       drain_start,
  input logic       best_is_x,
  input logic [5:0] enable,
  input logic [5:0] write,
  input logic       incoming_read,
  input logic       x_copy_read,
  input logic       y_copy_read,
  input logic       drain_read,
  input logic       drain_macro
);

  localparam int TILES = 64;
  localparam int MACROS = 6;
  localparam string NAMES [MACROS] = '{"i_0", "i_1", "x_0", "x_1", "y_0", "y_1"};

  int tile = 0;
  bit started = 1'b0;
  bit best_x [TILES];
  int writes [TILES][MACROS];
  int copy_reads [TILES][MACROS];
  int drain_reads [TILES][MACROS];
  int idle_reads [TILES][MACROS];

  // Purpose of a read, by macro
  function automatic bit copy_purpose(int macro);
    case (macro)
      0, 1: return incoming_read;
      2, 3: return x_copy_read;
      default: return y_copy_read;
    endcase
  endfunction

  function automatic bit drain_purpose(int macro);
    if (macro < 2 || !drain_read || drain_macro != 1'(macro % 2)) return 1'b0;
    return (macro < 4) == !best_is_x;
  endfunction

  always @(posedge clk) begin
    if (clk_reset) begin
      if (started) $display("MACRO reset drops tile %0d", tile);
      tile = 0;
      started = 1'b0;
    end else begin
      if (drain_start) tile++;
      if (tile >= TILES) $fatal(1, "MACRO more than %0d tiles", TILES);
      if (!drain_start) best_x[tile] = best_is_x;

      // Take a drain read for the tile before, every other access for the current one
      for (int macro = 0; macro < MACROS; macro++) begin
        if (enable[macro]) begin
          started = 1'b1;
          if (write[macro]) begin
            writes[tile][macro]++;
          end else if (copy_purpose(macro)) begin
            copy_reads[tile][macro]++;
          end else if (drain_purpose(macro) && tile > 0) begin
            drain_reads[tile - 1][macro]++;
          end else begin
            idle_reads[tile][macro]++;
          end
        end
      end
    end
  end

  final begin
    for (int index = 0; index < tile; index++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        string role;
        if (macro < 2) role = "incoming";
        else role = ((macro < 4) == best_x[index]) ? "best" : "draining";
        $display("MACRO tile %0d %s %s writes %0d reads %0d copy %0d drain %0d idle %0d",
                 index, NAMES[macro], role, writes[index][macro],
                 copy_reads[index][macro] + drain_reads[index][macro] + idle_reads[index][macro],
                 copy_reads[index][macro], drain_reads[index][macro], idle_reads[index][macro]);
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      if (writes[tile][macro] + copy_reads[tile][macro] + idle_reads[tile][macro] != 0)
        $display("MACRO %s accessed after the last tile", NAMES[macro]);
    end
    $display("MACRO %0d tiles", tile);
  end

endmodule

bind jxl_bsd_tile_buffers jxl_bsd_macro_counter u_macro_counter (
  .clk          (clk),
  .clk_reset    (clk_reset),
  .drain_start  (drain_start),
  .best_is_x    (best_is_x),
  .enable       ({u_ram_y_1.enable, u_ram_y_0.enable, u_ram_x_1.enable, u_ram_x_0.enable,
                  u_ram_i_1.enable, u_ram_i_0.enable}),
  .write        ({u_ram_y_1.write, u_ram_y_0.write, u_ram_x_1.write, u_ram_x_0.write,
                  u_ram_i_1.write, u_ram_i_0.write}),
  .incoming_read(incoming_read),
  .x_copy_read  (x_copy_read),
  .y_copy_read  (y_copy_read),
  .drain_read   (drain_read),
  .drain_macro  (drain_macro)
);
