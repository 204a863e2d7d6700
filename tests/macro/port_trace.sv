// Output port trace of the top
module jxl_bsd_port_trace (
  input logic         clk,
  input logic         pclk,
  input logic [174:0] clk_outputs,
  input logic [33:0]  pclk_outputs,
  input logic         wc_tvalid,
  input logic         dec_tvalid,
  input logic         pready
);

  longint unsigned clk_cycles = 0;
  longint unsigned pclk_cycles = 0;
  longint unsigned clk_hash = 64'hcbf29ce484222325;
  longint unsigned pclk_hash = 64'hcbf29ce484222325;
  longint unsigned valid_hash = 64'hcbf29ce484222325;

  function automatic longint unsigned mix(longint unsigned hash, logic [255:0] value);
    for (int chunk = 0; chunk < 4; chunk++) begin
      hash = (hash ^ value[64*chunk +: 64]) * 64'h00000100000001b3;
    end
    return hash;
  endfunction

  // Hash every cycle, and apart from that only the data that a valid qualifies
  always @(posedge clk) begin
    clk_cycles++;
    clk_hash = mix(clk_hash, 256'(clk_outputs));
    valid_hash = mix(valid_hash, {clk_outputs[174:172], wc_tvalid ? clk_outputs[171:43] : 129'd0,
                                  dec_tvalid ? clk_outputs[42:9] : 34'd0, clk_outputs[8:0]});
  end

  always @(posedge pclk) begin
    pclk_cycles++;
    pclk_hash = mix(pclk_hash, 256'(pready ? pclk_outputs : {32'd0, pclk_outputs[1:0]}));
  end

  final $display("PORTS clk %0d cycles %016x valid %016x pclk %0d cycles %016x",
                 clk_cycles, clk_hash, valid_hash, pclk_cycles, pclk_hash);

endmodule

bind jxl_bsd jxl_bsd_port_trace u_port_trace (
  .clk         (clk),
  .pclk        (pclk),
  .clk_outputs ({coef_tready, qf_tready, wc_tvalid, wc_tdata, wc_tlast, dec_tvalid, dec_tdata, dec_tlast, scan_out}),
  .pclk_outputs({prdata, pready, pslverr}),
  .wc_tvalid   (wc_tvalid),
  .dec_tvalid  (dec_tvalid),
  .pready      (pready)
);
