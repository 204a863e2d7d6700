// Module jxl_bsd_merge of commit 2be525f, renamed jxl_bsd_merge_r1.
// Made by scripts/make_merge_reference.sh, which takes
// 'git show 2be525f:rtl/jxl_bsd_merge.sv', renames the module and
// instantiates jxl_bsd_cost_regfile_r1 in place of jxl_bsd_cost_regfile.

// Tiling merge unit
module jxl_bsd_merge_r1
  import jxl_bsd_pkg::*;
(
  input  logic            clk,
  input  logic            clk_reset,
  input  logic            scan_en,
  input  logic            cost_valid,
  input  logic [19:0]     cost,
  input  logic [3:0]      cost_type,
  input  logic [5:0]      cost_anchor,
  output logic            job_valid,
  input  logic            job_ready,
  output logic            job_source,
  output logic            job_target,
  output logic [5:0]      job_start,
  output logic [6:0]      job_count,
  output logic            region_done,
  output logic [64*4-1:0] type_map
);

  typedef logic [COST_W-1:0] cost_t;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    MERGE,
    WRITE,
    JOBS
  } state_t;

  // Kogge-Stone sum with its carry out
  function automatic logic [COST_W:0] prefix_add(input cost_t first, input cost_t second);
    cost_t generate_bits;
    cost_t propagate_bits;
    cost_t next_generate;
    cost_t next_propagate;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    for (int distance = 1; distance < COST_W; distance = distance * 2) begin
      next_generate = generate_bits | (propagate_bits & (generate_bits << distance));
      next_propagate = propagate_bits & ((propagate_bits << distance) | cost_t'((1 << distance) - 1));
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    prefix_add = {generate_bits[COST_W-1], first ^ second ^ (generate_bits << 1)};
  endfunction

  // Number of the 2N square within the layer
  function automatic logic [3:0] square_number(input logic level_8, input logic level_16,
                                               input logic [5:2] anchor);
    if (level_8) begin
      square_number = anchor[5:2];
    end else if (level_16) begin
      square_number = {2'b00, anchor[5:4]};
    end else begin
      square_number = 4'd0;
    end
  endfunction

  state_t     state;
  state_t     next_state;
  logic [2:0] step;

  // Incoming region
  // A second tall region is recorded at the anchor of its square.
  logic [5:0] capture_span;
  logic       capture_base;
  logic       capture_wide;
  logic       capture_tall;
  logic       capture_second;
  logic [5:0] square_anchor;

  assign capture_span = 6'(level_span(cost_type));
  assign capture_base = (cost_type == 4'd0);
  assign capture_wide = is_wide(cost_type);
  assign capture_tall = is_tall(cost_type);
  assign capture_second = capture_tall && ((cost_anchor & capture_span) != 6'd0);
  assign square_anchor = cost_anchor & ~(capture_second ? capture_span : 6'd0);

  cost_t           event_cost;
  logic [3:0]      event_type;
  logic [5:0]      event_anchor;
  logic [5:0]      span;
  logic            event_base;
  logic            event_wide;
  logic            event_first;
  logic            event_second;
  logic            event_square;
  logic [3:0][5:0] read_address;
  logic [3:0]      wide_square;
  logic [3:0]      wide_type;
  cost_t           tall_first;

  always_ff @(posedge clk) begin
    if (state == IDLE && cost_valid) begin
      event_cost <= cost;
      event_type <= cost_type;
      event_anchor <= square_anchor;
      span <= capture_span;
      event_base <= capture_base;
      event_wide <= capture_wide;
      event_first <= capture_tall && !capture_second;
      event_second <= capture_second;
      event_square <= !capture_base && !capture_wide && !capture_tall;
      for (int port = 0; port < 4; port++) begin
        read_address[port] <= square_anchor | 6'(capture_span * port);
      end
      wide_square <= square_number(capture_span[0], capture_span[2], cost_anchor[5:2]);
    end
  end

  // Hold the first tall cost until its partner arrives
  always_ff @(posedge clk) begin
    if (state == IDLE && cost_valid && capture_tall && !capture_second) begin
      tall_first <= cost;
    end
  end

  assign wide_type = event_type - 4'd1;

  // Cost and type register file
  logic [3:0][23:0] read_data;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][23:0] write_data;

  jxl_bsd_cost_regfile_r1 u_regfile (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(scan_en),
    .read_address(read_address),
    .read_data(read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .type_map(type_map)
  );

  // Wide costs of the current level
  logic        store_write;
  logic        store_half;
  logic [4:0]  store_slot;
  cost_t       wide_value [32];

  assign store_write = (state == WRITE) && event_wide;
  assign store_half = span[0] ? event_anchor[1] : (span[2] ? event_anchor[3] : event_anchor[5]);
  assign store_slot = {square_number(span[0], span[2], event_anchor[5:2]), store_half};

  for (genvar slot = 0; slot < 32; slot++) begin : wide_store
    logic  gated_clk;
    cost_t value;

    jxl_bsd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(store_write && (store_slot == 5'(slot))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= event_cost;
    end

    assign wide_value[slot] = value;
  end

  // Read stage
  cost_t [3:0] quadrant_cost;
  logic [3:0]  anchor_type;
  cost_t [1:0] wide_cost;

  always_ff @(posedge clk) begin
    if (state == READ) begin
      for (int port = 0; port < 4; port++) begin
        quadrant_cost[port] <= cost_t'(read_data[port] >> 4);
      end
      anchor_type <= read_data[0][3:0];
      wide_cost[0] <= wide_value[{wide_square, 1'b0}];
      wide_cost[1] <= wide_value[{wide_square, 1'b1}];
    end
  end

  // Merge operands, loaded one cycle ahead of their merge
  // Steps of a rectangle decision: 0 g0, 1 g1, 2 PT, 3 h0, 4 h1, 5 B.
  cost_t base_operand;
  cost_t partner_operand;
  cost_t candidate_operand;
  logic  bypass;
  cost_t partition_tall;
  cost_t merge_result;

  always_ff @(posedge clk) begin
    if (state == READ) begin
      base_operand <= cost_t'(read_data[0] >> 4);
      partner_operand <= event_square ? '0 : cost_t'(read_data[2] >> 4);
      candidate_operand <= event_square ? event_cost : tall_first;
      bypass <= 1'b0;
    end else if (state == MERGE) begin
      case (step)
        3'd0: begin
          base_operand <= quadrant_cost[1];
          partner_operand <= quadrant_cost[3];
          candidate_operand <= event_cost;
          bypass <= 1'b0;
        end
        3'd1: begin
          partner_operand <= merge_result;
          candidate_operand <= COST_MAX;
          bypass <= 1'b1;
        end
        3'd2: begin
          base_operand <= quadrant_cost[0];
          partner_operand <= quadrant_cost[1];
          candidate_operand <= wide_cost[0];
          bypass <= 1'b0;
        end
        3'd3: begin
          base_operand <= quadrant_cost[2];
          partner_operand <= quadrant_cost[3];
          candidate_operand <= wide_cost[1];
          bypass <= 1'b0;
        end
        3'd4: begin
          partner_operand <= merge_result;
          candidate_operand <= partition_tall;
          bypass <= 1'b1;
        end
        default: begin
          bypass <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == MERGE && step == 3'd3) begin
      partition_tall <= merge_result;
    end
  end

  // Merge loop: bypass, saturating add, compare and select in one cycle
  // The compare takes K < A + P from the carry out of A + P + ~K, so it does
  // not wait for the sum.
  cost_t             merge_base;
  logic [COST_W:0]   pair_sum;
  logic              pair_overflow;
  cost_t             saved_bits;
  cost_t             carry_bits;
  logic [COST_W:0]   compare_sum;
  logic              candidate_below;
  logic              candidate_finite;
  logic              merge_win;
  cost_t             merge_next;

  assign merge_base = bypass ? merge_result : base_operand;
  assign pair_sum = prefix_add(merge_base, partner_operand);
  assign pair_overflow = pair_sum[COST_W];

  assign saved_bits = merge_base ^ partner_operand ^ ~candidate_operand;
  assign carry_bits = (merge_base & partner_operand) | (merge_base & ~candidate_operand) |
                      (partner_operand & ~candidate_operand);
  assign compare_sum = prefix_add(saved_bits, {carry_bits[COST_W-2:0], 1'b0});
  assign candidate_below = carry_bits[COST_W-1] || compare_sum[COST_W];

  // A candidate at the maximum never wins, even against an overflowed sum.
  assign candidate_finite = candidate_operand != COST_MAX;
  assign merge_win = candidate_below && candidate_finite;
  assign merge_next = merge_win ? candidate_operand : (pair_overflow ? COST_MAX : pair_sum[COST_W-1:0]);

  always_ff @(posedge clk) begin
    merge_result <= merge_next;
  end

  // Bypassed merges
  logic bypass_merge;

  assign bypass_merge = (state == MERGE) && bypass;

  cover property (@(posedge clk) disable iff (clk_reset) bypass_merge);

  // Winners of each step
  logic [1:0] wide_win;
  logic [1:0] tall_win;
  logic       square_win;
  logic       tall_taken;

  always_ff @(posedge clk) begin
    if (state == MERGE) begin
      if (event_square) begin
        square_win <= merge_win;
      end else begin
        case (step)
          3'd0: tall_win[0] <= merge_win;
          3'd1: tall_win[1] <= merge_win;
          3'd3: wide_win[0] <= merge_win;
          3'd4: wide_win[1] <= merge_win;
          3'd5: tall_taken <= merge_win;
          default: ;
        endcase
      end
    end
  end

  // Register file writes
  logic [3:0] decided_type;
  logic       second_win;

  assign second_win = tall_taken ? tall_win[1] : wide_win[1];

  always_comb begin
    if (tall_taken) begin
      decided_type = tall_win[0] ? event_type : anchor_type;
    end else begin
      decided_type = wide_win[0] ? wide_type : anchor_type;
    end
  end

  always_comb begin
    write_enable[0] = (state == WRITE) && (event_base || event_second || (event_square && square_win));
    write_address[0] = event_anchor;
    write_data[0] = event_second ? {merge_result, decided_type} : {event_cost, event_type};
    write_enable[1] = (state == WRITE) && event_second && second_win;
    write_address[1] = event_anchor | (tall_taken ? span : 6'({span, 1'b0}));
    write_data[1] = {20'd0, tall_taken ? event_type : wide_type};
  end

  // Copy jobs
  logic       job_second;
  logic       new_job_valid;
  logic       new_job_source;
  logic       new_job_target;
  logic [5:0] new_job_start;
  logic [6:0] new_job_count;
  logic       new_job_second;
  logic [1:0] winners;

  assign winners = tall_taken ? tall_win : wide_win;

  always_comb begin
    new_job_valid = 1'b1;
    new_job_source = 1'b0;
    new_job_target = 1'b0;
    new_job_start = event_anchor;
    new_job_count = 7'd1;
    new_job_second = 1'b0;
    if (event_wide) begin
      new_job_target = 1'b1;
      new_job_count = 7'({span, 1'b0});
    end else if (event_first) begin
      new_job_valid = 1'b0;
    end else if (event_square) begin
      new_job_valid = square_win;
      new_job_count = 7'({span, 2'b00});
    end else if (event_second) begin
      // A lone winning tall covers two separate quadrants, so it takes two jobs.
      new_job_valid = winners != 2'b00;
      new_job_source = !tall_taken;
      if (winners == 2'b11) begin
        new_job_count = 7'({span, 2'b00});
      end else if (tall_taken) begin
        new_job_start = winners[1] ? (event_anchor | span) : event_anchor;
        new_job_count = 7'(span);
        new_job_second = 1'b1;
      end else begin
        new_job_start = winners[1] ? (event_anchor | 6'({span, 1'b0})) : event_anchor;
        new_job_count = 7'({span, 1'b0});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      job_source <= new_job_source;
      job_target <= new_job_target;
      job_start <= new_job_start;
      job_count <= new_job_count;
    end else if (job_valid && job_ready && job_second) begin
      job_start <= job_start | 6'({span, 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      job_valid <= 1'b0;
      job_second <= 1'b0;
    end else if (state == WRITE) begin
      job_valid <= new_job_valid;
      job_second <= new_job_valid && new_job_second;
    end else if (job_valid && job_ready) begin
      job_valid <= job_second;
      job_second <= 1'b0;
    end
  end

  // Sequencer
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (cost_valid) begin
          if (capture_second || !(capture_base || capture_wide || capture_tall)) begin
            next_state = READ;
          end else begin
            next_state = WRITE;
          end
        end
      end
      READ: next_state = MERGE;
      MERGE: begin
        if (event_square || step == 3'd5) begin
          next_state = WRITE;
        end
      end
      WRITE: next_state = JOBS;
      JOBS: begin
        if (!job_valid || (job_ready && !job_second)) begin
          next_state = IDLE;
        end
      end
      default: next_state = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      state <= IDLE;
      step <= 3'd0;
      region_done <= 1'b0;
    end else begin
      state <= next_state;
      step <= (state == MERGE) ? step + 3'd1 : 3'd0;
      region_done <= (state != IDLE) && (next_state == IDLE);
    end
  end

  assert property (@(posedge clk) disable iff (clk_reset) !(cost_valid && state != IDLE))
    else $error("merge: cost arrived while busy");

  // Reads and writes of the register file never overlap.
  assert property (@(posedge clk) disable iff (clk_reset) !(state == READ && write_enable != 2'b00))
    else $error("merge: read with a write pending");

  assert property (@(posedge clk) disable iff (clk_reset) !(state == MERGE && step > 3'd5))
    else $error("merge: decision longer than six merges");

  assert property (@(posedge clk) disable iff (clk_reset)
    !(job_valid && ((7'(job_start) + job_count) > 7'd64)))
    else $error("merge: job beyond the tile");

endmodule
