// Cost and type register file
module jxl_bsd_cost_regfile (
  input  logic             clk,
  input  logic             clk_reset,
  input  logic             scan_en,
  input  logic [3:0][5:0]  read_address,
  output logic [3:0][19:0] read_cost,
  output logic [3:0]       read_type,
  input  logic [1:0]       write_enable,
  input  logic [1:0][5:0]  write_address,
  input  logic [19:0]      write_cost,
  input  logic [1:0][3:0]  write_type,
  output logic [64*4-1:0]  type_map
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0][19:0] cost;
  logic [ENTRIES-1:0][3:0]  entry_type;

  // Clear both write types during reset
  // Every clock gate is open then, so an entry written by neither port
  // takes the type of port 1.
  logic [1:0][3:0] type_in;

  assign type_in[0] = clk_reset ? 4'd0 : write_type[0];
  assign type_in[1] = clk_reset ? 4'd0 : write_type[1];

  for (genvar index = 0; index < ENTRIES; index++) begin : entries
    logic port0_hit;
    logic port1_hit;
    logic gated_clk;

    assign port0_hit = write_enable[0] && (write_address[0] == 6'(index));
    assign port1_hit = write_enable[1] && (write_address[1] == 6'(index));

    // The clock also runs during reset so that the type field clears.
    jxl_bsd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(port0_hit || port1_hit || clk_reset),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    // Port 1 writes a type with a zero cost
    always_ff @(posedge gated_clk) begin
      cost[index] <= port0_hit ? write_cost : 20'd0;
      entry_type[index] <= port0_hit ? type_in[0] : type_in[1];
    end

    assign type_map[4*index +: 4] = entry_type[index];
  end

  // Bit columns of the entries
  logic [19:0][ENTRIES-1:0] cost_column;
  logic [3:0][ENTRIES-1:0]  type_column;

  for (genvar index = 0; index < ENTRIES; index++) begin : rows
    for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : cost_bits
      assign cost_column[bit_index][index] = cost[index][bit_index];
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : type_bits
      assign type_column[bit_index][index] = entry_type[index][bit_index];
    end
  end

  // Read ports
  for (genvar port = 0; port < 4; port++) begin : reads
    logic [ENTRIES-1:0] select;

    // Decode the address once for the whole port
    assign select = ENTRIES'(1) << read_address[port];

    // AND-OR each column with the one-hot select
    for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : bits
      assign read_cost[port][bit_index] = |(cost_column[bit_index] & select);
    end
  end

  // Read the type on port 0 only
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : type_reads
    assign read_type[bit_index] = |(type_column[bit_index] & reads[0].select);
  end

endmodule
