// Genipa-BSD top-level testbench
`timescale 1ns/1ps

module jxl_bsd_tb;

  localparam int MaxTiles = 16;
  localparam int MaxRunTiles = 40;
  localparam int LayerCoefs = 4096;

  // The port width follows the design's default LANES, which the cases must match
  localparam int PortLanes = 3;
  localparam int CoefBits = 16 * PortLanes;
  localparam int MaxBeats = MaxTiles * 10 * ((LayerCoefs + PortLanes - 1) / PortLanes);
  localparam int MaxFails = 12;
  localparam int StallLimit = 60000;

  // A reset passes a two-flop synchronizer before it reaches the flops, so
  // the first edges of a reset may still carry traffic of the old epoch.
  localparam int ResetGrace = 3;

  // Layer 1 reuses the draining buffer, so its first beat must wait until
  // the previous tile has left it. Words already read sit in the output
  // queue and registers, which hold far fewer than this.
  localparam int DrainSlack = 16;

  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrStatus = 12'h008;
  localparam logic [11:0] AddrTiles = 12'h00C;
  localparam logic [11:0] AddrRate = 12'h100;
  localparam logic [11:0] AddrWeight = 12'h140;
  localparam logic [11:0] AddrBias = 12'h180;
  localparam logic [31:0] IdValue = 32'h4A58_4244;
  localparam logic [31:0] None = 32'hFFFF_FFFF;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic coef_tvalid = 1'b0;
  wire coef_tready;
  logic [CoefBits-1:0] coef_tdata = '0;
  logic [3:0] coef_tuser = '0;
  logic coef_tlast = 1'b0;
  logic qf_tvalid = 1'b0;
  wire qf_tready;
  logic [15:0] qf_tdata = '0;
  logic qf_tlast = 1'b0;
  wire wc_tvalid;
  logic wc_tready = 1'b0;
  wire [127:0] wc_tdata;
  wire wc_tlast;
  wire dec_tvalid;
  logic dec_tready = 1'b0;
  wire [31:0] dec_tdata;
  wire dec_tlast;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0] pstrb = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  jxl_bsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .coef_tvalid(coef_tvalid),
    .coef_tready(coef_tready),
    .coef_tdata(coef_tdata),
    .coef_tuser(coef_tuser),
    .coef_tlast(coef_tlast),
    .qf_tvalid(qf_tvalid),
    .qf_tready(qf_tready),
    .qf_tdata(qf_tdata),
    .qf_tlast(qf_tlast),
    .wc_tvalid(wc_tvalid),
    .wc_tready(wc_tready),
    .wc_tdata(wc_tdata),
    .wc_tlast(wc_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .dec_tdata(dec_tdata),
    .dec_tlast(dec_tlast),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  string test_name;
  string case_name;
  logic [31:0] meta [0:9];
  logic [7:0] table_bytes [0:63];
  logic [71:0] stim_coef [0:MaxBeats-1];
  logic [19:0] stim_qf [0:MaxTiles*64-1];
  logic [131:0] exp_wc [0:MaxTiles*512-1];
  logic [35:0] exp_dec [0:MaxTiles*64-1];
  int dec_tile_first [0:MaxTiles];
  logic [131:0] alt_wc [0:MaxTiles*512-1];
  logic [35:0] alt_dec [0:MaxTiles*64-1];
  int alt_dec_first [0:MaxTiles];
  bit two_sets = 1'b0;
  int lanes;
  int tiles;
  int n_coef;
  int n_qf;
  int n_wc;
  int n_dec;
  int beats_per_layer;
  int beats_per_tile;

  // Follow-on case of the run
  string next_case = "";

  // Run knobs
  int coef_gap_pct = 0;
  int qf_gap_pct = 0;
  int wc_ready_pct = 100;
  int dec_ready_pct = 100;
  int dec_hold_tiles = 0;
  int wc_hold_tile = -1;
  int wc_hold_cycles = 0;
  bit coef_enable = 1'b0;
  bit qf_enable = 1'b0;
  int coef_limit = 0;
  int qf_limit = 0;
  int coef_hold_beat = -1;
  longint coef_hold_until = 0;
  longint qf_release_cycle = 0;

  // Run state
  longint cycle = 0;
  longint pcycle = 0;
  longint last_activity = 0;
  int fails = 0;
  int epoch = 0;
  int clk_reset_edges = 0;
  int apb_reset_edges = 0;
  int coef_idx = 0;
  int qf_idx = 0;
  int wc_idx = 0;
  int dec_idx = 0;
  int wc_tiles = 0;
  int dec_tiles = 0;
  bit coef_moved = 1'b0;
  bit qf_moved = 1'b0;
  bit coef_ready_low_due = 1'b0;
  bit qf_ready_low_due = 1'b0;
  bit wc_stall = 1'b0;
  bit dec_stall = 1'b0;
  logic [128:0] wc_held = '0;
  logic [32:0] dec_held = '0;
  longint dec_hold_until = 0;
  longint wc_hold_until = 0;
  bit wc_hold_done = 1'b0;
  bit dec_held_this_tile = 1'b0;
  longint tile_start_cycle [0:MaxRunTiles-1];
  longint dec_done_cycle [0:MaxRunTiles-1];
  longint field_done_cycle [0:MaxRunTiles-1];
  longint last_beat_cycle = 0;
  int apb_waits = 0;
  int fail_limit = MaxFails;
  longint pclk_edge_cycle = 0;
  longint ctrl_setup_cycle = -1;
  realtime ctrl_setup_time = 0.0;
  int ctrl_setup_spacing = 0;
  realtime apb_done_time = -1000.0;
  string test_label;

  // Clocks
  real clk_period = 1.0;
  real pclk_phase = 2.713;
  int run_hash = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Offset pclk by an odd amount that differs a little from run to run
  initial begin
    string name;
    int hash;
    hash = 0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    for (int i = 0; i < name.len(); i++) hash = (hash * 31 + int'(name[i])) % 1000003;
    run_hash = hash;
    pclk_phase = 2.713 + 0.0173 * (hash % 11);
    #(pclk_phase);
    forever #5.0 pclk = ~pclk;
  end

  // Failure reporting
  function automatic void fail(string msg);
    fails++;
    $display("BENCH FAIL [%0s] %0.3f ns: %0s", test_label, $realtime, msg);
    if (fails >= fail_limit) begin
      $display("BENCH FAIL %0d errors, stopping", fails);
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0s] %0.3f ns: %0s", test_label, $realtime, msg);
  endfunction

  function automatic string dec_text(logic [32:0] word);
    return $sformatf("type %0d anchor %0d step %04h zero %02h last %0d",
                     word[3:0], word[9:4], word[31:16], word[15:10], word[32]);
  endfunction

  // Start a new stream epoch once a core reset has taken hold
  function automatic void start_epoch();
    epoch++;
    coef_idx = 0;
    qf_idx = 0;
    wc_idx = 0;
    dec_idx = 0;
    wc_tiles = 0;
    dec_tiles = 0;
    coef_moved = 1'b0;
    qf_moved = 1'b0;
    coef_ready_low_due = 1'b0;
    qf_ready_low_due = 1'b0;
    wc_stall = 1'b0;
    dec_stall = 1'b0;
    dec_held_this_tile = 1'b0;
    dec_hold_until = 0;
  endfunction

  // Accepted coefficient beat
  function automatic void coef_accept();
    int tile;
    int beat;
    tile = coef_idx / beats_per_tile;
    beat = coef_idx % beats_per_tile;
    if (beat == 0) begin
      if (qf_idx < 64 * (tile + 1))
        fail($sformatf("tile %0d started after only %0d of its 64 steps had moved",
                       tile, qf_idx - 64 * tile));
      tile_start_cycle[tile] = cycle;
      note($sformatf("tile %0d: first coefficient beat accepted (cycle %0d)", tile, cycle));
    end

    // Check layer 1 waits for the drain of the previous tile
    if (beat == beats_per_layer && tile > 0 && wc_idx < 512 * tile - DrainSlack)
      fail($sformatf("tile %0d: layer 1 started while %0d words of tile %0d had not moved on wc",
                     tile, 512 * tile - wc_idx, tile - 1));
    if (beat % beats_per_layer == beats_per_layer - 1) coef_ready_low_due = 1'b1;
    if (beat == beats_per_tile - 1)
      note($sformatf("tile %0d: last coefficient beat accepted (cycle %0d)", tile, cycle));
    last_beat_cycle = cycle;
    coef_idx++;
  endfunction

  // Accepted step
  function automatic void qf_accept();
    int tile;
    tile = qf_idx / 64;
    if (tile >= 2 && dec_tiles < tile - 1)
      fail($sformatf("step %0d of tile %0d accepted before dec_tlast of tile %0d",
                     qf_idx % 64, tile, tile - 2));
    if (qf_idx % 64 == 63) begin
      qf_ready_low_due = 1'b1;
      field_done_cycle[tile] = cycle;
    end
    qf_idx++;
  endfunction

  // Coefficient word seen on wc
  function automatic void wc_accept();
    logic [131:0] expect_word;
    if (two_sets) begin
      wc_accept_two_sets();
      return;
    end
    if (wc_idx >= n_wc) begin
      fail($sformatf("extra wc word after all %0d words: data %032h last %0d", n_wc, wc_tdata, wc_tlast));
      return;
    end
    expect_word = exp_wc[wc_idx];
    if (wc_tdata != expect_word[127:0] || wc_tlast != expect_word[128])
      fail($sformatf("wc word %0d (tile %0d word %0d): expected data %032h last %0d, got data %032h last %0d",
                     wc_idx, wc_idx / 512, wc_idx % 512, expect_word[127:0], expect_word[128],
                     wc_tdata, wc_tlast));
    if (expect_word[128]) begin
      note($sformatf("tile %0d: all 512 coefficient words out", wc_tiles));
      wc_tiles++;
    end
    wc_idx++;
  endfunction

  // Decision seen on dec
  function automatic void dec_accept();
    logic [35:0] expect_word;
    if (two_sets) begin
      dec_accept_two_sets();
      return;
    end
    if (dec_idx >= n_dec) begin
      fail($sformatf("extra decision after all %0d: %0s", n_dec, dec_text({dec_tlast, dec_tdata})));
      return;
    end
    expect_word = exp_dec[dec_idx];
    if (dec_tdata != expect_word[31:0] || dec_tlast != expect_word[32])
      fail($sformatf("decision %0d (tile %0d varblock %0d): expected %0s, got %0s",
                     dec_idx, dec_tiles, dec_idx - dec_tile_first[dec_tiles],
                     dec_text(expect_word[32:0]), dec_text({dec_tlast, dec_tdata})));
    dec_idx++;
    if (expect_word[32]) begin
      dec_done_cycle[dec_tiles] = cycle;
      note($sformatf("tile %0d: decisions out, %0d varblocks (cycle %0d)", dec_tiles,
                     dec_idx - dec_tile_first[dec_tiles], cycle));
      dec_tiles++;
      dec_held_this_tile = 1'b0;
    end
  endfunction

  // Core clock monitor
  always @(posedge clk) begin
    bit coef_due;
    bit qf_due;
    cycle++;

    // Track the core reset
    if (!rst_n) begin
      clk_reset_edges++;
      if (clk_reset_edges == ResetGrace + 1) start_epoch();
    end else begin
      clk_reset_edges = 0;
    end

    // Check the streams stay quiet in reset
    if (clk_reset_edges > ResetGrace) begin
      if (coef_tready) fail("coef_tready high while rst_n is asserted");
      if (qf_tready) fail("qf_tready high while rst_n is asserted");
      if (wc_tvalid) fail("wc_tvalid high while rst_n is asserted");
      if (dec_tvalid) fail("dec_tvalid high while rst_n is asserted");
    end

    // Check ready falls after the last beat of a layer and the 64th step
    coef_due = coef_ready_low_due;
    qf_due = qf_ready_low_due;
    coef_ready_low_due = 1'b0;
    qf_ready_low_due = 1'b0;
    if (coef_due && coef_tready && rst_n)
      fail($sformatf("coef_tready high in the cycle after the last beat of a layer (beat %0d)", coef_idx - 1));
    if (qf_due && qf_tready && rst_n)
      fail($sformatf("qf_tready high in the cycle after the 64th step (step %0d)", qf_idx - 1));

    if (two_sets && rst_n) watch_layer_zero();

    // Input transfers
    coef_moved = coef_tvalid && coef_tready;
    qf_moved = qf_tvalid && qf_tready;
    if (coef_moved) begin
      coef_accept();
      last_activity = cycle;
    end
    if (qf_moved) begin
      qf_accept();
      last_activity = cycle;
    end

    // Check output beats are held until they move
    if (wc_stall && rst_n) begin
      if (!wc_tvalid) fail($sformatf("wc_tvalid withdrawn before word %0d moved", wc_idx));
      else if ({wc_tlast, wc_tdata} != wc_held) fail($sformatf("wc word %0d changed before it moved", wc_idx));
    end
    if (dec_stall && rst_n) begin
      if (!dec_tvalid) fail($sformatf("dec_tvalid withdrawn before decision %0d moved", dec_idx));
      else if ({dec_tlast, dec_tdata} != dec_held) fail($sformatf("decision %0d changed before it moved", dec_idx));
    end

    // Output transfers. A beat that moves while rst_n is asserted is void,
    // because the receiver is reset with the block; from a random power-up
    // state the valids can be high until the reset has passed its
    // synchronizer.
    if (wc_tvalid && wc_tready && rst_n) begin
      wc_accept();
      last_activity = cycle;
    end
    if (dec_tvalid && dec_tready && rst_n) begin
      dec_accept();
      last_activity = cycle;
    end
    wc_stall = wc_tvalid && !wc_tready && rst_n;
    dec_stall = dec_tvalid && !dec_tready && rst_n;
    wc_held = {wc_tlast, wc_tdata};
    dec_held = {dec_tlast, dec_tdata};

    // Hold dec_tready low at the start of a tile's decisions
    if (dec_tiles < dec_hold_tiles && dec_tvalid && !dec_held_this_tile && dec_idx == dec_tile_first[dec_tiles]) begin
      dec_held_this_tile = 1'b1;
      dec_hold_until = cycle + 100 + longint'($urandom_range(60));
    end

    // Hold wc_tready low at the start of one tile's words
    if (wc_hold_tile >= 0 && !wc_hold_done && wc_stall && wc_idx == 512 * wc_hold_tile) begin
      wc_hold_done = 1'b1;
      wc_hold_until = cycle + longint'(wc_hold_cycles);
      note($sformatf("tile %0d: holding wc_tready low for %0d cycles at beat %0d of tile %0d",
                     wc_hold_tile, wc_hold_cycles, coef_idx % beats_per_tile, coef_idx / beats_per_tile));
    end
    if (wc_hold_done && cycle == wc_hold_until)
      note($sformatf("releasing wc_tready at beat %0d of tile %0d", coef_idx % beats_per_tile,
                     coef_idx / beats_per_tile));

    if (cycle - last_activity > longint'(StallLimit)) begin
      fail($sformatf("no progress for %0d cycles: coef %0d/%0d, qf %0d/%0d, wc %0d/%0d, dec %0d/%0d",
                     StallLimit, coef_idx, n_coef, qf_idx, n_qf, wc_idx, n_wc, dec_idx, n_dec));
      $display("BENCH FAIL stalled");
      $finish;
    end
  end

  // Drive the inputs on the falling edge, so that flops on gated clocks
  // never race the bench
  always @(negedge clk) begin
    logic [31:0] junk;
    junk = $urandom;

    // Drive the coefficient source
    if (!rst_n) begin
      coef_tvalid <= 1'b0;
    end else if (coef_tvalid && !coef_moved) begin
      coef_tvalid <= 1'b1;
    end else if (coef_enable && coef_idx < coef_limit && !(coef_idx == coef_hold_beat && cycle < coef_hold_until)
                 && $urandom_range(99) >= coef_gap_pct) begin
      coef_tvalid <= 1'b1;
      coef_tdata <= stim_coef[coef_idx % n_coef][CoefBits-1:0];
      coef_tuser <= stim_coef[coef_idx % n_coef][67:64];
      coef_tlast <= stim_coef[coef_idx % n_coef][68];
    end else begin
      coef_tvalid <= 1'b0;
      coef_tdata <= CoefBits'({junk, ~junk});
      coef_tuser <= junk[3:0];
      coef_tlast <= junk[4];
    end

    // Drive the field source
    if (!rst_n) begin
      qf_tvalid <= 1'b0;
    end else if (qf_tvalid && !qf_moved) begin
      qf_tvalid <= 1'b1;
    end else if (qf_enable && qf_idx < qf_limit && cycle >= qf_release_cycle && $urandom_range(99) >= qf_gap_pct) begin
      qf_tvalid <= 1'b1;
      qf_tdata <= stim_qf[qf_idx % n_qf][15:0];
      qf_tlast <= stim_qf[qf_idx % n_qf][16];
    end else begin
      qf_tvalid <= 1'b0;
      qf_tdata <= junk[23:8];
      qf_tlast <= junk[5];
    end

    // Drive the sinks
    if (wc_hold_tile >= 0 && !wc_hold_done && wc_idx == 512 * wc_hold_tile)
      wc_tready <= 1'b0;
    else if (cycle < wc_hold_until)
      wc_tready <= 1'b0;
    else
      wc_tready <= wc_ready_pct >= 100 || $urandom_range(99) < wc_ready_pct;
    if (dec_tiles < dec_hold_tiles && !dec_held_this_tile && dec_idx == dec_tile_first[dec_tiles])
      dec_tready <= 1'b0;
    else if (cycle < dec_hold_until)
      dec_tready <= 1'b0;
    else
      dec_tready <= dec_ready_pct >= 100 || $urandom_range(99) < dec_ready_pct;
  end

  // APB clock monitor
  always @(posedge pclk) begin
    pcycle++;
    if (!presetn) apb_reset_edges++;
    else apb_reset_edges = 0;

    // Note the clk edge before each pclk edge, and the CTRL setup edges
    pclk_edge_cycle = cycle;
    if (psel && !penable && pwrite && paddr == AddrCtrl && pwdata[0]) begin
      ctrl_setup_cycle = cycle;
      ctrl_setup_time = $realtime;
      ctrl_setup_spacing = int'(($realtime - apb_done_time) / 10.0);
    end
    if (apb_reset_edges > ResetGrace && pready) fail("pready high while presetn is asserted");

    // Check PRDATA is 0 outside the cycle that completes a read
    if (presetn && prdata != '0 && !(pready && psel && penable && !pwrite))
      fail($sformatf("prdata %08h with pready %0d on a %0s at %03h", prdata, pready,
                     psel ? (pwrite ? "write" : "read") : "idle bus", paddr));
  end

  // ---- Field order on the decision stream ----
  // Checked apart from the expected decisions, against the steps that the
  // field source has sent, so that a tile priced with another tile's field
  // is named as such even where the RTL assertions are off (gate level).
  int field_epoch = 0;
  int field_tile = 0;
  int field_varblock = 0;

  function automatic string field_origin(int anchor, logic [15:0] step);
    for (int tile = 0; tile < tiles; tile++)
      if (stim_qf[64 * tile + anchor][15:0] == step) return $sformatf("the step of tile %0d", tile);
    return "no tile's step";
  endfunction

  always @(posedge clk) begin
    int anchor;
    logic [15:0] step;
    logic [15:0] sent;
    if (field_epoch != epoch) begin
      field_epoch = epoch;
      field_tile = 0;
      field_varblock = 0;
    end
    if (dec_tvalid && dec_tready && rst_n && (field_tile < tiles || two_sets)) begin
      anchor = int'(dec_tdata[9:4]);
      step = dec_tdata[31:16];
      sent = stim_qf[(64 * field_tile + anchor) % n_qf][15:0];
      if (qf_idx <= 64 * field_tile + anchor)
        fail($sformatf("field order: tile %0d varblock %0d carries step %04h at anchor %0d, %0s, before its own step moved on qf (%0d steps moved)",
                       field_tile, field_varblock, step, anchor, field_origin(anchor, step), qf_idx));
      else if (step != sent)
        fail($sformatf("field order: tile %0d varblock %0d carries step %04h at anchor %0d, %0s, where its own field has %04h",
                       field_tile, field_varblock, step, anchor, field_origin(anchor, step), sent));
      field_varblock++;
      if (dec_tlast) begin
        field_tile++;
        field_varblock = 0;
      end
    end
  end
  // ---- End of field order on the decision stream ----

  // ---- Commit at a tile start ----
  // A CTRL.COMMIT request is swept across the start of a tile, with the field
  // as the start's last condition (case 1) and with the end of the previous
  // tile's gap (case 2). Each tile's outputs are matched against both table
  // sets. A start's lead is the clk edge, counted from the pclk edge that
  // ends the CTRL setup phase, on which the tile's first beat moves. The
  // request is pending from the fourth or fifth of those edges and prices the
  // tile when it is pending in the cycle that ends with the first beat's
  // edge, so a lead of six or more must give the new set, four or less the
  // old one, and five either, as long as CTRL.COMMIT agrees.
  //
  // The sweep plans each lead from the start measured without a commit
  // (tiles 0 and 1) and strikes it off by the planned lead, so a sequencer
  // that moves the first beat for a commit cannot stall it. The judgment and
  // the closing check of the window use the lead reached.
  localparam int PauseBack = 48;
  localparam int PendingEarliest = 4;
  localparam int PendingLatest = 5;
  localparam int FieldLeadLow = 3;
  localparam int FieldLeadHigh = 18;
  localparam int FieldLeadLate = -8;
  localparam int GapLeadLow = 3;
  localparam int GapLeadHigh = 15;

  int start_case [0:MaxRunTiles-1];
  longint start_setup [0:MaxRunTiles-1];
  realtime start_setup_time [0:MaxRunTiles-1];
  longint start_ref [0:MaxRunTiles-1];
  int start_old [0:MaxRunTiles-1];
  int start_new [0:MaxRunTiles-1];
  int start_commit [0:MaxRunTiles-1];
  int start_plan [0:MaxRunTiles-1];
  int start_verdict [0:MaxRunTiles-1];
  longint drop_cycle [0:MaxRunTiles-1];
  int drop_beat [0:MaxRunTiles-1];
  int drop_count [0:MaxRunTiles-1];
  bit [1:0] wc_sets [0:MaxRunTiles-1];
  bit [1:0] dec_sets [0:MaxRunTiles-1];
  bit [1:0] wc_match = 2'b11;
  bit [1:0] dec_match = 2'b11;
  int wc_word = 0;
  int dec_word = 0;
  int judged = 0;
  int sweep_failures = 0;

  // Match a wc word against both sets
  function automatic void wc_accept_two_sets();
    int content;
    logic [131:0] first;
    logic [131:0] second;
    content = wc_tiles % tiles;
    if (wc_word == 0) wc_match = 2'b11;
    first = exp_wc[512 * content + wc_word];
    second = alt_wc[512 * content + wc_word];
    if (wc_tdata != first[127:0] || wc_tlast != first[128]) wc_match[0] = 1'b0;
    if (wc_tdata != second[127:0] || wc_tlast != second[128]) wc_match[1] = 1'b0;
    wc_idx++;
    wc_word++;
    if (wc_tlast || wc_word == 512) begin
      wc_sets[wc_tiles] = wc_match;
      note($sformatf("tile %0d: all coefficient words out", wc_tiles));
      wc_tiles++;
      wc_word = 0;
      judge_done_tiles();
    end
  endfunction

  // Match a decision against both sets
  function automatic void dec_accept_two_sets();
    int content;
    int first;
    int second;
    content = dec_tiles % tiles;
    if (dec_word == 0) dec_match = 2'b11;
    first = dec_tile_first[content] + dec_word;
    second = alt_dec_first[content] + dec_word;
    if (first >= dec_tile_first[content + 1] || {dec_tlast, dec_tdata} != exp_dec[first][32:0]) dec_match[0] = 1'b0;
    if (second >= alt_dec_first[content + 1] || {dec_tlast, dec_tdata} != alt_dec[second][32:0]) dec_match[1] = 1'b0;
    dec_idx++;
    dec_word++;
    if (dec_tlast) begin
      dec_done_cycle[dec_tiles] = cycle;
      dec_sets[dec_tiles] = dec_match;
      note($sformatf("tile %0d: decisions out, %0d varblocks (cycle %0d)", dec_tiles, dec_word, cycle));
      dec_tiles++;
      dec_word = 0;
      judge_done_tiles();
    end
  endfunction

  // Watch coef_tready in layer 0
  function automatic void watch_layer_zero();
    int tile;
    int beat;
    tile = coef_idx / beats_per_tile;
    beat = coef_idx % beats_per_tile;
    if (tile >= MaxRunTiles || beat == 0 || beat >= beats_per_layer || !coef_tvalid || coef_tready) return;

    // Allow the cycle after the last beat but one, which the block cannot yet tell from the last
    if (beat == beats_per_layer - 1 && cycle == last_beat_cycle + 1) return;
    if (drop_count[tile] == 0) begin
      drop_cycle[tile] = cycle;
      drop_beat[tile] = beat - 1;
    end
    drop_count[tile]++;
  endfunction

  // Name a clk edge against the CTRL setup edge
  function automatic string edge_text(int edge_number);
    return edge_number > 0 ? $sformatf("on clk edge %0d after the setup edge", edge_number)
                           : $sformatf("on clk edge %0d before the setup edge", 1 - edge_number);
  endfunction

  function automatic string set_text(int set);
    return set < 0 ? "neither set" : $sformatf("set %0d", set);
  endfunction

  // Judge the finished tiles
  function automatic void judge_done_tiles();
    while (judged < wc_tiles && judged < dec_tiles && judged < MaxRunTiles) begin
      judge_tile(judged);
      judged++;
    end
  endfunction

  function automatic void judge_tile(int tile);
    bit [1:0] both;
    int priced;
    int lead;
    bit must_new;
    bit must_old;
    string seen;
    string wrong;
    both = wc_sets[tile] & dec_sets[tile];
    priced = both == 2'b01 ? 0 : both == 2'b10 ? 1 : -1;
    lead = int'(tile_start_cycle[tile] - start_setup[tile]);
    wrong = "";

    // Classify the start by its lead
    if (start_case[tile] == 0) begin
      seen = $sformatf("no request at its start, priced with %0s", set_text(priced));
      if (priced != start_old[tile]) wrong = $sformatf("expected set %0d", start_old[tile]);
    end else begin
      must_new = lead > PendingLatest;
      must_old = lead <= PendingEarliest;
      start_verdict[tile] = must_new ? 1 : must_old ? -1 : 0;
      seen = $sformatf("case %0d lead %0d, planned %0d: first beat on clk edge %0d (%0.1f ns) after the CTRL setup edge, at cycle %0d%0s; request %0s; priced with %0s (old %0d, new %0d); CTRL.COMMIT %0d after the first beat",
                       start_case[tile], lead, start_plan[tile], lead,
                       (real'(tile_start_cycle[tile]) - 0.5) * clk_period - start_setup_time[tile],
                       tile_start_cycle[tile],
                       start_case[tile] == 1 ? {", 64th step ", edge_text(int'(start_ref[tile] - start_setup[tile]))} : "",
                       must_new ? "pending before the first beat" : must_old ? "pending after it" : "pending on either side of it",
                       set_text(priced), start_old[tile], start_new[tile], start_commit[tile]);
      if (priced < 0)
        wrong = "outputs match neither set";
      else if (must_new && priced != start_new[tile])
        wrong = "a request pending before the first beat must price the tile with the new set";
      else if (must_old && priced != start_old[tile])
        wrong = "a request pending only after the first beat must leave the tile with the old set";
      else if (priced == start_new[tile] && start_commit[tile] != 0)
        wrong = "CTRL.COMMIT must read 0 once the commit has been applied";
      else if (priced == start_old[tile] && start_commit[tile] != 1)
        wrong = "CTRL.COMMIT must read 1 while the commit waits for the next tile";
      if (must_new && start_commit[tile] != 0 && priced != start_new[tile])
        wrong = {wrong, "; CTRL.COMMIT must read 0 after the first beat when the request was pending before it"};
    end
    if (drop_count[tile] != 0) begin
      seen = {seen, $sformatf("; coef_tready low in layer 0 at cycle %0d (%0d after the first beat, after beat %0d), %0d cycles with coef_tvalid high",
                              drop_cycle[tile], int'(drop_cycle[tile] - tile_start_cycle[tile]), drop_beat[tile], drop_count[tile])};
      wrong = {wrong, wrong == "" ? "" : "; ", "coef_tready may drop in layer 0 only after a beat that could be the last"};
    end
    if (wrong == "") begin
      note($sformatf("tile %0d: %0s", tile, seen));
    end else begin
      sweep_failures++;
      fail($sformatf("tile %0d: %0s: %0s", tile, seen, wrong));
    end
  endfunction

  // Find the first pclk edge after a clk edge, named by the clk edge just before it
  function automatic longint pclk_setup_from(longint earliest);
    longint edge_cycle;
    edge_cycle = pclk_edge_cycle;
    while (edge_cycle < earliest) edge_cycle += 10;
    return edge_cycle;
  endfunction

  // Request a commit with its setup phase ending at a chosen pclk edge. The
  // request is pending four or five clk edges later only when the previous
  // access completed at least two pclk edges before that edge, so wait at
  // least one falling edge and check the spacing.
  task automatic commit_request_at(longint setup_cycle);
    logic [31:0] unused;
    bit err;
    int result;
    do @(negedge pclk); while (pclk_edge_cycle + 10 < setup_cycle);
    if (pclk_edge_cycle + 10 != setup_cycle)
      fail($sformatf("commit request for the pclk edge after clk edge %0d missed it", setup_cycle));
    apb_access(1'b1, AddrCtrl, 32'h1, 4'hF, unused, err, result);
    if (result != 0 || err) fail("CTRL write of the commit request did not complete cleanly");
    if (ctrl_setup_cycle != setup_cycle)
      fail($sformatf("CTRL setup edge after clk edge %0d instead of %0d", ctrl_setup_cycle, setup_cycle));
    if (ctrl_setup_spacing < 2)
      fail($sformatf("CTRL write set up %0d pclk edge%0s after the previous access completed, which starts its request a pclk edge late",
                     ctrl_setup_spacing, ctrl_setup_spacing == 1 ? "" : "s"));
  endtask

  // Poll CTRL until the commit has been applied
  task automatic wait_commit_applied(string what);
    logic [31:0] data;
    bit err;
    for (int polls = 0; polls < 50; polls++) begin
      reg_read(AddrCtrl, data, err);
      if (!err && !data[0]) return;
    end
    fail($sformatf("CTRL.COMMIT still 1 after 50 polls %0s", what));
  endtask

  // Strike a lead off its list
  function automatic void take_target(ref int targets [$], input int lead);
    foreach (targets[i]) begin
      if (targets[i] == lead) begin
        targets.delete(i);
        return;
      end
    end
  endfunction

  // List leads for a report
  function automatic string list_text(int values [$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text == "" ? " none" : text;
  endfunction

  task automatic commit_start_run();
    int field_targets [$];
    int gap_targets [$];
    int active;
    int shadow;
    bit pending;
    int tile;
    int next;
    int plan;
    int target;
    longint beat_lead;
    longint gap_lead;
    longint step_lead;
    longint paused;
    longint base;
    longint setup;
    longint release_cycle;
    logic [31:0] data;
    bit err;

    if (clk_period != 1.0) begin
      $display("BENCH FAIL [%0s] the sweep steps pclk edges of ten clk cycles and needs a 1.0 ns clk, not %0.3f ns",
               test_label, clk_period);
      $finish;
    end

    // Clear the sweep's records
    fail_limit = fails + MaxRunTiles + MaxFails;
    judged = 0;
    wc_word = 0;
    dec_word = 0;
    for (int i = 0; i < MaxRunTiles; i++) begin
      start_case[i] = 0;
      start_setup[i] = -1;
      start_commit[i] = -1;
      start_plan[i] = 0;
      start_verdict[i] = 0;
      drop_count[i] = 0;
    end

    // Plan the leads
    for (int value = FieldLeadHigh; value >= FieldLeadLow; value--) field_targets.push_back(value);
    field_targets.push_back(FieldLeadLate);
    for (int value = GapLeadHigh; value >= GapLeadLow; value--) gap_targets.push_back(value);
    note($sformatf("sweep: planned leads%0s with the field last,%0s with the gap last",
                   list_text(field_targets), list_text(gap_targets)));

    // Load set 1 into the shadow tables, with set 0 active
    active = 0;
    program_set(1);
    shadow = 1;
    pending = 1'b0;

    // Time the start after the 64th step with tile 0 and the tile gap with tile 1
    start_old[0] = 0;
    start_old[1] = 0;
    coef_limit = 2 * beats_per_tile;
    qf_limit = 128;
    coef_hold_beat = beats_per_tile - PauseBack;
    coef_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
    coef_enable = 1'b1;
    qf_enable = 1'b1;
    while (coef_idx < coef_hold_beat) @(negedge clk);
    beat_lead = tile_start_cycle[0] - field_done_cycle[0];
    paused = cycle;
    coef_hold_until = paused + 2;
    while (coef_idx <= beats_per_tile) @(negedge clk);
    gap_lead = tile_start_cycle[1] - (paused + 3);
    note($sformatf("tile start: the first beat moves %0d cycles after the 64th step, and %0d cycles after beat %0d of the previous tile",
                   beat_lead, gap_lead, coef_hold_beat));
    step_lead = 64;

    tile = 1;
    forever begin
      // Read CTRL.COMMIT once the tile has started, and again late in the tile while it waits
      if (start_case[tile] != 0) begin
        reg_read(AddrCtrl, data, err);
        start_commit[tile] = err ? -1 : int'(data[0]);
        note($sformatf("tile %0d: CTRL.COMMIT reads %0d after the first beat", tile, data[0]));
        if (data[0]) begin
          pending = 1'b1;
          while (coef_idx < (tile + 1) * beats_per_tile - PauseBack) @(negedge clk);
          reg_read(AddrCtrl, data, err);
          if (err || !data[0])
            fail($sformatf("tile %0d: CTRL.COMMIT reads %0d in layer 9, before the next point between tiles", tile, data[0]));
        end else begin
          active = shadow;
        end
      end
      if ((field_targets.size() == 0 && gap_targets.size() == 0) || tile + 1 >= MaxRunTiles) break;

      // A commit still pending is applied at the next point between tiles, so
      // only a field-last start may follow. Take the gap-last leads first, so
      // that the pending ones among them find a field-last lead to follow.
      // Should the field-last leads run out first, repeat the highest one,
      // which leaves nothing pending.
      next = tile + 1;
      if (pending || gap_targets.size() == 0) plan = 1;
      else plan = 2;
      coef_limit = (next + 1) * beats_per_tile;
      start_case[next] = plan;
      target = plan == 2 ? gap_targets[0] : field_targets.size() != 0 ? field_targets[0] : FieldLeadHigh;

      if (plan == 2) begin
        // Send the field now and pause late in this tile to place the gap end
        qf_limit = 64 * (next + 1);
        if (shadow == active) begin
          program_set(1 - active);
          shadow = 1 - active;
        end
        coef_hold_beat = next * beats_per_tile - PauseBack;
        coef_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
        if (coef_idx > coef_hold_beat) fail($sformatf("tile %0d: pause beat %0d already passed", tile, coef_hold_beat));
        while (coef_idx < coef_hold_beat) @(negedge clk);
        paused = cycle;
        base = paused + 3 + gap_lead;
        setup = pclk_setup_from(base - target);
        coef_hold_until = paused + 2 + (setup + target - base);
        start_ref[next] = setup + target;
        start_old[next] = active;
        start_new[next] = shadow;
        note($sformatf("tile %0d: gap last, lead %0d, first beat predicted at cycle %0d, source paused %0d cycles",
                       next, target, start_ref[next], int'(setup + target - base)));
        commit_request_at(setup);
      end else begin
        // Release the field at a chosen cycle once this tile's gap is over
        if (!pending && shadow == active) begin
          program_set(1 - active);
          shadow = 1 - active;
        end
        while (dec_tiles < next) @(negedge clk);
        if (pending) begin
          reg_read(AddrCtrl, data, err);
          if (err || data[0]) begin
            fail($sformatf("tile %0d: CTRL.COMMIT still %0d after the tile gap, the next point between tiles", tile, data[0]));
            wait_commit_applied("after the tile gap");
          end
          active = shadow;
          pending = 1'b0;
          program_set(1 - active);
          shadow = 1 - active;
        end
        setup = pclk_setup_from(cycle + 100);
        release_cycle = setup + target - beat_lead - step_lead;
        qf_release_cycle = release_cycle;
        qf_limit = 64 * (next + 1);
        start_old[next] = active;
        start_new[next] = shadow;
        note($sformatf("tile %0d: field last, lead %0d, field released at cycle %0d", next, target, release_cycle));
        commit_request_at(setup);
      end
      start_setup[next] = ctrl_setup_cycle;
      start_setup_time[next] = ctrl_setup_time;
      while (coef_idx <= next * beats_per_tile) @(negedge clk);

      // Strike the planned lead reached
      if (plan == 1) begin
        start_ref[next] = field_done_cycle[next];
        start_plan[next] = int'(field_done_cycle[next] + beat_lead - start_setup[next]);
        step_lead = field_done_cycle[next] - release_cycle;
        take_target(field_targets, start_plan[next]);
      end else begin
        start_plan[next] = int'(start_ref[next] - start_setup[next]);
        take_target(gap_targets, start_plan[next]);
      end
      if (start_plan[next] != target)
        note($sformatf("tile %0d: planned lead %0d reached instead of %0d", next, start_plan[next], target));
      tile = next;
    end

    // Wait for the last tile's outputs and its commit
    note("sweep done, waiting for the last tile");
    while (judged <= tile && cycle - last_activity < 20000) @(negedge clk);
    if (judged <= tile) fail($sformatf("outputs of tile %0d never completed", judged));
    if (pending) wait_commit_applied("after the last tile");
    reg_expect(AddrStatus, 32'h0, "STATUS at the end");

    // Report the leads reached and check that each case brackets the window
    for (int plan = 1; plan <= 2; plan++) begin
      int leads [$];
      int counts [3];
      counts = '{0, 0, 0};
      for (int i = 2; i <= tile; i++) begin
        if (start_case[i] == plan) begin
          leads.push_back(int'(tile_start_cycle[i] - start_setup[i]));
          counts[start_verdict[i] + 1]++;
        end
      end
      note($sformatf("case %0d leads reached:%0s; %0d starts with the old set due, %0d with either, %0d with the new",
                     plan, list_text(leads), counts[0], counts[1], counts[2]));
      if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
        fail($sformatf("case %0d does not bracket the window: %0d starts with the old set due, %0d with either, %0d with the new",
                       plan, counts[0], counts[1], counts[2]));
    end
    begin
      bit early;
      early = 1'b0;
      for (int i = 2; i <= tile; i++)
        if (start_case[i] == 1 && start_setup[i] + PendingLatest < start_ref[i]) early = 1'b1;
      if (!early) fail("case 1 has no request pending before the 64th step moved");
    end
    if (field_targets.size() != 0 || gap_targets.size() != 0)
      fail($sformatf("sweep left planned leads unreached:%0s with the field last,%0s with the gap last",
                     list_text(field_targets), list_text(gap_targets)));
    note($sformatf("%0d tiles, %0d of them with a wrong start", tile + 1, sweep_failures));
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", fails);
    $finish;
  endtask
  // ---- End of commit at a tile start ----

  // Waiting tasks
  task automatic wait_clk(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic wait_coef(int beats);
    while (coef_idx < beats) @(negedge clk);
  endtask

  // One APB access, started at a falling pclk edge. The result is 0 when
  // the access completed and 1 when presetn ended it.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                            output int result);
    int waits;
    waits = 0;
    rdata = '0;
    err = 1'b0;
    result = 1;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? data : $urandom;
    pstrb <= write ? strb : 4'h0;
    @(negedge pclk);
    if (presetn) begin
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (pready) begin
          rdata = prdata;
          err = pslverr;
          result = 0;
          if (addr != AddrId) apb_done_time = $realtime;
          break;
        end
        waits++;
        if (waits == 1000) begin
          fail($sformatf("APB %0s at %03h got no pready in %0d cycles", write ? "write" : "read", addr, waits));
          result = 2;
          break;
        end
      end
      @(negedge pclk);
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    pstrb <= 4'h0;
    apb_waits = waits;
    last_activity = cycle;

    // Check the wait states against the register's domain
    if (result == 0 && addr == AddrId && !write && waits != 0)
      fail($sformatf("ID access took %0d wait states instead of none", waits));
    if (result == 0 && addr != AddrId && !err && waits < 2)
      fail($sformatf("clk-domain access at %03h completed after only %0d wait states", addr, waits));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
    int result;
    @(negedge pclk);
    apb_access(1'b0, addr, '0, 4'h0, data, err, result);
    if (result != 0) fail($sformatf("read at %03h did not complete", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output bit err);
    logic [31:0] unused;
    int result;
    @(negedge pclk);
    apb_access(1'b1, addr, data, strb, unused, err, result);
    if (result != 0) fail($sformatf("write at %03h did not complete", addr));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit err;
    reg_read(addr, data, err);
    if (err) fail($sformatf("read of %0s (%03h) returned PSLVERR", what, addr));
    else if (data != value)
      fail($sformatf("read of %0s (%03h): expected %08h, got %08h", what, addr, value, data));
  endtask

  task automatic reg_set(input logic [11:0] addr, input logic [31:0] data, input string what);
    bit err;
    reg_write(addr, data, 4'hF, err);
    if (err) fail($sformatf("write of %0s (%03h) returned PSLVERR", what, addr));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr);
    logic [31:0] data;
    bit err;
    if (write) reg_write(addr, 32'hFFFF_FFFF, 4'hF, err);
    else reg_read(addr, data, err);
    if (!err) fail($sformatf("%0s at unlisted address %03h completed without PSLVERR",
                             write ? "write" : "read", addr));
  endtask

  function automatic logic [11:0] table_addr(int entry);
    if (entry < 12) return AddrRate + 12'(4 * entry);
    if (entry < 22) return AddrWeight + 12'(4 * (entry - 12));
    return AddrBias + 12'(4 * (entry - 22));
  endfunction

  function automatic logic [7:0] table_default(int entry);
    if (entry < 12) return 8'(16 * entry);
    if (entry < 22) return 8'd16;
    return 8'(4 * (entry - 22));
  endfunction

  function automatic string table_name(int entry);
    if (entry < 12) return $sformatf("RATE[%0d]", entry);
    if (entry < 22) return $sformatf("WEIGHT[%0d]", entry - 12);
    return $sformatf("BIAS[%0d]", entry - 22);
  endfunction

  // Read TILES and check it against the decisions seen around the access
  task automatic check_tiles();
    logic [31:0] data;
    bit err;
    int tiles_before;
    int at_epoch;
    tiles_before = dec_tiles;
    at_epoch = epoch;
    reg_read(AddrTiles, data, err);
    if (epoch != at_epoch) return;
    if (err) fail("read of TILES returned PSLVERR");
    else if (int'(data) < tiles_before || int'(data) > dec_tiles)
      fail($sformatf("TILES read %0d while %0d to %0d tiles had sent dec_tlast", data, tiles_before, dec_tiles));
  endtask

  // Register values after reset, unlisted addresses, strobes and read-only bits
  task automatic check_registers();
    logic [31:0] data;
    bit err;
    note("checking register reset values");
    reg_expect(AddrId, IdValue, "ID");
    reg_expect(AddrCtrl, 32'h0, "CTRL");
    reg_expect(AddrStatus, 32'h0, "STATUS");
    reg_expect(AddrTiles, 32'h0, "TILES");
    for (int i = 0; i < 32; i++) reg_expect(table_addr(i), {24'h0, table_default(i)}, table_name(i));

    note("checking unlisted addresses, strobes and read-only bits");
    reg_expect_error(1'b0, 12'h010);
    reg_expect_error(1'b1, 12'h010);
    reg_expect_error(1'b0, 12'h0FC);
    reg_expect_error(1'b1, 12'h102);
    reg_expect_error(1'b0, 12'h102);
    reg_expect_error(1'b1, 12'h130);
    reg_expect_error(1'b0, 12'h168);
    reg_expect_error(1'b1, 12'h1A8);
    reg_expect_error(1'b0, 12'hFFC);
    reg_expect(AddrRate, 32'h0, "RATE[0] after a write to 102");
    reg_expect(AddrRate + 12'd44, 32'd176, "RATE[11] after a write to 130");

    reg_write(AddrWeight + 12'd12, 32'hA5C3_E10F, 4'b0001, err);
    reg_expect(AddrWeight + 12'd12, 32'h0000_000F, "WEIGHT[3] after a byte 0 write");
    reg_write(AddrWeight + 12'd12, 32'h0000_0077, 4'b1110, err);
    reg_expect(AddrWeight + 12'd12, 32'h0000_000F, "WEIGHT[3] after a write without byte 0");
    reg_set(AddrWeight + 12'd12, 32'd16, "WEIGHT[3]");
    reg_expect(AddrWeight + 12'd12, 32'd16, "WEIGHT[3]");

    reg_write(AddrId, 32'h0, 4'hF, err);
    reg_expect(AddrId, IdValue, "ID after a write");
    reg_write(AddrTiles, 32'h0000_1234, 4'hF, err);
    reg_expect(AddrTiles, 32'h0, "TILES after a write");
    reg_set(AddrCtrl, 32'hFFFF_FFFE, "CTRL");
    reg_expect(AddrCtrl, 32'h0, "CTRL after writing 0 to COMMIT");
    reg_set(AddrStatus, 32'hFFFF_FFFF, "STATUS");
    reg_expect(AddrStatus, 32'h0, "STATUS after a clearing write");
  endtask

  // Write a table set into the shadow tables and read it back
  task automatic program_set(int set);
    note($sformatf("writing table set %0d", set));
    for (int i = 0; i < 32; i++) reg_set(table_addr(i), {24'h0, table_bytes[32 * set + i]}, table_name(i));
    for (int i = 0; i < 32; i++)
      reg_expect(table_addr(i), {24'h0, table_bytes[32 * set + i]}, $sformatf("%0s of set %0d", table_name(i), set));
  endtask

  // Request a commit and poll CTRL until it has been applied
  task automatic commit(bit expect_pending);
    logic [31:0] data;
    bit err;
    int polls;
    reg_set(AddrCtrl, 32'h1, "CTRL");
    polls = 0;
    forever begin
      reg_read(AddrCtrl, data, err);
      if (err) fail("read of CTRL returned PSLVERR");
      if (polls == 0 && expect_pending && !data[0]) fail("CTRL.COMMIT read 0 while a tile was in progress");
      if (!data[0]) break;
      polls++;
      if (polls == 1000) begin
        fail("CTRL.COMMIT still 1 after 1000 polls");
        return;
      end
      wait_pclk(4);
    end
    note($sformatf("commit applied after %0d polls", polls));
  endtask

  // Start both sources for the whole case
  task automatic start_sources();
    coef_limit = n_coef;
    qf_limit = n_qf;
    coef_enable = 1'b1;
    qf_enable = 1'b1;
  endtask

  function automatic bit case_done();
    return coef_idx == n_coef && qf_idx == n_qf && wc_idx == n_wc && dec_idx == n_dec;
  endfunction

  // Table events of the case, then wait for every beat while polling TILES
  task automatic follow_case();
    if (meta[6] != None) begin
      wait_coef(int'(meta[6]) * beats_per_tile + 1);
      note($sformatf("tile %0d in progress: writing set 1 and committing", meta[6]));
      program_set(1);
      commit(1'b1);
    end
    if (meta[7] != None) begin
      coef_limit = (int'(meta[7]) + 1) * beats_per_tile;
      while (!(coef_idx == coef_limit && wc_tiles > int'(meta[7]) && dec_tiles > int'(meta[7]))) @(negedge clk);
      note($sformatf("idle after tile %0d: writing set 1 and committing", meta[7]));
      program_set(1);
      commit(1'b0);
      coef_limit = n_coef;
    end
    while (!case_done()) begin
      for (int i = 0; i < 3000 && !case_done(); i++) @(negedge clk);
      if (!case_done()) check_tiles();
    end
  endtask

  // Final checks of the run
  task automatic finish_case();
    logic [31:0] data;
    bit err;
    note("all beats done, watching for extra beats");
    wait_clk(500);
    reg_expect(AddrStatus, meta[8], "STATUS at the end");
    reg_expect(AddrTiles, tiles, "TILES at the end");
    reg_expect(AddrCtrl, 32'h0, "CTRL at the end");
    if (meta[8] != 0) begin
      reg_set(AddrStatus, 32'h1, "STATUS");
      reg_expect(AddrStatus, meta[8] & 32'h6, "STATUS after clearing bit 0");
      reg_set(AddrStatus, 32'h6, "STATUS");
      reg_expect(AddrStatus, 32'h0, "STATUS after clearing bits 1 and 2");
    end
    if (test_name == "workload") begin
      longint span;
      longint intervals;
      int mean;
      intervals = longint'(tiles) - 1;
      span = dec_done_cycle[tiles - 1] - dec_done_cycle[0];
      mean = int'((span + intervals / 2) / intervals);
      note($sformatf("steady state over tiles 1 to %0d: %0d cycles, from first beats %0d cycles",
                     tiles - 1, mean, int'((tile_start_cycle[tiles - 1] - tile_start_cycle[0]) / intervals)));
      $display("FIGURE tile_cycles %0d", mean);
    end
    if (next_case != "") return;
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", fails);
    $finish;
  endtask

  // Follow-on case: reset the core, then load the case and program its tables
  task automatic start_next_case();
    note($sformatf("case %0s done, resetting the core for case %0s", case_name, next_case));
    coef_enable = 1'b0;
    qf_enable = 1'b0;
    @(negedge pclk);
    rst_n <= 1'b0;
    wait_pclk(4);
    rst_n <= 1'b1;
    wait_pclk(8);
    case_name = next_case;
    test_label = {test_name, "/", case_name};
    next_case = "";
    load_case();
    if (meta[9] == 0) begin
      program_set(0);
      commit(1'b0);
    end
  endtask

  // Core reset in mid-traffic with APB accesses during and right after it
  task automatic clk_reset_with_access(bit write_first);
    logic [31:0] data;
    bit err;
    bit write_err;
    int result;
    realtime start;
    logic [11:0] addr;
    logic [31:0] value;
    addr = AddrRate + 12'd12;
    value = 32'h99;
    if (meta[9] == 0) coef_enable = 1'b0;
    if (meta[9] == 0) qf_enable = 1'b0;
    @(negedge clk);
    rst_n <= 1'b0;
    start = $realtime;
    note($sformatf("rst_n asserted at coefficient beat %0d, wc word %0d, decision %0d", coef_idx, wc_idx, dec_idx));

    // Access clk-domain registers while the reset lasts
    #30.0;
    reg_read(addr, data, err);
    if (!err) fail($sformatf("read of RATE[3] during core reset returned %08h without PSLVERR", data));
    reg_write(addr, value, 4'hF, err);
    if (!err) fail("write of RATE[3] during core reset completed without PSLVERR");
    reg_expect(AddrId, IdValue, "ID during core reset");
    if (rst_n) fail("APB accesses outlasted the core reset");
    while ($realtime - start < 200.0) @(negedge pclk);

    // The pclk side sees the end of a core reset through a synchronizer, so
    // an access right after it may still end with PSLVERR. It must then
    // change nothing.
    @(negedge pclk);
    rst_n <= 1'b1;
    if (write_first) begin
      apb_access(1'b1, addr, value, 4'hF, data, write_err, result);
      note($sformatf("write in the first cycle after rst_n: %0s", write_err ? "PSLVERR" : "done"));
      reg_read(addr, data, err);
    end else begin
      apb_access(1'b0, addr, '0, 4'h0, data, err, result);
      note($sformatf("read in the first cycle after rst_n: %0s", err ? "PSLVERR" : "done"));
      write_err = 1'b1;
    end
    if (result != 0) fail("access after the core reset did not complete");
    if (!err && data != (write_err ? 32'd48 : value))
      fail($sformatf("RATE[3] right after the core reset: expected %08h, got %08h", write_err ? 32'd48 : value, data));

    // Check and restore once the reset has settled
    wait_pclk(10);
    reg_expect(addr, write_err ? 32'd48 : value, "RATE[3] after the core reset");
    reg_set(addr, 32'd48, "RATE[3]");
    reg_expect(AddrStatus, 32'h0, "STATUS after the core reset");
    reg_expect(AddrTiles, 32'h0, "TILES after the core reset");
    if (meta[9] == 0) begin
      program_set(0);
      commit(1'b0);
      start_sources();
    end
  endtask

  // APB reset with an access in flight, then an access in the first cycle after it
  task automatic apb_reset_with_access(bit write_in_flight, int hold_cycles);
    logic [31:0] data;
    bit err;
    int result;
    logic [11:0] addr;
    logic [31:0] orig;
    addr = AddrRate + 12'd20;
    orig = meta[9] == 0 ? {24'h0, table_bytes[5]} : 32'd80;
    @(negedge pclk);
    fork
      begin
        logic [31:0] unused;
        bit unused_err;
        int unused_result;
        if (write_in_flight) apb_access(1'b1, addr, 32'hA5, 4'hF, unused, unused_err, unused_result);
        else apb_access(1'b0, AddrTiles, '0, 4'h0, unused, unused_err, unused_result);
      end
      begin
        wait_pclk(2);
        presetn <= 1'b0;
        note($sformatf("presetn asserted with a %0s in flight, coefficient beat %0d, wc word %0d",
                       write_in_flight ? "write" : "read", coef_idx, wc_idx));
      end
    join
    while (apb_reset_edges < hold_cycles - 1) @(negedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
    if (write_in_flight) begin
      apb_access(1'b0, addr, '0, 4'h0, data, err, result);
      if (result != 0) fail("read in the first cycle after presetn did not complete");
      else if (err) fail("read in the first cycle after presetn returned PSLVERR");
      else if (data != orig && data != 32'hA5)
        fail($sformatf("RATE[5] after an interrupted write: expected %08h or 000000a5, got %08h", orig, data));
      note($sformatf("interrupted write %0s", data == 32'hA5 ? "took effect" : "was dropped"));
      reg_set(addr, orig, "RATE[5]");
    end else begin
      apb_access(1'b1, addr, 32'h3C, 4'hF, data, err, result);
      if (result != 0) fail("write in the first cycle after presetn did not complete");
      else if (err) fail("write in the first cycle after presetn returned PSLVERR");
      reg_expect(addr, 32'h3C, "RATE[5] after a write right after presetn");
      reg_set(addr, orig, "RATE[5]");
    end
    reg_expect(addr, orig, "RATE[5] restored");
  endtask

  // Reset pulse of exactly four pclk periods, starting at a falling pclk edge
  task automatic min_reset(bit core, bit apb);
    @(negedge pclk);
    note($sformatf("minimum reset of %0s at coefficient beat %0d, wc word %0d, decision %0d",
                   core && apb ? "both domains" : core ? "the core" : "APB", coef_idx, wc_idx, dec_idx));
    if (core) rst_n <= 1'b0;
    if (apb) presetn <= 1'b0;
    wait_pclk(4);
    if (core) rst_n <= 1'b1;
    if (apb) presetn <= 1'b1;
  endtask

  // First access after a minimum reset
  task automatic access_after_min_reset(bit core);
    logic [31:0] data;
    bit err;
    int result;
    apb_access(1'b0, AddrRate + 12'd8, '0, 4'h0, data, err, result);
    if (result != 0) fail("read right after the minimum reset did not complete");
    else if (!core && err) fail("read right after an APB reset returned PSLVERR");
    else if (!err && data != 32'd32) fail($sformatf("RATE[2] right after the minimum reset: expected 00000020, got %08h", data));
    wait_pclk(10);
    reg_expect(AddrRate + 12'd8, 32'd32, "RATE[2] after the minimum reset");
  endtask

  // Core reset asserted in every pclk cycle of one access
  task automatic reset_sweep(bit write);
    logic [31:0] data;
    bit err;
    int result;
    int length;
    logic [11:0] addr;
    addr = AddrRate + 12'd8;
    reg_set(addr, 32'h77, "RATE[2]");
    reg_read(addr, data, err);
    length = apb_waits + 2;
    note($sformatf("core reset sweep over a %0d-cycle %0s", length, write ? "write" : "read"));
    for (int k = 0; k <= length; k++) begin
      if (!write) reg_set(addr, 32'h77, "RATE[2]");
      @(negedge pclk);
      fork
        apb_access(write, addr, 32'h55, 4'hF, data, err, result);
        begin
          wait_pclk(k);
          rst_n <= 1'b0;
          wait_pclk(4);
          rst_n <= 1'b1;
        end
      join
      if (result != 0) fail($sformatf("access with rst_n in its cycle %0d did not complete", k));
      else if (!write && !err && data != 32'h77)
        fail($sformatf("read with rst_n in its cycle %0d returned %08h, neither 00000077 nor PSLVERR", k, data));
      note($sformatf("rst_n in cycle %0d of the %0s: %0s", k, write ? "write" : "read", err ? "PSLVERR" : "done"));
      wait_pclk(12);
      reg_expect(addr, 32'd32, $sformatf("RATE[2] after rst_n in cycle %0d", k));
    end
  endtask

  // Load the case
  task automatic load_case();
    string dir;
    int fd;
    dir = {"tests/cases/", case_name, "/"};
    fd = $fopen({dir, "meta.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %0smeta.hex not found", dir));
      $display("BENCH FAIL missing case");
      $finish;
    end
    $fclose(fd);
    for (int i = 0; i < 10; i++) meta[i] = '0;
    $readmemh({dir, "meta.hex"}, meta);
    $readmemh({dir, "tables.hex"}, table_bytes);
    $readmemh({dir, "stim_coef.hex"}, stim_coef);
    $readmemh({dir, "stim_qf.hex"}, stim_qf);
    $readmemh({dir, "exp_wc.hex"}, exp_wc);
    $readmemh({dir, "exp_dec.hex"}, exp_dec);
    fd = $fopen({dir, "alt_wc.hex"}, "r");
    two_sets = fd != 0;
    if (two_sets) begin
      $fclose(fd);
      $readmemh({dir, "alt_wc.hex"}, alt_wc);
      $readmemh({dir, "alt_dec.hex"}, alt_dec);
    end
    lanes = int'(meta[0]);
    tiles = int'(meta[1]);
    n_coef = int'(meta[2]);
    n_qf = int'(meta[3]);
    n_wc = int'(meta[4]);
    n_dec = int'(meta[5]);
    beats_per_layer = (LayerCoefs + PortLanes - 1) / PortLanes;
    beats_per_tile = 10 * beats_per_layer;
    if (lanes != PortLanes || tiles < 1 || tiles > MaxTiles || n_coef != tiles * beats_per_tile || n_qf != 64 * tiles
        || n_wc != 512 * tiles || n_dec < tiles || n_dec > 64 * tiles) begin
      $display("BENCH FAIL case %0s: inconsistent meta.hex (lanes %0d tiles %0d beats %0d steps %0d words %0d decisions %0d)",
               case_name, meta[0], tiles, n_coef, n_qf, n_wc, n_dec);
      $finish;
    end

    // Find where each tile's decisions start
    begin
      int tile;
      tile = 0;
      dec_tile_first[0] = 0;
      for (int i = 0; i < n_dec; i++) begin
        if (exp_dec[i][32]) begin
          tile++;
          if (tile <= MaxTiles) dec_tile_first[tile] = i + 1;
        end
      end
      if (tile != tiles) begin
        $display("BENCH FAIL case %0s: exp_dec.hex has %0d tiles, meta.hex %0d", case_name, tile, tiles);
        $finish;
      end
    end
    if (two_sets) begin
      int tile;
      tile = 0;
      alt_dec_first[0] = 0;
      for (int i = 0; i < MaxTiles * 64 && tile < tiles; i++) begin
        if (alt_dec[i][32] === 1'b1) begin
          tile++;
          alt_dec_first[tile] = i + 1;
        end
      end
      if (tile != tiles) begin
        $display("BENCH FAIL case %0s: alt_dec.hex has %0d tiles, meta.hex %0d", case_name, tile, tiles);
        $finish;
      end
    end
    note($sformatf("case %0s: %0d tiles, %0d beats, %0d decisions, set 1 during tile %0d, idle commit after tile %0d, STATUS %0d%0s",
                   case_name, tiles, n_coef, n_dec, $signed(meta[6]), $signed(meta[7]), meta[8],
                   meta[9] == 1 ? ", default tables" : ""));
  endtask

  // Watchdog
  initial begin
    #2.0ms;
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---- Start state report ----
  // The reset runs start every register of the model from a random value
  // (+verilator+rand+reset+2). The seed is the simulator's own, fixed by the
  // command line, so a failing start can be repeated.
  initial begin
    int seed;
    int mode;
    string start;
    if (!$value$plusargs("verilator+seed+%d", seed)) seed = 0;
    if ($test$plusargs("verilator+rand+reset+2")) start = "random";
    else if ($value$plusargs("verilator+rand+reset+%d", mode) && mode == 1) start = "all ones";
    else start = "zero";
    $display("register start state: %0s, seed %0d", start, seed);
  end
  // ---- End of start state report ----

  // Test sequence
  initial begin : test_sequence
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_label = test_name;
    if (test_name == "workload" || test_name == "backpressure") case_name = "workload";
    else if (test_name == "reset_clk" || test_name == "reset_min") case_name = "defaults";
    else if (test_name == "reset_apb") case_name = "tables";
    else case_name = test_name;

    // Run the merge-loop edges after the fractions
    if (test_name == "fractions") next_case = "bypass";

    // Run the lane-end case after the saturation
    if (test_name == "saturation") next_case = "lane_end";

    // Sweep a commit across tile starts after the idle commit
    if (test_name == "idle_commit") next_case = "commit_start";

    #0.1;
    void'($urandom(run_hash + 1));
    note($sformatf("clk period %0.3f ns, pclk phase %0.3f ns", clk_period, pclk_phase));
    load_case();

    // Set the pacing of the run
    if (test_name == "backpressure") begin
      coef_gap_pct = 10;
      qf_gap_pct = 20;
      wc_ready_pct = 60;
      dec_ready_pct = 50;
      dec_hold_tiles = 3;
      wc_hold_tile = 1;
      wc_hold_cycles = 4000;
    end else if (test_name == "flat") begin
      wc_ready_pct = 90;
      dec_ready_pct = 80;
    end else if (test_name == "partition") begin
      coef_gap_pct = 5;
      qf_gap_pct = 10;
    end else if (test_name == "saturation") begin
      coef_gap_pct = 3;
      wc_ready_pct = 80;
    end else if (test_name == "fractions") begin
      coef_gap_pct = 4;
      dec_ready_pct = 85;
    end else if (test_name == "errors") begin
      coef_gap_pct = 5;
      qf_gap_pct = 5;
      dec_ready_pct = 90;
    end else if (test_name == "reset_clk") begin
      wc_ready_pct = 60;
    end else if (test_name == "reset_apb") begin
      coef_gap_pct = 2;
      qf_gap_pct = 2;
      wc_ready_pct = 90;
      dec_ready_pct = 90;
    end

    // Release both resets
    #50.0;
    @(negedge clk);
    rst_n <= 1'b1;
    @(negedge pclk);
    presetn <= 1'b1;
    wait_pclk(8);

    check_registers();
    if (meta[9] == 0) begin
      program_set(0);
      commit(1'b0);
    end
    start_sources();

    if (test_name == "backpressure") begin
      // Delay the first step of tile 3 and the 64th step of tile 4
      qf_limit = 3 * 64;
      while (!(coef_idx >= 3 * beats_per_tile && dec_tiles >= 2)) @(negedge clk);
      wait_clk(150 + $urandom_range(100));
      note("releasing the field of tile 3 late");
      qf_limit = 5 * 64 - 1;
      while (!(coef_idx >= 4 * beats_per_tile && dec_tiles >= 3 && qf_idx == qf_limit)) @(negedge clk);
      wait_clk(150 + $urandom_range(100));
      note("releasing the 64th step of tile 4 late");
      qf_limit = n_qf;
    end else if (test_name == "reset_clk") begin
      wait_coef(3 * beats_per_layer + 500);
      clk_reset_with_access(1'b1);
      while (!(coef_idx > beats_per_tile && wc_idx >= 100)) @(negedge clk);
      clk_reset_with_access(1'b0);
    end else if (test_name == "reset_apb") begin
      wait_coef(3000);
      apb_reset_with_access(1'b1, 6);
      wait_coef(6500);
      apb_reset_with_access(1'b0, 4);
    end else if (test_name == "reset_min") begin
      wait_coef(2000 + $urandom_range(9000));
      min_reset(1'b1, 1'b1);
      access_after_min_reset(1'b1);
      wait_coef(3000 + $urandom_range(8000));
      min_reset(1'b0, 1'b1);
      access_after_min_reset(1'b0);
      while (!(coef_idx > beats_per_tile && wc_idx >= 50 + $urandom_range(300))) @(negedge clk);
      min_reset(1'b1, 1'b0);
      access_after_min_reset(1'b1);
      coef_enable = 1'b0;
      qf_enable = 1'b0;
      reset_sweep(1'b0);
      reset_sweep(1'b1);
      note("restarting the case after the resets");
      start_sources();
    end

    follow_case();
    finish_case();

    // Follow-on case in the same run
    if (next_case != "") begin
      start_next_case();
      if (case_name == "commit_start") begin
        commit_start_run();
      end else begin
        start_sources();
        follow_case();
        finish_case();
      end
    end
  end

endmodule
