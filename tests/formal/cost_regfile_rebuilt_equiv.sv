// Rebuilt cost register file against release 1.0
module cost_regfile_rebuilt_equiv (
  input logic             clk,
  input logic             reset_in,
  input logic             scan_en_in,
  input logic [3:0][5:0]  read_address_in,
  input logic [1:0]       write_enable_in,
  input logic [1:0][5:0]  write_address_in,
  input logic [1:0][23:0] write_data_in
);

  // Drive every input from a flop on the rising edge, as the merge unit does.
  // scan_en is left free because both files gate their clocks the same way.
  logic             clk_reset;
  logic             scan_en;
  logic [3:0][5:0]  read_address;
  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][23:0] write_data;

  always_ff @(posedge clk) begin
    clk_reset <= reset_in;
    scan_en <= scan_en_in;
    read_address <= read_address_in;
    write_enable <= write_enable_in;
    write_address <= write_address_in;
    write_data <= write_data_in;
  end

  logic [3:0][23:0] release_read_data;
  logic [64*4-1:0]  release_type_map;
  logic [3:0][23:0] rebuilt_read_data;
  logic [64*4-1:0]  rebuilt_type_map;

  jxl_bsd_cost_regfile_r1 release_file (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(scan_en),
    .read_address(read_address),
    .read_data(release_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .type_map(release_type_map)
  );

  jxl_bsd_cost_regfile rebuilt_file (
    .clk(clk),
    .clk_reset(clk_reset),
    .scan_en(scan_en),
    .read_address(read_address),
    .read_data(rebuilt_read_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .type_map(rebuilt_type_map)
  );

  // Compare the outputs at every instant, in both halves of the cycle.
  // No reset is assumed, because both files start from the same zero state.
  always_comb begin
    assert (rebuilt_read_data == release_read_data);
    assert (rebuilt_type_map == release_type_map);
  end

endmodule
