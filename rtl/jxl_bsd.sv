// Genipa-BSD top level
module jxl_bsd
  import jxl_bsd_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                coef_tvalid,
  output logic                coef_tready,
  input  logic [16*LANES-1:0] coef_tdata,
  input  logic [3:0]          coef_tuser,
  input  logic                coef_tlast,

  input  logic                qf_tvalid,
  output logic                qf_tready,
  input  logic [15:0]         qf_tdata,
  input  logic                qf_tlast,

  output logic                wc_tvalid,
  input  logic                wc_tready,
  output logic [127:0]        wc_tdata,
  output logic                wc_tlast,

  output logic                dec_tvalid,
  input  logic                dec_tready,
  output logic [31:0]         dec_tdata,
  output logic                dec_tlast,

  input  logic                pclk,
  input  logic                presetn,
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  input  logic [3:0]          pstrb,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]          scan_out
);

  // Resets
  logic clk_reset;
  logic pclk_reset;

  jxl_bsd_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .reset_n_raw (rst_n),
    .reset       (clk_reset)
  );

  jxl_bsd_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_n_raw (presetn),
    .reset       (pclk_reset)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Control signals
  logic        layer_start;
  logic        layer_touched;
  logic [3:0]  layer_type;
  logic        layer_end;
  logic        tuser_error;
  logic        tlast_error;
  logic        qf_tlast_error;
  logic        prefetch;
  logic        steps_ready;
  logic        region_done;
  logic        copy_idle;
  logic        write_idle;
  logic        drain_done;
  logic        best_is_x;
  logic        rotate;
  logic        walker_busy;
  logic        tile_done;
  logic        next_bank_full;
  logic        tile_begin;
  logic        commit_pending;
  logic        commit_apply;

  // Active tables
  logic [12*8-1:0] rate_table;
  logic [10*8-1:0] weight_table;
  logic [10*8-1:0] bias_table;

  // Beat at the lane inputs
  logic                beat_valid;
  logic [16*LANES-1:0] beat_coef;
  logic [3:0]          beat_type;
  logic                beat_end;
  logic [LANES-1:0]    beat_next_lanes;
  logic [16*LANES-1:0] lane_step;
  logic [7:0]          lane_weight;

  // Beat aligned with the lane outputs
  logic                late_valid;
  logic [LANES-1:0]    late_lane_valid;
  logic [3:0]          late_type;
  logic [11:0]         late_first_index;
  logic                late_end;
  logic [2:0]          late_end_lane;
  logic [5:0]          late_anchor;
  logic [7:0]          region_bias;

  // Lane outputs
  logic [LANES-1:0]      lane_out_valid;
  logic [12*LANES-1:0]   lane_q;
  logic [8*LANES-1:0]    lane_rate;
  logic [22*LANES-1:0]   lane_dist;

  // Region costs and copy jobs
  logic        cost_valid;
  logic [19:0] cost;
  logic [3:0]  cost_type;
  logic [5:0]  cost_anchor;
  logic        job_valid;
  logic        job_ready;
  logic        job_source;
  logic        job_target;
  logic [5:0]  job_start;
  logic [6:0]  job_count;
  logic [64*4-1:0] type_map;

  // Field buffer ports
  logic [5:0]  lane_step_address;
  logic [15:0] lane_step_data;
  logic [5:0]  walker_step_address;
  logic [15:0] walker_step_data;

  // APB crossing
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [7:0]  request_data;
  logic        request_strobe;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        domain_reset;

  // Coefficient input
  jxl_bsd_coef_input #(
    .LANES (LANES)
  ) u_coef_input (
    .clk              (clk),
    .clk_reset        (clk_reset),
    .coef_tvalid      (coef_tvalid),
    .coef_tready      (coef_tready),
    .coef_tdata       (coef_tdata),
    .coef_tuser       (coef_tuser),
    .coef_tlast       (coef_tlast),
    .layer_start      (layer_start),
    .layer_type       (layer_type),
    .layer_end        (layer_end),
    .layer_touched    (layer_touched),
    .tuser_error      (tuser_error),
    .tlast_error      (tlast_error),
    .beat_valid       (beat_valid),
    .beat_coef        (beat_coef),
    .beat_type        (beat_type),
    .beat_end         (beat_end),
    .beat_next_lanes  (beat_next_lanes),
    .late_valid       (late_valid),
    .late_lane_valid  (late_lane_valid),
    .late_type        (late_type),
    .late_first_index (late_first_index),
    .late_end         (late_end),
    .late_end_lane    (late_end_lane),
    .late_anchor      (late_anchor)
  );

  // Steps for the lanes
  jxl_bsd_step_fetch #(
    .LANES (LANES)
  ) u_step_fetch (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .prefetch        (prefetch),
    .steps_ready     (steps_ready),
    .beat_valid      (beat_valid),
    .beat_end        (beat_end),
    .beat_next_lanes (beat_next_lanes),
    .step_address    (lane_step_address),
    .step_data       (lane_step_data),
    .lane_step       (lane_step)
  );

  // Table entries of the layer in flight
  always_comb begin
    lane_weight = weight_table[7:0];
    region_bias = bias_table[7:0];
    for (int t = 1; t < 10; t++) begin
      if (beat_type == 4'(t))
        lane_weight = weight_table[8*t +: 8];
      if (late_type == 4'(t))
        region_bias = bias_table[8*t +: 8];
    end
  end

  // Quantization lanes
  for (genvar j = 0; j < LANES; j++) begin : lanes
    jxl_bsd_lane u_lane (
      .clk        (clk),
      .clk_reset  (clk_reset),
      .in_valid   (beat_valid),
      .in_coef    (beat_coef[16*j +: 16]),
      .in_step    (lane_step[16*j +: 16]),
      .in_weight  (lane_weight),
      .rate_table (rate_table),
      .out_valid  (lane_out_valid[j]),
      .out_q      (lane_q[12*j +: 12]),
      .out_rate   (lane_rate[8*j +: 8]),
      .out_dist   (lane_dist[22*j +: 22])
    );
  end

  // Region costs
  jxl_bsd_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .in_valid      (late_valid),
    .in_lane_valid (late_lane_valid),
    .in_rate       (lane_rate),
    .in_dist       (lane_dist),
    .in_end        (late_end),
    .in_end_lane   (late_end_lane),
    .in_type       (late_type),
    .in_anchor     (late_anchor),
    .in_bias       (region_bias),
    .out_valid     (cost_valid),
    .out_cost      (cost),
    .out_type      (cost_type),
    .out_anchor    (cost_anchor)
  );

  // Decisions
  jxl_bsd_merge u_merge (
    .clk         (clk),
    .clk_reset   (clk_reset),
    .scan_en     (scan_en),
    .cost_valid  (cost_valid),
    .cost        (cost),
    .cost_type   (cost_type),
    .cost_anchor (cost_anchor),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_source  (job_source),
    .job_target  (job_target),
    .job_start   (job_start),
    .job_count   (job_count),
    .region_done (region_done),
    .type_map    (type_map)
  );

  // Tile buffers, copies and drain
  jxl_bsd_tile_buffers #(
    .LANES (LANES)
  ) u_tile_buffers (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .best_is_x     (best_is_x),
    .q_valid       (late_valid),
    .q_lane_valid  (late_lane_valid),
    .q_data        (lane_q),
    .q_type        (late_type),
    .q_first_index (late_first_index),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_source    (job_source),
    .job_target    (job_target),
    .job_start     (job_start),
    .job_count     (job_count),
    .copy_idle     (copy_idle),
    .write_idle    (write_idle),
    .drain_start   (rotate),
    .type_map      (type_map),
    .drain_done    (drain_done),
    .wc_tvalid     (wc_tvalid),
    .wc_tready     (wc_tready),
    .wc_tdata      (wc_tdata),
    .wc_tlast      (wc_tlast)
  );

  // Quantization field
  jxl_bsd_field_buffer u_field_buffer (
    .clk                 (clk),
    .clk_reset           (clk_reset),
    .scan_en             (scan_en),
    .qf_tvalid           (qf_tvalid),
    .qf_tready           (qf_tready),
    .qf_tdata            (qf_tdata),
    .qf_tlast            (qf_tlast),
    .qf_tlast_error      (qf_tlast_error),
    .next_bank_full      (next_bank_full),
    .tile_begin          (tile_begin),
    .rotate              (rotate),
    .walker_done         (tile_done),
    .lane_step_address   (lane_step_address),
    .lane_step_data      (lane_step_data),
    .walker_step_address (walker_step_address),
    .walker_step_data    (walker_step_data)
  );

  // Decision walker
  jxl_bsd_walker u_walker (
    .clk          (clk),
    .clk_reset    (clk_reset),
    .start        (rotate),
    .type_map     (type_map),
    .step_address (walker_step_address),
    .step_data    (walker_step_data),
    .dec_tvalid   (dec_tvalid),
    .dec_tready   (dec_tready),
    .dec_tdata    (dec_tdata),
    .dec_tlast    (dec_tlast),
    .busy         (walker_busy),
    .tile_done    (tile_done)
  );

  // Layer and tile sequencing
  jxl_bsd_tile_control u_tile_control (
    .clk            (clk),
    .clk_reset      (clk_reset),
    .layer_start    (layer_start),
    .layer_type     (layer_type),
    .layer_end      (layer_end),
    .layer_touched  (layer_touched),
    .prefetch       (prefetch),
    .steps_ready    (steps_ready),
    .region_done    (region_done),
    .copy_idle      (copy_idle),
    .write_idle     (write_idle),
    .drain_done     (drain_done),
    .best_is_x      (best_is_x),
    .walker_busy    (walker_busy),
    .rotate         (rotate),
    .next_bank_full (next_bank_full),
    .tile_begin     (tile_begin),
    .commit_pending (commit_pending),
    .commit_apply   (commit_apply)
  );

  // APB bridge
  jxl_bsd_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .pclk_reset      (pclk_reset),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .pstrb           (pstrb),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .domain_reset    (domain_reset)
  );

  // Registers and tables
  jxl_bsd_registers u_registers (
    .clk             (clk),
    .clk_reset       (clk_reset),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .domain_reset    (domain_reset),
    .commit_apply    (commit_apply),
    .tuser_error     (tuser_error),
    .tlast_error     (tlast_error),
    .qf_tlast_error  (qf_tlast_error),
    .tile_done       (tile_done),
    .rate_table      (rate_table),
    .weight_table    (weight_table),
    .bias_table      (bias_table),
    .commit_pending  (commit_pending)
  );

  // Check the lane latency against the beat delay line
  always_ff @(posedge clk) begin
    if (!clk_reset) begin
      assert (lane_out_valid == {LANES{late_valid}})
        else $error("lane outputs out of step with the beat delay line");
    end
  end

endmodule
