// Goosefish-VSE reference model

package vse_model_pkg;

  localparam int W = 2048;

  typedef logic [29:0] pixel_t;

  // Coefficient set
  typedef struct {
    int g [2][2];            // [camera][eye], camera 0 = L, eye 0 = L, -128..127
    int k [2];               // -32..31
    int h [2];               // -2048..2047
    int v [2];               // -2048..2047
    int edge_threshold;      // 0..255
    int merge_threshold;     // 0..255
    bit history_enable;
    int history_weight;      // 0..3, see history_share
  } coeff_m_t;

  // One camera row
  typedef struct {
    pixel_t     rgb  [W];
    logic [1:0] conf [W];
    logic [7:0] disp [W];
  } cam_row_t;

  localparam int NO_CODE = 255;

  // Lanczos-2 taps w0..w3 by phase
  localparam int LANCZOS_TAPS [4][4] = '{
    '{  0, 128,   0,   0},
    '{-11, 111,  30,  -2},
    '{ -8,  72,  72,  -8},
    '{ -2,  30, 111, -11}
  };

  // Merge weight wL by [L class][R class]
  localparam int MERGE_WEIGHT [4][4] = '{
    '{ 8,  5,  3,  2},
    '{11,  8,  5,  3},
    '{13, 11,  8,  5},
    '{14, 13, 11,  8}
  };

  // Rounding and limits
  function automatic int rnd7(input int value);
    return (value + 64) >>> 7;
  endfunction

  function automatic int rnd4(input int value);
    return (value + 8) >>> 4;
  endfunction

  function automatic int rnd2(input int value);
    return (value + 2) >>> 2;
  endfunction

  function automatic int sat10(input int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  function automatic int clamp(input int position);
    if (position < 0) return 0;
    if (position > W - 1) return W - 1;
    return position;
  endfunction

  // History weight w in sixteenths for each history_weight field value
  function automatic int history_share(input int field);
    case (field & 3)
      0:       return 4;
      1:       return 8;
      2:       return 2;
      default: return 0;
    endcase
  endfunction

  // Coefficients are cut to their register fields, so a raw field value and
  // its signed reading give the same result.
  function automatic int signed_field(input int value, input int bits);
    return (value <<< (32 - bits)) >>> (32 - bits);
  endfunction

  // Pixel channels, 0 = blue, 1 = green, 2 = red
  function automatic int channel(input pixel_t pixel, input int index);
    return int'(pixel[10*index +: 10]);
  endfunction

  function automatic int larger(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int smaller(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int distance(input int a, input int b);
    return (a > b) ? a - b : b - a;
  endfunction

  // Warp
  function automatic void warp_row(input cam_row_t row, input int g, output logic [7:0] codes [W]);
    int gain;
    int code;
    int shift;
    int target;

    gain = signed_field(g, 8);
    for (int x = 0; x < W; x++)
      codes[x] = 8'(NO_CODE);

    for (int x = 0; x < W; x++) begin
      code = int'(row.disp[x]);
      if (code == NO_CODE) continue;

      shift  = (gain * code + 256) >>> 9;
      target = x - shift;
      if (target < 0 || target > W - 1) continue;

      // Against the scan an earlier pixel can be nearer, so only an empty
      // entry or a larger code is replaced.
      if (gain >= 0 || int'(codes[target]) == NO_CODE || code > int'(codes[target]))
        codes[target] = 8'(code);
    end
  endfunction

  // Candidate color and confidence
  function automatic logic [31:0] candidate(input cam_row_t row, input int x, input int g, input logic [7:0] d);
    int         position;
    int         base;
    logic [1:0] phase;
    int         sum;
    pixel_t     color;

    // Find the source position in quarter pixels
    position = 4 * x + ((signed_field(g, 8) * int'(d) + 64) >>> 7);
    base     = position >>> 2;
    phase    = position[1:0];

    // Filter each channel over four clamped pixels
    for (int index = 0; index < 3; index++) begin
      sum = 0;
      for (int tap = 0; tap < 4; tap++)
        sum += LANCZOS_TAPS[phase][tap] * channel(row.rgb[clamp(base - 1 + tap)], index);
      color[10*index +: 10] = 10'(sat10(rnd7(sum)));
    end

    return {row.conf[clamp(base)], color};
  endfunction

  // Eye row
  function automatic void render_eye(input cam_row_t cam [2], input int warp_gain [2], input coeff_m_t set,
                                     input int eye, input bit hist_present, input pixel_t hist [W],
                                     output pixel_t out [W]);
    logic [7:0]  codes_l [W];
    logic [7:0]  codes_r [W];
    bit          hole [W];
    int          merged [W];
    pixel_t      color [W];
    logic [31:0] pick_l;
    logic [31:0] pick_r;
    bit          has_l;
    bit          has_r;
    int          code_l;
    int          code_r;
    int          weight;
    int          merge_threshold;
    int          edge_threshold;
    int          k;
    int          offset;
    bit          history_on;
    int          left;
    int          right;
    int          fill;
    int          d;
    int          position;
    int          base;
    int          fraction;
    int          share;
    int          past;
    int          now;
    logic        e;

    e               = eye != 0;
    merge_threshold = set.merge_threshold & 255;
    edge_threshold  = set.edge_threshold & 255;
    k               = signed_field(set.k[e], 6);
    offset          = signed_field(set.h[e], 12);
    share           = history_share(set.history_weight);

    // Use history exactly when the eye row's history row is present
    history_on = hist_present;

    // Warp both cameras onto this eye
    warp_row(cam[0], warp_gain[0], codes_l);
    warp_row(cam[1], warp_gain[1], codes_r);

    // Merge the candidates
    for (int x = 0; x < W; x++) begin
      code_l = int'(codes_l[x]);
      code_r = int'(codes_r[x]);
      has_l  = code_l != NO_CODE;
      has_r  = code_r != NO_CODE;
      pick_l = candidate(cam[0], x, set.g[0][e], codes_l[x]);
      pick_r = candidate(cam[1], x, set.g[1][e], codes_r[x]);

      hole[x]   = !has_l && !has_r;
      merged[x] = 0;
      color[x]  = '0;
      if (has_l && has_r) begin
        merged[x] = larger(code_l, code_r);
        if (distance(code_l, code_r) > merge_threshold) begin
          color[x] = (code_l > code_r) ? pick_l[29:0] : pick_r[29:0];
        end else begin
          weight = MERGE_WEIGHT[pick_l[31:30]][pick_r[31:30]];
          for (int index = 0; index < 3; index++)
            color[x][10*index +: 10] = 10'(rnd4(weight * channel(pick_l[29:0], index) +
                                                (16 - weight) * channel(pick_r[29:0], index)));
        end
      end else if (has_l) begin
        merged[x] = code_l;
        color[x]  = pick_l[29:0];
      end else if (has_r) begin
        merged[x] = code_r;
        color[x]  = pick_r[29:0];
      end
    end

    left = -1;
    for (int x = 0; x < W; x++) begin
      // Fill a hole from its neighbours
      fill = 0;
      if (hole[x]) begin
        right = -1;
        for (int step = 1; step <= 16 && x + step < W; step++)
          if (!hole[x + step]) begin
            right = merged[x + step];
            break;
          end

        if (left >= 0 && right >= 0)
          fill = (distance(right, left) > edge_threshold) ? larger(left, right) : smaller(left, right);
        else if (left >= 0)
          fill = left;
        else if (right >= 0)
          fill = right;
      end else begin
        left = merged[x];
      end

      // Pass the pixel through with history off
      if (!history_on) begin
        out[x] = hole[x] ? '0 : color[x];
        continue;
      end

      // Reproject the history row
      d        = hole[x] ? fill : merged[x];
      position = 4 * (x + offset) + ((k * d + 64) >>> 7);
      base     = position >>> 2;
      fraction = position & 3;

      // Blend with the history value
      for (int index = 0; index < 3; index++) begin
        past = rnd2((4 - fraction) * channel(hist[clamp(base)], index) +
                    fraction * channel(hist[clamp(base + 1)], index));
        now  = hole[x] ? past : channel(color[x], index);
        out[x][10*index +: 10] = 10'(rnd4((16 - share) * now + share * past));
      end
    end
  endfunction

  // History request
  function automatic int history_row(input coeff_m_t set, input int eye, input int y);
    int   row;
    logic e;

    e   = eye != 0;
    row = y + signed_field(set.v[e], 12);
    if (!set.history_enable || row < 0 || row > W - 1) return -1;
    return row;
  endfunction

endpackage
