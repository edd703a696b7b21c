// comp_engine reference model

module comp_engine_model #(
  parameter int GAMMA_SEGMENTS = 8
) (
  input  logic        pclk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [59:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [59:0] pix_out_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // geometry
  localparam int     PAIRS_PER_LINE  = 540;
  localparam int     LINES_PER_FRAME = 1920;
  localparam int     TILE_COLUMNS    = 34;
  localparam int     TILE_ROWS       = 60;
  localparam int     ZONE_COLUMNS    = 17;
  localparam int     ZONE_ROWS       = 30;
  localparam int     ZONES           = ZONE_COLUMNS * ZONE_ROWS;
  localparam longint MIN_HBLANK      = 32;

  // edges after the end of a frame
  localparam longint UPDATE_DELAY      = 64;
  localparam longint FRAME_START_DELAY = 4080;
  localparam longint READY_DELAY       = 4096;

  // gamma segment of a code
  localparam int SEGMENT_BITS = $clog2(GAMMA_SEGMENTS);
  localparam int OFFSET_BITS  = 10 - SEGMENT_BITS;
  localparam int OFFSET_MASK  = (1 << OFFSET_BITS) - 1;

  // register reset values
  localparam logic [31:0] ID_VALUE    = 32'hC0E1_0100 | GAMMA_SEGMENTS;
  localparam logic [31:0] LFSR_RESET  = 32'h1D87_2B41;
  localparam logic [4:0]  SCALE_RESET = 5'd16;
  localparam logic [19:0] CURVE_RESET = 20'h00800;

  // ring node and status codes
  localparam logic [5:0] NODE_NUMBER    = 6'h21;
  localparam logic [7:0] STATUS_OK      = 8'h01;
  localparam logic [7:0] STATUS_BUSY    = 8'h02;
  localparam logic [7:0] STATUS_PENDING = 8'h03;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;
  localparam logic [7:0] STATUS_NO_REG  = 8'h05;
  localparam logic [7:0] STATUS_FAILED  = 8'h06;

  // sticky STATUS bits
  localparam int EARLY_SOF    = 0;
  localparam int LINE_LENGTH  = 1;
  localparam int SHORT_HBLANK = 2;
  localparam int STRAY_PAIR   = 3;
  localparam int IR_OVERRUN   = 4;

  localparam longint DROP_LIMIT       = (64'd1 << 24) - 1;
  localparam int     REGISTER_ANSWER_DELAY = 1;
  localparam int     MAP_ANSWER_DELAY      = 5;

  assign scan_out = 8'h00;

  // reset synchronizers
  logic [1:0] pix_main_sync;
  logic [1:0] pix_cross_sync;
  logic [1:0] ring_main_sync;
  logic [1:0] ring_cross_sync;

  // The pclk flops clear at the second edge after the port falls, and the first edge out of reset is the
  // third after it rises, so each pclk net is low while either synchronizer stage holds a low.
  // In test mode the reset ports drive the nets directly. The pclk main domain still takes its reset at an
  // edge, so a pix_rst_n pulse in test mode must span a pclk edge. The crossing is cleared at once there.
  wire both_resets_n = pix_rst_n & ring_rst_n;
  wire pix_main_n    = test_mode ? pix_rst_n     : &pix_main_sync;
  wire pix_cross_n   = test_mode ? both_resets_n : &pix_cross_sync;
  wire ring_main_n   = test_mode ? ring_rst_n    : ring_main_sync[1];
  wire ring_cross_n  = test_mode ? both_resets_n : ring_cross_sync[1];

  always @(posedge pclk) begin
    pix_main_sync  <= {pix_main_sync[0], pix_rst_n};
    pix_cross_sync <= {pix_cross_sync[0], both_resets_n};
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_main_sync <= 2'b00;
    else             ring_main_sync <= {ring_main_sync[0], 1'b1};
  end

  // The ring side of the crossing clears at once on ring_rst_n, and at the second ring_clk edge after
  // pix_rst_n falls.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_cross_sync <= 2'b00;
    else             ring_cross_sync <= {ring_cross_sync[0], pix_rst_n};
  end

  // registers and tables
  logic [2:0]  ctrl_enable;
  logic        commit_pending;
  logic [4:0]  status_errors;
  logic [15:0] good_frames;
  logic [15:0] bad_frames;
  logic [4:0]  aging_scale;
  logic [31:0] lfsr;
  logic [11:0] row_coef   [ZONE_ROWS];
  logic [11:0] bus_coef   [ZONE_COLUMNS];
  logic [11:0] color_coef [3];

  logic [18:0] gamma_shadow [3][GAMMA_SEGMENTS];
  logic [18:0] gamma_live   [3][GAMMA_SEGMENTS];
  logic [19:0] curve_shadow [3][16];
  logic [19:0] curve_live   [3][16];

  // memories kept through every reset
  logic [29:0] aging_map  [4][512];
  int          band_sum   [TILE_ROWS][TILE_COLUMNS][3];
  int          zone_load  [ZONES];
  int          back_gain  [ZONES][3];
  int          front_gain [ZONES][3];

  // frame sequencer
  typedef enum logic [1:0] {STATE_READY, STATE_FRAME, STATE_BLANK} frame_state_t;

  longint       pclk_edge;
  frame_state_t frame_state;
  bit           frame_good;
  int           line;
  int           pair;
  longint       last_eol_edge;
  longint       frame_end_edge;

  bit           comp_effect;
  bit           aging_effect;
  bit           ir_effect;
  bit           ir_in_use;
  bit           ir_ran;
  bit           ir_window;
  longint       ir_window_end;

  bit           update_pending;
  bit           update_band_59;
  bit           update_ir;
  bit           frame_start_pending;
  bit           ready_pending;

  logic [4:0]   new_errors;

  // gains V(i) of the current line
  int line_gain [3][TILE_COLUMNS];
  int line_gain_for;

  // start with a cleared aging map
  initial begin
    pclk_edge = 0;
    for (int macro = 0; macro < 4; macro++)
      for (int word = 0; word < 512; word++)
        aging_map[macro][word] = '0;
  end

  function automatic longint saturate(longint value, longint limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic int saturate_int(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // convert an aging code to a tile gain
  function automatic int curve_gain(int color, int code);
    logic [19:0] entry;
    int base, slope, offset;
    entry  = curve_live[color][code >> 6];
    base   = int'(entry[11:0]);
    slope  = int'(entry[19:12]);
    offset = code & 63;
    return saturate_int(base + ((slope * offset) >> 4), 4095);
  endfunction

  // convert an output code to a drive current
  function automatic int drive_current(int color, int code);
    logic [18:0] entry;
    int base, slope, offset;
    entry  = gamma_live[color][code >> OFFSET_BITS];
    base   = int'(entry[10:0]);
    slope  = int'(entry[18:11]);
    offset = code & OFFSET_MASK;
    return saturate_int(base + ((slope * offset) >> 3), 2047);
  endfunction

  function automatic int map_code(int tile_row, int tile_column, int color);
    logic [29:0] word;
    word = aging_map[tile_row % 4][34 * (tile_row / 4) + tile_column];
    return int'(word[10 * color +: 10]);
  endfunction

  // interpolate the tile rows for one line
  task automatic load_line_gains(int y);
    int row, weight, upper, lower;
    if (y < 16) begin
      row    = 0;
      weight = 0;
    end else if (y >= 1904) begin
      row    = 58;
      weight = 32;
    end else begin
      row    = (y - 16) >> 5;
      weight = (y - 16) & 31;
    end

    for (int column = 0; column < TILE_COLUMNS; column++)
      for (int color = 0; color < 3; color++) begin
        upper = curve_gain(color, map_code(row, column, color));
        lower = curve_gain(color, map_code(row + 1, column, color));
        line_gain[color][column] = upper + ((weight * (lower - upper)) >>> 5);
      end
    line_gain_for = y;
  endtask

  // compensate one subpixel
  function automatic int compensate_code(int color, int code, int x, int y);
    int interval, fraction, tile_gain, ir_gain, total_gain, zone;
    if (x < 16) begin
      interval = 0;
      fraction = 0;
    end else if (x >= 1072) begin
      interval = 32;
      fraction = 32;
    end else begin
      interval = (x - 16) >> 5;
      fraction = (x - 16) & 31;
    end
    tile_gain = line_gain[color][interval]
              + ((fraction * (line_gain[color][interval + 1] - line_gain[color][interval])) >>> 5);

    zone    = ZONE_COLUMNS * (y >> 6) + (x >> 6);
    ir_gain = ir_in_use ? 2048 + 2 * front_gain[zone][color] : 2048;

    total_gain = int'(saturate((longint'(tile_gain) * ir_gain + 1024) >> 11, 4095));
    return int'(saturate((longint'(code) * total_gain + 1024) >> 11, 1023));
  endfunction

  // add one band's stress into its tile row
  task automatic update_band(int band);
    logic [29:0] word;
    logic [31:0] draw [3];
    longint sum, scaled, weight, fraction;
    int code, shift;
    for (int column = 0; column < TILE_COLUMNS; column++) begin
      word = aging_map[band % 4][34 * (band / 4) + column];
      for (int color = 0; color < 3; color++) begin
        lfsr = lfsr_step(lfsr);
        draw[color] = lfsr;
      end

      for (int color = 0; color < 3; color++) begin
        sum      = longint'(band_sum[band][column][color]);
        scaled   = (column == TILE_COLUMNS - 1) ? sum + (sum >> 2) + (sum >> 4) + (sum >> 6) : sum;
        code     = int'(word[10 * color +: 10]);
        shift    = int'(aging_scale) + (code >> 6);
        weight   = (scaled << 32) >> shift;
        fraction = weight & 64'hFFFF_FFFF;
        word[10 * color +: 10] = 10'(saturate(longint'(code) + (weight >> 32)
                                 + ((longint'(draw[color]) < fraction) ? 1 : 0), 1023));
      end
      aging_map[band % 4][34 * (band / 4) + column] = word;
    end
  endtask

  // compute the zone gains into the back buffer
  task automatic run_ir_model();
    longint load [ZONE_ROWS][ZONE_COLUMNS];
    longint column_total [ZONE_COLUMNS];
    longint bus_drop [ZONE_COLUMNS];
    longint bus_current, drop, rising;
    int zone;

    // scale and total the loads
    for (int column = 0; column < ZONE_COLUMNS; column++) begin
      column_total[column] = 0;
      for (int row = 0; row < ZONE_ROWS; row++) begin
        load[row][column] = longint'(zone_load[ZONE_COLUMNS * row + column]) >> 10;
        column_total[column] += load[row][column];
      end
    end

    // walk the bus from the west end
    drop = 0;
    for (int column = 0; column < ZONE_COLUMNS; column++) begin
      bus_current = 0;
      for (int east = column; east < ZONE_COLUMNS; east++) bus_current += column_total[east];
      drop = saturate(drop + ((longint'(bus_coef[column]) * bus_current) >> 12), DROP_LIMIT);
      bus_drop[column] = drop;
    end

    // walk each column from row 29 up
    for (int column = 0; column < ZONE_COLUMNS; column++) begin
      drop   = bus_drop[column];
      rising = column_total[column];
      for (int row = ZONE_ROWS - 1; row >= 0; row--) begin
        if (row < ZONE_ROWS - 1) rising -= load[row + 1][column];
        drop = saturate(drop + ((longint'(row_coef[row]) * rising) >> 12), DROP_LIMIT);
        zone = ZONE_COLUMNS * row + column;
        for (int color = 0; color < 3; color++)
          back_gain[zone][color] = int'(saturate((longint'(color_coef[color]) * drop) >> 16, 1023));
      end
    end
  endtask

  task automatic reset_pixel_domain();
    ctrl_enable    = '0;
    commit_pending = 1'b0;
    status_errors  = '0;
    good_frames    = '0;
    bad_frames     = '0;
    aging_scale    = SCALE_RESET;
    lfsr           = LFSR_RESET;
    for (int row = 0; row < ZONE_ROWS; row++) row_coef[row] = '0;
    for (int column = 0; column < ZONE_COLUMNS; column++) bus_coef[column] = '0;
    for (int color = 0; color < 3; color++) begin
      color_coef[color] = '0;
      for (int segment = 0; segment < GAMMA_SEGMENTS; segment++) begin
        gamma_shadow[color][segment] = '0;
        gamma_live[color][segment]   = '0;
      end
      for (int segment = 0; segment < 16; segment++) begin
        curve_shadow[color][segment] = CURVE_RESET;
        curve_live[color][segment]   = CURVE_RESET;
      end
    end

    frame_state         = STATE_READY;
    frame_good          = 1'b0;
    line                = 0;
    pair                = 0;
    comp_effect         = 1'b0;
    aging_effect        = 1'b0;
    ir_effect           = 1'b0;
    ir_in_use           = 1'b0;
    ir_ran              = 1'b0;
    ir_window           = 1'b0;
    update_pending      = 1'b0;
    frame_start_pending = 1'b0;
    ready_pending       = 1'b0;
    line_gain_for       = -1;
  endtask

  // A frame is counted when it ends. One cut short by an early pix_in_sof is counted bad at that pair.
  task automatic end_frame();
    frame_state    = STATE_BLANK;
    frame_end_edge = pclk_edge - 1;
    if (frame_good) good_frames++;
    else            bad_frames++;

    update_pending      = frame_good;
    update_band_59      = frame_good && aging_effect;
    update_ir           = frame_good && ir_effect;
    ir_ran              = frame_good && ir_effect;
    frame_start_pending = 1'b1;
    ready_pending       = 1'b1;
    if (frame_good && ir_effect) begin
      ir_window     = 1'b1;
      ir_window_end = frame_end_edge + FRAME_START_DELAY;
    end
  endtask

  // add the currents of a good pair to the loads
  task automatic accumulate_pair(logic [59:0] codes);
    int band, tile, zone, x, color, current;
    band = line >> 5;
    zone = ZONE_COLUMNS * (line >> 6) + (pair >> 5);

    // restart the sums on the first line of a band or zone row
    if (pair == 0 && (line & 31) == 0)
      for (int column = 0; column < TILE_COLUMNS; column++)
        for (int k = 0; k < 3; k++) band_sum[band][column][k] = 0;
    if (pair == 0 && (line & 63) == 0)
      for (int column = 0; column < ZONE_COLUMNS; column++)
        zone_load[ZONE_COLUMNS * (line >> 6) + column] = 0;

    for (int lane = 0; lane < 6; lane++) begin
      color   = lane % 3;
      x       = 2 * pair + lane / 3;
      tile    = x >> 5;
      current = drive_current(color, int'(codes[10 * lane +: 10]));
      band_sum[band][tile][color] += current;
      zone_load[zone] += current;
    end
  endtask

  // run the pair in the input register through the sequencer
  task automatic process_pair(logic sof, logic eol, logic [59:0] codes, output logic [59:0] result);
    bit broken;
    int band;
    result = codes;

    // start a frame
    if (sof) begin
      if (frame_state == STATE_READY) begin
        frame_good = 1'b1;
      end else begin
        // The IR model counts as running for the whole coefficient guard window, E + 1 to E + 4,079.
        new_errors[EARLY_SOF] = 1'b1;
        if (ir_window) new_errors[IR_OVERRUN] = 1'b1;
        if (frame_state == STATE_FRAME) bad_frames++;

        // Cancel the frame-start point. A pending band 59 update of the good frame before still runs.
        frame_start_pending = 1'b0;
        ready_pending       = 1'b0;
        ir_ran              = 1'b0;
        frame_good          = 1'b0;
      end
      frame_state   = STATE_FRAME;
      line          = 0;
      pair          = 0;
      line_gain_for = -1;
    end else if (frame_state != STATE_FRAME) begin
      new_errors[STRAY_PAIR] = 1'b1;
      return;
    end

    // check the geometry
    // Every pair of a frame is checked, so a bad frame can still set other sticky bits.
    broken = 1'b0;
    if (pair == 0 && line != 0 && pclk_edge - last_eol_edge < MIN_HBLANK) begin
      new_errors[SHORT_HBLANK] = 1'b1;
      broken = 1'b1;
    end
    if (eol ? (pair != PAIRS_PER_LINE - 1) : (pair == PAIRS_PER_LINE - 1)) begin
      new_errors[LINE_LENGTH] = 1'b1;
      broken = 1'b1;
    end
    if (broken) frame_good = 1'b0;

    // start the update of band b at line 32b + 48
    // The update starts with the first pair of the line, so that pair must itself be free of errors.
    if (pair == 0 && frame_good && aging_effect && line >= 48 && ((line - 48) & 31) == 0) begin
      band = (line - 48) >> 5;
      if (band <= TILE_ROWS - 2) update_band(band);
    end

    // apply the gain
    if (frame_good && comp_effect) begin
      if (line_gain_for != line) load_line_gains(line);
      for (int lane = 0; lane < 6; lane++)
        result[10 * lane +: 10] = 10'(compensate_code(lane % 3, int'(codes[10 * lane +: 10]),
                                                      2 * pair + lane / 3, line));
    end
    if (frame_good) accumulate_pair(result);

    // advance the counters
    if (eol) begin
      last_eol_edge = pclk_edge;
      line++;
      pair = 0;
      if (line == LINES_PER_FRAME) end_frame();
    end else begin
      pair++;
    end
  endtask

  task automatic frame_start_point();
    comp_effect  = ctrl_enable[0];
    aging_effect = ctrl_enable[1];
    ir_effect    = ctrl_enable[2];

    if (commit_pending) begin
      gamma_live     = gamma_shadow;
      curve_live     = curve_shadow;
      commit_pending = 1'b0;
    end

    // Gains stay at unity in a frame whose IR enable is off, even when the model ran before it.
    if (ir_ran) front_gain = back_gain;
    ir_in_use           = ir_ran && ir_effect;
    ir_ran              = 1'b0;
    frame_start_pending = 1'b0;
  endtask

  task automatic run_timed_events();
    if (update_pending && pclk_edge == frame_end_edge + UPDATE_DELAY) begin
      if (update_band_59) update_band(TILE_ROWS - 1);
      if (update_ir)      run_ir_model();
      update_pending = 1'b0;
    end

    // The coefficient guard ends at E + 4,080 even when an early pix_in_sof cancels the frame-start point.
    if (ir_window && pclk_edge == ir_window_end) ir_window = 1'b0;

    if (frame_start_pending && pclk_edge == frame_end_edge + FRAME_START_DELAY) frame_start_point();
    if (ready_pending && pclk_edge == frame_end_edge + READY_DELAY) begin
      frame_state   = STATE_READY;
      ready_pending = 1'b0;
    end
  endtask

  // register map
  localparam int ROW_BASE   = 'h0100;
  localparam int BUS_BASE   = 'h0120;
  localparam int COLOR_BASE = 'h0140;
  localparam int GAMMA_BASE = 'h1000;
  localparam int CURVE_BASE = 'h2000;
  localparam int MAP_BASE   = 'h4000;

  function automatic bit in_range(int address, int base, int count);
    return address >= base && address < base + count;
  endfunction

  function automatic bit is_coefficient(int address);
    return in_range(address, ROW_BASE, ZONE_ROWS) || in_range(address, BUS_BASE, ZONE_COLUMNS)
        || in_range(address, COLOR_BASE, 3);
  endfunction

  function automatic bit is_gamma(int address);
    return in_range(address, GAMMA_BASE, 'h300) && (address & 'hFF) < GAMMA_SEGMENTS;
  endfunction

  function automatic bit is_curve(int address);
    return in_range(address, CURVE_BASE, 'h30);
  endfunction

  function automatic bit is_map(int address);
    return in_range(address, MAP_BASE, 'h800);
  endfunction

  function automatic int map_macro(int address);
    return (address >> 9) & 3;
  endfunction

  function automatic int map_word(int address);
    return address & 'h1FF;
  endfunction

  function automatic bit aging_owned();
    return ctrl_enable[0] || ctrl_enable[1] || comp_effect || aging_effect;
  endfunction

  // Reads of AGING_SCALE and the coefficients are never refused, since only their writes are guarded. LFSR
  // reads are refused with the map, because the aging update steps it word by word.
  function automatic logic [7:0] access_status(int address, logic write, logic [31:0] data);
    if (address == 'h0000 || address == 'h0003) return write ? STATUS_REFUSED : STATUS_OK;
    if (address == 'h0001 || address == 'h0002) return STATUS_OK;
    if (address == 'h0004) return (write && aging_owned()) ? STATUS_REFUSED : STATUS_OK;
    if (address == 'h0005) return (aging_owned() || (write && data == 0)) ? STATUS_REFUSED : STATUS_OK;
    if (is_coefficient(address)) return (write && ir_window) ? STATUS_REFUSED : STATUS_OK;
    if (is_gamma(address) || is_curve(address)) return STATUS_OK;
    if (is_map(address)) return aging_owned() ? STATUS_REFUSED : STATUS_OK;
    return STATUS_NO_REG;
  endfunction

  // Frame and ready bits follow the sequencer, which acts one edge after it samples a pair.
  function automatic logic [31:0] read_register(int address);
    case (address)
      'h0000: return ID_VALUE;
      'h0001: return {28'b0, commit_pending, ctrl_enable};
      'h0002: return {18'b0, frame_state == STATE_READY, frame_state == STATE_FRAME, ir_in_use,
                      ir_effect, aging_effect, comp_effect, 3'b0, status_errors};
      'h0003: return {bad_frames, good_frames};
      'h0004: return {27'b0, aging_scale};
      'h0005: return lfsr;
      default: ;
    endcase
    if (in_range(address, ROW_BASE, ZONE_ROWS))    return {20'b0, row_coef[address - ROW_BASE]};
    if (in_range(address, BUS_BASE, ZONE_COLUMNS)) return {20'b0, bus_coef[address - BUS_BASE]};
    if (in_range(address, COLOR_BASE, 3))          return {20'b0, color_coef[address - COLOR_BASE]};
    if (is_gamma(address)) return {13'b0, gamma_shadow[(address >> 8) & 3][address & 'hFF]};
    if (is_curve(address)) return {12'b0, curve_shadow[(address >> 4) & 3][address & 'hF]};
    return 32'h0;
  endfunction

  // A 0 in COMMIT leaves a pending commit alone, and a request landing at the frame-start point waits for the next.
  task automatic write_register(int address, logic [31:0] data);
    case (address)
      'h0001: begin
        ctrl_enable = data[2:0];
        if (data[3]) commit_pending = 1'b1;
      end
      'h0002: status_errors &= ~data[4:0];
      'h0004: aging_scale = data[4:0];
      'h0005: lfsr = data;
      default: ;
    endcase
    if (in_range(address, ROW_BASE, ZONE_ROWS))    row_coef[address - ROW_BASE]     = data[11:0];
    if (in_range(address, BUS_BASE, ZONE_COLUMNS)) bus_coef[address - BUS_BASE]     = data[11:0];
    if (in_range(address, COLOR_BASE, 3))          color_coef[address - COLOR_BASE] = data[11:0];
    if (is_gamma(address)) gamma_shadow[(address >> 8) & 3][address & 'hFF] = data[18:0];
    if (is_curve(address)) curve_shadow[(address >> 4) & 3][address & 'hF]  = data[19:0];
  endtask

  // pixel pipeline ranks
  logic        input_valid, input_sof, input_eol;
  logic [59:0] input_data;
  logic        rank_valid [1:4];
  logic        rank_sof   [1:4];
  logic        rank_eol   [1:4];
  logic [59:0] rank_data  [1:4];

  // pclk side of the crossing
  logic [2:0]  request_sync;
  logic        request_seen;
  logic        take_pending;
  logic        take_write;
  logic [15:0] take_address;
  logic [31:0] take_data;
  logic        pclk_ack_toggle;
  logic        pclk_alive;
  logic [7:0]  pclk_answer_status;
  logic [31:0] pclk_answer_data;
  logic [2:0]  answer_wait;
  logic [7:0]  answer_hold_status;
  logic [31:0] answer_hold_data;

  // ring side of the crossing
  logic        request_toggle;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  // access at X + 1
  bit          answer_now;
  bit          map_started;
  logic [7:0]  answer_status;
  logic [31:0] answer_data;

  always @(posedge pclk) begin : pclk_domain
    logic [59:0] processed;
    int address;
    pclk_edge++;
    answer_now  = 1'b0;
    map_started = 1'b0;

    if (!pix_main_n) begin
      reset_pixel_domain();
      input_valid <= 1'b0;
      input_sof   <= 1'b0;
      input_eol   <= 1'b0;
      input_data  <= '0;
      for (int rank = 1; rank <= 4; rank++) begin
        rank_valid[rank] <= 1'b0;
        rank_sof[rank]   <= 1'b0;
        rank_eol[rank]   <= 1'b0;
        rank_data[rank]  <= '0;
      end
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_eol   <= 1'b0;
      pix_out_data  <= '0;
    end else begin
      new_errors = '0;

      // decide the access with the state after X
      // A refused map access issues no memory request, so it is answered at X + 2 like a register.
      if (take_pending) begin
        address       = int'(take_address);
        answer_status = access_status(address, take_write, take_data);
        answer_data   = '0;
        if (is_map(address) && answer_status == STATUS_OK) begin
          map_started = 1'b1;
          if (!take_write) answer_data = {2'b0, aging_map[map_macro(address)][map_word(address)]};
        end else begin
          answer_now = 1'b1;
          if (!take_write && answer_status == STATUS_OK) answer_data = read_register(address);
        end
      end

      // shift the pipeline
      pix_out_valid <= rank_valid[4];
      pix_out_sof   <= rank_valid[4] && rank_sof[4];
      pix_out_eol   <= rank_valid[4] && rank_eol[4];
      if (rank_valid[4]) pix_out_data <= rank_data[4];
      for (int rank = 2; rank <= 4; rank++) begin
        rank_valid[rank] <= rank_valid[rank - 1];
        rank_sof[rank]   <= rank_sof[rank - 1];
        rank_eol[rank]   <= rank_eol[rank - 1];
        rank_data[rank]  <= rank_data[rank - 1];
      end

      processed = input_data;
      if (input_valid) process_pair(input_sof, input_eol, input_data, processed);
      rank_valid[1] <= input_valid;
      rank_sof[1]   <= input_sof;
      rank_eol[1]   <= input_eol;
      rank_data[1]  <= processed;

      input_valid <= pix_in_valid;
      input_sof   <= pix_in_valid && pix_in_sof;
      input_eol   <= pix_in_valid && pix_in_eol;
      input_data  <= pix_in_data;

      run_timed_events();

      // land the write after the frame-start point has taken the old values
      if (take_pending && answer_status == STATUS_OK && take_write) begin
        if (is_map(address)) aging_map[map_macro(address)][map_word(address)] = take_data[29:0];
        else                 write_register(address, take_data);
      end

      // set new errors over a clear
      status_errors |= new_errors;
    end

    // take the request at X and acknowledge
    if (!pix_cross_n) begin
      request_sync       <= '0;
      request_seen       <= 1'b0;
      take_pending       <= 1'b0;
      take_write         <= 1'b0;
      take_address       <= '0;
      take_data          <= '0;
      pclk_ack_toggle    <= 1'b0;
      pclk_alive         <= 1'b0;
      pclk_answer_status <= '0;
      pclk_answer_data   <= '0;
      answer_wait        <= '0;
      answer_hold_status <= '0;
      answer_hold_data   <= '0;
    end else begin
      request_sync <= {request_sync[1:0], request_toggle};
      pclk_alive   <= 1'b1;

      take_pending <= 1'b0;
      if (request_sync[2] != request_seen) begin
        request_seen <= request_sync[2];
        take_pending <= 1'b1;
        take_write   <= held_write;
        take_address <= held_address;
        take_data    <= held_data;
      end

      // hold the answer taken at X + 1
      if (answer_now || map_started) begin
        answer_wait        <= 3'(map_started ? MAP_ANSWER_DELAY : REGISTER_ANSWER_DELAY);
        answer_hold_status <= answer_status;
        answer_hold_data   <= answer_data;
      end else if (answer_wait != 0) begin
        answer_wait <= answer_wait - 1;
        if (answer_wait == 1) begin
          pclk_ack_toggle    <= request_seen;
          pclk_answer_status <= answer_hold_status;
          pclk_answer_data   <= answer_hold_data;
        end
      end
    end
  end

  // In test mode a reset port clears the pclk side of the crossing at once, also while pclk is stopped.
  always @(negedge pix_cross_n) begin
    if (test_mode) begin
      request_sync       <= '0;
      request_seen       <= 1'b0;
      take_pending       <= 1'b0;
      take_write         <= 1'b0;
      take_address       <= '0;
      take_data          <= '0;
      pclk_ack_toggle    <= 1'b0;
      pclk_alive         <= 1'b0;
      pclk_answer_status <= '0;
      pclk_answer_data   <= '0;
      answer_wait        <= '0;
      answer_hold_status <= '0;
      answer_hold_data   <= '0;
    end
  end

  // ring stages 0 to 18, then ring_out
  localparam int STAGES         = 19;
  localparam int SLOTS          = 4;
  localparam int RESPONSE_DELAY = 14;

  typedef enum logic [2:0] {
    PACKET_FREE, PACKET_BUSY, PACKET_LIVE, PACKET_ANSWERED, PACKET_FAILED
  } packet_state_t;

  logic       stage_valid  [STAGES];
  logic [7:0] stage_data   [STAGES];
  logic [3:0] stage_index  [STAGES];
  logic       stage_tagged [STAGES];
  logic [1:0] stage_slot   [STAGES];

  packet_state_t packet_state  [SLOTS];
  logic          packet_read   [SLOTS];
  logic [7:0]    packet_status [SLOTS];
  logic [31:0]   packet_data   [SLOTS];
  logic [1:0]    next_slot;

  logic [7:0]  response_status;
  logic        response_fill;
  logic [31:0] response_data;

  logic [2:0] ack_sync;
  logic [2:0] alive_sync;
  logic [3:0] response_wait;

  // find byte 7 in the input register and byte 0 in stage 7
  // An access is outstanding up to its response edge, and after it while the acknowledge is missing.
  wire packet_complete = ring_main_n && stage_valid[0] && stage_index[0] == 4'd7
                      && stage_data[7][7] && stage_data[7][5:0] == NODE_NUMBER;
  wire outstanding     = request_toggle != ack_sync[2] || response_wait != 0;
  wire launch          = packet_complete && !outstanding && alive_sync[2];

  always @(posedge ring_clk or negedge ring_cross_n) begin
    if (!ring_cross_n) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_address   <= '0;
      held_data      <= '0;
      ack_sync       <= '0;
      alive_sync     <= '0;
    end else begin
      ack_sync   <= {ack_sync[1:0], pclk_ack_toggle};
      alive_sync <= {alive_sync[1:0], pclk_alive};
      if (launch) begin
        request_toggle <= ~request_toggle;
        held_write     <= stage_data[7][6];
        held_address   <= {stage_data[6], stage_data[5]};
        held_data      <= {stage_data[4], stage_data[3], stage_data[2], stage_data[1]};
      end
    end
  end

  always @(posedge ring_clk or negedge ring_main_n) begin : ring_domain
    logic [7:0] out_byte;
    logic [1:0] out_slot;
    if (!ring_main_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage]  <= 1'b0;
        stage_data[stage]   <= '0;
        stage_index[stage]  <= '0;
        stage_tagged[stage] <= 1'b0;
        stage_slot[stage]   <= '0;
      end
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
      response_wait  <= '0;
      for (int slot = 0; slot < SLOTS; slot++) packet_state[slot] = PACKET_FREE;
      next_slot       = '0;
      response_status = '0;
      response_fill   = 1'b0;
      response_data   = '0;
    end else begin
      // follow the launched access
      // A crossing reset up to the response edge fails the access even when its answer is already kept.
      for (int slot = 0; slot < SLOTS; slot++)
        if (packet_state[slot] == PACKET_LIVE || packet_state[slot] == PACKET_ANSWERED) begin
          if (!ring_cross_n) begin
            packet_state[slot] = PACKET_FAILED;
          end else if (packet_state[slot] == PACKET_LIVE && request_toggle == ack_sync[2]) begin
            packet_state[slot]  = PACKET_ANSWERED;
            packet_status[slot] = pclk_answer_status;
            packet_data[slot]   = pclk_answer_data;
          end
        end

      // fill the response at the output register
      // An answered read fills bytes 3 to 6, with zeros unless it is OK. Writes and unanswered reads pass.
      out_byte = stage_data[STAGES - 1];
      if (stage_valid[STAGES - 1] && stage_tagged[STAGES - 1]) begin
        out_slot = stage_slot[STAGES - 1];
        if (stage_index[STAGES - 1] == 4'd3) begin
          response_fill = 1'b0;
          response_data = packet_data[out_slot];
          case (packet_state[out_slot])
            PACKET_BUSY:   response_status = STATUS_BUSY;
            PACKET_LIVE:   response_status = STATUS_PENDING;
            PACKET_FAILED: response_status = STATUS_FAILED;
            default: begin
              response_status = packet_status[out_slot];
              response_fill   = packet_read[out_slot];
            end
          endcase
          packet_state[out_slot] = PACKET_FREE;
        end
        case (stage_index[STAGES - 1])
          4'd3: if (response_fill) out_byte = response_data[31:24];
          4'd4: if (response_fill) out_byte = response_data[23:16];
          4'd5: if (response_fill) out_byte = response_data[15:8];
          4'd6: if (response_fill) out_byte = response_data[7:0];
          4'd7: out_byte = response_status;
          default: ;
        endcase
      end
      ring_out_valid <= stage_valid[STAGES - 1];
      ring_out_data  <= out_byte;

      // forward the bytes
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage]  <= stage_valid[stage - 1];
        stage_data[stage]   <= stage_data[stage - 1];
        stage_index[stage]  <= stage_index[stage - 1];
        stage_tagged[stage] <= stage_tagged[stage - 1];
        stage_slot[stage]   <= stage_slot[stage - 1];
      end

      // count the bytes of each run
      // After a ring reset the first valid byte counts as byte 0, even inside a run.
      stage_valid[0]  <= ring_in_valid;
      stage_data[0]   <= ring_in_valid ? ring_in_data : 8'h00;
      stage_index[0]  <= !ring_in_valid ? 4'd0
                       : !stage_valid[0] ? 4'd0
                       : (stage_index[0] == 4'd8) ? 4'd8 : stage_index[0] + 4'd1;
      stage_tagged[0] <= 1'b0;
      stage_slot[0]   <= '0;

      // count down to the response edge of the launched access
      if (launch)                  response_wait <= 4'(RESPONSE_DELAY);
      else if (response_wait != 0) response_wait <= response_wait - 4'd1;

      // launch or record BUSY, and tag bytes 3 to 7
      if (packet_complete) begin
        packet_state[next_slot] = launch ? PACKET_LIVE : PACKET_BUSY;
        packet_read[next_slot]  = !stage_data[7][6];
        for (int stage = 1; stage <= 5; stage++) begin
          stage_tagged[stage] <= 1'b1;
          stage_slot[stage]   <= next_slot;
        end
        next_slot = next_slot + 2'd1;
      end
    end
  end

endmodule
