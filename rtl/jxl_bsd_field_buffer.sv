// Quantization field banks
module jxl_bsd_field_buffer (
  input  logic        clk,
  input  logic        clk_reset,
  input  logic        scan_en,
  input  logic        qf_tvalid,
  output logic        qf_tready,
  input  logic [15:0] qf_tdata,
  input  logic        qf_tlast,
  output logic        qf_tlast_error,
  output logic        next_bank_full,
  input  logic        tile_begin,
  input  logic        rotate,
  input  logic        walker_done,
  input  logic [5:0]  lane_step_address,
  output logic [15:0] lane_step_data,
  input  logic [5:0]  walker_step_address,
  output logic [15:0] walker_step_data
);

  typedef enum logic [1:0] {
    FREE,
    FULL,
    LANES,
    WALKER
  } bank_state_t;

  logic            input_valid;
  logic            input_ready;
  logic [15:0]     input_data;
  logic            input_last;
  logic            step_moved;
  logic            bank_complete;
  logic            last_step_due;
  logic [5:0]      fill_count;
  logic            fill_bank;
  logic            use_bank;
  logic            lane_bank;
  logic            walker_bank;
  bank_state_t [1:0] bank_state;
  bank_state_t [1:0] bank_state_next;
  logic [15:0]     steps [2][64];
  logic            lane_select;
  logic [5:0]      lane_address;
  logic [63:0]     lane_hit;
  logic [15:0]     lane_read;
  logic            walker_select;
  logic [5:0]      walker_address;
  logic [63:0]     walker_hit;
  logic [15:0]     walker_read;

  // Register the field stream
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= qf_tvalid;
      input_ready <= qf_tready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= qf_tdata;
    input_last <= qf_tlast;
  end

  assign step_moved = input_valid & input_ready;
  assign bank_complete = step_moved && (fill_count == 6'd63);

  // The 64th step may be moving now, and it cannot be counted before the next edge
  assign last_step_due = step_moved ? (fill_count == 6'd62) : (fill_count == 6'd63);

  // Fill the bank in position order
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      fill_count <= '0;
      fill_bank <= 1'b0;
    end else if (step_moved) begin
      fill_count <= fill_count + 6'd1;
      if (bank_complete) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      qf_tlast_error <= 1'b0;
    end else begin
      qf_tlast_error <= step_moved && (input_last != (fill_count == 6'd63));
    end
  end

  // Gate the clock of each step word
  for (genvar bank = 0; bank < 2; bank++) begin : banks
    for (genvar position = 0; position < 64; position++) begin : words
      logic write;
      logic gated_clk;
      logic [15:0] value;

      assign write = step_moved && (fill_bank == 1'(bank)) && (fill_count == 6'(position));

      jxl_bsd_clock_gate u_clock_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= input_data;
      end

      assign steps[bank][position] = value;
    end
  end

  // Bank states
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_state_next[bank] = bank_state[bank];
      if (bank_complete && (fill_bank == 1'(bank))) begin
        bank_state_next[bank] = FULL;
      end
      if (tile_begin && (use_bank == 1'(bank))) begin
        bank_state_next[bank] = LANES;
      end
      if (rotate && (lane_bank == 1'(bank))) begin
        bank_state_next[bank] = WALKER;
      end
      if (walker_done && (walker_bank == 1'(bank))) begin
        bank_state_next[bank] = FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      bank_state[0] <= FREE;
      bank_state[1] <= FREE;
    end else begin
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      use_bank <= 1'b0;
      lane_bank <= 1'b0;
      walker_bank <= 1'b0;
    end else begin
      if (tile_begin) begin
        use_bank <= ~use_bank;
        lane_bank <= use_bank;
      end
      if (rotate) begin
        walker_bank <= lane_bank;
      end
    end
  end

  assign next_bank_full = (bank_state[use_bank] == FULL);

  // Ready for the next step
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      qf_tready <= 1'b0;
    end else if (bank_complete) begin
      qf_tready <= (bank_state_next[~fill_bank] == FREE);
    end else if (last_step_due && qf_tready) begin
      qf_tready <= 1'b0;
    end else begin
      qf_tready <= (bank_state_next[fill_bank] == FREE);
    end
  end

  // Lane port
  always_ff @(posedge clk) begin
    lane_address <= lane_step_address;
    lane_select <= tile_begin ? use_bank : lane_bank;
    lane_step_data <= lane_read;
  end

  // Walker port
  always_ff @(posedge clk) begin
    walker_address <= walker_step_address;
    walker_select <= rotate ? lane_bank : walker_bank;
    walker_step_data <= walker_read;
  end

  // Decode both read addresses
  for (genvar position = 0; position < 64; position++) begin : positions
    assign lane_hit[position] = (lane_address == 6'(position));
    assign walker_hit[position] = (walker_address == 6'(position));
  end

  // Select the addressed word of each port
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : read_bits
    logic [1:0][63:0] lane_terms;
    logic [1:0][63:0] walker_terms;

    for (genvar bank = 0; bank < 2; bank++) begin : banks
      for (genvar position = 0; position < 64; position++) begin : words
        assign lane_terms[bank][position] = lane_hit[position] && steps[bank][position][bit_index];
        assign walker_terms[bank][position] = walker_hit[position] && steps[bank][position][bit_index];
      end
    end

    assign lane_read[bit_index] = (lane_select && (|lane_terms[1])) || (!lane_select && (|lane_terms[0]));
    assign walker_read[bit_index] = (walker_select && (|walker_terms[1])) || (!walker_select && (|walker_terms[0]));
  end

  // Bank hand-over order
  assert property (@(posedge clk) disable iff (clk_reset) !tile_begin || (bank_state[use_bank] == FULL));
  assert property (@(posedge clk) disable iff (clk_reset) !rotate || (bank_state[lane_bank] == LANES));
  assert property (@(posedge clk) disable iff (clk_reset) !walker_done || (bank_state[walker_bank] == WALKER));
  assert property (@(posedge clk) disable iff (clk_reset) !step_moved || (bank_state[fill_bank] == FREE));

endmodule
