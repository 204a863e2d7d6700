// Cost and type register file
module jxl_bsd_cost_regfile (
  input  logic             clk,
  input  logic             clk_reset,
  input  logic             scan_en,
  input  logic [3:0][5:0]  read_address,
  output logic [3:0][23:0] read_data,
  input  logic [1:0]       write_enable,
  input  logic [1:0][5:0]  write_address,
  input  logic [1:0][23:0] write_data,
  output logic [64*4-1:0]  type_map
);

  localparam int ENTRIES = 64;

  logic [ENTRIES-1:0][23:0] entry;

  for (genvar index = 0; index < ENTRIES; index++) begin : entries
    logic port0_hit;
    logic port1_hit;
    logic gated_clk;
    logic [23:0] next_value;
    logic [23:0] value;

    assign port0_hit = write_enable[0] && (write_address[0] == 6'(index));
    assign port1_hit = write_enable[1] && (write_address[1] == 6'(index));
    assign next_value = port0_hit ? write_data[0] : write_data[1];

    // The clock also runs during reset so that the type field clears.
    jxl_bsd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(port0_hit || port1_hit || clk_reset),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value[23:4] <= next_value[23:4];
      if (clk_reset) begin
        value[3:0] <= 4'd0;
      end else begin
        value[3:0] <= next_value[3:0];
      end
    end

    assign entry[index] = value;
    assign type_map[4*index +: 4] = value[3:0];
  end

  // Bit columns of the entries
  logic [23:0][ENTRIES-1:0] column;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : columns
    for (genvar index = 0; index < ENTRIES; index++) begin : rows
      assign column[bit_index][index] = entry[index][bit_index];
    end
  end

  // Read ports
  for (genvar port = 0; port < 4; port++) begin : reads
    logic [ENTRIES-1:0] select;

    // Decode the address once for the 24 bits of the port
    assign select = ENTRIES'(1) << read_address[port];

    // AND-OR each column with the one-hot select
    for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : bits
      assign read_data[port][bit_index] = |(column[bit_index] & select);
    end
  end

endmodule
