package pse_scene_pkg;

  import pse_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // xorshift64*, so that every run repeats exactly whatever the simulator's seed
  function automatic bit [31:0] next_random(ref longint unsigned state);
    longint unsigned value;
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    value = state * 64'h2545F4914F6CDD1D;
    return value[63:32];
  endfunction

  function automatic int random_range(ref longint unsigned state, input int low, int high);
    bit [31:0] value = next_random(state);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic real random_real(ref longint unsigned state);
    bit [31:0] value = next_random(state);
    return real'(value) / 4294967296.0;
  endfunction

  // Ring of eight lights around the lens, light i at azimuth 45 i degrees, with
  // the small spread in azimuth and tilt of a real mounting.
  function automatic void ring_lights(real tilt_deg, output light_t light);
    /*verilator no_inline_task*/
    real azimuth_offset [LIGHTS] = '{0.8, -1.1, 0.4, 1.5, -0.6, -1.3, 0.9, -0.2};
    real tilt_offset [LIGHTS] = '{0.5, -0.7, 1.2, -0.3, 0.0, 0.9, -1.0, 0.4};
    for (int i = 0; i < LIGHTS; i++) begin
      real azimuth = (45.0 * i + azimuth_offset[i]) * PI / 180.0;
      real tilt = (tilt_deg + tilt_offset[i]) * PI / 180.0;
      light[i][0] = int'($floor(1024.0 * $sin(tilt) * $cos(azimuth) + 0.5));
      light[i][1] = int'($floor(1024.0 * $sin(tilt) * $sin(azimuth) + 0.5));
      light[i][2] = int'($floor(1024.0 * $cos(tilt) + 0.5));
    end
  endfunction

  function automatic void unit_normal(real slope_deg, real azimuth_deg, output real normal [3]);
    /*verilator no_inline_task*/
    real slope = slope_deg * PI / 180.0;
    real azimuth = azimuth_deg * PI / 180.0;
    normal[0] = $sin(slope) * $cos(azimuth);
    normal[1] = $sin(slope) * $sin(azimuth);
    normal[2] = $cos(slope);
  endfunction

  function automatic real shading(const ref light_t light, input int i, const ref real normal [3]);
    /*verilator no_inline_task*/
    real dot = 0.0;
    for (int c = 0; c < 3; c++) dot += real'(light[i][c]) / 1024.0 * normal[c];
    return (dot > 0.0) ? dot : 0.0;
  endfunction

  function automatic int to_sample(real value);
    return int'(clamp(longint'($floor(value + 0.5)), 0, 4095));
  endfunction

  // Lambertian samples of one pixel
  function automatic void lambert(const ref light_t light, const ref real normal [3], input real albedo,
                                  output samples_t samples);
    /*verilator no_inline_task*/
    for (int i = 0; i < LIGHTS; i++) samples[i] = to_sample(albedo * shading(light, i, normal));
  endfunction

  // Specular, strongly textured target: a rippled surface with albedo noise,
  // one highlight and one cast shadow on most pixels, and deep shadows and
  // saturated highlights on some.
  function automatic void textured_line(ref longint unsigned state, const ref light_t light,
                                        input int line_index, ref samples_t line [PIXELS]);
    /*verilator no_inline_task*/
    for (int x = 0; x < PIXELS; x++) begin
      real normal [3];
      real slope;
      real azimuth;
      real albedo;
      int highlight;
      int shadow;
      int kind;
      slope = 14.0 + 12.0 * $sin(2.0 * PI * x / 37.0 + 0.7 * line_index) + 6.0 * random_real(state);
      azimuth = 360.0 * random_real(state) + 25.0 * $cos(2.0 * PI * x / 53.0);
      unit_normal(slope, azimuth, normal);
      albedo = 1300.0 + 1700.0 * random_real(state);
      lambert(light, normal, albedo, line[x]);
      for (int i = 0; i < LIGHTS; i++)
        line[x][i] = int'(clamp(longint'(line[x][i] + random_range(state, -3, 3)), 0, 4095));
      highlight = random_range(state, 0, LIGHTS - 1);
      shadow = (highlight + random_range(state, 1, LIGHTS - 1)) % LIGHTS;
      kind = random_range(state, 0, 15);
      if (kind < 14) begin
        line[x][highlight] = to_sample(line[x][highlight] + 350.0 + 900.0 * random_real(state));
        line[x][shadow] = to_sample(line[x][shadow] * (0.2 + 0.3 * random_real(state)));
      end else if (kind == 14) begin
        line[x][highlight] = 4095;
        line[x][shadow] = random_range(state, 0, 30);
      end
    end
  endfunction

  // Smooth, evenly lit line with no outliers, used as filler
  function automatic void plain_line(ref longint unsigned state, const ref light_t light,
                                     ref samples_t line [PIXELS]);
    /*verilator no_inline_task*/
    for (int x = 0; x < PIXELS; x++) begin
      real normal [3];
      unit_normal(10.0 + 8.0 * random_real(state), 360.0 * random_real(state), normal);
      lambert(light, normal, 1800.0 + 800.0 * random_real(state), line[x]);
    end
  endfunction

endpackage
