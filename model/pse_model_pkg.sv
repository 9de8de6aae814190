package pse_model_pkg;

  localparam int PIXELS = 1024;
  localparam int LIGHTS = 8;
  localparam int REFITS = 2;
  localparam int COPIES = REFITS + 1;

  typedef int samples_t [LIGHTS];
  typedef int light_t [LIGHTS][3];
  typedef int coef_row_t [3][LIGHTS];
  typedef coef_row_t coef_table_t [256];
  typedef int residuals_t [LIGHTS];
  typedef bit [31:0] grad_line_t [PIXELS];

  typedef struct {
    int shadow_level;
    int sat_level;
    int t_shadow;
    int t_spec;
    int nz_floor;
    light_t light;
  } config_t;

  typedef struct {
    bit valid;
    bit [7:0] mask [COPIES];
    longint g [COPIES][3];
    longint s;
    int n [3];
    int albedo;
    bit flag;
    bit [47:0] na;
    bit [31:0] grad;
  } pixel_t;

  // register reset values
  function automatic config_t reset_config();
    /*verilator no_inline_task*/
    config_t cfg;
    cfg.shadow_level = 0;
    cfg.sat_level = 'hFFF;
    cfg.t_shadow = 'hFFF;
    cfg.t_spec = 'hFFF;
    cfg.nz_floor = 0;
    foreach (cfg.light[i, c]) cfg.light[i][c] = 0;
    return cfg;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sat_signed(longint value, int bits);
    return clamp(value, -(longint'(1) << (bits - 1)), (longint'(1) << (bits - 1)) - 1);
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint field = value & ((longint'(1) << bits) - 1);
    if (field >= (longint'(1) << (bits - 1))) field -= longint'(1) << bits;
    return field;
  endfunction

  function automatic int popcount(bit [7:0] mask);
    int count = 0;
    for (int i = 0; i < LIGHTS; i++) count += int'(mask[i]);
    return count;
  endfunction

  // first fit

  function automatic bit [7:0] first_mask(const ref samples_t samples, const ref config_t cfg);
    /*verilator no_inline_task*/
    bit [7:0] mask = 0;
    for (int i = 0; i < LIGHTS; i++)
      mask[i] = (cfg.shadow_level <= samples[i]) && (samples[i] < cfg.sat_level);
    return mask;
  endfunction

  function automatic void fit(bit [7:0] mask, const ref coef_row_t row, const ref samples_t samples,
                              output longint g [3]);
    /*verilator no_inline_task*/
    for (int c = 0; c < 3; c++) begin
      longint sum = 0;
      for (int i = 0; i < LIGHTS; i++)
        if (mask[i]) sum += longint'(row[c][i]) * longint'(samples[i]);
      g[c] = sum >>> 6;
    end
  endfunction

  // refit passes

  function automatic void residuals(const ref longint g [3], const ref samples_t samples,
                                    const ref config_t cfg, output residuals_t r, output residuals_t e);
    /*verilator no_inline_task*/
    for (int i = 0; i < LIGHTS; i++) begin
      longint dot = 0;
      for (int c = 0; c < 3; c++) dot += longint'(cfg.light[i][c]) * g[c];
      r[i] = int'(sat_signed(longint'(samples[i]) - (dot >>> 12), 14));
      e[i] = (-r[i] - cfg.t_shadow > r[i] - cfg.t_spec) ? -r[i] - cfg.t_shadow : r[i] - cfg.t_spec;
    end
  endfunction

  // Light index of the sample that a pass rejects, or -1. Ties go to the lower index.
  function automatic int rejected_light(bit [7:0] mask, const ref residuals_t e);
    /*verilator no_inline_task*/
    int worst = -1;
    if (popcount(mask) < 4) return -1;
    for (int i = 0; i < LIGHTS; i++)
      if (mask[i] && e[i] > 0 && (worst < 0 || e[i] > e[worst])) worst = i;
    return worst;
  endfunction

  // normalisation

  function automatic int seed(int index);
    /*verilator no_inline_task*/
    real ratio = (real'(index) + 0.5) / 16.0;
    return int'($floor(4096.0 / $sqrt(ratio) + 0.5));
  endfunction

  function automatic void normalize(const ref longint g [3], output longint s, output int n [3],
                                    output int albedo);
    /*verilator no_inline_task*/
    int k;
    int h;
    longint m;
    longint y0;
    longint a;
    longint b;
    longint c;
    longint y1;
    s = g[0] * g[0] + g[1] * g[1] + g[2] * g[2];
    n = '{0, 0, 0};
    albedo = 0;
    if (s == 0) return;
    k = 0;
    for (int bit_index = 0; bit_index < 38; bit_index++)
      if ((s >> bit_index) & 1) k = bit_index;
    h = (k - k % 2) / 2;
    m = (2 * h <= 22) ? s << (22 - 2 * h) : s >> (2 * h - 22);
    y0 = seed(int'(m >> 18));
    a = (y0 * y0) >> 8;
    b = ((m >> 6) * a) >> 16;
    c = 196608 - b;
    y1 = (y0 * c) >> 13;
    for (int comp = 0; comp < 3; comp++)
      n[comp] = int'(sat_signed((g[comp] * y1) >>> (6 + h), 12));
    albedo = int'(clamp(((m >> 6) * y1) >> (34 - h), 0, 4095));
  endfunction

  // gradients and the flag

  function automatic bit [31:0] gradient_word(bit valid, longint s, const ref int n [3],
                                              input int albedo, int nz_floor);
    /*verilator no_inline_task*/
    bit flag;
    longint p = 0;
    longint q = 0;
    bit [31:0] word;
    flag = !valid || s == 0 || n[2] < nz_floor || n[2] < 1;
    if (!flag) begin
      p = (longint'(n[0] < 0 ? -n[0] : n[0]) * 64) / n[2];
      q = (longint'(n[1] < 0 ? -n[1] : n[1]) * 64) / n[2];
      p = (p > 1023) ? 1023 : p;
      q = (q > 1023) ? 1023 : q;
      if (n[0] > 0) p = -p;
      if (n[1] > 0) q = -q;
    end
    word[10:0] = p[10:0];
    word[21:11] = q[10:0];
    word[30:22] = albedo[11:3];
    word[31] = flag;
    return word;
  endfunction

  function automatic bit [47:0] na_word(const ref int n [3], input int albedo);
    bit [47:0] word;
    word[11:0] = n[0][11:0];
    word[23:12] = n[1][11:0];
    word[35:24] = n[2][11:0];
    word[47:36] = albedo[11:0];
    return word;
  endfunction

  // whole pixel

  // Every table write goes to all three copies, so one table stands for copy 0, 1 and 2.
  function automatic pixel_t pixel(const ref samples_t samples, const ref config_t cfg,
                                   const ref coef_table_t coefs);
    /*verilator no_inline_task*/
    pixel_t result;
    longint g [3];
    residuals_t r;
    residuals_t e;
    bit [7:0] mask;
    int worst;
    mask = first_mask(samples, cfg);
    result.valid = popcount(mask) >= 3;
    result.mask[0] = mask;
    fit(mask, coefs[mask], samples, g);
    result.g[0] = g;
    for (int pass = 1; pass <= REFITS; pass++) begin
      residuals(g, samples, cfg, r, e);
      worst = rejected_light(mask, e);
      if (worst >= 0) mask[worst] = 1'b0;
      result.mask[pass] = mask;
      fit(mask, coefs[mask], samples, g);
      result.g[pass] = g;
    end
    if (result.valid) begin
      normalize(g, result.s, result.n, result.albedo);
    end else begin
      result.s = 0;
      result.n = '{0, 0, 0};
      result.albedo = 0;
    end
    result.na = na_word(result.n, result.albedo);
    result.grad = gradient_word(result.valid, result.s, result.n, result.albedo, cfg.nz_floor);
    result.flag = result.grad[31];
    return result;
  endfunction

  // curvature and texture

  function automatic longint grad_p(bit [31:0] word);
    return sign_extend(longint'(word[10:0]), 11);
  endfunction

  function automatic longint grad_q(bit [31:0] word);
    return sign_extend(longint'(word[21:11]), 11);
  endfunction

  function automatic longint grad_albedo(bit [31:0] word);
    return longint'(word[30:22]);
  endfunction

  // Curvature and texture of column x of the middle line. The line above is the
  // middle line itself for the first line after a start.
  function automatic bit [31:0] ct_word(const ref grad_line_t above, const ref grad_line_t middle,
                                        const ref grad_line_t below, input int x);
    /*verilator no_inline_task*/
    int left = (x == 0) ? 0 : x - 1;
    int right = (x == PIXELS - 1) ? PIXELS - 1 : x + 1;
    longint curvature;
    longint texture;
    bit flag;
    bit [31:0] word = 0;
    flag = middle[x][31] | middle[left][31] | middle[right][31] | above[x][31] | below[x][31];
    if (flag) begin
      word[31] = 1'b1;
      return word;
    end
    curvature = grad_p(middle[right]) - grad_p(middle[left]) + grad_q(below[x]) - grad_q(above[x]);
    texture = 4 * grad_albedo(middle[x]) - grad_albedo(middle[left]) - grad_albedo(middle[right])
              - grad_albedo(above[x]) - grad_albedo(below[x]);
    if (texture < 0) texture = -texture;
    word[15:0] = curvature[15:0];
    word[30:16] = texture[14:0];
    return word;
  endfunction

  // pseudo-inverse tables

  // Coefficients past the 10-bit range saturate. Only masks of three
  // neighbouring lights reach it.
  function automatic int quantize_coef(real value);
    return int'(clamp(longint'($floor(value * 256.0 + 0.5)), -512, 511));
  endfunction

  // Least-squares pseudo-inverse of the lights in each mask, from the quantized
  // light vectors. Columns outside the mask and rows of fewer than three lights
  // carry filler values when filler_seed is not zero, because the fit must
  // ignore them.
  function automatic void build_table(const ref light_t light, input int unsigned filler_seed,
                                      ref coef_table_t coefs);
    /*verilator no_inline_task*/
    real vec [LIGHTS][3];
    real gram [3][3];
    real inverse [3][3];
    real det;
    int unsigned hash;
    foreach (vec[i, c]) vec[i][c] = real'(light[i][c]) / 1024.0;
    for (int mask = 0; mask < 256; mask++) begin
      foreach (gram[r, c]) begin
        gram[r][c] = 0.0;
        for (int i = 0; i < LIGHTS; i++)
          if (mask[i]) gram[r][c] += vec[i][r] * vec[i][c];
      end
      det = gram[0][0] * (gram[1][1] * gram[2][2] - gram[1][2] * gram[2][1])
          - gram[0][1] * (gram[1][0] * gram[2][2] - gram[1][2] * gram[2][0])
          + gram[0][2] * (gram[1][0] * gram[2][1] - gram[1][1] * gram[2][0]);
      foreach (inverse[r, c]) begin
        int r1 = (c + 1) % 3;
        int r2 = (c + 2) % 3;
        int c1 = (r + 1) % 3;
        int c2 = (r + 2) % 3;
        inverse[r][c] = (gram[r1][c1] * gram[r2][c2] - gram[r1][c2] * gram[r2][c1]);
      end
      for (int comp = 0; comp < 3; comp++)
        for (int i = 0; i < LIGHTS; i++) begin
          real value = 0.0;
          bit usable = mask[i] && popcount(mask[7:0]) >= 3 && (det > 1.0e-9 || det < -1.0e-9);
          if (usable) begin
            for (int d = 0; d < 3; d++) value += inverse[comp][d] * vec[i][d];
            coefs[mask][comp][i] = quantize_coef(value / det);
          end else if (filler_seed != 0) begin
            hash = filler_seed ^ (mask * 32'h9E3779B1) ^ ((comp * 8 + i) * 32'h85EBCA77);
            hash = (hash ^ (hash >> 15)) * 32'h2C1B3C6D;
            hash = hash ^ (hash >> 12);
            coefs[mask][comp][i] = int'(hash % 1024) - 512;
          end else begin
            coefs[mask][comp][i] = 0;
          end
        end
    end
  endfunction

  // Coefficient j of a row is component j / 8 of light j mod 8; word w holds
  // coefficients 3w, 3w+1 and 3w+2.
  function automatic bit [31:0] table_word(const ref coef_row_t row, input int w);
    /*verilator no_inline_task*/
    bit [31:0] word = 0;
    for (int t = 0; t < 3; t++) begin
      int j = 3 * w + t;
      bit [9:0] coef = row[j / 8][j % 8][9:0];
      word[10 * t +: 10] = coef;
    end
    return word;
  endfunction

  function automatic void row_from_words(const ref bit [31:0] words [8], output coef_row_t row);
    /*verilator no_inline_task*/
    for (int j = 0; j < 24; j++)
      row[j / 8][j % 8] = int'(sign_extend(longint'(words[j / 3][10 * (j % 3) +: 10]), 10));
  endfunction

  // status register

  // An error at the edge of the write that sets RUN from 0 leaves the flag set.
  function automatic bit line_error_next(bit flag, bit error, bit run_start);
    if (error) return 1'b1;
    if (run_start) return 1'b0;
    return flag;
  endfunction

  function automatic bit [31:0] status_word(bit drained, bit bist_active, bit bist_done, bit bist_fail,
                                            int line_count, bit line_error);
    bit [31:0] word = '0;
    word[0] = drained;
    word[1] = bist_active;
    word[2] = bist_done;
    word[3] = bist_fail;
    word[5:4] = 2'(line_count);
    word[6] = line_error;
    return word;
  endfunction

  // sample stream

  function automatic void line_from_beats(const ref bit [95:0] beats [PIXELS], ref samples_t line [PIXELS]);
    /*verilator no_inline_task*/
    for (int beat = 0; beat < PIXELS; beat++)
      for (int t = 0; t < 8; t++)
        line[8 * (beat % 128) + t][beat / 128] = int'(beats[beat][12 * t +: 12]);
  endfunction

endpackage
