// Tile buffer copy engine
module jxl_bsd_copy_engine (
  input  logic         clk,
  input  logic         clk_reset,
  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_source,
  input  logic         job_target,
  input  logic [5:0]   job_start,
  input  logic [6:0]   job_count,
  input  logic         incoming_write,
  output logic         read_valid,
  output logic         read_source,
  output logic         read_target,
  output logic [7:0]   read_address,
  input  logic [255:0] incoming_data,
  input  logic [255:0] draining_data,
  output logic         write_valid,
  output logic         write_target,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,
  output logic         copy_idle
);

  localparam int DEPTH = 4;

  logic       queue_source [DEPTH];
  logic       queue_target [DEPTH];
  logic [5:0] queue_start [DEPTH];
  logic [6:0] queue_count [DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_used;
  logic       queue_push;
  logic       queue_pop;
  logic       active;
  logic [5:0] active_position;
  logic [6:0] active_remaining;
  logic [1:0] active_pair;
  logic       active_finishing;
  logic       fetch_valid;
  logic       fetch_source;
  logic       fetch_target;
  logic [7:0] fetch_address;

  // Job queue
  assign job_ready = (queue_used != 3'(DEPTH));
  assign queue_push = job_valid && job_ready;
  assign queue_pop = (queue_used != 3'd0) && (!active || active_finishing);

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_source[queue_tail] <= job_source;
      queue_target[queue_tail] <= job_target;
      queue_start[queue_tail] <= job_start;
      queue_count[queue_tail] <= job_count;
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_used <= queue_used + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // Reads of I yield to the packer, reads of the draining buffer to its own copy writes
  assign read_valid = active && !(read_source ? (write_valid && write_target) : incoming_write);
  assign read_address = {active_position, active_pair};
  assign active_finishing = read_valid && (active_pair == 2'd3) && (active_remaining == 7'd1);

  always_ff @(posedge clk) begin
    if (clk_reset) begin
      active <= 1'b0;
    end else if (queue_pop) begin
      active <= 1'b1;
    end else if (active_finishing) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_source <= queue_source[queue_head];
      read_target <= queue_target[queue_head];
      active_position <= queue_start[queue_head];
      active_remaining <= queue_count[queue_head];
      active_pair <= 2'd0;
    end else if (read_valid) begin
      active_pair <= active_pair + 2'd1;
      if (active_pair == 2'd3) begin
        active_position <= active_position + 6'd1;
        active_remaining <= active_remaining - 7'd1;
      end
    end
  end

  // Read data arrives one cycle after the read and is written one cycle later
  always_ff @(posedge clk) begin
    if (clk_reset) begin
      fetch_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      write_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_source <= read_source;
    fetch_target <= read_target;
    fetch_address <= read_address;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      write_target <= fetch_target;
      write_address <= fetch_address;
      write_data <= fetch_source ? draining_data : incoming_data;
    end
  end

  assign copy_idle = !active && (queue_used == 3'd0) && !fetch_valid && !write_valid;

  // Jobs stay inside the tile
  assert property (@(posedge clk) disable iff (clk_reset) !queue_push || ((job_count != 7'd0) && ({1'b0, job_start} + job_count <= 7'd64)));

endmodule
