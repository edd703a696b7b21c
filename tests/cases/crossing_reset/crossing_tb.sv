// Ring crossing reset test

`timescale 1ns/1ps

// On silicon a reset reaches the bits of a flop up to 1 ns apart. When a reset net falls and a
// watched flop clears in the same instant, a random subset of its changed bits is forced back to
// the old value, and those bits clear one at a time within SPREAD. The cleared value is forced
// before the release, because a released variable keeps its value until the next assignment.
`define SKEWED_CLEAR(NAME, FLOP, WIDTH, INDEX) \
  if (1) begin : NAME \
    logic [WIDTH-1:0] previous; \
    logic [WIDTH-1:0] cleared; \
    logic [WIDTH-1:0] mixed; \
    realtime fell_at = -1.0; \
    realtime clear_at [WIDTH]; \
    int held_bit [WIDTH]; \
    int held; \
    int changed; \
    int unsigned state; \
    always @(negedge dut.u_ring.ring_xrst_n or negedge dut.u_ring.pix_xrst_n) begin \
      if ($realtime != fell_at) begin \
        fell_at = $realtime; \
        previous = FLOP; \
      end \
    end \
    always @(FLOP) begin \
      if (skew_on && $realtime == fell_at && FLOP == '0 && previous != '0) begin \
        cleared = FLOP; \
        mixed = cleared; \
        held = 0; \
        changed = 0; \
        state = stream_seed(INDEX); \
        for (int i = 0; i < WIDTH; i++) begin \
          if (previous[i] != cleared[i]) begin \
            changed++; \
            if (next_random(state) % 2 == 1) begin \
              mixed[i] = previous[i]; \
              held_bit[held] = i; \
              clear_at[held] = SPREAD * (1 + next_random(state) % 100) / 100.0; \
              held++; \
            end \
          end \
        end \
        for (int i = 1; i < held; i++) begin \
          for (int j = i; j > 0 && clear_at[j] < clear_at[j - 1]; j--) begin \
            realtime time_swap; \
            int bit_swap; \
            time_swap = clear_at[j]; \
            bit_swap = held_bit[j]; \
            clear_at[j] = clear_at[j - 1]; \
            held_bit[j] = held_bit[j - 1]; \
            clear_at[j - 1] = time_swap; \
            held_bit[j - 1] = bit_swap; \
          end \
        end \
        note_skew(`"FLOP`", 32'(previous), 32'(mixed), changed, held, held > 0 ? clear_at[held - 1] : 0.0); \
        if (held > 0) begin \
          realtime elapsed; \
          elapsed = 0.0; \
          force FLOP = mixed; \
          for (int k = 0; k < held; k++) begin \
            #(clear_at[k] - elapsed); \
            elapsed = clear_at[k]; \
            mixed[held_bit[k]] = cleared[held_bit[k]]; \
            force FLOP = mixed; \
          end \
          force FLOP = cleared; \
          release FLOP; \
        end \
      end \
    end \
  end

module crossing_tb;

  localparam real PCLK_HIGH = 6.667;
  localparam real PCLK_LOW = 6.666;
  localparam real PCLK_PERIOD = PCLK_HIGH + PCLK_LOW;
  localparam real RING_HALF = 20.0;
  localparam real RING_PERIOD = 40.0;
  localparam real SPREAD = 1.0;
  localparam real PIX_RESET_NS = 165.0;
  localparam real RING_RESET_NS = 165.0;
  localparam real WATCHDOG_NS = 8_000_000.0;
  localparam int  RING_DELAY = 20;
  localparam int  SPACING = 16;
  localparam int  HISTORY = 4096;
  localparam int  SECOND_START = 14;
  localparam int  RESPONSE_AFTER = 22;

  localparam logic [7:0] ST_OK = 8'h01;
  localparam logic [7:0] ST_BUSY = 8'h02;
  localparam logic [7:0] ST_PENDING = 8'h03;
  localparam logic [7:0] ST_REFUSED = 8'h04;
  localparam logic [7:0] ST_NO_REG = 8'h05;
  localparam logic [7:0] ST_FAILED = 8'h06;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] TARGET = 16'h1101;
  localparam logic [31:0] GAMMA_MASK = 32'h0007_FFFF;
  localparam logic [15:0] MAP_WORD = 16'h4411;
  localparam logic [31:0] MAP_VALUE = 32'h2A5_96C3;

  localparam int SEEDS [8] = '{11, 23, 37, 41, 53, 67, 79, 97};
  localparam real OFFSETS [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};

  // ports
  logic        pclk = 1'b0;
  logic        pix_rst_n = 1'b1;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [59:0] pix_in_data = '0;
  logic        pix_out_valid;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic [59:0] pix_out_data;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  comp_engine dut (.*);

  // run state
  bit          skew_on = 1'b1;
  int          case_number = 0;
  int unsigned trial_seed = 1;
  int          trial_errors = 0;
  int          setup_errors = 0;
  int          trials [3];
  int          failed_trials [3];
  int          late_clears [3];
  int          trial_late_clears = 0;
  string       skew_notes [$];
  logic [31:0] id_value;
  int          segments;

  function automatic void say(string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
    $fflush;
  endfunction

  function automatic void fail(string message);
    say($sformatf("ERROR: %s", message));
    if (case_number == 0) setup_errors++;
    else trial_errors++;
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned stream_seed(int index);
    int unsigned state = trial_seed * 32'h9E37_79B9 + index * 32'h85EB_CA6B;
    return (state == 0) ? 32'h1 : state;
  endfunction

  function automatic void note_skew(string name, logic [31:0] previous, logic [31:0] mixed, int changed,
                                    int held, realtime last);
    trial_late_clears += (held > 0);
    if (held == 0) begin
      skew_notes.push_back($sformatf("%s %0h cleared whole at %0.3f us", name, previous, $realtime / 1000.0));
    end else begin
      skew_notes.push_back($sformatf("%s %0h cleared at %0.3f us through %0h, %0d of %0d bits late by up to %0.2f ns",
                                     name, previous, $realtime / 1000.0, mixed, held, changed, last));
    end
  endfunction

  // held request, ring side of the crossing, held answer
  `SKEWED_CLEAR(skew_request_write, dut.u_ring.req_write_q, 1, 1)
  `SKEWED_CLEAR(skew_request_address, dut.u_ring.req_addr_q, 16, 2)
  `SKEWED_CLEAR(skew_request_data, dut.u_ring.req_wdata_q, 32, 3)
  `SKEWED_CLEAR(skew_request_toggle, dut.u_ring.req_toggle_q, 1, 4)
  `SKEWED_CLEAR(skew_outstanding, dut.u_ring.outstanding_q, 1, 5)
  `SKEWED_CLEAR(skew_acknowledge, dut.u_ring.u_sync_ack.stage_q, 3, 6)
  `SKEWED_CLEAR(skew_alive, dut.u_ring.u_sync_alive.stage_q, 3, 7)
  `SKEWED_CLEAR(skew_read_data, dut.u_ring.rdata_hold_q, 32, 8)
  `SKEWED_CLEAR(skew_status, dut.u_ring.status_hold_q, 8, 9)

  // clocks
  longint  ring_edge = 0;
  realtime pclk_next_rise = 5.0;
  realtime ring_next_rise = 23.1;

  initial begin
    forever begin
      #(pclk_next_rise - $realtime);
      pclk = 1'b1;
      pclk_next_rise += PCLK_PERIOD;
      #(PCLK_HIGH);
      pclk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(ring_next_rise - $realtime);
      ring_edge++;
      ring_clk = 1'b1;
      ring_next_rise += RING_PERIOD;
      #(RING_HALF);
      ring_clk = 1'b0;
    end
  end

  function automatic realtime ring_edge_time(longint edge_index);
    return ring_next_rise + (edge_index - ring_edge - 1) * RING_PERIOD;
  endfunction

  // Reset ports move at least 1 ns from every clock edge, except the falls under test.
  function automatic bit clear_of_edges();
    realtime pclk_gap = pclk_next_rise - $realtime;
    realtime ring_gap = ring_next_rise - $realtime;
    return pclk_gap >= 1.0 && PCLK_PERIOD - pclk_gap >= 1.0 && ring_gap >= 1.0 && RING_PERIOD - ring_gap >= 1.0;
  endfunction

  task automatic wait_clear_of_edges();
    while (!clear_of_edges()) #0.25;
  endtask

  // return at the falling edge after ring edge `edge_index`
  task automatic wait_ring_after(longint edge_index);
    do @(negedge ring_clk); while (ring_edge < edge_index);
  endtask

  task automatic reset_both();
    wait_clear_of_edges();
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(PIX_RESET_NS);
    wait_clear_of_edges();
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_after(ring_edge + 10);
  endtask

  // ring master
  logic [8:0] ring_seen [HISTORY];

  always @(negedge ring_clk) ring_seen[(ring_edge + 1) % HISTORY] = {ring_out_valid, ring_out_data};

  function automatic logic [63:0] packet(bit write, logic [15:0] address, logic [31:0] data);
    return {write ? 8'hE1 : 8'hA1, address, write ? data : 32'h0, 8'h00};
  endfunction

  // drive a packet whose byte 0 is sampled at ring edge `start`
  task automatic send(logic [63:0] bytes, longint start);
    wait_ring_after(start - 1);
    if (ring_edge != start - 1)
      fail($sformatf("ring schedule late: byte 0 due at edge %0d, now %0d", start, ring_edge));
    for (int i = 0; i < 8; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[63 - 8 * i -: 8];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  // take the packet as the downstream node samples it
  task automatic collect(input logic [63:0] bytes, input longint start, output bit whole,
                         output logic [31:0] data, output logic [7:0] status);
    logic [63:0] seen;
    wait_ring_after(start + RING_DELAY + 7);
    whole = 1'b1;
    for (int i = 0; i < 8; i++) begin
      logic [8:0] entry = ring_seen[(start + RING_DELAY + i) % HISTORY];
      whole &= entry[8];
      seen[63 - 8 * i -: 8] = entry[7:0];
    end
    if (seen[63:40] != bytes[63:40]) whole = 1'b0;
    data = seen[39:8];
    status = seen[7:0];
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    longint start = ring_edge + 2;
    logic [63:0] bytes = packet(write, address, wdata);
    logic [7:0] status;
    bit whole;
    send(bytes, start);
    collect(bytes, start, whole, rdata, status);
    if (!whole)
      fail($sformatf("%s of %s did not come back whole", choose(write, "write", "read"), register_name(address)));
    else if (status != ST_OK)
      fail($sformatf("%s of %s gave %s", choose(write, "write", "read"), register_name(address), status_name(status)));
  endtask

  // read a list of registers, one packet every SPACING edges
  task automatic read_list(input logic [15:0] addresses [$], output logic [31:0] values [$]);
    longint first = ring_edge + 2;
    logic [31:0] data;
    logic [7:0] status;
    bit whole;
    foreach (addresses[j]) send(packet(0, addresses[j], 32'h0), first + SPACING * j);
    values = {};
    foreach (addresses[j]) begin
      collect(packet(0, addresses[j], 32'h0), first + SPACING * j, whole, data, status);
      if (!whole || status != ST_OK)
        fail($sformatf("read of %s gave %s", register_name(addresses[j]),
                       choose(whole, status_name(status), "no packet")));
      values.push_back(data);
    end
  endtask

  function automatic string status_name(logic [7:0] status);
    case (status)
      ST_OK: return "OK";
      ST_BUSY: return "BUSY";
      ST_PENDING: return "PENDING";
      ST_REFUSED: return "REFUSED";
      ST_NO_REG: return "NO_REG";
      ST_FAILED: return "FAILED";
      default: return $sformatf("status %h", status);
    endcase
  endfunction

  function automatic string register_name(logic [15:0] address);
    if (address == 16'h0000) return "ID";
    if (address == 16'h0001) return "CTRL";
    if (address == 16'h0002) return "STATUS";
    if (address == 16'h0004) return "AGING_SCALE";
    if (address >= 16'h0100 && address < 16'h0100 + 30) return $sformatf("ROW_COEF[%0d]", address - 16'h0100);
    if (address >= 16'h0120 && address < 16'h0120 + 17) return $sformatf("BUS_COEF[%0d]", address - 16'h0120);
    if (address >= 16'h0140 && address < 16'h0140 + 3) return $sformatf("COLOR_COEF[%0d]", address - 16'h0140);
    if (address[15:12] == 4'h1) return $sformatf("GAMMA[%0d][%0d]", address[11:8], address[7:0]);
    if (address[15:12] == 4'h2) return $sformatf("CURVE[%0d][%0d]", address[7:4], address[3:0]);
    if (address[15:14] == 2'b01) return $sformatf("AGING_MAP[%0d][%0d]", address[10:9], address[8:0]);
    return $sformatf("register %h", address);
  endfunction

  // registers that a stray write could reach
  logic [15:0] checked [$];
  logic [31:0] snapshot [$];

  function automatic void list_checked();
    checked = {16'h0001, 16'h0002, 16'h0004};
    for (int r = 0; r < 30; r++) checked.push_back(16'h0100 + 16'(r));
    for (int c = 0; c < 17; c++) checked.push_back(16'h0120 + 16'(c));
    for (int k = 0; k < 3; k++) checked.push_back(16'h0140 + 16'(k));
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < segments; s++) checked.push_back(16'h1000 + 16'(k * 16'h0100 + s));
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < 16; s++) checked.push_back(16'h2000 + 16'(k * 16'h0010 + s));
    checked.push_back(MAP_WORD);
  endfunction

  // Start each trial from both resets, so that a stray write of the last one is gone.
  task automatic begin_trial(int number, int unsigned seed, real offset);
    case_number = number;
    trial_seed = seed * 1009 + int'(offset * 1000.0);
    trial_errors = 0;
    trials[number]++;
    say($sformatf("case %0d seed %0d offset %0.1f ns: start", number, seed, offset));
    reset_both();
    skew_notes = {};
    trial_late_clears = 0;
  endtask

  function automatic void end_trial(int number, int unsigned seed, real offset);
    late_clears[number] += trial_late_clears;
    foreach (skew_notes[i]) say($sformatf("case %0d seed %0d offset %0.1f ns:   %s", number, seed, offset, skew_notes[i]));
    if (trial_errors > 0) begin
      failed_trials[number]++;
      say($sformatf("case %0d seed %0d offset %0.1f ns: FAILED", number, seed, offset));
    end else begin
      say($sformatf("case %0d seed %0d offset %0.1f ns: ok", number, seed, offset));
    end
  endfunction

  // In case 1, ring_rst_n falls `offset` before the pclk edge that copies the held request.
  task automatic ring_reset_at_capture(real offset);
    int waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (dut.u_ring.capture !== 1'b1 && waited < 64);
    if (dut.u_ring.capture !== 1'b1) begin
      fail("the request was never captured");
      return;
    end
    #(pclk_next_rise - $realtime - offset);
    ring_rst_n = 1'b0;
    @(negedge pclk);
    say($sformatf("case 1: pclk side took %s of %s (%h) with data %h", choose(dut.u_ring.write_q, "a write", "a read"),
                  register_name(dut.u_ring.addr_q), dut.u_ring.addr_q, dut.u_ring.wdata_q));
    #(RING_RESET_NS);
    wait_clear_of_edges();
    ring_rst_n = 1'b1;
  endtask

  task automatic held_request_trial(int unsigned seed, real offset);
    int unsigned state;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] values [$];
    logic [31:0] unused;
    longint start;
    begin_trial(1, seed, offset);
    state = trial_seed;

    // pick the data and its complement as the old value
    do new_value = next_random(state);
    while ((new_value & GAMMA_MASK) == 0 || (new_value & GAMMA_MASK) == GAMMA_MASK);
    old_value = ~new_value & GAMMA_MASK;
    access(1, TARGET, old_value, unused);

    // write and reset the ring before the capture edge
    start = ring_edge + 2;
    fork
      send(packet(1, TARGET, new_value), start);
      ring_reset_at_capture(offset);
    join
    wait_ring_after(ring_edge + 12);

    // read back everything the write could reach
    read_list(checked, values);
    foreach (checked[j]) begin
      if (checked[j] == TARGET) begin
        if (values[j] == old_value) say("case 1: GAMMA[1][1] holds its old value");
        else if (values[j] == (new_value & GAMMA_MASK)) say("case 1: GAMMA[1][1] holds the new value");
        else fail($sformatf("GAMMA[1][1] reads %h, neither old %h nor new %h", values[j], old_value,
                            new_value & GAMMA_MASK));
      end else if (values[j] != snapshot[j]) begin
        fail($sformatf("%s reads %h, was %h before the write of %h to GAMMA[1][1]", register_name(checked[j]),
                       values[j], snapshot[j], new_value));
      end
    end
    end_trial(1, seed, offset);
  endtask

  // In case 2, pix_rst_n falls `offset` before the response edge of a read of ID.
  task automatic pix_reset_at_response(longint response_edge, real offset);
    wait_ring_after(response_edge - 1);
    if (dut.u_ring.wait_count_q != 4'd14)
      fail($sformatf("edge %0d is not the response edge (wait count %0d)", response_edge, dut.u_ring.wait_count_q));
    #(ring_edge_time(response_edge) - $realtime - offset);
    pix_rst_n = 1'b0;
    #(PIX_RESET_NS);
    wait_clear_of_edges();
    pix_rst_n = 1'b1;
  endtask

  task automatic check_response(string name, bit launched, bit whole, logic [31:0] data, logic [7:0] status);
    string seen = choose(whole, $sformatf("%s with data %h", status_name(status), data), "no packet");
    if (!whole) fail($sformatf("%s did not come back whole", name));
    else if (!launched && status != ST_BUSY) fail($sformatf("%s was not launched but gave %s", name, seen));
    else if (launched && status == ST_OK && data != id_value)
      fail($sformatf("%s gave OK with wrong data %h, ID is %h", name, data, id_value));
    else if (launched && status != ST_OK && status != ST_FAILED) fail($sformatf("%s gave %s", name, seen));
    else say($sformatf("case 2: %s %s gave %s", name, choose(launched, "launched", "refused"), seen));
  endtask

  task automatic response_edge_trial(int unsigned seed, real offset);
    longint first;
    longint second;
    longint response_edge;
    bit second_launched;
    bit whole;
    logic [31:0] data;
    logic [7:0] status;
    begin_trial(2, seed, offset);

    // send two reads of ID, the second with byte 7 at the response edge of the first
    first = ring_edge + 2;
    second = first + SECOND_START;
    response_edge = first + RESPONSE_AFTER;
    fork
      begin
        send(packet(0, ID_ADDRESS, 32'h0), first);
        send(packet(0, ID_ADDRESS, 32'h0), second);
      end
      pix_reset_at_response(response_edge, offset);
      begin
        wait_ring_after(response_edge);
        second_launched = (dut.u_ring.wait_count_q == 4'd1);
      end
    join

    // check both answers
    collect(packet(0, ID_ADDRESS, 32'h0), first, whole, data, status);
    check_response("first read", 1'b1, whole, data, status);
    collect(packet(0, ID_ADDRESS, 32'h0), second, whole, data, status);
    check_response("second read", second_launched, whole, data, status);
    end_trial(2, seed, offset);
  endtask

  // watchdog on simulated time
  initial begin
    #(WATCHDOG_NS);
    say($sformatf("watchdog after %0.0f us in case %0d", WATCHDOG_NS / 1000.0, case_number));
    $display("crossing_reset: FAIL watchdog in case %0d", case_number);
    $finish;
  end

  initial begin
    logic [31:0] unused;
    if ($test$plusargs("no_skew")) skew_on = 1'b0;
    say($sformatf("skewed clears %s, spread %0.1f ns", choose(skew_on, "on", "off"), SPREAD));
    #1;

    // read ID and set up the register snapshot
    reset_both();
    access(0, ID_ADDRESS, 32'h0, id_value);
    segments = id_value[7:0];
    if (id_value[31:16] != 16'hC0E1) fail($sformatf("ID reads %h", id_value));
    access(1, MAP_WORD, MAP_VALUE, unused);
    list_checked();
    read_list(checked, snapshot);
    say($sformatf("setup: ID %h, %0d registers in the snapshot", id_value, checked.size()));

    // case 1, ring reset against the capture of a write
    say("case 1: ring_rst_n falls before the pclk edge that copies a write of GAMMA[1][1]");
    foreach (SEEDS[s]) foreach (OFFSETS[o]) held_request_trial(SEEDS[s], OFFSETS[o]);

    // case 2, pclk reset against a response edge
    say("case 2: pix_rst_n falls before the response edge of a read, with a second read at that edge");
    foreach (SEEDS[s]) foreach (OFFSETS[o]) response_edge_trial(SEEDS[s], OFFSETS[o]);

    // report
    case_number = 0;
    $display("case 1 (held request): %0d of %0d trials failed, %0d flops cleared late", failed_trials[1], trials[1],
             late_clears[1]);
    $display("case 2 (response edge): %0d of %0d trials failed, %0d flops cleared late", failed_trials[2], trials[2],
             late_clears[2]);
    if (setup_errors > 0) begin
      $display("crossing_reset: FAIL setup (%0d errors)", setup_errors);
    end else if (skew_on && (late_clears[1] == 0 || late_clears[2] == 0)) begin
      $display("crossing_reset: FAIL no bit cleared late in case %0d", (late_clears[1] == 0) ? 1 : 2);
    end else if (failed_trials[1] + failed_trials[2] > 0) begin
      $display("crossing_reset: FAIL case 1 in %0d of %0d trials, case 2 in %0d of %0d trials", failed_trials[1],
               trials[1], failed_trials[2], trials[2]);
    end else begin
      $display("crossing_reset: PASS");
    end
    $finish;
  end

endmodule
