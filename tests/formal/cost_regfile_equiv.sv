// Cost register file mutant equivalence
module cost_regfile_equiv (
  input logic             clk,
  input logic             reset_in,
  input logic [3:0][5:0]  read_address_in,
  input logic [1:0]       write_enable_in,
  input logic [1:0][5:0]  write_address_in,
  input logic [19:0]      write_cost_in,
  input logic [1:0][3:0]  write_type_in
);

  localparam int MutatedEntry = 59;

  // Drive every input from a flop on the rising edge, as the merge unit does.
  // scan_en is held at 0, as in functional mode.
  logic             clk_reset;
  logic [3:0][5:0]  read_address;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [19:0]      write_cost;
  logic [1:0][3:0]  write_type;

  always_ff @(posedge clk) begin
    clk_reset <= reset_in;
    read_address <= read_address_in;
    write_enable <= write_enable_in;
    write_address <= write_address_in;
    write_cost <= write_cost_in;
    write_type <= write_type_in;
  end

  logic [3:0][19:0] gold_read_cost;
  logic [3:0]       gold_read_type;
  logic [64*4-1:0]  gold_type_map;
  logic [3:0][19:0] mutant_read_cost;
  logic [3:0]       mutant_read_type;
  logic [64*4-1:0]  mutant_type_map;

  jxl_bsd_cost_regfile gold (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .read_address(read_address),
    .read_cost(gold_read_cost),
    .read_type(gold_read_type),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_cost(write_cost),
    .write_type(write_type),
    .type_map(gold_type_map)
  );

  jxl_bsd_cost_regfile_mutant mutant (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(1'b0),
    .read_address(read_address),
    .read_cost(mutant_read_cost),
    .read_type(mutant_read_type),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_cost(write_cost),
    .write_type(write_type),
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
      assert (mutant_read_cost == gold_read_cost);
      assert (mutant_read_type == gold_read_type);
      assert (mutant_type_map == gold_type_map);
    end
  end

endmodule
