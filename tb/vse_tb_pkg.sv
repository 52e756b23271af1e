// Testbench stimulus and helpers

package vse_tb_pkg;

  import vse_model_pkg::*;

  // Register addresses
  localparam int REG_THRESHOLD   = 8'h0A;
  localparam int REG_CONTROL     = 8'h0B;
  localparam int REG_STATUS      = 8'h10;
  localparam int REG_FRAME_COUNT = 8'h11;
  localparam int REG_RING_ERRORS = 8'h12;
  localparam int COEFF_REGISTERS = 12;

  // Ring commands
  localparam logic [1:0] CMD_WRITE    = 2'd0;
  localparam logic [1:0] CMD_READ     = 2'd1;
  localparam logic [1:0] CMD_COMMIT   = 2'd2;
  localparam logic [1:0] CMD_RESPONSE = 2'd3;

  // STATUS bits
  localparam int FLAG_HIST_SHORT   = 0;
  localparam int FLAG_HIST_LONG    = 1;
  localparam int FLAG_HIST_LATE    = 2;
  localparam int FLAG_HIST_STRAY   = 3;
  localparam int FLAG_ROW_DROP_L   = 4;
  localparam int FLAG_CAM_LENGTH_L = 6;
  localparam int STATUS_REFUSED    = 8;
  localparam int STATUS_BUSY       = 9;

  localparam int HIST_BEATS     = W / 2;
  localparam int HIST_DEADLINE  = 2048;
  localparam int MISTAG_BEATS   = 160;
  localparam int MAX_PACKET     = 16;

  // Probe pixels, gray 800 over history 0, and their blend for each history_weight field value
  localparam int PROBES [6] = '{0, 1, 1000, 1001, 2046, 2047};
  localparam int PROBE_LEVEL = 800;
  localparam int PROBE_BLEND [4] = '{600, 400, 700, 800};

  typedef enum int {ROW_SCENE, ROW_HOLES, ROW_COLLIDE, ROW_RINGING, ROW_EXTREME, ROW_PROBES} row_kind_t;

  typedef enum int {HIST_NORMAL, HIST_SHORT, HIST_LONG, HIST_LATE, HIST_SLOW, HIST_PRESOL, HIST_OVERDUE,
                    HIST_MISTAGGED} hist_kind_t;

  typedef enum int {SET_MILD, SET_FULL} set_style_t;

  // One camera row as the driver sends it
  typedef struct {
    int        start;
    bit        sof;
    int        beats;
    int        gap_pct;
    int        gap_from;
    row_kind_t kind;
    int        seed;
    int        bank;
  } row_plan_t;

  // How the fabric answers one request
  typedef struct {
    hist_kind_t kind;
    int         ready_delay;
    int         start_delay;
  } hist_plan_t;

  typedef struct {
    int         length;
    logic [7:0] data [MAX_PACKET];
  } packet_t;

  typedef struct {
    pixel_t p [W];
  } pixel_row_t;

  // Random numbers
  //
  // Helpers stay out of line, since the run tasks call them from many places
  // and inlined copies make the bench slow to compile.
  function automatic int unsigned next_random(input int unsigned state);
    /* verilator no_inline_task */
    if (state == 0) state = 32'h9e3779b9;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    /* verilator no_inline_task */
    int unsigned h;

    h = a * 32'h85ebca6b ^ (b + 32'h9e3779b9 + (a << 6) + (a >> 2));
    h ^= h >> 16;
    h *= 32'h7feb352d;
    h ^= h >> 15;
    h *= 32'h846ca68b;
    h ^= h >> 16;
    return h;
  endfunction

  function automatic pixel_t random_pixel(input int unsigned value);
    /* verilator no_inline_task */
    return {10'(value), 10'(value >> 10), 10'(value >> 20)};
  endfunction

  function automatic int clip(input int value, input int low, input int high);
    /* verilator no_inline_task */
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Coefficient registers
  function automatic logic [15:0] coeff_register(input coeff_m_t set, input int address);
    /* verilator no_inline_task */
    case (address)
      0:       return 16'(set.g[0][0] & 8'hff);
      1:       return 16'(set.g[0][1] & 8'hff);
      2:       return 16'(set.g[1][0] & 8'hff);
      3:       return 16'(set.g[1][1] & 8'hff);
      4:       return 16'(set.k[0] & 6'h3f);
      5:       return 16'(set.k[1] & 6'h3f);
      6:       return 16'(set.h[0] & 12'hfff);
      7:       return 16'(set.h[1] & 12'hfff);
      8:       return 16'(set.v[0] & 12'hfff);
      9:       return 16'(set.v[1] & 12'hfff);
      10:      return {8'(set.edge_threshold), 8'(set.merge_threshold)};
      11:      return {13'd0, 2'(set.history_weight), set.history_enable};
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] register_mask(input int address);
    /* verilator no_inline_task */
    case (address)
      0, 1, 2, 3: return 16'h00ff;
      4, 5:       return 16'h003f;
      6, 7, 8, 9: return 16'h0fff;
      10:         return 16'hffff;
      11:         return 16'h0007;
      default:    return 16'h0000;
    endcase
  endfunction

  function automatic int sign_extend(input logic [15:0] value, input int bits);
    /* verilator no_inline_task */
    return (int'(value) <<< (32 - bits)) >>> (32 - bits);
  endfunction

  function automatic coeff_m_t coeff_from_registers(input logic [15:0] registers [COEFF_REGISTERS]);
    /* verilator no_inline_task */
    coeff_m_t set;

    set.g[0][0]         = sign_extend(registers[0], 8);
    set.g[0][1]         = sign_extend(registers[1], 8);
    set.g[1][0]         = sign_extend(registers[2], 8);
    set.g[1][1]         = sign_extend(registers[3], 8);
    set.k[0]            = sign_extend(registers[4], 6);
    set.k[1]            = sign_extend(registers[5], 6);
    set.h[0]            = sign_extend(registers[6], 12);
    set.h[1]            = sign_extend(registers[7], 12);
    set.v[0]            = sign_extend(registers[8], 12);
    set.v[1]            = sign_extend(registers[9], 12);
    set.edge_threshold  = int'(registers[10][15:8]);
    set.merge_threshold = int'(registers[10][7:0]);
    set.history_enable  = registers[11][0];
    set.history_weight  = int'(registers[11][2:1]);
    return set;
  endfunction

  function automatic coeff_m_t zero_set();
    /* verilator no_inline_task */
    coeff_m_t set;

    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++)
        set.g[camera][eye] = 0;
    for (int eye = 0; eye < 2; eye++) begin
      set.k[eye] = 0;
      set.h[eye] = 0;
      set.v[eye] = 0;
    end
    set.edge_threshold  = 0;
    set.merge_threshold = 0;
    set.history_enable  = 0;
    set.history_weight  = 0;
    return set;
  endfunction

  function automatic bit same_set(input coeff_m_t a, input coeff_m_t b);
    /* verilator no_inline_task */
    for (int address = 0; address < COEFF_REGISTERS; address++)
      if (coeff_register(a, address) != coeff_register(b, address)) return 0;
    return 1;
  endfunction

  function automatic string set_text(input coeff_m_t set);
    /* verilator no_inline_task */
    return $sformatf("g %0d %0d %0d %0d, K %0d %0d, H %0d %0d, V %0d %0d, edge %0d, merge %0d, history %0d, weight %0d",
                     set.g[0][0], set.g[0][1], set.g[1][0], set.g[1][1], set.k[0], set.k[1],
                     set.h[0], set.h[1], set.v[0], set.v[1], set.edge_threshold, set.merge_threshold,
                     set.history_enable, set.history_weight);
  endfunction

  // Draw a coefficient set
  function automatic coeff_m_t random_set(input int unsigned seed, input set_style_t style);
    /* verilator no_inline_task */
    coeff_m_t    set;
    int unsigned state;

    state = mix(seed, 32'h5e7);
    for (int camera = 0; camera < 2; camera++)
      for (int eye = 0; eye < 2; eye++) begin
        state = next_random(state);
        set.g[camera][eye] = (style == SET_FULL) ? int'(state % 256) - 128 : int'(state % 201) - 100;
      end

    for (int eye = 0; eye < 2; eye++) begin
      state = next_random(state);
      set.k[eye] = (style == SET_FULL) ? int'(state % 64) - 32 : int'(state % 49) - 24;
      state = next_random(state);
      set.h[eye] = (style == SET_FULL) ? int'(state % 4096) - 2048 : int'(state % 81) - 40;
      state = next_random(state);
      set.v[eye] = int'(state % 5) - 2;
      state = next_random(state);
      if (style == SET_FULL && state % 4 == 0) set.v[eye] = int'((state >> 4) % 4096) - 2048;
    end

    state = next_random(state);
    set.edge_threshold  = int'(state % 64);
    state = next_random(state);
    set.merge_threshold = int'(state % 48);
    if (style == SET_FULL) begin
      state = next_random(state);
      set.edge_threshold  = int'(state % 256);
      state = next_random(state);
      set.merge_threshold = int'(state % 256);
    end
    state = next_random(state);
    set.history_enable = (style == SET_MILD) || (state % 5 != 0);
    state = next_random(state);
    set.history_weight = int'(state % 4);
    return set;
  endfunction

  // Camera rows
  //
  // Both cameras of one row see one scene, camera R shifted by a few pixels,
  // and each adds its own patches without disparity.
  function automatic void scene_codes(input int unsigned seed, output logic [7:0] codes [W]);
    /* verilator no_inline_task */
    int unsigned state;
    int          x;
    int          length;
    int          base;
    int          slope;

    state = mix(seed, 32'h5ce4e);
    x = 0;
    while (x < W) begin
      state  = next_random(state);
      length = 6 + int'(state % 58);
      state  = next_random(state);
      if (state % 100 < 8) begin
        length = 1 + int'((state >> 8) % 20);
        for (int i = 0; i < length && x + i < W; i++)
          codes[x + i] = 8'd255;
      end else begin
        base  = int'((state >> 8) % 255);
        slope = int'((state >> 20) % 9) - 4;
        for (int i = 0; i < length && x + i < W; i++)
          codes[x + i] = 8'(clip(base + slope * i / 8, 0, 254));
      end
      x += length;
    end
  endfunction

  function automatic void hole_codes(input int unsigned seed, input int row_start, output logic [7:0] codes [W]);
    /* verilator no_inline_task */
    int unsigned state;
    int          x;
    int          length;
    int          first;

    // Fill with valid codes in short runs
    state = mix(seed, 32'h401e);
    x = 0;
    while (x < W) begin
      state  = next_random(state);
      length = 4 + int'(state % 40);
      for (int i = 0; i < length && x + i < W; i++)
        codes[x + i] = 8'((state >> 8) % 255);
      x += length;
    end

    // Start the row with holes before a far first pixel and near ones after it
    //
    // The row before ends on near codes too, so a left neighbour taken from
    // it or from any later pixel would fill these holes from the foreground.
    // The last kind starts on near codes instead.
    first = (row_start == 0) ? 1 : (row_start == 1) ? 20 : (row_start == 2) ? 16 : -1;
    for (int i = 0; i < first; i++) codes[i] = 8'd255;
    if (first >= 0) codes[first] = (row_start == 0) ? 8'd12 : (row_start == 1) ? 8'd40 : 8'd5;
    for (int i = first + 1; i < 64; i++) begin
      state    = next_random(state);
      codes[i] = (state % 4 == 0 && first >= 0) ? 8'd255 : 8'(150 + (state >> 8) % 100);
    end

    // Right neighbour at 1, 8 and 16 pixels, and beyond 16
    codes[99]  = 8'd50;  codes[100] = 8'd255; codes[101] = 8'd100;
    codes[199] = 8'd60;  for (int i = 200; i < 208; i++) codes[i] = 8'd255; codes[208] = 8'd70;
    codes[299] = 8'd30;  for (int i = 300; i < 316; i++) codes[i] = 8'd255; codes[316] = 8'd200;
    codes[399] = 8'd80;  for (int i = 400; i < 424; i++) codes[i] = 8'd255; codes[424] = 8'd10;

    // Steps at the edge threshold of 20 and one above it
    codes[499] = 8'd40;  for (int i = 500; i < 504; i++) codes[i] = 8'd255; codes[504] = 8'd60;
    codes[599] = 8'd40;  for (int i = 600; i < 604; i++) codes[i] = 8'd255; codes[604] = 8'd61;
    codes[699] = 8'd120; codes[700] = 8'd255; codes[701] = 8'd100;
    codes[799] = 8'd120; codes[800] = 8'd255; codes[801] = 8'd99;

    // Random holes further on
    x = 900;
    while (x < 2000) begin
      state  = next_random(state);
      length = 1 + int'(state % 20);
      for (int i = 0; i < length; i++) codes[x + i] = 8'd255;
      x += length + 20 + int'((state >> 8) % 60);
    end

    // End on near codes, or on holes after a far pixel, with no right neighbour
    for (int i = 2000; i < W; i++) begin
      state    = next_random(state);
      codes[i] = 8'(200 + state % 55);
      if (row_start >= 3 && i == 2029) codes[i] = 8'd5;
      if (row_start >= 3 && i >= 2030) codes[i] = 8'd255;
    end
  endfunction

  // Keep the row builders out of line, since they are called from many places
  function automatic void make_row(input row_kind_t kind, input int unsigned seed, input int camera,
                                   input int variant, output cam_row_t row);
    /* verilator no_inline_task */
    logic [7:0]  codes [W];
    int unsigned state;
    int          offset;
    int          x;
    int          length;
    int          phase;
    int          level;

    // Disparities
    if (kind == ROW_HOLES) begin
      hole_codes(seed, variant, codes);
    end else if (kind == ROW_PROBES) begin
      scene_codes(seed, codes);
    end else begin
      scene_codes(seed, codes);
      offset = (camera == 1) ? 2 + int'(seed % 6) : 0;
      for (int i = 0; i < W; i++)
        row.disp[i] = codes[clip(i + offset, 0, W - 1)];
      for (int i = 0; i < W; i++)
        codes[i] = row.disp[i];

      // Add patches of this camera alone
      state = mix(seed, 32'hca0 + camera);
      x = 0;
      while (x < W) begin
        state  = next_random(state);
        x     += 100 + int'(state % 200);
        length = 1 + int'((state >> 12) % 12);
        for (int i = 0; i < length && x + i < W; i++)
          codes[x + i] = 8'd255;
      end
    end

    // Colors and confidence
    state = mix(seed, 32'hc010 + ((kind == ROW_PROBES) ? 0 : camera));
    for (int i = 0; i < W; i++) begin
      state       = next_random(state);
      row.rgb[i]  = random_pixel(state);
      row.conf[i] = 2'(state >> 30);
    end

    // Give both cameras the same row with gray probes, a pair with a hole on
    // the odd pixel and one with a hole on the even pixel
    if (kind == ROW_PROBES) begin
      foreach (PROBES[i]) begin
        codes[PROBES[i]]   = 8'd100;
        row.rgb[PROBES[i]] = {10'(PROBE_LEVEL), 10'(PROBE_LEVEL), 10'(PROBE_LEVEL)};
      end
      codes[1002] = 8'd60;
      codes[1003] = 8'd255;
      codes[1004] = 8'd255;
      codes[1005] = 8'd60;
    end

    // Pairs that collide against the scan at a gain of -128
    if (kind == ROW_COLLIDE) begin
      for (int base = 256; base < 1900; base += 256) begin
        codes[base]      = 8'd200;
        codes[base + 40] = 8'd40;
        codes[base + 80] = 8'd254;
        codes[base + 143] = 8'd0;
      end
    end

    // Full-scale stripes that make the filter ring
    if (kind == ROW_RINGING) begin
      x = 0;
      while (x < W) begin
        state  = next_random(state);
        length = 8 + int'(state % 40);
        phase  = int'((state >> 8) % 4);
        for (int i = 0; i < length && x + i < W; i++) begin
          level = ((x + i + phase) % 2 == 0) ? 1023 : 0;
          if (phase == 3) level = ((x + i) % 4 < 2) ? 1023 : 0;
          row.rgb[x + i] = {10'(level), 10'(1023 - level), 10'(level)};
        end
        x += length;
      end
    end

    // Channels at either end of the range and far-reaching codes at the row ends
    if (kind == ROW_RINGING || kind == ROW_EXTREME) begin
      for (int i = 0; i < W; i++) begin
        state = next_random(state);
        if (kind == ROW_EXTREME)
          row.rgb[i] = {((state & 1) != 0) ? 10'd1023 : 10'd0,
                        ((state & 2) != 0) ? 10'd1023 : 10'd0,
                        ((state & 4) != 0) ? 10'd1023 : 10'(state >> 8)};
        if (i < 80 || i >= W - 80)
          codes[i] = ((state >> 20) % 8 == 0) ? 8'd255 : 8'(200 + (state >> 24) % 55);
      end
      codes[0]     = 8'd254;
      codes[W - 1] = 8'd254;
    end

    for (int i = 0; i < W; i++)
      row.disp[i] = codes[i];
  endfunction

  // History rows that no earlier output frame holds
  function automatic void filler_row(input int unsigned seed, output pixel_t row [W]);
    /* verilator no_inline_task */
    int unsigned state;

    state = mix(seed, 32'hf111);
    for (int i = 0; i < W; i++) begin
      state  = next_random(state);
      row[i] = random_pixel(state);
    end
  endfunction

  // History rows for probe rows, at 0 within 12 pixels of every probe
  function automatic void probe_history_row(input int unsigned seed, output pixel_t row [W]);
    /* verilator no_inline_task */
    filler_row(seed, row);
    foreach (PROBES[i])
      for (int x = PROBES[i] - 12; x <= PROBES[i] + 12; x++)
        if (x >= 0 && x < W) row[x] = '0;
  endfunction

endpackage
