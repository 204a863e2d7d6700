// Field buffer mutant equivalence
module field_buffer_equiv (
  input logic        clk,
  input logic        clk_reset,
  input logic        qf_tvalid,
  input logic [15:0] qf_tdata,
  input logic        qf_tlast,
  input logic        tile_begin,
  input logic        rotate,
  input logic        walker_done,
  input logic [5:0]  lane_step_address,
  input logic [5:0]  walker_step_address
);

  logic        gold_qf_tready;
  logic        gold_qf_tlast_error;
  logic        gold_next_bank_full;
  logic [15:0] gold_lane_step_data;
  logic [15:0] gold_walker_step_data;
  logic        mutant_qf_tready;
  logic        mutant_qf_tlast_error;
  logic        mutant_next_bank_full;
  logic [15:0] mutant_lane_step_data;
  logic [15:0] mutant_walker_step_data;

  jxl_bsd_field_buffer gold (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .qf_tvalid(qf_tvalid),
    .qf_tready(gold_qf_tready),
    .qf_tdata(qf_tdata),
    .qf_tlast(qf_tlast),
    .qf_tlast_error(gold_qf_tlast_error),
    .next_bank_full(gold_next_bank_full),
    .tile_begin(tile_begin),
    .rotate(rotate),
    .walker_done(walker_done),
    .lane_step_address(lane_step_address),
    .lane_step_data(gold_lane_step_data),
    .walker_step_address(walker_step_address),
    .walker_step_data(gold_walker_step_data)
  );

  jxl_bsd_field_buffer_mutant mutant (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .qf_tvalid(qf_tvalid),
    .qf_tready(mutant_qf_tready),
    .qf_tdata(qf_tdata),
    .qf_tlast(qf_tlast),
    .qf_tlast_error(mutant_qf_tlast_error),
    .next_bank_full(mutant_next_bank_full),
    .tile_begin(tile_begin),
    .rotate(rotate),
    .walker_done(walker_done),
    .lane_step_address(lane_step_address),
    .lane_step_data(mutant_lane_step_data),
    .walker_step_address(walker_step_address),
    .walker_step_data(mutant_walker_step_data)
  );

  // Track the tile and walker hand-overs
  logic lanes_busy;
  logic walker_pending;

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      lanes_busy <= 1'b0;
      walker_pending <= 1'b0;
    end else begin
      if (tile_begin) lanes_busy <= 1'b1;
      if (rotate) lanes_busy <= 1'b0;
      if (rotate) walker_pending <= 1'b1;
      if (walker_done) walker_pending <= 1'b0;
    end
  end

  // Constrain the hand-overs as the tile control and the walker make them.
  // A tile begins from the gap state only on a full bank, and rotates once
  // its lanes are done and the walker is idle. The walker signals done
  // exactly once for each rotate, never in the cycle of a rotate.
  always_comb begin
    if (!clk_reset) begin
      assume (!tile_begin || (!lanes_busy && gold_next_bank_full));
      assume (!rotate || (lanes_busy && !walker_pending && !tile_begin));
      assume (!walker_done || (walker_pending && !rotate));
    end
  end

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (clk_reset);
  end

  // Compare every output in every cycle
  always_comb begin
    if (started) begin
      assert (mutant_qf_tready == gold_qf_tready);
      assert (mutant_qf_tlast_error == gold_qf_tlast_error);
      assert (mutant_next_bank_full == gold_next_bank_full);
      assert (mutant_lane_step_data == gold_lane_step_data);
      assert (mutant_walker_step_data == gold_walker_step_data);
    end
  end

endmodule
