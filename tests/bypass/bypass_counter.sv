// Bypassed merge counter
module jxl_bsd_bypass_counter (
  input logic       clk,
  input logic       clk_reset,
  input logic       bypass_merge,
  input logic       cost_valid,
  input logic [3:0] cost_type,
  input logic       region_done
);

  int tile = 0;
  int count = 0;
  bit square_pending = 1'b0;

  always @(posedge clk) begin
    if (clk_reset) begin
      if (count != 0 || square_pending) $display("BYPASS reset drops a tile after %0d bypassed merges", count);
      count = 0;
      square_pending = 1'b0;
    end else begin
      if (bypass_merge) count++;

      // Close the tile before taking a new cost, because the merge of the
      // previous region can end in the cycle that the 64x64 cost arrives
      if (region_done && square_pending) begin
        $display("BYPASS tile %0d: %0d bypassed merges", tile, count);
        tile++;
        count = 0;
        square_pending = 1'b0;
      end
      if (cost_valid && cost_type == 4'd9) square_pending = 1'b1;
    end
  end

  final $display("BYPASS %0d tiles", tile);

endmodule

bind jxl_bsd_merge jxl_bsd_bypass_counter u_bypass_counter (
  .clk(clk),
  .clk_reset(clk_reset),
  .bypass_merge(bypass_merge),
  .cost_valid(cost_valid),
  .cost_type(cost_type),
  .region_done(region_done)
);
