// Rebuilt field buffer equivalence
module field_buffer_rebuilt_equiv (
  input logic        clk,
  input logic        reset_in,
  input logic        qf_tvalid_in,
  input logic [15:0] qf_tdata_in,
  input logic        qf_tlast_in,
  input logic        tile_begin_in,
  input logic        rotate_in,
  input logic        walker_done_in,
  input logic [5:0]  lane_step_address_in,
  input logic [5:0]  walker_step_address_in
);

  // Drive every input from a flop on the rising edge, as the block's own
  // logic and the stream ports do. scan_en is held at 0, as in functional mode.
  logic        clk_reset;
  logic        qf_tvalid;
  logic [15:0] qf_tdata;
  logic        qf_tlast;
  logic        tile_begin;
  logic        rotate;
  logic        walker_done;
  logic [5:0]  lane_step_address;
  logic [5:0]  walker_step_address;

  always_ff @(posedge clk) begin
    clk_reset <= reset_in;
    qf_tvalid <= qf_tvalid_in;
    qf_tdata <= qf_tdata_in;
    qf_tlast <= qf_tlast_in;
    tile_begin <= tile_begin_in;
    rotate <= rotate_in;
    walker_done <= walker_done_in;
    lane_step_address <= lane_step_address_in;
    walker_step_address <= walker_step_address_in;
  end

  logic        release_qf_tready;
  logic        release_qf_tlast_error;
  logic        release_next_bank_full;
  logic [15:0] release_lane_step_data;
  logic [15:0] release_walker_step_data;
  logic        rebuilt_qf_tready;
  logic        rebuilt_qf_tlast_error;
  logic        rebuilt_next_bank_full;
  logic [15:0] rebuilt_lane_step_data;
  logic [15:0] rebuilt_walker_step_data;

  jxl_bsd_field_buffer_r1 release_buffer (
    .clk(clk),
    .clk_reset(clk_reset),
    .qf_tvalid(qf_tvalid),
    .qf_tready(release_qf_tready),
    .qf_tdata(qf_tdata),
    .qf_tlast(qf_tlast),
    .qf_tlast_error(release_qf_tlast_error),
    .next_bank_full(release_next_bank_full),
    .tile_begin(tile_begin),
    .rotate(rotate),
    .walker_done(walker_done),
    .lane_step_address(lane_step_address),
    .lane_step_data(release_lane_step_data),
    .walker_step_address(walker_step_address),
    .walker_step_data(release_walker_step_data)
  );

  // The script renames the rebuilt copy, mutated or not
  jxl_bsd_field_buffer_mutant rebuilt_buffer (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .qf_tvalid(qf_tvalid),
    .qf_tready(rebuilt_qf_tready),
    .qf_tdata(qf_tdata),
    .qf_tlast(qf_tlast),
    .qf_tlast_error(rebuilt_qf_tlast_error),
    .next_bank_full(rebuilt_next_bank_full),
    .tile_begin(tile_begin),
    .rotate(rotate),
    .walker_done(walker_done),
    .lane_step_address(lane_step_address),
    .lane_step_data(rebuilt_lane_step_data),
    .walker_step_address(walker_step_address),
    .walker_step_data(rebuilt_walker_step_data)
  );

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset_in);
  end

  // Compare every output at every instant
  always_comb begin
    if (started) begin
      assert (rebuilt_qf_tready == release_qf_tready);
      assert (rebuilt_qf_tlast_error == release_qf_tlast_error);
      assert (rebuilt_next_bank_full == release_next_bank_full);
      assert (rebuilt_lane_step_data == release_lane_step_data);
      assert (rebuilt_walker_step_data == release_walker_step_data);
    end
  end

endmodule
