// Rebuilt register file against release 1.0, through the merge unit
module merge_rebuilt_equiv (
  input logic        clk,
  input logic        reset_in,
  input logic        scan_en_in,
  input logic        cost_valid_in,
  input logic [19:0] cost_in,
  input logic [3:0]  cost_type_in,
  input logic [5:0]  cost_anchor_in,
  input logic        job_ready_in
);

  // Drive every input from a flop on the rising edge, as the block does.
  // The inputs are otherwise free, so the proof also covers a cost that
  // arrives while the unit is busy.
  logic        clk_reset;
  logic        scan_en;
  logic        cost_valid;
  logic [19:0] cost;
  logic [3:0]  cost_type;
  logic [5:0]  cost_anchor;
  logic        job_ready;

  always_ff @(posedge clk) begin
    clk_reset <= reset_in;
    scan_en <= scan_en_in;
    cost_valid <= cost_valid_in;
    cost <= cost_in;
    cost_type <= cost_type_in;
    cost_anchor <= cost_anchor_in;
    job_ready <= job_ready_in;
  end

  // Outputs of the release unit
  logic            release_job_valid;
  logic            release_job_source;
  logic            release_job_target;
  logic [5:0]      release_job_start;
  logic [6:0]      release_job_count;
  logic            release_region_done;
  logic [64*4-1:0] release_type_map;

  jxl_bsd_merge_r1 release_merge (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(scan_en),
    .cost_valid(cost_valid),
    .cost(cost),
    .cost_type(cost_type),
    .cost_anchor(cost_anchor),
    .job_valid(release_job_valid),
    .job_ready(job_ready),
    .job_source(release_job_source),
    .job_target(release_job_target),
    .job_start(release_job_start),
    .job_count(release_job_count),
    .region_done(release_region_done),
    .type_map(release_type_map)
  );

  // Outputs of the rebuilt unit
  logic            rebuilt_job_valid;
  logic            rebuilt_job_source;
  logic            rebuilt_job_target;
  logic [5:0]      rebuilt_job_start;
  logic [6:0]      rebuilt_job_count;
  logic            rebuilt_region_done;
  logic [64*4-1:0] rebuilt_type_map;

  jxl_bsd_merge rebuilt_merge (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(scan_en),
    .cost_valid(cost_valid),
    .cost(cost),
    .cost_type(cost_type),
    .cost_anchor(cost_anchor),
    .job_valid(rebuilt_job_valid),
    .job_ready(job_ready),
    .job_source(rebuilt_job_source),
    .job_target(rebuilt_job_target),
    .job_start(rebuilt_job_start),
    .job_count(rebuilt_job_count),
    .region_done(rebuilt_region_done),
    .type_map(rebuilt_type_map)
  );

  // Compare every output at every instant, in both halves of the cycle.
  // No reset is assumed, because both units start from the same zero state.
  always_comb begin
    assert (rebuilt_job_valid == release_job_valid);
    assert (rebuilt_job_source == release_job_source);
    assert (rebuilt_job_target == release_job_target);
    assert (rebuilt_job_start == release_job_start);
    assert (rebuilt_job_count == release_job_count);
    assert (rebuilt_region_done == release_region_done);
    assert (rebuilt_type_map == release_type_map);
  end

endmodule
