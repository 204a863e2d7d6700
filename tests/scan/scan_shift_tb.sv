// Scan-shift testbench of the jxl_bsd netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PORTS = 9;
  localparam int NS = CYCLES + 1;  // samples per chain, 0 to CYCLES clock edges
  localparam int MINCMP = 32;      // fewest samples behind a measured delay
  localparam int PROBES = 16;      // flop probes, after each of the last edges

  // Clocks start low and rise at 5 ns, then every 10 ns
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  wire coef_tready, qf_tready, wc_tvalid, wc_tlast, dec_tvalid, dec_tlast;
  wire pready, pslverr;
  wire [127:0] wc_tdata;
  wire [31:0] dec_tdata, prdata;

  jxl_bsd dut (
    .clk(clk),
    .rst_n(1'b1),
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
    .wc_tready(1'b0),
    .wc_tdata(wc_tdata),
    .wc_tlast(wc_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(1'b0),
    .dec_tdata(dec_tdata),
    .dec_tlast(dec_tlast),
    .pclk(pclk),
    .presetn(1'b1),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(12'h0),
    .pwdata(32'h0),
    .pstrb(4'h0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain list (filled by load_chains) and per-chain results
  int list_len [0:NCHAINS-1];
  int list_dom [0:NCHAINS-1];      // 0: clk, 1: pclk
  string list_clock [0:NCHAINS-1];
  int list_missing [0:NCHAINS-1];  // listed flops not found in the netlist
  int flops_checked [0:NCHAINS-1];
  int flops_bad [0:NCHAINS-1];
  int first_bad [0:NCHAINS-1];
  string first_bad_name [0:NCHAINS-1];
  int unsigned lfsr [0:NCHAINS-1];

  // Stream records: input bit before clock edge m, output after m edges
  bit in_hist [0:NCHAINS*NS-1];
  logic out_hist [0:NCHAINS*NS-1];
  bit flop_bad [0:NCHAINS*MAXLEN-1];

  // xorshift32, one generator a chain with its own seed
  function automatic bit next_bit(input int c);
    int unsigned x;
    x = lfsr[c];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    lfsr[c] = x;
    return x[31];
  endfunction

  // Flop i of chain c (0 next to scan_in) after m edges holds the bit
  // driven before edge m-1-i, inverted i+1 times. Each flop is probed after
  // each of the last PROBES edges, so a flop out of step is caught (a single
  // probe would agree by chance half the time).
  function automatic void check_flop(input int c, input int i, input int m, input logic qn,
                                     input string name);
    logic expect_qn;
    expect_qn = in_hist[c*NS + m - 1 - i] ^ ((i + 1) & 1);
    if (m == NS - 1) flops_checked[c]++;
    if (qn !== expect_qn && !flop_bad[c*MAXLEN + i]) begin
      flop_bad[c*MAXLEN + i] = 1'b1;
      flops_bad[c]++;
      if (first_bad[c] < 0 || i < first_bad[c]) begin
        first_bad[c] = i;
        first_bad_name[c] = name;
      end
    end
  endfunction

  `include "scan_probes.svh"

  // Drive on the falling edge, sample 1 ns later: sample m sees m rising
  // edges, so a chain of L flops shows the bit driven before edge m-L.
  task automatic run_domain(input int dom);
    for (int m = 0; m < NS; m++) begin
      if (m > 0) begin
        if (dom == 0) @(negedge clk);
        else @(negedge pclk);
      end
      for (int c = 0; c < NCHAINS; c++) begin
        if (list_dom[c] == dom) begin
          in_hist[c*NS + m] = next_bit(c);
          scan_in[c] = in_hist[c*NS + m];
        end
      end
      #1;
      for (int c = 0; c < NCHAINS; c++) begin
        if (list_dom[c] == dom) out_hist[c*NS + m] = scan_out[c];
      end
      if (m >= NS - PROBES) probe_flops(dom, m);
      if (dom == 0 && m > 0 && (m % 200 == 0 || m == CYCLES)) begin
        $display("scan_shift: %0d ns, %0d of %0d shift cycles", $time, m, CYCLES);
        $fflush();
      end
    end
  endtask

  // Smallest delay d (and polarity) such that every sample from d on is the
  // input d cycles earlier; -1 when none fits with MINCMP samples or more.
  task automatic measure(input int c, output int delay, output int inverted);
    bit ok;
    delay = -1;
    inverted = 0;
    for (int d = 0; d <= NS - MINCMP && delay < 0; d++) begin
      for (int pol = 0; pol < 2 && delay < 0; pol++) begin
        ok = 1;
        for (int m = d; m < NS && ok; m++) begin
          if (out_hist[c*NS + m] !== (in_hist[c*NS + m - d] ^ pol[0])) ok = 0;
        end
        if (ok) begin
          delay = d;
          inverted = pol;
        end
      end
    end
  endtask

  initial begin
    int passed;
    int len, wrong, unknown, first_wrong, delay, inverted;
    string why, found;

    for (int c = 0; c < NCHAINS; c++) begin
      lfsr[c] = 32'h9e3779b9 ^ (32'h01000193 * (c + 1));
      list_missing[c] = 0;
      flops_checked[c] = 0;
      flops_bad[c] = 0;
      first_bad[c] = -1;
      first_bad_name[c] = "";
    end
    load_chains();
    if (NCHAINS != PORTS) begin
      $display("scan_shift: FAIL, the chain list has %0d chains, the block has %0d scan ports",
               NCHAINS, PORTS);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles into %0d chains (longest %0d)", CYCLES,
             NCHAINS, MAXLEN);

    fork
      run_domain(0);
      run_domain(1);
    join

    $display("scan_shift: comparing");
    passed = 0;
    for (int c = 0; c < NCHAINS; c++) begin
      len = list_len[c];
      wrong = 0;
      unknown = 0;
      first_wrong = -1;
      for (int m = len; m < NS; m++) begin
        if (out_hist[c*NS + m] !== 1'b0 && out_hist[c*NS + m] !== 1'b1) unknown++;
        if (out_hist[c*NS + m] !== (in_hist[c*NS + m - len] ^ len[0])) begin
          if (first_wrong < 0) first_wrong = m;
          wrong++;
        end
      end
      measure(c, delay, inverted);

      why = "";
      if (delay < 0) begin
        found = "none";
        why = {why, "; scan_out follows scan_in at no delay"};
      end else begin
        found = $sformatf("%0d", delay);
        if (delay != len) why = {why, $sformatf("; length %0d differs from the list's %0d", delay, len)};
        if (inverted != (delay & 1))
          why = {why, $sformatf("; %s after %0d links", inverted ? "inverted" : "not inverted", delay)};
      end
      if (wrong > 0)
        why = {why, $sformatf("; %0d of %0d bits wrong after the flush, first at cycle %0d",
                              wrong, NS - len, first_wrong)};
      if (unknown > 0) why = {why, $sformatf("; %0d X or Z after the flush", unknown)};
      if (list_missing[c] > 0)
        why = {why, $sformatf("; %0d listed flops not in the netlist", list_missing[c])};
      if (flops_bad[c] > 0)
        why = {why, $sformatf("; %0d of %0d flops out of step, first #%0d %s",
                              flops_bad[c], flops_checked[c], first_bad[c], first_bad_name[c])};
      if (why == "") begin
        passed++;
        $display("scan_shift: chain %0d %s length %s (listed %0d) PASS: %0d bits after the flush, %0d flops in step",
                 c, list_clock[c], found, len, NS - len, flops_checked[c]);
      end else begin
        $display("scan_shift: chain %0d %s length %s (listed %0d) FAIL: %s", c, list_clock[c],
                 found, len, why.substr(2, why.len() - 1));
      end
    end
    $display("scan_shift: %0d of %0d chains pass", passed, NCHAINS);
    $finish;
  end

endmodule
