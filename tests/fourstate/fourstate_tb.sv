// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module fourstate_tb;

  logic clk = 1'b0;
  logic rst_drive = 1'b0;
  wire rst_n;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  wire coef_tready;
  wire qf_tready;
  wire wc_tvalid;
  wire [127:0] wc_tdata;
  wire wc_tlast;
  wire dec_tvalid;
  wire [31:0] dec_tdata;
  wire dec_tlast;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire [8:0] scan_out;
  bit inject = 1'b0;
  int bad = 0;
  int checks = 0;

  // Leave rst_n undriven when asked, so the check can be seen to fail
  assign rst_n = inject ? 1'bz : rst_drive;

  jxl_bsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .coef_tvalid(1'b0),
    .coef_tready(coef_tready),
    .coef_tdata(48'h0),
    .coef_tuser(4'h0),
    .coef_tlast(1'b0),
    .qf_tvalid(1'b0),
    .qf_tready(qf_tready),
    .qf_tdata(16'h0),
    .qf_tlast(1'b0),
    .wc_tvalid(wc_tvalid),
    .wc_tready(1'b1),
    .wc_tdata(wc_tdata),
    .wc_tlast(wc_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(1'b1),
    .dec_tdata(dec_tdata),
    .dec_tlast(dec_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'h0),
    .pwdata(32'h0),
    .pstrb(4'h0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b0),
    .scan_in(9'h0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  initial begin
    #2.713;
    forever #5.0 pclk = ~pclk;
  end

  // Report every unknown control output once per signal
  bit [8:0] reported = '0;

  task automatic check(input int index, input string name, input logic [8:0] value, input int width);
    checks++;
    if (^value === 1'bx) begin
      bad++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if (width == 1) $display("FOURSTATE FAIL %0.3f ns: %0s is %b", $realtime, name, value[0]);
        else $display("FOURSTATE FAIL %0.3f ns: %0s is %b", $realtime, name, value);
      end
    end
  endtask

  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      check(0, "coef_tready", {8'h0, coef_tready}, 1);
      check(1, "qf_tready", {8'h0, qf_tready}, 1);
      check(2, "wc_tvalid", {8'h0, wc_tvalid}, 1);
      check(4, "dec_tvalid", {8'h0, dec_tvalid}, 1);

      check(3, "wc_tlast", {8'h0, wc_tlast}, 1);
      check(5, "dec_tlast", {8'h0, dec_tlast}, 1);
      check(8, "scan_out", scan_out, 9);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      check(6, "pready", {8'h0, pready}, 1);
      check(7, "pslverr", {8'h0, pslverr}, 1);
    end
  end

  initial begin
    inject = $test$plusargs("inject");
    if (inject) $display("fourstate: rst_n left undriven");

    // Hold both resets, then release them
    #60.0;
    rst_drive = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    $display("fourstate: resets released at %0.3f ns", $realtime);

    // Let the synchronizers settle, then watch the idle block
    #40.0;
    checking = 1'b1;
    #2000.0;
    checking = 1'b0;

    $display("fourstate: %0d checks, %0d unknown", checks, bad);
    if (bad == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
