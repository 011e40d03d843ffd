// Reference model and stimulus helpers for the micromap builder bench
package omb_tb_pkg;

  // PORT FORMATS

  typedef struct packed {
    logic [23:0] id;
    logic [3:0]  spare;
    logic        switch_buffer;
    logic [2:0]  level;
    logic [15:0] v2;
    logic [15:0] u2;
    logic [15:0] v1;
    logic [15:0] u1;
    logic [15:0] v0;
    logic [15:0] u0;
  } triangle_t;

  typedef struct packed {
    logic [20:0] zero;
    logic [6:0]  count;
    logic [2:0]  level;
    logic        format;
    logic        last;
    logic [6:0]  word_index;
    logic [23:0] id;
    logic [63:0] word;
  } beat_t;

  typedef beat_t beat_list_t [$];

  // REGISTERS

  localparam logic [7:0] ADDR_CUTOFF         = 8'h00;
  localparam logic [7:0] ADDR_FORMAT         = 8'h04;
  localparam logic [7:0] ADDR_STATUS         = 8'h08;
  localparam logic [7:0] ADDR_IDENT          = 8'h0C;
  localparam logic [7:0] ADDR_TRIANGLES      = 8'h10;
  localparam logic [7:0] ADDR_MICROTRIANGLES = 8'h14;
  localparam logic [7:0] ADDR_WORDS          = 8'h18;
  localparam logic [7:0] ADDR_TILES          = 8'h1C;
  localparam logic [7:0] ADDR_CONFLICTS      = 8'h20;
  localparam logic [7:0] ADDR_FRAME_ERRORS   = 8'h24;

  localparam logic [31:0] IDENT_VALUE  = 32'h4F4D4201;
  localparam int          CUTOFF_RESET = 8'h80;

  localparam int COUNT_TRIANGLES = 0;
  localparam int COUNT_MICRO     = 1;
  localparam int COUNT_WORDS     = 2;
  localparam int COUNT_TILES     = 3;
  localparam int COUNT_CONFLICTS = 4;
  localparam int COUNT_FRAMES    = 5;

  localparam int BUFFER_EMPTY    = 0;
  localparam int BUFFER_LOADED   = 1;
  localparam int BUFFER_CURRENT  = 2;
  localparam int BUFFER_DRAINING = 3;

  function automatic int counter_of(logic [7:0] addr);
    case ({addr[7:2], 2'b00})
      ADDR_TRIANGLES:      return COUNT_TRIANGLES;
      ADDR_MICROTRIANGLES: return COUNT_MICRO;
      ADDR_WORDS:          return COUNT_WORDS;
      ADDR_TILES:          return COUNT_TILES;
      ADDR_CONFLICTS:      return COUNT_CONFLICTS;
      ADDR_FRAME_ERRORS:   return COUNT_FRAMES;
      default:             return -1;
    endcase
  endfunction

  function automatic logic [7:0] counter_address(int index);
    return 8'(ADDR_TRIANGLES + 4 * index);
  endfunction

  // RANDOM NUMBERS

  class omb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'hD1342543DE82EF95 + 64'h2545F4914F6CDD1D;
    endfunction

    function longint unsigned next();
      longint unsigned z;
      state = state + 64'h9E3779B97F4A7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
      z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
      return z ^ (z >> 31);
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next();
      return int'(value % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + int'(below(int'(high - low + 1)));
    endfunction

    function bit percent(int chance);
      return int'(below(100)) < chance;
    endfunction

    function real uniform();
      longint unsigned value;
      value = next() >> 11;
      return real'(value) / 9007199254740992.0;
    endfunction

    function logic [31:0] word32();
      longint unsigned value;
      value = next();
      return value[31:0];
    endfunction

    function logic [255:0] word256();
      logic [255:0] value;
      for (int i = 0; i < 4; i++) value[64*i +: 64] = next();
      return value;
    endfunction
  endclass

  // MODEL TILE BUFFERS

  byte unsigned tile_alpha [2][4096];  // alpha at 64 y + x

  // BIRD CURVE

  function automatic int unsigned even_bits(int unsigned x);
    int unsigned result;
    result = 0;
    for (int i = 0; i < 16; i++) result[i] = x[2*i];
    return result;
  endfunction

  function automatic int unsigned prefix_xor(int unsigned x);
    int unsigned result;
    result = 0;
    for (int i = 0; i < 32; i++) result = result ^ (x >> i);
    return result;
  endfunction

  function automatic void bird(input int unsigned k, input int level,
                               output int unsigned a, output int unsigned b, output int unsigned c,
                               output bit upright);
    int unsigned b0;
    int unsigned b1;
    int unsigned fx;
    int unsigned fy;
    int unsigned t;
    int unsigned mask;

    b0 = even_bits(k);
    b1 = even_bits(k >> 1);
    fx = prefix_xor(b0);
    fy = prefix_xor(b0 & ~b1);
    t = fy ^ b1;
    a = (fx & ~t) | (b0 & ~t) | (~b0 & ~fx & t);
    b = fy ^ b0;
    c = (~fx & ~t) | (b0 & ~t) | (~b0 & fx & t);
    mask = (32'd1 << level) - 32'd1;
    a = a & mask;
    b = b & mask;
    c = c & mask;
    upright = (level == 0) ? 1'b1 : 1'((a ^ b ^ c) & 32'd1);
  endfunction

  // TRIANGLE SETUP

  typedef struct {
    longint x0;
    longint y0;
    longint e1x;
    longint e1y;
    longint e2x;
    longint e2y;
    longint sign;
    longint absd;
  } setup_t;

  function automatic int level_of(triangle_t t);
    return (t.level == 3'd7) ? 6 : int'(t.level);
  endfunction

  function automatic setup_t triangle_setup(triangle_t t);
    setup_t s;
    longint d;

    s.x0 = longint'($signed(t.u0));
    s.y0 = longint'($signed(t.v0));
    s.e1x = longint'($signed(t.u1)) - s.x0;
    s.e1y = longint'($signed(t.v1)) - s.y0;
    s.e2x = longint'($signed(t.u2)) - s.x0;
    s.e2y = longint'($signed(t.v2)) - s.y0;
    d = s.e1x * s.e2y - s.e1y * s.e2x;
    s.sign = (d > 0) ? 64'sd1 : -64'sd1;
    s.absd = (d < 0) ? -d : d;
    return s;
  endfunction

  // MICROTRIANGLE STATE

  // Gives the state of microtriangle k against model buffer `buffer`.
  function automatic logic [1:0] microtriangle_state(setup_t s, int level, int unsigned k, int buffer,
                                                     int cutoff, bit four_state);
    int unsigned a;
    int unsigned b;
    int unsigned c;
    bit upright;
    longint n;
    longint ca [3];
    longint cb [3];
    longint xs [3];
    longint ys [3];
    longint xmin;
    longint xmax;
    longint ymin;
    longint ymax;
    longint round_up;
    longint threshold [3];
    longint g [3];
    longint px;
    longint py;
    int shift;
    int x_low;
    int x_high;
    int y_low;
    int y_high;
    bit pass [3];
    bit covered_any;
    int low_alpha;
    int high_alpha;
    int alpha;
    logic [1:0] empty_state;

    empty_state = four_state ? 2'd3 : 2'd1;
    if (s.absd == 0) return empty_state;

    bird(k, level, a, b, c, upright);
    n = longint'(1) << level;

    // Corners and bounding box
    if (upright) begin
      ca[0] = a;     cb[0] = b;
      ca[1] = a + 1; cb[1] = b;
      ca[2] = a;     cb[2] = b + 1;
    end else begin
      ca[0] = a + 1; cb[0] = b + 1;
      ca[1] = a;     cb[1] = b + 1;
      ca[2] = a + 1; cb[2] = b;
    end
    for (int i = 0; i < 3; i++) begin
      xs[i] = s.x0 * n + ca[i] * s.e1x + cb[i] * s.e2x;
      ys[i] = s.y0 * n + ca[i] * s.e1y + cb[i] * s.e2y;
    end
    xmin = xs[0];
    xmax = xs[0];
    ymin = ys[0];
    ymax = ys[0];
    for (int i = 1; i < 3; i++) begin
      if (xs[i] < xmin) xmin = xs[i];
      if (xs[i] > xmax) xmax = xs[i];
      if (ys[i] < ymin) ymin = ys[i];
      if (ys[i] > ymax) ymax = ys[i];
    end
    shift = 8 + level;
    round_up = (longint'(1) << shift) - 1;
    x_low = int'(((xmin + round_up) >>> shift) - 1);
    x_high = int'(xmax >>> shift);
    y_low = int'(((ymin + round_up) >>> shift) - 1);
    y_high = int'(ymax >>> shift);
    if (x_low < 0) x_low = 0;
    if (y_low < 0) y_low = 0;
    if (x_high > 63) x_high = 63;
    if (y_high > 63) y_high = 63;

    // Edge thresholds, ordered (c0, c1, c2) = (c, a, b)
    if (upright) begin
      threshold[0] = longint'(c) * s.absd;
      threshold[1] = longint'(a) * s.absd;
      threshold[2] = longint'(b) * s.absd;
    end else begin
      threshold[0] = (longint'(c) + 1) * s.absd;
      threshold[1] = (longint'(a) + 1) * s.absd;
      threshold[2] = (longint'(b) + 1) * s.absd;
    end

    // Covered texels
    covered_any = 1'b0;
    low_alpha = 255;
    high_alpha = 0;
    for (int y = y_low; y <= y_high; y++) begin
      for (int x = x_low; x <= x_high; x++) begin
        pass[0] = 1'b0;
        pass[1] = 1'b0;
        pass[2] = 1'b0;
        for (int corner = 0; corner < 4; corner++) begin
          px = 256 * longint'(x + (corner & 1));
          py = 256 * longint'(y + (corner >> 1));
          g[1] = s.sign * ((px - s.x0) * s.e2y - (py - s.y0) * s.e2x);
          g[2] = s.sign * (s.e1x * (py - s.y0) - s.e1y * (px - s.x0));
          g[0] = s.absd - g[1] - g[2];
          for (int e = 0; e < 3; e++) begin
            if (upright) begin
              if (n * g[e] >= threshold[e]) pass[e] = 1'b1;
            end else begin
              if (n * g[e] <= threshold[e]) pass[e] = 1'b1;
            end
          end
        end
        if (pass[0] && pass[1] && pass[2]) begin
          alpha = int'(tile_alpha[buffer][64 * y + x]);
          covered_any = 1'b1;
          if (alpha < low_alpha) low_alpha = alpha;
          if (alpha > high_alpha) high_alpha = alpha;
        end
      end
    end

    // Classification
    if (!covered_any) return empty_state;
    if (low_alpha >= cutoff) return 2'd1;
    if (high_alpha < cutoff) return 2'd0;
    if (low_alpha + high_alpha >= 2 * cutoff) return four_state ? 2'd3 : 2'd1;
    return four_state ? 2'd2 : 2'd1;
  endfunction

  // MICROMAP WORDS

  function automatic int words_of(int level, bit four_state);
    int total;
    int per_word;
    total = 1 << (2 * level);
    per_word = four_state ? 32 : 64;
    return (total + per_word - 1) / per_word;
  endfunction

  function automatic beat_list_t triangle_beats(triangle_t t, int buffer, int cutoff, bit four_state);
    beat_list_t beats;
    setup_t s;
    beat_t beat;
    int level;
    int total;
    int per_word;
    int words;
    int count;
    logic [1:0] state;

    level = level_of(t);
    total = 1 << (2 * level);
    per_word = four_state ? 32 : 64;
    words = words_of(level, four_state);
    s = triangle_setup(t);
    for (int w = 0; w < words; w++) begin
      count = total - w * per_word;
      if (count > per_word) count = per_word;
      beat = '0;
      beat.count = 7'(count);
      beat.level = 3'(level);
      beat.format = four_state;
      beat.last = (w == words - 1);
      beat.word_index = 7'(w);
      beat.id = t.id;
      for (int j = 0; j < count; j++) begin
        state = microtriangle_state(s, level, int'(w * per_word + j), buffer, cutoff, four_state);
        if (four_state) beat.word[2*j +: 2] = state;
        else beat.word[j] = state[0];
      end
      beats.push_back(beat);
    end
    return beats;
  endfunction

  // COORDINATES

  function automatic logic [15:0] q88(real value);
    real scaled;
    int rounded;
    scaled = value * 256.0;
    rounded = (scaled >= 0.0) ? $rtoi(scaled + 0.5) : -$rtoi(0.5 - scaled);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic triangle_t make_triangle(logic [15:0] u0, logic [15:0] v0, logic [15:0] u1,
                                              logic [15:0] v1, logic [15:0] u2, logic [15:0] v2,
                                              int level, bit switch_buffer);
    triangle_t t;
    t = '0;
    t.u0 = u0;
    t.v0 = v0;
    t.u1 = u1;
    t.v1 = v1;
    t.u2 = u2;
    t.v2 = v2;
    t.level = 3'(level);
    t.switch_buffer = switch_buffer;
    return t;
  endfunction

  function automatic triangle_t texel_triangle(real x0, real y0, real x1, real y1, real x2, real y2,
                                               int level);
    return make_triangle(q88(x0), q88(y0), q88(x1), q88(y1), q88(x2), q88(y2), level, 1'b0);
  endfunction

  // Random vertex order, so that either winding and every vertex appear as P0.
  function automatic triangle_t shuffle_vertices(triangle_t t, omb_random r);
    logic [15:0] u [3];
    logic [15:0] v [3];
    int order;
    int p [3];
    u[0] = t.u0; v[0] = t.v0;
    u[1] = t.u1; v[1] = t.v1;
    u[2] = t.u2; v[2] = t.v2;
    order = r.between(0, 5);
    p[0] = order / 2;
    p[1] = (p[0] + 1 + order % 2) % 3;
    p[2] = 3 - p[0] - p[1];
    t.u0 = u[p[0]]; t.v0 = v[p[0]];
    t.u1 = u[p[1]]; t.v1 = v[p[1]];
    t.u2 = u[p[2]]; t.v2 = v[p[2]];
    return t;
  endfunction

  // Triangle with the given longest edge and the two others 0.5 to 1.0 of it, rotated and
  // placed at random inside the tile.
  function automatic triangle_t shaped_triangle(omb_random r, real longest, int level);
    real side_b;
    real side_c;
    real cx;
    real cy;
    real angle;
    real px [3];
    real py [3];
    real rx [3];
    real ry [3];
    real xmin;
    real xmax;
    real ymin;
    real ymax;
    real dx;
    real dy;
    triangle_t t;

    side_b = longest * (0.5 + 0.5 * r.uniform());
    side_c = longest * (0.5 + 0.5 * r.uniform());
    cx = (side_b * side_b - side_c * side_c + longest * longest) / (2.0 * longest);
    cy = side_b * side_b - cx * cx;
    cy = (cy > 0.0) ? $sqrt(cy) : 0.0;
    px[0] = 0.0;    py[0] = 0.0;
    px[1] = longest; py[1] = 0.0;
    px[2] = cx;     py[2] = cy;
    angle = 6.283185307179586 * r.uniform();
    for (int i = 0; i < 3; i++) begin
      rx[i] = px[i] * $cos(angle) - py[i] * $sin(angle);
      ry[i] = px[i] * $sin(angle) + py[i] * $cos(angle);
    end
    xmin = rx[0]; xmax = rx[0]; ymin = ry[0]; ymax = ry[0];
    for (int i = 1; i < 3; i++) begin
      if (rx[i] < xmin) xmin = rx[i];
      if (rx[i] > xmax) xmax = rx[i];
      if (ry[i] < ymin) ymin = ry[i];
      if (ry[i] > ymax) ymax = ry[i];
    end
    dx = -xmin + (64.0 - (xmax - xmin)) * r.uniform();
    dy = -ymin + (64.0 - (ymax - ymin)) * r.uniform();
    t = texel_triangle(rx[0] + dx, ry[0] + dy, rx[1] + dx, ry[1] + dy, rx[2] + dx, ry[2] + dy, level);
    return shuffle_vertices(t, r);
  endfunction

  // Triangle of the sustained mixed workload.
  function automatic triangle_t workload_triangle(omb_random r);
    int level;
    real leg;
    real longest;
    level = r.between(2, 6);
    leg = 1.0 + 2.0 * r.uniform();
    longest = leg * real'(1 << level);
    if (longest > 60.0) longest = 60.0;
    return shaped_triangle(r, longest, level);
  endfunction

  // Triangle strictly inside one 4x4-aligned window, so that every microtriangle covers texels of
  // that window only.
  function automatic triangle_t window_triangle(omb_random r, int level);
    real wx;
    real wy;
    real x [3];
    real y [3];
    real area;
    triangle_t t;
    wx = 4.0 * real'(r.between(0, 15));
    wy = 4.0 * real'(r.between(0, 15));
    do begin
      for (int i = 0; i < 3; i++) begin
        x[i] = wx + 0.0625 + 3.875 * r.uniform();
        y[i] = wy + 0.0625 + 3.875 * r.uniform();
      end
      area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
    end while (area < 2.0 && area > -2.0);
    t = texel_triangle(x[0], y[0], x[1], y[1], x[2], y[2], level);
    return t;
  endfunction

endpackage
