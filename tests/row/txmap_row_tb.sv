`timescale 1ns/1ps

module txmap_row_tb;
  import txmap_ref_pkg::*;

  parameter int WRAP_REGISTERS = 2;          // clk registers on each wrap route

  // CONSTANTS
  localparam int BLOCKS        = 4;
  localparam int ROW_SYMBOLS   = BLOCKS * SYMBOLS;
  localparam int HISTORY       = 64;         // history ring depth in clk edges
  localparam int MAX_WAIT      = 64;         // hclk cycles a transfer may take
  localparam int UNMUTE_LIMIT  = 200;        // clk edges from the unmutes to live output
  localparam int CONFIG_LIMIT  = 40000;      // clk edges for reset and configuration

  // CLOCKS AND RESETS
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  // hclk at 2.49 ns drifts against clk, as in the single-block bench
  initial begin
    #0.301;
    forever #1.245 hclk = ~hclk;
  end

  // BLOCK PORTS
  logic [415:0]  lbl_data  [BLOCKS];
  logic          lbl_valid [BLOCKS];
  logic [1535:0] smp_data  [BLOCKS];
  logic          smp_valid [BLOCKS];
  logic [47:0]   wlink_in  [BLOCKS];
  logic [47:0]   wlink_out [BLOCKS];
  logic [47:0]   elink_in  [BLOCKS];
  logic [47:0]   elink_out [BLOCKS];
  logic          hsel      [BLOCKS];
  logic [11:0]   haddr     [BLOCKS];
  logic [1:0]    htrans    [BLOCKS];
  logic          hwrite    [BLOCKS];
  logic [31:0]   hwdata    [BLOCKS];
  logic [31:0]   hrdata    [BLOCKS];
  logic          hreadyout [BLOCKS];
  logic          hresp     [BLOCKS];
  logic [20:0]   scan_out  [BLOCKS];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    txmap dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .hclk      (hclk),
      .hresetn   (hresetn),
      .lbl_data  (lbl_data[b]),
      .lbl_valid (lbl_valid[b]),
      .smp_data  (smp_data[b]),
      .smp_valid (smp_valid[b]),
      .wlink_in  (wlink_in[b]),
      .wlink_out (wlink_out[b]),
      .elink_in  (elink_in[b]),
      .elink_out (elink_out[b]),
      .hsel      (hsel[b]),
      .haddr     (haddr[b]),
      .htrans    (htrans[b]),
      .hwrite    (hwrite[b]),
      .hsize     (3'b010),
      .hburst    (3'b000),
      .hprot     (4'b0011),
      .hmastlock (1'b0),
      .hwdata    (hwdata[b]),
      .hready    (hreadyout[b]),         // one slave on each bus
      .hrdata    (hrdata[b]),
      .hreadyout (hreadyout[b]),
      .hresp     (hresp[b]),
      .scan_en   (1'b0),
      .scan_in   (21'd0),
      .scan_out  (scan_out[b])
    );
  end

  // LINKS
  // Abutting blocks are wired directly. The wrap routes run the length of the
  // row and carry WRAP_REGISTERS clk registers in each direction.
  for (genvar b = 1; b < BLOCKS; b++) begin : g_abut
    assign wlink_in[b]     = elink_out[b-1];
    assign elink_in[b-1]   = wlink_out[b];
  end

  if (WRAP_REGISTERS == 0) begin : g_wrap_direct
    assign wlink_in[0]        = elink_out[BLOCKS-1];
    assign elink_in[BLOCKS-1] = wlink_out[0];
  end else begin : g_wrap_route
    logic [47:0] west_route [WRAP_REGISTERS];   // block 3 elink_out to block 0 wlink_in
    logic [47:0] east_route [WRAP_REGISTERS];   // block 0 wlink_out to block 3 elink_in

    always_ff @(posedge clk) begin
      west_route[0] <= elink_out[BLOCKS-1];
      east_route[0] <= wlink_out[0];
      for (int r = 1; r < WRAP_REGISTERS; r++) begin
        west_route[r] <= west_route[r-1];
        east_route[r] <= east_route[r-1];
      end
    end

    assign wlink_in[0]        = west_route[WRAP_REGISTERS-1];
    assign elink_in[BLOCKS-1] = east_route[WRAP_REGISTERS-1];
  end

  // RUN SETTINGS
  string cases_dir = "tests/cases";
  int    seed = 1;
  int    live_cycles = 3000;
  int    west_wrap_blocks = 4'b0001;       // blocks written with west_wrap = 1
  int    east_wrap_blocks = 4'b1000;

  // ERRORS AND COUNTS
  int errors = 0;
  int mismatches [BLOCKS] = '{0, 0, 0, 0};
  int samples_checked [BLOCKS] = '{0, 0, 0, 0};
  int words_checked [BLOCKS] = '{0, 0, 0, 0};
  int muted_checked [BLOCKS] = '{0, 0, 0, 0};

  int edge_count = 0;
  always @(posedge clk)
    edge_count = edge_count + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.3f ns edge %0d: %s", $realtime, edge_count, message);
  endfunction

  // RANDOM SOURCE
  longint unsigned rng_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int ring(int edge_number);
    return ((edge_number % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // TABLES
  logic [5:0]  perm_default [PERM_ENTRIES];
  logic [11:0] coef_file    [COEF_ENTRIES];
  logic [COEF_ENTRIES*10-1:0] coef_flat;

  // STREAM HISTORY
  // One 128-symbol group for each capture edge, serial symbol n of the group
  // in bits [16n+15:16n]
  logic [ROW_SYMBOLS*16-1:0] history_symbols [HISTORY];
  logic                      history_valid   [HISTORY];
  int                        history_edge    [HISTORY];

  // REFERENCE
  // Window of block b for the group captured at word_edge, taken from the
  // serial stream n = 128 * group + 32 * b + j, so the ends of the row reach
  // into the previous and next groups.
  function automatic bit expected_word(int b, int word_edge, output logic [1535:0] samples);
    logic [WINDOW_SYMBOLS*16-1:0] window;
    logic [SAMPLES-1:0] known;
    int n;
    int group;
    bit complete;

    complete = 1'b1;
    for (int j = -LINK_SYMBOLS; j < SYMBOLS + LINK_SYMBOLS; j++) begin
      n = SYMBOLS * b + j;
      group = word_edge;
      if (n < 0) begin
        n += ROW_SYMBOLS;
        group--;
      end else if (n >= ROW_SYMBOLS) begin
        n -= ROW_SYMBOLS;
        group++;
      end
      if (history_edge[ring(group)] != group)
        complete = 1'b0;
      window[16*(j + LINK_SYMBOLS) +: 16] = history_symbols[ring(group)][16*n +: 16];
    end

    map_samples(window, '1, coef_flat, '1, samples, known);
    return complete && (known == '1);
  endfunction

  // OUTPUT CHECKS
  bit checking = 1'b0;                     // from the end of the core reset
  bit unmute_posted = 1'b0;
  int unmute_edge = -1;
  bit live [BLOCKS] = '{0, 0, 0, 0};
  int rise_edge [BLOCKS] = '{-1, -1, -1, -1};
  int gap_edge = -1;                       // one word with lbl_valid low, to time smp_valid
  int gap_seen [BLOCKS] = '{-1, -1, -1, -1};

  function automatic void check_block(int b, int e);
    logic [1535:0] expected;
    int word_edge;
    int shown;

    if (!live[b]) begin
      if (smp_valid[b] === 1'b0) begin
        muted_checked[b]++;
        if (smp_data[b] !== '0)
          fail($sformatf("block %0d: smp_data not zero while muted", b));
        return;
      end
      live[b] = 1'b1;
      rise_edge[b] = e;
      if (!unmute_posted)
        fail($sformatf("block %0d: smp_valid high before any unmute", b));
    end

    word_edge = e - LATENCY;
    if (!expected_word(b, word_edge, expected)) begin
      fail($sformatf("block %0d: no reference for the word captured at edge %0d", b, word_edge));
      return;
    end
    words_checked[b]++;
    samples_checked[b] += SAMPLES;
    if (!smp_valid[b] && gap_seen[b] < 0)
      gap_seen[b] = e;
    if (smp_valid[b] !== history_valid[ring(word_edge)])
      fail($sformatf("block %0d: smp_valid %b, expected %b (word captured at edge %0d)", b, smp_valid[b],
                     history_valid[ring(word_edge)], word_edge));
    if (smp_data[b] === expected)
      return;

    shown = 0;
    for (int s = 0; s < SAMPLES; s++)
      if (smp_data[b][8*s +: 8] !== expected[8*s +: 8]) begin
        mismatches[b]++;
        if (shown < 2)
          fail($sformatf("block %0d sample %0d dim %0d (serial symbol %0d) of the word captured at edge %0d: expected %0d, seen %0d",
                         b, s / DIMS, s % DIMS, SYMBOLS * b + 2 * (s / (SLOTS * DIMS)), word_edge,
                         $signed(expected[8*s +: 8]), $signed(smp_data[b][8*s +: 8])));
        shown++;
      end
  endfunction

  // LABEL STREAM
  // 128 random labels for the edge x, labels 32b to 32b+31 to block b. Valid
  // is high but for the word at gap_edge, which times smp_valid in every block.
  function automatic void drive_labels(int x);
    logic [ROW_SYMBOLS*13-1:0] labels;
    logic [12:0] label;

    for (int k = 0; k < ROW_SYMBOLS * 13 / 64; k++)
      labels[64*k +: 64] = next_random();
    for (int b = 0; b < BLOCKS; b++) begin
      lbl_data[b] = labels[416*b +: 416];
      lbl_valid[b] = (x != gap_edge);
    end

    for (int n = 0; n < ROW_SYMBOLS; n++) begin
      label = labels[13*n +: 13];
      history_symbols[ring(x)][16*n +: 16] = map_label(label, perm_default[label[5:0]]);
    end
    history_valid[ring(x)] = (x != gap_edge);
    history_edge[ring(x)] = x;
  endfunction

  always @(negedge clk) begin : clk_domain
    int e;
    e = edge_count;
    if (checking)
      for (int b = 0; b < BLOCKS; b++)
        check_block(b, e);
    drive_labels(e + 1);
  end

  // AHB MASTER
  // One master on each block's bus, one transfer at a time. Signals change at
  // the falling edge of hclk, and hreadyout and hresp are read there too.
  task automatic ahb_transfer(int b, bit write, logic [11:0] addr, logic [31:0] data,
                              output bit error, output logic [31:0] rdata);
    int waited;

    @(negedge hclk);
    hsel[b] = 1'b1;
    haddr[b] = addr;
    htrans[b] = 2'b10;
    hwrite[b] = write;

    @(negedge hclk);
    hsel[b] = 1'b0;
    htrans[b] = 2'b00;
    hwdata[b] = write ? data : '0;
    waited = 0;
    while (!hreadyout[b]) begin
      @(negedge hclk);
      waited++;
      if (waited > MAX_WAIT) begin
        fail($sformatf("block %0d: %s %h never completed", b, write ? "write" : "read", addr));
        break;
      end
    end
    error = hresp[b];
    rdata = hrdata[b];
  endtask

  task automatic write_reg(int b, logic [11:0] addr, logic [31:0] data);
    bit error;
    logic [31:0] rdata;
    ahb_transfer(b, 1'b1, addr, data, error, rdata);
    if (error)
      fail($sformatf("block %0d: write %h of %h answered ERROR", b, addr, data));
  endtask

  task automatic read_expect(int b, logic [11:0] addr, logic [31:0] mask, logic [31:0] value);
    bit error;
    logic [31:0] rdata;
    ahb_transfer(b, 1'b0, addr, '0, error, rdata);
    if (error || ((rdata ^ value) & mask) != '0)
      fail($sformatf("block %0d: read %h gave %h%s, expected %h", b, addr, rdata, error ? " with ERROR" : "", value));
  endtask

  function automatic logic [2:0] ctrl_value(int b, bit mute);
    return {east_wrap_blocks[b], west_wrap_blocks[b], mute};
  endfunction

  // BLOCK SET-UP
  // Software order: wrap bits with the block muted, then both tables
  task automatic configure(int b);
    bit error;
    logic [31:0] status;
    int polls;

    // wait until the bus side sees the core out of reset
    polls = 0;
    do begin
      ahb_transfer(b, 1'b0, ADDR_STATUS, '0, error, status);
      polls++;
    end while ((error || status[1]) && polls < 100);
    if (polls >= 100)
      fail($sformatf("block %0d: STATUS shows the core in reset", b));

    read_expect(b, ADDR_INFO, 32'h0000_ffff, INFO_VALUE);
    write_reg(b, ADDR_CTRL, {29'd0, ctrl_value(b, 1'b1)});

    write_reg(b, ADDR_TADDR, 32'h000);
    for (int a = 0; a < PERM_ENTRIES; a++)
      write_reg(b, ADDR_TDATA, {26'd0, perm_default[a]});
    for (int s = 0; s < SLOTS; s++)
      for (int k = 0; k < TAPS; k++) begin
        write_reg(b, ADDR_TADDR, 32'h100 | 32'(coef_address(s, k, 0)));
        for (int m = 0; m < 8; m++)
          write_reg(b, ADDR_TDATA, {22'd0, coef_file[coef_address(s, k, m)][9:0]});
      end

    read_expect(b, ADDR_CTRL, 32'h7, {29'd0, ctrl_value(b, 1'b1)});
  endtask

  task automatic unmute(int b);
    write_reg(b, ADDR_CTRL, {29'd0, ctrl_value(b, 1'b0)});
    read_expect(b, ADDR_CTRL, 32'h7, {29'd0, ctrl_value(b, 1'b0)});
  endtask

  // One master process for each block's bus
  bit              configure_start = 1'b0;
  bit              unmute_start = 1'b0;
  bit [BLOCKS-1:0] configured = '0;
  bit [BLOCKS-1:0] unmuted = '0;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_master
    initial begin
      wait (configure_start);
      configure(b);
      configured[b] = 1'b1;
      wait (unmute_start);
      unmute(b);
      unmuted[b] = 1'b1;
    end
  end

  // WATCHDOG
  always @(posedge clk)
    if (edge_count == CONFIG_LIMIT + live_cycles) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end

  // VERDICT
  task automatic finish_run();
    string counts;
    bit same_rise;
    bit complete;

    same_rise = 1'b1;
    complete = 1'b1;
    counts = "";
    for (int b = 0; b < BLOCKS; b++) begin
      counts = {counts, $sformatf(" %0d", samples_checked[b])};
      if (rise_edge[b] != rise_edge[0])
        same_rise = 1'b0;
      if (gap_seen[b] != gap_edge + LATENCY)
        fail($sformatf("block %0d: the word with lbl_valid low at edge %0d left with smp_valid low at edge %0d", b,
                       gap_edge, gap_seen[b]));
      if (!live[b] || words_checked[b] < live_cycles)
        complete = 1'b0;
    end
    for (int b = 0; b < BLOCKS; b++)
      $display("block %0d: west_wrap %0d east_wrap %0d, smp_valid rose at edge %0d and was low at edge %0d, %0d muted words, %0d live words, %0d samples checked, %0d mismatches",
               b, west_wrap_blocks[b], east_wrap_blocks[b], rise_edge[b], gap_seen[b], muted_checked[b],
               words_checked[b], samples_checked[b], mismatches[b]);
    if (!same_rise)
      fail("smp_valid did not rise on the same edge in every block");
    if (!complete)
      fail($sformatf("fewer than %0d live words checked in a block", live_cycles));

    if (errors == 0)
      $display("ROW PASS: %0d blocks, %0d live cycles, samples checked per block%s, 0 mismatches, smp_valid rose at edge %0d in every block (unmutes posted at edge %0d), latency %0d in every block (lbl_valid low at edge %0d, smp_valid low at edge %0d), %0d wrap registers each way",
               BLOCKS, live_cycles, counts, rise_edge[0], unmute_edge, LATENCY, gap_edge, gap_seen[0], WRAP_REGISTERS);
    else
      $display("ROW FAIL: %0d errors, mismatching samples %0d %0d %0d %0d, samples checked per block%s, smp_valid rose at edges %0d %0d %0d %0d, %0d wrap registers each way",
               errors, mismatches[0], mismatches[1], mismatches[2], mismatches[3], counts,
               rise_edge[0], rise_edge[1], rise_edge[2], rise_edge[3], WRAP_REGISTERS);
    $finish;
  endtask

  // MAIN
  initial begin : bench_state
    for (int b = 0; b < BLOCKS; b++) begin
      hsel[b] = 1'b0;
      haddr[b] = '0;
      htrans[b] = 2'b00;
      hwrite[b] = 1'b0;
      hwdata[b] = '0;
      lbl_data[b] = '0;
      lbl_valid[b] = 1'b0;
    end
    for (int x = 0; x < HISTORY; x++)
      history_edge[x] = -1000;
  end

  initial begin : main
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", live_cycles));
    void'($value$plusargs("west_wrap=%d", west_wrap_blocks));
    void'($value$plusargs("east_wrap=%d", east_wrap_blocks));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) * 64'h0000_0100_0000_01b3);
    $readmemh({cases_dir, "/perm_default.hex"}, perm_default);
    $readmemh({cases_dir, "/coef_default.hex"}, coef_file);
    for (int a = 0; a < COEF_ENTRIES; a++)
      coef_flat[10*a +: 10] = coef_file[a][9:0];
    $display("row of %0d blocks, seed %0d, %0d live cycles, west_wrap blocks %b, east_wrap blocks %b, %0d wrap registers",
             BLOCKS, seed, live_cycles, 4'(west_wrap_blocks), 4'(east_wrap_blocks), WRAP_REGISTERS);

    // both resets
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(negedge clk);
    checking = 1'b1;

    // every block configured while the whole row is muted
    configure_start = 1'b1;
    wait (configured == '1);

    // then every block unmuted
    unmute_edge = edge_count;
    unmute_posted = 1'b1;
    unmute_start = 1'b1;
    wait (unmuted == '1);

    // live traffic
    repeat (UNMUTE_LIMIT) begin
      @(negedge clk);
      if (live[0] && live[1] && live[2] && live[3])
        break;
    end
    gap_edge = edge_count + live_cycles / 2;
    repeat (live_cycles + 1) @(negedge clk);
    finish_run();
  end

endmodule
