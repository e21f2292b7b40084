module asc_tb_reference #(
  parameter int SAMPLES = 1 << 18
);

  localparam int MAX_LINES = 288;
  localparam int MAX_PIXELS = 720;

  // follows the design's default, which the bench cannot override
  localparam int VTAPS = 2;

  // case input and coefficients
  logic [9:0]  samples [SAMPLES];
  logic [31:0] coef_luma [1024];
  logic [31:0] coef_chroma [1024];

  // committed registers
  int          line_pixels;
  int          in_lines;
  int          out_lines;
  int          vstep;
  bit          in_f1_top;
  bit          out_f1_top;

  // results of the last field
  logic [9:0]  line_out [MAX_LINES][2 * MAX_PIXELS];
  logic [3:0]  motion_out [MAX_LINES][MAX_PIXELS];
  logic [3:0]  motion_prev [MAX_LINES][MAX_PIXELS];
  int          line_set [MAX_LINES];

  function automatic void configure(int pixels, int input_lines, int output_lines, int step, int order);
    line_pixels = pixels;
    in_lines = input_lines;
    out_lines = output_lines;
    vstep = step;
    in_f1_top = order[0];
    out_f1_top = order[1];
  endfunction

  function automatic int tap(int set, bit chroma, int k);
    logic [255:0] bits;

    for (int w = 0; w < 8; w++)
      bits[32 * w +: 32] = chroma ? coef_chroma[8 * set + w] : coef_luma[8 * set + w];
    return $signed(bits[12 * k +: 12]);
  endfunction

  function automatic int clamp_line(int line);
    if (line < 0)
      return 0;
    if (line > in_lines - 1)
      return in_lines - 1;
    return line;
  endfunction

  function automatic int sample(int picture, int line, int position);
    return samples[(picture * in_lines + clamp_line(line)) * 2 * line_pixels + position];
  endfunction

  function automatic int floor_divide(int value, int divisor);
    if (value >= 0)
      return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  // one output field
  function automatic void compute(bit f, int pictures [4], bit parities [4], int field_phase, bit valid);
    int q;
    int position;
    int top [4];
    int line_phase;
    int set;
    int luma [4];
    int difference [MAX_PIXELS];
    int spread;
    int m;
    int w;
    int vt;
    int v;
    longint blend;
    int value;
    int component;

    q = f ^ out_f1_top;
    for (int l = 0; l < out_lines; l++) begin
      line_set[l] = -1;
      if (!valid) begin
        for (int s = 0; s < 2 * line_pixels; s++)
          line_out[l][s] = s % 2 == 0 ? 10'd512 : 10'd64;
        continue;
      end

      position = (2 * l + q) * vstep;
      for (int i = 0; i < 4; i++)
        top[i] = floor_divide(position - parities[i] * 4096, 8192) - 1;
      line_phase = ((position - parities[0] * 4096) >> 9) & 15;
      set = field_phase * 16 + line_phase;
      line_set[l] = set;

      // motion
      for (int p = 0; p < line_pixels; p++) begin
        for (int i = 0; i < 4; i++)
          luma[i] = sample(pictures[i], top[i] + 1, 2 * p + 1);
        difference[p] = absolute(luma[0] - luma[2]) > absolute(luma[1] - luma[3]) ? absolute(luma[0] - luma[2])
                                                                                  : absolute(luma[1] - luma[3]);
        difference[p] = (difference[p] >> 2) > 15 ? 15 : difference[p] >> 2;
      end
      for (int p = 0; p < line_pixels; p++) begin
        spread = difference[p];
        if (p > 0 && difference[p - 1] > spread)
          spread = difference[p - 1];
        if (p < line_pixels - 1 && difference[p + 1] > spread)
          spread = difference[p + 1];
        m = motion_prev[l][p] > 0 ? motion_prev[l][p] - 1 : 0;
        motion_out[l][p] = 4'(spread > m ? spread : m);
      end

      // samples
      for (int s = 0; s < 2 * line_pixels; s++) begin
        component = s % 2;
        vt = 0;
        for (int i = 0; i < 4; i++)
          for (int j = 3 - VTAPS; j < 3; j++)
            vt += tap(set, component == 0, 3 * i + j) * sample(pictures[i], top[i] + j, s);
        v = 0;
        for (int j = 0; j < 3; j++)
          v += tap(set, component == 0, 12 + j) * sample(pictures[0], top[0] + j, s);
        m = motion_out[l][s / 2];
        w = m + (m >> 3);
        blend = longint'(vt) * (16 - w) + longint'(v) * w;
        value = int'((blend + 8192) >>> 14);
        if (value < 0)
          value = 0;
        if (value > 1023)
          value = 1023;
        if (value < 64)
          value = 64;
        if (component == 1 && value > 940)
          value = 940;
        if (component == 0 && value > 960)
          value = 960;
        line_out[l][s] = 10'(value);
      end
    end
  endfunction

endmodule
