// comp_engine testbench

`timescale 1ns/1ps

module comp_engine_tb;

  // status codes
  localparam logic [7:0] ST_LOST    = 8'h00;
  localparam logic [7:0] ST_OK      = 8'h01;
  localparam logic [7:0] ST_BUSY    = 8'h02;
  localparam logic [7:0] ST_PENDING = 8'h03;
  localparam logic [7:0] ST_REFUSED = 8'h04;
  localparam logic [7:0] ST_NO_REG  = 8'h05;
  localparam logic [7:0] ST_FAILED  = 8'h06;
  localparam logic [7:0] ST_ANY     = 8'hFF;

  // register addresses
  localparam logic [15:0] A_ID          = 16'h0000;
  localparam logic [15:0] A_CTRL        = 16'h0001;
  localparam logic [15:0] A_STATUS      = 16'h0002;
  localparam logic [15:0] A_FRAME_COUNT = 16'h0003;
  localparam logic [15:0] A_AGING_SCALE = 16'h0004;
  localparam logic [15:0] A_LFSR        = 16'h0005;
  localparam logic [15:0] A_ROW_COEF    = 16'h0100;
  localparam logic [15:0] A_BUS_COEF    = 16'h0120;
  localparam logic [15:0] A_COLOR_COEF  = 16'h0140;
  localparam logic [15:0] A_GAMMA       = 16'h1000;
  localparam logic [15:0] A_CURVE       = 16'h2000;
  localparam logic [15:0] A_MAP         = 16'h4000;

  // CTRL bits
  localparam logic [31:0] COMP_EN  = 32'h1;
  localparam logic [31:0] AGING_EN = 32'h2;
  localparam logic [31:0] IR_EN    = 32'h4;
  localparam logic [31:0] COMMIT   = 32'h8;

  // STATUS bits
  localparam logic [31:0] S_EARLY_SOF    = 32'h0001;
  localparam logic [31:0] S_LINE_LENGTH  = 32'h0002;
  localparam logic [31:0] S_SHORT_HBLANK = 32'h0004;
  localparam logic [31:0] S_STRAY_PAIR   = 32'h0008;
  localparam logic [31:0] S_IR_OVERRUN   = 32'h0010;
  localparam logic [31:0] S_STICKY       = 32'h001F;
  localparam logic [31:0] S_COMP         = 32'h0100;
  localparam logic [31:0] S_AGING        = 32'h0200;
  localparam logic [31:0] S_IR           = 32'h0400;
  localparam logic [31:0] S_IR_GAINS     = 32'h0800;
  localparam logic [31:0] S_IN_FRAME     = 32'h1000;
  localparam logic [31:0] S_READY        = 32'h2000;
  localparam logic [31:0] S_EFFECT       = 32'h0F00;

  // reset values
  localparam logic [31:0] ID_BASE    = 32'hC0E1_0100;
  localparam logic [31:0] LFSR_RESET = 32'h1D87_2B41;

  // frame geometry
  localparam int PAIRS       = 540;
  localparam int LINES       = 1920;
  localparam int HBLANK      = 31;
  localparam int LONG_HBLANK = 80;
  localparam int VBLANK      = 4096;
  localparam int FSP_DELAY   = 4080;
  localparam int LATENCY     = 6;
  localparam int TILES       = 2040;

  // ring timing
  localparam int RING_DELAY   = 20;
  localparam int RING_SPACING = 16;
  localparam int RESPONSE_AT  = 14;
  localparam longint RING_PERIOD_PS = 40000;

  // expected output of a pair
  localparam int MODE_BYPASS = 0;
  localparam int MODE_GAIN   = 1;
  localparam int MODE_ANY    = 2;

  // images
  localparam int IMG_RAMP  = 0;
  localparam int IMG_X     = 1;
  localparam int IMG_Y     = 2;
  localparam int IMG_Z     = 3;
  localparam int IMG_FLAT  = 4;
  localparam int IMG_ROUND = 5;
  localparam int IMG_DIM   = 6;

  // ports
  logic        pclk = 0;
  logic        pix_rst_n = 0;
  logic        pix_in_valid = 0;
  logic        pix_in_sof = 0;
  logic        pix_in_eol = 0;
  logic [59:0] pix_in_data = '0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = '0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;

  logic        dut_pix_out_valid, model_pix_out_valid;
  logic        dut_pix_out_sof, model_pix_out_sof;
  logic        dut_pix_out_eol, model_pix_out_eol;
  logic [59:0] dut_pix_out_data, model_pix_out_data;
  logic        dut_ring_out_valid, model_ring_out_valid;
  logic [7:0]  dut_ring_out_data, model_ring_out_data;
  logic [7:0]  dut_scan_out, model_scan_out;

  comp_engine dut (
    .pclk           (pclk),
    .pix_rst_n      (pix_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_data    (pix_in_data),
    .pix_out_valid  (dut_pix_out_valid),
    .pix_out_sof    (dut_pix_out_sof),
    .pix_out_eol    (dut_pix_out_eol),
    .pix_out_data   (dut_pix_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (dut_ring_out_valid),
    .ring_out_data  (dut_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out)
  );

  comp_engine_model model (
    .pclk           (pclk),
    .pix_rst_n      (pix_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_in_data    (pix_in_data),
    .pix_out_valid  (model_pix_out_valid),
    .pix_out_sof    (model_pix_out_sof),
    .pix_out_eol    (model_pix_out_eol),
    .pix_out_data   (model_pix_out_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (model_ring_out_valid),
    .ring_out_data  (model_ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (model_scan_out)
  );

  // run control
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned rng_state = 1;
  int          errors = 0;
  int          max_errors = 10;
  real         period_ns = 13.333;
  bit          compare_on = 0;
  bit          ring_check_on = 0;

  // gamma segments, taken from ID at the start of every run
  int          segments = 8;
  logic [31:0] ID_VALUE = ID_BASE | 32'd8;

  function automatic void say(string msg);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, msg);
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, msg);
    if (errors >= max_errors) begin
      $display("%s: stopped after %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // ------------------------------------------------------------------
  // clocks

  longint pclk_period_ps = 13333;
  bit     pclk_enable = 1;
  longint pclk_edge = 0;
  longint pclk_rise_ps = 0;
  longint ring_edge = 0;
  longint ring_rise_ps = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 13.333;
    pclk_period_ps = longint'(period_ns * 1000.0);
    #5;
    forever begin
      if (!pclk_enable) wait (pclk_enable);
      pclk = 1;
      #((pclk_period_ps / 2) / 1000.0);
      pclk = 0;
      #((pclk_period_ps - pclk_period_ps / 2) / 1000.0);
    end
  end

  // ring_clk is offset from pclk so that the first edges do not meet
  initial begin
    #13.7;
    forever begin
      ring_clk = 1;
      #20;
      ring_clk = 0;
      #20;
    end
  end

  // pick an instant at least 1 ns from every rising edge
  function automatic bit safe_now();
    longint t = now_ps();
    longint pclk_phase = (t - pclk_rise_ps) % pclk_period_ps;
    longint ring_phase = (t - ring_rise_ps) % RING_PERIOD_PS;
    if (pclk_enable && (pclk_phase < 1000 || pclk_period_ps - pclk_phase < 1000)) return 0;
    if (ring_phase < 1000 || RING_PERIOD_PS - ring_phase < 1000) return 0;
    return 1;
  endfunction

  task automatic wait_safe();
    while (!safe_now()) #0.25;
  endtask

  function automatic longint pclk_edge_time(longint edge_index);
    return pclk_rise_ps + (edge_index - pclk_edge) * pclk_period_ps;
  endfunction

  function automatic longint ring_edge_time(longint edge_index);
    return ring_rise_ps + (edge_index - ring_edge) * RING_PERIOD_PS;
  endfunction

  // first pclk edge after a time, assuming pclk keeps running
  function automatic longint pclk_edge_after(longint t);
    longint k = pclk_edge + (t - pclk_rise_ps) / pclk_period_ps;
    while (pclk_edge_time(k) <= t) k++;
    return k;
  endfunction

  // wait for the falling edge after which a driven value is sampled at `edge`
  task automatic wait_pclk_slot(longint edge_index);
    if (pclk_edge >= edge_index) fail($sformatf("pixel schedule late: edge %0d already passed (now %0d)", edge_index, pclk_edge));
    while (pclk_edge < edge_index - 1) @(negedge pclk);
  endtask

  task automatic wait_ring_slot(longint edge_index);
    if (ring_edge >= edge_index) fail($sformatf("ring schedule late: edge %0d already passed (now %0d)", edge_index, ring_edge));
    while (ring_edge < edge_index - 1) @(negedge ring_clk);
  endtask

  task automatic wait_pclk_edge(longint edge_index);
    while (pclk_edge < edge_index) @(negedge pclk);
  endtask

  task automatic wait_ring_edge(longint edge_index);
    while (ring_edge < edge_index) @(negedge ring_clk);
  endtask

  task automatic wait_pclk(int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // ------------------------------------------------------------------
  // resets

  longint pix_release_edge = 0;
  longint ring_release_edge = 0;
  int     pix_resets = 0;

  task automatic pix_reset_pulse(int cycles = 12);
    wait_safe();
    pix_rst_n = 0;
    #((cycles * pclk_period_ps) / 1000.0);
    pix_rst_n = 1;
    pix_release_edge = pclk_edge;
    pix_resets++;
  endtask

  task automatic ring_reset_pulse(int cycles = 4);
    wait_safe();
    ring_rst_n = 0;
    #(cycles * 40.0);
    ring_rst_n = 1;
    ring_release_edge = ring_edge;
  endtask

  // both at their minimum lengths, 160 ns each
  task automatic both_reset_pulse();
    wait_safe();
    pix_rst_n = 0;
    ring_rst_n = 0;
    #((12 * pclk_period_ps) / 1000.0);
    pix_rst_n = 1;
    ring_rst_n = 1;
    pix_release_edge = pclk_edge;
    ring_release_edge = ring_edge;
    pix_resets++;
  endtask

  // ------------------------------------------------------------------
  // model comparison

  function automatic void mismatch(string name, logic [63:0] dut_value, logic [63:0] model_value);
    fail($sformatf("mismatch on %s: dut %h, model %h", name, dut_value, model_value));
  endfunction

  function automatic void compare_pix_ports();
    if (dut_pix_out_valid !== model_pix_out_valid) mismatch("pix_out_valid", 64'(dut_pix_out_valid), 64'(model_pix_out_valid));
    if (dut_pix_out_sof !== model_pix_out_sof) mismatch("pix_out_sof", 64'(dut_pix_out_sof), 64'(model_pix_out_sof));
    if (dut_pix_out_eol !== model_pix_out_eol) mismatch("pix_out_eol", 64'(dut_pix_out_eol), 64'(model_pix_out_eol));
    if (dut_pix_out_data !== model_pix_out_data) mismatch("pix_out_data", 64'(dut_pix_out_data), 64'(model_pix_out_data));
  endfunction

  function automatic void compare_ring_ports(bit skip_data);
    if (dut_ring_out_valid !== model_ring_out_valid) mismatch("ring_out_valid", 64'(dut_ring_out_valid), 64'(model_ring_out_valid));
    if (!skip_data && dut_ring_out_data !== model_ring_out_data)
      mismatch("ring_out_data", 64'(dut_ring_out_data), 64'(model_ring_out_data));
  endfunction

  always @(posedge pclk or negedge pclk) if (compare_on) compare_pix_ports();

  // Read data that the model cannot predict are left out of the comparison. The output register holds
  // the byte sampled 19 edges before the last one, and at the rising edge the next byte may already be
  // on the port, so both are skipped there.
  bit free_data_h [64];
  bit out_free = 0;
  bit next_free = 0;

  always @(posedge ring_clk) if (compare_on) compare_ring_ports(out_free || next_free);

  always @(negedge ring_clk) begin
    out_free = ring_edge >= 19 && free_data_h[int'((ring_edge - 19) % 64)];
    next_free = ring_edge >= 18 && free_data_h[int'((ring_edge - 18) % 64)];
    if (compare_on) compare_ring_ports(out_free);
  end

  // ------------------------------------------------------------------
  // pixel input monitor and expected outputs

  typedef struct packed {
    longint      edge_in;
    logic        sof;
    logic        eol;
    logic [59:0] data_in;
    logic [59:0] data_exp;
    logic [1:0]  mode;
    logic        optional;
  } pair_t;

  pair_t  pairs_q[$];
  int     drive_mode = MODE_BYPASS;
  int     drive_base[3] = '{2048, 2048, 2048};
  longint last_pair_edge = 0;
  bit     pix_sync1 = 0;
  bit     pix_sync2 = 0;
  int     pix_reset_edges = 0;
  int     pix_quiet = 0;

  function automatic logic [59:0] gain_out(logic [59:0] data);
    logic [59:0] result;
    for (int lane = 0; lane < 6; lane++) begin
      longint code = longint'(data[10*lane +: 10]);
      longint value = (code * drive_base[lane % 3] + 1024) >>> 11;
      if (value > 1023) value = 1023;
      result[10*lane +: 10] = value[9:0];
    end
    return result;
  endfunction

  always @(posedge pclk) begin
    bit s1, s2, resetting;
    pair_t p;
    s1 = pix_sync1;
    s2 = pix_sync2;
    pclk_edge++;
    pclk_rise_ps = now_ps();
    resetting = !s1 || !s2 || !pix_rst_n;
    if (resetting) foreach (pairs_q[i]) pairs_q[i].optional = 1;
    if (pix_in_valid && (s1 || s2)) begin
      p.edge_in = pclk_edge;
      p.sof = pix_in_sof;
      p.eol = pix_in_eol;
      p.data_in = pix_in_data;
      p.mode = 2'(drive_mode);
      p.data_exp = drive_mode == MODE_GAIN ? gain_out(pix_in_data) : pix_in_data;
      p.optional = resetting;
      pairs_q.push_back(p);
    end
    pix_sync2 = s1;
    pix_sync1 = pix_rst_n;
    pix_reset_edges = pix_sync2 ? 0 : pix_reset_edges + 1;
    if (resetting) pix_quiet = 8;
    else if (pix_quiet > 0) pix_quiet--;
  end

  // ------------------------------------------------------------------
  // pixel output monitor, at the falling edge before the sampling edge

  bit          pix_check_on = 0;
  logic [59:0] last_out_data = '0;
  longint      pairs_out = 0;
  int          latency_min = 1000;
  int          latency_max = 0;
  bit          measure_on = 0;
  longint      measure_pixels = 0;
  longint      measure_cycles = 0;
  longint      line_first_edge = -1;
  longint      line_pixels = 0;

  function automatic void note_latency(int latency);
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
  endfunction

  function automatic void check_pair_out(longint edge_index);
    pair_t p;
    while (pairs_q.size() > 0 && pairs_q[0].edge_in + LATENCY < edge_index) begin
      if (!pairs_q[0].optional)
        fail($sformatf("pair sampled at edge %0d did not leave by edge %0d", pairs_q[0].edge_in, pairs_q[0].edge_in + LATENCY));
      void'(pairs_q.pop_front());
    end
    if (!dut_pix_out_valid) begin
      if (pairs_q.size() > 0 && pairs_q[0].edge_in + LATENCY == edge_index && !pairs_q[0].optional) begin
        fail($sformatf("pair sampled at edge %0d missing at edge %0d", pairs_q[0].edge_in, edge_index));
        void'(pairs_q.pop_front());
      end
      if (dut_pix_out_sof || dut_pix_out_eol)
        fail($sformatf("pix_out_sof/eol high without pix_out_valid at edge %0d", edge_index));
      if (pix_reset_edges >= 2) begin
        if (dut_pix_out_data !== '0) fail($sformatf("pix_out_data %h in reset, expected zero", dut_pix_out_data));
        last_out_data = '0;
      end else if (pix_quiet == 0 && dut_pix_out_data !== last_out_data)
        fail($sformatf("pix_out_data %h while idle, expected the last pair %h", dut_pix_out_data, last_out_data));
      return;
    end
    if (pairs_q.size() == 0 || pairs_q[0].edge_in + LATENCY != edge_index) begin
      if (pairs_q.size() > 0) note_latency(int'(edge_index - pairs_q[0].edge_in));
      fail($sformatf("unexpected pair at edge %0d: %h (next expected sampled at %0d)", edge_index, dut_pix_out_data,
                     pairs_q.size() > 0 ? pairs_q[0].edge_in : -1));
      if (pairs_q.size() > 0 && pairs_q[0].edge_in + LATENCY < edge_index + 3) void'(pairs_q.pop_front());
      last_out_data = dut_pix_out_data;
      return;
    end
    p = pairs_q.pop_front();
    note_latency(int'(edge_index - p.edge_in));
    pairs_out++;
    if (dut_pix_out_sof !== p.sof || dut_pix_out_eol !== p.eol)
      fail($sformatf("pair from edge %0d: sof/eol %b%b, expected %b%b", p.edge_in, dut_pix_out_sof, dut_pix_out_eol, p.sof, p.eol));
    if (p.mode != MODE_ANY && dut_pix_out_data !== p.data_exp)
      fail($sformatf("pair from edge %0d: data %h, expected %h (%s, input %h)", p.edge_in, dut_pix_out_data, p.data_exp,
                     p.mode == MODE_GAIN ? "constant gain" : "unchanged", p.data_in));
    last_out_data = dut_pix_out_data;
    // pixels of whole lines over the cycles from their first pair to their last
    if (line_first_edge < 0) line_first_edge = edge_index;
    line_pixels += 2;
    if (dut_pix_out_eol) begin
      if (measure_on) begin
        measure_pixels += line_pixels;
        measure_cycles += edge_index - line_first_edge + 1;
      end
      line_first_edge = -1;
      line_pixels = 0;
    end
  endfunction

  always @(negedge pclk) if (pix_check_on) check_pair_out(pclk_edge + 1);

  // ------------------------------------------------------------------
  // aging-map read-modify-write, from the accesses at the aging macros

  localparam int RING_WRITE_EDGES = 64;

  int     aging_macro [int];
  longint last_read_edge [4][512];
  longint ring_write_until [4][512];
  int     writebacks [4][512];
  longint writeback_count = 0;
  int     rmw_max = -1;
  bit     rmw_on = 0;

  // find u_aging0 to u_aging3 among the logged macros and watch their ports
  function automatic void watch_aging_macros();
    string name;
    foreach (sram_log::names[id]) begin
      name = sram_log::names[id];
      for (int i = 0; i + 7 < name.len(); i++)
        if (name.substr(i, i + 6) == "u_aging" && name[i + 7] >= "0" && name[i + 7] <= "3") begin
          aging_macro[id] = name[i + 7] - "0";
          sram_log::watched[id] = 1;
        end
    end
    if (aging_macro.num() != 4) begin
      fail($sformatf("%0d of the 4 aging macros found among %0d logged SRAMs; the aging read-modify-write is not measured",
                     aging_macro.num(), sram_log::names.size()));
      return;
    end
    foreach (last_read_edge[m, w]) begin
      last_read_edge[m][w] = -1;
      ring_write_until[m][w] = -1;
      writebacks[m][w] = 0;
    end
    rmw_on = 1;
  endfunction

  // A ring write to the map lands a few pclk edges after its launch, or after pclk restarts when it was
  // stopped, so the word is marked for a number of pclk edges rather than until the response.
  function automatic void note_ring_map_write(logic [15:0] address);
    if (!rmw_on || address < A_MAP || address >= A_MAP + 16'h800) return;
    ring_write_until[address[10:9]][address[8:0]] = pclk_edge + RING_WRITE_EDGES;
  endfunction

  function automatic void note_aging_write(int m, int w);
    if (ring_write_until[m][w] >= pclk_edge) begin
      ring_write_until[m][w] = -1;
      last_read_edge[m][w] = -1;
      return;
    end
    if (last_read_edge[m][w] < 0) begin
      fail($sformatf("u_aging%0d word %0d written back at edge %0d without a read since its last write", m, w, pclk_edge));
      return;
    end
    if (pclk_edge - last_read_edge[m][w] > rmw_max) rmw_max = int'(pclk_edge - last_read_edge[m][w]);
    last_read_edge[m][w] = -1;
    writebacks[m][w]++;
    writeback_count++;
  endfunction

  // Every access logged at a rising edge is taken at the falling edge after it.
  always @(negedge pclk) begin
    sram_log::access_t access;
    while (sram_log::accesses.size() > 0) begin
      access = sram_log::accesses.pop_front();
      if (!rmw_on || !aging_macro.exists(access.macro)) continue;
      if (access.write) note_aging_write(aging_macro[access.macro], access.address);
      else last_read_edge[aging_macro[access.macro]][access.address] = pclk_edge;
    end
  end

  // every word of the map must have been written back `expected` times
  function automatic void check_writebacks(int expected);
    int missing = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      int m = (tile / 34) % 4;
      int w = 34 * (tile / 136) + tile % 34;
      if (writebacks[m][w] != expected) begin
        missing++;
        if (missing <= 4)
          fail($sformatf("tile row %0d column %0d written back %0d times, expected %0d%s", tile / 34, tile % 34,
                         writebacks[m][w], expected, last_read_edge[m][w] >= 0 ?
                         $sformatf(", read at edge %0d and not written back", last_read_edge[m][w]) : ""));
      end
    end
    say($sformatf("%0d aging-map write-backs, %0d words off the expected count, read to write-back at most %0d cycles",
                  writeback_count, missing, rmw_max));
  endfunction

  // ------------------------------------------------------------------
  // ring monitor: forwarding delay, idle data and response positions

  logic       in_valid_h  [64];
  logic [7:0] in_data_h   [64];
  int         in_accept_h [64];
  int         in_index_h  [64];
  bit         in_engine_h [64];
  bit         reset_h     [64];
  logic       out_valid_h [64];
  logic [7:0] out_data_h  [64];
  logic [7:0] model_data_h [64];
  bit         ring_sync1 = 0;
  bit         ring_sync2 = 0;
  bit         ring_reset_seen = 1;
  int         run_index = -1;
  bit         run_engine = 0;
  bit         run_read = 0;
  logic [15:0] run_address = '0;
  int         free_row = -1;

  // reads of the tile row whose update a pclk reset cut short
  function automatic bit free_address(logic [15:0] address);
    return free_row >= 0 && address >= 16'h4000 + 16'((free_row % 4) * 16'h200 + 34 * (free_row / 4))
        && address <= 16'h4000 + 16'((free_row % 4) * 16'h200 + 34 * (free_row / 4) + 33);
  endfunction

  always @(negedge ring_rst_n) begin
    ring_sync1 = 0;
    ring_sync2 = 0;
    ring_reset_seen = 1;
  end

  function automatic void check_forwarding(longint edge_index);
    longint src = edge_index - RING_DELAY;
    int slot = int'(src % 64);
    int index;
    bit lost = 0;
    bit response = 0;
    if (src <= 0) return;
    for (longint e = src + 1; e <= edge_index; e++) if (reset_h[int'(e % 64)]) lost = 1;
    if (lost || in_accept_h[slot] == 0) begin
      if (out_valid_h[int'(edge_index % 64)] && !lost)
        fail($sformatf("ring byte at edge %0d without a byte sampled at edge %0d", edge_index, src));
      if (lost && out_valid_h[int'(edge_index % 64)] && !reset_h[int'(edge_index % 64)] && in_accept_h[slot] != 2)
        fail($sformatf("ring byte at edge %0d survived a ring reset", edge_index));
      return;
    end
    if (in_accept_h[slot] == 2) return;
    if (out_valid_h[int'(edge_index % 64)] !== in_valid_h[slot]) begin
      fail($sformatf("ring_out_valid %b at edge %0d, byte sampled at edge %0d had valid %b",
                     out_valid_h[int'(edge_index % 64)], edge_index, src, in_valid_h[slot]));
      return;
    end
    if (!in_valid_h[slot]) return;
    index = in_index_h[slot];
    if (in_engine_h[slot] && index >= 3 && index <= 7 && in_index_h[int'((src + 7 - index) % 64)] == 7) response = 1;
    if (!response && out_data_h[int'(edge_index % 64)] !== in_data_h[slot])
      fail($sformatf("ring byte %0d of a run changed: %h at edge %0d, sent %h at edge %0d", index,
                     out_data_h[int'(edge_index % 64)], edge_index, in_data_h[slot], src));
  endfunction

  always @(posedge ring_clk) begin
    int slot;
    int accept;
    ring_edge++;
    ring_rise_ps = now_ps();
    slot = int'(ring_edge % 64);
    if (!ring_rst_n || (!ring_sync1 && !ring_sync2)) accept = 0;
    else if (!ring_sync2) accept = 2;
    else accept = 1;
    in_valid_h[slot] = ring_in_valid;
    in_data_h[slot] = ring_in_data;
    in_accept_h[slot] = accept;
    reset_h[slot] = ring_reset_seen;
    ring_reset_seen = !ring_rst_n;
    if (accept != 0 && ring_in_valid) begin
      run_index = run_index >= 0 ? run_index + 1 : 0;
      if (run_index == 0) begin
        run_engine = ring_in_data[7] && ring_in_data[5:0] == 6'h21;
        run_read = !ring_in_data[6];
      end
      if (run_index == 1) run_address[15:8] = ring_in_data;
      if (run_index == 2) run_address[7:0] = ring_in_data;
      if (run_index == 7 && run_engine && !run_read) note_ring_map_write(run_address);
    end else run_index = -1;
    in_index_h[slot] = run_index;
    in_engine_h[slot] = run_engine;
    free_data_h[slot] = run_engine && run_read && run_index >= 3 && run_index <= 6 && free_address(run_address);
    out_valid_h[slot] = dut_ring_out_valid;
    out_data_h[slot] = dut_ring_out_data;
    model_data_h[slot] = model_ring_out_data;
    if (ring_check_on) begin
      if (!dut_ring_out_valid && dut_ring_out_data !== 8'h00)
        fail($sformatf("ring_out_data %h without ring_out_valid", dut_ring_out_data));
      if (!ring_rst_n && dut_ring_out_valid) fail("ring_out_valid high in ring reset");
      check_forwarding(ring_edge);
    end
    if (ring_rst_n) begin
      ring_sync2 = ring_sync1;
      ring_sync1 = 1;
    end
  end

  // ------------------------------------------------------------------
  // ring master

  function automatic logic [63:0] packet(bit write, logic [15:0] address, logic [31:0] data);
    return {write ? 8'hE1 : 8'hA1, address, write ? data : 32'h0, 8'h00};
  endfunction

  // send eight bytes; byte 0 is sampled at `start`, or at the next edge when start is 0
  task automatic ring_send(input logic [63:0] bytes, inout longint start, input int count = 8);
    if (start > 0) wait_ring_slot(start);
    else begin
      @(negedge ring_clk);
      start = ring_edge + 1;
    end
    for (int i = 0; i < count; i++) begin
      if (i > 0) @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = bytes[63 - 8*i -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 8'h00;
  endtask

  // collect the packet 20 cycles later; status ST_LOST when it did not come back whole
  task automatic ring_collect(input longint start, input logic [63:0] bytes, output logic [31:0] data,
                              output logic [7:0] status);
    logic [63:0] seen;
    bit all_valid = 1;
    bit no_valid = 1;
    wait_ring_edge(start + RING_DELAY + 7);
    for (int i = 0; i < 8; i++) begin
      int slot = int'((start + RING_DELAY + i) % 64);
      seen[63 - 8*i -: 8] = out_data_h[slot];
      if (!out_valid_h[slot]) all_valid = 0;
      else no_valid = 0;
    end
    data = seen[39:8];
    status = seen[7:0];
    if (!all_valid) begin
      if (!no_valid) say($sformatf("packet from edge %0d came back in part", start));
      status = ST_LOST;
      return;
    end
    if (seen[63:40] !== bytes[63:40])
      fail($sformatf("packet from edge %0d: header %h came back as %h", start, bytes[63:40], seen[63:40]));
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [7:0] status);
    longint start = 0;
    logic [63:0] bytes = packet(write, address, wdata);
    ring_send(bytes, start);
    ring_collect(start, bytes, rdata, status);
  endtask

  function automatic string status_name(logic [7:0] status);
    case (status)
      ST_LOST: return "no response";
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_PENDING: return "PENDING";
      ST_REFUSED: return "REFUSED";
      ST_NO_REG: return "NO_REG";
      ST_FAILED: return "FAILED";
      default: return $sformatf("code %h", status);
    endcase
  endfunction

  function automatic void check_status(string what, logic [7:0] status, logic [7:0] expected);
    if (expected != ST_ANY && status !== expected)
      fail($sformatf("%s: status %s, expected %s", what, status_name(status), status_name(expected)));
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [7:0] expected = ST_OK);
    logic [31:0] rdata;
    logic [7:0] status;
    ring_access(1, address, data, rdata, status);
    check_status($sformatf("write %h to %h", data, address), status, expected);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input logic [7:0] expected = ST_OK);
    logic [7:0] status;
    ring_access(0, address, 32'h0, data, status);
    check_status($sformatf("read of %h", address), status, expected);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            logic [7:0] expected_status = ST_OK);
    logic [31:0] data;
    logic [7:0] status;
    ring_access(0, address, 32'h0, data, status);
    check_status($sformatf("read of %h", address), status, expected_status);
    if (status == ST_OK && expected_status == ST_OK && (data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // accesses sent back to back, one every RING_SPACING cycles
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [7:0]  status;
    logic        check;
    logic [31:0] data;
    logic [31:0] mask;
  } access_t;

  access_t     burst_q[$];
  logic [31:0] burst_rdata[$];
  logic [31:0] burst_model_rdata[$];
  logic [7:0]  burst_status[$];

  // read data bytes that the model returned for the packet sampled from `start`
  function automatic logic [31:0] model_rdata(longint start);
    logic [31:0] data;
    for (int i = 0; i < 4; i++) data[31 - 8*i -: 8] = model_data_h[int'((start + RING_DELAY + 3 + i) % 64)];
    return data;
  endfunction

  function automatic void queue_write(logic [15:0] address, logic [31:0] data, logic [7:0] status = ST_OK);
    access_t a;
    a.write = 1;
    a.address = address;
    a.wdata = data;
    a.status = status;
    a.check = 0;
    a.data = 0;
    a.mask = 0;
    burst_q.push_back(a);
  endfunction

  function automatic void queue_read(logic [15:0] address, logic [7:0] status = ST_OK, bit check = 0,
                                     logic [31:0] data = 0, logic [31:0] mask = '1);
    access_t a;
    a.write = 0;
    a.address = address;
    a.wdata = 0;
    a.status = status;
    a.check = check;
    a.data = data;
    a.mask = mask;
    burst_q.push_back(a);
  endfunction

  task automatic run_burst();
    longint starts[$];
    access_t list[$];
    list = burst_q;
    burst_q.delete();
    burst_rdata.delete();
    burst_model_rdata.delete();
    burst_status.delete();
    fork
      begin
        longint start = 0;
        foreach (list[i]) begin
          ring_send(packet(list[i].write, list[i].address, list[i].wdata), start);
          starts.push_back(start);
          start += RING_SPACING;
        end
      end
      begin
        foreach (list[i]) begin
          logic [31:0] rdata;
          logic [7:0] status;
          while (starts.size() <= i) @(negedge ring_clk);
          ring_collect(starts[i], packet(list[i].write, list[i].address, list[i].wdata), rdata, status);
          check_status($sformatf("%s of %h", list[i].write ? "write" : "read", list[i].address), status, list[i].status);
          if (list[i].check && status == ST_OK && (rdata & list[i].mask) !== (list[i].data & list[i].mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", list[i].address, rdata,
                           list[i].data, list[i].mask));
          burst_rdata.push_back(rdata);
          burst_model_rdata.push_back(model_rdata(starts[i]));
          burst_status.push_back(status);
        end
      end
    join
  endtask

  // ------------------------------------------------------------------
  // register contents used by the tests

  logic [31:0] map_ref [TILES];

  function automatic logic [15:0] map_address(int row, int column);
    return A_MAP + 16'((row % 4) * 16'h200 + 34 * (row / 4) + column);
  endfunction

  function automatic logic [31:0] map_word(logic [9:0] r, logic [9:0] g, logic [9:0] b);
    return {2'b00, b, g, r};
  endfunction

  function automatic logic [31:0] gamma_word(int base, int slope);
    return {13'h0, 8'(slope), 11'(base)};
  endfunction

  function automatic logic [31:0] curve_word(int base, int slope);
    return {12'h0, 8'(slope), 12'(base)};
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] state, int steps);
    repeat (steps) state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state;
  endfunction

  task automatic write_map();
    for (int tile = 0; tile < TILES; tile++) queue_write(map_address(tile / 34, tile % 34), map_ref[tile]);
    run_burst();
  endtask

  // read the whole map into map_ref
  task automatic read_map();
    for (int tile = 0; tile < TILES; tile++) queue_read(map_address(tile / 34, tile % 34));
    run_burst();
    for (int tile = 0; tile < TILES; tile++) map_ref[tile] = burst_rdata[tile];
  endtask

  // The varied tables keep one shape for every segment count and saturate in the top segment. With them
  // the workload's bus-ladder current passes several multiples of 2^20 while the totals are summed.
  // The plain tables give a current of twice the code.
  task automatic program_gamma(bit varied);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < segments; s++) begin
        if (varied) queue_write(A_GAMMA + 16'(16'h100 * k + s),
                                gamma_word(s == 0 ? 0 : (1920 / segments) * s + 5 * k, 13 + (16 * s) / segments + 2 * k));
        else queue_write(A_GAMMA + 16'(16'h100 * k + s), gamma_word((2048 / segments) * s, 16));
      end
    run_burst();
  endtask

  // aging curves with both ends of the gain range: segment 0 gives 0, segment 15 saturates
  task automatic program_curves_varied();
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 16; s++) begin
        if (s == 0) queue_write(A_CURVE + 16'(16'h10 * k + s), curve_word(0, 0));
        else if (s == 15) queue_write(A_CURVE + 16'(16'h10 * k + s), curve_word(4095, 255));
        else queue_write(A_CURVE + 16'(16'h10 * k + s), curve_word(1600 + 64 * s + 16 * k, (11 * s + 5 * k) % 256));
      end
    run_burst();
  endtask

  // flat curves give every tile the same gain, whatever its aging code
  function automatic void queue_flat_curves(int base0, int base1, int base2);
    for (int s = 0; s < 16; s++) begin
      queue_write(A_CURVE + 16'(16'h00 + s), curve_word(base0, 0));
      queue_write(A_CURVE + 16'(16'h10 + s), curve_word(base1, 0));
      queue_write(A_CURVE + 16'(16'h20 + s), curve_word(base2, 0));
    end
  endfunction

  function automatic int row_coef(int r);
    return 600 + 110 * r;
  endfunction

  function automatic int bus_coef(int c);
    return c < 4 ? 0 : 200 + 40 * c;
  endfunction

  task automatic program_coefs();
    for (int r = 0; r < 30; r++) queue_write(A_ROW_COEF + 16'(r), 32'(row_coef(r)));
    for (int c = 0; c < 17; c++) queue_write(A_BUS_COEF + 16'(c), 32'(bus_coef(c)));
    queue_write(A_COLOR_COEF + 0, 32'd4095);
    queue_write(A_COLOR_COEF + 1, 32'd6);
    queue_write(A_COLOR_COEF + 2, 32'd1);
    run_burst();
  endtask

  // ------------------------------------------------------------------
  // images

  // codes whose product with the flat gain of their color lands within 64 below a rounding step
  int near_step[3][$];

  function automatic void find_near_steps();
    for (int k = 0; k < 3; k++) begin
      near_step[k].delete();
      for (int c = 0; c < 1024; c++)
        if ((c * drive_base[k] + 1024) % 2048 >= 1984 && c * drive_base[k] + 1024 < 1024 * 2048) near_step[k].push_back(c);
      if (near_step[k].size() == 0) fail($sformatf("no code lands near a rounding step with gain %0d", drive_base[k]));
    end
  endfunction

  function automatic logic [9:0] code_at(int image, int x, int y, int k);
    int tile_x = x >> 5;
    int tile_y = y >> 5;
    int zone_x = x >> 6;
    int value = 0;
    case (image)
      IMG_X: begin
        if (zone_x < 4) value = 0;
        else if (zone_x < 9) value = 96 + ((x * 3 + y * 5 + k * 111 + tile_x * 29 + tile_y * 47) % 800);
        else value = 760 + ((x ^ (y * 3)) & 255) + k * 4;
        if (zone_x >= 4 && (tile_x + tile_y * 3) % 17 == 5) value = 1023;
        if (zone_x >= 4 && (tile_x * 5 + tile_y) % 23 == 7) value = 0;
      end
      IMG_Y: begin
        value = ((1919 - y) >> 1) + ((x >> 4) & 63) * 3 + k * 20;
        if (zone_x >= 12) value = (y & 64) != 0 ? 1023 : 40;
        if (zone_x < 2) value = 0;
      end
      IMG_Z: value = 1023 - ((x + 2 * y + 300 * k) % 1024);
      IMG_FLAT: value = 512;
      IMG_DIM: value = (x + y) % 4 == 0 ? 1 : 0;
      IMG_ROUND: value = near_step[k].size() == 0 ? 0 : near_step[k][((x >> 1) + 3 * y) % near_step[k].size()];
      default: value = (x + y + 97 * k) % 1024;
    endcase
    if (value > 1023) value = 1023;
    return 10'(value);
  endfunction

  function automatic logic [59:0] pair_at(int image, int p, int y);
    logic [59:0] data;
    for (int k = 0; k < 3; k++) begin
      data[10*k +: 10] = code_at(image, 2 * p, y, k);
      data[30 + 10*k +: 10] = code_at(image, 2 * p + 1, y, k);
    end
    return data;
  endfunction

  // ------------------------------------------------------------------
  // pixel driver

  task automatic set_pair(logic [59:0] data, bit sof, bit eol, int mode);
    pix_in_valid = 1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_data = data;
    drive_mode = mode;
    last_pair_edge = pclk_edge + 1;
  endtask

  task automatic drive_pair(logic [59:0] data, bit sof, bit eol, int mode);
    @(negedge pclk);
    set_pair(data, sof, eol, mode);
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge pclk);
      pix_in_valid = 0;
      pix_in_sof = 0;
      pix_in_eol = 0;
    end
  endtask

  // one line; pairs from `bad_from` on pass unchanged; first pair at `first_edge` when given
  task automatic send_line(int image, int y, int mode, int count = PAIRS, int eol_at = PAIRS - 1,
                           int bad_from = -1, bit sof = 0, longint first_edge = 0);
    for (int p = 0; p < count; p++) begin
      int pair_mode = (bad_from >= 0 && p >= bad_from) ? MODE_BYPASS : mode;
      if (p == 0 && first_edge > 0) begin
        wait_pclk_slot(first_edge);
        set_pair(pair_at(image, p, y), sof, p == eol_at, pair_mode);
      end else drive_pair(pair_at(image, p, y), sof && p == 0, p == eol_at, pair_mode);
    end
  endtask

  // lines of one pair each, back to back, every pair passes unchanged
  task automatic quick_lines(int count, bit sof = 0, longint first_edge = 0);
    for (int y = 0; y < count; y++) begin
      if (y == 0 && first_edge > 0) begin
        wait_pclk_slot(first_edge);
        set_pair(pair_at(IMG_RAMP, y, y), sof, 1, MODE_BYPASS);
      end else drive_pair(pair_at(IMG_RAMP, y, y), sof && y == 0, 1, MODE_BYPASS);
    end
  endtask

  // a frame of 1,920 one-pair lines: bad from its first pair, but it ends and a frame-start point follows
  task automatic quick_frame(longint sof_edge = 0);
    quick_lines(LINES, 1, sof_edge);
    drive_idle(1);
  endtask

  // `good` full lines in `mode`, then one-pair lines up to the 1,920th end of line
  task automatic partial_frame(int image, longint sof_edge, int good, int mode, int hblank = HBLANK);
    for (int y = 0; y < good; y++) begin
      send_line(image, y, mode, PAIRS, PAIRS - 1, -1, y == 0, y == 0 ? sof_edge : 0);
      drive_idle(hblank);
    end
    quick_lines(LINES - good);
    drive_idle(1);
  endtask

  task automatic full_frame(int image, longint sof_edge, int mode);
    for (int y = 0; y < LINES; y++) begin
      send_line(image, y, mode, PAIRS, PAIRS - 1, -1, y == 0, y == 0 ? sof_edge : 0);
      if (y < LINES - 1) drive_idle(HBLANK);
      if (y % 480 == 479) say($sformatf("line %0d of the frame sent", y + 1));
    end
    drive_idle(1);
  endtask

  // ------------------------------------------------------------------
  // common checks

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask = S_STICKY | S_EFFECT);
    reg_expect(A_STATUS, expected, mask);
  endtask

  task automatic clear_status();
    reg_write(A_STATUS, S_STICKY);
  endtask

  task automatic expect_frame_count(int good, int bad);
    reg_expect(A_FRAME_COUNT, {16'(bad), 16'(good)});
  endtask

  // wait for the pclk side to report alive after a reset
  task automatic settle();
    wait_ring(12);
    wait_pclk(4);
  endtask

  // take the gamma segment count from ID and stop at once when the model was built for another
  task automatic read_segments();
    longint start = 0;
    logic [63:0] bytes = packet(0, A_ID, 32'h0);
    logic [31:0] data;
    logic [31:0] model_data;
    logic [7:0] status;
    ring_send(bytes, start);
    ring_collect(start, bytes, data, status);
    model_data = model_rdata(start);
    check_status("read of ID", status, ST_OK);
    segments = int'(data[7:0]);
    ID_VALUE = ID_BASE | 32'(segments);
    say($sformatf("ID %h: %0d gamma segments, model %0d", data, segments, model_data[7:0]));
    if (data[31:8] !== ID_BASE[31:8]) fail($sformatf("ID reads %h, expected %h in bits 31 to 8", data, ID_BASE));
    if (segments != 8 && segments != 16 && segments != 32) fail($sformatf("ID gives %0d gamma segments", segments));
    if (model_data[7:0] !== data[7:0]) begin
      fail($sformatf("ID gives %0d gamma segments and the model %0d", segments, model_data[7:0]));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // test: register map over the ring

  int bad_frames = 0;

  task automatic check_reset_values();
    queue_read(A_ID, ST_OK, 1, ID_VALUE);
    queue_read(A_CTRL, ST_OK, 1, 32'h0);
    queue_read(A_STATUS, ST_OK, 1, S_READY, S_STICKY | S_EFFECT | S_IN_FRAME | S_READY | 32'hFFFF_C0E0);
    queue_read(A_FRAME_COUNT, ST_OK, 1, 32'h0);
    queue_read(A_AGING_SCALE, ST_OK, 1, 32'd16);
    queue_read(A_LFSR, ST_OK, 1, LFSR_RESET);
    for (int r = 0; r < 30; r++) queue_read(A_ROW_COEF + 16'(r), ST_OK, 1, 32'h0);
    for (int c = 0; c < 17; c++) queue_read(A_BUS_COEF + 16'(c), ST_OK, 1, 32'h0);
    for (int k = 0; k < 3; k++) queue_read(A_COLOR_COEF + 16'(k), ST_OK, 1, 32'h0);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < segments; s++) queue_read(A_GAMMA + 16'(16'h100 * k + s), ST_OK, 1, 32'h0);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 16; s++) queue_read(A_CURVE + 16'(16'h10 * k + s), ST_OK, 1, curve_word(2048, 0));
    run_burst();
  endtask

  function automatic logic [31:0] pattern(logic [15:0] address);
    return 32'h9E37_79B9 * (32'(address) + 32'd7) ^ 32'h5A5A_A5A5;
  endfunction

  logic [15:0] no_reg_addresses[13] = '{16'h0006, 16'h00FF, 16'h011E, 16'h0131, 16'h0143, 16'h10FF, 16'h1300,
                                         16'h2030, 16'h3000, 16'h4800, 16'hFFFF, 16'h0200, 16'h8000};

  // last segment of color 2
  function automatic logic [15:0] last_gamma();
    return A_GAMMA + 16'h200 + 16'(segments - 1);
  endfunction

  task automatic check_read_write();
    int map_words[4] = '{0, 33, 510, 511};
    // all ones show the width of every register
    queue_write(A_AGING_SCALE, 32'hFFFF_FFFF);
    queue_read(A_AGING_SCALE, ST_OK, 1, 32'h1F);
    queue_write(A_LFSR, 32'hFFFF_FFFF);
    queue_read(A_LFSR, ST_OK, 1, 32'hFFFF_FFFF);
    queue_write(A_LFSR, 32'h0, ST_REFUSED);
    queue_read(A_LFSR, ST_OK, 1, 32'hFFFF_FFFF);
    queue_write(A_ROW_COEF + 16'd29, 32'hFFFF_FFFF);
    queue_read(A_ROW_COEF + 16'd29, ST_OK, 1, 32'hFFF);
    queue_write(A_BUS_COEF + 16'd16, 32'hFFFF_FFFF);
    queue_read(A_BUS_COEF + 16'd16, ST_OK, 1, 32'hFFF);
    queue_write(A_COLOR_COEF + 16'd2, 32'hFFFF_FFFF);
    queue_read(A_COLOR_COEF + 16'd2, ST_OK, 1, 32'hFFF);
    queue_write(last_gamma(), 32'hFFFF_FFFF);
    queue_read(last_gamma(), ST_OK, 1, 32'h7FFFF);
    queue_write(A_CURVE + 16'h2F, 32'hFFFF_FFFF);
    queue_read(A_CURVE + 16'h2F, ST_OK, 1, 32'hFFFFF);
    queue_write(A_MAP + 16'h7FF, 32'hFFFF_FFFF);
    queue_read(A_MAP + 16'h7FF, ST_OK, 1, 32'h3FFF_FFFF);
    run_burst();

    // distinct values show that no two registers share storage
    queue_write(A_AGING_SCALE, 32'd5);
    queue_write(A_LFSR, 32'h8000_0001);
    for (int r = 0; r < 30; r++) queue_write(A_ROW_COEF + 16'(r), pattern(A_ROW_COEF + 16'(r)));
    for (int c = 0; c < 17; c++) queue_write(A_BUS_COEF + 16'(c), pattern(A_BUS_COEF + 16'(c)));
    for (int k = 0; k < 3; k++) queue_write(A_COLOR_COEF + 16'(k), pattern(A_COLOR_COEF + 16'(k)));
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < segments; s++) queue_write(A_GAMMA + 16'(16'h100 * k + s), pattern(A_GAMMA + 16'(16'h100 * k + s)));
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 16; s++) queue_write(A_CURVE + 16'(16'h10 * k + s), pattern(A_CURVE + 16'(16'h10 * k + s)));
    for (int m = 0; m < 4; m++)
      foreach (map_words[i]) queue_write(A_MAP + 16'(16'h200 * m + map_words[i]), pattern(A_MAP + 16'(16'h200 * m + map_words[i])));
    run_burst();
    queue_read(A_AGING_SCALE, ST_OK, 1, 32'd5);
    queue_read(A_LFSR, ST_OK, 1, 32'h8000_0001);
    for (int r = 0; r < 30; r++) queue_read(A_ROW_COEF + 16'(r), ST_OK, 1, pattern(A_ROW_COEF + 16'(r)), 32'hFFF);
    for (int c = 0; c < 17; c++) queue_read(A_BUS_COEF + 16'(c), ST_OK, 1, pattern(A_BUS_COEF + 16'(c)), 32'hFFF);
    for (int k = 0; k < 3; k++) queue_read(A_COLOR_COEF + 16'(k), ST_OK, 1, pattern(A_COLOR_COEF + 16'(k)), 32'hFFF);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < segments; s++)
        queue_read(A_GAMMA + 16'(16'h100 * k + s), ST_OK, 1, pattern(A_GAMMA + 16'(16'h100 * k + s)), 32'h7FFFF);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 16; s++)
        queue_read(A_CURVE + 16'(16'h10 * k + s), ST_OK, 1, pattern(A_CURVE + 16'(16'h10 * k + s)), 32'hFFFFF);
    for (int m = 0; m < 4; m++)
      foreach (map_words[i])
        queue_read(A_MAP + 16'(16'h200 * m + map_words[i]), ST_OK, 1, pattern(A_MAP + 16'(16'h200 * m + map_words[i])), 32'h3FFF_FFFF);
    run_burst();

    // read-only registers
    queue_write(A_ID, 32'h0, ST_REFUSED);
    queue_read(A_ID, ST_OK, 1, ID_VALUE);
    queue_write(A_FRAME_COUNT, 32'hFFFF_FFFF, ST_REFUSED);
    queue_read(A_FRAME_COUNT, ST_OK, 1, 32'h0);
    run_burst();

    // addresses without a register, gamma segments above the table included
    foreach (no_reg_addresses[i]) begin
      queue_read(no_reg_addresses[i], ST_NO_REG);
      queue_write(no_reg_addresses[i], 32'hFFFF_FFFF, ST_NO_REG);
    end
    for (int k = 0; k < 3; k++) begin
      queue_read(A_GAMMA + 16'(16'h100 * k + segments), ST_NO_REG);
      queue_write(A_GAMMA + 16'(16'h100 * k + segments), 32'hFFFF_FFFF, ST_NO_REG);
    end
    queue_write(A_GAMMA + 16'h100 + 16'(2 * segments - 1), 32'hFFFF_FFFF, ST_NO_REG);
    queue_read(A_CURVE + 16'h2F, ST_OK, 1, pattern(A_CURVE + 16'h2F), 32'hFFFFF);
    queue_read(last_gamma(), ST_OK, 1, pattern(last_gamma()), 32'h7FFFF);
    queue_read(A_GAMMA + 16'(segments - 1), ST_OK, 1, pattern(A_GAMMA + 16'(segments - 1)), 32'h7FFFF);
    run_burst();
  endtask

  task automatic check_guards();
    logic [15:0] word = map_address(3, 3);
    say("guarded registers refuse writes while an enable is set");
    queue_write(word, 32'h0000_0ABC);
    queue_write(A_CTRL, COMP_EN);
    queue_write(A_AGING_SCALE, 32'd7, ST_REFUSED);
    queue_write(A_LFSR, 32'h1111_2222, ST_REFUSED);
    queue_read(A_LFSR, ST_REFUSED);
    queue_read(A_AGING_SCALE, ST_OK, 1, 32'd5);
    queue_write(word, 32'h0000_0DEF, ST_REFUSED);
    queue_read(word, ST_REFUSED);
    queue_write(A_CTRL, AGING_EN);
    queue_write(A_AGING_SCALE, 32'd7, ST_REFUSED);
    queue_write(A_LFSR, 32'h1111_2222, ST_REFUSED);
    queue_read(A_LFSR, ST_REFUSED);
    queue_write(word, 32'h0000_0DEF, ST_REFUSED);
    queue_read(word, ST_REFUSED);
    queue_write(A_CTRL, IR_EN);
    queue_read(A_AGING_SCALE, ST_OK, 1, 32'd5);
    queue_read(A_LFSR, ST_OK, 1, 32'h8000_0001);
    queue_read(word, ST_OK, 1, 32'h0000_0ABC);
    queue_write(A_AGING_SCALE, 32'd6);
    queue_write(A_ROW_COEF, 32'h123);
    queue_read(A_ROW_COEF, ST_OK, 1, 32'h123);
    queue_write(A_CTRL, COMP_EN);
    run_burst();

    say("guard while compensation is in effect");
    quick_frame();
    bad_frames++;
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
    reg_write(A_CTRL, 32'h0);
    expect_status(S_COMP, S_EFFECT);
    reg_write(A_AGING_SCALE, 32'd3, ST_REFUSED);
    reg_write(word, 32'h0000_0DEF, ST_REFUSED);
    reg_expect(word, 32'h0, 32'h0, ST_REFUSED);
    reg_expect(A_LFSR, 32'h0, 32'h0, ST_REFUSED);
    wait_pclk_edge(last_pair_edge + VBLANK);
    quick_frame();
    bad_frames++;
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
    expect_status(32'h0, S_EFFECT);
    reg_write(A_AGING_SCALE, 32'd3);
    reg_expect(word, 32'h0000_0ABC);
    reg_expect(A_AGING_SCALE, 32'd3);
  endtask

  task automatic check_status_bits();
    longint end_edge;
    say("STATUS is sticky and cleared by writing ones");
    clear_status();
    expect_status(S_READY, S_STICKY | S_IN_FRAME | S_READY);
    wait_pclk_edge(last_pair_edge + VBLANK + 10);
    drive_pair(pair_at(IMG_RAMP, 5, 5), 0, 0, MODE_BYPASS);
    drive_idle(1);
    expect_status(S_STRAY_PAIR, S_STICKY | S_IN_FRAME);
    reg_write(A_STATUS, S_EARLY_SOF | S_LINE_LENGTH);
    expect_status(S_STRAY_PAIR, S_STICKY);
    reg_write(A_STATUS, 32'hFFFF_E0E0);
    expect_status(S_STRAY_PAIR | S_READY, S_STICKY | S_READY);
    reg_write(A_STATUS, S_STRAY_PAIR);
    expect_status(S_READY, S_STICKY | S_READY);

    quick_frame();
    bad_frames++;
    end_edge = last_pair_edge;
    expect_status(S_LINE_LENGTH, S_LINE_LENGTH | S_EARLY_SOF | S_STRAY_PAIR | S_IR_OVERRUN);
    clear_status();
    say("sof in vertical blanking");
    quick_frame(end_edge + 600);
    bad_frames++;
    expect_status(S_EARLY_SOF, S_EARLY_SOF | S_STRAY_PAIR | S_IR_OVERRUN);
    clear_status();
    wait_pclk_edge(last_pair_edge + VBLANK + 10);
    expect_status(S_READY, S_STICKY | S_READY | S_IN_FRAME);
    expect_frame_count(0, bad_frames);
  endtask

  // commit written in a frame applies at the next frame-start point, line 0 included
  task automatic check_commit();
    longint end_edge;
    say("shadow tables commit at the frame-start point");
    queue_flat_curves(2560, 2560, 2560);
    queue_write(A_CTRL, COMP_EN | COMMIT);
    queue_read(A_CTRL, ST_OK, 1, COMP_EN | COMMIT);
    run_burst();
    quick_frame();
    bad_frames++;
    end_edge = last_pair_edge;
    clear_status();
    wait_pclk_edge(end_edge + FSP_DELAY + 4);
    drive_base = '{2560, 2560, 2560};
    fork
      partial_frame(IMG_RAMP, end_edge + VBLANK, 8, MODE_GAIN);
      begin
        reg_expect(A_CTRL, COMP_EN);
        expect_status(S_COMP | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
        queue_flat_curves(1536, 1200, 3000);
        queue_write(A_CTRL, COMP_EN | COMMIT);
        queue_read(A_CTRL, ST_OK, 1, COMP_EN | COMMIT);
        queue_read(A_CURVE + 16'h05, ST_OK, 1, curve_word(1536, 0));
        run_burst();
        if (pclk_edge > end_edge + VBLANK + 8 * (PAIRS + HBLANK))
          fail("commit took longer than the compensated lines of the frame");
      end
    join
    bad_frames++;
    end_edge = last_pair_edge;
    wait_pclk_edge(end_edge + FSP_DELAY + 4);
    drive_base = '{1536, 1200, 3000};
    fork
      partial_frame(IMG_Z, end_edge + VBLANK, 2, MODE_GAIN);
      reg_expect(A_CTRL, COMP_EN);
    join
    bad_frames++;
  endtask

  // CTRL written so that it lands just before, at and after the frame-start point
  task automatic check_ctrl_timing();
    int offsets[4] = '{-2, -1, 0, 1};
    logic [31:0] ctrl = COMP_EN;
    logic [31:0] effect;
    foreach (offsets[i]) begin
      longint launch;
      longint land;
      longint sof_edge;
      longint start;
      logic [31:0] next;
      // choose a launch edge whose pclk edges are not close
      launch = ring_edge + 2100;
      while (pclk_edge_after(ring_edge_time(launch)) + 4 - offsets[i] - FSP_DELAY - (LINES - 1) < last_pair_edge + VBLANK)
        launch++;
      while (((pclk_edge_time(pclk_edge_after(ring_edge_time(launch))) - ring_edge_time(launch)) < 1000) ||
             ((ring_edge_time(launch) - pclk_edge_time(pclk_edge_after(ring_edge_time(launch)) - 1)) < 1000))
        launch++;
      // three synchronizer flops, taken at the fourth edge, written one edge later
      land = pclk_edge_after(ring_edge_time(launch)) + 4;
      sof_edge = land - offsets[i] - FSP_DELAY - (LINES - 1);
      next = ctrl ^ COMP_EN;
      say($sformatf("CTRL write lands %0d cycles from the frame-start point", offsets[i]));
      start = launch - 8;
      fork
        quick_frame(sof_edge);
        begin
          logic [31:0] rdata;
          logic [7:0] status;
          ring_send(packet(1, A_CTRL, next), start);
          ring_collect(start, packet(1, A_CTRL, next), rdata, status);
          check_status("CTRL write near the frame-start point", status, ST_OK);
        end
      join
      bad_frames++;
      if (last_pair_edge + FSP_DELAY != land - offsets[i]) fail("frame-start point was not placed as planned");
      wait_pclk_edge(last_pair_edge + VBLANK + 4);
      effect = offsets[i] < 0 ? next : ctrl;
      expect_status(effect[0] ? S_COMP : 32'h0, S_COMP);
      ctrl = next;
    end
    wait_pclk_edge(last_pair_edge + VBLANK + 4);
    reg_write(A_CTRL, COMP_EN);
  endtask

  task automatic test_regs();
    say("reset values");
    check_reset_values();
    say("write and read back");
    check_read_write();
    check_guards();
    check_status_bits();
    check_commit();
    check_ctrl_timing();
    wait_pclk_edge(last_pair_edge + VBLANK);
    expect_frame_count(0, bad_frames);
  endtask

  // ------------------------------------------------------------------
  // test: resets in traffic

  bit     pixels_stop = 0;
  longint pixels_restart = 0;

  // lines flow until pixels_stop; a frame with sof starts at pixels_restart when it is set
  task automatic stream_lines(int image);
    int y = 0;
    int p = 0;
    int gap = 0;
    bit sof = 1;
    pixels_restart = 0;
    while (!pixels_stop) begin
      if (pixels_restart > 0) begin
        wait_pclk_slot(pixels_restart);
        set_pair(pair_at(image, 0, 0), 1, 0, MODE_BYPASS);
        pixels_restart = 0;
        y = 0;
        p = 1;
        gap = 0;
        sof = 0;
        continue;
      end
      if (gap > 0) begin
        drive_idle(1);
        gap--;
        continue;
      end
      drive_pair(pair_at(image, p, y), sof, p == PAIRS - 1, MODE_BYPASS);
      sof = 0;
      p++;
      if (p == PAIRS) begin
        p = 0;
        y++;
        gap = HBLANK;
      end
    end
    drive_idle(1);
  endtask

  // random pairs, sof and eol, one decision per cycle
  task automatic random_pixels();
    while (!pixels_stop) begin
      @(negedge pclk);
      if (pixels_stop) break;
      if (random_range(0, 3) == 0) begin
        pix_in_valid = 0;
        pix_in_sof = 0;
        pix_in_eol = 0;
      end else set_pair(60'({random32(), random32()}), random_range(0, 200) == 0, random_range(0, 60) == 0, MODE_BYPASS);
    end
    pix_in_valid = 0;
    pix_in_sof = 0;
    pix_in_eol = 0;
  endtask

  bit ring_stop = 0;

  // ring traffic that never touches CTRL, so every pair passes unchanged
  task automatic random_ring();
    logic [63:0] bytes;
    int remaining = 0;
    int index = 0;
    while (!ring_stop) begin
      @(negedge ring_clk);
      if (ring_stop) break;
      if (remaining == 0) begin
        ring_in_valid = 0;
        ring_in_data = 8'h00;
        if (random_range(0, 2) == 0) begin
          int kind = random_range(0, 5);
          logic [15:0] address;
          case (random_range(0, 3))
            0: address = map_address(random_range(0, 1), random_range(0, 33));
            1: address = A_ROW_COEF + 16'(random_range(0, 70));
            2: address = 16'(random32());
            default: address = 16'(random_range(2, 5));
          endcase
          if (address == A_CTRL) address = A_STATUS;
          // map words that were never written read differently in gate simulation
          if (address >= A_MAP && address < A_MAP + 16'h800) address = map_address(random_range(0, 1), random_range(0, 33));
          bytes = {random32(), random32()};
          case (kind)
            1: bytes[63:56] = 8'hE1;
            2: bytes[63:56] = {2'b10, 6'h22};
            3: bytes[63:56] = {2'b01, 6'h21};
            default: bytes[63:56] = 8'hA1;
          endcase
          bytes[55:40] = address;
          // the packet format: zero data in a read, zero status byte
          if (bytes[63:62] == 2'b10) bytes[39:0] = '0;
          else bytes[7:0] = 8'h00;
          remaining = kind == 4 ? random_range(1, 7) : (kind == 5 ? 11 : 8);
          index = 0;
        end
        continue;
      end
      ring_in_valid = 1;
      ring_in_data = index < 8 ? bytes[63 - 8*index -: 8] : 8'(random32());
      index++;
      remaining--;
    end
    ring_in_valid = 0;
    ring_in_data = 8'h00;
  endtask

  task automatic check_after_reset();
    queue_read(A_CTRL, ST_OK, 1, 32'h0);
    queue_read(A_AGING_SCALE, ST_OK, 1, 32'd16);
    queue_read(A_LFSR, ST_OK, 1, LFSR_RESET);
    queue_read(A_ROW_COEF, ST_OK, 1, 32'h0);
    queue_read(A_GAMMA, ST_OK, 1, 32'h0);
    queue_read(A_CURVE + 16'h11, ST_OK, 1, curve_word(2048, 0));
    queue_read(A_FRAME_COUNT, ST_OK, 1, 32'h0);
    run_burst();
  endtask

  // pclk stopped after the launch: PENDING, then BUSY; a pclk reset may discard it or pclk may resume
  task automatic check_pclk_stop(int edges_before_stop, bit reset_after);
    logic [15:0] word = map_address(1, 20);
    logic [31:0] prior;
    logic [31:0] value = 32'h0100_0000 + 32'(edges_before_stop * 2 + (reset_after ? 1 : 0));
    logic [31:0] rdata;
    logic [7:0] status;
    longint start = 0;
    reg_read(word, prior);
    say($sformatf("pclk stopped %0d edges after the launch, %s", edges_before_stop,
                  reset_after ? "then a pclk reset" : "then restarted"));
    fork
      ring_send(packet(1, word, value), start);
      begin
        while (start == 0) @(negedge ring_clk);
        wait_ring_edge(start + 7);
        @(posedge ring_clk);
        repeat (edges_before_stop) @(posedge pclk);
        pclk_enable = 0;
      end
    join
    ring_collect(start, packet(1, word, value), rdata, status);
    check_status("write with pclk stopped", status, ST_PENDING);
    reg_write(A_ID, 32'h0, ST_BUSY);
    reg_expect(A_LFSR, 32'h0, 32'h0, ST_BUSY);
    if (reset_after) begin
      wait_safe();
      pix_rst_n = 0;
      wait_ring(3);
      wait_safe();
      pclk_enable = 1;
      wait_pclk(12);
      wait_safe();
      pix_rst_n = 1;
      pix_release_edge = pclk_edge;
      pix_resets++;
      settle();
      reg_expect(word, prior);
    end else begin
      wait_ring(2);
      wait_safe();
      pclk_enable = 1;
      wait_ring(10);
      reg_expect(word, value);
    end
    reg_expect(A_ID, ID_VALUE);
  endtask

  // A ring reset in test mode clears both sides of the crossing at once. With pclk stopped no pclk edge
  // falls inside the reset, so the pclk side must leave it with no request seen after an odd count.
  task automatic check_test_mode_reset();
    say("test mode: ring reset with pclk stopped after an odd number of accesses");
    ring_reset_pulse(4);
    settle();
    reg_write(A_AGING_SCALE, 32'd7);
    test_mode = 1;
    wait_safe();
    pclk_enable = 0;
    wait_ring(2);
    ring_reset_pulse(4);
    wait_ring(2);
    wait_safe();
    pclk_enable = 1;
    settle();
    reg_expect(A_AGING_SCALE, 32'd7);
    reg_expect(A_ID, ID_VALUE);
    test_mode = 0;
    wait_ring(2);
    reg_expect(A_CTRL, 32'h0);
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic [7:0] status;
    longint start;
    logic [15:0] word = map_address(0, 2);

    for (int tile = 0; tile < 2 * 34; tile++) queue_write(map_address(tile / 34, tile % 34), 32'(tile));
    run_burst();

    say("pclk reset with pixels flowing and a read in flight");
    reg_write(A_CTRL, IR_EN);
    reg_write(A_AGING_SCALE, 32'd9);
    pixels_stop = 0;
    fork
      stream_lines(IMG_RAMP);
      begin
        wait_pclk(3000);
        start = 0;
        fork
          begin
            ring_send(packet(0, A_LFSR, 0), start);
            ring_collect(start, packet(0, A_LFSR, 0), rdata, status);
            check_status("read hit by a pclk reset", status, ST_FAILED);
          end
          begin
            while (start == 0) @(negedge ring_clk);
            wait_ring_edge(start + 8 + 4);
            pix_reset_pulse(12);
            pixels_restart = pix_release_edge + 3;
            // ring packet in the first ring cycle after the pclk side leaves reset
            wait_pclk_edge(pix_release_edge + 2);
            reg_expect(A_CTRL, 32'h0);
          end
        join
        wait_pclk(1500);
        pixels_stop = 1;
      end
    join
    pixels_stop = 0;
    expect_status(S_IN_FRAME, S_STICKY | S_IN_FRAME | S_EFFECT);
    check_after_reset();

    say("ring reset with pixels flowing and a write in flight");
    reg_write(A_CTRL, IR_EN);
    reg_write(A_AGING_SCALE, 32'd5);
    fork
      stream_lines(IMG_Z);
      begin
        start = 0;
        fork
          begin
            ring_send(packet(1, A_AGING_SCALE, 32'd11), start);
            ring_collect(start, packet(1, A_AGING_SCALE, 32'd11), rdata, status);
            check_status("write hit by a ring reset", status, ST_LOST);
          end
          begin
            longint next = 0;
            logic [31:0] value;
            logic [7:0] result;
            while (start == 0) @(negedge ring_clk);
            wait_ring_edge(start + 8 + 4);
            ring_reset_pulse(4);
            next = ring_release_edge + 3;
            ring_send(packet(0, A_AGING_SCALE, 0), next);
            ring_collect(next, packet(0, A_AGING_SCALE, 0), value, result);
            check_status("read in the first ring cycle after reset", result, ST_OK);
            if (value !== 32'd11 && value !== 32'd5) fail($sformatf("AGING_SCALE reads %0d after a ring reset", value));
          end
        join
        reg_expect(A_CTRL, IR_EN);
        wait_pclk(2000);
        pixels_stop = 1;
      end
    join
    pixels_stop = 0;

    say("both resets together from a random state");
    for (int round = 0; round < 3; round++) begin
      pixels_stop = 0;
      ring_stop = 0;
      fork
        random_pixels();
        random_ring();
        begin
          wait_pclk(random_range(1500, 6000));
          pixels_stop = 1;
          ring_stop = 1;
          both_reset_pulse();
          fork
            send_line(IMG_RAMP, 0, MODE_BYPASS, PAIRS, PAIRS - 1, -1, 1, pix_release_edge + 3);
            begin
              start = ring_release_edge + 3;
              ring_send(packet(0, A_ID, 0), start);
              ring_collect(start, packet(0, A_ID, 0), rdata, status);
              check_status("read in the first ring cycle after both resets", status, ST_OK);
              if (rdata !== ID_VALUE) fail($sformatf("ID reads %h", rdata));
            end
          join
        end
      join
      pixels_stop = 0;
      drive_idle(HBLANK);
      expect_status(S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
      check_after_reset();
      quick_lines(LINES - 1);
      drive_idle(1);
    end

    say("odd number of accesses, then a pclk reset alone");
    pix_reset_pulse(12);
    settle();
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_LFSR, LFSR_RESET);
    reg_write(A_AGING_SCALE, 32'd3);
    pix_reset_pulse(12);
    settle();
    // read another register first, so that a stale answer of the last access shows
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_AGING_SCALE, 32'd16);
    wait_ring(30);
    reg_expect(A_AGING_SCALE, 32'd16);
    reg_expect(A_CTRL, 32'h0);

    // A refused map write leaves its request held, and only the pclk crossing reset keeps a pclk
    // reset from taking it again while the guard is cleared.
    say("refused map write as the last of an odd number of accesses, then a pclk reset alone");
    pix_reset_pulse(12);
    settle();
    reg_write(word, 32'h0000_1234);
    reg_write(A_CTRL, COMP_EN);
    reg_write(word, 32'h0000_5A5A, ST_REFUSED);
    pix_reset_pulse(12);
    settle();
    wait_ring(30);
    reg_expect(word, 32'h0000_1234);

    say("odd number of accesses, then a ring reset alone");
    reg_write(word, 32'h0000_1111);
    reg_write(A_AGING_SCALE, 32'd4);
    ring_reset_pulse(4);
    settle();
    reg_expect(A_AGING_SCALE, 32'd4);
    reg_write(word, 32'h0000_2222);
    wait_ring(30);
    reg_expect(word, 32'h0000_2222);

    check_pclk_stop(0, 1);
    check_pclk_stop(1, 1);
    check_pclk_stop(0, 0);
    check_test_mode_reset();
  endtask

  // ------------------------------------------------------------------
  // test: a reset at every cycle of a ring-to-pclk transfer

  task automatic test_reset_sweep();
    logic [15:0] word = map_address(6, 11);
    logic [15:0] other = map_address(6, 12);
    logic [31:0] current = 32'h0000_0000;
    logic [31:0] rdata;
    logic [7:0] status;
    reg_write(word, current);
    reg_write(other, 32'h0A0A_0A0A);

    say("pclk reset swept from before the launch to after the response");
    for (int offset = -2; offset <= 44; offset++) begin
      longint start = 0;
      longint fall_ps;
      longint launch_ps;
      longint response_ps;
      longint cross_edge;
      longint cross_ps;
      bit write = offset % 2 == 0;
      logic [31:0] value = 32'h0200_0000 + 32'(offset + 2);
      logic [7:0] expected;
      fork
        ring_send(packet(write, word, value), start);
        begin
          while (start == 0) @(negedge ring_clk);
          wait_ring_edge(start + 6);
          launch_ps = ring_edge_time(start + 8);
          response_ps = ring_edge_time(start + 8 + RESPONSE_AT);
          // fall a whole number of pclk periods from the launch, then move off any clock edge
          fall_ps = launch_ps + offset * pclk_period_ps;
          if (fall_ps > now_ps()) #((fall_ps - now_ps()) / 1000.0);
          else say($sformatf("fall %0d ps late", now_ps() - fall_ps));
          wait_safe();
          fall_ps = now_ps();
          pix_reset_pulse(12);
        end
      join
      ring_collect(start, packet(write, word, value), rdata, status);
      // The ring side of the crossing enters reset at the second ring_clk edge after the fall, so
      // that edge decides the status, answer or not.
      cross_edge = ring_edge + (fall_ps - ring_rise_ps) / RING_PERIOD_PS;
      while (ring_edge_time(cross_edge) <= fall_ps) cross_edge++;
      cross_ps = ring_edge_time(cross_edge + 1);
      if (launch_ps > cross_ps) expected = ST_BUSY;
      else if (response_ps > cross_ps) expected = ST_FAILED;
      else expected = ST_OK;
      say($sformatf("reset %0d ps after the launch: %s", fall_ps - launch_ps, status_name(status)));
      check_status($sformatf("%s with a pclk reset %0d ps after the launch", write ? "write" : "read", fall_ps - launch_ps),
                   status, expected);
      if (!write && status == ST_OK && rdata !== current) fail($sformatf("read returned %h, word holds %h", rdata, current));
      settle();
      reg_read(word, rdata);
      if (rdata !== current && !(write && rdata === value))
        fail($sformatf("word reads %h after the reset, expected %h or the written %h", rdata, current, value));
      if (write && expected == ST_BUSY && rdata !== current) fail("a refused launch wrote the map");
      if (write && expected == ST_OK && rdata !== value) fail("a completed write was lost");
      current = rdata;
      reg_write(word, current ^ 32'h0000_0F0F);
      current ^= 32'h0000_0F0F;
      reg_expect(word, current);
    end

    say("ring reset swept from before the launch to after the response");
    for (int offset = -2; offset <= 16; offset++) begin
      longint start = 0;
      logic [31:0] value = 32'h0300_0000 + 32'(offset + 2);
      fork
        ring_send(packet(1, word, value), start);
        begin
          while (start == 0) @(negedge ring_clk);
          wait_ring_edge(start + 8 + offset);
          ring_reset_pulse(4);
        end
      join
      ring_collect(start, packet(1, word, value), rdata, status);
      if (offset < RESPONSE_AT - 3) check_status("write hit by a ring reset", status, ST_LOST);
      settle();
      reg_read(word, rdata);
      if (rdata !== current && rdata !== value)
        fail($sformatf("word reads %h after a ring reset, expected %h or %h", rdata, current, value));
      if (offset < 0 && rdata !== current) fail("a packet cut before its launch wrote the map");
      current = rdata;
      reg_write(word, current ^ 32'h0000_00FF);
      current ^= 32'h0000_00FF;
      wait_ring(20);
      reg_expect(word, current);
    end
    reg_expect(other, 32'h0A0A_0A0A);
  endtask

  // ------------------------------------------------------------------
  // test: blanking limits and sof placement

  // flat curves, compensation in effect after one short frame
  task automatic setup_flat_gain(int base);
    queue_flat_curves(base, base, base);
    queue_write(A_CTRL, COMP_EN | COMMIT);
    run_burst();
    quick_frame();
    bad_frames++;
    drive_base = '{base, base, base};
    clear_status();
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
  endtask

  task automatic test_blanking();
    longint end_edge;
    setup_flat_gain(2560);
    end_edge = last_pair_edge;

    // The long blanking of 80 cycles is legal and must not read as a short one of 80 - 64 cycles.
    say("vertical blanking at the limit, long horizontal blanking, then at the limit and one below");
    fork
      begin
        for (int y = 0; y < 4; y++) begin
          send_line(IMG_RAMP, y, MODE_GAIN, PAIRS, PAIRS - 1, -1, y == 0, y == 0 ? end_edge + VBLANK : 0);
          drive_idle(y == 0 ? LONG_HBLANK : (y < 3 ? HBLANK : HBLANK - 1));
        end
        send_line(IMG_RAMP, 4, MODE_GAIN, PAIRS, PAIRS - 1, 0);
        drive_idle(400);
        quick_lines(LINES - 5);
        drive_idle(1);
      end
      begin
        wait_pclk_edge(end_edge + VBLANK + 3 * PAIRS + 2 * HBLANK + LONG_HBLANK + 20);
        expect_status(S_COMP | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
        wait_pclk_edge(end_edge + VBLANK + 4 * (PAIRS + HBLANK) + LONG_HBLANK + PAIRS + 20);
        expect_status(S_SHORT_HBLANK | S_COMP | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
        clear_status();
      end
    join
    bad_frames++;
    end_edge = last_pair_edge;

    say("vertical blanking one cycle short");
    quick_frame(end_edge + VBLANK - 1);
    bad_frames++;
    end_edge = last_pair_edge;
    expect_status(S_EARLY_SOF, S_EARLY_SOF | S_STRAY_PAIR | S_IR_OVERRUN);
    clear_status();

    say("vertical blanking at the limit after a bad frame");
    fork
      begin
        send_line(IMG_X, 0, MODE_GAIN, PAIRS, PAIRS - 1, -1, 1, end_edge + VBLANK);
        drive_idle(HBLANK);
        send_line(IMG_X, 1, MODE_GAIN);
        drive_idle(400);
        quick_lines(LINES - 2);
        drive_idle(1);
      end
      begin
        wait_pclk_edge(end_edge + VBLANK + 2 * PAIRS + HBLANK + 20);
        expect_status(S_COMP | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
      end
    join
    bad_frames++;
    end_edge = last_pair_edge;
    clear_status();

    say("sof inside a frame");
    send_line(IMG_RAMP, 0, MODE_GAIN, PAIRS, PAIRS - 1, -1, 1, end_edge + VBLANK);
    drive_idle(HBLANK);
    send_line(IMG_RAMP, 1, MODE_GAIN);
    drive_idle(HBLANK);
    send_line(IMG_RAMP, 2, MODE_GAIN, 100, -1);
    quick_frame();
    bad_frames += 2;
    end_edge = last_pair_edge;
    expect_status(S_EARLY_SOF, S_EARLY_SOF | S_STRAY_PAIR | S_IR_OVERRUN);
    clear_status();

    say("missing sof: a frame of stray pairs");
    wait_pclk_edge(end_edge + VBLANK + 50);
    send_line(IMG_Y, 0, MODE_BYPASS);
    drive_idle(HBLANK);
    send_line(IMG_Y, 1, MODE_BYPASS);
    drive_idle(HBLANK);
    expect_status(S_STRAY_PAIR | S_COMP, S_STICKY | S_EFFECT | S_IN_FRAME);
    clear_status();

    say("late sof after stray pairs");
    send_line(IMG_Y, 2, MODE_BYPASS, 100, -1);
    drive_idle(3000);
    fork
      begin
        send_line(IMG_Y, 0, MODE_GAIN, PAIRS, PAIRS - 1, -1, 1);
        drive_idle(HBLANK);
        send_line(IMG_Y, 1, MODE_GAIN);
        drive_idle(400);
        quick_lines(LINES - 2);
        drive_idle(1);
      end
      begin
        wait_pclk(2 * PAIRS + HBLANK + 20);
        expect_status(S_STRAY_PAIR | S_COMP | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
      end
    join
    bad_frames++;
    end_edge = last_pair_edge;
    clear_status();

    say("stray pairs in vertical blanking");
    wait_pclk_edge(end_edge + 1000);
    drive_pair(pair_at(IMG_Z, 1, 1), 0, 0, MODE_BYPASS);
    drive_pair(pair_at(IMG_Z, 2, 1), 0, 1, MODE_BYPASS);
    drive_idle(1);
    expect_status(S_STRAY_PAIR, S_STICKY);
    clear_status();
    wait_pclk_edge(end_edge + VBLANK + 10);
    expect_frame_count(0, bad_frames);
  endtask

  // ------------------------------------------------------------------
  // test: malformed frames

  task automatic test_malformed();
    longint end_edge;
    string names[5] = '{"line too long", "line too short", "missing eol", "too few lines", "too many lines"};
    setup_flat_gain(1700);
    end_edge = last_pair_edge;
    for (int kind = 0; kind < 5; kind++) begin
      say(names[kind]);
      fork
        begin
          send_line(IMG_X, 0, MODE_GAIN, PAIRS, PAIRS - 1, -1, 1, end_edge + VBLANK);
          drive_idle(HBLANK);
          case (kind)
            0: send_line(IMG_X, 1, MODE_GAIN, PAIRS + 1, PAIRS, PAIRS - 1);
            1: send_line(IMG_X, 1, MODE_GAIN, 300, 299, 299);
            2: begin
              send_line(IMG_X, 1, MODE_GAIN, PAIRS, -1, PAIRS - 1);
              drive_idle(HBLANK);
              send_line(IMG_X, 2, MODE_BYPASS);
            end
            default: send_line(IMG_X, 1, MODE_GAIN);
          endcase
          drive_idle(400);
          if (kind < 3) quick_lines(LINES - 2);
          else if (kind == 3) quick_lines(LINES - 12);
          else quick_lines(LINES - 2);
          drive_idle(1);
        end
        begin
          wait_pclk_edge(end_edge + VBLANK + 2 * PAIRS + HBLANK + 100 + (kind == 2 ? PAIRS + HBLANK : 0));
          expect_status(kind < 3 ? (S_LINE_LENGTH | S_IN_FRAME) : S_IN_FRAME, S_STICKY | S_IN_FRAME);
        end
      join
      end_edge = last_pair_edge;
      bad_frames++;
      clear_status();
      if (kind == 3) begin
        // the next sof finds the frame still open
        wait_pclk_edge(end_edge + VBLANK);
        quick_frame();
        bad_frames++;
        end_edge = last_pair_edge;
        expect_status(S_EARLY_SOF, S_EARLY_SOF | S_STRAY_PAIR | S_IR_OVERRUN);
        clear_status();
      end
      if (kind == 4) begin
        drive_idle(40);
        send_line(IMG_X, 1920, MODE_BYPASS);
        drive_idle(1);
        expect_status(S_STRAY_PAIR, S_STICKY | S_IN_FRAME);
        clear_status();
      end
      wait_pclk_edge(end_edge + FSP_DELAY + 4);
    end

    say("recovery: a frame after the malformed ones is compensated, with codes just below rounding steps");
    find_near_steps();
    fork
      partial_frame(IMG_ROUND, end_edge + VBLANK, 3, MODE_GAIN);
      begin
        wait_pclk_edge(end_edge + VBLANK + 2 * (PAIRS + HBLANK) + 100);
        expect_status(S_COMP | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
      end
    join
    bad_frames++;
    wait_pclk_edge(last_pair_edge + VBLANK);
    expect_frame_count(0, bad_frames);
  endtask

  // ------------------------------------------------------------------
  // test: workload with every function on, then enables changed between frames

  function automatic logic [9:0] workload_code(int r, int t, int k);
    int value = 64 + ((r * 37 + t * 53 + k * 101) % 880);
    if ((r + t) % 9 == 4) value = 1000 + ((r + k) % 24);
    if ((r * 3 + t) % 11 == 7) value = (r + t + k) % 64;
    return 10'(value);
  endfunction

  task automatic test_workload();
    logic [31:0] saved [TILES];
    logic [31:0] seed_value = 32'h6B3C_91E5;
    longint end_a, end_b, end_c, end_d, end_e, end_f, end_g;

    say("restore the aging map and LFSR, program tables and coefficients");
    for (int tile = 0; tile < TILES; tile++)
      map_ref[tile] = map_word(workload_code(tile / 34, tile % 34, 0), workload_code(tile / 34, tile % 34, 1),
                               workload_code(tile / 34, tile % 34, 2));
    write_map();
    reg_write(A_LFSR, seed_value);
    reg_write(A_AGING_SCALE, 32'd14);
    program_gamma(1);
    program_curves_varied();
    program_coefs();
    reg_write(A_CTRL, COMP_EN | AGING_EN | IR_EN | COMMIT);
    reg_expect(A_CTRL, COMP_EN | AGING_EN | IR_EN | COMMIT);
    foreach (saved[i]) saved[i] = map_ref[i];

    say("frame A: short frame, the enables and tables take effect after it");
    quick_frame();
    end_a = last_pair_edge;
    expect_status(S_LINE_LENGTH, S_EFFECT | S_LINE_LENGTH);
    clear_status();
    wait_pclk_edge(end_a + FSP_DELAY + 4);

    say("frame B: full frame, IR gains still unity");
    measure_on = 1;
    fork
      full_frame(IMG_X, end_a + VBLANK, MODE_ANY);
      begin
        wait_pclk_edge(end_a + VBLANK + 100);
        expect_status(S_COMP | S_AGING | S_IR | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
        reg_expect(A_CTRL, COMP_EN | AGING_EN | IR_EN);
        wait_pclk_edge(end_a + VBLANK + 200000);
        expect_status(S_COMP | S_AGING | S_IR | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME | S_READY);
      end
    join
    end_b = last_pair_edge;

    say("frame C: full frame with IR gains and the aged map");
    fork
      full_frame(IMG_Y, end_b + VBLANK, MODE_ANY);
      begin
        wait_pclk_edge(end_b + 200);
        reg_write(A_ROW_COEF + 16'd3, 32'(row_coef(3)), ST_REFUSED);
        reg_write(A_COLOR_COEF + 16'd1, 32'd6, ST_REFUSED);
        reg_expect(A_ROW_COEF + 16'd3, 32'(row_coef(3)));
        expect_status(S_COMP | S_AGING | S_IR, S_STICKY | S_EFFECT | S_IN_FRAME);
        wait_pclk_edge(end_b + VBLANK + 20000);
        reg_write(A_ROW_COEF + 16'd3, 32'(row_coef(3)));
        expect_status(S_COMP | S_AGING | S_IR | S_IR_GAINS | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
        reg_write(A_CTRL, COMP_EN | AGING_EN);
        expect_status(S_COMP | S_AGING | S_IR | S_IR_GAINS | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
      end
    join
    end_c = last_pair_edge;
    wait_pclk(LATENCY + 2);
    measure_on = 0;

    say("frame D: sof while the IR model runs");
    quick_frame(end_c + 700);
    end_d = last_pair_edge;
    expect_status(S_EARLY_SOF | S_IR_OVERRUN, S_EARLY_SOF | S_IR_OVERRUN | S_STRAY_PAIR);
    clear_status();
    wait_pclk_edge(end_d + FSP_DELAY + 4);

    say("frame E: IR model off, new image; IR enable set again and flat curves committed");
    fork
      begin
        send_line(IMG_Z, 0, MODE_ANY, PAIRS, PAIRS - 1, -1, 1, end_d + VBLANK);
        drive_idle(HBLANK);
        send_line(IMG_Z, 1, MODE_BYPASS, PAIRS, 0, 0);
        drive_idle(HBLANK);
        for (int y = 2; y < LINES; y++) begin
          send_line(IMG_Z, y, MODE_BYPASS, 4, 3, 0);
          drive_idle(HBLANK);
        end
        drive_idle(1);
      end
      begin
        wait_pclk_edge(end_d + VBLANK + 300);
        expect_status(S_COMP | S_AGING | S_IN_FRAME, S_EFFECT | S_IN_FRAME);
        queue_flat_curves(2560, 2560, 2560);
        queue_write(A_CTRL, COMP_EN | AGING_EN | IR_EN | COMMIT);
        queue_read(A_STATUS, ST_OK, 1, S_COMP | S_AGING, S_EFFECT);
        run_burst();
      end
    join
    end_e = last_pair_edge;
    drive_base = '{2560, 2560, 2560};
    wait_pclk_edge(end_e + FSP_DELAY + 4);

    say("frame F: IR gains stay unity after the IR enable returns; compensation cleared in the frame");
    fork
      partial_frame(IMG_X, end_e + VBLANK, 6, MODE_GAIN);
      begin
        wait_pclk_edge(end_e + VBLANK + PAIRS + 100);
        reg_write(A_CTRL, AGING_EN | IR_EN);
        expect_status(S_COMP | S_AGING | S_IR | S_IN_FRAME, S_EFFECT | S_IN_FRAME);
      end
    join
    end_f = last_pair_edge;

    say("frame G: compensation off from its first pair");
    fork
      partial_frame(IMG_X, end_f + VBLANK, 2, MODE_BYPASS);
      begin
        wait_pclk_edge(end_f + VBLANK + 100);
        expect_status(S_AGING | S_IR | S_IN_FRAME, S_EFFECT | S_IN_FRAME);
        reg_write(A_CTRL, 32'h0);
      end
    join
    end_g = last_pair_edge;
    wait_pclk_edge(end_g + FSP_DELAY + 4);
    expect_status(32'h0, S_EFFECT);

    say("LFSR and frame counts after two aged frames");
    reg_expect(A_LFSR, lfsr_step(seed_value, 2 * TILES * 3));
    expect_frame_count(2, 5);

    say("read the aging map back");
    read_map();
    for (int tile = 0; tile < TILES; tile++)
      for (int k = 0; k < 3; k++)
        if (map_ref[tile][10*k +: 10] < saved[tile][10*k +: 10])
          fail($sformatf("tile %0d color %0d: aging code fell from %0d to %0d", tile, k,
                         saved[tile][10*k +: 10], map_ref[tile][10*k +: 10]));

    say("aging-map write-backs of the two aged frames");
    check_writebacks(2);

    if (measure_cycles > 0)
      $display("FIGURE throughput_mpix_s %0.3f", measure_pixels * 1000.0 / (measure_cycles * period_ns));
    $display("FIGURE latency_cycles %0d", latency_max);
    if (rmw_max >= 0) $display("FIGURE aging_rmw_cycles %0d", rmw_max);
    else fail("no aging-map write-back seen");
  endtask

  // ------------------------------------------------------------------
  // test: aging save and restore, pclk reset during a map update

  function automatic logic [9:0] aging_code(int r, int t, int k);
    int value = 80 + ((r * 29 + t * 13 + k * 57) % 400);
    if (r == 0 && t % 8 == 3) value = 1015 + k;
    return 10'(value);
  endfunction

  task automatic aging_setup(logic [31:0] ctrl);
    wait_pclk_edge(last_pair_edge + VBLANK);
    reg_write(A_AGING_SCALE, 32'd8);
    program_gamma(0);
    reg_write(A_CTRL, ctrl | COMMIT);
    quick_frame();
    clear_status();
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
  endtask

  // lines 0 to 75 are good, so only the band 0 update runs
  task automatic aging_frame();
    longint end_edge = last_pair_edge;
    fork
      partial_frame(IMG_RAMP, end_edge + VBLANK, 76, MODE_BYPASS);
      begin
        wait_pclk_edge(end_edge + VBLANK + 100);
        expect_status(S_AGING | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
        wait_pclk_edge(end_edge + VBLANK + 60 * (PAIRS + HBLANK));
        reg_write(A_CTRL, 32'h0);
      end
    join
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
    expect_status(32'h0, S_EFFECT);
  endtask

  task automatic test_aging();
    logic [31:0] seed_value = 32'hA5F0_0F5A;
    logic [31:0] restored [TILES];
    logic [31:0] saved_lfsr;
    logic [31:0] prior [TILES];
    int offsets[2] = '{12, 40};
    int aged;
    longint end_edge;

    say("write the aging map and LFSR");
    for (int tile = 0; tile < TILES; tile++)
      map_ref[tile] = map_word(aging_code(tile / 34, tile % 34, 0), aging_code(tile / 34, tile % 34, 1),
                               aging_code(tile / 34, tile % 34, 2));
    foreach (prior[i]) prior[i] = map_ref[i];
    write_map();
    reg_write(A_LFSR, seed_value);
    aging_setup(AGING_EN);

    say("one band updated, then save the map and LFSR");
    aging_frame();
    reg_read(A_LFSR, saved_lfsr);
    if (saved_lfsr !== lfsr_step(seed_value, 34 * 3))
      fail($sformatf("LFSR %h after one band, expected %h", saved_lfsr, lfsr_step(seed_value, 34 * 3)));
    read_map();
    aged = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile >= 34 && map_ref[tile] !== prior[tile])
        fail($sformatf("tile %0d changed outside band 0: %h, was %h", tile, map_ref[tile], prior[tile]));
      if (tile < 34)
        for (int k = 0; k < 3; k++) begin
          if (map_ref[tile][10*k +: 10] < prior[tile][10*k +: 10])
            fail($sformatf("tile %0d color %0d: aging code fell to %0d", tile, k, map_ref[tile][10*k +: 10]));
          if (map_ref[tile][10*k +: 10] != prior[tile][10*k +: 10]) aged++;
        end
    end
    say($sformatf("%0d of 102 codes of tile row 0 aged", aged));
    if (aged < 90) fail("band 0 update left most codes unchanged");
    foreach (restored[i]) restored[i] = map_ref[i];

    say("pclk reset, then restore");
    pix_reset_pulse(12);
    settle();
    reg_expect(A_LFSR, LFSR_RESET);
    foreach (map_ref[i]) map_ref[i] = restored[i];
    write_map();
    reg_write(A_LFSR, saved_lfsr);
    reg_expect(A_LFSR, saved_lfsr);
    aging_setup(AGING_EN);

    say("the LFSR continues from its saved state");
    aging_frame();
    reg_expect(A_LFSR, lfsr_step(saved_lfsr, 34 * 3));
    for (int tile = 0; tile < 4 * 34; tile++) queue_read(map_address(tile / 34, tile % 34));
    run_burst();
    for (int tile = 0; tile < 4 * 34; tile++) map_ref[tile] = burst_rdata[tile];

    foreach (offsets[i]) begin
      int changed;
      bit stale;
      say($sformatf("pclk reset %0d cycles into the band 1 update", offsets[i]));
      foreach (prior[j]) prior[j] = map_ref[j];
      aging_setup(AGING_EN);
      end_edge = last_pair_edge;
      fork
        partial_frame(IMG_RAMP, end_edge + VBLANK, 81, MODE_BYPASS);
        begin
          wait_pclk_edge(end_edge + VBLANK + 100);
          expect_status(S_AGING | S_IN_FRAME, S_STICKY | S_EFFECT | S_IN_FRAME);
          wait_pclk_edge(end_edge + VBLANK + 80 * (PAIRS + HBLANK) + offsets[i]);
          pix_reset_pulse(12);
        end
      join
      settle();

      // read tile rows 0 to 3 and the rest of macro 1, with row 1 left out of the comparison
      free_row = 1;
      for (int tile = 0; tile < 4 * 34; tile++) queue_read(map_address(tile / 34, tile % 34));
      for (int w = 34; w < 510; w++) queue_read(A_MAP + 16'h200 + 16'(w));
      run_burst();
      free_row = -1;
      for (int tile = 0; tile < 4 * 34; tile++) map_ref[tile] = burst_rdata[tile];
      for (int tile = 2 * 34; tile < 4 * 34; tile++)
        if (map_ref[tile] !== prior[tile]) fail($sformatf("tile %0d changed by the reset: %h, was %h", tile, map_ref[tile], prior[tile]));
      for (int w = 34; w < 510; w++)
        if (burst_rdata[4 * 34 + w - 34] !== prior[34 * (4 * ((w / 34)) + 1) + w % 34])
          fail($sformatf("macro 1 word %0d changed by the reset", w));

      // check row 1: every word old or updated, and no updated word after an old one
      // The model has updated the whole row, so its read data give the updated words.
      changed = 0;
      stale = 0;
      for (int t = 0; t < 34; t++) begin
        logic [31:0] old_word = prior[34 + t];
        logic [31:0] new_word = burst_model_rdata[34 + t];
        logic [31:0] word = map_ref[34 + t];
        if (word !== old_word && word !== new_word)
          fail($sformatf("tile row 1 column %0d reads %h, neither the old %h nor the updated %h", t, word, old_word, new_word));
        else if (word !== old_word) begin
          if (stale) fail($sformatf("tile row 1: column %0d updated after a column that was not", t));
          changed++;
        end else if (word !== new_word) stale = 1;
      end
      say($sformatf("%0d of 34 tiles of row 1 updated before the reset", changed));

      // restore row 1 so that the model agrees again
      for (int t = 0; t < 34; t++) queue_write(map_address(1, t), prior[34 + t]);
      run_burst();
      for (int t = 0; t < 34; t++) map_ref[34 + t] = prior[34 + t];
      reg_expect(map_address(1, 33), prior[34 + 33]);
    end

    // With the stress scale at 0 and codes below 64 every band sum is added in whole, so the
    // read-back of tile row 0 shows each bit of the sums.
    say("exact band sums: stress scale 0 and a sparse image of codes 0 and 1");
    for (int t = 0; t < 34; t++) queue_write(map_address(0, t), 32'h0);
    run_burst();
    for (int t = 0; t < 34; t++) map_ref[t] = 32'h0;
    wait_pclk_edge(last_pair_edge + VBLANK);
    reg_write(A_AGING_SCALE, 32'd0);
    program_gamma(0);
    reg_write(A_CTRL, AGING_EN | COMMIT);
    quick_frame();
    clear_status();
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
    end_edge = last_pair_edge;
    fork
      partial_frame(IMG_DIM, end_edge + VBLANK, 76, MODE_BYPASS);
      begin
        wait_pclk_edge(end_edge + VBLANK + 60 * (PAIRS + HBLANK));
        reg_write(A_CTRL, 32'h0);
      end
    join
    wait_pclk_edge(last_pair_edge + FSP_DELAY + 4);
    for (int t = 0; t < 34; t++) queue_read(map_address(0, t));
    run_burst();
    aged = 0;
    for (int t = 0; t < 34; t++) if (burst_rdata[t] != 32'h0) aged++;
    say($sformatf("%0d of 34 tiles of row 0 took their whole band sum, column 0 reads %h", aged, burst_rdata[0]));
    if (aged != 34) fail("tile row 0 did not take its band sums");
  endtask

  // ------------------------------------------------------------------
  // run

  initial begin
    int unsigned watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    rng_state = seed * 32'h9E37_79B9 + 32'h1234_5678;
    if (rng_state == 0) rng_state = 1;
    case (test_name)
      "workload": watchdog_us = 60000;
      "aging": watchdog_us = 20000;
      default: watchdog_us = 8000;
    endcase
    say($sformatf("seed %0d, pclk period %0d ps, watchdog %0d us", seed, pclk_period_ps, watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets at start, longer than their minimums
    #400;
    watch_aging_macros();
    wait_safe();
    pix_rst_n = 1;
    ring_rst_n = 1;
    pix_release_edge = pclk_edge;
    ring_release_edge = ring_edge;
    compare_on = 1;
    pix_check_on = 1;
    ring_check_on = 1;
    settle();
    read_segments();

    case (test_name)
      "workload": test_workload();
      "regs": test_regs();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "blanking": test_blanking();
      "malformed": test_malformed();
      "aging": test_aging();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_pclk(40);
    foreach (pairs_q[i]) if (!pairs_q[i].optional) fail($sformatf("pair sampled at edge %0d never left the DUT", pairs_q[i].edge_in));
    if (pairs_out > 0) say($sformatf("%0d pairs checked, latency %0d to %0d cycles", pairs_out, latency_min, latency_max));
    if (writeback_count > 0) say($sformatf("%0d aging-map write-backs, read to write-back at most %0d cycles", writeback_count, rmw_max));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
