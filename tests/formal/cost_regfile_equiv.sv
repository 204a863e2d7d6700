// Cost register file mutant equivalence
module cost_regfile_equiv (
  input logic             clk,
  input logic             reset_in,
  input logic [3:0][5:0]  read_address_in,
  input logic [1:0]       write_enable_in,
  input logic [1:0][5:0]  write_address_in,
  input logic [1:0][23:0] write_data_in
);

  localparam int MutatedEntry = 59;

  // Drive every input from a flop on the rising edge, as the merge unit does.
  // scan_en is held at 0, as in functional mode.
  logic             clk_reset;
  logic [3:0][5:0]  read_address;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][23:0] write_data;

  always_ff @(posedge clk) begin
    clk_reset <= reset_in;
    read_address <= read_address_in;
    write_enable <= write_enable_in;
    write_address <= write_address_in;
    write_data <= write_data_in;
  end

  logic [3:0][23:0] gold_read_data;
  logic [64*4-1:0]  gold_type_map;
  logic [3:0][23:0] mutant_read_data;
  logic [64*4-1:0]  mutant_type_map;

  jxl_bsd_cost_regfile gold (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .read_address(read_address),
    .read_data(gold_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .type_map(gold_type_map)
  );

  jxl_bsd_cost_regfile_mutant mutant (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .read_address(read_address),
    .read_data(mutant_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .type_map(mutant_type_map)
  );

  // Flag a cycle whose clock gate is open for the mutated entry
  logic entry_open;

  assign entry_open = clk_reset
                    || (write_enable[0] && (write_address[0] == 6'(MutatedEntry)))
                    || (write_enable[1] && (write_address[1] == 6'(MutatedEntry)));

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (reset_in);
  end

  // Compare the outputs at every instant, except in the low half of a cycle
  // that writes or resets the mutated entry, where the mutant already shows
  // the value that the unmutated file takes at the next rising edge.
  always_comb begin
    if (started && (clk || !entry_open)) begin
      assert (mutant_read_data == gold_read_data);
      assert (mutant_type_map == gold_type_map);
    end
  end

endmodule
