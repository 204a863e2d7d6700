// Tile buffers
module jxl_bsd_tile_buffers #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               clk_reset,
  input  logic               best_is_x,
  input  logic               q_valid,
  input  logic [LANES-1:0]   q_lane_valid,
  input  logic [LANES*12-1:0] q_data,
  input  logic [3:0]         q_type,
  input  logic [11:0]        q_first_index,
  input  logic               job_valid,
  output logic               job_ready,
  input  logic               job_source,
  input  logic               job_target,
  input  logic [5:0]         job_start,
  input  logic [6:0]         job_count,
  output logic               copy_idle,
  output logic               write_idle,
  input  logic               drain_start,
  input  logic [64*4-1:0]    type_map,
  output logic               drain_done,
  output logic               wc_tvalid,
  input  logic               wc_tready,
  output logic [127:0]       wc_tdata,
  output logic               wc_tlast
);

  logic         pack_write;
  logic         pack_wide;
  logic [7:0]   pack_address;
  logic [255:0] pack_data;
  logic         copy_read;
  logic         copy_source;
  logic         copy_read_target;
  logic [7:0]   copy_read_address;
  logic         copy_write;
  logic         copy_target;
  logic [7:0]   copy_write_address;
  logic [255:0] copy_data;
  logic         drain_read;
  logic         drain_macro;
  logic [7:0]   drain_address;
  logic [255:0] incoming_data;
  logic [255:0] x_data;
  logic [255:0] y_data;
  logic [255:0] draining_data;

  jxl_bsd_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk          (clk),
    .clk_reset    (clk_reset),
    .q_valid      (q_valid),
    .q_lane_valid (q_lane_valid),
    .q_data       (q_data),
    .q_type       (q_type),
    .q_first_index(q_first_index),
    .write_valid  (pack_write),
    .write_wide   (pack_wide),
    .write_address(pack_address),
    .write_data   (pack_data),
    .write_idle   (write_idle)
  );

  jxl_bsd_copy_engine u_copy_engine (
    .clk           (clk),
    .clk_reset     (clk_reset),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_source    (job_source),
    .job_target    (job_target),
    .job_start     (job_start),
    .job_count     (job_count),
    .incoming_write(pack_write),
    .read_valid    (copy_read),
    .read_source   (copy_source),
    .read_target   (copy_read_target),
    .read_address  (copy_read_address),
    .incoming_data (incoming_data),
    .draining_data (draining_data),
    .write_valid   (copy_write),
    .write_target  (copy_target),
    .write_address (copy_write_address),
    .write_data    (copy_data),
    .copy_idle     (copy_idle)
  );

  jxl_bsd_drain u_drain (
    .clk         (clk),
    .clk_reset   (clk_reset),
    .drain_start (drain_start),
    .type_map    (type_map),
    .read_valid  (drain_read),
    .read_macro  (drain_macro),
    .read_address(drain_address),
    .read_data   (draining_data),
    .drain_done  (drain_done),
    .wc_tvalid   (wc_tvalid),
    .wc_tready   (wc_tready),
    .wc_tdata    (wc_tdata),
    .wc_tlast    (wc_tlast)
  );

  // Incoming buffer
  logic       incoming_write;
  logic       incoming_read;
  logic       incoming_enable;
  logic [7:0] incoming_address;

  // The packer writes a wide layer straight into the draining buffer, which holds it for the
  // rectangle decision. Its copy jobs still run in the copy engine, so that the layer gap keeps
  // its length, but their reads of I and writes of the draining buffer are dropped.
  assign incoming_write = pack_write && !pack_wide;
  assign incoming_read = copy_read && !copy_source && !copy_read_target;
  assign incoming_enable = incoming_write || incoming_read;
  assign incoming_address = pack_write ? pack_address : copy_read_address;

  jxl_bsd_sram u_ram_i_0 (
    .clk       (clk),
    .enable    (incoming_enable),
    .write     (incoming_write),
    .address   (incoming_address),
    .write_data(pack_data[127:0]),
    .read_data (incoming_data[127:0])
  );

  jxl_bsd_sram u_ram_i_1 (
    .clk       (clk),
    .enable    (incoming_enable),
    .write     (incoming_write),
    .address   (incoming_address),
    .write_data(pack_data[255:128]),
    .read_data (incoming_data[255:128])
  );

  // Roles of X and Y
  logic       x_draining;
  logic       best_write;
  logic       x_write;
  logic       y_write;
  logic       x_copy_read;
  logic       y_copy_read;
  logic [1:0] x_enable;
  logic [1:0] y_enable;
  logic [7:0] x_address;
  logic [7:0] y_address;

  // Copies write only the best buffer, the packer's wide layers only the draining buffer
  assign x_draining = !best_is_x;
  assign best_write = copy_write && !copy_target;
  assign x_write = x_draining ? pack_wide : best_write;
  assign y_write = x_draining ? best_write : pack_wide;
  assign x_copy_read = copy_read && copy_source && x_draining;
  assign y_copy_read = copy_read && copy_source && !x_draining;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      x_enable[macro] = x_write || x_copy_read || (drain_read && x_draining && (drain_macro == 1'(macro)));
      y_enable[macro] = y_write || y_copy_read || (drain_read && !x_draining && (drain_macro == 1'(macro)));
    end
  end

  // Shared write port of X and Y
  logic [7:0]   write_address;
  logic [255:0] write_data;

  assign write_address = pack_wide ? pack_address : copy_write_address;
  assign write_data = pack_wide ? pack_data : copy_data;

  always_comb begin
    if (x_write) begin
      x_address = write_address;
    end else if (x_copy_read) begin
      x_address = copy_read_address;
    end else begin
      x_address = drain_address;
    end
  end

  always_comb begin
    if (y_write) begin
      y_address = write_address;
    end else if (y_copy_read) begin
      y_address = copy_read_address;
    end else begin
      y_address = drain_address;
    end
  end

  jxl_bsd_sram u_ram_x_0 (
    .clk       (clk),
    .enable    (x_enable[0]),
    .write     (x_write),
    .address   (x_address),
    .write_data(write_data[127:0]),
    .read_data (x_data[127:0])
  );

  jxl_bsd_sram u_ram_x_1 (
    .clk       (clk),
    .enable    (x_enable[1]),
    .write     (x_write),
    .address   (x_address),
    .write_data(write_data[255:128]),
    .read_data (x_data[255:128])
  );

  jxl_bsd_sram u_ram_y_0 (
    .clk       (clk),
    .enable    (y_enable[0]),
    .write     (y_write),
    .address   (y_address),
    .write_data(write_data[127:0]),
    .read_data (y_data[127:0])
  );

  jxl_bsd_sram u_ram_y_1 (
    .clk       (clk),
    .enable    (y_enable[1]),
    .write     (y_write),
    .address   (y_address),
    .write_data(write_data[255:128]),
    .read_data (y_data[255:128])
  );

  assign draining_data = x_draining ? x_data : y_data;

  // One access per macro and cycle
  assert property (@(posedge clk) disable iff (clk_reset) !(pack_write && incoming_read));
  assert property (@(posedge clk) disable iff (clk_reset) !(drain_read && copy_write && copy_target));
  assert property (@(posedge clk) disable iff (clk_reset) !(drain_read && copy_read && copy_source));
  assert property (@(posedge clk) disable iff (clk_reset) !(pack_wide && (drain_read || best_write || (copy_read && copy_source))));

endmodule
